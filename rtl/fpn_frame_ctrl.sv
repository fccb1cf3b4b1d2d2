// Frame control sequences lines and frames from the stage-0 flags and sends
// the per-beat control to the lanes and trackers in stage 1. Between two mapped
// lines it walks the block queue, drops stale blocks and takes the block of the
// next line, whose decoders then fill their FIFOs in the idle cycles. A block
// is used only on its own line of its own frame, by its index and frame number,
// so a lost or late block costs its own line only. It also holds the active
// set, delays the flags to stage 10 and collects the status events.

module fpn_frame_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        pix_in_valid,
  input  logic        pix_in_frame_start,
  input  logic        pix_in_line_start,
  input  logic        pix_in_ob_row,

  output logic        pix_out_valid,
  output logic        pix_out_frame_start,
  output logic        pix_out_line_start,
  output logic        pix_out_ob_row,

  input  logic        blk_valid,
  input  logic [6:0]  blk_start,
  input  logic [5:0]  blk_groups,
  input  logic [11:0] blk_index,
  input  logic        blk_mark,
  input  logic [7:0]  blk_frame,
  input  logic        fill_restart,
  output logic        blk_take,
  output logic        blk_drop,
  output logic        blk_release,
  output logic        carry_waiting,

  output logic        dec_start,
  output logic [6:0]  dec_g0,
  output logic [5:0]  dec_groups,
  output logic        dec_flush,

  output logic        ctl_valid,
  output logic        ctl_pop,
  output logic        ctl_correct,
  output logic [8:0]  ctl_beat,
  output logic        ctl_ob_update,
  output logic        ctl_black_read,
  output logic        trk_restart,

  output logic [15:0] cfg_scale,
  output logic [15:0] cfg_black_base,
  output logic [15:0] cfg_black_default,
  output logic [3:0]  cfg_track_shift,

  input  logic        pending_ready,
  input  logic [2:0]  pending_ctrl,
  input  logic [15:0] pending_black_base,
  input  logic [15:0] pending_black_default,
  input  logic [3:0]  pending_track_shift,
  input  logic [15:0] pending_scale,
  output logic        pending_take,

  input  logic [7:0]  underrun_dark,
  input  logic [7:0]  underrun_gain,
  input  logic        evt_block_dropped,
  input  logic [1:0]  black_sat,
  input  logic        scale_done,
  input  logic        scale_saturated,

  output logic [5:0]  event_flags,
  output logic [31:0] underrun_count,
  output logic [31:0] frame_count,
  output logic [31:0] missing_count
);

  localparam int unsigned LineBeats = 512;
  localparam int unsigned OutputStage = 10;

  // Stage 0 input register
  logic s0_valid;
  logic s0_frame_start;
  logic s0_line_start;
  logic s0_ob_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_frame_start <= 1'b0;
      s0_line_start <= 1'b0;
      s0_ob_row <= 1'b0;
    end else begin
      s0_valid <= pix_in_valid;
      s0_frame_start <= pix_in_valid & pix_in_frame_start;
      s0_line_start <= pix_in_valid & pix_in_line_start;
      s0_ob_row <= pix_in_valid & pix_in_ob_row;
    end
  end

  // Line and frame state
  logic        in_line;
  logic        row_ob;
  logic        row_gap;
  logic [9:0]  beats_seen;
  logic        frame_seen;
  logic [11:0] expected_line;
  logic        map_active;
  logic        line_uses_map;

  // Selected block
  logic        sel_held;
  logic        sel_ready;
  logic        sel_mark;
  logic [11:0] sel_index;
  logic [6:0]  sel_start;
  logic [5:0]  sel_groups;
  logic        sel_current;
  logic        sel_carried;
  logic        queue_wait;
  logic        finish_pending;

  // Frame numbers since the fill's last reset. next_frame is the number of
  // the next marked block that a line 0 will use. A frame is fresh when it
  // started after that reset, and open once its line 0 has moved next_frame.
  logic [7:0]  next_frame;
  logic        frame_fresh;
  logic        frame_open;

  // Active set
  logic        active_correct_en;
  logic        active_track_en;

  // Current beat
  logic        line_begin;
  logic        frame_begin;
  logic [9:0]  beat_number;
  logic        beat_in_line;
  logic        ob_now;
  logic        running_now;
  logic        switch_now;
  logic        correct_en_now;
  logic        track_en_now;
  logic        gap_now;
  logic        line_short;
  logic        line_long;

  assign line_begin = s0_line_start | s0_frame_start;
  assign frame_begin = s0_frame_start;
  assign beat_number = line_begin ? 10'd0 : beats_seen;
  assign beat_in_line = (line_begin | in_line) & (beat_number < 10'(LineBeats));
  assign ob_now = line_begin ? s0_ob_row : row_ob;
  assign running_now = frame_seen | frame_begin;
  assign switch_now = frame_begin & pending_ready;
  assign correct_en_now = switch_now ? pending_ctrl[0] : active_correct_en;
  assign track_en_now = switch_now ? pending_ctrl[1] : active_track_en;
  assign pending_take = switch_now;

  assign gap_now = !s0_valid & in_line & !row_gap & (beats_seen < 10'(LineBeats));
  assign line_short = line_begin & in_line & (beats_seen < 10'(LineBeats));
  assign line_long = s0_valid & !line_begin & in_line & (beats_seen == 10'(LineBeats));

  // Line end of a mapped line
  logic finish_now;
  logic finish_release;
  logic held_after_finish;

  assign finish_now = map_active & ((s0_valid & !line_begin & (beats_seen == 10'(LineBeats - 1))) | line_begin);
  assign finish_release = finish_now & line_uses_map;
  assign held_after_finish = sel_held & !finish_release;

  // Block decision at a line start. A marked block serves line 0 of a fresh
  // frame, or of the frame it was selected for before a fill reset. A block
  // that fitted the line and was not ready is stale after it and released.
  logic [11:0] line_number;
  logic        mapped_begin;
  logic        fresh_now;
  logic        marked_fits;
  logic        counted_begin;
  logic        unmarked_at_frame;
  logic        held_at_begin;
  logic        block_fits;
  logic        use_block;
  logic        map_missing;
  logic        begin_release;
  logic        begin_flush;

  assign line_number = frame_begin ? 12'd0 : expected_line;
  assign mapped_begin = line_begin & !s0_ob_row & running_now;
  assign fresh_now = frame_begin | frame_fresh;
  assign marked_fits = (line_number == 12'd0) & (fresh_now | sel_current);
  assign counted_begin = mapped_begin & (line_number == 12'd0) & fresh_now;
  assign unmarked_at_frame = frame_begin & held_after_finish & !sel_mark;
  assign held_at_begin = held_after_finish & !unmarked_at_frame;
  assign block_fits = sel_mark ? marked_fits : (sel_index == line_number);
  assign use_block = mapped_begin & held_at_begin & sel_ready & block_fits;
  assign map_missing = mapped_begin & !use_block;
  assign begin_release = unmarked_at_frame | (map_missing & held_at_begin & (!sel_mark | marked_fits));
  assign begin_flush = unmarked_at_frame | map_missing;

  // A missing map is an event only while the line is corrected, so a camera
  // that runs with correction off before any map is streamed sees no alarm.
  logic missing_event;

  assign missing_event = map_missing & correct_en_now;

  // Queue walk between mapped lines. The fill moves its head one cycle after a
  // take or drop, so the walk pauses for a cycle after each to avoid acting on
  // the old head. Frame numbers compare modulo 256: a head up to 127 frames
  // ahead waits, one up to 128 frames behind is stale.
  logic       window;
  logic       restart_held;
  logic [7:0] frame_delta;
  logic       head_behind;
  logic       head_due;
  logic       head_current;
  logic       head_stale;
  logic       head_fits;
  logic       take_head;
  logic       drop_head;

  assign window = !map_active & !line_begin & !finish_pending & !queue_wait;
  assign restart_held = window & sel_held & !sel_ready;
  assign frame_delta = blk_frame - next_frame;
  assign head_behind = frame_delta[7];
  assign head_due = frame_delta == 8'd0;
  assign head_current = frame_open & (frame_delta == 8'hFF);
  assign head_fits = blk_mark ? head_due : (head_current & (blk_index == expected_line));
  assign head_stale = (blk_mark | !head_current) ? head_behind : (blk_index < expected_line);
  assign take_head = window & !sel_held & blk_valid & head_fits;
  assign drop_head = window & !sel_held & blk_valid & head_stale;

  // Line sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      in_line <= 1'b0;
      row_ob <= 1'b0;
      row_gap <= 1'b0;
      beats_seen <= 10'd0;
    end else if (line_begin) begin
      in_line <= 1'b1;
      row_ob <= s0_ob_row;
      row_gap <= 1'b0;
      beats_seen <= 10'd1;
    end else begin
      if (gap_now) begin
        row_gap <= 1'b1;
      end
      if (s0_valid & in_line & (beats_seen <= 10'(LineBeats))) begin
        beats_seen <= beats_seen + 10'd1;
      end
    end
  end

  // Frame numbering. A fill reset restarts the count. A marked block that
  // waits for line 0 of the frame in progress keeps serving that line, and one
  // that waits for a later frame is carried, since the source resends that
  // frame's block. A block in use is released at its line end as usual.
  logic release_now;
  logic marked_kept;
  logic fresh_next;
  logic open_next;
  logic current_next;
  logic carried_next;
  logic restart_current;

  assign release_now = finish_release | begin_release;
  assign marked_kept = (sel_held & sel_mark & !line_uses_map & !release_now) | (take_head & blk_mark);
  assign fresh_next = frame_fresh | frame_begin;
  assign open_next = counted_begin | (frame_open & !frame_begin);
  assign current_next = sel_current & !frame_begin & !release_now;
  assign carried_next = (sel_carried | (sel_current & frame_begin)) & !release_now & !take_head;
  assign restart_current = marked_kept & (current_next | (fresh_next & !open_next));
  assign carry_waiting = sel_held & sel_carried;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_frame <= 8'd1;
      frame_fresh <= 1'b0;
      frame_open <= 1'b0;
      sel_current <= 1'b0;
      sel_carried <= 1'b0;
    end else if (fill_restart) begin
      next_frame <= 8'd1;
      frame_fresh <= 1'b0;
      frame_open <= 1'b0;
      sel_current <= restart_current;
      sel_carried <= marked_kept & !restart_current;
    end else begin
      if (counted_begin) begin
        next_frame <= next_frame + 8'd1;
      end
      frame_fresh <= fresh_next;
      frame_open <= open_next;
      sel_current <= current_next;
      sel_carried <= carried_next;
    end
  end

  // Frame and mapped line state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_seen <= 1'b0;
      expected_line <= 12'd0;
      map_active <= 1'b0;
      line_uses_map <= 1'b0;
    end else begin
      if (frame_begin) begin
        frame_seen <= 1'b1;
      end
      if (mapped_begin) begin
        expected_line <= line_number + 12'd1;
      end else if (frame_begin) begin
        expected_line <= 12'd0;
      end
      if (line_begin) begin
        map_active <= mapped_begin;
        line_uses_map <= use_block;
      end else if (finish_now) begin
        map_active <= 1'b0;
        line_uses_map <= 1'b0;
      end
    end
  end

  // Selected block state
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_held <= 1'b0;
      sel_ready <= 1'b0;
      sel_mark <= 1'b0;
      sel_index <= 12'd0;
      sel_start <= 7'd0;
      sel_groups <= 6'd0;
      queue_wait <= 1'b0;
      finish_pending <= 1'b0;
    end else begin
      queue_wait <= take_head | drop_head;
      finish_pending <= finish_now;

      if (take_head) begin
        sel_held <= 1'b1;
        sel_ready <= 1'b1;
        sel_mark <= blk_mark;
        sel_index <= blk_index;
        sel_start <= blk_start;
        sel_groups <= blk_groups;
      end else if (restart_held) begin
        sel_ready <= 1'b1;
      end else if (release_now) begin
        sel_held <= 1'b0;
        sel_ready <= 1'b0;
      end else if (map_missing) begin
        sel_ready <= 1'b0;
      end
    end
  end

  // Queue and decoder commands. The line-end flush leaves one cycle after the
  // line end so that it reaches the FIFOs after the last pop of the line.
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_take <= 1'b0;
      blk_drop <= 1'b0;
      blk_release <= 1'b0;
      dec_start <= 1'b0;
      dec_g0 <= 7'd0;
      dec_groups <= 6'd0;
      dec_flush <= 1'b0;
    end else begin
      blk_take <= take_head;
      blk_drop <= drop_head;
      blk_release <= release_now;
      dec_start <= take_head | restart_held;
      dec_flush <= finish_pending | begin_flush;
      if (take_head) begin
        dec_g0 <= blk_start;
        dec_groups <= blk_groups;
      end else if (restart_held) begin
        dec_g0 <= sel_start;
        dec_groups <= sel_groups;
      end
    end
  end

  // Stage 1 beat control
  logic correct_now;

  assign correct_now = s0_valid & running_now & correct_en_now & !ob_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid <= 1'b0;
      ctl_pop <= 1'b0;
      ctl_correct <= 1'b0;
      ctl_beat <= 9'd0;
      ctl_ob_update <= 1'b0;
      trk_restart <= 1'b0;
    end else begin
      ctl_valid <= s0_valid;
      ctl_pop <= s0_valid & beat_in_line & (line_begin ? use_block : line_uses_map);
      ctl_correct <= correct_now;
      if (s0_valid) begin
        ctl_beat <= beat_in_line ? beat_number[8:0] : 9'd511;
      end
      ctl_ob_update <= s0_valid & beat_in_line & ob_now & track_en_now & (line_begin | !row_gap);
      trk_restart <= switch_now & pending_ctrl[2];
    end
  end

  assign ctl_black_read = ctl_correct;

  // Active configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      active_correct_en <= 1'b1;
      active_track_en <= 1'b1;
      cfg_black_base <= 16'd0;
      cfg_black_default <= 16'd0;
      cfg_track_shift <= 4'd4;
      cfg_scale <= 16'h1000;
    end else if (switch_now) begin
      active_correct_en <= pending_ctrl[0];
      active_track_en <= pending_ctrl[1];
      cfg_black_base <= pending_black_base;
      cfg_black_default <= pending_black_default;
      cfg_track_shift <= pending_track_shift;
      cfg_scale <= pending_scale;
    end
  end

  // Output flag delay line, stages 1 to 10
  logic [3:0] flag_stage [1:OutputStage];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= OutputStage; stage++) begin
        flag_stage[stage] <= 4'd0;
      end
    end else begin
      flag_stage[1] <= {s0_valid, s0_frame_start, s0_line_start, s0_ob_row};
      for (int stage = 2; stage <= OutputStage; stage++) begin
        flag_stage[stage] <= flag_stage[stage - 1];
      end
    end
  end

  assign pix_out_valid = flag_stage[OutputStage][3];
  assign pix_out_frame_start = flag_stage[OutputStage][2];
  assign pix_out_line_start = flag_stage[OutputStage][1];
  assign pix_out_ob_row = flag_stage[OutputStage][0];

  // Events
  logic [15:0] underrun_bits;
  logic [4:0]  underrun_total;
  logic [4:0]  underrun_pops;
  logic        line_error;

  assign underrun_bits = {underrun_gain, underrun_dark};
  assign line_error = gap_now | line_short | line_long;

  always_comb begin
    underrun_total = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      underrun_total = underrun_total + {4'd0, underrun_bits[bit_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_pops <= 5'd0;
      event_flags <= 6'd0;
    end else begin
      underrun_pops <= underrun_total;
      event_flags[0] <= |underrun_bits;
      event_flags[1] <= line_error;
      event_flags[2] <= evt_block_dropped;
      event_flags[3] <= missing_event;
      event_flags[4] <= |black_sat;
      event_flags[5] <= scale_done & scale_saturated;
    end
  end

  // Counters
  logic [32:0] underrun_sum;

  assign underrun_sum = {1'b0, underrun_count} + {28'd0, underrun_pops};

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_count <= 32'd0;
      frame_count <= 32'd0;
      missing_count <= 32'd0;
    end else begin
      underrun_count <= underrun_sum[32] ? 32'hFFFF_FFFF : underrun_sum[31:0];
      if (frame_begin) begin
        frame_count <= frame_count + 32'd1;
      end
      if (missing_event) begin
        missing_count <= missing_count + 32'd1;
      end
    end
  end

endmodule
