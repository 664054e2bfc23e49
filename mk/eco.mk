# ============================================================================
# eco.mk: ECO revision's RTL and function runs
# ============================================================================

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIR     := build/eco

.PHONY: eco-rtl eco-rtl-bad eco-winner-bad eco-function test-eco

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
test-eco: $(ECO_DIR)/rtl/.patched eco-rtl-bad eco-winner-bad eco-cell-count-bad
	signoff run signoff/sched_top_eco.toml --only lock,design,bench \
	  -j $(SIGNOFF_THREADS) --out build/signoff/top_eco_bench

# ----------------------------------------------------------------------------
# Layout of the ECO slice
# ----------------------------------------------------------------------------

# The base is the routed, signed-off slice that make builds. Another routed
# slice may stand in (ECO_BASE=folder holding its 6_final.odb).
ECO_BASE  := build/sched_slice
ECO_SLICE := build/sched_slice_eco
ECO_ROOT  := build/eco_root

ECO_RTL := $(addprefix $(ECO_DIR)/,$(RTL_sched_slice))

.PHONY: eco-slice eco-slice-final eco-cell-count eco-cell-count-bad

# The base flow's final stages run unchanged from a work folder in which
# build/sched_slice is the ECO slice's folder.
$(ECO_ROOT)/build/sched_slice:
	mkdir -p $(ECO_ROOT)/build $(ECO_SLICE)/reports $(ECO_SLICE)/logs $(ECO_SLICE)/stamps
	ln -sfn $(abspath flow) $(ECO_ROOT)/flow
	ln -sfn $(abspath constraints) $(ECO_ROOT)/constraints
	ln -sfn $(abspath $(ECO_SLICE)) $@

eco_stage = cd $(ECO_ROOT) && LEVEL=sched_slice

# Whole patched RTL with the flow's synthesis, for equivalence only
$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/stamps/1_synth.sig | $(ECO_ROOT)/build/sched_slice
	$(eco_stage) RTL_FILES="$(abspath $(ECO_RTL))" TMPDIR=/tmp \
	  yosys -q -l build/sched_slice/logs/1_synth.log -c flow/synth.tcl
	$(stamp_done)

# The patched copy is signed by the base RTL and the patches that make it,
# so that make -n can sign the stages before the copy exists.
$(ECO_SLICE)/stamps/1_synth.sig: $(RTL_sched_slice) $(ECO_PATCHES) flow/synth.tcl FORCE | $(ECO_DIR)/rtl/.patched
	$(call stamp,$(ECO_SLICE)/1_synth.v,yosys,$(call settings,sched_slice))

# Refused-core logic alone, from the patched cross-core pick
$(ECO_SLICE)/eco_refused.json: $(ECO_SLICE)/stamps/eco_refused.sig
	mkdir -p $(ECO_SLICE)/logs
	python3 flow/eco_delta.py $(ECO_DIR)/rtl/slice_crosspick.sv $(ECO_SLICE)/eco_refused.sv
	LEVEL=sched_slice ECO_DIR=$(ECO_SLICE) TMPDIR=/tmp \
	  yosys -q -l $(ECO_SLICE)/logs/eco_synth.log -c flow/eco_synth.tcl
	$(stamp_done)

$(ECO_SLICE)/stamps/eco_refused.sig: rtl/slice_crosspick.sv $(ECO_PATCHES) flow/eco_delta.py \
                                     flow/eco_synth.tcl FORCE | $(ECO_DIR)/rtl/.patched
	$(call stamp,$(ECO_SLICE)/eco_refused.json,yosys,$(call settings,sched_slice))

# Splice and legalization on the base database, every signal wire removed,
# and the incremental global route of the touched nets
$(ECO_SLICE)/eco_splice.odb: $(ECO_SLICE)/stamps/eco_splice.sig
	LEVEL=sched_slice ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_SLICE) \
	  $(OPENROAD_PYTHON) -log $(ECO_SLICE)/logs/eco_1_splice.log flow/eco_slice.py
	$(stamp_done)

$(ECO_SLICE)/stamps/eco_splice.sig: $(ECO_BASE)/6_final.odb $(ECO_SLICE)/eco_refused.json \
                                    flow/common.tcl flow/eco_slice.tcl flow/eco_slice.py \
                                    flow/eco_netlist.py flow/reroute.tcl FORCE
	$(call stamp,$(ECO_SLICE)/eco_splice.odb,openroad yosys,$(call settings,sched_slice),\
	  THREADS=$(THREADS) ECO_BASE=$(ECO_BASE))

# Detailed route of every net, in the route repair's sessions
$(ECO_SLICE)/5_5_route_repair.odb: $(ECO_SLICE)/stamps/eco_route.sig | $(ECO_ROOT)/build/sched_slice
	cd $(ECO_ROOT) && $(call route_sessions,sched_slice,eco_splice)
	$(stamp_done)

