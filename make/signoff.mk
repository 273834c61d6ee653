# Hand-off views and the whole sign-off

HANDOFF := $(BUILD)/handoff
CORNER_LIBS_slow := sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
CORNER_LIBS_typ := sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
CORNER_LIBS_fast := sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C

.PHONY: handoff handoff-partition handoff-top signoff signoff-partition signoff-top signoff-top-alone signoff-scripts

# Every level's netlist, SPEF and views are read from its final DEF. The partition's LEF is
# the same as that of the flow's views, which the top was built on.
handoff-partition: $(PART_VIEWS)/smu_partition.lef
	@echo "handoff: smu_partition"
	@mkdir -p $(HANDOFF)/smu_partition
	cp $(PART)/final/smu_partition.gds $(PART_READ_DIR)/smu_partition.v $(PART_READ_DIR)/smu_partition.spef \
	  $(PART_VIEWS)/smu_partition.lef $(PART_VIEWS)/smu_partition_slow.lib $(PART_VIEWS)/smu_partition_typ.lib \
	  $(PART_VIEWS)/smu_partition_fast.lib $(HANDOFF)/smu_partition/
	cp constraints/smu_partition/func.sdc constraints/smu_partition/shift.sdc $(HANDOFF)/smu_partition/

# The top's views are timed through the partition's views read from its DEF, one corner a session:
# $(1) folder of the final top, $(2) logs.
define top_views
	@mkdir -p $(dir $@) $(2)
	grep -v set_driving_cell constraints/smu/func.sdc > $(dir $@)views.sdc
	for corner in slow typ fast; do \
	  case $$corner in slow) std=slow_1p08V_125C; sram=slow_1p08V_125C;; typ) std=typ_1p20V_25C; sram=typ_1p20V_25C;; \
	    fast) std=fast_1p32V_m40C; sram=fast_1p32V_m55C;; esac; \
	  SMU_DB=$(1)/smu.odb SMU_SPEF=$(1)/smu.spef SMU_DESIGN=smu \
	  SMU_CORNER=$$corner SMU_VIEWS=$(dir $@) SMU_SDC_FILE=$(dir $@)views.sdc SMU_SDC_DIR=$(dir $@) \
	  SMU_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$std.lib $(SRAM_DIR)/lib/$(SRAM_512)_$$sram.lib $(PART_VIEWS)/smu_partition_$$corner.lib" \
	  $(PNR_RUN) -log $(2)/views_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done
	@grep -h '^abstract:' $(2)/views_*.log
endef

$(TOP)/views/smu.lef: $(TOP_READ_DIR)/smu.odb $(PART_VIEWS)/smu_partition.lef flow/abstract.tcl
	@echo "views-top: LEF and timing views of the routed smu"
	$(call top_views,$(TOP_READ_DIR),$(TOP)/logs)

views-top: $(TOP)/views/smu.lef

handoff-top: $(TOP)/views/smu.lef
	@echo "handoff: smu"
	@mkdir -p $(HANDOFF)/smu
	cp $(TOP)/final/smu.gds $(TOP_READ_DIR)/smu.v $(TOP_READ_DIR)/smu.spef $(TOP)/views/smu.lef \
	  $(TOP)/views/smu_slow.lib $(TOP)/views/smu_typ.lib $(TOP)/views/smu_fast.lib $(HANDOFF)/smu/
	cp constraints/smu/func.sdc constraints/smu/shift.sdc $(HANDOFF)/smu/

handoff: handoff-partition handoff-top
	@echo "handoff: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in $(HANDOFF)"

# The top's run reads the partition's run, so the partition goes first.
signoff-partition: $(PART)/views/routed.sha
	signoff run signoff/smu_partition.toml --record -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/final/smu.def $(PART_VIEWS)/smu_partition.lef signoff-partition
	signoff run signoff/smu.toml --record -j $(SIGNOFF_JOBS)

signoff-top-alone: $(TOP)/final/smu.def $(PART_VIEWS)/smu_partition.lef
	signoff run signoff/smu.toml --record -j $(SIGNOFF_JOBS)

# the project's own checks on the final layouts
SIGNOFF_SCRIPTS := flat-timing clock-tree power gated-flops scan-shift four-state bist-final bist-final-fault edge-drc spare-cells

signoff-scripts: $(TOP_FINAL)/smu.def
	@failed=""; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every script passed"

# Rebuild both levels to GDS and judge them one after the other: the partition first,
# since the top's run reads it.
signoff: handoff
	@failed=""; \
	$(MAKE) --no-print-directory signoff-partition || failed="$$failed partition"; \
	$(MAKE) --no-print-directory signoff-top-alone || failed="$$failed top"; \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed scripts"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels passed"

# SHA-256 of both levels' final DEF and GDS, the GDS with its write times cleared,
# so that a rebuild can be compared with a release.
.PHONY: layout-digest layout-digest-bad
layout-digest: scripts/layout_digest.py
	$(call final_inputs,$(PART_DEF) $(PART)/final/smu_partition.gds $(TOP_DEF) $(TOP)/final/smu.gds,layout-digest)
	$(PYTHON) scripts/layout_digest.py $(PART_DEF) $(PART)/final/smu_partition.gds $(TOP_DEF) $(TOP)/final/smu.gds

# Pictures of both final levels with their spare cells marked, for the README.
.PHONY: layout-pictures
PICTURE_LEFS := $(TECH_LEF) $(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef
layout-pictures: scripts/layout_picture.py
	$(call final_inputs,$(PART_DEF) $(TOP_DEF),layout-pictures)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/layout_picture.py --def $(PART_DEF) --lef $(PICTURE_LEFS) $(SRAM_DIR)/lef/$(SRAM_2P).lef \
	  --out doc/images/smu_partition_r21.png --title "smu_partition, release 2.1" --mark 'spare_*' --mark-label "spare cells"
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/layout_picture.py --def $(TOP_DEF) --lef $(PICTURE_LEFS) $(TOP_VIEWS)/smu_partition.lef \
	  --out doc/images/smu_r21.png --title "smu, release 2.1" --mark 'spare_*' --mark-label "spare cells"

# A GDS cut short must fail.
layout-digest-bad: scripts/layout_digest.py
	@echo "layout-digest-bad: a GDS cut short must fail"
	@mkdir -p $(BUILD)/checks/digest
	head -c 1000 $(PART)/final/smu_partition.gds > $(BUILD)/checks/digest/cut.gds
	! $(PYTHON) scripts/layout_digest.py $(BUILD)/checks/digest/cut.gds 2>&1 | tee $(BUILD)/checks/digest/bad.txt
	grep -q '^layout-digest: FAIL' $(BUILD)/checks/digest/bad.txt
	@echo "layout-digest-bad: the cut GDS failed as it must"

# The worst setup and hold path of each level and mode, read from the sign-off's reports,
# for the release record.
.PHONY: worst-paths
worst-paths: scripts/worst_paths.py
	$(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/smu_partition/report.json $(BUILD)/signoff/smu/report.json
