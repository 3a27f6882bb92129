# dunlin-ra

dunlin-ra is the receive rate-adaptation block for one 400G port of an
Ethernet gearbox, in ASAP7 at 1.0 GHz. Sixteen 64b/66b lanes arrive in four
quads on their own recovered clocks. Four copies of the lane partition
(`lane_quad`) find block and marker lock, check BIP and deskew each lane in its
own 128 x 64 register file. The engine partition (`ra_engine`) reads one
aligned column per core cycle, deletes or inserts idle columns to hold the
FIFO fill between two thresholds, strips alignment markers and reorders the
lanes through a 16 x 16 crossbar. The top level (`dunlin_ra`) decodes
configuration packets, keeps per-lane error counters and ties the partitions
together.

The design is described in doc/specification.rst (the plan, floorplan and
clocking) and doc/interface.rst (ports, packets and registers). The review of
the plan is doc/design_review.rst.

![dunlin_ra routed (run L4, commit e012a63)](runs/dunlin_ra_routed.png)

## Status

Each release is named by its commit and the release run that judged it.

| Release | Commit | Run record | Change from the last |
|---|---|---|---|
| 1.0 | 9b4ba8c | R4, runs/r4_release_signoff.rst | first release: every level of A0 and B0 signed off with the release bars |

Release 1.0 is the design of commit 9b4ba8c, built and judged by the
release run R4: one `SIGNOFF_RELEASE=1 make signoff` from a clean clone of
that commit, in which every level of both revisions passed `signoff run
--release` (SIGNOFF PASS), B0's pins passed the comparison with A0's, and
`make handoff` built and checked every view (doc/integration.rst). It
remains the release.

Main holds what release 1.0 lacks, the lane receive rules of IEEE 802.3
(records L1 and L3): control blocks take sync header 2'b01 and data blocks
2'b10 (Clause 49), BIP3 takes sync bit 0 into bit 3 and sync bit 1 into
bit 4 (Table 82-3), a lane whose marker spacing is lowered checks again
within one new spacing and 256 blocks, a lane number crosses into core_clk
only while rx_up is 1, a block-locked lane without marker lock by its
fourth marker position slips and hunts again (a link comes up within 14
spacings and 330 blocks on an idle link, specification 3.3), and a block's
class is marker exactly where its lane expected a marker in lock. Release
1.0's lanes find no marker of a standard transmitter, count BIP errors on
a clean link, wait up to 65,536 blocks after a lowered spacing, realign the
port on a frame ending that meets the complement rule, stay at a false
offset on an idle link, and realign on one bit error in a marker. The RTL
of main passes every test; its layout is not yet signed off at every level,
so main has no release.

### Layout of main

The last finished layout of each level, and its sign-off (`signoff run`,
whole run, not a release run):

