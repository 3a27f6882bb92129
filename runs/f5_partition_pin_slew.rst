========================================
F5: slew at the partitions' input pins
========================================

Probe F5 looked for the cause of a gap that trial E4 had left open: the B0
top's sign-off, timing quad 2 through its view, read the scan_in[23] path
more than 30 ps more optimistically than the flat design. It found the
cause, and with it a fault that no check of the project had covered: the
slew at the partitions' input pins. Trial E6 fixes it on E4's layouts.

Cause of the gap
================

The flat path at SS (E4, B0, func constraints before commit 8122ab4)::

     Slew   Delay    Time   Description
    41.34   64.41 1023.80 v wire2924/Y (BUFx16f_ASAP7_75t_R)
   254.11   84.44 1108.24 v u_quad2/hold3143/A (HB4xp67_ASAP7_75t_R)
   100.45  228.32 1336.56 v u_quad2/hold3143/Y (HB4xp67_ASAP7_75t_R)

The same hold buffer in the quad's own timing, with the input driven by
BUFx4_ASAP7_75t_L as the quad's constraints drive it::

    24.76    0.00  536.63 v hold3143/A (HB4xp67_ASAP7_75t_R)
    95.65  148.36  684.99 v hold3143/Y (HB4xp67_ASAP7_75t_R)

The quad's view gives scan_in[7] scalar setup and hold arcs (setup 85.8 ps
rising, 101.7 ps falling at SS), which write_timing_model takes at the
constraints' input edge of about 25 ps. At the top the pin saw 254 ps, and
the hold buffer behind it took 228 ps instead of 148 ps. The view cannot
show this: its arcs do not depend on the input slew, and its pins carried
no slew limit, so the top neither repaired the edge nor flagged it.

The fault behind it
===================

The same probe read the slew at the first cell behind every one of the
2,451 partition input pins in the flat design (E4, func, SS). In B0, 341
were over 200 ps and 92 over the libraries' 320 ps, all but a few on the
column buses of u_quad0 and u_quad3 into the engine. The worst, the net
q3_col_data[238]::

     Cap    Slew   Delay    Time   Description
   38.55  193.57   40.12  613.94 v u_quad3/output724/Y (BUFx2_ASAP7_75t_L)
          413.64  134.90  748.84 v u_engine/hold7746/A (HB4xp67_ASAP7_75t_R)

The quad's output buffer sits 12 um from its pin and the engine's hold
buffer beside its own, so the 121 um between them is the top's wire,
57 um of it over u_quad2, with no repeater. The top's repair judges a net
by the slew limits of its loads, and the views' pins had none; its
150 um wire-length pass (flow/dunlin_ra/resize_post.tcl) does not reach a
121 um net. Each level's sign-off passed its slew check, since each sees
only its own side of the pin: the engine's inputs driven by BUFx4, the top's
loads as view pins without a limit.

The flat timing's new slew check (every pin of the flat design against the
libraries' 320 ps, nets driven by a tie cell aside) on E4's layouts:

A0's worst pin is the top register that samples quad 1's writing[0] on
the net writing_raw[4], which also loads the engine's q1_writing[0]: quad
1's output buffer drives 44 fF of top wire bare, and the register's D pin
sees 463 ps. Sign-off's slew check on the A0 top read at most 300.5 ps on
any pin, with the quad's output as a view pin without a limit.

.. table:: Flat slew check on E4 (func mode)

   ========  ======  =============  ==========================================
   Revision  Corner  Pins over      Worst
   ========  ======  =============  ==========================================
   A0        SS      104            463.1 ps, u_status_capture/writing[4] D
   A0        FF      13             418.9 ps, the same pin
   B0        SS      93             448.3 ps, u_engine/hold7746/A
   ========  ======  =============  ==========================================

The 764 pins that the check sets aside are the write-mask inputs of the
sixteen register files, tied high inside the quads. E4 is the check's bad
input: it fails there, as it must.

Fix
===

