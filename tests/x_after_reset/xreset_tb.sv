// Control outputs of cre_top must be known after reset, with every input driven
`timescale 1ns/1ps

module xreset_tb;

  localparam int CHECK_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic trst_n = 1'b0;

  logic [3:0] res_valid = '0;
  logic [3:0] res_first = '0;
  logic [4:0] res_tag = '0;
  logic [63:0] res_data = '0;
  wire [3:0] res_ready;
  logic tap_ready = 1'b0;
  wire tap_valid;
  wire [127:0] tap_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  cre_top dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .res0_valid(res_valid[0]),
    .res0_ready(res_ready[0]),
    .res0_first(res_first[0]),
    .res0_tag  (res_tag),
    .res0_data (res_data),
    .res1_valid(res_valid[1]),
    .res1_ready(res_ready[1]),
    .res1_first(res_first[1]),
    .res1_tag  (res_tag),
    .res1_data (res_data),
    .res2_valid(res_valid[2]),
    .res2_ready(res_ready[2]),
    .res2_first(res_first[2]),
    .res2_tag  (res_tag),
    .res2_data (res_data),
    .res3_valid(res_valid[3]),
    .res3_ready(res_ready[3]),
    .res3_first(res_first[3]),
    .res3_tag  (res_tag),
    .res3_data (res_data),
    .tap_valid (tap_valid),
    .tap_ready (tap_ready),
    .tap_data  (tap_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  initial begin
    #1.37;
    forever begin
      clk_core = 1'b1;
      #4.069;
      clk_core = 1'b0;
      #4.069;
    end
  end

  initial begin
    #5.91;
    forever begin
      clk_reg = 1'b1;
      #16.276;
      clk_reg = 1'b0;
      #16.276;
    end
  end

  initial begin
    #13.03;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  wire [6:0] control = {tdo, reg_ack, tap_valid, res_ready};
  string control_names [7] = '{"res0_ready", "res1_ready", "res2_ready", "res3_ready", "tap_valid", "reg_ack",
                               "tdo"};

  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int i = 0; i < 7; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (errors < 20) $display("XRESET FAIL %s is %b at %0.3f ns", control_names[i], control[i], $realtime);
          errors++;
        end
      end
      checked++;
    end
  end

  // resets, then the check window
  initial begin
    repeat (8) @(posedge clk_reg);
    trst_n = 1'b1;
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (3) @(negedge clk_core);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk_core);
    checking = 1'b0;
    if (checked < CHECK_CYCLES || errors != 0) begin
      $display("XRESET FAIL %0d unknown values in %0d cycles", errors, checked);
      $error("control outputs unknown after reset");
    end else begin
      $display("XRESET PASS %0d control outputs known in %0d cycles after reset", 7, checked);
    end
    $finish;
  end

endmodule
