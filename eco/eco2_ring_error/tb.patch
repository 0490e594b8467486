--- a/tb/extra/sdd_survivor_tb.sv
+++ b/tb/extra/sdd_survivor_tb.sv
@@ -244,8 +244,9 @@
       ring_read(REG_STATUS, status);
       if (status[8:4] == 0) break;
     end
-    // Interface, Configuration transfer: every lane holds the defaults, none held out
-    if (status !== 16'h0000) fail($sformatf("STATUS %h after the default transfers", status));
+    // Interface, Configuration transfer: every lane holds the defaults, none held out; Register ring:
+    // REVISION 1 from ECO 2 and no ADDRESS_ERROR
+    if (status !== 16'h1000) fail($sformatf("STATUS %h after the default transfers", status));
   endtask
 
   task automatic run_traffic(input real drain_ns);
--- a/tb/sdd_tb.sv
+++ b/tb/sdd_tb.sv
@@ -54,6 +54,14 @@
   localparam logic [7:0] REG_CLEVEL0 = 8'h18;
   localparam logic [7:0] REG_CISI0 = 8'h1c;
   localparam logic [15:0] ID_VALUE = 16'h5dd0;
+
+  // ECO 2: STATUS [15:12] REVISION, STATUS [9] ADDRESS_ERROR and CONTROL [2] CLEAR_ERROR. Unmapped
+  // addresses are 0x0a to 0x0f and 0x20 to 0xff, and each address of UNMAPPED is shown to set the flag alone.
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [15:0] CLEAR_ERROR = 16'h0004;
+  localparam int UNMAPPED_TRIED = 12;
+  localparam logic [7:0] UNMAPPED [UNMAPPED_TRIED] = '{8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h20, 8'h21, 8'h40, 8'h80,
+                                                        8'hc4, 8'hff};
   localparam logic [7:0] DEFAULT_CONFIG [8] = '{8'h50, 8'h70, 8'h10, 8'h30, 8'h00, 8'h00, 8'h00, 8'h00};
 
   // Ports
@@ -807,6 +815,7 @@
   logic [31:0] ring_replies [$];
   int ring_cycle = 0;
   int ring_reset_count = 0;
+  int ring_high_edges = 0;
   bit ring_monitor_on = 1'b0;
   bit ring_expect_valid [8] = '{default: 1'b0};
   logic [31:0] ring_expect_word [8];
@@ -815,8 +824,34 @@
   always @(posedge ring_clk) begin
     ring_cycle++;
     ring_reset_count = ring_rst_n ? 0 : ring_reset_count + 1;
+    ring_high_edges = ring_rst_n ? ring_high_edges + 1 : 0;
   end
 
