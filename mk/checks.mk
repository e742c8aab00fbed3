# Own checks beside the sign-off run

CHECKS_DIR = $(abspath $(FLOW_BUILD))/checks
CHECKS_TIMEOUT ?= 1800
MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v
RTL_SOURCES = $(sort $(wildcard rtl/*.v))

SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SIGNOFF_OUT ?= build/signoff/rgr
IR_DIR ?= $(SIGNOFF_OUT)/ir
IR_SUPPLY ?=

.PHONY: own_checks own_checks_bad scan_shift scan_shift_bad xcheck xcheck_rtl xcheck_synth xcheck_final \
	xcheck_bad floorplan_final floorplan_final_bad ir_maps ir_maps_bad route_retry_bad

own_checks: scan_shift xcheck floorplan_final ir_maps

# Each check on a bad input, which passes only when the check fails there.
own_checks_bad: scan_shift_bad xcheck_bad floorplan_final_bad ir_maps_bad route_retry_bad

# A simulation that stops on a missing input or a time-out prints no verdict line, and the grep
# of the target that follows then fails.
# $(1) run folder, $(2) bench top, $(3) sources, $(4) plusargs
define simulate
	@mkdir -p $(CHECKS_DIR)/$(1) && rm -f $(CHECKS_DIR)/$(1)/sim.log
	python3 scripts/cell_models.py --out $(CHECKS_DIR)/$(1)/cells.v $(3)
	iverilog -g2012 -s $(2) -o $(CHECKS_DIR)/$(1)/sim.vvp tb/$(2).v $(3) $(CHECKS_DIR)/$(1)/cells.v $(MACRO_MODELS)
	timeout $(CHECKS_TIMEOUT) vvp -n $(CHECKS_DIR)/$(1)/sim.vvp $(4) > $(CHECKS_DIR)/$(1)/sim.log 2>&1; \
		tail -n 25 $(CHECKS_DIR)/$(1)/sim.log
endef

# $(1) run folder, $(2) chain record
define scan_shift_run
	@mkdir -p $(CHECKS_DIR)/$(1)
	python3 scripts/scan_vectors.py $(2) $(SCAN_NETLIST) $(CHECKS_DIR)/$(1)/vectors.txt
	$(call simulate,$(1),rgr_scan_tb,$(SCAN_NETLIST),+vectors=$(CHECKS_DIR)/$(1)/vectors.txt)
endef

# scan shift through every chain
scan_shift:
	$(call scan_shift_run,scan_shift,$(SCAN_CHAINS))
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan_shift/sim.log

# A record one flop short on chain 5, as if the netlist held a flop that the record does not.
scan_shift_bad:
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	awk '$$1 == "chain" && $$2 == 5 { length_5 = $$10 } $$1 == 5 { last_5 = NR } { line[NR] = $$0 } \
		END { for (n = 1; n <= NR; n++) { if (n == last_5) continue; \
		if (line[n] ~ /^chain 5 /) sub(/length [0-9]+ out_parity [01]/, "length " (length_5 - 1) " out_parity " (length_5 - 1) % 2, line[n]); \
		print line[n] } }' $(SCAN_CHAINS) > $(CHECKS_DIR)/scan_shift_bad/scan_chains.txt
	$(call scan_shift_run,scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad/scan_chains.txt)
	grep -q '^SCAN FAIL' $(CHECKS_DIR)/scan_shift_bad/sim.log

# unknown control outputs after reset
# RTL simulation takes the else arm of an unknown condition and hides some missing resets, so
# the netlist runs, whose cell models keep unknowns, are the stricter ones.
xcheck: xcheck_rtl xcheck_synth xcheck_final

xcheck_rtl:
	$(call simulate,xcheck_rtl,rgr_xcheck_tb,$(RTL_SOURCES))
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_rtl/sim.log

xcheck_synth:
	$(call simulate,xcheck_synth,rgr_xcheck_tb,$(SYNTH_NETLIST))
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_synth/sim.log

xcheck_final:
	$(call simulate,xcheck_final,rgr_xcheck_tb,$(FINAL_NETLIST))
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_final/sim.log

# The ring node's output gate loses its enable, so its registers never see the reset.
xcheck_bad:
	@mkdir -p $(CHECKS_DIR)/xcheck_bad
	sed 's/\.ENA(\\u_ring\.u_node\.u_output_gate\.en )/.ENA(1'"'"'b0)/' $(SYNTH_NETLIST) > $(CHECKS_DIR)/xcheck_bad/rgr.v
	! cmp -s $(SYNTH_NETLIST) $(CHECKS_DIR)/xcheck_bad/rgr.v
	$(call simulate,xcheck_bad,rgr_xcheck_tb,$(CHECKS_DIR)/xcheck_bad/rgr.v)
	grep -q '^XCHECK FAIL' $(CHECKS_DIR)/xcheck_bad/sim.log

# floorplan, scan and Vt targets on the final database
floorplan_final:
	CHECK_DESIGN=$(FINAL_DB) CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_CONFIG=flow/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_DESIGN=$(FINAL_DB) openroad -no_init -no_splash -exit scripts/check_vt.tcl

floorplan_final_bad:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DESIGN=tests/cases/slvt_heavy.def openroad -no_init -no_splash -exit scripts/check_vt.tcl \
		> $(CHECKS_DIR)/floorplan_final_bad.log 2>&1; tail -n 1 $(CHECKS_DIR)/floorplan_final_bad.log
	grep -q '^FAIL slvt_share' $(CHECKS_DIR)/floorplan_final_bad.log

# per-rail IR maps from the sign-off run
ir_maps:
	python3 scripts/ir_maps.py --out $(CHECKS_DIR)/ir $(if $(IR_SUPPLY),--supply $(IR_SUPPLY)) \
		$(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv

ir_maps_bad:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/ir_maps.py --out $(CHECKS_DIR)/ir_bad --supply 0.7 tests/cases/truncated.voltage.csv \
		> $(CHECKS_DIR)/ir_maps_bad.log 2>&1; cat $(CHECKS_DIR)/ir_maps_bad.log
	grep -q 'FAIL .*unparsed line' $(CHECKS_DIR)/ir_maps_bad.log

# The route guard of flow/route_retry.tcl on a router report with one marker, which must stop
# the stage, and on a DRT-1231 line, whose pin it must name.
route_retry_bad:
	@mkdir -p $(CHECKS_DIR)
	openroad -no_init -no_splash -exit tests/cases/route_retry_bad.tcl > $(CHECKS_DIR)/route_retry_bad.log 2>&1; \
		cat $(CHECKS_DIR)/route_retry_bad.log
	grep -q '^route_retry_bad: FAIL as expected: TEST the route left 1 markers' $(CHECKS_DIR)/route_retry_bad.log
