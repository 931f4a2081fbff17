# ==============================================================================
# checks.mk  Own sign-off checks and their negative cases
# ==============================================================================

CHECKS_MK      := $(lastword $(MAKEFILE_LIST))
CHECKS_OUT     ?= build/checks
CHECKS_NEG     := $(CHECKS_OUT)/negative
CHECK_THREADS  ?= 4
CHECK_OPENROAD  = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit

# Inputs, final by default. For earlier databases, for example:
#   make check-scan-shift SCAN_NETLIST=build/checks/6_repair.v
#   make check-clock-tree TREE_ODB=build/flow/7_cts.odb
SCAN_NETLIST   ?= build/flow/final.v
SCAN_CHAINS    ?= build/flow/reports/scan_chains.txt
TREE_ODB       ?= build/flow/final.odb
VT_ODB         ?= build/flow/final.odb
POWER_NETLIST  ?= build/flow/final.v
POWER_ODB      ?= build/flow/final.odb

export CHECKS_OUT CHECK_THREADS SCAN_NETLIST SCAN_CHAINS TREE_ODB VT_ODB POWER_NETLIST POWER_ODB

.PHONY: own-checks own-checks-negative check-scan-shift check-xcheck check-clock-tree check-vt-mix check-idle-power
.PHONY: check-scan-shift-negative check-xcheck-negative check-clock-tree-negative check-vt-mix-negative
.PHONY: check-idle-power-negative check-reset-bypass check-reset-bypass-negative

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; \
	for check in scan-shift xcheck clock-tree vt-mix idle-power reset-bypass; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

check-scan-shift: $(filter $(CHECKS_OUT)/%,$(SCAN_NETLIST))
	python3 scripts/scan_shift.py

check-xcheck:
	python3 scripts/xcheck.py

check-clock-tree:
	python3 scripts/clock_tree.py

check-vt-mix:
	python3 scripts/vt_mix.py

check-idle-power: $(filter $(CHECKS_OUT)/%,$(POWER_NETLIST))
	python3 scripts/idle_power.py

check-reset-bypass:
	python3 scripts/reset_bypass.py

# Netlist of an earlier database, for development runs
$(CHECKS_OUT)/%.v: build/flow/%.odb
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECKS_OUT)/$*.netlist.log 2>&1 \
	  || (tail -20 $(CHECKS_OUT)/$*.netlist.log; rm -f $@; exit 1)

# ------------------------------------------------------------------------------
# Negative cases
# ------------------------------------------------------------------------------

# Run a check on a bad input: it must exit non-zero with a FAIL line for each
# item named. $(call expect_fail,log,items,command)
define expect_fail
	@mkdir -p $(CHECKS_NEG)
	$(3) > $(1) 2>&1; status=$$?; cat $(1); \
	if [ $$status -eq 0 ]; then echo "NEGATIVE FAIL: the check passed on a bad input"; exit 1; fi; \
	for item in $(2); do \
	  grep -q "^FAIL  $$item " $(1) || { echo "NEGATIVE FAIL: no FAIL line for $$item"; exit 1; }; \
	done; \
	echo "NEGATIVE PASS: failed as expected on$(foreach item,$(2), $(item))"
endef

own-checks-negative:
	@failed=""; \
	for check in scan-shift xcheck clock-tree vt-mix idle-power reset-bypass; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) check-$$check-negative || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "negative cases not shown:$$failed"; exit 1; fi; \
	echo "every own check failed on its bad input"

check-scan-shift-negative: $(filter $(CHECKS_OUT)/%,$(SCAN_NETLIST))
	@mkdir -p $(CHECKS_NEG)
	python3 tests/cases/scan_shift_negative.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_NEG)/scan_shift.v
	$(call expect_fail,$(CHECKS_NEG)/scan_shift.log,chain_3 scan_flops, \
	  CHECKS_OUT=$(CHECKS_NEG)/scan_shift SCAN_NETLIST=$(CHECKS_NEG)/scan_shift.v python3 scripts/scan_shift.py)

check-xcheck-negative:
	@mkdir -p $(CHECKS_NEG)
	$(call expect_fail,$(CHECKS_NEG)/xcheck.log,tl_flush_done, \
	  files=$$(tests/cases/xcheck_negative.sh $(CHECKS_NEG)/xcheck_rtl) && \
	  CHECKS_OUT=$(CHECKS_NEG)/xcheck XCHECK_FILES="$$files" python3 scripts/xcheck.py)

# The moved flops change the nets, so the bad database is timed with estimated
# parasitics instead of the final SPEF.
check-clock-tree-negative:
	@mkdir -p $(CHECKS_NEG)
	TREE_ODB=$(TREE_ODB) NEGATIVE_ODB=$(CHECKS_NEG)/clock_tree.odb $(CHECK_OPENROAD) tests/cases/clock_tree_negative.tcl \
	  > $(CHECKS_NEG)/clock_tree_case.log 2>&1 || (tail -20 $(CHECKS_NEG)/clock_tree_case.log; exit 1)
	$(call expect_fail,$(CHECKS_NEG)/clock_tree.log,gated_flops skew_func_slow, \
	  CHECKS_OUT=$(CHECKS_NEG)/clock_tree TREE_ODB=$(CHECKS_NEG)/clock_tree.odb TREE_SPEF= python3 scripts/clock_tree.py)

check-vt-mix-negative:
	@mkdir -p $(CHECKS_NEG)
	VT_ODB=$(VT_ODB) NEGATIVE_ODB=$(CHECKS_NEG)/vt_mix.odb $(CHECK_OPENROAD) tests/cases/vt_mix_negative.tcl \
	  > $(CHECKS_NEG)/vt_mix_case.log 2>&1 || (tail -20 $(CHECKS_NEG)/vt_mix_case.log; exit 1)
	$(call expect_fail,$(CHECKS_NEG)/vt_mix.log,slvt_share, \
	  CHECKS_OUT=$(CHECKS_NEG)/vt_mix VT_ODB=$(CHECKS_NEG)/vt_mix.odb python3 scripts/vt_mix.py)

check-idle-power-negative: $(filter $(CHECKS_OUT)/%,$(POWER_NETLIST))
	@mkdir -p $(CHECKS_NEG)
	python3 tests/cases/idle_power_negative.py $(POWER_NETLIST) $(CHECKS_NEG)/idle_power.v
	$(call expect_fail,$(CHECKS_NEG)/idle_power.log,gate_workload, \
	  CHECKS_OUT=$(CHECKS_NEG)/idle_power POWER_NETLIST=$(CHECKS_NEG)/idle_power.v python3 scripts/idle_power.py)

check-reset-bypass-negative:
	@mkdir -p $(CHECKS_NEG)
	$(call expect_fail,$(CHECKS_NEG)/reset_bypass.log,scan_bypass, \
	  tests/cases/reset_bypass_negative.sh $(CHECKS_NEG)/rst_sync_bad.sv && \
	  CHECKS_OUT=$(CHECKS_NEG)/reset_bypass BYPASS_RTL=$(CHECKS_NEG)/rst_sync_bad.sv python3 scripts/reset_bypass.py)