+  // ADDRESS_ERROR as the node must hold it, from every word it takes: set by an executed request
+  // to an unmapped address, cleared by a CLEAR_ERROR write and by the reset. A STATUS response
+  // carries the flag after its own access, and REVISION, in every run.
+  bit address_error = 1'b0;
+  bit ring_expect_status [8] = '{default: 1'b0};
+  bit ring_expect_flag [8] = '{default: 1'b0};
+
+  function automatic bit ring_mapped(input logic [7:0] address);
+    return address <= REG_ERASE || (address >= REG_LEVEL0 && address <= REG_CISI0 + 8'd3);
+  endfunction
+
+  // Called at the falling edge, while ring_in_data still holds the word taken at the rising edge before.
+  function automatic void track_address_error();
+    int due;
+    due = (ring_cycle + 1) % 8;
+    ring_expect_status[due] = 1'b0;
+    if (ring_reset_count > RING_RESET_CYCLES) address_error = 1'b0;
+    if (ring_high_edges > RING_RESET_IGNORED && ring_in_valid === 1'b1 && ring_in_data[31] === 1'b1 && ring_in_data[29:24] == 6'd0) begin
+      if (!ring_mapped(ring_in_data[23:16])) address_error = 1'b1;
+      else if (ring_in_data[30] && ring_in_data[23:16] == REG_CONTROL && ring_in_data[2]) address_error = 1'b0;
+      ring_expect_status[due] = ring_in_data[23:16] == REG_STATUS;
+      ring_expect_flag[due] = address_error;
+    end
+  endfunction
+
   // One process drives the ring input and checks the output, each word exactly two cycles
   // after it was presented. Words in flight when the reset is sampled may or may not leave.
   always @(negedge ring_clk) begin
@@ -824,6 +859,7 @@
     int due;
     ring_item_t item;
     slot = ring_cycle % 8;
+    track_address_error();
     if (ring_reset_count == 1)
       for (int i = 0; i < 8; i++) ring_expect_valid[i] = 1'b0;
     if (ring_monitor_on) begin
@@ -834,6 +870,13 @@
           fail($sformatf("ring_out_valid is %b in ring cycle %0d, expected %b", ring_out_valid, ring_cycle, ring_expect_valid[slot]));
         else if (ring_out_valid && ((ring_out_data ^ ring_expect_word[slot]) & ring_expect_mask[slot]) != 0)
           fail($sformatf("ring_out_data is %h, expected %h under mask %h", ring_out_data, ring_expect_word[slot], ring_expect_mask[slot]));
+        if (ring_out_valid === 1'b1 && ring_expect_status[slot]) begin
+          if (ring_out_data[15:12] !== REVISION)
+            fail($sformatf("STATUS %h in ring cycle %0d: REVISION is %0d, expected %0d", ring_out_data[15:0], ring_cycle, ring_out_data[15:12], REVISION));
+          if (ring_out_data[11:9] !== {2'b00, ring_expect_flag[slot]})
+            fail($sformatf("STATUS %h in ring cycle %0d: [11:9] is %b, expected ADDRESS_ERROR %b", ring_out_data[15:0], ring_cycle, ring_out_data[11:9],
+                           ring_expect_flag[slot]));
+        end
         if (ring_out_valid === 1'b1) ring_replies.push_back(ring_out_data);
       end
     end
@@ -934,6 +977,41 @@
     if (status[3:0] !== lanes) fail($sformatf("%s: STATUS.HELD_OUT is %b, expected %b", what, status[3:0], lanes));
   endtask
 
+  // STATUS [15:9] from ECO 2: REVISION, and ADDRESS_ERROR as given
+  function automatic void check_status_word(input logic [31:0] word, input bit flag, input string what);
+    if (word[15:12] !== REVISION || word[11:9] !== {2'b00, flag})
+      fail($sformatf("%s: STATUS reads %h, expected REVISION %0d and ADDRESS_ERROR %b", what, word[15:0], REVISION, flag));
+  endfunction
+
+  task automatic expect_address_error(input bit flag, input string what);
+    logic [15:0] status;
+    ring_read(REG_STATUS, status);
+    check_status_word({16'h0, status}, flag, what);
+  endtask
+
+  // A request for this node whose whole response is known
+  function automatic void push_exact(input bit write, input logic [7:0] address, input logic [15:0] data, input logic [15:0] value);
+    ring_push(request_word(write, 0, address, data), {1'b0, write, 6'd0, address, value}, '1, 1'b1);
+  endfunction
+
+  // An access to an unmapped address answers 0 and sets ADDRESS_ERROR, which a STATUS read in the next
+  // cycle shows; a CLEAR_ERROR write clears it for the STATUS read after that.
+  task automatic unmapped_access(input bit write, input logic [7:0] address, input string when);
+    logic [31:0] words [$];
+    string what;
+    if (write) what = $sformatf("write of unmapped address %h%s", address, when);
+    else what = $sformatf("read of unmapped address %h%s", address, when);
+    ring_replies.delete();
+    push_exact(write, address, 16'hffff, 16'h0000);
+    ring_push_access(1'b0, REG_STATUS, 16'h0);
+    push_exact(1'b1, REG_CONTROL, CLEAR_ERROR, 16'h0000);
+    ring_push_access(1'b0, REG_STATUS, 16'h0);
+    ring_collect(4, words);
+    if (words[0][15:0] !== 16'h0000) fail($sformatf("%s answers %h, expected 0", what, words[0][15:0]));
+    check_status_word(words[1], 1'b1, {what, ", STATUS in the next cycle"});
+    check_status_word(words[3], 1'b0, {what, ", STATUS after CLEAR_ERROR"});
+  endtask
+
   // Transfers are over once STATUS shows none in progress and no commit pending.
   task automatic wait_transfers();
     logic [15:0] status;
@@ -1443,9 +1521,11 @@
     wait_lane_at(0, first + 2, 0);
     write_register(REG_LEVEL0, 16'h0011, 16'h0011);
     write_register(REG_ISI0 + 8'd2, 16'h0005, 16'h0005);
+    write_register(8'hff, 16'h0001, 16'h0000);
+    expect_address_error(1'b1, "before the ring reset");
     wait_lane_at(0, first + 5, 20);
 
-    // reset, with words in flight when it is sampled and a request ignored inside it
+    // reset, with words in flight when it is sampled and an unmapped request ignored inside it
     @(posedge ring_clk);
     #(ring_period * 0.3);
     for (int i = 0; i < 4; i++) begin
@@ -1457,7 +1537,7 @@
     ring_rst_n = 1'b0;
     repeat (3) @(posedge ring_clk);
     #(ring_period * 0.3);
-    ring_push(request_word(1'b0, 0, REG_ID, 16'h0), '0, '0, 1'b0);
+    ring_push(request_word(1'b0, 0, 8'h20, 16'h0), '0, '0, 1'b0);
     repeat (3) @(posedge ring_clk);
 
     // words presented in the first cycles after the reset are ignored, the next is answered
@@ -1469,6 +1549,7 @@
     ring_push_access(1'b0, REG_ID, 16'h0);
     ring_collect(1, words);
     if (words[0][15:0] !== ID_VALUE) fail($sformatf("first request after the ring reset answers %h", words[0]));
+    expect_address_error(1'b0, "after the ring reset");
     expect_default_config("after a ring reset");
     wait_transfers();
     delivered_before = frames_delivered;
@@ -1606,6 +1687,7 @@
     int long_discard [4] = '{0, 10, 0, 0};
     int first_discard [4] = '{5, 13, 0, 40};
     int second_discard [4] = '{3, 6, 1, 30};
+    int top_discard [4] = '{0, 110, 0, 0};
 
     lane_skew = '{0, 1, 2, 0};
     frame_spacing = 144 * lane_nominal;
@@ -1689,6 +1771,15 @@
     for (int l = 0; l < 4; l++) job_symbols[first][l] = 144 + second_discard[l];
     wait_traffic_done();
     expect_counts(0, 0, zero, 3, 0, second_discard, "long frames after a second CLEAR_COUNTS");
+
+    // Lane 1's own count, 29 so far, passes 128 with a last frame of 110 symbols over, so the top
+    // bit of its Gray code takes part in the decode.
+    write_register(REG_CONTROL, 16'h0002, 16'h0000);
+    start_burst();
+    first = send_frames(SET_NOMINAL, 6, 2);
+    job_symbols[first + 1][1] = 144 + 110;
+    wait_traffic_done();
+    expect_counts(0, 0, zero, 2, 0, top_discard, "a long frame that carries lane 1's count past 128");
   endtask
 
   // One-lane gaps that slip a lane by 100 to 180 cycles: frames are dropped, the lane is held
@@ -1787,6 +1878,35 @@
     if (fallen !== 4'b1111) fail($sformatf("TRANSFER rose and fell on lanes %b only, within %0d ring cycles of a commit", fallen, STATUS_READS));
   endtask
 
+  // A mapped register's value after reset, with no frames yet, transfers over and ADDRESS_ERROR clear
+  function automatic logic [15:0] reset_value(input logic [7:0] address);
+    if (address == REG_ID) return ID_VALUE;
+    if (address == REG_STATUS) return {REVISION, 12'h000};
+    if (address >= REG_LEVEL0 && address < REG_ISI0) return {8'h0, DEFAULT_CONFIG[int'(address - REG_LEVEL0)]};
+    if (address >= REG_CLEVEL0 && address < REG_CISI0) return {8'h0, DEFAULT_CONFIG[int'(address - REG_CLEVEL0)]};
+    return 16'h0000;
+  endfunction
+
+  // Every mapped address read, then written: CONTROL with 0, the other writable registers with their own
+  // value and the read-only ones with all ones. Each answers its reset value, and none sets ADDRESS_ERROR.
+  task automatic mapped_accesses();
+    logic [31:0] words [$];
+    logic [15:0] data;
+    int count;
+    ring_replies.delete();
+    count = 0;
+    for (int a = 0; a < 32; a++) begin
+      if (!ring_mapped(8'(a))) continue;
+      data = a == REG_CONTROL || a == REG_ERASE || (a >= REG_LEVEL0 && a < REG_CLEVEL0) ? reset_value(8'(a)) : 16'hffff;
+      push_exact(1'b0, 8'(a), 16'h0, reset_value(8'(a)));
+      push_exact(1'b1, 8'(a), data, reset_value(8'(a)));
+      count += 2;
+    end
+    ring_push_access(1'b0, REG_STATUS, 16'h0);
+    ring_collect(count + 1, words);
+    check_status_word(words[count], 1'b0, "reads and writes of every mapped address");
+  endtask
+
   task automatic test_config();
     logic [31:0] word;
     logic [31:0] words [$];
@@ -1809,29 +1929,80 @@
     ring_push(request_word(1'b1, 0, REG_ID, 16'h1234), {1'b0, 1'b1, 6'd0, REG_ID, ID_VALUE}, '1, 1'b1);
     ring_collect(6, words);
 
-    // register map after reset
+    // register map after reset, with REVISION 1 from ECO 2
     expect_register(REG_CONTROL, 16'h0000, "CONTROL after reset");
-    expect_register(REG_STATUS, 16'h0000, "STATUS after reset");
+    expect_register(REG_STATUS, {REVISION, 12'h000}, "STATUS after reset");
     expect_register(REG_FRAMES_OUT, 16'h0000, "FRAMES_OUT after reset");
     expect_register(REG_FRAMES_DROPPED, 16'h0000, "FRAMES_DROPPED after reset");
     for (int l = 0; l < 4; l++) expect_register(REG_DISCARD0 + 8'(l), 16'h0000, "DISCARD after reset");
     expect_default_config("after reset");
     expect_register(REG_ERASE, 16'h0000, "ERASE after reset");
+
+    // ADDRESS_ERROR (ECO 2) stays clear through every mapped address, requests for other nodes and
+    // passing responses, whatever their address
+    mapped_accesses();
+    ring_replies.delete();
+    word = request_word(1'b0, 1, 8'h20, 16'h0000);
+    ring_push(word, {word[31:30], 6'd0, word[23:0]}, '1, 1'b1);
+    word = request_word(1'b1, 2, 8'h0a, 16'hffff);
+    ring_push(word, {word[31:30], 6'd1, word[23:0]}, '1, 1'b1);
+    word = request_word(1'b0, 63, 8'hff, 16'h5555);
+    ring_push(word, {word[31:30], 6'd62, word[23:0]}, '1, 1'b1);
+    word = {1'b0, 1'b0, 6'd0, 8'h0f, 16'h1234};
+    ring_push(word, word, '1, 1'b1);
+    word = {1'b0, 1'b1, 6'd0, 8'hff, 16'hffff};
+    ring_push(word, word, '1, 1'b1);
+    word = {1'b0, 1'b1, 6'd9, 8'h40, 16'h0000};
+    ring_push(word, word, '1, 1'b1);
+    ring_collect(6, words);
+    expect_address_error(1'b0, "after requests for other nodes and responses at unmapped addresses");
+
+    // unmapped addresses read 0 and set it
     expect_register(8'h0f, 16'h0000, "unmapped");
     expect_register(8'h20, 16'h0000, "unmapped");
     expect_register(8'hff, 16'h0000, "unmapped");
+    expect_address_error(1'b1, "after reads of unmapped addresses");
 
-    // writes that change nothing, and field widths
+    // writes that change nothing, and field widths; STATUS answers with ADDRESS_ERROR set
     write_register(REG_LEVEL0 + 8'd1, 16'hff85, 16'h0005);
     expect_register(REG_LEVEL0 + 8'd1, 16'h0005, "LEVEL1 keeps 7 bits");
     expect_register(REG_CLEVEL0 + 8'd1, 16'h0070, "CLEVEL1 before a commit");
     write_register(REG_LEVEL0 + 8'd1, 16'h0070, 16'h0070);
     write_register(REG_CLEVEL0, 16'h0001, 16'h0050);
     write_register(REG_CISI0 + 8'd3, 16'h0011, 16'h0000);
-    write_register(REG_STATUS, 16'hffff, 16'h0000);
+    write_register(REG_STATUS, 16'hffff, {REVISION, 3'b001, 9'h000});
     write_register(REG_FRAMES_OUT, 16'h00ff, 16'h0000);
     write_register(8'h0b, 16'hffff, 16'h0000);
     write_register(REG_CONTROL, 16'h0000, 16'h0000);
+    expect_address_error(1'b1, "after a write of 0 to CONTROL");
+
+    // Only a CLEAR_ERROR write executed here clears it: not one for another node, a passing response, a
+    // CONTROL read, or CONTROL writes with [2] clear, one of them a commit
+    ring_replies.delete();
+    word = request_word(1'b1, 1, REG_CONTROL, 16'hffff);
+    ring_push(word, {word[31:30], 6'd0, word[23:0]}, '1, 1'b1);
+    word = {1'b0, 1'b1, 6'd0, REG_CONTROL, CLEAR_ERROR};
+    ring_push(word, word, '1, 1'b1);
+    push_exact(1'b0, REG_CONTROL, 16'hffff, 16'h0000);
+    push_exact(1'b1, REG_CONTROL, 16'h0002, 16'h0000);
+    push_exact(1'b1, REG_CONTROL, 16'hfffb, 16'h0001);
+    ring_push_access(1'b0, REG_STATUS, 16'h0);
+    ring_collect(6, words);
+    check_status_word(words[5], 1'b1, "CONTROL words without a CLEAR_ERROR write here");
+    wait_transfers();
+    ring_replies.delete();
+    push_exact(1'b1, REG_CONTROL, 16'hfff4, 16'h0000);
+    ring_push_access(1'b0, REG_STATUS, 16'h0);
+    ring_collect(2, words);
+    check_status_word(words[1], 1'b0, "CLEAR_ERROR with bits 15 to 3 set, STATUS in the next cycle");
+
+    // each unmapped address sets it alone, read and written, with a clear between
+    for (int i = 0; i < UNMAPPED_TRIED; i++) begin
+      unmapped_access(1'b0, UNMAPPED[i], "");
+      unmapped_access(1'b1, UNMAPPED[i], "");
+    end
+    expect_register(REG_CONTROL, 16'h0000, "CONTROL after unmapped writes");
+    expect_register(REG_ERASE, 16'h0000, "ERASE after unmapped writes");
     expect_default_config("after ignored writes");
 
     // every bit of the staged set both ways, read back apart from the writes, then committed
@@ -1854,7 +2025,9 @@
     write_register(REG_CONTROL, 16'h0002, 16'h0000);
     expect_register(REG_FRAMES_OUT, 16'd0, "FRAMES_OUT after CLEAR_COUNTS");
 
-    // each reset alone after an odd and an even number of commits
+    // each reset alone after an odd and an even number of commits; lane and core resets leave
+    // ADDRESS_ERROR set, as a ring register
+    expect_register(8'h20, 16'h0000, "unmapped");
     lane_reset_pulse(0, 1'b0);
     wait_transfers();
     run_frames(SET_ISI, 0, 2);
@@ -1871,14 +2044,21 @@
     #(60.0);
     core_reset_end();
     run_frames(SET_ISI, 6, 2);
+
+    // a ring reset clears ADDRESS_ERROR, as the first request taken after it shows
+    expect_address_error(1'b1, "after lane and core resets");
     ring_reset_pulse();
+    expect_address_error(1'b0, "first request after a ring reset");
     expect_default_config("after a ring reset");
     wait_transfers();
     run_frames(SET_NOMINAL, 0, 2);
     commit_config(SET_ISI);
     commit_config(SET_ISI);
     run_frames(SET_ISI, 1, 2);
+
+    // an unmapped request at the first edge taken after a ring reset sets ADDRESS_ERROR
     ring_reset_pulse();
+    unmapped_access(1'b0, 8'h0a, " at the first edge taken after a ring reset");
     wait_transfers();
     run_frames(SET_NOMINAL, 2, 2);
 
