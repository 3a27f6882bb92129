==============================================================
L2: slew repair of the routed engines, sign-off of every level
==============================================================

Run L1 left the A0 engine of the boundary bands' flow failing sign-off on
slew alone: 18 crossbar pins over the libraries' 320 ps at SS (worst
340.8 ps at u_crossbar/_29387_/A2), 3 at TT and 1 at FF, where setup
(+15.9 ps), hold (+4.0 ps), IR and DRC passed. L2 repairs both engines on
their routed databases by a scripted ECO stage and then runs ``make
signoff`` (scripts/signoff.sh, not in release mode) over both revisions.
The repair's routing did not finish in this run (below), so it was taken
out of the ECO stage again (commit cf75f29, ``make eco-slew-LEVEL`` by
hand), the engines' routed databases of L1 were put back unchanged, and
the sign-off run judged every level on them.

Cause
=====

The failing pins sit on nine select nets of the crossbar, each a BUFx5 or
BUFx6f driving 29 to 61 mux inputs over a long routed wire. On
u_crossbar/net10581 the driver's own output was at 150.3 ps and the far
load at 340.9 ps (sign-off's SS parasitics), so the wire is most of the
slew. Repair after global routing had sized these nets on estimated wires
with a 30% margin. Swapping the nine drivers to SLVT in a scratch timing
session on sign-off's parasitics gained only 10 to 12 ps each (net10581:
340.9 to 329.0 ps), so the nets need buffering and new wiring.

ECO stage
=========

The slew repair (flow/common/eco_slew.tcl and eco_slew_route.tcl, commits
1136e74, 3c25961 and 72c8fb0) was written to run in ``eco-LEVEL`` ahead of
the Vt swaps:

1. The routed database is extracted, and every signal net with a load pin
   over 90% of the libraries' limit at SS (288 ps; the top takes the limit
   itself) is buffered by the resizer to the limit less 30% on estimated
   wires. The new buffers are legalized with every other cell locked, and
   the nets whose pins changed lose their wires.
2. The changed nets are routed with every other net held: each held net's
   wire is copied into special wiring of its own shapes and detached until
   routing ends. Rounds of five router passes follow; each violation that
   is left releases the held nets that it names or that come within 1 um
   of it, which are routed again on their own guides in the next round. A
   violation left after four rounds stops the stage.
3. The Vt swaps of flow/common/eco.tcl follow as before.

What was tried on the way, on the A0 and B0 engines of L1:

.. table:: ECO routing trials

   ==========================  ===============================================================
   Trial                       Result
   ==========================  ===============================================================
   plain detailed route        the router routed every net again: all nets in track
                               assignment, 1.1 million violations at 40% of the first pass and
                               23 GB each; stopped
   all other nets held         946 / 327 / 240 / 75 / 50 / 47 violations on A0 in the first six
                               passes (925 to 25 on B0), then 6 to 13 for forty more passes
                               at about 30 s each; stopped
   nets in the new guides      8,095 (A0) and 8,456 (B0) nets released: 23,312 violations at
   released                    80% of the first pass after 20 minutes; stopped
   rounds, stored pin access   segmentation fault in the router's writer
                               (dbITerm::setAccessPoint) at the end of the first round; the
                               block's stored access points are now destroyed before routing
   rounds, wires on held nets  the router's writer drops the wires of special nets: after one
                               pass all 50,479 held nets of the B0 engine had none; the held
                               wires are now detached while the router runs
   rounds, detached wires      first round: 47 violations left on A0 and 25 on B0; the second
                               round released 1,957 held nets on A0 and the router stopped on
                               their guides (DRT-0218, guide not connected to design, and
                               DRT-0215, pin not covered by guide, over 1,000 times each)
   ==========================  ===============================================================

The guides come from ``write_guides`` after the incremental global route
of eco_slew.tcl, which printed nothing in a session that read the routed
database; whether they are the database's stored guides of the original
route or new ones was not established. Routing the released nets on fresh
global routes is the next step for the repair. Until then the engines keep
the 18 (A0) slew misses of run L1, and the B0 engine its own (below).

The run
=======

