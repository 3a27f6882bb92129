==============================
dunlin-ra integration notes
==============================

1. Block
========

dunlin_ra is the receive rate-adaptation block of one 400G port, delivered to
the chip as one hard block named dunlin_ra. It holds four copies of the lane
partition (lane_quad), the engine partition (ra_engine) and the top logic
between them. The block comes in two revisions with the same ports. A0 is the
block as closed for the first stepping. B0 fits a slot 9 um shorter at the
north edge, which the host-side FEC encoder above the block takes in the B0
stepping.

The views and figures below, of both revisions, come from the final
databases of the release run R4 (commit 9b4ba8c), in which every level of
A0 and B0 passed sign-off, and were read from the files that ``make
handoff`` wrote in that run. The Status section of the project overview
lists the items that are still open. Section numbers without a title refer
to the specification, *dunlin-ra receive rate adaptation*. The block's own
pins are unchanged since then, but the lane partition that the project has
built since release 1.0 takes its engine pins at y = 20 to 88 um (sections
10.2 and 10.5), so its LEF, Liberty and GDS differ from the release 1.0
hand-off described here until the next release.

2. Outline and slot
===================

Coordinates are in um from the block's south-west corner, in both revisions.
The outlines below are the specification's (sections 10.1 and 10.4). The
sizes were read from the abstracts that ``make handoff`` wrote in run R4.

.. table:: Outline of each revision

   ========  ===========  ==========  ============  ===============================
   Revision  Outline, um  Area        North edge    Abstract
   ========  ===========  ==========  ============  ===============================
   A0        420 x 150    63,000 um2  y = 150       SIZE 420 BY 150 (run R4)
   B0        420 x 141    59,220 um2  y = 141       SIZE 420 BY 141 (run R4)
   ========  ===========  ==========  ============  ===============================

The B0 slot is the A0 slot less its northmost 9 um. The west, south and east
edges stay in place, so B0 drops into the position of A0 and leaves y = 141 to
150 to the chip.

3. Signal pins
==============

Every signal pin lies on the die edge given below, on the layers of the
specification's pin plan (section 10.2): vertical layers on the north and
south edges, horizontal layers on the east and west edges. Counts, layers and
extents were read from the pin-order files of ``make handoff`` in run R4;
the B0 files give the same counts, layers and extents, with the north pins
at y = 141.

.. table:: Signal pins by edge (A0)

   =====  ==========================================  =====  ===========  ====================
   Edge   Ports                                       Pins   Layers       Extent of centers
   =====  ==========================================  =====  ===========  ====================
   north  host_col_data[1055:0], host_col_valid,      1,059  M3 and M5    x = 137.1 to 233.1
          host_col_am, host_col_ready                        alternating
   east   mgmt_in_*, mgmt_out_*                       70     M4           y = 30.6 to 109.5
   south  rx0_data to rx3_data                        1,056  M5           x = 9.1 to 410.9
   west   core_clk, core_rst_n, rx0_clk to rx3_clk,   128    M4           y = 1.3 to 117.5
          rx0_rst_n to rx3_rst_n, scan_en,
          test_mode, scan_in[57:0], scan_out[57:0]
   =====  ==========================================  =====  ===========  ====================

The exact order is given by the files dunlin_ra_pins_north.csv,
dunlin_ra_pins_east.csv, dunlin_ra_pins_south.csv and
dunlin_ra_pins_west.csv in each revision's folder. Each line holds a pin's
name, layer and center (x, y in um). North and south pins are listed from
west to east, east and west pins from south to north. The north pins stand
directly above the engine's own north pins and are therefore not in index
order, with host_col_ready in the middle. Lanes 0 to 7 enter west of the
keep-out and lanes 8 to 15 east of it, each lane input under its own quad.

In B0 the west, south and east pins keep their exact coordinates, and the
north pins move down by 9 um in the same order.

4. Supply pins and bumps
========================

VDD and VSS are pins on M9 straps that run the full height of the block, one
pair every 10 um across its width. The straps below were read from the A0
abstract of ``make handoff`` in run R4.

.. table:: Supply pins (A0)

   ======  =====  ======  ===========================  ================  ======
   Net     Layer  Width   Strap centers                Extent            Straps
   ======  =====  ======  ===========================  ================  ======
   VSS     M9     1.6 um  x = 5 + 10k (5 to 415)       y = 0.531 to      42
                                                       149.319
   VDD     M9     1.6 um  x = 10 + 10k (10 to 410)     y = 0.531 to      41
                                                       149.319
   ======  =====  ======  ===========================  ================  ======

