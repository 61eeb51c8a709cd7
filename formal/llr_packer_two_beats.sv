// Two LLR beats in one cycle

// The packer writes two FIFO entries in one cycle only when write_count is 2,
// and only then can its second write enable (storage[e].second) be high. The
// proofs below show that write_count never reaches 2 at LANES = 2.

// Check bound into every llr_packer
module llr_packer_beat_check (
  input logic       clk,
  input logic       rst,
  input logic [1:0] write_count
);

  // Start once a reset has reached the packer on a clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      one_beat_at_most : assert (write_count != 2'd2);
    end
  end

endmodule

bind llr_packer llr_packer_beat_check beat_check (
  .clk         (clk),
  .rst         (rst),
  .write_count (write_count)
);

// The packer alone, with its inputs free except for the modulation
module llr_packer_alone #(
  parameter int LANES = 2,
  parameter bit MODULATION_ASSUMED = 1'b1
) (
  input logic                rst,
  input logic                dp_issue,
  input logic [LANES-1:0]    dp_mask,
  input logic                dp_last,
  input logic [1:0]          cfg_mod,
  input logic [LANES-1:0]    in_valid,
  input logic [LANES-1:0]    in_last,
  input logic [36*LANES-1:0] in_llr,
  input logic                llr_ready
);

  logic clk;

  formal_clock clock (
    .clk (clk)
  );

  // Size the FIFO as rtl/cancel_datapath.sv does
  localparam int IN_FLIGHT = 4 + 2 + 7 + 2;
  localparam int FIFO_DEPTH = IN_FLIGHT - 1 + (6 * LANES + 11) / 12;

  /* verilator lint_off PINCONNECTEMPTY */
  llr_packer #(
    .LANES (LANES),
    .DEPTH (FIFO_DEPTH)
  ) packer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .dp_issue   (dp_issue),
    .dp_mask    (dp_mask),
    .dp_last    (dp_last),
    .cfg_mod    (cfg_mod),
    .dp_room    (),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_llr     (in_llr),
    .llr_valid  (),
    .llr_last   (),
    .llr_data   (),
    .llr_ready  (llr_ready),
    .alloc_done ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Assume that no group arrives with the reserved modulation
  // In rtl/cancel_datapath.sv the packer takes in_valid from the demappers
  // and cfg_mod from the sequencer:
  //   .cfg_mod    (cfg_mod),
  //   .in_valid   (demapped),
  // rtl/alloc_sequencer.sv discards a descriptor with the reserved code 3,
  // and a discarded allocation issues no group, since it never moves on:
  //   || set_mod == 2'd3);
  //   assign move = load_state == LOAD_READY && !load_discard && run_state == RUN_IDLE;
  // cfg_mod changes only when an allocation moves on, which waits for the
  // previous allocation's last LLR beat (RUN_WAIT ends on alloc_done):
  //   end else if (move) begin
  //     cfg_mod <= load_mod;
  // The task system proves the property without this assumption.
  always_comb begin
    if (MODULATION_ASSUMED) begin
      modulation_of_groups : assume (in_valid == '0 || cfg_mod != 2'd3);
    end
  end

endmodule

