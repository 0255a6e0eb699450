--- a/tb/placitas_xtc_tb.sv
+++ b/tb/placitas_xtc_tb.sv
@@ -160,17 +160,22 @@
     forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
   end
 
-  // A group's period may change between lines, within the tolerance between groups.
+  // A group's period may change between lines, within the tolerance between groups. Each edge is
+  // rounded to the time precision on its own, so that a period finer than the precision (1.9982 ns)
+  // holds on average.
   for (genvar g = 0; g < GROUPS; g++) begin : pix_clocks
     initial begin
       real high;
+      realtime fall;
       pix_clk[g] = 0;
       wait (clocks_go);
       #(pix_phase[g]);
+      fall = $realtime;
       forever begin
         high = $floor(pix_period[g] * 500.0 + 0.5) / 1000.0;
-        #(pix_period[g] - high) pix_clk[g] = 1;
-        #(high) pix_clk[g] = 0;
+        fall += pix_period[g];
+        #(fall - high - $realtime) pix_clk[g] = 1;
+        #(fall - $realtime) pix_clk[g] = 0;
       end
     end
   end
@@ -447,6 +452,11 @@
   int        pass_beam = 0;
   bit [3:0]  pass_live = 0;
   realtime   pass_seen = 0;
+  int        pass_misses = 0;
+  int        shift_misses = 0;
+  int        quiet_frame = -1;          // pixel misses of this frame are recorded, not failed
+  string     quiet_first = "";
+  int        record_from = -1;          // passes of frames from this one on are recorded
 
   always @(negedge core_clk) begin
     if (checking) check_outputs();
@@ -471,6 +481,8 @@
       model.pass_begin(valid, $realtime);
       pass_live = model.pass_live;
       pass_seen = $realtime;
+      pass_misses = 0;
+      shift_misses = 0;
       in_pass = 1;
       pass_beam = 0;
       place_window();
@@ -501,18 +513,59 @@
       begin
         int seen = int'($signed(pixel_data[g]));
         int predicted;
-        if (!model.pass_pixel(g, pass_beam, seen, predicted))
-          fail($sformatf("group %0d beam %0d of set %0d.%0d: expected %0d, seen %0d", g,
-                         pass_beam, model.pass_frame, model.pass_index, predicted, seen));
+        if (!model.pass_pixel(g, pass_beam, seen, predicted)) begin
+          string text = $sformatf("group %0d beam %0d of set %0d.%0d: expected %0d, seen %0d", g,
+                                  pass_beam, model.pass_frame, model.pass_index, predicted, seen);
+          pass_misses++;
+          if (model.pass_frame != quiet_frame) fail(text);
+          else if (quiet_first == "") quiet_first = $sformatf("at %0.3f ns, %s", $realtime, text);
+        end
+        if (model.shift_ready && seen != model.shift_predicted[g][pass_beam]) shift_misses++;
       end
     end
     pass_beam++;
     if (pass_beam == BEAMS) begin
+      if (record_from >= 0 && model.pass_frame >= record_from) record_pass();
       model.pass_end();
       in_pass = 0;
     end
   endfunction
 
+  // PASS RECORDS
+  // The passes of chosen frames are kept for the overflow checks. A pass shows which set of the
+  // model's shift group it took: the set that the model pairs, or the next one in that group's FIFO.
+  typedef struct {
+    realtime  start;
+    int       frame;
+    int       index;
+    bit [3:0] live;
+    int       misses;
+    int       taken;                    // set of the shift group, -1 when neither fits
+  } pass_record_t;
+
+  pass_record_t records[$];
+
+  function automatic void record_pass();
+    pass_record_t record;
+    int g = model.shift_group;
+    record.start = pass_seen - 7.0 * core_period;
+    record.frame = model.pass_frame;
+    record.index = model.pass_index;
+    record.live = pass_live;
+    record.misses = pass_misses;
+    record.taken = -1;
+    if (g >= 0 && pass_live[g]) begin
+      if (pass_misses == 0) record.taken = model.pass_index;
+      else if (model.shift_ready && shift_misses == 0) record.taken = model.shift_index;
+    end
+    records.push_back(record);
+  endfunction
+
+  function automatic void bench_fail(string check, string text);
+    errors++;
+    $display("BENCH FAIL %s: %s", check, text);
+  endfunction
+
   // THROUGHPUT
   // Valid pixels are counted at the pins in every core_clk cycle, over the streaming part of a run
   // and over a window of whole set periods. The window opens in the middle of the gap before a
