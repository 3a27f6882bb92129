=====================================
dunlin-ra receive rate adaptation
=====================================

1. Overview
===========

dunlin-ra is the receive rate-adaptation block for one 400G port of an
Ethernet gearbox. Sixteen 64b/66b lanes of 25.78125 Gb/s arrive in four quads,
each quad on its own recovered clock. The block finds block lock and marker
lock on every lane, checks the BIP in each alignment marker, deskews the lanes
in one memory per lane, and hands the host-side PCS one aligned column of
sixteen 66-bit blocks per transfer. Between the lane clocks and the core clock
it holds the memory fill between two thresholds by deleting or inserting
columns of idles or sequence ordered sets. Alignment markers are removed from
the column stream and flagged on the next column that is output.

The block is built as three hardened levels.

.. table:: Levels

   ==========  ===========================  ==============================================
   Level       Instances                    Contents
   ==========  ===========================  ==============================================
   lane_quad   u_quad0, u_quad1, u_quad2,   four lanes (gearbox, block lock, marker lock,
               u_quad3                      BIP, deskew write), read side, crossings
   ra_engine   u_engine                     column input and skid, lookahead window,
                                            decision, alignment control, marker strip,
                                            crossbar, output stage
   dunlin_ra   top                          management decoder, register file, error
                                            counters, configuration channels, reset
                                            synchronizer and reset pipelines
   ==========  ===========================  ==============================================

Physical lane p (0 to 15) is lane i = p mod 4 of quad q = p div 4, and arrives
on rxq_data[66i+65:66i]. Logical lane j is the PCS lane number carried in the
lane's alignment markers. The host receives logical lane j on
host_col_data[66j+65:66j].

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clocks below are named in the constraints by their source ports.

.. table:: Clocks

   ==================  ======================  =================  ===============
   Clock               Function                Period (func)      Period (shift)
   ==================  ======================  =================  ===============
   core_clk            engine, read sides,     1.000 ns           10 ns
                       top logic
   rx0_clk to rx3_clk  lane receive, one per   2.560 ns           10 ns
                       quad (rx_clk inside)
   ==================  ======================  =================  ===============

The rx clocks are recovered by the PMA and are asynchronous to core_clk and to
each other. Within a lane partition they are called rx_clk and core_clk.

2.2 Modes
---------

In func, test_mode and scan_en are 0. In shift, test_mode and scan_en are 1,
every clock runs at 100 MHz, every clock gate is open and the reset
synchronizers pass their reset pins straight through.

2.3 Resets
----------

All resets are active low and asynchronous at the pins. Each is synchronized
once in its own clock domain by a two-stage synchronizer that asserts at once
and releases on the second edge. Every other register has a synchronous reset
or none (data registers have none).

* rxq_rst_n is synchronized inside quad q and resets only that quad's rx
  domain. Its synchronized state also crosses to core_clk inside the quad as
  rx_up, and the core side forces the quad's lock, writing and marker flags
  low from the cycle after rx_up falls. The rx registers take the
  synchronized reset three rx_clk edges later, so rx_up has fallen in the
  core domain before a write count or an error count is cleared and could be
  sampled torn.
* core_rst_n is synchronized once in the top. The synchronized reset then
  passes one register in the top and one register at the input pin of each
  partition, so that every core-domain register of the engine, the four read
  sides and the top logic leaves reset on the same edge, four core_clk edges
  after the pin is released. mgmt_in_tready first rises after the fifth
  core_clk edge, so the first word is taken on the sixth edge at the
  earliest.

While a domain is in reset, no port behind it accepts a transfer. The top
forces host_col_valid, mgmt_in_tready and mgmt_out_tvalid low from the moment
core_rst_n is asserted, through the synchronizer's asynchronous assertion, and
the partitions hold them low until their own reset ends.

.. table:: Minimum reset lengths

   ==========  =====================================  ==============================
   Reset       Minimum assertion                      Covers
   ==========  =====================================  ==============================
   core_rst_n  16 core_clk cycles                     synchronizer (2), pipeline (2),
                                                      rx_up and flag synchronizers
                                                      (3), margin
   rxq_rst_n   16 rxq_clk cycles                      synchronizer (2), rx pipeline
                                                      (4), core-side synchronizers of
                                                      that quad (3 core cycles)
   ==========  =====================================  ==============================

The lengths are counted in cycles of the reset's own clock, in either mode.
Both resets may be asserted together or in any order.

.. table:: A reset of one domain alone

   ======================  ======================================================
   Event                   Behaviour
   ======================  ======================================================
   core reset alone        Output stops. The register file returns to its reset
                           values. Every configuration channel then sends the
                           register file's values to its quad, and the engine
                           waits until every live quad has acknowledged before it
                           requests a realignment (Section 6.2).
   rx reset of quad q      The quad's lanes lose lock, and the engine stops
                           output and realigns once all sixteen lanes are locked
                           again. The top sends the current configuration to the
                           quad when rx_up rises.
   either                  Error counts and write counts of a domain in reset are
                           ignored. The first error count after rx_up rises is a
                           new reference and is not added.
   ======================  ======================================================

3. Lane receive (rx domain, per lane)
=====================================

3.1 Block format
----------------

Each rx_clk cycle brings one 66-bit word per lane, bit 0 first on the wire.
After alignment a block B has its sync header in B[1:0] and its payload in
B[65:2]. As in IEEE 802.3 Clause 49, a data block is sent with sync bits 0
then 1 and a control block with 1 then 0, so the header is 2'b10 for a data
block and 2'b01 for a control block. Other values are invalid. The block type
of a control block is B[9:2]. The lanes carry unscrambled blocks.

.. table:: Block classes

   ========  =====  ===========================================================
   Class     Code   Rule
   ========  =====  ===========================================================
   marker    2'b11  written at the lane's expected marker position in marker
                    lock (Section 3.4), whatever its content
   idle      2'b01  not a marker, header 2'b01, type 8'h1E, B[65:10] all zero
   sequence  2'b10  not a marker, header 2'b01, type 8'h4B, O code
                    B[37:34] = 4'h0, B[65:38] all zero
   other     2'b00  any other block
   ========  =====  ===========================================================

The marker class follows the lane's position count, not the block's content.
A marker with a bit error is therefore stripped with its column and counts as
the lane's miss (Section 3.3), and its bits enter the BIP3 of the next marker,
which counts one error. A frame ending that happens to meet the complement
rule below passes as data.

An alignment marker of logical lane j holds M0, M1, M2 in B[9:2], B[17:10],
B[25:18], BIP3 in B[33:26], the complements of M0 to M2 in B[41:34] to
B[57:50], and the complement of BIP3 in B[65:58].

.. table:: Marker bytes by logical lane

   ====  ====  ====  ====      ====  ====  ====  ====
   Lane  M0    M1    M2        Lane  M0    M1    M2
   ====  ====  ====  ====      ====  ====  ====  ====
   0     C1    68    21        8     A0    24    76
   1     9D    71    8E        9     68    C9    FB
   2     59    4B    E8        10    FD    6C    99
   3     4D    95    7B        11    B9    91    55
   4     F5    07    09        12    5C    B9    B2
   5     DD    14    C2        13    1A    F8    BD
   6     9A    4A    26        14    83    C7    CA
   7     7B    45    66        15    35    36    CD
   ====  ====  ====  ====      ====  ====  ====  ====

Marker detection (Section 3.3) takes a block as a marker of lane j when it has
header 2'b01, M0 to M2 of lane j, and the complements of M0 to M2 and of BIP3
in their places. No legal block type equals the M0 of a marker (IEEE 802.3
Table 82-2).

