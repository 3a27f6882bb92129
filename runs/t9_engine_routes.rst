==============================================
T9: where the engines' detailed routes stand
==============================================

The engines of trial T7 routed for over an hour a pass, and the third
pass removed few violations, so T7 was stopped and read as not converging
(record T7 and T8); its reading of the cell density pointed at the
boundary bands. T9 reads the router's own violation map first, and builds
the A0 engine three more ways to global route in scratch build folders,
each at the pinned seven threads (T9a and T9b from the floorplan of T8):

.. table:: T9 builds

   ======  ============================================================
   Build   Flow
   ======  ============================================================
   T9a     commit 6c3a673, with the bands at 30% fill instead of 50%
   T9b     commit 4c28925, the bands reserved as placement blockages
           during the second global placement
   T9r     release 1.0's engine, commit 9b4ba8c, from synthesis, with no
           bands
   ======  ============================================================

The detailed routes below ran the flow's router from each 5_1_grt.odb with
a report after every pass, outside the flow (a scratch script that is not
part of the project), on seven threads, two at a time.

Violation map
=============

After the second pass of T8's A0 engine, 16,682 violations remain. They
are not in the bands. Of them, 11,989 lie more than 30 um from every edge
and 375 within 10 um of one. They fill the middle of the engine, x = 25 to
70 um and y = 20 to 105 um, where the crossbar's logic stands at about 40%
cell density between the rings of registers (5 x 5 um bins, read by a
scratch script):

.. code-block:: text

   M2 Lef58EolKeepOut 6000, M3 Lef58EolKeepOut 1474, M4 Lef58EolKeepOut 1379,
   M3 Metal Spacing 1346, M2 Lef58SpacingEndOfLine 1285, M2 Short 1266
   by distance to nearest edge (2 um steps): (0, 16), (2, 96), (4, 77), (6, 96),
   (8, 90), (10, 217), ... (28, 987), (30 and over, 11989)

The global route's guides give the same picture: over the middle the
guides of M2 to M6 stack 55 to 64 deep per bin, against about 27 at the
edges, and in release 1.0's engine (T9r) 47 to 62. The middle is short of
vertical tracks. A global route of T9b's tree with M2 and M3 derated to
40% and M4 to M6 to 15%, to move wires off the lower layers, overflowed on
the vertical layers (M3 31, M5 64) and stopped (GRT-0116).

Builds
======

.. table:: T9, A0 engine at global route (flow's stage report) and the router's first passes

   ======  ==============  ======  ===========  =======  =======  ==========  ==========
   Build   Setup / hold    Cells   M2 / M3      Wire     North    Pass 0      Pass 1
           (ps)            (um2)   usage (%)    (um)     band     violations  violations
   ======  ==============  ======  ===========  =======  =======  ==========  ==========
   T8      -0.1 / +3.9     7,364   56.0 / 65.2  582,090  64-90%   42,645      16,682
   T9a     -3.7 / +1.7     7,425   56.2 / 64.6  584,543  57-80%   42,099      not run
   T9b     +14.3 / +2.5    7,184   52.2 / 64.8  578,531  37-62%   42,490      not run
   T9r     +13.4 / +6.0    7,255   54.8 / 63.3  567,514  no band  39,801      14,026
   ======  ==============  ======  ===========  =======  =======  ==========  ==========

The north band figure is the cell area share of each 1 um strip between 1
and 8 um from the north edge of the core. Lowering the fill (T9a) moves the
band's registers deeper but leaves the band as full, since the placer fills
the free part of each bin beside fixed cells up to its target density.
Reserving the bands (T9b) keeps the rest of the partition out of them while
it is placed again: the north band is a third less full, 180 um2 fewer cells
are needed, and setup at global route gains 14 ps. It does not change the
router's first pass, whose violations stand in the middle.

Release 1.0's engine, which routed to 0 violations in run R4, stands
after two passes at 14,026 violations, 16% fewer than T8's 16,682, on 2.5%
less wire, with the same mix of rules (M2 end-of-line keep-out 5,751
against 6,000). The third pass removes few violations in every route of
the router's schedule, and the fourth most of them: the quad's route in T7
went from 971 to 690 violations in the third and to 28 in the fourth. T7's
engines were stopped early in their fourth pass, so they were never shown
not to converge.

The middle holds more with the bands. Between x = 25 and 70 um and
y = 20 and 105 um, T8 has 15,214 cells (T9b 15,429) against T9r's 14,077.
The skid and window registers there number 594 (T9b 577) against 261,
the hold buffers 317 (353) against 147, and the guides of M2 to M6 stack
6% deeper on every layer (53.6 per bin, T9b 52.6, T9r 50.5). The bands
hold the column's input registers at the west and east edges and the
host registers at the north edge, and the placer draws the pipeline behind
them towards the crossbar.

The quad and the B0 engine were then built with the reserved bands too,
from T8's floorplans, to global route:

.. table:: T8 and T9b at global route, the other partitions (flow's stage report, pin check)

   ==========  =============  =============  ============  ============  ========
   Level       T8 setup /     T9b setup /    T8 cells      T9b cells     T9b pin
               hold (ps)      hold (ps)      (um2)         (um2)         (um)
   ==========  =============  =============  ============  ============  ========
   lane_quad   +7.5 / +5.5    +4.3 / +6.2    3,833         3,834         1.6
   B0 engine   -4.1 / +1.4    +0.3 / +0.1    7,338         7,195         2.8
   ==========  =============  =============  ============  ============  ========

The A0 engine of T9b has its farthest pin 3.2 um from its first cell, as in
T8, and no layer of any T9b partition overflows. The placed quad and A0
engine of T9b pass the floorplan and scan targets (make check-targets:
utilization 53.0% and 50.2%, pins, layers, macros and chains); the B0
engine's placement was not checked so.

Open
====

* No engine of the bands' flow has been routed to the end, so whether it
  converges, and in how long, is open. Its violations after two passes
  are 16% above those of release 1.0's engine, and stand in the
  crossbar's middle, whose wire demand the bands raise by 4 to 6%. T9r's
  third and later passes were not run here, so release 1.0's own count
  after each pass is not known.
* The quad and the B0 engine of T9b were built to global route only, and
  the quad loses 3.2 ps of setup there against T8.
* The detailed-route passes and the maps ran outside the flow, on scratch
  scripts; their figures are the router's own.
