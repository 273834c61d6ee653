# Release 1.2: a metal-only ECO on release 1.1's routed top

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) eco/tests.patch
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-sources eco-synth

# Apply the patches to a copy of rtl/ and tb/, and stop if a hunk does not apply exactly.
$(ECO_SRC)/applied.sha: $(TOP_RTL) $(wildcard tb/*.sv tb/models/*.v) tests/four_state/smu_x_tb.sv $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO)
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/tests && cp -r rtl tb $(ECO_SRC).new/ && cp -r tests/four_state $(ECO_SRC).new/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@(cd $(ECO_SRC).new && find rtl tb tests -type f | sort | xargs sha256sum) > $(ECO_SRC).new/applied.sha.new
	@if cmp -s $(ECO_SRC).new/applied.sha.new $@; then rm -rf $(ECO_SRC).new; \
	else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && mv $(ECO_SRC)/applied.sha.new $@ && echo "eco-sources: patched copy changed"; fi

eco-sources: $(ECO_SRC)/applied.sha

# The patched RTL is synthesized with the top's script and constraints, as its reference netlist.
$(ECO)/synth/smu.v: $(ECO_SRC)/applied.sha $(TOP)/synth.sha
	@echo "eco-synth: synthesis of the patched smu"
	$(call synthesize,smu,$(ECO)/synth,$(TOP_SLOW_LIBS),$(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(TOP_VIEWS)/smu_partition.lef,smu_partition,$(ECO_TOP_RTL),constraints/smu/func.sdc)

eco-synth: $(ECO)/synth/smu.v

# ---------------------------------------------------------------- the ECO on release 1.1's routed top

ECO_FINAL := $(ECO)/final
ECO_LEFS := $(TOP_LEFS)
# A new net over this span is driven by a spare buf_8.
ECO_LONG_NET := 300

.PHONY: eco-map eco-route eco-top-final eco-gds

# Map the gate patch onto free spares of the routed top and unroute the nets it changes.
$(ECO)/map/smu.def: $(TOP)/final/smu.def eco/patch.v flow/eco_map.tcl
	@echo "eco-map: gate patch on the spares of release 1.1's routed top"
	@mkdir -p $(dir $@)
	SMU_ECO_BASE_DB=$(TOP)/final/smu.odb SMU_ECO_PATCH=$(SMU_ROOT)/eco/patch.v SMU_ECO_NETS=$(dir $@)nets.txt \
	SMU_ECO_SPARES=$(dir $@)spares.txt \
	SMU_ECO_PATCHED_DEF=$@.new SMU_ECO_LONG_NET=$(ECO_LONG_NET) \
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

# Release 1.1's top timed flat with its clock tree checked, in a folder of its own, for a
# comparison with the ECO'd top. Both tops and the partition are read from their DEFs.
.PHONY: eco-base-read
eco-base-read: $(TOP_READ_DIR)/smu.odb $(PART_READ_DIR)/smu_partition.odb
	$(MAKE) --no-print-directory flat-timing clock-tree TOP_READ=$(TOP_READ_DIR) CHECKS=$(BUILD)/checks_base_read

# ---------------------------------------------------------------- views, sign-off and checks of the ECO'd top

.PHONY: views-eco handoff-eco signoff-eco signoff-scripts-eco layout-digest-eco eco-picture

$(ECO)/views/smu.lef: $(ECO_FINAL)/smu.odb $(PART_VIEWS)/smu_partition.lef flow/abstract.tcl
	@echo "views-eco: LEF and timing views of the ECO'd smu"
	$(call top_views,$(ECO_FINAL),$(ECO)/logs)

views-eco: $(ECO)/views/smu.lef

handoff-eco: $(ECO)/views/smu.lef $(ECO_FINAL)/smu.gds
	@echo "handoff: smu of release 1.2"
	@mkdir -p $(HANDOFF)/smu_eco
	cp $(ECO_FINAL)/smu.gds $(ECO_FINAL)/smu.v $(ECO_FINAL)/smu.spef $(ECO)/views/smu.lef \
	  $(ECO)/views/smu_slow.lib $(ECO)/views/smu_typ.lib $(ECO)/views/smu_fast.lib $(HANDOFF)/smu_eco/
	cp constraints/smu/func.sdc constraints/smu/shift.sdc $(HANDOFF)/smu_eco/

# The ECO's sign-off reads the patched copy and its synthesis, and release 1.1's top as its start.
signoff-eco: eco-sources $(ECO)/synth/smu.v $(ECO_FINAL)/smu.odb $(ECO_FINAL)/smu.gds
	signoff run signoff/smu_eco.toml --record -j $(SIGNOFF_JOBS)

signoff-function-smu_eco: eco-sources

# The project's checks of a final top, on the ECO'd top with the patched RTL and benches.
ECO_CHECK_SETTINGS = TOP_FINAL=$(ECO_FINAL) CHECKS=$(BUILD)/checks_eco CHECK_RTL="$(ECO_TOP_RTL)" \
  CHECK_DESIGN=designs/smu_eco.json CHECK_TB=$(ECO_SRC)/tb FOUR_STATE_TB=$(ECO_SRC)/tests/four_state/smu_x_tb.sv

signoff-scripts-eco: eco-sources $(ECO_FINAL)/smu.odb $(ECO_FINAL)/smu.gds
	$(MAKE) --no-print-directory signoff-scripts $(ECO_CHECK_SETTINGS)

layout-digest-eco: scripts/layout_digest.py
	$(call final_inputs,$(ECO_FINAL)/smu.def $(ECO_FINAL)/smu.gds,layout-digest)
	$(PYTHON) scripts/layout_digest.py $(ECO_FINAL)/smu.def $(ECO_FINAL)/smu.gds

# The routed top with the spares that the ECO uses marked, for the README.
eco-picture: $(ECO_FINAL)/smu.def scripts/layout_picture.py
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/layout_picture.py --def $< --lef $(ECO_LEFS) --out doc/images/smu_eco.png \
	  --title "smu, release 1.2" --mark-names $(ECO)/map/spares.txt --mark-label "spares used"
# The patched bench on release 1.1's RTL, which must fail every release 1.2 case with its own message.
# The second grep reads all of the first's output: with pipefail, a grep -q that stops at its
# first match can end the pipe early and fail it, which made a found message look missing.
ECO_BENCH := $(ECO_SRC)/tb/models/$(SRAM_2P).v \
  $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/smu_eco.json'))['bench']['files']))")
ECO_OLD_RTL := $(ECO)/old_rtl
ECO_OLD_RTL_FAILS := \
  'unmapped, write order 0: write to 044 answered 00, expected 10' \
  'unmapped: read of 044 answered 00, expected 10' \
  'unmapped, write order 0: write to ffc answered 00, expected 10' \
  'unmapped: read of ffc answered 00, expected 10' \
  "unmapped read taken with a RATIO write's data: read answered 00, expected 10" \
  "RATIO read taken with an unmapped write's data: write answered 00, expected 10" \
  "unmapped read taken with a RATIO write's address: read answered 00, expected 10" \
  "RATIO read taken with an unmapped write's address: write answered 00, expected 10" \
  'unmapped accesses after the register reset: read answered 00, expected 10' \
  'unmapped accesses after the register reset: write answered 00, expected 10' \
  'unmapped accesses in the core reset: read answered 00, expected 10' \
  'unmapped accesses in the core reset: write answered 00, expected 10' \
  'ID: read of 000 returned 534d5530, expected 534d5531' \
  'IDCODE reads 0534d001 after jtag_trst_n, expected 1534d001' \
  'IDCODE reads 0534d001 after Test-Logic-Reset by TMS, expected 1534d001'

.PHONY: eco-bench-bad

eco-bench-bad: $(ECO_SRC)/applied.sha
	@echo "eco-bench-bad: release 1.2's register_errors run on release 1.1's RTL"
	@! $(call simulate_bench,$(ECO_OLD_RTL),smu_tb,$(TOP_RTL) $(ECO_BENCH),$(SIM_TIMESCALE) +test=register_errors)
	@missing=0; for message in $(ECO_OLD_RTL_FAILS); do \
	  if grep -F "BENCH FAIL: " $(ECO_OLD_RTL)/log.txt | grep -F "$$message" > /dev/null; then \
	    echo "eco-bench-bad: failed as it should: $$message"; \
	  else echo "eco-bench-bad: MISSING: $$message"; missing=1; fi; \
	done; test $$missing = 0
	@echo "eco-bench-bad: every release 1.2 case failed on release 1.1's RTL"
