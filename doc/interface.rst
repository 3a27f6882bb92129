==================================
dunlin-ra interface description
==================================

1. Ports
========

1.1 Top level
-------------

The top level's ports are listed below by interface.

.. table:: dunlin_ra ports

   ===============================  ======  ========  ==================================
   Port                             Dir     Clock     Description
   ===============================  ======  ========  ==================================
   core_clk                         in                core clock, 1.0 GHz
   core_rst_n                       in      async     core reset, active low
   rxq_clk (q = 0 to 3)             in                recovered clock of quad q
   rxq_rst_n                        in      async     reset of quad q's rx domain
   rxq_data[263:0]                  in      rxq_clk   lane 4q+i on bits 66i+65 to 66i
   host_col_data[1055:0]            out     core_clk  logical lane j on 66j+65 to 66j
   host_col_valid                   out     core_clk  column valid
   host_col_am                      out     core_clk  a marker was removed before this
                                                      column
   host_col_ready                   in      core_clk  host takes the column
   mgmt_in_tdata[31:0]              in      core_clk  configuration packets
   mgmt_in_tvalid, mgmt_in_tlast    in      core_clk
   mgmt_in_tready                   out     core_clk
   mgmt_out_tdata[31:0]             out     core_clk  responses
   mgmt_out_tvalid, mgmt_out_tlast  out     core_clk
   mgmt_out_tready                  in      core_clk
   scan_en, test_mode               in                scan controls
   scan_in[57:0], scan_out[57:0]    in/out            scan chains
   ===============================  ======  ========  ==================================

Scan chain bits 8q to 8q+7 belong to quad q (bits 0 to 5 of a quad on rx_clk,
6 and 7 on core_clk), bits 32 to 55 to the engine and bits 56 and 57 to the
top logic.

1.2 Lane partition
------------------

Each lane_quad has the ports below. Core-domain outputs leave registers, and
core-domain inputs from the engine enter registers, next to the pins.

.. table:: lane_quad ports

   ==================  =====  ========  =============================================
   Port                Dir    Clock     Description
   ==================  =====  ========  =============================================
   rx_clk              in               the quad's recovered clock
   rx_rst_n            in     async     rx reset, synchronized inside
   rx_data[263:0]      in     rx_clk    lane i on bits 66i+65 to 66i
   core_clk            in               core clock
   core_rst_n          in     core_clk  core reset from the top's reset pipeline
   rd_adv              in     core_clk  read the next column (stage A)
   align_hold          in     core_clk  hold writing and clear the read count
   col_data[263:0]     out    core_clk  column register R1, lane i on 66i+65 to 66i
   col_class[7:0]      out    core_clk  class of lane i on bits 2i+1 to 2i
   col_valid           out    core_clk  R1 holds a column read by rd_adv
   avail[6:0]          out    core_clk  smallest distance over the four lanes
   overflow[3:0]       out    core_clk  lane i at 124 to 127 entries
   block_lock[3:0]     out    core_clk  synchronized block lock
   am_lock[3:0]        out    core_clk  synchronized marker lock
   lane_num[15:0]      out    core_clk  logical lane of lane i on 4i+3 to 4i
   writing[3:0]        out    core_clk  lane i writes since its restart marker
   rx_up               out    core_clk  the rx domain is out of reset
   err_count[23:0]     out    core_clk  running error count of lane i, 6 bits
   cfg_spacing[7:0]    in     held      marker spacing / 256
   cfg_req             in     toggle    configuration request
   cfg_ack             out    core_clk  configuration acknowledge toggle
   test_mode, scan_en  in               scan controls
   scan_in[7:0]        in               chains 0 to 5 on rx_clk, 6 and 7 on core_clk
   scan_out[7:0]       out
   ==================  =====  ========  =============================================

1.3 Engine partition
--------------------

The engine's ports are below, with qN standing for each of q0 to q3. All
are on core_clk.

.. table:: ra_engine ports

   ======================  =====  ===============================================
   Port                    Dir    Description
   ======================  =====  ===============================================
   core_clk, core_rst_n    in     core clock and the pipelined core reset
   qN_col_data[263:0]      in     column from quad N
   qN_col_class[7:0]       in     classes of quad N's lanes
   qN_col_valid            in     quad N's column valid
   qN_avail[6:0]           in     quad N's avail
   qN_overflow[3:0]        in     quad N's overflow flags
   qN_block_lock[3:0]      in     quad N's lock and lane status
   qN_am_lock[3:0]         in
   qN_lane_num[15:0]       in
   qN_writing[3:0]         in
   qN_rd_adv               out    read advance to quad N (the decision)
   qN_align_hold           out    alignment hold to quad N
   cfg_low[7:0]            in     LOW threshold
   cfg_high[7:0]           in     HIGH threshold
   cfg_ready               in     every live quad holds the configuration
   realign_cmd             in     one-cycle realignment command
   running                 out    the engine is in RUN
   ev_insert, ev_delete    out    one-cycle events for the counters
   ev_realign              out    RUN left for HOLD
   ev_overflow[15:0]       out    overflow event by physical lane
   host_col_data[1055:0]   out    host column (O1)
   host_col_valid          out
   host_col_am             out
   host_col_ready          in     loads O1 and its skid entry directly
   test_mode, scan_en      in     scan controls
   scan_in[23:0]           in     24 chains on core_clk
   scan_out[23:0]          out
   ======================  =====  ===============================================

