// One walker on its clock gate, with the page fields of a faulted result cleared.
module walker_result_view
  import mmu_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset,
  input  logic                start,
  input  logic [39:0]         start_vpn,
  input  logic [7:0]          start_context,
  input  logic [39:0]         ctx_base,
  input  logic [39:0]         host_root,
  output logic                busy,
  output logic                result_ready,
  input  logic                release_result,
  output translation_t        result,
  output logic                result_splintered,
  output logic [39:0]         vpn,
  output logic [7:0]          walk_context,
  input  logic                inv_accept,
  input  logic                flush,
  output logic                read_valid,
  output logic [45:0]         read_address,
  input  logic                read_taken,
  output logic [1:0]          read_format,
  output logic [3:0]          read_chunk,
  output logic                read_half,
  output logic [31:0]         hash_vsid,
  output logic [15:0]         hash_pidx,
  output logic [1:0]          hash_size,
  output logic                hash_secondary,
  input  logic                entry_valid,
  input  logic [55:0]         entry,
  input  logic                entry_error,
  output logic                walk_probe,
  output logic [1:0]          walk_probe_level,
  input  logic                walk_probe_taken,
  input  logic                walk_result_valid,
  input  logic                walk_result_hit,
  input  logic [39:0]         walk_result_pointer,
  output logic                walk_write,
  output logic [1:0]          walk_write_level,
  output logic [39:0]         walk_write_pointer,
  input  logic                walk_write_taken,
  output logic                host_probe,
  output logic [39:0]         guest_page,
  input  logic                host_probe_taken,
  input  logic                host_result_valid,
  input  logic                host_result_hit,
  input  logic [39:0]         host_result_page,
  input  logic [1:0]          host_result_size,
  input  logic [2:0]          host_result_rwx,
  output logic                host_write,
  output logic [39:0]         host_page,
  output logic [1:0]          host_size,
  output logic [2:0]          host_rwx,
  input  logic                host_write_taken
);

  logic gated_clk;
  translation_t walker_result;

  mmu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || start || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  mmu_walker u_walker (
    .clk                 (gated_clk),
    .reset               (reset),
    .start               (start),
    .start_vpn           (start_vpn),
    .start_context       (start_context),
    .ctx_base            (ctx_base),
    .host_root           (host_root),
    .busy                (busy),
    .result_ready        (result_ready),
    .release_result      (release_result),
    .result              (walker_result),
    .result_splintered   (result_splintered),
    .vpn                 (vpn),
    .walk_context        (walk_context),
    .inv_accept          (inv_accept),
    .flush               (flush),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_taken          (read_taken),
    .read_format         (read_format),
    .read_chunk          (read_chunk),
    .read_half           (read_half),
    .hash_vsid           (hash_vsid),
    .hash_pidx           (hash_pidx),
    .hash_size           (hash_size),
    .hash_secondary      (hash_secondary),
    .entry_valid         (entry_valid),
    .entry               (entry),
    .entry_error         (entry_error),
    .walk_probe          (walk_probe),
    .walk_probe_level    (walk_probe_level),
    .walk_probe_taken    (walk_probe_taken),
    .walk_result_valid   (walk_result_valid),
    .walk_result_hit     (walk_result_hit),
    .walk_result_pointer (walk_result_pointer),
    .walk_write          (walk_write),
    .walk_write_level    (walk_write_level),
    .walk_write_pointer  (walk_write_pointer),
    .walk_write_taken    (walk_write_taken),
    .host_probe          (host_probe),
    .guest_page          (guest_page),
    .host_probe_taken    (host_probe_taken),
    .host_result_valid   (host_result_valid),
    .host_result_hit     (host_result_hit),
    .host_result_page    (host_result_page),
    .host_result_size    (host_result_size),
    .host_result_rwx     (host_result_rwx),
    .host_write          (host_write),
    .host_page           (host_page),
    .host_size           (host_size),
    .host_rwx            (host_rwx),
    .host_write_taken    (host_write_taken)
  );

  // RESULT AS USED
  always_comb begin
    result = walker_result;
    if (walker_result.fault) begin
      result.size    = SIZE_4K;
      result.rpn     = '0;
      result.attr    = '0;
      result.read    = 1'b0;
      result.write   = 1'b0;
      result.execute = 1'b0;
      result.user    = 1'b0;
    end
  end

endmodule
