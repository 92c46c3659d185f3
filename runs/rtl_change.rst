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
such lanes and grew from 786.3 x 393.1 um to 813.7 x 406.8 um (331,029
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

4. Not done
===========

The three shorts at the top are not yet located.

The outlines must come back within the locked limits, by holding the
dies at their locked size at a higher utilization or by a smaller drain
queue that still meets the rate. The top's worst pin on the B0 round's
extraction is over the first stepping's 160 ps as well. Neither has been
tried, the lane's five surviving mutants are unanswered, and no ``make
signoff`` from a clean checkout has been run on the changed RTL.
