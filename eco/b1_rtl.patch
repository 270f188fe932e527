diff -ruN a/rtl/mmu.sv b/rtl/mmu.sv
--- a/rtl/mmu.sv
+++ b/rtl/mmu.sv
@@ -162,11 +162,15 @@
   logic [4:0]   miss_free;
   logic         miss_valid;
   request_t     miss_request;
+  logic         miss_double_hit;
+  logic         miss_double_giga;
   logic         done_valid;
   logic         done_ready;
   request_t     done_request;
   translation_t done_result;
   logic         done_write;
+  logic         done_marked;
+  logic         done_marked_giga;
 
   logic [39:0]  ctx_base;
   logic [39:0]  host_root;
@@ -175,6 +179,7 @@
   logic         ev_hit;
   logic         ev_miss;
   logic         ev_fault;
+  logic         ev_double_hit;
   logic         ev_inv;
   logic         ev_inv_overflow;
   logic         ev_walk_done;
@@ -289,12 +294,17 @@
     .done_request       (done_request),
     .done_result        (done_result),
     .done_write         (done_write),
+    .done_marked        (done_marked),
+    .done_marked_giga   (done_marked_giga),
     .miss_valid         (miss_valid),
     .miss_request       (miss_request),
+    .miss_double_hit    (miss_double_hit),
+    .miss_double_giga   (miss_double_giga),
     .ev_lookup          (ev_lookup),
     .ev_hit             (ev_hit),
     .ev_miss            (ev_miss),
-    .ev_fault           (ev_fault)
+    .ev_fault           (ev_fault),
+    .ev_double_hit      (ev_double_hit)
   );
 
   // WALK UNIT
@@ -307,11 +317,15 @@
     .miss_free      (miss_free),
     .miss_valid     (miss_valid),
     .miss_request   (miss_request),
+    .miss_double_hit (miss_double_hit),
+    .miss_double_giga (miss_double_giga),
     .done_valid     (done_valid),
     .done_ready     (done_ready),
     .done_request   (done_request),
     .done_result    (done_result),
     .done_write     (done_write),
+    .done_marked    (done_marked),
+    .done_marked_giga (done_marked_giga),
     .splintered_ready (splintered_ready),
     .inv_accept     (inv_accept),
     .inv_kind       (inv_accept_kind),
@@ -366,6 +380,7 @@
     .ev_miss         (ev_miss),
     .ev_walk_done    (ev_walk_done),
     .ev_fault        (ev_fault),
+    .ev_double_hit   (ev_double_hit),
     .ev_inv          (ev_inv),
     .ev_walk_read    (ev_walk_read),
     .ev_inv_overflow (ev_inv_overflow),
diff -ruN a/rtl/mmu_config.sv b/rtl/mmu_config.sv
--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -34,6 +34,7 @@
   input  logic        ev_miss,
   input  logic        ev_walk_done,
   input  logic        ev_fault,
+  input  logic        ev_double_hit,
   input  logic        ev_inv,
   input  logic        ev_walk_read,
   input  logic        ev_inv_overflow,
@@ -115,6 +116,7 @@
     .ev_miss         (ev_miss),
     .ev_walk_done    (ev_walk_done),
     .ev_fault        (ev_fault),
+    .ev_double_hit   (ev_double_hit),
     .ev_inv          (ev_inv),
     .ev_walk_read    (ev_walk_read),
     .ev_inv_overflow (ev_inv_overflow),
diff -ruN a/rtl/mmu_lookup_pipe.sv b/rtl/mmu_lookup_pipe.sv
--- a/rtl/mmu_lookup_pipe.sv
+++ b/rtl/mmu_lookup_pipe.sv
@@ -52,14 +52,19 @@
   input  request_t     done_request,
   input  translation_t done_result,
   input  logic         done_write,
+  input  logic         done_marked,
+  input  logic         done_marked_giga,
   output logic         miss_valid,
   output request_t     miss_request,
+  output logic         miss_double_hit,
+  output logic         miss_double_giga,
 
   // EVENTS
   output logic         ev_lookup,
   output logic         ev_hit,
   output logic         ev_miss,
