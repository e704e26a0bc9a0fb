`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 11;
  localparam int MAX_LENGTH = 4096;

  // CLOCKS
  // Both clocks at 10 ns and in phase while shifting.
  logic clock = 1'b0;

  always #5 clock = ~clock;

  // DUT
  logic [10:0] scan_in = '0;
  wire  [10:0] scan_out;

  decode_cluster dut (
    .core_clk        (clock),
    .reg_clk         (clock),
    .core_rst_n      (1'b1),
    .reg_rst_n       (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fill_valid      (1'b0),
    .fill_ready      (),
    .fill_thread     (5'd0),
    .fill_addr       (28'd0),
    .fill_data       (128'd0),
    .fill_req_valid  (),
    .fill_req_ready  (1'b0),
    .fill_req_thread (),
    .fill_req_addr   (),
    .issue_valid     (),
    .issue_op        (),
    .stall_mask      (32'd0),
    .redirect_valid  (1'b0),
    .redirect_thread (5'd0),
    .redirect_pc     (31'd0),
    .credit_return   (3'd0),
    .axi_awvalid     (1'b0),
    .axi_awready     (),
    .axi_awaddr      (12'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (),
    .axi_bready      (1'b0),
    .axi_bresp       (),
    .axi_arvalid     (1'b0),
    .axi_arready     (),
    .axi_araddr      (12'd0),
    .axi_rvalid      (),
    .axi_rready      (1'b0),
    .axi_rdata       (),
    .axi_rresp       ()
  );

  // PATTERN
  int       length [CHAINS];
  bit       sent [CHAINS][$];
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // SHIFT AND COMPARE
  // Every scan flop has only an inverting output, so a chain of odd length
  // hands its input back inverted.
  initial begin
    int   longest;
    int   cycles;
    int   compared [CHAINS];
    int   wrong [CHAINS];
    int   failures;
    bit   expected;
    logic seen;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $error("missing chain length");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h9e37_79b9;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = 2 * longest + 16;

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(next_bit(chain));
      scan_in[chain] = sent[chain][0];
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // After `cycle` rising edges the output holds the bit sent length edges earlier
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          seen = scan_out[chain];
          compared[chain]++;
          if (seen !== expected) begin
            if (wrong[chain] < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, seen, expected);
            end
            wrong[chain]++;
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %4d bits compared, %0d wrong", chain, length[chain], compared[chain], wrong[chain]);
      if (wrong[chain] > 0 || compared[chain] < length[chain]) failures++;
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift mismatch");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
