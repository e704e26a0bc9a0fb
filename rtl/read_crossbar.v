// Bank to slot read crossbar built as a two-level mux tree.
module read_crossbar (
    input  wire [511:0] bank_data,
    input  wire [11:0]  slot_bank,
    output wire [255:0] slot_data
);

    genvar slot;
    genvar pair;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire [2:0]   bank = slot_bank[3*slot+2:3*slot];
            wire [255:0] pair_data;

            // PAIR LEVEL
            // One 2:1 mux per bank pair, kept apart so that it can be placed
            // in the channel between the two macro columns.
            for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
                assign pair_data[64*pair+63:64*pair] = bank[0] ? bank_data[128*pair+127:128*pair+64] : bank_data[128*pair+63:128*pair];
            end

            // PAIR SELECT
            assign slot_data[64*slot+63:64*slot] = pair_data[64*bank[2:1] +: 64];
        end
    endgenerate

endmodule
