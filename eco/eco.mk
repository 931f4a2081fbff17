# ==============================================================================
# eco.mk  Patched copies of the late changes and their bench runs
# ==============================================================================

.PHONY: eco-trees eco-bench eco-check
.PHONY: eco-tree-base eco-tree-eco1 eco-tree-eco2
.PHONY: eco-bench-base eco-bench-eco1 eco-bench-eco2
.PHONY: eco-flow eco-flow-eco1 eco-flow-eco2 eco-scan-eco1 eco-scan-eco2

ECO_ROOT    := build/eco
ECO_THREADS ?= 4

# The buffer round's pick sessions of a revision: no clock session, since a
# late change keeps the clock tree.
ECO_FIX_SESSIONS := FF_func TT_func FF_scan TT_scan

# Revision chain: base, then eco1 on base, then eco2 on eco1.
ECO_CHAIN_base :=
ECO_CHAIN_eco1 := eco1
ECO_CHAIN_eco2 := eco1 eco2

eco-trees: eco-tree-base eco-tree-eco1 eco-tree-eco2

eco-bench: eco-bench-base eco-bench-eco1 eco-bench-eco2

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------

# The copy takes the tracked files as they stand in the work tree, so the
# frozen rtl/, tb/ and model/ are never touched in place.
eco-tree-base eco-tree-eco1 eco-tree-eco2: eco-tree-%:
	rm -rf $(ECO_ROOT)/$*
	mkdir -p $(ECO_ROOT)/$*
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_ROOT)/$*
	for change in $(ECO_CHAIN_$*); do \
	  patch -p1 -s -d $(ECO_ROOT)/$* < eco/$$change.patch || exit 1; \
	done

# Each patch must apply to the work tree as it is now, eco2 after eco1.
eco-check: eco-tree-eco1
	patch -p1 --dry-run < eco/eco1.patch
	patch -p1 --dry-run -d $(ECO_ROOT)/eco1 < eco/eco2.patch

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

# The copy is judged from its own root, where no lock folder lies beside it,
# so the lock check reports N/A there.
eco-bench-base eco-bench-eco1 eco-bench-eco2: eco-bench-%: eco-tree-%
	cd $(ECO_ROOT)/$* && signoff run signoff/wcb.toml --only lock,design,bench -j $(ECO_THREADS) \
	  --out $(abspath $(ECO_ROOT))/bench-$*

# ------------------------------------------------------------------------------
# Scripted changes on the routed database
# ------------------------------------------------------------------------------

# Each revision folder build/eco/REV-flow holds the file set of the base flow:
# synth.v of the patched RTL, 9_eco_groute.odb from flow/eco_edits.tcl,
# 9_eco.odb from the detailed route (ECO_ROUTE below), and final.odb, final.def, final.v,
# final.spef and final.gds from the flow's own final stage and stream out.
# Each change starts from the final database of the revision before it, and
# its chain report.
ECO_START_eco1  := $(FLOW_OUT)/final.odb
ECO_CHAINS_eco1 := $(FLOW_OUT)/reports/scan_chains.txt
ECO_START_eco2  := $(ECO_ROOT)/eco1-flow/final.odb
ECO_CHAINS_eco2 := $(ECO_ROOT)/eco1-flow/reports/scan_chains.txt
ECO_INPUTS      := flow/eco_edits.tcl flow/eco_cones.py flow/eco_droute.tcl flow/eco_access.tcl flow/eco_lroute.tcl \
                   flow/eco_route.sh flow/eco_hold.tcl flow/eco_restore.tcl flow/eco_wire.tcl flow/eco_fix_pick.tcl \
                   flow/eco_fix.tcl flow/eco.tcl flow/final.tcl scripts/def_net_diff.py $(FLOW_SETUP)

# The detailed route of a change. ECO_ROUTE=whole (the default) is
# flow/eco_droute.tcl, whose first passes rip up and route every net of the
# die, followed after the change's last route by flow/eco_restore.tcl: each
# clock net that the route rewired gets the start's wiring back, the nets
# that the router's checker then names against it lose their wires, and
# flow/eco_route.sh routes those with every other routed net held
# (runs/r20). ECO_ROUTE=hold runs flow/eco_access.tcl and then
# flow/eco_route.sh on the change's whole route, holding every routed net of
# the start, clock tree included, as fixed special wiring and releasing the
# held nets that markers name; it is not the default, since on eco1 its
# releases, most of them for corner spacing that the router does not judge
# against held wires, reached more nets and clock nets than the whole route
# rewires (runs/r19, section 3). Either way the result is judged by the
# clock hold below.
ECO_ROUTE ?= whole

