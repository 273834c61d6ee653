# Power ratios and gated flops

POWER := $(CHECKS)/power
POWER_RUNS := workload partial idle
POWER_TOPS := smu_tb smu_power_window
POWER_WINDOW_TB := tests/power/smu_power_window.sv
CHECK_DESIGN ?= design.json
POWER_BENCH := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['bench']['files']))")
POWER_NETLISTS := $(PART)/final/smu_partition.v $(TOP_FINAL)/smu.v
POWER_SPEFS := $(TOP_READ)/smu.spef $(PART_READ)/smu_partition.spef
POWER_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SRAM_DIR)/lib/$(SRAM_512)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
POWER_SDC := $(SMU_ROOT)/constraints/smu/power.sdc
POWER_IDLE_LIMIT := 15
POWER_PARTIAL_LIMIT := 40
POWER_MIN_ANNOTATED := 90
POWER_SIM_THREADS := 4
GATED_FLOPS_LIMIT := 90

.PHONY: power power-bad power-compare power-compare-bad power-units power-units-bad gated-flops gated-flops-bad \
  power-unknown power-unknown-bad
.SECONDARY: $(foreach run,$(POWER_RUNS),$(addprefix $(POWER)/$(run)/,window.txt activity.saif pins.saif))

# Find where the window opens on the RTL, whose clocks and bench match the netlists' cycle for cycle.
$(POWER)/%/window.txt: $(CHECK_RTL) $(POWER_BENCH) $(POWER_WINDOW_TB) tools/sim.mk
	@echo "power: $* run on the RTL, to find its window"
	@mkdir -p $(POWER)/$*/rtl && ln -sfn $(SMU_ROOT)/tests $(POWER)/$*/rtl/tests
	@$(call simulate_activity,$(POWER)/$*/rtl,$(POWER_TOPS),$(CHECK_RTL) $(POWER_BENCH) $(POWER_WINDOW_TB),+test=$*)
	sed -n 's/^power: window opens at \([0-9]*\) ps.*/\1/p' $(POWER)/$*/rtl/log.txt > $@
	@test -s $@ || { echo "power: FAIL, the $* run on the RTL never opened its window"; rm -f $@; exit 1; }

# Record the nets of the routed netlists over the window, and check that it is the same window.
$(POWER)/%/activity.saif: SIM_THREADS = $(POWER_SIM_THREADS)
$(POWER)/%/activity.saif: $(POWER)/%/window.txt $(POWER_NETLISTS) $(POWER_BENCH) $(POWER_WINDOW_TB)
	@echo "power: $* run on the routed netlists, activity from $$(cat $<) ps"
	@mkdir -p $(POWER)/$*/gates && ln -sfn $(SMU_ROOT)/tests $(POWER)/$*/gates/tests
	@$(call simulate_activity,$(POWER)/$*/gates,$(POWER_TOPS),$(POWER_NETLISTS) $(POWER_BENCH) $(POWER_WINDOW_TB),+test=$*,$$(cat $<),smu_tb.dut)
	@grep -q "^power: window opens at $$(cat $<) ps" $(POWER)/$*/gates/log.txt || \
	  { echo "power: FAIL, the $* run on the netlists opened its window at another time than on the RTL"; exit 1; }
	@grep -q '^power: window closes' $(POWER)/$*/gates/log.txt || { echo "power: FAIL, the $* run ended early"; exit 1; }
	mv $(POWER)/$*/gates/activity.saif $@

# Give every pin its net's activity, since the simulator records nets.
$(POWER)/%/pins.saif: $(POWER)/%/activity.saif scripts/saif_pins.py scripts/verilog_netlist.py
	$(PYTHON) scripts/saif_pins.py $< $(addprefix --netlist ,$(POWER_NETLISTS)) --top smu --scope smu_tb/dut -o $@ \
	  | tee $(POWER)/$*/pins.txt

