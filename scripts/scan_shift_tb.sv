// Scan shift through every chain of the stitched netlist at the 5 ns shift clock
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam real HALF_PERIOD = 2.5;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic pix_in_valid = 1'b0;
  logic [127:0] pix_in_data = '0;
  logic pix_in_frame_start = 1'b0;
  logic pix_in_line_start = 1'b0;
  logic pix_in_ob_row = 1'b0;
  logic pix_out_valid;
  logic [127:0] pix_out_data;
  logic pix_out_frame_start;
  logic pix_out_line_start;
  logic pix_out_ob_row;
  logic map_tvalid = 1'b0;
  logic map_tready;
  logic [127:0] map_tdata = '0;
  logic map_tlast = 1'b0;
  logic map_tuser = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  fpn_corrector dut (.*);

  // All three clocks run together at the shift rate.
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    fabric_clk = ~fabric_clk;
    reg_clk = ~reg_clk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  // Chain lengths and polarities, as traced from the netlist
  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%0d chains listed, %0d expected", count, CHAINS);
    end
  end

  // Shift
  // scan_in changes and scan_out is sampled at the falling edge. A bit applied at
  // falling edge n leaves the last flop of a chain of length L at falling edge n + L.
  // Before that the chain still holds its unknown start state, so scan_out must be X.
  // scan_in is unknown until the first bit, so no known bit enters ahead of the pattern.
  int longest;
  int errors;
  initial begin
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom, $urandom};
      longest = length[chain] > longest ? length[chain] : longest;
    end
    errors = 0;
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (errors < 20) begin
              $error("chain %0d: scan_out known after %0d of %0d cycles", chain, cycle, length[chain]);
            end
            errors++;
          end
        end else if (cycle < length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            if (errors < 20) begin
              $error("chain %0d: bit %0d of the pattern is %b at scan_out, %b expected", chain,
                     cycle - length[chain], scan_out[chain], pattern[chain][cycle - length[chain]] ^ inverted[chain]);
            end
            errors++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS %0d chains, longest %0d flops, %0d pattern bits each", CHAINS, longest, PATTERN_BITS);
    end else begin
      $error("SCAN SHIFT FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
