# Flat timing and clock insertion delay

FLAT := $(CHECKS)/flat
FLAT_TOP_NETLIST := $(FLAT)/netlists/smu.v
FLAT_PART_NETLIST := $(FLAT)/netlists/smu_partition.v
FLAT_TOP_SPEF := $(TOP_READ)/smu.spef
FLAT_PART_SPEF := $(PART_READ)/smu_partition.spef
FLAT_UNANNOTATED ?= 10
FLAT_TIMEOUT ?= 1800
CLOCK_TOLERANCE ?= 0.2

.PHONY: flat-timing flat-timing-bad clock-tree clock-tree-bad

# The checks time what the layout targets left and never start them, so that
# a check does not rebuild a level while its layout is being worked on.
define flat_netlist
	@mkdir -p $(dir $@)
	SMU_DB=$< SMU_NETLIST=$@ timeout $(FLAT_TIMEOUT) $(PNR_RUN) scripts/flat_netlist.tcl 2>&1 | tee $(basename $@).log | \
	  grep -E '^flat: |ERROR|^Error'
endef

$(FLAT_TOP_NETLIST): $(TOP_READ)/smu.odb scripts/flat_netlist.tcl
	$(flat_netlist)

$(FLAT_PART_NETLIST): $(PART_READ)/smu_partition.odb scripts/flat_netlist.tcl
	$(flat_netlist)

define flat_inputs
	@for file in $(FLAT_TOP_SPEF) $(FLAT_PART_SPEF); do \
	  test -f $$file || { echo "flat: FAIL $$file is missing"; exit 1; }; done
endef

# One corner a session: $(1) script, $(2) log, $(3) corner, $(4) SDC, $(5) settings, which win over the defaults.
flat_run = SMU_CORNER=$(3) SMU_LIBS="$(if $(filter slow,$(3)),$(PART_SLOW_LIBS),$(PART_FAST_LIBS))" \
  SMU_SDC_FILE=$(4) SMU_TOP_NETLIST=$(FLAT_TOP_NETLIST) SMU_TOP_SPEF=$(FLAT_TOP_SPEF) \
  SMU_PARTITION_NETLIST=$(FLAT_PART_NETLIST) SMU_PARTITION_SPEF=$(FLAT_PART_SPEF) \
  SMU_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED) $(5) \
  timeout $(FLAT_TIMEOUT) $(PNR_RUN) $(SMU_ROOT)/scripts/$(1) 2>&1 | tee $(2) | \
  grep --line-buffered -E '^(flat|clock): |ERROR|^Error'

# Setup is judged at the slow corner and hold at the fast one.
flat_judge = $(if $(filter slow,$(1)),setup,hold)

flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
	@echo "flat-timing: smu with its partitions, both modes at both corners"
	$(flat_inputs)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call flat_run,flat_timing.tcl,$(FLAT)/$(mode)_$(corner).log,$(corner),$(SMU_ROOT)/constraints/smu/$(mode).sdc,\
	    SMU_MODE=$(mode) SMU_JUDGE=$(call flat_judge,$(corner)) SMU_REPORT=$(FLAT)/$(mode)_$(corner).rpt) || status=1; \
	)) \
	echo "flat-timing: summary"; \
	grep -h -E '^flat: (\S+ \S+ setup wns|FAIL)' $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT)/$(mode)_$(corner).log)); \
	if [ $$status = 0 ]; then echo "flat-timing: pass"; else echo "flat-timing: FAIL"; fi; exit $$status

clock-tree: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
	@echo "clock-tree: clk_core and clk_axil insertion delay at both corners, tolerance $(CLOCK_TOLERANCE) ns"
	$(flat_inputs)
	@status=0; \
	$(foreach corner,slow fast,\
	  $(call flat_run,clock_tree.tcl,$(FLAT)/clock_$(corner).log,$(corner),$(SMU_ROOT)/constraints/smu/func.sdc,\
	    SMU_CLOCK_TOLERANCE=$(CLOCK_TOLERANCE) SMU_REPORT=$(FLAT)/clock_$(corner).rpt) || status=1; \
	) \
	if [ $$status = 0 ]; then echo "clock-tree: pass"; else echo "clock-tree: FAIL"; fi; exit $$status

