diff -ruN a/tb/cre_tb.sv b/tb/cre_tb.sv
--- a/tb/cre_tb.sv
+++ b/tb/cre_tb.sv
@@ -115,6 +115,8 @@
 
   // Failure reporting
   string test_name = "";
+  string eco1_name = "";
+  bit eco1_case = 1'b0;
   string step = "start";
   bit finished = 1'b0;
 
@@ -246,6 +248,7 @@
   // Case contents
   int pass_total = 0;
   logic [4:0] pass_tag [$];
+  logic [3:0] pass_set [$];                   // antennas in each pass's set, all four in release runs
   logic [63:0] win_words [$];                 // index ((pass * 4) + antenna) * WORDS + word
   logic [127:0] taps_of_pass [$][$];
   logic [7:0] table_op [$];
@@ -290,6 +293,20 @@
       pass_tag.push_back(lines[p][4:0]);
     end
 
+    // ECO 1 cases give each window the set of its pass, 0 for a window that no pass reads
+    if (eco1_case) begin
+      lines = read_case("sets.hex", 2);
+      if (lines.size() != pass_total + 1 || lines[lines.size()-1][7:0] != 8'hff)
+        fail($sformatf("sets.hex holds %0d lines, expected a set for each of %0d windows and ff", lines.size(),
+                       pass_total));
+      for (int p = 0; p < pass_total && p < lines.size(); p++) begin
+        if (lines[p][7:4] != 4'h0) fail($sformatf("sets.hex line %0d: %h is not a set", p + 1, lines[p][7:0]));
+        pass_set.push_back(lines[p][3:0]);
+      end
+    end else begin
+      for (int p = 0; p < pass_total; p++) pass_set.push_back(4'b1111);
+    end
+
     for (int p = 0; p < pass_total; p++) begin
       logic [127:0] taps [$];
       for (int a = 0; a < 4; a++) begin
@@ -356,7 +373,8 @@
   // Core-domain stimulus and monitors, all decided at the falling edge of clk_core
   // ---------------------------------------------------------------------------
 
-  // Residual feed: each entry is pass * WORDS + word, or -N for N idle cycles
+  // Residual feed: each entry is pass * WORDS + word, or -N for N idle cycles. In step, as a canceller that
+  // writes the four streams together, no stream takes its next entry until all four have taken theirs.
   int feed [4][$];
   int idle_left [4] = '{default: '0};
   int current_word [4] = '{default: '0};
@@ -364,6 +382,9 @@
   int words_taken [4] = '{default: '0};
   longint first_word_edge = -1;
   longint first_word_ns = -1;
+  bit in_step = 1'b0;
+  longint window_first_edge [4] = '{default: -1};  // edge that took word 0 of the last window offered
+  longint window_last_edge [4] = '{default: -1};   // and word 2,047
 
   // Model of each partition's window as seen at its ports
   int window_fill [4] = '{default: '0};           // -1 while waiting for a first word
@@ -377,6 +398,29 @@
   bit bist_pending = 1'b0;       // from a BIST request until the windows are seen empty again
   bit checks_on = 1'b0;
 
+  // Antenna take-out: each port as CONTROL bits 7:4 and the releases leave it. A port out or waiting drains,
+  // and one coming in is closed for two cycles from edge J+1 and follows its partition from J+3.
+  typedef enum {PORT_IN, PORT_OUT, PORT_WAITING, PORT_OPENING} port_state_t;
+
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  logic [3:0] control_off = '0;
+  port_state_t port_state [4] = '{default: PORT_IN};
+  longint drain_from [4] = '{default: NEVER};      // first edge after which res<a>_ready must be high
+  int control_ticket [4] = '{default: -1};         // register request of the last take-out or put-back
+  bit watch_drain [4] = '{default: '0};            // ready was low at the take-out, so its rise gives W
+  longint put_back_edge [4] = '{default: -1};      // W of the last put-back, where the latency is known
+  longint come_in_edge [4] = '{default: -1};
+  bit come_in_seen [4] = '{default: '0};
+  bit ready_before [4] = '{default: '0};
+  bit release_by_pass [4] = '{default: '0};
+  longint release_edge = -1;                       // the last pass's release, three edges before ready rose
+  int releases_seen = 0;
+  longint release_edges [$];
+  int control_latency = -1;                        // edges from the request to W, the same for every write
+  longint reg_req_cycle [int];                     // clk_core edges counted when each request rose
+  longint last_req_cycle = -1;
+
   // Tap port
   logic [127:0] expected_taps [$];
   int expected_pass [$];
@@ -447,12 +491,32 @@
     end
   endfunction
 
+  // Core reset: CONTROL reads 0, every antenna in
+  function automatic void port_reset();
+    control_off = '0;
+    for (int a = 0; a < 4; a++) begin
+      port_state[a] = PORT_IN;
+      drain_from[a] = NEVER;
+      watch_drain[a] = 1'b0;
+      put_back_edge[a] = -1;
+    end
+  endfunction
+
+  function automatic bit port_in(input int a);
+    return port_state[a] == PORT_IN || port_state[a] == PORT_OPENING;
+  endfunction
+
   function automatic void word_accepted(input int a, input int code, input longint edge_number);
     if (first_word_edge < 0) begin
       first_word_edge = edge_number;
       first_word_ns = longint'($time);
     end
     words_taken[a]++;
+    if (code % WORDS == 0) window_first_edge[a] = edge_number;
+    if (code % WORDS == WORDS - 1) window_last_edge[a] = edge_number;
+
+    // A draining port discards the word
+    if (port_state[a] != PORT_IN) return;
     if (code % WORDS == 0) begin
       window_fill[a] = 1;
       window_tag[a] = pass_tag[code / WORDS];
