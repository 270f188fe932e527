// Walk unit: miss queue, table walkers, walk port, walk cache and guest-to-host cache.
module mmu_walk_unit
  import mmu_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // MISSES
  output logic [4:0]   miss_free,
  input  logic         miss_valid,
  input  request_t     miss_request,

  // ANSWERS AND REFILLS
  output logic         done_valid,
  input  logic         done_ready,
  output request_t     done_request,
  output translation_t done_result,
  output logic         done_write,
  output logic         splintered_ready,  // a walk ended smaller than its guest leaf

  // INVALIDATIONS
  input  logic         inv_accept,
  input  logic [1:0]   inv_kind,
  input  logic [7:0]   inv_context,
  input  logic [39:0]  inv_vpn,

  // CONFIGURATION
  input  logic [39:0]  ctx_base,
  input  logic [39:0]  host_root,

  // WALK PORT
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [45:0]  walk_req_addr,
  output logic [2:0]   walk_req_id,
  input  logic         walk_rsp_valid,
  output logic         walk_rsp_ready,
  input  logic [511:0] walk_rsp_data,
  input  logic [2:0]   walk_rsp_id,
  input  logic         walk_rsp_error,
  input  logic         sweep_busy,

  // EVENTS
  output logic         ev_walk_done,
  output logic         ev_walk_read,
  output logic         ev_walk_error
);

  // WALKER SIGNALS
  logic [WALKERS-1:0]        start;
  logic [39:0]               start_vpn;
  logic [7:0]                start_context;
  logic [WALKERS-1:0]        busy;
  logic [WALKERS-1:0]        result_ready;
  logic [WALKERS-1:0]        release_result;
  translation_t [WALKERS-1:0] result;
  logic [WALKERS-1:0]        result_splintered;
  logic [WALKERS-1:0][39:0]  vpn;
  logic [WALKERS-1:0][7:0]   walk_context;

  logic [WALKERS-1:0]        read_valid;
  logic [WALKERS-1:0][45:0]  read_address;
  logic [WALKERS-1:0]        read_taken;
  logic [WALKERS-1:0]        read_accepted;
  logic [WALKERS-1:0][1:0]   read_format;
  logic [WALKERS-1:0][3:0]   read_chunk;
  logic [WALKERS-1:0]        read_half;
  logic [WALKERS-1:0][31:0]  hash_vsid;
  logic [WALKERS-1:0][15:0]  hash_pidx;
  logic [WALKERS-1:0][1:0]   hash_size;
  logic [WALKERS-1:0]        hash_secondary;
  logic [WALKERS-1:0]        entry_valid;
  logic [55:0]               entry;
  logic                      entry_error;

  logic [WALKERS-1:0]        walk_probe;
  logic [WALKERS-1:0][1:0]   walk_probe_level;
  logic [WALKERS-1:0]        walk_probe_taken;
  logic [WALKERS-1:0]        walk_result_valid;
  logic                      walk_result_hit;
  logic [39:0]               walk_result_pointer;
  logic [WALKERS-1:0]        walk_write;
  logic [WALKERS-1:0][1:0]   walk_write_level;
  logic [WALKERS-1:0][39:0]  walk_write_pointer;
  logic [WALKERS-1:0]        walk_write_taken;

  logic [WALKERS-1:0]        host_probe;
  logic [WALKERS-1:0][39:0]  guest_page;
  logic [WALKERS-1:0]        host_probe_taken;
  logic [WALKERS-1:0]        host_result_valid;
  logic                      host_result_hit;
  logic [39:0]               host_result_page;
  logic [1:0]                host_result_size;
  logic [2:0]                host_result_rwx;
  logic [WALKERS-1:0]        host_write;
  logic [WALKERS-1:0][39:0]  host_page;
  logic [WALKERS-1:0][1:0]   host_size;
  logic [WALKERS-1:0][2:0]   host_rwx;
  logic [WALKERS-1:0]        host_write_taken;

  // CONFIGURATION CHANGE
  // A new CTX_BASE or HOST_ROOT empties both caches and keeps the walks in
  // flight from writing them, so that later walks use only the new tables.
  logic [39:0] ctx_base_seen;
  logic [39:0] host_root_seen;
  logic        flush;

  always_ff @(posedge clk) begin
    ctx_base_seen  <= ctx_base;
    host_root_seen <= host_root;
  end

  assign flush = !reset && (ctx_base != ctx_base_seen || host_root != host_root_seen);

  assign splintered_ready = (result_ready & result_splintered) != '0;

  // MISS QUEUE
  mmu_miss_queue #(
    .WALKERS (WALKERS)
  ) u_miss_queue (
    .clk            (clk),
    .reset          (reset),
    .miss_free      (miss_free),
    .miss_valid     (miss_valid),
    .miss_request   (miss_request),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_request   (done_request),
    .done_result    (done_result),
    .done_write     (done_write),
    .inv_accept     (inv_accept),
    .walker_busy    (busy),
    .start          (start),
    .start_vpn      (start_vpn),
    .start_context  (start_context),
    .result_ready   (result_ready),
    .walker_result  (result),
    .release_result (release_result),
    .ev_walk_done   (ev_walk_done)
  );

  // WALKERS
  // Each walker runs on a clock gate of its own, open while it walks and
  // during reset.
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    logic gated_clk;

    mmu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (busy[w] || start[w] || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    mmu_walker u_walker (
      .clk                 (gated_clk),
      .reset               (reset),
      .start               (start[w]),
      .start_vpn           (start_vpn),
      .start_context       (start_context),
      .ctx_base            (ctx_base),
      .host_root           (host_root),
      .busy                (busy[w]),
      .result_ready        (result_ready[w]),
      .release_result      (release_result[w]),
      .result              (result[w]),
      .result_splintered   (result_splintered[w]),
      .vpn                 (vpn[w]),
      .walk_context        (walk_context[w]),
      .inv_accept          (inv_accept),
      .flush               (flush),
      .read_valid          (read_valid[w]),
      .read_address        (read_address[w]),
      .read_taken          (read_taken[w]),
      .read_format         (read_format[w]),
      .read_chunk          (read_chunk[w]),
      .read_half           (read_half[w]),
      .hash_vsid           (hash_vsid[w]),
      .hash_pidx           (hash_pidx[w]),
      .hash_size           (hash_size[w]),
      .hash_secondary      (hash_secondary[w]),
      .entry_valid         (entry_valid[w]),
      .entry               (entry),
      .entry_error         (entry_error),
      .walk_probe          (walk_probe[w]),
      .walk_probe_level    (walk_probe_level[w]),
      .walk_probe_taken    (walk_probe_taken[w]),
      .walk_result_valid   (walk_result_valid[w]),
      .walk_result_hit     (walk_result_hit),
      .walk_result_pointer (walk_result_pointer),
      .walk_write          (walk_write[w]),
      .walk_write_level    (walk_write_level[w]),
      .walk_write_pointer  (walk_write_pointer[w]),
      .walk_write_taken    (walk_write_taken[w]),
      .host_probe          (host_probe[w]),
      .guest_page          (guest_page[w]),
      .host_probe_taken    (host_probe_taken[w]),
      .host_result_valid   (host_result_valid[w]),
      .host_result_hit     (host_result_hit),
      .host_result_page    (host_result_page),
      .host_result_size    (host_result_size),
      .host_result_rwx     (host_result_rwx),
      .host_write          (host_write[w]),
      .host_page           (host_page[w]),
      .host_size           (host_size[w]),
      .host_rwx            (host_rwx[w]),
      .host_write_taken    (host_write_taken[w])
    );
  end

  // WALK PORT
  mmu_walk_arbiter #(
    .WALKERS (WALKERS)
  ) u_walk_arbiter (
    .clk            (clk),
    .reset          (reset),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_taken     (read_taken),
    .read_accepted  (read_accepted),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_id    (walk_req_id),
    .ev_walk_read   (ev_walk_read)
  );

  mmu_walk_response #(
    .WALKERS (WALKERS)
  ) u_walk_response (
    .clk            (clk),
    .reset          (reset),
    .sweep_busy     (sweep_busy),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_data  (walk_rsp_data),
    .walk_rsp_id    (walk_rsp_id),
    .walk_rsp_error (walk_rsp_error),
    .read_accepted  (read_accepted),
    .read_format    (read_format),
    .read_chunk     (read_chunk),
    .read_half      (read_half),
    .hash_vsid      (hash_vsid),
    .hash_pidx      (hash_pidx),
    .hash_size      (hash_size),
    .hash_secondary (hash_secondary),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .entry_error    (entry_error),
    .ev_walk_error  (ev_walk_error)
  );

  // WALK CACHE
  logic [WALKERS-1:0][30:0] vpn_upper;
  logic [WALKERS-1:0][8:0]  vpn_lower;

  for (genvar w = 0; w < WALKERS; w++) begin : g_vpn_upper
    assign vpn_upper[w] = vpn[w][39:9];
    assign vpn_lower[w] = vpn[w][8:0];
  end

  logic unused_vpn_lower;
  assign unused_vpn_lower = ^vpn_lower;

  mmu_walk_cache #(
    .WALKERS (WALKERS)
  ) u_walk_cache (
    .clk            (clk),
    .reset          (reset),
    .walker_context (walk_context),
    .walker_upper   (vpn_upper),
    .probe_request  (walk_probe),
    .probe_level    (walk_probe_level),
    .probe_taken    (walk_probe_taken),
    .result_valid   (walk_result_valid),
    .result_hit     (walk_result_hit),
    .result_pointer (walk_result_pointer),
    .write_request  (walk_write),
    .write_level    (walk_write_level),
    .write_pointer  (walk_write_pointer),
    .write_taken    (walk_write_taken),
    .inv_accept     (inv_accept),
    .inv_kind       (inv_kind),
    .inv_context    (inv_context),
    .inv_vpn        (inv_vpn),
    .flush          (flush)
  );

  // GUEST-TO-HOST CACHE
  mmu_host_cache #(
    .WALKERS (WALKERS)
  ) u_host_cache (
    .clk            (clk),
    .reset          (reset),
    .guest_page     (guest_page),
    .probe_request  (host_probe),
    .probe_taken    (host_probe_taken),
    .result_valid   (host_result_valid),
    .result_hit     (host_result_hit),
    .result_page    (host_result_page),
    .result_size    (host_result_size),
    .result_rwx     (host_result_rwx),
    .write_request  (host_write),
    .write_page     (host_page),
    .write_size     (host_size),
    .write_rwx      (host_rwx),
    .write_taken    (host_write_taken),
    .inv_accept     (inv_accept),
    .inv_kind       (inv_kind),
    .flush          (flush)
  );

endmodule