The chip's bump map places 16 um pads with the VDD pads at x = 25 + 50i,
y = 25 + 50j and the VSS pads at x = 50 + 50i, y = 50 + 50j (section 11.2).
That gives 24 VDD and 16 VSS bumps over the block in both outlines. Two
straps of each pad's own rail pass under it, 5 um either side of its center
(x = 20 and 30 under the VDD pad at x = 25, x = 45 and 55 under the VSS pad
at x = 50), and one strap of the other rail runs through the pad's center.
The chip's vias under a pad must therefore land on the two straps of the
pad's own rail only. The static IR drop of 3% per rail is counted from these pads,
2.5% in the top and 0.5% in each partition (section 11.3). In B0 the same
straps end at y = 140.8 (VDD) and y = 140.139 (VSS), from the B0 abstract
of run R4.

5. Keep-out
===========

A keep-out of 20 x 25 um at x = 242 to 262, y = 0 to 25 on the south edge
holds the process and thermal monitor, which the chip places (section 10.1).
The block has no cell and no shape below M8 in it, and only its M8 and M9
power straps cross it. The abstract leaves every layer below M8 free of
obstructions there. Its outline is still the whole rectangle, because the
kit's technology LEF has no overlap layer, so the chip's placer must be
allowed to put the monitor inside the block's outline at this spot. The
keep-out is the same in both revisions.

6. Clocks and latency
=====================

The block takes five clocks on its west edge (section 2.1). core_clk runs at
1.000 ns and rx0_clk to rx3_clk at 2.560 ns in the functional mode, and all
five run at 10 ns from one tester source in shift. The rx clocks are
recovered by the PMA and are asynchronous to core_clk and to each other.

Each timing view carries the insertion delay of every clock pin as minimum
and maximum clock tree path arcs. The port budgets of Section 7 count from a
reference inside the block. For core_clk this is the top register nearest
the mean arrival at the top's own registers. For an rx clock it is the quad's
clock pin, since the top holds no rx register and the lane words are timed
against the clock at the quad. The reference latency is the figure that the
chip uses for the block's clock pin when it balances the block against chip
registers that exchange data with it, or when it derives its own side of a
budget.

The figures below were measured by ``make handoff`` on the final databases
of the release run R4 (commit 9b4ba8c), with parasitics extracted from each
layout and one corner loaded at a time. They are written to
dunlin_ra_clocks_SS.rpt, dunlin_ra_clocks_TT.rpt and dunlin_ra_clocks_FF.rpt
beside each revision's views. Times are in ps for a rising edge at the
block's pin, each the mean of the early and late arrival under the
constraints' derates of 0.95 and 1.05. The partitions' own trees add their
boundary latency behind each partition pin (specification section 12.3).

.. table:: Clock latency (run R4, ps)

   ==========  ======================  =====  =====  =====  =====  =====  =====
   Clock       Reference               A0 SS  A0 TT  A0 FF  B0 SS  B0 TT  B0 FF
   ==========  ======================  =====  =====  =====  =====  =====  =====
   core_clk    top registers, mean     475.2  365.1  300.9  459.5  352.9  290.8
   core_clk    u_engine/core_clk pin   222.2  172.5  142.8  198.4  153.7  127.1
   core_clk    u_quad0/core_clk pin    364.7  267.0  208.7  344.7  252.3  197.3
   core_clk    u_quad1/core_clk pin    356.7  265.8  211.5  332.5  246.8  195.8
   core_clk    u_quad2/core_clk pin    343.5  268.7  224.5  321.5  251.8  210.6
   core_clk    u_quad3/core_clk pin    343.8  273.9  232.2  321.7  256.7  218.0
   rx0_clk     u_quad0/rx_clk pin      51.2   38.0   30.2   51.1   37.9   30.2
   rx1_clk     u_quad1/rx_clk pin      112.3  83.7   67.2   113.2  84.5   67.7
   rx2_clk     u_quad2/rx_clk pin      411.1  309.9  250.9  425.8  321.4  260.1
   rx3_clk     u_quad3/rx_clk pin      479.0  360.9  291.6  481.0  361.7  292.1
   ==========  ======================  =====  =====  =====  =====  =====  =====

The chip uses the first row as the block's core_clk latency, for the
revision that it places: the host and management budgets count from it.
The rx2 and rx3 clocks run through the corridor under the engine to the far
quads, which is why their latencies exceed those of rx0 and rx1, and the
lane words are timed against each rx clock at its quad's pin.

7. Port budgets
===============

The budgets below are the delays that the block's constraints give its ports
(section 12.2 derives them). Each counts from the reference of Section 6, and
every minimum delay is 0. The constraints drive every input with
BUFx4_ASAP7_75t_L and load every output with 4 fF. The timing views are
written with the clock ports undriven, so that the chip's own clock drive
sets their slew. The views' setup and hold arcs are scalars taken with that
drive, about 25 ps of slew at the pin. Every input pin of the views
carries a max_transition of 150 ps, the budget that the top holds at its
partitions' pins, and every output pin the libraries' 320 ps
(specification, Section 12.2). A slower edge at a pin
makes the first cell inside slower than the arc says, so the chip's wire
into each input should meet the budget, and a chip-level flat timing run
is the check on what is left. An output's arcs fold the block's wire from
its output buffer to the pin into a table taken with a lumped load; where
that wire is long, the slew at the chip's first load can exceed the view's
reading. Inside this block, at the lane partition's outputs, the gap
reached 96 ps (specification, Section 12.2).

