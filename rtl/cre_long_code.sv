// Uplink long scrambling code for the finger reads, the pilot pattern and the slot advance of a user.
// A start loads x from the user entry and y from the constant of the slot start, then both step CORR_CHIPS chips
// per cycle and each cycle gives one code word of a and b bits. A slot advance multiplies x by a constant jump
// matrix in one cycle. The jump matrices and the per-slot y values are worked out by constant functions during
// elaboration. CORR_CHIPS may be any even divisor of 1,536: 8 is the built value and 4 is also supported.
module cre_long_code #(
  parameter int CORR_CHIPS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [24:0]             start_x,
  input  logic [3:0]              start_slot,
  output logic                    code_valid,
  output logic [2*CORR_CHIPS-1:0] code_data,

  input  logic [3:0]              pilot_slot,
  output logic [5:0]              pilot_bits,

  input  logic                    adv_start,
  input  logic [24:0]             adv_x_in,
  input  logic [3:0]              adv_slot_in,
  output logic                    adv_done,
  output logic [24:0]             adv_x_out,
  output logic [3:0]              adv_slot_out
);

  localparam int Words = 1536 / CORR_CHIPS;
  localparam int CountBits = $clog2(Words);
  localparam int SlotChips = 2560;
  localparam int LastSlot = 14;
  localparam int unsigned WrapChips = 33554431 - LastSlot * SlotChips;
  localparam logic [24:0] XTaps = 25'h0000009;
  localparam logic [24:0] YTaps = 25'h000000f;

  typedef logic [24:0][24:0] matrix_t;

  // Row r of a matrix selects the old bits whose sum is the new bit r.
  function automatic matrix_t step_matrix(input logic [24:0] taps);
    matrix_t result;
    result = '0;
    for (int row = 0; row < 24; row++) begin
      result[row][row+1] = 1'b1;
    end
    result[24] = taps;
    return result;
  endfunction

  // Product first_applied then second_applied.
  function automatic matrix_t multiply(input matrix_t second_applied, input matrix_t first_applied);
    matrix_t result;
    result = '0;
    for (int row = 0; row < 25; row++) begin
      for (int column = 0; column < 25; column++) begin
        if (second_applied[row][column]) begin
          result[row] = result[row] ^ first_applied[column];
        end
      end
    end
    return result;
  endfunction

  function automatic matrix_t power(input matrix_t base, input int unsigned steps);
    matrix_t result;
    matrix_t square;
    for (int row = 0; row < 25; row++) begin
      result[row] = 25'd1 << row;
    end
    square = base;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (steps[bit_index]) begin
        result = multiply(square, result);
      end
      square = multiply(square, square);
    end
    return result;
  endfunction

  function automatic logic [24:0] apply(input matrix_t transform, input logic [24:0] state);
    logic [24:0] result;
    for (int row = 0; row < 25; row++) begin
      result[row] = ^(transform[row] & state);
    end
    return result;
  endfunction

  // y at the first chip of slots 0 to 14, zero beyond
  function automatic logic [15:0][24:0] slot_start_y();
    logic [15:0][24:0] result;
    matrix_t jump;
    logic [24:0] state;
    jump = power(step_matrix(YTaps), SlotChips);
    state = '1;
    result = '0;
    for (int slot = 0; slot <= LastSlot; slot++) begin
      result[slot] = state;
      state = apply(jump, state);
    end
    return result;
  endfunction

  localparam matrix_t SlotJump = power(step_matrix(XTaps), SlotChips);
  localparam matrix_t WrapJump = power(step_matrix(XTaps), WrapChips);
  localparam logic [15:0][24:0] SlotStartY = slot_start_y();

  // Code word
  logic [24:0]             x_state;
  logic [24:0]             y_state;
  logic [24:0]             x_next;
  logic [24:0]             y_next;
  logic [2*CORR_CHIPS-1:0] word;
  logic                    running;
  logic [CountBits-1:0]    word_count;

  always_comb begin
    logic [24:0] x;
    logic [24:0] y;
    logic        first_code;
    logic        second_code;
    x = x_state;
    y = y_state;
    second_code = 1'b0;
    for (int chip = 0; chip < CORR_CHIPS; chip++) begin
      first_code = x[0] ^ y[0];
      // The second code of an odd chip is that of the even chip before it.
      if (chip % 2 == 0) begin
        second_code = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];
      end
      word[2*chip] = first_code;
      word[2*chip+1] = first_code ^ second_code ^ chip[0];
      x = {x[3] ^ x[0], x[24:1]};
      y = {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
    end
    x_next = x;
    y_next = y;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      word_count <= '0;
      code_valid <= 1'b0;
      code_data <= '0;
      x_state <= '0;
      y_state <= '0;
    end else begin
      code_valid <= running;
      if (start) begin
        running <= 1'b1;
        word_count <= '0;
        x_state <= start_x;
        y_state <= SlotStartY[start_slot];
      end else if (running) begin
        code_data <= word;
        x_state <= x_next;
        y_state <= y_next;
        word_count <= word_count + 1'b1;
        if (word_count == CountBits'(Words - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Pilot pattern, bit 0 is the first symbol of the slot
  always_comb begin
    case (pilot_slot)
      4'd0:    pilot_bits = 6'b011111;
      4'd1:    pilot_bits = 6'b011001;
      4'd2:    pilot_bits = 6'b101101;
      4'd3:    pilot_bits = 6'b001001;
      4'd4:    pilot_bits = 6'b101011;
      4'd5:    pilot_bits = 6'b011111;
      4'd6:    pilot_bits = 6'b001111;
      4'd7:    pilot_bits = 6'b001011;
      4'd8:    pilot_bits = 6'b011101;
      4'd9:    pilot_bits = 6'b111111;
      4'd10:   pilot_bits = 6'b101101;
      4'd11:   pilot_bits = 6'b111011;
      4'd12:   pilot_bits = 6'b001011;
      4'd13:   pilot_bits = 6'b111001;
      4'd14:   pilot_bits = 6'b111001;
      default: pilot_bits = 6'b000000;
    endcase
  end

  // Slot advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adv_done <= 1'b0;
      adv_x_out <= '0;
      adv_slot_out <= '0;
    end else begin
      adv_done <= adv_start;
      if (adv_start) begin
        if (adv_slot_in == 4'(LastSlot)) begin
          adv_x_out <= apply(WrapJump, adv_x_in);
          adv_slot_out <= 4'd0;
        end else begin
          adv_x_out <= apply(SlotJump, adv_x_in);
          adv_slot_out <= adv_slot_in + 4'd1;
        end
      end
    end
  end

endmodule