| Level | Commit, run | Sign-off |
|---|---|---|
| lane_quad | 444f042, L8 | SIGNOFF PASS: setup +10.4 ps (SS), hold +7.2 ps (FF), port skew 9.7 ps |
| ra_engine (A0) | 444f042, L8 | SIGNOFF PASS: setup +20.7 ps (SS), hold +6.0 ps (FF), port skew 20.5 ps (SS) and 27.5 ps (FF), 0 of 2,391 port registers over |
| ra_engine (B0) | 9b731ed, sign-off of a clean checkout | FAIL on hold alone: -1.15 ps at FF (func and shift), q0_col_data[15] to u_input/u_register/g_lane[0].lane_data[15]$_DFF_P_/D, 10 of 17,697 endpoints; L8's B0 engine (444f042) was routed and through its ECO stage, not signed off, when its run stopped |
| dunlin_ra (A0) | 9b731ed, sign-off of a clean checkout | FAIL on slew alone: wire2802/A 329.4 ps at SS against 320 ps (func and shift) |
| dunlin_ra (B0) | 9b731ed, sign-off of a clean checkout | FAIL on slew (u_status_capture/err_count[33]$_DFF_P_/D 327.2 ps at SS) and on the levels check (the B0 engine's run) |

Record L8 (runs/l8_engines_boundary_names.rst) gives the figures. The
layout pictures runs/lane_quad_routed.png and runs/ra_engine_routed.png
are of L8 (commit 444f042); runs/ra_engine_b0_routed.png,
runs/dunlin_ra_routed.png and runs/dunlin_ra_b0_routed.png are of L4
(commit e012a63). No top
has been built on partitions of commit 1f4e475 or later, so the tops' ECO
stage (the slew swaps of commit 436f2a7) has not run on a top.

### What stays open

- Both tops: not signed off on the current partitions. At commit 9b731ed
  each failed slew at SS on one pin (figures above). The ECO stage now
  swaps the driver of each routed signal net whose slowest load is within
  5% of the limit at SS to a faster flavor where its hold slack allows,
  and reports, without mending, a net that a port or a partition drives or
  whose driver is already SLVT (flow/common/eco.tcl). Whether that covers
  wire2802 and err_count[33] is not measured.
- Layout time: one `make signoff` from an empty build folder does not end
  within a working session. In run L8 the engines' detailed routes took
  3 h 49 min (A0) and 4 h 27 min (B0) side by side (A0 pass 0: 42,578
  violations in 47 min, 15,228 of them M2 end-of-line keep-out; record L8), against 1 h 45 min and 2 h 8 min in L4.
  The tops follow the engines' views, so no top of a commit after 9b731ed
  has been built.
- The B0 engine: hold at FF -1.15 ps at commit 9b731ed (above), ten quad
  0 inputs that the Vt swaps could not slow. The ECO stage now plans a
  delay cell (HB1xp67, RVT) ahead of each register data pin whose hold
  slack stays under 3 ps and whose setup slack is at least 60 ps, places it
  with every other cell locked and routes the changed nets with every other
  net held (flow/common/eco_setup.tcl, commit 436f2a7); it has run on the
  lane partition and the A0 engine, where it found nothing to change, and
  not on a B0 engine. The sign-off of commit 9b731ed named no setup miss
  in the B0 engine; its setup figure is not recorded. L8's B0 engine
  routed with no violation, and after its ECO stage the flow read +3.89 ps
  of setup (SS, u_input/input_valid, no wire to buffer) and +4.59 ps of
  hold (FF), with no endpoint under 3 ps of hold and so no delay cell; it
  was in its final stage, not signed off, when the run stopped.
- The A0 top's router violation at the keep-out (L4: one clock leaf wire
  15 nm from the keep-out's M3 obstruction) has the row cut of commit
  bc48a43 in both revisions; the A0 top built so on L4's partitions gave
  SIGNOFF PASS (record L5). No full build has routed a top with it.
- Flat timing across the levels (own check, `make flat-timing`): on L5's A0
  top, func setup -11 ps at SS from u_quad3/u_status/am_lock_previous[2] to
  scan_out[30]; in L4, B0 -25 ps to scan_out[31]; the scan outputs are
  timed with an output delay in the functional mode, and the tops'
  sign-off on the partitions' views passes these paths. The chains now end
  on the flop nearest their scan output's pin (commit 38977c3; the quad's
  scan_out[6] and [7] 78 and 91 ps earlier, record Q1); no flat timing,
  scan shift or view probe (scripts/view_probe/) has run on a layout that
  holds it.
- core_clk skew between levels (specification 12.1, at most 30 ps at SS
  and FF): A0 39.2 ps at SS on L5's top, A0 30.5 / 30.1 ps and B0 38.2 /
  42.2 ps in L4, release 1.0 A0 41.6 / 31.0 ps and B0 41.8 / 33.9 ps
  (signoff/pending). The partitions' boundary registers stand on leaves of
  their own, padded towards the latest (flow/common/leaf_balance.tcl), and
  the top's taps of quads 0 and 1 hang on a return branch of trunk
  buffers; no top has been built on partitions of the current commit.
