// Directed checks of sdd_top: joining under valid gaps or beside a short frame, hold-out after a lost lane,
// STATUS at a commit, short frames or bursts of them right before a whole frame, and lanes that short
// frames push too far apart to join
module sdd_frame_rules_tb;

  localparam int SET_FRAMES = 12;
  localparam int FRAME_LINES = 4 * 144;
  localparam int BLOCK_SYMBOLS = 144;
  localparam int BUS_WORDS = 128;
  localparam int MAX_PLANS = 12;
  localparam int NO_GAP = -1;
  localparam int LEAD_CYCLES = 40;
  localparam int STATUS_READS = 40;

  localparam logic [55:0] UNLOADED_LANE = 56'h5aa5c33c966969;
  localparam logic [255:0] UNLOADED_BUS = {64{4'h8}};

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FRAMES_OUT = 8'h03;
  localparam logic [7:0] REG_FRAMES_DROPPED = 8'h04;
  localparam logic [3:0] REVISION = 4'd4;
  localparam logic [15:0] STATUS_IDLE = {REVISION, 12'h000};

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

  // Every case draws its frames from another part of the set, so a frame left over from an earlier
  // case cannot pass for one of its own.
  int vector_base = 0;
  int frames_sent = 0;

  function automatic int vector_of(input int frame);
    return (vector_base + frame) % SET_FRAMES;
  endfunction

  // Lane plans: one frame each, with up to two valid gaps before given block indices, cut short
  // after a given number of valid symbols if asked
  int plans [4] = '{default: 0};
  int plan_start [4][MAX_PLANS];
  int plan_frame [4][MAX_PLANS];
  int plan_length [4][MAX_PLANS];
  int plan_gap_at [4][MAX_PLANS][2];
  int plan_gap_length [4][MAX_PLANS][2];
  int lane_cycle [4] = '{default: -1};
  bit traffic_on = 1'b0;
  bit lane_done [4] = '{default: 1'b0};

  function automatic void plan(input int lane, input int start, input int frame,
                               input int gap_at = NO_GAP, input int gap_length = 0,
                               input int second_gap_at = NO_GAP, input int second_gap_length = 0,
                               input int length = BLOCK_SYMBOLS);
    int k;
    k = plans[lane];
    if (k == MAX_PLANS) $fatal(1, "lane %0d: more than %0d frames planned", lane, MAX_PLANS);
    plan_start[lane][k] = start;
    plan_frame[lane][k] = vector_of(frame);
    plan_length[lane][k] = length;
    plan_gap_at[lane][k][0] = gap_at;
    plan_gap_length[lane][k][0] = gap_length;
    plan_gap_at[lane][k][1] = second_gap_at;
    plan_gap_length[lane][k][1] = second_gap_length;
    plans[lane] = k + 1;
    if (frame + 1 > frames_sent) frames_sent = frame + 1;
  endfunction

  // Inputs change on the falling edge
  for (genvar l = 0; l < 4; l++) begin : g_lane
    initial begin
      int k;
      int index;
      int pause;
      bit [1:0] gap_taken;
      forever begin
        wait (traffic_on);
        k = 0;
        index = 0;
        pause = 0;
        gap_taken = '0;
        for (int cycle = 0; k < plans[l]; cycle++) begin
          @(negedge lane_clk[l]);
          lane_cycle[l] = cycle;
          lane_valid[l] = 1'b0;
          lane_frame_start[l] = 1'b0;
          lane_symbols[l] = {8{7'h55}};
          if (cycle >= plan_start[l][k]) begin
            for (int g = 0; g < 2; g++) begin
              if (index == plan_gap_at[l][k][g] && !gap_taken[g]) begin
                pause = plan_gap_length[l][k][g];
                gap_taken[g] = 1'b1;
              end
            end
            if (pause > 0) begin
              pause--;
            end else begin
              lane_valid[l] = 1'b1;
              lane_frame_start[l] = index == 0;
              lane_symbols[l] = lane_word(plan_frame[l][k], l, index);
              index++;
              if (index == plan_length[l][k]) begin
                k++;
                index = 0;
                gap_taken = '0;
              end
            end
          end
        end
        @(negedge lane_clk[l]);
        lane_valid[l] = 1'b0;
        lane_frame_start[l] = 1'b0;
        lane_done[l] = 1'b1;
        wait (!traffic_on);
        lane_done[l] = 1'b0;
      end
    end
  end

  // LLR bus: every delivered frame is matched whole against the vector set
  logic [255:0] frame_words [BUS_WORDS];
  int word_index = 0;
  int delivered [$];
  bit checking = 1'b0;

  function automatic int matching_vector();
    bit same;
    for (int f = 0; f < SET_FRAMES; f++) begin
      same = 1'b1;
      for (int w = 0; w < BUS_WORDS && same; w++) begin
        if (frame_words[w] !== bus_words[f * BUS_WORDS + w]) same = 1'b0;
      end
      if (same) return f;
    end
    return -1;
  endfunction

  function automatic int sent_frame(input int vector);
    int frame;
    if (vector < 0) return -1;
    frame = (vector - vector_base + SET_FRAMES) % SET_FRAMES;
    return frame < frames_sent ? frame : -1;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      if (llr_valid !== 1'b1) begin
        if (llr_valid !== 1'b0 || llr_data !== '0 || llr_cw_start !== 1'b0)
          fail($sformatf("idle bus: llr_valid %b, llr_cw_start %b, llr_data %h", llr_valid, llr_cw_start, llr_data));
        if (word_index != 0) begin
          fail($sformatf("frame cut after %0d words", word_index));
          word_index = 0;
          delivered.push_back(-1);
        end
      end else begin
        if (llr_cw_start !== (word_index % 2 == 0))
          fail($sformatf("word %0d of a frame: llr_cw_start %b", word_index, llr_cw_start));
        frame_words[word_index] = llr_data;
        word_index++;
        if (word_index == BUS_WORDS) begin
          delivered.push_back(sent_frame(matching_vector()));
          word_index = 0;
        end
      end
    end
  end

  function automatic string frame_list(input int frames [$]);
    string text;
    text = "";
    foreach (frames[i]) text = {text, frames[i] < 0 ? " ?" : $sformatf(" %0d", frames[i])};
    return frames.size() == 0 ? " none" : text;
  endfunction

  // Frames must leave whole, in the order sent, and exactly those of the mask
  task automatic expect_delivered(input int unsigned mask);
    int expected [$];
    for (int f = 0; f < frames_sent; f++) begin
      if (mask[f]) expected.push_back(f);
    end
    if (word_index != 0) fail($sformatf("%0d words of a frame still on the bus", word_index));
    if (delivered != expected) begin
      fail($sformatf("frames delivered:%s, expected:%s (? is a frame that matches no frame sent)",
                     frame_list(delivered), frame_list(expected)));
    end
  endtask

  // Register ring: requests back to back, one a ring cycle, each answered exactly 2 cycles later
  logic [31:0] ring_requests [$];
  logic [31:0] ring_responses [$];

  function automatic logic [31:0] ring_request(input bit write, input logic [7:0] address, input logic [15:0] data);
    return {1'b1, write, 6'd0, address, data};
  endfunction

  task automatic ring_burst();
    int sent;
    sent = 0;
    ring_responses.delete();
    for (int cycle = 0; ring_responses.size() < ring_requests.size(); cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        if (cycle - 2 != ring_responses.size())
          fail($sformatf("ring response %0d in cycle %0d", ring_responses.size(), cycle));
        ring_responses.push_back(ring_out_data);
      end
      if (sent < ring_requests.size()) begin
        ring_in_data = ring_requests[sent];
        ring_in_valid = 1'b1;
        sent++;
      end else begin
        ring_in_data = '0;
        ring_in_valid = 1'b0;
      end
      if (cycle > ring_requests.size() + 6) begin
        fail($sformatf("%0d of %0d ring responses", ring_responses.size(), ring_requests.size()));
        break;
      end
    end
    for (int i = 0; i < ring_responses.size(); i++) begin
      if (ring_responses[i][31:16] !== {1'b0, ring_requests[i][30], 6'd0, ring_requests[i][23:16]})
        fail($sformatf("ring response %h to request %h", ring_responses[i], ring_requests[i]));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_requests = '{ring_request(1'b0, address, 16'h0000)};
    ring_burst();
    value = ring_responses.size() == 1 ? ring_responses[0][15:0] : 'x;
  endtask

  task automatic read_counts(output int frames_out, output int frames_dropped);
    logic [15:0] value;
    ring_read(REG_FRAMES_OUT, value);
    frames_out = int'(value[7:0]);
    ring_read(REG_FRAMES_DROPPED, value);
    frames_dropped = int'(value[7:0]);
  endtask

  // STATUS while traffic runs
  logic [3:0] held_never = '0;
  logic [15:0] last_status = '0;
  bit held_reported = 1'b0;
  real reload_from = -1.0;
  real reload_done_at = -1.0;
  bit reload_seen = 1'b0;

  function automatic void note_status(input logic [15:0] status);
    last_status = status;
    if ((status[3:0] & held_never) != 0 && !held_reported) begin
      fail($sformatf("STATUS %h: HELD_OUT %h, lanes %h must never be held out", status, status[3:0], held_never));
      held_reported = 1'b1;
    end
    if (reload_from >= 0.0 && $realtime > reload_from) begin
      if (status[4]) reload_seen = 1'b1;
      else if (reload_seen && status[7:4] == 0 && reload_done_at < 0.0) reload_done_at = $realtime;
    end
  endfunction

  // Lane 0 reset pulse of 60 ns from a given lane 0 cycle, and the time of lane 0's frame 3 start
  int reset_cycle = -1;
  int frame_3_cycle = -1;
  real frame_3_at = -1.0;

  initial begin
    forever begin
      wait (reset_cycle >= 0 && lane_cycle[0] == reset_cycle);
      lane_rst_n[0] = 1'b0;
      reload_from = $realtime;
      #(60.0);
      lane_rst_n[0] = 1'b1;
      reset_cycle = -1;
    end
  end

  initial begin
    forever begin
      wait (frame_3_cycle >= 0 && lane_cycle[0] == frame_3_cycle);
      frame_3_at = $realtime;
      frame_3_cycle = -1;
    end
  end

  // Counts between two frames, once lane 0 has passed the given cycle
  int checkpoint_cycle = -1;
  bit checkpoint_taken = 1'b0;
  int checkpoint_out = 0;
  int checkpoint_dropped = 0;
  logic [3:0] checkpoint_held = '0;

  task automatic run_traffic(input real drain_ns);
    logic [15:0] status;
    real drain_end;
    traffic_on = 1'b1;
    while (!(lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3])) begin
      ring_read(REG_STATUS, status);
      note_status(status);
      if (checkpoint_cycle >= 0 && !checkpoint_taken && lane_cycle[0] >= checkpoint_cycle) begin
        checkpoint_held = status[3:0];
        read_counts(checkpoint_out, checkpoint_dropped);
        checkpoint_taken = 1'b1;
      end
    end
    drain_end = $realtime + drain_ns;
    while ($realtime < drain_end) begin
      ring_read(REG_STATUS, status);
      note_status(status);
    end
    traffic_on = 1'b0;
    wait (!lane_done[0] && !lane_done[1] && !lane_done[2] && !lane_done[3]);
  endtask

  // Every case starts from all resets. The ring leaves reset last, and its default transfers reach
  // every lane before traffic.
  task automatic restart();
    logic [15:0] status;
    checking = 1'b0;
    for (int l = 0; l < 4; l++) lane_rst_n[l] = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!clocks_running) begin
      clocks_running = 1'b1;
      #(100.0);
    end else begin
      #(60.0);
    end
    for (int l = 0; l < 4; l++) lane_rst_n[l] = 1'b1;
    core_rst_n = 1'b1;
    #(60.0);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    plans = '{default: 0};
    frames_sent = 0;
    lane_cycle = '{default: -1};
    delivered.delete();
    word_index = 0;
    held_never = '0;
    held_reported = 1'b0;
    reload_from = -1.0;
    reload_done_at = -1.0;
    reload_seen = 1'b0;
    reset_cycle = -1;
    frame_3_cycle = -1;
    frame_3_at = -1.0;
    checkpoint_cycle = -1;
    checkpoint_taken = 1'b0;
    checking = 1'b1;

    for (int i = 0; i < 50; i++) begin
      ring_read(REG_STATUS, status);
      if (status[8:4] == 0) break;
    end
    // REVISION is left to status_commit
    if (status[11:0] !== STATUS_IDLE[11:0]) fail($sformatf("STATUS %h after the default transfers", status));
  endtask

  int cases_run = 0;
  int cases_failed = 0;

  function automatic void report_case(input string name, input int errors_before, input string summary);
    cases_run++;
    if (errors == errors_before) begin
      $display("PASS %s: %s", name, summary);
    end else begin
      cases_failed++;
      $display("FAIL %s: %s, %0d errors", name, summary, errors - errors_before);
    end
  endfunction

  function automatic string traffic_summary(input int frames_out, input int frames_dropped);
    return $sformatf("frames out%s, FRAMES_OUT %0d, FRAMES_DROPPED %0d after frame 2 and %0d at the end, HELD_OUT %h",
                     frame_list(delivered), frames_out, checkpoint_dropped, frames_dropped, last_status[3:0]);
  endfunction

  // Gap cases: one frame every 264 lane cycles, frame 2 skewed or gapped on one lane
  localparam int GAP_PERIOD = 264;

  task automatic gap_traffic(input int lane, input int skew, input int gap_at, input int gap_length,
                             input int second_gap_at, input int second_gap_length);
    int start;
    for (int frame = 0; frame < 5; frame++) begin
      start = LEAD_CYCLES + frame * GAP_PERIOD;
      for (int l = 0; l < 4; l++) begin
        if (frame == 2 && l == lane) plan(l, start + skew, frame, gap_at, gap_length, second_gap_at, second_gap_length);
        else plan(l, start, frame);
      end
    end
    checkpoint_cycle = LEAD_CYCLES + 3 * GAP_PERIOD - 20;
  endtask

  // The gapped lane's frame start reaches its port at most 32 lane cycles after the others, so frame 2
  // must join and leave, whatever the valid gaps before its block index 10.
  task automatic gap_window_case(input int lane, input int skew, input int gap_at, input int gap_length,
                                 input int second_gap_at, input int second_gap_length);
    string name;
    int errors_before;
    int frames_out;
    int frames_dropped;
    if (second_gap_at == NO_GAP)
      name = $sformatf("gap_window lane %0d +%0d, gap of %0d before index %0d", lane, skew, gap_length, gap_at);
    else
      name = $sformatf("gap_window lane %0d +%0d, gaps of %0d before indices %0d and %0d",
                       lane, skew, gap_length, gap_at, second_gap_at);
    errors_before = errors;
    vector_base = (cases_run * 6) % SET_FRAMES;
    restart();
    gap_traffic(lane, skew, gap_at, gap_length, second_gap_at, second_gap_length);
    held_never = 4'hf;
    run_traffic(300.0);
    if (checkpoint_dropped != 0) fail($sformatf("FRAMES_DROPPED %0d after frame 2, expected 0", checkpoint_dropped));
    expect_delivered(5'b11111);
    read_counts(frames_out, frames_dropped);
    if (frames_out != 5 || frames_dropped != 0)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d, expected 5 and 0", frames_out, frames_dropped));
    if (last_status[3:0] != 0) fail($sformatf("STATUS %h at the end: HELD_OUT %h", last_status, last_status[3:0]));
    report_case(name, errors_before, traffic_summary(frames_out, frames_dropped));
  endtask

  task automatic test_gap_window();
    int pairs [4][2] = '{'{1, 6}, '{2, 9}, '{3, 10}, '{4, 8}};
    int others [3] = '{0, 1, 3};
    int late_gaps [3] = '{5, 10, 7};
    int other_pairs [3][2] = '{'{2, 9}, '{1, 6}, '{3, 10}};
    for (int i = 1; i <= 10; i++) begin
      gap_window_case(2, 32, i, 20, NO_GAP, 0);
    end
    foreach (pairs[p]) begin
      gap_window_case(2, 0, pairs[p][0], 30, pairs[p][1], 30);
    end

    // The other lanes, each once late with one gap and once on time with two. Every lane interface
    // notes its frame-start count at block index 10 on its own, behind its own gap counter.
    foreach (others[i]) begin
      gap_window_case(others[i], 32, late_gaps[i], 20, NO_GAP, 0);
      gap_window_case(others[i], 0, other_pairs[i][0], 30, other_pairs[i][1], 30);
    end
  endtask

  // Lane 1 starts frame 2 60 lane cycles early, so frame 2 must never join. Lane 1, aligned, opens
  // the slot alone, and when its window expires the three aligned lanes that missed it are held out
  // (HELD_OUT 0xD). Frames 3 and 4 are then dropped too, one lone slot of lane 1 each.
  task automatic test_gap_window_far();
    int pairs [3][2] = '{'{1, 6}, '{2, 8}, '{4, 10}};
    int errors_before;
    int frames_out;
    int frames_dropped;
    foreach (pairs[p]) begin
      errors_before = errors;
      vector_base = (cases_run * 6) % SET_FRAMES;
      restart();
      gap_traffic(1, -60, pairs[p][0], 25, pairs[p][1], 25);
      held_never = 4'h2;
      run_traffic(300.0);
      if (checkpoint_out != 2 || checkpoint_dropped < 1 || checkpoint_dropped > 2)
        fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d after frame 2, expected 2 and 1 or 2",
                       checkpoint_out, checkpoint_dropped));
      if (checkpoint_held != 4'hd) fail($sformatf("HELD_OUT %h after frame 2, expected d", checkpoint_held));
      expect_delivered(5'b00011);
      read_counts(frames_out, frames_dropped);
      if (frames_out != 2 || frames_dropped != checkpoint_dropped + 2)
        fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d at the end, expected 2 and %0d",
                       frames_out, frames_dropped, checkpoint_dropped + 2));
      if (last_status[3:0] != 4'hd) fail($sformatf("STATUS %h at the end: HELD_OUT %h, expected d", last_status, last_status[3:0]));
      report_case($sformatf("gap_window_far lane 1 -60, gaps of 25 before indices %0d and %0d", pairs[p][0], pairs[p][1]),
                  errors_before, traffic_summary(frames_out, frames_dropped));
    end
  endtask

  // Hold-out cases: one frame every 576 lane cycles, lanes 2 and 3 behind lanes 0 and 1
  localparam int HOLD_PERIOD = 576;

  task automatic hold_traffic(input int frames, input int skew, input int gap_at, input int gap_length);
    int start;
    for (int frame = 0; frame < frames; frame++) begin
      start = LEAD_CYCLES + frame * HOLD_PERIOD;
      for (int l = 0; l < 4; l++) begin
        if (frame == 2 && l == 0) plan(l, start, frame, gap_at, gap_length);
        else plan(l, l < 2 ? start : start + skew, frame);
      end
    end
    checkpoint_cycle = LEAD_CYCLES + 3 * HOLD_PERIOD - 20;
  endtask

  // Lane 0 is reset inside frame 2, between the two pairs' frame starts. Lanes 1 to 3 lose that frame
  // with it but must stay admitted, and lane 0 reloads the committed set by itself and rejoins at
  // frame 3.
  task automatic test_reset_holdout();
    int delays [5] = '{27, 30, 33, 36, 39};
    int errors_before;
    int frames_out;
    int frames_dropped;
    foreach (delays[i]) begin
      errors_before = errors;
      vector_base = (cases_run * 6) % SET_FRAMES;
      restart();
      hold_traffic(6, 30, NO_GAP, 0);
      held_never = 4'hf;
      reset_cycle = LEAD_CYCLES + 2 * HOLD_PERIOD + delays[i];
      frame_3_cycle = LEAD_CYCLES + 3 * HOLD_PERIOD;
      run_traffic(300.0);
      if (checkpoint_out != 2 || checkpoint_dropped < 1 || checkpoint_dropped > 2)
        fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d after frame 2, expected 2 and 1 or 2",
                       checkpoint_out, checkpoint_dropped));
      if (!reload_seen || reload_done_at < 0.0 || frame_3_at < 0.0 || reload_done_at > frame_3_at)
        fail($sformatf("lane 0 reload: TRANSFER seen %b, clear at %0.1f ns, frame 3 at %0.1f ns",
                       reload_seen, reload_done_at, frame_3_at));
      expect_delivered(6'b111011);
      read_counts(frames_out, frames_dropped);
      if (frames_out != 5 || frames_dropped != checkpoint_dropped)
        fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d at the end, expected 5 and %0d",
                       frames_out, frames_dropped, checkpoint_dropped));
      if (last_status[3:0] != 0) fail($sformatf("STATUS %h at the end: HELD_OUT %h", last_status, last_status[3:0]));
      report_case($sformatf("reset_holdout lane 0 reset %0d lane cycles into frame 2", delays[i]), errors_before,
                  traffic_summary(frames_out, frames_dropped));
    end
  endtask

  // Lane 0 falls silent for 49 lane cycles before its symbol 11 of frame 2 and is held out by its own
  // gap. The other lanes lose frame 2 with it, and none of them may be held out.
  task automatic test_gap_holdout();
    int errors_before;
    int frames_out;
    int frames_dropped;
    errors_before = errors;
    vector_base = (cases_run * 6) % SET_FRAMES;
    restart();
    hold_traffic(4, 47, 11, 49);
    held_never = 4'he;
    run_traffic(300.0);
    if (checkpoint_held != 4'h1) fail($sformatf("HELD_OUT %h after frame 2, expected 1", checkpoint_held));
    if (checkpoint_out != 2 || checkpoint_dropped < 1 || checkpoint_dropped > 2)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d after frame 2, expected 2 and 1 or 2",
                     checkpoint_out, checkpoint_dropped));
    expect_delivered(4'b0011);
    read_counts(frames_out, frames_dropped);
    if (frames_out != 2 || frames_dropped != checkpoint_dropped + 1)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d at the end, expected 2 and %0d",
                     frames_out, frames_dropped, checkpoint_dropped + 1));
    if (last_status[3:0] != 4'h1) fail($sformatf("STATUS %h at the end: HELD_OUT %h, expected 1", last_status, last_status[3:0]));
    report_case("gap_holdout lane 0 gap of 49 before index 11", errors_before, traffic_summary(frames_out, frames_dropped));
  endtask

  // One lane cuts frame 1 short and starts frame 2 at once, while the other lanes skip frame 1 and start
  // frame 2 a few lane cycles after it. The short lane gives its place in frame 1's slot to its frame 2,
  // so the others join that slot and frame 2 leaves. The short frame counts as dropped, and no lane is
  // held out.
  task automatic oldest_slot_case(input int lane, input int short_start, input int short_length, input int lag);
    int restart_at;
    int start;
    int errors_before;
    int frames_out;
    int frames_dropped;
    errors_before = errors;
    vector_base = (cases_run * 6) % SET_FRAMES;
    restart();
    restart_at = LEAD_CYCLES + short_start + short_length;
    start = restart_at + lag + BLOCK_SYMBOLS + 8;
    for (int l = 0; l < 4; l++) begin
      plan(l, LEAD_CYCLES, 0);
      if (l == lane) plan(l, LEAD_CYCLES + short_start, 1, NO_GAP, 0, NO_GAP, 0, short_length);
      plan(l, l == lane ? restart_at : restart_at + lag, 2);
      plan(l, start, 3);
      plan(l, start + BLOCK_SYMBOLS, 4);
    end
    held_never = 4'hf;
    run_traffic(300.0);
    expect_delivered(5'b11101);
    read_counts(frames_out, frames_dropped);
    if (frames_out != 4 || frames_dropped != 1)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d, expected 4 and 1", frames_out, frames_dropped));
    if (last_status[3:0] != 0) fail($sformatf("STATUS %h at the end: HELD_OUT %h", last_status, last_status[3:0]));
    report_case($sformatf("oldest_slot lane %0d short at %0d for %0d symbols, others %0d later",
                          lane, short_start, short_length, lag), errors_before,
                $sformatf("frames out%s, FRAMES_OUT %0d, FRAMES_DROPPED %0d, HELD_OUT %h",
                          frame_list(delivered), frames_out, frames_dropped, last_status[3:0]));
  endtask

  // Frame 1 right behind frame 0 finds slot 0 still busy and takes slot 1. Started 100 lane cycles
  // later, it takes slot 0, which frame 0 has left. The short frame has 28 symbols, so its first word has
  // been written when the restart gives up its place.
  task automatic test_oldest_slot();
    oldest_slot_case(0, BLOCK_SYMBOLS, 28, 8);
    oldest_slot_case(3, BLOCK_SYMBOLS + 100, 28, 8);
  endtask

  // Short-frame cases: one frame every 576 lane cycles, and frame 2 of each lane led by short frames
  // sent back to back with it from the lane's own lag on. The short frames take the spare frame
  // numbers from 5 up, so that a word of theirs in a delivered frame makes it match no frame sent.
  task automatic short_traffic(input int lengths [$], input int lags [4], input logic [3:0] short_lanes);
    int start;
    for (int l = 0; l < 4; l++) begin
      for (int frame = 0; frame < 5; frame++) begin
        start = LEAD_CYCLES + frame * HOLD_PERIOD;
        if (frame == 2) begin
          start = start + lags[l];
          if (short_lanes[l]) begin
            foreach (lengths[i]) begin
              plan(l, start, 5 + i, NO_GAP, 0, NO_GAP, 0, lengths[i]);
              start = start + lengths[i];
            end
          end
        end
        plan(l, start, frame);
      end
    end
    checkpoint_cycle = LEAD_CYCLES + 3 * HOLD_PERIOD - 20;
  endtask

  // Every frame sent whole must leave, and the short ones are counted as dropped before frame 3
  task automatic short_case(input string name, input int lengths [$], input int lags [4],
                            input logic [3:0] short_lanes, input int dropped);
    int errors_before;
    int frames_out;
    int frames_dropped;
    errors_before = errors;
    vector_base = (cases_run * 6) % SET_FRAMES;
    restart();
    short_traffic(lengths, lags, short_lanes);
    held_never = 4'hf;
    run_traffic(300.0);
    if (checkpoint_dropped != dropped)
      fail($sformatf("FRAMES_DROPPED %0d after frame 2, expected %0d", checkpoint_dropped, dropped));
    expect_delivered(5'b11111);
    read_counts(frames_out, frames_dropped);
    if (frames_out != 5 || frames_dropped != dropped)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d, expected 5 and %0d", frames_out, frames_dropped, dropped));
    if (last_status[3:0] != 0) fail($sformatf("STATUS %h at the end: HELD_OUT %h", last_status, last_status[3:0]));
    report_case(name, errors_before, traffic_summary(frames_out, frames_dropped));
  endtask

  // A one-symbol frame never reaches block index 10, so its lane must give up its place in the slot
  // and rejoin the same slot with the whole frame 2. The last case sends it on lane 0 alone.
  task automatic test_short_one();
    int lags [8] = '{0, 1, 2, 3, 5, 8, 16, 32};
    foreach (lags[i]) begin
      short_case($sformatf("short_one every lane one symbol before frame 2, lanes 1 to 3 +%0d", lags[i]),
                 '{1}, '{0, lags[i], lags[i], lags[i]}, 4'hf, 1);
    end
    short_case("short_one lane 0 one symbol before frame 2, lanes 1 to 3 frame 2 only +3",
               '{1}, '{0, 3, 3, 3}, 4'h1, 1);
  endtask

  // Short frames of 2 to 137 symbols, with lanes 1 to 3 behind by less or more than the short frame.
  // From 11 symbols on a short frame has written words into its slot, and the whole frame 2 that
  // follows gives up that place, takes the same slot again and writes over them. Where lanes 1 to 3
  // start their short frames after lane 0's frame 2, they must still meet lane 0 in that slot.
  task automatic test_short_long();
    int pairs [27][2] = '{'{11, 12}, '{11, 32}, '{12, 32}, '{13, 14}, '{14, 23}, '{15, 32}, '{16, 17}, '{17, 25},
                          '{18, 32}, '{19, 20}, '{20, 26}, '{21, 32}, '{22, 23}, '{23, 28}, '{24, 25}, '{24, 32},
                          '{2, 1}, '{2, 32}, '{5, 3}, '{5, 32}, '{30, 10}, '{30, 32}, '{60, 20}, '{60, 32},
                          '{100, 32}, '{137, 5}, '{137, 32}};
    foreach (pairs[p]) begin
      short_case($sformatf("short_long every lane %0d symbols before frame 2, lanes 1 to 3 +%0d",
                           pairs[p][0], pairs[p][1]),
                 '{pairs[p][0]}, '{0, pairs[p][1], pairs[p][1], pairs[p][1]}, 4'hf, 1);
    end
  endtask

  // Bursts of short frames, lanes together or skewed
  task automatic test_short_burst();
    short_case("short_burst every lane 12, 1, 1 and 1 symbols before frame 2, lanes together",
               '{12, 1, 1, 1}, '{0, 0, 0, 0}, 4'hf, 4);
    short_case("short_burst every lane 12, 1, 1 and 1 symbols before frame 2, lane l +8*l",
               '{12, 1, 1, 1}, '{0, 8, 16, 24}, 4'hf, 4);
    short_case("short_burst every lane 30, 1, 1 and 1 symbols before frame 2, lanes together",
               '{30, 1, 1, 1}, '{0, 0, 0, 0}, 4'hf, 4);
  endtask

  // Frames back to back, each of frames 2 to 4 led by a one-symbol frame on every lane. With lanes 1
  // to 3 32 lane cycles behind, three slots are in use, so the short frames meet slots 0, 1 and 2 in
  // turn, and lanes 1 to 3 give up their places after lane 0 in each.
  task automatic short_rotation_case(input int lag);
    int start;
    int errors_before;
    int frames_out;
    int frames_dropped;
    errors_before = errors;
    vector_base = (cases_run * 6) % SET_FRAMES;
    restart();
    for (int l = 0; l < 4; l++) begin
      start = LEAD_CYCLES + (l == 0 ? 0 : lag);
      for (int frame = 0; frame < 7; frame++) begin
        if (frame >= 2 && frame <= 4) begin
          plan(l, start, frame + 5, NO_GAP, 0, NO_GAP, 0, 1);
          start++;
        end
        plan(l, start, frame);
        start = start + BLOCK_SYMBOLS;
      end
    end
    held_never = 4'hf;
    run_traffic(300.0);
    expect_delivered(10'b0001111111);
    read_counts(frames_out, frames_dropped);
    if (frames_out != 7 || frames_dropped != 3)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d, expected 7 and 3", frames_out, frames_dropped));
    if (last_status[3:0] != 0) fail($sformatf("STATUS %h at the end: HELD_OUT %h", last_status, last_status[3:0]));
    report_case($sformatf("short_rotation frames back to back, one-symbol frames before frames 2 to 4, lanes 1 to 3 +%0d",
                          lag), errors_before,
                $sformatf("frames out%s, FRAMES_OUT %0d, FRAMES_DROPPED %0d, HELD_OUT %h",
                          frame_list(delivered), frames_out, frames_dropped, last_status[3:0]));
  endtask

  task automatic test_short_rotation();
    short_rotation_case(32);
    short_rotation_case(16);
    short_rotation_case(3);
  endtask

  // Frame 2 whose lanes meet only after short frames on one lane, with its last part starting 51 or
  // more lane cycles after the others. Each short frame restarts the slot's window, but the other
  // lanes' parts are too old by the time the last part joins, so the slot expires and frame 2 must not
  // leave. Every lane joined the slot, so none may be held out, and the short frames and the slot count
  // as dropped before frame 3.
  task automatic far_case(input string name, input int lengths [$], input int lags [4],
                          input logic [3:0] short_lanes, input int dropped);
    int errors_before;
    int frames_out;
    int frames_dropped;
    errors_before = errors;
    vector_base = (cases_run * 6) % SET_FRAMES;
    restart();
    short_traffic(lengths, lags, short_lanes);
    held_never = 4'hf;
    run_traffic(300.0);
    if (checkpoint_out != 2 || checkpoint_dropped != dropped)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d after frame 2, expected 2 and %0d",
                     checkpoint_out, checkpoint_dropped, dropped));
    if (checkpoint_held != 0) fail($sformatf("HELD_OUT %h after frame 2, expected 0", checkpoint_held));
    expect_delivered(5'b11011);
    read_counts(frames_out, frames_dropped);
    if (frames_out != 4 || frames_dropped != dropped)
      fail($sformatf("FRAMES_OUT %0d, FRAMES_DROPPED %0d, expected 4 and %0d", frames_out, frames_dropped, dropped));
    if (last_status[11:0] !== STATUS_IDLE[11:0]) fail($sformatf("STATUS %h at the end", last_status));
    report_case(name, errors_before, traffic_summary(frames_out, frames_dropped));
  endtask

  // Two or three short frames of 30 to 47 symbols lead one lane's frame 2, which then starts 80 to 127
  // lane cycles after the other lanes' frame 2. Every restart comes at most 47 lane cycles after the
  // one before, so the lane always takes its slot back.
  task automatic test_far_short();
    far_case("far_short lane 2 40 and 40 symbols before frame 2, others at its first start",
             '{40, 40}, '{0, 0, 0, 0}, 4'h4, 3);
    far_case("far_short lane 2 30, 47 and 40 symbols before frame 2, others at its first start",
             '{30, 47, 40}, '{0, 0, 0, 0}, 4'h4, 4);
    far_case("far_short lane 2 47, 47 and 33 symbols before frame 2, others at its first start",
             '{47, 47, 33}, '{0, 0, 0, 0}, 4'h4, 4);
    far_case("far_short lane 0 40 and 40 symbols before frame 2, others at its first start",
             '{40, 40}, '{0, 0, 0, 0}, 4'h1, 3);
    far_case("far_short lane 0 47, 47 and 33 symbols before frame 2, others at its first start",
             '{47, 47, 33}, '{0, 0, 0, 0}, 4'h1, 4);
    far_case("far_short lane 3 30, 47 and 40 symbols before frame 2, others at its first start",
             '{30, 47, 40}, '{0, 0, 0, 0}, 4'h8, 4);
  endtask

  // One lane sends a short frame at frame 2's start and its frame 2 right after it, and another lane
  // starts its frame 2 alone 55 to 70 lane cycles late. The late lane misses the slot's first window
  // but falls 15 to 40 lane cycles into the window that the short lane restarted, so it joins the slot
  // after the first lanes' parts have grown too old. The short lane is never lane 0, so that an aligned
  // lane can open the slot, and the late lane would be held out at the expiry if it were taken as missing.
  task automatic test_far_slipped();
    int delays [3] = '{55, 60, 70};
    foreach (delays[i]) begin
      far_case($sformatf("far_slipped lane 3 40 symbols before frame 2, lane 2 frame 2 only +%0d", delays[i]),
               '{40}, '{0, 0, delays[i], 0}, 4'h8, 2);
    end
    far_case("far_slipped lane 3 47 symbols before frame 2, lane 2 frame 2 only +70",
             '{47}, '{0, 0, 70, 0}, 4'h8, 2);
    far_case("far_slipped lane 2 30 symbols before frame 2, lane 1 frame 2 only +70",
             '{30}, '{0, 70, 0, 0}, 4'h4, 2);
  endtask

  // A COMMIT write with the ring idle, then STATUS read in every following ring cycle. The first
  // read falls in the cycle that takes the commit and must show the four transfers already queued.
  task automatic test_status_commit();
    logic [15:0] status;
    logic [15:0] value;
    logic [3:0] fallen;
    logic [3:0] transfer;
    bit clear;
    int errors_before;
    int clear_at;
    string summary;
    restart();
    for (int round = 0; round < 2; round++) begin
      errors_before = errors;
      repeat (20 + 7 * round) @(negedge ring_clk);
      ring_read(REG_STATUS, status);
      if (status !== STATUS_IDLE) fail($sformatf("STATUS %h before the commit", status));

      ring_requests = '{ring_request(1'b1, REG_CONTROL, 16'h0001)};
      for (int i = 0; i < STATUS_READS; i++) ring_requests.push_back(ring_request(1'b0, REG_STATUS, 16'h0000));
      ring_burst();
      if (ring_responses.size() != STATUS_READS + 1) begin
        report_case($sformatf("status_commit round %0d", round), errors_before, "responses missing");
        continue;
      end

      value = ring_responses[0][15:0];
      if (value !== 16'h0001) fail($sformatf("COMMIT write answered %h, expected 0001", value));
      status = ring_responses[1][15:0];
      if (status[7:4] !== 4'hf)
        fail($sformatf("STATUS %h in the cycle after the COMMIT write: TRANSFER %h, expected f", status, status[7:4]));

      // Each TRANSFER bit falls once, and bits [8:4] stay clear once they have cleared
      fallen = '0;
      transfer = 4'hf;
      clear = 1'b0;
      clear_at = -1;
      for (int i = 1; i <= STATUS_READS; i++) begin
        status = ring_responses[i][15:0];
        if (status[15:12] !== REVISION || status[9] !== 1'b0 || status[3:0] !== 4'h0) begin
          fail($sformatf("STATUS %h, %0d cycles after the COMMIT write", status, i));
          break;
        end
        if ((clear && status[8:4] != 0) || (status[7:4] & fallen) != 0) begin
          fail($sformatf("STATUS %h, %0d cycles after the COMMIT write, busy again after reading %h",
                         status, i, ring_responses[i - 1][15:0]));
          break;
        end
        fallen = fallen | (transfer & ~status[7:4]);
        transfer = status[7:4];
        if (status[8:4] == 0 && !clear) begin
          clear = 1'b1;
          clear_at = i;
        end
      end
      if (!clear) fail($sformatf("STATUS %h, still busy %0d cycles after the COMMIT write", status, STATUS_READS));

      summary = $sformatf("COMMIT answered %h, STATUS %h %h in the next two cycles, clear from cycle %0d",
                          ring_responses[0][15:0], ring_responses[1][15:0], ring_responses[2][15:0], clear_at);
      ring_read(REG_STATUS, status);
      if (status !== STATUS_IDLE) fail($sformatf("STATUS %h after the transfers", status));
      report_case($sformatf("status_commit round %0d", round), errors_before, summary);
    end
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

    case (test_name)
      "gap_window": test_gap_window();
      "gap_window_far": test_gap_window_far();
      "reset_holdout": test_reset_holdout();
      "gap_holdout": test_gap_holdout();
      "status_commit": test_status_commit();
      "oldest_slot": test_oldest_slot();
      "short_one": test_short_one();
      "short_long": test_short_long();
      "short_burst": test_short_burst();
      "short_rotation": test_short_rotation();
      "far_short": test_far_short();
      "far_slipped": test_far_slipped();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("test %s: %0d of %0d cases failed by %0.1f ns", test_name, cases_failed, cases_run, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "test %s failed", test_name);
    end
  end

  initial begin
    #(120000.0);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog: the run did not finish in time");
  end

endmodule
