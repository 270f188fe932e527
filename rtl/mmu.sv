// Second-level address translation unit of one server core.
module mmu #(
  parameter int WALKERS = 6
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_aresetn,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // INSTRUCTION L1
  input  logic         l1i_req_valid,
  output logic         l1i_req_ready,
  input  logic [51:0]  l1i_req_ea,
  input  logic [7:0]   l1i_req_context,
  input  logic [2:0]   l1i_req_access,
  input  logic [3:0]   l1i_req_id,
  output logic         l1i_rsp_valid,
  output logic [3:0]   l1i_rsp_id,
  output logic [39:0]  l1i_rsp_rpn,
  output logic [1:0]   l1i_rsp_size,
  output logic [7:0]   l1i_rsp_attr,
  output logic         l1i_rsp_fault,
  output logic [2:0]   l1i_rsp_fault_code,
  output logic         l1i_rsp_use_once,

  // DATA L1
  input  logic         l1d_req_valid,
  output logic         l1d_req_ready,
  input  logic [51:0]  l1d_req_ea,
  input  logic [7:0]   l1d_req_context,
  input  logic [2:0]   l1d_req_access,
  input  logic [3:0]   l1d_req_id,
  output logic         l1d_rsp_valid,
  output logic [3:0]   l1d_rsp_id,
  output logic [39:0]  l1d_rsp_rpn,
  output logic [1:0]   l1d_rsp_size,
  output logic [7:0]   l1d_rsp_attr,
  output logic         l1d_rsp_fault,
  output logic [2:0]   l1d_rsp_fault_code,
  output logic         l1d_rsp_use_once,

  // WALK READS TO THE L2
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [45:0]  walk_req_addr,
  output logic [2:0]   walk_req_id,
  input  logic         walk_rsp_valid,
  output logic         walk_rsp_ready,
  input  logic [511:0] walk_rsp_data,
  input  logic [2:0]   walk_rsp_id,
  input  logic         walk_rsp_error,

  // FILL BUS
  input  logic         fill_in_valid,
  input  logic [550:0] fill_in_data,
  output logic         fill_out_valid,
  output logic [550:0] fill_out_data,

  // INVALIDATIONS
  input  logic         inv_valid,
  input  logic [1:0]   inv_kind,
  input  logic [7:0]   inv_context,
  input  logic [51:12] inv_ea,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  import mmu_pkg::*;

  // RESETS
  // Each unit takes its reset from a register of its own after the
  // synchronizer, to keep the fan-out of each reset net local.
  logic core_reset_n;
  logic axi_reset_n;
  logic pipe_reset;
  logic giga_reset;
  logic walk_reset;
  logic config_reset;
  logic fill_reset;
  logic axi_reset;

  mmu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (core_reset_n)
  );

  mmu_reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .reset_n_async (axi_aresetn),
    .reset_n       (axi_reset_n)
  );

  always_ff @(posedge clk) begin
    pipe_reset   <= !core_reset_n;
    giga_reset   <= !core_reset_n;
    walk_reset   <= !core_reset_n;
    config_reset <= !core_reset_n;
    fill_reset   <= !core_reset_n;
  end

  // The AXI4-Lite domain is a few flops beside its synchronizer, so it takes
  // the synchronizer's output directly and its readies close without delay.
  assign axi_reset = !axi_reset_n;

  // SCAN
  // The chains are stitched in the layout.
  logic unused_scan_in;
  logic unused_page_offset;

  assign unused_scan_in     = ^scan_in;
  assign unused_page_offset = ^{l1i_req_ea[11:0], l1d_req_ea[11:0]};
  assign scan_out       = '0;

  // INTERNAL SIGNALS
  slot_grant_t  grant;
  slot_grant_t  grant_next;
  slot_t        sequencer_slot;
  logic         replay_waiting;
  logic [3:0]   lookups_in_flight;
  logic         probe_request;
  logic         clear_all_request;
  logic         clear_due;
  logic         sweep_busy;

  logic         splintered_ready;
  logic         inv_accept;
  logic [1:0]   inv_accept_kind;
  logic [7:0]   inv_accept_context;
  logic [39:0]  inv_accept_vpn;
  logic         inv_pop;
  logic         inv_head_valid;
  logic [1:0]   inv_head_kind;
  logic [7:0]   inv_head_context;
  logic [39:0]  inv_head_vpn;
  logic         inv_restart;
  logic         inv_busy;

  logic [4:0]   miss_free;
  logic         miss_valid;
  request_t     miss_request;
  logic         done_valid;
  logic         done_ready;
  request_t     done_request;
  translation_t done_result;
  logic         done_write;

  logic [39:0]  ctx_base;
  logic [39:0]  host_root;

  logic         ev_lookup;
  logic         ev_hit;
  logic         ev_miss;
  logic         ev_fault;
  logic         ev_inv;
  logic         ev_inv_overflow;
  logic         ev_walk_done;
  logic         ev_walk_read;
  logic         ev_walk_error;

  // SLOT ARBITER
  mmu_slot_arbiter u_arbiter (
    .clk                  (clk),
    .reset                (pipe_reset),
    .l1i_req_valid        (l1i_req_valid),
    .l1d_req_valid        (l1d_req_valid),
    .l1i_req_ready        (l1i_req_ready),
    .l1d_req_ready        (l1d_req_ready),
    .clear_due            (clear_due),
    .replay_waiting       (replay_waiting),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .probe_request        (probe_request),
    .clear_all_request    (clear_all_request),
    .inv_valid            (inv_valid),
    .invalidation_waiting (inv_busy),
    .sweep_busy           (sweep_busy),
    .miss_free            (miss_free),
    .lookups_in_flight    (lookups_in_flight),
    .grant                (grant),
    .grant_next           (grant_next)
  );

  // INVALIDATIONS
  mmu_inv_queue u_inv_queue (
    .clk              (clk),
    .reset            (pipe_reset),
    .sweep_busy       (sweep_busy),
    .splintered_ready (splintered_ready),
    .inv_valid        (inv_valid),
    .inv_kind         (inv_kind),
    .inv_context      (inv_context),
    .inv_vpn          (inv_ea),
    .accepted         (inv_accept),
    .accepted_kind    (inv_accept_kind),
    .accepted_context (inv_accept_context),
    .accepted_vpn     (inv_accept_vpn),
    .pop              (inv_pop),
    .head_valid       (inv_head_valid),
    .head_kind        (inv_head_kind),
    .head_context     (inv_head_context),
    .head_vpn         (inv_head_vpn),
    .restart          (inv_restart),
    .busy             (inv_busy),
    .ev_inv           (ev_inv),
    .ev_inv_overflow  (ev_inv_overflow)
  );

  mmu_inv_sequencer u_sequencer (
    .clk               (clk),
    .reset             (pipe_reset),
    .head_valid        (inv_head_valid),
    .head_kind         (inv_head_kind),
    .head_context      (inv_head_context),
    .head_vpn          (inv_head_vpn),
    .restart           (inv_restart),
    .pop               (inv_pop),
    .grant             (grant),
    .grant_next        (grant_next),
    .probe_request     (probe_request),
    .clear_all_request (clear_all_request),
    .clear_due         (clear_due),
    .slot              (sequencer_slot),
    .sweep_busy        (sweep_busy)
  );

  // LOOKUP PIPELINE
  mmu_lookup_pipe u_lookup (
    .clk                (clk),
    .reset              (pipe_reset),
    .giga_reset         (giga_reset),
    .scan_en            (scan_en),
    .grant              (grant),
    .grant_next         (grant_next),
    .sequencer_slot     (sequencer_slot),
    .replay_waiting     (replay_waiting),
    .lookups_in_flight  (lookups_in_flight),
    .l1i_req_valid      (l1i_req_valid),
    .l1i_req_vpn        (l1i_req_ea[51:12]),
    .l1i_req_context    (l1i_req_context),
    .l1i_req_access     (l1i_req_access),
    .l1i_req_id         (l1i_req_id),
    .l1i_rsp_valid      (l1i_rsp_valid),
    .l1i_rsp_id         (l1i_rsp_id),
    .l1i_rsp_rpn        (l1i_rsp_rpn),
    .l1i_rsp_size       (l1i_rsp_size),
    .l1i_rsp_attr       (l1i_rsp_attr),
    .l1i_rsp_fault      (l1i_rsp_fault),
    .l1i_rsp_fault_code (l1i_rsp_fault_code),
    .l1i_rsp_use_once   (l1i_rsp_use_once),
    .l1d_req_valid      (l1d_req_valid),
    .l1d_req_vpn        (l1d_req_ea[51:12]),
    .l1d_req_context    (l1d_req_context),
    .l1d_req_access     (l1d_req_access),
    .l1d_req_id         (l1d_req_id),
    .l1d_rsp_valid      (l1d_rsp_valid),
    .l1d_rsp_id         (l1d_rsp_id),
    .l1d_rsp_rpn        (l1d_rsp_rpn),
    .l1d_rsp_size       (l1d_rsp_size),
    .l1d_rsp_attr       (l1d_rsp_attr),
    .l1d_rsp_fault      (l1d_rsp_fault),
    .l1d_rsp_fault_code (l1d_rsp_fault_code),
    .l1d_rsp_use_once   (l1d_rsp_use_once),
    .inv_valid          (inv_valid),
    .done_valid         (done_valid),
    .done_request       (done_request),
    .done_result        (done_result),
    .done_write         (done_write),
    .miss_valid         (miss_valid),
    .miss_request       (miss_request),
    .ev_lookup          (ev_lookup),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss),
    .ev_fault           (ev_fault)
  );

  // WALK UNIT
  mmu_walk_unit #(
    .WALKERS (WALKERS)
  ) u_walk_unit (
    .clk            (clk),
    .reset          (walk_reset),
    .scan_en        (scan_en),
    .miss_free      (miss_free),
    .miss_valid     (miss_valid),
    .miss_request   (miss_request),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_request   (done_request),
    .done_result    (done_result),
    .done_write     (done_write),
    .splintered_ready (splintered_ready),
    .inv_accept     (inv_accept),
    .inv_kind       (inv_accept_kind),
    .inv_context    (inv_accept_context),
    .inv_vpn        (inv_accept_vpn),
    .ctx_base       (ctx_base),
    .host_root      (host_root),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_id    (walk_req_id),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_data  (walk_rsp_data),
    .walk_rsp_id    (walk_rsp_id),
    .walk_rsp_error (walk_rsp_error),
    .sweep_busy     (sweep_busy),
    .ev_walk_done   (ev_walk_done),
    .ev_walk_read   (ev_walk_read),
    .ev_walk_error  (ev_walk_error)
  );

  // CONFIGURATION AND COUNTERS
  mmu_config #(
    .WALKERS (WALKERS)
  ) u_config (
    .clk             (clk),
    .reset           (config_reset),
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .axi_reset_pin_n (axi_aresetn),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .ev_lookup       (ev_lookup),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_walk_done    (ev_walk_done),
    .ev_fault        (ev_fault),
    .ev_inv          (ev_inv),
    .ev_walk_read    (ev_walk_read),
    .ev_inv_overflow (ev_inv_overflow),
    .ev_walk_error   (ev_walk_error),
    .sweep_busy      (sweep_busy),
    .ctx_base        (ctx_base),
    .host_root       (host_root)
  );

  // FILL BUS
  mmu_fill_stage u_fill_stage (
    .clk            (clk),
    .reset          (fill_reset),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

endmodule
