=====================================================================
L3: idle-link lock, marker class by position, engine fanout, top route
=====================================================================

L3 builds the lane partition again with two receive mends, builds both
engines again with a fanout limit for the slew misses of run L2, and tries
the top's placement without the partitions' boundary bands, whose global
route stalled in L2. The levels were built in build/ on the machine's 15
cores, not from a clean clone, and not in release mode.

Lane receive
============

On an idle link the lanes block-locked at a false offset and never found a
marker: an idle block gives valid headers one bit early and two and six
bits late, and nothing made a block-locked lane without marker lock hunt
again. A lane now counts positions one spacing apart while it has no marker
lock, and at its fourth position without a confirmed candidate it drops
block lock and slips once (specification 3.3, with a bound of 14 spacings
and 600 blocks, commit 8efa467).

The read side classed a block as marker by its content, so one bit error
in one lane's marker made a partial marker column, a fault and a lost
marker period on every lane. The class is now taken from a flag that each
lane writes at its expected marker positions in lock. A first version kept
the flag in a third bit of all 128 header entries per lane; that quad
placed at 58.9% against its 53 +/- 2% target and routed at 28.6% SLVT
against requirement 9's 28%. Every expected marker position falls on
address 0, so one flag per lane serves (commit 9626975), and the quad
placed at 53.7%.

The testbench was extended from the specification (the lanes, markers and
errors runs) and each new case fails on the RTL before the mends, for
example::

   bring-up on an idle link: LANE_LOCK reads 0000ffff 10795 cycles after
   the end of the rx reset, where the search limit allows 10794
   after the marker at stream column 3520: REALIGN_COUNT is 1, but the
   bench caused 0 realignments

On the mended RTL, lock from power-up on an idle link took 4,113 to 6,856
core cycles in the bench's seed (port running after 4,775 to 7,527), the
worst over six seeds 8,858 and 9,529, against the bound's 10,794 and
11,694. The marker lock proof needed an inductive strengthening (a
candidate's position count is no older than the loss of lock); PDR had not
finished after 17 minutes without it.

The ECO stage now also takes SLVT cells with at least 100 ps of setup slack
to LVT until the share is 26% (commit 9c757ad). On the three-bit quad it
moved 600 cells with the worst slacks unchanged (setup 14.35 ps, hold
5.67 ps), and the own Vt check read 26.0%.

Engines
=======

The slew misses of L2 stood on nets of 34 to 110 loads: crossbar selects
on BUFx5 and BUFx6f drivers, and the host_col_ready enable, one BUFx24 with
110 loads and 116 ps of wire delay to its far load at FF (351.8 ps of slew
there). The resizer's estimate of those nets stayed under its 30% margin.
The engine's flow now sets a fanout limit of 24 after the floorplan, which
write_sdc carries into every later stage; sign-off's constraints do not
contain it (commit 4fbcc85). At global route no net of either engine has
more than 24 loads and the resizer's check finds no slew violator.

.. table:: Engines at global route

   =================  ==============  ==============
   Figure             A0              B0
   =================  ==============  ==============
   utilization, tree  56%             58%
   setup (SS)         +16.6 ps        +15.1 ps
   hold (FF)          +6.0 ps         -8.8 ps
   overflow           0               0
   first pass         43,044          45,575
   =================  ==============  ==============

Lane partition sign-off
=======================

The lane partition of commit 9626975 (with the crossing list of commit
437b7d8) passed a whole sign-off run, ``make signoff-lane_quad``::

   SIGNOFF PASS lane_quad: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

Its crossing check first failed on the new flag register, which is read
under the header entries' rule and now shares their entry.

.. table:: Lane partition, L1 and L3

   ==============================  ====================  ====================
   Figure                          L1                    L3
   ==============================  ====================  ====================
   utilization at placement        54.3%                 53.7%
   utilization, final (flow)       58.0%                 57%
   setup (SS)                      +10.5 ps              +11.6 ps
   hold (FF)                       +7.1 ps               +10.1 ps
   IR drop                         0.236%                0.230%
   clock slew                      31.5 ps               21.9 ps
   power                           20.18 mW              20.10 mW
   DRC, router violations          0, 0                  0, 0
   coverage, lines / branches      98.3% / 97.0%         100% / 99.1%
   mutants, all / control          96.7% / 100%         93.3% / 100%
   SLVT share (own check)          26.4%                 24.3%
   worst pin to its cell           1.6 um                1.6 um
   scan shift (own check)          PASS                  PASS, 8 chains
   ==============================  ====================  ====================

The two mutants that survive are the memory write enable stuck at 1 (a lane
that does not write points at the slot after its last write or at address
0, whose column is always stripped, and later slots are discarded on HOLD)
and the header gate's clock inverted (an entry written half a cycle early,
read many cycles later in zero-delay simulation). The second survived
before this change too (record M1). A third weakness was found by hand and
not drawn: the marker flag written without marker lock passes every run,
since the engine leaves RUN on a loss of lock before such columns are read.

The top's and the engine's mutant checks were run again on the new bench
(``make mutants-dunlin_ra``, ``make mutants-ra_engine``): PASS at 93.3% /
90.0% and 96.7% / 90.0%. Two control survivors of the top stand in the new
search limit: mutant 102, the clear of the search count stuck at 0, and
mutant 107, the position term of the expiry inverted (a search that ends
after three positions). Neither has a better test yet: the bench's search
cases run on some lanes only, and none watches block lock through a relock
after four missed markers.

Top
===

In L2 the top ran the partitions' band code after global placement: port
buffers seated beside their pins, boundary registers in bands, the rest
placed again, and the port buffers held from the tree on. BOUNDARY_BANDS
now selects that code, 1 in the partitions and 0 at the top (commit
ac5773c). A trial of the A0 top on the partition views of L1 then reached
global route with no overflow in 13.4 minutes (279,314 um of wire), at
-6.0 ps of setup (SS) and +10.0 ps of hold (FF) after the stage's repair.
Its detailed route was at 4,909 violations after the first pass when it was
stopped to free memory for the engines' routes; no top was routed.

Not run
=======

The engines' detailed routes had not ended when the run stopped (A0 at
15,581 violations after its third pass and 8,700 at 60% of its fourth, B0
at 17,680 after its third; L1's A0 engine left 14,746 after its third and
1,322 after its fourth), so neither engine nor any top of this checkout is
signed off,
and the flat timing, the tops' own checks, the B0 pin comparison, the
hand-off views and the view probe did not run. No release run was made.
The bench's CPU time grew from 5.7 s to 9.4 s for its eight runs.
