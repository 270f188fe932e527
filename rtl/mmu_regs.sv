// Configuration, status and counter registers in the core clock domain.
module mmu_regs #(
  parameter int WALKERS = 4
) (
  input  logic        clk,
  input  logic        reset,            // synchronous, active high
  input  logic        scan_en,

  // ACCESS FROM THE AXI SLAVE
  input  logic        write_request,    // axi_clk domain, one axi_clk cycle per write
  input  logic [9:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,      // write_index names no register
  input  logic [9:0]  read_index,
  output logic [31:0] read_data,
  output logic        read_error,       // read_index names no register

  // EVENTS, ONE-CYCLE PULSES
  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_walk_done,
  input  logic        ev_fault,
  input  logic        ev_inv,
  input  logic        ev_walk_read,
  input  logic        ev_inv_overflow,
  input  logic        ev_walk_error,
  input  logic        sweep_busy,

  // CONFIGURATION
  output logic [39:0] ctx_base,
  output logic [39:0] host_root
);

  // REGISTER MAP, WORD ADDRESSES
  localparam logic [9:0] INDEX_ID            = 10'h000;
  localparam logic [9:0] INDEX_CTRL          = 10'h001;
  localparam logic [9:0] INDEX_STATUS        = 10'h002;
  localparam logic [9:0] INDEX_CTX_BASE_LO   = 10'h004;
  localparam logic [9:0] INDEX_CTX_BASE_HI   = 10'h005;
  localparam logic [9:0] INDEX_HOST_ROOT_LO  = 10'h006;
  localparam logic [9:0] INDEX_HOST_ROOT_HI  = 10'h007;
  localparam logic [9:0] INDEX_CNT_LOOKUP    = 10'h010;
  localparam logic [9:0] INDEX_CNT_HIT       = 10'h011;
  localparam logic [9:0] INDEX_CNT_MISS      = 10'h012;
  localparam logic [9:0] INDEX_CNT_WALK      = 10'h013;
  localparam logic [9:0] INDEX_CNT_FAULT     = 10'h014;
  localparam logic [9:0] INDEX_CNT_INV       = 10'h015;
  localparam logic [9:0] INDEX_CNT_WALK_READ = 10'h016;

  localparam logic [31:0] ID_VALUE = 32'h4D4D_5500 + 32'(WALKERS);

  localparam int COUNTERS = 7;

  function automatic logic is_register(input logic [9:0] index);
    case (index)
      INDEX_ID,
      INDEX_CTRL,
      INDEX_STATUS,
      INDEX_CTX_BASE_LO,
      INDEX_CTX_BASE_HI,
      INDEX_HOST_ROOT_LO,
      INDEX_HOST_ROOT_HI,
      INDEX_CNT_LOOKUP,
      INDEX_CNT_HIT,
      INDEX_CNT_MISS,
      INDEX_CNT_WALK,
      INDEX_CNT_FAULT,
      INDEX_CNT_INV,
      INDEX_CNT_WALK_READ: is_register = 1'b1;
      default:             is_register = 1'b0;
    endcase
  endfunction

  // WRITE STROBE
  // axi_clk is clk divided by two with coincident rising edges, so
  // write_request is seen on two clk edges. The write happens on the first.
  logic write_seen;
  logic write_pulse;

  always_ff @(posedge clk) begin
    write_seen <= write_request;
  end

  assign write_pulse = write_request & ~write_seen;
  assign write_error = ~is_register(write_index);

  logic write_ctrl;
  logic write_status;
  logic write_ctx_base_lo;
  logic write_ctx_base_hi;
  logic write_host_root_lo;
  logic write_host_root_hi;

  assign write_ctrl = write_pulse & (write_index == INDEX_CTRL) & write_strobe[0];
  assign write_status = write_pulse & (write_index == INDEX_STATUS) & write_strobe[0];
  assign write_ctx_base_lo = write_pulse & (write_index == INDEX_CTX_BASE_LO);
  assign write_ctx_base_hi = write_pulse & (write_index == INDEX_CTX_BASE_HI) & write_strobe[0];
  assign write_host_root_lo = write_pulse & (write_index == INDEX_HOST_ROOT_LO);
  assign write_host_root_hi = write_pulse & (write_index == INDEX_HOST_ROOT_HI) & write_strobe[0];

  // EVENT INPUTS
  // Registered here because their sources are spread over the block.
  logic [COUNTERS-1:0] events;
  logic                inv_overflow_set;
  logic                walk_error_set;
  logic                sweep;

  always_ff @(posedge clk) begin
    events <= {ev_walk_read, ev_inv, ev_fault, ev_walk_done, ev_miss, ev_hit, ev_lookup};
    inv_overflow_set <= ev_inv_overflow;
    walk_error_set <= ev_walk_error;
    sweep <= sweep_busy;
  end

  // CTRL AND ADDRESS REGISTERS
  logic count_enable;
  logic count_clear;

  assign count_clear = write_ctrl & write_data[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable <= 1'b1;
      ctx_base <= '0;
      host_root <= '0;
    end
    else begin
      if (write_ctrl) begin
        count_enable <= write_data[0];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_ctx_base_lo & write_strobe[b]) begin
          ctx_base[8*b +: 8] <= write_data[8*b +: 8];
        end
        if (write_host_root_lo & write_strobe[b]) begin
          host_root[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
      if (write_ctx_base_hi) begin
        ctx_base[39:32] <= write_data[7:0];
      end
      if (write_host_root_hi) begin
        host_root[39:32] <= write_data[7:0];
      end
    end
  end

  // STATUS
  // A set and a write-one-to-clear in the same cycle leave the bit set.
  logic inv_overflow;
  logic walk_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      inv_overflow <= 1'b0;
      walk_error <= 1'b0;
    end
    else begin
      inv_overflow <= inv_overflow_set | (inv_overflow & ~(write_status & write_data[1]));
      walk_error <= walk_error_set | (walk_error & ~(write_status & write_data[2]));
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counts;

  mmu_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .count_enable (count_enable),
    .clear        (count_clear),
    .events       (events),
    .counts       (counts)
  );

  // READ MUX
  // DOUBLE_HIT (STATUS bit 0) is reserved and reads 0 in this stepping.
  assign read_error = ~is_register(read_index);

  always_comb begin
    case (read_index)
      INDEX_ID:            read_data = ID_VALUE;
      INDEX_CTRL:          read_data = {31'd0, count_enable};
      INDEX_STATUS:        read_data = {28'd0, sweep, walk_error, inv_overflow, 1'b0};
      INDEX_CTX_BASE_LO:   read_data = ctx_base[31:0];
      INDEX_CTX_BASE_HI:   read_data = {24'd0, ctx_base[39:32]};
      INDEX_HOST_ROOT_LO:  read_data = host_root[31:0];
      INDEX_HOST_ROOT_HI:  read_data = {24'd0, host_root[39:32]};
      INDEX_CNT_LOOKUP:    read_data = counts[0];
      INDEX_CNT_HIT:       read_data = counts[1];
      INDEX_CNT_MISS:      read_data = counts[2];
      INDEX_CNT_WALK:      read_data = counts[3];
      INDEX_CNT_FAULT:     read_data = counts[4];
      INDEX_CNT_INV:       read_data = counts[5];
      INDEX_CNT_WALK_READ: read_data = counts[6];
      default:             read_data = '0;
    endcase
  end

endmodule
