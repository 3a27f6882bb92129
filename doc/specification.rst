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
  rx_up.
* core_rst_n is synchronized once in the top. The synchronized reset then
  passes one register in the top and one register at the input pin of each
  partition, so that every core-domain register of the engine, the four read
  sides and the top logic leaves reset on the same edge, four core_clk edges
  after the pin is released.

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
B[65:2]. The header is 2'b01 for a data block and 2'b10 for a control block.
Other values are invalid. The block type of a control block is B[9:2].

.. table:: Block classes

   ========  =====  ===========================================================
   Class     Code   Rule
   ========  =====  ===========================================================
   other     2'b00  any block not below
   idle      2'b01  header 2'b10, type 8'h1E, B[65:10] all zero
   sequence  2'b10  header 2'b10, type 8'h4B, O code B[37:34] = 4'h0,
                    B[65:38] all zero
   marker    2'b11  header 2'b10, B[41:34], B[49:42], B[57:50] equal to the
                    complement of B[9:2], B[17:10], B[25:18], and B[65:58] equal
                    to the complement of B[33:26]
   ========  =====  ===========================================================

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

BIP3 bit k is the even parity of the bits at positions S_k of every block from
the previous marker (included) to the current marker (excluded), where
S_k = {k+2, k+10, ..., k+58} for k = 0 to 2 and 5 to 7, and S_3 and S_4 also
include positions 0 and 1. The first marker after marker lock is gained is not
checked.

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
is an error event. Marker lock drops with block lock.

The marker spacing comes from the quad's configuration register (Section 7).
It is a multiple of 256 blocks, so that every marker lands on write count 0
modulo 256 and therefore on memory address 0 in every lane.

3.4 Deskew write
----------------

Each lane writes into its own fakeregfile_128x64 (payload B[65:2]) and a 128 x
2 flop array (header B[1:0]) at address wcount[6:0]. wcount is an 8-bit count
whose value also crosses to core_clk in Gray code.

Writing is controlled by the engine's align_hold level, seen through a
synchronizer.

1. While align_hold is 1, or while the rx domain is in reset, the lane does
   not write, holds wcount at 0 and reports writing = 0.
2. When align_hold falls, the lane waits until wcount has been 0 for at least
   three rx_clk cycles, then writes its next marker (in marker lock) at count
   0, reports writing = 1 from that write on, and writes one block at every
   rx_clk cycle after it.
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
  writing = 0. It is registered once and reflects every rd_adv registered at
  the previous edge: avail at edge c+2 includes the read of decision c.
* overflow[i] is 1 while lane i has writing = 1 and 124 <= d <= 127. Since
  wcount moves by at most one in 2.56 core cycles, d cannot pass this window
  unseen.

The quad also reports, synchronized to core_clk, block_lock, am_lock,
lane_num (4 bits per lane, valid while am_lock is 1), writing, rx_up, and the
decoded error counts.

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
D = 2 this is 6 cycles, within the 9 allowed.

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
   avail_q      the smallest avail of the four quads, registered at the engine
                input. In cycle c it reflects every rd_adv up to cycle c-3.
   unread       written and not yet read: avail_q - rd_adv(c-1) - rd_adv(c-2)
   fill         written and not yet consumed: unread + (R - K)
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
sixteen lanes of class marker.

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
              permutation of 0 to 15, loading the crossbar selects.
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
is counted after the clear.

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