``make signoff`` (scripts/signoff.sh) ran from 06:57 in the project's
checkout on the build folder of run L1, from commit 3c25961 on (the later
commits change only the slew repair's scripts, which it does not run, and
the top's placement, below), on 15 cores. Its inputs:

- lane_quad: the layout of L1, built from synthesis at commit 9f4604a in an
  empty build folder; its ECO stage and final stage were up to date, and
  the views and picture were written again.
- ra_engine, A0 and B0: the routed databases of L1 (started at d53bf58;
  the engine's RTL, constraints and flow are unchanged since), put back
  byte for byte after the slew repair's trials, with the Vt swaps of L1.
  Their final stages were up to date; views and pictures were written
  again.
- Both tops were built from synthesis on these views. Both stopped in
  global placement in the first attempt (GPL-0304 from the placer's uniform
  density call, which sizes the target with the bands reserved, in a
  session that then ended without a message); a test on the top's
  database showed global placement itself running there. Commit 276ca89
  sets BOUNDARY_BAND_RESERVE to 0 at the top, and the tops were started
  again at 08:28 with the rest of the run (a copy of scripts/signoff.sh
  that took the partitions' markers of the first part).

No level here was built from a clean clone in one run, and the release
bars were not run: this is a sign-off run, not a release run.

Partitions
==========

.. table:: Run L2, partitions

   ==================  ==============  =========================================================
   Level               Result          Figures
   ==================  ==============  =========================================================
   lane_quad           SIGNOFF PASS    setup +10.5 ps, hold +7.1 ps, IR 0.236%, DRC 0, 20.18 mW
                                       (the layout of L1, same figures); sign-off 30 min
   ra_engine (A0)      SIGNOFF FAIL,   electrical: 18 pins over 320 ps at SS (worst 340.8 ps at
                       slew alone      u_crossbar/_29387_/A2), 3 at TT, 1 at FF; setup +15.9 ps,
                                       hold +4.0 ps, IR 0.271%, DRC 0, clock slew 33.6 ps,
                                       11.27 mW (the layout of L1, same figures)
   ra_engine (B0)      SIGNOFF FAIL,   electrical: 13 pins over at SS (worst 326.3 ps at
                       slew alone      u_crossbar/_21678_/B1) and 41 at FF (worst 351.8 ps at
                                       u_output/_08266_/A2), in func and shift; setup +2.2 ps
                                       (SS), hold +1.0 ps (FF), IR 0.336%, DRC 0 (the deck on 36
                                       of 130 windows), clock slew 29.1 ps, 11.35 mW, 59.0%
                                       utilization, 50,213 cells; sign-off 45 min
   ==================  ==============  =========================================================

Every other check of the three partitions passed (25 each, among them
equivalence, LVS, crossings, gate simulation, bench, coverage and mutants:
the B0 engine 96.7% / 90.0%, with the three survivors that the proofs of
record M1 decide).

Tops
====

Started again at 08:28 on commit 276ca89, both tops passed global
placement, the tree and their repairs (71% utilization of the A0 top's
core, counting the partitions, after detailed placement), and then stayed
in the first global route of their PRE_GLOBAL_ROUTE hook
(flow/dunlin_ra/global_route_pre.tcl, which routes the block to balance the
core_clk taps): from 08:42 the log had no new line, and at 09:30 a stack
trace of each process showed FastRoute's maze routing
(grt::FastRouteCore::mazeRouteMSMD), one thread each. Release 1.0's tops,
on the partitions before the boundary bands, took about 40 minutes for the
whole layout (record R4). The tops were stopped at 09:31, so no top was
routed or signed off, and the flat timing, the top's own checks, the B0
pin comparison, the hand-off views and the view probe did not run. The
cause of the routing time (the top's placement with the boundary-band code
that it now shares with the partitions, or the partitions' new views) was
not found in this run. A diagnostic global route on the A0 top's tree
database afterwards (edge blockages as in the hook, two congestion
iterations, ``-allow_congestion``, 1 min 25 s) ended with a total overflow
of 483,040 (M2 227,217, M4 116,720, M6 64,325, M3 48,857; 35% of the
derated resources used). The first 20,000 congestion markers, most of them
at gcells of capacity 0, lie mostly within 40 um of the south edge, where
the top's 1,056 south ports stand (12,574 of them), and between x = 150
and 240 um (12,095). Release 1.0's tops routed with no overflow (record
R4), so the top's placement in this flow, which now also runs the
partitions' band and port-buffer code (flow/common/global_place_post.tcl),
is the first place to look.

Own checks
==========

Run by hand on the final layouts once the tops were stopped (the check
targets of ``make signoff``):

.. table:: Run L2, own checks

   ===============================  =====================================================
   Check                            Result
   ===============================  =====================================================
   B0 engine scan shift             PASS: 24 chains of 463 bits (366 or 367 stages each)
   B0 engine Vt mix                 PASS: SLVT 9,515 of 50,213 cells, 18.9% (at most 28%)
   B0 engine pin to first cell      PASS: 2,404 pins within 5 um, worst 2.8 um
   floorplan and scan targets,      PASS (lane_quad and the A0 engine, at placement)
   partitions
   ===============================  =====================================================

The B0 top's scan shift and Vt mix (item 6 of the B0 own checks) wait for
a B0 top.

