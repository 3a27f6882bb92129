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
The table below lists them.

| Release | Commit | Run record | Change from the last |
|---|---|---|---|
| 1.0 | 9b4ba8c | R4, runs/r4_release_signoff.rst | first release: every level of A0 and B0 signed off with the release bars |

Release 1.0 is the design of commit 9b4ba8c, built and judged by the
release run R4 (runs/r4_release_signoff.rst): one `SIGNOFF_RELEASE=1 make
signoff` from a clean clone of that commit. The partitions passed a whole
sign-off run that recorded their figures, the tops recorded theirs without
the decks, and then every level passed `signoff run --release` (SIGNOFF
PASS): lane_quad, ra_engine and dunlin_ra for A0, ra_engine and dunlin_ra
for B0, with lane_quad shared. The A0 top's release run was run again
alone in the same clone after the memory limit stopped the first. B0 takes the very lane partition views and GDS that
A0 takes, its pins pass the comparison with A0's, and `make handoff` built
and checked every view of both revisions and of the lane partition
(doc/integration.rst).

Main also holds the lane partition's receive rules mended to IEEE 802.3
(record L1, commits 9f4604a and 86f1653): control blocks take sync header
2'b01 and data blocks 2'b10 (Clause 49), BIP3 takes sync bit 0 into bit 3
and sync bit 1 into bit 4 (Table 82-3), a lane whose marker spacing is
lowered below its count checks again within one new spacing and 256
blocks, and a lane number crosses into core_clk only while rx_up is 1.
Since record L3 (commits 8efa467 and 9626975), a block-locked lane that
has not gained marker lock by its fourth marker position slips and hunts
again, so a link comes up within the bound of specification 3.3 (14
spacings and 330 blocks on an idle link), and a block's class is marker
exactly where its lane expected a marker in lock, so a marker with a bit
error is stripped without a realignment and a look-alike elsewhere passes
as data. Release 1.0 has none of these rules: its lanes find no marker of
a standard transmitter, count BIP errors on a clean link, wait up to
65,536 blocks after a lowered spacing, realign the port on a frame ending
that meets the complement rule, stay at a false offset on an idle link,
and realign on one bit error in a marker.

What stays open:

- Sign-off of commit 9b731ed from a clean checkout (`make signoff`) failed
  four levels on items outside the pending list: the A0 engine's port
  skew (68.6 ps at SS against 50 ps, u_align/lane_num[38], 77 of 2,391
  port registers over), the B0 engine's hold at FF (-1.15 ps,
  q0_col_data[15] to u_input/u_register/g_lane[0].lane_data[15], 10
  endpoints), and slew at SS on one pin of each top (A0 wire2802/A
  329.4 ps, B0 u_status_capture/err_count[33] D 327.2 ps, against
  320 ps). Record L6 gives the causes and the mends: a boundary register
  on a clock net that feeds leaf buffers now gets a leaf of its own, and
  overshooting pads are removed (commit 1f4e475; the A0 engine's port
  registers at the tree within +27.1 ps at SS and +30.1 ps at FF of the
  mean, from +57.1 ps); the ECO stage adds delay cells on the routed
  hold misses and swaps the drivers of routed nets within 5% of the slew
  limit to a faster flavor (commit 436f2a7). In L6 the lane partition
  passes sign-off with these commits (SIGNOFF PASS, setup +7.79 ps, hold
  +8.74 ps, 20.10 mW). L6's engines were still in
  detailed routing when its session ended, so no engine or top has been
  signed off on these commits, the ECO stage's new steps have run only on
  the quad (where they found nothing to change), and the four misses
  stand as measured on commit 9b731ed.
- No release of main. Run L4 (record L4, one `make signoff` of commit
  e012a63 in an empty build folder, not a release run) built every level
  of both revisions on the mended receive rules. The lane partition and
  the A0 engine pass whole sign-off runs (SIGNOFF PASS; engine setup
  +17.3 ps, hold +6.0 ps, IR 0.302%, 11.27 mW), and the engines' slew
  misses of L2 are gone (worst data pin 294 ps at SS against 320 ps, no
  net over 24 loads). Every own check passes on both revisions, the flat
  timing and the skew between levels excepted (below).
