// Scan shift, capture and shift-out through every chain of a stitched netlist
`timescale 1ns/1ps

module shift_tb;

`ifdef SHIFT_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 32;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SHIFT_TOP
  wire [3:0] res_ready;
  wire tap_valid;
  wire [127:0] tap_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tdo;

  cre_top dut (
    .clk_core  (clk),
    .rst_core_n(rst_n),
    .clk_reg   (clk),
    .rst_reg_n (rst_n),
    .res0_valid(1'b0),
    .res0_ready(res_ready[0]),
    .res0_first(1'b0),
    .res0_tag  (5'd0),
    .res0_data (64'd0),
    .res1_valid(1'b0),
    .res1_ready(res_ready[1]),
    .res1_first(1'b0),
    .res1_tag  (5'd0),
    .res1_data (64'd0),
    .res2_valid(1'b0),
    .res2_ready(res_ready[2]),
    .res2_first(1'b0),
    .res2_tag  (5'd0),
    .res2_data (64'd0),
    .res3_valid(1'b0),
    .res3_ready(res_ready[3]),
    .res3_first(1'b0),
    .res3_tag  (5'd0),
    .res3_data (64'd0),
    .tap_valid (tap_valid),
    .tap_ready (1'b0),
    .tap_data  (tap_data),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .tck       (tck),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (1'b0),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  wire res_ready;
  wire win_full;
  wire [4:0] win_tag;
  wire corr_valid;
  wire [59:0] corr_data;
  wire mbist_done;
  wire [3:0] mbist_fail;

  cre_antenna dut (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .res_valid  (1'b0),
    .res_ready  (res_ready),
    .res_first  (1'b0),
    .res_tag    (5'd0),
    .res_data   (64'd0),
    .bc_start   (1'b0),
    .bc_sample  (13'd0),
    .bc_pilot   (6'd0),
    .bc_code    (16'd0),
    .bc_release (1'b0),
    .win_full   (win_full),
    .win_tag    (win_tag),
    .corr_valid (corr_valid),
    .corr_data  (corr_data),
    .mbist_start(1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // clk_core and clk_reg from one tester source in shift and capture
  initial begin
    #(PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial forever #25.0 tck = ~tck;

  int length [CHAINS];
  int longest;
  int errors = 0;
  int unknown_captured = 0;

  function automatic bit pattern_bit(input int chain, input int index, input int phase);
    bit [31:0] mix;
    mix = 32'h9E37_79B9 * (index + 1) ^ 32'h85EB_CA6B * (chain + 1) ^ 32'hC2B2_AE35 * (phase + 1);
    mix ^= mix >> 15;
    mix *= 32'h2C1B_3C6D;
    mix ^= mix >> 12;
    return mix[7];
  endfunction

  task automatic mismatch(input int chain, input int index, input logic got, input bit want, input string what);
    if (errors < 20)
      $display("SHIFT FAIL chain %0d %s bit %0d: scan_out %b, expected %b", chain, what, index, got, want);
    errors++;
  endtask

  // Bit i of a phase's pattern enters at cycle i and must leave exactly one chain length later. Before
  // it arrives, scan_out shows what the chain held, which is counted when that was a capture.
  task automatic shift_phase(input int phase, input int cycles, input bit after_capture);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = cycle - length[c];
        if (index >= 0 && index < length[c] + MARGIN) begin
          if (scan_out[c] !== pattern_bit(c, index, phase)) mismatch(c, index, scan_out[c], pattern_bit(c, index, phase),
                                                                    $sformatf("pattern %0d", phase));
        end else if (index < 0 && after_capture) begin
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) unknown_captured++;
        end
        scan_in[c] = cycle < length[c] + MARGIN ? pattern_bit(c, cycle, phase) : 1'b0;
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SHIFT FAIL no length for chain %0d (+chain%0d=N)", c, c);
        $error("chain length missing");
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end

    // reset pulse, then the tester holds the reset released
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // pattern 0 in and flushed through
    scan_en = 1'b1;
    shift_phase(0, 2 * longest + MARGIN, 1'b0);

    // pattern 1 loaded, one capture edge, then shifted out behind the captured bits
    shift_phase(1, longest + MARGIN, 1'b0);
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    #1.0;
    scan_en = 1'b1;
    shift_phase(2, 2 * longest + MARGIN, 1'b1);

    if (errors != 0) begin
      $display("SHIFT FAIL %0d mismatches", errors);
      $error("scan shift failed");
    end else begin
      for (int c = 0; c < CHAINS; c++) $display("chain %0d length %0d shifts in order", c, length[c]);
      $display("captured bits unknown at shift-out: %0d", unknown_captured);
      $display("SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