BIP3 bit k is the even parity of the bits at positions S_k of every block from
the previous marker (included) to the current marker (excluded), where
S_k = {k+2, k+10, ..., k+58}, as in IEEE 802.3 Table 82-3. S_3 also includes
sync header position 0, and S_4 position 1. Neither the marker that confirms
marker lock nor the next one is checked.

3.2 Gearbox and block lock
--------------------------

The lane keeps the previous word and forms a 132-bit window {current,
previous}. The aligned block is window[s+65:s] for the slip offset s
(0 to 65). One block leaves the gearbox every rx_clk cycle.

Block lock tests one header per cycle. Out of lock, an invalid header adds one
to s (65 wraps to 0) and clears the count of valid headers, and 64 valid
headers in a row give lock. In lock, each group of 64 headers is counted, and
16 invalid headers in one group drop lock and slip once. An invalid header seen
in lock is an error event.

3.3 Marker lock
---------------

Marker lock runs on a block-locked lane. A marker of any logical lane j that
follows its own complement rule is a candidate. When the next block at the
marker spacing is again a marker of lane j, the lane gains marker lock and
reports lane_num = j. In lock, the block at each expected position is checked.
Four mismatches in a row drop marker lock. A BIP3 mismatch at a marker in lock
is an error event. In lock, the BIP3 accumulation restarts at every expected
position, whether a marker of the lane was found there or not. Marker lock
drops one rx_clk cycle after block lock.

A lane without marker lock keeps counting positions one spacing apart, from
its last candidate marker or its last position. A block-locked lane that has
not gained marker lock at its fourth position since block lock (or since it
lost marker lock) drops block lock and slips once, unless that position
confirms its candidate. A bit offset at which the traffic gives 64 valid
headers in a row, other than the true one, is a false offset. Each false offset
holds a lane for up to four spacings, since its first position comes within
one spacing of block lock. Idles show three false offsets (one bit early, and
two and six bits late), |LF| and |RF| ordered sets nine, and a long run of
constant data up to 65. At the true offset a lane confirms its candidate at
its second position, or at its fourth after one errored marker. Out of block
lock a lane spends at most 64 blocks at each bit offset that it tries, and it
moves only forward, so on an error-free link it tries each of the 66 offsets
at most once before it locks at the true one. On an error-free link a lane
therefore gains marker lock within 4F + 2 spacings and 4,226 blocks of the
start of its hunt, where F is the number of false offsets that the traffic
shows: 64 blocks at each offset tried and two blocks of pipeline. On idles
every other offset fails at its first header, so the block term is at most
330. That is 14 spacings and 330 blocks on an idle link and 38 spacings and
4,226 blocks on a link in fault signalling. The start of a hunt is power-up,
the end of the lane's rx reset or its loss of lock, and the spacing is the one
configured during the hunt. The position count starts at the end of the rx
reset.

A lane in block lock at a false offset counts an error event at each invalid
header there. Where every block other than a marker gives a valid header at
that offset, as idles, ordered sets and constant data do, only the marker can
give one, or at one bit early the marker and the block after it. Each false
offset therefore counts up to one error event at each marker there, and one
bit early up to two, so a lane's error count rises by up to 4F + 4 during a
hunt on such traffic, and by up to 4F where the block before a marker ends in
B[65] = 0, as idles and ordered sets do.

The marker spacing comes from the quad's configuration register (Section 7).
It is a multiple of 256 blocks, so that every marker lands on write count 0
modulo 256 and therefore on memory address 0 in every lane.

When the spacing changes, a candidate or locked lane keeps counting from its
last expected position, and its next expected position is a whole number of
new spacings after that one, within one new spacing and 256 blocks of the
cycle in which the quad's configuration register takes the new spacing. A lane that had already counted past the new spacing is therefore not
left waiting for its count to wrap. The marker at the first check after a
change closes a BIP3 accumulation that began under the old spacing, so its
BIP3 is not checked. A configured spacing that is a multiple of the link's
keeps marker lock, and each checked marker's BIP3 then covers several link
periods, so it counts an error unless their parities happen to agree. The
link's markers between the checked positions then reach the host as data,
since the class follows the configured positions (Section 3.1). A change
that reaches the lanes of a skewed link after one lane's marker and before
another's leaves their positions one link period apart for good, so the
engine faults and cannot release (Section 6.1) until the spacing is written
again. The configured spacing must therefore equal the link's.

3.4 Deskew write
----------------

Each lane writes into its own fakeregfile_128x64 (payload B[65:2]) and a 128 x
2 flop array (header B[1:0]) at address wcount[6:0]. Every expected marker
position falls on write count 0 modulo 256, so on address 0, and a single
marker flag is written with each block at address 0. The flag is 1 for a
block written at an expected marker position in marker lock, whether or not a
marker was found there, and gives the block's class on the read side
(Section 3.1). wcount is an 8-bit count whose value also crosses to
core_clk in Gray code.

Writing is controlled by the engine's align_hold level, seen through a
synchronizer.

1. While align_hold is 1, or while the rx domain is in reset, the lane does
   not write, holds wcount at 0 and reports writing = 0.
2. When align_hold falls, the lane waits until wcount has been 0 for at least
   three rx_clk cycles, then writes its next marker found at an expected
   position (in marker lock) at count 0, reports writing = 1 from that write
   on, and writes one block at every rx_clk cycle after it.
3. writing falls only with align_hold or an rx reset.

Because wcount is held at 0 for three or more cycles before its first
increment, the synchronized count has settled at 0 before the core domain sees
writing = 1, and every later change of the Gray count is a single bit.

Each lane also keeps a 6-bit running count of its error events, in Gray code,
for the top's error counters.

4. Read side (core domain, per quad)
====================================

The engine drives rd_adv to each quad. A read goes through three registers in
the quad, counted from the decision cycle c.

.. table:: Read pipeline

   =====  =======================================================  ======
   Stage  Register                                                 Edge
   =====  =======================================================  ======
   A      rd_adv register: ren, raddr = rd_count[6:0], rd_count     c+1
          advanced by one
   R0     memory read (ren, raddr) and header array read            c+2
   R1     column register: 4 x 66 bits, 4 x 2 class bits, valid    c+3
   =====  =======================================================  ======

rd_count is cleared while align_hold is 1. Each lane's Gray write count is
synchronized to core_clk and decoded. For a lane with writing = 1 (also
synchronized) the distance is d = (wcount - rd_count) mod 256.

* A distance of 128 or more means that the lane is behind the read count, and
  counts as 0 (the lap rule).
* avail is the smallest distance over the four lanes, and 0 if any lane has
  writing = 0. It never exceeds 127 and is sent in 7 bits. It is registered once and reflects every rd_adv registered at
  the previous edge: avail at edge c+2 includes the read of decision c.
* overflow[i] is 1 while lane i has writing = 1 and 124 <= d <= 127. Since
  wcount moves by at most one in 2.56 core cycles, d cannot pass this window
  unseen.

The quad also reports, synchronized to core_clk, block_lock, am_lock,
lane_num (4 bits per lane, valid while am_lock is 1), writing, rx_up, and the
decoded error counts. lane_num is not synchronized bit by bit. The core side
loads it only while rx_up is 1 and the synchronized am_lock has been 1 for two
cycles, since the rx side changes it only as am_lock rises or when the rx
reset clears it, after rx_up has fallen. When an rx reset ends a lock, the
core side clears the lane's lane_num as rx_up falls.

5. Engine
=========

5.1 Pipeline
------------

The engine pipeline is counted from the decision that asserts rd_adv in cycle
c. LOOKAHEAD (D, 1 to 3) is the number of window registers.

.. table:: Engine pipeline

   =========  ========================================================  =========
   Stage      Register                                                  Edge
   =========  ========================================================  =========
   E1         input register and three-column skid                      c+4
   W1 to WD   lookahead window; WD is the head; class completes at WD   c+4+k
   X1         crossbar register, held while the output skid is full     c+5+D
   O1         output register and one skid entry (host_col_*)           c+6+D
   =========  ========================================================  =========

