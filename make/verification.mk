# Entry rule of the partitions, seen to fail

ENTRY_RULE := $(CHECKS)/entry_rule
ENTRY_RULE_BENCH := tb/models/$(SRAM_2P).v tb/smu_tb_pkg.sv $(filter-out tb/smu_tb_pkg.sv,$(wildcard tb/smu_tb*.sv)) tests/entry_rule/smu_entry_rule.sv
ENTRY_RULE_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split()[0][6:] for a in json.load(open('design.json'))['bench']['plusargs']))")
ENTRY_RULE_BAD := tests/entry_rule/smu_entry_rule_bad.sv
ENTRY_RULE_KEYPOINT_BAD := tests/entry_rule/smu_entry_rule_keypoint_bad.sv
ENTRY_RULE_MODELS := $(SRAM_DIR)/verilog/$(SRAM_512).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/entry_rule/sg13g2_slgcp_1.sv
ENTRY_RULE_FAIL := left entry [0-9]* read with a result write pending
ENTRY_RULE_JOBS ?= 4

.PHONY: entry-rule entry-rule-bad entry-rule-bad-sim entry-rule-bad-keypoint entry-rule-bad-verilator

# Every run of the testbench, with the rule bound to each partition's entry SRAM, in the bench's
# time unit, so that the clocks run at their periods.
entry-rule:
	@for run in $(ENTRY_RULE_RUNS); do \
	  echo "entry-rule: $$run"; \
	  plusargs="$(SIM_TIMESCALE) +test=$$run"; [ $$run = bist ] && plusargs="$$plusargs +fault=-ab"; \
	  $(call simulate_bench,$(ENTRY_RULE)/$$run,smu_tb,$(TOP_RTL) $(ENTRY_RULE_BENCH),$$plusargs) > /dev/null || \
	    { echo "entry-rule: FAIL in $$run, see $(ENTRY_RULE)/$$run/log.txt"; exit 1; }; \
	done
	@echo "entry-rule: all runs pass with the rule bound"

# A read of a left entry sent to partition 0 beside the result write of that entry must
# fail the one_right run on the testbench's entry rule, in the simulator and in Verilator.
entry-rule-bad: entry-rule-bad-sim entry-rule-bad-keypoint entry-rule-bad-verilator
	@echo "entry-rule-bad: the entry rule failed in both, as it should"

entry-rule-bad-sim:
	@echo "entry-rule-bad: RTL with a forced entry read, simulator"
	@! $(call simulate_bench,$(ENTRY_RULE)/sim,smu_tb,$(TOP_RTL) $(ENTRY_RULE_BENCH) $(ENTRY_RULE_BAD),$(SIM_TIMESCALE) +test=one_right)
	grep -q '$(ENTRY_RULE_FAIL)' $(ENTRY_RULE)/sim/log.txt

# A read of an entry whose keypoint word is pending must fail the rule as well.
entry-rule-bad-keypoint:
	@echo "entry-rule-bad: RTL with a forced read of a pending keypoint word, simulator"
	@! $(call simulate_bench,$(ENTRY_RULE)/keypoint,smu_tb,$(TOP_RTL) $(ENTRY_RULE_BENCH) $(ENTRY_RULE_KEYPOINT_BAD),$(SIM_TIMESCALE) +test=one_right)
	grep -q 'entry [0-9]* read with a keypoint entry write pending' $(ENTRY_RULE)/keypoint/log.txt

