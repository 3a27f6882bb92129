==========================================
R3: clean sign-off run of commit 4ea5274
==========================================

``make signoff`` ran once from a clean clone of commit 4ea5274, with an
empty build folder, as the release run of the fixes of trial E4 (the ECO
stage of commits 0d3c587 and 3c9bdec, the edge blockages of commit cdc628a
and the func constraints of commit 8122ab4). While it ran, probe F5 found
the slew fault at the partitions' pins (record F5), and commits 6ac82b9 and
34b1c43 changed the views and the flat timing after this clone. R3 is
therefore a clean run of the design before that fix, not the release run:
its partitions stand, since the fix adds lines to their views and changes
nothing in them, and its tops are superseded by trial E6's.

Partitions
==========

.. table:: Run R3, partitions (commit 4ea5274)

   ==================  =============  ==========================================================
   Level               Result         Figures
   ==================  =============  ==========================================================
   lane_quad           SIGNOFF PASS   setup +0.58 ps, hold +8.6 ps, IR 0.25%, DRC 0, clock
                                      slew 28.2 ps, 19.9 mW; layout 34 min, sign-off 20 min
   ra_engine (A0)      SIGNOFF PASS   setup +5.7 ps, hold +3.4 ps, IR 0.26%, DRC 0, clock
                                      slew 30.2 ps, 11.1 mW; layout 3 h 0 min (detailed
                                      route 2 h 9 min, 19.0 GB), sign-off 38 min
   ra_engine (B0)      SIGNOFF PASS   setup +3.1 ps, hold +2.5 ps, IR 0.25%, DRC 0, clock
                                      slew 48.7 ps, 11.3 mW; layout 3 h 22 min (detailed
                                      route 2 h 13 min, 19.0 GB), sign-off 41 min
   ==================  =============  ==========================================================

The three partitions' final netlists and DEF files are byte-identical to
trial E4's, which took R2's detailed routes through the fixed ECO stage: the
flow repeats at its pinned thread counts, and the B0 engine's two ECO faults
of R2 are gone in a clean run. Trial E6 was built on these same
partitions.

Tops
====

.. table:: Run R3, tops (commit 4ea5274, before the views' slew limits)

   ==================  =============  ==========================================================
   Level               Result         Figures
   ==================  =============  ==========================================================
   dunlin_ra (A0)      SIGNOFF PASS   28 checks pass; setup +29.0 ps (SS, host_col_ready into
                                      u_engine), hold +10.1 ps, IR 1.753%, DRC 0, router check
                                      0, clock slew 27.1 ps, 93.4 mW, die area 63,000 um2;
                                      layout 55 min, sign-off 73 min
   dunlin_ra (B0)      SIGNOFF PASS   28 checks pass; setup +21.2 ps (SS), hold +10.0 ps, IR
                                      1.754%, DRC 0, router check 0, clock slew 31.5 ps,
                                      93.6 mW, die area 59,220 um2; layout 59 min, sign-off
                                      66 min
   ==================  =============  ==========================================================

Every level of both revisions reaches SIGNOFF PASS in one clean run, the
first time. The edge blockages (commit cdc628a) leave both tops' detailed
routes without a violation, where R2 had two in each. The A0 top's final
netlist and DEF are byte-identical to trial E4's, on which all own checks
passed but the skew between levels; the B0 top's differ from E4's, with
the same sign-off figures.

These tops carry the fault of record F5, which this clone's own checks do
not look for: on the identical A0 layout of E4, the slew check added since
finds 104 pins over 320 ps at SS. Trial E6's tops, built with the views'
slew limits on these same partitions, supersede them.

Own checks
==========

.. table:: Run R3, own checks (commit 4ea5274)

   ========================  ======  ===========================================================
   Step                      Result  Figures
   ========================  ======  ===========================================================
   check-targets             PASS    A0, on the placed layouts
   check-targets-b0          PASS    B0 engine and top
   own-checks                PASS    scan shift, four-state reset, latency, Vt mix
   memory-power              PASS    every register file at 2 mW or more
   flat-timing (A0)          FAIL    skew between levels alone: 59.5 ps at SS (u_quad1 to the
                                     engine) and 31.6 ps at FF (signoff/pending); func setup
                                     +18 ps (SS), hold +5 ps (FF); shift setup +111 ps, hold
                                     +8 ps
   ========================  ======  ===========================================================

B0's flat timing, the B0 pin comparison, the own checks' bad cases and the
hand-off were still running when this record was written, 5 h 47 min into
the run, and their results are not recorded here; the session that wrote
it ended before them. Trial E6 ran the same checks on the tops that
supersede these (record F5).
