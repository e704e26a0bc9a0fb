// Barrel-threaded instruction decode cluster.
module decode_cluster #(
    parameter THREADS = 32,
    parameter CREDITS = 32
) (
    // clocks, resets and test
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]  scan_in,           // read only by the stitched chains
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [10:0]  scan_out,

    // fill line channel
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [4:0]   fill_thread,
    input  wire [27:0]  fill_addr,
    input  wire [127:0] fill_data,

    // fill request channel
    output wire         fill_req_valid,
    input  wire         fill_req_ready,
    output wire [4:0]   fill_req_thread,
    output wire [27:0]  fill_req_addr,

    // issue
    output wire [3:0]   issue_valid,
    output wire [399:0] issue_op,

    // return bus
    input  wire [31:0]  stall_mask,
    input  wire         redirect_valid,
    input  wire [4:0]   redirect_thread,
    input  wire [30:0]  redirect_pc,
    input  wire [2:0]   credit_return,

    // registers
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [11:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [11:0]  axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp
);

    // RESETS
    wire core_rst;
    wire reg_rst;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_pin (reg_rst_n),
        .test_mode (test_mode),
        .rst       (reg_rst)
    );

    // Chains are stitched after synthesis.
    assign scan_out = 11'd0;

    // INPUT REGISTER
    wire [THREADS-1:0] stall;
    wire               redirect;
    wire [4:0]         target_thread;
    wire [30:0]        target_pc;
    wire [2:0]         returned_credits;

    return_input #(
        .THREADS (THREADS)
    ) u_return (
        .clk             (core_clk),
        .rst             (core_rst),
        .test_enable     (scan_en),
        .stall_mask      (stall_mask),
        .redirect_valid  (redirect_valid),
        .redirect_thread (redirect_thread),
        .redirect_pc     (redirect_pc),
        .credit_return   (credit_return),
        .stall           (stall),
        .redirect        (redirect),
        .target_thread   (target_thread),
        .target_pc       (target_pc),
        .credits         (returned_credits)
    );

    // REGISTERS
    wire [THREADS-1:0]    thread_enable;
    wire [THREADS*31-1:0] start_pc;
    wire [THREADS-1:0]    thread_running;
    wire [5:0]            credit_count;

    axi_regs #(
        .THREADS (THREADS),
        .CREDITS (CREDITS)
    ) u_regs (
        .clk            (reg_clk),
        .rst            (reg_rst),
        .test_enable    (scan_en),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .thread_enable  (thread_enable),
        .start_pc       (start_pc),
        .thread_running (thread_running),
        .credit_count   (credit_count)
    );

    // THREAD TABLE
    wire [THREADS-1:0]    eligible;
    wire [THREADS-1:0]    next_buffered;
    wire [THREADS*31-1:0] thread_pc;
    wire [THREADS*3-1:0]  thread_path;
    wire [THREADS*16-1:0] thread_residue;
    wire [THREADS-1:0]    thread_residue_valid;

    wire [3:0]   slot_valid;
    wire [19:0]  slot_thread;
    wire [11:0]  slot_path;
    wire [123:0] slot_pc;
    wire [7:0]   slot_mode;
    wire [63:0]  slot_residue;
    wire [11:0]  slot_bank;
    wire [3:0]   slot_next;

    wire [3:0]   wb_valid;
    wire [19:0]  wb_thread;
    wire [11:0]  wb_path;
    wire [123:0] wb_next_pc;
    wire [63:0]  wb_residue;
    wire [3:0]   wb_residue_valid;
    wire [3:0]   wb_wait;
    wire [3:0]   wb_fence_i;
    wire [3:0]   wb_line_advance;
    wire [3:0]   dropped;

    wire [4:0]   check_thread;
    wire [27:0]  check_line;
    wire         check_in_window;
    wire         check_hold;
    wire         drop_valid;
    wire [4:0]   drop_thread;
    wire         complete_valid;
    wire [4:0]   complete_thread;
    wire [27:0]  complete_line;

    wire         request_room;
    wire         request_valid;
    wire [4:0]   request_thread;
    wire [27:0]  request_line;

    thread_table #(
        .THREADS (THREADS)
    ) u_threads (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .test_enable          (scan_en),
        .redirect_valid       (redirect),
        .redirect_thread      (target_thread),
        .redirect_pc          (target_pc),
        .thread_enable        (thread_enable),
        .start_pc             (start_pc),
        .thread_running       (thread_running),
        .slot_valid           (slot_valid),
        .slot_thread          (slot_thread),
        .slot_mode            (slot_mode),
        .wb_valid             (wb_valid),
        .wb_thread            (wb_thread),
        .wb_path              (wb_path),
        .wb_next_pc           (wb_next_pc),
        .wb_residue           (wb_residue),
        .wb_residue_valid     (wb_residue_valid),
        .wb_wait              (wb_wait),
        .wb_fence_i           (wb_fence_i),
        .wb_line_advance      (wb_line_advance),
        .check_thread         (check_thread),
        .check_line           (check_line),
        .check_in_window      (check_in_window),
        .check_hold           (check_hold),
        .drop_valid           (drop_valid),
        .drop_thread          (drop_thread),
        .complete_valid       (complete_valid),
        .complete_thread      (complete_thread),
        .complete_line        (complete_line),
        .request_room         (request_room),
        .request_valid        (request_valid),
        .request_thread       (request_thread),
        .request_line         (request_line),
        .eligible             (eligible),
        .next_buffered        (next_buffered),
        .thread_pc            (thread_pc),
        .thread_path          (thread_path),
        .thread_residue       (thread_residue),
        .thread_residue_valid (thread_residue_valid)
    );

    // SELECT
    wire [7:0]  claim;
    wire [7:0]  busy;
    wire [7:0]  read_enable;
    wire [55:0] read_address;

    thread_select #(
        .THREADS (THREADS),
        .CREDITS (CREDITS)
    ) u_select (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .test_enable          (scan_en),
        .eligible             (eligible),
        .next_buffered        (next_buffered),
        .thread_pc            (thread_pc),
        .thread_path          (thread_path),
        .thread_residue       (thread_residue),
        .thread_residue_valid (thread_residue_valid),
        .stall                (stall),
        .redirect_valid       (redirect),
        .redirect_thread      (target_thread),
        .credit_return        (returned_credits),
        .dropped              (dropped),
        .claim                (claim),
        .busy                 (busy),
        .read_enable          (read_enable),
        .read_address         (read_address),
        .slot_valid           (slot_valid),
        .slot_thread          (slot_thread),
        .slot_path            (slot_path),
        .slot_pc              (slot_pc),
        .slot_mode            (slot_mode),
        .slot_residue         (slot_residue),
        .slot_bank            (slot_bank),
        .slot_next            (slot_next),
        .credit_count         (credit_count)
    );

    // FILL PORT
    wire [7:0]   write_enable;
    wire [55:0]  write_address;
    wire [511:0] write_data;

    fill_port u_fill (
        .clk             (core_clk),
        .rst             (core_rst),
        .test_enable     (scan_en),
        .fill_valid      (fill_valid),
        .fill_ready      (fill_ready),
        .fill_thread     (fill_thread),
        .fill_addr       (fill_addr),
        .fill_data       (fill_data),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_thread (fill_req_thread),
        .fill_req_addr   (fill_req_addr),
        .check_thread    (check_thread),
        .check_line      (check_line),
        .check_in_window (check_in_window),
        .check_hold      (check_hold),
        .drop_valid      (drop_valid),
        .drop_thread     (drop_thread),
        .complete_valid  (complete_valid),
        .complete_thread (complete_thread),
        .complete_line   (complete_line),
        .request_valid   (request_valid),
        .request_thread  (request_thread),
        .request_line    (request_line),
        .request_room    (request_room),
        .claim           (claim),
        .busy            (busy),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data)
    );

    // INSTRUCTION BUFFERS
    wire [511:0] bank_data;

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            ibuf_bank u_bank (
                .clk           (core_clk),
                .read_enable   (read_enable[bank]),
                .read_address  (read_address[7*bank +: 7]),
                .write_enable  (write_enable[bank]),
                .write_address (write_address[7*bank +: 7]),
                .write_data    (write_data[64*bank +: 64]),
                .read_data     (bank_data[64*bank +: 64])
            );
        end
    endgenerate

    wire [255:0] slot_data;

    read_crossbar u_crossbar (
        .bank_data (bank_data),
        .slot_bank (slot_bank),
        .slot_data (slot_data)
    );

    // DECODE SLOTS
    wire [3:0]   op_valid;
    wire [399:0] op;

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
            decode_slot u_slot (
                .clk              (core_clk),
                .rst              (core_rst),
                .test_enable      (scan_en),
                .rd_valid         (slot_valid[slot]),
                .rd_thread        (slot_thread[5*slot +: 5]),
                .rd_path          (slot_path[3*slot +: 3]),
                .rd_pc            (slot_pc[31*slot +: 31]),
                .rd_mode          (slot_mode[2*slot +: 2]),
                .rd_residue       (slot_residue[16*slot +: 16]),
                .rd_next          (slot_next[slot]),
                .rd_word          (slot_data[64*slot +: 64]),
                .op_valid         (op_valid[slot]),
                .op               (op[100*slot +: 100]),
                .wb_valid         (wb_valid[slot]),
                .wb_thread        (wb_thread[5*slot +: 5]),
                .wb_path          (wb_path[3*slot +: 3]),
                .wb_next_pc       (wb_next_pc[31*slot +: 31]),
                .wb_residue       (wb_residue[16*slot +: 16]),
                .wb_residue_valid (wb_residue_valid[slot]),
                .wb_wait          (wb_wait[slot]),
                .wb_fence_i       (wb_fence_i[slot]),
                .wb_line_advance  (wb_line_advance[slot])
            );
        end
    endgenerate

    // A write-back without an operation returns its credit to the pool
    assign dropped = wb_valid & ~op_valid;

    // ISSUE
    issue_merge u_issue (
        .clk         (core_clk),
        .rst         (core_rst),
        .test_enable (scan_en),
        .op_valid    (op_valid),
        .op          (op),
        .issue_valid (issue_valid),
        .issue_op    (issue_op)
    );

endmodule
