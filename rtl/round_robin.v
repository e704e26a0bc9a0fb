// Round-robin arbiter that grants one request and moves past it on advance.
module round_robin #(
    parameter WIDTH = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] request,
    input  wire             advance,
    output wire [WIDTH-1:0] grant
);

    // PRIORITY
    // Requests at or above the priority mask go first. The mask holds the
    // positions above the last grant, so an empty mask wraps to position 0.
    reg [WIDTH-1:0] priority_mask;

    wire [WIDTH-1:0] masked_request = request & priority_mask;

    reg [WIDTH-1:0] masked_below;
    reg [WIDTH-1:0] request_below;
    reg [WIDTH-1:0] grant_below;
    integer step;

    // Prefix ORs are built in log steps to keep the arbiter shallow.
    always @* begin
        masked_below = masked_request << 1;
        request_below = request << 1;
        for (step = 1; step < WIDTH; step = step * 2) begin
            masked_below = masked_below | (masked_below << step);
            request_below = request_below | (request_below << step);
        end
    end

    wire             use_masked = |masked_request;
    wire [WIDTH-1:0] masked_grant = masked_request & ~masked_below;
    wire [WIDTH-1:0] request_grant = request & ~request_below;

    assign grant = use_masked ? masked_grant : request_grant;

    // POINTER UPDATE
    always @* begin
        grant_below = grant << 1;
        for (step = 1; step < WIDTH; step = step * 2) begin
            grant_below = grant_below | (grant_below << step);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            priority_mask <= {WIDTH{1'b0}};
        end else if (advance) begin
            priority_mask <= grant_below;
        end
    end

endmodule
