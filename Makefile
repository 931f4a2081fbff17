# ==============================================================================
# Makefile  Skylark-WCB build, flow, views and sign-off
# ==============================================================================

SHELL := /bin/bash

.PHONY: all lint bench bench-mutants early ci-flow check-floorplan check-floorplan-negative
.PHONY: signoff signoff-run own-checks clean handoff signoff-revisions

all: handoff

# ------------------------------------------------------------------------------
# RTL and bench
# ------------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module wcb rtl/macros/*.sv $(RTL_FILES)

bench:
	signoff run signoff/wcb.toml --only lock,design,bench

bench-mutants:
	signoff run signoff/wcb.toml --only lock,design,bench,mutants

# ------------------------------------------------------------------------------
# Implementation flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk
-include model/murphi/model.mk
include eco/eco.mk

# CI stops after global placement and judges the constraints and floorplan there.
ci-flow: flow-place

early: flow-place
	signoff run signoff/wcb.toml --early $(FLOW_OUT)/5_place.odb

check-floorplan: $(FLOW_OUT)/5_place.odb
	PLACED_ODB=$(FLOW_OUT)/5_place.odb FLOORPLAN_ODB=$(FLOW_OUT)/2_floorplan.odb SCAN_ODB=$(FLOW_OUT)/4_scan.odb \
	  openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a database with a turned macro, a moved pin, an M8 wire,
# a broken chain and a die off 1.4:1, and, read without the pending list, on
# the starting utilization after the scan swap.
check-floorplan-negative: $(FLOW_OUT)/5_place.odb
	@mkdir -p build/check
	PLACED_ODB=$(FLOW_OUT)/5_place.odb NEGATIVE_ODB=build/check/negative.odb \
	  openroad -threads 2 -no_init -no_splash -exit tests/cases/floorplan_negative.tcl
	PLACED_ODB=build/check/negative.odb FLOORPLAN_ODB=build/check/negative.odb \
	  SCAN_ODB=build/check/negative.odb PENDING=/dev/null \
	  openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl > build/check/negative.log 2>&1; \
	  status=$$?; cat build/check/negative.log; test $$status -ne 0
	for item in pin_sides macro_orientation routing_layers scan_chains die_aspect utilization; do \
	  grep -q "^FAIL  $$item" build/check/negative.log || exit 1; done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Sign-off of the base and of both late-change revisions. The base's flow runs
# first; its sign-off and own checks then run beside the scripted changes
# (eco1 on the base, eco2 on eco1), and the revisions' sign-offs and own
# checks follow. Every one runs, and any one failing fails the target.
SIGNOFF_ARGS    ?=
SIGNOFF_THREADS ?= 6
REVISIONS       := eco1 eco2

signoff: flow-gds
	$(MAKE) -k -j3 signoff-run own-checks signoff-revisions

signoff-run:
	signoff run signoff/wcb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-revisions: eco-flow-eco2
	$(MAKE) -k -j4 $(addprefix signoff-run-,$(REVISIONS)) $(addprefix own-checks-,$(REVISIONS))

$(addprefix signoff-run-,$(REVISIONS)): signoff-run-%:
	signoff run signoff/wcb_$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_REV     ?= base
HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF         := $(HANDOFF_DIR)/$(HANDOFF_REV)
HANDOFF_LIB     := $(HANDOFF_DIR)/lib
HANDOFF_FILES   := wcb.gds wcb.lef wcb_SS.lib wcb_TT.lib wcb_FF.lib wcb.v wcb.spef wcb_func.sdc wcb_scan.sdc README.txt
HANDOFF_SESSION  = HANDOFF_OUT=$(HANDOFF) HANDOFF_LIB=$(HANDOFF_LIB)

$(HANDOFF_LIB)/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

HANDOFF_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(corner)_nldm_211120 \
                  INVBUF_$(vt)_$(corner)_nldm_220122 OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120, \
                  $(HANDOFF_LIB)/asap7sc7p5t_$(group).lib)))

# The views of the project's own flow folder are brought up to date first. A
# flow folder named from outside (command line or environment) is read as it
# stands and never written, so that a finished run of another checkout can serve.
ifeq ($(origin FLOW_OUT),file)
HANDOFF_FLOW := $(FLOW_OUT)/final.gds
endif

# One extraction rule set serves every corner, so the three SPEF files are one.
# The constraints are resolved with all corners loaded, and read back in
# OpenSTA on the hand-off netlist alone. Each mode is then timed at each corner
# in OpenSTA from the hand-off files only, and the notes list the worst slacks.
handoff: $(HANDOFF_FLOW) $(HANDOFF_LIBS)
	for file in final.gds final.odb final.v final.spef; do \
	  test -s $(FLOW_OUT)/$$file || { echo "handoff: $(FLOW_OUT)/$$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF)/handoff_*.log
	cp $(FLOW_OUT)/final.gds $(HANDOFF)/wcb.gds
	cp $(FLOW_OUT)/final.v $(HANDOFF)/wcb.v
	cp $(FLOW_OUT)/final.spef $(HANDOFF)/wcb.spef
	for corner in SS TT FF; do \
	  HANDOFF_STEP=model HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) \
	    openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/handoff.tcl \
	    > $(HANDOFF)/handoff_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
	for mode in func scan; do \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode $(HANDOFF_SESSION) \
	    openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/handoff.tcl \
	    > $(HANDOFF)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/handoff_sdc_$$mode.log; exit 1; }; \
	  HANDOFF_STEP=check HANDOFF_MODE=$$mode $(HANDOFF_SESSION) \
	    sta -threads 1 -no_init -no_splash -exit flow/handoff.tcl \
	    > $(HANDOFF)/handoff_check_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/handoff_check_$$mode.log; exit 1; }; \
	done
	for mode in func scan; do for corner in SS TT FF; do \
	  HANDOFF_STEP=timing HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) \
	    sta -threads 1 -no_init -no_splash -exit flow/handoff.tcl \
	    > $(HANDOFF)/handoff_timing_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/handoff_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	awk '/^HANDOFF TIMING / { printf "  %-5s  %-6s  %-5s  %9s ps  %s\n", $$3, $$4, $$5, $$6, $$8 }' \
	  $(foreach mode,func scan,$(foreach corner,SS TT FF,$(HANDOFF)/handoff_timing_$(mode)_$(corner).log)) > $(HANDOFF)/timing.txt
	test "$$(wc -l < $(HANDOFF)/timing.txt)" -eq 12
	awk '/^HANDOFF .* mean arrival/ { printf "  %-5s  %-9s  %-6s  %s ps\n", $$2, $$3, $$6, $$7 }' \
	  $(HANDOFF)/handoff_sdc_func.log $(HANDOFF)/handoff_sdc_scan.log > $(HANDOFF)/arrival.txt
	test "$$(wc -l < $(HANDOFF)/arrival.txt)" -eq 12
	sed -e '/^#/d' -e 's|@REVISION@|$(HANDOFF_REV)|' -e 's|@FLOW_OUT@|$(abspath $(FLOW_OUT))|' \
	  -e "s|@COMMIT@|$$(git rev-parse --short HEAD)|" -e '/^@ARRIVAL@$$/{r $(HANDOFF)/arrival.txt' -e 'd}' -e '/^@TIMING@$$/{r $(HANDOFF)/timing.txt' -e 'd}' \
	  flow/handoff_notes.txt > $(HANDOFF)/README.txt
	rm $(HANDOFF)/arrival.txt $(HANDOFF)/timing.txt
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: $(HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done
	@echo "handoff: revision $(HANDOFF_REV) written to $(HANDOFF)"

clean:
	rm -rf build/*
