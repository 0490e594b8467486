diff --git a/designs/sdd_top.json b/designs/sdd_top.json
index 1bc265f..06eb908 100644
--- a/designs/sdd_top.json
+++ b/designs/sdd_top.json
@@ -103,10 +103,10 @@
       "+test=resets +reset=ring",
       "+test=resets +reset=rejoin",
       "+test=resets +reset=holdout",
-      "+test=frame_errors +part=framing",
-      "+test=frame_errors +part=slip",
+      "+test=frame_errors +part=all",
       "+test=config",
-      "+test=review"
+      "+test=review",
+      "+test=erase"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/sdd_tb.sv b/tb/sdd_tb.sv
index a3af0a8..fa99221 100644
--- a/tb/sdd_tb.sv
+++ b/tb/sdd_tb.sv
@@ -48,6 +48,7 @@ module sdd_tb;
   localparam logic [7:0] REG_FRAMES_OUT = 8'h03;
   localparam logic [7:0] REG_FRAMES_DROPPED = 8'h04;
   localparam logic [7:0] REG_DISCARD0 = 8'h05;
+  localparam logic [7:0] REG_ERASE = 8'h09;
   localparam logic [7:0] REG_LEVEL0 = 8'h10;
   localparam logic [7:0] REG_ISI0 = 8'h14;
   localparam logic [7:0] REG_CLEVEL0 = 8'h18;
@@ -541,6 +542,88 @@ module sdd_tb;
     end
   end
 
