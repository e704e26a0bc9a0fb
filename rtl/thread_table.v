// Per-thread fetch state, buffer windows and line requests.
module thread_table #(
    parameter THREADS = 32
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  test_enable,

    // input register
    input  wire                  redirect_valid,
    input  wire [4:0]            redirect_thread,
    input  wire [30:0]           redirect_pc,

    // registers
    input  wire [THREADS-1:0]    thread_enable,
    input  wire [THREADS*31-1:0] start_pc,
    output wire [THREADS-1:0]    thread_running,

    // selections in the read stage
    input  wire [3:0]            slot_valid,
    input  wire [19:0]           slot_thread,
    input  wire [7:0]            slot_mode,

    // write-backs from the decode slots
    input  wire [3:0]            wb_valid,
    input  wire [19:0]           wb_thread,
    input  wire [11:0]           wb_path,
    input  wire [123:0]          wb_next_pc,
    input  wire [63:0]           wb_residue,
    input  wire [3:0]            wb_residue_valid,
    input  wire [3:0]            wb_wait,
    input  wire [3:0]            wb_fence_i,
    input  wire [3:0]            wb_line_advance,

    // fill lines
    input  wire [4:0]            check_thread,
    input  wire [27:0]           check_line,
    output wire                  check_in_window,
    output wire                  check_hold,
    input  wire                  drop_valid,
    input  wire [4:0]            drop_thread,
    input  wire                  complete_valid,
    input  wire [4:0]            complete_thread,
    input  wire [27:0]           complete_line,

    // line requests
    input  wire                  request_room,
    output reg                   request_valid,
    output reg  [4:0]            request_thread,
    output wire [27:0]           request_line,

    // state read by selection
    output wire [THREADS-1:0]    eligible,
    output wire [THREADS-1:0]    next_buffered,
    output wire [THREADS*31-1:0] thread_pc,
    output wire [THREADS*3-1:0]  thread_path,
    output wire [THREADS*16-1:0] thread_residue,
    output wire [THREADS-1:0]    thread_residue_valid
);

    localparam [1:0]  MODE_SECOND = 2'd2;
    localparam [31:0] THREAD_MASK = (THREADS >= 32) ? 32'hffff_ffff : ((32'd1 << THREADS) - 32'd1);

    // The line of the next word is buffered
    function next_word_check;
        input [4:0]  word;
        input [15:0] valid;
        reg   [3:0]  next_slot;
        begin
            next_slot = word[4:1] + {3'd0, word[0]};
            next_word_check = valid[next_slot];
        end
    endfunction

    // Window test of a line, true when line - pc_line + behind lies in 0 to
    // 15. The low four bits of the sum carry or borrow at most one into the
    // upper part, so the test is an equality compare of the upper part of
    // pc_line with that of line, or of line plus or minus one. The thread
    // mux in front of pc_line then meets only equality compares, and the
    // increments of line run beside it.
    function line_in_window;
        input [27:0] line;
        input [27:0] pc_line;
        input [3:0]  behind;
        reg   [4:0]  low_sum;
        begin
            low_sum = {1'b0, line[3:0]} + {1'b0, behind};
            if (low_sum < {1'b0, pc_line[3:0]}) begin
                line_in_window = (pc_line[27:4] == line[27:4] - 24'd1);
            end else if (low_sum >= {1'b1, pc_line[3:0]}) begin
                line_in_window = (pc_line[27:4] == line[27:4] + 24'd1);
            end else begin
                line_in_window = (pc_line[27:4] == line[27:4]);
            end
        end
    endfunction

    // STATE VIEWS
    // Padded to 32 entries so that a thread number can index them directly.
    wire [32*28-1:0] line_view;
    wire [32*4-1:0]  behind_view;
    wire [32*5-1:0]  ahead_view;
    wire [32*16-1:0] valid_view;

    // REDIRECT
    // A target in the requested part of the window keeps the window. The
    // offset is taken from the window base, which lies behind the PC.
    wire [27:0] redirect_old_line = line_view[28*redirect_thread +: 28];
    wire [3:0]  redirect_old_behind = behind_view[4*redirect_thread +: 4];
    wire [4:0]  redirect_old_ahead = ahead_view[5*redirect_thread +: 5];
    wire [15:0] redirect_old_valid = valid_view[16*redirect_thread +: 16];
    wire [27:0] target_line = redirect_pc[30:3];
    wire [4:0]  requested_lines = {1'b0, redirect_old_behind} + redirect_old_ahead;

    // The offset is split at bit 5 as in line_in_window, with a low sum in
    // -31 to 46. Only its low five bits are needed beyond the window test.
    wire [22:0] target_upper = target_line[27:5];
    wire [22:0] target_upper_above = target_upper + 23'd1;
    wire [22:0] target_upper_below = target_upper - 23'd1;
    wire [6:0]  target_low = {2'd0, target_line[4:0]} - {2'd0, redirect_old_line[4:0]} + {3'd0, redirect_old_behind};
    wire [22:0] redirect_old_upper = redirect_old_line[27:5];
    wire        target_near = ((target_low[6:5] == 2'b00) & (redirect_old_upper == target_upper)) |
                              ((target_low[6:5] == 2'b01) & (redirect_old_upper == target_upper_above)) |
                              ((target_low[6:5] == 2'b11) & (redirect_old_upper == target_upper_below));
    wire [4:0]  target_offset = target_low[4:0];
    wire        target_kept = target_near & (target_offset < requested_lines);

    // A kept target in the last line of the window moves the base up one
    // line, so that the line after the target can still be requested.
    wire        target_slide = (target_offset[3:0] == 4'd15);
    wire [3:0]  kept_behind = target_slide ? 4'd14 : target_offset[3:0];
    wire [4:0]  kept_ahead = requested_lines - target_offset[4:0];
    wire [3:0]  redirect_base_slot = redirect_old_line[3:0] - redirect_old_behind;
    wire [15:0] redirect_slide_clear = target_slide ? (16'd1 << redirect_base_slot) : 16'd0;
    wire [15:0] redirect_kept_valid = redirect_old_valid & ~redirect_slide_clear;
    wire        redirect_hit = target_kept & redirect_kept_valid[redirect_pc[6:3]];
    wire        redirect_next = next_word_check(redirect_pc[6:2], redirect_kept_valid);

    // FILL CHECK BEFORE THE WRITE
    // A line is held back while a redirect of its thread is in the input
    // register, because that redirect can move the window on the edge before
    // the write starts.
    wire [27:0] check_pc_line = line_view[28*check_thread +: 28];
    wire [3:0]  check_behind = behind_view[4*check_thread +: 4];

    assign check_in_window = THREAD_MASK[check_thread] & line_in_window(check_line, check_pc_line, check_behind);
    assign check_hold = redirect_valid & (redirect_thread == check_thread);

    // FILL COMPLETION
    // The line is marked valid only if it lies in the window as it stands
    // after this edge. The entry of the thread picks the test, because its
    // own redirect and base advance decide which window that is.
    wire [27:0] complete_pc_line = line_view[28*complete_thread +: 28];
    wire [3:0]  complete_behind = behind_view[4*complete_thread +: 4];
    wire [3:0]  complete_slot_offset = complete_line[3:0] - complete_pc_line[3:0] + complete_behind;
    wire        complete_in_window = line_in_window(complete_line, complete_pc_line, complete_behind);
    wire        complete_at_base = (complete_slot_offset == 4'd0);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] complete_target_offset = complete_line - target_line;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        complete_in_target = (complete_target_offset[27:4] == 24'd0);
    wire        complete_in_kept = complete_in_window & ~(target_slide & complete_at_base);
    wire [15:0] complete_slot = 16'd1 << complete_line[3:0];

    // REQUEST ARBITER
    wire [THREADS-1:0] request_wanted;
    wire [THREADS-1:0] request_grant;
    wire               request_pick = request_room & (|request_wanted);

    round_robin #(
        .WIDTH (THREADS)
    ) u_request_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (request_wanted & {THREADS{request_room}}),
        .advance (request_pick),
        .grant   (request_grant)
    );

    reg [4:0] pick_number;
    reg [3:0] pick_ahead;
    integer   index;

    always @* begin
        pick_number = 5'd0;
        pick_ahead = 4'd0;
        for (index = 0; index < THREADS; index = index + 1) begin
            pick_number = pick_number | ({5{request_grant[index]}} & index[4:0]);
            pick_ahead = pick_ahead | ({4{request_grant[index]}} & ahead_view[5*index +: 4]);
        end
    end

    // REQUEST ADDRESS STAGE
    // The picked thread had no redirect or write-back on the edge of the
    // pick, so its PC still holds here.
    reg [3:0] request_ahead;

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= request_pick;
        end
    end

    always @(posedge clk) begin
        if (request_pick) begin
            request_thread <= pick_number;
            request_ahead <= pick_ahead;
        end
    end

    wire [27:0] request_pc_line = line_view[28*request_thread +: 28];

    assign request_line = request_pc_line + {24'd0, request_ahead};

    // THREAD ENTRIES
    genvar thread;
    genvar slot;

    generate
        for (thread = THREADS; thread < 32; thread = thread + 1) begin : gen_padding
            assign line_view[28*thread +: 28] = 28'd0;
            assign behind_view[4*thread +: 4] = 4'd0;
            assign ahead_view[5*thread +: 5] = 5'd0;
            assign valid_view[16*thread +: 16] = 16'd0;
        end

        for (thread = 0; thread < THREADS; thread = thread + 1) begin : gen_thread
            localparam [4:0] NUMBER = thread;

            reg [30:0] pc;
            reg [15:0] residue;
            reg        residue_valid;
            reg [2:0]  path;
            reg [3:0]  behind;             // lines of the window below the PC line
            reg [4:0]  ahead;              // requested lines from the PC line up
            reg [15:0] valid;
            reg [3:0]  outstanding;
            reg        waiting;
            reg        in_flight;
            reg        fence_pending;
            reg        start_pending;
            reg        enable_seen;
            reg        running;
            reg        eligible_flag;
            reg        next_flag;

            // WRITE-BACK OF THIS THREAD
            wire [3:0] wb_here;
            wire [3:0] slot_here;

            for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
                assign wb_here[slot] = wb_valid[slot] & (wb_thread[5*slot +: 5] == NUMBER);
                assign slot_here[slot] = slot_valid[slot] & (slot_mode[2*slot +: 2] != MODE_SECOND) & (slot_thread[5*slot +: 5] == NUMBER);
            end

            reg [2:0]  wb_path_here;
            reg [30:0] wb_pc_here;
            reg [15:0] wb_residue_here;
            reg        wb_residue_valid_here;
            reg        wb_wait_here;
            reg        wb_fence_here;
            reg        wb_advance_here;
            integer    source;

            always @* begin
                wb_path_here = 3'd0;
                wb_pc_here = 31'd0;
                wb_residue_here = 16'd0;
                wb_residue_valid_here = 1'b0;
                wb_wait_here = 1'b0;
                wb_fence_here = 1'b0;
                wb_advance_here = 1'b0;
                for (source = 0; source < 4; source = source + 1) begin
                    wb_path_here = wb_path_here | ({3{wb_here[source]}} & wb_path[3*source +: 3]);
                    wb_pc_here = wb_pc_here | ({31{wb_here[source]}} & wb_next_pc[31*source +: 31]);
                    wb_residue_here = wb_residue_here | ({16{wb_here[source]}} & wb_residue[16*source +: 16]);
                    wb_residue_valid_here = wb_residue_valid_here | (wb_here[source] & wb_residue_valid[source]);
                    wb_wait_here = wb_wait_here | (wb_here[source] & wb_wait[source]);
                    wb_fence_here = wb_fence_here | (wb_here[source] & wb_fence_i[source]);
                    wb_advance_here = wb_advance_here | (wb_here[source] & wb_line_advance[source]);
                end
            end

            // EVENTS
            // A redirect wins over a write-back on the same edge, and a
            // write-back of an older path is ignored.
            wire redirect_here = redirect_valid & (redirect_thread == NUMBER);
            wire redirect_apply = redirect_here & ~start_pending;
            wire wb_take = (|wb_here) & (wb_path_here == path) & ~redirect_here;
            wire selected = |slot_here;
            wire rising = thread_enable[thread] & ~enable_seen;
            wire falling = ~thread_enable[thread] & enable_seen;
            wire quiet = (outstanding == 4'd0);
            wire start = start_pending & thread_enable[thread] & ~in_flight & ~waiting & quiet;
            wire fence_end = fence_pending & ~waiting & quiet;
            wire window_clear = redirect_apply | start | fence_end;
            wire line_advance = wb_take & wb_advance_here;
            wire base_advance = line_advance & (behind >= 4'd7);
            wire picked = request_grant[thread];
            wire drop_here = drop_valid & (drop_thread == NUMBER);
            wire complete_here = complete_valid & (complete_thread == NUMBER);
            wire [15:0] fill_slot = complete_here ? complete_slot : 16'd0;
            wire        fill_in_window = complete_in_window & ~(base_advance & complete_at_base);
            wire [15:0] fill_set = (redirect_apply ? complete_in_target : fill_in_window) ? fill_slot : 16'd0;
            wire [15:0] fill_kept = complete_in_kept ? fill_slot : 16'd0;
            wire [3:0]  base_slot = pc[6:3] - behind;
            wire [15:0] base_bit = 16'd1 << base_slot;
            wire [15:0] valid_advanced = valid & ~(base_advance ? base_bit : 16'd0);
            wire [15:0] valid_slid = valid & ~(target_slide ? base_bit : 16'd0);

            // PC AND RESIDUE
            wire        pc_load = redirect_apply | start | wb_take;
            wire [30:0] pc_next = redirect_apply ? redirect_pc : (start ? start_pc[31*thread +: 31] : wb_pc_here);
            wire        entry_clock;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (pc_load),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                pc <= pc_next;
                residue <= wb_residue_here;
            end

            // CONTROL AND COUNT GATES
            // Each opens on every event that can write its registers, the
            // reset included. The pick moves only the request counts, and is
            // taken as a wanted request with room, ahead of the grant,
            // because a gate's clock pin arrives before its registers'.
            // in_flight follows every selection and the eligibility flag
            // follows fills a cycle late, so both stay on the free clock.
            wire control_write = rst | redirect_here | (|wb_here) | complete_here | start | fence_end |
                                 (thread_enable[thread] ^ enable_seen);
            wire count_write = rst | redirect_here | (|wb_here) | complete_here | start | fence_end |
                               drop_here | (request_wanted[thread] & request_room);
            wire control_clock;
            wire count_clock;

            clock_gate u_control_gate (
                .clk         (clk),
                .enable      (control_write),
                .test_enable (test_enable),
                .gated_clk   (control_clock)
            );

            clock_gate u_count_gate (
                .clk         (clk),
                .enable      (count_write),
                .test_enable (test_enable),
                .gated_clk   (count_clock)
            );

            // CONTROL
            wire waiting_next = redirect_here ? 1'b0 : (wb_take ? wb_wait_here : waiting);
            wire in_flight_next = redirect_here ? 1'b0 : (selected | (in_flight & ~wb_take));
            wire fence_next = (start | fence_end) ? 1'b0 : (fence_pending | (wb_take & wb_fence_here));
            wire running_next = (running & ~falling) | start;
            wire residue_valid_next = wb_take ? wb_residue_valid_here : (residue_valid & ~window_clear);

            always @(posedge control_clock) begin
                if (rst) begin
                    residue_valid <= 1'b0;
                    path <= 3'd0;
                    waiting <= 1'b0;
                    fence_pending <= 1'b0;
                    start_pending <= 1'b0;
                    enable_seen <= 1'b0;
                    running <= 1'b0;
                end else begin
                    residue_valid <= residue_valid_next;
                    path <= path + {2'd0, redirect_here};
                    waiting <= waiting_next;
                    fence_pending <= fence_next;
                    start_pending <= (start_pending | rising) & ~falling & ~start;
                    enable_seen <= thread_enable[thread];
                    running <= running_next;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    in_flight <= 1'b0;
                end else begin
                    in_flight <= in_flight_next;
                end
            end

            always @(posedge count_clock) begin
                if (rst) begin
                    outstanding <= 4'd0;
                end else begin
                    outstanding <= outstanding + {3'd0, picked} - {3'd0, drop_here} - {3'd0, complete_here};
                end
            end

            // WINDOW
            // The keep decision of a redirect arrives late, so the window
            // after a kept target is formed beside the window otherwise, and
            // the decision picks between them last. A moved target clears
            // the window like a start.
            reg [3:0]  behind_next;
            reg [4:0]  ahead_next;
            reg [15:0] valid_next;

            always @* begin
                if (window_clear) begin
                    behind_next = 4'd0;
                    ahead_next = 5'd0;
                    valid_next = fill_set;
                end else if (line_advance) begin
                    // A line that arrived for the window before it was
                    // requested can take the PC past the requested lines.
                    // The count then stays at zero, so the PC line is
                    // requested next.
                    behind_next = base_advance ? behind : behind + 4'd1;
                    ahead_next = (ahead == 5'd0) ? 5'd0 : ahead - 5'd1;
                    valid_next = valid_advanced | fill_set;
                end else begin
                    behind_next = behind;
                    ahead_next = ahead + {4'd0, picked};
                    valid_next = valid | fill_set;
                end
            end

            wire redirect_kept = redirect_apply & target_kept;

            always @(posedge control_clock) begin
                if (rst) begin
                    behind <= 4'd0;
                    valid <= 16'd0;
                end else if (redirect_kept & fence_end) begin
                    behind <= 4'd0;
                    valid <= fill_kept;
                end else if (redirect_kept) begin
                    behind <= kept_behind;
                    valid <= valid_slid | fill_kept;
                end else begin
                    behind <= behind_next;
                    valid <= valid_next;
                end
            end

            always @(posedge count_clock) begin
                if (rst) begin
                    ahead <= 5'd0;
                end else if (redirect_kept & fence_end) begin
                    ahead <= 5'd0;
                end else if (redirect_kept) begin
                    ahead <= kept_ahead;
                end else begin
                    ahead <= ahead_next;
                end
            end

            // ELIGIBILITY
            // Registered from the state after this edge. Lines completing on
            // the same edge count one cycle later.
            wire [4:0]  hit_word = wb_take ? wb_pc_here[6:2] : pc[6:2];
            wire        hit_residue_valid = wb_take ? wb_residue_valid_here : residue_valid;
            wire [1:0]  hit_residue = wb_take ? wb_residue_here[1:0] : residue[1:0];
            wire        plain_current = valid_advanced[hit_word[4:1]];
            wire        plain_next = next_word_check(hit_word, valid_advanced);

            // A read without a residue needs the line of the PC alone,
            // because an instruction at byte 14 may be 16 bits long. A read
            // with a residue needs only the next word, unless the residue is a
            // whole 16-bit instruction.
            wire        plain_hit = hit_residue_valid ? ((hit_residue != 2'b11) | plain_next) : plain_current;

            // Without a redirect, the window state after this edge depends
            // on none of the redirect terms, so they are left out of the
            // plain hit to keep the thread mux off its path. A FENCE.I that
            // ends on the edge of a redirect empties the window, so the
            // redirect's hit does not count then.
            wire        hit_next = (redirect_apply ? redirect_hit : (plain_hit & ~start)) & ~fence_end;

            always @(posedge clk) begin
                if (rst) begin
                    eligible_flag <= 1'b0;
                end else begin
                    eligible_flag <= running_next & ~waiting_next & ~fence_next & ~in_flight_next & hit_next;
                end
            end

            // Whether the line of the next word is buffered picks a double
            // read or a single one for an instruction at halfword 3.
            always @(posedge clk) begin
                next_flag <= redirect_apply ? redirect_next : plain_next;
            end

            // REQUEST
            // A thread with a redirect or write-back on this edge waits a
            // cycle, so that the address stage sees the PC of the pick.
            wire [4:0] window_lines = {1'b0, behind} + ahead;

            assign request_wanted[thread] = running & ~fence_pending & (ahead <= 5'd8) & (window_lines < 5'd16) & (outstanding < 4'd15) & ~redirect_here & ~(|wb_here);

            // VIEWS AND OUTPUTS
            assign line_view[28*thread +: 28] = pc[30:3];
            assign behind_view[4*thread +: 4] = behind;
            assign ahead_view[5*thread +: 5] = ahead;
            assign valid_view[16*thread +: 16] = valid;

            assign eligible[thread] = eligible_flag;
            assign next_buffered[thread] = next_flag;
            assign thread_pc[31*thread +: 31] = pc;
            assign thread_path[3*thread +: 3] = path;
            assign thread_residue[16*thread +: 16] = residue;
            assign thread_residue_valid[thread] = residue_valid;
            assign thread_running[thread] = running;
        end
    endgenerate

endmodule
