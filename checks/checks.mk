# ----------------------------------------------------------------------
# checks.mk
# Flat timing and targets outside the sign-off
# ----------------------------------------------------------------------

CHECKS_BUILD         ?= $(BUILD)/checks
CHECKS_THREADS       ?= 4
CHECKS_SLOW_LIBS     := $(KIT_LIBS) $(MEMORY_LIBS)
CHECKS_FAST_LIBS     := $(subst _SS_,_FF_,$(KIT_LIBS)) $(MEMORY_LIBS)
CHECKS_TYPICAL_CELLS := $(basename $(notdir $(MEMORY_LIBS)))

# Lane count of the specification, section 7.1
CHECKS_LANES         ?= 6

.PHONY: flat-timing targets checks-bad-input checks-stand-in

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

FLAT_DESIGN        ?= zfa_top
FLAT_NETLIST       ?= $(BUILD)/zfa_top/6_final.v
FLAT_SPEF          ?= $(BUILD)/zfa_top/6_final.spef
FLAT_BLOCK         ?= zfa_lane
FLAT_BLOCK_NETLIST ?= $(BUILD)/zfa_lane/6_final.v
FLAT_BLOCK_SPEF    ?= $(BUILD)/zfa_lane/6_final.spef
FLAT_MODES         ?= func shift
FLAT_SDC           ?= constraints/$(FLAT_DESIGN).{mode}.sdc
FLAT_OUT           ?= $(CHECKS_BUILD)/flat_timing

# Setup at the slow corner and hold at the fast one, a timer run for each
flat_timing = python3 checks/flat_timing.py --design $(FLAT_DESIGN) \
    --netlist $(FLAT_NETLIST) --spef $(FLAT_SPEF) \
    --block "$(FLAT_BLOCK)" --block-netlist "$(FLAT_BLOCK_NETLIST)" --block-spef "$(FLAT_BLOCK_SPEF)" \
    --block-count $(CHECKS_LANES) --typical-cells $(CHECKS_TYPICAL_CELLS) \
    --slow-libs $(CHECKS_SLOW_LIBS) --fast-libs $(CHECKS_FAST_LIBS) --threads $(CHECKS_THREADS)

flat-timing:
	@$(flat_timing) --sdc '$(FLAT_SDC)' --modes $(FLAT_MODES) --out $(FLAT_OUT) --report $(FLAT_OUT).rpt

# ----------------------------------------------------------------------
# Targets of both levels
# ----------------------------------------------------------------------

TARGETS_LANE_DEF    ?= $(BUILD)/zfa_lane/6_final.def
TARGETS_LANE_PLACED_DEF ?= $(BUILD)/zfa_lane/3_3_place.def
TARGETS_TOP_DEF     ?= $(BUILD)/zfa_top/6_final.def
TARGETS_LANE_VIEWS  ?= $(BUILD)/zfa_lane/views
TARGETS_TOP_NETLIST ?= $(BUILD)/zfa_top/6_final.v
TARGETS_TOP_SPEF    ?= $(BUILD)/zfa_top/6_final.spef
TARGETS_TOP_SDC     ?= constraints/zfa_top.func.sdc
TARGETS_OUT         ?= $(CHECKS_BUILD)/targets

targets = python3 checks/targets.py --lefs $(KIT_LEFS) $(MEMORY_LEFS) \
    --slow-libs $(CHECKS_SLOW_LIBS) --fast-libs $(CHECKS_FAST_LIBS) --jobs $(CHECKS_THREADS)

targets:
	@$(targets) --lane-def $(TARGETS_LANE_DEF) --lane-placed-def $(TARGETS_LANE_PLACED_DEF) \
	    --top-def $(TARGETS_TOP_DEF) \
	    --lane-lef $(TARGETS_LANE_VIEWS)/zfa_lane.lef --lane-count $(CHECKS_LANES) \
	    --lane-view-slow $(TARGETS_LANE_VIEWS)/zfa_lane_slow.lib \
	    --lane-view-fast $(TARGETS_LANE_VIEWS)/zfa_lane_fast.lib \
	    --top-netlist $(TARGETS_TOP_NETLIST) --top-spef $(TARGETS_TOP_SPEF) --top-sdc $(TARGETS_TOP_SDC) \
	    --out $(TARGETS_OUT) --report $(TARGETS_OUT).rpt

# ----------------------------------------------------------------------
# Stand-in for the placed top
# ----------------------------------------------------------------------

# Netlist and parasitics estimated from placement, for runs on the top before
# it is routed
STAND_IN     := $(CHECKS_BUILD)/stand_in
STAND_IN_DEF ?= $(BUILD)/zfa_top/3_3_place.def

checks-stand-in: $(STAND_IN)/zfa_top.spef

