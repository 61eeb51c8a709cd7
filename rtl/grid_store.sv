// Grid and channel store

module grid_store #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  run,

  input  logic                  grid_valid,
  input  logic                  grid_last,
  input  logic [127:0]          grid_data,
  output logic                  grid_ready,

  input  logic                  chan_valid,
  input  logic                  chan_last,
  input  logic [127:0]          chan_data,
  output logic                  chan_ready,

  output logic                  gs_valid,
  output logic [32*LANES-1:0]   gs_y0,
  output logic [32*LANES-1:0]   gs_y1,
  output logic [32*LANES-1:0]   gs_h0,
  output logic [32*LANES-1:0]   gs_h1,
  input  logic                  gs_pop,
  input  logic                  gs_release,
  output logic                  gs_grid_done,
  output logic                  gs_chan_done,
  output logic                  gs_grid_next,
  output logic                  gs_chan_next,
  output logic [10:0]           gs_grid_beats,
  output logic [10:0]           gs_chan_beats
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

  // Stream 0 is the grid (y), stream 1 the channel (h)
  logic         in_valid   [2];
  logic         in_last    [2];
  logic [127:0] in_data    [2];
  logic         ready      [2];

  logic         port_valid [2];
  logic         port_last  [2];
  logic [127:0] port_data  [2];
  logic         ended      [2];
  logic [10:0]  beats      [2];
  logic [8:0]   words      [2];
  logic         consume    [2];
  logic         write_word [2];
  logic         ended_next [2];
  logic [127:0] assembly   [2][4];

  logic         mem_enable [2];
  logic         mem_write  [2];
  logic [7:0]   mem_addr   [2];
  logic [255:0] mem_wdata  [2][2];
  logic [255:0] mem_rdata  [2][2];

  logic         released;
  logic         start_pair;
  logic         read_clear;
  logic         any_write;
  logic         read_issue;
  logic         read_inflight;
  logic         read_pending;
  logic         read_capture;
  logic [8:0]   fetch_word;
  logic [8:0]   read_word;
  logic         read_available;
  logic         read_room;

  assign in_valid[0] = grid_valid;
  assign in_last[0]  = grid_last;
  assign in_data[0]  = grid_data;
  assign in_valid[1] = chan_valid;
  assign in_last[1]  = chan_last;
  assign in_data[1]  = chan_data;

  assign grid_ready    = ready[0];
  assign chan_ready    = ready[1];
  assign gs_grid_done  = ended[0];
  assign gs_chan_done  = ended[1];
  assign gs_grid_next  = ended[0] && port_valid[0] && port_last[0];
  assign gs_chan_next  = ended[1] && port_valid[1] && port_last[1];
  assign gs_grid_beats = beats[0];
  assign gs_chan_beats = beats[1];

  // Take the next packet pair once the current allocation is released and both packets have ended
  assign start_pair = released && ended[0] && ended[1];

  always_ff @(posedge clk) begin
    if (rst || start_pair) begin
      released <= 1'b0;
    end else if (gs_release) begin
      released <= 1'b1;
    end
  end

  // Write side, one per stream
  for (genvar s = 0; s < 2; s++) begin : stream
    logic         port_clk;
    logic         port_last_q;
    logic [127:0] port_data_q;

    // Port register
    // The port register doubles as the skid register for the first beat of the
    // next packet, which can arrive in the cycle after a last beat because
    // ready is registered.
    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (ready[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    // Check that the port register stops while its ready is low
`ifndef SYNTHESIS
    port_clk_idle : assert property (@(posedge port_clk) disable iff (rst || !checks_on) scan_en || ready[s])
      else $error("grid_store: port clock ran with ready low");
`endif

    always_ff @(posedge port_clk) begin
      port_last_q <= in_last[s];
      port_data_q <= in_data[s];
    end

    assign port_last[s] = port_last_q;
    assign port_data[s] = port_data_q;

    assign consume[s]    = port_valid[s] && !ended[s];
    assign write_word[s] = consume[s] && !beats[s][10] && (beats[s][1:0] == 2'd3 || port_last[s]);
    assign ended_next[s] = (ended[s] && !start_pair) || (consume[s] && port_last[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        port_valid[s] <= 1'b0;
        ready[s]      <= 1'b0;
      end else begin
        if (ready[s]) begin
          port_valid[s] <= in_valid[s];
        end else if (consume[s]) begin
          port_valid[s] <= 1'b0;
        end
        ready[s] <= run && !ended_next[s];
      end
    end

    // Packet state
    always_ff @(posedge clk) begin
      if (rst || start_pair) begin
        ended[s] <= 1'b0;
        beats[s] <= 11'd0;
        words[s] <= 9'd0;
      end else if (consume[s]) begin
        ended[s] <= port_last[s];
        if (beats[s] != 11'h7FF) begin
          beats[s] <= beats[s] + 11'd1;
        end
        if (write_word[s]) begin
          words[s] <= words[s] + 9'd1;
        end
      end
    end

    // Word assembly, one gated register per beat position
    for (genvar p = 0; p < 4; p++) begin : position
      logic         assembly_clk;
      logic [127:0] assembly_q;

      clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (consume[s] && !beats[s][10] && beats[s][1:0] == p[1:0]),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
      );

      // Check that the assembly register takes only a beat of its own position
`ifndef SYNTHESIS
      assembly_clk_idle : assert property (@(posedge assembly_clk) disable iff (rst || !checks_on) scan_en || (consume[s] && !beats[s][10] && beats[s][1:0] == p[1:0]))
        else $error("grid_store: assembly clock ran with no beat for its position");
`endif

      always_ff @(posedge assembly_clk) begin
        assembly_q <= port_data[s];
      end

      assign assembly[s][p] = assembly_q;

      // Antenna 0 takes the low 32 bits of each RE pair, antenna 1 the high
      assign mem_wdata[s][0][64*p +: 64] = {assembly[s][p][95:64], assembly[s][p][31:0]};
      assign mem_wdata[s][1][64*p +: 64] = {assembly[s][p][127:96], assembly[s][p][63:32]};
    end

    // Macro controls from registers
    always_ff @(posedge clk) begin
      if (rst) begin
        mem_enable[s] <= 1'b0;
        mem_write[s]  <= 1'b0;
      end else begin
        mem_enable[s] <= write_word[s] || read_issue;
        mem_write[s]  <= write_word[s];
      end
    end

    always_ff @(posedge clk) begin
      if (write_word[s]) begin
        mem_addr[s] <= beats[s][9:2];
      end else begin
        mem_addr[s] <= read_word[7:0];
      end
    end
  end

  // Macros
  sram_256x256 grid_y0 (
    .clk    (clk),
    .enable (mem_enable[0]),
    .write  (mem_write[0]),
    .addr   (mem_addr[0]),
    .wdata  (mem_wdata[0][0]),
    .rdata  (mem_rdata[0][0])
  );

  sram_256x256 grid_y1 (
    .clk    (clk),
    .enable (mem_enable[0]),
    .write  (mem_write[0]),
    .addr   (mem_addr[0]),
    .wdata  (mem_wdata[0][1]),
    .rdata  (mem_rdata[0][1])
  );

  sram_256x256 grid_h0 (
    .clk    (clk),
    .enable (mem_enable[1]),
    .write  (mem_write[1]),
    .addr   (mem_addr[1]),
    .wdata  (mem_wdata[1][0]),
    .rdata  (mem_rdata[1][0])
  );

  sram_256x256 grid_h1 (
    .clk    (clk),
    .enable (mem_enable[1]),
    .write  (mem_write[1]),
    .addr   (mem_addr[1]),
    .wdata  (mem_wdata[1][1]),
    .rdata  (mem_rdata[1][1])
  );

  // Read side
  // A read is started ahead of need and its data is lost if the buffer has no
  // room when it arrives, then the same word is read again. This keeps one
  // word of buffer enough for full rate at two lanes.
  assign read_clear     = released || gs_release;
  assign any_write      = write_word[0] || write_word[1];
  assign read_word      = fetch_word + {8'd0, read_capture};
  assign read_available = (read_word < words[0] || ended[0]) && (read_word < words[1] || ended[1]);
  assign read_issue     = !read_clear && !read_inflight && !any_write && read_available && read_room;

  always_ff @(posedge clk) begin
    if (rst || read_clear) begin
      read_inflight <= 1'b0;
      read_pending  <= 1'b0;
      fetch_word    <= 9'd0;
    end else begin
      read_inflight <= read_issue;
      read_pending  <= read_inflight;
      if (read_capture) begin
        fetch_word <= fetch_word + 9'd1;
      end
    end
  end

  if (LANES == 2) begin : one_word
    logic         buffer_valid;
    logic [1:0]   group;
    logic         pop;
    logic         valid_after_pop;
    logic [1:0]   group_after_pop;
    logic         valid_next;
    logic [1:0]   group_next;
    logic         buffer_clk;
    logic [255:0] buffer [4];

    assign gs_valid        = buffer_valid && !released;
    assign pop             = gs_pop && gs_valid;
    assign valid_after_pop = buffer_valid && !(pop && group == 2'd3);
    assign group_after_pop = pop ? group + 2'd1 : group;
    assign read_capture    = read_pending && !valid_after_pop && !read_clear;
    assign valid_next      = valid_after_pop || read_capture;
    assign group_next      = read_capture ? 2'd0 : group_after_pop;
    assign read_room       = !valid_next || group_next[1];

    always_ff @(posedge clk) begin
      if (rst || read_clear) begin
        buffer_valid <= 1'b0;
        group        <= 2'd0;
      end else begin
        buffer_valid <= valid_next;
        group        <= group_next;
      end
    end

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (read_capture),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    // Check that the read buffer takes only captured read data
`ifndef SYNTHESIS
    buffer_clk_idle : assert property (@(posedge buffer_clk) disable iff (rst || !checks_on) scan_en || read_capture)
      else $error("grid_store: buffer clock ran with no read to capture");
`endif

    always_ff @(posedge buffer_clk) begin
      buffer[0] <= mem_rdata[0][0];
      buffer[1] <= mem_rdata[0][1];
      buffer[2] <= mem_rdata[1][0];
      buffer[3] <= mem_rdata[1][1];
    end

    // Group of two REs out of the word
    always_comb begin
      for (int j = 0; j < 2; j++) begin
        gs_y0[32*j +: 32] = buffer[0][64*group + 32*j +: 32];
        gs_y1[32*j +: 32] = buffer[1][64*group + 32*j +: 32];
        gs_h0[32*j +: 32] = buffer[2][64*group + 32*j +: 32];
        gs_h1[32*j +: 32] = buffer[3][64*group + 32*j +: 32];
      end
    end
  end else begin : two_words
    logic [1:0]   count;
    logic [2:0]   offset;
    logic         pop;
    logic [3:0]   offset_sum;
    logic         drop;
    logic [2:0]   offset_after_pop;
    logic [1:0]   count_after_pop;
    logic [1:0]   count_next;
    logic         low_load;
    logic         low_from_memory;
    logic         high_load;
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low  [4];
    logic [255:0] high [4];
    logic [511:0] window [4];

    assign gs_valid         = !released && count != 2'd0 && (offset <= 3'd5 || count == 2'd2);
    assign pop              = gs_pop && gs_valid;
    assign offset_sum       = {1'b0, offset} + 4'd3;
    assign drop             = pop && offset_sum[3];
    assign offset_after_pop = pop ? offset_sum[2:0] : offset;
    assign count_after_pop  = count - {1'b0, drop};
    assign read_capture     = read_pending && count_after_pop != 2'd2 && !read_clear;
    assign count_next       = count_after_pop + {1'b0, read_capture};
    assign read_room        = count_next != 2'd2 || offset_after_pop >= 3'd2;
    assign low_from_memory  = read_capture && count_after_pop == 2'd0;
    assign low_load         = (drop && count == 2'd2) || low_from_memory;
    assign high_load        = read_capture && count_after_pop == 2'd1;

    always_ff @(posedge clk) begin
      if (rst || read_clear) begin
        count  <= 2'd0;
        offset <= 3'd0;
      end else begin
        count  <= count_next;
        offset <= offset_after_pop;
      end
    end

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    // Check that the low word loads only when it is refilled
`ifndef SYNTHESIS
    low_clk_idle : assert property (@(posedge low_clk) disable iff (rst || !checks_on) scan_en || low_load)
      else $error("grid_store: low word clock ran with no load");
`endif

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    // Check that the high word loads only with captured read data
`ifndef SYNTHESIS
    high_clk_idle : assert property (@(posedge high_clk) disable iff (rst || !checks_on) scan_en || high_load)
      else $error("grid_store: high word clock ran with no load");
`endif

    // Move the second word down as the first is used up
    always_ff @(posedge low_clk) begin
      if (low_from_memory) begin
        low[0] <= mem_rdata[0][0];
        low[1] <= mem_rdata[0][1];
        low[2] <= mem_rdata[1][0];
        low[3] <= mem_rdata[1][1];
      end else begin
        low[0] <= high[0];
        low[1] <= high[1];
        low[2] <= high[2];
        low[3] <= high[3];
      end
    end

    always_ff @(posedge high_clk) begin
      high[0] <= mem_rdata[0][0];
      high[1] <= mem_rdata[0][1];
      high[2] <= mem_rdata[1][0];
      high[3] <= mem_rdata[1][1];
    end

    // Group of three REs out of two words
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        window[m] = {high[m], low[m]};
      end
      for (int j = 0; j < 3; j++) begin
        gs_y0[32*j +: 32] = window[0][32*(int'(offset) + j) +: 32];
        gs_y1[32*j +: 32] = window[1][32*(int'(offset) + j) +: 32];
        gs_h0[32*j +: 32] = window[2][32*(int'(offset) + j) +: 32];
        gs_h1[32*j +: 32] = window[3][32*(int'(offset) + j) +: 32];
      end
    end
  end

endmodule
