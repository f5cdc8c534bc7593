// Self-checking testbench of rtmr_top
module rtmr_tb;
  import rtmr_pkg::*;
  import rtmr_model_pkg::*;

  // Run settings
  real period_ns = 1.0;
  string test_name = "workload";
  longint unsigned seed = 1;
  longint watchdog_cycles = 200000;
  longint watchdog_base = 0;        // a test's watchdog counts from here (after a +scan check)
  bit verbose = 1'b0;

  // Clock
  logic clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Ports
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;
  logic         rst_core_n = 1'b0;
  logic         rst_half_n = 1'b0;
  logic         rst_quarter_n = 1'b0;
  wire  [1:0]   clk_phase_west;
  wire  [1:0]   clk_phase_east;
  wire  [1:0]   clk_phase_north;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          irq;
  logic [3:0]   sbrx = 4'hF;
  wire  [3:0]   sbtx;

  // Direction d = 2 * lane + (0 dn, 1 up): dn enters us{k}_rx and leaves ds{k}_tx
  logic [7:0][127:0] rx_data = '0;
  logic [7:0]   rx_valid = '0;
  wire  [127:0] tx_data [8];
  wire          tx_valid [8];

  // Every input of the dut is one of the module-level variables above, wired straight to its port.
  // Module-level processes write them: the clock generators, the PHY model (drive_word) and the AXI
  // master's and the port drive's processes in rtmr_tb_infra.svh, which the sequences in the class
  // wake with the values they want.

  rtmr_top dut (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_half_n      (rst_half_n),
    .rst_quarter_n   (rst_quarter_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .us0_rx_data     (rx_data[0]),
    .us0_rx_valid    (rx_valid[0]),
    .us0_tx_data     (tx_data[1]),
    .us0_tx_valid    (tx_valid[1]),
    .ds0_rx_data     (rx_data[1]),
    .ds0_rx_valid    (rx_valid[1]),
    .ds0_tx_data     (tx_data[0]),
    .ds0_tx_valid    (tx_valid[0]),
    .us1_rx_data     (rx_data[2]),
    .us1_rx_valid    (rx_valid[2]),
    .us1_tx_data     (tx_data[3]),
    .us1_tx_valid    (tx_valid[3]),
    .ds1_rx_data     (rx_data[3]),
    .ds1_rx_valid    (rx_valid[3]),
    .ds1_tx_data     (tx_data[2]),
    .ds1_tx_valid    (tx_valid[2]),
    .us2_rx_data     (rx_data[4]),
    .us2_rx_valid    (rx_valid[4]),
    .us2_tx_data     (tx_data[5]),
    .us2_tx_valid    (tx_valid[5]),
    .ds2_rx_data     (rx_data[5]),
    .ds2_rx_valid    (rx_valid[5]),
    .ds2_tx_data     (tx_data[4]),
    .ds2_tx_valid    (tx_valid[4]),
    .us3_rx_data     (rx_data[6]),
    .us3_rx_valid    (rx_valid[6]),
    .us3_tx_data     (tx_data[7]),
    .us3_tx_valid    (tx_valid[7]),
    .ds3_rx_data     (rx_data[7]),
    .ds3_rx_valid    (rx_valid[7]),
    .ds3_tx_data     (tx_data[6]),
    .ds3_tx_valid    (tx_valid[6]),
    .clk_phase_west  (clk_phase_west),
    .clk_phase_east  (clk_phase_east),
    .clk_phase_north (clk_phase_north),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .irq             (irq),
    .sbrx            (sbrx),
    .sbtx            (sbtx)
  );

  rtmr_model_check u_model_check ();

  `include "rtmr_tb_infra.svh"

  // Sequences live in a class, so that Verilator keeps each task as one function instead of
  // inlining it at every call, which made the bench take half an hour to compile.
  class bench_sequences;
    `include "rtmr_tb_flows.svh"
    `include "rtmr_tb_tests.svh"
    `include "rtmr_tb_gen3_faults.svh"
    `include "rtmr_tb_sb_count.svh"
    `include "rtmr_tb_scan.svh"
  endclass

  // Test selection
  initial begin
    bench_sequences sequences;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int d = 0; d < 8; d++)
      streams[d] = new(d, seed);
    sequences = new;
    wait (u_model_check.done);
    if (test_name == "registers" || test_name == "sideband" || test_name == "scan")
      for (int d = 0; d < 8; d++)
        phy_on[d] = 1'b0;
    // test=lock's first SLOS run starts at port 1's first word after power-up
    if (test_name == "lock")
      for (int d = 4; d < 8; d++)
        pause[d] = 1'b1;
    sequences.start_up();
    // +scan: the scan mode check first, then a full reset and the test as it stands alone
    if ($test$plusargs("scan") && test_name != "scan") begin
      sequences.scan_check();
      watchdog_base = cycle;
    end
    case (test_name)
      "workload":  sequences.test_workload();
      "gaps":      sequences.test_gaps();
      "fec":       sequences.test_fec();
      "lock":      sequences.test_lock();
      "capture":   sequences.test_capture();
      "sideband":  sequences.test_sideband();
      "bonding":   sequences.test_bonding();
      "reset_each": sequences.test_reset_each();
      "reset_min": sequences.test_reset_min();
      "registers": sequences.test_registers();
      "triggers":  sequences.test_triggers();
      "scan":      sequences.scan_check();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    sequences.finish_run();
  end

endmodule
