Adds CTRL.STOP (bit 2), decoded in the CTRL write cycle without a register.
It clears the walker's pending sweep and blocks the next sweep choice, and a
write with both START and STOP starts no sweep. Changes xre_cdc, xre_walker, xre.

--- a/rtl/xre_cdc.sv
+++ b/rtl/xre_cdc.sv
@@ -44,6 +44,7 @@
   output logic        reloc_load,
   output logic [31:0] reloc_base,
   output logic        sweep_start,
+  output logic        sweep_stop,
 
   output logic        remap_request,
   output logic        remap_write,
@@ -274,7 +275,7 @@
         case (access_address[3:0])
           REG_CTRL: begin
             cfg_enable  <= access_data[0];
-            sweep_start <= access_data[1] & access_data[0] & ~sweep_busy;
+            sweep_start <= access_data[1] & access_data[0] & ~access_data[2] & ~sweep_busy;
           end
           REG_DEAD_DIE:     cfg_dead_die     <= access_data[4:0];
           REG_SWEEP_FIRST:  cfg_sweep_first  <= access_data[23:0];
@@ -313,6 +314,10 @@
   assign reloc_load = register_write & (access_address[3:0] == REG_RELOC_BASE);
   assign reloc_base = access_data;
 
+  // STOP is decoded in the write cycle without a register, so the walker
+  // chooses no sweep stripe after that cycle.
+  assign sweep_stop = register_write & (access_address[3:0] == REG_CTRL) & access_data[2];
+
   // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
--- a/rtl/xre_walker.sv
+++ b/rtl/xre_walker.sv
@@ -16,6 +16,7 @@
   input  logic [23:0]        cfg_sweep_first,
   input  logic [23:0]        cfg_sweep_last,
   input  logic               sweep_start,
+  input  logic               sweep_stop,
   output logic               sweep_busy,
   output logic               sweep_done,
   output logic               walker_idle,
@@ -88,6 +89,7 @@
 
   // sweep
   logic              sweep_pending;
+  logic              sweep_left;
   logic [23:0]       sweep_next;
   logic              sweep_at_last;
   logic              sweep_in_order;
@@ -162,7 +164,9 @@
   // cycle of a start, so a host request does not pass a sweep it should follow.
   // The sweep compares are registered too, because a stripe is taken at most
   // once an epoch and never in the two cycles after a start.
-  assign host_first = host_valid & (~sweep_pending | (since_host >= cfg_host_ratio));
+  // A STOP write ends the pending sweep in its own cycle.
+  assign sweep_left = sweep_pending & ~sweep_stop;
+  assign host_first = host_valid & (~sweep_left | (since_host >= cfg_host_ratio));
 
   always_comb begin
     pointer_reservable_next = 1'b0;
@@ -186,7 +190,7 @@
       turn_clear_q       <= 1'b0;
     end else begin
       choose_host        <= cfg_enable & ~sweep_start & host_first;
-      choose_sweep       <= cfg_enable & ~sweep_start & sweep_pending & ~host_first;
+      choose_sweep       <= cfg_enable & ~sweep_start & sweep_left & ~host_first;
       pointer_reservable <= pointer_reservable_next;
       pointer_generation <= pointer_generation_next;
       sweep_at_last      <= (sweep_next == cfg_sweep_last);
@@ -305,6 +309,11 @@
         end
       end
 
+      // stop, after any stripe taken
+      if (sweep_stop) begin
+        sweep_pending <= 1'b0;
+      end
+
       if (sweep_taken & ~sweep_returned) begin
         sweep_outstanding <= sweep_outstanding + 5'd1;
       end else if (sweep_returned & ~sweep_taken) begin
--- a/rtl/xre.sv
+++ b/rtl/xre.sv
@@ -97,6 +97,7 @@
   logic                 reloc_load;
   logic [31:0]          reloc_base;
   logic                 sweep_start;
+  logic                 sweep_stop;
   logic                 sweep_busy;
   logic                 sweep_done;
   logic                 walker_idle;
@@ -443,6 +444,7 @@
     .cfg_sweep_first  (cfg_sweep_first),
     .cfg_sweep_last   (cfg_sweep_last),
     .sweep_start      (sweep_start),
+    .sweep_stop       (sweep_stop),
     .sweep_busy       (sweep_busy),
     .sweep_done       (sweep_done),
     .walker_idle      (walker_idle),
@@ -512,6 +514,7 @@
     .reloc_load         (reloc_load),
     .reloc_base         (reloc_base),
     .sweep_start        (sweep_start),
+    .sweep_stop         (sweep_stop),
     .remap_request      (remap_request),
     .remap_write        (remap_write),
     .remap_index        (remap_index),