- The distance from each partition pin to its first cell (own check,
  bound 5 um, specification 10.5) passes on every final layout of L4
  (quad 1.6 um, A0 engine 3.5 um, B0 engine 3.8 um) and stays in
  signoff/pending until a release run shows it.
- The flow repairs, and the views are written, with every data input at
  150 ps for setup and 5 ps for hold; sign-off keeps BUFx4_ASAP7_75t_L on
  the data inputs through each mode's INPUT_DRIVER, since its constraint
  check wants a driving cell and no library cell drives a pin as slowly as
  150 ps. The views' input arcs are taken at a 25 ps edge, and their output
  tables fold the wire from a partition's output buffer to its pin into a
  lumped load; the top's reading of a slew behind such a buffer was up to
  96 ps below the flat design's (probe F6). The flat timing checks both
  across every pin; the top's sign-off alone does not.
- The boundary leaves' pads put the boundary registers 22 to 33 ps after
  the internal ones, which costs about 2,400 hold buffers in each engine
  (records T4 and T5).
- The register file has a typical-only view, so every figure on a path
  through it is an estimate.
- The testbench's workload, drain and skew runs fail at about 12 to 15 in
  800 seeds other than the bench's own (for example "drain gave 39
  transfers in 40 ready cycles"): their checks depend on the traffic that a
  seed draws; not mended. Coverage leaves a candidate lane's wrong or
  missing confirming marker unreached, so a spacing change on a candidate
  lane is not exercised (record L1).
- Mutants that survive, within the bars: the quad's two (a register
  file's write enable stuck at 1 and a header gate's clock inverted, run
  L8), argued equivalent in record M1 without a proof, and the engine's and
  top's survivors that the SBY proofs of `make prove-mutants` decide
  (record M1). The marker flag written without the
  lane's marker lock (at_marker alone) passes every bench run: a lane
  without marker lock flags the same columns, and the engine leaves RUN on
  the loss of lock before those columns are read; this was found by hand,
  not by the mutant draw.
- A configured marker spacing above the link's keeps marker lock, and the
  link's markers between the checked positions then reach the host as
  data. If such a write reaches a skewed link between one lane's marker
  and another's, the lanes stay one link period out of step and the port
  does not release until the spacing is written again (specification 3.3).
- A run in a clone with no lock folder beside it marks sign-off's lock
  check N/A (R4, L8); `signoff lock` in the project's checkout passes.
- The release run's partitions' sign-off runs follow one another on fewer
  cores (commit be17881), since five release runs side by side ran the
  machine out of memory in R4; that order has not run in full.
- The slew repair on the routed database (`make eco-slew-LEVEL`,
  flow/common/eco_slew.tcl, as of commit 72c8fb0) stays in the tree,
  outside `make signoff` and CI: its routing of 18 and more nets did not
  finish on L1's engines (record L2), and it writes its database after an
  extraction, which rewrites every wire (record L5).

