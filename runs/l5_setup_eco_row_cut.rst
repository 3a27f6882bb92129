=====================================================================
L5: setup buffers on the B0 engine's routed wire, and the top's rows
=====================================================================

L5 took two misses of record L4 on by hand, on L4's build folder (commit
e012a63) with the flow scripts that became commit bc48a43: the B0 engine's
setup miss of 3.0 ps on q0_rd_adv and q1_rd_adv, and the A0 top's one
router violation at the keep-out. Both builds ran on the machine's 15
cores at the pinned thread counts (engine 7, top 8). The build folder was
lost with the machine after the session, so L5 left no layout behind; its
figures are those that its runs printed. The top's figures rest on the
partitions' views, and the partitions' on the register files' typical
view, so all of them are estimates, as in every record.

A0 top: rows cut one row above the keep-out
===========================================

L4's violation was an M3 end of a clock leaf 15 nm above the keep-out's M3
obstruction, at a flop in the row just above the keep-out. That row's
bottom edge lies 0.11 um under the keep-out's top edge (25 um), so its
cells' pins sit against the obstruction. The floorplan script now cuts the
rows up to the first row edge above the keep-out's top plus one row, found
from the rows' origins and the site's height (flow/dunlin_ra/floorplan.tcl,
in both revisions). A placement blockage over that row was tried first; the
placement's check then failed on the end caps and taps that stood in the
blocked sites, so the rows are cut instead.

The A0 top, rebuilt from its floorplan on L4's partition views, routed with
no violation, and its sign-off run (``make signoff-dunlin_ra
SIGNOFF_CORES=4``) gave SIGNOFF PASS with 29 checks passed:

.. table:: A0 top of L5 (sign-off's figures)

   ======================================  ===================================
   Figure                                  Value
   ======================================  ===================================
   Setup at SS, worst (output_setup)       +9.5 ps, u_quad3/scan_out[6] to
                                           scan_out[30]
   Setup at SS, func register paths        +17.8 ps
   Hold                                    +11.0 ps at SS, +10.0 ps at FF
   IR drop                                 1.767% (VDD), 1.754% (VSS)
   Clock slew                              30.0 ps
   Power (TT)                              94.47 mW
   Routing, DRC deck                       0 violations, pass
   Mutants (data, control)                 93.3%, 100%
   ======================================  ===================================

The own checks on it passed: the floorplan targets at placement, scan
shift through every chain, the Vt mix (SLVT 24.3% in the quad, 18.9% in
the A0 engine, 18.4% in the top) and the register files' power (3.88 to
3.90 mW each, 15.558 mW in all). The own flat timing did not:

.. table:: Own flat timing of L5, A0 (func mode; shift passes)

   =====================  ==========================================================
   Figure                 Value
   =====================  ==========================================================
   Setup at SS            -11 ps, u_quad3/u_status/am_lock_previous[2] to scan_out[30]
   Hold                   +11 ps at SS, +6 ps at FF
   core_clk skew (SS)     39.2 ps u_quad1 to engine, 31.9 ps u_quad3 to engine,
                          38.8 ps u_quad1 to top, -41.0 ps top to u_quad1
   =====================  ==========================================================

The flat miss is the path that the top's sign-off passes at +9.5 ps on the
views, so views and flat design disagree on it by about 20 ps. The skew
between levels is worse than L4's 30.5 ps, with the same tree scripts on a
new placement of the top.

B0 engine: a buffer on the routed setup miss
============================================

In L4 the path ran from u_output/skid_full through the OR gate
u_output/_11524_ (OR2x6, y = 100.7 um), whose net output_take reached its
far loads u_decision/_0862_/C and _0890_/A (y = 8.7 um) 49.7 ps after the
driver, and every cell on it was SLVT already. The ECO stage now plans, on
the extracted routed database and after the Vt swaps, a buffer halfway
along the longest wire of each path that misses by less than 5 ps of
margin, where that wire takes over 30 ps, for the loads within 20 um of
the path's load (flow/common/eco_setup.tcl); it places the buffers on the
database as routed with every other cell locked
(flow/common/eco_setup_apply.tcl), and routes the changed nets alone with
every other net held (flow/common/eco_slew_route.tcl). On the B0 engine it
put u_decision/eco_setup_buffer21734 (BUFx6f, SLVT) at (77.10, 54.88),
legalized to (76.63, 54.81), for the two far loads. Three rounds ran:

.. table:: Rounds of the setup ECO on L4's B0 engine

   =====  ================================================  ==================================
   Round  What changed                                      Result
   =====  ================================================  ==================================
   1      buffer planned before the Vt swaps, database      sign-off gds/wires and lvs: the
          written after the extraction                      GDS lacked 6 nm at 12 wire ends
   2      plan and placement in separate sessions, after    flow -3.43 to +14.14 ps (hold
          the swaps, database never written after an        +1.40 ps); sign-off: setup
          extraction                                        +23.2 ps, hold +1.4 ps, lvs pass,
                                                            power 11.127 mW; FAIL routing and
                                                            drc (M3 corner spacing at
                                                            (77.427, 43.333) between the new
                                                            net and a held net)
   3      routed nets given double spacing (a non-default   router: 0 violations; flow
          rule)                                             +14.14 ps, hold +1.40 ps; not
                                                            signed off before the session ended
   =====  ================================================  ==================================

Round 1 showed why the plan and the change stand in separate sessions: the
extraction orders every wire of the block again into the router's path form
without its patch rectangles, and a database written after it streams to a
GDS that lacks them. In round 2 the DEF of every net except output_take and
the new net was identical to that of the filled routing. The router had not
kept the deck's corner spacing on M3 to the held nets' special shapes,
which round 3's double spacing on the routed nets answers; whether it does
in sign-off is for the next full build to show.

The lane partition and the A0 engine have no setup miss after the swaps
(+10.64 ps and +17.15 ps in the flow), so the stage leaves them as they
are, and their L4 sign-offs stand.

Not run
=======

The B0 top was being rebuilt on round 2's engine views when the session
ended, and no B0 figure of L5 exists beyond the engine's rounds above. The
view probe was not run.
