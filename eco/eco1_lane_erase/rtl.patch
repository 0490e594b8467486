diff --git a/designs/sdd_top.json b/designs/sdd_top.json
index 1bc265f..1b95551 100644
--- a/designs/sdd_top.json
+++ b/designs/sdd_top.json
@@ -16,6 +16,8 @@
     "rtl/sdd_sram_bank.sv",
     "rtl/sdd_read_xbar.sv",
     "rtl/sdd_frame_seq.sv",
+    "rtl/sdd_lane_erase.sv",
+    "rtl/sdd_erase_register.sv",
     "rtl/sdd_ring_node.sv",
     "rtl/sdd_top.sv"
   ],
diff --git a/rtl/sdd_erase_register.sv b/rtl/sdd_erase_register.sv
new file mode 100644
index 0000000..6662d42
--- /dev/null
+++ b/rtl/sdd_erase_register.sv
@@ -0,0 +1,49 @@
+// Lane erase register of the ring node (address 0x09), in the ring clock.
+// It decodes its own accesses from the node's input register and ORs its value after the access into the
+// low bits of the response, which the node's read mux leaves at 0 for this address.
+module sdd_erase_register
+  import sdd_pkg::*;
+(
+  input  logic             ring_clk,
+  input  logic             rst_n,
+
+  // Node input register
+  input  logic             in_valid,
+  // Bits 15 to 4 of a write are ignored
+  // verilator lint_off UNUSEDSIGNAL
+  input  logic [31:0]      in_data,
+  // verilator lint_on UNUSEDSIGNAL
+
+  // Response bits 3:0, before the node's output register
+  input  logic [3:0]       response_in,
+  output logic [3:0]       response_out,
+
+  // One level per lane, to the core clock
+  output logic [LANES-1:0] erase
+);
+
+  localparam logic [7:0] ADDRESS = 8'h09;
+
+  // Access decode
+  logic execute;
+  logic hit;
+  logic write;
+  logic [LANES-1:0] erase_next;
+
+  assign execute = in_valid && in_data[31] && in_data[29:24] == '0;
+  assign hit = execute && in_data[23:16] == ADDRESS;
+  assign write = hit && in_data[30];
+  assign erase_next = write ? in_data[LANES-1:0] : erase;
+
+  // Register
+  always_ff @(posedge ring_clk) begin
+    if (!rst_n) begin
+      erase <= '0;
+    end else begin
+      erase <= erase_next;
+    end
+  end
+
+  assign response_out = response_in | (hit ? 4'(erase_next) : 4'b0);
+
+endmodule
diff --git a/rtl/sdd_lane_erase.sv b/rtl/sdd_lane_erase.sv
new file mode 100644
index 0000000..38d4ec3
--- /dev/null
+++ b/rtl/sdd_lane_erase.sv
@@ -0,0 +1,48 @@
+// Lane erasure on the core side: clears a lane's words between its FIFO and its write crossbar.
+// The erase level comes from the ring clock through its own synchronizer and is sampled only in the cycle
+// of a frame-start word, and the decision is held for the rest of that frame, so a frame is erased whole
+// or not at all however late the level changes.
+module sdd_lane_erase
+  import sdd_pkg::*;
+(
+  input  logic                       clk,
+  input  logic                       rst_n,
+
+  // Erase level, ring clock
+  input  logic                       erase,
+
+  // FIFO read side
+  input  logic                       word_valid,
+  input  logic                       word_frame_start,
+  input  logic [ENGINES*2*LLR_W-1:0] word_in,
+
+  // To the write crossbar
+  output logic [ENGINES*2*LLR_W-1:0] word_out
+);
+
+  // Crossing
+  logic erase_sync;
+
+  sdd_sync #(.WIDTH(1)) u_sync (
+    .clk(clk),
+    .d(erase),
+    .q(erase_sync)
+  );
+
+  // Frame decision
+  logic erase_now;
+  logic frame_erased;
+
+  assign erase_now = (word_valid && word_frame_start) ? erase_sync : frame_erased;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_erased <= 1'b0;
+    end else begin
+      frame_erased <= erase_now;
+    end
+  end
+
+  assign word_out = erase_now ? '0 : word_in;
+
+endmodule
diff --git a/rtl/sdd_ring_node.sv b/rtl/sdd_ring_node.sv
index aabb20d..cfc2d7d 100644
--- a/rtl/sdd_ring_node.sv
+++ b/rtl/sdd_ring_node.sv
@@ -26,7 +26,10 @@ module sdd_ring_node
   input  logic [LANES-1:0]          lane_held_out,
   input  logic [LANES-1:0][7:0]     discard_gray,
   input  logic [7:0]                frames_out_gray,
-  input  logic [7:0]                frames_dropped_gray
+  input  logic [7:0]                frames_dropped_gray,
+
+  // Lane erasure, to the core clock
+  output logic [LANES-1:0]          erase
 );
 
   localparam logic [15:0] ID = 16'h5DD0;
@@ -289,17 +292,37 @@ module sdd_ring_node
     endcase
   end
 
