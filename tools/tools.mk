# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc
SYNTH_STAMP := $(subst /,_,$(SYNTH_DIR))

$(eval $(call content_stamp,$(SYNTH_STAMP),$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(TOP) ENGINES=$(ENGINES) $(shell gatesyn --version)))

$(SYNTH_NETLIST): $(call stamp,$(SYNTH_STAMP))
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	gatesyn tools/synth.tcl top $(TOP) engines $(ENGINES) threads $(THREADS) out $(SYNTH_DIR) sdc $(SYNTH_SDC) -- $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E "\[FLOW-04[06]\]" $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/timing.txt
	@cat $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/timing.txt

synth: $(SYNTH_NETLIST)

# place and route, one tcl script a call; the scripts set their own thread count
PNR = laypnr -no_init -no_splash -exit

# the route stage's last repair, a command of the router's own
export POST_ROUTE_TCL := tools/post_route.tcl

# layers of the nets that a change of metal alone routes again
export ECO_ROUTE_TCL := tools/eco_route.tcl

# setup repair of the placement keeps the cones of logic as synthesis built them
export PLACE_REPAIR_ARGS := -skip_remap

# equivalence of a netlist with the rtl; the placed or routed one by EQ_NETLIST=
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(BUILD)/eqcheck
EQ_STAMP := $(notdir $(EQ_DIR))

$(eval $(call content_stamp,$(EQ_STAMP),$(RTL_FILES) $(EQ_NETLIST) tools/eqcheck.sh scripts/drop_scan_out.py,$(TOP) ENGINES=$(ENGINES) $(shell eqcheck --version)))

$(call stamp,$(EQ_STAMP)): $(EQ_NETLIST)

