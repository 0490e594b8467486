// The released top and the top after ECO 1 side by side on the same inputs, with their outputs compared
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

  // Outputs of each side
  logic [255:0] release_llr_data;
  logic release_llr_valid;
  logic release_llr_cw_start;
  logic [31:0] release_ring_out_data;
  logic release_ring_out_valid;
  logic [21:0] release_scan_out;

  // Released top
  sdd_top_release u_release (
    .lane_clk0, .lane0_rst_n, .lane0_symbols, .lane0_valid, .lane0_frame_start,
    .lane_clk1, .lane1_rst_n, .lane1_symbols, .lane1_valid, .lane1_frame_start,
    .lane_clk2, .lane2_rst_n, .lane2_symbols, .lane2_valid, .lane2_frame_start,
    .lane_clk3, .lane3_rst_n, .lane3_symbols, .lane3_valid, .lane3_frame_start,
    .llr_data(release_llr_data), .llr_valid(release_llr_valid), .llr_cw_start(release_llr_cw_start),
    .ring_clk, .ring_rst_n, .ring_in_data, .ring_in_valid,
    .ring_out_data(release_ring_out_data), .ring_out_valid(release_ring_out_valid),
    .core_clk, .core_rst_n, .scan_en, .scan_in, .scan_out(release_scan_out)
  );

  // Top after the ECO, which drives the ports
  sdd_top_eco1 u_eco1 (
    .lane_clk0, .lane0_rst_n, .lane0_symbols, .lane0_valid, .lane0_frame_start,
    .lane_clk1, .lane1_rst_n, .lane1_symbols, .lane1_valid, .lane1_frame_start,
    .lane_clk2, .lane2_rst_n, .lane2_symbols, .lane2_valid, .lane2_frame_start,
    .lane_clk3, .lane3_rst_n, .lane3_symbols, .lane3_valid, .lane3_frame_start,
    .llr_data, .llr_valid, .llr_cw_start,
    .ring_clk, .ring_rst_n, .ring_in_data, .ring_in_valid, .ring_out_data, .ring_out_valid,
    .core_clk, .core_rst_n, .scan_en, .scan_in, .scan_out
  );

  // Chain ends that the ECO moved onto its own flops, taken where the released chains end
  logic [21:0] scan_moved;
  logic [21:0] scan_old_ends;
  logic [21:0] eco1_scan_out;

  sdd_top_scan_ends u_scan_ends (.moved(scan_moved), .old_ends(scan_old_ends));

  assign eco1_scan_out = (scan_out & ~scan_moved) | (scan_old_ends & scan_moved);

  // Comparison
  wire [5:0] clocks = {ring_clk, core_clk, lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  string clock_names [6] = '{"lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "core_clk", "ring_clk"};
  string port_names [6] = '{"llr_data", "llr_valid", "llr_cw_start", "ring_out_data", "ring_out_valid", "scan_out"};

  longint cycles = 0;
  longint samples = 0;
  longint mismatches = 0;
  longint port_mismatches [6] = '{default: 0};

  // X on both sides counts as equal, X on one side alone as a mismatch
  function automatic void compare(input int clock, input int port, input logic [255:0] released,
                                  input logic [255:0] changed);
    int first = -1;
    int bits = 0;
    if (released === changed) return;
    mismatches++;
    port_mismatches[port]++;
    if (mismatches > REPORTED) return;
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      if (released[bit_index] !== changed[bit_index]) begin
        first = bit_index;
        bits++;
      end
    end
    $error("LOCKSTEP mismatch at %0.3f ns before %s edge: %s[%0d] released %b, ECO %b (%0d bits differ)", $realtime,
           clock_names[clock], port_names[port], first, released[first], changed[first], bits);
  endfunction

  // Every edge of every clock takes the values settled before it, so that the
  // order of events within the edge's own time step cannot matter
  for (genvar clock = 0; clock < 6; clock++) begin : g_compare
    always @(posedge clocks[clock] or negedge clocks[clock]) begin
      samples++;
      if (clock == 4 && clocks[clock] === 1'b1) cycles++;
      compare(clock, 0, $sampled(release_llr_data), $sampled(llr_data));
      compare(clock, 1, $sampled(release_llr_valid), $sampled(llr_valid));
      compare(clock, 2, $sampled(release_llr_cw_start), $sampled(llr_cw_start));
      compare(clock, 3, $sampled(release_ring_out_data), $sampled(ring_out_data));
      compare(clock, 4, $sampled(release_ring_out_valid), $sampled(ring_out_valid));
      compare(clock, 5, $sampled(release_scan_out), $sampled(eco1_scan_out));
    end
  end

  final begin
    string by_port;
    by_port = "";
    foreach (port_names[port]) by_port = {by_port, $sformatf(" %s %0d", port_names[port], port_mismatches[port])};
    $display("LOCKSTEP compared %0d cycles, %0d mismatches (%0d samples at the edges of six clocks; by port:%s)",
             cycles, mismatches, samples, by_port);
    if (scan_moved) $display("LOCKSTEP scan_out bits %h taken at the ends of the released chains", scan_moved);
    if (mismatches) $error("LOCKSTEP the top after the ECO differs from the released top");
  end

endmodule