A column read from memory at edge c+2 reaches the output port at edge c+6+D,
which is 4 + D cycles from memory read to output when it does not wait. At
the chosen D = 1 this is 5 cycles. The limit is 9 cycles at the planned D = 2
and one more for each further column, so it is taken as 8 at D = 1.

The input register, the skid and the window form one elastic queue of 4 + D
places. A column moves forward whenever the place ahead is empty or is being
emptied in the same cycle, so columns close up behind a bubble and a valid
head may leave without any later column behind it.

5.2 Counts
----------

The engine keeps these counts, all modulo 256.

.. table:: Engine counts

   ===========  ================================================================
   Name         Meaning
   ===========  ================================================================
   R            columns read (rd_adv issued) since the realignment
   K            columns consumed: passed, deleted or stripped at the head
   avail_q      the smallest avail of the four quads, as registered at the
                engine input (the engine may register comparisons of the four
                values instead of their minimum). In cycle c it reflects every
                rd_adv up to cycle c-3.
   unread       written and not yet read, a register that in cycle c holds
                avail_q(c-1) - rd_adv(c-1) - rd_adv(c-2) - rd_adv(c-3)
   fill         written and not yet consumed, a register that in cycle c holds
                unread + (R - K)
   ===========  ================================================================

Fill is defined once, as written minus consumed. Written columns are those
that every lane has written, as seen through the synchronizers, so fill can
only be late by columns that have just been written, never early.

5.3 Read issue
--------------

rd_adv is 1 in a cycle in which unread is at least 1 and the queue has a free
place for the column, counting the columns already in flight in A, R0 and R1,
and the place freed by a head that is consumed in the same cycle. rd_adv goes
to all four quads in the same cycle on four separate pins. It is 0 outside
RUN. A read is therefore issued only for a column that all sixteen lanes have
written, whatever the fill.

5.4 Decision
------------

The decision is made in one cycle from registers: fill, the head's class, the
head's valid bit, X1's state, the output skid's full state and the thresholds
LOW and HIGH. A head column is eligible when all sixteen lanes are idle, or all
sixteen are sequence ordered sets with equal payloads. A marker column has all
sixteen lanes of class marker. Since the class follows each lane's expected
marker position, a column with some but not all lanes of class marker means
that a lane is out of step with the others. A marker with a bit error does not
cause it, since its lane still counts the position.

.. table:: Decision rules, in priority order

   ===========================================  ==========  ==========  =========
   Condition                                    Action      Consumes    Outputs
   ===========================================  ==========  ==========  =========
   not RUN, or head empty                       hold        no          no
   head is a marker column                      strip       yes         no
   some but not all lanes of the head are       fault       no          no
   markers                                      (realign)
   eligible and fill >= HIGH                    delete      yes         no
   X1 cannot take a column                      hold        no          no
   eligible and fill <= LOW                     insert      no          copy
   otherwise                                    pass        yes         yes
   ===========================================  ==========  ==========  =========

X1 can take a column when it is empty or the output skid is not full. The
marker flag is set by a strip and rides on the next column that enters X1
(host_col_am = 1), whether it is passed or inserted.

Defaults are LOW = 8 and HIGH = 24. A threshold write must keep
0 <= LOW < HIGH <= 56, or it is refused.

5.5 Output stage
----------------

X1 holds the crossbar output. O1 and its skid entry form a two-place buffer
whose load enables come straight from host_col_ready. The upstream sees only
the registered skid-full state. host_col_valid is O1's valid bit, and a
transfer takes place on each edge where host_col_valid and host_col_ready are
both 1. A valid column stays on the port unchanged until it is taken.

5.6 Crossbar
------------

X1 lane j takes physical lane p where lane_num[p] = j. The sixteen 4-bit
selects are loaded when the engine enters RUN and change only while output is
stopped.

6. Alignment control
====================

6.1 States
----------

.. table:: Alignment states

   =========  ==================================================================
   State      Behaviour
   =========  ==================================================================
   HOLD       align_hold = 1 to all quads. The queue, R and K are cleared. Leaves
              for RELEASE when cfg_ready is 1, every lane reports writing = 0,
              and every lane has block and marker lock.
   RELEASE    align_hold = 0. Returns to HOLD if any lane loses lock, or if the
              last lane's writing rises more than 256 core cycles after the
              first. Leaves for RUN
              when all sixteen lanes write and their lane numbers form a
              permutation of 0 to 15, loading the crossbar selects. Returns
              to HOLD also when all sixteen lanes write and their lane
              numbers are no permutation.
   RUN        Reads and decisions run. Returns to HOLD on a fault.
   =========  ==================================================================

The engine leaves reset in HOLD. Faults in RUN are the loss of block lock,
marker lock or writing on any lane, an overflow flag, a head with some but not
all markers, and a realignment command from the register file. An overflow
also sends one error event for each flagged lane to the top.

Columns already in X1, O1 and the output skid are delivered. Everything before
the decision is discarded, including columns that are still in A, R0 and R1
when HOLD is entered.

6.2 Configuration before realignment
------------------------------------

cfg_ready comes from the top. It is 1 when no configuration channel to a live
quad (rx_up = 1) is pending or busy. After a core reset every channel is
pending, so the engine realigns only once every live quad holds the register
file's configuration.

7. Top logic
============

7.1 Configuration channels
--------------------------

Each quad has its own channel for the marker spacing, a request and
acknowledge handshake on toggles. A channel is busy while its request and its
synchronized acknowledge differ, and pending while the quad still needs a
newer value.

* A write to AM_SPACING is always accepted into the register file and sets
  pending on all four channels.
* A channel that is pending and not busy loads the current register value into
  its data register and toggles its request. The data register holds while
  busy.
* The quad's rx side captures the data when it sees the request change and
  toggles its acknowledge.
* rx_up rising sets pending, so a quad that leaves reset reloads the current
  value. A core reset sets pending on all channels.

A quad without a clock or held in reset never acknowledges. Its channel stays
busy or pending and the management stream goes on.

7.2 Error counters
------------------

Each lane has a 16-bit saturating error counter. It adds the difference
(new - reference) mod 64 of the lane's error count whenever its quad has
rx_up = 1, plus one for each overflow event of the lane. While rx_up is 0, and
on the first sample after it rises, the reference follows the count without
adding. A write to the counter clears it, and an increment in the same cycle
is counted after the clear. A core reset does not change a lane's running
error count, so no error is added when the core domain leaves reset.

7.3 Management stream
---------------------

The decoder takes configuration packets on mgmt_in and answers on mgmt_out.
The formats and the register map are in the interface description.

8. FIFO depth budget
====================

The memory holds 128 blocks per lane. The slowest lane sets the written count,
and an earlier lane is ahead of it by the skew, at most 64 blocks. The
earliest lane holds skew + unread + the columns read in flight, at most
64 + fill blocks. Overflow is flagged at 124, which leaves four entries for
the synchronizer and decode delay of the write count. Fill can therefore reach
124 - 64 = 60 before overflow at skew 64, and HIGH is at most 56, which leaves
four columns of margin for fill's late view of the written count.

With the host stopped at fill = HIGH, fill rises by one column every 2.56 core
cycles. At skew 64 and HIGH = 24 the host can hold host_col_ready low for
(60 - 24) x 2.56 = 92 core cycles without loss. A longer stop raises overflow,
and the engine realigns.

9. Marker spacing
=================

The spacing is a register in blocks that takes multiples of 256 from 256 to
65,280 (16,384 after reset). Other values are refused with an error status
and the register keeps its value. The quad holds the spacing as spacing / 256
in 8 bits.

10. Floorplan
=============

