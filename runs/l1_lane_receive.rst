===========================================================
L1: lane receive to IEEE 802.3, lane partition rebuilt
===========================================================

The lane partition's receive rules differed from IEEE 802.3 in four places,
and one crossing into core_clk sampled a changing value. Commit 9f4604a mends
all five in the RTL and in specification 3.1, 3.3 and 4, and commit 86f1653
brings the testbench and its reference model to the corrected rules. The
lane partition was then built again from synthesis and signed off. The
engines and tops are built again from the same checkout, and the release
run that judges every level of both revisions has not run yet.

Causes and mends
================

.. table:: Lane receive defects

   ===================  ==========================================  ==========================================
   Item                 Cause                                       Mend
   ===================  ==========================================  ==========================================
   sync header          A marker and the read side's classes were   Control blocks take 2'b01 and data blocks
                        taken only with header 2'b10, the reverse   2'b10 (IEEE 802.3 Clause 49), in lane_rx,
                        of IEEE 802.3 Clause 49, so a standard      quad_read and specification 3.1.
                        transmitter's markers were never found.
   BIP3 sync bits       Both sync bits went into BIP3 bits 3 and    Bit 3 takes B[0] and bit 4 B[1] (IEEE
                        4, which differs from Table 82-3 in a       802.3 Table 82-3), in lane_marker and
                        period with an odd number of control        specification 3.1.
                        blocks.
   spacing lowered      The expected position was found by          Whole units of 256 blocks are counted
                        equality with the spacing, so a lane that   modulo the spacing: when the spacing
                        had counted past a lowered spacing checked  falls below the count, the count is
                        nothing until its 16-bit count wrapped      reduced by the spacing once a cycle. The
                        (about 65,000 blocks).                      first marker after a change is not
                                                                    BIP-checked. Specification 3.3.
   marker class         A block was class marker by the             Class marker also needs M0 to M2 of one
                        complement rule alone, so a frame ending    logical lane (lane_marker_code, shared
                        of type 0xFF with D0 to D6 = af 19 22 00    by the lane and the read side), which no
                        50 e6 dd realigned the port.                legal block type has.
   lane number load     The core side loaded lane_num while the     lane_num is loaded only while rx_up is
                        rx reset cleared it, with no rx_up          1, and cleared as rx_up falls when an rx
                        qualifier.                                  reset ends a lock. The crossing reason
                                                                    says so.
   ===================  ==========================================  ==========================================

Tests
=====

The new checks stand in the markers run: marker periods in which every lane
has an odd number of control blocks once (no error, then one injected BIP
error counted once), a type 0xFF frame ending that meets the complement
rule halfway between markers (delivered unchanged in its column, no
realignment), and the spacing lowered from 16,384 to 256 in lock and again
after a core reset (output within 8 marker periods of 256 blocks, 5,243
core cycles, and no error). Mixed traffic now forces a packet after 48
columns without one, since with the standard headers a run of 64 control
blocks shows valid headers one bit early and a hunting lane can lock there
(specification 3.2); without it about 1% of seeds other than the bench's
failed on such a lock.

Each check was seen to fail on the RTL before the mend, or on a scratch copy
mended only up to it:

.. table:: The new checks on the RTL before the mend

   ==================================  =========================================================
   RTL                                 First failure
   ==================================  =========================================================
   before the mend (d53bf58)           every run: a lane has block lock but no marker lock
                                       after the second marker
   header mended                       markers run: ERROR_COUNT of physical lane 0 is 2,
                                       expected 0, after periods with an odd number of
                                       control blocks
   header and BIP3 mended              markers run: the engine realigns at the frame ending
                                       (host_col_am 1 where stream column 2368 was due)
   header, BIP3 and class mended       markers run: output did not restart within 5,243
                                       cycles after the spacing fell, in lock and, with that
                                       check skipped, after a core reset
   mended, without the unchecked       markers run: ERROR_COUNT of physical lane 0 is 17,
   first marker                        expected 16
   ==================================  =========================================================

The sign-off run's mutant check left two new survivors in the marker
position count: its bit 2 stuck at 0, which no spacing of four units of
256 blocks or fewer uses, and bit 6 of the spacing stuck at 0 in the guard
of the reduction, which matters only when the spacing falls to 16,384 past
a lane's count. Commit 4950216 runs the drain run at a spacing of 1,280
blocks (no lane confirms marker lock with the first mutant) and adds to the
markers run a spacing raised to 32,768 and lowered to 16,384 once every
lane has counted past 16,384 blocks, with each lane's BIP error at the
next check one new spacing on computed by the model (with the second
mutant lane 0 counts 0 errors where 1 is due). ``make mutants-lane_quad``
then gives 29 of 30 and 20 of 20; the one survivor is the header gate's
clock inverted (record M1). The eight runs take 7.3 s (dunlin_ra) and
7.9 s (lane_quad) in sign-off.

The lane number load cannot be shown in simulation, which has no delays. The
resets run reads LANE_MAP at 0 for the quad's lanes after each rx reset, and
the sign-off crossing check reads the corrected reason.

