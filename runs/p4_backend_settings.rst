======================================================
P4: lane_quad with the clock-tree and routing settings
======================================================

The back-end settings (clock tree hooks, no rows in the memory channels, the
memory row on M4 tracks, shared tie cells for the write masks, supply straps
ending at the core edge) change the floorplan of lane_quad, so the partition
was placed again from synthesis with them and with one clock gate per header
array (make place-lane_quad, four threads).

.. code-block:: text

   report: utilization              53.1 % of the core, macros included
   report: clock core_clk   WNS      0.5 ps  TNS        0.0 ps  failing endpoints 0
   report: clock rx_clk     WNS   1245.2 ps  TNS        0.0 ps  failing endpoints 0
   report: SLVT share               27.1 %
   PASS macros: 4 macros R0 in the core, west channels 5.02 um or wider
   PASS chains: 8 chains (rx_clk 0 5 core_clk 6 7), 2735 of 2735 flops, 269 to 366 a chain

Placement is unchanged in its figures against run P2, and the target check
passes. A first back-end pass of lane_quad on these settings reached global
routing with no overflow, setup +3.9 ps at SS and hold +10.0 ps at FF after
the clock tree (1,750 hold buffers, core_clk latency 132 to 215 ps, the memory
read clocks about 50 ps after the registers). Its detailed routing went from
6,607 markers to 35 and stopped there: the M5 supply straps then reached the
die edge and shorted the rx_data pins, which is why they now end at the core
edge. That pass was made before the last RTL change and was not repeated, so
no routed lane_quad exists yet.

The engine's first detailed routing (at LOOKAHEAD 2, 108 x 136 um) had 28,255
markers after 45 minutes of its first pass, 16.5 GB, and was stopped when
LOOKAHEAD changed. Its clock tree spread the register arrivals over about
95 ps (236 to 332 ps at SS) across 128 clock gates, which will not meet the
30 ps rule at the ports. Both are open.