# The start's DEF, against which the result's clock wiring is judged, and
# the LEF files that give the cells' outlines for the distances of the
# rewired-net report
ECO_START_DEF_eco1 := $(FLOW_OUT)/final.def
ECO_START_DEF_eco2 := $(ECO_ROOT)/eco1-flow/final.def
ECO_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
              fakeregfile_64x64 fakeregfile_32x46,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

eco-flow: eco-flow-eco2

eco-flow-eco1: $(ECO_ROOT)/eco1-flow/final.gds
eco-flow-eco2: eco-flow-eco1 $(ECO_ROOT)/eco2-flow/final.gds

# Eco2 follows eco1's database, not its stream: the stream out below runs
# flow-gds on eco2's folder, where a prerequisite on eco1's GDS would rebuild
# eco1 with eco2's folder as FLOW_OUT.
$(ECO_ROOT)/eco2-flow/final.gds: $(ECO_ROOT)/eco1-flow/final.odb

# Eco1's database is written by the recipe of eco1's GDS below. Without this
# rule, make in an empty build folder stops at once with "No rule to make
# target build/eco/eco1-flow/final.odb" (run Q8), and eco2 is never built.
$(ECO_ROOT)/eco1-flow/final.odb: $(ECO_ROOT)/eco1-flow/final.gds ;

