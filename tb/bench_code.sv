package bench_code;
  import decode_model::*;

  // RANDOM NUMBERS
  // The bench keeps its own generator, and every statement draws at most one
  // number, because simulators evaluate the operands of an expression and
  // the arguments of a call in different orders.
  bit [31:0]   random_state = 32'h2545f491;
  int unsigned random_draws;

  function automatic void random_seed(bit [31:0] seed);
    random_state = seed ^ 32'h9e3779b9;
    if (random_state == 0) begin
      random_state = 32'h2545f491;
    end
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
  endfunction

  function automatic bit [31:0] random32();
    random_draws++;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // PLAIN INSTRUCTIONS
  // Random encodings that decode as legal and do not make the thread wait.
  function automatic bit [15:0] random_plain16();
    bit [15:0]  c;
    bit [31:0]  word;
    bit         legal;
    operation_t op;
    forever begin
      c = 16'(random32());
      if (c[1:0] == 2'b11) begin
        continue;
      end
      word = expand_rvc(c, legal);
      if (!legal) begin
        continue;
      end
      op = decode_word(word);
      if (op.illegal || op.waits) begin
        continue;
      end
      return c;
    end
  endfunction

  function automatic bit [31:0] random_plain32();
    bit [31:0]  word;
    operation_t op;
    int         pick;
    forever begin
      word = random32();
      pick = random_below(20);
      case (pick)
        0:       word[6:0] = OPCODE_LUI;
        1:       word[6:0] = OPCODE_AUIPC;
        2, 3:    begin
          word[6:0] = OPCODE_LOAD;
          word[14:12] = (random_below(5) == 0) ? 3'b000 : 3'b010;
        end
        4, 5:    begin
          word[6:0] = OPCODE_STORE;
          word[14:12] = 3'(random_below(3));
        end
        6, 7, 8, 9: begin
          word[6:0] = OPCODE_OPIMM;
          if (word[13:12] == 2'b01) begin
            word[31:25] = (word[14] && random_below(2) == 0) ? 7'b0100000 : 7'b0000000;
          end
        end
        10, 11, 12, 13: begin
          word[6:0] = OPCODE_OP;
          word[31:25] = (random_below(4) == 0) ? 7'b0100000 : 7'b0000000;
        end
        14, 15:  begin
          word[6:0] = OPCODE_OP;
          word[31:25] = 7'b0000001;
        end
        16:      begin
          word[6:0] = OPCODE_FENCE;
          word[14:12] = 3'b000;
        end
        17:      begin
          word[6:0] = OPCODE_SYSTEM;
        end
        default: begin
          word[6:0] = OPCODE_OPIMM;
          word[14:12] = 3'b000;
        end
      endcase
      op = decode_word(word);
      if (op.illegal || op.waits) begin
        continue;
      end
      return word;
    end
  endfunction

  // CONTROL INSTRUCTIONS
  function automatic bit [31:0] encode_branch(bit [31:0] from, bit [31:0] to);
    bit [2:0]  funct3;
    bit [12:0] offset;
    bit [4:0]  rs1;
    bit [4:0]  rs2;
    funct3 = 3'(random_below(6));
    if (funct3 >= 3'd2) begin
      funct3 = funct3 + 3'd2;
    end
    offset = 13'(to - from);
    rs1 = 5'(random32());
    rs2 = 5'(random32());
    return encode_b(offset, rs1, rs2, funct3, OPCODE_BRANCH);
  endfunction

  function automatic bit [15:0] encode_compressed_branch(bit [31:0] from, bit [31:0] to);
    bit [8:0] off;
    bit [2:0] funct3;
    off = 9'(to - from);
    funct3 = (random_below(2) == 1) ? 3'b111 : 3'b110;
    return {funct3, off[8], off[4:3], 3'(random32()), off[7:6], off[2:1], off[5], 2'b01};
  endfunction

  function automatic bit [31:0] encode_jump(bit [31:0] from, bit [31:0] to, bit [4:0] rd);
    return encode_j(21'(to - from), rd, OPCODE_JAL);
  endfunction

  function automatic bit [15:0] encode_compressed_jump(bit [31:0] from, bit [31:0] to, bit link);
    bit [11:0] off;
    off = 12'(to - from);
    return {link ? 3'b001 : 3'b101, off[11], off[4], off[9:8], off[10], off[6], off[7], off[3:1], off[5], 2'b01};
  endfunction

  function automatic bit fits_compressed_branch(bit [31:0] from, bit [31:0] to);
    int distance;
    distance = int'(to) - int'(from);
    return distance >= -256 && distance <= 254;
  endfunction

  function automatic bit fits_compressed_jump(bit [31:0] from, bit [31:0] to);
    int distance;
    distance = int'(to) - int'(from);
    return distance >= -2048 && distance <= 2046;
  endfunction

  // I-type encoding with random immediate, rs1 and rd
  function automatic bit [31:0] random_i_type(bit [2:0] funct3, bit [6:0] opcode, int rs1_low);
    bit [11:0] immediate;
    bit [4:0]  rs1;
    bit [4:0]  rd;
    immediate = 12'(random32());
    rs1 = 5'(random_range(rs1_low, 31));
    rd = 5'(random32());
    return encode_i(immediate, rs1, funct3, rd, opcode);
  endfunction

  function automatic bit [31:0] random_system();
    bit [31:0] word;
    case (random_below(8))
      0:       return 32'h00000073;
      1:       return 32'h00100073;
      2:       return 32'h30200073;
      3:       return random_i_type(3'b001, OPCODE_FENCE, 0);
      4:       begin
        word = random_i_type(3'b000, OPCODE_JALR, 0);
        word[31:20] = 12'h000;
        return word;
      end
      5:       return random_i_type(3'b000, OPCODE_JALR, 0);
      6:       return 32'h10500073;
      default: return {random32()} | 32'h3;
    endcase
  endfunction

  // LOOP PROGRAMS
  // Blocks of plain instructions, each closed by a branch or jump to an
  // instruction start in the same region; the last instruction jumps to base.
  localparam int KIND_PLAIN    = 0;
  localparam int KIND_BRANCH   = 1;
  localparam int KIND_CBRANCH  = 2;
  localparam int KIND_JUMP     = 3;
  localparam int KIND_CJUMP    = 4;
  localparam int KIND_INDIRECT = 5;
  localparam int KIND_CJR      = 6;
  localparam int KIND_SYSTEM   = 7;
  localparam int KIND_FINAL    = 8;

  typedef struct {
    bit [31:0] address;
    int        length;
    int        kind;
  } slot_t;

  class loop_program;
    bit [31:0] base;
    int        bytes;
    slot_t     slots[$];
    bit [31:0] starts[$];

    function new(bit [31:0] base_address, int size_bytes);
      base = base_address;
      bytes = size_bytes & ~1;
    endfunction

    function void plan(int block_min, int block_max, int compressed_percent, int system_percent);
      bit [31:0] address;
      bit [31:0] last;
      int        count;
      int        length;
      int        kind;
      slot_t     slot;

      slots.delete();
      address = base;
      last = base + bytes - 4;
      while (address < last) begin
        count = random_range(block_min, block_max);
        for (int i = 0; i < count && address < last; i++) begin
          length = chance(compressed_percent) ? 2 : 4;
          if (address + length > last) begin
            length = 2;
          end
          slot.address = address;
          slot.length = length;
          slot.kind = KIND_PLAIN;
          slots.push_back(slot);
          address += length;
        end
        if (address >= last) begin
          break;
        end
        case (random_below(10))
          0, 1, 2: kind = KIND_BRANCH;
          3, 4:    kind = KIND_CBRANCH;
          5:       kind = KIND_JUMP;
          6:       kind = KIND_CJUMP;
          7:       kind = KIND_INDIRECT;
          8:       kind = KIND_CJR;
          default: kind = KIND_BRANCH;
        endcase
        if (chance(system_percent)) begin
          kind = KIND_SYSTEM;
        end
        length = (kind == KIND_CBRANCH || kind == KIND_CJUMP || kind == KIND_CJR) ? 2 : 4;
        if (address + length > last) begin
          kind = KIND_PLAIN;
          length = 2;
        end
        slot.address = address;
        slot.length = length;
        slot.kind = kind;
        slots.push_back(slot);
        address += length;
      end
      slot.address = last;
      slot.length = 4;
      slot.kind = KIND_FINAL;
      slots.push_back(slot);

      starts.delete();
      foreach (slots[i]) begin
        starts.push_back(slots[i].address);
      end
    endfunction

    // Mostly forward targets, so that every block is reached.
    function bit [31:0] pick_target(int index, bit compressed);
      int target_index;
      for (int attempt = 0; attempt < 16; attempt++) begin
        if (chance(75) && index + 1 < slots.size()) begin
          target_index = random_range(index + 1, slots.size() - 1);
        end else begin
          target_index = random_below(slots.size());
        end
        if (!compressed || fits_compressed_branch(slots[index].address, slots[target_index].address)) begin
          return slots[target_index].address;
        end
      end
      return slots[index].address + slots[index].length;
    endfunction

    function void write(code_image image);
      bit [31:0] target;
      bit        link;
      bit [4:0]  register;
      foreach (slots[i]) begin
        case (slots[i].kind)
          KIND_PLAIN: begin
            if (slots[i].length == 2) begin
              image.write_half(slots[i].address, random_plain16());
            end else begin
              image.write_word(slots[i].address, random_plain32());
            end
          end
          KIND_BRANCH: begin
            target = pick_target(i, 1'b0);
            image.write_word(slots[i].address, encode_branch(slots[i].address, target));
          end
          KIND_CBRANCH: begin
            target = pick_target(i, 1'b1);
            image.write_half(slots[i].address, encode_compressed_branch(slots[i].address, target));
          end
          KIND_JUMP: begin
            target = pick_target(i, 1'b0);
            image.write_word(slots[i].address, encode_jump(slots[i].address, target, 5'(random_below(2))));
          end
          KIND_CJUMP: begin
            target = pick_target(i, 1'b0);
            image.write_half(slots[i].address, encode_compressed_jump(slots[i].address, target, random_below(2) == 1));
          end
          KIND_INDIRECT: begin
            image.write_word(slots[i].address, random_i_type(3'b000, OPCODE_JALR, 1));
          end
          KIND_CJR: begin
            link = 1'(random32());
            register = 5'(random_range(1, 31));
            image.write_half(slots[i].address, {3'b100, link, register, 5'b00000, 2'b10});
          end
          KIND_SYSTEM: begin
            image.write_word(slots[i].address, random_system());
          end
          KIND_FINAL: begin
            image.write_word(slots[i].address, encode_jump(slots[i].address, base, 5'd0));
          end
        endcase
      end
    endfunction
  endclass

  // STRAIGHT CODE
  // Plain instructions from base to base + bytes, with no control transfer.
  function automatic void write_straight(code_image image, bit [31:0] base, int bytes, int compressed_percent);
    bit [31:0] address;
    address = base;
    while (address < base + bytes) begin
      if (chance(compressed_percent) || address + 4 > base + bytes) begin
        image.write_half(address, random_plain16());
        address += 2;
      end else begin
        image.write_word(address, random_plain32());
        address += 4;
      end
    end
  endfunction

  // RANDOM ENCODINGS
  // Any halfword or word, legal or not, for checking the decoder.

  // Compressed encodings at the edges of the legal set: the reserved and
  // floating-point forms, and the legal neighbours of each.
  function automatic bit [15:0] random_edge16();
    bit [15:0] r;
    bit [4:0]  rd;
    r = 16'(random32());
    rd = 5'(random_range(1, 31));
    case (random_below(14))
      0:  return 16'h0000;
      1:  return {3'b000, 8'h00, r[4:2], 2'b00};
      2:  return {3'b011, 1'b0, 5'd2, 5'd0, 2'b01};
      3:  return {3'b011, r[12], 5'd2, r[6:2] | 5'd1, 2'b01};
      4:  return {3'b011, 1'b0, (rd == 5'd2) ? 5'd3 : rd, 5'd0, 2'b01};
      5:  return {3'b010, r[12], 5'd0, r[6:2], 2'b10};
      6:  return 16'h8002;
      7:  return 16'h9002;
      8:  return {3'b100, r[12], rd, 5'd0, 2'b10};
      9:  return {3'b000, 1'b1, r[11:2], 2'b10};
      10: return {3'b100, 1'b1, 1'b0, r[10:2], 2'b01};
      11: return {3'b100, 1'b1, 2'b11, r[9:2], 2'b01};
      12: return {r[14:13], 1'b1, r[12:2], 2'b00};
      default: return {r[14:13], 1'b1, r[12:2], 2'b10};
    endcase
  endfunction

  function automatic void write_random_stream(code_image image, bit [31:0] base, int bytes);
    bit [31:0] address;
    bit [31:0] word;
    bit [15:0] half;
    int        pick;
    address = base;
    while (address + 4 <= base + bytes) begin
      pick = random_below(20);
      if (pick < 7) begin
        half = 16'(random32());
        if (half[1:0] == 2'b11) begin
          half[1:0] = 2'(random_below(3));
        end
        if (pick == 0) begin
          half = random_edge16();
        end
        image.write_half(address, half);
        address += 2;
      end else begin
        word = random32();
        case (pick)
          7, 8, 9, 10, 11: begin
            case (random_below(11))
              0:  word[6:0] = OPCODE_LUI;
              1:  word[6:0] = OPCODE_AUIPC;
              2:  word[6:0] = OPCODE_JAL;
              3:  word[6:0] = OPCODE_JALR;
              4:  word[6:0] = OPCODE_BRANCH;
              5:  word[6:0] = OPCODE_LOAD;
              6:  word[6:0] = OPCODE_STORE;
              7:  word[6:0] = OPCODE_OPIMM;
              8:  word[6:0] = OPCODE_OP;
              9:  word[6:0] = OPCODE_FENCE;
              default: word[6:0] = OPCODE_SYSTEM;
            endcase
            if (random_below(3) == 0) begin
              word[31:25] = (random_below(3) == 0) ? 7'b0000001 : ((random_below(2) == 1) ? 7'b0100000 : 7'b0000000);
            end
          end
          12, 13: word[1:0] = 2'b11;
          14: begin
            case (random_below(6))
              0: word = 32'h00000073;
              1: word = 32'h00100073;
              2: word = 32'h30200073;
              3: word = 32'h10500073;
              4: word = 32'h00200073;
              default: word = 32'h30200073 ^ (32'h1 << random_range(7, 31));
            endcase
          end
          15: begin
            word = (random_below(2) == 1) ? 32'h00000073 : 32'h00100073;
            word ^= 32'h1 << random_range(7, 31);
          end
          default: word = random_plain32();
        endcase
        image.write_word(address, word);
        address += 4;
      end
    end
    while (address < base + bytes) begin
      image.write_half(address, random_plain16());
      address += 2;
    end
  endfunction

endpackage
