// Access to the user and finger tables. Each table port is arbitrated a cycle
// ahead into an operation register that drives the macro, and the finger port
// is kept free in the cycle after a tap acceptance for the tap update's
// write-back. Scheduler and host share the other cycles in turn, the host only
// outside BIST, and read data land in clock-gated capture registers.
module cre_table_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         host_block,
  input  logic         tap_accept,

  // host commands
  input  logic         tbl_req,
  input  logic [1:0]   tbl_op,
  input  logic [7:0]   tbl_index,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_done,
  output logic [127:0] tbl_rdata,

  // scheduler requests
  input  logic         sched_user_req,
  input  logic         sched_user_write,
  input  logic [5:0]   sched_user_index,
  input  logic [63:0]  sched_user_wdata,
  output logic         sched_user_grant,
  output logic         sched_user_valid,
  input  logic         sched_finger_req,
  input  logic [7:0]   sched_finger_index,
  output logic         sched_finger_grant,
  output logic         sched_finger_valid,
  output logic [63:0]  user_capture,
  output logic [127:0] finger_capture,

  // host commit waiting for its port, and in its write cycle
  output logic         commit_pending,
  output logic         commit_pending_user,
  output logic [7:0]   commit_pending_index,
  output logic         commit_valid,
  output logic         commit_user,
  output logic [7:0]   commit_index,

  // finger write-back
  input  logic         wb_valid,
  input  logic [7:0]   wb_index,
  input  logic [127:0] wb_data,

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
  input  logic [127:0] finger_dout,

  output logic         quiet
);

  // pending host command
  logic       host_pending;
  logic [1:0] host_op;
  logic [7:0] host_index;

  logic       host_user_req;
  logic       host_finger_req;
  logic       host_write;

  assign host_write      = !host_op[1];
  assign host_user_req   = host_pending && !host_op[0] && !host_block;
  assign host_finger_req = host_pending &&  host_op[0] && !host_block;

  // arbitration
  logic user_host_turn;
  logic finger_host_turn;
  logic grant_user_host;
  logic grant_finger_host;

  assign grant_user_host    = host_user_req && (!sched_user_req || user_host_turn);
  assign sched_user_grant   = sched_user_req && !grant_user_host;

  assign grant_finger_host  = host_finger_req && !tap_accept && (!sched_finger_req || finger_host_turn);
  assign sched_finger_grant = sched_finger_req && !tap_accept && !grant_finger_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_op      <= '0;
      host_index   <= '0;
    end else if (tbl_req) begin
      host_pending <= 1'b1;
      host_op      <= tbl_op;
      host_index   <= tbl_index;
    end else if (grant_user_host || grant_finger_host) begin
      host_pending <= 1'b0;
    end
  end

  // The host takes the next contested cycle after losing one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_host_turn   <= 1'b0;
      finger_host_turn <= 1'b0;
    end else begin
      if (grant_user_host) begin
        user_host_turn <= 1'b0;
      end else if (host_user_req && sched_user_grant) begin
        user_host_turn <= 1'b1;
      end
      if (grant_finger_host) begin
        finger_host_turn <= 1'b0;
      end else if (host_finger_req && sched_finger_grant) begin
        finger_host_turn <= 1'b1;
      end
    end
  end

  assign commit_pending       = host_pending && host_write;
  assign commit_pending_user  = !host_op[0];
  assign commit_pending_index = host_op[0] ? host_index : {2'b00, host_index[5:0]};

  // operation registers
  logic       user_op;
  logic       user_op_write;
  logic       user_op_host;
  logic [5:0] user_op_index;
  logic       finger_op;
  logic       finger_op_write;
  logic       finger_op_host;
  logic [7:0] finger_op_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_op       <= 1'b0;
      user_op_write <= 1'b0;
      user_op_host  <= 1'b0;
      user_op_index <= '0;
    end else begin
      user_op <= grant_user_host || sched_user_grant;
      if (grant_user_host) begin
        user_op_write <= host_write;
        user_op_host  <= 1'b1;
        user_op_index <= host_index[5:0];
      end else if (sched_user_grant) begin
        user_op_write <= sched_user_write;
        user_op_host  <= 1'b0;
        user_op_index <= sched_user_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_op       <= 1'b0;
      finger_op_write <= 1'b0;
      finger_op_host  <= 1'b0;
      finger_op_index <= '0;
    end else begin
      finger_op <= grant_finger_host || sched_finger_grant;
      if (grant_finger_host) begin
        finger_op_write <= host_write;
        finger_op_host  <= 1'b1;
        finger_op_index <= host_index;
      end else if (sched_finger_grant) begin
        finger_op_write <= 1'b0;
        finger_op_host  <= 1'b0;
        finger_op_index <= sched_finger_index;
      end
    end
  end

  // The tap update writes back in the cycle after an acceptance, which the
  // arbitration has kept free, so an operation never meets a write-back.
  finger_port_free : assert property (
    @(posedge clk) disable iff (!rst_n) wb_valid |-> !finger_op
  );

  // user table port
  assign user_men  = user_op;
  assign user_wen  = user_op && user_op_write;
  assign user_ren  = user_op && !user_op_write;
  assign user_addr = user_op_index;
  assign user_din  = user_op_host ? tbl_wdata[63:0] : sched_user_wdata;

  // finger table port
  assign finger_men  = wb_valid || finger_op;
  assign finger_wen  = wb_valid || (finger_op && finger_op_write);
  assign finger_ren  = !wb_valid && finger_op && !finger_op_write;
  assign finger_addr = wb_valid ? wb_index : finger_op_index;
  assign finger_din  = wb_valid ? wb_data : tbl_wdata;

  assign commit_user  = user_op && user_op_host && user_op_write;
  assign commit_valid = commit_user || (finger_op && finger_op_host && finger_op_write);
  assign commit_index = commit_user ? {2'b00, user_op_index} : finger_op_index;

  // read tracking
  logic user_read;
  logic user_read_host;
  logic user_ready;
  logic user_ready_host;
  logic finger_read;
  logic finger_read_host;
  logic finger_ready;
  logic finger_ready_host;
  logic write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_read         <= 1'b0;
      user_read_host    <= 1'b0;
      user_ready        <= 1'b0;
      user_ready_host   <= 1'b0;
      finger_read       <= 1'b0;
      finger_read_host  <= 1'b0;
      finger_ready      <= 1'b0;
      finger_ready_host <= 1'b0;
      write_done        <= 1'b0;
    end else begin
      user_read         <= user_ren;
      user_read_host    <= user_op_host;
      user_ready        <= user_read;
      user_ready_host   <= user_read && user_read_host;
      finger_read       <= finger_ren;
      finger_read_host  <= finger_op_host;
      finger_ready      <= finger_read;
      finger_ready_host <= finger_read && finger_read_host;
      write_done        <= commit_valid;
    end
  end

  // capture registers
  logic user_gclk;
  logic finger_gclk;

  cre_clock_gate u_user_capture_gate (
    .clk         (clk),
    .enable      (user_read),
    .test_enable (scan_en),
    .gclk        (user_gclk)
  );

  cre_clock_gate u_finger_capture_gate (
    .clk         (clk),
    .enable      (finger_read),
    .test_enable (scan_en),
    .gclk        (finger_gclk)
  );

  always_ff @(posedge user_gclk) begin
    user_capture <= user_dout;
  end

  always_ff @(posedge finger_gclk) begin
    finger_capture <= finger_dout;
  end

  assign sched_user_valid   = user_ready && !user_ready_host;
  assign sched_finger_valid = finger_ready && !finger_ready_host;

  // host completion
  assign tbl_done  = write_done || user_ready_host || finger_ready_host;
  assign tbl_rdata = user_ready_host ? {64'd0, user_capture} : finger_capture;

  assign quiet = !(user_op || finger_op || wb_valid || user_read || finger_read || user_ready || finger_ready);

endmodule
