==================================================
T7 and T8: port buffers held beside their pins
==================================================

Trial T5 (runs/t4_t5_boundaries.rst) placed every port buffer of the quad
within 2.9 um of its pin, but the hold cells that the repair after the tree
added crowded the bands, and the legalizations after it pushed port buffers
away again: 246 of the quad's 633 pins over the 5 um bound of specification
10.5 on the final layout (worst 13.1 um), and 822 and 1,157 of the engines'
2,404 pins at global route (worst 15.8 and 18.7 um). Trial T6 locked the
port buffers for the whole tree step and stopped there, where repair had
widened one over an edge tap (DPL-0033). Two commits followed.

* Commit b2fb7be (trial T7): from the tree on, detailed_placement is
  wrapped so that each call locks the port buffers where they stand, and
  frees them after. A buffer that repair has widened onto a fixed cell,
  past the core or onto another held buffer is left free for that call
  (flow/common/pin_hold.tcl, sourced by the tree step and by the global
  route step of both partitions).
* Commit 6b256bc (trial T8): once global placement is done, each port
  buffer takes the free site nearest its pin in its row's orientation
  (seat_port_buffers in flow/common/boundary_band.tcl), and the hold
  covers detailed placement too, improve_placement included. T7 had left
  5 (A0) and 6 (B0) of the engine's pins over the bound from placement on,
  all host_col_data outputs in the north-west corner, where 55 pins of the
  north band share about 5 x 7 um and the legalizer had put the band's
  registers nearer the edge than their buffers. A first seat in R0
  orientation put the buffers' rails on the wrong supply in alternate rows
  and stopped detailed placement at the grid check (PSM-0069); the seat
  takes the row's orientation since.

T7
==

T7 is ``SIGNOFF_RELEASE=1 scripts/signoff.sh`` in the project's checkout at
commit b2fb7be, on 15 cores, started on 2026-12-27 at 02:30 UTC. The three partitions
(quad, A0 engine, B0 engine) restarted from the clock tree on the placements
of trial T5, whose flow before the tree is unchanged since commit 836cce0,
and the tops' build folders were emptied. T7 was stopped in the
engines' detailed routes, as told below.

.. table:: T7, worst setup at SS and hold at FF (ps), from the flow's stage reports

   ==========  ==============  ==============  ===============  ===========
   Level       Tree            Global route    T5 global route  Pins over
                                                                5 um
   ==========  ==============  ==============  ===============  ===========
   lane_quad   +6.3 / -4.0     +6.6 / +7.6     +7.0 / +7.6      0 of 633
   ra_engine   -13.9 / -11.9   +0.9 / -2.2     -2.0 / +4.9      5 of 2,404
   B0 engine   -4.7 / -13.9    -26.8 / -1.6    -3.9 / -0.1      6 of 2,404
   ==========  ==============  ==============  ===============  ===========

The pins over the bound are the same at placement, after the tree and at
global route: in the quad none (worst 2.9 um at every stage, final
included), in the engines host_col_data outputs in the north-west corner
(worst 6.6 um in A0, 6.2 um in B0), against 822 and 1,157 at T5's global
route. The hold thus keeps every port buffer where detailed placement left
it; the corner pins were already over the bound there.

The quad was routed and signed off. ``make signoff-lane_quad`` gave SIGNOFF
PASS with every check applicable, bench and mutants included: setup
+7.87 ps (SS), hold +5.27 ps (FF), IR drop 0.257%, DRC 0, clock slew
20.3 ps, 20.05 mW, utilization 56.67%, layout 64 min and sign-off 39 min.
Its boundary registers' core_clk latency, from the views' latency files, is
155.6 ps on average at SS (148.3 to 167.6 ps; all registers 145.2 ps) and
91.5 ps at FF (all registers 85.8 ps).

The B0 engine's setup miss at global route sits on the paths into a clock
gate's enable (the flow's report) and on the align_hold outputs, where a
single register drives the four quads' pins across the north edge and is
clocked 45 ps after the registers' mean arrival, from which the port budget
counts (review row B6); the ECO stage and sign-off did not run on it.

The engines' detailed routes ran far longer than in release 1.0, whose
engines took 2 h 51 min and 3 h 5 min from the RTL to their views (run R4):

.. table:: T7, detailed route of the engines (violations after each pass)

   ==========  ==================  ==================  ==================
   Engine      Pass 0              Pass 1              Pass 2
   ==========  ==================  ==================  ==================
   A0          37,624 (61 min)     16,265 (79 min)     15,253 (88 min)
   B0          35,269 (61 min)     14,516 (64 min)     13,723 (92 min)
   ==========  ==================  ==================  ==================

