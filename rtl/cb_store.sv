// Code-block store

module cb_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        cb_beat_valid,
  input  logic [63:0] cb_beat_data,
  input  logic [6:0]  cb_beat_index,
  output logic        write_next,
  input  logic        read,
  input  logic [7:0]  nat_addr,
  input  logic [7:0]  int_addr,
  output logic [31:0] nat_rdata,
  output logic [31:0] int_rdata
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

  logic [63:0] beat;
  logic [6:0]  beat_index;
  logic        low_pending;
  logic        high_pending;

  // Hold the beat for its two word writes
  always_ff @(posedge clk) begin
    if (cb_beat_valid) begin
      beat       <= cb_beat_data;
      beat_index <= cb_beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_pending  <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      low_pending  <= cb_beat_valid;
      high_pending <= low_pending;
    end
  end

  // Tell the encoder that the ports are taken in the next cycle
  assign write_next = cb_beat_valid | low_pending;

  // Share both ports between the word writes and the encoder reads
  logic        writing;
  logic        enable;
  logic [7:0]  write_addr;
  logic [31:0] write_word;
  logic [7:0]  nat_port_addr;
  logic [7:0]  int_port_addr;

  assign writing       = low_pending | high_pending;
  assign enable        = writing | read;
  assign write_addr    = {beat_index, high_pending};
  assign write_word    = high_pending ? beat[63:32] : beat[31:0];
  assign nat_port_addr = writing ? write_addr : nat_addr;
  assign int_port_addr = writing ? write_addr : int_addr;

  sram_256x32 cb_nat (
    .clk    (clk),
    .enable (enable),
    .write  (writing),
    .addr   (nat_port_addr),
    .wdata  (write_word),
    .rdata  (nat_rdata)
  );

  sram_256x32 cb_int (
    .clk    (clk),
    .enable (enable),
    .write  (writing),
    .addr   (int_port_addr),
    .wdata  (write_word),
    .rdata  (int_rdata)
  );

  // Check the port sharing
  always_ff @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      assert (!checks_on || !(writing && read))
        else $error("cb_store: read during a code-block write");
      assert (!checks_on || !(cb_beat_valid && low_pending))
        else $error("cb_store: beats closer than two cycles");
`endif
    end
  end

endmodule
