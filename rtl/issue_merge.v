// Packing of the valid decode slots onto the lowest issue lanes.
module issue_merge (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire [3:0]   op_valid,
    input  wire [399:0] op,
    output reg  [3:0]   issue_valid,
    output reg  [399:0] issue_op
);

    // LANE OF EACH SLOT
    // A valid slot goes to the lane given by the number of valid slots
    // below it.
    wire [1:0] slot_lane [0:3];

    assign slot_lane[0] = 2'd0;
    assign slot_lane[1] = {1'b0, op_valid[0]};
    assign slot_lane[2] = {1'b0, op_valid[0]} + {1'b0, op_valid[1]};
    assign slot_lane[3] = {1'b0, op_valid[0]} + {1'b0, op_valid[1]} + {1'b0, op_valid[2]};

    // LANE SELECT
    reg [3:0]   lane_select [0:3];
    reg [3:0]   lane_valid;
    reg [399:0] lane_op;

    integer lane;
    integer slot;

    always @* begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                lane_select[lane][slot] = op_valid[slot] && (slot_lane[slot] == lane[1:0]);
            end
        end

        lane_valid = 4'd0;
        lane_op = 400'd0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_valid[lane] = |lane_select[lane];
            for (slot = lane; slot < 4; slot = slot + 1) begin
                lane_op[100*lane +: 100] = lane_op[100*lane +: 100] | ({100{lane_select[lane][slot]}} & op[100*slot +: 100]);
            end
        end
    end

    // OUTPUT REGISTER
    wire any_valid = |op_valid;
    wire output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (any_valid),
        .test_enable (test_enable),
        .gated_clk   (output_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 4'd0;
        end else begin
            issue_valid <= lane_valid;
        end
    end

    always @(posedge output_clock) begin
        issue_op <= lane_op;
    end

endmodule
