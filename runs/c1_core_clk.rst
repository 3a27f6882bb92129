=====================================
C1: core_clk distribution at the top
=====================================

Run S6 left three misses with one cause: the top's core_clk latency of 724 ps
at SS. host_col_ready missed setup into the engine by 27.8 ps, core_clk at
the registers at both ends of the paths between levels was up to 120 ps
apart, and flat timing missed setup by 4 ps and hold by 20 ps at the
management and host ports. The fix was judged at global route (run T3) and
on the routed top by flat timing (run F2) and sign-off (runs S8 and S9; S9
gives SIGNOFF PASS).

What the tools showed
=====================

The host_col_ready path at SS in run S6, read with sta on the routed top and
the partitions' views:

.. code-block:: text

   377.5  core_clk_trunk_buffer_11/Y      12 BUFx12 trunk stages to the column
   515.8  core_clk_pad_buffer_55/Y        7 pads ahead of the column tap
   757.0  u_error_counters/.../count[6]   reference register, behind a clock gate
   1386.5 u_engine/core_clk               capture tap: 8 stages and 8 pads
   -106.8 library setup time              the engine's view, host registers early
   -26.6  slack (VIOLATED)

The engine's own run put its host registers at 261 ps against a mean register
at 302 ps, and its tap was balanced on the view's insertion delay of 296 ps,
which is its latest register's. The quads' view gives 170 ps, while their
registers next to their pins sit at 123 ps at SS. Flat timing showed the
result as skew between levels:

.. code-block:: text

   SKEW FAIL slow 119.6 u_quad2 -> top    (u_status/block_lock -> u_status_capture)
   SKEW FAIL slow -81.0 top -> u_quad2    (u_reset_pipeline -> core_reset_n)
   SKEW FAIL slow -54.4 u_engine -> u_quad2

Diagnosis
=========

* The trunk had a buffer at every tap, twelve stages over 377 ps to the
  column, and every tap was padded to the column, which was the latest.
* The top's own tree spread its registers over 58 ps: those behind the
  counters' clock gates came about 30 ps after the free-running ones, and the
  port budgets' reference register was one of the late ones.
* The taps were balanced on each view's insertion delay, the latest register
  of the partition, and not on the registers at the pins.
* 5% of on-chip variation on about 700 ps of uncommon latency on each side
  of a port path cost more than the 30 ps that the top kept.

Fix
===

* A trunk of seven BUFx16f buffers 70 um apart along the same 420 um route,
  each tap on the trunk net that passes it.
* Each partition's view session writes the latency of its boundary registers
  at each corner (make views-LEVEL), and the top balances its taps on it.
* The top's leaves are padded to the latest leaf after the tree, three
  rounds: 58 ps of spread at SS became 17 ps.
* The engine's host budgets take 15 ps more on each side for the top's
  uncommon latency (545 ps of input delay, 515 ps of output delay). The
  engine's run on its S4 layout passes with them (run S7: +12.6 ps).

Figures
=======

.. table:: Before and after

   ====================================  =====================  ==========================
   Figure                                S6                     T3, F2, S8
   ====================================  =====================  ==========================
   trunk stages to the column            12, 377 ps             5, 202 ps (SS)
   mean register arrival, SS / TT        724 / 712 ps           505 / 387 ps (clock-table)
   taps at global route, SS              within 19 ps           -12.8 to +9.1 ps
   worst setup at the top, SS            -27.8 ps               +2.2 ps (S9), host input passes
   flat func setup / hold, slow          -4 / -20 ps            +5 / +17 ps
   flat func hold, fast                  -18 ps                 -6 ps (management inputs)
   flat shift hold, slow / fast          -436 / -252 ps         +21 / -3 ps
   skew between levels, slow             up to 119.6 ps         up to 47.7 ps
   skew between levels, fast             up to 78.5 ps          up to 33.3 ps
   ====================================  =====================  ==========================

What stays open
===============

Two pairs at SS and three at FF still exceed the 30 ps between levels:

.. code-block:: text

   SKEW FAIL slow -47.7 u_quad1 -> u_engine  (col_data[187] -> g_lane[6].lane_data[55])
   SKEW FAIL slow -36.1 top -> u_engine      (engine_rst_n -> u_engine/reset_n)
   SKEW FAIL fast -33.3 u_engine -> u_quad0  (fill_low -> read_enable)
   SKEW FAIL fast  33.1 u_quad0 -> top       (err_count[16] -> err_count[16])
   SKEW FAIL fast -31.6 top -> u_quad0       (quad_stage_n -> core_reset_n)

The engine's boundary registers spread over 39 ps inside it at SS (250.6 to
288.9 ps), and a quad's over 21 ps (115.3 to 135.8 ps). With both ends of a
pair free to lie anywhere in these spreads, no tap setting holds both
directions of a pair within 30 ps: u_quad1 to the engine reads -47.7 ps and
the engine to u_quad1 +19.5 ps, 67 ps apart. The reset register of the
engine hangs on its free-running branch and comes 20 ps before its other
boundary registers. At FF, the pads of quads 0 and 1 (about 300 ps of BUFx2
at SS) shrink less than the trunk and the engine's tree, so the balance on a
weighted mean leaves quad 0 about 20 ps early there.

This is the second attempt at the skew between levels, after the balance on
means of run S6. The third works inside the partitions, where the spread
lies. Run E1 took the engine's S4 placement through the tree again with
BOUNDARY_LEAF_BALANCE=1 (flow/common/leaf_balance.tcl): each leaf net that
clocks boundary registers is padded to the latest such leaf, three rounds.

.. code-block:: text

   boundary round 1: 2352 registers on 292 leaves from 259.5 to 307.1 ps
   boundary round 2: 2352 registers on 292 leaves from 290.5 to 313.8 ps
   boundary round 3: 2352 registers on 292 leaves from 303.8 to 322.2 ps
   setup at slow: WNS -27.1 ps, TNS -3064.7 ps
   hold at fast: WNS -14.3 ps, TNS -2875.0 ps

The boundary registers came within 18 ps of each other (48 ps before, on the
weighted mean of SS and FF), but the padded leaves also clock internal
registers, whose paths to and from the unpadded ones lost setup and hold:
after the tree's repair the engine missed by 27.1 ps and 14.3 ps, against
+7.8 ps and +6.0 ps at the same stage of run S4, with 2,432 hold buffers.
The next step is to give the boundary registers leaves of their own before
the tree is built, so that padding them moves no internal register, and to
build the top's pads from the trunk's buffers and wire so that they scale
between the corners as the trunk does. It needs the partitions and the top
rebuilt from the tree.
