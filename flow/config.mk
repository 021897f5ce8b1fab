# ORFS design configuration of blanding_atr

export PLATFORM = asap7
export DESIGN_NAME = blanding_atr
export DESIGN_NICKNAME = blanding_atr

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# Sources and constraints, as design.json lists them
DESIGN_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(PROJECT_ROOT)/design.json"))["files"])')
DESIGN_SDC := $(shell python3 -c 'import json; print(json.load(open("$(PROJECT_ROOT)/design.json"))["flow"]["sdc"][0])')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_RTL))
export SDC_FILE = $(PROJECT_ROOT)/$(DESIGN_SDC)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros
MACRO_NAMES = fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
# The first flavor named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The outline is fixed at RTL freeze: the die that 53% utilization of the
# core gave the frozen netlist, with a core four times as wide as high and
# 2 um margins. A netlist that grows later keeps it.
export DIE_AREA = 0 0 411.572 105.893
export CORE_AREA = 2.052 2.160 409.536 103.680
export PLANNED_UTILIZATION = 53
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_LENGTH = 450

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# Cells that global placement leaves over the abutting pattern SRAMs are up to 33 um from a row
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# Signals on M1 to M7, M8 and M9 for the power mesh only
export MAX_ROUTING_LAYER = M7

# Timing repair, margins in ps. Setup and slew read worse on the extracted routed
# design than on the placer's and global router's estimates (pre-ECO sign-off run:
# setup -95.5 ps, 213 pins over the 320 ps transition limit, worst 428 ps), so
# repair before routing leaves room: 30 ps of setup, 30% of slew, 20% of
# capacitance and 10 ps of hold. With 20% of slew, the routed design of the
# flow of 5619aba read 17 pins up to 0.346 ns at SS. A hold margin of 20 ps
# took 12,328 hold buffers after the tree and stopped at the resizer's buffer
# limit (RSZ-0060) with -4.2 ps left; the timing ECO repairs hold on the
# extracted routed design instead.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Scan port procedures for the flow's copy of the SDC
export SCAN_PORTS_TCL = $(PROJECT_ROOT)/constraints/scan_ports.tcl

# The stage unsets SDC_FILE, and the repair after the tree reads the SDC again
export TIMING_SDC_FILE = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_figures.tcl
