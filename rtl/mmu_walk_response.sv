// Walk response register and the choice of the one entry a walker needs from the line.
module mmu_walk_response #(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     sweep_busy,

  // WALK RESPONSE PORT
  input  logic                     walk_rsp_valid,
  output logic                     walk_rsp_ready,
  input  logic [511:0]             walk_rsp_data,
  input  logic [2:0]               walk_rsp_id,
  input  logic                     walk_rsp_error,

  // WALKERS
  input  logic [WALKERS-1:0]       read_accepted,   // a read was taken by the L2
  input  logic [WALKERS-1:0][1:0]  read_format,
  input  logic [WALKERS-1:0][3:0]  read_chunk,      // one-hot 128-bit entry
  input  logic [WALKERS-1:0]       read_half,       // upper 64 bits of it
  input  logic [WALKERS-1:0][31:0] hash_vsid,
  input  logic [WALKERS-1:0][15:0] hash_pidx,
  input  logic [WALKERS-1:0][1:0]  hash_size,
  input  logic [WALKERS-1:0]       hash_secondary,
  output logic [WALKERS-1:0]       entry_valid,
  output logic [55:0]              entry,      // radix format
  output logic                     entry_error,

  output logic                     ev_walk_error
);

  localparam logic [1:0] FORMAT_CONTEXT = 2'd0;
  localparam logic [1:0] FORMAT_HASHED  = 2'd2;

  logic [WALKERS-1:0] outstanding;     // a read taken by the L2 is unanswered
  logic [WALKERS-1:0] answer;
  logic [WALKERS-1:0] line_owner;      // one-hot owner of the registered line
  logic [511:0]       line;
  logic               line_error;

  // RESPONSE REGISTER
  // A line counts only for a walker whose read the L2 took in an earlier
  // cycle. Others are not expected and are dropped. The owner's entry choice
  // and hashed key are selected by walk_rsp_id ahead of the register, so
  // that the 512-bit line is the only input of the select below. Those
  // fields stay constant while the owner's read is outstanding.
  assign walk_rsp_ready = !reset && !sweep_busy;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      answer[w] = walk_rsp_valid && walk_rsp_ready && walk_rsp_id == 3'(w) && outstanding[w];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      line_owner  <= '0;
    end
    else begin
      outstanding <= (outstanding & ~answer) | read_accepted;
      line_owner  <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rsp_valid) begin
      line       <= walk_rsp_data;
      line_error <= walk_rsp_error;
    end
  end

  // FIELDS OF THE OWNER
  logic [1:0]  format;
  logic [3:0]  chunk_wanted;
  logic        half;
  logic [31:0] vsid;
  logic [15:0] pidx;
  logic [1:0]  size;
  logic        secondary;

  always_ff @(posedge clk) begin
    if (walk_rsp_valid) begin
      format       <= '0;
      chunk_wanted <= '0;
      half         <= 1'b0;
      vsid         <= '0;
      pidx         <= '0;
      size         <= '0;
      secondary    <= 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        if (walk_rsp_id == 3'(w)) begin
          format       <= read_format[w];
          chunk_wanted <= read_chunk[w];
          half         <= read_half[w];
          vsid         <= hash_vsid[w];
          pidx         <= hash_pidx[w];
          size         <= hash_size[w];
          secondary    <= hash_secondary[w];
        end
      end
    end
  end

  // HASHED MATCH
  // The first of the four 128-bit entries that matches is taken.
  logic [3:0] match;
  logic [3:0] lowest_match;
  logic       found;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      match[i] = line[128*i]
              && line[128*i+1] == secondary
              && line[128*i+2 +: 2] == size
              && line[128*i+16 +: 32] == vsid
              && line[128*i+48 +: 16] == pidx;
    end
  end

  assign lowest_match = match & (~match + 1'b1);
  assign found       = match != '0;

  // ENTRY SELECT
  logic [3:0]   chunk_select;
  logic [127:0] chunk;

  assign chunk_select = (format == FORMAT_HASHED) ? lowest_match : chunk_wanted;

  always_comb begin
    chunk = '0;
    for (int i = 0; i < 4; i++) begin
      if (chunk_select[i]) begin
        chunk = chunk | line[128*i +: 128];
      end
    end
  end

  // ENTRY IN RADIX FORMAT
  // A context entry keeps bits 15:0 and carries ROOT or HTAB in the RPN field.
  // A hashed match becomes a leaf with V set and R, W, X, U moved down a bit.
  always_comb begin
    case (format)
      FORMAT_CONTEXT: entry = {chunk[1] ? chunk[111:72] : chunk[55:16], chunk[15:0]};
      FORMAT_HASHED:  entry = {chunk[103:64], chunk[15:8], 1'b0, chunk[7:4], 2'b01, found};
      default:        entry = half ? chunk[119:64] : chunk[55:0];
    endcase
  end

  assign entry_valid = line_owner;
  assign entry_error = line_error;

  // ERROR EVENT
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_walk_error <= 1'b0;
    end
    else begin
      ev_walk_error <= line_owner != '0 && line_error;
    end
  end

endmodule
