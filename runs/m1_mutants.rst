==============================================
M1: surviving mutants, better tests and proofs
==============================================

The release run R4 of commit 9b4ba8c passed the mutant bars at every level
and left nine mutants alive. Run M1 answers each of them with a better
bench check or a proof, on the working tree over commit 11eaf4a, whose RTL
and bench are those of 9b4ba8c. ``make bench-LEVEL`` and
``make mutants-LEVEL`` ran at each level, one at a time on three cores, and
``make prove-mutants`` and ``make prove-mutants-bad`` ran the proofs. The
mutant check run again on the unchanged bench first gave the same draw,
survivors and figures as R4.

The survivors of R4 are listed below with their numbers in the mutant
check's draw.

.. table:: Survivors of run R4

   =========  ======  ===========================================================
   Level      Mutant  Change
   =========  ======  ===========================================================
   lane_quad  8       write enable of lane 2's register file stuck at 1
   lane_quad  11      clock pin of lane 2's header array gate inverted
   ra_engine  23      u_align.map_load inverted
   ra_engine  91      bit 0 of HOLD inverted in the reset of u_align.state, so
                      the engine leaves reset in RELEASE
   ra_engine  99      'state == RELEASE' stuck at 1 in map_load, so the crossbar
                      selects load in every cycle that stays in RUN
   dunlin_ra  8       read enable of u_quad1 lane 3's register file stuck at 1
   dunlin_ra  12      'step != 0' stuck at 1 in the clock gate enable of lane 8's
                      error counter
   dunlin_ra  27      u_quad0.core_reset_n stuck at 1, so quad 0's read side is
                      never reset
   dunlin_ra  109     lane_num_load[2] of u_quad1 inverted at the lane number
                      load
   =========  ======  ===========================================================

Bench
=====

The resets run now reads every partition's state after each reset alone.
After a core reset alone the first access reads LANE_LOCK, in the first
cycle after the reset ends. The four read sides leave reset on the same
edge and see lanes that have been locked for a long time, so each field of
LANE_LOCK must read alike on all sixteen lanes. The next accesses find the
engine in HOLD with no lane writing and every channel pending or busy, no
output and no RUN until the channels settle, the lanes' lock and lane map
intact, and the register file, the event counters, OVERFLOW_FLAGS and every
ERROR_COUNT at their reset values. After an rx reset of one quad alone, the
first accesses find the engine out of RUN, no lane writing and no lock on
that quad's lanes, in each of the fourteen cycles of a spacing transfer too.

The skew run now drives the lanes of quad 0 to the deepest fill. With the
host stopped, the read count stands still, and every rx clock is stopped
after the same number of edges so that the skew is kept and each lane's
distance is exact. A drain at 100 entries gives the lag from a block's
arrival to its write (3 rx edges). The lanes of quad 0 are then held at 123
entries, the deepest fill below the overflow window, and every column that
all lanes wrote is drained and checked by the model. One more edge puts
them at 124, which must raise exactly their overflow flags, one error count
each and a realignment.

.. code-block:: text

   [18617.5 ns] line stopped with lane 1 at 123 entries, lanes 0 to 3 at 120, 123, 121 and 121
   [22607.5 ns] overflow at 124 entries: aligned at marker 8643 after 2454 cycles

Mutant 27 of the top fails the new first access, since quad 0 keeps
reporting marker lock through the reset while the other three quads
qualify it again over two cycles:

.. code-block:: text

   BENCH FAIL: a core reset alone: LANE_LOCK reads 000fffff in the first access,
   so the quads left reset apart (at 7061.500 ns, test resets, seed 16)

Proofs
======

No other survivor can be caught at the ports, so each is decided by a proof
in proofs/ or by the argument below. Each proof is an SBY task on abc pdr,
run by ``make prove-mutants`` (flow/proofs.mk). It passes only on PASS, and
each has a bad task that must fail with a counterexample
(``make prove-mutants-bad``). The mutant's own register is written beside the
real one in the proof's harness, or the property that makes the mutant
harmless is proved on the whole block with the lanes, memories, engine
datapath and management logic cut to free signals.

