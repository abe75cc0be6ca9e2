// Power I^2 + Q^2 of a 12-bit signed complex value over two pipeline stages.
module cre_tap_power (
  input  logic               clk,
  input  logic signed [11:0] in_phase,
  input  logic signed [11:0] quadrature,
  output logic        [23:0] power
);

  // Each part is 64 high + low, so its square is 4096 high^2 + 128 high low + low^2. Bit 1 of a square is
  // always zero and is not stored.
  logic [1:0][11:0] parts;
  logic [1:0][9:0]  high_square;
  logic [1:0][10:0] low_square;
  logic [1:0][11:0] middle;

  assign parts = {quadrature, in_phase};

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [10:0] high;
      logic [11:0] low;
      /* verilator lint_on UNUSEDSIGNAL */
      high = 11'($signed(parts[part][11:6]) * $signed(parts[part][11:6]));
      low = 12'(parts[part][5:0] * parts[part][5:0]);
      high_square[part] <= {high[10:2], high[0]};
      middle[part] <= 12'($signed(parts[part][11:6]) * $signed({1'b0, parts[part][5:0]}));
      low_square[part] <= {low[11:2], low[0]};
    end
  end

  // A low square is below 4096, so it fills the bits under its high square.
  logic [1:0][22:0] outer;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      outer[part] = {high_square[part][9:1], 1'b0, high_square[part][0], low_square[part][10:1], 1'b0,
                     low_square[part][0]};
    end
  end

  always_ff @(posedge clk) begin
    power <= 24'($signed({2'b00, outer[0]}) + $signed({2'b00, outer[1]})
                 + (25'($signed(middle[0])) <<< 7) + (25'($signed(middle[1])) <<< 7));
  end

endmodule
