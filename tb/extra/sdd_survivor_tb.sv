// Directed checks of sdd_top beside the main testbench: a short frame on one lane while three slots are busy
module sdd_survivor_tb;

  localparam int SET_FRAMES = 12;
  localparam int FRAME_LINES = 4 * 144;
  localparam int BUS_WORDS = 128;
  localparam int MAX_PLANS = 6;
  localparam int MAX_FRAMES_OUT = 4;

  localparam logic [55:0] UNLOADED_LANE = 56'h5aa5c33c966969;
  localparam logic [255:0] UNLOADED_BUS = {64{4'h8}};

  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FRAMES_OUT = 8'h03;
  localparam logic [7:0] REG_FRAMES_DROPPED = 8'h04;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic lane_clk [4] = '{default: 1'b0};
  logic lane_rst_n [4] = '{default: 1'b0};
  logic [55:0] lane_symbols [4] = '{default: '0};
  logic lane_valid [4] = '{default: 1'b0};
  logic lane_frame_start [4] = '{default: 1'b0};
  logic [255:0] llr_data;
  logic llr_valid;
  logic llr_cw_start;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic [21:0] scan_out;

  sdd_top dut (
    .lane_clk0(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_symbols(lane_symbols[0]),
    .lane0_valid(lane_valid[0]),
    .lane0_frame_start(lane_frame_start[0]),
    .lane_clk1(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_symbols(lane_symbols[1]),
    .lane1_valid(lane_valid[1]),
    .lane1_frame_start(lane_frame_start[1]),
    .lane_clk2(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_symbols(lane_symbols[2]),
    .lane2_valid(lane_valid[2]),
    .lane2_frame_start(lane_frame_start[2]),
    .lane_clk3(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_symbols(lane_symbols[3]),
    .lane3_valid(lane_valid[3]),
    .lane3_frame_start(lane_frame_start[3]),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_cw_start(llr_cw_start),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out)
  );

  // Clocks: core and lanes scaled with the first clock's period, the ring at 100 MHz
  string test_name = "";
  real period_ns = 0.9411;
  real core_period = 0.941176;
  real ring_period = 10.0;
  real lane_period = 1.070853;
  real lane_phase [4] = '{0.80, 0.85, 0.90, 0.20};
  bit clocks_running = 1'b0;

  initial begin
    wait (clocks_running);
    #(0.05);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #(0.37);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  for (genvar l = 0; l < 4; l++) begin : g_clock
    initial begin
      wait (clocks_running);
      #(lane_phase[l]);
      forever #(lane_period / 2.0) lane_clk[l] = ~lane_clk[l];
    end
  end

  // Errors
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $error("at %0.3f ns: %s", $realtime, text);
  endfunction

  // Nominal vector set, decoded with the default configuration
  logic [55:0] lane_words [SET_FRAMES * FRAME_LINES];
  logic [255:0] bus_words [SET_FRAMES * BUS_WORDS];

  function automatic logic [55:0] lane_word(input int frame, input int lane, input int cycle);
    return lane_words[(frame * 4 + lane) * 144 + cycle];
  endfunction

  // Lane plans: each entry sends the first symbols of a vector frame from a lane cycle on
  int plans [4] = '{default: 0};
  int plan_start [4][MAX_PLANS];
  int plan_frame [4][MAX_PLANS];
  int plan_symbols [4][MAX_PLANS];
  bit traffic_on = 1'b0;
  bit lane_done [4] = '{default: 1'b0};

  function automatic void plan(input int lane, input int start, input int frame, input int symbols);
    int k;
    k = plans[lane];
    plan_start[lane][k] = start;
    plan_frame[lane][k] = frame;
    plan_symbols[lane][k] = symbols;
    plans[lane] = k + 1;
  endfunction

  // Inputs change on the falling edge
  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin
      int k;
      int index;
      k = 0;
      index = 0;
      wait (traffic_on);
      for (int cycle = 0; k < plans[l]; cycle++) begin
        @(negedge lane_clk[l]);
        lane_valid[l] = 1'b0;
        lane_frame_start[l] = 1'b0;
        lane_symbols[l] = {8{7'h55}};
        if (cycle >= plan_start[l][k]) begin
          lane_valid[l] = 1'b1;
          lane_frame_start[l] = index == 0;
          lane_symbols[l] = lane_word(plan_frame[l][k], l, index);
          index++;
          if (index == plan_symbols[l][k]) begin
            k++;
            index = 0;
          end
        end
      end
      @(negedge lane_clk[l]);
      lane_valid[l] = 1'b0;
      lane_frame_start[l] = 1'b0;
      lane_done[l] = 1'b1;
    end
  end

  // LLR bus
  int expected_frames = 0;
  int expected_frame [MAX_FRAMES_OUT];
  int frames_seen = 0;
  int word_index = 0;
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      if (llr_valid !== 1'b1) begin
        // Interface, LLR bus: data and codeword start are 0 between words, and a frame is 128 cycles
        if (llr_valid !== 1'b0 || llr_data !== '0 || llr_cw_start !== 1'b0)
          fail($sformatf("idle bus: llr_valid %b, llr_cw_start %b, llr_data %h", llr_valid, llr_cw_start, llr_data));
        if (word_index != 0) begin
          fail($sformatf("frame %0d cut after %0d words", frames_seen, word_index));
          word_index = 0;
          frames_seen++;
        end
      end else if (frames_seen >= expected_frames) begin
        // Specification, Frame sequencing: only the frames expected by the rules leave
        if (word_index == 0) fail($sformatf("unexpected frame on the bus after %0d frames", frames_seen));
        word_index = (word_index + 1) % BUS_WORDS;
      end else begin
        // Interface, LLR bus: bit-exact words of the model, codeword start on even words
        if (llr_data !== bus_words[expected_frame[frames_seen] * BUS_WORDS + word_index])
          fail($sformatf("frame %0d word %0d: llr_data %h, expected %h", frames_seen, word_index, llr_data,
                         bus_words[expected_frame[frames_seen] * BUS_WORDS + word_index]));
        if (llr_cw_start !== (word_index % 2 == 0))
          fail($sformatf("frame %0d word %0d: llr_cw_start %b", frames_seen, word_index, llr_cw_start));
        word_index++;
        if (word_index == BUS_WORDS) begin
          word_index = 0;
          frames_seen++;
        end
      end
    end
  end

  // Register ring, one read at a time to this node (hop count 0)
  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    bit found;
    found = 1'b0;
    value = 'x;
    @(negedge ring_clk);
    ring_in_data = {1'b1, 1'b0, 6'd0, address, 16'h0000};
    ring_in_valid = 1'b1;
    for (int i = 0; i < 6 && !found; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (ring_out_valid === 1'b1 && ring_out_data[31] === 1'b0 && ring_out_data[23:16] === address) begin
        found = 1'b1;
        value = ring_out_data[15:0];
      end
    end
    if (!found) fail($sformatf("no response to a read of register %h", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value & mask, expected));
  endtask

  // The ring leaves reset last, and its default transfers reach every lane before traffic.
  task automatic startup();
    logic [15:0] status;
    clocks_running = 1'b1;
    #(100.0);
    for (int l = 0; l < 4; l++) lane_rst_n[l] = 1'b1;
    core_rst_n = 1'b1;
    #(60.0);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    checking = 1'b1;
    for (int i = 0; i < 50; i++) begin
      ring_read(REG_STATUS, status);
      if (status[8:4] == 0) break;
    end
    // Interface, Configuration transfer: every lane holds the defaults, none held out; Register ring:
    // REVISION 4 (release 2.3) and no ADDRESS_ERROR
    if (status !== 16'h4000) fail($sformatf("STATUS %h after the default transfers", status));
  endtask

  task automatic run_traffic(input real drain_ns);
    traffic_on = 1'b1;
    wait (lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3]);
    #(drain_ns);
  endtask

  task automatic expect_frames(input int count, input int dropped);
    // Interface, LLR bus: whole frames only
    if (frames_seen != count || word_index != 0)
      fail($sformatf("%0d frames and %0d words delivered, expected %0d frames", frames_seen, word_index, count));
    // Interface, Register ring: the short frame counts as dropped once
    expect_register(REG_FRAMES_OUT, 16'h00ff, 16'(count), "FRAMES_OUT");
    expect_register(REG_FRAMES_DROPPED, 16'h00ff, 16'(dropped), "FRAMES_DROPPED");
  endtask

  // Lane 3 trails by 47 lane cycles (inside the window) and frames end after their 128th word, at
  // 138 symbols, so frame 0 is still being read while frame 1 waits for lane 3. Lane 0 then sends a
  // short frame of 11 symbols, whose one word opens the third slot, and its whole frame 2, which gives
  // up that place and takes the slot again. Lanes 1 to 3 join it 3 and 47 lane cycles after that
  // restart, so the slot's window must start again from it.
  task automatic test_slots();
    for (int l = 0; l < 4; l++) begin
      plan(l, l == 3 ? 47 : 0, 0, 138);
      plan(l, l == 3 ? 185 : 138, 1, 138);
    end
    plan(0, 276, 2, 11);
    plan(0, 287, 2, 144);
    plan(1, 290, 2, 144);
    plan(2, 290, 2, 144);
    plan(3, 334, 2, 144);
    expected_frame = '{0, 1, 2, 0};
    expected_frames = 3;
    run_traffic(400.0);
    expect_frames(3, 1);
    // Specification, Alignment and hold-out: no window expired, so no lane is held out
    expect_register(REG_STATUS, 16'h000f, 16'h0000, "STATUS.HELD_OUT");
  endtask

  initial begin
    real scale;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    scale = period_ns / 0.9411;
    core_period = 0.941176 * scale;
    ring_period = 10.0;  // 100 MHz in every speed grade
    lane_period = 1.070853 * scale;
    for (int l = 0; l < 4; l++) lane_phase[l] = lane_phase[l] * scale;
    lane_words[SET_FRAMES * FRAME_LINES - 1] = UNLOADED_LANE;
    bus_words[SET_FRAMES * BUS_WORDS - 1] = UNLOADED_BUS;
    $readmemh("tests/cases/nominal/lanes.hex", lane_words);
    $readmemh("tests/cases/nominal/llr.hex", bus_words);
    if (lane_words[SET_FRAMES * FRAME_LINES - 1] === UNLOADED_LANE || bus_words[SET_FRAMES * BUS_WORDS - 1] === UNLOADED_BUS)
      $fatal(1, "nominal vectors incomplete");

    startup();
    case (test_name)
      "slots": test_slots();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("test %s: %0d frames delivered by %0.1f ns", test_name, frames_seen, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(20000.0);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog: the run did not finish in time");
  end

endmodule