- The B0 engine failed sign-off in L4 on setup alone: q0_rd_adv and
  q1_rd_adv missed by 3.0 ps at SS behind a 22.5 fF wire from u_output to
  u_decision, on a path of SLVT cells only. The ECO stage now buffers the
  longest wire of such a miss on the routed database and routes the changed
  nets alone (commit bc48a43). On L4's build by hand (record L5) one buffer
  took the flow's slack to +14.14 ps (hold +1.40 ps); a sign-off of the
  round before the routed nets got double spacing gave setup +23.2 ps and
  failed on one M3 corner spacing next to a held net, and the round with
  the double spacing routed with no violation but was not signed off. A
  full build on commit bc48a43 is the first to sign it off.
  The slew repair on the routed database (`make eco-slew-LEVEL`,
  flow/common/eco_slew.tcl, as of commit 72c8fb0) stays in the tree,
  outside `make signoff` and CI; its routing did not finish on L1's engines
  (record L2), and it writes its database after an extraction (record L5).
- The A0 top failed sign-off in L4 on one router violation: a clock leaf
  wire ended 15 nm above the keep-out's M3 obstruction, at a flop in the
  row just above the keep-out, whose bottom edge lies 0.11 um under the
  keep-out's top. The rows are now cut up to one row above the keep-out in
  both revisions (commit bc48a43). Rebuilt so on L4's partitions by hand,
  the A0 top routed clean and gave SIGNOFF PASS: setup +9.5 ps at SS (an
  output; +17.8 ps on register paths), hold +10.0 ps (FF), IR 1.767%,
  94.47 mW (record L5).
- The B0 top failed only the levels check in L4, which reads the B0
  engine's failed run; every check of its own passed (setup +8.0 ps, hold
  +10.1 ps, IR 1.768%, 0 router violations, 94.32 mW, L4).
- The testbench's workload, drain and skew runs fail at about 12 to 15 in
  800 seeds other than the bench's own, as they did before L1 (for example
  "drain gave 39 transfers in 40 ready cycles"). Their checks depend on
  the traffic that a seed draws; this is not mended. Coverage leaves a
  candidate lane's wrong or missing confirming marker unreached, so a
  spacing change on a candidate lane is not exercised (record L1).
- The top's two control survivors of L4 in the marker search limit (the
  search count's clear stuck at 0, the expiry's position term inverted)
  are caught by the relock test on every lane that the markers run gained
  after L4: the top's mutant check on that bench gives 93.3% / 100%
  (record L4). The levels' sign-off runs of L4 ran the earlier bench.
- The marker flag written without the lane's marker lock (at_marker alone)
  passes every bench run: a lane without marker lock flags the same
  columns, and the engine leaves RUN on the loss of lock before those
  columns are read. This was found by hand, not by the mutant draw.
- A configured marker spacing above the link's keeps marker lock, and the
  link's markers between the checked positions then reach the host as data.
  If such a write reaches a skewed link between one lane's marker and
  another's, the lanes stay one link period out of step and the port does
  not release until the spacing is written again (specification 3.3).

- The flat timing, an own check: in L4 A0 missed setup by 10 ps at SS and
  B0 by 25 ps, each on a scan output of quad 3 timed in the functional
  mode (u_quad3/u_status to scan_out[30] and scan_out[31]), which the
  tops' sign-off on the partitions' views passes; shift mode and hold
  pass. The core_clk skew between levels read 30.5 ps (SS) and 30.1 ps
  (FF) in A0, and 38.2 and 42.2 ps in B0, against 30 ps (R4: 41.6 and
  31.0 ps in A0). L5's A0 top, placed again with the rows cut, read
  -11 ps on the same scan output and 39.2 ps of skew at SS. The skew
  stands in signoff/pending after four different attempts (record C1 and
  the boundary leaves of records T4 to T8); neither miss has a mend yet.
- The views' input arcs are taken at a 25 ps edge, while the budget allows
  150 ps at a partition input (record F5), and their output tables fold the
  wire from a partition's output buffer to its pin into a lumped load: the
  quad leaves some output buffers up to 40 um from their pins, and the
  top's reading of a slew behind them was up to 96 ps below the flat
  design's (probe F6, on layouts byte-identical to R4's). The flat timing
  checks both across every pin; the top's sign-off alone does not.
- The register file has a typical-only view, so every figure on a path
  through it is an estimate.
