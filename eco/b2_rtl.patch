diff -ruN a/rtl/mmu.sv b/rtl/mmu.sv
--- a/rtl/mmu.sv
+++ b/rtl/mmu.sv
@@ -174,6 +174,7 @@
 
   logic [39:0]  ctx_base;
   logic [39:0]  host_root;
+  logic         double_hit_off;
 
   logic         ev_lookup;
   logic         ev_hit;
@@ -296,6 +297,7 @@
     .done_write         (done_write),
     .done_marked        (done_marked),
     .done_marked_giga   (done_marked_giga),
+    .double_hit_off     (double_hit_off),
     .miss_valid         (miss_valid),
     .miss_request       (miss_request),
     .miss_double_hit    (miss_double_hit),
@@ -387,7 +389,8 @@
     .ev_walk_error   (ev_walk_error),
     .sweep_busy      (sweep_busy),
     .ctx_base        (ctx_base),
-    .host_root       (host_root)
+    .host_root       (host_root),
+    .double_hit_off  (double_hit_off)
   );
 
   // FILL BUS
diff -ruN a/rtl/mmu_config.sv b/rtl/mmu_config.sv
--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -43,7 +43,8 @@
 
   // CONFIGURATION
   output logic [39:0] ctx_base,
-  output logic [39:0] host_root
+  output logic [39:0] host_root,
+  output logic        double_hit_off
 );
 
   logic        write_request;
@@ -123,7 +124,8 @@
     .ev_walk_error   (ev_walk_error),
     .sweep_busy      (sweep_busy),
     .ctx_base        (ctx_base),
-    .host_root       (host_root)
+    .host_root       (host_root),
+    .double_hit_off  (double_hit_off)
   );
 
 endmodule
diff -ruN a/rtl/mmu_lookup_pipe.sv b/rtl/mmu_lookup_pipe.sv
--- a/rtl/mmu_lookup_pipe.sv
+++ b/rtl/mmu_lookup_pipe.sv
@@ -54,6 +54,7 @@
   input  logic         done_write,
   input  logic         done_marked,
   input  logic         done_marked_giga,
+  input  logic         double_hit_off,   // CTRL bit, read in c+3
   output logic         miss_valid,
   output request_t     miss_request,
   output logic         miss_double_hit,
@@ -495,6 +496,7 @@
   logic [3:0] entry_1g;
   page_t      select_1g;
   logic       several_sizes3;
+  logic       drop_hits3;
   logic       several_sizes;
   logic       several_giga;     // one of those sizes was 1 GB
   logic       double_giga;
@@ -505,11 +507,15 @@
   // DOUBLE HIT
   // A page held in two sizes is trusted in neither. Its lookup reaches c+4
   // with every size's hit dropped, so it is handled as a miss from there on,
-  // and the flag goes along for the status bit and the walk's mark.
+  // and the flag goes along for the status bit and the walk's mark. With
+  // double_hit_off set the hits are kept and the merge returns the larger
+  // page, while the flag still sets the status bit.
   assign several_sizes3 = (|match_4k && (|match_64k || |match_2m || giga_hit2))
                        || (|match_64k && (|match_2m || giga_hit2))
                        || (|match_2m && giga_hit2);
 
+  assign drop_hits3 = several_sizes3 && !double_hit_off;
+
   always_ff @(posedge clk) begin
     several_sizes <= several_sizes3;
     several_giga  <= several_sizes3 && giga_hit2;
@@ -525,7 +531,7 @@
     giga_flushed3 <= giga_flushed2;
   end
 
-  assign drop3 = several_sizes3 || giga_flushed3;
+  assign drop3 = drop_hits3 || giga_flushed3;
 
   mmu_way_select #(.WAYS(4), .WAY_BITS(2)) u_select4k (
     .clk      (clk),
diff -ruN a/rtl/mmu_merge.sv b/rtl/mmu_merge.sv
--- a/rtl/mmu_merge.sv
+++ b/rtl/mmu_merge.sv
@@ -11,7 +11,7 @@
   input  page_t        page_2m,
   input  logic         hit_1g,
   input  page_t        page_1g,
-  input  logic         several_sizes,  // the lookup hit in two or more sizes, which c+3 masked
+  input  logic         several_sizes,  // the lookup hit in two or more sizes
 
   // SLOT
   input  logic         lookup,
diff -ruN a/rtl/mmu_regs.sv b/rtl/mmu_regs.sv
--- a/rtl/mmu_regs.sv
+++ b/rtl/mmu_regs.sv
@@ -31,7 +31,8 @@
 
   // CONFIGURATION
   output logic [39:0] ctx_base,
-  output logic [39:0] host_root
+  output logic [39:0] host_root,
+  output logic        double_hit_off
 );
 
   // REGISTER MAP, WORD ADDRESSES
@@ -50,7 +51,7 @@
   localparam logic [9:0] INDEX_CNT_INV       = 10'h015;
   localparam logic [9:0] INDEX_CNT_WALK_READ = 10'h016;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D4D_5510 + 32'(WALKERS);   // stepping B1
+  localparam logic [31:0] ID_VALUE = 32'h4D4D_5520 + 32'(WALKERS);   // stepping B2
 
   localparam int COUNTERS = 7;
 
@@ -124,12 +125,14 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       count_enable <= 1'b1;
+      double_hit_off <= 1'b0;
       ctx_base <= '0;
       host_root <= '0;
     end
     else begin
       if (write_ctrl) begin
         count_enable <= write_data[0];
+        double_hit_off <= write_data[2];
       end
       for (int b = 0; b < 4; b++) begin
         if (write_ctx_base_lo & write_strobe[b]) begin
@@ -191,7 +194,7 @@
   always_comb begin
     case (read_index)
       INDEX_ID:            read_data = ID_VALUE;
-      INDEX_CTRL:          read_data = {31'd0, count_enable};
+      INDEX_CTRL:          read_data = {29'd0, double_hit_off, 1'b0, count_enable};
       INDEX_STATUS:        read_data = {28'd0, sweep, walk_error, inv_overflow, double_hit};
       INDEX_CTX_BASE_LO:   read_data = ctx_base[31:0];
       INDEX_CTX_BASE_HI:   read_data = {24'd0, ctx_base[39:32]};
