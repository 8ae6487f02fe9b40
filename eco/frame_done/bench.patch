--- a/tb/xsenc_tb.sv
+++ b/tb/xsenc_tb.sv
@@ -31,7 +31,7 @@
   localparam logic [11:0] REG_FRAMES = 12'h024;
   localparam logic [11:0] REG_BAND = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5853_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5853_0101;
   localparam logic [31:0] SOC_WORD = 32'h50FF_10FF;
 
   localparam int ST_OVERRUN = 0;
@@ -42,13 +42,20 @@
   localparam int ST_SHORT_FRAME = 5;
   localparam int ST_FRAME_SKIPPED = 6;
   localparam int ST_NO_FIT = 7;
-  localparam int ST_CLIPPED = 8;
+  localparam int ST_FRAME_DONE = 8;
   localparam int ST_CLAMPED = 9;
   localparam int ST_BUDGET_RAISED = 10;
   localparam int ST_CLEAR_DONE = 11;
-  localparam logic [31:0] FRAME_EVENTS = 32'h0000_05FF;
+  localparam logic [31:0] FRAME_DONE_BIT = 32'h1 << ST_FRAME_DONE;
+
+  // FRAME_DONE is checked on its own, at points where its state is known
+  localparam logic [31:0] FRAME_EVENTS = 32'h0000_05FF & ~FRAME_DONE_BIT;
   localparam logic [31:0] IRQ_EVENTS = 32'h0000_05FF;
 
+  localparam int DONE_NO = 0;
+  localparam int DONE_YES = 1;
+  localparam int DONE_IF_WHOLE = 2;
+
   localparam int STATE_IN_FRAME = 0;
   localparam int STATE_FILLER = 1;
   localparam int STATE_CLEARING = 2;
@@ -180,6 +187,17 @@
   longint beats = 0;
   int stream_errors = 0;
   int cut_beats = -1000000;
+  int last_beat_frame = -1;
+
+  // FRAME_DONE expected of each frame, and the tracker's progress
+  int done_expect [0:MAX_FRAMES-1];
+  bit done_link_cut [0:MAX_FRAMES-1];
+  int done_frame = 0;
+  bit done_flush = 1'b0;
+  bit done_idle = 1'b0;
+  int done_quiet_reads = 0;
+  int done_set_reads = 0;
+  longint axil_reset_end_cycle = -1;
 
   // Register file as written
   localparam int SETTINGS = 29;
@@ -691,19 +709,31 @@
   // Check and clear the sticky events of a frame
   task automatic check_status(int frame);
     logic [31:0] status;
+    logic [31:0] again;
     logic [31:0] expected;
     logic [31:0] mask;
+    bit irq_seen;
     read_reg(REG_STATUS, status);
