export DESIGN_NAME = padl
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# constraints; the flow's own mode leaves scan_en free, and the stock flow
# forgets SDC_FILE after synthesis, so the path is kept under a second name
export SDC_FILE = flow/constraints/padl.sdc
export PADL_SDC = $(SDC_FILE)
export PADL_SDC_MODE = impl

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the first flavour gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = flow/scripts/rc.tcl

# synthesis
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS = flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macros.tcl
export PDN_TCL = flow/scripts/pdn.tcl
export START_UTILIZATION = 54
export ASPECT_RATIO = 1.8
export PADL_DIE_SIZE = 109.674 197.37
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# placement; ten points over the starting utilization leave room for the
# repair buffers and the clock tree
export PLACE_DENSITY = 0.64
# one free site either side of every cell, the hold buffers of the tree and
# global-route stages included: without it, hold repair packed the lane logic
# in the west to 63% and crowded the M2 pin access there
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/detail_place_post.tcl

# clock tree
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
# the tree and its gates in SLVT: in LVT the core_clk tree needed about 390 ps
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# leaves of at most 20 um keep the last wire of the tree short
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
# a hold margin of 15 ps took over 10,000 buffers, most of them on scan shift
# paths that sat just inside it; the global-route stage raises it to 8
# (grt_pre.tcl)
export HOLD_SLACK_MARGIN = 5

# routing; M1 holds the cell pins and rails, so signals start on M2
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# the stock arguments, with the router's markers written after every pass,
# so that the first pass can be read by rule, layer and region
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# reports
export SKIP_REPORT_METRICS = 1
