# one stage at a time, also under make -j
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile
openroad_python = openroad -python -no_splash -exit
# The list goes on make's command line because the platform's settings replace a design's own. It
# adds DFFHQx4, so that every register maps to a flip-flop with a scan counterpart.
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
slow_libs = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# A stage reruns when the content of its own inputs changes, or when the stage before it was rebuilt:
# a stamp file changes only with the hash of what it lists.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' | sha256sum >> $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

.PHONY: FORCE synth-tracker floorplan-tracker place-tracker views-tracker synth-top floorplan-top place-top
FORCE:

tracker = $(BUILD)/tracker
tracker_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/act_tracker.json"))["files"]))')
tracker_orfs = $(orfs) DESIGN_CONFIG=flow/tracker/config.mk LEVEL_DIR=$(tracker) \
	WORK_HOME=$(abspath $(tracker)) RESULTS_DIR=$(abspath $(tracker)/results) LOG_DIR=$(abspath $(tracker)/logs) \
	REPORTS_DIR=$(abspath $(tracker)/reports) OBJECTS_DIR=$(abspath $(tracker)/objects) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(dont_use)"

synth-tracker: $(tracker)/synth/act_tracker.v
floorplan-tracker: $(tracker)/floorplan/act_tracker.odb
place-tracker: $(tracker)/place/act_tracker.odb
views-tracker: $(tracker)/views/act_tracker.lef

$(tracker)/stamps/synth: FORCE
	$(call stamp,$(tracker_rtl) flow/tracker/config.mk constraints/act_tracker_flow.sdc constraints/act_tracker_common.tcl,$(dont_use))

$(tracker)/stamps/floorplan: FORCE
	$(call stamp,flow/floorplan.py flow/tracker/floorplan.mk flow/tracker/floorplan.tcl flow/tracker/scan_swap.tcl flow/tracker/pdn.tcl flow/scan.tcl)

$(tracker)/stamps/place: FORCE
	$(call stamp,flow/tracker/place.mk flow/tracker/repair.tcl flow/spares.tcl flow/tracker/scan_stitch.tcl flow/scan.tcl flow/mode_timing.tcl constraints/act_tracker_func.sdc constraints/act_tracker_mbist.sdc)

$(tracker)/synth/act_tracker.v: $(tracker)/stamps/synth
	rm -rf $(tracker)/results $(tracker)/logs $(tracker)/reports $(tracker)/synth
	$(tracker_orfs) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D)
	cp $(tracker)/results/1_2_yosys.v $@

$(tracker)/floorplan/act_tracker.odb: $(tracker)/stamps/floorplan $(tracker)/synth/act_tracker.v
	rm -f $(tracker)/results/[2-6]_* $(tracker)/logs/[2-6]_*
	$(openroad_python) flow/floorplan.py tracker $(tracker)/results/1_synth.odb $(tracker)/outline.mk
	$(tracker_orfs) do-floorplan
	mkdir -p $(@D)
	cp $(tracker)/results/2_floorplan.odb $@

$(tracker)/place/act_tracker.odb: $(tracker)/stamps/place $(tracker)/floorplan/act_tracker.odb
	rm -f $(tracker)/results/[3-6]_* $(tracker)/logs/[3-6]_*
	$(tracker_orfs) do-place do-3_6_place_repair_timing
	for mode in func mbist; do \
		TIMING_MODE=$$mode TIMING_ODB=$(tracker)/results/3_6_place_repair_timing.odb TIMING_SDC=constraints/act_tracker_$$mode.sdc TIMING_LIBS="$(slow_libs)" \
		openroad -no_splash -exit -threads $(THREADS) flow/mode_timing.tcl > $(tracker)/reports/timing_$$mode.log || exit 1; \
	done
	cp $(tracker)/results/3_6_place_repair_timing.odb $(tracker)/results/3_place.odb
	mkdir -p $(@D)
	cp $(tracker)/results/3_6_place_repair_timing.odb $@

# From the clock tree on, the stages read the corners and hooks of route.mk.
tracker_layout_orfs = $(subst flow/tracker/config.mk,flow/tracker/route.mk,$(tracker_orfs))
fast_libs = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: cts-tracker grt-tracker route-tracker final-tracker
cts-tracker: $(tracker)/cts/act_tracker.odb
grt-tracker: $(tracker)/grt/act_tracker.odb
route-tracker: $(tracker)/route/act_tracker.odb
final-tracker: $(tracker)/final/act_tracker.odb

$(tracker)/stamps/cts: FORCE
	$(call stamp,flow/tracker/route.mk flow/tracker/cts.mk flow/tracker/cts_pre.tcl flow/tracker/cts_post.tcl flow/register_file_clocks.tcl)

