// Decode of one 32-bit RV32IM instruction into the operation fields.
module rv32_decode (
    input  wire [31:0] instruction,
    output wire [3:0]  op_class,
    output wire [2:0]  funct3,
    output wire        alt,
    output wire [4:0]  rd,
    output wire [4:0]  rs1,
    output wire [4:0]  rs2,
    output wire [31:0] immediate,
    output wire        rd_we,
    output wire        rs1_used,
    output wire        rs2_used,
    output wire        wait_redirect,
    output wire        illegal,
    output wire        fence_i
);

    // INSTRUCTION FIELDS
    wire [6:0] opcode = instruction[6:0];
    wire [2:0] function3 = instruction[14:12];
    wire [6:0] function7 = instruction[31:25];

    wire function7_zero = (function7 == 7'b0000000);
    wire function7_alternate = (function7 == 7'b0100000);
    wire function7_muldiv = (function7 == 7'b0000001);

    // CLASS MATCH
    wire is_lui = (opcode == 7'b0110111);
    wire is_auipc = (opcode == 7'b0010111);
    wire is_jal = (opcode == 7'b1101111);
    wire is_jalr = (opcode == 7'b1100111) && (function3 == 3'b000);
    wire is_branch = (opcode == 7'b1100011) && (function3[2:1] != 2'b01);
    wire is_load = (opcode == 7'b0000011) && (function3 != 3'b011) && (function3 != 3'b110) && (function3 != 3'b111);
    wire is_store = (opcode == 7'b0100011) && (function3[2] == 1'b0) && (function3 != 3'b011);
    wire opimm_shift_left = (function3 == 3'b001);
    wire opimm_shift_right = (function3 == 3'b101);
    wire opimm_shift_legal = opimm_shift_left ? function7_zero : (function7_zero || function7_alternate);
    wire is_opimm = (opcode == 7'b0010011) && (!(opimm_shift_left || opimm_shift_right) || opimm_shift_legal);
    wire op_alternate_legal = (function3 == 3'b000) || (function3 == 3'b101);
    wire is_op = (opcode == 7'b0110011) && (function7_zero || (function7_alternate && op_alternate_legal));
    wire is_muldiv = (opcode == 7'b0110011) && function7_muldiv;
    wire is_fence = (opcode == 7'b0001111) && (function3 == 3'b000);
    wire is_fence_i = (opcode == 7'b0001111) && (function3 == 3'b001);
    wire is_ecall = (instruction == 32'h00000073);
    wire is_ebreak = (instruction == 32'h00100073);
    wire is_mret = (instruction == 32'h30200073);
    wire is_csr = (opcode == 7'b1110011) && (function3[1:0] != 2'b00);

    wire legal = is_lui | is_auipc | is_jal | is_jalr | is_branch | is_load | is_store | is_opimm | is_op | is_muldiv | is_fence | is_fence_i | is_ecall | is_ebreak | is_mret | is_csr;

    // CLASS ENCODING
    // The matches are exclusive, so each class bit is a plain OR.
    assign op_class[0] = is_auipc | is_jalr | is_load | is_opimm | is_muldiv | is_fence_i | is_ebreak | is_csr;
    assign op_class[1] = is_jal | is_jalr | is_store | is_opimm | is_fence | is_fence_i | is_mret | is_csr;
    assign op_class[2] = is_branch | is_load | is_store | is_opimm | is_ecall | is_ebreak | is_mret | is_csr;
    assign op_class[3] = is_op | is_muldiv | is_fence | is_fence_i | is_ecall | is_ebreak | is_mret | is_csr;

    // REGISTER FIELDS
    assign funct3 = legal ? function3 : 3'b000;
    assign alt = legal & instruction[30];
    assign rd = legal ? instruction[11:7] : 5'd0;
    assign rs1 = legal ? instruction[19:15] : 5'd0;
    assign rs2 = legal ? instruction[24:20] : 5'd0;

    // IMMEDIATES
    wire [31:0] immediate_i = {{20{instruction[31]}}, instruction[31:20]};
    wire [31:0] immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    wire [31:0] immediate_b = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
    wire [31:0] immediate_u = {instruction[31:12], 12'd0};
    wire [31:0] immediate_j = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};
    wire [31:0] immediate_z = {20'd0, instruction[31:20]};

    wire select_i = is_jalr | is_load | is_opimm | is_fence | is_fence_i | is_ecall | is_ebreak | is_mret;
    wire select_u = is_lui | is_auipc;

    assign immediate = ({32{select_i}} & immediate_i)
                     | ({32{is_store}} & immediate_s)
                     | ({32{is_branch}} & immediate_b)
                     | ({32{select_u}} & immediate_u)
                     | ({32{is_jal}} & immediate_j)
                     | ({32{is_csr}} & immediate_z);

    // OPERAND USE AND WAIT
    assign rd_we = is_lui | is_auipc | is_jal | is_jalr | is_load | is_opimm | is_op | is_muldiv | is_csr;
    assign rs1_used = is_jalr | is_branch | is_load | is_store | is_opimm | is_op | is_muldiv | (is_csr & ~function3[2]);
    assign rs2_used = is_branch | is_store | is_op | is_muldiv;
    assign wait_redirect = is_jal | is_jalr | is_branch | is_fence_i | is_ecall | is_ebreak | is_mret | ~legal;
    assign illegal = ~legal;
    assign fence_i = is_fence_i;

endmodule
