// Despreader: descrambles the aligned samples with the code and the pilot signs.
// The pilot bit of the symbol is folded into the code bits, because P*(u, v) equals
// (u, v) taken with both code bits flipped, and the -j rotation picks which of
// s = rI + rQ and d = rQ - rI each part takes and its sign. A negated term leaves here
// as its ones' complement with a negate bit, which the adder tree adds back.
// CORR_CHIPS is 8 or 4.
module cre_despread #(
  parameter int CORR_CHIPS = 8
) (
  input  logic                                        clk,
  input  logic                                        gclk,
  input  logic                                        rst_n,
  input  logic                                        start,
  input  logic [2*CORR_CHIPS-1:0]                     bc_code,
  input  logic [5:0]                                  bc_pilot,
  input  logic [2*CORR_CHIPS:0][15:0]                 aligned,
  input  logic                                        aligned_valid,
  input  logic                                        aligned_first,
  input  logic                                        aligned_last,
  output logic [2:0][1:0][CORR_CHIPS-1:0][8:0]        term,
  output logic [1:0][CORR_CHIPS-1:0]                  negate,
  output logic                                        term_valid,
  output logic                                        term_first,
  output logic                                        term_last,
  output logic                                        active
);

  localparam int SAMPLES       = 2 * CORR_CHIPS + 1;
  localparam int CYCLES        = 1536 / CORR_CHIPS;
  localparam int SYMBOL_CYCLES = 256 / CORR_CHIPS;
  localparam int INDEX_BITS    = $clog2(CYCLES);
  localparam int ROW_CYCLES    = 8 / CORR_CHIPS;
  // code word j is on the pins at t0+1+j and its samples leave the aligner at t0+4+ROW_CYCLES+j
  localparam int CODE_DELAY    = 3 + ROW_CYCLES;

  logic [2*CORR_CHIPS-1:0]                  code_q;
  logic [5:0]                               pilot_q;
  logic [5:0]                               pilot;
  logic [INDEX_BITS-1:0]                    code_index;
  logic [2:0]                               symbol;
  logic                                     pilot_bit;
  logic [CODE_DELAY-1:0][2*CORR_CHIPS-1:0]  code_delay;
  logic [2*CORR_CHIPS-1:0]                  code;
  logic [SAMPLES-1:0][8:0]                  sum;
  logic [SAMPLES-1:0][8:0]                  difference;
  logic [CORR_CHIPS-1:0]                    swap;

  // boundary registers
  always_ff @(posedge clk) begin
    code_q  <= bc_code;
    pilot_q <= bc_pilot;
  end

  // pilot of the current symbol
  always_ff @(posedge clk) begin
    if (start) begin
      pilot <= pilot_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_index <= '0;
    end else if (start) begin
      code_index <= '0;
    end else if (code_index != INDEX_BITS'(CYCLES - 1)) begin
      code_index <= code_index + 1'b1;
    end
  end

  assign symbol = 3'(code_index / SYMBOL_CYCLES);

  always_comb begin
    case (symbol)
      3'd0:    pilot_bit = pilot[0];
      3'd1:    pilot_bit = pilot[1];
      3'd2:    pilot_bit = pilot[2];
      3'd3:    pilot_bit = pilot[3];
      3'd4:    pilot_bit = pilot[4];
      default: pilot_bit = pilot[5];
    endcase
  end

  // code delay to meet the samples, pilot folded in
  always_ff @(posedge gclk) begin
    code_delay[0] <= code_q ^ {2*CORR_CHIPS{pilot_bit}};
    for (int stage = 1; stage < CODE_DELAY; stage++) begin
      code_delay[stage] <= code_delay[stage-1];
    end
  end

  assign code = code_delay[CODE_DELAY-1];

  // sums and differences of the sample parts
  always_comb begin
    for (int sample = 0; sample < SAMPLES; sample++) begin
      sum[sample]        = 9'($signed(aligned[sample][7:0])) + 9'($signed(aligned[sample][15:8]));
      difference[sample] = 9'($signed(aligned[sample][15:8])) - 9'($signed(aligned[sample][7:0]));
    end
  end

  // descramble, early, on-time and late of each chip
  always_ff @(posedge gclk) begin
    for (int chip = 0; chip < CORR_CHIPS; chip++) begin
      negate[0][chip] <= code[2*chip];
      negate[1][chip] <= ~code[2*chip+1];
      for (int arm = 0; arm < 3; arm++) begin
        if (swap[chip]) begin
          term[arm][0][chip] <= sum[2*chip+arm] ^ {9{code[2*chip]}};
          term[arm][1][chip] <= difference[2*chip+arm] ^ {9{~code[2*chip+1]}};
        end else begin
          term[arm][0][chip] <= difference[2*chip+arm] ^ {9{code[2*chip]}};
          term[arm][1][chip] <= sum[2*chip+arm] ^ {9{~code[2*chip+1]}};
        end
      end
    end
  end

  always_comb begin
    for (int chip = 0; chip < CORR_CHIPS; chip++) begin
      swap[chip] = code[2*chip] ^ code[2*chip+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= aligned_valid;
      term_first <= aligned_first;
      term_last  <= aligned_last;
    end
  end

  assign active = term_valid;

endmodule
