==================================================
E4: spacing at the quads' edges, and the fixed ECO
==================================================

Trial E4 checks, before the next clean run, the two fixes that run R2 left
open: the ECO stage of commits 0d3c587 and 3c9bdec on both engines and the
quad, and the M2 spacing markers that both tops ended their detailed route
with. It is a scratch build, not a clean run: a clone of commit cbb9818
with the flow of commit cdc628a, on a copy of R2's build folder.

Set-up
======

R2's partitions were taken at their detailed route, which repeats exactly
(R1 and R2 gave the same quad). Their ECO stage was undone (5_route.odb
copied back from 5_3_fillcell.odb, the stamp removed), both tops were
removed, and ``make signoff`` ran the partitions' ECO, final, views and
sign-off, then each top from synthesis on the new views. It was stopped
once the partitions had passed, for the second attempt below; the tops
were then built and signed off with the same make targets by hand, and the
own checks of ``make signoff`` ran by hand in the same order.

Partitions
==========

.. table:: Trial E4, partitions (sign-off command, full runs)

   ==================  =============  ==========================================================
   Level               Result         Figures
   ==================  =============  ==========================================================
   lane_quad           SIGNOFF PASS   setup +0.58 ps, hold +8.6 ps, IR 0.25%, clock slew
                                      28.2 ps, 19.9 mW (as R2; the ECO swapped one input
                                      buffer fewer)
   ra_engine (A0)      SIGNOFF PASS   setup +5.7 ps, hold +3.4 ps (R2: +0.8 ps), IR 0.26%,
                                      clock slew 30.2 ps, 11.1 mW
   ra_engine (B0)      SIGNOFF PASS   setup +3.1 ps, hold +2.5 ps, clock slew 48.7 ps, IR
                                      0.25%, 11.3 mW; the same swaps as trial E3
   ==================  =============  ==========================================================

The B0 engine's miss in R2 (setup -3.7 ps, hold -2.8 ps) is gone with the
fixed ECO stage, as trial E3 had shown on the same route.

The markers at the quads' edges
===============================

The router's own report at the end of the top's detailed route in R2
(5_route_drc.rpt) held the same two markers that sign-off's routing check
later found::

   violation type: Metal Spacing
       srcs: net:quad_col_data\[846\] inst:u_quad1
       bbox = (105.4080, 4.0190) - (105.4260, 4.0320) on Layer M3

The B0 top's report held two of the same kind, quad_col_data[75] at
u_quad2. Both reports had carried them over the route's last 28 (A0) and
42 (B0) iterations, and the flow went on past them.

Diagnosis. The quads sit 4.032 um above the die's south edge. The top's
net runs an M2 segment on the track at y = 4.005 um, the last M2 track
under the quad, with a VIA23 at each end. The M2 wire keeps 18 nm to the
quad's M2 obstruction, but the via's M3 pad reaches 14 nm above the track,
to 4.019 um, 13 nm from the quad's M3 obstruction against 18 nm. The
channel under the quads is busy: in R2's A0 top, 2,531 nets have wire
there, 124 of them quad_col_data bits and 39 err_count_raw bits, and the
M2 tracks just below the marked segments carry long err_count_raw wires.
The router's check run in a window on R2's saved databases gives the same
two markers in each top, in 10 s.

First attempt: route the named nets again. A step after the detailed
route, in the route stage's own session, removed the wires of the nets that
the router's last report named and ran the router again with the stage's
arguments. A0 top: the first route ended with 4 markers
(quad_col_data[840] and [846] at u_quad1), the second with 7 of the same
kind. The same rerun on a saved database in a session of its own stopped
in the router (DRT-1231, a pin without an access point). The step was
dropped.

A probe on R2's A0 database showed that the router's check judges a
routing blockage like a shape: a wire end 11 nm from it is a spacing
marker, and overlap a short. So a blockage can only cover what no legal
shape may use.

