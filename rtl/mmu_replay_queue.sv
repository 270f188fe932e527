// Queue of misses that a recent refill covered, waiting to be looked up again.
module mmu_replay_queue
  import mmu_pkg::*;
#(
  parameter int DEPTH      = 6,
  parameter int INDEX_BITS = 3
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              push,
  input  request_t          push_request,
  input  logic              pop,
  output request_t          head,
  output logic              waiting,
  output logic [INDEX_BITS-1:0] count
);

  request_t              entry [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end
    else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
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
    if (push) begin
      entry[write_index] <= push_request;
    end
  end

  // A lookup is granted only while the queue is empty, and at most six are
  // then in flight, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == INDEX_BITS'(DEPTH)));
    end
  end

  // The index never passes DEPTH - 1, which the loop makes plain.
  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        head = entry[i];
      end
    end
  end

  assign waiting = count != '0;

endmodule
