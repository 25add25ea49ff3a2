orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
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
	$(call stamp,$(tracker_rtl) designs/act_tracker.json flow/tracker/config.mk constraints/act_tracker_flow.sdc constraints/act_tracker_common.tcl,$(dont_use))

$(tracker)/stamps/floorplan: FORCE
	$(call stamp,flow/floorplan.py flow/tracker/floorplan.mk flow/tracker/floorplan.tcl flow/tracker/scan_swap.tcl flow/tracker/pdn.tcl flow/scan.tcl)

$(tracker)/stamps/place: FORCE
	$(call stamp,flow/tracker/place.mk flow/tracker/repair.tcl flow/tracker/scan_stitch.tcl flow/scan.tcl flow/mode_timing.tcl constraints/act_tracker_func.sdc constraints/act_tracker_mbist.sdc)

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

# A clock tree, built only so that the timing views carry its latency. A view of the placed
# partition would count the unbuffered clock net's delay into every arc.
$(tracker)/stamps/cts: FORCE
	$(call stamp,flow/tracker/cts.mk)

$(tracker)/cts/act_tracker.odb: $(tracker)/stamps/cts $(tracker)/place/act_tracker.odb
	rm -f $(tracker)/results/[4-6]_* $(tracker)/logs/[4-6]_*
	$(tracker_orfs) do-cts
	mkdir -p $(@D)
	cp $(tracker)/results/4_cts.odb $@

# timing views for the top, each corner in a session of its own
$(tracker)/views/act_tracker.lef: $(tracker)/cts/act_tracker.odb
	mkdir -p $(@D)
	$(tracker_orfs) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNER=WC
	cp $(tracker)/results/act_tracker_typ.lib $(@D)/act_tracker_SS.lib
	$(tracker_orfs) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNER=TC
	cp $(tracker)/results/act_tracker_typ.lib $(@D)/act_tracker_TT.lib
	$(tracker_orfs) do-generate_abstract ABSTRACT_SOURCE=4_cts CORNER=BC
	cp $(tracker)/results/act_tracker_typ.lib $(@D)/act_tracker_FF.lib
	cp $(tracker)/results/act_tracker.lef $@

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
	$(call stamp,$(top_rtl) designs/act_top.json flow/top/config.mk constraints/act_top_flow.sdc constraints/act_top_common.tcl,$(dont_use))

$(top)/stamps/floorplan: FORCE
	$(call stamp,flow/floorplan.py flow/top/floorplan.mk flow/top/floorplan.tcl flow/top/scan_swap.tcl flow/top/pdn.tcl flow/scan.tcl $(tracker)/views/act_tracker.lef $(tracker)/views/act_tracker_SS.lib)

$(top)/stamps/place: FORCE
	$(call stamp,flow/top/place.mk flow/top/repair.tcl flow/top/scan_stitch.tcl flow/scan.tcl flow/mode_timing.tcl constraints/act_top_func.sdc constraints/act_top_mbist.sdc)

# the partition's views must exist, since synthesis reads its liberty view as a black box
$(top)/synth/act_top.v: $(top)/stamps/synth | $(tracker)/views/act_tracker.lef
	rm -rf $(top)/results $(top)/logs $(top)/reports $(top)/synth
	$(top_orfs) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D)
	cp $(top)/results/1_2_yosys.v $@

$(top)/floorplan/act_top.odb: $(top)/stamps/floorplan $(top)/synth/act_top.v
	rm -f $(top)/results/[2-6]_* $(top)/logs/[2-6]_*
	$(openroad_python) flow/floorplan.py top $(tracker)/views/act_tracker.lef $(top)/outline.mk
	$(top_orfs) do-floorplan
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

.PHONY: place
place: place-tracker place-top