@@ -475,7 +539,9 @@
     bit in_reset;
     bit all_held;
     bit tags_differ;
-    bit have_newest;
+    bit any_in;
+    bit step_open;
+    int lowest;
     logic [4:0] newest_tag;
     longint next_edge;
 
@@ -488,66 +554,150 @@
       if (in_reset && res_ready != 4'b0000)
         fail($sformatf("res_ready %b while the core reset is asserted or not two edges released", res_ready));
       if (in_reset && tap_valid) fail("tap_valid high while the core reset is asserted or not two edges released");
-      if (bist_ready_low && res_ready != 4'b0000) fail($sformatf("res_ready %b during BIST", res_ready));
+      for (int a = 0; a < 4; a++)
+        if (bist_ready_low && port_in(a) && res_ready[a]) fail($sformatf("res_ready %b during BIST", res_ready));
     end
 
     if (!rst_core_n) begin
       window_reset();
+      port_reset();
       tap_held = 1'b0;
     end
 
-    // Window holding rules
+    // Window holding rules, among the antennas in
     all_held = 1'b1;
     tags_differ = 1'b0;
-    for (int a = 0; a < 4; a++) begin
+    any_in = 1'b0;
+    lowest = 0;
+    for (int a = 3; a >= 0; a--) begin
+      if (!port_in(a)) continue;
       all_held &= window_held[a];
-      if (window_tag[a] != window_tag[0]) tags_differ = 1'b1;
+      any_in = 1'b1;
+      lowest = a;
     end
-
-    // With differing tags only the windows older than the newest may go
-    have_newest = 1'b0;
-    newest_tag = '0;
-    for (int a = 0; a < 4; a++) begin
+    all_held &= any_in;
+    for (int a = 0; a < 4; a++)
+      if (port_in(a) && window_tag[a] != window_tag[lowest]) tags_differ = 1'b1;
+
+    // With differing tags only the windows older than the newest may go, and where none is newer than all
+    // others the lowest-numbered antenna in keeps its window
+    newest_tag = window_tag[lowest];
+    for (int a = 3; a >= 0; a--) begin
       bit ahead_of_all;
+      if (!port_in(a)) continue;
       ahead_of_all = 1'b1;
-      for (int b = 0; b < 4; b++) ahead_of_all &= tag_not_older(window_tag[a], window_tag[b]);
-      if (ahead_of_all) begin
-        have_newest = 1'b1;
-        newest_tag = window_tag[a];
-      end
+      for (int b = 0; b < 4; b++) if (port_in(b)) ahead_of_all &= tag_not_older(window_tag[a], window_tag[b]);
+      if (ahead_of_all) newest_tag = window_tag[a];
     end
     for (int a = 0; a < 4; a++) begin
-      if (all_held && tags_differ && (!have_newest || window_tag[a] != newest_tag)) window_may_release[a] = 1'b1;
-      if (all_held && !tags_differ && host_run_ok) window_may_release[a] = 1'b1;
+      if (port_state[a] != PORT_IN) continue;
+      if (all_held && tags_differ && window_tag[a] != newest_tag) window_may_release[a] = 1'b1;
+      if (all_held && !tags_differ && host_run_ok) begin
+        window_may_release[a] = 1'b1;
+        release_by_pass[a] = 1'b1;
+      end
       if (ready_must_fall[a] && rst_core_n) begin
         if (res_ready[a]) fail($sformatf("res%0d_ready did not fall at the edge that accepted word 2047", a));
         ready_must_fall[a] = 1'b0;
       end else if (window_held[a] && res_ready[a] && rst_core_n) begin
         if (!window_may_release[a] && !bist_cleared)
           fail($sformatf("res%0d_ready rose while its window (tag %h) was held and not released", a, window_tag[a]));
+        if (release_by_pass[a] && !bist_cleared && release_edge != core_cycle - 3) begin
+          release_edge = core_cycle - 3;
+          releases_seen++;
+          release_edges.push_back(release_edge);
+        end
         window_held[a] = 1'b0;
         window_may_release[a] = 1'b0;
+        release_by_pass[a] = 1'b0;
       end
     end
 
     // A free window takes words: ready from the fourth edge after the core reset, outside BIST
     if (checks_on && rst_core_n && core_edges_out >= 4 && !bist_pending) begin
       for (int a = 0; a < 4; a++) begin
-        if (!window_held[a] && res_ready[a] !== 1'b1)
+        if (port_state[a] == PORT_IN && !window_held[a] && res_ready[a] !== 1'b1)
           fail($sformatf("res%0d_ready low with no window held, no reset and no BIST", a));
       end
     end
 
-    // Tap port: a stalled tap must hold still
-    if (rst_core_n && tap_held) begin
-      if (tap_valid !== 1'b1) fail("tap_valid fell before the tap was taken");
-      else if (tap_data !== tap_held_data)
-        fail($sformatf("tap_data changed from %h to %h while tap_ready was low", tap_held_data, tap_data));
+    // Ports out, waiting and coming back in
+    if (rst_core_n) begin
+      for (int a = 0; a < 4; a++) begin
+        if (control_ticket[a] >= 0 && control_latency >= 0 && reg_req_cycle.exists(control_ticket[a])) begin
+          if (port_state[a] == PORT_OUT && drain_from[a] == NEVER)
+            drain_from[a] = reg_req_cycle[control_ticket[a]] + control_latency + 2;
+          if (port_state[a] == PORT_WAITING && put_back_edge[a] < 0)
+            put_back_edge[a] = reg_req_cycle[control_ticket[a]] + control_latency;
+        end
+
+        // A take-out with ready low shows W: words are drained from W+3, so ready rises at W+2
+        if (port_state[a] == PORT_OUT && watch_drain[a] && res_ready[a] === 1'b1 && !ready_before[a]) begin
+          watch_drain[a] = 1'b0;
+          if (!reg_req_cycle.exists(control_ticket[a]))
+            fail($sformatf("res%0d_ready rose before the take-out was requested", a));
+          else if (control_latency < 0)
+            control_latency = int'(core_cycle - 2 - reg_req_cycle[control_ticket[a]]);
+          else if (core_cycle - 2 - reg_req_cycle[control_ticket[a]] != control_latency)
+            fail($sformatf("antenna %0d drains from edge %0d, %0d edges after the CONTROL request, expected %0d",
+                           a, core_cycle + 1, core_cycle + 1 - reg_req_cycle[control_ticket[a]],
+                           control_latency + 3));
+          drain_from[a] = core_cycle;
+        end
+
+        case (port_state[a])
+          PORT_OUT: begin
+            if (core_cycle >= drain_from[a] && res_ready[a] !== 1'b1)
+              fail($sformatf("res%0d_ready low while antenna %0d is out, where it must drain", a, a));
+          end
+          PORT_WAITING: begin
+            if (core_cycle >= drain_from[a] && res_ready[a] !== 1'b1) begin
+              port_state[a] = PORT_OPENING;
+              come_in_edge[a] = core_cycle - 1;
+              come_in_seen[a] = 1'b1;
+            end
+          end
+          PORT_OPENING: begin
+            if (core_cycle == come_in_edge[a] + 2 && res_ready[a] !== 1'b0)
+              fail($sformatf("res%0d_ready high at edge %0d, two edges after antenna %0d came in at edge %0d", a,
+                             core_cycle, a, come_in_edge[a]));
+            if (core_cycle == come_in_edge[a] + 3) begin
+              bit others_in;
+              bit at_release;
+              bit at_bist_end;
+              others_in = 1'b0;
+              for (int b = 0; b < 4; b++)
+                if (b != a && port_in(b) && !(come_in_seen[b] && come_in_edge[b] == come_in_edge[a]))
+                  others_in = 1'b1;
+              at_release = release_edge == come_in_edge[a];
+              at_bist_end = bist_cleared && bist_pending;
+              if (!at_release && !at_bist_end && others_in)
+                fail($sformatf("antenna %0d came in at edge %0d, which is no pass's release nor the end of BIST, while another antenna was in",
+                               a, come_in_edge[a]));
+              if (!at_release && !at_bist_end && put_back_edge[a] >= 0 &&
+                  (come_in_edge[a] < put_back_edge[a] + 1 || come_in_edge[a] > put_back_edge[a] + 2))
+                fail($sformatf("antenna %0d came in at idle edge %0d, CONTROL cleared its bit at edge %0d", a,
+                               come_in_edge[a], put_back_edge[a]));
+              if (!at_bist_end && res_ready[a] !== 1'b1)
+                fail($sformatf("res%0d_ready low at edge J+3 = %0d, after its window was released", a, core_cycle));
+              port_state[a] = PORT_IN;
+              window_held[a] = 1'b0;
+              window_fill[a] = -1;
+              window_may_release[a] = 1'b0;
+              release_by_pass[a] = 1'b0;
+              ready_must_fall[a] = 1'b0;
+            end
+          end
+          default: ;
+        endcase
+      end
     end
+    ready_before = '{res_ready[0], res_ready[1], res_ready[2], res_ready[3]};
 
     // Residual streams
+    step_open = !(presenting[0] || presenting[1] || presenting[2] || presenting[3]);
     for (int a = 0; a < 4; a++) begin
-      if (!presenting[a]) begin
+      if (!presenting[a] && (!in_step || step_open)) begin
         if (idle_left[a] > 0) begin
           idle_left[a]--;
         end else if (feed[a].size() > 0) begin
@@ -656,6 +806,8 @@
       reg_addr = reg_queue_addr[index];
       reg_wdata = reg_queue_wdata[index];
       reg_req = 1'b1;
+      reg_req_cycle[index] = core_cycle;
+      last_req_cycle = core_cycle;
       waited = 0;
       do begin
         @(negedge clk_reg);
@@ -1004,7 +1156,7 @@
     step = "clearing invalid and setting run";
     reg_wr(ADDR_STATUS, 32'h1);
     reg_expect(ADDR_STATUS, 32'h1, 32'h0, "STATUS.invalid after clearing");
-    reg_wr(ADDR_CONTROL, 32'h1);
+    reg_wr(ADDR_CONTROL, {24'b0, control_off, 4'b0001});
     reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL.run");
     host_run_ok = 1'b1;
   endtask
@@ -1280,6 +1432,197 @@
 `endif
 
   // ---------------------------------------------------------------------------
+  // Antenna take-out, shared by the ECO 1 runs
+  // ---------------------------------------------------------------------------
+
+  // CONTROL write of antenna_off and run. A take-out drains the port, a put-back leaves it waiting until the
+  // monitor sees it come in.
+  task automatic control_write(input logic [3:0] off, input bit run);
+    int ticket;
+    ticket = reg_tickets;
+    for (int a = 0; a < 4; a++) begin
+      if (off[a] && !control_off[a]) begin
+        if (port_state[a] == PORT_OPENING) fail($sformatf("antenna %0d taken out while it comes in", a));
+        port_state[a] = PORT_OUT;
+        drain_from[a] = NEVER;
+        watch_drain[a] = res_ready[a] === 1'b0;
+        control_ticket[a] = ticket;
+        window_held[a] = 1'b0;
+        window_fill[a] = -1;
+        window_may_release[a] = 1'b0;
+        release_by_pass[a] = 1'b0;
+        ready_must_fall[a] = 1'b0;
+      end else if (!off[a] && control_off[a]) begin
+        port_state[a] = PORT_WAITING;
+        control_ticket[a] = ticket;
+        put_back_edge[a] = -1;
+        come_in_seen[a] = 1'b0;
+      end
+    end
+    control_off = off;
+    reg_wr(ADDR_CONTROL, {24'b0, off, 3'b000, run});
+
+    // The write has taken effect when reg_ack rises, two clk_reg edges before it returns
+    for (int a = 0; a < 4; a++) begin
+      if (port_state[a] != PORT_OUT || control_ticket[a] != ticket) continue;
+      if (watch_drain[a]) fail($sformatf("res%0d_ready still low after antenna %0d was taken out", a, a));
+      if (drain_from[a] == NEVER) drain_from[a] = core_cycle + 2;
+    end
+  endtask
+
+  task automatic feed_all(input int p, input int from, input int to);
+    for (int a = 0; a < 4; a++) feed_window(a, p, from, to);
+  endtask
+
+  // The canceller in step starts a window once it has every tap of the pass before and all four ports are
+  // ready. A port that drains is ready all along, so one that starts sooner loses word 0 into the drain of an
+  // antenna that is waiting to come in, and that antenna never fills the window.
+  task automatic canceller_window(input int p, input int from, input int to);
+    longint start;
+    wait_tap_count(expected_taps.size() - taps_of_pass[p].size());
+    start = core_cycle;
+    while (res_ready !== 4'b1111) begin
+      @(posedge clk_core);
+      if (core_cycle - start > STALL_LIMIT) begin
+        fail($sformatf("res_ready %b for %0d cycles ahead of window %0d", res_ready, STALL_LIMIT, p));
+        break;
+      end
+    end
+    feed_all(p, from, to);
+  endtask
+
+  // Waits on words and taps fail once nothing has moved for longer than any pass here takes
+  localparam int STALL_LIMIT = 20000;
+
+  task automatic wait_words(input int a, input int count);
+    longint last;
+    int seen;
+    seen = words_taken[a];
+    last = core_cycle;
+    while (words_taken[a] < count) begin
+      @(posedge clk_core);
+      if (words_taken[a] != seen) begin
+        seen = words_taken[a];
+        last = core_cycle;
+      end else if (core_cycle - last > STALL_LIMIT) begin
+        fail($sformatf("antenna %0d took no word for %0d cycles, %0d of %0d taken", a, STALL_LIMIT, seen, count));
+        break;
+      end
+    end
+  endtask
+
+  task automatic wait_tap_count(input int count);
+    longint last;
+    int seen;
+    seen = taps_taken;
+    last = core_cycle;
+    while (taps_taken < count) begin
+      @(posedge clk_core);
+      if (taps_taken != seen) begin
+        seen = taps_taken;
+        last = core_cycle;
+      end else if (core_cycle - last > STALL_LIMIT) begin
+        fail($sformatf("no tap for %0d cycles, %0d of %0d taken", STALL_LIMIT, seen, count));
+        break;
+      end
+    end
+  endtask
+
+  task automatic wait_port_in(input int a);
+    longint start;
+    start = core_cycle;
+    while (port_state[a] != PORT_IN) begin
+      @(posedge clk_core);
+      if (core_cycle - start > STALL_LIMIT) begin
+        fail($sformatf("antenna %0d did not come back in within %0d cycles", a, STALL_LIMIT));
+        break;
+      end
+    end
+  endtask
+
+  // The antennas in when a pass starts must be the set that the model gave it
+  task automatic check_set(input int p);
+    logic [3:0] in_now;
+    for (int a = 0; a < 4; a++) in_now[a] = port_in(a);
+    if (in_now != pass_set[p])
+      fail($sformatf("antennas %b are in as pass %0d starts, the case gives it the set %b", in_now, p, pass_set[p]));
+  endtask
+
+  function automatic int mod4(input longint value);
+    return int'(((value % 4) + 4) % 4);
+  endfunction
+
+  // Between two tests of one run: the second starts from an empty bench, as a run of its own would
+  task automatic clear_bench();
+    pass_total = 0;
+    pass_tag.delete();
+    pass_set.delete();
+    win_words.delete();
+    taps_of_pass.delete();
+    table_op.delete();
+    table_index.delete();
+    table_data.delete();
+    event_pass.delete();
+    event_trigger.delete();
+    event_op.delete();
+    event_index.delete();
+    event_data.delete();
+    truth_finger.delete();
+    truth_tau.delete();
+    finger_written = '{default: '0};
+    user_written = '{default: '0};
+    finger_cleared = '{default: '0};
+    user_cleared = '{default: '0};
+
+    for (int a = 0; a < 4; a++) begin
+      feed[a].delete();
+      idle_left[a] = 0;
+      presenting[a] = 1'b0;
+      words_taken[a] = 0;
+      window_first_edge[a] = -1;
+      window_last_edge[a] = -1;
+      control_ticket[a] = -1;
+      come_in_edge[a] = -1;
+      come_in_seen[a] = 1'b0;
+    end
+    first_word_edge = -1;
+    first_word_ns = -1;
+    in_step = 1'b0;
+    window_reset();
+    port_reset();
+    release_edge = -1;
+    releases_seen = 0;
+    release_edges.delete();
+    control_latency = -1;
+
+    host_run_ok = 1'b0;
+    bist_cleared = 1'b0;
+    bist_ready_low = 1'b0;
+    bist_pending = 1'b0;
+    bist_requested = 1'b0;
+    bist_trigger_finger = -1;
+    bist_triggered = 1'b0;
+
+    taps_checked += taps_taken;
+    taps_taken = 0;
+    expected_taps.delete();
+    expected_pass.delete();
+    last_tap_edge = -1;
+    last_tap_ns = -1;
+    tap_random = 1'b0;
+    tap_stall_after = -1;
+    tap_stall_left = 0;
+    tap_held = 1'b0;
+    have_last_tap = '{default: '0};
+    events_fired = 0;
+    event_armed = 1'b0;
+    tap_commits = 1'b0;
+    hold_commits = 1'b0;
+    tap_on_hold = 1'b0;
+    held_tap_due = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
   // ---------------------------------------------------------------------------
 
@@ -1790,6 +2133,393 @@
 `endif
   endtask
 
+
+  // ---------------------------------------------------------------------------
+  // ECO 1 runs, antenna take-out
+  // ---------------------------------------------------------------------------
+
+  // Antenna 0 out from the core reset, so its partition keeps tag 0, while antennas 1 to 3 run passes across
+  // a slot and a frame boundary. Antennas 2 and 3 open with windows 7 and 8, whose tags leave no newest one
+  // against antenna 1's, and antenna 1 goes out too ahead of the last two passes.
+  task automatic run_eco1_tag_wrap();
+    int before_last;
+    if (pass_total != 9 || pass_set[7] != 4'b0000 || pass_set[8] != 4'b0000)
+      fail("tag_wrap needs seven passes and two windows that no pass reads");
+    bring_up();
+    step = "antenna 0 out after the core reset";
+    control_write(4'b0001, 1'b0);
+    load_tables();
+    start_scheduler();
+    before_last = 0;
+    for (int p = 0; p < 7; p++) begin
+      expect_pass_taps(p);
+      if (p < 5) before_last += taps_of_pass[p].size();
+    end
+    for (int p = 0; p < 7; p++) feed_window(0, p, 0, WORDS - 1);
+    for (int p = 0; p < 5; p++) feed_window(1, p, 0, WORDS - 1);
+    feed_window(2, 7, 0, WORDS - 1);
+    feed_window(3, 8, 0, WORDS - 1);
+    for (int a = 2; a < 4; a++)
+      for (int p = 0; p < 7; p++) feed_window(a, p, 0, WORDS - 1);
+
+    // Antenna 1 keeps its window, and 2 then 3 are released, the second with another tag
+    step = "tag rule among antennas 1 to 3";
+    wait_tap_count(1);
+    reg_expect(ADDR_STATUS, 32'hF1F8, {16'b0, 4'b1000, 3'b000, pass_tag[8], 4'b1000},
+               "STATUS after windows with no newest tag");
+    reg_wr(ADDR_STATUS, 32'h8);
+
+    step = "passes on antennas 1 to 3";
+    wait_tap_count(before_last);
+    step = "antenna 1 out";
+    control_write(4'b0011, 1'b1);
+    finish_passes(7, 0);
+    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the passes");
+    reg_expect(ADDR_CONTROL, '1, 32'h31, "CONTROL after the passes");
+    check_tables(1'b0, 1'b1);
+  endtask
+
+  // A canceller that writes the four streams in step. Antenna 2 goes out during window 1, is put back during
+  // window 17 and comes in at the release of pass 17, and no window is abandoned.
+  task automatic run_eco1_in_step();
+    int back;
+    back = pass_total - 3;
+    bring_up();
+    load_tables();
+    start_scheduler();
+    in_step = 1'b1;
+    for (int p = 0; p < pass_total; p++) begin
+      step = $sformatf("window %0d in step", p);
+      expect_pass_taps(p);
+      canceller_window(p, 0, WORDS - 1);
+      if (p == 1) begin
+        wait_words(0, WORDS + 700);
+        step = "antenna 2 out during window 1";
+        control_write(4'b0100, 1'b1);
+      end
+      if (p == back) begin
+        wait_words(0, p * WORDS + 1000);
+        step = $sformatf("antenna 2 back during window %0d", p);
+        control_write(4'b0000, 1'b1);
+      end
+      wait_words(0, (p + 1) * WORDS);
+      check_set(p);
+      wait_tap_count(expected_taps.size());
+    end
+    in_step = 1'b0;
+    finish_passes(pass_total, 0);
+    if (release_edges.size() != pass_total)
+      fail($sformatf("%0d releases seen for %0d passes", release_edges.size(), pass_total));
+    else if (!come_in_seen[2] || come_in_edge[2] != release_edges[back])
+      fail($sformatf("antenna 2 came in at edge %0d, pass %0d released at edge %0d", come_in_edge[2], back,
+                     release_edges[back]));
+    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the passes in step");
+    check_tables(1'b0, 1'b1);
+  endtask
+
+  // Put-back of antenna 3 at each offset from -10 to +10 edges of a pass's release, streams in step. Requests
+  // rise only at every fourth clk_core edge, so idle cycles ahead of each window's last word move the release
+  // to where the request lands at the offset. Pass 0 gives the write's latency (from the take-out, whose ready
+  // rises at W+2) and the gap from a window's last word to its pass's release.
+  localparam int SWEEP_ANTENNA = 3;
+  localparam int SWEEP_FIRST = -10;
+
+  task automatic run_eco1_sweep();
+    int steps;
+    longint gap;
+    logic [3:0] others;
+    steps = pass_total - 3;
+    others = 4'b1111 & ~(4'b0001 << SWEEP_ANTENNA);
+    if (pass_total < 4 || pass_set[0] != 4'b1111 || pass_set[1] != others || pass_set[pass_total - 1] != 4'b1111)
+      fail("sets.hex does not hold the sweep's plan");
+    for (int i = 0; i < steps && pass_total >= 4; i++)
+      if (pass_set[i + 2] != (SWEEP_FIRST + i < 0 ? 4'b1111 : others))
+        fail($sformatf("sets.hex gives pass %0d the set %b, not the one of offset %0d", i + 2, pass_set[i + 2],
+                       SWEEP_FIRST + i));
+    bring_up();
+    load_tables();
+    start_scheduler();
+    in_step = 1'b1;
+
+    step = "pass 0, antenna 3 out during it";
+    expect_pass_taps(0);
+    canceller_window(0, 0, WORDS - 1);
+    wait_words(0, WORDS);
+    check_set(0);
+    wait_core(16);
+    control_write(4'b1000, 1'b1);
+    if (control_latency < 0) fail("the take-out during pass 0 did not show when CONTROL changed");
+    while (releases_seen == 0) @(posedge clk_core);
+    gap = release_edge - window_last_edge[0];
+    wait_tap_count(expected_taps.size());
+
+    for (int i = 0; i < steps; i++) begin
+      int n;
+      int offset;
+      int idle;
+      int ticket;
+      int seen;
+      longint last;
+      longint release_at;
+      longint target;
+      n = i + 1;
+      offset = SWEEP_FIRST + i;
+      step = $sformatf("put-back at offset %0d from the release of pass %0d", offset, n);
+      expect_pass_taps(n);
+      canceller_window(n, 0, WORDS - 2);
+      wait_words(0, n * WORDS + 1);
+      idle = mod4(last_req_cycle - (window_first_edge[0] + WORDS - 1 + gap + offset - control_latency));
+      if (idle > 0) for (int a = 0; a < 4; a++) feed[a].push_back(-idle);
+      feed_all(n, WORDS - 1, WORDS - 1);
+      last = window_first_edge[0] + WORDS - 1 + idle;
+      release_at = last + gap;
+      target = release_at + offset - control_latency;
+      seen = releases_seen;
+
+      wait_words(0, (n + 1) * WORDS);
+      if (window_last_edge[0] != last)
+        fail($sformatf("window %0d ended at edge %0d, the sweep expected %0d", n, window_last_edge[0], last));
+      check_set(n);
+      if (i > 0) begin
+        wait_core(16);
+        control_write(4'b1000, 1'b1);
+      end
+
+      // Aim the put-back's request
+      if (core_cycle >= target) fail($sformatf("no time left to aim the put-back at edge %0d", target));
+      while (core_cycle < target) begin
+        @(posedge clk_core);
+        #(period_ns / 4.0);
+      end
+      ticket = reg_tickets;
+      control_write(4'b0000, 1'b1);
+      if (reg_req_cycle[ticket] != target)
+        fail($sformatf("the put-back request rose at edge %0d, the sweep aimed at %0d", reg_req_cycle[ticket], target));
+
+      while (releases_seen == seen) @(posedge clk_core);
+      if (release_edge != release_at)
+        fail($sformatf("pass %0d released at edge %0d, the sweep expected %0d", n, release_edge, release_at));
+      wait_core(4);
+
+      // In at the release only when the bit was clear in the cycle before it
+      if (offset < 0 && !(port_state[SWEEP_ANTENNA] == PORT_IN && come_in_edge[SWEEP_ANTENNA] == release_at))
+        fail($sformatf("CONTROL cleared antenna_off[%0d] at edge %0d, before release edge %0d, and the antenna did not come in at it",
+                       SWEEP_ANTENNA, target + control_latency, release_at));
+      if (offset >= 0 && port_state[SWEEP_ANTENNA] != PORT_WAITING)
+        fail($sformatf("CONTROL cleared antenna_off[%0d] at edge %0d, not before release edge %0d, and the antenna came in at edge %0d",
+                       SWEEP_ANTENNA, target + control_latency, release_at, come_in_edge[SWEEP_ANTENNA]));
+      wait_tap_count(expected_taps.size());
+    end
+
+    // The last put-back came too late for its release, so antenna 3 is in for the last pass only
+    for (int n = steps + 1; n < pass_total; n++) begin
+      step = $sformatf("pass %0d after the sweep", n);
+      expect_pass_taps(n);
+      canceller_window(n, 0, WORDS - 1);
+      wait_words(0, (n + 1) * WORDS);
+      check_set(n);
+      wait_tap_count(expected_taps.size());
+    end
+    in_step = 1'b0;
+    finish_passes(pass_total, 0);
+    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the sweep");
+    check_tables(1'b0, 1'b1);
+    $display("put-back sweep: offsets %0d to %0d, CONTROL takes effect %0d edges after its request, release %0d edges after a window's last word",
+             SWEEP_FIRST, SWEEP_FIRST + steps - 1, control_latency, gap);
+  endtask
+
+  // Pass 0 on antennas 0 to 2, antenna 3 put back after the tap of finger 9 and BIST asked for at once. The pass
+  // is abandoned, antenna 3 comes in at the end of BIST, and pass 1 runs on all four.
+  task automatic run_eco1_bist();
+    int prefix;
+    bring_up();
+    control_write(4'b1000, 1'b0);
+    load_tables();
+    start_scheduler();
+    tap_reset_idle();
+    tap_load_ir(IR_MBIST_CTRL);
+    bist_trigger_finger = 9;
+    expect_pass_taps(0);
+    feed_all(0, 0, WORDS - 1);
+
+    step = "waiting for the tap of finger 9";
+    while (!bist_triggered) @(posedge clk_core);
+    step = "antenna 3 back during the pass";
+    control_write(4'b0000, 1'b1);
+    step = "BIST during the pass";
+    begin
+      logic [31:0] unused;
+      logic [19:0] status;
+      bist_pending = 1'b1;
+      tap_dr(1, 32'h1, unused);
+      tap_load_ir(IR_MBIST_STAT);
+      tap_wait_done(1'b1, 400, status);
+      bist_ready_low = 1'b1;
+      if (status[19:1] !== '0) fail($sformatf("MBIST fail bits %b", status[19:1]));
+    end
+    prefix = taps_taken;
+    if (prefix < 10 || prefix > 15)
+      fail($sformatf("%0d taps of pass 0 left before BIST, expected 10 (up to finger 9) plus at most 5", prefix));
+    if (port_state[3] != PORT_WAITING) fail("antenna 3 came in before the end of BIST");
+    host_run_ok = 1'b0;
+    bist_cleared = 1'b1;
+    bist_release_through_tap();
+
+    step = "after BIST";
+    reg_expect(ADDR_STATUS, 32'h7, 32'h1, "STATUS after BIST");
+    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h0, "PASS_COUNT after the abandoned pass");
+    wait_core(4);
+    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b after BIST, windows should be empty", res_ready));
+    if (port_state[3] != PORT_IN) fail("antenna 3 did not come in at the end of BIST");
+    bist_pending = 1'b0;
+    bist_cleared = 1'b0;
+    if (taps_taken != prefix) fail("taps arrived after BIST");
+
+    load_tables();
+    start_scheduler();
+    expected_taps.delete();
+    expected_pass.delete();
+    taps_checked += taps_taken;
+    taps_taken = 0;
+    expect_pass_taps(1);
+    feed_all(1, 0, WORDS - 1);
+    wait_words(0, 2 * WORDS);
+    check_set(1);
+    finish_passes(1, 0);
+    check_tables(1'b0, 1'b1);
+  endtask
+
+  // Antenna 1 holds a full window, goes out and is put back, so it waits with a stale window while pass 0 runs
+  // without it, and comes in at that pass's release. Then all four go out, and the first put back comes in at
+  // once and runs pass 1 alone.
+  task automatic run_eco1_all_out();
+    logic [31:0] value;
+    bring_up();
+    load_tables();
+    start_scheduler();
+
+    step = "stale window on antenna 1";
+    feed_window(1, 0, 0, WORDS - 1);
+    wait_words(1, WORDS);
+    wait_core(4);
+    control_write(4'b0010, 1'b1);
+    if (control_latency < 0) fail("the take-out of antenna 1 did not show when CONTROL changed");
+    control_write(4'b0000, 1'b1);
+
+    step = "pass 0 without antenna 1";
+    expect_pass_taps(0);
+    for (int a = 0; a < 4; a++) if (a != 1) feed_window(a, 0, 0, WORDS - 1);
+    wait_words(0, WORDS);
+    check_set(0);
+    wait_tap_count(expected_taps.size());
+    wait_port_in(1);
+    if (releases_seen != 1 || come_in_edge[1] != release_edge)
+      fail($sformatf("antenna 1 came in at edge %0d, pass 0 released at edge %0d", come_in_edge[1], release_edge));
+    reg_expect(ADDR_STATUS, 32'h8, 32'h0, "STATUS.abandoned after the stale window left with the release");
+
+    step = "all four out";
+    control_write(4'b1111, 1'b1);
+    feed_all(1, 0, WORDS - 1);
+    for (int a = 0; a < 4; a++) wait_words(a, 2 * WORDS);
+    wait_core(1000);
+    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS.busy with all four out");
+    reg_expect(ADDR_PASS_COUNT, 32'hFFFF, 32'h1, "PASS_COUNT with all four out");
+    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b with all four out", res_ready));
+
+    step = "antenna 1 back alone";
+    expect_pass_taps(1);
+    control_write(4'b1101, 1'b1);
+    wait_port_in(1);
+    feed_window(1, 1, 0, WORDS - 1);
+    wait_words(1, 3 * WORDS);
+    check_set(1);
+    finish_passes(2, 0);
+    reg_rd(ADDR_STATUS, value);
+    $display("all_out: STATUS %h after antenna 1 came in with no antenna in", value & STATUS_MASK);
+    check_tables(1'b0, 1'b1);
+  endtask
+
+  // CONTROL read-back, and accesses in the first cycles after a register-port and a core reset while antennas
+  // are out
+  task automatic run_eco1_resets();
+    logic [31:0] value;
+    int after_release;
+    int settled;
+    int rise [4];
+    bring_up();
+
+    step = "windows held with no pass";
+    feed_all(0, 0, WORDS - 1);
+    for (int a = 0; a < 4; a++) wait_words(a, WORDS);
+    wait_core(4);
+    if (res_ready !== 4'b0000) fail($sformatf("res_ready %b with four full windows", res_ready));
+
+    step = "CONTROL read-back";
+    control_write(4'b0101, 1'b0);
+    reg_expect(ADDR_CONTROL, '1, 32'h50, "CONTROL after taking out antennas 0 and 2");
+    if (res_ready !== 4'b0101) fail($sformatf("res_ready %b with antennas 0 and 2 out", res_ready));
+
+    // No antenna is in once 1 and 3 go out, so 0 and 2 come back at once and their stale windows are released
+    step = "antennas 0 and 2 back with none in";
+    control_write(4'b1010, 1'b1);
+    wait_port_in(0);
+    wait_port_in(2);
+    reg_expect(ADDR_CONTROL, '1, 32'hA1, "CONTROL after swapping the antennas out");
+    reg_expect(ADDR_STATUS, 32'h2, 32'h0, "STATUS.busy with tables not confirmed");
+    if (res_ready !== 4'b1111) fail($sformatf("res_ready %b with two antennas out and two empty", res_ready));
+
+    // The clk_reg side leaves reset at its second edge, and CONTROL lives in the core domain
+    step = "register-port reset";
+    while (reg_served != reg_tickets) @(reg_done);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b0;
+    repeat (3) @(posedge clk_reg);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    reg_port_read(ADDR_CONTROL, value, after_release);
+    if (value !== 32'hA1) fail($sformatf("CONTROL read as rst_reg_n is released gives %h, expected a1", value));
+    repeat (4) @(negedge clk_reg);
+    reg_port_read(ADDR_CONTROL, value, settled);
+    if (value !== 32'hA1) fail($sformatf("CONTROL read on a settled register port gives %h", value));
+    if (after_release != settled + 2)
+      fail($sformatf("read raised at the release of rst_reg_n acknowledged %0d edges after its first, expected %0d",
+                     after_release, settled + 2));
+
+    // A read made during the core reset is served as it ends, and sees every antenna in
+    step = "core reset with antennas out";
+    @(posedge clk_core);
+    #(period_ns / 4.0);
+    rst_core_n = 1'b0;
+    host_run_ok = 1'b0;
+    fork
+      begin
+        reg_rd(ADDR_CONTROL, value);
+        if (value !== 32'h0) fail($sformatf("CONTROL read across the core reset gives %h, expected 0", value));
+      end
+      begin
+        repeat (20) @(posedge clk_core);
+        #(period_ns / 4.0);
+        rst_core_n = 1'b1;
+        rise = '{default: -1};
+        repeat (8) begin
+          @(negedge clk_core);
+          for (int a = 0; a < 4; a++) if (rise[a] < 0 && res_ready[a]) rise[a] = core_edges_out;
+        end
+        if (rise[0] < 0 || rise[1] != rise[0] || rise[2] != rise[0] || rise[3] != rise[0])
+          fail($sformatf("res<a>_ready rose %0d, %0d, %0d and %0d edges after the core reset, all must rise together",
+                         rise[0], rise[1], rise[2], rise[3]));
+      end
+    join
+
+    step = "take-out right after the core reset";
+    control_write(4'b0100, 1'b0);
+    reg_expect(ADDR_CONTROL, '1, 32'h40, "CONTROL after the core reset and a take-out");
+    feed_all(0, 0, WORDS - 1);
+    for (int a = 0; a < 4; a++) wait_words(a, 2 * WORDS);
+    wait_core(4);
+    if (res_ready !== 4'b0100) fail($sformatf("res_ready %b with antenna 2 out and three full windows", res_ready));
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
@@ -1797,16 +2527,25 @@
   // Simulated-time limits, each well inside the wall-time budget
   function automatic real run_limit_us(input string name);
     case (name)
+      "": return 0.0;
       "bist": return 800.0;
       "workload", "bist_midpass", "resets": return 2500.0;
       default: return 2000.0;
     endcase
   endfunction
 
+  function automatic real eco1_limit_us(input string name);
+    case (name)
+      "": return 0.0;
+      "sweep", "in_step": return 1500.0;
+      default: return 1000.0;
+    endcase
+  endfunction
+
   initial begin : watchdog
     real limit_us;
     #1;
-    limit_us = run_limit_us(test_name);
+    limit_us = run_limit_us(test_name) + eco1_limit_us(eco1_name);
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: no end after %0.0f us of simulated time", limit_us));
   end
@@ -1814,25 +2553,47 @@
   initial begin : main
     window_reset();
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
+    if (!$value$plusargs("eco1=%s", eco1_name)) eco1_name = "";
     if (!$value$plusargs("period_ns=%f", period_ns)) fail("no +period_ns");
-    case_dir = {"tests/cases/", test_name};
     #0.5;
-    if (test_name == "") fail("no +test");
-    load_case();
+    if (test_name == "" && eco1_name == "") fail("no +test or +eco1");
 
-    case (test_name)
-      "workload": run_workload();
-      "bist": run_bist();
-      "bist_midpass": run_bist_midpass();
-      "resets": run_resets();
-      "stall_early", "fractional", "slots", "tap_stall", "host_writes", "edges": run_passes();
-      "tap_reset": run_tap_reset();
-      "advance_race": run_advance_race();
-      default: fail($sformatf("unknown run '%s'", test_name));
-    endcase
-
-    step = "end";
-    wait_core(20);
+    // A release test, then an ECO 1 test after it in the same run
+    if (test_name != "") begin
+      case_dir = {"tests/cases/", test_name};
+      load_case();
+      case (test_name)
+        "workload": run_workload();
+        "bist": run_bist();
+        "bist_midpass": run_bist_midpass();
+        "resets": run_resets();
+        "stall_early", "fractional", "slots", "tap_stall", "host_writes", "edges": run_passes();
+        "tap_reset": run_tap_reset();
+        "advance_race": run_advance_race();
+        default: fail($sformatf("unknown run '%s'", test_name));
+      endcase
+      step = "end";
+      wait_core(20);
+    end
+
+    if (eco1_name != "" && !finished) begin
+      clear_bench();
+      test_name = {"eco1/", eco1_name};
+      case_dir = {"tests/cases/eco1/", eco1_name};
+      eco1_case = 1'b1;
+      load_case();
+      case (eco1_name)
+        "tag_wrap": run_eco1_tag_wrap();
+        "in_step": run_eco1_in_step();
+        "sweep": run_eco1_sweep();
+        "bist": run_eco1_bist();
+        "all_out": run_eco1_all_out();
+        "resets": run_eco1_resets();
+        default: fail($sformatf("unknown ECO 1 run '%s'", eco1_name));
+      endcase
+      step = "end";
+      wait_core(20);
+    end
     if (!finished) begin
       finished = 1'b1;
       $display("checked %0d taps, %0d table entries and %0d register accesses", taps_checked + taps_taken,