$(EQ_DIR)/equivalent: $(call stamp,$(EQ_STAMP))
	@mkdir -p $(EQ_DIR)
	@rm -f $@
	bash tools/eqcheck.sh $(EQ_NETLIST) $(TOP) $(ENGINES) $(THREADS) $(SYNTH_DIR)/stages $(EQ_DIR) $(RTL_FILES) \
		> $(EQ_DIR)/run.log 2>&1 || { tail -n 20 $(EQ_DIR)/run.log; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/run.log
	@touch $@

equivalence: $(EQ_DIR)/equivalent

# equivalence of a netlist with the rtl in two proofs, cut at the registers
# that EQ_SPLIT_REGISTERS names and at the registers that feed them
# (scripts/split_proof.py); EQ_SPLIT_RECORDS are the register records that
# give each flip-flop's polarity
EQ_SPLIT_DIR ?= $(BUILD)/equivalence_split
EQ_SPLIT_REGISTERS ?=
EQ_SPLIT_RECORDS ?=
EQ_SPLIT_PARTS ?= unchanged changed
EQ_SPLIT_STAMP := $(notdir $(EQ_SPLIT_DIR))
EQ_SPLIT = bash tools/eqcheck_split.sh $(1) $(TOP) $(ENGINES) $(THREADS) $(EQ_SPLIT_REGISTERS) "$(EQ_SPLIT_RECORDS)" "$(2)" $(3) $(RTL_FILES)

$(eval $(call content_stamp,$(EQ_SPLIT_STAMP),$(RTL_FILES) $(EQ_NETLIST) $(EQ_SPLIT_REGISTERS) $(EQ_SPLIT_RECORDS) tools/eqcheck_split.sh scripts/split_proof.py scripts/patch_netlist.py scripts/drop_scan_out.py,$(TOP) ENGINES=$(ENGINES) $(EQ_SPLIT_PARTS) $(shell eqcheck --version)))

$(call stamp,$(EQ_SPLIT_STAMP)): $(EQ_NETLIST)

$(EQ_SPLIT_DIR)/equivalent: $(call stamp,$(EQ_SPLIT_STAMP))
	@mkdir -p $(EQ_SPLIT_DIR)
	@rm -f $@
	$(call EQ_SPLIT,$(EQ_NETLIST),$(EQ_SPLIT_PARTS),$(EQ_SPLIT_DIR)) \
		> $(EQ_SPLIT_DIR)/run.log 2>&1 || { tail -n 20 $(EQ_SPLIT_DIR)/run.log; exit 1; }
	@grep -h "Verdict" $(EQ_SPLIT_DIR)/run.log
	@touch $@

equivalence-split: $(EQ_SPLIT_DIR)/equivalent

# each part must refuse a netlist with one gate changed on its side of the
# cut: the first copied gate of the changed cones, and a gate of the result
# merge; the split itself must stop on a register list with an unknown name
equivalence-split-fault: $(EQ_NETLIST)
	@mkdir -p $(EQ_SPLIT_DIR)/fault
	python3 tests/faults/changed_cone_gate.py $(EQ_NETLIST) $(EQ_SPLIT_DIR)/fault/changed.v
	python3 tests/faults/changed_gate.py $(EQ_NETLIST) $(EQ_SPLIT_DIR)/fault/unchanged.v
	@for part in changed unchanged; do \
	    if $(call EQ_SPLIT,$(EQ_SPLIT_DIR)/fault/$$part.v,$$part,$(EQ_SPLIT_DIR)/fault/$$part) \
	        > $(EQ_SPLIT_DIR)/fault/$$part.log 2>&1; then \
	        echo "the $$part part passed a netlist with a changed gate"; exit 1; \
	    fi; \
	    grep -h "Verdict" $(EQ_SPLIT_DIR)/fault/$$part.log; \
	    grep -q "$$part: .*Verdict: NOT-EQUIVALENT" $(EQ_SPLIT_DIR)/fault/$$part.log || { echo "no difference reported in the $$part part"; exit 1; }; \
	done
	@if $(MAKE) --no-print-directory equivalence-split EQ_SPLIT_DIR=$(EQ_SPLIT_DIR)/fault/list EQ_SPLIT_PARTS=changed \
	    EQ_SPLIT_REGISTERS=tests/cases/eco/split_registers_unknown.txt > $(EQ_SPLIT_DIR)/fault/list.log 2>&1; then \
	    echo "the split passed a register list with an unknown register"; exit 1; \
	fi
	@grep -h "split_proof: pattern .* matches no register" $(EQ_SPLIT_DIR)/fault/list/run.log

# equivalence of the routed netlist with the placed one, register by register;
# with the placed netlist's proof against the RTL it carries the routed
# netlist's equivalence with the RTL
EQ_GOLDEN ?= $(BUILD)/pnr/3_place.v
EQ_ROUTED ?= $(BUILD)/pnr/6_final.v
EQ_LAYOUT_DIR ?= $(BUILD)/equivalence_layout
# spare flops that the golden netlist lacks: with EQ_SPARES set, the unused
# ones are taken out of a copy of the candidate and the used ones renamed
# after the registers that EQ_SPARE_REGISTERS lists
EQ_SPARES ?=
EQ_SPARE_REGISTERS ?=
EQ_CANDIDATE = $(if $(EQ_SPARES),$(EQ_LAYOUT_DIR)/stripped.v,$(EQ_ROUTED))

$(EQ_LAYOUT_DIR)/equivalent: $(EQ_GOLDEN) $(EQ_ROUTED) tools/eqcheck_netlists.sh scripts/strip_spares.py scripts/drop_scan_out.py
	@mkdir -p $(EQ_LAYOUT_DIR)
	@rm -f $@
	$(if $(EQ_SPARES),python3 scripts/strip_spares.py $(EQ_ROUTED) $(EQ_CANDIDATE) $(EQ_SPARE_REGISTERS))
	bash tools/eqcheck_netlists.sh $(EQ_GOLDEN) $(EQ_CANDIDATE) $(TOP) $(THREADS) $(EQ_LAYOUT_DIR) \
		> $(EQ_LAYOUT_DIR)/run.log 2>&1 || { tail -n 20 $(EQ_LAYOUT_DIR)/run.log; exit 1; }
	@grep -h "Verdict" $(EQ_LAYOUT_DIR)/run.log
	@touch $@

equivalence-layout: $(EQ_LAYOUT_DIR)/equivalent

# the same proof must refuse a routed netlist with one gate changed
equivalence-layout-fault: $(EQ_GOLDEN) $(EQ_ROUTED)
	@mkdir -p $(EQ_LAYOUT_DIR)/fault
	$(if $(EQ_SPARES),python3 scripts/strip_spares.py $(EQ_ROUTED) $(EQ_LAYOUT_DIR)/fault/stripped.v $(EQ_SPARE_REGISTERS))
	python3 tests/faults/changed_gate.py $(if $(EQ_SPARES),$(EQ_LAYOUT_DIR)/fault/stripped.v,$(EQ_ROUTED)) $(EQ_LAYOUT_DIR)/fault/6_final.v
	@if bash tools/eqcheck_netlists.sh $(EQ_GOLDEN) $(EQ_LAYOUT_DIR)/fault/6_final.v $(TOP) $(THREADS) \
	    $(EQ_LAYOUT_DIR)/fault/run > $(EQ_LAYOUT_DIR)/fault/run.log 2>&1; then \
	    echo "the equivalence proof passed a netlist with a changed gate"; exit 1; \
	fi
	@grep -h "Verdict" $(EQ_LAYOUT_DIR)/fault/run.log
	@grep -q "Verdict: NOT-EQUIVALENT" $(EQ_LAYOUT_DIR)/fault/run.log || { echo "no difference reported"; exit 1; }