@@ -1775,8 +1828,163 @@
     reg_check(ADDR_STATUS);
     run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
     check_counters();
+
+    overflow_line(zone);
+  endtask
+
+  // A line past the longest
+  // One pix_clk runs 0.1% fast, so that its group's FIFO overflows near set 3,450, well before the
+  // line ends. A second runs 0.09% fast and fills its FIFO in the stall that follows. The first drop
+  // must lose the frame once and at once, every pass before it must be paired, and the next line
+  // must be whole.
+  localparam int  OVERFLOW_SETS = 4000;
+  localparam int  LOSS_SET      = 3800;   // FRAMES_LOST is read here, before the line ends
+  localparam int  WHOLE_SETS    = 16;
+  localparam real LATE_SETS     = 6.0;    // set periods from the drop to the line's last pass
+  localparam real LEAD_LOW      = 48.0;   // ns, the lead at the end of the longest line
+  localparam real LEAD_HIGH     = 64.0;   // ns, four set periods
+
+  task automatic overflow_line(int zone);
+    int        fast = rnd_range(0, GROUPS - 1);
+    int        second = (fast + rnd_range(1, GROUPS - 1)) % GROUPS;
+    int        id = frame_count;
+    bit [31:0] early;
+    bit [31:0] lost;
+    reg_write(ADDR_FRAMES_LOST, 0);
+    pix_period[fast] = 1.998;
+    pix_period[second] = 1.9982;
+    records.delete();
+    record_from = id;
+    quiet_frame = id;
+    quiet_first = "";
+    model.trace_frame = id;
+    model.shift_group = fast;
+    $display("line %0d of %0d sets, pix_clk%0d at %0.4f ns, pix_clk%0d at %0.4f ns", id, OVERFLOW_SETS,
+             fast, pix_period[fast], second, pix_period[second]);
+    fork
+      run_frame(0, zone, 0, OVERFLOW_SETS, MODE_RANDOM, 60);
+      begin
+        wait_scheduled(id);
+        wait_pix(fast, frame_start_cycle + 3 + LOSS_SET * SET_SAMPLES);
+        reg_raw(0, ADDR_FRAMES_LOST, 0, early);
+      end
+    join
+    pix_period[fast] = PIX_PERIOD;
+    pix_period[second] = PIX_PERIOD;
+    model.shift_group = -1;
+    quiet_frame = -1;
+    reg_raw(0, ADDR_FRAMES_LOST, 0, lost);
+    overflow_checks(id, fast, early, lost);
+
+    // The fast group had no head when the frame was lost, so it waits for the next frame start.
+    model.expect_frame_loss();
+    model.member[fast] = MEMBER_WAIT;
+    reg_write(ADDR_FRAMES_LOST, 0);
+    reg_check(ADDR_STATUS);
+
+    run_frame(0, zone, 0, WHOLE_SETS, MODE_RANDOM, 60);
+    whole_check(id + 1);
+    record_from = -1;
+    model.trace_frame = -1;
+    reg_check(ADDR_STATUS);
+    check_counters();
   endtask
 
