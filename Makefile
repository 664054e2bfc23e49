# ============================================================================
# Makefile: slice and top flow from synthesis to hand-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

THREADS     := 8
export THREADS

OPENROAD        := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_sched_slice := rtl/sched_sizes.sv rtl/sched_slice.sv $(sort $(wildcard rtl/slice_*.sv)) \
                   rtl/sram_256x32.sv rtl/regfile_128x64.sv rtl/clock_gate.sv
RTL_sched_top   := rtl/sched_top.sv $(sort $(wildcard rtl/top_*.sv)) \
                   rtl/sram_256x128.sv rtl/sync_2ff.sv $(RTL_sched_slice)

SLICE_VIEWS := build/sched_slice/sched_slice.lef \
               build/sched_slice/sched_slice_SS.lib \
               build/sched_slice/sched_slice_FF.lib \
               build/sched_slice/sched_slice_TT.lib

# The top reads the slice's views from its floorplan on.
VIEWS_sched_slice :=
VIEWS_sched_top   := $(SLICE_VIEWS)

settings = flow/config/platform.tcl flow/config/$(1).tcl
SETTINGS = $(call settings,$*)

# ----------------------------------------------------------------------------
# Stage signatures
# ----------------------------------------------------------------------------

# A stage reruns when the signature of its inputs differs from the one that
# its outputs were built from: the contents of its files, the settings that
# its scripts name, the tool versions and the thread count. The date of a
# file never decides. The + prefix makes the signatures under make -n too.
STAMP := python3 scripts/stage_stamp.py

# stamp(outputs, tools, settings files, values)
define stamp
+@$(STAMP) $@ --outputs $(1) --tools $(2) --settings $(3) --values $(4) --inputs $(filter-out FORCE,$^)
endef

stamp_done = cp $< $(<:.sig=.built)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

build/%/1_synth.v: build/%/stamps/1_synth.sig
	mkdir -p $(@D)/reports $(@D)/logs
	LEVEL=$* RTL_FILES="$(RTL_$*)" yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl
	grep -E '^ +[0-9]+ .* cells$$' $(@D)/reports/synth_stat.txt | tail -1
	$(stamp_done)

build/%/stamps/1_synth.sig: $$(RTL_$$*) flow/synth.tcl FORCE
	$(call stamp,build/$*/1_synth.v,yosys,$(SETTINGS))

build/%/2_floorplan.odb: build/%/stamps/2_floorplan.sig
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/2_1_outline.log flow/floorplan.tcl
	LEVEL=$* $(OPENROAD_PYTHON) -log $(@D)/logs/2_2_macros_pins.log flow/$*_floorplan.py
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/2_3_tapcell.log flow/tapcell.tcl
	$(stamp_done)

build/%/stamps/2_floorplan.sig: build/%/1_synth.v flow/common.tcl flow/floorplan.tcl flow/$$*_floorplan.py \
                                flow/floorplan_tools.py flow/tapcell.tcl $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/2_floorplan.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/3_pdn.odb: build/%/stamps/3_pdn.sig
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/3_pdn.log flow/pdn.tcl
	$(stamp_done)

build/%/stamps/3_pdn.sig: build/%/2_floorplan.odb flow/common.tcl flow/pdn.tcl $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/3_pdn.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/4_1_global_place.odb: build/%/stamps/4_1_global_place.sig
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/4_1_global_place.log flow/global_place.tcl
	$(stamp_done)

build/%/stamps/4_1_global_place.sig: build/%/3_pdn.odb flow/common.tcl flow/global_place.tcl \
                                     constraints/$$*.func.sdc $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/4_1_global_place.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/4_2_scan_chains.odb: build/%/stamps/4_2_scan_chains.sig
	LEVEL=$* $(OPENROAD_PYTHON) -log $(@D)/logs/4_2_scan_chains.log flow/scan_chains.py
	$(stamp_done)

