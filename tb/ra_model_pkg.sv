// ============================================================================
// ra_model_pkg.sv  Column stream generator and column-level reference model
// ============================================================================

package ra_model_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int LANES        = 16;
  localparam int SPACING      = 1024;
  localparam int STORE_DEPTH  = 16384;
  localparam int PERIOD_DEPTH = 1024;

  typedef bit [65:0]   block_t;
  typedef bit [1055:0] column_t;

  // IEEE 802.3 Clause 49: data sync bits 0 then 1, control 1 then 0
  localparam bit [1:0] HEADER_DATA    = 2'b10;
  localparam bit [1:0] HEADER_CONTROL = 2'b01;

  localparam bit [7:0] TYPE_IDLE      = 8'h1E;
  localparam bit [7:0] TYPE_SEQUENCE  = 8'h4B;
  localparam bit [7:0] TYPE_START     = 8'h78;
  localparam bit [7:0] TYPE_TERMINATE = 8'h87;
  localparam bit [7:0] TYPE_LAST_7    = 8'hFF;

  // D0 to D6 of a frame ending (type 8'hFF) that meets every complement rule
  localparam bit [55:0] ENDING_BYTES = 56'hDD_E6_50_00_22_19_AF;

  typedef enum int {
    CLASS_OTHER    = 0,
    CLASS_IDLE     = 1,
    CLASS_SEQUENCE = 2,
    CLASS_MARKER   = 3
  } block_class_t;

  // marker bytes {M2, M1, M0} by logical lane
  function automatic bit [23:0] marker_bytes(int lane);
    case (lane)
      0:       return 24'h21_68_C1;
      1:       return 24'h8E_71_9D;
      2:       return 24'hE8_4B_59;
      3:       return 24'h7B_95_4D;
      4:       return 24'h09_07_F5;
      5:       return 24'hC2_14_DD;
      6:       return 24'h26_4A_9A;
      7:       return 24'h66_45_7B;
      8:       return 24'h76_24_A0;
      9:       return 24'hFB_C9_68;
      10:      return 24'h99_6C_FD;
      11:      return 24'h55_91_B9;
      12:      return 24'hB2_B9_5C;
      13:      return 24'hBD_F8_1A;
      14:      return 24'hCA_C7_83;
      default: return 24'hCD_36_35;
    endcase
  endfunction

  function automatic bit is_marker_code(bit [23:0] code);
    for (int j = 0; j < LANES; j++) begin
      if (code == marker_bytes(j)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // marker of any logical lane with every complement rule, as detection
  // takes it
  function automatic bit is_marker_block(block_t b);
    return b[1:0] == HEADER_CONTROL && is_marker_code(b[25:2]) && b[41:34] == ~b[9:2] &&
           b[49:42] == ~b[17:10] && b[57:50] == ~b[25:18] && b[65:58] == ~b[33:26];
  endfunction

  function automatic block_t marker_block(int lane, bit [7:0] bip);
    bit [23:0] code;
    code = marker_bytes(lane);
    return {~bip, ~code, bip, code, HEADER_CONTROL};
  endfunction

  function automatic block_t idle_block();
    return {56'd0, TYPE_IDLE, HEADER_CONTROL};
  endfunction

  function automatic block_t sequence_block(bit [23:0] payload);
    return {28'd0, 4'h0, payload, TYPE_SEQUENCE, HEADER_CONTROL};
  endfunction

  function automatic block_t ending_block();
    return {ENDING_BYTES, TYPE_LAST_7, HEADER_CONTROL};
  endfunction

  // Payloads look scrambled, so that no bit offset but the true one sees
  // steady valid headers, and stay unique by index and lane.
  function automatic bit [63:0] payload(int index, int lane, int salt);
    bit [63:0] x;
    x = {salt[15:0], lane[7:0], 8'h5A, index[31:0]};
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic block_t data_block(int index, int lane, int salt);
    return {payload(index, lane, salt), HEADER_DATA};
  endfunction

  // bytes 4 to 6 repeat the type, so the block never passes as a marker
  function automatic block_t control_block(bit [7:0] block_type, int index, int lane, int salt);
    bit [63:0] bits;
    bits        = payload(index, lane, salt);
    bits[7:0]   = block_type;
    bits[39:32] = block_type;
    return {bits, HEADER_CONTROL};
  endfunction

  // Class of a block away from its lane's expected marker positions, by
  // content, so a marker-shaped block there is class other. A block at an
  // expected position is class marker whatever it holds, which the stream's
  // expected_position() gives.
  function automatic block_class_t block_class(block_t b);
    if (b[1:0] != HEADER_CONTROL) begin
      return CLASS_OTHER;
    end
    if (b[9:2] == TYPE_IDLE && b[65:10] == '0) begin
      return CLASS_IDLE;
    end
    if (b[9:2] == TYPE_SEQUENCE && b[37:34] == 4'h0 && b[65:38] == '0) begin
      return CLASS_SEQUENCE;
    end
    return CLASS_OTHER;
  endfunction

  // BIP3 contribution of one block, sync bits as in IEEE 802.3 Table 82-3
  function automatic bit [7:0] bip_of(block_t b);
    bit [7:0] parity;
    parity = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        parity[k] ^= b[k + 2 + 8 * i];
      end
    end
    parity[3] ^= b[0];
    parity[4] ^= b[1];
    return parity;
  endfunction

  function automatic block_t lane_block(column_t column, int lane);
    return column[66 * lane +: 66];
  endfunction

  // all sixteen idle, or all sixteen the same sequence ordered set
  function automatic bit column_eligible(column_t column);
    block_t first;
    block_class_t first_class;
    first = lane_block(column, 0);
    first_class = block_class(first);
    if (first_class != CLASS_IDLE && first_class != CLASS_SEQUENCE) begin
      return 1'b0;
    end
    for (int j = 1; j < LANES; j++) begin
      if (lane_block(column, j) != first) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Transmitted column stream
  // ==========================================================================

  typedef enum int {
    SEGMENT_PACKET,
    SEGMENT_IDLE,
    SEGMENT_SEQUENCE,
    SEGMENT_MIXED,
    SEGMENT_NEAR,
    SEGMENT_ORDERED
  } segment_t;

  class column_stream;

    column_t columns  [STORE_DEPTH];
    bit      marker   [STORE_DEPTH];
    bit      eligible [STORE_DEPTH];
    int      generated;
    int      marker_offset;
    int      spacing;

    // traffic mix
    int weight_packet;
    int weight_idle;
    int weight_sequence;
    int weight_mixed;
    int weight_near;
    int packet_min;
    int packet_max;
    int idle_max;
    int marker_pad;

    // After this many columns without a packet of eight columns or more,
    // the next segment is a packet, so that no lane sees 64 control blocks
    // in a row in mixed traffic. Such a run also shows valid headers at other
    // bit offsets, where a hunting lane could take block lock.
    int packet_gap_max;
    int packet_gap;

    // forced long packet or run of distinct sequence columns, and the lane
    // on which packets end (-1 for a random lane)
    int       forced_start;
    int       forced_length;
    segment_t forced_segment;
    int       forced_split;

    // near-eligible columns take their odd lane from the physical order
    int near_order [LANES];
    int near_next;

    // error injection by logical lane
    int bip_pending     [LANES];
    int header_pending  [LANES];
    int header_gap      [LANES];
    int header_wait     [LANES];
    int bip_injected    [LANES];
    int header_injected [LANES];

    // One bit flipped in the marker at a given column, by logical lane, and
    // in error_repeat markers after it, and the parity change that the
    // received block carries into the next period
    int       error_column   [LANES];
    int       error_bit      [LANES];
    int       error_repeat   [LANES];
    int       error_injected [LANES];
    bit [7:0] parity_error   [LANES];

    // marker-shaped blocks by logical lane
    int marker_swap     [LANES];
    int spurious_wait   [LANES];
    int spurious_rule   [LANES];
    int ending_wait     [LANES];

    // first marker from odd_floor on that closes a period with an odd
    // number of control blocks, by logical lane
    bit control_parity [LANES];
    int odd_floor;
    int odd_first      [LANES];

    bit [7:0] bip_running [LANES];

    // Running sum of the parity of every marker period, by marker number,
    // for BIP3 taken over several periods
    bit [7:0] period_total [LANES];
    bit [7:0] period_sum   [PERIOD_DEPTH][LANES];

    // Expected marker positions of the lanes, which follow the configured
    // spacing. Segment k holds for the columns after position_from[k].
    int position_from    [$];
    int position_anchor  [$];
    int position_spacing [$];

    segment_t segment;
    int       segment_left;
    int       segment_length;
    bit [23:0] sequence_payload;
    int        salt;

    function new(int first_marker, int marker_spacing = SPACING);
      salt            = $urandom;
      generated       = 0;
      marker_offset   = first_marker;
      spacing         = marker_spacing;
      weight_packet   = 4;
      weight_idle     = 3;
      weight_sequence = 1;
      weight_mixed    = 1;
      weight_near     = 1;
      packet_min      = 2;
      packet_max      = 40;
      idle_max        = 12;
      marker_pad      = 0;
      packet_gap_max  = 48;
      packet_gap      = 0;
      odd_floor       = 0;
      forced_start    = -1;
      forced_length   = 0;
      forced_segment  = SEGMENT_PACKET;
      forced_split    = -1;
      segment_left    = 0;
      near_next       = 0;
      position_from.push_back(-1);
      position_anchor.push_back(first_marker);
      position_spacing.push_back(marker_spacing);
      for (int j = 0; j < LANES; j++) begin
        near_order[j]      = j;
        error_column[j]    = -1;
        error_bit[j]       = 0;
        error_repeat[j]    = 0;
        error_injected[j]  = 0;
        parity_error[j]    = '0;
        marker_swap[j]     = 0;
        spurious_wait[j]   = -1;
        spurious_rule[j]   = 0;
        ending_wait[j]     = -1;
        control_parity[j]  = 1'b0;
        odd_first[j]       = -1;
        bip_pending[j]     = 0;
        header_pending[j]  = 0;
        header_gap[j]      = 8;
        header_wait[j]     = 0;
        bip_injected[j]    = 0;
        header_injected[j] = 0;
        bip_running[j]     = '0;
        period_total[j]    = '0;
      end
    endfunction

    function bit is_marker_index(int index);
      return index >= marker_offset && ((index - marker_offset) % spacing) == 0;
    endfunction

    function bit expected_position(int index);
      int k;
      k = position_from.size() - 1;
      while (k > 0 && index <= position_from[k]) begin
        k--;
      end
      return index >= position_anchor[k] && ((index - position_anchor[k]) % position_spacing[k]) == 0;
    endfunction

    // The lanes take a new spacing after column from. Each keeps its last
    // expected position and counts whole new spacings from there.
    function void move_positions(int from, int new_spacing);
      int k;
      int anchor;
      k      = position_from.size() - 1;
      anchor = position_anchor[k];
      if (from > anchor) begin
        anchor += ((from - anchor) / position_spacing[k]) * position_spacing[k];
      end
      position_from.push_back(from);
      position_anchor.push_back(anchor);
      position_spacing.push_back(new_spacing);
    endfunction

    function int next_marker(int index);
      if (index <= marker_offset) begin
        return marker_offset;
      end
      return marker_offset + ((index - marker_offset + spacing - 1) / spacing) * spacing;
    endfunction

    // BIP3 of a lane over the blocks from the marker at first (included) to
    // the marker at last (excluded) differs from the BIP3 carried at last
    function bit bip_differs(int lane, int first, int last);
      bit [7:0] parity;
      block_t   marker_at_last;
      parity = period_sum[((first - marker_offset) / spacing) % PERIOD_DEPTH][lane] ^
               period_sum[((last - marker_offset) / spacing) % PERIOD_DEPTH][lane];
      marker_at_last = block(last, lane);
      return parity != marker_at_last[33:26];
    endfunction

    function column_t column(int index);
      return columns[index % STORE_DEPTH];
    endfunction

    function bit is_marker(int index);
      return marker[index % STORE_DEPTH];
    endfunction

    function bit is_eligible(int index);
      return eligible[index % STORE_DEPTH];
    endfunction

    function block_t block(int index, int lane);
      return lane_block(columns[index % STORE_DEPTH], lane);
    endfunction

    function void force_packet(int start, int length);
      forced_start   = start;
      forced_length  = length;
      forced_segment = SEGMENT_PACKET;
    endfunction

    // eligible columns that differ from each other, so that every copy and
    // every deletion shows at the port
    function void force_ordered(int start, int length);
      forced_start   = start;
      forced_length  = length;
      forced_segment = SEGMENT_ORDERED;
    endfunction

    function void ensure(int index);
      while (generated <= index) begin
        generate_column(generated);
        generated++;
      end
    endfunction

    // segment choice
    function void choose_segment(int index);
      int total;
      int pick;
      int room;
      if (forced_start >= 0 && index >= forced_start) begin
        segment        = forced_segment;
        segment_length = forced_length;
        segment_left   = forced_length;
        forced_start   = -1;
        return;
      end
      // with a pad, a sequence column follows each marker and idles around it
      if (marker_pad > 0 && index > marker_offset && is_marker_index(index - 1)) begin
        segment          = SEGMENT_SEQUENCE;
        segment_left     = 1;
        segment_length   = 1;
        sequence_payload = 24'($urandom);
        return;
      end
      if (marker_pad > 0 && (next_marker(index) - index <= marker_pad ||
          (index > marker_offset && index - (next_marker(index) - spacing) <= marker_pad))) begin
        segment      = SEGMENT_IDLE;
        segment_left = 1;
        return;
      end
      total = weight_packet + weight_idle + weight_sequence + weight_mixed + weight_near;
      pick  = $urandom_range(total - 1);
      if (weight_packet > 0 && packet_gap >= packet_gap_max) begin
        segment      = SEGMENT_PACKET;
        segment_left = $urandom_range(packet_max, (packet_min > 8) ? packet_min : 8);
      end else if (pick < weight_packet) begin
        segment      = SEGMENT_PACKET;
        segment_left = $urandom_range(packet_max, packet_min);
      end else if (pick < weight_packet + weight_idle) begin
        segment      = SEGMENT_IDLE;
        segment_left = $urandom_range(idle_max, 1);
      end else if (pick < weight_packet + weight_idle + weight_sequence) begin
        segment          = SEGMENT_SEQUENCE;
        segment_left     = $urandom_range(4, 1);
        sequence_payload = 24'($urandom);
      end else if (pick < weight_packet + weight_idle + weight_sequence + weight_mixed) begin
        segment      = SEGMENT_MIXED;
        segment_left = 1;
      end else begin
        segment      = SEGMENT_NEAR;
        segment_left = 1;
      end
      if (forced_start >= 0) begin
        room = forced_start - index;
        if (segment_left > room) begin
          segment_left = room;
        end
      end
      if (marker_pad > 0) begin
        room = next_marker(index) - marker_pad - index;
        if (segment_left > room) begin
          segment_left = room;
        end
      end
      if (segment == SEGMENT_PACKET && segment_left < 2) begin
        segment = SEGMENT_IDLE;
      end
      segment_length = segment_left;
    endfunction

    function column_t segment_column(int index);
      column_t c;
      int position;
      int split;
      int odd_lane;
      int bit_index;
      position = segment_length - segment_left;
      case (segment)
        SEGMENT_PACKET: begin
          for (int j = 0; j < LANES; j++) begin
            c[66 * j +: 66] = data_block(index, j, salt);
          end
          if (position == 0) begin
            c[65:0] = control_block(TYPE_START, index, 0, salt);
          end else if (segment_left == 1) begin
            split = (forced_split >= 0) ? forced_split : $urandom_range(LANES - 1);
            c[66 * split +: 66] = control_block(TYPE_TERMINATE, index, split, salt);
            for (int j = split + 1; j < LANES; j++) begin
              c[66 * j +: 66] = idle_block();
            end
          end
        end
        SEGMENT_IDLE: begin
          for (int j = 0; j < LANES; j++) begin
            c[66 * j +: 66] = idle_block();
          end
        end
        SEGMENT_SEQUENCE: begin
          for (int j = 0; j < LANES; j++) begin
            c[66 * j +: 66] = sequence_block(sequence_payload);
          end
        end
        SEGMENT_ORDERED: begin
          for (int j = 0; j < LANES; j++) begin
            c[66 * j +: 66] = sequence_block({8'hA5 ^ 8'(salt), 16'(index)});
          end
        end
        SEGMENT_NEAR: begin
          // all lanes alike but one, which walks over the physical lanes
          odd_lane = near_order[near_next % LANES];
          if ((near_next / LANES) % 2 == 0) begin
            sequence_payload = 24'($urandom);
            for (int j = 0; j < LANES; j++) begin
              c[66 * j +: 66] = sequence_block(sequence_payload);
            end
            c[66 * odd_lane +: 66] = sequence_block(sequence_payload ^ (24'd1 << $urandom_range(23)));
          end else begin
            for (int j = 0; j < LANES; j++) begin
              c[66 * j +: 66] = idle_block();
            end
            bit_index    = 66 * odd_lane + 10 + $urandom_range(55);
            c[bit_index] = 1'b1;
          end
          near_next++;
        end
        default: begin
          // one lane disagrees, so the column is not eligible
          odd_lane = $urandom_range(LANES - 1);
          if ($urandom_range(1) == 1) begin
            for (int j = 0; j < LANES; j++) begin
              c[66 * j +: 66] = idle_block();
            end
            c[66 * odd_lane +: 66] = sequence_block(24'($urandom));
          end else begin
            for (int j = 0; j < LANES; j++) begin
              c[66 * j +: 66] = sequence_block(24'h5A0F00 ^ 24'(j));
            end
          end
        end
      endcase
      segment_left--;
      return c;
    endfunction

    function void generate_column(int index);
      column_t c;
      block_t b;
      bit [7:0] error;
      int slot;
      int flip;
      slot = index % STORE_DEPTH;

      // marker column
      if (is_marker_index(index)) begin
        for (int j = 0; j < LANES; j++) begin
          error = '0;
          if (bip_pending[j] > 0) begin
            error = 8'($urandom_range(255, 1));
            bip_pending[j]--;
            bip_injected[j]++;
          end
          b = marker_block(j, bip_running[j] ^ error);
          if (marker_swap[j] > 0) begin
            b = marker_block((j + 1 + $urandom_range(LANES - 2)) % LANES, bip_running[j]);
            marker_swap[j]--;
          end
          c[66 * j +: 66] = b;
          period_total[j] ^= bip_running[j] ^ parity_error[j];
          period_sum[((index - marker_offset) / spacing) % PERIOD_DEPTH][j] = period_total[j];
          bip_running[j]  = bip_of(b);
          parity_error[j] = '0;

          // The far end computed its parity before the error, so the next
          // marker's BIP3 differs from the received blocks.
          if (error_column[j] == index) begin
            c[66 * j + error_bit[j]] = !c[66 * j + error_bit[j]];
            parity_error[j] = bip_of(lane_block(c, j)) ^ bip_of(b);
            error_injected[j]++;
            if (error_repeat[j] > 0) begin
              error_column[j] += spacing;
              error_repeat[j]--;
            end
          end
          if (control_parity[j] && index >= odd_floor && odd_first[j] < 0) begin
            odd_first[j] = index;
          end
          control_parity[j] = b[0];
        end
        columns[slot]  = c;
        marker[slot]   = 1'b1;
        eligible[slot] = 1'b0;
        packet_gap++;
        return;
      end

      // traffic column; a forced packet cuts the current segment short
      if (forced_start >= 0 && index >= forced_start) begin
        segment_left = 0;
      end
      if (segment_left == 0) begin
        choose_segment(index);
      end
      c = segment_column(index);

      // a packet of eight columns or more gives every lane data blocks
      if (segment == SEGMENT_PACKET && segment_length >= 8) begin
        packet_gap = 0;
      end else begin
        packet_gap++;
      end

      // Marker-shaped data blocks; rule 0 keeps all four complement rules.
      // The BIP3 field never matches the running parity, so that a lane that
      // wrongly checked the block would count an error.
      for (int j = 0; j < LANES; j++) begin
        if (spurious_wait[j] > 0) begin
          spurious_wait[j]--;
        end else if (spurious_wait[j] == 0) begin
          b = marker_block(j, bip_running[j] ^ 8'($urandom_range(255, 1)));
          if (spurious_rule[j] > 0) begin
            flip    = 26 + 8 * spurious_rule[j] + $urandom_range(7);
            b[flip] = !b[flip];
          end
          c[66 * j +: 66] = b;
          spurious_wait[j] = -1;
        end
      end

      // frame endings whose data bytes meet every complement rule
      for (int j = 0; j < LANES; j++) begin
        if (ending_wait[j] > 0) begin
          ending_wait[j]--;
        end else if (ending_wait[j] == 0) begin
          c[66 * j +: 66] = ending_block();
          ending_wait[j]  = -1;
        end
      end

      // invalid headers
      for (int j = 0; j < LANES; j++) begin
        if (header_wait[j] > 0) begin
          header_wait[j]--;
        end else if (header_pending[j] > 0) begin
          c[66 * j +: 2] = ($urandom_range(1) == 1) ? 2'b11 : 2'b00;
          header_pending[j]--;
          header_injected[j]++;
          header_wait[j] = header_gap[j];
        end
        bip_running[j]    ^= bip_of(lane_block(c, j));
        control_parity[j] ^= c[66 * j];
      end

      columns[slot]  = c;
      marker[slot]   = 1'b0;
      eligible[slot] = column_eligible(c);
    endfunction

  endclass

  // ==========================================================================
  // Column-level reference model
  // ==========================================================================

  // One way of reading the output against the stream. pos is the next
  // column not yet consumed; last is the last column consumed.
  typedef struct {
    int pos;
    int last;
    bit last_valid;
    bit from_marker;
    int origin;
    int inserted;
    int deleted;
  } track_t;

  class column_checker;

    column_stream stream;
    track_t       tracks[$];
    bit           armed;
    int           floor_index;
    int           adoptions;
    int           outputs;
    int           inserted;
    int           deleted;
    int           origin;
    int           last_index;
    bit           last_inserted;
    bit           last_flagged;
    int           flag_after_delete;
    int           flag_before_copy;
    string        reason;

    function new(column_stream s);
      stream     = s;
      armed      = 1'b1;
      floor_index = 0;
      adoptions  = 0;
      outputs    = 0;
      flag_after_delete = 0;
      flag_before_copy  = 0;
      inserted   = 0;
      deleted    = 0;
      origin     = -1;
    endfunction

    // a realignment may start the output again after a later marker
    function void expect_realign(int floor);
      armed       = 1'b1;
      floor_index = floor;
    endfunction

    // after a core reset nothing of the old stream may follow
    function void restart(int floor);
      tracks.delete();
      expect_realign(floor);
    endfunction

    function string describe(int index, column_t o);
      string text;
      int lane;
      lane = -1;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (lane_block(o, j) != stream.block(index, j)) begin
          lane = j;
        end
      end
      text = $sformatf("stream column %0d (marker %0b, marker position %0b, eligible %0b)", index,
                       stream.is_marker(index), stream.expected_position(index), stream.is_eligible(index));
      if (lane >= 0) begin
        text = {text, $sformatf(", first differing logical lane %0d: got %h expected %h",
                                lane, lane_block(o, lane), stream.block(index, lane))};
      end
      return text;
    endfunction

    function bit step(ref track_t t, input column_t o, input bit am, output string why);
      int k;
      int skipped;
      bit crossed;
      why = "";

      // the next column passed
      if (!am && t.pos < stream.generated && !stream.expected_position(t.pos) && stream.column(t.pos) == o) begin
        t.last       = t.pos;
        t.last_valid = 1'b1;
        t.pos++;
        last_index    = t.last;
        last_inserted = 1'b0;
        return 1'b1;
      end

      // copy of an eligible column already output
      if (!am && t.last_valid && stream.is_eligible(t.last) && stream.column(t.last) == o) begin
        t.inserted++;
        last_inserted = 1'b1;
        return 1'b1;
      end

      // pass, with eligible columns deleted ahead of it
      k       = t.pos;
      skipped = 0;
      crossed = 1'b0;
      forever begin
        if (k >= stream.generated || k < stream.generated - STORE_DEPTH + 256) begin
          why = $sformatf("no stream column matches from %0d", t.pos);
          return 1'b0;
        end
        if (stream.expected_position(k)) begin
          if (crossed) begin
            why = $sformatf("more than one marker passed after column %0d", t.pos);
            return 1'b0;
          end
          crossed = 1'b1;
          k++;
          continue;
        end
        if (stream.column(k) == o) begin
          if (crossed == am) begin
            t.pos        = k + 1;
            t.last       = k;
            t.last_valid = 1'b1;
            t.deleted   += skipped;
            last_index    = k;
            last_inserted = 1'b0;
            return 1'b1;
          end
          if (!stream.is_eligible(k)) begin
            why = $sformatf("host_col_am is %0b on %s, but a marker %s removed before it",
                            am, describe(k, o), crossed ? "was" : "was not");
            return 1'b0;
          end
        end
        if (!stream.is_eligible(k)) begin
          why = {"expected ", describe(k, o)};
          if (skipped > 0) begin
            why = {why, $sformatf(" after %0d deleted eligible columns", skipped)};
          end
          return 1'b0;
        end
        skipped++;
        k++;
      end
    endfunction

    // one transfer at the host port; returns 0 with reason on a violation
    function bit accept(column_t o, bit am);
      track_t next[$];
      track_t t;
      string why;
      string first_why;
      bit seen;
      outputs++;
      first_why = "";

      // tracks that already follow the stream
      foreach (tracks[i]) begin
        t = tracks[i];
        if (step(t, o, am, why)) begin
          next.push_back(t);
        end else if (first_why == "") begin
          first_why = why;
        end
      end

      // a realignment restarts after a marker, with the flag set
      if (armed && am) begin
        for (int m = stream.next_marker(floor_index); m < stream.generated; m += stream.spacing) begin
          if (!stream.expected_position(m)) begin
            continue;
          end
          t.pos         = m;
          t.last        = 0;
          t.last_valid  = 1'b0;
          t.from_marker = 1'b1;
          t.origin      = m;
          t.inserted    = inserted;
          t.deleted     = deleted;
          if (step(t, o, am, why)) begin
            next.push_back(t);
          end
        end
      end

      // Merge equal tracks. A restart track that only repeats a running one
      // is an ordinary marker strip, so the running one is kept and the
      // realignment is still awaited.
      tracks.delete();
      foreach (next[i]) begin
        seen = 1'b0;
        foreach (tracks[j]) begin
          if (tracks[j].pos == next[i].pos && tracks[j].last == next[i].last &&
              tracks[j].last_valid == next[i].last_valid) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          tracks.push_back(next[i]);
        end
      end

      if (tracks.size() == 0) begin
        if (first_why == "") begin
          first_why = armed ? "output matches no column after a marker (host_col_am must be 1 on the first column after a realignment)"
                            : "output before any alignment";
        end
        reason = first_why;
        return 1'b0;
      end

      if (tracks.size() == 1) begin
        if (tracks[0].inserted > inserted && last_flagged) begin
          flag_before_copy++;
        end
        if (am && tracks[0].deleted > deleted && stream.is_eligible(last_index - 1) &&
            !stream.expected_position(last_index - 1)) begin
          flag_after_delete++;
        end
        last_flagged = am;
        inserted = tracks[0].inserted;
        deleted  = tracks[0].deleted;
        if (armed && tracks[0].from_marker) begin
          armed     = 1'b0;
          adoptions++;
          origin    = tracks[0].origin;
          tracks[0].from_marker = 1'b0;
        end
      end
      return 1'b1;
    endfunction

  endclass

endpackage
