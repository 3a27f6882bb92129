=====================================================
Q1: the lane partition's scan chains end at their pins
=====================================================

Q1 builds the lane partition of commit 38977c3 from its floorplan to its
final views in a scratch build, on the synthesis and floorplan of the
release run of commit bc48a43 (record R5), at the pinned six threads and
at a lowered scheduling priority beside that run. Commit 38977c3 changes
one thing: the scan stitch ends each chain on its flop nearest to its scan
output's pin.

Cause
=====

The flat timing of records L4 and L5 failed functional setup at SS on
quad 3's core scan outputs at the top's ports (A0 -11 ps on scan_out[30],
B0 -25 ps on scan_out[31]), which come from the quad's scan_out[6] and
scan_out[7]. Read in an own sta session on R5's routed quad (SS, its
routed parasitics, the quad's functional constraints), the path to
scan_out[6] is::

   Fanout   Cap   Slew  Delay   Time   Description
                             148.2 ^ u_status/am_lock_previous[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        3  18.7  245.8  149.9  298.1 ^ u_status/am_lock_previous[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
              261.9   35.2  333.3 ^ scan_out_6__buffer/A (BUFx2_ASAP7_75t_L)
        1   4.1   36.0   57.2  390.6 ^ scan_out_6__buffer/Y (BUFx2_ASAP7_75t_L)
                              390.9   data arrival time

The stitch walked each chain's column from south to north, so the chain
ended on a flop at (47.2, 83.4) um, and that flop's QN drove, besides its
two functional loads, a 116 um wire to the port buffer at the pin (1.2,
13.0) um. Inside the quad this path has 317 ps to spare against its own
budget, so no repair touched it; at the top it crosses the die to a port
with 200 ps of budget.

Result
======

.. table:: Quad of R5 against Q1 (own sta session, SS, routed)

   ====================  ====================================  ====================================
   Figure                R5 (commit bc48a43)                   Q1 (commit 38977c3)
   ====================  ====================================  ====================================
   scan_out[6] arrival   390.9 ps from u_status/                312.5 ps from u_status/u_error_sync/
                         am_lock_previous[2]                    sync_out[17]
   scan_out[7] arrival   367.9 ps from u_status/lane_num[11]   276.7 ps from u_status/err_count[17]
   worst setup, func     +11.64 ps                             +7.79 ps
   worst hold, SS        +28.12 ps                             +27.15 ps
   ====================  ====================================  ====================================

The chains' last flops stood 47.6 um and 52.7 um from their pins at the
stitch, the nearest flops of core_clk there; the rx chains' last flops 5 to
40 um. The scan outputs arrive 78 ps and 91 ps earlier. The quad's worst
setup path is elsewhere and moves by 3.9 ps with the new placement.

Not run
=======

No sign-off run, top or flat timing was built on Q1's quad: the release
run R5 held the machine. The flat timing of the top on such a quad is left
to the next full build, which is expected to gain on the failing scan
outputs about what the quad's outputs gained here.
