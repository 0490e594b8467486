// Register ring node: register file, status and configuration transfers to the lanes.
// Every ring word passes through an input and an output register. A request whose hop count is zero is
// executed here and leaves as a response, other requests leave with the hop count one lower, and
// responses pass unchanged. The committed configuration goes to a lane by a four-phase handshake after a
// commit, after a ring reset and whenever the lane asks for a reload, and it only changes while no
// handshake is in progress, so the lanes can capture it directly.
module sdd_ring_node
  import sdd_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_in_n,

  // Ring ports
  input  logic [31:0]               ring_in_data,
  input  logic                      ring_in_valid,
  output logic [31:0]               ring_out_data,
  output logic                      ring_out_valid,

  // Configuration transfers, lane clocks
  output logic [LANES-1:0]          cfg_request,
  output logic [8*SYM_W-1:0]        cfg_data,
  input  logic [LANES-1:0]          cfg_acknowledge,
  input  logic [LANES-1:0]          reload_request,

  // Status, lane and core clocks
  input  logic [LANES-1:0]          lane_held_out,
  input  logic [LANES-1:0][7:0]     discard_gray,
  input  logic [7:0]                frames_out_gray,
  input  logic [7:0]                frames_dropped_gray,

  // Lane erasure, to the core clock
  output logic [LANES-1:0]          erase
);

  localparam logic [15:0] ID = 16'h5DD0;
  // STATUS [15:12]: 0 up to release 1.3, 1 in release 1.4 (ECO 2), 2 on the dies of releases 2.0 and 2.1,
  // 3 on the die of release 2.2 and 4 on the die of release 2.3
  localparam logic [3:0] REVISION = 4'd4;
  localparam logic [4*SYM_W-1:0] DEFAULT_LEVEL = {7'h30, 7'h10, 7'h70, 7'h50};
  localparam logic [4*SYM_W-1:0] DEFAULT_ISI = '0;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAMES_OUT = 8'h03;
  localparam logic [7:0] ADDR_FRAMES_DROPPED = 8'h04;
  localparam logic [7:0] ADDR_DISCARD = 8'h05;
  localparam logic [7:0] ADDR_LEVEL = 8'h10;
  localparam logic [7:0] ADDR_ISI = 8'h14;
  localparam logic [7:0] ADDR_CLEVEL = 8'h18;
  localparam logic [7:0] ADDR_CISI = 8'h1C;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Reset and crossings in
  logic ring_rst_n;
  logic [LANES-1:0] acknowledge_sync;
  logic [LANES-1:0] reload_sync;
  logic [LANES-1:0] held_out_sync;
  logic [LANES-1:0][7:0] discard_sync;
  logic [7:0] frames_out_sync;
  logic [7:0] frames_dropped_sync;

  sdd_reset_sync u_rst_sync (
    .clk(ring_clk),
    .rst_in_n(ring_rst_in_n),
    .rst_n(ring_rst_n)
  );

  sdd_sync #(.WIDTH(LANES)) u_acknowledge_sync (
    .clk(ring_clk),
    .d(cfg_acknowledge),
    .q(acknowledge_sync)
  );

  sdd_sync #(.WIDTH(LANES)) u_reload_sync (
    .clk(ring_clk),
    .d(reload_request),
    .q(reload_sync)
  );

  sdd_sync #(.WIDTH(LANES)) u_held_out_sync (
    .clk(ring_clk),
    .d(lane_held_out),
    .q(held_out_sync)
  );

  sdd_sync #(.WIDTH(LANES * 8)) u_discard_sync (
    .clk(ring_clk),
    .d(discard_gray),
    .q(discard_sync)
  );

  sdd_sync #(.WIDTH(8)) u_frames_out_sync (
    .clk(ring_clk),
    .d(frames_out_gray),
    .q(frames_out_sync)
  );

  sdd_sync #(.WIDTH(8)) u_frames_dropped_sync (
    .clk(ring_clk),
    .d(frames_dropped_gray),
    .q(frames_dropped_sync)
  );

  // Counters in binary, in the order of their addresses
  localparam int COUNTERS = 2 + LANES;

  logic [COUNTERS-1:0][7:0] count_now;
  logic [COUNTERS-1:0][7:0] baseline;
  logic [COUNTERS-1:0][7:0] count_shown;

  always_comb begin
    count_now[0] = gray_to_binary(frames_out_sync);
    count_now[1] = gray_to_binary(frames_dropped_sync);
    for (int l = 0; l < LANES; l++) begin
      count_now[2+l] = gray_to_binary(discard_sync[l]);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      count_shown[i] = count_now[i] - baseline[i];
    end
  end

  // Input register
  logic in_valid;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // Word decode
  logic is_request;
  logic is_write;
  logic [5:0] hop;
  logic [7:0] address;
  logic [SYM_W-1:0] write_value;
  logic [2:0] write_control;
  logic execute;
  logic write_access;

  assign is_request = in_data[31];
  assign is_write = in_data[30];
  assign hop = in_data[29:24];
  assign address = in_data[23:16];
  assign write_value = in_data[SYM_W-1:0];
  assign write_control = in_data[2:0];
  assign execute = in_valid && is_request && hop == '0;
  assign write_access = execute && is_write;

  // Register writes
  logic write_level;
  logic write_isi;
  logic commit_write;
  logic clear_write;
  logic clear_error_write;

  assign write_level = write_access && address[7:2] == ADDR_LEVEL[7:2];
  assign write_isi = write_access && address[7:2] == ADDR_ISI[7:2];
  assign commit_write = write_access && address == ADDR_CONTROL && write_control[0];
  assign clear_write = write_access && address == ADDR_CONTROL && write_control[1];
  assign clear_error_write = write_access && address == ADDR_CONTROL && write_control[2];

  // Staged and committed configuration
  logic [4*SYM_W-1:0] level;
  logic [4*SYM_W-1:0] isi;
  logic [4*SYM_W-1:0] level_next;
  logic [4*SYM_W-1:0] isi_next;
  logic [8*SYM_W-1:0] committed;
  logic [8*SYM_W-1:0] committed_next;
  logic commit_pending;
  logic commit_pending_next;
  logic apply_commit;
  logic [LANES-1:0] busy;

  always_comb begin
    level_next = level;
    isi_next = isi;
    for (int i = 0; i < 4; i++) begin
      if (write_level && address[1:0] == 2'(i)) begin
        level_next[SYM_W*i +: SYM_W] = write_value;
      end
      if (write_isi && address[1:0] == 2'(i)) begin
        isi_next[SYM_W*i +: SYM_W] = write_value;
      end
    end
  end

  assign busy = cfg_request | acknowledge_sync;
  assign apply_commit = commit_pending && !(|busy);
  assign commit_pending_next = commit_write || (commit_pending && !apply_commit);
  assign committed_next = apply_commit ? {isi, level} : committed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      level <= DEFAULT_LEVEL;
      isi <= DEFAULT_ISI;
      commit_pending <= 1'b0;
    end else begin
      level <= level_next;
      isi <= isi_next;
      commit_pending <= commit_pending_next;
    end
  end

  // The defaults are loaded one cycle after the reset has dropped every
  // request, so a lane that still sees its request high captures old data
  // that is stable rather than data that changes under it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (!(|cfg_request)) begin
        committed <= {DEFAULT_ISI, DEFAULT_LEVEL};
      end
    end else begin
      committed <= committed_next;
    end
  end

  assign cfg_data = committed;

  // Transfers. A commit waits until no transfer is in progress and then
  // queues every lane, and no transfer starts while a commit waits.
  logic [LANES-1:0] queued;
  logic [LANES-1:0] launch;

  assign launch = (queued | reload_sync) & ~busy & {LANES{!commit_pending}};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      queued <= '1;
      cfg_request <= '0;
    end else begin
      queued <= (queued & ~launch) | {LANES{apply_commit}};
      cfg_request <= launch | (cfg_request & ~acknowledge_sync);
    end
  end

  // Counter baselines, taken through the reset and on a clear
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || clear_write) begin
      baseline <= count_now;
    end
  end

  // Address error flag: a request executed here to an unmapped address sets
  // it, and only CLEAR_ERROR or a ring reset clears it
  logic unmapped;
  logic address_error;
  logic address_error_next;

  assign unmapped = address[7:5] != 3'b0 || (!address[4] && address[3] && address[2:1] != 2'b0);
  assign address_error_next = !clear_error_write && (address_error || (execute && unmapped));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      address_error <= 1'b0;
    end else begin
      address_error <= address_error_next;
    end
  end

  // Read value, as the register holds it after the access
  logic [15:0] status;
  logic [15:0] read_value;
  // A commit taken in this cycle queues its transfers only at the cycle's
  // end, so the take itself shows in TRANSFER, as commit pending no longer does.
  assign status = {REVISION, 2'b0, address_error_next, commit_pending_next, queued | {LANES{apply_commit}} | busy,
    held_out_sync};

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID: read_value = ID;
      ADDR_CONTROL: read_value = {15'b0, commit_pending_next};
      ADDR_STATUS: read_value = status;
      ADDR_FRAMES_OUT: read_value = {8'b0, count_shown[0]};
      ADDR_FRAMES_DROPPED: read_value = {8'b0, count_shown[1]};
      default: begin
        for (int l = 0; l < LANES; l++) begin
          if (address == ADDR_DISCARD + 8'(l)) begin
            read_value = {8'b0, count_shown[2 + l]};
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (address[1:0] == 2'(i)) begin
            if (address[7:2] == ADDR_LEVEL[7:2]) begin
              read_value = 16'(level_next[SYM_W*i +: SYM_W]);
            end
            if (address[7:2] == ADDR_ISI[7:2]) begin
              read_value = 16'(isi_next[SYM_W*i +: SYM_W]);
            end
            if (address[7:2] == ADDR_CLEVEL[7:2]) begin
              read_value = 16'(committed_next[SYM_W*i +: SYM_W]);
            end
            if (address[7:2] == ADDR_CISI[7:2]) begin
              read_value = 16'(committed_next[4*SYM_W + SYM_W*i +: SYM_W]);
            end
          end
        end
      end
    endcase
  end

  // Output word
  logic [31:0] out_next;

  always_comb begin
    if (is_request && hop != '0) begin
      out_next = {in_data[31:30], hop - 6'd1, in_data[23:0]};
    end else if (execute) begin
      out_next = {1'b0, is_write, 6'b0, address, read_value};
    end else begin
      out_next = in_data;
    end
  end

  // Lane erase register, whose read value joins the low bits of the response
  logic [3:0] erase_response;

  sdd_erase_register u_erase (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .response_in(out_next[3:0]),
    .response_out(erase_response),
    .erase(erase)
  );

  // Output register
  always_ff @(posedge ring_clk) begin
    ring_out_data <= {out_next[31:4], erase_response};
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

endmodule