10.1 Outline and regions
------------------------

The block is a rectangle of 420 x 150 um (W/H 2.80, 63,000 um2). The
partitions stand in one row in the order of the data flow. Quads 0 and 1 lie
west of the engine and quads 2 and 3 east of it, so that lanes 0 to 7 and
lanes 8 to 15 enter on either side of the keep-out and meet in the engine. The
regions are given below in um from the south-west corner. Their sizes follow
from the first synthesis and placement of each partition (Section 10.3).

.. table:: Regions (A0)

   ===========================  ===============  ============  ===========
   Region                       x                y             Size
   ===========================  ===============  ============  ===========
   u_quad0                      6 to 63          4 to 130      57 x 126
   u_quad1                      71 to 128        4 to 130      57 x 126
   u_engine                     136 to 234       10 to 146     98 x 136
   corridor under the engine    136 to 234       0 to 10       98 x 10
   north strip (host buffers)   136 to 234       146 to 150    98 x 4
   top-logic column             242 to 284       0 to 150      42 x 150
   keep-out                     242 to 262       0 to 25       20 x 25
   u_quad2 (mirrored)           292 to 349       4 to 130      57 x 126
   u_quad3 (mirrored)           357 to 414       4 to 130      57 x 126
   ===========================  ===============  ============  ===========

The keep-out is centered at x = 252 um, 60% of the width, on the south edge.
It holds a placement blockage and routing blockages on M1 to M7, and only the
M8 and M9 power straps cross it. Quads 2 and 3 are placed mirrored about their
vertical axis (MY), so that every quad turns its column and rd_adv pins toward
the engine. Every cell of the top's own netlist is fenced into the top-logic
column. Port, clock and repair buffers stand wherever their nets need them.

The five channels between neighboring regions (x = 63 to 71, 128 to 136, 234
to 242, 284 to 292 and 349 to 357) are 8 um wide, against the limit of 14 um
(10 um in B0). The west and east margins are 6 um wide and hold the buffers of
the west and east pins. The band above the quads (y = 130 to 150) lies between
the partitions and the die edge. It holds repeaters, and B0 takes 9 um of it.

M7 is vertical and the engine owns M1 to M6, so no top net can cross the
engine from west to east. Every such net (the core_clk trunk, the rx2 and rx3
clocks and resets, scan of quads 2 and 3, and configuration and status of
quads 0 and 1) runs in the corridor under the engine. East of the corridor the
keep-out blocks y = 0 to 25 um, so these nets turn north in the 8 um channel
east of the engine (x = 234 to 242) and pass above the keep-out before they
continue east. The width of the top-logic column follows from this rule: with
the keep-out at 60% of the width, its west edge stays east of that channel only
if the column is at least 42 um wide.

10.2 Pins and layers
--------------------

Top-level pins are placed by interface as follows.

.. table:: Top-level pin placement

   ===================  ============  =============================================
   Interface            Edge          Placement
   ===================  ============  =============================================
   Lane quad q          south         Under quad q. Lanes 0 to 7 west of the
                                      keep-out (x = 6 to 128), lanes 8 to 15 east
                                      of it (x = 292 to 414).
   Host column, ready   north         Over the engine only (x = 136 to 234), each
                                      pin directly above the engine's own pin and
                                      on the same layer
   Management           east          Below y = 130
   Clocks, resets and   west          Below y = 130
   scan pins
   ===================  ============  =============================================

Each host net drops straight through the north strip, where its port buffer
stands. West and east pins and the quads stay below y = 130 um, so that B0
keeps them in place.

The partitions take their pins on the edges below.

.. table:: Partition pin edges

   =========  ======  ==========  ==============================================
   Level      Edge    Layers      Pins
   =========  ======  ==========  ==============================================
   lane_quad  south   M5          rx_data, rx_clk, rx_rst_n, core_clk,
                                  core_rst_n
   lane_quad  east    M4          column, class, valid, avail, overflow and
                                  lane status toward the engine at y = 20 to
                                  88 um, with rd_adv and align_hold at
                                  y = 74 to 76 um. Configuration channel,
                                  rx_up and err_count low on the edge, toward
                                  the corridor.
   lane_quad  west    M4          scan and test
   ra_engine  west    M4, M6      quad 1 on M4, quad 0 on M6 at y = 14 to
                                  82 um, rd_adv and align_hold at y = 68 to
                                  70 um
   ra_engine  east    M4, M6      quad 2 on M4, quad 3 on M6, configuration and
                                  events low on the edge
   ra_engine  north   M5, M3      host_col_*, alternating between the layers,
                                  with host_col_ready in the middle
   ra_engine  south   M5          core_clk, core_rst_n, scan and test
   =========  ======  ==========  ==============================================

The far quad of each side takes M6, because its nets pass over the near quad.
Each quad band of the engine lies at the height of the quad's own band, so
that its nets run straight across at the top.

Routing layers are assigned by level as follows.

.. table:: Layers by level

   ==========  ==============  ==========================================  ========
   Level       Signal layers   Pin layers                                  Power
   ==========  ==============  ==========================================  ========
   lane_quad   M1 to M5        M4 (east, west), M5 (south)                 M1 to M5
   ra_engine   M1 to M6        M4, M6 (east, west), M3, M5 (north, south)  M1 to M6
   dunlin_ra   M1 to M7        horizontal layers (east, west), vertical    M1 to M9
                               layers (north, south)
   ==========  ==============  ==========================================  ========

Inside a quad, the rx-domain logic lies along the south edge beside the lane
inputs. The four memories stand in the north half with channels on their pin
edges, and the read side lies between them and the east edge. Inside the
engine, lanes 0 to 7 enter on the west edge and lanes 8 to 15 on the east
edge. The crossbar spreads over the full width beneath the north edge, and the
decision logic lies near the middle, between the rd_adv pins on both sides.

10.3 Partition outlines
-----------------------

Each outline is derived from its cell area at its utilization target.
Utilization counts cells, taps and macros over the core, which is the outline
less a margin of 1.08 um on every side. The cell areas below were measured
after detailed placement, with scan flops swapped in and timing repaired
(runs P2 for lane_quad and P3 for ra_engine, recorded in runs/).
The plan's first estimates were 18,000 cells for a quad and 28,000 for the
engine in outlines of 60 x 116 um and 90 x 126 um.

.. table:: Outline derivation (measured at placement)

   =========  =========  =========  ======  ==========  ===========  ==========  ===========
   Level      Cell area  Macros     Target  Core        Outline      Core        Utilization
              (placed)                      needed                   area
   =========  =========  =========  ======  ==========  ===========  ==========  ===========
   lane_quad  2,462 um2  1,124 um2  53%     6,766 um2   57 x 126 um  6,791 um2   52.8%
   ra_engine  6,447 um2  none       50%     12,894 um2  98 x 136 um  12,827 um2  50.2%
   =========  =========  =========  ======  ==========  ===========  ==========  ===========

The planned sizes are corrected to the first synthesis (run P1): a quad is
about 15,900 cells with its four memories, the engine about 42,900 cells at
LOOKAHEAD 1 (48,600 at 2 and 50,400 at 3), and the top logic about 4,100
cells. Every LOOKAHEAD leaves the engine above the plan's 28,000 cells and
5,600 um2, and LOOKAHEAD 1 comes nearest in cells, in area and in the block's
total of placed cells, so it is the chosen depth. The engine came out 15%
larger in area than the plan's estimate at LOOKAHEAD 1, because its eight
1,056-bit column stages, the crossbar and the output stage add up to about
6,400 um2 after repair. The quad came out near its estimate. The block height
of 150 um follows from these areas and the outline ratio of about three: the
quads are 126 um tall (y = 4 to 130) and the engine is the height less the
corridor and the north strip, 150 - 10 - 4 = 136 um.

