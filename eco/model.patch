--- a/tb/xtc_model_pkg.sv
+++ b/tb/xtc_model_pkg.sv
@@ -451,6 +451,22 @@
       return "";
     endfunction
 
+    // Pixels of the live groups for the given sets, with no effect on the state
+    function void predict(int x[GROUPS][BEAMS], bit [3:0] live, int zone,
+                          output int pixels[GROUPS][BEAMS]);
+      pixels = '{default: '{default: 0}};
+      for (int g = 0; g < GROUPS; g++) begin
+        if (!live[g]) continue;
+        for (int b = 0; b < BEAMS; b++) begin
+          longint sum = 0;
+          for (int tap = 0; tap < TAPS; tap++)
+            sum += longint'(coef(g, active, zone * BEAMS + b, tap)) *
+                   longint'(pixel_at(x, g * BEAMS + b + tap - HALF));
+          pixels[g][b] = round_output(sum);
+        end
+      end
+    endfunction
+
     // LMS ENGINE
     function string apply_offer(offer o);
       int row = o.zone * BEAMS + o.beam;
@@ -520,6 +536,16 @@
     int         passes;
     int         pixels_checked;
 
+    // Completion times of the sets of one frame
+    int         trace_frame;
+    realtime    trace_done[GROUPS][int];
+
+    // The pass as it would be with the next set of one group
+    int         shift_group;
+    bit         shift_ready;
+    int         shift_index;
+    int         shift_predicted[GROUPS][BEAMS];
+
     function new(real period_ns);
       xtc_state first = new();
       core_period = period_ns;
@@ -535,6 +561,9 @@
       write_pending = 0;
       passes = 0;
       pixels_checked = 0;
+      trace_frame = -1;
+      shift_group = -1;
+      shift_ready = 0;
       for (int g = 0; g < GROUPS; g++) begin
         integ[g] = new();
         member[g] = MEMBER_OUT;
@@ -572,6 +601,7 @@
                              g * BEAMS + i));
       s = integ[g].sample(valid, sof, data, dark_used, frame_id, set_index, t);
       if (s == null) return;
+      if (s.frame == trace_frame) trace_done[g][s.index] = s.done;
       fifo[g].push_back(s);
       if (s.sof && start_waiting[g] && s.frame == start_frame) late_start_check(g, s);
     endfunction
@@ -647,6 +677,7 @@
       bit any_in = 0;
       pass_live = live;
       passes++;
+      shift_ready = 0;
       for (int g = 0; g < GROUPS; g++) if (member[g] == MEMBER_IN) any_in = 1;
 
       // A pix reset empties the group's FIFO. A pass that started a few cycles into the reset
@@ -806,6 +837,15 @@
         if (note != "") fail(note);
         cand[c].failed = 0;
       end
+
+      // A FIFO that drops a set and goes on pairs the group's next set with the others' sets.
+      if (shift_group >= 0 && live[shift_group] && fifo[shift_group].size() > 0 &&
+          fifo[shift_group][0].frame == pass_frame) begin
+        x[shift_group] = fifo[shift_group][0].pixel;
+        shift_index = fifo[shift_group][0].index;
+        cand[0].predict(x, live, info.zone, shift_predicted);
+        shift_ready = 1;
+      end
     endfunction
 
     // Frame-start wait
