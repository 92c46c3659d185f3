# ----------------------------------------------------------------------
# eco.mk
# Second stepping (B0) of both levels
# ----------------------------------------------------------------------

B0_BUILD   ?= $(BUILD)/b0
B0_THREADS ?= 4

# ----------------------------------------------------------------------
# Margins of the round
# ----------------------------------------------------------------------

# Hold is repaired to 3 ps over the B0 uncertainty and transition to 10 ps under
# the B0 limit, both on OpenRCX's extraction as the sign-off reads it. Legalization
# may move a cell by 7 um in x and in y, which keeps a move under 10 um; where it
# must go further it does so with a warning only, and b0-check-* fails.
B0_HOLD_MARGIN  = 3
B0_MAX_SLEW     = 110
B0_REPAIR_SLEW  = 100
B0_LISTED_SLEW  = 70
B0_DISPLACEMENT = 7
B0_SHARE        = 5
B0_MOVE         = 10

# Nets that cannot be buffered keep their width and get three times the spacing
# from M4 up (B0_WIDE_LAYERS), though the router kept neither width nor spacing of
# such rules in the top's trials. Rounds repeat on the last round's extraction while anything is left.
B0_WIDE_WIDTH   = *1
B0_WIDE_SPACING = *3
B0_WIDE_LAYERS ?= M4:$(MAX_ROUTING_LAYER)
B0_ROUNDS       = 2

$(eval $(value B0_EQUIV_RULES))

.PHONY: b0 b0-lane b0-top b0-level b0-views b0-check-lane b0-check-top b0-check-bad b0-flat-timing b0-port-hold

b0: b0-top

b0-lane:
	$(MAKE) --no-print-directory LEVEL=zfa_lane THREADS=$(B0_THREADS) b0-level b0-views

# The top is changed against the B0 lane's views and layout.
b0-top: b0-lane
	$(MAKE) --no-print-directory LEVEL=zfa_top THREADS=$(B0_THREADS) \
	    LANE_VIEWS=$(BUILD)/zfa_lane_b0/views BLOCK_GDS=$(BUILD)/zfa_lane_b0/6_final.gds b0-level

ifdef LEVEL

# Each level starts from its A0 results, or from a copy of them named by
# B0_A0_zfa_lane or B0_A0_zfa_top.
B0_A0_zfa_lane ?= $(BUILD)/zfa_lane
B0_A0_zfa_top  ?= $(BUILD)/zfa_top
B0_A0       = $(B0_A0_$(LEVEL))
B0_RESULTS  = $(BUILD)/$(DESIGN)_b0
B0_SDC      = constraints/$(DESIGN)_b0.func.sdc
B0_VIEWS    = $(B0_RESULTS)/views
B0_ROUND    = eco/b0.py eco/b0_common.tcl eco/b0_round.tcl eco/b0_report.tcl eco/b0_rcx.tcl flow/channels.tcl flow/reroute.tcl

b0_tools = B0_PNR="$(PNR) $(PNR_FLAGS)" B0_RCX="$(RCX) $(RCX_FLAGS)" \
    B0_HOLD_OPTIONS="$(B0_HOLD_OPTIONS)" B0_REPAIR_OPTIONS="$(B0_REPAIR_OPTIONS)"

b0-level: $(B0_RESULTS)/6_final.odb $(B0_RESULTS)/6_final.gds
b0-views: $(B0_VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(B0_VIEWS)/$(DESIGN)_$(corner).lib)

# The A0 layout is read by its content and never built from here, so a B0 round
# never starts an A0 stage; make rebuilds A0 by its own targets.
$(B0_RESULTS)/a0.sig: FORCE
	$(call signature,$(addprefix $(B0_A0)/,6_final.odb 6_final.def 6_final.v 6_final.spef) \
	    $(B0_ROUND) $(B0_SDC) eco/eco.mk $(B0_TOOL_SETTINGS) $(BLOCK_VIEWS))

$(B0_RESULTS)/6_final.odb: $(B0_RESULTS)/a0.sig
	@mkdir -p $(B0_RESULTS)/logs
	@echo "$(LEVEL): B0 round"
	@$(b0_tools) python3 eco/b0.py round --design $(DESIGN) --a0 $(B0_A0) --out $(B0_RESULTS) \
	    --sdc $(B0_SDC) --hold-margin $(B0_HOLD_MARGIN) --max-slew $(B0_MAX_SLEW) \
	    --repair-slew $(B0_REPAIR_SLEW) --listed-slew $(B0_LISTED_SLEW) \
	    --displacement $(B0_DISPLACEMENT) --share $(B0_SHARE) --move $(B0_MOVE) --rounds $(B0_ROUNDS) \
	    --wide-width '$(B0_WIDE_WIDTH)' --wide-spacing '$(B0_WIDE_SPACING)'

$(B0_RESULTS)/6_final.def $(B0_RESULTS)/6_final.v $(B0_RESULTS)/6_final.spef: $(B0_RESULTS)/6_final.odb