entry-rule-bad-verilator:
	@echo "entry-rule-bad: RTL with a forced entry read, Verilator"
	@mkdir -p $(ENTRY_RULE)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(ENTRY_RULE_JOBS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module smu_tb --Mdir $(ENTRY_RULE)/verilator/obj -o bench \
	  $(ENTRY_RULE_MODELS) $(TOP_RTL) $(ENTRY_RULE_BENCH) $(ENTRY_RULE_BAD) > $(ENTRY_RULE)/verilator/build.log 2>&1
	@{ $(ENTRY_RULE)/verilator/obj/bench +test=one_right +period_ns=8.547 2>&1; echo "bench exit $$?"; } | \
	  tee $(ENTRY_RULE)/verilator/log.txt | grep --line-buffered -E '^(smu_tb: |smu_entry_rule_bad: |BENCH |bench exit [1-9])|Error' || true
	@! { grep -qx 'BENCH PASS' $(ENTRY_RULE)/verilator/log.txt && grep -qx 'bench exit 0' $(ENTRY_RULE)/verilator/log.txt; }
	grep -q '$(ENTRY_RULE_FAIL)' $(ENTRY_RULE)/verilator/log.txt

# Survivors of the top's mutant check. Release 2.0 removed the logic of 9, 107 and 108
# (review rows R18 to R20), and the sign-off's draw now catches them.

MUTANT_PROBE := $(CHECKS)/mutant_probe
MUTANT_PROBE_BENCH := $(filter-out tests/entry_rule/smu_entry_rule.sv,$(ENTRY_RULE_BENCH)) \
  tests/mutant_probe/smu_mutant_probe.sv
MUTANT_PROBE_SURVIVORS := 15 26 28 104
MUTANT_PROBE_CAUGHT := 97
MUTANT_PROBE_STRESS := dense:idle:26 double_pixel_reset:workload:28

.PHONY: mutant-probe mutant-probe-bad

# Run the testbench with one mutant made by the probe: $(1) folder, $(2) plusargs, $(3) mutant.
# The clocks run at their own periods, as in the sign-off's runs.
define mutant_probe_run
$(MUTANT_PROBE)/$(1)/$(3)/log.txt: $(TOP_RTL) $(MUTANT_PROBE_BENCH)
	@echo "mutant-probe: $(1) with mutant $(3)"
	@$$(call simulate_bench,$(MUTANT_PROBE)/$(1)/$(3),smu_tb,$(TOP_RTL) $(MUTANT_PROBE_BENCH),\
	  $(SIM_TIMESCALE) $(2) +probe_mutant=$(3)) > /dev/null || true
endef

$(foreach run,$(ENTRY_RULE_RUNS),$(foreach mutant,0 $(MUTANT_PROBE_SURVIVORS),\
  $(eval $(call mutant_probe_run,$(run),+test=$(run) $(if $(filter bist,$(run)),+fault=-ab),$(mutant)))))
$(eval $(call mutant_probe_run,window_ratio,+test=window_ratio,$(MUTANT_PROBE_CAUGHT)))
$(foreach stress,$(MUTANT_PROBE_STRESS),$(foreach mutant,0 $(word 3,$(subst :, ,$(stress))),\
  $(eval $(call mutant_probe_run,stress_$(word 1,$(subst :, ,$(stress))),\
    +test=$(word 2,$(subst :, ,$(stress))) +probe_$(word 1,$(subst :, ,$(stress))),$(mutant)))))

MUTANT_PROBE_LOGS := $(foreach run,$(ENTRY_RULE_RUNS),$(foreach mutant,0 $(MUTANT_PROBE_SURVIVORS),\
  $(MUTANT_PROBE)/$(run)/$(mutant)/log.txt)) \
  $(foreach stress,$(MUTANT_PROBE_STRESS),$(foreach mutant,0 $(word 3,$(subst :, ,$(stress))),\
  $(MUTANT_PROBE)/stress_$(word 1,$(subst :, ,$(stress)))/$(mutant)/log.txt))

# Each survivor in every run beside the unchanged design, then in the stress run that
# reaches its condition: no port or readable register may differ.
mutant-probe: $(MUTANT_PROBE_LOGS)
	$(PYTHON) tests/mutant_probe/compare.py $(MUTANT_PROBE) --runs $(ENTRY_RULE_RUNS) --mutants $(MUTANT_PROBE_SURVIVORS)
	@for stress in $(MUTANT_PROBE_STRESS); do \
	  set -- $$(echo $$stress | tr : ' '); \
	  $(PYTHON) tests/mutant_probe/compare.py $(MUTANT_PROBE) --runs stress_$$1 --mutants $$3 --bench-may-fail || exit 1; \
	done

# A mutant that the testbench catches must fail the same comparison.
mutant-probe-bad: $(MUTANT_PROBE)/window_ratio/0/log.txt $(MUTANT_PROBE)/window_ratio/$(MUTANT_PROBE_CAUGHT)/log.txt
	@! $(PYTHON) tests/mutant_probe/compare.py $(MUTANT_PROBE) --runs window_ratio --mutants $(MUTANT_PROBE_CAUGHT) \
	  --bench-may-fail
	@echo "mutant-probe-bad: mutant $(MUTANT_PROBE_CAUGHT) reaches the ports, as it should"

# BIST hold at the partition's pins

PARTITION_HOLD := $(CHECKS)/partition_hold
PARTITION_HOLD_BENCH := $(filter-out tests/entry_rule/smu_entry_rule.sv,$(ENTRY_RULE_BENCH)) \
  tests/partition_hold/smu_partition_hold.sv
PARTITION_HOLD_PLUSARGS := $(SIM_TIMESCALE) +test=bist +fault=-ab $(if $(PERIOD_NS),+period_ns=$(PERIOD_NS))
PARTITION_HOLD_LATE := res_busy fell one cycle into the BIST hold
PARTITION_HOLD_EARLY := u_partition_2.u_partition_hold: res_busy fell in the first cycle of the BIST hold

.PHONY: partition-hold partition-hold-bad

# The bist run with the hold rules bound to every partition. Its first request must find
# a scan or result write pending in some partition, or the late fall of res_busy goes unseen.
partition-hold:
	@echo "partition-hold: bist run with the hold rules bound to each partition"
	@$(call simulate_bench,$(PARTITION_HOLD)/rtl,smu_tb,$(TOP_RTL) $(PARTITION_HOLD_BENCH),$(PARTITION_HOLD_PLUSARGS)) \
	  > /dev/null || { echo "partition-hold: FAIL, see $(PARTITION_HOLD)/rtl/log.txt"; exit 1; }
	@grep '^partition_hold: ' $(PARTITION_HOLD)/rtl/log.txt | sort | uniq -c
	@grep -q '$(PARTITION_HOLD_LATE)' $(PARTITION_HOLD)/rtl/log.txt || \
	  { echo "partition-hold: FAIL, no BIST request met a partition with a scan or result write pending"; exit 1; }
	@echo "partition-hold: passed"

# Partition 2's res_busy with the hold term put back must fail the rule.
partition-hold-bad:
	@echo "partition-hold-bad: partition 2's res_busy falling at the hold's first edge must fail"
	@! $(call simulate_bench,$(PARTITION_HOLD)/bad,smu_tb,$(TOP_RTL) $(PARTITION_HOLD_BENCH) \
	  tests/partition_hold/smu_partition_hold_bad.sv,$(PARTITION_HOLD_PLUSARGS)) > /dev/null
	grep -q '$(PARTITION_HOLD_EARLY)' $(PARTITION_HOLD)/bad/log.txt
	@echo "partition-hold-bad: failed as it should"

# Revision from the command line, seen to fail

REVISION_BAD := $(CHECKS)/revision_bad
REVISION_BAD_PLUSARGS := +revision=1 +idcode_version=1
REVISION_BAD_BENCH := $(filter-out tests/entry_rule/smu_entry_rule.sv,$(ENTRY_RULE_BENCH))

.PHONY: bench-revision-bad

# The bench and the four-state test, told to expect revision 1 and IDCODE version 1, must
# fail on the current ID and IDCODE with the field that differs named.
bench-revision-bad:
	@echo "bench-revision-bad: register_errors expecting revision 1 must fail"
	@! $(call simulate_bench,$(REVISION_BAD)/bench,smu_tb,$(TOP_RTL) $(REVISION_BAD_BENCH),\
	  $(SIM_TIMESCALE) +test=register_errors $(REVISION_BAD_PLUSARGS)) > /dev/null
	grep -q 'ID reads 534d5532 after reset: revision 2, expected 1' $(REVISION_BAD)/bench/log.txt
	grep -q 'IDCODE reads 3534d001 after reset: version 3, expected 1' $(REVISION_BAD)/bench/log.txt
	grep -q 'ID: read of 000 returned 534d5532, expected 534d5531' $(REVISION_BAD)/bench/log.txt
	grep -q 'IDCODE reads 3534d001 after jtag_trst_n: version 3, expected 1' $(REVISION_BAD)/bench/log.txt
	@echo "bench-revision-bad: four-state test expecting revision 1 must fail"
	@! $(call simulate,$(REVISION_BAD)/four_state,smu_x_tb,$(TOP_RTL) $(FOUR_STATE_TB),$(REVISION_BAD_PLUSARGS)) > /dev/null
	grep -q 'four_state: ID read 534d5532, expected 534d5531' $(REVISION_BAD)/four_state/log.txt
	grep -q 'four_state: IDCODE read 3534d001, expected 1534d001' $(REVISION_BAD)/four_state/log.txt
	@echo "bench-revision-bad: failed as it should"

# Keypoint input with kp_ready's skid term widened, seen to fail

KP_READY_BAD := $(CHECKS)/kp_ready_bad
KP_READY_BAD_RTL := $(KP_READY_BAD)/smu_kp_input.sv
KP_READY_BAD_SOURCES := $(filter-out rtl/top/smu_kp_input.sv,$(TOP_RTL)) $(KP_READY_BAD_RTL) \
  $(filter-out tests/entry_rule/smu_entry_rule.sv,$(ENTRY_RULE_BENCH))
KP_READY_GOOD_TERM := !(skid_valid_next && (kp_ready || capture_kept))
KP_READY_BAD_TERM := !(skid_valid_next || (kp_ready || capture_kept))
KP_READY_EMPTY_FAIL := kp_ready fell in core cycle [0-9]* with no record taken since the core reset
KP_READY_RATE_FAIL := frame 0 band 1: none of its 512 records was taken in the cycle after another

.PHONY: kp-ready-bad

# The keypoint input with its ready flop computed as !(skid_valid_next || kp_ready || capture_kept)
# lowers kp_ready in every other cycle and takes at most one record in two, with the same
# records and results. The idle run must fail on the empty-input rule, and the workload, with
# that rule off, on its check of records taken in consecutive cycles.
kp-ready-bad:
	@echo "kp-ready-bad: keypoint input with the skid term of kp_ready widened"
	@mkdir -p $(KP_READY_BAD)
	sed 's/$(KP_READY_GOOD_TERM)/$(KP_READY_BAD_TERM)/' rtl/top/smu_kp_input.sv > $(KP_READY_BAD_RTL)
	grep -qF '$(KP_READY_BAD_TERM)' $(KP_READY_BAD_RTL)
	@! $(call simulate_bench,$(KP_READY_BAD)/idle,smu_tb,$(KP_READY_BAD_SOURCES),$(SIM_TIMESCALE) +test=idle) > /dev/null
	grep -q '$(KP_READY_EMPTY_FAIL)' $(KP_READY_BAD)/idle/log.txt
	@! $(call simulate_bench,$(KP_READY_BAD)/workload,smu_tb,$(KP_READY_BAD_SOURCES),\
	  $(SIM_TIMESCALE) +test=workload +kp_empty_rule=0) > /dev/null
	grep -q '$(KP_READY_RATE_FAIL)' $(KP_READY_BAD)/workload/log.txt
	@echo "kp-ready-bad: failed as it should"
