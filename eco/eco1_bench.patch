--- a/tb/gwyniad_avtp_tb.sv
+++ b/tb/gwyniad_avtp_tb.sv
@@ -60,7 +60,7 @@
   localparam int STATE_ALIGN = 2;
   localparam int STATE_RUN   = 3;
 
-  localparam int          REVISION    = REVISION_BASE;
+  localparam int          REVISION    = REVISION_ECO1;
   localparam logic [31:0] NOMINAL_48K = 32'd488_671_835;
   localparam longint      TICK_96K    = 1125;
   localparam longint      TICK_48K    = 2250;
@@ -346,6 +346,10 @@
     logic [31:0] word;
   } pulse_t;
 
+  // latest output of each channel in the model
+  logic [23:0] model_sample [32] = '{default: '0};
+  bit          model_overflow [32] = '{default: '0};
+
   arrival_t arrivals [$];
   staged_t  stage [$];
   pulse_t   pulses [$];
@@ -359,6 +363,7 @@
   int     samples_nonzero = '0;
   int     latency_value = -1;
   int     latency_worst = -1;
+  int     latency_samples = '0;
   int     spacing_value = -1;
   longint previous_present_edge = -1;
   int     previous_present_channel = -1;
@@ -816,6 +821,8 @@
       convert(snapshot_position[s], snapshot_index[s], snapshot_fill[s], running[s],
               taps_in_use(), lanes, ring[c], sample, overflow);
       if (overflow) overflow_bits[c] = 1'b1;
+      model_sample[c]   = sample;
+      model_overflow[c] = overflow;
       arrival.arrive_edge = at_edge + longint'(c) * slot_cycles + slot_cycles + 11;
       arrival.slot_edge   = at_edge + longint'(c) * slot_cycles;
       arrival.channel     = c;
@@ -1107,6 +1114,10 @@
 
   localparam int WAVE_TRIANGLE = 0;
   localparam int WAVE_FULL     = 1;
+  localparam int WAVE_LEVEL    = 2;
+
+  // constant sample of each channel for WAVE_LEVEL
+  logic [23:0] channel_level [32] = '{default: '0};
 
   bit          talker_on [8] = '{default: '0};
   bit          talker_queued [8] = '{default: '0};
