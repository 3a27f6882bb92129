=====================================================================
L6: the A0 engine's port skew, the B0 engine's hold, the tops' slew
=====================================================================

Sign-off of commit 9b731ed from a clean checkout (``make signoff``, on two
machines) failed four levels on items outside the pending list:

.. table:: Misses of commit 9b731ed (sign-off's figures)

   ===================  =========================================================
   Level                Miss
   ===================  =========================================================
   ra_engine (A0)       clocks port_skew/func/SS/core_clk: 68.6 ps (at most
                        50 ps), u_align/lane_num[38] at 325.9 ps against the
                        mean of 257.3 ps; 77 of 2,391 port registers over
   ra_engine (B0)       slack hold/func/FF and hold/shift/FF: -1.15 ps,
                        q0_col_data[15] to u_input/u_register/g_lane[0]
                        .lane_data[15]; 10 of 17,697 endpoints, -5.0 ps in all
   dunlin_ra (A0)       electrical slew/func/SS and slew/shift/SS: wire2802/A
                        329.4 ps (at most 320 ps), 1 pin over
   dunlin_ra (B0)       electrical slew/func/SS and slew/shift/SS:
                        u_status_capture/err_count[33] D 327.2 ps, 1 pin over
   ===================  =========================================================

L6 built the partitions again in an empty build folder on this machine (15
cores, the pinned thread counts: quad 6, engine 7), first at commit
9b731ed, whose runs repeat exactly, to read the causes, then with the
mends of commits 1f4e475 (the boundary leaves) and 436f2a7 (the ECO
stage). Every figure rests on the register files' typical view or on the
partitions' views, so all of them are estimates, as in every record.

A0 engine: port skew
====================

Sign-off holds every register on a port path to within 5% of the period
(50 ps) of the mean clock arrival over all the clock's registers, at every
corner. A probe by hand (openroad on the tree's database, the flow's SDC,
placement parasitics) read commit 9b731ed's A0 tree:

- 77 boundary registers more than 50 ps after the mean at SS, the same 77
  that sign-off counted on the routed layout; the latest at +57.1 ps at the
  tree (sign-off, routed: +68.6 ps), on the eight leaves
  clknet_leaf_120 to 127 of u_align, all below clkbuf_4_7__f_core_clk_regs.
- The boundary padding's log: leaves 224.3 to 280.6 ps in the first round,
  257.7 to 306.6 ps in the second, 260.9 to 324.2 ps in the third (SS and
  FF weighted), so the rounds overshot the target of 280.6 ps.
- The net of clkbuf_4_7__f_core_clk_regs fed the eight leaf buffers and one
  boundary register of its own, u_decision/avail_q[24]. The padding took
  that net for a leaf and put three pads ahead of its buffer, on top of
  the pad ahead of each of the eight leaf buffers, so the whole subtree
  stood late. The register stayed on that net because the step that gives
  boundary registers leaves of their own compared the database's escaped
  names ("avail_q\[24\]") with the timer's, and counted no clock buffer
  as a sink that must keep its arrival.

Two mends were tried from the tree on, in this order:

.. table:: A0 engine's tree, boundary registers against the mean (probe)

   ==========================================  =============  =============  ==========
   Build                                       Leaves (ps)    Latest, SS     Over 50 ps
   ==========================================  =============  =============  ==========
   commit 9b731ed                              260.9 - 324.2  +57.1 ps       77
   pads trimmed after the rounds only          260.9 - 308.8  +41.0 ps       0
   register moved to a leaf of its own,        260.9 - 280.8  +27.1 ps       0
   and trim (commit 1f4e475)                                  (FF +30.1 ps)
   ==========================================  =============  =============  ==========

The trim alone removed the eight pads next to the late leaf buffers and
left the three above them; since routing added 11.5 ps to the latest
register in commit 9b731ed, +41.0 ps at the tree would not have held at
sign-off, so that run was stopped during routing and not signed off. With
commit 1f4e475, avail_q[24] moves to a sibling of clkbuf_4_7__f (16
registers on 7 leaves of their own, against 15 on 6), the rounds converge
in two (260.9 to 280.8 ps) and the trim removes nothing.

The same probe on the tree databases of the B0 engine and the lane
partition of commit 9b731ed found no net that holds a boundary register
and feeds a clock buffer (the tree's dummy loads aside), so commit 1f4e475
changes neither: their flows were not run again from the tree.

Not mended: for a net that feeds no clock buffer, the step still compares
the database's escaped names, so boundary registers whose names hold
brackets stay on leaves that they share with internal registers (15 and 16
registers moved in the engines, of 2,353). Mending it moves most of the
engines' boundary registers and needs both engines rebuilt from the tree.

B0 engine: hold, and the tops' slew
===================================

The ECO stage's Vt swaps slow a hold path only where one of its cells has
a slower flavor and setup slack to spare, and in commit 9b731ed they left
the ten quad 0 inputs failing. The setup buffer step of the stage (flow/common/
eco_setup.tcl) now also plans a delay cell (HB1xp67, RVT) ahead of each
register data pin whose hold slack stays under 3 ps on the extracted
routed database, where its setup slack is at least 60 ps; the cells are
placed with every other cell locked and routed with every other net held.
The routing of that step now also releases the held nets that stand corner
to corner within 0.04 um of a routed wire on its layer, since the router
keeps no corner spacing to held shapes (the M3 corner spacing failure of
the setup buffer in the B0 engine of run R5).

For the tops' slew, the stage's Vt swaps (flow/common/eco.tcl) now also
take the driver of each signal net whose slowest load pin (macro pins
aside) is within 5% of the slew limit at SS to a faster flavor, where the
driver keeps 20 ps of hold slack, in up to two rounds. A net that a port
or a partition drives, or whose driver is already SLVT, is reported and
left.

Results
=======

Lane partition (commit 436f2a7's ECO stage on the route of commit
9b731ed's flow, which the mends do not change): the ECO stage found no
endpoint under 3 ps of hold slack and no net over 304 ps, and sign-off
(``make signoff-lane_quad``) gave SIGNOFF PASS, 27 checks passed:

.. table:: Lane partition of L6 (sign-off's figures)

   ======================  ==================================
   Figure                  Value
   ======================  ==================================
   Setup at SS             +7.79 ps
   Hold at FF              +8.74 ps
   Port skew               9.8 ps
   Clock skew, slew        27.5 ps, 22.9 ps
   IR drop                 0.254%
   Routing, DRC deck       0 violations
   Power (TT)              20.10 mW
   ======================  ==================================

The layout picture is runs/lane_quad_routed.png.

Engines and tops: not finished in L6. When the session's time ran out,
the B0 engine (route of commit 9b731ed's flow) was in the fourth pass of
its detailed route and the A0 engine (from the tree with commit 1f4e475)
in the second, on 14 of the 15 cores. So the ECO stage's delay cells and
slew swaps have not run on an engine or a top, no engine or top of these
commits has been signed off, and the four misses of commit 9b731ed stand
as its sign-off measured them. The A0 engine's port skew is known only at
the tree, by the probe above.

CI (.ci/run on a clean clone of commit 436f2a7, empty HOME): 17 passed,
0 failed.
