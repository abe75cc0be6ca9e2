// Single-port SRAM of DEPTH x 64 bits with its BIST port (DEPTH 64, 256 or 512)
module cre_sram #(
  parameter  int DEPTH = 512,
  localparam int AW    = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [AW-1:0] addr,
  input  logic [63:0]   din,
  output logic [63:0]   dout,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [AW-1:0] bist_addr,
  input  logic [63:0]   bist_din
);

  logic macro_men;
  logic macro_bist_men;
  logic macro_bist_en;

  // macro quiet in scan
  assign macro_men      = men & ~scan_mode;
  assign macro_bist_men = bist_men & ~scan_mode;
  assign macro_bist_en  = bist_en & ~scan_mode;

  // The macro forbids any access at the edge before and the edge after a change of
  // A_BIST_EN, and its Liberty has no arc for the rule, so it is checked here. rst_n
  // only disables the check: a reset in the middle of BIST drops A_BIST_EN at once.
  macro_quiet_at_bist_switch : assert property (
    @(posedge clk) disable iff (!rst_n) $changed(macro_bist_en) |->
      !(macro_men || macro_bist_men) && !$past(macro_men || macro_bist_men)
  );

  if (DEPTH == 64) begin : depth_64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (macro_men),
      .A_WEN      (wen),
      .A_REN      (ren),
      .A_ADDR     (addr),
      .A_DIN      (din),
      .A_DLY      (1'b1),
      .A_DOUT     (dout),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (macro_bist_en),
      .A_BIST_MEN (macro_bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({64{1'b1}})
    );
  end else if (DEPTH == 256) begin : depth_256
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (macro_men),
      .A_WEN      (wen),
      .A_REN      (ren),
      .A_ADDR     (addr),
      .A_DIN      (din),
      .A_DLY      (1'b1),
      .A_DOUT     (dout),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (macro_bist_en),
      .A_BIST_MEN (macro_bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({64{1'b1}})
    );
  end else if (DEPTH == 512) begin : depth_512
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (macro_men),
      .A_WEN      (wen),
      .A_REN      (ren),
      .A_ADDR     (addr),
      .A_DIN      (din),
      .A_DLY      (1'b1),
      .A_DOUT     (dout),
      .A_BM       ({64{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (macro_bist_en),
      .A_BIST_MEN (macro_bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({64{1'b1}})
    );
  end

endmodule
