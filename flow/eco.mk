# Repair of the routed top as sign-off times it: the spare flops far from their clock drivers get a
# buffer of their own, then hold is repaired one mode and one corner a session with each mode's own
# constraints, because the flow's two-corner sessions misread hold into axi_clk and no longer repair it.
eco = $(top)/eco
eco_modes = func mbist shift
eco_session = openroad -no_splash -exit -threads $(THREADS)
eco_orfs = $(top_layout_orfs) WORK_HOME=$(abspath $(eco)) RESULTS_DIR=$(abspath $(eco)/results) \
	LOG_DIR=$(abspath $(eco)/logs) REPORTS_DIR=$(abspath $(eco)/reports) OBJECTS_DIR=$(abspath $(eco)/objects)

# A mode is repaired when some endpoint's hold slack at FF lies below the limit, and the repair aims at
# the margin. Setup at SS may fall by at most the tolerance. All three are in ps.
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_LIMIT ?= 0
ECO_SETUP_TOLERANCE ?= 3

# Slew and capacitance are repaired first, at SS in the functional mode on the routed parasitics, with
# this margin in percent. Repair before routing judges slew on estimates, and two routed nets of top run 8
# ended over the 320 ps limit (scan_out[37] from u_tracker_nw at 344 ps where placement estimated 235 ps,
# lane_rx_data[9] at 321 ps). The new nets are estimated again, so the margin covers their error.
ECO_SLEW_MARGIN ?= 10

# A spare flop farther than this many um from its clock driver gets a buffer of its own halfway
# (flow/top/eco_clock.tcl): spare_20_flop_0 of the release 1.2 build, 93 um away, read 116.5 ps of
# clock transition at TT against the specification's 60 ps, and the six flops beyond 30 um read 40 ps
# and more.
ECO_SPARE_CLOCK_DISTANCE ?= 30
ECO_SPARE_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_L

# The kit's clock gates carry a when condition on their clock arcs, under which OpenSTA passes no edge
# through the divider's gate while scan_mode holds its test enable high: shift hold read -146.1 ps on
# 171 endpoints of the fourth top run's final database, and 2.9 ps without the condition, as sign-off reads it. The
# stage times with a run-time copy of the kit's sequential Liberty without it.
eco_seq = asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib
eco_slow_libs = $(filter-out %/$(call eco_seq,SS),$(top_slow_libs)) $(eco)/lib/$(call eco_seq,SS)
eco_fast_libs = $(filter-out %/$(call eco_seq,FF),$(top_fast_libs)) $(eco)/lib/$(call eco_seq,FF)

$(eco)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

.PHONY: eco-top
eco-top: $(top)/final/act_top.odb

eco_inputs = flow/eco.mk flow/top/eco_clock.tcl flow/top/eco_load.tcl flow/top/eco_hold.tcl flow/top/eco_setup.tcl flow/top/eco_route.tcl \
	flow/final_timing.tcl constraints/act_top_common.tcl $(foreach mode,$(eco_modes),constraints/act_top_$(mode).sdc)

$(top)/stamps/eco: FORCE
	$(call stamp,$(eco_inputs),$(ECO_HOLD_MARGIN) $(ECO_HOLD_LIMIT) $(ECO_SETUP_TOLERANCE) $(ECO_SLEW_MARGIN) $(ECO_SPARE_CLOCK_DISTANCE) $(ECO_SPARE_CLOCK_BUFFER))

# hold at FF, each mode on the database that the one before wrote
$(eco)/work/hold.odb: $(top)/stamps/eco $(top)/routed/act_top.odb $(eco)/lib/$(call eco_seq,FF) $(eco)/lib/$(call eco_seq,SS)
	rm -rf $(eco)/work $(eco)/logs $(eco)/reports $(eco)/results $(eco)/objects $(eco)/timing
	mkdir -p $(eco)/work $(eco)/logs
	ECO_ODB=$(top)/routed/act_top.odb ECO_SPARE_CLOCK_DISTANCE=$(ECO_SPARE_CLOCK_DISTANCE) \
	ECO_SPARE_CLOCK_BUFFER=$(ECO_SPARE_CLOCK_BUFFER) ECO_ODB_OUT=$(eco)/work/clock.odb ECO_CHANGED_OUT=$(eco)/work/clock.cells \
	$(eco_session) flow/top/eco_clock.tcl > $(eco)/logs/clock.log
	grep '^spare clock: [0-9]' $(eco)/logs/clock.log
	ECO_MODE=func ECO_LIBS="$(eco_slow_libs)" ECO_ODB=$(eco)/work/clock.odb ECO_SPEF=$(top)/routed/act_top.spef \
	ECO_SDC=constraints/act_top_func.sdc ECO_CHANGED=$(eco)/work/clock.cells ECO_DONT_USE="$(dont_use)" ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_LIMIT=-1000000 \
	ECO_ODB_OUT=$(eco)/work/slew.odb ECO_CHANGED_OUT=$(eco)/work/slew.cells \
	$(eco_session) flow/top/eco_hold.tcl > $(eco)/logs/slew.log
	odb=$(eco)/work/slew.odb; changed="$(eco)/work/clock.cells $(eco)/work/slew.cells"; \
	for mode in $(eco_modes); do \
		ECO_MODE=$$mode ECO_LIBS="$(eco_fast_libs)" ECO_ODB=$$odb ECO_SPEF=$(top)/routed/act_top.spef \
		ECO_SDC=constraints/act_top_$$mode.sdc ECO_CHANGED="$$changed" ECO_DONT_USE="$(dont_use)" \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) \
		ECO_ODB_OUT=$(eco)/work/hold_$$mode.odb ECO_CHANGED_OUT=$(eco)/work/hold_$$mode.cells \
		$(eco_session) flow/top/eco_hold.tcl > $(eco)/logs/hold_$$mode.log || exit 1; \
		grep '^hold ' $(eco)/logs/hold_$$mode.log; \
		odb=$(eco)/work/hold_$$mode.odb; changed="$$changed $(eco)/work/hold_$$mode.cells"; \
	done
	cat $(eco)/work/clock.cells $(eco)/work/slew.cells $(foreach mode,$(eco_modes),$(eco)/work/hold_$(mode).cells) > $(eco)/work/hold.cells
	cp $(eco)/work/hold_$(lastword $(eco_modes)).odb $@

