.. ======================================================================
.. eco_b0.rst
.. Record of the second stepping's ECO runs
.. ======================================================================

==============================================
Second stepping (B0): hold and transition ECO
==============================================

1. Lane
=======

The lane's B0 round ran on a copy of the lane of run 22 (A0, signed off)
with ``make b0-lane`` at 4 threads, by the scripts of commit ae8cc1c. Its
OpenRCX extraction, with the platform's cut resistances, read the A0
layout as the sign-off does: hold at FF +11.69 ps with 10 ps of
uncertainty (sign-off: +16.685 ps at 5 ps), worst transition 98.2 ps at
``_63704_/B`` (sign-off: 98.07 ps). No hold end lies under the round's
3 ps margin and no pin over its 100 ps target, so the round changed
nothing, and the B0 lane is the A0 layout. Its report::

   cells of A0, fill and taps aside     62408
   cells added                          0
   cells resized                        0
   cells moved                          0
   changed, share of A0 cells           0 (0.00%), limit 5%
   largest move                         0.000 um (none), limit 10 um

.. table:: Lane on OpenRCX's extraction, B0 constraints

   ==================================== ========== ==========
   Figure                               A0         B0
   ==================================== ========== ==========
   Setup, SS                            +25.79 ps  +25.79 ps
   Hold, FF, 10 ps uncertainty          +11.69 ps  +11.69 ps
   Hold ends under 3 ps                 0          0
   Worst pin transition                 98.2 ps    98.2 ps
   Pins over 110 ps                     0          0
   ==================================== ========== ==========

A first trial whose hold repair also padded ends that met the margin (the
layout tool's default, which ``B0_HOLD_OPTIONS`` in ``tools/b0.mk`` now
turns off) resized 94 cells and added 6 buffers with no end
under 3 ps, took hold from +12.00 to +12.12 ps and the worst transition
from 90.9 to 98.2 ps on rerouted nets (that trial's extraction still had
no cut resistance). The round now repairs missed ends alone.

2. Lane sign-off
================

``signoff run signoff/zfa_lane_b0.toml --out build/b0/signoff-lane
--only lock,frozen,slack,electrical,sdc,constrained,goals`` ran on the
lane's B0 build of the trial before the final scripts, whose DEF differs
from the final one only in the order of the fill cells::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 242 s
   PASS  electrical   13 of 13 items passed, 612 s
   PASS  slack        36 of 36 items passed, 615 s
   PASS  constrained  19 of 19 items passed, 1416 s
   PASS  sdc          22 of 22 items passed, 1416 s
   ERROR goals        4 of 6 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
           error die_aspect: this run measured no figure die_width_um

Slack passed in both modes at every corner: setup +24.34 ps (func, SS),
hold +11.685 ps (FF, 10 ps uncertainty), the worst data transition
98.07 ps at ``_63704_/B`` against 110 ps. The sign-off read the B0
constraints as meant (``set_clock_uncertainty -hold 0.010``,
``set_max_transition 0.110``, 0.080 on the clock paths). The goals of the
ECO passed (cells added, resized, moved and changed all 0, at most
3,119). The two goals that failed are the outline goals of the lane's
limits, whose figures come from the placement check, which ``--only``
left out.

The whole run, ``signoff run signoff/zfa_lane_b0.toml -j 4 --out
build/b0/signoff-lane-full``, ran on the final B0 build in 58 minutes and
ended in SIGNOFF FAIL with 27 checks passed. Bench, coverage, mutants,
equivalence to the synthesis and to the RTL, gate simulation, LVS, DRC,
the grid and IR drop (0.75%), crossings, constraints, clocks, slack and
electrical limits all passed under the B0 constraints. Three checks
failed, none on the layout::

   ERROR frozen       0 of 1 items passed, 31 s
           error run: frozen.start is the final layout itself
   ERROR goals        3 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zfa_lane_b0: run once with --record, and commit it

The B0 DEF is the A0 DEF byte for byte, which the frozen check refuses to
compare, and the ECO's four goals then lack their figures; the outline
goals passed. The record check wants a row of this configuration in the
recorded figures, which no run has written yet.

.. table:: Lane B0 sign-off figures, whole run

   ============================== ======================================
   Figure                         Value
   ============================== ======================================
   Setup slack, SS (functional)   +24.34 ps (``out_tready`` to ``u_drain.slots[1]``)
   Hold slack, FF, 10 ps          +11.685 ps (scan input in ``u_ingress``)
   Worst data transition, SS      98.07 ps at ``_63704_/B`` (limit 110)
   Clock pin slew, TT             39.5 ps
   Static IR drop                 0.71% VDD, 0.75% VSS
   ============================== ======================================

