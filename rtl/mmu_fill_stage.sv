// Register stage of the core's L2-to-L1 fill bus.
module mmu_fill_stage (
  input  logic         clk,
  input  logic         reset,            // synchronous, active high
  input  logic         scan_en,
  input  logic         fill_in_valid,
  input  logic [550:0] fill_in_data,
  output logic         fill_out_valid,
  output logic [550:0] fill_out_data
);

  logic data_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_out_valid <= 1'b0;
    end
    else begin
      fill_out_valid <= fill_in_valid;
    end
  end

  // DATA
  // The data flops have no reset and must keep their word through rst_n, so
  // the reset is left out of this gate's enable.
  mmu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fill_in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_out_data <= fill_in_data;
  end

endmodule
