# ----------------------------------------------------------------------
# route.mk
# Clock tree, routing, fill and views of a level
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The memories have a typical view alone, which every corner reads with the SDC's 10% derate.
corner_libs = $(foreach vt,$(VT_NAMES),\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MEMORY_LIBS)

FAST_LIB_FILES     := $(call corner_libs,FF) $(BLOCK_LIBS_FAST)
TYPICAL_LIB_FILES  := $(call corner_libs,TT) $(BLOCK_LIBS_TYPICAL)

# ----------------------------------------------------------------------
# Placement before the tree
# ----------------------------------------------------------------------

ROUTE_MAX_DENSITY   = 0.75

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

CLOCK_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CLOCK_ROOT          = BUFx16f_ASAP7_75t_L
CLOCK_PORT_BUFFER   = BUFx4_ASAP7_75t_L
CLOCK_SLEW          = 45
CLOCK_SKEW          = 40
CLOCK_WIRE_LAYER    = M5
MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
MEMORY_CLOCK_REACH  = 50
CLOCK_DETACHED      = $(SRAM_MASTER) $(TABLE_MASTER)
# Hardened blocks whose clock pins are delayed to meet the top's registers
# (flow/block_clock.tcl), and whose delay chains are trimmed on the routed
# layout (flow/clock_trim.tcl); none in a level without blocks
BLOCK_CLOCK_MASTERS ?=
BLOCK_CLOCK_BUFFER  = BUFx4_ASAP7_75t_R
BLOCK_CLOCK_MAX_BUFFERS = 8
BLOCK_CLOCK_TOLERANCE = 5

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Layers closed to global routing in the channels between hardened blocks
# (flow/channels.tcl); none in a level without blocks
CHANNEL_MASTERS    ?=
CHANNEL_LAYERS     ?=
CHANNEL_MAX_WIDTH   = 20
CHANNEL_OVERLAP     = 2.0
# Layers of which every other track is blocked over the rows of hardened blocks
# and their channels (flow/route.tcl), and the clearance kept from a supply strap
# on them, the deck's spacing to a wire wider than the least; none in a level
# without blocks
CROSSING_LAYERS    ?=
CROSSING_STRAP_SPACING = 0.072
TABLE_PIN_STRIP     = 0.1
TABLE_PIN_MASTERS   = $(TABLE_MASTER)
REPAIR_SLEW         = 110
# Hold is repaired on global routes, which read the fast corner's hold about 5 ps
# better than extraction did, so the repair aims at 15 ps for a routed margin of 10.
# A level may set its own margins.
HOLD_TARGET         = 10
HOLD_MARGIN        ?= 15
# The delay cells are barred with the other fractional drives; hold repair may use them.
HOLD_CELLS          = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The routed layout is repaired again on extracted wires. Its margin covers the
# 4 to 6 ps by which flat timing at the top reads a block's hold worse.
REPAIR_HOLD_MARGIN  ?= 18
REPAIR_SETUP_MARGIN ?= 0
REPAIR_RCX_SLEW     ?=
REPAIR_ROUTE_ITERATIONS ?= 20
REPAIR_WIDE_LAYERS  ?= M4:M7
HOLD_REPAIR_OPTIONS ?=

# ----------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------

# Fill goes in after routing, so no decap cells: their M1 shapes would meet the wires.
FILL_CELLS          = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
LAYER_MAP           = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS            = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
VIEWS_SDC           = constraints/$(DESIGN).views.sdc
VIEWS               = $(RESULTS)/views
VIEW_CORNERS        = slow typical fast

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: cts global_route route final views

cts:          $(RESULTS)/4_1_cts.odb
global_route: $(RESULTS)/5_1_global_route.odb
route:        $(RESULTS)/5_2_route.odb
final:        $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds
views:        $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

ROUTE_SETTINGS := flow/route.mk flow/common.tcl flow/routed_common.tcl flow/rcx.tcl flow/block_clock.tcl flow/block_timing.tcl flow/clock_trim.tcl flow/channels.tcl flow/reroute.tcl $(SETTINGS) $(BLOCK_VIEWS) $(SYNCHRONIZERS)

