FINAL_INPUT ?= $(FLOW_RESULTS)/6_5_recheck.odb
FINAL_CORNERS := slow typ fast
FINAL_LEFS = $(shell echo 'source flow/settings.tcl; puts $$lef_files' | tclsh)
FINAL_OUTPUTS := $(addprefix $(FLOW_RESULTS)/6_final,.odb .def .v _pg.v .sdc)

.PHONY: final gds views

final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
FINAL_SPEFS := $(foreach corner,$(FINAL_CORNERS),$(FLOW_RESULTS)/6_final_$(corner).spef)
views: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.lef $(FINAL_SPEFS) \
    $(foreach corner,$(FINAL_CORNERS),$(FLOW_RESULTS)/6_final_$(corner).lib) \
    $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final_pg.v \
    $(foreach mode,$(FLOW_MODES),$(FLOW_RESULTS)/6_final_$(mode).sdc)

$(STAMPS)/6_final: $(call stage_scripts,flow/final.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(STAMPS)/6_gds: flow/gds.py FORCE
	$(stamp)

$(STAMPS)/6_views: $(call stage_scripts,flow/extract.tcl flow/timing_model.tcl flow/mode_sdc.tcl) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) FORCE
	$(stamp)

$(FINAL_OUTPUTS) &: $(FINAL_INPUT) $(STAMPS)/6_final
	@mkdir -p $(FLOW_RESULTS) $(FLOW_SCRATCH)
	@echo "stage 6_final"
	@$(FLOW_ENV) FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) flow/final.tcl > $(FLOW_SCRATCH)/6_final.log 2>&1 || \
	    { grep -E "FLOW FAIL|ERROR|Error" $(FLOW_SCRATCH)/6_final.log | tail -20; rm -f $(FINAL_OUTPUTS); exit 1; }
	@grep -E "^fill:|^netlists:|^macros:|^supply pins:" $(FLOW_SCRATCH)/6_final.log

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(STAMPS)/6_gds
	@mkdir -p $(FLOW_SCRATCH)/gds
	@echo "stage 6_final.gds"
	@$(PYTHON_EXE) flow/gds.py --def $< --lef $(FINAL_LEFS) --top pyrite --threads $(THREADS) \
	    --scratch $(FLOW_SCRATCH)/gds --output $@ > $(FLOW_SCRATCH)/6_gds.log 2>&1 || \
	    { grep -E "GDS FAIL|ERROR|Error|Traceback" -A3 $(FLOW_SCRATCH)/6_gds.log | tail -20; rm -f $@; exit 1; }
	@grep -E "^gds:|^vias:|^instances:|%" $(FLOW_SCRATCH)/6_gds.log

# The platform's extraction rules hold one process corner, so the corners' files differ only in
# the capacitance scale, as in sign-off.
$(FLOW_RESULTS)/6_final.lef $(FINAL_SPEFS) &: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/6_views
	@echo "stage 6_final extraction"
	@$(FLOW_ENV) $(OPENROAD) flow/extract.tcl > $(FLOW_SCRATCH)/6_extract.log 2>&1 || \
	    { grep -E "FLOW FAIL|ERROR|Error" $(FLOW_SCRATCH)/6_extract.log | tail -20; rm -f $(FLOW_RESULTS)/6_final.lef $(FINAL_SPEFS); exit 1; }

$(FLOW_RESULTS)/6_final_%.sdc: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/6_views
	@$(FLOW_ENV) MODE=$* $(OPENROAD) flow/mode_sdc.tcl > $(FLOW_SCRATCH)/6_sdc_$*.log 2>&1 || \
	    { grep -E "FLOW FAIL|ERROR|Error" $(FLOW_SCRATCH)/6_sdc_$*.log | tail -20; rm -f $@; exit 1; }

# one session a corner: with several corners loaded, the fast model gets the slow delays
$(FLOW_RESULTS)/6_final_%.lib: $(FLOW_RESULTS)/6_final_%.spef $(FLOW_RESULTS)/6_final.sdc $(STAMPS)/6_views
	@echo "stage 6_final_$*.lib"
	@$(FLOW_ENV) CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(FLOW_SCRATCH)/6_timing_model_$*.log 2>&1 || \
	    { grep -E "FLOW FAIL|ERROR|Error" $(FLOW_SCRATCH)/6_timing_model_$*.log | tail -20; rm -f $@; exit 1; }