- Mutants that survive R4's release runs, within the bars: 2 in the quad,
  3 in each engine and 4 in each top (record R4). Since then (run M1, on
  main), a better reset check kills the top's quad 0 core reset stuck at
  1, and SBY proofs on abc pdr decide the engine's three and three of the
  top's (`make prove-mutants`, each with a bad task that must fail). The
  top's lane-number load inverted is now caught: the interface description
  defines LANE_MAP for a lane without marker lock as the RTL holds it, and
  the resets run reads it after a loss of lock and after a core reset
  (record M1; the top's mutant check then gave 28 of 30 and 20 of 20 of the
  control draw, survivors 8 and 12, both decided by proofs). The quad's two (a write enable stuck at 1, a header gate's
  clock inverted) are argued equivalent in record M1 without a proof, and a
  new deep-fill check at 123 entries does not kill the first. With the
  lane receive mends (record L1) the quad's draw changed: two new
  survivors in the marker position count were caught by better tests
  (the drain run at a marker spacing of 1,280 blocks, and a spacing
  lowered from 32,768 to 16,384 in the markers run), and its mutant check
  gives 29 of 30 and 20 of 20, the one survivor the header gate's clock
  inverted.
- The clone of R4 had no lock folder beside it, so its runs marked the lock
  check N/A; `signoff lock` in the project's checkout passes.
- In R4, five release runs and the own checks side by side ran the machine
  out of memory, and the A0 top's release run was run again alone in the
  same clone. The partitions' release runs now follow one another (commit
  be17881); that order has not run in full.

Since release 1.0, main holds the partition boundaries of trials T4 to T8
(runs/t4_t5_boundaries.rst, runs/t7_t8_pin_seats.rst), which are not
released and have not been through every level's sign-off:

- Each port buffer of lane_quad and ra_engine goes to its pin after global
  placement, and the registers behind the data pins into a band along the
  edge (specification 10.5). Once the rest is placed, each port buffer takes
  the free site nearest its pin, and every legalization from detailed
  placement on holds the port buffers there (commits b2fb7be and 6b256bc).
  An own check bounds the distance from each pin to its first cell at 5 um
  (`make check-pin-cells`). The flow of release 1.0 left the quad's worst
  pin 83.4 um and the engine's 69.6 um from their cells at placement (116
  and 158 pins over 10 um), and T5, whose legalization after the tree moved
  the buffers, 13.1 um (quad, final) and 18.7 um (B0 engine, global route).
  With the hold alone (trial T7) the final quad passes (worst 2.9 um) and
  the engines keep 5 and 6 corner pins over the bound (worst 6.6 um); with
  the seats (trial T8, commits 6b256bc and ee245fd) every pin is within
  1.6 um in the quad, 3.2 um in the A0 engine and 2.2 um in the B0 engine
  at global route. The check stays in signoff/pending until a
  release run shows it on every final layout.
- The flow repairs, and the views are written, with every data input at
  150 ps for setup and 5 ps for hold. Sign-off keeps BUFx4_ASAP7_75t_L on
  the data inputs through the INPUT_DRIVER variable of each mode, because
  its constraint check wants a driving cell at both edges of every input
  and no library cell drives a pin as slowly as 150 ps.
- The step that gives boundary registers leaves of their own compares the
  database's escaped names with the timer's for nets that feed no clock
  buffer, so boundary registers whose names hold brackets stay on leaves
  shared with internal registers (16 of 2,353 moved in the A0 engine of
  L6). Not mended: the mend moves most of the engines' boundary registers
  and needs both engines rebuilt from the tree (record L6).
- The boundary registers get clock leaves of their own after the tree, each
  padded towards the latest (specification 12.1), and the top's taps of
  quads 0 and 1 hang on a return branch of trunk buffers. The pads brought
  the engine's boundary leaves from 38 to 18 ps apart and the quad's from
  30 to 16 ps (weighted over SS and FF), but put the boundary registers 22
  to 33 ps after the internal ones, which cost about 2,400 hold buffers in
  each engine. In T8's B0 engine the padding rounds chased their own
  overshoot (leaves from 249-300 ps to 334-386 ps, hold before repair
  -173 ps); the target is now fixed at the first round's latest leaf
  (commit ee245fd; T8 at global route: quad +7.5 / +5.5 ps, A0 engine
  -0.1 / +3.9 ps, B0 engine -4.1 / +1.4 ps). The tops of run L4 on these
  partitions read 30.5 ps of skew between levels in A0 and 42.2 ps in B0
  (record L4).
