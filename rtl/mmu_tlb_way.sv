// One way of a lookup array: its SRAM and the tag compare on its read data.
module mmu_tlb_way
  import mmu_pkg::*;
#(
  parameter int TAG_BITS = 32
) (
  input  logic                clk,

  // C+1 ACCESS
  input  logic                ce,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [127:0]        wdata,

  // C+2 COMPARE
  input  logic                compare,       // the access of the last cycle was a read
  input  logic [TAG_BITS-1:0] tag,
  input  logic [7:0]          ctx,
  input  logic                context_only,
  output logic                hit,
  output page_t               page
);

  logic [127:0] rdata;
  way_entry_t   entry;
  logic         match;

  mmu_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // COMPARE
  assign entry = rdata;
  assign match = entry.valid && entry.ctx == ctx && (context_only || entry.tag[TAG_BITS-1:0] == tag);

  // The read data is unknown after a cycle without a read, so the hit is
  // qualified before it is registered.
  always_ff @(posedge clk) begin
    hit <= compare && match;
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      page.rpn     <= entry.rpn;
      page.attr    <= entry.attr;
      page.read    <= entry.read;
      page.write   <= entry.write;
      page.execute <= entry.execute;
      page.user    <= entry.user;
      page.splintered <= entry.splintered;
    end
  end

endmodule
