==========================
dunlin-ra design review
==========================

The plan of dunlin-ra was reviewed against the requirements by working
concrete cases through it: traffic patterns, resets, configuration changes,
areas, budgets and the power and clock plans. Every fault that could be shown
with a failing case is listed below with the fix that the specification now
holds. Section numbers refer to the dunlin-ra specification.

A fault is rated high when it delivers wrong data, misses a target or hangs
the block, and medium when it gives a wrong status or count, or loses
configuration, while the data stay correct. In the reading of the clock and
power plans, medium marks a margin that may be gone and low a figure or text
of the plan that is wrong while the design is not.

The table below is the review record. Rows R1 to R15 come from the first
reading of the plan, rows C1 to C7 from a second reading, and rows K1 to K10
from a reading of the clock distribution, the budgets between levels and the
grid as changed at closure (Sections 11 and 12), given only the requirements
and the specification. Rows B1 to B17 come from a reading of the port
buffers and boundary bands, the partitions' input edges and the changed
clock plan (Sections 10.5, 12.1 and 12.2), given only the requirements and
the specification, before the partitions were rebuilt. Where the cover is a
testbench run, the run is named as in Section 14 of the specification.

.. list-table:: Review record
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The decision passes in cycles 100 to 103 and then holds for three
       cycles while host_col_ready is low. The columns read in cycles 101 to
       103 still arrive through A, R0 and R1, four columns meet three places,
       and the column of cycle 103 is lost in all sixteen lanes.
     - high
     - The input register, a three-column skid and the window form one
       elastic queue of 4 + D places. A read is issued only while a place is
       free for it, counting the columns in A, R0 and R1 (5.1, 5.3).
     - stalls, with runs of passes broken by one to four hold cycles.
       workload, figure column_rate.
   * - R2
     - Fill 20, a 75-column frame at the head and the host ready every cycle.
       Fill falls by 0.61 a cycle, and at fill 6 a read fetches a column that
       the slowest lane has not written. A 128-block-old entry is output with
       valid high.
     - high
     - Reads are issued on credits and only while unread is at least 1, so
       only columns that all sixteen lanes have written are read, at any fill
       (5.2, 5.3). This replaces the rule that the head leaves only at fill
       5 + D.
     - drain
   * - R3
     - Lane 6 at count 120 and lane 5 at 130 mod 128 = 2. The quad reports 2,
       the engine takes fill 24 when it is 14, and deletes eligible heads
       until reads overtake lane 6.
     - high
     - Each lane's distance is (wcount - rd_count) mod 256 on an 8-bit count,
       a distance of 128 or more counts as 0, and avail is the smallest over
       the quad (4).
     - skew, with 64 blocks of skew over many wraps of the leading lane.
   * - R4
     - A core reset alone with the slowest lane at count 100 and the fastest
       at 150. Reading restarts at address 0, and the first 22 columns pair
       blocks 128 apart and go out at full rate.
     - high
     - The engine leaves reset in HOLD with align_hold at 1. Every lane stops
       writing and holds its count at 0, restarts at count 0 on its next
       marker after align_hold falls, and reading starts once all sixteen
       lanes write (2.3, 3.4, 6.1).
     - resets, at two write-count phases and with an access in the
       first cycle after the reset.
   * - R5
     - The marker spacing is written twice and rx2_rst_n is pulsed. Quad 2
       returns to its reset spacing while the toggle shows no change, and
       never locks. Two writes closer than one rx period are lost, and a
       capture during a change can tear the value.
     - high
     - One configuration channel per quad, with request and acknowledge and a
       pending flag. Writes are always accepted, the latest value is sent
       when the previous handshake completes, and rx_up rising or a core
       reset sets pending (7.1). This replaces holding mgmt_in_tready low.
     - stalls, errors, resets
   * - R6
     - A lane's Gray error count stands at 37 when rx1_rst_n is asserted. The
       top adds (0 - 37) mod 64 = 27 errors to lanes 4 to 7 that never
       happened.
     - medium
     - Counts of a domain in reset are ignored, and the first count after
       rx_up rises is a new reference and is not added (2.3, 7.2). The order
       of rx_up and the count at the reset is row C7.
     - errors
   * - R7
     - Spacing 1,000. A lane that starts one marker later writes its marker at
       address 0 while another lane is at 104, and no head is ever a full
       marker column.
     - medium
     - The spacing takes multiples of 256 from 256 to 65,280. Other values are
       refused with status 2 and the register keeps its value (9). Every run
       uses 1,024.
     - stalls, which writes an illegal spacing and reads back the old value.
   * - R8
     - Skew 64 and host_col_ready low inside a frame. Fill rises 0.39 a cycle,
       and after about 120 cycles above HIGH the early lane overwrites an
       unread entry, which is output with valid high.
     - medium
     - Each read side flags overflow at 124 entries, and the engine stops
       output, counts the event for the lane and realigns (4, 6.1). HIGH is
       at most 56, and the lossless ready-low time is stated (8).
     - skew, which holds ready low past that time and checks the flag,
       the counter and the recovery.
   * - R9
     - A marker column is stripped at fill 30 and the idle column behind it is
       deleted, so the host never sees host_col_am. At low fill the same idle
       column is inserted and the flag shows twice.
     - medium
     - A strip sets the flag, which rides on the next column that enters X1,
       passed or inserted (5.4).
     - stalls, with markers next to deletions and insertions.
   * - R10
     - With host_col_ready registered at O1, the output learns of a transfer
       one edge late and repeats a column at the end of each run of ready.
       With an X1 that cannot hold, ready 1, 0, 0 loses a column.
     - medium
     - host_col_ready drives the load enables of O1 and its skid entry
       directly, only the registered skid-full state reaches the decision,
       and X1 holds while the skid is full (5.5). The engine has 440 ps for
       the load enables (12.2).
     - stalls, with random ready patterns. Setup slack of host_col_ready in
       the placed engine.
   * - R11
     - Host pins spread from x = 142 to 262 um put about 424 nets across
       x = 214 um inside the 4 um north strip, where about 190 horizontal
       tracks remain.
     - high
     - Host pins stand over the engine only, directly above its own north
       pins, on alternating vertical layers (10.2).
     - Top-level global route without overflow, in A0 and B0.
   * - R12
     - Nine column registers at D = 2 are about 9,500 scan flops (3,460 um2).
       With the crossbar and selects, an engine of 72 x 126 um is above 50%,
       and above 54% in B0.
     - high
     - The engine is sized from its register count at 90 x 126 um, and the
       B0 width is derived from the A0 engine's placed cell area (10.3,
       10.4).
     - Utilization of the engine after the first synthesis and placement, in
       A0 and B0.
   * - R13
     - VDD and VSS bumps on one checkerboard of 50 um pitch are 70.7 um apart
       on each rail, and the estimated drop of the top grid alone is above
       5%.
     - high
     - Each rail's bumps lie on their own 50 um grid, the sources are on the
       M9 straps under each 16 um pad, the M8 and M9 mesh is sized for the
       current, and the 3% is shared as 2.5% at the top and 0.5% in each
       partition (11).
     - The IR drop check at every level, with the workload's power.
   * - R14
     - M5 and M7 are both vertical, so the top's M7 straps meet the quads' M5
       pins only by chance, and differently in the mirrored quads. The quads
       would fail the grid check.
     - medium
     - Horizontal M6 straps over each quad are joined to the quads' M5 pins
       and to M7 (11.1).
     - The grid and macro checks at the top.
   * - R15
     - M7 is vertical and the engine owns M1 to M6, so the core_clk trunk and
       the rx2 and rx3 clocks could cross the engine only in the 4 um strips,
       which the host bus fills.
     - medium
     - A 10 um corridor under the engine carries every east-west top net,
       with the trunk on M6 over the quads (10.1, 12.1).
     - Top-level global route without overflow, and a count of the nets in
       the corridor.
   * - C1
     - D = 2, the host stalls and then drains one column per cycle. The fill
       register misses the four latest reads, so the head leaves at fill 7
       when only three columns are known to be written, and its read fetches
       a column that was never written.
     - high
     - Fill is defined once, as written minus consumed. Unread is corrected
       for the rd_adv not yet reflected in avail, and a read is issued only
       while unread is at least 1 (5.2, 5.3).
     - drain, stalls
   * - C2
     - One quad in reset or without a recovered clock blocks the whole
       management stream, because the decoder holds mgmt_in_tready low until
       all four quads have acknowledged.
     - high
     - Writes are always accepted. Each channel has a pending flag and sends
       the latest value when its previous handshake completes or its quad
       leaves reset (7.1).
     - errors, with a quad held in reset and one without rx_clk.
   * - C3
     - Read-to-output latency is about 15 cycles at line rate against the 9
       allowed, because the head leaves only at fill 5 + D and a column waits
       for 4 + D departures, 2.56 cycles apart.
     - high
     - Reads are issued on credits whenever a written column and a free place
       exist, the queue is elastic, and the head leaves without a later
       column behind it. Latency is 4 + D cycles, 5 at the chosen D = 1 (5.1, 5.3).
     - drain
   * - C4
     - After a core reset alone the quads keep configuration that the
       register file has lost, so AM_SPACING reads 16,384 while the quads
       lock at the old spacing.
     - medium
     - After every core reset every channel is pending, and the engine
       realigns only after every live quad has acknowledged (2.3, 6.2).
     - resets
   * - C5
     - A write count restarting at 0 changes several bits of its Gray code at
       once. The crossing can capture a torn value and report a false
       overflow.
     - medium
     - align_hold is a level handshake. Counts are ignored while writing is
       0, and a count is held at 0 for three rx cycles before its first
       increment (3.4, 4).
     - resets
   * - C6
     - Spacing 256. align_hold falls one rx cycle before lane 3's marker
       reaches it, so lane 3 starts on its next marker, 256 blocks after the
       other lanes. Their counts alias modulo 256 and they have passed the
       124-entry limit before RUN.
     - medium
     - RELEASE returns to HOLD when the last lane's writing rises more than
       256 core cycles after the first (6.1). A correct start spreads over at
       most 64 blocks (164 core cycles) plus about 4 cycles of synchronizers,
       and a lane one marker late starts at least 192 blocks (492 core
       cycles) after the first. The retry releases about 270 cycles after a
       marker, at least 220 cycles away from the next one, so it succeeds.
     - skew, with realignments commanded at several write-count phases.
   * - C7
     - An rx reset of quad 1 in RUN. Lane 5's write count is 64 (Gray 0x60)
       and rd_count is 2. The reset clears writing and the count on the same
       rx_clk edge, the count's synchronizer takes Gray 0x40 (127) one core
       cycle before writing = 0 arrives, d = 125, and a false overflow is
       flagged and counted. The error count meets the same race with rx_up,
       which gives back the 27 false errors of R6.
     - medium
     - rx_up follows the reset synchronizer's asynchronous assertion, the
       core side forces writing and the lock flags low while rx_up is 0, and
       the rx registers take the reset three rx_clk edges later, so no count
       changes before the core side ignores it (2.3).
     - errors, resets, with rx resets alone in mid-traffic. A torn sample
       cannot be shown in RTL simulation, where all bits change together,
       so the order of rx_up and the count's reset rests on the RTL.
   * - K1
     - The grid table listed top rails only in the channels and the column,
       while the top also places port, tap and trunk buffers in the strips
       under the partitions, the north strip and the margins.
     - low
     - The grid draws M1 and M2 rails along every row outside the partitions,
       and the table now says so (11.1).
     - LVS and the grid check of run S8.
   * - K2
     - rd_adv to u_quad3 keeps 310 ps of wire once the 40 ps of allowance for
       on-chip variation is taken out, 2.5 ps per um over 123 um, and the text
       still gave 2.8 ps per um.
     - medium
     - Text corrected (12.2). The quads' capture part stays, since the quads
       are reused unchanged in B0.
     - Flat timing run F2: func setup +5 ps at SS, no rd_adv path among the
       worst.
   * - K3
     - The management pins stand 136 um or more from the fenced top logic,
       with two unrepeated spans over quads, and 550 ps each way leaves about
       340 ps for the wire and the logic once 5% of the launch latency is
       counted.
     - medium
     - No register slice is added, since the RTL is frozen and the routed top
       meets the budget.
     - Run S8: setup passes in both modes; the worst management path is
       +7 ps at SS in the flow's final report.
   * - K4
     - No level owns hold on the short paths between levels, such as the
       column bus of u_quad1 across the 8 um channel, against 5% of about
       460 ps of uncommon latency at FF.
     - medium
     - The top repairs hold on these paths through the views, and flat
       timing judges them.
     - Run F2: func hold +17 ps at SS; at FF the only miss (-6 ps) is on a
       management input, not between levels.
   * - K5
     - The 40 ps allowance assumes 400 ps of uncommon latency on each side,
       and quads 0 and 1 branch off the trunk after one or two stages, which
       gives 42 to 49 ps.
     - low
     - The allowance is an estimate that flat timing judges, and the text
       calls it one (12.2).
     - Run F2: no setup miss between levels.
   * - K6
     - The top's part of the core reset into u_quad0 was not computed, and
       its route runs more than 200 um from the column.
     - low
     - The reset leaves the top's reset pipeline one register from each
       partition pin and is timed as a path between levels.
     - Runs S8 and F2: no setup miss on it.
   * - K7
     - The tap balance took only the registers next to the pins, while
       rd_adv leaves the engine from the decision registers.
     - medium
     - A boundary register is any register with a timed path to or from a
       data pin, which takes in the decision registers (12.1).
     - The latency files of run S4's views; flat skew of run F2.
   * - K8
     - Section 12.3 was cited but missing, the corners of the balance were
       not stated, and the quads' pads of BUFx2 cells scale unlike the trunk
       between SS and FF.
     - medium
     - 12.3 gives the latency by tap at SS and TT, 12.1 states the weighted
       balance. The pads remain BUFx2 cells, and quad 0 comes out about
       20 ps early at FF.
     - Run F2: skew between levels up to 33.3 ps at FF, still open (record
       C1).
   * - K9
     - The lane inputs' hold figures read as if their minimum input delay
       were undefined.
     - low
     - None: the minimum is 0 against the rx clock at the quad's pin, so the
       delay cells on the lane inputs stay (12.2).
     - Runs S5 and S8: hold passes at FF on the lane inputs.
   * - K10
     - The power section took the IR analysis' power from the first routed
       run, which still added 2 mW to each memory.
     - low
     - Each sign-off run now takes the power of the layout that it judges,
       and the drops are against 0.7 V (11.4).
     - Runs S7 and S8.
   * - B1
     - The return branch replaces BUFx2 pads, which shrink less from SS to
       FF than the trunk, with trunk buffers that shrink more, while what
       quad 0 must track is the engine's and the top's trees.
     - high
     - None in the plan. The tap arrivals of the return branch against the
       trunk and the partitions' boundary latency are measured at SS and FF
       at the top's tree and global route (12.1).
     - Open: judged at the top's tree (run T5).
   * - B2
     - A branch from the column back to quad 0 arrives at about 370 to
       380 ps at SS, later than the 346 ps that quad 0's tap needed, so
       every other tap would be padded up.
     - high
     - The branch leaves the trunk at the corner east of the engine
       (corridor_east) instead of the column, and pads make up the rest
       (12.1).
     - Open: judged at the top's tree (run T5).
   * - B3
     - Padding the boundary registers moves the paths between them and the
       internal registers by the pad delay, so the claim that no internal
       register moves does not hold for those paths.
     - high
     - 12.1 says that the internal registers keep their clocks and that the
       paths between the two groups take the pads as skew, which the repair
       after the tree meets. After the pads the engine's boundary registers
       lay 33 ps (SS) and 22 ps (FF) after its internal ones on average, the
       quad's 28 and 15 ps.
     - Run T4 at the tree: engine setup -13.0 ps and hold -10.4 ps before
       global route, against +7.8 and +6.0 ps in run S4.
   * - B4
     - Boundary registers on leaves that a clock gate drives stay unpadded.
     - high
     - None needed in this design: no boundary register hangs straight on a
       clock gate's output in either partition. The tree builder buffers
       every gated branch.
     - Run T4: 0 such registers in the quad and the engine (FLW-0968).
   * - B5
     - The 30 ps between levels is not shared out between the spreads
       inside each level, the tap balance and the corners, and the top
       balances on the mean of all of its registers.
     - high
     - None. The flat timing judges every pair.
     - Open.
   * - B6
     - The partitions count their port budgets from the mean register
       arrival, while the top lines up their boundary registers, which the
       pads put later than the mean: input setup in a partition reads
       optimistic by the difference and input hold pessimistic.
     - high
     - None. Sign-off's budget check wants the budgets counted from the
       mean arrival. The difference is measured and the flat timing judges
       the real paths (12.2).
     - Run T4: boundary registers 25 ps after the mean at SS and 16 ps at FF
       in the engine. Trial T7: at global route the B0 engine's align_hold
       outputs missed setup by 17.8 ps, their register clocked 45 ps after
       the mean arrival at SS (record T7 and T8).
   * - B7
     - No hold budget between levels is stated.
     - medium
     - None. Every level meets hold against a minimum delay of 0 at its
       ports, and the flat timing judges hold across levels at FF.
     - Flat timing.
   * - B8
     - Sections 10.5 and 12.1 define a boundary register differently, and
       the south band holds rx-domain registers.
     - medium
     - 10.5 states its own rule, a register that a data pin reaches at its D
       pin through repeaters, in either domain. 12.1 keeps the timed-path
       rule for core_clk. Scan and test pins count in neither.
     - Text.
   * - B9
     - Scan chains mix padded and unpadded registers, so shift hold takes
       the pad delay.
     - medium
     - None. The flow times the shift paths in the functional mode and
       repairs their hold.
     - Run T4: 1,673 hold buffers in the A0 engine at global route, most of
       them on scan hops.
   * - B10
     - The reset register is padded, and its fan-out to every control
       register of the engine loses the pad delay in setup.
     - medium
     - None. Its paths are timed in each partition's sign-off.
     - Partition sign-off.
   * - B11
     - Section 12.3 gives SS and TT only, and its pads of about 300 ps for
       quads 0 and 1 contradict the return branch.
     - medium
     - 12.3 is to be replaced by the rebuilt top's figures at SS, TT and FF.
     - Open.
   * - B12
     - No B0 figure is given, and the return branch might crowd the channel
       east of the B0 engine.
     - medium
     - The branch runs back west along the corridor from the channel's
       south end and does not use the channel. B0 is built by the same
       scripts.
     - Runs T4 and T5, B0 engine.
   * - B13
     - Coupling between the return branch, the trunk and the rx clocks in
       the corridor is not counted.
     - medium
     - None. Sign-off has no coupling analysis, and no shielding command
       exists in the flow.
     - Not checked.
   * - B14
     - The taps are balanced on global routes only, the views' clock drive
       differs from the pads, and the ECO might swap clock cells.
     - low
     - The views are written with the clock pins undriven, and the ECO
       leaves the clock network alone. The routed top is judged by the
       flat timing.
     - Flat timing.
   * - B15
     - A BUFx2 at the pin must drive the quad 3 column bus over u_quad2.
     - medium
     - The port buffers stay open to sizing. The views' 320 ps limit on
       outputs makes the top repeat the net (12.2).
     - Top sign-off, slew check.
   * - B16
     - The engine's band depths are missing.
     - low
     - Added to 10.5.
     - Run T4.
   * - B17
     - The sentence on the hold arc reads backwards.
     - low
     - Reworded (12.2).
     - Text.

Two points were noted without a change. The decision-loop distances are about
127 and 184 um from the middle of the engine, which still leaves about half
the cycle, and they set the port budgets of Section 12. The drain burst that
fills the FIFO above 64 data columns runs only at low skew, because at skew 64
it would reach the overflow limit.