# The patched copy synthesizes itself into the revision folder. The design
# file handed to sign-off names the copy's files. Where the detailed route
# stops with DRT-1231 on pins that no edit touched, their nets lose their
# wires too and the route starts again from the same global route, up to
# three attempts. The flow's buffer round then puts a hold cell ahead of each
# register input under 3 ps of hold on the extracted parasitics (in eco2 on
# Q6's base a new flop read -0.1 ps at FF there, after 10 ps or more on
# placement parasitics), with no clock pick, since the tree is frozen; and
# the threshold swaps repair what is still missing, leaving every wire.
# After the last route, flow/eco_restore.tcl puts back the start's wiring
# on each clock net that the whole route rewired, and the held route routes
# the nets that the router's checker names against it (ECO_ROUTE above).
# Before the stream out, scripts/def_net_diff.py lists every net whose wiring
# changed against the start, with its distance from the nearest changed cell
# (reports/eco_rewired.txt), and stops the recipe if a clock net that the
# change did not connect was rewired without a listed release (the restore's
# and the held route's lists, reports/eco_clock_release.txt).
$(ECO_ROOT)/%-flow/final.gds: $(ECO_INPUTS) eco/%.patch
	$(MAKE) eco-tree-$*
	@mkdir -p $(ECO_ROOT)/$*-flow/logs $(ECO_ROOT)/$*-flow/reports
	rm -f $(ECO_ROOT)/$*-flow/reports/9_eco*_clock_release.txt $(ECO_ROOT)/$*-flow/reports/9_eco*_held.txt \
	  $(ECO_ROOT)/$*-flow/reports/eco_clock_release.txt $(ECO_ROOT)/$*-flow/9_eco*_attempt.odb \
	  $(ECO_ROOT)/$*-flow/9_eco_restore.odb $(ECO_ROOT)/$*-flow/9_eco_restored.odb $(ECO_ROOT)/$*-flow/eco_restore_access.txt
	$(MAKE) -C $(ECO_ROOT)/$* flow-synth FLOW_OUT=$(abspath $(ECO_ROOT))/$*-flow
	python3 -c 'import json, sys; root = sys.argv[2]; d = json.load(open(root + "/design.json")); \
	  fix = lambda p: root + "/" + p; d["files"] = [fix(p) for p in d["files"]]; d["inc"] = [fix(p) for p in d["inc"]]; \
	  d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; d["spec"] = fix(d["spec"]); d["model"] = fix(d["model"]); \
	  d["flow"]["sdc"] = [fix(p) for p in d["flow"]["sdc"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(ECO_ROOT)/$*-flow/design.json $(ECO_ROOT)/$*
	FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_REVISION=$* \
	  ECO_START=$(ECO_START_$*) ECO_CHAINS=$(ECO_CHAINS_$*) ECO_NETLIST=$(ECO_ROOT)/$*-flow/synth.v \
	  openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_edits.tcl \
	  > $(ECO_ROOT)/$*-flow/logs/9_eco_edits.log 2>&1 || (tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_edits.log; exit 1)
	rm -f $(ECO_ROOT)/$*-flow/eco_access.txt
	if [ "$(ECO_ROUTE)" = hold ]; then \
	  FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib \
	    openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_access.tcl \
	    > $(ECO_ROOT)/$*-flow/logs/9_eco_access.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_access.log; exit 1; }; \
	  flow/eco_route.sh $(ECO_ROOT)/$*-flow $(ECO_ROOT)/$*-flow/lib $* $(ECO_THREADS) 9_eco_groute.odb 9_eco.odb \
	    $(ECO_ROOT)/$*-flow/logs/9_eco_route $(ECO_ROOT)/$*-flow/eco_access.txt || exit 1; \
	else \
	  for attempt in 1 2 3 4; do \
	    if [ $$attempt -eq 4 ]; then echo "ECO route: DRT-1231 after three attempts"; exit 1; fi; \
	    FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_REVISION=$* ECO_ACCESS=$(ECO_ROOT)/$*-flow/eco_access.txt \
	      openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_droute.tcl \
	      > $(ECO_ROOT)/$*-flow/logs/9_eco_route_$$attempt.log 2>&1 && break; \
	    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_ROOT)/$*-flow/logs/9_eco_route_$$attempt.log \
	      > $(ECO_ROOT)/$*-flow/eco_access.new; \
	    if [ ! -s $(ECO_ROOT)/$*-flow/eco_access.new ]; then tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_route_$$attempt.log; exit 1; fi; \
	    cat $(ECO_ROOT)/$*-flow/eco_access.new >> $(ECO_ROOT)/$*-flow/eco_access.txt; \
	  done; \
	fi
	cp $(ECO_ROOT)/$*-flow/9_eco.odb $(ECO_ROOT)/$*-flow/9_eco_work.odb
	for session in $(ECO_FIX_SESSIONS); do \
	  FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_CORNER=$${session%_*} ECO_MODE=$${session#*_} \
	    openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_fix_pick.tcl \
	    > $(ECO_ROOT)/$*-flow/logs/9_eco_fix_pick_$$session.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_fix_pick_$$session.log; exit 1; }; \
	done
	rm -f $(ECO_ROOT)/$*-flow/eco_fix_access.txt $(ECO_ROOT)/$*-flow/9_eco_fix_groute.odb
	FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_REVISION=$* ECO_FIX_SESSIONS="$(ECO_FIX_SESSIONS)" \
	  openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_fix.tcl \
	  > $(ECO_ROOT)/$*-flow/logs/9_eco_fix.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_fix.log; exit 1; }
	if [ -s $(ECO_ROOT)/$*-flow/9_eco_fix_groute.odb ] && [ "$(ECO_ROUTE)" = hold ]; then \
	  FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_ROUTE_IN=9_eco_fix_groute.odb \
	    openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_access.tcl \
	    > $(ECO_ROOT)/$*-flow/logs/9_eco_fix_access.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_fix_access.log; exit 1; }; \
	  flow/eco_route.sh $(ECO_ROOT)/$*-flow $(ECO_ROOT)/$*-flow/lib $* $(ECO_THREADS) 9_eco_fix_groute.odb 9_eco_work.odb \
	    $(ECO_ROOT)/$*-flow/logs/9_eco_fix_route $(ECO_ROOT)/$*-flow/eco_fix_access.txt || exit 1; \
	elif [ -s $(ECO_ROOT)/$*-flow/9_eco_fix_groute.odb ]; then \
	  for attempt in 1 2 3 4; do \
	    if [ $$attempt -eq 4 ]; then echo "ECO fix route: DRT-1231 after three attempts"; exit 1; fi; \
	    FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_REVISION=$* ECO_ROUTE_IN=9_eco_fix_groute.odb \
	      ECO_ROUTE_OUT=9_eco_work.odb ECO_ACCESS=$(ECO_ROOT)/$*-flow/eco_fix_access.txt \
	      openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_droute.tcl \
	      > $(ECO_ROOT)/$*-flow/logs/9_eco_fix_route_$$attempt.log 2>&1 && break; \
	    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_ROOT)/$*-flow/logs/9_eco_fix_route_$$attempt.log \
	      > $(ECO_ROOT)/$*-flow/eco_fix_access.new; \
	    if [ ! -s $(ECO_ROOT)/$*-flow/eco_fix_access.new ]; then tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_fix_route_$$attempt.log; exit 1; fi; \
	    cat $(ECO_ROOT)/$*-flow/eco_fix_access.new >> $(ECO_ROOT)/$*-flow/eco_fix_access.txt; \
	  done; \
	fi
	if [ "$(ECO_ROUTE)" = whole ]; then \
	  FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_REVISION=$* ECO_START_DEF=$(ECO_START_DEF_$*) \
	    ECO_ROUTE_IN=9_eco_work.odb openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_restore.tcl \
	    > $(ECO_ROOT)/$*-flow/logs/9_eco_restore.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_restore.log; exit 1; }; \
	fi
	if [ -s $(ECO_ROOT)/$*-flow/9_eco_restore.odb ]; then \
	  FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_ROUTE_IN=9_eco_restore.odb \
	    openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco_access.tcl \
	    > $(ECO_ROOT)/$*-flow/logs/9_eco_restore_access.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_restore_access.log; exit 1; }; \
	  flow/eco_route.sh $(ECO_ROOT)/$*-flow $(ECO_ROOT)/$*-flow/lib $* $(ECO_THREADS) 9_eco_restore.odb 9_eco_restored.odb \
	    $(ECO_ROOT)/$*-flow/logs/9_eco_restore_route $(ECO_ROOT)/$*-flow/eco_restore_access.txt || exit 1; \
	  mv $(ECO_ROOT)/$*-flow/9_eco_restored.odb $(ECO_ROOT)/$*-flow/9_eco_work.odb; \
	fi
	for round in 1 2 3; do \
	  FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_STEP=pick ECO_ROUND=$$round \
	    openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco.tcl \
	    > $(ECO_ROOT)/$*-flow/logs/9_eco_pick_$$round.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_pick_$$round.log; exit 1; }; \
	  if [ $$round -eq 3 ] || [ ! -s $(ECO_ROOT)/$*-flow/eco_picks_$$round.txt ]; then break; fi; \
	  FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib ECO_STEP=apply ECO_ROUND=$$round \
	    openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/eco.tcl \
	    > $(ECO_ROOT)/$*-flow/logs/9_eco_apply_$$round.log 2>&1 || { tail -30 $(ECO_ROOT)/$*-flow/logs/9_eco_apply_$$round.log; exit 1; }; \
	done
	mv $(ECO_ROOT)/$*-flow/9_eco_work.odb $(ECO_ROOT)/$*-flow/9_eco.odb
	FLOW_OUT=$(ECO_ROOT)/$*-flow FLOW_LIB=$(ECO_ROOT)/$*-flow/lib \
	  openroad -threads $(ECO_THREADS) -no_init -no_splash -exit flow/final.tcl \
	  > $(ECO_ROOT)/$*-flow/logs/10_final.log 2>&1 || (tail -30 $(ECO_ROOT)/$*-flow/logs/10_final.log; exit 1)
	cat $(ECO_ROOT)/$*-flow/reports/9_eco*_clock_release.txt > $(ECO_ROOT)/$*-flow/reports/eco_clock_release.txt
	python3 scripts/def_net_diff.py $(ECO_START_DEF_$*) $(ECO_ROOT)/$*-flow/final.def $(ECO_LEFS) \
	  --clock-held $(ECO_ROOT)/$*-flow/reports/eco_clock_release.txt > $(ECO_ROOT)/$*-flow/reports/eco_rewired.txt \
	  || { cat $(ECO_ROOT)/$*-flow/reports/eco_rewired.txt; exit 1; }
	sed -n 3p $(ECO_ROOT)/$*-flow/reports/eco_rewired.txt
	tail -1 $(ECO_ROOT)/$*-flow/reports/eco_rewired.txt
	rm -f $@
	$(MAKE) flow-gds FLOW_OUT=$(ECO_ROOT)/$*-flow -o $(ECO_ROOT)/$*-flow/final.odb

