// Frame sequencer: slot allocation, write positions and the read of full slots.
// A lane's frame start, seen through a Gray count from its lane interface, joins the oldest open slot that
// the lane has not joined and that opened less than JOIN_WINDOW cycles ago, or else opens a free slot. Lanes
// are taken in order 0 to 3 within a cycle, which we compute in parallel: at most one slot opens a cycle,
// and every later lane with no older slot joins it. Two more counts step at the frame's block index 10,
// from which on it sends a first word, and at index 137, from which on it is whole. A frame that ends
// short gives its place to the lane's next frame start, and a slot completes only if its four lanes'
// frames started within one window of each other. Once all four lanes have written a slot it is read,
// oldest first, one bus word a cycle. Lost lanes, lost words and expired windows drop a slot whole
// before its read begins, and a window opened by an aligned lane holds out the aligned lanes it missed.
module sdd_frame_seq
  import sdd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Lane state, lane resets already in the core domain
  input  logic [LANES-1:0]          lane_rst_n,
  input  logic [LANES-1:0]          lane_held_out,

  // Accepted frame starts and block indices 10 and 137, Gray counts in the lane clocks
  input  logic [LANES-1:0][1:0]     lane_start_count,
  input  logic [LANES-1:0]          lane_first_count,
  input  logic [LANES-1:0]          lane_whole_count,

  // FIFO words
  input  logic [LANES-1:0]          word_valid,
  input  logic [LANES-1:0]          word_frame_start,

  // Write commands, one cycle after their word
  output logic [LANES-1:0]          write_enable,
  output logic [LANES-1:0][1:0]     write_slot,
  output logic [LANES-1:0][6:0]     write_position,

  // Read command
  output logic                      read_enable,
  output logic [1:0]                read_slot,
  output logic [6:0]                read_word,

  // East stream flags
  output logic                      llr_valid,
  output logic                      llr_cw_start,

  // Lane hold-out
  output logic [LANES-1:0]          holdout_request,

  // Counters for the ring
  output logic [7:0]                frames_out_gray,
  output logic [7:0]                frames_dropped_gray
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  localparam int AGE_W = 6;
  localparam int LAST = POSITIONS - 1;

  function automatic logic [1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        index = 2'(s);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] count_ones(input logic [3:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // Slot and lane registers
  logic [SLOTS-1:0][1:0] state;
  logic [SLOTS-1:0][LANES-1:0] joined;
  logic [SLOTS-1:0][LANES-1:0] done;
  logic [SLOTS-1:0][LANES-1:0] stale;
  logic [SLOTS-1:0][AGE_W-1:0] age;
  logic [SLOTS-1:0] young;
  logic [SLOTS-1:0] opener_aligned;
  logic [SLOTS-1:0][LANES-1:0] opener;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0][LANES-1:0][2:0] given_up;
  logic [SLOTS-1:0][2:0] given_up_most;

  logic [LANES-1:0][SLOTS-1:0] writer;
  logic [LANES-1:0][6:0] writer_position;
  logic [LANES-1:0] writer_current;
  logic [LANES-1:0][SLOTS-1:0] reserved;
  logic [LANES-1:0][SLOTS-1:0] pending;
  logic [LANES-1:0] frame_whole;
  logic [LANES-1:0] aligned;
  logic [LANES-1:0][AGE_W-1:0] start_age;
  logic [LANES-1:0] start_recent;
  logic [SLOTS-1:0][LANES-1:0] latest_here;
  logic [SLOTS-1:0][LANES-1:0] too_old;

  logic read_active;
  logic [1:0] read_slot_q;
  logic [6:0] read_index;
  logic release_valid;
  logic [1:0] release_slot;

  // Lane conditions
  logic [LANES-1:0] held_out_sync;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] frame_start;
  logic [LANES-1:0] start_word;
  logic [LANES-1:0] data_word;
  logic [LANES-1:0][1:0] start_count_sync;
  logic [LANES-1:0][1:0] start_count_seen;
  logic [LANES-1:0] first_step;
  logic [LANES-1:0] whole_step;
  logic [LANES-1:0][1:0] frame_count_sync;
  logic [LANES-1:0][1:0] frame_count_seen;

  sdd_sync #(.WIDTH(LANES)) u_held_out_sync (
    .clk(clk),
    .d(lane_held_out),
    .q(held_out_sync)
  );

  // A lane reset or hold-out acts one cycle after its synchronizer, which
  // keeps the synchronizer outputs off the slot logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '1;
    end else begin
      blocked <= ~lane_rst_n | held_out_sync;
    end
  end

  // A frame start is a step of the lane's synchronized count. The count's
  // copy follows it while the lane is blocked, so a lane reset, which clears
  // the count, is never taken for a frame start.
  sdd_sync #(.WIDTH(2 * LANES)) u_start_sync (
    .clk(clk),
    .d(lane_start_count),
    .q(start_count_sync)
  );

  // The first and whole counts of a frame step at least one lane cycle
  // before the lane's next frame start, so the synchronizers never show them
  // after it. They may show in the same cycle, and are then taken first.
  logic [LANES-1:0][1:0] frame_count;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      frame_count[l] = {lane_whole_count[l], lane_first_count[l]};
    end
  end

  sdd_sync #(.WIDTH(2 * LANES)) u_frame_sync (
    .clk(clk),
    .d(frame_count),
    .q(frame_count_sync)
  );

  always_ff @(posedge clk) begin
    start_count_seen <= start_count_sync;
    frame_count_seen <= frame_count_sync;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      frame_start[l] = start_count_sync[l] != start_count_seen[l] && !blocked[l];
      first_step[l] = frame_count_sync[l][0] != frame_count_seen[l][0] && !blocked[l];
      whole_step[l] = frame_count_sync[l][1] != frame_count_seen[l][1] && !blocked[l];
    end
  end

  assign start_word = word_valid & word_frame_start & ~blocked;
  assign data_word = word_valid & ~word_frame_start & ~blocked;

  // Slot conditions
  logic [SLOTS-1:0] is_free;
  logic [SLOTS-1:0] is_open;
  logic [SLOTS-1:0] is_full;
  logic [SLOTS-1:0] lowest_free;
  logic any_free;
  logic [SLOTS-1:0][SLOTS-1:0] older_than;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      is_free[s] = state[s] == FREE;
      is_open[s] = state[s] == OPEN;
      is_full[s] = state[s] == FULL;
      for (int t = 0; t < SLOTS; t++) begin
        older_than[s][t] = older[t][s];
      end
    end
  end

  assign lowest_free = is_free & ~(is_free - 1'b1);
  assign any_free = |is_free;

  // Lane losses, expired windows and lost words come first in a cycle, and
  // their slots are free from the next cycle. A lane's reservation points at
  // the slot of its latest frame start, its pending slot at the slot of a
  // frame that has passed block index 10 and whose first word has not come
  // yet, and its writer at the slot that it is writing. A frame-start word
  // that finds the writer short of 128 words, or a first-count step that
  // finds the pending slot still waiting, shows words lost in the FIFO.
  logic [SLOTS-1:0] lane_loss;
  logic [SLOTS-1:0] expire;
  logic [LANES-1:0][SLOTS-1:0] raw_short;
  logic [LANES-1:0][SLOTS-1:0] lost_word;
  logic [SLOTS-1:0] drop;

  always_comb begin
    lane_loss = '0;
    drop = '0;
    for (int l = 0; l < LANES; l++) begin
      if (blocked[l]) begin
        lane_loss = lane_loss | writer[l] | pending[l] | reserved[l];
      end
      raw_short[l] = start_word[l] ? writer[l] : '0;
      lost_word[l] = first_step[l] ? pending[l] : '0;
      drop = drop | raw_short[l] | lost_word[l];
    end
    for (int s = 0; s < SLOTS; s++) begin
      expire[s] = is_open[s] && !young[s] && (!(&joined[s]) || |too_old[s]);
    end
    drop = drop | lane_loss | expire;
  end

  // A frame start ends the lane's current frame. If that frame is short and
  // holds a place in a slot, the lane gives the place up and, while the slot
  // is young, takes it again, so the next frame takes the short frame's place
  // and writes over its words.
  logic [LANES-1:0] whole_now;
  logic [LANES-1:0][SLOTS-1:0] reservation_now;
  logic [LANES-1:0][SLOTS-1:0] pending_now;
  logic [LANES-1:0][SLOTS-1:0] place;
  logic [LANES-1:0] give_up;
  logic [LANES-1:0] own_short;
  logic [LANES-1:0][SLOTS-1:0] leave;
  logic [LANES-1:0][SLOTS-1:0] rejoin;
  logic [LANES-1:0] rejoining;
  logic [SLOTS-1:0][LANES-1:0] joined_now;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      whole_now[l] = frame_whole[l] || whole_step[l];
      reservation_now[l] = first_step[l] ? '0 : reserved[l];
      pending_now[l] = first_step[l] ? reserved[l] : pending[l];
      place[l] = reservation_now[l] | pending_now[l] | (writer_current[l] ? writer[l] : '0);
      give_up[l] = frame_start[l] && !whole_now[l];
      own_short[l] = give_up[l] && |place[l];
      leave[l] = give_up[l] ? place[l] & ~drop : '0;
      rejoin[l] = leave[l] & young;
      rejoining[l] = |rejoin[l];
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        joined_now[s][l] = joined[s][l] && !leave[l][s];
      end
    end
  end

  // Other frame starts in lane order. A lane joins the oldest young slot
  // that it has not joined. A lane with none takes the lowest slot that was
  // free at the start of the cycle, and every later lane with none joins that
  // one, so at most one slot opens a cycle.
  logic [LANES-1:0][SLOTS-1:0] candidate;
  logic [LANES-1:0][SLOTS-1:0] oldest;
  logic [LANES-1:0] need_new;
  logic [LANES-1:0] join_new;
  logic [LANES-1:0] discard;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        candidate[l][s] = frame_start[l] && !rejoining[l] && is_open[s] && young[s] && !joined[s][l] && !drop[s];
      end
      for (int s = 0; s < SLOTS; s++) begin
        oldest[l][s] = candidate[l][s] && !(|(candidate[l] & older_than[s]));
      end
      need_new[l] = frame_start[l] && !rejoining[l] && !(|candidate[l]);
      join_new[l] = need_new[l] && any_free;
      discard[l] = need_new[l] && !any_free;
    end
  end

  // A frame-start word binds to the lane's pending slot, and with none it is
  // ignored with the rest of its frame
  logic [LANES-1:0][SLOTS-1:0] pending_kept;
  logic [LANES-1:0] bound;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pending_kept[l] = pending_now[l] & ~leave[l] & ~drop;
      bound[l] = start_word[l] && |pending_kept[l];
    end
  end

  // Joins of this cycle
  logic [SLOTS-1:0] reopen;
  logic [LANES-1:0] first_new;
  logic open_aligned;
  logic [LANES-1:0][SLOTS-1:0] target;
  logic [SLOTS-1:0][LANES-1:0] joiners;
  logic [SLOTS-1:0][LANES-1:0] rejoiners;
  logic [LANES-1:0] unalign;

  assign reopen = |join_new ? lowest_free : '0;
  assign first_new = join_new & ~(join_new - 1'b1);
  assign open_aligned = |(first_new & aligned & ~unalign);

  // A slot dropped for a lost lane takes the alignment of every lane that
  // had joined it, because the rest of that frame may open a slot which
  // those lanes can no longer join
  logic [LANES-1:0] peer_loss;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      target[l] = rejoin[l] | oldest[l] | (join_new[l] ? lowest_free : '0);
      peer_loss[l] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        joiners[s][l] = target[l][s];
        rejoiners[s][l] = rejoin[l][s];
        peer_loss[l] = peer_loss[l] || (lane_loss[s] && joined[s][l]);
      end
      unalign[l] = blocked[l] || own_short[l] || |raw_short[l] || |lost_word[l] || peer_loss[l];
    end
  end

  // Each slot counts the places that every lane has given up in it and
  // rejoined. The first lane to pass the slot's largest count moves the slot
  // on to the next frame: the short frame counts as dropped, and the window
  // starts again, since the other lanes' next frame starts follow their own.
  // A lane that cannot rejoin leaves the slot to expire, which counts it.
  logic [SLOTS-1:0] next_frame;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      next_frame[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        next_frame[s] = next_frame[s] || (rejoiners[s][l] && given_up[s][l] == given_up_most[s]);
      end
    end
  end

  // Data words
  logic [LANES-1:0] write_now;
  logic [LANES-1:0] last_word;
  logic [SLOTS-1:0][LANES-1:0] finish;
  logic [SLOTS-1:0] complete;
  logic [LANES-1:0] completed_lanes;

  always_comb begin
    completed_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      write_now[l] = data_word[l] && |(writer[l] & ~leave[l]);
      last_word[l] = write_now[l] && writer_position[l] == 7'(LAST);
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        finish[s][l] = last_word[l] && writer[l][s];
      end
      complete[s] = is_open[s] && &(done[s] | finish[s]) && !(|too_old[s]) && !drop[s];
      if (complete[s]) begin
        completed_lanes = completed_lanes | ~stale[s];
      end
    end
  end

  // Read choice, oldest full slot first
  logic [SLOTS-1:0] full_oldest;
  logic reader_free;
  logic start_read;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      full_oldest[s] = is_full[s] && !(|(is_full & older_than[s]));
    end
  end

  assign reader_free = !read_active || read_index == 7'(LAST);
  assign start_read = reader_free && |is_full;

  // Slot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      older <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (reopen[s]) begin
          state[s] <= OPEN;
          for (int t = 0; t < SLOTS; t++) begin
            older[t][s] <= t != s;
            older[s][t] <= 1'b0;
          end
        end else if (drop[s]) begin
          state[s] <= FREE;
        end else begin
          case (state[s])
            OPEN: begin
              if (complete[s]) begin
                state[s] <= FULL;
              end
            end
            FULL: begin
              if (start_read && full_oldest[s]) begin
                state[s] <= READING;
              end
            end
            READING: begin
              if (release_valid && release_slot == 2'(s)) begin
                state[s] <= FREE;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Lanes in an open slot. Both sets are empty while a slot is not open, so
  // a slot that opens starts with only its joiners.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        joined[s] <= '0;
        done[s] <= '0;
      end else if (is_open[s]) begin
        joined[s] <= joined_now[s] | joiners[s];
        done[s] <= done[s] | finish[s];
      end else begin
        joined[s] <= joiners[s];
        done[s] <= '0;
      end
    end
  end

  // Places given up in each slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || !is_open[s]) begin
        given_up[s] <= '0;
        given_up_most[s] <= '0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          given_up[s][l] <= given_up[s][l] + 3'(rejoiners[s][l]);
        end
        given_up_most[s] <= given_up_most[s] + 3'(next_frame[s]);
      end
    end
  end

  // Alignment of the lane that opened a slot, taken while the slot is free
  // and lost with the opener's own alignment
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        opener_aligned[s] <= 1'b0;
        opener[s] <= '0;
      end else if (is_free[s]) begin
        opener_aligned[s] <= open_aligned;
        opener[s] <= first_new;
      end else if (|(opener[s] & unalign)) begin
        opener_aligned[s] <= 1'b0;
      end
    end
  end

  // Join window. A slot is young from the cycle it opens, or moves on to a
  // lane's next frame, to JOIN_WINDOW - 1 cycles later; the age counts from 0
  // in the cycle after.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || !is_open[s] || next_frame[s]) begin
        age[s] <= '0;
        young[s] <= 1'b1;
      end else if (young[s]) begin
        age[s] <= age[s] + AGE_W'(1);
        young[s] <= age[s] != AGE_W'(JOIN_WINDOW - 2);
      end
    end
  end

  // Age of each lane's latest frame start, which is young over the same
  // cycles as a slot opened by it
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n || frame_start[l]) begin
        start_age[l] <= '0;
        start_recent[l] <= 1'b1;
      end else if (start_recent[l]) begin
        start_age[l] <= start_age[l] + AGE_W'(1);
        start_recent[l] <= start_age[l] != AGE_W'(JOIN_WINDOW - 2);
      end
    end
  end

  // A lane whose part in a slot started a window or more before another
  // lane joins or rejoins it is too old. Its next frame may still take its
  // place, and otherwise the slot expires, so starts that far apart never
  // leave as one frame, however often short frames restart the window. A
  // part that is not the lane's latest frame start is a whole frame, at
  // least 138 lane cycles old.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        for (int s = 0; s < SLOTS; s++) begin
          latest_here[s][l] <= 1'b0;
        end
      end else if (frame_start[l]) begin
        for (int s = 0; s < SLOTS; s++) begin
          latest_here[s][l] <= target[l][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!rst_n || !is_open[s] || joiners[s][l]) begin
          too_old[s][l] <= 1'b0;
        end else if (joined_now[s][l] && |joiners[s] && !(latest_here[s][l] && start_recent[l])) begin
          too_old[s][l] <= 1'b1;
        end
      end
    end
  end

  // Lanes that lost alignment after they joined an open slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || !is_open[s]) begin
        stale[s] <= '0;
      end else begin
        stale[s] <= stale[s] | (joined[s] & unalign);
      end
    end
  end

  // Reservations, from a frame start to block index 10, pending slots, from
  // there to the first word, and the state of the lane's current frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      pending <= '0;
      frame_whole <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (blocked[l]) begin
          reserved[l] <= '0;
        end else if (frame_start[l]) begin
          reserved[l] <= target[l];
        end else if (first_step[l] || |(reserved[l] & drop)) begin
          reserved[l] <= '0;
        end

        if (blocked[l] || bound[l]) begin
          pending[l] <= '0;
        end else begin
          pending[l] <= pending_kept[l];
        end

        if (blocked[l] || frame_start[l]) begin
          frame_whole[l] <= 1'b0;
        end else if (whole_step[l]) begin
          frame_whole[l] <= 1'b1;
        end
      end
    end
  end

  // Writers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer <= '0;
      writer_position <= '0;
      writer_current <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (blocked[l]) begin
          writer[l] <= '0;
        end else if (start_word[l]) begin
          writer[l] <= bound[l] ? pending_kept[l] : '0;
          writer_position[l] <= 7'd1;
        end else begin
          if (last_word[l] || |(writer[l] & (drop | leave[l]))) begin
            writer[l] <= '0;
          end
          if (write_now[l]) begin
            writer_position[l] <= writer_position[l] + 7'd1;
          end
        end

        if (blocked[l] || frame_start[l]) begin
          writer_current[l] <= 1'b0;
        end else if (bound[l]) begin
          writer_current[l] <= 1'b1;
        end
      end
    end
  end

  // Write commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= bound | write_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (start_word[l]) begin
        write_slot[l] <= encode(pending_kept[l]);
        write_position[l] <= '0;
      end else begin
        write_slot[l] <= encode(writer[l]);
        write_position[l] <= writer_position[l];
      end
    end
  end

  // Alignment: lost on a lane's reset, hold-out or short frame, and gained by
  // every lane that joined a completed slot with no loss since
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= '0;
    end else begin
      aligned <= (aligned | completed_lanes) & ~unalign;
    end
  end

  // Hold-out requests, held until the lane reports it is held out
  logic [LANES-1:0] raise;

  always_comb begin
    raise = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (expire[s] && opener_aligned[s]) begin
        raise = raise | ~joined[s];
      end
    end
    raise = raise & aligned & ~blocked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdout_request <= '0;
    end else begin
      holdout_request <= (holdout_request | raise) & ~blocked;
    end
  end

  // Reader. Bus cycle j reads word {j[6:5], j[0], j[4:1]}, so the two words
  // of a codeword are w and w + 16.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot_q <= '0;
      read_index <= '0;
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      if (start_read) begin
        read_active <= 1'b1;
        read_slot_q <= encode(full_oldest);
        read_index <= '0;
      end else if (read_active) begin
        read_index <= read_index + 7'd1;
        if (read_index == 7'(LAST)) begin
          read_active <= 1'b0;
        end
      end
      release_valid <= read_active && read_index == 7'(LAST);
      release_slot <= read_slot_q;
    end
  end

  assign read_enable = read_active;
  assign read_slot = read_slot_q;
  assign read_word = {read_index[6:5], read_index[0], read_index[4:1]};

  // East flags, three cycles behind the read command like the data
  logic [1:0] valid_stage;
  logic [1:0] cw_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      cw_stage <= '0;
      llr_valid <= 1'b0;
      llr_cw_start <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[0], read_active};
      cw_stage <= {cw_stage[0], read_active && !read_index[0]};
      llr_valid <= valid_stage[1];
      llr_cw_start <= cw_stage[1];
    end
  end

  // Frame counters. Drops can come several to a cycle, so the Gray copy
  // steps after the total one count a cycle, to change one bit at a time.
  logic [SLOTS-1:0] dropped_slots;
  logic [SLOTS-1:0] moved_slots;
  logic [LANES-1:0] discarded_frames;
  logic [7:0] dropped_total;
  logic [7:0] dropped_shown;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] frames_out_count;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_slots <= '0;
      moved_slots <= '0;
      discarded_frames <= '0;
      dropped_total <= '0;
    end else begin
      dropped_slots <= drop;
      moved_slots <= next_frame;
      discarded_frames <= discard;
      dropped_total <= dropped_total + 8'(count_ones(dropped_slots)) + 8'(count_ones(moved_slots))
        + 8'(count_ones(discarded_frames));
    end
  end

  sdd_gray_counter #(.WIDTH(8)) u_dropped_counter (
    .clk(clk),
    .rst_n(rst_n),
    .increment(dropped_shown != dropped_total),
    .binary(dropped_shown),
    .gray(frames_dropped_gray)
  );

  sdd_gray_counter #(.WIDTH(8)) u_out_counter (
    .clk(clk),
    .rst_n(rst_n),
    .increment(release_valid),
    .binary(frames_out_count),
    .gray(frames_out_gray)
  );

endmodule
