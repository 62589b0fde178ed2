// Credit pool

module raq_credit_pool
  import raq_pkg::*;
#(
  parameter int POOL = POOL_ROB
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [SLOTS-1:0]                      crd_valid,
  input  logic [2*SLOTS-1:0]                    crd_tid,
  input  logic [THREADS-1:0][COUNT_BITS-1:0]    cfg_cap,
  input  logic [THREADS-1:0][COUNT_BITS-1:0]    cfg_reserve,
  input  logic                                  cfg_recompute,
  input  logic                                  grant_valid,
  input  logic [1:0]                            grant_tid,
  input  logic [THREADS-1:0][3:0]               offer_need,
  output logic [THREADS-1:0][3:0]               room_cap_sat,
  output logic [THREADS-1:0][3:0]               room_shared_sat,
  output logic                                  grant_hold,
  output logic [THREADS-1:0][COUNT_BITS-1:0]    held,
  output logic [COUNT_BITS-1:0]                 free,
  output logic                                  ret_err_pulse
);

  localparam int ROOM_BITS = COUNT_BITS + 1;
  localparam logic [COUNT_BITS-1:0] SIZE = pool_size(POOL);

  typedef logic signed [ROOM_BITS-1:0] room_t;
  typedef logic signed [6:0]           near_t;

  // Return port register, per-thread counts
  logic [THREADS-1:0][3:0]      ret_raw;

  // Counts and full-width headroom, one grant behind
  room_t [THREADS-1:0]          shared_room;
  room_t [THREADS-1:0]          gap;
  logic                         restart;
  logic                         reload;

  // Grant waiting to be applied to the full-width registers
  // The grant's amounts are kept per thread, not as a thread number, because every pool would then register the
  // same grant_tid and synthesis merges those registers into one that drives all pools across the strip.
  logic [THREADS-1:0][3:0]      pend_own;
  logic [3:0]                   pend_spill;
  logic [3:0]                   pend_need;
  logic [THREADS-1:0][3:0]      pend_loss;

  // Return terms, independent of this cycle's grant
  logic [THREADS-1:0][3:0]      held_sat;
  logic [THREADS-1:0][3:0]      ret;
  logic [THREADS-1:0]           ret_over;
  logic [THREADS-1:0][3:0]      excess;
  logic [THREADS-1:0][3:0]      spare;
  logic [THREADS-1:0][3:0]      unmet_after;
  logic [THREADS-1:0][3:0]      delta;
  logic [3:0]                   ret_total;
  near_t [THREADS-1:0]          cap_near;
  near_t [THREADS-1:0]          shared_near;
  logic [THREADS-1:0][COUNT_BITS-1:0] unmet_now;

  // Grant terms per candidate thread
  logic [THREADS-1:0][3:0]      spill;
  logic [THREADS-1:0]           granted;

  logic [THREADS-1:0][3:0]      cap_sat_next;
  logic [THREADS-1:0][3:0]      shared_sat_next;
  room_t [THREADS-1:0]          shared_room_next;
  room_t [THREADS-1:0]          gap_next;
  logic [THREADS-1:0][COUNT_BITS-1:0] held_next;
  logic [COUNT_BITS-1:0]        free_next;

  logic                         start;
  room_t [THREADS-1:0]          shared_reload;
  room_t [THREADS-1:0]          gap_reload;

  function automatic logic [3:0] min4(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // Clamp to 0..8 for the fit compare
  function automatic logic [3:0] sat8(input near_t value);
    if (value < 7'sd0) return 4'd0;
    if (value > 7'sd8) return 4'd8;
    return value[3:0];
  endfunction

  // Clamp to -16..24, which is all that the saturated room after the pending grant, the returns and one more
  // grant can see
  function automatic near_t near_of(input room_t value);
    if (value < -room_t'(16)) return -near_t'(16);
    if (value > room_t'(24)) return near_t'(24);
    return near_t'(value);
  endfunction

  // Count each thread's returns ahead of the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_raw <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        logic [3:0] lanes;
        lanes = '0;
        for (int i = 0; i < SLOTS; i++) begin
          lanes = lanes + 4'(crd_valid[i] && crd_tid[2*i +: 2] == 2'(t));
        end
        ret_raw[t] <= lanes;
      end
    end
  end

  // Take each thread's loss from the pending grant, which is its own need or, for the others, the spill
  always_comb begin
    pend_need = '0;
    for (int t = 0; t < THREADS; t++) begin
      pend_need = pend_need | pend_own[t];
      pend_loss[t] = (pend_own[t] != 4'd0) ? pend_own[t] : pend_spill;
    end
  end

  // Drop returns beyond the held count, pending grant included
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      logic [4:0] held_near;
      held_near = ((|held[t][COUNT_BITS-1:3]) ? 5'd8 : {2'b0, held[t][2:0]}) + {1'b0, pend_own[t]};
      held_sat[t] = (held_near > 5'd8) ? 4'd8 : held_near[3:0];
      ret_over[t] = ret_raw[t] > held_sat[t];
      ret[t] = ret_over[t] ? held_sat[t] : ret_raw[t];
    end
  end

  // Split each return into the part that refills the reserve and the spare part
  always_comb begin
    ret_total = '0;
    for (int t = 0; t < THREADS; t++) begin
      near_t gap_near;
      gap_near = near_of(gap[t]) + near_t'(pend_own[t]);
      if (gap_near < -near_t'(8)) gap_near = -near_t'(8);
      if (gap_near > near_t'(8)) gap_near = near_t'(8);
      excess[t] = gap_near[6] ? 4'd0 : gap_near[3:0];
      spare[t] = min4(ret[t], excess[t]);
      unmet_after[t] = sat8(near_t'(ret[t]) - gap_near);
      ret_total = ret_total + ret[t];
    end
    for (int t = 0; t < THREADS; t++) begin
      delta[t] = ret[t];
      for (int s = 0; s < THREADS; s++) begin
        if (s != t) begin
          delta[t] = delta[t] + spare[s];
        end
      end
    end
  end

  // Apply the pending grant and the returns to every full-width register
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      shared_room_next[t] = shared_room[t] + room_t'(delta[t]) - room_t'(pend_loss[t]);
      gap_next[t] = gap[t] - room_t'(ret[t]) + room_t'(pend_own[t]);
      held_next[t] = held[t] - COUNT_BITS'(ret[t]) + COUNT_BITS'(pend_own[t]);
      cap_near[t] = near_of(room_t'(cfg_cap[t]) - room_t'(held[t])) + near_t'(ret[t]) - near_t'(pend_own[t]);
      shared_near[t] = near_of(shared_room[t]) + near_t'(delta[t]) - near_t'(pend_loss[t]);
    end
    free_next = free + COUNT_BITS'(ret_total) - COUNT_BITS'(pend_need);
  end

  // Split each offer into the part that fills the thread's own reserve and the part taken from the others
  always_comb begin
    for (int u = 0; u < THREADS; u++) begin
      spill[u] = offer_need[u] - min4(offer_need[u], unmet_after[u]);
      granted[u] = grant_valid && grant_tid == 2'(u);
    end
  end

  // Saturate every candidate ahead of the pick, which then only selects
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      cap_sat_next[t] = granted[t] ? sat8(cap_near[t] - near_t'(offer_need[t])) : sat8(cap_near[t]);

      shared_sat_next[t] = {4{!grant_valid}} & sat8(shared_near[t]);
      for (int u = 0; u < THREADS; u++) begin
        logic [3:0] loss;
        loss = (u == t) ? offer_need[u] : spill[u];
        shared_sat_next[t] = shared_sat_next[t] | ({4{granted[u]}} & sat8(shared_near[t] - near_t'(loss)));
      end
    end
  end

  // Reload from the definition in two steps after a configuration change
  assign start = cfg_recompute || restart;
  assign grant_hold = start || reload;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      gap_reload[t] = room_t'(held_next[t]) - room_t'(cfg_reserve[t]);
      unmet_now[t] = gap[t][ROOM_BITS-1] ? COUNT_BITS'(-gap[t]) : '0;
    end
    for (int t = 0; t < THREADS; t++) begin
      shared_reload[t] = room_t'(free) + room_t'(delta[t]);
      for (int s = 0; s < THREADS; s++) begin
        if (s != t) begin
          shared_reload[t] = shared_reload[t] - room_t'(unmet_now[s]);
        end
      end
    end
  end

  // Update counts and headroom
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      free <= SIZE;
      gap <= '0;
      shared_room <= '0;
      room_cap_sat <= '0;
      room_shared_sat <= '0;
      pend_own <= '0;
      pend_spill <= '0;
      restart <= 1'b1;
      reload <= 1'b0;
      ret_err_pulse <= 1'b0;
    end else begin
      held <= held_next;
      free <= free_next;
      restart <= 1'b0;
      reload <= start;
      ret_err_pulse <= |ret_over;

      pend_spill <= '0;
      for (int u = 0; u < THREADS; u++) begin
        pend_own[u] <= granted[u] ? offer_need[u] : 4'd0;
        if (granted[u]) begin
          pend_spill <= spill[u];
        end
      end

      gap <= start ? gap_reload : gap_next;

      room_cap_sat <= cap_sat_next;
      if (reload) begin
        shared_room <= shared_reload;
        for (int t = 0; t < THREADS; t++) begin
          room_shared_sat[t] <= sat8(near_of(shared_reload[t]));
        end
      end else begin
        shared_room <= shared_room_next;
        room_shared_sat <= shared_sat_next;
      end
    end
  end

  // Check every register against its definition
  // The counts and full-width terms are checked on the counts without the pending grant, and the saturated rooms,
  // which the fit check reads, on the counts with it.
  always_ff @(posedge clk) begin
    if (rst_n && reload) begin
      assert (pend_need == 4'd0);
    end
    if (rst_n && !grant_hold) begin
      logic [COUNT_BITS+1:0] total;
      total = (COUNT_BITS + 2)'(free);
      for (int t = 0; t < THREADS; t++) begin
        total = total + (COUNT_BITS + 2)'(held[t]);
      end
      assert (total == (COUNT_BITS + 2)'(SIZE));
      for (int t = 0; t < THREADS; t++) begin
        room_t shared_expect;
        room_t cap_true;
        room_t shared_true;
        logic [COUNT_BITS-1:0] held_true;
        shared_expect = room_t'(free);
        cap_true = room_t'(cfg_cap[t]) - room_t'(held[t]) - room_t'(pend_own[t]);
        shared_true = room_t'(free) - room_t'(pend_need);
        for (int s = 0; s < THREADS; s++) begin
          held_true = held[s] + COUNT_BITS'(pend_own[s]);
          if (s != t && cfg_reserve[s] > held[s]) begin
            shared_expect = shared_expect - room_t'(cfg_reserve[s] - held[s]);
          end
          if (s != t && cfg_reserve[s] > held_true) begin
            shared_true = shared_true - room_t'(cfg_reserve[s] - held_true);
          end
        end
        assert (shared_room[t] == shared_expect);
        assert (gap[t] == room_t'(held[t]) - room_t'(cfg_reserve[t]));
        assert (room_cap_sat[t] == sat8(near_of(cap_true)));
        assert (room_shared_sat[t] == sat8(near_of(shared_true)));
      end
    end
  end

endmodule