The eight bench runs of commit 86f1653 took 2.83 s of CPU (2.70 s before)
in a scratch Verilator build, and 4.4 s (dunlin_ra) and 5.1 s (lane_quad)
in sign-off.
At seeds other than the bench's, the workload, drain and skew runs fail at
about 12 to 15 in 800 runs, at the same rate on the testbench and RTL before
this change (for example "drain gave 39 transfers in 40 ready cycles" and
"OVERFLOW_FLAGS at 123 entries"). These checks depend on the traffic that a
seed draws and were not changed here; the weakness stays open. Coverage
leaves both arms of a candidate lane's wrong or missing confirming marker
unreached (lane_marker.sv line 114), so a spacing change on a candidate lane
is not exercised.

Lane partition
==============

The lane partition was built from synthesis at commit 9f4604a, in an empty
build folder, and signed off with the testbench of 86f1653:

.. table:: Run L1, lane_quad (commit 9f4604a, testbench 86f1653)

   ==============================  ======================  ======================
   Figure                          R4 (release 1.0)        L1
   ==============================  ======================  ======================
   sign-off                        SIGNOFF PASS            SIGNOFF PASS, 27 checks
   utilization at placement        53.0%                   54.3%
   utilization, final              56.5%                   58.0%
   setup (SS, func)                +0.58 ps                +10.5 ps
   hold (FF, func)                 +8.6 ps                 +7.1 ps
   IR drop                         0.248%                  0.236%
   clock slew                      28.2 ps                 31.5 ps
   power                           19.95 mW                20.18 mW
   DRC                             0                       0
   coverage, lines / branches      98.2% / 96.8%           98.3% / 97.0%
   mutants, all / control          93.3% / 100%            93.3% / 95.0%, and
                                                           96.7% / 100% with the
                                                           testbench of 4950216
   SLVT share (own check)          24.6%                   26.4%
   pin to first cell (own check)   83.4 um at placement    1.6 um, final
   ==============================  ======================  ======================

The scan shift passes through all 8 chains (468 bits each), the memory
power check gives 15.57 mW over the four register files, and the latency
check 5 cycles. Figures on paths through the register file rest on its
typical-only view and are estimates.

Engines
=======

The engines' inputs did not change in this work, so both engines were built
from synthesis in the same empty build folder while the lane partition was
mended, starting at commit d53bf58 (engine RTL, constraints and flow
identical at 4950216), the A0 and the B0 engine side by side on seven
threads each. They are the first engines of the boundary bands' flow
(specification 10.5, commit 4c28925) routed to the end. The router's
violations after each pass:

.. code-block:: text

   A0: 42490 16689 14746 1322 181 30 3 3 0          (detailed route 3 h 45 min)
   B0: 44828 17228 16495 2066 450 100 65 21 13 13 11 11 0   (detailed route 4 h 22 min)

So the third pass removes most violations, as in the quad, and the reading
of trial T7 (stopped in the fourth pass) as not converging was wrong. The
A0 engine's final layout, from the flow's own report and the own checks:

.. table:: Run L1, A0 engine (commit d53bf58, engine inputs as at 4950216)

   ==============================  ======================  ======================
   Figure                          R4 (release 1.0)        L1
   ==============================  ======================  ======================
   setup / hold at global route                            +14.3 / +2.5 ps
   setup / hold final (flow)                               +9.2 / +0.9 ps
   setup / hold in sign-off        +5.7 / +3.4 ps          +15.9 / +4.0 ps
   slew in sign-off                PASS                    FAIL, 18 pins over
   utilization, final              56.7%                   56.1%
   pin to first cell (own check)   69.6 um at placement    3.2 um, final (PASS)
   SLVT share (own check)          18.9%                   19.1%
   scan shift (own check)          PASS                    PASS, 24 chains
   ==============================  ======================  ======================

A whole sign-off run of the A0 engine (``make signoff-ra_engine``) gives
SIGNOFF FAIL on one check of 26: it passes setup (+15.9 ps at SS) and hold
(+4.0 ps at FF), DRC (0), IR drop (0.271%), clock slew (33.6 ps), power
(11.27 mW), mutants (96.7% / 90.0%) and the rest, and fails the electrical
check on slew at 18 crossbar pins at SS in func and shift, 3 at TT and 1 at
FF:

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst u_crossbar/_29387_/A2 0.3408 ns (at most 0.32),
        u_crossbar/_27009_/A2 0.3406 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst u_crossbar/_29387_/A2 0.3202 ns (at most 0.32)

Release 1.0's engine passed with the same SLEW_MARGIN of 30% (record R4),
so the bands' placement leaves a few crossbar nets longer than the repair
before routing allows for, and the ECO stage swaps Vt only for timing. The
repair of these pins (a slew round in the ECO stage on the routed database,
or more margin before routing) is the next work on the engine.

Not run
=======

Both tops of this checkout, the B0 engine's sign-off, flat timing,
the B0 own checks (scan shift and Vt mix of the B0 engine and top), the B0
pin comparison, the view probe and the hand-off views were not run on the
mended lane partition, so nothing of this design has a release yet.