- Trial T7, `SIGNOFF_RELEASE=1 make signoff` at commit b2fb7be with the
  partitions restarted from the tree, signed off the quad (SIGNOFF PASS:
  setup +7.87 ps, hold +5.27 ps, IR 0.257%, 20.05 mW, all pins within
  2.9 um). Its engines reached global route at +0.9 / -2.2 ps (A0) and
  -26.8 / -1.6 ps (B0), and their detailed routes took over an hour a pass
  (A0: 37,624, 16,265 and 15,253 violations after three passes). T7 was
  stopped in the fourth pass, so no top, flat timing or probe ran on it.
- Trial T9 (runs/t9_engine_routes.rst) read the router's violations: after
  the second pass of T8's A0 engine, 11,989 of 16,682 stand more than 30 um
  from every edge, in the middle where the crossbar's logic is, and 375
  within 10 um of an edge, so the bands themselves are not where the
  router works longest. Release 1.0's engine, rebuilt from its commit and
  routed two passes the same way, leaves 14,026 violations of the same
  rules, and the third pass removes few in every route of this router (the
  quad in T7: 971, 690, then 28), so T7's engines, stopped early in the
  fourth pass, were not shown not to converge. The bands are
  now reserved as placement blockages while the rest is placed again
  around them (commit 4c28925), which takes the engine's north band from
  64-90% to 37-62% full; at global route the A0 engine gains 14.4 ps of
  setup (+14.3 / +2.5 ps), the B0 engine 4.4 ps (+0.3 / +0.1 ps), and the
  quad loses 3.2 ps (+4.3 / +6.2 ps), with every pin within 3.2 um. In
  run L1 the A0 engine of this flow routed to the end (42,490, 16,689,
  14,746, 1,322, 181, 30, 3, 3 and 0 violations after its passes, 3 h
  45 min beside the B0 engine), at +9.2 / +0.9 ps in the flow's final
  report, with every pin within 3.2 um of its cell (record L1).
- scripts/view_probe/ reads every partition pin as the top's sign-off sees
  it and as the flat design does, at SS and FF in both revisions (probes F5
  and F6 again: the input arcs' setup and hold slack, and the slew at each
  load of an output). It has not run yet, since no top stands on these
  partitions.

