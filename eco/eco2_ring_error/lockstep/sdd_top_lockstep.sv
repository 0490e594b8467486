// Release 1.3's top and the top after ECO 2 on the same inputs, with their outputs compared
module sdd_top
  import sdd_pkg::*;
(
  input  logic                     lane_clk0,
  input  logic                     lane0_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane0_symbols,
  input  logic                     lane0_valid,
  input  logic                     lane0_frame_start,
  input  logic                     lane_clk1,
  input  logic                     lane1_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane1_symbols,
  input  logic                     lane1_valid,
  input  logic                     lane1_frame_start,
  input  logic                     lane_clk2,
  input  logic                     lane2_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane2_symbols,
  input  logic                     lane2_valid,
  input  logic                     lane2_frame_start,
  input  logic                     lane_clk3,
  input  logic                     lane3_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane3_symbols,
  input  logic                     lane3_valid,
  input  logic                     lane3_frame_start,
  output logic [255:0]             llr_data,
  output logic                     llr_valid,
  output logic                     llr_cw_start,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [31:0]              ring_in_data,
  input  logic                     ring_in_valid,
  output logic [31:0]              ring_out_data,
  output logic                     ring_out_valid,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic [21:0]              scan_in,
  output logic [21:0]              scan_out
);

  localparam int REPORTED = 10;

  // STATUS [15:12] REVISION and [9] ADDRESS_ERROR, which ECO 2 changes
  localparam logic [31:0] STATUS_CHANGED = 32'h0000_F200;
  localparam logic [7:0] ADDR_STATUS = 8'h02;

  // Released top, which drives the ports
  sdd_top_release u_release (
    .lane_clk0, .lane0_rst_n, .lane0_symbols, .lane0_valid, .lane0_frame_start,
    .lane_clk1, .lane1_rst_n, .lane1_symbols, .lane1_valid, .lane1_frame_start,
    .lane_clk2, .lane2_rst_n, .lane2_symbols, .lane2_valid, .lane2_frame_start,
    .lane_clk3, .lane3_rst_n, .lane3_symbols, .lane3_valid, .lane3_frame_start,
    .llr_data, .llr_valid, .llr_cw_start,
    .ring_clk, .ring_rst_n, .ring_in_data, .ring_in_valid, .ring_out_data, .ring_out_valid,
    .core_clk, .core_rst_n, .scan_en, .scan_in, .scan_out
  );

  // Top after the ECO. Its STATUS reads differ from what the bench expects of
  // release 1.3, so the bench watches the released top and this one is only
  // compared.
  logic [255:0] eco2_llr_data;
  logic eco2_llr_valid;
  logic eco2_llr_cw_start;
  logic [31:0] eco2_ring_out_data;
  logic eco2_ring_out_valid;
  logic [21:0] eco2_scan_out;

  sdd_top_eco2 u_eco2 (
    .lane_clk0, .lane0_rst_n, .lane0_symbols, .lane0_valid, .lane0_frame_start,
    .lane_clk1, .lane1_rst_n, .lane1_symbols, .lane1_valid, .lane1_frame_start,
    .lane_clk2, .lane2_rst_n, .lane2_symbols, .lane2_valid, .lane2_frame_start,
    .lane_clk3, .lane3_rst_n, .lane3_symbols, .lane3_valid, .lane3_frame_start,
    .llr_data(eco2_llr_data), .llr_valid(eco2_llr_valid), .llr_cw_start(eco2_llr_cw_start),
    .ring_clk, .ring_rst_n, .ring_in_data, .ring_in_valid,
    .ring_out_data(eco2_ring_out_data), .ring_out_valid(eco2_ring_out_valid),
    .core_clk, .core_rst_n, .scan_en, .scan_in, .scan_out(eco2_scan_out)
  );

  // Comparison
  wire [5:0] clocks = {ring_clk, core_clk, lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  string clock_names [6] = '{"lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "core_clk", "ring_clk"};
  string port_names [6] = '{"llr_data", "llr_valid", "llr_cw_start", "ring_out_data", "ring_out_valid", "scan_out"};
  int port_widths [6] = '{256, 1, 1, 32, 1, 22};

  longint cycles = 0;
  longint samples = 0;
  longint mismatches = 0;
  longint port_mismatches [6] = '{default: 0};
  longint status_words = 0;
  longint status_changed = 0;

  // The mask follows the word alone, not ring_out_valid, because a STATUS
  // read executed as the ring reset asserts leaves its response with
  // ring_out_valid already low. An idle word that looks like a STATUS
  // response is masked as well.
  function automatic logic [31:0] ring_mask(input logic [31:0] word);
    return (word[31] === 1'b0 && word[23:16] === ADDR_STATUS) ? STATUS_CHANGED : '0;
  endfunction

  // X on both sides counts as equal, X on one side alone as a mismatch. Bits
  // set in ignored are left out, and the message shows both words whole.
  function automatic void compare(input int clock, input int port, input logic [255:0] released,
                                  input logic [255:0] changed, input logic [255:0] ignored = '0);
    int first = -1;
    int bits = 0;
    if ((released & ~ignored) === (changed & ~ignored)) return;
    mismatches++;
    port_mismatches[port]++;
    if (mismatches > REPORTED) return;
    for (int bit_index = port_widths[port] - 1; bit_index >= 0; bit_index--) begin
      if (!ignored[bit_index] && released[bit_index] !== changed[bit_index]) begin
        first = bit_index;
        bits++;
      end
    end
    $error("LOCKSTEP mismatch at %0.3f ns before %s %s: %s[%0d] released %b, ECO %b (%0d bits differ; whole port 'h%0h, 'h%0h)",
           $realtime, clock_names[clock], clocks[clock] ? "rise" : "fall", port_names[port], first,
           released[first], changed[first], bits, released, changed);
  endfunction

  // Every edge of every clock takes the values settled before it, so that the
  // order of events within the edge's own time step cannot matter
  for (genvar clock = 0; clock < 6; clock++) begin : g_compare
    always @(posedge clocks[clock] or negedge clocks[clock]) begin
      logic [31:0] released_ring;
      logic [31:0] changed_ring;
      logic [31:0] mask;
      released_ring = $sampled(ring_out_data);
      changed_ring = $sampled(eco2_ring_out_data);
      mask = ring_mask(released_ring);
      samples++;
      if (clock == 4 && clocks[clock] === 1'b1) cycles++;
      if (clock == 5 && clocks[clock] === 1'b1 && mask) begin
        status_words++;
        if ((released_ring & mask) !== (changed_ring & mask)) status_changed++;
      end
      compare(clock, 0, $sampled(llr_data), $sampled(eco2_llr_data));
      compare(clock, 1, $sampled(llr_valid), $sampled(eco2_llr_valid));
      compare(clock, 2, $sampled(llr_cw_start), $sampled(eco2_llr_cw_start));
      compare(clock, 3, released_ring, changed_ring, mask);
      compare(clock, 4, $sampled(ring_out_valid), $sampled(eco2_ring_out_valid));
      compare(clock, 5, $sampled(scan_out), $sampled(eco2_scan_out));
    end
  end

  final begin
    string by_port;
    by_port = "";
    foreach (port_names[port]) by_port = {by_port, $sformatf(" %s %0d", port_names[port], port_mismatches[port])};
    $display("LOCKSTEP compared %0d cycles, %0d mismatches (%0d samples at the edges of six clocks; by port:%s)",
             cycles, mismatches, samples, by_port);
    $display("LOCKSTEP STATUS responses %0d, with REVISION or ADDRESS_ERROR changed in %0d", status_words,
             status_changed);
    if (mismatches) $error("LOCKSTEP the top after the ECO differs from the released top");
  end

endmodule
