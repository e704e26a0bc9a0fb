// Fill line channel, bank write engines and line request channel.
module fill_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,

    // line channel
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [4:0]   fill_thread,
    input  wire [27:0]  fill_addr,
    input  wire [127:0] fill_data,

    // request channel
    output reg          fill_req_valid,
    input  wire         fill_req_ready,
    output reg  [4:0]   fill_req_thread,
    output reg  [27:0]  fill_req_addr,

    // window checks in the thread table
    output wire [4:0]   check_thread,
    output wire [27:0]  check_line,
    input  wire         check_in_window,
    input  wire         check_hold,
    output reg          drop_valid,
    output reg  [4:0]   drop_thread,
    output wire         complete_valid,
    output wire [4:0]   complete_thread,
    output wire [27:0]  complete_line,

    // requests from the thread table
    input  wire         request_valid,
    input  wire [4:0]   request_thread,
    input  wire [27:0]  request_line,
    output wire         request_room,

    // bank writes
    output wire [7:0]   claim,
    output wire [7:0]   busy,
    output wire [7:0]   write_enable,
    output wire [55:0]  write_address,
    output wire [511:0] write_data
);

    localparam [1:0] ENGINE_IDLE = 2'd0;
    localparam [1:0] ENGINE_LOW = 2'd1;
    localparam [1:0] ENGINE_HIGH = 2'd2;

    // LINE CHANNEL
    wire         head_valid;
    wire         head_take;
    wire [160:0] head_data;

    rx_channel #(
        .WIDTH (161)
    ) u_line_channel (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (fill_valid),
        .in_ready  (fill_ready),
        .in_data   ({fill_thread, fill_addr, fill_data}),
        .out_valid (head_valid),
        .out_ready (head_take),
        .out_data  (head_data),
        .out_more  ()
    );

    wire [4:0]   head_thread = head_data[160:156];
    wire [27:0]  head_line = head_data[155:128];
    wire [127:0] head_line_data = head_data[127:0];
    wire [2:0]   head_bank = head_thread[2:0];

    assign check_thread = head_thread;
    assign check_line = head_line;

    // WRITE ENGINES
    // Each engine writes one line in two cycles, low word first. An engine
    // takes a new line in the cycle it writes its high word.
    wire [1:0]   engine_state [0:1];
    wire [4:0]   engine_thread [0:1];
    wire [27:0]  engine_line [0:1];
    wire [127:0] engine_data [0:1];

    wire [1:0] engine_free;
    wire       bank_conflict;

    assign engine_free[0] = (engine_state[0] != ENGINE_LOW);
    assign engine_free[1] = (engine_state[1] != ENGINE_LOW);

    // A line may not start on a bank whose low word is being written, as
    // that engine still needs the bank in the next cycle.
    assign bank_conflict = ((engine_state[0] == ENGINE_LOW) & (engine_thread[0][2:0] == head_bank)) | ((engine_state[1] == ENGINE_LOW) & (engine_thread[1][2:0] == head_bank));

    wire target_engine = ~engine_free[0];

    // The head leaves the channel when an engine could take it. It is then
    // either written or, outside its window, dropped.
    assign head_take = head_valid & (|engine_free) & ~bank_conflict & ~check_hold;

    wire head_write = head_take & check_in_window;
    wire head_drop = head_take & ~check_in_window;

    // A waiting head line announces its bank one cycle ahead of a write, so
    // that no double read starts there.
    assign claim = head_valid ? (8'd1 << head_bank) : 8'd0;

    genvar engine;

    generate
        for (engine = 0; engine < 2; engine = engine + 1) begin : gen_engine
            localparam [0:0] ENGINE_NUMBER = engine;

            reg [1:0]   state;
            reg [4:0]   thread;
            reg [27:0]  line;
            reg [127:0] data;

            wire load = head_take & (target_engine == ENGINE_NUMBER);
            wire line_clock;

            clock_gate u_line_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (line_clock)
            );

            always @(posedge line_clock) begin
                thread <= head_thread;
                line <= head_line;
                data <= head_line_data;
            end

            always @(posedge clk) begin
                if (rst) begin
                    state <= ENGINE_IDLE;
                end else if (load & head_write) begin
                    state <= ENGINE_LOW;
                end else if (state == ENGINE_LOW) begin
                    state <= ENGINE_HIGH;
                end else begin
                    state <= ENGINE_IDLE;
                end
            end

            assign engine_state[engine] = state;
            assign engine_thread[engine] = thread;
            assign engine_line[engine] = line;
            assign engine_data[engine] = data;
        end
    endgenerate

    // BANK WRITE PORTS
    wire       high_engine = (engine_state[1] == ENGINE_HIGH);
    wire [1:0] engine_active;

    assign engine_active[0] = (engine_state[0] != ENGINE_IDLE);
    assign engine_active[1] = (engine_state[1] != ENGINE_IDLE);

    wire [63:0] engine_word_0 = (engine_state[0] == ENGINE_HIGH) ? engine_data[0][127:64] : engine_data[0][63:0];
    wire [63:0] engine_word_1 = (engine_state[1] == ENGINE_HIGH) ? engine_data[1][127:64] : engine_data[1][63:0];
    wire [6:0]  engine_address_0 = {engine_thread[0][4:3], engine_line[0][3:0], engine_state[0] == ENGINE_HIGH};
    wire [6:0]  engine_address_1 = {engine_thread[1][4:3], engine_line[1][3:0], engine_state[1] == ENGINE_HIGH};

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            localparam [2:0] BANK_NUMBER = bank;

            wire use_0 = engine_active[0] & (engine_thread[0][2:0] == BANK_NUMBER);
            wire use_1 = engine_active[1] & (engine_thread[1][2:0] == BANK_NUMBER);

            assign write_enable[bank] = use_0 | use_1;
            assign write_address[7*bank +: 7] = use_1 ? engine_address_1 : engine_address_0;
            assign write_data[64*bank +: 64] = use_1 ? engine_word_1 : engine_word_0;
        end
    endgenerate

    assign busy = write_enable;

    // LINE DONE
    // At most one engine writes its high word in a cycle.
    assign complete_valid = (engine_state[0] == ENGINE_HIGH) | high_engine;
    assign complete_thread = high_engine ? engine_thread[1] : engine_thread[0];
    assign complete_line = high_engine ? engine_line[1] : engine_line[0];

    // The drop is counted one cycle late, which only delays the end of a
    // FENCE.I or a start by that cycle.
    always @(posedge clk) begin
        if (rst) begin
            drop_valid <= 1'b0;
        end else begin
            drop_valid <= head_drop;
        end
    end

    always @(posedge clk) begin
        drop_thread <= head_thread;
    end

    // REQUEST QUEUE
    // Two entries in front of the output register. A request passes
    // straight to the output register when the queue is empty.
    wire [32:0] queue_entry [0:1];
    reg        queue_head;
    reg        queue_tail;
    reg [1:0]  queue_count;

    wire        output_free = ~fill_req_valid | fill_req_ready;
    wire        queue_empty = (queue_count == 2'd0);
    wire        queue_pop = output_free & ~queue_empty;
    wire        queue_push = request_valid & ~(output_free & queue_empty);
    wire        output_load = output_free & (request_valid | ~queue_empty);
    wire [32:0] output_next = queue_empty ? {request_thread, request_line} : queue_entry[queue_head];

    // A pick enters the address stage and reaches the queue one cycle
    // later, so room is counted over both.
    assign request_room = ({1'b0, queue_count} + {2'd0, request_valid}) <= 3'd1;

    genvar entry;

    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : gen_entry
            localparam [0:0] ENTRY_NUMBER = entry;

            reg [32:0] stored;

            wire entry_load = queue_push & (queue_tail == ENTRY_NUMBER);
            wire entry_clock;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_load),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                stored <= {request_thread, request_line};
            end

            assign queue_entry[entry] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= ~queue_tail;
            end
            if (queue_pop) begin
                queue_head <= ~queue_head;
            end
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    // OUTPUT REGISTER
    // The ready input drives the hold of this register directly.
    wire output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (test_enable),
        .gated_clk   (output_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            fill_req_valid <= 1'b0;
        end else if (output_free) begin
            fill_req_valid <= request_valid | ~queue_empty;
        end
    end

    always @(posedge output_clock) begin
        fill_req_thread <= output_next[32:28];
        fill_req_addr <= output_next[27:0];
    end

endmodule
