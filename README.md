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

![Routed top of run 53: two rows of three lanes, the spine between them and the port band along the north edge](doc/images/zfa_top_routed_small.png)

The design is **not signed off**. It is signed off only where every
level of both steppings gives SIGNOFF PASS in one `make signoff` from a
clean checkout. The RTL changed at commit 956c850 to mend five faults at
the ports and in the drain (a descriptor check without its L + 3S term,
stale bytes in a block that ends early, a short `rst_n` pulse that let a
beat in, raw copies that held up the sequence coder, and a drain that
sent each header as a chunk of its own), and `make signoff` also shifts
every chain of the final netlists and counts hold cells by master. One
whole `make signoff` in a clean clone of commit af70349 rebuilt run 53
byte for byte, gave SIGNOFF PASS on both levels of the first stepping
and SIGNOFF OPEN on both of the second
([runs/clean_signoff.rst](runs/clean_signoff.rst), section 4). The state
is as follows.

- **First stepping (A0), run 53**: SIGNOFF PASS at both levels, the
  lane with 29 checks passed and the top with 30, LVS and DRC among them.
  Flat timing, the fifteen target lines and the shift of every chain of
  both final netlists passed in the same run.
- **Second stepping (B0), run 53**: `make b0` left the lane unchanged and
  resized 3 drivers of the top. The B0 lane gave SIGNOFF OPEN with 27
  checks passed, open on the sign-off tool's frozen and goals checks,
  which stop on a layout equal to its start (tool rows in
  [signoff/pending](signoff/pending), tried again in this run), and on
  its record. The B0 top gave SIGNOFF OPEN with 29 checks passed, LVS,
  DRC and the frozen check among them (worst data pin 104.1 ps against
  110 ps), open on its levels check, which reads the B0 lane's OPEN
  report, and on its record. Both records held the earlier layout's
  figures, listed as pending, and now hold this run's.
- **Outlines**: the lane is 263.7 x 131.8 um (34,743 um2) and the top
  813.7 x 406.8 um (331,031 um2), both 2:1, within the outlines locked
  for the RTL of 956c850 (at most 34,800 and 332,000 um2).

Every open item stands in [signoff/pending](signoff/pending) with its
figure and cause. CI passed all 17 steps at commit 00acb04 from a clean
clone with an empty HOME, in 594 s.

## Targets and results

The figures come from the whole `make signoff` in the clean clone of
af70349: the four levels' sign-offs and the project's checks that follow
each stepping there. Figures that the sign-off does not give come from
the B0 rounds' own reports on OpenRCX's extraction, which the sign-off
also uses. Run numbers refer to [runs/runs.rst](runs/runs.rst).

