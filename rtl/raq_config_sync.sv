// Configuration copy in the core clock

module raq_config_sync
  import raq_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,

  // Copy from the ring stop
  input  logic                                             copy_request,
  input  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0]    hold_cap,
  input  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0]    hold_reserve,
  input  logic [THREADS-1:0][5:0]                          hold_base,
  input  logic [THREADS-1:0][6:0]                          hold_size,
  input  logic [POOLS+1:0]                                 hold_clear,
  input  logic                                             hold_cap_changed,
  output logic                                             copy_acknowledge,

  // Status to the ring stop
  output logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0]    status_held,
  output logic [POOLS-1:0][COUNT_BITS-1:0]                 status_free,
  output logic [THREADS-1:0][COUNT_BITS-1:0]               status_occupancy,
  output logic [POOLS+1:0]                                 status_flags,
  output logic                                             status_copy_valid,
  output logic                                             status_range_waiting,

  // Core state
  input  logic                                             core_empty,
  input  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0]    held,
  input  logic [POOLS-1:0][COUNT_BITS-1:0]                 free,
  input  logic [THREADS-1:0][COUNT_BITS-1:0]               occupancy,
  input  logic                                             bad_count_pulse,
  input  logic                                             bad_part_pulse,
  input  logic [POOLS-1:0]                                 ret_err_pulse,

  // Configuration in force
  output logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0]    cfg_cap,
  output logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0]    cfg_reserve,
  output logic [THREADS-1:0][5:0]                          cfg_base,
  output logic [THREADS-1:0][6:0]                          cfg_size,
  output logic                                             cfg_recompute,
  output logic                                             cfg_range_apply,
  output logic                                             hold_ready
);

  // Core flags are BAD_COUNT, BAD_PART, then RET_ERR per pool
  localparam int CORE_FLAGS = POOLS + 2;

  logic                          request_sync;
  logic [3:0]                    release_count;
  logic                          copy_load;
  logic                          load_pulse;
  logic                          copy_valid;
  logic                          first_copy;
  logic                          copy_cap_changed;
  logic [CORE_FLAGS-1:0]         copy_clear;
  logic [THREADS-1:0][5:0]       pending_base;
  logic [THREADS-1:0][6:0]       pending_size;
  logic [CORE_FLAGS-1:0]         flags;
  logic [CORE_FLAGS-1:0]         flags_next;
  logic                          range_differs;
  logic                          range_apply;

  // Synchronize the request
  // The synchronizer has no core reset, so it still shows the ring's request when the reset ends.
  raq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (copy_request),
    .data_out (request_sync)
  );

  // Sequence the handshake
  // The copy loads one edge before the acknowledge rises, so the status sent with it already
  // carries the flag clears of that copy. A core reset raises the acknowledge, which may fall only
  // 16 edges after the reset, on a request seen low at least 14 edges after it. For up to three ring
  // cycles after the acknowledge rises, the ring side can still start a copy on the low that its synchronizer
  // shows, and any such request has risen by then, so the core never loads a copy that the ring side has let go.
  assign copy_load = request_sync && !copy_acknowledge && !load_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pulse <= 1'b0;
      copy_acknowledge <= 1'b1;
      release_count <= '1;
    end else begin
      load_pulse <= copy_load;
      if (release_count != '0) begin
        release_count <= release_count - 4'd1;
      end
      if (load_pulse) begin
        copy_acknowledge <= 1'b1;
      end else if (!request_sync && release_count == '0) begin
        copy_acknowledge <= 1'b0;
      end
    end
  end

  // Load the copy
  // Caps and reserves load one edge later, together with the reload request, so the pools never see
  // new values with old headroom. The hold register is still stable then, since the acknowledge rises at that edge.
  // Ranges wait in the pending registers until the core is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      first_copy <= 1'b0;
      copy_cap_changed <= 1'b0;
      copy_clear <= '0;
    end else if (copy_load) begin
      copy_valid <= 1'b1;
      first_copy <= !copy_valid;
      copy_cap_changed <= hold_cap_changed;
      copy_clear <= hold_clear;
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_base[t] <= 6'(DEFAULT_SIZE * t);
        pending_size[t] <= 7'(DEFAULT_SIZE);
      end else if (copy_load) begin
        pending_base[t] <= hold_base[t];
        pending_size[t] <= hold_size[t];
      end
    end

    for (genvar r = 0; r < POOLS; r++) begin : g_pool
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cfg_cap[t][r] <= pool_size(r);
          cfg_reserve[t][r] <= '0;
        end else if (load_pulse) begin
          cfg_cap[t][r] <= hold_cap[t][r];
          cfg_reserve[t][r] <= hold_reserve[t][r];
        end
      end
    end
  end

  // Request the headroom reload
  // The first copy after a core reset always reloads, because the pools reset to the default caps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_recompute <= 1'b0;
    end else begin
      cfg_recompute <= load_pulse && (copy_cap_changed || first_copy);
    end
  end

  // Keep the sticky core flags
  assign flags_next = (flags & ~(load_pulse ? copy_clear : '0)) |
                      {ret_err_pulse, bad_part_pulse, bad_count_pulse};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= flags_next;
    end
  end

  // Load the status for the ring
  // These registers have no reset, so a core reset never changes them while the ring may be sampling them.
  always_ff @(posedge clk) begin
    if (load_pulse) begin
      status_held <= held;
      status_free <= free;
      status_occupancy <= occupancy;
      status_flags <= flags_next;
    end
  end

  // Apply new ranges on an empty core
  // Wait for hold_ready as well as the empty core. The empty core has every ren_ready low now, and
  // hold_ready keeps them low at the next edge, so no group can arrive at the edge that moves the tails.
  assign range_differs = (pending_base != cfg_base) || (pending_size != cfg_size);
  assign range_apply = range_differs && hold_ready && core_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_range_apply <= 1'b0;
      for (int t = 0; t < THREADS; t++) begin
        cfg_base[t] <= 6'(DEFAULT_SIZE * t);
        cfg_size[t] <= 7'(DEFAULT_SIZE);
      end
    end else begin
      cfg_range_apply <= range_apply;
      if (range_apply) begin
        cfg_base <= pending_base;
        cfg_size <= pending_size;
      end
    end
  end

  // Hold rename off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_ready <= 1'b1;
      status_range_waiting <= 1'b0;
    end else begin
      hold_ready <= !copy_valid || range_differs;
      status_range_waiting <= range_differs;
    end
  end

  assign status_copy_valid = copy_valid;

endmodule
