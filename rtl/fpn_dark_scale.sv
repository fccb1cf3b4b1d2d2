// The dark scale unit computes exposure times 2^((temp - tref) / tdouble) in Q4.12, once per configuration.
// We divide (temp - tref) * 256 by tdouble one quotient bit a cycle, interpolate 2^(f/256) in a 17-entry
// table, multiply by the exposure one bit a cycle, then shift by the integer part one bit a cycle.
// The inputs must stay stable from start to done, and a new start restarts the unit. It takes at most 73 cycles.
module fpn_dark_scale (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] exposure,
  input  logic [15:0] temp,
  input  logic [15:0] tref,
  input  logic [15:0] tdouble,
  output logic        busy,
  output logic        done,
  output logic [15:0] scale,
  output logic        saturated
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    SIGN,
    LOOKUP,
    INTERPOLATE,
    MULTIPLY,
    SHIFT
  } state_t;

  state_t state;

  logic [4:0]  count;
  logic [28:0] work;
  logic [16:0] remainder;
  logic        negative;
  logic signed [5:0] exponent;
  logic        overflow;

  logic signed [16:0] difference;
  logic [15:0] magnitude;
  logic [15:0] divisor;
  logic [16:0] trial;
  logic [24:0] quotient;
  logic signed [17:0] shift_full;
  logic [3:0]  segment;
  logic [12:0] table_low;
  logic [13:0] table_high;
  logic [12:0] segment_base;
  logic [12:0] segment_step;
  logic [12:0] fraction_power;
  logic [15:0] addend;
  logic [28:0] product_next;

  // operands
  assign difference = 17'(signed'(temp)) - 17'(signed'(tref));
  assign magnitude = difference[16] ? 16'(-difference) : difference[15:0];
  assign divisor = (tdouble == 16'd0) ? 16'd1 : tdouble;

  // restoring division step
  assign trial = {remainder[15:0], work[23]};

  // signed floor quotient, integer part less 12 clamped to the shift range
  assign quotient = negative ? 25'(-(work[23:0] + 24'(remainder != 17'd0))) : {1'b0, work[23:0]};
  assign shift_full = 18'(signed'(quotient[24:8])) - 18'sd12;

  // 2^(f/256) by linear interpolation, table step registered in LOOKUP
  assign segment = work[7:4];
  assign table_low = power_table(segment);
  assign table_high = power_table_next(segment);
  assign fraction_power = segment_base + segment_step;

  // exposure times power, most significant multiplier bit first
  // The addend for each step is selected one cycle ahead from the next multiplier bit, so the step
  // itself is only the shift and the add.
  assign product_next = {work[27:0], 1'b0} + 29'(addend);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      scale <= '0;
      saturated <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= DIVIDE;
      end else begin
        case (state)
          DIVIDE: begin
            if (count == 5'd23) begin
              state <= SIGN;
            end
          end
          SIGN: begin
            state <= LOOKUP;
          end
          LOOKUP: begin
            state <= INTERPOLATE;
          end
          INTERPOLATE: begin
            state <= MULTIPLY;
          end
          MULTIPLY: begin
            if (count == 5'd12) begin
              state <= SHIFT;
            end
          end
          SHIFT: begin
            if (exponent == 6'sd0) begin
              state <= IDLE;
              done <= 1'b1;
              saturated <= overflow | (work[28:16] != 13'd0);
              scale <= (overflow | (work[28:16] != 13'd0)) ? 16'hFFFF : work[15:0];
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      count <= '0;
      work <= {5'd0, magnitude, 8'd0};
      remainder <= '0;
      negative <= difference[16];
    end else begin
      case (state)
        DIVIDE: begin
          count <= count + 5'd1;
          if (trial >= {1'b0, divisor}) begin
            remainder <= trial - {1'b0, divisor};
            work <= {work[27:0], 1'b1};
          end else begin
            remainder <= trial;
            work <= {work[27:0], 1'b0};
          end
        end
        SIGN: begin
          work <= {4'd0, quotient};
          if (shift_full > 18'sd4) begin
            exponent <= 6'sd4;
          end else if (shift_full < -18'sd30) begin
            exponent <= -6'sd30;
          end else begin
            exponent <= 6'(shift_full);
          end
        end
        LOOKUP: begin
          segment_base <= table_low;
          segment_step <= 13'(((table_high - 14'(table_low)) * work[3:0]) >> 4);
        end
        INTERPOLATE: begin
          count <= '0;
          remainder <= {4'd0, fraction_power};
          // The power lies in 4096 to 8191 (1.0 to 2.0), so its top bit, the first step's
          // multiplier bit, is always set.
          addend <= exposure;
          work <= '0;
          overflow <= 1'b0;
        end
        MULTIPLY: begin
          count <= count + 5'd1;
          remainder <= {remainder[15:0], 1'b0};
          addend <= remainder[11] ? exposure : 16'd0;
          work <= product_next;
        end
        SHIFT: begin
          if (exponent > 6'sd0) begin
            exponent <= exponent - 6'sd1;
            overflow <= overflow | (work[28:15] != 14'd0);
            work <= {work[27:0], 1'b0};
          end else if (exponent < 6'sd0) begin
            exponent <= exponent + 6'sd1;
            work <= {1'b0, work[28:1]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  function automatic logic [12:0] power_table(input logic [3:0] index);
    case (index)
      4'd0:    return 13'd4096;
      4'd1:    return 13'd4277;
      4'd2:    return 13'd4467;
      4'd3:    return 13'd4664;
      4'd4:    return 13'd4871;
      4'd5:    return 13'd5087;
      4'd6:    return 13'd5312;
      4'd7:    return 13'd5547;
      4'd8:    return 13'd5793;
      4'd9:    return 13'd6049;
      4'd10:   return 13'd6317;
      4'd11:   return 13'd6597;
      4'd12:   return 13'd6889;
      4'd13:   return 13'd7194;
      4'd14:   return 13'd7512;
      default: return 13'd7845;
    endcase
  endfunction

  function automatic logic [13:0] power_table_next(input logic [3:0] index);
    if (index == 4'd15) begin
      return 14'd8192;
    end
    return 14'(power_table(index + 4'd1));
  endfunction

endmodule
