==========================================
B1 to B3: revision B0 of engine and top
==========================================

B0 gives the north 9 um of the block to the host-side FEC encoder. It is
built by the A0 scripts with REVISION=B0 in the b0 flow variant (flow/b0.mk):
the top's outline, the engine's outline and region, and the engine's views
are the only inputs that change. The quads enter the B0 top as the very views
of A0.

Runs
====

* B1: the B0 top on the placement views of the B0 engine and the quads, to
  try the B0 floorplan, pin, grid and clock scripts. The target check
  (CHECK_REVISION=B0) passes on its placement: outline 420 x 141 um, the
  partitions in their regions, channels of 5.92 to 8.04 um against at most
  10 um, the top logic in its column and the host buffers in the north
  strip at y = 137 to 141 um. The pin comparison of its placement with the
  A0 final layout passes. A placement view carries no clock tree, so B1's
  timing says nothing of B0's.
* B2: the B0 engine, 100 x 127 um, from synthesis to its views, on six
  threads. Utilization at placement 52.8% (at most 54%), 59.9% final. The
  detailed router ended with no violation after 2 h 57 min. After the tree
  setup was +1.7 ps and hold -1.8 ps, at global route +3.7 ps and +5.9 ps,
  after the ECO +1.5 ps and +3.8 ps, and the final report read -0.2 ps and
  +6.0 ps. Its boundary registers lie 239.8 to 293.2 ps inside it at SS,
  271.2 ps on their mean (A0: 250.6 to 288.9 ps, 270.8 ps).
* B3: the B0 top on the quads' final views and the B0 engine's. After the
  tree its taps stood within 7.7 ps of the top's registers at SS (latency
  about 476 ps), with setup +0.9 ps and hold +9.9 ps.

Sign-off and checks
===================

Run S10 judged the B0 engine: every check passes but the clock slew at TT.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 77.452 ps (at most 60), reset_n$_DFF_P_/CLK; 17 of 8794 pins over
   figures: setup_slack_ns=0.006638 hold_slack_ns=0.001257 power_mw=11.308

The 17 pins are the reset register and 16 registers of the X1 stage of
lanes 9, 11 and 12. On the 127 um tall engine the tree ends each of these
gated lane clocks in a net of 7 to 9 registers that stretches 50 to 77 um
from one BUFx12, and it feeds the reset register at (67, 1.9) um from a
buffer 44 um away. The A0 engine's tree stays at 49.8 ps. The item stands in
signoff/pending. Its fix is a cap on the tree's cluster diameter in the
engine's settings and a rebuild from the tree, which did not fit into this
round. Setup is +6.6 ps (host_col_ready into host_col_data[3]), hold
+1.3 ps, IR drop 0.26%, DRC 0 and LVS passing.

Run B3, the B0 top on these views, routed with no violation and read setup
+17.8 ps and hold +7.7 ps in the flow's final report (+0.9 ps and +5.7 ps
on the routed database before fill). Its taps stood at -17.8 to +4.1 ps of
the top's registers at SS and -24.4 to +1.1 ps at FF after global route,
with the registers at 499 ps at SS. On the final layouts:

.. code-block:: text

   PASS west: 128 of 128 pins identical
   PASS south: 1056 of 1056 pins identical
   PASS east: 70 of 70 pins identical
   PASS north: 1059 pins, same set, layers and order
   PASS slot: SIZE 420 x 141 um, 2396 pin shapes and 23870 obstruction shapes inside
   PINS PASS

The target check with CHECK_REVISION=B0 passes on B3's placement as it did
on B1's. Both tops read the quads' views from one folder, written at the
S5 layout and not rewritten since; their SHA-256 sums begin with

.. table:: Quad views read by both revisions

   ================  ================
   File              SHA-256 (first 16)
   ================  ================
   lane_quad.gds     365dbbcfb65cf05e
   lane_quad.lef     c451f1cf180197e1
   lane_quad_SS.lib  bd1fa7baae348795
   lane_quad_TT.lib  f6067a0f82391a4d
   lane_quad_FF.lib  b7990cb1501e2c73
   ================  ================

Flat timing of B0 in the functional mode (run F3) passes setup and hold at both corners: +2 ps and +12 ps at SS, +134 ps
and +5 ps at FF. The management request inputs, which missed hold by 6 ps
at FF in A0's run F2, now pass: B0's top was built with the flow's hold
margin on them. The core_clk skew between levels fails, up to 60.3 ps at SS
(u_quad1 to the engine) and 48.4 ps at FF (u_quad0 to the top), since the B0
engine's boundary registers spread over 53 ps inside it (39 ps in A0). It
shares the cause and the fix of record C1.

Run F4 timed the same layouts flat in the shift mode (make b0-flat-timing
with FLAT_MODES=shift, at 7e592c7). Both corners pass, with the quads' shift
crossings bounded by clock pair as in A0.

.. code-block:: text

   FLAT PASS shift slow setup 0.037 hold 0.020
   FLAT PASS shift fast setup 0.208 hold 0.007

Run S11 judged the B0 top on B3: every check passes but levels, which
fails because the B0 engine's own run (S10) fails on its clock slew.

.. code-block:: text

   FAIL  levels       1 of 2 items passed
         fail ra_engine: build/signoff/full-ra_engine_b0/report.json says FAIL
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL dunlin_ra_b0 (not signed off): 28 passed; failed: levels

Setup is +11.3 ps at SS, hold +10.0 ps, static IR drop 1.75%, clock skew
31.2 ps, core_clk latency 467 ps, DRC 0, LVS passing, and the die area
59,220 um2 meets its goal.

Hand-off views of B0
====================

make handoff-B0 (at 7e592c7) wrote B0's views from the B3 layout, each
corner's Liberty and SPEF in a session of its own, and its check passed:

.. code-block:: text

   PASS lef: dunlin_ra 420 by 141 um, 2313 signal pins
   PASS lib corners: insertion delay of core_clk 344.24463 / 266.50012 / 227.62114 ps (SS / TT / FF, rising, latest)
   PASS sdc func: clocks core_clk rx0_clk rx1_clk rx2_clk rx3_clk, 2363 objects named, 4622 budgets from a reference pin
   PASS pins north: 1059 pins
   HANDOFF PASS: build/handoff/B0