Earlier runs that led here: R3, the clean run of commit 4ea5274, passed
every level before the views carried slew limits; probe F5 found that the
views' pins had none, so the top left long nets into and out of the
partitions bare (104 pins over 320 ps in the flat A0 design, up to
463 ps), and commit 6ac82b9 added 150 ps on every input and 320 ps on every
output; trial E6 proved the fix on R3's partitions and built the very tops
that R4 built again.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it. Figures on paths that touch a
register file rest on its typical-only view and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| lane_quad sign-off | SIGNOFF PASS, release bars | PASS (whole run, no release run yet): setup +7.79 ps, hold +8.74 ps, IR 0.254%, DRC 0, clock slew 22.9 ps, port skew 9.8 ps, 20.10 mW (L6, ECO stage of commit 436f2a7); L4: setup +11.6 ps, hold +10.1 ps, IR 0.230%, DRC 0, clock slew 21.9 ps, power 20.10 mW, the same in L3 and L4 (L1: PASS, +10.5 / +7.1 ps; release 1.0: PASS and release PASS, setup +0.58 ps, hold +8.6 ps, 19.95 mW, R4) | 436f2a7, L6; e012a63, L4; 437b7d8, L3 |
| ra_engine sign-off (A0) | SIGNOFF PASS, release bars | FAIL at commit 9b731ed on port skew alone: 68.6 ps at SS against 50 ps, 77 of 2,391 port registers over (sign-off of a clean checkout); mend of commit 1f4e475 not yet signed off, its tree at +27.1 ps (SS) and +30.1 ps (FF) by probe, 0 over (L6); L4: PASS (whole run): setup +17.3 ps, hold +6.0 ps, IR 0.302%, DRC 0, clock slew 31.8 ps, worst data slew 294 ps at SS, power 11.27 mW (L4); release 1.0: PASS and release PASS, setup +5.7 ps, hold +3.4 ps, 11.12 mW (R4) | 9b731ed and 1f4e475, L6; e012a63, L4; 9b4ba8c, R4 |
| dunlin_ra sign-off (A0) | SIGNOFF PASS, release bars | FAIL at commit 9b731ed on slew alone: wire2802/A 329.4 ps at SS against 320 ps (sign-off of a clean checkout); the ECO stage's slew swaps (commit 436f2a7) not yet run on a top; L5: PASS (whole run, no release run): setup +9.5 ps at SS (scan_out[30]; register paths +17.8 ps), hold +10.0 ps (FF), IR 1.767%, 0 router violations, clock slew 30.0 ps, 94.47 mW, with the rows cut above the keep-out, on L4's partitions (L5); L4: FAIL on routing alone, one router violation (a clock leaf wire 15 nm from the keep-out's M3 obstruction): setup +6.9 ps (SS), hold +10.0 ps (FF), IR 1.767%, DRC deck 0, LVS, levels, clock slew 32.0 ps, power 94.47 mW (L4); release 1.0: release PASS, setup +12.6 ps, hold +10.0 ps, 93.65 mW (R4) | 9b731ed, clean checkout; 436f2a7, L6 (not run); bc48a43, L5; e012a63, L4; 9b4ba8c, R4 |
| ra_engine sign-off (B0) | SIGNOFF PASS, release bars | FAIL at commit 9b731ed on hold alone: -1.15 ps at FF, q0_col_data[15] to u_input/u_register/g_lane[0].lane_data[15], 10 endpoints (sign-off of a clean checkout); the ECO stage's delay cells (commit 436f2a7) not yet run on it (L6); earlier: the ECO stage's setup buffer gave +14.14 ps / +1.40 ps in the flow on L4's routing (L5), not signed off; L4: FAIL on setup alone: -3.0 ps at SS on q0_rd_adv and q1_rd_adv, hold +1.4 ps (FF), IR 0.310%, DRC 0, clock slew 27.7 ps, no slew miss, 11.13 mW (L4); release 1.0: PASS and release PASS, setup +3.1 ps, hold +2.5 ps, 11.33 mW (R4) | 9b731ed, clean checkout; 436f2a7, L6 (not run); e012a63, L4; 9b4ba8c, R4 |
| dunlin_ra sign-off (B0) | SIGNOFF PASS, release bars | FAIL at commit 9b731ed on slew (u_status_capture/err_count[33] D 327.2 ps at SS against 320 ps) and on levels (sign-off of a clean checkout); the ECO stage's slew swaps (commit 436f2a7) not yet run on a top; L4: FAIL on levels alone (the B0 engine's run): setup +8.0 ps (SS), hold +10.1 ps (FF), IR 1.768%, DRC deck 0, router check 0, LVS, clock slew 32.2 ps, power 94.32 mW (L4); release 1.0: release PASS, setup +17.4 ps, hold +10.0 ps, 93.84 mW (R4) | 9b731ed, clean checkout; 436f2a7, L6 (not run); e012a63, L4; 9b4ba8c, R4 |
| top static IR drop | at most 2.5% | 1.767% in A0 and 1.768% in B0 (L4); 1.754% in both (R4) | e012a63, L4 |
| core_clk latency, top registers' mean (SS / TT / FF) | 520 ps at SS | A0 475.2 / 365.1 / 300.9 ps, B0 459.5 / 352.9 / 290.8 ps (724 / 712 ps at SS / TT in S6) | 9b4ba8c, R4 hand-off |
| flat timing across the levels (A0) | clean | FAIL: func setup -11 ps at SS (u_quad3/u_status/am_lock_previous[2] to scan_out[30]), hold +6 ps (FF), on L5's top; L4: func setup -10 ps at SS (u_quad3 scan output to scan_out[30], in the functional mode), hold +6 ps (FF); shift setup +115 ps, hold +6 ps; skew (row below) (L4); R4: setup and hold PASS | bc48a43, L5; e012a63, L4; 9b4ba8c, R4 |
| flat timing across the levels (B0) | clean | FAIL: func setup -25 ps at SS (u_quad3 scan output to scan_out[31]), hold +1 ps (FF); shift setup +117 ps, hold +1 ps; skew (row below) (L4); R4: setup and hold PASS | e012a63, L4; 9b4ba8c, R4 |
| slew at every pin of the flat design | at most 320 ps | 0 pins over in A0 and B0, func and shift, SS and FF (L4 and R4) | e012a63, L4 |
| core_clk skew between levels | at most 30 ps | FAIL, pending: A0 39.2 ps at SS on L5's top (u_quad1 to the engine; -41.0 ps top to u_quad1); L4: A0 30.5 ps at SS (u_quad3 to the engine) and 30.1 ps at FF (u_quad0 to the engine); B0 38.2 ps at SS, 42.2 ps at FF (L4); R4: A0 41.6 / 31.0 ps, B0 41.8 / 33.9 ps; three attempts, record C1 | bc48a43, L5; e012a63, L4 |
| memory power, each register file | at least 2 mW | 4 instances, 15.56 mW in all, 3.88 to 3.90 mW each (L4) | e012a63, L4, own memory power check |
| lane_quad utilization at placement | 53 +/- 2% | 53.7% (57% final; L1 54.3% and 58.0%; release 1.0: 53.0% and 56.5%, S5 and R4) | 9626975, L3 |
| ra_engine utilization at placement | 50 +/- 2% | 50.6% (L4; 50.3% in S4) | e012a63, L4 |
| B0 engine utilization at placement | at most 54% | 53.0% (L4; 52.8% in B2) | e012a63, L4 |
| B0 top outline and pins | 420 x 141 um, pins as A0 | abstract 420 x 141 um; west 128, south 1,056 and east 70 pins identical to A0's, north 1,059 in the same order | 9b4ba8c, R4 |
| partition pin to its first cell | at most 5 um (specification 10.5) | pending, no release run yet: release 1.0's flow at placement, quad worst 83.4 um (116 pins over 10 um), engine 69.6 um (158 over 10 um); T5 quad 13.1 um final, engines 15.8 um (A0) and 18.7 um (B0) at global route; T7 quad 2.9 um final (PASS), engines 6.6 um (A0, 5 pins over) and 6.2 um (B0, 6 over) at global route; T8 at global route, all PASS: quad 1.6 um, A0 engine 3.2 um, B0 engine 2.2 um; T9b at global route, all PASS: quad 1.6 um, A0 engine 3.2 um, B0 engine 2.8 um; L1 final: quad 1.6 um (PASS, 633 pins), A0 engine 3.2 um (PASS, 2,404 pins); L2 final: B0 engine 2.8 um (PASS, 2,404 pins); L3 final: quad 1.6 um (PASS, 633 pins); L4 final: quad 1.6 um, A0 engine 3.5 um, B0 engine 3.8 um (PASS) | e012a63, L4; 11eaf4a, placement; 836cce0, T5; b2fb7be, T7; ee245fd, T8; 4c28925, T9b; 9f4604a, L1; 276ca89, L2; 9626975, L3 |
| SLVT share of cells | at most 28% | L4: 24.3% quad, 18.9% A0 engine, 18.7% B0 engine, 18.4% A0 top, 18.4% B0 top | e012a63, L4, own Vt check |
| read-to-output latency | at most 8 cycles at LOOKAHEAD 1 | 5 cycles | 9b4ba8c, R4, own latency check |
| bench_column_rate | at least 1.0 | 1.0 | 9b4ba8c, R4 |
| coverage, lines / branches | 90% / 90% | L4: quad 100% / 99.1%, engine 98.8% / 98.7%, top 99.7% / 98.9% | e012a63, L4 |
| mutants caught, all / control | 85% / 70% | top on the relock bench added after L4: 93.3% / 100%; L4: quad 93.3% / 100%, engines 96.7% / 90.0%, tops 93.3% / 90.0% (the same survivors as L3); L3: quad 93.3% / 100% (survivors: memory write enable stuck at 1, header gate's clock inverted), top 93.3% / 90.0% (two control survivors in the marker search limit, listed above), engine 96.7% / 90.0%; L1: quad 96.7% / 100%, top 96.7% / 100%; R4: quad 93.3% / 100%, engine 96.7% / 90.0%, top 90.0% / 95.0% (M1: top 93.3% / 95.0%) | e012a63, L4; 437b7d8, L3; 4950216, L1; 9b4ba8c, R4; bacbdab, M1 |

Mutants that survive are listed in records R4 and M1, with the test, proof
or argument that answers each (runs/m1_mutants.rst). The scan shift through every chain, the four-state
reset run, the Vt mix, the memory power and the floorplan, channel,
keep-out, pin and chain checks pass on the R4 databases. The runs and their
records are listed in runs/runs.rst.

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
and 3 h 5 min side by side (detailed routes at about 19 GB each).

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
