// March C- engine driving the BIST ports of NMEM memories of 2^AW words in parallel.
// The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0, one
// operation per cycle with solid data. Read data are captured one edge after the read
// edge, straight from the macros, and compared at the next edge. BIST mode is entered and left with an idle
// cycle on each side of the bist_en change, as the macros require.
module cre_march #(
  parameter int AW   = 9,
  parameter int NMEM = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  output logic                  done,
  output logic [NMEM-1:0]       fail,
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [AW-1:0]         bist_addr,
  output logic [63:0]           bist_din,
  input  logic [NMEM-1:0][63:0] bist_dout
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    MARCH,
    DRAIN,
    LEAVE,
    FINISHED
  } state_t;

  state_t        state;
  logic [2:0]    element;
  logic          phase;
  logic [AW-1:0] count;
  logic          write_value;
  logic          capture_pending;
  logic          compare_pending;
  logic          expected_value;
  logic          capture_value;
  logic          compare_value;
  logic [NMEM-1:0][63:0] captured;

  // operation decode
  logic          op_write;
  logic          op_read_value;
  logic          op_write_value;
  logic          op_down;
  logic          element_end;
  logic          march_end;

  assign op_write       = (element == 3'd0) || phase;
  assign op_read_value  = (element == 3'd2) || (element == 3'd4);
  assign op_write_value = (element == 3'd1) || (element == 3'd3);
  assign op_down        = (element == 3'd3) || (element == 3'd4);
  assign element_end    = phase || (element == 3'd0) || (element == 3'd5);
  assign march_end      = element_end && (element == 3'd5) && (&count);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      element   <= 3'd0;
      phase     <= 1'b0;
      count     <= '0;
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      done      <= 1'b0;
      write_value    <= 1'b0;
      expected_value <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state   <= MARCH;
          bist_en <= 1'b1;
          element <= 3'd0;
          phase   <= 1'b0;
          count   <= '0;
        end

        MARCH: begin
          bist_men       <= 1'b1;
          bist_wen       <= op_write;
          bist_ren       <= ~op_write;
          bist_addr      <= op_down ? ~count : count;
          write_value    <= op_write_value;
          expected_value <= op_read_value;

          if (!element_end) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 1'b1;
            if (&count) begin
              element <= element + 3'd1;
            end
          end

          if (march_end) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          state    <= LEAVE;
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
        end

        LEAVE: begin
          state   <= FINISHED;
          bist_en <= 1'b0;
        end

        FINISHED: begin
          done <= 1'b1;
          if (done && !run) begin
            state <= IDLE;
            done  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_din = {64{write_value}};

  // read capture, no logic after the macros
  always_ff @(posedge clk) begin
    captured <= bist_dout;
  end

  // compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      compare_pending <= 1'b0;
      capture_value   <= 1'b0;
      compare_value   <= 1'b0;
      fail            <= '0;
    end else begin
      capture_pending <= bist_men & bist_ren & ~bist_wen;
      compare_pending <= capture_pending;
      capture_value   <= expected_value;
      compare_value   <= capture_value;
      if (state == PREPARE) begin
        fail <= '0;
      end
      for (int memory = 0; memory < NMEM; memory++) begin
        if (compare_pending && (captured[memory] != {64{compare_value}})) begin
          fail[memory] <= 1'b1;
        end
      end
    end
  end

endmodule
