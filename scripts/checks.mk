include tools/sim.mk

.PHONY: scan-shift four-state scan-shift-fault four-state-fault

# scan shift through every chain of the routed netlist, or another by SCAN_NETLIST
SCAN_NETLIST ?= $(BUILD)/pnr/6_final.v
SCAN_DIR ?= $(BUILD)/scan_shift
SCAN_STAMP := $(notdir $(SCAN_DIR))

$(eval $(call content_stamp,$(SCAN_STAMP),$(SCAN_NETLIST) scripts/scan_shift.py tools/sim.mk,$(SIM_GATE)))

$(SCAN_DIR)/passed: $(call stamp,$(SCAN_STAMP))
	@mkdir -p $(SCAN_DIR)
	@rm -f $@
	$(if $(SIM_GATE),,$(error SIM_GATE is not set: tools/sim.mk names the simulator))
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) --simulator "$(SIM_GATE)"
	@touch $@

scan-shift: $(SCAN_DIR)/passed

# four-state rtl simulation from reset
FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_STAMP := $(notdir $(FOUR_STATE_DIR))

$(eval $(call content_stamp,$(FOUR_STATE_STAMP),$(DESIGN) $(RTL_FILES) scripts/four_state.py tools/sim.mk,$(SIM_RTL)))

$(FOUR_STATE_DIR)/passed: $(call stamp,$(FOUR_STATE_STAMP))
	@mkdir -p $(FOUR_STATE_DIR)
	@rm -f $@
	$(if $(SIM_RTL),,$(error SIM_RTL is not set: tools/sim.mk names the simulator))
	python3 scripts/four_state.py --design $(DESIGN) --work $(FOUR_STATE_DIR) --simulator "$(SIM_RTL)"
	@touch $@

four-state: $(FOUR_STATE_DIR)/passed

# both checks must fail on the broken inputs in tests/faults and name the fault
scan-shift-fault:
	@mkdir -p $(SCAN_DIR)/fault
	@for pin in SCD SCE; do \
	    python3 tests/faults/scan_chain_cut.py $(SCAN_NETLIST) $(SCAN_DIR)/fault/$$pin.v --pin $$pin || exit 1; \
	    if python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/fault/$$pin.v --work $(SCAN_DIR)/fault/$$pin \
	        --simulator "$(SIM_GATE)" > $(SCAN_DIR)/fault/$$pin.log; then \
	        echo "scan-shift passed a netlist with $$pin cut on chain 7"; exit 1; \
	    fi; \
	    grep "^SCAN FAIL" $(SCAN_DIR)/fault/$$pin.log; \
	    grep -q "^SCAN FAIL chain 7" $(SCAN_DIR)/fault/$$pin.log || { echo "chain 7 is not named"; exit 1; }; \
	done

four-state-fault:
	@rm -rf $(FOUR_STATE_DIR)/fault
	@mkdir -p $(FOUR_STATE_DIR)/fault
	@cp -r rtl $(FOUR_STATE_DIR)/fault/
	@patch -p1 -s -d $(FOUR_STATE_DIR)/fault < tests/faults/result_merge_reset.patch
	@if python3 scripts/four_state.py --design $(DESIGN) --root $(FOUR_STATE_DIR)/fault --work $(FOUR_STATE_DIR)/fault/run \
	    --simulator "$(SIM_RTL)" > $(FOUR_STATE_DIR)/fault/run.log; then \
	    echo "four-state passed the RTL with a reset removed"; exit 1; \
	fi
	@grep "^FOUR-STATE FAIL" $(FOUR_STATE_DIR)/fault/run.log
	@grep -q "^FOUR-STATE FAIL result_tvalid" $(FOUR_STATE_DIR)/fault/run.log || { echo "result_tvalid is not named"; exit 1; }

# the routed layout's own checks must refuse a layout with broken constraints
.PHONY: route-checks-fault
route-checks-fault: $(PNR_DIR)/5_route.odb
	$(PNR) tests/faults/route_checks.tcl > $(PNR_DIR)/logs/route_checks_fault.log 2>&1 || \
	    { tail -5 $(PNR_DIR)/logs/route_checks_fault.log; exit 1; }
	@grep "^ROUTE CHECK FAIL" $(PNR_DIR)/logs/route_checks_fault.log
	@grep -q "constraint gaps" $(PNR_DIR)/logs/route_checks_fault.log || { echo "the unclocked registers are not named"; exit 1; }
	@grep -q "max slack" $(PNR_DIR)/logs/route_checks_fault.log || { echo "the setup miss is not named"; exit 1; }

# every reStructuredText file parses without a warning, and the check
# refuses the two faults in tests/cases/rst
.PHONY: check-docs check-docs-fault
check-docs:
	python3 scripts/check_rst.py $(filter-out tests/cases/%,$(shell git ls-files '*.rst'))

check-docs-fault:
	@for case in tests/cases/rst/*.rst; do \
	    if python3 scripts/check_rst.py $$case; then echo "check_rst passed $$case"; exit 1; fi; \
	done

# survivors of the sign-off's mutants that its proof leaves undecided or that
# show only in scan test: each is proved to change no output of the smallest
# module that holds it, from a start of zeros, with test_mode at 0
.PHONY: mutant-proofs mutant-proofs-fault
MUTANT_PROOF_DIR := $(BUILD)/mutant_proof
MUTANT_CASES := tests/cases/mutants
mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	python3 scripts/mutant_proof.py --top control_registers --param ENGINES=4 --patch $(MUTANT_CASES)/wait_low_acknowledge.patch \
	    --out $(MUTANT_PROOF_DIR)/wait_low_acknowledge rtl/sync_cell.v rtl/control_registers.v
	python3 scripts/mutant_proof.py --top bridge_side --patch $(MUTANT_CASES)/core_reset_seen_unreset.patch \
	    --out $(MUTANT_PROOF_DIR)/core_reset_seen_unreset rtl/sync_cell.v rtl/reset_sync.v rtl/apb_bridge.v $(MUTANT_CASES)/bridge_side.v

# the proof must find the change that lets the core leave WAIT_LOW early
mutant-proofs-fault:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@if python3 scripts/mutant_proof.py --top control_registers --param ENGINES=4 --patch $(MUTANT_CASES)/wait_low_skipped.patch \
	    --out $(MUTANT_PROOF_DIR)/wait_low_skipped rtl/sync_cell.v rtl/control_registers.v > $(MUTANT_PROOF_DIR)/fault.log 2>&1; then \
	    cat $(MUTANT_PROOF_DIR)/fault.log; echo "the proof passed a change that reaches an output"; exit 1; fi
	@cat $(MUTANT_PROOF_DIR)/fault.log
	@grep -q "^MUTANT PROOF FAIL .*: the change reaches an output of control_registers" $(MUTANT_PROOF_DIR)/fault.log || \
	    { echo "the fault was not found as a reaching change"; exit 1; }
