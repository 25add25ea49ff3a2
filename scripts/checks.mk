# The project's own checks, on the databases named below (placed by default, final once routed).
CHECK_PARTITION_ODB ?= $(BUILD)/tracker/place/act_tracker.odb
CHECK_TOP_ODB ?= $(BUILD)/top/place/act_top.odb
CHECK_PARTITION_VIEW ?= $(BUILD)/tracker/views/act_tracker_SS.lib
CHECK_PARTITION_VIEWS ?= $(patsubst %/,%,$(dir $(CHECK_PARTITION_VIEW)))
CHECK_VIEWS_SDC ?= constraints/act_tracker_views.sdc
CHECK_PARTITION_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_PARTITION_REPORT ?= $(BUILD)/signoff/act_tracker/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/act_top/report.json
CHECK_THREADS ?= 3
CHECK_WORK ?= $(BUILD)/checks
# clocks are propagated only on databases with a built tree, which the final ones have
CHECK_CLOCKS ?= $(if $(CHECK_TOP_SPEF),propagated,ideal)
checks = $(CHECK_WORK)
check_parts = four-state scan-shift check-targets check-floorplan flat-timing ir-levels clock-pins

.PHONY: checks $(check_parts) bist-map

# every part runs, and the target fails when any of them did
checks:
	@status=0; for part in $(check_parts); do $(MAKE) --no-print-directory $$part || { echo "checks: $$part FAILED"; status=1; }; done; \
	if [ $$status -eq 0 ]; then echo "checks: PASS"; else echo "checks: FAIL"; fi; exit $$status

four-state:
	python3 scripts/four_state.py --netlist $(CHECK_TOP_ODB) --partition $(CHECK_PARTITION_ODB) --work $(checks)/four_state

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_PARTITION_ODB) --work $(checks)/scan_shift/tracker
	python3 scripts/scan_shift.py $(CHECK_TOP_ODB) --partition $(CHECK_PARTITION_ODB) --work $(checks)/scan_shift/top

check-targets:
	python3 scripts/check_targets.py --partition $(CHECK_PARTITION_ODB) --top $(CHECK_TOP_ODB) --partition-view $(CHECK_PARTITION_VIEW) \
		--threads $(CHECK_THREADS) --work $(checks)/targets \
		$(if $(CHECK_PARTITION_SPEF),--partition-spef $(CHECK_PARTITION_SPEF)) $(if $(CHECK_TOP_SPEF),--top-spef $(CHECK_TOP_SPEF))

# channel widths between partitions, pin sides, keep-out, macro orientation and chains
check-floorplan:
	openroad -python -exit -threads $(CHECK_THREADS) scripts/check_floorplan.py tracker $(CHECK_PARTITION_ODB)
	openroad -python -exit -threads $(CHECK_THREADS) scripts/check_floorplan.py top $(CHECK_TOP_ODB)

# Without extracted parasitics, each level's placement estimate is written beside its netlist.
flat-timing:
	mkdir -p $(checks)/flat
	FLAT_EXPORT_DB=$(CHECK_PARTITION_ODB) FLAT_EXPORT_NETLIST=$(checks)/flat/act_tracker.v FLAT_EXPORT_SPEF=$(checks)/flat/act_tracker.spef \
		openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(checks)/flat/export_tracker.log
	FLAT_EXPORT_DB=$(CHECK_TOP_ODB) FLAT_EXPORT_NETLIST=$(checks)/flat/act_top.v FLAT_EXPORT_SPEF=$(checks)/flat/act_top.spef \
		openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(checks)/flat/export_top.log
	FLAT_PARTITION_NETLIST=$(checks)/flat/act_tracker.v FLAT_TOP_NETLIST=$(checks)/flat/act_top.v \
		FLAT_PARTITION_SPEF=$(or $(CHECK_PARTITION_SPEF),$(checks)/flat/act_tracker.spef) \
		FLAT_TOP_SPEF=$(or $(CHECK_TOP_SPEF),$(checks)/flat/act_top.spef) FLAT_THREADS=$(CHECK_THREADS) \
		FLAT_CLOCKS=$(CHECK_CLOCKS) FLAT_LOGS=$(checks)/flat/logs \
		sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl

# static drop of both levels added up, from the sign-off command's reports of each level
ir-levels:
	python3 scripts/ir_levels.py --partition-report $(CHECK_PARTITION_REPORT) --top-report $(CHECK_TOP_REPORT)

# clock transition that the top delivers at each partition's clock pin, per corner, against the one
# the partition's views assume
clock-pins:
	python3 scripts/clock_pin_transition.py --top $(CHECK_TOP_ODB) $(if $(CHECK_TOP_SPEF),--top-spef $(CHECK_TOP_SPEF)) \
		--views $(CHECK_PARTITION_VIEWS) --sdc $(CHECK_VIEWS_SDC) --threads $(CHECK_THREADS) --work $(checks)/clock_pins

bist-map:
	mkdir -p $(checks)
	python3 scripts/bist_map.py --partition $(CHECK_PARTITION_ODB) --top $(CHECK_TOP_ODB) > $(checks)/bist_map.rst
	mv $(checks)/bist_map.rst doc/bist_map.rst