# Each bad input must fail for its own reason: a clk_core period cut to 5 ns
# on setup, a partition SPEF cut short on its unannotated drivers, and the
# stock flow's final netlists, which leave out the antenna diodes, on the
# diode pins of the parasitics.
flat-timing-bad: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
	@echo "flat-timing-bad: clk_core at 5 ns must fail setup"
	@mkdir -p $(FLAT)/bad
	$(flat_inputs)
	sed 's/^set core_period 8.547$$/set core_period 5.0/' constraints/smu/func.sdc > $(FLAT)/bad/func_5ns.sdc
	grep -q '^set core_period 5.0$$' $(FLAT)/bad/func_5ns.sdc
	@! $(call flat_run,flat_timing.tcl,$(FLAT)/bad/period.log,slow,$(FLAT)/bad/func_5ns.sdc,\
	  SMU_MODE=func SMU_JUDGE=setup SMU_REPORT=$(FLAT)/bad/period.rpt)
	grep -q '^flat: FAIL func slow setup slack -' $(FLAT)/bad/period.log
	@echo "flat-timing-bad: the first 2,000 nets of the partition SPEF must fail"
	awk '/^\*D_NET/ { nets++ } nets <= 2000' $(FLAT_PART_SPEF) > $(FLAT)/bad/smu_partition.spef
	@! $(call flat_run,flat_timing.tcl,$(FLAT)/bad/spef.log,slow,$(SMU_ROOT)/constraints/smu/func.sdc,\
	  SMU_MODE=func SMU_JUDGE=setup SMU_REPORT=$(FLAT)/bad/spef.rpt SMU_PARTITION_SPEF=$(FLAT)/bad/smu_partition.spef)
	grep -q '^flat: FAIL [0-9]* drivers lack parasitics' $(FLAT)/bad/spef.log
	@echo "flat-timing-bad: the final netlists without their diodes must fail"
	@! $(call flat_run,flat_timing.tcl,$(FLAT)/bad/netlist.log,slow,$(SMU_ROOT)/constraints/smu/func.sdc,\
	  SMU_MODE=func SMU_JUDGE=setup SMU_REPORT=$(FLAT)/bad/netlist.rpt \
	  SMU_TOP_NETLIST=$(TOP_FINAL)/smu.v SMU_PARTITION_NETLIST=$(PART)/final/smu_partition.v)
	grep -q '^flat: FAIL [0-9]* warnings while reading the parasitics' $(FLAT)/bad/netlist.log
	@echo "flat-timing-bad: all three bad inputs failed as they must"

# clk_axil arriving 2 ns late at its pin must fail the insertion delay check.
# The offset is well beyond the tolerance on either side of any gap that the tree leaves.
clock-tree-bad: $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)
	@echo "clock-tree-bad: clk_axil 2 ns late must fail"
	@mkdir -p $(FLAT)/bad
	$(flat_inputs)
	{ cat constraints/smu/func.sdc; echo 'set_clock_latency -source 2.0 [get_clocks clk_axil]'; } > $(FLAT)/bad/func_axil_late.sdc
	@! $(call flat_run,clock_tree.tcl,$(FLAT)/bad/clock.log,slow,$(FLAT)/bad/func_axil_late.sdc,\
	  SMU_CLOCK_TOLERANCE=$(CLOCK_TOLERANCE) SMU_REPORT=$(FLAT)/bad/clock.rpt)
	grep -q '^clock: slow mean of clk_axil registers against clk_core top registers +[0-9.]* ns, FAIL' $(FLAT)/bad/clock.log
	grep -q '^clock: FAIL slow: clk_axil registers off by more than' $(FLAT)/bad/clock.log
	@echo "clock-tree-bad: the late clk_axil failed as it must"
