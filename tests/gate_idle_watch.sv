// Clock gate idle watcher
//
// A watcher is bound to every clock gate cell and reports the gated clock
// edges to the testbench's package gate_watch. Only the project's scripts
// scripts/gate_idle.py (make check-gate-idle) and scripts/gate_open.py
// (make gate-open) compile this file, because sign-off's bench may not reach
// inside the design.

module gate_edge_watch (
  input logic CLK,
  input logic GCLK
);

  bit     seen = 1'b0;
  longint clock_edges = 0;
  longint gated_edges = 0;

  // Register with the testbench
  initial gate_watch::gates++;

  // Count edges, and those inside an idle window
  always @(posedge GCLK) begin
    gated_edges++;
    if (!seen) begin
      seen = 1'b1;
      gate_watch::live++;
    end
    if (gate_watch::watching) begin
      if (gate_watch::idle_edges == 0) gate_watch::first_gate = $sformatf("%m");
      gate_watch::idle_edges++;
    end
  end

  // Count the edges at the gate's clock input
  always @(posedge CLK) clock_edges++;

  // Print both counts after the run, only when asked, so that the bench's
  // last line stays its verdict for the idle check
  final begin
    if ($test$plusargs("gate_open")) $display("gate_open %m %0d %0d", clock_edges, gated_edges);
  end

endmodule

bind ICGx2_ASAP7_75t_L gate_edge_watch idle_watch (.CLK(CLK), .GCLK(GCLK));