-  output logic         ev_fault
+  output logic         ev_fault,
+  output logic         ev_double_hit
 );
 
   // SLOT REGISTER (C)
@@ -183,6 +188,7 @@
   logic [7:0] set_64k;
   logic [7:0] set_2m;
   logic [3:0] victim1;
+  logic       marked1;      // walk answer whose walk a double hit started
 
   always_ff @(posedge clk) begin
     if (entering_kind != '0) begin
@@ -193,6 +199,7 @@
     end
     if (entering_kind.done) begin
       victim1 <= entering_victim;
+      marked1 <= done_marked;
     end
     if (kind1 != '0) begin
       slot2 <= slot1;
@@ -228,6 +235,14 @@
   logic       refill_64k;
   logic       refill_2m;
   logic       refill_1g;
+  logic       purge;
+
+  logic [3:0] target_4k;       // way that receives the translation
+  logic [1:0] target_64k;
+  logic [1:0] target_2m;
+  logic [3:0] valid_4k;        // valid bit written into each way
+  logic [1:0] valid_64k;
+  logic [1:0] valid_2m;
 
   logic [3:0] match_4k;        // c+2 compare registers, read by a clear slot
   logic [1:0] match_64k;
@@ -252,17 +267,28 @@
   assign refill_2m  = refill && result1.size == SIZE_2M;
   assign refill_1g  = refill && result1.size == SIZE_1G;
 
+  // PURGE
+  // The refill of a marked walk writes every way of its page's set in all
+  // three arrays. Only its target way gets a valid entry.
+  assign purge = refill && marked1;
+
   // ENABLES
   for (genvar w = 0; w < 4; w++) begin : g_enable_4k
-    assign we_4k[w] = kind1.clear_all || (refill_4k && victim1[1:0] == 2'(w)) || (kind1.clear && match_4k[w]);
-    assign ce_4k[w] = read1 || we_4k[w];
+    assign target_4k[w] = refill_4k && victim1[1:0] == 2'(w);
+    assign we_4k[w]     = kind1.clear_all || target_4k[w] || (kind1.clear && match_4k[w]) || purge;
+    assign ce_4k[w]     = read1 || we_4k[w];
+    assign valid_4k[w]  = wdata_4k.valid && (!marked1 || target_4k[w]);
   end
 
   for (genvar w = 0; w < 2; w++) begin : g_enable_large
-    assign we_64k[w] = kind1.clear_all || (refill_64k && victim1[0] == 1'(w)) || (kind1.clear && match_64k[w]);
-    assign ce_64k[w] = read1 || we_64k[w];
-    assign we_2m[w]  = kind1.clear_all || (refill_2m && victim1[0] == 1'(w)) || (kind1.clear && match_2m[w]);
-    assign ce_2m[w]  = read1 || we_2m[w];
+    assign target_64k[w] = refill_64k && victim1[0] == 1'(w);
+    assign we_64k[w]     = kind1.clear_all || target_64k[w] || (kind1.clear && match_64k[w]) || purge;
+    assign ce_64k[w]     = read1 || we_64k[w];
+    assign valid_64k[w]  = wdata_64k.valid && (!marked1 || target_64k[w]);
+    assign target_2m[w]  = refill_2m && victim1[0] == 1'(w);
+    assign we_2m[w]      = kind1.clear_all || target_2m[w] || (kind1.clear && match_2m[w]) || purge;
+    assign ce_2m[w]      = read1 || we_2m[w];
+    assign valid_2m[w]   = wdata_2m.valid && (!marked1 || target_2m[w]);
   end
 
   // WRITE DATA
@@ -310,7 +336,7 @@
     .ce           (ce_4k[0]),
     .we           (we_4k[0]),
     .addr         (set_4k),
-    .wdata        (wdata_4k),
+    .wdata        ({wdata_4k[127:1], valid_4k[0]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:8]),
     .ctx          (slot2.request.ctx),
@@ -324,7 +350,7 @@
     .ce           (ce_4k[1]),
     .we           (we_4k[1]),
     .addr         (set_4k),
-    .wdata        (wdata_4k),
+    .wdata        ({wdata_4k[127:1], valid_4k[1]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:8]),
     .ctx          (slot2.request.ctx),
@@ -338,7 +364,7 @@
     .ce           (ce_4k[2]),
     .we           (we_4k[2]),
     .addr         (set_4k),
-    .wdata        (wdata_4k),
+    .wdata        ({wdata_4k[127:1], valid_4k[2]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:8]),
     .ctx          (slot2.request.ctx),
@@ -352,7 +378,7 @@
     .ce           (ce_4k[3]),
     .we           (we_4k[3]),
     .addr         (set_4k),
-    .wdata        (wdata_4k),
+    .wdata        ({wdata_4k[127:1], valid_4k[3]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:8]),
     .ctx          (slot2.request.ctx),
@@ -366,7 +392,7 @@
     .ce           (ce_64k[0]),
     .we           (we_64k[0]),
     .addr         (set_64k),
-    .wdata        (wdata_64k),
+    .wdata        ({wdata_64k[127:1], valid_64k[0]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:12]),
     .ctx          (slot2.request.ctx),
@@ -380,7 +406,7 @@
     .ce           (ce_64k[1]),
     .we           (we_64k[1]),
     .addr         (set_64k),
-    .wdata        (wdata_64k),
+    .wdata        ({wdata_64k[127:1], valid_64k[1]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:12]),
     .ctx          (slot2.request.ctx),
@@ -394,7 +420,7 @@
     .ce           (ce_2m[0]),
     .we           (we_2m[0]),
     .addr         (set_2m),
-    .wdata        (wdata_2m),
+    .wdata        ({wdata_2m[127:1], valid_2m[0]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:17]),
     .ctx          (slot2.request.ctx),
@@ -408,7 +434,7 @@
     .ce           (ce_2m[1]),
     .we           (we_2m[1]),
     .addr         (set_2m),
-    .wdata        (wdata_2m),
+    .wdata        ({wdata_2m[127:1], valid_2m[1]}),
     .compare      (compare2),
     .tag          (slot2.request.vpn[39:17]),
     .ctx          (slot2.request.ctx),
@@ -423,6 +449,13 @@
   page_t      giga_page2;
   logic       giga_touch;
   logic [3:0] giga_touch_entry;
+  logic       giga_flush;
+
+  // A walk marked by a double hit that took in the 1 GB array empties that
+  // array in the cycle its slot enters, through the invalidate-all input, so
+  // that its own 1 GB translation written at c+1 stays. The victim was taken
+  // before the clear.
+  assign giga_flush = entering_kind.done && done_write && done_marked_giga;
 
   mmu_giga_array u_tlb1g (
     .clk            (clk),
@@ -435,7 +468,7 @@
     .refill_tag     (slot1.request.vpn[39:18]),
     .refill_page    (refill_page),
     .clear          (kind1.clear),
-    .clear_all      (kind1.clear_all),
+    .clear_all      (kind1.clear_all || giga_flush),
     .compare        (compare2),
     .tag            (slot2.request.vpn[39:18]),
     .ctx        (slot2.request.ctx),
@@ -461,10 +494,43 @@
   logic       hit_1g;
   logic [3:0] entry_1g;
   page_t      select_1g;
+  logic       several_sizes3;
+  logic       several_sizes;
+  logic       several_giga;     // one of those sizes was 1 GB
+  logic       double_giga;
+  logic       giga_flushed2;    // the 1 GB array was emptied at the end of the last cycle
+  logic       giga_flushed3;
+  logic       drop3;
+
+  // DOUBLE HIT
+  // A page held in two sizes is trusted in neither. Its lookup reaches c+4
+  // with every size's hit dropped, so it is handled as a miss from there on,
+  // and the flag goes along for the status bit and the walk's mark.
+  assign several_sizes3 = (|match_4k && (|match_64k || |match_2m || giga_hit2))
+                       || (|match_64k && (|match_2m || giga_hit2))
+                       || (|match_2m && giga_hit2);
+
+  always_ff @(posedge clk) begin
+    several_sizes <= several_sizes3;
+    several_giga  <= several_sizes3 && giga_hit2;
+    double_giga   <= several_giga;
+  end
+
+  // A lookup whose compare came right after a marked refill emptied the 1 GB
+  // array read the SRAM sets before that refill purged them, so it may see a
+  // doubled page in its smaller size alone. Its hits are dropped too, so it
+  // is looked up again after the purge or walked.
+  always_ff @(posedge clk) begin
+    giga_flushed2 <= giga_flush;
+    giga_flushed3 <= giga_flushed2;
+  end
+
+  assign drop3 = several_sizes3 || giga_flushed3;
 
   mmu_way_select #(.WAYS(4), .WAY_BITS(2)) u_select4k (
     .clk      (clk),
     .way_hit  (match_4k),
+    .drop     (drop3),
     .way_page (page_4k),
     .hit      (hit_4k),
     .way      (way_4k),
@@ -474,6 +540,7 @@
   mmu_way_select #(.WAYS(2), .WAY_BITS(1)) u_select64k (
     .clk      (clk),
     .way_hit  (match_64k),
+    .drop     (drop3),
     .way_page (page_64k),
     .hit      (hit_64k),
     .way      (way_64k),
@@ -483,6 +550,7 @@
   mmu_way_select #(.WAYS(2), .WAY_BITS(1)) u_select2m (
     .clk      (clk),
     .way_hit  (match_2m),
+    .drop     (drop3),
     .way_page (page_2m),
     .hit      (hit_2m),
     .way      (way_2m),
@@ -491,7 +559,7 @@
 
   // The 1 GB array selects in c+2, so its result waits here one cycle.
   always_ff @(posedge clk) begin
-    hit_1g <= giga_hit2;
+    hit_1g <= giga_hit2 && !drop3;
   end
 
   always_ff @(posedge clk) begin
@@ -505,6 +573,7 @@
 
   logic         lookup_hit;
   logic         lookup_miss;
+  logic         double_hit;
   logic [1:0]   hit_size;
   logic         respond;
   translation_t answer;
@@ -518,12 +587,14 @@
     .page_2m     (select_2m),
     .hit_1g      (hit_1g),
     .page_1g     (select_1g),
+    .several_sizes (several_sizes),
     .lookup      (kind4.lookup),
     .done        (kind4.done),
     .done_result (result4),
     .access      (slot4.request.access),
     .lookup_hit  (lookup_hit),
     .lookup_miss (lookup_miss),
+    .double_hit  (double_hit),
     .hit_size    (hit_size),
     .respond     (respond),
     .answer      (answer)
@@ -737,6 +808,7 @@
       ev_hit    <= 1'b0;
       ev_miss   <= 1'b0;
       ev_fault  <= 1'b0;
+      ev_double_hit <= 1'b0;
     end
     else begin
       ev_lookup <= accept_i || accept_d;
@@ -744,7 +816,14 @@
       ev_hit    <= lookup_hit && !kind4.replay;
       ev_miss   <= lookup_miss && !kind4.replay;
       ev_fault  <= respond && answer.fault;
+      // every probe that finds a double hit, replays included
+      ev_double_hit <= double_hit;
     end
   end
 
+  // A double hit that goes on to the miss queue is in miss_valid when its
+  // event is high, so the event marks it.
+  assign miss_double_hit  = ev_double_hit;
+  assign miss_double_giga = double_giga;
+
 endmodule
diff -ruN a/rtl/mmu_merge.sv b/rtl/mmu_merge.sv
--- a/rtl/mmu_merge.sv
+++ b/rtl/mmu_merge.sv
@@ -11,6 +11,7 @@
   input  page_t        page_2m,
   input  logic         hit_1g,
   input  page_t        page_1g,
+  input  logic         several_sizes,  // the lookup hit in two or more sizes, which c+3 masked
 
   // SLOT
   input  logic         lookup,
@@ -21,6 +22,7 @@
   // OUTCOME
   output logic         lookup_hit,     // lookup with a legal access that hit
   output logic         lookup_miss,    // lookup with a legal access that missed
+  output logic         double_hit,     // lookup with a legal access that hit in two or more sizes
   output logic [1:0]   hit_size,
   output logic         respond,
   output translation_t answer
@@ -59,6 +61,7 @@
   assign lookup_hit  = lookup && !illegal && any_hit;
   assign lookup_miss = lookup && !illegal && !any_hit;
   assign respond     = done || (lookup && (illegal || any_hit));
+  assign double_hit  = lookup && !illegal && several_sizes;
 
   // SOURCE OF THE ANSWER
   always_comb begin
diff -ruN a/rtl/mmu_miss_queue.sv b/rtl/mmu_miss_queue.sv
--- a/rtl/mmu_miss_queue.sv
+++ b/rtl/mmu_miss_queue.sv
@@ -11,6 +11,8 @@
   output logic [4:0]                  miss_free,
   input  logic                        miss_valid,
   input  request_t                    miss_request,
+  input  logic                        miss_double_hit,
+  input  logic                        miss_double_giga,
 
   // ANSWERS
   output logic                        done_valid,
@@ -18,6 +20,8 @@
   output request_t                    done_request,
   output translation_t                done_result,
   output logic                        done_write,
+  output logic                        done_marked,  // the answer's walk was started by a double hit
+  output logic                        done_marked_giga,  // one that hit in the 1 GB array
 
   input  logic                        inv_accept,
 
@@ -43,7 +47,7 @@
   logic [ENTRIES-1:0]      started;
   logic [ENTRIES-1:0]      answered;   // the leader's own answer was taken a cycle ago
   logic [ENTRIES-1:0]      stale;      // walk in flight at an invalidation
-  logic [ENTRIES-1:0][3:0] link;
+  logic [ENTRIES-1:0][3:0] link;       // bits 1:0 of a leader's link mark its walk
   request_t                entry_request [ENTRIES];
 
   // START ORDER
@@ -72,6 +76,8 @@
   // this register, because the request comes from the far side of the block.
   logic     arrival_valid;
   request_t arrival;
+  logic     arrival_double_hit;
+  logic     arrival_double_giga;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -84,7 +90,9 @@
 
   always_ff @(posedge clk) begin
     if (miss_valid) begin
-      arrival <= miss_request;
+      arrival            <= miss_request;
+      arrival_double_hit <= miss_double_hit;
+      arrival_double_giga <= miss_double_giga;
     end
   end
 
@@ -197,6 +205,17 @@
   assign next_follower = answer_state == ANSWER_FOLLOWERS && (!done_valid || handshake) && follower != '0;
   assign group_end     = answer_state == ANSWER_FOLLOWERS && (!done_valid || handshake) && follower == '0;
 
+  // MARK
+  // A leader waits on no other entry, so its link holds the mark of a walk
+  // that a double hit started, which saves flops per entry. Bit 1 says that
+  // the double hit took in the 1 GB array. A double hit that joins a walk
+  // leaves it unmarked.
+  logic [3:0] arrival_link;
+
+  assign arrival_link     = joined ? match_index : {2'd0, arrival_double_giga, arrival_double_hit};
+  assign done_marked      = link[current][0];
+  assign done_marked_giga = link[current][1];
+
   // ENTRY STATE
   logic free_done;
   assign free_done = handshake && answer_state == ANSWER_FOLLOWERS;
@@ -222,7 +241,7 @@
     if (arrival_valid) begin
       entry_request[free_index] <= arrival;
       leader[free_index]        <= !joined;
-      link[free_index]          <= match_index;
+      link[free_index]          <= arrival_link;
       started[free_index]       <= 1'b0;
       answered[free_index]      <= 1'b0;
       stale[free_index]         <= 1'b0;
diff -ruN a/rtl/mmu_regs.sv b/rtl/mmu_regs.sv
--- a/rtl/mmu_regs.sv
+++ b/rtl/mmu_regs.sv
@@ -22,6 +22,7 @@
   input  logic        ev_miss,
   input  logic        ev_walk_done,
   input  logic        ev_fault,
+  input  logic        ev_double_hit,
   input  logic        ev_inv,
   input  logic        ev_walk_read,
   input  logic        ev_inv_overflow,
@@ -49,7 +50,7 @@
   localparam logic [9:0] INDEX_CNT_INV       = 10'h015;
   localparam logic [9:0] INDEX_CNT_WALK_READ = 10'h016;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D4D_5500 + 32'(WALKERS);
+  localparam logic [31:0] ID_VALUE = 32'h4D4D_5510 + 32'(WALKERS);   // stepping B1
 
   localparam int COUNTERS = 7;
 
@@ -148,16 +149,22 @@
   end
 
   // STATUS
-  // A set and a write-one-to-clear in the same cycle leave the bit set.
+  // A set and a write-one-to-clear in the same cycle leave the bit set. A
+  // double hit sets its bit straight from the event flop of the lookup
+  // pipeline, without a second register, so the bit is set two cycles after
+  // the merge.
+  logic double_hit;
   logic inv_overflow;
   logic walk_error;
 
   always_ff @(posedge clk) begin
     if (reset) begin
+      double_hit <= 1'b0;
       inv_overflow <= 1'b0;
       walk_error <= 1'b0;
     end
     else begin
+      double_hit <= ev_double_hit | (double_hit & ~(write_status & write_data[0]));
       inv_overflow <= inv_overflow_set | (inv_overflow & ~(write_status & write_data[1]));
       walk_error <= walk_error_set | (walk_error & ~(write_status & write_data[2]));
     end
@@ -179,14 +186,13 @@
   );
 
   // READ MUX
-  // DOUBLE_HIT (STATUS bit 0) is reserved and reads 0 in this stepping.
   assign read_error = ~is_register(read_index);
 
   always_comb begin
     case (read_index)
       INDEX_ID:            read_data = ID_VALUE;
       INDEX_CTRL:          read_data = {31'd0, count_enable};
-      INDEX_STATUS:        read_data = {28'd0, sweep, walk_error, inv_overflow, 1'b0};
+      INDEX_STATUS:        read_data = {28'd0, sweep, walk_error, inv_overflow, double_hit};
       INDEX_CTX_BASE_LO:   read_data = ctx_base[31:0];
       INDEX_CTX_BASE_HI:   read_data = {24'd0, ctx_base[39:32]};
       INDEX_HOST_ROOT_LO:  read_data = host_root[31:0];
diff -ruN a/rtl/mmu_walk_unit.sv b/rtl/mmu_walk_unit.sv
--- a/rtl/mmu_walk_unit.sv
+++ b/rtl/mmu_walk_unit.sv
@@ -12,6 +12,8 @@
   output logic [4:0]   miss_free,
   input  logic         miss_valid,
   input  request_t     miss_request,
+  input  logic         miss_double_hit,
+  input  logic         miss_double_giga,
 
   // ANSWERS AND REFILLS
   output logic         done_valid,
@@ -19,6 +21,8 @@
   output request_t     done_request,
   output translation_t done_result,
   output logic         done_write,
+  output logic         done_marked,
+  output logic         done_marked_giga,
   output logic         splintered_ready,  // a walk ended smaller than its guest leaf
 
   // INVALIDATIONS
@@ -126,11 +130,15 @@
     .miss_free      (miss_free),
     .miss_valid     (miss_valid),
     .miss_request   (miss_request),
+    .miss_double_hit (miss_double_hit),
+    .miss_double_giga (miss_double_giga),
     .done_valid     (done_valid),
     .done_ready     (done_ready),
     .done_request   (done_request),
     .done_result    (done_result),
     .done_write     (done_write),
+    .done_marked    (done_marked),
+    .done_marked_giga (done_marked_giga),
     .inv_accept     (inv_accept),
     .walker_busy    (busy),
     .start          (start),
diff -ruN a/rtl/mmu_way_select.sv b/rtl/mmu_way_select.sv
--- a/rtl/mmu_way_select.sv
+++ b/rtl/mmu_way_select.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                clk,
   input  logic [WAYS-1:0]     way_hit,
+  input  logic                drop,       // the lookup hit another size too
   input  page_t [WAYS-1:0]    way_page,
   output logic                hit,
   output logic [WAY_BITS-1:0] way,
@@ -36,7 +37,7 @@
 
   // C+3 REGISTER
   always_ff @(posedge clk) begin
-    hit <= any_hit;
+    hit <= any_hit && !drop;
   end
 
   always_ff @(posedge clk) begin
