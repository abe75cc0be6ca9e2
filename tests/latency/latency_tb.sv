// Cycles from a partition's last pilot row read to the refined tap at the top's output, for one finger
`timescale 1ns/1ps

module latency_tb;

  localparam int LIMIT = 40;
  localparam int WORDS = 2048;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STAGE0 = 12'h010;
  localparam logic [11:0] ADDR_COMMAND = 12'h020;

  // user 0: slot 0, pilot offset 100 chips, active; finger 0: delay 10 chips, enabled
  localparam logic [63:0] USER_ENTRY = {22'd0, 1'b1, 12'd100, 4'd0, 25'h0A5_5A5A};
  localparam logic [127:0] FINGER_ENTRY = {2'b00, 1'b1, 1'b1, 12'd0, 16'd80, 12'h010, 12'h020, 12'hFF0, 12'h030,
                                           12'h040, 12'hFC0, 12'h050, 12'h060};

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic trst_n = 1'b0;

  logic res_valid = 1'b0;
  logic res_first = 1'b0;
  logic [4:0] res_tag = '0;
  logic [63:0] res_data = '0;
  wire [3:0] res_ready;
  logic tap_ready = 1'b1;
  wire tap_valid;
  wire [127:0] tap_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tdo;
  wire [15:0] scan_out;

  // the four antennas take the same window
  cre_top dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .res0_valid(res_valid),
    .res0_ready(res_ready[0]),
    .res0_first(res_first),
    .res0_tag  (res_tag),
    .res0_data (res_data),
    .res1_valid(res_valid),
    .res1_ready(res_ready[1]),
    .res1_first(res_first),
    .res1_tag  (res_tag),
    .res1_data (res_data),
    .res2_valid(res_valid),
    .res2_ready(res_ready[2]),
    .res2_first(res_first),
    .res2_tag  (res_tag),
    .res2_data (res_data),
    .res3_valid(res_valid),
    .res3_ready(res_ready[3]),
    .res3_first(res_first),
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
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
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

  initial forever #25.0 tck = ~tck;

  function automatic void fail(input string reason);
    $display("LATENCY FAIL %s at %0.3f ns", reason, $realtime);
    $error("%s", reason);
    $finish;
  endfunction

  // four-phase register host
  task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (++waited > 400) fail($sformatf("no reg_ack for the write of %h", addr));
    end while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    do begin
      @(negedge clk_reg);
      if (++waited > 800) fail($sformatf("reg_ack stuck after the write of %h", addr));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic stage(input logic [127:0] data);
    for (int i = 0; i < 4; i++) reg_wr(ADDR_STAGE0 + 12'(4 * i), data[32*i +: 32]);
  endtask

  // probes, counted in clk_core edges
  int edges = 0;
  int finger_reads = 0;
  int last_read_edge = -1;
  int tap_edge = -1;
  int read_edge_at_tap = -1;
  int reads_at_tap = 0;
  logic [127:0] tap_word;

  always @(posedge clk_core) edges++;

  // Sampled between edges: a read enable with no rows left means the banks read the last row at the next edge.
  wire [3:0] last_row = {
    dut.u_ant3.u_read.read_enable === 1'b1 && dut.u_ant3.u_read.rows_left === 8'd0 && dut.u_ant3.u_mbist.hold === 1'b0,
    dut.u_ant2.u_read.read_enable === 1'b1 && dut.u_ant2.u_read.rows_left === 8'd0 && dut.u_ant2.u_mbist.hold === 1'b0,
    dut.u_ant1.u_read.read_enable === 1'b1 && dut.u_ant1.u_read.rows_left === 8'd0 && dut.u_ant1.u_mbist.hold === 1'b0,
    dut.u_ant0.u_read.read_enable === 1'b1 && dut.u_ant0.u_read.rows_left === 8'd0 && dut.u_ant0.u_mbist.hold === 1'b0
  };

  always @(negedge clk_core) begin
    if (dut.u_ant0.u_read.start_q === 1'b1) finger_reads++;
    if (last_row != 4'b0000 && last_row != 4'b1111) fail($sformatf("partitions out of step, last row flags %b", last_row));
    if (last_row[0]) last_read_edge = edges + 1;
    if (tap_valid === 1'b1 && tap_edge < 0) begin
      tap_edge = edges;
      tap_word = tap_data;
      read_edge_at_tap = last_read_edge;
      reads_at_tap = finger_reads;
    end
  end

  initial begin
    #1_000_000;
    fail("watchdog: no tap within 1 ms");
  end

  initial begin
    int latency;

    repeat (4) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    trst_n = 1'b1;

    // every entry cleared, then user 0 and its finger 0
    stage('0);
    for (int u = 0; u < 64; u++) reg_wr(ADDR_COMMAND, {22'd0, 2'd0, 8'(u)});
    for (int f = 0; f < 256; f++) reg_wr(ADDR_COMMAND, {22'd0, 2'd1, 8'(f)});
    stage({64'd0, USER_ENTRY});
    reg_wr(ADDR_COMMAND, {22'd0, 2'd0, 8'd0});
    stage(FINGER_ENTRY);
    reg_wr(ADDR_COMMAND, {22'd0, 2'd1, 8'd0});
    reg_wr(ADDR_STATUS, 32'h1);
    reg_wr(ADDR_CONTROL, 32'h1);

    // window with tag (slot 0, pass 0) on every antenna
    for (int w = 0; w < WORDS; w++) begin
      @(negedge clk_core);
      res_valid = 1'b1;
      res_first = (w == 0);
      res_tag = 5'd0;
      res_data = {$urandom, $urandom};
      while (res_ready !== 4'b1111) @(negedge clk_core);
    end
    @(negedge clk_core);
    res_valid = 1'b0;

    wait (tap_edge >= 0);
    if (reads_at_tap != 1) fail($sformatf("%0d fingers were read before the tap, expected one", reads_at_tap));
    if (tap_word[119:112] !== 8'd0 || tap_word[121] !== 1'b0)
      fail($sformatf("the tap is not the refreshed finger 0: %h", tap_word));
    if (read_edge_at_tap < 0) fail("no last row read was seen");
    latency = tap_edge - read_edge_at_tap;
    $display("last row read at edge %0d, tap_valid set at edge %0d", read_edge_at_tap, tap_edge);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > LIMIT || latency <= 0) fail($sformatf("latency %0d cycles, limit %0d", latency, LIMIT));
    $display("LATENCY PASS %0d cycles, limit %0d", latency, LIMIT);
    $finish;
  end

endmodule
