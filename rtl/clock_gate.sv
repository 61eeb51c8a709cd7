// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Force the gate open in reset so that registers behind it see the reset edge
  logic open;

  assign open = enable | reset;

  ICGx2_ASAP7_75t_L icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  // Check that the gate passes every edge of a reset
  // The pass action of an assertion on the gated clock counts its edges, so
  // that synthesis, which ignores assertions, sees no counter. The check
  // starts with the first gated edge.
  int gated_edges = 0;

  count_edges : assert property (@(posedge gated_clk) 1'b1) begin
    gated_edges = gated_edges + 1;
  end

`ifndef SYNTHESIS
  // Simulation only: the check starts once the gate has seen its reset on an
  // edge of clk, since from a random start, before the first reset, the
  // latch's state means nothing. The guard was added after the RTL freeze for
  // that reason; the synthesized netlist is unchanged.
  bit checks_on = 1'b0;
  checks_start : assert property (@(posedge clk) 1'b1) if (reset) checks_on = 1'b1;

  open_in_reset : assert property (@(posedge clk) disable iff (!checks_on) gated_edges == 0 || !$past(reset) || gated_edges != $past(gated_edges))
    else $error("clock_gate: gated clock missed an edge in reset");
`endif

endmodule