The runs and their records are listed in runs/runs.rst; the records keep
how each figure came about.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it. Every figure on a path that
touches a register file rests on its typical-only view and is an estimate.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| lane_quad sign-off | SIGNOFF PASS, release bars | PASS (whole run): setup +10.4 ps (SS), hold +7.2 ps (FF), IR 0.253%, 0 router violations, clock slew 23.8 ps, port skew 9.7 ps, 20.13 mW; release 1.0: release PASS, setup +0.58 ps, hold +8.6 ps, 19.95 mW | 444f042, L8; 9b4ba8c, R4 |
| ra_engine sign-off (A0) | SIGNOFF PASS, release bars | PASS (whole run): setup +20.7 ps (SS), hold +6.0 ps (FF), IR 0.279%, 0 router violations, clock slew 31.6 ps, port skew 20.5 / 27.5 ps at SS / FF, 11.15 mW; release 1.0: release PASS, setup +5.7 ps, hold +3.4 ps, 11.12 mW | 444f042, L8; 9b4ba8c, R4 |
| ra_engine sign-off (B0) | SIGNOFF PASS, release bars | FAIL on hold alone: -1.15 ps at FF, 10 endpoints (9b731ed); L8's B0 engine routed, not signed off; release 1.0: release PASS, setup +3.1 ps, hold +2.5 ps, 11.33 mW | 9b731ed, sign-off of a clean checkout; 9b4ba8c, R4 |
| dunlin_ra sign-off (A0) | SIGNOFF PASS, release bars | FAIL on slew alone: wire2802/A 329.4 ps at SS against 320 ps; release 1.0: release PASS, setup +12.6 ps, hold +10.0 ps, 93.65 mW | 9b731ed, sign-off of a clean checkout; 9b4ba8c, R4 |
| dunlin_ra sign-off (B0) | SIGNOFF PASS, release bars | FAIL on slew (u_status_capture/err_count[33]$_DFF_P_/D 327.2 ps at SS) and levels; release 1.0: release PASS, setup +17.4 ps, hold +10.0 ps, 93.84 mW | 9b731ed, sign-off of a clean checkout; 9b4ba8c, R4 |
| top static IR drop | at most 2.5% | 1.767% in A0 and 1.768% in B0 (L4); 1.754% in both (R4) | e012a63, L4 |
| core_clk latency, top registers' mean (SS / TT / FF) | 520 ps at SS | A0 475.2 / 365.1 / 300.9 ps, B0 459.5 / 352.9 / 290.8 ps | 9b4ba8c, R4 hand-off |
| flat timing across the levels (A0) | clean | FAIL: func setup -11 ps at SS (u_quad3/u_status/am_lock_previous[2] to scan_out[30]), hold +6 ps (FF) (L5); shift setup +115 ps, hold +6 ps (L4); release 1.0: PASS | bc48a43, L5; e012a63, L4; 9b4ba8c, R4 |
| flat timing across the levels (B0) | clean | FAIL: func setup -25 ps at SS (u_quad3 scan output to scan_out[31]), hold +1 ps (FF); shift setup +117 ps, hold +1 ps; release 1.0: PASS | e012a63, L4; 9b4ba8c, R4 |
| slew at every pin of the flat design | at most 320 ps | 0 pins over in A0 and B0, func and shift, SS and FF | e012a63, L4 |
| core_clk skew between levels | at most 30 ps | FAIL, pending: A0 39.2 ps at SS (L5); A0 30.5 / 30.1 ps, B0 38.2 / 42.2 ps at SS / FF (L4); release 1.0: A0 41.6 / 31.0 ps, B0 41.8 / 33.9 ps | bc48a43, L5; e012a63, L4; 9b4ba8c, R4 |
| memory power, each register file | at least 2 mW | 4 instances, 15.56 mW in all, 3.88 to 3.90 mW each | e012a63, L4, own memory power check |
| lane_quad utilization at placement | 53 +/- 2% | 53.7% (57.4% final, L8) | 9626975, L3; 444f042, L8 |
| ra_engine utilization at placement | 50 +/- 2% | 50.6% | e012a63, L4 |
| B0 engine utilization at placement | at most 54% | 53.0% | e012a63, L4 |
| B0 top outline and pins | 420 x 141 um, pins as A0 | abstract 420 x 141 um; west 128, south 1,056 and east 70 pins identical to A0's, north 1,059 in the same order | 9b4ba8c, R4 |
| partition pin to its first cell | at most 5 um (specification 10.5) | pending (no release run): quad 1.6 um, A0 engine 3.5 um, B0 engine 3.8 um, final | e012a63, L4 |
| SLVT share of cells | at most 28% | 24.3% quad, 18.9% A0 engine, 18.7% B0 engine, 18.4% A0 top, 18.4% B0 top | e012a63, L4, own Vt check |
| read-to-output latency | at most 8 cycles at LOOKAHEAD 1 | 5 cycles | 9b4ba8c, R4, own latency check |
| bench_column_rate | at least 1.0 | 1.0 | 444f042, L8 |
| coverage, lines / branches | 90% / 90% | quad 100% / 99.1% (L8); engine 98.8% / 98.7%, top 99.7% / 98.9% (L4) | 444f042, L8; e012a63, L4 |
| mutants caught, all / control | 85% / 70% | quad 93.3% / 100% (L8); engines 96.7% / 90.0% (L4); top 93.3% / 100% on the relock bench (record L4) | 444f042, L8; e012a63, L4 |

