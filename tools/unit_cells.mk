# Synthesis by unit

# Synthesis of one level with every module built alone at its own borders. The arguments
# are those of synthesize, and the cell report in $(2) lists each module.
define synthesize_units
	@mkdir -p $(2)
	DESIGN=$(1) SYNTH_DIR=$(2) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(3)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(4)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_RTL="$(6)" SYNTH_SDC=$(7) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	gatesyn $(SMU_ROOT)/tools/unit_cells.tcl > $(2)/log.txt 2>&1 || { tail -20 $(2)/log.txt; exit 1; }
	@grep -E 'FLOW-040' $(2)/log.txt
endef
