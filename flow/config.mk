# Kelowna-RGR settings for OpenROAD-flow-scripts

RGR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RGR_RTL ?= $(RGR_ROOT)/rtl

export DESIGN_NAME = rgr
export DESIGN_NICKNAME = rgr
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(RGR_RTL)/*.v))
export SDC_FILE = $(RGR_ROOT)/constraints/flow.sdc
export RGR_CONSTRAINTS = $(RGR_ROOT)/constraints
ifneq ($(SB_DEPTH),)
export VERILOG_TOP_PARAMS = SB_DEPTH $(SB_DEPTH)
endif

# SRAM macros
RGR_MACROS = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(RGR_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(RGR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# The flow's default corner is the fast one; map for the slow corner that sign-off uses.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 0
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE :=
export ABC_AREA ?= 0

# floorplan
export PRE_FLOORPLAN_TCL = $(RGR_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RGR_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(RGR_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(RGR_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RGR_ROOT)/flow/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(RGR_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RGR_ROOT)/flow/detail_place.tcl

# The repair aims 20% under the slew limit (256 ps at SS), at every stage. On the 375 pins over the
# limit in r10, sign-off's extraction read a median 11% and at the 90th percentile 26% more slew
# than the global-route estimate that the last repair worked from, and 367 of them were over
# 256 ps in that estimate.
export SLEW_MARGIN = 20
# A lane is buffered at least once every 60 um, about one bank pair and its channel.
export RGR_LANE_WIRE_UM = 60
# Lane buffers of the bound come out again where their output has this much setup slack at SS.
export RGR_RICH_SLACK_PS = 400

# clock tree
# Placement keeps the single slow corner that it was tuned with. From the tree on, the flow
# repairs setup and hold at both corners, so these settings come only with the later targets.
ifeq ($(RGR_AFTER_PLACE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold is repaired to 15 ps after the tree. On r10, sign-off's FF extraction read hold on the
# same endpoint up to 36.9 ps below the global-route estimate, 6.7 ps at the 95th and 14.4 ps at
# the 98th percentile of the 21,801 endpoints under 60 ps, and 20 ps at the median of the 300 that
# failed. A margin of 20 would send 10,448 endpoints to repair instead of 2,364. What is left is
# repaired on the routed database from sign-off's own extraction.
export HOLD_SLACK_MARGIN = 15
endif

export PRE_CTS_TCL = $(RGR_ROOT)/flow/clock_tree_setup.tcl
export POST_CTS_TCL = $(RGR_ROOT)/flow/clock_tree_repair.tcl
export RGR_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt
export RGR_FLOW_SDC = $(SDC_FILE)
export RGR_CLOCK_REPORT = $(WORK_HOME)/clock_tree.txt
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# Repair after the tree runs in POST_CTS_TCL, once the port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(RGR_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RGR_ROOT)/flow/global_route_repair.tcl

# detailed route

# finishing
export PRE_FINAL_REPORT_TCL = $(RGR_ROOT)/flow/final_report.tcl
