// Configuration crossing from the register clock to the core clock.
// A commit toggles the request, and the core copies the staged set into its
// pending set in one cycle, starts the dark scale and toggles the acknowledge
// back. The register block keeps the staged set still until the acknowledge
// has returned, so the set crosses as plain data beside the toggle.

module fpn_config_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        commit,
  input  logic [2:0]  staged_ctrl,
  input  logic [15:0] staged_black_base,
  input  logic [15:0] staged_black_default,
  input  logic [3:0]  staged_track_shift,
  input  logic [15:0] staged_exposure,
  input  logic [15:0] staged_temp,
  input  logic [15:0] staged_tref,
  input  logic [15:0] staged_tdouble,
  output logic        commit_busy,
  output logic        core_ready,
  output logic        copy_acknowledged,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        scale_start,
  input  logic        scale_busy,
  input  logic        scale_done,
  input  logic [15:0] scale_result,
  output logic [2:0]  pending_ctrl,
  output logic [15:0] pending_black_base,
  output logic [15:0] pending_black_default,
  output logic [3:0]  pending_track_shift,
  output logic [15:0] pending_exposure,
  output logic [15:0] pending_temp,
  output logic [15:0] pending_tref,
  output logic [15:0] pending_tdouble,
  output logic [15:0] pending_scale,
  output logic        pending_ready,
  input  logic        pending_take
);

  // Register side
  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_synced;
  logic core_alive;
  logic core_alive_synced;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_toggle <= 1'b0;
    end else if (commit) begin
      request_toggle <= !request_toggle;
    end
  end

  fpn_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

  fpn_sync #(.WIDTH(1)) u_sync_core_alive (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_alive),
    .q   (core_alive_synced)
  );

  assign commit_busy = request_toggle != acknowledge_synced;

  // COMMIT stops reading busy only when the core's acknowledge of a copy
  // arrives, since a core or register reset clears the toggles on both sides
  // and busy_seen at once. A reset that is asserted in the cycle in which busy
  // falls masks the change, so a copy lost to a core reset clears nothing.
  logic busy_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= commit_busy;
    end
  end

  assign copy_acknowledged = busy_seen & !commit_busy & !reg_rst;

  assign core_ready = core_alive_synced & !reg_rst;

  // Core side
  logic request_synced;
  logic scale_running;
  logic accept;

  fpn_sync #(.WIDTH(1)) u_sync_request (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request_toggle),
    .q   (request_synced)
  );

  // A new set waits while the scale unit still works on the previous one, so
  // the scale inputs stay still for its whole computation.
  assign accept = (request_synced != acknowledge_toggle) & !scale_running & !scale_busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_alive <= 1'b0;
      acknowledge_toggle <= 1'b0;
      scale_running <= 1'b0;
      scale_start <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      scale_start <= accept;
      if (accept) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
      if (accept) begin
        scale_running <= 1'b1;
      end else if (scale_done) begin
        scale_running <= 1'b0;
      end
    end
  end

  // Pending set
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending_ctrl <= 3'b011;
      pending_black_base <= 16'd0;
      pending_black_default <= 16'd0;
      pending_track_shift <= 4'd4;
      pending_exposure <= 16'h1000;
      pending_temp <= 16'd0;
      pending_tref <= 16'd0;
      pending_tdouble <= 16'd112;
    end else if (accept) begin
      pending_ctrl <= staged_ctrl;
      pending_black_base <= staged_black_base;
      pending_black_default <= staged_black_default;
      pending_track_shift <= staged_track_shift;
      pending_exposure <= staged_exposure;
      pending_temp <= staged_temp;
      pending_tref <= staged_tref;
      pending_tdouble <= staged_tdouble;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending_scale <= 16'h1000;
      pending_ready <= 1'b0;
    end else if (accept) begin
      pending_ready <= 1'b0;
    end else if (scale_running & scale_done) begin
      pending_scale <= scale_result;
      pending_ready <= 1'b1;
    end else if (pending_take) begin
      pending_ready <= 1'b0;
    end
  end

endmodule