Second attempt, commit cdc628a: before the top's global route, every M2
track beside a partition's south or north edge whose wire keeps the M2
spacing to the partition but whose VIA23 pad would come within the M3
spacing of it gets a routing blockage over the partition's width, as wide
as the wire, so that a wire on the next track keeps the M2 spacing to it.
The script finds the partitions, the track grid, the via's pad and both
spacings from the database. It blocks 8 tracks in each top: y = 4.005 um
under each quad and y = 130.059 um above it (130.059 - 0.014 = 130.045,
13 nm from the quad's north edge).

.. table:: Trial E4, detailed route of the tops

   ==================  ====================  ====================  ====================
   Top                 R2                    E4, rerun of nets     E4, edge blockages
   ==================  ====================  ====================  ====================
   A0                  2 markers at the end  4, then 7             0 after 6
                                                                   iterations
   B0                  2 markers at the end  2, then 2 in the      0 after 8
                                             router's report (*)   iterations
   ==================  ====================  ====================  ====================

(*) The router's check, run on the whole of the B0 top's saved database
after the rerun, found no marker; its report still listed R2's two. Which
of the two is right was not settled, since the step was dropped.

Tops
====

Both tops were built again from their global route with the blockages
(the route stage's first attempt was stopped), then through the ECO stage,
the final stage and a full sign-off run each, with the func constraints of
commit cdc628a.

.. table:: Trial E4, tops (sign-off command, full runs)

   ==================  =============  ==========================================================
   Level               Result         Figures
   ==================  =============  ==========================================================
   dunlin_ra (A0)      SIGNOFF PASS   28 checks; setup +29.0 ps (SS), hold +10.1 ps (FF), IR
                                      1.75%, clock slew 27.1 ps, latency 475 ps (SS), port
                                      skew 11.7 ps, DRC 0, router check 0, die area
                                      63,000 um2, 93.4 mW; 44 Vt swaps; global route to
                                      final 31 min, sign-off 54 min
   dunlin_ra (B0)      SIGNOFF PASS   28 checks; setup +21.2 ps, hold +10.0 ps, IR 1.75%,
                                      clock slew 31.5 ps, latency 468 ps, port skew 9.9 ps,
                                      DRC 0, router check 0, die area 59,220 um2, 93.6 mW;
                                      27 Vt swaps; global route to final 33 min, sign-off
                                      51 min
   ==================  =============  ==========================================================

Own checks
==========

The own checks of ``make signoff`` ran by hand on these layouts, in its
order: the floorplan and scan targets at placement (A0 and B0), scan shift
through every chain, the four-state reset run, latency (5 cycles for all
2,176 columns), the Vt mix (SLVT 24.6% quad, 18.9% engine, 20.4% top),
memory power (each register file at 2 mW or more), the B0 pin comparison,
every failing case, and ``make handoff``: all pass.

Flat timing with the func constraints of cdc628a:

- A0: func and shift pass at SS and FF (func setup +18 ps at SS, hold
  +5 ps at FF; shift setup +111 ps, hold +8 ps). The core_clk skew between
  levels fails as before: 59.5 ps at SS (u_quad1 to the engine), 31.6 ps
  at FF.
- B0: func setup at SS fails by 11.5 ps, one path::

     scan_in[23] (input port clocked by core_clk)   200.0 external delay
     input1106, wire2926, wire2925, wire2924        329.2 across the die
     u_quad2/hold3143 (HB4xp67)                     312.8
     u_quad2/core_reset_n$_DFF_P_/SI                slack -11.5

  The quad put a 313 ps hold buffer on its own scan input, and the top
  takes 329 ps to carry scan_in[23] from the west edge to quad 2. Sign-off
  of the B0 top, timing the quad through its view, reads this path with
  more than 21 ps of slack. The path carries no data in the functional
  mode: with scan_en held at 0, every scan flop loads D. A probe in the
  flat B0 session listed the fanout of all 58 scan inputs: 58 endpoints,
  each a scan flop's SI pin, none other.

Commit 8122ab4 makes setup from the scan inputs false in the functional
mode where scan_en is held at 0 (sign-off and flat timing), keeps their
hold check, and leaves the flow, which holds scan_en free, timing them as
before, so the layouts do not change. Flat timing again on E4's layouts
with that file: A0 as above; B0 func setup +15 ps at SS and hold +4 ps at
FF, shift setup +52 ps and hold +7 ps; skew between levels 41.9 ps at SS
(u_quad1 to the engine), 36.8 ps at FF, failing as in A0.

Sign-off's timing group ran again on both tops' E4 layouts with that file
(``signoff run --only timing``, an output folder of its own): parasitics, slack,
corners, clocks, constrained, exceptions, sdc and electrical pass in both
(8 passed, SIGNOFF PARTIAL as --only gives), with the same setup and hold
figures as the full runs, 14 exceptions covering 152 endpoints. The full
runs above read the func constraints of cdc628a.

Release bars on the tops
========================

``signoff run --release`` ran on both tops' E4 layouts with the func
constraints of 8122ab4 (output folders of their own), to find what the
release bars hold against them before the clean run. Both gave SIGNOFF
FAIL with 27 checks passed and two failed:

- crossings: "56 crossings with no [[crossing]] entry: scan_in[13]
  (asynchronous) to u_quad1.scan_in[5] (rx1_clk) ...". With setup from the
  scan inputs false, the check takes them as asynchronous inputs. The
  tops' shared sign-off configuration now lists them as a static crossing
  in the func mode, with its reason (scan data that scan_en at 0
  deselects); sign-off then prints them as listed and not verified.
  ``signoff run --only crossings`` on both tops with that entry: PASS.
- record: "exceptions: 14, recorded as 13" and "excepted_endpoints: 152,
  recorded as 94". The exceptions widened by the new false path, against
  the figures that the full runs recorded with the earlier constraints. The
  clean run's sign-off records them anew before its release runs.

The release bars found nothing else on the tops: setup, hold, IR, DRC,
LVS, routing, levels, goals and the function checks pass.

What is open after E4
=====================

- One clean ``make signoff`` at the head of main, which builds both
  revisions with the blockages, the fixed ECO stage and the new func
  constraints. E4 reused R2's detailed routes of the partitions and ran the
  tops' steps by hand, so it stands for that run but is not it.
- The core_clk skew between levels (signoff/pending): 59.5 ps at SS in A0,
  36.8 ps at FF in B0, against 30 ps.
- The B0 top's sign-off, timing quad 2 through its view, reads the
  scan_in[23] path more than 30 ps more optimistically than the flat
  design. The cause was not established here; record F5 found it later: the
  view's input arcs are scalars taken at a 25 ps edge, and the pin saw
  254 ps, which slowed the hold buffer behind it by 80 ps.
