// Lookup pipeline from the slot register in c to the response registers in c+5.
module mmu_lookup_pipe
  import mmu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         giga_reset,
  input  logic         scan_en,

  // SLOT GRANTS
  input  slot_grant_t  grant,
  input  slot_grant_t  grant_next,
  input  slot_t        sequencer_slot,
  output logic         replay_waiting,
  output logic [3:0]   lookups_in_flight,

  // INSTRUCTION L1
  input  logic         l1i_req_valid,
  input  logic [39:0]  l1i_req_vpn,
  input  logic [7:0]   l1i_req_context,
  input  logic [2:0]   l1i_req_access,
  input  logic [3:0]   l1i_req_id,
  output logic         l1i_rsp_valid,
  output logic [3:0]   l1i_rsp_id,
  output logic [39:0]  l1i_rsp_rpn,
  output logic [1:0]   l1i_rsp_size,
  output logic [7:0]   l1i_rsp_attr,
  output logic         l1i_rsp_fault,
  output logic [2:0]   l1i_rsp_fault_code,
  output logic         l1i_rsp_use_once,

  // DATA L1
  input  logic         l1d_req_valid,
  input  logic [39:0]  l1d_req_vpn,
  input  logic [7:0]   l1d_req_context,
  input  logic [2:0]   l1d_req_access,
  input  logic [3:0]   l1d_req_id,
  output logic         l1d_rsp_valid,
  output logic [3:0]   l1d_rsp_id,
  output logic [39:0]  l1d_rsp_rpn,
  output logic [1:0]   l1d_rsp_size,
  output logic [7:0]   l1d_rsp_attr,
  output logic         l1d_rsp_fault,
  output logic [2:0]   l1d_rsp_fault_code,
  output logic         l1d_rsp_use_once,

  // INVALIDATION PORT
  input  logic         inv_valid,

  // WALK UNIT
  input  logic         done_valid,
  input  request_t     done_request,
  input  translation_t done_result,
  input  logic         done_write,
  output logic         miss_valid,
  output request_t     miss_request,

  // EVENTS
  output logic         ev_lookup,
  output logic         ev_hit,
  output logic         ev_miss,
  output logic         ev_fault
);

  // SLOT REGISTER (C)

  request_t     replay_head;
  logic [2:0]   replay_count;
  slot_t        granted_slot;     // payload of a granted replay, probe or sweep slot
  slot_t        entering;
  slot_kind_t   entering_kind;
  request_t     l1i_request;
  request_t     l1d_request;

  slot_kind_t   kind1;
  slot_kind_t   kind2;
  slot_kind_t   kind3;
  slot_kind_t   kind4;
  slot_t        slot1;
  slot_t        slot2;
  slot_t        slot3;
  slot_t        slot4;
  translation_t result1;
  translation_t result2;
  translation_t result3;
  translation_t result4;

  always_ff @(posedge clk) begin
    if (grant_next.replay) begin
      granted_slot.request      <= replay_head;
      granted_slot.write        <= 1'b0;
      granted_slot.use_set      <= 1'b0;
      granted_slot.set          <= '0;
      granted_slot.context_only <= 1'b0;
    end
    else if (grant_next.probe || grant_next.clear_all) begin
      granted_slot <= sequencer_slot;
    end
  end

  assign l1i_request = '{port: 1'b0, id: l1i_req_id, vpn: l1i_req_vpn, ctx: l1i_req_context, access: l1i_req_access};
  assign l1d_request = '{port: 1'b1, id: l1d_req_id, vpn: l1d_req_vpn, ctx: l1d_req_context, access: l1d_req_access};

  // SOURCE SELECT
  // The grant is one-hot and comes from a flop, so the L1 inputs see only
  // this select before the register.
  always_comb begin
    entering = granted_slot;
    if (grant.l1i) begin
      entering.request      = l1i_request;
      entering.write        = 1'b0;
      entering.use_set      = 1'b0;
      entering.context_only = 1'b0;
    end
    if (grant.l1d) begin
      entering.request      = l1d_request;
      entering.write        = 1'b0;
      entering.use_set      = 1'b0;
      entering.context_only = 1'b0;
    end
    if (grant.done) begin
      entering.request      = done_request;
      entering.write        = done_write;
      entering.use_set      = 1'b0;
      entering.context_only = 1'b0;
    end
    if (grant.clear) begin
      entering = slot2;
    end
  end

  // SET INDEX PER ARRAY
  logic [7:0] entering_set_4k;
  logic [7:0] entering_set_64k;
  logic [7:0] entering_set_2m;

  assign entering_set_4k  = entering.use_set ? entering.set : entering.request.vpn[7:0];
  assign entering_set_64k = entering.use_set ? entering.set : entering.request.vpn[11:4];
  assign entering_set_2m  = entering.use_set ? entering.set : entering.request.vpn[16:9];

  // REFILL VICTIM
  // A walk answer takes its victim here, a cycle before its write, to keep
  // the pseudo-LRU read out of the path to the macro enables.
  logic [1:0] victim_4k;
  logic       victim_64k;
  logic       victim_2m;
  logic [3:0] victim_1g;
  logic [3:0] entering_victim;

  always_comb begin
    case (done_result.size)
      SIZE_4K:  entering_victim = {2'd0, victim_4k};
      SIZE_64K: entering_victim = {3'd0, victim_64k};
      SIZE_2M:  entering_victim = {3'd0, victim_2m};
      default:  entering_victim = victim_1g;
    endcase
  end

  assign entering_kind.lookup    = (grant.l1i && l1i_req_valid) || (grant.l1d && l1d_req_valid) || grant.replay;
  assign entering_kind.replay    = grant.replay;
  assign entering_kind.done      = grant.done && done_valid;
  assign entering_kind.probe     = grant.probe;
  assign entering_kind.clear     = grant.clear;
  assign entering_kind.clear_all = grant.clear_all;

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      kind1 <= '0;
      kind2 <= '0;
      kind3 <= '0;
      kind4 <= '0;
    end
    else begin
      kind1 <= entering_kind;
      kind2 <= kind1;
      kind3 <= kind2;
      kind4 <= kind3;
    end
  end

  logic [7:0] set_4k;
  logic [7:0] set_64k;
  logic [7:0] set_2m;
  logic [3:0] victim1;

  always_ff @(posedge clk) begin
    if (entering_kind != '0) begin
      slot1   <= entering;
      set_4k  <= entering_set_4k;
      set_64k <= entering_set_64k;
      set_2m  <= entering_set_2m;
    end
    if (entering_kind.done) begin
      victim1 <= entering_victim;
    end
    if (kind1 != '0) begin
      slot2 <= slot1;
    end
    if (kind2 != '0) begin
      slot3 <= slot2;
    end
    if (kind3 != '0) begin
      slot4 <= slot3;
    end
  end

  always_ff @(posedge clk) begin
    if (entering_kind.done) begin
      result1 <= done_result;
    end
    if (kind1.done) begin
      result2 <= result1;
    end
    if (kind2.done) begin
      result3 <= result2;
    end
    if (kind3.done) begin
      result4 <= result3;
    end
  end

  // C+1: ADDRESS, ENABLES AND WRITE DATA

  logic       read1;
  logic       refill;
  logic       refill_4k;
  logic       refill_64k;
  logic       refill_2m;
  logic       refill_1g;

  logic [3:0] match_4k;        // c+2 compare registers, read by a clear slot
  logic [1:0] match_64k;
  logic [1:0] match_2m;
  logic [3:0] ce_4k;
  logic [3:0] we_4k;
  logic [1:0] ce_64k;
  logic [1:0] we_64k;
  logic [1:0] ce_2m;
  logic [1:0] we_2m;

  way_entry_t wdata_4k;
  way_entry_t wdata_64k;
  way_entry_t wdata_2m;
  page_t      refill_page;

  // REFILL TARGET
  assign read1      = kind1.lookup || kind1.probe;
  assign refill     = kind1.done && slot1.write;
  assign refill_4k  = refill && result1.size == SIZE_4K;
  assign refill_64k = refill && result1.size == SIZE_64K;
  assign refill_2m  = refill && result1.size == SIZE_2M;
  assign refill_1g  = refill && result1.size == SIZE_1G;

  // ENABLES
  for (genvar w = 0; w < 4; w++) begin : g_enable_4k
    assign we_4k[w] = kind1.clear_all || (refill_4k && victim1[1:0] == 2'(w)) || (kind1.clear && match_4k[w]);
    assign ce_4k[w] = read1 || we_4k[w];
  end

  for (genvar w = 0; w < 2; w++) begin : g_enable_large
    assign we_64k[w] = kind1.clear_all || (refill_64k && victim1[0] == 1'(w)) || (kind1.clear && match_64k[w]);
    assign ce_64k[w] = read1 || we_64k[w];
    assign we_2m[w]  = kind1.clear_all || (refill_2m && victim1[0] == 1'(w)) || (kind1.clear && match_2m[w]);
    assign ce_2m[w]  = read1 || we_2m[w];
  end

  // WRITE DATA
  // Clears write the all-zero word.
  assign refill_page.rpn     = result1.rpn;
  assign refill_page.attr    = result1.attr;
  assign refill_page.read    = result1.read;
  assign refill_page.write   = result1.write;
  assign refill_page.execute = result1.execute;
  assign refill_page.user    = result1.user;
  assign refill_page.splintered = result1.splintered;

  function automatic way_entry_t refill_entry(input logic enable, input logic [31:0] tag, input logic [7:0] ctx,
                                              input page_t page);
    way_entry_t entry;
    entry         = '0;
    entry.valid   = enable;
    entry.ctx     = enable ? ctx : '0;
    entry.tag     = enable ? tag : '0;
    entry.rpn     = enable ? page.rpn : '0;
    entry.attr    = enable ? page.attr : '0;
    entry.read    = enable && page.read;
    entry.write   = enable && page.write;
    entry.execute = enable && page.execute;
    entry.user    = enable && page.user;
    entry.splintered = enable && page.splintered;
    return entry;
  endfunction

  assign wdata_4k  = refill_entry(refill, slot1.request.vpn[39:8], slot1.request.ctx, refill_page);
  assign wdata_64k = refill_entry(refill, {4'd0, slot1.request.vpn[39:12]}, slot1.request.ctx, refill_page);
  assign wdata_2m  = refill_entry(refill, {9'd0, slot1.request.vpn[39:17]}, slot1.request.ctx, refill_page);

  // C+2: WAYS

  logic        compare2;
  page_t [3:0] page_4k;
  page_t [1:0] page_64k;
  page_t [1:0] page_2m;

  assign compare2 = kind2.lookup || kind2.probe;

  mmu_tlb_way #(.TAG_BITS(32)) u_tlb4k_way0 (
    .clk          (clk),
    .ce           (ce_4k[0]),
    .we           (we_4k[0]),
    .addr         (set_4k),
    .wdata        (wdata_4k),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:8]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_4k[0]),
    .page         (page_4k[0])
  );

  mmu_tlb_way #(.TAG_BITS(32)) u_tlb4k_way1 (
    .clk          (clk),
    .ce           (ce_4k[1]),
    .we           (we_4k[1]),
    .addr         (set_4k),
    .wdata        (wdata_4k),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:8]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_4k[1]),
    .page         (page_4k[1])
  );

  mmu_tlb_way #(.TAG_BITS(32)) u_tlb4k_way2 (
    .clk          (clk),
    .ce           (ce_4k[2]),
    .we           (we_4k[2]),
    .addr         (set_4k),
    .wdata        (wdata_4k),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:8]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_4k[2]),
    .page         (page_4k[2])
  );

  mmu_tlb_way #(.TAG_BITS(32)) u_tlb4k_way3 (
    .clk          (clk),
    .ce           (ce_4k[3]),
    .we           (we_4k[3]),
    .addr         (set_4k),
    .wdata        (wdata_4k),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:8]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_4k[3]),
    .page         (page_4k[3])
  );

  mmu_tlb_way #(.TAG_BITS(28)) u_tlb64k_way0 (
    .clk          (clk),
    .ce           (ce_64k[0]),
    .we           (we_64k[0]),
    .addr         (set_64k),
    .wdata        (wdata_64k),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:12]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_64k[0]),
    .page         (page_64k[0])
  );

  mmu_tlb_way #(.TAG_BITS(28)) u_tlb64k_way1 (
    .clk          (clk),
    .ce           (ce_64k[1]),
    .we           (we_64k[1]),
    .addr         (set_64k),
    .wdata        (wdata_64k),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:12]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_64k[1]),
    .page         (page_64k[1])
  );

  mmu_tlb_way #(.TAG_BITS(23)) u_tlb2m_way0 (
    .clk          (clk),
    .ce           (ce_2m[0]),
    .we           (we_2m[0]),
    .addr         (set_2m),
    .wdata        (wdata_2m),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:17]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_2m[0]),
    .page         (page_2m[0])
  );

  mmu_tlb_way #(.TAG_BITS(23)) u_tlb2m_way1 (
    .clk          (clk),
    .ce           (ce_2m[1]),
    .we           (we_2m[1]),
    .addr         (set_2m),
    .wdata        (wdata_2m),
    .compare      (compare2),
    .tag          (slot2.request.vpn[39:17]),
    .ctx          (slot2.request.ctx),
    .context_only (slot2.context_only),
    .hit          (match_2m[1]),
    .page         (page_2m[1])
  );

  // 1 GB ARRAY
  logic       giga_hit2;
  logic [3:0] giga_entry2;
  page_t      giga_page2;
  logic       giga_touch;
  logic [3:0] giga_touch_entry;

  mmu_giga_array u_tlb1g (
    .clk            (clk),
    .reset          (giga_reset),
    .scan_en        (scan_en),
    .victim         (victim_1g),
    .refill         (refill_1g),
    .refill_entry   (victim1),
    .refill_context (slot1.request.ctx),
    .refill_tag     (slot1.request.vpn[39:18]),
    .refill_page    (refill_page),
    .clear          (kind1.clear),
    .clear_all      (kind1.clear_all),
    .compare        (compare2),
    .tag            (slot2.request.vpn[39:18]),
    .ctx        (slot2.request.ctx),
    .context_only   (slot2.context_only),
    .hit            (giga_hit2),
    .hit_entry      (giga_entry2),
    .page           (giga_page2),
    .touch          (giga_touch),
    .touch_entry    (giga_touch_entry)
  );

  // C+3: WAY SELECT

  logic       hit_4k;
  logic [1:0] way_4k;
  page_t      select_4k;
  logic       hit_64k;
  logic       way_64k;
  page_t      select_64k;
  logic       hit_2m;
  logic       way_2m;
  page_t      select_2m;
  logic       hit_1g;
  logic [3:0] entry_1g;
  page_t      select_1g;

  mmu_way_select #(.WAYS(4), .WAY_BITS(2)) u_select4k (
    .clk      (clk),
    .way_hit  (match_4k),
    .way_page (page_4k),
    .hit      (hit_4k),
    .way      (way_4k),
    .page     (select_4k)
  );

  mmu_way_select #(.WAYS(2), .WAY_BITS(1)) u_select64k (
    .clk      (clk),
    .way_hit  (match_64k),
    .way_page (page_64k),
    .hit      (hit_64k),
    .way      (way_64k),
    .page     (select_64k)
  );

  mmu_way_select #(.WAYS(2), .WAY_BITS(1)) u_select2m (
    .clk      (clk),
    .way_hit  (match_2m),
    .way_page (page_2m),
    .hit      (hit_2m),
    .way      (way_2m),
    .page     (select_2m)
  );

  // The 1 GB array selects in c+2, so its result waits here one cycle.
  always_ff @(posedge clk) begin
    hit_1g <= giga_hit2;
  end

  always_ff @(posedge clk) begin
    if (giga_hit2) begin
      entry_1g  <= giga_entry2;
      select_1g <= giga_page2;
    end
  end

  // C+4: MERGE, PERMISSION CHECK AND FAULT CODE

  logic         lookup_hit;
  logic         lookup_miss;
  logic [1:0]   hit_size;
  logic         respond;
  translation_t answer;

  mmu_merge u_merge (
    .hit_4k      (hit_4k),
    .page_4k     (select_4k),
    .hit_64k     (hit_64k),
    .page_64k    (select_64k),
    .hit_2m      (hit_2m),
    .page_2m     (select_2m),
    .hit_1g      (hit_1g),
    .page_1g     (select_1g),
    .lookup      (kind4.lookup),
    .done        (kind4.done),
    .done_result (result4),
    .access      (slot4.request.access),
    .lookup_hit  (lookup_hit),
    .lookup_miss (lookup_miss),
    .hit_size    (hit_size),
    .respond     (respond),
    .answer      (answer)
  );

  // REPLACEMENT UPDATE
  logic touch_4k;
  logic touch_64k;
  logic touch_2m;

  assign touch_4k         = lookup_hit && hit_size == SIZE_4K;
  assign touch_64k        = lookup_hit && hit_size == SIZE_64K;
  assign touch_2m         = lookup_hit && hit_size == SIZE_2M;
  assign giga_touch       = lookup_hit && hit_size == SIZE_1G;
  assign giga_touch_entry = entry_1g;

  mmu_plru #(.SETS(256), .SET_BITS(8), .WAYS(4), .WAY_BITS(2)) u_plru4k (
    .clk          (clk),
    .clear_valid  (kind1.clear_all),
    .clear_set    (set_4k),
    .victim_set   (done_request.vpn[7:0]),
    .victim       (victim_4k),
    .refill_valid (refill_4k),
    .refill_set   (set_4k),
    .refill_way   (victim1[1:0]),
    .hit_valid    (touch_4k),
    .hit_set      (slot4.request.vpn[7:0]),
    .hit_way      (way_4k)
  );

  mmu_plru #(.SETS(256), .SET_BITS(8), .WAYS(2), .WAY_BITS(1)) u_plru64k (
    .clk          (clk),
    .clear_valid  (kind1.clear_all),
    .clear_set    (set_64k),
    .victim_set   (done_request.vpn[11:4]),
    .victim       (victim_64k),
    .refill_valid (refill_64k),
    .refill_set   (set_64k),
    .refill_way   (victim1[0]),
    .hit_valid    (touch_64k),
    .hit_set      (slot4.request.vpn[11:4]),
    .hit_way      (way_64k)
  );

  mmu_plru #(.SETS(256), .SET_BITS(8), .WAYS(2), .WAY_BITS(1)) u_plru2m (
    .clk          (clk),
    .clear_valid  (kind1.clear_all),
    .clear_set    (set_2m),
    .victim_set   (done_request.vpn[16:9]),
    .victim       (victim_2m),
    .refill_valid (refill_2m),
    .refill_set   (set_2m),
    .refill_way   (victim1[0]),
    .hit_valid    (touch_2m),
    .hit_set      (slot4.request.vpn[16:9]),
    .hit_way      (way_2m)
  );

  // RECENT REFILLS
  // A refill written after a lookup read the arrays is in c+1 to c+3 when
  // the lookup reaches c+4, or is handed over in that cycle. Its walker has
  // let go of the page, so a miss that it covers is looked up again instead
  // of walked. Each refill is compared a cycle early, against the lookup in
  // c+3, to keep the compare off the walk unit's heavily loaded outputs in
  // c+4. The walk unit holds an answer steady from the cycle before its
  // handshake, so one compare with its outputs covers an answer taken in
  // this cycle or the next.
  function automatic logic covers(input logic [39:0] refill_vpn, input logic [7:0] refill_ctx,
                                  input logic [1:0] refill_size, input logic [39:0] vpn, input logic [7:0] ctx);
    logic [39:0] mask;
    case (refill_size)
      SIZE_4K:  mask = {40{1'b1}};
      SIZE_64K: mask = {{36{1'b1}}, 4'd0};
      SIZE_2M:  mask = {{31{1'b1}}, 9'd0};
      default:  mask = {{22{1'b1}}, 18'd0};
    endcase
    return refill_ctx == ctx && ((refill_vpn ^ vpn) & mask) == '0;
  endfunction

  logic [39:0] vpn3;             // lookup in c+3
  logic [7:0]  ctx3;
  logic        handover_soon;
  logic        refill2;
  logic        covered_soon;
  logic        covered;
  logic        miss_next;
  logic        replay_push;

  assign vpn3          = slot3.request.vpn;
  assign ctx3          = slot3.request.ctx;
  assign handover_soon = done_valid && done_write && (grant.done || grant_next.done);

  assign refill2 = kind2.done && slot2.write;

  assign covered_soon = (handover_soon && covers(done_request.vpn, done_request.ctx, done_result.size, vpn3, ctx3))
                     || (refill && covers(slot1.request.vpn, slot1.request.ctx, result1.size, vpn3, ctx3))
                     || (refill2 && covers(slot2.request.vpn, slot2.request.ctx, result2.size, vpn3, ctx3));

  always_ff @(posedge clk) begin
    covered <= covered_soon;
  end

  assign miss_next   = lookup_miss && !covered;
  assign replay_push = lookup_miss && covered;

  mmu_replay_queue #(.DEPTH(6), .INDEX_BITS(3)) u_replay_queue (
    .clk          (clk),
    .reset        (reset),
    .push         (replay_push),
    .push_request (slot4.request),
    .pop          (grant_next.replay),
    .head         (replay_head),
    .waiting      (replay_waiting),
    .count        (replay_count)
  );

  // INVALIDATIONS SINCE ACCEPTANCE
  // One bit for each port and id, written at the request's handshake and set
  // by every cycle of inv_valid until the response. The L1 keeps each id
  // unique while it is unanswered, so the bit belongs to one request.
  logic [15:0] inv_since_i;
  logic [15:0] inv_since_d;
  logic        accept_i;
  logic        accept_d;

  assign accept_i = grant.l1i && l1i_req_valid;
  assign accept_d = grant.l1d && l1d_req_valid;

  always_ff @(posedge clk) begin
    for (int id = 0; id < 16; id++) begin
      if (accept_i && l1i_req_id == 4'(id)) begin
        inv_since_i[id] <= inv_valid;
      end
      else begin
        inv_since_i[id] <= inv_since_i[id] || inv_valid;
      end
      if (accept_d && l1d_req_id == 4'(id)) begin
        inv_since_d[id] <= inv_valid;
      end
      else begin
        inv_since_d[id] <= inv_since_d[id] || inv_valid;
      end
    end
  end

  // C+5: RESPONSE AND MISS REGISTERS

  logic respond_i;
  logic respond_d;
  logic miss_sent;

  assign respond_i = respond && !slot4.request.port;
  assign respond_d = respond && slot4.request.port;

  // Response fields are zero in cycles without a response.
  always_ff @(posedge clk) begin
    if (reset) begin
      l1i_rsp_valid <= 1'b0;
      l1d_rsp_valid <= 1'b0;
    end
    else begin
      l1i_rsp_valid <= respond_i;
      l1d_rsp_valid <= respond_d;
    end
  end

  always_ff @(posedge clk) begin
    l1i_rsp_id         <= respond_i ? slot4.request.id : '0;
    l1i_rsp_rpn        <= respond_i ? answer.rpn : '0;
    l1i_rsp_size       <= respond_i ? answer.size : '0;
    l1i_rsp_attr       <= respond_i ? answer.attr : '0;
    l1i_rsp_fault      <= respond_i && answer.fault;
    l1i_rsp_fault_code <= respond_i ? answer.fault_code : '0;
    l1i_rsp_use_once   <= respond_i && (inv_since_i[slot4.request.id] || inv_valid || answer.splintered);
    l1d_rsp_id         <= respond_d ? slot4.request.id : '0;
    l1d_rsp_rpn        <= respond_d ? answer.rpn : '0;
    l1d_rsp_size       <= respond_d ? answer.size : '0;
    l1d_rsp_attr       <= respond_d ? answer.attr : '0;
    l1d_rsp_fault      <= respond_d && answer.fault;
    l1d_rsp_fault_code <= respond_d ? answer.fault_code : '0;
    l1d_rsp_use_once   <= respond_d && (inv_since_d[slot4.request.id] || inv_valid || answer.splintered);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
      miss_sent  <= 1'b0;
    end
    else begin
      miss_valid <= miss_next;
      miss_sent  <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_next) begin
      miss_request <= slot4.request;
    end
  end

  // LOOKUPS IN FLIGHT
  // The miss of the last cycle is counted once more, until the walk unit's
  // free count has taken it.
  assign lookups_in_flight = 4'(kind1.lookup) + 4'(kind2.lookup) + 4'(kind3.lookup) + 4'(kind4.lookup)
                           + 4'(replay_count) + 4'(miss_valid) + 4'(miss_sent);

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_lookup <= 1'b0;
      ev_hit    <= 1'b0;
      ev_miss   <= 1'b0;
      ev_fault  <= 1'b0;
    end
    else begin
      ev_lookup <= accept_i || accept_d;
      // a lookup counts once, by its first probe
      ev_hit    <= lookup_hit && !kind4.replay;
      ev_miss   <= lookup_miss && !kind4.replay;
      ev_fault  <= respond && answer.fault;
    end
  end

endmodule
