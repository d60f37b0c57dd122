# proofs and block benches of single units, with their bad cases
TESTS_DIR := build/tests

.PHONY: poison-proof poison-proof-case l1i-race l1i-race-case

# Induction over the ordering unit, its other inputs free: no L1I fill word goes out while a
# poisoned snoop does.
POISON_PROOF = yosys -q -p "read_slang $(1) tests/poison_fill_check.sv --top poison_fill_check; \
    prep -top poison_fill_check; async2sync; sat -tempinduct -prove-asserts -set-init-zero -verify"

poison-proof:
	@mkdir -p $(TESTS_DIR)
	@$(call POISON_PROOF,rtl/order_unit.v) > $(TESTS_DIR)/poison_proof.log 2>&1 || \
	    { tail -5 $(TESTS_DIR)/poison_proof.log; echo "CHECK FAIL poison-proof: a fill word can meet a poisoned snoop"; exit 1; }
	@echo "CHECK PASS poison-proof: no fill word meets a poisoned snoop, by induction"

poison-proof-case:
	@rm -rf $(TESTS_DIR)/poison_case
	@mkdir -p $(TESTS_DIR)/poison_case/rtl
	@cp rtl/order_unit.v $(TESTS_DIR)/poison_case/rtl/
	@patch -s -d $(TESTS_DIR)/poison_case -p1 < tests/cases/order_forward_to_write.patch
	@if $(call POISON_PROOF,$(TESTS_DIR)/poison_case/rtl/order_unit.v) > $(TESTS_DIR)/poison_case/proof.log 2>&1; then \
	    echo "poison-proof-case: the proof passed a bad ordering unit"; exit 1; \
	elif grep -q 'proof did fail' $(TESTS_DIR)/poison_case/proof.log; then echo "poison-proof-case: rejected (the induction fails)"; \
	else echo "poison-proof-case: the proof did not run, see $(TESTS_DIR)/poison_case/proof.log"; exit 1; fi

# The L1I alone against a refill responder, with stores placed at each cycle of the refill
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
L1I_RACE = mkdir -p $(2) && iverilog -g2012 -DFUNCTIONAL -o $(2)/l1i_race tests/l1i_race_tb.sv $(1)/l1i.v \
    $(1)/sram_256x48.v $(1)/sram_64x64.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v && \
    vvp -n $(2)/l1i_race > $(2)/l1i_race.log 2>&1

l1i-race:
	@$(call L1I_RACE,rtl,$(TESTS_DIR)/l1i_race) || { echo "CHECK FAIL l1i-race: the block bench did not run"; exit 1; }
	@grep "FAIL" $(TESTS_DIR)/l1i_race/l1i_race.log || true
	@grep -q "^RESULT 0 failures" $(TESTS_DIR)/l1i_race/l1i_race.log || \
	    { echo "CHECK FAIL l1i-race: $$(grep '^RESULT' $(TESTS_DIR)/l1i_race/l1i_race.log), see $(TESTS_DIR)/l1i_race/l1i_race.log"; exit 1; }
	@echo "CHECK PASS l1i-race: every L1I race run ends as memory holds it"

# release 1.1's L1I must fail the block bench
l1i-race-case:
	@rm -rf $(TESTS_DIR)/l1i_case
	@mkdir -p $(TESTS_DIR)/l1i_case
	@cp -r rtl $(TESTS_DIR)/l1i_case/
	@patch -s -d $(TESTS_DIR)/l1i_case -p1 < tests/cases/l1i_release_1_1.patch
	@$(call L1I_RACE,$(TESTS_DIR)/l1i_case/rtl,$(TESTS_DIR)/l1i_case) || { echo "l1i-race-case: the block bench did not run"; exit 1; }
	@if grep -q "^RESULT [1-9][0-9]* failures" $(TESTS_DIR)/l1i_case/l1i_race.log; then \
	    echo "l1i-race-case: rejected ($$(grep '^RESULT' $(TESTS_DIR)/l1i_case/l1i_race.log) on release 1.1's L1I)"; \
	else echo "l1i-race-case: release 1.1's L1I passed or the bench did not finish, see $(TESTS_DIR)/l1i_case/l1i_race.log"; exit 1; fi

.PHONY: l1d-equiv l1d-equiv-case cpu-lockstep cpu-lockstep-case

