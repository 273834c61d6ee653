# Cornerstone-SMU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SMU_ROOT := $(CURDIR)
BUILD := $(SMU_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON ?= python3
export SMU_ROOT FLOW_HOME PDK_ROOT

include tools/tools.mk

# sources
RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)
PARTITION_RTL := rtl/common/smu_pkg.sv $(filter-out rtl/common/smu_pkg.sv,$(filter rtl/common/% rtl/partition/%,$(RTL_FILES)))
TOP_RTL := rtl/common/smu_pkg.sv $(filter-out rtl/common/smu_pkg.sv,$(RTL_FILES))
# the RTL that the checks of a final top simulate, the ECO's patched copy for its top
CHECK_RTL ?= $(TOP_RTL)

# libraries
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_512 := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist

PART_SLOW_LIBS := $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib

PART := $(BUILD)/smu_partition
TOP := $(BUILD)/smu
PART_CONFIG := $(SMU_ROOT)/flow/smu_partition/config.mk
TOP_CONFIG := $(SMU_ROOT)/flow/smu/config.mk
PART_RESULTS := $(PART)/orfs/results/ihp-sg13g2/smu_partition/base
TOP_RESULTS := $(TOP)/orfs/results/ihp-sg13g2/smu/base
FLOW_FILES := $(filter-out flow/abstract.tcl flow/eco.tcl flow/eco_clock_chain.tcl flow/eco_map.tcl flow/eco_spare_flop.tcl flow/eco_route.tcl flow/def_views.tcl flow/port_buffers.tcl flow/scale_spef.py flow/post_cts.tcl flow/stage_report.tcl flow/check_stage.tcl,$(wildcard flow/*.tcl flow/*.py))

.PHONY: all test ci synth-partition floorplan-partition place-partition abstract-partition \
        cts-partition grt-partition route-partition eco-partition gds-partition views-partition read-partition \
        views-partition-read read-top cts-top grt-top route-top eco-top gds-top \
        synth-top floorplan-top place-top ci-flow equiv-partition early \
        check-floorplan check-floorplan-bad check-stage-bad clean-partition clean-top FORCE

all: place-partition place-top

# A stamp takes the hash of its inputs and changes only when their content does.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run steps of the stock flow in a work folder, for the level built in a build folder.
define flow_steps
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(3) WORK_HOME=$(1)/orfs SMU_BUILD=$(2) \
	  $(FLOW_TOOLS) $(4) 2>&1 | tee $(1)/logs/$(or $(5),flow).log | { grep -E '^(Elapsed|\[ERROR|Error)' || true; }
	@test -z "$$(grep -l '\[ERROR' $(1)/orfs/logs/ihp-sg13g2/*/base/*.log 2>/dev/null)"
endef

test:
	$(PYTHON) -m pytest -q tests

# The sign-off's function checks of one level, each in its own folder.
SIGNOFF_JOBS ?= 8
signoff-function-%:
	@echo "signoff: lock, design, bench, mutants and coverage of $*"
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_$*

# Everything that runs on each landing.
ci: test signoff-function-smu_partition signoff-function-smu entry-rule \
    bench-revision-bad kp-ready-bad partition-hold partition-hold-bad ci-flow check-stage-bad equiv-partition spare-cells-bad \
    check-floorplan check-floorplan-bad early
	@echo "ci: all checks passed"

# ---------------------------------------------------------------- partition

$(PART)/synth.sha: $(PARTITION_RTL) constraints/smu_partition/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(PART)/synth/smu_partition.v: $(PART)/synth.sha
	@echo "synth-partition: synthesis of smu_partition"
	$(call synthesize,smu_partition,$(PART)/synth,$(PART_SLOW_LIBS),$(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef,,$(PARTITION_RTL),constraints/smu_partition/func.sdc)

synth-partition: $(PART)/synth/smu_partition.v

$(PART)/floorplan/floorplan.mk: $(PART)/synth/smu_partition.v flow/floorplan.py $(PART_CONFIG)
	$(PYTHON) flow/floorplan.py partition --config $(PART_CONFIG) --netlist $< --top smu_partition \
	  --lef $(STD_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_512).lef --lef $(SRAM_DIR)/lef/$(SRAM_2P).lef -o $@

floorplan-partition: $(PART)/floorplan/floorplan.mk

$(PART)/layout.sha: $(PART)/synth/smu_partition.v $(PART)/floorplan/floorplan.mk $(PART_CONFIG) \
                    $(wildcard flow/smu_partition/*.tcl) $(FLOW_FILES) $(wildcard constraints/smu_partition/*.sdc) FORCE
	$(stamp)

# Copy the netlist in as the flow's synthesis result, then run floorplan and placement.
$(PART)/place/smu_partition.def: $(PART)/layout.sha
	@echo "place-partition: floorplan and placement of smu_partition"
	@rm -rf $(PART)/orfs && mkdir -p $(PART_RESULTS) $(PART)/logs $(dir $@)
	cp $(PART)/synth/smu_partition.v $(PART_RESULTS)/1_2_yosys.v
	cp constraints/smu_partition/layout.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(call flow_steps,$(PART),$(PART),$(PART_CONFIG),do-1_synth do-floorplan do-place)
	SMU_DB=$(PART_RESULTS)/3_place.odb SMU_DEF=$@ SMU_REPORT=$(dir $@)timing.txt \
	SMU_LIBS="$(PART_SLOW_LIBS)" SMU_SDC_FILE=$(SMU_ROOT)/constraints/smu_partition/func.sdc \
	$(PNR_RUN) -log $(PART)/logs/report.log flow/report.tcl > /dev/null
	@grep -E '^report:' $(PART)/logs/report.log

place-partition: $(PART)/place/smu_partition.def

# The CI flow stops after global placement and holds that layout to the
# constraints, the macro rules and the supply connections.
ci-flow: $(PART)/synth/smu_partition.v $(PART)/floorplan/floorplan.mk
	@echo "ci-flow: smu_partition through global placement"
	@rm -rf $(PART)/ci && mkdir -p $(PART)/ci/orfs/results/ihp-sg13g2/smu_partition/base $(PART)/ci/logs
	cp $(PART)/synth/smu_partition.v $(PART)/ci/orfs/results/ihp-sg13g2/smu_partition/base/1_2_yosys.v
	cp constraints/smu_partition/layout.sdc $(PART)/ci/orfs/results/ihp-sg13g2/smu_partition/base/1_2_yosys.sdc
	$(call flow_steps,$(PART)/ci,$(PART),$(PART_CONFIG),do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	SMU_DB=$(PART)/ci/orfs/results/ihp-sg13g2/smu_partition/base/3_3_place_gp.odb \
	SMU_LIBS="$(PART_SLOW_LIBS)" SMU_SDC_FILE=$(SMU_ROOT)/constraints/smu_partition/func.sdc \
	$(PNR_RUN) -log $(PART)/ci/logs/check.log flow/check_stage.tcl > /dev/null || true
	@grep -E '^check:' $(PART)/ci/logs/check.log
	@! grep -E 'STA-0366|not found' $(PART)/ci/logs/check.log
	@grep -q '^check: 0 failed' $(PART)/ci/logs/check.log

# Views of the placed partition, one corner a session, from constraints without the driving cells,
# so that the top can be tried before the partition is routed.
$(PART)/views_placed/smu_partition.lef: $(PART)/place/smu_partition.def flow/abstract.tcl
	@echo "abstract-partition: LEF and timing views of the placed smu_partition"
	@mkdir -p $(dir $@)
	grep -v set_driving_cell constraints/smu_partition/func.sdc > $(dir $@)views.sdc
	for corner in slow typ fast; do \
	  case $$corner in slow) std=slow_1p08V_125C; sram=slow_1p08V_125C;; typ) std=typ_1p20V_25C; sram=typ_1p20V_25C;; \
	    fast) std=fast_1p32V_m40C; sram=fast_1p32V_m55C;; esac; \
	  SMU_DB=$(PART_RESULTS)/3_place.odb SMU_CORNER=$$corner SMU_VIEWS=$(dir $@) SMU_SDC_FILE=$(dir $@)views.sdc \
	  SMU_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$std.lib $(SRAM_DIR)/lib/$(SRAM_512)_$$sram.lib $(SRAM_DIR)/lib/$(SRAM_2P)_$$sram.lib" \
	  $(PNR_RUN) -log $(PART)/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done
	@grep -h '^abstract:' $(PART)/logs/abstract_*.log

abstract-partition: $(PART)/views_placed/smu_partition.lef

# Prove the last netlist of the CI flow, scan flops stitched, against the RTL.
equiv-partition: ci-flow
	@echo "equiv-partition: layout netlist after global placement against the RTL"
	THREADS=$(THREADS) $(EQUIV_RUN) $(PART)/equiv $(PART)/ci/orfs/results/ihp-sg13g2/smu_partition/base/3_3_place_gp.odb \
	  smu_partition $(PART)/synth "$(PART_SLOW_LIBS)" clk_core $(addprefix $(SMU_ROOT)/,$(PARTITION_RTL))

clean-partition:
	rm -rf $(PART)

# ---------------------------------------------------------------- partition, clock tree to GDS

PART_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_512)_fast_1p32V_m55C.lib \
                  $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
PART_ROUTE_FILES := $(PART_CONFIG) flow/post_cts.tcl flow/global_route.tcl flow/stage_report.tcl \
                    $(wildcard constraints/smu_partition/*.sdc)

# Time a stage's database at both corners: $(1) database, $(2) report, $(3) placement or extracted,
# $(4) slow and $(5) fast Liberty files, $(6) SDC.
define stage_report
	SMU_DB=$(1) SMU_REPORT=$(2) SMU_PARASITICS=$(3) SMU_SLOW_LIBS="$(4)" SMU_FAST_LIBS="$(5)" SMU_SDC_FILE=$(SMU_ROOT)/$(6) \
	$(PNR_RUN) -log $(basename $(2)).log flow/stage_report.tcl > /dev/null
	@grep -E '^stage:' $(basename $(2)).log
endef

$(PART)/cts.sha: $(PART)/place/smu_partition.def $(PART_ROUTE_FILES) FORCE
	$(stamp)

# Build the tree on the placed layout, then repair against port budgets that count from it.
$(PART)/cts/smu_partition.odb: $(PART)/cts.sha
	@echo "cts-partition: clock tree of smu_partition"
	@mkdir -p $(dir $@)
	$(call flow_steps,$(PART),$(PART),$(PART_CONFIG),do-cts,cts)
	cp $(PART_RESULTS)/4_cts.sdc $(dir $@)smu_partition.sdc
	$(call stage_report,$(PART_RESULTS)/4_cts.odb,$(dir $@)timing.txt,placement,$(PART_SLOW_LIBS),$(PART_FAST_LIBS),constraints/smu_partition/func.sdc)
	cp $(PART_RESULTS)/4_cts.odb $@

cts-partition: $(PART)/cts/smu_partition.odb

# Route globally with repair, and stop unless every gcell edge has the tracks for its wires.
PART_LOGS := $(PART)/orfs/logs/ihp-sg13g2/smu_partition/base
$(PART)/grt/smu_partition.odb: $(PART)/cts/smu_partition.odb
	@echo "grt-partition: global routing of smu_partition"
	@mkdir -p $(dir $@)
	cp $(PART)/cts/smu_partition.odb $(PART_RESULTS)/4_cts.odb
	cp $(PART)/cts/smu_partition.sdc $(PART_RESULTS)/4_cts.sdc
	$(call flow_steps,$(PART),$(PART),$(PART_CONFIG),do-5_1_grt,grt)
	grep -A12 'GRT-0096' $(PART_LOGS)/5_1_grt.log | tail -13 > $(dir $@)congestion.txt
	cp $(PART)/orfs/reports/ihp-sg13g2/smu_partition/base/congestion.rpt $(dir $@) 2>/dev/null || true
	$(call stage_report,$(PART_RESULTS)/5_1_grt.odb,$(dir $@)timing.txt,placement,$(PART_SLOW_LIBS),$(PART_FAST_LIBS),constraints/smu_partition/func.sdc)
	@overflow=$$(awk '/^Total/ {last = $$NF} END {print last}' $(dir $@)congestion.txt); \
	  echo "grt-partition: $$overflow gcell edges over capacity after global routing"; \
	  test "$$overflow" = 0 || { grep 'GRT-9011\|GRT-9016' $(PART_LOGS)/5_1_grt.log | tail -2; exit 1; }
	cp $(PART_RESULTS)/5_1_grt.odb $@
	cp $(PART_RESULTS)/5_1_grt.sdc $(dir $@)smu_partition.sdc

grt-partition: $(PART)/grt/smu_partition.odb

# Route in detail with antenna repair, and fill the rows.
$(PART)/route/smu_partition.odb: $(PART)/grt/smu_partition.odb
	@echo "route-partition: detailed routing of smu_partition"
	@mkdir -p $(dir $@)
	cp $(PART)/grt/smu_partition.odb $(PART_RESULTS)/5_1_grt.odb
	cp $(PART)/grt/smu_partition.sdc $(PART_RESULTS)/5_1_grt.sdc
	$(call flow_steps,$(PART),$(PART),$(PART_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	cp $(PART_RESULTS)/5_route.sdc $(dir $@)smu_partition.sdc
	$(call stage_report,$(PART_RESULTS)/5_route.odb,$(dir $@)timing.txt,extracted,$(PART_SLOW_LIBS),$(PART_FAST_LIBS),constraints/smu_partition/func.sdc)
	cp $(PART_RESULTS)/5_route.odb $@

route-partition: $(PART)/route/smu_partition.odb

# The partition's routed layout gets the same post-route repair, which should find little to do.
$(PART)/eco/smu_partition.odb: $(PART)/route/smu_partition.odb flow/eco.tcl flow/scale_spef.py $(ECO_HOOK)
	@echo "eco-partition: post-route repair of smu_partition"
	$(call post_route_eco,$(PART),$(PART_SLOW_LIBS),$(PART_FAST_LIBS),constraints/smu_partition/func.sdc,)

eco-partition: $(PART)/eco/smu_partition.odb

# Write the final DEF, netlist and parasitics, and merge the cells' and macros' GDS.
$(PART)/final/smu_partition.def: $(PART)/eco/smu_partition.odb
	@echo "gds-partition: final layout and GDS of smu_partition"
	@mkdir -p $(dir $@)
	cp $(PART)/eco/smu_partition.odb $(PART_RESULTS)/5_route.odb
	cp $(PART)/route/smu_partition.sdc $(PART_RESULTS)/5_route.sdc
	$(call flow_steps,$(PART),$(PART),$(PART_CONFIG),do-finish do-gds,final)
	for kind in odb v spef sdc gds; do cp $(PART_RESULTS)/6_final.$$kind $(dir $@)smu_partition.$$kind || exit 1; done
	cp $(PART_RESULTS)/6_final.def $@

gds-partition: $(PART)/final/smu_partition.def

# Views of the routed partition, one corner a session: $(1) folder of its database and SPEF, $(2) logs.
define partition_views
	@mkdir -p $(dir $@)
	grep -v set_driving_cell constraints/smu_partition/func.sdc > $(dir $@)views.sdc
	for corner in slow typ fast; do \
	  case $$corner in slow) std=slow_1p08V_125C; sram=slow_1p08V_125C;; typ) std=typ_1p20V_25C; sram=typ_1p20V_25C;; \
	    fast) std=fast_1p32V_m40C; sram=fast_1p32V_m55C;; esac; \
	  SMU_DB=$(1)/smu_partition.odb SMU_SPEF=$(1)/smu_partition.spef \
	  SMU_CORNER=$$corner SMU_VIEWS=$(dir $@) SMU_SDC_FILE=$(dir $@)views.sdc \
	  SMU_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$std.lib $(SRAM_DIR)/lib/$(SRAM_512)_$$sram.lib $(SRAM_DIR)/lib/$(SRAM_2P)_$$sram.lib" \
	  $(PNR_RUN) -log $(2)_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done
	@grep -h '^abstract:' $(2)_*.log
endef

# Views of the routed partition replace those of the placed one, from the flow's own database.
$(PART)/views/routed.sha: $(PART)/final/smu_partition.def flow/abstract.tcl
	@echo "views-partition: LEF and timing views of the routed smu_partition"
	$(call partition_views,$(PART)/final,$(PART)/logs/views)
	sha256sum $< > $@

views-partition: $(PART)/views/routed.sha

# ---------------------------------------------------------------- levels read from their final DEFs

# The flow's final databases hold the platform's via estimates, which its RC settings write
# into the technology, so their SPEFs have too little via resistance. A fresh session that
# reads the final DEF keeps the technology LEF's cut values, as the sign-off's extraction does.
# Read a level: $(1) folder, $(2) design, $(3) LEF files.
define def_read
	@echo "read: $(2) from its final DEF"
	@mkdir -p $(1)
	SMU_READ_LEFS="$(3)" SMU_READ_DEF=$< SMU_DESIGN=$(2) SMU_READ_DIR=$(1) SMU_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(PNR_RUN) -log $(1)/read.log flow/def_views.tcl > /dev/null || { tail -5 $(1)/read.log; exit 1; }
	@grep '^def-views' $(1)/read.log
endef

PART_READ_DIR := $(PART)/def_read
PART_LEFS := $(TECH_LEF) $(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef

$(PART_READ_DIR)/smu_partition.odb: $(PART)/final/smu_partition.def flow/def_views.tcl
	$(call def_read,$(PART_READ_DIR),smu_partition,$(PART_LEFS))

$(PART_READ_DIR)/smu_partition.v $(PART_READ_DIR)/smu_partition.spef: $(PART_READ_DIR)/smu_partition.odb

read-partition: $(PART_READ_DIR)/smu_partition.odb

# The partition's views for the hand-off and for the tops' timing views.
PART_VIEWS := $(PART)/def_views
$(PART_VIEWS)/smu_partition.lef: $(PART_READ_DIR)/smu_partition.odb flow/abstract.tcl
	@echo "views-partition-read: LEF and timing views of smu_partition read from its DEF"
	$(call partition_views,$(PART_READ_DIR),$(PART)/logs/def_views)

views-partition-read: $(PART_VIEWS)/smu_partition.lef

# ---------------------------------------------------------------- top

# The top's layout is built on the flow's views of the partition. Built on the views read
# from the partition's DEF, release 2.0's top left 227 router violations on TopMetal1 in the
# spine (run 31). The sign-off, the hand-off and the top's own views take $(PART_VIEWS).
TOP_VIEWS := $(PART)/views
TOP_LEFS := $(TECH_LEF) $(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(TOP_VIEWS)/smu_partition.lef
TOP_SLOW_LIBS := $(STD_SLOW_LIB) $(SRAM_DIR)/lib/$(SRAM_512)_slow_1p08V_125C.lib $(TOP_VIEWS)/smu_partition_slow.lib

$(TOP)/synth.sha: $(TOP_RTL) constraints/smu/func.sdc tools/synth.tcl tools/tools.mk $(PART)/views/routed.sha FORCE
	$(stamp)

# The partitions are black boxes here, timed by their routed views.
$(TOP)/synth/smu.v: $(TOP)/synth.sha
	@echo "synth-top: synthesis of smu"
	$(call synthesize,smu,$(TOP)/synth,$(TOP_SLOW_LIBS),$(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(TOP_VIEWS)/smu_partition.lef,smu_partition,$(TOP_RTL),constraints/smu/func.sdc)

synth-top: $(TOP)/synth/smu.v

$(TOP)/floorplan/floorplan.mk: $(TOP)/synth/smu.v flow/floorplan.py $(TOP_CONFIG)
	$(PYTHON) flow/floorplan.py top --config $(TOP_CONFIG) --netlist $< --top smu \
	  --lef $(STD_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_512).lef --lef $(TOP_VIEWS)/smu_partition.lef -o $@

floorplan-top: $(TOP)/floorplan/floorplan.mk

$(TOP)/layout.sha: $(TOP)/synth/smu.v $(TOP)/floorplan/floorplan.mk $(TOP_CONFIG) $(PART)/views/routed.sha \
                   $(wildcard flow/smu/*.tcl) $(FLOW_FILES) $(wildcard constraints/smu/*.sdc) FORCE
	$(stamp)

$(TOP)/place/smu.def: $(TOP)/layout.sha
	@echo "place-top: floorplan and placement of smu"
	@rm -rf $(TOP)/orfs && mkdir -p $(TOP_RESULTS) $(TOP)/logs $(dir $@)
	cp $(TOP)/synth/smu.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/smu/layout.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_steps,$(TOP),$(TOP),$(TOP_CONFIG),do-1_synth do-floorplan do-place)
	SMU_DB=$(TOP_RESULTS)/3_place.odb SMU_DEF=$@ SMU_REPORT=$(dir $@)timing.txt \
	SMU_LIBS="$(TOP_SLOW_LIBS)" SMU_SDC_FILE=$(SMU_ROOT)/constraints/smu/func.sdc \
	$(PNR_RUN) -log $(TOP)/logs/report.log flow/report.tcl > /dev/null
	@grep -E '^report:' $(TOP)/logs/report.log

place-top: $(TOP)/place/smu.def

clean-top:
	rm -rf $(TOP)

# ---------------------------------------------------------------- top, clock tree to GDS

TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_512)_fast_1p32V_m55C.lib \
                 $(TOP_VIEWS)/smu_partition_fast.lib
# The sign-off times the slow corner at 1.12 times the extracted capacitance and the fast corner at 0.88.
SPEF_SLOW_FACTOR := 1.12
SPEF_FAST_FACTOR := 0.88
include flow/repair.mk
ECO_SLEW_MARGIN := $(SLEW_MARGIN)
ECO_CAP_MARGIN := $(CAP_MARGIN)
ECO_HOLD_MARGIN := 0.03
ECO_SETUP_MARGIN := $(SETUP_SLACK_MARGIN)
TOP_SETUP_MARGIN := $(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' $(TOP_CONFIG))
ECO_CLOCK_SLEW := 0.11
ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
TOP_ROUTE_FILES := $(TOP_CONFIG) flow/post_cts.tcl flow/smu/post_cts.tcl flow/global_route.tcl flow/stage_report.tcl flow/smu/diodes.tcl \
                   flow/port_buffers.tcl \
                   $(wildcard constraints/smu/*.sdc)

$(TOP)/cts.sha: $(TOP)/place/smu.def $(TOP_ROUTE_FILES) FORCE
	$(stamp)

# The tree balances the partitions' clock pins, with their own insertion delay, against the top's registers.
$(TOP)/cts/smu.odb: $(TOP)/cts.sha
	@echo "cts-top: clock tree of smu"
	@mkdir -p $(dir $@)
	$(call flow_steps,$(TOP),$(TOP),$(TOP_CONFIG),do-cts,cts)
	cp $(TOP_RESULTS)/4_cts.sdc $(dir $@)smu.sdc
	$(call stage_report,$(TOP_RESULTS)/4_cts.odb,$(dir $@)timing.txt,placement,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),constraints/smu/func.sdc)
	cp $(TOP_RESULTS)/4_cts.odb $@

cts-top: $(TOP)/cts/smu.odb

# Route globally with repair and antenna diodes, and stop unless every gcell edge has the tracks for its wires.
TOP_LOGS := $(TOP)/orfs/logs/ihp-sg13g2/smu/base
$(TOP)/grt/smu.odb: $(TOP)/cts/smu.odb
	@echo "grt-top: global routing of smu"
	@mkdir -p $(dir $@)
	cp $(TOP)/cts/smu.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP)/cts/smu.sdc $(TOP_RESULTS)/4_cts.sdc
	$(call flow_steps,$(TOP),$(TOP),$(TOP_CONFIG),do-5_1_grt,grt)
	grep -A12 'GRT-0096' $(TOP_LOGS)/5_1_grt.log | tail -13 > $(dir $@)congestion.txt
	cp $(TOP)/orfs/reports/ihp-sg13g2/smu/base/congestion.rpt $(dir $@) 2>/dev/null || true
	$(call stage_report,$(TOP_RESULTS)/5_1_grt.odb,$(dir $@)timing.txt,placement,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),constraints/smu/func.sdc)
	@overflow=$$(awk '/^Total/ {last = $$NF} END {print last}' $(dir $@)congestion.txt); \
	  echo "grt-top: $$overflow gcell edges over capacity after global routing"; \
	  test "$$overflow" = 0 || { grep 'GRT-9011\|GRT-9016' $(TOP_LOGS)/5_1_grt.log | tail -2; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	cp $(TOP_RESULTS)/5_1_grt.sdc $(dir $@)smu.sdc

grt-top: $(TOP)/grt/smu.odb

$(TOP)/route/smu.odb: $(TOP)/grt/smu.odb
	@echo "route-top: detailed routing of smu"
	@mkdir -p $(dir $@)
	cp $(TOP)/grt/smu.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP)/grt/smu.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(call flow_steps,$(TOP),$(TOP),$(TOP_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	cp $(TOP_RESULTS)/5_route.sdc $(dir $@)smu.sdc
	$(call stage_report,$(TOP_RESULTS)/5_route.odb,$(dir $@)timing.txt,extracted,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),constraints/smu/func.sdc)
	cp $(TOP_RESULTS)/5_route.odb $@

route-top: $(TOP)/route/smu.odb

# Repair the last slew, load and timing misses on a routed database, as an ECO:
# $(1) level's build folder, $(2) slow and $(3) fast Liberty files, $(4) SDC, $(5) more settings.
define post_route_eco
	@mkdir -p $(dir $@)
	$(PYTHON) flow/scale_spef.py $(1)/route/timing.spef --factor $(SPEF_SLOW_FACTOR) -o $(dir $@)slow.spef
	$(PYTHON) flow/scale_spef.py $(1)/route/timing.spef --factor $(SPEF_FAST_FACTOR) -o $(dir $@)fast.spef
	SMU_DB=$< SMU_SPEF_SLOW=$(dir $@)slow.spef SMU_SPEF_FAST=$(dir $@)fast.spef SMU_ECO_DB=$@.new SMU_ECO_DIR=$(dir $@) \
	SMU_SLOW_LIBS="$(2)" SMU_FAST_LIBS="$(3)" SMU_SDC_FILE=$(SMU_ROOT)/$(4) \
	SMU_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) SMU_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	SMU_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS="$(ECO_FILL_CELLS)" SMU_ECO_DONT_USE="sg13g2_buf_1 sg13g2_buf_2" \
	SMU_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) SMU_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) SMU_ECO_CLOCK_BUFFER=sg13g2_buf_4 \
	SMU_ECO_HOOK=$(ECO_HOOK) \
	$(5) $(PNR_RUN) -log $(dir $@)eco.log flow/eco.tcl > /dev/null
	@grep -E '^eco:' $(dir $@)eco.log
	$(call stage_report,$@.new,$(dir $@)timing.txt,extracted,$(2),$(3),$(4))
	mv $@.new $@
endef

$(TOP)/eco/smu.odb: $(TOP)/route/smu.odb flow/eco.tcl flow/eco_clock_chain.tcl flow/port_buffers.tcl flow/scale_spef.py $(ECO_HOOK)
	@echo "eco-top: post-route repair of smu"
	$(call post_route_eco,$(TOP),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),constraints/smu/func.sdc,\
	  SMU_ECO_PORT_BUFFER=sg13g2_buf_4 SMU_CLOCK_FOLLOWS="clk_axil clk_core" SMU_CLOCK_DELAY_CELL=sg13g2_buf_4 \
	  SMU_ECO_SETUP_MARGIN=$(TOP_SETUP_MARGIN))

eco-top: $(TOP)/eco/smu.odb

# The merge takes the routed partition's GDS.
$(TOP)/final/smu.def: $(TOP)/eco/smu.odb $(PART)/final/smu_partition.def
	@echo "gds-top: final layout and GDS of smu"
	@mkdir -p $(dir $@)
	cp $(TOP)/eco/smu.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/route/smu.sdc $(TOP_RESULTS)/5_route.sdc
	$(call flow_steps,$(TOP),$(TOP),$(TOP_CONFIG),do-finish do-gds,final)
	for kind in odb v spef sdc gds; do cp $(TOP_RESULTS)/6_final.$$kind $(dir $@)smu.$$kind || exit 1; done
	cp $(TOP_RESULTS)/6_final.def $@

gds-top: $(TOP)/final/smu.def

# The final top read from its DEF, with the partition LEF that it was built on.
TOP_READ_DIR := $(TOP)/def_read
$(TOP_READ_DIR)/smu.odb: $(TOP)/final/smu.def flow/def_views.tcl
	$(call def_read,$(TOP_READ_DIR),smu,$(TOP_LEFS))
	cp $(TOP)/final/smu.sdc $(TOP_READ_DIR)/smu.sdc

$(TOP_READ_DIR)/smu.v $(TOP_READ_DIR)/smu.spef: $(TOP_READ_DIR)/smu.odb

read-top: $(TOP_READ_DIR)/smu.odb

# ---------------------------------------------------------------- checks

CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --lef $(STD_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_512).lef

# The top is checked as well once it has been placed.
check-floorplan: $(PART)/place/smu_partition.def
	@echo "check-floorplan: smu_partition"
	$(CHECK_FLOORPLAN) --lef $(SRAM_DIR)/lef/$(SRAM_2P).lef --def $< \
	  --config $(PART_CONFIG) --limits signoff/smu_partition.limits.toml
	@if [ -f $(TOP)/place/smu.def ]; then \
	  echo "check-floorplan: smu"; \
	  $(CHECK_FLOORPLAN) --lef $(TOP_VIEWS)/smu_partition.lef --def $(TOP)/place/smu.def \
	    --config $(TOP_CONFIG) --limits signoff/smu.limits.toml; \
	else echo "check-floorplan: smu is not placed, not checked"; fi

# Buffers between each level's reset root and its deepest sink, planned or added by repair.
.PHONY: reset-depth
reset-depth:
	$(call final_inputs,$(PART)/final/smu_partition.odb $(TOP)/final/smu.odb,reset-depth)
	@mkdir -p $(BUILD)/checks/reset
	SMU_DB=$(PART)/final/smu_partition.odb SMU_RESET_PORT=$(shell sed -n 's/^export SMU_RESET_TREE_PORT = //p' $(PART_CONFIG)) 	$(PNR_RUN) -log $(BUILD)/checks/reset/smu_partition.log scripts/reset_depth.tcl > /dev/null
	@grep '^reset-depth' $(BUILD)/checks/reset/smu_partition.log
	SMU_DB=$(TOP)/final/smu.odb SMU_RESET_SOURCE='$(shell sed -n 's/^export SMU_RESET_TREE_SOURCE = //p' $(TOP_CONFIG))' 	$(PNR_RUN) -log $(BUILD)/checks/reset/smu.log scripts/reset_depth.tcl > /dev/null
	@grep '^reset-depth' $(BUILD)/checks/reset/smu.log

# A reset port that the partition does not have must fail.
.PHONY: reset-depth-bad
reset-depth-bad:
	$(call final_inputs,$(PART)/final/smu_partition.odb,reset-depth-bad)
	@mkdir -p $(BUILD)/checks/reset
	! SMU_DB=$(PART)/final/smu_partition.odb SMU_RESET_PORT=rst_nowhere_n \
	  $(PNR_RUN) -log $(BUILD)/checks/reset/bad.log scripts/reset_depth.tcl > /dev/null
	grep -q '^reset-depth: FAIL, no reset root found' $(BUILD)/checks/reset/bad.log

# A bad layout must fail the check.
check-floorplan-bad:
	@echo "check-floorplan-bad: tests/cases/bad_floorplan/smu_partition.def must fail"
	@mkdir -p $(BUILD)/checks/floorplan
	! $(CHECK_FLOORPLAN) --lef $(SRAM_DIR)/lef/$(SRAM_2P).lef --def tests/cases/bad_floorplan/smu_partition.def \
	  --config $(PART_CONFIG) --limits signoff/smu_partition.limits.toml | tee $(BUILD)/checks/floorplan/bad.log
	grep -q '^check_floorplan: FAIL grid Metal5 over the logic' $(BUILD)/checks/floorplan/bad.log

# The CI flow's layout with one output left unconstrained must fail the stage check.
check-stage-bad: ci-flow
	@echo "check-stage-bad: tests/cases/unconstrained_endpoint/func.sdc must fail"
	SMU_DB=$(PART)/ci/orfs/results/ihp-sg13g2/smu_partition/base/3_3_place_gp.odb \
	SMU_LIBS="$(PART_SLOW_LIBS)" SMU_SDC_FILE=$(SMU_ROOT)/tests/cases/unconstrained_endpoint/func.sdc \
	$(PNR_RUN) -log $(PART)/ci/logs/check_bad.log flow/check_stage.tcl > /dev/null || true
	@grep -E '^check:' $(PART)/ci/logs/check_bad.log
	grep -q '^check: FAIL 1 unconstrained endpoint (1 listed): kw_credit$$' $(PART)/ci/logs/check_bad.log
	grep -q '^check: [1-9][0-9]* failed' $(PART)/ci/logs/check_bad.log

# The sign-off's early checks on the placed layout, or on the netlist of a level not yet placed.
early: $(PART)/place/smu_partition.def $(TOP)/synth/smu.v
	signoff run signoff/smu_partition.toml --early $(PART)/place/smu_partition.def --out $(BUILD)/signoff/early_smu_partition
	signoff run signoff/smu.toml --out $(BUILD)/signoff/early_smu --early $(if $(wildcard $(TOP)/place/smu.def),$(TOP)/place/smu.def,$(TOP)/synth/smu.v)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- simulation checks

include tools/sim.mk

CHECKS := $(BUILD)/checks
FOUR_STATE := $(CHECKS)/four_state
SCAN := $(CHECKS)/scan
FOUR_STATE_TB := tests/four_state/smu_x_tb.sv
TOP_ONLY_RTL := $(filter-out %rtl/partition/%,$(CHECK_RTL))
PART_NETLIST := $(PART)/final/smu_partition.v
PART_DEF := $(PART)/final/smu_partition.def
# The checks read the final top from TOP_FINAL, which the ECO's targets point elsewhere.
TOP_FINAL ?= $(TOP)/final
# The flat timing, clock tree and power scripts read each level's database and SPEF as read
# from its DEF. An ECO'd top's final folder is such a reading already. Set PART_READ and
# TOP_READ to the final folders to time the flow's own databases instead.
PART_READ ?= $(PART_READ_DIR)
TOP_READ ?= $(if $(filter $(TOP)/final,$(TOP_FINAL)),$(TOP_READ_DIR),$(TOP_FINAL))
TOP_NETLIST := $(TOP_FINAL)/smu.v
TOP_DEF := $(TOP_FINAL)/smu.def
SCAN_SHIFTER := tests/scan/smu_scan_shifter.sv

.PHONY: four-state four-state-rtl four-state-top four-state-partition four-state-gates four-state-bad \
        scan-shift scan-shift-partition scan-shift-top scan-shift-bad

# The simulations take the routed levels as the layout targets left them and never
# start those targets, so that a check cannot rebuild a level while it is laid out.
define final_inputs
	@for file in $(1); do test -f $$file || { echo "$(2): FAIL $$file is missing"; exit 1; }; done
endef

# Every control output must be known after reset, from the RTL down to both netlists.
four-state: four-state-rtl four-state-top four-state-partition four-state-gates
	@echo "four-state: all levels passed"

four-state-rtl:
	@echo "four-state: RTL"
	@$(call simulate,$(FOUR_STATE)/rtl,smu_x_tb,$(CHECK_RTL) $(FOUR_STATE_TB))

four-state-top:
	@echo "four-state: top final netlist, partition RTL"
	$(call final_inputs,$(TOP_NETLIST),four-state)
	@$(call simulate,$(FOUR_STATE)/top,smu_x_tb,$(PARTITION_RTL) $(TOP_NETLIST) $(FOUR_STATE_TB))

four-state-partition:
	@echo "four-state: top RTL, partition final netlist"
	$(call final_inputs,$(PART_NETLIST),four-state)
	@$(call simulate,$(FOUR_STATE)/partition,smu_x_tb,$(TOP_ONLY_RTL) $(PART_NETLIST) $(FOUR_STATE_TB))

four-state-gates:
	@echo "four-state: top and partition final netlists"
	$(call final_inputs,$(TOP_NETLIST) $(PART_NETLIST),four-state)
	@$(call simulate,$(FOUR_STATE)/gates,smu_x_tb,$(PART_NETLIST) $(TOP_NETLIST) $(FOUR_STATE_TB))

# An unknown kp_valid must show up on kp_ready in the netlists.
four-state-bad:
	@echo "four-state-bad: both final netlists with kp_valid unknown must fail"
	$(call final_inputs,$(TOP_NETLIST) $(PART_NETLIST),four-state-bad)
	@! $(call simulate,$(FOUR_STATE)/bad,smu_x_tb,$(PART_NETLIST) $(TOP_NETLIST) $(FOUR_STATE_TB),+x_input=kp_valid)
	grep -q 'kp_ready is X' $(FOUR_STATE)/bad/log.txt

# Chain lengths are traced in the final DEFs at every run, into the run's folder.
trace_partition_chains = mkdir -p $(1) && $(PYTHON) tests/scan/chains.py $(PART_DEF) --chains 0:1 --plusargs $(1)/chains.plusargs

# Shift through every chain of both levels at the ports.
scan-shift: scan-shift-partition scan-shift-top
	@echo "scan-shift: all chains passed"

scan-shift-partition:
	@echo "scan-shift: smu_partition final netlist, chains 0 and 1"
	$(call final_inputs,$(PART_NETLIST) $(PART_DEF),scan-shift)
	$(call trace_partition_chains,$(SCAN)/partition)
	@$(call simulate,$(SCAN)/partition,smu_partition_scan_tb,$(SCAN_SHIFTER) tests/scan/smu_partition_scan_tb.sv \
	  $(PART_NETLIST),$$(cat $(SCAN)/partition/chains.plusargs))

# The partitions' chains are read at their own pins first, so that a fault in the top's wiring
# is told apart from one inside a partition.
scan-shift-top:
	@echo "scan-shift: smu final netlist, chains 0 to 7 at the partitions' pins, 8 to 15 at the ports"
	$(call final_inputs,$(TOP_NETLIST) $(TOP_DEF) $(PART_NETLIST) $(PART_DEF),scan-shift)
	@mkdir -p $(SCAN)/top
	$(PYTHON) tests/scan/chains.py $(TOP_DEF) --chains 0:15 --block smu_partition=$(PART_DEF):2 \
	  --plusargs $(SCAN)/top/chains.plusargs
	@$(call simulate,$(SCAN)/top_pins,smu_scan_tb,$(SCAN_SHIFTER) tests/scan/smu_scan_tb.sv \
	  $(PART_NETLIST) $(TOP_NETLIST),$$(cat $(SCAN)/top/chains.plusargs) +scan_at_partition_pins)
	@echo "scan-shift: smu final netlist, chains 0 to 15 at the ports"
	@$(call simulate,$(SCAN)/top,smu_scan_tb,$(SCAN_SHIFTER) tests/scan/smu_scan_tb.sv \
	  $(PART_NETLIST) $(TOP_NETLIST),$$(cat $(SCAN)/top/chains.plusargs))

# Chain 0 traced alone leaves chain 1's flops off the chains, which must fail.
.PHONY: scan-chains-bad
scan-chains-bad:
	@echo "scan-chains-bad: smu_partition's chain 0 alone must leave flops off the chains"
	$(call final_inputs,$(PART_DEF),scan-chains-bad)
	@mkdir -p $(SCAN)/chains_bad
	! $(PYTHON) tests/scan/chains.py $(PART_DEF) --chains 0:0 | tee $(SCAN)/chains_bad/log.txt
	grep -q '^chains: FAIL, [0-9]* of the level.s scan flops are on none of chains 0 to 0' $(SCAN)/chains_bad/log.txt

# A partition netlist that bypasses one flop of chain 1 must fail on that chain alone,
# with the walking one arriving one shift early.
scan-shift-bad:
	@echo "scan-shift-bad: smu_partition final netlist with one link of chain 1 broken must fail"
	$(call final_inputs,$(PART_NETLIST) $(PART_DEF),scan-shift-bad)
	$(call trace_partition_chains,$(SCAN)/bad)
	$(PYTHON) tests/scan/break_link.py $(PART_NETLIST) $(PART_DEF) --chain 1 -o $(SCAN)/bad/smu_partition.v
	@! $(call simulate,$(SCAN)/bad,smu_partition_scan_tb,$(SCAN_SHIFTER) tests/scan/smu_partition_scan_tb.sv \
	  $(SCAN)/bad/smu_partition.v,$$(cat $(SCAN)/bad/chains.plusargs))
	grep -q 'chain 0 pass' $(SCAN)/bad/log.txt
	length=$$(sed -n 's/^+scan_length_1=//p' $(SCAN)/bad/chains.plusargs) && test -n "$$length" && \
	grep -q "chain 1 FAIL: the walking one reached scan_out\[1\] after $$((length - 1)) shifts" $(SCAN)/bad/log.txt

# ---------------------------------------------------------------- further checks and views

include $(sort $(wildcard make/*.mk))
