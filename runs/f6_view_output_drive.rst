=================================================
F6: a partition output's drive, view against flat
=================================================

Record F5 left one difference untraced: on trial E4's A0 top, sign-off's
slew check read at most 300.5 ps on any pin, where the flat design read
463 ps at a register fed by quad 1's writing[0]. Probe F6 traced it on
trial E6's layouts (the same partitions as E4 and run R3, the tops with the
views' slew limits), at SS in the func mode. The release run R4 later
built every level byte-identical to these layouts, so the figures hold for
it.

Method
======

Two sta sessions read the slew at every leaf load of each top net that a
partition output drives: one as the top's sign-off sees the design (the
top's final netlist and parasitics on the partitions' SS views,
runs/f6/top_probe.tcl), one on the flat design as the own flat timing
builds it (runs/f6/flat_probe_tail.tcl, appended to the libraries,
netlists, joined parasitics and constraints of scripts/flat_timing.tcl).
runs/f6/compare.py pairs the loads, and runs/f6/port_nets.py sums the
resistance and capacitance of each output port net in a partition's SPEF.
All figures below are from these scripts on E6's files; the scripts' own
flow is not part of ``make``.

Findings
========

Of 2,544 loads, 1,916 are top cells in both readings; the rest are the
engine's inputs, which the flat design sees as cells inside the engine.

.. table:: Probe F6, slew at the loads of partition outputs (E6, A0, SS)

   ======================================  ===========
   Figure                                  Value
   ======================================  ===========
   flat minus top, median                  +0.2 ps
   flat over top by more than 25 ps        9 loads
   flat over top by more than 50 ps        5 loads
   flat over top, largest                  +95.9 ps
   top over flat by more than 25 ps        74 loads
   worst load slew, top's reading          288.3 ps
   worst load slew, flat reading           296.8 ps
   ======================================  ===========

The largest gaps all sit behind a handful of the quad's outputs:
writing[0], lane_num[8], lane_num[10] and am_lock[2]. At quad 3's
writing[0], the top reads 109.6 ps at the view pin and 123.2 ps at its
load, and the flat design 91.4 ps at the quad's output buffer and 219.1 ps
at the same load. That buffer (output881, BUFx3) stands at (54.9, 79.4) um
in the quad, 40 um below its pin at (57.0, 118.9) um, and its port net
inside the quad carries 2,620 ohm and 9.6 fF.

.. table:: Probe F6, output port nets by resistance inside the partition (E6)

   ==========  ============  ===========  ============  ============
   Partition   Output nets   Over 500 ohm Over 1 kohm   Over 2 kohm
   ==========  ============  ===========  ============  ============
   lane_quad   346           77           19            6
   ra_engine   1,110         10           0             0
   ==========  ============  ===========  ============  ============

The six quad nets over 2 kohm are writing[0], am_lock[2] and lane_num[8]
to [11], the pins of the largest gaps; the engine's largest is 723 ohm,
and none of its outputs shows a gap over 25 ps.

Cause
=====

write_timing_model folds the partition's side of an output net into the
view's table, characterised with the load as one capacitance at the pin.
The top's sign-off then drives its own wire from that table, which behaves
as a stronger driver at the pin than a BUFx3 behind 2.6 kohm of wire. The
flat design times the buffer on the whole net, the quad's 40 um and the
top's wire together, and its slew at the far load is the larger. Where the
output buffer stands at its pin, the two readings agree (median +0.2 ps).
The view errs the other way too: on 74 loads the top reads more than
25 ps above the flat design, at small loads where the view's table is
coarse.

The 463 ps of E4 was this gap on a net that the top then left unbuffered
(quad 1's writing[0] driving 44 fF of top wire, record F5). With the
views' output limit of 320 ps, E6's top buffers such nets, and both
readings stay under 320 ps (288.3 and 296.8 ps).

What stands
===========

- The top's sign-off reads a partition output's slew from the view and can
  be up to 96 ps optimistic at a load behind one of the quad's far-placed
  output buffers. The flat timing's slew check reads every pin of the flat
  design against 320 ps and covers it; the top's sign-off alone does not.
- The quad's output buffers are placed where the placer left them, up to
  40 um from their pins. Holding them at their pins (a placement bound on
  the port buffers, or a length limit on the port nets) would close the gap
  at its cause; it changes the quad's layout and was not done for this
  release.
- Probe F6 read the A0 top at SS in the func mode only, on E6's layouts
  (byte-identical to R4's), and not B0 or the FF corner.
