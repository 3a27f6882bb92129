==========================================
P1: first placement of the partitions
==========================================

The first synthesis of each partition was taken through scan flop swap, global
placement with chain stitching and detailed placement with repair, in the
plan's outlines of 60 x 116 um (lane_quad) and 90 x 126 um (ra_engine). The
RTL was that of commit 4250e2b, with LOOKAHEAD = 2, and the flow scripts were
those later committed as c4f7151 with the plan's outlines.

.. table:: Cell counts and areas at synthesis

   =========  =========  ==========  ======  =====
   Level      Cells      Cell area   Flops   ICGs
   =========  =========  ==========  ======  =====
   lane_quad  15,878     3,270 um2   2,737   512
   ra_engine  48,572     6,193 um2   9,886   129
   =========  =========  ==========  ======  =====

The lane_quad area includes its four memories (1,124 um2). The engine at
LOOKAHEAD 1 and 3 synthesized to 42,946 cells (5,653 um2) and 50,377 cells
(6,516 um2). The engine's cell count is far above the plan's 28,000 at every
LOOKAHEAD, because Yosys maps the wide column registers and the crossbar into
many small ASAP7 cells. Area is the better measure of size here, and at
LOOKAHEAD 2 it lies 11% above the plan's 5,600 um2, against 1% below at
LOOKAHEAD 1. LOOKAHEAD stays at 2, the planned depth, because the plan's
estimate left out the three-column skid and the output skid, and the planned
sizes were corrected in the specification instead (Section 10.3).

Placement reported these figures.

.. code-block:: text

   lane_quad  utilization 54.4 % of the core, macros included
   lane_quad  clock core_clk   WNS    -44.5 ps  TNS     -112.8 ps  failing endpoints 4
   lane_quad  path   -44.5 ps  rd_adv -> u_read/rd_count[7]
   ra_engine  utilization 64.4 % of the core
   ra_engine  clock core_clk   WNS    -94.9 ps  TNS     -232.0 ps  failing endpoints 3
   ra_engine  path   -94.9 ps  q0_avail[0] -> u_decision/fill_low
   ra_engine  register to register WNS    164 ps

Every failing path started at a port and had no register before its logic.
In the quad, rd_adv drove the read count's increment inside its 200 ps share.
In the engine, q*_avail drove the threshold comparisons inside its 300 ps
share. Both were fixed in the RTL: avail is registered at the engine input and
the correction covers one more read in flight, and rd_adv now loads only
read_enable, with the read count following one edge later.

The engine was 14.4 points over its 50% target and the quad 1.4 points over
its 53%, so both outlines were re-derived from these areas (run P2).