.. table:: Port budgets

   ===============================  =====  ===========================  ================  ==========
   Ports                            Edge   Clock                        Functional mode   Shift mode
   ===============================  =====  ===========================  ================  ==========
   rxq_data[263:0]                  south  rxq_clk at u_quadq/rx_clk    input 1,000 ps    4,000 ps
   host_col_data, host_col_valid,   north  core_clk                     output 450 ps     4,000 ps
   host_col_am
   host_col_ready                   north  core_clk                     input 500 ps      4,000 ps
   mgmt_in_tdata, mgmt_in_tvalid,   east   core_clk                     input 550 ps      4,000 ps
   mgmt_in_tlast, mgmt_out_tready
   mgmt_in_tready, mgmt_out_tdata,  east   core_clk                     output 550 ps     4,000 ps
   mgmt_out_tvalid, mgmt_out_tlast
   scan_in and scan_out bits 8q to  west   rxq_clk at u_quadq/rx_clk    1,024 ps (40%)    4,000 ps
   8q+5 (q = 0 to 3)
   other scan_in and scan_out bits  west   core_clk                     200 ps (20%)      4,000 ps
   scan_en, test_mode               west                                held at 0         held at 1
   core_rst_n, rxq_rst_n            west   asynchronous                 Section 8         Section 8
   ===============================  =====  ===========================  ================  ==========

The shift budgets are 40% of the 10 ns shift period at every port. In the
functional mode the tester neither drives nor samples the scan ports, but the
partitions' views time their scan pins in every mode, so the ports keep a
budget there. With scan_en held at 0, as sign-off reads that mode, setup from
the scan inputs is a false path (each ends at one scan flop's SI pin, which
scan_en at 0 deselects) and their hold check stays; a chip-level analysis of
the functional mode may do the same.

8. Resets
=========

Every reset is active low and asynchronous at its pin, and is synchronized
inside the block (section 2.3). The resets may be asserted together or alone,
in any order. The minimum lengths below are counted in cycles of the reset's
own clock.

.. table:: Resets

   ==========  ===============  ============================================
   Reset       Minimum length   Behavior
   ==========  ===============  ============================================
   core_rst_n  16 core_clk      host_col_valid, mgmt_in_tready and
               cycles           mgmt_out_tvalid fall as soon as it is
                                asserted. The core logic leaves reset four
                                core_clk edges after the pin is released.
                                mgmt_in_tready first rises after the fifth
                                core_clk edge, so the first word is taken on
                                the sixth edge at the earliest.
   rxq_rst_n   16 rxq_clk       Resets quad q's rx domain alone. The engine
               cycles           stops output and realigns once all sixteen
                                lanes lock again.
   ==========  ===============  ============================================

The constraints bound each reset's path through the top to 1 ns and check no
hold on it. In shift, test_mode bypasses the reset
synchronizers and the tester holds core_rst_n high.

9. Scan
=======

The block has 58 scan chains on scan_in[57:0] and scan_out[57:0], one clock
domain of one level each, with at most 500 flops a chain (section 13). Shift
sets scan_en and test_mode to 1, which opens every clock gate and bypasses
the reset synchronizers. ASAP7 scan flops have only a QN output, so a
chain's output is its input inverted once for each flop on it. The flop
counts below are the specification's, from the placed partitions and the
top's synthesis.

.. table:: Scan chains

   ==============  ============  ==========  ===================
   Bits            Level         Clock       Flops per chain
   ==============  ============  ==========  ===================
   8q to 8q+5      u_quadq       rxq_clk     366
   8q+6, 8q+7      u_quadq       core_clk    269, 270
   32 to 55        u_engine      core_clk    366, 367
   56, 57          top logic     core_clk    about 430
   ==============  ============  ==========  ===================

10. Changes from A0 to B0
=========================

B0 keeps the ports, the lane partitions and their GDS, and rebuilds the
engine and the top from the frozen RTL (section 10.4). The differences that
the chip sees are listed below.