# The L1D's ports, cycle for cycle, against the L1D before its store queue had head registers
l1d-equiv:
	@tests/l1d_queue_equiv.sh rtl/l1d.v $(TESTS_DIR)/l1d_equiv || \
	    { grep -E "unproven|ERROR" $(TESTS_DIR)/l1d_equiv/equiv.log | tail -3; echo "CHECK FAIL l1d-equiv: the L1D differs from f5a9424's with tests/l1d_base_fixes.patch, or the proof did not finish, see $(TESTS_DIR)/l1d_equiv/equiv.log"; exit 1; }
	@echo "CHECK PASS l1d-equiv: every L1D port equals that of f5a9424's L1D with tests/l1d_base_fixes.patch, $$(grep -oE '[0-9]+ are proven' $(TESTS_DIR)/l1d_equiv/equiv.log | tail -1 | grep -oE '^[0-9]+') equivalence cells proven"

# head registers that load the old head entry on a pop must fail the proof
l1d-equiv-case:
	@rm -rf $(TESTS_DIR)/l1d_case
	@mkdir -p $(TESTS_DIR)/l1d_case/rtl
	@cp rtl/l1d.v $(TESTS_DIR)/l1d_case/rtl/
	@patch -s -d $(TESTS_DIR)/l1d_case -p1 < tests/cases/l1d_head_second.patch
	@if tests/l1d_queue_equiv.sh $(TESTS_DIR)/l1d_case/rtl/l1d.v $(TESTS_DIR)/l1d_case; then \
	    echo "l1d-equiv-case: the proof passed a bad L1D"; exit 1; \
	elif grep -qE 'Found [0-9]+ unproven .equiv cells in .equiv_status' $(TESTS_DIR)/l1d_case/equiv.log; then \
	    echo "l1d-equiv-case: rejected ($$(grep -oE '[0-9]+ unproven' $(TESTS_DIR)/l1d_case/equiv.log | tail -1 | grep -oE '^[0-9]+') equivalence cells unproven)"; \
	else echo "l1d-equiv-case: the proof did not run, see $(TESTS_DIR)/l1d_case/equiv.log"; exit 1; fi

.PHONY: order-equiv order-equiv-case

# The ordering unit against 436bae4's, whose state codes it regroups and whose store acceptance
# it takes from the L1I's snoop_accept
order-equiv:
	@rm -rf $(TESTS_DIR)/order_equiv
	@tests/order_codes_equiv.sh rtl/order_unit.v $(TESTS_DIR)/order_equiv || \
	    { grep -E "unproven|ERROR" $(TESTS_DIR)/order_equiv/equiv.log | tail -3; echo "CHECK FAIL order-equiv: the ordering unit differs from 436bae4's, or the proof did not finish, see $(TESTS_DIR)/order_equiv/equiv.log"; exit 1; }
	@echo "CHECK PASS order-equiv: every output and register of the ordering unit equals that of 436bae4's with its state codes renumbered, $$(grep -oE '[0-9]+ are proven' $(TESTS_DIR)/order_equiv/equiv.log | tail -1 | grep -oE '^[0-9]+') equivalence cells proven"

# a hold decode that also takes the unused codes 28 to 31 must fail the proof
order-equiv-case:
	@rm -rf $(TESTS_DIR)/order_case
	@mkdir -p $(TESTS_DIR)/order_case/rtl
	@cp rtl/order_unit.v $(TESTS_DIR)/order_case/rtl/
	@patch -s -d $(TESTS_DIR)/order_case -p1 < tests/cases/order_hold_unused_codes.patch
	@if tests/order_codes_equiv.sh $(TESTS_DIR)/order_case/rtl/order_unit.v $(TESTS_DIR)/order_case/proof; then \
	    echo "order-equiv-case: the proof passed a bad ordering unit"; exit 1; \
	elif grep -qE 'Found [0-9]+ unproven .equiv cells in .equiv_status' $(TESTS_DIR)/order_case/proof/equiv.log; then \
	    echo "order-equiv-case: rejected ($$(grep -oE '[0-9]+ unproven' $(TESTS_DIR)/order_case/proof/equiv.log | tail -1 | grep -oE '^[0-9]+') equivalence cells unproven)"; \
	else echo "order-equiv-case: the proof did not run, see $(TESTS_DIR)/order_case/proof/equiv.log"; exit 1; fi

# The CPU in lockstep with the CPU before its instruction queue had head registers, both driven
# by the same random fetch, data and interrupt inputs, every output of the older core compared in every cycle
CPU_LOCKSTEP = mkdir -p $(2) && git show f5a9424:rtl/cpu.v | sed -E 's/^(\s*module\s+)cpu\b/\1cpu_base/' > $(2)/cpu_base.v && \
    verilator --binary --timing -j $(THREADS) -Wno-WIDTHEXPAND -Wno-LATCH --top-module cpu_queue_lockstep_tb -Mdir $(2)/obj -o lockstep \
    tests/cpu_queue_lockstep_tb.sv $(2)/cpu_base.v $(1)/cpu.v rtl/cpu_adder.v rtl/cpu_alu.v rtl/cpu_counter.v rtl/cpu_csr.v \
    rtl/cpu_decode.v rtl/cpu_regfile.v > $(2)/build.log 2>&1 && \
    $(2)/obj/lockstep > $(2)/lockstep.log 2>&1

