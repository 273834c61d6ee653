# Tool commands

THREADS ?= 8

# Synthesis of one level: $(1) design, $(2) output folder, $(3) Liberty files, macros last,
# $(4) LEF files, $(5) black boxes, $(6) RTL files, $(7) SDC.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_CLOCK_GATE = sg13g2_slgcp_1
define synthesize
	@mkdir -p $(2)
	DESIGN=$(1) SYNTH_DIR=$(2) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(3)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(4)" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_RTL="$(6)" SYNTH_SDC=$(7) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	gatesyn $(SMU_ROOT)/tools/synth.tcl > $(2)/log.txt 2>&1 || { tail -20 $(2)/log.txt; exit 1; }
	@grep -E 'FLOW-040|FLOW-046' $(2)/log.txt
endef

# place and route, also inside the stock flow
PNR_EXE = /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PNR_TOOL=laypnr

# equivalence of a layout netlist with the RTL
EQUIV_RUN = $(SMU_ROOT)/tools/eqcheck.sh

# settings of the router's own repair in the post-route ECO
ECO_HOOK = $(SMU_ROOT)/tools/eco_hook.tcl
