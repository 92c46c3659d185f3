# ----------------------------------------------------------------------
# zfa_top.mk
# Layout settings of the frame assembler top
# ----------------------------------------------------------------------

DESIGN              = zfa_top
RTL_FILES          := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zfa_top.json"))["files"]))')
RESETS              = rst_n apb_presetn
SYNC_MODULES        = zfa_sync zfa_reset_sync
BLACKBOXES          = zfa_lane
SDC_FILE            = constraints/zfa_top.func.sdc
LANE_MASTER         = zfa_lane
LANE_VIEWS          = $(BUILD)/zfa_lane/views
BLOCK_LIBS_FAST     = $(LANE_VIEWS)/zfa_lane_fast.lib
BLOCK_LIBS_TYPICAL  = $(LANE_VIEWS)/zfa_lane_typical.lib
BLOCK_VIEWS         = $(LANE_VIEWS)/zfa_lane.lef $(LANE_VIEWS)/zfa_lane_slow.lib $(BLOCK_LIBS_FAST) $(BLOCK_LIBS_TYPICAL)
BLOCK_GDS           = $(BUILD)/zfa_lane/6_final.gds
SYNTH_LIB_FILES     = $(KIT_LIBS)
LIB_FILES           = $(KIT_LIBS) $(LANE_VIEWS)/zfa_lane_slow.lib
LEF_FILES           = $(KIT_LEFS) $(LANE_VIEWS)/zfa_lane.lef

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

FLOORPLAN_TCL       = flow/top_floorplan.tcl
ASPECT_RATIO        = 2
CORE_MARGIN         = 1.08
LANE_CHANNEL        = 10
LANE_PIN_LAYER      = M5
NORTH_BAND          = 20
SPINE_MIN           = 60

# ----------------------------------------------------------------------
# Lanes, keep-outs and taps
# ----------------------------------------------------------------------

MACRO_TCL           = flow/top_macros.tcl
MACRO_HALO          = 2.0
TAP_DISTANCE        = 25
ROW_MIN_WIDTH       = 14

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

PINS_TCL            = flow/top_pins.tcl
NORTH_PIN_ORDER     = flow/cluster_south_edge.txt
PIN_LAYER_NORTH     = M5
PIN_LAYER_WEST      = M4
PIN_LAYER_EAST      = M4
PIN_CORNER_SPACE    = 10
WEST_PIN_SPAN       = 120
EAST_PIN_SPAN       = 110

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

PDN_TCL             = flow/top_pdn.tcl
PDN_PITCH           = 5.4
# Straps of each supply, derived in the specification's power grid section. M8
# and M9 keep the deck's 1.0 um spacing beside wide metal.
M7_WIDTH            = 0.288
M7_SPACING          = 1.062
M7_PITCH            = 2.7
M7_OFFSET           = 1.0
MESH_WIDTH          = 2.0
MESH_SPACING        = 1.0
MESH_PITCH          = 6.0
MESH_OFFSET         = 1.0
# Powers for the grid's drop estimate (make ir-estimate): a lane and the top's own
# cells on the sustained workload at TT, sign-off of run 30
IR_LANE_POWER       = 0.06824
IR_TOP_POWER        = 0.0371

# ----------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------

PLACE_DENSITY       = 0.60
PORT_BAND           = $(NORTH_BAND)
PORT_BAND_PORTS     = in_* out_* patch_*
PORT_BAND_LEVELS    = 4
# The muxes, inverters and buffers that serve only the band join it, and the egress
# skid buffer stands with the output registers that it feeds (flow/global_place.tcl).
PORT_BAND_FEEDERS   = 1
PORT_BAND_REGISTERS = u_egress.skid_*
PLACE_REPAIR_TIMING = 1
# Buffers on the outputs joined the scan outputs' nets, which the chains had
# already wired to the lanes' pins, into loops with two drivers each.
PORT_BUFFERS        = -inputs
# The other outputs take this buffer at the pins stage (flow/top_pins.tcl).
OUTPUT_PORT_BUFFER  = BUFx4_ASAP7_75t_R
MIN_ROUTING_LAYER   = M2
MIN_CLOCK_LAYER     = M4
MAX_ROUTING_LAYER   = M7
# Long runs through the channels between lanes go to M7 (flow/channels.tcl).
CHANNEL_MASTERS     = $(LANE_MASTER)
CHANNEL_LAYERS      = M3 M5
# Runs over the lanes on M7 stand two pitches apart (flow/route.tcl).
CROSSING_LAYERS     = M7
WRITE_ABSTRACT      = 0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The lanes' clock pins take delay chains after the tree (flow/block_clock.tcl).
BLOCK_CLOCK_MASTERS = $(LANE_MASTER)
BLOCK_CLOCK         = clk
BLOCK_CLOCK_PIN     = clk
BLOCK_CLOCK_LIB_SLOW = $(LANE_VIEWS)/zfa_lane_slow.lib
BLOCK_CLOCK_LIB_FAST = $(LANE_VIEWS)/zfa_lane_fast.lib

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# The top's own paths need no allowance for flat timing, and most of its hold
# cells stood on scan paths between the spine and the port band, so it repairs
# to the stepping's 10 ps with a smaller reserve than the lane.
HOLD_MARGIN         = 10
# Sign-off read 8.3 ps on a scan input after a routed repair to 13 ps (run 30).
REPAIR_HOLD_MARGIN  = 16
# Hold repair pads only the ends that miss the margin (tools/tools.mk): by
# default it padded ends that met it as well, and the post-route repair of run 26 put 4,387
# delay cells on 122 ends that missed 13 ps by 6.5 ps at most.
HOLD_REPAIR_OPTIONS = $(HOLD_MISSED_ONLY)

# The input ports' paths carry the delay cells that hold at the fast corner needs,
# and hold repair may not take back setup that is not there, so the post-route repair first
# leaves 10 ps of setup in hand.
REPAIR_SETUP_MARGIN = 10
# After the post-route repair, slew is repaired on sign-off's extraction model
# (flow/slew.tcl) to 100 ps, so that sign-off reads no data pin over the second
# stepping's 110 ps. At 140 ps it read 122.8 ps (run 30).
REPAIR_RCX_SLEW     = 100
# Every other M7 track over the lanes is blocked, so a wider M7 wire would not fit
# between the blocked tracks; M7 is left out of the wider rule.
REPAIR_WIDE_LAYERS  = M4:M6
# and out of the B0 round's wider spacing, which a wire between two blocked tracks
# cannot have
B0_WIDE_LAYERS      = M4:M6

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

SCAN_CHAINS         = apb_pclk 1 clk 15
SCAN_MAX_LENGTH     = 1000
SCAN_BAND           = 10
SCAN_BLOCK          = zfa_lane
