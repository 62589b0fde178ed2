// Testbench tasks

  // Wait for the condition, checking after each rising edge of clk
  `define RAQ_WAIT(condition, limit, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition)) begin \
        tick(); \
        waited++; \
        if (waited > (limit)) begin \
          fail({"timed out waiting for ", what, ": ", queue_summary()}); \
          break; \
        end \
      end \
    end

  // Step to just after the next rising edge, once the monitors have run
  task automatic tick();
    @(posedge core_clock);
    #0.05;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  function automatic string queue_summary();
    string text;
    text = "queued";
    for (int t = 0; t < THREADS; t++) begin
      text = {text, $sformatf(" %0d", model.queue[t].size())};
    end
    text = {text, ", ren_ready ", $sformatf("%b", ren_ready), ", owed"};
    for (int r = 0; r < POOLS; r++) begin
      text = {text, $sformatf(" %s %0d", pool_name(r), owed_pool(r))};
    end
    return text;
  endfunction

  function automatic bit all_returned();
    for (int t = 0; t < THREADS; t++) begin
      for (int r = 0; r < POOLS; r++) begin
        if (owed(t, r) != 0) begin
          return 1'b0;
        end
      end
    end
    return forced_returns.size() == 0;
  endfunction

  function automatic bit generators_done();
    for (int t = 0; t < THREADS; t++) begin
      if (gen_left[t] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until nothing has been accepted or dispatched for a while
  task automatic wait_quiet(int quiet, int limit);
    last_activity = cycle;
    `RAQ_WAIT(cycle - last_activity >= quiet, limit, "the queue to come to rest")
  endtask

  task automatic wait_ready();
    `RAQ_WAIT(ren_ready == '1, 5000, "every ren_ready after reset")
  endtask

  task automatic wait_thread_empty(int t, int limit);
    `RAQ_WAIT(gen_left[t] <= 0 && model.queue[t].size() == 0, limit, $sformatf("thread %0d to empty", t))
  endtask

  // Set a thread's generator
  task automatic generate_uops(int t, int mix, int pool, int count, int total);
    gen_mix[t] = mix;
    gen_pool[t] = pool;
    gen_count[t] = count;
    gen_left[t] = total;
  endtask

  // Queue a directed rename group
  task automatic send_group(int t, int count, group_t uops, longint not_before = 0);
    directed_t group;
    group.tid = t;
    group.count = count;
    group.uops = uops;
    group.not_before = not_before;
    directed.push_back(group);
  endtask

  task automatic wait_directed();
    `RAQ_WAIT(directed.size() == 0, 5000, "directed groups to be taken")
  endtask

  function automatic void force_return(int t, int r, int count, longint at = 0);
    forced_return_t entry;
    entry.at = at;
    entry.tid = t;
    entry.pool = r;
    entry.count = count;
    forced_returns.push_back(entry);
  endfunction

  // Predict the grant of thread t from the rebuilt counts, as the fit check of the specification's headroom terms
  // gives it, with the cap of one pool taken as cap instead of the ring register
  function automatic int model_grant(int t, int pool, int cap);
    group_t uops;
    int available;
    int k;
    uops = '0;
    available = model.queue[t].size() < SLOTS ? model.queue[t].size() : SLOTS;
    for (int s = 0; s < available; s++) begin
      uops[s] = model.queue[t][s].uop;
    end
    k = available;
    for (int r = 0; r < POOLS; r++) begin
      int unmet;
      int room;
      int cap_room;
      unmet = 0;
      for (int s = 0; s < THREADS; s++) begin
        if (s != t && model.reserve[s][r] > model.held[s][r]) begin
          unmet += model.reserve[s][r] - model.held[s][r];
        end
      end
      room = model.free_count(r) - unmet;
      cap_room = (r == pool ? cap : model.cap[t][r]) - model.held[t][r];
      while (k > 0 && (int'(group_need(uops, k)[r]) > room || int'(group_need(uops, k)[r]) > cap_room)) begin
        k--;
      end
    end
    return k;
  endfunction

  // Size of the group that thread t dispatched at an edge, 0 for none
  function automatic int dispatched_at(int t, longint edge_cycle);
    for (int i = dispatch_log[t].size() - 1; i >= 0; i--) begin
      if (dispatch_log[t][i] == edge_cycle) begin
        return dispatch_sizes[t][i];
      end
      if (dispatch_log[t][i] < edge_cycle) begin
        break;
      end
    end
    return 0;
  endfunction

  // Ring requests
  function automatic int ring_send(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    ring_request_t request;
    request.packet = {op, STOP_ID, address, data};
    request.id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] data);
    int waited;
    waited = 0;
    data = '0;
    while (!ring_responses.exists(id)) begin
      @(posedge ring_clock);
      #0.05;
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring: request %0d got no response", id));
        return;
      end
    end
    data = ring_responses[id][31:0];
    ring_responses.delete(id);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    ring_wait(ring_send(OP_READ, address, 32'h0), data);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value, output bit refused);
    logic [31:0] data;
    ring_wait(ring_send(OP_WRITE, address, value), data);
    refused = data[31];
  endtask

  // Read a register until it shows the value under the mask
  task automatic ring_poll(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      ring_read(address, data);
      if ((data & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] value, bit expect_refused, string what);
    bit refused;
    ring_write(address, value, refused);
    if (refused != expect_refused) begin
      fail($sformatf("%s: write of %h to %h was %s", what, value, address, refused ? string'("refused") : string'("taken")));
    end
  endtask

  task automatic set_cap(int t, int r, int value, bit expect_refused = 1'b0);
    write_expect(ADDR_CAP + 8'(16 * t + r), 32'(value), expect_refused,
                 $sformatf("cap of thread %0d %s", t, pool_name(r)));
  endtask

  task automatic set_reserve(int t, int r, int value, bit expect_refused = 1'b0);
    write_expect(ADDR_RESERVE + 8'(16 * t + r), 32'(value), expect_refused,
                 $sformatf("reserve of thread %0d %s", t, pool_name(r)));
  endtask

  task automatic set_range(int t, int base, int size, bit expect_refused = 1'b0);
    write_expect(ADDR_RANGE + 8'(t), (32'(base) << 8) | 32'(size), expect_refused,
                 $sformatf("range of thread %0d", t));
  endtask

  // Write a cap, reserve or range and expect the outcome that the model's ring registers give
  task automatic write_predicted(logic [7:0] address, logic [31:0] value, string what);
    write_expect(address, value, model.config_write_refused(address, value), what);
  endtask

  // Wait until the core copy has caught up with the ring registers
  task automatic wait_config();
    ring_poll(ADDR_STATUS, 32'h7, 32'h4, "core copy of the configuration");
    wait_cycles(8);
  endtask

  // Give each thread one row, so an empty thread is ready only every other cycle
  task automatic set_single_rows();
    set_range(3, 63, 1);
    set_range(2, 62, 1);
    set_range(0, 61, 1);
    set_range(1, 12, 1);
    wait_config();
  endtask

  // Wait until thread t, grown from one row, is ready in two cycles running
  // One row never allows that, so the new ranges are in force. The two cycles before must have every
  // ren_ready low, because the tails move at the end of one of them.
  task automatic wait_wider_range(int t, string what);
    logic [THREADS-1:0] recent [3];
    int waited;
    recent = '{'0, '1, '1};
    waited = 0;
    while (!(ren_ready[t] && recent[0][t])) begin
      recent[2] = recent[1];
      recent[1] = recent[0];
      recent[0] = ren_ready;
      tick();
      waited++;
      if (waited > 2000) begin
        fail({"timed out waiting for ", what, ": ", queue_summary()});
        return;
      end
    end
    if (recent[1] != '0 || recent[2] != '0) begin
      fail($sformatf("%s: ren_ready was %b and %b in the two cycles before thread %0d showed the new range",
                     what, recent[2], recent[1], t));
    end
  endtask

  // Wait until thread t is held low in two cycles running by a waiting range change
  task automatic wait_hold(int t);
    int low_cycles;
    int waited;
    low_cycles = 0;
    waited = 0;
    while (low_cycles < 2) begin
      tick();
      low_cycles = ren_ready[t] ? 0 : low_cycles + 1;
      waited++;
      if (waited > 400) begin
        fail({"timed out waiting for a range change to hold rename off: ", queue_summary()});
        return;
      end
    end
  endtask

  // Wait for a requested ring reset to start and end
  task automatic wait_ring_reset();
    @(negedge ring_clock);
    #0.01;
    while (ring_rst_n !== 1'b1) begin
      @(negedge ring_clock);
      #0.01;
    end
  endtask

  // Look for two dispatch cycles in a row without a dispatch, which the grant hold-off of a headroom reload leaves
  function automatic bit reload_seen(longint first, longint last);
    for (longint d = first; d < last; d++) begin
      bit idle;
      idle = 1'b1;
      for (int t = 0; t < THREADS; t++) begin
        if (dispatched_at(t, d) != 0 || dispatched_at(t, d + 1) != 0) begin
          idle = 1'b0;
        end
      end
      if (idle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Count the pairs of idle dispatch cycles, for the baseline of streaming traffic
  function automatic int idle_pairs(longint first, longint last);
    int pairs;
    pairs = 0;
    for (longint d = first; d < last; d++) begin
      if (reload_seen(d, d + 1)) begin
        pairs++;
      end
    end
    return pairs;
  endfunction

  // Thread 1 must take 64 load queue entries under the default reserves, while thread 2 is idle
  task automatic check_default_reserve(string what);
    generate_uops(1, MIX_POOL, POOL_LQ, 8, 64);
    ret_enable[1][POOL_LQ] = 1'b0;
    `RAQ_WAIT(owed(1, POOL_LQ) == 64, 400, {what, ": thread 1 to take 64 load queue entries under the default reserves"})
    ret_enable[1][POOL_LQ] = 1'b1;
    `RAQ_WAIT(owed(1, POOL_LQ) == 0, 400, {what, ": thread 1's load queue entries to come back"})
    generate_uops(1, MIX_ALU, POOL_ROB, 8, 1000000);
  endtask

  // Stop the generators and wait until every micro-op is out and every credit back
  task automatic drain();
    for (int t = 0; t < THREADS; t++) begin
      gen_left[t] = 0;
    end
    wait_directed();
    for (int t = 0; t < THREADS; t++) begin
      for (int r = 0; r < POOLS; r++) begin
        ret_enable[t][r] = 1'b1;
        ret_rate[t][r] = 8;
      end
    end
    `RAQ_WAIT(model.empty() && all_returned(), 20000, "the queue to drain")
    wait_cycles(10);

    // Check that the rebuilt pool counts came back to zero with the returns
    for (int t = 0; t < THREADS; t++) begin
      for (int r = 0; r < POOLS; r++) begin
        if (model.held[t][r] != 0) begin
          fail($sformatf("rebuilt held count of thread %0d %s is %0d after every credit came back", t, pool_name(r),
                         model.held[t][r]));
        end
      end
    end
  endtask

  // Check the status registers once everything has drained
  task automatic final_checks();
    bit refused;
    note("draining");
    drain();
    wait_config();
    note("checking held, free and occupancy");
    for (int t = 0; t < THREADS; t++) begin
      for (int r = 0; r < POOLS; r++) begin
        ring_poll(ADDR_HELD + 8'(16 * t + r), 32'h3FF, 32'h0, $sformatf("held %s of thread %0d", pool_name(r), t));
      end
      ring_poll(ADDR_OCCUPANCY + 8'(t), 32'h3FF, 32'h0, $sformatf("occupancy of thread %0d", t));
    end
    for (int r = 0; r < POOLS; r++) begin
      ring_poll(ADDR_FREE + 8'(r), 32'h3FF, 32'(pool_entries(r)), $sformatf("free %s", pool_name(r)));
    end
    note($sformatf("checking error flags, expecting %h", model.flags));
    ring_poll(ADDR_ERRORS, RING_FLAGS | CORE_FLAGS, model.flags, "error flags");
    ring_write(ADDR_ERRORS, 32'hFFFF_FFFF, refused);
    ring_poll(ADDR_ERRORS, RING_FLAGS | CORE_FLAGS, 32'h0, "error flags after clearing");
  endtask

  task automatic finish_run();
    note($sformatf("%0d micro-ops accepted, %0d dispatched, %0d ring packets checked, latency %0d to %0d cycles",
                   accepted_total, dispatched_total, ring_checked, latency_min, latency_max));
    note($sformatf("%0d bad groups ignored, %0d returns dropped", model.bad_groups, model.dropped_returns));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask
