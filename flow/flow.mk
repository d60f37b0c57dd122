FLOW_RESULTS ?= build/pyrite
FLOW_SCRATCH ?= build/flow
THREADS ?= 8
FLOW_MODES := func shift bist
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_ENV := RESULTS_DIR=$(FLOW_RESULTS) SCRATCH_DIR=$(FLOW_SCRATCH) THREADS=$(THREADS)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init

.PHONY: synth scan floorplan pdn place ci-flow check-floorplan check-floorplan-cases spare-list spare-list-cases

synth: $(FLOW_RESULTS)/1_synth.v
scan: $(FLOW_RESULTS)/1_scan.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pdn: $(FLOW_RESULTS)/3_pdn.odb
place: $(FLOW_RESULTS)/4_place.odb $(FLOW_RESULTS)/4_place.png

# A stage reruns when the content of its inputs changes, not their dates: each stage depends
# on a stamp of its sources' checksums that is rewritten only when they differ.
STAMPS := $(FLOW_SCRATCH)/stamps
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: FORCE
FORCE:

# a stage's scripts: its own and every flow script that they source, to any depth
sourced_scripts = $(shell sed -nE 's@^\s*source (flow/[A-Za-z0-9_]+\.tcl).*@\1@p' $(1) | sort -u)
stage_scripts = $(sort $(1) $(foreach script,$(filter-out $(1),$(call sourced_scripts,$(1))),$(call stage_scripts,$(script))))

