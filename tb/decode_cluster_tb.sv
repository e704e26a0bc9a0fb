`timescale 1ns/1ps

module decode_cluster_tb;
  import decode_model::*;
  import bench_code::*;

  localparam int HISTORY = 64;
  localparam int DISABLE_MARGIN = 16;
  localparam int RESET_CYCLES = 12;
  localparam int NEVER = 32'h3fff_ffff;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int TARGET_PROGRAM = 0;
  localparam int TARGET_LIST = 1;
  localparam int TARGET_SEQUENTIAL = 2;
  localparam int TARGET_RANDOM_START = 3;

  // CLOCKS
  // reg_clk toggles on every core_clk rising edge, so its rising edges
  // coincide with every second rising edge of core_clk.
  real  period_ns;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        reg_clk = ~reg_clk;
      end
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  wire  [10:0]  scan_out;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [4:0]   fill_thread = '0;
  logic [27:0]  fill_addr = '0;
  logic [127:0] fill_data = '0;
  wire          fill_req_valid;
  logic         fill_req_ready = 1'b0;
  wire  [4:0]   fill_req_thread;
  wire  [27:0]  fill_req_addr;
  wire  [3:0]   issue_valid;
  wire  [399:0] issue_op;
  logic [31:0]  stall_mask = '0;
  logic         redirect_valid = 1'b0;
  logic [4:0]   redirect_thread = '0;
  logic [30:0]  redirect_pc = '0;
  logic [2:0]   credit_return = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  decode_cluster dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_thread     (fill_thread),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_thread (fill_req_thread),
    .fill_req_addr   (fill_req_addr),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .stall_mask      (stall_mask),
    .redirect_valid  (redirect_valid),
    .redirect_thread (redirect_thread),
    .redirect_pc     (redirect_pc),
    .credit_return   (credit_return),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // RUN STATE
  string        test_name;
  int           trace_thread = -1;
  bit           trace_axi;
  int           max_cycles;
  int           cycle;                  // core cycle now on the pins
  int           reg_cycle;              // register cycle now on the pins
  bit           checks_on;
  event         cycle_done;
  event         reg_cycle_done;
  code_image    image;
  thread_stream stream [THREADS];

  // CORE DOMAIN RESET
  bit core_reset_level = 1'b0;
  bit core_quiet = 1'b1;                // execution cluster and fabric held in reset
  int core_low_cycle = 0;
  int core_high_cycle = -100;
  int core_resets = 0;
  int core_lag = 2;                     // edges from the pin to the core logic: 2, or 0 in test mode

  // EXECUTION CLUSTER
  typedef struct {
    int        due;
    int        thread;
    bit [30:0] target;
    bit        held;
  } owed_t;

  typedef struct {
    int        cycle;
    int        thread;
    bit [30:0] target;
    bit        counted;                 // false for a redirect sent while the core is in reset
  } trap_t;

  // What is left of a path after its redirect: the operation on the pins in
  // the redirect's own cycle and at most one selected before it.
  typedef struct {
    bit         valid;
    int         cycle;
    bit         waiting;
    bit [30:0]  pc;
    bit         fresh;
    int         count;
    int         drop_from;              // cycles in which the path can have had a dropped selection
    int         drop_to;
  } kill_t;

  owed_t      owed_queue[$];
  trap_t      trap_queue[$];
  kill_t      kills [THREADS][8];
  int         credit_due[$];
  int         credit_delay_min = 2;
  int         credit_delay_max = 2;
  bit         credit_hold;
  int         credit_release;           // credits to return now while held
  int         credit_keep;              // credits the execution cluster keeps; only the others come back
  int         redirect_delay_min = 2;
  int         redirect_delay_max = 2;
  int         fence_redirect_delay;     // overrides the delay for FENCE.I when not 0
  int         branch_taken_percent = 50;
  bit [31:0]  hold_owed;
  int         target_mode [THREADS];
  bit [30:0]  target_list [THREADS][$];
  bit [30:0]  region_start [THREADS];
  bit [30:0]  region_end [THREADS];
  bit [30:0]  region_starts [THREADS][$];
  bit [31:0]  start_address [THREADS];

  int         issued_total;
  int         returned_total;
  int         returned_history [HISTORY];
  logic [31:0] stall_history [HISTORY];
  logic [31:0] stall_level;
  int         last_redirect_cycle [THREADS];
  bit         measuring [THREADS];
  bit         exact_latency [THREADS];
  bit         exact_gap [THREADS];
  int         worst_latency;
  int         latency_count;
  int         latency_contended;        // first operations after a redirect that met a fill of their bank
  bit         latency_measured [bit [30:0]];
  int         last_live_cycle [THREADS];
  bit         last_live_straddle [THREADS];
  bit         last_live_fresh [THREADS];
  int         disable_deadline [THREADS];
  bit         start_unconfirmed [THREADS];
  int         idle_cycles [THREADS];
  bit         liveness_off;
  int         live_ops [THREADS];
  int         ops_of [THREADS];         // operations issued, live or dead
  int         live_total;
  int         dead_total;
  int         stale_writebacks;         // dead operations written back two paths late
  int         redirects_sent;
  int         traps_sent;
  int         stall_since [THREADS];
  int         ops_after_stall [THREADS];
  int         ops_after_stall_seen;
  int         window_from = -1;
  int         window_to = -1;
  int         window_ops;
  int         class_seen [16];
  int         illegal_seen;
  int         compressed_seen;
  bit         fence_blocked [THREADS];
  int         fence_cycle [THREADS];
  int         fence_redirect_cycle [THREADS];  // redirect that let the thread's last FENCE.I end
  bit         fence_rewrite [THREADS];
  int         fences_done;
  int         fences_of [THREADS];
  int         fences_passed [THREADS];  // live operations that directly follow a FENCE.I
  bit         after_fence [THREADS];
  bit         probe_armed;
  int         probe_cycles[$];          // selection cycle of each operation while armed
  int         probe_late_cycles[$];     // the same, or a cycle later after a dropped selection

  // FABRIC
  typedef struct {
    int         thread;
    bit [27:0]  line;
    bit [127:0] data;
    int         due;
    bit         held;
  } fill_t;

  fill_t      fill_pending[$];
  bit         offering;
  fill_t      offer;
  int         fill_delay_min = 4;
  int         fill_delay_max = 12;
  int         fill_gap_percent = 0;
  int         fill_req_ready_percent = 100;
  bit         fill_req_answer;          // ready only after a cycle with fill_req_valid high
  int         outstanding_req [THREADS];
  int         requests_total;
  int         lines_total;
  int         back_to_back_requests;
  int         last_request_cycle = -10;
  bit [27:0]  previous_line [THREADS];
  bit         have_previous [THREADS];
  bit         loop_locked [THREADS];
  bit         loop_requested [bit [32:0]];
  int         redirects_of [THREADS];
  int         slow_line_delay [bit [32:0]];
  bit         hold_line [bit [32:0]];
  bit         fill_hold_all;            // every line requested is held until released
  int         line_written [bit [32:0]];  // cycle of the last fill of each line
  int         line_requested [bit [32:0]];  // cycle of the last request of each line
  logic       previous_req_valid;
  logic       previous_req_ready;
  logic [4:0] previous_req_thread;
  logic [27:0] previous_req_addr;
  int         offer_start_cycle;
  int         fence_held_requests;      // offered after a FENCE.I reached the pins, formed before its decode
  int         kept_soon;                // kept traps within 16 cycles of the thread's previous redirect

  function automatic bit [32:0] line_key(int thread, bit [27:0] line);
    return {5'(thread), line};
  endfunction

  // REGISTER DOMAIN RESET
  bit reg_reset_level = 1'b0;
  bit reg_quiet = 1'b1;
  int reg_low_cycle = 0;
  int reg_high_cycle = -100;

  // AXI4-LITE MASTER
  typedef struct {
    bit [11:0] addr;
    int        delay;
  } address_item_t;

  typedef struct {
    bit [31:0] data;
    bit [3:0]  strb;
    int        delay;
  } data_item_t;

  typedef struct {
    bit [31:0] data;
    bit [1:0]  resp;
  } read_result_t;

  typedef struct {
    bit [11:0] addr;
    int        edge_index;
    bit [1:0]  resp;
    bit        check_data;
    bit [31:0] value;
    int        other_count;
    bit [31:0] other [8];
  } read_expect_t;

  // A write to a register that a read may or may not see: the value before
  // it, and its place in the order of writes.
  typedef struct {
    int        index;
    int        number;
    bit [31:0] old_value;
  } write_record_t;

  address_item_t aw_queue[$];
  data_item_t    w_queue[$];
  address_item_t ar_queue[$];
  bit            aw_active, w_active, ar_active;
  bit            aw_taken, w_taken, ar_taken;
  int            bready_percent = 100;
  int            rready_percent = 100;
  bit [1:0]      b_results[$];
  read_result_t  r_results[$];
  bit [1:0]      b_expected[$];
  read_expect_t  r_expected[$];
  bit [11:0]     aw_arrived[$];
  data_item_t    w_arrived[$];
  int            aw_edge, w_edge, ar_edge;
  bit [31:0]     shadow_enable;
  bit [31:0]     shadow_start [THREADS];
  write_record_t unanswered_writes[$];
  int            writes_arrived;          // write pairs complete, in order
  int            writes_answered;         // write responses raised on the pins
  logic          previous_bvalid, previous_bready, previous_rvalid, previous_rready;
  logic [1:0]    previous_bresp, previous_rresp;
  logic [31:0]   previous_rdata;
  int            axi_writes, axi_reads;

  // REGISTER MAP
  function automatic int register_index(bit [11:0] addr);
    if (addr[11:2] == 10'h000) return 0;
    if (addr[11:2] == 10'h001) return 1;
    if (addr[11:2] == 10'h002) return 2;
    if (addr[11:7] == 5'b00001) return 3 + int'(addr[6:2]);
    return -1;
  endfunction

  function automatic bit [31:0] shadow_value(int index);
    return index == 0 ? shadow_enable : shadow_start[index - 3];
  endfunction

  function automatic void fail(string message);
    $display("cycle %0d, test %s: MISMATCH %s", cycle, test_name, message);
    if (trace_thread >= 0) begin
      $display("  fabric: %0d lines pending, offering %0d (t%0d %07h), outstanding for t%0d: %0d",
               fill_pending.size(), offering, offer.thread, offer.line, trace_thread, outstanding_req[trace_thread]);
      foreach (fill_pending[i]) begin
        if (fill_pending[i].thread == trace_thread) $display("  pending t%0d %07h due %0d held %0d", fill_pending[i].thread, fill_pending[i].line, fill_pending[i].due, fill_pending[i].held);
      end
    end
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic string compare_ops(operation_t got, operation_t expected);
    string text;
    text = $sformatf("\n  expected %s\n  got      %s", describe(expected), describe(got));
    return text;
  endfunction

  // CORE DRIVER
  // Every core input changes on the falling edge, half a cycle before the
  // rising edge that samples it. The AXI driver runs from here too, after
  // the core driver, because both draw from one generator and simulators
  // order two processes on one edge differently.
  always @(negedge core_clk) begin
    drive_core();
    if (!reg_clk) begin
      drive_axi();
    end
  end

  function automatic void flush_core_side();
    owed_queue.delete();
    trap_queue = trap_queue.find(item) with (item.cycle > cycle);
    credit_due.delete();
    fill_pending.delete();
    offering = 1'b0;
  endfunction

  function automatic void send_redirect(int thread, bit [30:0] target, bit counted);
    thread_stream s;
    redirect_valid = 1'b1;
    redirect_thread = 5'(thread);
    redirect_pc = target;
    if (!counted) begin
      return;
    end
    s = stream[thread];
    if (thread == trace_thread) $display("cycle %0d: redirect t%0d to %08h, path %0d to %0d", cycle, thread, {target, 1'b0}, s.path, s.path + 3'd1);
    kills[thread][s.path].valid = 1'b1;
    kills[thread][s.path].cycle = cycle;
    kills[thread][s.path].waiting = s.waiting;
    kills[thread][s.path].pc = s.pc;
    kills[thread][s.path].fresh = s.fresh;
    kills[thread][s.path].count = 0;
    kills[thread][s.path].drop_from = drop_current[thread].valid ? drop_current[thread].from : NEVER;
    kills[thread][s.path].drop_to = drop_current[thread].valid && drop_current[thread].to < cycle ? drop_current[thread].to : cycle;
    if (!s.start_pending) drop_finish(thread, cycle);
    s.redirect(target);
    if (!s.start_pending) drop_begin(thread, cycle + 2, 1'b1);
    last_redirect_cycle[thread] = cycle;
    measuring[thread] = 1'b1;
    window_event(thread, EVENT_REDIRECT, cycle + 2, cycle + 2, target[30:3], cycle + 2);
    redirect_cycles[thread].push_back(cycle);
    redirects_of[thread]++;
    if (fence_blocked[thread]) fence_redirect_cycle[thread] = cycle;
    fence_blocked[thread] = 1'b0;
    redirects_sent++;
  endfunction

  function automatic void drive_core();
    int        picked;
    int        count;
    int        candidates[$];

    // Reset pin
    if (core_rst_n !== core_reset_level) begin
      core_rst_n = core_reset_level;
      if (!core_reset_level) begin
        core_low_cycle = cycle;
        core_quiet = 1'b1;
        flush_core_side();
      end else begin
        core_high_cycle = cycle;
      end
    end

    // Return bus
    stall_mask = stall_level;
    redirect_valid = 1'b0;
    redirect_thread = 5'(random32());
    redirect_pc = 31'(random32());
    picked = -1;
    foreach (trap_queue[i]) begin
      if (trap_queue[i].cycle == cycle) begin
        picked = i;
      end
    end
    if (picked >= 0) begin
      send_redirect(trap_queue[picked].thread, trap_queue[picked].target, trap_queue[picked].counted && !core_quiet);
      if (trap_queue[picked].counted) begin
        traps_sent++;
      end
      trap_queue.delete(picked);
    end else if (!core_quiet) begin
      foreach (owed_queue[i]) begin
        if (!owed_queue[i].held && owed_queue[i].due <= cycle &&
            (picked < 0 || owed_queue[i].due < owed_queue[picked].due)) begin
          picked = i;
        end
      end
      if (picked >= 0) begin
        send_redirect(owed_queue[picked].thread, owed_queue[picked].target, 1'b1);
        owed_queue.delete(picked);
      end
    end

    count = 0;
    if (!core_quiet) begin
      if (credit_hold) begin
        while (count < 4 && credit_release > 0 && credit_due.size() > 0) begin
          void'(credit_due.pop_front());
          credit_release--;
          count++;
        end
      end else begin
        while (count < 4 && credit_due.size() > credit_keep && credit_due[credit_keep] <= cycle) begin
          credit_due.delete(credit_keep);
          count++;
        end
      end
    end
    credit_return = 3'(count);
    returned_total += count;
    returned_history[cycle % HISTORY] = returned_total;

    // Fabric
    if (core_quiet) begin
      fill_req_ready = 1'b0;
      offering = 1'b0;
    end else begin
      fill_req_ready = chance(fill_req_ready_percent) && (previous_req_valid || !fill_req_answer);
      // Out of order, but only among the four lines due longest, so none starves.
      if (!offering && !chance(fill_gap_percent)) begin
        foreach (fill_pending[i]) begin
          if (!fill_pending[i].held && fill_pending[i].due <= cycle) begin
            candidates.push_back(i);
          end
        end
        candidates.sort() with ({fill_pending[item].due, item});
        if (candidates.size() > 0) begin
          picked = candidates[random_below(candidates.size() < 4 ? candidates.size() : 4)];
          offer = fill_pending[picked];
          fill_pending.delete(picked);
          offering = 1'b1;
        end
      end
    end
    fill_valid = offering;
    if (offering) begin
      fill_thread = 5'(offer.thread);
      fill_addr = offer.line;
      fill_data = offer.data;
    end else begin
      fill_thread = 5'(random32());
      fill_addr = 28'(random32());
      for (int i = 0; i < 4; i++) begin
        fill_data[32*i +: 32] = random32();
      end
    end
  endfunction

  // EXECUTION CLUSTER CHOICES
  function automatic int random_delay(int low, int high);
    return random_range(low, high);
  endfunction

  function automatic bit [30:0] random_region_start(int thread);
    if (region_starts[thread].size() == 0) begin
      return region_start[thread];
    end
    return region_starts[thread][random_below(region_starts[thread].size())];
  endfunction

  function automatic bit [30:0] exec_target(int thread, operation_t op);
    bit [30:0] next;
    next = op.pc + (op.rvc ? 31'd1 : 31'd2);
    case (target_mode[thread])
      TARGET_LIST: begin
        if (target_list[thread].size() > 0) begin
          return target_list[thread].pop_front();
        end
        return random_region_start(thread);
      end
      TARGET_SEQUENTIAL: begin
        if (next >= region_end[thread]) begin
          return region_start[thread];
        end
        return next;
      end
      TARGET_RANDOM_START: return random_region_start(thread);
      default: begin
        if (op.illegal) begin
          return random_region_start(thread);
        end
        case (op.op_class)
          CLASS_BRANCH: return chance(branch_taken_percent) ? op.pc + op.imm[31:1] : next;
          CLASS_JAL:    return op.pc + op.imm[31:1];
          CLASS_FENCEI: return next;
          default:      return random_region_start(thread);
        endcase
      end
    endcase
  endfunction

  // FENCE.I REWRITE
  // A thread marked for it gets new code in its whole region when its
  // FENCE.I is taken; the fence itself and the code before it stay.
  function automatic void rewrite_after_fence(int thread, operation_t op);
    bit [31:0] from;
    bit [31:0] to;
    from = {op.pc, 1'b0} + 4;
    to = {region_end[thread], 1'b0};
    write_straight(image, from, int'(to - from) - 4, 50);
    image.write_word(to - 4, encode_jump(to - 4, {region_start[thread], 1'b0}, 5'd0));
  endfunction

  // MONITORS
  // One process samples both domains, core first, because the order of two
  // processes on one edge differs between simulators and both touch the
  // thread models. A rising reg_clk edge falls on every second core edge,
  // starting with the first.
  bit reg_phase;

  always @(posedge core_clk) begin
    sample_core();
    reg_phase = !reg_phase;
    if (reg_phase) begin
      sample_axi();
      reg_cycle++;
    end
    cycle++;
    -> cycle_done;
    if (reg_phase) begin
      -> reg_cycle_done;
    end
  end

  // CORE MONITOR

  function automatic void reset_core_model();
    for (int t = 0; t < THREADS; t++) begin
      stream[t].start_pc = shadow_start[t][31:1];
      stream[t].core_reset();
      for (int p = 0; p < 8; p++) begin
        kills[t][p].valid = 1'b0;
      end
      measuring[t] = 1'b0;
      last_redirect_cycle[t] = -100;
      last_live_cycle[t] = -100;
      outstanding_req[t] = 0;
      have_previous[t] = 1'b0;
      fence_blocked[t] = 1'b0;
      fence_redirect_cycle[t] = -100;
      after_fence[t] = 1'b0;
      idle_cycles[t] = 0;
      start_unconfirmed[t] = 1'b1;
      window_reset(t, stream[t].enabled);
      last_selection[t].live = 1'b0;
      redirect_cycles[t].delete();
      fence_unsettled[t] = 1'b0;
      drop_current[t].valid = 1'b0;
      if (stream[t].enabled) drop_begin(t, cycle, 1'b0);
    end
    for (int b = 0; b < 8; b++) begin
      selections[b].delete();
      drop_history[b].delete();
      bank_turn[b] = 3;
      bank_turns[b] = 4'b1000;
      bank_last_early[b] = -NEVER;
      bank_last_cycle[b] = -NEVER;
    end
    grant_cycles.delete();
    order_starts = 8'h01;
    order_cycle = cycle;
    taken_lines.delete();
    issued_total = 0;
    returned_total = 0;
    for (int i = 0; i < HISTORY; i++) begin
      returned_history[i] = 0;
    end
    credit_due.delete();
    owed_queue.delete();
    fill_pending.delete();
    offering = 1'b0;
    previous_req_valid = 1'b0;
  endfunction

  function automatic void check_known();
    if ($isunknown({fill_ready, fill_req_valid, issue_valid})) begin
      fail($sformatf("unknown control output: fill_ready %b fill_req_valid %b issue_valid %b",
                     fill_ready, fill_req_valid, issue_valid));
    end
    if (fill_req_valid && $isunknown({fill_req_thread, fill_req_addr})) begin
      fail("unknown fill request payload");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (issue_valid[lane] && $isunknown(issue_op[100*lane +: 100])) begin
        fail($sformatf("unknown operation on lane %0d", lane));
      end
    end
  endfunction

  // WINDOW MODEL
  // Each thread's window is kept as its base, its PC line and the next line
  // to request. A request on the pins was formed from the window of some
  // earlier cycle, which the pins do not show when requests wait behind
  // fill_req_ready. Each thread therefore keeps the events since its last
  // request, and a request is matched against the window after each of them
  // in turn. Every window that matches is kept, and the next request must
  // match one of them.
  localparam int WINDOW_RUNNING = 0;
  localparam int WINDOW_FENCE = 1;
  localparam int WINDOW_START = 2;
  localparam int WINDOW_OFF = 3;

  localparam int EVENT_ADVANCE = 0;
  localparam int EVENT_REDIRECT = 1;
  localparam int EVENT_FENCE = 2;
  localparam int EVENT_FALL = 3;
  localparam int EVENT_RISE = 4;

  localparam int WINDOW_LOG_LIMIT = 4096;

  typedef struct {
    bit [27:0] base;
    bit [27:0] pc_line;
    bit [27:0] next;
    int        state;
    bit        redirected;              // the FENCE.I's redirect has arrived
    bit [27:0] start_line;
  } window_t;

  typedef struct {
    int        kind;
    int        early;                   // first cycle whose window can hold it
    int        late;                    // first cycle whose window holds it
    int        cycle;                   // cycle on the pins
    int        due;                     // cycle from whose end it is in the log
    bit [27:0] line;
  } window_event_t;

  typedef struct {
    window_t window;
    int      position;                  // next event of the log
    int      formed;                    // earliest window cycle of the next request
  } window_anchor_t;

  typedef struct {
    window_t window;
    bit      restarted;
    int      early;
  } window_path_t;

  window_event_t  window_log [THREADS][$];
  window_event_t  window_pending [THREADS][$];
  window_anchor_t window_anchors [THREADS][$];
  int             last_line_cycle [THREADS];

  function automatic bit window_same(window_t a, window_t b);
    return a.base == b.base && a.pc_line == b.pc_line && a.next == b.next && a.state == b.state &&
           a.redirected == b.redirected && a.start_line == b.start_line;
  endfunction

  function automatic bit window_formable(window_t w);
    return w.state == WINDOW_RUNNING && w.next <= w.pc_line + 28'd8 && w.next - w.base <= 28'd15;
  endfunction

  function automatic bit window_can_restart(window_t w);
    return (w.state == WINDOW_FENCE && w.redirected) || w.state == WINDOW_START;
  endfunction

  function automatic window_t window_restart(window_t w, bit [27:0] line);
    w.base = line;
    w.pc_line = line;
    w.next = line;
    w.state = WINDOW_RUNNING;
    w.redirected = 1'b0;
    return w;
  endfunction

  function automatic bit window_keeps(window_t w, bit [27:0] line);
    return w.state != WINDOW_START && line >= w.base && line < w.next;
  endfunction

  function automatic window_t window_apply(window_t w, window_event_t e);
    case (e.kind)
      EVENT_ADVANCE: begin
        if (w.state != WINDOW_RUNNING) return w;
        if (w.pc_line - w.base >= 28'd7) w.base++;
        w.pc_line++;
        if (w.next < w.pc_line) w.next = w.pc_line;
      end
      EVENT_REDIRECT: begin
        if (w.state == WINDOW_START || w.state == WINDOW_OFF) return w;
        if (w.state == WINDOW_FENCE) w.redirected = 1'b1;
        if (window_keeps(w, e.line)) begin
          if (e.line - w.base == 28'd15) w.base++;
          w.pc_line = e.line;
        end else begin
          w.base = e.line;
          w.pc_line = e.line;
          w.next = e.line;
        end
      end
      EVENT_FENCE: begin
        if (w.state == WINDOW_RUNNING) begin
          w.state = WINDOW_FENCE;
          w.redirected = 1'b0;
        end
      end
      EVENT_FALL: w.state = WINDOW_OFF;
      EVENT_RISE: begin
        w.state = WINDOW_START;
        w.start_line = e.line;
      end
      default: ;
    endcase
    return w;
  endfunction

  function automatic void window_reset(int t, bit enabled);
    window_anchor_t anchor;
    anchor.window.state = enabled ? WINDOW_START : WINDOW_OFF;
    anchor.window.start_line = shadow_start[t][31:4];
    anchor.window.redirected = 1'b0;
    anchor.window.base = 28'h0;
    anchor.window.pc_line = 28'h0;
    anchor.window.next = 28'h0;
    anchor.position = 0;
    anchor.formed = cycle;
    window_log[t].delete();
    window_pending[t].delete();
    window_anchors[t].delete();
    window_anchors[t].push_back(anchor);
    last_line_cycle[t] = -100;
  endfunction

  // Events enter the log in the order in which they reach the window, which
  // is not always the order in which the pins show them: an operation on
  // the pins in the cycle after a redirect was written back before it, and
  // a falling enable reaches the window up to DISABLE_MARGIN cycles late.
  // Each event therefore waits until the end of its due cycle.
  function automatic void window_event(int t, int kind, int early, int late, bit [27:0] line, int due);
    window_event_t e;
    int            place;
    e.kind = kind;
    e.early = early;
    e.late = late;
    e.cycle = cycle;
    e.due = due;
    e.line = line;
    if (kind == EVENT_RISE) begin
      foreach (window_pending[t][i]) window_pending[t][i].due = due;
    end
    place = window_pending[t].size();
    while (place > 0 && window_pending[t][place - 1].due > due) place--;
    window_pending[t].insert(place, e);
  endfunction

  function automatic void window_flush(int now);
    for (int t = 0; t < THREADS; t++) begin
      if (window_pending[t].size() > 0 && window_pending[t][0].due <= now) begin
        while (window_pending[t].size() > 0 && window_pending[t][0].due <= now) begin
          window_log[t].push_back(window_pending[t].pop_front());
        end
        window_settle(t);
      end
    end
  endfunction

  // Anchors move on through events before which no request can be formed,
  // and events that every anchor has passed are dropped. A log that grows
  // past its limit is taken to have had no request formed at its start.
  function automatic void window_settle(int t);
    int first;
    foreach (window_anchors[t][i]) begin
      while (window_anchors[t][i].position < window_log[t].size() &&
             ((!window_formable(window_anchors[t][i].window) && !window_can_restart(window_anchors[t][i].window)) ||
              window_log[t].size() - window_anchors[t][i].position > WINDOW_LOG_LIMIT)) begin
        window_anchors[t][i].window = window_apply(window_anchors[t][i].window, window_log[t][window_anchors[t][i].position]);
        if (window_log[t][window_anchors[t][i].position].early > window_anchors[t][i].formed) begin
          window_anchors[t][i].formed = window_log[t][window_anchors[t][i].position].early;
        end
        window_anchors[t][i].position++;
      end
    end
    first = window_log[t].size();
    foreach (window_anchors[t][i]) begin
      if (window_anchors[t][i].position < first) first = window_anchors[t][i].position;
    end
    repeat (first) void'(window_log[t].pop_front());
    foreach (window_anchors[t][i]) window_anchors[t][i].position -= first;
  endfunction

  // True when every window the thread can have now keeps a redirect to the
  // line: the line lies in the requested part of the window.
  function automatic bit window_surely_keeps(int t, bit [27:0] line);
    window_t window;
    foreach (window_anchors[t][i]) begin
      window = window_anchors[t][i].window;
      for (int p = window_anchors[t][i].position; p < window_log[t].size(); p++) begin
        window = window_apply(window, window_log[t][p]);
      end
      if (window.state != WINDOW_RUNNING || !window_keeps(window, line)) return 1'b0;
    end
    return window_anchors[t].size() > 0;
  endfunction

  function automatic void note_line(ref bit [27:0] lines[$], input bit [27:0] line);
    foreach (lines[i]) begin
      if (lines[i] == line) return;
    end
    if (lines.size() < 4) lines.push_back(line);
  endfunction

  // A request of line L offered in cycle m. It was formed from the window of
  // a cycle before m, after the window of the thread's previous request.
  // After a FENCE.I or a start, the restarted window can form a request only
  // once every line requested before has been written or dropped, which is
  // at the earliest at the end of the second cycle after the line was taken.
  function automatic void window_request(int t, bit [27:0] line, int now);
    window_anchor_t matched[$];
    window_anchor_t anchor;
    window_t        window;
    window_path_t   paths[$];
    window_path_t   path;
    int             latest[$];
    int             quiet;
    int             early;
    bit [27:0]      expected[$];
    string          reason;
    string          text;

    // Latest window cycle before each event of the log
    latest = {};
    for (int p = 0; p <= window_log[t].size(); p++) latest.push_back(now - 1);
    for (int p = window_log[t].size() - 1; p >= 0; p--) begin
      latest[p] = latest[p + 1];
      if (window_log[t][p].late - 1 < latest[p]) latest[p] = window_log[t][p].late - 1;
    end
    quiet = outstanding_req[t] > 0 ? now : last_line_cycle[t] + 3;
    reason = "";

    foreach (window_anchors[t][a]) begin
      paths.delete();
      path.window = window_anchors[t][a].window;
      path.restarted = 1'b0;
      path.early = window_anchors[t][a].formed;
      paths.push_back(path);
      for (int p = window_anchors[t][a].position; ; p++) begin
        // Restarts of a FENCE.I or a start can fall between any two events
        for (int k = paths.size() - 1; k >= 0; k--) begin
          if (window_can_restart(paths[k].window)) begin
            path.window = window_restart(paths[k].window,
                                         paths[k].window.state == WINDOW_START ? paths[k].window.start_line : paths[k].window.pc_line);
            path.restarted = 1'b1;
            path.early = paths[k].early;
            paths.push_back(path);
          end
        end

        foreach (paths[k]) begin
          early = paths[k].early;
          if (paths[k].window.next != line || early > latest[p]) begin
            if (window_formable(paths[k].window) && early <= latest[p]) note_line(expected, paths[k].window.next);
            continue;
          end
          if (paths[k].window.state == WINDOW_FENCE) begin
            reason = $sformatf("after its FENCE.I was decoded (on the pins in cycle %0d) and before the FENCE.I ended", fence_cycle[t]);
            continue;
          end
          if (paths[k].window.state != WINDOW_RUNNING) begin
            if (reason == "") reason = "while it was disabled or had a start pending";
            continue;
          end
          if (paths[k].window.next > paths[k].window.pc_line + 28'd8) begin
            if (reason == "") reason = $sformatf("more than 8 lines ahead of its PC line %07h", paths[k].window.pc_line);
            continue;
          end
          if (paths[k].window.next - paths[k].window.base > 28'd15) begin
            if (reason == "") reason = $sformatf("outside its window of 16 lines from line %07h", paths[k].window.base);
            continue;
          end
          if (paths[k].restarted) begin
            if (quiet > early) early = quiet;
            if (early > latest[p]) begin
              if (outstanding_req[t] > 0) begin
                reason = $sformatf("of its restarted window while %0d of the lines that it requested before were neither written nor dropped",
                                   outstanding_req[t]);
              end else begin
                reason = $sformatf("of its restarted window before the last line that it requested before, taken in cycle %0d, could be written or dropped",
                                   last_line_cycle[t]);
              end
              continue;
            end
          end
          anchor.window = paths[k].window;
          anchor.window.next++;
          anchor.position = p;
          anchor.formed = early + 1;
          matched.push_back(anchor);
        end

        if (p == window_log[t].size() || window_log[t][p].early > now - 1) break;
        foreach (paths[k]) begin
          if (window_log[t][p].kind == EVENT_REDIRECT && window_log[t][p].line == line && paths[k].window.state == WINDOW_RUNNING &&
              window_keeps(paths[k].window, line) && reason == "") begin
            reason = $sformatf("which is the target of its redirect of cycle %0d, and that redirect kept the window (lines %07h to %07h requested)",
                               window_log[t][p].cycle, paths[k].window.base, paths[k].window.next - 28'd1);
          end
          paths[k].window = window_apply(paths[k].window, window_log[t][p]);
          if (window_log[t][p].early > paths[k].early) paths[k].early = window_log[t][p].early;
        end
        for (int k = paths.size() - 1; k > 0; k--) begin
          for (int j = 0; j < k; j++) begin
            if (window_same(paths[j].window, paths[k].window) && paths[j].restarted == paths[k].restarted) begin
              if (paths[k].early < paths[j].early) paths[j].early = paths[k].early;
              paths.delete(k);
              break;
            end
          end
        end
      end
    end

    if (matched.size() == 0) begin
      if (t == trace_thread) begin
        foreach (window_anchors[t][a]) $display("  anchor base %07h pc %07h next %07h state %0d at %0d formed %0d", window_anchors[t][a].window.base,
                                                window_anchors[t][a].window.pc_line, window_anchors[t][a].window.next, window_anchors[t][a].window.state,
                                                window_anchors[t][a].position, window_anchors[t][a].formed);
        foreach (window_log[t][p]) $display("  event %0d kind %0d early %0d late %0d line %07h", p, window_log[t][p].kind, window_log[t][p].early,
                                            window_log[t][p].late, window_log[t][p].line);
      end
      if (reason == "") begin
        text = "";
        foreach (expected[i]) begin
          if (i > 0) text = {text, " or "};
          text = {text, $sformatf("%07h", expected[i])};
        end
        reason = "where its window allows no request";
        if (expected.size() > 0) reason = {"where its window allows only line ", text};
      end
      fail($sformatf("thread %0d requested line %07h %s", t, line, reason));
      return;
    end

    // An anchor is dropped when an earlier one leads to its window at its
    // event, no later, since the earlier one allows every request it does.
    matched.sort() with (item.position);
    for (int k = matched.size() - 1; k > 0; k--) begin
      for (int j = 0; j < k; j++) begin
        window = matched[j].window;
        for (int p = matched[j].position; p < matched[k].position; p++) window = window_apply(window, window_log[t][p]);
        if (window_same(window, matched[k].window) && matched[j].formed <= matched[k].formed) begin
          matched.delete(k);
          break;
        end
      end
    end
    window_anchors[t] = matched;
    window_settle(t);
  endfunction

  // DROPPED SELECTIONS
  // A 32-bit instruction at byte 14 of a line, read without a residue, gives
  // no operation when it is selected before the next line is buffered, and
  // is read once when its thread is selected again. The pins show neither
  // that selection nor which read the operation had, so each thread keeps
  // the span of cycles in which it can have had one. The span runs from the
  // redirect or start that leads to the instruction until the thread leaves
  // it, issues it, or surely has the next line. A copy of that line taken in
  // cycle c after the redirect is buffered by the end of c+5, a cycle later
  // for each redirect around it, and selection sees it a cycle after that.
  // Lines taken during a start or an unfinished FENCE.I do not count,
  // because the restart that follows empties the window.
  typedef struct {
    bit        valid;
    int        thread;
    int        from;                    // first cycle of a possible dropped selection
    int        to;                      // last one, NEVER while open
    bit        by_line;                 // a line of the next address can end the span
    bit        kept_open;               // the redirect's keep decision is still to be judged
    bit [27:0] next_line;
    int        taken;                   // cycle that line was taken, or -1
    int        deadline;                // last selection that can miss it
  } drop_span_t;

  drop_span_t drop_current [THREADS];   // span of the thread's present instruction
  drop_span_t drop_history [8][$];      // ended spans, by bank
  bit         fence_unsettled [THREADS];  // a FENCE.I can still empty the window
  int         drops_possible;           // operations that may have had a dropped selection

  function automatic void drop_begin(int t, int from, bit by_line);
    bit [30:0] pc;
    pc = stream[t].pc;
    drop_current[t].valid = 1'b0;
    if (!stream[t].fresh || pc[2:0] != 3'd7 || is_compressed(image.read_half(pc))) return;
    if (!stream[t].enabled && cycle >= disable_deadline[t]) return;
    drop_current[t].valid = 1'b1;
    drop_current[t].thread = t;
    drop_current[t].from = from;
    drop_current[t].to = stream[t].enabled ? NEVER : disable_deadline[t];
    drop_current[t].by_line = by_line;
    drop_current[t].kept_open = by_line;
    drop_current[t].next_line = pc[30:3] + 28'd1;
    drop_current[t].taken = -1;
    drop_current[t].deadline = NEVER;
  endfunction

  function automatic void drop_finish(int t, int to);
    if (!drop_current[t].valid) return;
    if (to < drop_current[t].to) drop_current[t].to = to;
    if (drop_current[t].to >= drop_current[t].from) drop_history[t % 8].push_back(drop_current[t]);
    drop_current[t].valid = 1'b0;
  endfunction

  function automatic bit drop_possible(int t, int first, int last);
    if (drop_current[t].valid && drop_current[t].from <= last && drop_current[t].to >= first) return 1'b1;
    foreach (drop_history[t % 8][i]) begin
      if (drop_history[t % 8][i].thread == t && drop_history[t % 8][i].from <= last && drop_history[t % 8][i].to >= first) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drop_line_written(int t, int taken, int now);
    int held;
    held = 0;
    for (int c = taken - 8; c < now; c++) begin
      if (c >= 0 && c > now - HISTORY && redirect_thread_at[c % HISTORY] >= 0) held++;
    end
    drop_current[t].taken = taken;
    drop_current[t].deadline = taken < now - 48 ? -NEVER : taken + 6 + held;
  endfunction

  // A line of thread t taken from the fill channel in cycle now
  function automatic void drop_line_taken(int t, bit [27:0] line, int now);
    if (!drop_current[t].valid || !drop_current[t].by_line || fence_unsettled[t] || drop_current[t].taken >= 0) return;
    if (line != drop_current[t].next_line || now < drop_current[t].from - 2 || drop_current[t].to != NEVER) return;
    drop_line_written(t, now, now);
  endfunction

  // A redirect that surely keeps the window keeps the next line buffered
  // when that line was requested in the window and taken after its request.
  // The keep decision is made on the window after the write-backs of the
  // operations on the pins up to the cycle after the redirect, so it is
  // judged at the end of that cycle, with only the redirect itself still
  // to reach the window model.
  function automatic void drop_line_kept(int t, int now);
    bit [32:0] key;
    key = line_key(t, drop_current[t].next_line);
    drop_current[t].kept_open = 1'b0;
    if (fence_unsettled[t] || window_pending[t].size() != 1 || window_pending[t][0].kind != EVENT_REDIRECT) return;
    if (!window_surely_keeps(t, drop_current[t].next_line - 28'd1) || !window_surely_keeps(t, drop_current[t].next_line)) return;
    if (!line_written.exists(key) || !line_requested.exists(key) || line_written[key] < line_requested[key]) return;
    drop_line_written(t, line_written[key], now);
  endfunction

  function automatic void drop_judge_kept(int now);
    for (int t = 0; t < THREADS; t++) begin
      if (!drop_current[t].valid || !drop_current[t].kept_open) continue;
      if (now == drop_current[t].from - 1 && drop_current[t].taken < 0) drop_line_kept(t, now);
      if (now >= drop_current[t].from - 1) drop_current[t].kept_open = 1'b0;
    end
  endfunction

  function automatic void drop_track(int now);
    for (int t = 0; t < THREADS; t++) begin
      if (fence_unsettled[t] && !fence_blocked[t] && outstanding_req[t] == 0 && !(fill_req_valid && fill_req_thread == 5'(t))) begin
        fence_unsettled[t] = 1'b0;
      end
      if (!drop_current[t].valid || drop_current[t].taken < 0 || drop_current[t].to != NEVER) continue;
      if (redirect_valid && now <= drop_current[t].deadline) drop_current[t].deadline++;
      if (now > drop_current[t].deadline) drop_current[t].to = drop_current[t].deadline < -1 ? -1 : drop_current[t].deadline;
    end
    for (int b = 0; b < 8; b++) begin
      while (drop_history[b].size() > 0 && drop_history[b][0].to < now - 200) void'(drop_history[b].pop_front());
    end
  endfunction

  // BANK TURNS
  // The selections of each bank are checked in the order they were made,
  // five cycles late, when every operation selected up to then has reached
  // the pins. A thread that surely could have been selected then must not
  // be passed over for one that comes later in the bank's turn. That is
  // sure for a thread whose last operation was live, has reached the pins
  // and did not wait, when nothing has reached the thread since and its
  // next instruction lies wholly in the line that operation came from.
  //
  // A dropped selection moves a bank's turn without showing on the pins,
  // and the operation after it has one of two selection cycles. The bank
  // therefore keeps the set of turns it can have, and a thread counts as
  // passed over only when it comes before the selected one after each of
  // them. A selection whose order against the one before it is unknown
  // makes the turn unknown.
  typedef struct {
    int        early;                   // selection cycle, or the earlier of two
    int        cycle;
    int        thread;
    int        issued;
    bit        live;
    bit        waits;
    bit [30:0] pc;
    bit [30:0] next_pc;
  } selection_t;

  selection_t selections [8][$];
  selection_t last_selection [THREADS];
  int         bank_turn [8];            // local index of the thread each bank selected last
  bit [3:0]   bank_turns [8];           // local indices the bank's turn can stand at
  int         bank_last_early [8];
  int         bank_last_cycle [8];
  int         redirect_cycles [THREADS][$];
  int         enable_cycle [THREADS] = '{default: -100};
  int         turns_checked;
  int         turns_contested;          // selections with another thread of the bank ready
  int         turns_unknown;            // selections checked against more than one turn

  function automatic void note_selection(int t, int early, int selected, bit doubled, int issued, bit live, bit waits, bit [30:0] pc, bit [30:0] next_pc);
    selection_t item;
    item.early = early;
    item.cycle = selected;
    item.thread = t;
    item.issued = issued;
    item.live = live;
    item.waits = waits;
    item.pc = pc;
    item.next_pc = next_pc;
    selections[t % 8].push_back(item);
    note_grant(t % 8, early, selected, doubled);
  endfunction

  function automatic bit surely_ready(int t, int selected);
    selection_t last;
    bit [30:0]  last_half;
    last = last_selection[t];
    if (!last.live || last.waits || last.issued > selected) return 1'b0;
    if (!stream[t].enabled || enable_cycle[t] >= last.early) return 1'b0;
    if (stall_history[(selected - 1) % HISTORY][t]) return 1'b0;
    foreach (redirect_cycles[t][i]) begin
      if (redirect_cycles[t][i] >= last.early - 1 && redirect_cycles[t][i] < selected) return 1'b0;
    end
    last_half = last.next_pc + (is_compressed(image.read_half(last.next_pc)) ? 31'd0 : 31'd1);
    return last.next_pc[30:3] == last.pc[30:3] && last_half[30:3] == last.pc[30:3];
  endfunction

  // Thread position other comes before position chosen in a bank's turn
  // after position turn.
  function automatic bit turn_before(int turn, int other, int chosen);
    return (other - turn + 3) % 4 < (chosen - turn + 3) % 4;
  endfunction

  function automatic void check_turns(int now);
    selection_t chosen;
    int         position;
    int         other;
    bit         contested;
    bit         passed;
    bit [3:0]   turns;
    for (int b = 0; b < 8; b++) begin
      // Of two selections with the same latest cycle, one with two possible
      // cycles was made in the earlier one.
      selections[b].sort() with (2 * item.cycle + int'(item.early == item.cycle));
      while (selections[b].size() > 0 && selections[b][0].cycle <= now - 5) begin
        chosen = selections[b].pop_front();
        position = chosen.thread / 8;
        contested = 1'b0;

        // Turns the bank can have
        turns = bank_turns[b];
        if (chosen.early <= bank_last_cycle[b]) turns = 4'b1111;
        for (int k = 0; k < 4; k++) begin
          if (drop_possible(b + 8 * k, bank_last_early[b] + 1, chosen.cycle - 1)) turns[k] = 1'b1;
        end
        if (turns != 4'b0001 << bank_turn[b]) turns_unknown++;

        for (int k = 0; k < 4; k++) begin
          other = b + 8 * k;
          if (k == position) continue;
          passed = 1'b1;
          for (int turn = 0; turn < 4; turn++) begin
            if (turns[turn] && !turn_before(turn, k, position)) passed = 1'b0;
          end
          if (passed && surely_ready(other, chosen.cycle) && surely_ready(other, chosen.early)) begin
            fail($sformatf("bank %0d selected thread %0d in cycle %0d, but thread %0d, which comes before it in the bank's turn after thread %0d, could be selected (pc %08h)",
                           b, chosen.thread, chosen.cycle, other, b + 8 * bank_turn[b], {last_selection[other].next_pc, 1'b0}));
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (b + 8 * k != chosen.thread && surely_ready(b + 8 * k, chosen.cycle)) contested = 1'b1;
        end
        turns_checked++;
        turns_contested += contested;
        bank_turns[b] = 4'b0001 << position;
        if (chosen.early <= bank_last_cycle[b]) bank_turns[b][bank_turn[b]] = 1'b1;
        bank_turn[b] = position;
        bank_last_early[b] = chosen.early;
        bank_last_cycle[b] = chosen.cycle;
        last_selection[chosen.thread] = chosen;
        while (redirect_cycles[chosen.thread].size() > 0 && redirect_cycles[chosen.thread][0] < chosen.early - 1) begin
          void'(redirect_cycles[chosen.thread].pop_front());
        end
      end
    end
  endfunction

  // A fill write holds its bank in the two cycles of its write, and the
  // line is announced from the cycle after it is taken. A selection in
  // cycle s meets it when the line was taken in cycles s-5 to s-1, or
  // earlier by one cycle for each redirect on the pins since then of the
  // line's thread, or of the thread of a line that can be ahead of it,
  // taken up to eight cycles before it.
  typedef struct {
    int cycle;
    int thread;
  } taken_line_t;

  taken_line_t taken_lines[$];          // lines taken from the fill channel, last 40 cycles
  int          redirect_thread_at [HISTORY];  // thread of the redirect on the pins in each cycle, or -1

  function automatic bit bank_contended(int t, int selected);
    int holds;
    bit holders [THREADS];
    foreach (taken_lines[i]) begin
      if (taken_lines[i].thread % 8 != t % 8 || taken_lines[i].cycle >= selected || taken_lines[i].cycle < selected - 32) continue;
      holders = '{default: 1'b0};
      holders[taken_lines[i].thread] = 1'b1;
      foreach (taken_lines[j]) begin
        if (taken_lines[j].cycle < taken_lines[i].cycle && taken_lines[j].cycle >= taken_lines[i].cycle - 8) holders[taken_lines[j].thread] = 1'b1;
      end
      holds = 0;
      for (int c = taken_lines[i].cycle; c < selected; c++) begin
        if (redirect_thread_at[c % HISTORY] >= 0 && holders[redirect_thread_at[c % HISTORY]]) holds++;
      end
      if (selected <= taken_lines[i].cycle + 5 + holds) return 1'b1;
    end
    return 1'b0;
  endfunction

  // BANK ORDER
  // Banks are taken in rotating order from the bank after the last one
  // selected, so in a cycle with selections a bank that surely had a thread
  // to offer and was passed over comes after every selected bank in that
  // order. The start of the order is kept as the set of banks it can be at.
  // Each cycle with selections narrows the set to the starts that explain
  // it and moves it on. A cycle that can hold a dropped selection is judged
  // with and without it, and a cycle with an operation of two possible
  // selection cycles leaves the start unknown.
  typedef struct {
    bit [7:0] granted;                  // banks with a selection surely in the cycle
    bit [7:0] held;                     // banks that a double read can hold in the cycle
    bit       uncertain;                // a selection of two possible cycles
  } grant_cycle_t;

  grant_cycle_t grant_cycles [int];
  bit [7:0]     order_starts;           // banks the order can start at
  int           order_cycle;            // next cycle to check
  int           order_checked;          // cycles with a bank passed over that was ready
  int           order_unknown;          // cycles whose selections left the start unknown

  function automatic grant_cycle_t grant_at(int c);
    grant_cycle_t g;
    if (grant_cycles.exists(c)) return grant_cycles[c];
    g = '{granted: 8'h00, held: 8'h00, uncertain: 1'b0};
    return g;
  endfunction

  function automatic void note_grant(int b, int early, int selected, bit doubled);
    grant_cycle_t g;
    if (early != selected) begin
      g = grant_at(early);
      g.uncertain = 1'b1;
      grant_cycles[early] = g;
      g = grant_at(selected);
      g.uncertain = 1'b1;
      g.held[b] = 1'b1;
      grant_cycles[selected] = g;
    end else begin
      g = grant_at(selected);
      g.granted[b] = 1'b1;
      grant_cycles[selected] = g;
      if (doubled) begin
        g = grant_at(selected + 1);
        g.held[b] = 1'b1;
        grant_cycles[selected + 1] = g;
      end
    end
  endfunction

  // The bank surely asked to be selected in cycle s: a thread was ready, no
  // fill write held the bank, and no double read of the cycle before did.
  function automatic bit bank_surely_requests(int b, int s, grant_cycle_t g);
    if (g.held[b]) return 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (drop_possible(b + 8 * k, s - 1, s - 1)) return 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      if (surely_ready(b + 8 * k, s) && !bank_contended(b + 8 * k, s)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string bank_list(bit [7:0] banks);
    string text;
    text = "";
    for (int b = 0; b < 8; b++) begin
      if (banks[b]) text = {text, text == "" ? "" : " ", $sformatf("%0d", b)};
    end
    return text;
  endfunction

  function automatic void check_order_cycle(int s);
    grant_cycle_t g;
    bit [7:0]     dropped;
    bit [7:0]     ready;
    bit [7:0]     granted;
    bit [7:0]     waiting;
    bit [7:0]     starts;
    int           drop_banks[$];
    int           last;
    int           first;

    g = grant_at(s);
    grant_cycles.delete(s);
    if (g.uncertain) begin
      order_starts = 8'hff;
      order_unknown++;
      return;
    end
    dropped = 8'h00;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        if (!g.granted[b] && drop_possible(b + 8 * k, s, s)) dropped[b] = 1'b1;
      end
      if (dropped[b]) drop_banks.push_back(b);
    end
    if (g.granted == 8'h00 && dropped == 8'h00) return;
    if (drop_banks.size() > 3) begin
      order_starts = 8'hff;
      order_unknown++;
      return;
    end
    ready = 8'h00;
    if (g.granted != 8'h00) begin
      for (int b = 0; b < 8; b++) begin
        if (!g.granted[b] && bank_surely_requests(b, s, g)) ready[b] = 1'b1;
      end
    end

    // Each set of dropped selections the cycle can hold
    starts = 8'h00;
    for (int variant = 0; variant < (1 << drop_banks.size()); variant++) begin
      granted = g.granted;
      foreach (drop_banks[i]) begin
        if (variant[i]) granted[drop_banks[i]] = 1'b1;
      end
      waiting = ready & ~granted;
      if (granted == 8'h00) begin
        starts |= order_starts;
        continue;
      end
      for (int start = 0; start < 8; start++) begin
        if (!order_starts[start]) continue;
        last = 0;
        first = 8;
        for (int b = 0; b < 8; b++) begin
          if (granted[b] && (b - start + 8) % 8 > last) last = (b - start + 8) % 8;
          if (waiting[b] && (b - start + 8) % 8 < first) first = (b - start + 8) % 8;
        end
        if (first > last) starts[(start + last + 1) % 8] = 1'b1;
      end
    end
    if (ready != 8'h00) order_checked++;
    if (starts == 8'h00) begin
      fail($sformatf("cycle %0d selected banks %s, but of the banks %s, which could also be selected, one comes before a selected bank in the order from bank %s",
                     s, bank_list(g.granted), bank_list(ready), bank_list(order_starts)));
    end
    order_starts = starts;
    if (starts != (starts & -starts)) order_unknown++;
  endfunction

  function automatic void check_order(int now);
    while (order_cycle <= now - 5) begin
      check_order_cycle(order_cycle);
      order_cycle++;
    end
  endfunction

  function automatic bit stalled_at(int t, int selected);
    return selected - 1 >= core_high_cycle + 1 + core_lag && stall_history[(selected - 1) % HISTORY][t];
  endfunction

  function automatic void check_live(operation_t op, int now);
    thread_stream s;
    operation_t   expected;
    bit           straddle;
    bit [30:0]    next_pc;
    bit [30:0]    last_half;
    bit [27:0]    op_lines [2];
    int           selected;
    int           selected_late;
    bit           reselected;
    int           latency;
    int           earliest;
    int           t;

    t = op.thread;
    s = stream[t];
    expected = s.predict(image);
    straddle = s.fresh && s.pc[1:0] == 2'b11;
    selected = now - 4 - int'(straddle);

    // After a dropped selection the instruction is read once, so it was
    // selected in now-4 and not now-5. The pins do not show which, so
    // checks of the selection cycle accept both.
    reselected = straddle && drop_current[t].valid &&
                drop_current[t].from <= (drop_current[t].to < now - 9 ? drop_current[t].to : now - 9);
    selected_late = reselected ? now - 4 : selected;
    drop_finish(t, now - 9);
    drops_possible += reselected;

    if (s.waiting) begin
      fail($sformatf("thread %0d issued a live operation while it waits for a redirect%s", t, compare_ops(op, expected)));
    end
    if (!s.enabled && now > disable_deadline[t]) begin
      fail($sformatf("thread %0d issued a live operation %0d cycles after its enable fell", t, now - disable_deadline[t] + DISABLE_MARGIN));
    end
    if (op != expected) begin
      fail($sformatf("operation differs from the model%s", compare_ops(op, expected)));
    end

    // A FENCE.I ends two edges after its redirect at the earliest and then
    // empties the window, so no line taken before then can supply a later
    // operation.
    last_half = op.pc + (op.rvc ? 31'd0 : 31'd1);
    foreach (op_lines[i]) begin
      op_lines[i] = i == 0 ? op.pc[30:3] : last_half[30:3];
      if (fence_redirect_cycle[t] >= 0 && line_written.exists(line_key(t, op_lines[i])) &&
          line_written[line_key(t, op_lines[i])] <= fence_redirect_cycle[t] + 1) begin
        fail($sformatf("thread %0d issued pc %08h from line %07h, taken in cycle %0d, before its FENCE.I of cycle %0d ended with the redirect of cycle %0d%s",
                       t, {op.pc, 1'b0}, op_lines[i], line_written[line_key(t, op_lines[i])], fence_cycle[t], fence_redirect_cycle[t],
                       compare_ops(op, expected)));
      end
    end

    // Selection rules
    if (stalled_at(t, selected) && stalled_at(t, selected_late)) begin
      fail($sformatf("thread %0d selected in cycle %0d%s while its stall bit was in the input register%s", t, selected,
                     reselected ? $sformatf(" or %0d", selected_late) : "", compare_ops(op, expected)));
    end
    if (stall_since[t] >= 0 && now > stall_since[t]) begin
      ops_after_stall[t]++;
      ops_after_stall_seen++;
      if (ops_after_stall[t] > 1) begin
        fail($sformatf("thread %0d: second live operation after its stall bit rose in cycle %0d", t, stall_since[t]));
      end
    end
    if (s.fresh && measuring[t]) begin
      latency = now - last_redirect_cycle[t];
      earliest = 6 + int'(straddle);
      if (latency < earliest) begin
        fail($sformatf("thread %0d: first operation of the new path %0d cycles after the redirect, earliest is %0d%s",
                       t, latency, earliest, compare_ops(op, expected)));
      end
      if (exact_latency[t] && (bank_contended(t, selected) || bank_contended(t, selected + int'(straddle)))) begin
        latency_contended++;
      end else if (exact_latency[t]) begin
        latency_measured[s.pc] = 1'b1;
        if (latency != 6 + int'(straddle)) begin
          fail($sformatf("thread %0d: redirect to buffered pc %08h reached the issue pins after %0d cycles, expected %0d%s",
                         t, {s.pc, 1'b0}, latency, 6 + int'(straddle), compare_ops(op, expected)));
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        latency_count++;
      end
      measuring[t] = 1'b0;
    end
    if (!s.fresh) begin
      if (now - last_live_cycle[t] < (last_live_straddle[t] ? 3 : 4)) begin
        fail($sformatf("thread %0d: two live operations %0d cycles apart", t, now - last_live_cycle[t]));
      end
      if (exact_gap[t] && !last_live_fresh[t] && !bank_contended(t, selected) && now - last_live_cycle[t] != 4) begin
        fail($sformatf("thread %0d: straight buffered code issued %0d cycles after the previous operation, expected 4",
                       t, now - last_live_cycle[t]));
      end
    end

    if (probe_armed) begin
      probe_cycles.push_back(selected);
      probe_late_cycles.push_back(selected_late);
    end
    last_live_straddle[t] = straddle;
    last_live_fresh[t] = s.fresh;
    last_live_cycle[t] = now;
    if (after_fence[t]) fences_passed[t]++;
    after_fence[t] = !op.illegal && op.op_class == CLASS_FENCEI;

    // Window events: the FENCE.I stops requests from the cycle after its
    // decode, and the PC moves on from that cycle at the earliest.
    next_pc = op.pc + (op.rvc ? 31'd1 : 31'd2);
    note_selection(t, selected, selected_late, straddle, now, 1'b1, op.waits, op.pc, next_pc);
    if (after_fence[t]) window_event(t, EVENT_FENCE, now - 1, now - 1, 28'h0, now);
    if (next_pc[30:3] != op.pc[30:3]) window_event(t, EVENT_ADVANCE, now - 1, now, 28'h0, now);
    s.take(op);
    start_unconfirmed[t] = 1'b0;
    live_ops[t]++;
    live_total++;
    idle_cycles[t] = 0;
    class_seen[op.op_class] += op.illegal ? 0 : 1;
    illegal_seen += op.illegal;
    compressed_seen += op.rvc;

    if (op.waits) begin
      owed_t item;
      item.due = now + random_delay(redirect_delay_min, redirect_delay_max);
      if (fence_redirect_delay > 0 && !op.illegal && op.op_class == CLASS_FENCEI) begin
        item.due = now + fence_redirect_delay;
      end
      item.thread = t;
      item.target = exec_target(t, op);
      item.held = hold_owed[t];
      owed_queue.push_back(item);
    end
    if (!op.illegal && op.op_class == CLASS_FENCEI) begin
      fence_blocked[t] = 1'b1;
      fence_unsettled[t] = 1'b1;
      fence_cycle[t] = now;
      fences_done++;
      fences_of[t]++;
      if (fence_rewrite[t]) begin
        rewrite_after_fence(t, op);
      end
    end
  endfunction

  function automatic void check_dead(operation_t op, int now);
    int         t;
    operation_t expected;
    bit         straddle;
    bit         reselected;
    int         selected;
    int         selected_late;
    bit [30:0]  next_pc;
    t = op.thread;
    if (!kills[t][op.path].valid) begin
      fail($sformatf("thread %0d issued an operation with path %0d, which the execution cluster never had (count %0d)%s",
                     t, op.path, stream[t].path, compare_ops(op, stream[t].predict(image))));
    end
    expected = image.decode_at(kills[t][op.path].pc);
    expected.thread = 5'(t);
    expected.path = op.path;
    expected.pc = kills[t][op.path].pc;
    straddle = kills[t][op.path].fresh && kills[t][op.path].pc[1:0] == 2'b11;
    reselected = straddle && kills[t][op.path].drop_from <= (kills[t][op.path].drop_to < now - 9 ? kills[t][op.path].drop_to : now - 9);
    selected = now - 4 - int'(straddle);
    selected_late = reselected ? now - 4 : selected;
    drops_possible += reselected;
    if (kills[t][op.path].waiting) begin
      fail($sformatf("thread %0d: operation of path %0d issued after a wait operation of that path%s",
                     t, op.path, compare_ops(op, expected)));
    end
    if (now > kills[t][op.path].cycle) begin
      kills[t][op.path].count++;
      if (kills[t][op.path].count > 1) begin
        fail($sformatf("thread %0d: second operation of dead path %0d after its redirect in cycle %0d",
                       t, op.path, kills[t][op.path].cycle));
      end
      if (now > kills[t][op.path].cycle + 4 + int'(straddle)) begin
        fail($sformatf("thread %0d: operation of path %0d reached the pins %0d cycles after the redirect of cycle %0d, so it was selected after it",
                       t, op.path, now - kills[t][op.path].cycle, kills[t][op.path].cycle));
      end
    end
    if (op != expected) begin
      fail($sformatf("dead operation differs from the one the thread had in flight%s", compare_ops(op, expected)));
    end
    if (stream[t].path == op.path + 3'd2 && now >= kills[t][3'(op.path + 3'd1)].cycle + 3) begin
      stale_writebacks++;
    end
    if (probe_armed) begin
      probe_cycles.push_back(selected);
      probe_late_cycles.push_back(selected_late);
    end
    // An operation is written back on the edge before it reaches the pins.
    // One on the pins in the cycle of its redirect or the next was written
    // back before the redirect's own edge, so its line advance, and a
    // FENCE.I, still act on the window.
    next_pc = op.pc + (op.rvc ? 31'd1 : 31'd2);
    note_selection(t, selected, selected_late, straddle, now, 1'b0, op.waits, op.pc, next_pc);
    if (now <= kills[t][op.path].cycle + 1) begin
      if (!op.illegal && op.op_class == CLASS_FENCEI) begin
        window_event(t, EVENT_FENCE, now - 1, now - 1, 28'h0, now);
        measuring[t] = 1'b0;
        fence_cycle[t] = now;
        fence_redirect_cycle[t] = kills[t][op.path].cycle;
        fence_unsettled[t] = 1'b1;
        drop_current[t].taken = -1;
      end
      if (next_pc[30:3] != op.pc[30:3]) window_event(t, EVENT_ADVANCE, now - 1, now, 28'h0, now);
    end
    kills[t][op.path].pc = kills[t][op.path].pc + (op.rvc ? 31'd1 : 31'd2);
    kills[t][op.path].fresh = 1'b0;
    kills[t][op.path].waiting = op.waits;
    dead_total++;
  endfunction

  function automatic void check_request(int t, bit [27:0] line, int now);
    window_request(t, line, now);
    if (loop_locked[t]) begin
      if (loop_requested.exists(line_key(t, line))) begin
        fail($sformatf("thread %0d requested line %07h a second time while it loops in code that fits its window", t, line));
      end
      loop_requested[line_key(t, line)] = 1'b1;
    end
    if (fence_blocked[t] && offer_start_cycle > fence_cycle[t]) begin
      fence_held_requests++;
    end
    if (outstanding_req[t] >= 15) begin
      fail($sformatf("thread %0d has a sixteenth line request outstanding", t));
    end
    previous_line[t] = line;
    have_previous[t] = 1'b1;
  endfunction

  function automatic void sample_core();
    int         now;
    operation_t op;
    int         t;
    fill_t      item;
    bit [31:0]  fabric_late;

    now = cycle;
    stall_history[now % HISTORY] = stall_mask;
    redirect_thread_at[now % HISTORY] = redirect_valid ? int'(redirect_thread) : -1;
    for (int i = 0; i < THREADS; i++) begin
      if (!stall_mask[i]) begin
        stall_since[i] = -1;
      end else if (stall_since[i] < 0 && (now == 0 || !stall_history[(now - 1) % HISTORY][i])) begin
        stall_since[i] = now;
        ops_after_stall[i] = 0;
      end
    end

    if (checks_on) begin
      check_known();
    end

    // Outputs in reset
    if (checks_on && now >= core_low_cycle + 1 + core_lag && (core_high_cycle < core_low_cycle || now <= core_high_cycle + core_lag)) begin
      if (fill_ready !== 1'b0 || fill_req_valid !== 1'b0 || issue_valid !== 4'b0000) begin
        fail($sformatf("core domain in reset (pin low in cycle %0d) but fill_ready %b fill_req_valid %b issue_valid %b",
                       core_low_cycle, fill_ready, fill_req_valid, issue_valid));
      end
    end
    if (checks_on && core_resets > 0 && now == core_high_cycle + 1 + core_lag && fill_ready !== 1'b1) begin
      fail($sformatf("fill_ready did not rise on the first edge after the core reset ended (pin high in cycle %0d)", core_high_cycle));
    end

    if (core_quiet) begin
      if (core_high_cycle > core_low_cycle && now == core_high_cycle + core_lag) begin
        reset_core_model();
        core_quiet = 1'b0;
      end
      return;
    end

    // Issue lanes
    if (!(issue_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("issue_valid %b is not packed onto the lowest lanes", issue_valid));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (issue_valid[lane]) begin
        op = operation_t'(issue_op[100*lane +: 100]);
        if (op.thread == trace_thread) $display("cycle %0d: lane %0d %s (model path %0d)", now, lane, describe(op), stream[op.thread].path);
        issued_total++;
        ops_of[op.thread]++;
        if (now >= window_from && now < window_to) begin
          window_ops++;
        end
        credit_due.push_back(now + random_delay(credit_delay_min, credit_delay_max));
        if (op.path == stream[op.thread].path) begin
          check_live(op, now);
        end else begin
          check_dead(op, now);
        end
      end
    end
    credit_due.sort();

    // Credit pool
    if (issued_total > CREDITS + (now >= 5 ? returned_history[(now - 5) % HISTORY] : 0) ||
        issued_total - returned_total > CREDITS) begin
      fail($sformatf("credit pool exceeded: %0d operations issued, %0d credits returned up to cycle %0d",
                     issued_total, returned_history[(now - 5) % HISTORY], now - 5));
    end

    // Fill requests
    if (previous_req_valid && !previous_req_ready) begin
      if (fill_req_valid !== 1'b1 || fill_req_thread !== previous_req_thread || fill_req_addr !== previous_req_addr) begin
        fail($sformatf("fill request dropped or changed before its transfer: was t%0d %07h, now valid %b t%0d %07h",
                       previous_req_thread, previous_req_addr, fill_req_valid, fill_req_thread, fill_req_addr));
      end
    end else if (fill_req_valid) begin
      offer_start_cycle = now;
    end
    if (fill_req_valid && fill_req_ready) begin
      t = fill_req_thread;
      if (t == trace_thread) $display("cycle %0d: request t%0d line %07h (outstanding %0d)", now, t, fill_req_addr, outstanding_req[t]);
      check_request(t, fill_req_addr, now);
      item.thread = t;
      item.line = fill_req_addr;
      item.data = image.read_line(fill_req_addr);
      item.due = now + random_delay(fill_delay_min, fill_delay_max);
      if (slow_line_delay.exists(line_key(t, fill_req_addr))) begin
        item.due = now + slow_line_delay[line_key(t, fill_req_addr)];
      end
      item.held = hold_line.exists(line_key(t, fill_req_addr)) || fill_hold_all;
      if (hold_line.exists(line_key(t, fill_req_addr))) begin
        hold_line.delete(line_key(t, fill_req_addr));
      end
      fill_pending.push_back(item);
      line_requested[line_key(t, fill_req_addr)] = now;
      outstanding_req[t]++;
      requests_total++;
      if (last_request_cycle == now - 1) begin
        back_to_back_requests++;
      end
      last_request_cycle = now;
    end
    previous_req_valid = fill_req_valid;
    previous_req_ready = fill_req_ready;
    previous_req_thread = fill_req_thread;
    previous_req_addr = fill_req_addr;

    // Fill lines
    if (fill_valid && fill_ready) begin
      if (offer.thread == trace_thread) $display("cycle %0d: line t%0d %07h written to the fill port", now, offer.thread, offer.line);
      outstanding_req[offer.thread]--;
      line_written[line_key(offer.thread, offer.line)] = now;
      last_line_cycle[offer.thread] = now;
      drop_line_taken(offer.thread, offer.line, now);
      taken_lines.push_back('{cycle: now, thread: offer.thread});
      while (taken_lines[0].cycle < now - 40) void'(taken_lines.pop_front());
      lines_total++;
      offering = 1'b0;
    end

    // Progress
    // A thread whose PC line the fabric holds past its due cycle, while the
    // block is ready for lines, is not counted idle in that cycle. Under a
    // trap storm the fill channel is the bottleneck, so that line can come
    // later than the next trap, over and over.
    fabric_late = 32'h0;
    if (fill_ready) begin
      foreach (fill_pending[j]) begin
        t = fill_pending[j].thread;
        if (fill_pending[j].due < now && fill_pending[j].line == stream[t].pc[30:3]) fabric_late[t] = 1'b1;
      end
    end
    for (int i = 0; i < THREADS; i++) begin
      if (stream[i].enabled && !stream[i].waiting && !stall_mask[i] && !liveness_off) begin
        if (!fabric_late[i]) idle_cycles[i]++;
        if (idle_cycles[i] > 600) begin
          fail($sformatf("thread %0d issued nothing for 600 cycles while enabled and not waiting (pc %08h)",
                         i, {stream[i].pc, 1'b0}));
        end
      end else begin
        idle_cycles[i] = 0;
      end
    end

    drop_track(now);
    window_flush(now);
    drop_judge_kept(now);
    check_turns(now);
    check_order(now);

    if (now > max_cycles) begin
      fail($sformatf("watchdog: run did not finish within %0d cycles", max_cycles));
    end
  endfunction

  // AXI DRIVER
  // AXI inputs change on the falling core edge just before a rising reg_clk edge.

  function automatic void flush_axi();
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    aw_active = 1'b0;
    w_active = 1'b0;
    ar_active = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    b_expected.delete();
    r_expected.delete();
    aw_arrived.delete();
    w_arrived.delete();
  endfunction

  function automatic void drive_axi();
    if (reg_rst_n !== reg_reset_level) begin
      reg_rst_n = reg_reset_level;
      if (!reg_reset_level) begin
        reg_low_cycle = reg_cycle;
        reg_quiet = 1'b1;
        flush_axi();
      end else begin
        reg_high_cycle = reg_cycle;
      end
    end

    if (aw_taken) begin
      void'(aw_queue.pop_front());
      aw_active = 1'b0;
      aw_taken = 1'b0;
    end
    if (w_taken) begin
      void'(w_queue.pop_front());
      w_active = 1'b0;
      w_taken = 1'b0;
    end
    if (ar_taken) begin
      void'(ar_queue.pop_front());
      ar_active = 1'b0;
      ar_taken = 1'b0;
    end
    if (!aw_active && aw_queue.size() > 0) begin
      if (aw_queue[0].delay > 0) aw_queue[0].delay--;
      else aw_active = 1'b1;
    end
    if (!w_active && w_queue.size() > 0) begin
      if (w_queue[0].delay > 0) w_queue[0].delay--;
      else w_active = 1'b1;
    end
    if (!ar_active && ar_queue.size() > 0) begin
      if (ar_queue[0].delay > 0) ar_queue[0].delay--;
      else ar_active = 1'b1;
    end

    axi_awvalid = aw_active;
    axi_awaddr = aw_active ? aw_queue[0].addr : 12'(random32());
    axi_wvalid = w_active;
    axi_wdata = w_active ? w_queue[0].data : random32();
    axi_wstrb = w_active ? w_queue[0].strb : 4'(random32());
    axi_arvalid = ar_active;
    axi_araddr = ar_active ? ar_queue[0].addr : 12'(random32());
    axi_bready = chance(bready_percent);
    axi_rready = chance(rready_percent);
  endfunction

  // AXI MONITOR
  function automatic void apply_enable(bit [31:0] previous_value, bit [31:0] next_value);
    for (int t = 0; t < THREADS; t++) begin
      if (!previous_value[t] && next_value[t]) begin
        start_unconfirmed[t] = 1'b1;
        stream[t].enable_rise(shadow_start[t][31:1]);
        window_event(t, EVENT_RISE, cycle, cycle + DISABLE_MARGIN, shadow_start[t][31:4], cycle);
        enable_cycle[t] = cycle;
        idle_cycles[t] = 0;
        drop_finish(t, cycle + DISABLE_MARGIN);
        drop_begin(t, cycle, 1'b0);
      end else if (previous_value[t] && !next_value[t]) begin
        stream[t].enable_fall();
        window_event(t, EVENT_FALL, cycle, cycle + DISABLE_MARGIN, 28'h0, cycle + DISABLE_MARGIN);
        enable_cycle[t] = cycle;
        disable_deadline[t] = cycle + DISABLE_MARGIN;
        drop_finish(t, disable_deadline[t]);
      end
    end
  endfunction

  function automatic void arrive_write(bit [11:0] addr, data_item_t item, int edge_index);
    int        index;
    bit [31:0] mask;
    bit [31:0] previous_value;
    bit [31:0] next_value;
    index = register_index(addr);
    axi_writes++;
    writes_arrived++;
    if (index < 0 || index == 1 || index == 2) begin
      b_expected.push_back(RESP_SLVERR);
      return;
    end
    b_expected.push_back(RESP_OKAY);
    for (int i = 0; i < 4; i++) begin
      mask[8*i +: 8] = {8{item.strb[i]}};
    end
    previous_value = shadow_value(index);
    next_value = (previous_value & ~mask) | (item.data & mask);
    if (index >= 3) begin
      next_value[0] = 1'b0;
      shadow_start[index - 3] = next_value;
    end else begin
      shadow_enable = next_value;
      apply_enable(previous_value, next_value);
    end
    unanswered_writes.push_back('{index: index, number: writes_arrived - 1, old_value: previous_value});
  endfunction

  function automatic read_expect_t expect_read(bit [11:0] addr, int edge_index, int answered);
    read_expect_t expectation;
    int           index;
    index = register_index(addr);
    expectation.addr = addr;
    expectation.edge_index = edge_index;
    expectation.check_data = 1'b1;
    expectation.other_count = 0;
    expectation.resp = RESP_OKAY;
    if (index < 0) begin
      expectation.resp = RESP_SLVERR;
      expectation.value = 32'h0;
    end else if (index == 1 || index == 2) begin
      expectation.check_data = 1'b0;
    end else begin
      // Writes that arrived on an earlier edge are in the shadow value. A
      // read may still see the value before one of them until its write
      // response has been raised, and writes take effect in order.
      expectation.value = shadow_value(index);
      while (unanswered_writes.size() > 0 && unanswered_writes[0].number < answered) begin
        void'(unanswered_writes.pop_front());
      end
      foreach (unanswered_writes[i]) begin
        if (unanswered_writes[i].index == index) begin
          if (expectation.other_count == 8) fail("more than eight unanswered writes to one register");
          expectation.other[expectation.other_count] = unanswered_writes[i].old_value;
          expectation.other_count++;
        end
      end
    end
    axi_reads++;
    return expectation;
  endfunction

  function automatic void sample_axi();
    int           now;
    read_result_t result;
    read_expect_t expectation;
    bit [1:0]     expected_resp;
    bit           in_reset;

    now = reg_cycle;
    in_reset = now >= reg_low_cycle + 3 && (reg_high_cycle < reg_low_cycle || now <= reg_high_cycle + 2);

    if (checks_on) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail("unknown AXI4-Lite control output");
      end
      if (in_reset && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000) begin
        fail($sformatf("register domain in reset (pin low in reg cycle %0d) but awready %b wready %b arready %b bvalid %b rvalid %b",
                       reg_low_cycle, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (reg_high_cycle > reg_low_cycle && now == reg_high_cycle + 3 && {axi_awready, axi_wready, axi_arready} !== 3'b111) begin
        fail($sformatf("AXI4-Lite ready outputs did not rise on the first edge after the register reset ended: awready %b wready %b arready %b",
                       axi_awready, axi_wready, axi_arready));
      end
    end

    if (reg_quiet) begin
      if (reg_high_cycle > reg_low_cycle && now == reg_high_cycle + 2) begin
        shadow_enable = 32'h0;
        for (int t = 0; t < THREADS; t++) begin
          shadow_start[t] = 32'h0;
        end
        unanswered_writes.delete();
        writes_arrived = 0;
        writes_answered = 0;
        previous_bvalid = 1'b0;
        previous_rvalid = 1'b0;
        reg_quiet = 1'b0;
      end
      return;
    end

    // Response holds
    if (previous_bvalid && !previous_bready && (axi_bvalid !== 1'b1 || axi_bresp !== previous_bresp)) begin
      fail("write response dropped or changed before bready");
    end
    if (previous_rvalid && !previous_rready && (axi_rvalid !== 1'b1 || axi_rresp !== previous_rresp || axi_rdata !== previous_rdata)) begin
      fail("read response dropped or changed before rready");
    end
    previous_bvalid = axi_bvalid;
    previous_bready = axi_bready;
    previous_bresp = axi_bresp;
    previous_rvalid = axi_rvalid;
    previous_rready = axi_rready;
    previous_rresp = axi_rresp;
    previous_rdata = axi_rdata;

    // Responses
    if (axi_bvalid && axi_bready) begin
      writes_answered++;
      if (b_expected.size() == 0) begin
        fail("write response with no write outstanding");
      end
      expected_resp = b_expected.pop_front();
      if (axi_bresp !== expected_resp) begin
        fail($sformatf("write response %b, expected %b", axi_bresp, expected_resp));
      end
      b_results.push_back(axi_bresp);
    end
    if (axi_rvalid && axi_rready) begin
      if (r_expected.size() == 0) begin
        fail("read response with no read outstanding");
      end
      expectation = r_expected.pop_front();
      if (axi_rresp !== expectation.resp) begin
        fail($sformatf("read response %b, expected %b", axi_rresp, expectation.resp));
      end
      if (expectation.check_data && axi_rdata !== expectation.value) begin
        string allowed;
        bit    matched;
        allowed = "";
        matched = 1'b0;
        for (int i = 0; i < expectation.other_count; i++) begin
          allowed = {allowed, $sformatf(" or %08h", expectation.other[i])};
          matched |= (axi_rdata === expectation.other[i]);
        end
        if (!matched) begin
          fail($sformatf("read of %03h taken in reg cycle %0d returned %08h, expected %08h%s",
                         expectation.addr, expectation.edge_index, axi_rdata, expectation.value, allowed));
        end
      end
      result.data = axi_rdata;
      result.resp = axi_rresp;
      r_results.push_back(result);
    end

    // Requests
    if (axi_arvalid && axi_arready && trace_axi) $display("reg cycle %0d: read %03h taken", now, axi_araddr);
    if (axi_awvalid && axi_awready && trace_axi) $display("reg cycle %0d: AW %03h taken", now, axi_awaddr);
    if (axi_wvalid && axi_wready && trace_axi) $display("reg cycle %0d: W %08h %b taken", now, axi_wdata, axi_wstrb);
    if (axi_arvalid && axi_arready) begin
      // A write response high on this edge has been raised, so a read
      // taken on it must see that write.
      r_expected.push_back(expect_read(axi_araddr, now, writes_answered + int'(axi_bvalid && !axi_bready)));
      ar_taken = 1'b1;
      ar_edge = now;
    end
    if (axi_awvalid && axi_awready) begin
      aw_arrived.push_back(axi_awaddr);
      aw_taken = 1'b1;
      aw_edge = now;
    end
    if (axi_wvalid && axi_wready) begin
      data_item_t item;
      item.data = axi_wdata;
      item.strb = axi_wstrb;
      item.delay = 0;
      w_arrived.push_back(item);
      w_taken = 1'b1;
      w_edge = now;
    end
    while (aw_arrived.size() > 0 && w_arrived.size() > 0) begin
      if (trace_axi) $display("reg cycle %0d: write %03h data %08h strb %b arrives", now, aw_arrived[0], w_arrived[0].data, w_arrived[0].strb);
      arrive_write(aw_arrived.pop_front(), w_arrived.pop_front(), now);
    end
  endfunction

  // REGISTER ACCESS TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic queue_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf, int aw_delay = 0, int w_delay = 0);
    address_item_t a;
    data_item_t    d;
    a.addr = addr;
    a.delay = aw_delay;
    d.data = data;
    d.strb = strb;
    d.delay = w_delay;
    aw_queue.push_back(a);
    w_queue.push_back(d);
  endtask

  task automatic queue_read(bit [11:0] addr, int delay = 0);
    address_item_t a;
    a.addr = addr;
    a.delay = delay;
    ar_queue.push_back(a);
  endtask

  task automatic wait_writes(int count);
    int guard;
    guard = 0;
    while (b_results.size() < count) begin
      @(reg_cycle_done);
      guard++;
      if (guard > 4000) fail("AXI4-Lite write responses did not arrive");
    end
  endtask

  task automatic wait_reads(int count);
    int guard;
    guard = 0;
    while (r_results.size() < count) begin
      @(reg_cycle_done);
      guard++;
      if (guard > 4000) fail("AXI4-Lite read responses did not arrive");
    end
  endtask

  // Register accesses from processes running side by side take turns.
  bit axi_busy;

  task automatic axi_lock();
    while (axi_busy) @(reg_cycle_done);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf, int aw_delay = 0, int w_delay = 0);
    axi_lock();
    b_results.delete();
    queue_write(addr, data, strb, aw_delay, w_delay);
    wait_writes(1);
    b_results.delete();
    axi_unlock();
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    axi_lock();
    r_results.delete();
    queue_read(addr);
    wait_reads(1);
    data = r_results[0].data;
    resp = r_results[0].resp;
    r_results.delete();
    axi_unlock();
  endtask

  task automatic update_enable(bit [31:0] set_mask, bit [31:0] clear_mask);
    axi_lock();
    b_results.delete();
    queue_write(12'h000, (shadow_enable | set_mask) & ~clear_mask);
    wait_writes(1);
    b_results.delete();
    axi_unlock();
  endtask

  task automatic set_enable(bit [31:0] value);
    update_enable(value, ~value);
  endtask

  task automatic program_starts(bit [31:0] mask);
    int count;
    axi_lock();
    b_results.delete();
    count = 0;
    for (int t = 0; t < THREADS; t++) begin
      if (mask[t]) begin
        queue_write(12'h080 + 12'(4 * t), start_address[t]);
        count++;
      end
    end
    wait_writes(count);
    b_results.delete();
    axi_unlock();
  endtask

  function automatic bit [31:0] expected_running();
    bit [31:0] value;
    for (int t = 0; t < THREADS; t++) begin
      value[t] = stream[t].enabled && !start_unconfirmed[t];
    end
    return value;
  endfunction

  task automatic check_register(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    bit [1:0]  resp;
    reg_read(addr, data, resp);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
    end
  endtask

  task automatic check_credits_register(string when);
    check_register(12'h008, 32'(CREDITS - (issued_total - returned_total)), $sformatf("CREDITS %s", when));
  endtask

  // THREAD SET-UP
  function automatic void set_region(int t, bit [31:0] base, int bytes);
    region_start[t] = base[31:1];
    region_end[t] = 31'((base + bytes) >> 1);
    start_address[t] = base;
    stream[t].start_pc = base[31:1];
  endfunction

  function automatic void setup_loop(int t, bit [31:0] base, int bytes, int block_min, int block_max,
                                     int compressed_percent, int system_percent);
    loop_program code;
    code = new(base, bytes);
    code.plan(block_min, block_max, compressed_percent, system_percent);
    code.write(image);
    set_region(t, base, bytes);
    region_starts[t].delete();
    foreach (code.starts[i]) begin
      region_starts[t].push_back(code.starts[i][31:1]);
    end
  endfunction

  function automatic bit [31:0] thread_mask(int first, int count);
    bit [31:0] mask;
    mask = 32'h0;
    for (int t = first; t < first + count; t++) begin
      mask[t] = 1'b1;
    end
    return mask;
  endfunction

  task automatic start_threads(bit [31:0] mask);
    program_starts(mask);
    update_enable(mask, 32'h0);
  endtask

  task automatic stop_threads(bit [31:0] mask);
    update_enable(32'h0, mask);
  endtask

  // Waits until no redirect is owed, no line is outstanding and every credit is back.
  task automatic drain(int limit = 400);
    int guard;
    int busy;
    guard = 0;
    forever begin
      busy = owed_queue.size() + fill_pending.size() + credit_due.size() + int'(offering);
      for (int t = 0; t < THREADS; t++) begin
        busy += outstanding_req[t];
      end
      if (busy == 0 && issued_total == returned_total) break;
      @(cycle_done);
      guard++;
      if (guard > limit) fail("bench could not drain the block");
    end
    wait_cycles(8);
  endtask

  task automatic wait_fabric_idle(int t, int quiet_cycles);
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < quiet_cycles) begin
      @(cycle_done);
      quiet = (outstanding_req[t] == 0 && !fill_req_valid) ? quiet + 1 : 0;
      guard++;
      if (guard > 2000) fail($sformatf("thread %0d kept requesting lines", t));
    end
  endtask

  task automatic wait_bank_quiet(int b, int quiet_cycles);
    int quiet;
    int busy;
    quiet = 0;
    for (int guard = 0; guard < 400 && quiet < quiet_cycles; guard++) begin
      @(cycle_done);
      busy = 0;
      for (int k = 0; k < 4; k++) busy += outstanding_req[b + 8 * k];
      quiet = busy == 0 ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_live_op(int t);
    int seen;
    int guard;
    seen = live_ops[t];
    guard = 0;
    while (live_ops[t] == seen) begin
      @(cycle_done);
      guard++;
      if (guard > 800) fail($sformatf("thread %0d issued no live operation", t));
    end
  endtask

  task automatic wait_waiting(int t);
    int guard;
    guard = 0;
    while (!stream[t].waiting) begin
      @(cycle_done);
      guard++;
      if (guard > 800) fail($sformatf("thread %0d never reached a wait operation", t));
    end
  endtask

  function automatic void schedule_trap(int at_cycle, int t, bit [30:0] target, bit counted = 1'b1);
    trap_t item;
    item.cycle = at_cycle;
    item.thread = t;
    item.target = target;
    item.counted = counted;
    trap_queue.push_back(item);
  endfunction

  function automatic void release_owed(int t, bit use_target, bit [30:0] target);
    foreach (owed_queue[i]) begin
      if (owed_queue[i].thread == t) begin
        owed_queue[i].held = 1'b0;
        owed_queue[i].due = cycle;
        if (use_target) owed_queue[i].target = target;
      end
    end
  endfunction

  function automatic int owed_count(int t);
    int count;
    count = 0;
    foreach (owed_queue[i]) begin
      if (owed_queue[i].thread == t) count++;
    end
    return count;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    fill_delay_min = 8;
    fill_delay_max = 24;
    fill_req_ready_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 2;
    redirect_delay_min = 2;
    redirect_delay_max = 2;
    branch_taken_percent = 60;
    for (int t = 0; t < THREADS; t++) begin
      int offset;
      int bytes;
      offset = random_below(8);
      bytes = random_range(64, 112);
      setup_loop(t, 32'h0010_0000 + 32'(t) * 32'h800 + 32'(offset) * 32'h10, bytes, 5, 11, 45, 3);
    end
    start_threads(32'hffff_ffff);
    window_from = cycle + 1000;
    window_to = window_from + 3000;
    wait_cycles(4000 + 50);
    $display("workload: %0d operations in cycles %0d to %0d, %0d live, %0d redirects, %0d lines",
             window_ops, window_from, window_to, live_total, redirects_sent, lines_total);
    $display("FIGURE ops_per_cycle %0.2f", real'(window_ops) / real'(window_to - window_from));
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain();
    check_credits_register("after the workload");
    check_register(12'h004, 32'h0, "RUNNING after every enable fell");
  endtask

  // REDIRECT LATENCY
  task automatic test_redirect();
    int          t;
    bit [31:0]   base;
    loop_program code;
    bit [31:0]   found [2][8];
    bit          complete;
    bit [30:0]   targets[$];
    int          attempt;

    t = 5;
    base = 32'h0002_0000;
    fill_delay_min = 2;
    fill_delay_max = 6;

    // Code whose instruction starts cover every halfword offset with both lengths
    for (attempt = 0; attempt < 400; attempt++) begin
      code = new(base, 112);
      code.plan(3, 6, 50, 0);
      foreach (found[i, j]) found[i][j] = 32'h0;
      foreach (code.slots[i]) begin
        if (code.slots[i].address < base + 32'h70) begin
          found[code.slots[i].length == 4][code.slots[i].address[3:1]] = code.slots[i].address;
        end
      end
      complete = 1'b1;
      foreach (found[i, j]) complete &= (found[i][j] != 0);
      if (complete) break;
    end
    if (!complete) fail("could not build code covering every offset");
    code.write(image);
    set_region(t, base, 112);
    foreach (code.starts[i]) region_starts[t].push_back(code.starts[i][31:1]);

    // Warm-up, then wait until every line has been requested and written
    redirect_delay_min = 1;
    redirect_delay_max = 4;
    target_mode[t] = TARGET_RANDOM_START;
    start_threads(32'h1 << t);
    wait_cycles(500);
    wait_fabric_idle(t, 40);

    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 2; i++) begin
          targets.push_back(found[i][j][31:1]);
        end
      end
    end
    shuffle_targets(targets);
    foreach (targets[i]) target_list[t].push_back(targets[i]);
    target_mode[t] = TARGET_LIST;
    exact_latency[t] = 1'b1;
    exact_gap[t] = 1'b1;
    while (target_list[t].size() > 0) begin
      wait_cycles(1);
      if (cycle > max_cycles - 200) break;
    end
    wait_waiting(t);
    wait_live_op(t);
    wait_cycles(20);
    remeasure_targets(t, targets);
    if (latency_count < 32) fail($sformatf("only %0d redirect latencies measured", latency_count));
    $display("redirect: %0d redirects measured, worst %0d cycles, %0d met a fill of the bank", latency_count, worst_latency,
             latency_contended);
    $display("FIGURE redirect_cycles %0d", worst_latency);
    if (worst_latency > 7) fail($sformatf("redirect latency %0d exceeds 7 cycles", worst_latency));
    exact_gap[t] = 1'b0;
    fill_distance_sweep(t);
    target_mode[t] = TARGET_PROGRAM;
    straddle_late_line(t);
  endtask

  // The bench's own generator orders the targets, so that a seed gives the
  // same run in every simulator and with every simulator seed.
  function automatic void shuffle_targets(ref bit [30:0] targets[$]);
    bit [30:0] swap;
    int        j;
    for (int i = targets.size() - 1; i > 0; i--) begin
      j = random_below(i + 1);
      swap = targets[i];
      targets[i] = targets[j];
      targets[j] = swap;
    end
  endfunction

  // Lines of thread t+8, which shares the bank, are taken 1 to 9 cycles
  // before the selection that a trap of thread t makes. The write of a line
  // taken in cycle c completes by the end of cycle c+5, so from a distance
  // of 6 on the selection is free and the latency must be exact. The other
  // thread is stalled, so that it never competes for the bank.
  task automatic fill_distance_sweep(int t);
    int        other;
    int        guard;
    int        held;
    int        taken;
    int        timed;
    int        met;
    string     outcome;
    bit [31:0] base;
    bit [27:0] line;
    bit [30:0] target;

    other = t + 8;
    base = 32'h0002_8000;
    set_region(other, base, 512);
    region_starts[other].delete();
    write_straight(image, base, 512, 50);
    target_mode[other] = TARGET_PROGRAM;
    for (int i = 0; i < 16; i++) hold_line[line_key(other, 28'(base[31:4] + i))] = 1'b1;
    stall_level[other] = 1'b1;
    start_threads(32'h1 << other);

    guard = 0;
    do begin
      @(cycle_done);
      held = 0;
      foreach (fill_pending[j]) held += int'(fill_pending[j].held && fill_pending[j].thread == other);
      guard++;
      if (guard > 400) fail($sformatf("thread %0d did not request the lines of its window", other));
    end while (held < 9 || fill_req_valid);

    exact_latency[t] = 1'b1;
    for (int distance = 1; distance <= 9; distance++) begin
      wait_waiting(t);
      wait_cycles(12);
      taken = cycle + 10 - distance;
      line = 28'h0;
      foreach (fill_pending[j]) begin
        if (fill_pending[j].held && fill_pending[j].thread == other && line == 28'h0) begin
          fill_pending[j].held = 1'b0;
          fill_pending[j].due = taken;
          line = fill_pending[j].line;
        end
      end
      target = random_region_start(t);
      timed = latency_count;
      met = latency_contended;
      schedule_trap(cycle + 8, t, target);
      wait_cycles(20);
      if (line_written[line_key(other, line)] != taken) begin
        fail($sformatf("line %07h of thread %0d was taken in cycle %0d, not %0d", line, other, line_written[line_key(other, line)], taken));
      end
      if (distance >= 6 && latency_count == timed) begin
        fail($sformatf("the trap with a line of its bank taken %0d cycles before its selection was not timed", distance));
      end
      outcome = "not measured";
      if (latency_count > timed) outcome = "timed";
      if (latency_contended > met) outcome = "met the write";
      $display("redirect: line of the bank taken %0d cycles before the selection, %s", distance, outcome);
    end
    exact_latency[t] = 1'b0;
    for (int i = 0; i < 16; i++) hold_line.delete(line_key(other, 28'(base[31:4] + i)));
    stop_threads(32'h1 << other);
    stall_level[other] = 1'b0;
  endtask

  // A target whose first operation met a fill of its bank was not timed, so
  // it is sent again until every target has been timed, 32 times in all.
  task automatic remeasure_targets(int t, bit [30:0] targets[$]);
    bit [30:0] missing[$];
    for (int round = 0; round < 4; round++) begin
      missing = targets.find(item) with (!latency_measured.exists(item));
      if (missing.size() == 0 && latency_count >= 32) return;
      if (missing.size() == 0) missing = targets;
      shuffle_targets(missing);
      foreach (missing[i]) target_list[t].push_back(missing[i]);
      while (target_list[t].size() > 0) wait_cycles(1);
      wait_waiting(t);
      wait_live_op(t);
      wait_cycles(20);
    end
    missing = targets.find(item) with (!latency_measured.exists(item));
    if (missing.size() > 0) begin
      fail($sformatf("redirect to %08h met a fill of its bank every time it was sent", {missing[0], 1'b0}));
    end
  endtask

  // A 32-bit instruction in the last halfword of line 1 needs line 2 as
  // well, which the fabric returns late. Even trials redirect there from
  // elsewhere, which moves the window, and odd trials jump there from
  // line 0, which keeps it. The instruction must wait for line 2 and not
  // read the stale line in its slot.
  task automatic straddle_late_line(int t);
    bit [31:0] base;
    bit [30:0] target;
    bit [27:0] late_line;
    int        ready;
    int        guard;

    for (int trial = 0; trial < 4; trial++) begin
      base = 32'h0002_4000 + 32'(trial) * 32'h400;
      target = 31'((base + 30) >> 1);
      late_line = 28'(base[31:4] + 2);
      write_straight(image, base, 12, 50);
      image.write_word(base + 12, encode_jump(base + 12, base + 30, 5'd0));
      write_straight(image, base + 16, 14, 50);
      image.write_word(base + 30, random_plain32());
      write_straight(image, base + 34, 58, 50);
      image.write_word(base + 92, encode_jump(base + 92, base, 5'd0));
      slow_line_delay[line_key(t, late_line)] = 90 + 10 * trial;
      set_region(t, base, 96);
      region_starts[t].delete();
      target_list[t].delete();
      if (trial % 2 == 1) target_list[t].push_back(base[31:1]);
      target_list[t].push_back(target);
      target_mode[t] = TARGET_LIST;

      guard = 0;
      while (!(stream[t].fresh && stream[t].pc == target)) begin
        @(cycle_done);
        guard++;
        if (guard > 800) fail($sformatf("thread %0d was not redirected to %08h", t, {target, 1'b0}));
      end
      wait_live_op(t);
      ready = last_redirect_cycle[t];
      if (line_written[line_key(t, 28'(late_line - 1))] > ready) ready = line_written[line_key(t, 28'(late_line - 1))];
      if (!line_written.exists(line_key(t, late_line)) || line_written[line_key(t, late_line)] < ready + 8) begin
        fail($sformatf("line %07h was not late for the redirect to %08h", late_line, {target, 1'b0}));
      end
      slow_line_delay.delete();
      wait_cycles(20);
    end
    target_mode[t] = TARGET_PROGRAM;
  endtask

  // TRAP REDIRECTS
  function automatic operation_t op_after_next(int t);
    thread_stream s;
    s = stream[t];
    return image.decode_at(s.pc + 31'(s.length(image)));
  endfunction

  typedef bit [30:0] pc_queue_t[$];

  // Instruction starts from which the trap phase's search succeeds at once.
  function automatic pc_queue_t approach_starts(int t, int d, bit branch_kind);
    bit [30:0]  found[$];
    bit [30:0]  pc;
    operation_t op [3];
    bit         good;
    foreach (region_starts[t][i]) begin
      pc = region_starts[t][i];
      for (int j = 0; j < 3; j++) begin
        op[j] = image.decode_at(pc);
        pc = pc + (is_compressed(image.read_half(pc)) ? 31'd1 : 31'd2);
      end
      if (d < 3) begin
        good = branch_kind ? (op[1].op_class == CLASS_BRANCH && !op[1].illegal) : !op[1].waits;
      end else begin
        good = !op[1].waits && (branch_kind ? (op[2].op_class == CLASS_BRANCH && !op[2].illegal) : !op[2].waits);
      end
      if (!op[0].waits && good) found.push_back(region_starts[t][i]);
    end
    return found;
  endfunction

  function automatic bit [30:0] approach_start(int t, int d, bit branch_kind);
    pc_queue_t found;
    found = approach_starts(t, d, branch_kind);
    if (found.size() == 0) return random_region_start(t);
    return found[random_below(found.size())];
  endfunction

  // Every search of the trap phase needs an approach in the program: a
  // branch after one and after two plain operations, among others.
  function automatic bit trap_loop_complete(int t);
    for (int d = 0; d < 4; d += 3) begin
      for (int k = 0; k < 2; k++) begin
        if (approach_starts(t, d, k == 1).size() == 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Waits until the thread has just issued a live operation that fits a
  // trap d cycles later. Loops of the program can avoid every fit, a jump
  // to itself among them, so the thread is steered by a trap to an approach
  // after a few misses, or after a while with no live operation to test.
  task automatic find_trap_point(int t, int d, bit branch_kind);
    operation_t next_op;
    operation_t later_op;
    bit         good;
    int         guard;
    int         misses;
    int         stuck;

    guard = 0;
    misses = 0;
    stuck = 0;
    forever begin
      @(cycle_done);
      guard++;
      stuck++;
      if (guard > 3000) fail("trap phase found no suitable operation");
      if (last_live_cycle[t] == cycle - 1 && !stream[t].waiting && owed_count(t) == 0) begin
        next_op = stream[t].predict(image);
        later_op = op_after_next(t);
        if (d < 3) begin
          good = branch_kind ? (next_op.op_class == CLASS_BRANCH && !next_op.illegal) : !next_op.waits;
        end else begin
          good = !next_op.waits &&
                 (branch_kind ? (later_op.op_class == CLASS_BRANCH && !later_op.illegal) : !later_op.waits);
        end
        if (good) return;
        misses++;
      end
      if ((misses >= 8 || stuck >= 80) && owed_count(t) == 0) begin
        schedule_trap(cycle + 1, t, approach_start(t, d, branch_kind));
        wait_cycles(2);
        misses = 0;
        stuck = 0;
      end
    end
  endtask

  task automatic trap_phases();
    int        t;
    int        d;
    int        now;
    int        delay;
    bit        branch_kind;

    t = 2;
    for (int attempt = 0; attempt < 200; attempt++) begin
      setup_loop(t, 32'h0003_0000, 112, 3, 6, 50, 0);
      if (trap_loop_complete(t)) break;
    end
    if (!trap_loop_complete(t)) fail("could not build a trap loop with an approach for every search");
    branch_taken_percent = 30;
    redirect_delay_min = 3;
    redirect_delay_max = 3;
    fill_delay_min = 2;
    fill_delay_max = 5;
    start_threads(32'h1 << t);
    wait_cycles(300);
    wait_fabric_idle(t, 30);
    exact_latency[t] = 1'b1;

    // One trap with an operation in each stage, plain and branch
    for (int rep = 0; rep < 2; rep++) begin
      for (d = 0; d < 7; d++) begin
        for (int k = 0; k < 2; k++) begin
          branch_kind = (k == 1);
          find_trap_point(t, d, branch_kind);
          schedule_trap(cycle + d, t, random_region_start(t));
          wait_cycles(d + 12);
          wait_fabric_idle(t, 4);
        end
      end
    end

    // Two traps close together: the path count moves by two
    for (int gap = 1; gap <= 6; gap++) begin
      wait_live_op(t);
      if (stream[t].waiting) wait_live_op(t);
      now = cycle;
      delay = random_below(3);
      schedule_trap(now + delay, t, random_region_start(t));
      schedule_trap(now + 3 + gap, t, random_region_start(t));
      wait_cycles(gap + 16);
      wait_fabric_idle(t, 4);
    end
    exact_latency[t] = 1'b0;
  endtask

  task automatic late_redirect_phases();
    int        t;
    bit [31:0] data;
    bit [1:0]  resp;
    bit [30:0] elsewhere;

    t = 2;
    elsewhere = 31'h0004_0000 >> 1;
    for (int variant = 0; variant < 3; variant++) begin
      hold_owed[t] = 1'b1;
      // A wait operation issued before the hold still gets its redirect, so
      // the phase waits for that one to go and holds the next.
      while (stream[t].waiting) @(cycle_done);
      wait_waiting(t);
      wait_cycles(4);
      if (owed_count(t) != 1) fail("late redirect phase has no held redirect");
      stop_threads(32'h1 << t);
      wait_cycles(30);
      if (variant == 1) begin
        // Redirect while disabled: taken as pc, then the start replaces it
        release_owed(t, 1'b1, random_region_start(t));
        wait_cycles(10);
      end
      if (variant == 2) begin
        release_owed(t, 1'b1, random_region_start(t));
        wait_cycles(3);
        schedule_trap(cycle + 1, t, elsewhere);
        schedule_trap(cycle + 2, t, elsewhere + 31'd8);
        wait_cycles(10);
      end
      start_threads(32'h1 << t);
      wait_cycles(30);
      if (variant == 0) begin
        reg_read(12'h004, data, resp);
        if (data[t]) fail($sformatf("RUNNING bit %0d is set although the thread owes a redirect after its re-enable", t));
        if (owed_count(t) != 1) fail("owed redirect lost");
        release_owed(t, 1'b1, elsewhere);
      end
      hold_owed[t] = 1'b0;
      wait_live_op(t);
      wait_cycles(20);
      check_register(12'h004, expected_running(), "RUNNING after the restart");
    end
  endtask

  task automatic trap_storm();
    int        t;
    int        delay;
    bit [30:0] target;
    for (int i = 0; i < 16; i++) begin
      if (i != 2) setup_loop(i, 32'h0005_0000 + 32'(i) * 32'h400, random_range(96, 200), 3, 8, 50, 5);
    end
    start_threads(thread_mask(0, 16) & ~32'h4);
    fill_delay_min = 4;
    fill_delay_max = 30;
    redirect_delay_min = 1;
    redirect_delay_max = 6;
    for (int i = 0; i < 160; i++) begin
      wait_cycles(random_range(1, 12));
      t = random_below(16);
      if (start_unconfirmed[t]) continue;
      if (chance(80)) begin
        target = random_region_start(t);
      end else begin
        target = region_start[(t + 1) % 16] + 31'(random_below(64));
      end
      schedule_trap(cycle + 1, t, target);
      if (chance(25)) begin
        delay = random_range(1, 4);
        schedule_trap(cycle + 1 + delay, t, random_region_start(t));
      end
    end
  endtask

  task automatic back_in_loop(int t, bit [31:0] base);
    int guard;
    guard = 0;
    while (stream[t].waiting || owed_count(t) > 0 || stream[t].pc[30:6] != base[31:7]) begin
      @(cycle_done);
      guard++;
      if (guard > 1000) fail($sformatf("thread %0d did not come back to its loop", t));
    end
    wait_fabric_idle(t, 8);
  endtask

  // Two traps one cycle apart, or two for a straddling instruction, catch
  // the operation selected in the cycle of the first. Its write-back comes
  // after both, with a path count two ahead of its own, and must be
  // ignored. The second trap goes to a line that is not buffered, so that
  // no operation of the new path is selected before that write-back and
  // hides it. Every 32-bit instruction of the loop starts at an odd
  // halfword, so a target at halfword 3 or 7 straddles.
  task automatic trap_pair_phase();
    int        t;
    bit [31:0] base;
    bit [31:0] far;
    int        seen;
    int        guard;

    t = 2;
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(800);
    base = 32'h0003_4000;
    far = base + 32'h800;
    set_region(t, base, 128);
    region_starts[t].delete();
    image.write_half(base, random_plain16());
    for (int offset = 2; offset < 122; offset += 4) begin
      image.write_word(base + 32'(offset), random_plain32());
    end
    image.write_half(base + 122, random_plain16());
    image.write_word(base + 124, encode_jump(base + 124, base, 5'd0));
    write_straight(image, far, 28, 50);
    image.write_word(far + 28, encode_jump(far + 28, base, 5'd0));
    target_mode[t] = TARGET_PROGRAM;
    redirect_delay_min = 3;
    redirect_delay_max = 3;
    fill_delay_min = 2;
    fill_delay_max = 5;
    start_threads(32'h1 << t);

    // Plain operations, traps one cycle apart
    seen = stale_writebacks;
    for (int first = 2; first <= 5; first++) begin
      back_in_loop(t, base);
      guard = 0;
      forever begin
        @(cycle_done);
        guard++;
        if (guard > 1000) fail("trap pair phase found no run of plain operations");
        if (last_live_cycle[t] != cycle - 1 || stream[t].waiting || owed_count(t) > 0) continue;
        if (!stream[t].predict(image).waits && !op_after_next(t).waits) break;
      end
      schedule_trap(cycle + first, t, 31'((base + 32'h40) >> 1));
      schedule_trap(cycle + first + 1, t, far[31:1]);
      wait_cycles(first + 2);
    end
    if (stale_writebacks == seen) fail("no operation outlived two traps one cycle apart");

    // Straddling operations, traps one or two cycles apart
    for (int gap = 1; gap <= 2; gap++) begin
      seen = stale_writebacks;
      for (int first = 1; first <= 3; first++) begin
        back_in_loop(t, base);
        while (stream[t].waiting || owed_count(t) > 0) @(cycle_done);
        schedule_trap(cycle + 1, t, 31'((base + 32'(6 + 8 * (first % 2))) >> 1));
        schedule_trap(cycle + 1 + first, t, 31'((base + 32'h40) >> 1));
        schedule_trap(cycle + 1 + first + gap, t, far[31:1]);
        wait_cycles(first + gap + 2);
      end
      if (stale_writebacks == seen) fail($sformatf("no straddling operation outlived two traps %0d cycles apart", gap));
    end
    wait_cycles(60);
    stop_threads(32'h1 << t);
    wait_cycles(40);
    drain(800);
  endtask

  task automatic test_traps();
    trap_phases();
    late_redirect_phases();
    trap_storm();
    wait_cycles(100);
    trap_pair_phase();
    $display("traps: %0d traps, %0d dead operations, %0d live", traps_sent, dead_total, live_total);
    if (dead_total < 20) fail("traps left too few operations in flight to check");
  endtask

  // FILLS
  task automatic fill_storm();
    bit [31:0] mask;
    fill_delay_min = 1;
    fill_delay_max = 60;
    fill_gap_percent = 30;
    fill_req_ready_percent = 70;
    redirect_delay_min = 1;
    redirect_delay_max = 8;
    mask = 32'h0303_0303;
    for (int t = 0; t < THREADS; t++) begin
      if (mask[t]) begin
        set_region(t, 32'h0100_0000 + 32'(t) * 32'h1000, 1024);
        write_straight(image, start_address[t], 1024 - 4, 50);
        image.write_word(start_address[t] + 1020, encode_jump(start_address[t] + 1020, start_address[t], 5'd0));
        target_mode[t] = TARGET_SEQUENTIAL;
        region_starts[t].delete();
        for (int k = 0; k < 16; k++) region_starts[t].push_back(region_start[t] + 31'(32 * k));
      end
    end
    start_threads(mask);
    for (int i = 0; i < 60; i++) begin
      int        t;
      bit [30:0] target;
      wait_cycles(random_range(5, 25));
      t = random_below(2);
      t += 8 * random_below(4);
      target = random_region_start(t);
      target += 31'(2 * random_below(8));
      if (mask[t] && !start_unconfirmed[t]) schedule_trap(cycle + 1, t, target);
    end
    stop_threads(mask);
    wait_cycles(40);
    drain(800);
    fill_gap_percent = 0;
    fill_req_ready_percent = 100;
  endtask

  // A redirect lands while a line of the old window is being written.
  // Region A waits at a jump with line A+4 held in the fabric; the line is
  // released k cycles before or after the redirect to B+0x38, and line B+4
  // comes late, so a stale A+4 marked valid would issue at B+0x40. The code
  // of both sweeps is written and both threads are started before the
  // sweeps run side by side, so that random draws and register accesses
  // come in one order in every simulator.
  function automatic void stale_line_setup(int t);
    bit [31:0] region_a;
    bit [31:0] region_b;

    region_a = 32'h0200_0000 + 32'(t) * 32'h1000;
    region_b = region_a + 32'h800;
    set_region(t, region_a, 16 * 16);
    write_straight(image, region_a, 12, 50);
    image.write_word(region_a + 12, encode_jump(region_a + 12, region_a, 5'd0));
    write_straight(image, region_a + 16, 240, 50);
    write_straight(image, region_b, 16 * 16, 50);
    image.write_word(region_b + 32'h58, encode_jump(region_b + 32'h58, region_a, 5'd0));
    slow_line_delay[line_key(t, 28'(region_b[31:4] + 4))] = 80;
    target_mode[t] = TARGET_LIST;
    hold_line[line_key(t, 28'(region_a[31:4] + 4))] = 1'b1;
    hold_owed[t] = 1'b1;
    target_list[t].push_back(31'((region_b + 32'h38) >> 1));
  endfunction

  task automatic stale_line_sweep(int t, int offset_first);
    bit [31:0] region_a;
    bit [31:0] region_b;
    int        k;
    int        guard;
    bit        pending;

    region_a = 32'h0200_0000 + 32'(t) * 32'h1000;
    region_b = region_a + 32'h800;
    for (int i = 0; i < 12; i++) begin
      k = ((i + offset_first) % 12) - 2;

      // Waiting at the jump of A with only the held line outstanding
      guard = 0;
      forever begin
        @(cycle_done);
        pending = 1'b0;
        foreach (fill_pending[j]) begin
          if (fill_pending[j].held && fill_pending[j].thread == t) pending = 1'b1;
        end
        if (pending && stream[t].waiting && owed_count(t) == 1 && outstanding_req[t] == 1) break;
        guard++;
        if (guard > 1500) fail($sformatf("thread %0d: stale line set-up did not settle", t));
      end
      wait_cycles(2);
      hold_owed[t] = 1'b0;
      if (k < 0) begin
        release_owed(t, 1'b0, 0);
        wait_cycles(-k);
      end
      foreach (fill_pending[j]) begin
        if (fill_pending[j].held && fill_pending[j].thread == t) begin
          fill_pending[j].held = 1'b0;
          fill_pending[j].due = cycle;
        end
      end
      if (k >= 0) begin
        wait_cycles(k);
        release_owed(t, 1'b0, 0);
      end
      target_list[t].push_back(31'(region_a >> 1));

      // Through B+0x40 to the jump at B+0x58, then back to A
      guard = 0;
      while (!(stream[t].waiting && stream[t].pc[30:7] == region_b[31:8])) begin
        @(cycle_done);
        guard++;
        if (guard > 1500) fail($sformatf("thread %0d did not reach the jump in region B", t));
      end
      if (i < 11) begin
        hold_line[line_key(t, 28'(region_a[31:4] + 4))] = 1'b1;
        hold_owed[t] = 1'b1;
        target_list[t].push_back(31'((region_b + 32'h38) >> 1));
      end
    end
    wait_live_op(t);
    target_list[t].delete();
    target_mode[t] = TARGET_PROGRAM;
  endtask

  // A line reaches the fill check while a redirect of its thread is in the
  // input register. Line H = A+2 was requested in an old window and line
  // L = A+18, in the same bank slot, in the current one. L is written, then
  // a redirect moves the window to A and a second one to L in the next
  // cycle, while H is checked. H must be checked against the window of the
  // second redirect and dropped, or it overwrites L, which that redirect
  // marked valid.
  task automatic fill_hold_sweep(int t, int first_offset, int last_offset);
    bit [31:0] base;
    bit [27:0] line_h;
    bit [27:0] line_l;
    int        guard;
    int        held;
    int        now;

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      base = 32'h0600_0000 + 32'(t) * 32'h1000 + 32'(offset - first_offset) * 32'h400;
      line_h = 28'(base[31:4] + 2);
      line_l = 28'(base[31:4] + 18);
      set_region(t, base, 32 * 16);
      write_straight(image, base, 28, 50);
      image.write_word(base + 28, encode_jump(base + 28, base + 17 * 16, 5'd0));
      write_straight(image, base + 32, 14 * 16, 50);
      write_straight(image, base + 17 * 16, 12, 50);
      image.write_word(base + 17 * 16 + 12, encode_jump(base + 17 * 16 + 12, base, 5'd0));
      write_straight(image, base + 18 * 16, 14 * 16 - 4, 50);
      image.write_word(base + 32 * 16 - 4, encode_jump(base + 32 * 16 - 4, base + 18 * 16, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
      hold_line[line_key(t, line_h)] = 1'b1;
      hold_line[line_key(t, line_l)] = 1'b1;
      slow_line_delay[line_key(t, line_l)] = 80;
      hold_owed[t] = 1'b1;
      start_threads(32'h1 << t);

      // Waiting at the jump of A+1, then at the jump of A+17
      wait_waiting(t);
      release_owed(t, 1'b0, 0);
      guard = 0;
      forever begin
        @(cycle_done);
        held = 0;
        foreach (fill_pending[j]) begin
          if (fill_pending[j].held && fill_pending[j].thread == t) held++;
        end
        if (held == 2 && stream[t].waiting && owed_count(t) == 1 && outstanding_req[t] == 2 && !offering) break;
        guard++;
        if (guard > 1500) fail($sformatf("thread %0d: fill hold set-up did not settle", t));
      end
      hold_owed[t] = 1'b0;
      owed_queue = owed_queue.find(item) with (item.thread != t);

      // L now, H in the next cycle, and the two redirects
      now = cycle;
      foreach (fill_pending[j]) begin
        if (fill_pending[j].held && fill_pending[j].thread == t) begin
          fill_pending[j].held = 1'b0;
          fill_pending[j].due = (fill_pending[j].line == line_l) ? now : now + 1;
        end
      end
      schedule_trap(now + offset, t, 31'(base >> 1));
      schedule_trap(now + offset + 1, t, 31'((base + 18 * 16) >> 1));
      wait_cycles(offset + 150);
      stop_threads(32'h1 << t);
      wait_cycles(30);
      drain(600);
      slow_line_delay.delete();
    end
  endtask

  // FENCE.I with lines outstanding: lines requested before it hold old code.
  int fences_with_outstanding;

  task automatic fence_phase(int t, int repeats);
    bit [31:0] base;
    bit [31:0] fence_at;
    int        fence_line;
    int        guard;

    base = 32'h0300_0000 + 32'(t) * 32'h1000;
    for (int r = 0; r < repeats; r++) begin
      set_region(t, base, 256);
      fence_at = base + 32'h10 + 32'(4 * random_below(6));
      fence_line = int'((fence_at - base) >> 4);
      write_straight(image, base, int'(fence_at - base), 50);
      image.write_word(fence_at, random_i_type(3'b001, OPCODE_FENCE, 0));
      write_straight(image, fence_at + 4, int'(base + 252 - fence_at - 4), 50);
      image.write_word(base + 252, encode_jump(base + 252, base, 5'd0));
      for (int line = fence_line + 1; line < fence_line + 10; line++) begin
        slow_line_delay[line_key(t, 28'(base[31:4] + line))] = 50 + 10 * (line - fence_line);
      end
      target_mode[t] = TARGET_PROGRAM;
      fence_rewrite[t] = 1'b1;
      redirect_delay_min = (r % 2 == 0) ? 2 : 90;
      redirect_delay_max = redirect_delay_min;
      start_threads(32'h1 << t);
      guard = 0;
      while (!fence_blocked[t]) begin
        @(cycle_done);
        guard++;
        if (guard > 1000) fail($sformatf("thread %0d never reached its FENCE.I", t));
      end
      if (outstanding_req[t] > 0) fences_with_outstanding++;
      fence_rewrite[t] = 1'b0;
      slow_line_delay.delete();
      wait_live_op(t);
      wait_cycles(200);
      stop_threads(32'h1 << t);
      wait_cycles(30);
      drain(600);
      base += 32'h400;
    end
    redirect_delay_min = 2;
    redirect_delay_max = 2;
  endtask

  // A jump at the end of line 14 of a 16-line group goes over line 15 to
  // line 16, and the thread loops in lines 16 to 19. The fabric holds line 15
  // until then, so it comes in one group below the PC line and must still
  // be taken into the window.
  task automatic group_wrap_phase(int t);
    bit [31:0] group;
    bit [31:0] base;
    bit [27:0] skipped;
    bit        found;
    int        guard;

    group = 32'h0500_0000 + 32'(t) * 32'h1000;
    base = group + 32'h80;
    skipped = 28'(group[31:4] + 15);
    set_region(t, base, 12 * 16);
    write_straight(image, base, 6 * 16 + 12, 50);
    image.write_word(group + 32'hec, encode_jump(group + 32'hec, group + 32'h104, 5'd0));
    write_straight(image, group + 32'hf0, 16, 50);
    write_straight(image, group + 32'h100, 4, 0);
    write_straight(image, group + 32'h104, 3 * 16 + 8, 50);
    image.write_word(group + 32'h13c, encode_jump(group + 32'h13c, group + 32'h104, 5'd0));
    target_mode[t] = TARGET_PROGRAM;
    hold_line[line_key(t, skipped)] = 1'b1;
    start_threads(32'h1 << t);

    guard = 0;
    while (stream[t].pc[30:3] < 28'(group[31:4] + 16)) begin
      @(cycle_done);
      guard++;
      if (guard > 1000) fail($sformatf("thread %0d never reached line 16 of its group", t));
    end
    wait_live_op(t);
    wait_live_op(t);
    found = 1'b0;
    foreach (fill_pending[j]) begin
      if (fill_pending[j].held && fill_pending[j].thread == t && fill_pending[j].line == skipped) begin
        fill_pending[j].held = 1'b0;
        fill_pending[j].due = cycle;
        found = 1'b1;
      end
    end
    if (!found) fail($sformatf("thread %0d: line %07h was not held in the fabric", t, skipped));
    wait_fabric_idle(t, 20);
    wait_cycles(100);
    stop_threads(32'h1 << t);
    wait_cycles(30);
    drain(600);
  endtask

  // A trap lands on the edge where a FENCE.I ends: the FENCE.I redirect has
  // arrived, no line is outstanding and the trap's target lies in the
  // requested part of the window. The trap follows the FENCE.I redirect by
  // 0 to 3 cycles, and only compressed code follows the FENCE.I, so every
  // halfword is an instruction start.
  task automatic fence_edge_sweep(int t);
    bit [31:0] base;
    bit [31:0] fence_at;
    int        guard;

    for (int gap = 0; gap < 4; gap++) begin
      base = 32'h0520_0000 + 32'(t) * 32'h1000 + 32'(gap) * 32'h200;
      fence_at = base + 32;
      set_region(t, base, 256);
      write_straight(image, base, 32, 50);
      image.write_word(fence_at, encode_i(12'h000, 5'd0, 3'b001, 5'd0, OPCODE_FENCE));
      write_straight(image, fence_at + 4, 216, 100);
      image.write_word(base + 252, encode_jump(base + 252, base, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
      hold_owed[t] = 1'b1;
      start_threads(32'h1 << t);

      guard = 0;
      while (!fence_blocked[t]) begin
        @(cycle_done);
        guard++;
        if (guard > 1000) fail($sformatf("thread %0d never reached its FENCE.I", t));
      end
      wait_fabric_idle(t, 8);
      hold_owed[t] = 1'b0;
      release_owed(t, 1'b0, 0);
      schedule_trap(cycle + gap, t, 31'((fence_at + 16) >> 1));
      wait_live_op(t);
      wait_cycles(100);
      stop_threads(32'h1 << t);
      wait_cycles(30);
      drain(600);
    end
  endtask

  // Disable and re-enable with lines outstanding, with new code at START.
  task automatic reenable_phase(int t, int repeats);
    bit [31:0] base;
    base = 32'h0400_0000 + 32'(t) * 32'h1000;
    set_region(t, base, 512);
    write_straight(image, base, 508, 50);
    image.write_word(base + 508, encode_jump(base + 508, base, 5'd0));
    target_mode[t] = TARGET_PROGRAM;
    fill_delay_min = 40;
    fill_delay_max = 90;
    start_threads(32'h1 << t);
    for (int r = 0; r < repeats; r++) begin
      wait_cycles(random_range(40, 120));
      if (outstanding_req[t] == 0) wait_cycles(1);
      stop_threads(32'h1 << t);
      wait_cycles(30);
      write_straight(image, base, 508, 50);
      image.write_word(base + 508, encode_jump(base + 508, base, 5'd0));
      update_enable(32'h1 << t, 32'h0);
      wait_live_op(t);
    end
    wait_cycles(100);
    stop_threads(32'h1 << t);
    fill_delay_min = 4;
    fill_delay_max = 12;
  endtask

  // FENCE.I in the last word of a line, in straight code with a full
  // window. Its write-back moves PC to the next line, which leaves room for
  // one more request, and its redirect comes late, after every line it
  // waits for has been written. No request may follow the FENCE.I until
  // that redirect.
  task automatic fence_room_phase(int t);
    bit [31:0] base;
    bit [31:0] fence_at;
    bit [27:0] fence_line;
    int        guard;

    for (int r = 0; r < 2; r++) begin
      base = 32'h0540_0000 + 32'(t) * 32'h1000 + 32'(r) * 32'h400;
      fence_at = base + 32'(16 * (10 + r) + 12);
      fence_line = fence_at[31:4];
      set_region(t, base, 256);
      region_starts[t].delete();
      write_straight(image, base, int'(fence_at - base), 50);
      image.write_word(fence_at, encode_i(12'h000, 5'd0, 3'b001, 5'd0, OPCODE_FENCE));
      write_straight(image, fence_at + 4, int'(base + 252 - fence_at - 4), 50);
      image.write_word(base + 252, encode_jump(base + 252, base, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
      fence_redirect_delay = 60;
      start_threads(32'h1 << t);

      guard = 0;
      while (!fence_blocked[t]) begin
        @(cycle_done);
        guard++;
        if (guard > 1000) fail($sformatf("thread %0d never reached its FENCE.I", t));
      end
      if (previous_line[t] > fence_line + 28'd8) begin
        fail($sformatf("thread %0d had requested up to line %07h, so its FENCE.I at %08h left no room for a request",
                       t, previous_line[t], fence_at));
      end
      wait_live_op(t);
      fence_redirect_delay = 0;
      wait_cycles(60);
      stop_threads(32'h1 << t);
      wait_cycles(30);
      drain(600);
    end
  endtask

  // FENCE.I with its redirect late. In the first round it is the second
  // operation after the start, and fill_req_ready falls once the first line
  // has been taken, so requests of the burst that follows the start are
  // still held when the FENCE.I is decoded. It stays low until eight cycles
  // after the FENCE.I reaches the pins, so they are offered after it and
  // must be accepted. In the second round the FENCE.I is the last word of
  // line 6 and fill_req_ready stays high. The line advance of the FENCE.I
  // itself would then make the thread form a request in the cycle after
  // the decode, which the request check rejects.
  task automatic fence_held_request_phase(int t);
    bit [31:0] base;
    bit [31:0] fence_at;
    bit [27:0] fence_line;
    int        held;
    int        guard;

    fill_delay_min = 2;
    fill_delay_max = 5;
    for (int r = 0; r < 2; r++) begin
      base = 32'h0580_0000 + 32'(t) * 32'h1000 + 32'(r) * 32'h400;
      fence_at = base + (r == 0 ? 32'd4 : 32'(16 * 6 + 12));
      fence_line = fence_at[31:4];
      set_region(t, base, 256);
      region_starts[t].delete();
      image.write_word(base, random_plain32());
      write_straight(image, base + 4, int'(fence_at - base) - 4, 50);
      image.write_word(fence_at, encode_i(12'h000, 5'd0, 3'b001, 5'd0, OPCODE_FENCE));
      write_straight(image, fence_at + 4, int'(base + 252 - fence_at - 4), 50);
      image.write_word(base + 252, encode_jump(base + 252, base, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
      fence_redirect_delay = 60;
      held = fence_held_requests;
      start_threads(32'h1 << t);

      guard = 0;
      while (!fence_blocked[t]) begin
        if (r == 0 && have_previous[t] && previous_line[t] == base[31:4]) fill_req_ready_percent = 0;
        @(cycle_done);
        guard++;
        if (guard > 1000) fail($sformatf("thread %0d never reached its FENCE.I", t));
      end
      if (r == 1 && previous_line[t] > fence_line + 28'd8) begin
        fail($sformatf("thread %0d had requested up to line %07h, so its FENCE.I at %08h left no room for a request",
                       t, previous_line[t], fence_at));
      end
      wait_cycles(8);
      fill_req_ready_percent = 100;
      wait_live_op(t);
      if (r == 0 && fence_held_requests == held) begin
        fail($sformatf("no request of thread %0d held by fill_req_ready was offered after its FENCE.I", t));
      end
      fence_redirect_delay = 0;
      wait_cycles(60);
      stop_threads(32'h1 << t);
      wait_cycles(30);
      drain(600);
    end
  endtask

  // Lines L and L+1 of an old window arrive after the window restarts at
  // L with only L requested. The block holds fill requests of another
  // window with fill_req_ready low, so the thread runs from the last word
  // of L through L+1 into L+2 without a request pick. It must then request
  // L+2, its PC line. The thread starts one line below L and issues there
  // before the first trap, as the bench model keeps a start pending until
  // the first live operation.
  task automatic unrequested_run_phase(int t);
    bit [31:0] base;
    bit [31:0] far;
    bit [27:0] line;
    bit [27:0] far_line;
    int        held;
    int        guard;

    base = 32'h0560_0000 + 32'(t) * 32'h1000;
    far = base + 32'h800;
    line = 28'(base[31:4] + 1);
    far_line = far[31:4];
    set_region(t, base, 256);
    region_starts[t].delete();
    write_straight(image, base, 252, 0);
    image.write_word(base + 252, encode_jump(base + 252, base, 5'd0));
    write_straight(image, far, 160, 0);
    target_mode[t] = TARGET_PROGRAM;
    hold_line[line_key(t, line)] = 1'b1;
    hold_line[line_key(t, line + 28'd1)] = 1'b1;
    for (int k = 0; k < 9; k++) hold_line[line_key(t, far_line + 28'(k))] = 1'b1;
    fill_req_ready_percent = 100;
    start_threads(32'h1 << t);

    // Old window: L-1 to L+7 requested, L and L+1 held
    guard = 0;
    forever begin
      @(cycle_done);
      held = 0;
      foreach (fill_pending[j]) begin
        if (fill_pending[j].held && fill_pending[j].thread == t) held++;
      end
      if (held == 2 && outstanding_req[t] == 2 && previous_line[t] == line + 28'd7 && live_ops[t] > 0 && !fill_req_valid) break;
      guard++;
      if (guard > 600) fail($sformatf("thread %0d: old window set-up did not settle", t));
    end

    // Far window: M to M+6 taken, M+7 and M+8 left in the block
    fill_req_ready_percent = 0;
    schedule_trap(cycle + 1, t, far[31:1]);
    wait_cycles(8);
    fill_req_ready_percent = 100;
    guard = 0;
    while (previous_line[t] != far_line + 28'd6) begin
      @(cycle_done);
      guard++;
      if (guard > 100) fail($sformatf("thread %0d did not request line %07h", t, far_line + 28'd6));
    end
    fill_req_ready_percent = 0;
    wait_cycles(4);
    if (fill_req_valid !== 1'b1 || fill_req_addr !== far_line + 28'd7) begin
      fail($sformatf("thread %0d: line %07h is not waiting on the request channel", t, far_line + 28'd7));
    end

    // Restart at the last word of L, then the held lines
    schedule_trap(cycle + 1, t, 31'((base + 28) >> 1));
    wait_cycles(4);
    foreach (fill_pending[j]) begin
      if (fill_pending[j].held && fill_pending[j].thread == t) begin
        fill_pending[j].held = 1'b0;
        fill_pending[j].due = cycle;
      end
    end
    guard = 0;
    while (stream[t].pc[30:3] != line + 28'd2) begin
      @(cycle_done);
      guard++;
      if (guard > 100) fail($sformatf("thread %0d did not run through line %07h", t, line + 28'd1));
    end

    // The PC line must follow the requests left in the block
    fill_req_ready_percent = 100;
    guard = 0;
    while (previous_line[t] != line + 28'd2) begin
      @(cycle_done);
      if (previous_line[t] == line + 28'd1) begin
        fail($sformatf("thread %0d requested line %07h in the new window, so it never ran past its requested lines", t, line + 28'd1));
      end
      guard++;
      if (guard > 100) begin
        fail($sformatf("thread %0d ran into line %07h past its requested lines and never requested it", t, line + 28'd2));
      end
    end
    foreach (fill_pending[j]) begin
      if (fill_pending[j].held && fill_pending[j].thread == t) begin
        fill_pending[j].held = 1'b0;
        fill_pending[j].due = cycle;
      end
    end
    wait_live_op(t);
    wait_cycles(100);
    stop_threads(32'h1 << t);
    wait_cycles(30);
    drain(600);
  endtask

  // A jump at the end of line 1 of a new window goes to line 8, which has
  // been requested, so the window is kept with eight lines behind the PC.
  // Line 16 takes the slot of line 0 and comes late, and the thread must
  // wait for it there, not read line 0 from the slot.
  task automatic far_kept_jump(int t);
    bit [31:0] base;
    bit [31:0] target;
    bit [27:0] late_line;
    int        guard;

    base = 32'h0580_0000 + 32'(t) * 32'h1000;
    target = base + 32'h80;
    late_line = 28'(base[31:4] + 16);
    set_region(t, base, 24 * 16);
    region_starts[t].delete();
    write_straight(image, base, 28, 50);
    image.write_word(base + 28, encode_jump(base + 28, target, 5'd0));
    write_straight(image, base + 32, int'(target - base) - 32, 50);
    write_straight(image, target, int'(base + 24 * 16 - target) - 4, 50);
    image.write_word(base + 24 * 16 - 4, encode_jump(base + 24 * 16 - 4, target, 5'd0));
    slow_line_delay[line_key(t, late_line)] = 250;
    target_mode[t] = TARGET_PROGRAM;
    hold_owed[t] = 1'b1;
    start_threads(32'h1 << t);

    // Window full before the jump is taken
    wait_waiting(t);
    wait_fabric_idle(t, 8);
    hold_owed[t] = 1'b0;
    release_owed(t, 1'b0, 0);

    guard = 0;
    while (stream[t].pc[30:3] <= late_line) begin
      @(cycle_done);
      guard++;
      if (guard > 1500) fail($sformatf("thread %0d did not run past line %07h", t, late_line));
    end
    slow_line_delay.delete();
    stop_threads(32'h1 << t);
    wait_cycles(30);
    drain(600);
  endtask

  // A trap to the line just below the base of a new window, two or four
  // lines into it. That line was never requested, so the window restarts
  // there and the thread runs on.
  task automatic below_base_trap(int t);
    bit [31:0] base;
    bit [27:0] first_line;
    int        guard;

    for (int lines_in = 2; lines_in <= 4; lines_in += 2) begin
      base = 32'h05a0_0000 + 32'(t) * 32'h1000 + 32'(lines_in) * 32'h200;
      first_line = 28'(base[31:4] + 4);
      write_straight(image, base, 48, 50);
      write_straight(image, base + 48, 16, 50);
      write_straight(image, base + 64, 28 * 16 - 4, 50);
      image.write_word(base + 32 * 16 - 4, encode_jump(base + 32 * 16 - 4, base, 5'd0));
      set_region(t, base + 64, 28 * 16);
      region_starts[t].delete();
      target_mode[t] = TARGET_PROGRAM;
      start_threads(32'h1 << t);

      guard = 0;
      while (start_unconfirmed[t] || stream[t].pc[30:3] != 28'(first_line + lines_in)) begin
        @(cycle_done);
        guard++;
        if (guard > 800) fail($sformatf("thread %0d did not reach line %0d of its window", t, lines_in));
      end
      schedule_trap(cycle + 1, t, {28'(first_line - 1), 3'd0});
      wait_cycles(2);
      wait_live_op(t);
      wait_cycles(40);
      stop_threads(32'h1 << t);
      wait_cycles(30);
      drain(600);
    end
  endtask

  task automatic window_edge_cases();
    far_kept_jump(2);
    below_base_trap(30);
    fence_phase(3, 1);
  endtask

  // A thread is disabled while lines 4 to 7 of its window wait in the
  // fabric, its code is rewritten and it is enabled again at the same
  // START. Those lines hold the old code of lines in the new window and
  // their new requests come late, so the start must wait until the held
  // lines are back.
  task automatic held_restart_phase();
    int        threads [2] = '{14, 31};
    int        t;
    bit [31:0] base;
    bit [27:0] first_held;
    int        held;
    int        guard;

    foreach (threads[i]) begin
      t = threads[i];
      base = 32'h0580_0000 + 32'(t) * 32'h1000;
      first_held = 28'(base[31:4] + 4);
      set_region(t, base, 256);
      region_starts[t].delete();
      write_straight(image, base, 252, 50);
      image.write_word(base + 252, encode_jump(base + 252, base, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
      for (int k = 0; k < 4; k++) hold_line[line_key(t, first_held + 28'(k))] = 1'b1;
      start_threads(32'h1 << t);

      // Waiting at line 4 with only the held lines outstanding
      guard = 0;
      forever begin
        @(cycle_done);
        held = 0;
        foreach (fill_pending[j]) begin
          if (fill_pending[j].held && fill_pending[j].thread == t) held++;
        end
        if (held == 4 && outstanding_req[t] == 4 && stream[t].pc[30:3] >= first_held - 28'd1) break;
        guard++;
        if (guard > 600) fail($sformatf("thread %0d: held restart set-up did not settle", t));
      end
      wait_cycles(20);
      stop_threads(32'h1 << t);
      wait_cycles(30);

      // New code and late lines, then the old lines after the enable
      write_straight(image, base, 252, 50);
      image.write_word(base + 252, encode_jump(base + 252, base, 5'd0));
      for (int k = 0; k < 4; k++) slow_line_delay[line_key(t, first_held + 28'(k))] = 120;
      update_enable(32'h1 << t, 32'h0);
      wait_cycles(40);
      foreach (fill_pending[j]) begin
        if (fill_pending[j].held && fill_pending[j].thread == t) begin
          fill_pending[j].held = 1'b0;
          fill_pending[j].due = cycle;
        end
      end
      guard = 0;
      while (stream[t].pc[30:3] < first_held + 28'd5) begin
        @(cycle_done);
        guard++;
        if (guard > 600) fail($sformatf("thread %0d did not run past line %07h after its restart", t, first_held + 28'd4));
      end
      slow_line_delay.delete();
      stop_threads(32'h1 << t);
      wait_cycles(30);
      drain(600);
    end
  endtask

  task automatic test_fills();
    fill_storm();
    fill_delay_min = 2;
    fill_delay_max = 5;
    redirect_delay_min = 2;
    redirect_delay_max = 2;
    stale_line_setup(4);
    stale_line_setup(13);
    start_threads(32'h0000_2010);
    fork
      stale_line_sweep(4, 0);
      stale_line_sweep(13, 6);
    join
    stop_threads(32'h0000_2010);
    fill_delay_min = 2;
    fill_delay_max = 5;
    fill_hold_sweep(9, 0, 3);
    fence_phase(6, 4);
    if (fences_with_outstanding == 0) fail("no FENCE.I was reached with a line request outstanding");
    group_wrap_phase(10);
    fence_edge_sweep(11);
    reenable_phase(7, 3);
    fence_room_phase(14);
    unrequested_run_phase(12);
    fence_held_request_phase(5);
    held_restart_phase();
    window_edge_cases();
    wait_cycles(50);
    $display("fills: %0d requests, %0d lines, %0d FENCE.I, %0d live operations", requests_total, lines_total, fences_done, live_total);
  endtask

  // STALLS
  task automatic test_stall();
    int t;
    int duration;

    t = 3;
    setup_loop(t, 32'h0006_0000, 200, 4, 9, 50, 0);
    branch_taken_percent = 40;
    redirect_delay_min = 2;
    redirect_delay_max = 3;
    start_threads(32'h1 << t);
    wait_cycles(200);

    // Every phase against the selection of one thread
    for (int phase = 0; phase < 6; phase++) begin
      for (int i = 0; i < 4; i++) begin
        duration = (i == 3) ? 7 : i + 1;
        wait_live_op(t);
        if (stream[t].waiting) wait_live_op(t);
        wait_cycles(phase);
        stall_level[t] = 1'b1;
        wait_cycles(duration);
        stall_level[t] = 1'b0;
        wait_cycles(6);
      end
    end

    // Random stalls over many threads
    for (int i = 0; i < 16; i++) begin
      if (i != t) setup_loop(i, 32'h0007_0000 + 32'(i) * 32'h400, random_range(96, 200), 3, 9, 50, 3);
    end
    start_threads(thread_mask(0, 16));
    for (int i = 0; i < 1500; i++) begin
      wait_cycles(1);
      for (int j = 0; j < 16; j++) begin
        if (chance(stall_level[j] ? 30 : 4)) stall_level[j] = ~stall_level[j];
      end
    end
    stall_level = 32'h0;
    wait_cycles(50);
    $display("stall: %0d live operations after a stall rose, %0d live in all", ops_after_stall_seen, live_total);
    if (ops_after_stall_seen < 20) fail("stall run saw too few operations after a stall");
  endtask

  // CREDITS
  // Threads 6 and 14 share bank 6 and wait for credits, which come back one
  // at a time. Thread 14 is stalled in the cycle before each credit can be
  // spent, so that the bank sees thread 6 alone in a cycle with no credit.
  // That cycle must not pass the turn on, or thread 14 takes every credit
  // and thread 6 never issues. Lines come back within a few cycles, so the
  // fill writes to the bank fall between the credits.
  task automatic bank_share_phase();
    bit [31:0] mask;
    bit [31:0] base;
    int        guard;

    mask = 32'h0000_4040;
    for (int t = 6; t <= 14; t += 8) begin
      base = 32'h0018_0000 + 32'(t) * 32'h1000;
      set_region(t, base, 1024);
      region_starts[t].delete();
      write_straight(image, base, 1020, 0);
      image.write_word(base + 1020, encode_jump(base + 1020, base, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
    end
    credit_delay_min = 2;
    credit_delay_max = 2;
    fill_delay_min = 2;
    fill_delay_max = 6;
    liveness_off = 1'b1;
    credit_hold = 1'b1;
    credit_release = 0;
    start_threads(mask);

    // Pool spent, then both windows full
    guard = 0;
    while (issued_total - returned_total < CREDITS) begin
      @(cycle_done);
      guard++;
      if (guard > 400) fail("threads 6 and 14 did not spend the credit pool");
    end
    wait_fabric_idle(6, 8);
    wait_fabric_idle(14, 8);
    liveness_off = 1'b0;

    for (int round = 0; round < 30; round++) begin
      wait_cycles(22);
      stall_level[14] = 1'b1;
      wait_cycles(1);
      stall_level[14] = 1'b0;
      credit_release = 1;
      wait_cycles(1);
    end

    credit_hold = 1'b0;
    stop_threads(mask);
    wait_cycles(40);
    drain(600);
  endtask

  // Each operation seen while the probe was armed takes one of the
  // expected selection cycles, either of its two after a dropped selection.
  function automatic bit probes_match(int expected[$]);
    int  order[$];
    bit  used[$];
    bit  found;
    if (probe_cycles.size() != expected.size()) return 1'b0;
    expected.sort();
    foreach (expected[i]) used.push_back(1'b0);
    foreach (probe_cycles[i]) order.push_back(i);
    order.sort() with (probe_late_cycles[item]);
    foreach (order[k]) begin
      found = 1'b0;
      foreach (expected[i]) begin
        if (!found && !used[i] && expected[i] >= probe_cycles[order[k]] && expected[i] <= probe_late_cycles[order[k]]) begin
          used[i] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string probe_text();
    string text;
    text = "";
    foreach (probe_cycles[i]) begin
      text = {text, i > 0 ? ", " : "", $sformatf("%0d", probe_cycles[i])};
      if (probe_late_cycles[i] != probe_cycles[i]) text = {text, $sformatf(" or %0d", probe_late_cycles[i])};
    end
    return text == "" ? "none" : text;
  endfunction

  // True when none of the threads can have a dropped selection from this
  // cycle on, so that every credit spent from now gives an operation.
  function automatic bit drop_quiet(bit [31:0] mask);
    for (int t = 0; t < THREADS; t++) begin
      if (mask[t] && drop_current[t].valid && drop_current[t].to >= cycle) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_drop_quiet(bit [31:0] mask, int limit, output bit quiet);
    for (int guard = 0; guard < limit && !drop_quiet(mask); guard++) @(cycle_done);
    quiet = drop_quiet(mask);
  endtask

  task automatic test_credits();
    int    issued_before;
    int    now;
    int    count;
    int    returned[$];
    int    expected[$];
    int    t;
    int    released;
    int    judged;
    bit    quiet;

    for (int t = 0; t < THREADS; t++) begin
      setup_loop(t, 32'h0008_0000 + 32'(t) * 32'h400, random_range(160, 224), 6, 12, 50, 0);
    end
    redirect_delay_min = 2;
    redirect_delay_max = 4;
    credit_delay_min = 5;
    credit_delay_max = 40;
    start_threads(32'hffff_ffff);
    wait_cycles(1200);

    // Pool empty: nothing issues until a credit comes back
    liveness_off = 1'b1;
    credit_hold = 1'b1;
    credit_release = 0;
    wait_cycles(60);
    if (issued_total - returned_total != CREDITS) begin
      fail($sformatf("with no credit returned the block stopped at %0d operations outstanding, expected %0d",
                     issued_total - returned_total, CREDITS));
    end
    check_register(12'h008, 32'h0, "CREDITS with the pool empty");

    // A dropped selection spends a credit that the pins do not show, and
    // the credit comes back five cycles later. Each round therefore waits
    // until no thread can make one, and is left out if that takes too long.
    judged = 0;
    for (int round = 0; round < 12; round++) begin
      count = (round % 4) + 1;
      wait_cycles(12);
      wait_drop_quiet(32'hffff_ffff, 100, quiet);
      if (!quiet) continue;
      judged++;
      issued_before = issued_total;
      probe_cycles.delete();
      probe_late_cycles.delete();
      probe_armed = 1'b1;
      credit_release = count;
      @(cycle_done);
      now = cycle - 1;
      wait_cycles(10);
      probe_armed = 1'b0;
      if (issued_total - issued_before != count) begin
        fail($sformatf("%0d credits returned in cycle %0d, %0d operations issued", count, now, issued_total - issued_before));
      end
      expected.delete();
      repeat (count) expected.push_back(now + 1);
      if (!probes_match(expected)) begin
        fail($sformatf("%0d credits returned on the pins in cycle %0d were spent by selections in cycles %s, expected %0d",
                       count, now, probe_text(), now + 1));
      end
    end
    if (judged < 8) fail($sformatf("only %0d of 12 credit returns came with no dropped selection possible", judged));

    // One thread let go from a stall, and one credit returned in the cycle
    // of the release or up to two cycles after it. The thread is ready from
    // the cycle after the release, so the credit must be spent in the cycle
    // after it returns. Each bank takes its turn. A fill write into the bank
    // holds the read back, so the release waits until the bank's threads
    // have no line outstanding, and a round that still meets a write is not
    // judged.
    stall_level = 32'hffff_ffff;
    judged = 0;
    for (int round = 0; round < 24; round++) begin
      t = round / 3 + 8 * random_below(4);
      wait_cycles(30);
      wait_bank_quiet(t % 8, 8);
      wait_drop_quiet(32'h1 << t, 100, quiet);
      if (!quiet) continue;
      probe_cycles.delete();
      probe_late_cycles.delete();
      probe_armed = 1'b1;
      stall_level[t] = 1'b0;
      released = cycle;
      wait_cycles(round % 3);
      credit_release = 1;
      @(cycle_done);
      now = cycle - 1;
      wait_cycles(10);
      probe_armed = 1'b0;
      stall_level[t] = 1'b1;
      if (bank_contended(t, now + 1)) continue;
      judged++;
      expected.delete();
      expected.push_back(now + 1);
      if (!probes_match(expected)) begin
        fail($sformatf("thread %0d let go from its stall in cycle %0d and a credit returned in cycle %0d: %0d selections, in cycles %s, expected one in cycle %0d",
                       t, released, now, probe_cycles.size(), probe_text(), now + 1));
      end
    end
    $display("credits: %0d of 24 stall releases judged, the others met a fill write or a possible dropped selection", judged);
    if (judged < 16) fail($sformatf("only %0d of 24 stall releases were free of fill writes and dropped selections", judged));

    // One credit a cycle, with one thread of each bank let go from a stall
    // in the cycle of the first credit or up to two cycles before it. The
    // threads are ready together, and one that a credit did not reach is
    // still ready for the next, so each credit must be spent by a selection
    // in the cycle after it returns.
    stall_level = 32'hffff_ffff;
    judged = 0;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(40);
      wait_drop_quiet(32'h0000_00ff, 100, quiet);
      if (!quiet) continue;
      judged++;
      returned.delete();
      probe_cycles.delete();
      probe_late_cycles.delete();
      probe_armed = 1'b1;
      stall_level = 32'hffff_ff00;
      wait_cycles(round % 3);
      for (int k = 0; k < 5; k++) begin
        credit_release = 1;
        @(cycle_done);
        returned.push_back(cycle - 1);
      end
      wait_cycles(10);
      probe_armed = 1'b0;
      stall_level = 32'hffff_ffff;
      if (probe_cycles.size() != returned.size()) begin
        fail($sformatf("%0d credits returned one a cycle from cycle %0d, %0d operations issued",
                       returned.size(), returned[0], probe_cycles.size()));
      end
      expected.delete();
      foreach (returned[i]) expected.push_back(returned[i] + 1);
      if (!probes_match(expected)) begin
        fail($sformatf("credits returned one a cycle in cycles %0d to %0d were spent by selections in cycles %s, expected %0d to %0d",
                       returned[0], returned[returned.size() - 1], probe_text(), returned[0] + 1, returned[returned.size() - 1] + 1));
      end
    end
    if (judged < 4) fail($sformatf("only %0d of 6 rounds of one credit a cycle came with no dropped selection possible", judged));
    stall_level = 32'h0;
    credit_hold = 1'b0;
    liveness_off = 1'b0;

    // Returns at two cycles
    credit_delay_min = 2;
    credit_delay_max = 2;
    wait_cycles(600);
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(600);
    check_credits_register("after the pool refilled");
    check_register(12'h008, 32'(CREDITS), "CREDITS when idle");
    bank_share_phase();
  endtask

  // Three reads are taken back to back while rready is low, so the first
  // one's response waits and the other two stay in the read channel. A
  // write to the register of the third one arrives behind them and must not
  // be performed before that read.
  task automatic reads_ahead_of_write();
    int        t;
    int        guard;
    bit [11:0] address;
    bit [31:0] old_value;

    t = random_below(THREADS);
    address = 12'h080 + 12'(4 * t);
    old_value = shadow_start[t];
    axi_lock();
    b_results.delete();
    r_results.delete();
    rready_percent = 0;
    bready_percent = 100;
    queue_read(12'h008);
    queue_read(12'h004);
    queue_read(address);
    queue_write(address, ~old_value, 4'hf, 6, 6);
    guard = 0;
    while (shadow_start[t] == old_value) begin
      @(reg_cycle_done);
      guard++;
      if (guard > 100) fail("write behind the held reads did not arrive");
    end
    if (r_expected.size() != 3 || r_results.size() != 0) begin
      fail($sformatf("write arrived with %0d reads taken and %0d answered, expected 3 and 0",
                     r_expected.size(), r_results.size()));
    end
    repeat (8) @(reg_cycle_done);
    rready_percent = 100;
    wait_reads(3);
    wait_writes(1);
    b_results.delete();
    r_results.delete();
    axi_unlock();
  endtask

  // HANDSHAKES
  // The fabric raises fill_req_ready only in the cycle after one with
  // fill_req_valid high, and then at random, so a request that follows an
  // idle cycle is always offered with ready low. Eight threads run straight
  // code, which gives requests one at a time, and a transfer often leaves
  // the request register empty.
  task automatic answered_ready_phase();
    bit [31:0] base;
    for (int t = 0; t < 8; t++) begin
      base = 32'h000b_0000 + 32'(t) * 32'h1000;
      set_region(t, base, 2048);
      region_starts[t].delete();
      write_straight(image, base, 2044, 50);
      image.write_word(base + 2044, encode_jump(base + 2044, base, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
    end
    fill_req_answer = 1'b1;
    fill_req_ready_percent = 60;
    fill_delay_min = 1;
    fill_delay_max = 20;
    start_threads(32'h0000_00ff);
    for (int t = 0; t < 8; t++) wait_live_op(t);
    wait_cycles(600);
    stop_threads(32'h0000_00ff);
    wait_cycles(40);
    fill_req_answer = 1'b0;
    fill_req_ready_percent = 100;
    drain(800);
  endtask

  task automatic test_handshake();
    int        index;
    int        aw_delay;
    int        w_delay;
    bit [31:0] data;
    bit [3:0]  strobes;
    bit [11:0] address;

    for (int t = 0; t < THREADS; t++) begin
      setup_loop(t, 32'h0009_0000 + 32'(t) * 32'h400, random_range(160, 320), 3, 8, 50, 3);
    end

    // Ready held high everywhere
    fill_req_ready_percent = 100;
    fill_gap_percent = 0;
    fill_delay_min = 1;
    fill_delay_max = 3;
    bready_percent = 100;
    rready_percent = 100;
    start_threads(32'hffff_ffff);
    for (int i = 0; i < 40; i++) begin
      index = random_below(32);
      data = random32();
      queue_write(12'h080 + 12'(4 * index), data | 32'h0100_0000);
      queue_read(12'h080 + 12'(4 * random_below(32)));
      queue_read(12'h004);
    end
    b_results.delete();
    r_results.delete();
    wait_writes(40);
    wait_reads(80);
    wait_cycles(400);
    if (back_to_back_requests < 8) fail($sformatf("only %0d fill requests were taken in consecutive cycles with fill_req_ready held high", back_to_back_requests));

    // Random ready and valid on every channel
    fill_req_ready_percent = 50;
    fill_gap_percent = 50;
    fill_delay_min = 1;
    fill_delay_max = 40;
    bready_percent = 50;
    rready_percent = 50;
    b_results.delete();
    r_results.delete();
    for (int i = 0; i < 60; i++) begin
      index = random_below(32);
      data = random32();
      strobes = 4'(random32());
      aw_delay = random_below(4);
      w_delay = random_below(4);
      queue_write(12'h080 + 12'(4 * index), data | 32'h0100_0000, strobes, aw_delay, w_delay);
      address = 12'(random32());
      queue_read(address & 12'hffc, random_below(3));
    end
    wait_writes(60);
    wait_reads(60);
    wait_cycles(600);
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    bready_percent = 100;
    rready_percent = 100;
    fill_req_ready_percent = 100;
    fill_gap_percent = 0;
    drain(800);
    answered_ready_phase();
    reads_ahead_of_write();
    $display("handshake: %0d requests (%0d back to back), %0d lines, %0d AXI writes, %0d reads",
             requests_total, back_to_back_requests, lines_total, axi_writes, axi_reads);
  endtask

  // REGISTERS
  // Distinct START values written from thread 31 down to thread 0 and read
  // back, so that a write that also reaches a higher register shows.
  task automatic start_descending();
    bit [31:0] value;
    value = random32();
    b_results.delete();
    for (int t = THREADS - 1; t >= 0; t--) queue_write(12'h080 + 12'(4 * t), value ^ {26'd0, 5'(t), 1'b0});
    wait_writes(THREADS);
    b_results.delete();
    r_results.delete();
    for (int t = 0; t < THREADS; t++) queue_read(12'h080 + 12'(4 * t));
    wait_reads(THREADS);
    r_results.delete();
  endtask

  // Thread 29 is disabled while it owes a redirect and enabled again, so
  // its start waits for that redirect. The redirect goes elsewhere and must
  // change only the path count, and the thread then starts at START.
  task automatic owed_restart_phase(int t);
    bit [31:0] data;
    bit [1:0]  resp;

    setup_loop(t, 32'h0019_0000 + 32'(t) * 32'h400, 128, 3, 6, 50, 0);
    redirect_delay_min = 2;
    redirect_delay_max = 2;
    start_threads(32'h1 << t);
    wait_cycles(100);
    hold_owed[t] = 1'b1;
    while (stream[t].waiting) @(cycle_done);
    wait_waiting(t);
    wait_cycles(4);
    if (owed_count(t) != 1) fail($sformatf("thread %0d has no held redirect", t));
    stop_threads(32'h1 << t);
    wait_cycles(30);
    start_threads(32'h1 << t);
    wait_cycles(30);
    reg_read(12'h004, data, resp);
    if (data[t]) fail($sformatf("RUNNING bit %0d is set although the thread owes a redirect after its re-enable", t));
    release_owed(t, 1'b1, 31'(32'h0004_0000 >> 1));
    hold_owed[t] = 1'b0;
    wait_live_op(t);
    wait_cycles(20);
    check_register(12'h004, expected_running(), "RUNNING after the restart");
    stop_threads(32'h1 << t);
    wait_cycles(40);
    drain(600);
  endtask

  task automatic test_registers();
    bit [31:0] old_value;
    int        count;
    bit [31:0] mask;
    int        index;
    bit [31:0] data;

    // Reset values
    check_register(12'h000, 32'h0, "ENABLE after reset");
    check_register(12'h004, 32'h0, "RUNNING after reset");
    check_register(12'h008, 32'(CREDITS), "CREDITS after reset");
    for (int t = 0; t < THREADS; t++) check_register(12'h080 + 12'(4 * t), 32'h0, $sformatf("START[%0d] after reset", t));

    // Distinct START values, with strobes
    b_results.delete();
    for (int t = 0; t < THREADS; t++) queue_write(12'h080 + 12'(4 * t), 32'h1357_9bdf ^ (32'(t) * 32'h0101_0101));
    wait_writes(THREADS);
    b_results.delete();
    for (int i = 0; i < 48; i++) begin
      index = random_below(32);
      data = random32();
      queue_write(12'h080 + 12'(4 * index), data, 4'(random32()));
    end
    wait_writes(48);
    b_results.delete();

    // Every START register with each byte lane left out in turn
    for (int lane = 0; lane < 4; lane++) begin
      for (int t = 0; t < THREADS; t++) queue_write(12'h080 + 12'(4 * t), random32(), 4'hf ^ (4'h1 << lane));
      wait_writes(THREADS);
      b_results.delete();
      r_results.delete();
      for (int t = 0; t < THREADS; t++) queue_read(12'h080 + 12'(4 * t));
      wait_reads(THREADS);
      r_results.delete();
    end
    for (int i = 0; i < 8; i++) begin
      data = random32();
      reg_write(12'h000, data, 4'(random32()));
      check_register(12'h000, shadow_enable, "ENABLE after a write with strobes");
      wait_cycles(40);
    end
    set_enable(32'h0);
    wait_cycles(40);

    // Every word offset, with the low address bits set on some
    r_results.delete();
    for (int offset = 0; offset < 4096; offset += 4) begin
      queue_read(12'(offset) | 12'(random_below(4)));
    end
    wait_reads(1024);
    r_results.delete();

    // Writes to unmapped and read-only offsets change nothing
    count = 0;
    b_results.delete();
    for (int offset = 4; offset < 4096; offset += 4) begin
      if (register_index(12'(offset)) < 0 || offset == 4 || offset == 8) begin
        queue_write(12'(offset), 32'hffff_ffff, 4'hf);
        count++;
      end
    end
    wait_writes(count);
    b_results.delete();
    r_results.delete();
    for (int offset = 0; offset < 12'h100; offset += 4) queue_read(12'(offset));
    wait_reads(64);
    r_results.delete();

    // AW and W apart, in both orders
    reg_write(12'h084, 32'hcafe_f00d, 4'hf, 3, 0);
    reg_write(12'h088, 32'h1234_5679, 4'hf, 0, 4);
    check_register(12'h084, 32'hcafe_f00c, "START[1] after AW before W");
    check_register(12'h088, 32'h1234_5678, "START[2] after W before AW");

    // Enables toggled while threads run
    for (int t = 0; t < 16; t++) begin
      setup_loop(t, 32'h000a_0000 + 32'(t) * 32'h400, random_range(96, 200), 3, 8, 50, 3);
    end
    program_starts(thread_mask(0, 16));
    set_enable(thread_mask(0, 16));
    for (int i = 0; i < 24; i++) begin
      wait_cycles(random_range(40, 70));
      mask = 32'h0;
      for (int b = 0; b < 3; b++) mask[random_below(16)] = 1'b1;
      update_enable(~shadow_enable & mask, shadow_enable & mask);
    end
    wait_cycles(300);
    check_register(12'h004, expected_running(), "RUNNING after the enables settled");
    check_register(12'h000, shadow_enable, "ENABLE");
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(600);
    check_register(12'h004, 32'h0, "RUNNING with every thread disabled");
    check_credits_register("after the register run");
    // A write and a read of one register in one cycle: AW, W and AR
    // together, AW ahead of W and AR, W ahead of AW and AR, and the three
    // together while an earlier read waits for rready.
    for (int i = 0; i < 8; i++) begin
      wait_cycles(6);
      old_value = shadow_start[5];
      b_results.delete();
      r_results.delete();
      if (i >= 6) begin
        rready_percent = 0;
        queue_read(12'h098);
        repeat (3) @(reg_cycle_done);
      end
      queue_write(12'h094, random32(), 4'hf, (i % 3 == 2) ? 3 : 0, (i % 3 == 1) ? 3 : 0);
      queue_read(12'h094, (i % 3 == 0) ? 0 : 3);
      if (i >= 6) begin
        repeat (8) @(reg_cycle_done);
        rready_percent = 100;
      end
      wait_writes(1);
      wait_reads(i >= 6 ? 2 : 1);
      if (ar_edge != ((i % 3 == 1) ? w_edge : aw_edge) || aw_edge > ar_edge || w_edge > ar_edge) begin
        fail($sformatf("write completion (AW %0d, W %0d) and read (AR %0d) did not meet in one cycle", aw_edge, w_edge, ar_edge));
      end
      if (r_results[r_results.size() - 1].data !== {old_value[31:1], 1'b0}) begin
        fail($sformatf("read taken in the cycle its register is written (AW in reg cycle %0d, W in %0d, AR in %0d%s) returned %08h, expected the value before the write %08h",
                       aw_edge, w_edge, ar_edge, i >= 6 ? ", an earlier read waiting for rready" : "",
                       r_results[r_results.size() - 1].data, old_value));
      end
      b_results.delete();
      r_results.delete();
    end

    // Reads behind a write with bready held low, so that its response waits.
    // The first read, taken 0 to 5 cycles after the write is offered, may
    // return either value. The second is taken after the response rose and
    // must return the new one.
    for (int i = 0; i < 6; i++) begin
      bit [31:0] value;
      int        guard;
      value = random32() & ~32'h1;
      wait_cycles(6);
      b_results.delete();
      r_results.delete();
      bready_percent = 0;
      queue_write(12'h09c, value);
      queue_read(12'h09c, i);
      guard = 0;
      while (axi_bvalid !== 1'b1) begin
        @(reg_cycle_done);
        guard++;
        if (guard > 40) fail("write response did not rise with bready low");
      end
      queue_read(12'h09c);
      repeat (6) @(reg_cycle_done);
      bready_percent = 100;
      wait_writes(1);
      wait_reads(2);
      if (r_results[1].data !== value) begin
        fail($sformatf("read of START[7] taken after the write response rose returned %08h, expected %08h", r_results[1].data, value));
      end
      b_results.delete();
      r_results.delete();
    end

    start_descending();
    owed_restart_phase(29);
    $display("registers: %0d writes, %0d reads", axi_writes, axi_reads);
  endtask

  // DECODE
  task automatic test_decode();
    for (int t = 0; t < THREADS; t++) begin
      set_region(t, 32'h000c_0000 + 32'(t) * 32'h800, 1024);
      write_random_stream(image, start_address[t], 1024);
      target_mode[t] = TARGET_SEQUENTIAL;
    end
    redirect_delay_min = 1;
    redirect_delay_max = 3;
    fill_delay_min = 2;
    fill_delay_max = 10;
    start_threads(32'hffff_ffff);
    wait_cycles(4200);
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(600);
    $display("decode: %0d live operations, %0d illegal, %0d compressed", live_total, illegal_seen, compressed_seen);
    for (int c = 0; c < 16; c++) begin
      if (class_seen[c] == 0) fail($sformatf("decode run never issued class %s", class_name(4'(c))));
    end
  endtask

  // EVERY THREAD
  // Each thread's own window, request and FENCE.I logic, exercised on all
  // 32 threads at once.

  // A loop of three to six lines ends in a jump back to its start. Its
  // target lies in the requested part of the window, so no line is
  // requested twice.
  task automatic loop_phase();
    bit [31:0] base;
    for (int t = 0; t < THREADS; t++) begin
      base = 32'h0700_0000 + 32'(t) * 32'h1000 + 32'(random_below(16)) * 32'h10;
      set_region(t, base, 16 * random_range(3, 6));
      write_straight(image, base, int'(region_end[t] - region_start[t]) * 2 - 4, 50);
      image.write_word({region_end[t], 1'b0} - 4, encode_jump({region_end[t], 1'b0} - 4, base, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
      loop_locked[t] = 1'b1;
    end
    start_threads(32'hffff_ffff);
    wait_cycles(1200);

    // How soon every thread has looped four times depends on the streams,
    // so the slowest thread gets up to 3,000 more cycles.
    for (int extra = 0; extra < 3000; extra++) begin
      bit behind;
      behind = 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        if (redirects_of[t] < 4) behind = 1'b1;
      end
      if (!behind) break;
      @(cycle_done);
    end
    for (int t = 0; t < THREADS; t++) begin
      if (redirects_of[t] < 4) fail($sformatf("thread %0d ran its loop only %0d times", t, redirects_of[t]));
      loop_locked[t] = 1'b0;
    end
  endtask

  // Straight code for every thread, traps to random places in it, and
  // slow lines, so that windows advance, restart and fill up.
  task automatic straight_phase();
    bit [31:0] base;
    int        t;
    for (t = 0; t < THREADS; t++) begin
      base = 32'h0708_0000 + 32'(t) * 32'h1000;
      set_region(t, base, 2048);
      region_starts[t].delete();
      for (int k = 0; k < 255; k++) begin
        write_straight(image, base + 8 * k, 8, 50);
        region_starts[t].push_back(region_start[t] + 31'(4 * k));
      end
      write_straight(image, base + 2040, 4, 50);
      image.write_word(base + 2044, encode_jump(base + 2044, base, 5'd0));
      schedule_trap(cycle + 1 + t, t, region_start[t]);
    end
    wait_cycles(THREADS + 600);
    fill_delay_min = 4;
    fill_delay_max = 60;
    for (int i = 0; i < 120; i++) begin
      wait_cycles(random_range(1, 6));
      t = random_below(THREADS);
      schedule_trap(cycle + 1, t, random_region_start(t));
    end
    fill_delay_min = 2;
    fill_delay_max = 8;
    wait_cycles(300);
  endtask

  // A trap in the cycle after a live operation catches the next one,
  // selected but not issued. Traps are placed where that operation ends
  // its line, so its write-back would also advance the window.
  //
  // An owed redirect sent after the first trap of straight_phase can take a
  // thread back into its loop of loop_phase, where a 32-bit instruction or
  // the closing jump can span every line end. A thread found outside its
  // straight code is trapped back into it, where an operation ends at every
  // line end. Only one trap is scheduled per cycle, because the driver sends
  // one trap a cycle and drops the rest.
  task automatic line_end_traps();
    int        count [THREADS];
    int        steer_cycle [THREADS];
    int        steers;
    int        done;
    int        t;
    bit        scheduled;
    bit [30:0] next_end;
    for (t = 0; t < THREADS; t++) begin
      count[t] = 0;
      steer_cycle[t] = -100;
    end
    steers = 0;
    done = 0;
    for (int i = 0; i < 3000 && done < THREADS; i++) begin
      @(cycle_done);
      scheduled = 1'b0;
      for (int k = 0; k < THREADS; k++) begin
        t = (i + k) % THREADS;
        if (count[t] >= 2 || last_live_cycle[t] != cycle - 1 || stream[t].waiting || owed_count(t) > 0) continue;
        next_end = stream[t].pc + 31'(stream[t].length(image));
        if (next_end[2:0] != 3'd0 || stream[t].predict(image).waits) continue;
        schedule_trap(cycle + 1, t, random_region_start(t));
        scheduled = 1'b1;
        count[t]++;
        if (count[t] == 2) done++;
        break;
      end

      // Back into straight code
      for (int k = 0; k < THREADS && !scheduled; k++) begin
        t = (i + k) % THREADS;
        if (count[t] >= 2 || (stream[t].pc >= region_start[t] && stream[t].pc < region_end[t])) continue;
        if (stream[t].waiting || owed_count(t) > 0 || last_redirect_cycle[t] > cycle - 16 || steer_cycle[t] > cycle - 16) continue;
        schedule_trap(cycle + 1, t, random_region_start(t));
        scheduled = 1'b1;
        steer_cycle[t] = cycle;
        steers++;
      end
    end
    for (t = 0; t < THREADS; t++) begin
      if (count[t] == 0) fail($sformatf("thread %0d took no trap at the end of a line", t));
    end
    if (steers > 0) $display("line end traps: %0d traps back into straight code", steers);
  endtask

  // The same traps one cycle earlier, so that the operation that ends the
  // line is selected before the redirect and writes back after it, dead.
  // The target is in the next line, and the thread has requested at least
  // one line beyond it in every window that the bench model allows, so the
  // window is kept, and no line that was requested is asked for again
  // before the next redirect. The traps follow earlier redirects as closely
  // as the model allows. The dead
  // write-back must not move the window, so the next request is still the
  // line after the last one. The threads take turns in groups of one per
  // bank with the others stalled, so that the operation is selected four
  // cycles after the one before it. Each thread then runs on through more
  // lines than its window holds, so that every slot of the window takes a
  // second line.
  task automatic kept_line_end_traps();
    int        count [THREADS];
    int        sent_cycle [THREADS];
    bit [2:0]  sent_path [THREADS];
    bit [27:0] fresh_line [THREADS];
    int        restart_cycle [THREADS];
    int        planned;
    bit        finished;
    int        t;
    bit [30:0] next_end;
    bit [30:0] targets[$];
    for (t = 0; t < THREADS; t++) begin
      count[t] = 0;
      sent_cycle[t] = -100;
    end
    for (int group = 0; group < THREADS / 8; group++) begin
      stall_level = ~(32'hff << (8 * group));
      planned = cycle;

      // Kept targets of earlier traps can leave most of a window behind its
      // PC, with few lines requested ahead, so each window restarts first.
      for (t = 8 * group; t < 8 * group + 8; t++) begin
        targets = region_starts[t].find(item) with (item - region_start[t] < 31'd640 &&
                                                    (item[30:3] + 28'd24 <= stream[t].pc[30:3] ||
                                                     item[30:3] >= stream[t].pc[30:3] + 28'd24));
        fresh_line[t] = stream[t].pc[30:3];
        restart_cycle[t] = -100;
        if (targets.size() > 0) begin
          fresh_line[t] = targets[random_below(targets.size())][30:3];
          restart_cycle[t] = cycle + 2 + t % 8;
          schedule_trap(restart_cycle[t], t, {fresh_line[t], 3'd0});
        end
      end
      wait_cycles(24);

      // A wait operation selected just before the restart can have its
      // redirect arrive after the trap, and that redirect restarts the
      // window again at its own target. The line is then taken from the PC
      // once the redirect has arrived.
      for (t = 8 * group; t < 8 * group + 8; t++) begin
        for (int guard = 0; guard < 100 && (stream[t].waiting || owed_count(t) > 0); guard++) @(cycle_done);
        if (last_redirect_cycle[t] > planned && last_redirect_cycle[t] != restart_cycle[t]) begin
          fresh_line[t] = stream[t].pc[30:3];
        end
      end

      for (int i = 0; i < 800; i++) begin
        @(cycle_done);

        // Caught when the operation issued on the old path
        finished = 1'b1;
        for (t = 8 * group; t < 8 * group + 8; t++) begin
          if (sent_cycle[t] == cycle - 8 && kills[t][sent_path[t]].count > 0) count[t]++;
          if (count[t] < 2 || stream[t].pc[30:3] < fresh_line[t] + 28'd18) finished = 1'b0;
        end
        if (finished) break;

        for (int k = 0; k < 8; k++) begin
          t = 8 * group + (i + k) % 8;
          if (count[t] >= 2 || last_live_cycle[t] != cycle - 1 || stream[t].waiting || owed_count(t) > 0) continue;
          next_end = stream[t].pc + 31'(stream[t].length(image));
          if (next_end[30:3] == stream[t].pc[30:3] || stream[t].predict(image).waits) continue;
          if (!window_surely_keeps(t, next_end[30:3])) continue;
          targets = region_starts[t].find(item) with (item[30:3] == next_end[30:3] && item + 31'd8 < region_end[t]);
          if (targets.size() == 0) continue;
          sent_path[t] = stream[t].path;
          sent_cycle[t] = cycle;
          if (last_redirect_cycle[t] > cycle - 16) kept_soon++;
          schedule_trap(cycle, t, targets[random_below(targets.size())]);
          break;
        end
      end
    end
    stall_level = 32'h0;
    for (t = 0; t < THREADS; t++) begin
      if (count[t] == 0) fail($sformatf("thread %0d had no operation that ended a line selected before a trap", t));
      if (stream[t].pc[30:3] < fresh_line[t] + 28'd18) begin
        fail($sformatf("thread %0d did not run 18 lines past line %07h, where its window restarted (pc %08h)",
                       t, fresh_line[t], {stream[t].pc, 1'b0}));
      end
    end
  endtask

  // Every thread is sent to a line of each slot in turn, alternating
  // between two regions, so that the line is never buffered and the slot
  // holds the other region's code.
  task automatic miss_sweep();
    bit [31:0] base [2];
    int        seen [THREADS];
    int        waiting_for;
    int        guard;
    for (int t = 0; t < THREADS; t++) begin
      for (int r = 0; r < 2; r++) begin
        base[r] = 32'h0730_0000 + 32'(t) * 32'h1000 + 32'(r) * 32'h800;
        write_straight(image, base[r], 16 * 16 + 64, 50);
      end
      target_mode[t] = TARGET_SEQUENTIAL;
      region_start[t] = base[0][31:1];
      region_end[t] = 31'((base[1] + 32'h800) >> 1);
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int t = 0; t < THREADS; t++) begin
        schedule_trap(cycle + 1 + t, t, 31'((32'h0730_0000 + 32'(t) * 32'h1000 + 32'(slot % 2) * 32'h800 + 32'(slot) * 16) >> 1));
      end
      wait_cycles(THREADS + 1);
      for (int t = 0; t < THREADS; t++) seen[t] = live_ops[t];
      guard = 0;
      do begin
        @(cycle_done);
        waiting_for = 0;
        for (int t = 0; t < THREADS; t++) begin
          if (live_ops[t] == seen[t]) waiting_for++;
        end
        guard++;
        if (guard > 400) fail($sformatf("%0d threads issued nothing after their miss to slot %0d", waiting_for, slot));
      end while (waiting_for > 0);
    end
  endtask

  // Half the threads run loops full of FENCE.I, whose redirects come late,
  // so that each thread has its lines back before its redirect, while the
  // other half run straight code; then the halves swap. Every thread must
  // issue again after a FENCE.I before its half ends, as the restart in the
  // next phase would release a thread whose FENCE.I never ends. Redirects
  // owed from before the trap also go to the loop start, or they could take
  // the thread out of its loop.
  task automatic fence_phase_all();
    bit [31:0] base;
    bit [31:0] address;
    bit        placed;
    int        passed [THREADS];
    int        stuck;
    int        guard;
    for (int half = 0; half < 2; half++) begin
      for (int t = half; t < THREADS; t += 2) begin
        base = 32'h0710_0000 + 32'(t) * 32'h1000;
        set_region(t, base, 192);
        address = base;
        placed = 1'b0;
        while (address < base + 188) begin
          if (address != base && random_below(6) == 0) begin
            image.write_word(address, random_i_type(3'b001, OPCODE_FENCE, 0));
            placed = 1'b1;
            address += 4;
          end else begin
            write_straight(image, address, 2, 0);
            address += 2;
          end
        end
        if (!placed) begin
          image.write_word(base + 16, encode_i(12'h000, 5'd0, 3'b001, 5'd0, OPCODE_FENCE));
        end
        image.write_word(base + 188, encode_jump(base + 188, base, 5'd0));
        target_mode[t] = TARGET_RANDOM_START;
        region_starts[t].delete();
        foreach (owed_queue[i]) begin
          if (owed_queue[i].thread == t) owed_queue[i].target = base[31:1];
        end
        passed[t] = fences_passed[t];
        schedule_trap(cycle + 1 + t, t, base[31:1]);
      end
      for (int t = 1 - half; t < THREADS; t += 2) begin
        set_region(t, 32'h0708_0000 + 32'(t) * 32'h1000, 2048);
        target_mode[t] = TARGET_PROGRAM;
        schedule_trap(cycle + 1 + t, t, region_start[t]);
      end
      fence_redirect_delay = 250;
      wait_cycles(THREADS + 1);
      for (int t = half; t < THREADS; t += 2) target_mode[t] = TARGET_PROGRAM;
      wait_cycles(899);

      // Past a FENCE.I on every thread of the half
      guard = 0;
      forever begin
        stuck = -1;
        for (int t = half; t < THREADS; t += 2) begin
          if (fences_passed[t] == passed[t]) stuck = t;
        end
        if (stuck < 0) break;
        guard++;
        if (guard > 600) begin
          fail($sformatf("thread %0d issued nothing after its FENCE.I (%0d FENCE.I taken, pc %08h)",
                         stuck, fences_of[stuck], {stream[stuck].pc, 1'b0}));
        end
        @(cycle_done);
      end
      fence_redirect_delay = 0;
    end
  endtask

  // A jump at the end of line 6 waits while lines 7 to 15 are requested,
  // which fills the window, and then goes to the last halfword of line 15.
  // That slides the window up one line. The 32-bit instruction there ends
  // in line 16, whose slot held the old base line. The window base lies at
  // slot t of its thread.
  task automatic slide_phase();
    bit [31:0] base;
    for (int t = 0; t < 16; t++) begin
      base = 32'h0720_0000 + 32'(t) * 32'h1000 + 32'(t) * 32'h10;
      set_region(t, base, 24 * 16);
      write_straight(image, base, 6 * 16 + 12, 50);
      image.write_word(base + 6 * 16 + 12, encode_jump(base + 6 * 16 + 12, base + 15 * 16 + 14, 5'd0));
      write_straight(image, base + 7 * 16, 8 * 16 + 14, 50);
      image.write_word(base + 15 * 16 + 14, random_plain32());
      write_straight(image, base + 16 * 16 + 2, 6 * 16 + 10, 50);
      image.write_word(base + 22 * 16 + 12, encode_jump(base + 22 * 16 + 12, base + 16 * 16 + 2, 5'd0));
      target_mode[t] = TARGET_PROGRAM;
      start_address[t] = base;
    end
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(800);
    redirect_delay_min = 400;
    redirect_delay_max = 400;
    start_threads(32'h0000_ffff);
    wait_cycles(800);
    redirect_delay_min = 2;
    redirect_delay_max = 2;
    for (int t = 0; t < 16; t++) begin
      if (stream[t].pc[30:3] < 28'(start_address[t][31:4] + 16)) begin
        fail($sformatf("thread %0d did not run past the slid window (pc %08h)", t, {stream[t].pc, 1'b0}));
      end
    end
  endtask

  // The slide of slide_phase on the upper 16 threads, in two rounds with
  // the window base at slot t + 13 and then t + 14 (mod 16). A slide must
  // clear the base slot alone.
  task automatic upper_slide_phase();
    bit [31:0] base;
    for (int round = 0; round < 2; round++) begin
      stop_threads(32'hffff_ffff);
      wait_cycles(40);
      drain(800);
      for (int t = 16; t < THREADS; t++) begin
        base = 32'h0720_0000 + 32'(t) * 32'h1000 + 32'((t + 13 + round) % 16) * 32'h10;
        set_region(t, base, 24 * 16);
        write_straight(image, base, 6 * 16 + 12, 50);
        image.write_word(base + 6 * 16 + 12, encode_jump(base + 6 * 16 + 12, base + 15 * 16 + 14, 5'd0));
        write_straight(image, base + 7 * 16, 8 * 16 + 14, 50);
        image.write_word(base + 15 * 16 + 14, random_plain32());
        write_straight(image, base + 16 * 16 + 2, 6 * 16 + 10, 50);
        image.write_word(base + 22 * 16 + 12, encode_jump(base + 22 * 16 + 12, base + 16 * 16 + 2, 5'd0));
        target_mode[t] = TARGET_PROGRAM;
        start_address[t] = base;
      end
      redirect_delay_min = 400;
      redirect_delay_max = 400;
      start_threads(32'hffff_0000);
      wait_cycles(800);
      redirect_delay_min = 2;
      redirect_delay_max = 2;
      for (int t = 16; t < THREADS; t++) begin
        if (stream[t].pc[30:3] < 28'(start_address[t][31:4] + 16)) begin
          fail($sformatf("thread %0d did not run past the slid window with its base at slot %0d (pc %08h)",
                         t, start_address[t][7:4], {stream[t].pc, 1'b0}));
        end
      end
    end
  endtask

  task automatic test_threads();
    fill_delay_min = 2;
    fill_delay_max = 8;
    credit_delay_min = 2;
    credit_delay_max = 4;
    loop_phase();
    straight_phase();
    line_end_traps();
    kept_line_end_traps();
    miss_sweep();
    fence_phase_all();
    slide_phase();
    upper_slide_phase();
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(800);
    $display("threads: %0d live operations, %0d FENCE.I, %0d dead operations", live_total, fences_done, dead_total);
    $display("threads: %0d kept traps within 16 cycles of the thread's previous redirect", kept_soon);
  endtask

  // RESETS
  task automatic core_reset_pulse(int low_cycles);
    @(cycle_done);
    core_reset_level = 1'b0;
    wait_cycles(low_cycles);
    core_reset_level = 1'b1;
    @(cycle_done);
    core_resets++;
  endtask

  task automatic reg_reset_pulse(int low_reg_cycles);
    @(reg_cycle_done);
    reg_reset_level = 1'b0;
    repeat (low_reg_cycles) @(reg_cycle_done);
    reg_reset_level = 1'b1;
  endtask

  // Thread 25 runs straight 32-bit code until its window holds lines behind
  // its PC, and then the core alone is reset. A redirect into the lines
  // behind the old PC follows the end of the reset by 3 to 6 cycles. With
  // the thread enabled, START has moved to that target, so the result does
  // not depend on whether the start has taken place yet. With the thread
  // disabled, the target is taken as PC and a later enable starts the
  // thread at START elsewhere.
  task automatic reset_window_sweep();
    int        t;
    bit [31:0] old_base;
    bit [31:0] new_base;
    bit [30:0] target;
    int        release_cycle;
    int        guard;

    t = 25;
    for (int variant = 0; variant < 2; variant++) begin
      for (int delay = 3; delay <= 6; delay++) begin
        old_base = 32'h0013_0000 + 32'(variant) * 32'h8000 + 32'(delay) * 32'h1000;
        new_base = old_base + 32'h800;
        set_region(t, old_base, 1024);
        write_straight(image, old_base, 1020, 0);
        image.write_word(old_base + 1020, encode_jump(old_base + 1020, old_base, 5'd0));
        write_straight(image, new_base, 1020, 50);
        image.write_word(new_base + 1020, encode_jump(new_base + 1020, new_base, 5'd0));
        target_mode[t] = TARGET_PROGRAM;
        start_threads(32'h1 << t);

        guard = 0;
        while (stream[t].pc[30:3] < 28'(old_base[31:4] + 12)) begin
          @(cycle_done);
          guard++;
          if (guard > 1000) fail($sformatf("thread %0d did not run 12 lines into its code", t));
        end
        target = 31'({stream[t].pc[30:3] - 28'd3, 3'd0});
        if (variant == 0) begin
          start_address[t] = {target, 1'b0};
          program_starts(32'h1 << t);
        end else begin
          stop_threads(32'h1 << t);
          wait_cycles(20);
          start_address[t] = new_base;
          program_starts(32'h1 << t);
        end

        core_reset_pulse(4);
        release_cycle = core_high_cycle;
        schedule_trap(release_cycle + delay, t, target);
        while (cycle <= release_cycle + delay) @(cycle_done);
        if (variant == 1) begin
          wait_cycles(10);
          start_threads(32'h1 << t);
        end
        wait_live_op(t);
        wait_cycles(60);
        stop_threads(32'h1 << t);
        wait_cycles(30);
        drain(600);
      end
    end
  endtask

  task automatic test_core_reset();
    int        release_cycle;
    bit [31:0] enabled;

    for (int t = 0; t < 16; t++) begin
      setup_loop(t, 32'h000d_0000 + 32'(t) * 32'h400, random_range(96, 200), 3, 8, 50, 3);
    end
    fill_delay_min = 4;
    fill_delay_max = 40;
    credit_delay_min = 2;
    credit_delay_max = 9;
    redirect_delay_min = 1;
    redirect_delay_max = 9;
    start_threads(thread_mask(0, 16));
    for (int t = 20; t < 24; t++) begin
      setup_loop(t, 32'h000e_0000 + 32'(t) * 32'h400, 128, 3, 8, 50, 0);
    end
    program_starts(thread_mask(20, 4));
    wait_cycles(700);

    for (int pulse = 0; pulse < 2; pulse++) begin
      enabled = shadow_enable;
      fork
        core_reset_pulse(pulse == 0 ? 24 : 4);
        begin
          if (pulse == 0) begin
            wait_cycles(10);
            check_register(12'h004, 32'h0, "RUNNING during a core reset");
            check_register(12'h008, 32'h0, "CREDITS during a core reset");
          end
        end
      join
      release_cycle = core_high_cycle;
      // Redirects: one sampled in reset is ignored, one in the first cycle after counts
      schedule_trap(release_cycle + 1, 20 + 2 * pulse, 31'h0000_1000, 1'b0);
      schedule_trap(release_cycle + 3, 21 + 2 * pulse, 31'h0000_2000, 1'b1);
      while (cycle <= release_cycle + 2) @(cycle_done);
      stall_level[3] = 1'b1;
      wait_cycles(3);
      stall_level[3] = 1'b0;
      check_register(12'h000, enabled, "ENABLE after a core reset");
      for (int t = 0; t < 16; t++) begin
        check_register(12'h080 + 12'(4 * t), start_address[t], $sformatf("START[%0d] after a core reset", t));
      end
      wait_cycles(300);
      start_threads(32'h3 << (20 + 2 * pulse));
      wait_cycles(300);
      check_register(12'h004, expected_running(), "RUNNING after a core reset");
      if (live_ops[20 + 2 * pulse] == 0 || live_ops[21 + 2 * pulse] == 0) begin
        fail("threads redirected around the core reset did not run");
      end
    end
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(600);
    check_credits_register("after the core resets");
    reset_window_sweep();

    // In test mode the reset pin reaches the core logic directly, with no
    // synchronizer delay, and the threads run again after it.
    test_mode = 1'b1;
    core_lag = 0;
    core_reset_pulse(4);
    wait_cycles(4);
    start_threads(thread_mask(0, 4));
    wait_cycles(200);
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(600);
    check_credits_register("after a reset in test mode");
    test_mode = 1'b0;
    core_lag = 2;
  endtask

  task automatic test_reg_reset();
    bit [31:0] mask;

    for (int t = 0; t < 16; t++) begin
      setup_loop(t, 32'h000f_0000 + 32'(t) * 32'h400, random_range(96, 200), 3, 8, 50, 3);
    end
    fill_delay_min = 4;
    fill_delay_max = 30;
    redirect_delay_min = 6;
    redirect_delay_max = 30;
    credit_delay_min = 2;
    credit_delay_max = 12;
    start_threads(thread_mask(0, 16));
    wait_cycles(600);

    // Waiting accesses across the end of the reset
    fork
      reg_reset_pulse(6);
      begin
        repeat (4) @(reg_cycle_done);
        b_results.delete();
        r_results.delete();
        queue_write(12'h080, 32'h0011_0000);
        queue_read(12'h084);
      end
    join
    for (int t = 0; t < THREADS; t++) begin
      if (stream[t].enabled) begin
        stream[t].enable_fall();
        window_event(t, EVENT_FALL, cycle, cycle + DISABLE_MARGIN, 28'h0, cycle + DISABLE_MARGIN);
        enable_cycle[t] = cycle;
        disable_deadline[t] = cycle + DISABLE_MARGIN;
        drop_finish(t, disable_deadline[t]);
      end
    end
    wait_writes(1);
    wait_reads(1);
    if (aw_edge != reg_high_cycle + 3 || ar_edge != reg_high_cycle + 3) begin
      fail($sformatf("access waiting at the end of the register reset taken in reg cycle %0d/%0d, expected %0d",
                     aw_edge, ar_edge, reg_high_cycle + 3));
    end
    b_results.delete();
    r_results.delete();

    // Owed redirects and credits still count while every thread is stopped
    wait_cycles(80);
    check_register(12'h000, 32'h0, "ENABLE after a register reset");
    check_register(12'h004, 32'h0, "RUNNING after a register reset");
    drain(400);
    check_credits_register("after a register reset");

    // New start addresses
    for (int t = 0; t < 16; t++) begin
      setup_loop(t, 32'h0011_0000 + 32'(t) * 32'h400, random_range(96, 200), 3, 8, 50, 3);
    end
    mask = thread_mask(0, 16);
    start_threads(mask);
    wait_cycles(500);
    check_register(12'h004, expected_running(), "RUNNING after the restart");
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(600);
  endtask

  // Lets the held lines of thread t go, or of every thread for -1.
  function automatic void release_held(int t);
    foreach (fill_pending[j]) begin
      if (fill_pending[j].held && (t < 0 || fill_pending[j].thread == t)) begin
        fill_pending[j].held = 1'b0;
        fill_pending[j].due = cycle;
      end
    end
  endfunction

  // BANK SHARE
  // Every thread runs straight 16-bit code in a region of its own. After
  // 400 cycles the execution cluster keeps all but k credits and returns each
  // of the others d cycles after its operation is on the pins. A selection
  // in cycle s reaches the pins in s+4, its credit comes back in s+4+d and
  // is spent in s+5+d: k selections in each round of d+5 cycles. Every
  // thread waits far longer than that between its operations, so all 32 can
  // be selected at every selection. With the banks served in turn, each
  // bank takes N/8 of N selections, up to one either way, and with the
  // turns within a bank each thread takes every 32nd selection, at most
  // ceil(32/k) rounds apart. The checks allow each bank two either way of
  // N/8 and each thread's longest gap one round more, and want an operation
  // of every thread. A fill write keeps its bank out of a selection, so the
  // fabric holds every line while a count runs; no thread gets through the
  // 8 lines it has buffered ahead of its PC in one count.
  string share_failures[$];

  function automatic string plural(int n, string noun);
    return $sformatf("%0d %s", n, n == 1 ? noun : {noun, "s"});
  endfunction

  task automatic count_shares(int k, int d, int length);
    int    from;
    int    ops [THREADS];
    int    gap [THREADS];
    int    last;
    int    bank_ops [8];
    int    total;
    int    low;
    int    high;
    int    bound;
    int    fewest;
    int    longest;
    string what;
    string text;

    // Settle with lines flowing, then hold them and let the writes end
    credit_keep = CREDITS - k;
    credit_delay_min = d;
    credit_delay_max = d;
    fill_hold_all = 1'b0;
    release_held(-1);
    wait_cycles(60);
    fill_hold_all = 1'b1;
    foreach (fill_pending[j]) fill_pending[j].held = 1'b1;
    while (offering) @(cycle_done);
    wait_cycles(8);

    from = cycle;
    for (int t = 0; t < THREADS; t++) begin
      ops[t] = live_ops[t];
      gap[t] = 0;
    end
    repeat (length) begin
      @(cycle_done);
      for (int t = 0; t < THREADS; t++) begin
        last = last_live_cycle[t] > from ? last_live_cycle[t] : from;
        if (cycle - last > gap[t]) gap[t] = cycle - last;
      end
    end

    total = 0;
    bank_ops = '{default: 0};
    fewest = length;
    longest = 0;
    for (int t = 0; t < THREADS; t++) begin
      ops[t] = live_ops[t] - ops[t];
      bank_ops[t % 8] += ops[t];
      total += ops[t];
      if (ops[t] < fewest) fewest = ops[t];
      if (gap[t] > longest) longest = gap[t];
    end
    low = (total - 16 + 7) / 8;
    high = (total + 16) / 8;
    bound = ((32 + k - 1) / k + 1) * (d + 5);
    what = $sformatf("%s returned %s after the operation", plural(k, "credit"), plural(d, "cycle"));
    text = "";
    foreach (bank_ops[b]) text = {text, $sformatf(" %0d", bank_ops[b])};
    $display("bank_share: %s, cycles %0d to %0d: %0d operations, banks 0 to 7%s (allowed %0d to %0d), threads %0d or more, longest gap %0d cycles (bound %0d)",
             what, from, from + length - 1, total, text, low, high, fewest, longest, bound);

    text = "";
    foreach (bank_ops[b]) begin
      if (bank_ops[b] < low || bank_ops[b] > high) text = {text, $sformatf(" bank %0d %0d,", b, bank_ops[b])};
    end
    if (text != "") share_failures.push_back($sformatf("%s: operations per bank out of %0d to %0d of %0d in %0d cycles:%s",
                                                       what, low, high, total, length, text.substr(0, text.len() - 2)));
    text = "";
    for (int t = 0; t < THREADS; t++) begin
      if (ops[t] == 0) text = {text, $sformatf(" %0d", t)};
    end
    if (text != "") share_failures.push_back($sformatf("%s: threads with no operation in %0d cycles:%s", what, length, text));
    for (int t = 0; t < THREADS; t++) begin
      if (gap[t] > bound) begin
        share_failures.push_back($sformatf("%s: thread %0d went %0d cycles without an operation, bound %0d", what, t, gap[t], bound));
        break;
      end
    end
  endtask

  task automatic test_bank_share();
    bit [31:0] base;
    for (int t = 0; t < THREADS; t++) begin
      base = 32'h00b0_0000 + 32'(t) * 32'h1000;
      set_region(t, base, 1024);
      region_starts[t].delete();
      write_straight(image, base, 1024, 100);
      target_mode[t] = TARGET_PROGRAM;
    end
    fill_delay_min = 1;
    fill_delay_max = 5;
    credit_delay_min = 2;
    credit_delay_max = 2;
    start_threads(32'hffff_ffff);
    wait_cycles(400);

    // The checks of count_shares stand in for the idle check
    liveness_off = 1'b1;
    count_shares(1, 1, 4000);
    count_shares(1, 2, 1200);
    count_shares(1, 5, 1200);
    count_shares(2, 1, 1200);
    count_shares(3, 1, 1200);
    count_shares(4, 1, 1200);
    liveness_off = 1'b0;

    credit_keep = 0;
    fill_hold_all = 1'b0;
    release_held(-1);
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(800);
    check_register(12'h008, 32'(CREDITS), "CREDITS when idle");
    foreach (share_failures[i]) $display("bank_share: FAILED %s", share_failures[i]);
    if (share_failures.size() > 0) begin
      fail($sformatf("%0d bank share checks failed, the first: %s", share_failures.size(), share_failures[0]));
    end
  endtask

  // LINE END
  // One thread at a time starts at S, the start of a line, where jal x0, 0
  // waits. Its redirect comes 40 cycles after it is on the pins, to byte 14
  // of line L, where c.j 0 lies wholly in L, or a 32-bit instruction whose
  // upper half is byte 0 of line L+1, followed by jal x0, 0. Every later
  // redirect goes back to S. Lines come back 3 cycles after their request,
  // but in a held case the fabric keeps line L+1 until 150 cycles after it
  // took L; where the window restarts at L, it keeps the lines after L+1
  // as well, so that no fill write meets the read of L. Credits come back
  // two cycles after their operation. Kept cases have L four lines above
  // S, requested and written before the redirect, so the redirect keeps the
  // window; restart cases have L 2 KB away.
  // - c.j kept: on the pins at most 7 cycles after the redirect (Buffering
  //   and throughput), and before L+1 is taken.
  // - c.j restart: L taken in cycle c is written by the end of c+5, so the
  //   thread can be selected from c+6 and is on the pins by c+11 (s+5 for
  //   a read at PC[2:1] = 3), before L+1 is taken.
  // - 32-bit held: on the pins only after L+1 is taken, with no operation
  //   of the thread between the redirect and it, and the jump after it
  //   next.
  // - 32-bit kept with both lines written: at most 7 cycles.
  // Whether a c.j there takes 6 or 7 cycles is left open, so its earliest
  // cycle is 6 here. The model checks every operation as elsewhere.
  localparam int LINE_HOLD = 150;
  int    line_end_cases;
  string line_end_failures[$];

  task automatic line_end_step(int t, bit [27:0] line, ref int guard);
    @(cycle_done);
    if (line_written.exists(line_key(t, line)) && cycle >= line_written[line_key(t, line)] + LINE_HOLD) release_held(t);
    guard++;
    if (guard > 800) fail($sformatf("line end case of thread %0d did not go on (pc %08h)", t, {stream[t].pc, 1'b0}));
  endtask

  task automatic line_end_case(int t, int slot, bit restart, bit wide, bit held);
    bit [31:0] start;
    bit [27:0] line;
    bit [31:0] target;
    int        seen;
    int        guard;
    int        redirect_cycle;
    int        ops_before;
    int        issued;
    int        taken;
    int        next_taken;
    int        latency;
    string     what;
    string     after_next;
    string     failure;

    start = 32'h00c0_0000 + 32'(line_end_cases) * 32'h1000 + 32'(slot) * 16;
    line = 28'(start[31:4] + (restart ? 28'h80 : 28'd4));
    target = {line, 4'd14};
    line_end_cases++;
    write_straight(image, start, 16 * 12, 50);
    image.write_word(start, encode_jump(start, start, 5'd0));
    write_straight(image, {line, 4'd0}, 16 * 10, 50);
    if (wide) begin
      image.write_word(target, random_plain32());
      image.write_word(target + 4, encode_jump(target + 4, target + 4, 5'd0));
    end else begin
      image.write_half(target, encode_compressed_jump(target, target, 1'b0));
    end
    set_region(t, start, 16);
    region_starts[t].delete();
    target_list[t].delete();
    target_list[t].push_back(target[31:1]);
    target_list[t].push_back(start[31:1]);
    target_mode[t] = TARGET_LIST;
    for (int k = 1; held && k <= (restart ? 8 : 1); k++) hold_line[line_key(t, line + 28'(k))] = 1'b1;
    what = $sformatf("t%0d c.j at %08h", t, target);
    if (wide) what = $sformatf("t%0d 32-bit instruction at %08h", t, target);
    if (restart) what = {what, ", window restarted"};
    else what = {what, ", window kept"};
    start_threads(32'h1 << t);

    // The jump at S, its redirect, and the instruction at the target
    wait_waiting(t);
    seen = redirects_of[t];
    guard = 0;
    while (redirects_of[t] == seen) line_end_step(t, line, guard);
    redirect_cycle = last_redirect_cycle[t];
    ops_before = ops_of[t];
    seen = live_ops[t];
    while (live_ops[t] == seen) line_end_step(t, line, guard);
    issued = last_live_cycle[t];
    latency = issued - redirect_cycle;
    taken = line_written.exists(line_key(t, line)) ? line_written[line_key(t, line)] : -1;
    next_taken = line_written.exists(line_key(t, line + 28'd1)) ? line_written[line_key(t, line + 28'd1)] : -1;
    $display("line_end: %s: redirect in cycle %0d, line %07h taken in cycle %0d, line %07h in cycle %0d, on the pins in cycle %0d (%0d after the redirect)",
             what, redirect_cycle, line, taken, line + 28'd1, next_taken, issued, latency);

    after_next = "";
    if (next_taken >= 0 && next_taken < issued) after_next = $sformatf(", after line %07h was taken in cycle %0d", line + 28'd1, next_taken);
    failure = "";
    if (ops_of[t] - ops_before != 1) begin
      failure = $sformatf("%0d operations of the thread between the redirect and the instruction", ops_of[t] - ops_before - 1);
    end else if (!wide && !restart && (latency > 7 || after_next != "")) begin
      failure = $sformatf("on the pins %0d cycles after the redirect of cycle %0d, bound 7%s", latency, redirect_cycle, after_next);
    end else if (!wide && restart && (issued > taken + 11 || after_next != "")) begin
      failure = $sformatf("on the pins %0d cycles after line %07h was taken in cycle %0d, bound 11%s", issued - taken, line, taken, after_next);
    end else if (wide && held && after_next == "") begin
      failure = $sformatf("on the pins in cycle %0d, before line %07h, which holds its upper half, was taken", issued, line + 28'd1);
    end else if (wide && !held && latency > 7) begin
      failure = $sformatf("with both lines written, on the pins %0d cycles after the redirect of cycle %0d, bound 7", latency, redirect_cycle);
    end
    if (wide && failure == "") begin
      seen = live_ops[t];
      while (live_ops[t] == seen) line_end_step(t, line, guard);
      if (ops_of[t] - ops_before != 2) failure = $sformatf("%0d operations of the thread between it and the jump after it", ops_of[t] - ops_before - 2);
    end
    if (failure != "") line_end_failures.push_back({what, ": ", failure});

    release_held(t);
    wait_cycles(60);
    stop_threads(32'h1 << t);
    wait_cycles(30);
    drain(600);
  endtask

  task automatic test_line_end();
    int restart_threads [6] = '{2, 11, 20, 29, 6, 15};

    // After another test, every thread is stopped and the fabric drained
    // first, so that the cases meet no contention
    stop_threads(32'hffff_ffff);
    wait_cycles(40);
    drain(800);
    exact_latency = '{default: 1'b0};
    exact_gap = '{default: 1'b0};
    fill_delay_min = 3;
    fill_delay_max = 3;
    credit_delay_min = 2;
    credit_delay_max = 2;
    redirect_delay_min = 40;
    redirect_delay_max = 40;

    // c.j, window kept: S at slot 0, and at slot 11 so that L is the last
    // line of a 16-line group
    line_end_case(5, 0, 1'b0, 1'b0, 1'b1);
    line_end_case(13, 11, 1'b0, 1'b0, 1'b1);
    // c.j, window restarted: six threads of six banks, L at six slots
    foreach (restart_threads[i]) line_end_case(restart_threads[i], 3 * i, 1'b1, 1'b0, 1'b1);
    // 32-bit, L+1 held, window kept and restarted
    line_end_case(7, 2, 1'b0, 1'b1, 1'b1);
    line_end_case(14, 15, 1'b1, 1'b1, 1'b1);
    line_end_case(24, 5, 1'b1, 1'b1, 1'b1);
    // 32-bit, both lines written before the redirect
    line_end_case(22, 7, 1'b0, 1'b1, 1'b0);
    line_end_case(1, 11, 1'b0, 1'b1, 1'b0);

    check_register(12'h008, 32'(CREDITS), "CREDITS when idle after the line end cases");
    foreach (line_end_failures[i]) $display("line_end: FAILED %s", line_end_failures[i]);
    if (line_end_failures.size() > 0) begin
      fail($sformatf("%0d of %0d line end cases failed, the first: %s", line_end_failures.size(), line_end_cases, line_end_failures[0]));
    end
  endtask

  // MAIN
  initial begin
    bit [31:0] seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace=%d", trace_thread)) trace_thread = -1;
    trace_axi = $test$plusargs("trace_axi");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'h0;
      foreach (test_name[i]) seed = seed * 31 + 32'(test_name[i]);
    end
    random_seed(seed);
    image = new();
    for (int t = 0; t < THREADS; t++) begin
      stream[t] = new(t);
      target_mode[t] = TARGET_PROGRAM;
      stall_since[t] = -1;
      disable_deadline[t] = 0;
      region_start[t] = 31'h0;
      region_end[t] = 31'h0;
    end
    stall_level = 32'h0;
    max_cycles = 16000;

    // Both resets from time zero
    core_reset_level = 1'b0;
    reg_reset_level = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_reset_level = 1'b1;
    reg_reset_level = 1'b1;
    while (core_quiet || reg_quiet) @(cycle_done);
    checks_on = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload":   test_workload();
      "redirect":   begin test_redirect(); test_line_end(); end
      "traps":      test_traps();
      "fills":      test_fills();
      "stall":      test_stall();
      "credits":    begin test_credits(); test_bank_share(); end
      "handshake":  test_handshake();
      "registers":  test_registers();
      "decode":     test_decode();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "threads":    test_threads();
      "bank_share": test_bank_share();
      "line_end":   test_line_end();
      default:      fail({"unknown test ", test_name});
    endcase

    wait_cycles(10);
    $display("%s: %0d cycles, %0d operations issued (%0d live, %0d dead), %0d redirects, %0d fill requests",
             test_name, cycle, live_total + dead_total, live_total, dead_total, redirects_sent, requests_total);
    $display("bank turns: %0d selections checked, %0d with another thread of the bank ready, %0d with more than one possible turn",
             turns_checked, turns_contested, turns_unknown);
    $display("bank order: %0d cycles with a ready bank passed over, %0d with the start unknown", order_checked, order_unknown);
    $display("dropped selections: %0d operations may have had one", drops_possible);
    $display("stimulus: %0d random draws, generator state %08h", random_draws, random_state);
    $display("BENCH PASS");
    $finish;
  end

endmodule
