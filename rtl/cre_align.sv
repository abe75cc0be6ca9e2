// Sample aligner: joins two consecutive rows and selects the 2*CORR_CHIPS+1 samples that
// the next CORR_CHIPS chips need (early of the first chip to late of the last). The
// select is a log shifter, largest step first, so that only the needed samples are built.
// CORR_CHIPS is 8 or 4.
module cre_align #(
  parameter int CORR_CHIPS = 8
) (
  input  logic                              clk,
  input  logic                              gclk,
  input  logic                              rst_n,
  input  logic [255:0]                      row_data,
  input  logic                              row_valid,
  input  logic                              row_complete,
  input  logic                              row_last,
  input  logic [4:0]                        row_shift,
  output logic [2*CORR_CHIPS:0][15:0]       aligned,
  output logic                              aligned_valid,
  output logic                              aligned_first,
  output logic                              aligned_last,
  output logic                              active
);

  localparam int SAMPLES    = 2 * CORR_CHIPS + 1;
  localparam int SHIFT_BITS = $clog2(33 - SAMPLES);

  logic [255:0]      previous;
  logic              previous_valid;
  logic [31:0][15:0] pair;
  logic [31:0][15:0] shifted;

  // row pair
  always_ff @(posedge gclk) begin
    if (row_complete) begin
      previous <= row_data;
    end
  end

  assign pair = {row_data, previous};

  // log shifter
  always_comb begin
    shifted = pair;
    for (int step = SHIFT_BITS - 1; step >= 0; step--) begin
      for (int sample = 0; sample + (1 << step) < 32; sample++) begin
        if (row_shift[step]) begin
          shifted[sample] = shifted[sample + (1 << step)];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    aligned <= shifted[SAMPLES-1:0];
  end

  // flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      aligned_valid  <= 1'b0;
      aligned_first  <= 1'b0;
      aligned_last   <= 1'b0;
    end else begin
      if (row_complete || !row_valid) begin
        previous_valid <= row_valid;
      end
      aligned_valid <= row_valid & previous_valid;
      aligned_first <= row_valid & previous_valid & ~aligned_valid;
      aligned_last  <= row_valid & previous_valid & row_last;
    end
  end

  assign active = previous_valid | aligned_valid;

endmodule
