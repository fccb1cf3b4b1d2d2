// Status crossing from the core clock to the register clock.
// The core gathers event flags since the last snapshot, and whenever the
// previous snapshot has been acknowledged it captures the flags, counters,
// active scale and primed state and toggles the request. The register side
// copies the snapshot once the toggle has passed its synchronizer and answers
// with its own toggle.

module fpn_status_cdc (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [5:0]  event_flags,
  input  logic [31:0] underrun_count,
  input  logic [31:0] frame_count,
  input  logic [31:0] missing_count,
  input  logic [15:0] active_scale,
  input  logic        primed,

  input  logic        reg_clk,
  input  logic        reg_rst,
  output logic [5:0]  status_set,
  output logic [31:0] status_underrun_count,
  output logic [31:0] status_frame_count,
  output logic [31:0] status_missing_count,
  output logic [15:0] status_active_scale,
  output logic        status_primed
);

  // Core side
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_synced;
  logic [5:0]  gathered_flags;
  logic [5:0]  snapshot_flags;
  logic [31:0] snapshot_underrun_count;
  logic [31:0] snapshot_frame_count;
  logic [31:0] snapshot_missing_count;
  logic [15:0] snapshot_active_scale;
  logic        snapshot_primed;
  logic        capture;

  fpn_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (core_clk),
    .rst (core_rst),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

  assign capture = request_toggle == acknowledge_synced;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_toggle <= 1'b0;
      gathered_flags <= 6'd0;
    end else if (capture) begin
      request_toggle <= !request_toggle;
      gathered_flags <= 6'd0;
    end else begin
      gathered_flags <= gathered_flags | event_flags;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snapshot_flags <= 6'd0;
      snapshot_underrun_count <= 32'd0;
      snapshot_frame_count <= 32'd0;
      snapshot_missing_count <= 32'd0;
      snapshot_active_scale <= 16'h1000;
      snapshot_primed <= 1'b0;
    end else if (capture) begin
      snapshot_flags <= gathered_flags | event_flags;
      snapshot_underrun_count <= underrun_count;
      snapshot_frame_count <= frame_count;
      snapshot_missing_count <= missing_count;
      snapshot_active_scale <= active_scale;
      snapshot_primed <= primed;
    end
  end

  // Register side
  logic request_synced;

  fpn_sync #(.WIDTH(1)) u_sync_request (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (request_toggle),
    .q   (request_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      acknowledge_toggle <= 1'b0;
      status_set <= 6'd0;
      status_underrun_count <= 32'd0;
      status_frame_count <= 32'd0;
      status_missing_count <= 32'd0;
      status_active_scale <= 16'h1000;
      status_primed <= 1'b0;
    end else if (request_synced != acknowledge_toggle) begin
      acknowledge_toggle <= request_synced;
      status_set <= snapshot_flags;
      status_underrun_count <= snapshot_underrun_count;
      status_frame_count <= snapshot_frame_count;
      status_missing_count <= snapshot_missing_count;
      status_active_scale <= snapshot_active_scale;
      status_primed <= snapshot_primed;
    end else begin
      status_set <= 6'd0;
    end
  end

endmodule