build/%/stamps/4_2_scan_chains.sig: build/%/4_1_global_place.odb flow/common.tcl flow/scan_chains.py \
                                    $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/4_2_scan_chains.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/4_place.odb: build/%/stamps/4_place.sig
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/4_3_place.log flow/place.tcl
	$(stamp_done)

build/%/stamps/4_place.sig: build/%/4_2_scan_chains.odb flow/common.tcl flow/place.tcl \
                            constraints/$$*.func.sdc $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/4_place.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Timing views and abstracts
# ----------------------------------------------------------------------------

# The slice's views come from its routed database. VIEW_STAGE=4_place takes
# them from the placed slice with placement parasitics, to start the top
# before the slice is routed; such views are never handed off or signed off.
VIEW_STAGE := 6_final

# level_views(level, database stage): Liberty by corner, and the abstract,
# which the slow-corner session writes too
define level_views
build/$(1)/$(1)_SS.lib build/$(1)/$(1).lef &: build/$(1)/stamps/views_SS.sig
	LEVEL=$(1) CORNER=SS VIEW_STAGE=$(2) SDC_FILE=constraints/$(1).func.sdc \
	  $$(OPENROAD) -log build/$(1)/logs/5_views_SS.log flow/write_views.tcl
	$$(stamp_done)

build/$(1)/$(1)_%.lib: build/$(1)/stamps/views_%.sig
	LEVEL=$(1) CORNER=$$* VIEW_STAGE=$(2) SDC_FILE=constraints/$(1).func.sdc \
	  $$(OPENROAD) -log build/$(1)/logs/5_views_$$*.log flow/write_views.tcl
	$$(stamp_done)

build/$(1)/stamps/views_%.sig: build/$(1)/$(2).odb $(if $(filter 6_final,$(2)),build/$(1)/6_final_%.spef) \
                               flow/common.tcl flow/write_views.tcl constraints/$(1).func.sdc \
                               $(VIEWS_$(1)) FORCE
	$$(call stamp,$$(call view_files,$(1),$$*),openroad,$$(call settings,$(1)),THREADS=$$(THREADS) VIEW_STAGE=$(2))
endef

view_files = build/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),build/$(1)/$(1).lef)

$(eval $(call level_views,sched_slice,$(VIEW_STAGE)))
$(eval $(call level_views,sched_top,6_final))

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-views \
        top-synth top-floorplan top-pdn top-place \
        check-floorplan check-floorplan-top check-floorplan-global check-floorplan-bad \
        clean-slice clean-top

slice-synth:     build/sched_slice/1_synth.v
slice-floorplan: build/sched_slice/2_floorplan.odb
slice-pdn:       build/sched_slice/3_pdn.odb
slice-place:     build/sched_slice/4_place.odb
slice-views:     $(SLICE_VIEWS)

top-synth:       build/sched_top/1_synth.v
top-floorplan:   build/sched_top/2_floorplan.odb
top-pdn:         build/sched_top/3_pdn.odb
top-place:       build/sched_top/4_place.odb

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan: build/sched_slice/4_place.odb
	LEVEL=sched_slice $(OPENROAD_PYTHON) scripts/check_floorplan.py

check-floorplan-top: build/sched_top/4_place.odb
	LEVEL=sched_top $(OPENROAD_PYTHON) scripts/check_floorplan.py

# CI stops at global placement with stitched chains.
check-floorplan-global: build/sched_slice/4_2_scan_chains.odb
	LEVEL=sched_slice $(OPENROAD_PYTHON) scripts/check_floorplan.py --stage 4_2_scan_chains

# The bad case must make the check fail; a pass here is the error.
check-floorplan-bad: build/sched_slice/4_2_scan_chains.odb
	if LEVEL=sched_slice $(OPENROAD_PYTHON) scripts/check_floorplan.py --stage 4_2_scan_chains \
	     --settings tests/cases/floorplan_bad_layers.tcl; then \
	  echo "check_floorplan.py passed a bad input"; exit 1; fi
	echo "check_floorplan.py rejected the bad input, as it must"

