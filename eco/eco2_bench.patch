--- a/tb/gwyniad_avtp_tb.sv
+++ b/tb/gwyniad_avtp_tb.sv
@@ -60,7 +60,7 @@
   localparam int STATE_ALIGN = 2;
   localparam int STATE_RUN   = 3;
 
-  localparam int          REVISION    = REVISION_BASE;
+  localparam int          REVISION    = REVISION_ECO2;
   localparam logic [31:0] NOMINAL_48K = 32'd488_671_835;
   localparam longint      TICK_96K    = 1125;
   localparam longint      TICK_48K    = 2250;
@@ -3859,6 +3859,193 @@
   endtask
 
   // =================================================================
+  // tu_hold: timestamp-uncertain packets and TU_SEEN
+  // =================================================================
+
+  // Next frame of talker 0 with tu set, sent at its due time once no
+  // packet is pending
+  task automatic send_tu_frame(input bit tv, input int tag, input string what);
+    frame_t f;
+    talker_on[0] = 1'b0;
+    while (talker_queued[0] || pending[0]) @(negedge clk);
+    while (edge_count + 1 < talker_due(0)) @(negedge clk);
+    f = talker_frame_spec(0);
+    f.tu = 1'b1;
+    f.tv = tv;
+    send_talker_frame(0, f, tag, 1'b1);
+    expect_outcome(tag, RX_GOOD, what);
+    talker_on[0] = 1'b1;
+  endtask
+
+  task automatic check_loop_registers();
+    check_register(stream_address(0, NCO_WORD));
+    check_register(stream_address(0, INTEGRATOR));
+    check_register(stream_address(0, RATIO));
+    check_register(stream_address(0, STREAM_STATUS));
+  endtask
+
+  // Start frame with tu set for stream 0 in WAIT, without ticks
+  task automatic tu_start_frame(input int tag);
+    frame_t f;
+    f = talker_frame_spec(0);
+    f.tu = 1'b1;
+    send_talker_frame(0, f, tag, 1'b1);
+    expect_outcome(tag, RX_GOOD, "start frame with tu set");
+    wait_edges(24);
+  endtask
+
+  task automatic test_tu_hold();
+    logic [31:0] held_word;
+    logic [31:0] held_integrator;
+    int          holds;
+    logic [31:0] value;
+    bit          error;
+    bit          completed;
+    longint      first;
+    longint      last;
+    int          waits;
+    bit          seen [$];
+
+    load_coefficients(LOWPASS);
+    set_taps(16);
+    group_add(ADDR_LOOP_KP, 32'd8192);
+    group_add(ADDR_LOOP_KI, 32'd1024);
+    write_group();
+    stream_setup(0, 0, 2, 2, 1'b1, 1'b1);
+    map_channels(0, 2, 0);
+    cfg_write(ADDR_CH_ENABLE, 32'h0000_0003);
+    cfg_write(ADDR_CTRL, 32'h1);
+    start_ticks(TICK_96K);
+    talker_defaults(0);
+    talker_start(0, 1'b1, 2, 2, 200.0, 12);
+    wait_ticks(40);
+    check_loop_registers();
+
+    // one packet with tu set in lock: word, integrator and ratio hold
+    holds = tu_holds;
+    send_tu_frame(1'b1, 1, "packet with tu set");
+    held_word       = word[0];
+    held_integrator = integrator[0];
+    if (!pending[0] || !pending_tu[0]) fail("bench: the frame with tu set is not the pending packet");
+    while (pending[0]) @(negedge clk);
+    wait_edges(int'(mcr_edges()) + 48);
+    if (tu_holds != holds + 1 || word[0] != held_word || integrator[0] != held_integrator)
+      fail("bench: the packet with tu set did not hold the loop in the model");
+    check_loop_registers();
+    wait_ticks(12);
+    check_loop_registers();
+
+    // tu on consecutive packets
+    holds = tu_holds;
+    talker_tu_every[0] = 1;
+    for (int t = 0; t < 12; t++) begin
+      wait_ticks(4);
+      check_loop_registers();
+    end
+    talker_tu_every[0] = 0;
+    if (tu_holds < holds + 2) fail("bench: fewer than two packets with tu set were held in a row");
+    note($sformatf("%0d packets with tu set held in a row", tu_holds - holds));
+    wait_ticks(16);
+    check_loop_registers();
+
+    // tu with tv clear is committed and never pending
+    while (pending[0]) @(negedge clk);
+    cfg_write(stream_address(0, STREAM_STATUS), 32'h0000_0008);
+    check_register(stream_address(0, STREAM_STATUS));
+    send_tu_frame(1'b0, 2, "frame with tu set and tv clear");
+    if (pending[0] || !tu_seen[0]) fail("bench: the frame with tv clear became pending or left TU_SEEN clear");
+    wait_edges(24);
+    check_register(stream_address(0, STREAM_STATUS));
+
+    // TU_SEEN stays under a write of the other bits and clears under its own
+    cfg_write(stream_address(0, STREAM_STATUS), 32'hFFFF_FFF7);
+    check_register(stream_address(0, STREAM_STATUS));
+    cfg_write(stream_address(0, STREAM_STATUS), 32'h0000_0008);
+    check_register(stream_address(0, STREAM_STATUS));
+    wait_ticks(8);
+    check_stream(0);
+    drain_outputs();
+
+    // A clear write starts 24 cycles after the frame waits at its last
+    // beat, which is released d cycles after the wait begins. Set must win
+    // where the commit and the clear meet, so the bit reads 0 only for
+    // commits before the clear, and the step from 0 to 1 lies inside the
+    // sweep.
+    for (int d = 0; d < 64; d++) begin
+      stream_enable(0, 1'b0);
+      stream_enable(0, 1'b1);
+      axi_hold_last = 1'b1;
+      tag_done[3] = 1'b0;
+      inject_frame.push_back(talker_frame_spec(0));
+      inject_frame[inject_frame.size() - 1].tu = 1'b1;
+      inject_due.push_back(edge_count);
+      inject_tag.push_back(3);
+      inject_talker.push_back(-1);
+      talker_advance(0, 1);
+      while (!(axi_slot >= 0 && frame_tag[axi_slot] == 3 && axi_beat == axi_beats - 1)) @(negedge clk);
+      fork
+        begin
+          repeat (24) @(negedge clk);
+          apb_transfer(1'b1, stream_address(0, STREAM_STATUS), 32'h0000_0008, value, error, completed, first, last, waits);
+        end
+        begin
+          repeat (d) @(negedge clk);
+          axi_hold_last = 1'b0;
+        end
+      join
+      wait_tag(3);
+      expect_outcome(3, RX_GOOD, "start frame with tu set");
+      wait_edges(24);
+      if (!completed || error) fail("TU_SEEN clear in the sweep was not performed");
+      apb_read(stream_address(0, STREAM_STATUS), value, error);
+      seen.push_back(value[3]);
+      tu_seen[0] = value[3];
+      log_refresh(edge_count);
+      if (value[3]) write_register(stream_address(0, STREAM_STATUS), 32'h0000_0008);
+    end
+    foreach (seen[i]) if (i > 0 && seen[i - 1] && !seen[i])
+      fail($sformatf("TU_SEEN kept with the last beat %0d cycles after the wait began, cleared at %0d", i - 1, i));
+    if (seen[0] || !seen[seen.size() - 1])
+      fail("bench: the sweep did not cross from a cleared to a kept TU_SEEN");
+    check_stream(0);
+
+    // presetn alone keeps TU_SEEN
+    stream_enable(0, 1'b0);
+    stream_enable(0, 1'b1);
+    tu_start_frame(4);
+    check_register(stream_address(0, STREAM_STATUS));
+    @(negedge pclk);
+    #5.0 presetn = 1'b0;
+    #60.0 presetn = 1'b1;
+    repeat (8) @(negedge pclk);
+    check_register(stream_address(0, STREAM_STATUS));
+
+    // rst_n alone clears it
+    @(negedge clk);
+    core_reset_assert(1'b0);
+    #60.0;
+    core_reset_release();
+    repeat (8) @(negedge pclk);
+    check_stream(0);
+
+    // both resets clear it
+    stream_setup(0, 0, 2, 2, 1'b1, 1'b1);
+    talker_defaults(0);
+    talker_start(0, 1'b1, 2, 2, 0.0, 12);
+    talker_on[0] = 1'b0;
+    tu_start_frame(5);
+    check_register(stream_address(0, STREAM_STATUS));
+    @(negedge clk);
+    core_reset_assert(1'b0);
+    presetn = 1'b0;
+    #100.0;
+    presetn = 1'b1;
+    core_reset_release();
+    repeat (8) @(negedge pclk);
+    check_stream(0);
+  endtask
+
+  // =================================================================
   // Run
   // =================================================================
 
@@ -3907,6 +4094,7 @@
       "commit_drain":  test_commit_drain();
       "commit_enable": test_commit_enable();
       "room":         test_room();
+      "tu_hold":      test_tu_hold();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