| Target | Required | A0, run 53 | B0, run 53 | Status |
|---|---|---|---|---|
| Setup, 1.0 GHz | met at SS with 30 ps uncertainty and 5% OCV | lane +45.0 ps, top +20.2 ps; flat +27.8 ps | lane +45.0 ps, top +20.2 ps | met |
| Hold | met at FF with 5 ps uncertainty (A0) and 10 ps (B0) | lane +17.4 ps, top +9.9 ps; flat +7.8 ps | lane +12.4 ps, top +4.9 ps | met |
| Max transition | A0 160 ps data, 80 ps clock; B0 110 ps data | lane 99.3 ps, top 104.8 ps at `rebuffer58721/A`, at SS | lane 99.3 ps, top 104.1 ps at `rebuffer11215/A`, no pin over 110 ps | met |
| Transition at the B0 value in A0 | no data pin over 110 ps | none (worst 104.8 ps) | | met |
| Level balance | lanes' registers within 10 ps of the top's | -5.8 to +3.3 ps | trees unchanged | met |
| Throughput | 8 bytes of content a cycle a lane | 8.70 (52.2 B/cycle at six lanes, workload run); 9.97 incompressible (59.8); at eight lanes 64.3 and 59.9 B/cycle (`tests/run_lanes.sh`, specification, section 10.2) | same RTL | met in simulation |
| Block time | max(L/4, S) + 64 cycles, raw max(L/32, S) + 64 | every shape of the `lone` run's block-time check within its bound | same RTL | met in simulation |
| Drain | D = ceil(B/32) + 1 | every timed frame of the `stall` run's drain check at its bound | same RTL | met in simulation |
| Lanes | 6 to 8, nearest 190,000 placed cells | 6 | 6 | chosen from the first synthesis |
| Placed cells | planned size 274,345, a corrected estimate and not a sign-off item | 6 x 59,335 + 60,413 = 416,423 at placement, without taps | same | over the estimate |
| SRAMs | 80 as planned at eight lanes | 60 (ten a lane) | 60 | follows from six lanes |
| SLVT share | at most 28% of cells | lane 1.6%, top 10.3%, all 3.0% | | met |
| Hold buffers | under 8% of cell area, counted by master | lane 5.99%, top 7.04%, all 6.16% | | met, top close to the limit |
| Lane utilization | 53% | 53.0% at the floorplan, 55.2% placed, 59.1% routed | unchanged | met |
| Lane channels | at most 12 um | 10.2 um | unchanged | met |
| Outlines | 2:1, lane at most 34,800 um2, top at most 332,000 um2 | lane 263.7 x 131.8 um (34,743 um2), top 813.7 x 406.8 um (331,031 um2) | unchanged | met |
| Routing layers | lane M1-M6, top M1-M7, power M8-M9 | as required; no router violation | as required | met |
| Static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.57%; top 1.49% (VDD) and 1.38% (VSS), fed at 16 um bumps on a 40 um checkerboard | lane 0.57%; top 1.49% (VDD) and 1.38% (VSS) | met |
| Power | reported | lane 70.0 mW at TT on the workload; top 457.7 mW with its six lanes | lane 70.0 mW, top 457.7 mW | reported |
| DRC and LVS | no class of error beyond a stock block's | both levels clean, no router violation left | both levels clean (LVS 0 shorts, 0 opens at the top) | met |
| Scan chains | at most 1,000 flip-flops, shifted on the final netlists | 831 (lane), 947 (top); every chain of both final netlists shifted | every chain of both B0 netlists shifted | met |
| Coverage | 90% of lines and branches | lane 98.9% and 96.1%, top 98.7% and 97.0% | same RTL | met |
| Mutants | 85% of all, 70% of control | lane 26 of 30 and 14 of 20; top 28 of 30 and 19 of 20 | same RTL | met |
| B0 change limits | at most 5% of instances changed, no move over 10 um | | lane 0 cells; top 3 of 83,671 resized, no move (sign-off's frozen check) | met at the top; the lane's checks stop, `make b0-check-lane` stands in |
| Sign-off | SIGNOFF PASS at every level, both steppings | lane SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks) | lane SIGNOFF OPEN (frozen, goals: tool rows; record), top SIGNOFF OPEN (levels; record) | open |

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
- Between the fall of `rst_n` and the core's reset the top's units still
  see the ungated handshakes, so they can take or pop a beat or a report
  that never crossed the pins. The core's reset clears it two edges
  later. No register read shows it: a read served before the core's
  reset acts returns what crossed the pins, since a popped frame reaches
  the frame count only after that read has taken its data. The
  testbench has no test of this window.
- The reference model codes a compressed block that ends within its code
  lengths as compressed with empty codes, where the RTL codes it raw as
  the interface specification, section 3.1, states. No committed case
  holds such a block, and the bench checks the RTL's behaviour.
- The drain check's bound is exact at ceil(B/32) + 2 cycles a one-block
  frame with an allowance where the checksum piece crosses a beat, and a
  block drained as soon as it finishes coding can take one or two cycles
  more than D, as the specification, section 10.1, states.
