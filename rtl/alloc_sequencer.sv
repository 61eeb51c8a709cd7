// Allocation sequencer

module alloc_sequencer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  run,

  input  logic                  dec_valid,
  input  logic                  dec_last,
  input  logic [63:0]           dec_data,
  output logic                  dec_ready,

  output logic [2:0]            set_carrier,
  input  logic [15:0]           set_af,
  input  logic [15:0]           set_an,
  input  logic [1:0]            set_mod,
  input  logic [7:0]            set_scale,
  input  logic [3:0]            set_shift,
  input  logic [7:0]            set_gen,

  output logic                  status_busy,
  output logic [2:0]            status_carrier,
  output logic [7:0]            status_gen,
  output logic                  flag_desc,
  output logic                  flag_cb_length,
  output logic                  flag_grid_count,
  output logic                  flag_chan_count,
  output logic                  count_discard,

  output logic                  cb_beat_valid,
  output logic [63:0]           cb_beat_data,
  output logic [6:0]            cb_beat_index,

  output logic                  enc_start,
  output logic [12:0]           enc_k,
  output logic [12:0]           enc_g0,
  output logic [12:0]           enc_step,
  output logic [1:0]            enc_rv,
  output logic [14:0]           enc_ncb,
  output logic [30:0]           enc_cinit,
  output logic [11:0]           enc_nre,
  input  logic                  enc_busy,
  input  logic                  ro_release,

  input  logic                  far_valid,
  output logic                  far_pop,

  input  logic                  gs_valid,
  output logic                  gs_pop,
  output logic                  gs_release,
  input  logic                  gs_grid_done,
  input  logic                  gs_chan_done,
  input  logic                  gs_grid_next,
  input  logic                  gs_chan_next,
  input  logic [10:0]           gs_grid_beats,
  input  logic [10:0]           gs_chan_beats,

  output logic                  dp_issue,
  output logic [LANES-1:0]      dp_mask,
  output logic                  dp_last,
  output logic [15:0]           cfg_af,
  output logic [15:0]           cfg_an,
  output logic [1:0]            cfg_mod,
  output logic [7:0]            cfg_scale,
  output logic [3:0]            cfg_shift,
  input  logic                  dp_room,
  input  logic                  dp_busy,
  input  logic                  alloc_done
);

