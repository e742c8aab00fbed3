# Late grid and clock-tree change on the final database

# the database that the change starts from, and its sign-off run
ECO_START ?= $(FLOW_RESULTS)/6_final.odb
START_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
START_IR_DIR = $(START_SIGNOFF_OUT)/ir

ECO_DIR = $(abspath $(FLOW_BUILD))/eco
LATE_WINDOW_FILE = $(abspath $(FLOW_BUILD))/late_window.txt
ECO_RESULTS = $(ECO_DIR)/results
ECO_CORES ?= 4
ECO_ROUTE_CORES ?= $(ROUTE_CORES)

# A command put in front of the detailed route, such as a lock shared by the runs of one machine,
# and further arguments of the route (-droute_end_iter N for a short try).
ECO_ROUTE_WRAPPER ?=
LATE_ROUTE_ARGS ?=

# $(1) threads
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ECO_DIR) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_DIR)/logs \
	REPORTS_DIR=$(ECO_DIR)/reports OBJECTS_DIR=$(ECO_DIR)/objects \
	NUM_CORES=$(1) DONT_USE_CELLS='$(FLOW_DONT_USE)' RGR_AFTER_PLACE=1 \
	$(if $(SB_DEPTH),SB_DEPTH=$(SB_DEPTH)) $(FLOW_ARGS)

.PHONY: late late_window late_edit late_signoff late_checks late_window_check late_own_checks late_checks_bad \
	late_window_bad

late: $(ECO_DIR)/6_final.gds
late_window: $(LATE_WINDOW_FILE)
late_edit: $(ECO_RESULTS)/late_edit.odb

# Each step reruns when the content of its inputs changes, as the stages of the main flow do;
# the keys live outside the change's folder, which its first step empties. The flow's whole
# configuration file and its settings are part of every key.
LATE_KEYS = $(abspath $(FLOW_BUILD))/late_keys
LATE_WINDOW_INPUTS = $(ECO_START) $(START_IR_DIR)/VDD.voltage.csv $(START_IR_DIR)/VSS.voltage.csv \
	$(START_SIGNOFF_OUT)/power/instances.tsv scripts/late_window.py
LATE_EDIT_INPUTS = $(ECO_START) $(basename $(ECO_START)).sdc $(LATE_WINDOW_FILE) eco/late_change.tcl \
	flow/eco_state.tcl flow/eco_port_arrival.tcl flow/routing_layers.tcl flow/eco_known_pins.txt flow/delay_cells.tcl
LATE_EDIT_SPEFS = $(START_SIGNOFF_OUT)/parasitics/SS.spef $(START_SIGNOFF_OUT)/parasitics/FF.spef
LATE_ROUTE_INPUTS = $(ECO_RESULTS)/late_edit.odb eco/late_route.tcl flow/route_retry.tcl

$(LATE_KEYS)/window.key: $(LATE_WINDOW_INPUTS) FORCE
	$(call flow_key,$@,$(LATE_WINDOW_INPUTS),$(FLOW_SETTINGS),late change)
# Every sign-off run writes its date into the SPEF header, so the key reads the SPEF files without
# that line. Otherwise a second sign-off of an unchanged start would redo the whole change.
$(LATE_KEYS)/edit.key: $(LATE_EDIT_INPUTS) $(LATE_EDIT_SPEFS) FORCE
	$(call flow_key,$@,$(LATE_EDIT_INPUTS) <(sed '/^\*DATE /d' $(LATE_EDIT_SPEFS)),$(FLOW_SETTINGS),late change)
$(LATE_KEYS)/route.key: $(LATE_ROUTE_INPUTS) FORCE
	$(call flow_key,$@,$(LATE_ROUTE_INPUTS),$(FLOW_SETTINGS) | $(LATE_ROUTE_ARGS),late change)
$(LATE_KEYS)/clock.key: $(ECO_RESULTS)/late_route.odb FORCE
	$(call flow_key,$@,$(ECO_RESULTS)/late_route.odb flow/extract_spef.tcl eco/late_clock_slew.tcl \
		flow/eco_port_arrival.tcl,$(FLOW_SETTINGS),late change)
$(LATE_KEYS)/hold.key: $(ECO_RESULTS)/late_clock.odb FORCE
	$(call flow_key,$@,$(ECO_RESULTS)/late_clock.odb flow/extract_spef.tcl flow/eco_hold.tcl flow/eco_slew_split.tcl flow/eco_state.tcl flow/delay_cells.tcl \
		flow/route_retry.tcl flow/routing_layers.tcl,$(FLOW_SETTINGS),late change)
