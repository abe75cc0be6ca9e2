// Window writer: takes the residual stream of one antenna into the four banks.
// Word w goes to bank w mod 4 at row w div 4. A first word always opens a new window,
// other words are dropped until one has arrived, and the window is full after word
// 2,047, which is also the edge at which res_ready falls.
module cre_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic        res_first,
  input  logic [4:0]  res_tag,
  input  logic [63:0] res_data,
  input  logic        bc_release,
  input  logic        clear,
  output logic        win_full,
  output logic [4:0]  win_tag,
  output logic [3:0]  bank_write,
  output logic [8:0]  write_row,
  output logic [63:0] write_data
);

  logic        valid_q;
  logic        first_q;
  logic        release_q;
  logic        ready_seen;
  logic [4:0]  tag_q;
  logic [63:0] data_q;
  logic        filling;
  logic [10:0] count;

  logic        accepted;
  logic        start;
  logic        extend;
  logic        last_word;
  logic [10:0] word_index;
  logic        filling_next;
  logic [10:0] count_next;
  logic        full_next;
  logic        last_pending;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      first_q    <= 1'b0;
      release_q  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q    <= res_valid;
      first_q    <= res_first;
      release_q  <= bc_release;
      ready_seen <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    tag_q  <= res_tag;
    data_q <= res_data;
  end

  // word placement
  assign accepted   = valid_q & ready_seen;
  assign start      = accepted & first_q & ~clear;
  assign extend     = accepted & ~first_q & filling & ~clear;
  assign last_word  = extend & (&count);
  assign word_index = start ? 11'd0 : count;

  always_comb begin
    bank_write = '0;
    if (start || extend) begin
      bank_write[word_index[1:0]] = 1'b1;
    end
  end

  assign write_row  = word_index[10:2];
  assign write_data = data_q;

  // window state
  always_comb begin
    filling_next = filling;
    count_next   = count;
    full_next    = win_full;
    if (clear || release_q) begin
      filling_next = 1'b0;
      full_next    = 1'b0;
    end else if (start) begin
      filling_next = 1'b1;
      count_next   = 11'd1;
    end else if (extend) begin
      count_next = count + 11'd1;
      if (last_word) begin
        filling_next = 1'b0;
        full_next    = 1'b1;
      end
    end
  end

  // the next word taken that is not a first word would be word 2,047
  assign last_pending = filling_next & (count_next == 11'd2047);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling   <= 1'b0;
      count     <= '0;
      win_full  <= 1'b0;
      win_tag   <= '0;
      res_ready <= 1'b0;
    end else begin
      filling   <= filling_next;
      count     <= count_next;
      win_full  <= full_next;
      if (start) begin
        win_tag <= tag_q;
      end
      // Ready must fall at the very edge that takes word 2,047, so the valid and first
      // pins reach this register through two gates as well as their own registers.
      res_ready <= ~clear & ~full_next & ~(res_valid & ~res_first & last_pending);
    end
  end

endmodule
