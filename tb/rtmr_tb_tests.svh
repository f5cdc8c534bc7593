// Test sequences of the testbench

`include "rtmr_tb_survivors.svh"

  // Sustained Gen3 traffic on all eight directions, with the figures
  task automatic test_workload();
    int window;
    real gbps;
    real least_gbps;
    longint worst;
    longint spread;
    longint high;
    longint low;
    logic [31:0] status;
    watchdog_cycles = 40000;
    bring_up(BOTH_PORTS, 1'b1);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(100);
    set_pause(ALL_DIRS, 1'b1);
    clear_counters(4'hF);
    set_pause(ALL_DIRS, 1'b0);
    wait_cycles(40);
    while (clk_phase_east != 2'd1)
      @(negedge clk_core);

    window = 6000;
    for (int d = 0; d < 8; d++)
      streams[d].rewrites = 0;
    measure_reset();
    measure_start = cycle;
    measure = 1'b1;
    wait_cycles(window);
    measure = 1'b0;
    measure_end = cycle;

    set_pause(ALL_DIRS, 1'b1);
    check_fec(4'hF);
    check_trigger_counts(4'hF);
    for (int k = 0; k < 4; k++) begin
      reg_read(addr_lane(k, LANE_STATUS), status);
      if (status[4:2] != 3'b111 || status[1:0] < TRAIN_TS2)
        fail($sformatf("lane %0d STATUS %h after the workload, want Gen3, locked, TS2 or active", k, status));
    end

    least_gbps = 1.0e9;
    worst = 0;
    spread = 0;
    for (int d = 0; d < 8; d++) begin
      gbps = 128.0 * real'(words_out[d]) / (real'(measure_end - measure_start) * period_ns);
      if (gbps < least_gbps)
        least_gbps = gbps;
      if (latency_max[d] > worst)
        worst = latency_max[d];
      note($sformatf("%s: %0d words, %0.2f Gbps, latency %0d to %0d", direction_name(d), words_out[d], gbps,
                     latency_min[d], latency_max[d]));
    end
    for (int direction = 0; direction < 2; direction++) begin
      high = 0;
      low = 1 << 30;
      for (int k = 0; k < 4; k++) begin
        if (latency_max[2 * k + direction] > high)
          high = latency_max[2 * k + direction];
        if (latency_min[2 * k + direction] < low)
          low = latency_min[2 * k + direction];
      end
      if (high - low > spread)
        spread = high - low;
    end
    for (int d = 0; d < 8; d++)
      if (streams[d].rewrites < 20)
        fail($sformatf("%s: only %0d ordered sets rewritten during the workload", direction_name(d), streams[d].rewrites));
    $display("FIGURE direction_gbps %0.2f", least_gbps);
    $display("FIGURE forward_latency_cycles %0d", worst);
    $display("FIGURE forward_latency_spread_cycles %0d", spread);
    if (least_gbps < 32.0)
      fail($sformatf("least direction throughput %0.2f Gbps, want 32", least_gbps));
  endtask

  // Gaps must have split the block or frame grid at every word boundary it has (every 2 bits of a
  // Gen2 block, every 16 bits of a Gen3 frame)
  task automatic check_gap_cover(int positions, string what);
    int missed;
    missed = 0;
    for (int i = 0; i < positions; i++)
      if (!gap_cover[i])
        missed++;
    if (missed != 0)
      fail($sformatf("%s: %0d of %0d word positions in the grid never met a gap", what, missed, positions));
    for (int i = 0; i < 1584; i++)
      gap_cover[i] = 1'b0;
  endtask

  // Gen2 and Gen3 with valid gaps at every slice position
  task automatic test_gaps();
    watchdog_cycles = 60000;
    for (int d = 0; d < 8; d++)
      gap_percent[d] = 8 + 4 * d;
    bring_up(BOTH_PORTS, 1'b0);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    gap_cover_on = 1'b1;
    wait_cycles(1200);
    gap_cover_on = 1'b0;
    check_gap_cover(33, "Gen2 blocks");
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(1500);

    // Gen2 frames are never counted
    check_fec(4'hF);

    // Lane 3 without rewrite
    set_fill(8'hC0, FILL_DATA);
    wait_sent(8'hC0);
    write_ctrl(3, 32'h0);
    streams[6].rewrite = 1'b0;
    streams[7].rewrite = 1'b0;
    set_fill(8'hC0, FILL_MIX);
    wait_cycles(800);
    set_fill(8'hC0, FILL_DATA);
    wait_sent(8'hC0);
    write_ctrl(3, 32'h2);
    streams[6].rewrite = 1'b1;
    streams[7].rewrite = 1'b1;

    // Gen3, still with gaps
    bring_up(BOTH_PORTS, 1'b1);
    set_fill(ALL_DIRS, FILL_MIX);
    gap_cover_on = 1'b1;
    wait_cycles(2500);
    gap_cover_on = 1'b0;
    check_gap_cover(FRAME_BITS / 16, "Gen3 frames");
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
  endtask

  // Errored Gen3 frames with and without a rewritten field
  task automatic push_frame(int d, symbol_t symbols [12]);
    for (int i = 0; i < 12; i++)
      streams[d].push(symbols[i]);
  endtask

  task automatic push_errored_frames(int d);
    symbol_t frame [12];

    // one bit in a data symbol
    data_frame(d, frame);
    frame[3].error[40] = 1'b1;
    push_frame(d, frame);

    // a byte in a data symbol, with a TS2 rewritten in the same frame
    data_frame(d, frame);
    frame[0] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'd9, 1'b1, 1'b1));
    frame[5].error[71:64] = 8'hA7;
    push_frame(d, frame);

    // parity only
    data_frame(d, frame);
    frame[11].parity_error = 32'h0000_0080;
    push_frame(d, frame);

    // the retimer count received wrong
    data_frame(d, frame);
    frame[2] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'd7, 1'b1, 1'b1));
    frame[2].error[17] = 1'b1;
    push_frame(d, frame);

    // the ready bit received wrong, then a count of 15 that wraps
    data_frame(d, frame);
    frame[4] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'd3, 1'b0, 1'b1));
    frame[4].error[20] = 1'b1;
    frame[9] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'd15, 1'b1, 1'b1));
    push_frame(d, frame);

    // two fields wrong and a data error, then a clean frame of TS2
    data_frame(d, frame);
    frame[1] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'd0, 1'b1, 1'b1));
    frame[1].error[19:16] = 4'b1010;
    frame[7] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'd14, 1'b1, 1'b1));
    frame[7].error[20:18] = 3'b111;
    frame[10].error[127] = 1'b1;
    push_frame(d, frame);
    data_frame(d, frame);
    for (int i = 0; i < 12; i += 3)
      frame[i] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'(i), 1'b1, 1'b1));
    push_frame(d, frame);

    // an error burst over the parity and the last symbol
    data_frame(d, frame);
    frame[11].error[127:120] = 8'hFF;
    frame[11].parity_error = 32'hFFFF_0000;
    push_frame(d, frame);
  endtask

  task automatic test_fec();
    int target [8];
    watchdog_cycles = 80000;
    bring_up(BOTH_PORTS, 1'b1);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(200);
    set_pause(ALL_DIRS, 1'b1);
    clear_counters(4'hF);
    set_pause(ALL_DIRS, 1'b0);
    for (int round = 0; round < 2; round++) begin
      for (int d = 0; d < 8; d++)
        push_errored_frames(d);
      wait_sent(ALL_DIRS);
      wait_cycles(200);
    end
    set_pause(ALL_DIRS, 1'b1);
    for (int d = 0; d < 8; d++)
      if (streams[d].fec_errors != 14)
        fail($sformatf("%s: the model made %0d errored frames, want 14", direction_name(d), streams[d].fec_errors));
    check_fec(4'hF);

    // A clear while frames are counted leaves every counter at zero
    clear_counters(4'hF);
    check_fec(4'hF);
    set_pause(ALL_DIRS, 1'b0);
    wait_cycles(400);
    set_pause(ALL_DIRS, 1'b1);
    check_fec(4'hF);
    set_pause(ALL_DIRS, 1'b0);

    // Errored frames again, with every bit of the frames' byte phase against the slices inverted
    for (int d = 0; d < 8; d++)
      target[d] = grid_phase(d) ^ 7;
    move_grid(target);
    train(BOTH_PORTS, 1'b1, 1'b1);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(200);
    set_pause(ALL_DIRS, 1'b1);
    clear_counters(4'hF);
    set_pause(ALL_DIRS, 1'b0);
    for (int d = 0; d < 8; d++)
      push_errored_frames(d);
    wait_sent(ALL_DIRS);
    wait_cycles(200);
    set_pause(ALL_DIRS, 1'b1);
    for (int d = 0; d < 8; d++)
      if (streams[d].fec_errors != 7)
        fail($sformatf("%s: the model made %0d errored frames on the moved grid, want 7", direction_name(d), streams[d].fec_errors));
    check_fec(4'hF);
    set_pause(ALL_DIRS, 1'b0);

    // Gen3 capture records
    capture_gen3_records();
    survivor_parity_split_12();
  endtask

  task automatic capture_gen3_records();
    logic [127:0] type_mask;
    type_mask = 128'hFF;
    set_fill(8'h03, FILL_DATA);
    wait_sent(8'h03);
    set_pause(8'h03, 1'b1);
    time_low_bound[0] = 0;
    set_trigger(0, 0, 0, 128'(TYPE_BYTE_TS2), type_mask, 1'b1);
    set_trigger(0, 1, 1, 128'(TYPE_BYTE_TS1), type_mask, 1'b1);
    write_ctrl(0, 32'h3);
    streams[0].capture = 1'b1;
    streams[1].capture = 1'b1;
    clear_counters(4'h1);
    release_all_records(0);
    set_pause(8'h03, 1'b0);
    for (int i = 0; i < 4; i++) begin
      streams[0].push_os(streams[0].training_os(TYPE_BYTE_TS2, 4'(i), 1'b1, 1'b1));
      streams[1].push_os(streams[1].other_os());
      streams[0].push_data(10);
      streams[1].push_data(10);
    end
    wait_sent(8'h03);
    set_pause(8'h03, 1'b1);
    check_records(0, 1'b1);
    check_trigger_counts(4'h1);
    set_pause(8'h03, 1'b0);
  endtask

  task automatic read_timestamp(output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_TIME_LO, low);
    reg_read(ADDR_TIME_HI, high);
    value = {high, low};
  endtask

  task automatic read_record(int k, int r, output logic [127:0] word0, output logic [127:0] word1);
    logic [31:0] data;
    for (int q = 0; q < 4; q++) begin
      reg_read(addr_hist(k, r, 0, q), data);
      word0[32 * q +: 32] = data;
      reg_read(addr_hist(k, r, 1, q), data);
      word1[32 * q +: 32] = data;
    end
  endtask

  task automatic release_all_records(int k);
    logic [31:0] fill;
    logic [31:0] head;
    reg_read(addr_hist_fill(k), fill);
    reg_read(addr_hist_read(k), head);
    if (fill != 0)
      reg_write(addr_hist_release(k), fill);
    hist_expected_fill[k] = 0;
    hist_expected_read[k] = int'((head + fill) % 128);
    read_expect(addr_hist_fill(k), 0, $sformatf("lane %0d HIST_FILL after release", k));
    read_expect(addr_hist_read(k), hist_expected_read[k], $sformatf("lane %0d HIST_READ after release", k));
  endtask

  // Stored records must be the offered ones in order, all of them when none may drop
  task automatic check_records(int k, bit none_dropped, int sample = 128);
    logic [31:0] fill;
    logic [31:0] head;
    logic [31:0] stored;
    logic [31:0] dropped;
    logic [127:0] word0;
    logic [127:0] word1;
    logic [63:0] previous_time;
    int next;
    int records;
    collect_offers(k);
    reg_read(addr_hist_fill(k), fill);
    reg_read(addr_hist_read(k), head);
    reg_read(addr_lane(k, LANE_STORED), stored);
    reg_read(addr_lane(k, LANE_DROPPED), dropped);
    if (stored + dropped != offered[k].size())
      fail($sformatf("lane %0d: CAP_STORED %0d + CAP_DROPPED %0d, want %0d offered", k, stored, dropped, offered[k].size()));
    if (none_dropped && dropped != dropped_seen[k])
      fail($sformatf("lane %0d: %0d records dropped at a low rate", k, dropped - dropped_seen[k]));
    records = int'(stored) - stored_seen[k];
    if (fill != hist_expected_fill[k] + records)
      fail($sformatf("lane %0d: HIST_FILL %0d, want %0d", k, fill, hist_expected_fill[k] + records));
    if (head != hist_expected_read[k])
      fail($sformatf("lane %0d: HIST_READ %0d, want %0d", k, head, hist_expected_read[k]));
    next = offered_checked[k];
    previous_time = 0;
    for (int i = 0; i < records && i < 128; i++) begin
      if (records > sample && i >= sample / 2 && i < records - sample / 2)
        continue;
      read_record(k, (hist_expected_read[k] + hist_expected_fill[k] + i) % 128, word0, word1);
      while (next < offered[k].size() && !(offered[k][next].word0 == word0 && offered[k][next].word1[127:64] == word1[127:64]))
        next++;
      if (next >= offered[k].size()) begin
        fail($sformatf("lane %0d record %0d (%h %h) is not among the offered records in order", k, i, word1, word0));
        break;
      end
      if (previous_time != 0 && word1[63:0] <= previous_time)
        fail($sformatf("lane %0d record %0d: timestamp %0d not after %0d", k, i, word1[63:0], previous_time));
      if (word1[63:0] < time_low_bound[k])
        fail($sformatf("lane %0d record %0d: timestamp %0d before the capture started", k, i, word1[63:0]));
      previous_time = word1[63:0];
      next++;
    end
    note($sformatf("lane %0d: %0d offered, %0d stored, %0d dropped, HIST_FILL %0d", k, offered[k].size(), stored, dropped, fill));
    hist_expected_fill[k] = int'(fill);
    stored_seen[k] = int'(stored);
    dropped_seen[k] = int'(dropped);
    offered_checked[k] = offered[k].size();
  endtask

  // Triggers for one round of the low-rate capture. Two comparators are enough to cover every type
  // over the rounds, whatever TRIGGERS is. In round 0 the TS2 comparator of the up direction is disabled.
  task automatic set_capture_triggers(int k, int round);
    logic [127:0] value;
    logic [127:0] mask;
    logic [7:0] type_byte;
    for (int direction = 0; direction < 2; direction++)
      for (int t = 0; t < TRIGGERS; t++) begin
        value = '0;
        mask = '0;
        type_byte = round == 0 ? (t % 2 ? TYPE_BYTE_TS2 : TYPE_BYTE_TS1) : (t % 2 ? 8'h00 : TYPE_BYTE_SLOS);
        if (round == 0 || t % 2 == 0) begin
          value[7:0] = type_byte;
          mask[7:0] = 8'hFF;
        end else begin
          value[31:24] = 8'h5A;
          mask[31:24] = 8'hFF;
        end
        if (t >= 2) begin
          value[127:96] = 32'hC0DE_0000 | direction;
          mask[127:96] = 32'hFFFF_FFFF;
        end
        set_trigger(k, direction, t, value, mask, !(round == 0 && direction == 1 && t == 1));
      end
  endtask

  task automatic test_capture();
    logic [3:0] kinds_stored;
    logic [63:0] now;
    logic [31:0] data;
    logic [31:0] fill;
    longint slowest;
    longint fastest_idle;
    watchdog_cycles = 60000;
    bring_up(BOTH_PORTS, 1'b0);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);

    // Low rate: every type over two rounds of triggers, records in both directions of lanes 0 and 1
    kinds_stored = '0;
    for (int k = 0; k < 2; k++) begin
      write_ctrl(k, 32'h3);
      streams[2 * k].capture = 1'b1;
      streams[2 * k + 1].capture = 1'b1;
      hist_expected_fill[k] = 0;
      hist_expected_read[k] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      set_pause(8'h0F, 1'b1);
      for (int k = 0; k < 2; k++)
        set_capture_triggers(k, round);
      clear_counters(4'h3);
      read_timestamp(now);
      time_low_bound[0] = now;
      time_low_bound[1] = now;
      set_pause(8'h0F, 1'b0);
      streams[1].push_data(5);
      streams[3].push_data(5);
      for (int i = 0; i < 12; i++)
        for (int d = 0; d < 4; d++) begin
          logic [127:0] content;
          case (i % 6)
            0: content = streams[d].training_os(TYPE_BYTE_TS1, 4'(i), 1'b0, 1'b0);
            1: content = streams[d].training_os(TYPE_BYTE_TS2, 4'(i), 1'b0, 1'b0);
            2: content = streams[d].slos_os();
            3: content = streams[d].other_os();
            4: content = streams[d].training_os(TYPE_BYTE_TS1, 4'(i), 1'b0, 1'b0);
            default: content = streams[d].other_os();
          endcase
          content = with_lane_field(content, i % 4 == 3 || i == 4, i % 5 == 1, d % 2);
          if (content[7:0] == TYPE_BYTE_SLOS)
            content = streams[d].slos_fit(content, LANE_FIELDS);
          streams[d].push_os(content);
          streams[d].push_data(10);
        end
      wait_sent(8'h0F);
      set_pause(8'h0F, 1'b1);
      check_trigger_counts(4'h3);
      check_records(0, 1'b1);
      check_records(1, 1'b1);
      for (int k = 0; k < 2; k++) begin
        if (offered[k].size() < 8)
          fail($sformatf("lane %0d: only %0d records offered in round %0d", k, offered[k].size(), round));
        foreach (offered[k][i])
          kinds_stored[offered[k][i].word1[74:73]] = 1'b1;
      end
    end
    if (kinds_stored != 4'hF)
      fail($sformatf("records of types %b only", kinds_stored));

    // A broken pair is no ordered set, though a TS1 in its first block is rewritten and an SLOS
    // restarts the keystream. Pairs are broken by an invalid header or by another block one.
    for (int d = 0; d < 2; d++) begin
      streams[d].push(make_symbol(SYM_HALF, with_lane_field(streams[d].other_os(), 1'b1, 1'b0, d)));
      streams[d].push(invalid_block(d, 2'b01));
      streams[d].push_data(2);
      streams[d].push(make_symbol(SYM_HALF, with_lane_field(streams[d].training_os(TYPE_BYTE_TS1, 4'd9, 1'b0, 1'b0), 1'b1, 1'b0, d)));
      streams[d].push(make_symbol(SYM_HALF, streams[d].slos_os()));
      streams[d].push(invalid_block(d, 2'b10));
      streams[d].push_data(2);
      streams[d].push(make_symbol(SYM_HALF, streams[d].slos_os()));
      streams[d].push_os(streams[d].training_os(TYPE_BYTE_TS2, 4'd5, 1'b0, 1'b0));
      streams[d].push_data(3);
    end
    set_pause(8'h0F, 1'b0);
    wait_sent(8'h03);
    set_pause(8'h0F, 1'b1);
    check_trigger_counts(4'h1);
    check_records(0, 1'b1);

    // Idle read latency of the history window
    fastest_idle = 1 << 30;
    for (int i = 0; i < 6; i++) begin
      reg_read(addr_hist(0, i, i % 2, i % 4), data);
      if (read_latency < fastest_idle)
        fastest_idle = read_latency;
    end

    // Full rate on every lane: a TS1 in every pair of blocks in both directions while AXI reads records
    release_all_records(0);
    release_all_records(1);
    set_pause(ALL_DIRS, 1'b1);
    for (int k = 0; k < 4; k++) begin
      set_capture_triggers(k, 0);
      write_ctrl(k, 32'h3);
      streams[2 * k].capture = 1'b1;
      streams[2 * k + 1].capture = 1'b1;
    end
    clear_counters(4'hF);
    read_timestamp(now);
    for (int k = 0; k < 4; k++)
      time_low_bound[k] = now;
    for (int d = 0; d < 8; d++) begin
      streams[d].push_data(2);
      for (int i = 0; i < 260; i++)
        streams[d].push_os(streams[d].training_os(TYPE_BYTE_TS1, 4'(i), 1'b0, 1'b0));
    end
    set_pause(ALL_DIRS, 1'b0);
    slowest = 0;
    while (streams[0].queued() > 0 || streams[1].queued() > 0) begin
      reg_read(addr_hist(0, bench_below(128), bench_below(2), bench_below(4)), data);
      if (read_latency > slowest)
        slowest = read_latency;
    end
    wait_sent(ALL_DIRS);
    set_pause(ALL_DIRS, 1'b1);
    if (slowest > fastest_idle + 2)
      fail($sformatf("history read took %0d clk_half cycles under capture, %0d when idle", slowest, fastest_idle));
    note($sformatf("history read latency idle %0d, loaded %0d", fastest_idle, slowest));
    check_trigger_counts(4'hF);
    reg_read(ADDR_IRQ_STATUS, data);
    for (int k = 0; k < 4; k++) begin
      check_records(k, 1'b0, k == 0 ? 128 : 8);
      reg_read(addr_hist_fill(k), fill);
      if (fill < 126 || fill > 128)
        fail($sformatf("lane %0d HIST_FILL %0d once full, want 126 to 128", k, fill));
      if (!data[12 + k])
        fail($sformatf("IRQ_STATUS %h: history %0d full not set once room was withdrawn", data, k));
    end
    set_pause(8'hF0, 1'b0);

    // Capture stops while full, and starts again once records are freed
    streams[0].push_os(streams[0].training_os(TYPE_BYTE_TS1, 4'd1, 1'b0, 1'b0));
    streams[0].push_data(8);
    set_pause(8'h0F, 1'b0);
    wait_sent(8'h01);
    set_pause(8'h0F, 1'b1);
    check_records(0, 1'b0);
    read_expect(addr_hist_fill(0), fill, "lane 0 HIST_FILL while full");
    reg_write(addr_hist_release(0), 32'd10);
    hist_expected_fill[0] = int'(fill) - 10;
    hist_expected_read[0] = (hist_expected_read[0] + 10) % 128;
    read_expect(addr_hist_fill(0), hist_expected_fill[0], "lane 0 HIST_FILL after release");
    read_expect(addr_hist_read(0), hist_expected_read[0], "lane 0 HIST_READ after release");
    clear_counters(4'h1);
    for (int i = 0; i < 5; i++) begin
      streams[0].push_os(streams[0].training_os(TYPE_BYTE_TS1, 4'(i), 1'b0, 1'b0));
      streams[0].push_data(8);
    end
    read_timestamp(now);
    time_low_bound[0] = now;
    set_pause(8'h0F, 1'b0);
    wait_sent(8'h01);
    set_pause(8'h0F, 1'b1);
    check_records(0, 1'b1);
    read_expect(addr_lane(0, LANE_STORED), 5, "lane 0 CAP_STORED after release");

    // Releasing more than HIST_FILL frees what there is
    reg_write(addr_hist_release(0), 32'd1000);
    hist_expected_read[0] = (hist_expected_read[0] + hist_expected_fill[0]) % 128;
    hist_expected_fill[0] = 0;
    read_expect(addr_hist_fill(0), 0, "lane 0 HIST_FILL after releasing more than it held");
    read_expect(addr_hist_read(0), hist_expected_read[0], "lane 0 HIST_READ after releasing more than it held");
    set_pause(8'h0F, 1'b0);
    ts1_before_slos();
  endtask

  // Port 1 retrains on a lock loss of lane 2 dn and locks again on 300 data blocks. The TS1 that
  // follow, each with a data block after it, come before any SLOS, so the descrambler is not yet
  // synchronised: they leave unchanged, and none is reported, counted or captured.
  task automatic ts1_before_slos();
    int sets;
    logic [31:0] data;
    sets = 40;
    set_fill(8'hF0, FILL_DATA);
    wait_sent(8'hF0);
    set_pause(8'hF0, 1'b1);
    clear_counters(4'hC);
    set_pause(8'hF0, 1'b0);
    for (int i = 0; i < 4; i++)
      streams[4].push(invalid_block(4, i % 2 ? 2'b10 : 2'b01));
    for (int d = 4; d < 8; d++) begin
      streams[d].synced = 1'b0;
      streams[d].push_data(300);
      for (int i = 0; i < sets; i++) begin
        streams[d].push_os(streams[d].training_os(TYPE_BYTE_TS1, 4'(streams[d].random64()), 1'(streams[d].random64()), 1'b0));
        streams[d].push_data(1);
      end
    end

    // The port must have locked again before its first TS1
    while (streams[4].queued() > 300 + 2 * sets)
      @(negedge clk_core);
    wait_cycles(120);
    wait_locked(4'hC);
    for (int d = 4; d < 8; d++)
      if (streams[d].queued() < 2 * sets)
        fail($sformatf("%s: locked again only after the first TS1 had gone", direction_name(d)));
    wait_sent(8'hF0);
    set_pause(8'hF0, 1'b1);
    reg_read(addr_lane(2, LANE_EVENTS), data);
    if (data[1:0] != 2'b01)
      fail($sformatf("lane 2 EVENTS %h after four invalid headers on dn, want 1", data));
    read_expect(addr_lane(3, LANE_EVENTS), 0, "lane 3 EVENTS after a retrain, which is no loss of lock");
    check_trigger_counts(4'hC);
    for (int k = 2; k < 4; k++) begin
      read_expect(addr_lane(k, LANE_STORED), 0, $sformatf("lane %0d CAP_STORED for TS1 before any SLOS", k));
      read_expect(addr_lane(k, LANE_DROPPED), 0, $sformatf("lane %0d CAP_DROPPED for TS1 before any SLOS", k));
    end
    reg_write(addr_lane(2, LANE_EVENTS), 32'h3);
    set_pause(8'hF0, 1'b0);
  endtask



  // Sideband pairs
  task automatic expect_frame_out(int e, sb_frame_t frame, int timeout);
    longint start;
    start = cycle;
    while (sb_frames[e].size() == 0 && cycle - start < timeout)
      @(negedge clk_core);
    if (sb_frames[e].size() == 0) begin
      fail($sformatf("sbtx %0d: no frame within %0d cycles", e, timeout));
      return;
    end
    begin
      sb_frame_t got;
      got = sb_frames[e].pop_front();
      if (got.len != frame.len)
        fail($sformatf("sbtx %0d: frame of %0d bytes, want %0d", e, got.len, frame.len));
      for (int i = 0; i < frame.len && i < got.len; i++)
        if (got.data[i] != frame.data[i])
          fail($sformatf("sbtx %0d: byte %0d is %h, want %h", e, i, got.data[i], frame.data[i]));
    end
  endtask

  task automatic sb_write_tx(int e, sb_frame_t frame);
    logic [63:0] row;
    for (int n = 0; n * 8 < frame.len; n++) begin
      for (int b = 0; b < 8; b++)
        row[8 * b +: 8] = frame.data[8 * n + b];
      reg_write(addr_sb(e / 2, 128 * (e % 2) + 64 + n, 0), row[31:0]);
      reg_write(addr_sb(e / 2, 128 * (e % 2) + 64 + n, 1), row[63:32]);
    end
  endtask

  task automatic sb_check_rx(int e, sb_frame_t frame);
    logic [31:0] data;
    logic [63:0] row;
    read_expect(addr_sb_rx_len(e), frame.len, $sformatf("SB_RX_LEN %0d", e), 32'hFF);
    for (int n = 0; n * 8 < frame.len; n++) begin
      reg_read(addr_sb(e / 2, 128 * (e % 2) + n, 1), data);
      row[63:32] = data;
      reg_read(addr_sb(e / 2, 128 * (e % 2) + n, 0), data);
      row[31:0] = data;
      for (int b = 0; b < 8; b++)
        if (8 * n + b < frame.len && row[8 * b +: 8] != frame.data[8 * n + b])
          fail($sformatf("sideband %0d receive byte %0d: %h, want %h", e, 8 * n + b, row[8 * b +: 8], frame.data[8 * n + b]));
        else if (8 * n + b >= frame.len && row[8 * b +: 8] != 8'h00)
          fail($sformatf("sideband %0d receive row %0d: byte %0d after the frame is %h, not 0", e, n, b, row[8 * b +: 8]));
    end
  endtask

  task automatic wait_rx_len(int e, int len, int timeout);
    logic [31:0] data;
    longint start;
    start = cycle;
    do begin
      reg_read(addr_sb_rx_len(e), data);
      if (data[7:0] != len)
        wait_cycles(64);
    end while (data[7:0] != len && cycle - start < timeout);
    if (data[7:0] != len)
      fail($sformatf("SB_RX_LEN %0d is %0d, want %0d", e, data[7:0], len));
  endtask

  task automatic wait_tx_done(int e, int timeout);
    logic [31:0] data;
    longint start;
    start = cycle;
    do begin
      reg_read(addr_sb_tx_len(e), data);
      if (data[7:0] != 0)
        wait_cycles(64);
    end while (data[7:0] != 0 && cycle - start < timeout);
    if (data[7:0] != 0)
      fail($sformatf("SB_TX_LEN %0d still %0d", e, data[7:0]));
  endtask

  task automatic expect_irq_bit(int position, string what);
    logic [31:0] data;
    reg_read(ADDR_IRQ_STATUS, data);
    if (!data[position])
      fail($sformatf("IRQ_STATUS %h: %s not set", data, what));
    if (!irq)
      fail($sformatf("irq low with %s pending and enabled", what));
    reg_write(ADDR_IRQ_STATUS, 32'(1) << position);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[position])
      fail($sformatf("IRQ_STATUS %h: %s not cleared by writing 1", data, what));
  endtask

  // Engine 0: receive, drop while full, free, then send twice
  task automatic sideband_engine0();
    sb_frame_t frame;
    sb_frame_t extra;
    sb_frame_t out;
    frame = sb_random_frame(1, 1'b0);
    out = sb_random_frame(12, 1'b1);
    sb_write_tx(0, out);
    reg_write(addr_sb_tx_len(0), out.len);
    sb_send_frame(0, frame);
    wait_rx_len(0, frame.len, 4000);
    sb_check_rx(0, frame);
    expect_irq_bit(0, "sideband 0 frame received");
    expect_frame_out(0, out, 20000);
    wait_tx_done(0, 2000);
    expect_irq_bit(4, "sideband 0 transmit done");

    extra = sb_random_frame(3, 1'b0);
    sb_send_frame(0, extra);
    wait_cycles(200);
    read_expect(addr_sb_count(0), 32'h0001_0000, "SB_COUNT 0 after a drop");
    sb_check_rx(0, frame);
    reg_write(addr_sb_rx_len(0), 0);
    read_expect(addr_sb_rx_len(0), 0, "SB_RX_LEN 0 after freeing");
    sb_send_frame(0, extra);
    wait_rx_len(0, extra.len, 4000);
    sb_check_rx(0, extra);

    // A break outside a frame is not counted, one inside is
    sb_send_byte(0, 8'h00, 1'b0);
    wait_cycles(100);
    read_expect(addr_sb_count(0), 32'h0001_0000, "SB_COUNT 0 after a break outside a frame");
    sb_send_byte(0, 8'hFE);
    sb_send_byte(0, 8'h40);
    sb_send_byte(0, 8'h00, 1'b0);
    wait_cycles(100);
    read_expect(addr_sb_count(0), 32'h0001_0001, "SB_COUNT 0 after a break inside a frame");

    out = sb_random_frame(40, 1'b1);
    sb_write_tx(0, out);
    reg_write(addr_sb_tx_len(0), out.len);
    wait_cycles(2000);
    reg_write(addr_sb_tx_len(0), 3);
    read_expect(addr_sb_tx_len(0), out.len, "SB_TX_LEN 0 after a write while sending", 32'hFF);
    expect_frame_out(0, out, 40000);
    wait_tx_done(0, 2000);
    wait_cycles(400);
    if (sb_frames[0].size() != 0)
      fail("sbtx 0: a write of SB_TX_LEN while sending started another frame");
  endtask

  // Engine 1: receive, send, then framing errors: a lone DLE, a break, 121 bytes
  task automatic sideband_engine1();
    sb_frame_t frame;
    sb_frame_t out;
    frame = sb_random_frame(9, 1'b1);
    out = sb_random_frame(5, 1'b0);
    sb_write_tx(1, out);
    reg_write(addr_sb_tx_len(1), out.len);
    sb_send_frame(1, frame);
    wait_rx_len(1, frame.len, 6000);
    sb_check_rx(1, frame);
    expect_frame_out(1, out, 20000);
    wait_tx_done(1, 2000);
    reg_write(addr_sb_rx_len(1), 0);

    sb_send_byte(1, 8'hFE);
    sb_send_byte(1, 8'h40);
    sb_send_byte(1, 8'h11);
    sb_send_byte(1, 8'hFE);
    sb_send_byte(1, 8'h33);
    sb_send_byte(1, 8'hFE);
    sb_send_byte(1, 8'h80);
    wait_cycles(100);
    read_expect(addr_sb_count(1), 32'h0000_0001, "SB_COUNT 1 after a lone DLE");
    sb_send_byte(1, 8'hFE);
    sb_send_byte(1, 8'h40);
    sb_send_byte(1, 8'h22);
    sb_send_byte(1, 8'h00, 1'b0);
    sb_send_byte(1, 8'hFE);
    sb_send_byte(1, 8'h80);
    wait_cycles(100);
    read_expect(addr_sb_count(1), 32'h0000_0002, "SB_COUNT 1 after a break");

    out = sb_random_frame(33, 1'b1);
    sb_write_tx(1, out);
    reg_write(addr_sb_tx_len(1), out.len);
    frame = sb_random_frame(121, 1'b0);
    for (int i = 0; i < 121; i++)
      if (frame.data[i] == 8'hFE)
        frame.data[i] = 8'h01;
    sb_send_frame(1, frame);
    wait_cycles(100);
    read_expect(addr_sb_count(1), 32'h0000_0003, "SB_COUNT 1 after 121 bytes");
    read_expect(addr_sb_rx_len(1), 0, "SB_RX_LEN 1 after framing errors");
    expect_frame_out(1, out, 40000);
    wait_tx_done(1, 2000);
  endtask

  // Engine 2: an empty frame, a frame restarted by DLE STX, receive while sending, the longest payload
  task automatic sideband_engine2();
    sb_frame_t frame;
    sb_frame_t out;
    sb_send_byte(2, 8'hFE);
    sb_send_byte(2, 8'h40);
    sb_send_byte(2, 8'hFE);
    sb_send_byte(2, 8'h80);
    wait_cycles(100);
    read_expect(addr_sb_rx_len(2), 0, "SB_RX_LEN 2 after an empty frame");
    read_expect(addr_sb_count(2), 0, "SB_COUNT 2 after an empty frame");
    sb_send_byte(2, 8'hFE);
    sb_send_byte(2, 8'h40);
    sb_send_byte(2, 8'h5C);
    sb_send_byte(2, 8'h5D);
    frame = sb_random_frame(3, 1'b0);
    sb_send_frame(2, frame);
    wait_rx_len(2, frame.len, 4000);
    read_expect(addr_sb_count(2), 1, "SB_COUNT 2 after DLE STX inside a frame");
    sb_check_rx(2, frame);
    reg_write(addr_sb_rx_len(2), 0);
    out = sb_random_frame(24, 1'b1);
    sb_write_tx(2, out);
    reg_write(addr_sb_tx_len(2), out.len);
    frame = sb_random_frame(16, 1'b1);
    sb_send_frame(2, frame);
    expect_frame_out(2, out, 20000);
    wait_tx_done(2, 2000);
    expect_irq_bit(6, "sideband 2 transmit done");
    wait_rx_len(2, frame.len, 8000);
    sb_check_rx(2, frame);
    reg_write(addr_sb_rx_len(2), 0);
    frame = sb_random_frame(120, 1'b1);
    sb_send_frame(2, frame);
    wait_rx_len(2, 120, 2000);
    sb_check_rx(2, frame);
    reg_write(addr_sb_rx_len(2), 0);
    sb_send_byte(2, 8'hFE);
    sb_send_byte(2, 8'h40);
    sb_send_byte(2, 8'h31);
    sb_send_byte(2, 8'hFF, 1'b0);
    wait_cycles(100);
    read_expect(addr_sb_count(2), 2, "SB_COUNT 2 at the end");
  endtask

  // Engine 3: a frame broken off at the reset bit time, then a frame each way
  task automatic sideband_engine3();
    sb_frame_t frame;
    sb_frame_t out;
    sb_send_byte(3, 8'hFE);
    sb_send_byte(3, 8'h40);
    sb_send_byte(3, 8'h00, 1'b0);
    wait_cycles(100);
    read_expect(addr_sb_count(3), 32'h0000_0001, "SB_COUNT 3 after a break in a frame at the reset bit time");
    read_expect(addr_sb_rx_len(3), 0, "SB_RX_LEN 3 after a break");
    sb_div[3] = 8;
    reg_write(addr_sb_div(3), 8);
    out = sb_random_frame(7, 1'b1);
    sb_write_tx(3, out);
    reg_write(addr_sb_tx_len(3), out.len);
    frame = sb_random_frame(11, 1'b1);
    sb_send_frame(3, frame);
    wait_rx_len(3, frame.len, 6000);
    sb_check_rx(3, frame);
    expect_irq_bit(3, "sideband 3 frame received");
    expect_frame_out(3, out, 20000);
    wait_tx_done(3, 2000);
  endtask

  // Buffer port: the low half is staged until the high half is written, reads in either order
  // Reads go on while the engines of port 1 fetch and store rows of the same SRAM
  task automatic sideband_buffer();
    for (int n = 0; n < 8; n++) begin
      reg_write(addr_sb(1, 232 + n, 0), 32'h1111_0000 + n);
      reg_write(addr_sb(1, 232 + n, 0), 32'hA5A5_0000 + n);
      reg_write(addr_sb(1, 232 + n, 1), 32'h5A5A_0000 + n);
    end
    for (int pass = 0; pass < 12; pass++) begin
      for (int n = 0; n < 8; n++) begin
        read_expect(addr_sb(1, 232 + n, n % 2), n % 2 ? 32'h5A5A_0000 + n : 32'hA5A5_0000 + n, $sformatf("buffer row %0d", 232 + n));
        read_expect(addr_sb(1, 232 + n, 1 - n % 2), n % 2 ? 32'hA5A5_0000 + n : 32'h5A5A_0000 + n, $sformatf("buffer row %0d", 232 + n));
      end
      wait_cycles(2500);
    end
  endtask

  task automatic test_sideband();
    watchdog_cycles = 90000;
    for (int e = 0; e < 4; e++) begin
      read_expect(addr_sb_div(e), 250, $sformatf("SB_DIV %0d after reset", e));
      read_expect(addr_sb_rx_len(e), 0, $sformatf("SB_RX_LEN %0d after reset", e));
      read_expect(addr_sb_tx_len(e), 0, $sformatf("SB_TX_LEN %0d after reset", e));
      read_expect(addr_sb_count(e), 0, $sformatf("SB_COUNT %0d after reset", e));
    end
    read_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);

    // Every row address bit of both buffers, before the engines use them
    for (int port = 0; port < 2; port++) begin
      for (int b = 0; b < 9; b++) begin
        int row;
        row = b < 8 ? 8'h55 ^ (8'd1 << b) : 8'h55;
        reg_write(addr_sb(port, row, 0), {8'(port), 8'(b), 16'hA000});
        reg_write(addr_sb(port, row, 1), {16'h5000, 8'(b), 8'(port)});
      end
      for (int b = 0; b < 9; b++) begin
        int row;
        row = b < 8 ? 8'h55 ^ (8'd1 << b) : 8'h55;
        read_expect(addr_sb(port, row, 0), {8'(port), 8'(b), 16'hA000}, $sformatf("buffer %0d row %0d low", port, row));
        read_expect(addr_sb(port, row, 1), {16'h5000, 8'(b), 8'(port)}, $sformatf("buffer %0d row %0d high", port, row));
      end
    end

    for (int e = 0; e < 3; e++) begin
      sb_div[e] = 8 + 2 * (e % 2);
      reg_write(addr_sb_div(e), sb_div[e]);
    end
    read_expect(addr_sb_div(1), 10, "SB_DIV 1");
    sb_div[1] = 8;
    reg_write(addr_sb_div(1), 8);

    // A frame broken off at the reset bit time on engine 3 runs beside the other engines
    fork
      sideband_engine3();
      sideband_engine0();
      sideband_engine1();
      sideband_engine2();
      sideband_buffer();
    join
    for (int e = 0; e < 4; e++)
      if (sb_frames[e].size() != 0)
        fail($sformatf("sbtx %0d sent a frame nobody asked for", e));
    sb_count_sideband();
  endtask

  // Lanes of a port in lockstep: each pair of lanes gets one stream, and must send one stream
  task automatic test_bonding();
    logic [31:0] status [4];
    logic [31:0] bond;
    longint grid [8];
    watchdog_cycles = 90000;
    for (int d = 0; d < 8; d++)
      streams[d] = new((d / 4) * 4 + d % 2, seed);
    wait_cycles(40);
    for (int d = 0; d < 8; d++)
      pair_check[d] = 1'b1;

    bring_up(BOTH_PORTS, 1'b0);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(600);

    // The streams were swapped under a lane that may have locked already, so EVENTS start from here
    for (int k = 0; k < 4; k++)
      reg_write(addr_lane(k, LANE_EVENTS), 32'h3);

    // Back to SLOS, then TS1 and TS2 sent without a pause, so ready changes while they pass
    set_fill(ALL_DIRS, FILL_DATA);
    push_slos(ALL_DIRS, 2);
    wait_sent(ALL_DIRS);
    for (int d = 0; d < 8; d++) begin
      streams[d].loose = 1'b1;
      streams[d].ready = 1'b0;
    end
    push_training(ALL_DIRS, TYPE_BYTE_TS1, 6, 1'b1, 1'b0);
    push_training(ALL_DIRS, TYPE_BYTE_TS2, 10, 1'b1, 1'b0);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_sent(ALL_DIRS);
    wait_bond(BOTH_PORTS, TRAIN_TS2, 0);
    for (int d = 0; d < 8; d++) begin
      streams[d].loose = 1'b0;
      streams[d].ready = 1'b1;
    end
    wait_cycles(400);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    for (int k = 0; k < 4; k++)
      reg_read(addr_lane(k, LANE_STATUS), status[k]);
    if (status[0][2:0] != status[1][2:0] || status[2][2:0] != status[3][2:0])
      fail($sformatf("lanes of a port disagree: STATUS %h %h %h %h", status[0], status[1], status[2], status[3]));

    // Gen3 with TS2 still passing while the mode changes
    set_fill(ALL_DIRS, FILL_DATA);
    for (int d = 0; d < 8; d++)
      streams[d].loose = 1'b1;
    push_training(ALL_DIRS, TYPE_BYTE_TS2, 12, 1'b1, 1'b1);
    wait_gen3(BOTH_PORTS, 1'b1);
    for (int d = 0; d < 8; d++)
      streams[d].gen3 = 1'b1;
    acquire(BOTH_PORTS);
    for (int d = 0; d < 8; d++)
      streams[d].loose = 1'b0;
    train(BOTH_PORTS, 1'b1, 1'b1);
    for (int d = 0; d < 8; d++)
      streams[d].mix_request = 1'b1;
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(800);
    gen3_retrain_rounds();

    // Retrains that cut frames with rewritten fields on port 0
    cut_frame_rounds('{0, 3});

    // Back to Gen2: TS2 without the request, then SLOS
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    for (int d = 0; d < 8; d++)
      grid[d] = streams[d].built_bits;
    watch_begin(ALL_DIRS);
    push_training(ALL_DIRS, TYPE_BYTE_TS2, 2, 1'b0, 1'b0);
    for (int d = 0; d < 8; d++)
      streams[d].loose = 1'b1;
    push_slos(ALL_DIRS, 2);
    wait_gen3(BOTH_PORTS, 1'b0);
    for (int d = 0; d < 8; d++) begin
      streams[d].gen3 = 1'b0;
      streams[d].loose = 1'b0;
    end
    check_mode_change_frames(grid);
    bring_up(BOTH_PORTS, 1'b0);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(600);

    // Mode changes are no loss of lock
    for (int k = 0; k < 4; k++)
      read_expect(addr_lane(k, LANE_EVENTS), 0, $sformatf("lane %0d EVENTS after Gen3 and back", k));

    // Retrain: lane 0 dn alone loses lock in the active state, both lanes search again
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    pair_check[0] = 1'b0;
    pair_check[2] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      symbol_t bad;
      bad = make_symbol(SYM_DATA, streams[0].random128());
      bad.header_error = i % 2 ? 2'b10 : 2'b01;
      streams[0].push(bad);
      streams[2].push_data(1);
    end
    wait_sent(8'h05);
    reg_read(addr_lane(0, LANE_EVENTS), status[0]);
    if (!status[0][0])
      fail($sformatf("lane 0 EVENTS %h: dn lost lock not set", status[0]));
    read_expect(addr_lane(1, LANE_EVENTS), 0, "lane 1 EVENTS after a retrain, which is no loss of lock");
    acquire(2'b01);
    pair_check[0] = 1'b1;
    pair_check[2] = 1'b1;
    train(2'b01, 1'b0, 1'b1);
    reg_write(addr_lane(0, LANE_EVENTS), 32'h3);
    read_expect(addr_lane(0, LANE_EVENTS), 0, "lane 0 EVENTS after clearing");
    reg_read(ADDR_BOND, bond);
    if (bond[1:0] != TRAIN_ACTIVE || bond[5:4] != TRAIN_ACTIVE)
      fail($sformatf("BOND %h after retraining, want both ports active", bond));
  endtask

  // One round of a partner's training in Gen3, in whole frames: SLOS in 2 frames, TS1 in 38, TS2
  // with the Gen3 request in 70 and data in 50. Every set's ready bit is 0, so the rewrite does not
  // depend on when the lane's ready bit changes.
  function automatic void gen3_training_round(int d, bit slos_unlocked);
    symbol_t s;
    for (int i = 0; i < 24; i++) begin
      s = make_symbol(SYM_OS, streams[d].slos_os());
      if (slos_unlocked)
        s.seen = 0;
      streams[d].push(s);
    end
    for (int i = 0; i < 38 * 12; i++)
      streams[d].push_os(streams[d].training_os(TYPE_BYTE_TS1, 4'(streams[d].random64()), 1'b0, 1'b0));
    for (int i = 0; i < 70 * 12; i++)
      streams[d].push_os(streams[d].training_os(TYPE_BYTE_TS2, 4'(streams[d].random64()), 1'b0, 1'b1));
    streams[d].push_data(50 * 12);
  endfunction

  // Port 0 active in Gen3: lane 0 dn misses four markers, and the coordinator retrains the port. The
  // first round's SLOS frames pass while the port searches, so its TS1 and TS2 come after lock and
  // before any SLOS: they leave unchanged and are not reported, and the port stays at SLOS. The
  // second round trains the port back to active, still in Gen3.
  task automatic gen3_retrain_rounds();
    symbol_t bad;
    logic [31:0] bond;
    logic [31:0] data;
    set_fill(8'h0F, FILL_DATA);
    wait_sent(8'h0F);
    pair_check[0] = 1'b0;
    pair_check[2] = 1'b0;
    for (int i = 0; i < 48; i++) begin
      bad = make_symbol(SYM_DATA, streams[0].random128());
      if (i % 12 == 0)
        bad.marker_error = 4'b0010;
      streams[0].push(bad);
      streams[2].push_data(1);
    end
    for (int d = 0; d < 4; d++) begin
      if (d % 2 == 1)
        streams[d].push_data(48);
      streams[d].synced = 1'b0;
      gen3_training_round(d, 1'b1);
    end

    // Lanes 0 and 1 send one stream again once the wrong markers have left
    while (streams[0].queued() > 24 + 108 * 12 + 50 * 12)
      @(negedge clk_core);
    wait_cycles(120);
    pair_check[0] = 1'b1;
    pair_check[2] = 1'b1;

    while (streams[0].queued() > 25 * 12)
      @(negedge clk_core);
    reg_read(ADDR_BOND, bond);
    if (bond[2:0] != {1'b1, TRAIN_SLOS})
      fail($sformatf("BOND %h after a round of TS1 and TS2 that came before any SLOS, want port 0 at SLOS in Gen3", bond));
    for (int d = 0; d < 4; d++)
      gen3_training_round(d, 1'b0);
    wait_sent(8'h0F);
    wait_bond(2'b01, TRAIN_ACTIVE, 1);
    reg_read(addr_lane(0, LANE_EVENTS), data);
    if (data[1:0] != 2'b01)
      fail($sformatf("lane 0 EVENTS %h after four missed markers on dn, want 1", data));
    reg_write(addr_lane(0, LANE_EVENTS), 32'h3);
    set_fill(8'h0F, FILL_MIX);
  endtask

  // The coordinator commands the lower of its lanes' proposals, whichever lane is ahead: lanes 0 and 3
  // lead first, then lanes 1 and 2
  task automatic bond_lower_check();
    bit [7:0] first;
    bit [7:0] second;
    first = 8'hC3;
    second = 8'h3C;
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    push_slos(ALL_DIRS, 2);
    wait_sent(ALL_DIRS);
    wait_bond(BOTH_PORTS, TRAIN_SLOS);
    for (int d = 0; d < 8; d++)
      streams[d].ready = 1'b0;
    push_training(first, TYPE_BYTE_TS1, 3, 1'b0, 1'b0);
    wait_sent(ALL_DIRS);
    wait_cycles(40);
    wait_bond(BOTH_PORTS, TRAIN_SLOS);
    push_training(second, TYPE_BYTE_TS1, 3, 1'b0, 1'b0);
    wait_sent(ALL_DIRS);
    wait_bond(BOTH_PORTS, TRAIN_TS1);
    set_fill(ALL_DIRS, FILL_OTHER);
    push_training(second, TYPE_BYTE_TS2, 2, 1'b0, 1'b0);
    wait_sent(ALL_DIRS);
    wait_cycles(40);
    wait_bond(BOTH_PORTS, TRAIN_TS1);
    push_training(first, TYPE_BYTE_TS2, 2, 1'b0, 1'b0);
    wait_sent(ALL_DIRS);
    wait_bond(BOTH_PORTS, TRAIN_TS2);
    for (int d = 0; d < 8; d++)
      streams[d].ready = 1'b1;
    set_fill(first, FILL_DATA);
    wait_sent(ALL_DIRS);
    wait_cycles(40);
    wait_bond(BOTH_PORTS, TRAIN_TS2);
    set_fill(second, FILL_DATA);
    wait_sent(ALL_DIRS);
    wait_bond(BOTH_PORTS, TRAIN_ACTIVE);
  endtask

  task automatic test_lock();
    logic [31:0] data;
    symbol_t s;
    watchdog_cycles = 420000;
    slos_run_rounds();
    bring_up(BOTH_PORTS, 1'b0);
    bond_lower_check();
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(300);

    // Three invalid headers in a row keep the lock, twice
    write_ctrl(0, 32'h6);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
    for (int d = 0; d < 8; d++)
      for (int i = 0; i < 7; i++) begin
        s = make_symbol(SYM_DATA, streams[d].random128());
        if (i != 3)
          s.header_error = i % 2 ? 2'b10 : 2'b01;
        streams[d].push(s);
      end
    streams[0].push_os(streams[0].training_os(TYPE_BYTE_TS2, 4'd5, 1'b1, 1'b0));
    wait_sent(ALL_DIRS);
    for (int k = 0; k < 4; k++) begin
      read_expect(addr_lane(k, LANE_EVENTS), 0, $sformatf("lane %0d EVENTS after three invalid headers", k));
      read_expect(addr_lane(k, LANE_STATUS), 32'h18, $sformatf("lane %0d STATUS after three invalid headers", k), 32'h18);
    end
    if (irq)
      fail("irq high without a lock loss");

    // Four lose it. Port 0 is active, so lane 1 searches again too.
    set_fill(8'h0F, FILL_DATA);
    wait_sent(8'h0F);
    for (int d = 0; d < 4; d++) begin
      streams[d].rewrite = 1'b0;
      streams[d].seen = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      s = make_symbol(SYM_DATA, streams[0].random128());
      s.header_error = i % 2 ? 2'b10 : 2'b01;
      streams[0].push(s);
    end
    streams[0].push_data(5);
    streams[0].push(unchanged_ts1(0));
    for (int d = 1; d < 4; d++) begin
      streams[d].push_data(10);
      streams[d].push(unchanged_ts1(d));
    end
    wait_sent(8'h0F);
    reg_read(addr_lane(0, LANE_EVENTS), data);
    if (data[1:0] != 2'b01)
      fail($sformatf("lane 0 EVENTS %h after four invalid headers on dn, want 1", data));
    if (!irq)
      fail("irq low after a lock loss with its interrupt enabled");
    read_expect(ADDR_IRQ_STATUS, 32'h100, "IRQ_STATUS after lane 0 lock loss", 32'hF00);
    read_expect(addr_lane(1, LANE_EVENTS), 0, "lane 1 EVENTS after a retrain, which is no loss of lock");
    acquire(2'b01);
    reg_write(addr_lane(0, LANE_EVENTS), 32'h3);
    wait_cycles(8);
    read_expect(ADDR_IRQ_STATUS, 32'h000, "IRQ_STATUS after clearing EVENTS", 32'hF00);
    if (irq)
      fail("irq high after clearing EVENTS");
    train(2'b01, 1'b0, 1'b1);
    set_fill(8'h0F, FILL_MIX);
    wait_cycles(300);

    // Gen3: three missed markers keep the lock, four lose it
    bring_up(BOTH_PORTS, 1'b1);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(300);
    write_ctrl(2, 32'h6);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0400);
    set_fill(8'h20, FILL_DATA);
    wait_sent(8'h20);
    for (int i = 0; i < 36; i++) begin
      s = make_symbol(SYM_DATA, streams[5].random128());
      if (i % 12 == 0)
        s.marker_error = 4'b0100;
      streams[5].push(s);
    end
    set_fill(8'h20, FILL_MIX);
    wait_sent(8'h20);
    read_expect(addr_lane(2, LANE_EVENTS), 0, "lane 2 EVENTS after three missed markers");
    read_expect(addr_lane(2, LANE_STATUS), 32'h1C, "lane 2 STATUS after three missed markers", 32'h1C);

    set_fill(8'hF0, FILL_DATA);
    wait_sent(8'hF0);
    for (int d = 4; d < 8; d++) begin
      streams[d].rewrite = 1'b0;
      streams[d].seen = 1'b0;
      streams[d].fec_on = 1'b0;
    end
    for (int i = 0; i < 60; i++) begin
      s = make_symbol(SYM_DATA, streams[5].random128());
      if (i % 12 == 0 && i < 48)
        s.marker_error = i % 24 ? 4'b0001 : 4'b1000;
      streams[5].push(s);
    end
    for (int d = 4; d < 8; d++) begin
      if (d != 5)
        streams[d].push_data(60);
      streams[d].push_data(5);
      streams[d].push(unchanged_ts1(d));
      streams[d].push_data(6);
    end
    wait_sent(8'hF0);
    reg_read(addr_lane(2, LANE_EVENTS), data);
    if (data[1:0] != 2'b10)
      fail($sformatf("lane 2 EVENTS %h after four missed markers on up, want 2", data));
    read_expect(ADDR_IRQ_STATUS, 32'h400, "IRQ_STATUS after lane 2 lock loss", 32'hF00);
    read_expect(addr_lane(3, LANE_EVENTS), 0, "lane 3 EVENTS after a retrain, which is no loss of lock");
    acquire(2'b10);
    reg_write(addr_lane(2, LANE_EVENTS), 32'h3);
    train(2'b10, 1'b1, 1'b1);
    set_fill(8'hF0, FILL_MIX);
    wait_cycles(400);
    search_rounds();

    // False markers in ordered sets of every frame, met by the searches after a retrain
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    pattern_quiet = 1'b0;
    false_marker_rounds(PATTERN_TS1_RUN, 4);
    false_marker_rounds(PATTERN_TS2_IN_3, 4);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);

    // SLOS runs with idle blocks, from a second power-up
    power_up_again();
    period_rounds();

    // Runs whose data blocks complete a false SLOS marker, from a third, on port 1 alone
    power_up_again();
    decoy_rounds(1);

    // The same with two data blocks, where only the second content rule shows the false marker
    power_up_again();
    decoy_rounds(2);
  endtask

  localparam int GEN2_LOCK_HEADERS = 32;
  localparam int SEARCH_FIRST_BIT = 3;     // search_bits holds three bits from before the first slice

  // A 0,1 header followed by the SLOS type byte
  function automatic bit slos_start_at(int d, int position);
    if (search_bits[d][position] || !search_bits[d][position + 1])
      return 1'b0;
    for (int i = 0; i < 8; i++)
      if (search_bits[d][position + 2 + i] != TYPE_BYTE_SLOS[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // The header and the 158 bits before it each equal the bit 132 places earlier. A partner from
  // before the first slice never counts as equal.
  function automatic bit header_repeated(int d, int position);
    if (position - 158 - 132 < SEARCH_FIRST_BIT)
      return 1'b0;
    for (int i = position - 158; i <= position + 1; i++)
      if (search_bits[d][i] != search_bits[d][i - 132])
        return 1'b0;
    return 1'b1;
  endfunction

  // A repeated header passes only as part of an SLOS marker
  function automatic bit gen2_header_valid(int d, int position);
    if (search_bits[d][position] == search_bits[d][position + 1])
      return 1'b0;
    if (!header_repeated(d, position))
      return 1'b1;
    if (search_bits[d][position])
      return slos_start_at(d, position - 66);
    return search_bits[d][position - 66] && !search_bits[d][position - 65] && slos_start_at(d, position - 132);
  endfunction

  // The two blocks from a marker's 0,1 header, read as a ring, hold the marker only at their start
  function automatic bit marker_slos_clean(int d, int position);
    logic [131:0] ring;
    for (int i = 0; i < 132; i++)
      ring[i] = search_bits[d][position - 67 + i];
    return ring_marker_only_at_start(ring);
  endfunction

  // SLOS marker whose 1,0 header ends at the given bit, with the 1,0 header of the block before it.
  // Every bit of it must come from the first slice on.
  function automatic bit slos_marker_end(int d, int position);
    if (position - 133 < SEARCH_FIRST_BIT)
      return 1'b0;
    return search_bits[d][position - 1] && !search_bits[d][position] && slos_start_at(d, position - 67)
           && search_bits[d][position - 133] && !search_bits[d][position - 132];
  endfunction

  // Search from a known first slice. The bench runs the search and lock rules on the bits it sent and
  // predicts exactly which ordered sets (Gen2) or frames (Gen3) are reported once the direction locks.
  // In Gen2 an SLOS synchronises the direction after lock, and only then are other sets reported. An
  // SLOS whose first block came before lock, or whose pair is broken, may or may not count as the
  // first SLOS after lock, so the replay gives a range. locks and losses hold the header of each
  // block that locked and of each one that lost lock, first_move the slice bit where the first
  // marker moved to ends (-1 without a move), and meets the end of every marker that the search moved
  // to or checked at its candidate, in order.
  //
  // The Gen2 search goes slice by slice, because after its own header check there a candidate may
  // move to the last SLOS marker of its slice. Once anchored it moves only for a marker 1 to 122 bits
  // after its anchor, or when the slice also holds the candidate's own marker. An anchor whose two
  // blocks break the second content rule is no SLOS, and from the slice after its last bit the
  // candidate is unanchored, with its position and count kept.
  function automatic void gen2_expected_reports(int d, output int least, output int most, output bit locked,
                                                output int locks [$], output int losses [$], output int first_move,
                                                output int meets [$]);
    int total;
    int slice;
    int position;
    int good;
    int bad;
    int reports [2];
    bit synced [2];
    bit searching;
    bit checked;
    bit own;
    bit anchored;
    bit judged;
    bit valid;
    bit ordered;
    bit slos;
    bit slip;
    bit open;
    bit open_locked;
    bit open_slos;
    int anchor;
    int header_end;
    int last_marker;
    bit near;
    total = search_bits[d].size();
    position = SEARCH_FIRST_BIT;
    good = 0;
    bad = 0;
    reports = '{0, 0};
    synced = '{1'b0, 1'b0};
    locked = 1'b0;
    anchored = 1'b0;
    judged = 1'b0;
    anchor = 0;
    locks.delete();
    losses.delete();
    meets.delete();
    first_move = -1;
    open = 1'b0;
    open_locked = 1'b0;
    open_slos = 1'b0;
    for (slice = SEARCH_FIRST_BIT; slice + 32 <= total; slice += 32) begin
      if (anchored && !judged && anchor + 64 < slice) begin
        judged = 1'b1;
        anchored = marker_slos_clean(d, anchor);
      end
      searching = !locked;
      checked = position + 1 < slice + 32;
      own = 1'b0;
      slip = 1'b0;
      header_end = position + 1;
      if (checked) begin
        if (position + 66 > total)
          break;
        valid = gen2_header_valid(d, position);
        ordered = valid && !search_bits[d][position];
        slos = slos_start_at(d, position);
        own = slos_marker_end(d, header_end);
        if (locked) begin
          if (valid) begin
            bad = 0;
          end else if (bad == 3) begin
            locked = 1'b0;
            losses.push_back(position);
            good = 0;
            bad = 0;
            slip = 1'b1;
          end else begin
            bad++;
          end
        end else if (!valid) begin
          good = 0;
          slip = 1'b1;
        end else if (good == GEN2_LOCK_HEADERS - 1) begin
          locked = 1'b1;
          locks.push_back(position);
          bad = 0;
        end else begin
          good++;
        end
        if (!locked)
          synced = '{1'b0, 1'b0};

        // Pairing: block one has the ordered-set header, block two the data header right after it
        if (open && valid && !ordered) begin
          if (open_locked && locked && (open_slos || synced[0]))
            reports[0]++;
          if (open_locked && locked && (open_slos || synced[1]))
            reports[1]++;
          if (open_slos && locked)
            synced[1] = 1'b1;
          if (open_slos && open_locked && locked)
            synced[0] = 1'b1;
        end else if (open && open_slos && open_locked && locked) begin
          synced[1] = 1'b1;
        end
        open = ordered;
        open_locked = locked;
        open_slos = slos;
        position += slip ? 67 : 66;
      end

      // Move to the last marker of the slice, whose next block's header is checked next
      last_marker = -1;
      near = own;
      for (int e = slice; e < slice + 32; e++)
        if (slos_marker_end(d, e)) begin
          last_marker = e;
          near |= e - anchor >= 1 && e - anchor <= 122;
        end
      if (searching && !locked && last_marker >= 0 && (!anchored || near) && !(own && last_marker == header_end)) begin
        if (first_move < 0)
          first_move = last_marker - slice;
        meets.push_back(last_marker);
        good = 0;
        slip = 1'b0;
        position = last_marker + 65;
        anchor = last_marker;
        anchored = 1'b1;
        judged = 1'b0;
      end else if (own) begin
        if (searching)
          meets.push_back(header_end);
        anchor = header_end;
        anchored = 1'b1;
        judged = 1'b0;
      end else if (slip) begin
        anchored = 1'b0;
      end
    end
    least = reports[0] < reports[1] ? reports[0] : reports[1];
    most = reports[0] < reports[1] ? reports[1] : reports[0];
  endfunction

  function automatic bit marker_at(int d, int position);
    return search_bits[d][position] && search_bits[d][position + 1] && !search_bits[d][position + 2]
           && search_bits[d][position + 3];
  endfunction

  // The fourth marker at a candidate locks only if the frame of the second one is a codeword
  function automatic bit second_frame_clean(int d, int fourth);
    logic [1583:0] frame;
    for (int i = 0; i < FRAME_BITS; i++)
      frame[i] = search_bits[d][fourth - 2 * FRAME_BITS - 12 + i];
    return rs_syndromes(frame) == '0;
  endfunction

  function automatic int next_marker(int d, int from);
    for (int position = from; position + 3 < search_bits[d].size(); position++)
      if (marker_at(d, position))
        return position;
    return -1;
  endfunction

  // A frame counts once its last byte is in. Where the cut falls between that byte and the next
  // marker, both counts are accepted.
  function automatic void gen3_expected_frames(int d, output int least, output int most, output bit locked);
    int total;
    int position;
    int good;
    int bad;
    total = search_bits[d].size();
    least = 0;
    most = 0;
    locked = 1'b0;
    good = 1;
    bad = 0;
    position = next_marker(d, 0);
    while (position >= 0 && position + FRAME_BITS + 3 < total) begin
      position += FRAME_BITS;
      if (marker_at(d, position)) begin
        bad = 0;
        if (!locked && good == 3 && !second_frame_clean(d, position)) begin
          good = 1;
          position = next_marker(d, position + 1);
          continue;
        end
        if (!locked) begin
          good++;
          locked = good == 4;
        end
      end else if (locked && bad < 3) begin
        bad++;
      end else begin
        locked = 1'b0;
        good = 1;
        bad = 0;
        position = next_marker(d, position + 1);
        continue;
      end
      if (locked) begin
        if (position - 12 + FRAME_BITS <= total)
          most++;
        if (position + FRAME_BITS + 4 <= total)
          least++;
      end
    end
  endfunction

  task automatic start_search_record(bit [7:0] dirs = ALL_DIRS);
    for (int d = 0; d < 8; d++) begin
      if (!dirs[d])
        continue;
      search_bits[d].delete();
      for (int i = 125; i < 128; i++)
        search_bits[d].push_back(last_valid_word[d][i]);
      search_record[d] = 1'b1;
    end
  endtask

  // Until the given bits have left the PHY model, then pause at once so that a mode change that
  // they cause happens between words
  task automatic pause_when_sent(bit [7:0] dirs);
    longint target [8];
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        while (streams[d].queued() > 0)
          @(negedge clk_core);
    for (int d = 0; d < 8; d++)
      target[d] = streams[d].built_bits;
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        while (streams[d].sent_bits < target[d])
          @(negedge clk_core);
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        pause[d] = 1'b1;
    wait_cycles(60);
  endtask

  localparam int SLIP_ROUNDS = 40;
  localparam int SLICE_BITS = 32;
  localparam int CLEAN_FRAMES = 4;

  // Frame with no marker pattern but its own: frame bit 21 (bit 5 of the first symbol) set and
  // every other payload bit clear. Its parity then holds no false marker either, which it does
  // with an all-zero payload.
  function automatic logic [127:0] clean_symbol(int index, inout logic [22:0] key);
    logic [127:0] sent;
    sent = index == 0 ? 128'h20 : '0;
    return sent ^ key_bits(key, 128);
  endfunction

  // A slip of zeros after the last frame built, then clean frames. The lane misses the old grid's
  // marker in the slip and in each of the first three clean frames, and the fourth miss sends the
  // search on from the slice bit where that marker would end. A slip of 32 to 63 bits leaves no
  // marker from there up to the fourth clean frame's, which then ends at marker_end of a later
  // slice.
  function automatic int push_clean_slip(int d, int marker_end);
    symbol_t slip;
    logic [22:0] key;
    int missed_end;
    missed_end = int'((streams[d].built_bits + 15 + 3 * FRAME_BITS) % SLICE_BITS);
    slip = make_symbol(SYM_SLIP, '0);
    slip.slip_bits = SLICE_BITS + (marker_end - missed_end + SLICE_BITS) % SLICE_BITS;
    slip.slip_given = 1'b1;
    streams[d].push(slip);
    key = streams[d].key;
    for (int i = 0; i < 12 * CLEAN_FRAMES; i++)
      streams[d].push(make_symbol(SYM_DATA, clean_symbol(i % 12, key)));
    return slip.slip_bits;
  endfunction

  // Slips of zeros, width bits in all
  function automatic void push_zero_slips(int d, int width);
    symbol_t slip;
    while (width > 0) begin
      slip = make_symbol(SYM_SLIP, '0);
      slip.slip_bits = width < 127 ? width : 127;
      slip.slip_given = 1'b1;
      streams[d].push(slip);
      width -= slip.slip_bits;
    end
  endfunction

  // Both searches start while no word is valid, Gen2 after rst_quarter_n and Gen3 after the
  // coordinator's mode change
  task automatic search_rounds();
    logic [31:0] data;
    int least;
    int most;
    bit locked;
    int locks [$];
    int losses [$];
    int moved;
    int meets [$];
    int clean_shift [8];
    longint assert_cycle;
    longint release_cycle;

    // Gen2 search, with trigger 0 counting every ordered set (its mask is all zeros)
    quiet_lanes();
    for (int k = 0; k < 4; k++)
      write_ctrl(k, 32'h0);
    for (int d = 0; d < 8; d++)
      set_trigger(d / 2, d % 2, 0, '0, '0, 1'b1);
    set_pause(ALL_DIRS, 1'b1);
    pulse_with_checks(1'b0, 1'b0, 1'b1, 70, assert_cycle, release_cycle);
    wait_gen3(BOTH_PORTS, 1'b0);
    for (int k = 0; k < 4; k++)
      reg_write(addr_lane(k, LANE_CLEAR), 32'h7);
    for (int d = 0; d < 8; d++) begin
      streams[d].gen3 = 1'b0;
      streams[d].push_data(2);
      streams[d].fill = FILL_OTHER;
      streams[d].slos_period = 5;
    end
    start_search_record();
    set_pause(ALL_DIRS, 1'b0);
    wait_locked(4'hF);
    wait_cycles(600);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    set_pause(ALL_DIRS, 1'b1);
    for (int d = 0; d < 8; d++) begin
      search_record[d] = 1'b0;
      streams[d].slos_period = 0;
      gen2_expected_reports(d, least, most, locked, locks, losses, moved, meets);
      if (!locked || least == 0)
        fail($sformatf("%s: Gen2 search of the sent bits ends unlocked or with no ordered set", direction_name(d)));
      reg_read(addr_trig_count(d / 2, d % 2, 0), data);
      if (data < least || data > most)
        fail($sformatf("%s: %0d ordered sets reported after a Gen2 search, want %0d to %0d", direction_name(d), data, least, most));
      note($sformatf("%s: %0d ordered sets reported after a Gen2 search, want %0d to %0d", direction_name(d), data, least, most));
    end
    set_pause(ALL_DIRS, 1'b0);

    // Gen3 search after the switch from Gen2, checked on FEC_FRAMES
    push_slos(ALL_DIRS, 2);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    push_training(ALL_DIRS, TYPE_BYTE_TS1, 4, 1'b0, 1'b0);
    wait_sent(ALL_DIRS);
    wait_bond(BOTH_PORTS, TRAIN_TS1);
    push_training(ALL_DIRS, TYPE_BYTE_TS1, 2, 1'b1, 1'b1);
    push_training(ALL_DIRS, TYPE_BYTE_TS2, 2, 1'b0, 1'b1);
    set_fill(ALL_DIRS, FILL_OTHER);
    pause_when_sent(ALL_DIRS);
    wait_gen3(BOTH_PORTS, 1'b1);
    for (int k = 0; k < 4; k++)
      reg_write(addr_lane(k, LANE_CLEAR), 32'h1);
    for (int d = 0; d < 8; d++) begin
      streams[d].gen3 = 1'b1;
      streams[d].fill = FILL_DATA;
    end
    start_search_record();
    set_pause(ALL_DIRS, 1'b0);
    wait_locked(4'hF);
    wait_cycles(800);
    check_gen3_frames("a Gen3 search");

    // Then grid slips on one lane of each port at a time. The other lane keeps its TS1 marks and
    // so proposes TS1, because a random TS2 seen on the old grid could otherwise clear Gen3 in the
    // coordinator. The first slips lead into clean frames, after which the search finds the new
    // marker first in its slice, at every slice bit in turn in every direction. Slips of zeros
    // then take each grid back to its phase from before them. The rest are random, so that each
    // search starts from a marker at a random bit of a slice.
    //
    // The grid phases that the random slips leave matter to false_marker_rounds. A lock loss there
    // retrains port 0 only while the port is active, and the TS2 in every frame take it out of the
    // active state for a cycle or two per direction and frame.
    set_fill(ALL_DIRS, FILL_QUIET);
    push_training(ALL_DIRS, TYPE_BYTE_TS1, 1, 1'b0, 1'b0);
    wait_sent(ALL_DIRS);
    for (int d = 0; d < 8; d++)
      clean_shift[d] = 0;
    for (int round = 0; round < 2 * (SLICE_BITS + 1 + SLIP_ROUNDS); round++) begin
      bit [7:0] dirs;
      dirs = round % 2 ? 8'h33 : 8'hCC;
      for (int d = 0; d < 8; d++)
        if (dirs[d] && round < 2 * SLICE_BITS) begin
          clean_shift[d] += push_clean_slip(d, (round / 2 + 5 * d) % SLICE_BITS);
        end else if (dirs[d] && round < 2 * SLICE_BITS + 2) begin
          push_zero_slips(d, (FRAME_BITS - clean_shift[d] % FRAME_BITS) % FRAME_BITS);
        end else if (dirs[d]) begin
          symbol_t slip;
          slip = make_symbol(SYM_SLIP, '0);
          slip.slip_bits = 1 + bench_below(127);
          streams[d].push(slip);
        end
      wait_sent(dirs);
      wait_cycles(5 * FRAME_BITS / 32);
      wait_locked(round % 2 ? 4'b0101 : 4'b1010);
      push_training(dirs, TYPE_BYTE_TS1, 1, 1'b0, 1'b0);
      wait_sent(dirs);
    end
    check_gen3_frames("grid slips");
    for (int d = 0; d < 8; d++)
      search_record[d] = 1'b0;
  endtask

  // Port 1 searches inside runs of SLOS of one content, from its first word after power-up and then
  // after rst_core_n alone at the start of each new run. Every partner sends 128 SLOS of a content of
  // its own, 64 TS1, 64 TS2 and data, and its run starts at a random bit of an SLOS. The PHYs of the
  // port stay paused across the reset, so that the replay knows the first slice of the search.
  //
  // Between the first run and the training sets comes a second run of 128 SLOS, shifted off the
  // grid that the direction has locked on. Its content shows a data header at both blocks of the
  // old grid, so only the repeated-header rule applied in lock makes the direction lose lock there
  // and find the new boundary inside the run. An aligner that applies the rule in search alone
  // stays on the old grid until the training sets, and then locks with no SLOS left to synchronise.
  //
  // After its last check, test=lock powers up again with all three resets and the bench's models as
  // at the start of a run, and both ports search the same way in 32 more attempts. Their runs have
  // one idle data block after every SLOS in the first sixteen attempts and two in the last sixteen,
  // and no second run. The keystream restarts after each SLOS, so the idle blocks repeat too and
  // the run repeats every 198 or 264 bits, where the repeated-header rule does not apply. Each run
  // starts where the first SLOS marker, to which the search moves, ends at a chosen slice bit, so
  // that every direction meets its first marker once at each slice bit.
  //
  // Then test=lock powers up a third time, and port 1 searches in four attempts of runs of the same
  // kind with one data block after every SLOS. Its payload completes a second SLOS marker that ends
  // 62 bits before the real one, at an offset where every header of the run is valid. The first
  // slice starts between period bits 133 and 268, where the false marker is the first whole one,
  // and the search must move on from it to the real marker.
  //
  // Last, test=lock powers up a fourth time for four more such attempts on port 1, now with two data
  // blocks after every SLOS. Their payloads complete a false marker 123 to 141 bits after the real
  // one, so each marker lies more than 122 bits after the other. The false offset's two blocks,
  // read as a ring, hold the marker's 12 bits a second time, and only that releases a search that
  // met the false marker first. That second occurrence can start at ring bit 1 to 64 as a whole
  // marker, at 66 to 122 with its 1,0 wrapped to before the 0,1, or at 124 with the type byte
  // wrapped, and each attempt's unit of each direction places it at its own bit from
  // PAIR_REPEAT_AT. The runs also start so that the false marker ends at a different slice bit in
  // each unit where a start allows it.
  //
  // The aligner flags a second marker at one slice bit per form, so short attempts of 24 such units
  // follow, each with eight TS1 and data after it, until each direction kind of port 1 has had every
  // slice bit of the whole and wrapped detectors, and eight of the split one, as the only flag of
  // some unit. Each unit takes the form with the most bits left and starts where its flag falls on a
  // new bit. The TS1 are reported only by a direction locked on the run's blocks.
  localparam int SLOS_RUN_ATTEMPTS = 4;
  localparam int PERIOD_ATTEMPTS = 32;
  localparam bit [7:0] PORT1_DIRS = 8'hF0;
  localparam int SLOS_RUN_SETS = 128;
  localparam int SLOS_RUN_TRAINING = 64;
  localparam int SLOS_RUN_DATA = 24;

  // Index in search_bits of the first whole SLOS of each run, and of the bit after the run
  int slos_run_begin [8];
  int slos_run_end [8];
  int slos_shift_begin [8];

  // Slice bits at which the first move of a run's search was met
  bit [31:0] first_moves [8];

  // Payloads of the idle blocks of every unit, zero but in the false-marker runs
  bit [63:0] idle_payload [8][2];

  // One unit of a run: the stream's SLOS and the idle blocks after it, sent as their payloads XOR
  // keystream bits 0 on
  function automatic logic [263:0] run_unit(int d, int idle);
    logic [22:0] state;
    logic [127:0] keys;
    logic [263:0] unit;
    state = KEY_SEED;
    keys = key_bits(state, 128);
    keys ^= {idle_payload[d][1], idle_payload[d][0]};
    unit = 264'(slos_blocks(streams[d].slos_os()));
    for (int i = 0; i < idle; i++)
      unit[132 + 66 * i +: 66] = {keys[64 * i +: 64], HEADER_DATA};
    return unit;
  endfunction

  // False-marker units: an SLOS and one data block (198 bits) or two (264 bits)
  localparam int DECOY_UNIT = 198;
  localparam int DECOY_REAL_END = 67;
  localparam int DECOY_FALSE_END = 5;
  localparam int PAIR_UNIT = 264;
  localparam int PAIR_NEAREST = 123;
  localparam int PAIR_FARTHEST = 141;

  // Unit length and false marker end of each direction's current false-marker run
  int decoy_unit [8];
  int decoy_false_end [8];

  // Ring bits of the second marker in the false SLOS of every two-block unit, by attempt and then
  // direction. Only bits 8 to 64, 68 to 122 and 124 can hold one. Unit 0 is direction 4's fixed
  // unit of the first attempt, with its second marker at bit 45.
  localparam int PAIR_UNITS = 16;
  localparam int PAIR_REPEAT_AT [PAIR_UNITS] = '{45, 68, 124, 8, 122, 64, 96, 124, 20, 70, 110, 59, 80, 121,
                                                 33, 124};

  // Short attempts after the four full ones, each with far fewer SLOS and a few TS1 after them
  localparam int PAIR_SHORT_MOST = 40;
  localparam int PAIR_SHORT_SETS = 24;
  localparam int PAIR_ALL_UNITS = PAIR_UNITS + 4 * PAIR_SHORT_MOST;
  localparam int PAIR_SPLIT_BITS = 8;
  localparam int PAIR_SHORT_TRIES = 200;
  localparam int PAIR_SHORT_TS1 = 8;

  // Second markers of the false SLOS's ring and slice bit of the false marker's end, by unit
  bit [131:0] pair_repeats [PAIR_ALL_UNITS];
  int pair_false_bit [PAIR_ALL_UNITS];
  bit [31:0] pair_false_bits;

  // Slice bits of the ring detectors already given a unit of their own, by direction kind (dn, up)
  // and form (whole, 1,0 wrapped, type byte wrapped)
  bit [31:0] pair_claimed [2][3];

  // Ends of the SLOS markers in a unit read as a ring
  function automatic void unit_marker_ends(logic [263:0] unit, int bits, output int ends [$]);
    bit found;
    ends.delete();
    for (int e = 0; e < bits; e++) begin
      found = unit[(e + bits - 133) % bits] && !unit[(e + bits - 132) % bits]
              && !unit[(e + bits - 67) % bits] && unit[(e + bits - 66) % bits]
              && unit[(e + bits - 1) % bits] && !unit[e];
      for (int i = 0; i < 8; i++)
        if (unit[(e + bits - 65 + i) % bits] != TYPE_BYTE_SLOS[i])
          found = 1'b0;
      if (found)
        ends.push_back(e);
    end
  endfunction

  // SLOS content and data payload whose unit shows exactly two markers, its own and one 62 bits
  // before it. At that false offset the headers are content bits 2,3 (the type byte gives 1,0),
  // content bits 66,67 and line bits 2,3 of the data block, and the data block's line bits 4 to 11
  // carry 0xA5.
  function automatic void draw_decoy(int d);
    logic [127:0] content;
    logic [127:0] keep;
    logic [63:0] line;
    logic [22:0] state;
    logic [63:0] keys;
    int ends [$];
    int tries;
    state = KEY_SEED;
    keys = 64'(key_bits(state, 64));
    keep = '0;
    keep[67:66] = 2'b11;
    tries = 0;
    do begin
      content = streams[d].random128();
      content[67:66] = HEADER_DATA;
      streams[d].slos_content = streams[d].slos_fit(content, keep);
      line = streams[d].random64();
      line[3:2] = HEADER_ORDERED;
      line[11:4] = TYPE_BYTE_SLOS;
      idle_payload[d] = '{line ^ keys, '0};
      unit_marker_ends(run_unit(d, 1), DECOY_UNIT, ends);
      tries++;
    end while (!(ends.size() == 2 && ends[0] == DECOY_FALSE_END && ends[1] == DECOY_REAL_END) && tries < 100);
    if (tries == 100)
      fail($sformatf("%s: no false-marker unit in 100 draws", direction_name(d)));
    decoy_unit[d] = DECOY_UNIT;
    decoy_false_end[d] = DECOY_FALSE_END;
  endfunction

  function automatic void place_bit(inout logic [263:0] want, inout logic [263:0] keep, inout bit clash,
                                    input int position, input bit value);
    position %= PAIR_UNIT;
    clash |= keep[position] && want[position] != value;
    want[position] = value;
    keep[position] = 1'b1;
  endfunction

  // The marker's 12 bits at bit at of the ring of two blocks that starts at unit bit start
  function automatic void place_marker(inout logic [263:0] want, inout logic [263:0] keep, inout bit clash,
                                       input int start, input int at);
    logic [9:0] opening;
    opening = {TYPE_BYTE_SLOS, HEADER_ORDERED};
    for (int i = 0; i < 10; i++)
      place_bit(want, keep, clash, start + (at + i) % 132, opening[i]);
    for (int i = 0; i < 2; i++)
      place_bit(want, keep, clash, start + (at + 66 + i) % 132, HEADER_DATA[i]);
  endfunction

  // Ring bits past the start at which the marker's 12 bits recur
  function automatic bit [131:0] ring_marker_repeats(logic [131:0] ring);
    logic [131:0] turned;
    bit [131:0] repeats;
    repeats = '0;
    for (int q = 1; q < 132; q++) begin
      turned = (ring >> q) | (ring << (132 - q));
      repeats[q] = turned[1:0] == HEADER_ORDERED && turned[9:2] == TYPE_BYTE_SLOS && turned[67:66] == HEADER_DATA;
    end
    return repeats;
  endfunction

  function automatic string repeats_of(bit [131:0] repeats);
    string text;
    text = "";
    for (int q = 1; q < 132; q++)
      if (repeats[q])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", q)};
    return text == "" ? "none" : text;
  endfunction

  // The two-block unit of direction d shows exactly two markers, its own and a false one 123 to 141
  // bits after it, and every header at the false offset is valid. The SLOS content meets both
  // content rules, and the false offset's two blocks, read as a ring, break the second.
  function automatic bit decoy_pair_fits(int d, output int false_end, output bit [131:0] repeats);
    logic [263:0] unit;
    logic [131:0] ring;
    int ends [$];
    int header;
    false_end = -1;
    repeats = '0;
    unit = run_unit(d, 2);
    unit_marker_ends(unit, PAIR_UNIT, ends);
    if (ends.size() != 2 || ends[0] != DECOY_REAL_END || ends[1] - DECOY_REAL_END < PAIR_NEAREST
        || ends[1] - DECOY_REAL_END > PAIR_FARTHEST)
      return 1'b0;
    false_end = ends[1];
    for (int i = 0; i < 4; i++) begin
      header = (false_end - 1 + 66 * i) % PAIR_UNIT;
      if (unit[header] == unit[(header + 1) % PAIR_UNIT])
        return 1'b0;
    end
    for (int i = 0; i < 132; i++)
      ring[i] = unit[(false_end - 67 + i) % PAIR_UNIT];
    repeats = ring_marker_repeats(ring);
    return slos_marker_only_at_start(streams[d].slos_content) && repeats != '0;
  endfunction

  function automatic int ring_form(int repeat_at);
    return repeat_at <= 64 ? 0 : repeat_at <= 122 ? 1 : 2;
  endfunction

  // The aligner flags a whole second marker at the slice bit of its own end, one with its 1,0
  // wrapped where its 0,1 and type byte end (58 bits before the marker end that it would have), and
  // one with its type byte wrapped at the false marker's end
  function automatic int ring_detect_bit(int repeat_at, int false_bit);
    case (ring_form(repeat_at))
      0:       return (false_bit + repeat_at) % SLICE_BITS;
      1:       return (false_bit + repeat_at - 58) % SLICE_BITS;
      default: return false_bit;
    endcase
  endfunction

  function automatic int repeat_of(bit [131:0] repeats);
    for (int q = 1; q < 132; q++)
      if (repeats[q])
        return q;
    return -1;
  endfunction

  // A short attempt's unit takes the form with the most detector bits still to give a unit, and a
  // ring bit of that form at random
  function automatic int short_repeat_at(int d);
    int left [3];
    for (int f = 0; f < 3; f++)
      left[f] = (f < 2 ? SLICE_BITS : PAIR_SPLIT_BITS) - $countones(pair_claimed[d % 2][f]);
    if (left[2] > left[0] && left[2] > left[1])
      return 124;
    if (left[1] > left[0])
      return 68 + streams[d].below(55);
    return 8 + streams[d].below(57);
  endfunction

  // Content and payloads of a two-block false-marker unit. The real and false markers, a valid header
  // on the block after the false SLOS and the marker's 12 bits at the unit's bit of the false SLOS's
  // ring are placed first, and the other bits are drawn until that bit holds the only second marker.
  // Direction 4's first attempt takes a unit on which a search that anchors on any marker stays at
  // the false one.
  function automatic void draw_decoy_pair(int d, int attempt);
    logic [263:0] want;
    logic [263:0] keep;
    logic [263:0] unit;
    logic [127:0] keys;
    logic [22:0] state;
    bit [131:0] repeats;
    int false_end;
    int tries;
    int repeat_at;
    bit clash;
    bit fits;
    bit header;
    bit short_run;
    short_run = attempt >= SLOS_RUN_ATTEMPTS;
    repeat_at = short_run ? -1 : PAIR_REPEAT_AT[4 * attempt + d - 4];
    if (d == 4 && attempt == 0) begin
      streams[d].slos_content = 128'he232937c6e4b1cc5_1448d2801984cfa5;
      idle_payload[d] = '{64'ha929d6da3f2c652a, 64'h6496814d7b3404cd};
      fits = decoy_pair_fits(d, false_end, repeats) && repeats == 132'(1) << repeat_at;
    end else begin
      state = KEY_SEED;
      keys = key_bits(state, 128);
      tries = 0;
      do begin
        // Some ring bits fit no content, so a short attempt moves on to another after a while
        if (short_run && tries % PAIR_SHORT_TRIES == 0)
          repeat_at = short_repeat_at(d);
        want = '0;
        keep = '0;
        clash = 1'b0;
        false_end = DECOY_REAL_END + PAIR_NEAREST + streams[d].below(PAIR_FARTHEST - PAIR_NEAREST + 1);
        place_marker(want, keep, clash, 0, 0);
        for (int i = 0; i < 2; i++) begin
          place_bit(want, keep, clash, 132 + i, HEADER_DATA[i]);
          place_bit(want, keep, clash, 198 + i, HEADER_DATA[i]);
          place_bit(want, keep, clash, false_end - 133 + i, HEADER_DATA[i]);
        end
        place_marker(want, keep, clash, false_end - 67, 0);
        header = 1'(streams[d].random64());
        place_bit(want, keep, clash, false_end + 65, header);
        place_bit(want, keep, clash, false_end + 66, !header);
        place_marker(want, keep, clash, false_end - 67, repeat_at);
        unit = 264'({streams[d].random128(), streams[d].random128(), streams[d].random128()});
        unit = (want & keep) | (unit & ~keep);
        streams[d].slos_content = {unit[131:68], unit[65:2]};
        idle_payload[d] = '{unit[197:134] ^ keys[63:0], unit[263:200] ^ keys[127:64]};
        fits = !clash && decoy_pair_fits(d, false_end, repeats) && repeats == 132'(1) << repeat_at;
        tries++;
      end while (!fits && tries < (short_run ? 12 * PAIR_SHORT_TRIES : 1000));
    end
    if (!fits)
      fail($sformatf("%s: no two-block false-marker unit for attempt %0d with the second marker at ring bit %0d",
                     direction_name(d), attempt, repeat_at));
    pair_repeats[4 * attempt + d - 4] = repeats;
    decoy_unit[d] = PAIR_UNIT;
    decoy_false_end[d] = false_end;
  endfunction

  function automatic int slice_bit_of(int position);
    return (position - SEARCH_FIRST_BIT) % SLICE_BITS;
  endfunction

  function automatic int decoy_phase(int d, int position);
    return ((position - slos_run_begin[d]) % decoy_unit[d] + decoy_unit[d]) % decoy_unit[d];
  endfunction

  function automatic string phases_of(int d, int meets [$]);
    string text;
    text = "";
    foreach (meets[i])
      text = {text, i > 0 ? " " : "", $sformatf("%0d", decoy_phase(d, meets[i]))};
    return text;
  endfunction

  // The search meets the false marker before any other, and a real marker after it
  function automatic bit decoy_met_first(int d, int meets [$]);
    if (meets.size() < 2 || decoy_phase(d, meets[0]) != decoy_false_end[d])
      return 1'b0;
    foreach (meets[i])
      if (decoy_phase(d, meets[i]) == DECOY_REAL_END)
        return 1'b1;
    return 1'b0;
  endfunction

  // The last width bits of a unit, so that the run after them seems to start inside one
  function automatic void push_run_tail(int d, int width, int idle);
    logic [263:0] tail;
    symbol_t lead;
    tail = run_unit(d, idle) >> (132 + 66 * idle - width);
    while (width > 0) begin
      lead = make_symbol(SYM_SLIP, tail[127:0]);
      lead.slip_bits = width < 127 ? width : 127;
      lead.slip_given = 1'b1;
      streams[d].push(lead);
      tail >>= lead.slip_bits;
      width -= lead.slip_bits;
    end
  endfunction

  // A legal SLOS content with a data header at the two bits of its blocks where a grid shift bits
  // behind them reads its headers. A shift of 2 to 56 or 68 to 122 puts both headers on content bits
  // past the type byte.
  function automatic logic [127:0] shifted_slos(int d, int shift);
    logic [127:0] content;
    logic [127:0] keep;
    int position;
    content = streams[d].random128();
    keep = '0;
    for (int w = 0; w < 2; w++) begin
      position = (132 - shift + 66 * w) % 132;
      position -= position < 66 ? 2 : 4;
      content[position +: 2] = HEADER_DATA;
      keep[position +: 2] = 2'b11;
    end
    return streams[d].slos_fit(content, keep);
  endfunction

  function automatic bit on_run_block(int position, int first, int last);
    return position >= first && position < last && (position - first) % 66 == 0;
  endfunction

  // First move and markers met of the search on the bits that a run queued now would give: the last
  // three bits sent, the bits built but not sent, a part unit of width bits and whole units
  function automatic int first_move_at(int d, int idle, int lead, int width, output int meets [$]);
    logic [263:0] unit;
    int unit_bits;
    int least;
    int most;
    bit locked;
    int locks [$];
    int losses [$];
    int moved;
    unit = run_unit(d, idle);
    unit_bits = 132 + 66 * idle;
    search_bits[d].delete();
    for (int i = 125; i < 128; i++)
      search_bits[d].push_back(last_valid_word[d][i]);
    for (int i = 0; i < lead; i++)
      search_bits[d].push_back(streams[d].rx_acc[i]);
    for (int i = unit_bits - width; i < unit_bits; i++)
      search_bits[d].push_back(unit[i]);
    while (search_bits[d].size() < 5 * 132)
      for (int i = 0; i < unit_bits; i++)
        search_bits[d].push_back(unit[i]);
    gen2_expected_reports(d, least, most, locked, locks, losses, moved, meets);
    search_bits[d].delete();
    return moved;
  endfunction

  // The run starts at a random bit of a unit, or where its first marker ends at slice bit
  // marker_end. The part unit before the first whole SLOS is width bits long. With 66 or more it
  // holds the previous unit's last block header, so that the first whole SLOS is the first that the
  // search can move to, and its marker ends 67 bits after the SLOS starts. It stays short of the
  // previous SLOS's second header, and of 128 bits without idle blocks. The search may meet the
  // run's grid by itself before that marker and then not move, so the widths that fit are tried in
  // turn until the replay moves there.
  //
  // A false-marker run (decoy) starts its first slice after the first bit of the real marker and no
  // later than the first bit of the false one, less the bits built but not sent, so that its first
  // whole marker is the false one. That is period bits 133 to 268 with one data block. The starts are
  // spread over that range by attempt and direction, and from there tried in turn until the replay
  // meets the false marker first. With two data blocks, a start whose false marker ends at a slice
  // bit that no earlier unit of the round used is taken first, and in a short attempt a start that
  // gives the false ring's detector a slice bit with no unit of that direction kind yet.
  function automatic void queue_slos_run(int d, int idle, int marker_end = -1, int attempt = 0, bit decoy = 1'b0,
                                         bit short_run = 1'b0);
    int width;
    int shift;
    int unit;
    int lead;
    int base;
    int widths;
    int first;
    int trial;
    int start;
    int starts;
    int first_start;
    int last_start;
    int meets [$];
    int sets;
    int repeat_at;
    bit fresh;
    unit = 132 + 66 * idle;
    sets = short_run ? PAIR_SHORT_SETS : SLOS_RUN_SETS;
    lead = int'(streams[d].built_bits - streams[d].sent_bits);
    if (!decoy)
      streams[d].draw_slos();
    if (decoy) begin
      if (idle == 1)
        draw_decoy(d);
      else
        draw_decoy_pair(d, attempt);
      first_start = DECOY_REAL_END - 133 + unit + 1;
      last_start = (decoy_false_end[d] - 133 + unit) % unit;
      if (last_start < first_start)
        last_start += unit;
      starts = last_start - lead - first_start + 1;
      first = (4 * attempt + d % 4) * (last_start - first_start + 1) / 16 + streams[d].below(8);
      start = -1;
      width = 0;
      for (int pass = idle == 1; pass < 2 && start < 0; pass++)
        for (int k = 0; k < starts; k++) begin
          trial = first_start + (first + k) % starts;
          width = (unit - (trial + lead) % unit) % unit;
          void'(first_move_at(d, idle, lead, width, meets));
          slos_run_begin[d] = SEARCH_FIRST_BIT + lead + width;
          if (!decoy_met_first(d, meets))
            continue;
          if (short_run) begin
            repeat_at = repeat_of(pair_repeats[4 * attempt + d - 4]);
            fresh = !pair_claimed[d % 2][ring_form(repeat_at)][ring_detect_bit(repeat_at, slice_bit_of(meets[0]))];
          end else begin
            fresh = !pair_false_bits[slice_bit_of(meets[0])];
          end
          if (pass == 1 || fresh) begin
            start = trial;
            break;
          end
        end
      if (start >= 0 && idle == 2) begin
        pair_false_bits[slice_bit_of(meets[0])] = 1'b1;
        repeat_at = repeat_of(pair_repeats[4 * attempt + d - 4]);
        pair_claimed[d % 2][ring_form(repeat_at)][ring_detect_bit(repeat_at, slice_bit_of(meets[0]))] = 1'b1;
      end
      if (start < 0)
        fail($sformatf("%s: no start of false-marker run %0d with %0d data blocks meets the false marker first",
                       direction_name(d), attempt, idle));
      note($sformatf("%s: false-marker run %0d with %0d data blocks starts its first slice at period bit %0d (%0d bits built ahead)",
                     direction_name(d), attempt, idle, start % unit, lead));
    end else if (marker_end < 0) begin
      width = streams[d].below(idle > 0 ? unit : 128);
    end else begin
      base = 66 + ((marker_end - 133 - lead) % SLICE_BITS + SLICE_BITS) % SLICE_BITS;
      widths = ((idle > 0 ? unit - 66 : 128) - base + SLICE_BITS - 1) / SLICE_BITS;
      first = streams[d].below(widths);
      width = base + SLICE_BITS * first;
      for (int k = 0; k < widths; k++) begin
        trial = base + SLICE_BITS * ((first + k) % widths);
        if (first_move_at(d, idle, lead, trial, meets) == marker_end) begin
          width = trial;
          break;
        end
      end
    end
    slos_run_begin[d] = SEARCH_FIRST_BIT + lead + width;
    slos_run_end[d] = slos_run_begin[d] + sets * unit;
    push_run_tail(d, width, idle);
    for (int i = 0; i < sets; i++) begin
      streams[d].push_os(streams[d].slos_os());
      for (int j = 0; j < idle; j++)
        streams[d].push(make_symbol(SYM_DATA, 128'(idle_payload[d][j])));
    end

    // Second run, off the grid of the first
    if (idle == 0) begin
      shift = 2 + streams[d].below(110);
      if (shift > 56)
        shift += 11;
      streams[d].slos_content = shifted_slos(d, shift);
      push_run_tail(d, shift, 0);
      slos_shift_begin[d] = slos_run_end[d] + shift;
      for (int i = 0; i < SLOS_RUN_SETS; i++)
        streams[d].push_os(streams[d].slos_os());
    end

    for (int i = 0; i < (short_run ? PAIR_SHORT_TS1 : 2 * SLOS_RUN_TRAINING); i++)
      streams[d].push_os(streams[d].training_os(i < SLOS_RUN_TRAINING ? TYPE_BYTE_TS1 : TYPE_BYTE_TS2,
                                                4'(streams[d].random64()), 1'b0, 1'b0));
    streams[d].push_data(SLOS_RUN_DATA);
  endfunction

  // Replay of the shifted run: lock on the first run, one loss inside the shifted run and a relock
  // on its block boundary
  function automatic void check_shifted_run(int d, int attempt, bit locked, int locks [$], int losses [$]);
    int shift_end;
    shift_end = slos_shift_begin[d] + SLOS_RUN_SETS * 132;
    if (locks.size() > 0 && on_run_block(locks[0], slos_run_begin[d], slos_run_end[d])) begin
      // The old grid passes the plain header check up to the end of the shifted run
      for (int position = locks[0]; position < shift_end; position += 66)
        if (search_bits[d][position] == search_bits[d][position + 1]) begin
          fail($sformatf("%s: SLOS run %0d has an invalid header at bit %0d of the first run's grid", direction_name(d),
                         attempt, position));
          break;
        end
    end
    if (losses.size() != 1 || losses[0] < slos_run_end[d] || losses[0] >= shift_end)
      fail($sformatf("%s: replay of SLOS run %0d loses lock %0d times, first at bit %0d, want once at %0d to %0d",
                     direction_name(d), attempt, losses.size(), losses.size() > 0 ? losses[0] : -1, slos_run_end[d],
                     shift_end));
    if (!locked || locks.size() != 2 || !on_run_block(locks[1], slos_shift_begin[d], shift_end))
      fail($sformatf("%s: replay of SLOS run %0d relocks at bit %0d, not on a block boundary of the shifted run at %0d to %0d",
                     direction_name(d), attempt, locks.size() > 1 ? locks[$] : -1, slos_shift_begin[d], shift_end));
    note($sformatf("%s: SLOS run %0d locked at bit %0d (run from %0d), lost at %0d, relocked at %0d (run from %0d)",
                   direction_name(d), attempt, locks.size() > 0 ? locks[0] : -1, slos_run_begin[d],
                   losses.size() > 0 ? losses[0] : -1, locks.size() > 0 ? locks[$] : -1, slos_shift_begin[d]));
  endfunction

  // With order 0 or more, the first SLOS marker of direction d's run ends at slice bit
  // (order + 5d) mod 32. A decoy attempt sends false-marker runs, with idle data blocks per SLOS. A
  // short one sends few of them and only eight TS1 and data after them, so its lanes stop short of
  // active training.
  task automatic slos_run_attempt(int attempt, int idle, bit [7:0] dirs, int order = -1, bit decoy = 1'b0,
                                  bit short_run = 1'b0);
    logic [31:0] data;
    int least;
    int most;
    bit locked;
    int locks [$];
    int losses [$];
    int moved;
    int meets [$];
    string run;
    bit [3:0] lanes;
    longint assert_cycle;
    longint release_cycle;
    lanes = {|dirs[7:6], |dirs[5:4], |dirs[3:2], |dirs[1:0]};
    run = $sformatf("%s %0d", !decoy ? "SLOS run" : idle == 1 ? "false-marker run" : short_run
                    ? "short two-block false-marker run" : "two-block false-marker run", attempt);
    if (attempt > 0) begin
      wait_sent(dirs);
      set_pause(dirs, 1'b1);
    end
    clear_counters(lanes);
    for (int d = 0; d < 8; d++) begin
      if (!dirs[d])
        continue;
      streams[d].fill = FILL_DATA;
      streams[d].rewrite = ctrl_value[d / 2][1];
      streams[d].seen = 1'b1;
      streams[d].synced = 1'b0;
      streams[d].ready = 1'b0;
      queue_slos_run(d, idle, order < 0 ? -1 : (order + 5 * d) % SLICE_BITS, attempt, decoy, short_run);
    end
    start_search_record(dirs);
    if (attempt > 0) begin
      pulse_with_checks(1'b1, 1'b0, 1'b0, 64, assert_cycle, release_cycle);
      // Past the words that the reset may drop, so that the first word after the pause is the first slice
      wait_cycles(48);
    end
    set_pause(dirs, 1'b0);
    wait_sent(dirs);
    set_pause(dirs, 1'b1);

    // Trigger 0 counts every ordered set reported
    for (int d = 0; d < 8; d++) begin
      if (!dirs[d])
        continue;
      search_record[d] = 1'b0;
      gen2_expected_reports(d, least, most, locked, locks, losses, moved, meets);
      if (moved >= 0 && !decoy)
        first_moves[d][moved] = 1'b1;
      if (decoy && !decoy_met_first(d, meets))
        fail($sformatf("%s: replay of %s meets markers at period bits %s, want the false one (%0d) first and then the real one (%0d)",
                       direction_name(d), run, phases_of(d, meets), decoy_false_end[d], DECOY_REAL_END));
      if (locks.size() == 0 || !on_run_block(locks[0], slos_run_begin[d], slos_run_end[d]))
        fail($sformatf("%s: replay of %s locks first at bit %0d, not on a block boundary of the run at %0d to %0d",
                       direction_name(d), run, locks.size() > 0 ? locks[0] : -1, slos_run_begin[d],
                       slos_run_end[d]));
      if (idle == 0) begin
        check_shifted_run(d, attempt, locked, locks, losses);
      end else begin
        if (!locked || locks.size() != 1 || losses.size() != 0)
          fail($sformatf("%s: replay of %s locks %0d times and loses lock %0d times, want one lock",
                         direction_name(d), run, locks.size(), losses.size()));
        if (decoy)
          note($sformatf("%s: %s met markers at period bits %s and locked at bit %0d (run from %0d)",
                         direction_name(d), run, phases_of(d, meets), locks.size() > 0 ? locks[0] : -1,
                         slos_run_begin[d]));
        if (decoy && idle == 2 && meets.size() > 0) begin
          pair_false_bit[4 * attempt + d - 4] = slice_bit_of(meets[0]);
          $display("%s: %s has its false marker end at slice bit %0d and the false SLOS ring's second marker at bit %s",
                   direction_name(d), run, slice_bit_of(meets[0]), repeats_of(pair_repeats[4 * attempt + d - 4]));
          note($sformatf("%s: %s has the false ring flagged at slice bit %0d", direction_name(d), run,
                         ring_detect_bit(repeat_of(pair_repeats[4 * attempt + d - 4]), slice_bit_of(meets[0]))));
        end
        else
          note($sformatf("%s: SLOS run %0d with %0d idle blocks moved at slice bit %0d and locked at bit %0d (run from %0d)",
                         direction_name(d), attempt, idle, moved, locks.size() > 0 ? locks[0] : -1, slos_run_begin[d]));
      end
      reg_read(addr_trig_count(d / 2, d % 2, 0), data);
      if (data < least || data > most)
        fail($sformatf("%s: %0d ordered sets reported after %s, want %0d to %0d", direction_name(d), data, run,
                       least, most));
      note($sformatf("%s: %0d ordered sets reported after %s, want %0d to %0d", direction_name(d), data, run, least,
                     most));
    end
    if (!short_run)
      read_expect(ADDR_BOND, dirs[0] ? 32'h33 : 32'h30, $sformatf("BOND after %s", run), dirs[0] ? 32'hFF : 32'hF0);
    for (int k = 0; k < 4; k++) begin
      if (!lanes[k])
        continue;
      if (short_run)
        read_expect(addr_lane(k, LANE_STATUS), 32'h18, $sformatf("lane %0d STATUS after %s", k, run), 32'h1C);
      else
        read_expect(addr_lane(k, LANE_STATUS), 32'h1B, $sformatf("lane %0d STATUS after %s", k, run), 32'h1F);
      if (idle == 0) begin
        read_expect(addr_lane(k, LANE_EVENTS), 32'h3, $sformatf("lane %0d EVENTS after shifted SLOS run %0d", k, attempt));
        reg_write(addr_lane(k, LANE_EVENTS), 32'h3);
      end else begin
        read_expect(addr_lane(k, LANE_EVENTS), 32'h0, $sformatf("lane %0d EVENTS after %s", k, run));
      end
    end
    set_pause(dirs, 1'b0);
  endtask

  task automatic slos_run_rounds();
    for (int d = 4; d < 8; d++)
      set_trigger(d / 2, d % 2, 0, '0, '0, 1'b1);
    for (int attempt = 0; attempt < SLOS_RUN_ATTEMPTS; attempt++)
      slos_run_attempt(attempt, 0, PORT1_DIRS);
    for (int k = 0; k < 4; k++)
      read_expect(addr_lane(k, LANE_EVENTS), 0, $sformatf("lane %0d EVENTS after the SLOS runs", k));
  endtask

  // Sixteen attempts with one idle block after every SLOS, then sixteen with two, on both ports
  task automatic period_rounds();
    for (int d = 0; d < 8; d++) begin
      set_trigger(d / 2, d % 2, 0, '0, '0, 1'b1);
      first_moves[d] = '0;
    end
    for (int attempt = 0; attempt < PERIOD_ATTEMPTS; attempt++)
      slos_run_attempt(attempt, attempt < PERIOD_ATTEMPTS / 2 ? 1 : 2, ALL_DIRS, attempt);
    for (int k = 0; k < 4; k++)
      read_expect(addr_lane(k, LANE_EVENTS), 0, $sformatf("lane %0d EVENTS after the SLOS runs", k));
    for (int d = 0; d < 8; d++)
      if (first_moves[d] != '1)
        fail($sformatf("%s: first moves of the SLOS runs at slice bits %b, want every bit", direction_name(d),
                       first_moves[d]));
  endtask

  task automatic decoy_rounds(int idle);
    for (int d = 4; d < 8; d++)
      set_trigger(d / 2, d % 2, 0, '0, '0, 1'b1);
    pair_false_bits = '0;
    for (int kind = 0; kind < 2; kind++)
      for (int form = 0; form < 3; form++)
        pair_claimed[kind][form] = '0;
    for (int u = 0; u < PAIR_ALL_UNITS; u++)
      pair_false_bit[u] = -1;
    for (int attempt = 0; attempt < SLOS_RUN_ATTEMPTS; attempt++)
      slos_run_attempt(attempt, idle, PORT1_DIRS, -1, 1'b1);

    // Short attempts until every ring detector has a unit of its own
    if (idle == 2)
      for (int attempt = SLOS_RUN_ATTEMPTS; attempt < SLOS_RUN_ATTEMPTS + PAIR_SHORT_MOST && !ring_detectors_met();
           attempt++)
        slos_run_attempt(attempt, idle, PORT1_DIRS, -1, 1'b1, 1'b1);
    for (int k = 2; k < 4; k++)
      read_expect(addr_lane(k, LANE_EVENTS), 0, $sformatf("lane %0d EVENTS after the false-marker runs with %0d data blocks",
                                                          k, idle));
    for (int d = 4; d < 8; d++)
      idle_payload[d] = '{'0, '0};
    if (idle == 2)
      check_pair_coverage();
  endtask

  // Slice bits at which the replays flag the false rings, by direction kind and form. Every unit's
  // ring holds one second marker alone, so it is the only detection that releases its search.
  function automatic void ring_detectors_seen(output bit [31:0] seen [2][3]);
    int repeat_at;
    for (int kind = 0; kind < 2; kind++)
      for (int form = 0; form < 3; form++)
        seen[kind][form] = '0;
    for (int u = 0; u < PAIR_ALL_UNITS; u++) begin
      if (pair_false_bit[u] < 0)
        continue;
      repeat_at = repeat_of(pair_repeats[u]);
      seen[u % 2][ring_form(repeat_at)][ring_detect_bit(repeat_at, pair_false_bit[u])] = 1'b1;
    end
  endfunction

  function automatic bit ring_detectors_met();
    bit [31:0] seen [2][3];
    ring_detectors_seen(seen);
    for (int kind = 0; kind < 2; kind++)
      if (seen[kind][0] != '1 || seen[kind][1] != '1 || $countones(seen[kind][2]) < PAIR_SPLIT_BITS)
        return 1'b0;
    return 1'b1;
  endfunction

  // Second markers as whole ones, with the 1,0 wrapped (near both ends and between) and with the
  // type byte wrapped alone, and false marker ends at many slice bits
  function automatic void check_pair_coverage();
    int whole;
    int wrapped;
    int early;
    int middle;
    int late;
    int split;
    int ends;
    int units;
    bit [31:0] seen;
    bit [31:0] detected [2][3];
    whole = 0;
    wrapped = 0;
    early = 0;
    middle = 0;
    late = 0;
    split = 0;
    for (int u = 0; u < PAIR_UNITS; u++) begin
      whole += |pair_repeats[u][64:1];
      wrapped += |pair_repeats[u][122:66];
      early += |pair_repeats[u][72:66];
      middle += |pair_repeats[u][110:80];
      late += |pair_repeats[u][122:118];
      split += pair_repeats[u] == 132'(1) << 124;
    end
    seen = '0;
    for (int u = 0; u < PAIR_UNITS; u++)
      if (pair_false_bit[u] >= 0)
        seen[pair_false_bit[u]] = 1'b1;
    ends = $countones(seen);
    $display("two-block false-marker runs: second marker of the false ring whole in %0d units, with its 1,0 wrapped in %0d (%0d at 66 to 72, %0d at 80 to 110, %0d at 118 to 122), with its type byte wrapped alone in %0d; false marker ends at %0d slice bits",
             whole, wrapped, early, middle, late, split, ends);
    if (whole < 4 || wrapped < 4 || early < 1 || middle < 1 || late < 1 || split < 1 || ends < 12)
      fail("two-block false-marker runs miss a kind of second marker in the false ring, or end their false markers at fewer than 12 slice bits");

    // Every slice bit of the whole and wrapped detectors, and eight of the split one, per direction kind
    ring_detectors_seen(detected);
    units = 0;
    for (int u = PAIR_UNITS; u < PAIR_ALL_UNITS; u++)
      units += pair_false_bit[u] >= 0;
    for (int kind = 0; kind < 2; kind++)
      $display("two-block false-marker runs, %s: false rings flagged by the whole-marker detector at slice bits %b, the wrapped one at %b, the split one at %b (%0d units in short attempts on port 1)",
               kind ? "up" : "dn", detected[kind][0], detected[kind][1], detected[kind][2], units);
    if (!ring_detectors_met())
      fail("two-block false-marker runs leave a slice bit of a false ring detector without a unit of its own");
  endfunction

  // FEC_FRAMES against the frames that the recorded bits give, paused
  task automatic check_gen3_frames(string what);
    logic [31:0] data;
    int least;
    int most;
    bit locked;
    set_pause(ALL_DIRS, 1'b1);
    for (int d = 0; d < 8; d++) begin
      gen3_expected_frames(d, least, most, locked);
      if (!locked || most == 0)
        fail($sformatf("%s: Gen3 search of the sent bits after %s ends unlocked or with no frame",
                       direction_name(d), what));
      reg_read(addr_fec_frames(d / 2, d % 2), data);
      if (data < least || data > most)
        fail($sformatf("%s: FEC_FRAMES %0d after %s, want %0d to %0d", direction_name(d), data, what, least, most));
      note($sformatf("%s: FEC_FRAMES %0d after %s, want %0d to %0d", direction_name(d), data, what, least, most));
    end
    set_pause(ALL_DIRS, 1'b0);
  endtask

  task automatic quiet_lanes();
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    for (int d = 0; d < 8; d++) begin
      streams[d].rewrite = 1'b0;
      streams[d].seen = 1'b0;
      streams[d].fec_on = 1'b0;
    end
  endtask

  // One reset port pulsed for length cycles; an access in flight must be answered
  task automatic pulse_with_checks(bit core, bit half, bit quarter, int length, output longint assert_cycle,
                                   output longint release_cycle);
    @(negedge clk_core);
    assert_cycle = cycle + 1;
    note($sformatf("reset core %0b half %0b quarter %0b at %0d", core, half, quarter, assert_cycle));
    if (core || quarter)
      open_drop_window(assert_cycle, length, !(core && half && quarter));
    fork
      apply_reset(core, half, quarter, length);
      begin
        if (half) begin
          wait_cycles(37);
          expect_not_ready = 1'b1;
          wait_cycles(length - 37);
          expect_not_ready = 1'b0;
        end
      end
    join
    release_cycle = cycle;
  endtask

  // Reads of a register from the end of a reset: refused first, then answered, never refused again
  task automatic read_through_release(logic [15:0] addr, logic [31:0] want, int limit, string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    longint start;
    answered = 1'b0;
    start = cycle;
    while (cycle - start < limit + 40) begin
      axi_read(addr, data, resp);
      if (resp == RESP_OKAY) begin
        if (!answered && cycle - start > limit)
          fail($sformatf("%s: first answered %0d cycles after the reset ended", what, cycle - start));
        answered = 1'b1;
        if (data != want)
          fail($sformatf("%s: read %h after reset, want %h", what, data, want));
      end else if (resp == RESP_SLVERR) begin
        if (answered)
          fail($sformatf("%s: SLVERR after an OKAY once the reset ended", what));
      end else begin
        fail($sformatf("%s: response %0d after reset", what, resp));
      end
    end
    if (!answered)
      fail($sformatf("%s: never answered after the reset", what));
  endtask

  // Reads from the end of a reset until one is answered
  task automatic wait_answered(logic [15:0] addr, int limit, string what);
    logic [31:0] data;
    logic [1:0] resp;
    longint start;
    start = cycle;
    do
      axi_read(addr, data, resp);
    while (resp == RESP_SLVERR && cycle - start < limit);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: answered %0d %0d cycles after the reset ended", what, resp, cycle - start));
  endtask

  task automatic check_half_reset_values();
    logic [63:0] now;
    for (int k = 0; k < 4; k++) begin
      read_expect(addr_lane(k, LANE_CTRL), 32'h2, $sformatf("lane %0d CTRL after reset", k));
      read_expect(addr_lane(k, LANE_STORED), 0, $sformatf("lane %0d CAP_STORED after reset", k));
      read_expect(addr_trig_ctrl(k, 0, 0), 0, $sformatf("lane %0d TRIG_CTRL after reset", k));
      read_expect(addr_trig_count(k, 0, 0), 0, $sformatf("lane %0d TRIG_COUNT after reset", k));
      if (!streams[2 * k].gen3)
        read_expect(addr_fec_frames(k, 0), 0, $sformatf("lane %0d FEC_FRAMES after reset", k));
      read_expect(addr_hist_fill(k), 0, $sformatf("HIST_FILL %0d after reset", k));
      read_expect(addr_hist_read(k), 0, $sformatf("HIST_READ %0d after reset", k));
      ctrl_value[k] = 32'h2;
      hist_expected_fill[k] = 0;
      hist_expected_read[k] = 0;
    end
    read_timestamp(now);
    if (now > 1000)
      fail($sformatf("timestamp %0d soon after its reset", now));
  endtask

  // After a reset that cleared the lanes' stream state: a TS1 on every direction must pass unchanged
  task automatic expect_unlocked_after_reset(string what);
    logic [31:0] status;
    for (int k = 0; k < 4; k++) begin
      reg_read(addr_lane(k, LANE_STATUS), status);
      if (status[4:3] != 2'b00)
        fail($sformatf("lane %0d STATUS %h just after %s: still locked", k, status, what));
    end
    for (int d = 0; d < 8; d++) begin
      streams[d].push(unchanged_ts1(d));
      streams[d].push_data(12);
    end
  endtask

  task automatic test_reset_each();
    longint assert_cycle;
    longint release_cycle;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] flight_resp;
    watchdog_cycles = 90000;
    bring_up(BOTH_PORTS, 1'b1);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(200);

    // rst_half_n alone: the stream goes on, registers return to their reset values, and an access
    // in flight is answered with SLVERR
    set_fill(8'h0C, FILL_DATA);
    wait_sent(8'h0C);
    write_ctrl(1, 32'h0);
    streams[2].rewrite = 1'b0;
    streams[3].rewrite = 1'b0;
    set_fill(8'h0C, FILL_MIX);
    set_trigger(0, 0, 0, '0, '0, 1'b1);
    sb_div[0] = 8;
    reg_write(addr_sb_div(0), 8);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0F0F);
    wait_cycles(300);
    set_fill(8'h0C, FILL_DATA);
    wait_sent(8'h0C);
    fork
      begin
        axi_read(addr_sb(0, 9, 0), data, flight_resp);
        if (flight_resp != RESP_SLVERR)
          fail($sformatf("sideband buffer read in flight across rst_half_n answered %0d, want SLVERR", flight_resp));
      end
      begin
        wait (read_outstanding);
        wait_cycles(2);
        pulse_with_checks(1'b0, 1'b1, 1'b0, 80, assert_cycle, release_cycle);
      end
    join
    for (int d = 0; d < 8; d++) begin
      streams[d].capture = 1'b0;
      for (int t = 0; t < MAX_TRIGGERS; t++)
        streams[d].trig_enable[t] = 1'b0;
    end
    axi_write(ADDR_IRQ_ENABLE, 32'h0000_0003, 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("first write after rst_half_n answered %0d", resp));
    if (cycle - release_cycle > 40)
      fail($sformatf("first write after rst_half_n took %0d cycles", cycle - release_cycle));
    read_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written in the first cycle after reset");
    check_half_reset_values();
    read_expect(addr_sb_div(0), 8, "SB_DIV 0 across rst_half_n");
    streams[2].rewrite = 1'b1;
    streams[3].rewrite = 1'b1;

    // A write whose reset came between its address and data beats has no effect
    reg_write(addr_lane(2, LANE_CTRL), 32'h2);
    fork
      axi_write(addr_lane(2, LANE_CTRL), 32'h3, 4'hF, resp, 60);
      begin
        wait_cycles(12);
        pulse_with_checks(1'b0, 1'b1, 1'b0, 64, assert_cycle, release_cycle);
      end
    join
    if (resp != RESP_SLVERR)
      fail($sformatf("write split by rst_half_n answered %0d, want SLVERR", resp));
    read_expect(addr_lane(2, LANE_CTRL), 32'h2, "lane 2 CTRL after a write split by rst_half_n");

    // A write with both beats inside the slave when rst_half_n arrives
    fork
      begin
        axi_write(addr_sb(0, 9, 1), 32'h0BAD_5EED, 4'hF, flight_resp);
        if (flight_resp != RESP_SLVERR)
          fail($sformatf("sideband buffer write in flight across rst_half_n answered %0d, want SLVERR", flight_resp));
      end
      begin
        wait (write_outstanding);
        wait_cycles(2);
        pulse_with_checks(1'b0, 1'b1, 1'b0, 64, assert_cycle, release_cycle);
      end
    join

    // Lane writes and reads started 0 to 7 cycles into rst_half_n. The lane is reset a few stages
    // before the slave, so some access sits in the slave unanswered when the slave's own reset
    // arrives. Every access must be answered, and at least one of each kind with SLVERR.
    begin
      int writes_refused;
      int reads_refused;
      writes_refused = 0;
      reads_refused = 0;
      for (int lead = 0; lead < 8; lead++)
        fork
          begin
            wait_cycles(lead + 1);
            axi_write(addr_lane(3, LANE_CTRL), 32'h3, 4'hF, flight_resp);
            if (flight_resp == RESP_SLVERR)
              writes_refused++;
            else if (flight_resp != RESP_OKAY)
              fail($sformatf("lane write %0d cycles into rst_half_n answered %0d", lead, flight_resp));
          end
          begin
            logic [1:0] read_resp;
            wait_cycles(lead + 1);
            axi_read(addr_lane(2, LANE_STATUS), data, read_resp);
            if (read_resp == RESP_SLVERR)
              reads_refused++;
            else if (read_resp != RESP_OKAY)
              fail($sformatf("lane read %0d cycles into rst_half_n answered %0d", lead, read_resp));
          end
          pulse_with_checks(1'b0, 1'b1, 1'b0, 64, assert_cycle, release_cycle);
        join
      if (writes_refused == 0 || reads_refused == 0)
        fail($sformatf("lane accesses that met rst_half_n: %0d writes and %0d reads answered with SLVERR, want some of each",
                       writes_refused, reads_refused));
      write_ctrl(3, 32'h2);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(400);

    // rst_quarter_n alone for 33 words of active Gen3 traffic: words in flight drop, each direction
    // searches again, the Gen3 request is forgotten and sideband returns to its reset values
    quiet_lanes();
    fork
      pulse_with_checks(1'b0, 1'b0, 1'b1, 132, assert_cycle, release_cycle);
      begin
        wait_cycles(45);
        axi_read(addr_sb_div(0), data, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("SB_DIV read during rst_quarter_n answered %0d", resp));
        axi_write(addr_sb(0, 3, 0), 32'h1234_5678, 4'hF, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("sideband buffer write during rst_quarter_n answered %0d", resp));
      end
    join
    read_through_release(addr_sb_div(0), 250, 32, "SB_DIV 0 after rst_quarter_n");
    sb_div[0] = 250;
    expect_unlocked_after_reset("rst_quarter_n");
    wait_gen3(BOTH_PORTS, 1'b0);
    for (int d = 0; d < 8; d++)
      streams[d].gen3 = 1'b0;
    read_expect(addr_lane(1, LANE_CTRL), 32'h2, "lane 1 CTRL across rst_quarter_n");
    read_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE across rst_quarter_n");
    bring_up(BOTH_PORTS, 1'b1);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(300);

    // rst_core_n alone: registers stay, lanes and coordinators start again in Gen2
    write_ctrl(2, 32'h3);
    quiet_lanes();
    fork
      pulse_with_checks(1'b1, 1'b0, 1'b0, 80, assert_cycle, release_cycle);
      begin
        wait_cycles(45);
        read_expect(addr_lane(2, LANE_CTRL), 32'h3, "lane 2 CTRL during rst_core_n");
      end
    join
    read_through_release(ADDR_BOND, 32'h0, 32, "BOND after rst_core_n");
    expect_unlocked_after_reset("rst_core_n");
    for (int d = 0; d < 8; d++)
      streams[d].gen3 = 1'b0;
    read_expect(addr_lane(2, LANE_CTRL), 32'h3, "lane 2 CTRL after rst_core_n");
    bring_up(BOTH_PORTS, 1'b0);
    set_fill(ALL_DIRS, FILL_MIX);
    wait_cycles(300);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    sb_count_resets(2);
  endtask

  // Minimum-length resets from a random state, and across every cycle of a sideband buffer access
  task automatic random_traffic();
    for (int d = 0; d < 8; d++) begin
      streams[d].fill = FILL_MIX;
      streams[d].mix_training = 0;
      streams[d].mix_other = 10 + bench_below(40);
      gap_percent[d] = bench_below(3) == 0 ? bench_below(30) : 0;
    end
    wait_cycles(100 + bench_below(600));
  endtask

  task automatic test_reset_min();
    longint assert_cycle;
    longint release_cycle;
    logic [31:0] data;
    logic [1:0] resp;
    int order [4];
    int pick;
    bit core;
    bit half;
    bit quarter;
    bit reads;
    int answers [2][2];
    bit answered_from [2];
    int span;
    watchdog_cycles = 120000;
    bench_random_state ^= seed * 64'h9E3779B97F4A7C15;
    void'(bench_random());
    bring_up(BOTH_PORTS, bench_below(2) == 1);
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      int j;
      int keep;
      j = bench_below(i + 1);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end

    for (int step = 0; step < 4; step++) begin
      random_traffic();
      pick = order[step];
      core = pick == 0 || pick == 3;
      half = pick == 1 || pick == 3;
      quarter = pick == 2 || pick == 3;
      note($sformatf("reset core %0b half %0b quarter %0b", core, half, quarter));
      if (core || quarter)
        for (int d = 0; d < 8; d++) begin
          streams[d].rewrite = 1'b0;
          streams[d].seen = 1'b0;
          streams[d].fec_on = 1'b0;
        end
      fork
        pulse_with_checks(core, half, quarter, 64, assert_cycle, release_cycle);
        begin
          // An access in flight when all three resets arrive gets no answer, so it starts inside them
          wait_cycles(core && half && quarter ? 20 + bench_below(40) : bench_below(60));
          axi_read(bench_below(2) ? addr_lane(bench_below(4), LANE_STATUS) : addr_sb(bench_below(2), bench_below(256), bench_below(2)), data, resp);
          if (resp != RESP_OKAY && resp != RESP_SLVERR)
            fail($sformatf("read across a reset answered %0d", resp));
        end
      join
      for (int d = 0; d < 8; d++)
        gap_percent[d] = 0;
      if (half) begin
        check_half_reset_values();
        for (int d = 0; d < 8; d++)
          for (int t = 0; t < MAX_TRIGGERS; t++)
            streams[d].trig_enable[t] = 1'b0;
      end
      if (quarter) begin
        read_through_release(addr_sb_div(1), 250, 80, "SB_DIV 1 after a short reset");
        sb_div[1] = 250;
      end
      if (core || quarter) begin
        // Both resets forget the Gen3 request, so the coordinators return to Gen2
        wait_gen3(BOTH_PORTS, 1'b0);
        for (int d = 0; d < 8; d++)
          streams[d].gen3 = 1'b0;
        acquire(BOTH_PORTS);
        train(BOTH_PORTS, streams[0].gen3, 1'b1);
        for (int d = 0; d < 8; d++)
          streams[d].mix_request = streams[d].gen3;
      end
      for (int d = 0; d < 8; d++) begin
        streams[d].mix_training = 10;
        streams[d].mix_other = 20;
      end
      set_fill(ALL_DIRS, FILL_MIX);
      wait_cycles(200);
    end

    // A sideband buffer access with rst_quarter_n or rst_half_n starting in each of its cycles
    quiet_lanes();
    for (int d = 0; d < 8; d++)
      phy_on[d] = 1'b0;
    reads = seed % 2 == 1;
    answers = '{'{0, 0}, '{0, 0}};
    answered_from = '{1'b0, 1'b0};
    reg_read(addr_sb(1, 40, 0), data);
    span = 2 * int'(read_latency) + 12;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -2; offset < span; offset++) begin
        logic [31:0] want;
        want = 32'hC0FF_EE00 | offset[7:0];
        reg_write(addr_sb(1, 40, 0), want);
        reg_write(addr_sb(1, 40, 1), ~want);
        fork
          begin
            if (reads) begin
              axi_read(addr_sb(1, 40, 1), data, resp);
              if (resp == RESP_OKAY && data != ~want)
                fail($sformatf("buffer read across a reset: %h, want %h", data, ~want));
            end else begin
              axi_write(addr_sb(1, 40, 1), 32'h0BAD_0000 | offset[7:0], 4'hF, resp);
            end
            if (resp != RESP_OKAY && resp != RESP_SLVERR)
              fail($sformatf("buffer access across a reset answered %0d", resp));
          end
          begin
            wait_cycles(offset + 2);
            pulse_with_checks(1'b0, kind == 1, kind == 0, 64, assert_cycle, release_cycle);
          end
        join
        if (kind == 0)
          sb_div[1] = 250;
        wait_answered(addr_sb(1, 40, 0), 64, "sideband buffer after a reset");
        answers[kind][resp == RESP_OKAY]++;
        // Later resets find the access further on, so once one access is answered OKAY, all later ones are
        if (resp == RESP_OKAY)
          answered_from[kind] = 1'b1;
        else if (answered_from[kind])
          fail($sformatf("buffer access with a reset %0d cycles after it answered SLVERR after an earlier one was OKAY", offset + 2));
        if (!reads) begin
          reg_read(addr_sb(1, 40, 1), data);
          if (data != ~want && data != (32'h0BAD_0000 | offset[7:0]))
            fail($sformatf("buffer row after a write across a reset holds %h", data));
        end
      end
    $display("sideband buffer %0s over %0d start cycles across rst_quarter_n: %0d OKAY, %0d SLVERR; across rst_half_n: %0d OKAY, %0d SLVERR",
             reads ? "reads" : "writes", span + 2, answers[0][1], answers[0][0], answers[1][1], answers[1][0]);
  endtask

  // A word pattern taken from the address, so that a write landing on the wrong word shows
  function automatic logic [31:0] register_pattern(logic [15:0] addr, bit inverted);
    return (32'(addr) * 32'h9E37_79B1) ^ {32{inverted}};
  endfunction

  // Every value and mask word of every trigger, written in full and read back, then again inverted,
  // so each stored bit is read as 1 and as 0
  task automatic check_trigger_registers();
    for (int inverted = 0; inverted < 2; inverted++) begin
      for (int k = 0; k < 4; k++)
        for (int direction = 0; direction < 2; direction++)
          for (int t = 0; t < TRIGGERS; t++)
            for (int i = 0; i < 4; i++) begin
              reg_write(addr_trig_value(k, direction, t, i), register_pattern(addr_trig_value(k, direction, t, i), inverted[0]));
              reg_write(addr_trig_mask(k, direction, t, i), register_pattern(addr_trig_mask(k, direction, t, i), inverted[0]));
            end
      for (int k = 0; k < 4; k++)
        for (int direction = 0; direction < 2; direction++)
          for (int t = 0; t < TRIGGERS; t++)
            for (int i = 0; i < 4; i++) begin
              read_expect(addr_trig_value(k, direction, t, i), register_pattern(addr_trig_value(k, direction, t, i), inverted[0]),
                          $sformatf("lane %0d TRIG_VALUE %0d %0d word %0d", k, direction, t, i));
              read_expect(addr_trig_mask(k, direction, t, i), register_pattern(addr_trig_mask(k, direction, t, i), inverted[0]),
                          $sformatf("lane %0d TRIG_MASK %0d %0d word %0d", k, direction, t, i));
            end
    end
  endtask

  // Address map, responses, strobes and register behaviour
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [63:0] first;
    logic [63:0] second;
    watchdog_cycles = 30000;
    for (int d = 0; d < 8; d++)
      phy_on[d] = 1'b0;

    read_expect(ADDR_ID, 32'h5254_4D52, "ID");
    for (int k = 0; k < 4; k++) begin
      read_expect(addr_lane(k, LANE_ID), {21'b0, 3'(TRIGGERS), 6'b0, 2'(k)}, $sformatf("lane %0d LANE_ID", k));
      read_expect(addr_lane(k, LANE_CTRL), 32'h2, $sformatf("lane %0d CTRL after reset", k));
      read_expect(addr_lane(k, LANE_STATUS), 32'h0, $sformatf("lane %0d STATUS after reset", k));
      read_expect(addr_lane(k, LANE_EVENTS), 32'h0, $sformatf("lane %0d EVENTS after reset", k));
      read_expect(addr_hist_fill(k), 0, $sformatf("HIST_FILL %0d after reset", k));
    end
    read_expect(ADDR_IRQ_STATUS, 0, "IRQ_STATUS after reset");
    read_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
    read_expect(ADDR_BOND, 0, "BOND after reset");

    // Unmapped addresses
    for (int i = 0; i < 7; i++) begin
      logic [15:0] hole;
      case (i)
        0: hole = 16'h0004;
        1: hole = 16'h001C;
        2: hole = 16'h00FC;
        3: hole = 16'h2000;
        4: hole = 16'h3FFC;
        5: hole = 16'h9000;
        default: hole = 16'hF000;
      endcase
      axi_read(hole, data, resp);
      if (resp != RESP_DECERR)
        fail($sformatf("read of unmapped %h answered %0d", hole, resp));
      axi_write(hole, 32'hFFFF_FFFF, 4'hF, resp);
      if (resp != RESP_DECERR)
        fail($sformatf("write of unmapped %h answered %0d", hole, resp));
    end

    // Unaligned addresses, wherever they point
    for (int i = 0; i < 4; i++) begin
      logic [15:0] odd;
      case (i)
        0: odd = 16'h0002;
        1: odd = 16'h1005;
        2: odd = 16'h4001;
        default: odd = 16'h8003;
      endcase
      axi_read(odd, data, resp);
      if (resp != RESP_DECERR)
        fail($sformatf("read of unaligned %h answered %0d", odd, resp));
      axi_write(odd, 32'h0, 4'hF, resp);
      if (resp != RESP_DECERR)
        fail($sformatf("write of unaligned %h answered %0d", odd, resp));
    end

    // Write-only registers read 0, and words the lane does not list read 0 and keep nothing
    for (int k = 0; k < 4; k++)
      read_expect(addr_hist_release(k), 0, $sformatf("HIST_RELEASE %0d", k));
    read_expect(addr_lane(1, LANE_CLEAR), 0, "lane 1 CLEAR");
    for (int i = 0; i < 4; i++) begin
      int word;
      case (i)
        0: word = 8'h0B;
        1: word = 8'h3F;
        2: word = 8'hFF;
        default: word = TRIGGERS < MAX_TRIGGERS ? 8'h40 + 8'h10 * TRIGGERS : 8'h0C;
      endcase
      reg_write(addr_lane(1, word), 32'hFFFF_FFFF);
      read_expect(addr_lane(1, word), 0, $sformatf("lane 1 unlisted word %h", word));
    end

    // Strobes: honoured on top registers, refused elsewhere
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0010, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("byte write to IRQ_ENABLE answered %0d", resp));
    read_expect(ADDR_IRQ_ENABLE, 32'h0000_FF00, "IRQ_ENABLE after a byte write", 32'h0000_FFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    axi_write(addr_lane(1, LANE_CTRL), 32'h0000_0001, 4'b0001, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("partial write to lane CTRL answered %0d", resp));
    read_expect(addr_lane(1, LANE_CTRL), 32'h2, "lane 1 CTRL after a refused write");
    axi_write(addr_lane(1, LANE_CTRL), 32'h0000_0001, 4'b1011, resp, -3);
    if (resp != RESP_SLVERR)
      fail($sformatf("partial write to lane CTRL, data first, answered %0d", resp));
    read_expect(addr_lane(1, LANE_CTRL), 32'h2, "lane 1 CTRL after a refused write, data first");
    axi_write(addr_sb(0, 5, 0), 32'h0, 4'b0111, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("partial write to the sideband buffer answered %0d", resp));
    axi_write(ADDR_ID, 32'h0, 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write to ID answered %0d", resp));
    read_expect(ADDR_ID, 32'h5254_4D52, "ID after a write");

    // Write channel orders and response back-pressure
    axi_write(addr_lane(2, LANE_CTRL), 32'h1, 4'hF, resp, 3);
    read_expect(addr_lane(2, LANE_CTRL), 32'h1, "CTRL written address first");
    axi_write(addr_lane(2, LANE_CTRL), 32'h6, 4'hF, resp, -3);
    read_expect(addr_lane(2, LANE_CTRL), 32'h6, "CTRL written data first");
    axi_drive_bready(1'b0);
    axi_drive_rready(1'b0);
    fork
      reg_write(addr_lane(2, LANE_CTRL), 32'h2);
      begin
        wait_cycles(30);
        half_drive();
        axi_drive_bready(1'b1);
      end
    join
    fork
      read_expect(addr_lane(2, LANE_CTRL), 32'h2, "CTRL read under back-pressure");
      begin
        wait_cycles(30);
        half_drive();
        axi_drive_rready(1'b1);
      end
    join

    // A read and a write at once
    fork
      reg_write(addr_trig_value(3, 1, TRIGGERS - 1, 3), 32'hDEAD_BEEF);
      read_expect(addr_lane(3, LANE_ID), {21'b0, 3'(TRIGGERS), 6'b0, 2'd3}, "LANE_ID during a write");
    join

    // Trigger registers
    for (int direction = 0; direction < 2; direction++)
      for (int t = 0; t < TRIGGERS; t++) begin
        reg_write(addr_trig_value(3, direction, t, t % 4), 32'h1000_0000 * (t + 1) + direction);
        reg_write(addr_trig_mask(3, direction, t, (t + 1) % 4), 32'h0100_0000 * (t + 1) + direction);
        reg_write(addr_trig_ctrl(3, direction, t), 32'h1);
      end
    for (int direction = 0; direction < 2; direction++)
      for (int t = 0; t < TRIGGERS; t++) begin
        read_expect(addr_trig_value(3, direction, t, t % 4), 32'h1000_0000 * (t + 1) + direction, "TRIG_VALUE");
        read_expect(addr_trig_mask(3, direction, t, (t + 1) % 4), 32'h0100_0000 * (t + 1) + direction, "TRIG_MASK");
        read_expect(addr_trig_ctrl(3, direction, t), 32'h1, "TRIG_CTRL");
      end
    check_trigger_registers();

    // Timestamp: the low read holds the high half
    read_timestamp(first);
    wait_cycles(100);
    read_timestamp(second);
    if (second <= first)
      fail($sformatf("timestamp went from %0d to %0d", first, second));

    // SB_DIV keeps twelve bits, at least 8, byte by byte
    reg_write(addr_sb_div(2), 32'hFFFF_F123);
    read_expect(addr_sb_div(2), 32'h123, "SB_DIV 2 keeps bits 11:0");
    reg_write(addr_sb_div(2), 32'h3);
    read_expect(addr_sb_div(2), 32'h8, "SB_DIV 2 written below 8");
    reg_write(addr_sb_div(2), 250);
    axi_write(addr_sb_div(2), 32'h0000_0312, 4'b0001, resp);
    read_expect(addr_sb_div(2), 32'h012, "SB_DIV 2 after a write of byte 0");
    axi_write(addr_sb_div(2), 32'h0000_0500, 4'b0010, resp);
    read_expect(addr_sb_div(2), 32'h512, "SB_DIV 2 after a write of byte 1");
    reg_write(addr_sb_div(2), 250);

    // The history window ignores writes
    reg_read(addr_hist(2, 17, 1, 2), data);
    axi_write(addr_hist(2, 17, 1, 2), ~data, 4'hF, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write to the history window answered %0d", resp));
    read_expect(addr_hist(2, 17, 1, 2), data, "history window after a write");

    // One read at a time: a second address waits for the first response
    begin
      longint second_accept;
      longint first_response;
      int waited;
      while (read_busy)
        @(negedge clk_core);
      read_busy = 1'b1;
      half_drive();
      axi_drive_ar(1'b1, addr_lane(0, LANE_ID));
      do
        half_sample();
      while (!axi_arready);
      read_outstanding = 1'b1;
      half_drive();
      axi_drive_ar(1'b1, addr_lane(1, LANE_ID));
      second_accept = -1;
      first_response = -1;
      waited = 0;
      while ((second_accept < 0 || first_response < 0) && waited < 100) begin
        half_sample();
        waited++;
        if (first_response < 0 && axi_rvalid) begin
          first_response = cycle;
          if (axi_rdata != {21'b0, 3'(TRIGGERS), 6'b0, 2'd0})
            fail($sformatf("first of two reads returned %h", axi_rdata));
        end
        if (second_accept < 0 && axi_arvalid && axi_arready)
          second_accept = cycle;
        half_drive();
        if (second_accept >= 0)
          axi_drive_ar_valid(1'b0);
      end
      if (second_accept < first_response)
        fail($sformatf("a second read address was accepted at cycle %0d, before the first response at %0d", second_accept, first_response));
      waited = 0;
      do begin
        half_sample();
        waited++;
      end while (!axi_rvalid && waited < 100);
      if (axi_rdata != {21'b0, 3'(TRIGGERS), 6'b0, 2'd1})
        fail($sformatf("second of two reads returned %h", axi_rdata));
      half_drive();
      read_outstanding = 1'b0;
      read_busy = 1'b0;
    end

    // One write at a time: with the first data beat held back, a second address waits for the first response
    begin
      longint second_accept;
      longint first_response;
      bit first_address;
      int data_beats;
      int responses;
      int waited;
      while (write_busy)
        @(negedge clk_core);
      write_busy = 1'b1;
      write_outstanding = 1'b1;
      first_address = 1'b0;
      second_accept = -1;
      first_response = -1;
      data_beats = 0;
      responses = 0;
      waited = 0;
      half_drive();
      axi_drive_aw(1'b1, addr_lane(0, LANE_CTRL));
      axi_drive_w(1'b0, 32'h3, 4'hF);
      while (responses < 2 && waited < 200) begin
        half_sample();
        waited++;
        if (axi_awvalid && axi_awready) begin
          if (first_address)
            second_accept = cycle;
          first_address = 1'b1;
        end
        if (axi_wvalid && axi_wready)
          data_beats++;
        if (axi_bvalid) begin
          responses++;
          if (responses == 1)
            first_response = cycle;
        end
        half_drive();
        axi_drive_aw(second_accept < 0, addr_lane(first_address ? 1 : 0, LANE_CTRL));
        axi_drive_w_valid((data_beats == 0 && waited >= 6) || (data_beats == 1 && responses >= 1));
      end
      axi_drive_aw_valid(1'b0);
      axi_drive_w_valid(1'b0);
      if (responses < 2) begin
        fail("two writes in a row: no response to the second");
        // the second data beat may sit in the slave, so an address to a read-only register takes it
        if (data_beats == 2) begin
          half_drive();
          axi_drive_aw(1'b1, ADDR_ID);
          do
            half_sample();
          while (!axi_awready);
          half_drive();
          axi_drive_aw_valid(1'b0);
          waited = 0;
          do begin
            half_sample();
            waited++;
          end while (!axi_bvalid && waited < 100);
          half_drive();
        end
      end
      if (second_accept < first_response)
        fail($sformatf("a second write address was accepted at cycle %0d, before the first response at %0d", second_accept, first_response));
      write_outstanding = 1'b0;
      write_busy = 1'b0;
      read_expect(addr_lane(0, LANE_CTRL), 32'h3, "lane 0 CTRL, the first of two writes");
      read_expect(addr_lane(1, LANE_CTRL), 32'h3, "lane 1 CTRL, the second of two writes");
      reg_write(addr_lane(0, LANE_CTRL), 32'h2);
      reg_write(addr_lane(1, LANE_CTRL), 32'h2);
    end
    sb_count_meet_sweep(1);
  endtask


  // Every bit of every comparator: each trigger sees its value and the value with each bit flipped,
  // which must match exactly where the mask ignores that bit. Capture is off, so no record counts.
  logic [127:0] trigger_masks [8][MAX_TRIGGERS];

  // The second round uses the complement of the first round's masks, so every bit is compared once
  task automatic trigger_round(bit second);
    logic [127:0] value [8][MAX_TRIGGERS];
    logic [127:0] mask [8][MAX_TRIGGERS];
    set_pause(ALL_DIRS, 1'b1);
    for (int d = 0; d < 8; d++)
      for (int t = 0; t < TRIGGERS; t++) begin
        value[d][t] = streams[d].random128();
        value[d][t][7:0] = 8'h77 + 8'(16 * t);
        if (!second)
          trigger_masks[d][t] = streams[d].random128();
        mask[d][t] = second ? ~trigger_masks[d][t] : trigger_masks[d][t];
        mask[d][t][7:0] = 8'hFF;
        set_trigger(d / 2, d % 2, t, value[d][t], mask[d][t], 1'b1);
      end
    clear_counters(4'hF);
    set_pause(ALL_DIRS, 1'b0);
    for (int d = 0; d < 8; d++)
      for (int t = 0; t < TRIGGERS; t++) begin
        streams[d].push_os(value[d][t]);
        for (int j = 0; j < 128; j++)
          streams[d].push_os(value[d][t] ^ (128'(1) << j));
      end
    wait_sent(ALL_DIRS);
    set_pause(ALL_DIRS, 1'b1);
    check_trigger_counts(4'hF);
    for (int k = 0; k < 4; k++) begin
      read_expect(addr_lane(k, LANE_STORED), 0, $sformatf("lane %0d CAP_STORED with capture off", k));
      read_expect(addr_lane(k, LANE_DROPPED), 0, $sformatf("lane %0d CAP_DROPPED with capture off", k));
    end
    set_pause(ALL_DIRS, 1'b0);
  endtask

  // Where direction d's blocks or frames start in the slices. Every Gen2 block is 66 bits, so only
  // the parity of the start stays fixed, and Gen3 frame starts alternate between two offsets 16 apart.
  function automatic int grid_phase(int d);
    return int'(streams[d].built_bits % (streams[d].gen3 ? 64'd16 : 64'd2));
  endfunction

  // One slip in every direction, random (target -1) or to a chosen grid phase, then lock again
  task automatic realign(int target [8], int settle);
    symbol_t slip;
    int period;
    set_fill(ALL_DIRS, streams[0].gen3 ? FILL_QUIET : FILL_DATA);
    wait_sent(ALL_DIRS);
    // Until the old grid is given up, the lane may take random bits for ordered sets and rewrite
    // them, so data is not compared from the slip until the lane has locked again
    for (int d = 0; d < 8; d++) begin
      slip = make_symbol(SYM_SLIP, '0);
      if (target[d] < 0) begin
        slip.slip_bits = 1 + bench_below(127);
      end else begin
        period = streams[d].gen3 ? 16 : 2;
        slip.slip_bits = 33 + (((target[d] - grid_phase(d) - 33) % period) + period) % period;
      end
      streams[d].push(slip);
      streams[d].blind = 1'b1;
    end
    wait_sent(ALL_DIRS);
    wait_cycles(settle);
    acquire(BOTH_PORTS);
    for (int d = 0; d < 8; d++) begin
      streams[d].blind = 1'b0;
      if (target[d] >= 0 && grid_phase(d) != target[d])
        fail($sformatf("%s: grid phase %0d after the slip, want %0d", direction_name(d), grid_phase(d), target[d]));
    end
  endtask

  // Grid slips that make every direction lose lock and search again, so that each aligner locks
  // from many starting offsets within a slice
  task automatic realign_rounds(int rounds);
    int target [8];
    for (int d = 0; d < 8; d++)
      target[d] = -1;
    for (int round = 0; round < rounds; round++) begin
      realign(target, streams[0].gen3 ? 300 : 100);
      note($sformatf("realigned, round %0d", round));
    end
    for (int k = 0; k < 4; k++)
      reg_write(addr_lane(k, LANE_EVENTS), 32'h3);
  endtask

  // A chosen grid phase in every direction. Gen2 data blocks give a valid header at the old
  // position half the time, so we wait long enough for four invalid ones in a row.
  task automatic move_grid(int target [8]);
    realign(target, streams[0].gen3 ? 300 : 500);
    for (int k = 0; k < 4; k++)
      reg_write(addr_lane(k, LANE_EVENTS), 32'h3);
  endtask

  // Each format gets two rounds on two grids, and the second round's masks compare the bits that
  // the first one ignored
  task automatic test_triggers();
    int target [8];
    watchdog_cycles = 120000;
    bring_up(BOTH_PORTS, 1'b0);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    for (int d = 0; d < 8; d++)
      target[d] = grid_phase(d) ^ 1;
    trigger_round(1'b0);
    realign_rounds(4);

    // Gen2 headers on the other parity of slice bits
    move_grid(target);
    train(BOTH_PORTS, 1'b0, 1'b1);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    trigger_round(1'b1);
    relock_in_ts1_run();

    bring_up(BOTH_PORTS, 1'b1);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    trigger_round(1'b0);
    realign_rounds(6);

    // Gen3 frames at phase 1 start the ordered sets of every second frame at slice bit 1, so the
    // last bit of each 32-bit content word falls alone on bit 0 of the next slice
    for (int d = 0; d < 8; d++)
      target[d] = 1;
    move_grid(target);
    train(BOTH_PORTS, 1'b1, 1'b1);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    trigger_round(1'b1);
    survivor_slos_tail_triggers();
  endtask

  // Gen2 relock inside a run of ordered sets. The partners send TS1 back to back with an SLOS every
  // eighth set, and rst_core_n is pulsed alone in the middle of the run. From the reset on, every set
  // carries a label in bits 127:96, so that trigger 0 counts only whole labelled TS1 and trigger 1
  // only labelled SLOS.
  localparam int RELOCK_PERIOD = 8;
  localparam logic [31:0] RELOCK_LABEL = 32'hC0DE_3E1A;

  bit relock_labelled = 1'b0;
  bit relock_feed = 1'b0;
  bit relock_kinds [8][$];      // the labelled sets in order, 1 for an SLOS

  function automatic logic [127:0] relock_label(int d, logic [127:0] content);
    content[127:96] = RELOCK_LABEL;
    if (content[7:0] == TYPE_BYTE_SLOS)
      content = streams[d].slos_fit(content, LANE_FIELDS);
    return content;
  endfunction

  function automatic void relock_push(int d, logic [127:0] content);
    if (relock_labelled) begin
      content = relock_label(d, content);
      relock_kinds[d].push_back(content[7:0] == TYPE_BYTE_SLOS);
    end
    streams[d].push_os(content);
  endfunction

  function automatic void relock_group(int d);
    for (int i = 1; i < RELOCK_PERIOD; i++)
      relock_push(d, with_lane_field(streams[d].training_os(TYPE_BYTE_TS1, 4'(streams[d].random64()), 1'b0, 1'b0),
                                     1'b1, 1'b0, d % 2));
    relock_push(d, streams[d].slos_os());
  endfunction

  // Two groups ahead at all times, so no filler gets between the sets
  task automatic relock_feeder();
    while (relock_feed) begin
      for (int d = 0; d < 8; d++)
        if (streams[d].queued() < 2 * RELOCK_PERIOD)
          relock_group(d);
      @(negedge clk_core);
    end
  endtask

  // Labelled TS1 after the n-th labelled SLOS
  function automatic int relock_ts1_after(int d, int n);
    int slos;
    int count;
    slos = 0;
    count = 0;
    foreach (relock_kinds[d][i])
      if (relock_kinds[d][i])
        slos++;
      else if (slos > n)
        count++;
    return count;
  endfunction

  task automatic relock_in_ts1_run();
    longint assert_cycle;
    longint release_cycle;
    longint target;
    logic [127:0] value;
    logic [127:0] mask;
    int notice [8];
    int slos_total;
    int slos_late;
    int first;
    logic [31:0] slos_seen;
    logic [31:0] ts1_seen;
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    set_pause(ALL_DIRS, 1'b1);
    mask = '0;
    mask[7:0] = 8'hFF;
    mask[31:24] = 8'hFF;
    mask[127:96] = '1;
    for (int d = 0; d < 8; d++) begin
      value = '0;
      value[7:0] = TYPE_BYTE_TS1;
      value[31:24] = 8'h5A;
      value[127:96] = RELOCK_LABEL;
      set_trigger(d / 2, d % 2, 0, value, mask, 1'b1);
      value[7:0] = TYPE_BYTE_SLOS;
      value[31:24] = 8'h00;
      set_trigger(d / 2, d % 2, 1, value, mask & ~(128'hFF << 24), 1'b1);
      for (int t = 2; t < TRIGGERS; t++)
        set_trigger(d / 2, d % 2, t, '0, '0, 1'b0);
      relock_kinds[d].delete();
    end
    clear_counters(4'hF);

    // 200 data blocks, one SLOS, then the run
    relock_labelled = 1'b0;
    for (int d = 0; d < 8; d++) begin
      streams[d].push_data(200);
      streams[d].push_os(streams[d].slos_os());
      relock_group(d);
    end
    target = streams[0].built_bits + 200 * 66 + 132 + 30 * 132;
    set_pause(ALL_DIRS, 1'b0);
    relock_feed = 1'b1;
    fork
      relock_feeder();
      begin
        while (streams[0].sent_bits < target)
          @(negedge clk_core);

        // Until the lane has locked again and seen an SLOS, the count and ready bits may be either
        for (int d = 0; d < 8; d++) begin
          streams[d].loose = 1'b1;
          streams[d].synced = 1'b0;
        end
        pulse_with_checks(1'b1, 1'b0, 1'b0, 64, assert_cycle, release_cycle);
        relock_labelled = 1'b1;
        for (int d = 0; d < 8; d++)
          foreach (streams[d].queue[i]) begin
            streams[d].queue[i].content = relock_label(d, streams[d].queue[i].content);
            relock_kinds[d].push_back(streams[d].queue[i].content[7:0] == TYPE_BYTE_SLOS);
          end
        wait_locked(4'hF);
        for (int d = 0; d < 8; d++) begin
          streams[d].loose_to_slos = 1'b1;
          notice[d] = relock_kinds[d].size();
        end
        for (int d = 0; d < 8; d++)
          while (relock_kinds[d].size() < notice[d] + 5 * RELOCK_PERIOD)
            @(negedge clk_core);
        relock_feed = 1'b0;
      end
    join
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);
    set_pause(ALL_DIRS, 1'b1);

    // SLOS are reported from lock on, and TS1 from the first SLOS after lock. An SLOS whose first
    // block came just before lock may still be that first SLOS, with its TS1 counted.
    for (int d = 0; d < 8; d++) begin
      slos_total = 0;
      slos_late = 0;
      foreach (relock_kinds[d][i])
        if (relock_kinds[d][i]) begin
          slos_total++;
          if (i >= notice[d])
            slos_late++;
        end
      reg_read(addr_trig_count(d / 2, d % 2, 1), slos_seen);
      reg_read(addr_trig_count(d / 2, d % 2, 0), ts1_seen);
      note($sformatf("%s: %0d of %0d SLOS and %0d TS1 reported after rst_core_n", direction_name(d), slos_seen,
                     slos_total, ts1_seen));
      if (slos_seen < slos_late || slos_seen > slos_total) begin
        fail($sformatf("%s: %0d SLOS reported after rst_core_n in a TS1 run, want %0d to %0d", direction_name(d),
                       slos_seen, slos_late, slos_total));
        continue;
      end
      first = slos_total - int'(slos_seen);
      if (ts1_seen != relock_ts1_after(d, first) && !(first > 0 && ts1_seen == relock_ts1_after(d, first - 1)))
        fail($sformatf("%s: %0d whole TS1 reported after rst_core_n in a TS1 run, want %0d", direction_name(d),
                       ts1_seen, relock_ts1_after(d, first)));
    end
    for (int d = 0; d < 8; d++) begin
      streams[d].loose = 1'b0;
      streams[d].loose_to_slos = 1'b0;
    end
    set_pause(ALL_DIRS, 1'b0);
  endtask
