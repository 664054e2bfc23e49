# ============================================================================
# backend.mk: clock tree, routing, final views and hand-off
# ============================================================================

# The top is timed against the slice's views at every stage.
VIEWS_sched_slice :=
VIEWS_sched_top   := $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

build/%/5_1_cts.odb: build/%/4_place.odb flow/cts.tcl constraints/$$*.func.sdc $$(VIEWS_$$*) \
                     $$(SETTINGS)
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/5_1_cts.log flow/cts.tcl

build/%/5_2_global_route.odb: build/%/5_1_cts.odb flow/global_route.tcl constraints/$$*.func.sdc \
                              $$(VIEWS_$$*) $$(SETTINGS)
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/5_2_global_route.log flow/global_route.tcl

build/%/5_3_detail_route.odb: build/%/5_2_global_route.odb flow/detail_route.tcl $$(SETTINGS)
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/5_3_detail_route.log flow/detail_route.tcl

# The database, netlists, DEF, constraints and parasitics come from one session.
build/%/6_final.odb: build/%/5_3_detail_route.odb flow/final.tcl constraints/$$*.func.sdc \
                     $$(VIEWS_$$*) $$(SETTINGS)
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/6_1_final.log flow/final.tcl

FINAL_FILES := 6_final.v 6_final_pg.v 6_final.def 6_final.sdc \
               6_final_SS.spef 6_final_TT.spef 6_final_FF.spef

$(foreach file,$(FINAL_FILES),build/%/$(file)): build/%/6_final.odb
	test -s $@

build/%/6_report_func.txt: build/%/6_final.odb build/%/6_final_SS.spef flow/final_report.tcl \
                           constraints/$$*.func.sdc $$(VIEWS_$$*)
	LEVEL=$* MODE=func SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/6_2_report_func.log flow/final_report.tcl

build/%/6_report_shift.txt: build/%/6_final.odb build/%/6_final_SS.spef flow/final_report.tcl \
                            constraints/$$*.shift.sdc $$(VIEWS_$$*)
	LEVEL=$* MODE=shift SDC_FILE=constraints/$*.shift.sdc \
	  $(OPENROAD) -log $(@D)/logs/6_2_report_shift.log flow/final_report.tcl

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

GDS_sched_slice :=
GDS_sched_top   := build/sched_slice/6_final.gds

build/%/6_final.gds: build/%/6_final.def flow/stream_gds.tcl flow/stream_gds.py $$(GDS_$$*) \
                     $$(SETTINGS)
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/6_3_stream.log flow/stream_gds.tcl

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

LEVEL_RESULTS = build/$(1)/6_final.gds build/$(1)/6_report_func.txt build/$(1)/6_report_shift.txt

.PHONY: slice-cts slice-route slice-final slice-gds top-cts top-route top-final top-gds

slice-cts:   build/sched_slice/5_1_cts.odb
slice-route: build/sched_slice/5_3_detail_route.odb
slice-final: $(call LEVEL_RESULTS,sched_slice) $(SLICE_VIEWS)
slice-gds:   build/sched_slice/6_final.gds

top-cts:     build/sched_top/5_1_cts.odb
top-route:   build/sched_top/5_3_detail_route.odb
top-final:   $(call LEVEL_RESULTS,sched_top)
top-gds:     build/sched_top/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_sched_slice := 6_final.gds 6_final.v 6_final_pg.v 6_final.def 6_final.sdc \
                       6_final_SS.spef 6_final_TT.spef 6_final_FF.spef \
                       sched_slice.lef sched_slice_SS.lib sched_slice_TT.lib sched_slice_FF.lib
HANDOFF_sched_top   := 6_final.gds 6_final.v 6_final_pg.v 6_final.def 6_final.sdc \
                       6_final_SS.spef 6_final_TT.spef 6_final_FF.spef

build/handoff/%/pin_order.txt: build/%/6_final.odb scripts/pin_order.tcl
	mkdir -p $(@D)
	ODB=$< PINS=$@ openroad -no_init -no_splash -exit scripts/pin_order.tcl

.PHONY: handoff
handoff: $(foreach level,sched_slice sched_top, \
           $(addprefix build/$(level)/,$(HANDOFF_$(level))) build/handoff/$(level)/pin_order.txt)
	for level in sched_slice sched_top; do \
	  mkdir -p build/handoff/$$level/constraints; \
	  cp constraints/$$level.*.sdc build/handoff/$$level/constraints/; \
	done
	cp $(addprefix build/sched_slice/,$(HANDOFF_sched_slice)) build/handoff/sched_slice/
	cp $(addprefix build/sched_top/,$(HANDOFF_sched_top)) build/handoff/sched_top/
	ls -l build/handoff/*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level is run whole even when one fails, and the project's own
# checks follow; the target fails if any of them failed.
.PHONY: signoff
signoff: build/sched_slice/6_final.gds build/sched_top/6_final.gds $(SLICE_VIEWS)
	status=0; \
	signoff run signoff/sched_slice.toml -j $(SIGNOFF_THREADS) --out build/signoff/slice_full || status=1; \
	signoff run signoff/sched_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/top_full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------------

runs/%_route.png: build/sched_%/6_final.odb scripts/layout_picture.tcl
	ODB=$< PNG=$(abspath $@) WIDTH=320 VIEW=routing QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