$(LATE_KEYS)/hold2.key: $(ECO_RESULTS)/late_hold.odb FORCE
	$(call flow_key,$@,$(ECO_RESULTS)/late_hold.odb flow/extract_spef.tcl flow/eco_hold.tcl flow/eco_slew_split.tcl flow/eco_state.tcl flow/delay_cells.tcl \
		flow/route_retry.tcl flow/routing_layers.tcl,$(FLOW_SETTINGS),late change)
$(LATE_KEYS)/final.key: $(ECO_RESULTS)/late_hold2.odb FORCE
	$(call flow_key,$@,$(ECO_RESULTS)/late_hold2.odb eco/late_sdc.tcl constraints/flow.sdc constraints/func.sdc \
		flow/vt_swap.tcl eco/late_slew.tcl flow/vt_apply.tcl,$(FLOW_SETTINGS),late change)

# Window of the change, chosen from the virus run of the start by worst drop and power density
# over the bank channels and the trunk
$(LATE_WINDOW_FILE): $(LATE_KEYS)/window.key
	rm -f $@
	python3 scripts/late_window.py choose --odb $(ECO_START) --out $@ $(START_SIGNOFF_OUT)

# straps, leaf clock buffers, timing repair and one global route of the whole design
$(ECO_RESULTS)/late_edit.odb: $(LATE_KEYS)/edit.key
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/late_start.odb
	cp $(basename $(ECO_START)).sdc $(ECO_RESULTS)/late_start.sdc
	cp $(LATE_WINDOW_FILE) $(ECO_RESULTS)/late_window.txt
	LATE_WINDOW_FILE=$(ECO_RESULTS)/late_window.txt LATE_SPEF_SLOW=$(abspath $(START_SIGNOFF_OUT))/parasitics/SS.spef \
		LATE_SPEF_FAST=$(abspath $(START_SIGNOFF_OUT))/parasitics/FF.spef $(call ECO_ORFS,$(ECO_CORES)) run \
		RUN_SCRIPT=$(abspath eco/late_change.tcl) RUN_LOG_NAME_STEM=5_5_late_change
	grep '^LATE' $(ECO_DIR)/logs/5_5_late_change.log
	test -f $@

# detailed route, filler and supplies
$(ECO_RESULTS)/late_route.odb: $(LATE_KEYS)/route.key
	rm -f $@
	$(call route_attempts,LATE_ROUTE_ARGS='$(LATE_ROUTE_ARGS)' \
		$(ECO_ROUTE_WRAPPER) $(call ECO_ORFS,$(ECO_ROUTE_CORES)) \
		run RUN_SCRIPT=$(abspath eco/late_route.tcl) \
		RUN_LOG_NAME_STEM=5_6_late_route,$(ECO_DIR)/logs/5_6_late_route.log,$(ECO_DIR)/late_route_rip_pins.txt)
	test -f $@

# Clock-pin slew of the routed change: register clock pins over 60 ps at SS move to a new BUFx8,
# beside the net's driver where one of them is a port register and at their centre otherwise,
# legalized alone, and the changed nets lose their wires for the hold round to route
# (eco/late_clock_slew.tcl), timed on an extraction in a session of its own.
$(ECO_RESULTS)/late_clock.odb: $(LATE_KEYS)/clock.key
	rm -f $@ $(ECO_RESULTS)/5_clock_in.spef
	RGR_SPEF_IN=late_route.odb RGR_SPEF_SDC=late_start.sdc RGR_SPEF_OUT=$(ECO_RESULTS)/5_clock_in.spef \
		$(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath flow/extract_spef.tcl) RUN_LOG_NAME_STEM=5_7_clock_extract
	RGR_CLOCK_IN=late_route.odb RGR_CLOCK_SDC=late_start.sdc RGR_CLOCK_SPEF=$(ECO_RESULTS)/5_clock_in.spef \
		RGR_CLOCK_OUT=$@ $(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath eco/late_clock_slew.tcl) \
		RUN_LOG_NAME_STEM=5_7_clock
	grep '^CLOCK' $(ECO_DIR)/logs/5_7_clock.log
	test -f $@

