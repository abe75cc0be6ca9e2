// Self-checking top-level testbench of cre_top
`timescale 1ns/1ps

module cre_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STAGE0 = 12'h010;
  localparam logic [11:0] ADDR_COMMAND = 12'h020;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h024;
  localparam logic [11:0] ADDR_SKIP_COUNT = 12'h028;
  localparam logic [11:0] ADDR_DISCARD_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4352_4501;
  localparam logic [31:0] STATUS_MASK = 32'h0000_F1FF;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_0001;

  localparam int WORDS = 2048;
  localparam int BIST_CYCLE_LIMIT = 30000;
  localparam int PASS_CYCLE_LIMIT = 40960;
  localparam int REG_ACK_LIMIT = 400;
  localparam int BIST_DONE_LIMIT = 5320;
  localparam int BIST_MARCH_CYCLES = 5120;

  // Clocks and resets
  real period_ns = 8.138;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;
  logic trst_n;

  // Asserted by an edge at time zero, so that asynchronous resets act at once
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
  end

  // Ports
  logic [3:0] res_valid = '0;
  logic [3:0] res_first = '0;
  logic [4:0] res_tag [4] = '{default: '0};
  logic [63:0] res_data [4] = '{default: '0};
  wire [3:0] res_ready;
  logic tap_ready = 1'b0;
  wire tap_valid;
  wire [127:0] tap_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  cre_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .res0_valid  (res_valid[0]),
    .res0_ready  (res_ready[0]),
    .res0_first  (res_first[0]),
    .res0_tag    (res_tag[0]),
    .res0_data   (res_data[0]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (res_ready[1]),
    .res1_first  (res_first[1]),
    .res1_tag    (res_tag[1]),
    .res1_data   (res_data[1]),
    .res2_valid  (res_valid[2]),
    .res2_ready  (res_ready[2]),
    .res2_first  (res_first[2]),
    .res2_tag    (res_tag[2]),
    .res2_data   (res_data[2]),
    .res3_valid  (res_valid[3]),
    .res3_ready  (res_ready[3]),
    .res3_first  (res_first[3]),
    .res3_tag    (res_tag[3]),
    .res3_data   (res_data[3]),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_data    (tap_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failure reporting
  string test_name = "";
  string then_name = "";
  string eco1_name = "";
  bit eco1_case = 1'b0;
  string step = "start";
  bit finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s [run %s, step '%s', %0.3f ns]", reason, test_name, step, $realtime);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // Pseudo-random source, the same in every simulator
  logic [31:0] rng_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] rng();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Clock generation with unrelated phases
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.37;
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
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

  initial begin
    #13.03;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle = core_cycle + 1;

  int reg_edges = 0;
  always @(posedge clk_reg) reg_edges = reg_edges + 1;

  // Edges of clk_core since rst_core_n was last released
  int core_edges_out = 0;
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_edges_out <= 0;
    else if (core_edges_out < 1000000) core_edges_out <= core_edges_out + 1;
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  typedef logic [159:0] line_t;
  typedef line_t line_q_t[$];

  string case_dir;

  function automatic int hex_digit(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // Every line must hold exactly the given number of hex digits
  function automatic line_q_t read_case(input string name, input int digits);
    line_q_t lines;
    string path;
    string text;
    int fd;
    int count;
    int number;
    path = {case_dir, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      return lines;
    end
    number = 0;
    while (1) begin
      line_t value;
      int len;
      count = $fgets(text, fd);
      if (count <= 0) break;
      number++;
      len = text.len();
      while (len > 0 && (text[len-1] == "\n" || text[len-1] == "\r")) len--;
      if (len != digits) begin
        fail($sformatf("case file %s line %0d: %0d characters, expected %0d hex digits", path, number, len,
                       digits));
        break;
      end
      value = '0;
      for (int i = 0; i < len; i++) begin
        int nibble;
        nibble = hex_digit(text[i]);
        if (nibble < 0) begin
          fail($sformatf("case file %s line %0d: '%s' is not a hex digit", path, number, text.substr(i, i)));
          break;
        end
        value = (value << 4) | line_t'(nibble);
      end
      lines.push_back(value);
    end
    $fclose(fd);
    if (lines.size() == 0) fail($sformatf("case file %s is empty", path));
    return lines;
  endfunction

  // Case contents
  int pass_total = 0;
  logic [4:0] pass_tag [$];
  logic [3:0] pass_set [$];                   // antennas in each pass's set, all four in release runs
  logic [63:0] win_words [$];                 // index ((pass * 4) + antenna) * WORDS + word
  logic [127:0] taps_of_pass [$][$];
  logic [7:0] table_op [$];
  logic [7:0] table_index [$];
  logic [127:0] table_data [$];
  logic [127:0] final_entry [320];
  logic [7:0] event_pass [$];
  logic [7:0] event_trigger [$];
  logic [7:0] event_op [$];
  logic [7:0] event_index [$];
  logic [127:0] event_data [$];
  logic [7:0] truth_finger [$];
  logic [15:0] truth_tau [$];
  bit finger_written [256] = '{default: '0};
  bit user_written [64] = '{default: '0};

  task automatic load_case();
    line_q_t lines;
    step = "reading case files";

    lines = read_case("tables.hex", 36);
    if (lines[lines.size()-1][143:136] != 8'hff) fail("tables.hex does not end with op ff");
    for (int i = 0; i + 1 < lines.size(); i++) begin
      logic [7:0] op;
      logic [7:0] index;
      op = lines[i][143:136];
      index = lines[i][135:128];
      if (op > 8'h01) fail($sformatf("tables.hex line %0d: op %h", i + 1, op));
      if (op == 8'h00 && index > 8'd63) fail($sformatf("tables.hex line %0d: user index %0d", i + 1, index));
      table_op.push_back(op);
      table_index.push_back(index);
      table_data.push_back(lines[i][127:0]);
      if (op == 8'h00) user_written[index] = 1'b1;
      else finger_written[index] = 1'b1;
    end

    lines = read_case("passes.hex", 2);
    if (lines[lines.size()-1][7:0] != 8'hff) fail("passes.hex does not end with ff");
    pass_total = lines.size() - 1;
    for (int p = 0; p < pass_total; p++) begin
      if (lines[p][7:5] != 3'b000) fail($sformatf("passes.hex line %0d: %h is not a tag", p + 1, lines[p][7:0]));
      pass_tag.push_back(lines[p][4:0]);
    end

    // ECO 1 cases give each window the set of its pass, 0 for a window that no pass reads
    if (eco1_case) begin
      lines = read_case("sets.hex", 2);
      if (lines.size() != pass_total + 1 || lines[lines.size()-1][7:0] != 8'hff)
        fail($sformatf("sets.hex holds %0d lines, expected a set for each of %0d windows and ff", lines.size(),
                       pass_total));
      for (int p = 0; p < pass_total && p < lines.size(); p++) begin
        if (lines[p][7:4] != 4'h0) fail($sformatf("sets.hex line %0d: %h is not a set", p + 1, lines[p][7:0]));
        pass_set.push_back(lines[p][3:0]);
      end
    end else begin
      for (int p = 0; p < pass_total; p++) pass_set.push_back(4'b1111);
    end

    for (int p = 0; p < pass_total; p++) begin
      logic [127:0] taps [$];
      for (int a = 0; a < 4; a++) begin
        lines = read_case($sformatf("win_p%0d_a%0d.hex", p, a), 16);
        if (lines.size() != WORDS)
          fail($sformatf("win_p%0d_a%0d.hex holds %0d words, expected %0d", p, a, lines.size(), WORDS));
        for (int w = 0; w < WORDS; w++) win_words.push_back(lines[w][63:0]);
      end
      lines = read_case($sformatf("taps_p%0d.hex", p), 32);
      if (lines[lines.size()-1][127:0] != {128{1'b1}}) fail($sformatf("taps_p%0d.hex does not end with its marker", p));
      for (int i = 0; i + 1 < lines.size(); i++) begin
        if (lines[i][127]) fail($sformatf("taps_p%0d.hex line %0d: bit 127 set", p, i + 1));
        taps.push_back(lines[i][127:0]);
      end
      taps_of_pass.push_back(taps);
    end

    lines = read_case("final.hex", 32);
    if (lines.size() != 320) fail($sformatf("final.hex holds %0d lines, expected 320", lines.size()));
    for (int i = 0; i < 320 && i < lines.size(); i++) final_entry[i] = lines[i][127:0];
    for (int u = 0; u < 64 && 256 + u < lines.size(); u++)
      if (lines[256 + u][127:64] != '0) fail($sformatf("final.hex line %0d: user entry with upper bits set", 257 + u));

    lines = read_case("events.hex", 40);
    if (lines[lines.size()-1][159:152] != 8'hff) fail("events.hex does not end with pass ff");
    for (int i = 0; i + 1 < lines.size(); i++) begin
      if (lines[i][143:136] > 8'h01) fail($sformatf("events.hex line %0d: op %h", i + 1, lines[i][143:136]));
      if (lines[i][159:152] >= pass_total) fail($sformatf("events.hex line %0d: no pass %0d", i + 1, lines[i][159:152]));
      event_pass.push_back(lines[i][159:152]);
      event_trigger.push_back(lines[i][151:144]);
      event_op.push_back(lines[i][143:136]);
      event_index.push_back(lines[i][135:128]);
      event_data.push_back(lines[i][127:0]);
      if (lines[i][143:136] == 8'h00) user_written[lines[i][135:128] & 8'h3f] = 1'b1;
      else finger_written[lines[i][135:128]] = 1'b1;
    end

    lines = read_case("truth.hex", 6);
    if (lines[lines.size()-1][23:0] != 24'hff0000) fail("truth.hex does not end with ff0000");
    for (int i = 0; i + 1 < lines.size(); i++) begin
      truth_finger.push_back(lines[i][23:16]);
      truth_tau.push_back(lines[i][15:0]);
    end
  endtask

  function automatic logic [63:0] window_word(input int p, input int a, input int w);
    return win_words[((p * 4) + a) * WORDS + w];
  endfunction

  // ---------------------------------------------------------------------------
  // Tap word fields
  // ---------------------------------------------------------------------------

  function automatic int tap_finger(input logic [127:0] t);
    return int'(t[117:112]) * 4 + int'(t[119:118]);
  endfunction

  function automatic string tap_text(input logic [127:0] t);
    return $sformatf("user %0d finger %0d tag %h delay %0d lock %0d nr %0d taps %h", t[117:112], t[119:118],
                     t[126:122], t[111:96], t[120], t[121], t[95:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain stimulus and monitors, all decided at the falling edge of clk_core
  // ---------------------------------------------------------------------------

  // Residual feed: each entry is pass * WORDS + word, or -N for N idle cycles. In step, as a canceller that
  // writes the four streams together, no stream takes its next entry until all four have taken theirs.
  int feed [4][$];
  int idle_left [4] = '{default: '0};
  int current_word [4] = '{default: '0};
  bit presenting [4] = '{default: '0};
  int words_taken [4] = '{default: '0};
  longint first_word_edge = -1;
  longint first_word_ns = -1;
  bit in_step = 1'b0;
  longint window_first_edge [4] = '{default: -1};  // edge that took word 0 of the last window offered
  longint window_last_edge [4] = '{default: -1};   // and word 2,047

  // Model of each partition's window as seen at its ports
  int window_fill [4] = '{default: '0};           // -1 while waiting for a first word
  bit window_held [4] = '{default: '0};
  bit window_may_release [4] = '{default: '0};
  logic [4:0] window_tag [4] = '{default: '0};
  bit ready_must_fall [4] = '{default: '0};
  bit host_run_ok = 1'b0;        // invalid cleared and run set since the last core reset or BIST
  bit bist_cleared = 1'b0;       // a BIST has ended, so held windows may empty
  bit bist_ready_low = 1'b0;     // every res<a>_ready must be low
  bit bist_pending = 1'b0;       // from a BIST request until the windows are seen empty again
  bit checks_on = 1'b0;

  // Antenna take-out: each port as CONTROL bits 7:4 and the releases leave it. A port out drains, a waiting
  // one drains all but a first word, and one coming in is closed for two cycles from edge J+1 and follows its
  // partition from J+3.
  typedef enum {PORT_IN, PORT_OUT, PORT_WAITING, PORT_OPENING} port_state_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  logic [3:0] control_off = '0;
  port_state_t port_state [4] = '{default: PORT_IN};
  longint drain_from [4] = '{default: NEVER};      // first edge after which res<a>_ready must be high
  int control_ticket [4] = '{default: -1};         // register request of the last take-out or put-back
  bit watch_drain [4] = '{default: '0};            // ready was low at the take-out, so its rise gives W
  longint put_back_edge [4] = '{default: -1};      // W of the last put-back, where the latency is known
  longint hold_from [4] = '{default: NEVER};       // W+1 of the last put-back, or a later edge where W is unknown
  bit hold_known [4] = '{default: '0};
  int low_run [4] = '{default: '0};                // ready low since this many cycles while waiting
  longint rise_edge [4] = '{default: -1};          // ready rose after two or more low cycles, maybe edge J+3
  bit opening_unsure [4] = '{default: '0};         // closed cycle seen, J one edge earlier than assumed or not
  longint come_in_edge [4] = '{default: -1};
  bit come_in_seen [4] = '{default: '0};

  // First words that waited on a waiting port, and those drained by a port out
  longint held_since [4] = '{default: -1};
  int carried_count [4] = '{default: '0};
  int carried_word [4] = '{default: -1};
  longint carried_since [4] = '{default: -1};
  longint carried_edge [4] = '{default: -1};
  int drained_first [4] = '{default: -1};          // the last first word that a port out took
  bit ready_before [4] = '{default: '0};
  bit release_by_pass [4] = '{default: '0};
  longint release_edge = -1;                       // the last pass's release, three edges before ready rose
  bit pass_due = 1'b0;                             // windows in are full with one tag, and no release seen yet
  longint due_edge = -1;                           // edge that took the last word of those windows
  longint due_release = -1;                        // release of that pass, once seen
  int releases_seen = 0;
  longint release_edges [$];
  int control_latency = -1;                        // edges from the request to W, the same for every write
  longint reg_req_cycle [int];                     // clk_core edges counted when each request rose
  longint last_req_cycle = -1;

  // Tap port
  logic [127:0] expected_taps [$];
  int expected_pass [$];
  int taps_taken = 0;
  int taps_checked = 0;
  int entries_checked = 0;
  longint last_tap_edge = -1;
  longint last_tap_ns = -1;
  longint tap_edges [$];
  bit tap_random = 1'b0;
  int tap_stall_after = -1;      // taps before the long stall
  int tap_stall_left = 0;
  int tap_stall_length = 300;
  bit tap_held = 1'b0;
  logic [127:0] tap_held_data = '0;
  bit tap_compare_later = 1'b0;  // the run judges the taps itself once all have come
  logic [127:0] taps_received [$];
  logic [127:0] last_tap [256];
  bit have_last_tap [256] = '{default: '0};
  int bist_trigger_finger = -1;
  bit bist_triggered = 1'b0;

  // Host commits triggered by taps: after the trigger tap is taken, or, with hold_commits, while the trigger tap
  // is held on the port
  int events_fired = 0;
  bit event_armed = 1'b0;
  bit tap_commits = 1'b0;
  bit hold_commits = 1'b0;
  bit tap_on_hold = 1'b0;
  bit held_tap_due = 1'b0;

  function automatic void take_tap(input logic [127:0] t, input longint edge_number);
    int index;
    index = taps_taken;
    if (index >= expected_taps.size()) begin
      fail($sformatf("unexpected tap %0d (%s)", index, tap_text(t)));
      return;
    end
    if (tap_compare_later) begin
      taps_received.push_back(t);
    end else if (t !== expected_taps[index]) begin
      fail($sformatf("tap %0d of pass %0d differs: got %h (%s), expected %h (%s)", index, expected_pass[index], t,
                     tap_text(t), expected_taps[index], tap_text(expected_taps[index])));
      return;
    end
    taps_taken = index + 1;
    last_tap_edge = edge_number;
    tap_edges.push_back(edge_number);
    last_tap_ns = longint'($time);
    last_tap[tap_finger(t)] = t;
    // A tap held while a commit landed is sent, but its entry keeps what the commit or the table had
    have_last_tap[tap_finger(t)] = !held_tap_due;
    held_tap_due = 1'b0;
    if (tap_stall_after >= 0 && taps_taken == tap_stall_after) begin
      tap_stall_left = tap_stall_length;
      tap_stall_after = -1;
    end
    if (bist_trigger_finger >= 0 && !bist_triggered && tap_finger(t) == bist_trigger_finger) bist_triggered = 1'b1;
    if (tap_commits && !hold_commits && events_fired < event_pass.size() &&
        expected_pass[index] == int'(event_pass[events_fired]) && t[119:112] == event_trigger[events_fired]) begin
      if (!event_armed) fail($sformatf("host commit %0d triggered before the staging registers were loaded",
                                       events_fired));
      event_armed = 1'b0;
      events_fired++;
    end
  endfunction

  function automatic void window_reset();
    for (int a = 0; a < 4; a++) begin
      window_fill[a] = -1;
      window_held[a] = 1'b0;
      window_may_release[a] = 1'b0;
      ready_must_fall[a] = 1'b0;
    end
  endfunction

  // Core reset: CONTROL reads 0, every antenna in
  function automatic void port_reset();
    control_off = '0;
    for (int a = 0; a < 4; a++) begin
      port_state[a] = PORT_IN;
      drain_from[a] = NEVER;
      watch_drain[a] = 1'b0;
      put_back_edge[a] = -1;
      hold_from[a] = NEVER;
      hold_known[a] = 1'b0;
      low_run[a] = 0;
      rise_edge[a] = -1;
      opening_unsure[a] = 1'b0;
      held_since[a] = -1;
    end
    pass_due = 1'b0;
    due_edge = -1;
    due_release = -1;
  endfunction

  function automatic bit port_in(input int a);
    return port_state[a] == PORT_IN || port_state[a] == PORT_OPENING;
  endfunction

  function automatic void word_accepted(input int a, input int code, input longint edge_number);
    if (first_word_edge < 0) begin
      first_word_edge = edge_number;
      first_word_ns = longint'($time);
    end
    words_taken[a]++;
    if (code % WORDS == 0) window_first_edge[a] = edge_number;
    if (code % WORDS == WORDS - 1) window_last_edge[a] = edge_number;

    // First word that waited on the port while the antenna came in
    if (held_since[a] >= 0 && port_state[a] == PORT_IN) begin
      if (code % WORDS != 0) fail($sformatf("antenna %0d: word %0d came in after a held first word", a, code % WORDS));
      if (edge_number != come_in_edge[a] + 4)
        fail($sformatf("res%0d: the first word held since edge %0d was taken at edge %0d, antenna %0d came in at edge %0d",
                       a, held_since[a], edge_number, a, come_in_edge[a]));
      carried_count[a]++;
      carried_word[a] = code;
      carried_since[a] = held_since[a];
      carried_edge[a] = edge_number;
    end
    held_since[a] = -1;
    if (port_state[a] == PORT_OUT && code % WORDS == 0) drained_first[a] = code;
    if (port_state[a] == PORT_WAITING && code % WORDS == 0 && edge_number > hold_from[a])
      fail($sformatf("antenna %0d waits, and its port took the first word of window %0d at edge %0d", a, code / WORDS,
                     edge_number));

    // A draining port discards the word
    if (port_state[a] != PORT_IN) return;
    if (code % WORDS == 0) begin
      window_fill[a] = 1;
      window_tag[a] = pass_tag[code / WORDS];
    end else if (window_fill[a] > 0) begin
      window_fill[a]++;
    end
    if (window_fill[a] == WORDS) begin
      window_held[a] = 1'b1;
      ready_must_fall[a] = 1'b1;
      window_fill[a] = -1;
    end
  endfunction

  // Tag t is at most 14 windows ahead of tag b, modulo the 30 windows of a frame
  function automatic bit tag_not_older(input logic [4:0] t, input logic [4:0] b);
    return ((int'(t) - int'(b) + 30) % 30) < 15;
  endfunction

  always @(negedge clk_core) begin : core_side
    bit in_reset;
    bit all_held;
    bit tags_differ;
    bit any_in;
    bit step_open;
    int lowest;
    logic [4:0] newest_tag;
    longint next_edge;

    next_edge = core_cycle + 1;
    in_reset = !rst_core_n || core_edges_out < 2;

    // Reset and BIST rules on the outputs
    if (checks_on) begin
      if ($isunknown(res_ready) || $isunknown(tap_valid)) fail("res<a>_ready or tap_valid is unknown");
      if (in_reset && res_ready != 4'b0000)
        fail($sformatf("res_ready %b while the core reset is asserted or not two edges released", res_ready));
      if (in_reset && tap_valid) fail("tap_valid high while the core reset is asserted or not two edges released");
      for (int a = 0; a < 4; a++)
        if (bist_ready_low && port_in(a) && res_ready[a]) fail($sformatf("res_ready %b during BIST", res_ready));
    end

    if (!rst_core_n) begin
      window_reset();
      port_reset();
      tap_held = 1'b0;
    end

    // Window holding rules, among the antennas in
    all_held = 1'b1;
    tags_differ = 1'b0;
    any_in = 1'b0;
    lowest = 0;
    for (int a = 3; a >= 0; a--) begin
      if (!port_in(a)) continue;
      all_held &= window_held[a];
      any_in = 1'b1;
      lowest = a;
    end
    all_held &= any_in;
    for (int a = 0; a < 4; a++)
      if (port_in(a) && window_tag[a] != window_tag[lowest]) tags_differ = 1'b1;

    // With differing tags only the windows older than the newest may go, and where none is newer than all
    // others the lowest-numbered antenna in keeps its window
    newest_tag = window_tag[lowest];
    for (int a = 3; a >= 0; a--) begin
      bit ahead_of_all;
      if (!port_in(a)) continue;
      ahead_of_all = 1'b1;
      for (int b = 0; b < 4; b++) if (port_in(b)) ahead_of_all &= tag_not_older(window_tag[a], window_tag[b]);
      if (ahead_of_all) newest_tag = window_tag[a];
    end
    // Pass due: the partitions flag a full window one edge after its last word, and an idle scheduler starts
    // the pass at the next edge. An abandoned pass ends with BIST, which no come-in may cross.
    if (bist_pending) begin
      pass_due = 1'b0;
      due_edge = -1;
    end
    if (all_held && !tags_differ && host_run_ok && !bist_pending && !pass_due && rst_core_n) begin
      pass_due = 1'b1;
      due_edge = core_cycle;
      due_release = -1;
    end

    for (int a = 0; a < 4; a++) begin
      if (port_state[a] != PORT_IN) continue;
      if (all_held && tags_differ && window_tag[a] != newest_tag) window_may_release[a] = 1'b1;
      if (all_held && !tags_differ && host_run_ok) begin
        window_may_release[a] = 1'b1;
        release_by_pass[a] = 1'b1;
      end
      if (ready_must_fall[a] && rst_core_n) begin
        if (res_ready[a]) fail($sformatf("res%0d_ready did not fall at the edge that accepted word 2047", a));
        ready_must_fall[a] = 1'b0;
      end else if (window_held[a] && res_ready[a] && rst_core_n) begin
        if (!window_may_release[a] && !bist_cleared)
          fail($sformatf("res%0d_ready rose while its window (tag %h) was held and not released", a, window_tag[a]));
        if (release_by_pass[a] && !bist_cleared && release_edge != core_cycle - 3) begin
          release_edge = core_cycle - 3;
          releases_seen++;
          release_edges.push_back(release_edge);
          pass_due = 1'b0;
          due_release = release_edge;
        end
        window_held[a] = 1'b0;
        window_may_release[a] = 1'b0;
        release_by_pass[a] = 1'b0;
      end
    end

    // A free window takes words: ready from the fourth edge after the core reset, outside BIST
    if (checks_on && rst_core_n && core_edges_out >= 4 && !bist_pending) begin
      for (int a = 0; a < 4; a++) begin
        if (port_state[a] == PORT_IN && !window_held[a] && res_ready[a] !== 1'b1)
          fail($sformatf("res%0d_ready low with no window held, no reset and no BIST", a));
      end
    end

    // Ports out, waiting and coming back in
    if (rst_core_n) begin
      for (int a = 0; a < 4; a++) begin
        if (control_ticket[a] >= 0 && control_latency >= 0 && reg_req_cycle.exists(control_ticket[a])) begin
          if (port_state[a] == PORT_OUT && drain_from[a] == NEVER)
            drain_from[a] = reg_req_cycle[control_ticket[a]] + control_latency + 2;
          if (port_state[a] == PORT_WAITING && put_back_edge[a] < 0) begin
            put_back_edge[a] = reg_req_cycle[control_ticket[a]] + control_latency;
            hold_from[a] = put_back_edge[a] + 1;
            hold_known[a] = 1'b1;
          end
        end

        // A take-out with ready low shows W: words are drained from W+3, so ready rises at W+2
        if (port_state[a] == PORT_OUT && watch_drain[a] && res_ready[a] === 1'b1 && !ready_before[a]) begin
          watch_drain[a] = 1'b0;
          if (!reg_req_cycle.exists(control_ticket[a]))
            fail($sformatf("res%0d_ready rose before the take-out was requested", a));
          else if (control_latency < 0)
            control_latency = int'(core_cycle - 2 - reg_req_cycle[control_ticket[a]]);
          else if (core_cycle - 2 - reg_req_cycle[control_ticket[a]] != control_latency)
            fail($sformatf("antenna %0d drains from edge %0d, %0d edges after the CONTROL request, expected %0d",
                           a, core_cycle + 1, core_cycle + 1 - reg_req_cycle[control_ticket[a]],
                           control_latency + 3));
          drain_from[a] = core_cycle;
        end

        if (port_state[a] == PORT_OUT && core_cycle >= drain_from[a] && res_ready[a] !== 1'b1)
          fail($sformatf("res%0d_ready low while antenna %0d is out, where it must drain", a, a));
      end
    end
    ready_before = '{res_ready[0], res_ready[1], res_ready[2], res_ready[3]};

    // Residual streams
    step_open = !(presenting[0] || presenting[1] || presenting[2] || presenting[3]);
    for (int a = 0; a < 4; a++) begin
      if (!presenting[a] && (!in_step || step_open)) begin
        if (idle_left[a] > 0) begin
          idle_left[a]--;
        end else if (feed[a].size() > 0) begin
          int code;
          code = feed[a].pop_front();
          if (code < 0) idle_left[a] = -code - 1;
          else begin
            current_word[a] = code;
            presenting[a] = 1'b1;
          end
        end
      end
      if (presenting[a]) begin
        res_valid[a] = 1'b1;
        res_first[a] = (current_word[a] % WORDS) == 0;
        res_tag[a] = res_first[a] ? pass_tag[current_word[a] / WORDS] : 5'(rng());
        res_data[a] = window_word(current_word[a] / WORDS, a, current_word[a] % WORDS);
      end else begin
        logic [31:0] noise;
        noise = rng();
        res_valid[a] = 1'b0;
        res_first[a] = noise[0];
        res_tag[a] = noise[5:1];
        res_data[a] = {noise, ~noise};
      end
    end

    // Tap port: ready pattern and taps taken at the next edge
    begin
      bit ready;
      ready = 1'b1;
      if (tap_random) ready = (rng() % 8) < 5;
      if (tap_stall_left > 0) begin
        ready = 1'b0;
        tap_stall_left--;
      end
      if (hold_commits && event_armed && rst_core_n && tap_valid === 1'b1 && taps_taken < expected_taps.size() &&
          events_fired < event_pass.size() && expected_pass[taps_taken] == int'(event_pass[events_fired]) &&
          tap_data[119:112] == event_trigger[events_fired]) begin
        tap_on_hold = 1'b1;
        held_tap_due = 1'b1;
        event_armed = 1'b0;
        events_fired++;
      end
      if (tap_on_hold) ready = 1'b0;
      tap_ready = ready;
      if (rst_core_n && tap_valid === 1'b1 && ready) take_tap(tap_data, next_edge);
      tap_held = rst_core_n && tap_valid === 1'b1 && !ready;
      tap_held_data = tap_data;
    end
  end

  // Antenna a came in at edge J, seen at edge J+3 or later. Outside BIST it must come with a first word held
  // on its port, at the first edge after F (the edge ending the word's first cycle there) with no pass reading,
  // which is the pass's release when F+1 falls in its reads.
  function automatic void came_in(input int a, input longint j);
    bit at_bist_end;
    longint offered;
    longint expected;
    come_in_edge[a] = j;
    come_in_seen[a] = 1'b1;
    at_bist_end = bist_cleared && bist_pending;
    if (hold_known[a] && j < hold_from[a])
      fail($sformatf("antenna %0d came in at edge %0d, before it was waiting (edge %0d)", a, j, hold_from[a]));
    else if (bist_pending && !at_bist_end)
      fail($sformatf("antenna %0d came in at edge %0d, with BIST asked for and not yet over", a, j));
    else if (!at_bist_end && (held_since[a] < 0 || j < held_since[a] + 2))
      fail($sformatf("antenna %0d came in at edge %0d with no first word held on its port", a, j));
    else if (!at_bist_end) begin
      offered = held_since[a] + 1;
      expected = offered + 1;
      if (due_edge >= 0 && due_edge + 2 <= expected && (due_release < 0 || due_release >= expected))
        expected = due_release;
      if (expected < 0)
        fail($sformatf("antenna %0d came in at edge %0d, while the pass due from edge %0d reads its windows", a, j,
                       due_edge));
      else if (j != expected)
        fail($sformatf("antenna %0d came in at edge %0d with a first word offered up to edge %0d, expected edge %0d (pass due at edge %0d, released at edge %0d)",
                       a, j, offered, expected, due_edge, due_release));
    end
    if (!at_bist_end && core_cycle == j + 3 && res_ready[a] !== 1'b1)
      fail($sformatf("res%0d_ready low at edge J+3 = %0d, after its window was released", a, core_cycle));
    port_state[a] = PORT_IN;
    window_held[a] = 1'b0;
    window_fill[a] = -1;
    window_may_release[a] = 1'b0;
    release_by_pass[a] = 1'b0;
    ready_must_fall[a] = 1'b0;
  endfunction

  // A waiting port drains every word but a first word: from the cycle after edge W+1 its ready is the inverse
  // of res<a>_first. Ready and first both low is a closed cycle (J+1 or J+2), both high an open port (J+3 on).
  function automatic void waiting_port(input int a);
    logic ready;
    logic first;
    ready = res_ready[a];
    first = res_first[a];
    if (core_cycle < drain_from[a]) return;

    // Up to edge W+1 the port is still out. Where W is unknown, a high ready with first high may be either.
    if (core_cycle < hold_from[a]) begin
      if (hold_known[a]) begin
        if (ready !== 1'b1)
          fail($sformatf("res%0d_ready low at edge %0d, before antenna %0d waits from edge %0d", a, core_cycle, a,
                         hold_from[a]));
        return;
      end
      if (ready === 1'b1 && first === 1'b1 && low_run[a] < 2 && rise_edge[a] < 0) return;
    end

    if (ready !== first) begin
      if (ready === 1'b0) begin
        low_run[a]++;
        rise_edge[a] = -1;
        if (presenting[a] && held_since[a] < 0) held_since[a] = core_cycle;
      end else begin
        if (low_run[a] >= 2) rise_edge[a] = core_cycle;
        low_run[a] = 0;
      end
    end else if (ready === 1'b0) begin
      port_state[a] = PORT_OPENING;
      come_in_edge[a] = core_cycle - 1;
      come_in_seen[a] = 1'b1;
      opening_unsure[a] = low_run[a] > 0;
    end else if (low_run[a] >= 2) begin
      came_in(a, core_cycle - 3);
    end else if (rise_edge[a] >= 0) begin
      came_in(a, rise_edge[a] - 3);
    end else begin
      fail($sformatf("res%0d_ready high with res%0d_first high while antenna %0d waits", a, a, a));
    end
  endfunction

  // Closed at J+1 and J+2, open at J+3. A first closed cycle after a held first word may be J+2.
  function automatic void opening_port(input int a);
    if (core_cycle == come_in_edge[a] + 2) begin
      if (res_ready[a] === 1'b1 && opening_unsure[a]) begin
        came_in(a, core_cycle - 3);
        return;
      end
      if (res_ready[a] !== 1'b0)
        fail($sformatf("res%0d_ready high at edge %0d, two edges after antenna %0d came in at edge %0d", a,
                       core_cycle, a, come_in_edge[a]));
      opening_unsure[a] = 1'b0;
    end
    if (core_cycle == come_in_edge[a] + 3) came_in(a, come_in_edge[a]);
  endfunction

  // Ready is read a quarter period after the streams change, since a waiting port's ready follows
  // res<a>_first within the cycle. The words presented are taken at the next edge.
  always @(negedge clk_core) begin : core_accept
    #(period_ns / 4.0);
    if (rst_core_n) begin
      for (int a = 0; a < 4; a++) begin
        if (port_state[a] == PORT_WAITING) waiting_port(a);
        else if (port_state[a] == PORT_OPENING) opening_port(a);
      end
    end
    for (int a = 0; a < 4; a++) begin
      if (presenting[a] && res_ready[a] === 1'b1) begin
        word_accepted(a, current_word[a], core_cycle + 1);
        presenting[a] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port: four-phase host, driven at the falling edge of clk_reg
  // ---------------------------------------------------------------------------

  logic reg_req_at_edge = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;

  always @(posedge clk_reg) reg_req_at_edge <= reg_req;

  // The core's state is taken as reg_ack rises, because a core reset may assert after a rise and before the
  // falling edge where the monitor looks
  logic reg_ack_in_reset = 1'b0;
  always @(posedge reg_ack) reg_ack_in_reset = !rst_core_n || core_edges_out < 2;

  always @(negedge clk_reg) begin : reg_monitor
    if (checks_on) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (!rst_reg_n && reg_ack) fail("reg_ack high while rst_reg_n is asserted");
      if (rst_reg_n && reg_ack && !reg_ack_seen) begin
        if (!reg_req_at_edge) fail("reg_ack rose without reg_req");
        if (reg_ack_in_reset) fail("reg_ack rose while the core was in reset");
      end
      if (rst_reg_n && !reg_ack && reg_ack_seen && reg_req_at_edge) fail("reg_ack fell while reg_req was high");
      if (rst_reg_n && reg_ack && reg_ack_seen && reg_rdata !== reg_rdata_seen)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_seen = rst_reg_n && reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // One process serves every request in order, so callers may overlap
  bit reg_queue_write [int];
  logic [11:0] reg_queue_addr [int];
  logic [31:0] reg_queue_wdata [int];
  logic [31:0] reg_results [int];
  int reg_tickets = 0;
  int reg_served = 0;
  event reg_request;
  event reg_done;

  initial begin : reg_host
    forever begin
      int index;
      int waited;
      if (reg_tickets == reg_served) @(reg_request);
      index = reg_served;
      @(negedge clk_reg);
      waited = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge clk_reg);
        if (++waited > REG_ACK_LIMIT) fail($sformatf("reg_ack stuck high before access to %h", reg_queue_addr[index]));
      end
      reg_write = reg_queue_write[index];
      reg_addr = reg_queue_addr[index];
      reg_wdata = reg_queue_wdata[index];
      reg_req = 1'b1;
      reg_req_cycle[index] = core_cycle;
      last_req_cycle = core_cycle;
      waited = 0;
      do begin
        @(negedge clk_reg);
        if (++waited > REG_ACK_LIMIT)
          fail($sformatf("no reg_ack within %0d clk_reg cycles for %s of %h", REG_ACK_LIMIT,
                         reg_write ? "write" : "read", reg_addr));
      end while (reg_ack !== 1'b1);
      reg_results[index] = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge clk_reg);
        if (++waited > REG_ACK_LIMIT) fail($sformatf("reg_ack did not fall after access to %h", reg_addr));
      end while (reg_ack !== 1'b0);
      reg_write = rng() & 1;
      reg_addr = 12'(rng());
      reg_wdata = rng();
      reg_queue_write.delete(index);
      reg_queue_addr.delete(index);
      reg_queue_wdata.delete(index);
      reg_served = index + 1;
      -> reg_done;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int ticket;
    ticket = reg_tickets;
    reg_queue_write[ticket] = write;
    reg_queue_addr[ticket] = addr;
    reg_queue_wdata[ticket] = wdata;
    reg_tickets = ticket + 1;
    -> reg_request;
    while (reg_served <= ticket) @(reg_done);
    rdata = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  // Read driven straight on the port from a falling edge of clk_reg, with the queue idle. Gives the rising edges
  // from the first one that samples reg_req to the one that raises reg_ack.
  task automatic reg_port_read(input logic [11:0] addr, output logic [31:0] data, output int edges);
    int first_edge;
    int waited;
    reg_write = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;
    first_edge = reg_edges + 1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (++waited > REG_ACK_LIMIT) fail($sformatf("no reg_ack for the read of %h driven on the port", addr));
    end while (reg_ack !== 1'b1);
    edges = reg_edges - first_edge;
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      if (++waited > REG_ACK_LIMIT) fail($sformatf("reg_ack did not fall after the read of %h", addr));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic table_write(input logic [7:0] op, input logic [7:0] index, input logic [127:0] data);
    reg_wr(ADDR_STAGE0, data[31:0]);
    reg_wr(ADDR_STAGE0 + 12'h4, data[63:32]);
    if (op == 8'h01) begin
      reg_wr(ADDR_STAGE0 + 12'h8, data[95:64]);
      reg_wr(ADDR_STAGE0 + 12'hC, data[127:96]);
    end
    reg_wr(ADDR_COMMAND, {22'b0, op[1:0], index});
  endtask

  task automatic table_read(input bit finger, input logic [7:0] index, output logic [127:0] data);
    data = '0;
    reg_wr(ADDR_COMMAND, {22'b0, 1'b1, finger, index});
    reg_rd(ADDR_STAGE0, data[31:0]);
    reg_rd(ADDR_STAGE0 + 12'h4, data[63:32]);
    if (finger) begin
      reg_rd(ADDR_STAGE0 + 12'h8, data[95:64]);
      reg_rd(ADDR_STAGE0 + 12'hC, data[127:96]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP host: tms and tdi change after the falling edge, tdo is read at the rising edge
  // ---------------------------------------------------------------------------

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // One process serves scans in order: length -1 resets to Run-Test/Idle, else an instruction or data scan
  // from and back to Run-Test/Idle
  bit tap_queue_ir [int];
  int tap_queue_length [int];
  logic [31:0] tap_queue_in [int];
  logic [31:0] tap_results [int];
  longint tap_capture_cycle = 0;
  longint tap_update_cycle = 0;
  int tap_tickets = 0;
  int tap_served = 0;
  event tap_request;
  event tap_done;

  initial begin : tap_host
    forever begin
      int index;
      int length;
      bit b;
      logic [31:0] shift_out;
      if (tap_tickets == tap_served) @(tap_request);
      index = tap_served;
      length = tap_queue_length[index];
      shift_out = '0;
      if (length < 0) begin
        repeat (5) tap_clock(1'b1, 1'b0, b);
        tap_clock(1'b0, 1'b0, b);
      end else begin
        tap_clock(1'b1, 1'b0, b);
        if (tap_queue_ir[index]) tap_clock(1'b1, 1'b0, b);
        tap_clock(1'b0, 1'b0, b);
        tap_clock(1'b0, 1'b0, b);
        tap_capture_cycle = core_cycle;
        for (int i = 0; i < length; i++) begin
          tap_clock(i == length - 1, tap_queue_in[index][i], b);
          shift_out[i] = b;
        end
        tap_clock(1'b1, 1'b0, b);
        tap_update_cycle = core_cycle;
        tap_clock(1'b0, 1'b0, b);
      end
      tap_results[index] = shift_out;
      tap_queue_ir.delete(index);
      tap_queue_length.delete(index);
      tap_queue_in.delete(index);
      tap_served = index + 1;
      -> tap_done;
    end
  end

  task automatic tap_scan(input bit ir, input int length, input logic [31:0] shift_in, output logic [31:0] shift_out);
    int ticket;
    ticket = tap_tickets;
    tap_queue_ir[ticket] = ir;
    tap_queue_length[ticket] = length;
    tap_queue_in[ticket] = shift_in;
    tap_tickets = ticket + 1;
    -> tap_request;
    while (tap_served <= ticket) @(tap_done);
    shift_out = tap_results[ticket];
    tap_results.delete(ticket);
  endtask

  task automatic tap_reset_idle();
    logic [31:0] unused;
    tap_scan(1'b0, -1, '0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] value;
    tap_scan(1'b1, 4, {28'b0, code}, value);
    captured = value[3:0];
  endtask

  task automatic tap_load_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [31:0] shift_in, output logic [31:0] shift_out);
    tap_scan(1'b0, length, shift_in, shift_out);
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [31:0] value;
    tap_dr(32, rng(), value);
    if (value !== IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h, expected %h", what, value, IDCODE_VALUE));
  endtask

  // MBIST_STAT polled until done equals the wanted value
  task automatic tap_wait_done(input bit want, input int polls, output logic [19:0] status);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      tap_dr(20, '0, value);
      status = value[19:0];
      if (status[0] === want) return;
    end
    fail($sformatf("MBIST_STAT done did not read %0d within %0d reads (last %h)", want, polls, status));
  endtask

  // Scans driven by hand, outside the queue
  task automatic tap_shift(input int length, input logic [63:0] shift_in, output logic [63:0] shift_out);
    bit b;
    shift_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, shift_in[i], b);
      shift_out[i] = b;
    end
  endtask

  // trst_n rises with tms high, and from the next rising edge of tck tms is 0, 1, 1, 0, 0, which leaves an IEEE
  // 1149.1 TAP in Shift-IR. The instruction is loaded there and its data register read, with eight tdi bits
  // behind it that must come out after exactly its length.
  task automatic tap_release_check(input bit after_rise, input logic [3:0] code, input int length,
                                   input logic [31:0] mask, input logic [31:0] value, input string what);
    string timing;
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [63:0] data;
    bit b;
    timing = after_rise ? "just after a rising edge of tck" : "between the edges of tck";
    while (tap_served != tap_tickets) @(tap_done);

    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (3) @(posedge tck);
    if (after_rise) begin
      #2.0;
      trst_n = 1'b1;
      tap_clock(1'b0, 1'b0, b);
    end else begin
      @(negedge tck);
      #8.0;
      trst_n = 1'b1;
      #8.0;
      tms = 1'b0;
      @(posedge tck);
    end
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);

    // Shift-IR, Update-IR, Run-Test/Idle
    tap_shift(4, {60'b0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("trst_n released %s: instruction register shifted out %b, expected 0001 (01 in the low bits)",
                     timing, captured[3:0]));
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);

    // Select-DR, Capture-DR, Shift-DR, then Update-DR and Run-Test/Idle
    pattern = {rng(), rng()};
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    tap_shift(length + 8, pattern, data);
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    if ((data[31:0] & mask) !== value)
      fail($sformatf("trst_n released %s: %s reads %h, expected %h under mask %h", timing, what, data[31:0] & mask,
                     value, mask));
    if (data[length +: 8] !== pattern[7:0])
      fail($sformatf("trst_n released %s: %s is not %0d bits long (tdi bits %b came out as %b)", timing, what, length,
                     pattern[7:0], data[length +: 8]));
  endtask

  // ---------------------------------------------------------------------------
  // Sequences shared by the runs
  // ---------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic bring_up();
    step = "bring-up";
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    window_reset();
    repeat (4) @(posedge clk_reg);
    checks_on = 1'b1;
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    @(posedge clk_reg);
    #7.1;
    rst_reg_n = 1'b1;
    @(negedge tck);
    #11.0;
    trst_n = 1'b1;
    wait_core(4);

    step = "register reset values";
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h0000_0001, "STATUS after reset");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h0, "PASS_COUNT after reset");
    reg_expect(ADDR_DISCARD_COUNT, 32'hFFFF, 32'h0, "DISCARD_COUNT after reset");
  endtask

  // Entries that tables.hex leaves out start from zero, as in the model: every user entry, and every finger
  // entry of a user that tables.hex makes active
  bit user_cleared [64] = '{default: '0};
  bit finger_cleared [256] = '{default: '0};

  task automatic load_tables();
    bit active [64] = '{default: 1'b0};
    step = "clearing the tables";
    for (int i = 0; i < table_op.size(); i++)
      if (table_op[i] == 8'h00) active[table_index[i]] = table_data[i][41];
    for (int i = 0; i < 4; i++) reg_wr(ADDR_STAGE0 + 12'(4 * i), 32'h0);
    for (int u = 0; u < 64; u++) begin
      if (!user_written[u]) begin
        reg_wr(ADDR_COMMAND, {22'b0, 2'd0, 8'(u)});
        user_cleared[u] = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        if (active[u] && !finger_written[4 * u + k]) begin
          reg_wr(ADDR_COMMAND, {22'b0, 2'd1, 8'(4 * u + k)});
          finger_cleared[4 * u + k] = 1'b1;
        end
      end
    end
    step = "loading tables";
    for (int i = 0; i < table_op.size(); i++) table_write(table_op[i], table_index[i], table_data[i]);
  endtask

  task automatic start_scheduler();
    step = "clearing invalid and setting run";
    reg_wr(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "STATUS.invalid after clearing");
    reg_wr(ADDR_CONTROL, {24'b0, control_off, 4'b0001});
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL.run");
    host_run_ok = 1'b1;
  endtask

  task automatic feed_window(input int a, input int p, input int from, input int to);
    for (int w = from; w <= to; w++) feed[a].push_back(p * WORDS + w);
  endtask

  task automatic expect_pass_taps(input int p);
    for (int i = 0; i < taps_of_pass[p].size(); i++) begin
      expected_taps.push_back(taps_of_pass[p][i]);
      expected_pass.push_back(p);
    end
  endtask

  task automatic wait_taps();
    step = $sformatf("waiting for %0d taps", expected_taps.size());
    while (taps_taken != expected_taps.size()) @(posedge clk_core);
  endtask

  // Skipped fingers are sent with bit 121 set
  function automatic int pass_skips(input int p);
    int n = 0;
    for (int i = 0; i < taps_of_pass[p].size(); i++) n += taps_of_pass[p][i][121];
    return n;
  endfunction

  // After the last tap: the pass must end and the counters agree
  task automatic finish_passes(input int passes_done, input int discards);
    logic [31:0] status;
    int skips;
    int reads;
    wait_taps();
    step = "waiting for the pass to end";
    reads = 0;
    do begin
      reg_rd(ADDR_STATUS, status);
      if (++reads > 200) fail("STATUS.busy stayed high after the last tap");
    end while (status[1]);
    wait_core(200);
    skips = 0;
    for (int p = pass_total - 1; p >= 0; p--) begin
      if (taps_of_pass[p].size() > 0) begin
        skips = pass_skips(p);
        break;
      end
    end
    step = "counters";
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, passes_done, "PASS_COUNT");
    reg_expect(ADDR_SKIP_COUNT, 32'hFF, skips, "SKIP_COUNT after the last pass");
    reg_expect(ADDR_DISCARD_COUNT, 32'hFFFF, discards, "DISCARD_COUNT");
  endtask

  // Every entry that the run wrote, or every entry, must read back as final.hex gives it
  task automatic check_tables(input bit every_entry, input bit compare_taps);
    logic [127:0] entry;
    step = "reading back the tables";
    for (int f = 0; f < 256; f++) begin
      if (!every_entry && !finger_written[f] && !finger_cleared[f]) continue;
      table_read(1'b1, f[7:0], entry);
      entries_checked++;
      if (entry !== final_entry[f])
        fail($sformatf("finger entry %0d reads %h, final.hex gives %h", f, entry, final_entry[f]));
      if (compare_taps && have_last_tap[f]) begin
        if (entry[111:0] !== last_tap[f][111:0] || entry[124] !== last_tap[f][120])
          fail($sformatf("finger entry %0d (%h) does not match its last tap (%s)", f, entry, tap_text(last_tap[f])));
      end
    end
    for (int u = 0; u < 64; u++) begin
      if (!every_entry && !user_written[u] && !user_cleared[u]) continue;
      table_read(1'b0, u[7:0], entry);
      entries_checked++;
      if (entry[63:0] !== final_entry[256 + u][63:0])
        fail($sformatf("user entry %0d reads %h, final.hex gives %h", u, entry[63:0], final_entry[256 + u][63:0]));
    end
  endtask

  // Host commits of events.hex, each staged before its trigger tap
  task automatic run_events();
    for (int e = 0; e < event_pass.size(); e++) begin
      step = $sformatf("staging host commit %0d", e);
      reg_wr(ADDR_STAGE0, event_data[e][31:0]);
      reg_wr(ADDR_STAGE0 + 12'h4, event_data[e][63:32]);
      reg_wr(ADDR_STAGE0 + 12'h8, event_data[e][95:64]);
      reg_wr(ADDR_STAGE0 + 12'hC, event_data[e][127:96]);
      event_armed = 1'b1;
      step = $sformatf("waiting for the trigger of host commit %0d (finger %0d of pass %0d)", e,
                       int'(event_trigger[e][5:0]) * 4 + int'(event_trigger[e][7:6]), event_pass[e]);
      while (events_fired <= e) begin
        @(posedge clk_core);
        if (taps_taken == expected_taps.size())
          fail($sformatf("the trigger tap of host commit %0d never came", e));
      end
      step = $sformatf("host commit %0d", e);
      reg_wr(ADDR_COMMAND, {22'b0, event_op[e][1:0], event_index[e]});
      if (event_op[e] == 8'h01) have_last_tap[event_index[e]] = 1'b0;

      // The COMMAND is acknowledged once the table is written, so the commit has landed. The tap stays on the
      // port a little longer, where the tap monitor checks that it holds still.
      if (hold_commits) begin
        wait_core(16);
        tap_on_hold = 1'b0;
      end
    end
  endtask

  // Every commit drops one result. A held user commit also drops the finger queued behind the held tap, which
  // the tap_stall case keeps in the same user.
  function automatic int commit_discards();
    int discards;
    discards = event_pass.size();
    if (hold_commits)
      for (int e = 0; e < event_op.size(); e++) discards += event_op[e] == 8'h00;
    return discards;
  endfunction

  bit bist_requested = 1'b0;

  // MBIST_STAT polled until done reads 1, with no pass running. Every read captured more than BIST_DONE_LIMIT
  // clk_core cycles after the Update-DR of run = 1 must show done. The last read that would be captured before
  // the limit is held back until just past it, so that a late done cannot slip between two reads. A done read
  // sooner than BIST_MARCH_CYCLES fails too, because March C- on the 512-word banks alone takes that long.
  task automatic bist_wait_done(input longint start, input int polls, output logic [19:0] status);
    logic [31:0] value;
    longint deadline;
    longint call;
    longint lead;
    longint span;
    longint last_capture;
    bit past_deadline;
    deadline = start + BIST_DONE_LIMIT;
    lead = 0;
    span = 0;
    last_capture = -1;
    past_deadline = 1'b0;
    for (int i = 0; i < polls; i++) begin
      if (!past_deadline && span > 0 && core_cycle + lead <= deadline && core_cycle + lead + span > deadline) begin
        // A capture comes at least 2.5 tck periods (15.4 cycles) after the request
        while (core_cycle < deadline - 14) @(posedge clk_core);
        past_deadline = 1'b1;
      end
      call = core_cycle;
      tap_dr(20, '0, value);
      status = value[19:0];
      if (last_capture >= 0) span = tap_capture_cycle - last_capture;
      lead = tap_capture_cycle - call;
      last_capture = tap_capture_cycle;
      if (status[0] === 1'b1) begin
        if (tap_capture_cycle - start < BIST_MARCH_CYCLES)
          fail($sformatf("MBIST_STAT done reads 1 only %0d cycles after the Update-DR of run = 1, March C- takes %0d",
                         tap_capture_cycle - start, BIST_MARCH_CYCLES));
        return;
      end
      if (tap_capture_cycle - start > BIST_DONE_LIMIT)
        fail($sformatf("MBIST_STAT done reads %b %0d cycles after the Update-DR of run = 1, limit %0d", status[0],
                       tap_capture_cycle - start, BIST_DONE_LIMIT));
    end
    fail($sformatf("MBIST_STAT done did not read 1 within %0d reads (last %h)", polls, status));
  endtask

  task automatic bist_run_through_tap(output int cycles, input int poll_limit);
    logic [31:0] unused;
    logic [19:0] status;
    longint start;
    tap_load_ir(IR_MBIST_CTRL);
    bist_pending = 1'b1;
    tap_dr(1, 32'h1, unused);
    start = tap_update_cycle;
    bist_requested = 1'b1;
    tap_load_ir(IR_MBIST_STAT);
    bist_wait_done(start, poll_limit, status);
    bist_ready_low = 1'b1;
    cycles = int'(tap_capture_cycle - start);
    if (test_name == "bist") $display("MBIST fail bits %b", status[19:1]);
    if (status[19:1] !== '0) fail($sformatf("MBIST fail bits %b", status[19:1]));
  endtask

  task automatic bist_release_through_tap();
    logic [31:0] unused;
    logic [19:0] status;
    tap_load_ir(IR_MBIST_CTRL);
    tap_dr(1, 32'h0, unused);
    bist_ready_low = 1'b0;
    tap_load_ir(IR_MBIST_STAT);
    tap_wait_done(1'b0, 20, status);
  endtask

`ifdef RTL_PROBES
  // ---------------------------------------------------------------------------
  // Table probes, RTL runs only: a scheduler write-back must come from a read made after the last host commit
  // that hits the entry. The names exist only in the RTL, so netlist runs leave this part out.
  // ---------------------------------------------------------------------------

  longint user_read_cycle [64] = '{default: -1};
  longint user_write_cycle [64] = '{default: -1};
  longint user_commit_cycle [64] = '{default: -1};
  longint finger_read_cycle [256] = '{default: -1};
  longint finger_commit_cycle [256] = '{default: -1};

  // Host commit of user 0 in the advance_race run
  bit race_armed = 1'b0;
  longint race_read = -1;
  longint race_commit = -1;
  longint race_reread = -1;
  bit race_written = 1'b0;
  int race_steps = -1;
  string race_state = "";

  always @(negedge clk_core) begin : table_probe
    bit user_op;
    bit user_write;
    bit user_host;
    int user;
    bit finger_op;
    bit finger_write;
    bit finger_host;
    int finger;
    int written;

    user_op = dut.u_scheduler.u_table_access.user_op === 1'b1;
    user_write = dut.u_scheduler.u_table_access.user_op_write === 1'b1;
    user_host = dut.u_scheduler.u_table_access.user_op_host === 1'b1;
    user = int'(dut.u_scheduler.u_table_access.user_op_index);
    finger_op = dut.u_scheduler.u_table_access.finger_op === 1'b1;
    finger_write = dut.u_scheduler.u_table_access.finger_op_write === 1'b1;
    finger_host = dut.u_scheduler.u_table_access.finger_op_host === 1'b1;
    finger = int'(dut.u_scheduler.u_table_access.finger_op_index);
    written = int'(dut.u_scheduler.u_table_access.wb_index);

    if (rst_core_n) begin
      // Write-backs before this cycle's commits: a user commit in the write-back's own cycle came after the tap
      // was taken, so it does not cancel it.
      if (dut.u_scheduler.u_table_access.wb_valid === 1'b1) begin
        stale_finger_write : assert (finger_read_cycle[written] > finger_commit_cycle[written] &&
                                     finger_read_cycle[written] > user_commit_cycle[written / 4])
          else fail($sformatf("finger %0d written back at cycle %0d from its read at cycle %0d, after host commits at %0d (finger) and %0d (user)",
                              written, core_cycle, finger_read_cycle[written], finger_commit_cycle[written],
                              user_commit_cycle[written / 4]));
      end
      if (user_op && user_write && !user_host) begin
        stale_user_write : assert (user_read_cycle[user] > user_commit_cycle[user])
          else fail($sformatf("user entry %0d written back at cycle %0d from its read at cycle %0d, after the host commit at cycle %0d",
                              user, core_cycle, user_read_cycle[user], user_commit_cycle[user]));
        user_write_cycle[user] = core_cycle;
      end

      if (user_op && !user_write && !user_host) begin
        user_read_cycle[user] = core_cycle;
        if (user == 0 && race_commit >= 0 && race_reread < 0) race_reread = core_cycle;
      end
      if (finger_op && !finger_write && !finger_host) finger_read_cycle[finger] = core_cycle;

      // The engine reacts to the commit while it waits for the port, a cycle or more before it lands
      if (race_armed && race_state == "" && dut.u_scheduler.u_table_access.commit_pending === 1'b1 &&
          dut.u_scheduler.u_table_access.commit_pending_user === 1'b1 &&
          dut.u_scheduler.u_table_access.commit_pending_index == 8'd0) begin
        race_steps = int'(dut.u_scheduler.u_engine.steps);
        race_state = dut.u_scheduler.u_engine.state.name();
      end

      if (user_op && user_write && user_host) begin
        user_commit_cycle[user] = core_cycle;
        if (user == 0 && race_armed) begin
          race_armed = 1'b0;
          race_read = user_read_cycle[0];
          race_commit = core_cycle;
          race_written = user_write_cycle[0] >= 0;
        end
      end
      if (finger_op && finger_write && finger_host) finger_commit_cycle[finger] = core_cycle;
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Antenna take-out, shared by the ECO 1 runs
  // ---------------------------------------------------------------------------

  // CONTROL write of antenna_off and run. A take-out drains the port, a put-back leaves it waiting until the
  // monitor sees it come in.
  task automatic control_write(input logic [3:0] off, input bit run);
    int ticket;
    ticket = reg_tickets;
    for (int a = 0; a < 4; a++) begin
      if (off[a] && !control_off[a]) begin
        if (port_state[a] == PORT_OPENING) fail($sformatf("antenna %0d taken out while it comes in", a));
        watch_drain[a] = port_state[a] == PORT_IN && res_ready[a] === 1'b0;
        port_state[a] = PORT_OUT;
        drain_from[a] = NEVER;
        control_ticket[a] = ticket;
        window_held[a] = 1'b0;
        window_fill[a] = -1;
        window_may_release[a] = 1'b0;
        release_by_pass[a] = 1'b0;
        ready_must_fall[a] = 1'b0;
      end else if (!off[a] && control_off[a]) begin
        port_state[a] = PORT_WAITING;
        control_ticket[a] = ticket;
        put_back_edge[a] = -1;
        hold_from[a] = NEVER;
        hold_known[a] = 1'b0;
        low_run[a] = 0;
        rise_edge[a] = -1;
        held_since[a] = -1;
        come_in_seen[a] = 1'b0;
      end
    end
    control_off = off;
    reg_wr(ADDR_CONTROL, {24'b0, off, 3'b000, run});

    // The write has taken effect when reg_ack rises, two clk_reg edges before it returns
    for (int a = 0; a < 4; a++) begin
      if (control_ticket[a] != ticket) continue;
      if (port_state[a] == PORT_WAITING && hold_from[a] == NEVER) hold_from[a] = core_cycle;
      if (port_state[a] != PORT_OUT) continue;
      if (watch_drain[a]) fail($sformatf("res%0d_ready still low after antenna %0d was taken out", a, a));
      if (drain_from[a] == NEVER) drain_from[a] = core_cycle + 2;
    end
  endtask

  task automatic feed_all(input int p, input int from, input int to);
    for (int a = 0; a < 4; a++) feed_window(a, p, from, to);
  endtask

  // Waits on words and taps fail once nothing has moved for longer than any pass here takes
  localparam int STALL_LIMIT = 20000;

  task automatic wait_words(input int a, input int count);
    longint last;
    int seen;
    seen = words_taken[a];
    last = core_cycle;
    while (words_taken[a] < count) begin
      @(posedge clk_core);
      if (words_taken[a] != seen) begin
        seen = words_taken[a];
        last = core_cycle;
      end else if (core_cycle - last > STALL_LIMIT) begin
        fail($sformatf("antenna %0d took no word for %0d cycles, %0d of %0d taken", a, STALL_LIMIT, seen, count));
        break;
      end
    end
  endtask

  task automatic wait_tap_count(input int count);
    longint last;
    int seen;
    seen = taps_taken;
    last = core_cycle;
    while (taps_taken < count) begin
      @(posedge clk_core);
      if (taps_taken != seen) begin
        seen = taps_taken;
        last = core_cycle;
      end else if (core_cycle - last > STALL_LIMIT) begin
        fail($sformatf("no tap for %0d cycles, %0d of %0d taken", STALL_LIMIT, seen, count));
        break;
      end
    end
  endtask

  task automatic wait_port_in(input int a);
    longint start;
    start = core_cycle;
    while (port_state[a] != PORT_IN) begin
      @(posedge clk_core);
      if (core_cycle - start > STALL_LIMIT) begin
        fail($sformatf("antenna %0d did not come back in within %0d cycles", a, STALL_LIMIT));
        break;
      end
    end
  endtask

  // Take-out once the running pass has released its windows, ahead of its last tap. The taps after W must still
  // hold the antenna's part, and its port drains from W+3.
  task automatic take_out_after_release(input int a, input int releases_before);
    int ticket;
    int after;
    longint out_edge;
    while (releases_seen == releases_before) @(posedge clk_core);
    ticket = reg_tickets;
    control_write(control_off | (4'b0001 << a), 1'b1);
    if (control_latency < 0) fail($sformatf("no CONTROL latency known for the take-out of antenna %0d", a));
    out_edge = reg_req_cycle[ticket] + control_latency;
    wait_tap_count(expected_taps.size());
    after = 0;
    foreach (tap_edges[i]) if (tap_edges[i] > out_edge + 1) after++;
    if (after == 0)
      fail($sformatf("antenna %0d went out at edge %0d, after the last tap at edge %0d", a, out_edge, last_tap_edge));
    $display("take-out after a release: released at edge %0d, antenna %0d out at edge %0d, %0d of %0d taps after it",
             release_edge, a, out_edge, after, tap_edges.size());
  endtask

  // The antennas in when a pass starts must be the set that the model gave it
  task automatic check_set(input int p);
    logic [3:0] in_now;
    for (int a = 0; a < 4; a++) in_now[a] = port_in(a);
    if (in_now != pass_set[p])
      fail($sformatf("antennas %b are in as pass %0d starts, the case gives it the set %b", in_now, p, pass_set[p]));
  endtask

  function automatic int mod4(input longint value);
    return int'(((value % 4) + 4) % 4);
  endfunction

  // Between two tests of one run: the second starts from an empty bench, as a run of its own would
  task automatic clear_bench();
    pass_total = 0;
    pass_tag.delete();
    pass_set.delete();
    win_words.delete();
    taps_of_pass.delete();
    table_op.delete();
    table_index.delete();
    table_data.delete();
    event_pass.delete();
    event_trigger.delete();
    event_op.delete();
    event_index.delete();
    event_data.delete();
    truth_finger.delete();
    truth_tau.delete();
    finger_written = '{default: '0};
    user_written = '{default: '0};
    finger_cleared = '{default: '0};
    user_cleared = '{default: '0};

    for (int a = 0; a < 4; a++) begin
      feed[a].delete();
      idle_left[a] = 0;
      presenting[a] = 1'b0;
      words_taken[a] = 0;
      window_first_edge[a] = -1;
      window_last_edge[a] = -1;
      control_ticket[a] = -1;
      come_in_edge[a] = -1;
      come_in_seen[a] = 1'b0;
      carried_count[a] = 0;
      carried_word[a] = -1;
      carried_since[a] = -1;
      carried_edge[a] = -1;
      drained_first[a] = -1;
    end
    first_word_edge = -1;
    first_word_ns = -1;
    in_step = 1'b0;
    window_reset();
    port_reset();
    release_edge = -1;
    releases_seen = 0;
    release_edges.delete();
    control_latency = -1;

    host_run_ok = 1'b0;
    bist_cleared = 1'b0;
    bist_ready_low = 1'b0;
    bist_pending = 1'b0;
    bist_requested = 1'b0;
    bist_trigger_finger = -1;
    bist_triggered = 1'b0;

    taps_checked += taps_taken;
    taps_taken = 0;
    expected_taps.delete();
    expected_pass.delete();
    last_tap_edge = -1;
    last_tap_ns = -1;
    tap_edges.delete();
    tap_random = 1'b0;
    tap_stall_after = -1;
    tap_stall_left = 0;
    tap_held = 1'b0;
    tap_compare_later = 1'b0;
    taps_received.delete();
    have_last_tap = '{default: '0};
    events_fired = 0;
    event_armed = 1'b0;
    tap_commits = 1'b0;
    hold_commits = 1'b0;
    tap_on_hold = 1'b0;
    held_tap_due = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    longint pass_cycles;
    bring_up();
    load_tables();
    start_scheduler();
    expect_pass_taps(0);
    for (int a = 0; a < 4; a++) feed_window(a, 0, 0, WORDS - 1);
    step = "first tap";
    while (taps_taken == 0) @(posedge clk_core);
    reg_expect(ADDR_STATUS, 32'h7, 32'h2, "STATUS during the pass");
    finish_passes(1, 0);
    pass_cycles = last_tap_edge - first_word_edge;
    $display("FIGURE pass_cycles %0d", pass_cycles);
    // The pass alone is the block's sustained load, without the bring-up and table set-up around it
    $display("FIGURE pass_start_ns %0d", first_word_ns);
    $display("FIGURE pass_end_ns %0d", last_tap_ns);
    if (pass_cycles > PASS_CYCLE_LIMIT) begin
      // +pass_limit_report: a correlator narrower than the built one, where only the taps are judged
      if ($test$plusargs("pass_limit_report"))
        $display("pass_cycles %0d is over the limit of %0d, reported only", pass_cycles, PASS_CYCLE_LIMIT);
      else
        fail($sformatf("pass took %0d cycles, over %0d", pass_cycles, PASS_CYCLE_LIMIT));
    end
    check_tables(1'b0, 1'b1);
  endtask

  task automatic run_bist();
    logic [11:0] unlisted_addr [4] = '{12'h00C, 12'h030, 12'h404, 12'hFFC};
    logic [3:0] bypass_codes [4] = '{IR_BYPASS, 4'b0110, 4'b0000, 4'b1010};
    logic [31:0] value;
    logic [3:0] captured;
    int cycles;
    bring_up();

    step = "register map";
    reg_wr(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, '1, ID_VALUE, "ID after a write");
    reg_wr(ADDR_PASS_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h0, "PASS_COUNT after a write");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      addr = unlisted_addr[i];
      reg_wr(addr, 32'hFFFF_FFFF);
      reg_expect(addr, '1, 32'h0, "unlisted address");
    end
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern;
      pattern = 32'h5A00_00A5 ^ (32'h0101_0101 << i);
      reg_wr(ADDR_STAGE0 + 12'(4 * i), pattern);
    end
    for (int i = 0; i < 4; i++)
      reg_expect(ADDR_STAGE0 + 12'(4 * i), '1, 32'h5A00_00A5 ^ (32'h0101_0101 << i), "STAGE readback");
    reg_wr(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL.run set");
    reg_wr(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL.run cleared");
    reg_wr(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h0, "STATUS after clearing invalid");

    step = "TAP identification";
    tap_reset_idle();
    tap_expect_idcode("IDCODE after Test-Logic-Reset");
    tap_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
    tap_load_ir(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");
    for (int k = 0; k < 4; k++) begin
      logic [7:0] pattern;
      tap_load_ir(bypass_codes[k]);
      pattern = 8'(rng()) | 8'h81;
      tap_dr(9, {23'b0, pattern, 1'b1}, value);
      if (value[8:0] !== {pattern[6:0], 2'b10})
        fail($sformatf("bypass with instruction %b shifted out %b for %b", bypass_codes[k], value[8:0],
                       {pattern, 1'b1}));
    end
    tap_load_ir(IR_MBIST_STAT);
    tap_dr(20, '0, value);
    if (value[0] !== 1'b0) fail("MBIST_STAT done reads 1 before any BIST");

    step = "memory BIST";
    fork
      bist_run_through_tap(cycles, 400);
      begin
        while (!bist_requested) @(posedge clk_core);
        wait_core(300);
        bist_ready_low = 1'b1;
        reg_expect(ADDR_STATUS, 32'h6, 32'h4, "STATUS during BIST");
      end
    join
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= BIST_CYCLE_LIMIT) fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_CYCLE_LIMIT));
    bist_cleared = 1'b1;
    bist_release_through_tap();

    step = "after BIST";
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h1, "STATUS after BIST");
    wait_core(4);
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b after BIST, windows should be empty", res_ready));
    bist_pending = 1'b0;
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h0, "PASS_COUNT after BIST");
    check_tables(1'b1, 1'b0);
    table_write(8'h00, 8'd37, 128'h0000_0000_0000_0000_0000_02AB_CDEF_1234);
    table_write(8'h01, 8'd201, 128'h2345_6789_ABCD_EF01_2345_6789_ABCD_EF01 & {2'b00, {126{1'b1}}});
    begin
      logic [127:0] entry;
      table_read(1'b0, 8'd37, entry);
      if (entry[63:0] !== 64'h0000_02AB_CDEF_1234) fail($sformatf("user entry 37 reads %h after BIST", entry[63:0]));
      table_read(1'b1, 8'd201, entry);
      if (entry !== (128'h2345_6789_ABCD_EF01_2345_6789_ABCD_EF01 & {2'b00, {126{1'b1}}}))
        fail($sformatf("finger entry 201 reads %h after BIST", entry));
    end

    // Every engine must leave its finished state when run falls, or a repeated BIST ends at once untested
    step = "BIST repeated without a reset";
    bist_run_through_tap(cycles, 400);
    bist_cleared = 1'b1;
    bist_release_through_tap();
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h1, "STATUS after the repeated BIST");
    wait_core(4);
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b after the repeated BIST", res_ready));
    bist_pending = 1'b0;

    // Core and TAP resets together in the middle of a BIST, which must end it and clear the run bit, then a
    // BIST that must pass
    step = "core reset during BIST";
    tap_load_ir(IR_MBIST_CTRL);
    bist_pending = 1'b1;
    tap_dr(1, 32'h1, value);
    wait_core(1500);
    @(negedge tck);
    #9.0;
    rst_core_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    bist_pending = 1'b0;
    bist_cleared = 1'b0;
    repeat (20) @(posedge clk_core);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    wait_core(4);
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h1, "STATUS after a core reset during BIST");
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b after a core reset during BIST", res_ready));
    tap_reset_idle();
    tap_load_ir(IR_MBIST_STAT);
    tap_dr(20, '0, value);
    if (value[0] !== 1'b0) fail("MBIST_STAT done reads 1 after the TAP reset");

    step = "BIST after the core reset";
    bist_run_through_tap(cycles, 400);
    bist_cleared = 1'b1;
    bist_release_through_tap();
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h1, "STATUS after the second BIST");
    wait_core(4);
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b after the second BIST", res_ready));
    bist_pending = 1'b0;
  endtask

  task automatic run_bist_midpass();
    int prefix;
    bring_up();
    load_tables();
    start_scheduler();
    tap_reset_idle();
    tap_load_ir(IR_MBIST_CTRL);
    bist_trigger_finger = 9;
    expect_pass_taps(0);
    for (int a = 0; a < 4; a++) feed_window(a, 0, 0, WORDS - 1);

    step = "waiting for the tap of finger 9";
    while (!bist_triggered) @(posedge clk_core);
    step = "BIST during the pass";
    begin
      logic [31:0] unused;
      logic [19:0] status;
      longint start;
      bist_pending = 1'b1;
      tap_dr(1, 32'h1, unused);
      start = tap_update_cycle;
      tap_load_ir(IR_MBIST_STAT);
      tap_wait_done(1'b1, 400, status);
      bist_ready_low = 1'b1;
      if (status[19:1] !== '0) fail($sformatf("MBIST fail bits %b", status[19:1]));
      $display("BIST during the pass took %0d cycles", tap_capture_cycle - start);
    end
    prefix = taps_taken;
    if (prefix < 10 || prefix > 14)
      fail($sformatf("%0d taps of pass 0 left before BIST, expected 10 (up to finger 9) plus at most 4 in flight",
                     prefix));
    host_run_ok = 1'b0;
    bist_cleared = 1'b1;
    bist_release_through_tap();

    step = "after BIST";
    reg_expect(ADDR_STATUS, 32'h7, 32'h1, "STATUS after BIST");
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h0, "PASS_COUNT after the abandoned pass");
    wait_core(4);
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b after BIST, windows should be empty", res_ready));
    bist_pending = 1'b0;
    if (taps_taken != prefix) fail("taps arrived after BIST");
    bist_cleared = 1'b0;

    load_tables();
    start_scheduler();
    expected_taps.delete();
    expected_pass.delete();
    taps_checked = taps_taken;
    taps_taken = 0;
    expect_pass_taps(1);
    for (int a = 0; a < 4; a++) feed_window(a, 1, 0, WORDS - 1);
    finish_passes(1, 0);
    check_tables(1'b0, 1'b1);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit b;
    bring_up();
    load_tables();
    start_scheduler();
    tap_reset_idle();
    expect_pass_taps(0);
    expect_pass_taps(1);

    // Core reset after antenna 0 has given word 0 of A
    step = "core reset in mid-stream";
    feed_window(0, 0, 0, 0);
    while (words_taken[0] == 0) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    host_run_ok = 1'b0;
    feed_window(0, 0, 1, WORDS - 1);
    feed_window(0, 1, 0, WORDS - 1);
    fork
      begin
        // Served only once the core is out of reset
        reg_rd(ADDR_STATUS, value);
        if ((value & STATUS_MASK) !== 32'h1) fail($sformatf("STATUS read across the core reset gives %h", value));
      end
      begin
        repeat (20) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        for (int a = 1; a < 4; a++) begin
          feed_window(a, 0, 0, WORDS - 1);
          feed_window(a, 1, 0, WORDS - 1);
        end
      end
    join
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after the core reset");
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h0, "PASS_COUNT after the core reset");

    step = "tables after the core reset";
    for (int i = 0; i < table_op.size(); i++) begin
      logic [127:0] entry;
      table_read(table_op[i] == 8'h01, table_index[i], entry);
      if (table_op[i] == 8'h01 ? entry !== table_data[i] : entry[63:0] !== table_data[i][63:0])
        fail($sformatf("%s entry %0d lost its contents in the core reset: %h", table_op[i] == 8'h01 ? "finger" : "user",
                       table_index[i], entry));
    end
    start_scheduler();

    step = "first tap of pass B";
    while (taps_taken == 0) @(posedge clk_core);

    // Register-port reset in the middle of a read, then a read in the first cycle after it
    step = "register reset in mid-read";
    while (reg_served != reg_tickets) @(reg_done);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = ADDR_PASS_COUNT;
    reg_req = 1'b1;
    repeat (2) @(posedge clk_reg);
    #8.0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    begin
      int after_release;
      int settled;
      reg_port_read(ADDR_ID, value, after_release);
      if (value !== ID_VALUE) fail($sformatf("ID read after the register reset gives %h", value));

      // The clk_reg side leaves reset at the second edge, so the request above is taken at the third edge,
      // two edges later than on a settled port
      step = "register reset release";
      repeat (4) @(negedge clk_reg);
      reg_port_read(ADDR_ID, value, settled);
      if (value !== ID_VALUE) fail($sformatf("ID read on a settled register port gives %h", value));
      if (after_release != settled + 2)
        fail($sformatf("read raised at the release of rst_reg_n acknowledged %0d edges after its first, expected %0d",
                       after_release, settled + 2));
    end
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after the register reset");

    // TAP reset while IDCODE shifts, then IDCODE from the first tck cycle after it
    step = "TAP reset in mid-shift";
    while (tap_served != tap_tickets) @(tap_done);
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    for (int i = 0; i < 12; i++) tap_clock(1'b0, 1'b1, b);
    @(negedge tck);
    #9.0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (3) @(posedge tck);
    // tms stays high through the release and the first two rising edges after it, so a two-stage synchronizer
    // on trst_n sees the same sequence as an asynchronous TAP reset
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge tck);
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    tap_expect_idcode("IDCODE after the TAP reset");
    if (taps_taken == expected_taps.size()) fail("pass B ended before the register and TAP resets were done");

    finish_passes(1, 0);
    step = "abandoned windows";
    reg_expect(ADDR_STATUS, STATUS_MASK, {16'b0, 4'b1110, 3'b000, pass_tag[0], 4'b1000},
               "STATUS after windows with differing tags");
    reg_wr(ADDR_STATUS, 32'h8);
    reg_expect(ADDR_STATUS, 32'hF00F, 32'h0, "STATUS after clearing abandoned");
    check_tables(1'b0, 1'b1);
  endtask

  // Stale windows of the slots run: the window of pass p - 1 sent again ahead of pass p's on the antennas of
  // stale_mask(p), so that they are released unread. One antenna alone holds the newest tag, antenna 3 and then
  // antenna 2 across the frame wrap.
  function automatic logic [3:0] stale_mask(input int p);
    if (test_name != "slots") return 4'b0000;
    case (p)
      2: return 4'b0111;
      3: return 4'b1011;
      default: return 4'b0000;
    endcase
  endfunction

  task automatic expect_abandoned(input int p, input string what);
    reg_expect(ADDR_STATUS, 32'hF1FD, {16'b0, stale_mask(p), 3'b000, pass_tag[p - 1], 4'b1000}, what);
  endtask

  // Antenna 2 alone sends window p while the others hold a newer one, and must be released
  task automatic release_antenna_2(input int p, input logic [3:0] mask, input string what);
    int target;
    int waited;
    target = words_taken[2] + WORDS;
    feed_window(2, p, 0, WORDS - 1);
    step = $sformatf("waiting for the release of antenna 2 with window %0d", p);
    while (words_taken[2] < target) @(posedge clk_core);
    waited = 0;
    while (window_held[2]) begin
      @(posedge clk_core);
      if (++waited > 500) fail($sformatf("antenna 2 was not released with window %0d", p));
    end
    wait_core(4);
    reg_expect(ADDR_STATUS, 32'hF1F8, {16'b0, mask, 3'b000, pass_tag[p], 4'b1000}, what);
  endtask

  // Releases after the last pass of the slots run, while antennas 0, 1 and 3 hold the window of the last pass
  // and STATUS.abandoned is still set from the release ahead of it (tag of pass 2, antennas 0, 1 and 3). The
  // same tag on antenna 2 must add it to the mask, another tag must replace both fields, and so must the first
  // release after bit 3 is cleared.
  task automatic late_releases();
    step = "late releases";
    for (int a = 0; a < 4; a++) if (a != 2) feed_window(a, 3, 0, WORDS - 1);
    release_antenna_2(2, 4'b1111, "STATUS after a release with the same tag");
    release_antenna_2(1, 4'b0100, "STATUS after a release with another tag");
    reg_wr(ADDR_STATUS, 32'h8);
    reg_expect(ADDR_STATUS, 32'hF008, 32'h0, "STATUS after clearing abandoned");
    release_antenna_2(1, 4'b0100, "STATUS after the first release once abandoned is cleared");
    reg_wr(ADDR_STATUS, 32'h8);
    reg_expect(ADDR_STATUS, 32'hF008, 32'h0, "STATUS after clearing abandoned");
  endtask

  // Runs whose passes follow one another with no host action in between
  task automatic run_passes();
    int last_stale;
    bring_up();
    load_tables();
    start_scheduler();
    for (int p = 0; p < pass_total; p++) expect_pass_taps(p);
    last_stale = 0;
    for (int p = 1; p < pass_total; p++) if (stale_mask(p) != 4'b0000) last_stale = p;
    for (int a = 0; a < 4; a++) begin
      for (int p = 0; p < pass_total; p++) begin
        if (stale_mask(p)[a]) feed_window(a, p - 1, 0, WORDS - 1);
        // Antenna 0 opens with more than a window's worth of words that are not first words, all discarded
        if (test_name == "stall_early" && a == 0 && p == 0) begin
          feed_window(a, 0, 1, WORDS - 1);
          feed_window(a, 0, 1, 64);
        end
        if (test_name == "stall_early" && a == 2 && p == 0) begin
          feed_window(a, 0, 0, 1000);
          feed[a].push_back(-1000);
          feed_window(a, 0, 1001, WORDS - 1);
        end else begin
          feed_window(a, p, 0, WORDS - 1);
        end
      end
    end
    if (test_name == "tap_stall") begin
      tap_random = 1'b1;
      tap_stall_after = 5;
      step = "waiting for the long tap stall";
      while (tap_stall_left == 0) @(posedge clk_core);
      reg_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS.busy during the tap stall");
    end
    step = "passes";
    tap_commits = event_pass.size() > 0;
    hold_commits = test_name == "tap_stall";
    run_events();

    // Each release of stale windows is read back once its pass has started, before the next one
    for (int p = 1; p < last_stale; p++) begin
      int earlier_taps;
      if (stale_mask(p) == 4'b0000) continue;
      earlier_taps = 0;
      for (int q = 0; q < p; q++) earlier_taps += taps_of_pass[q].size();
      step = $sformatf("waiting for pass %0d after its stale windows", p);
      while (taps_taken <= earlier_taps) @(posedge clk_core);
      expect_abandoned(p, $sformatf("STATUS after the stale windows ahead of pass %0d", p));
      reg_wr(ADDR_STATUS, 32'h8);
      reg_expect(ADDR_STATUS, 32'hF008, 32'h0, "STATUS after clearing abandoned");
    end

    finish_passes(pass_total, commit_discards());
    if (events_fired != event_pass.size())
      fail($sformatf("%0d of %0d host commits were triggered", events_fired, event_pass.size()));
    step = "abandoned windows";
    if (last_stale > 0) expect_abandoned(last_stale, "STATUS after the last stale windows");
    else reg_expect(ADDR_STATUS, 32'hF008, 32'h0, "STATUS.abandoned with every window used");
    if (test_name == "slots") late_releases();
    check_tables(1'b0, 1'b1);
    for (int i = 0; i < truth_finger.size(); i++) begin
      int f;
      int delay;
      f = truth_finger[i];
      if (!have_last_tap[f]) begin
        fail($sformatf("no tap of finger %0d for the convergence check", f));
        break;
      end
      delay = int'(last_tap[f][111:96]);
      if (delay - int'(truth_tau[i]) > 1 || int'(truth_tau[i]) - delay > 1)
        fail($sformatf("finger %0d ends at delay %0d, true delay %0d", f, delay, truth_tau[i]));
    end
  endtask

  task automatic run_tap_reset();
    bring_up();
    step = "TAP released between the edges of tck";
    tap_release_check(1'b0, IR_MBIST_STAT, 20, 32'h1, 32'h0, "MBIST_STAT");
    step = "TAP released just after a rising edge of tck";
    tap_release_check(1'b1, IR_IDCODE, 32, '1, IDCODE_VALUE, "IDCODE");
  endtask

  // Register requests and MBIST_STAT captures cut by a core reset

  localparam int CUT_HOLD = 42;
  localparam int CUT_PAST_ACK = 4;

  bit cut_watch = 1'b0;
  bit cut_acked = 1'b0;
  string cut_what = "";
  int cut_late = 0;

  // reg_ack must not rise while the core is in reset, unless it rose before the assertion. Watching the level
  // here, rather than at the falling edge of clk_reg, names the cut before the register monitor fires.
  always @(reg_ack or rst_core_n)
    if (cut_watch && !rst_core_n && reg_ack === 1'b1 && !cut_acked)
      fail($sformatf("%s: reg_ack high while rst_core_n is asserted", cut_what));

  // Write driven on the port from a falling edge of clk_reg, with the queue idle. Gives the rising edges of
  // clk_core from the rise of reg_req to the rise of reg_ack.
  task automatic write_ack_time(input logic [11:0] addr, input logic [31:0] data, output int edges);
    int waited;
    while (reg_served != reg_tickets) @(reg_done);
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    edges = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_core or posedge reg_ack);
      if (reg_ack !== 1'b1) begin
        edges++;
        if (edges > 4 * REG_ACK_LIMIT) fail($sformatf("no reg_ack for the write of %h", addr));
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > REG_ACK_LIMIT) fail($sformatf("reg_ack did not fall after the write of %h", addr));
    end
  endtask

  // Write driven on the port and cut by rst_core_n, asserted a quarter period after the offset-th rising edge
  // of clk_core from the rise of reg_req (with reg_req itself for offset 0) and held for hold edges. reg_req
  // stays high through the reset until reg_ack. Gives whether reg_ack had risen before the assertion.
  task automatic cut_write(input logic [11:0] addr, input logic [31:0] data, input int offset, input int hold,
                           input string what, output bit acked);
    int waited;
    while (reg_served != reg_tickets) @(reg_done);
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    if (offset > 0) begin
      repeat (offset) @(posedge clk_core);
      #(period_ns / 4.0);
    end

    cut_what = what;
    cut_acked = reg_ack === 1'b1;
    cut_watch = 1'b1;
    rst_core_n = 1'b0;
    host_run_ok = 1'b0;
    repeat (hold) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    cut_watch = 1'b0;
    acked = cut_acked;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > REG_ACK_LIMIT) fail($sformatf("%s: no reg_ack within %0d clk_reg cycles of the release", what,
                                                   REG_ACK_LIMIT));
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > REG_ACK_LIMIT) fail($sformatf("%s: reg_ack did not fall after reg_req", what));
    end
  endtask

  // CONTROL.run written across the reset: set if the write was unanswered at the assertion, else cleared by it
  task automatic control_cut(input int offset, input int hold);
    string what;
    bit acked;
    logic [31:0] value;
    what = $sformatf("CONTROL write cut at offset %0d, reset held %0d cycles", offset, hold);
    reg_wr(ADDR_STATUS, 32'h1);
    cut_write(ADDR_CONTROL, 32'h1, offset, hold, what, acked);
    reg_rd(ADDR_CONTROL, value);
    if (value[0] !== !acked)
      fail($sformatf("%s: CONTROL reads %h, expected run = %0d as reg_ack %s before the assertion", what, value,
                     !acked, acked ? "had risen" : "had not risen"));
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, {what, ": STATUS.invalid"});
    if (acked) cut_late++;
    reg_wr(ADDR_CONTROL, 32'h0);
  endtask

  // Finger write across the reset: the entry is the staged one if the write was answered before the assertion,
  // else zero from the cleared staging register. The entry first gets a third value, so a dropped write shows.
  task automatic finger_cut(input int offset, input logic [7:0] index);
    string what;
    bit acked;
    logic [127:0] previous;
    logic [127:0] staged;
    logic [127:0] entry;
    what = $sformatf("finger write cut at offset %0d", offset);
    previous = {2'b00, 30'(rng()), rng(), rng(), rng()} | 128'h1;
    staged = {2'b00, 30'(rng()), rng(), rng(), rng()} | 128'h2;
    table_write(8'h01, index, previous);
    for (int i = 0; i < 4; i++) reg_wr(ADDR_STAGE0 + 12'(4 * i), staged[32 * i +: 32]);
    cut_write(ADDR_COMMAND, {22'b0, 2'b01, index}, offset, CUT_HOLD, what, acked);
    table_read(1'b1, index, entry);
    entries_checked++;
    if (entry !== (acked ? staged : '0))
      fail($sformatf("%s: finger entry %0d reads %h, expected %s (reg_ack %s before the assertion, staged %h, before %h)",
                     what, index, entry, acked ? "the staged entry" : "zeros", acked ? "had risen" : "had not risen",
                     staged, previous));
    if (acked) cut_late++;
  endtask

  // MBIST_STAT captured with rst_core_n asserted lead ns ahead of the capture edge, after a BIST that read done.
  // Run is lowered before the release, since BIST starts again if it is still 1 then.
  task automatic done_cut(input real lead);
    string what;
    logic [63:0] value;
    logic [31:0] data;
    int cycles;
    bit b;
    what = $sformatf("MBIST_STAT captured %0.1f ns after a core reset", lead);
    bist_run_through_tap(cycles, 400);
    while (tap_served != tap_tickets) @(tap_done);

    // Run-Test/Idle at this edge, Select-DR and Capture-DR at the next two, and the third captures
    @(posedge tck);
    fork
      begin
        tap_clock(1'b1, 1'b0, b);
        tap_clock(1'b0, 1'b0, b);
        tap_clock(1'b0, 1'b0, b);
      end
      begin
        #(150.0 - lead);
        rst_core_n = 1'b0;
        host_run_ok = 1'b0;
        bist_pending = 1'b0;
        bist_requested = 1'b0;
        bist_ready_low = 1'b0;
      end
    join
    tap_shift(20, '0, value);
    tap_clock(1'b1, 1'b0, b);
    tap_clock(1'b0, 1'b0, b);
    if (value[0] !== 1'b0) fail($sformatf("%s: done reads %b (MBIST_STAT %h)", what, value[0], value[19:0]));

    step = $sformatf("run lowered in the core reset, lead %0.1f ns", lead);
    tap_load_ir(IR_MBIST_CTRL);
    tap_dr(1, 32'h0, data);
    tap_load_ir(IR_MBIST_STAT);
    tap_dr(20, '0, data);
    if (data[0] !== 1'b0) fail($sformatf("%s: done reads 1 later in the core reset", what));
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    wait_core(300);
    reg_expect(ADDR_STATUS, 32'h5, 32'h1, {what, ": STATUS after the release with run = 0"});
    tap_dr(20, '0, data);
    if (data[0] !== 1'b0) fail($sformatf("%s: done reads 1 after the release with run = 0", what));
  endtask

  task automatic run_reset_cut();
    int control_ack;
    int command_ack;
    int control_late;
    real leads [5] = '{1.0, 24.0, 49.0, 51.0, 97.0};
    bring_up();

    step = "CONTROL write, uncut";
    write_ack_time(ADDR_CONTROL, 32'h1, control_ack);
    reg_wr(ADDR_CONTROL, 32'h0);
    step = "CONTROL write cut by a core reset";
    cut_late = 0;
    for (int k = 0; k <= control_ack + CUT_PAST_ACK; k++) control_cut(k, CUT_HOLD);
    control_late = cut_late;
    step = "CONTROL write cut by a short core reset";
    control_cut(9, 6);

    step = "finger write, uncut";
    for (int i = 0; i < 4; i++) reg_wr(ADDR_STAGE0 + 12'(4 * i), rng());
    write_ack_time(ADDR_COMMAND, {22'b0, 2'b01, 8'd255}, command_ack);
    step = "finger write cut by a core reset";
    cut_late = 0;
    for (int k = 0; k <= command_ack + CUT_PAST_ACK; k++) finger_cut(k, 8'(64 + k));

    step = "MBIST_STAT done in a core reset";
    tap_reset_idle();
    tap_load_ir(IR_MBIST_STAT);
    foreach (leads[i]) done_cut(leads[i]);
    $display("reset_cut: uncut reg_ack %0d edges after reg_req for CONTROL, %0d for COMMAND",
             control_ack, command_ack);
    $display("reset_cut: CONTROL offsets 0 to %0d, %0d answered before the assertion; finger offsets 0 to %0d, %0d answered before it",
             control_ack + CUT_PAST_ACK, control_late, command_ack + CUT_PAST_ACK, cut_late);
  endtask

  // The scheduler reads user 0 about 4 cycles after the last window word and, after fourteen slot steps, writes
  // it back about 48 cycles after the read. A COMMAND write lands about 12 cycles after it is started, so it is
  // started RACE_DELAY cycles after the last word to land near the middle of the advance. RTL runs check the
  // landing with the table probes.
  localparam int RACE_DELAY = 16;

  task automatic run_advance_race();
    bring_up();
    load_tables();
    start_scheduler();
    expect_pass_taps(0);
    if (event_pass.size() != 1) fail($sformatf("events.hex holds %0d commits, the race needs one", event_pass.size()));

    step = "staging the host commit";
    for (int i = 0; i < 4; i++) reg_wr(ADDR_STAGE0 + 12'(4 * i), event_data[0][32 * i +: 32]);

    for (int a = 0; a < 4; a++) feed_window(a, 0, 0, WORDS - 1);
    step = "waiting for the last window word";
    while (words_taken[0] < WORDS || words_taken[1] < WORDS || words_taken[2] < WORDS || words_taken[3] < WORDS)
      @(posedge clk_core);
    wait_core(RACE_DELAY);

    step = "host commit during the advance";
`ifdef RTL_PROBES
    race_armed = 1'b1;
`endif
    reg_wr(ADDR_COMMAND, {22'b0, event_op[0][1:0], event_index[0]});
    finish_passes(1, 0);
    check_tables(1'b0, 1'b1);

`ifdef RTL_PROBES
    step = "race window";
    $display("advance race: user 0 read at cycle %0d, host commit seen by the engine in %s after %0d of 14 slot steps, landed at cycle %0d, user 0 read again at cycle %0d",
             race_read, race_state, race_steps, race_commit, race_reread);
    if (race_commit < 0) fail("the table probe saw no host commit of user 0");
    else if (race_read < 0) fail("the host commit landed before the scheduler read user 0");
    else if (race_written) fail($sformatf("user 0 was written back at cycle %0d, before the host commit at cycle %0d",
                                          user_write_cycle[0], race_commit));
    else if (!(race_state inside {"S_CHECK", "S_ADVANCE", "S_STEP", "S_WRITE"}))
      fail($sformatf("the engine met the host commit in %s, not in the advance of user 0", race_state));
    else if (race_reread < 0) fail("the scheduler did not read user 0 again after the host commit");

    // The host's entry is at the window's slot, so nothing may be written back after the race
    if (user_write_cycle[0] >= 0) fail($sformatf("user 0 was written back at cycle %0d", user_write_cycle[0]));
`endif
  endtask

  // Tap gain on windows of zeros, the residual of a regenerator that removed every path exactly

  function automatic int tap_part(input logic [127:0] word, input int index);
    return int'($signed(word[12 * index +: 12]));
  endfunction

  function automatic string tap_pair(input logic [127:0] word, input int antenna);
    int i;
    int q;
    i = tap_part(word, 2 * antenna);
    q = tap_part(word, 2 * antenna + 1);
    if (q < 0) return $sformatf("%0d%0dj", i, q);
    return $sformatf("%0d+%0dj", i, q);
  endfunction

  function automatic bit taps_kept(input logic [127:0] word, input logic [127:0] loaded, input int antenna);
    for (int part = 2 * antenna; part < 2 * antenna + 2; part++) begin
      int change;
      change = tap_part(word, part) - tap_part(loaded, part);
      if (change > 1 || change < -1) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_tap_gain();
    logic [127:0] previous [256];
    bit user_active [64] = '{default: 1'b0};
    logic [3:0] phases;
    int faults;
    int checks;
    bring_up();
    load_tables();

    // Finger entries as loaded, and the tau mod 4 of those that a pass reads
    step = "fingers of the case";
    for (int i = 0; i < table_op.size(); i++)
      if (table_op[i] == 8'h00) user_active[table_index[i][5:0]] = table_data[i][41];
    phases = '0;
    for (int i = 0; i < table_op.size(); i++) begin
      int f;
      if (table_op[i] != 8'h01) continue;
      f = int'(table_index[i]);
      previous[f] = table_data[i];
      if (f < 192 && user_active[f / 4] && table_data[i][125]) phases[table_data[i][97:96]] = 1'b1;
    end
    if (phases != 4'b1111) fail($sformatf("tap_gain has enabled fingers at tau mod 4 = %b only", phases));

    start_scheduler();
    tap_compare_later = 1'b1;
    expect_pass_taps(0);
    for (int a = 0; a < 4; a++) feed_window(a, 0, 0, WORDS - 1);
    finish_passes(1, 0);

    // Each tap and its entry against the entry as loaded
    step = "taps against the previous ones";
    faults = 0;
    checks = 0;
    foreach (taps_received[i]) begin
      logic [127:0] word;
      logic [127:0] entry;
      int f;
      word = taps_received[i];
      f = tap_finger(word);
      table_read(1'b1, 8'(f), entry);
      entries_checked++;
      for (int a = 0; a < 4; a++) begin
        bit port_kept;
        bit entry_kept;
        port_kept = taps_kept(word, previous[f], a);
        entry_kept = taps_kept(entry, previous[f], a);
        checks += 2;
        if (!port_kept) faults++;
        if (!entry_kept) faults++;
        $display("tap_gain: finger %0d, tau %0d (mod 4 = %0d), antenna %0d: %s before, %s on the tap port, %s in the entry%s",
                 f, previous[f][111:96], previous[f][97:96], a, tap_pair(previous[f], a), tap_pair(word, a),
                 tap_pair(entry, a), port_kept && entry_kept ? "" : ", more than one unit off");
      end
      checks += 2;
      if (word[111:96] !== previous[f][111:96] || word[120] !== 1'b1 || word[121] !== 1'b0) begin
        faults++;
        $display("tap_gain: finger %0d sent delay %0d, lock %b, bit 121 %b, expected delay %0d, lock 1, bit 121 0", f,
                 word[111:96], word[120], word[121], previous[f][111:96]);
      end
      if (entry[111:96] !== previous[f][111:96] || entry[124] !== 1'b1 || entry[125] !== 1'b1) begin
        faults++;
        $display("tap_gain: finger %0d entry holds delay %0d, lock %b, enable %b, expected delay %0d, lock 1, enable 1",
                 f, entry[111:96], entry[124], entry[125], previous[f][111:96]);
      end
    end
    if (faults > 0)
      fail($sformatf("%0d of %0d checks failed: the refined taps must equal the previous ones within one unit, with the delay unchanged and lock set",
                     faults, checks));

    step = "taps against the model";
    foreach (taps_received[i])
      if (taps_received[i] !== expected_taps[i])
        fail($sformatf("tap %0d differs: got %h (%s), expected %h (%s)", i, taps_received[i], tap_text(taps_received[i]),
                       expected_taps[i], tap_text(expected_taps[i])));
    check_tables(1'b0, 1'b1);
  endtask


  // ---------------------------------------------------------------------------
  // ECO 1 runs, antenna take-out
  // ---------------------------------------------------------------------------

  // Antenna 0 out from the core reset, so its partition keeps tag 0, while antennas 1 to 3 run passes across
  // a slot and a frame boundary. Antennas 2 and 3 open with windows 7 and 8, whose tags leave no newest one
  // against antenna 1's, and antenna 1 goes out too ahead of the last two passes.
  task automatic run_eco1_tag_wrap();
    int before_last;
    if (pass_total != 9 || pass_set[7] != 4'b0000 || pass_set[8] != 4'b0000)
      fail("tag_wrap needs seven passes and two windows that no pass reads");
    bring_up();
    step = "antenna 0 out after the core reset";
    control_write(4'b0001, 1'b0);
    load_tables();
    start_scheduler();
    before_last = 0;
    for (int p = 0; p < 7; p++) begin
      expect_pass_taps(p);
      if (p < 5) before_last += taps_of_pass[p].size();
    end
    for (int p = 0; p < 7; p++) feed_window(0, p, 0, WORDS - 1);
    for (int p = 0; p < 5; p++) feed_window(1, p, 0, WORDS - 1);
    feed_window(2, 7, 0, WORDS - 1);
    feed_window(3, 8, 0, WORDS - 1);
    for (int a = 2; a < 4; a++)
      for (int p = 0; p < 7; p++) feed_window(a, p, 0, WORDS - 1);

    // Antenna 1 keeps its window, and 2 then 3 are released, the second with another tag
    step = "tag rule among antennas 1 to 3";
    wait_tap_count(1);
    reg_expect(ADDR_STATUS, 32'hF1F8, {16'b0, 4'b1000, 3'b000, pass_tag[8], 4'b1000},
               "STATUS after windows with no newest tag");
    reg_wr(ADDR_STATUS, 32'h8);

    step = "passes on antennas 1 to 3";
    wait_tap_count(before_last);
    step = "antenna 1 out";
    control_write(4'b0011, 1'b1);
    finish_passes(7, 0);
    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the passes");
    reg_expect(ADDR_CONTROL, '1, 32'h31, "CONTROL after the passes");
    check_tables(1'b0, 1'b1);
  endtask

  // A canceller that writes the four streams in step, word by word, with every window queued at once. Antenna 2
  // goes out during window 1 and is put back during window 17. Word 0 of window 18 then waits on its port
  // through pass 17, and antenna 2 comes in at that pass's release with it. Antenna 1 goes out during window 5
  // and is put back 100 cycles after window 9 fills, when its port has already drained word 0 of window 10, so
  // it must come in at the release of pass 10 with word 0 of window 11. No window is abandoned.
  localparam int LATE_ANTENNA = 1;
  localparam int LATE_OUT = 5;
  localparam int LATE_BACK = 9;

  task automatic run_eco1_in_step();
    int back;
    back = pass_total - 3;
    bring_up();
    load_tables();
    start_scheduler();
    in_step = 1'b1;
    for (int p = 0; p < pass_total; p++) begin
      expect_pass_taps(p);
      feed_all(p, 0, WORDS - 1);
    end

    for (int p = 0; p < pass_total; p++) begin
      step = $sformatf("window %0d in step", p);
      if (p == 1) begin
        wait_words(0, WORDS + 700);
        step = "antenna 2 out during window 1";
        control_write(control_off | 4'b0100, 1'b1);
      end
      if (p == LATE_OUT) begin
        wait_words(0, p * WORDS + 300);
        step = $sformatf("antenna %0d out during window %0d", LATE_ANTENNA, p);
        control_write(control_off | (4'b0001 << LATE_ANTENNA), 1'b1);
      end
      if (p == back) begin
        wait_words(0, p * WORDS + 1000);
        step = $sformatf("antenna 2 back during window %0d", p);
        control_write(control_off & ~4'b0100, 1'b1);
      end
      wait_words(0, (p + 1) * WORDS);
      check_set(p);

      // Word 0 of the next window went by while the antenna was out
      if (p == LATE_BACK) begin
        wait_core(100);
        step = $sformatf("antenna %0d back after window %0d filled", LATE_ANTENNA, p);
        if (drained_first[LATE_ANTENNA] != (p + 1) * WORDS)
          fail($sformatf("antenna %0d, out, did not drain word 0 of window %0d", LATE_ANTENNA, p + 1));
        control_write(control_off & ~(4'b0001 << LATE_ANTENNA), 1'b1);
      end
    end
    wait_tap_count(expected_taps.size());
    in_step = 1'b0;
    finish_passes(pass_total, 0);

    if (release_edges.size() != pass_total)
      fail($sformatf("%0d releases seen for %0d passes", release_edges.size(), pass_total));
    else if (!come_in_seen[2] || come_in_edge[2] != release_edges[back])
      fail($sformatf("antenna 2 came in at edge %0d, pass %0d released at edge %0d", come_in_edge[2], back,
                     release_edges[back]));
    else if (carried_count[2] != 1 || carried_word[2] != (back + 1) * WORDS || carried_since[2] >= release_edges[back])
      fail($sformatf("antenna 2 took %0d held first words, the last word %0d held from edge %0d, expected word 0 of window %0d held before edge %0d",
                     carried_count[2], carried_word[2], carried_since[2], back + 1, release_edges[back]));
    else if (!come_in_seen[LATE_ANTENNA] || come_in_edge[LATE_ANTENNA] != release_edges[LATE_BACK + 1] ||
             carried_count[LATE_ANTENNA] != 1 || carried_word[LATE_ANTENNA] != (LATE_BACK + 2) * WORDS)
      fail($sformatf("antenna %0d came in at edge %0d with word %0d, expected word 0 of window %0d at the release of pass %0d (edge %0d)",
                     LATE_ANTENNA, come_in_edge[LATE_ANTENNA], carried_word[LATE_ANTENNA], LATE_BACK + 2,
                     LATE_BACK + 1, release_edges[LATE_BACK + 1]));
    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the passes in step");
    check_tables(1'b0, 1'b1);
    $display("in_step: word 0 of window %0d waited on port 2 from edge %0d to edge %0d, pass %0d released at edge %0d",
             back + 1, carried_since[2], carried_edge[2], back, release_edges[back]);
    $display("in_step: antenna %0d back after window %0d filled, word 0 of window %0d held from edge %0d, came in at edge %0d",
             LATE_ANTENNA, LATE_BACK, LATE_BACK + 2, carried_since[LATE_ANTENNA], come_in_edge[LATE_ANTENNA]);
  endtask

  // Put-back of antenna 3 at each offset from -10 to +10 edges of a pass's release, streams in step word by word.
  // Requests rise only at every fourth clk_core edge, so idle cycles ahead of each window's last word move the
  // release to where the request lands at the offset. Pass 0 gives the write's latency (from the take-out,
  // whose ready rises at W+2) and the gap from a window's last word to its pass's release.
  //
  // The canceller starts each window as soon as the last one has gone, so antenna 3, still out, drains word 0
  // of the next window long before the put-back, and must wait through the release at every offset. Word 0 of
  // the window after that then reaches the ports at the same offset from the next release (edge F), and
  // antenna 3 comes in at that release for a negative offset and at F+1 otherwise. It is taken out again
  // during its first pass, which gives the next step's release.
  localparam int SWEEP_ANTENNA = 3;
  localparam int SWEEP_FIRST = -10;

  // Edge at which the last of the four streams took word 0 of its current window
  function automatic longint step_first_edge();
    longint edge_number;
    edge_number = -1;
    for (int a = 0; a < 4; a++) if (window_first_edge[a] > edge_number) edge_number = window_first_edge[a];
    return edge_number;
  endfunction

  task automatic wait_step_words(input int count);
    for (int a = 0; a < 4; a++) wait_words(a, count);
  endtask

  task automatic run_eco1_sweep();
    int steps;
    longint gap;
    logic [3:0] others;
    steps = (pass_total - 2) / 2;
    others = 4'b1111 & ~(4'b0001 << SWEEP_ANTENNA);
    if (pass_total < 4 || pass_total % 2 != 0 || pass_set[0] != 4'b1111 || pass_set[1] != others)
      fail("sets.hex does not hold the sweep's plan");
    for (int p = 2; p < pass_total; p++)
      if (pass_set[p] != (p % 2 == 1 ? 4'b1111 : others))
        fail($sformatf("sets.hex gives pass %0d the set %b, the sweep has antenna %0d in every odd pass from 3",
                       p, pass_set[p], SWEEP_ANTENNA));
    bring_up();
    load_tables();
    start_scheduler();
    in_step = 1'b1;

    step = "pass 0, antenna 3 out during it";
    expect_pass_taps(0);
    expect_pass_taps(1);
    feed_all(0, 0, WORDS - 1);
    feed_all(1, 0, WORDS - 2);
    wait_words(0, WORDS);
    check_set(0);
    wait_core(16);
    control_write(4'b1000, 1'b1);
    if (control_latency < 0) fail("the take-out during pass 0 did not show when CONTROL changed");
    while (releases_seen == 0) @(posedge clk_core);
    gap = release_edge - window_last_edge[0];
    if (gap + SWEEP_FIRST < 4)
      fail($sformatf("the release comes %0d edges after a window's last word, too soon to sweep", gap));

    for (int i = 0; i < steps; i++) begin
      int n;
      int offset;
      int idle;
      int ticket;
      int seen;
      longint first;
      longint last;
      longint release_at;
      longint target;
      longint next_release;
      longint offered;
      longint expected;
      n = 2 * i + 1;
      offset = SWEEP_FIRST + i;
      step = $sformatf("put-back at offset %0d from the release of pass %0d", offset, n);
      wait_step_words(n * WORDS + 1);
      first = step_first_edge();
      idle = mod4(last_req_cycle - (first + WORDS - 1 + gap + offset - control_latency));
      if (idle > 0) for (int a = 0; a < 4; a++) feed[a].push_back(-idle);
      feed_all(n, WORDS - 1, WORDS - 1);
      last = first + WORDS - 1 + idle;
      release_at = last + gap;
      target = release_at + offset - control_latency;
      expect_pass_taps(n + 1);
      feed_all(n + 1, 0, WORDS - 1);
      seen = releases_seen;

      wait_words(0, (n + 1) * WORDS);
      if (window_last_edge[0] != last)
        fail($sformatf("window %0d ended at edge %0d, the sweep expected %0d", n, window_last_edge[0], last));
      check_set(n);
      if (i > 0) begin
        wait_core(16);
        control_write(4'b1000, 1'b1);
      end

      // Aim the put-back's request
      if (core_cycle >= target) fail($sformatf("no time left to aim the put-back at edge %0d", target));
      while (core_cycle < target) begin
        @(posedge clk_core);
        #(period_ns / 4.0);
      end
      ticket = reg_tickets;
      control_write(4'b0000, 1'b1);
      if (reg_req_cycle[ticket] != target)
        fail($sformatf("the put-back request rose at edge %0d, the sweep aimed at %0d", reg_req_cycle[ticket], target));

      while (releases_seen == seen) @(posedge clk_core);
      if (release_edge != release_at)
        fail($sformatf("pass %0d released at edge %0d, the sweep expected %0d", n, release_edge, release_at));
      wait_core(4);
      if (port_state[SWEEP_ANTENNA] != PORT_WAITING || drained_first[SWEEP_ANTENNA] != (n + 1) * WORDS)
        fail($sformatf("antenna 3, put back at edge %0d, must drain word 0 of window %0d and wait through release edge %0d",
                       target + control_latency, n + 1, release_at));

      // Word 0 of window n + 2 at the same offset from the release of pass n + 1
      step = $sformatf("first word at offset %0d from the release of pass %0d", offset, n + 1);
      wait_step_words((n + 1) * WORDS + 1);
      first = step_first_edge();
      next_release = first + WORDS - 1 + gap;
      for (int a = 0; a < 4; a++) feed[a].push_back(-(int'(gap) + offset - 1));
      expect_pass_taps(n + 2);
      feed_all(n + 2, 0, WORDS - 2);
      seen = releases_seen;
      wait_words(0, (n + 2) * WORDS);
      check_set(n + 1);
      while (releases_seen == seen) @(posedge clk_core);
      if (release_edge != next_release)
        fail($sformatf("pass %0d released at edge %0d, the sweep expected %0d", n + 1, release_edge, next_release));
      wait_words(SWEEP_ANTENNA, (n + 2) * WORDS + 1);
      offered = next_release + offset;
      expected = offset < 0 ? next_release : offered + 1;
      if (come_in_edge[SWEEP_ANTENNA] != expected || carried_count[SWEEP_ANTENNA] != i + 1 ||
          carried_word[SWEEP_ANTENNA] != (n + 2) * WORDS || carried_since[SWEEP_ANTENNA] != offered - 1)
        fail($sformatf("antenna 3 came in at edge %0d with word %0d held from edge %0d, expected word 0 of window %0d offered up to edge %0d and J = %0d",
                       come_in_edge[SWEEP_ANTENNA], carried_word[SWEEP_ANTENNA], carried_since[SWEEP_ANTENNA], n + 2,
                       offered, expected));
    end

    step = "last pass";
    wait_step_words((pass_total - 1) * WORDS + 1);
    feed_all(pass_total - 1, WORDS - 1, WORDS - 1);
    wait_words(0, pass_total * WORDS);
    check_set(pass_total - 1);
    wait_tap_count(expected_taps.size());
    in_step = 1'b0;
    finish_passes(pass_total, 0);
    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the sweep");
    check_tables(1'b0, 1'b1);
    $display("put-back sweep: offsets %0d to %0d, CONTROL takes effect %0d edges after its request, release %0d edges after a window's last word, %0d first words held and carried in",
             SWEEP_FIRST, SWEEP_FIRST + steps - 1, control_latency, gap, carried_count[SWEEP_ANTENNA]);
  endtask

  // Pass 0 on antennas 0 to 2, antenna 3 put back after the tap of finger 9 and BIST asked for at once. The pass
  // is abandoned. During BIST antenna 1 goes out and drains words of window 1, first word included, and is put
  // back with word 0 of window 1 on its port. Both come in at the end of BIST, antenna 1 with that word as its
  // window's first, and pass 1 runs on all four.
  task automatic run_eco1_bist();
    int prefix;
    bit bist_over;
    bring_up();
    control_write(4'b1000, 1'b0);
    load_tables();
    start_scheduler();
    tap_reset_idle();
    tap_load_ir(IR_MBIST_CTRL);
    bist_trigger_finger = 9;
    expect_pass_taps(0);
    feed_all(0, 0, WORDS - 1);

    step = "waiting for the tap of finger 9";
    while (!bist_triggered) @(posedge clk_core);
    step = "antenna 3 back during the pass";
    control_write(4'b0000, 1'b1);
    step = "BIST during the pass";
    bist_over = 1'b0;
    fork
      begin
        logic [31:0] unused;
        logic [19:0] status;
        bist_pending = 1'b1;
        tap_dr(1, 32'h1, unused);
        tap_load_ir(IR_MBIST_STAT);
        tap_wait_done(1'b1, 400, status);
        bist_over = 1'b1;
        bist_ready_low = 1'b1;
        if (status[19:1] !== '0) fail($sformatf("MBIST fail bits %b", status[19:1]));
      end
      begin
        wait_core(1000);
        step = "antenna 1 out during BIST";
        control_write(4'b0010, 1'b1);
        feed_window(1, 1, 0, 7);
        wait_words(1, words_taken[1] + 8);
        if (drained_first[1] != WORDS) fail("antenna 1, out during BIST, did not drain word 0 of window 1");
        step = "antenna 1 back during BIST";
        control_write(4'b0000, 1'b1);
        feed_window(1, 1, 0, 0);
        wait_core(100);
        if (bist_over || port_state[1] != PORT_WAITING || held_since[1] < 0)
          fail("antenna 1 does not wait with word 0 of window 1 on its port during BIST");
      end
    join
    prefix = taps_taken;
    if (prefix < 10 || prefix > 15)
      fail($sformatf("%0d taps of pass 0 left before BIST, expected 10 (up to finger 9) plus at most 5", prefix));
    if (port_state[3] != PORT_WAITING || port_state[1] != PORT_WAITING)
      fail("antenna 1 or 3 came in before the end of BIST");
    host_run_ok = 1'b0;
    bist_cleared = 1'b1;
    bist_release_through_tap();

    step = "after BIST";
    reg_expect(ADDR_STATUS, 32'h7, 32'h1, "STATUS after BIST");
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h0, "PASS_COUNT after the abandoned pass");
    wait_core(4);
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b after BIST, windows should be empty", res_ready));
    if (port_state[3] != PORT_IN || port_state[1] != PORT_IN) fail("antenna 1 or 3 did not come in at the end of BIST");
    if (come_in_edge[1] != come_in_edge[3] || carried_count[1] != 1 || carried_word[1] != WORDS)
      fail($sformatf("antenna 1 came in at edge %0d with %0d held words (word %0d), antenna 3 at edge %0d",
                     come_in_edge[1], carried_count[1], carried_word[1], come_in_edge[3]));
    bist_pending = 1'b0;
    bist_cleared = 1'b0;
    if (taps_taken != prefix) fail("taps arrived after BIST");

    load_tables();
    start_scheduler();
    expected_taps.delete();
    expected_pass.delete();
    taps_checked += taps_taken;
    taps_taken = 0;
    expect_pass_taps(1);
    tap_stall_after = taps_of_pass[1].size() - 1;
    tap_stall_length = 2500;
    for (int a = 0; a < 4; a++) feed_window(a, 1, a == 1 ? 1 : 0, WORDS - 1);
    wait_words(0, 2 * WORDS);
    check_set(1);
    step = "antenna 2 out between the release of pass 1 and its last tap";
    take_out_after_release(2, 0);
    finish_passes(1, 0);
    check_tables(1'b0, 1'b1);
  endtask

  // Antenna 1 holds a full window, goes out and is put back, so it waits with a stale window while pass 0 runs
  // without it. Word 0 of window 1 reaches its port during the pass's reads, and it comes in with that word at
  // the pass's release. Then all four go out. Antenna 1, put back alone, waits until a first word is offered
  // and runs pass 1 alone.
  task automatic run_eco1_all_out();
    logic [31:0] value;
    bring_up();
    load_tables();
    start_scheduler();

    step = "stale window on antenna 1";
    feed_window(1, 0, 0, WORDS - 1);
    wait_words(1, WORDS);
    wait_core(4);
    control_write(4'b0010, 1'b1);
    if (control_latency < 0) fail("the take-out of antenna 1 did not show when CONTROL changed");
    control_write(4'b0000, 1'b1);

    step = "pass 0 without antenna 1";
    expect_pass_taps(0);
    for (int a = 0; a < 4; a++) if (a != 1) feed_window(a, 0, 0, WORDS - 1);
    wait_words(0, WORDS);
    check_set(0);
    wait_core(50);
    if (port_state[1] != PORT_WAITING) fail("antenna 1 came in with no first word offered");
    feed_window(1, 1, 0, 0);

    wait_tap_count(expected_taps.size());
    wait_port_in(1);
    wait_words(1, WORDS + 1);
    if (releases_seen != 1 || come_in_edge[1] != release_edge || carried_word[1] != WORDS)
      fail($sformatf("antenna 1 came in at edge %0d with word %0d, pass 0 released at edge %0d", come_in_edge[1],
                     carried_word[1], release_edge));
    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the stale window left with the release");

    step = "all four out";
    control_write(4'b1111, 1'b1);
    feed_window(1, 1, 1, WORDS - 1);
    for (int a = 0; a < 4; a++) if (a != 1) feed_window(a, 1, 0, WORDS - 1);
    for (int a = 0; a < 4; a++) wait_words(a, 2 * WORDS);
    wait_core(1000);
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS.busy with all four out");
    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h1, "PASS_COUNT with all four out");
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b with all four out", res_ready));

    step = "antenna 1 back alone";
    expect_pass_taps(1);
    control_write(4'b1101, 1'b1);
    wait_core(200);
    if (port_state[1] != PORT_WAITING) fail("antenna 1 came in with no antenna in and no first word offered");
    feed_window(1, 1, 0, WORDS - 1);
    wait_port_in(1);
    wait_words(1, 3 * WORDS);
    check_set(1);
    finish_passes(2, 0);
    reg_rd(ADDR_STATUS, value);
    $display("all_out: STATUS %h after antenna 1 came in with no antenna in, at edge %0d with word 0 held from edge %0d",
             value & STATUS_MASK, come_in_edge[1], carried_since[1]);
    check_tables(1'b0, 1'b1);
  endtask

  // CONTROL read-back, and accesses in the first cycles after a register-port and a core reset while antennas
  // are out
  task automatic run_eco1_resets();
    logic [31:0] value;
    int after_release;
    int settled;
    int rise [4];
    int words_due [4];
    bring_up();

    step = "windows held with no pass";
    feed_all(0, 0, WORDS - 1);
    for (int a = 0; a < 4; a++) wait_words(a, WORDS);
    wait_core(4);
    if (res_ready !== 4'b0000) fail($sformatf("res_ready %b with four full windows", res_ready));

    step = "CONTROL read-back";
    control_write(4'b0101, 1'b0);
    reg_expect(ADDR_CONTROL, '1, 32'h50, "CONTROL after taking out antennas 0 and 2");
    if (res_ready !== 4'b0101) fail($sformatf("res_ready %b with antennas 0 and 2 out", res_ready));

    // No antenna is in once 1 and 3 go out. Antennas 0 and 2 wait for a first word, and their stale windows are
    // released as they come in with it.
    step = "antennas 0 and 2 back with none in";
    control_write(4'b1010, 1'b1);
    wait_core(200);
    if (port_state[0] != PORT_WAITING || port_state[2] != PORT_WAITING)
      fail("antenna 0 or 2 came in with no first word offered");
    feed_window(0, 0, 0, 0);
    feed_window(2, 0, 0, 0);
    wait_port_in(0);
    wait_port_in(2);
    wait_words(0, WORDS + 1);
    wait_words(2, WORDS + 1);
    if (carried_word[0] != 0 || carried_word[2] != 0) fail("antenna 0 or 2 did not take word 0 as it came in");
    reg_expect(ADDR_CONTROL, '1, 32'hA1, "CONTROL after swapping the antennas out");
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS.busy with tables not confirmed");
    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b with two antennas out and two empty", res_ready));

    // The clk_reg side leaves reset at its second edge, and CONTROL lives in the core domain
    step = "register-port reset";
    while (reg_served != reg_tickets) @(reg_done);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_port_read(ADDR_CONTROL, value, after_release);
    if (value !== 32'hA1) fail($sformatf("CONTROL read as rst_reg_n is released gives %h, expected a1", value));
    repeat (4) @(negedge clk_reg);
    reg_port_read(ADDR_CONTROL, value, settled);
    if (value !== 32'hA1) fail($sformatf("CONTROL read on a settled register port gives %h", value));
    if (after_release != settled + 2)
      fail($sformatf("read raised at the release of rst_reg_n acknowledged %0d edges after its first, expected %0d",
                     after_release, settled + 2));

    // A read made during the core reset is served as it ends, and sees every antenna in
    step = "core reset with antennas out";
    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    host_run_ok = 1'b0;
    fork
      begin
        reg_rd(ADDR_CONTROL, value);
        if (value !== 32'h0) fail($sformatf("CONTROL read across the core reset gives %h, expected 0", value));
      end
      begin
        repeat (20) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        rise = '{default: -1};
        repeat (8) begin
          @(negedge clk_core);
          for (int a = 0; a < 4; a++) if (rise[a] < 0 && res_ready[a]) rise[a] = core_edges_out;
        end
        if (rise[0] < 0 || rise[1] != rise[0] || rise[2] != rise[0] || rise[3] != rise[0])
          fail($sformatf("res<a>_ready rose %0d, %0d, %0d and %0d edges after the core reset, all must rise together",
                         rise[0], rise[1], rise[2], rise[3]));
      end
    join

    step = "take-out right after the core reset";
    control_write(4'b0100, 1'b0);
    reg_expect(ADDR_CONTROL, '1, 32'h40, "CONTROL after the core reset and a take-out");
    for (int a = 0; a < 4; a++) words_due[a] = words_taken[a] + WORDS;
    feed_all(0, 0, WORDS - 1);
    for (int a = 0; a < 4; a++) wait_words(a, words_due[a]);
    wait_core(4);
    if (res_ready !== 4'b0100) fail($sformatf("res_ready %b with antenna 2 out and three full windows", res_ready));
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // Simulated-time limits, each well inside the wall-time budget
  function automatic real run_limit_us(input string name);
    case (name)
      "": return 0.0;
      "bist": return 800.0;
      "workload", "bist_midpass", "resets": return 2500.0;
      "reset_cut": return 1000.0;
      default: return 2000.0;
    endcase
  endfunction

  function automatic real eco1_limit_us(input string name);
    case (name)
      "": return 0.0;
      "sweep": return 2500.0;
      "in_step": return 1500.0;
      default: return 1000.0;
    endcase
  endfunction

  task automatic run_release(input string name);
    test_name = name;
    case_dir = {"tests/cases/", name};
    load_case();
    case (name)
      "workload": run_workload();
      "bist": run_bist();
      "bist_midpass": run_bist_midpass();
      "resets": run_resets();
      "stall_early", "fractional", "slots", "tap_stall", "host_writes", "edges": run_passes();
      "tap_reset": run_tap_reset();
      "advance_race": run_advance_race();
      "tap_gain": run_tap_gain();
      "reset_cut": run_reset_cut();
      default: fail($sformatf("unknown run '%s'", name));
    endcase
    step = "end";
    wait_core(20);
  endtask

  initial begin : watchdog
    real limit_us;
    #1;
    limit_us = run_limit_us(test_name) + run_limit_us(then_name) + eco1_limit_us(eco1_name);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no end after %0.0f us of simulated time", limit_us));
  end

  initial begin : main
    window_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if (!$value$plusargs("eco1=%s", eco1_name)) eco1_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) fail("no +period_ns");
    #0.5;
    if (test_name == "" && eco1_name == "") fail("no +test or +eco1");

    // One or two release tests, then an ECO 1 test, in the same run
    if (test_name != "") run_release(test_name);
    if (then_name != "" && !finished) begin
      clear_bench();
      run_release(then_name);
    end

    if (eco1_name != "" && !finished) begin
      clear_bench();
      test_name = {"eco1/", eco1_name};
      case_dir = {"tests/cases/eco1/", eco1_name};
      eco1_case = 1'b1;
      load_case();
      case (eco1_name)
        "tag_wrap": run_eco1_tag_wrap();
        "in_step": run_eco1_in_step();
        "sweep": run_eco1_sweep();
        "bist": run_eco1_bist();
        "all_out": run_eco1_all_out();
        "resets": run_eco1_resets();
        default: fail($sformatf("unknown ECO 1 run '%s'", eco1_name));
      endcase
      step = "end";
      wait_core(20);
    end
    if (!finished) begin
      finished = 1'b1;
      $display("checked %0d taps, %0d table entries and %0d register accesses", taps_checked + taps_taken,
               entries_checked, reg_served);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
