// One decode slot: halfword alignment, compressed expansion and decode.
module decode_slot (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        rd_valid,
    input  wire [4:0]  rd_thread,
    input  wire [2:0]  rd_path,
    input  wire [30:0] rd_pc,
    input  wire [1:0]  rd_mode,
    input  wire [15:0] rd_residue,
    input  wire        rd_next,
    input  wire [63:0] rd_word,
    output wire        op_valid,
    output wire [99:0] op,
    output wire        wb_valid,
    output wire [4:0]  wb_thread,
    output wire [2:0]  wb_path,
    output wire [30:0] wb_next_pc,
    output wire [15:0] wb_residue,
    output wire        wb_residue_valid,
    output wire        wb_wait,
    output wire        wb_fence_i,
    output wire        wb_line_advance
);

    localparam [1:0] MODE_WORD = 2'd0;
    localparam [1:0] MODE_FIRST = 2'd1;
    localparam [1:0] MODE_SECOND = 2'd2;

    // RD TO DEC REGISTER
    wire capture_clock;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (rd_valid),
        .test_enable (test_enable),
        .gated_clk   (capture_clock)
    );

    reg        decode_valid;
    reg [4:0]  decode_thread;
    reg [2:0]  decode_path;
    reg [30:0] decode_pc;
    reg [1:0]  decode_mode;
    reg [15:0] decode_residue;
    reg        decode_next;
    reg [47:0] decode_word;
    reg [15:0] decode_top;     // kept from the FIRST read for its SECOND pass

    always @(posedge clk) begin
        if (rst) begin
            decode_valid <= 1'b0;
        end else begin
            decode_valid <= rd_valid;
        end
    end

    always @(posedge capture_clock) begin
        decode_thread <= rd_thread;
        decode_path <= rd_path;
        decode_pc <= rd_pc;
        decode_mode <= rd_mode;
        decode_residue <= rd_residue;
        decode_next <= rd_next;
        decode_word <= rd_word[47:0];
    end

    // A SECOND pass follows its FIRST in the next cycle and keeps the top
    // halfword of the FIRST read, the lower half of its instruction.
    wire top_clock;

    clock_gate u_top_gate (
        .clk         (clk),
        .enable      (rd_valid & (rd_mode != MODE_SECOND)),
        .test_enable (test_enable),
        .gated_clk   (top_clock)
    );

    always @(posedge top_clock) begin
        decode_top <= rd_word[63:48];
    end

    // HALFWORD ALIGNMENT
    wire [15:0] halfword [0:3];

    assign halfword[0] = decode_word[15:0];
    assign halfword[1] = decode_word[31:16];
    assign halfword[2] = decode_word[47:32];
    assign halfword[3] = decode_top;

    wire       word_mode = (decode_mode == MODE_WORD);
    wire [1:0] start_index = decode_pc[1:0];
    wire [1:0] upper_index = word_mode ? start_index + 2'd1 : 2'd0;

    wire [15:0] word_lower = halfword[start_index];
    wire [15:0] carried_lower = (decode_mode == MODE_SECOND) ? halfword[3] : decode_residue;
    wire [15:0] lower = word_mode ? word_lower : carried_lower;
    wire [15:0] upper = halfword[upper_index];

    // EXPANSION AND DECODE
    wire        is_compressed = (lower[1:0] != 2'b11);
    wire [31:0] expanded;
    wire        compressed_illegal;

    rvc_expand u_expand (
        .compressed (lower),
        .expanded   (expanded),
        .illegal    (compressed_illegal)
    );

    wire [31:0] instruction = is_compressed ? expanded : {upper, lower};

    wire [3:0]  op_class;
    wire [2:0]  funct3;
    wire        alt;
    wire [4:0]  rd;
    wire [4:0]  rs1;
    wire [4:0]  rs2;
    wire [31:0] immediate;
    wire        rd_we;
    wire        rs1_used;
    wire        rs2_used;
    wire        wait_redirect;
    wire        decode_illegal;
    wire        fence_i;

    rv32_decode u_decode (
        .instruction   (instruction),
        .op_class      (op_class),
        .funct3        (funct3),
        .alt           (alt),
        .rd            (rd),
        .rs1           (rs1),
        .rs2           (rs2),
        .immediate     (immediate),
        .rd_we         (rd_we),
        .rs1_used      (rs1_used),
        .rs2_used      (rs2_used),
        .wait_redirect (wait_redirect),
        .illegal       (decode_illegal),
        .fence_i       (fence_i)
    );

    // An illegal compressed halfword expands to zero, which the decoder also
    // flags, so the OR only guards against a change in either unit.
    wire illegal = decode_illegal | (is_compressed & compressed_illegal);

    wire [99:0] operation = {decode_thread, decode_path, decode_pc, is_compressed, illegal, op_class, funct3, alt, rd, rs1, rs2, immediate, rd_we, rs1_used, rs2_used, wait_redirect};

    // DROP
    // The second word of a double read is stale when the line of the next
    // word was not buffered at selection. A 32-bit instruction then gives no
    // operation, and its thread keeps the PC with the first halfword as
    // residue, so that it waits for the next line.
    wire second_stale = (decode_mode == MODE_SECOND) & ~decode_next;
    wire drop = second_stale & (decode_top[1:0] == 2'b11);

    // NEXT PC
    // Every sum is formed from the register, so the length only selects.
    wire [30:0] pc_plus_two = decode_pc + 31'd1;
    wire [29:0] word_step = decode_pc[30:1] + {29'd0, ~second_stale};
    wire [30:0] pc_long = {word_step, decode_pc[0]};
    wire [30:0] next_pc = is_compressed ? pc_plus_two : pc_long;

    // A carry out of the halfword offset within the 16-byte line.
    wire line_advance = is_compressed ? (decode_pc[2:0] == 3'd7) : ((decode_pc[2:1] == 2'b11) & ~second_stale);

    // The next instruction starts in the last halfword of this word.
    wire ends_before_last = is_compressed ? (start_index == 2'd2) : (start_index == 2'd1);
    wire residue_valid = (word_mode & ends_before_last) | drop;

    // OPERATION AND WRITE-BACK REGISTERS
    wire produce = decode_valid & (decode_mode != MODE_FIRST);
    wire result_clock;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (produce),
        .test_enable (test_enable),
        .gated_clk   (result_clock)
    );

    reg        result_valid;
    reg        result_drop;
    reg [99:0] result_operation;
    reg [30:0] result_next_pc;
    reg [15:0] result_residue;
    reg        result_residue_valid;
    reg        result_fence_i;
    reg        result_line_advance;

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= produce;
        end
    end

    always @(posedge result_clock) begin
        result_drop <= drop;
        result_operation <= operation;
        result_next_pc <= next_pc;
        result_residue <= halfword[3];
        result_residue_valid <= residue_valid;
        result_fence_i <= fence_i;
        result_line_advance <= line_advance;
    end

    assign op_valid = result_valid & ~result_drop;
    assign op = result_operation;

    // Thread, path and wait come from the operation register.
    assign wb_valid = result_valid;
    assign wb_thread = result_operation[99:95];
    assign wb_path = result_operation[94:92];
    assign wb_next_pc = result_next_pc;
    assign wb_residue = result_residue;
    assign wb_residue_valid = result_residue_valid;
    assign wb_wait = result_operation[0] & ~result_drop;
    assign wb_fence_i = result_fence_i & ~result_drop;
    assign wb_line_advance = result_line_advance;

endmodule
