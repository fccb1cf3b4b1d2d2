// Fixed-pattern noise corrector for one sensor port: map fill and store,
// frame control, eight lane slices, two black trackers, dark scale, and the
// register block with its crossings.

module fpn_corrector #(
  parameter int MAP_FIFO_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         reg_rst_n,

  input  logic         pix_in_valid,
  input  logic [127:0] pix_in_data,
  input  logic         pix_in_frame_start,
  input  logic         pix_in_line_start,
  input  logic         pix_in_ob_row,

  output logic         pix_out_valid,
  output logic [127:0] pix_out_data,
  output logic         pix_out_frame_start,
  output logic         pix_out_line_start,
  output logic         pix_out_ob_row,

  input  logic         map_tvalid,
  output logic         map_tready,
  input  logic [127:0] map_tdata,
  input  logic         map_tlast,
  input  logic         map_tuser,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic core_rst;
  logic fill_fabric_rst;
  logic fill_core_rst;
  logic reg_rst;
  logic cdc_reg_rst;
  logic cdc_core_rst;
  logic fill_rst_n;
  logic cdc_rst_n;

  assign fill_rst_n = core_rst_n & fabric_rst_n;
  assign cdc_rst_n = reg_rst_n & core_rst_n;

  fpn_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  fpn_reset_sync u_rst_fill_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (fill_rst_n),
    .test_mode (test_mode),
    .rst_out   (fill_fabric_rst)
  );

  fpn_reset_sync u_rst_fill_core (
    .clk       (core_clk),
    .rst_n_in  (fill_rst_n),
    .test_mode (test_mode),
    .rst_out   (fill_core_rst)
  );

  fpn_reset_sync u_rst_reg (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out   (reg_rst)
  );

  fpn_reset_sync u_rst_cdc_reg (
    .clk       (reg_clk),
    .rst_n_in  (cdc_rst_n),
    .test_mode (test_mode),
    .rst_out   (cdc_reg_rst)
  );

  fpn_reset_sync u_rst_cdc_core (
    .clk       (core_clk),
    .rst_n_in  (cdc_rst_n),
    .test_mode (test_mode),
    .rst_out   (cdc_core_rst)
  );

  // Map fill and store
  logic [1:0]        slot;
  logic              write_valid;
  logic [1:0]        write_pair;
  logic [7:0]        write_row;
  logic [127:0]      write_data;
  logic              blk_valid;
  logic [6:0]        blk_start;
  logic [5:0]        blk_groups;
  logic [11:0]       blk_index;
  logic              blk_mark;
  logic [7:0]        blk_frame;
  logic              fill_restart;
  logic              carry_waiting;
  logic              blk_take;
  logic              blk_drop;
  logic              blk_release;
  logic              evt_block_dropped;
  logic [7:0]        dark_rd_req;
  logic [7:0][7:0]   dark_rd_row;
  logic [7:0]        gain_rd_req;
  logic [7:0][7:0]   gain_rd_row;
  logic [7:0][63:0]  bank_rdata;
  logic [7:0]        dark_rvalid;
  logic [7:0]        gain_rvalid;

  fpn_map_fill u_fill (
    .fabric_clk        (fabric_clk),
    .fill_fabric_rst   (fill_fabric_rst),
    .map_tvalid        (map_tvalid),
    .map_tready        (map_tready),
    .map_tdata         (map_tdata),
    .map_tlast         (map_tlast),
    .map_tuser         (map_tuser),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .fill_core_rst     (fill_core_rst),
    .slot_parity       (slot[0]),
    .write_valid       (write_valid),
    .write_pair        (write_pair),
    .write_row         (write_row),
    .write_data        (write_data),
    .blk_valid         (blk_valid),
    .blk_start         (blk_start),
    .blk_groups        (blk_groups),
    .blk_index         (blk_index),
    .blk_mark          (blk_mark),
    .blk_frame         (blk_frame),
    .fill_restart      (fill_restart),
    .blk_take          (blk_take),
    .blk_drop          (blk_drop),
    .blk_release       (blk_release),
    .carry_waiting     (carry_waiting),
    .evt_block_dropped (evt_block_dropped)
  );

  fpn_map_store u_store (
    .clk         (core_clk),
    .rst         (core_rst),
    .slot        (slot),
    .write_valid (write_valid),
    .write_pair  (write_pair),
    .write_row   (write_row),
    .write_data  (write_data),
    .dark_rd_req (dark_rd_req),
    .dark_rd_row (dark_rd_row),
    .gain_rd_req (gain_rd_req),
    .gain_rd_row (gain_rd_row),
    .bank_rdata  (bank_rdata),
    .dark_rvalid (dark_rvalid),
    .gain_rvalid (gain_rvalid)
  );

  // Frame control
  logic        dec_start;
  logic [6:0]  dec_g0;
  logic [5:0]  dec_groups;
  logic        dec_flush;
  logic        ctl_valid;
  logic        ctl_pop;
  logic        ctl_correct;
  logic [8:0]  ctl_beat;
  logic        ctl_ob_update;
  logic        ctl_black_read;
  logic        trk_restart;
  logic [15:0] cfg_scale;
  logic [15:0] cfg_black_base;
  logic [15:0] cfg_black_default;
  logic [3:0]  cfg_track_shift;
  logic        pending_ready;
  logic [2:0]  pending_ctrl;
  logic [15:0] pending_black_base;
  logic [15:0] pending_black_default;
  logic [3:0]  pending_track_shift;
  logic [15:0] pending_exposure;
  logic [15:0] pending_temp;
  logic [15:0] pending_tref;
  logic [15:0] pending_tdouble;
  logic [15:0] pending_scale;
  logic        pending_take;
  logic [7:0]  underrun_dark;
  logic [7:0]  underrun_gain;
  logic [1:0]  black_sat;
  logic [1:0]  black_primed;
  logic        scale_start;
  logic        scale_busy;
  logic        scale_done;
  logic [15:0] scale_result;
  logic        scale_saturated;
  logic [5:0]  event_flags;
  logic [31:0] underrun_count;
  logic [31:0] frame_count;
  logic [31:0] missing_count;

  fpn_frame_ctrl u_frame_ctrl (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .pix_in_valid          (pix_in_valid),
    .pix_in_frame_start    (pix_in_frame_start),
    .pix_in_line_start     (pix_in_line_start),
    .pix_in_ob_row         (pix_in_ob_row),
    .pix_out_valid         (pix_out_valid),
    .pix_out_frame_start   (pix_out_frame_start),
    .pix_out_line_start    (pix_out_line_start),
    .pix_out_ob_row        (pix_out_ob_row),
    .blk_valid             (blk_valid),
    .blk_start             (blk_start),
    .blk_groups            (blk_groups),
    .blk_index             (blk_index),
    .blk_mark              (blk_mark),
    .blk_frame             (blk_frame),
    .fill_restart          (fill_restart),
    .blk_take              (blk_take),
    .blk_drop              (blk_drop),
    .blk_release           (blk_release),
    .carry_waiting         (carry_waiting),
    .dec_start             (dec_start),
    .dec_g0                (dec_g0),
    .dec_groups            (dec_groups),
    .dec_flush             (dec_flush),
    .ctl_valid             (ctl_valid),
    .ctl_pop               (ctl_pop),
    .ctl_correct           (ctl_correct),
    .ctl_beat              (ctl_beat),
    .ctl_ob_update         (ctl_ob_update),
    .ctl_black_read        (ctl_black_read),
    .trk_restart           (trk_restart),
    .cfg_scale             (cfg_scale),
    .cfg_black_base        (cfg_black_base),
    .cfg_black_default     (cfg_black_default),
    .cfg_track_shift       (cfg_track_shift),
    .pending_ready         (pending_ready),
    .pending_ctrl          (pending_ctrl),
    .pending_black_base    (pending_black_base),
    .pending_black_default (pending_black_default),
    .pending_track_shift   (pending_track_shift),
    .pending_scale         (pending_scale),
    .pending_take          (pending_take),
    .underrun_dark         (underrun_dark),
    .underrun_gain         (underrun_gain),
    .evt_block_dropped     (evt_block_dropped),
    .black_sat             (black_sat),
    .scale_done            (scale_done),
    .scale_saturated       (scale_saturated),
    .event_flags           (event_flags),
    .underrun_count        (underrun_count),
    .frame_count           (frame_count),
    .missing_count         (missing_count)
  );

  // Lane slices
  logic [7:0][15:0] raw_s3;
  logic [7:0][13:0] black_offset;

  for (genvar lane = 0; lane < 8; lane++) begin : slice
    fpn_lane_slice #(
      .MAP_FIFO_DEPTH (MAP_FIFO_DEPTH)
    ) u_slice (
      .clk               (core_clk),
      .rst               (core_rst),
      .scan_en           (scan_en),
      .pix_in_valid      (pix_in_valid),
      .pix_in_pixel      (pix_in_data[16*lane +: 16]),
      .ctl_valid         (ctl_valid),
      .ctl_pop           (ctl_pop),
      .ctl_correct       (ctl_correct),
      .cfg_scale         (cfg_scale),
      .cfg_black_base    (cfg_black_base),
      .cfg_black_default (cfg_black_default),
      .dec_start         (dec_start),
      .dec_g0            (dec_g0),
      .dec_groups        (dec_groups),
      .dec_flush         (dec_flush),
      .dark_rd_req       (dark_rd_req[lane]),
      .dark_rd_row       (dark_rd_row[lane]),
      .gain_rd_req       (gain_rd_req[lane]),
      .gain_rd_row       (gain_rd_row[lane]),
      .bank_rdata        (bank_rdata[lane]),
      .dark_rvalid       (dark_rvalid[lane]),
      .gain_rvalid       (gain_rvalid[lane]),
      .raw_s3            (raw_s3[lane]),
      .black_offset      (black_offset[lane]),
      .black_primed      (black_primed[lane / 4]),
      .underrun_dark     (underrun_dark[lane]),
      .underrun_gain     (underrun_gain[lane]),
      .pix_out           (pix_out_data[16*lane +: 16])
    );
  end

  // Black trackers, lanes 0 to 3 and 4 to 7
  fpn_black_tracker #(
    .HALF (0)
  ) u_tracker0 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ctl_valid       (ctl_valid),
    .ctl_beat        (ctl_beat),
    .ctl_ob_update   (ctl_ob_update),
    .ctl_black_read  (ctl_black_read),
    .trk_restart     (trk_restart),
    .cfg_black_base  (cfg_black_base),
    .cfg_track_shift (cfg_track_shift),
    .raw_s3          (raw_s3[3:0]),
    .black_offset    (black_offset[3:0]),
    .black_primed    (black_primed[0]),
    .black_sat       (black_sat[0])
  );

  fpn_black_tracker #(
    .HALF (1)
  ) u_tracker1 (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ctl_valid       (ctl_valid),
    .ctl_beat        (ctl_beat),
    .ctl_ob_update   (ctl_ob_update),
    .ctl_black_read  (ctl_black_read),
    .trk_restart     (trk_restart),
    .cfg_black_base  (cfg_black_base),
    .cfg_track_shift (cfg_track_shift),
    .raw_s3          (raw_s3[7:4]),
    .black_offset    (black_offset[7:4]),
    .black_primed    (black_primed[1]),
    .black_sat       (black_sat[1])
  );

  // Dark scale, on the core side of the configuration crossing
  fpn_dark_scale u_scale (
    .clk       (core_clk),
    .rst       (cdc_core_rst),
    .start     (scale_start),
    .exposure  (pending_exposure),
    .temp      (pending_temp),
    .tref      (pending_tref),
    .tdouble   (pending_tdouble),
    .busy      (scale_busy),
    .done      (scale_done),
    .scale     (scale_result),
    .saturated (scale_saturated)
  );

  // Register block and crossings
  logic [2:0]  staged_ctrl;
  logic [15:0] staged_black_base;
  logic [15:0] staged_black_default;
  logic [3:0]  staged_track_shift;
  logic [15:0] staged_exposure;
  logic [15:0] staged_temp;
  logic [15:0] staged_tref;
  logic [15:0] staged_tdouble;
  logic        commit;
  logic        commit_busy;
  logic        core_ready;
  logic        copy_acknowledged;
  logic [5:0]  status_set;
  logic [31:0] status_underrun_count;
  logic [31:0] status_frame_count;
  logic [31:0] status_missing_count;
  logic [15:0] status_active_scale;
  logic        status_primed;

  fpn_regs u_regs (
    .clk                   (reg_clk),
    .rst                   (reg_rst),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .staged_ctrl           (staged_ctrl),
    .staged_black_base     (staged_black_base),
    .staged_black_default  (staged_black_default),
    .staged_track_shift    (staged_track_shift),
    .staged_exposure       (staged_exposure),
    .staged_temp           (staged_temp),
    .staged_tref           (staged_tref),
    .staged_tdouble        (staged_tdouble),
    .commit                (commit),
    .commit_busy           (commit_busy),
    .core_ready            (core_ready),
    .copy_acknowledged     (copy_acknowledged),
    .status_set            (status_set),
    .status_underrun_count (status_underrun_count),
    .status_frame_count    (status_frame_count),
    .status_missing_count  (status_missing_count),
    .status_active_scale   (status_active_scale),
    .status_primed         (status_primed)
  );

  fpn_config_cdc u_config_cdc (
    .reg_clk               (reg_clk),
    .reg_rst               (cdc_reg_rst),
    .commit                (commit),
    .staged_ctrl           (staged_ctrl),
    .staged_black_base     (staged_black_base),
    .staged_black_default  (staged_black_default),
    .staged_track_shift    (staged_track_shift),
    .staged_exposure       (staged_exposure),
    .staged_temp           (staged_temp),
    .staged_tref           (staged_tref),
    .staged_tdouble        (staged_tdouble),
    .commit_busy           (commit_busy),
    .core_ready            (core_ready),
    .copy_acknowledged     (copy_acknowledged),
    .core_clk              (core_clk),
    .core_rst              (cdc_core_rst),
    .scale_start           (scale_start),
    .scale_busy            (scale_busy),
    .scale_done            (scale_done),
    .scale_result          (scale_result),
    .pending_ctrl          (pending_ctrl),
    .pending_black_base    (pending_black_base),
    .pending_black_default (pending_black_default),
    .pending_track_shift   (pending_track_shift),
    .pending_exposure      (pending_exposure),
    .pending_temp          (pending_temp),
    .pending_tref          (pending_tref),
    .pending_tdouble       (pending_tdouble),
    .pending_scale         (pending_scale),
    .pending_ready         (pending_ready),
    .pending_take          (pending_take)
  );

  fpn_status_cdc u_status_cdc (
    .core_clk              (core_clk),
    .core_rst              (cdc_core_rst),
    .event_flags           (event_flags),
    .underrun_count        (underrun_count),
    .frame_count           (frame_count),
    .missing_count         (missing_count),
    .active_scale          (cfg_scale),
    .primed                (&black_primed),
    .reg_clk               (reg_clk),
    .reg_rst               (cdc_reg_rst),
    .status_set            (status_set),
    .status_underrun_count (status_underrun_count),
    .status_frame_count    (status_frame_count),
    .status_missing_count  (status_missing_count),
    .status_active_scale   (status_active_scale),
    .status_primed         (status_primed)
  );

  // Scan chains are stitched in the layout, so the ports are placeholders here.
  assign scan_out = 16'd0;

endmodule
