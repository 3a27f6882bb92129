========================================
R1: clean sign-off run of both revisions
========================================

``make signoff`` ran once from a clean clone of commit aaafa15, with an
empty build folder, for the release. It builds the quad, the A0 engine and
the B0 engine side by side (6, 7 and 7 threads), each top on its
partitions' views, runs the sign-off command at every level and then the
own checks and the hand-off. The clone has no locked limits beside it, so
the lock check reads N/A there; it passes in the project's own checkout.

Results by level
================

.. table:: Run R1 (commit aaafa15)

   ==================  =================  ========================================================
   Level               Result             Figures
   ==================  =================  ========================================================
   lane_quad           SIGNOFF PASS       setup +0.58 ps, hold +8.6 ps, IR 0.25%, DRC 0, clock
                                          slew 28.2 ps, 19.9 mW; layout 32 min, sign-off 17 min
   ra_engine (A0)      SIGNOFF PASS       setup +7.9 ps, hold +1.2 ps, IR 0.26%, DRC 0, clock
                                          slew 40.8 ps, port skew 26.9 ps, 11.1 mW; layout
                                          3 h 17 min, sign-off 24 min
   dunlin_ra (A0)      SIGNOFF FAIL       DRC alone: 19 markers of M4.W.3 and M5.W.3 in the
                                          engine's wide clock nets (record C5); setup +25.3 ps,
                                          hold +10.0 ps, IR 1.75%, clock skew 27.4 ps, latency
                                          481 ps, die area 63,000 um2, 93.4 mW; sign-off 53 min
   ra_engine (B0)      layout failed      detailed route stopped by the machine's memory limit
                                          after 3 h 33 min, 62 violations left (record C5)
   dunlin_ra (B0)      not built          its engine's views are missing
   ==================  =================  ========================================================

``signoff run --release`` at lane_quad and at the A0 engine, on the same
layouts, gives SIGNOFF PASS at both (27 and 26 checks). The engine's deck
ran on a sample of its windows, and the A0 top's run found 19 markers in
the engine's wide clock nets that the engine's runs did not draw (below),
so the engine's pass does not hold for its whole layout.

Flat timing of A0
=================

The own flat timing on R1's A0 layouts (scripts/flat_timing.sh, all four
modes and corners) passes setup and hold in both modes at both corners. The
management inputs that missed hold at FF by 6 ps in run F2 now pass with
the top's port hold margin.

.. code-block:: text

   FLAT PASS func slow setup 0.014 hold 0.013
   FLAT PASS func fast setup 0.144 hold 0.003
   FLAT PASS shift slow setup 0.087 hold 0.023
   FLAT PASS shift fast setup 0.238 hold 0.006
   SKEW FAIL slow -48.6 u_quad1 -> u_engine
   SKEW FAIL fast 42.3 u_quad0 -> top
   SKEW FAIL fast -34.9 top -> u_quad0

The core_clk skew between levels still fails against 30 ps. The rebuilt
engine's boundary registers spread from 246.6 to 290.8 ps at SS (44 ps) and
the quad's from 115.3 to 135.8 ps, so the cause is that of record C1, and
the three attempts listed there stand.

What failed in the run
======================

The A0 top fails sign-off on DRC alone. The deck ran on 126 of the top's
630 windows and found 17 markers of M4.W.3 and 2 of M5.W.3 at the engine's
west edge, where the engine's clock nets were routed at twice the minimum
width, a width that those rules forbid. The engine's own run drew other
windows and passed. The wide rule is now off in the flow (record C5), so
the next clean run builds the engine as in runs S4 and S7.

The B0 engine's detailed route ran with the A0 engine's and the quad's
sign-off on the same 47 GB machine. During its 12th pass, on 62 Rect Only
violations around the wide clock nets, its memory grew from 18 to 34 GB and
the run was killed. No B0 layout with the clock slew fix exists, so the B0
engine, the B0 top and their sign-off failed in this run. The B0 figures of
the project overview stay those of runs S10, S11, F3 and F4.

Own checks and hand-off
=======================

The own checks that need only A0 passed: the floorplan and scan targets at
placement, scan shift through every chain, the four-state reset, latency,
Vt mix and memory power on the final layouts, and the failing cases of the
flat timing, memory power and pin comparison. make handoff built and checked
the lane partition's and A0's views (HANDOFF PASS for both) and failed on
B0, whose top has no layout. The B0 target check, B0 flat timing and the B0
pin comparison failed for the same reason.

Two failing cases of the own checks could not build their bad input on the
new layouts and failed. The top's target case read the column's outline as
text, which since the B0 variant holds the make variable of the block
height, and the scan case looked for scan_in[0] straight on a flop's SI
pin, where the rebuilt quad has a hold buffer. Both are mended (commit
d49816b): the column reaches the die's north edge read from the database,
and the scan case follows buffers from the port. Run by hand on R1's
layouts, both now fail their bad inputs as expected.

Running the rest of the failing cases by hand then showed a third miss,
older than this run: the latency case held the check to 5 cycles and
expected a failure, but at LOOKAHEAD 1 the design's latency is 5 cycles, so
the case passed and its target failed. It now holds the check to 4 cycles,
one below the design, and fails as expected. The scan cases of the top, the
Vt mix and the four-state reset fail their bad inputs as expected.

The script started the B0 top although its engine's layout had failed, and
the top then failed on missing views. make signoff now marks a failed
partition layout and fails the top that waits on it without building it.
