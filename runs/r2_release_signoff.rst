=========================================
R2: clean sign-off run of both revisions
=========================================

``make signoff`` ran once from a clean clone of commit 524dc89, with an
empty build folder, on a freshly started machine, for the release. Its flow
is that of commit 5f2ac0b, with the sibling step of record C5; the commits
between change only records and documents. The run builds the quad, the A0
engine and the B0 engine side by side (6, 7 and 7 threads), each top on its
partitions' views, runs the sign-off command at every level and then the
own checks and the hand-off. The clone has no locked limits beside it, so
the lock check reads N/A there; it passes in the project's own checkout.

Results by level
================

.. table:: Run R2 (commit 524dc89)

   ==================  =================  ========================================================
   Level               Result             Figures
   ==================  =================  ========================================================
   lane_quad           SIGNOFF PASS       setup +0.58 ps, hold +8.6 ps, IR 0.25%, DRC 0, clock
                                          slew 28.2 ps, 19.9 mW; layout 30 min, sign-off 17 min;
                                          ``--release`` PASS (27 checks)
   ra_engine (A0)      SIGNOFF PASS       setup +5.7 ps, hold +0.8 ps, IR 0.26%, DRC 0, clock
                                          slew 30.2 ps, port skew 26.3 ps, 11.1 mW; layout
                                          2 h 53 min, sign-off 35 min; ``--release`` PASS
                                          (26 checks)
   ra_engine (B0)      SIGNOFF FAIL       slack alone: setup -3.7 ps (SS) at host_col_ready into
                                          u_output/host_col_data[764], hold -2.8 ps (FF, func and
                                          shift) at q0_col_class[0] into an input register; clock
                                          slew 48.7 ps (77.5 ps in S10), IR 0.26%, DRC 0,
                                          utilization 59.9%, 11.3 mW; layout 3 h 9 min, sign-off
                                          36 min
   dunlin_ra (A0)      SIGNOFF FAIL       routing alone: 2 M3 spacing violations at u_quad1's
                                          south edge; setup +27.3 ps, hold +10.1 ps, IR 1.75%,
                                          DRC 0; layout 56 min; sign-off stopped in the run
                                          and rerun on the same layout (below)
   dunlin_ra (B0)      see below          layout 60 min; sign-off stopped in the run
   ==================  =================  ========================================================

The quad's final layout and routed picture are byte-identical to run R1's,
and the B0 engine's tree and global route figures are those of trial E2 to
the last digit, so the flow repeats at its pinned thread counts.

