// Register port and register file. The clk_reg side takes a host request,
// holds its address, write flag and data, and raises a request level that is
// synchronized into clk_core; the core side captures the held request, performs
// the access and answers with an acknowledge level that is synchronized back,
// holding its read data until the request falls. All registers of the map live
// in clk_core, and a COMMAND access is acknowledged only after the table is done.
// The acknowledge synchronizer is cleared by either reset, so an acknowledge that
// the core raised before a core reset never reaches reg_ack; the held request is
// then taken again once the core is out of reset.
module cre_registers (
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         rst_core_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  output logic         ctl_run,
  output logic [3:0]   antenna_off,
  output logic         st_invalid,
  output logic         tbl_req,
  output logic [1:0]   tbl_op,
  output logic [7:0]   tbl_index,
  output logic [127:0] tbl_wdata,
  input  logic         tbl_done,
  input  logic [127:0] tbl_rdata,

  input  logic         st_busy,
  input  logic         st_bist,
  input  logic         ev_invalid,
  input  logic         ev_abandon,
  input  logic [4:0]   ab_tag,
  input  logic [3:0]   ab_mask,
  input  logic         ev_pass_done,
  input  logic [7:0]   skip_count,
  input  logic         ev_discard
);

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_STAGE0    = 12'h010;
  localparam logic [11:0] ADDR_COMMAND   = 12'h020;
  localparam logic [11:0] ADDR_PASSES    = 12'h024;
  localparam logic [11:0] ADDR_SKIPS     = 12'h028;
  localparam logic [11:0] ADDR_DISCARDS  = 12'h02C;
  localparam logic [31:0] ID_VALUE       = 32'h4352_4501;

  // clk_reg side

  logic        reg_rst_n;
  logic        host_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_ack;
  logic        ack_seen;
  logic [31:0] core_rdata;

  cre_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  // Either reset clears the acknowledge synchronizer at once; it leaves reset at
  // the second rising edge of clk_reg after both have risen.
  logic ack_rst_n;

  cre_reset_sync u_ack_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n && rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (ack_rst_n)
  );

  cre_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (ack_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // A new request waits until the core has dropped the previous acknowledge.
  // The fields load only when a request is accepted, so they stay still while
  // the core may capture them, even after a reset has cut the request.
  logic host_accept;

  assign host_accept = reg_req && !host_req && !reg_ack && !ack_seen;

  always_ff @(posedge clk_reg) begin
    if (host_accept) begin
      host_write <= reg_write;
      host_addr  <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_req <= 1'b0;
    end else if (host_req) begin
      host_req <= !ack_seen;
    end else begin
      host_req <= host_accept;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (host_req && ack_seen) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (host_req && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  // core side handshake

  logic        req_seen;
  logic        access_cycle;
  logic        table_wait;
  logic        request_lost;
  logic        request_start;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  cre_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (host_req),
    .q     (req_seen)
  );

  assign request_start = req_seen && !access_cycle && !table_wait && !core_ack;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else if (request_start) begin
      access_write <= host_write;
      access_addr  <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  logic write_cycle;
  logic write_control;
  logic write_status;
  logic write_command;
  logic table_read;
  logic table_finished;

  assign write_cycle    = access_cycle && access_write;
  assign write_control  = write_cycle && access_addr == ADDR_CONTROL;
  assign write_status   = write_cycle && access_addr == ADDR_STATUS;
  assign write_command  = write_cycle && access_addr == ADDR_COMMAND;
  assign table_read     = access_wdata[9];
  assign table_finished = table_wait && tbl_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_cycle <= 1'b0;
    end else begin
      access_cycle <= request_start;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
    end else if (write_command) begin
      table_wait <= 1'b1;
    end else if (tbl_done) begin
      table_wait <= 1'b0;
    end
  end

  // A request that falls while the table works was cut by a clk_reg reset.
  // It finishes without an acknowledge, so that a repeated request is not
  // answered by this one.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request_lost <= 1'b0;
    end else begin
      request_lost <= table_wait && !tbl_done && (request_lost || !req_seen);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access_cycle && !write_command) begin
      core_ack <= 1'b1;
    end else if (table_finished && !request_lost && req_seen) begin
      core_ack <= 1'b1;
    end else if (!req_seen) begin
      core_ack <= 1'b0;
    end
  end

  // table command
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= write_command;
    end
  end

  assign tbl_op    = access_wdata[9:8];
  assign tbl_index = access_wdata[7:0];

  // control and status
  logic       clear_abandoned;
  logic       abandoned;
  logic [4:0] aband_tag;
  logic [3:0] aband_mask;

  assign clear_abandoned = write_status && access_wdata[3];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ctl_run <= 1'b0;
    end else if (write_control) begin
      ctl_run <= access_wdata[0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      antenna_off <= '0;
    end else if (write_control) begin
      antenna_off <= access_wdata[7:4];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      st_invalid <= 1'b1;
    end else if (ev_invalid) begin
      st_invalid <= 1'b1;
    end else if (write_status && access_wdata[0]) begin
      st_invalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (ev_abandon) begin
      abandoned <= 1'b1;
    end else if (clear_abandoned) begin
      abandoned <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      aband_tag <= '0;
    end else if (ev_abandon) begin
      aband_tag <= ab_tag;
    end
  end

  // Releases of one tag may come one antenna at a time, so the mask collects
  // them until the tag changes or the host clears bit 3.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      aband_mask <= '0;
    end else if (ev_abandon) begin
      if (abandoned && !clear_abandoned && ab_tag == aband_tag) begin
        aband_mask <= aband_mask | ab_mask;
      end else begin
        aband_mask <= ab_mask;
      end
    end else if (clear_abandoned) begin
      aband_mask <= '0;
    end
  end

  // counters
  logic [15:0] pass_count;
  logic [15:0] discard_count;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else if (ev_pass_done) begin
      pass_count <= pass_count + 16'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else if (ev_discard) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // staging register, one clock gate per word
  logic [3:0] stage_clk;

  for (genvar word = 0; word < 4; word++) begin : g_stage
    logic        load_host;
    logic        load_table;
    logic [31:0] stage_word;

    assign load_host  = write_cycle && access_addr == ADDR_STAGE0 + 12'(4 * word);
    assign load_table = table_finished && table_read && (word < 2 || access_wdata[8]);

    cre_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (load_host || load_table),
      .test_enable (scan_en),
      .gclk        (stage_clk[word])
    );

    always_ff @(posedge stage_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        stage_word <= '0;
      end else if (load_table) begin
        stage_word <= tbl_rdata[32*word +: 32];
      end else begin
        stage_word <= access_wdata;
      end
    end

    assign tbl_wdata[32*word +: 32] = stage_word;
  end

  // read data, held while core_ack is up
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         read_value = {24'd0, antenna_off, 3'd0, ctl_run};
      ADDR_STATUS:          read_value = {16'd0, aband_mask, 3'd0, aband_tag, abandoned, st_bist, st_busy, st_invalid};
      ADDR_STAGE0:          read_value = tbl_wdata[31:0];
      ADDR_STAGE0 + 12'h4:  read_value = tbl_wdata[63:32];
      ADDR_STAGE0 + 12'h8:  read_value = tbl_wdata[95:64];
      ADDR_STAGE0 + 12'hC:  read_value = tbl_wdata[127:96];
      ADDR_PASSES:          read_value = {16'd0, pass_count};
      ADDR_SKIPS:           read_value = {24'd0, skip_count};
      ADDR_DISCARDS:        read_value = {16'd0, discard_count};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (access_cycle) begin
      core_rdata <= read_value;
    end
  end

endmodule