$(STAND_IN)/zfa_top.spef: $(STAND_IN_DEF) checks/stand_in.tcl
	@mkdir -p $(@D)
	@STAND_IN_LEFS="$(KIT_LEFS) $(BUILD)/zfa_lane/placed/zfa_lane.lef" \
	    STAND_IN_LIBS="$(KIT_LIBS) $(BUILD)/zfa_lane/placed/zfa_lane_slow.lib" STAND_IN_DEF=$< \
	    STAND_IN_NETLIST=$(@D)/zfa_top.v STAND_IN_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -exit -threads $(CHECKS_THREADS) checks/stand_in.tcl > $(@D)/zfa_top.log 2>&1

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each run must print the named FAIL line and exit non-zero. The flat run takes
# the lane alone with uncertainty beyond its slack, the targets small layouts
# that miss every target, and one of each has an input that does not exist. The
# route check takes two of the violations that run 52's slew round left.
BAD       := checks/bad
BAD_OUT   := $(CHECKS_BUILD)/bad
must_fail  = @echo "bad input: $(1)"; mkdir -p $(BAD_OUT); \
    if $(2) > $(BAD_OUT)/$(1).txt 2>&1; then echo "$(1) passed a bad input"; exit 1; fi; \
    for line in $(3); do \
        grep -q "^FAIL  $$line" $(BAD_OUT)/$(1).txt || { echo "$(1) gave no 'FAIL  $$line'"; exit 1; }; \
    done; \
    grep '^FAIL' $(BAD_OUT)/$(1).txt

checks-bad-input:
	$(call must_fail,flat_tight,$(flat_timing) --design zfa_lane --netlist $(FLAT_BLOCK_NETLIST) \
	    --spef $(FLAT_BLOCK_SPEF) --block "" --sdc $(BAD)/zfa_lane.{mode}.sdc --modes func \
	    --out $(BAD_OUT)/flat_tight --report $(BAD_OUT)/flat_tight.rpt,\
	    "flat setup func slow: WNS" "flat hold func fast: WNS")
	$(call must_fail,flat_missing,$(flat_timing) --spef $(BAD)/missing.spef --sdc '$(FLAT_SDC)' \
	    --modes $(FLAT_MODES) --out $(BAD_OUT)/flat_missing --report $(BAD_OUT)/flat_missing.rpt,\
	    "flat setup func slow: missing input")
	$(call must_fail,targets_small,$(targets) --lane-def $(BAD)/lane.def --lane-placed-def $(BAD)/lane.def \
	    --top-def $(BAD)/top.def \
	    --lane-lef $(BAD)/zfa_lane.lef --lane-count 2 \
	    --lane-view-slow $(BAD)/zfa_lane.lib --lane-view-fast $(BAD)/zfa_lane.lib \
	    --top-netlist $(BAD)/top.v --top-spef $(BAD)/top.spef --top-sdc $(BAD)/top.sdc \
	    --out $(BAD_OUT)/targets_small --report $(BAD_OUT)/targets_small.rpt,\
	    "SLVT share lane" "SLVT share overall" "hold cell area lane" "hold cell area top" \
	    "hold cell area overall" \
	    "lane utilization" "lane channels" "outline lane" \
	    "lane clock pins slow" "lane clock pins fast" "level skew slow" "level skew fast")
	$(call must_fail,targets_missing,$(targets) --lane-def $(BAD)/missing.def \
	    --lane-placed-def $(BAD)/lane.def --top-def $(BAD)/top.def \
	    --lane-lef $(BAD)/zfa_lane.lef --lane-count 2 \
	    --lane-view-slow $(BAD)/zfa_lane.lib --lane-view-fast $(BAD)/zfa_lane.lib \
	    --top-netlist $(BAD)/top.v --top-spef $(BAD)/top.spef --top-sdc $(BAD)/top.sdc \
	    --out $(BAD_OUT)/targets_missing --report $(BAD_OUT)/targets_missing.rpt,\
	    "SLVT share: missing input")
	@echo "bad input: route_clean"; mkdir -p $(BAD_OUT); \
	echo 'source flow/reroute.tcl; check_route_clean $(BAD)/route_drc.rpt' > $(BAD_OUT)/route_clean.tcl; \
	if tclsh $(BAD_OUT)/route_clean.tcl > $(BAD_OUT)/route_clean.txt 2>&1; then \
	    echo "route_clean passed a bad input"; exit 1; fi; \
	grep -q "Route: 2 violations left" $(BAD_OUT)/route_clean.txt || { echo "route_clean gave no count"; exit 1; }; \
	grep "violations left" $(BAD_OUT)/route_clean.txt
	@echo "bad input: every check failed as it should"
