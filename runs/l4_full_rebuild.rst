==========================================================
L4: every level of both revisions on the mended receive
==========================================================

L4 is one ``make signoff`` of commit e012a63 in an empty build folder on
the machine's 15 cores (not a clean clone, not a release run). It builds
the lane partition of record L3 again, both engines with the fanout limit
of L3, and both tops without the boundary bands, and runs every level's
sign-off and the own checks. The whole run took 4 h 51 min; each engine's
detailed route took 1 h 45 min (A0) and 2 h 8 min (B0), against 3 h 45 min
and 4 h 22 min in record L1.

Results
=======

.. table:: Levels of L4 (sign-off's figures; setup at SS, hold the worst)

   ==============  ============  ========  =======  ======  ========  =======  =====================
   Level           Verdict       Setup ps  Hold ps  IR %    Power mW  Clock    Failed
                                                                      slew ps
   ==============  ============  ========  =======  ======  ========  =======  =====================
   lane_quad       PASS          +11.6     +10.1    0.230   20.10     21.9     none
   ra_engine A0    PASS          +17.3     +6.0     0.302   11.27     31.8     none
   ra_engine B0    FAIL          -3.0      +1.4     0.310   11.13     27.7     slack
   dunlin_ra A0    FAIL          +6.9      +10.0    1.767   94.47     32.0     routing (1 violation)
   dunlin_ra B0    FAIL          +8.0      +10.1    1.768   94.32     32.2     levels (B0 engine)
   ==============  ============  ========  =======  ======  ========  =======  =====================

The lane partition's figures equal record L3's to the last digit, as the
same commit's layout at the same thread count should. The engines' slew
misses of record L2 are gone: at SS the worst data pin is at 294 ps (A0)
against the library's 320 ps, and no net has more than 24 loads.

B0 engine
=========

The B0 engine misses setup at two output ports by 3.0 ps at SS, in sign-off
as in the flow's ECO stage (-3.43 ps before and after its Vt swaps, which
mended hold from -8.22 ps to +1.40 ps)::

   u_output/skid_full$_SDFF_PN0_/QN  (SDFHx2_ASAP7_75t_SL)  0.3414
   u_output/_11524_/Y   OR2x6_ASAP7_75t_SL   22.52 fF       0.3760
   u_decision/_0862_/Y  OA211x2_ASAP7_75t_SL                0.5034
   ...
   q0_rd_adv (out)                                          0.6987
   data required time                                       0.6957
   slack (VIOLATED)                                        -0.0030

Every cell on the path is already SLVT, so the swaps cannot reach it. The
stage after the OR gate takes 127 ps, most of it the 22.5 fF wire from
u_output to u_decision. At global route the engine had +15.1 ps. A setup
repair with new cells on the routed database (repair_timing, legalizing
only the changed cells, rerouting their ten nets) was tried in a scratch
build; its detailed route reported over a million violations at 20 GB
within ten minutes and was stopped, so it is not part of the flow. The B0
engine is not signed off.

A0 top
======

The A0 top routed with one router violation left after 64 passes, which
sign-off's routing check fails::

   fail rules/Metal_Spacing/M3: clknet_1_0__leaf_u_error_counters/
   g_lane[2].u_counter/gated_clk and obstruction: ... at 257.985 25.008 um

The net is a clock leaf whose buffer stands west of the keep-out at its
height (x = 241.2 um, y = 24.8 um) and whose flops stand in the rows just
above it (y = 25.1 um and up), so its wire runs along the keep-out's top
edge, and an M3 end stops 15 nm above the obstruction there. Two
reroutes on a copy of the routed database, by a scratch script that is not
part of the project, did not clear it: the clock net and the 53 other nets
of the cells within 2 um ripped up and routed again (178, 125, 125, then 1
violation after four passes), and the same with a temporary 0.3 um M3
obstruction around the spot (one violation still after twelve passes,
stopped). The leaf buffer would have to move, or the rows beside the
keep-out be kept free of such leaves; neither is done.

B0 top
======

The B0 top passes every check of its own, the routing included (0 router
violations after its detailed route), and fails only the levels check,
which reads the B0 engine's failed run.

Flat timing and own checks
==========================

The own checks pass on every level of both revisions: the floorplan targets
at placement, scan shift through every chain, the Vt mix (SLVT 24.3% in the
quad, 18.9% and 18.7% in the engines, 18.4% in each top), the pin-to-cell
distances (worst 1.6 um in the quad, 3.5 um and 3.8 um in the engines), the
reset and latency checks, the register files' power and the B0 pin
comparison, and each check's failing case fails as it should. ``make
handoff`` built and checked the views of both revisions and of the lane
partition, on layouts that are not all signed off. The flat timing fails:

.. table:: Own flat timing of L4 (func mode; shift passes)

   ========  ==================  =================  =========================
   Revision  Setup at SS         Hold at FF         core_clk skew (limit 30)
   ========  ==================  =================  =========================
   A0        -10 ps              +6 ps              30.5 ps (SS), 30.1 (FF)
   B0        -25 ps              +1 ps              38.2 ps (SS), 42.2 (FF)
   ========  ==================  =================  =========================

Both setup misses are scan outputs timed in the functional mode, from
quad 3's last chain flops to the top's ports (A0:
u_quad3/u_status/am_lock_previous[2] to scan_out[30], B0:
u_quad3/u_status/lane_num[11] to scan_out[31]), which the tops' own
sign-off, on the partitions' views, passes. The A0 skew stands 0.5 ps over
its limit, against 41.6 ps in release 1.0's run R4.

Testbench
=========

The mutant checks of L4 give the figures of record L3: quad 93.3% / 100%,
each engine 96.7% / 90.0%, each top 93.3% / 90.0%. The top's two control
survivors are still the search limit's mutants 102 and 107.

After L4 the markers run gained a relock test on every lane: each lane's
markers lose one bit of M0 to M2 at six positions in a row, in four rounds
4k + 1 markers apart, and then at seven. With six, every lane must regain
marker lock at the fourth position since the loss without dropping block
lock or counting an error; with seven, every lane must drop block lock at
that position and lock again (specification 3.3). The bench passes on the
RTL of commit e012a63 (``--only lock,design,bench,coverage``: bench 15 of
15, coverage PASS), and the top's mutant check on it, run from a checkout
with the new bench, catches both survivors::

   102 (search count's clear stuck at 0, u_quad1.g_lane[3]): lane 7 lost
   block lock at stream column 10695, 263 blocks after the fourth miss
   107 (expiry's position term inverted, u_quad2.g_lane[2]): lane 10 lost
   block lock at stream column 10441, 777 blocks after the fourth miss

   mutants: 93.333 % (at least 85), 28 of 30 caught; 100 % (at least 70),
   20 of 20 caught

No layout depends on the bench, so the levels' layouts and figures above
stand; their mutant figures are those of the bench of e012a63.

Not run
=======

No release run was made, and the view probe was not run.
