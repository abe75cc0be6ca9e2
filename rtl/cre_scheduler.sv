// A pass starts when the windows of all antennas in the sector are full with one
// tag, after windows with an older tag have been released. The antennas in at
// the start form the pass's set, and the lowest-numbered of them gives its tag. The finger engine decides the fingers in
// order, and each is pushed to the tap update as a skip or as an issue that
// starts the long code and the partitions' read, at most one issue every
// ISSUE_GAP cycles. After the last read the windows are released, and the pass
// ends once the tap update is idle. CORR_CHIPS: 8 is built and simulated, 4
// elaborates.
module cre_scheduler #(
  parameter int CORR_CHIPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // control and status
  input  logic         ctl_run,
  input  logic [3:0]   antenna_off,
  input  logic [3:0]   first_waiting,
  input  logic         st_invalid,
  output logic         st_busy,
  output logic         ev_abandon,
  output logic [4:0]   ab_tag,
  output logic [3:0]   ab_mask,
  output logic         ev_pass_done,
  output logic [7:0]   skip_count,

  // memory BIST
  input  logic         drain_req,
  input  logic         bist_end,
  output logic         sched_idle,

  // partitions
  input  logic [3:0]   win_full,
  input  logic [19:0]  win_tag,
  output logic         bc_start,
  output logic [12:0]  bc_sample,
  output logic [3:0]   window_release,
  output logic [3:0]   pass_slot,
  output logic [3:0]   antenna_in,
  output logic [3:0]   pass_set,

  // long code
  output logic         code_start,
  output logic [24:0]  code_x,
  output logic         adv_start,
  output logic [24:0]  adv_x_in,
  output logic [3:0]   adv_slot_in,
  input  logic         adv_done,
  input  logic [24:0]  adv_x_out,
  input  logic [3:0]   adv_slot_out,

  // tap update
  output logic         ctx_valid,
  output logic         ctx_skip,
  output logic [7:0]   ctx_finger,
  output logic [127:0] ctx_entry,
  output logic [11:0]  ctx_offset,
  output logic [4:0]   ctx_tag,
  input  logic [1:0]   busy_slots,
  input  logic         tap_idle,
  input  logic         tap_accept,
  input  logic         wb_valid,
  input  logic [7:0]   wb_index,
  input  logic [127:0] wb_data,
  output logic         commit_valid,
  output logic         commit_user,
  output logic [7:0]   commit_index,

  // host commands
  input  logic         tbl_req,
  input  logic [1:0]   tbl_op,
  input  logic [7:0]   tbl_index,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_done,
  output logic [127:0] tbl_rdata,

  // tables
  output logic         user_men,
  output logic         user_wen,
  output logic         user_ren,
  output logic [5:0]   user_addr,
  output logic [63:0]  user_din,
  input  logic [63:0]  user_dout,
  output logic         finger_men,
  output logic         finger_wen,
  output logic         finger_ren,
  output logic [7:0]   finger_addr,
  output logic [127:0] finger_din,
  input  logic [127:0] finger_dout
);

  // A finger occupies the partitions' read for its code words and a few more
  // cycles, and the next start may come ISSUE_GAP cycles after it.
  localparam int         ISSUE_GAP = 1536 / CORR_CHIPS + 8;
  localparam int         GAP_WIDTH = $clog2(ISSUE_GAP);
  localparam logic [3:0] SETTLE    = 4'd8;

  // BIST hold, from the drain request until BIST has ended
  logic drained;
  logic hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else if (bist_end) begin
      drained <= 1'b0;
    end else if (drain_req) begin
      drained <= 1'b1;
    end
  end

  assign hold = drain_req || drained;

  // window tags of the antennas in
  logic [4:0] tag [4];
  logic [1:0] lowest_in;
  logic       any_in;
  logic       windows_full;
  logic       tags_equal;
  logic [3:0] newest;
  logic [4:0] newest_tag;
  logic [3:0] older;

  for (genvar a = 0; a < 4; a++) begin : g_tag
    assign tag[a] = win_tag[5*a +: 5];
  end

  always_comb begin
    lowest_in = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (antenna_in[a]) begin
        lowest_in = 2'(a);
      end
    end
    tags_equal = 1'b1;
    for (int a = 0; a < 4; a++) begin
      if (antenna_in[a] && tag[a] != tag[lowest_in]) begin
        tags_equal = 1'b0;
      end
    end
  end

  assign any_in       = antenna_in != '0;
  assign windows_full = &(win_full | ~antenna_in);

  // Tag t is at most 14 sequence steps ahead of tag b, modulo 30.
  function automatic logic not_older(input logic [4:0] t, input logic [4:0] b);
    if (t >= b) begin
      return (t - b) < 5'd15;
    end else begin
      return (b - t) > 5'd15;
    end
  endfunction

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      newest[a] = antenna_in[a];
      for (int b = 0; b < 4; b++) begin
        if (antenna_in[b] && !not_older(tag[a], tag[b])) begin
          newest[a] = 1'b0;
        end
      end
    end
    newest_tag = tag[lowest_in];
    for (int a = 3; a >= 0; a--) begin
      if (newest[a]) begin
        newest_tag = tag[a];
      end
    end
    for (int a = 0; a < 4; a++) begin
      older[a] = antenna_in[a] && tag[a] != newest_tag;
    end
  end

  // next group of old windows to release
  logic [3:0] abandon_pending;
  logic [4:0] group_tag;
  logic [3:0] group;

  always_comb begin
    group_tag = tag[0];
    for (int a = 3; a >= 0; a--) begin
      if (abandon_pending[a]) begin
        group_tag = tag[a];
      end
    end
    for (int a = 0; a < 4; a++) begin
      group[a] = abandon_pending[a] && tag[a] == group_tag;
    end
  end

  // engine
  logic         engine_start;
  logic         engine_ready;
  logic         engine_skip;
  logic         engine_done;
  logic         engine_busy;
  logic [7:0]   engine_finger;
  logic [12:0]  engine_sample;
  logic [63:0]  engine_user;
  logic         push;

  logic         sched_user_req;
  logic         sched_user_write;
  logic         sched_user_grant;
  logic         sched_user_valid;
  logic         sched_finger_req;
  logic         sched_finger_grant;
  logic         sched_finger_valid;
  logic [63:0]  user_capture;
  logic [127:0] finger_capture;
  logic         commit_pending;
  logic         commit_pending_user;
  logic [7:0]   commit_pending_index;
  logic         table_quiet;

  // pass sequence
  typedef enum logic [2:0] {
    P_IDLE,
    P_ABANDON,
    P_RUN,
    P_LAST_READ,
    P_RELEASE,
    P_FINISH
  } pass_t;

  pass_t                pass;
  logic [3:0]           settle;
  logic [4:0]           pass_tag;
  logic [GAP_WIDTH-1:0] gap;
  logic                 can_push;
  logic                 issue;
  logic                 skip_push;
  logic                 pass_start;

  assign pass_start = pass == P_IDLE && settle == '0 && !hold && any_in && windows_full && tags_equal &&
                      ctl_run && !st_invalid;
  assign engine_start = pass_start;

  // A waiting antenna comes back with the first word of a window held on its port, so that its first window
  // starts with the other antennas' next one. Its window is released as it comes back, which the scheduler may
  // do only while no finger read is running.
  logic       can_return;
  logic [3:0] come_back;
  logic [3:0] bc_release;
  logic [3:0] back_release;

  assign can_return = !hold && !bist_end &&
                      ((pass == P_IDLE && !pass_start) || pass == P_ABANDON || pass == P_RELEASE || pass == P_FINISH);
  assign come_back  = can_return ? first_waiting & ~antenna_in & ~antenna_off : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      antenna_in   <= '1;
      back_release <= '0;
    end else begin
      back_release <= come_back;
      if (bist_end) begin
        antenna_in <= ~antenna_off;
      end else begin
        antenna_in <= (antenna_in | come_back) & ~antenna_off;
      end
    end
  end

  assign window_release = bc_release | back_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_set <= '0;
    end else if (bist_end) begin
      pass_set <= '0;
    end else if (pass_start) begin
      pass_set <= antenna_in;
    end else if (pass == P_FINISH && settle == '0 && tap_idle) begin
      pass_set <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass            <= P_IDLE;
      settle          <= '0;
      pass_tag        <= '0;
      abandon_pending <= '0;
      bc_release      <= '0;
      ev_abandon      <= 1'b0;
      ab_tag          <= '0;
      ab_mask         <= '0;
      ev_pass_done    <= 1'b0;
    end else begin
      bc_release   <= '0;
      ev_abandon   <= 1'b0;
      ev_pass_done <= 1'b0;
      if (settle != '0) begin
        settle <= settle - 4'd1;
      end
      // a released window counts as empty only once its release has landed
      if (come_back != '0) begin
        settle <= SETTLE;
      end

      if (bist_end) begin
        // the partitions have cleared their windows themselves
        pass            <= P_IDLE;
        settle          <= SETTLE;
        abandon_pending <= '0;
      end else begin
        case (pass)
          P_IDLE: begin
            if (pass_start) begin
              pass     <= P_RUN;
              pass_tag <= tag[lowest_in];
            end else if (settle == '0 && !hold && any_in && windows_full && !tags_equal) begin
              pass            <= P_ABANDON;
              abandon_pending <= older;
            end
          end
          P_ABANDON: begin
            bc_release      <= group;
            ev_abandon      <= 1'b1;
            ab_tag          <= group_tag;
            ab_mask         <= group;
            abandon_pending <= abandon_pending & ~group;
            if ((abandon_pending & ~group) == '0) begin
              pass   <= P_IDLE;
              settle <= SETTLE;
            end
          end
          P_RUN: begin
            if (engine_done && !ctx_valid) begin
              pass <= P_LAST_READ;
            end
          end
          P_LAST_READ: begin
            // one cycle beyond the gap, so the release reaches the
            // partitions no earlier than a next start could
            if (gap == '0) begin
              pass <= P_RELEASE;
            end
          end
          P_RELEASE: begin
            bc_release <= '1;
            settle     <= SETTLE;
            pass       <= P_FINISH;
          end
          default: begin
            // P_FINISH
            if (settle == '0 && tap_idle) begin
              ev_pass_done <= 1'b1;
              settle       <= SETTLE;
              pass         <= P_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign st_busy   = pass == P_RUN || pass == P_LAST_READ || pass == P_RELEASE || pass == P_FINISH;
  assign pass_slot = pass_tag[4:1];
  assign ctx_tag   = pass_tag;

  // Pushes are one cycle apart, so busy_slots already counts the last one.
  assign can_push  = pass == P_RUN && engine_ready && !hold && !ctx_valid && busy_slots < 2'd2;
  assign issue     = can_push && !engine_skip && gap == '0;
  assign skip_push = can_push && engine_skip;
  assign push      = issue || skip_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (issue) begin
      gap <= GAP_WIDTH'(ISSUE_GAP - 1);
    end else if (gap != '0) begin
      gap <= gap - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (pass_start) begin
      skip_count <= '0;
    end else if (skip_push) begin
      skip_count <= skip_count + 8'd1;
    end
  end

  // The long code starts one cycle ahead of the partitions, because its first
  // word comes two cycles after its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_start <= 1'b0;
      bc_start   <= 1'b0;
      ctx_valid  <= 1'b0;
      ctx_skip   <= 1'b0;
    end else begin
      code_start <= issue;
      bc_start   <= code_start;
      ctx_valid  <= push;
      ctx_skip   <= skip_push;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bc_sample <= engine_sample;
    end
    if (push) begin
      ctx_finger <= engine_finger;
      ctx_offset <= engine_user[40:29];
    end
  end

  assign code_x      = engine_user[24:0];
  assign adv_x_in    = engine_user[24:0];
  assign adv_slot_in = engine_user[28:25];

  // idle for BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_idle <= 1'b0;
    end else begin
      sched_idle <= drain_req && (pass == P_IDLE || pass == P_RUN) && tap_idle && !ctx_valid &&
                    !code_start && !bc_start && !engine_busy && !adv_start && table_quiet;
    end
  end

  cre_sched_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (engine_start),
    .abort        (bist_end),
    .hold         (hold),
    .window_slot  (pass_tag[4:1]),
    .push         (push),
    .ready        (engine_ready),
    .skip         (engine_skip),
    .done         (engine_done),
    .busy         (engine_busy),
    .finger       (engine_finger),
    .sample       (engine_sample),
    .user_entry   (engine_user),
    .finger_entry (ctx_entry),
    .commit       (commit_pending),
    .commit_user  (commit_pending_user),
    .commit_index (commit_pending_index),
    .user_req     (sched_user_req),
    .user_write   (sched_user_write),
    .user_grant   (sched_user_grant),
    .user_valid   (sched_user_valid),
    .user_data    (user_capture),
    .finger_req   (sched_finger_req),
    .finger_grant (sched_finger_grant),
    .finger_valid (sched_finger_valid),
    .finger_data  (finger_capture),
    .adv_start    (adv_start),
    .adv_done     (adv_done),
    .adv_x        (adv_x_out),
    .adv_slot     (adv_slot_out)
  );

  cre_table_access u_table_access (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .host_block         (hold),
    .tap_accept         (tap_accept),
    .tbl_req            (tbl_req),
    .tbl_op             (tbl_op),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata),
    .sched_user_req     (sched_user_req),
    .sched_user_write   (sched_user_write),
    .sched_user_index   (engine_finger[7:2]),
    .sched_user_wdata   (engine_user),
    .sched_user_grant   (sched_user_grant),
    .sched_user_valid   (sched_user_valid),
    .sched_finger_req   (sched_finger_req),
    .sched_finger_index (engine_finger),
    .sched_finger_grant (sched_finger_grant),
    .sched_finger_valid (sched_finger_valid),
    .user_capture       (user_capture),
    .finger_capture     (finger_capture),
    .commit_pending       (commit_pending),
    .commit_pending_user  (commit_pending_user),
    .commit_pending_index (commit_pending_index),
    .commit_valid       (commit_valid),
    .commit_user        (commit_user),
    .commit_index       (commit_index),
    .wb_valid           (wb_valid),
    .wb_index           (wb_index),
    .wb_data            (wb_data),
    .user_men           (user_men),
    .user_wen           (user_wen),
    .user_ren           (user_ren),
    .user_addr          (user_addr),
    .user_din           (user_din),
    .user_dout          (user_dout),
    .finger_men         (finger_men),
    .finger_wen         (finger_wen),
    .finger_ren         (finger_ren),
    .finger_addr        (finger_addr),
    .finger_din         (finger_din),
    .finger_dout        (finger_dout),
    .quiet              (table_quiet)
  );

endmodule
