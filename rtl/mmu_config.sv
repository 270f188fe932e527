// AXI4-Lite configuration port with its register block.
module mmu_config #(
  parameter int WALKERS = 4
) (
  input  logic        clk,
  input  logic        reset,            // clk domain, synchronous, active high
  input  logic        axi_clk,
  input  logic        axi_reset,        // axi_clk domain, synchronous, active high
  input  logic        axi_reset_pin_n,  // axi_aresetn before its synchronizer
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // EVENTS, ONE-CYCLE PULSES
  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_walk_done,
  input  logic        ev_fault,
  input  logic        ev_inv,
  input  logic        ev_walk_read,
  input  logic        ev_inv_overflow,
  input  logic        ev_walk_error,
  input  logic        sweep_busy,

  // CONFIGURATION
  output logic [39:0] ctx_base,
  output logic [39:0] host_root
);

  logic        write_request;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic        read_error;

  mmu_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_reset     (axi_reset),
    .axi_reset_pin_n (axi_reset_pin_n),
    .core_reset    (reset),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_request (write_request),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_index    (read_index),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // REGISTER RESET
  // The registers enter the core reset one clk cycle after the AXI side sees
  // it, because the readies close only at the next axi_clk edge. No transfer
  // is then taken while a register is in reset.
  logic register_reset;

  always_ff @(posedge clk) begin
    register_reset <= reset;
  end

  mmu_regs #(
    .WALKERS (WALKERS)
  ) u_regs (
    .clk             (clk),
    .reset           (register_reset),
    .scan_en         (scan_en),
    .write_request   (write_request),
    .write_index     (write_index),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_error     (write_error),
    .read_index      (read_index),
    .read_data       (read_data),
    .read_error      (read_error),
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

endmodule
