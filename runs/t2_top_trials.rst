===============================================
T2: top trials at global route
===============================================

Three builds of the top to global route, on the S1 quad views and the engine
rerun of S4 before its ECO, judged the top's changes that followed run S3
before the final top was built. Figures are from the flow's stage reports at
the slow corner, on global-route parasitics.

Port buffers and long wires
===========================

The first trial moved every port buffer to its pin after global placement
(2,290 buffers). The scan ports still missed badly: the buffer of scan_in[22]
drove 290 um to u_quad2 with no repeater.

.. code-block:: text

   input1105/Y (BUFx16f)  88.56 fF  ->  u_quad2/scan_in[6]  slew 2138.69  delay 710.31
   setup WNS -476.92 ps (scan_in[22] to u_quad2)

The partitions' views set no slew limit on their pins, and report_check_types
listed no violation at u_quad2/scan_in[6] although its slew was 0.9 ns at
placement, so repair_design had left the net alone. A second repair_design
after the resizer stage with a wire-length limit of 150 um (the limit below
which the resizer warns that it adds delay) buffered 402 such nets. The
worst path became scan_in[31] to u_quad3 at -116.7 ps, whose last stretch
over u_quad2 cannot take a repeater. The functional mode's scan budgets then
went to 20% of the period on core_clk (the tester neither drives nor samples
scan ports in that mode), which leaves that path +83 ps.

Lane inputs and the quads' pin timing
=====================================

On the S1 quad views the top's repair inserted 2,879 hold buffers for the
lane inputs. On the views of a quad that times rx_data from its rx_clk pin
(run S5), it inserted 204, and no lane input failed hold.

Tap balance after global routing
================================

The taps that the clock-tree step balanced on placement estimates drifted
apart once routed. With the S5 quad views the top-logic registers' reference
arrival moved to 790 ps against 676 ps for the engine's registers, and
host_col_ready missed setup into the engine by 66 ps. On the S1 views u_quad3
came out 90 ps after the other taps. The taps are now balanced a second time
before the stage's own routing, each round on a complete global route:

.. code-block:: text

   route round 1: column    slow  666.4 ps   72.6 ps behind
   route round 1: u_engine  slow  643.9 ps   95.2 ps behind
   route round 1: u_quad3   slow  720.9 ps    0.0 ps behind
   route round 2: column    slow  742.7 ps    1.7 ps behind
   route round 2: u_quad2   slow  715.3 ps   13.6 ps behind

A first version balanced after the stage's repair with the incremental
router, which crashed in detailed placement (signal 11 in
dpl::Opendp::updateDbInstLocations) once pad buffers had been added, and the
stage's repair then refused the parasitics left by the rounds (EST-0104)
until the estimate was returned to placement.

After the balance the worst setup path was mgmt_in_tdata[2] into the
management decoder, -91.4 ps, through a 40 fF wire inside the top-logic
column with 298 ps of slew. Hold at the fast corner was +10.3 ps.
