# ==============================================================================
# eco.mk  Patched copies of the late changes and their bench runs
# ==============================================================================

.PHONY: eco-trees eco-bench eco-check
.PHONY: eco-tree-base eco-tree-eco1 eco-tree-eco2
.PHONY: eco-bench-base eco-bench-eco1 eco-bench-eco2

ECO_ROOT    := build/eco
ECO_THREADS ?= 4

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
