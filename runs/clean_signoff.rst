.. ======================================================================
.. clean_signoff.rst
.. Sign-off of both steppings from a clean checkout
.. ======================================================================

===========================================
Sign-off from a clean checkout
===========================================

``make signoff`` is ``make signoff-a0`` followed by ``make signoff-b0``
(after the layouts and the B0 rounds that both need). Sections 1 and 2
record the two halves, run one after the other in one clean clone of
commit 3451aad. Section 3 records one whole ``make signoff`` in a clean
clone of commit c5f7a5a, the first in which the targets judge each
level's verdict line. Every run was made with an empty build folder, on
a machine of 15 cores and 47 GB, with ``signoff`` 1.6d at eight checks
at once.

1. First stepping: ``make signoff-a0``
======================================

It started at 16:34 on 22 December 2026, rebuilt both levels from
synthesis to GDS and views (12 minutes, with CI beside it), signed off
the lane and then the top, and ran the flat timing and the target checks.
It ended with exit 0 after 2 h 18 min, with a peak of 29.5 GB in one
process (``/usr/bin/time -v``).

The lane, in 16 minutes::

   PASS  drc          3 of 3 items passed, 818 s
   PASS  ir           2 of 2 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 927 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zfa_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, against that lane's report and views, in 1 h 44 min::

   PASS  electrical   13 of 13 items passed, 2763 s
   PASS  slack        42 of 42 items passed, 2768 s
   PASS  lvs          7 of 7 items passed, 3184 s
   PASS  drc          3 of 3 items passed, 4615 s
   PASS  ir           2 of 2 items passed, 5343 s
   PASS  routing      6 of 6 items passed, 6250 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those recorded for run 44 in ``runs/signoff.csv``: setup
+16.158 ps at SS, hold +13.362 ps at FF, power 446.98 mW, wire length
1.5569 m. The static drop reads 1.47% on VDD (10.3 mV) and 1.50% on VSS
(10.5 mV), and the worst data pin at SS is run 44's::

   Pin                                        Limit        Slew       Slack
   rebuffer10687/A                         0.160000    0.113865    0.046135 (MET)

That pin is under the first stepping's 160 ps and over the second
stepping's 110 ps, the project's own target that the first stepping still
misses (``signoff/pending``, row ``top-transition-r7``).

Flat timing and the target checks passed::

   PASS  flat setup func slow: WNS +11.6 ps, TNS 0.0 ps
   PASS  flat hold func fast: WNS +6.1 ps, TNS 0.0 ps
   PASS  flat setup shift slow: WNS +486.2 ps, TNS 0.0 ps
   PASS  flat hold shift fast: WNS +8.9 ps, TNS 0.0 ps
   PASS  level skew slow: ... worst -5.5 ps at g_lane[4].u_lane, limit 10 ps
   PASS  level skew fast: ... worst +4.3 ps at g_lane[1].u_lane, limit 10 ps

with the SLVT shares, hold cell areas, lane utilization, channels,
outlines and lane clock pins (fourteen target lines in all).

