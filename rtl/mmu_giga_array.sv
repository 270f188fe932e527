// Fully associative array of sixteen 1 GB translations in flops.
module mmu_giga_array
  import mmu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // C+1 WRITES
  output logic [3:0]  victim,           // for a walk answer in c
  input  logic        refill,
  input  logic [3:0]  refill_entry,
  input  logic [7:0]  refill_context,
  input  logic [21:0] refill_tag,       // ea[51:30]
  input  page_t       refill_page,
  input  logic        clear,            // entries that the probe two slots back matched
  input  logic        clear_all,

  // C+2 COMPARE AND SELECT
  input  logic        compare,
  input  logic [21:0] tag,
  input  logic [7:0]  ctx,
  input  logic        context_only,
  output logic        hit,
  output logic [3:0]  hit_entry,
  output page_t       page,

  // C+4 REPLACEMENT
  input  logic        touch,
  input  logic [3:0]  touch_entry
);

  logic        array_clk;
  logic        write_enable;

  logic [15:0] valid;
  logic [7:0]  entry_context [16];
  logic [21:0] entry_tag     [16];
  logic [21:0] entry_rpn     [16];   // rpn[39:18], the rest is zero for 1 GB
  logic [7:0]  entry_attr    [16];
  logic [3:0]  entry_access  [16];   // user, execute, write, read

  logic [15:0] match;
  logic [15:0] match_q;

  // CLOCK GATE
  assign write_enable = reset || refill || clear || clear_all;

  mmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // REPLACEMENT
  mmu_plru #(
    .SETS     (1),
    .SET_BITS (1),
    .WAYS     (16),
    .WAY_BITS (4)
  ) u_plru (
    .clk          (clk),
    .clear_valid  (clear_all),
    .clear_set    (1'b0),
    .victim_set   (1'b0),
    .victim       (victim),
    .refill_valid (refill),
    .refill_set   (1'b0),
    .refill_way   (refill_entry),
    .hit_valid    (touch),
    .hit_set      (1'b0),
    .hit_way      (touch_entry)
  );

  // ENTRIES
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic refill_here;

    assign refill_here = refill && refill_entry == 4'(e);

    always_ff @(posedge array_clk) begin
      if (reset || clear_all) begin
        valid[e] <= 1'b0;
      end
      else if (refill_here) begin
        valid[e] <= 1'b1;
      end
      else if (clear && match_q[e]) begin
        valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge array_clk) begin
      if (refill_here) begin
        entry_context[e] <= refill_context;
        entry_tag[e]     <= refill_tag;
        entry_rpn[e]     <= refill_page.rpn[39:18];
        entry_attr[e]    <= refill_page.attr;
        entry_access[e]  <= {refill_page.user, refill_page.execute, refill_page.write, refill_page.read};
      end
    end

    assign match[e] = valid[e] && entry_context[e] == ctx && (context_only || entry_tag[e] == tag);
  end

  // C+2 REGISTERS
  // The selected entry is registered here because a refill at the end of
  // this cycle may replace it.
  logic [3:0] first_entry;

  always_comb begin
    first_entry = '0;
    for (int e = 15; e >= 0; e--) begin
      if (match[e]) begin
        first_entry = 4'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    match_q <= compare ? match : '0;
    hit     <= compare && |match;
  end

  always_ff @(posedge clk) begin
    if (compare && |match) begin
      hit_entry    <= first_entry;
      page.rpn     <= {entry_rpn[first_entry], 18'd0};
      page.attr    <= entry_attr[first_entry];
      page.user    <= entry_access[first_entry][3];
      page.execute <= entry_access[first_entry][2];
      page.write   <= entry_access[first_entry][1];
      page.read    <= entry_access[first_entry][0];
      page.splintered <= 1'b0;  // no leaf is larger than 1 GB
    end
  end

endmodule
