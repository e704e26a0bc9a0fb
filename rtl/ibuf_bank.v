// Instruction buffer bank with its address and write mux.
module ibuf_bank (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // ADDRESS MUX
    // A write wins the port, as the select logic never reads a bank that
    // is being written.
    wire       chip_enable = read_enable | write_enable;
    wire [6:0] address = write_enable ? write_address : read_address;

    ibuf_ram u_ram (
        .clk   (clk),
        .ce    (chip_enable),
        .we    (write_enable),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data)
    );

endmodule