- The lane's mutant draw passes its control bar exactly (14 of 20, 70%).
  Eight survivors act only where no port can show them
  (`tests/mutants.rst`, section 3), and the `row_kept` mutant is caught
  by four egress beats of the `filler` case alone.
- At eight lanes the workload meets 64 bytes a cycle by 0.3, and the
  incompressible case gives 59.9 bytes a cycle, 7.5 a lane, without the
  second drain path, which is not built.

## RTL freeze

The RTL was frozen at commit e77c08c and changed at commit 956c850 for
the five faults named above, each with a check in the bench that failed
before its mend. It is frozen again at 956c850; runs 52 and 53 were synthesized
from it. From here on an RTL change needs a reason from a report, a
review or a failing test. The outlines at RTL freeze are part of the
locked limits that sign-off checks.

## Layout

In run 53 the lane is 263.7 x 131.8 um, within its locked outline. Its six
256x128 SRAMs stand in two groups at the west and east ends with their
pins facing the logic, the four code tables in the middle, and the stream
ports with their registers in a band along the north edge. The top is
813.7 x 406.8 um, with the lanes in two rows of three, the spine between
them and the port band along the north edge, which holds the stream
registers with the muxes, inverters and buffers that serve only them. The pictures show the routed
levels without the supply rails and the top's M8 and M9 mesh.

![Routed lane of runs 52 and 53](doc/images/zfa_lane_routed.png)

## Use

The tests of every landing run with

    .ci/run

which installs the Python packages and the `zstd` command, then runs
`make ci`: the lock comparison with the test of the sign-off verdict
on logs of known outcome, the model tests, the bench with coverage,
the mutants, both levels' flow through placement (the lane routed, since
the top is placed against its routed views), each placed netlist's proof
of equivalence to the RTL, the early sign-off of both levels and the
floorplan and scan target checks. At commit a42d465 it passed all 17
steps from a clean clone with an empty HOME in 562 s.

- `make layout` builds both levels of the first stepping (A0) to GDS in
  `build/`, each stage again only when the content of one of its inputs
  changed. From an empty build folder in a clean clone of commit af70349,
  on a machine of 15 cores and 47 GB, it took 14 minutes and gave run
  53's layouts byte for byte.
- `make b0` builds the second stepping (B0) of both levels from the A0
  layouts by the ECO scripts in `eco/` (10 minutes after `make layout` in
  the same clone, with the B0 top's DEF and netlist of the records).
- `make signoff` builds both steppings and signs off all four levels with
  the machine's `signoff` command, the lane ahead of its top, then runs
  the project's own checks: flat timing and the target checks for each
  stepping, the B0 change limits and the proofs of each B0 netlist against
  A0's, and a scan shift through every chain of each final netlist
  (`make scan-final-a0`, `make scan-final-b0`, with `make scan-final-bad`
  on two broken copies). Each level's output goes to `build/signoff-logs`, and a level
  counts as passed only on exit 0 and a last line of SIGNOFF PASS, since
  `signoff` exits 0 on SIGNOFF OPEN too; every step runs, and the target
  fails if any level or check did. `make signoff-a0` and `make signoff-b0`
  take one stepping. On a 15-core machine with 47 GB a whole
  `make signoff` from a clean clone of af70349 took 6 h 1 min with a
  peak of 31.4 GB in one process, of which each top's sign-off took
  2 h 4 min to 2 h 26 min, so two of them cannot run side by side there.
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
at af70349 the first stepping's two levels passed, the second stepping's
lane stopped on the sign-off tool's frozen and goals checks, which cannot
pass a level that its B0 round left unchanged, and so the second
stepping's top, whose levels check reads that lane's report, cannot pass
either.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, which is the specification
- [doc/interface.rst](doc/interface.rst): ports, beats, frames and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review's findings and the tests that cover them
- [runs/runs.rst](runs/runs.rst): layout runs and their records; [runs/signoff.csv](runs/signoff.csv) holds the recorded sign-off figures
- [checks/README.rst](checks/README.rst): the flat timing and target checks
