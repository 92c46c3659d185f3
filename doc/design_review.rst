.. ======================================================================
.. design_review.rst
.. Review findings of the plan and their cover
.. ======================================================================

=============================================
Zstandard Frame Assembler: Design Review
=============================================

The plan was reviewed for faults before any design work. Concrete cases
were worked through it step by step, and only the faults that a case
could show were reported. Each fault is listed with its
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. The tests are runs of the top-level testbench (edges,
random, stall, allfinish, burst, core_reset, apb_reset, regs, workload and
incompressible) and the reference model's tests, which decode every frame
with the reference decoders.

1. Review of the plan
=====================

The findings of the first review are listed below.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Eight lanes finish blocks 0 to 7 together. Lane 7 waits about 450
       cycles for its turn, starts block 15, and its literal packer writes
       row 0 of the output memory while block 7 still waits there. The drain
       also read both output macros every cycle, leaving the packers no
       port.
     - Serious
     - The coding of block n writes the output memory only after the last
       drain read of block n-1. A lane's period becomes C + W + D, and a
       round takes max(LANES x D, C + D) cycles.
     - stall (``out_tready`` low for over 1,000 cycles in traffic) and
       allfinish (every lane finishes at once), both checked byte for byte
       against the model
   * - R2
     - The egress cannot carry 64 bytes of content a cycle for every
       workload that the requirements allow. With L = 1,434 incompressible
       literals and S = 256 a block codes to about 2,230 bytes and 71
       drain cycles, about 58 bytes a cycle.
     - Serious
     - None within the 80 memories, since a lane drains at most 32 bytes a
       cycle. The plan states the coded-size condition and defines the
       sustained workload, and the incompressible case is measured as a
       limit. Reopened as R12.
     - workload, incompressible
   * - R3
     - A lane takes a beat only every two cycles, and the credit loop was
       not sized. One block's 59 beats sent back to back to one lane take
       118 cycles, or 35 bytes a cycle.
     - Serious
     - A credit counter for each lane in the top, a four-beat lane input
       buffer that covers the credit loop, and the interleave rule for the
       cluster (interface rule 2).
     - burst (one block's beats back to back to one lane, no beat lost),
       workload (interleaved beats)
   * - R4
     - L = 5 in compressed mode. The four-stream split of RFC 8878,
       section 3.1.1.3.1.6, gives stream sizes 2, 2, 2 and -1, and
       decoders reject four streams below six literals.
     - Serious
     - Fewer than six literals are coded as one stream with the same table,
       and L = 0 gives an empty raw section.
     - edges (L from 0 to 6 in each literal mode), model tests
   * - R5
     - L = 4,093 random bytes in compressed mode with 8-bit codes give four
       streams of 4,097 bytes, one byte past rows 0 to 127 of the output
       memory.
     - Serious
     - The cluster chooses compressed or repeat-table literals only where
       the section is smaller than raw (interface rule 1), which bounds it
       at 4,098 bytes. The literal region is rows 0 to 135 and the sequence
       region rows 136 to 255 (3,840 bytes against about 2,900). A window of
       at least 8 KB (rule 3) keeps such a block legal.
     - edges (4,096 literals raw and compressed, 4,093 literals, 512
       sequences at the largest offsets), model tests
   * - R6
     - ``in_tready`` and ``in_tvalid`` are high and ``rst_n`` falls 0.3 ns
       after an edge. The next edge completes a transfer while it clears the
       skid buffer, and the beat is lost.
     - Serious
     - ``in_tready``, ``out_tvalid`` and ``patch_valid`` are gated at the
       pins by the asynchronously asserted reset. ``apb_pready`` stays low
       while the register domain is in reset.
     - core_reset and apb_reset (each reset alone in traffic, no transfer
       during it, an access in the first cycle after it), regs
   * - R7
     - The second stepping's ECO cannot fit in 5% of the instances. About
       1,200 top nets cross the north row with no room for a repeater, and
       nets landing between 110 and 160 ps need about 1,180 resizes against
       about 700 allowed. Lane-port hold endpoints repaired to 5 ps fail at
       10 ps with the clock trees frozen.
     - Serious
     - The first stepping's flow repairs transition to 110 ps and hold with
       a 10 ps margin, while its own sign-off limits stay as stated.
     - Both levels' flows report against the second stepping's values. At
       the lane's sign-off (run 22) hold is +16.7 ps at the fast corner and
       no pin exceeds 160 ps; the flow's final reports of the lane (run 22)
       and the top (run 24) have no pin over 110 ps and no hold end under
       10 ps. The B0 round on the top of run 36 changed 32 cells (0.04%)
       and left 9 pins over 110 ps on nets over the north row (ECO
       record, section 5).
   * - R8
     - A 29,000-cell lane makes six lanes the nearest count to 190,000
       cells, which can give only 58 bytes a cycle against a fixed target
       of 64.
     - Minor
     - The target is 8 bytes a cycle for each lane, as the requirements word
       it, and the sign-off goal is the workload's bytes a cycle over its
       lane count, at least 8. The first synthesis did set ``LANES`` to 6.
     - workload (52.2 bytes a cycle at six lanes, 8.70 for each lane)
   * - R9
     - A clock gate's enable resets low, so the packer's bit position behind
       it never sees the reset edge.
     - Minor
     - Every clock-gate enable is forced on during reset.
     - core_reset (reset in mid-block, then a block whose output is
       checked)

2. Second review
================

A second review of the interface rules, the ingress order and the drain
found four more cases, listed below.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R10
     - A 9-block frame whose blocks 0 to 7 each bring their own table on
       lanes 0 to 7, and whose block 8, on lane 0, is in repeat-table mode.
       A decoder codes block 8 with block 7's table, but lane 0 still holds
       block 0's.
     - Serious
     - The cluster sends the code lengths with every repeat-table block, of
       the frame's latest compressed block (interface rule 4), and the lane
       builds its table from them.
     - edges (the 9-block frame, block 8 on lane 0 in repeat mode)
   * - R11
     - The cluster gives lane 1 two further blocks while the first block,
       on lane 0, is half loaded. Lane 1 fills both banks and its input
       buffer and can free a bank only after its first block drains, which
       waits for lane 0's block in order. The rest of that block stands
       behind lane 1's waiting beat, and the ingress deadlocks.
     - Serious
     - Descriptors take the lanes in fixed rotation, and a lane's block is
       sent whole before its next descriptor (interface rule 6). The
       block-order queue holds 32 entries, at least LANES x 4.
     - The argument in the specification, section 5.2, and the random and
       burst runs
   * - R12
     - The 32-byte drain misses 64 bytes a cycle for incompressible
       literals at 34%. Such a block codes to about 2,150 bytes and about
       69 drain cycles, which gives about 60 bytes a cycle, or 7.4 for each
       lane.
     - Serious
     - At the chosen six lanes the per-lane target holds for incompressible
       literals, as measured. Six such bodies keep the drain busy about 411
       cycles a round, within the 512 that 8 bytes a cycle for each lane
       allows, and raw literals are copied at 32 bytes a cycle, so coding is
       not the slow step. The eight-lane limit of about 59.8 bytes a cycle,
       or 7.5 for each lane, remains and is recorded in the specification,
       section 10.2. The second drain path, which would lift it, is not
       built.
     - incompressible (59.8 bytes a cycle at six lanes, 9.97 for each
       lane)
   * - R13
     - A frame of 31 bytes fits in one beat. If its content-size report
       leaves when the frame's last block leaves the drain, and
       ``out_tready`` is low, the report reaches the consumer before the
       beat that holds the header it corrects.
     - Serious
     - ``patch_valid`` is raised only after the beat that carries the
       frame's ``out_tlast`` has been accepted at the pins.
     - Every bench run checks that no report is taken before its frame's
       ``out_tlast`` beat. A copy of the design whose report queue is fed
       from the aligner's last beat instead of the pins fails all eleven
       runs.

3. Second stepping plan review
==============================

The plan of the second stepping (specification, section 12, as committed
in 10157e2) was reviewed with the requirements and the plan alone. Three cases were worked through it: a hold buffer that must stand
beside a lane pin against the 10 um move limit, the hold ends that miss
at 10 ps against the 5% instance limit, and a resized driver on a net
over the north row of lanes. Others were worked through as they arose.
Each finding is classed as a fault (the plan is wrong), a gap (the plan
leaves it out) or holds (the plan was checked and found right).

The findings are listed below with what answers each in the ECO's
scripts, checks and runs. A finding that nothing answers yet is marked
open, with what would close it. The runs are those of the record
*Second stepping (B0): hold and transition ECO*, called the ECO record
below. Section 12 of the specification was then corrected where the
scripts already work otherwise than the plan said, and section 12.7 lists
what they do not yet do.

.. list-table:: Findings of the second stepping plan review
   :header-rows: 1
   :widths: 5 33 8 54

   * - No.
     - Finding
     - Class
     - Covered by
   * - R14
     - Fill is never taken out, so the new and resized cells have no free
       site to be legalized to. Step 5 locked every unchanged cell, fill
       included.
     - Fault
     - ``eco/b0_round.tcl``. Before legalization it takes out the fill
       within the legalizer's reach (7 um plus 1 um) of every new or
       resized cell and locks the rest of the fill with the unchanged cells
       and taps. After routing the fill goes back where the changed cells
       leave it room, the gaps are filled, and ``check_placement`` stops the
       round on an overlap. The top's trials passed it (ECO record,
       section 4).
   * - R15
     - The 10 um limit was set on new cells, which have no start position.
       The requirement bounds the moves of existing instances.
     - Fault
     - ``checks/eco_check.py`` (``make b0-check-lane``, ``make
       b0-check-top``) measures the move of every A0 instance between the
       A0 and B0 DEFs, fails over 10 um, and counts a new cell as added. It
       failed the 12.83 um move of the top's second trial, and ``make
       b0-check-bad`` sees it fail on a bad layout. Open: nothing bounds how
       far a new cell stands from the pin it serves. A report of each new
       cell's distance to its load pin, checked against a stated bound,
       would close it.
   * - R16
     - No fallback is given when the rows beside a lane pin are full, nor
       where a miss at one placement is repaired. A fix inside the lane is
       copied into all six.
     - Gap
     - Open. The round legalizes within 7 um in x and y, and the legalizer
       goes past that with a warning only. ``eco_check.py`` then fails the
       level, but the round tries nothing else. The lane is repaired
       against its own constraints and the top against the B0 lane's views
       (``eco/eco.mk``), so a miss at one placement is repaired in the top.
       A stated fallback order (neighbours unlocked in a window and counted
       as moved, a cell elsewhere on the top's branch to that placement, a
       smaller cell) and a report of where each fix stands would close it.
   * - R17
     - The counting rule is not defined for neighbours displaced by
       legalization, cells from routing or antenna repair, fill put back
       and threshold swaps, which also count against the 28% SLVT share.
     - Gap
     - ``checks/eco_check.py`` and the round's report (``eco/b0.py``)
       compare the A0 and B0 DEFs and count every instance but fill and
       taps in each class it falls in: added, another master (a threshold
       swap included), another origin, removed, and the largest move of an
       A0 instance. Displaced neighbours and cells of any later repair count
       so, and fill put back does not. A cell both resized and moved counts
       twice, which errs on the safe side. Open: orientation is not
       compared, and the SLVT share (``checks/targets.py``, ``make
       targets``) has not been run on a B0 layout.
   * - R18
     - The instance counts for the 5% limit do not add up, and the query
       that gives the base is not stated.
     - Fault
     - ``checks/eco_check.py`` takes as its base every component of the A0
       DEF that the round read, fill and taps aside, so it follows the A0
       actually changed. Open: its base holds the macros (62,408 in the lane
       of run 22), while the goals of ``signoff/zfa_lane_b0.toml`` and
       ``signoff/zfa_top_b0.toml`` are fixed at 5% of 62,398 (run 22) and
       82,403 (run 30), which leave them out. The top's A0 is now run 33,
       with 83,366 instances by the same count. One base for both checks,
       set from the A0 that the B0 starts from, would close it.
   * - R19
     - The hold ends that miss at 10 ps against 5% of the instances. On the
       plan's figures no end needs hold repair, but a miss across a bus
       (512 bits of ``out_tdata`` at two placements) would take about 1,024
       cells, and nothing says what happens when the budget runs out.
     - Holds on the plan's figures, gap beyond
     - The round pads only the ends under its 3 ps margin
       (``B0_HOLD_OPTIONS``), and its report lists ends under 0 and under
       3 ps and pins over 100 and 110 ps before and after each round
       (``eco/b0.py``). The lane of run 22 had none and changed nothing. The
       top of run 30 had no end under 3 ps, and its trials changed 23 to 34
       cells (ECO record, sections 1 and 4). On the top of run 33 the worst
       end at FF reads -0.4 ps (specification, section 12.5), so its round
       has ends to repair. Open: the round does not stop
       when the budget runs out, and ``eco_check.py`` judges the share only
       afterwards. A budget check in the round that stops it and records
       the miss would close it.
   * - R20
     - A resized driver cannot bring a long wire over the north row of
       lanes under 110 ps, since the wire's own part of the transition
       stays. The plan names no layer, and a net from the level's pins has
       no driver in the level to resize.
     - Gap
     - Open. ``eco/b0_round.tcl`` gives each net still over the limit after
       transition repair three times the spacing from M4 up and routes it
       again. The top's trials showed that sizing 20 drivers leaves 55 pins
       over 110 ps, that the router wrote the rule's wires at the least
       width and spacing, and that rerouted long nets landed between other
       long nets and rose to as much as 216 ps (ECO record, section 4).
       Buffers where the nets leave the lanes' rows, or chosen M7 tracks for
       the nets routed again, with a congestion check before detailed
       routing, would close it. Closing M3 and M5 in the channels between
       lanes took the A0 top's worst pin from 167.6 to 139.1 ps (run 36),
       and two B0 rounds on it left 9 pins over 110 ps, the worst
       130.4 ps.
   * - R21
     - Nets given only the wider rule are never routed again, since step 6
       cleared only the nets whose pins or cells changed.
     - Fault
     - ``eco/b0_round.tcl`` adds every net given the rule to the nets whose
       wires it clears and routes again. Open: the rule does not hold in the
       result, since the router wrote those wires at the least width and the
       default spacing with a warning, and no check reads the rule back
       from the B0 DEF.
   * - R22
     - Top nets driven from a lane output pin are not covered. The top
       cannot resize inside the lane, the lane's round sees only its own
       port load, and a larger driver in the lane would shorten its
       clock-to-output and eat the port hold of ``g_lane[1]`` and
       ``g_lane[4]`` (11.7 and 11.3 ps in run 30, 7.2 and 15.7 ps in
       run 33).
     - Fault
     - Open. The lane's round times its outputs against the 4 fF load of
       the A0 constraints, and no step passes the top's load on a lane
       output back into them. A list of the top's nets over 100 ps by
       driver, with those from a lane pin buffered in the top or their load
       put into the lane's constraints before its round, would close it.
   * - R23
     - The top's round is not gated on the port timing with the B0 lane
       views.
     - Gap
     - ``eco/eco.mk`` makes ``b0-top`` after ``b0-lane`` and times the
       top's round against the B0 lane's views and layout. ``make
       b0-flat-timing`` (``checks/flat_timing.py``) times both B0 levels
       flat in both modes at both corners. Open: ``make b0-port-hold`` reads
       the A0 lane's views by default and is no prerequisite of the top's
       round, no second lane round is provided, and flat timing has run only
       with the A0 top, where hold at FF misses by 15.3 ps on the top's
       stream inputs (ECO record, section 3).
   * - R24
     - Clock wires are not held while nets are routed again, and the
       placements' arrivals at FF spread by 5.3 ps against a 3 ps margin.
     - Gap
     - ``eco/b0_round.tcl`` holds every clock net, buffer, gate and sink
       untouchable during repair and locks the unchanged cells, and the
       sign-off's frozen check (``clock_tree`` in both B0 configurations)
       compares the trees' cells, places and sinks with the A0 start. Open:
       the detailed router can still move clock wires beside the nets that
       it routes again, and nothing compares the clock wiring of A0 and B0.
       A comparison of the clock nets' wiring in the two DEFs, and ``make
       b0-port-hold`` on the B0 top, would close it.
   * - R25
     - Setup at SS with 30 ps of uncertainty is not protected from the
       delay cells and the wider rule.
     - Gap
     - ``eco/b0_round.tcl`` repairs setup, moving no cell, when the hold
       repair took it below zero. ``eco/b0_report.tcl`` reads setup on each
       round's new extraction, and the sign-off's slack check judges both
       modes at every corner with the B0 constraints. The A0 setup slack on
       OpenRCX's extraction is +25.79 ps in the lane (run 22) and +41.06 ps
       at the top (run 30) (ECO record, sections 1 and 4). The round's own
       figures are of the functional mode only (R26).
   * - R26
     - Modes and corners are missing from the repair. Step 4 repaired hold
       at FF on one set of constraints, while the top's worst hold is a scan
       input, and hold at SS at the ports is not shown.
     - Gap
     - ``eco/b0_round.tcl`` times both corners on one extraction, so hold is
       repaired at whichever corner is worse, and ``make b0-port-hold``
       gives port hold at SS and FF. The sign-off's slack check and ``make
       b0-flat-timing`` judge both modes at both corners. Open: the round
       reads the functional B0 constraints alone (``B0_SDC`` in
       ``eco/eco.mk``), so shift mode is not repaired. A hold pass with the
       shift constraints and figures for each mode in the round's report
       would close it.
   * - R27
     - Nothing is checked again inside the round. Extraction was only at
       step 1, and the views were written straight after routing.
     - Gap
     - ``eco/b0.py`` extracts each round's DEF with OpenRCX
       (``eco/b0_rcx.tcl``), reads setup, hold and transition on it
       (``eco/b0_report.tcl``), runs a second round on that extraction when
       a pin is over 100 ps or an end under 3 ps, and counts the changes
       against the A0 DEF rather than the last round's. Open: the round ends
       with exit 0, and the views are then written, even when misses
       remain, which only the sign-off and ``b0-check-*`` catch afterwards.
   * - R28
     - The transition assumed at the lane's inputs is not stated, nor
       whether it drops with the new limit.
     - Gap
     - The B0 lane constraints (``constraints/zfa_lane_b0.*.sdc``) keep the
       A0 drive of every input by a ``BUFx2_ASAP7_75t_R`` and 4 fF on every
       output, as do the port budgets of ``signoff/zfa_lane_b0.toml``. The
       transition at the lanes' pins in the top is held to 110 ps by the
       top's own limit and timed flat by ``make b0-flat-timing``. The
       specification, section 12.1, now states it.
   * - R29
     - Equivalence is not planned.
     - Gap
     - ``make equiv-b0-lane`` and ``make equiv-b0-top`` prove the B0 netlist
       equal to the A0 netlist register by register. The whole B0 sign-off
       proves the layout against the A0 synthesis and the RTL, simulates the
       gate netlist and runs LVS. For the lane the proof passed, it failed
       on a netlist with two pins of one gate swapped, and the whole
       sign-off passed those checks (ECO record, sections 2 and 3). Open for
       the top, which has no B0.
   * - R30
     - ECO items are missing: the script that make runs on the rebuilt A0,
       a patch or a statement that none is needed, and a sign-off
       configuration for each level with a frozen table and the B0 targets.
       Every figure of runs 22 and 30 must be measured again.
     - Gap
     - ``eco/b0.py``, run by ``make b0-lane`` and ``make b0-top``
       (``eco/eco.mk``), on a copy of each level's A0 results, which it reads
       by content, so that a rebuilt A0 starts a new round. No functional
       patch is needed, since the logic does not change.
       ``signoff/zfa_lane_b0.toml`` and ``signoff/zfa_top_b0.toml`` hold the
       B0 constraints, a frozen table and the change goals, and
       ``eco_check.py`` judges 5% and 10 um. Open: the lane's whole B0
       sign-off fails frozen, goals and record, because its B0 is its A0
       unchanged, and the top's goals and its starting figures stand on
       run 30, while its A0 is now run 33.
   * - R31
     - What stays in place matches the requirement: M8 and M9 are kept at
       the top, and no lane layer is frozen whole.
     - Holds
     - The sign-off's frozen check in both B0 configurations (clock trees,
       pins, pin order, outline, and V7 to M9 at the top) and
       ``eco_check.py`` (macros in place, supply shapes unchanged) enforce
       it. The clock wiring is open (R24).
   * - R32
     - The plan's figures recompute, with one contradiction: hold was said
       to be tightest at the lane ports, while the plan's own table has the
       top's worst at +3.3 ps in ``u_patch`` against at least +11.3 ps at the
       ports, and the lane's worst at +11.7 ps between registers against
       +21.5 ps at its ports.
     - Holds, one contradiction
     - The specification, section 12.5, now gives the least hold slack
       where it lies, and its port table is made again on the top of
       run 33.
