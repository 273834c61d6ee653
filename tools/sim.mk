# Simulator commands

SIM_THREADS ?= 2
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cell and SRAM models run without their timing, the SRAMs in their functional form.
SIM_MODELS := -nospecify -DFUNCTIONAL \
  -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  -v $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Simulate in a work folder: $(1) folder, $(2) top, $(3) sources, $(4) plusargs.
# The bench's progress and any error are shown, and only its PASS verdict counts as a pass.
simulate = ( mkdir -p $(1) && cd $(1) && printf '%s\n' $(SIM_MODELS) $(abspath $(3)) > files.f && \
  { poppy sim -f files.f --top $(2) --threads $(SIM_THREADS) $(4) 2>&1 | tee log.txt | \
    grep --line-buffered -E '^(four_state|scan): |[Ee][Rr][Rr][Oo][Rr]'; grep -q ': PASS' log.txt; } )

# Run the testbench in a work folder, where it finds its cases: $(1) folder, $(2) tops, $(3) sources,
# $(4) plusargs. Its progress and any error are shown, and a pass needs BENCH PASS and a clean exit.
simulate_bench = ( mkdir -p $(1) && cd $(1) && ln -sfn $(SMU_ROOT)/tests tests && \
  printf '%s\n' $(SIM_MODELS) $(abspath $(3)) > files.f && \
  { { poppy sim -f files.f $(addprefix --top ,$(2)) --threads $(SIM_THREADS) $(4) 2>&1; echo "simulator exit $$?"; } | \
    tee log.txt | grep --line-buffered -E '^(smu_tb: |BENCH |simulator exit [1-9])|[Ee][Rr][Rr][Oo][Rr]'; \
    grep -qx 'BENCH PASS' log.txt && grep -qx 'simulator exit 0' log.txt; } )

# The bench sets no time unit. Without 1 ns / 1 ps the simulator rounds its delays to whole
# nanoseconds, and clk_core runs at 8 ns and clk_pix at 26 ns.
SIM_TIMESCALE := --timescale 1ns/1ps

# Run the testbench up to the end of a power window and record its nets' activity: $(1) folder,
# $(2) tops, $(3) sources, $(4) plusargs, $(5) start of the window in ps, $(6) scope of the record.
# Without a start nothing is recorded. Registers without a reset, and the clock gates' latches, start
# at random values of seed SIM_REG_SEED instead of X; SIM_REG_START=zero starts them at 0 instead. The
# SRAM models' outputs start at X either way.
SIM_REG_START ?= seed
SIM_REG_SEED ?= 1
SIM_REG_START_seed := -initreg random:$(SIM_REG_SEED)
SIM_REG_START_zero := -initreg 0
SIM_ACTIVITY_OPTIONS := $(SIM_TIMESCALE) \
  $(or $(SIM_REG_START_$(SIM_REG_START)),$(error SIM_REG_START is seed or zero, not '$(SIM_REG_START)'))
simulate_activity = ( mkdir -p $(1) && cd $(1) && printf '%s\n' $(SIM_MODELS) $(abspath $(3)) > files.f && \
  { { poppy sim -f files.f $(addprefix --top ,$(2)) --threads $(SIM_THREADS) $(SIM_ACTIVITY_OPTIONS) $(4) \
      $(if $(5),--activity activity.saif --activity-scope $(6) --activity-from $(5)) 2>&1; \
      echo "simulator exit $$?"; } | tee log.txt | grep --line-buffered -E '^(power: |BENCH FAIL)|[Ee][Rr][Rr][Oo][Rr]'; \
    grep -qx 'simulator exit 0' log.txt; } )
