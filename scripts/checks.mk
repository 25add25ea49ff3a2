# The project's own checks, on the databases named below (placed by default, final once routed).
CHECK_PARTITION_ODB ?= $(BUILD)/tracker/place/act_tracker.odb
CHECK_TOP_ODB ?= $(BUILD)/top/place/act_top.odb
CHECK_PARTITION_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_THREADS ?= 4
checks = $(BUILD)/checks

.PHONY: checks four-state scan-shift check-targets flat-timing bist-map
checks: four-state scan-shift check-targets flat-timing

four-state:
	python3 scripts/four_state.py --netlist $(CHECK_TOP_ODB) --partition $(CHECK_PARTITION_ODB) --work $(checks)/four_state

scan-shift:
	python3 scripts/scan_shift.py $(CHECK_PARTITION_ODB) --work $(checks)/scan_shift/tracker
	python3 scripts/scan_shift.py $(CHECK_TOP_ODB) --partition $(CHECK_PARTITION_ODB) --work $(checks)/scan_shift/top

check-targets:
	python3 scripts/check_targets.py --partition $(CHECK_PARTITION_ODB) --top $(CHECK_TOP_ODB) --work $(checks)/targets \
		$(if $(CHECK_PARTITION_SPEF),--partition-spef $(CHECK_PARTITION_SPEF)) $(if $(CHECK_TOP_SPEF),--top-spef $(CHECK_TOP_SPEF))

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
		sta -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl

bist-map:
	mkdir -p $(checks)
	python3 scripts/bist_map.py --partition $(CHECK_PARTITION_ODB) --top $(CHECK_TOP_ODB) > $(checks)/bist_map.rst
	mv $(checks)/bist_map.rst doc/bist_map.rst
