// Block aligner: finds the Gen2 block or Gen3 frame boundary and tags every slice with the
// unit (block, symbol or Gen3 parity gap) whose payload starts in it. The first stage flags
// every header and marker position, the second runs search and lock, and the third, a
// balance stage, works out unit kinds, Gen2 pairing, SLOS detection for the descrambler's
// reseed and the ordered-set bits that are sent in the clear.
module rtmr_block_aligner
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gen3,
  input  logic        realign,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        check_end,       // RS result of a frame, 4 cycles after its last slice in stage 2
  input  logic        check_bad,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_gen3,
  output logic [10:0] out_frame_pos,   // Gen3 frame bit of slice bit 0
  output logic        out_lock,        // lock of the unit current at slice bit 0
  output logic        unit_start,
  output logic [4:0]  unit_pos,
  output logic [1:0]  unit_kind,
  output logic        unit_lock,
  output logic        unit_sync,       // keystream restarted by an SLOS since lock
  output logic [3:0]  unit_sym,
  output logic [1:0]  head_before,     // Gen2 header bits just below unit_pos
  output logic [1:0]  head_total,      // Gen2 header bits in the slice
  output logic        gap_end,
  output logic        reseed,
  output logic [31:0] clear_mask,
  output logic [1:0]  parity_part,
  output logic [4:0]  parity_pos,
  output logic        parity_on,       // parity update of a locked or cut Gen3 frame

  output logic        locked,
  output logic        lock_lost
);

  localparam logic [1:0] SEARCH    = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] LOCK      = 2'd2;

  // Lowest set bit, as a tree so that the index settles in about ten gate levels
  function automatic logic [5:0] first_set(logic [31:0] vector);
    logic [31:0]      found;
    logic [31:0][4:0] index;
    for (int n = 0; n < 32; n++) begin
      found[n] = vector[n];
      index[n] = 5'(n);
    end
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        index[n] = found[2*n] ? index[2*n] : index[2*n+1];
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Highest set bit, the same tree with the upper half first
  function automatic logic [5:0] last_set(logic [31:0] vector);
    logic [31:0]      found;
    logic [31:0][4:0] index;
    for (int n = 0; n < 32; n++) begin
      found[n] = vector[n];
      index[n] = 5'(n);
    end
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        index[n] = found[2*n+1] ? index[2*n+1] : index[2*n];
        found[n] = found[2*n] | found[2*n+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [31:0] below(logic [5:0] limit);
    logic [31:0] mask;
    for (int n = 0; n < 32; n++)
      mask[n] = 6'(n) < limit;
    return mask;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Stage 1: header and marker flags

  logic        mode;
  logic        restart;

  assign restart = realign | (gen3 != mode);

  logic [2:0]  tail;
  logic [34:0] window;
  logic [31:0] marker_flag;
  logic [31:0] header_flag;

  assign window = {in_data, tail};

  // Repeating stretch. A run of SLOS of one content repeats every 132 bits and is sent in the
  // clear, so at a false position it would show a valid header in every block. Where the stream
  // repeats, a header counts only as part of an SLOS marker.
  logic [159:0] past;
  logic [191:0] stream;
  logic [2:0]   seen;
  logic [2:0]   seen_now;
  logic [7:0]   run;
  logic [7:0]   run_now;
  logic [31:0]  same;
  logic [31:0]  same_low;
  logic [31:0]  stretch;
  logic [31:0]  slos_two;
  logic [31:0]  slos_one;
  logic [31:0]  slos_mark;
  logic [5:0]   same_top;

  assign stream = {in_data, past};

  // Stream bit r of the slice (r from -160 to 31) is stream[160 + r]. An SLOS marker whose 1,0
  // header ends at bit e has its 0,1 header at e-67 and e-66 and its type byte from e-65.
  function automatic logic marker_at(logic [191:0] bits, int e);
    logic [7:0] type_byte;
    for (int i = 0; i < 8; i++)
      type_byte[i] = bits[e - 65 + i];
    return !bits[e - 67] && bits[e - 66] && type_byte == OS_SLOS && bits[e - 1] && !bits[e];
  endfunction

  always_comb begin
    logic all_low;
    seen_now = restart ? 3'd0 : seen;
    run_now = (seen_now == 3'd0) ? 8'd0 : run;
    all_low = 1'b1;
    for (int j = 0; j < 32; j++) begin
      same[j] = (stream[160 + j] == stream[28 + j]) & ((seen_now >= 3'd5) | ((seen_now == 3'd4) & (j >= 4)));
      all_low = all_low & same[j];
      same_low[j] = all_low;
      stretch[j] = same_low[j] & ({1'b0, run_now} + 9'(j) >= 9'd159);
      slos_two[j] = marker_at(stream, 160 + j);
      slos_one[j] = marker_at(stream, 94 + j);
      slos_mark[j] = slos_two[j] & stream[27 + j] & !stream[28 + j] & ((seen_now >= 3'd5) | ((seen_now == 3'd4) & (j >= 5)));
    end
    same_top = 6'd32;
    for (int j = 0; j < 32; j++)
      if (!same[j])
        same_top = 6'(31 - j);
  end

  // Flag j: a marker ends at bit j, or a valid header has its second bit at j
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      marker_flag[j] = window[j +: 4] == FRAME_MARKER;
      header_flag[j] = (window[j+2] ^ window[j+3]) & (!stretch[j] | (window[j+3] ? slos_one[j] : slos_two[j]));
    end
  end

  logic [31:0] s1_data;
  logic        s1_valid;
  logic [31:0] s1_marker;
  logic [31:0] s1_header;
  logic [31:0] s1_slos;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tail <= in_data[31:29];
      past <= stream[191:32];
    end
    s1_data <= in_data;
    s1_marker <= marker_flag;
    s1_header <= header_flag;
    s1_slos <= slos_mark;
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 3'd0;
      run <= 8'd0;
    end else if (in_valid) begin
      seen <= (seen_now == 3'd5) ? 3'd5 : seen_now + 3'd1;
      if (same_top == 6'd32)
        run <= (run_now >= 8'd128) ? 8'd160 : run_now + 8'd32;
      else
        run <= {2'b00, same_top};
    end else begin
      seen <= seen_now;
      run <= run_now;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Stage 2: search and lock

  logic [1:0]  state;
  logic [10:0] pos;
  logic [4:0]  good;
  logic [1:0]  bad;
  logic        confirmed;

  // Gen2 header at the candidate
  logic [6:0]  q;
  logic        head_here;
  logic [4:0]  head_bit;
  logic        head_ok;
  logic        head_second;
  logic [6:0]  q_keep;
  logic [6:0]  q_slip;
  logic        head_skip;

  assign q = pos[6:0];

  // A slip at a header that ends the slice moves its second bit into the next slice, where it
  // must not be checked again
  always_comb begin
    head_here = ((q <= 7'd1) | (q >= 7'd36)) & !head_skip;
    if (q == 7'd0)
      head_bit = 5'd1;
    else if (q == 7'd1)
      head_bit = 5'd0;
    else
      head_bit = 5'(7'd67 - q);
    head_ok = s1_header[head_bit];
    head_second = s1_data[head_bit];
    q_keep = (q >= 7'd34) ? q - 7'd34 : q + 7'd32;
    q_slip = (q >= 7'd35) ? q - 7'd35 : q + 7'd31;
  end

  // SLOS markers away from the candidate. The keystream restarts after every SLOS, so a run of
  // SLOS with any fixed units between them repeats, and a false position can pass every header
  // in it. In search the candidate moves to the last marker of a slice, unless that marker is its
  // own. The marker moved to, or one checked at the candidate, anchors it until it slips. A
  // repeated payload can complete a false marker up to 122 bits ahead of the real one, and no
  // marker follows a real SLOS that closely, so a marker 1 to 122 bits after the anchor still
  // moves the candidate.
  logic        anchored;
  logic [6:0]  anchor_reach;
  logic        own_mark;
  logic [31:0] near_anchor;
  logic [5:0]  jump_last;
  logic        jump_ok;
  logic        anchor_set;

  // A false marker of a repeating stream anchors as firmly as a real one. Its SLOS gives it away:
  // read as a ring, its 132 bits hold the 12 marker bits a second time, which a real SLOS never
  // does. We check the anchoring marker's ring in the three slices after its own, one slice late
  // from the history, and drop the anchor if the marker bits turn up anywhere else. At a distance
  // d after the marker's end, a second marker shows as a whole one (d = 1 to 64), as one whose
  // 1,0 header wrapped to the ring's start (d = 8 to 64), or, at d = 64 alone, as one whose type
  // byte wrapped after its first six bits. No other wrapped position can match.
  logic [1:0]  ring_phase;
  logic [4:0]  ring_bit;
  logic [31:0] ring_whole;
  logic [31:0] ring_wrapped;
  logic [31:0] ring_split;
  logic [31:0] ring_first;
  logic [31:0] ring_middle;
  logic [31:0] ring_last;
  logic        ring_bad;

  // Bit j of the slice before s1's is stream[96 + j]. The 0,1 header with the type byte's first
  // six bits, from stream bit 87 on, serves both wrapped forms.
  logic [33:0] ring_type;

  always_comb begin
    for (int p = 0; p < 34; p++) begin
      logic [7:0] early;
      for (int i = 0; i < 8; i++)
        early[i] = stream[87 + p + i];
      ring_type[p] = early == {OS_SLOS[5:0], 2'b10};
    end
    for (int j = 0; j < 32; j++) begin
      ring_whole[j] = marker_at(stream, 96 + j);
      ring_wrapped[j] = ring_type[j] && !stream[95 + j] && stream[96 + j] && stream[21 + j] && !stream[22 + j];
      ring_split[j] = ring_type[j + 2] && stream[23 + j] && !stream[24 + j];
    end
    ring_first = ~below(6'(ring_bit) + 6'd1) & ring_whole | ~below(6'(ring_bit) + 6'd8) & ring_wrapped;
    ring_middle = ring_whole | ~below((ring_bit >= 5'd24) ? 6'(ring_bit) - 6'd24 : 6'd0) & ring_wrapped;
    ring_last = below(6'(ring_bit) + 6'd1) & (ring_whole | ring_wrapped);
    case (ring_phase)
      2'd1:    ring_bad = |ring_first;
      2'd2:    ring_bad = |ring_middle;
      2'd3:    ring_bad = |ring_last | ring_split[ring_bit];
      default: ring_bad = 1'b0;
    endcase
    ring_bad = ring_bad & s1_valid & anchored;
  end

  // Slice bits below anchor_reach lie 1 to 122 bits after the anchoring marker, which is always
  // in an earlier slice
  always_comb begin
    own_mark = head_here & s1_slos[head_bit];
    near_anchor = below(anchor_reach[5:0]) | {32{anchor_reach[6]}};
    jump_last = last_set(s1_slos);
    jump_ok = jump_last[5] & !(head_here & (jump_last[4:0] == head_bit))
            & (!anchored | ring_bad | own_mark | (|(s1_slos & near_anchor)));
  end

  // Gen3 marker at the candidate, and the next candidate when it is missed
  logic        mark_here;
  logic [4:0]  mark_bit;
  logic        mark_hit;
  logic [31:0] mark_later;
  logic [5:0]  first_any;
  logic [5:0]  first_later;
  logic [10:0] f_keep;

  always_comb begin
    mark_here = (pos <= 11'd15) | (pos >= 11'd1568);
    mark_bit = {pos >= 11'd1568, ~pos[3:0]};
    mark_hit = s1_marker[mark_bit];
    mark_later = s1_marker & ~below({1'b0, mark_bit} + 6'd1);
    first_any = first_set(s1_marker);
    first_later = first_set(mark_later);
    f_keep = (pos >= 11'd1552) ? pos - 11'd1552 : pos + 11'd32;
  end

  logic [1:0]  next_state;
  logic [10:0] next_pos;
  logic [4:0]  next_good;
  logic [1:0]  next_bad;
  logic        check;
  logic        check_ok;
  logic        lost;
  logic        slip;
  logic        jump;
  logic        research;

  always_comb begin
    next_state = state;
    next_pos = pos;
    next_good = good;
    next_bad = bad;
    check = 1'b0;
    check_ok = 1'b0;
    lost = 1'b0;
    slip = 1'b0;
    jump = 1'b0;
    research = 1'b0;
    if (s1_valid) begin
      if (!mode) begin
        check = head_here;
        check_ok = head_ok;
        if (head_here) begin
          if (state == LOCK) begin
            if (head_ok) begin
              next_bad = 2'd0;
            end else if (bad == 2'd3) begin
              next_state = SEARCH;
              next_good = 5'd0;
              next_bad = 2'd0;
              slip = 1'b1;
              lost = 1'b1;
            end else begin
              next_bad = bad + 2'd1;
            end
          end else begin
            if (!head_ok) begin
              next_good = 5'd0;
              slip = 1'b1;
            end else if (good == 5'd31) begin
              next_state = LOCK;
              next_good = 5'd0;
              next_bad = 2'd0;
            end else begin
              next_good = good + 5'd1;
            end
          end
        end
        next_pos = {4'd0, slip ? q_slip : q_keep};
        // The next header checked is the one after the marker's 1,0 header
        jump = (state == SEARCH) & (next_state == SEARCH) & jump_ok;
        if (jump) begin
          next_good = 5'd0;
          slip = 1'b0;
          next_pos = {4'd0, 7'd33 - {2'd0, jump_last[4:0]}};
        end
      end else begin
        check = mark_here & (state != SEARCH);
        check_ok = mark_hit;
        next_pos = f_keep;
        if (state == SEARCH) begin
          if (first_any[5]) begin
            next_state = CANDIDATE;
            next_good = 5'd1;
            next_pos = {5'd0, ~first_any[4], first_any[4], ~first_any[3:0]};
          end
        end else if (mark_here) begin
          if (mark_hit) begin
            next_bad = 2'd0;
            if (state == CANDIDATE) begin
              if (good != 5'd3)
                next_good = good + 5'd1;
              else if (confirmed)
                next_state = LOCK;
              else
                research = 1'b1;
            end
          end else if (state == CANDIDATE) begin
            research = 1'b1;
          end else if (bad == 2'd3) begin
            research = 1'b1;
            lost = 1'b1;
          end else begin
            next_bad = bad + 2'd1;
          end
        end
        // A miss sends the search on from the bit after the missed marker's first bit
        if (research) begin
          next_bad = 2'd0;
          if (first_later[5]) begin
            next_state = CANDIDATE;
            next_good = 5'd1;
            next_pos = {5'd0, ~first_later[4], first_later[4], ~first_later[3:0]};
          end else begin
            next_state = SEARCH;
          end
        end
      end
    end
    if (restart) begin
      next_state = SEARCH;
      next_pos = 11'd0;
      next_good = 5'd0;
      next_bad = 2'd0;
    end
  end

  assign anchor_set = jump | (s1_valid & !mode & own_mark);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b0;
      state <= SEARCH;
      pos <= 11'd0;
      good <= 5'd0;
      bad <= 2'd0;
      head_skip <= 1'b0;
      anchored <= 1'b0;
      anchor_reach <= 7'd0;
      ring_phase <= 2'd0;
      ring_bit <= 5'd0;
      lock_lost <= 1'b0;
    end else begin
      if (restart)
        anchored <= 1'b0;
      else if (anchor_set)
        anchored <= 1'b1;
      else if (slip || ring_bad)
        anchored <= 1'b0;
      if (restart)
        ring_phase <= 2'd0;
      else if (anchor_set)
        ring_phase <= 2'd1;
      else if (s1_valid && ring_phase != 2'd0)
        ring_phase <= ring_phase + 2'd1;
      if (anchor_set)
        ring_bit <= jump ? jump_last[4:0] : head_bit;
      // A marker at bit b leaves bits up to b + 90 of the next slice in the window
      if (anchor_set)
        anchor_reach <= 7'd91 + 7'(jump ? jump_last[4:0] : head_bit);
      else if (s1_valid)
        anchor_reach <= (anchor_reach > 7'd32) ? anchor_reach - 7'd32 : 7'd0;
      if (s1_valid || restart)
        head_skip <= slip & (q == 7'd36) & !restart;
      mode <= gen3;
      state <= next_state;
      pos <= next_pos;
      good <= next_good;
      bad <= next_bad;
      lock_lost <= lost & !restart;
    end
  end

  // RS check of the candidate's second frame. The token leaves with the frame's last slice and
  // meets the syndrome result 4 cycles later. Everything clears a cycle after the candidate
  // changes, which is safe because the new candidate is far from a frame end and a lock.
  logic [1:0]  frame_ends;
  logic [3:0]  check_line;
  logic        candidate_end;
  logic        researched;
  logic        drop;

  assign candidate_end = s1_valid & mode & (state == CANDIDATE) & (pos >= 11'd1552);
  assign drop = restart | researched | (state != CANDIDATE);

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      frame_ends <= 2'd0;
      check_line <= 4'd0;
      confirmed <= 1'b0;
    end else begin
      if (candidate_end && frame_ends != 2'd2)
        frame_ends <= frame_ends + 2'd1;
      check_line <= {check_line[2:0], candidate_end & (frame_ends == 2'd1)};
      if (check_line[3] && check_end && !check_bad)
        confirmed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      researched <= 1'b0;
    else
      researched <= research;
  end

  // A restart that cuts a locked Gen3 frame leaves the frame's parity update running on the old
  // framing up to the slice with its last parity bit
  logic        cut_frame;
  logic [10:0] cut_pos;
  logic        cut_start;
  logic [10:0] parity_base;

  assign cut_start = restart & (state == LOCK) & mode;
  assign parity_base = cut_frame ? cut_pos : pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_frame <= 1'b0;
    end else if (cut_start) begin
      cut_frame <= !(s1_valid && pos >= 11'd1552);
      cut_pos <= s1_valid ? pos + 11'd32 : pos;
    end else if (s1_valid && cut_frame) begin
      cut_frame <= cut_pos < 11'd1552;
      cut_pos <= cut_pos + 11'd32;
    end
  end

  assign locked = state == LOCK;

  // Unit positions in the slice, decoded from the candidate position
  logic        start_here;
  logic [4:0]  start_pos;
  logic [3:0]  start_sym;
  logic [1:0]  head_low;
  logic [1:0]  head_all;
  logic        types_here;
  logic [4:0]  types_end;
  logic [1:0]  part;
  logic [6:0]  symbol_offset;

  always_comb begin
    start_here = 1'b0;
    start_pos = 5'd0;
    start_sym = 4'd0;
    head_low = 2'd0;
    head_all = 2'd0;
    types_here = 1'b0;
    types_end = 5'd0;
    part = 2'd0;
    symbol_offset = 7'(11'd16 - pos);
    if (!mode) begin
      if (q == 7'd0) begin
        start_here = 1'b1;
        start_pos = 5'd2;
        head_low = 2'd2;
        head_all = 2'd2;
      end else if (q == 7'd1) begin
        start_here = 1'b1;
        start_pos = 5'd1;
        head_low = 2'd1;
        head_all = 2'd1;
      end else if (q == 7'd2) begin
        start_here = 1'b1;
      end else if (q == 7'd35) begin
        head_all = 2'd1;
      end else if (q == 7'd36) begin
        head_all = 2'd2;
      end else if (q >= 7'd37) begin
        start_here = 1'b1;
        start_pos = 5'(7'd68 - q);
        head_low = 2'd2;
        head_all = 2'd2;
      end
    end else begin
      if (pos >= 11'd1569) begin
        start_here = 1'b1;
        start_pos = 5'(11'd1600 - pos);
      end else if (pos <= 11'd1552) begin
        start_here = symbol_offset < 7'd32;
        start_pos = symbol_offset[4:0];
        start_sym = 4'((pos + 11'd15) >> 7);
      end
      if (pos <= 11'd11) begin
        types_here = 1'b1;
        types_end = 5'(11'd11 - pos);
      end else if (pos >= 11'd1564) begin
        types_here = 1'b1;
        types_end = 5'(11'd1595 - pos);
      end
    end
    if (mode || cut_frame) begin
      if (parity_base >= 11'd1521 && parity_base <= 11'd1552)
        part = 2'd1;
      else if (parity_base >= 11'd1553)
        part = 2'd2;
    end
  end

  logic [31:0] s2_data;
  logic        s2_valid;
  logic        s2_gen3;
  logic [10:0] s2_pos;
  logic        s2_lock_in;
  logic        s2_lock_out;
  logic        s2_check;
  logic        s2_check_ok;
  logic        s2_second;
  logic        s2_start;
  logic [4:0]  s2_start_pos;
  logic [3:0]  s2_sym;
  logic [1:0]  s2_head_low;
  logic [1:0]  s2_head_all;
  logic        s2_types_here;
  logic [4:0]  s2_types_end;
  logic [1:0]  s2_part;
  logic [4:0]  s2_parity_pos;
  logic        s2_parity_cut;

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_gen3 <= mode;
    s2_pos <= pos;
    s2_lock_in <= (state == LOCK) & !restart;
    s2_lock_out <= (next_state == LOCK) & !restart;
    s2_check <= check;
    s2_check_ok <= check_ok;
    s2_second <= head_second;
    s2_start <= start_here;
    s2_start_pos <= start_pos;
    s2_sym <= start_sym;
    s2_head_low <= head_low;
    s2_head_all <= head_all;
    s2_types_here <= types_here;
    s2_types_end <= types_end;
    s2_part <= part;
    s2_parity_pos <= 5'(11'd16 - parity_base);
    s2_parity_cut <= cut_frame | cut_start;
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // ---------------------------------------------------------------------------------------
  // Stage 3: unit kinds, pairing, type bits, SLOS and clear bits

  logic [11:0] history;
  logic [11:0] type_bits;
  logic        pend_ok;
  logic        pend_second;
  logic [1:0]  cur_kind;
  logic        cur_lock;
  logic        in_slos;
  logic        synced;
  logic        restart_seen;
  logic        byte_pend;
  logic [2:0]  byte_pend_end;

  logic [43:0] wide;
  logic [11:0] types_read;
  logic [11:0] types_now;
  logic        hdr_ok;
  logic        hdr_second;
  logic [1:0]  kind;
  logic        new_os;
  logic        lock_before;
  logic        region_end;
  logic [4:0]  byte_end;
  logic        byte_here;
  logic        byte_check;
  logic [7:0]  byte_value;
  logic        slos_hit;
  logic        synced_now;
  logic [31:0] clear;
  logic [5:0]  start_pos_ext;

  assign wide = {s2_data, history};
  assign types_read = 12'(wide >> ({1'b0, s2_types_end} + 6'd1));
  assign start_pos_ext = {1'b0, s2_start_pos};

  always_comb begin
    types_now = (s2_gen3 && s2_types_here) ? types_read : type_bits;

    hdr_ok = s2_check ? s2_check_ok : pend_ok;
    hdr_second = s2_check ? s2_second : pend_second;

    // Unit kind
    if (s2_gen3) begin
      if (s2_sym >= 4'(GEN3_SYMBOLS))
        kind = UNIT_NONE;
      else if (types_now[s2_sym])
        kind = UNIT_OS;
      else
        kind = UNIT_DATA;
    end else begin
      if (!hdr_ok)
        kind = UNIT_NONE;
      else if (hdr_second)
        kind = UNIT_OS;
      else if (cur_kind == UNIT_OS)
        kind = UNIT_OS2;
      else
        kind = UNIT_DATA;
    end

    new_os = s2_start & (kind == UNIT_OS);
    lock_before = cur_lock & s2_lock_in;
    region_end = s2_start & (kind != UNIT_OS2);

    // Synchronised from the unit that an SLOS reseeds until unlocked. An SLOS that ends as the
    // lock starts does not count, because the lock reseeds the same unit.
    if (s2_start)
      synced_now = s2_lock_out & lock_before & (synced | (in_slos & (kind != UNIT_OS2)));
    else
      synced_now = s2_lock_out & synced;

    // Type byte of a new ordered set, which may end in the next slice
    byte_here = new_os & (s2_start_pos <= 5'd24);
    byte_check = byte_here | byte_pend;
    byte_end = byte_pend ? {2'd0, byte_pend_end} : s2_start_pos + 5'd7;
    byte_value = 8'(wide[43:4] >> ({1'b0, byte_end} + 6'd1));
    slos_hit = byte_check & (byte_value == OS_SLOS);

    // Type bytes and SLOS contents go through the descrambler untouched
    clear = 32'd0;
    if (new_os)
      clear = clear | (~below(start_pos_ext) & below(start_pos_ext + 6'd8));
    if (byte_pend)
      clear = clear | below({3'd0, byte_pend_end} + 6'd1);
    if (in_slos)
      clear = clear | (region_end ? below(start_pos_ext) : 32'hFFFF_FFFF);
    if (slos_hit)
      clear = clear | ~below({1'b0, byte_end} + 6'd1);
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      history <= s2_data[31:20];
      if (s2_gen3 && s2_types_here)
        type_bits <= types_read;
      if (s2_check) begin
        pend_ok <= s2_check_ok;
        pend_second <= s2_second;
      end
      byte_pend_end <= 3'(s2_start_pos - 5'd25);
    end
  end

  always_ff @(posedge clk)
    restart_seen <= restart;

  always_ff @(posedge clk) begin
    if (!rst_n)
      synced <= 1'b0;
    else
      synced <= s2_valid ? synced_now : synced & s2_lock_out;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_kind <= UNIT_NONE;
      cur_lock <= 1'b0;
      in_slos <= 1'b0;
      byte_pend <= 1'b0;
    end else if (s2_valid) begin
      if (s2_start) begin
        cur_kind <= kind;
        cur_lock <= s2_lock_out;
      end else begin
        cur_lock <= cur_lock & s2_lock_out;
      end
      if (slos_hit)
        in_slos <= 1'b1;
      else if (region_end)
        in_slos <= 1'b0;
      byte_pend <= new_os & (s2_start_pos >= 5'd25);
    end
    // The first block after a retrain or mode change pairs as if it followed a data block
    if (restart_seen)
      cur_kind <= UNIT_NONE;
  end

  // Descriptor
  always_ff @(posedge clk) begin
    out_data <= s2_data;
    out_gen3 <= s2_gen3;
    out_frame_pos <= s2_pos;
    out_lock <= lock_before;
    unit_pos <= s2_start_pos;
    unit_kind <= kind;
    unit_lock <= s2_lock_out;
    unit_sync <= synced_now;
    unit_sym <= s2_sym;
    head_before <= s2_head_low;
    head_total <= s2_head_all;
    clear_mask <= clear;
    parity_part <= s2_part;
    parity_pos <= s2_parity_pos;
    parity_on <= s2_parity_cut | (lock_before & s2_gen3);
    if (!rst_n) begin
      out_valid <= 1'b0;
      unit_start <= 1'b0;
      gap_end <= 1'b0;
      reseed <= 1'b0;
    end else begin
      out_valid <= s2_valid;
      unit_start <= s2_valid & s2_start;
      gap_end <= s2_valid & s2_start & s2_gen3 & (s2_sym == 4'd0);
      reseed <= s2_valid & s2_start & ((s2_lock_out & !lock_before) | (in_slos & (kind != UNIT_OS2)));
    end
  end

endmodule