$(STAMPS)/1_synth: $(RTL_FILES) $(call stage_scripts,flow/synth.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/1_scan: $(call stage_scripts,flow/scan_replace.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/2_floorplan: $(call stage_scripts,flow/floorplan.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/3_pdn: $(call stage_scripts,flow/pdn.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/4_place: $(call stage_scripts,flow/place.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/5_1_cts: $(call stage_scripts,flow/cts.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/5_cts: $(call stage_scripts,flow/shift_hold.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/6_1_groute: $(call stage_scripts,flow/route.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/6_2_droute: $(call stage_scripts,flow/droute.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/6_3_eco: $(call stage_scripts,flow/eco.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/6_4_recheck: $(call stage_scripts,flow/eco_recheck.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/6_5_recheck: $(call stage_scripts,flow/eco_recheck.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

# Runs one stage and then the constraint checks in every mode. An endpoint may be untimed
# in some modes, never in all. A stage that fails loses its checkpoint.
define flow_stage
	@mkdir -p $(FLOW_RESULTS) $(FLOW_SCRATCH)/check
	@echo "stage $(2)"
	@$(FLOW_ENV) $(1) > $(FLOW_SCRATCH)/$(2).log 2>&1 || \
	    { grep -E "FLOW FAIL|ERROR|Error" $(FLOW_SCRATCH)/$(2).log | tail -20; rm -f $@; exit 1; }
	@for mode in $(FLOW_MODES); do \
	    $(FLOW_ENV) CHECKPOINT=$@ MODE=$$mode UNTIMED_FILE=$(FLOW_SCRATCH)/check/$(2).$$mode.untimed \
	        $(OPENROAD) flow/check.tcl > $(FLOW_SCRATCH)/check/$(2).$$mode.log 2>&1 || \
	        { grep -E "FLOW FAIL|unconstrained|Error" $(FLOW_SCRATCH)/check/$(2).$$mode.log | tail -20; rm -f $@; exit 1; }; \
	    grep -E "constraints:|macros:|supply pins:" $(FLOW_SCRATCH)/check/$(2).$$mode.log; \
	done
	@sort $(FLOW_SCRATCH)/check/$(2).func.untimed > $(FLOW_SCRATCH)/check/$(2).untimed
	@for mode in $(filter-out func,$(FLOW_MODES)); do \
	    sort $(FLOW_SCRATCH)/check/$(2).$$mode.untimed | comm -12 - $(FLOW_SCRATCH)/check/$(2).untimed > $(FLOW_SCRATCH)/check/$(2).common; \
	    mv $(FLOW_SCRATCH)/check/$(2).common $(FLOW_SCRATCH)/check/$(2).untimed; \
	done
	@if [ -s $(FLOW_SCRATCH)/check/$(2).untimed ]; then \
	    echo "FLOW FAIL: endpoints untimed in every mode:"; head -20 $(FLOW_SCRATCH)/check/$(2).untimed; rm -f $@; exit 1; fi
endef

$(FLOW_RESULTS)/1_synth.v: $(STAMPS)/1_synth
	$(call flow_stage,RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,1_synth)
	@grep "^synth:" $(FLOW_SCRATCH)/1_synth.log
	@grep "Chip area" $(FLOW_RESULTS)/synth_cells.txt

$(FLOW_RESULTS)/1_scan.odb: $(FLOW_RESULTS)/1_synth.v $(STAMPS)/1_scan
	$(call flow_stage,$(OPENROAD) flow/scan_replace.tcl,1_scan)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_scan.odb $(STAMPS)/2_floorplan
	$(call flow_stage,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(FLOW_RESULTS)/3_pdn.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/3_pdn
	$(call flow_stage,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(FLOW_RESULTS)/4_place.odb: $(FLOW_RESULTS)/3_pdn.odb $(STAMPS)/4_place
	$(call flow_stage,$(OPENROAD) flow/place.tcl,4_place)
	@grep -E "^scan|^worst slack|^tns|^wns|^setup violating|^Design area" $(FLOW_SCRATCH)/4_place.log

$(STAMPS)/4_place_image: $(call stage_scripts,flow/image.tcl) FORCE
	$(stamp)

$(FLOW_RESULTS)/4_place.png: $(FLOW_RESULTS)/4_place.odb $(STAMPS)/4_place_image
	@$(FLOW_ENV) $(OPENROAD) flow/image.tcl > $(FLOW_SCRATCH)/4_place_image.log 2>&1 || \
	    { tail -5 $(FLOW_SCRATCH)/4_place_image.log; rm -f $@; exit 1; }

# the placed design against the floorplan and scan plan
check-floorplan: $(FLOW_RESULTS)/4_place.odb
	$(FLOW_ENV) DATABASE=$< FLOORPLAN_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# each case breaks one rule, and the check must fail on it
check-floorplan-cases: $(FLOW_RESULTS)/4_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	    if $(FLOW_ENV) DATABASE=$< FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_CASE=$$case \
	        $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_SCRATCH)/$$(basename $$case .tcl).log 2>&1; then \
	        echo "$$case: the check passed a bad floorplan"; exit 1; \
	    else echo "$$case: rejected ($$(grep -m1 'FLOORPLAN FAIL' $(FLOW_SCRATCH)/$$(basename $$case .tcl).log))"; fi; \
	done

# the spare cells of a database, each fixed, tied off and driving nothing
SPARE_DATABASE ?= $(FLOW_RESULTS)/4_place.odb
spare-list: $(SPARE_DATABASE)
	$(FLOW_ENV) DATABASE=$< SPARE_LIST=$(FLOW_RESULTS)/spares.csv $(OPENROAD) scripts/spare_list.tcl

# each case breaks one spare, and the list must fail on it
spare-list-cases: $(SPARE_DATABASE)
	@for case in tests/cases/spares_*.tcl; do \
	    if $(FLOW_ENV) DATABASE=$< SPARE_LIST=$(FLOW_SCRATCH)/$$(basename $$case .tcl).csv SPARE_CASE=$$case \
	        $(OPENROAD) scripts/spare_list.tcl > $(FLOW_SCRATCH)/$$(basename $$case .tcl).log 2>&1; then \
	        echo "$$case: the spare list passed a broken spare"; exit 1; \
	    else echo "$$case: rejected ($$(grep -m1 'FLOW FAIL' $(FLOW_SCRATCH)/$$(basename $$case .tcl).log))"; fi; \
	done

# A session that changes mode by read_mode times each mode as a fresh session of that mode
# does, from func to shift and back; with read_sdc alone, as the bad case, it must not.
.PHONY: mode-switch mode-switch-case
MODE_SWITCH = $(FLOW_ENV) DATABASE=$(FLOW_RESULTS)/4_place.odb $(OPENROAD) scripts/mode_switch.tcl
define MODE_SWITCH_COMPARE
	@mkdir -p $(FLOW_SCRATCH)
	@MODES=func SWITCH=read_mode $(MODE_SWITCH) > $(FLOW_SCRATCH)/mode_fresh_func.log 2>&1
	@MODES=shift SWITCH=read_mode $(MODE_SWITCH) > $(FLOW_SCRATCH)/mode_fresh_shift.log 2>&1
	@MODES="func shift func" SWITCH=$(1) $(MODE_SWITCH) > $(FLOW_SCRATCH)/mode_$(1).log 2>&1
	@grep -h '^MODE' $(FLOW_SCRATCH)/mode_fresh_func.log $(FLOW_SCRATCH)/mode_fresh_shift.log $(FLOW_SCRATCH)/mode_fresh_func.log > $(FLOW_SCRATCH)/mode_expected.txt
	@grep '^MODE' $(FLOW_SCRATCH)/mode_$(1).log > $(FLOW_SCRATCH)/mode_$(1).txt || true
	@test $$(wc -l < $(FLOW_SCRATCH)/mode_expected.txt) -eq 3 || { echo "CHECK FAIL mode-switch: a fresh session did not report, see $(FLOW_SCRATCH)"; exit 1; }
endef
mode-switch: $(FLOW_RESULTS)/4_place.odb
	$(call MODE_SWITCH_COMPARE,read_mode)
	@diff $(FLOW_SCRATCH)/mode_expected.txt $(FLOW_SCRATCH)/mode_read_mode.txt > /dev/null || \
	    { diff $(FLOW_SCRATCH)/mode_expected.txt $(FLOW_SCRATCH)/mode_read_mode.txt; echo "CHECK FAIL mode-switch: func, shift and func in one session differ from fresh sessions"; exit 1; }
	@echo "CHECK PASS mode-switch: func, shift and func again in one session time as fresh sessions do"

mode-switch-case: $(FLOW_RESULTS)/4_place.odb
	$(call MODE_SWITCH_COMPARE,read_sdc)
	@if diff $(FLOW_SCRATCH)/mode_expected.txt $(FLOW_SCRATCH)/mode_read_sdc.txt > /dev/null; then \
	    echo "mode-switch-case: read_sdc alone timed as fresh sessions, so the comparison shows nothing"; exit 1; \
	else echo "mode-switch-case: rejected (read_sdc alone: $$(diff $(FLOW_SCRATCH)/mode_expected.txt $(FLOW_SCRATCH)/mode_read_sdc.txt | grep -c '^>') of 3 modes differ)"; fi
	@if MODES="func shift" SWITCH=read_mode LEFTOVER=1 $(MODE_SWITCH) > $(FLOW_SCRATCH)/mode_leftover.log 2>&1; then \
	    echo "mode-switch-case: read_mode went on with an exception it does not clear"; exit 1; \
	elif grep -q 'FLOW FAIL: 1 constraints' $(FLOW_SCRATCH)/mode_leftover.log; then \
	    echo "mode-switch-case: rejected ($$(grep -m1 'FLOW FAIL' $(FLOW_SCRATCH)/mode_leftover.log | cut -c1-80))"; \
	else echo "mode-switch-case: read_mode did not run, see $(FLOW_SCRATCH)/mode_leftover.log"; exit 1; fi

ci-flow: place check-floorplan spare-list mode-switch mode-switch-case check-tm2-space-grid check-tm2-space-grid-case

# this build's stage outputs against another build's, by hash:
# make compare-builds OTHER=/elsewhere/build/pyrite [THROUGH=6_2_droute]
.PHONY: compare-builds compare-builds-case
compare-builds:
	python3 scripts/compare_builds.py --work $(FLOW_SCRATCH)/compare $(if $(THROUGH),--through $(THROUGH)) $(FLOW_RESULTS) $(OTHER)

# a copy of this build with one stage's database swapped must fail the comparison
compare-builds-case:
	@tests/cases/compare_builds_swapped_stage.sh $(FLOW_RESULTS) $(FLOW_SCRATCH)/compare_case
	@if python3 scripts/compare_builds.py --work $(FLOW_SCRATCH)/compare_case_work --through 3_pdn \
	    $(FLOW_RESULTS) $(FLOW_SCRATCH)/compare_case > $(FLOW_SCRATCH)/compare_case.log 2>&1; then \
	    echo "compare-builds-case: the comparison passed two different builds"; exit 1; \
	else echo "compare-builds-case: rejected ($$(grep 'CHECK FAIL' $(FLOW_SCRATCH)/compare_case.log))"; fi

.PHONY: cts groute
cts: $(FLOW_RESULTS)/5_cts.odb
groute: $(FLOW_RESULTS)/6_1_groute.odb

$(FLOW_RESULTS)/5_1_cts.odb: $(FLOW_RESULTS)/4_place.odb $(STAMPS)/5_1_cts
	$(call flow_stage,$(OPENROAD) flow/cts.tcl,5_1_cts)
	@grep -E "^(tree|cts) (slow|fast)|violating endpoints|^Design area" $(FLOW_SCRATCH)/5_1_cts.log

$(FLOW_RESULTS)/5_cts.odb: $(FLOW_RESULTS)/5_1_cts.odb $(STAMPS)/5_cts
	$(call flow_stage,$(OPENROAD) flow/shift_hold.tcl,5_cts)
	@grep -E "^shift_repaired|violating endpoints in shift" $(FLOW_SCRATCH)/5_cts.log

$(FLOW_RESULTS)/6_1_groute.odb: $(FLOW_RESULTS)/5_cts.odb $(STAMPS)/6_1_groute
	$(call flow_stage,$(OPENROAD) flow/route.tcl,6_1_groute)
	@grep -E "^groute (slow|fast)|violating endpoints|Total  " $(FLOW_SCRATCH)/6_1_groute.log

.PHONY: droute eco recheck
droute: $(FLOW_RESULTS)/6_2_droute.odb
eco: $(FLOW_RESULTS)/6_3_eco.odb
recheck: $(FLOW_RESULTS)/6_5_recheck.odb

$(FLOW_RESULTS)/6_2_droute.odb: $(FLOW_RESULTS)/6_1_groute.odb $(STAMPS)/6_2_droute
	$(call flow_stage,$(OPENROAD) flow/droute.tcl,6_2_droute)
	@grep -E "^6_2_droute drc|^antenna rounds|Number of violations|Design area" $(FLOW_SCRATCH)/6_2_droute.log | tail -6

# one ECO round on the routed design, on extracted wires
$(FLOW_RESULTS)/6_3_eco.odb: $(FLOW_RESULTS)/6_2_droute.odb $(STAMPS)/6_3_eco
	$(call flow_stage,$(OPENROAD) flow/eco.tcl,6_3_eco)
	@grep -E "^6_3_eco|violating endpoints|Design area" $(FLOW_SCRATCH)/6_3_eco.log

# the SRAM pins and cell edges again on the round's wires, in a session of its own
$(FLOW_RESULTS)/6_4_recheck.odb: $(FLOW_RESULTS)/6_3_eco.odb $(STAMPS)/6_4_recheck
	$(call flow_stage,$(OPENROAD) flow/eco_recheck.tcl,6_4_recheck)
	@grep -E "^6_4_recheck|violating endpoints|Design area" $(FLOW_SCRATCH)/6_4_recheck.log

# the same once more on the first recheck's routed wires
$(FLOW_RESULTS)/6_5_recheck.odb: $(FLOW_RESULTS)/6_4_recheck.odb $(STAMPS)/6_5_recheck
	$(call flow_stage,RECHECK_STAGE=6_5_recheck RECHECK_INPUT=6_4_recheck $(OPENROAD) flow/eco_recheck.tcl,6_5_recheck)
	@grep -E "^6_5_recheck|violating endpoints|Design area" $(FLOW_SCRATCH)/6_5_recheck.log

include flow/final.mk
