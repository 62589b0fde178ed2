// Allocation queue testbench

`timescale 1ns/1ps

module raq_tb;

  import raq_pkg::*;
  import raq_ref_model::*;

  localparam logic [5:0] STOP_ID = 6'd37;
  localparam int MAX_ERRORS = 20;
  localparam int HISTORY = 16;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 5.0;

  // Class mixes of generated micro-ops
  localparam int MIX_ALU = 0;
  localparam int MIX_RANDOM = 1;
  localparam int MIX_POOL = 2;
  localparam int MIX_BAD_PART = 3;

  // Ports
  logic clk;
  logic rst_n;
  logic ren_valid;
  logic [1:0] ren_tid;
  logic [3:0] ren_count;
  logic [511:0] ren_uop;
  logic [THREADS-1:0] ren_ready;
  logic [7:0] dsp_valid;
  logic [1:0] dsp_tid;
  logic [511:0] dsp_uop;
  logic [7:0] crd_rob_valid;
  logic [15:0] crd_rob_tid;
  logic [7:0] crd_lq_valid;
  logic [15:0] crd_lq_tid;
  logic [7:0] crd_sq_valid;
  logic [15:0] crd_sq_tid;
  logic [8*SCHED_PARTS-1:0] crd_sch_valid;
  logic [16*SCHED_PARTS-1:0] crd_sch_tid;
  logic ring_clk;
  logic ring_rst_n;
  logic [5:0] ring_stop_id;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // The check that the macros' enables stay low while scan_en is high needs the macro pins, which the
  // testbench must not reach, so it is an assertion in the macro wrapper (raq_bank_ram). The exceptions on the
  // crossing between clk and ring_clk lie between asynchronous clocks, so they need no assertion here.
  raq dut (
    .clk(clk),
    .rst_n(rst_n),
    .ren_valid(ren_valid),
    .ren_tid(ren_tid),
    .ren_count(ren_count),
    .ren_uop(ren_uop),
    .ren_ready(ren_ready),
    .dsp_valid(dsp_valid),
    .dsp_tid(dsp_tid),
    .dsp_uop(dsp_uop),
    .crd_rob_valid(crd_rob_valid),
    .crd_rob_tid(crd_rob_tid),
    .crd_lq_valid(crd_lq_valid),
    .crd_lq_tid(crd_lq_tid),
    .crd_sq_valid(crd_sq_valid),
    .crd_sq_tid(crd_sq_tid),
    .crd_sch_valid(crd_sch_valid),
    .crd_sch_tid(crd_sch_tid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_stop_id(ring_stop_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks at the roots of the core and ring trees
  logic core_clock;
  logic ring_clock;

  assign core_clock = test_mode ? scan_clk : clk;
  assign ring_clock = test_mode ? scan_clk : ring_clk;

  // Credit return lanes by pool
  logic [POOLS-1:0][7:0] return_valid;
  logic [POOLS-1:0][15:0] return_tid;

  assign crd_rob_valid = return_valid[POOL_ROB];
  assign crd_rob_tid = return_tid[POOL_ROB];
  assign crd_lq_valid = return_valid[POOL_LQ];
  assign crd_lq_tid = return_tid[POOL_LQ];
  assign crd_sq_valid = return_valid[POOL_SQ];
  assign crd_sq_tid = return_tid[POOL_SQ];

  for (genvar p = 0; p < SCHED_PARTS; p++) begin : g_sch
    assign crd_sch_valid[8*p +: 8] = return_valid[POOL_SCH + p];
    assign crd_sch_tid[16*p +: 16] = return_tid[POOL_SCH + p];
  end

  // Run state
  raq_model model;
  bit clk_stopped;
  bit scan_clk_running;
  string test_name;
  real period_ns;
  int errors;
  longint cycle;
  longint ring_cycle;

  // Core reset control
  int core_reset_left;
  bit reset_previous;
  bit shift_previous;
  bit ring_shift_previous;
  longint last_reset_edge;
  int epoch;

  // Directed rename groups
  typedef struct {
    int tid;
    int count;
    group_t uops;
    longint not_before;
  } directed_t;

  directed_t directed [$];
  bit drive_directed;
  longint directed_accepted;
  longint directed_seq [THREADS];

  // Rename generator
  int gen_left [THREADS];
  int gen_mix [THREADS];
  int gen_pool [THREADS];
  int gen_count [THREADS];
  int gen_idle_pct;
  int gen_next;
  longint seq [THREADS];

  // Downstream credit side
  // Arrays of queues are kept associative, because Verilator mishandles fixed-size arrays of queues
  longint return_due [int][$];
  bit ret_enable [THREADS][POOLS];
  int ret_rate [THREADS][POOLS];
  int ret_delay;
  int ret_jitter;

  typedef struct {
    longint at;
    int tid;
    int pool;
    int count;
  } forced_return_t;

  forced_return_t forced_returns [$];

  // Pool rebuild history
  returns_t returns_seen [HISTORY];

  // Statistics
  longint accepted_total;
  longint dispatched_total;
  longint last_activity;
  longint last_dispatch [THREADS];
  longint last_accept [THREADS];
  int last_latency [THREADS];
  int latency_min;
  int latency_max;
  longint bypass_groups;
  longint thread_groups [THREADS];
  longint dispatch_log [int][$];
  int dispatch_sizes [int][$];
  int head_position [THREADS];
  int full_grant_banks [THREADS][BANKS];

  // Ring agent
  typedef struct {
    packet_t packet;
    int id;
  } ring_request_t;

  ring_request_t ring_queue [$];
  int ring_next_id;
  packet_t ring_responses [int];
  int ring_drive_id;
  bit ring_expect_valid;
  packet_t ring_expect;
  packet_t ring_expect_mask;
  int ring_expect_id;
  int ring_reset_left;
  int ring_filler_pct;
  longint ring_checked;

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s [run %s, %.3f ns, clk cycle %0d]", message, test_name, $realtime, cycle);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("raq_tb %s %0d: %s", test_name, cycle, message);
  endfunction

  function automatic int owed(int t, int r);
    return return_due[t * POOLS + r].size();
  endfunction

  function automatic int owed_pool(int r);
    int sum;
    sum = 0;
    for (int t = 0; t < THREADS; t++) begin
      sum += owed(t, r);
    end
    return sum;
  endfunction

  // Build one micro-op with its thread, epoch and number in the payload
  function automatic uop_t make_uop(int t, int mix, int pool, longint number);
    uop_t uop;
    int part;
    bit lq;
    bit sq;
    part = int'(PART_NONE);
    lq = 1'b0;
    sq = 1'b0;
    case (mix)
      MIX_RANDOM: begin
        part = $urandom_range(0, SCHED_PARTS);
        if (part == SCHED_PARTS) begin
          part = int'(PART_NONE);
        end
        lq = $urandom_range(0, 99) < 25;
        sq = $urandom_range(0, 99) < (lq ? 5 : 20);
      end
      MIX_POOL: begin
        if (pool == POOL_LQ) begin
          lq = 1'b1;
        end else if (pool == POOL_SQ) begin
          sq = 1'b1;
        end else if (pool >= POOL_SCH) begin
          part = pool - POOL_SCH;
        end
      end
      MIX_BAD_PART: begin
        part = $urandom_range(SCHED_PARTS, 7);
        lq = $urandom_range(0, 99) < 20;
      end
      default: begin
      end
    endcase
    uop = {$urandom, $urandom};
    uop[PART_MSB:PART_LSB] = 3'(part);
    uop[LQ_BIT] = lq;
    uop[SQ_BIT] = sq;
    uop[58:57] = 2'(t);
    uop[56:53] = 4'(epoch);
    uop[52:33] = 20'(number);
    return uop;
  endfunction

  function automatic group_t make_group(int t, int count, int mix, int pool);
    group_t uops;
    uops = {16{$urandom}};
    for (int s = 0; s < count && s < SLOTS; s++) begin
      uops[s] = make_uop(t, mix, pool, (longint'(1) << 19) + directed_seq[t]);
      directed_seq[t]++;
    end
    return uops;
  endfunction

  // Clocks
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk) begin
        clk = ~clk;
      end
    end
  end

  // Scan clock, stopped low outside test mode
  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_clk_running || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // Ring clock at an odd phase to the core clock
  initial begin
    ring_clk = 1'b0;
    #1.337;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Set up the run state
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model = new();
    clk_stopped = 1'b0;
    scan_clk_running = 1'b0;
    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    core_reset_left = 10;
    reset_previous = 1'b0;
    shift_previous = 1'b0;
    ring_shift_previous = 1'b0;
    last_reset_edge = 0;
    epoch = 0;
    drive_directed = 1'b0;
    directed_accepted = 0;
    gen_idle_pct = 0;
    gen_next = 0;
    ret_delay = 1;
    ret_jitter = 0;
    accepted_total = 0;
    dispatched_total = 0;
    last_activity = 0;
    latency_min = 1000000;
    latency_max = 0;
    bypass_groups = 0;
    for (int t = 0; t < THREADS; t++) begin
      directed_seq[t] = 0;
      gen_left[t] = 0;
      gen_mix[t] = MIX_RANDOM;
      gen_pool[t] = POOL_ROB;
      gen_count[t] = 8;
      seq[t] = 0;
      last_dispatch[t] = 0;
      last_accept[t] = 0;
      last_latency[t] = -1;
      thread_groups[t] = 0;
      head_position[t] = 0;
      dispatch_log[t] = {};
      dispatch_sizes[t] = {};
      for (int b = 0; b < BANKS; b++) begin
        full_grant_banks[t][b] = 0;
      end
      for (int r = 0; r < POOLS; r++) begin
        ret_enable[t][r] = 1'b1;
        ret_rate[t][r] = 8;
        return_due[t * POOLS + r] = {};
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      returns_seen[i] = '0;
    end
    ring_next_id = 0;
    ring_drive_id = -1;
    ring_expect_valid = 1'b0;
    ring_expect = '0;
    ring_expect_mask = '0;
    ring_expect_id = -1;
    ring_reset_left = 4;
    ring_filler_pct = 0;
    ring_checked = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_stop_id = STOP_ID;
    ren_valid = 1'b0;
    ren_tid = '0;
    ren_count = '0;
    ren_uop = '0;
    return_valid = '0;
    return_tid = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Watchdog
  initial begin
    #400000;
    fail("watchdog: the run did not finish within 400 us");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Drive rename, returns and the core reset between rising edges
  always @(negedge core_clock) begin
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end
    drive_rename();
    drive_returns();
  end

  task automatic drive_rename();
    int pick;
    int count;
    group_t uops;
    drive_directed = 1'b0;
    ren_valid = 1'b0;
    ren_tid = 2'($urandom);
    ren_count = 4'($urandom);
    ren_uop = {16{$urandom}};

    // Send the oldest directed group first, holding valid until it is taken
    if (directed.size() > 0) begin
      if (cycle >= directed[0].not_before) begin
        ren_valid = 1'b1;
        ren_tid = 2'(directed[0].tid);
        ren_count = 4'(directed[0].count);
        ren_uop = directed[0].uops;
        drive_directed = 1'b1;
      end
      return;
    end
    if ($urandom_range(0, 99) < gen_idle_pct) begin
      return;
    end

    // Pick a ready thread with work in turn
    pick = -1;
    for (int i = 0; i < THREADS && pick < 0; i++) begin
      int t;
      t = (gen_next + i) % THREADS;
      if (gen_left[t] > 0 && ren_ready[t]) begin
        pick = t;
      end
    end

    // Offer a group to a thread that is not ready now and then
    if (pick < 0) begin
      for (int t = 0; t < THREADS; t++) begin
        if (gen_left[t] > 0 && $urandom_range(0, 3) == 0) begin
          pick = t;
        end
      end
    end
    if (pick < 0) begin
      return;
    end
    gen_next = (pick + 1) % THREADS;
    count = gen_count[pick] > 0 ? gen_count[pick] : $urandom_range(1, SLOTS);
    if (count > gen_left[pick]) begin
      count = gen_left[pick];
    end
    uops = {16{$urandom}};
    for (int s = 0; s < count; s++) begin
      uops[s] = make_uop(pick, gen_mix[pick], gen_pool[pick], seq[pick] + s);
    end
    ren_valid = 1'b1;
    ren_tid = 2'(pick);
    ren_count = 4'(count);
    ren_uop = uops;
  endtask

  task automatic drive_returns();
    logic [POOLS-1:0][7:0] valid;
    logic [POOLS-1:0][15:0] tid;
    valid = '0;
    for (int r = 0; r < POOLS; r++) begin
      int lanes [8];
      int used;
      tid[r] = 16'($urandom);
      for (int i = 0; i < 8; i++) begin
        lanes[i] = i;
      end
      for (int i = 7; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(0, i);
        swap = lanes[i];
        lanes[i] = lanes[j];
        lanes[j] = swap;
      end
      used = 0;

      // Forced returns first, beyond what is owed where a test asks for it, and kept while no lane is free
      begin
        forced_return_t kept [$];
        foreach (forced_returns[f]) begin
          forced_return_t entry;
          entry = forced_returns[f];
          if (entry.at <= cycle && entry.pool == r) begin
            while (entry.count > 0 && used < 8) begin
              if (return_due[entry.tid * POOLS + r].size() > 0) begin
                void'(return_due[entry.tid * POOLS + r].pop_front());
              end
              valid[r][lanes[used]] = 1'b1;
              tid[r][2*lanes[used] +: 2] = 2'(entry.tid);
              used++;
              entry.count--;
            end
          end
          if (entry.count > 0) begin
            kept.push_back(entry);
          end
        end
        forced_returns = kept;
      end

      // Ordinary returns of credits that are due, threads in turn
      for (int i = 0; i < THREADS; i++) begin
        int t;
        int n;
        t = int'((cycle + i) % THREADS);
        n = 0;
        if (ret_enable[t][r]) begin
          while (n < ret_rate[t][r] && used < 8 && return_due[t * POOLS + r].size() > 0
                 && return_due[t * POOLS + r][0] <= cycle) begin
            void'(return_due[t * POOLS + r].pop_front());
            valid[r][lanes[used]] = 1'b1;
            tid[r][2*lanes[used] +: 2] = 2'(t);
            used++;
            n++;
          end
        end
      end
    end
    return_valid = valid;
    return_tid = tid;
  endtask

  // Check and record each rising edge
  always @(posedge core_clock) begin
    bit reset_now;
    bit shift_now;
    bit grant_seen;
    int grant_tid;
    need_t grant_need;
    returns_t returns;
    longint edge_index;
    string message;
    cycle = cycle + 1;
    reset_now = !rst_n;
    shift_now = scan_en === 1'b1;
    grant_seen = 1'b0;
    grant_tid = 0;
    grant_need = '0;

    // Outputs held by the core reset
    if (reset_previous && !shift_previous) begin
      if (ren_ready != '0) begin
        fail($sformatf("ren_ready is %b while the core is in reset", ren_ready));
      end
      if (dsp_valid != '0) begin
        fail($sformatf("dsp_valid is %b while the core is in reset", dsp_valid));
      end
    end

    // Dispatch against the model, once the first reset has acted
    if (dsp_valid != '0 && !reset_previous && !shift_previous && last_reset_edge > 0) begin
      int count;
      longint first;
      count = $countones(dsp_valid);
      if (dsp_valid != 8'((9'h1 << count) - 1)) begin
        fail($sformatf("dsp_valid %b is not contiguous from slot 0", dsp_valid));
      end
      message = model.dispatch(int'(dsp_tid), count, dsp_uop, first);
      if (message != "") begin
        fail({"dispatch: ", message});
      end else if (first >= 0) begin
        int latency;
        latency = int'(cycle - first);
        last_latency[dsp_tid] = latency;
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency == GRANT_TO_DISPATCH + 1) begin
          bypass_groups++;
        end
      end
      grant_seen = 1'b1;
      grant_tid = int'(dsp_tid);
      grant_need = group_need(dsp_uop, count);
      for (int r = 0; r < POOLS; r++) begin
        for (int k = 0; k < int'(grant_need[r]); k++) begin
          return_due[grant_tid * POOLS + r].push_back(cycle + ret_delay + $urandom_range(0, ret_jitter));
        end
      end
      dispatched_total += count;
      if (count == SLOTS) begin
        full_grant_banks[grant_tid][head_position[grant_tid] % BANKS]++;
      end
      head_position[grant_tid] += count;
      dispatch_log[grant_tid].push_back(cycle);
      dispatch_sizes[grant_tid].push_back(count);
      if (dispatch_log[grant_tid].size() > 4096) begin
        void'(dispatch_log[grant_tid].pop_front());
        void'(dispatch_sizes[grant_tid].pop_front());
      end
      thread_groups[grant_tid]++;
      last_dispatch[grant_tid] = cycle;
      last_activity = cycle;
    end

    // Rename transfer
    if (!reset_now && !shift_now && ren_valid && ren_ready[ren_tid]) begin
      int count;
      count = int'(ren_count);
      model.rename(int'(ren_tid), count, ren_uop, cycle);
      if (count >= 1 && count <= SLOTS) begin
        accepted_total += count;
      end
      if (drive_directed) begin
        void'(directed.pop_front());
        directed_accepted++;
      end else begin
        gen_left[ren_tid] -= count;
        seq[ren_tid] += count;
      end
      last_accept[ren_tid] = cycle;
      last_activity = cycle;
    end

    // Returns taken at this edge
    returns = '0;
    if (!reset_now && !shift_now) begin
      for (int r = 0; r < POOLS; r++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (return_valid[r][lane]) begin
            returns[return_tid[r][2*lane +: 2]][r] = returns[return_tid[r][2*lane +: 2]][r] + 4'd1;
          end
        end
      end
    end
    returns_seen[cycle % HISTORY] = returns;

    // Rebuild the pools at the grant edge of the group seen now
    // Forget the queue at a shift edge as at a reset, because every flip-flop of the netlist then loads
    // from its chain.
    if (reset_now || shift_now) begin
      if (!reset_previous && !shift_previous) begin
        epoch++;
      end
      last_reset_edge = cycle;
      model.core_reset();
      for (int t = 0; t < THREADS; t++) begin
        head_position[t] = 0;
        for (int r = 0; r < POOLS; r++) begin
          return_due[t * POOLS + r].delete();
        end
      end
      forced_returns.delete();
    end else begin
      edge_index = cycle - GRANT_TO_DISPATCH;
      if (edge_index > last_reset_edge) begin
        returns_t prior;
        if (grant_seen) begin
          message = model.check_grant(grant_tid, grant_need, edge_index);
          if (message != "") begin
            fail({"credits: ", message});
          end
        end
        prior = edge_index - 1 > last_reset_edge ? returns_seen[(edge_index - 1) % HISTORY] : '0;
        model.apply_edge(grant_seen, grant_tid, grant_need, prior);
      end
    end
    reset_previous = reset_now;
    shift_previous = shift_now;
  end

  // Drive the ring between ring edges
  always @(negedge ring_clock) begin
    ring_drive_id = -1;
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, $urandom};
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left--;

      // Offer writes to this stop during the reset, which it must ignore
      if ($urandom_range(0, 1) == 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = {OP_WRITE, STOP_ID, 8'($urandom_range(0, 3) * 16), 32'd3};
      end
    end else begin
      ring_rst_n = 1'b1;
      if (ring_queue.size() > 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_queue[0].packet;
        ring_drive_id = ring_queue[0].id;
        void'(ring_queue.pop_front());
      end else if ($urandom_range(0, 99) < ring_filler_pct) begin
        logic [5:0] stop;
        logic [1:0] op;
        op = 2'($urandom);
        stop = 6'($urandom);

        // Pass other stops' packets and responses
        if (stop == STOP_ID && !op[1]) begin
          stop = STOP_ID + 6'd1;
        end
        ring_in_valid = 1'b1;
        ring_in_data = {op, stop, 8'($urandom), $urandom};
      end
    end
  end

  // Check each packet that leaves the stop, one ring cycle after it arrived
  always @(posedge ring_clock) begin
    bit shift_now;
    ring_cycle = ring_cycle + 1;
    shift_now = scan_en === 1'b1;
    if (shift_now || ring_shift_previous) begin
      if (ring_expect_id >= 0) begin
        fail($sformatf("ring: request %0d was sent into a scan shift", ring_expect_id));
      end
    end else if (ring_expect_valid) begin
      if (!ring_out_valid) begin
        fail($sformatf("ring: no packet left the stop for %h", ring_expect));
      end else if (((ring_out_data ^ ring_expect) & ring_expect_mask) != '0) begin
        fail($sformatf("ring: packet %h left the stop, expected %h (compared bits %h)",
                       ring_out_data, ring_expect, ring_expect_mask));
      end
      ring_checked++;
      if (ring_expect_id >= 0) begin
        ring_responses[ring_expect_id] = ring_out_valid ? ring_out_data : '0;
      end
    end else if (ring_out_valid && ring_cycle > 2) begin
      fail($sformatf("ring: packet %h left the stop with none due", ring_out_data));
    end

    // Take the packet arriving now
    ring_expect_valid = 1'b0;
    ring_expect_id = -1;
    ring_shift_previous = shift_now;
    if (!ring_rst_n) begin
      model.ring_reset(cycle);
    end else if (ring_in_valid && !shift_now) begin
      ring_expect_valid = 1'b1;
      ring_expect_id = ring_drive_id;
      if (!ring_in_data[47] && ring_in_data[45:40] == STOP_ID) begin
        packet_t response;
        packet_t mask;
        model.ring_request(ring_in_data, cycle, response, mask);
        ring_expect = response;
        ring_expect_mask = mask;
      end else begin
        ring_expect = ring_in_data;
        ring_expect_mask = '1;
      end
    end
  end

  `include "raq_tb_tasks.svh"
  `include "raq_tb_tests.svh"

  // Run the chosen test
  initial begin
    #0.1;
    note($sformatf("starting, clk period %.3f ns, SCHED_PARTS %0d", period_ns, SCHED_PARTS));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "ready": test_ready();
      "pick": test_pick();
      "credits": test_credits();
      "config": test_config();
      "ranges": test_ranges();
      "resets": test_resets();
      "ring": test_ring();
      "bad_inputs": test_bad_inputs();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

