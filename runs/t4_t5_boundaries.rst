===================================================
T4 and T5: partition boundaries and boundary leaves
===================================================

Release 1.0 left the partition boundaries as the placer made them: probe F6
found the quad's output buffers up to 40 um from their pins, the views'
input arcs were taken at a 25 ps edge (record F5), and the core_clk skew
between levels stood at 41.6 ps (record C1). Trials T4 and T5 rebuild the
three partitions with the changes below and judge them at the tree and at
global route before any detailed route, as run E1 was judged.

* Every port buffer goes to its pin after global placement, the registers
  that a data pin reaches through repeaters go into a band along its edge,
  and the rest of the partition is placed again around them
  (flow/common/boundary_band.tcl, specification 10.5). The quad's east pins
  end at y = 88 um, below the memories, which leave no row beside the east
  edge, and the engine's quad bands follow them.
* The flow and the views take every data input at 150 ps for setup and
  5 ps for hold. Sign-off keeps BUFx4_ASAP7_75t_L on the data inputs, since
  its constraint check wants a driving cell at both edges of every input
  (specification 12.2).
* Once the tree is built, the boundary registers get leaves of their own
  and those leaves are padded to the latest one, three rounds
  (flow/common/leaf_balance.tcl, specification 12.1).
* The top's taps for quads 0 and 1 hang on a return branch of trunk buffers
  from the corner east of the engine.

T4 is the flow of commit 0ce8ad7 and T5 that of commit 836cce0, which adds
one change found in T4. Both build the quad and both engines from the same
placements.

Pins and their cells
====================

The own check of the distance from each partition pin to its first cell
(scripts/check_pin_cells.tcl, bound 5 um) on the flow before the change
(commit 11eaf4a, the flow of release 1.0, at placement) and on T5:

.. code-block:: text

   lane_quad, 11eaf4a at placement  PIN FAIL: 191 of 633 pins over 5.0 um, worst 83.4 um, 116 over 10 um
   ra_engine, 11eaf4a at placement  PIN FAIL: 368 of 2404 pins over 5.0 um, worst 69.6 um, 158 over 10 um
   lane_quad, T5 at placement       PIN PASS: 633 pins within 5.0 um, worst 2.9 um, 0 over 10 um

The first quad of T4, with its east pins up to y = 120 um, had 98 pins over
the bound at placement, all beside the memories, where the legalizer moved
their buffers up to 42 um down to the first rows. In the flow of 11eaf4a
the scan inputs get their buffers only after the tree, beside their first
flop, so the worst engine pins at placement are scan inputs. Its other
figures were not measured after routing.

T4 at the tree and at global route
==================================

The balance of the boundary leaves, weighted mean arrival over SS and FF:

.. code-block:: text

   lane_quad   boundary round 1: 614 registers on 38 leaves from 143.2 to 172.8 ps
               boundary round 3: 614 registers on 38 leaves from 164.6 to 181.0 ps
   ra_engine   boundary round 1: 2353 registers on 274 leaves from 254.8 to 293.0 ps
               boundary round 3: 2353 registers on 274 leaves from 287.1 to 305.1 ps
   B0 engine   boundary round 1: 2353 registers on 279 leaves from 249.3 to 280.9 ps
               boundary round 3: 2353 registers on 279 leaves from 276.0 to 296.4 ps

The bands left few boundary registers on shared leaves (6 in the quad, 15
in each engine), and none on a leaf that a clock gate drives. The pads
put the boundary registers after the internal ones: in the A0 engine after
the tree, 301.9 ps against 268.5 ps at SS and 176.6 ps against 154.8 ps at
FF (mean arrivals), in the quad 178.8 against 150.9 ps and 101.0 against
85.7 ps. Inputs counted from the mean arrival therefore needed hold delay.
The A0 engine's repair at global route put 1,673 hold buffers in, many of
them HB4xp67 cells in front of the input buffers, on the pin side, where the
150 ps edge made each one slow:

.. code-block:: text

   Startpoint: q2_col_data[185] (input port clocked by core_clk), slow corner
    700.00 1005.88 v input external delay
    232.31 1238.19 v hold10999/Y (HB4xp67_ASAP7_75t_R)
     63.35 1301.54 v input789/Y (BUFx2_ASAP7_75t_L)
                           -61.80   slack (VIOLATED)

T5 holds the nets between the pins and their port buffers against repair
after the tree, so that hold delay goes behind the buffer, where the edge
is sharp again.

