// Partition of one antenna: holds the residual window in four banks and correlates a
// finger's early, on-time and late samples with its code and pilot signs. Every port
// but the clock, the reset and the static test inputs is registered at the boundary.
// With bc_start sampled at edge t0, the banks read rows at edges t0+2 to t0+194, and the
// corr_valid register is set at edge t0+202 (beat 0) and t0+203 (beat 1). The top thus
// samples beat 0 at t0+203, eight cycles after the last row read. CORR_CHIPS is 8 or 4
// (4 is elaborated only, and its finger takes twice as long).
module cre_antenna #(
  parameter int CORR_CHIPS = 8
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    res_valid,
  output logic                    res_ready,
  input  logic                    res_first,
  input  logic [4:0]              res_tag,
  input  logic [63:0]             res_data,
  input  logic                    bc_start,
  input  logic [12:0]             bc_sample,
  input  logic [5:0]              bc_pilot,
  input  logic [2*CORR_CHIPS-1:0] bc_code,
  input  logic                    bc_release,
  output logic                    win_full,
  output logic [4:0]              win_tag,
  output logic                    corr_valid,
  output logic [59:0]             corr_data,
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic [3:0]              mbist_fail,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  logic                                 rst_n;
  logic                                 correlator_clk;
  logic                                 correlator_enable;

  logic                                 hold;
  logic                                 bist_en;
  logic                                 bist_men;
  logic                                 bist_wen;
  logic                                 bist_ren;
  logic [8:0]                           bist_addr;
  logic [63:0]                          bist_din;

  logic [3:0]                           bank_write;
  logic [8:0]                           write_row;
  logic [63:0]                          write_data;
  logic                                 read_enable;
  logic [8:0]                           read_row;
  logic [3:0]                           bank_wen;
  logic [3:0]                           bank_men;
  logic                                 bank_ren;
  logic [8:0]                           bank_addr;
  logic [3:0][63:0]                     bank_data;

  logic                                 start_q;
  logic [255:0]                         row_data;
  logic                                 row_valid;
  logic                                 row_complete;
  logic                                 row_last;
  logic [4:0]                           row_shift;
  logic [2*CORR_CHIPS:0][15:0]          aligned;
  logic                                 aligned_valid;
  logic                                 aligned_first;
  logic                                 aligned_last;
  logic [2:0][1:0][CORR_CHIPS-1:0][8:0] term;
  logic [1:0][CORR_CHIPS-1:0]           negate;
  logic                                 term_valid;
  logic                                 term_first;
  logic                                 term_last;
  logic                                 read_active;
  logic                                 align_active;
  logic                                 despread_active;
  logic                                 accumulate_active;

  // reset and clock gate
  cre_reset_sync u_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  assign correlator_enable = read_active | align_active | despread_active | accumulate_active;

  cre_clock_gate u_clock_gate (
    .clk        (clk_core),
    .enable     (correlator_enable),
    .test_enable(scan_en),
    .gclk       (correlator_clk)
  );

  // window write
  cre_write u_write (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_first (res_first),
    .res_tag   (res_tag),
    .res_data  (res_data),
    .bc_release(bc_release),
    .clear     (hold),
    .win_full  (win_full),
    .win_tag   (win_tag),
    .bank_write(bank_write),
    .write_row (write_row),
    .write_data(write_data)
  );

  // bank ports, reads first
  assign bank_ren  = read_enable & ~hold;
  assign bank_wen  = bank_write & {4{~read_enable}};
  assign bank_men  = bank_wen | {4{bank_ren}};
  assign bank_addr = read_enable ? read_row : write_row;

  no_bank_write_while_full : assert property (
    @(posedge clk_core) disable iff (!rst_n) win_full |-> (bank_wen == '0)
  );

  cre_sram #(.DEPTH(512)) u_bank0 (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .men      (bank_men[0]),
    .wen      (bank_wen[0]),
    .ren      (bank_ren),
    .addr     (bank_addr),
    .din      (write_data),
    .dout     (bank_data[0]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  cre_sram #(.DEPTH(512)) u_bank1 (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .men      (bank_men[1]),
    .wen      (bank_wen[1]),
    .ren      (bank_ren),
    .addr     (bank_addr),
    .din      (write_data),
    .dout     (bank_data[1]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  cre_sram #(.DEPTH(512)) u_bank2 (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .men      (bank_men[2]),
    .wen      (bank_wen[2]),
    .ren      (bank_ren),
    .addr     (bank_addr),
    .din      (write_data),
    .dout     (bank_data[2]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  cre_sram #(.DEPTH(512)) u_bank3 (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .men      (bank_men[3]),
    .wen      (bank_wen[3]),
    .ren      (bank_ren),
    .addr     (bank_addr),
    .din      (write_data),
    .dout     (bank_data[3]),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // finger read and correlation
  cre_read #(.CORR_CHIPS(CORR_CHIPS)) u_read (
    .clk         (clk_core),
    .gclk        (correlator_clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .bc_start    (bc_start),
    .bc_sample   (bc_sample),
    .start_q     (start_q),
    .read_enable (read_enable),
    .read_row    (read_row),
    .bank_data   (bank_data),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_complete(row_complete),
    .row_last    (row_last),
    .row_shift   (row_shift),
    .active      (read_active)
  );

  cre_align #(.CORR_CHIPS(CORR_CHIPS)) u_align (
    .clk          (clk_core),
    .gclk         (correlator_clk),
    .rst_n        (rst_n),
    .row_data     (row_data),
    .row_valid    (row_valid),
    .row_complete (row_complete),
    .row_last     (row_last),
    .row_shift    (row_shift),
    .aligned      (aligned),
    .aligned_valid(aligned_valid),
    .aligned_first(aligned_first),
    .aligned_last (aligned_last),
    .active       (align_active)
  );

  cre_despread #(.CORR_CHIPS(CORR_CHIPS)) u_despread (
    .clk          (clk_core),
    .gclk         (correlator_clk),
    .rst_n        (rst_n),
    .start        (start_q),
    .bc_code      (bc_code),
    .bc_pilot     (bc_pilot),
    .aligned      (aligned),
    .aligned_valid(aligned_valid),
    .aligned_first(aligned_first),
    .aligned_last (aligned_last),
    .term         (term),
    .negate       (negate),
    .term_valid   (term_valid),
    .term_first   (term_first),
    .term_last    (term_last),
    .active       (despread_active)
  );

  cre_accumulate #(.CORR_CHIPS(CORR_CHIPS)) u_accumulate (
    .clk       (clk_core),
    .gclk      (correlator_clk),
    .rst_n     (rst_n),
    .term      (term),
    .negate    (negate),
    .term_valid(term_valid),
    .term_first(term_first),
    .term_last (term_last),
    .corr_valid(corr_valid),
    .corr_data (corr_data),
    .active    (accumulate_active)
  );

  // memory BIST
  cre_mbist u_mbist (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .hold       (hold),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_dout  (bank_data)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
