diff -ru a/rtl/ade.sv b/rtl/ade.sv
--- a/rtl/ade.sv
+++ b/rtl/ade.sv
@@ -106,6 +106,7 @@
   logic [NUM_BANKS-1:0]                           ev_drop_slot_range;
   logic [NUM_BANKS-1:0]                           ev_drop_slot_present;
   logic [NUM_BANKS-1:0]                           ev_complete;
+  logic [NUM_BANKS-1:0]                           holding;
   logic [NUM_BANKS-1:0][ASM_BUFFERS-1:0]          ready_valid;
   logic [NUM_BANKS-1:0][8*ASM_BUFFERS-1:0]        ready_affinity;
   logic [NUM_BANKS-1:0]                           grant;
@@ -207,6 +208,7 @@
       .ev_drop_slot_range   (ev_drop_slot_range[b]),
       .ev_drop_slot_present (ev_drop_slot_present[b]),
       .ev_complete          (ev_complete[b]),
+      .holding              (holding[b]),
       .ready_valid          (ready_valid[b]),
       .ready_affinity       (ready_affinity[b]),
       .grant                (grant[b]),
@@ -339,7 +341,8 @@
     .ev_drop_slot_range   (ev_drop_slot_range),
     .ev_drop_slot_present (ev_drop_slot_present),
     .ev_complete          (ev_complete),
-    .dispatched           (grant_core)
+    .dispatched           (grant_core),
+    .holding              (holding)
   );
 
   // SCAN
diff -ru a/rtl/ade_pkg.sv b/rtl/ade_pkg.sv
--- a/rtl/ade_pkg.sv
+++ b/rtl/ade_pkg.sv
@@ -58,6 +58,9 @@
   localparam logic [5:0] ADDR_DROP_SLOT_PRESENT = 6'h17;
   localparam logic [5:0] ADDR_FRAMES_COMPLETED0 = 6'h18;
   localparam logic [5:0] ADDR_FRAMES_DISPATCHED0 = 6'h20;
+  localparam logic [5:0] ADDR_REVISION = 6'h3F;
+
+  localparam logic [31:0] REVISION = 32'd2;
 
   // ALLOCATOR
   localparam int STARVE_GRANTS = 8;  // grants passed over before a reservation
diff -ru a/rtl/bank.sv b/rtl/bank.sv
--- a/rtl/bank.sv
+++ b/rtl/bank.sv
@@ -32,6 +32,7 @@
   output logic                     ev_drop_slot_range,
   output logic                     ev_drop_slot_present,
   output logic                     ev_complete,
+  output logic                     holding,
 
   output logic [ASM_BUFFERS-1:0]   ready_valid,
   output logic [8*ASM_BUFFERS-1:0] ready_affinity,
@@ -172,7 +173,8 @@
     .bd_write                  (bd_write),
     .bd_addr                   (bd_addr),
     .bd_wdata                  (bd_wdata),
-    .bd_operand_done           (bd_operand_done)
+    .bd_operand_done           (bd_operand_done),
+    .holding                   (holding)
   );
 
   operand_ram u_operand_ram (
diff -ru a/rtl/operand_store.sv b/rtl/operand_store.sv
--- a/rtl/operand_store.sv
+++ b/rtl/operand_store.sv
@@ -30,7 +30,9 @@
   input  logic             bd_write,
   input  logic [7:0]       bd_addr,
   input  logic [63:0]      bd_wdata,
-  output logic             bd_operand_done
+  output logic             bd_operand_done,
+
+  output logic             holding
 );
 
   localparam int DEPTH = OPERAND_QUEUE_DEPTH;
@@ -160,6 +162,8 @@
     end
   end
 
+  assign holding = held_valid;
+
   clock_gate u_held_gate (
     .clk       (clk),
     .enable    (hold_move || reset),
diff -ru a/rtl/reg_core.sv b/rtl/reg_core.sv
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -35,7 +35,8 @@
   input  logic [NUM_BANKS-1:0]           ev_drop_slot_range,
   input  logic [NUM_BANKS-1:0]           ev_drop_slot_present,
   input  logic [NUM_BANKS-1:0]           ev_complete,
-  input  logic [NUM_CORES-1:0]           dispatched
+  input  logic [NUM_CORES-1:0]           dispatched,
+  input  logic [NUM_BANKS-1:0]           holding
 );
 
   localparam int NUM_COUNTERS = 20;
@@ -309,11 +310,12 @@
     case (access_address)
       ADDR_CONTROL: read_value[0] = hold;
       ADDR_STEP: read_value[0] = step_pending;
-      ADDR_STATUS: read_value = {16'd0, credit, 6'd0, backdoor_busy, sweep_done};
+      ADDR_STATUS: read_value = {12'd0, holding, credit, 6'd0, backdoor_busy, sweep_done};
       ADDR_BD_ADDR: read_value = {19'd0, bd_mem, 2'd0, backdoor_bank, bd_addr};
       ADDR_BD_DATA_LO: read_value = bd_wdata[31:0];
       ADDR_BD_DATA_HI: read_value = bd_wdata[63:32];
       ADDR_BD_CMD: read_value = {30'd0, backdoor_busy, backdoor_done};
+      ADDR_REVISION: read_value = REVISION;
       default: begin
         for (int i = 0; i < NUM_COUNTERS; i++) begin
           if (access_address == COUNTER_ADDRESS[i]) begin