# Hold rounds on the routed change, as the main flow's after its repair stage (flow/eco_hold.tcl):
# timed on an extraction in a session of its own, hold repaired with a 5 ps margin, the new cells
# legalized with every other cell locked, and only the changed nets routed. The edit repairs on
# the placement estimate of its changed nets; on r16 its route then left hold at -36.1 ps on 76
# endpoints. The first round also routes the nets of the clock step's buffers, which it timed on
# the placement estimate: on r16 their route left -7.0 ps at SS on one register they clock, so a
# second round follows on the first one's routed database. The script reads 5_eco.odb and
# 5_route.sdc in the results folder.
# $(1) database read, $(2) database written, $(3) log stem
define late_hold_round
	rm -f $(2) $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/5_hold_in.spef
	cp $(1) $(ECO_RESULTS)/5_eco.odb
	cp $(ECO_RESULTS)/late_start.sdc $(ECO_RESULTS)/5_route.sdc
	RGR_SPEF_IN=5_eco.odb RGR_SPEF_SDC=5_route.sdc RGR_SPEF_OUT=$(ECO_RESULTS)/5_hold_in.spef \
		$(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath flow/extract_spef.tcl) RUN_LOG_NAME_STEM=$(3)_extract
	$(call route_attempts,RGR_ROUTE_THREADS=$(ECO_ROUTE_CORES) RGR_HOLD_SPEF=$(ECO_RESULTS)/5_hold_in.spef RGR_HOLD_DB=$(2) \
		$(ECO_ROUTE_WRAPPER) $(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) \
		RUN_LOG_NAME_STEM=$(3),$(ECO_DIR)/logs/$(3).log,$(ECO_DIR)/$(3)_rip_pins.txt)
	grep '^HOLD' $(ECO_DIR)/logs/$(3).log
	test -f $(2)
endef

$(ECO_RESULTS)/late_hold.odb: $(LATE_KEYS)/hold.key
	$(call late_hold_round,$(ECO_RESULTS)/late_clock.odb,$@,5_8_hold)

$(ECO_RESULTS)/late_hold2.odb: $(LATE_KEYS)/hold2.key
	$(call late_hold_round,$(ECO_RESULTS)/late_hold.odb,$@,5_8_hold2)

# the flow's constraints with the reference registers of the changed tree (eco/late_sdc.tcl),
# threshold-voltage swaps for timing and then for slew (eco/late_slew.tcl, on the same extraction),
# final report, extraction and GDS, as in the main flow
$(ECO_DIR)/6_final.gds: $(LATE_KEYS)/final.key
	rm -f $@ $(ECO_RESULTS)/6_* $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_*swaps.txt
	cp $(ECO_RESULTS)/late_start.sdc $(ECO_RESULTS)/5_route.sdc
	RGR_SDC_IN=late_hold2.odb RGR_SDC_OUT=$(ECO_RESULTS)/late_final.sdc \
		$(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath eco/late_sdc.tcl) RUN_LOG_NAME_STEM=5_9_sdc
	grep '^SDC' $(ECO_DIR)/logs/5_9_sdc.log
	RGR_VT_IN=late_hold2.odb RGR_VT_SDC=late_final.sdc RGR_VT_LIST=$(ECO_RESULTS)/5_vt_swaps.txt \
		$(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath flow/vt_swap.tcl) RUN_LOG_NAME_STEM=5_9_vt_swap
	grep '^VT' $(ECO_DIR)/logs/5_9_vt_swap.log
	RGR_VT_IN=late_hold2.odb RGR_VT_SDC=late_final.sdc RGR_VT_LIST=$(ECO_RESULTS)/5_vt_swaps.txt \
		RGR_SLEW_LIST=$(ECO_RESULTS)/5_slew_swaps.txt \
		$(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath eco/late_slew.tcl) RUN_LOG_NAME_STEM=5_9_slew
	grep '^SLEW' $(ECO_DIR)/logs/5_9_slew.log
	cat $(ECO_RESULTS)/5_vt_swaps.txt $(ECO_RESULTS)/5_slew_swaps.txt > $(ECO_RESULTS)/5_late_swaps.txt
	RGR_VT_IN=late_hold2.odb RGR_VT_SDC=late_final.sdc RGR_VT_LIST=$(ECO_RESULTS)/5_late_swaps.txt \
		RGR_VT_OUT=$(ECO_RESULTS)/5_route.odb \
		$(call ECO_ORFS,$(ECO_CORES)) run RUN_SCRIPT=$(abspath flow/vt_apply.tcl) RUN_LOG_NAME_STEM=5_9_vt_apply
	grep '^VT' $(ECO_DIR)/logs/5_9_vt_apply.log
	$(call ECO_ORFS,$(ECO_CORES)) do-finish
	$(call ECO_ORFS,$(ECO_CORES)) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@

# Drop in the window against the start, from the voltage files of both sign-off runs. The target
# is a cut of LATE_DROP_CUT percent on each rail. The window is the copy that the edit read, so
# that a later sign-off of the start cannot move it.
LATE_DROP_CUT = 10
LATE_SIGNOFF_OUT ?= build/signoff/rgr_eco
LATE_IR_DIR ?= $(LATE_SIGNOFF_OUT)/ir

