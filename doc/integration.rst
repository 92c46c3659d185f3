.. ======================================================================
.. integration.rst
.. Integration notes for the chip team
.. ======================================================================

==============================================
Zstandard Frame Assembler: Integration Notes
==============================================

The assembler is delivered as the hardened top ``zfa_top``, a block of
813.672 x 406.836 um (run 53) that holds six placements of the hardened
lane ``zfa_lane``, 263.682 x 131.760 um (run 53). It abuts the
match-finder cluster along its whole north edge, and every wide port
crosses that edge. The ports and registers are defined in the interface
specification, and the outline is derived in the specification, section 7.

Two steppings are delivered. A0 is the first layout of both levels. B0 is
an engineering change on each A0 database that repairs hold and
transition to tighter limits and keeps the block's outline, pins, power
grid and clock trees, so a chip floorplan, bump map and top-level routing
made for A0 hold for B0 unchanged.

1. Steppings
============

The builds of each stepping and their state are listed below. Run numbers
refer to the layout runs' record, and run 53 with its B0 rounds is
described in the record of the layout after the RTL change, sections 4
and 5.

.. table:: Builds by stepping

   ========= ======= ================================================ ==========================================
   Stepping  Level   Build                                            Sign-off
   ========= ======= ================================================ ==========================================
   A0        Lane    Run 53 (the same DEF and views as run 52)        SIGNOFF PASS, 29 checks
   A0        Top     Run 53, with the grid of section 5, the logic    SIGNOFF PASS, 30 checks
                     that serves only the port registers placed with
                     them in the north band, trimmed delay chains at
                     the lanes' clock pins, M3 and M5 closed in the
                     channels and every other M7 track over the
                     lanes blocked
   B0        Lane    B0 round on run 53, which changed no cell, so    SIGNOFF OPEN, 27 checks passed, open on
                     the layout is that of A0                         frozen and goals, which stop on a layout
                                                                      equal to its start, and on its record,
                                                                      whose figures were renewed from it
   B0        Top     Two B0 rounds on run 53: 3 cells resized, 3      SIGNOFF OPEN, 29 checks passed, open on
                     nets widened, no move                            levels, which reads the B0 lane's report,
                                                                      and on its record, whose figures were
                                                                      renewed from it
   ========= ======= ================================================ ==========================================

1.1 What changes in B0
----------------------

The foundry's revised guidance tightens two limits. Every other target
of A0 holds for B0 as it stands.

.. table:: Limits that change in B0

   =========================== ============ ============
   Limit                       A0           B0
   =========================== ============ ============
   Hold uncertainty            5 ps         10 ps
   Max transition, data        160 ps       110 ps
   Max transition, clocks      80 ps        80 ps
   Setup uncertainty (SS)      30 ps        30 ps
   =========================== ============ ============

The change adds, resizes or moves at most 5% of a level's cells, fill and
taps aside, and moves no A0 cell by more than 10 um. It changes the
netlist, the parasitics, the GDS and the timing models, and keeps the
function of A0. ``make signoff`` proves each level's B0 netlist equal
to its A0 netlist register by register.

1.2 What stays in place
-----------------------

The items below are those of the A0 database in both levels.

.. table:: Items kept from A0

   =================== ===============================================================================
   Item                Extent
   =================== ===============================================================================
   Outline             Die and core of both levels
   Pins                Every pin's layer, shape and place, and the order along each edge
   Power grid          Every supply shape; at the top M8 and M9 and the vias to them carry no signal
   Clock trees         Cells, places and sinks, the buffer at each lane's clock pin included
   Lanes and memories  Places and orientations
   =================== ===============================================================================

2. Neighbours and pins
======================

The neighbours are listed by edge.

.. table:: Neighbours

   ====== ======================================= ============================ ===============================================
   Edge   Neighbour                               Ports                        Notes
   ====== ======================================= ============================ ===============================================
   North  Match-finder cluster, abutting          ``in_*``, ``out_*``,         1,184 pins on M5 in the order of the cluster's
                                                  ``patch_*``                  south edge
   West   Register bus and core clock             ``apb_*``, ``clk``           88 pins on M4, ``clk`` in the middle of the
                                                                               group
   South  None                                                                 No pins
   East   Reset and test control                  ``rst_n``, ``scan_*``        226 pins on M4, ``rst_n`` and ``scan_en`` in
                                                                               the middle
   ====== ======================================= ============================ ===============================================