3. Equivalence and change limits
================================

``make equiv-b0-lane`` proved the B0 netlist equal to the A0 netlist,
register by register with every port compared, in 4 s (exit 0). The same
job on a copy of the B0 netlist with two pins of one AO21 gate swapped
found the difference (exit 1).

``make b0-check-lane B0_SIGNOFF_zfa_lane=build/b0/signoff-lane``::

   PASS  largest move: 0.000 um (none), limit 10 um
   PASS  changed share: 0 of 62408 cells (0.00%; 0 added, 0 resized, 0 moved, 0 removed), limit 5%
   PASS  macros: 10 in A0, 0 differ
   PASS  grid shapes: special nets equal (d7a4ad9b2062 against d7a4ad9b2062)
   PASS  worst transition: 98.2 ps at _63704_/B, limit 110 ps

``make b0-flat-timing`` linked the B0 lane's netlist and SPEF with the
A0 top of run 30 (``FLAT_NETLIST`` and ``FLAT_SPEF`` pointed at its copy
in ``build/b0``, since no top B0 exists) under the B0 constraints, at
4 threads in 30 minutes. Functional and shift hold at FF fail on the top's
stream inputs, as in A0 less the 5 ps of added uncertainty (run 30 read
-10.3 and -2.7 ps flat); hold between registers keeps +8.0 ps::

   PASS  flat setup func slow: WNS +21.2 ps, TNS 0.0 ps, worst between registers +21.2 ps, worst across the lane ports +43.5 ps
   FAIL  flat hold func fast: WNS -15.3 ps, TNS -148.5 ps, worst between registers +8.0 ps, no path across the lane ports among the 1146 worst
   PASS  flat setup shift slow: WNS +512.2 ps, TNS 0.0 ps, worst between registers +512.2 ps, worst across the lane ports +4817.9 ps
   FAIL  flat hold shift fast: WNS -7.7 ps, TNS -25.4 ps, worst between registers +8.0 ps, worst across the lane ports +13.6 ps
   PASS  flat hold func slow: WNS +4.5 ps, TNS 0.0 ps, worst between registers +8.3 ps, no path across the lane ports among the 1146 worst
   PASS  flat setup func fast: WNS +214.0 ps, TNS 0.0 ps, worst between registers +765.4 ps, no path across the lane ports among the 1231 worst
   PASS  flat hold shift slow: WNS +22.4 ps, TNS 0.0 ps, worst between registers +22.4 ps, no path across the lane ports among the 1146 worst
   PASS  flat setup shift fast: WNS +765.4 ps, TNS 0.0 ps, worst between registers +765.4 ps, worst across the lane ports +5390.5 ps

The top's input hold allowance of run 32 (``runs/top_signoff.rst``,
section 5) gave +4.5 ps at 5 ps of uncertainty, so it covers 10 ps only
with about 6 ps more allowance, which the top's B0 round has to repair.

4. Top trials
=============

