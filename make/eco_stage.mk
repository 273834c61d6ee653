# Spare scan flops in the metal-only ECO stage

ECO_STAGE := $(BUILD)/eco_stage
ECO_STAGE_CASES := tests/cases/eco_spare_flop
ECO_STAGE_SCAN_CLOCKS := $(shell sed -n 's/^export SMU_SCAN_CLOCKS = //p' $(TOP_CONFIG))
ECO_STAGE_LONG_NET := 300

.PHONY: eco-spare-flop eco-spare-flop-bad

# Map one test patch onto the final top: $(1) case, into its own folder.
eco_stage_run = SMU_ECO_BASE_DB=$(TOP)/final/smu.odb SMU_ECO_PATCH=$(SMU_ROOT)/$(ECO_STAGE_CASES)/$(1).v \
  SMU_ECO_NETS=$(ECO_STAGE)/$(1)/nets.txt SMU_ECO_SPARES=$(ECO_STAGE)/$(1)/spares.txt \
  SMU_ECO_PATCHED_DEF=$(ECO_STAGE)/$(1)/smu.def SMU_ECO_LONG_NET=$(ECO_STAGE_LONG_NET) \
  SMU_SCAN_CLOCKS="$(ECO_STAGE_SCAN_CLOCKS)" \
  $(PNR_RUN) -log $(ECO_STAGE)/$(1)/map.log flow/eco_map.tcl > /dev/null

define eco_stage_map
	@mkdir -p $(ECO_STAGE)/$(1)
	$(call eco_stage_run,$(1))
endef

# Trace the chains of a DEF into plusargs: $(1) DEF, $(2) output.
eco_stage_chains = $(PYTHON) tests/scan/chains.py $(1) --chains 0:15 --block smu_partition=$(PART_DEF):2 --plusargs $(2)

# A spare flop moved to clk_axil leaves its chain and lengthens chain 14,
# and one moved to the TAP's clock only leaves its chain.
eco-spare-flop: flow/eco_map.tcl flow/eco_spare_flop.tcl tests/scan/chain_moves.py
	$(call final_inputs,$(TOP)/final/smu.odb $(TOP_DEF) $(PART_DEF),eco-spare-flop)
	@mkdir -p $(ECO_STAGE)
	$(call eco_stage_chains,$(TOP_DEF),$(ECO_STAGE)/base.plusargs) > $(ECO_STAGE)/base_chains.txt
	@echo "eco-spare-flop: a spare flop moved from its chain to a leaf and a chain of clk_axil"
	$(call eco_stage_map,to_axil)
	@grep '^eco-map' $(ECO_STAGE)/to_axil/map.log
	$(call eco_stage_chains,$(ECO_STAGE)/to_axil/smu.def,$(ECO_STAGE)/to_axil/chains.plusargs) | tail -3
	$(PYTHON) tests/scan/chain_moves.py $(ECO_STAGE)/base.plusargs $(ECO_STAGE)/to_axil/chains.plusargs \
	  --expect 14:+1 --expect any:-1
	@echo "eco-spare-flop: a spare flop taken into the unscanned TAP"
	$(call eco_stage_map,to_tap)
	@grep '^eco-map' $(ECO_STAGE)/to_tap/map.log
	$(call eco_stage_chains,$(ECO_STAGE)/to_tap/smu.def,$(ECO_STAGE)/to_tap/chains.plusargs) | tail -3
	$(PYTHON) tests/scan/chain_moves.py $(ECO_STAGE)/base.plusargs $(ECO_STAGE)/to_tap/chains.plusargs --expect any:-1
	@echo "eco-spare-flop: both moves gave the chain lengths expected"

# Check one bad patch: $(1) case, $(2) the message it must fail with.
define eco_stage_bad
	@echo "eco-spare-flop-bad: $(1) must fail"
	@mkdir -p $(ECO_STAGE)/$(1)
	! $(call eco_stage_run,$(1))
	grep '^eco-map' $(ECO_STAGE)/$(1)/map.log
	grep -qF '$(2)' $(ECO_STAGE)/$(1)/map.log
endef

# Two flops asking for one cluster's spare flop, a scan link that is not in
# the base, and a link on another clock's chain must each fail.
eco-spare-flop-bad: flow/eco_map.tcl flow/eco_spare_flop.tcl
	$(call final_inputs,$(TOP)/final/smu.odb,eco-spare-flop-bad)
	$(call eco_stage_bad,bad_cluster_taken,eco-map: FAIL no free sg13g2_sdfrbpq_1 in cluster)
	$(call eco_stage_bad,bad_link_missing,is no chain link of the base)
	$(call eco_stage_bad,bad_link_domain,is on a chain of another clock than clk_axil)
	@echo "eco-spare-flop-bad: every bad patch failed as it must"

# The TAP move read as a move to clk_axil must fail on chain 14, which did not change.
.PHONY: chain-moves-bad
chain-moves-bad: tests/scan/chain_moves.py
	$(call final_inputs,$(ECO_STAGE)/base.plusargs $(ECO_STAGE)/to_tap/chains.plusargs,chain-moves-bad)
	! $(PYTHON) tests/scan/chain_moves.py $(ECO_STAGE)/base.plusargs $(ECO_STAGE)/to_tap/chains.plusargs \
	  --expect 14:+1 --expect any:-1 | tee $(ECO_STAGE)/chain_moves_bad.txt
	grep -q '^chain-moves: FAIL, chain 14 changed by +0, expected +1' $(ECO_STAGE)/chain_moves_bad.txt
