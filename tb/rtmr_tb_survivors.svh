// Checks for mutants that survived the sign-off mutant runs. Each states a behaviour that the
// specification or the interface promises at the ports, and is called from an existing test.
//
// Survivors that no short run can reach, and why (top level, bench instance dut):
//
// - rtl/rtmr_lane_regs.sv:192, u_lane1.u_regs.cap_stored_q[29] stuck at 0. CAP_STORED only counts
//   up by one per stored record, has no write and clears only to 0. Bit 29 first rises at the
//   536,870,912th stored record; at one record per three clk_half cycles at best that is 3.2 s of
//   simulated time, against 38 us for the whole triggers run.
// - rtl/rtmr_clock_gate.sv:9, scan_mode stuck at 0 at pin SE of u_tap01_gate_core.u_cell. The gate's
//   ENA is core_enable[0], the QN of a flop with D tied to 0 on the ungated root clock, so ENA is 1
//   from the first root clock edge on and SE no longer matters. Only that first edge after power-up,
//   with scan_mode already 1, can differ: it comes before any reset, so the bench may not judge it
//   (gate-level runs start from random states), and the 64-cycle reset that follows clears whatever
//   that edge left in lanes 0 and 1. The scan check (rtmr_tb_scan.svh, run as test=registers +scan)
//   holds scan_mode high with scan_clk running only after that reset, when ENA is already 1, so it
//   catches the same change on the clk_half and clk_quarter gates of the north band and on the
//   clk_half gates of both lane taps, but not on a clk_core gate.
// - rtl/rtmr_sb_buffer.sv:109 (control), gen_buffer[1].u_buffer.axi_read_returned stuck at 1 as the
//   enable of axi_rdata. axi_rdata then keeps taking the SRAM output in cycles after a read's
//   answer, but the register file takes buffer_rdata only with buffer_done of the access it is
//   waiting for (rtmr_regfile.sv, quarter_busy && buffer_done). For a read, done follows
//   axi_read_returned by one cycle and axi_rdata is loaded at that same edge in both versions, and
//   a write's read data is discarded. Nothing reaches a top port, whatever the stimulus.
//
// Lane level (mutants inside dut.u_lane0):
//
// - rtl/rtmr_os_parser.sv:170, '6'(n) < p1_split' stuck at 0 for n = 29 in u_up.u_parse.packed_bits
//   (the mutant's $lt compares 5'h1d in the sign-off netlist). The two arms differ only when the
//   slice has Gen2 header bits below the unit start (head_before 1 or 2) and the split is above 29.
//   The aligner puts a header below a unit start only for q = 0 (start 2, split 0), q = 1 (start 1,
//   split 0) and q >= 37 (start 68 - q, split 66 - q, at most 29); Gen3 has no header bits. This
//   needs q <= 65 in Gen2, which holds because every Gen2 step keeps the candidate inside its
//   66-bit block and a change of mode restarts it at 0. So the mutant changes no content bit that
//   any stream can produce. tests/cases/parser_split/run.sh proves both bounds by induction on
//   rtmr_direction, and fails them on an aligner whose step overshoots the block.
// - rtl/rtmr_lane_regs.sv:295, bit 25 of the 0 arm of 'request_q ? read_data : 32'd0'. cfg_rdata then
//   reads 0x02000000 outside an answer. The top takes a lane's cfg_rdata only in a cycle with that
//   lane's cfg_ack (rtmr_regfile.sv, lane_rdata_seen), and cfg_ack is only ever the registered
//   request_q, so the difference never reaches a top port. It is visible only on the lane's own
//   cfg_rdata pin, which this bench, instantiating rtmr_top, cannot sample.
// - rtl/rtmr_block_aligner.sv:435 (control), bit 7 of the reset value of u_dn.u_align.pos (128
//   instead of 0). The reset also sets mode to Gen2, where only pos[6:0] is used; a valid Gen2
//   slice writes pos from 7-bit values, and mode can only become Gen3 through a restart, which
//   writes 0 in that same cycle. So 128 only ever meets Gen2, where it reaches out_frame_pos and
//   parity_pos alone: the syndrome unit reads frame_pos[4:0], and frame_pos >= 1552 only under
//   Gen3, and parity_pos is 16 - pos in 5 bits, so every reader sees the same as with 0.
// - rtl/rtmr_block_aligner.sv:136, 'seen_now == 3'd4' inverted, and bit 2 of its 3'd4 inverted, in
//   u_up.u_align.same. Both start the 132-bit comparison at bit 160 after a restart instead of 132,
//   so only a header whose first bit lies at 290 to 317 after the restart is judged differently.
//   The first header checked is at bit 0 and each later one 66 or 67 bits on, so the k-th lies at
//   66k to 67k: 264 to 268 for k = 4 and 330 or more for k = 5. No checked header falls in the gap,
//   and from bit 160 on both versions compare the same bits, so no stream tells them apart.

  // An SLOS is sent wholly in the clear (specification, Scrambler), and a trigger compares the
  // ordered set as received and descrambled (specification, Triggers). A trigger whose value is an
  // SLOS under a full mask therefore matches every copy of that SLOS, wherever its last content bits
  // fall in a slice. In Gen3 the symbols of a frame all start at one slice offset, and frame starts
  // alternate between two offsets 16 bits apart; at grid phase 6 the symbols start at slice bits 22
  // and 6, so the SLOS's content bits 126 and 127 share a slice with the start of the next symbol
  // (or of the parity), at bits 20 and 21. Trigger 1 compares only the type byte and the last
  // content word.
  // Survivor: rtl/rtmr_block_aligner.sv:83, bit 1 of the constant 21 inverted in '6'(n) < limit' in
  // u_lane0.u_dn.u_align.clear (the in_slos term below(start_pos)), which descrambles slice bit 21
  // of an SLOS's last slice when the next unit starts at bit 22 or 23.
  task automatic survivor_slos_tail_triggers();
    int copies;
    int target [8];
    logic [127:0] slos [8];
    logic [127:0] tail_mask;
    copies = 24;
    tail_mask = '0;
    tail_mask[127:96] = '1;
    tail_mask[7:0] = '1;

    for (int d = 0; d < 8; d++)
      target[d] = 6;
    move_grid(target);
    train(BOTH_PORTS, 1'b1, 1'b1);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);

    set_pause(ALL_DIRS, 1'b1);
    for (int d = 0; d < 8; d++) begin
      slos[d] = streams[d].slos_os();
      set_trigger(d / 2, d % 2, 0, slos[d], '1, 1'b1);
      set_trigger(d / 2, d % 2, 1, slos[d], tail_mask, 1'b1);
    end
    clear_counters(4'hF);
    set_pause(ALL_DIRS, 1'b0);
    // Two frames' worth in a row, so that frames of both start offsets carry the SLOS
    for (int d = 0; d < 8; d++)
      for (int i = 0; i < copies; i++)
        streams[d].push_os(slos[d]);
    wait_sent(ALL_DIRS);
    set_pause(ALL_DIRS, 1'b1);
    for (int k = 0; k < 4; k++)
      for (int direction = 0; direction < 2; direction++)
        for (int t = 0; t < 2; t++)
          read_expect(addr_trig_count(k, direction, t), copies,
                      $sformatf("%s TRIG_COUNT %0d of %0d copies of one SLOS at Gen3 grid phase 6",
                                direction_name(2 * k + direction), t, copies));
    check_trigger_counts(4'hF);
    set_pause(ALL_DIRS, 1'b0);
  endtask

  // Gen3 frames at grid phase 12 start their parity at slice bits 12 and 28, so the first parity
  // slice of every second frame is split at bit 12 and its rewrite parity spans two slices.
  // Survivor: rtl/rtmr_reencoder.sv:134, e1_pos[0] stuck at 1 in '5'(n) < e1_pos' for n = 12 in
  // u_lane0.u_dn.u_encode.parity_low, which moves parity bit 12 from the first parity slice to the
  // second when the split is at 12.
  localparam int PARITY_SPLIT_FRAMES = 24;

  task automatic survivor_parity_split_12();
    int target [8];
    symbol_t frame [12];
    for (int d = 0; d < 8; d++)
      target[d] = 12;
    move_grid(target);
    train(BOTH_PORTS, 1'b1, 1'b1);
    set_fill(ALL_DIRS, FILL_DATA);
    wait_sent(ALL_DIRS);

    // Two TS2 of random counts in each frame, so that the rewrite parity takes many values
    for (int d = 0; d < 8; d++)
      for (int f = 0; f < PARITY_SPLIT_FRAMES; f++) begin
        data_frame(d, frame);
        frame[f % 6] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'(streams[d].random64()), 1'b1, 1'b1));
        frame[6 + f % 6] = make_symbol(SYM_OS, streams[d].training_os(TYPE_BYTE_TS2, 4'(streams[d].random64()), 1'b1, 1'b1));
        push_frame(d, frame);
      end
    wait_sent(ALL_DIRS);
    wait_cycles(200);
  endtask
