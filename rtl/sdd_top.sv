// Balakar-SDD top level: four lane partitions, their FIFOs into the core clock, the frame banks and the ring.
// Each lane's LLR words cross into the core clock through their own FIFO and are scattered into the
// lane's four banks by the write crossbar. The sequencer collects one frame from all four lanes in a slot
// and reads it out in codeword order through the read crossbars, which drive the east bus. The register
// ring configures the lanes and reads back status.
module sdd_top
  import sdd_pkg::*;
(
  // West, lane 0
  input  logic                     lane_clk0,
  input  logic                     lane0_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane0_symbols,
  input  logic                     lane0_valid,
  input  logic                     lane0_frame_start,

  // West, lane 1
  input  logic                     lane_clk1,
  input  logic                     lane1_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane1_symbols,
  input  logic                     lane1_valid,
  input  logic                     lane1_frame_start,

  // West, lane 2
  input  logic                     lane_clk2,
  input  logic                     lane2_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane2_symbols,
  input  logic                     lane2_valid,
  input  logic                     lane2_frame_start,

  // West, lane 3
  input  logic                     lane_clk3,
  input  logic                     lane3_rst_n,
  input  logic [ENGINES*SYM_W-1:0] lane3_symbols,
  input  logic                     lane3_valid,
  input  logic                     lane3_frame_start,

  // East
  output logic [255:0]             llr_data,
  output logic                     llr_valid,
  output logic                     llr_cw_start,

  // South, register ring
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [31:0]              ring_in_data,
  input  logic                     ring_in_valid,
  output logic [31:0]              ring_out_data,
  output logic                     ring_out_valid,

  // North
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // Scan
  input  logic                     scan_en,
  // Chains 16 to 21 belong to this level and are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [21:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [21:0]              scan_out
);

  localparam int WORD_W = ENGINES * 2 * LLR_W;

  // Resets. Each raw reset gets its own synchronizer in every domain that sees it.
  logic [LANES-1:0] lane_rst_sync_n;
  logic [LANES-1:0] core_rst_lane_n;
  logic [LANES-1:0] lane_rst_core_n;
  logic core_rst_sync_n;

  sdd_reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_n(core_rst_sync_n)
  );

  sdd_reset_sync u_core_rst_lane_sync0 (
    .clk(lane_clk0),
    .rst_in_n(core_rst_n),
    .rst_n(core_rst_lane_n[0])
  );

  sdd_reset_sync u_core_rst_lane_sync1 (
    .clk(lane_clk1),
    .rst_in_n(core_rst_n),
    .rst_n(core_rst_lane_n[1])
  );

  sdd_reset_sync u_core_rst_lane_sync2 (
    .clk(lane_clk2),
    .rst_in_n(core_rst_n),
    .rst_n(core_rst_lane_n[2])
  );

  sdd_reset_sync u_core_rst_lane_sync3 (
    .clk(lane_clk3),
    .rst_in_n(core_rst_n),
    .rst_n(core_rst_lane_n[3])
  );

  sdd_reset_sync u_lane_rst_core_sync0 (
    .clk(core_clk),
    .rst_in_n(lane0_rst_n),
    .rst_n(lane_rst_core_n[0])
  );

  sdd_reset_sync u_lane_rst_core_sync1 (
    .clk(core_clk),
    .rst_in_n(lane1_rst_n),
    .rst_n(lane_rst_core_n[1])
  );

  sdd_reset_sync u_lane_rst_core_sync2 (
    .clk(core_clk),
    .rst_in_n(lane2_rst_n),
    .rst_n(lane_rst_core_n[2])
  );

  sdd_reset_sync u_lane_rst_core_sync3 (
    .clk(core_clk),
    .rst_in_n(lane3_rst_n),
    .rst_n(lane_rst_core_n[3])
  );

  // Lane interfaces and partitions
  logic [LANES-1:0][ENGINES*SYM_W-1:0] sym_data;
  logic [LANES-1:0] sym_valid;
  logic [LANES-1:0] sym_frame_start;
  logic [LANES-1:0][4*SYM_W-1:0] cfg_level;
  logic [LANES-1:0][4*SYM_W-1:0] cfg_isi;
  logic [LANES-1:0][WORD_W-1:0] lane_llr;
  logic [LANES-1:0] lane_llr_valid;
  logic [LANES-1:0] lane_llr_frame_start;
  logic [LANES-1:0][7:0] discard_gray;

  logic [LANES-1:0] cfg_request;
  logic [8*SYM_W-1:0] cfg_data;
  logic [LANES-1:0] cfg_acknowledge;
  logic [LANES-1:0] reload_request;
  logic [LANES-1:0] holdout_request;
  logic [LANES-1:0] held_out;
  logic [LANES-1:0][1:0] start_count;
  logic [LANES-1:0] first_count;
  logic [LANES-1:0] whole_count;

  sdd_lane_if u_lane_if0 (
    .lane_clk(lane_clk0),
    .lane_rst_in_n(lane0_rst_n),
    .lane_rst_n(lane_rst_sync_n[0]),
    .test_en(scan_en),
    .port_symbols(lane0_symbols),
    .port_valid(lane0_valid),
    .port_frame_start(lane0_frame_start),
    .sym_data(sym_data[0]),
    .sym_valid(sym_valid[0]),
    .sym_frame_start(sym_frame_start[0]),
    .cfg_level(cfg_level[0]),
    .cfg_isi(cfg_isi[0]),
    .cfg_request(cfg_request[0]),
    .cfg_data(cfg_data),
    .cfg_acknowledge(cfg_acknowledge[0]),
    .reload_request(reload_request[0]),
    .holdout_request(holdout_request[0]),
    .held_out(held_out[0]),
    .start_count(start_count[0]),
    .first_count(first_count[0]),
    .whole_count(whole_count[0])
  );

  sdd_lane_if u_lane_if1 (
    .lane_clk(lane_clk1),
    .lane_rst_in_n(lane1_rst_n),
    .lane_rst_n(lane_rst_sync_n[1]),
    .test_en(scan_en),
    .port_symbols(lane1_symbols),
    .port_valid(lane1_valid),
    .port_frame_start(lane1_frame_start),
    .sym_data(sym_data[1]),
    .sym_valid(sym_valid[1]),
    .sym_frame_start(sym_frame_start[1]),
    .cfg_level(cfg_level[1]),
    .cfg_isi(cfg_isi[1]),
    .cfg_request(cfg_request[1]),
    .cfg_data(cfg_data),
    .cfg_acknowledge(cfg_acknowledge[1]),
    .reload_request(reload_request[1]),
    .holdout_request(holdout_request[1]),
    .held_out(held_out[1]),
    .start_count(start_count[1]),
    .first_count(first_count[1]),
    .whole_count(whole_count[1])
  );

  sdd_lane_if u_lane_if2 (
    .lane_clk(lane_clk2),
    .lane_rst_in_n(lane2_rst_n),
    .lane_rst_n(lane_rst_sync_n[2]),
    .test_en(scan_en),
    .port_symbols(lane2_symbols),
    .port_valid(lane2_valid),
    .port_frame_start(lane2_frame_start),
    .sym_data(sym_data[2]),
    .sym_valid(sym_valid[2]),
    .sym_frame_start(sym_frame_start[2]),
    .cfg_level(cfg_level[2]),
    .cfg_isi(cfg_isi[2]),
    .cfg_request(cfg_request[2]),
    .cfg_data(cfg_data),
    .cfg_acknowledge(cfg_acknowledge[2]),
    .reload_request(reload_request[2]),
    .holdout_request(holdout_request[2]),
    .held_out(held_out[2]),
    .start_count(start_count[2]),
    .first_count(first_count[2]),
    .whole_count(whole_count[2])
  );

  sdd_lane_if u_lane_if3 (
    .lane_clk(lane_clk3),
    .lane_rst_in_n(lane3_rst_n),
    .lane_rst_n(lane_rst_sync_n[3]),
    .test_en(scan_en),
    .port_symbols(lane3_symbols),
    .port_valid(lane3_valid),
    .port_frame_start(lane3_frame_start),
    .sym_data(sym_data[3]),
    .sym_valid(sym_valid[3]),
    .sym_frame_start(sym_frame_start[3]),
    .cfg_level(cfg_level[3]),
    .cfg_isi(cfg_isi[3]),
    .cfg_request(cfg_request[3]),
    .cfg_data(cfg_data),
    .cfg_acknowledge(cfg_acknowledge[3]),
    .reload_request(reload_request[3]),
    .holdout_request(holdout_request[3]),
    .held_out(held_out[3]),
    .start_count(start_count[3]),
    .first_count(first_count[3]),
    .whole_count(whole_count[3])
  );

  sdd_lane u_lane0 (
    .lane_clk(lane_clk0),
    .rst_n(lane_rst_sync_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .sym_data(sym_data[0]),
    .sym_valid(sym_valid[0]),
    .sym_frame_start(sym_frame_start[0]),
    .cfg_level(cfg_level[0]),
    .cfg_isi(cfg_isi[0]),
    .llr_data(lane_llr[0]),
    .llr_valid(lane_llr_valid[0]),
    .llr_frame_start(lane_llr_frame_start[0]),
    .discard_gray(discard_gray[0])
  );

  sdd_lane u_lane1 (
    .lane_clk(lane_clk1),
    .rst_n(lane_rst_sync_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .sym_data(sym_data[1]),
    .sym_valid(sym_valid[1]),
    .sym_frame_start(sym_frame_start[1]),
    .cfg_level(cfg_level[1]),
    .cfg_isi(cfg_isi[1]),
    .llr_data(lane_llr[1]),
    .llr_valid(lane_llr_valid[1]),
    .llr_frame_start(lane_llr_frame_start[1]),
    .discard_gray(discard_gray[1])
  );

  sdd_lane u_lane2 (
    .lane_clk(lane_clk2),
    .rst_n(lane_rst_sync_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .sym_data(sym_data[2]),
    .sym_valid(sym_valid[2]),
    .sym_frame_start(sym_frame_start[2]),
    .cfg_level(cfg_level[2]),
    .cfg_isi(cfg_isi[2]),
    .llr_data(lane_llr[2]),
    .llr_valid(lane_llr_valid[2]),
    .llr_frame_start(lane_llr_frame_start[2]),
    .discard_gray(discard_gray[2])
  );

  sdd_lane u_lane3 (
    .lane_clk(lane_clk3),
    .rst_n(lane_rst_sync_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .sym_data(sym_data[3]),
    .sym_valid(sym_valid[3]),
    .sym_frame_start(sym_frame_start[3]),
    .cfg_level(cfg_level[3]),
    .cfg_isi(cfg_isi[3]),
    .llr_data(lane_llr[3]),
    .llr_valid(lane_llr_valid[3]),
    .llr_frame_start(lane_llr_frame_start[3]),
    .discard_gray(discard_gray[3])
  );

  // Top-level chains are stitched after placement
  assign scan_out[21:16] = '0;

  // FIFOs into the core clock. Either domain's reset clears both sides.
  logic [LANES-1:0] fifo_wr_rst_n;
  logic [LANES-1:0] fifo_rd_rst_n;
  logic [LANES-1:0] word_valid;
  logic [LANES-1:0] word_frame_start;
  logic [LANES-1:0][WORD_W-1:0] word_data;

  assign fifo_wr_rst_n = lane_rst_sync_n & core_rst_lane_n;
  assign fifo_rd_rst_n = lane_rst_core_n & {LANES{core_rst_sync_n}};

  sdd_async_fifo #(.WIDTH(WORD_W)) u_fifo0 (
    .wr_clk(lane_clk0),
    .wr_rst_n(fifo_wr_rst_n[0]),
    .test_en(scan_en),
    .wr_valid(lane_llr_valid[0]),
    .wr_frame_start(lane_llr_frame_start[0]),
    .wr_data(lane_llr[0]),
    .rd_clk(core_clk),
    .rd_rst_n(fifo_rd_rst_n[0]),
    .rd_valid(word_valid[0]),
    .rd_frame_start(word_frame_start[0]),
    .rd_data(word_data[0])
  );

  sdd_async_fifo #(.WIDTH(WORD_W)) u_fifo1 (
    .wr_clk(lane_clk1),
    .wr_rst_n(fifo_wr_rst_n[1]),
    .test_en(scan_en),
    .wr_valid(lane_llr_valid[1]),
    .wr_frame_start(lane_llr_frame_start[1]),
    .wr_data(lane_llr[1]),
    .rd_clk(core_clk),
    .rd_rst_n(fifo_rd_rst_n[1]),
    .rd_valid(word_valid[1]),
    .rd_frame_start(word_frame_start[1]),
    .rd_data(word_data[1])
  );

  sdd_async_fifo #(.WIDTH(WORD_W)) u_fifo2 (
    .wr_clk(lane_clk2),
    .wr_rst_n(fifo_wr_rst_n[2]),
    .test_en(scan_en),
    .wr_valid(lane_llr_valid[2]),
    .wr_frame_start(lane_llr_frame_start[2]),
    .wr_data(lane_llr[2]),
    .rd_clk(core_clk),
    .rd_rst_n(fifo_rd_rst_n[2]),
    .rd_valid(word_valid[2]),
    .rd_frame_start(word_frame_start[2]),
    .rd_data(word_data[2])
  );

  sdd_async_fifo #(.WIDTH(WORD_W)) u_fifo3 (
    .wr_clk(lane_clk3),
    .wr_rst_n(fifo_wr_rst_n[3]),
    .test_en(scan_en),
    .wr_valid(lane_llr_valid[3]),
    .wr_frame_start(lane_llr_frame_start[3]),
    .wr_data(lane_llr[3]),
    .rd_clk(core_clk),
    .rd_rst_n(fifo_rd_rst_n[3]),
    .rd_valid(word_valid[3]),
    .rd_frame_start(word_frame_start[3]),
    .rd_data(word_data[3])
  );

  // Lane erasure between each FIFO and its write crossbar
  logic [LANES-1:0] erase;
  logic [LANES-1:0][WORD_W-1:0] word_erased;

  sdd_lane_erase u_erase0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .erase(erase[0]),
    .word_valid(word_valid[0]),
    .word_frame_start(word_frame_start[0]),
    .word_in(word_data[0]),
    .word_out(word_erased[0])
  );

  sdd_lane_erase u_erase1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .erase(erase[1]),
    .word_valid(word_valid[1]),
    .word_frame_start(word_frame_start[1]),
    .word_in(word_data[1]),
    .word_out(word_erased[1])
  );

  sdd_lane_erase u_erase2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .erase(erase[2]),
    .word_valid(word_valid[2]),
    .word_frame_start(word_frame_start[2]),
    .word_in(word_data[2]),
    .word_out(word_erased[2])
  );

  sdd_lane_erase u_erase3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .erase(erase[3]),
    .word_valid(word_valid[3]),
    .word_frame_start(word_frame_start[3]),
    .word_in(word_data[3]),
    .word_out(word_erased[3])
  );

  // Sequencer
  logic [LANES-1:0] write_enable;
  logic [LANES-1:0][1:0] write_slot;
  logic [LANES-1:0][6:0] write_position;
  logic read_enable;
  logic [1:0] read_slot;
  logic [6:0] read_word;
  logic [7:0] frames_out_gray;
  logic [7:0] frames_dropped_gray;

  sdd_frame_seq u_seq (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .lane_rst_n(lane_rst_core_n),
    .lane_held_out(held_out),
    .lane_start_count(start_count),
    .lane_first_count(first_count),
    .lane_whole_count(whole_count),
    .word_valid(word_valid),
    .word_frame_start(word_frame_start),
    .write_enable(write_enable),
    .write_slot(write_slot),
    .write_position(write_position),
    .read_enable(read_enable),
    .read_slot(read_slot),
    .read_word(read_word),
    .llr_valid(llr_valid),
    .llr_cw_start(llr_cw_start),
    .holdout_request(holdout_request),
    .frames_out_gray(frames_out_gray),
    .frames_dropped_gray(frames_dropped_gray)
  );

  // Write crossbars, lane l feeding banks 4l to 4l+3
  logic [BANKS-1:0] bank_write_enable;
  logic [BANKS-1:0][6:0] bank_write_address;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_write_mask;
  logic [BANKS-1:0] bank_read_enable;
  logic [BANKS-1:0][6:0] bank_read_address;
  logic [BANKS-1:0][63:0] bank_read_data;

  sdd_write_xbar u_wxbar0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .word_data(word_erased[0]),
    .write_enable(write_enable[0]),
    .write_slot(write_slot[0]),
    .write_position(write_position[0]),
    .read_enable(read_enable),
    .read_slot(read_slot),
    .read_word(read_word[5:0]),
    .bank_write_enable(bank_write_enable[3:0]),
    .bank_write_address(bank_write_address[3:0]),
    .bank_write_data(bank_write_data[3:0]),
    .bank_write_mask(bank_write_mask[3:0]),
    .bank_read_enable(bank_read_enable[3:0]),
    .bank_read_address(bank_read_address[3:0])
  );

  sdd_write_xbar u_wxbar1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .word_data(word_erased[1]),
    .write_enable(write_enable[1]),
    .write_slot(write_slot[1]),
    .write_position(write_position[1]),
    .read_enable(read_enable),
    .read_slot(read_slot),
    .read_word(read_word[5:0]),
    .bank_write_enable(bank_write_enable[7:4]),
    .bank_write_address(bank_write_address[7:4]),
    .bank_write_data(bank_write_data[7:4]),
    .bank_write_mask(bank_write_mask[7:4]),
    .bank_read_enable(bank_read_enable[7:4]),
    .bank_read_address(bank_read_address[7:4])
  );

  sdd_write_xbar u_wxbar2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .word_data(word_erased[2]),
    .write_enable(write_enable[2]),
    .write_slot(write_slot[2]),
    .write_position(write_position[2]),
    .read_enable(read_enable),
    .read_slot(read_slot),
    .read_word(read_word[5:0]),
    .bank_write_enable(bank_write_enable[11:8]),
    .bank_write_address(bank_write_address[11:8]),
    .bank_write_data(bank_write_data[11:8]),
    .bank_write_mask(bank_write_mask[11:8]),
    .bank_read_enable(bank_read_enable[11:8]),
    .bank_read_address(bank_read_address[11:8])
  );

  sdd_write_xbar u_wxbar3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .word_data(word_erased[3]),
    .write_enable(write_enable[3]),
    .write_slot(write_slot[3]),
    .write_position(write_position[3]),
    .read_enable(read_enable),
    .read_slot(read_slot),
    .read_word(read_word[5:0]),
    .bank_write_enable(bank_write_enable[15:12]),
    .bank_write_address(bank_write_address[15:12]),
    .bank_write_data(bank_write_data[15:12]),
    .bank_write_mask(bank_write_mask[15:12]),
    .bank_read_enable(bank_read_enable[15:12]),
    .bank_read_address(bank_read_address[15:12])
  );

  // Frame banks
  sdd_sram_bank u_bank0 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[0]),
    .write_data(bank_write_data[0]),
    .write_mask(bank_write_mask[0]),
    .read_enable(bank_read_enable[0]),
    .read_address(bank_read_address[0]),
    .read_data(bank_read_data[0])
  );

  sdd_sram_bank u_bank1 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[1]),
    .write_data(bank_write_data[1]),
    .write_mask(bank_write_mask[1]),
    .read_enable(bank_read_enable[1]),
    .read_address(bank_read_address[1]),
    .read_data(bank_read_data[1])
  );

  sdd_sram_bank u_bank2 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[2]),
    .write_address(bank_write_address[2]),
    .write_data(bank_write_data[2]),
    .write_mask(bank_write_mask[2]),
    .read_enable(bank_read_enable[2]),
    .read_address(bank_read_address[2]),
    .read_data(bank_read_data[2])
  );

  sdd_sram_bank u_bank3 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[3]),
    .write_address(bank_write_address[3]),
    .write_data(bank_write_data[3]),
    .write_mask(bank_write_mask[3]),
    .read_enable(bank_read_enable[3]),
    .read_address(bank_read_address[3]),
    .read_data(bank_read_data[3])
  );

  sdd_sram_bank u_bank4 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[4]),
    .write_address(bank_write_address[4]),
    .write_data(bank_write_data[4]),
    .write_mask(bank_write_mask[4]),
    .read_enable(bank_read_enable[4]),
    .read_address(bank_read_address[4]),
    .read_data(bank_read_data[4])
  );

  sdd_sram_bank u_bank5 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[5]),
    .write_address(bank_write_address[5]),
    .write_data(bank_write_data[5]),
    .write_mask(bank_write_mask[5]),
    .read_enable(bank_read_enable[5]),
    .read_address(bank_read_address[5]),
    .read_data(bank_read_data[5])
  );

  sdd_sram_bank u_bank6 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[6]),
    .write_address(bank_write_address[6]),
    .write_data(bank_write_data[6]),
    .write_mask(bank_write_mask[6]),
    .read_enable(bank_read_enable[6]),
    .read_address(bank_read_address[6]),
    .read_data(bank_read_data[6])
  );

  sdd_sram_bank u_bank7 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[7]),
    .write_address(bank_write_address[7]),
    .write_data(bank_write_data[7]),
    .write_mask(bank_write_mask[7]),
    .read_enable(bank_read_enable[7]),
    .read_address(bank_read_address[7]),
    .read_data(bank_read_data[7])
  );

  sdd_sram_bank u_bank8 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[8]),
    .write_address(bank_write_address[8]),
    .write_data(bank_write_data[8]),
    .write_mask(bank_write_mask[8]),
    .read_enable(bank_read_enable[8]),
    .read_address(bank_read_address[8]),
    .read_data(bank_read_data[8])
  );

  sdd_sram_bank u_bank9 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[9]),
    .write_address(bank_write_address[9]),
    .write_data(bank_write_data[9]),
    .write_mask(bank_write_mask[9]),
    .read_enable(bank_read_enable[9]),
    .read_address(bank_read_address[9]),
    .read_data(bank_read_data[9])
  );

  sdd_sram_bank u_bank10 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[10]),
    .write_address(bank_write_address[10]),
    .write_data(bank_write_data[10]),
    .write_mask(bank_write_mask[10]),
    .read_enable(bank_read_enable[10]),
    .read_address(bank_read_address[10]),
    .read_data(bank_read_data[10])
  );

  sdd_sram_bank u_bank11 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[11]),
    .write_address(bank_write_address[11]),
    .write_data(bank_write_data[11]),
    .write_mask(bank_write_mask[11]),
    .read_enable(bank_read_enable[11]),
    .read_address(bank_read_address[11]),
    .read_data(bank_read_data[11])
  );

  sdd_sram_bank u_bank12 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[12]),
    .write_address(bank_write_address[12]),
    .write_data(bank_write_data[12]),
    .write_mask(bank_write_mask[12]),
    .read_enable(bank_read_enable[12]),
    .read_address(bank_read_address[12]),
    .read_data(bank_read_data[12])
  );

  sdd_sram_bank u_bank13 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[13]),
    .write_address(bank_write_address[13]),
    .write_data(bank_write_data[13]),
    .write_mask(bank_write_mask[13]),
    .read_enable(bank_read_enable[13]),
    .read_address(bank_read_address[13]),
    .read_data(bank_read_data[13])
  );

  sdd_sram_bank u_bank14 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[14]),
    .write_address(bank_write_address[14]),
    .write_data(bank_write_data[14]),
    .write_mask(bank_write_mask[14]),
    .read_enable(bank_read_enable[14]),
    .read_address(bank_read_address[14]),
    .read_data(bank_read_data[14])
  );

  sdd_sram_bank u_bank15 (
    .clk(core_clk),
    .test_en(scan_en),
    .write_enable(bank_write_enable[15]),
    .write_address(bank_write_address[15]),
    .write_data(bank_write_data[15]),
    .write_mask(bank_write_mask[15]),
    .read_enable(bank_read_enable[15]),
    .read_address(bank_read_address[15]),
    .read_data(bank_read_data[15])
  );

  // Read crossbars
  logic [LANES-1:0][WORD_W-1:0] lane_out;

  sdd_read_xbar u_rxbar0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .read_enable(read_enable),
    .read_select(read_word[6:4]),
    .bank_read_data(bank_read_data[3:0]),
    .llr(lane_out[0])
  );

  sdd_read_xbar u_rxbar1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .read_enable(read_enable),
    .read_select(read_word[6:4]),
    .bank_read_data(bank_read_data[7:4]),
    .llr(lane_out[1])
  );

  sdd_read_xbar u_rxbar2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .read_enable(read_enable),
    .read_select(read_word[6:4]),
    .bank_read_data(bank_read_data[11:8]),
    .llr(lane_out[2])
  );

  sdd_read_xbar u_rxbar3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .read_enable(read_enable),
    .read_select(read_word[6:4]),
    .bank_read_data(bank_read_data[15:12]),
    .llr(lane_out[3])
  );

  // East bus: LLR 4(2e + b) + l comes from lane l, so the lanes interleave nibble by nibble
  for (genvar l = 0; l < LANES; l++) begin : g_east
    for (genvar i = 0; i < 2 * ENGINES; i++) begin : g_nibble
      assign llr_data[LLR_W*(LANES*i + l) +: LLR_W] = lane_out[l][LLR_W*i +: LLR_W];
    end
  end

  // Register ring
  sdd_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_in_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .cfg_request(cfg_request),
    .cfg_data(cfg_data),
    .cfg_acknowledge(cfg_acknowledge),
    .reload_request(reload_request),
    .lane_held_out(held_out),
    .discard_gray(discard_gray),
    .frames_out_gray(frames_out_gray),
    .frames_dropped_gray(frames_dropped_gray),
    .erase(erase)
  );

endmodule
