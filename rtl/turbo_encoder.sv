// Turbo encoder

module turbo_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cb_beat_valid,
  input  logic [63:0]  cb_beat_data,
  input  logic [6:0]   cb_beat_index,
  input  logic         enc_start,
  input  logic [12:0]  enc_k,
  input  logic [12:0]  enc_g0,
  input  logic [12:0]  enc_step,
  output logic         enc_busy,
  output logic         enc_done,
  input  logic         rm_read,
  input  logic [7:0]   rm_addr,
  output logic [127:0] rm_rdata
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

  logic        write_next;
  logic        reading;
  logic        launch_pending;
  logic        launch;
  logic [12:0] position;
  logic [12:0] last_position;
  logic [12:0] interleaved;
  logic [31:0] nat_rdata;
  logic [31:0] int_rdata;

  // Code-block SRAMs
  cb_store store (
    .clk           (clk),
    .rst           (rst),
    .cb_beat_valid (cb_beat_valid),
    .cb_beat_data  (cb_beat_data),
    .cb_beat_index (cb_beat_index),
    .write_next    (write_next),
    .read          (reading),
    .nat_addr      (position[12:5]),
    .int_addr      (interleaved[12:5]),
    .nat_rdata     (nat_rdata),
    .int_rdata     (int_rdata)
  );

  // Interleaved read address
  qpp_address qpp (
    .clk     (clk),
    .start   (enc_start),
    .advance (reading),
    .k       (enc_k),
    .g0      (enc_g0),
    .step    (enc_step),
    .address (interleaved)
  );

  // Start reading once the final beat has been written
  assign launch = (enc_start | launch_pending) & ~write_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_pending <= 1'b0;
      reading        <= 1'b0;
    end else begin
      launch_pending <= (enc_start | launch_pending) & write_next;
      if (launch) begin
        reading <= 1'b1;
      end else if (position == last_position) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enc_start) begin
      position      <= '0;
      last_position <= enc_k - 13'd1;
    end else if (reading) begin
      position <= position + 13'd1;
    end
  end

  // Track the bit select of each read
  logic       read_valid;
  logic       read_last;
  logic [4:0] nat_select;
  logic [4:0] int_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= reading;
      read_last  <= reading & (position == last_position);
    end
  end

  always_ff @(posedge clk) begin
    nat_select <= position[4:0];
    int_select <= interleaved[4:0];
  end

  // Run both constituent encoders
  logic       systematic;
  logic       systematic_int;
  logic       feedback;
  logic       feedback_int;
  logic       parity;
  logic       parity_int;
  logic [2:0] state;
  logic [2:0] state_int;

  assign systematic     = nat_rdata[nat_select];
  assign systematic_int = int_rdata[int_select];
  assign feedback       = systematic ^ state[1] ^ state[2];
  assign feedback_int   = systematic_int ^ state_int[1] ^ state_int[2];
  assign parity         = feedback ^ state[0] ^ state[2];
  assign parity_int     = feedback_int ^ state_int[0] ^ state_int[2];

  always_ff @(posedge clk) begin
    if (enc_start) begin
      state     <= '0;
      state_int <= '0;
    end else if (read_valid) begin
      state     <= {state[1:0], feedback};
      state_int <= {state_int[1:0], feedback_int};
    end
  end

  // Derive the twelve tail bits from the final states.
  // Tail positions K to K + 3 are emitted one a cycle after the data.
  logic       tail_active;
  logic [1:0] tail_index;
  logic       tail_d0;
  logic       tail_d1;
  logic       tail_d2;

  always_comb begin
    case (tail_index)
      2'd0: begin
        tail_d0 = state[1] ^ state[2];
        tail_d1 = state[0] ^ state[2];
        tail_d2 = state[0] ^ state[1];
      end
      2'd1: begin
        tail_d0 = state[1];
        tail_d1 = state[0];
        tail_d2 = state[0];
      end
      2'd2: begin
        tail_d0 = state_int[1] ^ state_int[2];
        tail_d1 = state_int[0] ^ state_int[2];
        tail_d2 = state_int[0] ^ state_int[1];
      end
      default: begin
        tail_d0 = state_int[1];
        tail_d1 = state_int[0];
        tail_d2 = state_int[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_active <= 1'b0;
      tail_index  <= '0;
    end else if (read_last) begin
      tail_active <= 1'b1;
      tail_index  <= '0;
    end else if (tail_active) begin
      tail_active <= (tail_index != 2'd3);
      tail_index  <= tail_index + 2'd1;
    end
  end

  // Register one position of d0, d1 and d2
  logic bit_valid;
  logic bit_last;
  logic d0;
  logic d1;
  logic d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_valid <= 1'b0;
      bit_last  <= 1'b0;
    end else begin
      bit_valid <= read_valid | tail_active;
      bit_last  <= tail_active & (tail_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      d0 <= systematic;
      d1 <= parity;
      d2 <= parity_int;
    end else begin
      d0 <= tail_d0;
      d1 <= tail_d1;
      d2 <= tail_d2;
    end
  end

  // Place the first bit after the dummy positions and the padding rows
  logic [4:0] dummies;
  logic [2:0] rows_low;
  logic [2:0] pad_rows;

  assign dummies  = 5'd28 - enc_k[4:0];
  assign rows_low = 3'((enc_k[7:0] + 8'd35) >> 5);
  assign pad_rows = 3'd0 - rows_low;

  subblock_writer writer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (enc_start),
    .dummies   (dummies),
    .pad_rows  (pad_rows),
    .bit_valid (bit_valid),
    .bit_last  (bit_last),
    .d0        (d0),
    .d1        (d1),
    .d2        (d2),
    .done      (enc_done),
    .read      (rm_read),
    .read_addr (rm_addr),
    .read_data (rm_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      enc_busy <= 1'b0;
    end else if (enc_start) begin
      enc_busy <= 1'b1;
    end else if (enc_done) begin
      enc_busy <= 1'b0;
    end
  end

  // Check the sequencer's side of the protocol
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      assert (!checks_on || !(enc_start && enc_busy))
        else $error("turbo_encoder: enc_start while busy");
      assert (!checks_on || !(cb_beat_valid && (reading || launch_pending)))
        else $error("turbo_encoder: code-block beat during the encode reads");
`endif
    end
  end

endmodule
