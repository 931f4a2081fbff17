# ==============================================================================
# flow.mk  Implementation flow targets, included by the top Makefile
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

FLOW_OUT      ?= build/flow
FLOW_DESIGN   ?= design.json
FLOW_SDC      ?= constraints/wcb_func.sdc
FLOW_THREADS  ?= 8
# 1 adds the buffer round (hold cells, copies of the drivers of clock leaves
# and data nets whose far loads miss the slew limits, and their detailed
# route) to the ECO stage; 0 keeps the threshold swaps alone. The round's
# route is the late changes' (flow/eco_droute.tcl), which ended clean there
# (runs/r13).
ECO_FIX       ?= 1
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

export FLOW_OUT FLOW_DESIGN FLOW_SDC FLOW_THREADS
export FLOW_LIB = $(FLOW_OUT)/lib
export TMPDIR   = /tmp

FLOW_LOGS     := $(FLOW_OUT)/logs
FLOW_RTL      := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN) 2>/dev/null)
FLOW_SETUP    := flow/setup.tcl flow/constraints.tcl
FLOW_OPENROAD  = openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit

# Run one OpenROAD stage and keep its log: $(call flow_stage,script,log)
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || (tail -30 $(FLOW_LOGS)/$(2).log; rm -f $@; exit 1)
endef

# The same at a fixed thread count: $(call flow_stage_threads,script,log,threads)
define flow_stage_threads
	@mkdir -p $(FLOW_LOGS)
	openroad -threads $(3) -no_init -no_splash -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || (tail -30 $(FLOW_LOGS)/$(2).log; rm -f $@; exit 1)
endef

.PHONY: flow flow-lib flow-synth flow-floorplan flow-pdn flow-scan flow-place flow-repair
.PHONY: flow-cts flow-groute flow-route flow-eco flow-final flow-clean

flow: flow-repair

# ------------------------------------------------------------------------------
# Liberty copies
# ------------------------------------------------------------------------------

# SS and FF serve every stage; TT serves the ECO's picks of clock-pin slew.
FLOW_LIB_GZ := $(foreach corner,SS FF TT,$(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(corner)_nldm_211120 \
                 INVBUF_$(vt)_$(corner)_nldm_220122 OA_$(vt)_$(corner)_nldm_211120 SIMPLE_$(vt)_$(corner)_nldm_211120, \
                 asap7sc7p5t_$(group).lib)))

flow-lib: $(addprefix $(FLOW_OUT)/lib/,$(FLOW_LIB_GZ))

$(FLOW_OUT)/lib/%.lib: $(FLOW_PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

flow-synth: $(FLOW_OUT)/synth.v
flow-floorplan: $(FLOW_OUT)/2_floorplan.odb
flow-pdn: $(FLOW_OUT)/3_pdn.odb
flow-scan: $(FLOW_OUT)/4_scan.odb
flow-place: $(FLOW_OUT)/5_place.odb
flow-repair: $(FLOW_OUT)/6_repair.odb
flow-cts: $(FLOW_OUT)/7_cts.odb
flow-groute: $(FLOW_OUT)/8_groute.odb
flow-route: $(FLOW_OUT)/8_route.odb
flow-eco: $(FLOW_OUT)/9_eco.odb
flow-final: $(FLOW_OUT)/final.odb

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a checksum file that is rewritten only when a sum differs.
FLOW_STAMPS := $(FLOW_OUT)/stamps

.PHONY: FORCE
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth     := $(FLOW_DESIGN) $(FLOW_RTL) flow/synth.tcl flow/wcb_icg_map.v
INPUTS_floorplan := $(FLOW_OUT)/synth.v flow/floorplan.tcl $(FLOW_SETUP) $(FLOW_SDC)
INPUTS_pdn       := $(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETUP)
INPUTS_scan      := $(FLOW_OUT)/3_pdn.odb flow/scan_swap.tcl $(FLOW_SETUP)
INPUTS_place     := $(FLOW_OUT)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETUP) $(FLOW_SDC)
INPUTS_repair    := $(FLOW_OUT)/5_place.odb flow/repair.tcl flow/fanout_copies.tcl $(FLOW_SETUP) $(FLOW_SDC)
INPUTS_cts       := $(FLOW_OUT)/6_repair.odb flow/cts.tcl flow/clock_leaves.tcl flow/clock_balance.tcl flow/fanout_copies.tcl \
                    $(FLOW_SETUP) $(FLOW_SDC)
INPUTS_groute    := $(FLOW_OUT)/7_cts.odb flow/groute.tcl flow/clock_balance.tcl flow/clock_slew.tcl $(FLOW_SETUP) \
                    constraints/wcb_func.sdc constraints/wcb_scan.sdc
