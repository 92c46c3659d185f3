.. ======================================================================
.. top_transition.rst
.. Record of the top's transition and clock balance
.. ======================================================================

=========================================================
Runs 35 to 39: the top's transition and clock balance
=========================================================

1. Run 35 from an empty build folder
====================================

Run 35 is the flow of commit e220826, which takes run 34's grid and
widening (0.288 um M7 straps, widening on M4 to M7) into the settings,
built from an empty build folder by ``make signoff``. The lane came out
as run 22 byte for byte and signed off whole (SIGNOFF PASS, 28 checks;
the figures are in ``runs/signoff.csv``). The top repeated run 34's flow
figures: setup +12.3 ps at SS, hold +15.9 ps at FF, no pin over 110 ps on
the flow's own extraction.

The top's electrical check, run alone on that build, read one pin over
the first stepping's 160 ps::

   Pin                                        Limit        Slew       Slack
   load_slew66397/A                        0.160000    0.167613   -0.007613 (VIOLATED)

OpenRCX's extraction, as the B0 round reads it (``eco/b0_rcx.tcl``), gave
the same 167.6 ps, with 26 pins over 110 ps and 64 over 100 ps. The
whole top sign-off of run 35 was stopped.

2. Cause
========

Every pin over 110 ps is the load of a two-pin net from the port band
(y = 372 to 382 um) to the spine (y = 236 to 244 um), driven by a
``BUFx12f`` or ``BUFx24`` and about 135 um long, across the north row of
lanes. The worst ones ran through the 10.4 um channels between the north
lanes on M3, where the channels hold no rows and so no repeater. For
``net65525`` (driver ``load_slew66396``)::

   NEW M3 ( 521145 243804 ) ( * 374652 )

which is 131 um of M3. The platform's RC gives M3 36.3 ohm/um, M5 19.3
and M7 12.5. The slew round's wider rule on M4 to M7 did not reach M3,
and the router wrote the rule's wires at the least width anyway (86 nets,
11,353 um of taper on run 36).

3. Channels closed to M3 and M5 (run 36)
========================================

``flow/channels.tcl`` cuts the global router's capacity on M3 and M5 in
the four channels between lanes (commit a0e5200), in the routing stage
and in every routed repair and B0 round. The long runs then go to M7.

.. table:: Top transition on OpenRCX's extraction, slow corner

   ================================== ========== ========== ==========
   Figure                             Run 35     Run 36     Run 37
   ================================== ========== ========== ==========
   Worst data pin                     167.6 ps   139.1 ps   192.9 ps
   Pins over 110 ps                   26         17         33
   Pins over 100 ps                   64         53         58
   Setup, SS (flow)                   +12.3 ps   +18.7 ps   +17.3 ps
   Hold, FF (flow)                    +15.9 ps   +15.9 ps   +15.9 ps
   Global route overflow              1          0          0
   ================================== ========== ========== ==========

The worst pins of run 36 lie on nets that cross the middle of a north
lane on M7, such as ``net31438`` (``load_slew31438``, ``BUFx12f``, 128 um
of M7 at x = 361.5 um), at about 150 ps before the slew round. OpenRCX
hangs such a wire's coupling on its far end, so the reading follows the
coupling to the neighbouring M7 wires as much as the resistance.

Run 37 was run 36 with a rule of three times the spacing and the least
width in the slew round. The router kept it (1,208 um of taper against
11,460), but the 83 spaced nets took M7 tracks from their neighbours,
whose wires were routed again with detours. ``net65704`` went from 131 um
straight on M7 to a path through the spine, and its load read 192.9 ps.
The rule was dropped.

4. What is left
===============