The top logic measures about 4,050 cells and 900 um2 at synthesis. The
top-logic column offers about 6,800 um2 beside the keep-out, which leaves room
for the repeaters of the quad 2 and 3 buses and of the corridor nets. The north
strip holds the 1,059 host port buffers on about 360 um2.

10.4 B0
-------

B0 gives up 6% of the height along the whole north edge, 0.06 x 150 =
9 um, so the outline becomes 420 x 141 um. The quads are reused unchanged in
their places, and the corridor is unchanged. The engine keeps its south edge
at y = 10 um and the north strip moves down with the edge, so the engine
becomes 141 - 10 - 4 = 127 um tall.

The engine is rebuilt from the frozen RTL at no more than 54%. Its core width
is the A0 engine's placed cell area over 0.54 x 124.84 um (the core height),
and the outline adds the two margins. At the A0 area of 6,447 um2 the core
must be at least 95.6 um wide, and an engine of the A0 width, 98 x 127 um,
would reach 53.8%, close to the limit. B0 therefore takes 2 um of the channel
east of the engine, which becomes 6 um wide, below the B0 limit of 10 um: the
B0 engine is 100 x 127 um (x = 136 to 236) and reaches 52.7%. Its west edge
and the corridor stay in place.

West, south and east pins keep their exact coordinates, since all of them lie
below y = 130 um. The north pins move down by 9 um and keep their order. The
engine's north pins keep their A0 span of x = 1 to 97 um inside it, so the
top's host pins keep their x positions too, and the engine's last 2 um of
north edge stay free.

B0 is built by the A0 scripts with REVISION=B0, in a flow variant of its
own: the outlines, the engine's region and the engine's views are the only
inputs that change, and the quads' GDS, LEF and Liberty are A0's. The B0 top
placed on placement views (run B1) meets every floorplan target of this
section, with channels of 5.92 to 8.04 um, and its pins compare equal to
A0's by the rule above. The B0 engine reached 52.8% at placement (run B2),
and its routed tree missed the clock slew limit at TT on 17 pins (run S10),
where some registers of its gated lane clocks and the reset register hang on
branch nets up to 83 um from their buffer. A rule of twice the width and
spacing on those nets kept the tree as built, but twice the minimum width
breaks the deck's M4.W.3 and M5.W.3 rules (run R1, record C5). The engine's
tree step therefore moves each group of registers more than 45 um from the
buffer of their net to a sibling of that buffer, fed from the same net and
placed among them (record C5, run E2: 20 siblings for 53 pins in B0; slew
under 60 ps in the global-route estimate). The same step runs in A0's
engine, since the scripts are shared; the quads' farthest register lies
41.5 um from its buffer, so they have none.


10.5 Port buffers and boundary bands
------------------------------------

Every signal pin of a partition has a port buffer, and every register that
a data pin reaches at its D pin through repeaters alone, in either clock
domain, stands in a band. The port buffers stand at their pins, and the boundary registers
in a band along the pin's edge, so that the partition's wire to its pin is
the same short stub at every pin and the view's output tables hold no wire of
the partition. The floorplan step finds the pins, their edges and the cells
behind them by query after global placement, moves the port buffers onto
their pins and the boundary registers into their band, and then places the
rest of the partition again around them (flow/common/boundary_band.tcl).
In that second placement the bands are placement blockages, removed once
it is done, so that a band holds its own cells at the fill given below and
keeps the rest of its room for the cells that repair and the tree add
later. The placer otherwise fills the free part of a bin beside fixed cells
up to its target density: in trial T8 the engine's north band, between 1
and 8 um from the edge, stood at 64 to 90% of its area at global route,
and in trial T9 with the blockages at 37 to 62%.
Once the rest is placed, each port buffer takes the free site nearest its
pin (seat_port_buffers), and from detailed placement on every legalization
holds the port buffers there (flow/common/pin_hold.tcl): each call of
detailed_placement or improve_placement locks them first, so that the band's
registers, the tree's buffers and the hold cells that crowd a band move
around them, and frees them after. A port buffer that repair has widened
onto a fixed cell, past the core or onto another held buffer is left free
for that call. The nets between the pins and their port buffers are held
against repair after the tree. Without the hold, in run T5,
legalization moved port buffers up to 13 um from their pins in the quad's
final layout and 19 um in the engine's global route (record T4 and T5);
locking them for a whole stage (trial T6) stopped the tree step where repair
had widened one over an edge tap.

A band's depth holds the cells behind its pins at half of its area. For an
edge whose pins stand at a pitch p, with a port buffer of area A_b and
boundary registers of area A_r behind each pin on average, the depth is
(A_b + A_r) / (0.5 p), and at least 2 um. The depths measured in the
placement run are given below.

.. table:: Band depths (placement, run T4)

   =========  ======  =====  =========  =========  ==========  ==========
   Level      Edge    Pins   Span (um)  Registers  Area (um2)  Depth (um)
   =========  ======  =====  =========  =========  ==========  ==========
   lane_quad  east    349    83.7       339        149.0       3.6
   lane_quad  south   266    51.3       265        116.0       4.5
   ra_engine  west    628    67.8       623        272.9       8.1
   ra_engine  east    666    79.8       660        289.1       7.3
   ra_engine  north   1,059  95.9       1,058      462.8       9.7
   =========  ======  =====  =========  =========  ==========  ==========

The west edge of the quad (scan and test) and the south edge of the engine
(clock, reset, scan and test) hold port buffers alone, in the least depth.
The B0 engine's bands are those of A0, since its pins keep their spans.

The quad's east pins end at y = 88 um, below the memories (y = 90.7 to
124.3 um), because the memories' channels leave no row beside the east edge
there and a port buffer could not stand at its pin. The engine's quad bands
follow them, 6 um lower (Section 10.2).

A register reached from pins on two edges joins the edge that holds most of
them. Registers behind logic, such as the decision registers behind rd_adv
in the engine, are placed by the placer. Scan and test pins reach their
flops at SE and SI only, so no flop joins a band through them. The distance from every data pin to
its first cell is bounded at 5 um, where a BUFx2 beside the pin drives or
loads the stub: the port buffer of an input, or the driver of an output.

11. Power
=========

11.1 Grid
---------

Every grid is drawn by the project's own scripts. The levels are joined as
follows.

.. table:: Power grid by level

   ==========  ================================================================
   Level       Grid
   ==========  ================================================================
   lane_quad   M1 and M2 rails along the rows, straps up to M5. The vertical M5
               straps are the quad's supply pins.
   ra_engine   M1 and M2 rails along the rows, straps up to M6. The horizontal
               M6 straps are the engine's supply pins.
   dunlin_ra   M1 and M2 rails along every row outside the partitions: the
               channels, the strips under the quads and the engine, the north
               strip, the margins and the top-logic column. Horizontal M6 straps over each quad every 5.4 um, joined by
               vias to every M5 pin strap beneath them. A vertical M7 strap
               pair every 5.4 um over the whole block, one pair on each pitch
               of the quads' M5 pins, joined to the M6 straps over the quads
               and to the engine's M6 pins. An M8 and M9 mesh with a strap
               pair every 10 um.
   ==========  ================================================================

M5 and M7 are both vertical, so the M6 straps over the quads are what joins
them, in the same way for the mirrored quads. M7 stops at the keep-out, and
only the M8 and M9 straps cross it.

11.2 Bumps and sources
----------------------

