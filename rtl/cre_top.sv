// Channel re-estimator top. Four antenna partitions hold the windows and
// correlate, the scheduler walks the fingers of a pass and broadcasts each
// finger's start and code words to all four, and the tap update turns the four
// correlation returns into the refined tap. Register port, TAP and memory BIST
// sit beside them. CORR_CHIPS: 8 is built and simulated, 4 elaborates. The
// hardened partitions take their own default of CORR_CHIPS, so the two defaults
// change together.
module cre_top #(
  parameter int CORR_CHIPS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         res0_valid,
  output logic         res0_ready,
  input  logic         res0_first,
  input  logic [4:0]   res0_tag,
  input  logic [63:0]  res0_data,
  input  logic         res1_valid,
  output logic         res1_ready,
  input  logic         res1_first,
  input  logic [4:0]   res1_tag,
  input  logic [63:0]  res1_data,
  input  logic         res2_valid,
  output logic         res2_ready,
  input  logic         res2_first,
  input  logic [4:0]   res2_tag,
  input  logic [63:0]  res2_data,
  input  logic         res3_valid,
  output logic         res3_ready,
  input  logic         res3_first,
  input  logic [4:0]   res3_tag,
  input  logic [63:0]  res3_data,

  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [127:0] tap_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int CODE_WIDTH = 2 * CORR_CHIPS;

  logic rst_n;

  cre_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // registers and status
  logic         ctl_run;
  logic [3:0]   antenna_off;
  logic [3:0]   antenna_in;
  logic [3:0]   pass_set;
  logic         st_invalid;
  logic         st_busy;
  logic         tbl_req;
  logic [1:0]   tbl_op;
  logic [7:0]   tbl_index;
  logic [127:0] tbl_wdata;
  logic         tbl_done;
  logic [127:0] tbl_rdata;
  logic         ev_abandon;
  logic [4:0]   ab_tag;
  logic [3:0]   ab_mask;
  logic         ev_pass_done;
  logic [7:0]   skip_count;
  logic         discard;

  // BIST
  logic         bist_run;
  logic         bist_done;
  logic [18:0]  bist_fail;
  logic         drain_req;
  logic         sched_idle;
  logic         bist_active;
  logic         bist_end;
  logic         mbist_start;
  logic [3:0]   mbist_done;
  logic [15:0]  mbist_fail;

  logic         ut_bist_en;
  logic         ut_bist_men;
  logic         ut_bist_wen;
  logic         ut_bist_ren;
  logic [5:0]   ut_bist_addr;
  logic [63:0]  ut_bist_din;
  logic         ft_bist_en;
  logic         ft_bist_men;
  logic         ft_bist_wen;
  logic         ft_bist_ren;
  logic [7:0]   ft_bist_addr;
  logic [63:0]  ft_bist_din;

  // tables
  logic         user_men;
  logic         user_wen;
  logic         user_ren;
  logic [5:0]   user_addr;
  logic [63:0]  user_din;
  logic [63:0]  user_dout;
  logic         finger_men;
  logic         finger_wen;
  logic         finger_ren;
  logic [7:0]   finger_addr;
  logic [127:0] finger_din;
  logic [127:0] finger_dout;

  // scheduler, long code and tap update
  logic                  sched_bc_start;
  logic [12:0]           sched_bc_sample;
  logic [3:0]            sched_bc_release;
  logic [3:0]            pass_slot;
  logic                  code_start;
  logic [24:0]           code_x;
  logic                  code_valid;
  logic [CODE_WIDTH-1:0] code_data;
  logic [5:0]            pilot_bits;
  logic                  adv_start;
  logic [24:0]           adv_x_in;
  logic [3:0]            adv_slot_in;
  logic                  adv_done;
  logic [24:0]           adv_x_out;
  logic [3:0]            adv_slot_out;

  logic                  ctx_valid;
  logic                  ctx_skip;
  logic [7:0]            ctx_finger;
  logic [127:0]          ctx_entry;
  logic [11:0]           ctx_offset;
  logic [4:0]            ctx_tag;
  logic [1:0]            busy_slots;
  logic                  tap_idle;
  logic                  wb_valid;
  logic [7:0]            wb_index;
  logic [127:0]          wb_data;
  logic                  commit_valid;
  logic                  commit_user;
  logic [7:0]            commit_index;

  // partition outputs
  logic [3:0]            win_full;
  logic [19:0]           win_tag;
  logic [3:0]            corr_valid;
  logic [59:0]           corr_data [4];

  // broadcast bundle, one register stage to every partition
  logic                  bc_start;
  logic [12:0]           bc_sample;
  logic [5:0]            bc_pilot;
  logic [CODE_WIDTH-1:0] bc_code;
  logic [3:0]            bc_release;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bc_start   <= 1'b0;
      bc_release <= '0;
    end else begin
      bc_start   <= sched_bc_start;
      bc_release <= sched_bc_release;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sched_bc_start) begin
      bc_sample <= sched_bc_sample;
      bc_pilot  <= pilot_bits;
    end
    bc_code <= code_data;
  end

  // correlation transport, two stages
  logic        corr_valid_near;
  logic        corr_valid_far;
  logic [59:0] corr_near [4];
  logic [59:0] corr_far [4];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid_near <= 1'b0;
      corr_valid_far  <= 1'b0;
    end else begin
      corr_valid_near <= corr_valid[0];
      corr_valid_far  <= corr_valid_near;
    end
  end

  // The transport has its own copy of the pass's set, an edge behind the scheduler's and placed beside it. A
  // pass's first return comes hundreds of edges after its start, and its last before the set clears.
  logic [3:0] corr_set;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      corr_set <= '0;
    end else begin
      corr_set <= pass_set;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int a = 0; a < 4; a++) begin
      corr_near[a] <= corr_set[a] ? corr_data[a] : '0;
      corr_far[a]  <= corr_near[a];
    end
  end

  // The partitions return at the same latency, so antenna 0 stands for all.
  corr_returns_aligned : assert property (
    @(posedge clk_core) disable iff (!rst_n) corr_valid == '0 || corr_valid == '1
  );

  // partitions
  logic         res_valid [4];
  logic         res_ready [4];
  logic         res_first [4];
  logic [4:0]   res_tag [4];
  logic [63:0]  res_data [4];

  // Port gates. An antenna that is not in drains its stream, and one that has just come back in stays closed
  // until its release has landed in the partition. A waiting antenna holds a first word at its port instead of
  // draining it, so that the window it will come back for starts with that word.
  logic [3:0] in_delayed;
  logic [3:0] in_settled;
  logic [3:0] port_open;
  logic [3:0] port_drain;
  logic [3:0] port_wait;
  logic [3:0] first_word;
  logic [3:0] valid_word;
  logic [3:0] first_held;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      in_delayed <= '1;
      in_settled <= '1;
      port_open  <= '1;
      port_drain <= '0;
      port_wait  <= '0;
      first_held <= '0;
    end else begin
      in_delayed <= antenna_in;
      in_settled <= in_delayed;
      port_open  <= antenna_in & in_delayed & in_settled;
      port_drain <= ~antenna_in;
      port_wait  <= ~antenna_in & ~antenna_off;
      first_held <= port_wait & valid_word & first_word;
    end
  end

  assign first_word = {res3_first, res2_first, res1_first, res0_first};
  assign valid_word = {res3_valid, res2_valid, res1_valid, res0_valid};

  assign res_valid[0] = res0_valid && port_open[0];
  assign res_valid[1] = res1_valid && port_open[1];
  assign res_valid[2] = res2_valid && port_open[2];
  assign res_valid[3] = res3_valid && port_open[3];
  assign res_first[0] = res0_first;
  assign res_first[1] = res1_first;
  assign res_first[2] = res2_first;
  assign res_first[3] = res3_first;
  assign res_tag[0]   = res0_tag;
  assign res_tag[1]   = res1_tag;
  assign res_tag[2]   = res2_tag;
  assign res_tag[3]   = res3_tag;
  assign res_data[0]  = res0_data;
  assign res_data[1]  = res1_data;
  assign res_data[2]  = res2_data;
  assign res_data[3]  = res3_data;
  assign res0_ready   = (res_ready[0] && port_open[0]) || (port_drain[0] && !(port_wait[0] && first_word[0]));
  assign res1_ready   = (res_ready[1] && port_open[1]) || (port_drain[1] && !(port_wait[1] && first_word[1]));
  assign res2_ready   = (res_ready[2] && port_open[2]) || (port_drain[2] && !(port_wait[2] && first_word[2]));
  assign res3_ready   = (res_ready[3] && port_open[3]) || (port_drain[3] && !(port_wait[3] && first_word[3]));

  // A release lands in the partition two edges after the scheduler issues it, and a first word that arrives
  // with it is dropped, so no word may reach a partition while its release is on the way.
  for (genvar a = 0; a < 4; a++) begin : g_release_check
    no_word_before_release : assert property (
      @(posedge clk_core) disable iff (!rst_n) !(res_valid[a] && res_ready[a] && (sched_bc_release[a] || bc_release[a]))
    );
  end

  cre_antenna u_ant0 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready[0]),
    .res_first   (res_first[0]),
    .res_tag     (res_tag[0]),
    .res_data    (res_data[0]),
    .bc_start    (bc_start),
    .bc_sample   (bc_sample),
    .bc_pilot    (bc_pilot),
    .bc_code     (bc_code),
    .bc_release  (bc_release[0]),
    .win_full    (win_full[0]),
    .win_tag     (win_tag[4:0]),
    .corr_valid  (corr_valid[0]),
    .corr_data   (corr_data[0]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[0]),
    .mbist_fail  (mbist_fail[3:0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  cre_antenna u_ant1 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready[1]),
    .res_first   (res_first[1]),
    .res_tag     (res_tag[1]),
    .res_data    (res_data[1]),
    .bc_start    (bc_start),
    .bc_sample   (bc_sample),
    .bc_pilot    (bc_pilot),
    .bc_code     (bc_code),
    .bc_release  (bc_release[1]),
    .win_full    (win_full[1]),
    .win_tag     (win_tag[9:5]),
    .corr_valid  (corr_valid[1]),
    .corr_data   (corr_data[1]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[1]),
    .mbist_fail  (mbist_fail[7:4]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  cre_antenna u_ant2 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .res_valid   (res_valid[2]),
    .res_ready   (res_ready[2]),
    .res_first   (res_first[2]),
    .res_tag     (res_tag[2]),
    .res_data    (res_data[2]),
    .bc_start    (bc_start),
    .bc_sample   (bc_sample),
    .bc_pilot    (bc_pilot),
    .bc_code     (bc_code),
    .bc_release  (bc_release[2]),
    .win_full    (win_full[2]),
    .win_tag     (win_tag[14:10]),
    .corr_valid  (corr_valid[2]),
    .corr_data   (corr_data[2]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[2]),
    .mbist_fail  (mbist_fail[11:8]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  cre_antenna u_ant3 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .res_valid   (res_valid[3]),
    .res_ready   (res_ready[3]),
    .res_first   (res_first[3]),
    .res_tag     (res_tag[3]),
    .res_data    (res_data[3]),
    .bc_start    (bc_start),
    .bc_sample   (bc_sample),
    .bc_pilot    (bc_pilot),
    .bc_code     (bc_code),
    .bc_release  (bc_release[3]),
    .win_full    (win_full[3]),
    .win_tag     (win_tag[19:15]),
    .corr_valid  (corr_valid[3]),
    .corr_data   (corr_data[3]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done[3]),
    .mbist_fail  (mbist_fail[15:12]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // scheduler
  cre_scheduler #(.CORR_CHIPS(CORR_CHIPS)) u_scheduler (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ctl_run      (ctl_run),
    .antenna_off  (antenna_off),
    .first_waiting(first_held),
    .st_invalid   (st_invalid),
    .st_busy      (st_busy),
    .ev_abandon   (ev_abandon),
    .ab_tag       (ab_tag),
    .ab_mask      (ab_mask),
    .ev_pass_done (ev_pass_done),
    .skip_count   (skip_count),
    .drain_req    (drain_req),
    .bist_end     (bist_end),
    .sched_idle   (sched_idle),
    .win_full     (win_full),
    .win_tag      (win_tag),
    .bc_start     (sched_bc_start),
    .bc_sample    (sched_bc_sample),
    .window_release(sched_bc_release),
    .pass_slot    (pass_slot),
    .antenna_in   (antenna_in),
    .pass_set     (pass_set),
    .code_start   (code_start),
    .code_x       (code_x),
    .adv_start    (adv_start),
    .adv_x_in     (adv_x_in),
    .adv_slot_in  (adv_slot_in),
    .adv_done     (adv_done),
    .adv_x_out    (adv_x_out),
    .adv_slot_out (adv_slot_out),
    .ctx_valid    (ctx_valid),
    .ctx_skip     (ctx_skip),
    .ctx_finger   (ctx_finger),
    .ctx_entry    (ctx_entry),
    .ctx_offset   (ctx_offset),
    .ctx_tag      (ctx_tag),
    .busy_slots   (busy_slots),
    .tap_idle     (tap_idle),
    .tap_accept   (tap_valid && tap_ready),
    .wb_valid     (wb_valid),
    .wb_index     (wb_index),
    .wb_data      (wb_data),
    .commit_valid (commit_valid),
    .commit_user  (commit_user),
    .commit_index (commit_index),
    .tbl_req      (tbl_req),
    .tbl_op       (tbl_op),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata),
    .user_men     (user_men),
    .user_wen     (user_wen),
    .user_ren     (user_ren),
    .user_addr    (user_addr),
    .user_din     (user_din),
    .user_dout    (user_dout),
    .finger_men   (finger_men),
    .finger_wen   (finger_wen),
    .finger_ren   (finger_ren),
    .finger_addr  (finger_addr),
    .finger_din   (finger_din),
    .finger_dout  (finger_dout)
  );

  cre_long_code #(.CORR_CHIPS(CORR_CHIPS)) u_long_code (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .start        (code_start),
    .start_x      (code_x),
    .start_slot   (pass_slot),
    .code_valid   (code_valid),
    .code_data    (code_data),
    .pilot_slot   (pass_slot),
    .pilot_bits   (pilot_bits),
    .adv_start    (adv_start),
    .adv_x_in     (adv_x_in),
    .adv_slot_in  (adv_slot_in),
    .adv_done     (adv_done),
    .adv_x_out    (adv_x_out),
    .adv_slot_out (adv_slot_out)
  );

  // The partitions count the code words from their start, so the valid flag
  // is only checked here.
  code_word_with_start : assert property (
    @(posedge clk_core) disable iff (!rst_n) bc_start |-> code_valid
  );

  cre_tap_update u_tap_update (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .ctx_valid    (ctx_valid),
    .ctx_skip     (ctx_skip),
    .ctx_finger   (ctx_finger),
    .ctx_entry    (ctx_entry),
    .ctx_offset   (ctx_offset),
    .ctx_tag      (ctx_tag),
    .busy_slots   (busy_slots),
    .pass_set     (pass_set),
    .corr_valid   (corr_valid_far),
    .corr_data0   (corr_far[0]),
    .corr_data1   (corr_far[1]),
    .corr_data2   (corr_far[2]),
    .corr_data3   (corr_far[3]),
    .commit_valid (commit_valid),
    .commit_user  (commit_user),
    .commit_index (commit_index),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready),
    .tap_data     (tap_data),
    .wb_valid     (wb_valid),
    .wb_index     (wb_index),
    .wb_data      (wb_data),
    .discard      (discard),
    .idle         (tap_idle)
  );

  // tables
  cre_sram #(.DEPTH(64)) u_user_table (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (user_men),
    .wen       (user_wen),
    .ren       (user_ren),
    .addr      (user_addr),
    .din       (user_din),
    .dout      (user_dout),
    .bist_en   (ut_bist_en),
    .bist_men  (ut_bist_men),
    .bist_wen  (ut_bist_wen),
    .bist_ren  (ut_bist_ren),
    .bist_addr (ut_bist_addr),
    .bist_din  (ut_bist_din)
  );

  cre_finger_table u_finger_table (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .men       (finger_men),
    .wen       (finger_wen),
    .ren       (finger_ren),
    .addr      (finger_addr),
    .din       (finger_din),
    .dout      (finger_dout),
    .bist_en   (ft_bist_en),
    .bist_men  (ft_bist_men),
    .bist_wen  (ft_bist_wen),
    .bist_ren  (ft_bist_ren),
    .bist_addr (ft_bist_addr),
    .bist_din  (ft_bist_din)
  );

  // register port
  cre_registers u_registers (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rst_core_n   (rst_core_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .ctl_run      (ctl_run),
    .antenna_off  (antenna_off),
    .st_invalid   (st_invalid),
    .tbl_req      (tbl_req),
    .tbl_op       (tbl_op),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata),
    .st_busy      (st_busy),
    .st_bist      (bist_active),
    .ev_invalid   (bist_end),
    .ev_abandon   (ev_abandon),
    .ab_tag       (ab_tag),
    .ab_mask      (ab_mask),
    .ev_pass_done (ev_pass_done),
    .skip_count   (skip_count),
    .ev_discard   (discard)
  );

  // TAP and memory BIST
  cre_jtag u_jtag (
    .tck        (tck),
    .trst_n     (trst_n),
    .rst_core_n (rst_core_n),
    .scan_mode  (scan_mode),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_run   (bist_run),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  cre_mbist_top u_mbist_top (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .bist_run_tck  (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .drain_req     (drain_req),
    .sched_idle    (sched_idle),
    .bist_active   (bist_active),
    .bist_end      (bist_end),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .ut_bist_en    (ut_bist_en),
    .ut_bist_men   (ut_bist_men),
    .ut_bist_wen   (ut_bist_wen),
    .ut_bist_ren   (ut_bist_ren),
    .ut_bist_addr  (ut_bist_addr),
    .ut_bist_din   (ut_bist_din),
    .ut_bist_dout  (user_dout),
    .ft_bist_en    (ft_bist_en),
    .ft_bist_men   (ft_bist_men),
    .ft_bist_wen   (ft_bist_wen),
    .ft_bist_ren   (ft_bist_ren),
    .ft_bist_addr  (ft_bist_addr),
    .ft_bist_din   (ft_bist_din),
    .ft_bist_dout0 (finger_dout[63:0]),
    .ft_bist_dout1 (finger_dout[127:64])
  );

endmodule