No top B0 was made. Four trials ran on a copy of the top of run 30 in
``build/b0``, against the B0 lane's views, to see what the round does
there (``make LEVEL=zfa_top THREADS=4 B0_A0_zfa_top=build/b0/top_run30
LANE_VIEWS=build/zfa_lane_b0/views ...``, the third with
``B0_WIDE_SPACING=`` and ``B0_ROUNDS=1``, the fourth also with an unkept
option that left the resized drivers' wiring in place). Their results were
moved to ``build/b0`` afterwards, so that ``build/zfa_top_b0`` holds no
top B0. The A0 top reads hold +3.31 ps at 10 ps (sign-off: +8.305 ps at 5
ps) and 56 pins over 110 ps, the worst 122.8 ps at ``rebuffer10767/A``
(sign-off: 122.78 ps), on nets over the north row of lanes that repair
cannot buffer. In every trial transition repair resized 20 drivers and
added no buffer.

.. table:: Top trials on OpenRCX's extraction

   ============================ ========== ============== ============== ============== ==============
   Figure                       A0         Trial 1        Trial 2,       Trial 2,       Trial 3
                                                          round 1        round 2
   ============================ ========== ============== ============== ============== ==============
   Rule of unbuffered nets                 width and      spacing x3     spacing x3     none
                                           spacing x2
   Nets given the rule                     93             93             39             0
   Nets routed again                       127            127            57             40
   Cells resized, added                    20, 0          20, 0          9, 1           20, 0
   Largest move                            1.62 um        1.62 um        12.83 um       1.62 um
   Setup, SS                    +41.06 ps  +40.40 ps      +40.42 ps      +41.02 ps      +41.06 ps
   Hold, FF, 10 ps uncertainty  +3.31 ps   +1.81 ps       +1.89 ps       +2.84 ps       +3.31 ps
   Pins over 110 ps             56         26             36             17             56
   Worst pin transition         122.8 ps   169.7 ps       178.5 ps       216.3 ps       169.7 ps
   ============================ ========== ============== ============== ============== ==============

The rule took the repaired nets' own pins down (``rebuffer10767/A`` from
122.8 to 73.8 ps in trial 1), but pins on nets that the round never
touched rose from about 70 ps to as much as 170 ps. On ``net25020``
(``load_slew43782/A``, 70.6 to 168.6 ps) the router had moved the wiring
aside by 0.07 um next to a rerouted net, and OpenRCX's coupling on it rose
from 11.7 to 32.2 fF (total 15.5 to 35.2 fF) at an unchanged 1.85 kohm,
which points to a rerouted net now running beside it; that neighbour has
not been found. The router warned that it wrote the wide rule's wires at
the least width and without the rule's spacing, so neither rule kept the
rerouted nets apart from their neighbours. Trial 3, with no rule, routed only the 40 nets of the
resized drivers again and still left ``rebuffer10916/A`` at 169.7 ps. Its
net, ``net65352``, is one of them: its 128 um run on M7 moved from
x = 531.728 to 531.920 um, between ``net10915`` and ``net65279``, and
OpenRCX put 15.8 fF of coupling to each on its far node, where it had
6.7 fF to ``net10915`` and to ``net35398`` before. Routing a long net over
the lanes again thus lands it on whatever track is free, often between
two other long nets. A fourth trial kept the wiring of the 17 resized
drivers that stayed in place and routed only the 6 nets of the 3 moved
cells again. It left 55 pins over 110 ps, the worst still 122.8 ps, so
sizing the drivers does not bring these wires under the limit. Its wiring
at the resized pins was not checked, and the scripts do not keep that
variant. The top's round therefore needs buffers where the nets leave the
lanes' rows, or chosen tracks for the nets that it routes again. In trial 2's
second round the legalizer also moved ``load_slew69439`` by 12.83 um, past
its 7 um bound, with a warning only. ``eco_check.py`` on trial 2::

   FAIL  largest move: 12.830 um (load_slew69439), limit 10 um
   PASS  changed share: 34 of 82409 cells (0.04%; 1 added, 28 resized, 5 moved, 0 removed), limit 5%
   PASS  macros: 6 in A0, 0 differ
   PASS  grid shapes: special nets equal (74af52f22c08 against 74af52f22c08)
   FAIL  worst transition: 216.3 ps at rebuffer10443/A, limit 110 ps

5. Top on run 36
================

The top's B0 round ran on the top of run 36 (commit a0e5200), against the
B0 lane's views, with ``make b0-top`` at 4 threads. The lane's round on
run 35 again changed nothing. On OpenRCX's extraction the A0 top reads
hold +8.17 ps at FF with 10 ps of uncertainty and no end under the
round's 3 ps margin, so the round had only transition to repair. It ran
both of its rounds. Its report::

   cells of A0, fill and taps aside     82667
   cells added                          0
   cells resized                        24
   cells moved                          8
   changed, share of A0 cells           32 (0.04%), limit 5%
   largest move                         1.620 um (rebuffer10358), limit 10 um

.. table:: Top B0 rounds on OpenRCX's extraction, run 36

   ============================ ========== ========== ==========
   Figure                       A0         Round 1    Round 2
   ============================ ========== ========== ==========
   Setup, SS                    +20.25 ps  +20.32 ps  +20.26 ps
   Hold, FF, 10 ps uncertainty  +8.17 ps   +8.19 ps   +8.19 ps
   Worst pin transition         139.1 ps   163.4 ps   130.4 ps
   Pins over 110 ps             17         12         9
   Pins over 100 ps             53         31         21
   Cells resized                           18         8
   Cells moved                             6          3
   Nets given the rule                     26         10
   Nets routed again                       60         25
   ============================ ========== ========== ==========

