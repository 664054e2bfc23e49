# ============================================================================
# backend.mk: clock tree, routing, final views and hand-off
# ============================================================================

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

build/%/5_1_cts.odb: build/%/stamps/5_1_cts.sig
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/5_1_cts.log flow/cts.tcl
	$(stamp_done)

build/%/stamps/5_1_cts.sig: build/%/4_place.odb flow/common.tcl flow/cts.tcl constraints/$$*.func.sdc \
                            $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/5_1_cts.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/5_2_global_route.odb: build/%/stamps/5_2_global_route.sig
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/5_2_global_route.log flow/global_route.tcl
	$(stamp_done)

build/%/stamps/5_2_global_route.sig: build/%/5_1_cts.odb flow/common.tcl flow/global_route.tcl \
                                     constraints/$$*.func.sdc $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/5_2_global_route.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/5_3_detail_route.odb: build/%/stamps/5_3_detail_route.sig
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/5_3_detail_route.log flow/detail_route.tcl
	$(stamp_done)

build/%/stamps/5_3_detail_route.sig: build/%/5_2_global_route.odb flow/common.tcl flow/detail_route.tcl \
                                     $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/5_3_detail_route.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/5_4_timing_eco.odb: build/%/stamps/5_4_timing_eco.sig
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/5_4_timing_eco.log flow/timing_eco.tcl
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/5_4_timing_eco_apply.log flow/timing_eco_apply.tcl
	$(stamp_done)

build/%/stamps/5_4_timing_eco.sig: build/%/5_3_detail_route.odb flow/common.tcl flow/timing_eco.tcl \
                                   flow/timing_eco_apply.tcl \
                                   constraints/$$*.func.sdc $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/5_4_timing_eco.odb build/$*/5_4_timing_eco.spef,openroad,$(SETTINGS),THREADS=$(THREADS))

# The route repair reads the extraction that the swaps were decided on,
# which the swap stage writes with its database.
build/%/5_4_timing_eco.spef: build/%/5_4_timing_eco.odb ;

build/%/5_5_repaired.odb: build/%/stamps/5_5_repaired.sig
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/5_5_route_repair.log flow/route_repair.tcl
	$(stamp_done)

# It also reads the detailed route's rule check, whose nets it routes again;
# the detailed route stage writes that report with its database.
build/%/reports/5_3_route_drc.rpt: build/%/5_3_detail_route.odb ;

build/%/stamps/5_5_repaired.sig: build/%/5_4_timing_eco.odb build/%/5_4_timing_eco.spef \
                                 build/%/reports/5_3_route_drc.rpt flow/common.tcl \
                                 flow/route_repair.tcl flow/reroute.tcl constraints/$$*.func.sdc \
                                 $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/5_5_repaired.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

# Detailed route sessions of level $(1) on its database $(2). Each session
# that stops on a pin without an access point (code 3) names its net, and
# the next one routes that net too, at most six in all.
route_sessions = rm -f build/$(1)/5_5_no_access.txt && status=3 && run=0 && \
	while [ $$status -eq 3 ] && [ $$run -lt 6 ]; do \
	  run=$$((run + 1)); status=0; \
	  LEVEL=$(1) ROUTE_STAGE=5_5 ROUTE_INPUT=$(2) $(OPENROAD) -log build/$(1)/logs/5_5_route_$$run.log \
	    flow/reroute_route.tcl || status=$$?; \
	done && [ $$status -eq 0 ]

build/%/5_5_route_repair.odb: build/%/stamps/5_5_route_repair.sig
	$(call route_sessions,$*,5_5_repaired)
	$(stamp_done)

build/%/stamps/5_5_route_repair.sig: build/%/5_5_repaired.odb flow/common.tcl flow/reroute_route.tcl \
                                     flow/reroute.tcl FORCE
	$(call stamp,build/$*/5_5_route_repair.odb,openroad,$(SETTINGS),THREADS=$(THREADS))

# The database, netlists, DEF, constraints and parasitics come from one session.
FINAL_FILES := 6_final.odb 6_final.v 6_final_pg.v 6_final.def 6_final.sdc \
               6_final_SS.spef 6_final_TT.spef 6_final_FF.spef

