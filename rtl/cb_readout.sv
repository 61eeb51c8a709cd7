// Circular-buffer readout

module cb_readout #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   enc_start,
  input  logic [12:0]            enc_k,
  input  logic [1:0]             enc_rv,
  input  logic [14:0]            enc_ncb,
  input  logic [30:0]            enc_cinit,
  input  logic [11:0]            enc_nre,
  input  logic                   enc_done,
  output logic                   rm_read,
  output logic [7:0]             rm_addr,
  input  logic [127:0]           rm_rdata,
  output logic                   ro_release,
  output logic                   far_valid,
  output logic [2 * LANES - 1:0] far_bits,
  input  logic                   far_pop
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

  localparam int GROUP    = 2 * LANES;
  localparam int CAPACITY = (LANES == 3) ? 36 : 28;
  localparam int SLOTS    = CAPACITY / GROUP;

  // Table 5.1.4-1 is the 5-bit bit reversal
  function automatic logic [4:0] permute(input logic [4:0] column);
    permute = {column[0], column[1], column[2], column[3], column[4]};
  endfunction

  logic readout_start;
  logic walk_active;
  logic region;
  logic [4:0] column;
  logic [5:0] chunk;
  logic [2:0] chunk_low;
  logic [3:0] chunk_count;
  logic chunk_last;
  logic chunk_wrap;
  logic advance;

  // Setup of the next allocation, run during its encode.
  // The geometry registers serve the walk of the running readout too. They
  // are rewritten only after enc_start, which comes no earlier than the
  // final read of the running readout.
  logic [3:0]  setup_step;
  logic        setup_done;
  logic        setup_advance;
  logic [1:0]  setup_rv;
  logic [12:0] setup_bits;
  logic [7:0]  rows;
  logic [4:0]  dummies;
  logic [4:0]  dummies_minus_one;
  logic [2:0]  pad0;
  logic [1:0]  pad1;
  logic [4:0]  last_chunk0;
  logic [5:0]  last_chunk1;
  logic        wrap_region;
  logic [4:0]  wrap_column;
  logic [5:0]  wrap_chunk;
  logic [3:0]  wrap_high;
  logic [15:0] ncb_offset;
  logic [11:0] start_dividend;
  logic [12:0] wrap_dividend;
  logic [12:0] divisor;
  logic [3:0]  start_quotient;
  logic [4:0]  wrap_quotient;
  logic [2:0]  divide_shift;
  logic        wrap_parity;
  logic        ncb_is_kpi;
  logic        ncb_is_kw;
  logic [6:0]  start_index;
  logic        first_region;
  logic [4:0]  first_column;

  logic [12:0] start_difference;
  logic [13:0] wrap_difference;
  logic [7:0]  padded_rows0;
  logic [7:0]  padded_rows1;
  logic [13:0] double_kpi;
  logic [5:0]  start_product;
  logic [7:0]  wrap_row;

  assign start_difference = {1'b0, start_dividend} - divisor;
  assign wrap_difference  = {1'b0, wrap_dividend} - {1'b0, divisor};
  assign padded_rows0     = rows + {5'd0, pad0};
  assign padded_rows1     = rows + {6'd0, pad1};
  assign double_kpi       = {rows, 6'd0};
  assign start_product    = ({2'b00, start_quotient} + 6'd1) * {4'd0, setup_rv};
  assign wrap_row         = wrap_dividend[7:0] + {6'd0, pad1};

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_step <= '0;
      setup_done <= 1'b0;
    end else if (enc_start) begin
      setup_step <= 4'd1;
      setup_done <= 1'b0;
    end else if (setup_step == 4'd12) begin
      setup_step <= '0;
      setup_done <= 1'b1;
    end else if (setup_step != 4'd0) begin
      setup_step <= setup_step + 4'd1;
    end
  end

  // Take R and ND with the descriptor
  always_ff @(posedge clk) begin
    if (enc_start) begin
      setup_rv   <= enc_rv;
      setup_bits <= {enc_nre, 1'b0};
      rows       <= 8'((enc_k + 13'd35) >> 5);
      dummies    <= 5'd28 - enc_k[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (enc_start) begin
      ncb_offset <= {1'b0, enc_ncb};
    end else begin
      case (setup_step)
        // Find the padding rows above row 0 and Ncb less Kpi
        4'd1: begin
          pad0              <= 3'd0 - rows[2:0];
          pad1              <= 2'd0 - rows[1:0];
          dummies_minus_one <= dummies - 5'd1;
          ncb_offset        <= ncb_offset - {3'd0, rows, 5'd0};
          start_dividend    <= 12'((ncb_offset - 16'd1) >> 3);
        end
        // Find the chunks per column and the last position before the wrap
        4'd2: begin
          last_chunk0    <= 5'(padded_rows0 >> 3) - 5'd1;
          last_chunk1    <= 6'(padded_rows1 >> 2) - 6'd1;
          wrap_dividend  <= 13'((ncb_offset - 16'd1) >> 1);
          wrap_parity    <= ~ncb_offset[0];
          ncb_is_kpi     <= (ncb_offset == 16'd0);
          ncb_is_kw      <= (ncb_offset == {2'b00, double_kpi});
          start_quotient <= '0;
          wrap_quotient  <= '0;
          divide_shift   <= 3'd4;
          divisor        <= {1'b0, rows, 4'd0};
        end
        // Divide both by R, one quotient bit a step
        4'd3, 4'd4, 4'd5, 4'd6, 4'd7: begin
          if ((divide_shift != 3'd4) && !start_difference[12]) begin
            start_dividend                    <= start_difference[11:0];
            start_quotient[divide_shift[1:0]] <= 1'b1;
          end
          if (!wrap_difference[13]) begin
            wrap_dividend               <= wrap_difference[12:0];
            wrap_quotient[divide_shift] <= 1'b1;
          end
          divide_shift <= divide_shift - 3'd1;
          divisor      <= divisor >> 1;
        end
        // Find the column of k0 and the chunk that holds position Ncb - 1
        4'd8: begin
          start_index <= {start_product, 1'b0} + 7'd2;
          if (ncb_is_kpi) begin
            wrap_region <= 1'b0;
            wrap_column <= 5'd31;
            wrap_chunk  <= {1'b0, last_chunk0};
            wrap_high   <= 4'd8;
          end else begin
            wrap_region <= 1'b1;
            wrap_column <= wrap_quotient;
            wrap_chunk  <= 6'(wrap_row >> 2);
            wrap_high   <= {1'b0, wrap_row[1:0], wrap_parity} + 4'd1 - {3'd0, ncb_is_kw};
          end
        end
        4'd9: begin
          first_region <= (start_index >= 7'd32);
          first_column <= (start_index >= 7'd32) ? 5'((start_index - 7'd32) >> 1) : start_index[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Step onto the first chunk, and past it when it holds only dummy bits
  assign setup_advance = (setup_step == 4'd11) | ((setup_step == 4'd12) & (chunk_count == 4'd0));

  // Chunk walk.
  // A chunk is one read: up to 8 rows of one column of v0, or up to 4 rows
  // of one column of v1 and v2. The walk holds the chunk to read next with
  // its first useful bit and its bit count already worked out.
  logic       next_region;
  logic [4:0] next_column;
  logic [5:0] next_chunk;
  logic [4:0] next_permuted;
  logic       next_first;
  logic       next_dummy1;
  logic       next_dummy2;
  logic [3:0] next_low;
  logic       next_last;
  logic       next_wrap;
  logic [3:0] next_high;
  logic [3:0] next_count;

  always_comb begin
    if (chunk_wrap) begin
      next_region = 1'b0;
      next_column = 5'd0;
      next_chunk  = 6'd0;
    end else if (chunk_last) begin
      next_region = region ^ (column == 5'd31);
      next_column = column + 5'd1;
      next_chunk  = 6'd0;
    end else begin
      next_region = region;
      next_column = column;
      next_chunk  = chunk + 6'd1;
    end
  end

  assign next_permuted = permute(next_column);
  assign next_first    = (next_chunk == 6'd0);
  assign next_dummy1   = (next_permuted < dummies);
  assign next_dummy2   = (next_permuted < dummies_minus_one);
  assign next_last     = next_region ? (next_chunk == last_chunk1) : (next_chunk == {1'b0, last_chunk0});
  assign next_wrap     = (next_region == wrap_region) & (next_column == wrap_column) & (next_chunk == wrap_chunk);

  always_comb begin
    if (!next_first) begin
      next_low = 4'd0;
    end else if (next_region) begin
      next_low = {1'b0, pad1, 1'b0} + {3'd0, next_dummy1} + {3'd0, next_dummy2};
    end else begin
      next_low = {1'b0, pad0} + {3'd0, next_dummy1};
    end
  end

  // The walk wraps at Ncb, at the latest on the chunk that ends v1 and v2,
  // so only the wrap chunk can end short. Its end was set at setup, with
  // the last v2 bit (y2[0], always a dummy) left out.
  assign next_high = next_wrap ? wrap_high : 4'd8;

  assign next_count = (next_high > next_low) ? (next_high - next_low) : 4'd0;

  // Place the walk one chunk ahead of k0 during setup
  always_ff @(posedge clk) begin
    if (setup_step == 4'd10) begin
      region     <= first_region & (first_column != 5'd0);
      column     <= first_column - 5'd1;
      chunk      <= '0;
      chunk_last <= 1'b1;
      chunk_wrap <= 1'b0;
    end else if (advance) begin
      region      <= next_region;
      column      <= next_column;
      chunk       <= next_chunk;
      chunk_low   <= next_low[2:0];
      chunk_count <= next_count;
      chunk_last  <= next_last;
      chunk_wrap  <= next_wrap;
    end
  end

  // Read issue.
  // A read goes out while the bit buffer has room for a whole chunk, and a
  // chunk without useful bits is stepped over without a read.
  logic [12:0] remaining;
  logic        remaining_small;
  logic [12:0] remaining_next;
  logic [5:0]  committed;
  logic        room;
  logic        nonempty;
  logic        issue;
  logic        final_read;
  logic [3:0]  issue_count;

  assign room        = (committed <= 6'(CAPACITY - 8));
  assign nonempty    = (chunk_count != 4'd0);
  assign issue       = walk_active & nonempty & room;
  assign advance     = (walk_active & (~nonempty | room)) | setup_advance;
  assign final_read  = issue & remaining_small & (remaining[3:0] <= chunk_count);
  assign issue_count = final_read ? remaining[3:0] : chunk_count;

  assign rm_read    = issue;
  assign rm_addr    = {region, chunk, column[0]};
  assign ro_release = final_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (readout_start) begin
      walk_active <= 1'b1;
    end else if (final_read) begin
      walk_active <= 1'b0;
    end
  end

  // Flag the last few bits, so that the final read needs a 4-bit compare
  assign remaining_next = remaining - {9'd0, chunk_count};

  always_ff @(posedge clk) begin
    if (readout_start) begin
      remaining       <= setup_bits;
      remaining_small <= (setup_bits <= 13'd8);
    end else if (issue) begin
      remaining       <= remaining_next;
      remaining_small <= (remaining_next <= 13'd8);
    end
  end

  // Column extraction
  logic [3:0] read_select;
  logic [2:0] read_low;
  logic [3:0] read_count;
  logic [7:0] read_mask;
  logic [7:0] column_bits;
  logic [7:0] byte_bits;
  logic [7:0] byte_mask;
  logic [3:0] byte_count;

  // Keep the column within its half word, P(c) mod 16
  always_ff @(posedge clk) begin
    read_select <= {column[1], column[2], column[3], column[4]};
    read_low    <= chunk_low;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_mask  <= '0;
    end else if (issue) begin
      read_count <= issue_count;
      read_mask  <= 8'((9'd1 << issue_count) - 9'd1);
    end else begin
      read_count <= '0;
      read_mask  <= '0;
    end
  end

  // Bit t of a word is row t of a v0 column, or v1 and v2 of row t / 2
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      column_bits[t] = rm_rdata[16 * t + int'(read_select)];
    end
  end

  always_ff @(posedge clk) begin
    byte_bits <= column_bits >> read_low;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= '0;
      byte_mask  <= '0;
    end else begin
      byte_count <= read_count;
      byte_mask  <= read_mask;
    end
  end

  // Bit buffer
  logic [CAPACITY - 1:0] buffer;
  logic [CAPACITY - 1:0] write_point;
  logic [SLOTS - 1:0]    read_point;
  logic [5:0]            fill;
  logic [CAPACITY - 1:0] insert_enable;
  logic [CAPACITY - 1:0] insert_bits;
  logic [CAPACITY - 1:0] rotate1;
  logic [CAPACITY - 1:0] rotate2;
  logic [CAPACITY - 1:0] rotate4;
  logic [CAPACITY - 1:0] write_next;

  // Place bit k of the byte at the write pointer plus k
  always_comb begin
    for (int i = 0; i < CAPACITY; i++) begin
      insert_enable[i] = 1'b0;
      insert_bits[i]   = 1'b0;
      for (int k = 0; k < 8; k++) begin
        insert_enable[i] = insert_enable[i] | (write_point[(i - k + CAPACITY) % CAPACITY] & byte_mask[k]);
        insert_bits[i]   = insert_bits[i] | (write_point[(i - k + CAPACITY) % CAPACITY] & byte_bits[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAPACITY; i++) begin
      if (insert_enable[i]) begin
        buffer[i] <= insert_bits[i];
      end
    end
  end

  // Rotate the one-hot write pointer by the bits written
  assign rotate1    = byte_count[0] ? {write_point[CAPACITY - 2:0], write_point[CAPACITY - 1]} : write_point;
  assign rotate2    = byte_count[1] ? {rotate1[CAPACITY - 3:0], rotate1[CAPACITY - 1:CAPACITY - 2]} : rotate1;
  assign rotate4    = byte_count[2] ? {rotate2[CAPACITY - 5:0], rotate2[CAPACITY - 1:CAPACITY - 4]} : rotate2;
  assign write_next = byte_count[3] ? {rotate4[CAPACITY - 9:0], rotate4[CAPACITY - 1:CAPACITY - 8]} : rotate4;

  // Group take.
  // Groups leave in order while the output pair has room. The final group
  // of an allocation may be short, and its unused bits are cleared.
  logic               out_running;
  logic [12:0]        bits_left;
  logic               last_group;
  logic [1:0]         out_count;
  logic               load;
  logic [3:0]         take;
  logic [GROUP - 1:0] group_bits;
  logic [GROUP - 1:0] group_mask;
  logic [GROUP - 1:0] gold_bits;
  logic               gold_ready;
  logic [GROUP - 1:0] scrambled;

  assign take = last_group ? bits_left[3:0] : 4'(GROUP);
  assign load = out_running & (out_count != 2'd2) & ({2'b00, take} <= fill);

  always_comb begin
    group_bits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      group_bits = group_bits | ({GROUP{read_point[s]}} & buffer[GROUP * s +: GROUP]);
    end
  end

  assign group_mask = last_group ? GROUP'((1 << bits_left[3:0]) - 1) : '1;
  assign scrambled  = (group_bits ^ gold_bits) & group_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_point <= CAPACITY'(1);
      read_point  <= SLOTS'(1);
      fill        <= '0;
      committed   <= '0;
    end else if (readout_start) begin
      write_point <= CAPACITY'(1);
      read_point  <= SLOTS'(1);
      fill        <= '0;
      committed   <= '0;
    end else begin
      write_point <= write_next;
      if (load) begin
        read_point <= {read_point[SLOTS - 2:0], read_point[SLOTS - 1]};
      end
      fill      <= fill + {2'b00, byte_count} - (load ? {2'b00, take} : 6'd0);
      committed <= committed + (issue ? {2'b00, issue_count} : 6'd0) - (load ? {2'b00, take} : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_running <= 1'b0;
    end else if (readout_start) begin
      out_running <= 1'b1;
    end else if (load & last_group) begin
      out_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      bits_left  <= setup_bits;
      last_group <= (setup_bits <= 13'(GROUP));
    end else if (load) begin
      bits_left  <= bits_left - 13'(GROUP);
      last_group <= (bits_left <= 13'(2 * GROUP));
    end
  end

  // Scrambling sequence
  gold_sequence #(
    .LANES (LANES)
  ) gold (
    .clk     (clk),
    .rst     (rst),
    .prepare (enc_start),
    .cinit   (enc_cinit),
    .start   (readout_start),
    .advance (load),
    .ready   (gold_ready),
    .bits    (gold_bits)
  );

  // Output register pair
  logic               pop;
  logic [GROUP - 1:0] tail_group;

  assign pop       = far_pop & far_valid;
  assign far_valid = (out_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + {1'b0, load} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_count == 2'd2) begin
      if (pop) begin
        far_bits <= tail_group;
      end
    end else if (load & (out_count == 2'd0 || pop)) begin
      far_bits <= scrambled;
    end else if (load) begin
      tail_group <= scrambled;
    end
  end

  // Start a readout once its encode has ended and the previous readout has
  // handed over its last group
  logic encoded;

  assign readout_start = (encoded | enc_done) & setup_done & gold_ready & ~walk_active & ~out_running & (out_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      encoded <= 1'b0;
    end else if (readout_start) begin
      encoded <= 1'b0;
    end else if (enc_done) begin
      encoded <= 1'b1;
    end
  end

  // Check the sequencer's side of the protocol
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      assert (!checks_on || !(far_pop && !far_valid))
        else $error("cb_readout: far_pop without far_valid");
      assert (!checks_on || !(enc_start && walk_active && !final_read))
        else $error("cb_readout: enc_start before the final rm_buffer read");
      assert (!checks_on || fill <= 6'(CAPACITY))
        else $error("cb_readout: bit buffer overflow");
`endif
    end
  end

endmodule