A second build of the same commit from another empty build folder on the
same machine gave the same files (MD5 of the top's DEF, netlist, SPEF
and GDS, and of the lane's DEF and netlist, equal between the two).

2. Second stepping: ``make signoff-b0``
=======================================

It started at 18:47 in the same clone, after ``make signoff-a0``. The
B0 rounds rebuilt both B0 levels from the A0 layouts as recorded in
``runs/eco_b0.rst`` (the lane unchanged, the top with one driver
resized). The lane's B0 sign-off, in 14 minutes::

   OPEN  frozen       0 of 1 items passed, 11 s
   PASS  drc          3 of 3 items passed, 707 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 821 s
   OPEN  goals        3 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN zfa_lane_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults

The two open checks stop on a layout that equals its start, as in
``runs/eco_b0.rst``, section 8 (rows ``zfa_lane_b0:frozen`` and
``zfa_lane_b0:goals`` of ``signoff/pending``).

The top's B0 sign-off, against that lane's report and views, in 1 h
39 min::

   PASS  frozen       8 of 8 items passed, 406 s
   PASS  electrical   13 of 13 items passed, 3429 s
   PASS  slack        42 of 42 items passed, 3434 s
   PASS  drc          3 of 3 items passed, 4094 s
   PASS  ir           2 of 2 items passed, 4536 s
   PASS  routing      6 of 6 items passed, 5929 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail zfa_lane: build/signoff/zfa_lane_b0/report.json says OPEN [open: listed at the block's level]
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN zfa_top_b0 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

The one open check reads the B0 lane's OPEN report. The worst data pin
at SS::

   Pin                                        Limit        Slew       Slack
   rebuffer50799/A                         0.110000    0.109873    0.000127 (MET)

with setup +16.152 ps at SS, hold +8.365 ps at FF with 10 ps of
uncertainty and static drop 1.47% (VDD) and 1.50% (VSS), the figures
recorded in ``runs/signoff.csv``. Flat timing of both B0 levels passed
all eight checks (hold +1.1 ps functional and +3.9 ps shift at FF, setup
+11.6 ps at SS), the B0 change limits passed at both levels (lane 0 of
62,408 cells changed; top 1 of 82,811 resized, no move, worst transition
109.9 ps), the bad input failed all five limits, and both B0 netlists
were proved equal to A0's. ``make signoff-b0`` ended with exit 0 after
2 h 13 min, with a peak of 30.7 GB in one process, although two of its
sign-off runs are OPEN: the target treats a run as failed only on a
non-zero exit, and ``signoff`` exits 0 on OPEN. The targets now count a
level as passed only on exit 0 and a last line of SIGNOFF PASS
(``make signoff-verdict-bad`` shows the test refusing an OPEN line).

3. Both steppings in one ``make signoff``
=========================================

``make signoff`` ran in a clean clone of commit c5f7a5a from 21:24 on
22 December 2026, with CI beside it for its first ten minutes. It
rebuilt both A0 levels to GDS (10 minutes) and both B0 levels by the B0
rounds (7 minutes), signed off the four levels in turn and ran the
project's checks of each stepping. It ended after 4 h 29 min with a
peak of 34.0 GB in one process (``/usr/bin/time -v``) and exit 2,
because two levels are OPEN::

   SIGNOFF PASS zfa_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS zfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN zfa_lane_b0 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults
   signoff: zfa_lane_b0 is not SIGNOFF PASS
   SIGNOFF OPEN zfa_top_b0 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   signoff: zfa_top_b0 is not SIGNOFF PASS
   make: *** [Makefile:346: signoff] Error 1

The runs took 13 minutes (lane), 1 h 39 min (top), 13 minutes (B0 lane)
and 1 h 45 min (B0 top). Their figures equal those of sections 1 and 2
and of ``runs/signoff.csv``:

.. table:: Sign-off figures of the run at c5f7a5a

   ============================== ==================== ====================
   Figure                         A0 top               B0 top
   ============================== ==================== ====================
   Setup slack, SS                +16.158 ps           +16.152 ps
   Hold slack, FF                 +13.362 ps (5 ps)    +8.365 ps (10 ps)
   Worst data pin, SS             113.865 ps           109.873 ps
   Static drop, worse rail        1.50%                1.50%
   Cells added, resized, moved    (none frozen)        0, 1, 0
   ============================== ==================== ====================

The B0 lane's frozen and goals checks again stopped on a layout that
equals its start (``frozen.start is the final layout itself``). Flat
timing of A0 passed its four checks (setup +11.6 ps, hold +6.1 ps) and
the fourteen target lines passed. Flat timing of B0 passed its eight
checks (hold +1.1 ps functional and +3.9 ps shift at FF), the B0 change
limits passed at both levels (top: 1 of 82,811 cells resized, no move,
worst transition 109.9 ps), the bad input failed all five limits, and
both B0 netlists were proved equal to A0's. ``make handoff`` in the same
clone then wrote the GDS, LEF, Liberty at three corners, netlist, SPEF
and constraints of both levels of both steppings in 68 s, with exit 0.

Commits 346e48a and 9c7a51b then moved the B0 round's tool file behind
``tools/tools.mk``. ``make b0`` with the new make files, from the same
A0 layouts, gave B0 DEF, netlist, SPEF and GDS of both levels with the
MD5 of this run's, and ``make equiv-b0-lane`` and ``make equiv-b0-top``
proved them equal to A0's again. CI passed all 17 steps at 9c7a51b from
a clean clone with an empty HOME in 556 s.


4. Both steppings of run 53 in one ``make signoff``
====================================================

``make signoff`` ran in a clean clone of commit af70349, the RTL of
commit 956c850 with the outlines locked for it, from 00:02 on 24
December 2026, alone on the machine except for one CI run of ten minutes
during the top's sign-off. It rebuilt both A0 levels to GDS by 00:16 and
both B0 levels by the B0 rounds by 00:26. The A0 DEF, netlist and GDS of
both levels and the B0 top's DEF and netlist have the MD5 of the working
build's run 53, so the figures of ``runs/rtl_change.rst``, sections 4
and 5, are those of this layout.

The lane's sign-off took 18 minutes, and the top's, against that lane's
report and views, 2 h 4 min::

   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zfa_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lvs          7 of 7 items passed, 1813 s
   PASS  slack        42 of 42 items passed, 3229 s
   PASS  drc          3 of 3 items passed, 3840 s
   PASS  ir           2 of 2 items passed, 6340 s
   PASS  routing      6 of 6 items passed, 7430 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS zfa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's LVS and routing found no short and no open, and its worst data
pin at SS is 104.8 ps::

   lvs opens: 0 of 86178 nets open
   routing rules: 0 violations
   slew/func/SS: 0 pins over; worst rebuffer58721/A 0.1048 ns (at most 0.16)
   drop/VDD: 1.4869 % (at most 2), 10.4 mV at g_lane[4].u_lane

Setup is +20.192 ps at SS and hold +9.922 ps at FF, with power
457.71 mW and 1.6266 m of wire, the figures recorded for run 53 in
``runs/signoff.csv``. Flat timing passed its four checks (setup +27.8 ps,
hold +7.8 ps functional and +9.2 ps shift), the fifteen target lines
passed (hold cells 5.99% of the lane's cell area and 7.04% of the top's,
counted by master), every chain of both final netlists shifted (16 in
the lane, 112 at the top), and both breaks of ``scan-final-bad`` failed
as they should.

The B0 rounds left the lane unchanged and resized 3 drivers of the top.
The B0 lane's sign-off, in 18 minutes, and the B0 top's, in 2 h 26 min::

   OPEN  frozen       0 of 1 items passed, 18 s
   OPEN  goals        3 of 7 items passed, 0 s
   OPEN  record       10 of 19 items passed, 0 s
   SIGNOFF OPEN zfa_lane_b0 (not signed off): 27 passed; open: frozen, goals, record; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 501 s
   PASS  lvs          7 of 7 items passed, 5610 s
   PASS  routing      6 of 6 items passed, 7891 s
   PASS  drc          3 of 3 items passed, 8754 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail zfa_lane: build/signoff/zfa_lane_b0/report.json says OPEN [open: listed at the block's level]
   PASS  goals        8 of 8 items passed, 0 s
   OPEN  record       15 of 22 items passed, 0 s
   SIGNOFF OPEN zfa_top_b0 (not signed off): 29 passed; open: levels, record; not applicable: antenna, rebuilt, faults

The B0 lane's frozen check stopped again with ``frozen.start is the
final layout itself``, and its goals, which read that check's figures,
with it (the tool rows of ``signoff/pending``). Both records failed on
the rows of the layout before the RTL change, which were listed as
pending; ``runs/signoff.csv`` now holds this run's B0 figures for both
levels. The B0 top's figures are setup +20.192 ps at SS, hold +4.922 ps
at FF with 10 ps of uncertainty, worst data pin 104.1 ps at
``rebuffer11215/A`` against 110 ps, static drop 1.49% (VDD) and 1.38%
(VSS), power 457.71 mW, and 3 of 83,671 cells changed with no move.

Flat timing of the B0 levels passed its eight checks (setup +27.8 ps at
SS, hold +3.0 ps functional and +4.2 ps shift at FF with 10 ps of
uncertainty), the B0 change limits passed at both levels (lane 0 of
74,599 cells changed; top 3 of 83,677 resized, no move, worst transition
104.2 ps), the bad input failed all five limits, both B0 netlists were
proved equal to A0's, and every chain of both B0 netlists shifted.
``make signoff`` ended after 6 h 1 min with a peak of 31.4 GB in one
process (``/usr/bin/time -v``) and exit 2, since the two B0 levels are
not SIGNOFF PASS.
