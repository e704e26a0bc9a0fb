// Reference model of the decode cluster: decode, compressed expansion and the live stream of each thread.
package decode_model;

  localparam int THREADS = 32;
  localparam int CREDITS = 32;

  // OPCODES
  localparam bit [6:0] OPCODE_LUI    = 7'b0110111;
  localparam bit [6:0] OPCODE_AUIPC  = 7'b0010111;
  localparam bit [6:0] OPCODE_JAL    = 7'b1101111;
  localparam bit [6:0] OPCODE_JALR   = 7'b1100111;
  localparam bit [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam bit [6:0] OPCODE_LOAD   = 7'b0000011;
  localparam bit [6:0] OPCODE_STORE  = 7'b0100011;
  localparam bit [6:0] OPCODE_OPIMM  = 7'b0010011;
  localparam bit [6:0] OPCODE_OP     = 7'b0110011;
  localparam bit [6:0] OPCODE_FENCE  = 7'b0001111;
  localparam bit [6:0] OPCODE_SYSTEM = 7'b1110011;

  // OPERATION CLASSES
  localparam bit [3:0] CLASS_LUI    = 4'd0;
  localparam bit [3:0] CLASS_AUIPC  = 4'd1;
  localparam bit [3:0] CLASS_JAL    = 4'd2;
  localparam bit [3:0] CLASS_JALR   = 4'd3;
  localparam bit [3:0] CLASS_BRANCH = 4'd4;
  localparam bit [3:0] CLASS_LOAD   = 4'd5;
  localparam bit [3:0] CLASS_STORE  = 4'd6;
  localparam bit [3:0] CLASS_OPIMM  = 4'd7;
  localparam bit [3:0] CLASS_OP     = 4'd8;
  localparam bit [3:0] CLASS_MULDIV = 4'd9;
  localparam bit [3:0] CLASS_FENCE  = 4'd10;
  localparam bit [3:0] CLASS_FENCEI = 4'd11;
  localparam bit [3:0] CLASS_ECALL  = 4'd12;
  localparam bit [3:0] CLASS_EBREAK = 4'd13;
  localparam bit [3:0] CLASS_MRET   = 4'd14;
  localparam bit [3:0] CLASS_CSR    = 4'd15;

  // OPERATION FORMAT
  typedef struct packed {
    bit [4:0]  thread;
    bit [2:0]  path;
    bit [30:0] pc;
    bit        rvc;
    bit        illegal;
    bit [3:0]  op_class;
    bit [2:0]  funct3;
    bit        alt;
    bit [4:0]  rd;
    bit [4:0]  rs1;
    bit [4:0]  rs2;
    bit [31:0] imm;
    bit        rd_we;
    bit        rs1_used;
    bit        rs2_used;
    bit        waits;
  } operation_t;

  // ENCODERS
  function automatic bit [31:0] encode_r(bit [6:0] funct7, bit [4:0] rs2, bit [4:0] rs1,
                                         bit [2:0] funct3, bit [4:0] rd, bit [6:0] opcode);
    return {funct7, rs2, rs1, funct3, rd, opcode};
  endfunction

  function automatic bit [31:0] encode_i(bit [11:0] imm, bit [4:0] rs1, bit [2:0] funct3,
                                         bit [4:0] rd, bit [6:0] opcode);
    return {imm, rs1, funct3, rd, opcode};
  endfunction

  function automatic bit [31:0] encode_s(bit [11:0] imm, bit [4:0] rs2, bit [4:0] rs1,
                                         bit [2:0] funct3, bit [6:0] opcode);
    return {imm[11:5], rs2, rs1, funct3, imm[4:0], opcode};
  endfunction

  function automatic bit [31:0] encode_b(bit [12:0] imm, bit [4:0] rs2, bit [4:0] rs1,
                                         bit [2:0] funct3, bit [6:0] opcode);
    return {imm[12], imm[10:5], rs2, rs1, funct3, imm[4:1], imm[11], opcode};
  endfunction

  function automatic bit [31:0] encode_u(bit [19:0] upper, bit [4:0] rd, bit [6:0] opcode);
    return {upper, rd, opcode};
  endfunction

  function automatic bit [31:0] encode_j(bit [20:0] imm, bit [4:0] rd, bit [6:0] opcode);
    return {imm[20], imm[10:1], imm[11], imm[19:12], rd, opcode};
  endfunction

  // COMPRESSED EXPANSION
  // Returns the 32-bit instruction that a 16-bit one stands for; legal is
  // cleared for reserved, floating-point and RV64 encodings.
  function automatic bit [31:0] expand_rvc(bit [15:0] c, output bit legal);
    bit [4:0]  rd_full;
    bit [4:0]  rs2_full;
    bit [4:0]  rd_short;
    bit [4:0]  rs1_short;
    bit [4:0]  rs2_short;
    bit [11:0] imm6_sext;
    bit [5:0]  shamt;
    bit [9:0]  uimm_addi4spn;
    bit [6:0]  uimm_word;
    bit [7:0]  uimm_sp;
    bit [11:0] jump_offset;
    bit [8:0]  branch_offset;
    bit [9:0]  imm_addi16sp;
    bit [31:0] word;

    rd_full   = c[11:7];
    rs2_full  = c[6:2];
    rd_short  = {2'b01, c[4:2]};
    rs1_short = {2'b01, c[9:7]};
    rs2_short = {2'b01, c[4:2]};
    imm6_sext = {{6{c[12]}}, c[12], c[6:2]};
    shamt     = {c[12], c[6:2]};
    uimm_addi4spn = {c[10:7], c[12:11], c[5], c[6], 2'b00};
    uimm_word     = {c[5], c[12:10], c[6], 2'b00};
    jump_offset   = {c[12], c[8], c[10:9], c[6], c[7], c[2], c[11], c[5:3], 1'b0};
    branch_offset = {c[12], c[6:5], c[2], c[11:10], c[4:3], 1'b0};
    imm_addi16sp  = {c[12], c[4:3], c[5], c[2], c[6], 4'b0000};

    legal = 1'b1;
    word = 32'h0;

    case (c[1:0])
      // Quadrant 0
      2'b00: begin
        case (c[15:13])
          3'b000: begin
            legal = (uimm_addi4spn != 0);
            word = encode_i({2'b00, uimm_addi4spn}, 5'd2, 3'b000, rd_short, OPCODE_OPIMM);
          end
          3'b010: word = encode_i({5'b0, uimm_word}, rs1_short, 3'b010, rd_short, OPCODE_LOAD);
          3'b110: word = encode_s({5'b0, uimm_word}, rs2_short, rs1_short, 3'b010, OPCODE_STORE);
          default: legal = 1'b0;
        endcase
      end

      // Quadrant 1
      2'b01: begin
        case (c[15:13])
          3'b000: word = encode_i(imm6_sext, rd_full, 3'b000, rd_full, OPCODE_OPIMM);
          3'b001: word = encode_j({{9{jump_offset[11]}}, jump_offset}, 5'd1, OPCODE_JAL);
          3'b010: word = encode_i(imm6_sext, 5'd0, 3'b000, rd_full, OPCODE_OPIMM);
          3'b011: begin
            if (rd_full == 5'd2) begin
              legal = (imm_addi16sp != 0);
              word = encode_i({{2{imm_addi16sp[9]}}, imm_addi16sp}, 5'd2, 3'b000, 5'd2, OPCODE_OPIMM);
            end else begin
              legal = (shamt != 0);
              word = encode_u({{14{c[12]}}, c[12], c[6:2]}, rd_full, OPCODE_LUI);
            end
          end
          3'b100: begin
            case (c[11:10])
              2'b00: begin
                legal = !c[12];
                word = encode_i({7'b0000000, shamt[4:0]}, rs1_short, 3'b101, rs1_short, OPCODE_OPIMM);
              end
              2'b01: begin
                legal = !c[12];
                word = encode_i({7'b0100000, shamt[4:0]}, rs1_short, 3'b101, rs1_short, OPCODE_OPIMM);
              end
              2'b10: word = encode_i(imm6_sext, rs1_short, 3'b111, rs1_short, OPCODE_OPIMM);
              2'b11: begin
                if (c[12]) begin
                  legal = 1'b0;
                end else begin
                  case (c[6:5])
                    2'b00: word = encode_r(7'b0100000, rs2_short, rs1_short, 3'b000, rs1_short, OPCODE_OP);
                    2'b01: word = encode_r(7'b0000000, rs2_short, rs1_short, 3'b100, rs1_short, OPCODE_OP);
                    2'b10: word = encode_r(7'b0000000, rs2_short, rs1_short, 3'b110, rs1_short, OPCODE_OP);
                    2'b11: word = encode_r(7'b0000000, rs2_short, rs1_short, 3'b111, rs1_short, OPCODE_OP);
                  endcase
                end
              end
            endcase
          end
          3'b101: word = encode_j({{9{jump_offset[11]}}, jump_offset}, 5'd0, OPCODE_JAL);
          3'b110: word = encode_b({{4{branch_offset[8]}}, branch_offset}, 5'd0, rs1_short, 3'b000, OPCODE_BRANCH);
          3'b111: word = encode_b({{4{branch_offset[8]}}, branch_offset}, 5'd0, rs1_short, 3'b001, OPCODE_BRANCH);
        endcase
      end

      // Quadrant 2
      2'b10: begin
        case (c[15:13])
          3'b000: begin
            legal = !c[12];
            word = encode_i({7'b0000000, shamt[4:0]}, rd_full, 3'b001, rd_full, OPCODE_OPIMM);
          end
          3'b010: begin
            uimm_sp = {c[3:2], c[12], c[6:4], 2'b00};
            legal = (rd_full != 0);
            word = encode_i({4'b0, uimm_sp}, 5'd2, 3'b010, rd_full, OPCODE_LOAD);
          end
          3'b100: begin
            if (!c[12]) begin
              if (rs2_full == 0) begin
                legal = (rd_full != 0);
                word = encode_i(12'h000, rd_full, 3'b000, 5'd0, OPCODE_JALR);
              end else begin
                word = encode_r(7'b0000000, rs2_full, 5'd0, 3'b000, rd_full, OPCODE_OP);
              end
            end else begin
              if (rs2_full == 0 && rd_full == 0) begin
                word = 32'h00100073;
              end else if (rs2_full == 0) begin
                word = encode_i(12'h000, rd_full, 3'b000, 5'd1, OPCODE_JALR);
              end else begin
                word = encode_r(7'b0000000, rs2_full, rd_full, 3'b000, rd_full, OPCODE_OP);
              end
            end
          end
          3'b110: begin
            uimm_sp = {c[8:7], c[12:9], 2'b00};
            word = encode_s({4'b0, uimm_sp}, rs2_full, 5'd2, 3'b010, OPCODE_STORE);
          end
          default: legal = 1'b0;
        endcase
      end

      default: legal = 1'b0;
    endcase

    if (!legal) begin
      word = 32'h0;
    end
    return word;
  endfunction

  // 32-BIT DECODE
  // Fills every field from rvc to waits; thread, path and pc are left zero.
  function automatic operation_t decode_word(bit [31:0] inst);
    operation_t op;
    bit [6:0]  opcode;
    bit [2:0]  funct3;
    bit [6:0]  funct7;
    bit        legal;
    bit [31:0] imm_i;
    bit [31:0] imm_s;
    bit [31:0] imm_b;
    bit [31:0] imm_u;
    bit [31:0] imm_j;
    bit [31:0] imm_z;

    opcode = inst[6:0];
    funct3 = inst[14:12];
    funct7 = inst[31:25];
    imm_i = {{20{inst[31]}}, inst[31:20]};
    imm_s = {{20{inst[31]}}, inst[31:25], inst[11:7]};
    imm_b = {{19{inst[31]}}, inst[31], inst[7], inst[30:25], inst[11:8], 1'b0};
    imm_u = {inst[31:12], 12'h000};
    imm_j = {{11{inst[31]}}, inst[31], inst[19:12], inst[20], inst[30:21], 1'b0};
    imm_z = {20'h00000, inst[31:20]};

    op = '0;
    legal = 1'b1;
    case (opcode)
      OPCODE_LUI: begin
        op.op_class = CLASS_LUI;
        op.imm = imm_u;
        op.rd_we = 1'b1;
      end
      OPCODE_AUIPC: begin
        op.op_class = CLASS_AUIPC;
        op.imm = imm_u;
        op.rd_we = 1'b1;
      end
      OPCODE_JAL: begin
        op.op_class = CLASS_JAL;
        op.imm = imm_j;
        op.rd_we = 1'b1;
        op.waits = 1'b1;
      end
      OPCODE_JALR: begin
        legal = (funct3 == 3'b000);
        op.op_class = CLASS_JALR;
        op.imm = imm_i;
        op.rd_we = 1'b1;
        op.rs1_used = 1'b1;
        op.waits = 1'b1;
      end
      OPCODE_BRANCH: begin
        legal = (funct3 != 3'b010) && (funct3 != 3'b011);
        op.op_class = CLASS_BRANCH;
        op.imm = imm_b;
        op.rs1_used = 1'b1;
        op.rs2_used = 1'b1;
        op.waits = 1'b1;
      end
      OPCODE_LOAD: begin
        legal = (funct3 inside {3'b000, 3'b001, 3'b010, 3'b100, 3'b101});
        op.op_class = CLASS_LOAD;
        op.imm = imm_i;
        op.rd_we = 1'b1;
        op.rs1_used = 1'b1;
      end
      OPCODE_STORE: begin
        legal = (funct3 inside {3'b000, 3'b001, 3'b010});
        op.op_class = CLASS_STORE;
        op.imm = imm_s;
        op.rs1_used = 1'b1;
        op.rs2_used = 1'b1;
      end
      OPCODE_OPIMM: begin
        if (funct3 == 3'b001) begin
          legal = (funct7 == 7'b0000000);
        end else if (funct3 == 3'b101) begin
          legal = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
        end
        op.op_class = CLASS_OPIMM;
        op.imm = imm_i;
        op.rd_we = 1'b1;
        op.rs1_used = 1'b1;
      end
      OPCODE_OP: begin
        if (funct7 == 7'b0000001) begin
          op.op_class = CLASS_MULDIV;
        end else begin
          legal = (funct7 == 7'b0000000) ||
                  ((funct7 == 7'b0100000) && (funct3 == 3'b000 || funct3 == 3'b101));
          op.op_class = CLASS_OP;
        end
        op.rd_we = 1'b1;
        op.rs1_used = 1'b1;
        op.rs2_used = 1'b1;
      end
      OPCODE_FENCE: begin
        if (funct3 == 3'b000) begin
          op.op_class = CLASS_FENCE;
        end else if (funct3 == 3'b001) begin
          op.op_class = CLASS_FENCEI;
          op.waits = 1'b1;
        end else begin
          legal = 1'b0;
        end
        op.imm = imm_i;
      end
      OPCODE_SYSTEM: begin
        if (inst == 32'h00000073) begin
          op.op_class = CLASS_ECALL;
          op.imm = imm_i;
          op.waits = 1'b1;
        end else if (inst == 32'h00100073) begin
          op.op_class = CLASS_EBREAK;
          op.imm = imm_i;
          op.waits = 1'b1;
        end else if (inst == 32'h30200073) begin
          op.op_class = CLASS_MRET;
          op.imm = imm_i;
          op.waits = 1'b1;
        end else if (funct3 != 3'b000 && funct3 != 3'b100) begin
          op.op_class = CLASS_CSR;
          op.imm = imm_z;
          op.rd_we = 1'b1;
          op.rs1_used = !funct3[2];
        end else begin
          legal = 1'b0;
        end
      end
      default: legal = 1'b0;
    endcase

    if (legal) begin
      op.funct3 = funct3;
      op.alt = inst[30];
      op.rd = inst[11:7];
      op.rs1 = inst[19:15];
      op.rs2 = inst[24:20];
    end else begin
      op = '0;
      op.illegal = 1'b1;
      op.waits = 1'b1;
    end
    return op;
  endfunction

  // INSTRUCTION AT AN ADDRESS
  function automatic bit is_compressed(bit [15:0] first);
    return first[1:0] != 2'b11;
  endfunction

  function automatic operation_t decode_halfwords(bit [15:0] first, bit [15:0] second);
    operation_t op;
    bit [31:0]  word;
    bit         legal;

    if (is_compressed(first)) begin
      word = expand_rvc(first, legal);
      if (legal) begin
        op = decode_word(word);
      end else begin
        op = '0;
        op.illegal = 1'b1;
        op.waits = 1'b1;
      end
      op.rvc = 1'b1;
    end else begin
      op = decode_word({second, first});
      op.rvc = 1'b0;
    end
    return op;
  endfunction

  function automatic string class_name(bit [3:0] op_class);
    case (op_class)
      CLASS_LUI:    return "LUI";
      CLASS_AUIPC:  return "AUIPC";
      CLASS_JAL:    return "JAL";
      CLASS_JALR:   return "JALR";
      CLASS_BRANCH: return "BRANCH";
      CLASS_LOAD:   return "LOAD";
      CLASS_STORE:  return "STORE";
      CLASS_OPIMM:  return "OPIMM";
      CLASS_OP:     return "OP";
      CLASS_MULDIV: return "MULDIV";
      CLASS_FENCE:  return "FENCE";
      CLASS_FENCEI: return "FENCEI";
      CLASS_ECALL:  return "ECALL";
      CLASS_EBREAK: return "EBREAK";
      CLASS_MRET:   return "MRET";
      default:      return "CSR";
    endcase
  endfunction

  function automatic string describe(operation_t op);
    return $sformatf("t%0d path %0d pc %08h %s%s %s f3 %0d alt %0d rd %0d rs1 %0d rs2 %0d imm %08h we %0d u1 %0d u2 %0d wait %0d",
                     op.thread, op.path, {op.pc, 1'b0}, op.rvc ? "C " : "", op.illegal ? "ILLEGAL" : "",
                     class_name(op.op_class), op.funct3, op.alt, op.rd, op.rs1, op.rs2, op.imm,
                     op.rd_we, op.rs1_used, op.rs2_used, op.waits);
  endfunction

  // CODE IMAGE
  // Halfwords by byte address bits [31:1]; memory never written reads as zero.
  class code_image;
    bit [15:0] halfwords [bit [30:0]];

    function bit [15:0] read_half(bit [30:0] address);
      if (halfwords.exists(address)) begin
        return halfwords[address];
      end
      return 16'h0000;
    endfunction

    function void write_half(bit [31:0] byte_address, bit [15:0] value);
      halfwords[byte_address[31:1]] = value;
    endfunction

    function void write_word(bit [31:0] byte_address, bit [31:0] value);
      write_half(byte_address, value[15:0]);
      write_half(byte_address + 2, value[31:16]);
    endfunction

    function bit [127:0] read_line(bit [27:0] line);
      bit [127:0] data;
      for (int i = 0; i < 8; i++) begin
        data[16*i +: 16] = read_half({line, 3'(i)});
      end
      return data;
    endfunction

    function operation_t decode_at(bit [30:0] pc);
      return decode_halfwords(read_half(pc), read_half(pc + 1));
    endfunction
  endclass

  // THREAD STREAM
  // The live stream of one thread as the execution cluster sees it.
  class thread_stream;
    int unsigned id;
    bit [2:0]    path;           // the execution cluster's count
    bit [30:0]   pc;             // next live operation
    bit          waiting;        // a live wait operation has had no redirect yet
    bit          enabled;
    bit          start_pending;
    bit          fresh;          // next operation is the first after a redirect or start
    bit [30:0]   start_pc;

    function new(int unsigned thread_id);
      id = thread_id;
      core_reset();
    endfunction

    function void core_reset();
      path = 3'd0;
      waiting = 1'b0;
      fresh = 1'b1;
      start_pending = enabled;
      pc = start_pc;
    endfunction

    function operation_t predict(code_image image);
      operation_t op;
      op = image.decode_at(pc);
      op.thread = 5'(id);
      op.path = path;
      op.pc = pc;
      return op;
    endfunction

    function int unsigned length(code_image image);
      return is_compressed(image.read_half(pc)) ? 1 : 2;
    endfunction

    // A live operation was taken.
    function void take(operation_t op);
      pc = pc + (op.rvc ? 31'd1 : 31'd2);
      waiting = op.waits;
      fresh = 1'b0;
      start_pending = 1'b0;
    endfunction

    function void redirect(bit [30:0] target);
      path = path + 3'd1;
      waiting = 1'b0;
      fresh = 1'b1;
      if (!start_pending) begin
        pc = target;
      end
    endfunction

    function void enable_rise(bit [30:0] start);
      enabled = 1'b1;
      start_pending = 1'b1;
      start_pc = start;
      pc = start;
      fresh = 1'b1;
    endfunction

    function void enable_fall();
      enabled = 1'b0;
      start_pending = 1'b0;
    endfunction
  endclass

endpackage