ev_insert and ev_delete are 1 in the cycle after their decision. Decisions
after the second edge that follows a change of cfg_low or cfg_high use the
new values.

2. Management packets
=====================

Requests arrive on mgmt_in as AXI4-Stream packets of 32-bit words, and every
request packet gets exactly one response packet on mgmt_out, in order.

.. table:: Request and response header word

   ========  =================================================================
   Bits      Field
   ========  =================================================================
   31:28     opcode: 4'h1 write, 4'h2 read
   27:24     status (responses only, 0 in requests)
   23:16     reserved, 0
   15:0      byte address, a multiple of 4
   ========  =================================================================

Bits 27 to 16 of a request header are ignored. Every response header echoes
the opcode and address of its request's first word. A write request is the
header followed by one data word, with tlast on the data word. A read request is the header alone, with tlast. A write response is one
header word. A read response is the header followed by the data word, with
tlast on the last word. When the status is not 0, a read response carries no
data word.

.. table:: Response status

   ======  =====================================================================
   Status  Meaning
   ======  =====================================================================
   0       done
   1       no register at this address; nothing is written
   2       value refused (AM_SPACING or THRESHOLDS out of range); the register
           keeps its value
   3       malformed packet: unknown opcode, or a packet of the wrong length.
           Every word up to tlast is taken and nothing is written.
   ======  =====================================================================

Status 3 takes precedence over 1 and 2.

3. Registers
============

.. table:: Register map

   =======  ===============  ======  ===========  ==================================
   Address  Name             Access  Reset        Fields
   =======  ===============  ======  ===========  ==================================
   0x00     ID               RO      0xD1A00100   block identifier and version
   0x04     CONTROL          WO      0            bit 0: 1 requests a realignment;
                                                  reads 0
   0x08     AM_SPACING       RW      0x00004000   [15:0] marker spacing in blocks
   0x0C     THRESHOLDS       RW      0x00001808   [7:0] LOW, [15:8] HIGH
   0x10     LANE_LOCK        RO                   [15:0] block lock, [31:16] marker
                                                  lock, by physical lane
   0x14     STATUS           RO                   [0] running, [7:4] rx_up by quad,
                                                  [11:8] channel pending,
                                                  [15:12] channel busy,
                                                  [31:16] writing by lane
   0x18     LANE_MAP_LO      RO                   lane_num of physical lanes 0 to 7,
                                                  lane p at [4p+3:4p]
   0x1C     LANE_MAP_HI      RO                   lanes 8 to 15
   0x20     OVERFLOW_FLAGS   RW1C    0            [15:0] sticky overflow by lane
   0x24     INSERT_COUNT     RO, WC  0            [15:0] inserted columns, saturating
   0x28     DELETE_COUNT     RO, WC  0            [15:0] deleted columns, saturating
   0x2C     REALIGN_COUNT    RO, WC  0            [15:0] entries into HOLD from RUN,
                                                  saturating
   0x40+4p  ERROR_COUNT p    RO, WC  0            [15:0] errors of physical lane p,
                                                  saturating
   =======  ===============  ======  ===========  ==================================

While a lane has no marker lock, its LANE_MAP field keeps the lane number of
its last marker lock, or reads 0 if a core reset has followed that lock or an
rx reset of its quad ended it.

The fields of one LANE_LOCK or STATUS read cross from the rx domains
separately, so they can be a few core cycles apart. A read can show rx_up 0
with writing still 1, or marker lock a few nanoseconds after block lock fell.

RO registers ignore writes with status 0. WC counters clear on any write.
Unused bits read 0, and bits outside a register's fields are ignored on a
write. An address that is not a multiple of 4 gets status 1.

Where requests meet on one register, the outcomes are these.

.. table:: Colliding requests

   ===========================================  ==================================
   Case                                         Outcome
   ===========================================  ==================================
   counter increment in the cycle of a clear    the counter holds that increment
   counter increment in the cycle of a read     the read returns the value before
                                                the increment
   overflow event in the cycle of a write 1     the flag stays set
   to OVERFLOW_FLAGS
   AM_SPACING write while a channel is busy     accepted; the channel sends the
                                                newest value once its handshake
                                                completes, and intermediate values
                                                may never reach the quad
   refused AM_SPACING write                     nothing changes, no channel is set
                                                pending
   THRESHOLDS write while running               the register takes the value on
                                                the edge that loads the write's
                                                response header, and the engine
                                                decides with it after the second
                                                edge that follows
   CONTROL realignment while in HOLD or         no effect
   RELEASE
   ===========================================  ==================================

OVERFLOW_FLAGS takes the engine's overflow events. The engine raises one for
each lane whose overflow flag is set when it leaves RUN for an overflow.
