# Release 1.2: a metal-only ECO on release 1.1's routed top

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-sources eco-synth

# Apply the patches to a copy of rtl/ and tb/, and stop if a hunk does not apply exactly.
$(ECO_SRC)/applied.sha: $(TOP_RTL) $(wildcard tb/*.sv tb/models/*.v) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO)
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@(cd $(ECO_SRC).new && find rtl tb -type f | sort | xargs sha256sum) > $(ECO_SRC).new/applied.sha.new
	@if cmp -s $(ECO_SRC).new/applied.sha.new $@; then rm -rf $(ECO_SRC).new; \
	else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && mv $(ECO_SRC)/applied.sha.new $@ && echo "eco-sources: patched copy changed"; fi

eco-sources: $(ECO_SRC)/applied.sha

# The patched RTL is synthesized with the top's script and constraints, as its reference netlist.
$(ECO)/synth/smu.v: $(ECO_SRC)/applied.sha $(TOP)/synth.sha
	@echo "eco-synth: synthesis of the patched smu"
	$(call synthesize,smu,$(ECO)/synth,$(TOP_SLOW_LIBS),$(STD_LEF) $(SRAM_DIR)/lef/$(SRAM_512).lef $(TOP_VIEWS)/smu_partition.lef,smu_partition,$(ECO_TOP_RTL),constraints/smu/func.sdc)

eco-synth: $(ECO)/synth/smu.v
