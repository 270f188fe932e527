`timescale 1ns/1ps

module mmu_xcheck_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int LIMIT = 3000;
  localparam int CONTROLS = 12;
  localparam int PAYLOADS = 6;

  // CLOCKS
  // axi_clk is clk divided by two, and rises with it.
  logic clk = 0;
  logic axi_clk = 0;
  int   cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      cycle++;
      #(PERIOD_NS / 2.0);
      clk = 0;
    end
  end

  // DUT PORTS
  // Every payload is unknown while its valid is low.
  logic         rst_n = 0;
  logic         axi_aresetn = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  logic         req_valid [2] = '{default: 0};
  logic [51:0]  req_ea [2] = '{default: 'x};
  logic [7:0]   req_context [2] = '{default: 'x};
  logic [2:0]   req_access [2] = '{default: 'x};
  logic [3:0]   req_id [2] = '{default: 'x};
  logic         req_ready [2];
  logic         rsp_valid [2];
  logic [3:0]   rsp_id [2];
  logic [39:0]  rsp_rpn [2];
  logic [1:0]   rsp_size [2];
  logic [7:0]   rsp_attr [2];
  logic         rsp_fault [2];
  logic [2:0]   rsp_fault_code [2];

  logic         walk_req_valid;
  logic         walk_req_ready = 0;
  logic [45:0]  walk_req_addr;
  logic [2:0]   walk_req_id;
  logic         walk_rsp_valid = 0;
  logic         walk_rsp_ready;
  logic [511:0] walk_rsp_data = 'x;
  logic [2:0]   walk_rsp_id = 'x;
  logic         walk_rsp_error = 'x;

  logic         fill_in_valid = 0;
  logic [550:0] fill_in_data = 'x;
  logic         fill_out_valid;
  logic [550:0] fill_out_data;

  logic         inv_valid = 0;
  logic [1:0]   inv_kind = 'x;
  logic [7:0]   inv_context = 'x;
  logic [51:12] inv_ea = 'x;

  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bvalid;
  logic         axi_bready = 0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rvalid;
  logic         axi_rready = 0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  mmu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .axi_clk            (axi_clk),
    .axi_aresetn        (axi_aresetn),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .l1i_req_valid      (req_valid[0]),
    .l1i_req_ready      (req_ready[0]),
    .l1i_req_ea         (req_ea[0]),
    .l1i_req_context    (req_context[0]),
    .l1i_req_access     (req_access[0]),
    .l1i_req_id         (req_id[0]),
    .l1i_rsp_valid      (rsp_valid[0]),
    .l1i_rsp_id         (rsp_id[0]),
    .l1i_rsp_rpn        (rsp_rpn[0]),
    .l1i_rsp_size       (rsp_size[0]),
    .l1i_rsp_attr       (rsp_attr[0]),
    .l1i_rsp_fault      (rsp_fault[0]),
    .l1i_rsp_fault_code (rsp_fault_code[0]),
    .l1d_req_valid      (req_valid[1]),
    .l1d_req_ready      (req_ready[1]),
    .l1d_req_ea         (req_ea[1]),
    .l1d_req_context    (req_context[1]),
    .l1d_req_access     (req_access[1]),
    .l1d_req_id         (req_id[1]),
    .l1d_rsp_valid      (rsp_valid[1]),
    .l1d_rsp_id         (rsp_id[1]),
    .l1d_rsp_rpn        (rsp_rpn[1]),
    .l1d_rsp_size       (rsp_size[1]),
    .l1d_rsp_attr       (rsp_attr[1]),
    .l1d_rsp_fault      (rsp_fault[1]),
    .l1d_rsp_fault_code (rsp_fault_code[1]),
    .walk_req_valid     (walk_req_valid),
    .walk_req_ready     (walk_req_ready),
    .walk_req_addr      (walk_req_addr),
    .walk_req_id        (walk_req_id),
    .walk_rsp_valid     (walk_rsp_valid),
    .walk_rsp_ready     (walk_rsp_ready),
    .walk_rsp_data      (walk_rsp_data),
    .walk_rsp_id        (walk_rsp_id),
    .walk_rsp_error     (walk_rsp_error),
    .fill_in_valid      (fill_in_valid),
    .fill_in_data       (fill_in_data),
    .fill_out_valid     (fill_out_valid),
    .fill_out_data      (fill_out_data),
    .inv_valid          (inv_valid),
    .inv_kind           (inv_kind),
    .inv_context        (inv_context),
    .inv_ea             (inv_ea),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

  // MONITOR
  // Outputs are stable at the falling edge of clk. Control outputs are judged
  // in every cycle from the end of reset, payloads only while their valid is
  // high.
  logic [CONTROLS-1:0] controls;
  logic [PAYLOADS-1:0] payload_known;
  logic [PAYLOADS-1:0] payload_valid;
  string control_names [CONTROLS] = '{
    "l1i_req_ready", "l1d_req_ready", "l1i_rsp_valid", "l1d_rsp_valid", "walk_req_valid",
    "walk_rsp_ready", "fill_out_valid", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
    "axi_rvalid"};
  string payload_names [PAYLOADS] = '{
    "l1i_rsp_payload", "l1d_rsp_payload", "walk_req_payload", "fill_out_data", "axi_bresp",
    "axi_rdata_rresp"};

  assign controls = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, fill_out_valid,
                     walk_rsp_ready, walk_req_valid, rsp_valid[1], rsp_valid[0], req_ready[1], req_ready[0]};
  assign payload_valid = {axi_rvalid === 1'b1, axi_bvalid === 1'b1, fill_out_valid === 1'b1,
                          walk_req_valid === 1'b1, rsp_valid[1] === 1'b1, rsp_valid[0] === 1'b1};
  assign payload_known = {
    !$isunknown({axi_rdata, axi_rresp}),
    !$isunknown(axi_bresp),
    !$isunknown(fill_out_data),
    !$isunknown({walk_req_addr, walk_req_id}),
    !$isunknown({rsp_id[1], rsp_rpn[1], rsp_size[1], rsp_attr[1], rsp_fault[1], rsp_fault_code[1]}),
    !$isunknown({rsp_id[0], rsp_rpn[0], rsp_size[0], rsp_attr[0], rsp_fault[0], rsp_fault_code[0]})};

  bit checking = 0;
  int released = 0;
  longint release_ps = 0;
  int checked = 0;
  int control_unknown [CONTROLS] = '{default: 0};
  int control_first [CONTROLS] = '{default: -1};
  int payload_seen [PAYLOADS] = '{default: 0};
  int payload_unknown [PAYLOADS] = '{default: 0};
  int payload_first [PAYLOADS] = '{default: -1};
  int answers [2] = '{default: 0};

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          control_unknown[i]++;
          if (control_first[i] < 0) control_first[i] = cycle - released;
        end
      end
      for (int i = 0; i < PAYLOADS; i++) begin
        if (payload_valid[i]) begin
          payload_seen[i]++;
          if (!payload_known[i]) begin
            payload_unknown[i]++;
            if (payload_first[i] < 0) payload_first[i] = cycle - released;
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (rsp_valid[port] === 1'b1) answers[port]++;
      end
    end
    if (cycle > LIMIT) begin
      report();
      $fatal(1, "the transfers did not end within %0d cycles", LIMIT);
    end
  end

  // L2 ON THE WALK PORT
  // Every read gets a line of zeros six cycles later, which holds no valid
  // context entry, so each walk ends in a fault.
  logic [2:0] read_ids [$];
  int         read_due [$];
  bit         walk_rsp_taken = 0;
  int         walk_reads = 0;
  int         walk_answers = 0;

  always @(negedge clk) begin
    if (walk_rsp_taken) begin
      walk_rsp_valid = 0;
      walk_rsp_id = 'x;
      walk_rsp_data = 'x;
      walk_rsp_error = 'x;
      walk_rsp_taken = 0;
      walk_answers++;
    end
    if (walk_req_valid === 1'b1 && walk_req_ready) begin
      read_ids.push_back(walk_req_id);
      read_due.push_back(cycle + 6);
      walk_reads++;
    end
    if (!walk_rsp_valid && read_ids.size() > 0 && cycle >= read_due[0]) begin
      walk_rsp_valid = 1;
      walk_rsp_id = read_ids.pop_front();
      void'(read_due.pop_front());
      walk_rsp_data = '0;
      walk_rsp_error = 0;
    end
    if (walk_rsp_valid && walk_rsp_ready === 1'b1) walk_rsp_taken = 1;
  end

  // AXI4-LITE MASTER
  // At a falling edge of clk with axi_clk low, the next rising edge of clk is
  // one of axi_clk, so valid and ready seen now make a handshake there.
  int axi_writes = 0;
  int axi_reads = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    bit response_done = 0;
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1;
    while (!response_done) begin
      if (!axi_clk) begin
        address_done |= axi_awvalid && axi_awready === 1'b1;
        data_done |= axi_wvalid && axi_wready === 1'b1;
        response_done = axi_bvalid === 1'b1;
      end
      @(negedge clk);
      if (address_done) begin
        axi_awvalid = 0;
        axi_awaddr = 'x;
      end
      if (data_done) begin
        axi_wvalid = 0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
    end
    axi_bready = 0;
    axi_writes++;
  endtask

  task automatic axi_read(input logic [11:0] address);
    bit address_done = 0;
    bit response_done = 0;
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    while (!response_done) begin
      if (!axi_clk) begin
        address_done |= axi_arvalid && axi_arready === 1'b1;
        response_done = axi_rvalid === 1'b1;
      end
      @(negedge clk);
      if (address_done) begin
        axi_arvalid = 0;
        axi_araddr = 'x;
      end
    end
    axi_rready = 0;
    axi_reads++;
  endtask

  // L1 REQUESTS
  task automatic lookup(input int port, input logic [7:0] space, input logic [51:0] ea,
                        input logic [3:0] id);
    req_valid[port] = 1;
    req_ea[port] = ea;
    req_context[port] = space;
    req_access[port] = 3'd0;
    req_id[port] = id;
    while (req_ready[port] !== 1'b1) @(negedge clk);
    @(negedge clk);
    req_valid[port] = 0;
    req_ea[port] = 'x;
    req_context[port] = 'x;
    req_access[port] = 'x;
    req_id[port] = 'x;
  endtask

  // REPORT
  function automatic void report();
    for (int i = 0; i < CONTROLS; i++)
      $display("XCHECK control %s unknown %0d first %0d", control_names[i], control_unknown[i], control_first[i]);
    for (int i = 0; i < PAYLOADS; i++)
      $display("XCHECK payload %s valid %0d unknown %0d first %0d", payload_names[i], payload_seen[i],
               payload_unknown[i], payload_first[i]);
    $display("XCHECK transfers axi_writes %0d axi_reads %0d walk_reads %0d walk_answers %0d l1i_answers %0d l1d_answers %0d",
             axi_writes, axi_reads, walk_reads, walk_answers, answers[0], answers[1]);
    $display("XCHECK released %0d ps, %0d cycles checked", release_ps, checked);
  endfunction

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    axi_aresetn = 1;
    walk_req_ready = 1;
    checking = 1;
    released = cycle;
    release_ps = longint'($realtime * 1000.0);

    // idle through the sweep
    repeat (SWEEP_CYCLES + 16) @(negedge clk);

    // registers
    axi_write(12'h010, 32'h0000_0040);
    axi_read(12'h000);
    axi_read(12'h008);

    // one fill word and one invalidate-all
    fill_in_valid = 1;
    fill_in_data = {19{29'h0ACE_1234}};
    @(negedge clk);
    fill_in_valid = 0;
    fill_in_data = 'x;
    inv_valid = 1;
    inv_kind = 2'd2;
    inv_context = 8'h00;
    inv_ea = '0;
    @(negedge clk);
    inv_valid = 0;
    inv_kind = 'x;
    inv_context = 'x;
    inv_ea = 'x;

    // a miss on each port, then idle
    fork
      lookup(0, 8'h11, 52'h0_1234_5678_9000, 4'h3);
      lookup(1, 8'h22, 52'h0_9876_5432_1000, 4'hA);
    join
    while (answers[0] == 0 || answers[1] == 0) @(negedge clk);
    repeat (32) @(negedge clk);

    report();
    $display("XCHECK DONE");
    $finish;
  end

endmodule
