// Finger engine of the scheduler. It walks the fingers of a pass in order,
// reading the user and finger entries together, brings the user's long-code
// state up to the window's slot one slot at a time and writes the user entry
// back, and then holds the decided finger until the scheduler pushes it. A host
// commit to the user or finger being worked on restarts it from the table reads
// for as long as the commit waits for its port, so that the finger is read again
// after the commit and is never pushed before it.
module cre_sched_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         abort,
  input  logic         hold,
  input  logic [3:0]   window_slot,
  input  logic         push,
  output logic         ready,
  output logic         skip,
  output logic         done,
  output logic         busy,
  output logic [7:0]   finger,
  output logic [12:0]  sample,
  output logic [63:0]  user_entry,
  output logic [127:0] finger_entry,

  // host commit waiting for its port
  input  logic         commit,
  input  logic         commit_user,
  input  logic [7:0]   commit_index,

  // table access
  output logic         user_req,
  output logic         user_write,
  input  logic         user_grant,
  input  logic         user_valid,
  input  logic [63:0]  user_data,
  output logic         finger_req,
  input  logic         finger_grant,
  input  logic         finger_valid,
  input  logic [127:0] finger_data,

  // slot advance
  output logic         adv_start,
  input  logic         adv_done,
  input  logic [24:0]  adv_x,
  input  logic [3:0]   adv_slot
);

  localparam logic [7:0]  LAST_FINGER = 8'd191;
  localparam logic [3:0]  MAX_STEPS   = 4'd15;
  localparam logic [14:0] LAST_SAMPLE = 15'd5120;

  typedef enum logic [3:0] {
    S_IDLE,
    S_FETCH,
    S_CHECK,
    S_ADVANCE,
    S_STEP,
    S_WRITE,
    S_SPAN,
    S_READY,
    S_RESTART,
    S_DONE
  } state_t;

  state_t     state;
  logic       need_user;
  logic       need_finger;
  logic       wait_user;
  logic       wait_finger;
  logic       wait_advance;
  logic [3:0] steps;

  // entry fields
  logic        user_active;
  logic [3:0]  user_slot;
  logic        finger_enable;
  logic [15:0] tau;
  logic [11:0] offset;

  assign user_active   = user_entry[41];
  assign user_slot     = user_entry[28:25];
  assign offset        = user_entry[40:29];
  assign finger_enable = finger_entry[125];
  assign tau           = finger_entry[111:96];

  // restart on a host commit to this finger or its user
  logic working;
  logic commit_hit;

  assign working    = state != S_IDLE && state != S_DONE;
  assign commit_hit = commit && working &&
                      (commit_user ? commit_index[5:0] == finger[7:2] : commit_index == finger);

  // table requests
  assign user_req   = !hold && ((state == S_FETCH && need_user) || state == S_WRITE);
  assign user_write = state == S_WRITE;
  assign finger_req = !hold && state == S_FETCH && need_finger;

  // span of the finger, two register stages
  logic [14:0] half_chip;
  logic [14:0] first_sample;

  always_ff @(posedge clk) begin
    half_chip    <= 15'((17'(tau) + 17'd2) >> 2);
    first_sample <= {2'b00, offset, 1'b0} + half_chip;
  end

  assign sample = first_sample[12:0];
  assign skip   = first_sample == '0 || first_sample > LAST_SAMPLE;
  assign ready  = state == S_READY && !commit_hit;
  assign done   = state == S_DONE;
  assign busy   = wait_user || wait_finger || wait_advance;

  // entries as read, with the advanced x and slot
  always_ff @(posedge clk) begin
    if (state == S_FETCH && user_valid) begin
      user_entry <= user_data;
    end else if (state == S_STEP && adv_done) begin
      user_entry[28:0] <= {adv_slot, adv_x};
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_FETCH && finger_valid) begin
      finger_entry <= finger_data;
    end
  end

  // outstanding reads and advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_user    <= 1'b0;
      wait_finger  <= 1'b0;
      wait_advance <= 1'b0;
    end else begin
      if (user_grant && !user_write) begin
        wait_user <= 1'b1;
      end else if (user_valid) begin
        wait_user <= 1'b0;
      end
      if (finger_grant) begin
        wait_finger <= 1'b1;
      end else if (finger_valid) begin
        wait_finger <= 1'b0;
      end
      if (adv_start) begin
        wait_advance <= 1'b1;
      end else if (adv_done) begin
        wait_advance <= 1'b0;
      end
    end
  end

  // finger sequence
  logic next_finger;

  assign next_finger = (state == S_CHECK && !(user_active && finger_enable)) ||
                       (state == S_READY && push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      finger      <= '0;
      need_user   <= 1'b0;
      need_finger <= 1'b0;
      adv_start   <= 1'b0;
      steps       <= '0;
    end else begin
      adv_start <= 1'b0;
      if (user_grant) begin
        need_user <= 1'b0;
      end
      if (finger_grant) begin
        need_finger <= 1'b0;
      end

      if (abort) begin
        state       <= S_IDLE;
        need_user   <= 1'b0;
        need_finger <= 1'b0;
      end else if (start) begin
        state       <= S_FETCH;
        finger      <= '0;
        need_user   <= 1'b1;
        need_finger <= 1'b1;
      end else if (commit_hit) begin
        state       <= S_RESTART;
        need_user   <= 1'b0;
        need_finger <= 1'b0;
      end else if (next_finger) begin
        if (finger == LAST_FINGER) begin
          state <= S_DONE;
        end else begin
          state       <= S_FETCH;
          finger      <= finger + 8'd1;
          need_user   <= 1'b1;
          need_finger <= 1'b1;
        end
      end else begin
        case (state)
          S_FETCH: begin
            if (!need_user && !need_finger && !wait_user && !wait_finger) begin
              state <= S_CHECK;
            end
          end
          S_CHECK: begin
            steps <= '0;
            state <= user_slot == window_slot ? S_SPAN : S_ADVANCE;
          end
          S_ADVANCE: begin
            if (!hold) begin
              adv_start <= 1'b1;
              state     <= S_STEP;
            end
          end
          S_STEP: begin
            // A slot outside 0 to 14 never matches, so the steps are bounded.
            if (adv_done) begin
              steps <= steps + 4'd1;
              if (adv_slot == window_slot || steps == MAX_STEPS - 4'd1) begin
                state <= S_WRITE;
              end else begin
                state <= S_ADVANCE;
              end
            end
          end
          S_WRITE: begin
            if (user_grant) begin
              state <= S_SPAN;
            end
          end
          S_SPAN: begin
            state <= S_READY;
          end
          S_RESTART: begin
            if (!busy && !adv_start) begin
              state       <= S_FETCH;
              need_user   <= 1'b1;
              need_finger <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