Each round's detailed route stalled for its twenty iterations (538
violations in round 1, between 250 and 300 in round 2), and routing the
nets of the violations again left none. The remaining pins lie on nets from the
port band to the spine over the north row (``runs/top_transition.rst``),
which no resize brings under 110 ps. ``eco_check.py`` with the round's
own listing in place of the sign-off's report::

   PASS  largest move: 1.620 um (rebuffer10358), limit 10 um
   PASS  changed share: 32 of 82667 cells (0.04%; 0 added, 24 resized, 8 moved, 0 removed), limit 5%
   PASS  macros: 6 in A0, 0 differ
   PASS  grid shapes: special nets equal (fb9db218297e against fb9db218297e)
   FAIL  worst transition: 130.4 ps at rebuffer10359/A, limit 110 ps

``make equiv-b0-lane`` and ``make equiv-b0-top`` proved each B0 netlist
equal to its A0 netlist (exit 0, 8 s and 4 s).

``make b0-flat-timing`` on the B0 lane and run 36's second round, with
10 ps of hold uncertainty, passed all eight checks::

   PASS  flat setup func slow: WNS +19.0 ps, TNS 0.0 ps
   PASS  flat hold func fast: WNS +1.0 ps, TNS 0.0 ps, worst between registers +10.9 ps
   PASS  flat setup shift slow: WNS +485.9 ps, TNS 0.0 ps
   PASS  flat hold shift fast: WNS +3.1 ps, TNS 0.0 ps, worst between registers +11.0 ps

6. Top on run 39
================

The top of run 39 (commit 67e507e) differs from run 36 in its post-route
repair, which now follows the trim of the lanes' clock chains
(``runs/top_transition.rst``, section 7). ``make b0`` ran its B0 round
against the B0 lane's views at 4 threads; the lane's round was not run
again, since its inputs had not changed. The A0 top reads hold +8.17 ps
at FF with 10 ps of uncertainty and no end under 3 ps, so again only
transition was repaired. Its report::

   cells of A0, fill and taps aside     82670
   cells added                          0
   cells resized                        27
   cells moved                          10
   changed, share of A0 cells           37 (0.04%), limit 5%
   largest move                         6.507 um (rebuffer45214), limit 10 um

.. table:: Top B0 rounds on OpenRCX's extraction, run 39

   ============================ ========== ========== ==========
   Figure                       A0         Round 1    Round 2
   ============================ ========== ========== ==========
   Setup, SS                    +9.97 ps   +9.91 ps   +9.66 ps
   Hold, FF, 10 ps uncertainty  +8.17 ps   +8.21 ps   +8.21 ps
   Worst pin transition         139.0 ps   163.4 ps   165.5 ps
   Pins over 110 ps             15         15         10
   Pins over 100 ps             53         28         21
   Cells resized                           20         10
   Cells moved                             6          6
   Nets given the rule                     25         10
   Nets routed again                       64         28
   ============================ ========== ========== ==========

The rounds took the count over 110 ps from 15 to 10, but the worst pin
rose, as in run 36's first round. ``rebuffer59430/A`` read 65.9 ps on
A0's extraction and 163.4 ps after round 1. Its net, ``net65659``, kept
its cells and its straight 129 um run on M7, which the router moved from
x = 377.104 to 379.152 um. Its resistance stayed at 1.9 kohm, and its
coupling rose from 5.3 to 31.2 fF (total 18.5 to 36.5 fF), so the new
track lies between two other long runs. In round 2, ``load_slew37168/A``
rose to 165.5 ps the same way, which is over A0's own limit of 160 ps as
well.

``make b0-flat-timing`` on the B0 lane and the top's second round passed
all eight checks::

   PASS  flat setup func slow: WNS +8.4 ps, TNS 0.0 ps
   PASS  flat hold func fast: WNS +1.0 ps, TNS 0.0 ps, worst between registers +10.9 ps
   PASS  flat setup shift slow: WNS +485.9 ps, TNS 0.0 ps
   PASS  flat hold shift fast: WNS +4.8 ps, TNS 0.0 ps, worst between registers +11.0 ps

``make equiv-b0-top`` proved the B0 netlist equal to A0's (exit 0, 4 s),
and ``make b0-check-bad`` failed all five limits on its bad input, as it
should.

``signoff run signoff/zfa_top_b0.toml --only frozen,goals,electrical,slack
-j 12``, in an output folder of its own, passed the frozen check against
the A0 top's routed database::

   PASS  frozen       8 of 8 items passed, 639 s

The run was stopped after 41 minutes, before its electrical and slack
checks ended, so the B0 top has no sign-off figure for transition or
slack yet.

