.. ======================================================================
.. runs.rst
.. Table of layout runs of both levels
.. ======================================================================

=============
Layout runs
=============

Every layout run that decided something is listed below, newest last. All
timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps
setup uncertainty, scan flip-flops and clock gates in, and ideal clocks,
up to run 6, because no clock tree had been built. Overflow is that of the trial
global route at the end of placement, in gcell edges. From run 7 on the
lane is taken through its clock tree and routing; DRC there counts the
detailed router's violations, and hold is at the fast corner. Area is standard
cell area without taps. Hold, DRC and routed figures will come with the
first routed run.

.. table:: Runs

   ==== ========= ============ ======== ========= =========== ====== ========== ========= =========== ==============================
   Run  Level     Stage        LANES    WNS (ps)  TNS (ps)    Hold   Overflow   DRC       Area (um2)  Record
   ==== ========= ============ ======== ========= =========== ====== ========== ========= =========== ==============================
   1    lane      synthesis    8        n/a       n/a         n/a    n/a        n/a       6,213       First synthesis
   1    top       synthesis    8        n/a       n/a         n/a    n/a        n/a       n/a         First synthesis
   2    lane      placement    6        +49.0     0           n/a    n/a        n/a       about 8,000 Top placement
   2    top       placement    6        -148.2    -4,994.6    n/a    n/a        n/a       n/a         Top placement
   3    top       placement    6        -99.4     -13,869.4   n/a    n/a        n/a       n/a         Top placement
   4    top       global place 6        stopped   stopped     n/a    n/a        n/a       n/a         Top placement
   5    lane      placement    6        +43.4     0           n/a    0          n/a       7,999       Top placement
   5    top       placement    6        +45.2     0           n/a    2          n/a       9,622       Top placement
   6    lane      placement    6        +43.4     0           n/a    n/a        n/a       7,999       CI from a clean checkout
   6    top       placement    6        +67.5     0           n/a    n/a        n/a       n/a         CI from a clean checkout
   7    lane      global route 6        +21.9     0           +10.0  0          7,140     8,435       Lane route (stopped)
   8    lane      global route 6        +32.8     0           +11.2  0          250       8,844       Lane route
   9    lane      global route 6        +39.7     0           +10.4  0          284       8,821       Lane route
   10   lane      global route 6        +15.8     0           +10.4  0          468       n/a         Lane route
   11   lane      routed       6        +49.4     0           +8.6   0          0         8,824       Lane route
   12   lane      routed       6        +50.5     0           +5.5   0          0         n/a         Lane route
   13   lane      routed       6        +51.3     0           +2.4   0          0         8,907       Lane route, sign-off
   14   lane      routed       6        +52.7     0           +7.8   0          0         8,945       Lane route, sign-off
   14   top       placement    6        +69.3     0           n/a    n/a        n/a       n/a         Lane route
   15   lane      routed       6        +32.2     0           +10.2  0          0         n/a         Top route
   16   lane      routed       6        +48.6     0           +17.8  0          0         n/a         Top route
   17   lane      routed       6        +57.9     0           +18.3  0          0         9,013       Top route
   17   top       routed       6        +8.3      0           +20.5  0          0         12,432      Top route
   18   top       routed       6        +33.5     0           +20.5  0          0         13,056      Top route
   19   lane      routed       6        +33.5     0           +17.6  0          0         9,014       Top route, sign-off
   19   top       routed       6        -11.8     -78.4       +15.3  0          0         12,477      Top route, sign-off
   20   top       detailed     6        stopped   stopped     n/a    0          about 500 n/a         Top route (stopped)
   21   lane      routed       6        +40.0     0           +19.0  0          0         9,050       Top route
   21   top       routed       6        +28.2     0           +15.5  0          0         12,254      Top route
   22   lane      routed       6        +20.4     0           +18.3  0          0         9,088       Top route, sign-off
   22   top       routed       6        -0.4      -0.4        +15.6  0          0         12,406      Top route, sign-off
   23   top       routed       6        +2.1      0           +15.6  0          0         12,411      Top route
   24   top       routed       6        +9.8      0           +15.3  0          0         12,519      Top route, sign-off
   25   top       detailed     6        stopped   stopped     n/a    0          about 320 n/a         Top route (stopped)
   26   top       routed       6        +9.9      0           +15.3  38         0         12,558      Top sign-off faults
   27   lane      routed       6        +20.4     0           +18.3  0          0         9,088       Top sign-off faults
   28   top       routed       6        +9.9      0           +15.3  38         0         12,558      Top sign-off faults
   29   top       routed       6        +28.9     0           +13.0  21         0         11,859      Top sign-off faults
   30   top       routed       6        +28.9     0           +13.0  21         0         11,859      Top sign-off faults, sign-off
   31   lane      routed       6        +20.4     0           +18.3  0          0         9,088       Top sign-off faults
   32   top       routed       6        +28.9     0           +13.0  21         0         11,862      Top sign-off faults
   33   lane      routed       6        +20.4     0           +18.3  0          0         9,088       Top closure
   33   top       routed       6        +5.0      0           +15.3  2          0         11,954      Top closure, sign-off
   34   top       routed       6        +12.3     0           +15.9  1          0         n/a         Top closure
   35   lane      routed       6        +20.4     0           +18.3  0          0         9,088       Top transition, sign-off
   35   top       routed       6        +12.3     0           +15.9  1          0         n/a         Top transition
   36   top       routed       6        +18.7     0           +15.9  0          0         11,762      Top transition, sign-off
   37   top       routed       6        +17.3     0           +15.9  0          0         n/a         Top transition
   38   top       detailed     6        stopped   stopped     n/a    n/a        1,216     n/a         Top transition (stopped)
   39   top       routed       6        +8.5      0           +15.9  0          0         11,762      Top transition, sign-off
   40   top       global route 6        -420.4    -17,879.1   +10.0  1          n/a       n/a         Second stepping (stopped)
   41   top       detailed     6        -265.4    -4,729.8    -6.2   16         0         n/a         Top transition (stopped)
   42   top       routed       6        +11.5     0           +12.6  0          0         n/a         Top transition
   43   top       routed       6        +13.4     0           +15.7  0          0         n/a         Top transition
   44   top       routed       6        +11.3     0           +15.8  0          0         11,785      Top transition, sign-off
   45   top       detailed     6        stopped   stopped     n/a    0          63,945    n/a         Top transition (stopped)
   46   top       routed       6        -8.8      -8.8        +15.8  2          0         n/a         Top transition (stopped)
   47   top       routed       6        +11.3     0           +15.8  0          0         n/a         Top transition
   48   top       routed       6        +11.3     0           +15.8  0          0         n/a         Top transition
   49   top       slew round   6        -71.0     -154.5      -12.1  n/a        7,203     n/a         Top transition (stopped)
   50   lane      routed       6        +42.2     0           +18.0  n/a        n/a       9,058       RTL change
   50   top       routed       6        +18.3     0           +15.9  n/a        n/a       11,910      RTL change
   51   lane      routed       6        +41.7     0           +18.0  n/a        n/a       9,397       RTL change
   51   top       detailed     6        stopped   stopped     n/a    420        521       n/a         RTL change (stopped)
   52   lane      routed       6        +46.9     0           +17.9  33         0         10,627      RTL change
   52   top       routed       6        +23.8     0           +15.3  309        8         11,994      RTL change
   53   top       routed       6        +10.4     0           +16.0  1          0         12,029      RTL change, band logic
   ==== ========= ============ ======== ========= =========== ====== ========== ========= =========== ==============================

