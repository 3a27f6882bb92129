=============================================
R4: release run of commit 9b4ba8c (release 1.0)
=============================================

``SIGNOFF_RELEASE=1 make signoff`` ran once from a clean clone of commit
9b4ba8c, with an empty build folder, on 15 cores: 4 h 54 min from start to
its summary (25 steps passed; failed: both flat timing steps on the skew
between levels alone, and the A0 top's release run, stopped by the memory
limit as told below), and 1 h 2 min more for that release run alone. It is the first
clean run with the views' slew limits of record F5 (commit 6ac82b9) and the
flat slew check (commit 34b1c43), and the first in release mode: each level
records its figures (the partitions in a whole run, the tops without the
decks) and then runs every check again with the release bars
(``signoff run --release``). The clone has no lock folder beside it, so its
runs mark the lock check N/A; ``signoff lock`` in the project's checkout
gave LOCK PASS (3 locked files, none missing or changed).

Every layout of R4 is byte-identical to the one that the earlier runs
built on the same inputs: the three partitions' final netlists and DEF
files equal those of R3, E4 and E6, and both tops' those of trial E6,
which had started from global placement. The flow repeats at its pinned
thread counts, and the figures of record F5 for E6 and probe F6 hold for
these layouts.

Partitions
==========

.. table:: Run R4, partitions (commit 9b4ba8c)

   ==================  ==============  =========================================================
   Level               Result          Figures
   ==================  ==============  =========================================================
   lane_quad           SIGNOFF PASS,   setup +0.58 ps, hold +8.6 ps, IR 0.248%, DRC 0, clock
                       release PASS    slew 28.2 ps, 19.95 mW; layout 39 min, sign-off 19 min,
                                       release run 23 min
   ra_engine (A0)      SIGNOFF PASS,   setup +5.7 ps, hold +3.4 ps, IR 0.262%, DRC 0, clock
                       release PASS    slew 30.2 ps, 11.12 mW; layout 2 h 51 min, sign-off
                                       28 min, release run 35 min
   ra_engine (B0)      SIGNOFF PASS,   setup +3.1 ps, hold +2.5 ps, IR 0.255%, DRC 0, clock
                       release PASS    slew 48.7 ps, 11.33 mW; layout 3 h 5 min, sign-off
                                       31 min, release run 36 min
   ==================  ==============  =========================================================

Tops
====

.. table:: Run R4, tops (commit 9b4ba8c)

   ==================  ==============  =========================================================
   Level               Result          Figures
   ==================  ==============  =========================================================
   dunlin_ra (A0)      release PASS    setup +12.6 ps (SS, mgmt_out_tready into the decoder),
                                       hold +10.0 ps (FF), IR 1.754%, router check 0, clock
                                       slew 28.4 ps, worst pin slew 118.7 ps at u_quad2/test_mode
                                       against 150 ps, 93.65 mW, die area 63,000 um2; layout
                                       40 min, record 11 min, release run
                                       1 h 2 min, run alone
   dunlin_ra (B0)      release PASS    setup +17.4 ps (SS), hold +10.0 ps (FF), IR 1.754%,
                                       router check 0, clock slew 29.3 ps, worst pin slew
                                       313.6 ps at a top register against 320 ps, 93.84 mW,
                                       die area 59,220 um2; layout 43 min, record 9 min,
                                       release run 56 min
   ==================  ==============  =========================================================

Each top's release run passed 29 checks, the other five not applicable
(lock, for the reason above; frozen, antenna, rebuilt and faults, which
this configuration does not use): among them equivalence, the match to
the RTL, gate simulation, DRC (0), LVS (metal and vias traced to the
cells' pins, since the kit has no LVS deck), levels and the record. The
figures equal those of trial E6, whose layouts these are.

The release runs' mutant checks pass at their bars, and list survivors:
lane_quad 2 (a register file's write enable stuck at 1, a clock gate's
clock inverted), each engine 3 (the three of record S4 to S6), each top 4
(a register file's read enable stuck at 1, a counter's clock-gate enable
stuck at 1, quad 0's core reset stuck at 1, a lane-number load inverted).
Only the engine's three are argued in a record; no better test was written
for the others here.

Own checks
==========

.. table:: Run R4, own checks (commit 9b4ba8c)

   ========================  ======  ===========================================================
   Step                      Result  Figures
   ========================  ======  ===========================================================
   check-targets             PASS    A0, on the placed layouts
   check-targets-b0          PASS    B0 engine and top
   own-checks                PASS    scan shift through all 58 chains, four-state reset,
                                     latency 5 cycles (limit 8), SLVT 24.6% quad, 18.9%
                                     engine, 18.7% top (limit 28%)
   memory-power              PASS    4 register files of the quad at 2 mW or more, 15.55 mW
   flat-timing (A0)          FAIL    skew between levels alone: 41.6 ps at SS (u_quad0 to the
                                     engine) and 31.0 ps at FF, against 30 ps (signoff/pending);
                                     func setup +14 ps (SS), hold +2 ps (FF); shift setup
                                     +101 ps (SS), hold +6 ps (FF); no pin over 320 ps
   flat-timing-b0            FAIL    skew between levels alone: 41.8 ps at SS (top reset stage
                                     to the engine) and 33.9 ps at FF; func setup +14 ps (SS),
                                     hold +5 ps (FF); shift setup +88 ps (SS), hold +8 ps
                                     (FF); no pin over 320 ps
   pins-b0                   PASS    west 128, south 1,056 and east 70 pins identical; north
                                     1,059 pins in the same set, layers and order
   bad cases                 PASS    check-targets, own checks, memory power, flat timing and
                                     pin comparison each fail on their bad inputs
   handoff                   PASS    A0, B0 and the lane partition: every view built and
                                     checked
   ========================  ======  ===========================================================

The two flat timing steps fail on the skew between levels alone, the one
item in signoff/pending, which met the three-attempt rule in record C1.
Setup, hold and the slew at every pin pass in both modes, at both corners,
in both revisions.

Release runs and memory
=======================

Release mode started the three partitions' release runs, both tops'
release runs and the own checks side by side. At 11:21 the machine ran
out of memory, and the kernel killed the A0 top's release run (its sign-off
process held 7.3 GB; the B0 top's held 11 GB). The other four release runs
passed. The A0 top's release run was started again alone, with
``make release-dunlin_ra`` in the same clone, once the partitions' release
runs had ended, and gave SIGNOFF PASS (29 checks) in 1 h 2 min. The B0
engine's routed picture (runs/ra_engine_b0_routed.png) was drawn by hand in
the same clone with the command that ``make b0-picture-routed-ra_engine``
now runs. Commit be17881 makes the partitions' release runs
follow one another after the tops have recorded; that order has not run
in full.
