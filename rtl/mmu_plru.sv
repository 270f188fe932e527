// Tree pseudo-LRU state of one lookup array, kept in flops.
module mmu_plru #(
  parameter int SETS     = 256,
  parameter int SET_BITS = 8,
  parameter int WAYS     = 4,
  parameter int WAY_BITS = 2
) (
  input  logic                clk,

  // SWEEP
  input  logic                clear_valid,
  input  logic [SET_BITS-1:0] clear_set,

  // VICTIM OF A WALK ANSWER IN C
  input  logic [SET_BITS-1:0] victim_set,
  output logic [WAY_BITS-1:0] victim,

  // REFILL IN C+1
  input  logic                refill_valid,
  input  logic [SET_BITS-1:0] refill_set,
  input  logic [WAY_BITS-1:0] refill_way,

  // HIT IN C+4
  input  logic                hit_valid,
  input  logic [SET_BITS-1:0] hit_set,
  input  logic [WAY_BITS-1:0] hit_way
);

  localparam int NODES = WAYS - 1;

  // Node n has children 2n+1 and 2n+2. A node bit of 0 sends the victim
  // search to the lower half of its ways.
  logic [SETS-1:0][NODES-1:0] state;

  // TREE WALKS
  function automatic logic [WAY_BITS-1:0] tree_victim(input logic [NODES-1:0] bits);
    logic [WAY_BITS-1:0] way;
    way = '0;
    for (int level = 0; level < WAY_BITS; level++) begin
      for (int position = 0; position < (1 << level); position++) begin
        if ((int'(way) >> (WAY_BITS - level)) == position) begin
          way[WAY_BITS-1-level] = bits[(1 << level) - 1 + position];
        end
      end
    end
    return way;
  endfunction

  function automatic logic [NODES-1:0] path_mask(input logic [WAY_BITS-1:0] way);
    logic [NODES-1:0] mask;
    mask = '0;
    for (int level = 0; level < WAY_BITS; level++) begin
      for (int position = 0; position < (1 << level); position++) begin
        if ((int'(way) >> (WAY_BITS - level)) == position) begin
          mask[(1 << level) - 1 + position] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // Every node on the way's path points away from it.
  function automatic logic [NODES-1:0] path_value(input logic [WAY_BITS-1:0] way);
    logic [NODES-1:0] value;
    value = '0;
    for (int level = 0; level < WAY_BITS; level++) begin
      for (int position = 0; position < (1 << level); position++) begin
        if ((int'(way) >> (WAY_BITS - level)) == position) begin
          value[(1 << level) - 1 + position] = ~way[WAY_BITS-1-level];
        end
      end
    end
    return value;
  endfunction

  // UPDATE PATTERNS
  logic [NODES-1:0] hit_mask;
  logic [NODES-1:0] hit_value;
  logic [NODES-1:0] refill_mask;
  logic [NODES-1:0] refill_value;

  assign hit_mask     = path_mask(hit_way);
  assign hit_value    = path_value(hit_way);
  assign refill_mask  = path_mask(refill_way);
  assign refill_value = path_value(refill_way);

  // VICTIM
  // The victim is chosen a cycle ahead of the refill and registered with
  // it. A hit update of the same set that lands at the end of this cycle is
  // applied first, so the choice is the one the refill's own cycle would
  // make. No refill can land then, because walk answers never take two
  // slots in a row.
  logic [NODES-1:0] victim_state;

  logic [NODES-1:0] victim_read;

  if (SETS > 1) begin : g_read
    assign victim_read = state[victim_set];
  end
  else begin : g_single
    assign victim_read = state[0];
  end

  always_comb begin
    victim_state = victim_read;
    if (hit_valid && hit_set == victim_set) begin
      victim_state = (victim_state & ~hit_mask) | hit_value;
    end
  end

  assign victim = tree_victim(victim_state);

  // UPDATES
  // A refill in c+1 and an older hit in c+4 can meet in one set. The hit is
  // applied first so that the refill's way is the most recent one.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic [NODES-1:0] next;

    always_comb begin
      next = state[s];
      if (hit_valid && hit_set == SET_BITS'(s)) begin
        next = (next & ~hit_mask) | hit_value;
      end
      if (refill_valid && refill_set == SET_BITS'(s)) begin
        next = (next & ~refill_mask) | refill_value;
      end
      if (clear_valid && clear_set == SET_BITS'(s)) begin
        next = '0;
      end
    end

    always_ff @(posedge clk) begin
      state[s] <= next;
    end
  end

endmodule