$(B0_RESULTS)/6_final.gds: $(B0_RESULTS)/6_final.odb
	$(call logged,klayout -zz -r flow/gds.py -rd design_def=$(B0_RESULTS)/6_final.def -rd out=$@ \
	    -rd top=$(DESIGN) -rd tech="$(LAYER_MAP)" -rd lefs="$(LEF_FILES)" -rd gds="$(CELL_GDS)" \
	    -rd blocks="$(BLOCK_GDS)",$(B0_RESULTS)/logs/6_final_gds.log)

# Views for the top, each corner in a session of its own
$(B0_VIEWS)/$(DESIGN).lef: $(B0_RESULTS)/6_final.odb
	@$(b0_tools) python3 eco/b0.py view --out $(B0_RESULTS) --corner abstract --view $@

$(B0_VIEWS)/$(DESIGN)_%.lib: $(B0_RESULTS)/6_final.odb constraints/$(DESIGN)_b0.views.sdc
	@$(b0_tools) python3 eco/b0.py view --out $(B0_RESULTS) --corner $* \
	    --sdc constraints/$(DESIGN)_b0.views.sdc --view $@

endif

# ----------------------------------------------------------------------
# Change limits
# ----------------------------------------------------------------------

# Moves, share of changed cells, macros and grid shapes against the A0 DEF, and
# the worst transition from the sign-off's slow-corner report and the round's own
# listing. B0_SIGNOFF_zfa_lane and B0_SIGNOFF_zfa_top name the sign-off runs.
B0_SIGNOFF_zfa_lane ?= $(BUILD)/signoff/zfa_lane_b0
B0_SIGNOFF_zfa_top  ?= $(BUILD)/signoff/zfa_top_b0
B0_MACROS           := fakeram_256x128 fakeregfile_128x64 zfa_lane

eco_check = python3 checks/eco_check.py --macros $(B0_MACROS) --share $(B0_SHARE) --move $(B0_MOVE) \
    --max-slew $(B0_MAX_SLEW)

b0-check-lane b0-check-top: b0-check-%:
	@$(eco_check) --a0-def $(BUILD)/zfa_$*_b0/a0/6_final.def --b0-def $(BUILD)/zfa_$*_b0/6_final.def \
	    --slew-reports $(B0_SIGNOFF_zfa_$*)/timing/func/SS/max_slew.rpt $(BUILD)/zfa_$*_b0/reports/after_slew.rpt \
	    --report $(B0_BUILD)/eco_check_$*.rpt

# Must fail on every limit: a start layout and its change that breaks each
b0-check-bad:
	@if $(eco_check) --a0-def checks/bad/eco_a0.def --b0-def checks/bad/eco_b0.def \
	    --slew-reports checks/bad/eco_slew.rpt --report $(B0_BUILD)/bad/eco_check.rpt; then \
	    echo "eco_check passed a bad input"; exit 1; fi; \
	test $$(grep -c '^FAIL' $(B0_BUILD)/bad/eco_check.rpt) -eq 5 || { echo "eco_check missed a limit"; exit 1; }; \
	echo "eco_check: every limit failed as it should"

# ----------------------------------------------------------------------
# Flat timing of B0
# ----------------------------------------------------------------------

# Both levels linked flat, with the B0 constraints and so the 10 ps hold
# uncertainty, setup and hold at both corners in both modes
B0_FLAT_OUT ?= $(B0_BUILD)/flat_timing

b0-flat-timing: FLAT_NETLIST       = $(BUILD)/zfa_top_b0/6_final.v
b0-flat-timing: FLAT_SPEF          = $(BUILD)/zfa_top_b0/6_final.spef
b0-flat-timing: FLAT_BLOCK_NETLIST = $(BUILD)/zfa_lane_b0/6_final.v
b0-flat-timing: FLAT_BLOCK_SPEF    = $(BUILD)/zfa_lane_b0/6_final.spef
b0-flat-timing:
	@$(flat_timing) --sdc 'constraints/zfa_top_b0.{mode}.sdc' --modes func shift --both-corners \
	    --out $(B0_FLAT_OUT) --report $(B0_FLAT_OUT).rpt

# ----------------------------------------------------------------------
# Lane port hold at the top
# ----------------------------------------------------------------------

# Clock arrival at each lane placement and the hold left at its ports with the
# stepping's 10 ps, timed at the top against the lane's views. The parasitics are
# the sign-off's own extraction of the top, from its last run.
PORT_HOLD_NETLIST ?= $(BUILD)/zfa_top/6_final.v
PORT_HOLD_SPEF    ?= $(BUILD)/signoff/zfa_top/parasitics/FF.spef
PORT_HOLD_VIEWS   ?= $(BUILD)/zfa_lane/views
PORT_HOLD_OUT     ?= $(B0_BUILD)/port_hold

b0-port-hold:
	python3 eco/port_hold.py --design zfa_top --block zfa_lane \
	    --netlist $(PORT_HOLD_NETLIST) --spef $(PORT_HOLD_SPEF) --sdc constraints/zfa_top.func.sdc \
	    --slow-libs $(KIT_LIBS) $(PORT_HOLD_VIEWS)/zfa_lane_slow.lib \
	    --fast-libs $(subst _SS_,_FF_,$(KIT_LIBS)) $(PORT_HOLD_VIEWS)/zfa_lane_fast.lib \
	    --uncertainty 10 --threads 4 --out $(PORT_HOLD_OUT)