Run 40 tried to keep such runs apart from the start. Before the global
route of run 39's tree, each of the 1,250 nets with pins on both sides of
a lane and within its width took a rule of twice the M7 spacing. The
global route then began with 120,655 gcell edges short of tracks, against
37,992 without the rule, and ended with one, but the detours left setup
at -420.4 ps on global routes after repair, against -61.0 ps. The run was
stopped there and the rule was not kept.

7. Top on runs 43 and 44
========================

Runs 43 and 44 block every other M7 track over the lanes
(``runs/top_transition.rst``, section 9), and the B0 round keeps to the
blocked tracks, which stay in the database. On run 43 the round, as it
stood, took the worst pin from 111.2 to 143.6 ps in its first round
(pins over 110 ps from 3 to 6) and to 113.0 ps in its second (4 pins).

Two changes followed (commit 4f7a305). A round that raises the count of
pins over 110 ps, raises the worst pin above both 110 ps and its start,
adds hold ends under zero or takes setup under zero is taken back: its
start, A0 or the last round kept, is copied back as the result and the
reports are written again (``eco/b0.py``). The wider spacing of the
round is kept to M4 to M6 at the top, since a wire between two blocked
M7 tracks cannot have it (``B0_WIDE_LAYERS``).

``make b0-level`` of the top on run 44, against the B0 lane's views, at 4
threads::

   cells of A0, fill and taps aside     82811
   cells added                          0
   cells resized                        1
   cells moved                          0
   changed, share of A0 cells           1 (0.00%), limit 5%
   largest move                         0.000 um (none), limit 10 um
   rounds                               2
   last round taken back                no

                                                  A0      round 1      round 2           B0
   setup, SS (ps)                              16.37        16.37        16.37        16.37
   hold, FF, 10 ps uncertainty (ps)             8.37         8.37         8.37         8.37
   hold ends under 3 ps                            0            0            0            0
   worst pin transition (ps)                   113.9        109.9        109.9        109.9
   worst transition pin                 rebuffer10687/A rebuffer50799/A rebuffer50799/A rebuffer50799/A
   pins over 110 ps                                2            0            0            0
   pins over 100 ps                                4            3            3            3

The first round resized one driver and gave three nets the wider spacing
on M4 to M6; five nets were routed again. ``checks/eco_check.py``, run by
hand with the round's own transition listing alone, since the top's B0
sign-off has not been run (``make b0-check-top`` reads both)::

   PASS  largest move: 0.000 um (none), limit 10 um
   PASS  changed share: 1 of 82811 cells (0.00%; 0 added, 1 resized, 0 moved, 0 removed), limit 5%
   PASS  macros: 6 in A0, 0 differ
   PASS  grid shapes: special nets equal (fb9db218297e against fb9db218297e)
   PASS  worst transition: 109.9 ps at rebuffer50799/A, limit 110 ps

``make b0-flat-timing`` on the B0 lane and this B0 top passed all eight
checks::

   PASS  flat setup func slow: WNS +11.6 ps, TNS 0.0 ps
   PASS  flat hold func fast: WNS +1.1 ps, TNS 0.0 ps, worst between registers +10.8 ps
   PASS  flat setup shift slow: WNS +486.2 ps, TNS 0.0 ps
   PASS  flat hold shift fast: WNS +3.9 ps, TNS 0.0 ps, worst between registers +11.1 ps

and the four of the other corners. ``make equiv-b0-top`` proved the B0
netlist equal to run 44's (exit 0, 4 s), and ``make b0-check-bad`` failed
all five limits on its bad input, as it should.

``signoff run signoff/zfa_top_b0.toml --only frozen,goals``, in an output
folder of its own, beside the A0 top's whole run::

   PASS  frozen       8 of 8 items passed, 797 s
   ERROR goals        4 of 7 items passed, 0 s
           error bytes_per_cycle_per_lane: this run measured no figure bench_bytes_per_cycle; ...
           error die_area_um2: this run measured no figure die_area_um2; ...
           error die_aspect: this run measured no figure die_width_um; ...
   figures: cells_changed=1

The four change goals passed (one cell changed against 4,133 allowed). The
three goals of the locked limits read figures of the bench and of the
size check, which a run of these two checks alone does not make, so they
stand until a whole run. The trees, pins, pin order, outline and V7 to M9
are kept. No round was taken back, so the
rule has not yet been seen to act on a layout; the figures of run 43
above are those that it would have taken back.

