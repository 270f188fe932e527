// Round-robin choice of one request among several.
module mmu_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [COUNT-1:0] request,
  input  logic             advance,    // the grant of this cycle is used
  output logic [COUNT-1:0] grant       // one-hot, zero without a request
);

  logic [COUNT-1:0] last;
  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] first_masked;
  logic [COUNT-1:0] first_any;

  // PRIORITY AFTER THE LAST GRANT
  assign after_last   = ~((last << 1) - 1'b1);
  assign masked       = request & after_last;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any    = request & (~request + 1'b1);
  assign grant        = (masked != '0) ? first_masked : first_any;

  // POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      last <= COUNT'(1) << (COUNT - 1);
    end
    else if (advance && request != '0) begin
      last <= grant;
    end
  end

endmodule
