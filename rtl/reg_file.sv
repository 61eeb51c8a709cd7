// Register file, core side

module reg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_level,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  output logic        run_next,

  input  logic [2:0]  set_carrier,
  output logic [15:0] set_af,
  output logic [15:0] set_an,
  output logic [1:0]  set_mod,
  output logic [7:0]  set_scale,
  output logic [3:0]  set_shift,
  output logic [7:0]  set_gen,

  input  logic        status_busy,
  input  logic [2:0]  status_carrier,
  input  logic [7:0]  status_gen,

  input  logic        flag_desc,
  input  logic        flag_cb_length,
  input  logic        flag_grid_count,
  input  logic        flag_chan_count,
  input  logic        count_alloc,
  input  logic        count_discard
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

  localparam logic [31:0] DEFAULT_AMP = 32'h2D41_5A82;
  localparam logic [13:0] DEFAULT_MOD = {4'd4, 8'h40, 2'd0};

  logic        req_sync;
  logic        pending;
  logic        fresh;
  logic        seen_low;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  logic [7:0]  stage_offset;
  logic [7:0]  active_offset;
  logic        stage_region;
  logic        active_region;
  logic [2:0]  stage_carrier;
  logic [2:0]  active_carrier;
  logic        write_enable;
  logic        write_control;
  logic        write_error;
  logic [7:0]  write_stage_amp;
  logic [7:0]  write_stage_mod;
  logic [7:0]  write_commit;

  logic [31:0] stage_amp  [8];
  logic [13:0] stage_mod  [8];
  logic [31:0] active_amp [8];
  logic [13:0] active_mod [8];
  logic [7:0]  generation [8];

  logic        run;
  logic [3:0]  error_flags;
  logic [31:0] alloc_count;
  logic [31:0] discard_count;
  logic [31:0] read_value;

  // Request level from cfg_clk
  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // Handshake
  // A request that is still high when the core leaves reset was raised before it,
  // so it is acknowledged without its write. Only a request seen after a low level
  // after reset is new.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending  <= 1'b0;
      core_ack <= 1'b0;
      fresh    <= 1'b0;
      seen_low <= 1'b0;
    end else if (pending) begin
      pending  <= 1'b0;
      core_ack <= 1'b1;
    end else if (req_sync && !core_ack) begin
      pending  <= 1'b1;
      fresh    <= seen_low;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
      seen_low <= 1'b1;
    end
  end

  // Capture the held access
  always_ff @(posedge clk) begin
    if (!rst && !pending && req_sync && !core_ack) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Decode the address
  assign stage_offset   = access_addr - 8'h10;
  assign active_offset  = access_addr - 8'h30;
  assign stage_region   = stage_offset[7:5] == 3'd0;
  assign active_region  = active_offset[7:5] == 3'd0;
  assign stage_carrier  = stage_offset[4:2];
  assign active_carrier = active_offset[4:2];

  assign write_enable  = pending && access_write && fresh;
  assign write_control = write_enable && access_addr == 8'h00;
  assign write_error   = write_enable && access_addr == 8'h02;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      write_stage_amp[c] = write_enable && stage_region && stage_carrier == c[2:0] && stage_offset[1:0] == 2'd0;
      write_stage_mod[c] = write_enable && stage_region && stage_carrier == c[2:0] && stage_offset[1:0] == 2'd1;
      write_commit[c]    = write_enable && stage_region && stage_carrier == c[2:0] && stage_offset[1:0] == 2'd2;
    end
  end

  // Control
  // The streams take the run bit as it will be after this edge, so that their
  // registered readies change in the same cycle as the bit.
  assign run_next = write_control ? access_wdata[0] : run;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // Sticky errors, set wins over clear
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= 4'd0;
    end else begin
      if (write_error) begin
        error_flags <= (error_flags & ~access_wdata[3:0]) | {flag_chan_count, flag_grid_count, flag_cb_length, flag_desc};
      end else begin
        error_flags <= error_flags | {flag_chan_count, flag_grid_count, flag_cb_length, flag_desc};
      end
    end
  end

  // Allocation counters
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_count   <= 32'd0;
      discard_count <= 32'd0;
    end else begin
      if (count_alloc) begin
        alloc_count <= alloc_count + 32'd1;
      end
      if (count_discard) begin
        discard_count <= discard_count + 32'd1;
      end
    end
  end

  // Configuration sets, one clock gate per register
  for (genvar c = 0; c < 8; c++) begin : carrier
    logic        stage_amp_clk;
    logic        stage_mod_clk;
    logic        active_clk;
    logic [31:0] stage_amp_q;
    logic [13:0] stage_mod_q;
    logic [31:0] active_amp_q;
    logic [13:0] active_mod_q;
    logic [7:0]  generation_q;

    clock_gate u_stage_amp_gate (
      .clk         (clk),
      .enable      (write_stage_amp[c]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (stage_amp_clk)
    );

    // Check that the register is clocked only by a write to it
`ifndef SYNTHESIS
    stage_amp_clk_idle : assert property (@(posedge stage_amp_clk) disable iff (rst || !checks_on) scan_en || write_stage_amp[c])
      else $error("reg_file: stage_amp_clk ran with no write to its register");
`endif

    clock_gate u_stage_mod_gate (
      .clk         (clk),
      .enable      (write_stage_mod[c]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (stage_mod_clk)
    );

    // Check that the register is clocked only by a write to it
`ifndef SYNTHESIS
    stage_mod_clk_idle : assert property (@(posedge stage_mod_clk) disable iff (rst || !checks_on) scan_en || write_stage_mod[c])
      else $error("reg_file: stage_mod_clk ran with no write to its register");
`endif

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (write_commit[c]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    // Check that the register is clocked only by a write to it
`ifndef SYNTHESIS
    active_clk_idle : assert property (@(posedge active_clk) disable iff (rst || !checks_on) scan_en || write_commit[c])
      else $error("reg_file: active_clk ran with no write to its register");
`endif

    always_ff @(posedge stage_amp_clk) begin
      if (rst) begin
        stage_amp_q <= DEFAULT_AMP;
      end else begin
        stage_amp_q <= access_wdata;
      end
    end

    always_ff @(posedge stage_mod_clk) begin
      if (rst) begin
        stage_mod_q <= DEFAULT_MOD;
      end else begin
        stage_mod_q <= {access_wdata[19:16], access_wdata[15:8], access_wdata[1:0]};
      end
    end

    // Commit the whole staging set in one cycle
    always_ff @(posedge active_clk) begin
      if (rst) begin
        active_amp_q <= DEFAULT_AMP;
        active_mod_q <= DEFAULT_MOD;
        generation_q <= 8'd0;
      end else begin
        active_amp_q <= stage_amp_q;
        active_mod_q <= stage_mod_q;
        generation_q <= generation_q + 8'd1;
      end
    end

    assign stage_amp[c]  = stage_amp_q;
    assign stage_mod[c]  = stage_mod_q;
    assign active_amp[c] = active_amp_q;
    assign active_mod[c] = active_mod_q;
    assign generation[c] = generation_q;
  end

  // Active set of the requested carrier
  always_ff @(posedge clk) begin
    set_af    <= active_amp[set_carrier][15:0];
    set_an    <= active_amp[set_carrier][31:16];
    set_mod   <= active_mod[set_carrier][1:0];
    set_scale <= active_mod[set_carrier][9:2];
    set_shift <= active_mod[set_carrier][13:10];
    set_gen   <= generation[set_carrier];
  end

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    if (stage_region) begin
      case (stage_offset[1:0])
        2'd0:    read_value = stage_amp[stage_carrier];
        2'd1:    read_value = {12'd0, stage_mod[stage_carrier][13:10], stage_mod[stage_carrier][9:2], 6'd0, stage_mod[stage_carrier][1:0]};
        2'd2:    read_value = {24'd0, generation[stage_carrier]};
        default: read_value = 32'd0;
      endcase
    end else if (active_region) begin
      case (active_offset[1:0])
        2'd0:    read_value = active_amp[active_carrier];
        2'd1:    read_value = {12'd0, active_mod[active_carrier][13:10], active_mod[active_carrier][9:2], 6'd0, active_mod[active_carrier][1:0]};
        default: read_value = 32'd0;
      endcase
    end else begin
      case (access_addr)
        8'h00:   read_value = {31'd0, run};
        8'h01:   read_value = {8'd0, status_gen, 5'd0, status_carrier, 7'd0, status_busy};
        8'h02:   read_value = {28'd0, error_flags};
        8'h03:   read_value = alloc_count;
        8'h04:   read_value = discard_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Held read data, loaded only by a read outside reset
  always_ff @(posedge clk) begin
    if (!rst && pending && !access_write) begin
      core_rdata <= read_value;
    end
  end

endmodule
