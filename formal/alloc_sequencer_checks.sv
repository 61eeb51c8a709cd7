// Sequencer properties for the mutant records

// Check bound into alloc_sequencer
module alloc_sequencer_check (
  input logic        clk,
  input logic        rst,
  input logic        enc_start,
  input logic [12:0] enc_k,
  input logic [2:0]  run_state,
  input logic [1:0]  cfg_mod
);

  // Start once a reset has reached the sequencer on a clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  // Code-block sizes of 3GPP TS 36.212, Table 5.1.3-3
  logic legal;

  assign legal = (enc_k >= 13'd40 && enc_k <= 13'd512 && enc_k % 8 == 0)
                 || (enc_k >= 13'd528 && enc_k <= 13'd1024 && enc_k % 16 == 0)
                 || (enc_k >= 13'd1056 && enc_k <= 13'd2048 && enc_k % 32 == 0)
                 || (enc_k >= 13'd2112 && enc_k <= 13'd6144 && enc_k % 64 == 0);

  // Check in every cycle instead, which must fail
  // A discarded descriptor leaves its K in enc_k and its modulation in
  // cfg_mod, so these stronger forms are false.
`ifdef SEQUENCER_CHECK_EVERY_CYCLE
  localparam bit EVERY_CYCLE = 1'b1;
`else
  localparam bit EVERY_CYCLE = 1'b0;
`endif

  // The encoder samples pad_rows, and so rows_low, only with enc_start
  always_ff @(posedge clk) begin
    if (started) begin
      legal_size_at_start : assert (!(enc_start || EVERY_CYCLE) || legal);
    end
  end

  // An allocation that issues groups never has the reserved modulation
  // RUN_ISSUE, RUN_CHECK and RUN_WAIT are 1, 2 and 3.
  always_ff @(posedge clk) begin
    if (started) begin
      modulation_while_running : assert (!(run_state inside {3'd1, 3'd2, 3'd3} || EVERY_CYCLE) || cfg_mod != 2'd3);
    end
  end

  // Reach an encode start and a 64QAM allocation in RUN_ISSUE
  always_ff @(posedge clk) begin
    if (started) begin
      encode_starts : cover (enc_start && legal);
      issues_64qam : cover (run_state == 3'd1 && cfg_mod == 2'd2);
    end
  end

endmodule

bind alloc_sequencer alloc_sequencer_check sequencer_check (
  .clk       (clk),
  .rst       (rst),
  .enc_start (enc_start),
  .enc_k     (enc_k),
  .run_state (run_state),
  .cfg_mod   (cfg_mod)
);

// The sequencer alone, with every input free except scan_en
module alloc_sequencer_alone #(
  parameter int LANES = 2
) (
  input logic               rst,
  input logic               run,
  input logic               dec_valid,
  input logic               dec_last,
  input logic [63:0]        dec_data,
  input logic [15:0]        set_af,
  input logic [15:0]        set_an,
  input logic [1:0]         set_mod,
  input logic [7:0]         set_scale,
  input logic [3:0]         set_shift,
  input logic [7:0]         set_gen,
  input logic               enc_busy,
  input logic               ro_release,
  input logic               far_valid,
  input logic               gs_valid,
  input logic               gs_grid_done,
  input logic               gs_chan_done,
  input logic               gs_grid_next,
  input logic               gs_chan_next,
  input logic [10:0]        gs_grid_beats,
  input logic [10:0]        gs_chan_beats,
  input logic               dp_room,
  input logic               dp_busy,
  input logic               alloc_done
);

  logic clk;

  formal_clock clock (
    .clk (clk)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  alloc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .run             (run),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_data        (dec_data),
    .dec_ready       (),
    .set_carrier     (),
    .set_af          (set_af),
    .set_an          (set_an),
    .set_mod         (set_mod),
    .set_scale       (set_scale),
    .set_shift       (set_shift),
    .set_gen         (set_gen),
    .status_busy     (),
    .status_carrier  (),
    .status_gen      (),
    .flag_desc       (),
    .flag_cb_length  (),
    .flag_grid_count (),
    .flag_chan_count (),
    .count_discard   (),
    .cb_beat_valid   (),
    .cb_beat_data    (),
    .cb_beat_index   (),
    .enc_start       (),
    .enc_k           (),
    .enc_g0          (),
    .enc_step        (),
    .enc_rv          (),
    .enc_ncb         (),
    .enc_cinit       (),
    .enc_nre         (),
    .enc_busy        (enc_busy),
    .ro_release      (ro_release),
    .far_valid       (far_valid),
    .far_pop         (),
    .gs_valid        (gs_valid),
    .gs_pop          (),
    .gs_release      (),
    .gs_grid_done    (gs_grid_done),
    .gs_chan_done    (gs_chan_done),
    .gs_grid_next    (gs_grid_next),
    .gs_chan_next    (gs_chan_next),
    .gs_grid_beats   (gs_grid_beats),
    .gs_chan_beats   (gs_chan_beats),
    .dp_issue        (),
    .dp_mask         (),
    .dp_last         (),
    .cfg_af          (),
    .cfg_an          (),
    .cfg_mod         (),
    .cfg_scale       (),
    .cfg_shift       (),
    .dp_room         (dp_room),
    .dp_busy         (dp_busy),
    .alloc_done      (alloc_done)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