The chip feeds the block through bumps with 16 um pads. The VDD bumps lie on a
50 um grid, and the VSS bumps on their own 50 um grid offset from it by 25 um
in both directions. The chip's bump map fixes their positions. The analysis
takes the VDD pads at x = 25 + 50i, y = 25 + 50j and the VSS pads at
x = 50 + 50i, y = 50 + 50j (in um), which gives 24 VDD and 16 VSS bumps over
the 420 um wide block in both outlines. VSS, with two rows of bumps, is
expected to have the larger drop. M8 and M9 carry a strap pair every 10 um,
VSS at x or y = 5 + 10i um and VDD at 10 + 10i um, so that two M9 straps of a
pad's own rail pass under each of its 16 um pads, 5 um either side of its
center, and two M8 straps along it. The M7 pairs are centered 2.14 um past
every multiple of 5.4 um, so that every M5 pin of the four quads, the
mirrored ones too, lies within 0.6 um of an M7 strap of its own rail and
takes its current almost straight down a via stack. The static IR analysis
takes its sources on the M9 straps under each pad.

11.3 IR drop budget
-------------------

Static drops add along the path from the bump to the cell, so the 3% per rail
is shared between the levels. The top takes 2.5% from the bumps to the
partition pins, and each partition 0.5% from its own pins to its cells. At the
0.7 V typical supply these are 17.5 mV and 3.5 mV.

Each memory is analyzed at no less than 2 mW. Its own Liberty gives each
instance about 3.9 mW at the workload with both clocks running (3.88 to
3.89 mW in run S7), above the 2 mW of the requirements, so the analysis adds
no power to the memories. The memory power check fails when any memory of the
quad draws less than 2 mW in the quad's power table, so that a later change,
such as a gated memory clock, cannot take the analysis below the requirement.
Runs S4 to S6 still added 2 mW on top of each memory's own figure.

11.4 Power estimate
-------------------

Power is estimated on the final netlist of each level with extracted
parasitics, at the activity of the testbench's workload run (Section 14),
which sustains line rate. The top adds the power of each partition from that
partition's own run. Each sign-off run takes the power of the layout that
it judges, after the ECO stage, and its IR analysis uses that figure. The
drops are measured against the 0.7 V typical supply.

12. Clock distribution and budgets between levels
=================================================

12.1 Clock distribution
-----------------------

core_clk enters on the west edge at y = 1.5 um and runs on a trunk of seven
BUFx16f buffers, one every 70 um along a 420 um route: the strip under quads
0 and 1, the corridor under the engine, north in the channel east of the
engine past the keep-out, across the top-logic column, and the strip under
quads 2 and 3. Each partition's tap buffer stands 2 um below its clock pin,
and the column's register tap stands at x = 263 um, y = 32 um, just north
of the keep-out. Each
tap hangs on the trunk net that passes it. The first trunk had a buffer at
every tap and twelve stages to the column (377 ps at SS, run S6).

Quads 0 and 1 stand near the west pin, and their trees are shorter than the
engine's, so their taps need about 300 ps at SS beyond the trunk's arrival
there. As chains of BUFx2 pads, that delay shrank less than the trunk's from
SS to FF, and a balance that held at SS left quad 0 about 20 ps early at FF
(record C1). Their taps therefore hang on a return branch: BUFx16f buffers
70 um apart that leave the trunk at the column and run back along its route
to quad 0, so that the delay ahead of every tap is made of the same buffers
and wire as the trunk. Pads of BUFx2 make up only the rest, less than the
return branch's one step.

The tree builder grows the tree of the top's own registers below the column
tap. Its registers behind the counters' clock gates came out about 30 ps later
than the free-running ones, so each leaf net is padded to the latest leaf's
mean arrival, weighted over the slow and fast corners. This took the top's
leaves from 58 ps to 17 ps apart at SS after the tree.

The registers at both ends of every path between levels are the boundary
registers: every register with a timed path to or from a partition's data
pin, such as the decision registers behind rd_adv in the engine. Each partition's
view session measures the latency of its boundary registers and of all of
its registers from the clock pin, at each corner. The top balances each
partition tap so that the tap's arrival plus that boundary latency meets the
mean arrival of the top's registers, weighted over the slow and fast corners
as the leaves are. The view's own insertion delay is that
of its latest register, and balancing on it left the quads' boundary
registers 40 to 50 ps early against the engine's (run S6). The taps are
balanced after the tree and again on complete global routes, before the top
is routed.

Inside each partition, the boundary registers get clock leaves of their own.
Once the tree is built, the boundary registers of every leaf net that also
clocks internal registers move to a sibling of the leaf's buffer, the same
cell fed from the same net and placed among them, which keeps their arrival.
Each boundary leaf is then padded ahead of its buffer towards the latest
boundary leaf's mean arrival, weighted over the slow and fast corners, in
three rounds, before the timing repair. The target stays that of the first
round, and a leaf takes only the whole 20 ps pads that fit below it: a pad
ahead of a large leaf buffer can take twice that, and a target taken again
each round chased its own overshoot (trial T8, record T7 and T8). Padding the boundary registers moves no
internal register, so the paths inside the partition keep the tree's skew.
Padding the shared leaves instead brought the engine's boundary registers
within 18 ps of each other, but cost 27 ps of setup and 14 ps of hold inside
it (run E1, record C1). Leaves that a clock gate drives keep their
registers, since a buffer behind the gate would add a stage. The core reset
counts as a data pin here, since it leaves a register of the top, so the
reset register of each partition is a boundary register and leaves its
free-running branch.

The registers at both ends of every path between levels must see core_clk
within 30 ps of each other, at the slow and at the fast corner. The latency
is set by the slowest branch. The engine's boundary registers lie 271 ps
inside it at SS and the top's registers about 265 ps below the column tap,
against 123 ps inside a quad. The quads near the west pin therefore take
delay buffers ahead of their taps. The latency target is 520 ps at SS, and
Section 12.3 gives the latency by tap at SS and TT.

Each rx clock runs from its west pin to its quad on a buffered route of its
own. The rx2 and rx3 clocks pass through the corridor. An rx clock reaches
only its own quad, and no path between levels runs on it.

12.2 Port budgets between levels
--------------------------------

Each core_clk path between levels is shared between a launch part inside the
launching level, the top-level wire, an allowance for on-chip variation, and
a capture part inside the capturing level. The parts add up to the 1,000 ps
period, and each level's part includes its 30 ps of uncertainty. Each level
judges its own part against the mean arrival of its own registers. Read at
the top, the launch clock runs late and the capture clock early on every
stage that the two do not share, by 5% each. The allowance is 5% of the
uncommon latency of both sides at SS, about 400 ps each from the trunk to the
boundary registers (Section 12.3), and it comes out of the top's wire part.
Where the top itself launches or captures, only the partition's part is
fixed and the top has the rest, allowance included. The parts and the port
delays that each level's constraints state are given below.

.. table:: Budgets between levels (ps)

   ================================================  ======  ======  ====  ===  =======  =====
   Path                                              Launch  Output  Top   OCV  Capture  Input
                                                             delay   wire                delay
   ================================================  ======  ======  ====  ===  =======  =====
   quad col_*, avail, overflow, status to engine     200     800     460   40   300      700
   engine rd_adv to quad                             450     550     310   40   200      800
   engine align_hold to quad                         200     800     560   40   200      800
   core reset and engine configuration from top                                 300      700
   engine events to top                              200     800
   quad status, error counts, acknowledge to top     200     800
   ================================================  ======  ======  ====  ===  =======  =====

The wire parts come from the distances in the floorplan. A repeated wire on
M4 to M6 at the slow corner is estimated at 2 to 3 ps per um in ASAP7. This is
an estimate, and the flat timing run judges it.

* The column bus of u_quad3 runs from its R1 register at the quad's west edge
  (x = 357 um) to E1 at the engine's east edge (x = 234 um), about 123 um.
  Its 57 um over u_quad2 has no repeater, because the top places no cell over
  a partition, and the 313 nets of each quad compete for tracks. The slew
  budget below has each net repeated in the channel west of u_quad2 or in
  the column, and some a second time beside the engine. The bus gets
  500 ps against 250 to 370 ps for a repeated wire. The engine's 300 ps
  include the comparison of avail against the thresholds.
