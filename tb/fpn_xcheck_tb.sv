// Four-state check that no control output is unknown after reset
`timescale 1ns/1ps

module fpn_xcheck_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         pix_out_valid;
  logic [127:0] pix_out_data;
  logic         pix_out_frame_start;
  logic         pix_out_line_start;
  logic         pix_out_ob_row;
  logic         map_tready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  int unsigned cycles_checked = 0;
  int unsigned unknown_cycles = 0;

  always #0.5 core_clk = ~core_clk;
  always #0.625 fabric_clk = ~fabric_clk;
  always #5 reg_clk = ~reg_clk;

  // Inputs idle at known values, as the chip holds them out of reset
  fpn_corrector dut (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .reg_clk             (reg_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .reg_rst_n           (reg_rst_n),
    .pix_in_valid        (1'b0),
    .pix_in_data         (128'd0),
    .pix_in_frame_start  (1'b0),
    .pix_in_line_start   (1'b0),
    .pix_in_ob_row       (1'b0),
    .pix_out_valid       (pix_out_valid),
    .pix_out_data        (pix_out_data),
    .pix_out_frame_start (pix_out_frame_start),
    .pix_out_line_start  (pix_out_line_start),
    .pix_out_ob_row      (pix_out_ob_row),
    .map_tvalid          (1'b0),
    .map_tready          (map_tready),
    .map_tdata           (128'd0),
    .map_tlast           (1'b0),
    .map_tuser           (1'b0),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (16'd0),
    .reg_wdata           (32'd0),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  // Control outputs, sampled on every core edge once the resets have had time to act
  always @(posedge core_clk) begin
    if (cycles_checked > 0 || $time > 100) begin
      cycles_checked++;
      if ($isunknown({pix_out_valid, pix_out_frame_start, pix_out_line_start, pix_out_ob_row, map_tready, reg_ack, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("%t unknown control output: valid %b frame %b line %b ob %b tready %b ack %b", $time,
                   pix_out_valid, pix_out_frame_start, pix_out_line_start, pix_out_ob_row, map_tready, reg_ack);
      end
    end
  end

  // Resets held for 40 ns, longer than every minimum, then released apart
  initial begin
    #40 core_rst_n = 1'b1;
    #3 fabric_rst_n = 1'b1;
    #7 reg_rst_n = 1'b1;
    #1000;
    if (cycles_checked == 0 || unknown_cycles != 0) begin
      $error("XCHECK FAIL: %0d of %0d core cycles had an unknown control output", unknown_cycles, cycles_checked);
    end else begin
      $display("XCHECK PASS: %0d core cycles with every control output known", cycles_checked);
    end
    $finish;
  end

endmodule
