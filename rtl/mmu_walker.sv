// Table walker: context entry, native or nested radix walk, or hashed lookup of one miss.
module mmu_walker
  import mmu_pkg::*;
(
  input  logic         clk,               // gated
  input  logic         reset,

  // MISS
  input  logic         start,
  input  logic [39:0]  start_vpn,
  input  logic [7:0]   start_context,
  input  logic [39:0]  ctx_base,
  input  logic [39:0]  host_root,
  output logic         busy,
  output logic         result_ready,
  input  logic         release_result,
  output translation_t result,
  output logic         result_splintered, // smaller than the guest leaf
  output logic [39:0]  vpn,
  output logic [7:0]   walk_context,

  // STALE MARK
  input  logic         inv_accept,
  input  logic         flush,

  // LINE READS
  output logic         read_valid,
  output logic [45:0]  read_address,
  input  logic         read_taken,
  output logic [1:0]   read_format,
  output logic [3:0]   read_chunk,        // one-hot 128-bit entry of the line
  output logic         read_half,         // upper 64 bits of that entry
  output logic [31:0]  hash_vsid,
  output logic [15:0]  hash_pidx,
  output logic [1:0]   hash_size,
  output logic         hash_secondary,
  input  logic         entry_valid,
  input  logic [55:0]  entry,
  input  logic         entry_error,

  // WALK CACHE
  output logic         walk_probe,
  output logic [1:0]   walk_probe_level,
  input  logic         walk_probe_taken,
  input  logic         walk_result_valid,
  input  logic         walk_result_hit,
  input  logic [39:0]  walk_result_pointer,
  output logic         walk_write,
  output logic [1:0]   walk_write_level,
  output logic [39:0]  walk_write_pointer,
  input  logic         walk_write_taken,

  // GUEST-TO-HOST CACHE
  output logic         host_probe,
  output logic [39:0]  guest_page,
  input  logic         host_probe_taken,
  input  logic         host_result_valid,
  input  logic         host_result_hit,
  input  logic [39:0]  host_result_page,
  input  logic [1:0]   host_result_size,
  input  logic [2:0]   host_result_rwx,
  output logic         host_write,
  output logic [39:0]  host_page,
  output logic [1:0]   host_size,
  output logic [2:0]   host_rwx,
  input  logic         host_write_taken
);

  localparam logic [1:0] FORMAT_CONTEXT = 2'd0;
  localparam logic [1:0] FORMAT_RADIX   = 2'd1;
  localparam logic [1:0] FORMAT_HASHED  = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    CONTEXT,      // context entry read, walk-cache probes beside it
    GUEST,        // guest or native table read
    HOST_PROBE,   // guest-to-host cache probe of guest_page
    HOST,         // host table read
    TRANSLATED,   // host_page holds the translation of guest_page
    HASH_GROUP,   // group number of the hashed lookup
    HASH,         // hashed line read
    DONE
  } state_t;

  state_t state;

  // HELPERS
  function automatic logic [39:0] page_mask(logic [1:0] size);
    case (size)
      SIZE_64K: page_mask = ~40'hF;
      SIZE_2M:  page_mask = ~40'h1FF;
      SIZE_1G:  page_mask = ~40'h3FFFF;
      default:  page_mask = ~40'h0;
    endcase
  endfunction

  function automatic logic [8:0] table_index(logic [2:0] level, logic [35:0] page);
    case (level)
      3'd4:    table_index = page[35:27];
      3'd3:    table_index = page[26:18];
      3'd2:    table_index = page[17:9];
      default: table_index = page[8:0];
    endcase
  endfunction

  function automatic logic [1:0] leaf_size_of(logic [2:0] level, logic size_bit);
    case (level)
      3'd3:    leaf_size_of = SIZE_1G;
      3'd2:    leaf_size_of = SIZE_2M;
      default: leaf_size_of = size_bit ? SIZE_64K : SIZE_4K;
    endcase
  endfunction

  // WALK REGISTERS
  logic [39:0] host_root_base;
  logic        nested;
  logic [1:0]  hashed_size;
  logic [4:0]  table_size;        // HTABSIZE
  logic        secondary;
  logic [2:0]  level;             // guest or native level, 4 to 1
  logic [2:0]  host_level;
  logic        leaf_purpose;      // guest_page is the guest leaf's page, not a table
  logic [39:0] table_page;        // table of level, or HTAB in a hashed walk
  logic [1:0]  leaf_size;
  logic [3:0]  leaf_rwxu;
  logic [7:0]  leaf_attr;
  logic        launch;            // build the read of the state from the registers
  logic [55:0] held;              // entry of the last read, radix format
  logic        held_ready;
  logic        held_error;
  logic        probing;
  logic        walk_probe_pending;
  logic [1:0]  probe_level;       // level of the next probe to send
  logic [1:0]  result_level;      // level of the next probe result
  logic        walk_found;
  logic        walk_write_pending;
  logic        host_probe_pending;
  logic        host_write_pending;
  logic        stale;             // no cache writes

  // HELD ENTRY FIELDS
  logic        entry_v;
  logic        entry_leaf;
  logic        entry_small;
  logic [39:0] entry_rpn;
  logic [1:0]  entry_leaf_size;
  logic [1:0]  entry_host_size;

  assign entry_v         = held[0];
  assign entry_leaf      = held[1];
  assign entry_small     = held[2];
  assign entry_rpn       = held[55:16];
  assign entry_leaf_size = leaf_size_of(level, entry_small);
  assign entry_host_size = leaf_size_of(host_level, entry_small);

  // HASHED KEY
  logic [15:0] page_index;
  logic [31:0] hash;
  logic [31:0] group_mask;
  logic [31:0] group;

  always_comb begin
    case (hashed_size)
      SIZE_64K: page_index = {4'd0, vpn[15:4]};
      SIZE_2M:  page_index = {9'd0, vpn[15:9]};
      default:  page_index = vpn[15:0];
    endcase
  end

  assign hash       = {walk_context, vpn[39:16]} ^ {14'd0, hashed_size, page_index};
  assign group_mask = ~(32'hFFFF_FFFF << table_size);
  assign group      = (secondary ? ~hash : hash) & group_mask;

  // ENTRY INDICES
  logic [8:0] guest_index;
  logic [8:0] host_index;

  assign guest_index = table_index(level, vpn[35:0]);
  assign host_index  = table_index(host_level, guest_page[35:0]);

  // GROUP LINE
  // HTAB x 4096 + 128 x group, as a line address, with the upper half
  // chosen by the carry of the lower one.
  logic [20:0] group_line_low;
  logic [19:0] group_line_plain;
  logic [19:0] group_line_carry;
  logic [19:0] group_line_high;

  assign group_line_low   = {1'b0, table_page[19:0]} + {1'b0, guest_page[24:5]};
  assign group_line_plain = table_page[39:20] + {13'd0, guest_page[31:25]};
  assign group_line_carry = table_page[39:20] + {13'd0, guest_page[31:25]} + 20'd1;
  assign group_line_high  = group_line_low[20] ? group_line_carry : group_line_plain;

  // NESTED LEAF
  logic [1:0]  final_size;
  assign final_size = (host_size < leaf_size) ? host_size : leaf_size;
  assign result_splintered = result.splintered;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= IDLE;
      launch             <= 1'b0;
      read_valid         <= 1'b0;
      held_ready         <= 1'b0;
      probing            <= 1'b0;
      walk_probe_pending <= 1'b0;
      walk_write_pending <= 1'b0;
      host_probe_pending <= 1'b0;
      host_write_pending <= 1'b0;
      stale              <= 1'b0;
    end
    else begin
      // handshakes
      if (read_taken) begin
        read_valid <= 1'b0;
      end
      if (entry_valid) begin
        held_ready <= 1'b1;
      end
      if (walk_probe_taken) begin
        walk_probe_pending <= probe_level != 2'd3;
        probe_level        <= probe_level + 2'd1;
      end
      if (walk_write_taken) begin
        walk_write_pending <= 1'b0;
      end
      if (host_probe_taken) begin
        host_probe_pending <= 1'b0;
      end
      if (host_write_taken) begin
        host_write_pending <= 1'b0;
      end
      if (inv_accept || flush) begin
        stale <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state              <= CONTEXT;
            read_valid         <= 1'b1;
            read_format        <= FORMAT_CONTEXT;
            read_chunk         <= 4'(1) << start_context[1:0];
            read_half          <= 1'b0;
            read_address       <= {ctx_base, start_context[7:2]};
            probing            <= 1'b1;
            walk_probe_pending <= 1'b1;
            probe_level        <= 2'd1;
            result_level       <= 2'd1;
            walk_found         <= 1'b0;
            walk_write_pending <= 1'b0;
            host_probe_pending <= 1'b0;
            host_write_pending <= 1'b0;
            stale              <= inv_accept || flush;
            secondary          <= 1'b0;
            result             <= '0;
          end
        end

        CONTEXT: begin
          // walk-cache probes, deepest level first and back to back
          // The results return in order. After a hit the probes still in
          // the cache are let go, and their results are ignored.
          if (walk_result_valid && probing) begin
            result_level <= result_level + 2'd1;
            if (walk_result_hit) begin
              walk_found         <= 1'b1;
              table_page         <= walk_result_pointer;
              level              <= {1'b0, result_level};
              probing            <= 1'b0;
              walk_probe_pending <= 1'b0;
            end
            else if (result_level == 2'd3) begin
              probing <= 1'b0;
            end
          end

          // context entry
          if (held_ready && !probing) begin
            held_ready <= 1'b0;
            nested     <= held[2];
            if (held_error) begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_READ_ERROR;
              state             <= DONE;
            end
            else if (!held[0] || (held[1] && held[4:3] == 2'd3)) begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_CONTEXT;
              state             <= DONE;
            end
            else if (held[1]) begin
              hashed_size <= held[4:3];
              table_size  <= held[9:5];
              table_page  <= held[55:16];
              state       <= HASH_GROUP;
            end
            else if (walk_found) begin
              state  <= GUEST;
              launch <= 1'b1;
            end
            else if (held[2]) begin
              level        <= 3'd4;
              guest_page   <= {held[55:20], vpn[39:36]};
              leaf_purpose <= 1'b0;
              host_write_pending <= 1'b0;
              host_probe_pending <= 1'b1;
              state        <= HOST_PROBE;
            end
            else begin
              level      <= 3'd4;
              table_page <= {held[55:20], vpn[39:36]};
              state      <= GUEST;
              launch     <= 1'b1;
            end
          end
        end

        GUEST: begin
          if (launch) begin
            launch       <= 1'b0;
            read_valid   <= 1'b1;
            read_format  <= FORMAT_RADIX;
            read_address <= {table_page, guest_index[8:3]};
            read_chunk   <= 4'(1) << guest_index[2:1];
            read_half    <= guest_index[0];
          end
          else if (held_ready) begin
            held_ready <= 1'b0;
            if (held_error) begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_READ_ERROR;
              state             <= DONE;
            end
            else if (!entry_v || (entry_leaf && level == 3'd4) || (!entry_leaf && level == 3'd1)) begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_NOT_PRESENT;
              state             <= DONE;
            end
            else if (entry_leaf && nested) begin
              leaf_size          <= entry_leaf_size;
              leaf_rwxu          <= held[6:3];
              leaf_attr          <= held[15:8];
              guest_page         <= (entry_rpn & page_mask(entry_leaf_size)) | (vpn & ~page_mask(entry_leaf_size));
              leaf_purpose       <= 1'b1;
              host_write_pending <= 1'b0;
              host_probe_pending <= 1'b1;
              state              <= HOST_PROBE;
            end
            else if (entry_leaf) begin
              result.size    <= entry_leaf_size;
              result.rpn     <= entry_rpn & page_mask(entry_leaf_size);
              result.attr    <= held[15:8];
              result.read    <= held[3];
              result.write   <= held[4];
              result.execute <= held[5];
              result.user    <= held[6];
              state          <= DONE;
            end
            else if (nested) begin
              level              <= level - 3'd1;
              guest_page         <= entry_rpn;
              leaf_purpose       <= 1'b0;
              host_write_pending <= 1'b0;
              host_probe_pending <= 1'b1;
              state              <= HOST_PROBE;
            end
            else begin
              level              <= level - 3'd1;
              table_page         <= entry_rpn;
              walk_write_pending <= 1'b1;
              launch             <= 1'b1;
            end
          end
        end

        HOST_PROBE: begin
          if (host_result_valid) begin
            if (host_result_hit) begin
              host_page <= host_result_page;
              host_size <= host_result_size;
              host_rwx  <= host_result_rwx;
              state     <= TRANSLATED;
            end
            else begin
              host_page  <= host_root_base + 40'(guest_page[39:36]);
              host_level <= 3'd4;
              state      <= HOST;
              launch     <= 1'b1;
            end
          end
        end

        HOST: begin
          if (launch) begin
            launch       <= 1'b0;
            read_valid   <= 1'b1;
            read_format  <= FORMAT_RADIX;
            read_address <= {host_page, host_index[8:3]};
            read_chunk   <= 4'(1) << host_index[2:1];
            read_half    <= host_index[0];
          end
          else if (held_ready) begin
            held_ready <= 1'b0;
            if (held_error) begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_READ_ERROR;
              state             <= DONE;
            end
            else if (!entry_v || (entry_leaf && host_level == 3'd4) || (!entry_leaf && host_level == 3'd1)) begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_HOST;
              state             <= DONE;
            end
            else if (entry_leaf) begin
              host_page          <= (entry_rpn & page_mask(entry_host_size)) | (guest_page & ~page_mask(entry_host_size));
              host_size          <= entry_host_size;
              host_rwx           <= held[5:3];
              host_write_pending <= 1'b1;
              state              <= TRANSLATED;
            end
            else begin
              host_page  <= entry_rpn;
              host_level <= host_level - 3'd1;
              launch     <= 1'b1;
            end
          end
        end

        TRANSLATED: begin
          if (leaf_purpose) begin
            result.size       <= final_size;
            result.rpn        <= host_page & page_mask(final_size);
            result.attr       <= leaf_attr;
            result.read       <= leaf_rwxu[0] && host_rwx[0];
            result.write      <= leaf_rwxu[1] && host_rwx[1];
            result.execute    <= leaf_rwxu[2] && host_rwx[2];
            result.user       <= leaf_rwxu[3];
            result.splintered <= host_size < leaf_size;
            state             <= DONE;
          end
          else begin
            table_page         <= host_page;
            walk_write_pending <= level != 3'd4;
            state              <= GUEST;
            launch             <= 1'b1;
          end
        end

        HASH_GROUP: begin
          guest_page <= {8'd0, group};
          state      <= HASH;
          launch     <= 1'b1;
        end

        HASH: begin
          if (launch) begin
            launch       <= 1'b0;
            read_valid   <= 1'b1;
            read_format  <= FORMAT_HASHED;
            read_address <= {group_line_high, group_line_low[19:0], guest_page[4:0], 1'b0};
          end
          else if (held_ready) begin
            held_ready <= 1'b0;
            if (held_error) begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_READ_ERROR;
              state             <= DONE;
            end
            else if (entry_v) begin
              result.size    <= hashed_size;
              result.rpn     <= entry_rpn & page_mask(hashed_size);
              result.attr    <= held[15:8];
              result.read    <= held[3];
              result.write   <= held[4];
              result.execute <= held[5];
              result.user    <= held[6];
              state          <= DONE;
            end
            else if (!read_address[0]) begin
              read_valid      <= 1'b1;
              read_address[0] <= 1'b1;
            end
            else if (!secondary) begin
              secondary <= 1'b1;
              state     <= HASH_GROUP;
            end
            else begin
              result.fault      <= 1'b1;
              result.fault_code <= FAULT_HASH_MISS;
              state             <= DONE;
            end
          end
        end

        DONE: begin
          if (release_result) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATA CAPTURED WITHOUT RESET
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      vpn            <= start_vpn;
      walk_context   <= start_context;
      host_root_base <= host_root;
    end
    if (entry_valid) begin
      held       <= entry;
      held_error <= entry_error;
    end
  end

  // OUTPUTS
  assign busy             = state != IDLE;
  assign result_ready     = state == DONE;
  assign hash_vsid        = {walk_context, vpn[39:16]};
  assign hash_pidx        = page_index;
  assign hash_size        = hashed_size;
  assign hash_secondary   = secondary;

  assign walk_probe         = walk_probe_pending;
  assign walk_probe_level   = probe_level;
  assign walk_write         = walk_write_pending && !stale;
  assign walk_write_level   = level[1:0];
  assign walk_write_pointer = table_page;

  assign host_probe = host_probe_pending;
  assign host_write = host_write_pending && !stale;

endmodule