.. table:: Proofs of run M1

   =====================  ================================================  ========  ======  ========
   Task                   Property                                          Decides   Result  Bad task
   =====================  ================================================  ========  ======  ========
   counter_gate.errors    an error counter with its gate held open counts   top 12    PASS    FAIL
                          as the gated one
   counter_gate.events    the same for the event counters                   top 12    PASS
   lane_marker.lock       a lane number changes only as marker lock rises   engine    PASS    FAIL
                          with it or in reset, and lock rises no sooner     23, 99,
                          than 255 cycles after it falls                    top 109
   quad_status.held       a lane number holds while marker lock is          engine    PASS    FAIL
                          reported in two cycles running                    23, 99
   quad_status.unstable   the mutant's lane numbers differ only on lanes    top 109   PASS    FAIL
                          that report no marker lock
   engine_align.selects   both mutants' crossbar selects equal the real     engine    PASS    FAIL
                          ones in every RUN cycle                           23, 99
   system.read_enable     E1 loads only when every quad's R1 holds a read,  top 8     PASS    FAIL
                          and R1 holds one two edges after ren
   system.engine_release  the engine's first cycle out of reset sees no     engine    PASS    FAIL
                          lock and no writing                               91
   =====================  ================================================  ========  ======  ========

``make prove-mutants`` took 2 min 18 s, of which lane_marker.lock took
1 min 49 s, and ``make prove-mutants-bad`` 2 min 5 s. The proofs'
assumptions on the rx domain, and the step from each property to the
mutant's outputs, are as follows.

* Top 12. With the gate open the counter loads count_next in every cycle,
  and count_next is the count itself wherever the gate would be closed.
* Top 8. With ren stuck at 1 the memory's read data differs only after an
  edge without a read, so R1 differs only while col_valid is 0. E1 is the
  only load of the quad's column and takes it only on col_expected, so no
  column inside the engine differs.
* Engine 23 and 99. The crossbar output enters X1 only in RUN. The quads'
  outputs are the engine's inputs, so quad_status.held is the assumption of
  engine_align.selects. quad_status.held in turn assumes lane_marker.lock as
  the core clock samples it. The rx registers take the reset over seven
  core cycles after the synchronized rx reset falls, of which four are
  required, and 255 rx cycles are taken as eight core cycles.
* Engine 91. The mutant differs only while it stands in RELEASE instead of
  HOLD, in reset and in the first cycle after it. In reset, queue_clear may
  fall, but every register that takes it also takes the reset, and the lane
  map may load, but every entry to RUN loads it again. In the first cycle
  out of reset, no lock sends both copies to HOLD with the same outputs and
  a window count of 0.
* Top 109. The engine uses its lane numbers only in cycles where all its
  registered marker lock is 1, captured on the same edge. The register file
  then differs only in LANE_MAP for a lane without marker lock, where the
  specification's lane number is not valid.

Arguments for the quad
======================

The two survivors of the quad change the rx side's writes, which meet the
core side's reads across the clock crossing. No proof covers that crossing,
so they are decided by the arguments below, which take every cycle in which
the mutant differs. The clock ratio of 2.56 enters both.

Mutant 8 writes the memory at every rx edge. write_enable is 0 in exactly
three cases. With rx_reset_n at 0, the first edge writes the address of the
count that the reset then clears, and later edges address 0. With writing at
1 and the synchronized hold at 1, the first edge writes the next address,
and later edges fall in the third case. With writing at 0 and no start, the
count is 0 and the write goes to address 0. Reads are issued only in RUN,
where every lane writes. In the second case the write comes at least one
core edge and two rx periods after the engine's fault cycle, and the last
read of that run was at R0 one edge after it. In the first case the rx
registers take the reset three rx edges after the synchronizer (at least
7.68 ns), while rx_up, the quad's writing flag and the engine's input
register take the engine out of RUN within four core cycles, so the last
read is at R0 within 6 ns. The third case comes only between runs. A new run
reads a count only once its synchronized write count has passed it, so every
address is written again before it is read. No column that the engine takes
differs.

Mutant 11 writes each header entry at rx_clk's falling edge, with the
address, data and enable that the original writes at the next rising edge,
1.28 ns earlier. The array differs only in that half cycle, in the entry
that is about to take the block 128 counts newer. A column reaches X1 at
least four edges after its R0, and X1 takes its last column five edges after
the Gray synchronizer's first stage samples a distance of 124. At the R0 of
any column that X1 takes, the lane had therefore written at most 126 counts
past it, one short of the count that the mutant writes early, since at most
one rx edge falls in two core cycles and at most two reads stand between the
read and the count of the distance. The deepest fill of the skew run, at 123
entries with the line stopped, does not reach it either.