build/%/6_final.odb: build/%/stamps/6_final.sig
	LEVEL=$* SDC_FILE=constraints/$*.func.sdc ROUTED_STAGE=$(ROUTED_$*) \
	  $(OPENROAD) -log $(@D)/logs/6_1_final.log flow/final.tcl
	$(stamp_done)

# The other files of the final session follow its database. As targets of
# one pattern rule they made make run the session again, although their
# stamp was older than each of them.
$(addprefix build/%/,$(filter-out 6_final.odb,$(FINAL_FILES))): build/%/6_final.odb ;

# The final stage reads the swap stage at both levels. The slice's route
# repair (make slice-route-repair) routes every net again, and that route
# has not ended within a session's time on either route it was run on: it
# stopped in pass 23 after five and a half hours (run record "Flow 12:
# route repair with every net routed again") and was still in pass 10 when
# the session of run record "Flow 13: placement spread by routing demand"
# ended. A build reads it only when asked (ROUTED_sched_slice=5_5_route_repair).
ROUTED_sched_slice := 5_4_timing_eco
ROUTED_sched_top   := 5_4_timing_eco

build/%/stamps/6_final.sig: build/%/$$(ROUTED_$$*).odb flow/common.tcl flow/final.tcl \
                            constraints/$$*.func.sdc $$(VIEWS_$$*) FORCE
	$(call stamp,$(addprefix build/$*/,$(FINAL_FILES)),openroad,$(SETTINGS),THREADS=$(THREADS) ROUTED_STAGE=$(ROUTED_$*))

build/%/6_report_func.txt: build/%/stamps/6_report_func.sig
	LEVEL=$* MODE=func SDC_FILE=constraints/$*.func.sdc \
	  $(OPENROAD) -log $(@D)/logs/6_2_report_func.log flow/final_report.tcl
	$(stamp_done)

build/%/stamps/6_report_func.sig: build/%/6_final.odb build/%/6_final_SS.spef build/%/6_final_FF.spef \
                                  flow/common.tcl flow/final_report.tcl constraints/$$*.func.sdc \
                                  $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/6_report_func.txt,openroad,$(SETTINGS),THREADS=$(THREADS))

build/%/6_report_shift.txt: build/%/stamps/6_report_shift.sig
	LEVEL=$* MODE=shift SDC_FILE=constraints/$*.shift.sdc \
	  $(OPENROAD) -log $(@D)/logs/6_2_report_shift.log flow/final_report.tcl
	$(stamp_done)