# One run at the typical corner, read with both levels' parasitics: $(1) run, $(2) activity, $(3) SDC
# in place of the power SDC.
power_inputs = SMU_RUN=$(1) SMU_LIBS="$(POWER_TYP_LIBS)" SMU_NETLISTS="$(POWER_NETLISTS)" SMU_TOP=smu \
  SMU_PARTITION=smu_partition SMU_SDC_FILE=$(or $(3),$(POWER_SDC)) SMU_SPEF=$(TOP_READ)/smu.spef \
  SMU_PARTITION_SPEF=$(PART_READ)/smu_partition.spef SMU_ACTIVITY=$(2) SMU_SCOPE=smu_tb/dut \
  SMU_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED)

# Power of one run, into $(3), with $(4) in place of the power SDC.
define power_of
	$(call power_inputs,$(1),$(2),$(4)) SMU_REPORT=$(basename $(3)).rpt SMU_RESULT=$(3) \
	$(PNR_RUN) -log $(basename $(3)).log scripts/power.tcl > /dev/null
endef

$(POWER)/%/power.txt: $(POWER)/%/pins.saif $(POWER_SPEFS) $(POWER_SDC) constraints/smu/func.sdc scripts/power.tcl \
  scripts/power_read.tcl
	@$(call power_of,$*,$<,$@) || { grep -E '^power: |ERROR' $(POWER)/$*/power.log; exit 1; }
	@grep '^power: ' $(POWER)/$*/power.log

POWER_WINDOW_TEXT := one band time (4 lines, 133.3 us) from the start of row 8 of frame 0, while band 1 is matched

# Summarize the windows and the unknown activity, then add the figures and the verdicts.
power: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/power.txt) scripts/power_ratio.py
	@echo "power: standard-cell power of the partial and idle runs against the workload"
	@{ echo "window: $(POWER_WINDOW_TEXT)"; \
	  for run in $(POWER_RUNS); do \
	    sed -n "s/^power: window closes at [0-9]* ps, /$$run: window closes at /p" $(POWER)/$$run/gates/log.txt; \
	    sed -n "s/^activity: \(.*unknown.*\)/$$run: \1/p" $(POWER)/$$run/pins.txt; \
	  done; } > $(POWER)/summary.txt
	$(PYTHON) scripts/power_ratio.py --full $(POWER)/workload/power.txt --partial $(POWER)/partial/power.txt \
	  --idle $(POWER)/idle/power.txt --partial-limit $(POWER_PARTIAL_LIMIT) --idle-limit $(POWER_IDLE_LIMIT) \
	  --summary $(POWER)/summary.txt

# The workload's figures in place of the idle run's must fail the ratio, activity that
# reaches the nets but no pin must fail the annotation check, and so must the functional
# SDC, whose clocks would set the free trees' toggle rates.
power-bad: $(POWER)/workload/power.txt $(POWER)/partial/power.txt $(POWER)/idle/activity.saif $(POWER)/idle/pins.saif
	@echo "power-bad: the workload given as the idle run must fail"
	@mkdir -p $(POWER)/bad
	! $(PYTHON) scripts/power_ratio.py --full $(POWER)/workload/power.txt --partial $(POWER)/partial/power.txt \
	  --idle $(POWER)/workload/power.txt --partial-limit $(POWER_PARTIAL_LIMIT) --idle-limit $(POWER_IDLE_LIMIT) \
	  | tee $(POWER)/bad/ratio.txt
	grep -q '^power: idle/full 100.0% of standard-cell power, limit $(POWER_IDLE_LIMIT)%: FAIL' $(POWER)/bad/ratio.txt
	@echo "power-bad: net activity not given to the pins must fail"
	! $(call power_of,idle,$(POWER)/idle/activity.saif,$(POWER)/bad/power.txt)
	grep '^power: ' $(POWER)/bad/power.log
	grep -q '^power: FAIL, idle: .* of pins have simulated activity, below $(POWER_MIN_ANNOTATED)%' $(POWER)/bad/power.log
	@echo "power-bad: the functional SDC's clocks in place of the simulated clock activity must fail"
	! $(call power_of,idle,$(POWER)/idle/pins.saif,$(POWER)/bad/clocks.txt,$(SMU_ROOT)/constraints/smu/func.sdc)
	grep '^power: ' $(POWER)/bad/clocks.log
	grep -q '^power: FAIL, idle: [1-9][0-9]* pins take their toggle rate from an SDC clock' $(POWER)/bad/clocks.log

