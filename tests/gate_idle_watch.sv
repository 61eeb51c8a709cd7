// Clock gate idle watcher
//
// A watcher is bound to every clock gate cell and reports the gated clock
// edges to the testbench's package gate_watch. Only the project's check
// scripts/gate_idle.py (make check-gate-idle) compiles this file, because
// sign-off's bench may not reach inside the design.

module gate_edge_watch (
  input logic GCLK
);

  bit seen = 1'b0;

  // Register with the testbench
  initial gate_watch::gates++;

  // Count edges, and those inside an idle window
  always @(posedge GCLK) begin
    if (!seen) begin
      seen = 1'b1;
      gate_watch::live++;
    end
    if (gate_watch::watching) begin
      if (gate_watch::idle_edges == 0) gate_watch::first_gate = $sformatf("%m");
      gate_watch::idle_edges++;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L gate_edge_watch idle_watch (.GCLK(GCLK));
