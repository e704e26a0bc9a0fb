`timescale 1ns/1ps

module reset_known_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 80;

  // CLOCKS
  // reg_clk toggles on every rising core_clk edge, as in the bench.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #5 core_clk = ~core_clk;
    if (core_clk) reg_clk = ~reg_clk;
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  wire         fill_ready;
  wire         fill_req_valid;
  wire  [3:0]  issue_valid;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire         axi_arready;
  wire         axi_rvalid;

  decode_cluster dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (11'd0),
    .scan_out        (),
    .fill_valid      (1'b0),
    .fill_ready      (fill_ready),
    .fill_thread     (5'd0),
    .fill_addr       (28'd0),
    .fill_data       (128'd0),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (1'b1),
    .fill_req_thread (),
    .fill_req_addr   (),
    .issue_valid     (issue_valid),
    .issue_op        (),
    .stall_mask      (32'd0),
    .redirect_valid  (1'b0),
    .redirect_thread (5'd0),
    .redirect_pc     (31'd0),
    .credit_return   (3'd0),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (4'hf),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b1),
    .axi_bresp       (),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1),
    .axi_rdata       (),
    .axi_rresp       ()
  );

  // CHECK
  // From the fourth edge with the reset pins low, every control output
  // must be 0 or 1 on every cycle.
  int cycle = 0;
  int unknown = 0;
  int checked = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (cycle > 4) begin
      checked++;
      if ($isunknown({fill_ready, fill_req_valid, issue_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        if (unknown < 8) begin
          $display("cycle %0d: fill_ready %b fill_req_valid %b issue_valid %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle, fill_ready, fill_req_valid, issue_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
        end
        unknown++;
      end
    end
  end

  // STIMULUS
  // After the reset, thread 0 is enabled and RUNNING is read, so that the
  // request and response paths leave their reset state.
  task automatic reg_edge();
    @(negedge core_clk);
    while (reg_clk) @(negedge core_clk);
  endtask

  // WATCHDOG
  initial begin
    #(10 * (RESET_CYCLES + 4 * RUN_CYCLES));
    $display("%0d cycles checked, %0d with an unknown control output", checked, unknown);
    $display("RESET KNOWN FAIL: no AXI4-Lite handshake within %0d cycles", 4 * RUN_CYCLES);
    $error("watchdog");
    $finish;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) reg_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h000;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h1;
    reg_edge();
    while (!(axi_awready && axi_wready)) reg_edge();
    reg_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (4) reg_edge();
    axi_arvalid = 1'b1;
    axi_araddr = 12'h004;
    reg_edge();
    while (!axi_arready) reg_edge();
    reg_edge();
    axi_arvalid = 1'b0;
    while (cycle < RESET_CYCLES + RUN_CYCLES) @(negedge core_clk);

    $display("%0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown > 0) begin
      $display("RESET KNOWN FAIL");
      $error("unknown control output after reset");
    end else begin
      $display("RESET KNOWN PASS");
    end
    $finish;
  end

endmodule
