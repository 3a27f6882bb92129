===============================================
S1: lane_quad routed, first whole sign-off run
===============================================

lane_quad was built from synthesis to GDS and its views (make final-lane_quad
views-lane_quad, six threads) at 204e8a1, with the scan-out port buffers and
the shift-mode bounds on the configuration inputs, and judged by
make signoff-lane_quad (the whole run, both modes).

.. code-block:: text

   flow final report   setup at slow: WNS 3.1 ps    hold at fast: WNS 5.6 ps
   detailed route      0 violations after 27 iterations
   SIGNOFF PASS lane_quad: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

.. table:: Sign-off figures

   ============================  ==========================
   Figure                        Value
   ============================  ==========================
   setup slack (func, SS)        +2.4 ps
   hold slack (shift, FF)        +4.1 ps
   clock skew / port skew        30.6 ps / 11.2 ps
   clock slew                    26.6 ps
   placed cells, utilization     20,333, 56.3%
   power (workload, TT)          28.1 mW, of which 23.5 mW macros
   static IR drop                0.29% (limit 0.5%)
   DRC, router violations        0, 0
   lines / branches              98.2% / 96.8%
   mutants all / control         93.3% / 90.0%
   ============================  ==========================

The memory views are typical only, so slack on paths that touch a register
file and the memory power are estimates. The first routed database of the
session (before the port buffers and the shift bounds) failed on eight
unbuffered scan outputs, an rx reset crossing without an entry, hold in shift
mode on cfg_req and cfg_spacing (-72 ps against the tester's budget), one
short between a hold buffer's wire and a memory, and misses of 1.2 ps (setup)
and 0.6 ps (hold). The rebuild removed all of them.

.. image:: lane_quad_routed.png

S2 and S3: ra_engine and dunlin_ra
==================================

ra_engine (S2) was routed with the flow of 0fb957a (0 router violations after
the stubborn-tile passes, 54,044 cells) and judged by make signoff-ra_engine:
SIGNOFF FAIL on slew (159 crossbar pins up to 0.404 ns), setup -7.1 ps on the
host_col_ready input path and clock-pin slew of 70.2 ps at TT on 2 pins; all
other checks pass. dunlin_ra (S3) was built on the S1 and S2 views with the
column fence and the quad-pin rx budgets (0 router violations) and judged by
make signoff-dunlin_ra: SIGNOFF FAIL on rx_data hold (-137.9 ps), functional
scan-port setup (-265.4 ps), scan_en slew, VSS IR 9.95%, crossings and unread
inputs; DRC, LVS, routing, bench, mutants and gatesim pass. Every miss is in
signoff/pending.
