# ----------------------------------------------------------------------
# tools.mk
# Tool commands of the flow
# ----------------------------------------------------------------------

# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium

# Floorplan, placement and routing
PNR          := laypnr
PNR_FLAGS     = -no_splash -exit -threads $(THREADS)

# OpenRCX extraction, for the post-route repair's slew round (flow/rcx.tcl)
RCX          := openroad
RCX_FLAGS     = -no_splash -no_init -exit -threads $(THREADS)

# OpenROAD's static drop solver, for the grid's design estimate (flow/ir_estimate.tcl)
IR_ESTIMATE  := openroad
IR_ESTIMATE_FLAGS = -no_splash -no_init -exit -threads $(THREADS)

# Sign-off
SIGNOFF      := signoff

# Options of the layout tool's own, beyond OpenROAD's: the tree's slew and skew
# limits, and extraction for timing that goes on past a pin it cannot reach
CLOCK_TREE_LIMITS = -max_slew $(CLOCK_SLEW) -max_skew $(CLOCK_SKEW)
EXTRACT_OPTIONS   = -for_timing -allow_connection_faults
# Hold repair that pads no end already meeting its margin; by default the tool
# also pads ends that meet it narrowly. A level chooses it by HOLD_REPAIR_OPTIONS.
HOLD_MISSED_ONLY  = -hold_missed_only

# Equivalence
include tools/eqcheck.mk

# Second stepping
include tools/b0.mk
