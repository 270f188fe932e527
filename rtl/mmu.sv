// Second-level address translation unit of one server core.
module mmu #(
  parameter int WALKERS = 4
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

endmodule
