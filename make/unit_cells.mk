# Cells by unit of the top

include tools/unit_cells.mk

UNIT_CELLS ?= $(CHECKS)/unit_cells
UNIT_CELLS_MAP := \
  --unit "SAD slices=smu_sad_slice" \
  --unit "SAD control=smu_sad" \
  --unit "pixel input and FIFOs=smu_pixel_in" \
  --unit "strip ring=smu_strip_ring" \
  --unit "matcher=smu_matcher" \
  --unit "band and group control=smu_band_ctrl,smu_group_ctrl" \
  --unit "keypoint input=smu_kp_input" \
  --unit "match output=smu_match_out" \
  --unit "test unit=smu_test,smu_tap" \
  --unit "registers=smu_regs" \
  --unit "counters=smu_counters" \
  --unit "reset synchronizers=smu_reset_sync" \
  --unit "partitions=smu_partition"
UNIT_CELLS_SUM = $(PYTHON) scripts/unit_cells.py --top smu $(UNIT_CELLS_MAP)

.PHONY: unit-cells unit-cells-bad

# Both runs read the partition's views where the layout targets left them and never start those targets.
define unit_cells_inputs
	@for file in $(TOP_VIEWS)/smu_partition_slow.lib $(TOP_VIEWS)/smu_partition.lef; do \
	  test -f $$file || { echo "unit-cells: FAIL $$file is missing"; exit 1; }; done
endef

# Synthesize the top flat and again with every module built alone, then add up the units.
$(UNIT_CELLS)/flat/cells.txt: $(TOP_RTL) constraints/smu/func.sdc tools/synth.tcl tools/tools.mk
	$(unit_cells_inputs)
	@echo "unit-cells: flat synthesis of smu"
	$(call synthesize,smu,$(UNIT_CELLS)/flat,$(TOP_SLOW_LIBS),$(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(TOP_VIEWS)/smu_partition.lef,smu_partition,$(TOP_RTL),constraints/smu/func.sdc)

$(UNIT_CELLS)/units/cells.txt: $(TOP_RTL) constraints/smu/func.sdc tools/synth.tcl tools/unit_cells.tcl tools/unit_cells.mk
	$(unit_cells_inputs)
	@echo "unit-cells: synthesis of smu with every module alone"
	$(call synthesize_units,smu,$(UNIT_CELLS)/units,$(TOP_SLOW_LIBS),$(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(TOP_VIEWS)/smu_partition.lef,smu_partition,$(TOP_RTL),constraints/smu/func.sdc)

unit-cells: $(UNIT_CELLS)/flat/cells.txt $(UNIT_CELLS)/units/cells.txt scripts/unit_cells.py
	$(UNIT_CELLS_SUM) --units $(UNIT_CELLS)/units/cells.txt --flat $(UNIT_CELLS)/flat/cells.txt \
	  --table $(UNIT_CELLS)/units.rst 2>&1 | tee $(UNIT_CELLS)/units.txt
	$(MAKE) --no-print-directory spare-cells

# A report with one cell line of the SAD control taken out, and a unit whose module
# is not in the design, must each fail.
unit-cells-bad: $(UNIT_CELLS)/flat/cells.txt $(UNIT_CELLS)/units/cells.txt scripts/unit_cells.py
	@echo "unit-cells-bad: a report short of one cell line must fail"
	@mkdir -p $(UNIT_CELLS)/bad
	awk '/^=== / { block = $$2; dropped = 0 } block == "smu_sad" && !dropped && $$3 ~ /^sg13g2_/ { dropped = 1; next } 1' \
	  $(UNIT_CELLS)/units/cells.txt > $(UNIT_CELLS)/bad/cells.txt
	! $(UNIT_CELLS_SUM) --units $(UNIT_CELLS)/bad/cells.txt --flat $(UNIT_CELLS)/flat/cells.txt 2>&1 | tee $(UNIT_CELLS)/bad/short.txt
	grep -q '^unit-cells: FAIL, smu_sad: its cell lines add up to' $(UNIT_CELLS)/bad/short.txt
	@echo "unit-cells-bad: a unit of a module outside the design must fail"
	! $(UNIT_CELLS_SUM) --unit "fit=smu_fit" --units $(UNIT_CELLS)/units/cells.txt --flat $(UNIT_CELLS)/flat/cells.txt \
	  2>&1 | tee $(UNIT_CELLS)/bad/module.txt
	grep -q '^unit-cells: FAIL, no module or cell smu_fit under smu' $(UNIT_CELLS)/bad/module.txt
	@echo "unit-cells-bad: both bad inputs failed as they must"

# Spare cells of the final layouts, counted apart from the units, each cluster held to the mix.
SPARE_CELLS = $(PYTHON) scripts/spare_cells.py --mix "$(SMU_SPARE_MIX)" --tie $(SMU_SPARE_TIE) --tie-high $(SMU_SPARE_TIE_HIGH)

.PHONY: spare-cells spare-cells-bad

spare-cells: scripts/spare_cells.py
	$(call final_inputs,$(PART_DEF) $(TOP_DEF),spare-cells)
	@mkdir -p $(UNIT_CELLS)
	$(SPARE_CELLS) --def smu_partition=$(PART_DEF) --def smu=$(TOP_DEF) 2>&1 | tee $(UNIT_CELLS)/spares.txt

# A layout whose second cluster lacks its XOR, and one whose second cluster lacks the
# tie-high cell of its scan flop's reset, must each fail.
spare-cells-bad: scripts/spare_cells.py tests/cases/spares/bad.def tests/cases/spares/no_tie_high.def
	@echo "spare-cells-bad: tests/cases/spares/bad.def must fail"
	@mkdir -p $(UNIT_CELLS)/bad
	! $(SPARE_CELLS) --def smu_small=tests/cases/spares/bad.def 2>&1 | tee $(UNIT_CELLS)/bad/spares.txt
	grep -q "^spare-cells: FAIL, smu_small cluster 1 differs from the mix: missing {'sg13g2_xor2_1': 1}" $(UNIT_CELLS)/bad/spares.txt
	@echo "spare-cells-bad: tests/cases/spares/no_tie_high.def must fail"
	! $(SPARE_CELLS) --def smu_small=tests/cases/spares/no_tie_high.def 2>&1 | tee $(UNIT_CELLS)/bad/tie_high.txt
	grep -q "^spare-cells: FAIL, smu_small cluster 1 has 0 sg13g2_tiehi cells for its scan flops' resets" $(UNIT_CELLS)/bad/tie_high.txt
	@echo "spare-cells-bad: both bad layouts failed as they must"
