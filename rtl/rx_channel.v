// Receive channel with a pin register and a two-entry skid buffer behind a registered ready.
module rx_channel #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data,
    output wire             out_more
);

    // PIN REGISTER
    reg             pin_valid;
    reg [WIDTH-1:0] pin_data;

    always @(posedge clk) begin
        if (rst) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= in_valid & in_ready;
        end
    end

    always @(posedge clk) begin
        if (in_valid & in_ready) begin
            pin_data <= in_data;
        end
    end

    // SKID BUFFER
    // The pin register feeds the output directly while the buffer is empty,
    // and spills into the buffer when the output does not take it.
    reg [WIDTH-1:0] entry [0:1];
    reg             head;
    reg             tail;
    reg [1:0]       count;

    wire buffered = (count != 2'd0);
    wire pop = buffered & out_ready;
    wire push = pin_valid & (buffered | ~out_ready);
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    assign out_valid = buffered | pin_valid;
    assign out_data = buffered ? entry[head] : pin_data;
    assign out_more = (count == 2'd2) | (buffered & pin_valid);

    always @(posedge clk) begin
        if (push) begin
            entry[tail] <= pin_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            head <= 1'b0;
            tail <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push) begin
                tail <= ~tail;
            end
            if (pop) begin
                head <= ~head;
            end
            count <= count_next;
        end
    end

    // READY
    // Ready is registered, so one more transfer can land after it falls.
    // It is granted only while the pin register and the buffer will hold at
    // most one entry together.
    wire in_flight = in_valid & in_ready;

    always @(posedge clk) begin
        if (rst) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= ({1'b0, count_next} + {2'b00, in_flight}) <= 3'd1;
        end
    end

endmodule
