// Correlation accumulator: adds the descrambled terms of each cycle in a two-stage adder
// tree and accumulates the six parts (early, on-time and late, I and Q) over the 1,536
// chips of a finger. Each 20-bit accumulator is split into two 10-bit halves, the upper
// one a cycle behind with the carry of the lower one, so that no stage holds a 20-bit
// carry chain. The result leaves in two beats. CORR_CHIPS is 8 or 4.
module cre_accumulate #(
  parameter int CORR_CHIPS = 8
) (
  input  logic                                 clk,
  input  logic                                 gclk,
  input  logic                                 rst_n,
  input  logic [2:0][1:0][CORR_CHIPS-1:0][8:0] term,
  input  logic [1:0][CORR_CHIPS-1:0]           negate,
  input  logic                                 term_valid,
  input  logic                                 term_first,
  input  logic                                 term_last,
  output logic                                 corr_valid,
  output logic [59:0]                          corr_data,
  output logic                                 active
);

  localparam int PAIRS      = CORR_CHIPS / 2;
  localparam int TOTAL_BITS = 11 + $clog2(PAIRS);

  logic [2:0][1:0][PAIRS-1:0][10:0]      pair;
  logic [2:0][1:0][TOTAL_BITS-1:0]       total_next;
  logic [2:0][1:0][TOTAL_BITS-1:0]       total;
  logic [2:0][1:0][9:0]                  lower;
  logic [2:0][1:0]                       carry;
  logic [2:0][1:0][TOTAL_BITS-11:0]      total_upper;
  logic [2:0][1:0][9:0]                  upper;
  logic                                  pair_valid;
  logic                                  pair_first;
  logic                                  pair_last;
  logic                                  total_valid;
  logic                                  total_last;
  logic                                  upper_valid;
  logic                                  upper_last;
  logic                                  finished;
  logic                                  second_beat;

  // tree, first level with the negate bits added back
  always_ff @(posedge gclk) begin
    for (int arm = 0; arm < 3; arm++) begin
      for (int part = 0; part < 2; part++) begin
        for (int index = 0; index < PAIRS; index++) begin
          pair[arm][part][index] <= 11'($signed(term[arm][part][2*index]))
                                  + 11'($signed(term[arm][part][2*index+1]))
                                  + 11'(negate[part][2*index])
                                  + 11'(negate[part][2*index+1]);
        end
      end
    end
  end

  // tree, remaining levels
  always_comb begin
    for (int arm = 0; arm < 3; arm++) begin
      for (int part = 0; part < 2; part++) begin
        total_next[arm][part] = '0;
        for (int index = 0; index < PAIRS; index += 2) begin
          total_next[arm][part] = total_next[arm][part]
                                + (TOTAL_BITS'($signed(pair[arm][part][index]))
                                +  TOTAL_BITS'($signed(pair[arm][part][index+1])));
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    total <= total_next;
  end

  // Both halves are cleared one edge ahead of the first total of a finger, which keeps
  // the clear off the carry chains.
  always_ff @(posedge gclk) begin
    for (int arm = 0; arm < 3; arm++) begin
      for (int part = 0; part < 2; part++) begin
        total_upper[arm][part] <= total[arm][part][TOTAL_BITS-1:10];
        if (pair_first) begin
          lower[arm][part] <= '0;
          upper[arm][part] <= '0;
        end else begin
          if (total_valid) begin
            {carry[arm][part], lower[arm][part]} <= {1'b0, lower[arm][part]} + {1'b0, total[arm][part][9:0]};
          end
          if (upper_valid) begin
            upper[arm][part] <= upper[arm][part]
                              + 10'($signed(total_upper[arm][part]))
                              + 10'(carry[arm][part]);
          end
        end
      end
    end
  end

  // result beats
  always_ff @(posedge gclk) begin
    if (finished) begin
      corr_data <= {upper[1][0], lower[1][0], upper[0][1], lower[0][1], upper[0][0], lower[0][0]};
    end else if (second_beat) begin
      corr_data <= {upper[2][1], lower[2][1], upper[2][0], lower[2][0], upper[1][1], lower[1][1]};
    end
  end

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_first  <= 1'b0;
      pair_last   <= 1'b0;
      total_valid <= 1'b0;
      total_last  <= 1'b0;
      upper_valid <= 1'b0;
      upper_last  <= 1'b0;
      finished    <= 1'b0;
      second_beat <= 1'b0;
      corr_valid  <= 1'b0;
    end else begin
      pair_valid  <= term_valid;
      pair_first  <= term_first;
      pair_last   <= term_last;
      total_valid <= pair_valid;
      total_last  <= pair_last;
      upper_valid <= total_valid;
      upper_last  <= total_valid & total_last;
      finished    <= upper_valid & upper_last;
      second_beat <= finished;
      corr_valid  <= finished | second_beat;
    end
  end

  assign active = pair_valid | total_valid | upper_valid | finished | second_beat;

endmodule