+    irq_seen = irq;
     expected = (32'(record(frame, 8)) | status_extra[frame]) & FRAME_EVENTS;
     mask = FRAME_EVENTS & ~status_ignore[frame];
     if ((status & mask) != (expected & mask))
       fail($sformatf("frame %0d: STATUS %03h, expected %03h in mask %03h", frame, status & FRAME_EVENTS, expected, mask));
     if (status[ST_CLAMPED] != clamp_expected)
       fail($sformatf("frame %0d: STATUS.CLAMPED is %0d, expected %0d", frame, status[ST_CLAMPED], clamp_expected));
-    if (irq !== ((status & mirror_irqen) != 0))
-      fail($sformatf("frame %0d: irq %0d with STATUS %03h and IRQEN %03h", frame, irq, status, mirror_irqen));
-    if (status != 0)
-      write_reg(REG_STATUS, status);
+    if (irq_seen !== ((status & mirror_irqen) != 0)) begin
+
+      // Accept irq high only if FRAME_DONE was set after the read, which a second read must show
+      again = '0;
+      if (irq_seen && mirror_irqen[ST_FRAME_DONE] && !status[ST_FRAME_DONE])
+        read_reg(REG_STATUS, again);
+      if (again[ST_FRAME_DONE])
+        progress($sformatf("frame %0d: FRAME_DONE was set during the read of STATUS", frame));
+      else
+        fail($sformatf("frame %0d: irq %0d with STATUS %03h and IRQEN %03h", frame, irq_seen, status, mirror_irqen));
+    end
+    if ((status & ~FRAME_DONE_BIT) != 0)
+      write_reg(REG_STATUS, status & ~FRAME_DONE_BIT);
     clamp_expected = 1'b0;
     progress($sformatf("frame %0d events %03h", frame, status));
   endtask
@@ -743,6 +773,106 @@
     end
   endtask
 
+  // FRAME_DONE tracker
+  // The coder cannot leave a frame's last precinct before the frame's last line has arrived, so FRAME_DONE
+  // must read 0 until then, once every earlier frame's event has been cleared. It must read 1 once the
+  // frame's last word has been sent or a later frame has sent a word. A frame whose output a link reset
+  // dropped sends neither, and its event is taken at the next frame start, since the coder never waits for
+  // FIFO room while it drops.
+  function automatic int quiet_line(int frame);
+    int lines;
+    lines = record(frame, 1);
+    return (lines < record(frame, 14) ? lines : record(frame, 14)) - 1;
+  endfunction
+
+  function automatic longint last_line_start(int frame);
+    return frame_start_cycle[frame] + longint'(mem[record(frame, 2) + 3 * quiet_line(frame)]);
+  endfunction
+
+  function automatic longint last_line_end(int frame);
+    return last_line_start(frame) + longint'(mem[record(frame, 2) + 3 * quiet_line(frame) + 1] / 2);
+  endfunction
+
+  function automatic bit done_reached(int frame);
+    if (frame_result[frame] == RESULT_WHOLE || last_beat_frame > frame)
+      return 1'b1;
+    if (done_expect[frame] == DONE_IF_WHOLE && frame_result[frame] != 0)
+      return 1'b1;
+    return done_link_cut[frame] && frame + 1 < frame_count && frame_start_cycle[frame + 1] != 0;
+  endfunction
+
+  function automatic bit done_pending();
+    return !done_idle && done_frame < frame_count && done_expect[done_frame] != DONE_NO &&
+           frame_start_cycle[done_frame] != 0;
+  endfunction
+
+  // Read STATUS and judge FRAME_DONE as 0 if the read ended before the frame's last line did
+  task automatic quiet_read(int frame, string what);
+    logic [31:0] status;
+    read_reg(REG_STATUS, status);
+    if (done_frame < frame || core_cycle >= last_line_end(frame)) begin
+      progress($sformatf("%s: STATUS %03h read too late to judge FRAME_DONE of frame %0d", what, status, frame));
+    end else begin
+      done_quiet_reads++;
+      if (status[ST_FRAME_DONE])
+        fail($sformatf("%s: STATUS.FRAME_DONE set before the last line of frame %0d ended", what, frame));
+    end
+  endtask
+
+  task automatic done_collect(int frame);
+    logic [31:0] status;
+    bit expected;
+    bit known;
+    int line;
+
+    // Check that nothing is set before the last line
+    line = quiet_line(frame);
+    while (!(sensor_frame == frame && sensor_line >= line) && frame_end_cycle[frame] == 0 && !done_flush)
+      @(posedge axil_clk);
+    if (line > 0 && sensor_frame == frame && sensor_line == line)
+      quiet_read(frame, $sformatf("frame %0d before its last line", frame));
+
+    // Take the event once the frame is past the coder
+    while (!done_reached(frame) && !done_flush)
+      @(posedge axil_clk);
+    if (!done_reached(frame))
+      progress($sformatf("frame %0d: FRAME_DONE judged at the end of the run", frame));
+    read_reg(REG_STATUS, status);
+    expected = done_expect[frame] == DONE_YES || frame_result[frame] == RESULT_WHOLE;
+
+    // An axil reset from the last line on may clear the bit or hide the event
+    known = axil_reset_end_cycle + 16 < last_line_start(frame);
+    done_set_reads++;
+    if (known && status[ST_FRAME_DONE] != expected)
+      fail($sformatf("frame %0d: STATUS.FRAME_DONE %0d at the frame's end, expected %0d",
+                     frame, status[ST_FRAME_DONE], expected));
+    if (known)
+      progress($sformatf("frame %0d: FRAME_DONE %0d at its end, expected %0d", frame, status[ST_FRAME_DONE], expected));
+    else
+      progress($sformatf("frame %0d: FRAME_DONE %0d at its end, either after an axil reset", frame,
+                         status[ST_FRAME_DONE]));
+    if (status[ST_FRAME_DONE]) begin
+      if (mirror_irqen[ST_FRAME_DONE] && irq !== 1'b1)
+        fail($sformatf("frame %0d: irq low with STATUS.FRAME_DONE and IRQEN bit 8 set", frame));
+      write_reg(REG_STATUS, FRAME_DONE_BIT);
+    end
+  endtask
+
+  // Let the tracker take the last events, then check that no further event comes
+  task automatic done_finish();
+    logic [31:0] status;
+    done_flush = 1'b1;
+    expect_within(20000, "FRAME_DONE tracker to take the last frame");
+    wait (done_idle);
+    expect_done();
+    core_wait(1000);
+    read_reg(REG_STATUS, status);
+    if (status[ST_FRAME_DONE])
+      fail("STATUS.FRAME_DONE set after the events of every frame were cleared");
+    progress($sformatf("FRAME_DONE read %0d times before a last line and %0d times at a frame's end",
+                       done_quiet_reads, done_set_reads));
+  endtask
+
   // Stream checker
   function automatic void stream_fail(string message);
     stream_errors++;
@@ -798,6 +928,8 @@
         stream_fail($sformatf("frame %0d: more than %0d words sent after core_rst_n fell", match_frame, CUT_BEATS_MAX));
     end
 
+    if (match_frame > last_beat_frame)
+      last_beat_frame = match_frame;
     expected = mem[record(match_frame, 5) + match_segment * budget + match_word];
     expected_last = match_word == budget - 1;
     if (data !== expected || last !== expected_last)
@@ -926,8 +1058,11 @@
     progress($sformatf("core_rst_n released after %0.2f ns", $realtime - asserted));
   endtask
 
+  // Hold the AXI4-Lite port for the reset and the caller's first access, so that no read of the FRAME_DONE
+  // tracker is cut by the reset. The caller frees the port.
   task automatic axil_reset_pulse(int cycles);
     real asserted;
+    axil_acquire();
     #(random_fraction() * 2.0 * core_period);
     axil_rst_n = 1'b0;
     asserted = $realtime;
@@ -937,6 +1072,7 @@
     hold_reset(asserted, 2, 0, 0, cycles);
     #(random_fraction() * core_period * 0.3);
     axil_rst_n = 1'b1;
+    axil_reset_end_cycle = core_cycle;
     mirror_reset();
     progress($sformatf("axil_rst_n released after %0.2f ns", $realtime - asserted));
   endtask
@@ -1081,6 +1217,7 @@
     program_frame(0);
     play(0, frame_count - 1);
     wait_stream_done(8000);
+    done_finish();
     check_frames(coded_frames());
     if (irq !== 1'b0)
       fail("irq high after the workload");
@@ -1107,7 +1244,8 @@
   task automatic check_reset_values(string what, bit after_clear);
     read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
     read_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, what);
-    read_expect(REG_STATUS, 32'h0, after_clear ? 32'hFFFF_FFFF : 32'hFFFF_F7FF, what);
+    read_expect(REG_STATUS, 32'h0, (after_clear ? 32'hFFFF_FFFF : 32'hFFFF_F7FF) &
+                ~(done_pending() ? FRAME_DONE_BIT : 32'h0), what);
     read_expect(REG_IRQEN, 32'h0, 32'hFFFF_FFFF, what);
     read_expect(REG_WIDTH, 32'd1920, 32'hFFFF_FFFF, what);
     read_expect(REG_HEIGHT, 32'd1080, 32'hFFFF_FFFF, what);
@@ -1381,6 +1519,7 @@
       if (irq !== status[ST_FRAME_SKIPPED])
         fail("irq does not follow STATUS.FRAME_SKIPPED");
     end
+    read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE after skipped frame starts");
     write_reg(REG_STATUS, 32'hFFF);
     read_expect(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after skipped frames");
 
@@ -1398,12 +1537,179 @@
         read_expect(REG_STATE, 32'h1, 32'h1, "STATE.IN_FRAME during a frame");
         write_reg(REG_WIDTH, 32'd1024);
         write_reg(REG_CTRL, 32'h0);
+        mirror[0] = 32'd1024;
+        mirror[SETTINGS - 1] = 32'h0;
       end
     join
     blanking(0, 1'b0);
     wait_stream_done(8000);
+    done_finish();
     read_expect(REG_FRAMES, 32'h1, 32'hFFFF_FFFF, "FRAMES after one frame");
     read_expect(REG_STATE, 32'h0, 32'h1, "STATE.IN_FRAME after a frame");
+    registers_frame_done();
+  endtask
+
+  // Replay a frame of the case after its blanking, starting it at a fixed axil_clk phase
+  task automatic replay_start(int frame);
+    core_wait_until(frame_end_cycle[frame] + longint'(record(frame, 4)));
+    match_frame = frame;
+    match_segment = 0;
+    match_word = 0;
+    frame_result[frame] = 0;
+    axil_point();
+    #(core_period / 4.0);
+    sensor_request = frame;
+  endtask
+
+  task automatic replay_end();
+    wait (sensor_request < 0);
+    wait_stream_done(8000);
+  endtask
+
+  // Write 1 to FRAME_DONE straight at the port, with address and data together
+  task automatic direct_done_clear();
+    s_axil_awaddr = REG_STATUS;
+    s_axil_wdata = FRAME_DONE_BIT;
+    s_axil_wstrb = 4'hF;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    clear_write();
+  endtask
+
+  // FRAME_DONE at irq, W1C, the clear meeting the event, and an axil reset with the bit set
+  task automatic registers_frame_done();
+    logic [31:0] status;
+    int done_latency;
+    int clear_latency;
+    int points;
+    int rise;
+    int write_delay;
+    bit expected_bit;
+    longint rise_cycle;
+
+    // Replay frame 0 with only IRQEN bit 8 set and time the event at irq
+    progress("FRAME_DONE through IRQEN bit 8");
+    timeout_cycles = core_cycle + 30000 + 18 * longint'(record(0, 3) + record(0, 4));
+    write_reg(REG_STATUS, 32'hFFF);
+    enable_irq(FRAME_DONE_BIT);
+    program_frame(0);
+    axil_point();
+    if (irq !== 1'b0)
+      fail("irq high before the frame, with only IRQEN bit 8 set");
+    replay_start(0);
+    irq_watch(4000, 1'b1, done_latency);
+    rise_cycle = core_cycle;
+    if (irq !== 1'b1)
+      fail("FRAME_DONE did not raise irq with IRQEN bit 8 set");
+    else if (rise_cycle < last_line_end(0))
+      fail($sformatf("irq rose for FRAME_DONE at core cycle %0d, before the last line ended at %0d",
+                     rise_cycle, last_line_end(0)));
+    read_expect(REG_STATUS, FRAME_DONE_BIT | 32'(record(0, 8)), 32'hFFF, "STATUS after irq rose for FRAME_DONE");
+    replay_end();
+    progress($sformatf("FRAME_DONE raised irq %0d axil_clk cycles after the frame start", done_latency));
+
+    // Write 0 and then 1 to the bit
+    write_reg(REG_STATUS, 32'hFFF & ~FRAME_DONE_BIT);
+    read_expect(REG_STATUS, FRAME_DONE_BIT, FRAME_DONE_BIT, "FRAME_DONE after a write of 0 to it");
+    if (irq !== 1'b1)
+      fail("irq fell after a write of 0 to STATUS.FRAME_DONE");
+    axil_acquire();
+    axil_point();
+    fork
+      direct_done_clear();
+      irq_watch(40, 1'b0, clear_latency);
+    join
+    axil_busy = 1'b0;
+    if (irq !== 1'b0)
+      fail("W1C of FRAME_DONE did not clear irq");
+    read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE after W1C");
+    progress($sformatf("W1C of FRAME_DONE reached irq after %0d axil_clk cycles", clear_latency));
+
+    // Replay with every enable but bit 8, then enable it with the bit set
+    progress("FRAME_DONE with IRQEN bit 8 clear");
+    enable_irq(32'hFFF & ~FRAME_DONE_BIT & ~32'(record(0, 8)));
+    replay_start(0);
+    irq_watch(done_latency + 40, 1'b1, points);
+    if (irq !== 1'b0)
+      fail("irq rose at FRAME_DONE with IRQEN bit 8 clear");
+    replay_end();
+    read_expect(REG_STATUS, FRAME_DONE_BIT, FRAME_DONE_BIT, "FRAME_DONE with IRQEN bit 8 clear");
+    if (irq !== 1'b0)
+      fail("irq high with STATUS.FRAME_DONE set and IRQEN bit 8 clear");
+    enable_irq(32'hFFF);
+    if (irq !== 1'b1)
+      fail("irq low after IRQEN bit 8 was set with STATUS.FRAME_DONE set");
+
+    // Reset AXI4-Lite alone with the bit set and read STATUS first
+    progress("axil reset with FRAME_DONE set");
+    axil_reset_pulse(AXIL_RESET_CYCLES);
+    @(negedge core_clk);
+    s_axil_araddr = REG_STATUS;
+    s_axil_arvalid = 1'b1;
+    first_read_after_reset(32'h0);
+    axil_busy = 1'b0;
+    if (irq !== 1'b0)
+      fail("irq high after an axil reset with FRAME_DONE set");
+    check_reset_values("after axil reset with FRAME_DONE set", 1'b1);
+    read_expect(REG_FRAMES, 32'h3, 32'hFFFF_FFFF, "FRAMES kept over an axil reset");
+
+    // Reset AXI4-Lite across the event, which is then lost, and ending well before it
+    for (int early = 0; early < 2; early++) begin
+      progress(early ? "axil reset ending before FRAME_DONE" : "axil reset across FRAME_DONE");
+      program_frame(0);
+      replay_start(0);
+      repeat (done_latency - (early ? 16 : 3)) axil_point();
+      axil_reset_pulse(AXIL_RESET_CYCLES);
+      if (!early) begin
+        @(negedge core_clk);
+        s_axil_araddr = REG_STATUS;
+        s_axil_arvalid = 1'b1;
+        first_read_after_reset(32'h0);
+      end
+      axil_busy = 1'b0;
+      replay_end();
+      read_expect(REG_STATUS, early ? FRAME_DONE_BIT : 32'h0, FRAME_DONE_BIT,
+                  early ? "FRAME_DONE after an axil reset that ended before it" :
+                          "FRAME_DONE after an axil reset that spanned it");
+      write_reg(REG_STATUS, 32'hFFF);
+    end
+    read_expect(REG_FRAMES, 32'h5, 32'hFFFF_FFFF, "FRAMES kept over axil resets");
+
+    // Sweep a W1C across the event. The bit must stay set when both meet.
+    progress("FRAME_DONE set wins over clear");
+    enable_irq(FRAME_DONE_BIT);
+    program_frame(0);
+    for (int offset = -2; offset <= 2; offset++) begin
+      write_delay = done_latency - clear_latency + offset;
+      replay_start(0);
+      axil_acquire();
+      fork
+        irq_watch(done_latency + 40, 1'b1, rise);
+        begin
+          repeat (write_delay) axil_point();
+          direct_done_clear();
+        end
+      join
+      axil_busy = 1'b0;
+      replay_end();
+      read_reg(REG_STATUS, status);
+      expected_bit = write_delay + clear_latency <= done_latency;
+      progress($sformatf("clear at %0d cycles from FRAME_DONE: bit %0d, expected %0d, event at irq after %0d cycles",
+                         write_delay + clear_latency - done_latency, status[ST_FRAME_DONE], expected_bit, rise));
+      if (rise != done_latency)
+        fail($sformatf("FRAME_DONE reached irq %0d axil_clk cycles after the frame start, %0d in the first replay",
+                       rise, done_latency));
+      if (status[ST_FRAME_DONE] != expected_bit)
+        fail($sformatf("W1C %0d cycles from FRAME_DONE left it at %0d",
+                       write_delay + clear_latency - done_latency, status[ST_FRAME_DONE]));
+      if (irq !== status[ST_FRAME_DONE])
+        fail("irq does not follow STATUS.FRAME_DONE");
+      if (status[ST_FRAME_DONE])
+        write_reg(REG_STATUS, FRAME_DONE_BIT);
+    end
+    read_expect(REG_FRAMES, 32'd10, 32'hFFFF_FFFF, "FRAMES after the replays");
+    read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE after the replays");
   endtask
 
   // Finish a write whose valid signals are already high
@@ -1438,6 +1744,10 @@
       fail($sformatf("irq fell with STATUS.CLAMPED and IRQEN.CLAMPED set, core_rst_n %0d", core_rst_n));
 
   task automatic test_reset_core();
+    done_expect[1] = DONE_NO;
+    done_expect[4] = DONE_NO;
+    done_expect[5] = DONE_NO;
+    done_expect[6] = DONE_NO;
     start_up();
     enable_irq(IRQ_EVENTS);
     program_frame(0);
@@ -1476,6 +1786,7 @@
         link_wait(300);
         resolve_cut(1, 1'b0, "core reset");
       end
+      read_expect(REG_STATUS, 32'h0, FRAME_DONE_BIT, "FRAME_DONE in the first access after core_rst_n");
     join
     wait_clear_done("after core reset");
     read_expect(REG_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after core reset");
@@ -1543,6 +1854,7 @@
     blanking(6, 1'b1);
     play(7, 7);
     wait_stream_done(8000);
+    done_finish();
     check_frames(1);
     if (received_segments[5] != 1)
       fail($sformatf("frame 5: %0d segments before a reset while the second precinct was scored", received_segments[5]));
@@ -1552,6 +1864,7 @@
   task automatic test_reset_axil();
     logic [31:0] data;
     logic [31:0] frames_before;
+    done_expect[5] = DONE_IF_WHOLE;
     start_up();
     enable_irq(IRQ_EVENTS);
     program_frame(0);
@@ -1570,6 +1883,7 @@
         s_axil_araddr = REG_ID;
         s_axil_arvalid = 1'b1;
         first_read_after_reset(ID_VALUE);
+        axil_busy = 1'b0;
         check_reset_values("after axil reset", 1'b1);
         read_expect(REG_FRAMES, frames_before, 32'hFFFF, "FRAMES kept over an axil reset");
         if (irq !== 1'b0)
@@ -1587,6 +1901,7 @@
         for (int k = 0; k < 3; k++) begin
           core_wait(100 + random_range(0, 600));
           axil_reset_pulse(AXIL_RESET_CYCLES);
+          axil_busy = 1'b0;
           program_frame(4);
           enable_irq(IRQ_EVENTS);
         end
@@ -1604,6 +1919,7 @@
       begin
         #(random_fraction() * 12.0 * core_period);
         axil_reset_pulse(AXIL_RESET_CYCLES);
+        axil_busy = 1'b0;
         program_frame(6);
         enable_irq(IRQ_EVENTS);
       end
@@ -1621,6 +1937,7 @@
     join
     blanking(6, 1'b0);
     wait_stream_done(8000);
+    done_finish();
     check_frames(frame_result[5] == RESULT_WHOLE ? 6 : 5);
   endtask
 
@@ -1661,6 +1978,8 @@
   task automatic test_reset_link();
     real asserted;
     real released;
+    done_link_cut[1] = 1'b1;
+    done_link_cut[3] = 1'b1;
     start_up();
     enable_irq(IRQ_EVENTS);
     program_frame(0);
@@ -1676,10 +1995,15 @@
         set_tready(1'b0);
         wait_waiting_beat(400, "link reset");
         link_reset_pulse(LINK_RESET_CYCLES);
-        link_point();
-        m_axis_tready = 1'b1;
-        resolve_cut(1, 1'b1, "link reset");
-        wait_link_clear("after link reset");
+        fork
+          quiet_read(1, "first access after link_rst_n");
+          begin
+            link_point();
+            m_axis_tready = 1'b1;
+            resolve_cut(1, 1'b1, "link reset");
+            wait_link_clear("after link reset");
+          end
+        join
       end
     join
     blanking(1, 1'b1);
@@ -1726,6 +2050,7 @@
     blanking(5, 1'b1);
     play(6, 6);
     wait_stream_done(8000);
+    done_finish();
     check_frames(6);
   endtask
 
@@ -1823,6 +2148,7 @@
   // Assert all resets together and release each after its own minimum, with an access in its first cycle
   task automatic all_resets(int skipped);
     real asserted;
+    axil_acquire();
     #(random_fraction() * core_period);
     core_rst_n = 1'b0;
     axil_rst_n = 1'b0;
@@ -1845,12 +2171,14 @@
         hold_reset(asserted, 2, 0, 0, AXIL_RESET_CYCLES);
         #(random_fraction() * core_period * 0.3);
         axil_rst_n = 1'b1;
+        axil_reset_end_cycle = core_cycle;
         mirror_reset();
         progress("axil_rst_n released");
         @(negedge core_clk);
         s_axil_araddr = REG_ID;
         s_axil_arvalid = 1'b1;
         first_read_after_reset(ID_VALUE);
+        axil_busy = 1'b0;
         check_reset_values("after all resets", 1'b1);
       end
       begin
@@ -1866,6 +2194,8 @@
   endtask
 
   task automatic test_reset_all();
+    done_expect[1] = DONE_NO;
+    done_expect[4] = DONE_NO;
     start_up();
     enable_irq(IRQ_EVENTS);
     program_frame(0);
@@ -1910,6 +2240,7 @@
     enable_irq(IRQ_EVENTS);
     play(6, 6);
     wait_stream_done(8000);
+    done_finish();
     check_frames(1);
   endtask
 
@@ -1918,6 +2249,10 @@
     real first_beat;
     real offset;
     bit core_side;
+    for (int frame = 1; frame < frame_count - 1; frame++) begin
+      done_expect[frame] = frame % 2 ? DONE_NO : DONE_YES;
+      done_link_cut[frame] = frame % 2 == 0;
+    end
     start_up();
     enable_irq(IRQ_EVENTS);
     program_frame(0);
@@ -1952,6 +2287,7 @@
     end
     play(frame_count - 1, frame_count - 1);
     wait_stream_done(8000);
+    done_finish();
   endtask
 
   // Random tready, then an overrun and long stalls
@@ -1995,6 +2331,7 @@
     join
     blanking(2, 1'b0);
     wait_stream_done(12000);
+    done_finish();
     segments = received_segments[1];
     progress($sformatf("overrun frame kept %0d of %0d segments", segments, record(1, 6)));
     if (frame_result[1] != RESULT_ENDED || segments < 1 || segments >= record(1, 6))
@@ -2005,6 +2342,7 @@
   // Line and frame lengths, filler, skipped frames
   task automatic test_frame_size();
     logic [31:0] state;
+    logic [31:0] status;
     start_up();
     enable_irq(IRQ_EVENTS);
     program_frame(0);
@@ -2022,9 +2360,14 @@
         wait_stream(3, 2, 10, 40000, "filler");
         set_tready(1'b0);
         core_wait(4000);
+        read_reg(REG_STATUS, status);
         read_reg(REG_STATE, state);
         if (!state[STATE_FILLER])
           fail($sformatf("STATE %0h: FILLER not set while filler is owed", state));
+        if (done_frame != 3)
+          fail($sformatf("FRAME_DONE tracker at frame %0d, not 3, while the short frame's filler is owed", done_frame));
+        else if (state[STATE_FILLER] && status[ST_FRAME_DONE])
+          fail("STATUS.FRAME_DONE set while filler precincts of the short frame were owed");
         set_tready(1'b1);
       end
     join
@@ -2048,10 +2391,18 @@
     read_reg(REG_STATE, state);
     if (state[STATE_FILLER])
       fail($sformatf("STATE %0h: FILLER still set after the precinct before the filler was dropped", state));
+
+    // Check that the frame is done while its stream still waits
+    read_reg(REG_STATUS, status);
+    if (done_frame != 8)
+      fail($sformatf("FRAME_DONE tracker at frame %0d, not 8, after the overrun in the short frame", done_frame));
+    else if (!state[STATE_FILLER] && !(status[ST_FRAME_DONE] && status[ST_OVERRUN]))
+      fail($sformatf("STATUS %03h with no filler owed after the overrun, expected FRAME_DONE and OVERRUN", status));
     set_tready(1'b1);
     blanking(8, 1'b1);
     play(9, 9);
     wait_stream_done(12000);
+    done_finish();
     progress($sformatf("short frame with an overrun kept %0d of %0d segments", received_segments[8], record(8, 6)));
     if (frame_result[8] != RESULT_ENDED || received_segments[8] != 1)
       fail($sformatf("short frame with an overrun: result %0d with %0d segments, expected precinct 0 alone",
@@ -2066,6 +2417,7 @@
     program_frame(0);
     play(0, frame_count - 1);
     wait_stream_done(8000);
+    done_finish();
     check_frames(coded_frames());
   endtask
 
@@ -2077,6 +2429,7 @@
     random_tready(90);
     play(0, frame_count - 1);
     wait_stream_done(8000);
+    done_finish();
     check_frames(coded_frames());
   endtask
 
@@ -2088,6 +2441,7 @@
     random_tready(97);
     play(0, frame_count - 1);
     wait_stream_done(8000);
+    done_finish();
     check_frames(coded_frames());
   endtask
 
@@ -2095,6 +2449,18 @@
   bit test_started = 1'b0;
   bit test_finished = 1'b0;
 
+  // Take the FRAME_DONE event of each frame in order
+  initial begin : done_server
+    wait (test_started);
+    for (int frame = 0; frame < frame_count; frame++) begin
+      done_frame = frame;
+      if (done_expect[frame] != DONE_NO)
+        done_collect(frame);
+    end
+    done_frame = frame_count;
+    done_idle = 1'b1;
+  end
+
   initial begin
     wait (test_started);
     if (!(test_name inside {"workload", "registers", "reset_core", "reset_axil", "reset_link", "reset_all", "reset_sweep", "backpressure", "frame_size", "budget", "borders", "fifo_drift"})) begin
@@ -2222,6 +2588,8 @@
       frame_result[frame] = 0;
       frame_start_cycle[frame] = 0;
       frame_end_cycle[frame] = 0;
+      done_expect[frame] = DONE_NO;
+      done_link_cut[frame] = 1'b0;
       for (int segment = 0; segment < MAX_SEGMENTS; segment++)
         segment_time[frame][segment] = 0.0;
     end
@@ -2247,6 +2615,8 @@
     for (int frame = 0; frame < frame_count; frame++)
       timeout_cycles += 2 * longint'(record(frame, 3) + record(frame, 4));
     match_frame = next_coded(-1);
+    for (int frame = 0; frame < frame_count; frame++)
+      done_expect[frame] = frame_coded(frame) ? DONE_YES : DONE_NO;
     progress($sformatf("%0d frames from %s, core %0.4f ns, link %0.4f ns, axil_clk %0.1f ns late",
                        frame_count, path, core_period, link_period, axil_skew));
 
--- a/model/xsenc_model.py
+++ b/model/xsenc_model.py
@@ -30,6 +30,7 @@
     'SHORT_FRAME': 5,
     'FRAME_SKIPPED': 6,
     'NO_FIT': 7,
+    'FRAME_DONE': 8,
     'CLAMPED': 9,
     'BUDGET_RAISED': 10,
     'CLEAR_DONE': 11,
@@ -526,6 +527,9 @@
         assert len(segment) == 4 * budget
         segments.append(bytes_to_words(segment))
         records.append((q, r, flags))
+
+    # Every frame reaches its last precinct, coded, dropped or filler
+    events.add('FRAME_DONE')
     return segments, records, events
 
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -8,7 +8,8 @@
 # with CTRL.ENABLE at 0, 4 skipped), the sensor line count, the line table
 # offset, the pix_fval high and low cycles, the expected stream offset, the
 # segment count, the segment length in words and the expected STATUS events
-# (CLAMPED is left to the testbench, which knows its own writes). Words 9 to
+# (CLAMPED and FRAME_DONE are left to the testbench, which knows its own
+# writes and where each frame ends). Words 9 to
 # 15 are the written WIDTH, HEIGHT, FORMAT and BUDGET and the stored WIDTH,
 # HEIGHT and BUDGET, words 16 to 39 the written BAND registers and words 40
 # to 63 the stored ones. The line table has three words per sensor line: the
@@ -146,7 +147,7 @@
     if not frame.skipped:
         rows, filler_from, enforce_events = model.enforce_frame(kept, settings)
         segments, records, code_events = model.encode_frame_info(rows, settings, filler_from)
-        events |= enforce_events | code_events
+        events |= enforce_events | (code_events - {'FRAME_DONE'})
         check_decoder(segments, settings, rows, records, filler_from)
 
         # Check that an overrun keeps whole leading segments
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -587,6 +587,32 @@
     check('a filler precinct cannot be dropped', rejected)
 
 
+def test_frame_done(rng):
+    check('FRAME_DONE is STATUS bit 8', model.STATUS_BITS.get('FRAME_DONE') == 8)
+    check('STATUS bits are distinct', len(set(model.STATUS_BITS.values())) == len(model.STATUS_BITS))
+    settings = model.FrameSettings(width=64, height=8, budget=60)
+
+    # Normal, long, short and dropped frames each end with one event
+    rows = random_rows(rng, 64, 8)
+    events = model.encode_frame_info(rows, settings)[2]
+    check('a whole frame sets FRAME_DONE', 'FRAME_DONE' in events, events)
+    rows, filler_from, enforce_events = model.enforce_frame(random_rows(rng, 64, 11), settings)
+    events = model.encode_frame_info(rows, settings, filler_from)[2]
+    check('a long frame sets FRAME_DONE', 'LONG_FRAME' in enforce_events and 'FRAME_DONE' in events, events)
+    rows, filler_from, enforce_events = model.enforce_frame(random_rows(rng, 64, 3), settings)
+    segments, records, events = model.encode_frame_info(rows, settings, filler_from)
+    check('a short frame sets FRAME_DONE after its fillers',
+          'SHORT_FRAME' in enforce_events and 'FRAME_DONE' in events and records[-1][2] & model.FLAG_FILLER,
+          (events, records[-1]))
+    segments, records, events = model.encode_frame_info(rows, settings, filler_from, drop_from=1)
+    check('a short frame dropped before its fillers sets FRAME_DONE and OVERRUN',
+          len(segments) == 1 and {'OVERRUN', 'FRAME_DONE'} <= events, events)
+    rows = random_rows(rng, 64, 8)
+    segments, records, events = model.encode_frame_info(rows, settings, drop_from=0)
+    check('a frame dropped from precinct 0 sets FRAME_DONE and OVERRUN',
+          not segments and {'OVERRUN', 'FRAME_DONE'} <= events, events)
+
+
 def decode_outcome(stream):
     try:
         frames = model.decode_stream(stream)
@@ -688,7 +714,7 @@
 
 TESTS = [test_budget, test_geometry, test_truncation, test_wavelet, test_star_tetrix, test_impulse, test_round_trip,
          test_headers, test_segments, test_fallback, test_filler, test_magnitude_range, test_cost, test_overrun,
-         test_decoder_rejects, test_crafted_streams, test_speed]
+         test_frame_done, test_decoder_rejects, test_crafted_streams, test_speed]
 
 
 def main():
