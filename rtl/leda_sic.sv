// Leda-SIC top

module leda_sic #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         grid_valid,
  input  logic         grid_last,
  input  logic [127:0] grid_data,
  output logic         grid_ready,

  input  logic         chan_valid,
  input  logic         chan_last,
  input  logic [127:0] chan_data,
  output logic         chan_ready,

  input  logic         dec_valid,
  input  logic         dec_last,
  input  logic [63:0]  dec_data,
  output logic         dec_ready,

  output logic         llr_valid,
  output logic         llr_last,
  output logic [71:0]  llr_data,
  input  logic         llr_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Resets
  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;
  logic cfg_rst;

  sync_cell u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  sync_cell u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign rst     = ~rst_n_sync;
  assign cfg_rst = ~cfg_rst_n_sync;

  // Scan chains are stitched after placement
  assign scan_out = 9'd0;

  // Register port
  logic        req_level;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  // Registers
  logic        run_next;
  logic [2:0]  set_carrier;
  logic [15:0] set_af;
  logic [15:0] set_an;
  logic [1:0]  set_mod;
  logic [7:0]  set_scale;
  logic [3:0]  set_shift;
  logic [7:0]  set_gen;
  logic        status_busy;
  logic [2:0]  status_carrier;
  logic [7:0]  status_gen;
  logic        flag_desc;
  logic        flag_cb_length;
  logic        flag_grid_count;
  logic        flag_chan_count;
  logic        count_discard;
  logic        alloc_done;

  reg_file u_reg_file (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .run_next        (run_next),
    .set_carrier     (set_carrier),
    .set_af          (set_af),
    .set_an          (set_an),
    .set_mod         (set_mod),
    .set_scale       (set_scale),
    .set_shift       (set_shift),
    .set_gen         (set_gen),
    .status_busy     (status_busy),
    .status_carrier  (status_carrier),
    .status_gen      (status_gen),
    .flag_desc       (flag_desc),
    .flag_cb_length  (flag_cb_length),
    .flag_grid_count (flag_grid_count),
    .flag_chan_count (flag_chan_count),
    .count_alloc     (alloc_done),
    .count_discard   (count_discard)
  );

  // Grid store
  logic                gs_valid;
  logic [32*LANES-1:0] gs_y0;
  logic [32*LANES-1:0] gs_y1;
  logic [32*LANES-1:0] gs_h0;
  logic [32*LANES-1:0] gs_h1;
  logic                gs_pop;
  logic                gs_release;
  logic                gs_grid_done;
  logic                gs_chan_done;
  logic                gs_grid_next;
  logic                gs_chan_next;
  logic [10:0]         gs_grid_beats;
  logic [10:0]         gs_chan_beats;

  grid_store #(
    .LANES (LANES)
  ) u_grid_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .run           (run_next),
    .grid_valid    (grid_valid),
    .grid_last     (grid_last),
    .grid_data     (grid_data),
    .grid_ready    (grid_ready),
    .chan_valid    (chan_valid),
    .chan_last     (chan_last),
    .chan_data     (chan_data),
    .chan_ready    (chan_ready),
    .gs_valid      (gs_valid),
    .gs_y0         (gs_y0),
    .gs_y1         (gs_y1),
    .gs_h0         (gs_h0),
    .gs_h1         (gs_h1),
    .gs_pop        (gs_pop),
    .gs_release    (gs_release),
    .gs_grid_done  (gs_grid_done),
    .gs_chan_done  (gs_chan_done),
    .gs_grid_next  (gs_grid_next),
    .gs_chan_next  (gs_chan_next),
    .gs_grid_beats (gs_grid_beats),
    .gs_chan_beats (gs_chan_beats)
  );

  // Sequencer
  logic               cb_beat_valid;
  logic [63:0]        cb_beat_data;
  logic [6:0]         cb_beat_index;
  logic               enc_start;
  logic [12:0]        enc_k;
  logic [12:0]        enc_g0;
  logic [12:0]        enc_step;
  logic [1:0]         enc_rv;
  logic [14:0]        enc_ncb;
  logic [30:0]        enc_cinit;
  logic [11:0]        enc_nre;
  logic               enc_busy;
  logic               ro_release;
  logic               far_valid;
  logic [2*LANES-1:0] far_bits;
  logic               far_pop;
  logic               dp_issue;
  logic [LANES-1:0]   dp_mask;
  logic               dp_last;
  logic [15:0]        cfg_af;
  logic [15:0]        cfg_an;
  logic [1:0]         cfg_mod;
  logic [7:0]         cfg_scale;
  logic [3:0]         cfg_shift;
  logic               dp_room;
  logic               dp_busy;

  alloc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .run             (run_next),
    .dec_valid       (dec_valid),
    .dec_last        (dec_last),
    .dec_data        (dec_data),
    .dec_ready       (dec_ready),
    .set_carrier     (set_carrier),
    .set_af          (set_af),
    .set_an          (set_an),
    .set_mod         (set_mod),
    .set_scale       (set_scale),
    .set_shift       (set_shift),
    .set_gen         (set_gen),
    .status_busy     (status_busy),
    .status_carrier  (status_carrier),
    .status_gen      (status_gen),
    .flag_desc       (flag_desc),
    .flag_cb_length  (flag_cb_length),
    .flag_grid_count (flag_grid_count),
    .flag_chan_count (flag_chan_count),
    .count_discard   (count_discard),
    .cb_beat_valid   (cb_beat_valid),
    .cb_beat_data    (cb_beat_data),
    .cb_beat_index   (cb_beat_index),
    .enc_start       (enc_start),
    .enc_k           (enc_k),
    .enc_g0          (enc_g0),
    .enc_step        (enc_step),
    .enc_rv          (enc_rv),
    .enc_ncb         (enc_ncb),
    .enc_cinit       (enc_cinit),
    .enc_nre         (enc_nre),
    .enc_busy        (enc_busy),
    .ro_release      (ro_release),
    .far_valid       (far_valid),
    .far_pop         (far_pop),
    .gs_valid        (gs_valid),
    .gs_pop          (gs_pop),
    .gs_release      (gs_release),
    .gs_grid_done    (gs_grid_done),
    .gs_chan_done    (gs_chan_done),
    .gs_grid_next    (gs_grid_next),
    .gs_chan_next    (gs_chan_next),
    .gs_grid_beats   (gs_grid_beats),
    .gs_chan_beats   (gs_chan_beats),
    .dp_issue        (dp_issue),
    .dp_mask         (dp_mask),
    .dp_last         (dp_last),
    .cfg_af          (cfg_af),
    .cfg_an          (cfg_an),
    .cfg_mod         (cfg_mod),
    .cfg_scale       (cfg_scale),
    .cfg_shift       (cfg_shift),
    .dp_room         (dp_room),
    .dp_busy         (dp_busy),
    .alloc_done      (alloc_done)
  );

  // Re-encoder
  logic         enc_done;
  logic         rm_read;
  logic [7:0]   rm_addr;
  logic [127:0] rm_rdata;

  turbo_encoder u_turbo_encoder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cb_beat_valid (cb_beat_valid),
    .cb_beat_data  (cb_beat_data),
    .cb_beat_index (cb_beat_index),
    .enc_start     (enc_start),
    .enc_k         (enc_k),
    .enc_g0        (enc_g0),
    .enc_step      (enc_step),
    .enc_busy      (enc_busy),
    .enc_done      (enc_done),
    .rm_read       (rm_read),
    .rm_addr       (rm_addr),
    .rm_rdata      (rm_rdata)
  );

  // Circular-buffer readout and scrambling
  cb_readout #(
    .LANES (LANES)
  ) u_cb_readout (
    .clk        (clk),
    .rst        (rst),
    .enc_start  (enc_start),
    .enc_k      (enc_k),
    .enc_rv     (enc_rv),
    .enc_ncb    (enc_ncb),
    .enc_cinit  (enc_cinit),
    .enc_nre    (enc_nre),
    .enc_done   (enc_done),
    .rm_read    (rm_read),
    .rm_addr    (rm_addr),
    .rm_rdata   (rm_rdata),
    .ro_release (ro_release),
    .far_valid  (far_valid),
    .far_bits   (far_bits),
    .far_pop    (far_pop)
  );

  // Cancellation, combining, demapping and packing
  cancel_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .dp_issue   (dp_issue),
    .dp_mask    (dp_mask),
    .dp_last    (dp_last),
    .dp_y0      (gs_y0),
    .dp_y1      (gs_y1),
    .dp_h0      (gs_h0),
    .dp_h1      (gs_h1),
    .dp_far     (far_bits),
    .cfg_af     (cfg_af),
    .cfg_an     (cfg_an),
    .cfg_mod    (cfg_mod),
    .cfg_scale  (cfg_scale),
    .cfg_shift  (cfg_shift),
    .dp_room    (dp_room),
    .dp_busy    (dp_busy),
    .alloc_done (alloc_done),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_data   (llr_data),
    .llr_ready  (llr_ready)
  );

endmodule