* The decision lies near the middle of the engine (x = 185 um), about 122 um
  from the rd_adv register of u_quad0 and 172 um from that of u_quad3. The
  first 49 um lie inside the engine, within its 450 ps with the decision
  itself. The top wire is then 73 um to u_quad0 and 123 um to u_quad3. The
  310 ps of wire, once the allowance for on-chip variation is taken out,
  allow 2.5 ps per um to the far quad, inside the estimate, so the four
  rd_adv nets are routed first, on M6 and M7.
* align_hold leaves and enters registers and is a level, so its wire gets the
  rest of the period, 560 ps after the allowance.

The host and management ports have these budgets.

* host_col_ready has 500 ps of input delay at the port, counted from the
  mean arrival of the top's registers, 30 ps in the north strip and 15 ps of
  allowance for 5% of the top's own uncommon latency, so the engine's input
  delay is 545 ps. After 30 ps of uncertainty, 425 ps remain for the load
  enables of O1 and its skid entry (run S7: 12.6 ps of slack in the engine).
* host_col_data, host_col_valid and host_col_am have 450 ps of output delay at
  the port, 50 ps in the north strip and the same 15 ps of allowance, so the
  engine's output delay is 515 ps.
* The lane inputs have 1.0 ns of input delay on their rx clock, since the PMA
  quads abut. The pins stand directly under each quad's own pins, and the
  quad's input delay is 1.1 ns, which leaves 100 ps for the top's port buffer
  and the short wire to the quad's south edge. The top sees a quad only
  through its timing view, so it times the lane words against the rx clock at
  the quad's pin. The quad therefore counts their budget from its rx_clk pin
  and not from its registers, and meets hold behind its own rx tree (about
  230 ps at SS) with delay cells on every lane input. Its maximum input delay
  is raised by 150 ps, the tree's mean insertion, so that setup is judged no
  more loosely than against the registers.
* The management stream has 550 ps of input and output delay at the top.
* In shift, every scan and test port has 40% of the 10 ns shift period, at
  every level.

A partition's constraints drive every data input over the range of edges
that the top may deliver at its pin: 150 ps, the slew budget, for setup and
5 ps, the libraries' fastest edge, for hold, since a slower edge adds delay
and would hide a hold miss. The flow repairs against this range and the
views are written from it. Each view then gives an input pin a setup arc
taken at the slowest edge, the longest that the top can meet, and a hold
arc taken at the fastest edge, the largest hold requirement. Any edge that
the top delivers within the budget needs no more than these arcs say. The
sign-off command's constraint check wants a driving cell at both edges of
every input, and no library cell drives a pin as slowly as 150 ps, so a
partition's own sign-off drives its data inputs with BUFx4_ASAP7_75t_L,
the specification's driver, through the INPUT_DRIVER variable of its modes.
The clock pins are driven by BUFx4_ASAP7_75t_L and left undriven when the
views are written. The views carry
their inputs' slew budget, 150 ps at every corner, as each input pin's
max_transition, and the libraries' 320 ps on each output pin
(flow/common/view_transition.tcl). The top's repair meets them by repeating
the long nets on either side of a partition pin in the channels and the
column, and sign-off's slew check at the top holds them. Without them the
top left the column buses of u_quad0 and u_quad3 bare from the quads'
output buffers to the engine, and the flat design carried 93 (B0) and 104
(A0) pins over the libraries' 320 ps at SS, up to 463 ps (record F5).

An output's view folds the partition's wire from its output buffer to the
pin into a table taken with a lumped load. With the buffer beside its pin
(Section 10.5) that wire is a stub of a few um. Before, the quad left some
output buffers up to 40 um from their pins (writing[0], am_lock[2],
lane_num[11:8], over 2 kohm each), and behind them the top's reading of the
slew at a load was up to 96 ps below the flat design's (record F6). The
flat timing times the real edges and checks the slew at every pin.
The hand-off views carry the same budget on the block's inputs.

12.3 Latency by tap
-------------------