# The nets that each run leaves unknown, by level and by what drives them, and whether they toggle.
POWER_UNKNOWN = $(PYTHON) scripts/power_unknown.py $(addprefix --netlist ,$(POWER_NETLISTS)) --top smu --scope smu_tb/dut

power-unknown: $(foreach run,$(POWER_RUNS),$(POWER)/$(run)/activity.saif) scripts/power_unknown.py scripts/saif_pins.py \
  scripts/verilog_netlist.py
	@echo "power-unknown: the nets that each power run leaves unknown, by level and driver"
	@rm -f $(POWER)/unknown.txt
	@for run in $(POWER_RUNS); do \
	  $(POWER_UNKNOWN) $(POWER)/$$run/activity.saif --run $$run >> $(POWER)/unknown.txt || exit 1; \
	done; cat $(POWER)/unknown.txt

# An activity file cut short must fail.
power-unknown-bad: $(POWER)/idle/activity.saif scripts/power_unknown.py
	@echo "power-unknown-bad: an activity file cut short must fail"
	@mkdir -p $(POWER)/bad
	head -c 100000 $< > $(POWER)/bad/cut.saif
	! $(POWER_UNKNOWN) $(POWER)/bad/cut.saif --run cut 2>&1 | tee $(POWER)/bad/unknown.log
	grep -q '^unknown: FAIL, .*not a complete SAIF file' $(POWER)/bad/unknown.log

# ---------------------------------------------------------------- sign-off against the flat script

POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_COMPARE = $(PYTHON) scripts/power_compare.py --signoff-top $(POWER_SIGNOFF)/smu/power \
  --signoff-partition $(POWER_SIGNOFF)/smu_partition/power --partition smu_partition

power-compare: $(POWER)/workload/cells.txt scripts/power_compare.py
	@echo "power-compare: full load by level and part, the sign-off's instances against the flat run's cells"
	$(POWER_COMPARE) --flat $< --report $(POWER)/compare.txt

# A flat run without the partitions' cells must fail.
power-compare-bad: $(POWER)/workload/cells.txt
	@echo "power-compare-bad: a flat run that lacks the partitions must fail"
	@mkdir -p $(POWER)/bad
	grep -v ' u_partition_' $< > $(POWER)/bad/cells_top.txt
	! $(POWER_COMPARE) --flat $(POWER)/bad/cells_top.txt --report $(POWER)/bad/compare.txt 2>&1 | tee $(POWER)/bad/compare.log
	grep -q "^power-compare: FAIL, .* of the sign-off's partitions run is not in" $(POWER)/bad/compare.log

# ---------------------------------------------------------------- power by unit

POWER_UNITS_FILE := scripts/power_units.txt
POWER_UNITS_LIMIT := 2
POWER_UNITS = $(PYTHON) scripts/power_units.py $(addprefix --netlist ,$(POWER_NETLISTS)) \
  $(addprefix --liberty ,$(POWER_TYP_LIBS)) --top smu --unattributed-limit $(POWER_UNITS_LIMIT)

# Power of every cell of one run, into $(3).
define power_cells_of
	$(call power_inputs,$(1),$(2)) SMU_RESULT=$(3) \
	$(PNR_RUN) -log $(basename $(3)).log scripts/power_units.tcl > /dev/null
endef

$(POWER)/%/cells.txt: $(POWER)/%/pins.saif $(POWER_SPEFS) $(POWER_SDC) constraints/smu/func.sdc scripts/power_units.tcl \
  scripts/power_read.tcl
	@$(call power_cells_of,$*,$<,$@) || { grep -E '^power(-units)?: |ERROR' $(POWER)/$*/cells.log; exit 1; }
	@grep '^power-units: ' $(POWER)/$*/cells.log

