// Self-checking testbench of sdd_top
module sdd_tb;

  // Vector sets in tests/cases
  localparam int SETS = 5;
  localparam int SET_NOMINAL = 0;
  localparam int SET_ISI = 1;
  localparam int SET_O1 = 2;
  localparam int SET_O2 = 3;
  localparam int SET_DUOBINARY = 4;
  localparam int MAX_FRAMES = 16;
  localparam int FRAME_LINES = 4 * 144;
  localparam int BUS_WORDS = 128;
  localparam logic [255:0] UNLOADED_BUS = {64{4'h8}};
  localparam logic [55:0] UNLOADED_LANE = 56'h5aa5c33c966969;

  // Frame classes, weakest first
  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int NEVER = 2;

  // Disturbance windows
  localparam int START_INSIDE = 0;
  localparam int INPUT_OVERLAP = 1;
  localparam int CORE_RESET = 2;

  localparam int MAX_ENTRIES = 160;
  localparam int MAX_WINDOWS = 40;
  localparam real FOREVER = 1.0e12;

  // At most two more words leave after a reset is first sampled, and the ring ignores the words
  // at the first two edges after its reset
  localparam int CORE_RESET_CYCLES = 2;
  localparam int RING_RESET_CYCLES = 2;
  localparam int RING_RESET_IGNORED = 2;
  localparam int GAP_LIMIT = 48;

  // A lane's last word reaches the core within this many lane cycles of its last symbol
  localparam int TAIL_LANE_CYCLES = 32;

  // A lane reset and its configuration reload are over this long after the reset input rises
  localparam real SETTLE_NS = 150.0;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FRAMES_OUT = 8'h03;
  localparam logic [7:0] REG_FRAMES_DROPPED = 8'h04;
  localparam logic [7:0] REG_DISCARD0 = 8'h05;
  localparam logic [7:0] REG_ERASE = 8'h09;
  localparam logic [7:0] REG_LEVEL0 = 8'h10;
  localparam logic [7:0] REG_ISI0 = 8'h14;
  localparam logic [7:0] REG_CLEVEL0 = 8'h18;
  localparam logic [7:0] REG_CISI0 = 8'h1c;
  localparam logic [15:0] ID_VALUE = 16'h5dd0;

  // Added by ECO 2 in release 1.4: STATUS [9] ADDRESS_ERROR and CONTROL [2] CLEAR_ERROR. STATUS [15:12]
  // REVISION reads 0 up to release 1.3, 1 in release 1.4, 2 in releases 2.0 and 2.1, 3 in release 2.2 and 4 on the die
  // that replaces it. Unmapped
  // addresses are 0x0a to 0x0f and 0x20 to 0xff, and each address of UNMAPPED is shown to set the flag alone.
  localparam logic [3:0] REVISION = 4'd4;
  localparam logic [15:0] CLEAR_ERROR = 16'h0004;
  localparam int UNMAPPED_TRIED = 12;
  localparam logic [7:0] UNMAPPED [UNMAPPED_TRIED] = '{8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h20, 8'h21, 8'h40, 8'h80,
                                                        8'hc4, 8'hff};
  localparam logic [7:0] DEFAULT_CONFIG [8] = '{8'h50, 8'h70, 8'h10, 8'h30, 8'h00, 8'h00, 8'h00, 8'h00};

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

  // Run settings
  string test_name = "";
  string part_name = "";
  int seed = 1;
  real period_ns = 0.9411;
  real core_period = 0.941176;
  real ring_period = 10.0;
  real lane_nominal = 1.070853;
  real lane_period [4] = '{default: 1.070853};
  real lane_phase [4] = '{0.13, 0.41, 0.67, 0.29};
  bit clocks_running = 1'b0;
  real watchdog_ns = 60000.0;

  // Clocks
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
      forever #(lane_period[l] / 2.0) lane_clk[l] = ~lane_clk[l];
    end
  end

  // Errors
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 25) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 60) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // Stimulus noise, repeatable for a seed
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [55:0] noise56();
    return {next_random()[23:0], next_random()};
  endfunction

  // Vectors

  logic [55:0] lane_words [SETS * MAX_FRAMES * FRAME_LINES];
  logic [255:0] bus_words [SETS * MAX_FRAMES * BUS_WORDS];
  logic [7:0] config_words [SETS * 8];
  int set_frames [SETS];
  string set_name [SETS] = '{"nominal", "isi", "o1", "o2", "duobinary"};

  function automatic logic [55:0] lane_word(input int set, input int frame, input int lane, input int cycle);
    return lane_words[((set * MAX_FRAMES + frame) * 4 + lane) * 144 + cycle];
  endfunction

  function automatic logic [255:0] bus_word(input int set, input int frame, input int cycle);
    return bus_words[(set * MAX_FRAMES + frame) * BUS_WORDS + cycle];
  endfunction

  // Bus cycle j of a frame carries output word w(j)
  function automatic int word_of_cycle(input int cycle);
    return 32 * (cycle / 32) + 16 * (cycle % 2) + (cycle % 32) / 2;
  endfunction

  // An LLR nibble 1000 has its top bit set and the three below it clear.
  function automatic bit holds_minus_eight(input logic [255:0] word);
    return (word & ~(word << 1) & ~(word << 2) & ~(word << 3) & UNLOADED_BUS) != 0;
  endfunction

  task automatic load_vectors();
    string folder;
    int last;
    for (int i = 0; i < SETS * MAX_FRAMES * FRAME_LINES; i++) lane_words[i] = UNLOADED_LANE;
    for (int i = 0; i < SETS * MAX_FRAMES * BUS_WORDS; i++) bus_words[i] = UNLOADED_BUS;
    for (int i = 0; i < SETS * 8; i++) config_words[i] = 8'hff;
    for (int s = 0; s < SETS; s++) begin
      folder = {"tests/cases/", set_name[s], "/"};
      $readmemh({folder, "lanes.hex"}, lane_words, s * MAX_FRAMES * FRAME_LINES);
      $readmemh({folder, "llr.hex"}, bus_words, s * MAX_FRAMES * BUS_WORDS);
      $readmemh({folder, "config.hex"}, config_words, s * 8);
      set_frames[s] = 0;
      while (set_frames[s] < MAX_FRAMES && bus_word(s, set_frames[s], 0) !== UNLOADED_BUS) set_frames[s]++;
      if (set_frames[s] == 0) fail($sformatf("no frames read from %sllr.hex", folder));
      last = set_frames[s] - 1;
      if (set_frames[s] > 0 && (bus_word(s, last, BUS_WORDS - 1) === UNLOADED_BUS || lane_word(s, last, 3, 143) === UNLOADED_LANE))
        fail($sformatf("vector set %s is incomplete", set_name[s]));
      for (int i = 0; i < 8; i++) if (config_words[s * 8 + i][7]) fail($sformatf("%sconfig.hex line %0d is not a 7-bit value", folder, i));
      for (int f = 0; f < set_frames[s]; f++)
        for (int j = 0; j < BUS_WORDS; j++)
          if (holds_minus_eight(bus_word(s, f, j))) fail($sformatf("%sllr.hex frame %0d word %0d holds -8", folder, f, j));
    end
  endtask

  // Reference decoder, used to check the model's vectors independently

  logic [3:0] reference_llr [4][8][2][128];

  // Loop bounds held in variables keep Verilator from unrolling those loops, which made the build slow.
  int bus_nibbles = 64;
  int random_frames = 22;
  int trellis_states = 4;
  int symbol_bits = 2;

  function automatic int gray_bit(input int symbol, input int bit_index);
    return bit_index == 0 ? (symbol >> 1) & 1 : ((symbol >> 1) ^ symbol) & 1;
  endfunction

  function automatic int signed7(input logic [6:0] value);
    return int'($signed(value));
  endfunction

  function automatic void decode_block(input logic [6:0] symbols [144], input int level [4], input int isi [4],
                                       input int window, output logic [3:0] llr [2][128]);
    int metric [4];
    int next_metric [4];
    int candidate [4][4];
    int winner [4];
    int competitor [4][2];
    int difference [4][2];
    int path [4][12];
    int next_path [4][12];
    int reliability [4][12][2];
    int next_reliability [4][12][2];
    int y;
    int branch;
    int best;
    int position;
    int kept;
    for (int s = 0; s < trellis_states; s++) begin
      metric[s] = 0;
      for (int j = 0; j < 12; j++) begin
        path[s][j] = 0;
        reliability[s][j][0] = 0;
        reliability[s][j][1] = 0;
      end
    end
    for (int t = 0; t < 144; t++) begin
      y = int'($signed(symbols[t]));

      // add, compare, select with a competitor for each bit
      for (int b = 0; b < trellis_states; b++) begin
        for (int a = 0; a < trellis_states; a++) begin
          branch = y - (level[b] + isi[a]);
          if (branch < 0) branch = -branch;
          if (branch > 63) branch = 63;
          candidate[a][b] = (metric[a] + branch) & 255;
        end
        winner[b] = 0;
        for (int a = 1; a < trellis_states; a++) if (((candidate[a][b] - candidate[winner[b]][b]) & 255) >= 128) winner[b] = a;
        next_metric[b] = candidate[winner[b]][b];
        for (int i = 0; i < symbol_bits; i++) begin
          competitor[b][i] = -1;
          for (int a = 0; a < trellis_states; a++)
            if (gray_bit(a, i) != gray_bit(winner[b], i)
                && (competitor[b][i] < 0 || ((candidate[a][b] - candidate[competitor[b][i]][b]) & 255) >= 128))
              competitor[b][i] = a;
          difference[b][i] = ((candidate[competitor[b][i]][b] - candidate[winner[b]][b]) & 255) >> 3;
          if (difference[b][i] > 7) difference[b][i] = 7;
        end
      end

      // register exchange
      for (int b = 0; b < trellis_states; b++) begin
        next_path[b][0] = winner[b];
        next_reliability[b][0][0] = difference[b][0];
        next_reliability[b][0][1] = difference[b][1];
        for (int j = 1; j < window; j++) begin
          next_path[b][j] = path[winner[b]][j - 1];
          for (int i = 0; i < symbol_bits; i++) begin
            kept = reliability[winner[b]][j - 1][i];
            if (gray_bit(path[winner[b]][j - 1], i) != gray_bit(path[competitor[b][i]][j - 1], i) && difference[b][i] < kept)
              kept = difference[b][i];
            next_reliability[b][j][i] = kept;
          end
        end
      end
      path = next_path;
      reliability = next_reliability;
      metric = next_metric;

      // oldest column of the best state
      position = t - 4 - window;
      if (position >= 0 && position < 128) begin
        best = 0;
        for (int b = 1; b < trellis_states; b++) if (((metric[b] - metric[best]) & 255) >= 128) best = b;
        for (int i = 0; i < symbol_bits; i++) begin
          kept = reliability[best][window - 1][i];
          llr[i][position] = 4'(gray_bit(path[best][window - 1], i) != 0 ? -kept : kept);
        end
      end
    end
  endfunction

  task automatic check_reference(input int set, input int frame);
    logic [6:0] symbols [144];
    logic [3:0] block_llr [2][128];
    int level [4];
    int isi [4];
    logic [255:0] expected;
    int word;
    int position;
    int reported;
    int blocks;
    reported = 0;
    for (int i = 0; i < 4; i++) begin
      level[i] = signed7(config_words[set * 8 + i][6:0]);
      isi[i] = signed7(config_words[set * 8 + 4 + i][6:0]);
    end

    // one call site in a loop that Verilator cannot unroll, since the decoder is inlined where it is called
    blocks = set_frames[set] > 0 ? 32 : 0;
    for (int block = 0; block < blocks; block++) begin
      for (int t = 0; t < 144; t++) symbols[t] = lane_word(set, frame, block / 8, t)[7 * (block % 8) +: 7];
      decode_block(symbols, level, isi, sdd_pkg::WINDOW, block_llr);
      reference_llr[block / 8][block % 8] = block_llr;
    end
    for (int j = 0; j < BUS_WORDS; j++) begin
      word = word_of_cycle(j);
      for (int n = 0; n < bus_nibbles; n++) begin
        position = (word + 16 * (n / 8) + 64 * ((n / 4) % 2)) % 128;
        expected[4 * n +: 4] = reference_llr[n % 4][n / 8][(n / 4) % 2][position];
      end
      if (expected !== bus_word(set, frame, j) && reported < 3) begin
        reported++;
        fail($sformatf("%s frame %0d bus cycle %0d: the vector file and the decoder of the specification differ", set_name[set], frame, j));
      end
    end
  endtask

  // Frames sent and their expected fate

  int entry_count = 0;
  int entry_set [MAX_ENTRIES];
  int entry_frame [MAX_ENTRIES];
  int entry_forced [MAX_ENTRIES];
  real job_time [MAX_ENTRIES][4];
  int job_symbols [MAX_ENTRIES][4];
  int job_gap_at [MAX_ENTRIES][4][2];
  int job_gap_length [MAX_ENTRIES][4][2];
  bit entry_started [MAX_ENTRIES][4];
  bit entry_finished [MAX_ENTRIES][4];
  real entry_start [MAX_ENTRIES][4];
  real entry_finish [MAX_ENTRIES][4];

  int window_count = 0;
  int window_kind [MAX_WINDOWS];
  int window_lanes [MAX_WINDOWS];
  int window_class [MAX_WINDOWS];
  real window_from [MAX_WINDOWS];
  real window_to [MAX_WINDOWS];

  function automatic int open_window(input int kind, input int lanes, input int fate, input real from);
    if (window_count == MAX_WINDOWS) begin
      fail("too many disturbance windows in one run");
      return 0;
    end
    window_kind[window_count] = kind;
    window_lanes[window_count] = lanes;
    window_class[window_count] = fate;
    window_from[window_count] = from;
    window_to[window_count] = FOREVER;
    window_count++;
    return window_count - 1;
  endfunction

  function automatic void close_window(input int index, input real to);
    window_to[index] = to;
  endfunction

  // What may become of a sent frame, judged for an output frame whose first word left at first_word.
  // A core reset loses every frame that had begun on some lane before it, except the one already
  // leaving when the reset was sampled, so that window applies only to output that began after it.
  function automatic int entry_class(input int id, input real first_word);
    int fate;
    real low;
    real high;
    real earliest;
    fate = entry_forced[id];
    for (int w = 0; w < window_count; w++) begin
      if (window_kind[w] == CORE_RESET) begin
        if (first_word < window_from[w] + (CORE_RESET_CYCLES + 2) * core_period) continue;
        earliest = FOREVER;
        for (int l = 0; l < 4; l++) if (entry_started[id][l] && entry_start[id][l] < earliest) earliest = entry_start[id][l];
        if (earliest < window_from[w]) fate = NEVER;
        else if (earliest < window_to[w] && fate < MAY) fate = MAY;
      end else begin
        for (int l = 0; l < 4; l++) begin
          if (((window_lanes[w] >> l) & 1) == 0) continue;
          low = entry_started[id][l] ? entry_start[id][l] : FOREVER;
          if (window_kind[w] == START_INSIDE) begin
            if (low >= window_from[w] && low <= window_to[w] && fate < window_class[w]) fate = window_class[w];
          end else begin
            high = entry_finished[id][l] ? entry_finish[id][l] + TAIL_LANE_CYCLES * lane_period[l] : FOREVER;
            if (low <= window_to[w] && high >= window_from[w] && fate < MAY) fate = MAY;
          end
        end
      end
    end
    return fate;
  endfunction

  function automatic bit entry_begun(input int id);
    return entry_started[id][0] || entry_started[id][1] || entry_started[id][2] || entry_started[id][3];
  endfunction

  // Lane drivers

  int lane_next [4] = '{default: 0};
  bit lane_busy [4] = '{default: 1'b0};
  int lane_position_id [4] = '{default: -1};
  int lane_position_cycle [4] = '{default: -1};
  bit lane_abort [4] = '{default: 1'b0};
  bit idle_frame_start = 1'b0;

  function automatic int gap_before(input int id, input int lane, input int cycle);
    for (int g = 0; g < 2; g++)
      if (job_gap_length[id][lane][g] > 0 && job_gap_at[id][lane][g] == cycle) return job_gap_length[id][lane][g];
    return 0;
  endfunction

  // Inputs change on the falling edge, half a cycle away from the port registers.
  for (genvar l = 0; l < 4; l++) begin : g_driver
    initial begin
      int id;
      int cycle;
      int gap_left;
      int gap_taken;
      bit active;
      bit skip_late;
      id = 0;
      cycle = 0;
      gap_left = 0;
      gap_taken = -1;
      active = 1'b0;
      skip_late = 1'b0;
      forever begin
        @(negedge lane_clk[l]);

        // abort: the current frame ends here, and frames already due are skipped
        if (lane_abort[l]) begin
          lane_abort[l] = 1'b0;
          if (active) begin
            entry_forced[id] = NEVER;
            entry_finish[id][l] = $realtime;
            entry_finished[id][l] = 1'b1;
            active = 1'b0;
            id++;
          end
          skip_late = 1'b1;
        end

        // next frame
        if (!active) begin
          if (skip_late) begin
            while (id < entry_count && job_time[id][l] > 0.0 && job_time[id][l] < $realtime) begin
              entry_forced[id] = NEVER;
              entry_start[id][l] = $realtime;
              entry_started[id][l] = 1'b1;
              entry_finish[id][l] = $realtime;
              entry_finished[id][l] = 1'b1;
              id++;
            end
            skip_late = 1'b0;
          end
          if (id < entry_count && $realtime >= job_time[id][l] - 0.25 * lane_period[l]) begin
            active = 1'b1;
            cycle = 0;
            gap_left = 0;
            gap_taken = -1;
          end
        end

        // gaps inside a frame
        if (active && gap_left == 0 && gap_taken != cycle) begin
          gap_left = gap_before(id, l, cycle);
          gap_taken = cycle;
        end

        if (active && gap_left == 0) begin
          lane_valid[l] = 1'b1;
          lane_frame_start[l] = cycle == 0;
          lane_symbols[l] = cycle < 144 ? lane_word(entry_set[id], entry_frame[id], l, cycle) : noise56();
          if (cycle == 0) begin
            entry_start[id][l] = $realtime;
            entry_started[id][l] = 1'b1;
          end
          lane_position_id[l] = id;
          lane_position_cycle[l] = cycle;
          cycle++;
          if (cycle == job_symbols[id][l]) begin
            entry_finish[id][l] = $realtime;
            entry_finished[id][l] = 1'b1;
            active = 1'b0;
            id++;
          end
        end else begin
          if (gap_left > 0) gap_left--;
          lane_valid[l] = 1'b0;
          lane_frame_start[l] = idle_frame_start ? next_random()[5] : 1'b0;
          lane_symbols[l] = noise56();
          lane_position_id[l] = active ? id : -1;
          lane_position_cycle[l] = -1;
        end
        lane_next[l] = id;
        lane_busy[l] = active;
      end
    end
  end

  // Lane erasure

  localparam int MAX_ERASE_CHANGES = 64;
  localparam int INTACT = 0;
  localparam int ERASED = 1;
  localparam int EITHER = 2;
  localparam logic [255:0] LANE_NIBBLES [4] = '{{16{16'h000f}}, {16{16'h00f0}}, {16{16'h0f00}}, {16{16'hf000}}};

  // A lane's frame may take either value of ERASE when its frame start reaches the lane port
  // up to this long before the rising ring edge at which the register changes.
  localparam real ERASE_WINDOW_NS = 40.0;

  // ERASE as the ports see it, each value with the ring edge at which it was taken
  int erase_changes = 0;
  real erase_time [MAX_ERASE_CHANGES];
  logic [3:0] erase_value [MAX_ERASE_CHANGES];
  bit erase_due = 1'b0;
  logic [3:0] erase_next = '0;
  int erase_low_edges = 0;
  int erase_high_edges = 0;

  // Frames checked and erased per lane, and lane parts of a frame inside a change window
  int erase_checked [4] = '{default: 0};
  int erase_erased [4] = '{default: 0};
  int erase_open = 0;
  int erase_open_erased = 0;

  function automatic void log_erase(input logic [3:0] value);
    if (erase_changes == MAX_ERASE_CHANGES) begin
      fail("too many ERASE changes in one run");
      return;
    end
    erase_time[erase_changes] = $realtime;
    erase_value[erase_changes] = value;
    erase_changes++;
  endfunction

  // A write taken at one edge is answered at the next, and the register changes there too. A ring
  // reset clears it at the third edge, and the words at the first two edges after the reset are ignored.
  always @(posedge ring_clk) begin
    if (erase_due) log_erase(erase_next);
    erase_due = 1'b0;
    if (ring_rst_n !== 1'b1) begin
      erase_high_edges = 0;
      erase_low_edges++;
      if (erase_low_edges == RING_RESET_CYCLES + 1) log_erase(4'h0);
    end else begin
      erase_low_edges = 0;
      erase_high_edges++;
      if (erase_high_edges > RING_RESET_IGNORED && ring_in_valid === 1'b1 && ring_in_data[31:30] == 2'b11
          && ring_in_data[29:24] == 6'd0 && ring_in_data[23:16] == REG_ERASE) begin
        erase_due = 1'b1;
        erase_next = ring_in_data[3:0];
      end
    end
  end

  function automatic logic [3:0] erase_at(input real moment);
    logic [3:0] value;
    value = '0;
    for (int k = 0; k < erase_changes; k++) if (erase_time[k] < moment) value = erase_value[k];
    return value;
  endfunction

  // The lane port takes a frame start at the rising edge half a cycle after the driver set it. A frame
  // not yet started on the lane is judged by the value now, so that it is intact while ERASE stays 0.
  function automatic int erase_fate(input int id, input int lane);
    real taken;
    logic [3:0] value;
    bit seen [2];
    taken = entry_started[id][lane] ? entry_start[id][lane] + 0.5 * lane_period[lane] : $realtime;
    value = erase_at(taken);
    seen = '{1'b0, 1'b0};
    seen[value[lane]] = 1'b1;
    for (int k = 0; k < erase_changes; k++)
      if (erase_time[k] >= taken && erase_time[k] <= taken + ERASE_WINDOW_NS) begin
        value = erase_value[k];
        seen[value[lane]] = 1'b1;
      end
    return seen[0] && seen[1] ? EITHER : seen[1] ? ERASED : INTACT;
  endfunction

  // Output checker

  logic [255:0] out_words [BUS_WORDS];
  int out_count = 0;
  real out_first_time = 0.0;
  int out_first_cycle = 0;
  int core_cycle = 0;
  int core_reset_count = 0;
  bit checking = 1'b0;
  int next_entry_out = 0;
  int frames_delivered = 0;
  int frames_cut = 0;
  int delivered_cycle [MAX_ENTRIES];
  real delivered_time [MAX_ENTRIES];
  int mismatch_reports = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_reset_count = core_rst_n ? 0 : core_reset_count + 1;
  end

  function automatic string fate_name(input int fate);
    return fate == INTACT ? "intact" : fate == ERASED ? "erased" : "erased or intact";
  endfunction

  // Each lane's part of an output frame is either the sent frame's, exactly, or all zero.
  bit lane_intact [4];
  bit lane_cleared [4];
  int lane_fate [4];

  function automatic void compare_lanes(input int id, input int words);
    logic [255:0] expected;
    for (int l = 0; l < 4; l++) begin
      lane_fate[l] = erase_fate(id, l);
      lane_intact[l] = 1'b1;
      lane_cleared[l] = 1'b1;
    end
    for (int j = 0; j < words; j++) begin
      expected = bus_word(entry_set[id], entry_frame[id], j);
      for (int l = 0; l < 4; l++) begin
        if ((out_words[j] & LANE_NIBBLES[l]) !== (expected & LANE_NIBBLES[l])) lane_intact[l] = 1'b0;
        if ((out_words[j] & LANE_NIBBLES[l]) !== 256'd0) lane_cleared[l] = 1'b0;
      end
    end
  endfunction

  // A lane inside a change window may be erased or intact, but only whole.
  function automatic bit frame_matches(input int id, input int words);
    compare_lanes(id, words);
    for (int l = 0; l < 4; l++)
      case (lane_fate[l])
        INTACT: if (!lane_intact[l]) return 1'b0;
        ERASED: if (!lane_cleared[l]) return 1'b0;
        default: if (!lane_intact[l] && !lane_cleared[l]) return 1'b0;
      endcase
    return 1'b1;
  endfunction

  function automatic void count_erasure(input int id);
    compare_lanes(id, BUS_WORDS);
    for (int l = 0; l < 4; l++) begin
      erase_checked[l]++;
      if (lane_fate[l] == ERASED || (lane_fate[l] == EITHER && !lane_intact[l])) erase_erased[l]++;
      if (lane_fate[l] == EITHER) begin
        erase_open++;
        if (!lane_intact[l]) erase_open_erased++;
      end
    end
  endfunction

  // Names the first LLRs in which the output differs from a sent frame.
  function automatic void report_difference(input int id, input int words);
    logic [255:0] expected;
    int word;
    int lane;
    int engine;
    int bit_index;
    int shown;
    shown = 0;
    compare_lanes(id, words);
    if (lane_fate[0] != INTACT || lane_fate[1] != INTACT || lane_fate[2] != INTACT || lane_fate[3] != INTACT)
      $display("  lanes 0 to 3 expected %s, %s, %s, %s", fate_name(lane_fate[0]), fate_name(lane_fate[1]),
               fate_name(lane_fate[2]), fate_name(lane_fate[3]));
    for (int j = 0; j < words && shown < 4; j++) begin
      expected = bus_word(entry_set[id], entry_frame[id], j);
      for (int l = 0; l < 4; l++) if (lane_fate[l] == ERASED) expected &= ~LANE_NIBBLES[l];
      word = word_of_cycle(j);
      for (int n = 0; n < 64 && shown < 4; n++)
        if (out_words[j][4 * n +: 4] !== expected[4 * n +: 4]) begin
          lane = n % 4;
          engine = n / 8;
          bit_index = (n / 4) % 2;
          $display("  bus cycle %0d (word %0d) LLR %0d: lane %0d engine %0d %s of position %0d is %0d, expected %0d",
                   j, word, n, lane, engine, bit_index == 0 ? "MSB" : "LSB", (word + 16 * engine + 64 * bit_index) % 128,
                   $signed(out_words[j][4 * n +: 4]), $signed(expected[4 * n +: 4]));
          shown++;
        end
    end
  endfunction

  // An output frame must be the next sent frame that can still come out, skipping only frames
  // that may be lost, and never one that cannot come out.
  function automatic void take_frame(input int words);
    int id;
    int missed;
    int fate;
    id = next_entry_out;
    missed = -1;
    while (id < entry_count && entry_begun(id)) begin
      fate = entry_class(id, out_first_time);
      if (fate != NEVER && frame_matches(id, words)) break;
      if (fate == MUST && missed < 0) missed = id;
      id++;
    end
    if (id >= entry_count || !entry_begun(id)) begin
      fail($sformatf("%s frame of %0d words from %0.3f ns matches no frame that can come out (next sent frame %0d)",
                     words == BUS_WORDS ? "output" : "cut", words, out_first_time, next_entry_out));
      if (mismatch_reports < 3 && next_entry_out < entry_count) begin
        mismatch_reports++;
        report_difference(missed >= 0 ? missed : next_entry_out, words);
        for (int set = 0; set < SETS; set++)
          for (int frame = 0; frame < set_frames[set]; frame++)
            if (out_words[0] === bus_word(set, frame, 0)) $display("  its first word is that of %s frame %0d", set_name[set], frame);
      end
      return;
    end
    if (missed >= 0)
      fail($sformatf("frame %0d (%s %0d) did not come out, and frame %0d came out after it at %0.3f ns",
                     missed, set_name[entry_set[missed]], entry_frame[missed], id, out_first_time));
    if (words == BUS_WORDS) begin
      delivered_cycle[frames_delivered] = out_first_cycle;
      delivered_time[frames_delivered] = $realtime;
      frames_delivered++;
      count_erasure(id);
    end else begin
      frames_cut++;
    end
    next_entry_out = id + 1;
  endfunction

  // Outputs are read on the falling edge, after the registers have settled.
  always @(negedge core_clk) begin
    if (checking) begin
      if (core_reset_count > CORE_RESET_CYCLES && (llr_valid !== 1'b0 || llr_cw_start !== 1'b0))
        fail($sformatf("llr_valid or llr_cw_start high %0d core cycles into the core reset", core_reset_count));
      if (llr_valid === 1'b1) begin
        if ($isunknown(llr_data) || $isunknown(llr_cw_start)) fail("llr_data or llr_cw_start unknown with llr_valid");
        if (out_count == 0) begin
          out_first_time = $realtime;
          out_first_cycle = core_cycle;
        end
        if (llr_cw_start !== (out_count % 2 == 0))
          fail($sformatf("llr_cw_start is %b on bus cycle %0d of a frame", llr_cw_start, out_count));
        out_words[out_count] = llr_data;
        out_count++;
        if (out_count == BUS_WORDS) begin
          take_frame(BUS_WORDS);
          out_count = 0;
        end
      end else begin
        if (llr_valid !== 1'b0) fail("llr_valid unknown");
        if (out_count != 0) begin
          if (core_reset_count == 0) fail($sformatf("llr_valid fell after %0d words of a frame", out_count));
          take_frame(out_count);
          out_count = 0;
        end
      end
    end
  end

  // Register ring

  typedef struct packed {
    logic [31:0] word;
    logic [31:0] expected;
    logic [31:0] mask;
    logic reply;
  } ring_item_t;

  ring_item_t ring_queue [$];
  logic [31:0] ring_replies [$];
  int ring_cycle = 0;
  int ring_reset_count = 0;
  int ring_high_edges = 0;
  bit ring_monitor_on = 1'b0;
  bit ring_expect_valid [8] = '{default: 1'b0};
  logic [31:0] ring_expect_word [8];
  logic [31:0] ring_expect_mask [8];

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_reset_count = ring_rst_n ? 0 : ring_reset_count + 1;
    ring_high_edges = ring_rst_n ? ring_high_edges + 1 : 0;
  end

  // ADDRESS_ERROR as the node must hold it, from every word it takes: set by an executed request
  // to an unmapped address, cleared by a CLEAR_ERROR write and by the reset. A STATUS response
  // carries the flag after its own access, and REVISION, in every run.
  bit address_error = 1'b0;
  bit ring_expect_status [8] = '{default: 1'b0};
  bit ring_expect_flag [8] = '{default: 1'b0};

  function automatic bit ring_mapped(input logic [7:0] address);
    return address <= REG_ERASE || (address >= REG_LEVEL0 && address <= REG_CISI0 + 8'd3);
  endfunction

  // Called at the falling edge, while ring_in_data still holds the word taken at the rising edge before.
  function automatic void track_address_error();
    int due;
    due = (ring_cycle + 1) % 8;
    ring_expect_status[due] = 1'b0;
    if (ring_reset_count > RING_RESET_CYCLES) address_error = 1'b0;
    if (ring_high_edges > RING_RESET_IGNORED && ring_in_valid === 1'b1 && ring_in_data[31] === 1'b1 && ring_in_data[29:24] == 6'd0) begin
      if (!ring_mapped(ring_in_data[23:16])) address_error = 1'b1;
      else if (ring_in_data[30] && ring_in_data[23:16] == REG_CONTROL && ring_in_data[2]) address_error = 1'b0;
      ring_expect_status[due] = ring_in_data[23:16] == REG_STATUS;
      ring_expect_flag[due] = address_error;
    end
  endfunction

  // One process drives the ring input and checks the output, each word exactly two cycles
  // after it was presented. Words in flight when the reset is sampled may or may not leave.
  always @(negedge ring_clk) begin
    int slot;
    int due;
    ring_item_t item;
    slot = ring_cycle % 8;
    track_address_error();
    if (ring_reset_count == 1)
      for (int i = 0; i < 8; i++) ring_expect_valid[i] = 1'b0;
    if (ring_monitor_on) begin
      if (ring_reset_count > RING_RESET_CYCLES) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
      end else if (ring_reset_count == 0) begin
        if (ring_out_valid !== ring_expect_valid[slot])
          fail($sformatf("ring_out_valid is %b in ring cycle %0d, expected %b", ring_out_valid, ring_cycle, ring_expect_valid[slot]));
        else if (ring_out_valid && ((ring_out_data ^ ring_expect_word[slot]) & ring_expect_mask[slot]) != 0)
          fail($sformatf("ring_out_data is %h, expected %h under mask %h", ring_out_data, ring_expect_word[slot], ring_expect_mask[slot]));
        if (ring_out_valid === 1'b1 && ring_expect_status[slot]) begin
          if (ring_out_data[15:12] !== REVISION)
            fail($sformatf("STATUS %h in ring cycle %0d: REVISION is %0d, expected %0d", ring_out_data[15:0], ring_cycle, ring_out_data[15:12], REVISION));
          if (ring_out_data[11:9] !== {2'b00, ring_expect_flag[slot]})
            fail($sformatf("STATUS %h in ring cycle %0d: [11:9] is %b, expected ADDRESS_ERROR %b", ring_out_data[15:0], ring_cycle, ring_out_data[11:9],
                           ring_expect_flag[slot]));
        end
        if (ring_out_valid === 1'b1) ring_replies.push_back(ring_out_data);
      end
    end
    ring_expect_valid[slot] = 1'b0;

    if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = item.word;
      due = (ring_cycle + 2) % 8;
      ring_expect_valid[due] = item.reply;
      ring_expect_word[due] = item.expected;
      ring_expect_mask[due] = item.mask;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = next_random();
    end
  end

  function automatic logic [31:0] request_word(input bit write, input int hop, input logic [7:0] address, input logic [15:0] data);
    return {1'b1, write, 6'(hop), address, data};
  endfunction

  function automatic void ring_push(input logic [31:0] word, input logic [31:0] expected, input logic [31:0] mask, input bit reply);
    ring_item_t item;
    item.word = word;
    item.expected = expected;
    item.mask = mask;
    item.reply = reply;
    ring_queue.push_back(item);
  endfunction

  // A request for this node; the response carries the register's value after the access.
  function automatic void ring_push_access(input bit write, input logic [7:0] address, input logic [15:0] data);
    ring_push(request_word(write, 0, address, write ? data : 16'(next_random())), {1'b0, write, 6'd0, address, 16'h0}, 32'hffff_0000, 1'b1);
  endfunction

  task automatic ring_collect(input int count, output logic [31:0] words [$]);
    words.delete();
    for (int i = 0; i < 12 + count && words.size() < count; i++) begin
      @(negedge ring_clk);
      #(ring_period * 0.1);
      while (ring_replies.size() > 0 && words.size() < count) words.push_back(ring_replies.pop_front());
    end
    if (words.size() < count) fail($sformatf("%0d ring words expected, %0d came", count, words.size()));
    while (words.size() < count) words.push_back('0);
  endtask

  // Register accesses, lane waits and the wait for traffic each run in a process of their own. Verilator
  // inlines a task at every call, and the calls stay small this way, which keeps the build short.
  bit ring_call_write;
  logic [7:0] ring_call_address;
  logic [15:0] ring_call_data;
  logic [15:0] ring_call_value;
  event ring_call_start;
  event ring_call_done;

  initial begin
    logic [31:0] words [$];
    forever begin
      @(ring_call_start);
      ring_replies.delete();
      ring_push_access(ring_call_write, ring_call_address, ring_call_data);
      ring_collect(1, words);
      ring_call_value = words[0][15:0];
      ->ring_call_done;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] value);
    ring_call_write = write;
    ring_call_address = address;
    ring_call_data = data;
    ->ring_call_start;
    @(ring_call_done);
    value = ring_call_value;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, address, 16'h0, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data, input logic [15:0] expected);
    logic [15:0] value;
    ring_access(1'b1, address, data, value);
    if (value !== expected) fail($sformatf("write of %h to register %h answers %h, expected %h", data, address, value, expected));
  endtask

  task automatic expect_held_out(input logic [3:0] lanes, input string what);
    logic [15:0] status;
    ring_read(REG_STATUS, status);
    if (status[3:0] !== lanes) fail($sformatf("%s: STATUS.HELD_OUT is %b, expected %b", what, status[3:0], lanes));
  endtask

  // STATUS [15:9]: REVISION, and ADDRESS_ERROR as given
  function automatic void check_status_word(input logic [31:0] word, input bit flag, input string what);
    if (word[15:12] !== REVISION || word[11:9] !== {2'b00, flag})
      fail($sformatf("%s: STATUS reads %h, expected REVISION %0d and ADDRESS_ERROR %b", what, word[15:0], REVISION, flag));
  endfunction

  task automatic expect_address_error(input bit flag, input string what);
    logic [15:0] status;
    ring_read(REG_STATUS, status);
    check_status_word({16'h0, status}, flag, what);
  endtask

  // A request for this node whose whole response is known
  function automatic void push_exact(input bit write, input logic [7:0] address, input logic [15:0] data, input logic [15:0] value);
    ring_push(request_word(write, 0, address, data), {1'b0, write, 6'd0, address, value}, '1, 1'b1);
  endfunction

  // An access to an unmapped address answers 0 and sets ADDRESS_ERROR, which a STATUS read in the next
  // cycle shows; a CLEAR_ERROR write clears it for the STATUS read after that.
  task automatic unmapped_access(input bit write, input logic [7:0] address, input string when);
    logic [31:0] words [$];
    string what;
    if (write) what = $sformatf("write of unmapped address %h%s", address, when);
    else what = $sformatf("read of unmapped address %h%s", address, when);
    ring_replies.delete();
    push_exact(write, address, 16'hffff, 16'h0000);
    ring_push_access(1'b0, REG_STATUS, 16'h0);
    push_exact(1'b1, REG_CONTROL, CLEAR_ERROR, 16'h0000);
    ring_push_access(1'b0, REG_STATUS, 16'h0);
    ring_collect(4, words);
    if (words[0][15:0] !== 16'h0000) fail($sformatf("%s answers %h, expected 0", what, words[0][15:0]));
    check_status_word(words[1], 1'b1, {what, ", STATUS in the next cycle"});
    check_status_word(words[3], 1'b0, {what, ", STATUS after CLEAR_ERROR"});
  endtask

  // Transfers are over once STATUS shows none in progress and no commit pending.
  task automatic wait_transfers();
    logic [15:0] status;
    repeat (8) @(negedge ring_clk);
    for (int i = 0; i < 100; i++) begin
      ring_read(REG_STATUS, status);
      if (status[8:4] == 0) return;
    end
    fail($sformatf("configuration transfers still in progress (STATUS %h)", status));
  endtask

  task automatic read_counts(output int frames_out, output int frames_dropped, output int discard [4]);
    logic [15:0] value;
    ring_read(REG_FRAMES_OUT, value);
    frames_out = value;
    ring_read(REG_FRAMES_DROPPED, value);
    frames_dropped = value;
    for (int l = 0; l < 4; l++) begin
      ring_read(REG_DISCARD0 + 8'(l), value);
      discard[l] = value;
    end
  endtask

  // Stages a vector set's configuration, commits it, waits for every lane and reads the committed copy.
  task automatic commit_config(input int set);
    logic [15:0] value;
    for (int i = 0; i < 4; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, config_words[set * 8 + i]}, {9'h0, config_words[set * 8 + i][6:0]});
    for (int i = 0; i < 4; i++) write_register(REG_ISI0 + 8'(i), {8'h0, config_words[set * 8 + 4 + i]}, {9'h0, config_words[set * 8 + 4 + i][6:0]});
    ring_access(1'b1, REG_CONTROL, 16'h0001, value);
    wait_transfers();
    for (int i = 0; i < 8; i++)
      expect_register(REG_CLEVEL0 + 8'(i), {9'h0, config_words[set * 8 + i][6:0]}, $sformatf("committed %s configuration", set_name[set]));
  endtask

  // Words presented in the first cycles after the reset are ignored, so the next access waits them out.
  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    #(60.0);
    @(posedge ring_clk);
    #(ring_period * 0.25);
    ring_rst_n = 1'b1;
    repeat (RING_RESET_IGNORED) @(posedge ring_clk);
  endtask

  task automatic expect_default_config(input string what);
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_LEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, what);
      expect_register(REG_ISI0 + 8'(i), 16'h0, what);
      expect_register(REG_CLEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, what);
      expect_register(REG_CISI0 + 8'(i), 16'h0, what);
    end
  endtask

  // Traffic and resets

  int lane_skew [4] = '{default: 0};
  real frame_spacing = 0.0;
  real next_base = 0.0;
  int burst_frames = 0;

  task automatic lane_posedge(input int lane);
    case (lane)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  // Waits for the rising edge at which the lane port takes the given cycle of a frame.
  int lane_call_lane;
  int lane_call_id;
  int lane_call_cycle;
  event lane_call_start;
  event lane_call_done;

  initial begin
    bit found;
    forever begin
      @(lane_call_start);
      found = 1'b0;
      for (int guard = 0; guard < 40000 && !found; guard++) begin
        lane_posedge(lane_call_lane);
        found = lane_position_id[lane_call_lane] == lane_call_id && lane_position_cycle[lane_call_lane] == lane_call_cycle;
        if (!found && lane_next[lane_call_lane] > lane_call_id) break;
      end
      if (!found) fail($sformatf("bench lost lane %0d before cycle %0d of frame %0d", lane_call_lane, lane_call_cycle, lane_call_id));
      ->lane_call_done;
    end
  end

  task automatic wait_lane_at(input int lane, input int id, input int cycle);
    lane_call_lane = lane;
    lane_call_id = id;
    lane_call_cycle = cycle;
    ->lane_call_start;
    @(lane_call_done);
  endtask

  // The next frame start must be taken in the first lane cycle after a reset ends.
  task automatic expect_frame_start_next(input int lane, input int id);
    lane_posedge(lane);
    if (lane_position_id[lane] != id || lane_position_cycle[lane] != 0)
      fail($sformatf("bench: lane %0d does not start frame %0d in the first cycle after the reset", lane, id));
  endtask

  task automatic start_burst();
    next_base = $realtime + 4.0 * lane_nominal;
    burst_frames = 0;
  endtask

  // Frames after the first of a burst follow back to back when frame_spacing is 0.
  function automatic int add_frame(input int set, input int frame);
    int id;
    id = entry_count;
    if (id == MAX_ENTRIES) begin
      fail("too many frames in one run");
      $finish;
    end
    entry_set[id] = set;
    entry_frame[id] = frame % set_frames[set];
    entry_forced[id] = MUST;
    for (int l = 0; l < 4; l++) begin
      job_time[id][l] = frame_spacing == 0.0 && burst_frames > 0 ? 0.0 : next_base + lane_skew[l] * lane_period[l];
      job_symbols[id][l] = 144;
      job_gap_at[id][l] = '{0, 0};
      job_gap_length[id][l] = '{0, 0};
      entry_started[id][l] = 1'b0;
      entry_finished[id][l] = 1'b0;
      entry_start[id][l] = 0.0;
      entry_finish[id][l] = 0.0;
    end
    burst_frames++;
    next_base += frame_spacing;
    entry_count++;
    return id;
  endfunction

  function automatic int send_frames(input int set, input int first, input int count);
    int id;
    id = entry_count;
    for (int i = 0; i < count; i++) void'(add_frame(set, first + i));
    return id;
  endfunction

  // Waits until every lane has sent every frame and every frame that must come out has.
  event drain_start;
  event drain_done;

  initial forever begin
    @(drain_start);
    drain_traffic();
    ->drain_done;
  end

  task automatic wait_traffic_done();
    ->drain_start;
    @(drain_done);
  endtask

  task automatic drain_traffic();
    bit pending;
    for (int guard = 0; guard < 200000; guard++) begin
      @(posedge core_clk);
      pending = 1'b0;
      for (int l = 0; l < 4; l++) if (lane_next[l] < entry_count || lane_busy[l]) pending = 1'b1;
      if (!pending) break;
    end
    for (int guard = 0; guard < 600; guard++) begin
      @(posedge core_clk);
      pending = 1'b0;
      for (int id = next_entry_out; id < entry_count; id++) if (entry_class(id, $realtime) == MUST) pending = 1'b1;
      if (!pending) break;
    end
    repeat (160) @(posedge core_clk);
  endtask

  task automatic check_all_out();
    for (int id = next_entry_out; id < entry_count; id++)
      if (entry_class(id, $realtime) == MUST)
        fail($sformatf("frame %0d (%s %0d) never came out", id, set_name[entry_set[id]], entry_frame[id]));
  endtask

  int core_window = 0;
  int lane_never_window [4];
  int lane_may_window [4];

  task automatic core_reset_begin();
    core_window = open_window(CORE_RESET, 15, NEVER, $realtime);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    if ($realtime - window_from[core_window] < 40.0) fail("bench: core reset shorter than 40 ns");
    core_rst_n = 1'b1;
    close_window(core_window, $realtime);
  endtask

  // A frame start while the lane is in reset, or in the first cycle after, is ignored.
  task automatic lane_reset_begin(input int lane, input bit abort);
    lane_never_window[lane] = open_window(START_INSIDE, 1 << lane, NEVER, $realtime);
    lane_may_window[lane] = open_window(INPUT_OVERLAP, 1 << lane, MAY, $realtime);
    lane_rst_n[lane] = 1'b0;
    if (abort) lane_abort[lane] = 1'b1;
  endtask

  task automatic lane_reset_end(input int lane);
    if ($realtime - window_from[lane_never_window[lane]] < 40.0) fail("bench: lane reset shorter than 40 ns");
    lane_rst_n[lane] = 1'b1;
    close_window(lane_never_window[lane], $realtime + 1.5 * lane_period[lane]);
    close_window(lane_may_window[lane], $realtime + SETTLE_NS);
  endtask

  task automatic lane_reset_pulse(input int lane, input bit abort);
    lane_reset_begin(lane, abort);
    #(60.0);
    lane_reset_end(lane);
  endtask

  // Resets the core from the given cycle of lane 0's frame until just before the frame start of release_id.
  task automatic core_reset_until(input int id, input int cycle, input int release_id);
    wait_lane_at(0, id, cycle);
    #(0.1);
    core_reset_begin();
    wait_lane_at(0, release_id - 1, 143);
    #(0.1);
    core_reset_end();
    expect_frame_start_next(0, release_id);
  endtask

  // Holds a lane out from the start of frame id on that lane.
  task automatic watch_hold_out(input int lane, input int id, output int window);
    wait_lane_at(lane, id, 0);
    window = open_window(START_INSIDE, 1 << lane, NEVER, entry_start[id][lane]);
  endtask

  task automatic release_hold_out(input int lane, input int window);
    close_window(window, $realtime);
    lane_reset_pulse(lane, 1'b1);
  endtask

  function automatic int count_delta(input int later, input int earlier);
    return (later - earlier) & 255;
  endfunction

  task automatic expect_counts(input int out_before, input int dropped_before, input int discard_before [4],
                               input int out_delta, input int dropped_delta, input int discard_delta [4], input string what);
    int frames_out;
    int frames_dropped;
    int discard [4];
    read_counts(frames_out, frames_dropped, discard);
    if (count_delta(frames_out, out_before) != out_delta)
      fail($sformatf("%s: FRAMES_OUT rose by %0d, expected %0d", what, count_delta(frames_out, out_before), out_delta));
    if (dropped_delta >= 0 && count_delta(frames_dropped, dropped_before) != dropped_delta)
      fail($sformatf("%s: FRAMES_DROPPED rose by %0d, expected %0d", what, count_delta(frames_dropped, dropped_before), dropped_delta));
    if (dropped_delta < 0 && count_delta(frames_dropped, dropped_before) == 0)
      fail($sformatf("%s: FRAMES_DROPPED did not rise", what));
    for (int l = 0; l < 4; l++)
      if (count_delta(discard[l], discard_before[l]) != discard_delta[l])
        fail($sformatf("%s: DISCARD%0d rose by %0d, expected %0d", what, l, count_delta(discard[l], discard_before[l]), discard_delta[l]));
  endtask

  // Start and end of a run

  // The ring leaves reset last, so that its count baselines and default transfers find the
  // other domains out of reset.
  task automatic startup();
    clocks_running = 1'b1;
    #(100.0);
    for (int l = 0; l < 4; l++) begin
      lane_rst_n[l] = 1'b1;
      #(3.0);
    end
    core_rst_n = 1'b1;
    #(60.0);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    ring_monitor_on = 1'b1;
    checking = 1'b1;
    wait_transfers();
    expect_register(REG_ID, ID_VALUE, "identifier");
  endtask

  // Every domain through reset between the parts of a run, released in the order of startup()
  task automatic reset_all();
    core_reset_begin();
    for (int l = 0; l < 4; l++) lane_reset_begin(l, 1'b0);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    #(60.0);
    for (int l = 0; l < 4; l++) begin
      lane_reset_end(l);
      #(3.0);
    end
    core_reset_end();
    #(60.0);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    wait_transfers();
    expect_register(REG_ID, ID_VALUE, "identifier after the resets");
  endtask

  task automatic finish_run();
    check_all_out();
    $display("frames sent %0d, delivered %0d, cut by a core reset %0d", entry_count, frames_delivered, frames_cut);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    wait (clocks_running);
    #(watchdog_ns);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Runs

  function automatic void set_lane_clocks(input int ppm [4]);
    for (int l = 0; l < 4; l++) lane_period[l] = lane_nominal * (1.0 + ppm[l] * 1.0e-6);
  endfunction

  // Lanes 100 ppm fast and the core 100 ppm slow, at full duty, gives 25.005 symbols a core cycle.
  task automatic test_workload();
    int first;
    int last;
    real rate;
    real mean_frame;
    real mean_cycle;
    real sum_product;
    real sum_square;
    int frames_out;
    int frames_dropped;
    int discard [4];
    lane_skew = '{0, 3, 6, 2};
    frame_spacing = 0.0;
    start_burst();
    void'(send_frames(SET_NOMINAL, 0, 46));
    wait_traffic_done();

    // Core cycles a frame are the slope of a line fitted to the frames' first-word cycles. Two single
    // frames would carry up to two cycles of synchronizer and sampling jitter, which over 40 frames is
    // more than the margin to 25.0.
    first = 2;
    last = frames_delivered - 1;
    if (last - first < 40) begin
      fail($sformatf("%0d frames delivered, too few to measure", frames_delivered));
    end else begin
      mean_frame = 0.0;
      mean_cycle = 0.0;
      for (int k = first; k <= last; k++) begin
        mean_frame += k;
        mean_cycle += delivered_cycle[k];
      end
      mean_frame /= last - first + 1;
      mean_cycle /= last - first + 1;
      sum_product = 0.0;
      sum_square = 0.0;
      for (int k = first; k <= last; k++) begin
        sum_product += (k - mean_frame) * (delivered_cycle[k] - mean_cycle);
        sum_square += (k - mean_frame) * (k - mean_frame);
      end
      rate = 4096.0 * sum_square / sum_product;
      $display("FIGURE symbols_per_cycle %0.4f", rate);
      $display("frames %0d to %0d: %0.3f core cycles a frame, %0d cycles from first to last",
               first, last, sum_product / sum_square, delivered_cycle[last] - delivered_cycle[first]);
      if (rate < 25.0) fail($sformatf("%0.4f symbols a core cycle, below 25.0", rate));
    end
    read_counts(frames_out, frames_dropped, discard);
    if (frames_out != (frames_delivered & 255)) fail($sformatf("FRAMES_OUT is %0d after %0d frames", frames_out, frames_delivered));
    if (frames_dropped != 0) fail($sformatf("FRAMES_DROPPED is %0d in undisturbed traffic", frames_dropped));
    for (int l = 0; l < 4; l++) if (discard[l] != 0) fail($sformatf("DISCARD%0d is %0d", l, discard[l]));
    expect_held_out(4'b0000, "workload");
  endtask

  // Random skew within 32 lane cycles and random gaps up to the limit, away from the first 16
  // symbols so that the frame-start words keep the port skew.
  // With +set=isi every frame of the ISI set is sent in turn. Its trellis
  // states keep different survivors, so the register exchange is exercised in
  // full, and some exchange faults show in only one frame of one engine.
  task automatic test_random();
    int id;
    int set;
    int frames_out;
    int frames_dropped;
    int discard [4];
    string set_choice;
    set = SET_NOMINAL;
    if ($value$plusargs("set=%s", set_choice) && set_choice == "isi") begin
      set = SET_ISI;
      commit_config(SET_ISI);
    end
    idle_frame_start = 1'b1;
    frame_spacing = (144 + 32 + 2 * GAP_LIMIT + 8) * lane_nominal;
    start_burst();
    for (int i = 0; i < random_frames; i++) begin
      for (int l = 0; l < 4; l++) lane_skew[l] = random_below(32);
      id = add_frame(set, set == SET_ISI ? i % set_frames[set] : random_below(set_frames[set]));
      for (int l = 0; l < 4; l++) begin
        job_gap_at[id][l][0] = 16 + random_below(60);
        job_gap_length[id][l][0] = random_below(3) == 0 ? 0 : 1 + random_below(GAP_LIMIT);
        job_gap_at[id][l][1] = 80 + random_below(64);
        job_gap_length[id][l][1] = random_below(2) == 0 ? 0 : 1 + random_below(GAP_LIMIT);
      end
    end
    wait_traffic_done();
    read_counts(frames_out, frames_dropped, discard);
    if (frames_out != (frames_delivered & 255)) fail($sformatf("FRAMES_OUT is %0d after %0d frames", frames_out, frames_delivered));
    if (frames_dropped != 0) fail($sformatf("FRAMES_DROPPED is %0d", frames_dropped));
    for (int l = 0; l < 4; l++) if (discard[l] != 0) fail($sformatf("DISCARD%0d is %0d", l, discard[l]));
    expect_held_out(4'b0000, "random traffic");
  endtask

  // Core resets at several FIFO fill levels, each released just before lane 0's next frame start.
  task automatic test_core_resets();
    int first;
    int frames_out;
    int frames_dropped;
    int discard [4];
    int since_reset;
    int zero [4] = '{default: 0};
    lane_skew = '{0, 2, 5, 3};
    frame_spacing = 144 * lane_nominal;
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 22);
    core_reset_until(first + 3, 37, first + 4);
    expect_held_out(4'b0000, "after a core reset");
    core_reset_until(first + 8, 90, first + 9);
    core_reset_until(first + 13, 130, first + 15);
    core_reset_until(first + 18, 24, first + 19);
    since_reset = frames_delivered;
    wait_traffic_done();
    since_reset = frames_delivered - since_reset;

    // the counts restart from the baseline's negative, which is 0 from the start, and every lane
    // began its frames after the reset, so nothing was dropped
    read_counts(frames_out, frames_dropped, discard);
    if (frames_out != since_reset) fail($sformatf("FRAMES_OUT is %0d, %0d frames came out after the last core reset", frames_out, since_reset));
    if (frames_dropped != 0) fail($sformatf("FRAMES_DROPPED is %0d after a core reset that all lanes' frames followed", frames_dropped));
    write_register(REG_CONTROL, 16'h0002, 16'h0000);
    read_counts(frames_out, frames_dropped, discard);
    start_burst();
    void'(send_frames(SET_NOMINAL, 5, 3));
    wait_traffic_done();
    expect_counts(frames_out, frames_dropped, discard, 3, 0, zero, "after the core resets");
  endtask

  // Each lane reset in turn in mid-frame, while the slot before is being read, with the isi set.
  task automatic test_lane_resets();
    int first;
    int frame;
    logic [15:0] value;
    commit_config(SET_ISI);
    lane_skew = '{0, 3, 1, 4};
    frame_spacing = 144 * lane_nominal;
    start_burst();
    first = send_frames(SET_ISI, 0, 28);
    for (int lane = 0; lane < 4; lane++) begin
      frame = first + 3 + 6 * lane;

      // staged but uncommitted values must not reach the reloading lane
      if (lane == 1)
        for (int i = 0; i < 4; i++) write_register(REG_LEVEL0 + 8'(i), 16'h0020 + 16'(i), 16'h0020 + 16'(i));

      wait_lane_at(lane, frame, 60);
      #(0.1);
      lane_reset_begin(lane, 1'b0);
      wait_lane_at(lane, frame, 143);
      #(0.1);
      lane_reset_end(lane);
      expect_frame_start_next(lane, frame + 1);
      wait_lane_at(0, frame + 3, 0);
      expect_held_out(4'b0000, "after a lane reset");
    end
    wait_traffic_done();
    for (int i = 0; i < 8; i++)
      expect_register(REG_CLEVEL0 + 8'(i), {9'h0, config_words[SET_ISI * 8 + i][6:0]}, "committed copy after lane resets");
    ring_read(REG_STATUS, value);
    if (value[8:4] != 0) fail($sformatf("STATUS %h shows transfers after the reloads", value));
  endtask

  // Ring reset in mid-traffic: the data path keeps delivering every frame.
  task automatic test_ring_reset();
    int first;
    int window;
    logic [31:0] word;
    real reset_end;
    int delivered_before;
    int low;
    int high;
    int frames_out;
    int frames_dropped;
    int discard [4];
    logic [31:0] words [$];
    int zero [4] = '{default: 0};
    lane_skew = '{0, 1, 3, 2};
    frame_spacing = 144 * lane_nominal;
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 14);
    wait_lane_at(0, first + 2, 0);
    write_register(REG_LEVEL0, 16'h0011, 16'h0011);
    write_register(REG_ISI0 + 8'd2, 16'h0005, 16'h0005);
    write_register(8'hff, 16'h0001, 16'h0000);
    expect_address_error(1'b1, "before the ring reset");
    wait_lane_at(0, first + 5, 20);

    // reset, with words in flight when it is sampled and an unmapped request ignored inside it
    @(posedge ring_clk);
    #(ring_period * 0.3);
    for (int i = 0; i < 4; i++) begin
      word = request_word(1'b0, 3, REG_ID, 16'(i));
      ring_push(word, {word[31:30], 6'd2, word[23:0]}, '1, 1'b1);
    end
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_push(request_word(1'b0, 0, 8'h20, 16'h0), '0, '0, 1'b0);
    repeat (3) @(posedge ring_clk);

    // words presented in the first cycles after the reset are ignored, the next is answered
    #(ring_period * 0.25);
    ring_rst_n = 1'b1;
    reset_end = $realtime;
    ring_replies.delete();
    for (int i = 0; i < RING_RESET_IGNORED; i++) ring_push(request_word(1'b1, 0, REG_LEVEL0 + 8'(i), 16'h0003), '0, '0, 1'b0);
    ring_push_access(1'b0, REG_ID, 16'h0);
    ring_collect(1, words);
    if (words[0][15:0] !== ID_VALUE) fail($sformatf("first request after the ring reset answers %h", words[0]));
    expect_address_error(1'b0, "after the ring reset");
    expect_default_config("after a ring reset");
    wait_transfers();
    delivered_before = frames_delivered;
    wait_traffic_done();

    // counts since the baseline at the end of the reset
    low = 0;
    high = 0;
    for (int i = 0; i < frames_delivered; i++) begin
      if (delivered_time[i] > reset_end + 50.0) low++;
      if (delivered_time[i] > reset_end - 50.0) high++;
    end
    read_counts(frames_out, frames_dropped, discard);
    if (frames_out < low || frames_out > high) fail($sformatf("FRAMES_OUT is %0d after the ring reset, expected %0d to %0d", frames_out, low, high));
    if (frames_dropped != 0) fail($sformatf("FRAMES_DROPPED is %0d after the ring reset", frames_dropped));
    write_register(REG_CONTROL, 16'h0002, 16'h0000);
    read_counts(frames_out, frames_dropped, discard);
    start_burst();
    void'(send_frames(SET_NOMINAL, 3, 2));
    wait_traffic_done();
    expect_counts(frames_out, frames_dropped, discard, 2, 0, zero, "after the ring reset");

    // a lane reset inside a long ring reset can get no configuration until the ring is back,
    // so that lane passes no frame start until then; each lane in turn
    for (int lane = 0; lane < 4; lane++) begin
      start_burst();
      first = send_frames(SET_NOMINAL, 5, 9);
      wait_lane_at(lane, first + 1, 40);
      ring_rst_n = 1'b0;
      wait_lane_at(lane, first + 1, 100);
      lane_reset_pulse(lane, 1'b0);
      window = open_window(START_INSIDE, 1 << lane, NEVER, $realtime);
      wait_lane_at(lane, first + 4, 30);
      close_window(window, $realtime);
      window = open_window(START_INSIDE, 1 << lane, MAY, $realtime);
      close_window(window, $realtime + SETTLE_NS);
      @(posedge ring_clk);
      #(ring_period * 0.25);
      ring_rst_n = 1'b1;
      repeat (RING_RESET_IGNORED) @(posedge ring_clk);
      wait_transfers();
      wait_traffic_done();
      expect_held_out(4'b0000, $sformatf("after the resets of lane %0d and the ring", lane));
    end
  endtask

  // Lane 0 leads lanes 1 to 3 by 40 cycles, so after its own reset it returns 104 cycles after their
  // last slot opened. Then lanes 1 to 3 lead lane 0 by 20 and a core reset ends between their starts.
  task automatic test_rejoin();
    int first;
    lane_skew = '{0, 40, 40, 40};
    frame_spacing = 144 * lane_nominal;
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 20);
    wait_lane_at(0, first + 4, 60);
    lane_reset_pulse(0, 1'b0);
    wait_lane_at(0, first + 8, 0);
    expect_held_out(4'b0000, "lane 0 after its reset");

    // core reset ending 3 cycles after lane 0's frame start, then after its frame-start word left
    wait_lane_at(0, first + 10, 100);
    #(0.1);
    core_reset_begin();
    wait_lane_at(0, first + 11, 3);
    core_reset_end();
    wait_lane_at(0, first + 15, 120);
    #(0.1);
    core_reset_begin();
    wait_lane_at(0, first + 16, 40);
    core_reset_end();
    wait_traffic_done();
    expect_held_out(4'b0000, "after the core resets");

    lane_skew = '{20, 0, 0, 0};
    start_burst();
    first = send_frames(SET_NOMINAL, 4, 9);
    wait_lane_at(1, first + 3, 100);
    #(0.1);
    core_reset_begin();
    wait_lane_at(1, first + 4, 8);
    core_reset_end();
    wait_traffic_done();
    expect_held_out(4'b0000, "lanes 1 to 3 ahead of lane 0");

    // A lane reset over several frames: the other lanes' slots expire one by one,
    // and frames come out again once the lane is back.
    lane_skew = '{0, 2, 1, 3};
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 14);
    wait_lane_at(0, first + 1, 60);
    #(0.1);
    lane_reset_begin(2, 1'b0);
    wait_lane_at(0, first + 8, 60);
    #(0.1);
    lane_reset_end(2);
    wait_traffic_done();
    expect_held_out(4'b0000, "after a long lane reset");
  endtask

  // A lane held out by a long gap stays out across a core reset until its own reset.
  task automatic test_hold_out_core_reset();
    int first;
    int window;
    lane_skew = '{0, 2, 1, 3};
    frame_spacing = 144 * lane_nominal;
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 18);
    job_gap_at[first + 3][2][0] = 60;
    job_gap_length[first + 3][2][0] = 100;
    watch_hold_out(2, first + 3, window);
    wait_lane_at(0, first + 5, 100);
    expect_held_out(4'b0100, "lane 2 after a gap of 100");
    wait_lane_at(0, first + 6, 50);
    core_reset_begin();
    #(60.0);
    core_reset_end();
    wait_lane_at(0, first + 9, 0);
    expect_held_out(4'b0100, "lane 2 after a core reset");
    wait_lane_at(0, first + 11, 30);
    release_hold_out(2, window);
    wait_lane_at(0, first + 14, 0);
    expect_held_out(4'b0000, "lane 2 after its reset");
    wait_traffic_done();
  endtask

  // Short, long and late frames, and gaps at the limits.
  task automatic test_framing();
    int first;
    int window;
    int delivered;
    int frames_out;
    int frames_dropped;
    int discard [4];
    int zero [4] = '{default: 0};
    int long_discard [4] = '{0, 10, 0, 0};
    int first_discard [4] = '{5, 13, 0, 40};
    int second_discard [4] = '{3, 6, 1, 30};
    int top_discard [4] = '{0, 110, 0, 0};

    lane_skew = '{0, 1, 2, 0};
    frame_spacing = 144 * lane_nominal;

    // a short frame on lane 2, whose next frame starts at once
    read_counts(frames_out, frames_dropped, discard);
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 6);
    job_symbols[first + 2][2] = 120;
    job_time[first + 3][2] = 0.0;
    entry_forced[first + 2] = NEVER;
    wait_traffic_done();
    expect_counts(frames_out, frames_dropped, discard, 5, 1, zero, "short frame");

    // a long frame on lane 1, and a gap of exactly the limit on lane 2
    read_counts(frames_out, frames_dropped, discard);
    start_burst();
    first = send_frames(SET_NOMINAL, 6, 5);
    job_symbols[first + 1][1] = 154;
    job_gap_at[first + 4][2][0] = 70;
    job_gap_length[first + 4][2][0] = GAP_LIMIT;
    wait_traffic_done();
    expect_counts(frames_out, frames_dropped, discard, 5, 0, long_discard, "long frame");
    expect_held_out(4'b0000, "gap of 48 cycles");

    // lane 3 late by 47 cycles still joins
    read_counts(frames_out, frames_dropped, discard);
    start_burst();
    first = send_frames(SET_NOMINAL, 1, 5);
    for (int i = 2; i < 5; i++) job_time[first + i][3] += 47 * lane_period[3];
    wait_traffic_done();
    expect_counts(frames_out, frames_dropped, discard, 5, 0, zero, "lane 3 late by 47 cycles");
    expect_held_out(4'b0000, "lane 3 late by 47 cycles");

    // lane 3 late by 52 cycles misses the window and is held out
    read_counts(frames_out, frames_dropped, discard);
    delivered = frames_delivered;
    start_burst();
    first = send_frames(SET_NOMINAL, 4, 9);
    job_time[first + 2][3] = job_time[first + 2][3] + 52 * lane_period[3];
    watch_hold_out(3, first + 2, window);
    wait_lane_at(0, first + 4, 60);
    expect_held_out(4'b1000, "lane 3 late by 52 cycles");
    wait_lane_at(0, first + 5, 30);
    release_hold_out(3, window);
    wait_traffic_done();
    expect_held_out(4'b0000, "lane 3 after its reset");
    expect_counts(frames_out, frames_dropped, discard, frames_delivered - delivered, -1, zero, "late lane");

    // a gap of one cycle over the limit on lane 0
    read_counts(frames_out, frames_dropped, discard);
    delivered = frames_delivered;
    start_burst();
    first = send_frames(SET_NOMINAL, 9, 9);
    job_gap_at[first + 2][0][0] = 70;
    job_gap_length[first + 2][0][0] = GAP_LIMIT + 1;
    watch_hold_out(0, first + 2, window);
    wait_lane_at(1, first + 4, 60);
    expect_held_out(4'b0001, "gap of 49 cycles");
    wait_lane_at(1, first + 5, 30);
    release_hold_out(0, window);
    wait_traffic_done();
    expect_held_out(4'b0000, "lane 0 after its reset");
    expect_counts(frames_out, frames_dropped, discard, frames_delivered - delivered, -1, zero, "long gap");

    // Long frames on lanes 0, 1 and 3, counted exactly from a CLEAR_COUNTS. Lane 1 then holds 23, so the
    // second CLEAR_COUNTS takes a baseline with bit 2 set. The idle cycles between frames take the extra
    // symbols, so no lane starts late.
    frame_spacing = (144 + 48) * lane_nominal;
    write_register(REG_CONTROL, 16'h0002, 16'h0000);
    expect_counts(0, 0, zero, 0, 0, zero, "after CLEAR_COUNTS");
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 3);
    for (int l = 0; l < 4; l++) job_symbols[first + 1][l] = 144 + first_discard[l];
    wait_traffic_done();
    expect_counts(0, 0, zero, 3, 0, first_discard, "long frames after CLEAR_COUNTS");
    write_register(REG_CONTROL, 16'h0002, 16'h0000);
    expect_counts(0, 0, zero, 0, 0, zero, "after a second CLEAR_COUNTS");
    start_burst();
    first = send_frames(SET_NOMINAL, 3, 3);
    for (int l = 0; l < 4; l++) job_symbols[first][l] = 144 + second_discard[l];
    wait_traffic_done();
    expect_counts(0, 0, zero, 3, 0, second_discard, "long frames after a second CLEAR_COUNTS");

    // Lane 1's own count, 29 so far, passes 128 with a last frame of 110 symbols over, so the top
    // bit of its Gray code takes part in the decode.
    write_register(REG_CONTROL, 16'h0002, 16'h0000);
    start_burst();
    first = send_frames(SET_NOMINAL, 6, 2);
    job_symbols[first + 1][1] = 144 + 110;
    wait_traffic_done();
    expect_counts(0, 0, zero, 2, 0, top_discard, "a long frame that carries lane 1's count past 128");
  endtask

  // One-lane gaps that slip a lane by 100 to 180 cycles: frames are dropped, the lane is held
  // out, and no mixed frame comes out.
  task automatic test_slip();
    int first;
    int window;
    int lane;
    int frames_out;
    int frames_dropped;
    int discard [4];
    int zero [4] = '{default: 0};
    int gaps [4] = '{100, 120, 150, 180};
    logic [3:0] held;
    lane_skew = '{0, 1, 2, 3};
    frame_spacing = 144 * lane_nominal;
    for (int g = 0; g < 4; g++) begin
      lane = (g + 1) % 4;
      held = 4'(1 << lane);
      start_burst();
      first = send_frames(SET_NOMINAL, 3 * g, 8);
      job_gap_at[first + 1][lane][0] = 60;
      job_gap_length[first + 1][lane][0] = gaps[g];
      watch_hold_out(lane, first + 1, window);
      wait_lane_at(lane == 0 ? 1 : 0, first + 3, 100);
      expect_held_out(held, $sformatf("gap of %0d cycles", gaps[g]));
      wait_lane_at(lane == 0 ? 1 : 0, first + 4, 30);
      release_hold_out(lane, window);
      wait_traffic_done();
      expect_held_out(4'b0000, "after the lane reset");
    end

    // Lanes that were never aligned: two pairs 72 lane cycles apart never join, so
    // every frame is dropped twice over, and no lane is held out. The 68 drops also
    // carry the drop count past 64.
    core_reset_begin();
    #(60.0);
    core_reset_end();
    lane_skew = '{0, 0, 72, 72};
    read_counts(frames_out, frames_dropped, discard);
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 34);
    for (int i = 0; i < 34; i++) entry_forced[first + i] = NEVER;
    wait_traffic_done();
    expect_held_out(4'b0000, "lanes never aligned");
    expect_counts(frames_out, frames_dropped, discard, 0, 68, zero, "lanes never aligned");
  endtask

  // Frames of one set after the configuration has settled.
  task automatic run_frames(input int set, input int first, input int count);
    start_burst();
    void'(send_frames(set, first, count));
    wait_traffic_done();
  endtask

  // Each staged register gets a value of its own, and the second pass inverts every bit of the first.
  function automatic logic [6:0] staged_pattern(input int pass, input int index);
    logic [6:0] value;
    value = {3'(index), 4'b0101};
    return pass == 0 ? value : ~value;
  endfunction

  // LEVEL0 to ISI3, or CLEVEL0 to CISI3, written or read with the pattern as the expected answer
  function automatic void push_staged(input bit write, input logic [7:0] base, input int pass);
    logic [6:0] value;
    for (int i = 0; i < 8; i++) begin
      value = staged_pattern(pass, i);
      ring_push(request_word(write, 0, base + 8'(i), write ? {9'h1ff, value} : 16'h0),
                {1'b0, write, 6'd0, base + 8'(i), 9'h0, value}, '1, 1'b1);
    end
  endfunction

  // A COMMIT write with STATUS read in each of the next ring cycles. Every lane's TRANSFER bit is high
  // from the commit until the ring sees the acknowledge low again, so it rises and falls exactly once.
  localparam int STATUS_READS = 20;

  task automatic commit_watched();
    logic [31:0] words [$];
    logic [3:0] risen;
    logic [3:0] fallen;
    ring_replies.delete();
    ring_push(request_word(1'b1, 0, REG_CONTROL, 16'h0001), {1'b0, 1'b1, 6'd0, REG_CONTROL, 16'h0001}, '1, 1'b1);
    for (int i = 0; i < STATUS_READS; i++) ring_push_access(1'b0, REG_STATUS, 16'h0);
    ring_collect(STATUS_READS + 1, words);
    risen = '0;
    fallen = '0;
    for (int i = 1; i <= STATUS_READS; i++) begin
      if (words[i][3:0] !== 4'b0000) fail($sformatf("STATUS %h after a commit shows a lane held out", words[i][15:0]));
      for (int l = 0; l < 4; l++) begin
        if (words[i][4 + l] === 1'b1 && fallen[l])
          fail($sformatf("TRANSFER to lane %0d rose again %0d ring cycles after the commit", l, i));
        if (words[i][4 + l] === 1'b1) risen[l] = 1'b1;
        else if (risen[l]) fallen[l] = 1'b1;
      end
    end
    if (fallen !== 4'b1111) fail($sformatf("TRANSFER rose and fell on lanes %b only, within %0d ring cycles of a commit", fallen, STATUS_READS));
  endtask

  // A mapped register's value after reset, with no frames yet, transfers over and ADDRESS_ERROR clear
  function automatic logic [15:0] reset_value(input logic [7:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_STATUS) return {REVISION, 12'h000};
    if (address >= REG_LEVEL0 && address < REG_ISI0) return {8'h0, DEFAULT_CONFIG[int'(address - REG_LEVEL0)]};
    if (address >= REG_CLEVEL0 && address < REG_CISI0) return {8'h0, DEFAULT_CONFIG[int'(address - REG_CLEVEL0)]};
    return 16'h0000;
  endfunction

  // Every mapped address read, then written: CONTROL with 0, the other writable registers with their own
  // value and the read-only ones with all ones. Each answers its reset value, and none sets ADDRESS_ERROR.
  task automatic mapped_accesses();
    logic [31:0] words [$];
    logic [15:0] data;
    int count;
    ring_replies.delete();
    count = 0;
    for (int a = 0; a < 32; a++) begin
      if (!ring_mapped(8'(a))) continue;
      data = a == REG_CONTROL || a == REG_ERASE || (a >= REG_LEVEL0 && a < REG_CLEVEL0) ? reset_value(8'(a)) : 16'hffff;
      push_exact(1'b0, 8'(a), 16'h0, reset_value(8'(a)));
      push_exact(1'b1, 8'(a), data, reset_value(8'(a)));
      count += 2;
    end
    ring_push_access(1'b0, REG_STATUS, 16'h0);
    ring_collect(count + 1, words);
    check_status_word(words[count], 1'b0, "reads and writes of every mapped address");
  endtask

  task automatic test_config();
    logic [31:0] word;
    logic [31:0] words [$];
    logic [15:0] value;
    int zero [4] = '{default: 0};
    lane_skew = '{0, 2, 3, 1};
    frame_spacing = 144 * lane_nominal;

    // forwarding and passing
    ring_replies.delete();
    word = request_word(1'b0, 5, REG_ID, 16'h1234);
    ring_push(word, {word[31:30], 6'd4, word[23:0]}, '1, 1'b1);
    word = request_word(1'b1, 1, REG_LEVEL0, 16'h0022);
    ring_push(word, {word[31:30], 6'd0, word[23:0]}, '1, 1'b1);
    word = {1'b0, 1'b1, 6'h2a, REG_LEVEL0 + 8'd1, 16'hbeef};
    ring_push(word, word, '1, 1'b1);
    word = {1'b0, 1'b0, 6'h00, REG_ID, 16'h0bad};
    ring_push(word, word, '1, 1'b1);
    ring_push(request_word(1'b0, 0, REG_ID, 16'hffff), {1'b0, 1'b0, 6'd0, REG_ID, ID_VALUE}, '1, 1'b1);
    ring_push(request_word(1'b1, 0, REG_ID, 16'h1234), {1'b0, 1'b1, 6'd0, REG_ID, ID_VALUE}, '1, 1'b1);
    ring_collect(6, words);

    // register map after reset, with REVISION 4 on the die that replaces release 2.2's
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after reset");
    expect_register(REG_STATUS, {REVISION, 12'h000}, "STATUS after reset");
    expect_register(REG_FRAMES_OUT, 16'h0000, "FRAMES_OUT after reset");
    expect_register(REG_FRAMES_DROPPED, 16'h0000, "FRAMES_DROPPED after reset");
    for (int l = 0; l < 4; l++) expect_register(REG_DISCARD0 + 8'(l), 16'h0000, "DISCARD after reset");
    expect_default_config("after reset");
    expect_register(REG_ERASE, 16'h0000, "ERASE after reset");

    // ADDRESS_ERROR (ECO 2) stays clear through every mapped address, requests for other nodes and
    // passing responses, whatever their address
    mapped_accesses();
    ring_replies.delete();
    word = request_word(1'b0, 1, 8'h20, 16'h0000);
    ring_push(word, {word[31:30], 6'd0, word[23:0]}, '1, 1'b1);
    word = request_word(1'b1, 2, 8'h0a, 16'hffff);
    ring_push(word, {word[31:30], 6'd1, word[23:0]}, '1, 1'b1);
    word = request_word(1'b0, 63, 8'hff, 16'h5555);
    ring_push(word, {word[31:30], 6'd62, word[23:0]}, '1, 1'b1);
    word = {1'b0, 1'b0, 6'd0, 8'h0f, 16'h1234};
    ring_push(word, word, '1, 1'b1);
    word = {1'b0, 1'b1, 6'd0, 8'hff, 16'hffff};
    ring_push(word, word, '1, 1'b1);
    word = {1'b0, 1'b1, 6'd9, 8'h40, 16'h0000};
    ring_push(word, word, '1, 1'b1);
    ring_collect(6, words);
    expect_address_error(1'b0, "after requests for other nodes and responses at unmapped addresses");

    // unmapped addresses read 0 and set it
    expect_register(8'h0f, 16'h0000, "unmapped");
    expect_register(8'h20, 16'h0000, "unmapped");
    expect_register(8'hff, 16'h0000, "unmapped");
    expect_address_error(1'b1, "after reads of unmapped addresses");

    // writes that change nothing, and field widths; STATUS answers with ADDRESS_ERROR set
    write_register(REG_LEVEL0 + 8'd1, 16'hff85, 16'h0005);
    expect_register(REG_LEVEL0 + 8'd1, 16'h0005, "LEVEL1 keeps 7 bits");
    expect_register(REG_CLEVEL0 + 8'd1, 16'h0070, "CLEVEL1 before a commit");
    write_register(REG_LEVEL0 + 8'd1, 16'h0070, 16'h0070);
    write_register(REG_CLEVEL0, 16'h0001, 16'h0050);
    write_register(REG_CISI0 + 8'd3, 16'h0011, 16'h0000);
    write_register(REG_STATUS, 16'hffff, {REVISION, 3'b001, 9'h000});
    write_register(REG_FRAMES_OUT, 16'h00ff, 16'h0000);
    write_register(8'h0b, 16'hffff, 16'h0000);
    write_register(REG_CONTROL, 16'h0000, 16'h0000);
    expect_address_error(1'b1, "after a write of 0 to CONTROL");

    // Only a CLEAR_ERROR write executed here clears it: not one for another node, a passing response, a
    // CONTROL read, or CONTROL writes with [2] clear, one of them a commit
    ring_replies.delete();
    word = request_word(1'b1, 1, REG_CONTROL, 16'hffff);
    ring_push(word, {word[31:30], 6'd0, word[23:0]}, '1, 1'b1);
    word = {1'b0, 1'b1, 6'd0, REG_CONTROL, CLEAR_ERROR};
    ring_push(word, word, '1, 1'b1);
    push_exact(1'b0, REG_CONTROL, 16'hffff, 16'h0000);
    push_exact(1'b1, REG_CONTROL, 16'h0002, 16'h0000);
    push_exact(1'b1, REG_CONTROL, 16'hfffb, 16'h0001);
    ring_push_access(1'b0, REG_STATUS, 16'h0);
    ring_collect(6, words);
    check_status_word(words[5], 1'b1, "CONTROL words without a CLEAR_ERROR write here");
    wait_transfers();
    ring_replies.delete();
    push_exact(1'b1, REG_CONTROL, 16'hfff4, 16'h0000);
    ring_push_access(1'b0, REG_STATUS, 16'h0);
    ring_collect(2, words);
    check_status_word(words[1], 1'b0, "CLEAR_ERROR with bits 15 to 3 set, STATUS in the next cycle");

    // each unmapped address sets it alone, read and written, with a clear between
    for (int i = 0; i < UNMAPPED_TRIED; i++) begin
      unmapped_access(1'b0, UNMAPPED[i], "");
      unmapped_access(1'b1, UNMAPPED[i], "");
    end
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after unmapped writes");
    expect_register(REG_ERASE, 16'h0000, "ERASE after unmapped writes");
    expect_default_config("after ignored writes");

    // every bit of the staged set both ways, read back apart from the writes, then committed
    for (int pass = 0; pass < 2; pass++) begin
      ring_replies.delete();
      push_staged(1'b1, REG_LEVEL0, pass);
      push_staged(1'b0, REG_LEVEL0, pass);
      ring_collect(16, words);
    end
    commit_watched();
    wait_transfers();
    ring_replies.delete();
    push_staged(1'b0, REG_CLEVEL0, 1);
    ring_collect(8, words);

    // commit of the isi set, decoded, and the counts
    commit_config(SET_ISI);
    run_frames(SET_ISI, 0, 8);
    expect_register(REG_FRAMES_OUT, 16'd8, "FRAMES_OUT after eight frames");
    write_register(REG_CONTROL, 16'h0002, 16'h0000);
    expect_register(REG_FRAMES_OUT, 16'd0, "FRAMES_OUT after CLEAR_COUNTS");

    // each reset alone after an odd and an even number of commits; lane and core resets leave
    // ADDRESS_ERROR set, as a ring register
    expect_register(8'h20, 16'h0000, "unmapped");
    lane_reset_pulse(0, 1'b0);
    wait_transfers();
    run_frames(SET_ISI, 0, 2);
    commit_config(SET_ISI);
    lane_reset_pulse(2, 1'b0);
    wait_transfers();
    run_frames(SET_ISI, 2, 2);
    core_reset_begin();
    #(60.0);
    core_reset_end();
    run_frames(SET_ISI, 4, 2);
    commit_config(SET_ISI);
    core_reset_begin();
    #(60.0);
    core_reset_end();
    run_frames(SET_ISI, 6, 2);

    // a ring reset clears ADDRESS_ERROR, as the first request taken after it shows
    expect_address_error(1'b1, "after lane and core resets");
    ring_reset_pulse();
    expect_address_error(1'b0, "first request after a ring reset");
    expect_default_config("after a ring reset");
    wait_transfers();
    run_frames(SET_NOMINAL, 0, 2);
    commit_config(SET_ISI);
    commit_config(SET_ISI);
    run_frames(SET_ISI, 1, 2);

    // an unmapped request at the first edge taken after a ring reset sets ADDRESS_ERROR
    ring_reset_pulse();
    unmapped_access(1'b0, 8'h0a, " at the first edge taken after a ring reset");
    wait_transfers();
    run_frames(SET_NOMINAL, 2, 2);

    // a ring reset during a commit's transfers leaves the defaults
    for (int i = 0; i < 8; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, config_words[SET_ISI * 8 + i]}, {9'h0, config_words[SET_ISI * 8 + i][6:0]});
    ring_push_access(1'b1, REG_CONTROL, 16'h0001);
    repeat (3) @(negedge ring_clk);
    ring_reset_pulse();
    ring_replies.delete();
    expect_default_config("after a ring reset during transfers");
    wait_transfers();
    run_frames(SET_NOMINAL, 4, 2);

    // a lane reset between staged writes reloads the committed set
    commit_config(SET_ISI);
    write_register(REG_LEVEL0, 16'h0050, 16'h0050);
    write_register(REG_LEVEL0 + 8'd1, 16'h0070, 16'h0070);
    lane_reset_pulse(1, 1'b0);
    wait_transfers();
    run_frames(SET_ISI, 3, 2);

    // a commit during a transfer waits for it: lane 3 in reset holds its transfer open
    for (int i = 0; i < 8; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, config_words[SET_ISI * 8 + i]}, {9'h0, config_words[SET_ISI * 8 + i][6:0]});
    lane_reset_begin(3, 1'b0);
    #(100.0);
    ring_access(1'b1, REG_CONTROL, 16'h0001, value);
    for (int i = 0; i < 8; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, {8'h0, DEFAULT_CONFIG[i]});
    ring_access(1'b1, REG_CONTROL, 16'h0001, value);
    if (value !== 16'h0001) fail($sformatf("COMMIT during a transfer answers %h, expected commit pending", value));
    ring_read(REG_STATUS, value);
    if (value[8] !== 1'b1 || value[7] !== 1'b1) fail($sformatf("STATUS %h during a held transfer, expected TRANSFER to lane 3 and commit pending", value));
    lane_reset_end(3);
    wait_transfers();
    for (int i = 0; i < 8; i++) expect_register(REG_CLEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, "committed copy after the waiting commit");
    run_frames(SET_NOMINAL, 6, 2);
    expect_held_out(4'b0000, "configuration run");
  endtask

  // The o1, o2 and duobinary sets bit-exact, after the vector files are checked against the specification's decoder.
  task automatic test_review();
    for (int s = 0; s < SETS; s++)
      for (int f = 0; f < set_frames[s]; f++) check_reference(s, f);
    lane_skew = '{0, 4, 2, 6};
    frame_spacing = 0.0;
    start_burst();
    void'(send_frames(SET_O1, 0, set_frames[SET_O1]));
    void'(send_frames(SET_O2, 0, set_frames[SET_O2]));
    void'(send_frames(SET_NOMINAL, 0, 2));
    wait_traffic_done();

    // a non-zero ISI set makes every bit's own competitor path matter in the exchange
    commit_config(SET_ISI);
    start_burst();
    void'(send_frames(SET_ISI, 0, 2));
    wait_traffic_done();

    // On the 1 + D channel the survivors into a state still differ in the
    // oldest column, where the ISI set's have merged. Every block of these
    // frames shows a fault in that column's reliability compare.
    commit_config(SET_DUOBINARY);
    start_burst();
    void'(send_frames(SET_DUOBINARY, 0, set_frames[SET_DUOBINARY]));
    wait_traffic_done();
  endtask

  // Lane erasure runs

  task automatic write_erase(input logic [15:0] data);
    write_register(REG_ERASE, data, {12'h0, data[3:0]});
  endtask

  task automatic expect_erase(input string what);
    expect_register(REG_ERASE, {12'h0, erase_at($realtime)}, what);
  endtask

  function automatic void push_erase_write(input logic [15:0] data);
    ring_push(request_word(1'b1, 0, REG_ERASE, data), {1'b0, 1'b1, 6'd0, REG_ERASE, 12'h0, data[3:0]}, '1, 1'b1);
  endfunction

  // Returns just after a rising ring edge, so that an access started at once is taken at the next edge.
  task automatic ring_edge();
    @(posedge ring_clk);
    #(ring_period * 0.1);
  endtask

  // The ring reset between parts has cleared ERASE, so the next part starts its history and counts afresh.
  function automatic void erase_restart();
    erase_changes = 0;
    erase_checked = '{default: 0};
    erase_erased = '{default: 0};
    erase_open = 0;
    erase_open_erased = 0;
  endfunction

  function automatic void erase_summary();
    $display("erased frames by lane: lane 0 %0d of %0d, lane 1 %0d of %0d, lane 2 %0d of %0d, lane 3 %0d of %0d checked, %0d lane parts in a change window, %0d of them erased",
             erase_erased[0], erase_checked[0], erase_erased[1], erase_checked[1], erase_erased[2], erase_checked[2],
             erase_erased[3], erase_checked[3], erase_open, erase_open_erased);
  endfunction

  // One lane, each lane in turn and all four in mid-traffic, then set and clear swept across the frame starts.
  task automatic test_erase_traffic();
    int first;
    int frames_out;
    int frames_dropped;
    int discard [4];
    logic [31:0] word;
    logic [31:0] words [$];
    expect_register(REG_ERASE, 16'h0000, "ERASE after reset");

    // a forwarded request and a passing response at the register's address leave it alone
    ring_replies.delete();
    word = request_word(1'b1, 2, REG_ERASE, 16'h000f);
    ring_push(word, {word[31:30], 6'd1, word[23:0]}, '1, 1'b1);
    word = {1'b0, 1'b1, 6'd0, REG_ERASE, 16'h000f};
    ring_push(word, word, '1, 1'b1);
    ring_collect(2, words);
    expect_erase("ERASE after forwarded and passing words");

    // write data above bit 3 is dropped
    write_erase(16'hfff0);
    write_erase(16'h5a3c);
    expect_erase("ERASE after a write with bits 15 to 4 set");
    write_erase(16'h0000);
    expect_erase("ERASE cleared");

    lane_skew = '{0, 3, 1, 5};
    frame_spacing = 144 * lane_nominal;
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 28);

    // lane 2 alone, set and cleared in mid-frame
    wait_lane_at(0, first + 1, 70);
    write_erase(16'h0004);
    wait_lane_at(0, first + 4, 20);
    write_erase(16'h0000);

    // each lane in turn for two frames, then all four
    for (int lane = 0; lane < 4; lane++) begin
      wait_lane_at(0, first + 5 + 2 * lane, 90);
      write_erase(16'(1 << lane));
      expect_erase($sformatf("ERASE with lane %0d", lane));
    end
    wait_lane_at(0, first + 13, 40);
    write_erase(16'h000f);
    wait_lane_at(0, first + 15, 110);
    write_erase(16'h0000);

    // The change reaches the register 15 to 25 ns after the wait, so from step 2 to 6 it falls
    // inside lane 0's window before the next frame start, and the skews move the other lanes.
    for (int step = 0; step < 10; step++) begin
      wait_lane_at(0, first + 17 + step, 76 + 7 * step);
      write_erase(step % 2 == 0 ? 16'h000f : 16'h0000);
    end
    wait_traffic_done();

    read_counts(frames_out, frames_dropped, discard);
    if (frames_out != (frames_delivered & 255)) fail($sformatf("FRAMES_OUT is %0d after %0d frames", frames_out, frames_delivered));
    if (frames_dropped != 0) fail($sformatf("FRAMES_DROPPED is %0d with erasure", frames_dropped));
    for (int l = 0; l < 4; l++) if (discard[l] != 0) fail($sformatf("DISCARD%0d is %0d", l, discard[l]));
    expect_held_out(4'b0000, "erasure traffic");
    expect_erase("ERASE at the end");
    if (erase_open == 0) fail("bench: no lane's frame start fell inside a change window");
    erase_summary();
  endtask

  // ERASE against core, lane and ring resets, a held-out lane and commits.
  task automatic test_erase_meet();
    int first;
    int window;
    logic [15:0] value;
    logic [31:0] words [$];
    lane_skew = '{0, 2, 1, 3};
    frame_spacing = 144 * lane_nominal;
    write_erase(16'h0009);
    start_burst();
    first = send_frames(SET_NOMINAL, 0, 30);

    // core resets with lanes 0 and 3 erased, a read and then a write in the first ring cycle after each
    wait_lane_at(0, first + 2, 60);
    core_reset_begin();
    #(60.0);
    ring_edge();
    core_reset_end();
    expect_erase("ERASE read in the first ring cycle after a core reset");
    wait_lane_at(0, first + 5, 100);
    core_reset_begin();
    #(60.0);
    ring_edge();
    core_reset_end();
    write_erase(16'h000b);

    // lane resets with the lane's bit set, lane 1 keeping it and lane 3 having it cleared at once
    wait_lane_at(1, first + 8, 60);
    lane_reset_begin(1, 1'b0);
    #(60.0);
    ring_edge();
    lane_reset_end(1);
    expect_erase("ERASE read in the first ring cycle after a lane reset");
    wait_lane_at(3, first + 11, 60);
    lane_reset_begin(3, 1'b0);
    #(60.0);
    ring_edge();
    lane_reset_end(3);
    write_erase(16'h0003);

    // lane 2's bit set while the lane is in reset
    wait_lane_at(2, first + 14, 60);
    lane_reset_begin(2, 1'b0);
    write_erase(16'h0007);
    #(30.0);
    ring_edge();
    lane_reset_end(2);

    // lane 0 held out by a gap of 100 cycles, its bit cleared meanwhile, then its reset
    job_gap_at[first + 17][0][0] = 60;
    job_gap_length[first + 17][0][0] = 100;
    watch_hold_out(0, first + 17, window);
    wait_lane_at(1, first + 19, 60);
    expect_held_out(4'b0001, "lane 0 after a gap of 100");
    write_erase(16'h0006);
    wait_lane_at(1, first + 20, 30);
    release_hold_out(0, window);

    // ring resets with bits set, then a read and a write at the first edge taken after each
    wait_lane_at(1, first + 23, 20);
    ring_reset_pulse();
    expect_erase("ERASE read at the first edge taken after a ring reset");
    wait_transfers();
    write_erase(16'h0005);
    wait_lane_at(1, first + 26, 50);
    ring_reset_pulse();
    write_erase(16'h0008);
    wait_transfers();
    wait_traffic_done();

    // a COMMIT write followed by ERASE writes in each of the next four ring cycles
    for (int i = 0; i < 8; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, config_words[SET_ISI * 8 + i]}, {9'h0, config_words[SET_ISI * 8 + i][6:0]});
    ring_replies.delete();
    ring_push(request_word(1'b1, 0, REG_CONTROL, 16'h0001), {1'b0, 1'b1, 6'd0, REG_CONTROL, 16'h0001}, '1, 1'b1);
    push_erase_write(16'h0001);
    push_erase_write(16'hfff2);
    push_erase_write(16'h0004);
    push_erase_write(16'h000c);
    ring_collect(5, words);
    wait_transfers();
    for (int i = 0; i < 8; i++)
      expect_register(REG_CLEVEL0 + 8'(i), {9'h0, config_words[SET_ISI * 8 + i][6:0]}, "committed copy beside ERASE writes");
    expect_erase("ERASE after writes beside a commit");
    run_frames(SET_ISI, 0, 3);

    // A commit held back by lane 3's reset is applied once the lane is back, while ERASE is written
    // in every ring cycle. The reload after the reset takes up to 150 ns, so 40 writes cover it.
    for (int i = 0; i < 8; i++) write_register(REG_LEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, {8'h0, DEFAULT_CONFIG[i]});
    lane_reset_begin(3, 1'b0);
    #(100.0);
    ring_access(1'b1, REG_CONTROL, 16'h0001, value);
    ring_access(1'b1, REG_CONTROL, 16'h0001, value);
    if (value !== 16'h0001) fail($sformatf("COMMIT during lane 3's reset answers %h, expected commit pending", value));
    ring_edge();
    lane_reset_end(3);
    ring_replies.delete();
    for (int i = 0; i < 40; i++) push_erase_write(i % 2 == 0 ? 16'h000a : 16'h0005);
    ring_collect(40, words);
    ring_read(REG_STATUS, value);
    if (value[8] !== 1'b0) fail($sformatf("bench: the commit is still pending after the ERASE writes (STATUS %h)", value));
    wait_transfers();
    for (int i = 0; i < 8; i++)
      expect_register(REG_CLEVEL0 + 8'(i), {8'h0, DEFAULT_CONFIG[i]}, "committed copy after a commit among ERASE writes");
    expect_erase("ERASE after a commit among ERASE writes");
    run_frames(SET_NOMINAL, 4, 3);
    write_erase(16'h0000);
    run_frames(SET_NOMINAL, 7, 1);
    expect_held_out(4'b0000, "erasure meeting cases");
    erase_summary();
  endtask

  // Main

  // Each run is a process of its own, which keeps every one of Verilator's functions small. A run of
  // two parts has a process for each, and the second waits for the first to end.
  event test_start;
  event test_done;
  event first_part_done;

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "random") begin
      test_random();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets" && part_name == "core") begin
      test_core_resets();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets" && part_name == "lane") begin
      test_lane_resets();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets" && part_name == "ring") begin
      test_ring_reset();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets" && part_name == "rejoin") begin
      test_rejoin();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets" && part_name == "holdout") begin
      test_hold_out_core_reset();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "frame_errors" && (part_name == "framing" || part_name == "all")) begin
      test_framing();
      if (part_name == "all") ->first_part_done;
      else ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "frame_errors" && (part_name == "slip" || part_name == "all")) begin
      if (part_name == "all") begin
        @(first_part_done);
        reset_all();
      end
      test_slip();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "config") begin
      test_config();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "review") begin
      test_review();
      ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "erase" && (part_name == "traffic" || part_name == "")) begin
      test_erase_traffic();
      if (part_name == "") ->first_part_done;
      else ->test_done;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "erase" && (part_name == "meet" || part_name == "")) begin
      if (part_name == "") begin
        @(first_part_done);
        reset_all();
        erase_restart();
      end
      test_erase_meet();
      ->test_done;
    end
  end

  initial begin
    real scale;
    int ppm [4];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset=%s", part_name));
    void'($value$plusargs("part=%s", part_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    void'(next_random());

    // The core and lane clocks scale with the first clock's period, so their ratio holds. The ring
    // clock stays at 100 MHz in every speed grade (Balakar-SDD interface, Clocks), since no clock may
    // run faster in the workload run than its constraint allows.
    scale = period_ns / 0.9411;
    core_period = 0.941176 * scale;
    ring_period = 10.0;
    lane_nominal = 1.070853 * scale;
    ppm = '{40, -30, 15, -50};
    if (test_name == "workload") begin
      core_period = 0.941176 * 1.0001 * scale;
      lane_nominal = 1.070853 / 1.0001 * scale;
      ppm = '{0, 0, 0, 0};
    end else if (test_name == "random") begin
      for (int l = 0; l < 4; l++) begin
        ppm[l] = random_below(201) - 100;
        lane_phase[l] = 0.01 * random_below(100);
      end
    end else if (test_name == "frame_errors") begin
      // lane 3 leads lane 0 in phase, so a delay of N cycles is at most N cycles of time
      ppm = '{0, 0, 0, 0};
      lane_phase = '{0.45, 0.32, 0.19, 0.06};
    end
    set_lane_clocks(ppm);
    for (int l = 0; l < 4; l++) lane_phase[l] = lane_phase[l] * scale;
    $display("test %s %s seed %0d: core %0.6f ns, lanes %0.6f %0.6f %0.6f %0.6f ns, ring %0.3f ns",
             test_name, part_name, seed, core_period, lane_period[0], lane_period[1], lane_period[2], lane_period[3], ring_period);

    load_vectors();
    startup();
    case (test_name)
      "workload", "random", "config", "review": ;
      "resets":
        if (part_name != "core" && part_name != "lane" && part_name != "ring" && part_name != "rejoin" && part_name != "holdout")
          fail($sformatf("unknown reset case '%s'", part_name));
      "frame_errors":
        if (part_name != "framing" && part_name != "slip" && part_name != "all")
          fail($sformatf("unknown frame_errors part '%s'", part_name));
      "erase":
        if (part_name != "" && part_name != "traffic" && part_name != "meet") fail($sformatf("unknown erase part '%s'", part_name));
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (errors == 0) begin
      ->test_start;
      @(test_done);
    end
    finish_run();
  end

endmodule