INPUTS_route     := $(FLOW_OUT)/8_groute.odb flow/route.tcl $(FLOW_SETUP)
INPUTS_eco       := $(FLOW_OUT)/8_route.odb flow/eco.tcl flow/eco_skew.tcl flow/eco_fix.tcl flow/eco_fix_pick.tcl flow/eco_droute.tcl \
                    $(FLOW_SETUP) constraints/wcb_func.sdc constraints/wcb_scan.sdc $(FLOW_STAMPS)/eco_fix.setting
INPUTS_final     := $(FLOW_OUT)/9_eco.odb flow/final.tcl $(FLOW_SETUP) $(FLOW_SDC)

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_OUT)/synth.v
$(FLOW_STAMPS)/pdn.sum: $(FLOW_OUT)/2_floorplan.odb
$(FLOW_STAMPS)/scan.sum: $(FLOW_OUT)/3_pdn.odb
$(FLOW_STAMPS)/place.sum: $(FLOW_OUT)/4_scan.odb
$(FLOW_STAMPS)/repair.sum: $(FLOW_OUT)/5_place.odb
$(FLOW_STAMPS)/cts.sum: $(FLOW_OUT)/6_repair.odb
$(FLOW_STAMPS)/groute.sum: $(FLOW_OUT)/7_cts.odb
$(FLOW_STAMPS)/route.sum: $(FLOW_OUT)/8_groute.odb
$(FLOW_STAMPS)/eco.sum: $(FLOW_OUT)/8_route.odb $(FLOW_STAMPS)/eco_fix.setting

# The ECO setting is an input of its stage like a file.
$(FLOW_STAMPS)/eco_fix.setting: FORCE
	@mkdir -p $(@D)
	@echo "ECO_FIX=$(ECO_FIX)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_STAMPS)/final.sum: $(FLOW_OUT)/9_eco.odb

$(FLOW_OUT)/synth.v: $(FLOW_STAMPS)/synth.sum | flow-lib
	@mkdir -p $(FLOW_LOGS)
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -30 $(FLOW_LOGS)/1_synth.log; rm -f $@; exit 1)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(call flow_stage,flow/floorplan.tcl,2_floorplan)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_STAMPS)/pdn.sum
	$(call flow_stage,flow/pdn.tcl,3_pdn)

$(FLOW_OUT)/4_scan.odb: $(FLOW_STAMPS)/scan.sum
	$(call flow_stage,flow/scan_swap.tcl,4_scan)

# Global placement runs on one thread. Two placements of one database there
# wrote the same result, and took about 4 minutes, no longer than at 8 threads
# (runs/r08, section 7).
$(FLOW_OUT)/5_place.odb: $(FLOW_STAMPS)/place.sum
	$(call flow_stage_threads,flow/place.tcl,5_place,1)

$(FLOW_OUT)/6_repair.odb: $(FLOW_STAMPS)/repair.sum
	$(call flow_stage,flow/repair.tcl,6_repair)

$(FLOW_OUT)/7_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(call flow_stage,flow/cts.tcl,7_cts)

