// Antenna combiner

module combiner (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  tag_in,
  input  logic [31:0] residual0,
  input  logic [31:0] channel0,
  input  logic [31:0] residual1,
  input  logic [31:0] channel1,
  output logic        valid,
  output logic        busy,
  output logic [2:0]  tag_out,
  output logic [17:0] z_i,
  output logic [17:0] z_q,
  output logic [16:0] energy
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

  // Track the group on the free-running clock
  logic multiplied;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplied <= 1'b0;
      valid <= 1'b0;
    end else begin
      multiplied <= in_valid;
      valid <= multiplied;
    end
  end

  assign busy = multiplied | valid;

  // Clock the stages only while a group moves through them
  logic stage_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (in_valid | multiplied),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Check that the stages stop while no group arrives or is in flight
`ifndef SYNTHESIS
  stage_clock_idle : assert property (@(posedge stage_clk) disable iff (rst || !checks_on) scan_en || in_valid || multiplied)
    else $error("combiner: stage clock ran with no group in the combiner");
`endif

  // Split the channel at its low byte, h = 256 H + L
  logic signed [15:0] r_i [2];
  logic signed [15:0] r_q [2];
  logic signed [7:0]  high_i [2];
  logic signed [7:0]  high_q [2];
  logic signed [8:0]  low_i [2];
  logic signed [8:0]  low_q [2];

  assign r_i[0] = residual0[15:0];
  assign r_q[0] = residual0[31:16];
  assign r_i[1] = residual1[15:0];
  assign r_q[1] = residual1[31:16];
  assign high_i[0] = channel0[15:8];
  assign high_q[0] = channel0[31:24];
  assign high_i[1] = channel1[15:8];
  assign high_q[1] = channel1[31:24];
  assign low_i[0] = {1'b0, channel0[7:0]};
  assign low_q[0] = {1'b0, channel0[23:16]};
  assign low_i[1] = {1'b0, channel1[7:0]};
  assign low_q[1] = {1'b0, channel1[23:16]};

  // Form the byte products of each antenna
  // Each product of z keeps its high and low byte part, entries 0 to 3 being
  // H r_I, H r_Q, H r_Q and H r_I with H the byte of h_I, h_Q, h_I and h_Q.
  // The energy is taken as h^2 = 65536 H^2 + 512 H L + L^2, which needs
  // only 8-bit products, summed over the two components of an antenna.
  logic signed [23:0] part_high [2][4];
  logic signed [23:0] part_low [2][4];
  logic [15:0]        square_high [2];
  logic signed [16:0] mixed [2];
  logic [16:0]        square_low [2];

  always_ff @(posedge stage_clk) begin
    for (int a = 0; a < 2; a++) begin
      part_high[a][0] <= 24'(high_i[a] * r_i[a]);
      part_high[a][1] <= 24'(high_q[a] * r_q[a]);
      part_high[a][2] <= 24'(high_i[a] * r_q[a]);
      part_high[a][3] <= 24'(high_q[a] * r_i[a]);
      part_low[a][0] <= 24'(low_i[a] * r_i[a]);
      part_low[a][1] <= 24'(low_q[a] * r_q[a]);
      part_low[a][2] <= 24'(low_i[a] * r_q[a]);
      part_low[a][3] <= 24'(low_q[a] * r_i[a]);
      square_high[a] <= 16'(high_i[a] * high_i[a]) + 16'(high_q[a] * high_q[a]);
      mixed[a] <= 17'(high_i[a] * low_i[a]) + 17'(high_q[a] * low_q[a]);
      square_low[a] <= 17'(low_i[a] * low_i[a]) + 17'(low_q[a] * low_q[a]);
    end
  end

  logic [2:0] tag_multiplied;

  always_ff @(posedge stage_clk) begin
    tag_multiplied <= tag_in;
  end

  // Join the byte parts over both antennas and drop 16 fraction bits
  logic signed [33:0] product [2][4];
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [33:0] sum_energy;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < 4; k++) begin
        product[a][k] = (34'(part_high[a][k]) <<< 8) + 34'(part_low[a][k]);
      end
    end
  end

  assign sum_i = product[0][0] + product[0][1] + product[1][0] + product[1][1];
  assign sum_q = product[0][2] - product[0][3] + product[1][2] - product[1][3];
  assign sum_energy = $signed({2'b0, square_high[0], 16'd0}) + $signed({2'b0, square_high[1], 16'd0})
                    + (34'(mixed[0]) <<< 9) + (34'(mixed[1]) <<< 9)
                    + $signed({17'd0, square_low[0]}) + $signed({17'd0, square_low[1]});

  always_ff @(posedge stage_clk) begin
    z_i <= 18'(sum_i >>> 16);
    z_q <= 18'(sum_q >>> 16);
    energy <= 17'(sum_energy >>> 16);
    tag_out <= tag_multiplied;
  end

endmodule
