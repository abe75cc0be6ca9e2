// Normalized early-late error, sign(late - early) * floor(|late - early| * 256 / (late + early)), zero when
// both powers are zero. A load captures the powers and four radix-4 steps follow, one a cycle, so the error
// holds its value from the fourth step on.
module cre_tap_divider (
  input  logic               clk,
  input  logic               load,
  input  logic               iterate,
  input  logic [25:0]        early_power,
  input  logic [25:0]        late_power,
  output logic signed [9:0]  error
);

  logic [25:0] remainder;
  logic [26:0] divisor;
  logic [27:0] divisor_triple;
  logic        negative;
  logic        saturated;

  // Operands
  logic [26:0] total;
  logic [26:0] late_minus_early;
  logic [25:0] early_minus_late;
  logic        early_zero;
  logic        late_zero;

  assign total = 27'(early_power) + 27'(late_power);
  assign late_minus_early = 27'(late_power) - 27'(early_power);
  assign early_minus_late = early_power - late_power;
  assign early_zero = early_power == '0;
  assign late_zero = late_power == '0;

  // Radix-4 step
  logic [27:0] shifted;
  // Only the sign and the low bits of a difference are needed, because a kept remainder is below the divisor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] less_one;
  logic [28:0] less_two;
  logic [28:0] less_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [25:0] next_remainder;
  logic [7:0]  error_less_one;
  logic signed [9:0] next_error;

  assign shifted = {remainder, 2'b00};
  assign less_one = {1'b0, shifted} - {2'b00, divisor};
  assign less_two = {1'b0, shifted} - {1'b0, divisor, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (saturated) begin
      digit = 2'd0;
      next_remainder = remainder;
    end else if (!less_three[28]) begin
      digit = 2'd3;
      next_remainder = less_three[25:0];
    end else if (!less_two[28]) begin
      digit = 2'd2;
      next_remainder = less_two[25:0];
    end else if (!less_one[28]) begin
      digit = 2'd1;
      next_remainder = less_one[25:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[25:0];
    end
  end

  // A negative error steps as 4 e - digit, which is 4 (e - 1) + (4 - digit) for a nonzero digit, so the
  // decrement does not wait for the digit.
  assign error_less_one = error[7:0] - 8'd1;

  always_comb begin
    if (!negative) begin
      next_error = {error[7:0], digit};
    end else if (digit == 2'd0) begin
      next_error = {error[7:0], 2'b00};
    end else begin
      next_error = {error_less_one, 2'(3'd4 - 3'(digit))};
    end
  end

  // Both powers nonzero keeps the remainder below the divisor. Otherwise the error is +-256 or 0 and is
  // reached by scaling +-1 or 0 four times.
  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= total;
      divisor_triple <= 28'(total) + {total, 1'b0};
      negative <= late_minus_early[26];
      saturated <= early_zero || late_zero;
      remainder <= late_minus_early[26] ? early_minus_late : late_minus_early[25:0];
      if (early_zero && late_zero) begin
        error <= 10'sd0;
      end else if (early_zero || late_zero) begin
        error <= late_minus_early[26] ? -10'sd1 : 10'sd1;
      end else begin
        error <= 10'sd0;
      end
    end else if (iterate) begin
      remainder <= next_remainder;
      error <= next_error;
    end
  end

endmodule
