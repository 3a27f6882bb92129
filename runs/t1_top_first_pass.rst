===============================================
T1: first pass of the top level to GDS
===============================================

The top was built from synthesis to a GDS on the placement-stage views of
the partitions (abstracts of runs P2, LOOKAHEAD 2, in the engine outline of
108 x 136 um and a block of 437 x 150 um), because no routed partition
existed. Every timing and clock figure here is therefore an estimate, and
the floorplan is the one before the LOOKAHEAD change: the committed top
configuration now follows the 420 x 150 um regions of the specification and
has not been run again.

The clock tree is the project's own: the stock builder grows a tree under
each of four regional taps of the top's registers, and a BUFx12 trunk is
laid along the route of the specification (over quads 0 and 1, through the
corridor, north in the channel east of the engine, over the top-logic column
and quads 2 and 3) with a tap buffer at each partition, padded until the taps
agree within 24 ps. Global and detailed routing ran with hold repair switched
off (HOLD_SLACK_MARGIN = -1000 on make's command line), because it stalled on
the rx lane inputs.

.. table:: Figures by stage (setup at SS, hold at FF)

   ============  =================  ===================  ======================
   Stage         Setup WNS / TNS    Hold WNS / TNS       Other
   ============  =================  ===================  ======================
   placement     -116 ps            +11 ps               ideal clocks
   clock tree    -94.3 / -717 ps    +1.0 / 0 ps          1,189 hold buffers
   global route  -345.8 / -2,942    -53.6 / -38,860 ps   overflow 0 on M2-M7
   final         -127.1 / -821 ps   -51.7 / -35,588 ps   2 router violations
   ============  =================  ===================  ======================

.. code-block:: text

   worst setup at global route: scan_out[23] -346 ps, scan_out[30] -153 ps,
     u_engine/host_col_ready -91 ps, management inputs about -55 ps
   clock taps at SS against the mean (987.7 ps): u_engine -19.5, u_quad0 +25.8,
     u_quad1 +14.6, u_quad2 -1.1, u_quad3 +0.3 ps
   flow drop analysis, grid fed at every M9 pin: VDD 6.51%, VSS 3.76%

Diagnosis. The rx clocks reach no register of the top, so at_mean_arrival
counts the lane inputs from the ideal rx clock and every lane input misses
hold by the rx route's latency. The fix is a reference pin at each quad's
rx_clk pin in the top's constraints, which the sign-off rules for port
budgets still have to accept; the flow uses it in a wrapper of its own. The
scan outputs of quads 2 and 3 leave from the east end and cannot reach the
west pins within 40% of the functional period with no repeater over the
partitions. The skew between the engine and quad 0 (45 ps at SS) is over the
30 ps of the specification. The flow's IR figure leaves out the partitions'
power and is not the sign-off's figure. The two router violations are M3
spacing to u_quad1's abstract obstruction.

Not run or not judged: the whole sign-off run errored on the missing
partition views (no Liberty, LEF or GDS of a routed partition), so no
sign-off figure exists for timing, IR, DRC or LVS. All of it is open.
