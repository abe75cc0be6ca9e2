// Finger read sequencer and row capture. From bc_start it reads the 193 rows that hold
// samples m-1 to m+3071, all four banks at the same row, and captures each row straight
// from the macro outputs one edge after the read edge. CORR_CHIPS is 8 (one row per
// cycle) or 4 (each row read over two cycles).
module cre_read #(
  parameter int CORR_CHIPS = 8
) (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             bc_start,
  input  logic [12:0]      bc_sample,
  output logic             start_q,
  output logic             read_enable,
  output logic [8:0]       read_row,
  input  logic [3:0][63:0] bank_data,
  output logic [255:0]     row_data,
  output logic             row_valid,
  output logic             row_complete,
  output logic             row_last,
  output logic [4:0]       row_shift,
  output logic             active
);

  localparam int ROW_CYCLES = 8 / CORR_CHIPS;
  localparam int ROWS       = 193;

  logic [12:0] sample_q;
  logic [12:0] first_sample;
  logic [3:0]  offset;
  logic [7:0]  rows_left;
  logic        phase_end;
  logic        issue_valid;
  logic        issue_last;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bc_start;
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= bc_sample;
  end

  assign first_sample = sample_q - 13'd1;

  // row sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_row    <= '0;
      offset      <= '0;
      rows_left   <= '0;
    end else if (hold) begin
      read_enable <= 1'b0;
    end else if (start_q) begin
      read_enable <= 1'b1;
      read_row    <= first_sample[12:4];
      offset      <= first_sample[3:0];
      rows_left   <= 8'(ROWS - 1);
    end else if (read_enable && phase_end) begin
      read_row  <= read_row + 9'd1;
      rows_left <= rows_left - 8'd1;
      if (rows_left == '0) begin
        read_enable <= 1'b0;
      end
    end
  end

  // read and capture flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last  <= 1'b0;
      row_valid   <= 1'b0;
      row_last    <= 1'b0;
    end else begin
      issue_valid <= read_enable & ~hold;
      issue_last  <= read_enable & phase_end & (rows_left == '0);
      row_valid   <= issue_valid;
      row_last    <= issue_last;
    end
  end

  // capture, no logic after the macros
  always_ff @(posedge gclk) begin
    row_data <= bank_data;
  end

  // read phase within a row
  if (ROW_CYCLES == 1) begin : one_cycle_rows
    assign phase_end    = 1'b1;
    assign row_complete = 1'b1;
    assign row_shift    = {1'b0, offset};
  end else begin : split_rows
    logic [$clog2(ROW_CYCLES)-1:0] phase;
    logic [$clog2(ROW_CYCLES)-1:0] issue_phase;
    logic [$clog2(ROW_CYCLES)-1:0] row_phase;
    logic                          issue_complete;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase          <= '0;
        issue_phase    <= '0;
        row_phase      <= '0;
        issue_complete <= 1'b0;
        row_complete   <= 1'b0;
      end else begin
        if (start_q) begin
          phase <= '0;
        end else if (read_enable) begin
          phase <= phase + 1'b1;
        end
        issue_phase    <= phase;
        row_phase      <= issue_phase;
        issue_complete <= phase_end;
        row_complete   <= issue_complete;
      end
    end

    assign phase_end = (phase == $bits(phase)'(ROW_CYCLES - 1));
    assign row_shift = 5'(offset) + 5'(row_phase) * 5'(2 * CORR_CHIPS);
  end

  assign active = start_q | read_enable | issue_valid | row_valid;

endmodule
