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
  input  logic [WALKERS-1:0]       waiting,         // a read is outstanding
  input  logic [WALKERS-1:0][1:0]  read_format,
  input  logic [WALKERS-1:0][2:0]  read_select,     // 128-bit entry, then 64-bit half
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

  logic         line_valid;
  logic [511:0] line;
  logic [2:0]   line_id;
  logic         line_error;

  // RESPONSE REGISTER
  assign walk_rsp_ready = !reset && !sweep_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end
    else begin
      line_valid <= walk_rsp_valid && walk_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_rsp_valid) begin
      line       <= walk_rsp_data;
      line_id    <= walk_rsp_id;
      line_error <= walk_rsp_error;
    end
  end

  // OWNER OF THE LINE
  // A line for a walker with no read outstanding is dropped.
  logic [WALKERS-1:0] owner;
  logic [1:0]         format;
  logic [2:0]         select;
  logic [31:0]        vsid;
  logic [15:0]        pidx;
  logic [1:0]         size;
  logic               secondary;

  always_comb begin
    owner     = '0;
    format    = '0;
    select    = '0;
    vsid      = '0;
    pidx      = '0;
    size      = '0;
    secondary = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (line_id == 3'(w)) begin
        owner[w]  = line_valid && waiting[w];
        format    = read_format[w];
        select    = read_select[w];
        vsid      = hash_vsid[w];
        pidx      = hash_pidx[w];
        size      = hash_size[w];
        secondary = hash_secondary[w];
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

  assign chunk_select = (format == FORMAT_HASHED) ? lowest_match : 4'(1) << select[2:1];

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
      default:        entry = select[0] ? chunk[119:64] : chunk[55:0];
    endcase
  end

  assign entry_valid = owner;
  assign entry_error = line_error;

  // ERROR EVENT
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_walk_error <= 1'b0;
    end
    else begin
      ev_walk_error <= owner != '0 && line_error;
    end
  end

endmodule