# $(1) stage, $(2) script, $(3) input, $(4) step of the script
define routed_stage
$(RESULTS)/$(1).sig: $(3) FORCE
	$$(call signature,$(3) $(2) $(ROUTE_SETTINGS))

$(RESULTS)/$(1).odb: $(RESULTS)/$(1).sig
	@mkdir -p $(REPORTS) $(LOGS)
	$$(call logged,STAGE_STEP=$(4) STAGE_IN=$(3) STAGE_OUT=$$@ $(PNR) $(PNR_FLAGS) $(2),$(LOGS)/$(1).log)
endef

$(eval $(call routed_stage,4_1_cts,flow/cts.tcl,$(RESULTS)/3_3_place.odb,cts))
$(eval $(call routed_stage,5_1_global_route,flow/route.tcl,$(RESULTS)/4_1_cts.odb,global))
$(eval $(call routed_stage,5_2_route,flow/route.tcl,$(RESULTS)/5_1_global_route.odb,detailed))
$(eval $(call routed_stage,5_3_repair,flow/repair.tcl,$(RESULTS)/5_2_route.odb,repair))

# A level that sets REPAIR_RCX_SLEW has the repaired layout extracted by OpenRCX too,
# and its slew repaired on that extraction (flow/slew.tcl).
ifneq ($(REPAIR_RCX_SLEW),)
REPAIR_RCX_SPEF = $(RESULTS)/5_3_repair.rcx.spef
$(REPAIR_RCX_SPEF): $(RESULTS)/5_3_repair.odb
	$(call logged,STAGE_IN=$(RESULTS)/5_3_repair.def STAGE_OUT=$@ $(RCX) $(RCX_FLAGS) flow/rcx.tcl,$(LOGS)/5_3_repair_rcx.log)

$(eval $(call routed_stage,5_4_slew,flow/slew.tcl,$(RESULTS)/5_3_repair.odb,slew))
$(RESULTS)/5_4_slew.odb: $(REPAIR_RCX_SPEF)
ROUTED_ODB = $(RESULTS)/5_4_slew.odb
else
ROUTED_ODB = $(RESULTS)/5_3_repair.odb
endif

$(eval $(call routed_stage,6_1_fill,flow/finish.tcl,$(ROUTED_ODB),fill))
$(eval $(call routed_stage,6_final,flow/finish.tcl,$(RESULTS)/6_1_fill.odb,final))

# The final stage writes its DEF, netlist and parasitics beside the database.
$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds.sig: $(RESULTS)/6_final.def FORCE
	$(call signature,$(RESULTS)/6_final.def flow/gds.py flow/route.mk $(LAYER_MAP) $(CELL_GDS) $(BLOCK_GDS) $(LEF_FILES))

# A hardened block's own layout replaces its abstract.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.gds.sig
	$(call logged,klayout -zz -r flow/gds.py -rd design_def=$(RESULTS)/6_final.def -rd out=$@ \
	    -rd top=$(DESIGN) -rd tech="$(LAYER_MAP)" -rd lefs="$(LEF_FILES)" -rd gds="$(CELL_GDS)" \
	    -rd blocks="$(BLOCK_GDS)",$(LOGS)/6_final_gds.log)

# ----------------------------------------------------------------------
# Views for the level above
# ----------------------------------------------------------------------

# Each corner's Liberty is written in a session of its own, since a view written
# with several corners loaded takes the slow corner's clock-to-output.
$(VIEWS)/views.sig: $(RESULTS)/6_final.odb FORCE
	$(call signature,$(RESULTS)/6_final.odb flow/finish.tcl $(VIEWS_SDC) $(ROUTE_SETTINGS))

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/views.sig
	$(call logged,STAGE_STEP=abstract STAGE_IN=$(RESULTS)/6_final.odb STAGE_OUT=$@ \
	    $(PNR) $(PNR_FLAGS) flow/finish.tcl,$(LOGS)/6_views_abstract.log)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/views.sig
	$(call logged,STAGE_STEP=view VIEW_CORNER=$* STAGE_IN=$(RESULTS)/6_final.odb STAGE_OUT=$@ \
	    $(PNR) $(PNR_FLAGS) flow/finish.tcl,$(LOGS)/6_views_$*.log)
