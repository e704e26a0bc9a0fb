// AXI4-Lite slave holding the thread enables and start addresses.
module axi_regs #(
    parameter THREADS = 32,
    parameter CREDITS = 32
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire                 axi_awvalid,
    output wire                 axi_awready,
    input  wire [11:0]          axi_awaddr,
    input  wire                 axi_wvalid,
    output wire                 axi_wready,
    input  wire [31:0]          axi_wdata,
    input  wire [3:0]           axi_wstrb,
    output reg                  axi_bvalid,
    input  wire                 axi_bready,
    output reg  [1:0]           axi_bresp,
    input  wire                 axi_arvalid,
    output wire                 axi_arready,
    input  wire [11:0]          axi_araddr,
    output reg                  axi_rvalid,
    input  wire                 axi_rready,
    output reg  [31:0]          axi_rdata,
    output reg  [1:0]           axi_rresp,
    output wire [THREADS-1:0]   thread_enable,
    output wire [THREADS*31-1:0] start_pc,
    input  wire [THREADS-1:0]   thread_running,
    input  wire [5:0]           credit_count
);

    localparam [1:0] RESPONSE_OKAY = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;

    // RECEIVE CHANNELS
    wire        write_address_valid;
    wire [9:0]  write_address;
    wire        write_data_valid;
    wire [31:0] write_data;
    wire [3:0]  write_strobe;
    wire        read_address_valid;
    wire [9:0]  read_address;
    wire        read_address_more;
    wire        write_fire;
    wire        read_fire;

    rx_channel #(
        .WIDTH (10)
    ) u_write_address (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (axi_awvalid),
        .in_ready  (axi_awready),
        .in_data   (axi_awaddr[11:2]),
        .out_valid (write_address_valid),
        .out_ready (write_fire),
        .out_data  (write_address),
        .out_more  ()
    );

    rx_channel #(
        .WIDTH (36)
    ) u_write_data (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (axi_wvalid),
        .in_ready  (axi_wready),
        .in_data   ({axi_wstrb, axi_wdata}),
        .out_valid (write_data_valid),
        .out_ready (write_fire),
        .out_data  ({write_strobe, write_data}),
        .out_more  ()
    );

    rx_channel #(
        .WIDTH (10)
    ) u_read_address (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (axi_arvalid),
        .in_ready  (axi_arready),
        .in_data   (axi_araddr[11:2]),
        .out_valid (read_address_valid),
        .out_ready (read_fire),
        .out_data  (read_address),
        .out_more  (read_address_more)
    );

    // Address bits [1:0] are ignored, and the credit pool size is fixed by
    // the core domain, which reports the count.
    wire unused_inputs = &{1'b0, axi_awaddr[1:0], axi_araddr[1:0], CREDITS[0]};

    // HANDSHAKE
    // The response registers take bready and rready straight from the pins,
    // so a held-high ready moves one response a cycle.
    wire write_response_open = ~axi_bvalid | axi_bready;
    wire read_response_open = ~axi_rvalid | axi_rready;

    // A write waits for every read that is already waiting, so a read taken
    // with or before a write still returns the value before it. The read
    // channel can hold a second read behind the one at its output, and the
    // write waits for that one too. A read performed in the same cycle reads
    // the registers before the edge.
    assign read_fire = read_address_valid & read_response_open;
    assign write_fire = write_address_valid & write_data_valid & write_response_open &
                        (~read_address_valid | (read_fire & ~read_address_more));

    // WRITE DECODE
    wire write_hits_enable = (write_address == 10'd0);
    wire write_hits_start = (write_address[9:5] == 5'b00001) && ({27'd0, write_address[4:0]} < THREADS);
    wire write_okay = write_hits_enable | write_hits_start;

    // ENABLE REGISTER
    reg  [THREADS-1:0] enable;
    wire               enable_write = write_fire & write_hits_enable;
    wire               enable_clock;

    clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (rst | enable_write),
        .test_enable (test_enable),
        .gated_clk   (enable_clock)
    );

    integer bit_index;

    always @(posedge enable_clock) begin
        if (rst) begin
            enable <= {THREADS{1'b0}};
        end else begin
            for (bit_index = 0; bit_index < THREADS; bit_index = bit_index + 1) begin
                if (write_strobe[bit_index / 8]) begin
                    enable[bit_index] <= write_data[bit_index];
                end
            end
        end
    end

    assign thread_enable = enable;

    // START REGISTERS
    wire [30:0] start [0:THREADS-1];

    genvar thread;

    generate
        for (thread = 0; thread < THREADS; thread = thread + 1) begin : g_start
            reg  [30:0] start_address;    // byte address bits [31:1]
            wire        start_write = write_fire & write_hits_start & (write_address[4:0] == thread);
            wire        start_clock;

            clock_gate u_start_gate (
                .clk         (clk),
                .enable      (rst | start_write),
                .test_enable (test_enable),
                .gated_clk   (start_clock)
            );

            always @(posedge start_clock) begin
                if (rst) begin
                    start_address <= 31'd0;
                end else begin
                    if (write_strobe[0]) begin
                        start_address[6:0] <= write_data[7:1];
                    end
                    if (write_strobe[1]) begin
                        start_address[14:7] <= write_data[15:8];
                    end
                    if (write_strobe[2]) begin
                        start_address[22:15] <= write_data[23:16];
                    end
                    if (write_strobe[3]) begin
                        start_address[30:23] <= write_data[31:24];
                    end
                end
            end

            assign start[thread] = start_address;
            assign start_pc[31*thread+30:31*thread] = start_address;
        end
    endgenerate

    // READ DECODE
    wire read_hits_enable = (read_address == 10'd0);
    wire read_hits_running = (read_address == 10'd1);
    wire read_hits_credits = (read_address == 10'd2);
    wire read_hits_start = (read_address[9:5] == 5'b00001) && ({27'd0, read_address[4:0]} < THREADS);
    wire read_okay = read_hits_enable | read_hits_running | read_hits_credits | read_hits_start;

    wire [31:0] enable_word;
    wire [31:0] running_word;

    genvar position;

    generate
        for (position = 0; position < 32; position = position + 1) begin : g_status
            if (position < THREADS) begin : g_thread
                assign enable_word[position] = enable[position];
                assign running_word[position] = thread_running[position];
            end else begin : g_empty
                assign enable_word[position] = 1'b0;
                assign running_word[position] = 1'b0;
            end
        end
    endgenerate

    wire [30:0] start_selected = start[read_address[4:0]];

    wire [31:0] read_value = ({32{read_hits_enable}} & enable_word)
                           | ({32{read_hits_running}} & running_word)
                           | ({32{read_hits_credits}} & {26'd0, credit_count})
                           | ({32{read_hits_start}} & {start_selected, 1'b0});

    // WRITE RESPONSE
    always @(posedge clk) begin
        if (rst) begin
            axi_bvalid <= 1'b0;
            axi_bresp <= RESPONSE_OKAY;
        end else begin
            if (write_response_open) begin
                axi_bvalid <= write_fire;
            end
            if (write_fire) begin
                axi_bresp <= write_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
            end
        end
    end

    // READ RESPONSE
    always @(posedge clk) begin
        if (rst) begin
            axi_rvalid <= 1'b0;
            axi_rresp <= RESPONSE_OKAY;
        end else begin
            if (read_response_open) begin
                axi_rvalid <= read_fire;
            end
            if (read_fire) begin
                axi_rresp <= read_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
            end
        end
    end

    always @(posedge clk) begin
        if (read_fire) begin
            axi_rdata <= read_value;
        end
    end

endmodule