+  // The first set of the fast group that no pass took is the drop.
+  function automatic void overflow_checks(int id, int fast, int early, int lost);
+    bit      taken[int];
+    int      misses = 0;
+    int      missed_passes = 0;
+    int      shifted = 0;
+    int      first_shifted = -1;
+    int      late = 0;
+    int      first_late = -1;
+    int      last = -1;
+    int      drop = -1;
+    realtime drop_at;
+    real     lead = 0.0;
+    foreach (records[i]) begin
+      if (records[i].frame != id) continue;
+      last = i;
+      if (records[i].misses > 0) begin
+        misses += records[i].misses;
+        missed_passes++;
+      end
+      if (records[i].taken >= 0) taken[records[i].taken] = 1;
+      if (records[i].misses > 0 && records[i].taken == records[i].index + 1) begin
+        shifted++;
+        if (first_shifted < 0) first_shifted = i;
+      end
+    end
+
+    if (misses > 0)
+      bench_fail("overflow pixels", $sformatf("%0d pixels of line %0d differ from the model, in %0d passes; the first %s",
+                                              misses, id, missed_passes, quiet_first));
+    if (shifted > 0)
+      bench_fail("overflow pairing", $sformatf("%0d passes pair set n+1 of group %0d with set n of the others; the first starts at %0.3f ns with set %0d.%0d against %0d.%0d",
+                                               shifted, fast, records[first_shifted].start, id,
+                                               records[first_shifted].index + 1, id,
+                                               records[first_shifted].index));
+
+    for (int n = 0; n < OVERFLOW_SETS; n++)
+      if (!taken.exists(n)) begin
+        drop = n;
+        break;
+      end
+    if (lost != 1)
+      bench_fail("overflow frames lost", $sformatf("FRAMES_LOST reads %0d after line %0d, expected 1",
+                                                   lost, id));
+    else if (drop >= 0 && drop + 8 < LOSS_SET && early != 1)
+      bench_fail("overflow frames lost", $sformatf("FRAMES_LOST reads %0d at set %0d.%0d, %0d sets after the drop, and 1 only after the line",
+                                                   early, id, LOSS_SET, LOSS_SET - drop));
+    if (drop < 0 || !model.trace_done[fast].exists(drop)) begin
+      bench_fail("overflow drop", $sformatf("every set of group %0d in line %0d passed, so its FIFO never overflowed",
+                                            fast, id));
+      return;
+    end
+    drop_at = model.trace_done[fast][drop];
+    for (int g = 0; g < GROUPS; g++)
+      if (g != fast && model.trace_done[g].exists(drop) && model.trace_done[g][drop] - drop_at > lead)
+        lead = model.trace_done[g][drop] - drop_at;
+    if (lead <= LEAD_LOW || lead >= LEAD_HIGH)
+      bench_fail("overflow drop", $sformatf("set %0d.%0d of group %0d was dropped at a lead of %0.2f ns, outside %0.0f to %0.0f ns",
+                                            id, drop, fast, lead, LEAD_LOW, LEAD_HIGH));
+
+    foreach (records[i]) begin
+      if (records[i].frame != id || records[i].start <= drop_at + LATE_SETS * SET_PERIOD) continue;
+      late++;
+      if (first_late < 0) first_late = i;
+    end
+    if (late > 0)
+      bench_fail("overflow late pass", $sformatf("%0d passes of line %0d start more than %0.0f set periods after set %0d.%0d of group %0d was dropped at %0.3f ns; the first at %0.3f ns, set %0d.%0d",
+                                                 late, id, LATE_SETS, id, drop, fast, drop_at,
+                                                 records[first_late].start, id, records[first_late].index));
+    $display("line %0d: set %0d.%0d of group %0d dropped at %0.3f ns with a lead of %0.2f ns; the last pass, of set %0d.%0d, starts %0.2f set periods later; FRAMES_LOST %0d at set %0d.%0d, %0d after the line",
+             id, id, drop, fast, drop_at, lead, id, (last < 0) ? -1 : records[last].index,
+             (last < 0) ? 0.0 : (records[last].start - drop_at) / SET_PERIOD, early, id, LOSS_SET, lost);
+  endfunction
+
+  function automatic void whole_check(int id);
+    bit seen[int];
+    int passed = 0;
+    int partial = 0;
+    int misses = 0;
+    foreach (records[i]) begin
+      if (records[i].frame != id) continue;
+      misses += records[i].misses;
+      if (records[i].live != 4'hF) partial++;
+      else if (!seen.exists(records[i].index)) begin
+        seen[records[i].index] = 1;
+        passed++;
+      end
+    end
+    if (passed != WHOLE_SETS || partial > 0 || misses > 0)
+      bench_fail("overflow next line", $sformatf("%0d of the %0d sets of line %0d passed in all four groups, %0d passes left a group out, %0d pixels differ from the model",
+                                                 passed, WHOLE_SETS, id, partial, misses));
+    else
+      $display("line %0d: all %0d sets passed in all four groups", id, WHOLE_SETS);
+  endfunction
+
   task automatic test_joins();
     int zone = rnd_range(0, 15);
     int stalled = rnd_range(0, GROUPS - 1);
