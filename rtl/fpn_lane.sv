// Correction arithmetic of one lane, from the stage-1 map values to the stage-10 output register.
// A beat that is not corrected runs through the same stages with dark 0, gain 1.0 and black 0, which
// returns the raw pixel exactly, so there is no separate bypass path. The black offset from the tracker
// is registered here in stage 5. Dark x scale is split into two partial products added one stage later,
// and difference x gain into four, added in pairs in stage 8 and in full in stage 9.
module fpn_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] raw_s0,
  input  logic        ctl_valid,
  input  logic        ctl_pop,
  input  logic        ctl_correct,
  input  logic        dark_hit,
  input  logic [11:0] dark_value,
  input  logic        gain_hit,
  input  logic [11:0] gain_value,
  input  logic [15:0] cfg_scale,
  input  logic [15:0] cfg_black_base,
  input  logic [15:0] cfg_black_default,
  input  logic [13:0] black_offset,
  input  logic        black_primed,
  output logic [15:0] raw_s3,
  output logic        busy,
  output logic [15:0] pix_out
);

  logic [10:2] valid;
  logic [5:2]  correct;

  logic [15:0] raw_s1;
  logic [15:0] raw_s2;
  logic [15:0] raw_s4;
  logic [15:0] raw_s5;

  logic signed [11:0] dark_s2;
  logic signed [11:0] dark_s3;
  logic [11:0]        gain_s2;
  logic [11:0]        gain_s3;
  logic [11:0]        gain_s4;
  logic [11:0]        gain_s5;
  logic [11:0]        gain_s6;

  logic signed [19:0] dark_low_s4;
  logic signed [19:0] dark_high_s4;
  logic signed [27:0] dark_sum;
  logic signed [17:0] dark_term_s5;

  logic [13:0] black_s5;
  logic        primed_s5;
  logic [15:0] black_level;
  logic [13:0] black_fine;
  logic signed [19:0] difference;
  logic signed [19:0] difference_s6;

  logic [12:0]        gain;
  logic signed [24:0] part0_s7;
  logic signed [23:0] part1_s7;
  logic signed [23:0] part2_s7;
  logic signed [23:0] part3_s7;
  logic signed [26:0] product_low_s8;
  logic signed [25:0] product_high_s8;
  logic signed [32:0] product_sum;
  logic signed [18:0] rounded_s9;
  logic [15:0]        clamped;

  // stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      correct <= '0;
    end else begin
      valid <= {valid[9:2], ctl_valid};
      correct <= {correct[4:2], ctl_correct};
    end
  end

  // raw pixel delay
  always_ff @(posedge clk) begin
    raw_s1 <= raw_s0;
    raw_s2 <= raw_s1;
    raw_s3 <= raw_s2;
    raw_s4 <= raw_s3;
    raw_s5 <= raw_s4;
  end

  // map values, zero unless corrected and present
  always_ff @(posedge clk) begin
    if (ctl_correct && ctl_pop && dark_hit) begin
      dark_s2 <= dark_value;
    end else begin
      dark_s2 <= '0;
    end
    if (ctl_correct && ctl_pop && gain_hit) begin
      gain_s2 <= gain_value;
    end else begin
      gain_s2 <= '0;
    end
    dark_s3 <= dark_s2;
    gain_s3 <= gain_s2;
    gain_s4 <= gain_s3;
    gain_s5 <= gain_s4;
    gain_s6 <= gain_s5;
  end

  // dark times scale
  always_ff @(posedge clk) begin
    dark_low_s4 <= dark_s3 * signed'({1'b0, cfg_scale[7:0]});
    dark_high_s4 <= dark_s3 * signed'({1'b0, cfg_scale[15:8]});
  end

  assign dark_sum = (28'(dark_high_s4) <<< 8) + 28'(dark_low_s4) + 28'sd512;

  always_ff @(posedge clk) begin
    dark_term_s5 <= 18'(dark_sum >>> 10);
  end

  // black from the tracker
  always_ff @(posedge clk) begin
    black_s5 <= black_offset;
    primed_s5 <= black_primed;
  end

  // difference in quarter DN
  always_comb begin
    black_level = '0;
    black_fine = '0;
    if (correct[5]) begin
      if (primed_s5) begin
        black_level = cfg_black_base;
        black_fine = black_s5;
      end else begin
        black_level = cfg_black_default;
      end
    end
  end

  assign difference = signed'({2'b00, raw_s5, 2'b00})
                    - signed'({2'b00, black_level, 2'b00})
                    - signed'({6'b000000, black_fine})
                    - 20'(dark_term_s5);

  always_ff @(posedge clk) begin
    difference_s6 <= difference;
  end

  // difference times gain, four partial products
  assign gain = {~gain_s6[11], gain_s6};

  always_ff @(posedge clk) begin
    part0_s7 <= difference_s6 * signed'({1'b0, gain[3:0]});
    part1_s7 <= difference_s6 * signed'({1'b0, gain[6:4]});
    part2_s7 <= difference_s6 * signed'({1'b0, gain[9:7]});
    part3_s7 <= difference_s6 * signed'({1'b0, gain[12:10]});
  end

  // low and high halves
  always_ff @(posedge clk) begin
    product_low_s8 <= (27'(part1_s7) <<< 4) + 27'(part0_s7);
    product_high_s8 <= (26'(part3_s7) <<< 3) + 26'(part2_s7);
  end

  // full product, rounded
  assign product_sum = (33'(product_high_s8) <<< 7) + 33'(product_low_s8) + 33'sd8192;

  always_ff @(posedge clk) begin
    rounded_s9 <= 19'(product_sum >>> 14);
  end

  // clamp and output register
  always_comb begin
    if (rounded_s9[18]) begin
      clamped = '0;
    end else if (rounded_s9[17:16] != 2'b00) begin
      clamped = '1;
    end else begin
      clamped = rounded_s9[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !valid[9]) begin
      pix_out <= '0;
    end else begin
      pix_out <= clamped;
    end
  end

  assign busy = |valid;

endmodule
