# OpenROAD-flow-scripts stages through global placement

FLOW_BUILD ?= build
FLOW_DIR = $(abspath $(FLOW_BUILD))/rgr
FLOW_RESULTS = $(FLOW_DIR)/results
FLOW_CORES ?= 8
# The detailed router's threads, in the route stage and in the repair, hold and late-change routes.
# Every other step keeps FLOW_CORES. The router's result does not depend on its thread count (see
# flow/route_retry.tcl), so this setting is no part of any stage's key.
ROUTE_CORES ?= 14

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin, and no flop with an asynchronous reset may appear.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_DIR) RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_DIR)/logs \
	REPORTS_DIR=$(FLOW_DIR)/reports OBJECTS_DIR=$(FLOW_DIR)/objects \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(SB_DEPTH),SB_DEPTH=$(SB_DEPTH)) $(FLOW_ARGS)

# A stage reruns only when the content of its inputs or its settings changed. It reads
# flow/config.mk up to the heading of the next stage, since the file is arranged by stage.
# $(1) key file, $(2) input files, $(3) settings, $(4) heading of the next stage
define flow_key
	@mkdir -p $(dir $(1))
	@{ cat $(2); sed '/^# $(4)$$/,$$d' flow/config.mk; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_SETTINGS = $(FLOW_DONT_USE) | $(SB_DEPTH) | $(FLOW_ARGS)

# A script with a detailed route after an edit, run up to three times: when its route stopped
# on pins without access point (DRT-1231), flow/route_retry.tcl wrote them to the pins file and
# the next attempt, in a new session, rips up their nets first. Each failed attempt keeps its log.
# $(1) command, $(2) its log, $(3) pins file
define route_attempts
	rm -f $(3)
	for attempt in 1 2 3; do \
		if RGR_RIP_PINS=$(3) $(1); then exit 0; fi; \
		cp $(2) $(basename $(2))_attempt$$attempt.log; \
		grep -q '^route_retry: DRT-1231' $(2) && test $$attempt -lt 3 || exit 1; \
		echo "Route: DRT-1231 in attempt $$attempt ($$(tr '\n' ' ' < $(3))), the stage runs again"; \
	done
endef

.PHONY: synth floorplan place place_report check_floorplan cts grt route eco hold final gds final_timing final_picture \
	check_scan FORCE
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
hold: $(FLOW_DIR)/5_hold.odb
final gds: $(FLOW_DIR)/6_final.gds

# synthesis
SYNTH_INPUTS = $(sort $(wildcard rtl/*.v)) constraints/flow.sdc constraints/func.sdc

$(FLOW_DIR)/synth.key: FORCE
	$(call flow_key,$@,$(SYNTH_INPUTS),$(FLOW_SETTINGS),floorplan)

# The count by Vt goes to synth_cells.txt.
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.key
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
	awk '$$1 ~ /_ASAP7_75t_/ { split($$1, part, "_"); count[part[4]]++; total++ } \
		$$1 ~ /^fake/ { macros++ } \
		END { printf "cells %d macros %d", total, macros; for (vt in count) printf " %s %d", vt, count[vt]; print "" }' \
		$@ > $(FLOW_DIR)/synth_cells.txt
	cat $(FLOW_DIR)/synth_cells.txt

# floorplan, macros, pins, scan swap, taps and grid
FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/scan_swap.tcl $(wildcard flow/pdn.tcl)

$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/1_synth.v FORCE
	$(call flow_key,$@,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS),placement)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.key
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# placement
# The run fails on an illegal placement, an open supply pin, an unconstrained endpoint or a
# constraint that matches nothing.
PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb flow/global_place.tcl flow/detail_place.tcl \
	flow/lane_buffers.tcl constraints/flow.sdc constraints/func.sdc constraints/shift.sdc

$(FLOW_DIR)/place.key: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call flow_key,$@,$(PLACE_INPUTS),$(FLOW_SETTINGS),clock tree)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.key
	rm -f $@
	$(ORFS) clean_place
	$(ORFS) do-place
	CHECK_SDCS='$(abspath constraints/func.sdc constraints/shift.sdc constraints/flow.sdc)' \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_flow.tcl) RUN_LOG_NAME_STEM=3_check_flow
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_DIR)/3_place.sdc
	cp $(FLOW_RESULTS)/3_place.odb $@

# slack, Vt mix, congestion and a picture of the placement
place_report: $(FLOW_DIR)/3_place.odb
	REPORT_DIR=$(FLOW_DIR) $(ORFS) run RUN_SCRIPT=$(abspath scripts/place_report.tcl) \
		RUN_LOG_NAME_STEM=3_place_report
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen openroad -gui -no_splash \
		$(abspath scripts/place_picture.tcl) > $(FLOW_DIR)/logs/3_place_picture.log 2>&1
	cat $(FLOW_DIR)/place_summary.txt

# floorplan and scan targets
check_floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_DESIGN=$(FLOW_DIR)/3_place.odb CHECK_NETLIST=$(FLOW_DIR)/1_synth.v \
		CHECK_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# From the tree on, flow/config.mk adds the fast corner and the hold margin.
ORFS_LATE = $(ORFS) RGR_AFTER_PLACE=1

# scan chains, clock tree and repair at both corners
CTS_INPUTS = $(FLOW_DIR)/3_place.odb flow/scan_stitch.tcl flow/clock_tree_setup.tcl \
	flow/clock_tree_repair.tcl flow/routing_layers.tcl flow/clock_leaf_slew.tcl scripts/clock_report.tcl flow/delay_cells.tcl \
	constraints/flow.sdc constraints/func.sdc

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/3_place.odb FORCE
	$(call flow_key,$@,$(CTS_INPUTS),$(FLOW_SETTINGS),global route)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.key
	rm -f $@
	$(ORFS_LATE) clean_cts
	$(ORFS_LATE) do-cts
	CHECK_DESIGN=$(FLOW_RESULTS)/4_cts.odb CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt \
		openroad -no_init -no_splash -exit scripts/check_scan.tcl > $(FLOW_DIR)/logs/4_check_scan.log \
		|| { grep FAIL $(FLOW_DIR)/logs/4_check_scan.log; exit 1; }
	cp $(FLOW_RESULTS)/4_cts.odb $@

# global route with repair
$(FLOW_DIR)/grt.key: $(FLOW_DIR)/4_cts.odb FORCE
	$(call flow_key,$@,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/routing_layers.tcl flow/global_route_repair.tcl \
		flow/lane_buffers.tcl flow/clock_leaf_slew.tcl flow/delay_cells.tcl,$(FLOW_SETTINGS),detailed route)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.key
	rm -f $@
	$(ORFS_LATE) clean_route
	$(ORFS_LATE) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

# detailed route, antennas and filler cells
$(FLOW_DIR)/route.key: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call flow_key,$@,$(FLOW_DIR)/5_1_grt.odb,$(FLOW_SETTINGS),finishing)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.key
	rm -f $@
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.*
	$(ORFS_LATE) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# hold round on the repaired and routed database, timed on an extraction in a session of its own
# Before its repairs it takes out the hold buffers that flow/hold_trim.tcl chose on the same
# extraction: those whose removal leaves HOLD_TRIM_MARGIN ps of hold slack in the functional and
# shift modes at both corners, whose driver keeps HOLD_TRIM_SETUP ps of setup slack, and whose
# joined net spans at most HOLD_TRIM_SPAN um; at most HOLD_TRIM_MAX, no two on one path.
HOLD_TRIM_MARGIN = 20
HOLD_TRIM_SETUP = 30
HOLD_TRIM_SPAN = 60
HOLD_TRIM_MAX = 600
HOLD_TRIM_SETTINGS = $(HOLD_TRIM_MARGIN) $(HOLD_TRIM_SETUP) $(HOLD_TRIM_SPAN) $(HOLD_TRIM_MAX)
# $(1) mode, $(2) corner, and for the choice the further environment
hold_trim = TRIM_DB=$(FLOW_RESULTS)/5_eco.odb TRIM_SPEF=$(FLOW_RESULTS)/5_hold_in.spef TRIM_MODE=$(1) TRIM_CORNER=$(2) \
	TRIM_OUT=$(FLOW_RESULTS)/5_trim_$(1)_$(2).txt $(3) openroad -no_init -no_splash -exit $(abspath flow/hold_trim.tcl) \
	> $(FLOW_DIR)/logs/5_5_trim_$(1)_$(2).log 2>&1

$(FLOW_DIR)/hold.key: $(FLOW_DIR)/5_eco.odb FORCE
	$(call flow_key,$@,$(FLOW_DIR)/5_eco.odb flow/extract_spef.tcl flow/hold_trim.tcl flow/eco_hold.tcl flow/eco_slew_split.tcl flow/eco_state.tcl flow/delay_cells.tcl \
		flow/route_retry.tcl flow/routing_layers.tcl constraints/flow.sdc constraints/func.sdc constraints/shift.sdc,$(FLOW_SETTINGS) | $(HOLD_TRIM_SETTINGS),finishing)

$(FLOW_DIR)/5_hold.odb: $(FLOW_DIR)/hold.key
	rm -f $@ $(FLOW_RESULTS)/5_hold.odb $(FLOW_RESULTS)/5_trim_*.txt
	cp $(FLOW_DIR)/5_eco.odb $(FLOW_RESULTS)/5_eco.odb
	RGR_SPEF_IN=5_eco.odb RGR_SPEF_SDC=5_route.sdc RGR_SPEF_OUT=$(FLOW_RESULTS)/5_hold_in.spef \
		$(ORFS_LATE) run RUN_SCRIPT=$(abspath flow/extract_spef.tcl) RUN_LOG_NAME_STEM=5_5_hold_extract
	$(call hold_trim,flow,slow) & one=$$!; $(call hold_trim,shift,slow) & two=$$!; \
		$(call hold_trim,shift,fast) & three=$$!; status=0; \
		for job in $$one $$two $$three; do wait $$job || status=1; done; \
		test $$status = 0 || { tail -n 3 $(FLOW_DIR)/logs/5_5_trim_*.log; exit 1; }
	$(call hold_trim,flow,fast,TRIM_SELECT=$(FLOW_RESULTS)/5_hold_trim.txt TRIM_MARGIN=$(HOLD_TRIM_MARGIN) \
		TRIM_SETUP=$(HOLD_TRIM_SETUP) TRIM_SPAN=$(HOLD_TRIM_SPAN) TRIM_MAX=$(HOLD_TRIM_MAX) \
		TRIM_TABLES="$(foreach run,flow_slow shift_slow shift_fast,$(FLOW_RESULTS)/5_trim_$(run).txt)") \
		|| { tail -n 3 $(FLOW_DIR)/logs/5_5_trim_flow_fast.log; exit 1; }
	grep -h '^TRIM' $(FLOW_DIR)/logs/5_5_trim_*.log
	$(call route_attempts,RGR_ROUTE_THREADS=$(ROUTE_CORES) RGR_HOLD_SPEF=$(FLOW_RESULTS)/5_hold_in.spef \
		RGR_HOLD_TRIM=$(FLOW_RESULTS)/5_hold_trim.txt \
		RGR_HOLD_DB=$(FLOW_RESULTS)/5_hold.odb $(ORFS_LATE) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) \
		RUN_LOG_NAME_STEM=5_5_hold,$(FLOW_DIR)/logs/5_5_hold.log,$(FLOW_DIR)/hold_rip_pins.txt)
	grep '^HOLD' $(FLOW_DIR)/logs/5_5_hold.log
	cp $(FLOW_RESULTS)/5_hold.odb $@

# threshold-voltage swaps for the last timing misses and then for slew (eco/late_slew.tcl, the
# late change's slew step, on the same extraction), final report, extraction and GDS with the
# SRAMs as black boxes, from the repaired database
$(FLOW_DIR)/final.key: $(FLOW_DIR)/5_hold.odb FORCE
	$(call flow_key,$@,$(FLOW_DIR)/5_hold.odb flow/vt_swap.tcl eco/late_slew.tcl flow/vt_apply.tcl flow/final_report.tcl,$(FLOW_SETTINGS),end)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/final.key
	rm -f $@
	$(ORFS_LATE) clean_finish
	cp $(FLOW_DIR)/5_hold.odb $(FLOW_RESULTS)/5_hold.odb
	RGR_VT_IN=5_hold.odb RGR_VT_SDC=5_route.sdc RGR_VT_LIST=$(FLOW_RESULTS)/5_vt_swaps.txt \
		$(ORFS_LATE) run RUN_SCRIPT=$(abspath flow/vt_swap.tcl) RUN_LOG_NAME_STEM=5_5_vt_swap
	grep '^VT' $(FLOW_DIR)/logs/5_5_vt_swap.log
	RGR_VT_IN=5_hold.odb RGR_VT_SDC=5_route.sdc RGR_VT_LIST=$(FLOW_RESULTS)/5_vt_swaps.txt \
		RGR_SLEW_LIST=$(FLOW_RESULTS)/5_slew_swaps.txt \
		$(ORFS_LATE) run RUN_SCRIPT=$(abspath eco/late_slew.tcl) RUN_LOG_NAME_STEM=5_5_slew
	grep '^SLEW' $(FLOW_DIR)/logs/5_5_slew.log
	cat $(FLOW_RESULTS)/5_vt_swaps.txt $(FLOW_RESULTS)/5_slew_swaps.txt > $(FLOW_RESULTS)/5_final_swaps.txt
	RGR_VT_IN=5_hold.odb RGR_VT_SDC=5_route.sdc RGR_VT_LIST=$(FLOW_RESULTS)/5_final_swaps.txt \
		RGR_VT_OUT=$(FLOW_RESULTS)/5_route.odb \
		$(ORFS_LATE) run RUN_SCRIPT=$(abspath flow/vt_apply.tcl) RUN_LOG_NAME_STEM=5_5_vt_apply
	grep '^VT' $(FLOW_DIR)/logs/5_5_vt_apply.log
	$(ORFS_LATE) do-finish
	$(ORFS_LATE) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

# routed timing, each mode at each corner in a session of its own
TIMING_RUNS = func_slow func_fast shift_slow shift_fast
final_timing: $(FLOW_DIR)/6_final.gds
	for run in $(TIMING_RUNS); do \
		TIMING_MODE=$${run%_*} TIMING_CORNER=$${run#*_} TIMING_DB=$(FLOW_RESULTS)/6_final.odb \
		TIMING_SPEF=$(FLOW_RESULTS)/6_final.spef TIMING_OUT=$(FLOW_DIR)/timing \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/final_timing.tcl \
			> $(FLOW_DIR)/logs/6_timing_$$run.log 2>&1 || exit 1; \
		cat $(FLOW_DIR)/timing/$$run.txt; \
	done

# scan chains of the routed design
check_scan: $(FLOW_DIR)/6_final.gds
	CHECK_DESIGN=$(FLOW_RESULTS)/6_final.odb CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt \
		openroad -no_init -no_splash -exit scripts/check_scan.tcl

# pictures of the routed layout, and of congestion at global route
final_picture: $(FLOW_DIR)/6_final.gds
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen openroad -gui -no_splash \
		$(abspath scripts/final_picture.tcl) > $(FLOW_DIR)/logs/6_final_picture.log 2>&1
	cd $(FLOW_DIR) && RGR_GLOBAL_ROUTE_TCL=$(abspath flow/global_route.tcl) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -threads $(FLOW_CORES) $(abspath scripts/congestion_picture.tcl) \
		> $(FLOW_DIR)/logs/5_congestion_picture.log 2>&1

# repair on the routed database
# The ECO reads sign-off's own extraction, taken from a run of its parasitics check alone.
# That check reads the layout at build/rgr/results/6_final.odb, so the routed database is
# copied there first, and the finishing step later writes the final database over it.
ECO_SIGNOFF = $(FLOW_DIR)/eco_signoff

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/5_route.odb FORCE
	$(call flow_key,$@,$(FLOW_DIR)/5_route.odb flow/eco.tcl flow/eco_port_arrival.tcl flow/eco_state.tcl flow/route_retry.tcl flow/delay_cells.tcl \
		flow/routing_layers.tcl flow/eco_known_pins.txt,$(FLOW_SETTINGS),finishing)

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.key
	@test "$(FLOW_DIR)" = "$(abspath build/rgr)" || { echo "ECO: sign-off reads build/rgr, not $(FLOW_DIR)"; exit 1; }
	rm -f $@ $(FLOW_RESULTS)/5_eco.odb
	cp $(FLOW_DIR)/5_route.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_DIR)/5_route.odb $(FLOW_RESULTS)/6_final.odb
	signoff run signoff/rgr.toml --only parasitics --out $(ECO_SIGNOFF) -j $(FLOW_CORES) \
		> $(FLOW_DIR)/logs/5_4_eco_signoff.log 2>&1 || { tail $(FLOW_DIR)/logs/5_4_eco_signoff.log; exit 1; }
	$(call route_attempts,RGR_ROUTE_THREADS=$(ROUTE_CORES) RGR_ECO_DB=$(FLOW_RESULTS)/5_eco.odb \
		RGR_ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef RGR_ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef \
		$(ORFS_LATE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco,$(FLOW_DIR)/logs/5_4_eco.log,$(FLOW_DIR)/eco_rip_pins.txt)
	grep '^ECO' $(FLOW_DIR)/logs/5_4_eco.log
	cp $(FLOW_RESULTS)/5_eco.odb $@
