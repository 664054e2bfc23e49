# ============================================================================
# Makefile: slice and top flow from synthesis to hand-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

THREADS     := 4
export THREADS

OPENROAD        := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_sched_slice := rtl/sched_slice.sv $(sort $(wildcard rtl/slice_*.sv)) \
                   rtl/sram_256x32.sv rtl/regfile_128x64.sv rtl/clock_gate.sv
RTL_sched_top   := rtl/sched_top.sv $(sort $(wildcard rtl/top_*.sv)) \
                   rtl/sram_256x128.sv rtl/sync_2ff.sv $(RTL_sched_slice)

SLICE_VIEWS := build/sched_slice/sched_slice.lef \
               build/sched_slice/sched_slice_SS.lib \
               build/sched_slice/sched_slice_FF.lib \
               build/sched_slice/sched_slice_TT.lib

SETTINGS = flow/config/platform.tcl flow/config/$*.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

build/%/1_synth.v: $$(RTL_$$*) flow/synth.tcl $$(SETTINGS)
	mkdir -p $(@D)/reports $(@D)/logs
	LEVEL=$* RTL_FILES="$(RTL_$*)" yosys -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl
	grep -E '^ +[0-9]+ .* cells$$' $(@D)/reports/synth_stat.txt | tail -1

build/%/2_floorplan.odb: build/%/1_synth.v flow/common.tcl flow/floorplan.tcl flow/$$*_floorplan.py \
                         flow/floorplan_tools.py flow/tapcell.tcl $$(SETTINGS)
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/2_1_outline.log flow/floorplan.tcl
	LEVEL=$* $(OPENROAD_PYTHON) -log $(@D)/logs/2_2_macros_pins.log flow/$*_floorplan.py
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/2_3_tapcell.log flow/tapcell.tcl

build/%/3_pdn.odb: build/%/2_floorplan.odb flow/pdn.tcl $$(SETTINGS)
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/3_pdn.log flow/pdn.tcl

build/%/4_1_global_place.odb: build/%/3_pdn.odb flow/global_place.tcl constraints/$$*.func.sdc \
                              $$(SETTINGS)
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/4_1_global_place.log flow/global_place.tcl

build/%/4_2_scan_chains.odb: build/%/4_1_global_place.odb flow/scan_chains.py $$(SETTINGS)
	LEVEL=$* $(OPENROAD_PYTHON) -log $(@D)/logs/4_2_scan_chains.log flow/scan_chains.py

build/%/4_place.odb: build/%/4_2_scan_chains.odb flow/place.tcl constraints/$$*.func.sdc \
                     $$(SETTINGS)
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/4_3_place.log flow/place.tcl

build/sched_top/2_floorplan.odb: $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------

# The slow-corner session writes the abstract too.
build/sched_slice/sched_slice_%.lib: build/sched_slice/6_final.odb build/sched_slice/6_final_%.spef \
                                     flow/write_views.tcl constraints/sched_slice.func.sdc
	LEVEL=sched_slice CORNER=$* SDC_FILE=constraints/sched_slice.func.sdc \
	  $(OPENROAD) -log build/sched_slice/logs/5_views_$*.log flow/write_views.tcl

build/sched_slice/sched_slice.lef: build/sched_slice/sched_slice_SS.lib
	test -s $@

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

.PHONY: test test-model test-cases test-function test-slice-params test-flow test-early

test: test-model test-cases test-function test-slice-params test-flow test-early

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

test-slice-params:
	bash tests/slice_params/run_slice_params.sh

# The bad cases here take seconds; the others are in checks-bad.
test-flow: check-floorplan-global check-floorplan-bad check-vt-mix-bad check-utilization-bad \
           check-four-state-bad

test-early: build/sched_slice/4_2_scan_chains.odb build/sched_top/1_synth.v
	signoff run signoff/sched_slice.toml --early build/sched_slice/4_2_scan_chains.odb \
	  --out build/signoff/slice_early
	signoff run signoff/sched_top.toml --early build/sched_top/1_synth.v \
	  --out build/signoff/top_early

include mk/checks.mk
include mk/eco.mk

# ----------------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------------

runs/%_place.png: build/sched_%/4_place.odb scripts/layout_picture.tcl
	ODB=$< PNG=$(abspath $@) WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

include mk/backend.mk
