// SB_COUNT e: framing_errors in bits 15:0, frames_dropped in bits 31:16. Both counts stop at 0xFFFF. A
// write clears framing_errors when strobe 0 or 1 is set and frames_dropped when strobe 2 or 3 is set,
// whatever the data, and is answered OKAY. A clear and an event of the same count in one clk_quarter cycle
// leave 1. Events between a read and the following clear are in neither value.
// Included inside the sequences class; each task is called from an existing test. Expected counts come
// from the reference model (rtmr_sb_receiver in rtmr_model_pkg), which every character sent on sbrx and
// every OKAY write reaches (rtmr_tb_infra.svh).

  task automatic sb_count_expect(int e, string what);
    read_expect(addr_sb_count(e), sb_rx_model[e].value(), $sformatf("SB_COUNT %0d %s", e, what));
  endtask

  // Bit time 8, the shortest, on both sides of the line
  task automatic sb_fast_line(int e);
    sb_div[e] = 8;
    reg_write(addr_sb_div(e), 8);
  endtask

  function automatic bit sb_inside_frame(int e);
    return sb_rx_model[e].state == SB_IN || sb_rx_model[e].state == SB_IN_DLE;
  endfunction

  // One framing error: a DLE STX inside a frame, after opening one if the line is outside a frame.
  // The line is left inside a frame.
  task automatic sb_make_framing_error(int e);
    if (!sb_inside_frame(e)) begin
      sb_send_byte(e, 8'hFE);
      sb_send_byte(e, 8'h40);
    end
    sb_send_byte(e, 8'hFE);
    sb_send_byte(e, 8'h40);
  endtask

  // One dropped frame, after a kept frame of one byte if the receive area is free. A DLE STX sent
  // inside a frame also counts a framing error, which the model knows.
  task automatic sb_make_drop(int e);
    sb_frame_t frame;
    if (!sb_rx_model[e].full) begin
      frame = sb_random_frame(1, 1'b0);
      frame.data[0] = 8'h3C;
      sb_send_frame(e, frame);
    end
    frame = sb_random_frame(1, 1'b0);
    frame.data[0] = 8'hC3;
    sb_send_frame(e, frame);
  endtask

  function automatic logic [31:0] sb_cleared(logic [31:0] value, logic [3:0] strobe);
    if (strobe[0] || strobe[1])
      value[15:0] = '0;
    if (strobe[2] || strobe[3])
      value[31:16] = '0;
    return value;
  endfunction

  // Both counts above 0, and read
  task automatic sb_fill_both(int e);
    if (sb_rx_model[e].frames_dropped == 0)
      sb_make_drop(e);
    if (sb_rx_model[e].framing_errors == 0)
      sb_make_framing_error(e);
    wait_cycles(40);
    sb_count_expect(e, "with both counts above 0");
  endtask

  // Each strobe pattern clears its half and leaves the other, whatever the data
  task automatic sb_count_strobes(int e, logic [3:0] patterns [$]);
    logic [31:0] prior;
    logic [31:0] data;
    logic [1:0] resp;
    foreach (patterns[i]) begin
      sb_fill_both(e);
      prior = sb_rx_model[e].value();
      if (prior[15:0] == 0 || prior[31:16] == 0)
        fail($sformatf("SB_COUNT %0d strobe test: model %h has an empty half before the clear", e, prior));
      case (i % 3)
        0: data = 32'hFFFF_FFFF;
        1: data = 32'h0000_0000;
        default: data = 32'(bench_random());
      endcase
      axi_write(addr_sb_count(e), data, patterns[i], resp);
      if (resp !== RESP_OKAY)
        fail($sformatf("SB_COUNT %0d write of %h with strobes %b answered %0d, want OKAY", e, data, patterns[i], resp));
      if (sb_rx_model[e].value() !== sb_cleared(prior, patterns[i]))
        fail($sformatf("SB_COUNT %0d model after strobes %b: %h, want %h", e, patterns[i], sb_rx_model[e].value(),
                       sb_cleared(prior, patterns[i])));
      read_expect(addr_sb_count(e), sb_cleared(prior, patterns[i]),
                  $sformatf("SB_COUNT %0d from %h after a write of %h with strobes %b", e, prior, data, patterns[i]));
    end
  endtask

  // Reads while framing errors arrive: each read lies between the errors whose character had ended
  // 64 cycles before the read's address went out and those whose stop bit had begun by its answer,
  // and never goes down. frames_dropped does not move.
  task automatic sb_count_reads_while_counting(int e, int count);
    bit sending;
    int reads;
    int base;
    int from_index;
    logic [31:0] last;
    sending = 1'b1;
    reads = 0;
    base = int'(sb_rx_model[e].framing_errors);
    from_index = sb_error_by[e].size();
    last = sb_rx_model[e].value();
    fork
      begin
        for (int i = 0; i < count; i++)
          sb_make_framing_error(e);
        wait_cycles(64);
        sending = 1'b0;
      end
      while (sending) begin
        logic [31:0] data;
        logic [1:0] resp;
        longint issued;
        longint answered;
        int low;
        int high;
        axi_read(addr_sb_count(e), data, resp);
        issued = axi_ar_rise_cycle;
        answered = cycle;
        reads++;
        low = base;
        high = base;
        for (int i = from_index; i < sb_error_by[e].size(); i++) begin
          if (sb_error_by[e][i] + 64 <= issued)
            low++;
          if (sb_error_from[e][i] <= answered)
            high++;
        end
        if (resp !== RESP_OKAY)
          fail($sformatf("SB_COUNT %0d read while counting answered %0d", e, resp));
        else if (int'(data[15:0]) < low || int'(data[15:0]) > high)
          fail($sformatf("SB_COUNT %0d read while counting (sent at %0d, answered at %0d): framing_errors %0d, want %0d to %0d",
                         e, issued, answered, data[15:0], low, high));
        else if (data[15:0] < last[15:0])
          fail($sformatf("SB_COUNT %0d read while counting went down from %0d to %0d", e, last[15:0], data[15:0]));
        if (resp === RESP_OKAY && data[31:16] !== sb_rx_model[e].frames_dropped)
          fail($sformatf("SB_COUNT %0d read while counting: frames_dropped %0d, want %0d", e, data[31:16],
                         sb_rx_model[e].frames_dropped));
        if (resp === RESP_OKAY)
          last = data;
      end
    join
    if (reads < 2 * count)
      fail($sformatf("SB_COUNT %0d: only %0d reads during %0d framing errors", e, reads, count));
    sb_count_expect(e, $sformatf("after %0d framing errors read while counting", count));
    note($sformatf("SB_COUNT %0d: %0d reads while %0d framing errors arrived", e, reads, count));
  endtask

  // Called at the end of test_sideband: the counts of everything the sideband sequences sent, then
  // clears of each strobe half on engines 0 to 2 while engine 3 is read while counting
  // The watchdog of the run that calls these checks, moved on by their own length
  function automatic void sb_count_watchdog(int length);
    if (watchdog_cycles < cycle + length)
      watchdog_cycles = cycle + length;
  endfunction

  task automatic sb_count_sideband();
    sb_count_watchdog(40000);
    for (int e = 0; e < 4; e++)
      sb_count_expect(e, "after the sideband sequences, against the model");
    for (int e = 0; e < 4; e++)
      sb_fast_line(e);
    fork
      sb_count_strobes(0, '{4'b0001, 4'b0010, 4'b0100});
      sb_count_strobes(1, '{4'b1000, 4'b0011, 4'b1100});
      sb_count_strobes(2, '{4'b1111, 4'b0000, 4'b0101, 4'b1010});
      sb_count_reads_while_counting(3, 6);
    join
    for (int e = 0; e < 4; e++)
      sb_count_expect(e, "at the end of the sideband run");
  endtask

  //------------------------------------------------------------------------------------------------------
  // A clear meeting a framing error. The bench cannot see the engine's cycle, so it finds it from the ports.
  // Each point sends DLE and then STX inside an open frame, so that the STX counts one framing error, with
  // the first character starting at clk_phase_north 0; t0 is the start of the STX. An access to SB_COUNT
  // starts at t0 + offset, and its start (the cycle its valid rose) is taken relative to t0.
  //
  // Reads: a read started at s returns N before the event and N + 1 after it. R is the first start that
  // returns N + 1.
  // Writes (strobe 0 only): a write started at s leaves framing_errors at 1 if its clear reached the engine
  // before the event or in the event's clk_quarter cycle ("clear then +1 if an event met it"), and at 0 if
  // it reached the engine after the event (the event is in neither value). W is the first start that
  // leaves 0. frames_dropped does not move.
  //
  // Where W must lie, which the interface does not say: a read and a write of SB_COUNT cross into
  // clk_quarter on the same toggle handshake (rtmr_regfile.sv), so for one start they reach the engine in
  // the same clk_quarter cycle q. The read data is registered at the edge that starts q, from SB_COUNT as
  // it stood before that edge; an event of cycle c is in SB_COUNT from the end of c, so the read holds the
  // events of cycles up to q - 2. The write's clear acts at the end of q and keeps an event of q. Hence a
  // write started at s clears an event of cycle c exactly when a read started one clk_quarter cycle
  // later, at s + 4, returns it: W = R - 4. A clear that lost an event meeting it gives W = R - 8, and one
  // that lost the clear leaves 2. This relation comes from the structure of the crossing, not from the
  // counter's RTL; a change to the register file's read path would move it.
  realtime sb_meet_t0;

  // Cycles from the start of the STX to a valid's rise
  function automatic longint sb_meet_offset(realtime rise);
    return longint'((rise - sb_meet_t0) / period_ns);
  endfunction

  // Sends DLE and STX from clk_phase_north 0; the access starts offset cycles after the STX does
  task automatic sb_meet_point(int e, int offset, bit write_access, output longint start, output logic [31:0] during,
                               output logic [1:0] resp);
    while (clk_phase_north != 2'd0)
      @(negedge clk_core);
    sb_send_byte(e, 8'hFE);
    sb_meet_t0 = $realtime;
    fork
      sb_send_byte(e, 8'h40);
      begin
        wait_cycles(offset);
        if (write_access) begin
          axi_write(addr_sb_count(e), 32'hFFFF_FFFF, 4'b0001, resp);
          start = sb_meet_offset(axi_aw_rise_time);
          during = 'x;
        end else begin
          axi_read(addr_sb_count(e), during, resp);
          start = sb_meet_offset(axi_ar_rise_time);
        end
      end
    join
    wait_cycles(32);
  endtask

  task automatic sb_count_meet_sweep(int e);
    logic [31:0] data;
    logic [1:0] resp;
    longint start;
    logic [15:0] dropped;
    int r_low;
    int r_high;
    int read_first;
    int write_first;
    int meet_points;
    bit seen;
    // starts and outcomes of the sweeps
    longint read_start [$];
    bit read_new [$];
    longint write_start [$];
    bit write_kept [$];

    sb_count_watchdog(60000);
    sb_fast_line(e);
    if (!sb_inside_frame(e)) begin
      sb_send_byte(e, 8'hFE);
      sb_send_byte(e, 8'h40);
    end
    dropped = sb_rx_model[e].frames_dropped;
    sb_count_expect(e, "before the sweep");

    // Coarse: reads one after another during one STX, twice with their starts shifted by half their
    // spacing, give the span of starts that holds R
    r_low = -1;
    r_high = 1 << 30;
    for (int pass = 0; pass < 2; pass++) begin
      logic [15:0] n;
      bit sending;
      bit found;
      while (clk_phase_north != 2'd0)
        @(negedge clk_core);
      sb_send_byte(e, 8'hFE);
      sb_meet_t0 = $realtime;
      n = sb_rx_model[e].framing_errors;
      sending = 1'b1;
      found = 1'b0;
      fork
        begin
          sb_send_byte(e, 8'h40);
          sending = 1'b0;
        end
        begin
          wait_cycles(4 * 8 * 6 + 10 * pass);
          while (!found && sending) begin
            axi_read(addr_sb_count(e), data, resp);
            start = sb_meet_offset(axi_ar_rise_time);
            if (resp !== RESP_OKAY || (data[15:0] !== n && data[15:0] !== 16'(n + 1)))
              fail($sformatf("SB_COUNT %0d read %h (%0d) during a framing error, want framing_errors %0d or %0d",
                             e, data, resp, n, n + 1));
            found = data[15:0] === 16'(n + 1);
            if (found && start < r_high)
              r_high = int'(start);
            else if (!found && start > r_low)
              r_low = int'(start);
            note($sformatf("SB_COUNT %0d coarse read started at %0d returned %h", e, start, data));
          end
        end
      join
      wait_cycles(32);
      sb_count_expect(e, "after the coarse reads");
    end
    if (r_low < 0 || r_high == 1 << 30 || r_high <= r_low) begin
      fail($sformatf("SB_COUNT %0d: reads during the STX did not see the framing error arrive (%0d, %0d)", e, r_low, r_high));
      return;
    end

    // Fine: every start from before r_low to after r_high, reads first
    for (int offset = r_low - 4; offset <= r_high; offset += 2) begin
      logic [15:0] n;
      n = sb_rx_model[e].framing_errors;
      sb_meet_point(e, offset, 1'b0, start, data, resp);
      if (resp !== RESP_OKAY || (data[15:0] !== n && data[15:0] !== 16'(n + 1)) || data[31:16] !== dropped)
        fail($sformatf("SB_COUNT %0d read started %0d cycles into a framing error's STX: %h (%0d), want framing_errors %0d or %0d, frames_dropped %0d",
                       e, start, data, resp, n, n + 1, dropped));
      read_start.push_back(start);
      read_new.push_back(data[15:0] === 16'(n + 1));
      note($sformatf("SB_COUNT %0d sweep: read started at %0d returned %h, framing_errors before %0d", e, start, data, n));
      sb_count_expect(e, $sformatf("after a read started %0d cycles into the STX", start));
    end
    for (int offset = r_low - 12; offset <= r_high - 2; offset += 2) begin
      sb_meet_point(e, offset, 1'b1, start, data, resp);
      reg_read(addr_sb_count(e), data);
      if (resp !== RESP_OKAY)
        fail($sformatf("SB_COUNT %0d write started %0d cycles into a framing error's STX answered %0d", e, start, resp));
      if (data[31:16] !== dropped)
        fail($sformatf("SB_COUNT %0d write of strobe 0 started %0d cycles into the STX: frames_dropped %0d, want %0d",
                       e, start, data[31:16], dropped));
      if (data[15:0] !== 16'd0 && data[15:0] !== 16'd1)
        fail($sformatf("SB_COUNT %0d write of strobe 0 started %0d cycles into the STX: framing_errors %0d, want 1 (clear before or meeting the error) or 0 (clear after it)",
                       e, start, data[15:0]));
      write_start.push_back(start);
      write_kept.push_back(data[15:0] === 16'd1);
      note($sformatf("SB_COUNT %0d sweep: write started at %0d left %h", e, start, data));
      // The sweep decides on which side of the error the clear fell; the model follows
      sb_rx_model[e].framing_errors = data[15:0];
    end

    // Starts two cycles apart with no gap, one outcome then the other, once
    read_first = -1000;
    seen = 1'b0;
    foreach (read_start[i]) begin
      if (i > 0 && read_start[i] != read_start[i - 1] + 2)
        fail($sformatf("SB_COUNT %0d sweep: read starts %0d and %0d are not two cycles apart", e, read_start[i - 1], read_start[i]));
      if (read_new[i] && !seen)
        read_first = int'(read_start[i]);
      if (!read_new[i] && seen)
        fail($sformatf("SB_COUNT %0d sweep: a read started at %0d missed a framing error that an earlier read returned", e, read_start[i]));
      seen = seen || read_new[i];
    end
    write_first = -1000;
    seen = 1'b0;
    meet_points = 0;
    foreach (write_start[i]) begin
      if (i > 0 && write_start[i] != write_start[i - 1] + 2)
        fail($sformatf("SB_COUNT %0d sweep: write starts %0d and %0d are not two cycles apart", e, write_start[i - 1], write_start[i]));
      if (!write_kept[i] && !seen)
        write_first = int'(write_start[i]);
      if (write_kept[i] && seen)
        fail($sformatf("SB_COUNT %0d sweep: a write started at %0d kept a framing error that an earlier write cleared", e, write_start[i]));
      seen = seen || !write_kept[i];
    end
    if (read_first == -1000 || read_new[0])
      fail($sformatf("SB_COUNT %0d sweep: the reads from %0d to %0d do not span the framing error's arrival", e,
                     read_start[0], read_start[read_start.size() - 1]));
    else if (write_first == -1000 || !write_kept[0])
      fail($sformatf("SB_COUNT %0d sweep: the writes from %0d to %0d do not span the framing error", e,
                     write_start[0], write_start[write_start.size() - 1]));
    else begin
      foreach (write_start[i])
        if (write_start[i] >= write_first - 4 && write_start[i] < write_first)
          meet_points++;
      if (write_first != read_first - 4)
        fail($sformatf("SB_COUNT %0d: a write started at %0d was the first to clear a framing error that a read first returned when started at %0d; want the write one clk_quarter cycle earlier (%0d). %s",
                       e, write_first, read_first, read_first - 4,
                       write_first < read_first - 4 ? "The error that met the clear was lost." : "The clear came late."));
      if (meet_points != 2)
        fail($sformatf("SB_COUNT %0d sweep: %0d write starts met the framing error, want 2", e, meet_points));
      $display("SB_COUNT %0d clear meeting a framing error: reads first return it from start %0d, writes first clear it from start %0d; writes started at %0d and %0d met it and left 1",
               e, read_first, write_first, write_first - 4, write_first - 2);
    end
    sb_count_expect(e, "after the sweep");
  endtask

  //------------------------------------------------------------------------------------------------------
  // Writes of SB_COUNT across each reset alone and in the first cycle after it (interface, Resets during an
  // access). rst_half_n does not reset the sideband units: an access with a beat inside the slave is
  // answered SLVERR, and a write that had crossed into clk_quarter stays made, so the strobed half is
  // cleared or unchanged and the other half is unchanged. The readies are low while rst_half_n is held,
  // so a write started inside it is taken after it and made. rst_quarter_n: SLVERR, and the engine's
  // registers take their reset values (0). A write in the first cycle after either reset is answered;
  // after rst_half_n it is OKAY (the handshake's reset, 6 stages, ends before the slave's, 10 stages),
  // after rst_quarter_n it may be refused while the band is still in reset, then OKAY, never refused
  // again. The interface is silent on a clear that arrives with the engine still in reset: the bench
  // expects 0 either way, and then ordinary counting from 0.
  task automatic sb_after_half_reset();
    for (int d = 0; d < 8; d++) begin
      streams[d].capture = 1'b0;
      for (int t = 0; t < MAX_TRIGGERS; t++)
        streams[d].trig_enable[t] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      ctrl_value[k] = 32'h2;
      hist_expected_fill[k] = 0;
      hist_expected_read[k] = 0;
    end
  endtask

  task automatic sb_count_resets(int e);
    longint assert_cycle;
    longint release_cycle;
    logic [31:0] prior;
    logic [31:0] data;
    logic [1:0] resp;
    int refused;
    bit answered;

    sb_count_watchdog(60000);
    quiet_lanes();
    sb_fast_line(e);

    // Writes of strobe 0 started 0 to 6 cycles into rst_half_n: the slave takes their beats before its
    // own reset arrives, so some are inside it then. OKAY means made; SLVERR, made or not.
    begin
      string outcomes;
      int slverr_answers;
      outcomes = "";
      slverr_answers = 0;
      for (int lead = 0; lead < 8; lead += 2) begin
        sb_fill_both(e);
        prior = sb_rx_model[e].value();
        fork
          pulse_with_checks(1'b0, 1'b1, 1'b0, 64, assert_cycle, release_cycle);
          begin
            wait_cycles(lead + 1);
            axi_write(addr_sb_count(e), 32'hFFFF_FFFF, 4'b0001, resp);
          end
        join
        sb_after_half_reset();
        reg_read(addr_sb_count(e), data);
        if (resp !== RESP_SLVERR && resp !== RESP_OKAY)
          fail($sformatf("SB_COUNT %0d write %0d cycles into rst_half_n answered %0d", e, lead, resp));
        if (resp === RESP_SLVERR)
          slverr_answers++;
        if (data[31:16] !== prior[31:16])
          fail($sformatf("SB_COUNT %0d across rst_half_n with a write of strobe 0: frames_dropped %0d, want %0d (not strobed, not reset)",
                         e, data[31:16], prior[31:16]));
        if (resp === RESP_OKAY && data[15:0] !== 16'd0)
          fail($sformatf("SB_COUNT %0d write %0d cycles into rst_half_n answered OKAY but framing_errors reads %0d, want 0",
                         e, lead, data[15:0]));
        else if (data[15:0] !== prior[15:0] && data[15:0] !== 16'd0)
          fail($sformatf("SB_COUNT %0d across rst_half_n with a write of strobe 0: framing_errors %0d, want %0d (write not made) or 0 (made)",
                         e, data[15:0], prior[15:0]));
        if (data[15:0] === 16'd0)
          sb_rx_model[e].clear(4'b0001);
        outcomes = {outcomes, $sformatf(" %0d: %0s %0s;", lead, resp === RESP_OKAY ? "OKAY" : "SLVERR",
                                        data[15:0] === 16'd0 ? "made" : "not made")};
      end
      if (slverr_answers == 0)
        fail($sformatf("SB_COUNT %0d: no write started in rst_half_n was inside the slave when its reset came (all OKAY)", e));
      $display("SB_COUNT %0d writes started n cycles into rst_half_n:%0s", e, outcomes);
    end
    read_expect(addr_sb_div(e), 8, $sformatf("SB_DIV %0d across rst_half_n", e));

    // A write of strobe 2 started inside rst_half_n waits for the readies and is made after it
    sb_fill_both(e);
    prior = sb_rx_model[e].value();
    fork
      pulse_with_checks(1'b0, 1'b1, 1'b0, 64, assert_cycle, release_cycle);
      begin
        wait_cycles(45);
        axi_write(addr_sb_count(e), 32'h0000_0000, 4'b0100, resp);
        if (resp !== RESP_OKAY)
          fail($sformatf("SB_COUNT %0d write started inside rst_half_n answered %0d, want OKAY once the readies rose", e, resp));
      end
    join
    sb_after_half_reset();
    read_expect(addr_sb_count(e), sb_cleared(prior, 4'b0100), $sformatf("SB_COUNT %0d after a write of strobe 2 started inside rst_half_n", e));

    // A write of strobes 1 and 3 in the first cycle after rst_half_n
    sb_fill_both(e);
    prior = sb_rx_model[e].value();
    pulse_with_checks(1'b0, 1'b1, 1'b0, 64, assert_cycle, release_cycle);
    axi_write(addr_sb_count(e), 32'h1234_5678, 4'b1010, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("SB_COUNT %0d write in the first cycle after rst_half_n answered %0d, want OKAY", e, resp));
    if (cycle - release_cycle > 40)
      fail($sformatf("SB_COUNT %0d write in the first cycle after rst_half_n took %0d cycles", e, cycle - release_cycle));
    sb_after_half_reset();
    read_expect(addr_sb_count(e), sb_cleared(prior, 4'b1010), $sformatf("SB_COUNT %0d after a write of strobes 1 and 3 in the first cycle after rst_half_n", e));

    // rst_quarter_n with a write of all strobes inside it, then writes from its first cycle after
    sb_fill_both(e);
    fork
      pulse_with_checks(1'b0, 1'b0, 1'b1, 80, assert_cycle, release_cycle);
      begin
        wait_cycles(45);
        axi_write(addr_sb_count(e), 32'hFFFF_FFFF, 4'b1111, resp);
        if (resp !== RESP_SLVERR)
          fail($sformatf("SB_COUNT %0d write inside rst_quarter_n answered %0d, want SLVERR", e, resp));
      end
    join
    sb_div[e] = 250;
    refused = 0;
    answered = 1'b0;
    for (int i = 0; i < 8; i++) begin
      axi_write(addr_sb_count(e), 32'hFFFF_FFFF, i % 2 ? 4'b0001 : 4'b1111, resp);
      if (resp === RESP_OKAY)
        answered = 1'b1;
      else if (resp === RESP_SLVERR && !answered)
        refused++;
      else
        fail($sformatf("SB_COUNT %0d write %0d after rst_quarter_n answered %0d%0s", e, i, resp,
                       answered ? " after an earlier OKAY" : ""));
    end
    if (!answered)
      fail($sformatf("SB_COUNT %0d: no write answered OKAY after rst_quarter_n", e));
    read_expect(addr_sb_count(e), 0, $sformatf("SB_COUNT %0d after rst_quarter_n and writes from its first cycle after", e));
    $display("SB_COUNT %0d writes from the first cycle after rst_quarter_n: %0d refused, then OKAY", e, refused);
    // Counting goes on from 0: no stale request clears it later
    sb_fast_line(e);
    sb_make_framing_error(e);
    wait_cycles(40);
    sb_count_expect(e, "counting again after rst_quarter_n");
    if (sb_rx_model[e].value() !== 32'h0000_0001)
      fail($sformatf("SB_COUNT %0d model after rst_quarter_n: %h, want 00000001", e, sb_rx_model[e].value()));
    sb_div[e] = 8;
  endtask
