// Slot sequencer of the reset sweep and the queued invalidations.
module mmu_inv_sequencer
  import mmu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // QUEUE HEAD
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [7:0]  head_context,
  input  logic [39:0] head_vpn,
  input  logic        restart,
  output logic        pop,

  // SLOTS
  input  slot_grant_t grant,
  input  slot_grant_t grant_next,
  output logic        probe_request,
  output logic        clear_all_request,
  output logic        clear_due,          // the probe two slots back needs its write now
  output slot_t       slot,

  output logic        sweep_busy
);

  logic [7:0] set_count;
  logic       probes_issued;
  logic       head_address;
  logic       head_context_kind;
  logic       head_all;
  logic       last_set;

  // HEAD KIND
  assign head_address      = head_valid && head_kind == 2'd0;
  assign head_context_kind = head_valid && head_kind == 2'd1;
  assign head_all          = head_valid && head_kind[1];
  assign last_set          = set_count == 8'd255;

  // REQUESTS
  // An address invalidation probes its own set in each array. A context
  // invalidation probes every set. Both write the matching ways invalid two
  // slots after each probe, when the compare of the probe is registered.
  assign probe_request     = !sweep_busy && (head_address || head_context_kind) && !probes_issued;
  assign clear_all_request = sweep_busy || head_all;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_due <= 1'b0;
    end
    else begin
      clear_due <= grant.probe;
    end
  end

  // COMPLETION
  assign pop = (!sweep_busy && head_all && grant_next.clear_all && last_set)
            || (clear_due && probes_issued && !grant.probe);

  // SET COUNTER
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_busy    <= 1'b1;
      set_count     <= '0;
      probes_issued <= 1'b0;
    end
    else if (restart) begin
      set_count     <= '0;
      probes_issued <= 1'b0;
    end
    else begin
      if (grant_next.clear_all) begin
        set_count <= set_count + 1'b1;
        if (last_set) begin
          sweep_busy <= 1'b0;
        end
      end
      if (grant_next.probe) begin
        if (head_context_kind) begin
          set_count <= set_count + 1'b1;
        end
        if (head_address || last_set) begin
          probes_issued <= 1'b1;
        end
      end
      if (pop) begin
        probes_issued <= 1'b0;
      end
    end
  end

  // SLOT PAYLOAD
  always_comb begin
    slot.request.port    = 1'b0;
    slot.request.id      = '0;
    slot.request.vpn     = head_vpn;
    slot.request.ctx = head_context;
    slot.request.access  = '0;
    slot.write           = 1'b0;
    slot.use_set         = sweep_busy || !head_address;
    slot.set             = set_count;
    slot.context_only    = head_context_kind && !sweep_busy;
  end

endmodule
