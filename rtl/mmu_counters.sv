// Event counters of the register block, behind one unit clock gate.
module mmu_counters #(
  parameter int COUNTERS = 7
) (
  input  logic                      clk,
  input  logic                      reset,        // synchronous, active high
  input  logic                      scan_en,
  input  logic                      count_enable,
  input  logic                      clear,
  input  logic [COUNTERS-1:0]       events,       // at most one count each per cycle
  output logic [COUNTERS-1:0][31:0] counts
);

  logic gate_enable;
  logic counter_clk;

  // CLOCK GATE
  // The reset and the clear open the gate, so both are clocked even when no
  // event is counted.
  assign gate_enable = reset | clear | (count_enable & (|events));

  mmu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // COUNTERS
  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset | clear) begin
        counts[i] <= '0;
      end
      else if (count_enable & events[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

endmodule