@@ -1137,6 +1148,7 @@
     longint triangle;
     longint value;
     if (talker_wave[s] == WAVE_FULL) return (((j + longint'(k)) % 5) == 4) ? 24'h800001 : 24'h7FFFFF;
+    if (talker_wave[s] == WAVE_LEVEL) return channel_level[k % 32];
     step     = longint'(613 + 257 * s + 97 * k);
     phase    = (j * step) % 65536;
     if (phase < 0) phase = phase + 65536;
@@ -1526,6 +1538,7 @@
                          head.item.channel, head.item.sample, tdm_channel, tdm_sample));
         if (head.empty_on_arrival && ready_for(head.item.arrive_edge + 1)) begin
           latency = int'(bus_presented_edge - head.item.slot_edge);
+          latency_samples++;
           if (latency_value < 0) latency_value = latency;
           if (latency > latency_worst) latency_worst = latency;
           if (latency != latency_value)
@@ -3859,6 +3872,132 @@
   endtask
 
   // =================================================================
+  // rounding: round half to even and saturation through the datapath
+  // =================================================================
+
+  // Every channel carries a constant level x, and the position keeps
+  // phase 5 and fraction 1 at a ratio of exactly 1, so each output sum is
+  // x times the sum C of the interpolated coefficients. Filter f sets C
+  // for channels 8f to 8f + 7:
+  //   0: C = 2            ties of -1.5 to 1.5, and 2 LSBs either side
+  //   1: C = 3 x 2^22 + 1 ties of +-6291456.5, 1 LSB either side of a half,
+  //                       full scale exactly and one step past it
+  //   2: C = 2^24 - 1     a tie that rounds up to 2^23, -2^23 by a tie, and
+  //                       1 LSB either side of a half next to the limits
+  //   3: C = -2^28        over TAPS 32, the most negative sum -2^50 and the
+  //                       limits exactly
+  localparam logic [12:0] ROUNDING_FRACTION = 13'd1281;
+
+  logic [23:0] rounding_level [32] = '{
+    24'h200000, 24'h600000, 24'hE00000, 24'hA00000, 24'h1FFFFF, 24'h200001, 24'hE00001, 24'hDFFFFF,
+    24'h400000, 24'hC00000, 24'h000001, 24'hFFFFFF, 24'h555554, 24'h555555, 24'hAAAAAB, 24'hAAAAAA,
+    24'h400000, 24'hC00000, 24'h3FFFFF, 24'hC00001, 24'h400001, 24'hBFFFFF, 24'h7FFFFF, 24'h800000,
+    24'h400000, 24'hC00001, 24'h000001, 24'hFFFFFF, 24'h040000, 24'hFC0000, 24'h040001, 24'h000000};
+
+  logic [23:0] rounding_sample [32] = '{
+    24'h000000, 24'h000002, 24'h000000, 24'hFFFFFE, 24'h000000, 24'h000001, 24'h000000, 24'hFFFFFF,
+    24'h600000, 24'hA00000, 24'h000002, 24'hFFFFFE, 24'h7FFFFF, 24'h7FFFFF, 24'h800000, 24'h800000,
+    24'h7FFFFF, 24'h800000, 24'h7FFFFE, 24'h800002, 24'h7FFFFF, 24'h800000, 24'h7FFFFF, 24'h800000,
+    24'h800000, 24'h7FFFFF, 24'hFFFFE0, 24'h000020, 24'h800000, 24'h7FFFFF, 24'h800000, 24'h000000};
+
+  bit rounding_overflow [32] = '{
+    0, 0, 0, 0, 0, 0, 0, 0,
+    0, 0, 0, 0, 0, 1, 0, 1,
+    1, 0, 0, 0, 1, 1, 1, 1,
+    1, 1, 0, 0, 0, 1, 1, 0};
+
+  // H[phase][k] of filter f, for phases 5 and 6
+  function automatic logic [15:0] rounding_tap(input int filter, input int phase, input int k);
+    case (filter)
+      0:       return (phase == 6 && k == 0) ? 16'd2 : 16'd0;
+      1:       return (k > 1) ? 16'd0 : (phase == 5) ? 16'd24672 : 16'(97 - k);
+      2:       return (phase == 5 && k < 3) ? 16'd21931 : 16'd0;
+      default: return 16'h8000;
+    endcase
+  endfunction
+
+  task automatic rounding_filter(input int filter);
+    for (int phase = 5; phase <= 6; phase++)
+      for (int m = 0; m < 16; m++)
+        write_register(ADDR_COEFFICIENTS + 16'(4 * (64 * phase + m)),
+                       {rounding_tap(filter, phase, 2 * m + 1), rounding_tap(filter, phase, 2 * m)});
+    cfg_write(ADDR_TAPS, (filter == 3) ? 32'd3 : 32'd0);
+  endtask
+
+  task automatic rounding_check(input int filter);
+    for (int c = 8 * filter; c < 8 * filter + 8; c++)
+      if (model_sample[c] !== rounding_sample[c] || model_overflow[c] != rounding_overflow[c])
+        fail($sformatf("bench: filter %0d gives channel %0d sample %06h overflow %0d in the model, meant %06h %0d",
+                       filter, c, model_sample[c], model_overflow[c], rounding_sample[c], rounding_overflow[c]));
+  endtask
+
+  task automatic test_rounding();
+    frame_t      f;
+    longint      tick_edge;
+    logic [31:0] tick_time;
+    logic [47:0] at;
+    int          lead;
+    load_coefficients(LOWPASS);
+    group_add(ADDR_PRES_OFFSET, 32'd4);
+    group_add(ADDR_TDM_NOMINAL, 32'h10_0000);
+    write_group();
+    rounding_filter(0);
+    stream_setup(0, 0, 32, 2, 1'b1, 1'b0);
+    cfg_write(stream_address(0, NCO_NOMINAL), 32'h4000_0000);
+    cfg_write(ADDR_CH_ENABLE, 32'hFFFF_FFFF);
+    cfg_write(ADDR_CTRL, 32'h1);
+    for (int c = 0; c < 32; c++) channel_level[c] = rounding_level[c];
+    start_ticks(TICK_96K);
+    talker_defaults(0);
+    talker_wave[0] = WAVE_LEVEL;
+
+    // start frame whose timestamp puts the position at phase 5, fraction 1
+    wait_ticks(1);
+    wait_edges(int'(mcr_edges()) + 48);
+    talker_start(0, 1'b1, 2, 32, 0.0, 24);
+    talker_on[0] = 1'b0;
+    tick_edge = next_tick_edge;
+    tick_time = 32'(ptp_at(tick_edge));
+    f = talker_frame_spec(0);
+    for (lead = 250_000; lead < 262_000; lead++) begin
+      at = align_position(write_index[0], pres_offset, tick_time + 32'(lead), tick_time, 1'b1);
+      if (at[31:19] == ROUNDING_FRACTION) break;
+    end
+    f.timestamp = tick_time + 32'(lead);
+    send_talker_frame(0, f, 1, 1'b1);
+    expect_outcome(1, RX_GOOD, "start frame");
+    talker_on[0] = 1'b1;
+
+    wait_ticks(50);
+    if (position[0][31:19] != ROUNDING_FRACTION || ratio_active[0] != 32'h4000_0000)
+      fail("bench: the position does not hold phase 5 and fraction 1");
+    check_stream(0);
+    rounding_check(0);
+
+    for (int filter = 1; filter < 4; filter++) begin
+      cfg_write(ADDR_CTRL, 32'h0);
+      wait_edges(int'(mcr_edges()) + 64);
+      rounding_filter(filter);
+      cfg_write(ADDR_CTRL, 32'h1);
+      wait_ticks(3);
+      rounding_check(filter);
+      check_register(ADDR_OVERFLOW);
+    end
+
+    // OVERFLOW is set again exactly by the saturating channels
+    cfg_write(ADDR_OVERFLOW, 32'hFFFF_FFFF);
+    wait_ticks(2);
+    check_register(ADDR_OVERFLOW);
+    check_everything();
+    drain_outputs();
+
+    // every sample was timed, with the latency of the base
+    check_release_latency();
+    if (latency_samples != samples_checked)
+      fail($sformatf("%0d of %0d samples were timed", latency_samples, samples_checked));
+  endtask
+
+  // =================================================================
   // Run
   // =================================================================
 
@@ -3907,6 +4046,7 @@
       "commit_drain":  test_commit_drain();
       "commit_enable": test_commit_enable();
       "room":         test_room();
+      "rounding":     test_rounding();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