+  // Lane erasure
+
+  localparam int MAX_ERASE_CHANGES = 64;
+  localparam int INTACT = 0;
+  localparam int ERASED = 1;
+  localparam int EITHER = 2;
+  localparam logic [255:0] LANE_NIBBLES [4] = '{{16{16'h000f}}, {16{16'h00f0}}, {16{16'h0f00}}, {16{16'hf000}}};
+
+  // A lane's frame may take either value of ERASE when its frame start reaches the lane port
+  // up to this long before the rising ring edge at which the register changes.
+  localparam real ERASE_WINDOW_NS = 40.0;
+
+  // ERASE as the ports see it, each value with the ring edge at which it was taken
+  int erase_changes = 0;
+  real erase_time [MAX_ERASE_CHANGES];
+  logic [3:0] erase_value [MAX_ERASE_CHANGES];
+  bit erase_due = 1'b0;
+  logic [3:0] erase_next = '0;
+  int erase_low_edges = 0;
+  int erase_high_edges = 0;
+
+  // Frames checked and erased per lane, and lane parts of a frame inside a change window
+  int erase_checked [4] = '{default: 0};
+  int erase_erased [4] = '{default: 0};
+  int erase_open = 0;
+  int erase_open_erased = 0;
+
+  function automatic void log_erase(input logic [3:0] value);
+    if (erase_changes == MAX_ERASE_CHANGES) begin
+      fail("too many ERASE changes in one run");
+      return;
+    end
+    erase_time[erase_changes] = $realtime;
+    erase_value[erase_changes] = value;
+    erase_changes++;
+  endfunction
+
+  // A write taken at one edge is answered at the next, and the register changes there too. A ring
+  // reset clears it at the third edge, and the words at the first two edges after the reset are ignored.
+  always @(posedge ring_clk) begin
+    if (erase_due) log_erase(erase_next);
+    erase_due = 1'b0;
+    if (ring_rst_n !== 1'b1) begin
+      erase_high_edges = 0;
+      erase_low_edges++;
+      if (erase_low_edges == RING_RESET_CYCLES + 1) log_erase(4'h0);
+    end else begin
+      erase_low_edges = 0;
+      erase_high_edges++;
+      if (erase_high_edges > RING_RESET_IGNORED && ring_in_valid === 1'b1 && ring_in_data[31:30] == 2'b11
+          && ring_in_data[29:24] == 6'd0 && ring_in_data[23:16] == REG_ERASE) begin
+        erase_due = 1'b1;
+        erase_next = ring_in_data[3:0];
+      end
+    end
+  end
+
+  function automatic logic [3:0] erase_at(input real moment);
+    logic [3:0] value;
+    value = '0;
+    for (int k = 0; k < erase_changes; k++) if (erase_time[k] < moment) value = erase_value[k];
+    return value;
+  endfunction
+
+  // The lane port takes a frame start at the rising edge half a cycle after the driver set it. A frame
+  // not yet started on the lane is judged by the value now, so that it is intact while ERASE stays 0.
+  function automatic int erase_fate(input int id, input int lane);
+    real taken;
+    logic [3:0] value;
+    bit seen [2];
+    taken = entry_started[id][lane] ? entry_start[id][lane] + 0.5 * lane_period[lane] : $realtime;
+    value = erase_at(taken);
+    seen = '{1'b0, 1'b0};
+    seen[value[lane]] = 1'b1;
+    for (int k = 0; k < erase_changes; k++)
+      if (erase_time[k] >= taken && erase_time[k] <= taken + ERASE_WINDOW_NS) begin
+        value = erase_value[k];
+        seen[value[lane]] = 1'b1;
+      end
+    return seen[0] && seen[1] ? EITHER : seen[1] ? ERASED : INTACT;
+  endfunction
+
   // Output checker
 
   logic [255:0] out_words [BUS_WORDS];
@@ -562,12 +645,55 @@ module sdd_tb;
     core_reset_count = core_rst_n ? 0 : core_reset_count + 1;
   end
 
+  function automatic string fate_name(input int fate);
+    return fate == INTACT ? "intact" : fate == ERASED ? "erased" : "erased or intact";
+  endfunction
+
+  // Each lane's part of an output frame is either the sent frame's, exactly, or all zero.
+  bit lane_intact [4];
+  bit lane_cleared [4];
+  int lane_fate [4];
+
+  function automatic void compare_lanes(input int id, input int words);
+    logic [255:0] expected;
+    for (int l = 0; l < 4; l++) begin
+      lane_fate[l] = erase_fate(id, l);
+      lane_intact[l] = 1'b1;
+      lane_cleared[l] = 1'b1;
+    end
+    for (int j = 0; j < words; j++) begin
+      expected = bus_word(entry_set[id], entry_frame[id], j);
+      for (int l = 0; l < 4; l++) begin
+        if ((out_words[j] & LANE_NIBBLES[l]) !== (expected & LANE_NIBBLES[l])) lane_intact[l] = 1'b0;
+        if ((out_words[j] & LANE_NIBBLES[l]) !== 256'd0) lane_cleared[l] = 1'b0;
+      end
+    end
+  endfunction
+
+  // A lane inside a change window may be erased or intact, but only whole.
   function automatic bit frame_matches(input int id, input int words);
-    for (int j = 0; j < words; j++)
-      if (out_words[j] !== bus_word(entry_set[id], entry_frame[id], j)) return 1'b0;
+    compare_lanes(id, words);
+    for (int l = 0; l < 4; l++)
+      case (lane_fate[l])
+        INTACT: if (!lane_intact[l]) return 1'b0;
+        ERASED: if (!lane_cleared[l]) return 1'b0;
+        default: if (!lane_intact[l] && !lane_cleared[l]) return 1'b0;
+      endcase
     return 1'b1;
   endfunction
 
+  function automatic void count_erasure(input int id);
+    compare_lanes(id, BUS_WORDS);
+    for (int l = 0; l < 4; l++) begin
+      erase_checked[l]++;
+      if (lane_fate[l] == ERASED || (lane_fate[l] == EITHER && !lane_intact[l])) erase_erased[l]++;
+      if (lane_fate[l] == EITHER) begin
+        erase_open++;
+        if (!lane_intact[l]) erase_open_erased++;
+      end
+    end
+  endfunction
+
   // Names the first LLRs in which the output differs from a sent frame.
   function automatic void report_difference(input int id, input int words);
     logic [255:0] expected;
@@ -577,8 +703,13 @@ module sdd_tb;
     int bit_index;
     int shown;
     shown = 0;
+    compare_lanes(id, words);
+    if (lane_fate[0] != INTACT || lane_fate[1] != INTACT || lane_fate[2] != INTACT || lane_fate[3] != INTACT)
+      $display("  lanes 0 to 3 expected %s, %s, %s, %s", fate_name(lane_fate[0]), fate_name(lane_fate[1]),
+               fate_name(lane_fate[2]), fate_name(lane_fate[3]));
     for (int j = 0; j < words && shown < 4; j++) begin
       expected = bus_word(entry_set[id], entry_frame[id], j);
+      for (int l = 0; l < 4; l++) if (lane_fate[l] == ERASED) expected &= ~LANE_NIBBLES[l];
       word = word_of_cycle(j);
       for (int n = 0; n < 64 && shown < 4; n++)
         if (out_words[j][4 * n +: 4] !== expected[4 * n +: 4]) begin
@@ -626,6 +757,7 @@ module sdd_tb;
       delivered_cycle[frames_delivered] = out_first_cycle;
       delivered_time[frames_delivered] = $realtime;
       frames_delivered++;
+      count_erasure(id);
     end else begin
       frames_cut++;
     end
@@ -1088,6 +1220,27 @@ module sdd_tb;
     expect_register(REG_ID, ID_VALUE, "identifier");
   endtask
 
+  // Every domain through reset between the parts of a run, released in the order of startup()
+  task automatic reset_all();
+    core_reset_begin();
+    for (int l = 0; l < 4; l++) lane_reset_begin(l, 1'b0);
+    @(posedge ring_clk);
+    #(ring_period * 0.3);
+    ring_rst_n = 1'b0;
+    #(60.0);
+    for (int l = 0; l < 4; l++) begin
+      lane_reset_end(l);
+      #(3.0);
+    end
+    core_reset_end();
+    #(60.0);
+    @(posedge ring_clk);
+    #(ring_period * 0.3);
+    ring_rst_n = 1'b1;
+    wait_transfers();
+    expect_register(REG_ID, ID_VALUE, "identifier after the resets");
+  endtask
+
   task automatic finish_run();
     check_all_out();
     $display("frames sent %0d, delivered %0d, cut by a core reset %0d", entry_count, frames_delivered, frames_cut);
@@ -1451,6 +1604,8 @@ module sdd_tb;
     int discard [4];
     int zero [4] = '{default: 0};
     int long_discard [4] = '{0, 10, 0, 0};
+    int first_discard [4] = '{5, 13, 0, 40};
+    int second_discard [4] = '{3, 6, 1, 30};
 
     lane_skew = '{0, 1, 2, 0};
     frame_spacing = 144 * lane_nominal;
@@ -1515,6 +1670,25 @@ module sdd_tb;
     wait_traffic_done();
     expect_held_out(4'b0000, "lane 0 after its reset");
     expect_counts(frames_out, frames_dropped, discard, frames_delivered - delivered, -1, zero, "long gap");
+
+    // Long frames on lanes 0, 1 and 3, counted exactly from a CLEAR_COUNTS. Lane 1 then holds 23, so the
+    // second CLEAR_COUNTS takes a baseline with bit 2 set. The idle cycles between frames take the extra
+    // symbols, so no lane starts late.
+    frame_spacing = (144 + 48) * lane_nominal;
+    write_register(REG_CONTROL, 16'h0002, 16'h0000);
+    expect_counts(0, 0, zero, 0, 0, zero, "after CLEAR_COUNTS");
+    start_burst();
+    first = send_frames(SET_NOMINAL, 0, 3);
+    for (int l = 0; l < 4; l++) job_symbols[first + 1][l] = 144 + first_discard[l];
+    wait_traffic_done();
+    expect_counts(0, 0, zero, 3, 0, first_discard, "long frames after CLEAR_COUNTS");
+    write_register(REG_CONTROL, 16'h0002, 16'h0000);
+    expect_counts(0, 0, zero, 0, 0, zero, "after a second CLEAR_COUNTS");
+    start_burst();
+    first = send_frames(SET_NOMINAL, 3, 3);
+    for (int l = 0; l < 4; l++) job_symbols[first][l] = 144 + second_discard[l];
+    wait_traffic_done();
+    expect_counts(0, 0, zero, 3, 0, second_discard, "long frames after a second CLEAR_COUNTS");
   endtask
 
   // One-lane gaps that slip a lane by 100 to 180 cycles: frames are dropped, the lane is held
@@ -1570,6 +1744,49 @@ module sdd_tb;
     wait_traffic_done();
   endtask
 
+  // Each staged register gets a value of its own, and the second pass inverts every bit of the first.
+  function automatic logic [6:0] staged_pattern(input int pass, input int index);
+    logic [6:0] value;
+    value = {3'(index), 4'b0101};
+    return pass == 0 ? value : ~value;
+  endfunction
+
+  // LEVEL0 to ISI3, or CLEVEL0 to CISI3, written or read with the pattern as the expected answer
+  function automatic void push_staged(input bit write, input logic [7:0] base, input int pass);
+    logic [6:0] value;
+    for (int i = 0; i < 8; i++) begin
+      value = staged_pattern(pass, i);
+      ring_push(request_word(write, 0, base + 8'(i), write ? {9'h1ff, value} : 16'h0),
+                {1'b0, write, 6'd0, base + 8'(i), 9'h0, value}, '1, 1'b1);
+    end
+  endfunction
+
+  // A COMMIT write with STATUS read in each of the next ring cycles. Every lane's TRANSFER bit is high
+  // from the commit until the ring sees the acknowledge low again, so it rises and falls exactly once.
+  localparam int STATUS_READS = 20;
+
+  task automatic commit_watched();
+    logic [31:0] words [$];
+    logic [3:0] risen;
+    logic [3:0] fallen;
+    ring_replies.delete();
+    ring_push(request_word(1'b1, 0, REG_CONTROL, 16'h0001), {1'b0, 1'b1, 6'd0, REG_CONTROL, 16'h0001}, '1, 1'b1);
+    for (int i = 0; i < STATUS_READS; i++) ring_push_access(1'b0, REG_STATUS, 16'h0);
+    ring_collect(STATUS_READS + 1, words);
+    risen = '0;
+    fallen = '0;
+    for (int i = 1; i <= STATUS_READS; i++) begin
+      if (words[i][3:0] !== 4'b0000) fail($sformatf("STATUS %h after a commit shows a lane held out", words[i][15:0]));
+      for (int l = 0; l < 4; l++) begin
+        if (words[i][4 + l] === 1'b1 && fallen[l])
+          fail($sformatf("TRANSFER to lane %0d rose again %0d ring cycles after the commit", l, i));
+        if (words[i][4 + l] === 1'b1) risen[l] = 1'b1;
+        else if (risen[l]) fallen[l] = 1'b1;
+      end
+    end
+    if (fallen !== 4'b1111) fail($sformatf("TRANSFER rose and fell on lanes %b only, within %0d ring cycles of a commit", fallen, STATUS_READS));
+  endtask
+
   task automatic test_config();
     logic [31:0] word;
     logic [31:0] words [$];
@@ -1599,7 +1816,7 @@ module sdd_tb;
     expect_register(REG_FRAMES_DROPPED, 16'h0000, "FRAMES_DROPPED after reset");
     for (int l = 0; l < 4; l++) expect_register(REG_DISCARD0 + 8'(l), 16'h0000, "DISCARD after reset");
     expect_default_config("after reset");
-    expect_register(8'h09, 16'h0000, "unmapped");
+    expect_register(REG_ERASE, 16'h0000, "ERASE after reset");
     expect_register(8'h0f, 16'h0000, "unmapped");
     expect_register(8'h20, 16'h0000, "unmapped");
     expect_register(8'hff, 16'h0000, "unmapped");
@@ -1617,6 +1834,19 @@ module sdd_tb;
     write_register(REG_CONTROL, 16'h0000, 16'h0000);
     expect_default_config("after ignored writes");
 
+    // every bit of the staged set both ways, read back apart from the writes, then committed
+    for (int pass = 0; pass < 2; pass++) begin
+      ring_replies.delete();
+      push_staged(1'b1, REG_LEVEL0, pass);
+      push_staged(1'b0, REG_LEVEL0, pass);
+      ring_collect(16, words);
+    end
+    commit_watched();
+    wait_transfers();
+    ring_replies.delete();
+    push_staged(1'b0, REG_CLEVEL0, 1);
+    ring_collect(8, words);
+
     // commit of the isi set, decoded, and the counts
     commit_config(SET_ISI);
     run_frames(SET_ISI, 0, 8);
@@ -1714,11 +1944,225 @@ module sdd_tb;
     wait_traffic_done();
   endtask
 
+  // Lane erasure runs
+
+  task automatic write_erase(input logic [15:0] data);
+    write_register(REG_ERASE, data, {12'h0, data[3:0]});
+  endtask
+
+  task automatic expect_erase(input string what);
+    expect_register(REG_ERASE, {12'h0, erase_at($realtime)}, what);
+  endtask
+
+  function automatic void push_erase_write(input logic [15:0] data);
+    ring_push(request_word(1'b1, 0, REG_ERASE, data), {1'b0, 1'b1, 6'd0, REG_ERASE, 12'h0, data[3:0]}, '1, 1'b1);
+  endfunction
+
+  // Returns just after a rising ring edge, so that an access started at once is taken at the next edge.
+  task automatic ring_edge();
+    @(posedge ring_clk);
+    #(ring_period * 0.1);
+  endtask
+
+  // The ring reset between parts has cleared ERASE, so the next part starts its history and counts afresh.
+  function automatic void erase_restart();
+    erase_changes = 0;
+    erase_checked = '{default: 0};
+    erase_erased = '{default: 0};
+    erase_open = 0;
+    erase_open_erased = 0;
+  endfunction
+
+  function automatic void erase_summary();
+    $display("erased frames by lane: lane 0 %0d of %0d, lane 1 %0d of %0d, lane 2 %0d of %0d, lane 3 %0d of %0d checked, %0d lane parts in a change window, %0d of them erased",
+             erase_erased[0], erase_checked[0], erase_erased[1], erase_checked[1], erase_erased[2], erase_checked[2],
+             erase_erased[3], erase_checked[3], erase_open, erase_open_erased);
+  endfunction
+
+  // One lane, each lane in turn and all four in mid-traffic, then set and clear swept across the frame starts.
+  task automatic test_erase_traffic();
+    int first;
+    int frames_out;
+    int frames_dropped;
+    int discard [4];
+    logic [31:0] word;
+    logic [31:0] words [$];
+    expect_register(REG_ERASE, 16'h0000, "ERASE after reset");
+
+    // a forwarded request and a passing response at the register's address leave it alone
+    ring_replies.delete();
+    word = request_word(1'b1, 2, REG_ERASE, 16'h000f);
+    ring_push(word, {word[31:30], 6'd1, word[23:0]}, '1, 1'b1);
+    word = {1'b0, 1'b1, 6'd0, REG_ERASE, 16'h000f};
+    ring_push(word, word, '1, 1'b1);
+    ring_collect(2, words);
+    expect_erase("ERASE after forwarded and passing words");
+
+    // write data above bit 3 is dropped
+    write_erase(16'hfff0);
+    write_erase(16'h5a3c);
+    expect_erase("ERASE after a write with bits 15 to 4 set");
+    write_erase(16'h0000);
+    expect_erase("ERASE cleared");
+
+    lane_skew = '{0, 3, 1, 5};
+    frame_spacing = 144 * lane_nominal;
+    start_burst();
+    first = send_frames(SET_NOMINAL, 0, 28);
+
+    // lane 2 alone, set and cleared in mid-frame
+    wait_lane_at(0, first + 1, 70);
+    write_erase(16'h0004);
+    wait_lane_at(0, first + 4, 20);
+    write_erase(16'h0000);
+
+    // each lane in turn for two frames, then all four
+    for (int lane = 0; lane < 4; lane++) begin
+      wait_lane_at(0, first + 5 + 2 * lane, 90);
+      write_erase(16'(1 << lane));
+      expect_erase($sformatf("ERASE with lane %0d", lane));
+    end
+    wait_lane_at(0, first + 13, 40);
+    write_erase(16'h000f);
+    wait_lane_at(0, first + 15, 110);
+    write_erase(16'h0000);
+
+    // The change reaches the register 15 to 25 ns after the wait, so from step 2 to 6 it falls
+    // inside lane 0's window before the next frame start, and the skews move the other lanes.
+    for (int step = 0; step < 10; step++) begin
+      wait_lane_at(0, first + 17 + step, 76 + 7 * step);
+      write_erase(step % 2 == 0 ? 16'h000f : 16'h0000);
+    end
+    wait_traffic_done();
+
+    read_counts(frames_out, frames_dropped, discard);
+    if (frames_out != (frames_delivered & 255)) fail($sformatf("FRAMES_OUT is %0d after %0d frames", frames_out, frames_delivered));
+    if (frames_dropped != 0) fail($sformatf("FRAMES_DROPPED is %0d with erasure", frames_dropped));
+    for (int l = 0; l < 4; l++) if (discard[l] != 0) fail($sformatf("DISCARD%0d is %0d", l, discard[l]));
+    expect_held_out(4'b0000, "erasure traffic");
+    expect_erase("ERASE at the end");
+    if (erase_open == 0) fail("bench: no lane's frame start fell inside a change window");
+    erase_summary();
+  endtask
+
+  // ERASE against core, lane and ring resets, a held-out lane and commits.
+  task automatic test_erase_meet();
+    int first;
+    int window;
+    logic [15:0] value;
+    logic [31:0] words [$];
+    lane_skew = '{0, 2, 1, 3};
+    frame_spacing = 144 * lane_nominal;
+    write_erase(16'h0009);
+    start_burst();
+    first = send_frames(SET_NOMINAL, 0, 30);
+
+    // core resets with lanes 0 and 3 erased, a read and then a write in the first ring cycle after each
+    wait_lane_at(0, first + 2, 60);
+    core_reset_begin();
+    #(60.0);
+    ring_edge();
+    core_reset_end();
+    expect_erase("ERASE read in the first ring cycle after a core reset");
+    wait_lane_at(0, first + 5, 100);
+    core_reset_begin();
+    #(60.0);
+    ring_edge();
+    core_reset_end();
+    write_erase(16'h000b);
+
+    // lane resets with the lane's bit set, lane 1 keeping it and lane 3 having it cleared at once
+    wait_lane_at(1, first + 8, 60);
+    lane_reset_begin(1, 1'b0);
+    #(60.0);
+    ring_edge();
+    lane_reset_end(1);
+    expect_erase("ERASE read in the first ring cycle after a lane reset");
+    wait_lane_at(3, first + 11, 60);
+    lane_reset_begin(3, 1'b0);
+    #(60.0);
+    ring_edge();
+    lane_reset_end(3);
+    write_erase(16'h0003);
+
+    // lane 2's bit set while the lane is in reset
+    wait_lane_at(2, first + 14, 60);
+    lane_reset_begin(2, 1'b0);
+    write_erase(16'h0007);
+    #(30.0);
+    ring_edge();
+    lane_reset_end(2);
+
+    // lane 0 held out by a gap of 100 cycles, its bit cleared meanwhile, then its reset
+    job_gap_at[first + 17][0][0] = 60;
+    job_gap_length[first + 17][0][0] = 100;
+    watch_hold_out(0, first + 17, window);
+    wait_lane_at(1, first + 19, 60);
+    expect_held_out(4'b0001, "lane 0 after a gap of 100");
+    write_erase(16'h0006);
+    wait_lane_at(1, first + 20, 30);
+    release_hold_out(0, window);
+
+    // ring resets with bits set, then a read and a write at the first edge taken after each
+    wait_lane_at(1, first + 23, 20);
+    ring_reset_pulse();
+    expect_erase("ERASE read at the first edge taken after a ring reset");
+    wait_transfers();
+    write_erase(16'h0005);
+    wait_lane_at(1, first + 26, 50);
+    ring_reset_pulse();
+    write_erase(16'h0008);
+    wait_transfers();
+    wait_traffic_done();
+
+    // a COMMIT write followed by ERASE writes in each of the next four ring cycles
+    for (int i = 0; i < 8; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, config_words[SET_ISI * 8 + i]}, {9'h0, config_words[SET_ISI * 8 + i][6:0]});
+    ring_replies.delete();
+    ring_push(request_word(1'b1, 0, REG_CONTROL, 16'h0001), {1'b0, 1'b1, 6'd0, REG_CONTROL, 16'h0001}, '1, 1'b1);
+    push_erase_write(16'h0001);
+    push_erase_write(16'hfff2);
+    push_erase_write(16'h0004);
+    push_erase_write(16'h000c);
+    ring_collect(5, words);
+    wait_transfers();
+    for (int i = 0; i < 8; i++)
+      expect_register(REG_CLEVEL0 + 8'(i), {9'h0, config_words[SET_ISI * 8 + i][6:0]}, "committed copy beside ERASE writes");
+    expect_erase("ERASE after writes beside a commit");
+    run_frames(SET_ISI, 0, 3);
+
+    // A commit held back by lane 3's reset is applied once the lane is back, while ERASE is written
+    // in every ring cycle. The reload after the reset takes up to 150 ns, so 40 writes cover it.
+    for (int i = 0; i < 8; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, {8'h0, DEFAULT_CONFIG[i]});
+    lane_reset_begin(3, 1'b0);
+    #(100.0);
+    ring_access(1'b1, REG_CONTROL, 16'h0001, value);
+    ring_access(1'b1, REG_CONTROL, 16'h0001, value);
+    if (value !== 16'h0001) fail($sformatf("COMMIT during lane 3's reset answers %h, expected commit pending", value));
+    ring_edge();
+    lane_reset_end(3);
+    ring_replies.delete();
+    for (int i = 0; i < 40; i++) push_erase_write(i % 2 == 0 ? 16'h000a : 16'h0005);
+    ring_collect(40, words);
+    ring_read(REG_STATUS, value);
+    if (value[8] !== 1'b0) fail($sformatf("bench: the commit is still pending after the ERASE writes (STATUS %h)", value));
+    wait_transfers();
+    for (int i = 0; i < 8; i++)
+      expect_register(REG_CLEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, "committed copy after a commit among ERASE writes");
+    expect_erase("ERASE after a commit among ERASE writes");
+    run_frames(SET_NOMINAL, 4, 3);
+    write_erase(16'h0000);
+    run_frames(SET_NOMINAL, 7, 1);
+    expect_held_out(4'b0000, "erasure meeting cases");
+    erase_summary();
+  endtask
+
   // Main
 
-  // Each run is a process of its own, which keeps every one of Verilator's functions small.
+  // Each run is a process of its own, which keeps every one of Verilator's functions small. A run of
+  // two parts has a process for each, and the second waits for the first to end.
   event test_start;
   event test_done;
+  event first_part_done;
 
   initial begin
     @(test_start);
@@ -1778,15 +2222,20 @@ module sdd_tb;
 
   initial begin
     @(test_start);
-    if (test_name == "frame_errors" && part_name == "framing") begin
+    if (test_name == "frame_errors" && (part_name == "framing" || part_name == "all")) begin
       test_framing();
-      ->test_done;
+      if (part_name == "all") ->first_part_done;
+      else ->test_done;
     end
   end
 
   initial begin
     @(test_start);
-    if (test_name == "frame_errors" && part_name == "slip") begin
+    if (test_name == "frame_errors" && (part_name == "slip" || part_name == "all")) begin
+      if (part_name == "all") begin
+        @(first_part_done);
+        reset_all();
+      end
       test_slip();
       ->test_done;
     end
@@ -1808,6 +2257,28 @@ module sdd_tb;
     end
   end
 
+  initial begin
+    @(test_start);
+    if (test_name == "erase" && (part_name == "traffic" || part_name == "")) begin
+      test_erase_traffic();
+      if (part_name == "") ->first_part_done;
+      else ->test_done;
+    end
+  end
+
+  initial begin
+    @(test_start);
+    if (test_name == "erase" && (part_name == "meet" || part_name == "")) begin
+      if (part_name == "") begin
+        @(first_part_done);
+        reset_all();
+        erase_restart();
+      end
+      test_erase_meet();
+      ->test_done;
+    end
+  end
+
   initial begin
     real scale;
     int ppm [4];
@@ -1852,7 +2323,10 @@ module sdd_tb;
         if (part_name != "core" && part_name != "lane" && part_name != "ring" && part_name != "rejoin" && part_name != "holdout")
           fail($sformatf("unknown reset case '%s'", part_name));
       "frame_errors":
-        if (part_name != "framing" && part_name != "slip") fail($sformatf("unknown frame_errors part '%s'", part_name));
+        if (part_name != "framing" && part_name != "slip" && part_name != "all")
+          fail($sformatf("unknown frame_errors part '%s'", part_name));
+      "erase":
+        if (part_name != "" && part_name != "traffic" && part_name != "meet") fail($sformatf("unknown erase part '%s'", part_name));
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     if (errors == 0) begin
