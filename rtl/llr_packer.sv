// LLR packer and output FIFO

module llr_packer #(
  parameter int LANES = 2,
  parameter int DEPTH = 14
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                dp_issue,
  input  logic [LANES-1:0]    dp_mask,
  input  logic                dp_last,
  input  logic [1:0]          cfg_mod,
  output logic                dp_room,
  input  logic [LANES-1:0]    in_valid,
  input  logic [LANES-1:0]    in_last,
  input  logic [36*LANES-1:0] in_llr,
  output logic                llr_valid,
  output logic                llr_last,
  output logic [71:0]         llr_data,
  input  logic                llr_ready,
  output logic                alloc_done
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

  // LLRs move in pairs, because Q is even and a pair is one RE's b(2k), b(2k+1)
  localparam int GROUP_PAIRS = 3 * LANES;
  localparam int HELD_PAIRS = 5;
  localparam int SLOTS = HELD_PAIRS + GROUP_PAIRS;
  localparam int WRITES = SLOTS / 6;
  localparam int CAPACITY = 12 * (DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Count the group's REs and their pairs
  logic [2:0] pairs_per_re;
  logic [2:0] valid_count;
  logic [3:0] group_pairs;
  logic       group_valid;
  logic       group_last;

  assign pairs_per_re = {1'b0, cfg_mod} + 3'd1;
  assign group_valid = |in_valid;
  assign group_last = |(in_valid & in_last);

  always_comb begin
    valid_count = '0;
    for (int j = 0; j < LANES; j++) begin
      valid_count = valid_count + {2'b0, in_valid[j]};
    end
  end

  assign group_pairs = group_valid ? 4'(valid_count * pairs_per_re) : 4'd0;

  // Line up the group's pairs in RE order
  logic [11:0] group_pair [GROUP_PAIRS];

  always_comb begin
    for (int p = 0; p < GROUP_PAIRS; p++) begin
      int lane;
      int pair;
      lane = p / int'(pairs_per_re);
      pair = p % int'(pairs_per_re);
      group_pair[p] = '0;
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < 3; k++) begin
          if (lane == j && pair == k) begin
            group_pair[p] = in_llr[36*j + 12*k +: 12];
          end
        end
      end
    end
  end

  // Append the group behind the held pairs
  logic [11:0] held [HELD_PAIRS];
  logic [2:0]  fill;
  logic        flush;
  logic [11:0] joined [SLOTS];
  logic [3:0]  total;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      joined[k] = '0;
      if (k < HELD_PAIRS && k < int'(fill)) begin
        joined[k] = held[k];
      end
      for (int p = 0; p < GROUP_PAIRS; p++) begin
        if (k == p + int'(fill)) begin
          joined[k] = group_pair[p];
        end
      end
    end
  end

  assign total = {1'b0, fill} + group_pairs;

  // Cut whole beats off the front
  logic [1:0]  beats;
  logic [3:0]  remainder;
  logic [72:0] beat [WRITES];

  assign beats = 2'(total / 4'd6);
  assign remainder = total - 4'(beats * 3'd6);

  always_comb begin
    for (int w = 0; w < WRITES; w++) begin
      for (int k = 0; k < 6; k++) begin
        beat[w][12*k +: 12] = joined[6*w + k];
      end
      beat[w][72] = group_last && remainder == 4'd0 && int'(beats) == w + 1;
    end
  end

  // Pad the final beat with zeros in the cycle after the last group
  logic [72:0] padded;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      padded[12*k +: 12] = (k < int'(fill)) ? held[k] : 12'd0;
    end
    padded[72] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      flush <= 1'b0;
    end else if (flush) begin
      fill <= '0;
      flush <= 1'b0;
    end else begin
      fill <= 3'(remainder);
      flush <= group_last && remainder != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < HELD_PAIRS; k++) begin
      held[k] <= '0;
      for (int b = 0; b <= WRITES; b++) begin
        if (int'(beats) == b && 6*b + k < SLOTS) begin
          held[k] <= joined[6*b + k];
        end
      end
    end
  end

  // Write the new beats into the FIFO
  logic [1:0]              write_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    read;

  assign write_count = flush ? 2'd1 : beats;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input int step);
    int next;
    next = int'(pointer) + step;
    if (next >= DEPTH) begin
      next = next - DEPTH;
    end
    return POINTER_BITS'(next);
  endfunction

  logic [72:0] entry [DEPTH];
  logic [72:0] first_beat;

  assign first_beat = flush ? padded : beat[0];

  // Give each entry its own clock gate, which stands in for a load multiplexer
  for (genvar e = 0; e < DEPTH; e++) begin : storage
    logic first;
    logic second;
    logic entry_clk;

    assign first = write_count != 2'd0 && int'(write_pointer) == e;
    assign second = write_count == 2'd2 && int'(advance(write_pointer, 1)) == e;

    clock_gate gate (
      .clk         (clk),
      .enable      (first | second),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Check that the entry clock runs only when a beat is written into the entry
`ifndef SYNTHESIS
    entry_clock_idle : assert property (@(posedge entry_clk) disable iff (rst || !checks_on) scan_en || first || second)
      else $error("llr_packer: entry clock ran with no beat for the entry");
`endif

    logic [72:0] data;

    always_ff @(posedge entry_clk) begin
      data <= second ? beat[WRITES-1] : first_beat;
    end

    assign entry[e] = data;
  end

  // Load the output register whenever it is empty or being taken
  assign read = stored != '0 && (!llr_valid || llr_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= advance(write_pointer, int'(write_count));
      read_pointer <= advance(read_pointer, int'(read));
      stored <= stored + COUNT_BITS'(write_count) - COUNT_BITS'(read);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else if (!llr_valid || llr_ready) begin
      llr_valid <= stored != '0;
      llr_last <= stored != '0 && entry[read_pointer][72];
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      llr_data <= entry[read_pointer][71:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_done <= 1'b0;
    end else begin
      alloc_done <= llr_valid && llr_ready && llr_last;
    end
  end

  // Count credits in LLRs
  // The final group of an allocation also takes the padding of its last
  // beat, so every beat returns exactly 12 and the counter stays a multiple
  // of 12 between allocations. A beat slot can then never be short.
  logic [3:0]             bits_per_re;
  logic [2:0]             issue_count;
  logic [4:0]             issue_llrs;
  logic [3:0]             phase;
  logic [4:0]             phase_sum;
  logic [5:0]             phase_round;
  logic [3:0]             phase_wrap;
  logic [5:0]             charge;
  logic [CREDIT_BITS-1:0] credits;

  assign bits_per_re = {pairs_per_re, 1'b0};

  always_comb begin
    issue_count = '0;
    for (int j = 0; j < LANES; j++) begin
      issue_count = issue_count + {2'b0, dp_mask[j]};
    end
  end

  assign issue_llrs = 5'(issue_count * bits_per_re);
  assign phase_sum = {1'b0, phase} + issue_llrs;
  assign phase_round = (phase_sum > 5'd24) ? 6'd36 : (phase_sum > 5'd12) ? 6'd24 : 6'd12;
  assign phase_wrap = 4'((phase_sum >= 5'd24) ? phase_sum - 5'd24 : (phase_sum >= 5'd12) ? phase_sum - 5'd12 : phase_sum);
  assign charge = dp_last ? phase_round - {2'b0, phase} : {1'b0, issue_llrs};
  assign dp_room = credits >= CREDIT_BITS'(LANES * int'(bits_per_re));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (dp_issue) begin
      phase <= dp_last ? 4'd0 : phase_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CAPACITY);
    end else begin
      credits <= credits - (dp_issue ? CREDIT_BITS'(charge) : '0) + ((llr_valid && llr_ready) ? CREDIT_BITS'(12) : '0);
    end
  end

  // Check the credit loop
`ifndef SYNTHESIS
  no_overflow : assert property (@(posedge clk) disable iff (rst || !checks_on) int'(stored) + int'(write_count) - int'(read) <= DEPTH);
  no_group_in_flush : assert property (@(posedge clk) disable iff (rst || !checks_on) !(flush && group_valid));
  issue_with_room : assert property (@(posedge clk) disable iff (rst || !checks_on) !dp_issue || dp_room);
  mask_from_lane0 : assert property (@(posedge clk) disable iff (rst || !checks_on) !dp_issue || (dp_mask[0] && (dp_mask & (dp_mask + 1'b1)) == '0));
`endif

endmodule
