.. ======================================================================
.. rtl_change.rst
.. Layout runs after the RTL change of the port and drain faults
.. ======================================================================

==========================================
Layout after the RTL change
==========================================

The RTL changed for seven faults found at the ports and in the project's
own checks: the descriptor check lacked the L + 3S term, a block that
ended early read an earlier block's bytes, a short ``rst_n`` pulse let a
beat in while the core went into reset, raw copies and sequence reads
took turns on the bank, and the drain sent each header and section start
as a chunk of its own. The scan shift now runs on the final netlists and
hold cells are counted by master. Runs 50 to 52 rebuilt both levels of
the first stepping with ``make layout`` at 8 threads on the machine of 15
cores, each in the working build folder with other jobs beside it, and
run 52 is the layout of the changed RTL.

1. Runs
=======

Run 50 took commit c79d9fb, with the descriptor, early-end and reset
mends. Run 51 took commit 3b76075, which adds the shared bank port. Its
lane closed, but the top's global route left an overflow of 420 after
the incremental route of the post-route repair, and detailed routing
stopped at 521 violations, 507 of them shorts on M7, for 13 iterations
and 31 minutes, so the run was stopped::

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 420.
   [INFO DRT-0199]   Number of violations = 521.
   Short                0      0      2    507

Run 52 took commit 956c850 with every mend, the packing drain included,
and reached GDS in 28 min 31 s. Its top's detailed route ended with no
violation. The only change to the top between runs 50 and 52 is the lane,
through its views, and the top's closure moved with it: its worst path
at placement and after global routing is the new one from ``rst_n`` on
the east edge to ``out_tvalid`` in the north band, bounded to 450 ps by
the port constraints, whose buffer chain first reaches the reset
synchronizer at the centre of the spine::

   Startpoint: rst_n (input port)
   Endpoint: out_tvalid (output port clocked by clk)
   ...
        5    9.8   20.6   29.8  485.3 v rebuffer3017/Y (BUFx6f_ASAP7_75t_SL)
        1    0.8   10.3   27.7  512.9 v remap48323/Y (AND2x2_ASAP7_75t_SL)
                               -109.8   slack (VIOLATED)

The post-route repair met it (+9.9 ps at the end of run 52).

.. table:: Flow figures of runs 50 to 52 (each level's final report, the flow's own extraction)

   ============================== ============ ============ ============
   Figure                         Run 50       Run 51       Run 52
   ============================== ============ ============ ============
   Lane setup, SS (ps)            +42.2        +41.7        +46.9
   Lane hold, FF (ps)             +18.0        +18.0        +17.9
   Lane cell area (um2)           9,058        9,397        10,627
   Lane hold cells, by master     6.0%         5.4%         6.0%
   Top setup, SS (ps)             +18.3        stopped      +23.8
   Top port paths from rst_n (ps) +61.1        stopped      +9.9
   Top hold, FF (ps)              +15.9        stopped      +15.3
   Top cell area (um2)            11,910       stopped      11,994
   Top hold cells, by master      7.9%         stopped      7.4%
   Top pins over 110 ps           7 (129.7)    stopped      7 (142.5)
   ============================== ============ ============ ============

2. Second stepping of run 52
============================

``make b0`` on run 52 took 20 min 40 s. The lane's round found nothing to
repair (setup +44.8 ps, hold +12.4 ps at 10 ps of uncertainty, worst pin
99.2 ps) and left the layout unchanged. On the top, the round's
extraction, which gives the cut layers their resistance, reads the worst
data pin at 213.4 ps (``rebuffer45021/A``) with 19 pins over 110 ps,
against 142.5 ps and 7 pins on the flow's own extraction. Its one round
raised the worst pin to 213.5 ps and was taken back, so the B0 top is
run 52's top. Its setup is +1.8 ps and its hold +3.2 ps on that
extraction::

   worst pin transition (ps)                   213.4        213.5        213.4
   pins over 110 ps                               19           15           19
   last round taken back                yes, since worst pin rose from 213.4 to 213.5 ps

3. Lane sign-off
================

``make signoff-a0`` in the working build of commit 956c850 signed off run
52's lane first. It gave SIGNOFF FAIL with 26 checks passed::

   FAIL  mutants      1 of 2 items passed, 2182 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 34743 (at most 32500)
   FAIL  record       10 of 19 items passed, 0 s