.. table:: A0 and B0

   ============================  =======================  ======================================
   Item                          A0                       B0
   ============================  =======================  ======================================
   outline                       420 x 150 um             420 x 141 um
   west, south and east pins     as listed                identical coordinates
   north pins                    at y = 150               9 um lower, same order
   supply straps and bumps       as in Section 4          same pitch and bumps, straps end at
                                                          y = 140.8 (VDD) and 140.139 (VSS)
   keep-out                      x = 242 to 262, y = 0    unchanged
                                 to 25
   lane partitions               57 x 126 um at y = 4     unchanged, same views and GDS
                                 to 130
   engine                        98 x 136 um,             100 x 127 um, x = 136 to 236,
                                 x = 136 to 234           at most 54% utilized
   channel east of the engine    8 um                     6 um
   clock latencies and views     Section 6, run R4        Section 6, run R4
   ============================  =======================  ======================================

11. Estimates and limits of the views
=====================================

The following figures and views are estimates or cover less than the
layout.

* The register file fakeregfile_128x64 has a typical-corner view only. It is
  read at every corner with a 10% derate, so the lane partition's timing
  through its memories, which its sign-off judges, is an estimate at SS and
  FF. The block's boundary arcs start and end at registers next to the pins.
* The kit has one set of extraction rules for all corners. The three SPEF
  files of a revision hold the same values, and wire delay differs between
  the corners only through the cell libraries.
* The block's views are built on the partitions' own views, so they model
  the partitions only at their boundaries. Paths that cross a partition's
  boundary inside the block are judged by the project's flat timing. In
  run R4 it passes setup, hold and the slew at every pin in both modes and
  revisions, and fails the core_clk skew between levels (up to 41.8 ps
  against 30 ps), which the project overview lists as open. The views'
  output tables can read a slew behind a far-placed partition output up to
  96 ps lower than the flat design (Section 7).
* The views model the functional mode, with scan_en and test_mode held at 0.
  Those two pins have no arcs, and neither do the twelve unread bits
  mgmt_in_tdata[27:16]. No view models the shift mode, whose port budgets
  are given in Section 7.
* Sign-off judges setup and hold at SS and FF. The TT view is given for the
  chip's typical analysis and has no sign-off of its own.
* The netlist holds the partitions as cells without supply pins. Their own
  netlists are not part of the hand-off.

12. Building and checking the views
===================================

``make handoff`` writes the hand-off into build/handoff (the variable
HANDOFF_DIR), one folder for each revision in HANDOFF_REVISIONS and one for
the lane partition. It reads the final databases that ``make signoff``
leaves (6_final.odb and 6_final.gds of the flow variant base for A0 and b0
for B0, and of the lane partition), stops when one of them is missing, and
does not write into the build folders. HANDOFF_REVISIONS=A0 builds A0
alone. Each corner's views and SPEF are
written in an openroad session with that corner alone loaded, and each
mode's constraints are sourced on the final layout with the clock tree built
and written out with write_sdc, so that every budget names its reference
register pin. The sessions run at 4 threads, and their logs go to
build/handoff/work.

.. table:: Contents of a revision's folder (A0, B0)

   ==============================  ===============================================
   File                            Content
   ==============================  ===============================================
   dunlin_ra.gds                   final layout, partitions included
   dunlin_ra.lef                   abstract, keep-out free below M8
   dunlin_ra.v                     netlist without physical-only cells
   dunlin_ra_SS.lib, _TT, _FF      timing view at each corner, functional mode
   dunlin_ra_SS.spef, _TT, _FF     parasitics extracted at each corner
   dunlin_ra_func.sdc, _shift      constraints of each mode, references resolved
   dunlin_ra_pins_EDGE.csv         pin order of each edge (Section 3)
   dunlin_ra_clocks_SS.rpt, ...    clock latencies of each corner (Section 6)
   ==============================  ===============================================

The lane partition's folder holds lane_quad.gds, its abstract lane_quad.lef
(57 x 126 um) and its views lane_quad_SS.lib, lane_quad_TT.lib and
lane_quad_FF.lib, which serve both revisions.

The last step of each target checks its folder and fails on any finding. It
links the netlist against the libraries and partition views that the level
was built with, and then checks that every port is a pin of the abstract and
of each view, that the abstract's size is the layout's and that no
obstruction below M8 covers the keep-out. In each view every clock pin must
carry insertion arcs, every output a clock-to-output arc and every input a
setup or hold check, unless it is held in the functional mode or unread. The
insertion delay must fall from SS to TT to FF. Each SPEF must read with every
loaded driver annotated, and each SDC must define a propagated clock on each
clock pin and name only objects of the netlist. The functional SDC is also
read whole. Every pin must be listed once, on its edge and layer and in
order. ``make handoff-check-bad`` runs the check on a copy of a revision's
folder with a short abstract, a fast view written from the slow libraries,
an ideal rx2_clk, a missing register pin and an unlisted west pin, and
passes only when exactly these fail.

``make signoff`` builds every level from a clean checkout and runs the
sign-off command and the project's own checks. ``make handoff`` is run after
it, on the final databases that it leaves.
