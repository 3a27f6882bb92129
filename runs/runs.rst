=================
dunlin-ra runs
=================

Each run that decided something has a record of its own in this folder. The
table below lists them in order, with the figures at the last stage reached.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, scan flops,
clock gates and the uncertainties, with placement parasitics, and the memory
view is typical only, so partition figures are estimates.

.. table:: Runs

   ===  =======  =========  =========  ======  ======  =======  ========  ===  ===============  =========================
   Run  Commit   Level      Stage      WNS ps  TNS ps  Hold ps  Overflow  DRC  Utilization      Record
   ===  =======  =========  =========  ======  ======  =======  ========  ===  ===============  =========================
   P1   4250e2b  lane_quad  placement  -44.5   -112.8  n/a      n/a       n/a  54.4% (60x116)   p1_first_placement.rst
   P1   4250e2b  ra_engine  placement  -94.9   -232.0  n/a      n/a       n/a  64.4% (90x126)   p1_first_placement.rst
   P2   c4f7151  lane_quad  placement  +0.5    0.0     n/a      n/a       n/a  53.1% (57x126)   p2_rederived_outlines.rst
   P2   c4f7151  ra_engine  placement  +0.7    0.0     n/a      n/a       n/a  48.9% (108x136)  p2_rederived_outlines.rst
   P3   99c2185  ra_engine  placement  +1.1    0.0     n/a      n/a       n/a  50.2% (98x136)   p3_lookahead_one.rst
   P4   6b1694b  lane_quad  placement  +0.5    0.0     n/a      n/a       n/a  53.1% (57x126)   p4_backend_settings.rst
   T1   493a863  dunlin_ra  final      -127.1  -821    -51.7    0         2    n/a              t1_top_first_pass.rst
   S1   204e8a1  lane_quad  sign-off   +2.4    0.0     +4.1     0         0    56.3% (57x126)   s1_lane_quad_signoff.rst
   S2   0fb957a  ra_engine  sign-off   -7.1    n/a     +1.4     0         0    n/a              s1_lane_quad_signoff.rst
   S3   a26bdb5  dunlin_ra  sign-off   -265.4  n/a     -137.9   0         0    n/a              s1_lane_quad_signoff.rst
   T2   ed6cb44  dunlin_ra  glob. rt.  -91.4   -208.0  +10.3    0         n/a  n/a              t2_top_trials.rst
   S4   68345eb  ra_engine  sign-off   +17.0   0.0     +0.003   0         0    57.8% (98x136)   s4_s6_second_signoff.rst
   S5   e33234b  lane_quad  sign-off   +0.58   0.0     +1.08    0         0    56.5% (57x126)   s4_s6_second_signoff.rst
   S6   68345eb  dunlin_ra  sign-off   -27.8   -40.1   +7.3     0         0    n/a              s4_s6_second_signoff.rst
   S7   0095c7b  lane_quad  sign-off   +0.58   0.0     +8.3     0         0    56.5% (57x126)   c1_core_clk.rst
   S7   0095c7b  ra_engine  sign-off   +12.6   0.0     +0.003   0         0    57.8% (98x136)   c1_core_clk.rst
   T3   d323a07  dunlin_ra  glob. rt.  -10.8   -33.8   +10.1    0         n/a  n/a              c1_core_clk.rst
   T3   d323a07  dunlin_ra  final      +7.3    0.0     +4.1     0         0    n/a              c1_core_clk.rst
   F2   d323a07  all        flat       +5      0.0     -6       n/a       n/a  n/a              c3_flat_timing.rst
   I1   8685d0a  dunlin_ra  IR alone   n/a     n/a     n/a      n/a       n/a  n/a              c2_ir_drop.rst
   S9   f0f2b74  dunlin_ra  sign-off   +2.2    0.0     +5.5     0         0    n/a              c1_core_clk.rst
   B1   9e1e5ff  dunlin_ra  glob. rt.  -144.7  -4394   -2.2     0         n/a  n/a              runs.rst
   E1   24b3ba0  ra_engine  tree       -27.1   -3065   -14.3    n/a       n/a  n/a              c1_core_clk.rst
   B2   9e1e5ff  ra_engine  final      -0.2    -0.2    +6.0     0         0    52.8% (100x127)  b2_revision_b0.rst
   S10  3869fb7  ra_engine  sign-off   +6.6    0.0     +1.3     0         0    59.9% (100x127)  b2_revision_b0.rst
   B3   3869fb7  dunlin_ra  final      +17.8   0.0     +7.7     0         0    n/a              b2_revision_b0.rst
   F3   3869fb7  B0, all    flat       +2      0.0     +5       n/a       n/a  n/a              b2_revision_b0.rst
   S11  0773520  dunlin_ra  sign-off   +11.3   0.0     +10.0    0         0    n/a              b2_revision_b0.rst
   F4   7e592c7  B0, shift  flat       +37     0.0     +7       n/a       n/a  n/a              b2_revision_b0.rst
   R1   aaafa15  lane_quad  sign-off   +0.58   0.0     +8.6     0         0    56.5% (57x126)   r1_release_signoff.rst
   R1   aaafa15  ra_engine  sign-off   +7.9    0.0     +1.2     0         0    56.7% (98x136)   r1_release_signoff.rst
   R1   aaafa15  dunlin_ra  sign-off   +25.3   0.0     +10.0    0         19   n/a              r1_release_signoff.rst
   R1   aaafa15  A0, all    flat       +14     0.0     +3       n/a       n/a  n/a              r1_release_signoff.rst
   R1   aaafa15  ra_engine  B0 route   n/a     n/a     n/a      0         62   n/a              c5_engine_clock_slew.rst
   E2   5f2ac0b  ra_engine  glob. rt.  +4.3    0.0     +6.0     0         n/a  n/a              c5_engine_clock_slew.rst
   R2   524dc89  lane_quad  sign-off   +0.58   0.0     +8.6     0         0    56.5% (57x126)   r2_release_signoff.rst
   R2   524dc89  ra_engine  sign-off   +5.7    0.0     +0.8     0         0    56.7% (98x136)   r2_release_signoff.rst
   R2   524dc89  ra_engine  sign-off   -3.7    -3.7    -2.8     0         0    59.9% (100x127)  r2_release_signoff.rst
   R2   524dc89  dunlin_ra  sign-off   +27.3   0.0     +10.1    0         2    n/a              r2_release_signoff.rst
   R2   524dc89  A0, all    flat       +25     0.0     +3       n/a       n/a  n/a              r2_release_signoff.rst
   R2   524dc89  B0, all    flat       -12     -12     +4       n/a       n/a  n/a              r2_release_signoff.rst
   E3   3c9bdec  ra_engine  sign-off   +3.1    0.0     +2.5     0         0    59.9% (100x127)  r2_release_signoff.rst
   E4   cdc628a  lane_quad  sign-off   +0.58   0.0     +8.6     0         0    56.5% (57x126)   e4_edge_tracks.rst
   E4   cdc628a  ra_engine  sign-off   +5.7    0.0     +3.4     0         0    56.7% (98x136)   e4_edge_tracks.rst
   E4   cdc628a  ra_engine  sign-off   +3.1    0.0     +2.5     0         0    59.9% (100x127)  e4_edge_tracks.rst
   E4   cdc628a  dunlin_ra  sign-off   +29.0   0.0     +10.1    0         0    n/a              e4_edge_tracks.rst
   E4   cdc628a  dunlin_ra  sign-off   +21.2   0.0     +10.0    0         0    n/a (B0)         e4_edge_tracks.rst
   E4   8122ab4  A0, all    flat       +18     0.0     +5       n/a       n/a  n/a              e4_edge_tracks.rst
   E4   8122ab4  B0, all    flat       +15     0.0     +4       n/a       n/a  n/a              e4_edge_tracks.rst
   R3   4ea5274  lane_quad  sign-off   +0.58   0.0     +8.6     0         0    56.5% (57x126)   r3_clean_signoff.rst
   R3   4ea5274  ra_engine  sign-off   +5.7    0.0     +3.4     0         0    56.7% (98x136)   r3_clean_signoff.rst
   R3   4ea5274  ra_engine  sign-off   +3.1    0.0     +2.5     0         0    59.9% (100x127)  r3_clean_signoff.rst
   R3   4ea5274  dunlin_ra  sign-off   +29.0   0.0     +10.1    0         0    n/a              r3_clean_signoff.rst
   R3   4ea5274  dunlin_ra  sign-off   +21.2   0.0     +10.0    0         0    n/a (B0)         r3_clean_signoff.rst
   E6   34b1c43  dunlin_ra  sign-off   +12.6   0.0     +10.0    0         0    n/a              f5_partition_pin_slew.rst
   E6   34b1c43  dunlin_ra  sign-off   +17.4   0.0     +10.0    0         0    n/a (B0)         f5_partition_pin_slew.rst
   E6   34b1c43  A0, all    flat       +14     0.0     +2       n/a       n/a  n/a              f5_partition_pin_slew.rst
   E6   34b1c43  B0, all    flat       +14     0.0     +5       n/a       n/a  n/a              f5_partition_pin_slew.rst
   R4   9b4ba8c  lane_quad  release    +0.58   0.0     +8.6     0         0    56.5% (57x126)   r4_release_signoff.rst
   R4   9b4ba8c  ra_engine  release    +5.7    0.0     +3.4     0         0    56.7% (98x136)   r4_release_signoff.rst
   R4   9b4ba8c  ra_engine  release    +3.1    0.0     +2.5     0         0    59.9% (100x127)  r4_release_signoff.rst
   R4   9b4ba8c  dunlin_ra  release    +12.6   0.0     +10.0    0         0    n/a              r4_release_signoff.rst
   R4   9b4ba8c  dunlin_ra  release    +17.4   0.0     +10.0    0         0    n/a (B0)         r4_release_signoff.rst
   R4   9b4ba8c  A0, all    flat       +14     0.0     +2       n/a       n/a  n/a              r4_release_signoff.rst
   R4   9b4ba8c  B0, all    flat       +14     0.0     +5       n/a       n/a  n/a              r4_release_signoff.rst
   T4   0ce8ad7  lane_quad  glob. rt.  +6.5    0.0     +8.0     0         n/a  n/a              t4_t5_boundaries.rst
   T4   0ce8ad7  ra_engine  glob. rt.  -77.0   -88.1   -13.8    0         n/a  58%              t4_t5_boundaries.rst
   T4   0ce8ad7  ra_engine  glob. rt.  +2.0    0.0     -2.9     0         n/a  n/a (B0)         t4_t5_boundaries.rst
   T5   836cce0  lane_quad  sign-off   +8.36   0.0     +6.43    0         0    56.7% (57x126)   t4_t5_boundaries.rst
   T5   836cce0  ra_engine  glob. rt.  -2.0    -2.0    +4.9     0         n/a  58% (98x136)     t4_t5_boundaries.rst
   T5   836cce0  ra_engine  glob. rt.  -3.9    -4.2    -0.1     0         n/a  61% (100x127)    t4_t5_boundaries.rst
   T7   b2fb7be  lane_quad  sign-off   +7.87   0.0     +5.27    0         0    56.7% (57x126)   t7_t8_pin_seats.rst
   T7   b2fb7be  ra_engine  glob. rt.  +0.9    0.0     -2.2     0         n/a  58% (98x136)     t7_t8_pin_seats.rst
   T7   b2fb7be  ra_engine  glob. rt.  -26.8   -33.4   -1.6     0         n/a  61% (100x127)    t7_t8_pin_seats.rst
   T8   ee245fd  lane_quad  glob. rt.  +7.5    0.0     +5.5     0         n/a  57% (57x126)     t7_t8_pin_seats.rst
   T8   ee245fd  ra_engine  glob. rt.  -0.1    -0.1    +3.9     0         n/a  58% (98x136)     t7_t8_pin_seats.rst
   T8   ee245fd  ra_engine  glob. rt.  -4.1    -6.8    +1.4     0         n/a  60% (100x127)    t7_t8_pin_seats.rst
   T9a  6c3a673  ra_engine  glob. rt.  -3.7    -6.3    +1.7     0         n/a  58% (98x136)     t9_engine_routes.rst
   T9b  4c28925  ra_engine  glob. rt.  +14.3   0.0     +2.5     0         n/a  56% (98x136)     t9_engine_routes.rst
   T9r  9b4ba8c  ra_engine  glob. rt.  +13.4   0.0     +6.0     0         n/a  57% (98x136)     t9_engine_routes.rst
   L1   9f4604a  lane_quad  sign-off   +10.5   0.0     +7.1     0         0    58.0% (57x126)   l1_lane_receive.rst
   L1   4950216  ra_engine  sign-off   +15.9   0.0     +4.0     0         0    56.1% (98x136)   l1_lane_receive.rst
   L2   276ca89  ra_engine  sign-off   +2.2    0.0     +1.0     0         0    59.0% (100x127)  l2_slew_eco_signoff.rst
   L3   437b7d8  lane_quad  sign-off   +11.6   0.0     +10.1    0         0    57% (57x126)     l3_idle_lock_marker_class.rst
   L3   4fbcc85  ra_engine  glob. rt.  +16.6   0.0     +6.0     0         n/a  56% (98x136)     l3_idle_lock_marker_class.rst
   L3   4fbcc85  ra_engine  glob. rt.  +15.1   0.0     -8.8     0         n/a  58% (100x127)    l3_idle_lock_marker_class.rst
   L3   ac5773c  dunlin_ra  glob. rt.  -6.0    -7.3    +10.0    0         n/a  70% (420x150)    l3_idle_lock_marker_class.rst
   L4   e012a63  lane_quad  sign-off   +11.6   0.0     +10.1    0         0    57% (57x126)     l4_full_rebuild.rst
   L4   e012a63  ra_engine  sign-off   +17.3   0.0     +6.0     0         0    56% (98x136)     l4_full_rebuild.rst
   L4   e012a63  ra_engine  sign-off   -3.0    -5.9    +1.4     0         0    59% (100x127)    l4_full_rebuild.rst
   L4   e012a63  dunlin_ra  sign-off   +6.9    0.0     +10.0    0         1    70% (420x150)    l4_full_rebuild.rst
   L4   e012a63  dunlin_ra  sign-off   +8.0    0.0     +10.1    0         0    74% (420x141)    l4_full_rebuild.rst
   L4   e012a63  A0, all    flat       -10     -10     +6       n/a       n/a  n/a              l4_full_rebuild.rst
   L4   e012a63  B0, all    flat       -25     -25     +1       n/a       n/a  n/a              l4_full_rebuild.rst
   L5   bc48a43  dunlin_ra  sign-off   +9.5    0.0     +10.0    0         0    70% (420x150)    l5_setup_eco_row_cut.rst
   L5   bc48a43  A0, all    flat       -11     n/a     +6       n/a       n/a  n/a              l5_setup_eco_row_cut.rst
   L5   bc48a43  ra_engine  ECO        +14.1   0.0     +1.4     n/a       0    n/a (B0)         l5_setup_eco_row_cut.rst
   Q1   38977c3  lane_quad  final      +7.1    0.0     +7.1     0         0    n/a              q1_chain_ends.rst
   L6   436f2a7  lane_quad  sign-off   +7.8    0.0     +8.7     0         0    57.4% (57x126)   l6_port_skew_hold_slew.rst
   L8   444f042  lane_quad  sign-off   +10.4   0.0     +7.2     0         0    57.4% (57x126)   l8_engines_boundary_names.rst
   L8   444f042  ra_engine  sign-off   +20.7   0.0     +6.0     0         0    56.3% (98x136)   l8_engines_boundary_names.rst
   ===  =======  =========  =========  ======  ======  =======  ========  ===  ===============  =========================

