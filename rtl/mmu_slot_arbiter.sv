// Grant of the pipeline slot two cycles ahead, and the L1 readies.
module mmu_slot_arbiter
  import mmu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // L1 PORTS
  input  logic        l1i_req_valid,
  input  logic        l1d_req_valid,
  output logic        l1i_req_ready,
  output logic        l1d_req_ready,

  // OTHER CLAIMANTS
  input  logic        clear_due,
  input  logic        replay_waiting,
  input  logic        done_valid,
  output logic        done_ready,
  input  logic        probe_request,
  input  logic        clear_all_request,

  // LOOKUP BLOCKS
  input  logic        inv_valid,             // port, lowers the readies of the next cycle
  input  logic        invalidation_waiting,
  input  logic        sweep_busy,
  input  logic [4:0]  miss_free,
  input  logic [3:0]  lookups_in_flight,

  output slot_grant_t grant,                 // the slot that enters c+1 at the end of this cycle
  output slot_grant_t grant_next
);

  logic       l1i_waiting;
  logic       l1d_waiting;
  logic       favour_data;
  logic [4:0] reserved;
  logic       miss_room;
  logic       done_waiting;
  logic       other_claim;
  logic       lookup_open;
  logic       take_data;

  // REGISTERED REQUESTS
  always_ff @(posedge clk) begin
    l1i_waiting <= l1i_req_valid;
    l1d_waiting <= l1d_req_valid;
  end

  // MISS-QUEUE RESERVATION
  // Every lookup in flight may still need a miss-queue entry, so a new one
  // is granted only while the walk unit has more free entries than that.
  assign reserved  = {1'b0, lookups_in_flight} + {4'd0, grant.l1i || grant.l1d || grant.replay};
  assign miss_room = miss_free > reserved;

  // PRIORITY
  // A done handshake may be taking place in this cycle, so the walk unit is
  // not granted two slots in a row.
  assign done_waiting = done_valid && !grant.done;
  assign other_claim  = clear_due || replay_waiting || done_waiting || probe_request || clear_all_request;
  assign lookup_open  = !other_claim && !invalidation_waiting && !inv_valid && !sweep_busy && miss_room;
  assign take_data    = l1d_waiting && (!l1i_waiting || favour_data);

  always_comb begin
    grant_next           = '0;
    grant_next.clear     = clear_due;
    grant_next.replay    = !clear_due && replay_waiting;
    grant_next.done      = !clear_due && !replay_waiting && done_waiting;
    grant_next.probe     = !clear_due && !replay_waiting && !done_waiting && probe_request;
    grant_next.clear_all = !clear_due && !replay_waiting && !done_waiting && !probe_request && clear_all_request;
    grant_next.l1d       = lookup_open && take_data;
    grant_next.l1i       = lookup_open && l1i_waiting && !take_data;
    if (reset) begin
      grant_next = '0;
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      grant       <= '0;
      favour_data <= 1'b0;
    end
    else begin
      grant <= grant_next;
      if (grant_next.l1i) begin
        favour_data <= 1'b1;
      end
      else if (grant_next.l1d) begin
        favour_data <= 1'b0;
      end
    end
  end

  // At most one slot owner, once the reset has reached this unit
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((grant_next & (grant_next - 1'b1)) == '0);
    end
  end

  assign l1i_req_ready = grant.l1i;
  assign l1d_req_ready = grant.l1d;
  assign done_ready    = grant.done;

endmodule
