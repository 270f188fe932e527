// AXI4-Lite handshake registers of the configuration port.
module mmu_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,        // axi_clk domain, synchronous, active high
  input  logic        axi_reset_pin_n,  // axi_aresetn before its synchronizer
  input  logic        core_reset,       // clk domain, timed over one clk period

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

  // REGISTER ACCESS
  output logic        write_request,    // one axi_clk cycle per write
  output logic [9:0]  write_index,      // word address, held until the next write
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_index,       // word address, straight from axi_araddr
  input  logic [31:0] read_data,
  input  logic        read_error
);

  logic unused_byte_offset;
  logic write_failed;                   // SLVERR when set, else OKAY
  logic read_failed;

  // Address bits 1:0 are ignored
  assign unused_byte_offset = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  // WRITE HANDSHAKE
  logic address_fire;
  logic data_fire;
  logic address_held;                   // address taken, data awaited
  logic data_held;                      // data taken, address awaited
  logic issue;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic awready_q;
  logic wready_q;
  logic response_reset;

  // A slave must hold BVALID and RVALID low during reset, so the two
  // response valids are cleared by the pin itself at the first edge that
  // samples it low. The synchronized reset holds them low until two edges
  // after the pin rises, so only the pin's fall reaches them.
  assign response_reset = axi_reset | ~axi_reset_pin_n;

  // The AXI reset closes the readies as soon as it leaves its synchronizer,
  // a cycle before their flops clear. The core reset acts through the flops
  // alone, because a clk register has only half an axi_clk period to reach
  // these outputs.
  assign axi_awready = awready_q & ~axi_reset;
  assign axi_wready = wready_q & ~axi_reset;

  assign address_fire = axi_awvalid & axi_awready;
  assign data_fire = axi_wvalid & axi_wready;
  assign issue = (address_held | address_fire) & (data_held | data_fire);
  assign address_held_next = (address_held | address_fire) & ~issue;
  assign data_held_next = (data_held | data_fire) & ~issue;
  assign bvalid_next = write_request | (axi_bvalid & ~axi_bready);

  // The register block performs the write on the clk edge inside the
  // request cycle, so the response follows one axi_clk cycle later.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_request <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end
    else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_request <= issue;
      // readies stay low through either reset
      awready_q <= ~core_reset & ~address_held_next & ~issue & ~bvalid_next;
      wready_q <= ~core_reset & ~data_held_next & ~issue & ~bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (response_reset) begin
      axi_bvalid <= 1'b0;
    end
    else begin
      axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_fire) begin
      write_index <= axi_awaddr[11:2];
    end
    if (data_fire) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (write_request) begin
      write_failed <= write_error;
    end
  end

  // READ HANDSHAKE
  logic read_fire;
  logic rvalid_next;
  logic arready_q;

  assign axi_arready = arready_q & ~axi_reset;
  assign read_index = axi_araddr[11:2];
  assign read_fire = axi_arvalid & axi_arready;
  assign rvalid_next = read_fire | (axi_rvalid & ~axi_rready);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      arready_q <= 1'b0;
    end
    else begin
      arready_q <= ~core_reset & ~rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (response_reset) begin
      axi_rvalid <= 1'b0;
    end
    else begin
      axi_rvalid <= rvalid_next;
    end
  end

  // Read data comes from the clk-domain registers as they stand one clk
  // period before this edge.
  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      axi_rdata <= read_data;
      read_failed <= read_error;
    end
  end

  // RESPONSES
  assign axi_bresp = {write_failed, 1'b0};
  assign axi_rresp = {read_failed, 1'b0};

endmodule
