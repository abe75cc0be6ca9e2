// Normalized early-late error, sign(PL - PE) * floor(|PL - PE| * 256 / (PL + PE)), zero when both powers are
// zero. The antenna powers are summed as they arrive into the total and the difference, a load takes the
// magnitude of the difference, and four radix-4 steps follow, one a cycle. The error holds its value from
// the fourth step on.
module cre_tap_error (
  input  logic              clk,
  input  logic [23:0]       power,
  input  logic              accumulate,
  input  logic              first,
  input  logic              late,
  input  logic              load,
  input  logic              iterate,
  output logic signed [9:0] error
);

  // Sums
  logic [26:0]        total;
  logic signed [26:0] difference;
  logic               early_zero;
  logic               late_zero;
  logic               power_zero;

  assign power_zero = power == '0;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      total <= (first ? 27'd0 : total) + 27'(power);
      if (late) begin
        difference <= difference + $signed(27'(power));
        late_zero <= late_zero && power_zero;
      end else begin
        difference <= (first ? 27'sd0 : difference) - $signed(27'(power));
        early_zero <= (first || early_zero) && power_zero;
        late_zero <= 1'b1;
      end
    end
  end

  // Division
  logic [25:0] remainder;
  logic [27:0] total_triple;
  logic        negative;
  logic        saturated;

  // Only the sign and the low bits of a difference are needed, because a kept remainder is below the divisor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] less_one;
  logic [28:0] less_two;
  logic [28:0] less_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] shifted;
  logic [1:0]  digit;
  logic [25:0] next_remainder;
  logic [7:0]  error_less_one;
  logic signed [9:0] next_error;

  assign shifted = {remainder, 2'b00};
  assign less_one = {1'b0, shifted} - {2'b00, total};
  assign less_two = {1'b0, shifted} - {1'b0, total, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, total_triple};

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

  // With both powers nonzero the remainder stays below the divisor. Otherwise the error is +-256 or 0 and is
  // reached by scaling +-1 or 0 four times.
  always_ff @(posedge clk) begin
    if (load) begin
      total_triple <= 28'(total) + {total, 1'b0};
      negative <= difference[26];
      saturated <= early_zero || late_zero;
      remainder <= difference[26] ? 26'(-difference) : difference[25:0];
      if (early_zero && late_zero) begin
        error <= 10'sd0;
      end else if (early_zero || late_zero) begin
        error <= difference[26] ? -10'sd1 : 10'sd1;
      end else begin
        error <= 10'sd0;
      end
    end else if (iterate) begin
      remainder <= next_remainder;
      error <= next_error;
    end
  end

endmodule
