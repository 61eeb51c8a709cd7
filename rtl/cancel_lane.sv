// Cancellation lane

module cancel_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [31:0] y,
  input  logic [31:0] h,
  input  logic        sign_i,
  input  logic        sign_q,
  input  logic [2:0]  tag_in,
  input  logic [15:0] amplitude,
  output logic        valid,
  output logic        busy,
  output logic [31:0] residual,
  output logic [31:0] channel,
  output logic [2:0]  tag_out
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
  logic captured;
  logic multiplied;
  logic joined;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      multiplied <= 1'b0;
      joined <= 1'b0;
      valid <= 1'b0;
    end else begin
      captured <= issue;
      multiplied <= captured;
      joined <= multiplied;
      valid <= joined;
    end
  end

  assign busy = captured | multiplied | joined | valid;

  // Clock the stages only while a group moves through them
  logic stage_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (issue | captured | multiplied | joined),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Check that the stages stop while no group is issued or in flight
`ifndef SYNTHESIS
  stage_clock_idle : assert property (@(posedge stage_clk) disable iff (rst || !checks_on) scan_en || issue || captured || multiplied || joined)
    else $error("cancel_lane: stage clock ran with no group in the lane");
`endif

  // Capture the issued sample
  logic [31:0] y_capture;
  logic [31:0] h_capture;

  always_ff @(posedge stage_clk) begin
    y_capture <= y;
    h_capture <= h;
  end

  // Multiply the channel by each byte of the far amplitude
  logic signed [15:0] h_i;
  logic signed [15:0] h_q;
  logic signed [8:0]  amplitude_low;
  logic signed [8:0]  amplitude_high;
  logic signed [23:0] product_low_i;
  logic signed [23:0] product_high_i;
  logic signed [23:0] product_low_q;
  logic signed [23:0] product_high_q;

  assign h_i = h_capture[15:0];
  assign h_q = h_capture[31:16];
  assign amplitude_low = {1'b0, amplitude[7:0]};
  assign amplitude_high = {1'b0, amplitude[15:8]};
  assign product_low_i = 24'(h_i * amplitude_low);
  assign product_high_i = 24'(h_i * amplitude_high);
  assign product_low_q = 24'(h_q * amplitude_low);
  assign product_high_q = 24'(h_q * amplitude_high);

  logic signed [23:0] low_i;
  logic signed [23:0] high_i;
  logic signed [23:0] low_q;
  logic signed [23:0] high_q;
  logic [31:0]        y_product;
  logic [31:0]        h_product;
  logic               sign_i_product;
  logic               sign_q_product;
  logic [2:0]         tag_product;

  always_ff @(posedge stage_clk) begin
    low_i <= product_low_i;
    high_i <= product_high_i;
    low_q <= product_low_q;
    high_q <= product_high_q;
    y_product <= y_capture;
    h_product <= h_capture;
    sign_i_product <= sign_i;
    sign_q_product <= sign_q;
    tag_product <= tag_in;
  end

  // Join the byte products into x = a_f h
  logic signed [31:0] x_i;
  logic signed [31:0] x_q;
  logic [31:0]        y_joined;
  logic [31:0]        h_joined;
  logic               sign_i_joined;
  logic               sign_q_joined;
  logic [2:0]         tag_joined;

  always_ff @(posedge stage_clk) begin
    x_i <= (32'(high_i) <<< 8) + 32'(low_i);
    x_q <= (32'(high_q) <<< 8) + 32'(low_q);
    y_joined <= y_product;
    h_joined <= h_product;
    sign_i_joined <= sign_i_product;
    sign_q_joined <= sign_q_product;
    tag_joined <= tag_product;
  end

  // Pick the negated products for u and v
  // The lane needs -a_f u = -s_I x_I + s_Q x_Q for I and -a_f v =
  // -s_I x_Q - s_Q x_I for Q. A term is negated by inverting it and adding 1.
  logic               negate_ii;
  logic               negate_iq;
  logic               negate_qq;
  logic               negate_qi;
  logic signed [31:0] term_ii;
  logic signed [31:0] term_iq;
  logic signed [31:0] term_qq;
  logic signed [31:0] term_qi;

  assign negate_ii = ~sign_i_joined;
  assign negate_iq = sign_q_joined;
  assign negate_qq = ~sign_i_joined;
  assign negate_qi = ~sign_q_joined;
  assign term_ii = x_i ^ {32{negate_ii}};
  assign term_iq = x_q ^ {32{negate_iq}};
  assign term_qq = x_q ^ {32{negate_qq}};
  assign term_qi = x_i ^ {32{negate_qi}};

  // Subtract the regenerated far signal in one sum
  // y - floor(x / 2^15) equals floor((y 2^15 + 2^15 - 1 - x) / 2^15), so the
  // product is never rounded on its own and one carry chain forms r.
  logic signed [30:0] y_scaled_i;
  logic signed [30:0] y_scaled_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  assign y_scaled_i = $signed({y_joined[15:0], 15'h7fff});
  assign y_scaled_q = $signed({y_joined[31:16], 15'h7fff});
  assign sum_i = 34'(y_scaled_i) + 34'(term_ii) + 34'(term_iq) + {33'd0, negate_ii} + {33'd0, negate_iq};
  assign sum_q = 34'(y_scaled_q) + 34'(term_qq) + 34'(term_qi) + {33'd0, negate_qq} + {33'd0, negate_qi};

  // Saturate to 16 bits
  logic signed [18:0] wide_i;
  logic signed [18:0] wide_q;
  logic [15:0]        residual_i;
  logic [15:0]        residual_q;

  assign wide_i = 19'(sum_i >>> 15);
  assign wide_q = 19'(sum_q >>> 15);
  assign residual_i = (wide_i[18:15] == {4{wide_i[15]}}) ? wide_i[15:0] : {wide_i[18], {15{~wide_i[18]}}};
  assign residual_q = (wide_q[18:15] == {4{wide_q[15]}}) ? wide_q[15:0] : {wide_q[18], {15{~wide_q[18]}}};

  always_ff @(posedge stage_clk) begin
    residual <= {residual_q, residual_i};
    channel <= h_joined;
    tag_out <= tag_joined;
  end

endmodule
