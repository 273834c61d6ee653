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