# Clock-pin slew is read on the global route's estimates at every corner and
# mode, in sessions of their own, before the detailed route starts.
$(FLOW_OUT)/8_groute.odb: $(FLOW_STAMPS)/groute.sum
	$(call flow_stage,flow/groute.tcl,8_groute)
	pids=""; \
	for session in slow_func fast_func typical_func slow_scan fast_scan typical_scan; do \
	  SLEW_CORNER=$${session%_*} SLEW_MODE=$${session#*_} openroad -threads 1 -no_init -no_splash -exit \
	    flow/clock_slew.tcl > $(FLOW_LOGS)/8_clock_slew_$$session.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -5 $(FLOW_LOGS)/8_clock_slew_*.log; rm -f $@; exit 1; fi

$(FLOW_OUT)/8_route.odb: $(FLOW_STAMPS)/route.sum
	$(call flow_stage,flow/route.tcl,8_route)

# The ECO repairs what the extracted parasitics still show, and passes the
# database on unchanged when nothing misses. It starts with up to four rounds
# of threshold swaps of clock-tree cells on the late branches of core_clk
# (flow/eco_skew.tcl), each picked in one session and applied in another; the
# fifth pick only reports. With ECO_FIX=1 it goes on with a
# buffer round: hold cells and copies of leaf drivers whose clock pins miss
# the slew limit, picked in one session for each hold corner and mode and
# applied with a detailed route of the changed nets. Where that route stops
# with DRT-1231 (a pin left without an access point), the pins are listed and
# the round starts again with their nets unrouted too, up to three attempts.
# Then up to two rounds of threshold swaps, each picked in one session and
# applied in another; the last pick only reports.
$(FLOW_OUT)/9_eco.odb: $(FLOW_STAMPS)/eco.sum | flow-lib
	@mkdir -p $(FLOW_LOGS)
	cp $(FLOW_OUT)/8_route.odb $(FLOW_OUT)/9_eco_work.odb
	rm -f $(FLOW_OUT)/eco_skew.spef
	for round in 1 2 3 4 5; do \
	  ECO_STEP=pick ECO_ROUND=$$round $(FLOW_OPENROAD) flow/eco_skew.tcl > $(FLOW_LOGS)/9_eco_skew_pick_$$round.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/9_eco_skew_pick_$$round.log; exit 1; }; \
	  if [ $$round -eq 5 ] || [ ! -s $(FLOW_OUT)/eco_skew_$$round.txt ]; then break; fi; \
	  ECO_STEP=apply ECO_ROUND=$$round $(FLOW_OPENROAD) flow/eco_skew.tcl > $(FLOW_LOGS)/9_eco_skew_apply_$$round.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/9_eco_skew_apply_$$round.log; exit 1; }; \
	done
	if [ "$(ECO_FIX)" = 1 ]; then \
	  for session in FF_func TT_func FF_scan TT_scan TT_clock; do \
	    ECO_CORNER=$${session%_*} ECO_MODE=$${session#*_} $(FLOW_OPENROAD) flow/eco_fix_pick.tcl \
	      > $(FLOW_LOGS)/9_eco_fix_pick_$$session.log 2>&1 || { tail -30 $(FLOW_LOGS)/9_eco_fix_pick_$$session.log; exit 1; }; \
	  done; \
	  rm -f $(FLOW_OUT)/eco_fix_access.txt $(FLOW_OUT)/9_eco_fix_groute.odb; \
	  $(FLOW_OPENROAD) flow/eco_fix.tcl > $(FLOW_LOGS)/9_eco_fix.log 2>&1 || { tail -30 $(FLOW_LOGS)/9_eco_fix.log; exit 1; }; \
	  if [ -s $(FLOW_OUT)/9_eco_fix_groute.odb ]; then \
	    for attempt in 1 2 3 4; do \
	      if [ $$attempt -eq 4 ]; then echo "ECO fix route: DRT-1231 after three attempts"; exit 1; fi; \
	      ECO_REVISION=base ECO_ROUTE_IN=9_eco_fix_groute.odb ECO_ROUTE_OUT=9_eco_work.odb ECO_ACCESS=$(FLOW_OUT)/eco_fix_access.txt \
	        $(FLOW_OPENROAD) flow/eco_droute.tcl > $(FLOW_LOGS)/9_eco_fix_route_$$attempt.log 2>&1 && break; \
	      sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/9_eco_fix_route_$$attempt.log \
	        > $(FLOW_OUT)/eco_fix_access.new; \
	      if [ ! -s $(FLOW_OUT)/eco_fix_access.new ]; then tail -30 $(FLOW_LOGS)/9_eco_fix_route_$$attempt.log; exit 1; fi; \
	      cat $(FLOW_OUT)/eco_fix_access.new >> $(FLOW_OUT)/eco_fix_access.txt; \
	    done; \
	  fi; \
	fi
	for round in 1 2 3; do \
	  ECO_STEP=pick ECO_ROUND=$$round $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/9_eco_pick_$$round.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/9_eco_pick_$$round.log; exit 1; }; \
	  if [ $$round -eq 3 ] || [ ! -s $(FLOW_OUT)/eco_picks_$$round.txt ]; then break; fi; \
	  ECO_STEP=apply ECO_ROUND=$$round $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/9_eco_apply_$$round.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/9_eco_apply_$$round.log; exit 1; }; \
	done
	mv $(FLOW_OUT)/9_eco_work.odb $@

$(FLOW_OUT)/final.odb: $(FLOW_STAMPS)/final.sum
	$(call flow_stage,flow/final.tcl,10_final)

flow-clean:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/synth.v $(FLOW_OUT)/reports $(FLOW_LOGS) $(FLOW_STAMPS)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: flow-image
IMAGE_ODB ?= $(FLOW_OUT)/final.odb
export IMAGE_ODB

# The README's picture is this run's image, cut to 400 pixels wide.
flow-image: $(IMAGE_ODB)
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/image.tcl > $(FLOW_LOGS)/image.log 2>&1 \
	  || (tail -30 $(FLOW_LOGS)/image.log; exit 1)
	convert $(FLOW_OUT)/reports/layout.png -resize 400x -colors 64 doc/images/layout.png

# ------------------------------------------------------------------------------
# Stream out
# ------------------------------------------------------------------------------

FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef \
             $(FLOW_PLATFORM)/lef/fakeregfile_32x46.lef
FLOW_GDS  := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: flow-gds
flow-gds: $(FLOW_OUT)/final.gds

# The register files have no layout, so their cells stay empty in the stream.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(FLOW_OUT)/klayout.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_OUT) > $(FLOW_LOGS)/11_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=wcb \
	  -rd in_def=$(FLOW_OUT)/final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_LOGS)/11_gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/11_gds.log; rm -f $@; exit 1)