-  // Output register
-  always_ff @(posedge ring_clk) begin
+  // Output word
+  logic [31:0] out_next;
+
+  always_comb begin
     if (is_request && hop != '0) begin
-      ring_out_data <= {in_data[31:30], hop - 6'd1, in_data[23:0]};
+      out_next = {in_data[31:30], hop - 6'd1, in_data[23:0]};
     end else if (execute) begin
-      ring_out_data <= {1'b0, is_write, 6'b0, address, read_value};
+      out_next = {1'b0, is_write, 6'b0, address, read_value};
     end else begin
-      ring_out_data <= in_data;
+      out_next = in_data;
     end
   end
 
+  // Lane erase register, whose read value joins the low bits of the response
+  logic [3:0] erase_response;
+
+  sdd_erase_register u_erase (
+    .ring_clk(ring_clk),
+    .rst_n(ring_rst_n),
+    .in_valid(in_valid),
+    .in_data(in_data),
+    .response_in(out_next[3:0]),
+    .response_out(erase_response),
+    .erase(erase)
+  );
+
+  // Output register
+  always_ff @(posedge ring_clk) begin
+    ring_out_data <= {out_next[31:4], erase_response};
+  end
+
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       ring_out_valid <= 1'b0;
diff --git a/rtl/sdd_top.sv b/rtl/sdd_top.sv
index 70d6672..0700536 100644
--- a/rtl/sdd_top.sv
+++ b/rtl/sdd_top.sv
@@ -357,6 +357,50 @@ module sdd_top
     .rd_data(word_data[3])
   );
 
+  // Lane erasure between each FIFO and its write crossbar
+  logic [LANES-1:0] erase;
+  logic [LANES-1:0][WORD_W-1:0] word_erased;
+
+  sdd_lane_erase u_erase0 (
+    .clk(core_clk),
+    .rst_n(core_rst_sync_n),
+    .erase(erase[0]),
+    .word_valid(word_valid[0]),
+    .word_frame_start(word_frame_start[0]),
+    .word_in(word_data[0]),
+    .word_out(word_erased[0])
+  );
+
+  sdd_lane_erase u_erase1 (
+    .clk(core_clk),
+    .rst_n(core_rst_sync_n),
+    .erase(erase[1]),
+    .word_valid(word_valid[1]),
+    .word_frame_start(word_frame_start[1]),
+    .word_in(word_data[1]),
+    .word_out(word_erased[1])
+  );
+
+  sdd_lane_erase u_erase2 (
+    .clk(core_clk),
+    .rst_n(core_rst_sync_n),
+    .erase(erase[2]),
+    .word_valid(word_valid[2]),
+    .word_frame_start(word_frame_start[2]),
+    .word_in(word_data[2]),
+    .word_out(word_erased[2])
+  );
+
+  sdd_lane_erase u_erase3 (
+    .clk(core_clk),
+    .rst_n(core_rst_sync_n),
+    .erase(erase[3]),
+    .word_valid(word_valid[3]),
+    .word_frame_start(word_frame_start[3]),
+    .word_in(word_data[3]),
+    .word_out(word_erased[3])
+  );
+
   // Sequencer
   logic [LANES-1:0] write_enable;
   logic [LANES-1:0][1:0] write_slot;
@@ -399,7 +443,7 @@ module sdd_top
   sdd_write_xbar u_wxbar0 (
     .clk(core_clk),
     .rst_n(core_rst_sync_n),
-    .word_data(word_data[0]),
+    .word_data(word_erased[0]),
     .write_enable(write_enable[0]),
     .write_slot(write_slot[0]),
     .write_position(write_position[0]),
@@ -417,7 +461,7 @@ module sdd_top
   sdd_write_xbar u_wxbar1 (
     .clk(core_clk),
     .rst_n(core_rst_sync_n),
-    .word_data(word_data[1]),
+    .word_data(word_erased[1]),
     .write_enable(write_enable[1]),
     .write_slot(write_slot[1]),
     .write_position(write_position[1]),
@@ -435,7 +479,7 @@ module sdd_top
   sdd_write_xbar u_wxbar2 (
     .clk(core_clk),
     .rst_n(core_rst_sync_n),
-    .word_data(word_data[2]),
+    .word_data(word_erased[2]),
     .write_enable(write_enable[2]),
     .write_slot(write_slot[2]),
     .write_position(write_position[2]),
@@ -453,7 +497,7 @@ module sdd_top
   sdd_write_xbar u_wxbar3 (
     .clk(core_clk),
     .rst_n(core_rst_sync_n),
-    .word_data(word_data[3]),
+    .word_data(word_erased[3]),
     .write_enable(write_enable[3]),
     .write_slot(write_slot[3]),
     .write_position(write_position[3]),
@@ -722,7 +766,8 @@ module sdd_top
     .lane_held_out(held_out),
     .discard_gray(discard_gray),
     .frames_out_gray(frames_out_gray),
-    .frames_dropped_gray(frames_dropped_gray)
+    .frames_dropped_gray(frames_dropped_gray),
+    .erase(erase)
   );
 
 endmodule
