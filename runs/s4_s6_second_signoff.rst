===============================================
S4 to S6: second whole sign-off runs
===============================================

Every level was built again with the fixes that runs S2, S3 and the trials
T2 called for, then judged by make signoff-LEVEL (the whole run, both
modes). The flow of commits 4047184 to 68345eb was used: lane_quad's ECO ran
at e33234b, and the engine's last ECO at 68345eb. The memory views are
typical only, so slack on paths that touch a register file, and the memory
power, are estimates.

S5: lane_quad
=============

The quad now times the lane words from its rx_clk pin (Section 12.2 of the
specification), its hold repair may use the HB delay cells, and the core
domain's copy of each lane's error count is no longer cleared by a core reset
(the testbench's new resets check failed on it). Built from synthesis (six
threads), the clock-tree step met hold behind the 230 ps rx tree with 1,489
hold cells, +4.1% area:

.. code-block:: text

   RSZ-0046 Found 756 endpoints with hold violations.
       0 |  0 |    0 | +0.0% | -231.908 | -60084.160 | g_lane[0].u_rx/word[30]$_DFF_P_/D
   final |  0 | 1489 | +4.1% |   -2.947 |     -4.003 | u_read/hold$_SDFF_PN1_/D

The ECO stage made two hold and two setup swaps. SIGNOFF PASS lane_quad.

.. table:: lane_quad sign-off figures (S5)

   ============================  ==========================
   Figure                        Value
   ============================  ==========================
   setup slack (func, SS)        +0.58 ps
   hold slack (shift, FF)        +1.08 ps
   clock skew / port skew        32.2 ps / 10.4 ps
   clock slew (TT)               28.2 ps
   placed cells, utilization     19,959, 56.5%
   power (workload, TT)          27.9 mW, of which 23.5 mW macros
   static IR drop                0.26% (limit 0.5%)
   DRC, router violations        0, 0
   lines / branches              98.2% / 96.8%
   mutants all / control         93.3% / 100%
   ============================  ==========================

A first ECO on this quad wrote the database after extracting it. The routing
check then found 7,695 M2 min-area markers, and on the engine lvs found 12 M2
wires of the database missing from the GDS, both absent before the ECO. The
ECO now applies its swaps in a second session that only reads, swaps and
writes, and the rerun passes both.

S4: ra_engine
=============

The engine was routed with a 30% slew margin and a 15 ps setup margin
(SIGNOFF FAIL before the ECO on hold at FF, -0.95 ps, scan_in[11] into the
first window stage, 3 endpoints, the run's other checks passing). The ECO
stage then swapped Vt flavors: 22 input buffers and 2 logic cells at first,
which left two register-to-register scan hops in u_skid at -0.48 ps, and
then, with launching registers allowed, 271 cells.

The second ECO's swaps passed lvs, so a launching register's flavors share
one layout as the logic cells' do. SIGNOFF PASS ra_engine.

.. table:: ra_engine sign-off figures (S4)

   ============================  ==========================
   Figure                        Value
   ============================  ==========================
   setup slack (func, SS)        +17.0 ps
   hold slack (func, FF)         +0.003 ps
   clock skew / port skew        70.7 ps / 26.3 ps
   clock slew (TT)               49.8 ps
   placed cells, utilization     54,135, 57.8%
   power (workload, TT)          11.4 mW
   static IR drop                0.25% (limit 0.5%)
   DRC, router violations        0, 0
   lines / branches              98.8% / 98.7%
   mutants all / control         96.7% / 90.0%
   ============================  ==========================

The three surviving mutants (u_align's map_load inverted or true through
RUN, and a reset into RELEASE) are equivalent in the system, by reasoning
that is not proved: the lane numbers cannot change in RUN, since a new lane
number needs marker lock to drop, which faults the engine to HOLD, and the
quads clear their lock flags in the same reset, so the engine returns to
HOLD one cycle later. Each changes only the lane-map clock gate's activity or
the engine alone.

S6: dunlin_ra
=============

The top was built on the S4 and S5 views with the port buffers at their
pins, the 150 um wire-length repair, M8 and M9 at a 10 um pitch, the scan
budgets of 20% in the functional mode and the taps balanced again on global
routes. The taps came out within 16 ps at global route, and the ECO stage
made 21 hold swaps. Its GDS was merged again once the engine's last ECO had
changed the engine's GDS.

.. code-block:: text

   route round 1: column    slow  755.5 ps   0.0 ps behind
   route round 1: u_quad2   slow  725.4 ps  15.9 ps behind
   finish: setup at slow: WNS -22.6 ps, TNS -24.1 ps   hold at fast: WNS 7.3 ps

The first whole run on this top failed the levels check alone: it read the
engine's run while that run was being repeated on the engine's last GDS.
Repeated once the engine's run had passed, it gives SIGNOFF OPEN: two items
open under signoff/pending, and the other 27 checks passing, DRC and LVS
included. The workload power read 114.0 mW in the first run and 125.4 mW in
the recorded one, on the same layout; the cause was not looked into.

.. table:: dunlin_ra sign-off figures (S6)

   ============================  ==========================================
   Figure                        Value
   ============================  ==========================================
   setup slack (func, SS)        -27.8 ps, host_col_ready into u_engine,
                                 7 endpoints (+79.4 ps at TT)
   hold slack (FF)               +7.3 ps
   clock skew / port skew        46.6 ps / 13.8 ps
   clock latency / slew (TT)     712 ps / 28.1 ps
   static IR drop                VDD 4.29%, VSS 4.70% (limit 2.5%), at the
                                 quads' centers
   power (workload, TT)          125.4 mW
   DRC, router violations        0, 0
   lines / branches              98.9% / 98.1%
   mutants all / control         90.0% / 95.0%
   ============================  ==========================================

host_col_ready has 500 ps of input delay at the port and the engine takes
530 ps of it, so the top keeps 30 ps. The top's registers, from whose mean
arrival the port delay counts, and the engine's registers share the core_clk
trunk only up to the engine's tap, and 5% of OCV on the rest of about 700 ps
of latency takes more than that. The fix lies in the split between the top
and the engine, which both need to be built again.

The IR drop halved with M8 and M9 at a 10 um pitch (VSS 9.95% in run S3).
Each quad's current still meets its worst drop in the middle of the quad,
where the analysis takes it, and the path from the quad's M5 pins through the
top's M6 and M7 straps has not been analysed further.

Own checks
==========

The floorplan, channel, keep-out, pin and chain checks pass on the placed
databases (lane_quad 53.0%, ra_engine 50.3%). The scan shift through every
chain, the four-state reset run, the latency check and the Vt mix (SLVT 24.6%
quad, 17.6% engine, 21.5% top) pass on the final ones. Flat timing across
the levels fails, as listed in signoff/pending:

.. code-block:: text

   FLAT FAIL func slow setup -0.004 hold -0.020
   FLAT FAIL shift slow setup 0.074 hold -0.436
   SKEW FAIL slow 119.6 u_quad2 -> top (u_quad2/u_status/block_lock[1] -> ...)
   FLAT SUMMARY: FAIL, 34 failure lines over 40 checks

The functional hold misses are on the management inputs into the decoder's
skid registers. The shift-mode misses are the quads' own rx to core
synchronizer inputs, which the quads' constraints except and the top's, read
flat, do not. The skew between levels exceeds 30 ps on most pairs: the taps
are balanced on each partition's mean register arrival, while the check
takes the registers at both ends of each path.

.. image:: dunlin_ra_routed.png
