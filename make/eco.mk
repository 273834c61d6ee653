# A metal-only ECO on a routed top

# The stage maps a gate patch onto the top's spare cells, routes the nets that it changes with
# every other net held, and splices them into the base layout. Release 1.2 was made this way
# from its own commit. On the main line the stage waits for the next fix, which gives its
# patch as ECO_PATCH.
ECO := $(BUILD)/eco
ECO_PATCH ?=

ECO_FINAL := $(ECO)/final
ECO_LEFS := $(TOP_LEFS)
# A new net over this span is driven by a spare buf_8.
ECO_LONG_NET := 300

.PHONY: eco-map eco-route eco-top-final eco-gds

# Map the gate patch onto free spares of the routed top and unroute the nets it changes.
$(ECO)/map/smu.def: $(TOP)/final/smu.def $(ECO_PATCH) flow/eco_map.tcl flow/eco_spare_flop.tcl
	$(if $(ECO_PATCH),,$(error eco-map: give the gate patch as ECO_PATCH=FILE))
	@echo "eco-map: $(ECO_PATCH) on the spares of the routed top"
	@mkdir -p $(dir $@)
	SMU_ECO_BASE_DB=$(TOP)/final/smu.odb SMU_ECO_PATCH=$(abspath $(ECO_PATCH)) SMU_ECO_NETS=$(dir $@)nets.txt \
	SMU_ECO_SPARES=$(dir $@)spares.txt \
	SMU_ECO_PATCHED_DEF=$@.new SMU_ECO_LONG_NET=$(ECO_LONG_NET) SMU_SCAN_CLOCKS="$(ECO_STAGE_SCAN_CLOCKS)" \
	$(PNR_RUN) -log $(dir $@)map.log flow/eco_map.tcl > /dev/null || { grep '^eco-map' $(dir $@)map.log; exit 1; }
	@grep '^eco-map' $(dir $@)map.log
	mv $@.new $@

eco-map: $(ECO)/map/smu.def

# Route the changed nets alone, every other net held, on Metal1 to Metal4.
$(ECO)/route/smu.def: $(ECO)/map/smu.def flow/eco_route.tcl
	@echo "eco-route: the changed nets of smu"
	@mkdir -p $(dir $@)
	SMU_ECO_LEFS="$(ECO_LEFS)" SMU_ECO_DEF=$< SMU_ECO_NETS=$(ECO)/map/nets.txt SMU_ECO_ROUTED_DEF=$@.new \
	$(PNR_RUN) -log $(dir $@)route.log flow/eco_route.tcl > /dev/null || { grep '^eco-route' $(dir $@)route.log; exit 1; }
	@grep '^eco-route' $(dir $@)route.log | grep -v ' um$$'
	mv $@.new $@

eco-route: $(ECO)/route/smu.def

# Splice the routed nets into the patched layout, which then differs from the base in them alone.
$(ECO_FINAL)/smu.def: $(ECO)/route/smu.def $(ECO)/map/smu.def scripts/def_splice.py
	@echo "eco-top-final: spliced layout of smu"
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/def_splice.py splice --patched $(ECO)/map/smu.def --routed $< --nets $(ECO)/map/nets.txt \
	  --base $(TOP)/final/smu.def --output $@.new | tee $(dir $@)splice.txt
	mv $@.new $@

# Database, netlist, parasitics and constraints of the ECO'd top, read from its DEF as every level is.
$(ECO_FINAL)/smu.odb: $(ECO_FINAL)/smu.def flow/def_views.tcl
	$(call def_read,$(ECO_FINAL),smu,$(ECO_LEFS))
	cp $(TOP)/final/smu.sdc $(ECO_FINAL)/smu.sdc

$(ECO_FINAL)/smu.v $(ECO_FINAL)/smu.spef: $(ECO_FINAL)/smu.odb

# The stock flow's merge streams the spliced DEF with the cells, macros and the partition's GDS.
ECO_RESULTS := $(ECO)/orfs/results/ihp-sg13g2/smu/base
$(ECO_FINAL)/smu.gds: $(ECO_FINAL)/smu.def $(PART)/final/smu_partition.def
	@echo "eco-gds: GDS of the ECO'd smu"
	@rm -rf $(ECO)/orfs && mkdir -p $(ECO_RESULTS) $(ECO)/logs $(ECO)/orfs/logs/ihp-sg13g2/smu/base
	cp $(ECO_FINAL)/smu.def $(ECO_RESULTS)/6_final.def
	$(call flow_steps,$(ECO),$(TOP),$(TOP_CONFIG),do-gds,gds)
	cp $(ECO_RESULTS)/6_final.gds $@

eco-top-final: $(ECO_FINAL)/smu.odb $(ECO_FINAL)/smu.gds
eco-gds: $(ECO_FINAL)/smu.gds

# The routed top timed flat with its clock tree checked, in a folder of its own, for a
# comparison with an ECO'd top. Both tops and the partition are read from their DEFs.
.PHONY: eco-base-read
eco-base-read: $(TOP_READ_DIR)/smu.odb $(PART_READ_DIR)/smu_partition.odb
	$(MAKE) --no-print-directory flat-timing clock-tree TOP_READ=$(TOP_READ_DIR) CHECKS=$(BUILD)/checks_base_read

# ---------------------------------------------------------------- views of the ECO'd top

.PHONY: views-eco handoff-eco layout-digest-eco eco-picture

$(ECO)/views/smu.lef: $(ECO_FINAL)/smu.odb $(PART_VIEWS)/smu_partition.lef flow/abstract.tcl
	@echo "views-eco: LEF and timing views of the ECO'd smu"
	$(call top_views,$(ECO_FINAL),$(ECO)/logs)

views-eco: $(ECO)/views/smu.lef

handoff-eco: $(ECO)/views/smu.lef $(ECO_FINAL)/smu.gds
	@echo "handoff: the ECO'd smu"
	@mkdir -p $(HANDOFF)/smu_eco
	cp $(ECO_FINAL)/smu.gds $(ECO_FINAL)/smu.v $(ECO_FINAL)/smu.spef $(ECO)/views/smu.lef \
	  $(ECO)/views/smu_slow.lib $(ECO)/views/smu_typ.lib $(ECO)/views/smu_fast.lib $(HANDOFF)/smu_eco/
	cp constraints/smu/func.sdc constraints/smu/shift.sdc $(HANDOFF)/smu_eco/

layout-digest-eco: scripts/layout_digest.py
	$(call final_inputs,$(ECO_FINAL)/smu.def $(ECO_FINAL)/smu.gds,layout-digest)
	$(PYTHON) scripts/layout_digest.py $(ECO_FINAL)/smu.def $(ECO_FINAL)/smu.gds

# The routed top with the spares that the ECO uses marked.
ECO_PICTURE ?= $(ECO)/smu_eco.png
eco-picture: $(ECO_FINAL)/smu.def scripts/layout_picture.py
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/layout_picture.py --def $< --lef $(ECO_LEFS) --out $(ECO_PICTURE) \
	  --title "smu after a metal-only ECO" --mark-names $(ECO)/map/spares.txt --mark-label "spares used"