$(tracker)/cts/act_tracker.odb: $(tracker)/stamps/cts $(tracker)/place/act_tracker.odb
	rm -f $(tracker)/results/[4-6]_* $(tracker)/logs/[4-6]_* $(tracker)/reports/[4-6]_*
	$(tracker_layout_orfs) do-cts
	mkdir -p $(@D)
	cp $(tracker)/results/4_cts.sdc $(@D)/act_tracker.sdc
	cp $(tracker)/results/4_cts.odb $@

# global route, with repair on its parasitics
$(tracker)/grt/act_tracker.odb: $(tracker)/cts/act_tracker.odb
	rm -f $(tracker)/results/5_* $(tracker)/results/6_* $(tracker)/logs/[56]_* $(tracker)/reports/[56]_* $(tracker)/reports/congestion*
	$(tracker_layout_orfs) do-5_1_grt
	mkdir -p $(@D)
	cp $(tracker)/results/5_1_grt.odb $@

$(tracker)/route/act_tracker.odb: $(tracker)/grt/act_tracker.odb
	rm -f $(tracker)/results/5_[23]* $(tracker)/results/5_route* $(tracker)/results/6_* $(tracker)/logs/5_[23]* $(tracker)/logs/6_*
	$(tracker_layout_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(@D)
	cp $(tracker)/results/5_route.odb $@

# fill, final report with extraction, and the GDS
$(tracker)/final/act_tracker.odb: $(tracker)/route/act_tracker.odb
	rm -f $(tracker)/results/6_* $(tracker)/logs/6_*
	$(tracker_layout_orfs) do-finish
	$(tracker_layout_orfs) do-gds
	mkdir -p $(@D) $(tracker)/timing
	for corner in SS FF; do for mode in func shift mbist; do \
		TIMING_MODE=$$mode TIMING_ODB=$(tracker)/results/6_final.odb TIMING_SPEF=$(tracker)/results/6_final.spef \
		TIMING_SDC=constraints/act_tracker_$$mode.sdc TIMING_LIBS="$$([ $$corner = SS ] && echo $(slow_libs) || echo $(fast_libs))" \
		openroad -no_splash -exit -threads $(THREADS) flow/final_timing.tcl > $(tracker)/timing/$${mode}_$$corner.log || exit 1; \
	done; done
	cp $(tracker)/results/6_final.gds $(@D)/act_tracker.gds
	for kind in v sdc spef; do cp $(tracker)/results/6_final.$$kind $(@D)/act_tracker.$$kind; done
	cp $(tracker)/results/6_final.odb $@

$(tracker)/cts/act_tracker.lef: $(tracker)/cts/act_tracker.odb
	$(tracker_orfs) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNER=WC
	cp $(tracker)/results/act_tracker_typ.lib $(@D)/act_tracker_SS.lib
	cp $(tracker)/results/act_tracker.lef $@

# timing views for the top from the final database, each corner in a session of its own, because
# with several corners loaded every view would take the slow clock-to-output. The three sessions run
# side by side, since the margins over input transition take most of an hour a corner at the top.
typical_libs = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
views = VIEWS_ODB=$(1)/final/$(2).odb VIEWS_SPEF=$(1)/final/$(2).spef VIEWS_SDC=constraints/$(2)_views.sdc \
	VIEWS_CORNER=$(3) VIEWS_LIBS="$(4)" VIEWS_LIB=$(1)/views/$(2)_$(3).lib $(5) \
	openroad -no_splash -exit -threads $(THREADS) flow/views.tcl > $(1)/views/$(2)_$(3).log

$(tracker)/stamps/views: FORCE
	$(call stamp,flow/views.tcl constraints/act_tracker_views.sdc constraints/act_tracker_common.tcl)

$(tracker)/views/act_tracker.lef: $(tracker)/stamps/views $(tracker)/final/act_tracker.odb
	mkdir -p $(@D)
	status=0; \
	$(call views,$(tracker),act_tracker,SS,$(slow_libs),VIEWS_LEF=$@) & slow=$$!; \
	$(call views,$(tracker),act_tracker,TT,$(typical_libs)) & typical=$$!; \
	$(call views,$(tracker),act_tracker,FF,$(fast_libs)) & fast=$$!; \
	for job in $$slow $$typical $$fast; do wait $$job || status=1; done; exit $$status

top = $(BUILD)/top
top_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/act_top.json"))["files"]))')
top_orfs = $(orfs) DESIGN_CONFIG=flow/top/config.mk LEVEL_DIR=$(top) PARTITION_VIEWS=$(abspath $(tracker)/views) \
	WORK_HOME=$(abspath $(top)) RESULTS_DIR=$(abspath $(top)/results) LOG_DIR=$(abspath $(top)/logs) \
	REPORTS_DIR=$(abspath $(top)/reports) OBJECTS_DIR=$(abspath $(top)/objects) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(dont_use)"

synth-top: $(top)/synth/act_top.v
floorplan-top: $(top)/floorplan/act_top.odb
place-top: $(top)/place/act_top.odb

$(top)/stamps/synth: FORCE
	$(call stamp,$(top_rtl) flow/top/config.mk constraints/act_top_flow.sdc constraints/act_top_common.tcl,$(dont_use))

$(top)/stamps/floorplan: FORCE | $(tracker)/views/act_tracker.lef
	$(call stamp,flow/floorplan.py flow/top/floorplan.mk flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl flow/scan.tcl $(tracker)/views/act_tracker.lef $(tracker)/views/act_tracker_SS.lib)

$(top)/stamps/place: FORCE
	$(call stamp,flow/top/place.mk flow/top/repair.tcl flow/spares.tcl flow/top/scan_stitch.tcl flow/scan.tcl flow/mode_timing.tcl constraints/act_top_func.sdc constraints/act_top_mbist.sdc)

# Synthesis reads only the partition's ports and arcs, so the abstract of its clock-tree database
# serves, and the top can be synthesized without a routed partition. Floorplan and placement read
# the final views, because the clock-tree abstract's latency differs from the routed partition's.
$(top)/synth/act_top.v: $(top)/stamps/synth | $(tracker)/cts/act_tracker.lef
	rm -rf $(top)/results $(top)/logs $(top)/reports $(top)/synth
	$(top_orfs) PARTITION_VIEWS=$(abspath $(tracker)/cts) do-yosys-canonicalize do-yosys
	mkdir -p $(@D)
	cp $(top)/results/1_2_yosys.v $@

$(top)/floorplan/act_top.odb: $(top)/stamps/floorplan $(top)/synth/act_top.v
	rm -f $(top)/results/[2-6]_* $(top)/logs/[2-6]_*
	$(openroad_python) flow/floorplan.py top $(tracker)/views/act_tracker.lef $(top)/outline.mk
	$(top_orfs) do-1_synth do-floorplan
	mkdir -p $(@D)
	cp $(top)/results/2_floorplan.odb $@

$(top)/place/act_top.odb: $(top)/stamps/place $(top)/floorplan/act_top.odb
	rm -f $(top)/results/[3-6]_* $(top)/logs/[3-6]_*
	$(top_orfs) do-place do-3_6_place_repair_timing
	for mode in func mbist; do \
		TIMING_MODE=$$mode TIMING_ODB=$(top)/results/3_6_place_repair_timing.odb TIMING_SDC=constraints/act_top_$$mode.sdc \
		TIMING_LIBS="$(slow_libs) $(tracker)/views/act_tracker_SS.lib" \
		openroad -no_splash -exit -threads $(THREADS) flow/mode_timing.tcl > $(top)/reports/timing_$$mode.log || exit 1; \
	done
	mkdir -p $(@D)
	cp $(top)/results/3_6_place_repair_timing.odb $@

# From the clock tree on, the top also reads the partition's GDS.
top_layout_orfs = $(subst flow/top/config.mk,flow/top/route.mk,$(top_orfs)) \
	PARTITION_GDS=$(abspath $(tracker)/final/act_tracker.gds)
register_file_lib = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
top_slow_libs = $(slow_libs) $(tracker)/views/act_tracker_SS.lib
top_fast_libs = $(fast_libs) $(tracker)/views/act_tracker_FF.lib

.PHONY: cts-top grt-top route-top routed-top final-top views-top
cts-top: $(top)/cts/act_top.odb
grt-top: $(top)/grt/act_top.odb
route-top: $(top)/route/act_top.odb
routed-top: $(top)/routed/act_top.odb
final-top: $(top)/final/act_top.odb
views-top: $(top)/views/act_top.lef

# The stamp hashes the partition's FF view, so it waits for the views to be written first; hashed
# before a views rebuild, it would change on the next make and rerun the tree for nothing.
$(top)/stamps/cts: FORCE | $(tracker)/views/act_tracker.lef
	$(call stamp,flow/top/route.mk flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/register_file_clocks.tcl $(tracker)/views/act_tracker_FF.lib)

$(top)/cts/act_top.odb: $(top)/stamps/cts $(top)/place/act_top.odb $(tracker)/views/act_tracker.lef
	rm -f $(top)/results/[4-6]_* $(top)/logs/[4-6]_* $(top)/reports/[4-6]_*
	$(top_layout_orfs) do-cts
	mkdir -p $(@D)
	cp $(top)/results/4_cts.sdc $(@D)/act_top.sdc
	cp $(top)/results/4_cts.odb $@

$(top)/grt/act_top.odb: $(top)/cts/act_top.odb
	rm -f $(top)/results/5_* $(top)/results/6_* $(top)/logs/[56]_* $(top)/reports/[56]_* $(top)/reports/congestion*
	$(top_layout_orfs) do-5_1_grt
	mkdir -p $(@D)
	cp $(top)/results/5_1_grt.odb $@

$(top)/route/act_top.odb: $(top)/grt/act_top.odb
	rm -f $(top)/results/5_[23]* $(top)/results/5_route* $(top)/results/6_* $(top)/logs/5_[23]* $(top)/logs/6_*
	$(top_layout_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(@D)
	cp $(top)/results/5_route.odb $@

# The flow's final stage writes the routed set, which the ECO stage (flow/eco.mk) repairs into the final set.
$(top)/routed/act_top.odb: $(top)/route/act_top.odb $(tracker)/final/act_tracker.odb
	rm -f $(top)/results/6_* $(top)/logs/6_*
	$(top_layout_orfs) do-finish
	$(top_layout_orfs) do-gds
	mkdir -p $(@D) $(top)/routed/timing
	for corner in SS FF; do for mode in func shift mbist; do \
		TIMING_MODE=$$mode TIMING_ODB=$(top)/results/6_final.odb TIMING_SPEF=$(top)/results/6_final.spef \
		TIMING_SDC=constraints/act_top_$$mode.sdc TIMING_LIBS="$$([ $$corner = SS ] && echo $(top_slow_libs) || echo $(top_fast_libs))" \
		openroad -no_splash -exit -threads $(THREADS) flow/final_timing.tcl > $(top)/routed/timing/$${mode}_$$corner.log || exit 1; \
	done; done
	cp $(top)/results/6_final.gds $(@D)/act_top.gds
	for kind in v sdc spef; do cp $(top)/results/6_final.$$kind $(@D)/act_top.$$kind; done
	cp $(top)/results/6_final.odb $@

# hand-off views of the top, each corner in a session of its own
$(top)/stamps/views: FORCE
	$(call stamp,flow/views.tcl constraints/act_top_views.sdc constraints/act_top_common.tcl)

$(top)/views/act_top.lef: $(top)/stamps/views $(top)/final/act_top.odb
	mkdir -p $(@D)
	status=0; \
	$(call views,$(top),act_top,SS,$(slow_libs) $(tracker)/views/act_tracker_SS.lib,VIEWS_LEF=$@) & slow=$$!; \
	$(call views,$(top),act_top,TT,$(typical_libs) $(tracker)/views/act_tracker_TT.lib) & typical=$$!; \
	$(call views,$(top),act_top,FF,$(fast_libs) $(tracker)/views/act_tracker_FF.lib) & fast=$$!; \
	for job in $$slow $$typical $$fast; do wait $$job || status=1; done; exit $$status

# Both levels are judged on their final databases. The partition's run starts once its views are
# written, beside the top's build under make -j2, and the top's follows, since the top's check of levels
# reads the partition's run. Every step runs, and the target fails if any of them failed. The committed
# bump feed points must equal those written from the final top's grid. The top's own views are
# hand-off (make handoff), which no step of sign-off reads.
.PHONY: signoff signoff-tracker
signoff-tracker: final-tracker views-tracker
	mkdir -p $(BUILD)/signoff
	signoff run signoff/act_tracker.toml --out $(BUILD)/signoff/act_tracker -j $(THREADS); \
		echo $$? > $(BUILD)/signoff/act_tracker.status

signoff: signoff-tracker final-top
	status=0; \
	[ "$$(cat $(BUILD)/signoff/act_tracker.status)" = 0 ] || status=1; \
	$(openroad_python) scripts/bump_sources.py $(top)/final/act_top.odb $(top)/final/bumps.toml && \
		cmp $(top)/final/bumps.toml signoff/act_top_bumps.toml || status=1; \
	signoff run signoff/act_top.toml --out $(BUILD)/signoff/act_top -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_PARTITION_ODB=$(tracker)/final/act_tracker.odb CHECK_TOP_ODB=$(top)/final/act_top.odb \
		CHECK_PARTITION_SPEF=$(tracker)/final/act_tracker.spef CHECK_TOP_SPEF=$(top)/final/act_top.spef || status=1; \
	exit $$status

.PHONY: place
place: place-tracker place-top
