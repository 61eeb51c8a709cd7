// Sub-block writer

module subblock_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [4:0]   dummies,
  input  logic [2:0]   pad_rows,
  input  logic         bit_valid,
  input  logic         bit_last,
  input  logic         d0,
  input  logic         d1,
  input  logic         d2,
  output logic         done,
  input  logic         read,
  input  logic [7:0]   read_addr,
  output logic [127:0] read_data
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

  // Follow the matrix position of the incoming bits.
  // The row phase counts the padding rows above row 0, so that the last
  // row of the matrix always closes a word.
  logic [4:0] column;
  logic [2:0] row_phase;
  logic [4:0] group0;
  logic [5:0] group12;

  always_ff @(posedge clk) begin
    if (start) begin
      column    <= dummies;
      row_phase <= pad_rows;
      group0    <= '0;
      group12   <= '0;
    end else if (bit_valid) begin
      column <= column + 5'd1;
      if (column == 5'd31) begin
        row_phase <= row_phase + 3'd1;
        if (row_phase == 3'd7) begin
          group0 <= group0 + 5'd1;
        end
        if (row_phase[1:0] == 2'd3) begin
          group12 <= group12 + 6'd1;
        end
      end
    end
  end

  // Shift each bit into the assembly register of its half row.
  // A word is complete when its last bit reaches the top, so positions that
  // never arrive (dummy bits, padding rows) are left in its unused low bits.
  // d2 lands one column to the left, so y2s lags the other two streams by
  // one bit, and one more shift after the last bit aligns its final word.
  logic extra_shift;
  logic shift_low01;
  logic shift_high01;
  logic shift_low2;
  logic shift_high2;

  always_ff @(posedge clk) begin
    if (rst) begin
      extra_shift <= 1'b0;
    end else begin
      extra_shift <= bit_valid & bit_last;
    end
  end

  assign shift_low01  = bit_valid & ~column[4];
  assign shift_high01 = bit_valid & column[4];
  assign shift_low2   = bit_valid & (column != 5'd0) & (column <= 5'd16);
  assign shift_high2  = (bit_valid & ((column >= 5'd17) | (column == 5'd0))) | extra_shift;

  logic clk_low01;
  logic clk_high01;
  logic clk_low2;
  logic clk_high2;

  clock_gate gate_low01 (
    .clk         (clk),
    .enable      (shift_low01),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_low01)
  );

  // Check that the low y0 and y1 columns shift only with an encoded bit for them
`ifndef SYNTHESIS
  clk_low01_idle : assert property (@(posedge clk_low01) disable iff (rst || !checks_on) scan_en || shift_low01)
    else $error("subblock_writer: clk_low01 ran with no bit for its columns");
`endif

  clock_gate gate_high01 (
    .clk         (clk),
    .enable      (shift_high01),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_high01)
  );

  // Check that the high y0 and y1 columns shift only with an encoded bit for them
`ifndef SYNTHESIS
  clk_high01_idle : assert property (@(posedge clk_high01) disable iff (rst || !checks_on) scan_en || shift_high01)
    else $error("subblock_writer: clk_high01 ran with no bit for its columns");
`endif

  clock_gate gate_low2 (
    .clk         (clk),
    .enable      (shift_low2),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_low2)
  );

  // Check that the low y2 columns shift only with an encoded bit for them
`ifndef SYNTHESIS
  clk_low2_idle : assert property (@(posedge clk_low2) disable iff (rst || !checks_on) scan_en || shift_low2)
    else $error("subblock_writer: clk_low2 ran with no bit for its columns");
`endif

  clock_gate gate_high2 (
    .clk         (clk),
    .enable      (shift_high2),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (clk_high2)
  );

  // Check that the high y2 columns shift only with an encoded bit for them or the shift after the last bit
`ifndef SYNTHESIS
  clk_high2_idle : assert property (@(posedge clk_high2) disable iff (rst || !checks_on) scan_en || shift_high2)
    else $error("subblock_writer: clk_high2 ran with no shift due in its columns");
`endif

  logic [127:0] y0_low;
  logic [127:0] y0_high;
  logic [63:0]  y1_low;
  logic [63:0]  y1_high;
  logic [63:0]  y2_low;
  logic [63:0]  y2_high;

  always_ff @(posedge clk_low01) begin
    y0_low <= {d0, y0_low[127:1]};
    y1_low <= {d1, y1_low[63:1]};
  end

  always_ff @(posedge clk_high01) begin
    y0_high <= {d0, y0_high[127:1]};
    y1_high <= {d1, y1_high[63:1]};
  end

  always_ff @(posedge clk_low2) begin
    y2_low <= {d2, y2_low[63:1]};
  end

  always_ff @(posedge clk_high2) begin
    y2_high <= {d2, y2_high[63:1]};
  end

  // Interleave the rows of y1 and y2s
  logic [127:0] y12_low;
  logic [127:0] y12_high;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      y12_low[32 * row +: 16]       = y1_low[16 * row +: 16];
      y12_low[32 * row + 16 +: 16]  = y2_low[16 * row +: 16];
      y12_high[32 * row +: 16]      = y1_high[16 * row +: 16];
      y12_high[32 * row + 16 +: 16] = y2_high[16 * row +: 16];
    end
  end

  // Schedule each word write in the cycle after its last shift
  logic       y0_write;
  logic       due_half;
  logic [7:0] y0_addr;
  logic       y12_due;
  logic [7:0] y12_due_addr;
  logic       y12_due_last;
  logic       y12_write;
  logic       y12_half;
  logic [7:0] y12_addr;
  logic       y12_last;
  logic       half_row_end;

  assign half_row_end = bit_valid & (column[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      y0_write  <= 1'b0;
      y12_due   <= 1'b0;
      y12_write <= 1'b0;
      y12_last  <= 1'b0;
    end else begin
      y0_write  <= half_row_end & (row_phase == 3'd7);
      y12_due   <= half_row_end & (row_phase[1:0] == 2'd3);
      y12_write <= y12_due;
      y12_last  <= y12_due & y12_due_last;
    end
  end

  always_ff @(posedge clk) begin
    due_half     <= column[4];
    y0_addr      <= {2'b00, group0, column[4]};
    y12_due_addr <= {1'b1, group12, column[4]};
    y12_due_last <= bit_last;
    y12_half     <= due_half;
    y12_addr     <= y12_due_addr;
  end

  assign done = y12_write & y12_last;

  // Share the port with the readout
  logic         writing;
  logic         enable;
  logic [7:0]   port_addr;
  logic [127:0] write_word;

  assign writing    = y0_write | y12_write;
  assign enable     = writing | read;
  assign port_addr  = y0_write ? y0_addr : (y12_write ? y12_addr : read_addr);
  assign write_word = y0_write ? (due_half ? y0_high : y0_low) : (y12_half ? y12_high : y12_low);

  sram_256x128 rm_buffer (
    .clk    (clk),
    .enable (enable),
    .write  (writing),
    .addr   (port_addr),
    .wdata  (write_word),
    .rdata  (read_data)
  );

  // Check the port sharing
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      assert (!checks_on || !(writing && read))
        else $error("subblock_writer: readout read during a write");
      assert (!checks_on || !(y0_write && y12_write))
        else $error("subblock_writer: two writes in one cycle");
`endif
    end
  end

endmodule