The lane floorplan sizes the core for 53% utilization, and the changed
lane has 10,627 um2 of cells against run 35's 9,088, so its die grew
from 254.4 x 127.4 um to 263.7 x 131.8 um. The top's floorplan places six
such lanes and grew from 786.3 x 393.1 um to 813.7 x 406.8 um (331,031
um2, against 310,000). The recorded figures that the record check reads
are the earlier RTL's. Setup (+45.0 ps), hold (+17.4 ps), LVS, DRC,
equivalence and the other checks passed.

The top's sign-off followed in the same run and was stopped after 1 h
42 min, before its verdict, because the working time ended. By then
design, bench, coverage, equivalence, gate simulation, mutants, crossings,
placement and power had passed, and LVS had failed on three shorts in
run 52's routed top::

   FAIL  lvs          6 of 7 items passed, 5209 s
           fail shorts: 3 shorts: net43268 to net64684, net43082 to net65114, net10443 to net35138

4. Band logic and a clean slew round (run 53)
=============================================

Cause
-----

The three shorts that LVS found in run 52 came from its slew round. The
round widened 25 nets that cross the north row of lanes and routed them
again, and its incremental route ended with 8 violations, which the flow
did not check, so the GDS took them on::

   Violations left: 3 Short on M7, 2 Lef58EolKeepOut on M2, 1 Corner Spacing on M4, ...
   violation type: Short
           srcs: net:net43268 net:net64684
           bbox = (275.8400, 253.3650) - (275.8720, 385.4510) on Layer M7

Both nets of each short run the height of the middle north lane on one
M7 track near its west edge (x = 275.9 and 281.9 um). The same place
held the worst transitions: 28 pins over 100 ps ahead of the round on
OpenRCX's extraction (worst ``rebuffer28335/A``, 187.1 ps), all but six
of them between x = 257 and 281 um, on nets of 200 to 270 um that
detour on M6 and M7 where the direct crossing is 145 um.

The placement gave the cause. 3,629 nets joined the north band to the
spine, for about 1,100 stream bits. The band held the port registers, but
their next-state muxes, the inverters and output buffers behind the
egress registers and the egress skid buffer stood in the top rows of the
spine, so a bit crossed the row of lanes up to four times::

   in_tdata[300] -> input30476 (band) -> u_ingress.skid_data[300] (band)
                                      -> _41022_ AO32x1 at y = 250.6 um (spine)
   u_egress.out_tdata[300] (band) -> _34922_ INVx1 at y = 250.8 um (spine)
                                  -> output_buffer_out_tdata_300_ at y = 250.3 um (spine) -> out_tdata[300]

Fix
---

Global placement (``flow/global_place.tcl``) now holds in the band, with
its registers, every cell whose outputs reach only band cells and band
pins, found from the band registers and output pins back through up to
four levels, and the registers that ``PORT_BAND_REGISTERS`` names (the
egress skid buffer). Each stands at the mean place of the band cells and
pins that it drives. At the top that adds 4,940 cells to the 1,706 band
registers. Every detailed and incremental route now fails its stage when
the router's report lists a violation (``check_route_clean`` in
``flow/reroute.tcl``), and ``make checks-bad-input`` shows it failing on
two of run 52's violations.

Run 53 is commit ccb7173: run 52's lane (DEF and views equal byte for
byte) and the top rebuilt from global placement, at 8 threads.

.. table:: Top of runs 52 and 53 (flow figures; OpenRCX rows from the slew round and the B0 round)

   ============================================= ============== ==============
   Figure                                        Run 52         Run 53
   ============================================= ============== ==============
   Nets between north band and spine, placed     3,629          1,597
   Trial global route at placement (edges short) 38             2
   Setup at placement, SS (ps)                   -62.8          -71.0
   Pins over 100 ps ahead of the slew round      28 (187.1)     2
   Nets widened and routed again by the round    25             1
   Router violations left by the slew round      8              0
   Setup, flow, SS (ps)                          +23.8          +10.4
   Hold, flow, FF (ps)                           +15.3          +16.0
   Worst data pin, OpenRCX, A0 (ps)              213.4          104.8
   Pins over 110 ps, OpenRCX, A0                 19             0
   Cell area (um2)                               11,994         12,029
   Hold cells by master                          7.4%           7.04%
   ============================================= ============== ==============

The worst path at placement is still the one from ``rst_n`` to
``out_tvalid`` (-71.0 ps), which the post-route repair meets.
``signoff run --only slack,electrical`` on run 53's top, in its own
output folder, passed both checks (25 min at four checks at once)::

   PASS  electrical   13 of 13 items passed, 1529 s
   PASS  slack        42 of 42 items passed, 1530 s
   figures: period_ns=1 setup_slack_ns=0.020192 hold_slack_ns=0.009922
   slew/func/SS: 0 pins over; worst rebuffer58721/A 0.1048 ns (at most 0.16)

