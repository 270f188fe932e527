// Round-robin arbiter of the walkers' line reads and the walk request register.
module mmu_walk_arbiter #(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  // WALKERS
  input  logic [WALKERS-1:0]       read_valid,
  input  logic [WALKERS-1:0][45:0] read_address,
  output logic [WALKERS-1:0]       read_taken,
  output logic [WALKERS-1:0]       read_accepted,    // by the L2, in this cycle

  // WALK REQUEST PORT
  output logic                     walk_req_valid,
  input  logic                     walk_req_ready,
  output logic [45:0]              walk_req_addr,
  output logic [2:0]               walk_req_id,

  output logic                     ev_walk_read
);

  logic               load;
  logic [WALKERS-1:0] grant;
  logic [45:0]        chosen_address;
  logic [2:0]         chosen_id;

  // CHOICE
  // The request register loads whenever it is empty or its read is taken, so
  // walk_req_ready only reaches the load enable and the walkers' handshake.
  assign load = !walk_req_valid || walk_req_ready;

  mmu_round_robin #(
    .COUNT (WALKERS)
  ) u_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (read_valid),
    .advance (load),
    .grant   (grant)
  );

  assign read_taken = load ? grant : '0;

  always_comb begin
    chosen_address = '0;
    chosen_id      = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (grant[w]) begin
        chosen_address = chosen_address | read_address[w];
        chosen_id      = chosen_id | 3'(w);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      read_accepted[w] = walk_req_valid && walk_req_ready && walk_req_id == 3'(w);
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_req_valid <= 1'b0;
    end
    else if (load) begin
      walk_req_valid <= read_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load && read_valid != '0) begin
      walk_req_addr <= chosen_address;
      walk_req_id   <= chosen_id;
    end
  end

  // READ EVENT
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_walk_read <= 1'b0;
    end
    else begin
      ev_walk_read <= walk_req_valid && walk_req_ready;
    end
  end

endmodule
