// Finger table, 256 entries of 128 bits in two SRAMs written together
module cre_finger_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         men,
  input  logic         wen,
  input  logic         ren,
  input  logic [7:0]   addr,
  input  logic [127:0] din,
  output logic [127:0] dout,

  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din
);

  cre_sram #(.DEPTH(256)) u_sram0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din[63:0]),
    .dout      (dout[63:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  cre_sram #(.DEPTH(256)) u_sram1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din[127:64]),
    .dout      (dout[127:64]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
