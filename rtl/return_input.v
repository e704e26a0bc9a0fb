// Input register of the return bus from the execution cluster.
module return_input #(
    parameter THREADS = 32
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               test_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]        stall_mask,          // bits at or above THREADS are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire               redirect_valid,
    input  wire [4:0]         redirect_thread,
    input  wire [30:0]        redirect_pc,
    input  wire [2:0]         credit_return,
    output reg  [THREADS-1:0] stall,
    output reg                redirect,
    output reg  [4:0]         target_thread,
    output reg  [30:0]        target_pc,
    output reg  [2:0]         credits
);

    // CONTROL
    // The return bus is ignored in reset, so nothing from before the reset
    // is counted after it.
    always @(posedge clk) begin
        if (rst) begin
            stall <= {THREADS{1'b0}};
            redirect <= 1'b0;
            credits <= 3'd0;
        end else begin
            stall <= stall_mask[THREADS-1:0];
            redirect <= redirect_valid;
            credits <= credit_return;
        end
    end

    // REDIRECT TARGET
    wire target_clock;

    clock_gate u_target_gate (
        .clk         (clk),
        .enable      (redirect_valid),
        .test_enable (test_enable),
        .gated_clk   (target_clock)
    );

    always @(posedge target_clock) begin
        target_thread <= redirect_thread;
        target_pc <= redirect_pc;
    end

endmodule
