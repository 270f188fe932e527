// Miss queue: waiting misses, walker assignment in arrival order, and answers to the pipeline.
module mmu_miss_queue
  import mmu_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                        clk,
  input  logic                        reset,

  // MISSES
  output logic [4:0]                  miss_free,
  input  logic                        miss_valid,
  input  request_t                    miss_request,

  // ANSWERS
  output logic                        done_valid,
  input  logic                        done_ready,
  output request_t                    done_request,
  output translation_t                done_result,
  output logic                        done_write,

  input  logic                        inv_accept,

  // WALKERS
  input  logic [WALKERS-1:0]          walker_busy,
  output logic [WALKERS-1:0]          start,
  output logic [39:0]                 start_vpn,
  output logic [7:0]                  start_context,
  input  logic [WALKERS-1:0]          result_ready,
  input  translation_t [WALKERS-1:0]  walker_result,
  output logic [WALKERS-1:0]          release_result,

  output logic                        ev_walk_done
);

  localparam int ENTRIES = 16;

  // ENTRIES
  // A leader owns a walk, started or still in the start order. A follower
  // waits for the walk of its leader (link) and is answered after it.
  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0]      leader;
  logic [ENTRIES-1:0]      started;
  logic [ENTRIES-1:0]      answered;   // the leader's own answer was taken a cycle ago
  logic [ENTRIES-1:0]      stale;      // walk in flight at an invalidation
  logic [ENTRIES-1:0][3:0] link;
  request_t                entry_request [ENTRIES];

  // START ORDER
  logic [ENTRIES-1:0][3:0] order;
  logic [4:0]              order_head;   // with a wrap bit
  logic [4:0]              order_tail;

  // RESPONDER
  typedef enum logic [1:0] {
    ANSWER_IDLE,
    ANSWER_LEADER,
    ANSWER_GAP,         // a miss of the cycle of the leader's handshake may still join
    ANSWER_FOLLOWERS
  } answer_state_t;

  answer_state_t           answer_state;
  logic [3:0]              current;      // leader of the group being answered
  logic [3:0]              done_entry;
  logic [WALKERS-1:0][3:0] walker_entry;

  logic handshake;
  assign handshake = done_valid && done_ready;

  // ARRIVAL REGISTER
  // A miss is compared with the entries in the cycle after miss_valid, from
  // this register, because the request comes from the far side of the block.
  logic     arrival_valid;
  request_t arrival;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end
    else begin
      arrival_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      arrival <= miss_request;
    end
  end

  // ARRIVAL
  // A miss joins a leader of its 4 KB page whose own answer was not taken
  // before the cycle of miss_valid and whose walk is not stale. Otherwise it
  // leads a walk of its own.
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] lowest_match;
  logic [3:0]         match_index;
  logic               joined;
  logic [ENTRIES-1:0] free_slots;
  logic [ENTRIES-1:0] first_free;
  logic [3:0]         free_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] && leader[e] && !answered[e] && !stale[e]
              && entry_request[e].vpn == arrival.vpn
              && entry_request[e].ctx == arrival.ctx;
    end
  end

  assign lowest_match = match & (~match + 1'b1);
  assign joined      = match != '0;
  assign free_slots  = ~valid;
  assign first_free  = free_slots & (~free_slots + 1'b1);

  always_comb begin
    match_index = '0;
    free_index  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lowest_match[e]) begin
        match_index = match_index | 4'(e);
      end
      if (first_free[e]) begin
        free_index = free_index | 4'(e);
      end
    end
  end

  // WALKER START
  logic [WALKERS-1:0] idle;
  logic               starting;
  logic [3:0]         head_entry;

  assign idle       = ~walker_busy;
  assign head_entry = order[order_head[3:0]];
  assign starting   = order_head != order_tail && idle != '0;
  assign start      = starting ? (idle & (~idle + 1'b1)) : '0;
  assign start_vpn     = entry_request[head_entry].vpn;
  assign start_context = entry_request[head_entry].ctx;

  // RESULT CHOICE
  logic [WALKERS-1:0] result_grant;
  logic               taking;
  translation_t       chosen_result;
  logic [3:0]         chosen_entry;

  assign taking = answer_state == ANSWER_IDLE && result_ready != '0;

  mmu_round_robin #(
    .COUNT (WALKERS)
  ) u_result_round_robin (
    .clk     (clk),
    .reset   (reset),
    .request (result_ready),
    .advance (taking),
    .grant   (result_grant)
  );

  always_comb begin
    chosen_result = '0;
    chosen_entry  = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (result_grant[w]) begin
        chosen_result = chosen_result | walker_result[w];
        chosen_entry  = chosen_entry | walker_entry[w];
      end
    end
  end

  assign release_result = taking ? result_grant : '0;

  // NEXT FOLLOWER
  logic [ENTRIES-1:0] follower;
  logic [ENTRIES-1:0] first_follower;
  logic [3:0]         follower_index;
  logic               next_follower;
  logic               group_end;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      follower[e] = valid[e] && !leader[e] && link[e] == current
                 && !(done_valid && done_entry == 4'(e));
    end
  end

  assign first_follower = follower & (~follower + 1'b1);

  always_comb begin
    follower_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (first_follower[e]) begin
        follower_index = follower_index | 4'(e);
      end
    end
  end

  assign next_follower = answer_state == ANSWER_FOLLOWERS && (!done_valid || handshake) && follower != '0;
  assign group_end     = answer_state == ANSWER_FOLLOWERS && (!done_valid || handshake) && follower == '0;

  // ENTRY STATE
  logic free_done;
  assign free_done = handshake && answer_state == ANSWER_FOLLOWERS;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end
    else begin
      if (arrival_valid) begin
        valid[free_index] <= 1'b1;
      end
      if (free_done) begin
        valid[done_entry] <= 1'b0;
      end
      if (group_end) begin
        valid[current] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      entry_request[free_index] <= arrival;
      leader[free_index]        <= !joined;
      link[free_index]          <= match_index;
      started[free_index]       <= 1'b0;
      answered[free_index]      <= 1'b0;
      stale[free_index]         <= 1'b0;
    end
    if (starting) begin
      started[head_entry] <= 1'b1;
    end
    if (inv_accept) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid[e] && (started[e] || (starting && head_entry == 4'(e)))) begin
          stale[e] <= 1'b1;
        end
      end
    end
    if (answer_state == ANSWER_GAP) begin
      answered[current] <= 1'b1;
    end
  end

  // START ORDER QUEUE
  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= '0;
      order_tail <= '0;
    end
    else begin
      if (arrival_valid && !joined) begin
        order_tail <= order_tail + 5'd1;
      end
      if (starting) begin
        order_head <= order_head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      order[order_tail[3:0]] <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (start[w]) begin
        walker_entry[w] <= head_entry;
      end
    end
  end

  // ANSWERS
  // The walk's own miss goes first and alone may write the arrays. A done
  // still waiting when an invalidation arrives loses its write.
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_state <= ANSWER_IDLE;
      done_valid   <= 1'b0;
      done_write   <= 1'b0;
    end
    else begin
      case (answer_state)
        ANSWER_IDLE: begin
          if (taking) begin
            done_valid   <= 1'b1;
            done_write   <= !chosen_result.fault && !stale[chosen_entry] && !inv_accept;
            answer_state <= ANSWER_LEADER;
          end
        end

        ANSWER_LEADER: begin
          if (inv_accept) begin
            done_write <= 1'b0;
          end
          if (handshake) begin
            done_valid   <= 1'b0;
            done_write   <= 1'b0;
            answer_state <= ANSWER_GAP;
          end
        end

        ANSWER_GAP: begin
          answer_state <= ANSWER_FOLLOWERS;
        end

        ANSWER_FOLLOWERS: begin
          if (next_follower) begin
            done_valid <= 1'b1;
          end
          else if (group_end) begin
            done_valid   <= 1'b0;
            answer_state <= ANSWER_IDLE;
          end
        end

        default: begin
          answer_state <= ANSWER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      current      <= chosen_entry;
      done_entry   <= chosen_entry;
      done_request <= entry_request[chosen_entry];
      done_result  <= chosen_result;
    end
    else if (next_follower) begin
      done_entry   <= follower_index;
      done_request <= entry_request[follower_index];
    end
  end

  // FREE ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_free <= 5'd16;
    end
    else begin
      miss_free <= miss_free - 5'(miss_valid) + 5'(free_done) + 5'(group_end);
    end
  end

  // WALK EVENT
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_walk_done <= 1'b0;
    end
    else begin
      ev_walk_done <= taking;
    end
  end

endmodule
