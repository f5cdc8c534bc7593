// Register, training and reset sequences shared by the tests

  task automatic finish_run();
    int model_errors;
    model_errors = u_model_check.errors;
    for (int d = 0; d < 8; d++)
      model_errors += streams[d].model_errors;
    if (model_errors != 0)
      fail($sformatf("%0d reference model inconsistencies", model_errors));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // In scan mode every gate passes every scan_clk edge (scan check, rtmr_tb_scan.svh), so the master
  // samples just before and drives just after each scan_clk rising edge
  task automatic half_sample();
    int guard;
    guard = 0;
    if (scan_active) begin
      do
        @(negedge clk_core);
      while (!scan_rises_next());
      return;
    end
    do begin
      @(negedge clk_core);
      guard++;
    end while (!(clk_phase_north == 2'd1 || clk_phase_north == 2'd3) && guard < 16);
  endtask

  task automatic half_drive();
    int guard;
    guard = 0;
    if (scan_active) begin
      do
        @(negedge clk_core);
      while (!scan_just_rose());
      return;
    end
    do begin
      @(negedge clk_core);
      guard++;
    end while (!(clk_phase_north == 2'd0 || clk_phase_north == 2'd2) && guard < 16);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int data_delay = 0);
    bit address_done;
    bit data_done;
    int waited;
    while (write_busy)
      @(negedge clk_core);
    write_busy = 1'b1;
    half_drive();
    axi_drive_aw(data_delay >= 0, addr);
    axi_drive_w(data_delay <= 0, data, strobe);
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    resp = 2'bxx;
    while (!(address_done && data_done)) begin
      half_sample();
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      waited++;
      half_drive();
      if (address_done)
        axi_drive_aw_valid(1'b0);
      else if (waited >= -data_delay)
        axi_drive_aw_valid(1'b1);
      if (data_done)
        axi_drive_w_valid(1'b0);
      else if (waited >= data_delay)
        axi_drive_w_valid(1'b1);
      if (waited > axi_timeout) begin
        fatal($sformatf("AXI write to %h: address or data never accepted", addr));
        axi_drive_aw_valid(1'b0);
        axi_drive_w_valid(1'b0);
        write_busy = 1'b0;
        return;
      end
    end
    write_outstanding = 1'b1;
    waited = 0;
    do begin
      half_sample();
      waited++;
    end while (!(axi_bvalid && axi_bready) && waited < axi_timeout);
    if (waited >= axi_timeout)
      fatal($sformatf("AXI write to %h: no response", addr));
    resp = axi_bresp;
    sb_model_axi_write(addr, strobe, resp);
    half_drive();
    write_outstanding = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    longint accepted;
    longint accepted_edges;
    while (read_busy)
      @(negedge clk_core);
    read_busy = 1'b1;
    half_drive();
    axi_drive_ar(1'b1, addr);
    waited = 0;
    data = 'x;
    resp = 2'bxx;
    do begin
      half_sample();
      waited++;
    end while (!axi_arready && waited < axi_timeout);
    accepted = cycle;
    accepted_edges = scan_edges;
    read_accepted_cycle = accepted;
    read_accepted_edge = accepted_edges;
    read_outstanding = 1'b1;
    if (waited >= axi_timeout) begin
      fatal($sformatf("AXI read of %h: address never accepted", addr));
      half_drive();
      axi_drive_ar_valid(1'b0);
      read_outstanding = 1'b0;
      read_busy = 1'b0;
      return;
    end
    waited = 0;
    do begin
      if (waited == 0) begin
        half_drive();
        axi_drive_ar_valid(1'b0);
      end
      half_sample();
      waited++;
    end while (!(axi_rvalid && axi_rready) && waited < axi_timeout);
    if (waited >= axi_timeout)
      fatal($sformatf("AXI read of %h: no response", addr));
    data = axi_rdata;
    resp = axi_rresp;
    read_latency = scan_active ? scan_edges - accepted_edges : (cycle - accepted) / 2;
    half_drive();
    read_outstanding = 1'b0;
    read_busy = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, addr, resp));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic read_expect(logic [15:0] addr, logic [31:0] want, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s (%h): read %h, want %h", what, addr, data & mask, want & mask));
  endtask

  // One 8N1 character on sbrx; a stop bit of 0 makes a break
  task automatic sb_send_byte(int e, logic [7:0] value, bit stop = 1'b1);
    int bit_cycles;
    bit_cycles = 4 * sb_div[e];
    drive_sbrx(e, 1'b0);
    wait_cycles(bit_cycles);
    for (int i = 0; i < 8; i++) begin
      drive_sbrx(e, value[i]);
      wait_cycles(bit_cycles);
    end
    drive_sbrx(e, stop);
    wait_cycles(bit_cycles);
    drive_sbrx(e, 1'b1);
    if (!stop)
      wait_cycles(bit_cycles);
    sb_model_byte(e, value, stop);
  endtask

  task automatic sb_send_frame(int e, sb_frame_t frame);
    sb_send_byte(e, 8'hFE);
    sb_send_byte(e, 8'h40);
    for (int i = 0; i < frame.len; i++) begin
      sb_send_byte(e, frame.data[i]);
      if (frame.data[i] == 8'hFE)
        sb_send_byte(e, 8'hFE);
    end
    sb_send_byte(e, 8'hFE);
    sb_send_byte(e, 8'h80);
  endtask

  // Resets, timed on clk_core
  task automatic apply_reset(bit core, bit half, bit quarter, int length);
    @(negedge clk_core);
    if (core && half && quarter) begin
      open_drop_window(cycle + 1, length, 1'b0);
      phy_run = 1'b0;
      drive_rx_valid_off();
      phase_check_on = 1'b0;
      axi_check_on = 1'b0;
      sb_check_on = 1'b0;
    end
    drive_resets(!core, !half, !quarter);
    if (quarter)
      sb_model_quarter_reset();
    wait_cycles(length);
    drive_resets(1'b1, 1'b1, 1'b1);
    if (core && half && quarter) begin
      // the phase counter restarts; words resume once the divided clocks are running again
      wait_cycles(40);
      for (int d = 0; d < 8; d++) begin
        flights[d].delete();
        tx_last[d] = tx_data[d];
        tx_valid_last[d] = tx_valid[d];
      end
      phase_last = clk_phase_west;
      wait_cycles(1);
      phase_check_on = 1'b1;
      phy_run = 1'b1;
      wait_cycles(8);
      axi_check_on = 1'b1;
      sb_check_on = 1'b1;
    end
  endtask

  // Power-up: all three resets for 80 cycles
  task automatic start_up();
    for (int e = 0; e < 4; e++)
      sb_div[e] = 250;
    apply_reset(1'b1, 1'b1, 1'b1, 80);
    wait_cycles(30);
  endtask

  // Power-up again within a run. The bench's models return to their state at power-up, and
  // start_up then asserts all three resets together and releases them. Every PHY stays paused,
  // as at the start of test=lock.
  task automatic power_up_again();
    int model_errors;
    @(negedge clk_core);
    phy_run = 1'b0;
    drive_rx_valid_off();

    // The port checks go off first, because a cleared tx_last would trip the phase check
    phase_check_on = 1'b0;
    axi_check_on = 1'b0;
    sb_check_on = 1'b0;
    phy_power_up();
    for (int d = 0; d < 8; d++)
      pause[d] = 1'b1;

    // The streams start over from the run's seed. Their model errors are the run's tally, so they
    // carry over.
    for (int d = 0; d < 8; d++) begin
      model_errors = streams[d].model_errors;
      streams[d] = new(d, seed);
      streams[d].model_errors = model_errors;
    end

    // Register shadows, records and sideband receivers
    for (int k = 0; k < 4; k++) begin
      ctrl_value[k] = 32'h2;
      offered[k].delete();
      offered_checked[k] = 0;
      stored_seen[k] = 0;
      dropped_seen[k] = 0;
    end
    for (int e = 0; e < 4; e++) begin
      sb_state[e] = 0;
      sb_parse_state[e] = 0;
      sb_frames[e].delete();
      sb_error_from[e].delete();
      sb_error_by[e].delete();
    end
    for (int d = 0; d < 8; d++)
      watched[d].delete();
    watch_dirs = '0;
    pattern_quiet = 1'b0;
    start_up();
  endtask

  task automatic write_ctrl(int k, logic [31:0] value);
    reg_write(addr_lane(k, LANE_CTRL), value);
    ctrl_value[k] = value;
  endtask

  // Until every queued symbol has gone and passed the lane
  task automatic wait_sent(bit [7:0] dirs);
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
    wait_cycles(48);
  endtask

  task automatic set_pause(bit [7:0] dirs, bit value);
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        pause[d] = value;
    if (value)
      wait_cycles(60);
  endtask

  task automatic wait_locked(bit [3:0] lanes, int timeout = 20000);
    logic [31:0] status;
    longint start;
    bit all;
    start = cycle;
    do begin
      all = 1'b1;
      for (int k = 0; k < 4; k++)
        if (lanes[k]) begin
          reg_read(addr_lane(k, LANE_STATUS), status);
          if (status[4:3] != 2'b11)
            all = 1'b0;
        end
      if (!all)
        wait_cycles(40);
    end while (!all && cycle - start < timeout);
    if (!all)
      fatal($sformatf("lanes %b did not lock within %0d cycles", lanes, timeout));
    else
      note($sformatf("lanes %b locked", lanes));
  endtask

  // Until each port's command reaches a training state, and Gen3 if asked
  task automatic wait_bond(bit [1:0] ports, logic [1:0] state, int gen3 = -1, int timeout = 4000);
    logic [31:0] bond;
    longint start;
    bit all;
    start = cycle;
    do begin
      reg_read(ADDR_BOND, bond);
      all = 1'b1;
      for (int p = 0; p < 2; p++)
        if (ports[p] && (bond[4 * p +: 2] != state || (gen3 >= 0 && bond[4 * p + 2] != gen3[0])))
          all = 1'b0;
      if (!all)
        wait_cycles(16);
    end while (!all && cycle - start < timeout);
    if (!all)
      fatal($sformatf("ports %b: command %h did not reach state %0d gen3 %0d", ports, bond, state, gen3));
    else
      note($sformatf("ports %b at state %0d (bond %h)", ports, state, bond));
  endtask

  task automatic wait_gen3(bit [1:0] ports, bit value, int timeout = 4000);
    logic [31:0] bond;
    longint start;
    bit all;
    start = cycle;
    do begin
      reg_read(ADDR_BOND, bond);
      all = 1'b1;
      for (int p = 0; p < 2; p++)
        if (ports[p] && bond[4 * p + 2] != value)
          all = 1'b0;
      if (!all)
        wait_cycles(16);
    end while (!all && cycle - start < timeout);
    if (!all)
      fatal($sformatf("ports %b: Gen3 did not become %0d (bond %h)", ports, value, bond));
  endtask

  // Lock in the stream's current format with filler that no field rewrite touches
  task automatic acquire(bit [1:0] ports);
    bit [7:0] dirs;
    dirs = dirs_of_ports(ports);
    for (int d = 0; d < 8; d++)
      if (dirs[d]) begin
        streams[d].fill = streams[d].gen3 ? FILL_QUIET : FILL_DATA;
        streams[d].rewrite = 1'b0;
        streams[d].seen = 1'b0;
        streams[d].synced = 1'b0;
        streams[d].ready = 1'b0;
        streams[d].fec_on = 1'b0;
      end
    wait_locked(lanes_of_ports(ports));
  endtask

  // SLOS, TS1 and TS2 on locked directions. With a Gen3 request from Gen2, stops once the TS2 have gone.
  task automatic train(bit [1:0] ports, bit request, bit finish_active);
    bit [7:0] dirs;
    bit switching;
    dirs = dirs_of_ports(ports);
    switching = request && !streams[ports[0] ? 0 : 4].gen3;
    push_slos(dirs, 2);
    for (int d = 0; d < 8; d++)
      if (dirs[d]) begin
        streams[d].seen = 1'b1;
        streams[d].fill = FILL_DATA;
      end
    wait_sent(dirs);
    for (int d = 0; d < 8; d++)
      if (dirs[d]) begin
        streams[d].rewrite = ctrl_value[d / 2][1];
        streams[d].ready = 1'b0;
        streams[d].fec_on = streams[d].gen3;
      end
    push_training(dirs, TYPE_BYTE_TS1, 4, 1'b0, 1'b0);
    wait_sent(dirs);
    wait_bond(ports, TRAIN_TS1);
    push_training(dirs, TYPE_BYTE_TS1, 2, 1'b1, 1'b1);
    push_training(dirs, TYPE_BYTE_TS2, 2, 1'b0, request);
    set_fill(dirs, FILL_OTHER);
    wait_sent(dirs);
    if (switching)
      return;
    wait_bond(ports, TRAIN_TS2);
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        streams[d].ready = 1'b1;
    push_training(dirs, TYPE_BYTE_TS2, 2, 1'b1, request);
    if (finish_active) begin
      set_fill(dirs, FILL_DATA);
      wait_sent(dirs);
      wait_bond(ports, TRAIN_ACTIVE);
    end
  endtask

  // From reset or a locked Gen2 link to the active state in Gen2 or Gen3
  task automatic bring_up(bit [1:0] ports, bit to_gen3);
    bit [7:0] dirs;
    dirs = dirs_of_ports(ports);
    acquire(ports);
    train(ports, to_gen3, !to_gen3);
    if (to_gen3) begin
      wait_gen3(ports, 1'b1);
      for (int d = 0; d < 8; d++)
        if (dirs[d])
          streams[d].gen3 = 1'b1;
      acquire(ports);
      train(ports, 1'b1, 1'b1);
    end
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        streams[d].mix_request = to_gen3;
  endtask

  // Clear FEC, capture and match counters of the lanes, while their directions are paused
  task automatic clear_counters(bit [3:0] lanes);
    for (int k = 0; k < 4; k++)
      if (lanes[k]) begin
        reg_write(addr_lane(k, LANE_CLEAR), 32'h7);
        streams[2 * k].clear_counts();
        streams[2 * k + 1].clear_counts();
        streams[2 * k].sent_os.delete();
        streams[2 * k + 1].sent_os.delete();
        offered[k].delete();
        offered_checked[k] = 0;
        stored_seen[k] = 0;
        dropped_seen[k] = 0;
      end
  endtask

  task automatic check_fec(bit [3:0] lanes);
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        for (int d = 0; d < 2; d++) begin
          read_expect(addr_fec_frames(k, d), streams[2 * k + d].fec_frames, $sformatf("%s FEC_FRAMES", direction_name(2 * k + d)));
          read_expect(addr_fec_errors(k, d), streams[2 * k + d].fec_errors, $sformatf("%s FEC_ERRORS", direction_name(2 * k + d)));
        end
  endtask

  task automatic check_trigger_counts(bit [3:0] lanes);
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        for (int d = 0; d < 2; d++)
          for (int t = 0; t < TRIGGERS; t++)
            read_expect(addr_trig_count(k, d, t), streams[2 * k + d].trig_count[t],
                        $sformatf("%s TRIG_COUNT %0d", direction_name(2 * k + d), t));
  endtask

  task automatic set_trigger(int k, int direction, int t, logic [127:0] value, logic [127:0] mask, bit enable);
    for (int i = 0; i < 4; i++) begin
      reg_write(addr_trig_value(k, direction, t, i), value[32 * i +: 32]);
      reg_write(addr_trig_mask(k, direction, t, i), mask[32 * i +: 32]);
    end
    reg_write(addr_trig_ctrl(k, direction, t), {31'b0, enable});
    streams[2 * k + direction].trig_value[t] = value;
    streams[2 * k + direction].trig_mask[t] = mask;
    streams[2 * k + direction].trig_enable[t] = enable;
  endtask