The table below gives core_clk at each tap of the routed top (run T3, the
make target clock-table on the final netlist and parasitics with the
partitions' views): the trunk's arrival at the tap's pads, the pads' delay,
the arrival at the partition pin or at the column tap's output, and the mean
arrival of each partition's boundary registers and of all of its registers,
from the latency files of its views. The column row gives the mean of the
top's own registers. Every figure is the latest arrival, in ps.

.. table:: core_clk latency by tap (run T3)

   ========  =====  =====  ====  ========  =========  =====  =====  ====  ========  =========
   Tap       SS                                       TT
   --------  ---------------------------------------  ---------------------------------------
   ..        Trunk  Pads   Pin   Boundary  Registers  Trunk  Pads   Pin   Boundary  Registers
   ========  =====  =====  ====  ========  =========  =====  =====  ====  ========  =========
   u_quad0   35     311    374   497       501        27     225    273   365       367
   u_quad1   79     281    387   510       513        64     203    287   379       382
   u_engine  123    66     222   493       497        100    48     172   376       378
   column    202    0      239   n/a       505        164    0      192   n/a       387
   u_quad2   240    100    368   491       495        195    72     287   379       382
   u_quad3   283    57     368   491       495        230    42     292   384       387
   ========  =====  =====  ====  ========  =========  =====  =====  ====  ========  =========

The latency of the block is that of the top's registers, 505 ps at SS and
387 ps at TT, against 724 ps and 712 ps in run S6. Quads 0 and 1 take about
300 ps of pads at SS, since they stand near the west pin and their own trees
are 150 ps shorter than the engine's. The target of 520 ps at SS holds. The
chip sees the block's core_clk latency as this mean register arrival, and
the port budgets count from it.

13. Scan and clock gating
=========================

Every flop is scanned except the two flops of each reset synchronizer, which
have asynchronous resets and are bypassed in test_mode. Each chain holds the
flops of one clock domain of one level, at most 500 of them. ASAP7 scan flops
have only a QN output, so every flop inverts the chain and a chain's output is
its input inverted once for each flop on it.

The 58 chains are allocated as follows. The flop counts are those of the
placed partitions (runs P2 and P3) and of the top's synthesis.

.. table:: Scan chains

   ============  =========  ======  =================  ==========  ==========
   Level         Domain     Chains  Ports              Flops       Per chain
   ============  =========  ======  =================  ==========  ==========
   u_quad q      rx_clk     6       bits 8q to 8q+5    2,196       366
   u_quad q      core_clk   2       bits 8q+6, 8q+7    539         269, 270
   u_engine      core_clk   24      bits 32 to 55      8,794       366, 367
   top           core_clk   2       bits 56, 57        863         about 430
   ============  =========  ======  =================  ==========  ==========

At D = 3 the engine would gain two 1,056-bit stages, about 455 flops a
chain, still within 500.

Clock gates are ICGx1 cells behind the clock_gate wrapper, with their test
enable on test_mode, so that every gate is open in shift. They gate the header
arrays, the window stages and the counters.

14. Verification plan
=====================

14.1 Testbench
--------------

One self-checking top-level testbench, written from this specification,
tests all levels where they stand in the top. A reference model at column
level serves as its scoreboard. The model takes the lane streams that the
testbench drives and checks every host transfer for order and content by
logical lane, for deletions and insertions only at eligible columns, and for
host_col_am on the column after each stripped marker. The testbench has the
runs below.

.. table:: Testbench runs

   ========  ================================================================
   Run       Content
   ========  ================================================================
   workload  Sustained line rate with the host cadence 400 ppm fast and
             then slow, insertions and deletions against INSERT_COUNT and
             DELETE_COUNT, and a drain burst at low skew that prints the
             figure column_rate. Its activity gives the power.
   stalls    Register map, status codes and refused values while the lanes
             lock, malformed packets, two AM_SPACING writes back to back,
             mgmt_out back-pressure, runs of passes broken by one to four
             hold cycles, random host_col_ready, and the marker flag on an
             inserted copy and past deleted columns.
   drain     At a marker spacing of 1,280 blocks, a stall and then a drain
             at one column per cycle with no
             unwritten or stale column, read-to-output latency at line rate
             with host_col_ready high, and long frames under a fast host at
             LOW = 0, HIGH = 56 and at the defaults.
   skew      64 blocks of skew over many write-count wraps, a host stop
             inside the lossless time, a stop past it with the overflow
             flag, the error count and the recovery, and realignments
             commanded while write counts pass 126 and 170. Quad 0's lanes
             lead and are held at 123 entries, the deepest fill, with
             every column drained and checked, and one block more raises
             exactly their overflow flags.
   errors    Invalid headers and BIP errors with exact counts, clear by
             write, an rx reset of one quad alone at nonzero counts, one quad
             held in reset and another without rx_clk while the management
             stream goes on, and their recovery. A spacing write that lands
             between the leading and the lagging lanes' markers leaves them
             out of step: the engine faults, no release completes, and
             writing the spacing back restores output.
   resets    A core reset alone in mid-traffic at 300, 600 and 900 blocks
             after a marker with an access
             in the first cycle after it, the quads reloaded from the
             register file, rx resets and core resets at their minimum
             length in each cycle of a configuration transfer, all
             resets together, and a core reset alone after invalid headers
             on every lane, after which every error count reads 0. After
             each reset alone the first accesses read each partition's
             state: lock alike on all lanes, the engine in HOLD, no lane
             writing, no output until the channels settle, the counters
             and flags at their reset values, and after an rx reset the
             quad's lane map at 0. Block lock is then lost on every lane,
             and LANE_MAP is read after the loss and again after a core
             reset that comes before the lanes lock again.
   lanes     Relocks through the lane maps j to (j + k) mod 16 for k = 6 to
             15 (the other runs take k = 0 to 5), so that every logical lane
             meets every physical lane, a BIP error and invalid headers on
             every lane with exact counts, and block lock kept at 15 invalid
             headers in 64 and lost at 31. An idle link from power-up, every
             lane at a random bit offset and one lane of each quad at 65 bits, and
             rx resets of one quad for 16 rxq_clk cycles on an idle link
             with its lanes moved to new offsets: every lane locks and the
             port runs within the bound of Section 3.3 for idles and one
             realignment.
   markers   Marker periods with an odd number of control blocks on every
             lane (no error) and one BIP error, a frame ending of type
             8'hFF that meets every complement rule passed as data, the
             spacing lowered from 16,384 to 256 in lock and after a core
             reset (output within 8 marker periods, no error), the spacing
             raised to 32,768 and lowered to 16,384 past the lanes' count
             (the next check one new spacing later, each lane's BIP error
             there counted exactly), marker lock
             kept at three missed markers and lost at four, on
             one lane and on all, six missed markers on every lane in four
             rounds 4k + 1 markers apart (marker lock again at the fourth
             position since the loss, block lock kept, no error), seven
             (block lock dropped at that position and every lane relocked),
             one bit flipped in one lane's marker at
             six markers (bits 6, 20, 30, 45, 64 and one drawn bit: column
             stripped, no realignment, the BIP error at the next marker),
             two errored markers in one quad's search after an rx reset,
             each lane's own marker placed mid-stream on one lane, on all
             sixteen and on part of a column (passed as data, no
             realignment), marker-shaped
             blocks away from a marker with a wrong BIP3, blocks breaking
             each complement rule on every lane passed as data, columns
             that miss eligibility in one lane, and fill held exact by
             pausing the rx clocks to test deletion at HIGH, repetition at
             LOW and the threshold writes.
   ========  ================================================================

Every run also brings the block up with all resets together at their
minimum length, and checks that host_col_valid, mgmt_in_tready and
mgmt_out_tvalid stay low through a core reset. Two things are not tested by
the runs: saturation of the 16-bit counters (about 700,000 cycles at the
allowed error rate) and the scan mode. The read-to-output latency cannot be
seen at the ports, so the drain run bounds it from the arrival of a lane's
last block (36 cycles), and the limit of Section 5.1 stands on the RTL's
pipeline.

The sign-off's mutant check runs from the first landing on which the
testbench passes, and its coverage check from RTL freeze. A mutant that no
run can catch at the ports is decided by an SBY proof in proofs/ (``make
prove-mutants``), each with a bad copy of its property that must fail, or
by a written argument (record M1).

The RTL is frozen. The freeze was declared once the first whole sign-off
runs at every level and the testbench's last additions called for no further
change, with the fix of the error counts across a core reset (Section 7.2) as
the last RTL change before it. From then on an RTL change needs a reason from
a report, a review or a failing test, named in its commit.

14.2 Own checks
---------------

The project's own scripts cover what the sign-off command does not measure.
Each has a bad input that it is seen to fail on. Their state is given below.

.. table:: Own checks

   ===============================  ===========================================  ========
   Check                            Judges                                       State
   ===============================  ===========================================  ========
   floorplan and settings           outline, utilization, pin edges and          built
                                    layers, memory orientation and channels,
                                    routing layers and chains, on the placed
                                    or final design and the flow's settings
   top floorplan                    partition places and orientations,           built
                                    channels, keep-out, top logic in its
                                    column, host buffers in the north strip,
                                    port sides, scan wiring of bits 0 to 55
   scan shift                       a shift simulation through every chain of    built
                                    each partition, and of the top's chains
                                    56 and 57
   four-state reset                 no control output unknown after reset, in    built
                                    Icarus, on the RTL
   latency                          read-to-output latency against Section 5.1,  built
                                    on the RTL
   Vt mix                           SLVT at most 28% of cells, every level       built
   flat timing                      setup and hold across all levels, both       built
                                    modes, slow and fast corners, and the slew
                                    at every pin against 320 ps (nets tied to a
                                    constant aside), on the final netlists and
                                    parasitics
   skew between levels              core_clk at both ends of every path          built
                                    between levels, at most 30 ps
                                    (Section 12.1)
   memory power                     every memory of the quad at 2 mW or more     built
                                    in the quad's power table
   B0 pins                          west, south and east pins identical to A0,   built
                                    north set, layers and order unchanged, B0
                                    abstract inside its 420 x 141 um slot
   ===============================  ===========================================  ========

The constraints limit no clock slew with set_max_transition -clock_path, so
no own clock-slew check is needed. Sign-off's clock check judges the slew at
every register clock pin.

``make signoff`` builds every level from a clean checkout to GDS, runs the
sign-off command at every level in both modes and every own check, with
their failing cases, the own checks beside the tops' sign-off. With
SIGNOFF_RELEASE=1 it is a release run: once a level's figures are recorded
(a top's from every check but the decks), the level runs again with the
release bars, into build/signoff/release-LEVEL. The floorplan checks judge
the placed design, where the outlines were sized, and the other checks the
final layouts. Before the
top's global route, every M2 track beside a partition's south or north edge
whose wire keeps its spacing to the partition but whose VIA23 would land an
M3 pad within M3 spacing of it gets a routing blockage over the partition's
width: the router had left such vias 13 nm from a quad's M3 obstruction,
against 18 nm, in both tops of run R2 and could not clear them (record E4).
Between routing and the final report, an ECO stage on the routed database (``make
eco-LEVEL``) extracts the layout and swaps logic cells between threshold
voltage flavors, which share one layout: slower ones on paths that miss hold
and faster ones on paths that miss setup. The wires stay as they are, and
the final stage writes a new GDS.

