// Two-flop reset synchronizer with synchronous assertion and release.
module reset_sync (
    input  wire clk,
    input  wire rst_n_pin,
    input  wire test_mode,
    output wire rst
);

    reg first_stage;
    reg second_stage;

    // SYNCHRONIZER
    // Neither flop has a clear, so assertion is synchronous as well as release.
    always @(posedge clk) begin
        first_stage <= rst_n_pin;
        second_stage <= first_stage;
    end

    // TEST BYPASS
    assign rst = test_mode ? ~rst_n_pin : ~second_stage;

endmodule