clean-slice:
	rm -rf build/sched_slice

clean-top:
	rm -rf build/sched_top

# ----------------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------------

SIGNOFF_THREADS := 6

.PHONY: test test-model test-cases test-function test-group-counts test-slice-params test-flow \
        test-early test-stamps test-stamps-bad test-stamps-full

test: test-model test-cases test-function test-group-counts test-slice-params test-flow test-early \
      test-stamps test-stamps-bad test-eco

test-model:
	python3 -m pytest -q model/test_model.py

# The committed cases must equal what the model writes now.
test-cases:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases
	for file in build/cases/*.memh; do cmp "$$file" "tests/cases/$${file##*/}"; done
	test "$$(ls tests/cases/*.memh | wc -l)" -eq "$$(ls build/cases/*.memh | wc -l)"

test-function:
	signoff run signoff/sched_top.toml --only lock,design,bench,mutants,coverage \
	  -j $(SIGNOFF_THREADS) --out build/signoff/top_function
	signoff run signoff/sched_slice.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_THREADS) --out build/signoff/slice_function

# The sign-off bench builds the design at its default group count only, and
# without the answer check, which tb/run.sh compiles into each of its builds.
test-group-counts:
	THREADS=4 bash tb/run.sh core_reset
	GROUPS_PER_SLICE=16 THREADS=4 bash tb/run.sh
	GROUPS_PER_SLICE=24 THREADS=4 bash tb/run.sh

test-slice-params:
	bash tests/slice_params/run_slice_params.sh

# The bad cases here take seconds; the others are in checks-bad.
test-flow: check-floorplan-global check-floorplan-bad check-vt-mix-bad check-utilization-bad \
           check-four-state-bad check-route-markers-bad

test-early: build/sched_slice/4_2_scan_chains.odb build/sched_top/1_synth.v
	signoff run signoff/sched_slice.toml --early build/sched_slice/4_2_scan_chains.odb \
	  --out build/signoff/slice_early
	signoff run signoff/sched_top.toml --early build/sched_top/1_synth.v \
	  --out build/signoff/top_early

# After the flow of CI, with its outputs dated before every source and
# signature, make must find no stage to run.
test-stamps: test-flow test-early
	MAKEFLAGS= THREADS=$(THREADS) STAMP_TARGETS="build/sched_slice/4_2_scan_chains.odb build/sched_top/1_synth.v" \
	  bash tests/make_stamps/run.sh dates

# The same in a copy whose power grid stage is judged by file dates.
STAMPS_BAD := build/stamps_bad

test-stamps-bad: build/sched_slice/4_2_scan_chains.odb
	rm -rf $(STAMPS_BAD)
	mkdir -p $(STAMPS_BAD)/build $(CHECKS)
	git ls-files -z | xargs -0 cp --parents -t $(STAMPS_BAD)
	cp -a build/sched_slice $(STAMPS_BAD)/build/
	sed -i -f tests/cases/make_stamps_date_rule.sed $(STAMPS_BAD)/Makefile
	! cmp -s Makefile $(STAMPS_BAD)/Makefile
	$(call expect_failure,stamps_bad,stages to run: build/sched_slice/3_pdn.odb$$,\
	  MAKEFLAGS= REPOSITORY=$(STAMPS_BAD) THREADS=$(THREADS) bash tests/make_stamps/run.sh dates)

# The whole demonstration, from a new synthesis of the slice (about an hour)
test-stamps-full:
	MAKEFLAGS= THREADS=$(THREADS) bash tests/make_stamps/run.sh

include mk/checks.mk
include mk/eco.mk

# ----------------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------------

runs/%_place.png: build/pictures/stamps/%_place.sig
	ODB=build/sched_$*/4_place.odb PNG=$(abspath $@) WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	$(stamp_done)

build/pictures/stamps/%_place.sig: build/sched_%/4_place.odb scripts/layout_picture.tcl FORCE
	$(call stamp,runs/$*_place.png,openroad)

include mk/backend.mk
