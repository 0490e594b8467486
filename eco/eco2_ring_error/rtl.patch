--- a/rtl/sdd_ring_node.sv
+++ b/rtl/sdd_ring_node.sv
@@ -33,6 +33,7 @@
 );
 
   localparam logic [15:0] ID = 16'h5DD0;
+  localparam logic [3:0] REVISION = 4'd1;
   localparam logic [4*SYM_W-1:0] DEFAULT_LEVEL = {7'h30, 7'h10, 7'h70, 7'h50};
   localparam logic [4*SYM_W-1:0] DEFAULT_ISI = '0;
 
@@ -148,7 +149,7 @@
   logic [5:0] hop;
   logic [7:0] address;
   logic [SYM_W-1:0] write_value;
-  logic [1:0] write_control;
+  logic [2:0] write_control;
   logic execute;
   logic write_access;
 
@@ -157,7 +158,7 @@
   assign hop = in_data[29:24];
   assign address = in_data[23:16];
   assign write_value = in_data[SYM_W-1:0];
-  assign write_control = in_data[1:0];
+  assign write_control = in_data[2:0];
   assign execute = in_valid && is_request && hop == '0;
   assign write_access = execute && is_write;
 
@@ -166,11 +167,13 @@
   logic write_isi;
   logic commit_write;
   logic clear_write;
+  logic clear_error_write;
 
   assign write_level = write_access && address[7:2] == ADDR_LEVEL[7:2];
   assign write_isi = write_access && address[7:2] == ADDR_ISI[7:2];
   assign commit_write = write_access && address == ADDR_CONTROL && write_control[0];
   assign clear_write = write_access && address == ADDR_CONTROL && write_control[1];
+  assign clear_error_write = write_access && address == ADDR_CONTROL && write_control[2];
 
   // Staged and committed configuration
   logic [4*SYM_W-1:0] level;
@@ -253,10 +256,27 @@
     end
   end
 
+  // Address error flag: a request executed here to an unmapped address sets
+  // it, and only CLEAR_ERROR or a ring reset clears it
+  logic unmapped;
+  logic address_error;
+  logic address_error_next;
+
+  assign unmapped = address[7:5] != 3'b0 || (!address[4] && address[3] && address[2:1] != 2'b0);
+  assign address_error_next = !clear_error_write && (address_error || (execute && unmapped));
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      address_error <= 1'b0;
+    end else begin
+      address_error <= address_error_next;
+    end
+  end
+
   // Read value, as the register holds it after the access
   logic [15:0] status;
   logic [15:0] read_value;
-  assign status = {7'b0, commit_pending_next, queued | busy, held_out_sync};
+  assign status = {REVISION, 2'b0, address_error_next, commit_pending_next, queued | busy, held_out_sync};
 
   always_comb begin
     read_value = '0;