Two engines routed side by side on 14 threads, with one or two jobs of up
to seven threads beside them for most of the time. The third pass took off
only 6 and 5% of the violations: the router does not converge. Most of them
lie on M2 and M3, where the cells' pins are reached (A0 after pass 2: 5,361
end-of-line keep-out, 1,156 shorts and 1,167 end-of-line on M2, 1,232
spacing on M3). Where they stand on the die was not read. T7 was stopped
in the fourth pass, so it built no top, and the
skew between levels, probes F5 and F6 and the engines' sign-off were not
reached. T7 is therefore no release run.

T8
==

T8 builds commit 6b256bc's placement from the floorplans of the same build,
in a scratch build folder, at the pinned thread counts, and takes it through
the tree and global route.

.. table:: T8, worst setup at SS and hold at FF (ps), from the flow's stage reports

   ==========  ==============  ==============  ==============  ============
   Level       Tree, first     Tree            Global route    Farthest
               pads            (ee245fd)       (ee245fd)       pin (um)
   ==========  ==============  ==============  ==============  ============
   lane_quad   +9.7 / -13.9    +10.2 / -3.7    +7.5 / +5.5     1.6
   ra_engine   -12.6 / -10.6   -4.1 / +1.3     -0.1 / +3.9     3.2
   B0 engine   -71.5 / -18.3   +8.2 / -20.0    -4.1 / +1.4     2.2
   ==========  ==============  ==============  ==============  ============

The first tree column is the flow of commit 6b256bc, whose boundary pads
take their target again each round. In the B0 engine those rounds chased
their own overshoot, since one 20 ps pad ahead of a large leaf buffer can
take twice the step: the boundary leaves went from 248.9-299.7 ps to
283.0-349.6 ps and 333.5-386.0 ps, hold before the repair stood at
-173 ps (T7: -81 ps) and the repair, unable to hold setup, kept one hold
buffer of the 3,162 it had tried. Commit ee245fd fixes the target at the
first round's latest leaf and gives each leaf only the whole pads below it;
the other columns are its trees and global routes (quad leaves 156.1 to
169.0 ps against 156.2 to 180.2 before, A0 engine 271.5 to 291.5 ps, B0
engine 280.5 to 331.6 ps). In the B0 engine a few leaves still overshoot by
up to 32 ps, and its repair after the tree again kept few hold buffers (17),
leaving hold to the repair at global route. The quad took 1,485 hold
buffers after the tree and 11 at global route, the A0 engine 3,416 and
1,337, the B0 engine 17 and 1,602; no layer overflowed, and the global
routes reach 57% (quad), 58% (A0 engine) and 60% (B0 engine) of their
cores. Against T7 at global route, the A0 engine lost 1.0 ps of setup and
gained 6.1 ps of hold, and the B0 engine gained 22.7 ps of setup and
3.0 ps of hold.

The farthest pin is the own check's figure at global route (check_pin_cells
on 5_1_grt.odb); every pin of every partition is within the 5 um bound
there, as at placement (quad 1.6 um, A0 engine 3.2 um, B0 engine 2.2 um).
The placed quad and A0 engine of T8 passed the floorplan and scan targets
(make check-targets) and sign-off's constraint checks (make early), and the
top's synthesis and constraint checks on their placed views (make abstracts
synth-dunlin_ra early-dunlin_ra); the B0 engine's placement was not checked
so. No T8 layout was routed.

Cell density
============

The bands pack their cells at the edges. On T7's A0 engine at global route,
in 5 x 5 um bins of cell area (taps and fill aside, read by a scratch script
that is not part of the project), 50 of the 188 bins
within 10 um of the die's edge are over 75% full, against 23 of the 345
inner bins. That is where the repair's hold cells go and where the
partition's pins are reached, and it is the likeliest cause of the long
detailed routes; the router's own violation map was not read, since its
first report comes after the fifth pass. The seats change little there:
T8's A0 engine has 52 of 187 edge bins over 75% (inner 32 of 345), its B0
engine 39 of 184 (inner 21 of 336), T7's B0 engine 47 of 184 (22 of 336).

Open
====

* No release run has built and signed off the partitions with the seats
  and the fixed pad target, and no top stands on them, so the skew between
  levels and probes F5 and F6 (scripts/view_probe/) are still to run.
* The engines' detailed routes with the bands take over an hour a pass and
  do not converge (T7: 37,624, 16,265 and 15,253 violations in A0 after
  three passes). The bands must hold their cells at a lower density, or
  the cells at the edges need room for pin access, before a release run;
  T8's layouts have not been routed to see whether the seats change it.
* The B0 engine's boundary leaves spread over 51 ps after the pads, and
  its setup at global route in T7 missed on the align_hold outputs, whose
  register is clocked after the mean arrival that the port budget counts
  from (review row B6).
