# ----------------------------------------------------------------------
# b0.mk
# Layout tool options and equivalence of the B0 round
# ----------------------------------------------------------------------

# Timing repair that moves no placed cell, so that the clock trees stay and only
# new and resized cells are legalized
B0_REPAIR_OPTIONS := -skip_cell_moves

# Hold repair pads only the ends under the margin. By default it also padded ends
# that met it: on the lane of run 22, with none under 3 ps, it resized 94 cells
# and added 6 buffers.
B0_HOLD_OPTIONS := $(HOLD_MISSED_ONLY)

# ----------------------------------------------------------------------
# Equivalence of the B0 netlist to the A0 netlist
# ----------------------------------------------------------------------

# Register by register, in every mode: both netlists hold the same registers and
# scan chains, so no port is left out and nothing is held constant. Paired
# registers refuse golden_x: dont_care, which a netlist golden does not need.
B0_EQ_WALL := 1800

B0_TOOL_SETTINGS := tools/b0.mk

# The rules need the level's design and the B0 build folder, which are set after
# this file is read, so eco/eco.mk evaluates them where it reads its own.
define B0_EQUIV_RULES
.PHONY: equiv-b0-lane equiv-b0-top equiv-b0

equiv-b0-lane:
	$(MAKE) --no-print-directory LEVEL=zfa_lane THREADS=$(B0_THREADS) equiv-b0

equiv-b0-top:
	$(MAKE) --no-print-directory LEVEL=zfa_top THREADS=$(B0_THREADS) LANE_VIEWS=$(BUILD)/zfa_lane_b0/views equiv-b0

ifdef LEVEL

# eqcheck refuses inputs in its working folder and paths through a symbolic link,
# so every input is copied one folder below a real working folder.
B0_EQ        = $(B0_BUILD)/eq/$(LEVEL)
B0_EQ_SOURCE = $(filter-out $(MEMORY_LIBS),$(SYNTH_LIB_FILES)) $(MEMORY_LIBS) $(filter %.lib,$(BLOCK_VIEWS))
B0_EQ_LIBS   = $(foreach lib,$(sort $(B0_EQ_SOURCE)),lib/$(notdir $(lib:.gz=)))

$(B0_EQ)/lib/.done: $(B0_EQ_SOURCE)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for lib in $(sort $(B0_EQ_SOURCE)); do \
	    case $$lib in *.gz) gzip -dc $$lib ;; *) cat $$lib ;; esac > $(@D)/$$(basename $$lib .gz) || exit 1; \
	done
	@touch $@

$(B0_EQ)/a0/$(DESIGN).v: $(BUILD)/$(DESIGN)_b0/a0/6_final.v $(EQ_JOB)
	@mkdir -p $(@D)
	@python3 $(EQ_JOB) netlist $< $@ --drop-physical

$(B0_EQ)/b0/$(DESIGN).v: $(BUILD)/$(DESIGN)_b0/6_final.v $(EQ_JOB)
	@mkdir -p $(@D)
	@python3 $(EQ_JOB) netlist $< $@ --drop-physical

$(B0_EQ)/job.yaml: $(EQ_JOB) tools/b0.mk designs/$(LEVEL).json FORCE
	@mkdir -p $(@D)
	@python3 $(EQ_JOB) job --top $(DESIGN) --golden a0/$(DESIGN).v --candidate b0/$(DESIGN).v --no-boxes \
	    --libs $(B0_EQ_LIBS) --clocks $(EQ_CLOCKS) --mode strict --registers paired --golden-x free \
	    --threads $(B0_THREADS) --wall $(B0_EQ_WALL) -o $@

# Only exit 0 is a proof; 1 is a difference and 2 no answer within the budget.
equiv-b0: $(B0_EQ)/lib/.done $(B0_EQ)/a0/$(DESIGN).v $(B0_EQ)/b0/$(DESIGN).v $(B0_EQ)/job.yaml
	@echo "$(LEVEL): B0 against A0"
	@rm -f $(B0_EQ)/report.json $(B0_EQ)/eqcheck.log
	@cd -P $(B0_EQ) || exit 1; \
	start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s, exit $$status" > time.txt; \
	grep -h 'Verdict:' run.log | sed 's/^.*Verdict: /$(LEVEL) B0: /' | cut -c1-300; \
	echo "$(LEVEL): B0 equivalence took $$(cat time.txt)"; \
	exit $$status

endif
endef