`ifndef SYNTHESIS
  // Simulation only; synthesis defines SYNTHESIS and reads none of the
  // checks. The checks of this unit start once it has been in reset on an
  // edge of its clock: from a random start, before the first reset, its state
  // means nothing and a check could fire on it. The guard was added after the
  // RTL freeze for that reason; the synthesized netlist is unchanged. The pass
  // action of an always-true assertion sets the flag, so that no code outside
  // the checks differs between the tools.
  bit checks_on = 1'b0;
  checks_start : assert property (@(posedge clk) 1'b1) if (rst) checks_on = 1'b1;
`endif

  typedef enum logic [1:0] {
    LOAD_OPEN  = 2'd0,
    LOAD_START = 2'd1,
    LOAD_READY = 2'd2
  } load_state_t;

  typedef enum logic [2:0] {
    RUN_IDLE  = 3'd0,
    RUN_ISSUE = 3'd1,
    RUN_CHECK = 3'd2,
    RUN_WAIT  = 3'd3
  } run_state_t;

  // Port register
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        port_clk;

  // Allocation in load
  load_state_t load_state;
  logic [7:0]  beat_index;
  logic [1:0]  start_count;
  logic        load_discard;
  logic        load_desc_bad;
  logic        load_counted;
  logic [12:0] load_k;
  logic [12:0] load_f1;
  logic [12:0] load_f2;
  logic [1:0]  load_rv;
  logic        load_skip;
  logic [8:0]  load_rows;
  logic [7:0]  load_cb_beats;
  logic [14:0] load_ncb;
  logic [11:0] load_nre;
  logic [30:0] load_cinit;
  logic [15:0] load_af;
  logic [15:0] load_an;
  logic [1:0]  load_mod;
  logic [7:0]  load_scale;
  logic [3:0]  load_shift;

  // Descriptor checks and reductions
  logic        k_legal;
  logic        f_below_k;
  logic [9:0]  rows_times_3;
  logic [13:0] f_sum;
  logic [13:0] f_double;
  logic        first_beat_clk;
  logic        second_beat_clk;

  // Beat decode
  logic        take_first;
  logic        take_second;
  logic        code_beat;
  logic [7:0]  last_index;
  logic        desc_bad_now;
  logic        desc_bad;
  logic        check_length;
  logic        length_error;
  logic        discard_next;
  logic        packet_end;
  logic        write_code;
  logic [7:0]  next_index;
  logic        open_next;
  logic        encoder_idle;
  logic        buffer_free;
  logic        accept_next;

  // Re-encoder ownership
  logic        start_wait;
  logic        rm_owner;

  // Allocation in encode or cancel
  run_state_t  run_state;
  logic [11:0] run_left;
  logic [10:0] run_beats;
  logic        run_first;
  logic        run_llr_done;
  logic        move;
  logic        drop;
  logic        store_own;
  logic        packets_ended;
  logic        count_now;
  logic        issue;
  logic        counts_ready;
  logic        release_pending;

  // Port register
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (dec_ready),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Check that the port register stops while dec_ready is low
`ifndef SYNTHESIS
  port_clk_idle : assert property (@(posedge port_clk) disable iff (rst || !checks_on) scan_en || dec_ready)
    else $error("alloc_sequencer: port clock ran with dec_ready low");
`endif

  always_ff @(posedge port_clk) begin
    beat_last <= dec_last;
    beat_data <= dec_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dec_valid && dec_ready;
    end
  end

  // Beat decode
  // The beat that should carry dec_last is held until the encode can start.
  // An early dec_last is taken as it comes, because that allocation is discarded.
  assign take_first   = beat_valid && load_state == LOAD_OPEN && beat_index == 8'd0;
  assign take_second  = beat_valid && load_state == LOAD_OPEN && beat_index == 8'd1;
  assign code_beat    = beat_valid && load_state == LOAD_OPEN && beat_index[7:1] != 7'd0;
  assign last_index   = load_skip ? 8'd1 : load_cb_beats + 8'd1;

  assign desc_bad_now = !load_skip && (!k_legal || !f_below_k
                        || beat_data[14:0] < {1'b0, load_rows, 5'd0}
                        || beat_data[14:0] > {rows_times_3, 5'd0}
                        || beat_data[27:16] == 12'd0
                        || beat_data[27:16] > 12'd2048
                        || set_mod == 2'd3);
  assign desc_bad     = take_second ? desc_bad_now : load_desc_bad;
  assign check_length = beat_valid && load_state == LOAD_OPEN && !desc_bad;
  assign length_error = check_length && (beat_last ? beat_index < last_index : beat_index == last_index);
  assign discard_next = load_discard || (take_first && beat_data[56]) || (take_second && desc_bad_now) || length_error;
  assign packet_end   = beat_valid && load_state == LOAD_OPEN && beat_last;
  assign write_code   = code_beat && !load_discard && !desc_bad && beat_index <= last_index;

  // Legal code-block sizes, TS 36.212 Table 5.1.3-3
  function automatic logic legal_size(input logic [12:0] k);
    logic step8;
    logic step16;
    logic step32;
    logic step64;
    step8  = k >= 13'd40   && k <= 13'd512  && k[2:0] == 3'd0;
    step16 = k >= 13'd528  && k <= 13'd1024 && k[3:0] == 4'd0;
    step32 = k >= 13'd1056 && k <= 13'd2048 && k[4:0] == 5'd0;
    step64 = k >= 13'd2112 && k <= 13'd6144 && k[5:0] == 6'd0;
    return step8 || step16 || step32 || step64;
  endfunction

  // First descriptor beat
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_first),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (first_beat_clk)
  );

  // Check that the first descriptor register takes only a first descriptor beat
`ifndef SYNTHESIS
  first_beat_clk_idle : assert property (@(posedge first_beat_clk) disable iff (rst || !checks_on) scan_en || take_first)
    else $error("alloc_sequencer: first descriptor clock ran with no first beat");
`endif

  always_ff @(posedge first_beat_clk) begin
    load_k        <= beat_data[12:0];
    load_f1       <= beat_data[28:16];
    load_f2       <= beat_data[44:32];
    load_rv       <= beat_data[49:48];
    set_carrier   <= beat_data[54:52];
    load_skip     <= beat_data[56];
    load_rows     <= 9'((14'(beat_data[12:0]) + 14'd35) >> 5);
    load_cb_beats <= 8'((14'(beat_data[12:0]) + 14'd63) >> 6);
  end

  // Second descriptor beat and the carrier's active set
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (take_second),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (second_beat_clk)
  );

  // Check that the second descriptor register takes only a second descriptor beat