The north edge follows the cluster's south edge, whose pins are listed
from west to east in ``flow/cluster_south_edge.txt``. The top's pin
script spreads the assembler's pins in that order on M5, at a pitch of
0.624 um and at least 10 um clear of each corner, and the cluster's pins
must stand at the same places for every net to cross the abutment
straight. When the cluster's edge changes, the list is updated and the
top is rebuilt as a new stepping, since B0 keeps the pins of A0. The
order along the north edge is given below.

.. table:: North edge from west to east

   ========================== =====================================================================
   Position                   Pins
   ========================== =====================================================================
   Slices 0 to 31             Slice k holds ``in_tdata[8k+7:8k]``, ``out_tdata[8k+7:8k]``, ``out_tkeep[k]``
   Control group              ``in_tuser``, ``in_tlast``, ``in_tvalid``, ``in_tready``,
                              ``out_tlast``, ``out_tvalid``, ``out_tready``, ``patch_*``
   Slices 32 to 63            As slices 0 to 31
   ========================== =====================================================================

The lanes stand in two rows of three, with their lower left corners at
x = 1.104, 274.992 and 548.880 um, the south row at y = 1.080 um and the
north row, mirrored top to bottom, at y = 253.530 um (run 53). The spine
lies between the rows, from y = 132.840 to 253.530 um, and the port band
above the north row, from y = 385.290 um to the edge.

The west and east groups lie level with the spine, at pitches of 1.344
and 0.48 um. The south edge has no pins, because the south row of lanes
covers it. The top uses every metal layer up to M9 (signals up to M7 and
the supply mesh on M8 and M9), so no chip wiring can pass over the block.
The top's LEF gives every pin's exact shape.

3. Port timing
==============

3.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other, and no clock leaves the
block. Their periods in each mode are listed below.

.. table:: Clock inputs

   ============== ========= ============ ============ =====================================
   Clock          Edge      Function     Shift        Drives
   ============== ========= ============ ============ =====================================
   ``clk``        West      1.000 ns     10.0 ns      Core, lanes and every data port
   ``apb_pclk``   West      10.0 ns      10.0 ns      ``apb_*`` ports and the last chain
   ============== ========= ============ ============ =====================================