# The own scan-shift check on a revision's netlist and chain report
eco-scan-eco1 eco-scan-eco2: eco-scan-%: $(ECO_ROOT)/%-flow/final.gds
	$(MAKE) -f scripts/checks.mk check-scan-shift CHECKS_OUT=$(ECO_ROOT)/$*-flow/checks \
	  SCAN_NETLIST=$(ECO_ROOT)/$*-flow/final.v SCAN_CHAINS=$(ECO_ROOT)/$*-flow/reports/scan_chains.txt

# The own checks on a revision: run from its patched copy (its RTL and bench),
# on its flow folder's netlist, database, parasitics and chain report.
.PHONY: own-checks-eco1 own-checks-eco2 signoff-run-eco1 signoff-run-eco2
own-checks-eco1 own-checks-eco2: own-checks-%: $(ECO_ROOT)/%-flow/final.gds
	$(MAKE) -C $(ECO_ROOT)/$* -f scripts/checks.mk own-checks \
	  CHECKS_OUT=$(abspath $(ECO_ROOT))/$*-flow/checks FLOW_OUT=$(abspath $(ECO_ROOT))/$*-flow \
	  FLOW_LIB=$(abspath $(ECO_ROOT))/$*-flow/lib SCAN_NETLIST=$(abspath $(ECO_ROOT))/$*-flow/final.v \
	  SCAN_CHAINS=$(abspath $(ECO_ROOT))/$*-flow/reports/scan_chains.txt TREE_ODB=$(abspath $(ECO_ROOT))/$*-flow/final.odb \
	  VT_ODB=$(abspath $(ECO_ROOT))/$*-flow/final.odb POWER_NETLIST=$(abspath $(ECO_ROOT))/$*-flow/final.v \
	  POWER_ODB=$(abspath $(ECO_ROOT))/$*-flow/final.odb
