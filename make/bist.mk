# BIST on the final netlists

BIST := $(CHECKS)/bist
CHECK_TB ?= tb
BENCH_FILES := $(CHECK_TB)/smu_tb_pkg.sv $(filter-out $(CHECK_TB)/smu_tb_pkg.sv,$(wildcard $(CHECK_TB)/smu_tb*.sv))
BIST_NETLISTS := $(PART_NETLIST) $(TOP_NETLIST)
FAULT_MODEL := $(CHECK_TB)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# fail bits that the planted faults must give, from the testbench's package
FAULT_MACRO := $(shell sed -n 's/.*int FAULT_MACRO = \([0-9]*\);.*/\1/p' $(CHECK_TB)/smu_tb_pkg.sv)
ENTRY_MACROS := $(shell sed -n "s/.*ENTRY_MACROS = 20'h\([0-9a-fA-F]*\);.*/\1/p" $(CHECK_TB)/smu_tb_pkg.sv)
PORT_A_FAILS := $(if $(FAULT_MACRO),$(shell printf '%05x' $$((1 << $(FAULT_MACRO)))))
PORT_B_FAILS := $(if $(ENTRY_MACROS),$(shell printf '%05x' $$((16#$(ENTRY_MACROS)))))

define fault_macros
	@test -n "$(PORT_A_FAILS)" -a -n "$(PORT_B_FAILS)" || { echo "$(1): FAIL no fault macros in $(CHECK_TB)/smu_tb_pkg.sv"; exit 1; }
endef

.PHONY: bist-final bist-final-fault bist-final-bad

# Every macro must end its march without a fail, with the kit's own SRAM models.
bist-final:
	@echo "bist-final: BIST of the 20 macros through the TAP, both final netlists"
	$(call final_inputs,$(BIST_NETLISTS),bist-final)
	@$(call simulate_bench,$(BIST)/final,smu_tb,$(BIST_NETLISTS) $(BENCH_FILES),+test=bist)
	@echo "bist-final: pass"

# The testbench's two-port model, given as a source, replaces the kit's library model. The
# first session must fail exactly the first partition's entry SRAM (port A), the second
# exactly the entry SRAMs of all four partitions (port B), and the full runs that follow a run
# cut short by TRST before port B and runs cut in port B's march must fail nothing.
bist-final-fault:
	@echo "bist-final-fault: stuck read bits on both ports of the entry SRAMs, both final netlists"
	$(call final_inputs,$(BIST_NETLISTS),bist-final-fault)
	$(call fault_macros,bist-final-fault)
	@$(call simulate_bench,$(BIST)/fault,smu_tb,$(FAULT_MODEL) $(BIST_NETLISTS) $(BENCH_FILES),+test=bist +fault=ab)
	@echo "bist-final-fault: expecting fail $(PORT_A_FAILS) in session 1, fail $(PORT_B_FAILS) in session 2, fail 00000 after each of three cuts"
	@reported=$$(sed -n -E 's/.*BIST ended .* (fail [0-9a-f]+)$$/\1/p' $(BIST)/fault/log.txt | paste -sd ' '); \
	echo "bist-final-fault: reported $$reported"; \
	test "$$reported" = "fail $(PORT_A_FAILS) fail $(PORT_B_FAILS) fail 00000 fail 00000 fail 00000"
	@echo "bist-final-fault: pass"

# A fault that the testbench is not told of must fail the BIST run.
bist-final-bad:
	@echo "bist-final-bad: an unexpected fault in the first entry SRAM must fail"
	$(call final_inputs,$(BIST_NETLISTS),bist-final-bad)
	$(call fault_macros,bist-final-bad)
	@! $(call simulate_bench,$(BIST)/bad,smu_tb smu_bist_stuck,$(FAULT_MODEL) $(BIST_NETLISTS) $(BENCH_FILES) \
	  tests/bist/smu_bist_stuck.sv,+test=bist)
	grep -q 'BIST fail bits $(PORT_A_FAILS), expected 00000' $(BIST)/bad/log.txt
	@echo "bist-final-bad: failed as it should"
