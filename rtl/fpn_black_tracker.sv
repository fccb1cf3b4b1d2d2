// Per-column black tracker for four lanes, with the offsets above BLACK_BASE held in one 256x128 SRAM.
// Word k is read when the even beat 2k is in stage 2 and held in a register for stage 4, where the lanes
// take their offsets. On optical-black rows the target 16 * (raw - BLACK_BASE) plus dither is formed in
// stage 3, the update runs in stages 4 and 5, and the new word is written back when its odd beat is in
// stage 6, which in a steady row is a cycle without a read. The tracker is primed once a full 512-beat
// optical-black row has been written without a gap.
module fpn_black_tracker #(
  parameter int HALF = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ctl_valid,
  input  logic [8:0]  ctl_beat,
  input  logic        ctl_ob_update,
  input  logic        ctl_black_read,
  input  logic        trk_restart,
  input  logic [15:0] cfg_black_base,
  input  logic [3:0]  cfg_track_shift,
  input  logic [63:0] raw_s3,
  // offsets in quarter DN, lane j in bits [14j +: 14], valid in stage 4
  output logic [55:0] black_offset,
  output logic        black_primed,
  output logic        black_sat
);

  localparam int LANES = 4;

  logic tracker_clk;
  logic gate_enable;
  logic word_clk;
  logic low_clk;
  logic write_clk;

  logic       valid_s2;
  logic [8:0] beat_s2;
  logic       update_s2;
  logic       read_request;

  logic       valid_s3;
  logic       parity_s3;
  logic [7:0] index_s3;
  logic       update_s3;
  logic       pair_s3;
  logic       primed_s3;
  logic       loaded_s3;

  logic         valid_s4;
  logic         parity_s4;
  logic [7:0]   index_s4;
  logic         update_s4;
  logic         pair_s4;
  logic         primed_s4;
  logic [127:0] word_s4;

  logic       valid_s5;
  logic       parity_s5;
  logic [7:0] index_s5;
  logic       update_s5;
  logic       pair_s5;
  logic       primed_s5;

  logic [63:0]      updated;
  logic [LANES-1:0] clamped;
  logic [15:0]      dither_mask;
  logic [3:0]       shift_s5;

  logic         pair_open;
  logic [7:0]   row_words;
  logic         primed;
  logic         low_loaded;
  logic         low_load;
  logic         write_load;
  logic [63:0]  low_word;
  logic [127:0] write_data;
  logic [7:0]   write_index;
  logic         write_valid;
  logic         write_waited;
  logic         do_write;
  logic         do_read;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;

  // clock gate
  assign gate_enable = rst
                     | ctl_valid
                     | valid_s2
                     | valid_s3
                     | valid_s4
                     | valid_s5
                     | write_valid
                     | black_sat;

  fpn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // stage 2 control
  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
      update_s2 <= 1'b0;
      read_request <= 1'b0;
    end else begin
      valid_s2 <= ctl_valid;
      update_s2 <= ctl_valid & ctl_ob_update;
      read_request <= ctl_valid & (ctl_ob_update | ctl_black_read) & ~ctl_beat[0];
    end
    beat_s2 <= ctl_beat;
  end

  // SRAM port
  // A write that meets a read waits one cycle and then goes first. Two reads in a row happen only when a
  // row starts right after an odd-length row, and then the second read is dropped and its beat uses the old word.
  assign do_write = write_valid & (~read_request | write_waited);
  assign do_read = read_request & ~do_write;
  assign sram_ce = do_read | do_write;
  assign sram_we = do_write;
  assign sram_addr = do_write ? write_index : beat_s2[8:1];

  fpn_sram_256x128 u_sram (
    .clk   (tracker_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_data),
    .rdata (sram_rdata)
  );

  // priming and row progress
  always_ff @(posedge tracker_clk) begin
    if (rst || (ctl_valid && trk_restart)) begin
      pair_open <= 1'b0;
      row_words <= '0;
      primed <= 1'b0;
    end else begin
      pair_open <= update_s2 & do_read;
      if (update_s2 && beat_s2[0] && pair_open) begin
        if (beat_s2[8:1] == 8'd0) begin
          row_words <= 8'd1;
        end else if (beat_s2[8:1] == row_words) begin
          row_words <= row_words + 8'd1;
        end
        if (beat_s2[8:1] == 8'd255 && row_words == 8'd255) begin
          primed <= 1'b1;
        end
      end
    end
  end

  // stage 3
  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      valid_s3 <= 1'b0;
      update_s3 <= 1'b0;
      pair_s3 <= 1'b0;
      loaded_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
      update_s3 <= update_s2 & (beat_s2[0] | do_read);
      pair_s3 <= update_s2 & beat_s2[0] & pair_open;
      loaded_s3 <= do_read;
    end
    parity_s3 <= beat_s2[0];
    index_s3 <= beat_s2[8:1];
    primed_s3 <= primed;
  end

  // stage 4, word register beside the SRAM
  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      valid_s4 <= 1'b0;
      update_s4 <= 1'b0;
      pair_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
      update_s4 <= update_s3;
      pair_s4 <= pair_s3;
    end
    parity_s4 <= parity_s3;
    index_s4 <= index_s3;
    primed_s4 <= primed_s3;
  end

  // The wide registers load on their own clock gates, which costs one cell each in place of a
  // hold multiplexer per bit.
  fpn_clock_gate u_word_gate (
    .clk         (tracker_clk),
    .enable      (loaded_s3 | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_s4 <= sram_rdata;
  end

  assign black_primed = primed;

  // Before priming the stored word and the dither are forced to zero and the shift to 0, so the
  // same datapath writes sat(t).
  assign dither_mask = 16'((17'd1 << cfg_track_shift) - 17'd1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [15:0] SEED = 16'hACE1 ^ 16'((4 * HALF + lane) * 16'h1021);

    logic [15:0] lfsr;
    logic [15:0] dither;
    logic [21:0] target_s4;
    logic [15:0] stored;
    logic [15:0] previous;
    logic [15:0] previous_s5;
    logic [21:0] step_s5;
    logic [22:0] sum;

    // dither generator, stepped by every primed update as it leaves stage 3
    always_ff @(posedge tracker_clk) begin
      if (rst || (ctl_valid && trk_restart)) begin
        lfsr <= SEED;
      end else if (update_s3 && primed_s3) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
      end
    end

    // target with dither
    assign dither = primed_s3 ? (lfsr & dither_mask) : 16'd0;

    always_ff @(posedge tracker_clk) begin
      target_s4 <= 22'(signed'({1'b0, raw_s3[16*lane +: 16], 4'b0000}))
                 - 22'(signed'({1'b0, cfg_black_base, 4'b0000}))
                 + 22'(signed'({1'b0, dither}));
    end

    // lane offset and first update step
    assign stored = parity_s4 ? word_s4[64 + 16*lane +: 16] : word_s4[16*lane +: 16];
    assign black_offset[14*lane +: 14] = stored[15:2];
    assign previous = primed_s4 ? stored : 16'd0;

    always_ff @(posedge tracker_clk) begin
      previous_s5 <= previous;
      step_s5 <= target_s4 - 22'(previous);
    end

    // second update step and clamp
    assign sum = 23'(signed'({1'b0, previous_s5})) + 23'(signed'(step_s5) >>> shift_s5);
    assign clamped[lane] = sum[22] | (sum[21:16] != 6'd0);
    assign updated[16*lane +: 16] = sum[22] ? 16'h0000 : (sum[21:16] != 6'd0) ? 16'hFFFF : sum[15:0];
  end

  // stage 5
  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      valid_s5 <= 1'b0;
      update_s5 <= 1'b0;
      pair_s5 <= 1'b0;
    end else begin
      valid_s5 <= valid_s4;
      update_s5 <= update_s4;
      pair_s5 <= pair_s4;
    end
    parity_s5 <= parity_s4;
    index_s5 <= index_s4;
    primed_s5 <= primed_s4;
  end

  assign shift_s5 = primed_s5 ? cfg_track_shift : 4'd0;

  // write-back word
  // The even half waits in its own register, so a word that waits a cycle for its SRAM slot is never
  // overwritten by the next pair.
  assign low_load = update_s5 & ~parity_s5;
  assign write_load = pair_s5 & low_loaded;

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      low_loaded <= 1'b0;
      write_valid <= 1'b0;
      write_waited <= 1'b0;
      black_sat <= 1'b0;
    end else begin
      low_loaded <= low_load;
      write_valid <= (write_valid & ~do_write) | write_load;
      write_waited <= write_valid & ~do_write;
      black_sat <= update_s5 & (|clamped);
    end
  end

  fpn_clock_gate u_low_gate (
    .clk         (tracker_clk),
    .enable      (low_load | rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= updated;
  end

  fpn_clock_gate u_write_gate (
    .clk         (tracker_clk),
    .enable      (write_load | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= {updated, low_word};
    write_index <= index_s5;
  end

endmodule
