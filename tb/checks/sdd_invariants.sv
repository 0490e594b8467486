// Internal invariants of the FIFOs, the sequencer and the write crossbars, bound in for RTL simulation.
// They stay out of the synthesized sources, because gate-level runs start from random register values,
// where no register tells the time before the first reset apart. Here each check is armed by a variable
// that starts clear and is set once its reset has been seen low.

// FIFO pointers
module sdd_fifo_invariants #(
  parameter int ADDR_W = 3
) (
  input logic              wr_clk,
  input logic              wr_rst_n,
  input logic              rd_clk,
  input logic              rd_rst_n,
  input logic [ADDR_W:0]   wr_binary,
  input logic [ADDR_W:0]   rd_binary,
  input logic [ADDR_W:0]   wr_gray_sync,
  input logic [ADDR_W:0]   rd_gray_sync
);

  localparam int DEPTH = 1 << ADDR_W;

  function automatic logic [ADDR_W:0] gray_to_binary(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] binary;
    binary[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [ADDR_W:0] wr_fill;
  logic [ADDR_W:0] rd_fill;
  logic wr_armed = 1'b0;
  logic rd_armed = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_rst_n === 1'b0) begin
      wr_armed <= 1'b1;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n === 1'b0) begin
      rd_armed <= 1'b1;
    end
  end

  assign wr_fill = wr_binary - gray_to_binary(rd_gray_sync);
  assign rd_fill = gray_to_binary(wr_gray_sync) - rd_binary;

  // Neither side may see more than DEPTH words
  assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1 || !wr_armed) wr_fill <= (ADDR_W + 1)'(DEPTH))
    else $error("FIFO write side holds %0d words", wr_fill);
  assert property (@(posedge rd_clk) disable iff (rd_rst_n !== 1'b1 || !rd_armed) rd_fill <= (ADDR_W + 1)'(DEPTH))
    else $error("FIFO read side sees %0d words", rd_fill);

  // A reset of either side empties the FIFO, so the write pointer, as the
  // read side sees it, must pass through zero before the read side's reset
  // ends. A write side that missed the reset keeps its pointer, and the read
  // side would then pop stale rows.
  logic rd_in_reset;
  logic wr_cleared;

  always_ff @(posedge rd_clk) begin
    rd_in_reset <= rd_rst_n !== 1'b1;
    if (rd_rst_n !== 1'b1) begin
      wr_cleared <= wr_cleared || wr_gray_sync == '0;
    end else begin
      wr_cleared <= 1'b0;
    end
  end

  assert property (@(posedge rd_clk) disable iff (!rd_armed)
    (rd_in_reset && rd_rst_n === 1'b1) |-> (wr_cleared || wr_gray_sync == '0))
    else $error("FIFO read side left reset without the write side's pointer at zero");

endmodule

// Sequencer slots
module sdd_frame_seq_invariants #(
  parameter int LANES = 4,
  parameter int SLOTS = 4
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic [SLOTS-1:0][1:0]             state,
  input logic [SLOTS-1:0][LANES-1:0]       joined,
  input logic [SLOTS-1:0][LANES-1:0]       done,
  input logic [LANES-1:0][SLOTS-1:0]       writer,
  input logic [LANES-1:0][SLOTS-1:0]       pending,
  input logic [LANES-1:0][SLOTS-1:0]       reserved,
  input logic [LANES-1:0]                  first_step,
  input logic [LANES-1:0]                  start_word,
  input logic                              read_active,
  input logic [1:0]                        read_slot_q
);

  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] READING = 2'd3;

  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  // A lane's writer, pending slot and reservation point at exactly the open
  // slots that it joined and has not finished, one each at most
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SLOTS-1:0] unfinished;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign unfinished[s] = state[s] == OPEN && joined[s][l] && !done[s][l];
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !armed)
      (writer[l] | pending[l] | reserved[l]) == unfinished
      && (writer[l] & pending[l]) == '0 && (writer[l] & reserved[l]) == '0 && (pending[l] & reserved[l]) == '0
      && $onehot0(writer[l]) && $onehot0(pending[l]) && $onehot0(reserved[l]))
      else $error("lane %0d writes slots %b, waits for a first word in %b and reserves %b, with unfinished slots %b",
        l, writer[l], pending[l], reserved[l], unfinished);

    // A frame's first word comes well after its first count and before the
    // next frame's, so a first-count step never meets a frame-start word
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !armed) !(first_step[l] && start_word[l]))
      else $error("lane %0d: first-count step and frame-start word in one cycle", l);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !armed) read_active |-> state[read_slot_q] == READING)
    else $error("slot %0d is read while not READING", read_slot_q);

endmodule

// Write crossbar
module sdd_write_xbar_invariants (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0]      bank_write_enable,
  input logic [3:0][6:0] bank_write_address,
  input logic [3:0]      bank_read_enable,
  input logic [3:0][6:0] bank_read_address
);

  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  // Reads take full slots and writes open ones, so they never meet on an address
  for (genvar k = 0; k < 4; k++) begin : g_bank
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !armed)
      !(bank_write_enable[k] && bank_read_enable[k] && bank_write_address[k] == bank_read_address[k]))
      else $error("bank %0d is written and read at address %0d", k, bank_write_address[k]);
  end

endmodule

bind sdd_async_fifo sdd_fifo_invariants #(.ADDR_W(ADDR_W)) u_invariants (.*);
bind sdd_frame_seq sdd_frame_seq_invariants u_invariants (.rst_n(rst_n), .*);
bind sdd_write_xbar sdd_write_xbar_invariants u_invariants (.*);