Hold, overflow and DRC are judged only after the clock tree and routing,
which the placement runs did not reach. T1's figures rest on the partitions'
placement views and are estimates. The sign-off rows give sign-off's own
slack (setup at SS in the functional mode, hold at the worst corner and
mode), router violations as DRC, and utilization on the final layout; the
flow's placement figure is what the outline targets judge. T2's figures are
the flow's, at global route. S7 judged the S4 and S5 layouts again under the
locked limits of RTL freeze, the quad's shift crossings and the engine's new
host budgets. T3 is the top with the new core_clk distribution and grid,
built at d323a07, and S9 its sign-off run with the configuration and pending
list of f0f2b74 (SIGNOFF PASS). F2 is the own flat timing of T3 with the S4 and S5
partitions (worst of both modes and corners: setup at SS, hold at FF). I1 is
the sign-off command's IR check alone on T3: VDD 1.75%, VSS 1.74%. B1 is the
B0 top on the placement views of the B0 engine and the quads, to try the B0
floorplan, pins, grid and clock scripts. A placement view has no clock tree,
and its clock pin carries the load of every register, so B1's clock and
timing figures say nothing of B0's timing. Its floorplan, pins and channels
pass the target checks, and its pins pass the comparison with A0. E1 takes
the engine's S4 placement through the tree again with its boundary leaves
padded to one arrival, the third attempt at the skew between levels. B2 is
the B0 engine from synthesis to its views, S10 its sign-off run, and B3 the
B0 top on its final views (the flow's own figures). F4 is B0's flat timing
in the shift mode on the B2 and B3 layouts. R1 is one make signoff from a
clean clone for the release: its B0 engine's detailed route was stopped by
the machine's memory limit with 62 violations left. E2 is the B0 engine's B2
placement through the tree and global route with the sibling step, in a
scratch build. R2 is the next clean make signoff; its third row and its B0
flat row are the B0 engine and B0 on that engine's views. E3 is the fixed
ECO stage, final stage and sign-off on R2's routed B0 engine, in a scratch
build. E4 takes R2's partition routes through the fixed ECO stage and the
rest of the flow, and both tops from synthesis with the edge blockages, in
a scratch build. R3 is the clean make signoff of commit 4ea5274, whose
third row is the B0 engine and fifth the B0 top. E6 is both tops taken again from global placement on E4's
partitions with the views' slew limits of record F5, in a scratch build;
its sign-off rows ran the checks that the layout decides alone
(``--only``). R4 is the release run, ``SIGNOFF_RELEASE=1 make signoff``
of commit 9b4ba8c: its rows are the release runs of the five levels, the
third the B0 engine and the fifth the B0 top, and the flat rows its own
flat timing. Probe F6 (record F6) compares the
top's and the flat design's slew at the loads of partition outputs on E6's
layouts, and has no row. T4 and T5 rebuild the three partitions with
their port buffers at the pins, boundary bands, the top's range of input
edges and boundary leaves of their own (record T4 and T5): the second and
third rows of each are the A0 and B0 engines, the global-route figures the
flow's own, and T5's quad row a whole sign-off run whose bench checks
failed on a test under change at the time. M1 (record M1) runs the bench,
mutant checks and proofs that answer the surviving mutants of R4, and has
no row. T7 is ``SIGNOFF_RELEASE=1 make signoff`` at commit b2fb7be with the
partitions restarted from the tree on T5's placements; it ended unfinished
in the engines' detailed routes, so its quad row is a whole sign-off run
and its engine rows the flow's global-route figures. T8 builds the
placement of commit 6b256bc and the tree of commit ee245fd in a scratch
build, to global route (record T7 and T8). T9 builds the A0 engine to
global route in scratch builds from T8's floorplan with the bands at 30%
fill (T9a) and with the bands reserved (T9b), and release 1.0's engine
again from its RTL (T9r), to find where the engines' detailed routes spend
their passes (record T9). L1 signs off the lane partition with the lane
receive rules mended (record L1), built from synthesis in an empty build
folder, and its engine row is the A0 engine of the bands' flow, which
fails sign-off on slew alone. L2 signs off every level of both revisions on
the lane partition of L1 with ``make signoff`` (not a release run), on the
engines' routed databases of L1 after trials of a slew repair on them
(record L2); its row is the B0 engine, the quad and A0 engine giving L1's
figures again. L3 signs off the lane partition with the idle-link search
limit and the marker class by position, and takes both engines with a fanout
limit and the A0 top without the boundary bands (on L1's partition views) to
global route (record L3). L4 is one ``make signoff`` of commit e012a63 in an
empty build folder (not a release run): its rows are the quad, the A0 and
B0 engines, the A0 and B0 tops and the own flat timing of both revisions
(record L4). L5 takes L4's build on by hand with the flow scripts of
commit bc48a43 (record L5): its rows are the A0 top rebuilt from its
floorplan with the rows cut above the keep-out (a whole sign-off run,
SIGNOFF PASS), that top's own flat timing, and the flow's figures of the
B0 engine after the setup buffer's third round, which was not signed off. Q1
builds the lane partition with its scan chains ending at their pins, from
the floorplan of the release run's build, in a scratch build (record Q1);
its figures are the flow's final report. L6 builds the partitions again
in an empty build folder with the mends of commits 1f4e475 and 436f2a7 for
the port skew, hold and slew misses of commit 9b731ed's sign-off (record
L6); its row is the lane partition's whole sign-off run. L8 is one ``make
signoff`` of commit 444f042 in an empty build folder, from a clone of the
checkout, with the boundary leaves' name match (record L8): its rows are the lane partition's and the A0 engine's whole sign-off runs; its B0
engine was still in detailed routing and no top had been built when the run
stopped.