Mutants that survive are listed in records R4 and M1, with the test, proof
or argument that answers each (runs/m1_mutants.rst).

## Building

`make place-lane_quad place-ra_engine` builds the partitions from the RTL
through detailed placement in build/ (OpenROAD-flow-scripts, six and eight
threads), and `make abstracts place-dunlin_ra` the top on their views. Other
targets: `bench-LEVEL` and `mutants-LEVEL` (sign-off's function checks),
`early-LEVEL` (sign-off's constraint checks before routing),
`check-targets-LEVEL` (floorplan and scan targets), `own-checks` (scan shift
through every chain, four-state reset, latency, Vt mix and the distance
from each partition pin to its first cell),
`check-memory-power`, `flat-timing` and `clock-table` (core_clk latency by
tap). Each own check has a `-bad` target that shows it failing on a bad
input. `eco-LEVEL` is the ECO stage on a routed database, between
`route-LEVEL` and `final-LEVEL`, where Vt swaps bring the SLVT share down
to 26% where setup slack allows and then take the last setup and hold
misses (flow/common/eco.tcl). In a partition, a setup miss that the swaps
leave (slack under 5 ps) then gets a buffer halfway along its path's
longest wire, where that wire takes over 30 ps, and only the changed nets
are routed, with every other net held (flow/common/eco_setup.tcl plans on
the extracted database, eco_setup_apply.tcl places, eco_slew_route.tcl
routes); on the lane partition and the A0 engine it finds nothing to do.
`eco-slew-LEVEL` buffers the nets whose routed slew is over 90% of the
libraries' limit and routes them the same way (flow/common/eco_slew.tcl);
its routing of 18 and more nets did not finish on the engines (record L2),
and it writes its database after an extraction, which rewrites every wire
(record L5), so it is not part of the ECO stage or of `make signoff`. And `views-LEVEL` writes a partition's views
and boundary latency for the top. Revision B0 has the same targets with a
`b0-` prefix (`b0-final-ra_engine`, `b0-final-dunlin_ra`, `b0-signoff-LEVEL`,
`b0-flat-timing`, and `b0-own-checks`, the scan shift through every chain and
the Vt mix of the B0 engine and top), and `check-pins-b0` compares the B0 pins
with A0's.
`make signoff` builds both revisions from a clean checkout to GDS, runs the
sign-off command at every level and every own check on the final layouts,
and lists what fails. It runs the quad and both engines side by side, and
each top once its partitions' views exist: in the release run R4 it took
4 h 54 min on 15 cores with the release runs, the engines' layouts 2 h 51 min
and 3 h 5 min side by side (detailed routes at about 19 GB each). In run L8
the A0 engine's layout alone took 5 h 19 min (detailed route 3 h 49 min),
so the whole run takes longer than a working session (record L8).

`make handoff` writes the views for the chip's top-level owner into
build/handoff: for each revision the GDS, LEF abstract, Liberty and SPEF at
SS, TT and FF, the netlist, the SDC of the func and shift modes and the pin
order of each edge, and the lane partition's LEF, Liberty and GDS. Nothing of
it is committed. doc/integration.rst says what each file is and how to use
it.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts.

## Tests

The test command, also run by CI:

    make ci
