// The map fill takes the map stream on the fabric clock, moves each beat
// through a dual-clock FIFO and checks and places it on the core clock. A
// beat waits in the beat register until its bank pair is in a write phase
// and its group is free, then goes to the store. A block that passes its
// header and length checks is queued for frame control, a failing block is
// dropped by simply not advancing the ring's write start. Every block carries
// the count of frame marks since the fill's reset, its frame number. While
// frame control holds a marked block over a reset for a later frame, the
// source's resent copy of it is skipped without taking ring space.

module fpn_map_fill (
  input  logic         fabric_clk,
  input  logic         fill_fabric_rst,
  input  logic         map_tvalid,
  output logic         map_tready,
  input  logic [127:0] map_tdata,
  input  logic         map_tlast,
  input  logic         map_tuser,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         fill_core_rst,

  input  logic         slot_parity,
  output logic         write_valid,
  output logic [1:0]   write_pair,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,

  output logic         blk_valid,
  output logic [6:0]   blk_start,
  output logic [5:0]   blk_groups,
  output logic [11:0]  blk_index,
  output logic         blk_mark,
  output logic [7:0]   blk_frame,
  output logic         fill_restart,
  input  logic         blk_take,
  input  logic         blk_drop,
  input  logic         blk_release,
  input  logic         carry_waiting,
  output logic         evt_block_dropped
);

  localparam logic [8:0] MaxBeats = 9'd448;
  localparam logic [5:0] MaxGroups = 6'd56;
  localparam logic [3:0] MaxRiceParameter = 4'd11;

  // Core side ready, seen by the fabric side
  logic core_alive;
  logic core_alive_synced;

  always_ff @(posedge core_clk) begin
    if (fill_core_rst) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  fpn_sync #(.WIDTH(1)) u_sync_core_alive (
    .clk (fabric_clk),
    .rst (fill_fabric_rst),
    .d   (core_alive),
    .q   (core_alive_synced)
  );

  // Fabric to core FIFO
  logic         fifo_write_valid;
  logic         fifo_write_ready;
  logic         fifo_read_valid;
  logic         fifo_read_ready;
  logic [129:0] fifo_read_data;

  // map_tready comes from fabric_clk flops alone, so a reset that asserts
  // between edges lowers it at the next edge, as AXI4-Stream expects. The
  // beat transferred at that edge is lost, since the write side is in reset.
  assign fifo_write_valid = map_tvalid && core_alive_synced && !fill_fabric_rst;
  assign map_tready = fifo_write_ready && core_alive_synced;

  fpn_async_fifo #(.WIDTH(130), .ADDR_WIDTH(3)) u_fifo (
    .write_clk   (fabric_clk),
    .write_rst   (fill_fabric_rst),
    .write_valid (fifo_write_valid),
    .write_ready (fifo_write_ready),
    .write_data  ({map_tuser, map_tlast, map_tdata}),
    .read_clk    (core_clk),
    .read_rst    (fill_core_rst),
    .read_valid  (fifo_read_valid),
    .read_ready  (fifo_read_ready),
    .read_data   (fifo_read_data)
  );

  // Beat register
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         beat_advance;

  assign fifo_read_ready = !beat_valid || beat_advance;

  always_ff @(posedge core_clk) begin
    if (fill_core_rst) begin
      beat_valid <= 1'b0;
    end else if (fifo_read_ready) begin
      beat_valid <= fifo_read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read_ready && fifo_read_valid) begin
      beat_user <= fifo_read_data[129];
      beat_last <= fifo_read_data[128];
      beat_data <= fifo_read_data[127:0];
    end
  end

  // Block state
  logic        hunting;
  logic [8:0]  beat_count;
  logic [5:0]  header_groups;
  logic        block_bad;
  logic        block_skip;
  logic        block_cut;
  logic        block_mark;
  logic [11:0] block_index;
  logic [7:0]  block_frame;
  logic [7:0]  mark_count;
  logic [6:0]  block_start;

  // Header and length checks
  logic [5:0] group;
  logic       first_beat;
  logic [3:0] rice_low;
  logic [3:0] rice_high;
  logic [5:0] groups_low;
  logic [5:0] groups_high;
  logic [5:0] reference_groups;
  logic       header_fault;
  logic       discard;
  logic       cut_now;
  logic       skip_now;
  logic       write_beat;
  logic       length_ok;
  logic       keep;
  logic       accept;

  assign group = beat_count[8:3];
  assign first_beat = beat_count == 9'd0;
  assign rice_low = beat_data[63:60];
  assign rice_high = beat_data[127:124];
  assign groups_low = beat_data[59:54];
  assign groups_high = beat_data[123:118];
  assign reference_groups = first_beat ? groups_low : header_groups;

  // A header count of 0 or above 56 can never match the length, so such a
  // block is dropped from its first beat and takes no ring space.
  assign header_fault = group == 6'd0
                     && (rice_low > MaxRiceParameter
                      || rice_high > MaxRiceParameter
                      || groups_low != reference_groups
                      || groups_high != reference_groups
                      || reference_groups == 6'd0
                      || reference_groups > MaxGroups);

  assign discard = hunting && !beat_user;
  assign cut_now = beat_count == MaxBeats && !block_cut;
  assign skip_now = first_beat && beat_user && mark_count == 8'd0 && carry_waiting;
  assign write_beat = !discard && !block_bad && !block_skip && !skip_now && !header_fault && !cut_now;
  assign length_ok = beat_count[2:0] == 3'd7 && group + 6'd1 == reference_groups;
  assign keep = write_beat && beat_last && length_ok;

  // Block queue storage
  logic [6:0]  entry_start [8];
  logic [5:0]  entry_groups [8];
  logic [11:0] entry_index [8];
  logic        entry_mark [8];
  logic [7:0]  entry_frame [8];
  logic [7:0]  entry_done;
  logic [3:0]  write_pointer;
  logic [3:0]  publish_pointer;
  logic [3:0]  take_pointer;
  logic [3:0]  release_pointer;

  // Ring space and queue space. The free group count is registered to keep
  // the entry mux and subtract out of the beat's advance path. A lagging
  // count is safe after a release, but not after a kept block moves the
  // block start, so the beat after a kept block waits one cycle.
  logic       entries_held;
  logic [7:0] free_groups;
  logic       free_stale;
  logic       space_ok;
  logic [3:0] queued_entries;
  logic [3:0] held_entries;
  logic       queue_ok;
  logic       phase_ok;
  logic       hold_beat;

  assign entries_held = write_pointer != release_pointer;

  always_ff @(posedge core_clk) begin
    if (entries_held) begin
      free_groups <= {1'b0, entry_start[release_pointer[2:0]] - block_start};
    end else begin
      free_groups <= 8'd128;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_core_rst) begin
      free_stale <= 1'b1;
    end else begin
      free_stale <= accept && keep;
    end
  end

  assign space_ok = !free_stale && {2'b0, group} < free_groups;
  assign queued_entries = write_pointer - take_pointer;
  assign held_entries = write_pointer - release_pointer;
  assign queue_ok = queued_entries < 4'd4 && held_entries < 4'd8;

  // Pair p takes writes while (slot - p) is odd, so the beat must be
  // offered one cycle before that, when slot and p have the same parity.
  assign phase_ok = slot_parity == beat_count[0];

  assign hold_beat = !discard && !block_bad && !block_skip && !skip_now
                  && (!space_ok || !phase_ok || (beat_last && !queue_ok));
  assign beat_advance = beat_valid && !hold_beat;

  // Store write request
  assign write_valid = beat_advance && write_beat;
  assign write_pair = beat_count[1:0];
  assign write_row = {block_start + {1'b0, group}, beat_count[2]};
  assign write_data = beat_data;

  // Block state update
  assign accept = beat_advance && !discard;

  always_ff @(posedge core_clk) begin
    if (fill_core_rst) begin
      hunting <= 1'b1;
      beat_count <= 9'd0;
      header_groups <= 6'd0;
      block_bad <= 1'b0;
      block_skip <= 1'b0;
      block_cut <= 1'b0;
      block_mark <= 1'b0;
      block_index <= 12'd0;
      block_frame <= 8'd0;
      mark_count <= 8'd0;
    end else if (accept) begin
      if (beat_last) begin
        beat_count <= 9'd0;
        block_bad <= 1'b0;
        block_skip <= 1'b0;
        block_cut <= 1'b0;
      end else begin
        if (beat_count != MaxBeats) begin
          beat_count <= beat_count + 9'd1;
        end
        block_bad <= block_bad || header_fault || cut_now;
        block_skip <= block_skip || skip_now;
        block_cut <= block_cut || cut_now;
      end
      if (first_beat) begin
        hunting <= 1'b0;
        header_groups <= groups_low;
        block_mark <= beat_user;
        block_index <= beat_user ? 12'd0 : block_index + 12'd1;
        block_frame <= beat_user ? mark_count + 8'd1 : mark_count;
        if (beat_user) begin
          mark_count <= mark_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_core_rst) begin
      evt_block_dropped <= 1'b0;
    end else begin
      evt_block_dropped <= accept && !block_skip && !skip_now && (cut_now || (beat_last && !keep && !block_cut));
    end
  end

  // Frame control side of the queue. Takes and drops count in reset too:
  // frame control issues them from flops, and a block it took must keep its
  // place in the ring whenever the reset came.
  logic       take_now;
  logic       drop_now;
  logic       head_moves;
  logic [6:0] head_end;
  logic [3:0] taken_before;
  logic [3:0] taken_after;
  logic [7:0] release_hit;
  logic [7:0] done_next;
  logic       release_pop;

  assign blk_valid = publish_pointer != take_pointer;
  assign blk_start = entry_start[take_pointer[2:0]];
  assign blk_groups = entry_groups[take_pointer[2:0]];
  assign blk_index = entry_index[take_pointer[2:0]];
  assign blk_mark = entry_mark[take_pointer[2:0]];
  assign blk_frame = entry_frame[take_pointer[2:0]];

  assign take_now = blk_take;
  assign drop_now = blk_drop && !blk_take;
  assign head_moves = take_now || drop_now;
  assign head_end = blk_start + {1'b0, blk_groups};
  assign taken_before = take_pointer - release_pointer;
  assign taken_after = taken_before + {3'b0, take_now};

  // Release the oldest taken block that is not yet done, counting a block taken in this cycle
  always_comb begin
    logic       found;
    logic [2:0] position;

    found = 1'b0;
    release_hit = 8'd0;
    for (int offset = 0; offset < 8; offset++) begin
      position = release_pointer[2:0] + 3'(offset);
      if (blk_release && !found && 4'(offset) < taken_after) begin
        if (!entry_done[position] || (take_now && 4'(offset) == taken_before)) begin
          found = 1'b1;
          release_hit[position] = 1'b1;
        end
      end
    end
  end

  // A dropped head is done at once and leaves with the next release pop
  always_comb begin
    done_next = entry_done;
    if (take_now || drop_now) begin
      done_next[take_pointer[2:0]] = drop_now;
    end
    done_next = done_next | release_hit;
  end

  assign release_pop = release_pointer != take_pointer && entry_done[release_pointer[2:0]];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      take_pointer <= 4'd0;
      release_pointer <= 4'd0;
      entry_done <= 8'd0;
    end else begin
      if (take_now || drop_now) begin
        take_pointer <= take_pointer + 4'd1;
      end
      entry_done <= done_next;
      if (release_pop) begin
        release_pointer <= release_pointer + 4'd1;
      end
    end
  end

  // Fill side of the queue. A reset of the fill forgets the queued blocks
  // and the block being received, but keeps the blocks that frame control
  // has taken until it releases them. The ring restarts after the youngest
  // taken block, one taken or dropped in this cycle included.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= 4'd0;
      publish_pointer <= 4'd0;
      block_start <= 7'd0;
    end else if (fill_core_rst) begin
      write_pointer <= take_pointer + {3'd0, head_moves};
      publish_pointer <= take_pointer + {3'd0, head_moves};
      if (head_moves) begin
        block_start <= head_end;
      end else if (write_pointer != take_pointer) begin
        block_start <= entry_start[take_pointer[2:0]];
      end
    end else begin
      // A block is shown to frame control one cycle after its last beat
      // leaves, when that beat has reached its bank.
      publish_pointer <= write_pointer;
      if (accept && keep) begin
        write_pointer <= write_pointer + 4'd1;
        block_start <= block_start + {1'b0, group} + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept && keep) begin
      entry_start[write_pointer[2:0]] <= block_start;
      entry_groups[write_pointer[2:0]] <= group + 6'd1;
      entry_index[write_pointer[2:0]] <= block_index;
      entry_mark[write_pointer[2:0]] <= block_mark;
      entry_frame[write_pointer[2:0]] <= block_frame;
    end
  end

  // Fill reset seen by frame control, from a flop so that it changes only at edges
  always_ff @(posedge core_clk) begin
    fill_restart <= fill_core_rst;
  end

endmodule