Run 1 synthesized the RTL as it stood just before commit dcb2fcd, runs 2
to 4 ran at commits 734bdf9, 2f65109 and 6a9b226, and run 5 at commit
108fd03. Run 6 is the CI run of commit 286baff from a clean checkout,
after ``out_tlast`` was given a reset; the lane came out identical to run
5, and the top has 59,437 placed cells without taps. Runs 7 to 13 ran at commit 286baff and run 14
at commit 36c6d2f; they are recorded in ``lane_route.rst``, and the routed
figures of runs 13 and 14 are the sign-off's. From run 15 on, routed
figures are the layout flow's own on its extraction, after the post-route
repair where it ran, and area is cell area without fill and taps; the
sign-off's figures stand in ``top_route.rst`` and the README. Runs 15 to 25
are recorded in ``top_route.rst``, and runs 26 to 32 in
``top_signoff.rst``; from run 26 on, the overflow of a routed run is the
global route's last count of gcell edges short of tracks, which detailed
routing cleared, where earlier routed rows give 0 for a detailed route with
no violation. Run 28 ran the flow of commit a5b310f, and run 26 the same
without the widening of nets; run 29 added the hold option of commit
6670296 to it, and runs 30 and 31 ran the flow of commit 6670296. Run 32 is
run 30 from the post-route repair on, with the input hold allowance of
commit f28266d set on make's command line. Runs 33 and 34 are recorded in
``top_closure.rst``: run 33's lane is the lane rebuilt at commit 418c04a,
identical to run 22, and run 34 is run 33's top with narrower M7 straps
and wider slew nets on M7. Runs 35 to 37 are recorded in
``top_transition.rst``: run 35 is the build of commit e220826 from an
empty build folder, run 36 the top of commit a0e5200 with run 35's lane,
run 37 run 36 with a spacing rule in the slew round, and run 38 run
36 with a finer delay chain at the lanes' clock pins. Run 39 is the build
of commit 67e507e, run 36 with its lanes' delay chains trimmed on the
routed layout, also in ``top_transition.rst``. Run 40, run 39 from its
tree with a spacing rule on the nets over the lanes, is recorded in
``eco_b0.rst``. Runs 41 to 46, with alternate M7 tracks over the lanes
blocked, are recorded in ``top_transition.rst``: run 41 blocked them ahead
of global routing, runs 42 to 44 after it, and run 44 is the top of
commit a7e449a with run 35's lane; run 41's row gives the figures after
detailed routing, where it was stopped, and run 45's the detailed
router's last count. Runs 47 and 48, run 44 with a second slew round and
then with cut resistance in the round's extraction, are recorded in
``top_transition.rst`` too; neither was kept. Run 49, repeater rows in
the channels, stopped in its slew round and is recorded there as well; its
row gives the post-route repair's figures and the detailed router's first
count. ``clean_signoff.rst`` records the sign-off of runs 35 and 44
from a clean checkout. Runs 50 to 52, the layouts of the changed RTL at
commits c79d9fb, 3b76075 and 956c850, are recorded in ``rtl_change.rst``;
their overflow is that left by an incremental global route before
detailed routing, and n/a stands where the logs of a run were
overwritten by the next. Run 52's top DRC count is that of its slew
round, which left 8 violations after a clean detailed route. Run 53, run
52's lane with the top of commit ccb7173 (band logic in the north band),
is recorded there too; its overflow is the global route's last count. The other records are ``first_synthesis.rst``,
``top_placement.rst`` and ``cell_kinds.rst``.
