# ----------------------------------------------------------------------
# Makefile
# Builds of the frame assembler, level by level
# ----------------------------------------------------------------------

include tools/tools.mk
include flow/asap7.mk

THREADS := 8
BUILD   := build

.PHONY: all lane top FORCE
.DELETE_ON_ERROR:
.PHONY: synth-lane floorplan-lane place-lane early-lane check-lane
.PHONY: synth-top floorplan-top place-top early-top check-top

all: layout

lane: place-lane
top: place-top

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

synth-lane floorplan-lane place-lane check-lane: %-lane:
	$(MAKE) --no-print-directory LEVEL=zfa_lane $*

synth-top:
	$(MAKE) --no-print-directory LEVEL=zfa_top synth

# The top is laid out against the routed lane's views.
floorplan-top place-top check-top: %-top: layout-lane
	$(MAKE) --no-print-directory LEVEL=zfa_top $*

# Clock tree, routing, fill, GDS and views
.PHONY: layout-lane layout-top layout
layout-lane:
	$(MAKE) --no-print-directory LEVEL=zfa_lane final views

layout-top: layout-lane
	$(MAKE) --no-print-directory LEVEL=zfa_top final

layout: layout-top

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Each stepping goes to build/handoff/<stepping>/<level>, from its own builds. The
# levels are read as they stand and never rebuilt from here: make layout builds A0
# and make b0 builds B0. Anything missing or older than its level's database stops
# the target.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_views
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS  := zfa_lane zfa_top
HANDOFF_CORNERS := slow typical fast

# Suffix of each stepping's build folders and constraint files
HANDOFF_SUFFIX_A0 :=
HANDOFF_SUFFIX_B0 := _b0
HANDOFF_BUILDER_A0 := make layout
HANDOFF_BUILDER_B0 := make b0

handoff_suffix = $(HANDOFF_SUFFIX_$(HANDOFF_STEPPING))
handoff_lane   = $(BUILD)/zfa_lane$(handoff_suffix)
handoff_top    = $(BUILD)/zfa_top$(handoff_suffix)

# Layout results of a level, and the lane's views as its own flow wrote them
handoff_results = $(foreach level,$(HANDOFF_LEVELS),\
                    $(addprefix $(BUILD)/$(level)$(handoff_suffix)/6_final.,odb gds v spef))
handoff_lane_views = $(handoff_lane)/views/zfa_lane.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(handoff_lane)/views/zfa_lane_$(corner).lib)
handoff_constraints = $(foreach level,$(HANDOFF_LEVELS),\
                        $(foreach mode,func shift,constraints/$(level)$(handoff_suffix).$(mode).sdc)) \
                      constraints/zfa_top$(handoff_suffix).views.sdc

.PHONY: handoff handoff-a0 handoff-b0

handoff: handoff-a0 handoff-b0

handoff-a0: HANDOFF_STEPPING = A0
handoff-b0: HANDOFF_STEPPING = B0

handoff-a0 handoff-b0: export HANDOFF_README = $(handoff_readme)

define handoff_readme
Each level has a folder of its own holding the files below.

  <level>.gds                 merged layout; the memories are empty cells, since
                              their abstracts carry no layout
  <level>.lef                 abstract: outline, pins and obstructions
  <level>_slow.lib            timing model at SS, 0.63 V, 100 C
  <level>_typical.lib         timing model at TT, 0.70 V, 25 C
  <level>_fast.lib            timing model at FF, 0.77 V, 0 C
  <level>.v                   routed netlist with the scan chains stitched
  <level>.spef                parasitics of the routed level
  <level>$(handoff_suffix).func.sdc and <level>$(handoff_suffix).shift.sdc
                              constraints of the functional and scan shift modes

SHA256SUMS holds a checksum of every file.

Source
  Layout, netlist and parasitics are those of $(handoff_lane) and
  $(handoff_top). The lane's abstract and timing models are its own
  flow's. The top's were written from its final database by this target,
  with constraints/zfa_top$(handoff_suffix).views.sdc and the lane's models above.

Parasitics
  The kit has one set of extraction rules, so each level has a single SPEF.
  It is read at the slow, typical and fast corners alike.

