// Priority way select of one lookup array in c+3.
module mmu_way_select
  import mmu_pkg::*;
#(
  parameter int WAYS     = 4,
  parameter int WAY_BITS = 2
) (
  input  logic                clk,
  input  logic [WAYS-1:0]     way_hit,
  input  page_t [WAYS-1:0]    way_page,
  output logic                hit,
  output logic [WAY_BITS-1:0] way,
  output page_t               page
);

  logic                any_hit;
  logic [WAY_BITS-1:0] first_way;
  page_t               first_page;

  // LOWEST HITTING WAY
  // Two ways hold one page only after two walks of one large page, and both
  // then hold the same translation, so the lower one is taken rather than
  // an OR of both.
  always_comb begin
    first_way  = '0;
    first_page = way_page[0];
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        first_way  = WAY_BITS'(w);
        first_page = way_page[w];
      end
    end
  end

  assign any_hit = |way_hit;

  // C+3 REGISTER
  always_ff @(posedge clk) begin
    hit <= any_hit;
  end

  always_ff @(posedge clk) begin
    if (any_hit) begin
      way  <= first_way;
      page <= first_page;
    end
  end

endmodule
