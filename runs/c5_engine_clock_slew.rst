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

Second fix: sibling buffers
===========================

Since wider wires are barred by the deck, the distant registers are now
given a short wire instead. Each group of registers beyond CLOCK_PIN_REACH
(45 um, set for the engine only) from the buffer of its net moves to a
sibling of that buffer: the same cell, fed from the same net, placed at the
group's centre (flow/common/cts_post.tcl, commit 5f2ac0b). The registers are
then one buffer from their former parent, as the near registers of the net
are, so the step neither adds a stage (the series buffer's 35 ps) nor
changes a wire's width. Nets driven by a clock gate keep their registers.
This is the trial "a copy of the net's buffer among them" of the first
table, which was judged at the tree stage alone; its tree-stage figures
below are the same to the last digit.

Run E2 took the B0 engine's B2 placement through the tree and global route
with this step in a scratch build (make b0-cts-ra_engine and
b0-global-route-ra_engine). The step made 20 siblings for 53 register clock
pins, the reset register among them. The clock slew at TT was estimated for
every clock sink with the global route's parasitics (own script, not the
sign-off command):

.. table:: Run E2 against run B2, same placement

   ===========================================  ===========  ===========
   Figure                                       B2           E2
   ===========================================  ===========  ===========
   setup at SS after the tree (flow)            +1.7 ps      -10.0 ps
   setup at SS at global route (flow)           +3.7 ps      +4.3 ps
   hold at FF at global route (flow)            +5.9 ps      +6.0 ps
   global route overflow                        0            0
   worst register clock slew, TT (estimate)     83.7 ps      under 58.3 ps
   clock sinks over 60 ps, TT (estimate)        26           7, all buffer inputs
   ===========================================  ===========  ===========

The estimate reads the B2 reset register at 83.7 ps, where sign-off read
77.5 ps on the routed layout (run S10), so it is pessimistic by about 6 ps.
Sign-off's clock slew check counts register clock pins only (8,794 in the
engine). The seven buffer inputs over 60 ps in the estimate are the inputs
of siblings and of the gated lane 11 tree.

The tree-stage miss of -10.0 ps is on the column inputs of quad 1 into the
lane 6 input registers (q1_col_data[132] to
u_input/u_register/g_lane[6].lane_data[0]). Those registers are clocked
about 73 ps ahead of the port budgets' reference register, so their hold at
FF takes a 136 ps delay cell that is then too slow at SS. The same path
reads -2.9 ps in B2's tree-stage database with the same estimate; the
reference register moved by 3 ps between the two trees. The step itself
touches none of those registers, and at global route the run is at +4.3 ps.
The record of the first trials above gives 4,379 hold buffers for "a copy of
the net's buffer among them" against 1,387: that figure is the resizer's
count line. The tree-stage databases hold 4,266 cells named hold* with the
siblings and 4,257 in run B2's own database, so the sibling step does not
multiply hold repair; the earlier reading of that trial was wrong.

The fix is judged by sign-off on the routed layouts of the clean run R2.