``make b0`` on run 53 took 8 min 28 s. The lane's round again found
nothing to change (hold +12.35 ps at 10 ps of uncertainty, worst pin
99.2 ps). The top's two rounds resized 3 drivers and widened 3 nets, and
left setup +20.27 ps, hold +4.87 ps at 10 ps of uncertainty and a worst
pin of 104.2 ps (``rebuffer11215/A``), with no pin over 110 ps. On run
53 with its B0 round, ``make targets`` passed all fifteen lines (top hold
cells 7.04% by master, lane utilization 55.2% at placement, level skew
-5.8 to +3.3 ps), ``make flat-timing`` passed its four checks (setup
+27.8 ps, hold +7.8 ps functional and +9.2 ps shift), and ``make
scan-final-a0 scan-final-b0`` shifted every chain of the four final
netlists (16 in each lane, 112 at the top).

5. First stepping signed off from a clean checkout
==================================================

``make signoff-a0`` ran in a clean clone of commit 7cc472a from 20:44 on
23 December 2026, with CI beside it for its first ten minutes. It
rebuilt both levels to GDS in 16 minutes, and the top's and the lane's
DEF, netlist and GDS, and the top's SPEF, have the MD5 of the working
build's run 53. It signed off the lane (18 minutes) and the top (2 h 2
min) at eight checks at once, ran the flat timing, the target checks and
the shift of every chain, and ended after 2 h 43 min with a peak of
29.7 GB in one process and exit 2, since neither level is SIGNOFF PASS::

   OPEN  goals        2 of 3 items passed, 0 s
   OPEN  record       10 of 19 items passed, 0 s
   SIGNOFF OPEN zfa_lane (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lvs          7 of 7 items passed, 2747 s
   PASS  electrical   13 of 13 items passed, 4203 s
   PASS  slack        42 of 42 items passed, 4209 s
   PASS  drc          3 of 3 items passed, 4625 s
   PASS  routing      6 of 6 items passed, 7309 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   OPEN  record       15 of 21 items passed, 0 s
   SIGNOFF OPEN zfa_top (not signed off): 27 passed; open: levels, goals, record; not applicable: frozen, antenna, rebuilt, faults

Every open item was listed: the die areas of both levels, the recorded
figures of the earlier RTL, and at the top the levels check, which reads
the lane's OPEN report. The lane's mutant draw caught 26 of 30 and 14 of
20 in control logic with the ``filler`` case in the ``edges`` run
(``tests/mutants.rst``, section 3). The top's LVS found no short and no
open, and its worst data pin at SS is the one of section 4::

   lvs shorts: 0 shorts
   lvs opens: 0 of 86178 nets open
   slew/func/SS: 0 pins over; worst rebuffer58721/A 0.1048 ns (at most 0.16)

The flat timing passed its four checks (setup +27.8 ps, hold +7.8 ps
functional and +9.2 ps shift), the fifteen target lines passed, and every
chain of both final netlists shifted (16 in the lane, 112 at the top),
while both breaks of ``scan-final-bad`` failed as they should.

.. table:: Sign-off figures of run 53, first stepping

   ============================== ==================== ====================
   Figure                         Lane                 Top
   ============================== ==================== ====================
   Setup slack, SS                +45.0 ps             +20.2 ps
   Hold slack, FF, 5 ps           +17.4 ps             +9.9 ps
   Worst data pin, SS             99.3 ps              104.8 ps
   Static drop, worse rail        0.57%                1.49% (VDD)
   Power, TT, workload            70.0 mW              457.7 mW (six lanes)
   Cell area                      10,627 um2           12,029 um2
   Wire length                    0.552 m              1.627 m
   Mutants, all and control       26/30, 14/20         28/30, 19/20
   ============================== ==================== ====================

These figures now stand in ``runs/signoff.csv`` for both A0 levels; the
B0 rows are still the earlier RTL's.

6. Not done
===========

The outlines were locked again for this RTL (lane at most 34,800 um2,
top at most 332,000 um2), and run 53 lies within them. One whole ``make
signoff`` from a clean checkout followed, recorded in
``runs/clean_signoff.rst``, section 4. It signed off both A0 levels;
the B0 lane stops on the sign-off tool's frozen and goals checks, and
the B0 top on its levels check, which reads that lane's report.