8. Lane B0 sign-off, whole run with signoff 1.6d
================================================

``signoff run signoff/zfa_lane_b0.toml -j 12`` on the lane's B0 build
(the A0 layout of run 35, written again by the B0 round) took 22.6
minutes and a peak of 7.8 GB::

   OPEN  frozen       0 of 1 items passed, 29 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  electrical   13 of 13 items passed, 428 s
   PASS  slack        36 of 36 items passed, 445 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1346 s
   OPEN  goals        3 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN zfa_lane_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The two open checks are the rows ``zfa_lane_b0:frozen`` and
``zfa_lane_b0:goals`` of ``signoff/pending``; the frozen check still
stops on a layout that equals its start. Its figures: setup +24.34 ps
(func, SS), hold +11.685 ps (FF, with 10 ps of uncertainty), static drop
0.746%, power 68.24 mW, 62,398 placed cells, no router violation and no
DRC violation.

The same run was made again on 22 December 2026, on a new machine, with
signoff 1.6d at four checks at once, on a lane rebuilt from an empty
build folder (``make layout-lane``, then ``make b0-lane``), in 26
minutes::

   OPEN  frozen       0 of 1 items passed, 19 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        3 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF OPEN zfa_lane_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

with the same figures (setup +24.34 ps, hold +11.685 ps, power
68.237 mW). ``make b0-check-lane`` and ``make equiv-b0-lane`` ran on that
build::

   PASS  largest move: 0.000 um (none), limit 10 um
   PASS  changed share: 0 of 62408 cells (0.00%; 0 added, 0 resized, 0 moved, 0 removed), limit 5%
   PASS  macros: 10 in A0, 0 differ
   PASS  grid shapes: special nets equal (d7a4ad9b2062 against d7a4ad9b2062)
   PASS  worst transition: 98.2 ps at _63704_/B, limit 110 ps
   zfa_lane B0: EQUIVALENT (exit 0)

9. Top B0 whole sign-off, run without its end
=============================================

``signoff run signoff/zfa_top_b0.toml -j 8 --record`` ran on the top's
B0 build of run 44 (against the B0 lane's views) from 06:31 on 22
December 2026. Its log was read while it ran; by 10:01 these checks had
passed under the B0 limits:

- lock, size, structure, bench, coverage, design, equiv, rtl, gatesim,
  mutants, placement, macros, power, drc, crossings, constrained,
  exceptions, clocks, sdc, corners and parasitics;
- frozen, 8 of 8 items in 884 s: trees, pins, pin order, outline and
  V7 to M9 equal to run 44's A0 layout;
- lvs 7 of 7 and grid 7 of 7;
- electrical, 13 of 13, with the worst data pin ``rebuffer50799/A`` at
  109.873 ps against 110 ps (MET), the pin and figure of the B0 round's
  own reading (section 7);
- slack, 42 of 42, and ir, 2 of 2 in 11,069 s.

The routing check was still running then (14,519 s on run 44's A0), and
levels, goals and record were to follow. The run wrote its figures to
``runs/signoff.csv`` (rows ``zfa_top_b0``: setup +16.152 ps at SS, hold
+8.365 ps at FF with 10 ps of uncertainty, power 446.98 mW, one cell
changed), so it reached its end, but its machine was shut down before
its report or its closing lines were read, and the build folder with
``report.json`` was lost with it. Its verdict is therefore not recorded.
The levels check reads the B0 lane's report, which is OPEN (section 8),
so the verdict could not have been PASS.

``make b0-check-top`` with that run's transition report beside the
round's passed all five limits: one of 82,811 cells resized, no move,
the macros and the supply shapes equal to A0's, and the worst data pin
at 109.9 ps. Its output was not kept.

10. Open
========

- On run 44 the top's B0 round leaves no pin over 110 ps on its own
  extraction (worst 109.9 ps), with 0.1 ps to spare, and the sign-off's
  electrical check read the same pin at 109.873 ps (section 9). On run
  39 it left 10 pins over 110 ps (worst 165.5 ps).
- The rule that takes back a worse round has not yet acted on a layout.
- The lane's B0 sign-off is OPEN on its frozen and goals checks, which
  cannot pass an unchanged level (``signoff/pending``); its 28 other
  checks pass (section 8).
- The top's whole B0 sign-off of section 9 has no recorded verdict; the
  clean-clone run of ``runs/clean_signoff.rst`` (section 2) gave SIGNOFF
  OPEN on the levels check alone, with 30 checks passed.
