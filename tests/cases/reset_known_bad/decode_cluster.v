module decode_cluster (core_clk, reg_clk, core_rst_n, reg_rst_n, test_mode, scan_en, scan_in, scan_out,
    fill_valid, fill_ready, fill_thread, fill_addr, fill_data, fill_req_valid, fill_req_ready, fill_req_thread,
    fill_req_addr, issue_valid, issue_op, stall_mask, redirect_valid, redirect_thread, redirect_pc, credit_return,
    axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_bvalid, axi_bready,
    axi_bresp, axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp);
 input core_clk, reg_clk, core_rst_n, reg_rst_n, test_mode, scan_en;
 input [10:0] scan_in;
 output [10:0] scan_out;
 input fill_valid;
 output fill_ready;
 input [4:0] fill_thread;
 input [27:0] fill_addr;
 input [127:0] fill_data;
 output fill_req_valid;
 input fill_req_ready;
 output [4:0] fill_req_thread;
 output [27:0] fill_req_addr;
 output [3:0] issue_valid;
 output [399:0] issue_op;
 input [31:0] stall_mask;
 input redirect_valid;
 input [4:0] redirect_thread;
 input [30:0] redirect_pc;
 input [2:0] credit_return;
 input axi_awvalid;
 output axi_awready;
 input [11:0] axi_awaddr;
 input axi_wvalid;
 output axi_wready;
 input [31:0] axi_wdata;
 input [3:0] axi_wstrb;
 output axi_bvalid;
 input axi_bready;
 output [1:0] axi_bresp;
 input axi_arvalid;
 output axi_arready;
 input [11:0] axi_araddr;
 output axi_rvalid;
 input axi_rready;
 output [31:0] axi_rdata;
 output [1:0] axi_rresp;

 wire ready_n;
 DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(core_clk), .D(ready_n), .QN(ready_n));
 INVx1_ASAP7_75t_L ready_inverter (.A(ready_n), .Y(fill_ready));
 assign fill_req_valid = 1'b0;
 assign axi_awready = 1'b0;
 assign axi_wready = 1'b0;
 assign axi_bvalid = 1'b0;
 assign axi_arready = 1'b0;
 assign axi_rvalid = 1'b0;
 assign issue_valid = 4'd0;
 assign scan_out = 11'd0;
endmodule
