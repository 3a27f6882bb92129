===================================================================
L8: the engines on the boundary leaves' name match and the ECO stage
===================================================================

L8 is one ``make signoff`` (scripts/signoff.sh) of commit 444f042 in an
empty build folder, from a clone of the checkout (so sign-off's lock check
reads N/A, as in R4), on this machine's 15 cores at the pinned thread
counts (quad 6, engine 7, top 8). Commit 444f042 matches every register by
the timer's name in the step that gives the boundary registers clock leaves
of their own (flow/common/leaf_balance.tcl); commits 1f4e475 (boundary
registers on nets that feed clock buffers, trim of overshooting pads) and
436f2a7 (the ECO stage's delay cells, slew swaps and held-net release) are
the mends of record L6, here on every level for the first time. Every
figure rests on the register files' typical view, so all are estimates.

The run started at 06:30 and was stopped at 12:15, with the B0 engine in
its final stage: the quad and the A0 engine were signed off, and no top
was built. The A0 engine's sign-off was started by hand on its final
layout (``signoff run signoff/ra_engine.toml -j 8 --out
build/signoff/early-full-ra_engine --record``), in a folder of its own,
while the run wrote the engine's views; the run's own sign-off of the same
layout was stopped with it.

Results
=======

.. table:: Levels of L8 (sign-off's figures; setup at SS, hold the worst)

   ==============  ============  ========  =======  ======  ========  =======  =========  =====================
   Level           Verdict       Setup ps  Hold ps  IR %    Power mW  Clock    Port skew  Failed
                                                                      slew ps  ps
   ==============  ============  ========  =======  ======  ========  =======  =========  =====================
   lane_quad       PASS          +10.4     +7.2     0.253   20.13     23.8     9.7        none
   ra_engine A0    PASS          +20.7     +6.0     0.279   11.15     31.6     27.5       none
   ==============  ============  ========  =======  ======  ========  =======  =========  =====================

The lane partition passes all 26 checks that apply (lock N/A in the
clone); against L6 (+7.79 / +8.74 ps) its setup gained 2.6 ps and its hold
lost 1.6 ps, since 57 of its core_clk boundary registers moved to 10 leaves
of their own. Its bench, coverage (lines 100%, branches 99.1%) and mutant
check (93.3% / 100%; survivors: a register file's write enable stuck at 1,
a header gate's clock inverted) pass.

The A0 engine passes all 25 checks that apply. Sign-off's port skew, the
miss of commit 9b731ed (68.6 ps at SS, 77 of 2,391 over):

.. code-block:: text

   port_skew/func/SS/core_clk: 0.020464 ns (at most 0.05), u_input/u_register/g_lane[8].lane_data[66]$_DFF_P_/CLK at 0.2798, mean 0.2594; 0 of 2391 port registers over
   port_skew/func/FF/core_clk: 0.027473 ns (at most 0.05), reset_n$_DFF_P_/CLK at 0.18, mean 0.1525; 0 of 2391 port registers over

Its ECO stage (5_4_eco*.log): routed flow slack -64.81 ps setup (SS) and
+3.51 ps hold (FF) before the Vt swaps, +19.20 / +6.00 ps after them (121
and 4 swaps for hold, 5 for setup); slew round 0 nets over 304 ps; the plan
found no endpoint under 5 ps of setup or 3 ps of hold, so nothing was
buffered or routed again. Coverage 98.8% / 98.7%, mutants 96.7% / 90.0%.

Boundary leaves
===============

The tree step's own lines (4_1_cts.log):

.. code-block:: text

   lane_quad   FLW-0968 57 boundary registers moved to 10 leaves of their own
               boundary round 1: 614 registers on 37 leaves from 136.8 to 154.3 ps
   A0 engine   FLW-0968 17 boundary registers moved to 6 leaves of their own
               boundary rounds: 217.7-280.6 ps, then 260.9-280.8 ps; trim 0 pads
               setup at slow +14.9 ps, hold at fast +1.0 ps
   B0 engine   FLW-0968 9 boundary registers moved to 4 leaves of their own
               boundary rounds: 248.2-278.6, 257.1-278.9, 256.7-279.0 ps;
               trim round: 258.7-279.0 ps, 0 pads removed
               setup at slow +15.9 ps, hold at fast +1.5 ps

A probe by hand (an openroad script outside the tree, run through the
flow's ``run`` target on each level's 4_cts.odb with its SDC and
placement parasitics) took the flow's own boundary list
(flow/common/boundary.tcl) and read, for every clock net, the boundary
registers on it against the internal registers and driving clock buffers:

.. code-block:: text

   A0 engine  2,353 boundary registers: 2,353 on leaves of their own, 0 behind clock gates, 0 on shared nets
   B0 engine  2,353 boundary registers: 2,353 on leaves of their own, 0 behind clock gates, 0 on shared nets
   lane_quad    614 boundary registers:   546 on leaves of their own, 0 behind clock gates,
                68 on 15 shared nets, all 15 rx_clk leaves

So no core_clk boundary register shares a leaf with an internal register
in any partition. The step acts on core_clk's registers, the clock of the
paths between levels that specification 12.1 is about; the quad's rx_clk
input registers stay on leaves shared with other rx_clk registers, and the
quad's port skew (every clock, every corner) reads 9.7 ps against 50 ps.
Few registers moved with the name match (17 and 9 in the engines, against
16 and 15 in L6 and L7) because the boundary bands already place most
boundary registers apart, so the tree gives them leaves of their own.

Detailed routing time
=====================

The engines' detailed routes, side by side on seven threads each (the
quad's layout and sign-off beside them for the first 1 h 45 min):

.. table:: Router violations after each pass, and the pass's time

   ======  ===================  ===================  ===================  ===================  ==========
   Engine  Pass 0               Pass 1               Pass 2               Pass 3               Whole route
   ======  ===================  ===================  ===================  ===================  ==========
   A0      42,578 (47 min)      17,017 (59 min)      15,149 (51 min)      1,842 (34 min)       3 h 49 min
   B0      45,151 (49 min)      18,161 (62 min)      16,857 (55 min)      2,061 (37 min)       4 h 27 min
   ======  ===================  ===================  ===================  ===================  ==========

The A0 engine's pass 0 by rule and layer: 15,228 M2 end-of-line keep-out,
4,129 M2 shorts, 3,030 M2 end-of-line, 2,593 M2 recheck, 2,895 M3
end-of-line keep-out, 2,199 M3 spacing; M2 holds 26,253 of the 42,578.
Global route had no overflow (M3 at 64.5% of its derated resources, M2 at
52.5%), so the passes are spent on local pin access in M2, where trial T9
found most violations, in the middle of the engine where the crossbar's
logic is. The first three passes take 2 h 37 min of the A0 engine's route;
L4's whole route took 1 h 45 min. L4's pass times are not in its record,
so which pass grew is not known.

Trial: spreading the engine's cells
-----------------------------------

Two trials, each in a scratch build of commit 444f042 outside the run:

- Detail placement padding of one site on each side
  (CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1) stopped detailed placement
  (DPL-0033): the check found 2,068 padding violations, all at the port
  buffers that the flow holds side by side at their pins; with the held
  buffers given no padding, 557 were left. Not pursued.
- Global placement padding of one site (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1,
  with PLACE_DENSITY 0.64 since the padded cells fill more of the core)
  placed the A0 engine at 51% utilization and reached global route with no
  overflow at setup +14.7 ps (SS) and hold +4.9 ps (FF), against +15.5 /
  +6.0 ps in L8's own A0 engine, with 1.3% more wire (587,314 um against
  579,834 um). Its detailed route, on four threads, stood at 9,651
  violations at 40% of pass 0, against 9,596 in L8's A0 engine at the same
  point, and was stopped there: the padding does not lower the router's
  work.

After pass 3 the B0 engine's route went 497, 121, 42, 17, 17, then 1 for
eight passes and 0, and ended at 11:46. After pass 3 the A0 engine's route went 300, 95, 17, 14, 13, 13, 3, 3 and
0 violations, the last passes on stubborn tiles, and ended at 11:05.

An earlier ``make signoff`` of commit 84896dc (run L7, the same flow but
for the name match, in an empty build folder on this machine) stopped with
its session: its lane partition passed sign-off (27 checks, setup
+7.794 ps, hold +8.743 ps, 20.102 mW, L6's figures to the last digit), its
A0 engine's tree gave the same boundary rounds and flow slack as L8's
(16 registers moved to 7 leaves), and its A0 engine's detailed route took
4 h 19 min (pass 0: 43,866 violations, each of the first three passes 45 to
60 min); its B0 engine's route had not ended after 4 h 38 min, and it built
no top.

The cause of the longer routes against L4 is not found, and no mend of the
routing time is in the flow.

Not run
=======

- The B0 engine's final stage, views and sign-off: the run stopped in its
  final stage. Its ECO stage ran (5_4_eco*.log): routed flow slack +3.89 ps
  setup (SS) and +3.56 ps hold (FF) before the Vt swaps, +3.89 / +4.59 ps
  after them; slew round 0 nets over 304 ps; the plan found one endpoint
  under 5 ps of setup (u_input/input_valid D, 3.89 ps, longest wire
  29.6 ps, none to buffer) and none under 3 ps of hold, so no delay cell
  was added. Its hold at FF in sign-off (the miss of commit 9b731ed) is
  not measured.
- Both tops, the flat timing, the skew between levels, the own checks, the
  B0 pin comparison and the view probe.
- No release run.
