# ----------------------------------------------------------------------
# checks.mk
# Scan shift and reset X checks
# ----------------------------------------------------------------------

CHECK_THREADS := 4
SCAN          := $(BUILD)/scan
XCHECK        := $(BUILD)/xcheck

.PHONY: scan-lane scan-top xcheck

# ----------------------------------------------------------------------
# Scan chains of the placed levels
# ----------------------------------------------------------------------

# Cell models from the slow-corner Liberty of every threshold. Clock gates
# have no function there, so tb/models gives theirs.
$(SCAN)/cells.v: flow/asap7.mk tests/checks.mk
	@mkdir -p $(@D)
	yosys -q -l $(SCAN)/cells.log -p "$(foreach lib,$(KIT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN)/%/placed.v: $(BUILD)/%/3_3_place.odb tools/scan_netlist.sh flow/write_netlist.tcl
	tools/scan_netlist.sh $< $@ $(CHECK_THREADS)

scan-lane scan-top: scan-%: place-% $(SCAN)/cells.v $(SCAN)/zfa_%/placed.v
	tests/scan/run_scan.sh zfa_$* $(SCAN)/zfa_$*/placed.v $(BUILD)/zfa_$*/reports/scan_chains.txt \
	    $(SCAN)/cells.v $(SCAN)/zfa_$* $(CHECK_THREADS)

# ----------------------------------------------------------------------
# Scan chains of the final netlists
# ----------------------------------------------------------------------

# The routed netlists that make handoff delivers, each level of both steppings.
# They are read as they stand and never built from here. Later stages and the B0
# round put buffers and delay cells on the chains, but each chain must still hold
# the placed netlist's flip-flops in their stitched order.
SCAN_FINAL        := zfa_lane zfa_top zfa_lane_b0 zfa_top_b0
SCAN_FINAL_CHECKS := $(addprefix scan-final-,$(SCAN_FINAL))
scan_level         = $(subst _b0,,$(1))

.PHONY: scan-final scan-final-a0 scan-final-b0 scan-final-bad $(SCAN_FINAL_CHECKS)

scan-final: scan-final-a0 scan-final-b0
scan-final-a0: scan-final-zfa_lane scan-final-zfa_top
scan-final-b0: scan-final-zfa_lane_b0 scan-final-zfa_top_b0

scan-final-zfa_lane scan-final-zfa_lane_b0 scan-final-bad: $(SCAN)/zfa_lane/placed.v
scan-final-zfa_top scan-final-zfa_top_b0: $(SCAN)/zfa_top/placed.v

$(SCAN_FINAL_CHECKS): scan-final-%: $(SCAN)/cells.v
	tests/scan/run_scan.sh $(call scan_level,$*) $(BUILD)/$*/6_final.v \
	    $(BUILD)/$(call scan_level,$*)/reports/scan_chains.txt $(SCAN)/cells.v $(SCAN)/final/$* \
	    $(CHECK_THREADS) $(SCAN)/$(call scan_level,$*)/placed.v

# The lane's final netlist with one flip-flop taken off chain 0, which the trace
# and the shift must both find, and with one flip-flop's scan enable tied low,
# which only the shift can find.
SCAN_BAD          := $(SCAN)/bad
SCAN_BAD_POSITION := 200
SCAN_BAD_MODELS   := $(SCAN)/cells.v $(wildcard tb/models/*.sv) tests/scan/clock_gates.sv

scan-final-bad: $(SCAN)/cells.v
	@mkdir -p $(SCAN_BAD)
	@for kind in bypass enable; do \
	    python3 tests/scan/break_chain.py --netlist $(BUILD)/zfa_lane/6_final.v --models $(SCAN_BAD_MODELS) \
	        --chain 0 --position $(SCAN_BAD_POSITION) --kind $$kind --out $(SCAN_BAD)/$$kind.v || exit 1; \
	    if tests/scan/run_scan.sh zfa_lane $(SCAN_BAD)/$$kind.v $(BUILD)/zfa_lane/reports/scan_chains.txt \
	        $(SCAN)/cells.v $(SCAN_BAD)/$$kind $(CHECK_THREADS) $(SCAN)/zfa_lane/placed.v \
	        > $(SCAN_BAD)/$$kind.txt 2>&1; then \
	        echo "scan-final-bad: the $$kind break passed"; exit 1; \
	    fi; \
	    case $$kind in \
	        bypass) set -- "ERROR chain 0: [0-9]+ flip-flops traced" "ERROR chain 0: position [0-9]+ holds" \
	                    "chain 0: [0-9]+ flip-flops measured" ;; \
	        enable) set -- "every chain traced" "chain 0: the pattern never leaves scan_out" ;; \
	    esac; \
	    for expected in "$$@" "zfa_lane: scan FAIL"; do \
	        grep -Eq "$$expected" $(SCAN_BAD)/$$kind.txt || { echo "scan-final-bad: $$kind gave no '$$expected'"; exit 1; }; \
	        grep -Em 1 "$$expected" $(SCAN_BAD)/$$kind.txt; \
	    done; \
	done; \
	echo "scan-final-bad: both breaks failed as they should"

# ----------------------------------------------------------------------
# No unknown control outputs after reset, on the RTL
# ----------------------------------------------------------------------

XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zfa_top.json"))["files"]))')
XCHECK_CASE ?= tests/cases/small

xcheck:
	tests/xcheck/run_xcheck.sh $(XCHECK) $(XCHECK_CASE) $(XCHECK_RTL)

# ----------------------------------------------------------------------
# Coders and output memory writes while a packer refuses
# ----------------------------------------------------------------------

UNIT_BUILD     ?= $(BUILD)/unit
UNIT_SIMULATOR ?= verilator

.PHONY: unit-refusal unit-huffman unit-sequence unit-memory

unit-refusal: unit-huffman unit-sequence unit-memory

unit-huffman unit-memory: unit-%:
	UNIT_BUILD=$(abspath $(UNIT_BUILD)) SIMULATOR=$(UNIT_SIMULATOR) tests/unit/$*/run.sh

unit-sequence:
	$(MAKE) --no-print-directory -C tests/unit/sequence BUILD=$(abspath $(UNIT_BUILD))/sequence \
	    SIMULATOR=$(UNIT_SIMULATOR) JOBS=$(CHECK_THREADS) test