Every input pin of a partition's view now carries a max_transition of
150 ps, the slew budget between levels, and every output pin the 320 ps
that every output of the libraries carries (flow/common/view_transition.tcl,
applied by the views, the placement abstracts and the hand-off views). The
top's repair then buffers the long nets on either side of a partition pin,
and sign-off's slew check at the top holds both limits. The partitions do
not change: their views gain the limits and nothing else (the quad's views
written again are E4's files with 650 lines added).

Trial E6
========

A scratch build: E4's partitions with their views limited, both tops
taken again from their global placement (3_3_place_gp.odb) on the limited
views, with the flow of commits 6ac82b9 and 34b1c43, at the thread counts of
``make signoff``. The output limit changed nothing at placement: the
repair gave the same netlist with the input limit alone, and the global
route repeated to the byte at four and eight threads.

At placement, the repair found 773 slew violations in A0 (E4: 251) and
inserted 1,583 buffers in 771 nets (E4: 514 in 214); B0 811 and 1,634 in
805 nets. The buffers of u_quad3's column bus stand in the channel west of
u_quad2 and in the column (x 240 to 290 um), those of u_quad0 in the
channel west of the engine. Global route: 0 overflow in both; flow setup
at SS +5.4 ps (A0, E4: -1.3 ps) and -9.2 ps (B0, E4: -11.0 ps) before the
ECO stage, hold +10.1 and +10.0 ps at FF. The flat check on the global
route's parasitics: 0 pins over 320 ps in both, flat func setup +13 ps (A0)
and -1 ps (B0) at SS.

Both tops then ran the flow's detailed route, ECO stage and final stage,
the sign-off command with the checks that the layout decides (placement,
routing, parasitics, slack, electrical, clocks, corners, power, IR and
levels; ``--only``, so no sign-off verdict; the partitions' reports are
E4's, whose layouts these are), and the flat timing with the new check.
Equivalence, gate simulation, DRC and LVS of the new top netlists were not
run; the next clean run runs them.

.. table:: Trial E6 against E4, tops (sign-off command, --only)

   ============================  ==================  ==================
   Figure                        A0: E4 / E6         B0: E4 / E6
   ============================  ==================  ==================
   cells placed by the repair    514 / 1,583         534 / 1,634
   router violations             0 / 0               0 / 0
   setup at SS (func)            +29.0 / +12.6 ps    +21.2 / +17.4 ps
   hold (worst, FF)              +10.1 / +10.0 ps    +10.0 / +10.0 ps
   worst slew against its limit  300.5 / 118.7 ps    305.8 / 313.6 ps
                                 (320 ps; 150 ps at  (320 ps, a top
                                 a quad's pin)       register's D pin)
   static IR, VDD / VSS          1.75 / 1.754%,      1.75 / 1.754%,
                                 1.741%              1.744%
   power at the workload (TT)    93.4 / 93.65 mW     93.6 / 93.84 mW
   ============================  ==================  ==================

A0's setup path is now mgmt_out_tready into the decoder's out_tdata[2]
(E4: the host inputs into the engine), 12.6 ps after the placement moved
with the new repeaters. Every other check in the list passed.

.. table:: Trial E6, flat timing (own check, new slew check included)

   ========  ======  ==================  ==================  =================
   Revision  Mode    Setup at SS         Hold at FF          Pins over 320 ps
   ========  ======  ==================  ==================  =================
   A0        func    +14 ps              +2 ps               0 (SS and FF)
   A0        shift   +101 ps             +6 ps               0 (SS and FF)
   B0        func    +14 ps              +5 ps               0 (SS and FF)
   B0        shift   +88 ps              +8 ps               0 (SS and FF)
   ========  ======  ==================  ==================  =================

The skew between levels still fails, as in E4 (signoff/pending): A0 41.6 ps
at SS (u_quad0 to the engine) and 31.0 ps at FF, B0 41.8 ps and 33.9 ps.
The flat func hold of A0 at FF fell from +5 ps (E4) to +2 ps.

The own checks on E6's layouts pass: ``make own-checks`` (scan shift
through every chain, the top's two chains of 528 bits included, four-state
reset, latency 5 cycles, Vt mix with 18.7% SLVT in the A0 top) and ``make
check-pins-b0`` (every west, south and east pin as in A0, the north set in
its order, the B0 abstract inside its 420 x 141 um slot), and the targets
on the placed tops (``make check-targets`` and the B0 targets, no failure:
the column holds 843 um2 of cells, and the host port buffers stand in the
north strip).

``make handoff`` on E6 wrote and checked every view of A0, B0 and the
lane partition (HANDOFF PASS for each), every Liberty view with the limits:
1,170 input pins and buses of dunlin_ra at 150 ps and 1,154 outputs at
320 ps, 294 and 356 of lane_quad.

The bad case of the new check, on E6's A0 top: 300 fF at the engine's
q0_col_data[10] pin fails it, 2 pins over 320 ps, the worst 1,402 ps at the
engine's hold buffer behind that pin.

Open
====

- E6 is a scratch build on E4's partitions, not a clean run, and its
  sign-off ran the layout's checks alone. The next clean ``make signoff``
  judges the tops in full.
- The views' arcs still assume the 25 ps edge, so a first cell behind a pin
  at up to 150 ps is slower than its arc says (tens of ps through a hold
  buffer). The top's sign-off does not see this; the flat timing does. A
  partition driven in its own constraints at the 150 ps budget would make
  the setup arcs conservative; that needs the partitions rebuilt and was
  not done.
- Sign-off read at most 300.5 ps on any pin of E4's A0 top, where the flat
  design read 463 ps at the same layout; the view's output drive and the
  flat netlist's real one differ there. Probe F6 traced the cause
  (record F6): the quad's output buffer for writing[0] stands 40 um from
  its pin, and the view folds that wire into a table taken with a lumped
  load.
