// Test access port for memory BIST. An IEEE 1149.1 controller with a 4-bit
// instruction register selects IDCODE, BYPASS, MBIST_CTRL (the run bit) or
// MBIST_STAT (done and the 19 fail bits, taken from clk_core while the
// synchronized done is 1). Every register works on the rising edge of tck, and
// tdo is loaded with the bit that a standard TAP would drive after the following
// falling edge, so the next device sees the same value at its next rising edge.
// trst_n resets the controller directly, with no synchronizer: IEEE 1149.1 holds TMS
// high while TRST* rises, so Test-Logic-Reset is its own successor and the edge that
// first sees the release makes no difference. The done synchronizer is cleared by
// trst_n or, outside scan_mode, rst_core_n, so done reads 0 at the TAP from the
// moment a core reset clears the BIST sequencer; it leaves reset at the second
// rising edge of tck after both have risen.
module cre_jtag (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_run,
  input  logic        bist_done,
  input  logic [18:0] bist_fail
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE  = 32'h0000_0001;

  logic done_seen;
  logic done_rst_n;

  // The core reset is left out in scan_mode, where the TAP is idle and tck runs
  // apart from the tester's clk_core.
  cre_reset_sync u_done_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n && (rst_core_n || scan_mode)),
    .scan_mode (scan_mode),
    .rst_out_n (done_rst_n)
  );

  cre_sync u_done_sync (
    .clk   (tck),
    .rst_n (done_rst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] instruction;

  always_comb begin
    case (state)
      CAPTURE_IR: ir_shift_next = IR_CAPTURE;
      SHIFT_IR:   ir_shift_next = {tdi, ir_shift[3:1]};
      default:    ir_shift_next = ir_shift;
    endcase
  end

  always_ff @(posedge tck) begin
    ir_shift <= ir_shift_next;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register; tdi enters at the selected length
  logic        select_idcode;
  logic        select_stat;
  logic [31:0] dr_capture;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_stat   = instruction == IR_MBIST_STAT;

  always_comb begin
    case (instruction)
      IR_IDCODE:     dr_capture = IDCODE_VALUE;
      IR_MBIST_CTRL: dr_capture = {31'd0, bist_run};
      IR_MBIST_STAT: dr_capture = {12'd0, bist_fail & {19{done_seen}}, done_seen};
      default:       dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_shift_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift_next = {tdi, dr_shift[31:1]};
      if (select_stat) begin
        dr_shift_next[19] = tdi;
      end
      if (!select_idcode && !select_stat) begin
        dr_shift_next[0] = tdi;
      end
    end
  end

  always_ff @(posedge tck) begin
    dr_shift <= dr_shift_next;
  end

  // MBIST_CTRL
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      bist_run <= dr_shift[0];
    end
  end

  // test data out
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_next == SHIFT_IR) begin
      tdo <= ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo <= dr_shift_next[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