build/%/stamps/6_report_shift.sig: build/%/6_final.odb build/%/6_final_SS.spef build/%/6_final_FF.spef \
                                   flow/common.tcl flow/final_report.tcl constraints/$$*.shift.sdc \
                                   $$(VIEWS_$$*) FORCE
	$(call stamp,build/$*/6_report_shift.txt,openroad,$(SETTINGS),THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

GDS_sched_slice :=
GDS_sched_top   := build/sched_slice/6_final.gds build/sched_slice/sched_slice.lef

build/%/6_final.gds: build/%/stamps/6_final_gds.sig
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/6_3_stream.log flow/stream_gds.tcl
	$(stamp_done)

build/%/stamps/6_final_gds.sig: build/%/6_final.def flow/common.tcl flow/stream_gds.tcl flow/stream_gds.py \
                                $$(GDS_$$*) FORCE
	$(call stamp,build/$*/6_final.gds,openroad klayout,$(SETTINGS),THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

LEVEL_RESULTS = build/$(1)/6_final.gds build/$(1)/6_report_func.txt build/$(1)/6_report_shift.txt

.PHONY: slice-cts slice-route slice-route-repair slice-final slice-gds top-cts top-route top-final top-gds

slice-route-repair: build/sched_slice/5_5_route_repair.odb

slice-cts:   build/sched_slice/5_1_cts.odb
slice-route: build/sched_slice/5_4_timing_eco.odb
slice-final: $(call LEVEL_RESULTS,sched_slice) $(SLICE_VIEWS)
slice-gds:   build/sched_slice/6_final.gds

top-cts:     build/sched_top/5_1_cts.odb
top-route:   build/sched_top/5_4_timing_eco.odb
top-final:   $(call LEVEL_RESULTS,sched_top)
top-gds:     build/sched_top/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_sched_slice := 6_final.gds 6_final.v 6_final_pg.v 6_final.def 6_final.sdc \
                       6_final_SS.spef 6_final_TT.spef 6_final_FF.spef pin_order.txt \
                       sched_slice.lef sched_slice_SS.lib sched_slice_TT.lib sched_slice_FF.lib
HANDOFF_sched_top   := 6_final.gds 6_final.v 6_final_pg.v 6_final.def 6_final.sdc \
                       6_final_SS.spef 6_final_TT.spef 6_final_FF.spef pin_order.txt \
                       sched_top.lef sched_top_SS.lib sched_top_TT.lib sched_top_FF.lib
HANDOFF_FILES       := $(foreach level,$(LEVELS),$(addprefix build/$(level)/,$(HANDOFF_$(level))))

build/%/pin_order.txt: build/%/stamps/pin_order.sig
	ODB=build/$*/6_final.odb PINS=$@ openroad -no_init -no_splash -exit scripts/pin_order.tcl
	$(stamp_done)

build/%/stamps/pin_order.sig: build/%/6_final.odb scripts/pin_order.tcl FORCE
	$(call stamp,build/$*/pin_order.txt,openroad)

# Views from an earlier slice stage are never delivered.
final_views_only = $(if $(filter-out 6_final,$(VIEW_STAGE)),$(error VIEW_STAGE=$(VIEW_STAGE): $(1) takes the routed slice's views only))

# The delivery is copied whole, with a checksum of every file.
build/handoff/SHA256SUMS: build/handoff/stamps/handoff.sig
	rm -rf $(addprefix build/handoff/,$(LEVELS))
	for level in $(LEVELS); do \
	  mkdir -p build/handoff/$$level/constraints; \
	  cp constraints/$$level.*.sdc build/handoff/$$level/constraints/; \
	done
	cp $(addprefix build/sched_slice/,$(HANDOFF_sched_slice)) build/handoff/sched_slice/
	cp $(addprefix build/sched_top/,$(HANDOFF_sched_top)) build/handoff/sched_top/
	cd build/handoff && find $(LEVELS) -type f | sort | xargs sha256sum > SHA256SUMS
	$(stamp_done)

build/handoff/stamps/handoff.sig: $(HANDOFF_FILES) $(wildcard constraints/*.sdc) FORCE
	$(call final_views_only,handoff)
	$(call stamp,build/handoff/SHA256SUMS)

.PHONY: handoff
handoff: build/handoff/SHA256SUMS
	ls -l $(addprefix build/handoff/,$(LEVELS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level is run whole even when one fails, and every one of the
# project's own checks follows; the target fails if any of them failed.
# The ECO revision's levels are built on the base's and run after them, so
# a failed ECO build leaves the base runs whole. Each sub-make has a line of
# its own, because make -n runs every line that names one.
.PHONY: signoff
signoff: $(call LEVEL_RESULTS,sched_slice) $(call LEVEL_RESULTS,sched_top) $(SLICE_VIEWS)
	$(call final_views_only,signoff)
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/sched_slice.toml -j $(SIGNOFF_THREADS) --out build/signoff/slice_full || status=1; \
	signoff run signoff/sched_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/top_full || status=1; \
	echo $$status > build/signoff/levels_status
	$(MAKE) eco-signoff || echo 1 > build/signoff/levels_status
	$(MAKE) -k own-checks
	exit $$(cat build/signoff/levels_status)

# ----------------------------------------------------------------------------
# Pictures for the run records
# ----------------------------------------------------------------------------

runs/%_route.png: build/pictures/stamps/%_route.sig
	ODB=build/sched_$*/6_final.odb PNG=$(abspath $@) WIDTH=320 VIEW=routing QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	$(stamp_done)

build/pictures/stamps/%_route.sig: build/sched_%/6_final.odb scripts/layout_picture.tcl FORCE
	$(call stamp,runs/$*_route.png,openroad)
