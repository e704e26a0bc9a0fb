// Expansion of RV32C instructions to their 32-bit equivalents.
module rvc_expand (
    input  wire [15:0] compressed,
    output reg  [31:0] expanded,
    output reg         illegal
);

    // OPCODES
    localparam [6:0] OPCODE_LOAD = 7'b0000011;
    localparam [6:0] OPCODE_OPIMM = 7'b0010011;
    localparam [6:0] OPCODE_STORE = 7'b0100011;
    localparam [6:0] OPCODE_OP = 7'b0110011;
    localparam [6:0] OPCODE_LUI = 7'b0110111;
    localparam [6:0] OPCODE_BRANCH = 7'b1100011;
    localparam [6:0] OPCODE_JALR = 7'b1100111;
    localparam [6:0] OPCODE_JAL = 7'b1101111;

    // REGISTER FIELDS
    wire [4:0] rd_full = compressed[11:7];
    wire [4:0] rs2_full = compressed[6:2];
    wire [4:0] rd_short = {2'b01, compressed[4:2]};
    wire [4:0] rs1_short = {2'b01, compressed[9:7]};
    wire [4:0] rs2_short = {2'b01, compressed[4:2]};
    wire [4:0] stack_pointer = 5'd2;
    wire [4:0] link_register = 5'd1;
    wire [4:0] zero_register = 5'd0;

    // IMMEDIATES
    wire [11:0] addi4spn_imm = {2'b00, compressed[10:7], compressed[12:11], compressed[5], compressed[6], 2'b00};
    wire [11:0] word_offset = {5'b00000, compressed[5], compressed[12:10], compressed[6], 2'b00};
    wire [11:0] short_imm = {{7{compressed[12]}}, compressed[6:2]};
    wire [11:0] addi16sp_imm = {{3{compressed[12]}}, compressed[4:3], compressed[5], compressed[2], compressed[6], 4'b0000};
    wire [19:0] lui_imm = {{15{compressed[12]}}, compressed[6:2]};
    wire [20:1] jump_offset = {{10{compressed[12]}}, compressed[8], compressed[10:9], compressed[6], compressed[7], compressed[2], compressed[11], compressed[5:3]};
    wire [12:1] branch_offset = {{5{compressed[12]}}, compressed[6:5], compressed[2], compressed[11:10], compressed[4:3]};
    wire [11:0] lwsp_offset = {4'b0000, compressed[3:2], compressed[12], compressed[6:4], 2'b00};
    wire [11:0] swsp_offset = {4'b0000, compressed[8:7], compressed[12:9], 2'b00};
    wire [4:0]  shift_amount = compressed[6:2];

    // ENCODED FORMS
    wire [31:0] jal_form = {jump_offset[20], jump_offset[10:1], jump_offset[11], jump_offset[19:12], link_register, OPCODE_JAL};
    wire [31:0] j_form = {jump_offset[20], jump_offset[10:1], jump_offset[11], jump_offset[19:12], zero_register, OPCODE_JAL};
    wire [31:0] beqz_form = {branch_offset[12], branch_offset[10:5], zero_register, rs1_short, 3'b000, branch_offset[4:1], branch_offset[11], OPCODE_BRANCH};
    wire [31:0] bnez_form = {branch_offset[12], branch_offset[10:5], zero_register, rs1_short, 3'b001, branch_offset[4:1], branch_offset[11], OPCODE_BRANCH};
    wire [31:0] sw_form = {word_offset[11:5], rs2_short, rs1_short, 3'b010, word_offset[4:0], OPCODE_STORE};
    wire [31:0] swsp_form = {swsp_offset[11:5], rs2_full, stack_pointer, 3'b010, swsp_offset[4:0], OPCODE_STORE};

    // QUADRANT AND FUNCTION
    wire [1:0] quadrant = compressed[1:0];
    wire [2:0] funct3 = compressed[15:13];
    wire       bit12 = compressed[12];
    wire       rd_zero = (rd_full == 5'd0);
    wire       rs2_zero = (rs2_full == 5'd0);
    wire       short_imm_zero = (compressed[12] == 1'b0) && (compressed[6:2] == 5'd0);
    wire       addi4spn_zero = (compressed[12:5] == 8'd0);

    always @* begin
        expanded = 32'd0;
        illegal = 1'b1;
        case (quadrant)

            // QUADRANT 0
            2'b00: begin
                case (funct3)
                    3'b000: begin
                        if (!addi4spn_zero) begin
                            expanded = {addi4spn_imm, stack_pointer, 3'b000, rd_short, OPCODE_OPIMM};
                            illegal = 1'b0;
                        end
                    end
                    3'b010: begin
                        expanded = {word_offset, rs1_short, 3'b010, rd_short, OPCODE_LOAD};
                        illegal = 1'b0;
                    end
                    3'b110: begin
                        expanded = sw_form;
                        illegal = 1'b0;
                    end
                    default: begin
                        illegal = 1'b1;
                    end
                endcase
            end

            // QUADRANT 1
            2'b01: begin
                case (funct3)
                    3'b000: begin
                        expanded = {short_imm, rd_full, 3'b000, rd_full, OPCODE_OPIMM};
                        illegal = 1'b0;
                    end
                    3'b001: begin
                        expanded = jal_form;
                        illegal = 1'b0;
                    end
                    3'b010: begin
                        expanded = {short_imm, zero_register, 3'b000, rd_full, OPCODE_OPIMM};
                        illegal = 1'b0;
                    end
                    3'b011: begin
                        if (rd_full == stack_pointer) begin
                            if (!short_imm_zero) begin
                                expanded = {addi16sp_imm, stack_pointer, 3'b000, stack_pointer, OPCODE_OPIMM};
                                illegal = 1'b0;
                            end
                        end else begin
                            if (!short_imm_zero) begin
                                expanded = {lui_imm, rd_full, OPCODE_LUI};
                                illegal = 1'b0;
                            end
                        end
                    end
                    3'b100: begin
                        case (compressed[11:10])
                            2'b00: begin
                                if (!bit12) begin
                                    expanded = {7'b0000000, shift_amount, rs1_short, 3'b101, rs1_short, OPCODE_OPIMM};
                                    illegal = 1'b0;
                                end
                            end
                            2'b01: begin
                                if (!bit12) begin
                                    expanded = {7'b0100000, shift_amount, rs1_short, 3'b101, rs1_short, OPCODE_OPIMM};
                                    illegal = 1'b0;
                                end
                            end
                            2'b10: begin
                                expanded = {short_imm, rs1_short, 3'b111, rs1_short, OPCODE_OPIMM};
                                illegal = 1'b0;
                            end
                            default: begin
                                if (!bit12) begin
                                    illegal = 1'b0;
                                    case (compressed[6:5])
                                        2'b00: expanded = {7'b0100000, rs2_short, rs1_short, 3'b000, rs1_short, OPCODE_OP};
                                        2'b01: expanded = {7'b0000000, rs2_short, rs1_short, 3'b100, rs1_short, OPCODE_OP};
                                        2'b10: expanded = {7'b0000000, rs2_short, rs1_short, 3'b110, rs1_short, OPCODE_OP};
                                        default: expanded = {7'b0000000, rs2_short, rs1_short, 3'b111, rs1_short, OPCODE_OP};
                                    endcase
                                end
                            end
                        endcase
                    end
                    3'b101: begin
                        expanded = j_form;
                        illegal = 1'b0;
                    end
                    3'b110: begin
                        expanded = beqz_form;
                        illegal = 1'b0;
                    end
                    default: begin
                        expanded = bnez_form;
                        illegal = 1'b0;
                    end
                endcase
            end

            // QUADRANT 2
            2'b10: begin
                case (funct3)
                    3'b000: begin
                        if (!bit12) begin
                            expanded = {7'b0000000, shift_amount, rd_full, 3'b001, rd_full, OPCODE_OPIMM};
                            illegal = 1'b0;
                        end
                    end
                    3'b010: begin
                        if (!rd_zero) begin
                            expanded = {lwsp_offset, stack_pointer, 3'b010, rd_full, OPCODE_LOAD};
                            illegal = 1'b0;
                        end
                    end
                    3'b100: begin
                        if (!bit12) begin
                            if (rs2_zero) begin
                                if (!rd_zero) begin
                                    expanded = {12'd0, rd_full, 3'b000, zero_register, OPCODE_JALR};
                                    illegal = 1'b0;
                                end
                            end else begin
                                expanded = {7'b0000000, rs2_full, zero_register, 3'b000, rd_full, OPCODE_OP};
                                illegal = 1'b0;
                            end
                        end else begin
                            if (rs2_zero) begin
                                if (rd_zero) begin
                                    expanded = 32'h00100073;
                                end else begin
                                    expanded = {12'd0, rd_full, 3'b000, link_register, OPCODE_JALR};
                                end
                                illegal = 1'b0;
                            end else begin
                                expanded = {7'b0000000, rs2_full, rd_full, 3'b000, rd_full, OPCODE_OP};
                                illegal = 1'b0;
                            end
                        end
                    end
                    3'b110: begin
                        expanded = swsp_form;
                        illegal = 1'b0;
                    end
                    default: begin
                        illegal = 1'b1;
                    end
                endcase
            end

            // 32-BIT WORD
            default: begin
                illegal = 1'b1;
            end

        endcase
    end

endmodule
