// Guest-to-host cache of host translations, 128 entries, direct mapped by guest-real page.
module mmu_host_cache #(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  // WALKERS
  input  logic [WALKERS-1:0][39:0] guest_page,
  input  logic [WALKERS-1:0]       probe_request,
  output logic [WALKERS-1:0]       probe_taken,
  output logic [WALKERS-1:0]       result_valid,     // two cycles after probe_taken
  output logic                     result_hit,
  output logic [39:0]              result_page,
  output logic [1:0]               result_size,
  output logic [2:0]               result_rwx,
  input  logic [WALKERS-1:0]       write_request,
  input  logic [WALKERS-1:0][39:0] write_page,
  input  logic [WALKERS-1:0][1:0]  write_size,
  input  logic [WALKERS-1:0][2:0]  write_rwx,
  output logic [WALKERS-1:0]       write_taken,

  // INVALIDATIONS
  input  logic                     inv_accept,
  input  logic [1:0]               inv_kind,
  input  logic                     flush             // configuration changed
);

  // ENTRY
  // Low word: host-real page in bits 39:0, host page size in 41:40, R, W, X
  // in 44:42. High word: guest-real page bits 39:7 in bits 32:0.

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
  logic [WALKERS-1:0] chosen;
  logic [39:0]        chosen_guest;
  logic [39:0]        chosen_host;
  logic [1:0]         chosen_size;
  logic [2:0]         chosen_rwx;
  logic [127:0]       write_data;

  assign chosen = writing ? write_grant : probe_grant;

  always_comb begin
    chosen_guest = '0;
    chosen_host  = '0;
    chosen_size  = '0;
    chosen_rwx   = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (chosen[w]) begin
        chosen_guest = chosen_guest | guest_page[w];
        chosen_host  = chosen_host | write_page[w];
        chosen_size  = chosen_size | write_size[w];
        chosen_rwx   = chosen_rwx | write_rwx[w];
      end
    end
  end

  assign write_data = {31'd0, chosen_guest[39:7], 19'd0, chosen_rwx, chosen_size, chosen_host};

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
    .addr  (chosen_guest[6:0]),
    .wdata (write_data[63:0]),
    .rdata (read_low)
  );

  mmu_sram_128x64 u_sram_high (
    .clk   (clk),
    .ce    (enable),
    .we    (write_enable),
    .addr  (chosen_guest[6:0]),
    .wdata (write_data[127:64]),
    .rdata (read_high)
  );

  // VALID BITS
  // Address invalidations leave this cache alone: it is indexed by
  // guest-real page, which no invalidation carries.
  logic [127:0] valid;

  always_ff @(posedge clk) begin
    if (reset || flush || (inv_accept && inv_kind != 2'd0)) begin
      valid <= '0;
    end
    else if (write_enable) begin
      valid[chosen_guest[6:0]] <= 1'b1;
    end
  end

  // PROBE RESULT
  // The macros' read data is used only in the cycle after a probe, and the
  // compare is registered before the walkers see it. The valid bit is read
  // in that cycle too, which keeps the 128-way select off the grant path. No
  // write can land between the two cycles, because writes go first, and a
  // clear between them only turns a hit into a miss.
  logic [WALKERS-1:0] probe_owner;
  logic [39:0]        probe_guest;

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
      probe_guest <= chosen_guest;
    end
  end

  logic unused_read_bits;
  assign unused_read_bits = ^{read_low[63:45], read_high[63:33]};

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
      result_hit  <= valid[probe_guest[6:0]] && read_high[32:0] == probe_guest[39:7];
      result_page <= read_low[39:0];
      result_size <= read_low[41:40];
      result_rwx  <= read_low[44:42];
    end
  end

endmodule