late_checks: late_window_check late_own_checks

late_window_check:
	python3 scripts/late_window.py check --window $(ECO_RESULTS)/late_window.txt --cut $(LATE_DROP_CUT) \
		$(START_IR_DIR) $(LATE_IR_DIR)

# The late change's database is the final one: scan shift, the four-state reset, the floorplan and
# Vt targets and the IR maps on it, into checks/late.
late_own_checks:
	$(MAKE) -k scan_shift xcheck_final floorplan_final ir_maps FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
		FINAL_DB=$(ECO_RESULTS)/6_final.odb IR_DIR=$(abspath $(LATE_IR_DIR)) CHECKS_DIR=$(CHECKS_DIR)/late

# The start against itself, which passes only when the check fails there.
late_checks_bad:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/late_window.py check --window $(ECO_RESULTS)/late_window.txt --cut $(LATE_DROP_CUT) \
		$(START_IR_DIR) $(START_IR_DIR) > $(CHECKS_DIR)/late_checks_bad.log 2>&1; cat $(CHECKS_DIR)/late_checks_bad.log
	grep -q '^late_window: FAIL' $(CHECKS_DIR)/late_checks_bad.log

# The choice on a truncated voltage file and on a run without voltage files, which passes only
# when the choice fails on both.
late_window_bad:
	rm -rf $(CHECKS_DIR)/late_window_bad
	mkdir -p $(CHECKS_DIR)/late_window_bad/truncated/ir $(CHECKS_DIR)/late_window_bad/missing/ir
	cp tests/cases/truncated.voltage.csv $(CHECKS_DIR)/late_window_bad/truncated/ir/VDD.voltage.csv
	for case in truncated missing; do \
		python3 scripts/late_window.py --supply 0.7 choose --odb $(ECO_START) \
			--out $(CHECKS_DIR)/late_window_bad/$$case/window.txt $(CHECKS_DIR)/late_window_bad/$$case; \
	done > $(CHECKS_DIR)/late_window_bad.log 2>&1; cat $(CHECKS_DIR)/late_window_bad.log
	grep -q '^late_window: FAIL .*truncated/ir/VDD.voltage.csv: unparsed line' $(CHECKS_DIR)/late_window_bad.log
	grep -q '^late_window: FAIL no voltage file .*missing/ir/VDD.voltage.csv' $(CHECKS_DIR)/late_window_bad.log
	test ! -e $(CHECKS_DIR)/late_window_bad/truncated/window.txt
	test ! -e $(CHECKS_DIR)/late_window_bad/missing/window.txt

# Sign-off of the change, then the window check. Both run even when the first fails.
late_signoff: late
	$(SIGNOFF) run signoff/rgr_eco.toml -j $(ECO_CORES) $(SIGNOFF_FLAGS) --out $(LATE_SIGNOFF_OUT); echo $$? > build/late_signoff.status
	$(MAKE) -k late_checks LATE_IR_DIR=$(LATE_SIGNOFF_OUT)/ir; echo $$? > build/late_checks.status
	test "$$(cat build/late_signoff.status)$$(cat build/late_checks.status)" = 00

# Excerpts for the run record: the worst setup and hold path of each mode at SS and FF, in the
# start's sign-off run and in the change's, and the pictures of the change's routed layout.
.PHONY: late_paths late_paths_bad late_picture
late_paths:
	python3 scripts/worst_paths.py $(START_SIGNOFF_OUT) $(LATE_SIGNOFF_OUT)

# A truncated report, which passes only when the excerpt stops with an error there.
late_paths_bad:
	rm -rf $(CHECKS_DIR)/late_paths_bad && mkdir -p $(CHECKS_DIR)/late_paths_bad/timing/func/SS
	cp tests/cases/truncated_setup.rpt $(CHECKS_DIR)/late_paths_bad/timing/func/SS/setup.rpt
	! python3 scripts/worst_paths.py --modes func --corners SS $(CHECKS_DIR)/late_paths_bad \
		2> $(CHECKS_DIR)/late_paths_bad.log
	grep -q '^worst_paths: FAIL .*the last path has no slack line' $(CHECKS_DIR)/late_paths_bad.log

late_picture: $(ECO_DIR)/6_final.gds
	cd $(ECO_DIR) && QT_QPA_PLATFORM=offscreen openroad -gui -no_splash \
		$(abspath scripts/final_picture.tcl) > $(ECO_DIR)/logs/6_final_picture.log 2>&1
