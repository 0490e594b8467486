// Lane interface: port registers, configuration capture and frame admission for one lane.
// The ring moves a configuration with a four-phase request and acknowledge, and we capture it into a
// pending copy that becomes active with the next accepted frame start, so the partition sees new levels
// together with the first symbol of a frame. Symbols pass only from a frame start on, once a configuration
// is held, and never while the lane is held out. A lane is held out by a valid gap of more than GAP_LIMIT
// cycles inside a frame or on request of the sequencer, and only its own reset releases it.
module sdd_lane_if
  import sdd_pkg::*;
(
  input  logic                     lane_clk,
  input  logic                     lane_rst_in_n,
  output logic                     lane_rst_n,
  input  logic                     test_en,

  // West port
  input  logic [ENGINES*SYM_W-1:0] port_symbols,
  input  logic                     port_valid,
  input  logic                     port_frame_start,

  // Partition
  output logic [ENGINES*SYM_W-1:0] sym_data,
  output logic                     sym_valid,
  output logic                     sym_frame_start,
  output logic [4*SYM_W-1:0]       cfg_level,
  output logic [4*SYM_W-1:0]       cfg_isi,

  // Register ring, ring clock
  input  logic                     cfg_request,
  input  logic [8*SYM_W-1:0]       cfg_data,
  output logic                     cfg_acknowledge,
  output logic                     reload_request,

  // Sequencer, core clock
  input  logic                     holdout_request,
  output logic                     held_out,

  // Frame counts for the sequencer
  output logic [1:0]               start_count,
  output logic                     first_count,
  output logic                     whole_count
);

  // Reset and crossings in
  logic request_sync;
  logic holdout_sync;

  sdd_reset_sync u_rst_sync (
    .clk(lane_clk),
    .rst_in_n(lane_rst_in_n),
    .rst_n(lane_rst_n)
  );

  sdd_sync #(.WIDTH(1)) u_request_sync (
    .clk(lane_clk),
    .d(cfg_request),
    .q(request_sync)
  );

  sdd_sync #(.WIDTH(1)) u_holdout_sync (
    .clk(lane_clk),
    .d(holdout_request),
    .q(holdout_sync)
  );

  // Port registers
  logic [ENGINES*SYM_W-1:0] symbols_in;
  logic valid_in;
  logic frame_start_in;

  always_ff @(posedge lane_clk) begin
    symbols_in <= port_symbols;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      valid_in <= 1'b0;
      frame_start_in <= 1'b0;
    end else begin
      valid_in <= port_valid;
      frame_start_in <= port_frame_start;
    end
  end

  // Configuration handshake
  logic capture;
  logic [8*SYM_W-1:0] pending;
  logic pending_new;
  logic accept_start;

  assign capture = lane_rst_n && request_sync && !cfg_acknowledge;

  // The ring holds cfg_data stable from before the request rises until the
  // acknowledge comes back, so the synchronized request qualifies it. Both
  // copies change only at a configuration transfer, so each has a clock gate.
  logic pending_clk;

  sdd_clock_gate u_pending_gate (
    .clk(lane_clk),
    .enable(capture),
    .test_en(test_en),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= cfg_data;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      cfg_acknowledge <= 1'b0;
      reload_request <= 1'b1;
      pending_new <= 1'b0;
    end else begin
      if (capture) begin
        cfg_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        cfg_acknowledge <= 1'b0;
      end
      if (capture) begin
        reload_request <= 1'b0;
      end
      if (capture) begin
        pending_new <= 1'b1;
      end else if (accept_start) begin
        pending_new <= 1'b0;
      end
    end
  end

  // Frame admission
  logic admit;
  logic in_frame;
  logic accept_symbol;

  assign admit = !reload_request && !held_out;
  assign accept_start = valid_in && frame_start_in && admit;
  assign accept_symbol = valid_in && admit && (frame_start_in || in_frame);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      in_frame <= 1'b0;
    end else if (accept_start) begin
      in_frame <= 1'b1;
    end
  end

  // Gap monitor, from an accepted frame start to its last symbol
  logic [7:0] symbol_count;
  logic [5:0] gap_count;
  logic counting;
  logic long_gap;

  assign counting = in_frame && symbol_count < 8'(BLOCK_SYMBOLS);
  assign long_gap = counting && !valid_in && gap_count == 6'(GAP_LIMIT);

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      symbol_count <= '0;
      gap_count <= '0;
    end else if (accept_start) begin
      symbol_count <= 8'd1;
      gap_count <= '0;
    end else if (counting) begin
      if (valid_in) begin
        symbol_count <= symbol_count + 8'd1;
        gap_count <= '0;
      end else if (!long_gap) begin
        gap_count <= gap_count + 6'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      held_out <= 1'b0;
    end else if (long_gap || holdout_sync) begin
      held_out <= 1'b1;
    end
  end

  // Frame counts for the sequencer. It times its join window from each step
  // of the start count, which keeps the window independent of valid gaps
  // before block index 10, where the partition emits the frame's first word.
  // The first count steps at that symbol and the whole count at the 138th,
  // so at the next frame start the sequencer knows whether the frame sends a
  // word and whether it is whole.
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] start_binary;
  logic first_binary;
  logic whole_binary;
  // verilator lint_on UNUSEDSIGNAL
  logic first_symbol;
  logic whole_symbol;

  assign first_symbol = accept_symbol && !frame_start_in && symbol_count == 8'(LEAD_SYMBOLS + WINDOW);
  assign whole_symbol = accept_symbol && !frame_start_in && symbol_count == 8'(LEAD_SYMBOLS + WINDOW + POSITIONS - 1);

  sdd_gray_counter #(.WIDTH(2)) u_start_counter (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .increment(accept_start),
    .binary(start_binary),
    .gray(start_count)
  );

  sdd_gray_counter #(.WIDTH(1)) u_first_counter (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .increment(first_symbol),
    .binary(first_binary),
    .gray(first_count)
  );

  sdd_gray_counter #(.WIDTH(1)) u_whole_counter (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .increment(whole_symbol),
    .binary(whole_binary),
    .gray(whole_count)
  );

  // Partition inputs
  logic [8*SYM_W-1:0] active;

  always_ff @(posedge lane_clk) begin
    sym_data <= symbols_in;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      sym_valid <= 1'b0;
      sym_frame_start <= 1'b0;
    end else begin
      sym_valid <= accept_symbol;
      sym_frame_start <= accept_start;
    end
  end

  logic active_clk;

  sdd_clock_gate u_active_gate (
    .clk(lane_clk),
    .enable(accept_start && pending_new),
    .test_en(test_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= pending;
  end

  assign cfg_level = active[4*SYM_W-1:0];
  assign cfg_isi = active[8*SYM_W-1:4*SYM_W];

endmodule