Each level has one constraint file for each mode. The functional mode
holds ``scan_en`` at 0 and the shift mode at 1. Setup is timed at SS
(0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% derates on cells
and nets, 10% on the memories, and the uncertainties of section 1.1.

3.2 Budgets
-----------

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. A
budget is the delay outside the block, counted from the mean clock
arrival at the block's port registers, and the minimum delay outside is 0
on every port. The budgets of the top in the functional mode are listed
below.

.. table:: Top port budgets, functional mode

   ================================================================ ============== ========= ==========
   Ports                                                            Clock          Direction Outside
   ================================================================ ============== ========= ==========
   ``in_tdata``, ``in_tuser``, ``in_tlast``, ``in_tvalid``          ``clk``        in        400 ps
   ``in_tready``                                                    ``clk``        out       450 ps
   ``out_tdata``, ``out_tkeep``, ``out_tlast``, ``out_tvalid``,     ``clk``        out       550 ps
   ``patch_valid``, ``patch_frame``, ``patch_size``
   ``out_tready``, ``patch_ready``                                  ``clk``        in        500 ps
   ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,    ``apb_pclk``   in        4.0 ns
   ``apb_pwdata``, ``apb_pstrb``
   ``apb_prdata``, ``apb_pready``, ``apb_pslverr``                  ``apb_pclk``   out       4.0 ns
   ``scan_in`` 0 to 110                                             ``clk``        in        400 ps, hold only
   ``scan_out`` 0 to 110                                            ``clk``        out       550 ps, hold only
   ``scan_in[111]``                                                 ``apb_pclk``   in        4.0 ns, hold only
   ``scan_out[111]``                                                ``apb_pclk``   out       4.0 ns, hold only
   ================================================================ ============== ========= ==========

The scan ports are timed for hold alone in the functional mode, because
only the shift mode samples the chains, and ``scan_en`` is held at 0. In the shift mode every port has
4.0 ns outside on its own clock, ``scan_in[111]`` and ``scan_out[111]`` on
``apb_pclk`` and all others on ``clk``. The reset inputs are timed as
below in both steppings.

.. table:: Reset inputs

   ================ ============================== ========================
   Port             Maximum delay inside           Hold
   ================ ============================== ========================
   ``rst_n``        1.0 ns (func), 10.0 ns (shift) Not timed
   ``apb_presetn``  10.0 ns                        Not timed
   ================ ============================== ========================

The chip must balance the cluster's port registers and those of the
egress and patch consumers to the block's mean arrival, or take any skew
out of the budgets. The timing models give the latency from each clock
pin to the port registers. The lane's own budgets, 600 ps outside in
each direction, are given in the specification, section 7.7, and matter
only where a lane is placed outside this top.

3.3 Timing figures
------------------

The worst slack of each level is listed below, at SS for setup and at FF
for hold, with the stepping's own hold uncertainty.

.. table:: Slack and transition by stepping

   ========= ======= ================ ================ ======================== ======================================
   Stepping  Level   Setup (SS)       Hold (FF)        Worst data transition    Source
   ========= ======= ================ ================ ======================== ======================================
   A0        Lane    +45.0 ps         +17.4 ps         99.3 ps                  Sign-off, run 53
   A0        Top     +20.2 ps         +9.9 ps          104.8 ps                 Sign-off, run 53
   B0        Lane    +45.0 ps         +12.4 ps         99.3 ps                  Sign-off, run 53
   B0        Top     +20.2 ps         +4.9 ps          104.1 ps                 Sign-off, run 53
   ========= ======= ================ ================ ======================== ======================================

On OpenRCX's extraction the A0 top of run 53 has no data pin over the B0
limit of 110 ps (worst 104.8 ps at ``rebuffer58721/A``, as at sign-off),
and neither has B0 (worst 104.2 ps at ``rebuffer11215/A``, 104.1 ps at
sign-off). The worst
loads are those of nets from the port band to the spine that cross the
north row of lanes, where no repeater can stand. Every other M7 track
over the lanes is left empty, so that two such runs stand at least two
pitches apart.

4. Clock arrival at the lanes
=============================

The top keeps the six lanes on its clock tree, and after the tree each
lane's clock pin takes a chain of one or two ``BUFx4``, so that the lane's
registers are clocked near the top's registers on the mean. On the routed
layout each chain buffer takes the RVT, LVT or SLVT cell of the same
footprint that brings its lane nearest, and a lane still early takes one
more buffer. A lane's mean is its pin's arrival plus the middle of its
timing model's insertion delay. The arrivals of run 53 against the top
registers' mean (750.5 ps at SS and 458.8 ps at FF) are listed below.

.. table:: Lane registers' mean clock arrival against the top's, run 53

   ============== ============= ============= ==============================
   Lane           Slow corner   Fast corner   Place
   ============== ============= ============= ==============================
   ``g_lane[0]``  -5.1 ps       +3.3 ps       North row, west
   ``g_lane[1]``  +0.4 ps       +2.1 ps       North row, middle
   ``g_lane[2]``  -3.6 ps       +1.6 ps       North row, east
   ``g_lane[3]``  -5.8 ps       +2.7 ps       South row, west
   ``g_lane[4]``  +0.4 ps       +2.2 ps       South row, middle
   ``g_lane[5]``  -2.7 ps       +3.3 ps       South row, east
   ============== ============= ============= ==============================

The lanes' clock pins see the clock at 431 to 437 ps at SS and 269 to
270 ps at FF (early edge), and the target of 10 ps is met at both
corners. B0 keeps the trees and the chains at the lanes' pins.

5. Power and bumps
==================

5.1 Grid and bumps
------------------

The block has one always-on domain with the supplies ``VDD`` and
``VSS``. The lane's grid ends in M6 straps, which are its supply pins.
The top's grid carries the layers below over the whole die,
lanes included, and is the same in both steppings.

.. table:: Top power grid above the lanes

   ======= ========== ==============================================================
   Layer   Direction  Straps of each supply
   ======= ========== ==============================================================
   M7      vertical   0.288 um wide, one every 2.7 um
   M8      horizontal 2.0 um wide, one every 6.0 um
   M9      vertical   2.0 um wide, one every 6.0 um; the bump straps
   ======= ========== ==============================================================

The IR figures assume 16 um supply bumps on a checkerboard. Bump sites
stand 20 um apart along a row and alternate between the supplies, and
each row is shifted by one site against the last, so each supply's bumps
lie 40 um apart both ways. A bump lands on every M9 strap of its supply
that lies wholly under it, two or three straps. The die holds 200
``VDD`` and 200 ``VSS`` bumps, and the top's sign-off feeds the grid at
three points on each of those straps, 1,410 points on ``VDD`` and 1,395
on ``VSS``. The feed points are listed in ``signoff/zfa_top.bumps.toml``,
written from the top's DEF by ``flow/bumps.py``, and the chip's bump map
must match them. The drop in the package and the bumps is the chip's.

5.2 Power and IR drop
---------------------

Power and IR drop are taken at TT (0.70 V, 25 C) on the sustained
workload. A lane takes 70.0 mW, or 100.0 mA from each rail, and the top
457.7 mW with its six lanes, 37.8 mW of it in its own cells (sign-off,
run 53). The memories count at 2.0 mW for each 256x128 and 0.8 mW for
each 128x64 macro. Each supply's bumps then carry 3.3 mA on average and
4.6 mA over a lane.

Static IR drop is held to 3% of the supply on each rail, 21 mV, shared as
1.0% for the lane and 2.0% for the top, since their drops add. The
figures are listed below.

.. table:: Static IR drop

   ========= ======= ============================================= ====== ==================================
   Stepping  Level   Drop                                          Limit  Source
   ========= ======= ============================================= ====== ==================================
   A0        Lane    0.57% (4.0 mV) on each rail                   1.0%   Sign-off, run 53
   A0        Top     1.49% (10.4 mV) on VDD and 1.38% (9.7 mV) on  2.0%   Sign-off, run 53
                     VSS
   B0        Lane    0.57% (4.0 mV) on each rail                   1.0%   Sign-off, run 53
   B0        Top     1.49% (10.4 mV) on VDD and 1.38% (9.7 mV) on  2.0%   Sign-off, run 53
                     VSS
   ========= ======= ============================================= ====== ==================================

The grid and its drop budget are derived in the specification, section 8.

6. Rules for the cluster
========================

The cluster must keep the seven rules of the interface specification,
section 3.6, which the assembler does not check. Rules 2, 3 and 6 also
depend on how the chip sets the cluster up: its scheduler's interleave,
``CONFIG.WINDOW`` and the cluster's window, and a lane count equal to
``ID`` bits 3:0 with the cluster's reset going with ``rst_n``.

7. Reset sequencing
===================

Both resets are asserted asynchronously and released through a
synchronizer inside the block. Nearly every flip-flop has a synchronous
reset, so each clock must run while its reset acts. ``rst_n`` must stay
low for at least one ``clk`` cycle. ``clk`` must keep running until the
core's reset has acted, on the third edge after ``rst_n`` falls, may then
stop until ``rst_n`` rises, and must run from then until the fourth edge
after the rise, when the core leaves reset. ``apb_presetn`` must stay low
for at least four ``apb_pclk`` cycles. The sequence after power-up is
given below.

.. table:: Start-up sequence

   ====== ===================================================================================
   Step   Action
   ====== ===================================================================================
   1      Hold ``rst_n``, ``apb_presetn`` and the cluster's reset low, with both clocks running
   2      Release ``apb_presetn``
   3      Release ``rst_n`` with the resets of the egress and patch consumers
   4      Write ``CONFIG`` if a window other than 8 KB is wanted
   5      Release the cluster, whose first beat is a descriptor for lane 0
   ====== ===================================================================================

A core reset alone, in traffic, abandons every frame in flight, and a
frame that has started on the egress never gets its last beat. The
cluster, the egress consumer and the patch consumer must therefore be
reset with ``rst_n``, and the consumer drops the partial frame. A core
register access sampled while the core is in reset completes with
``apb_pslverr`` and its write is discarded, as the interface
specification, section 1.1, gives edge by edge. A register reset alone
leaves the traffic running. A write in flight when it fell may or may not
have landed, so software writes ``CONFIG`` again after it.

8. Content-size patch
=====================

The frame header leaves with zero in its Frame_Content_Size field (bytes 6
to 13). Once the beat that carries a frame's ``out_tlast`` has been
accepted, the patch channel gives the frame number and the frame's
content size in bytes. The consumer writes the size as an unsigned 64-bit
little-endian number over bytes 6 to 13 of that frame before the frame is
read, so it must keep the frame's first 14 bytes, or their address, until
the report arrives.

Reports come one for each frame, in frame order, and never before the
frame's last beat, at most every other cycle. Frame numbers are 16 bits
and wrap, so the consumer matches reports by order and uses the number as
a check. While ``patch_ready`` is low, four reports can wait, and the
egress then holds back the next frame's last beat. A frame cut off by a
core reset gets no report.

9. Test
=======

The block has full scan, with 16 x LANES + 16 chains (112 at six lanes)
on ``scan_in`` and ``scan_out`` and one shift enable, ``scan_en``. Chains
hold at most 1,000 flip-flops (831 in a lane and 947 in the top, run 53)
and shift at 100 MHz. Chain 111 is the ``apb_pclk`` domain's and
shifts on ``apb_pclk``, and every other chain shifts on ``clk``. B0 keeps
the chains. The memories are not covered by scan, and the block has no
memory self-test.

10. Hand-off views
==================

Each stepping is delivered in ``build/handoff/A0`` and
``build/handoff/B0``, with one folder a level holding the files below. A
README in each stepping's folder repeats the notes of this section, and
``SHA256SUMS`` holds every file's checksum.

.. table:: Hand-off files of a level

   ================================ ==========================================================================
   File                             Content
   ================================ ==========================================================================
   ``<level>.gds``                  Merged layout. The memories are empty cells, because their abstracts carry
                                    no layout, and must be replaced by memories of the same outline and pins
   ``<level>.lef``                  Outline, pins and obstructions. The lane obstructs M1 to M6, the top M1 to M9
   ``<level>_slow.lib``             Timing model at SS
   ``<level>_typical.lib``          Timing model at TT
   ``<level>_fast.lib``             Timing model at FF
   ``<level>.v``                    Routed netlist with the scan chains stitched
   ``<level>.spef``                 Parasitics of the routed level
   ``<level>.func.sdc``             Constraints of the functional mode (B0: ``<level>_b0.func.sdc``)
   ``<level>.shift.sdc``            Constraints of the shift mode (B0: ``<level>_b0.shift.sdc``)
   ================================ ==========================================================================

The kit has one set of extraction rules, so each level has a single SPEF,
which is read at the slow, typical and fast corners alike. Each timing
model is written in the functional mode, one corner at a time. The lane's
are written from constraints with no driving cell on the inputs, so that
the chip's own driver counts once. The top's views constraints set an
ideal drive over the ``BUFx2_ASAP7_75t_R`` of its functional constraints,
which the layout tool does not put in place of the driving cell, so the
top's input arcs may include that driver's delay. The memories have a typical-corner Liberty only,
which every corner reads. The lane's models at SS and FF, and the top's
at SS and FF, which are timed with them, are therefore estimates until
slow and fast memory models replace it. The B0 constraints set the B0
limits over those of A0, whose text the hand-off copy holds in place of
the line that sourced it. Both steppings' constraints find the mean clock
arrival through ``at_mean_arrival``, which they source from the sign-off
installation and which is not part of the hand-off.

The views are rebuilt by the targets below. ``make handoff`` reads each
level as it stands and never rebuilds it. It stops, and writes nothing
for the stepping, when a level's result, the lane's views or a constraint
file is missing, or when a GDS or the lane's views are older than their
level's database.

.. table:: Make targets of the views

   ======================= ============================================================================
   Target                  Builds
   ======================= ============================================================================
   ``make layout``         A0 of both levels to GDS, netlist and SPEF, and the A0 lane's LEF and Liberty
   ``make b0-lane``        The B0 lane's round, GDS, LEF and Liberty, from the A0 lane
   ``make b0-top``         The B0 top's round and GDS, from the A0 top and against the B0 lane
   ``make handoff-a0``     The A0 top's LEF and Liberty, and the A0 hand-off folder
   ``make handoff-b0``     The B0 top's LEF and Liberty, and the B0 hand-off folder
   ``make handoff``        Both hand-off folders
   ======================= ============================================================================

The B0 top's timing models are written with its own views constraints,
``constraints/zfa_top_b0.views.sdc``.