# Idle first, since the tables are sorted by the first run.
power-units: $(foreach run,idle workload partial,$(POWER)/$(run)/cells.txt) scripts/power_units.py $(POWER_UNITS_FILE)
	@echo "power-units: standard-cell power by unit, clock tree depth and free clock"
	$(POWER_UNITS) --units $(POWER_UNITS_FILE) $(foreach run,idle workload partial,--run $(run)=$(POWER)/$(run)/cells.txt) \
	  --report $(POWER)/units.txt

# A unit pattern that names no cell must fail, and so must a run whose activity file is missing.
power-units-bad: $(POWER)/idle/cells.txt
	@echo "power-units-bad: a unit that names no cell must fail"
	@mkdir -p $(POWER)/bad
	{ cat $(POWER_UNITS_FILE); echo "nowhere u_nowhere.*"; } > $(POWER)/bad/units.txt
	! $(POWER_UNITS) --units $(POWER)/bad/units.txt --run idle=$(POWER)/idle/cells.txt \
	  --report $(POWER)/bad/units_report.txt 2>&1 | tee $(POWER)/bad/units.log
	grep -q '^power-units: FAIL, pattern u_nowhere.\* of unit nowhere matches no cell' $(POWER)/bad/units.log
	@echo "power-units-bad: a run without its activity file must fail"
	rm -f $(POWER)/bad/missing.saif
	! $(call power_cells_of,idle,$(POWER)/bad/missing.saif,$(POWER)/bad/cells.txt)
	grep '^power-units: ' $(POWER)/bad/cells.log
	grep -q "^power-units: FAIL, idle: the activity file .* can't be read" $(POWER)/bad/cells.log

# ---------------------------------------------------------------- gated flops

GATED_FLOPS = $(PYTHON) scripts/gated_flops.py $(addprefix --liberty ,$(POWER_TYP_LIBS)) --limit $(GATED_FLOPS_LIMIT)

gated-flops: $(POWER_NETLISTS) scripts/gated_flops.py scripts/verilog_netlist.py
	@echo "gated-flops: routed netlists of smu and its four partitions"
	@mkdir -p $(POWER)
	$(GATED_FLOPS) $(addprefix --netlist ,$(POWER_NETLISTS)) --top smu --report $(POWER)/gated_flops.txt

# A netlist with most flops on the bare clock must fail.
gated-flops-bad:
	@echo "gated-flops-bad: tests/cases/ungated_flops/smu_small.v must fail"
	@mkdir -p $(POWER)/bad
	! $(GATED_FLOPS) --netlist tests/cases/ungated_flops/smu_small.v --top smu_small | tee $(POWER)/bad/gated_flops.txt
	grep -q '^gated-flops: FAIL, 20.0% of flops gated' $(POWER)/bad/gated_flops.txt

# ---------------------------------------------------------------- clock sinks and clock power

# Flops by clock and the vectorless clock power of both final levels, at the typical corner,
# to compare layouts of one RTL.
.PHONY: clock-power
clock_power_of = SMU_DB=$(1).odb SMU_SPEF=$(1).spef SMU_SDC_FILE=$(SMU_ROOT)/$(2) SMU_LIBS="$(3)" \
  $(PNR_RUN) -log $(POWER)/clock_$(notdir $(1)).log scripts/clock_power.tcl > /dev/null

clock-power: scripts/clock_power.tcl
	$(call final_inputs,$(PART)/final/smu_partition.odb $(TOP_FINAL)/smu.odb,clock-power)
	@mkdir -p $(POWER)
	@echo "clock-power: smu_partition"
	@$(call clock_power_of,$(PART)/final/smu_partition,constraints/smu_partition/func.sdc,$(POWER_TYP_LIBS))
	@grep '^clock-power' $(POWER)/clock_smu_partition.log
	@echo "clock-power: smu"
	@$(call clock_power_of,$(TOP_FINAL)/smu,constraints/smu/func.sdc,$(POWER_TYP_LIBS) $(TOP_VIEWS)/smu_partition_typ.lib)
	@grep '^clock-power' $(POWER)/clock_smu.log
