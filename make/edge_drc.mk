# Minimum area along the partition edges

EDGE_DRC ?= $(CHECKS)/edge_drc
EDGE_DRC_BAND ?= 10
EDGE_DRC_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
EDGE_DRC_RUN = $(EDGE_DRC_PYTHON) scripts/edge_drc.py --band $(EDGE_DRC_BAND)

.PHONY: edge-drc edge-drc-bad

# The partitions' edges are judged on the flat layout, where a partition's via pad
# and the wire under it are one polygon. The GDS is read where the layout targets
# left it and is never rebuilt.
edge-drc: scripts/edge_drc.py
	$(call final_inputs,$(TOP_FINAL)/smu.gds,edge-drc)
	@mkdir -p $(EDGE_DRC)
	$(EDGE_DRC_RUN) $(TOP_FINAL)/smu.gds 2>&1 | tee $(EDGE_DRC)/smu.txt

# A lone Metal4 pad 2 um inside a partition's edge must fail as M4.d.
edge-drc-bad: scripts/edge_drc.py tests/cases/edge_drc/bad.gds
	@echo "edge-drc-bad: tests/cases/edge_drc/bad.gds must fail"
	@mkdir -p $(EDGE_DRC)
	! $(EDGE_DRC_RUN) tests/cases/edge_drc/bad.gds 2>&1 | tee $(EDGE_DRC)/bad.txt
	grep -q '^edge-drc: M4.d Metal4 0.0609 um2 at (105.495,37.995;105.705,38.285)' $(EDGE_DRC)/bad.txt
	@echo "edge-drc-bad: the bad GDS failed as it must"
