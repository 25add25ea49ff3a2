# Hand-off of both levels, from their final databases and the views that views-tracker and views-top write.
.PHONY: handoff
handoff: $(tracker)/final/act_tracker.odb $(tracker)/views/act_tracker.lef $(top)/final/act_top.odb $(top)/views/act_top.lef
	python3 scripts/handoff.py --build $(BUILD) --out $(BUILD)/handoff --threads $(THREADS)

# the top's boundary paths timed with the partition's views and flat, per mode and corner
.PHONY: abstract-timing
abstract-timing: $(tracker)/final/act_tracker.odb $(tracker)/views/act_tracker.lef $(top)/final/act_top.odb
	python3 scripts/abstract_timing.py --build $(BUILD) --out $(BUILD)/abstract_timing --threads $(THREADS)

# the top's ports timed with its own views and flat, per mode and corner
.PHONY: top-views-timing
top-views-timing: $(tracker)/views/act_tracker.lef $(top)/final/act_top.odb $(top)/views/act_top.lef
	python3 scripts/top_views_timing.py --build $(BUILD) --out $(BUILD)/top_views_timing --threads $(THREADS)

# the BIST and scan map, traced through the final databases
BIST_MAP_LABEL ?=
.PHONY: bist-map-final
bist-map-final: $(tracker)/final/act_tracker.odb $(top)/final/act_top.odb
	mkdir -p $(BUILD)/checks
	python3 scripts/bist_map.py --partition $(tracker)/final/act_tracker.odb --top $(top)/final/act_top.odb \
		$(if $(BIST_MAP_LABEL),--label "$(BIST_MAP_LABEL)") > $(BUILD)/checks/bist_map.rst
	mv $(BUILD)/checks/bist_map.rst doc/bist_map.rst

# routed figures behind the partition's port budgets, in the functional mode
.PHONY: port-budgets
port-budgets: $(tracker)/final/act_tracker.odb $(tracker)/views/act_tracker.lef $(top)/final/act_top.odb
	python3 scripts/port_budgets.py --build $(BUILD) --out $(BUILD)/port_budgets --threads $(THREADS)

# floorplan pictures of both final databases, which runs/ keeps for the README
.PHONY: pictures
pictures: $(tracker)/final/act_tracker.odb $(top)/final/act_top.odb
	mkdir -p $(BUILD)/pictures
	$(openroad_python) scripts/layout_picture.py $(tracker)/final/act_tracker.odb $(BUILD)/pictures/act_tracker_final.png
	$(openroad_python) scripts/layout_picture.py $(top)/final/act_top.odb $(BUILD)/pictures/act_top_final.png
