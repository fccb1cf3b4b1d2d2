// Reset synchronizer: asynchronous assertion, two-flop release, active-high output

module fpn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic sync_stage1;
  logic sync_stage2;

  // These two flops stay off the scan chains, so in test mode the reset
  // port drives the domain directly and the tester controls it.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= 1'b1;
    end else begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= sync_stage1;
    end
  end

  // Test mode bypass. The stage-2 flop is already set while the port is low,
  // so masking it with the released port gives the port itself. Written this
  // way, test_mode at 0 blocks the raw reset in one gate and never reaches the
  // logic beside the synchronizer.
  assign rst_out = sync_stage2 & !(test_mode & rst_n_in);

endmodule
