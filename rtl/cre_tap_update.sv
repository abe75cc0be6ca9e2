// Tap update of the finger results. The previous taps are restored into the early, on-time and late arms, the
// early-late power ratio drives the delay loop, and the refined tap leaves in issue order followed by the
// write-back of the new finger entry. Contexts wait in two in-order slots that also serve as the output queue:
// a slot holds the entry as read, then the new entry, and slot 0 drives the tap port and the write-back. The
// restore products of the next finger are worked out ahead on one shared multiplier while its correlation is
// outstanding, and the restored on-time arms are scaled into taps, h' = sat12((O' K(|d|) + 2^22) >>> 23), one
// a cycle while the loop runs, so corr beat 0 sampled at edge c gives tap_valid high from edge c+18 when slot 0
// is free.
module cre_tap_update (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ctx_valid,
  input  logic         ctx_skip,
  input  logic [7:0]   ctx_finger,
  // Bits 127:126 of an entry are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ctx_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  ctx_offset,
  input  logic [4:0]   ctx_tag,
  output logic [1:0]   busy_slots,
  input  logic [3:0]   pass_set,

  input  logic         corr_valid,
  input  logic [59:0]  corr_data0,
  input  logic [59:0]  corr_data1,
  input  logic [59:0]  corr_data2,
  input  logic [59:0]  corr_data3,

  input  logic         commit_valid,
  input  logic         commit_user,
  input  logic [7:0]   commit_index,

  output logic         tap_valid,
  input  logic         tap_ready,
  output logic [127:0] tap_data,

  output logic         wb_valid,
  output logic [7:0]   wb_index,
  output logic [127:0] wb_data,

  output logic         discard,
  output logic         idle
);

  // Schedule after corr beat 0, in values of step
  localparam int FirstSquare = 1;
  localparam int FirstScale = 3;
  localparam int LastScale = 10;
  localparam int FirstSum = 3;
  localparam int LateSum = 7;
  localparam int LastSum = 10;
  localparam int DividerLoad = 11;
  localparam int LastDivide = 15;
  localparam int LoopError = 16;
  localparam int LoopFilter = 17;
  localparam int LoopDelay = 18;

  localparam int Lanes = 24;

  // Arms of a lane
  localparam logic [1:0] Early = 2'd0;
  localparam logic [1:0] OnTime = 2'd1;
  localparam logic [1:0] Late = 2'd2;

  typedef struct packed {
    logic        skip;
    logic        done;
    logic        discarded;
    logic [7:0]  finger;
    logic [4:0]  tag;
    logic [11:0] offset;
    logic        enable;
    logic        lock;
    logic [11:0] nu;
    logic [15:0] tau;
    logic [95:0] taps;
  } slot_t;

  // A lane is beat * 12 + antenna * 3 + field, following the correlation beats.
  function automatic logic [1:0] lane_arm(input logic [4:0] lane);
    logic [1:0] field;
    field = 2'(lane % 3);
    if (lane < 5'd12) begin
      lane_arm = (field == 2'd2) ? OnTime : Early;
    end else begin
      lane_arm = (field == 2'd0) ? OnTime : Late;
    end
  endfunction

  // Q part for the second field of beat 0 and the first and last of beat 1
  function automatic logic lane_quadrature(input logic [4:0] lane);
    logic [1:0] field;
    field = 2'(lane % 3);
    if (lane < 5'd12) begin
      lane_quadrature = field == 2'd1;
    end else begin
      lane_quadrature = field != 2'd1;
    end
  endfunction

  // |offset| of an arm from tau, where d = tau - 4 s is 0, 1, -2, -1 for tau mod 4 = 0 to 3
  function automatic logic [2:0] arm_distance(input logic [1:0] arm, input logic [1:0] phase);
    logic signed [3:0] d;
    logic signed [3:0] offset;
    case (phase)
      2'd0:    d = 4'sd0;
      2'd1:    d = 4'sd1;
      2'd2:    d = -4'sd2;
      default: d = -4'sd1;
    endcase
    case (arm)
      Early:   offset = -4'sd4 - d;
      OnTime:  offset = -d;
      default: offset = 4'sd4 - d;
    endcase
    arm_distance = 3'((offset < 0) ? -offset : offset);
  endfunction

  // Raised cosine at 0 to 6 eighth chips, in 1/128
  function automatic logic [7:0] pulse(input logic [2:0] distance);
    case (distance)
      3'd0:    pulse = 8'd128;
      3'd1:    pulse = 8'd125;
      3'd2:    pulse = 8'd115;
      3'd3:    pulse = 8'd100;
      3'd4:    pulse = 8'd81;
      3'd5:    pulse = 8'd59;
      default: pulse = 8'd37;
    endcase
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate12 = 12'h7ff;
    end else if (value < -14'sd2048) begin
      saturate12 = 12'h800;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  function automatic logic commit_hits(input logic [7:0] finger, input logic valid, input logic user,
                                       input logic [7:0] index);
    if (!valid) begin
      commit_hits = 1'b0;
    end else if (user) begin
      commit_hits = index == {2'b00, finger[7:2]};
    end else begin
      commit_hits = index == finger;
    end
  endfunction

  // Slots and output port state
  slot_t [1:0]  slots;
  logic  [1:0]  slot_valid;
  logic         discard_owed;

  // Pipeline control
  logic [4:0]   step;
  logic         beat_second;
  logic         coef_ready;
  logic         coef_busy;
  logic [4:0]   coef_count;

  // Datapath registers
  logic [19:0]  coef [Lanes];
  logic         operand_valid;
  logic [4:0]   operand_lane;
  logic signed [11:0] operand_tap;
  logic [7:0]   operand_factor;
  logic         product_valid;
  logic [4:0]   product_lane;
  logic signed [15:0] product_high;
  logic signed [15:0] product_low;
  logic signed [9:0] error;
  logic signed [7:0] loop_error;
  logic         offset_far;
  logic [11:0]  tau_max_eighth;
  logic [11:0]  nu_new;
  logic         lock_new;
  logic signed [12:0] loop_sum;
  logic signed [17:0] room_up;
  logic signed [17:0] room_down;

  // Target: the oldest slot without a result
  logic  target;
  logic  has_target;
  logic [95:0] active_taps;
  logic [15:0] active_tau;
  logic [11:0] active_nu;
  logic [11:0] active_offset;

  assign target = !(slot_valid[0] && !slots[0].done);
  assign has_target = (slot_valid[0] && !slots[0].done) || (slot_valid[1] && !slots[1].done);
  assign active_taps = slots[target].taps;
  assign active_tau = slots[target].tau;
  assign active_nu = slots[target].nu;
  assign active_offset = slots[target].offset;

  logic beat_first;
  logic take_beat;
  logic restore_write;
  logic beat_select;
  logic finish;
  logic coef_start;

  assign beat_first = corr_valid && !beat_second;
  assign take_beat = beat_first && coef_ready && step == 5'd0;
  assign beat_select = step == 5'd1;
  assign restore_write = take_beat || beat_select;
  assign finish = step == 5'(LoopDelay);
  assign coef_start = has_target && !coef_ready && !coef_busy && !operand_valid && !product_valid && step == 5'd0;

  // Restore products, 2 h R
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_busy <= 1'b0;
      coef_count <= '0;
      coef_ready <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      if (coef_start) begin
        coef_busy <= 1'b1;
        coef_count <= '0;
      end else if (coef_busy) begin
        coef_count <= coef_count + 5'd1;
        if (coef_count == 5'(Lanes - 1)) begin
          coef_busy <= 1'b0;
        end
      end
      operand_valid <= coef_busy;
      product_valid <= operand_valid;
      if (product_valid && product_lane == 5'(Lanes - 1)) begin
        coef_ready <= 1'b1;
      end else if (take_beat) begin
        coef_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] antenna;
    logic [1:0] arm;
    antenna = 2'((coef_count % 5'd12) / 5'd3);
    arm = lane_arm(coef_count);
    operand_lane <= coef_count;
    operand_tap <= lane_quadrature(coef_count) ? active_taps[24*antenna+12 +: 12] : active_taps[24*antenna +: 12];
    // An antenna outside the pass's set restores nothing, so its taps and powers come out zero.
    operand_factor <= pass_set[antenna] ? pulse(arm_distance(arm, active_tau[1:0])) : 8'd0;
    product_lane <= operand_lane;
    product_high <= 16'(operand_tap * $signed({1'b0, operand_factor[7:4]}));
    product_low <= 16'(operand_tap * $signed({1'b0, operand_factor[3:0]}));
  end

  // Restore on arrival: q = X' >>> 9 on the early and late arms, O' itself on the on-time arm
  logic [3:0][59:0] corr_data;
  logic [20:0]      restored [12];

  assign corr_data = {corr_data3, corr_data2, corr_data1, corr_data0};

  always_comb begin
    for (int position = 0; position < 12; position++) begin
      logic [4:0]         lane;
      logic signed [20:0] sum;
      lane = 5'(12 * int'(beat_select) + position);
      sum = 21'($signed(corr_data[position / 3][20*(position % 3) +: 20])) + 21'($signed(coef[lane]));
      if (lane_arm(lane) == OnTime) begin
        restored[position] = sum;
      end else begin
        restored[position] = 21'(sum >>> 9);
      end
    end
  end

  // Tap scaling, h' = sat12((O' K(|d|) + 2^22) >>> 23). The eight on-time lanes turn as a ring for eight
  // cycles once both beats are in. Each lane takes the next one's value and the last takes the tap of the
  // first, so every lane ends with its own tap. Bit 20 of each O' rides along in ring_sign.
  localparam int RingLanes = 8;
  localparam int Ring [RingLanes] = '{2, 5, 8, 11, 12, 15, 18, 21};

  logic [RingLanes-1:0] ring_sign;
  logic               scale_turn;
  logic               scale_near;
  logic               scale_far;
  logic signed [36:0] scale_sum;
  logic [11:0]        scale_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_turn <= 1'b0;
    end else begin
      scale_turn <= step >= 5'(FirstScale - 1) && step <= 5'(LastScale - 1);
    end
  end

  // |d| = 1 for tau mod 4 = 1 or 3, 2 for tau mod 4 = 2
  always_ff @(posedge clk) begin
    scale_near <= active_tau[0];
    scale_far <= active_tau[1:0] == 2'd2;
  end

  // K is 2^15 + 786 (2^9 + 2^8 + 2^4 + 2^1) at |d| = 1 and 2^15 + 3704 (2^12 - 2^9 + 2^7 - 2^3) at |d| = 2.
  // The two negative terms are added inverted, with their 1s in the constant.
  always_comb begin
    logic signed [36:0] arm;
    logic signed [36:0] term [4];
    arm = 37'($signed({ring_sign[0], coef[Ring[0]]}));
    term[0] = scale_far ? arm <<< 12 : scale_near ? arm <<< 9 : '0;
    term[1] = scale_far ? ~(arm <<< 9) : scale_near ? arm <<< 8 : '0;
    term[2] = scale_far ? arm <<< 7 : scale_near ? arm <<< 4 : '0;
    term[3] = scale_far ? ~(arm <<< 3) : scale_near ? arm <<< 1 : '0;
    scale_sum = (arm <<< 15) + term[0] + term[1] + term[2] + term[3] + (scale_far ? 37'sd4194306 : 37'sd4194304);
    scale_tap = saturate12(14'(scale_sum >>> 23));
  end

  // The on-time arms of beat 0 are the third field of each antenna, those of beat 1 the first.
  always_ff @(posedge clk) begin
    if (scale_turn) begin
      ring_sign <= {scale_tap[11], ring_sign[RingLanes-1:1]};
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (take_beat) begin
        ring_sign[antenna] <= restored[3 * antenna + 2][20];
      end
      if (beat_select) begin
        ring_sign[4 + antenna] <= restored[3 * antenna][20];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      coef[product_lane] <= 20'(product_high) * 20'sd32 + 20'(product_low) * 20'sd2;
    end else if (scale_turn) begin
      for (int index = 0; index < RingLanes - 1; index++) begin
        coef[Ring[index]] <= coef[Ring[index + 1]];
      end
      coef[Ring[RingLanes - 1]] <= 20'($signed(scale_tap));
    end
    if (restore_write) begin
      for (int position = 0; position < 12; position++) begin
        coef[12 * int'(beat_select) + position][11:0] <= restored[position][11:0];
        if (lane_arm(5'(12 * int'(beat_select) + position)) == OnTime) begin
          coef[12 * int'(beat_select) + position][19:12] <= restored[position][19:12];
        end
      end
    end
  end

  // Step counter and beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      beat_second <= 1'b0;
    end else begin
      beat_second <= beat_first;
      if (take_beat || (step != 5'd0 && !finish)) begin
        step <= step + 5'd1;
      end else if (finish) begin
        step <= '0;
      end
    end
  end

  // Powers: one antenna and arm each cycle, early arms first
  logic [2:0]         item;
  logic signed [11:0] in_phase_value;
  logic signed [11:0] quadrature_value;
  logic [23:0]        power;

  assign item = 3'(step - 5'(FirstSquare));

  always_comb begin
    if (!item[2]) begin
      in_phase_value = coef[3 * item[1:0]][11:0];
      quadrature_value = coef[3 * item[1:0] + 1][11:0];
    end else begin
      in_phase_value = coef[12 + 3 * item[1:0] + 1][11:0];
      quadrature_value = coef[12 + 3 * item[1:0] + 2][11:0];
    end
  end

  cre_tap_power u_power (
    .clk        (clk),
    .in_phase   (in_phase_value),
    .quadrature (quadrature_value),
    .power      (power)
  );

  // The controls of the error unit are decoded a step ahead, so they leave registers. A running step always
  // advances by one, so the decode of step - 1 is exact.
  logic sum_accumulate;
  logic sum_first;
  logic sum_late;
  logic divide_load;
  logic divide_iterate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_accumulate <= 1'b0;
      sum_first <= 1'b0;
      sum_late <= 1'b0;
      divide_load <= 1'b0;
      divide_iterate <= 1'b0;
    end else begin
      sum_accumulate <= step >= 5'(FirstSum - 1) && step <= 5'(LastSum - 1);
      sum_first <= step == 5'(FirstSum - 1);
      sum_late <= step >= 5'(LateSum - 1);
      divide_load <= step == 5'(DividerLoad - 1);
      divide_iterate <= step >= 5'(DividerLoad) && step <= 5'(LastDivide - 1);
    end
  end

  cre_tap_error u_error (
    .clk        (clk),
    .power      (power),
    .accumulate (sum_accumulate),
    .first      (sum_first),
    .late       (sum_late),
    .load       (divide_load),
    .iterate    (divide_iterate),
    .error      (error)
  );

  // Loop: err = 16 (4 s - tau) + ((48 e) >>> 8), where 4 s - tau is 0, -1, 2, 1 for tau mod 4 = 0 to 3
  logic signed [2:0]  phase_error;
  logic signed [4:0]  nu_step;
  logic signed [12:0] nu_sum;
  logic signed [17:0] tau_extended;
  logic signed [7:0]  delay_move;
  logic [15:0]        tau_new;

  always_comb begin
    case (active_tau[1:0])
      2'd0:    phase_error = 3'sd0;
      2'd1:    phase_error = -3'sd1;
      2'd2:    phase_error = 3'sd2;
      default: phase_error = 3'sd1;
    endcase
  end

  assign nu_step = 5'(loop_error >>> 3);
  assign nu_sum = 13'($signed(active_nu)) + 13'(nu_step);
  assign tau_extended = $signed({2'b00, active_tau});
  assign delay_move = 8'(loop_sum >>> 5);

  // The clamps compare the move with precomputed room, so the add and the compares run side by side.
  always_comb begin
    if (offset_far || 18'(delay_move) < room_down) begin
      tau_new = 16'd2;
    end else if (18'(delay_move) > room_up) begin
      tau_new = {1'b0, tau_max_eighth, 3'b001};
    end else begin
      tau_new = active_tau + 16'(delay_move);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'(LoopError)) begin
      loop_error <= 8'((13'(error) * 13'sd3 + 13'(phase_error) * 13'sd256) >>> 4);
      offset_far <= active_offset >= 12'd2560;
      // taumax = 8 (2560 - o) + 1, kept without its constant low bits
      tau_max_eighth <= 12'd2560 - active_offset;
    end
    if (step == 5'(LoopFilter)) begin
      nu_new <= saturate12(14'(nu_sum));
      lock_new <= loop_error >= -8'sd8 && loop_error <= 8'sd8;
      // err + nu' + 16 with the saturation of nu' chosen after the sums
      if (nu_sum > 13'sd2047) begin
        loop_sum <= 13'(loop_error) + 13'sd2063;
      end else if (nu_sum < -13'sd2048) begin
        loop_sum <= 13'(loop_error) - 13'sd2032;
      end else begin
        loop_sum <= 13'(loop_error) + 13'sd16 + nu_sum;
      end
      room_up <= $signed({3'b000, tau_max_eighth, 3'b001}) - tau_extended;
      room_down <= 18'sd2 - tau_extended;
    end
  end

  // Slot update: commits, result, tap port, drops, push
  slot_t [1:0] slots_next;
  logic  [1:0] slot_valid_next;
  logic        tap_valid_next;
  logic        wb_valid_next;
  logic  [1:0] discards_new;

  always_comb begin
    slot_t [1:0] entries;
    slot_t       pushed;
    logic        keep_head;
    logic        keep_tail;

    entries = slots;
    discards_new = 2'd0;
    wb_valid_next = 1'b0;

    // Commits
    for (int index = 0; index < 2; index++) begin
      if (slot_valid[index] && !entries[index].discarded && !(index == 0 && wb_valid) &&
          commit_hits(entries[index].finger, commit_valid, commit_user, commit_index)) begin
        entries[index].discarded = 1'b1;
        discards_new = discards_new + 2'd1;
      end
    end

    // Result
    if (finish) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        entries[target].taps[24*antenna +: 12] = coef[3 * antenna + 2][11:0];
        entries[target].taps[24*antenna+12 +: 12] = coef[12 + 3 * antenna][11:0];
      end
      entries[target].tau = tau_new;
      entries[target].nu = nu_new;
      entries[target].lock = lock_new;
      entries[target].done = 1'b1;
    end

    // Head leaves after its write-back, on acceptance without one, or when dropped before it was presented
    keep_head = slot_valid[0];
    if (wb_valid) begin
      keep_head = 1'b0;
    end else if (tap_valid) begin
      if (tap_ready) begin
        if (entries[0].discarded || entries[0].skip) begin
          keep_head = 1'b0;
        end else begin
          wb_valid_next = 1'b1;
        end
      end
    end else if (entries[0].done && entries[0].discarded) begin
      keep_head = 1'b0;
    end
    keep_tail = slot_valid[1] && !(entries[1].done && entries[1].discarded);

    slots_next = entries;
    slot_valid_next = {keep_tail && keep_head, keep_head || keep_tail};
    if (!keep_head) begin
      slots_next[0] = entries[1];
    end

    // Push: a skipped finger carries the stored values and is complete at once
    pushed.skip = ctx_skip;
    pushed.done = ctx_skip;
    pushed.discarded = commit_hits(ctx_finger, commit_valid, commit_user, commit_index);
    pushed.finger = ctx_finger;
    pushed.tag = ctx_tag;
    pushed.offset = ctx_offset;
    pushed.enable = ctx_entry[125];
    pushed.lock = ctx_entry[124];
    pushed.nu = ctx_entry[123:112];
    pushed.tau = ctx_entry[111:96];
    pushed.taps = ctx_entry[95:0];
    if (ctx_valid) begin
      if (pushed.discarded) begin
        discards_new = discards_new + 2'd1;
      end
      if (!(pushed.discarded && pushed.skip)) begin
        if (!slot_valid_next[0]) begin
          slots_next[0] = pushed;
          slot_valid_next[0] = 1'b1;
        end else begin
          slots_next[1] = pushed;
          slot_valid_next[1] = 1'b1;
        end
      end
    end

    tap_valid_next = slot_valid_next[0] && slots_next[0].done && !wb_valid_next;
  end

  // A commit can meet at most the two contexts in the slots, and new fresh contexts arrive one at a time, so
  // no more than two pulses are ever due.
  logic [1:0] discards_total;
  assign discards_total = 2'(discard_owed) + discards_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
      slot_valid <= '0;
      tap_valid <= 1'b0;
      wb_valid <= 1'b0;
      discard <= 1'b0;
      discard_owed <= 1'b0;
    end else begin
      slots <= slots_next;
      slot_valid <= slot_valid_next;
      tap_valid <= tap_valid_next;
      wb_valid <= wb_valid_next;
      discard <= discards_total != 2'd0;
      discard_owed <= discards_total == 2'd2;
    end
  end

  // Outputs
  assign tap_data = {1'b0, slots[0].tag, slots[0].skip, slots[0].lock, slots[0].finger[1:0], slots[0].finger[7:2],
                     slots[0].tau, slots[0].taps};
  assign wb_index = slots[0].finger;
  assign wb_data = {2'b00, slots[0].enable, slots[0].lock, slots[0].nu, slots[0].tau, slots[0].taps};
  assign busy_slots = 2'(slot_valid[0] && !wb_valid) + 2'(slot_valid[1]);
  // Slot 1 is never valid alone.
  assign idle = !slot_valid[0] && !discard_owed;

  // Protocol of the neighbours
  // The checks sample the reset synchronously, which is harmless in simulation.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !ctx_valid || busy_slots < 2'd2)
    else $error("context pushed while two slots are busy");
  assert property (@(posedge clk) disable iff (!rst_n) !beat_first || take_beat)
    else $error("correlation beat 0 without a finger waiting for it");
  assert property (@(posedge clk) disable iff (!rst_n) step != 5'd1 || corr_valid)
    else $error("correlation beat 1 missing");
  assert property (@(posedge clk) disable iff (!rst_n) discards_total != 2'd3 && (slot_valid[0] || !slot_valid[1]))
    else $error("discard pulses or slot order broken");
  assert property (@(posedge clk) disable iff (!rst_n) !scale_turn || !(product_valid || restore_write))
    else $error("tap scaling met a write of coef");
  /* verilator lint_on SYNCASYNCNET */

endmodule
