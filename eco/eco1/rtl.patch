diff -ruN a/rtl/cre_registers.sv b/rtl/cre_registers.sv
--- a/rtl/cre_registers.sv
+++ b/rtl/cre_registers.sv
@@ -20,6 +20,7 @@
   input  logic         scan_en,
 
   output logic         ctl_run,
+  output logic [3:0]   antenna_off,
   output logic         st_invalid,
   output logic         tbl_req,
   output logic [1:0]   tbl_op,
@@ -234,6 +235,14 @@
 
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
+      antenna_off <= '0;
+    end else if (write_control) begin
+      antenna_off <= access_wdata[7:4];
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
       st_invalid <= 1'b1;
     end else if (ev_invalid) begin
       st_invalid <= 1'b1;
@@ -333,7 +342,7 @@
   always_comb begin
     case (access_addr)
       ADDR_ID:              read_value = ID_VALUE;
-      ADDR_CONTROL:         read_value = {31'd0, ctl_run};
+      ADDR_CONTROL:         read_value = {24'd0, antenna_off, 3'd0, ctl_run};
       ADDR_STATUS:          read_value = {16'd0, aband_mask, 3'd0, aband_tag, abandoned, st_bist, st_busy, st_invalid};
       ADDR_STAGE0:          read_value = tbl_wdata[31:0];
       ADDR_STAGE0 + 12'h4:  read_value = tbl_wdata[63:32];
diff -ruN a/rtl/cre_scheduler.sv b/rtl/cre_scheduler.sv
--- a/rtl/cre_scheduler.sv
+++ b/rtl/cre_scheduler.sv
@@ -1,5 +1,6 @@
-// A pass starts when all four windows are full with one tag, after windows with
-// an older tag have been released. The finger engine decides the fingers in
+// A pass starts when the windows of all antennas in the sector are full with one
+// tag, after windows with an older tag have been released. The antennas in at
+// the start form the pass's set, and the lowest-numbered of them gives its tag. The finger engine decides the fingers in
 // order, and each is pushed to the tap update as a skip or as an issue that
 // starts the long code and the partitions' read, at most one issue every
 // ISSUE_GAP cycles. After the last read the windows are released, and the pass
@@ -14,6 +15,8 @@
 
   // control and status
   input  logic         ctl_run,
+  input  logic [3:0]   antenna_off,
+  input  logic [3:0]   first_waiting,
   input  logic         st_invalid,
   output logic         st_busy,
   output logic         ev_abandon,
@@ -32,8 +35,10 @@
   input  logic [19:0]  win_tag,
   output logic         bc_start,
   output logic [12:0]  bc_sample,
-  output logic [3:0]   bc_release,
+  output logic [3:0]   window_release,
   output logic [3:0]   pass_slot,
+  output logic [3:0]   antenna_in,
+  output logic [3:0]   pass_set,
 
   // long code
   output logic         code_start,
@@ -107,8 +112,11 @@
 
   assign hold = drain_req || drained;
 
-  // window tags
+  // window tags of the antennas in
   logic [4:0] tag [4];
+  logic [1:0] lowest_in;
+  logic       any_in;
+  logic       windows_full;
   logic       tags_equal;
   logic [3:0] newest;
   logic [4:0] newest_tag;
@@ -118,7 +126,23 @@
     assign tag[a] = win_tag[5*a +: 5];
   end
 
-  assign tags_equal = tag[0] == tag[1] && tag[0] == tag[2] && tag[0] == tag[3];
+  always_comb begin
+    lowest_in = 2'd0;
+    for (int a = 3; a >= 0; a--) begin
+      if (antenna_in[a]) begin
+        lowest_in = 2'(a);
+      end
+    end
+    tags_equal = 1'b1;
+    for (int a = 0; a < 4; a++) begin
+      if (antenna_in[a] && tag[a] != tag[lowest_in]) begin
+        tags_equal = 1'b0;
+      end
+    end
+  end
+
+  assign any_in       = antenna_in != '0;
+  assign windows_full = &(win_full | ~antenna_in);
 
   // Tag t is at most 14 sequence steps ahead of tag b, modulo 30.
   function automatic logic not_older(input logic [4:0] t, input logic [4:0] b);
@@ -131,21 +155,21 @@
 
   always_comb begin
     for (int a = 0; a < 4; a++) begin
-      newest[a] = 1'b1;
+      newest[a] = antenna_in[a];
       for (int b = 0; b < 4; b++) begin
-        if (!not_older(tag[a], tag[b])) begin
+        if (antenna_in[b] && !not_older(tag[a], tag[b])) begin
           newest[a] = 1'b0;
         end
       end
     end
-    newest_tag = tag[0];
+    newest_tag = tag[lowest_in];
     for (int a = 3; a >= 0; a--) begin
       if (newest[a]) begin
         newest_tag = tag[a];
       end
     end
     for (int a = 0; a < 4; a++) begin
-      older[a] = tag[a] != newest_tag;
+      older[a] = antenna_in[a] && tag[a] != newest_tag;
     end
   end
 
@@ -210,10 +234,50 @@
   logic                 skip_push;
   logic                 pass_start;
 
-  assign pass_start = pass == P_IDLE && settle == '0 && !hold && &win_full && tags_equal &&
+  assign pass_start = pass == P_IDLE && settle == '0 && !hold && any_in && windows_full && tags_equal &&
                       ctl_run && !st_invalid;
   assign engine_start = pass_start;
 
+  // A waiting antenna comes back with the first word of a window held on its port, so that its first window
+  // starts with the other antennas' next one. Its window is released as it comes back, which the scheduler may
+  // do only while no finger read is running.
+  logic       can_return;
+  logic [3:0] come_back;
+  logic [3:0] bc_release;
+  logic [3:0] back_release;
+
+  assign can_return = !hold && !bist_end &&
+                      ((pass == P_IDLE && !pass_start) || pass == P_ABANDON || pass == P_RELEASE || pass == P_FINISH);
+  assign come_back  = can_return ? first_waiting & ~antenna_in & ~antenna_off : '0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      antenna_in   <= '1;
+      back_release <= '0;
+    end else begin
+      back_release <= come_back;
+      if (bist_end) begin
+        antenna_in <= ~antenna_off;
+      end else begin
+        antenna_in <= (antenna_in | come_back) & ~antenna_off;
+      end
+    end
+  end
+
+  assign window_release = bc_release | back_release;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_set <= '0;
+    end else if (bist_end) begin
+      pass_set <= '0;
+    end else if (pass_start) begin
+      pass_set <= antenna_in;
+    end else if (pass == P_FINISH && settle == '0 && tap_idle) begin
+      pass_set <= '0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pass            <= P_IDLE;
@@ -232,6 +296,10 @@
       if (settle != '0) begin
         settle <= settle - 4'd1;
       end
+      // a released window counts as empty only once its release has landed
+      if (come_back != '0) begin
+        settle <= SETTLE;
+      end
 
       if (bist_end) begin
         // the partitions have cleared their windows themselves
@@ -243,8 +311,8 @@
           P_IDLE: begin
             if (pass_start) begin
               pass     <= P_RUN;
-              pass_tag <= tag[0];
-            end else if (settle == '0 && !hold && &win_full && !tags_equal) begin
+              pass_tag <= tag[lowest_in];
+            end else if (settle == '0 && !hold && any_in && windows_full && !tags_equal) begin
               pass            <= P_ABANDON;
               abandon_pending <= older;
             end
diff -ruN a/rtl/cre_tap_update.sv b/rtl/cre_tap_update.sv
--- a/rtl/cre_tap_update.sv
+++ b/rtl/cre_tap_update.sv
@@ -18,6 +18,7 @@
   input  logic [11:0]  ctx_offset,
   input  logic [4:0]   ctx_tag,
   output logic [1:0]   busy_slots,
+  input  logic [3:0]   pass_set,
 
   input  logic         corr_valid,
   input  logic [59:0]  corr_data0,
@@ -244,7 +245,8 @@
     arm = lane_arm(coef_count);
     operand_lane <= coef_count;
     operand_tap <= lane_quadrature(coef_count) ? active_taps[24*antenna+12 +: 12] : active_taps[24*antenna +: 12];
-    operand_factor <= pulse(arm_distance(arm, active_tau[1:0]));
+    // An antenna outside the pass's set restores nothing, so its taps and powers come out zero.
+    operand_factor <= pass_set[antenna] ? pulse(arm_distance(arm, active_tau[1:0])) : 8'd0;
     product_lane <= operand_lane;
     product_round <= lane_arm(operand_lane) == OnTime;
     product_high <= 16'(operand_tap * $signed({1'b0, operand_factor[7:4]}));
diff -ruN a/rtl/cre_top.sv b/rtl/cre_top.sv
--- a/rtl/cre_top.sv
+++ b/rtl/cre_top.sv
@@ -70,6 +70,9 @@
 
   // registers and status
   logic         ctl_run;
+  logic [3:0]   antenna_off;
+  logic [3:0]   antenna_in;
+  logic [3:0]   pass_set;
   logic         st_invalid;
   logic         st_busy;
   logic         tbl_req;
@@ -203,9 +206,21 @@
     end
   end
 
+  // The transport has its own copy of the pass's set, an edge behind the scheduler's and placed beside it. A
+  // pass's first return comes hundreds of edges after its start, and its last before the set clears.
+  logic [3:0] corr_set;
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      corr_set <= '0;
+    end else begin
+      corr_set <= pass_set;
+    end
+  end
+
   always_ff @(posedge clk_core) begin
     for (int a = 0; a < 4; a++) begin
-      corr_near[a] <= corr_data[a];
+      corr_near[a] <= corr_set[a] ? corr_data[a] : '0;
       corr_far[a]  <= corr_near[a];
     end
   end
@@ -222,10 +237,43 @@
   logic [4:0]   res_tag [4];
   logic [63:0]  res_data [4];
 
-  assign res_valid[0] = res0_valid;
-  assign res_valid[1] = res1_valid;
-  assign res_valid[2] = res2_valid;
-  assign res_valid[3] = res3_valid;
+  // Port gates. An antenna that is not in drains its stream, and one that has just come back in stays closed
+  // until its release has landed in the partition. A waiting antenna holds a first word at its port instead of
+  // draining it, so that the window it will come back for starts with that word.
+  logic [3:0] in_delayed;
+  logic [3:0] in_settled;
+  logic [3:0] port_open;
+  logic [3:0] port_drain;
+  logic [3:0] port_wait;
+  logic [3:0] first_word;
+  logic [3:0] valid_word;
+  logic [3:0] first_held;
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      in_delayed <= '1;
+      in_settled <= '1;
+      port_open  <= '1;
+      port_drain <= '0;
+      port_wait  <= '0;
+      first_held <= '0;
+    end else begin
+      in_delayed <= antenna_in;
+      in_settled <= in_delayed;
+      port_open  <= antenna_in & in_delayed & in_settled;
+      port_drain <= ~antenna_in;
+      port_wait  <= ~antenna_in & ~antenna_off;
+      first_held <= port_wait & valid_word & first_word;
+    end
+  end
+
+  assign first_word = {res3_first, res2_first, res1_first, res0_first};
+  assign valid_word = {res3_valid, res2_valid, res1_valid, res0_valid};
+
+  assign res_valid[0] = res0_valid && port_open[0];
+  assign res_valid[1] = res1_valid && port_open[1];
+  assign res_valid[2] = res2_valid && port_open[2];
+  assign res_valid[3] = res3_valid && port_open[3];
   assign res_first[0] = res0_first;
   assign res_first[1] = res1_first;
   assign res_first[2] = res2_first;
@@ -238,10 +286,18 @@
   assign res_data[1]  = res1_data;
   assign res_data[2]  = res2_data;
   assign res_data[3]  = res3_data;
-  assign res0_ready   = res_ready[0];
-  assign res1_ready   = res_ready[1];
-  assign res2_ready   = res_ready[2];
-  assign res3_ready   = res_ready[3];
+  assign res0_ready   = (res_ready[0] && port_open[0]) || (port_drain[0] && !(port_wait[0] && first_word[0]));
+  assign res1_ready   = (res_ready[1] && port_open[1]) || (port_drain[1] && !(port_wait[1] && first_word[1]));
+  assign res2_ready   = (res_ready[2] && port_open[2]) || (port_drain[2] && !(port_wait[2] && first_word[2]));
+  assign res3_ready   = (res_ready[3] && port_open[3]) || (port_drain[3] && !(port_wait[3] && first_word[3]));
+
+  // A release lands in the partition two edges after the scheduler issues it, and a first word that arrives
+  // with it is dropped, so no word may reach a partition while its release is on the way.
+  for (genvar a = 0; a < 4; a++) begin : g_release_check
+    no_word_before_release : assert property (
+      @(posedge clk_core) disable iff (!rst_n) !(res_valid[a] && res_ready[a] && (sched_bc_release[a] || bc_release[a]))
+    );
+  end
 
   cre_antenna u_ant0 (
     .clk_core    (clk_core),
@@ -353,6 +409,8 @@
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .ctl_run      (ctl_run),
+    .antenna_off  (antenna_off),
+    .first_waiting(first_held),
     .st_invalid   (st_invalid),
     .st_busy      (st_busy),
     .ev_abandon   (ev_abandon),
@@ -367,8 +425,10 @@
     .win_tag      (win_tag),
     .bc_start     (sched_bc_start),
     .bc_sample    (sched_bc_sample),
-    .bc_release   (sched_bc_release),
+    .window_release(sched_bc_release),
     .pass_slot    (pass_slot),
+    .antenna_in   (antenna_in),
+    .pass_set     (pass_set),
     .code_start   (code_start),
     .code_x       (code_x),
     .adv_start    (adv_start),
@@ -446,6 +506,7 @@
     .ctx_offset   (ctx_offset),
     .ctx_tag      (ctx_tag),
     .busy_slots   (busy_slots),
+    .pass_set     (pass_set),
     .corr_valid   (corr_valid_far),
     .corr_data0   (corr_far[0]),
     .corr_data1   (corr_far[1]),
@@ -516,6 +577,7 @@
     .scan_mode    (scan_mode),
     .scan_en      (scan_en),
     .ctl_run      (ctl_run),
+    .antenna_off  (antenna_off),
     .st_invalid   (st_invalid),
     .tbl_req      (tbl_req),
     .tbl_op       (tbl_op),