cpu-lockstep:
	@rm -rf $(TESTS_DIR)/cpu_lockstep
	@$(call CPU_LOCKSTEP,rtl,$(TESTS_DIR)/cpu_lockstep) || { echo "CHECK FAIL cpu-lockstep: the bench did not run, see $(TESTS_DIR)/cpu_lockstep"; exit 1; }
	@grep "^FAIL" $(TESTS_DIR)/cpu_lockstep/lockstep.log || true
	@grep -q "^RESULT 0 failures" $(TESTS_DIR)/cpu_lockstep/lockstep.log || \
	    { echo "CHECK FAIL cpu-lockstep: $$(grep '^RESULT' $(TESTS_DIR)/cpu_lockstep/lockstep.log), see $(TESTS_DIR)/cpu_lockstep/lockstep.log"; exit 1; }
	@echo "CHECK PASS cpu-lockstep: every output that f5a9424's CPU has equals it in every cycle ($$(grep '^issued' $(TESTS_DIR)/cpu_lockstep/lockstep.log))"

# head registers that load the old head entry when decode issues must fail the bench
cpu-lockstep-case:
	@rm -rf $(TESTS_DIR)/cpu_case
	@mkdir -p $(TESTS_DIR)/cpu_case
	@cp -r rtl $(TESTS_DIR)/cpu_case/
	@patch -s -d $(TESTS_DIR)/cpu_case -p1 < tests/cases/cpu_head_second.patch
	@$(call CPU_LOCKSTEP,$(TESTS_DIR)/cpu_case/rtl,$(TESTS_DIR)/cpu_case) || { echo "cpu-lockstep-case: the bench did not run"; exit 1; }
	@if grep -q "^RESULT [1-9][0-9]* failures" $(TESTS_DIR)/cpu_case/lockstep.log; then \
	    echo "cpu-lockstep-case: rejected ($$(grep '^RESULT' $(TESTS_DIR)/cpu_case/lockstep.log))"; \
	else echo "cpu-lockstep-case: the bad CPU passed or the bench did not finish, see $(TESTS_DIR)/cpu_case/lockstep.log"; exit 1; fi

.PHONY: stage-inputs stage-inputs-case

# every flow script that a stage runs or sources is among the inputs of its stamp
stage-inputs:
	@python3 scripts/check_stage_inputs.py

# the ECO stage's inputs listed by hand, without the pin repair that its script sources
STAGE_CASE_FILES := Makefile design.json flow constraints scripts/checks.mk tests/tests.mk
stage-inputs-case:
	@rm -rf $(TESTS_DIR)/stage_case
	@mkdir -p $(TESTS_DIR)/stage_case
	@tar cf - $(STAGE_CASE_FILES) | tar xf - -C $(TESTS_DIR)/stage_case
	@patch -s -d $(TESTS_DIR)/stage_case -p1 < tests/cases/stage_inputs_eco_list.patch
	@if python3 scripts/check_stage_inputs.py --root $(TESTS_DIR)/stage_case > $(TESTS_DIR)/stage_case.log 2>&1; then \
	    echo "stage-inputs-case: the check passed a stage without a script it sources"; exit 1; \
	elif grep -q "6_3_eco: flow/macro_pins.tcl" $(TESTS_DIR)/stage_case.log; then \
	    echo "stage-inputs-case: rejected ($$(cut -c1-100 $(TESTS_DIR)/stage_case.log))"; \
	else echo "stage-inputs-case: the check did not run, see $(TESTS_DIR)/stage_case.log"; exit 1; fi

.PHONY: stream-depth

# The chip testbench, built from a copy of pyrite_core.v with STREAM_ENTRIES store buffer entries,
# runs store_stream_fetched_lines, the isa run and l1i_dropped_refill. Sign-off runs the bench at 8 entries, where
# store_stream_fetched_lines lies outside the promised rate, so the test runs only here.
STREAM_ENTRIES ?= 16
stream-depth:
	@$(RUN_CHECK) scripts/stream_depth.py --entries $(STREAM_ENTRIES) --work $(TESTS_DIR)/stream_depth_$(STREAM_ENTRIES)
