// Memory BIST of the four banks. mbist_start rising holds the window empty and the
// functional bank ports quiet, then runs March C- on the banks; done and the fail bits
// stay until mbist_start falls, after which the window waits for a first word.
module cre_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_start,
  output logic             mbist_done,
  output logic [3:0]       mbist_fail,
  output logic             hold,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  input  logic [3:0][63:0] bist_dout
);

  logic       start_q;
  logic       done;
  logic [3:0] fail;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      start_q    <= mbist_start;
      mbist_done <= done & start_q;
      mbist_fail <= fail;
    end
  end

  // A march that is cut short by mbist_start falling still runs to its end, so the
  // functional ports stay quiet until it has left BIST mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= start_q | (hold & ~done);
    end
  end

  cre_march #(
    .AW  (9),
    .NMEM(4)
  ) u_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .run      (hold),
    .done     (done),
    .fail     (fail),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout)
  );

endmodule
