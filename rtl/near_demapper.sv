// Near-user demapper

module near_demapper (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  tag_in,
  input  logic [17:0] z_i,
  input  logic [17:0] z_q,
  input  logic [16:0] energy,
  input  logic [15:0] amplitude,
  input  logic [1:0]  modulation,
  input  logic [7:0]  scale,
  input  logic [3:0]  shift,
  output logic        valid,
  output logic        busy,
  output logic        last,
  output logic [35:0] llr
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

  localparam int STAGES = 7;

  // Track the group on the free-running clock
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  assign valid = stage_valid[STAGES-1];
  assign busy = |stage_valid;

  // Clock the stages only while a group moves through them
  logic stage_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (in_valid | (|stage_valid[STAGES-2:0])),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Check that the stages stop while no group arrives or is in flight
`ifndef SYNTHESIS
  stage_clock_idle : assert property (@(posedge stage_clk) disable iff (rst || !checks_on) scan_en || in_valid || stage_valid[STAGES-2:0] != '0)
    else $error("near_demapper: stage clock ran with no group in the demapper");
`endif

  // Carry the flip flags and the last mark along
  logic [2:0] tag [STAGES];

  always_ff @(posedge stage_clk) begin
    tag[0] <= tag_in;
    for (int k = 1; k < STAGES; k++) begin
      tag[k] <= tag[k-1];
    end
  end

  assign last = tag[STAGES-1][2];

  // Multiply the energy by each nibble of a_n
  logic [20:0]        level_part [4];
  logic signed [17:0] z_i_level [2];
  logic signed [17:0] z_q_level [2];

  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 4; k++) begin
      level_part[k] <= energy * amplitude[4*k +: 4];
    end
    z_i_level[0] <= z_i;
    z_q_level[0] <= z_q;
    z_i_level[1] <= z_i_level[0];
    z_q_level[1] <= z_q_level[0];
  end

  // Form the unit level D
  logic [32:0] level_sum;
  logic [16:0] level;

  assign level_sum = {level_part[3], 12'd0} + {4'd0, level_part[2], 8'd0} + {8'd0, level_part[1], 4'd0} + {12'd0, level_part[0]};

  always_ff @(posedge stage_clk) begin
    level <= 17'(level_sum >> 15);
  end

  // Apply the LLR scale to z and D, split at the low nibble of m
  // Scaling before the thresholds is exact because m is not negative, and it
  // needs three products per RE instead of one for each of the six LLRs.
  logic signed [4:0]  scale_low;
  logic signed [4:0]  scale_high;
  logic [20:0]        level_scale_low;
  logic [20:0]        level_scale_high;
  logic signed [21:0] z_i_scale_low;
  logic signed [21:0] z_i_scale_high;
  logic signed [21:0] z_q_scale_low;
  logic signed [21:0] z_q_scale_high;

  assign scale_low = {1'b0, scale[3:0]};
  assign scale_high = {1'b0, scale[7:4]};

  always_ff @(posedge stage_clk) begin
    level_scale_low <= level * scale[3:0];
    level_scale_high <= level * scale[7:4];
    z_i_scale_low <= z_i_level[1] * scale_low;
    z_i_scale_high <= z_i_level[1] * scale_high;
    z_q_scale_low <= z_q_level[1] * scale_low;
    z_q_scale_high <= z_q_level[1] * scale_high;
  end

  logic [24:0]        scaled_level;
  logic signed [24:0] scaled_i;
  logic signed [24:0] scaled_q;

  always_ff @(posedge stage_clk) begin
    scaled_level <= {level_scale_high, 4'd0} + {4'd0, level_scale_low};
    scaled_i <= (25'(z_i_scale_high) <<< 4) + 25'(z_i_scale_low);
    scaled_q <= (25'(z_q_scale_high) <<< 4) + 25'(z_q_scale_low);
  end

  // Form L0 with the flip and the first amplitude LLR
  // L1 = T - abs(z) is taken as T + (z ^ mask) + carry, which needs one adder.
  logic signed [27:0] threshold;
  logic signed [27:0] value_i;
  logic signed [27:0] value_q;
  logic               negative_i;
  logic               negative_q;
  logic               flip_i;
  logic               flip_q;

  assign threshold = (modulation == 2'd2) ? $signed({1'b0, scaled_level, 2'd0}) : $signed({2'b0, scaled_level, 1'd0});
  assign value_i = 28'(scaled_i);
  assign value_q = 28'(scaled_q);
  assign negative_i = scaled_i[24];
  assign negative_q = scaled_q[24];
  assign flip_i = tag[3][0];
  assign flip_q = tag[3][1];

  logic signed [27:0] sign_llr_i;
  logic signed [27:0] sign_llr_q;
  logic signed [27:0] first_llr_i;
  logic signed [27:0] first_llr_q;
  logic [24:0]        level_first;

  always_ff @(posedge stage_clk) begin
    sign_llr_i <= (value_i ^ {28{flip_i}}) + {27'd0, flip_i};
    sign_llr_q <= (value_q ^ {28{flip_q}}) + {27'd0, flip_q};
    first_llr_i <= threshold + (value_i ^ {28{~negative_i}}) + {27'd0, ~negative_i};
    first_llr_q <= threshold + (value_q ^ {28{~negative_q}}) + {27'd0, ~negative_q};
    level_first <= scaled_level;
  end

  // Form the second amplitude LLR, 2D - abs(abs(z) - 4D) = 2D - abs(L1)
  logic signed [27:0] half_threshold;
  logic               first_negative_i;
  logic               first_negative_q;

  assign half_threshold = $signed({2'b0, level_first, 1'd0});
  assign first_negative_i = first_llr_i[27];
  assign first_negative_q = first_llr_q[27];

  logic signed [27:0] llr_value [6];

  always_ff @(posedge stage_clk) begin
    llr_value[0] <= sign_llr_i;
    llr_value[1] <= sign_llr_q;
    llr_value[2] <= first_llr_i;
    llr_value[3] <= first_llr_q;
    llr_value[4] <= half_threshold + (first_llr_i ^ {28{~first_negative_i}}) + {27'd0, ~first_negative_i};
    llr_value[5] <= half_threshold + (first_llr_q ^ {28{~first_negative_q}}) + {27'd0, ~first_negative_q};
  end

  // Quantize to six bits
  // (L m + 2^(s+3)) >>> (s+4) equals ((L m >>> (s+3)) + 1) >>> 1, so the
  // rounding constant needs no adder of its own before the shift.
  function automatic logic [5:0] quantize(input logic signed [27:0] value, input logic [3:0] shift_code);
    logic signed [27:0] shifted;
    logic signed [6:0]  rounded;
    shifted = value >>> (5'(shift_code) + 5'd3);
    rounded = shifted[6:0] + 7'd1;
    if (shifted >= 28'sd62) begin
      return 6'd31;
    end
    if (shifted <= -28'sd64) begin
      return 6'b100000;
    end
    return 6'(rounded >> 1);
  endfunction

  always_ff @(posedge stage_clk) begin
    for (int k = 0; k < 6; k++) begin
      llr[6*k +: 6] <= quantize(llr_value[k], shift);
    end
  end

endmodule
