// One lane slice: the input register of its pixel on the free clock, then the correction lane and the
// dark and gain decoders with their FIFOs on one gated clock.
// The gate opens once a beat is in the input register and stays open while it is anywhere in the
// pipeline, while the decoders are started, flushed or busy, and during reset. A decoder counts itself
// busy while any of its reads is still in flight.
module fpn_lane_slice #(
  parameter int MAP_FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pix_in_valid,
  input  logic [15:0] pix_in_pixel,
  input  logic        ctl_valid,
  input  logic        ctl_pop,
  input  logic        ctl_correct,
  input  logic [15:0] cfg_scale,
  input  logic [15:0] cfg_black_base,
  input  logic [15:0] cfg_black_default,
  input  logic        dec_start,
  input  logic [6:0]  dec_g0,
  input  logic [5:0]  dec_groups,
  input  logic        dec_flush,
  output logic        dark_rd_req,
  output logic [7:0]  dark_rd_row,
  output logic        gain_rd_req,
  output logic [7:0]  gain_rd_row,
  input  logic [63:0] bank_rdata,
  input  logic        dark_rvalid,
  input  logic        gain_rvalid,
  output logic [15:0] raw_s3,
  input  logic [13:0] black_offset,
  input  logic        black_primed,
  output logic        underrun_dark,
  output logic        underrun_gain,
  output logic [15:0] pix_out
);

  logic slice_clk;
  logic gate_enable;

  logic [15:0] raw_s0;
  logic        valid_s0;
  logic        lane_busy;

  logic        fifo_flush;
  logic        dark_busy;
  logic        dark_val_valid;
  logic [11:0] dark_val_data;
  logic        dark_val_ready;
  logic [11:0] dark_value;
  logic        dark_hit;
  logic        dark_underrun;
  logic        gain_busy;
  logic        gain_val_valid;
  logic [11:0] gain_val_data;
  logic        gain_val_ready;
  logic [11:0] gain_value;
  logic        gain_hit;
  logic        gain_underrun;

  // clock gate
  // The gate's clock pin sits early at the head of its branch, so the enable takes only registered
  // terms. The input register is therefore on the free clock and loads every cycle.
  assign gate_enable = rst
                     | valid_s0
                     | ctl_valid
                     | lane_busy
                     | dec_start
                     | dec_flush
                     | dark_busy
                     | gain_busy;

  fpn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // stage 0 input register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s0 <= 1'b0;
    end else begin
      valid_s0 <= pix_in_valid;
    end
    raw_s0 <= pix_in_pixel;
  end

  // map decoders and FIFOs
  assign fifo_flush = dec_start | dec_flush;

  fpn_map_decoder #(
    .MAP (0)
  ) u_dark_decoder (
    .clk        (slice_clk),
    .rst        (rst),
    .dec_start  (dec_start),
    .dec_g0     (dec_g0),
    .dec_groups (dec_groups),
    .dec_flush  (dec_flush),
    .rd_req     (dark_rd_req),
    .rd_row     (dark_rd_row),
    .rd_data    (bank_rdata),
    .rd_valid   (dark_rvalid),
    .val_valid  (dark_val_valid),
    .val_data   (dark_val_data),
    .val_ready  (dark_val_ready),
    .busy       (dark_busy)
  );

  fpn_map_fifo #(
    .DEPTH (MAP_FIFO_DEPTH)
  ) u_dark_fifo (
    .clk      (slice_clk),
    .rst      (rst),
    .flush    (fifo_flush),
    .wr_valid (dark_val_valid),
    .wr_data  (dark_val_data),
    .wr_ready (dark_val_ready),
    .pop      (ctl_pop),
    .value    (dark_value),
    .hit      (dark_hit),
    .underrun (dark_underrun)
  );

  fpn_map_decoder #(
    .MAP (1)
  ) u_gain_decoder (
    .clk        (slice_clk),
    .rst        (rst),
    .dec_start  (dec_start),
    .dec_g0     (dec_g0),
    .dec_groups (dec_groups),
    .dec_flush  (dec_flush),
    .rd_req     (gain_rd_req),
    .rd_row     (gain_rd_row),
    .rd_data    (bank_rdata),
    .rd_valid   (gain_rvalid),
    .val_valid  (gain_val_valid),
    .val_data   (gain_val_data),
    .val_ready  (gain_val_ready),
    .busy       (gain_busy)
  );

  fpn_map_fifo #(
    .DEPTH (MAP_FIFO_DEPTH)
  ) u_gain_fifo (
    .clk      (slice_clk),
    .rst      (rst),
    .flush    (fifo_flush),
    .wr_valid (gain_val_valid),
    .wr_data  (gain_val_data),
    .wr_ready (gain_val_ready),
    .pop      (ctl_pop),
    .value    (gain_value),
    .hit      (gain_hit),
    .underrun (gain_underrun)
  );

  // underrun events, registered toward frame control
  always_ff @(posedge slice_clk) begin
    if (rst) begin
      underrun_dark <= 1'b0;
      underrun_gain <= 1'b0;
    end else begin
      underrun_dark <= dark_underrun;
      underrun_gain <= gain_underrun;
    end
  end

  // correction lane
  fpn_lane u_lane (
    .clk               (slice_clk),
    .rst               (rst),
    .raw_s0            (raw_s0),
    .ctl_valid         (ctl_valid),
    .ctl_pop           (ctl_pop),
    .ctl_correct       (ctl_correct),
    .dark_hit          (dark_hit),
    .dark_value        (dark_value),
    .gain_hit          (gain_hit),
    .gain_value        (gain_value),
    .cfg_scale         (cfg_scale),
    .cfg_black_base    (cfg_black_base),
    .cfg_black_default (cfg_black_default),
    .black_offset      (black_offset),
    .black_primed      (black_primed),
    .raw_s3            (raw_s3),
    .busy              (lane_busy),
    .pix_out           (pix_out)
  );

endmodule
