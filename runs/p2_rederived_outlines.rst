=============================================
P2: placement in the re-derived outlines
=============================================

Commit c4f7151 carried the new outlines (lane_quad 57 x 126 um, ra_engine
108 x 136 um) and the two input registers from run P1. Both partitions were
rebuilt from synthesis with the committed flow (make place-lane_quad
place-ra_engine, four threads each).

.. code-block:: text

   lane_quad  utilization 53.1 % of the core, macros included
   lane_quad  clock core_clk   WNS      0.5 ps  TNS        0.0 ps  failing endpoints 0
   lane_quad  clock rx_clk     WNS   1243.5 ps  TNS        0.0 ps  failing endpoints 0
   lane_quad  SLVT share 27.2 %
   ra_engine  utilization 48.9 % of the core
   ra_engine  clock core_clk   WNS      0.7 ps  TNS        0.0 ps  failing endpoints 0
   ra_engine  SLVT share 20.4 %
   ra_engine  path      0.7 ps  u_align/align_hold[0] -> q2_align_hold

.. table:: Before and after

   =========  ===============  ==============  ==============  ==============
   Level      WNS P1           WNS P2          Utilization P1  Utilization P2
   =========  ===============  ==============  ==============  ==============
   lane_quad  -44.5 ps         +0.5 ps         54.4%           53.1%
   ra_engine  -94.9 ps         +0.7 ps         64.4%           48.9%
   =========  ===============  ==============  ==============  ==============

Both partitions meet placed timing on every clock, and both utilizations lie
within a point of their targets. The worst paths are now the port paths whose
budgets the repair meets with nothing to spare. The quad's SLVT share of
27.2% leaves little room under the limit of 28% for repair after the clock
tree. Hold, the clock tree and routing were not run. The header arrays of
this run still had one clock gate per entry, which the next commit replaced
by one gate per lane.