`ifndef SYNTHESIS
  second_beat_clk_idle : assert property (@(posedge second_beat_clk) disable iff (rst || !checks_on) scan_en || take_second)
    else $error("alloc_sequencer: second descriptor clock ran with no second beat");
`endif

  always_ff @(posedge second_beat_clk) begin
    load_ncb   <= beat_data[14:0];
    load_nre   <= beat_data[27:16];
    load_cinit <= beat_data[62:32];
    load_af    <= set_af;
    load_an    <= set_an;
    load_mod   <= set_mod;
    load_scale <= set_scale;
    load_shift <= set_shift;
  end

  // Checks and reductions, one cycle behind the first beat
  always_ff @(posedge clk) begin
    k_legal      <= legal_size(load_k);
    f_below_k    <= load_f1 < load_k && load_f2 < load_k;
    rows_times_3 <= {1'b0, load_rows} + {load_rows, 1'b0};
    f_sum        <= {1'b0, load_f1} + {1'b0, load_f2};
    f_double     <= {load_f2, 1'b0};
  end

  // Reduce f1 + f2 and 2 f2 below K for the QPP recursion
  always_ff @(posedge clk) begin
    enc_g0   <= 13'(f_sum >= {1'b0, load_k} ? f_sum - {1'b0, load_k} : f_sum);
    enc_step <= 13'(f_double >= {1'b0, load_k} ? f_double - {1'b0, load_k} : f_double);
  end

  assign enc_k     = load_k;
  assign enc_rv    = load_rv;
  assign enc_ncb   = load_ncb;
  assign enc_cinit = load_cinit;
  assign enc_nre   = load_nre;

  // Load state
  always_ff @(posedge clk) begin
    if (rst) begin
      load_state    <= LOAD_OPEN;
      beat_index    <= 8'd0;
      start_count   <= 2'd0;
      load_discard  <= 1'b0;
      load_desc_bad <= 1'b0;
      load_counted  <= 1'b0;
    end else begin
      case (load_state)
        LOAD_OPEN: begin
          if (beat_valid) begin
            load_discard <= discard_next;
            if (take_second) begin
              load_desc_bad <= desc_bad_now;
            end
            if (beat_last) begin
              beat_index <= 8'd0;
              if (discard_next) begin
                load_state <= LOAD_READY;
              end else begin
                load_state  <= LOAD_START;
                start_count <= 2'd2;
              end
            end else if (beat_index != 8'hFF) begin
              beat_index <= beat_index + 8'd1;
            end
          end
        end
        LOAD_START: begin
          start_count <= start_count - 2'd1;
          if (start_count == 2'd1) begin
            load_state <= LOAD_READY;
          end
        end
        default: begin
          if (move || drop) begin
            load_state    <= LOAD_OPEN;
            load_discard  <= 1'b0;
            load_desc_bad <= 1'b0;
            load_counted  <= 1'b0;
          end else if (count_now) begin
            load_counted <= 1'b1;
          end
        end
      endcase
    end
  end

  // Code-block beats to cb_store
  always_ff @(posedge clk) begin
    if (rst) begin
      cb_beat_valid <= 1'b0;
    end else begin
      cb_beat_valid <= write_code;
    end
  end

  always_ff @(posedge clk) begin
    if (write_code) begin
      cb_beat_index <= 7'(beat_index - 8'd2);
    end
  end

  // The port register holds the beat through the cycle after its decode
  assign cb_beat_data = beat_data;

  // Encoder start, two cycles after the final code-block beat reaches cb_store
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_start  <= 1'b0;
      start_wait <= 1'b0;
      rm_owner   <= 1'b0;
    end else begin
      enc_start <= load_state == LOAD_START && start_count == 2'd1;
      if (load_state == LOAD_START && start_count == 2'd1) begin
        start_wait <= 1'b1;
        rm_owner   <= 1'b1;
      end else begin
        if (enc_busy) begin
          start_wait <= 1'b0;
        end
        if (ro_release) begin
          rm_owner <= 1'b0;
        end
      end
    end
  end

  // Ready for the next beat
  // dec_ready alternates so that a beat is decoded before the next one is
  // accepted, and it never depends on dec_valid.
  assign next_index   = packet_end ? 8'd0 : (beat_valid && beat_index != 8'hFF ? beat_index + 8'd1 : beat_index);
  assign open_next    = load_state == LOAD_OPEN && !packet_end || load_state != LOAD_OPEN && (move || drop);
  assign encoder_idle = !start_wait && !enc_busy;
  assign buffer_free  = !rm_owner && encoder_idle;
  assign accept_next  = open_next
                        && (next_index[7:1] == 7'd0
                            || discard_next && !packet_end
                            || encoder_idle && (next_index != last_index || buffer_free));

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= run && !dec_ready && accept_next;
    end
  end

  // Move a loaded allocation on once the previous one has finished
  assign move = load_state == LOAD_READY && !load_discard && run_state == RUN_IDLE;

  // Drop a discarded allocation once its grid and channel packets have
  // ended. The grid store holds its packets from the previous allocation's
  // release on, so the drop may come while that allocation still emits. A
  // release is pending from the cycle it is given until the store has taken
  // the next packet pair, which clears both done flags; no release is given
  // while one is pending.
  assign counts_ready = gs_grid_done && gs_chan_done && !release_pending;
  assign store_own    = (run_state == RUN_IDLE || run_state == RUN_WAIT) && !release_pending;
  assign drop         = load_state == LOAD_READY && load_discard && store_own && counts_ready;

  // Count a discarded allocation once its last packet has ended. While the
  // store still holds the previous allocation's packets, a packet of one beat
  // can already have ended in the port register that takes the next packet's
  // first beat, so the count may come before the drop.
  assign packets_ended = store_own ? gs_grid_done && gs_chan_done : gs_grid_next && gs_chan_next;
  assign count_now     = load_state == LOAD_READY && load_discard && !load_counted && packets_ended;

  // Issue
  assign issue    = run_state == RUN_ISSUE && gs_valid && far_valid && dp_room && !(run_first && dp_busy);
  assign dp_issue = issue;
  assign gs_pop   = issue;
  assign far_pop  = issue;
  assign dp_last  = run_left <= 12'(LANES);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      dp_mask[j] = run_left > 12'(j);
    end
  end

  // Allocation in encode or cancel
  always_ff @(posedge clk) begin
    if (rst) begin
      run_state       <= RUN_IDLE;
      run_first       <= 1'b0;
      run_llr_done    <= 1'b0;
      gs_release      <= 1'b0;
      release_pending <= 1'b0;
      flag_grid_count <= 1'b0;
      flag_chan_count <= 1'b0;
    end else begin
      gs_release      <= drop;
      flag_grid_count <= 1'b0;
      flag_chan_count <= 1'b0;
      if (drop || run_state == RUN_CHECK && counts_ready) begin
        release_pending <= 1'b1;
      end else if (!(gs_grid_done && gs_chan_done)) begin
        release_pending <= 1'b0;
      end
      if (alloc_done) begin
        run_llr_done <= 1'b1;
      end
      case (run_state)
        RUN_IDLE: begin
          if (move) begin
            run_state    <= RUN_ISSUE;
            run_first    <= 1'b1;
            run_llr_done <= 1'b0;
          end
        end
        RUN_ISSUE: begin
          if (issue) begin
            run_first <= 1'b0;
            if (dp_last) begin
              run_state <= RUN_CHECK;
            end
          end
        end
        RUN_CHECK: begin
          if (counts_ready) begin
            gs_release      <= 1'b1;
            flag_grid_count <= gs_grid_beats != run_beats;
            flag_chan_count <= gs_chan_beats != run_beats;
            run_state       <= RUN_WAIT;
          end
        end
        RUN_WAIT: begin
          if (run_llr_done || alloc_done) begin
            run_state <= RUN_IDLE;
          end
        end
        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // REs left and the allocation's configuration
  always_ff @(posedge clk) begin
    if (move) begin
      run_left  <= load_nre;
      run_beats <= 11'((13'(load_nre) + 13'd1) >> 1);
      cfg_af    <= load_af;
      cfg_an    <= load_an;
      cfg_scale <= load_scale;
      cfg_shift <= load_shift;
    end else if (issue) begin
      run_left <= dp_last ? 12'd0 : run_left - 12'(LANES);
    end
  end

  // The modulation sets the packer's credit need, so it is reset
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_mod <= 2'd0;
    end else if (move) begin
      cfg_mod <= load_mod;
    end
  end

  // Flags and status
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_desc      <= 1'b0;
      flag_cb_length <= 1'b0;
      count_discard  <= 1'b0;
      status_carrier <= 3'd0;
      status_gen     <= 8'd0;
      status_busy    <= 1'b0;
    end else begin
      flag_desc      <= take_second && desc_bad_now;
      flag_cb_length <= length_error;
      count_discard  <= count_now;
      if (take_second) begin
        status_carrier <= set_carrier;
        status_gen     <= set_gen;
      end
      status_busy <= load_state != LOAD_OPEN || beat_index != 8'd0 || beat_valid || run_state != RUN_IDLE;
    end
  end

endmodule
