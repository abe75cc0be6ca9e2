// Square of a 12-bit signed value over two pipeline stages.
module cre_tap_square (
  input  logic               clk,
  input  logic signed [11:0] value,
  output logic        [22:0] square
);

  // Split into 64 high + low
  logic signed [5:0]  high;
  logic signed [6:0]  low;
  logic        [10:0] high_square;
  logic signed [11:0] middle;
  logic        [11:0] low_square;

  assign high = value[11:6];
  assign low = {1'b0, value[5:0]};

  always_ff @(posedge clk) begin
    high_square <= 11'(high * high);
    middle <= 12'(high * low);
    low_square <= 12'(value[5:0] * value[5:0]);
  end

  // Low square is below 4096, so it fills the bits under the high square.
  always_ff @(posedge clk) begin
    square <= 23'($signed({1'b0, high_square, low_square}) + (24'(middle) <<< 7));
  end

endmodule
