// Thread selection, bank pick and credit pool of the decode cluster.
module thread_select #(
    parameter THREADS = 32,
    parameter CREDITS = 32
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  test_enable,

    // thread table
    input  wire [THREADS-1:0]    eligible,
    input  wire [THREADS-1:0]    next_buffered,
    input  wire [THREADS*31-1:0] thread_pc,
    input  wire [THREADS*3-1:0]  thread_path,
    input  wire [THREADS*16-1:0] thread_residue,
    input  wire [THREADS-1:0]    thread_residue_valid,

    // input register
    input  wire [THREADS-1:0]    stall,
    input  wire                  redirect_valid,
    input  wire [4:0]            redirect_thread,
    input  wire [2:0]            credit_return,

    // selections that the decode slots dropped without an operation
    input  wire [3:0]            dropped,

    // fill writes
    input  wire [7:0]            claim,
    input  wire [7:0]            busy,

    // bank reads
    output wire [7:0]            read_enable,
    output wire [55:0]           read_address,

    // slot control for the read stage
    output wire [3:0]            slot_valid,
    output wire [19:0]           slot_thread,
    output wire [11:0]           slot_path,
    output wire [123:0]          slot_pc,
    output wire [7:0]            slot_mode,
    output wire [63:0]           slot_residue,
    output wire [11:0]           slot_bank,
    output wire [3:0]            slot_next,

    output wire [5:0]            credit_count
);

    localparam [1:0] MODE_WORD = 2'd0;
    localparam [1:0] MODE_FIRST = 2'd1;
    localparam [1:0] MODE_SECOND = 2'd2;
    localparam [1:0] MODE_RESIDUE = 2'd3;

    // PIPELINE STATE
    reg [THREADS-1:0] selected_last;       // picked in the previous cycle
    wire [3:0]        hold_slot;           // slot that takes the second word of a double read
    reg [7:0]         hold_bank;
    reg [55:0]        second_address;      // next word of each bank's last pick
    reg [2:0]         bank_pointer;
    reg [5:0]         credits;

    // CANDIDATES
    // The thread named by the redirect in the input register, a stalled
    // thread and the thread picked in the previous cycle are masked here,
    // because the registered eligibility does not know of them yet.
    // Entries above THREADS are never read when the table is smaller.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] redirect_mask = redirect_valid ? (32'd1 << redirect_thread) : 32'd0;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [THREADS-1:0] double_read;
    wire [THREADS-1:0] blocked;

    genvar thread;

    generate
        for (thread = 0; thread < THREADS; thread = thread + 1) begin : gen_thread
            assign double_read[thread] = ~thread_residue_valid[thread] & (thread_pc[31*thread +: 2] == 2'b11);
            assign blocked[thread] = stall[thread] | redirect_mask[thread] | selected_last[thread] | (double_read[thread] & claim[thread % 8]);
        end
    endgenerate

    wire [THREADS-1:0] candidate = eligible & ~blocked;

    // BANK ROUND ROBIN
    // Each bank picks among its own threads, and that pick alone drives the
    // bank address, so the pick of banks below reaches only the read enable.
    wire [7:0]  bank_request;
    wire [7:0]  grant;
    wire [31:0] bank_pick;           // one-hot local index, 4 bits per bank
    wire [39:0] bank_thread;
    wire [23:0] bank_path;
    wire [247:0] bank_pc;
    wire [127:0] bank_residue;
    wire [15:0] bank_mode;
    wire [7:0]  bank_next;
    wire [55:0] bank_next_address;

    genvar bank;
    genvar position;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            localparam [2:0] BANK_NUMBER = bank;

            wire [3:0]  local_candidate;
            wire [3:0]  pick;
            wire [30:0] local_pc [0:3];
            wire [2:0]  local_path [0:3];
            wire [15:0] local_residue [0:3];
            wire [3:0]  local_residue_valid;
            wire [3:0]  local_next;

            for (position = 0; position < 4; position = position + 1) begin : gen_position
                if (bank + 8 * position < THREADS) begin : gen_present
                    assign local_candidate[position] = candidate[bank + 8 * position];
                    assign local_pc[position] = thread_pc[31 * (bank + 8 * position) +: 31];
                    assign local_path[position] = thread_path[3 * (bank + 8 * position) +: 3];
                    assign local_residue[position] = thread_residue[16 * (bank + 8 * position) +: 16];
                    assign local_residue_valid[position] = thread_residue_valid[bank + 8 * position];
                    assign local_next[position] = next_buffered[bank + 8 * position];
                end else begin : gen_absent
                    assign local_candidate[position] = 1'b0;
                    assign local_pc[position] = 31'd0;
                    assign local_path[position] = 3'd0;
                    assign local_residue[position] = 16'd0;
                    assign local_residue_valid[position] = 1'b0;
                    assign local_next[position] = 1'b0;
                end
            end

            round_robin #(
                .WIDTH (4)
            ) u_arbiter (
                .clk     (clk),
                .rst     (rst),
                .request (local_candidate),
                .advance (grant[bank]),
                .grant   (pick)
            );

            // PICKED THREAD
            wire [1:0]  pick_index = {pick[3] | pick[2], pick[3] | pick[1]};
            wire [30:0] pick_pc = ({31{pick[0]}} & local_pc[0]) | ({31{pick[1]}} & local_pc[1]) | ({31{pick[2]}} & local_pc[2]) | ({31{pick[3]}} & local_pc[3]);
            wire [2:0]  pick_path = ({3{pick[0]}} & local_path[0]) | ({3{pick[1]}} & local_path[1]) | ({3{pick[2]}} & local_path[2]) | ({3{pick[3]}} & local_path[3]);
            wire [15:0] pick_residue = ({16{pick[0]}} & local_residue[0]) | ({16{pick[1]}} & local_residue[1]) | ({16{pick[2]}} & local_residue[2]) | ({16{pick[3]}} & local_residue[3]);
            wire        pick_residue_valid = |(pick & local_residue_valid);
            wire        pick_next = |(pick & local_next);
            wire [1:0]  pick_mode = pick_residue_valid ? MODE_RESIDUE : ((pick_pc[1:0] == 2'b11) ? MODE_FIRST : MODE_WORD);

            // ADDRESS
            // A residue read takes the next word, as does the second read of
            // a double read in the cycle after its first.
            wire [4:0] pick_word = pick_pc[6:2] + {4'd0, pick_residue_valid};
            wire [6:0] pick_address = {pick_index, pick_word};
            wire [6:0] hold_address = second_address[7*bank +: 7];

            assign read_address[7*bank +: 7] = hold_bank[bank] ? hold_address : pick_address;
            assign read_enable[bank] = grant[bank] | hold_bank[bank];
            assign bank_request[bank] = (|local_candidate) & ~busy[bank] & ~hold_bank[bank];

            assign bank_pick[4*bank +: 4] = pick;
            assign bank_thread[5*bank +: 5] = {pick_index, BANK_NUMBER};
            assign bank_path[3*bank +: 3] = pick_path;
            assign bank_pc[31*bank +: 31] = pick_pc;
            assign bank_residue[16*bank +: 16] = pick_residue;
            assign bank_mode[2*bank +: 2] = pick_mode;
            assign bank_next[bank] = pick_next;
            assign bank_next_address[7*bank +: 7] = {pick_index, pick_pc[6:2] + 5'd1};
        end
    endgenerate

    // LIMIT
    // Every selection reserves one credit, and a dropped selection gives it
    // back on the next edge. Credits returned in the input register can be
    // spent in the same cycle.
    wire [5:0] credits_available = credits + {3'd0, credit_return};
    wire [2:0] credit_limit = (credits_available >= 6'd4) ? 3'd4 : credits_available[2:0];
    wire [2:0] held_slots = {2'd0, hold_slot[0]} + {2'd0, hold_slot[1]} + {2'd0, hold_slot[2]} + {2'd0, hold_slot[3]};
    wire [2:0] free_slots = 3'd4 - held_slots;
    wire [2:0] limit = (credit_limit < free_slots) ? credit_limit : free_slots;

    // FREE SLOT LIST
    reg [1:0] free_slot [0:3];
    reg [2:0] free_rank;
    integer   slot_index;

    always @* begin
        free_rank = 3'd0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            free_slot[slot_index] = 2'd0;
        end
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            if (!hold_slot[slot_index]) begin
                free_slot[free_rank[1:0]] = slot_index[1:0];
                free_rank = free_rank + 3'd1;
            end
        end
    end

    // BANK PICK
    // Up to the limit, banks are granted in rotating order from the bank
    // pointer. A bank's rank is the number of requesting banks before it.
    // Counts are kept as thermometers that saturate at 4 (bit k set when the
    // count exceeds k), because no rank of 4 or more is granted and adders
    // would put a carry chain between the requests and the grants.
    function [3:0] count_pair;
        input first;
        input second;
        begin
            count_pair = {2'b00, first & second, first | second};
        end
    endfunction

    function [3:0] count_merge;
        input [3:0] first;
        input [3:0] second;
        begin
            count_merge[0] = first[0] | second[0];
            count_merge[1] = first[1] | second[1] | (first[0] & second[0]);
            count_merge[2] = first[2] | second[2] | (first[1] & second[0]) | (first[0] & second[1]);
            count_merge[3] = first[3] | second[3] | (first[2] & second[0]) | (first[1] & second[1]) | (first[0] & second[2]);
        end
    endfunction

    // Bit r is set when a rank of r lies below the limit.
    wire [3:0] rank_allowed = {limit > 3'd3, limit > 3'd2, limit > 3'd1, limit > 3'd0};

    reg [2:0] bank_order [0:7];
    reg [6:0] earlier_request;           // requests 1 to 7 banks back, within the order
    reg [3:0] rank_count;
    reg [3:0] bank_rank [0:7];           // one-hot rank 0 to 3, zero from 4 up
    reg [7:0] grant_vector;
    integer   bank_index;
    integer   distance;

    always @* begin
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
            bank_order[bank_index] = bank_index[2:0] - bank_pointer;
        end

        // The banks before a bank in the order are the nearest ones below it,
        // as many as its own place in the order.
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
            for (distance = 1; distance < 8; distance = distance + 1) begin
                earlier_request[distance - 1] = bank_request[(bank_index + 8 - distance) % 8] & (distance <= bank_order[bank_index]);
            end
            rank_count = count_merge(count_merge(count_pair(earlier_request[0], earlier_request[1]), count_pair(earlier_request[2], earlier_request[3])),
                                     count_merge(count_pair(earlier_request[4], earlier_request[5]), {3'b000, earlier_request[6]}));
            bank_rank[bank_index] = {rank_count[2] & ~rank_count[3], rank_count[1] & ~rank_count[2], rank_count[0] & ~rank_count[1], ~rank_count[0]};
            grant_vector[bank_index] = bank_request[bank_index] & (|(bank_rank[bank_index] & rank_allowed));
        end
    end

    assign grant = grant_vector;

    wire [2:0] dropped_count = {2'd0, dropped[0]} + {2'd0, dropped[1]} + {2'd0, dropped[2]} + {2'd0, dropped[3]};

    // The dropped selections are added ahead of the late selection count
    wire [5:0] credits_kept = credits_available + {3'd0, dropped_count};

    // Selections are the smaller of the request count and the limit.
    wire [3:0] request_count = count_merge(count_merge(count_pair(bank_request[0], bank_request[1]), count_pair(bank_request[2], bank_request[3])),
                                           count_merge(count_pair(bank_request[4], bank_request[5]), count_pair(bank_request[6], bank_request[7])));
    wire [3:0] selection_count = request_count & rank_allowed;
    wire [2:0] selections = {selection_count[3],
                             selection_count[1] & ~selection_count[3],
                             (selection_count[0] & ~selection_count[1]) | (selection_count[2] & ~selection_count[3])};

    // SLOT ASSIGNMENT
    // A slot takes the granted bank whose rank names it in the free slot
    // list, so the list and the limit are matched before the ranks arrive.
    reg [15:0] rank_slot;                // bit 4*slot+rank
    integer    rank_index;

    always @* begin
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            for (rank_index = 0; rank_index < 4; rank_index = rank_index + 1) begin
                rank_slot[4*slot_index + rank_index] = rank_allowed[rank_index] & (free_slot[rank_index] == slot_index[1:0]);
            end
        end
    end

    reg [3:0]   load_slot;
    reg [19:0]  next_thread;
    reg [11:0]  next_path;
    reg [123:0] next_pc;
    reg [7:0]   next_mode;
    reg [63:0]  next_residue;
    reg [11:0]  next_bank;
    reg [3:0]   next_buffered_slot;
    reg         assigned;

    always @* begin
        load_slot = 4'd0;
        next_thread = 20'd0;
        next_path = 12'd0;
        next_pc = 124'd0;
        next_mode = 8'd0;
        next_residue = 64'd0;
        next_bank = 12'd0;
        next_buffered_slot = 4'd0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
                assigned = bank_request[bank_index] & (|(bank_rank[bank_index] & rank_slot[4*slot_index +: 4]));
                load_slot[slot_index] = load_slot[slot_index] | assigned;
                next_thread[5*slot_index +: 5] = next_thread[5*slot_index +: 5] | ({5{assigned}} & bank_thread[5*bank_index +: 5]);
                next_path[3*slot_index +: 3] = next_path[3*slot_index +: 3] | ({3{assigned}} & bank_path[3*bank_index +: 3]);
                next_pc[31*slot_index +: 31] = next_pc[31*slot_index +: 31] | ({31{assigned}} & bank_pc[31*bank_index +: 31]);
                next_mode[2*slot_index +: 2] = next_mode[2*slot_index +: 2] | ({2{assigned}} & bank_mode[2*bank_index +: 2]);
                next_residue[16*slot_index +: 16] = next_residue[16*slot_index +: 16] | ({16{assigned}} & bank_residue[16*bank_index +: 16]);
                next_bank[3*slot_index +: 3] = next_bank[3*slot_index +: 3] | ({3{assigned}} & bank_index[2:0]);
                next_buffered_slot[slot_index] = next_buffered_slot[slot_index] | (assigned & bank_next[bank_index]);
            end
        end
    end

    // NEXT BANK POINTER
    // The order starts after the last bank granted, the one whose rank is
    // the selection count less one, so that every bank with a candidate is
    // reached within eight selections, whatever their period.
    wire [3:0] last_rank = {selection_count[3], selection_count[2] & ~selection_count[3],
                            selection_count[1] & ~selection_count[2], selection_count[0] & ~selection_count[1]};
    reg  [2:0] pointer_next;

    always @* begin
        pointer_next = 3'd0;
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
            if (bank_request[bank_index] & (|(bank_rank[bank_index] & last_rank))) begin
                pointer_next = pointer_next | (bank_index[2:0] + 3'd1);
            end
        end
    end

    // SELECTED THREADS
    reg [THREADS-1:0] selected_next;
    reg [7:0]         first_bank;
    integer           thread_index;

    always @* begin
        for (thread_index = 0; thread_index < THREADS; thread_index = thread_index + 1) begin
            selected_next[thread_index] = grant_vector[thread_index % 8] & bank_pick[4 * (thread_index % 8) + thread_index / 8];
        end
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
            first_bank[bank_index] = grant_vector[bank_index] & (bank_mode[2*bank_index +: 2] == MODE_FIRST);
        end
    end

    // SELECT STATE
    always @(posedge clk) begin
        if (rst) begin
            selected_last <= {THREADS{1'b0}};
            hold_bank <= 8'd0;
            bank_pointer <= 3'd0;
            credits <= CREDITS[5:0];
        end else begin
            selected_last <= selected_next;
            hold_bank <= first_bank;
            if (selection_count[0]) begin
                bank_pointer <= pointer_next;
            end
            credits <= credits_kept - {3'd0, selections};
        end
    end

    always @(posedge clk) begin
        second_address <= bank_next_address;
    end

    // SLOT CONTROL
    // A slot that read the first word of a double read keeps its control
    // for the second word in the next cycle.
    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
            wire slot_clock;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (load_slot[slot]),
                .test_enable (test_enable),
                .gated_clk   (slot_clock)
            );

            reg        control_valid;
            reg [1:0]  control_mode;
            reg        control_hold;
            reg [4:0]  control_thread;
            reg [2:0]  control_path;
            reg [30:0] control_pc;
            reg [15:0] control_residue;
            reg [2:0]  control_bank;
            reg        control_next;        // line of the next word buffered at selection

            always @(posedge slot_clock) begin
                control_thread <= next_thread[5*slot +: 5];
                control_path <= next_path[3*slot +: 3];
                control_pc <= next_pc[31*slot +: 31];
                control_residue <= next_residue[16*slot +: 16];
                control_bank <= next_bank[3*slot +: 3];
                control_next <= next_buffered_slot[slot];
            end

            always @(posedge clk) begin
                if (rst) begin
                    control_valid <= 1'b0;
                    control_mode <= MODE_WORD;
                    control_hold <= 1'b0;
                end else if (control_hold) begin
                    control_valid <= 1'b1;
                    control_mode <= MODE_SECOND;
                    control_hold <= 1'b0;
                end else begin
                    control_valid <= load_slot[slot];
                    control_mode <= next_mode[2*slot +: 2];
                    control_hold <= load_slot[slot] & (next_mode[2*slot +: 2] == MODE_FIRST);
                end
            end

            assign hold_slot[slot] = control_hold;
            assign slot_valid[slot] = control_valid;
            assign slot_mode[2*slot +: 2] = control_mode;
            assign slot_thread[5*slot +: 5] = control_thread;
            assign slot_path[3*slot +: 3] = control_path;
            assign slot_pc[31*slot +: 31] = control_pc;
            assign slot_residue[16*slot +: 16] = control_residue;
            assign slot_bank[3*slot +: 3] = control_bank;
            assign slot_next[slot] = control_next;
        end
    endgenerate

    // The register reads no credits while the core domain is in reset.
    assign credit_count = rst ? 6'd0 : credits;

endmodule
