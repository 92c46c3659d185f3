<!-- ======================================================================
     README.md
     Zstandard frame assembler, status and use
     ====================================================================== -->

# Zstandard frame assembler

The frame assembler turns the match-finder cluster's literals, sequences
and Huffman code lengths into Zstandard frames (RFC 8878). Each lane codes
one 4 KB block: four Huffman streams with a jump table at four literals a
cycle, and the sequences through three FSE state machines on the
predefined distributions at one sequence a cycle. The top broadcasts the
512-bit ingress stream to the lanes, drains them in block order through a
byte aligner onto a 512-bit egress stream, writes frame and block headers,
appends the checksum and reports each frame's content size on a patch
channel. It is built in ASAP7 at 1.0 GHz as six hardened lanes and a top.

![Routed top of run 44: two rows of three lanes, the spine between them and the port band along the north edge](doc/images/zfa_top_routed_small.png)

The design is **not signed off**. It is signed off only where every
level of both steppings gives SIGNOFF PASS in one `make signoff` from a
clean checkout. One such run, in a clean clone of commit c5f7a5a, gave
SIGNOFF PASS on both levels of the first stepping and SIGNOFF OPEN on
both levels of the second, and ended with exit 2 after 4 h 29 min
([runs/clean_signoff.rst](runs/clean_signoff.rst), section 3). The state
of each level is as follows.

- **First stepping (A0), both levels**: SIGNOFF PASS from a clean
  checkout. `make signoff` in a clean clone of commit c5f7a5a with an
  empty build folder rebuilt both levels to GDS, gave SIGNOFF PASS on the
  lane (29 checks) and on the top (30 checks, the levels check reading
  that lane's report), and passed flat timing in both modes at both
  corners and the fourteen target checks. `make signoff-a0` alone had
  done the same in a clean clone of 3451aad. The top's checks
  include equivalence to the RTL, gate simulation, LVS, DRC (no judged
  rule broken), routing, crossings, the power grid, static IR drop (1.47%
  on VDD and 1.50% on VSS against 2.0%), electrical limits (worst data pin
  113.9 ps against 160 ps) and slack in both modes at every corner (setup
  +16.2 ps at SS, hold +13.4 ps at FF). The lane is run 35's build and the
  top run 44's, with the figures recorded for them in
  [runs/signoff.csv](runs/signoff.csv); a second build from another empty
  folder gave the same files.
- **Lane, second stepping (B0)**: the B0 round found nothing to repair
  (hold +11.7 ps with 10 ps of uncertainty, worst data pin 98.2 ps) and
  left the A0 layout unchanged. The B0 netlist is proved equal to A0's,
  and the change-limit check passes. Its whole sign-off is SIGNOFF OPEN:
  28 checks pass under the B0 limits, and the frozen and goals checks
  stop because the layout equals its start, which is listed as a fault
  of the sign-off tool in [signoff/pending](signoff/pending).
- **Top, second stepping (B0)**: SIGNOFF OPEN on the levels check alone.
  The B0 round on run 44 resized one driver. In `make signoff` from a
  clean clone of c5f7a5a its whole sign-off passed 30 checks, among them
  frozen (trees, pins, outline and upper grid kept), the change goals,
  electrical (worst data pin 109.873 ps against 110 ps; A0 113.9 ps with
  2 pins over) and slack at all corners (hold +8.4 ps at 10 ps of
  uncertainty), and its levels check stops on the B0 lane's OPEN report.
  Flat timing of both B0 levels, the B0 change limits and the B0-to-A0
  proofs passed in the same run
  ([runs/clean_signoff.rst](runs/clean_signoff.rst), section 3).

Flat timing of both A0 levels passes both modes at both corners without
an allowance, and in run 44 the lanes' registers are clocked within 5.5 ps
of the top's at both corners. Since run 42 every other M7 track over the
lanes is blocked after global routing, which cut the coupling of the long
nets from the port band to the spine: the A0 top's pins over the second
stepping's 110 ps fell from 15 (worst 139.0 ps, run 39) to 2 (worst
113.9 ps, run 44). Those two are the one target of the project's own that
A0 still misses. Every open item stands in
[signoff/pending](signoff/pending) with its figure and cause. CI passed
all 17 steps at commit e6afea3 from a clean clone with an empty HOME, in
555 s.

## Targets and results

