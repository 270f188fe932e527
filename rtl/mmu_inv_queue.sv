// Invalidation port register and the queue of eight invalidations.
module mmu_inv_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        sweep_busy,
  input  logic        splintered_ready, // a walk ended smaller than its guest leaf

  // PORT
  input  logic        inv_valid,
  input  logic [1:0]  inv_kind,
  input  logic [7:0]  inv_context,
  input  logic [39:0] inv_vpn,

  // ACCEPTED INVALIDATION, ONE CYCLE LATER
  output logic        accepted,
  output logic [1:0]  accepted_kind,
  output logic [7:0]  accepted_context,
  output logic [39:0] accepted_vpn,

  // HEAD
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [7:0]  head_context,
  output logic [39:0] head_vpn,
  output logic        restart,          // the queue became one invalidate-all
  output logic        busy,

  // EVENTS
  output logic        ev_inv,
  output logic        ev_inv_overflow
);

  localparam int DEPTH = 8;

  logic [1:0]  entry_kind    [DEPTH];
  logic [7:0]  entry_context [DEPTH];
  logic [39:0] entry_vpn     [DEPTH];
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic [3:0]  count;
  logic        full;
  logic        push;
  logic        overflow;

  // SPLINTERED TRANSLATIONS
  // A nested walk can cache a large guest page as many small entries in
  // other sets, which an address invalidation of one set would miss. Once
  // such a walk has ended, address invalidations become context ones, until
  // an invalidate-all has emptied the arrays.
  logic splintered;
  logic splintered_clear;
  logic as_context;

  assign splintered_clear = overflow || (accepted && accepted_kind[1]);
  assign as_context       = inv_kind == 2'd0 && ((splintered && !splintered_clear) || splintered_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      splintered <= 1'b0;
    end
    else if (splintered_ready) begin
      splintered <= 1'b1;
    end
    else if (splintered_clear) begin
      splintered <= 1'b0;
    end
  end

  // PORT REGISTER
  // Invalidations that arrive during reset or the sweep are dropped, because
  // the sweep clears everything.
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end
    else begin
      accepted <= inv_valid && !sweep_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_valid) begin
      accepted_kind    <= as_context ? 2'd1 : inv_kind;
      accepted_context <= inv_context;
      accepted_vpn     <= inv_vpn;
    end
  end

  // OVERFLOW
  // A ninth invalidation that finds eight queued turns the queue into a
  // single invalidate-all at its head. The head finishing in the same cycle
  // is not waited for, which keeps the pop out of this path.
  assign full     = count == 4'd8;
  assign overflow = accepted && full;
  assign push     = accepted && !overflow;
  assign restart  = overflow;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end
    else if (overflow) begin
      read_index  <= '0;
      write_index <= 3'd1;
      count       <= 4'd1;
    end
    else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (overflow) begin
      entry_kind[0] <= 2'd2;
    end
    else if (push) begin
      entry_kind[write_index]    <= accepted_kind;
      entry_context[write_index] <= accepted_context;
      entry_vpn[write_index]     <= accepted_vpn;
    end
  end

  assign head_valid   = count != '0;
  assign head_kind    = entry_kind[read_index];
  assign head_context = entry_context[read_index];
  assign head_vpn     = entry_vpn[read_index];
  assign busy         = accepted || head_valid;

  // EVENTS
  assign ev_inv          = accepted;
  assign ev_inv_overflow = overflow;

endmodule
