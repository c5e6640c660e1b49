Adds STATUS.STOPPED (bit 3), a clk register set by a STOP that leaves a
sweep stripe unstarted and cleared by the write that starts a sweep.
Changes xre_cdc, xre_walker, xre. Applies after the sweep-stop patch.

--- a/rtl/xre.sv
+++ b/rtl/xre.sv
@@ -98,6 +98,7 @@ module xre #(
   logic [31:0]          reloc_base;
   logic                 sweep_start;
   logic                 sweep_stop;
+  logic                 sweep_stopping;
   logic                 sweep_busy;
   logic                 sweep_done;
   logic                 walker_idle;
@@ -445,6 +446,7 @@ module xre #(
     .cfg_sweep_last   (cfg_sweep_last),
     .sweep_start      (sweep_start),
     .sweep_stop       (sweep_stop),
+    .sweep_stopping   (sweep_stopping),
     .sweep_busy       (sweep_busy),
     .sweep_done       (sweep_done),
     .walker_idle      (walker_idle),
@@ -515,6 +517,7 @@ module xre #(
     .reloc_base         (reloc_base),
     .sweep_start        (sweep_start),
     .sweep_stop         (sweep_stop),
+    .sweep_stopping     (sweep_stopping),
     .remap_request      (remap_request),
     .remap_write        (remap_write),
     .remap_index        (remap_index),
--- a/rtl/xre_cdc.sv
+++ b/rtl/xre_cdc.sv
@@ -29,6 +29,7 @@ module xre_cdc #(
   input  logic        walker_idle,
   input  logic        host_empty,
   input  logic        sweep_busy,
+  input  logic        sweep_stopping,
   input  logic        sweep_done,
   input  logic [3:0]  discard,
   input  logic        record_valid,
@@ -88,6 +89,8 @@ module xre_cdc #(
   logic        access_remap;
   logic        register_access;
   logic        register_write;
+  logic        sweep_starting;
+  logic        status_stopped;
   logic [31:0] register_read_data;
   logic [31:0] read_data_q;
   logic        remap_request_q;
@@ -238,6 +241,21 @@ module xre_cdc #(
     end
   end
 
+  // STATUS.STOPPED, set by a STOP that leaves a stripe unstarted and
+  // cleared by the write that starts the next sweep
+  assign sweep_starting = register_write & (access_address[3:0] == REG_CTRL) & access_data[1] & access_data[0]
+                        & ~access_data[2] & ~sweep_busy;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      status_stopped <= 1'b0;
+    end else if (sweep_stopping) begin
+      status_stopped <= 1'b1;
+    end else if (sweep_starting) begin
+      status_stopped <= 1'b0;
+    end
+  end
+
   assign tunnel_read_data = read_data_q;
   assign remap_request    = remap_request_q;
   assign remap_write      = access_write;
@@ -293,7 +311,7 @@ module xre_cdc #(
     register_read_data = 32'd0;
     case (access_address[3:0])
       REG_CTRL:          register_read_data = {31'd0, cfg_enable};
-      REG_STATUS:        register_read_data = {29'd0, cfg_enable, slots_idle & walker_idle & host_empty, sweep_busy};
+      REG_STATUS:        register_read_data = {28'd0, status_stopped, cfg_enable, slots_idle & walker_idle & host_empty, sweep_busy};
       REG_DEAD_DIE:      register_read_data = {27'd0, cfg_dead_die};
       REG_SWEEP_FIRST:   register_read_data = {8'd0, cfg_sweep_first};
       REG_SWEEP_LAST:    register_read_data = {8'd0, cfg_sweep_last};
--- a/rtl/xre_walker.sv
+++ b/rtl/xre_walker.sv
@@ -17,6 +17,7 @@ module xre_walker #(
   input  logic [23:0]        cfg_sweep_last,
   input  logic               sweep_start,
   input  logic               sweep_stop,
+  output logic               sweep_stopping,
   output logic               sweep_busy,
   output logic               sweep_done,
   output logic               walker_idle,
@@ -280,6 +281,9 @@ module xre_walker #(
   assign sweep_taken    = allocate & choose_sweep;
   assign sweep_returned = chunk_done & ~chunk_host;
 
+  // A STOP leaves a stripe unstarted unless its cycle takes the last one.
+  assign sweep_stopping = sweep_stop & sweep_pending & ~(sweep_taken & sweep_at_last);
+
   // A sweep is done when no stripe is left to start and every record is back.
   assign sweep_finished = sweep_busy & ~sweep_pending & (sweep_outstanding == 5'd0);
 
