`timescale 1ns/1ps

module mmu_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  // CLOCKS
  // Both clocks come from the tester in shift mode, in phase.
  logic clk = 0;
  logic axi_clk = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      axi_clk = 1;
      #(PERIOD_NS / 2.0);
      clk = 0;
      axi_clk = 0;
    end
  end

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open, so they float and reach the logic as
  // unknowns: shifting must not depend on them.
  mmu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_clk     (axi_clk),
    .axi_aresetn (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // A random bit per chain each cycle, set on the falling edge. scan_out is
  // sampled just before the next rising edge, and both streams are printed
  // for the checker to align.
  int cycles = 0;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      $fatal(1, "no +cycles=N");
    void'($urandom(1));
    repeat (cycles) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
      #(PERIOD_NS / 2.0 - 0.1);
      seen.push_back(scan_out);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SCAN_IN %0d ", chain);
      foreach (sent[cycle]) $write("%b", sent[cycle][chain]);
      $write("\nSCAN_OUT %0d ", chain);
      foreach (seen[cycle]) $write("%b", seen[cycle][chain]);
      $write("\n");
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