Estimates
  The memories have a typical-corner Liberty only, which every corner reads.
  The following views therefore rest on it at a corner it does not model,
  and are estimates until slow and fast memory models replace it:
    zfa_lane/zfa_lane_slow.lib
    zfa_lane/zfa_lane_fast.lib
    zfa_top/zfa_top_slow.lib     (timed with the lane's slow model)
    zfa_top/zfa_top_fast.lib     (timed with the lane's fast model)
  The typical models read the memories at their own corner. The constraints
  derate the memories by 10% each way at every corner.

Timing models
  Each model is written in the functional mode, one corner at a time. The
  lane's constraints for them have no driving cell on the inputs, so that
  the chip's own driver is counted once. The top's set an ideal drive over
  the BUFx2_ASAP7_75t_R of its functional constraints, which the layout tool
  does not put in place of the driving cell, so the top's input arcs may
  include that driver's delay.

Constraints
$(if $(filter B0,$(HANDOFF_STEPPING)),$(handoff_b0_constraints))  The port delays count from the mean clock arrival at the port registers.
  The files find that arrival with at_mean_arrival, from the sign-off
  installation's /opt/signoff/sdc.tcl, which they source and which is not
  part of the hand-off.
endef

define handoff_b0_constraints
  The B0 files set the second stepping's hold uncertainty (10 ps) and data
  transition limit (110 ps) over the A0 constraints, whose text stands in
  each of them in place of the line that sourced it.

endef

handoff-a0 handoff-b0:
	@missing=0; \
	for file in $(handoff_results) $(handoff_lane_views); do \
	    test -f $$file || { echo "$@: missing $$file ($(HANDOFF_BUILDER_$(HANDOFF_STEPPING)))"; missing=1; }; \
	done; \
	for file in $(handoff_constraints); do \
	    test -f $$file || { echo "$@: missing $$file, which no target writes"; missing=1; }; \
	done; \
	for file in $(handoff_lane)/6_final.gds $(handoff_lane_views) $(handoff_top)/6_final.gds; do \
	    database=$$(dirname $$file | sed 's,/views$$,,')/6_final.odb; \
	    if [ -f $$database ] && [ -f $$file ] && [ $$file -ot $$database ]; then \
	        echo "$@: $$file is older than $$database"; missing=1; \
	    fi; \
	done; \
	if [ $$missing -ne 0 ]; then \
	    echo "$@: $(HANDOFF_STEPPING) is incomplete, nothing written"; \
	    exit 1; \
	fi
	$(MAKE) --no-print-directory LEVEL=zfa_top THREADS=$(HANDOFF_THREADS) HANDOFF_STEPPING=$(HANDOFF_STEPPING) \
	    LANE_VIEWS=$(handoff_lane)/views BLOCK_GDS=$(handoff_lane)/6_final.gds handoff-level-views
	@set -e; \
	out=$(HANDOFF)/$(HANDOFF_STEPPING); \
	rm -rf $$out; \
	for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $$out/$$level; \
	    results=$(BUILD)/$${level}$(handoff_suffix); \
	    for kind in gds v spef; do cp $$results/6_final.$$kind $$out/$$level/$$level.$$kind; done; \
	done; \
	cp $(handoff_lane_views) $$out/zfa_lane/; \
	cp $(addprefix $(HANDOFF_WORK)/$(HANDOFF_STEPPING)/,zfa_top.lef $(foreach corner,$(HANDOFF_CORNERS),zfa_top_$(corner).lib)) $$out/zfa_top/; \
	for level in $(HANDOFF_LEVELS); do \
	    for mode in func shift; do \
	        sdc=$${level}$(handoff_suffix).$$mode.sdc; \
	        awk '$$1 == "source" && $$2 ~ /^constraints\// { \
	                 print "# " $$0; \
	                 while ((status = (getline line < $$2)) > 0) print line; \
	                 if (status < 0) { print "cannot read " $$2 > "/dev/stderr"; exit 1 } \
	                 print "# end of " $$2; next } \
	             { print }' constraints/$$sdc > $$out/$$level/$$sdc; \
	    done; \
	done; \
	{ echo "Frame assembler hand-off, stepping $(HANDOFF_STEPPING)"; \
	  echo "Written by make $@ on $$(date -u '+%Y-%m-%d %H:%M') UTC at commit $$(git describe --always --dirty)"; \
	  echo; printf '%s\n' "$$HANDOFF_README"; } > $$out/README; \
	(cd $$out && sha256sum */* > SHA256SUMS); \
	for level in $(HANDOFF_LEVELS); do echo "$@: $$out/$$level: $$(ls $$out/$$level | tr '\n' ' ')"; done

# The top's views of a stepping, written beside the hand-off as route.mk writes
# them, one corner a session. Its database is read by content and has no rule
# here, so that no stage of the level is run again.
ifdef LEVEL
ifdef HANDOFF_STEPPING
HANDOFF_VIEWS     := $(HANDOFF_WORK)/$(HANDOFF_STEPPING)
HANDOFF_DATABASE  := $(BUILD)/$(LEVEL)$(handoff_suffix)/6_final.odb
HANDOFF_VIEWS_SDC := constraints/$(LEVEL)$(handoff_suffix).views.sdc

.PHONY: handoff-level-views
handoff-level-views: $(HANDOFF_VIEWS)/$(LEVEL).lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(LEVEL)_$(corner).lib)

$(HANDOFF_VIEWS)/views.sig: FORCE
	@for file in $(HANDOFF_DATABASE) $(HANDOFF_VIEWS_SDC) $(BLOCK_VIEWS); do \
	    test -f $$file || { echo "handoff: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_VIEWS)/logs
	$(call signature,$(HANDOFF_DATABASE) flow/finish.tcl $(HANDOFF_VIEWS_SDC) \
	    constraints/$(LEVEL)$(handoff_suffix).func.sdc $(ROUTE_SETTINGS))

$(HANDOFF_VIEWS)/$(LEVEL).lef: $(HANDOFF_VIEWS)/views.sig
	$(call logged,STAGE_STEP=abstract STAGE_IN=$(HANDOFF_DATABASE) STAGE_OUT=$@ \
	    $(PNR) $(PNR_FLAGS) flow/finish.tcl,$(HANDOFF_VIEWS)/logs/abstract.log)
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

$(HANDOFF_VIEWS)/$(LEVEL)_%.lib: $(HANDOFF_VIEWS)/views.sig
	$(call logged,STAGE_STEP=view VIEW_CORNER=$* VIEWS_SDC=$(HANDOFF_VIEWS_SDC) STAGE_IN=$(HANDOFF_DATABASE) \
	    STAGE_OUT=$@ $(PNR) $(PNR_FLAGS) flow/finish.tcl,$(HANDOFF_VIEWS)/logs/view_$*.log)
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }
endif
endif

# Early sign-off: constraints and taps on the placed lane, and on the top's netlist
early-lane: place-lane
	$(SIGNOFF) run signoff/zfa_lane.toml --early $(BUILD)/zfa_lane/3_3_place.def --out $(BUILD)/signoff-early-lane

early-top: synth-top
	$(SIGNOFF) run signoff/zfa_top.toml --early $(BUILD)/zfa_top/1_synth.v --out $(BUILD)/signoff-early-top

# ----------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes: each stage's
# signature file is rewritten, and so dated anew, only when its hash of them differs.
signature = @mkdir -p $(@D); sha256sum $(1) > $@.new; \
            if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs a tool with its output in a log, and shows the log's end if it fails
logged = @echo "$(LEVEL): $(notdir $(basename $(2)))"; $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

ifdef LEVEL
include flow/$(LEVEL).mk

RESULTS := $(BUILD)/$(LEVEL)
REPORTS := $(RESULTS)/reports
LOGS    := $(RESULTS)/logs
SYNCHRONIZERS := $(RESULTS)/synchronizers.txt

SETTINGS := tools/tools.mk flow/asap7.mk flow/$(LEVEL).mk $(SDC_FILE)

.EXPORT_ALL_VARIABLES:
.PHONY: synth floorplan place check

synth:     $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_4_pdn.odb
place:     $(RESULTS)/3_3_place.odb

$(RESULTS)/1_synth.sig: FORCE
	$(call signature,$(RTL_FILES) $(SYNTH_SCRIPT) $(SETTINGS) designs/$(LEVEL).json)

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.sig
	@mkdir -p $(REPORTS) $(LOGS)
	$(call logged,SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	    SYNTH_RESETS="$(RESETS)" SYNTH_SYNC_MODULES="$(SYNC_MODULES)" \
	    SYNTH_THREADS=$(THREADS) SYNTH_RESULTS=$(RESULTS) SYNTH_REPORTS=$(REPORTS) \
	    $(SYNTH) $(SYNTH_SCRIPT),$(LOGS)/1_synth.log)

# $(1) stage, $(2) script, $(3) input
define stage
$(RESULTS)/$(1).sig: $(3) FORCE
	$$(call signature,$(3) $(2) flow/common.tcl $(SETTINGS) $(BLOCK_VIEWS) $(SYNCHRONIZERS))

$(RESULTS)/$(1).odb: $(RESULTS)/$(1).sig
	@mkdir -p $(REPORTS) $(LOGS)
	$$(call logged,STAGE_IN=$(3) STAGE_OUT=$$@ $(PNR) $(PNR_FLAGS) $(2),$(LOGS)/$(1).log)
endef

$(eval $(call stage,2_1_floorplan,$(FLOORPLAN_TCL),$(RESULTS)/1_synth.v))
$(eval $(call stage,2_2_macros,$(MACRO_TCL),$(RESULTS)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,$(PINS_TCL),$(RESULTS)/2_2_macros.odb))
$(eval $(call stage,2_4_pdn,$(PDN_TCL),$(RESULTS)/2_3_pins.odb))
$(eval $(call stage,2_5_scan_swap,flow/scan_swap.tcl,$(RESULTS)/2_4_pdn.odb))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,$(RESULTS)/2_5_scan_swap.odb))
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(RESULTS)/3_1_global_place.odb))
$(eval $(call stage,3_3_place,flow/place.tcl,$(RESULTS)/3_2_scan_stitch.odb))
include flow/route.mk

# Static drop of the grid at the floorplan, with each lane at its measured power:
# an estimate for sizing the grid, not a sign-off figure
IR_ESTIMATE_OUT := $(RESULTS)/ir_estimate
.PHONY: ir-estimate
ir-estimate: $(RESULTS)/2_4_pdn.odb
	@mkdir -p $(IR_ESTIMATE_OUT)
	python3 flow/bumps.py $(RESULTS)/2_4_pdn.def $(IR_ESTIMATE_OUT)/bumps.toml
	python3 flow/ir_reduce.py $(RESULTS)/2_4_pdn.def $(LANE_MASTER) $(IR_ESTIMATE_OUT)/grid.def
	IR_DEF=$(IR_ESTIMATE_OUT)/grid.def IR_OUT=$(IR_ESTIMATE_OUT) IR_BUMPS=$(IR_ESTIMATE_OUT)/bumps.toml \
	    IR_SOURCE_SIZE=$(MESH_WIDTH) $(IR_ESTIMATE) $(IR_ESTIMATE_FLAGS) flow/ir_estimate.tcl \
	    > $(IR_ESTIMATE_OUT)/ir_estimate.log 2>&1 || { tail -n 20 $(IR_ESTIMATE_OUT)/ir_estimate.log; exit 1; }
	@grep -E "^ir_estimate|Worstcase IR drop|Percentage drop" $(IR_ESTIMATE_OUT)/ir_estimate.log

# The floorplan and scan targets, on the placed database or on CHECK_DB
CHECK_DB ?= $(RESULTS)/3_3_place.odb
check: $(RESULTS)/3_3_place.odb
	STAGE_IN=$(CHECK_DB) $(PNR) $(PNR_FLAGS) flow/check_targets.tcl
endif

FORCE:

# ----------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------

# The top's feed points lie on its M9 straps under the supply bumps.
signoff/zfa_top.bumps.toml: $(BUILD)/zfa_top/6_final.def flow/bumps.py
	python3 flow/bumps.py $< $@

# Each level of each stepping is signed off in full, the lane ahead of its top,
# since the top's run reads the lane's, and every chain of its final netlist is
# shifted in simulation. Every step runs, and the target fails if any of them
# did. signoff-a0 and signoff-b0 take one stepping alone. The top's whole runs
# were measured at eight checks at once (about 4 h and 25 GB each).
SIGNOFF_FLAGS ?= -j 8

# signoff exits 0 on SIGNOFF OPEN as well, so a level counts as passed only on
# exit 0 and a last line that reads SIGNOFF PASS. Each run's output goes to its
# own log, whose last line is shown. $(1) configuration, $(2) log name.
SIGNOFF_LOGS := $(BUILD)/signoff-logs

signoff_verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF PASS( |$$)'

signoff_level = ( mkdir -p $(SIGNOFF_LOGS); \
	echo "signoff: $(1), output in $(SIGNOFF_LOGS)/$(2).log"; \
	$(SIGNOFF) run $(1) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(2).log 2>&1; run=$$?; \
	tail -n 1 $(SIGNOFF_LOGS)/$(2).log; \
	if [ $$run -ne 0 ]; then echo "signoff: $(2) exited with $$run"; exit 1; fi; \
	$(call signoff_verdict,$(SIGNOFF_LOGS)/$(2).log) || { echo "signoff: $(2) is not SIGNOFF PASS"; exit 1; } )

.PHONY: signoff signoff-a0 signoff-b0 signoff-verdict-bad

signoff: layout-top b0 signoff/zfa_top.bumps.toml
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

signoff-a0: layout-top signoff/zfa_top.bumps.toml
	@status=0; \
	$(call signoff_level,signoff/zfa_lane.toml,zfa_lane) || status=1; \
	$(call signoff_level,signoff/zfa_top.toml,zfa_top) || status=1; \
	$(MAKE) --no-print-directory -k flat-timing targets scan-final-a0 scan-final-bad \
	    || status=1; \
	exit $$status

# The B0 change limits read the B0 sign-off's transition report, and the B0
# netlists are proved equal to A0's.
signoff-b0: b0 signoff/zfa_top.bumps.toml
	@status=0; \
	$(call signoff_level,signoff/zfa_lane_b0.toml,zfa_lane_b0) || status=1; \
	$(call signoff_level,signoff/zfa_top_b0.toml,zfa_top_b0) || status=1; \
	$(MAKE) --no-print-directory -k b0-flat-timing b0-check-lane b0-check-top b0-check-bad \
	    equiv-b0-lane equiv-b0-top scan-final-b0 || status=1; \
	exit $$status

# The verdict test on logs of known outcome: a PASS line passes; an OPEN line, a
# PASS line followed by other output, and an empty log fail.
signoff-verdict-bad:
	@$(call signoff_verdict,checks/bad/signoff_pass.log) || { echo "verdict refused a PASS line"; exit 1; }; \
	for log in checks/bad/signoff_open.log checks/bad/signoff_pass_then_error.log /dev/null; do \
	    if $(call signoff_verdict,$$log); then echo "verdict passed $$log"; exit 1; fi; \
	done; \
	echo "signoff verdict: PASS accepted, OPEN, trailing output and an empty log refused"

# ----------------------------------------------------------------------
# Equivalence and continuous integration
# ----------------------------------------------------------------------

include tests/checks.mk
include checks/checks.mk
include eco/eco.mk

CI := $(BUILD)/ci

# Steps in the order of the summary. Each writes its exit status and seconds, or
# "skipped", to its own .status file.
CI_STEPS := lock model xcheck unit top-function lane-function place-lane equiv-lane check-lane scan-lane \
            lane-early synth-top top-early place-top equiv-top check-top scan-top

CI_TOP_FUNCTION  = signoff/zfa_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI)/top-function
CI_LANE_FUNCTION = signoff/zfa_lane.toml --only lock,design,bench,coverage -j 2 --out $(CI)/lane-function
CI_LANE_EARLY    = signoff/zfa_lane.toml --early $(BUILD)/zfa_lane/3_3_place.def -j 3 --out $(CI)/lane-early
CI_TOP_EARLY     = signoff/zfa_top.toml --early $(BUILD)/zfa_top/1_synth.v -j 2 --out $(CI)/top-early

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# $(1) step, $(2) command, $(3) steps that must have passed first. The recipe itself
# never fails, so that every independent step still runs; the ci target judges them.
ci_step = @for need in $(3); do \
	    if [ "$$(cut -d' ' -f1 $(CI)/$$need.status 2>/dev/null)" != 0 ]; then \
	        echo "ci: $(1) skipped, $$need did not pass"; echo skipped > $(CI)/$(1).status; exit 0; \
	    fi; \
	done; \
	echo "ci: $(1)"; start=$$(date +%s); \
	( $(2) ) > $(CI)/$(1).log 2>&1; status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(CI)/$(1).status; \
	if [ $$status -ne 0 ]; then echo "ci: $(1) failed, exit $$status"; tail -n 20 $(CI)/$(1).log; fi

# A sign-off run passes on exit 0 and a last line of PASS, PARTIAL or OPEN
signoff_run = $(SIGNOFF) run $(1) || exit $$?; \
	tail -n 1 $(CI)/$(2).log | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'

ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 6 $(addprefix ci-,$(CI_STEPS)); \
	passed=0; \
	failed=0; \
	echo; \
	printf '%-15s %-8s %7s  %s\n' step result seconds detail; \
	for step in $(CI_STEPS); do \
	    status="not run"; \
	    seconds=; \
	    read status seconds 2>/dev/null < $(CI)/$$step.status; \
	    case "$$status" in \
	        0)       result=pass;    passed=$$((passed + 1)) ;; \
	        skipped) result=skipped; failed=$$((failed + 1)) ;; \
	        *)       result=FAIL;    failed=$$((failed + 1)) ;; \
	    esac; \
	    detail=$$(grep -v '^\s*$$' $(CI)/$$step.log 2>/dev/null | tail -n 1 | cut -c1-90); \
	    printf '%-15s %-8s %7s  %s\n' $$step $$result "$${seconds:--}" "$$detail"; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# Project and model
ci-lock:
	$(call ci_step,lock,$(SIGNOFF) lock && $(MAKE) --no-print-directory signoff-verdict-bad)

ci-model:
	$(call ci_step,model,python3 -m pytest -q tests/model eco/test_b0_round.py && python3 tests/cases/gen_cases.py --check)

ci-xcheck:
	$(call ci_step,xcheck,$(MAKE) --no-print-directory xcheck)

ci-unit:
	$(call ci_step,unit,$(MAKE) --no-print-directory unit-refusal)

# Function on the RTL
ci-top-function:
	$(call ci_step,top-function,$(call signoff_run,$(CI_TOP_FUNCTION),top-function))

ci-lane-function:
	$(call ci_step,lane-function,$(call signoff_run,$(CI_LANE_FUNCTION),lane-function))

# Lane through placement
ci-place-lane:
	$(call ci_step,place-lane,$(MAKE) --no-print-directory place-lane)

ci-equiv-lane: ci-place-lane
	$(call ci_step,equiv-lane,$(MAKE) --no-print-directory equiv-lane,place-lane)

ci-check-lane: ci-equiv-lane
	$(call ci_step,check-lane,$(MAKE) --no-print-directory check-lane,place-lane)

ci-scan-lane: ci-check-lane
	$(call ci_step,scan-lane,$(MAKE) --no-print-directory scan-lane,place-lane)

ci-lane-early: ci-place-lane
	$(call ci_step,lane-early,$(call signoff_run,$(CI_LANE_EARLY),lane-early),place-lane)

# Top through placement, with the lanes as blocks
ci-synth-top: ci-check-lane
	$(call ci_step,synth-top,$(MAKE) --no-print-directory synth-top)

# After the top's placement, which builds the lane's views: the early run then
# always reads them whole. Run beside it, it read a Liberty still being written.
ci-top-early: ci-place-top
	$(call ci_step,top-early,$(call signoff_run,$(CI_TOP_EARLY),top-early),place-top)

ci-place-top: ci-synth-top
	$(call ci_step,place-top,$(MAKE) --no-print-directory place-top,place-lane synth-top)

ci-equiv-top: ci-place-top
	$(call ci_step,equiv-top,$(MAKE) --no-print-directory equiv-top,place-top)

ci-check-top: ci-equiv-top
	$(call ci_step,check-top,$(MAKE) --no-print-directory check-top,place-top)

ci-scan-top: ci-check-top
	$(call ci_step,scan-top,$(MAKE) --no-print-directory scan-top,place-top)

# ----------------------------------------------------------------------
# Layout pictures of the documents
# ----------------------------------------------------------------------

.PHONY: pictures picture

pictures:
	$(MAKE) --no-print-directory LEVEL=zfa_lane picture PICTURE_RESOLUTION=0.25 PICTURE_WIDTH=800
	$(MAKE) --no-print-directory LEVEL=zfa_top picture PICTURE_RESOLUTION=0.12 PICTURE_WIDTH=1400
	convert doc/images/zfa_top_routed.png -resize 480x doc/images/zfa_top_routed_small.png

# One level's routed DEF, drawn at PICTURE_RESOLUTION um a pixel and scaled to
# PICTURE_WIDTH, with the rails and the top's mesh left out
PICTURE_HIDE := M1 M2 V1 M8 M9 V7 V8

picture: $(RESULTS)/6_final.def
	@mkdir -p $(RESULTS)/pictures
	LEF_FILES="$(LEF_FILES)" PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_HIDE="$(PICTURE_HIDE)" \
	    PICTURE_PNG=$(RESULTS)/pictures/routed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(RESULTS)/pictures/routed.png -resize $(PICTURE_WIDTH)x doc/images/$(LEVEL)_routed.png