$(ECO_SLICE)/stamps/eco_route.sig: $(ECO_SLICE)/eco_splice.odb flow/common.tcl flow/reroute.tcl \
                                   flow/reroute_route.tcl FORCE
	$(call stamp,$(ECO_SLICE)/5_5_route_repair.odb,openroad,$(call settings,sched_slice),\
	  THREADS=$(THREADS))

# Fill, extraction, netlists and reports: the base flow's own scripts
ECO_FINAL := $(addprefix $(ECO_SLICE)/,6_final.odb 6_final.v 6_final_pg.v 6_final.def 6_final.sdc \
                                       6_final_SS.spef 6_final_TT.spef 6_final_FF.spef)

$(ECO_FINAL) &: $(ECO_SLICE)/stamps/6_final.sig | $(ECO_ROOT)/build/sched_slice
	$(eco_stage) SDC_FILE=constraints/sched_slice.func.sdc ROUTED_STAGE=5_5_route_repair \
	  $(OPENROAD) -log build/sched_slice/logs/6_1_final.log flow/final.tcl
	$(stamp_done)

$(ECO_SLICE)/stamps/6_final.sig: $(ECO_SLICE)/5_5_route_repair.odb flow/common.tcl flow/final.tcl \
                                 constraints/sched_slice.func.sdc FORCE
	$(call stamp,$(ECO_FINAL),openroad,$(call settings,sched_slice),THREADS=$(THREADS) ROUTED_STAGE=5_5_route_repair)

$(ECO_SLICE)/6_report_%.txt: $(ECO_SLICE)/stamps/6_report_%.sig | $(ECO_ROOT)/build/sched_slice
	$(eco_stage) MODE=$* SDC_FILE=constraints/sched_slice.$*.sdc \
	  $(OPENROAD) -log build/sched_slice/logs/6_2_report_$*.log flow/final_report.tcl
	$(stamp_done)

$(ECO_SLICE)/stamps/6_report_%.sig: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final_SS.spef \
                                    $(ECO_SLICE)/6_final_FF.spef flow/common.tcl flow/final_report.tcl \
                                    constraints/sched_slice.$$*.sdc FORCE
	$(call stamp,$(ECO_SLICE)/6_report_$*.txt,openroad,$(call settings,sched_slice),THREADS=$(THREADS))

# Views, one corner a session as for the base slice
$(ECO_SLICE)/sched_slice_SS.lib $(ECO_SLICE)/sched_slice.lef &: $(ECO_SLICE)/stamps/views_SS.sig \
                                                               | $(ECO_ROOT)/build/sched_slice
	$(eco_stage) CORNER=SS SDC_FILE=constraints/sched_slice.func.sdc \
	  $(OPENROAD) -log build/sched_slice/logs/5_views_SS.log flow/write_views.tcl
	$(stamp_done)

$(ECO_SLICE)/sched_slice_%.lib: $(ECO_SLICE)/stamps/views_%.sig | $(ECO_ROOT)/build/sched_slice
	$(eco_stage) CORNER=$* SDC_FILE=constraints/sched_slice.func.sdc \
	  $(OPENROAD) -log build/sched_slice/logs/5_views_$*.log flow/write_views.tcl
	$(stamp_done)

$(ECO_SLICE)/stamps/views_%.sig: $(ECO_SLICE)/6_final.odb $(ECO_SLICE)/6_final_%.spef flow/common.tcl \
                                 flow/write_views.tcl constraints/sched_slice.func.sdc FORCE
	$(call stamp,$(ECO_SLICE)/sched_slice_$*.lib $(if $(filter SS,$*),$(ECO_SLICE)/sched_slice.lef),\
	  openroad,$(call settings,sched_slice),THREADS=$(THREADS) VIEW_STAGE=6_final)

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/stamps/6_final_gds.sig | $(ECO_ROOT)/build/sched_slice
	$(eco_stage) $(OPENROAD) -log build/sched_slice/logs/6_3_stream.log flow/stream_gds.tcl
	$(stamp_done)

$(ECO_SLICE)/stamps/6_final_gds.sig: $(ECO_SLICE)/6_final.def flow/common.tcl flow/stream_gds.tcl \
                                     flow/stream_gds.py FORCE
	$(call stamp,$(ECO_SLICE)/6_final.gds,openroad klayout,$(call settings,sched_slice),THREADS=$(THREADS))

ECO_SLICE_VIEWS := $(addprefix $(ECO_SLICE)/,sched_slice.lef sched_slice_SS.lib sched_slice_FF.lib \
                                             sched_slice_TT.lib)

eco-slice: $(ECO_SLICE)/5_5_route_repair.odb

eco-slice-final: $(ECO_FINAL) $(ECO_SLICE)/6_report_func.txt $(ECO_SLICE)/6_report_shift.txt \
                 $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/1_synth.v $(ECO_SLICE_VIEWS)

# ----------------------------------------------------------------------------
# ECO top
# ----------------------------------------------------------------------------

# The ECO keeps the slice's footprint and pins, and the top is frozen, so the
# ECO top is the base top's final database, timed with the ECO slice's views
# and streamed with its layout. In the work folder build/sched_top is the ECO
# top's folder, whose final files are links to the base top's; no stage may
# write one of them.
ECO_TOP       := build/sched_top_eco
ECO_TOP_FINAL := $(addprefix $(ECO_TOP)/,$(notdir $(ECO_FINAL)))

