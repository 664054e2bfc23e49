# ============================================================================
# eco.mk: ECO revision's RTL and function runs
# ============================================================================

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIR     := build/eco

.PHONY: eco-rtl eco-rtl-bad eco-function test-eco

eco-rtl: $(ECO_DIR)/rtl/.patched

# The base RTL stays as frozen. The ECO revision is a copy of it with the
# patches applied in order, and a patch that does not apply stops the build.
$(ECO_DIR)/rtl/.patched: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(ECO_DIR) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < "$$file" \
	    || { echo "$$file does not apply to rtl/"; exit 1; }; \
	done
	touch $@

# The bad case is the patch with one context line changed, as after an edit
# of the base RTL; a build that takes it is the error.
eco-rtl-bad:
	if $(MAKE) --no-print-directory ECO_DIR=build/eco_bad \
	     ECO_PATCHES=tests/cases/eco_patch_stale.patch build/eco_bad/rtl/.patched; then \
	  echo "a stale ECO patch was applied"; exit 1; fi
	echo "the stale ECO patch was refused, as it must be"

eco-function: $(ECO_DIR)/rtl/.patched
	signoff run signoff/sched_top_eco.toml --only lock,design,bench,mutants,coverage \
	  -j $(SIGNOFF_THREADS) --out build/signoff/top_eco_function
	signoff run signoff/sched_slice_eco.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_THREADS) --out build/signoff/slice_eco_function

# CI runs the ECO revision's bench at the top, which holds the four slices.
test-eco: $(ECO_DIR)/rtl/.patched eco-rtl-bad
	signoff run signoff/sched_top_eco.toml --only lock,design,bench \
	  -j $(SIGNOFF_THREADS) --out build/signoff/top_eco_bench
