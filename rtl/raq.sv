// Seaway-RAQ top

module raq
  import raq_pkg::*;
(
  // Core clock and reset
  input  logic                           clk,
  input  logic                           rst_n,

  // Rename
  input  logic                           ren_valid,
  input  logic [1:0]                     ren_tid,
  input  logic [3:0]                     ren_count,
  input  logic [SLOTS*UOP_BITS-1:0]      ren_uop,
  output logic [THREADS-1:0]             ren_ready,

  // Dispatch
  output logic [SLOTS-1:0]               dsp_valid,
  output logic [1:0]                     dsp_tid,
  output logic [SLOTS*UOP_BITS-1:0]      dsp_uop,

  // Credit returns
  input  logic [7:0]                     crd_rob_valid,
  input  logic [15:0]                    crd_rob_tid,
  input  logic [7:0]                     crd_lq_valid,
  input  logic [15:0]                    crd_lq_tid,
  input  logic [7:0]                     crd_sq_valid,
  input  logic [15:0]                    crd_sq_tid,
  input  logic [8*SCHED_PARTS-1:0]       crd_sch_valid,
  input  logic [16*SCHED_PARTS-1:0]      crd_sch_tid,

  // Register ring
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic [5:0]                     ring_stop_id,
  input  logic                           ring_in_valid,
  input  logic [47:0]                    ring_in_data,
  output logic                           ring_out_valid,
  output logic [47:0]                    ring_out_data,

  // Test
  input  logic                           scan_clk,
  input  logic                           test_mode,
  input  logic                           scan_en,
  // Read only once the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                    scan_out
);

  // Clock roots
  logic core_clk;
  logic ring_core_clk;

  raq_clock_mux u_core_clock_mux (
    .clk_a   (clk),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  raq_clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (ring_core_clk)
  );

  // Shift group roots
  // Every register starts on group 0. The scan stage of the flow moves each one to its slice's group root,
  // so roots 1 to 3 have no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [3:0] core_group_clock;
  (* keep *) logic [3:0] ring_group_clock;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:1] shift_line;

  raq_shift_roots u_core_shift_roots (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .line_in     (3'b000),
    .line_out    (shift_line),
    .group_clock (core_group_clock)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  raq_shift_roots #(
    .DELAY_LINE  (1'b0)
  ) u_ring_shift_roots (
    .clk         (ring_core_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .line_in     (shift_line),
    .line_out    (),
    .group_clock (ring_group_clock)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Input stage outputs
  logic                                      in_valid;
  logic [THREADS-1:0]                        in_thread;
  logic [3:0]                                in_count;
  logic [SLOTS-1:0]                          in_avail;
  logic [SLOTS-1:0]                          in_last;
  logic [SLOTS-1:0][CLASS_BITS-1:0]          in_class;
  logic [SLOTS-1:0][POOLS-1:0][3:0]          in_prefix;
  logic [SLOTS*UOP_BITS-1:0]                 in_uop;
  logic [2:0]                                in_tail_bank;
  logic [5:0]                                in_tail_row;
  logic [5:0]                                in_next_row;
  logic [SLOTS*UOP_BITS-1:0]                 stage_uop;
  logic [THREADS-1:0][COUNT_BITS-1:0]        occupancy;
  logic                                      core_empty;
  logic                                      bad_count_pulse;
  logic                                      bad_part_pulse;

  // Arbiter outputs
  logic                                      grant_valid;
  logic [1:0]                                grant_tid;
  logic [3:0]                                grant_count;
  logic [POOLS-1:0][THREADS-1:0][3:0]        offer_need;
  logic [BANKS-1:0]                          rd_en_next;
  logic [BANKS-1:0][5:0]                     rd_row_next;
  logic [BANKS-1:0][5:0]                     cls_row;
  logic [BANKS-1:0][CLASS_BITS-1:0]          cls_data;
  logic                                      gnt_valid;
  logic [1:0]                                gnt_tid;
  logic [3:0]                                gnt_count;
  logic [2:0]                                gnt_bank;
  logic                                      gnt_bypass;

  // Pool outputs
  logic [POOLS-1:0][THREADS-1:0][3:0]        room_cap_sat;
  logic [POOLS-1:0][THREADS-1:0][3:0]        room_shared_sat;
  logic [POOLS-1:0]                          pool_grant_hold;
  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0] held;
  logic [POOLS-1:0][COUNT_BITS-1:0]          free;
  logic [POOLS-1:0]                          ret_err_pulse;

  // Configuration copy
  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0] cfg_cap;
  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0] cfg_reserve;
  logic [THREADS-1:0][5:0]                   cfg_base;
  logic [THREADS-1:0][6:0]                   cfg_size;
  logic                                      cfg_recompute;
  logic                                      cfg_range_apply;
  logic                                      hold_ready;

  // Write crossbar outputs
  logic [BANKS-1:0]                          wr_en;
  logic [BANKS-1:0][5:0]                     wr_row;
  logic [BANKS-1:0][UOP_BITS-1:0]            wr_uop;
  logic [BANKS-1:0][CLASS_BITS-1:0]          wr_class;
  logic [BANKS-1:0][UOP_BITS-1:0]            rd_uop;

  // Input stage
  raq_input_stage u_input_stage (
    .clk             (core_group_clock[0]),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ren_valid       (ren_valid),
    .ren_tid         (ren_tid),
    .ren_count       (ren_count),
    .ren_uop         (ren_uop),
    .grant_valid     (grant_valid),
    .grant_tid       (grant_tid),
    .grant_count     (grant_count),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .cfg_range_apply (cfg_range_apply),
    .hold_ready      (hold_ready),
    .ren_ready       (ren_ready),
    .in_valid        (in_valid),
    .in_thread       (in_thread),
    .in_count        (in_count),
    .in_avail        (in_avail),
    .in_last         (in_last),
    .in_class        (in_class),
    .in_prefix       (in_prefix),
    .in_uop          (in_uop),
    .in_tail_bank    (in_tail_bank),
    .in_tail_row     (in_tail_row),
    .in_next_row     (in_next_row),
    .stage_uop       (stage_uop),
    .occupancy       (occupancy),
    .core_empty      (core_empty),
    .bad_count_pulse (bad_count_pulse),
    .bad_part_pulse  (bad_part_pulse)
  );

  // Write crossbar
  raq_write_xbar u_write_xbar (
    .in_valid     (in_valid),
    .in_count     (in_count),
    .in_class     (in_class),
    .in_uop       (in_uop),
    .in_tail_bank (in_tail_bank),
    .in_tail_row  (in_tail_row),
    .in_next_row  (in_next_row),
    .wr_en        (wr_en),
    .wr_row       (wr_row),
    .wr_uop       (wr_uop),
    .wr_class     (wr_class)
  );

  // Queue banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    raq_bank u_bank (
      .clk         (core_group_clock[0]),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .wr_en       (wr_en[bank]),
      .wr_row      (wr_row[bank]),
      .wr_uop      (wr_uop[bank]),
      .wr_class    (wr_class[bank]),
      .rd_en_next  (rd_en_next[bank]),
      .rd_row_next (rd_row_next[bank]),
      .cls_row     (cls_row[bank]),
      .rd_uop      (rd_uop[bank]),
      .cls_data    (cls_data[bank])
    );
  end

  // Stall arbiter
  raq_arbiter u_arbiter (
    .clk             (core_group_clock[0]),
    .rst_n           (rst_n),
    .in_thread       (in_thread),
    .in_count        (in_count),
    .in_avail        (in_avail),
    .in_last         (in_last),
    .in_class        (in_class),
    .in_prefix       (in_prefix),
    .in_tail_bank    (in_tail_bank),
    .in_tail_row     (in_tail_row),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .cfg_range_apply (cfg_range_apply),
    .room_cap_sat    (room_cap_sat),
    .room_shared_sat (room_shared_sat),
    .grant_hold      (|pool_grant_hold),
    .offer_need      (offer_need),
    .grant_valid     (grant_valid),
    .grant_tid       (grant_tid),
    .grant_count     (grant_count),
    .rd_en_next      (rd_en_next),
    .rd_row_next     (rd_row_next),
    .cls_row         (cls_row),
    .cls_data        (cls_data),
    .gnt_valid       (gnt_valid),
    .gnt_tid         (gnt_tid),
    .gnt_count       (gnt_count),
    .gnt_bank        (gnt_bank),
    .gnt_bypass      (gnt_bypass)
  );

  // Credit pools
  logic [POOLS-1:0][SLOTS-1:0]               pool_return_valid;
  logic [POOLS-1:0][2*SLOTS-1:0]             pool_return_tid;

  assign pool_return_valid[POOL_ROB] = crd_rob_valid;
  assign pool_return_tid[POOL_ROB] = crd_rob_tid;
  assign pool_return_valid[POOL_LQ] = crd_lq_valid;
  assign pool_return_tid[POOL_LQ] = crd_lq_tid;
  assign pool_return_valid[POOL_SQ] = crd_sq_valid;
  assign pool_return_tid[POOL_SQ] = crd_sq_tid;

  for (genvar part = 0; part < SCHED_PARTS; part++) begin : g_sched_returns
    assign pool_return_valid[POOL_SCH+part] = crd_sch_valid[8*part +: 8];
    assign pool_return_tid[POOL_SCH+part] = crd_sch_tid[16*part +: 16];
  end

  for (genvar pool = 0; pool < POOLS; pool++) begin : g_pool
    logic [THREADS-1:0][COUNT_BITS-1:0] pool_cap;
    logic [THREADS-1:0][COUNT_BITS-1:0] pool_reserve;
    logic [THREADS-1:0][COUNT_BITS-1:0] pool_held;

    for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
      assign pool_cap[thread] = cfg_cap[thread][pool];
      assign pool_reserve[thread] = cfg_reserve[thread][pool];
      assign held[thread][pool] = pool_held[thread];
    end

    raq_credit_pool #(.POOL(pool)) u_pool (
      .clk             (core_group_clock[0]),
      .rst_n           (rst_n),
      .crd_valid       (pool_return_valid[pool]),
      .crd_tid         (pool_return_tid[pool]),
      .cfg_cap         (pool_cap),
      .cfg_reserve     (pool_reserve),
      .cfg_recompute   (cfg_recompute),
      .grant_valid     (grant_valid),
      .grant_tid       (grant_tid),
      .offer_need      (offer_need[pool]),
      .room_cap_sat    (room_cap_sat[pool]),
      .room_shared_sat (room_shared_sat[pool]),
      .grant_hold      (pool_grant_hold[pool]),
      .held            (pool_held),
      .free            (free[pool]),
      .ret_err_pulse   (ret_err_pulse[pool])
    );
  end

  // Read crossbar, bypass and output register
  raq_read_xbar u_read_xbar (
    .clk        (core_group_clock[0]),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .gnt_valid  (gnt_valid),
    .gnt_tid    (gnt_tid),
    .gnt_count  (gnt_count),
    .gnt_bank   (gnt_bank),
    .gnt_bypass (gnt_bypass),
    .stage_uop  (stage_uop),
    .rd_uop     (rd_uop),
    .dsp_valid  (dsp_valid),
    .dsp_tid    (dsp_tid),
    .dsp_uop    (dsp_uop)
  );

  // Ring stop and configuration copy
  logic                                          copy_request;
  logic                                          copy_acknowledge;
  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0] hold_cap;
  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0] hold_reserve;
  logic [THREADS-1:0][5:0]                       hold_base;
  logic [THREADS-1:0][6:0]                       hold_size;
  logic [POOLS+1:0]                              hold_clear;
  logic                                          hold_cap_changed;
  logic [THREADS-1:0][POOLS-1:0][COUNT_BITS-1:0] status_held;
  logic [POOLS-1:0][COUNT_BITS-1:0]              status_free;
  logic [THREADS-1:0][COUNT_BITS-1:0]            status_occupancy;
  logic [POOLS+1:0]                              status_flags;
  logic                                          status_copy_valid;
  logic                                          status_range_waiting;

  raq_ring_stop u_ring_stop (
    .ring_clk             (ring_group_clock[0]),
    .ring_rst_n           (ring_rst_n),
    .ring_stop_id         (ring_stop_id),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .copy_request         (copy_request),
    .hold_cap             (hold_cap),
    .hold_reserve         (hold_reserve),
    .hold_base            (hold_base),
    .hold_size            (hold_size),
    .hold_clear           (hold_clear),
    .hold_cap_changed     (hold_cap_changed),
    .copy_acknowledge     (copy_acknowledge),
    .status_held          (status_held),
    .status_free          (status_free),
    .status_occupancy     (status_occupancy),
    .status_flags         (status_flags),
    .status_copy_valid    (status_copy_valid),
    .status_range_waiting (status_range_waiting)
  );

  raq_config_sync u_config_sync (
    .clk                  (core_group_clock[0]),
    .rst_n                (rst_n),
    .copy_request         (copy_request),
    .hold_cap             (hold_cap),
    .hold_reserve         (hold_reserve),
    .hold_base            (hold_base),
    .hold_size            (hold_size),
    .hold_clear           (hold_clear),
    .hold_cap_changed     (hold_cap_changed),
    .copy_acknowledge     (copy_acknowledge),
    .status_held          (status_held),
    .status_free          (status_free),
    .status_occupancy     (status_occupancy),
    .status_flags         (status_flags),
    .status_copy_valid    (status_copy_valid),
    .status_range_waiting (status_range_waiting),
    .core_empty           (core_empty),
    .held                 (held),
    .free                 (free),
    .occupancy            (occupancy),
    .bad_count_pulse      (bad_count_pulse),
    .bad_part_pulse       (bad_part_pulse),
    .ret_err_pulse        (ret_err_pulse),
    .cfg_cap              (cfg_cap),
    .cfg_reserve          (cfg_reserve),
    .cfg_base             (cfg_base),
    .cfg_size             (cfg_size),
    .cfg_recompute        (cfg_recompute),
    .cfg_range_apply      (cfg_range_apply),
    .hold_ready           (hold_ready)
  );

  // Chains are stitched by the scan stage of the flow
  assign scan_out = '0;

endmodule
