// PHY, AXI and sideband models of the testbench, with the checks that run in every test

  // Register map
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_TIME_LO    = 16'h0010;
  localparam logic [15:0] ADDR_TIME_HI    = 16'h0014;
  localparam logic [15:0] ADDR_BOND       = 16'h0018;

  localparam int LANE_ID     = 8'h00;
  localparam int LANE_CTRL   = 8'h01;
  localparam int LANE_STATUS = 8'h02;
  localparam int LANE_EVENTS = 8'h03;
  localparam int LANE_STORED = 8'h08;
  localparam int LANE_DROPPED = 8'h09;
  localparam int LANE_CLEAR  = 8'h0A;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int LATENCY = 24;

  function automatic logic [15:0] addr_hist_fill(int k);
    return 16'(16'h0020 + 16 * k);
  endfunction

  function automatic logic [15:0] addr_hist_read(int k);
    return 16'(16'h0024 + 16 * k);
  endfunction

  function automatic logic [15:0] addr_hist_release(int k);
    return 16'(16'h0028 + 16 * k);
  endfunction

  function automatic logic [15:0] addr_sb_div(int e);
    return 16'(16'h0060 + 16 * e);
  endfunction

  function automatic logic [15:0] addr_sb_rx_len(int e);
    return 16'(16'h0064 + 16 * e);
  endfunction

  function automatic logic [15:0] addr_sb_tx_len(int e);
    return 16'(16'h0068 + 16 * e);
  endfunction

  function automatic logic [15:0] addr_sb_count(int e);
    return 16'(16'h006C + 16 * e);
  endfunction

  function automatic logic [15:0] addr_lane(int k, int word);
    return 16'(16'h1000 + 16'h0400 * k + 4 * word);
  endfunction

  function automatic logic [15:0] addr_fec_frames(int k, int direction);
    return addr_lane(k, 4 + 2 * direction);
  endfunction

  function automatic logic [15:0] addr_fec_errors(int k, int direction);
    return addr_lane(k, 5 + 2 * direction);
  endfunction

  function automatic logic [15:0] addr_trig_value(int k, int direction, int t, int i);
    return addr_lane(k, 8'h40 + 8'h60 * direction + 8'h10 * t + i);
  endfunction

  function automatic logic [15:0] addr_trig_mask(int k, int direction, int t, int i);
    return addr_lane(k, 8'h44 + 8'h60 * direction + 8'h10 * t + i);
  endfunction

  function automatic logic [15:0] addr_trig_ctrl(int k, int direction, int t);
    return addr_lane(k, 8'h48 + 8'h60 * direction + 8'h10 * t);
  endfunction

  function automatic logic [15:0] addr_trig_count(int k, int direction, int t);
    return addr_lane(k, 8'h49 + 8'h60 * direction + 8'h10 * t);
  endfunction

  function automatic logic [15:0] addr_hist(int k, int r, int w, int q);
    return 16'(16'h4000 + 16'h1000 * k + 32 * r + 16 * w + 4 * q);
  endfunction

  function automatic logic [15:0] addr_sb(int port, int row, int high);
    return 16'(16'h8000 + 16'h0800 * port + 8 * row + 4 * high);
  endfunction

  function automatic string direction_name(int d);
    return $sformatf("lane %0d %s", d / 2, d % 2 ? "up" : "dn");
  endfunction

  // Errors and verdict
  int errors = 0;
  longint cycle = 0;
  rtmr_stream streams [8];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 40) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // A wait that timed out leaves nothing worth checking, so the run ends there
  function automatic void fatal(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %0d errors, stopped at a time-out", errors + 1);
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("[%0d] %s", cycle, message);
  endfunction

  // Bench's own random numbers, independent of $urandom
  longint unsigned bench_random_state = 64'h0123456789ABCDEF;

  function automatic longint unsigned bench_random();
    return rng_next(bench_random_state);
  endfunction

  function automatic int bench_below(int limit);
    return int'(bench_random() % longint'(limit));
  endfunction

  // PHY model state
  typedef struct {
    longint       capture;
    logic [127:0] rx;
    logic [127:0] expected;
    logic [127:0] care;
    bit           valid;
  } flight_t;

  flight_t flights [8][$];

  // Line bits of every valid word since a search began, with the three bits before it
  bit search_record [8];
  bit search_bits [8][$];
  logic [127:0] last_valid_word [8];

  // History buffer as the bench expects it
  longint time_low_bound [4];
  int hist_expected_fill [4];
  int hist_expected_read [4];

  bit gap_cover_on = 1'b0;
  bit gap_cover [1584];
  bit valid_last [8];
  bit phy_run = 1'b0;
  bit phy_on [8];
  bit pause [8];
  int gap_percent [8];
  int gap_left [8];
  longint drop_from [8];
  longint drop_to [8];
  longint must_drop_from [8];
  longint must_drop_to [8];
  bit pair_check [8];
  logic [127:0] tx_last [8];
  bit tx_valid_last [8];
  bit phase_check_on = 1'b0;
  bit idle_strict = 1'b1;
  logic [1:0] phase_last;

  // Measurement
  bit measure = 1'b0;
  longint measure_start;
  longint measure_end;
  longint words_out [8];
  longint latency_max [8];
  longint latency_min [8];

  function automatic void measure_reset();
    for (int d = 0; d < 8; d++) begin
      words_out[d] = 0;
      latency_max[d] = -1;
      latency_min[d] = 1 << 30;
    end
  endfunction

  // PHY model and expected state at power-up
  function automatic void phy_power_up();
    bench_random_state = 64'h0123456789ABCDEF;
    for (int d = 0; d < 8; d++) begin
      phy_on[d] = 1'b1;
      pause[d] = 1'b0;
      gap_percent[d] = 0;
      gap_left[d] = 0;
      drop_from[d] = -1;
      drop_to[d] = -2;
      must_drop_from[d] = -1;
      must_drop_to[d] = -2;
      pair_check[d] = 1'b0;
      tx_last[d] = '0;
      tx_valid_last[d] = 1'b0;
      valid_last[d] = 1'b0;
      flights[d].delete();
      search_record[d] = 1'b0;
      search_bits[d].delete();
      last_valid_word[d] = '0;
    end
    gap_cover_on = 1'b0;
    for (int i = 0; i < 1584; i++)
      gap_cover[i] = 1'b0;
    idle_strict = 1'b1;
    for (int k = 0; k < 4; k++) begin
      time_low_bound[k] = 0;
      hist_expected_fill[k] = 0;
      hist_expected_read[k] = 0;
    end
    measure = 1'b0;
    measure_reset();
  endfunction

  initial
    phy_power_up();

  // One PHY word towards the lane, captured at the clk_quarter edge four cycles on
  function automatic void drive_word(int d);
    flight_t f;
    bit gap;
    gap = 1'b0;
    if (gap_left[d] > 0) begin
      gap = 1'b1;
      gap_left[d]--;
    end else if (gap_percent[d] > 0 && bench_below(100) < gap_percent[d]) begin
      gap = 1'b1;
      gap_left[d] = bench_below(3);
    end
    f.capture = cycle + 4;
    f.valid = phy_on[d] && !pause[d] && !gap;
    if (gap_cover_on && valid_last[d] && !f.valid)
      gap_cover[streams[d].grid_offset() / (streams[d].built_gen3 ? 16 : 2)] = 1'b1;
    valid_last[d] = f.valid;
    if (f.valid) begin
      streams[d].next_word(f.capture, f.rx, f.expected, f.care);
      if (search_record[d])
        for (int i = 0; i < 128; i++)
          search_bits[d].push_back(f.rx[i]);
      last_valid_word[d] = f.rx;
    end else begin
      f.rx = {bench_random(), bench_random()};
      f.expected = f.rx;
      f.care = '1;
    end
    rx_data[d] = f.rx;
    rx_valid[d] = f.valid;
    flights[d].push_back(f);
  endfunction

  // Reset windows are known only once a reset has ended, so they apply when the word leaves
  function automatic bit word_matches(int d, flight_t f, logic [127:0] data, bit valid);
    if (f.capture >= must_drop_from[d] && f.capture <= must_drop_to[d])
      return !valid;
    if (f.capture >= drop_from[d] && f.capture <= drop_to[d] && !valid)
      return 1'b1;
    if (valid != f.valid)
      return 1'b0;
    return ((data ^ f.expected) & f.care) == '0;
  endfunction

  // The TX word loaded at the clk_quarter edge that started this cycle
  function automatic void sample_word(int d);
    longint want;
    int found;
    flight_t f;
    logic [127:0] data;
    bit valid;
    data = tx_data[d];
    valid = tx_valid[d];
    want = cycle - LATENCY;
    while (flights[d].size() > 0 && flights[d][0].capture < want - 64)
      void'(flights[d].pop_front());
    found = -1;
    foreach (flights[d][i])
      if (flights[d][i].capture == want)
        found = i;
    if (found < 0) begin
      if (valid && idle_strict)
        fail($sformatf("%s: valid TX word %h with no word sent %0d cycles before", direction_name(d), data, LATENCY));
      return;
    end
    f = flights[d][found];
    if (word_matches(d, f, data, valid)) begin
      if (measure && valid) begin
        words_out[d]++;
        if (LATENCY > latency_max[d])
          latency_max[d] = LATENCY;
        if (LATENCY < latency_min[d])
          latency_min[d] = LATENCY;
      end
      return;
    end

    // Diagnosis: the same word at another latency
    begin
      longint seen_latency;
      seen_latency = -1;
      foreach (flights[d][i])
        if (flights[d][i].valid && valid && i != found && word_matches(d, flights[d][i], data, valid))
          seen_latency = cycle - flights[d][i].capture;
      if (seen_latency >= 0) begin
        if (measure) begin
          words_out[d]++;
          if (seen_latency > latency_max[d])
            latency_max[d] = seen_latency;
          if (seen_latency < latency_min[d])
            latency_min[d] = seen_latency;
        end
        fail($sformatf("%s: word captured at cycle %0d left after %0d cycles, not %0d", direction_name(d),
                       cycle - seen_latency, seen_latency, LATENCY));
      end else if (f.capture >= must_drop_from[d] && f.capture <= must_drop_to[d]) begin
        fail($sformatf("%s: word captured at cycle %0d during reset left valid", direction_name(d), want));
      end else begin
        fail($sformatf("%s: word captured at cycle %0d: got valid %0b %h, want valid %0b %h (differs %h)",
                       direction_name(d), want, valid, data, f.valid, f.expected, (data ^ f.expected) & f.care));
      end
    end
  endfunction

  // Phase outputs, PHY words and alignment, once per clk_core cycle
  always @(negedge clk_core) begin
    logic [1:0] west;
    logic [1:0] east;
    logic [1:0] north;
    logic [1:0] rx_phase;
    logic [1:0] tx_phase;
    cycle = cycle + 1;
    if (cycle - watchdog_base > watchdog_cycles) begin
      $display("ERROR at cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    west = clk_phase_west;
    east = clk_phase_east;
    north = clk_phase_north;
    if (phase_check_on) begin
      if (west != east || west != north)
        fail($sformatf("phase outputs disagree: west %0d east %0d north %0d", west, east, north));
      if (west != 2'(phase_last + 2'd1))
        fail($sformatf("phase went from %0d to %0d", phase_last, west));
    end
    phase_last = west;

    for (int d = 0; d < 8; d++) begin
      rx_phase = d % 2 ? east : west;
      tx_phase = d % 2 ? west : east;
      if (phy_run && rx_phase == 2'd0)
        drive_word(d);
      if (phy_run && tx_phase == 2'd0)
        sample_word(d);
      if (phase_check_on && tx_phase != 2'd0 && (tx_data[d] !== tx_last[d] || tx_valid[d] !== tx_valid_last[d]))
        fail($sformatf("%s: TX word changed in phase %0d, away from the clk_quarter edge", direction_name(d), tx_phase));
      tx_last[d] = tx_data[d];
      tx_valid_last[d] = tx_valid[d];
    end

    // Lanes of one port fed the same stream must send the same words
    for (int d = 0; d < 8; d++)
      if (pair_check[d] && (d / 2) % 2 == 0 && (tx_valid[d] !== tx_valid[d + 2] || (tx_valid[d] && tx_data[d] !== tx_data[d + 2])))
        fail($sformatf("%s and %s send different words", direction_name(d), direction_name(d + 2)));
  end

  // AXI4-Lite master, driving after and sampling before clk_half edges as clk_phase_north gives them
  bit axi_check_on = 1'b0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  longint read_latency;             // of the last read, in clk_half cycles (scan_clk cycles in scan mode)
  longint read_accepted_cycle;      // clk_core cycle of the last read's address handshake
  longint read_accepted_edge;       // and the scan_clk rising edges until then
  int axi_timeout = 400;
  logic [5:0] axi_out_last;
  logic [31:0] rdata_last;
  logic [1:0] axi_bresp_last;
  logic [1:0] axi_rresp_last;
  logic [3:0] sbtx_last;

  // The master's drive. Its sequences run in the class, and Verilator 5.046 re-evaluates logic behind a
  // variable written from a class task only at the next edge, also when the class calls a module task
  // that writes it. So the class only posts the value it wants on a channel (axi_drive_*), and this
  // module-level process writes the port variables (axi_awvalid ... axi_rready, wired to the dut) in
  // the same time step. Only the channels posted since its last wake-up are written.
  event        axi_drive_event;
  logic [4:0]  axi_drive_posted = '0;   // aw, w, ar, b, r
  logic        want_awvalid = 1'b0;
  logic [15:0] want_awaddr = '0;
  logic        want_wvalid = 1'b0;
  logic [31:0] want_wdata = '0;
  logic [3:0]  want_wstrb = '0;
  logic        want_arvalid = 1'b0;
  logic [15:0] want_araddr = '0;
  logic        want_bready = 1'b1;
  logic        want_rready = 1'b1;
  longint      axi_aw_rise_cycle = -1;  // cycle in which awvalid last rose, and arvalid
  longint      axi_ar_rise_cycle = -1;
  realtime     axi_aw_rise_time = 0;    // and the time, which does not depend on process order
  realtime     axi_ar_rise_time = 0;

  initial
    forever begin
      @(axi_drive_event);
      if (axi_drive_posted[0]) begin
        if (want_awvalid && !axi_awvalid) begin
          axi_aw_rise_cycle = cycle;
          axi_aw_rise_time = $realtime;
        end
        axi_awvalid = want_awvalid;
        axi_awaddr = want_awaddr;
      end
      if (axi_drive_posted[1]) begin
        axi_wvalid = want_wvalid;
        axi_wdata = want_wdata;
        axi_wstrb = want_wstrb;
      end
      if (axi_drive_posted[2]) begin
        if (want_arvalid && !axi_arvalid) begin
          axi_ar_rise_cycle = cycle;
          axi_ar_rise_time = $realtime;
        end
        axi_arvalid = want_arvalid;
        axi_araddr = want_araddr;
      end
      if (axi_drive_posted[3])
        axi_bready = want_bready;
      if (axi_drive_posted[4])
        axi_rready = want_rready;
      axi_drive_posted = '0;
    end

  function automatic void axi_drive_aw(logic valid, logic [15:0] addr);
    want_awvalid = valid;
    want_awaddr = addr;
    axi_drive_posted[0] = 1'b1;
    -> axi_drive_event;
  endfunction

  function automatic void axi_drive_aw_valid(logic valid);
    axi_drive_aw(valid, axi_drive_posted[0] ? want_awaddr : axi_awaddr);
  endfunction

  function automatic void axi_drive_w(logic valid, logic [31:0] data, logic [3:0] strobe);
    want_wvalid = valid;
    want_wdata = data;
    want_wstrb = strobe;
    axi_drive_posted[1] = 1'b1;
    -> axi_drive_event;
  endfunction

  function automatic void axi_drive_w_valid(logic valid);
    if (axi_drive_posted[1])
      axi_drive_w(valid, want_wdata, want_wstrb);
    else
      axi_drive_w(valid, axi_wdata, axi_wstrb);
  endfunction

  function automatic void axi_drive_ar(logic valid, logic [15:0] addr);
    want_arvalid = valid;
    want_araddr = addr;
    axi_drive_posted[2] = 1'b1;
    -> axi_drive_event;
  endfunction

  function automatic void axi_drive_ar_valid(logic valid);
    axi_drive_ar(valid, axi_drive_posted[2] ? want_araddr : axi_araddr);
  endfunction

  function automatic void axi_drive_bready(logic ready);
    want_bready = ready;
    axi_drive_posted[3] = 1'b1;
    -> axi_drive_event;
  endfunction

  function automatic void axi_drive_rready(logic ready);
    want_rready = ready;
    axi_drive_posted[4] = 1'b1;
    -> axi_drive_event;
  endfunction

  // The drive of every other input that the sequences set: the three resets, the sbrx lines, the PHY
  // valids (when a full reset stops the PHY model) and scan_mode, scan_en and scan_in. As for the AXI
  // master, the class posts the value it wants (port_want_*) and wakes this module-level process,
  // which writes the port variables (wired straight to the dut) in the same time step. Only what was
  // posted since its last wake-up is written; the PHY model's drive_word and the scan clock below are
  // module-level processes already and write their variables themselves.
  event        port_drive_event;
  bit          port_resets_posted = 1'b0;
  logic [2:0]  port_want_resets_n = '0;      // rst_core_n, rst_half_n, rst_quarter_n
  logic [3:0]  port_sbrx_posted = '0;
  logic [3:0]  port_want_sbrx = '1;
  bit          port_rx_valid_off_posted = 1'b0;
  bit          port_scan_posted = 1'b0;
  logic        port_want_scan_mode = 1'b0;
  logic        port_want_scan_en = 1'b0;
  logic [35:0] port_want_scan_in = '0;

  initial
    forever begin
      @(port_drive_event);
      if (port_resets_posted)
        {rst_core_n, rst_half_n, rst_quarter_n} = port_want_resets_n;
      for (int e = 0; e < 4; e++)
        if (port_sbrx_posted[e])
          sbrx[e] = port_want_sbrx[e];
      if (port_rx_valid_off_posted)
        rx_valid = '0;
      if (port_scan_posted) begin
        scan_mode = port_want_scan_mode;
        scan_en = port_want_scan_en;
        scan_in = port_want_scan_in;
      end
      port_resets_posted = 1'b0;
      port_sbrx_posted = '0;
      port_rx_valid_off_posted = 1'b0;
      port_scan_posted = 1'b0;
    end

  function automatic void drive_resets(logic core_n, logic half_n, logic quarter_n);
    port_want_resets_n = {core_n, half_n, quarter_n};
    port_resets_posted = 1'b1;
    -> port_drive_event;
  endfunction

  function automatic void drive_sbrx(int e, logic value);
    port_want_sbrx[e] = value;
    port_sbrx_posted[e] = 1'b1;
    -> port_drive_event;
  endfunction

  function automatic void drive_rx_valid_off();
    port_rx_valid_off_posted = 1'b1;
    -> port_drive_event;
  endfunction

  function automatic void drive_scan(logic mode, logic enable, logic [35:0] chains_in);
    port_want_scan_mode = mode;
    port_want_scan_en = enable;
    port_want_scan_in = chains_in;
    port_scan_posted = 1'b1;
    -> port_drive_event;
  endfunction

  // Scan clock: 10 clk_core cycles a period (10 ns, the interface's scan_clk), rising and falling at
  // clk_core rising edges, so that the bench's samples at clk_core falling edges never meet one of
  // its edges. It runs only while the scan check wants it, from its low half, and stops low.
  localparam int SCAN_PERIOD_CYCLES = 10;
  bit     scan_clk_run = 1'b0;
  bit     scan_active = 1'b0;       // the AXI master and the sbtx receiver take scan_clk as every clock
  int     scan_count = SCAN_PERIOD_CYCLES / 2;   // clk_core cycles since scan_clk last rose
  longint scan_edges = 0;           // scan_clk rising edges

  always @(posedge clk_core)
    if (scan_clk_run) begin
      scan_count = (scan_count + 1) % SCAN_PERIOD_CYCLES;
      if (scan_count == 0) begin
        scan_clk = 1'b1;
        scan_edges++;
      end else if (scan_count == SCAN_PERIOD_CYCLES / 2) begin
        scan_clk = 1'b0;
      end
    end

  // The clk_core falling edge just after a scan_clk rising edge, and the one just before the next
  function automatic bit scan_just_rose();
    return scan_clk_run && scan_count == 0;
  endfunction

  function automatic bit scan_rises_next();
    return scan_clk_run && scan_count == SCAN_PERIOD_CYCLES - 1;
  endfunction

  // AXI responses only for accepted requests, and outputs moving only at clk_half edges
  always @(negedge clk_core) begin
    logic [5:0] outputs;
    outputs = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq};
    if (axi_check_on) begin
      if (clk_phase_north == 2'd1 || clk_phase_north == 2'd3) begin
        if ({outputs, axi_rdata, axi_bresp, axi_rresp} !== {axi_out_last, rdata_last, axi_bresp_last, axi_rresp_last})
          fail($sformatf("AXI outputs changed in phase %0d, away from the clk_half edge", clk_phase_north));
        if (axi_rvalid && !read_outstanding)
          fail("rvalid high with no read outstanding, so a second read response after the handshake");
        if (axi_bvalid && !write_outstanding)
          fail("bvalid high with no write outstanding, so a second write response after the handshake");
      end
      if (clk_phase_north != 2'd0 && sbtx !== sbtx_last)
        fail($sformatf("sbtx changed in phase %0d, away from the clk_quarter edge", clk_phase_north));
    end
    axi_out_last = outputs;
    rdata_last = axi_rdata;
    axi_bresp_last = axi_bresp;
    axi_rresp_last = axi_rresp;
    sbtx_last = sbtx;
  end

  // One write and one read at a time, so no ready on a channel whose last beat is still unanswered.
  // Beats are counted at the clk_half edges, and a full reset forgets what was open.
  int write_addresses_open = 0;
  int write_beats_open = 0;
  int read_addresses_open = 0;

  always @(negedge clk_core)
    if (clk_phase_north == 2'd1 || clk_phase_north == 2'd3) begin
      if (axi_check_on && !(axi_bvalid && axi_bready)) begin
        if (write_addresses_open > 0 && axi_awready)
          fail("awready while an accepted write address is not answered");
        if (write_beats_open > 0 && axi_wready)
          fail("wready while an accepted write data beat is not answered");
      end
      if (axi_check_on && read_addresses_open > 0 && axi_arready && !(axi_rvalid && axi_rready))
        fail("arready while an accepted read is not answered");
      write_addresses_open += int'(axi_awvalid && axi_awready) - int'(axi_bvalid && axi_bready);
      write_beats_open += int'(axi_wvalid && axi_wready) - int'(axi_bvalid && axi_bready);
      read_addresses_open += int'(axi_arvalid && axi_arready) - int'(axi_rvalid && axi_rready);
      if (!axi_check_on || write_addresses_open < 0 || write_beats_open < 0 || read_addresses_open < 0) begin
        write_addresses_open = 0;
        write_beats_open = 0;
        read_addresses_open = 0;
      end
    end

  // Sideband lines
  int sb_div [4];
  bit sb_check_on = 1'b0;
  int sb_state [4];
  longint sb_start [4];
  logic [7:0] sb_shift [4];
  int sb_bit_cycles [4];

  typedef struct {
    int len;
    logic [7:0] data [128];
  } sb_frame_t;

  sb_frame_t sb_frames [4][$];
  int sb_parse_state [4];
  sb_frame_t sb_partial [4];
  logic [3:0] sbtx_bit_last;

  initial
    for (int e = 0; e < 4; e++) begin
      sb_div[e] = 250;
      sb_state[e] = 0;
      sb_parse_state[e] = 0;
    end

  // Receive side of each engine as the reference model predicts it (rtmr_model_pkg, rtmr_sb_receiver).
  // Every character sent on sbrx, every OKAY write of SB_RX_LEN or SB_COUNT and every rst_quarter_n
  // reaches it. Each framing error is logged with the span in which the engine must count it: from
  // the start of its stop bit to the end of the character as sent (the synchronizer and the sampling
  // in the middle of the bit fit in the second half of the stop bit at a bit time of 8 or more).
  rtmr_sb_receiver sb_rx_model [4];
  longint sb_error_from [4][$];
  longint sb_error_by [4][$];

  initial
    for (int e = 0; e < 4; e++)
      sb_rx_model[e] = new;

  function automatic void sb_model_byte(int e, logic [7:0] value, bit stop);
    bit framing_event;
    bit drop_event;
    sb_rx_model[e].take_byte(value, stop, framing_event, drop_event);
    if (framing_event) begin
      sb_error_from[e].push_back(cycle - (stop ? 1 : 2) * 4 * sb_div[e]);
      sb_error_by[e].push_back(cycle);
    end
  endfunction

  function automatic void sb_model_axi_write(logic [15:0] addr, logic [3:0] strobe, logic [1:0] resp);
    if (resp !== RESP_OKAY)
      return;
    for (int e = 0; e < 4; e++) begin
      if (addr == addr_sb_rx_len(e) && strobe != 4'b0000)
        sb_rx_model[e].free_area();
      if (addr == addr_sb_count(e))
        sb_rx_model[e].clear(strobe);
    end
  endfunction

  function automatic void sb_model_quarter_reset();
    for (int e = 0; e < 4; e++)
      sb_rx_model[e].reset();
  endfunction

  function automatic void sb_take_byte(int e, logic [7:0] value);
    case (sb_parse_state[e])
      0: begin
        if (value == 8'hFE)
          sb_parse_state[e] = 1;
        else
          fail($sformatf("sbtx %0d: byte %h outside a frame", e, value));
      end
      1: begin
        if (value == 8'h40) begin
          sb_partial[e].len = 0;
          sb_parse_state[e] = 2;
        end else begin
          fail($sformatf("sbtx %0d: DLE followed by %h, not STX", e, value));
          sb_parse_state[e] = 0;
        end
      end
      2: begin
        if (value == 8'hFE)
          sb_parse_state[e] = 3;
        else if (sb_partial[e].len < 128) begin
          sb_partial[e].data[sb_partial[e].len] = value;
          sb_partial[e].len++;
        end
      end
      default: begin
        if (value == 8'hFE) begin
          if (sb_partial[e].len < 128) begin
            sb_partial[e].data[sb_partial[e].len] = value;
            sb_partial[e].len++;
          end
          sb_parse_state[e] = 2;
        end else if (value == 8'h80) begin
          sb_frames[e].push_back(sb_partial[e]);
          sb_parse_state[e] = 0;
        end else begin
          fail($sformatf("sbtx %0d: DLE followed by %h inside a frame", e, value));
          sb_parse_state[e] = 0;
        end
      end
    endcase
  endfunction

  // 8N1 receiver on each sbtx line; every edge of a character must fall on a bit boundary
  always @(negedge clk_core) begin
    for (int e = 0; e < 4; e++) begin
      if (!sb_check_on) begin
        sb_state[e] = 0;
      end else if (sb_state[e] == 0) begin
        if (sbtx[e] === 1'b0) begin
          sb_state[e] = 1;
          sb_start[e] = cycle;
          sb_bit_cycles[e] = (scan_active ? SCAN_PERIOD_CYCLES : 4) * sb_div[e];
        end
      end else begin
        longint offset;
        int position;
        offset = cycle - sb_start[e];
        if (sbtx[e] !== sbtx_bit_last[e] && offset % sb_bit_cycles[e] != 0)
          fail($sformatf("sbtx %0d: edge %0d cycles into a character, bit time %0d", e, offset, sb_bit_cycles[e]));
        if (offset % sb_bit_cycles[e] == sb_bit_cycles[e] / 2) begin
          position = int'(offset / sb_bit_cycles[e]);
          if (position == 0 && sbtx[e] !== 1'b0)
            fail($sformatf("sbtx %0d: start bit not held", e));
          if (position >= 1 && position <= 8)
            sb_shift[e][position - 1] = sbtx[e];
          if (position == 9) begin
            if (sbtx[e] !== 1'b1)
              fail($sformatf("sbtx %0d: stop bit is 0", e));
            sb_take_byte(e, sb_shift[e]);
            sb_state[e] = 0;
          end
        end
      end
      sbtx_bit_last[e] = sbtx[e];
    end
  end

  function automatic sb_frame_t sb_random_frame(int len, bit with_dle);
    sb_frame_t frame;
    frame.len = len;
    for (int i = 0; i < 128; i++)
      frame.data[i] = 8'(bench_random());
    if (with_dle && len > 2) begin
      frame.data[1] = 8'hFE;
      frame.data[len - 1] = 8'hFE;
    end
    return frame;
  endfunction

  // Direction sets
  function automatic bit [7:0] dirs_of_ports(bit [1:0] ports);
    return {{4{ports[1]}}, {4{ports[0]}}};
  endfunction

  function automatic bit [3:0] lanes_of_ports(bit [1:0] ports);
    return {{2{ports[1]}}, {2{ports[0]}}};
  endfunction

  // Lane CTRL as written, so the model knows the rewrite setting
  logic [31:0] ctrl_value [4] = '{32'h2, 32'h2, 32'h2, 32'h2};

  function automatic void push_training(bit [7:0] dirs, logic [7:0] type_byte, int count, bit ready_bit, bit request);
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        for (int i = 0; i < count; i++)
          streams[d].push_os(streams[d].training_os(type_byte, 4'(streams[d].random64()), ready_bit, request));
  endfunction

  function automatic void push_slos(bit [7:0] dirs, int count);
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        for (int i = 0; i < count; i++)
          streams[d].push_os(streams[d].slos_os());
  endfunction

  function automatic void set_fill(bit [7:0] dirs, fill_t fill);
    for (int d = 0; d < 8; d++)
      if (dirs[d])
        streams[d].fill = fill;
  endfunction

  // Record contents as the history buffer must hold them, merged from both directions
  typedef struct {
    logic [127:0] word0;
    logic [127:0] word1;
    longint       time_key;
  } record_t;

  record_t offered [4][$];
  int offered_checked [4] = '{0, 0, 0, 0};
  int stored_seen [4] = '{0, 0, 0, 0};
  int dropped_seen [4] = '{0, 0, 0, 0};

  function automatic void collect_offers(int k);
    os_event_t e;
    record_t r;
    record_t merged [$];
    for (int d = 0; d < 2; d++)
      while (streams[2 * k + d].sent_os.size() > 0) begin
        e = streams[2 * k + d].sent_os.pop_front();
        if (!e.offered)
          continue;
        r.word0 = e.content;
        r.word1 = '0;
        r.word1[71:64] = e.hits;
        r.word1[72] = d[0];
        r.word1[74:73] = e.kind;
        r.word1[75] = e.gen3;
        r.word1[77:76] = 2'(k);
        r.time_key = 2 * (e.end_cycle + e.end_slice) + d;
        merged.push_back(r);
      end
    merged.sort() with (item.time_key);
    foreach (merged[i])
      offered[k].push_back(merged[i]);
  endfunction

  localparam bit [7:0] ALL_DIRS = 8'hFF;
  localparam bit [1:0] BOTH_PORTS = 2'b11;

  // Twelve data symbols, one Gen3 frame when pushed onto an empty queue
  function automatic void data_frame(int d, ref symbol_t symbols [12]);
    for (int i = 0; i < 12; i++)
      symbols[i] = make_symbol(SYM_DATA, streams[d].random128());
  endfunction

  // Bits that with_lane_field sets, kept when an SLOS is fitted to the marker rule around them
  localparam logic [127:0] LANE_FIELDS = {32'hFFFF_FFFF, 64'h0, 32'hFF00_0000};

  // Ordered sets that triggers 3 and 4 pick out
  function automatic logic [127:0] with_lane_field(logic [127:0] content, bit marked, bit labelled, int direction);
    if (marked)
      content[31:24] = 8'h5A;
    else if (content[31:24] == 8'h5A)
      content[31:24] = 8'h00;
    if (labelled)
      content[127:96] = 32'hC0DE_0000 | direction;
    return content;
  endfunction

  // A TS1 sent while its direction is known to be unlocked
  function automatic symbol_t unchanged_ts1(int d);
    symbol_t s;
    s = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS1, 4'(d), 1'b1, 1'b0));
    s.rewrite = 0;
    s.seen = 0;
    return s;
  endfunction

  // A Gen2 data block whose header reads 0,0 (error 01) or 1,1 (error 10)
  function automatic symbol_t invalid_block(int d, logic [1:0] header_error);
    symbol_t s;
    s = make_symbol(SYM_DATA, streams[d].random128());
    s.header_error = header_error;
    return s;
  endfunction

    // Reset windows of the PHY model: words may drop around a reset and must drop inside it
  function automatic void open_drop_window(longint assert_cycle, int length, bit words_dropped);
    for (int d = 0; d < 8; d++) begin
      drop_from[d] = assert_cycle - 28;
      drop_to[d] = assert_cycle + length + (words_dropped ? 40 : 90);
      if (words_dropped) begin
        must_drop_from[d] = assert_cycle + 36;
        must_drop_to[d] = assert_cycle + length - 4;
      end
    end
  endfunction

  // Ready low on every address and data channel while rst_half_n is held
  bit expect_not_ready = 1'b0;

  always @(negedge clk_core)
    if (expect_not_ready && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready while rst_half_n is held");