.PHONY: eco-top-final eco-signoff

$(ECO_ROOT)/build/sched_top: | $(ECO_ROOT)/build/sched_slice
	mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs $(ECO_TOP)/stamps
	ln -sfn $(abspath $(ECO_TOP)) $@

eco_top_stage = cd $(ECO_ROOT) && LEVEL=sched_top

$(ECO_TOP_FINAL) &: $(ECO_TOP)/stamps/6_final.sig | $(ECO_ROOT)/build/sched_top
	for file in $(notdir $(ECO_TOP_FINAL)); do ln -sfn $(abspath build/sched_top)/$$file $(ECO_TOP)/$$file; done
	$(stamp_done)

$(ECO_TOP)/stamps/6_final.sig: $(addprefix build/sched_top/,$(notdir $(ECO_FINAL))) FORCE
	$(call stamp,$(ECO_TOP_FINAL))

$(ECO_TOP)/6_report_%.txt: $(ECO_TOP)/stamps/6_report_%.sig | $(ECO_ROOT)/build/sched_top
	$(eco_top_stage) MODE=$* SDC_FILE=constraints/sched_top.$*.sdc \
	  $(OPENROAD) -log build/sched_top/logs/6_2_report_$*.log flow/final_report.tcl
	$(stamp_done)

$(ECO_TOP)/stamps/6_report_%.sig: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final_SS.spef $(ECO_TOP)/6_final_FF.spef \
                                  flow/common.tcl flow/final_report.tcl constraints/sched_top.$$*.sdc \
                                  $(ECO_SLICE_VIEWS) FORCE
	$(call stamp,$(ECO_TOP)/6_report_$*.txt,openroad,$(call settings,sched_top),THREADS=$(THREADS))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamps/6_final_gds.sig | $(ECO_ROOT)/build/sched_top
	$(eco_top_stage) $(OPENROAD) -log build/sched_top/logs/6_3_stream.log flow/stream_gds.tcl
	$(stamp_done)

$(ECO_TOP)/stamps/6_final_gds.sig: $(ECO_TOP)/6_final.def $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/sched_slice.lef \
                                   flow/common.tcl flow/stream_gds.tcl flow/stream_gds.py FORCE
	$(call stamp,$(ECO_TOP)/6_final.gds,openroad klayout,$(call settings,sched_top),THREADS=$(THREADS))

eco-top-final: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_report_func.txt $(ECO_TOP)/6_report_shift.txt

# Both ECO levels are run whole even when one fails, and the slice's added
# and moved cells are held to 400.
eco-signoff: eco-slice-final eco-top-final
	status=0; \
	signoff run signoff/sched_slice_eco.toml -D base=$(ECO_BASE) -j $(SIGNOFF_THREADS) \
	  --out build/signoff/slice_eco_full || status=1; \
	python3 flow/eco_cell_count.py build/signoff/slice_eco_full/report.json || status=1; \
	signoff run signoff/sched_top_eco.toml -j $(SIGNOFF_THREADS) --out build/signoff/top_eco_full || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO slice checks
# ----------------------------------------------------------------------------

ECO_WINNER_BAD := build/eco_winner_bad

# The bad case is the placed slice with core 3's pointer bit misread by the
# round robin in one state of 25 flops, which the simulations never meet;
# the winner search must stop at the proof.
eco-winner-bad: build/sched_slice/4_2_scan_chains.odb
	mkdir -p $(ECO_WINNER_BAD)/base $(CHECKS)
	$(OPENROAD_PYTHON) tests/cases/eco_winner_bad.py $< $(ECO_WINNER_BAD)/base/6_final.odb
	$(call expect_failure,eco_winner_bad,the winner cut is not proved,\
	  LEVEL=sched_slice ECO_BASE=$(ECO_WINNER_BAD)/base ECO_DIR=$(ECO_WINNER_BAD) \
	    $(OPENROAD_PYTHON) flow/eco_slice.py)

ECO_LOGIC := build/signoff/slice_eco_logic

.PHONY: eco-slice-logic

# Equivalence with the patched RTL and the frozen layout against the base,
# then the cells added and moved against the limit of 400
eco-slice-logic: eco-slice-final
	signoff run signoff/sched_slice_eco.toml -D base=$(ECO_BASE) --only lock,design,equiv,frozen \
	  -j $(SIGNOFF_THREADS) --out $(ECO_LOGIC)
	python3 flow/eco_cell_count.py $(ECO_LOGIC)/report.json

eco-cell-count:
	python3 flow/eco_cell_count.py $(ECO_LOGIC)/report.json

# The bad case is a frozen check that counts 420 cells added or moved.
eco-cell-count-bad:
	mkdir -p $(CHECKS)
	$(call expect_failure,eco_cell_count_bad,FAIL  ECO size,\
	  python3 flow/eco_cell_count.py tests/cases/eco_frozen_over_limit.json)
