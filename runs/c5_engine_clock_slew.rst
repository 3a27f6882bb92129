=================================
C5: clock slew of the B0 engine
=================================

Run S10 judged the B0 engine and failed it on one check, the clock slew at
TT: 77.5 ps against 60 ps at 17 of its 8,794 register clock pins. The A0
engine passes the same check at 49.8 ps (run S7). This record follows the
fix from the tree to the clean sign-off run of the release.

What the tools showed
=====================

.. code-block:: text

   slew/func/TT  fail  77.452 ps (at most 60), reset_n$_DFF_P_/CLK; 17 of 8794 pins over

The routed B0 engine (B2) was read with an own script that measures, for
every register clock pin, the Manhattan distance from the buffer that
drives its net, and with the routed DEF for the layers of the worst nets.

.. code-block:: text

   83.1 um  clkbuf_3_5__f_u_input/u_register/g_lane[4].lane_clk  BUFx8
   70.5 um  clkbuf_3_6_0_u_output/u_x1/g_lane[9].lane_clk         BUFx12
   61.3 um  clkbuf_4_4__f_core_clk_regs -> reset_n                 BUFx8
   pins beyond 45 um: 53 in B0, 15 in A0

   reset_n's net: M2 19.5 um, M3 53.8 um, M4 21.3 um
   lane 11 X1 net: M2 6.1 um, M3 45.8 um, M4 31.5 um, M5 7.4 um

Diagnosis
=========

The tree builder hangs some registers of the gated lane branches, and the
reset register, straight on a branch net instead of a leaf, up to 83 um from
the branch's buffer. In the 127 um tall B0 engine more of them lie far from
their buffer than in A0, and the router takes most of each such net on M3,
whose resistance per um is about twice that of M4 and M5. The slew at the
far registers is set by that wire.

Fix
===

Four changes were tried on the B0 engine's placement, each through the
tree and its timing repair (make b0-cts-ra_engine in a scratch build), and
judged by the tree's own figures and an estimate of the register clock
arrivals at SS with placement parasitics.

.. table:: Tree-stage trials (B0 placement unless noted)

   ==============================================  ==========  =========  ============  =====================================
   Trial                                           Setup, ps   Hold, ps   Hold buffers  Finding
   ==============================================  ==========  =========  ============  =====================================
   as built (run B2)                               +1.7        -1.8       1,387
   cluster diameter 30 um, 20 um                   n/a         -19.9,     4,640 and     every leaf rebuilt, hold repair
                                                               -13.9      3,306 on      still running, stopped
   a BUFx4 among each group of distant registers   -0.8        +2.9       1,395         A0: port registers up to 350 ps,
                                                                                        35 ps after the rest (port skew)
   a copy of the net's buffer among them           -9.8        -3.3       4,379         clocked early, port budgets'
                                                                                        reference moved
   move to the nearest net of the same level       +1.7        -1.8       1,385         few nets of a level lie near,
                                                                                        most registers stay
   nets routed at twice width and spacing          +1.7        -1.8       1,387         tree unchanged, 20 nets wide
   ==============================================  ==========  =========  ============  =====================================

The last one is kept (flow/common/cts_post.tcl, CLOCK_PIN_REACH = 45 um in
the flow settings). A clock net that reaches a register more than 45 um from
its buffer gets a non-default rule of twice the width and spacing on M2 to
M6, which halves the resistance of its wire and leaves the tree and the
port budgets' reference as they were. The quads' farthest register lies
41.5 um from its buffer, so the quads are unchanged, and the top has its own
post-tree step. The slew itself is known only after routing and extraction:
the clean sign-off run of the release (record R1) judges it.

Outcome in run R1
=================

The clean sign-off run R1 (record R1) built both engines with the rule.
The A0 engine has 8 such nets. Its detailed route took 2 h 32 min, and it
reached 0 violations only at its 19th pass, after several passes held 3 to
5 Rect Only violations on M4. Its sign-off passes with a clock slew of
40.8 ps at TT.

The B0 engine has 20 such nets. Its detailed route still held 89 violations
at the 11th pass and 62 during the 12th (39 Rect Only on M2 and 33 on M5 at
the 11th), and its memory grew to 34 GB while three other runs shared the
machine, until the run was stopped by the machine's memory limit after
3 h 33 min. Run B2, without the rule, routed the same placement to 0
violations. The wide rule is therefore the likely cause of the stubborn
Rect Only violations, and the B0 engine has no layout with the fix yet. The
next trial limits the rule to the upper layers or replaces it with a
limit on the layers of those nets, judged by a route of the B0 engine
alone.

The A0 top's sign-off in run R1 then failed DRC on 19 markers of two rules,
all at the engine's west edge (x = 138 to 140 um), in windows that the
engine's own run did not draw:

.. code-block:: text

   fail rule/M4.W.3 17 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   fail rule/M5.W.3 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width'

Twice the minimum width is exactly what the deck forbids on M4 and M5, so
the wide rule itself is wrong for this kit. The flow leaves the step off
(CLOCK_PIN_REACH unset), which restores the tree and routing of runs S4, S7
and B2. A rule of three times the width on M4 and M5, or a limit on the
layers of those nets, is the next trial, each judged by the deck over the
whole engine before its top is built.