Run 36 meets the first stepping's 160 ps with 20.9 ps to spare, but 17
pins stay over the second stepping's 110 ps. No attempt of the three
(the slew round on OpenRCX with widening on M4 to M6, run 33; on M4 to M7
with narrow M7 straps, runs 34 and 35; channels closed to thin layers,
run 36) brought them under 110 ps, and the B0 round can add no repeater
over a lane either. A repeater site on the way is what these nets lack:
rows with taps in the channels, with the nets steered into them, or
feed-through buffers in the lanes. Both change the floorplan of A0.

5. Flat timing and targets (run 36)
===================================

With run 35's lane, ``make flat-timing`` passed both modes at both
corners without an allowance, and ``make targets`` passed every target
but the balance between the levels.

.. table:: Flat timing, run 36 with run 35's lane

   ============================== ========== ==========
   Figure                         Run 33     Run 36
   ============================== ========== ==========
   Setup, functional, SS          +4.9 ps    +19.0 ps
   Hold, functional, FF           +1.3 ps    +6.0 ps
   Setup, shift, SS               +493.5 ps  +485.9 ps
   Hold, shift, FF                +5.1 ps    +8.2 ps
   ============================== ========== ==========

The lanes' registers, on the mean of their views' earliest and latest
insertion, are clocked against the top registers' mean arrival (679.8 ps
at SS, 421.3 ps at FF) as listed below.

.. table:: Lane registers against the top's registers, run 36

   =============== ========== ========== ==========================
   Placement       SS         FF         Buffers at the clock pin
   =============== ========== ========== ==========================
   ``g_lane[0]``   -7.6 ps    -7.3 ps    1
   ``g_lane[1]``   -11.9 ps   -4.0 ps    1
   ``g_lane[2]``   +7.0 ps    +4.0 ps    2
   ``g_lane[3]``   +18.4 ps   +5.6 ps    2
   ``g_lane[4]``   +19.0 ps   +11.8 ps   2
   ``g_lane[5]``   +12.7 ps   +8.4 ps    2
   =============== ========== ========== ==========================

The target of 10 ps fails at four entries. One RVT ``BUFx4`` moves a
lane by about 30 ps at SS and 17 ps at FF, and the tree stage already
read the south lanes 12.8 to 13.9 ps late with their second buffer; the
routed clock added about 5 ps more.

Run 38 tried a finer chain: each step chooses among the RVT, LVT and
SLVT ``BUFx4``, whichever leaves the worse corner nearest. At the tree
stage every lane came within 6.9 ps at SS and 6.5 ps at FF. Its detailed
route did not converge: after eleven iterations it still had 1,216
violations, 1,024 of them M7 shorts over ``g_lane[1]`` between x = 360
and 400 um, where the buses cross the north row, as in run 33. The run
was stopped and the change was not taken. The balance stays open.

6. Whole sign-off of run 36
===========================

