SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/pyrite.toml
THREADS ?= 8

.PHONY: all test ci bench mutants early model lint clean picture signoff equiv

all: place

include flow/flow.mk
include scripts/checks.mk
include tests/tests.mk

# the landing checks, as CI runs them
test: ci

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) poison-proof poison-proof-case l1i-race l1i-race-case stream-depth l1d-equiv l1d-equiv-case order-equiv order-equiv-case cpu-lockstep cpu-lockstep-case stage-inputs stage-inputs-case
	$(MAKE) ci-flow THREADS=$(THREADS)
	signoff run $(CONFIG) --early build/pyrite/4_place.odb

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only mutants

early: build/pyrite/4_place.odb
	signoff run $(CONFIG) --early build/pyrite/4_place.odb

# the whole design from a clean checkout to GDS, then the sign-off and the own checks, outside CI;
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_LOG := build/signoff_run.log
SIGNOFF_CORES ?= $(THREADS)
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) gds views THREADS=$(THREADS)
	@mkdir -p build
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG); \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory own-checks 2>&1 | tee build/own_checks.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory check-floorplan > build/floorplan_check.log 2>&1 || status=1; \
	tail -1 build/floorplan_check.log >> build/own_checks.log; \
	echo "sign-off: $$(grep -E '^SIGNOFF ' $(SIGNOFF_LOG) | tail -1)"; \
	echo "own checks: $$(grep -E '^CHECK (PASS|FAIL) own-checks' build/own_checks.log | tail -1)"; \
	echo "floorplan: $$(grep -E 'floorplan check' build/own_checks.log | tail -1)"; \
	exit $$status

# equivalence of one module's RTL against a commit: make equiv BASE=219bd91 MODULE=l2
equiv:
	scripts/equiv.sh $(BASE) $(MODULE)

# ordering protocol models, outside CI
model:
	models/run_models.sh

LINT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_{256x48,64x64,512x64,512x32}_c2_bm_bist.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-PINMISSING -Wno-DECLFILENAME -Wno-MULTITOP -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	    +define+FUNCTIONAL --top-module pyrite -Irtl \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(LINT_MODELS)

clean:
	rm -rf build/pyrite build/signoff

# committed layout pictures, reduced from the stages' own pictures: the placement, the final
# layout, a close-up of one spare group and the final placed density, named by run:
# make picture PICTURE_RUN=S16
SPARE_GROUP ?= spare_40_*
PICTURE_RUN ?= dev
picture: build/pyrite/4_place.png
	convert $< -resize 640x640 -colors 64 doc/images/placement_$(PICTURE_RUN).png
	@if [ -f build/pyrite/6_final.odb ]; then \
	    $(FLOW_ENV) IMAGE_STAGE=6_final $(OPENROAD) flow/image.tcl > $(FLOW_SCRATCH)/6_final_image.log 2>&1 && \
	    convert build/pyrite/6_final.png -resize 640x640 -colors 64 doc/images/layout_$(PICTURE_RUN).png && \
	    $(FLOW_ENV) IMAGE_STAGE=6_final CLOSE_UP_CELLS='$(SPARE_GROUP)' $(OPENROAD) flow/close_up.tcl > $(FLOW_SCRATCH)/6_final_close_up.log 2>&1 && \
	    grep "^close-up" $(FLOW_SCRATCH)/6_final_close_up.log && \
	    convert build/pyrite/6_final_close_up.png -resize 640x640 -colors 64 doc/images/spare_group_$(PICTURE_RUN).png && \
	    $(FLOW_ENV) DATABASE=build/pyrite/6_final.odb DENSITY_MAP=build/pyrite/6_final_density.csv $(OPENROAD) scripts/density_map.tcl \
	        > $(FLOW_SCRATCH)/6_final_density.log 2>&1 && \
	    convert build/pyrite/6_final_density.png -resize 640x640 -colors 64 doc/images/density_$(PICTURE_RUN).png; fi
