// Register block on the register clock, with request and acknowledge.
// A request is registered and acknowledged in the following cycle. Writes to
// the staging registers and to COMMIT are held without an acknowledge while a
// commit is still crossing or while the core side of the crossing is in reset,
// so the staged set never changes under the crossing. Reads never wait.
// TRACK_RESTART acts once (revision 03): it clears in the staged set in the
// cycle in which the core's acknowledge of a copy arrives, unless a CTRL write
// completes in that cycle, whose value stands.

module fpn_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [2:0]  staged_ctrl,
  output logic [15:0] staged_black_base,
  output logic [15:0] staged_black_default,
  output logic [3:0]  staged_track_shift,
  output logic [15:0] staged_exposure,
  output logic [15:0] staged_temp,
  output logic [15:0] staged_tref,
  output logic [15:0] staged_tdouble,
  output logic        commit,
  input  logic        commit_busy,
  input  logic        core_ready,
  input  logic        copy_acknowledged,

  input  logic [5:0]  status_set,
  input  logic [31:0] status_underrun_count,
  input  logic [31:0] status_frame_count,
  input  logic [31:0] status_missing_count,
  input  logic [15:0] status_active_scale,
  input  logic        status_primed
);

  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrCtrl = 16'h0004;
  localparam logic [15:0] AddrBlackBase = 16'h0008;
  localparam logic [15:0] AddrBlackDefault = 16'h000C;
  localparam logic [15:0] AddrTrackShift = 16'h0010;
  localparam logic [15:0] AddrExposure = 16'h0014;
  localparam logic [15:0] AddrTemp = 16'h0018;
  localparam logic [15:0] AddrTref = 16'h001C;
  localparam logic [15:0] AddrTdouble = 16'h0020;
  localparam logic [15:0] AddrCommit = 16'h0030;
  localparam logic [15:0] AddrStatus = 16'h0040;
  localparam logic [15:0] AddrUnderrunCount = 16'h0044;
  localparam logic [15:0] AddrFrameCount = 16'h0048;
  localparam logic [15:0] AddrActiveScale = 16'h004C;
  localparam logic [15:0] AddrMissingCount = 16'h0050;
  localparam logic [31:0] IdValue = 32'h4650_4E03;

  // Address decode
  logic ack_register;
  logic staging_address;
  logic held_address;
  logic may_complete;
  logic complete;
  logic write_complete;

  assign staging_address = (reg_addr >= AddrCtrl) & (reg_addr <= AddrTdouble) & (reg_addr[1:0] == 2'b00);
  assign held_address = reg_write & (staging_address | (reg_addr == AddrCommit));
  assign may_complete = !held_address | (!commit_busy & core_ready);
  assign complete = reg_req & !ack_register & may_complete;
  assign write_complete = complete & reg_write;

  // Acknowledge and read data
  logic [31:0] read_value;
  logic [5:0]  status_sticky;
  logic [5:0]  status_clear;

  always_comb begin
    case (reg_addr)
      AddrId: read_value = IdValue;
      AddrCtrl: read_value = {29'd0, staged_ctrl};
      AddrBlackBase: read_value = {16'd0, staged_black_base};
      AddrBlackDefault: read_value = {16'd0, staged_black_default};
      AddrTrackShift: read_value = {28'd0, staged_track_shift};
      AddrExposure: read_value = {16'd0, staged_exposure};
      AddrTemp: read_value = {16'd0, staged_temp};
      AddrTref: read_value = {16'd0, staged_tref};
      AddrTdouble: read_value = {16'd0, staged_tdouble};
      AddrCommit: read_value = {31'd0, commit_busy};
      AddrStatus: read_value = {25'd0, status_primed, status_sticky};
      AddrUnderrunCount: read_value = status_underrun_count;
      AddrFrameCount: read_value = status_frame_count;
      AddrActiveScale: read_value = {16'd0, status_active_scale};
      AddrMissingCount: read_value = status_missing_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_register <= 1'b0;
      reg_rdata <= 32'd0;
      commit <= 1'b0;
    end else begin
      ack_register <= complete;
      reg_rdata <= (complete & !reg_write) ? read_value : 32'd0;
      commit <= write_complete & (reg_addr == AddrCommit) & reg_wdata[0];
    end
  end

  // The acknowledge comes straight from its flop, so a register reset clears
  // it at a reg_clk edge and never between edges, where the master samples.
  assign reg_ack = ack_register;

  // Sticky status
  assign status_clear = (write_complete & (reg_addr == AddrStatus)) ? reg_wdata[5:0] : 6'd0;

  // A snapshot that sets a bit in the cycle of its clear wins, so no event is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_sticky <= 6'd0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // Staging registers on a clock that runs only during requests, and in the
  // cycle in which TRACK_RESTART clears
  logic staging_clk;
  logic restart_clear;

  assign restart_clear = copy_acknowledged & !(write_complete & (reg_addr == AddrCtrl));

  fpn_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reg_req | rst | copy_acknowledged),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staged_ctrl <= 3'b011;
      staged_black_base <= 16'd0;
      staged_black_default <= 16'd0;
      staged_track_shift <= 4'd4;
      staged_exposure <= 16'h1000;
      staged_temp <= 16'd0;
      staged_tref <= 16'd0;
      staged_tdouble <= 16'd112;
    end else begin
      if (write_complete) begin
        case (reg_addr)
          AddrCtrl: staged_ctrl <= reg_wdata[2:0];
          AddrBlackBase: staged_black_base <= reg_wdata[15:0];
          AddrBlackDefault: staged_black_default <= reg_wdata[15:0];
          AddrTrackShift: staged_track_shift <= reg_wdata[3:0];
          AddrExposure: staged_exposure <= reg_wdata[15:0];
          AddrTemp: staged_temp <= reg_wdata[15:0];
          AddrTref: staged_tref <= reg_wdata[15:0];
          AddrTdouble: staged_tdouble <= reg_wdata[15:0];
          default: ;
        endcase
      end
      if (restart_clear) begin
        staged_ctrl[2] <= 1'b0;
      end
    end
  end

endmodule