.. table:: Worst setup at SS and hold at FF, ps, from the flow's stage reports

   ==========  ============  ============  ============  ============
   Level       T4 tree       T4 global     T5 tree       T5 global
                             route                       route
   ==========  ============  ============  ============  ============
   lane_quad   +6.3 / -3.9   +6.5 / +8.0   +6.3 / -3.9   +7.0 / +7.6
   ra_engine   -13.0 / -10.4 -77.0 / -13.8 -13.2 / -13.9 -2.0 / +4.9
   B0 engine   -4.2 / -11.5  +2.0 / -2.9   -4.6 / -11.2  -3.9 / -0.1
   ==========  ============  ============  ============  ============

Release 1.0's engine stood at +7.8 / +6.0 ps after the tree (run S4). The
T5 engines took 2,475 (A0) and 2,411 (B0) hold buffers after the tree and
at global route, and reached 58% and 61% of their cores at global route
(56.7% and 59.9% final in R4). No layer overflowed in any global route.

T5 to the end
=============

The T5 quad was routed and signed off (make signoff-lane_quad). Every
layout and timing check passed. Its bench, coverage, mutant and gate
simulation checks failed on a new deep-fill test that was being written in
the testbench at the same time, so that run does not judge the bench (the
finished bench passes, record M1). The engines' detailed routes were
stopped unfinished after about 70 minutes, and no top was rebuilt on the
T5 partitions, so the skew between levels and probes F5 and F6 were not
measured again.

.. table:: lane_quad, release run R4 against T5

   ==========================  ==================  ==================
   Figure                      R4 (9b4ba8c)        T5 (836cce0)
   ==========================  ==================  ==================
   setup at SS                 +0.58 ps            +8.36 ps
   hold at FF                  +8.6 ps             +6.43 ps
   IR drop                     0.248%              0.256%
   power                       19.95 mW            20.05 mW
   cell area                   2,675 um2           2,689 um2
   utilization, final          56.5%               56.7%
   clock slew                  28.2 ps             20.8 ps
   boundary registers, SS      115 to 136 ps       150 to 169 ps
   ==========================  ==================  ==================

The boundary registers' SS latency is the latest arrival at each register,
from the views' latency files (R4 from record C1). The pads narrowed the
weighted spread of the quad's boundary leaves from 29.6 to 16.4 ps, but the
latest arrivals at SS still spread over 19.6 ps, against 21 ps before.

The own pin check on the T5 quad at each stage shows where its port
buffers left their pins:

.. code-block:: text

   3_place   PIN PASS: 633 pins within 5.0 um, worst 2.9 um, 0 over 10 um
   4_cts     PIN FAIL: 246 of 633 pins over 5.0 um, worst 9.6 um, 0 over 10 um
   5_1_grt   PIN FAIL: 246 of 633 pins over 5.0 um, worst 13.1 um, 3 over 10 um
   6_final   PIN FAIL: 246 of 633 pins over 5.0 um, worst 13.1 um, 3 over 10 um

Every pin over the bound is a lane input, rx_data, whose hold behind the rx
tree takes delay cells on every input (specification 12.2). The repair
after the tree placed 1,526 hold cells (14 more at global route), and the
port buffers moved in the legalization after it; how many of those cells
stand in the south band was not counted. The engines behave alike:
at global route 822 (A0) and 1,157 (B0) of 2,404 pins were over the bound,
worst 15.8 and 18.7 um, against 5 and 6 pins at placement.

A trial that locked the port buffers after detailed placement (T6, quad
only, not committed) stopped in the tree step: the repair upsized a locked
output buffer into the edge tap cell beside it.

.. code-block:: text

   output881 (BUFx3_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_319_Right_319 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

What stays open
===============

- The port buffers leave their pins once the hold cells come in. Holding
  them needs either locked buffers whose size the repair cannot change, or
  room in the bands for the hold cells, and neither was built.
- The pads put the boundary registers 22 to 33 ps after the internal ones,
  which cost about 2,400 hold buffers in each engine and raised their
  utilization by 1 to 2 points. Whether the narrower spread buys the 30 ps
  between levels is not known until the tops are rebuilt and the flat
  timing runs.
- The return branch of the top ran only in a trial on the partitions'
  placement views, where it built 3 buffers over 186 um; those views give
  no insertion delay, so its balance was not judged.
- Probes F5 and F6, the B0 pin comparison, the hand-off views and the
  release run were not run on T5.