.. table:: Engine figures before sign-off, run R2 (flow's own figures)

   ===========================================  ===========  ===========
   Figure                                       A0 engine    B0 engine
   ===========================================  ===========  ===========
   sibling buffers (clock pins beyond 45 um)    8            20
   setup at SS after the tree                   +8.2 ps      -10.0 ps
   hold at FF after the tree                    +2.4 ps      -4.3 ps
   setup at SS at global route                  +13.4 ps     +4.3 ps
   hold at FF at global route                   +6.0 ps      +6.0 ps
   detailed route                               2 h 5 min,   2 h 11 min,
                                                19.3 GB      19.1 GB
   router violations after the route            0            0
   ===========================================  ===========  ===========

Both engines' detailed routes ran side by side with the quad's sign-off and
the tops waiting. The machine held both at their peaks of 19.3 and 19.1 GB
(R1's B0 route grew to 34 GB only on the wide clock nets of the withdrawn
rule).

B0 engine clock slew
====================

The sibling step (record C5) clears the B0 engine's clock slew: sign-off
reads 48.7 ps at TT against 60 ps, where run S10 read 77.5 ps, and the A0
engine's falls from 40.8 ps (R1, wide nets) to 30.2 ps. The pending row of
that item was already removed; this run is its evidence.

B0 engine slack: two faults of the ECO stage
=============================================

The B0 engine misses sign-off by 3.7 ps of setup and 2.8 ps of hold, both
on ports, which the ECO stage on the routed database should have caught.
Its log read the path into host_col_data[764] at -19.2 ps after its swaps,
and saw no hold miss at all. Two faults of flow/common/eco.tcl explain it.

The budget reference. The port budgets count from the register nearest the
mean clock arrival, which the constraints choose when they are read.
eco.tcl read them before it extracted the routed parasitics, so the choice
was made on the tree without its wires: the session picked
u_output/u_x1/g_lane[13].lane_data[34], clocked at 312.8 ps at SS, where
sign-off, which reads the constraints with the parasitics in, picks
u_output/host_col_data[916] at 297.3 ps. Every input budget was therefore
15.5 ps later in the ECO than in sign-off: setup looked 15.5 ps worse and
hold as much better. An own session on the routed database that read the
constraints after the parasitics picked host_col_data[917] and read
-3.58 ps on that path, against sign-off's -3.73 ps. The constraints are now
read after the parasitics (commit 0d3c587).

The swap guard. With the reference right, the trial below read +2.9 ps on
that path before the swaps and -3.6 ps after them. The hold rounds had
swapped host_col_data[764] from L to R for a hold path that it launches;
the guard asked for setup slack at the cell's outputs only, but the slower
register also takes a longer setup time at its own D pin (39.8 ps in R).
No later round could recover it, since every cell on the path was already
SLVT and the capturing register is left alone. The guard now reads every
pin of the cell, a register's data input included (commit 3c9bdec).

Trial E3 runs the fixed ECO stage on the B0 engine's routed database of
this run (the route before R2's swaps), then the final stage and the
engine's sign-off, in a scratch build.

.. table:: Trial E3 against run R2, same route (B0 engine)

   ===========================================  ===========  ===========
   Figure                                       R2           E3
   ===========================================  ===========  ===========
   ECO swaps                                    219          158
   ECO's own setup / hold after the swaps       -19.2 /      +2.9 /
                                                +6.0 ps      +3.3 ps
   sign-off setup at SS                         -3.7 ps      +3.1 ps
   sign-off hold (FF)                           -2.8 ps      +2.5 ps
   sign-off clock slew at TT                    48.7 ps      48.7 ps
   sign-off verdict                             FAIL         PASS
   ===========================================  ===========  ===========

E3 ran at commit 3c9bdec (make b0-eco-ra_engine, b0-final-ra_engine and
b0-signoff-ra_engine in a scratch clone holding a copy of R2's B0 engine
build) and gives SIGNOFF PASS on 34 checks: IR 0.26%, DRC 0 in the windows
drawn, port skew 31.3 ps, 11.3 mW. The ECO's own figures now agree with
sign-off's within 0.2 ps of setup. E3 is a trial on a copied build, not a
clean run: the B0 top has not been built on its views, and the next clean
run builds both.

Tops
====

A kill command meant for the first E3 trial matched the release run's
processes by their path, and stopped the sign-off runs of both tops (the
A0 top's after 45 minutes) and nothing else of the run; the
run then went on to its own checks. The A0 top's sign-off was run again on
the same layout with ``make signoff-dunlin_ra`` in the release clone.

The rerun gives SIGNOFF FAIL on routing alone, with 27 checks passed:
sign-off's own router check finds 2 M3 spacing violations between the
quad u_quad1 and the top's net quad_col_data[846] at y = 4.03 um (x = 105.4
and 113.6 um), just above u_quad1's south edge. The flow's router had
reported the same two markers in its own report at the end of the route
(5_route_drc.rpt), after holding them over its last 28 iterations, and the
flow went on past them; the B0 top's route ended the same way, with two
markers at u_quad2 (quad_col_data[75]). Every other check passes: setup +27.3 ps (SS), hold
+10.1 ps, IR 1.75%, clock skew 36.7 ps, clock slew 27.6 ps, latency
475 ps, DRC 0 in the windows drawn (the 19 markers of R1's wide engine
nets are gone), die area 63,000 um2, 93.4 mW. The two shapes are to be
cleared by the ECO stage on the routed top (a reroute of that net) and the
top judged again; until then the last A0 top that passes sign-off is S9.

The B0 top's sign-off was not run again in this session: it would fail on
levels with the B0 engine's failing run, and the B0 engine's views change
with the fixed ECO stage, so the B0 top is rebuilt on them next. Its layout
in R2 passed the flow (setup +15.2 ps, hold +8.9 ps, flow figures).

Pictures
========

The routed pictures of R2's levels are in this folder: lane_quad_routed.png
(identical to R1's), ra_engine_routed.png (A0), ra_engine_b0_routed.png,
dunlin_ra_routed.png (A0) and dunlin_ra_b0_routed.png (B0 on the failing
engine's views).

.. image:: dunlin_ra_routed.png

Own checks and hand-off
=======================

The run's own steps after the levels, on R2's layouts:

.. table:: Own checks of run R2

   =======================  ======  ==============================================================
   Step                     Result  Figures
   =======================  ======  ==============================================================
   check-targets (A0, B0)   PASS    floorplan, channels, keep-out, pins and scan at placement
   own-checks               PASS    scan shift through every chain; reset: no control signal
                                    unknown; latency 5 cycles for 2,176 columns (limit 8); SLVT
                                    24.6% quad, 18.9% engine, 20.3% top (limit 28%)
   memory-power             PASS    3.879 to 3.894 mW a memory (at least 2 mW)
   flat-timing (A0)         FAIL    func setup +25 ps (SS), hold +3 ps (FF); shift setup +95 ps,
                                    hold +8 ps: all pass; skew between levels fails, 60.3 ps at
                                    SS (u_quad1 to the engine), 31.8 ps at FF
   flat-timing-b0           FAIL    func setup -12 ps at SS on scan_in[23] into a quad's SI pin,
                                    on the failing B0 engine's views; hold +4 ps (FF); shift
                                    passes; skew up to 41.8 ps at SS
   pins-b0                  PASS    west, south and east pins identical, 1,059 north pins in
                                    order, B0 abstract inside 420 x 141 um
   the failing cases        PASS    every own check fails its bad input as expected
   handoff                  PASS    views of the quad, A0 and B0 built and checked
   =======================  ======  ==============================================================

The make signoff summary reads 18 passed and 5 failed: the B0 engine's
sign-off, both tops' sign-off (stopped, above), and both flat timing runs.
The A0 skew between levels stands in signoff/pending under the three
attempts of record C1. The B0 flat miss at scan_in[23] is a path of the B0
top, which its own sign-off judges once it is rebuilt; it is open. The A0
latency table of the integration notes now comes from this run's hand-off.
