// Memory BIST sequencer of the top. A rising run level from the TAP asks the
// scheduler to drain; once it is idle, the partitions' engines and the top's own
// March C- engines for the user and finger tables start together. When all are
// done the 19 fail bits are held with done until run falls, which ends BIST.
// A BIST that has started always runs to its end; if run fell meanwhile, no
// result is offered.
module cre_mbist_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run_tck,

  output logic        bist_done,
  output logic [18:0] bist_fail,
  output logic        drain_req,
  input  logic        sched_idle,
  output logic        bist_active,
  output logic        bist_end,

  output logic        mbist_start,
  input  logic [3:0]  mbist_done,
  input  logic [15:0] mbist_fail,

  output logic        ut_bist_en,
  output logic        ut_bist_men,
  output logic        ut_bist_wen,
  output logic        ut_bist_ren,
  output logic [5:0]  ut_bist_addr,
  output logic [63:0] ut_bist_din,
  input  logic [63:0] ut_bist_dout,

  output logic        ft_bist_en,
  output logic        ft_bist_men,
  output logic        ft_bist_wen,
  output logic        ft_bist_ren,
  output logic [7:0]  ft_bist_addr,
  output logic [63:0] ft_bist_din,
  input  logic [63:0] ft_bist_dout0,
  input  logic [63:0] ft_bist_dout1
);

  logic run_seen;

  cre_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_run_tck),
    .q     (run_seen)
  );

  // own engines
  logic       user_done;
  logic       user_fail;
  logic       finger_done;
  logic [1:0] finger_fail;

  cre_march #(.AW(6), .NMEM(1)) u_user_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (mbist_start),
    .done      (user_done),
    .fail      (user_fail),
    .bist_en   (ut_bist_en),
    .bist_men  (ut_bist_men),
    .bist_wen  (ut_bist_wen),
    .bist_ren  (ut_bist_ren),
    .bist_addr (ut_bist_addr),
    .bist_din  (ut_bist_din),
    .bist_dout (ut_bist_dout)
  );

  cre_march #(.AW(8), .NMEM(2)) u_finger_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (mbist_start),
    .done      (finger_done),
    .fail      (finger_fail),
    .bist_en   (ft_bist_en),
    .bist_men  (ft_bist_men),
    .bist_wen  (ft_bist_wen),
    .bist_ren  (ft_bist_ren),
    .bist_addr (ft_bist_addr),
    .bist_din  (ft_bist_din),
    .bist_dout ({ft_bist_dout1, ft_bist_dout0})
  );

  // sequence
  logic all_done;
  logic any_done;
  logic cancelled;
  logic finish;

  assign all_done = &mbist_done && user_done && finger_done;
  assign any_done = |mbist_done || user_done || finger_done;

  assign finish = (mbist_start && !bist_done && all_done && (cancelled || !run_seen))
               || (bist_done && !run_seen);

  // Start only once every engine shows done low again, so that a quick
  // second request cannot take the last run's done for its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_req <= 1'b0;
    end else if (finish) begin
      drain_req <= 1'b0;
    end else if (run_seen) begin
      drain_req <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else if (finish) begin
      mbist_start <= 1'b0;
    end else if (drain_req && sched_idle && !any_done) begin
      mbist_start <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancelled <= 1'b0;
    end else if (finish) begin
      cancelled <= 1'b0;
    end else if (drain_req && !run_seen) begin
      cancelled <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else if (finish) begin
      bist_done <= 1'b0;
    end else if (mbist_start && all_done && run_seen && !cancelled) begin
      bist_done <= 1'b1;
    end
  end

  // fail bits held with done, for the TAP's capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (finish) begin
      bist_fail <= '0;
    end else if (mbist_start && !bist_done && all_done && run_seen && !cancelled) begin
      bist_fail <= {finger_fail, user_fail, mbist_fail};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_end <= 1'b0;
    end else begin
      bist_end <= finish;
    end
  end

  assign bist_active = drain_req;

endmodule