Figures
=======

The table below gives the figures of the release run R4 and of run M1 from
each report.json. M1 ran in a build folder of its own, and its results are
in signoff/bench-LEVEL and signoff/mutants-LEVEL there.

.. table:: Bench, coverage and mutants, runs R4 and M1

   ===============================  ==============  ==============  ==============  ==============  ==============  ==============
   Figure                           lane_quad R4    lane_quad M1    ra_engine R4    ra_engine M1    dunlin_ra R4    dunlin_ra M1
   ===============================  ==============  ==============  ==============  ==============  ==============  ==============
   mutants, all (at least 85%)      93.3% (28/30)   93.3% (28/30)   96.7% (29/30)   96.7% (29/30)   90.0% (27/30)   93.3% (28/30)
   mutants, control (at least 70%)  100% (20/20)    100% (20/20)    90.0% (18/20)   90.0% (18/20)   95.0% (19/20)   95.0% (19/20)
   survivors                        8, 11           8, 11           23, 91, 99      23, 91, 99      8, 12, 27, 109  8, 12, 109
   lines / branches                 98.2% / 96.8%   98.2% / 96.8%   98.8% / 98.7%   98.8% / 98.7%   98.9% / 98.1%   98.9% / 98.1%
   bench_column_rate                1.0             1.0             1.0             1.0             1.0             1.0
   ===============================  ==============  ==============  ==============  ==============  ==============  ==============

The eight runs took 170 us of simulated time before and 176 us in M1 (the
skew run 17 to 23 us), and 6.1 s of simulation at the top. On three cores
of a machine loaded by layout runs, the mutant checks of the quad, the
engine and the top took 194, 279 and 626 s on the unchanged bench and 236,
302 and 669 s in M1, and each bench check with coverage about 310 s, most
of it in building the bench.

The first mutant check of the quad in M1 gave 90.0% (27 of 30), with
mutant 23 of the draw surviving as well. It inverts the parity of BIP3
bits 3 and 4 in every block, which cancels over the even count of blocks
between two markers, and the check's own proof, which reads only the RTL,
decides it. That proof took 17.7 s of its 20 s limit in the check before
the bench changed and 16.0 s when the check ran again on M1's bench. The
first M1 check ran out of that limit with the machine loaded by layout
runs (load about 17), so the table gives the repeat.

What stands
===========

- Mutants 8 and 12 of the top, 23, 91 and 99 of the engine, and 8 and 11
  of the quad still survive the mutant check, since no test at the ports
  can catch them. They are decided by the proofs above, or for the quad's
  two by written arguments that no proof checks.
- Mutant 109 of the top is now caught. Section 3 of the interface
  description now defines LANE_MAP for a lane without marker lock as the
  RTL holds it, which is the lane number of its last lock, or 0 after a
  core reset or an rx reset that ended that lock. The resets run reads it
  after block lock is lost on every lane and again after a core reset that
  comes before the lanes lock again, and every rx reset check reads the
  quad's fields at 0. The mutant check in a build folder of its own gave the
  same draw with only mutant 109 changed. The control draw went from 95.0%
  (19 of 20) to 100% (20 of 20), and the whole draw stayed at 93.3% (28 of
  30). The resets run took 36 us instead of 34 us. The mutant fails the
  resets run:

  .. code-block:: text

     BENCH FAIL: LANE_MAP gives logical lane 11 for physical lane 6, which carries lane 11,
     expected 0 after a core reset with no marker lock (at 35566.500 ns, test resets, seed 16)

  Each of the three new comparisons was run once with a wrong expected value,
  in a bench built outside the sign-off, and failed: after the loss and
  after the core reset in the resets run, and after the rx reset of quad 3
  in the resets run and of quad 0 in the errors run. The proof
  quad_status.unstable no longer decides a survivor and was not run again.
  Gate simulation was not run with the new checks.
- The system proofs cut the rx lanes, memories, engine datapath and
  management logic to free signals, and the rx facts enter quad_status_check
  as assumptions whose clock ratio rests on the argument, not on a proof.
- The new checks ran on the RTL only. Gate simulation on the netlists and
  the B0 levels were not run in M1.
- The bench and mutant checks of the three levels took about 36 minutes
  together here, over the 15 minutes that CI aims at. On this machine the
  three mutant checks alone took 18 minutes before the change as well.
- ``make prove-mutants`` is not part of CI.