The top's whole sign-off ran on the build of run 36 (commit a0e5200)
with run 35's lane, on 8 cores, with ``--record``. The pending list that
it read at its start still held the rows for run 30's drc and ir faults.
Both checks passed every item of their own and failed only on those
rows, which were then removed::

   FAIL  ir           2 of 3 items passed, 9220 s
           fail pending/*: nothing fails under the pending row zfa_top:ir: remove the row
   FAIL  drc          3 of 4 items passed, 9588 s
           fail pending/*: nothing fails under the pending row zfa_top:drc: remove the row
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
           note: 1145262 markers lie in 16 rules that stock blocks break too, and are not judged

The drop solver's summary for each rail::

   VDD  Worstcase IR drop: 1.03e-02 V   Percentage drop  : 1.47 %
   VSS  Worstcase IR drop: 1.05e-02 V   Percentage drop  : 1.50 %

Of the markers that are not judged, 790,986 are V7.M8.AUX.2 and 132,951
V6.M7.AUX.2; no M7.W.2 or V6.S.1-2-3 marker is left. Timing and
electrical limits read as follows.

.. table:: Top sign-off, build of run 36

   ================================ ====================================
   Figure                           Value
   ================================ ====================================
   Setup slack, SS (functional)     +20.2 ps
   Hold slack, FF (functional)      +13.2 ps
   Setup slack, SS (shift)          +492.1 ps
   Worst data transition, SS        139.0 ps (``rebuffer27490/A``)
   Static IR drop                   1.47% VDD, 1.50% VSS
   Mutants                          28 of 30, 17 of 20 in control
   ================================ ====================================

The routing check's first pass over ten strips listed 131 markers, each
on one net, which its second pass, in strips of another width, did not
confirm: the check passed (6 of 6 items). The run ended::

   PASS  routing      6 of 6 items passed, 14663 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL zfa_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv`` (power 446.89 mW).
A whole run with the pending rows removed has not been made.

7. Threshold trim of the delay chains (run 39)
==============================================

Run 38 showed that a finer step is needed, and that a change to the
placement before routing moves the crowded M7 crossings over the north
row. Run 39 therefore keeps run 36's tree, placement and routes, and
trims the chains on the routed layout, where a buffer's threshold can
change without a change to its footprint or pins. At the start of the
post-route repair, on the flow's extraction, each delay buffer ahead of a
lane's clock pin takes the RVT, LVT or SLVT ``BUFx4`` that brings the
lane nearest the top's registers at both corners, every combination over
the chain being timed. A lane still early by more than 5 ps takes one
more buffer at its pin, and the choice is made again. The post-route
repair then repairs setup and hold on the trimmed clocks, and its
incremental route takes the changed nets. The step is
``flow/clock_trim.tcl`` (commit d86570e). The flow's report of the step::

   block                      SS       FF       SS       FF  chain, pin first
   g_lane[0].u_lane         -7.5     -5.5     +2.1     +3.9  ..._trim81940 BUFx4_ASAP7_75t_SL, ...63765 BUFx4_ASAP7_75t_SL
   g_lane[1].u_lane        -11.8     -2.2     -4.5     +5.7  ..._trim81941 BUFx4_ASAP7_75t_SL, ...63767 BUFx4_ASAP7_75t_SL
   g_lane[2].u_lane         +7.1     +5.9     -0.4     +3.2  ...63770 BUFx4_ASAP7_75t_L, ...63769 BUFx4_ASAP7_75t_R
   g_lane[3].u_lane        +18.5     +7.5     +0.3     +1.4  ...63772 BUFx4_ASAP7_75t_SL, ...63771 BUFx4_ASAP7_75t_L
   g_lane[4].u_lane        +19.1    +13.7     -5.0     +5.4  ...63774 BUFx4_ASAP7_75t_SL, ...63773 BUFx4_ASAP7_75t_SL
   g_lane[5].u_lane        +12.7    +10.1     -2.1     +5.2  ...63776 BUFx4_ASAP7_75t_L, ...63775 BUFx4_ASAP7_75t_L

The flow reads the fast corner with both corners loaded, about 2 ps later
than ``make targets``, which times one corner a run. Run 39 was first
tried at four threads from run 36's routed database, and then built by
``make layout-top`` at commit 67e507e, at eight threads, from the tree
stage on. The lane came out as run 35 byte for byte, and the top's DEF,
netlist and parasitics equal the trial's. Ten chain buffers were
swapped and two added. The incremental route ended with no violation.

.. table:: Run 36 against run 39, flow and checks

   ============================================= =============== ===============
   Figure                                        Run 36          Run 39
   ============================================= =============== ===============
   Setup, flow, SS                               +18.7 ps        +8.5 ps
   Hold, flow, FF                                +15.9 ps        +15.9 ps
   Level skew, SS (``make targets``)             -11.9..+19.0 ps -5.0..+2.0 ps
   Level skew, FF (``make targets``)             -7.3..+11.8 ps  +0.3..+4.7 ps
   Lane clock pins, spread SS / FF               30.9 / 19.1 ps  7.0 / 4.3 ps
   Flat setup, functional, SS                    +19.0 ps        +8.7 ps
   Flat hold, functional, FF                     +6.0 ps         +5.8 ps
   Flat setup, shift, SS                         +485.9 ps       +485.9 ps
   Flat hold, shift, FF                          +8.2 ps         +9.8 ps
   ============================================= =============== ===============

Every target of ``make targets`` passes. Setup lost 10 ps. The worst
path now runs from ``g_lane[0]``'s ``out_tvalid`` register to the
spine's ``u_drain.north_chunk``, and ``g_lane[0]`` launches 9.6 ps later
at SS than in run 36.


8. Whole sign-off of run 39
===========================

The top's whole sign-off ran on the build of run 39 (commit 67e507e)
with run 35's lane, on 8 cores, with ``--record``, in 3 h 30 min. Every
check of the top's own passed; the levels check took the B0 lane's
sign-off report for the lane's::

   PASS  drc          3 of 3 items passed, 7605 s
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
           note: 1145277 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  electrical   13 of 13 items passed, 7821 s
   PASS  slack        42 of 42 items passed, 7829 s
   PASS  ir           2 of 2 items passed, 8716 s
   PASS  routing      6 of 6 items passed, 12595 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail zfa_lane: build/signoff/zfa_lane_b0/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN zfa_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The B0 lane's layout equals the A0 lane's, so both lanes' runs lie on the
same GDS and RTL, and the top's configuration named neither. It now names
the A0 lane's run, as the B0 configuration names the B0 lane's, and
``signoff run signoff/zfa_top.toml --only levels`` then passed (1 of 1
item). A whole run with that configuration has not been made.

.. table:: Top sign-off figures, runs 36 and 39

   ================================ ================================== ==================================
   Figure                           Run 36                             Run 39
   ================================ ================================== ==================================
   Setup slack, SS                  +20.2 ps                           +9.9 ps
   Hold slack, FF, 5 ps             +13.2 ps                           +13.2 ps
   Worst data transition, SS        139.0 ps (``rebuffer27490/A``)     139.0 ps (``load_slew31550/A``)
   Static IR drop                   1.47% VDD, 1.50% VSS               1.47% VDD, 1.50% VSS
   Power, TT, with six lanes        446.89 mW                          446.9 mW
   Checks passed                    27 (two stale pending rows)        28 (levels open)
   ================================ ================================== ==================================


9. Alternate M7 tracks over the lanes (runs 41 to 46)
=====================================================

Cause
-----

OpenRCX's extraction of run 39, read net by net, puts most of the load
of the long crossing nets in coupling. Of the 5,461 nets of 1.5 to
2.6 kohm (the nets that cross a row of lanes), the median carries 54% of
its capacitance as coupling, and the worst carry 27 to 35 fF, of which 20
to 29 fF is coupling to a neighbouring M7 run at the least spacing::

   net        total    coupling   resistance   load
   net66419   35.0 fF  29.4 fF    1,963 ohm    load_slew31550/A
   net35057   29.0 fF  21.3 fF    2,015 ohm    rebuffer50963/A
   net61981   28.3 fF  21.0 fF    1,960 ohm    rebuffer62853/A

``net65659`` of run 39's B0 round, with the same cells and length, read
65.9 ps at its load with 5.3 fF of coupling and 163.4 ps with 31.2 fF
(section 6 of ``eco_b0.rst``). The nets need neighbours further away
rather than wider wires or repeaters. M7 over the lanes is about a tenth
used, so every other track there can be given up.

Runs
----

- Run 41 blocked every other M7 track over each row of lanes and its
  channels, by obstructions of the least width, ahead of global routing.
  The global router's congestion passes did not settle (16 gcell edges
  short after 42 extra passes, against none after 5) and took nets round
  the lanes: setup on global routes read -396.9 ps ahead of repair,
  against -66.3 ps in run 39, and -265.4 ps after detailed routing. The
  run was stopped.
- Run 42 blocks the same tracks after global routing, ahead of detailed
  routing, so the global routes are run 39's. The flow's slew round then
  found 11 pins over 100 ps on OpenRCX's extraction (worst 118.3 ps)
  against 112 (worst 154.0 ps). One clock pin,
  ``clkbuf_3_0_0__16000_/A``, read 85.8 ps against the clock limit of
  80 ps: the clock nets' rule asks twice the spacing, which a wire
  between two blocked tracks cannot have, and the router wrote the clock
  wire over the lane with the default spacing.
- Run 43 leaves the tracks of each clock net's global route, and one on
  either side, open. The clock pin went back under its limit. On
  OpenRCX's extraction (the B0 round's reading of A0) the worst data pin
  read 111.2 ps, with 3 pins over 110 ps and 14 over 100 ps. The worst
  eight nets ran 117 to 128 um of M5, at 2.7 to 3.1 kohm, along the edges
  of the channels, in the global routing cells that straddle a lane's
  edge and so had kept their M5 tracks.
- Run 44 (commit a7e449a) also closes M3 and M5 to global routing 2 um
  into the lanes on either side of each channel, where the lanes' own
  obstructions close those layers anyway.
- Run 45 also blocked M3 and M5 in the channels for detailed routing. The
  global router counts M7 in the channels at its full capacity, which the
  blocked tracks halve, and the detailed router had escaped onto M5
  there. With M5 closed it did not converge (63,945 violations after six
  passes, most of them M7 spacing) and the run was stopped.
- Run 46 was run 44 with M7 given to the global router at half its
  capacity over each row of lanes and its channels, where the tracks are
  later blocked. Setup on global routes after repair fell to -118.7 ps
  (run 44: -11.3 ps) and the post-route repair ended at -8.8 ps, with 14
  pins over 100 ps ahead of the slew round (worst 118.4 ps). The run was
  stopped before its extraction and not kept.

.. table:: Runs 39 to 44, flow and OpenRCX's extraction at SS

   ============================================= ========== ========== ========== ==========
   Figure                                        Run 39     Run 42     Run 43     Run 44
   ============================================= ========== ========== ========== ==========
   Setup on global routes, after repair          -61.0 ps   -61.0 ps   -61.0 ps   -11.3 ps
   Pins over 100 ps ahead of the slew round      112        11         11         7
   Worst pin ahead of the slew round             154.0 ps   118.3 ps   118.3 ps   114.7 ps
   Setup, flow, SS                               +8.5 ps    +11.5 ps   +13.4 ps   +11.3 ps
   Hold, flow, FF                                +15.9 ps   +12.6 ps   +15.7 ps   +15.8 ps
   Worst data pin, OpenRCX                       139.0 ps              111.2 ps   113.9 ps
   Pins over 110 ps, OpenRCX                     15                    3          2
   Pins over 100 ps, OpenRCX                     53                    14         4
   Setup, SS, OpenRCX                            +9.97 ps              +14.36 ps  +16.37 ps
   Hold, FF, 10 ps uncertainty, OpenRCX          +8.17 ps              +7.25 ps   +8.37 ps
   ============================================= ========== ========== ========== ==========

The OpenRCX rows are the B0 round's reading of each A0 layout
(``eco/b0_rcx.tcl``, ``eco/b0_report.tcl``); run 42's layout was
overwritten before it was read. Runs 41 to 46 were built at eight threads
in build folders of their own, each from the first stage that its change
touches; the global routes of runs 42 and 43 equal run 39's byte for
byte. The routed layout of run
44 has no router violation.

Run 44's two pins over 110 ps (``rebuffer10687/A`` at 113.9 ps and
``rebuffer50799/A`` at 113.1 ps) lie on nets that the global router put
on M7 and the detailed router took onto about 120 um of M5 in a channel::

   - net10685 ( rebuffer10685 Y ) ( rebuffer10687 A )
   NEW M7 ( 522128 373840 ) ( * 379088 )
   NEW M5 ( 522252 243132 ) ( * 373840 )

Its global route ran on M7 in the gcell columns at x = 522.12 to
523.26 um, where a supply strap and the blocked tracks leave few tracks.
Giving the global router the capacity that the blocked tracks leave (run
46) cost setup and did not lower the count, so the two pins stand over
the B0 limit in A0; the B0 round brings both under it (``eco_b0.rst``,
section 7).

Flat timing and the target checks ran on run 44 with run 35's lane. Every
target of ``make targets`` passes (level skew -5.5 to +1.9 ps at SS and
-0.1 to +4.3 ps at FF, top SLVT share 13.0%, top hold cells 5.07% of cell
area), and flat timing passes in both modes::

   PASS  flat setup func slow: WNS +11.6 ps, TNS 0.0 ps
   PASS  flat hold func fast: WNS +6.1 ps, TNS 0.0 ps, worst between registers +15.8 ps
   PASS  flat setup shift slow: WNS +486.2 ps, TNS 0.0 ps
   PASS  flat hold shift fast: WNS +8.9 ps, TNS 0.0 ps, worst between registers +16.1 ps

``make layout-top`` from an empty build folder at commit bf6af2d, whose
flow is that of commit a7e449a (its later commits change the B0 round,
CI's model step and the records), at eight threads, rebuilt the lane as
run 35 and the top as run 44 byte for byte: DEF, netlist, SPEF and GDS of
both, and the lane's views. It took 24 minutes.

``make b0-port-hold`` on OpenRCX's extraction of run 44 gives the least
hold at a lane port as +14.1 ps at FF with 10 ps of uncertainty, on the
outputs of ``g_lane[4]`` (specification, section 12.5).


10. Whole sign-off of run 44
============================

The top's whole sign-off ran on run 44 (commit a7e449a) with run 35's
lane, on 8 cores, with ``--record``, in 4 h 2 min, with flat timing, the
B0 round, a rebuild from an empty build folder and CI beside it::

   PASS  drc          3 of 3 items passed, 8502 s
   PASS  electrical   13 of 13 items passed, 8988 s
   PASS  slack        42 of 42 items passed, 8997 s
   PASS  ir           2 of 2 items passed, 9892 s
   PASS  routing      6 of 6 items passed, 14519 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS zfa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The electrical check's report at SS puts the worst data pin where the B0
round's reading of A0 put it::

   Pin                                        Limit        Slew       Slack
   rebuffer10687/A                         0.160000    0.113865    0.046135 (MET)

Its figures, recorded in ``runs/signoff.csv``: setup slack +16.158 ps,
hold slack +13.362 ps, power 446.98 mW at TT, cell area 11,785 um2,
wire length 1.5569 m. The DRC deck ran on 632 of the die's 3,160
windows, and its 1,146,558 markers lie in 16 rules that stock blocks
break too.

.. table:: Top sign-off figures, runs 39 and 44

   ================================ ================================== ==================================
   Figure                           Run 39                             Run 44
   ================================ ================================== ==================================
   Setup slack, SS                  +9.9 ps                            +16.2 ps
   Hold slack, FF, 5 ps             +13.2 ps                           +13.4 ps
   Worst data transition, SS        139.0 ps (``load_slew31550/A``)    113.9 ps (``rebuffer10687/A``)
   Static IR drop                   1.47% VDD, 1.50% VSS               1.47% VDD, 1.50% VSS
   Power, TT, with six lanes        446.9 mW                           447.0 mW
   Checks passed                    28 (levels open)                   29 (SIGNOFF PASS)
   ================================ ================================== ==================================

11. Second slew round and cut resistance (runs 47 and 48)
=========================================================

Cause
-----

Run 44's slew round read the load ``rebuffer10687/A`` at 108.1 ps ahead of
the round and left it there, while the sign-off read it at 113.9 ps. Two
things lie between those figures. The round resizes drivers and routes
their nets again, but judges them on estimated wires, so a net that it
makes worse is not seen. And its extraction (``flow/rcx.tcl``) gives the
cut layers no resistance, since the technology LEF has none, where the
B0 round's extraction and the sign-off's take the platform's values. On
the same layout (run 44's ``5_4_slew``) the two extractions give
``net10685`` the same 20.5 fF but 2,622 ohm against 2,783 ohm, and its load
109.3 ps against 113.9 ps.

Runs
----

- Run 47 added a second round (``5_5_slew``) that repairs on OpenRCX's
  extraction of the first round's layout, with the first round unchanged.
  The lane and the top up to ``5_4_slew`` came out as run 35 and run 44
  byte for byte. The second round read 2 pins over 100 ps on its own
  extraction (109.3 and 101.7 ps), resized one driver and routed two nets
  again. Its extraction still lacked the cut resistance, so the run was
  not read further.
- Run 48 gave both rounds' extraction the cut layers' resistance as well.
  The first round then read 11 pins over 100 ps (worst 120.5 ps,
  ``rebuffer60466/A``) where run 44's read 7, resized 4 drivers and routed
  8 nets again. The second round read 2 pins over 100 ps, both over
  110 ps: ``rebuffer10687/A`` at 117.3 ps and ``rebuffer10355/A`` at
  114.2 ps. Both nets already carried the round's rule, so it changed
  nothing. Setup +11.3 ps and hold +15.8 ps on the flow's extraction were
  run 44's.

``net10685`` in run 48 again runs 129 um of M5 in the channel between the
second and third north lanes (x = 522.06 um), where its global route is
M7 in the single routing-cell column x = 522.12 to 522.69 um. A supply
strap and the blocked alternate tracks leave that column almost no M7
track, and the detailed router leaves the guide's layer for M5 there.
Every round that routes such a net again has put it back on M5, so the
rounds' outcome rests on the router's choices rather than on the repair.
Of the eleven loads that run 48's first round found over 100 ps, seven
stand at a channel's edge (x = 254.9 to 264.8 um and 520.2 to 521.9 um)
and four over the middle of the second north lane (x = 384.6 to
388.8 um), so repeaters in the channels would not reach them all.

Neither run is kept: the flow stays at run 44's, which the sign-off
passed, and the cut resistance is missing from its slew round's
extraction (a listed weakness in the README).

.. table:: Runs 44 and 48 at SS

   ============================================== ================ ================
   Figure                                         Run 44           Run 48
   ============================================== ================ ================
   Cut resistance in the slew rounds' extraction  no               yes
   Pins over 100 ps ahead of the first round      7                11
   Pins over 110 ps, final, with cut resistance   2                2
   Worst data pin, final, with cut resistance     113.9 ps         117.3 ps
   Setup, flow, SS                                +11.3 ps         +11.3 ps
   Hold, flow, FF                                 +15.8 ps         +15.8 ps
   ============================================== ================ ================

12. Repeater rows in the channels (run 49)
==========================================

Seven of the loads that run 48's first round found over 100 ps stand at a
channel's edge, on nets that run the length of a channel with no
repeater. Run 49 kept the channels' rows (6.1 um between the end caps,
with ``ROW_MIN_WIDTH`` lowered from 14 to 5 um), covered them with
placement blockages through placement, the tree and the post-route
repair, and opened them to the slew round alone. The rows added 1,936
row pieces and 3,872 end caps, and the grid reached every rail.

The run was worse from placement on: setup after placement read
-111.2 ps against run 44's -37.9 ps, after the post-route repair -71.0 ps
(TNS -154.5 ps) and hold -12.1 ps, and the slew round found 466 pins over
100 ps, inserted 664 buffers in 464 nets and stopped on global routing
congestion (GRT-0232). The channels' rails and their vias up to M5 take
routing resources that the channel nets used, and the placement changed
with them. The run was not kept and no further channel run was made.