# setup at SS in each mode, before and after the repair
$(eco)/work/setup.log: $(eco)/work/hold.odb $(eco)/lib/$(call eco_seq,SS)
	rm -f $@
	for mode in $(eco_modes); do \
		ECO_MODE=$$mode ECO_LIBS="$(eco_slow_libs)" ECO_ODB=$(top)/routed/act_top.odb ECO_SPEF=$(top)/routed/act_top.spef \
		ECO_SDC=constraints/act_top_$$mode.sdc ECO_CHANGED= \
		$(eco_session) flow/top/eco_setup.tcl > $(eco)/logs/setup_$${mode}_before.log || exit 1; \
		before=$$(sed -n 's/^setup [a-z]* SS: worst \([-0-9.]*\) ps.*/\1/p' $(eco)/logs/setup_$${mode}_before.log); \
		[ -n "$$before" ] || exit 1; \
		ECO_MODE=$$mode ECO_LIBS="$(eco_slow_libs)" ECO_ODB=$(eco)/work/hold.odb ECO_SPEF=$(top)/routed/act_top.spef \
		ECO_SDC=constraints/act_top_$$mode.sdc ECO_CHANGED=$(eco)/work/hold.cells \
		ECO_SETUP_BEFORE=$$before ECO_SETUP_TOLERANCE=$(ECO_SETUP_TOLERANCE) \
		$(eco_session) flow/top/eco_setup.tcl > $(eco)/logs/setup_$${mode}_after.log || exit 1; \
		grep -h '^setup ' $(eco)/logs/setup_$${mode}_after.log >> $@.new; \
	done
	cat $@.new
	mv $@.new $@

# Routing, extraction and the GDS, as the flow's final stage writes them. Without any new or resized
# cell, the final set is copied. Detailed routing can stop on pins of untouched nets that lost their
# access point (DRT-1231, top run 8). Their nets are then routed again too, in up to three rounds.
$(top)/final/act_top.odb: $(eco)/work/setup.log
	rm -rf $(eco)/results $(eco)/reports $(eco)/objects $(eco)/timing $(top)/final
	mkdir -p $(eco)/results $(eco)/timing $(@D)
	if grep -q . $(eco)/work/hold.cells; then \
		: > $(eco)/work/reroute.pins; routed=; \
		for round in 1 2 3; do \
			ECO_LIBS="$(top_slow_libs)" ECO_ODB=$(eco)/work/hold.odb ECO_SDC=$(top)/routed/act_top.sdc ECO_CHANGED=$(eco)/work/hold.cells \
			ECO_REROUTE_PINS=$(eco)/work/reroute.pins $(eco_orfs) run RUN_SCRIPT=flow/top/eco_route.tcl RUN_LOG_NAME_STEM=route_$$round \
				&& { routed=1; break; }; \
			sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(eco)/logs/route_$$round.log > $(eco)/work/new.pins; \
			grep -q . $(eco)/work/new.pins || exit 1; \
			cat $(eco)/work/new.pins >> $(eco)/work/reroute.pins; \
		done; \
		[ -n "$$routed" ] && $(eco_orfs) do-gds; \
	else \
		echo "eco-top: no mode has a hold miss, so the final set is a copy of the routed set"; \
		for kind in odb v sdc spef gds; do cp $(top)/routed/act_top.$$kind $(eco)/results/6_final.$$kind; done; \
	fi
	for corner in SS FF; do for mode in $(eco_modes); do \
		TIMING_MODE=$$mode TIMING_ODB=$(eco)/results/6_final.odb TIMING_SPEF=$(eco)/results/6_final.spef \
		TIMING_SDC=constraints/act_top_$$mode.sdc TIMING_LIBS="$$([ $$corner = SS ] && echo $(eco_slow_libs) || echo $(eco_fast_libs))" \
		$(eco_session) flow/final_timing.tcl > $(eco)/timing/$${mode}_$$corner.log || exit 1; \
		grep -E '^(mode|worst slack|tns)' $(eco)/timing/$${mode}_$$corner.log | paste -sd' '; \
	done; done
	for kind in gds v sdc spef; do cp $(eco)/results/6_final.$$kind $(@D)/act_top.$$kind; done
	cp $(eco)/results/6_final.odb $@
