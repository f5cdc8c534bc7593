// Bonding round trip, measured on the top-level bench from the lane and coordinator registers
module rtmr_bond_tb;

  localparam int LIMIT = 6;
  localparam int ANSWER_WINDOW = 40;

  rtmr_tb u_bench ();

  logic [3:0] status [4];
  logic [3:0] command [4];
  logic [3:0] coordinator_input [4];
  logic [3:0] coordinator_command [2];

  assign status[0] = u_bench.dut.u_lane0.u_train.bond_status;
  assign status[1] = u_bench.dut.u_lane1.u_train.bond_status;
  assign status[2] = u_bench.dut.u_lane2.u_train.bond_status;
  assign status[3] = u_bench.dut.u_lane3.u_train.bond_status;
  assign command[0] = u_bench.dut.u_lane0.u_train.command_q;
  assign command[1] = u_bench.dut.u_lane1.u_train.command_q;
  assign command[2] = u_bench.dut.u_lane2.u_train.command_q;
  assign command[3] = u_bench.dut.u_lane3.u_train.command_q;
  assign coordinator_input[0] = u_bench.dut.u_bond0.status_a_q;
  assign coordinator_input[1] = u_bench.dut.u_bond0.status_b_q;
  assign coordinator_input[2] = u_bench.dut.u_bond1.status_a_q;
  assign coordinator_input[3] = u_bench.dut.u_bond1.status_b_q;
  assign coordinator_command[0] = u_bench.dut.u_bond0.cmd;
  assign coordinator_command[1] = u_bench.dut.u_bond1.cmd;

  // The first change of a lane's command register after a status change on its port is taken as the
  // answer to the latest such change, and every lane whose status changed in that cycle is credited
  // with the round trip. An unrelated later change can only shorten a reading, so the largest
  // reading is the length of the path.
  longint cycle = 0;
  longint last_change [2];
  bit last_changed [4];
  logic [3:0] status_last [4];
  logic [3:0] command_last [4];
  int readings [4];
  int longest [4];
  int shortest [4];
  int unanswered = 0;

  initial
    for (int k = 0; k < 4; k++) begin
      readings[k] = 0;
      longest[k] = -1;
      shortest[k] = 1 << 30;
      last_changed[k] = 1'b0;
      status_last[k] = '0;
      command_last[k] = '0;
      if (k < 2)
        last_change[k] = -1;
    end

  always @(negedge u_bench.clk_core) begin
    cycle++;
    for (int port = 0; port < 2; port++) begin
      bit changed [2];
      bit answered;
      for (int side = 0; side < 2; side++)
        changed[side] = status[2 * port + side] !== status_last[2 * port + side];
      answered = command[2 * port] !== command_last[2 * port];

      // Lane command registers of a port move together
      if (command[2 * port] !== command[2 * port + 1]) begin
        $display("ERROR at cycle %0d: port %0d lane commands differ: %h %h", cycle, port, command[2 * port],
                 command[2 * port + 1]);
        unanswered++;
      end

      if (answered && last_change[port] >= 0) begin
        int trip;
        trip = int'(cycle - last_change[port]);
        if (trip <= ANSWER_WINDOW)
          for (int side = 0; side < 2; side++)
            if (last_changed[2 * port + side]) begin
              int k;
              k = 2 * port + side;
              readings[k]++;
              if (trip > longest[k])
                longest[k] = trip;
              if (trip < shortest[k])
                shortest[k] = trip;
              if (trip > LIMIT)
                $display("ERROR at cycle %0d: lane %0d status %h answered after %0d cycles (input %h, coordinator %h)",
                         cycle, k, status_last[k], trip, coordinator_input[k], coordinator_command[port]);
            end
        last_change[port] = -1;
      end

      if (changed[0] || changed[1]) begin
        last_change[port] = cycle;
        for (int side = 0; side < 2; side++)
          last_changed[2 * port + side] = changed[side];
      end
    end
    for (int k = 0; k < 4; k++) begin
      status_last[k] = status[k];
      command_last[k] = command[k];
    end
  end

  final begin
    int failed;
    int least;
    int most;
    failed = unanswered;
    least = 1 << 30;
    most = -1;
    $display("lane  readings  shortest  longest");
    for (int k = 0; k < 4; k++) begin
      $display("%4d  %8d  %8d  %7d", k, readings[k], readings[k] ? shortest[k] : -1, longest[k]);
      if (readings[k] == 0) begin
        $display("ERROR: lane %0d: no status change was answered, so no round trip was measured", k);
        failed++;
      end else if (longest[k] > LIMIT) begin
        $display("ERROR: lane %0d: round trip %0d cycles, limit %0d", k, longest[k], LIMIT);
        failed++;
      end
      if (readings[k] > 0 && shortest[k] < least)
        least = shortest[k];
      if (longest[k] > most)
        most = longest[k];
    end
    if (failed == 0)
      $display("BONDING PASS: round trip %0d to %0d clk_core cycles, limit %0d", least, most, LIMIT);
    else
      $display("BONDING FAIL");
  end

endmodule
