// Lane erasure on the core side: clears a lane's words between its FIFO and its write crossbar.
// The erase level comes from the ring clock through its own synchronizer and is sampled only in the cycle
// of a frame-start word, and the decision is held for the rest of that frame, so a frame is erased whole
// or not at all however late the level changes.
module sdd_lane_erase
  import sdd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Erase level, ring clock
  input  logic                       erase,

  // FIFO read side
  input  logic                       word_valid,
  input  logic                       word_frame_start,
  input  logic [ENGINES*2*LLR_W-1:0] word_in,

  // To the write crossbar
  output logic [ENGINES*2*LLR_W-1:0] word_out
);

  // Crossing
  logic erase_sync;

  sdd_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d(erase),
    .q(erase_sync)
  );

  // Frame decision
  logic erase_now;
  logic frame_erased;

  assign erase_now = (word_valid && word_frame_start) ? erase_sync : frame_erased;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_erased <= 1'b0;
    end else begin
      frame_erased <= erase_now;
    end
  end

  assign word_out = erase_now ? '0 : word_in;

endmodule