// The packer inside its datapath, driven by the sequencer
// Connected as in rtl/leda_sic.sv (u_sequencer, u_datapath). Every other
// input of the two units is free, which includes every behaviour of the
// grid store, the readout, the encoder and the register file.
module llr_packer_in_system #(
  parameter int LANES = 2
) (
  input logic                rst,
  input logic                run,
  input logic                dec_valid,
  input logic                dec_last,
  input logic [63:0]         dec_data,
  input logic [15:0]         set_af,
  input logic [15:0]         set_an,
  input logic [1:0]          set_mod,
  input logic [7:0]          set_scale,
  input logic [3:0]          set_shift,
  input logic [7:0]          set_gen,
  input logic                enc_busy,
  input logic                ro_release,
  input logic                far_valid,
  input logic [2*LANES-1:0]  far_bits,
  input logic                gs_valid,
  input logic                gs_grid_done,
  input logic                gs_chan_done,
  input logic                gs_grid_next,
  input logic                gs_chan_next,
  input logic [10:0]         gs_grid_beats,
  input logic [10:0]         gs_chan_beats,
  input logic [32*LANES-1:0] gs_y0,
  input logic [32*LANES-1:0] gs_y1,
  input logic [32*LANES-1:0] gs_h0,
  input logic [32*LANES-1:0] gs_h1,
  input logic                llr_ready
);

  logic clk;

  formal_clock clock (
    .clk (clk)
  );

  // Functional mode: scan_en is 0 outside scan shift
  logic scan_en;

  assign scan_en = 1'b0;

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
  logic               alloc_done;

  /* verilator lint_off PINCONNECTEMPTY */
  alloc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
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
    .llr_valid  (),
    .llr_last   (),
    .llr_data   (),
    .llr_ready  (llr_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Invariants that make the property inductive
  // They tie the groups in flight, the packer's FIFO and credits and the
  // sequencer's states together, and they are proved with it. A group is
  // followed through 13 stages per lane: the lane (captured, multiplied,
  // joined, valid), the combiner (multiplied, valid) and the demapper
  // (stage_valid[0] to [6]). The last mark rides in lane 0's tags only.
  localparam int STAGES = 13;
  localparam int IN_FLIGHT = 4 + 2 + 7 + 2;
  localparam int DEPTH = IN_FLIGHT - 1 + (6 * LANES + 11) / 12;
  localparam int CAPACITY = 12 * (DEPTH + 1);

  logic [STAGES-1:0] stage_valid [LANES];
  logic [STAGES-1:0] stage_last [LANES];

  for (genvar j = 0; j < LANES; j++) begin : lane
    assign stage_valid[j][0] = u_datapath.lane[j].antenna0.captured;
    assign stage_valid[j][1] = u_datapath.lane[j].antenna0.multiplied;
    assign stage_valid[j][2] = u_datapath.lane[j].antenna0.joined;
    assign stage_valid[j][3] = u_datapath.lane[j].antenna0.valid;
    assign stage_valid[j][4] = u_datapath.lane[j].combine.multiplied;
    assign stage_valid[j][5] = u_datapath.lane[j].combine.valid;
    assign stage_last[j][1] = u_datapath.lane[j].antenna0.tag_product[2];
    assign stage_last[j][2] = u_datapath.lane[j].antenna0.tag_joined[2];
    assign stage_last[j][3] = u_datapath.lane[j].antenna0.tag_out[2];
    assign stage_last[j][4] = u_datapath.lane[j].combine.tag_multiplied[2];
    assign stage_last[j][5] = u_datapath.lane[j].combine.tag_out[2];
    for (genvar k = 0; k < 7; k++) begin : demapper_stage
      assign stage_valid[j][6 + k] = u_datapath.lane[j].demap.stage_valid[k];
      assign stage_last[j][6 + k] = u_datapath.lane[j].demap.tag[k][2];
    end
    if (j == 0) begin : first
      assign stage_last[j][0] = u_datapath.mapper.last;
    end else begin : other
      assign stage_last[j][0] = 1'b0;
    end
  end

  // Groups and LLRs in flight
  logic        busy;
  logic [7:0]  groups;
  logic [9:0]  in_flight;
  logic [3:0]  bits_per_re;
  logic [9:0]  held;
  logic [9:0]  held_rounded;
  logic [3:0]  held_phase;

  always_comb begin
    busy = 1'b0;
    groups = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < STAGES; k++) begin
        busy = busy | stage_valid[j][k];
        groups = groups + 8'(stage_valid[j][k]);
      end
    end
  end

  assign bits_per_re = 4'(2 * (int'(u_sequencer.cfg_mod) + 1));
  assign in_flight = 10'(int'(groups) * int'(bits_per_re));
  assign held = 10'(2 * int'(u_datapath.packer.fill)) + in_flight;
  assign held_rounded = 10'((int'(held) + 11) / 12 * 12);
  assign held_phase = 4'(int'(held) % 12);

  // Last beats in the FIFO
  logic fifo_last;
  logic fifo_last_not_newest;

  always_comb begin
    fifo_last = 1'b0;
    fifo_last_not_newest = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if ((e + DEPTH - int'(u_datapath.packer.read_pointer)) % DEPTH < int'(u_datapath.packer.stored)
          && u_datapath.packer.entry[e][72]) begin
        fifo_last = 1'b1;
        if (e != (int'(u_datapath.packer.write_pointer) + DEPTH - 1) % DEPTH) begin
          fifo_last_not_newest = 1'b1;
        end
      end
    end
  end

  // Sequencer states
  logic running;
  logic issuing;
  logic packer_empty;
  logic loaded_good;

  assign running = u_sequencer.run_state inside {3'd1, 3'd2, 3'd3};
  assign issuing = u_sequencer.run_state == 3'd1;
  assign packer_empty = !busy && u_datapath.packer.stored == '0 && !u_datapath.packer.llr_valid
                        && u_datapath.packer.fill == '0 && !u_datapath.packer.flush
                        && int'(u_datapath.packer.credits) == CAPACITY;
  assign loaded_good = !u_sequencer.load_discard
                       && (u_sequencer.load_state != 2'd0 || u_sequencer.beat_index >= 8'd2);

  // Check from the same reset as the packer's own check
  logic started;

  assign started = u_datapath.packer.beat_check.started;

  always_ff @(posedge clk) begin
    if (started) begin
      // Sequencer: a good allocation has a modulation and at least one RE
      states_range : assert (u_sequencer.load_state != 2'd3 && u_sequencer.run_state <= 3'd3);
      index_closed : assert (u_sequencer.load_state == 2'd0 || u_sequencer.beat_index == 8'd0);
      cb_beats_range : assert (u_sequencer.load_cb_beats <= 8'd128);
      desc_bad_discarded : assert (!u_sequencer.load_desc_bad || u_sequencer.load_discard);
      skip_discarded : assert (!((u_sequencer.load_state != 2'd0 || u_sequencer.beat_index != 8'd0) && u_sequencer.load_skip)
                               || u_sequencer.load_discard);
      loaded_modulation : assert (!loaded_good || u_sequencer.load_mod != 2'd3);
      loaded_res : assert (!loaded_good || u_sequencer.load_nre != '0);
      running_modulation : assert (!running || u_sequencer.cfg_mod != 2'd3);
      issuing_res : assert (!issuing || u_sequencer.run_left != '0);

      // FIFO pointers
      pointers_range : assert (int'(u_datapath.packer.read_pointer) < DEPTH
                               && int'(u_datapath.packer.write_pointer) < DEPTH
                               && int'(u_datapath.packer.stored) <= DEPTH);
      pointers_apart : assert (int'(u_datapath.packer.write_pointer)
                               == (int'(u_datapath.packer.read_pointer) + int'(u_datapath.packer.stored)) % DEPTH);
      last_valid : assert (!u_datapath.packer.llr_last || u_datapath.packer.llr_valid);
      output_empty : assert (u_datapath.packer.llr_valid || int'(u_datapath.packer.stored) <= 2);

      // Credits count every LLR between the issue and the output register
      credits_issuing : assert (!issuing
        || int'(u_datapath.packer.credits) + 12 * (int'(u_datapath.packer.stored) + int'(u_datapath.packer.llr_valid))
           + int'(held) == CAPACITY);
      phase_issuing : assert (!issuing || u_datapath.packer.phase == held_phase);
      credits_closing : assert (!running || issuing
        || int'(u_datapath.packer.credits) + 12 * (int'(u_datapath.packer.stored) + int'(u_datapath.packer.llr_valid))
           + int'(held_rounded) == CAPACITY);
      phase_closing : assert (!running || issuing || u_datapath.packer.phase == '0);

      // Lanes beyond the first follow it and carry no last mark
      for (int j = 1; j < LANES; j++) begin
        for (int k = 0; k < STAGES; k++) begin
          assert (!stage_valid[j][k] || stage_valid[0][k]);
          assert (!stage_valid[j][k] || !stage_last[j][k]);
        end
      end

      // The last group is the newest in flight, and nothing of the
      // allocation has left as a last beat yet
      for (int k = 0; k < STAGES; k++) begin
        assert (!(stage_valid[0][k] && stage_last[0][k])
          || (running && !issuing && (stage_valid[0] & STAGES'((1 << k) - 1)) == '0
              && !u_datapath.packer.flush && !fifo_last && !u_datapath.packer.llr_last
              && !u_sequencer.run_llr_done && !u_datapath.packer.alloc_done));
      end

      // Groups in flight belong to a running allocation that has not ended
      groups_running : assert (!busy
        || (running && !u_sequencer.run_llr_done && !u_datapath.packer.alloc_done
            && !u_datapath.packer.flush && !fifo_last && !(u_datapath.packer.llr_valid && u_datapath.packer.llr_last)));

      // The last beat is written last, and it ends the allocation
      flush_closing : assert (!u_datapath.packer.flush
        || (running && !issuing && !u_sequencer.run_llr_done && !fifo_last && !u_datapath.packer.llr_last));
      fifo_last_newest : assert (!fifo_last
        || (running && !issuing && !fifo_last_not_newest && !busy && u_datapath.packer.fill == '0
            && !u_datapath.packer.flush && !u_datapath.packer.llr_last && !u_sequencer.run_llr_done));
      output_last : assert (!(u_datapath.packer.llr_valid && u_datapath.packer.llr_last)
        || (running && !issuing && u_datapath.packer.stored == '0 && !busy && u_datapath.packer.fill == '0
            && !u_datapath.packer.flush && !u_sequencer.run_llr_done && !u_datapath.packer.alloc_done));
      done_empty : assert (!u_datapath.packer.alloc_done
        || (running && !issuing && packer_empty && !u_sequencer.run_llr_done));
      ended_empty : assert (!(running && u_sequencer.run_llr_done) || (!issuing && packer_empty));
      idle_empty : assert (running || (packer_empty && !u_datapath.packer.alloc_done
                                       && u_datapath.packer.phase == '0));
    end
  end

endmodule
