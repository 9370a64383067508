diff --git a/rtl/atc_apb_regs.sv b/rtl/atc_apb_regs.sv
index 746d81d..ce71219 100644
--- a/rtl/atc_apb_regs.sv
+++ b/rtl/atc_apb_regs.sv
@@ -22,6 +22,8 @@ module atc_apb_regs (
   input  logic        status_pwr_good,
   input  logic        status_rail_err,
   input  logic        status_init_err,
+  input  logic        status_fill_err,
+  input  logic        status_inv_err,
   output logic        banks_on,
   output logic        err_clr
 );
@@ -43,6 +45,8 @@ module atc_apb_regs (
   logic        pwr_good_sync;
   logic        rail_err_sync;
   logic        init_err_sync;
+  logic        fill_err_sync;
+  logic        inv_err_sync;
   logic        state_whole;
   logic [2:0]  state_code;
   logic [2:0]  status_code;
@@ -88,11 +92,11 @@ module atc_apb_regs (
   // STATUS. A sample taken while the state changes has two bits or none set,
   // and the previous state is kept for it.
   atc_sync #(
-    .WIDTH(9)
+    .WIDTH(11)
   ) u_status_sync (
     .clk(pclk),
-    .in({status_init_err, status_rail_err, status_pwr_good, status_state}),
-    .out({init_err_sync, rail_err_sync, pwr_good_sync, state_sync})
+    .in({status_inv_err, status_fill_err, status_init_err, status_rail_err, status_pwr_good, status_state}),
+    .out({inv_err_sync, fill_err_sync, init_err_sync, rail_err_sync, pwr_good_sync, state_sync})
   );
 
   always_comb begin
@@ -130,6 +134,8 @@ module atc_apb_regs (
         read_data[4] = pwr_good_sync;
         read_data[8] = rail_err_sync;
         read_data[9] = init_err_sync;
+        read_data[10] = fill_err_sync;
+        read_data[11] = inv_err_sync;
       end
       default: begin
         mapped = 1'b0;
diff --git a/rtl/atc_maint_seq.sv b/rtl/atc_maint_seq.sv
index fbdd05e..e847324 100644
--- a/rtl/atc_maint_seq.sv
+++ b/rtl/atc_maint_seq.sv
@@ -4,7 +4,8 @@
 // and the bank part of an invalidation go to the banks through one operation
 // register, only while the banks are on and only with an operation credit for
 // every target bank. An invalidation clears the 1 GB entries from the cycle
-// after it leaves, and the tracker then owes its inv_done.
+// after it leaves, and the tracker then owes its inv_done. A fill or an
+// invalidation with a reserved code sets a sticky error bit for STATUS.
 module atc_maint_seq
   import atc_pkg::*;
 #(
@@ -51,10 +52,15 @@ module atc_maint_seq
   output logic [PA_W-31:0]     giga_pa,
   output logic [PERM_W-1:0]    giga_perm,
   input  logic                 giga_done,
-  output logic                 ops_idle
+  output logic                 ops_idle,
+  input  logic                 err_clr,
+  output logic                 fill_err,
+  output logic                 inv_err
 );
 
   localparam int FILL_DEPTH = 2;
+  localparam logic [1:0] SIZE_RESERVED = 2'd3;
+  localparam logic [1:0] SCOPE_RESERVED = 2'd3;
   localparam int CREDIT_W = $clog2(OP_FIFO_DEPTH + 1);
 
   typedef struct packed {
@@ -122,6 +128,10 @@ module atc_maint_seq
   logic [1:0]           span_step;
   logic [7:0]           span_base;
   logic [7:0]           span;
+  logic                 fill_write_seen;
+  logic                 fill_taken;
+  logic                 fill_reserved;
+  logic                 inv_reserved;
 
   // Fill queue. The bank is hashed on the way in, to keep it off the issue
   // path.
@@ -415,6 +425,32 @@ module atc_maint_seq
     clear_span <= inv_span;
   end
 
+  // Reserved codes. A fill shows in the cycle after its transfer as a turn of
+  // the write pointer, and an invalidation as its first held cycle, which is
+  // never the cycle at which it leaves. Both are taken from the queue's
+  // registers to keep the fill and invalidation inputs at one load.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fill_write_seen <= 1'b0;
+    end else begin
+      fill_write_seen <= fill_write;
+    end
+  end
+
+  assign fill_taken = fill_write != fill_write_seen;
+  assign fill_reserved = fill_taken && fill_entry[fill_write_seen].size == SIZE_RESERVED;
+  assign inv_reserved = inv_held && !inv_settled && inv_entry.scope == SCOPE_RESERVED;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fill_err <= 1'b0;
+      inv_err <= 1'b0;
+    end else begin
+      fill_err <= !err_clr && (fill_err || fill_reserved);
+      inv_err <= !err_clr && (inv_err || inv_reserved);
+    end
+  end
+
   // Tracker
   atc_inv_tracker #(
     .SLOTS(SLOTS)
diff --git a/rtl/lyndhurst_atc.sv b/rtl/lyndhurst_atc.sv
index a6e8726..da004bb 100644
--- a/rtl/lyndhurst_atc.sv
+++ b/rtl/lyndhurst_atc.sv
@@ -230,6 +230,8 @@ module lyndhurst_atc
   logic                 status_pwr_good;
   logic                 status_rail_err;
   logic                 status_init_err;
+  logic                 status_fill_err;
+  logic                 status_inv_err;
   logic                 banks_on;
   logic                 err_clr;
 
@@ -540,7 +542,10 @@ module lyndhurst_atc
     .giga_pa(giga_pa),
     .giga_perm(giga_perm),
     .giga_done(giga_done),
-    .ops_idle(ops_idle)
+    .ops_idle(ops_idle),
+    .err_clr(err_clr),
+    .fill_err(status_fill_err),
+    .inv_err(status_inv_err)
   );
 
   // Power and registers
@@ -583,6 +588,8 @@ module lyndhurst_atc
     .status_pwr_good(status_pwr_good),
     .status_rail_err(status_rail_err),
     .status_init_err(status_init_err),
+    .status_fill_err(status_fill_err),
+    .status_inv_err(status_inv_err),
     .banks_on(banks_on),
     .err_clr(err_clr)
   );