Figures come from one `make signoff` in a clean clone of commit c5f7a5a
([runs/clean_signoff.rst](runs/clean_signoff.rst), section 3). It
rebuilt run 35's lane and run 44's top and signed both off whole, ran
flat timing and the target checks (`make flat-timing`, `make targets`) on
them, then built both B0 levels by the B0 rounds, signed them off whole
and ran their flat timing, change limits and proofs. B0 figures that the
sign-off does not give come from the B0 rounds' own reports on OpenRCX's
extraction, which the sign-off also uses. Commits after c5f7a5a change
make files, records and documents, and the B0 levels rebuilt by the
changed make files are identical to the run's. Run numbers refer to
[runs/runs.rst](runs/runs.rst).

| Target | Required | A0 measured | B0 measured | Status |
|---|---|---|---|---|
| Setup, 1.0 GHz | met at SS with 30 ps uncertainty and 5% OCV | lane +24.3 ps; top +16.2 ps; flat +11.6 ps | lane +24.3 ps; top +16.2 ps (sign-off, recorded); flat +11.6 ps | met |
| Hold | met at FF with 5 ps uncertainty (A0) and 10 ps (B0) | lane +16.7 ps; top +13.4 ps; flat +6.1 ps | lane +11.7 ps; top +8.4 ps (sign-off, recorded); flat +1.1 ps | met |
| Max transition | A0 160 ps data, 80 ps clock; B0 110 ps data | lane 98.1 ps; top 113.9 ps at SS, under 160 ps | lane 98.1 ps; top 109.873 ps at SS, no pin over 110 ps (B0 top's whole sign-off, electrical check, clean clone of c5f7a5a) | met |
| Transition at the B0 value in A0 | no data pin over 110 ps | lane none; top 2 pins, worst 113.9 ps (sign-off and OpenRCX, run 44) | | open |
| Level balance | lanes' registers within about 10 ps of the top's | -5.5 to +1.9 ps at SS, -0.1 to +4.3 ps at FF (run 44) | unchanged | met |
| Throughput | 8 bytes of content a cycle a lane | 8.56 (sustained workload, 51.3 B/cycle at six lanes); 9.29 with incompressible literals | same RTL | met in simulation |
| Lanes | 6 to 8, nearest 190,000 placed cells | 6 | 6 | chosen from the first synthesis |
| Placed cells | planned size 274,345, the first synthesis at six lanes (6 x 40,835 + 29,335), a corrected estimate and not a sign-off item | 457,193 without fill and taps (6 x 62,398 + 82,805) | same | over the estimate |
| SRAMs | 80 as planned at eight lanes | 60 (ten a lane) | 60 | follows from six lanes |
| SLVT share | at most 28% of cells | lane 2.0%, top 13.0%, all 4.0% | | met |
| Hold buffers | under 8% of cell area | lane 4.74%, top 5.07%, all 4.80% | | met |
| Lane utilization | 53% | 53.0% at the floorplan, 55.3% placed, 58.5% routed | | met |
| Lane channels | at most 12 um | 10.4 um | | met |
| Outlines | 2:1, lane at most 32,500 um2, top at most 310,000 um2 | lane 254.4 x 127.4 um (1.997:1, 32,427 um2), top 786.3 x 393.1 um (2.000:1, 309,124 um2) | unchanged | met |
| Routing layers | lane M1-M6, top M1-M7, power M8-M9 | as required; no router violation | as required | met |
| Static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.75%; top 1.47% (VDD, 10.3 mV) and 1.50% (VSS, 10.5 mV), fed at 16 um bumps on a 40 um checkerboard | unchanged grid | met |
| Power | reported | lane 68.2 mW at TT on the workload; top 447.0 mW with its six lanes (run 44) | | reported |
| DRC and LVS | no class of error beyond a stock block's | lane clean; top LVS clean, DRC with no judged rule broken on 632 of 3,160 windows | | met |
| Scan chains | at most 1,000 flip-flops | 747 (lane), 947 (top), each shifted in simulation | unchanged | met |
| Coverage | 90% of lines and branches | lane 98.6% and 95.5%, top 98.4% and 96.5% | same RTL | met |
| Mutants | 85% of all, 70% of control | lane 27 of 30 and 14 of 20; top 28 of 30 and 17 of 20 | same RTL | met |
| B0 change limits | at most 5% of instances changed, no move over 10 um | | lane 0 cells; top 1 of 82,811 (0.00%), no move | met |
| Sign-off | SIGNOFF PASS at every level, both steppings | lane SIGNOFF PASS (29 checks); top SIGNOFF PASS (30 checks), in one `make signoff` from a clean clone of c5f7a5a | lane SIGNOFF OPEN (frozen and goals, tool rows); top SIGNOFF OPEN (levels, reading the lane's report; 30 checks passed), in the same run | open |

Figures that rest on the memories' abstract views, which have a
typical-corner Liberty only, are estimates.

## Known weaknesses

- The first stepping's slew round at the top (`flow/slew.tcl`) repairs on
  an OpenRCX extraction that gives the cut layers no resistance, where the
  sign-off's extraction and the B0 round's give them the platform's
  values. On run 44's final wires it read the worst load 4.6 ps under
  the sign-off (109.3 against 113.9 ps). Run 48 corrected it and ended with a worse
  pin (117.3 ps), so the flow keeps run 44's extraction
  ([runs/top_transition.rst](runs/top_transition.rst), section 11).
- Rerouting a crossing net in the channels between the north lanes puts it
  back on M5 wherever its global route's column has no free M7 track, so
  the slew rounds cannot be relied on to lower those loads.

## RTL freeze

The RTL is frozen at commit e77c08c, the last commit that changed
`rtl/`. Every netlist above was synthesized from it, coverage of both
levels is in CI, and every surviving mutant of the lane's draw is answered
in [tests/mutants.rst](tests/mutants.rst). From here on an RTL change
needs a reason from a report, a review or a failing test. The outlines at
RTL freeze are part of the locked limits that sign-off checks.

## Layout

The lane is 254.4 x 127.4 um. Its six 256x128 SRAMs stand in two groups at
the west and east ends with their pins facing the logic, the four code
tables in the middle, and the stream ports with their registers in a band
along the north edge. The top is 786.3 x 393.1 um, with the lanes in two
rows of three, the spine between them and the port band along the north
edge. The pictures show the routed levels without the supply rails and
the top's M8 and M9 mesh.

![Routed lane of run 35](doc/images/zfa_lane_routed.png)

## Use

The tests of every landing run with

    .ci/run

which installs the Python packages and the `zstd` command, then runs
`make ci`: the lock comparison with the test of the sign-off verdict
on logs of known outcome, the model tests, the bench with coverage,
the mutants, both levels' flow through placement (the lane routed, since
the top is placed against its routed views), each placed netlist's proof
of equivalence to the RTL, the early sign-off of both levels and the
floorplan and scan target checks. At commit e6afea3 it passed all 17
steps from a clean clone with an empty HOME in 555 s.

- `make layout` builds both levels of the first stepping (A0) to GDS in
  `build/`, each stage again only when the content of one of its inputs
  changed. From an empty build folder it took 24 minutes on 8 cores and
  gave run 35's lane and run 44's top byte for byte; in a clean clone of
  commit c5f7a5a on a newer machine of 15 cores, with CI beside it, it
  took 10 minutes.
- `make b0` builds the second stepping (B0) of both levels from the A0
  layouts by the ECO scripts in `eco/` (7 minutes after `make layout` on
  the newer machine; the B0 top came out as in the records).
- `make signoff` builds both steppings and signs off all four levels with
  the machine's `signoff` command, the lane ahead of its top, then runs
  the project's own checks: flat timing and the target checks for each
  stepping, the B0 change limits and the proofs of each B0 netlist against
  A0's. Each level's output goes to `build/signoff-logs`, and a level
  counts as passed only on exit 0 and a last line of SIGNOFF PASS, since
  `signoff` exits 0 on SIGNOFF OPEN too; every step runs, and the target
  fails if any level or check did. `make signoff-a0` and `make signoff-b0`
  take one stepping. On a 15-core machine with 47 GB a whole
  `make signoff` from a clean clone took 4 h 29 min with a peak of
  34.0 GB in one process, of which each top's sign-off took about 1 h
  40 min, so two of them cannot run side by side there.
- `make handoff` gathers each stepping's GDS, LEF, Liberty at three
  corners, netlists, SPEF and constraints in `build/handoff`; after
  `make signoff` in the clean clone of c5f7a5a it wrote both steppings'
  views in 68 s.
- `make pictures` draws the routed levels into `doc/images`.

The machine's `signoff` command is the project's sign-off and must be
installed. The tools that synthesize, lay out, simulate and prove
equivalence, and the steps that each one runs, are listed in
[tools/README.rst](tools/README.rst).

## Release

No release has been made. Release 1.0 needs SIGNOFF PASS on all four
configurations in one `make signoff` from a clean checkout. In such a run
at c5f7a5a the first stepping's two levels passed, the second stepping's
lane stopped on the sign-off tool's
frozen and goals checks, and so the second stepping's top, whose levels
check reads that lane's report, cannot pass either.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, which is the specification
- [doc/interface.rst](doc/interface.rst): ports, beats, frames and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review's findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): layout runs and their records; [runs/signoff.csv](runs/signoff.csv) holds the recorded sign-off figures
- [checks/README.rst](checks/README.rst): the flat timing and target checks
