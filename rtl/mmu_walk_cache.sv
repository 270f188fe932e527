// Walk cache of upper-level table pointers, 128 entries, direct mapped.
module mmu_walk_cache #(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  // WALKERS
  input  logic [WALKERS-1:0][7:0]  walker_context,
  input  logic [WALKERS-1:0][30:0] walker_upper,     // vpn[39:9]
  input  logic [WALKERS-1:0]       probe_request,
  input  logic [WALKERS-1:0][1:0]  probe_level,      // level of the table pointed at
  output logic [WALKERS-1:0]       probe_taken,
  output logic [WALKERS-1:0]       result_valid,     // two cycles after probe_taken
  output logic                     result_hit,
  output logic [39:0]              result_pointer,
  input  logic [WALKERS-1:0]       write_request,
  input  logic [WALKERS-1:0][1:0]  write_level,
  input  logic [WALKERS-1:0][39:0] write_pointer,
  output logic [WALKERS-1:0]       write_taken,

  // INVALIDATIONS
  input  logic                     inv_accept,
  input  logic [1:0]               inv_kind,
  input  logic [7:0]               inv_context,
  input  logic [39:0]              inv_vpn,
  input  logic                     flush             // configuration changed
);

  // ENTRY
  // Low word: pointer in bits 39:0, context in 47:40, level in 49:48.
  // High word: vpn[39:9] of the key in bits 30:0, bits below the level zero.
  // The set index is the low seven key bits of the level XOR context[6:0]
  // XOR a constant per level (0x00, 0x2B, 0x56 for levels 3, 2, 1), which
  // keeps the three pointers of one address apart.
  function automatic logic [30:0] key_prefix(logic [30:0] upper, logic [1:0] level);
    case (level)
      2'd3:    key_prefix = {upper[30:18], 18'd0};
      2'd2:    key_prefix = {upper[30:9], 9'd0};
      default: key_prefix = upper;
    endcase
  endfunction

  function automatic logic [6:0] set_index(logic [6:0] context_low, logic [6:0] low3, logic [6:0] low2,
                                           logic [6:0] low1, logic [1:0] level);
    case (level)
      2'd3:    set_index = low3 ^ context_low ^ 7'h00;
      2'd2:    set_index = low2 ^ context_low ^ 7'h2B;
      default: set_index = low1 ^ context_low ^ 7'h56;
    endcase
  endfunction

  // PORT CHOICE
  // Writes go first, one walker per cycle. A write in the cycle of an
  // invalidation or flush is dropped, because its walk is then stale.
  logic [WALKERS-1:0] write_grant;
  logic [WALKERS-1:0] probe_grant;
  logic               writing;
  logic               probing;
  logic               write_blocked;

  mmu_round_robin #(
    .COUNT (WALKERS)
  ) u_write_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (write_request),
    .advance (1'b1),
    .grant   (write_grant)
  );

  mmu_round_robin #(
    .COUNT (WALKERS)
  ) u_probe_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (probe_request),
    .advance (!writing),
    .grant   (probe_grant)
  );

  assign writing       = write_request != '0;
  assign probing       = !writing && probe_request != '0;
  assign write_blocked = inv_accept || flush;
  assign write_taken   = write_grant;
  assign probe_taken   = writing ? '0 : probe_grant;

  // ADDRESS AND DATA
  logic [7:0]   chosen_context;
  logic [30:0]  chosen_upper;     // vpn[39:9]
  logic [1:0]   chosen_level;
  logic [39:0]  chosen_pointer;
  logic [6:0]   address;
  logic [127:0] write_data;
  logic [WALKERS-1:0] chosen;

  assign chosen = writing ? write_grant : probe_grant;

  always_comb begin
    chosen_context = '0;
    chosen_upper   = '0;
    chosen_level   = '0;
    chosen_pointer = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (chosen[w]) begin
        chosen_context = chosen_context | walker_context[w];
        chosen_upper   = chosen_upper | walker_upper[w];
        chosen_level   = chosen_level | (writing ? write_level[w] : probe_level[w]);
        chosen_pointer = chosen_pointer | write_pointer[w];
      end
    end
  end

  assign address    = set_index(chosen_context[6:0], chosen_upper[24:18], chosen_upper[15:9], chosen_upper[6:0], chosen_level);
  assign write_data = {33'd0, key_prefix(chosen_upper, chosen_level), 14'd0, chosen_level, chosen_context, chosen_pointer};

  // MACROS
  logic        enable;
  logic        write_enable;
  logic [63:0] read_low;
  logic [63:0] read_high;

  assign write_enable = writing && !write_blocked;
  assign enable       = write_enable || probing;

  mmu_sram_128x64 u_sram_low (
    .clk   (clk),
    .ce    (enable),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data[63:0]),
    .rdata (read_low)
  );

  mmu_sram_128x64 u_sram_high (
    .clk   (clk),
    .ce    (enable),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data[127:64]),
    .rdata (read_high)
  );

  // VALID BITS
  logic [127:0] valid;
  logic [6:0]   inv_index3;
  logic [6:0]   inv_index2;
  logic [6:0]   inv_index1;
  logic         clear_all;
  logic         clear_address;

  assign inv_index3    = set_index(inv_context[6:0], inv_vpn[33:27], inv_vpn[24:18], inv_vpn[15:9], 2'd3);
  assign inv_index2    = set_index(inv_context[6:0], inv_vpn[33:27], inv_vpn[24:18], inv_vpn[15:9], 2'd2);
  assign inv_index1    = set_index(inv_context[6:0], inv_vpn[33:27], inv_vpn[24:18], inv_vpn[15:9], 2'd1);
  assign clear_all     = flush || (inv_accept && inv_kind != 2'd0);
  assign clear_address = inv_accept && inv_kind == 2'd0;

  always_ff @(posedge clk) begin
    if (reset || clear_all) begin
      valid <= '0;
    end
    else begin
      if (clear_address) begin
        valid[inv_index3] <= 1'b0;
        valid[inv_index2] <= 1'b0;
        valid[inv_index1] <= 1'b0;
      end
      if (write_enable) begin
        valid[address] <= 1'b1;
      end
    end
  end

  // PROBE RESULT
  // The macros' read data is used only in the cycle after a probe, and the
  // compare is registered before the walkers see it. The valid bit is read
  // in that cycle too, which keeps the 128-way select off the grant path. No
  // write can land between the two cycles, because writes go first, and a
  // clear between them only turns a hit into a miss.
  logic [WALKERS-1:0] probe_owner;
  logic [6:0]         probe_address;
  logic [7:0]         probe_context;
  logic [1:0]         probe_level_held;
  logic [30:0]        probe_prefix;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_owner <= '0;
    end
    else begin
      probe_owner <= probe_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (probing) begin
      probe_address    <= address;
      probe_context    <= chosen_context;
      probe_level_held <= chosen_level;
      probe_prefix     <= key_prefix(chosen_upper, chosen_level);
    end
  end

  logic unused_read_bits;
  assign unused_read_bits = ^{read_low[63:50], read_high[63:31], inv_vpn[39:34], inv_vpn[26:25], inv_vpn[17:16], inv_vpn[8:0], inv_context[7]};

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
    end
    else begin
      result_valid <= probe_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_owner != '0) begin
      result_hit     <= valid[probe_address]
                     && read_low[47:40] == probe_context
                     && read_low[49:48] == probe_level_held
                     && read_high[30:0] == probe_prefix;
      result_pointer <= read_low[39:0];
    end
  end

endmodule
