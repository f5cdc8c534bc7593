// Scan mode: test=scan alone, or +scan before another test (design.json runs it before test=registers).
//
// The interface gives scan_mode as "1 selects scan_clk and opens every clock gate", and the plan's
// clock table gives scan_clk as the clock of all flops in shift mode. With scan_en low every flop
// still takes its functional input, so while scan_mode is high each of them, whatever its domain,
// takes every scan_clk rising edge and none of clk_core's. The bench may not reach inside dut, and
// each of these effects shows at the ports, so all is observed there:
//
// - the clock mux: clk_phase_west, _east and _north count the selected clock modulo 4. They stand
//   still while scan_clk does, however clk_core runs, and step by one at each scan_clk rising edge.
// - the north band's clk_half gate: TIMESTAMP counts clk_half cycles (interface, Top registers), so it
//   must count every scan_clk cycle: two reads differ by the scan_clk cycles between their address
//   handshakes, where in functional mode they differ by half the clk_core cycles. A read of ID takes
//   as many scan_clk cycles as it takes clk_half cycles in functional mode.
// - the lanes' clk_half gates (taps ch01 and ch23): a lane register read takes as many scan_clk
//   cycles as it takes clk_half cycles in functional mode, on every lane. Its whole path is clk_half
//   (AXI slave, register file, and the register bus of interface, Register bus timing), so with every
//   gate open no edge of it is skipped; a gate that kept its clk_half enable would skip every other.
// - the north band's clk_quarter gate: an engine's bit time is SB_DIV clk_quarter cycles, so a frame
//   sent in scan mode has a bit time of SB_DIV scan_clk cycles. The sbtx receiver checks every edge of
//   it on that grid, and its content.
//
// Not observed: the clk_core gates, whose enables are already 1 from the first clock edge on, so that
// their test pin changes nothing after that edge (tb/rtmr_tb_survivors.svh), and the lanes'
// clk_quarter gates, whose only port-level effect in scan mode is on the PHY words with every lane
// clock at one rate, which the specification does not define. scan_en stays low and scan_in at 0:
// the RTL ties scan_out low and the chains exist only in the netlists, whose shift the scan shift
// simulation covers.
//
// The check leaves scan mode through a full reset, as the chip does after a scan test.

  task automatic scan_check();
    logic [31:0] data;
    logic [31:0] id_want [5];
    logic [15:0] id_addr [5];
    longint functional_latency [5];
    logic [31:0] stamp [2];
    longint stamp_at [2];
    logic [1:0] phase_want;
    longint watchdog_saved;
    sb_frame_t out;
    int steps;

    watchdog_saved = watchdog_cycles;
    watchdog_base = cycle;
    watchdog_cycles = 30000;
    phy_run = 1'b0;
    drive_rx_valid_off();

    // Functional mode: the references
    id_addr[0] = ADDR_ID;
    id_want[0] = 32'h5254_4D52;
    for (int k = 0; k < 4; k++) begin
      id_addr[k + 1] = addr_lane(k, LANE_ID);
      id_want[k + 1] = {21'b0, 3'(TRIGGERS), 6'b0, 2'(k)};
    end
    for (int i = 0; i < 5; i++) begin
      read_expect(id_addr[i], id_want[i], $sformatf("%h before scan mode", id_addr[i]));
      functional_latency[i] = read_latency;
    end
    for (int i = 0; i < 2; i++) begin
      reg_read(ADDR_TIME_LO, stamp[i]);
      stamp_at[i] = read_accepted_cycle;
      wait_cycles(37);
    end
    if (longint'(stamp[1] - stamp[0]) != (stamp_at[1] - stamp_at[0]) / 2)
      fail($sformatf("TIMESTAMP_LO moved by %0d over %0d clk_core cycles between two read handshakes, want %0d clk_half cycles",
                     stamp[1] - stamp[0], stamp_at[1] - stamp_at[0], (stamp_at[1] - stamp_at[0]) / 2));
    // The frame for the clk_quarter gate goes into engine 0's transmit area now (the SRAM is not reset)
    out = sb_random_frame(3, 1'b1);
    sb_write_tx(0, out);

    // Into scan mode with scan_clk still, at a clk_core falling edge, so that the clock mux makes no
    // rising edge: the phase outputs must stand still
    phase_check_on = 1'b0;
    axi_check_on = 1'b0;
    @(negedge clk_core);
    drive_scan(1'b1, 1'b0, '0);
    @(negedge clk_core);
    phase_want = clk_phase_west;
    for (int i = 0; i < 24; i++) begin
      if (clk_phase_west !== phase_want || clk_phase_east !== phase_want || clk_phase_north !== phase_want)
        fail($sformatf("scan mode with scan_clk still: phase outputs west %0d east %0d north %0d moved from %0d on clk_core",
                       clk_phase_west, clk_phase_east, clk_phase_north, phase_want));
      @(negedge clk_core);
    end

    // scan_clk runs: the phases step once at each of its rising edges, and only then
    scan_clk_run = 1'b1;
    steps = 0;
    for (int i = 0; i < 16 * SCAN_PERIOD_CYCLES; i++) begin
      @(negedge clk_core);
      if (scan_just_rose()) begin
        phase_want = 2'(phase_want + 2'd1);
        steps++;
      end
      if (clk_phase_west !== phase_want || clk_phase_east !== phase_want || clk_phase_north !== phase_want)
        fail($sformatf("scan mode, %0d scan_clk edges in: phase outputs west %0d east %0d north %0d, want %0d",
                       steps, clk_phase_west, clk_phase_east, clk_phase_north, phase_want));
    end
    if (steps < 15)
      fail($sformatf("scan_clk rose only %0d times in 16 periods", steps));

    // Register reads in scan_clk cycles: as many as the same reads took in clk_half cycles
    scan_active = 1'b1;
    for (int i = 0; i < 5; i++) begin
      read_expect(id_addr[i], id_want[i], $sformatf("%h in scan mode", id_addr[i]));
      if (read_latency != functional_latency[i])
        fail($sformatf("read of %h in scan mode: %0d scan_clk cycles from the address handshake, want %0d as in clk_half cycles in functional mode (every clk_half gate open)",
                       id_addr[i], read_latency, functional_latency[i]));
    end
    for (int i = 0; i < 2; i++) begin
      reg_read(ADDR_TIME_LO, stamp[i]);
      stamp_at[i] = read_accepted_edge;
      wait_cycles(7 * SCAN_PERIOD_CYCLES + 3);
    end
    if (longint'(stamp[1] - stamp[0]) != stamp_at[1] - stamp_at[0])
      fail($sformatf("TIMESTAMP_LO moved by %0d over %0d scan_clk cycles between two read handshakes in scan mode, want one a cycle (clk_half gate open)",
                     stamp[1] - stamp[0], stamp_at[1] - stamp_at[0]));

    // A frame at the smallest bit time, 8 clk_quarter cycles, which are scan_clk cycles now
    reg_write(addr_sb_div(0), 8);
    sb_div[0] = 8;
    reg_write(addr_sb_tx_len(0), out.len);
    expect_frame_out(0, out, 12 * 10 * 8 * SCAN_PERIOD_CYCLES);
    wait_tx_done(0, 40 * SCAN_PERIOD_CYCLES);

    // Out of scan mode with scan_clk low, then the full reset
    scan_active = 1'b0;
    while (scan_clk !== 1'b0)
      @(negedge clk_core);
    scan_clk_run = 1'b0;
    @(negedge clk_core);
    drive_scan(1'b0, 1'b0, '0);
    $display("scan check: %0d scan_clk cycles; reads of ID and LANE_ID 0 to 3 took %0d %0d %0d %0d %0d clk_half cycles, and as many scan_clk cycles",
             scan_edges, functional_latency[0], functional_latency[1], functional_latency[2], functional_latency[3], functional_latency[4]);
    start_up();
    watchdog_cycles = watchdog_saved;
  endtask
