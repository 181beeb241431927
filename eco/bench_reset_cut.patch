Release 1.4 bench: the reset-cut test (+test=reset_cut) of the specification, section 3.3.
Applied with patch -p1 to a copy of tb/ and design.json by eco/source.py.

diff --git a/design.json b/design.json
index 4826e17..5ba9909 100644
--- a/design.json
+++ b/design.json
@@ -53,7 +53,8 @@
       "+test=config",
       "+test=malformed",
       "+test=resets",
-      "+test=reset_phase"
+      "+test=reset_phase",
+      "+test=reset_cut"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/rocroi_ffd_tb.sv b/tb/rocroi_ffd_tb.sv
index cff5fec..c388eb4 100644
--- a/tb/rocroi_ffd_tb.sv
+++ b/tb/rocroi_ffd_tb.sv
@@ -195,6 +195,7 @@ module rocroi_ffd_tb;
     realtime t_end;
     bit      stuck_seen;
     bit      class_seen;
+    int      class_check;   // 0 none arrived, 1 as expected, 2 different
     int      class_code;
   } outcome_t;
 
@@ -710,6 +711,7 @@ module rocroi_ffd_tb;
         outcomes[s][found].class_code = code;
         check(int'(d[55:54]) == code,
               $sformatf("stream %0d frame %0d: class %0d, expected %0d (%s)", s, number, d[55:54], code, event_text(d)));
+        outcomes[s][found].class_check = (int'(d[55:54]) == code && d[11] == o.xv && x == o.x && d[5] == o.yv && y == o.y) ? 1 : 2;
         check(d[11] == o.xv && x == o.x && d[5] == o.yv && y == o.y,
               $sformatf("stream %0d frame %0d: shift xv %0d x %0d yv %0d y %0d, expected xv %0d x %0d yv %0d y %0d",
                         s, number, d[11], x, d[5], y, o.xv, o.x, o.yv, o.y));
@@ -2278,6 +2280,177 @@ module rocroi_ffd_tb;
     ready_percent = 100;
   endtask
 
+  // ================================================================ reset at a frame's end
+  // An rx reset just after the last word of a decided stuck frame lets its
+  // tile records through and discards its last column line (CUT_LINE), or
+  // also discards its last tile record when it comes sooner (CUT_RECORD).
+  // CUT_CORE is a core reset at the CUT_LINE point. The first frame after the
+  // reset is shifted by two bins and the second repeats it, so a frame that
+  // takes the cut frame's history or projections, or lends it a shift, shows
+  // in rep, class or x.
+  localparam int CUT_LINE   = 0;
+  localparam int CUT_RECORD = 1;
+  localparam int CUT_CORE   = 2;
+  localparam int CUT_STREAM = 0;
+
+  bit          cut_lead_ready;
+  int          cut_seed;
+
+  // Ends at word 1 of line 0, so it only steps the stream's frame tag.
+  function automatic frame_t short_frame(int pattern);
+    frame_t f;
+    f            = texture(pattern);
+    f.fault      = FAULT_SHORT;
+    f.fault_line = 0;
+    f.fault_word = 1;
+    return f;
+  endfunction
+
+  task automatic send_frames(int s, frame_t f, int count, int shorts = 0);
+    int done;
+    done = g_frames_done[s];
+    for (int i = 0; i < shorts; i++) begin
+      push(s, short_frame(f.seed));
+    end
+    for (int i = 0; i < count; i++) begin
+      push(s, f);
+    end
+    wait_frames(s, done + shorts + count);
+  endtask
+
+  task automatic reset_cut_case(int kind, int tag, real delay, inout frame_t last);
+    int     s;
+    int     errors_before;
+    int     shorts;
+    int     done;
+    int     k;
+    int     number;
+    int     stuck_before;
+    int     saved_stuck;
+    int     saved_rep;
+    int     saved_mov;
+    bit     sent;
+    bit     rx;
+    int     class_check;
+    string  name;
+    string  reset_name;
+    string  class_text;
+    frame_t shifted;
+
+    s             = CUT_STREAM;
+    rx            = (kind != CUT_CORE);
+    errors_before = errors;
+    reset_name    = rx ? "rx_rst_n" : "core_rst_n";
+    name          = $sformatf("%s, %s, tag %0d", reset_name,
+                              (kind == CUT_RECORD) ? string'("last tile record") : string'("last column line"), tag);
+
+    // Lead frame of tag - 1, which only has to write history, after short
+    // frames that step the tag.
+    if (!cut_lead_ready || c_started[s] % 4 != (tag + 3) % 4) begin
+      shorts = (tag + 6 - c_started[s] % 4) % 4;
+      cut_seed++;
+      last = texture(cut_seed);
+      send_frames(s, last, 1, shorts);
+    end
+
+    // cut frame, a repeat of the lead
+    saved_stuck  = st_stuck[s];
+    saved_rep    = st_rep[s];
+    saved_mov    = st_mov[s];
+    stuck_before = seen_stuck[s];
+    done         = g_frames_done[s];
+    push(s, last);
+    while (g_frames_done[s] <= done) @(frame_event);
+    // The last word is driven now and taken half an rx period later. The
+    // model takes it one period later, so the reset must come after that.
+    check(delay > rx_period / 2.0, $sformatf("reset %0.3f ns after the last word comes before the model takes it", delay));
+    #(rx_period / 2.0 + delay);
+    k      = outcomes[s].size() - 1;
+    number = c_complete[s];
+    check(k >= 0 && outcomes[s][k].number == number && outcomes[s][k].decided && outcomes[s][k].stuck,
+          $sformatf("model: cut frame %0d of stream %0d is not a decided stuck frame", number, s));
+    check(c_started[s] % 4 == tag, $sformatf("model: cut frame has tag %0d, expected %0d", c_started[s] % 4, tag));
+    $display("CHECK reset_cut case %s: %s %0.3f ns after the rx edge that takes the last word of stream %0d frame %0d",
+             name, reset_name, delay, s, number);
+
+    // A reset of either domain discards the cut frame's last line, so its
+    // class event may be lost, while a class event that arrives must still
+    // carry the frame's own correlation. A core reset also clears the event
+    // queue, so the model then takes the stuck event as optional too.
+    outcomes[s][k].droppable = 1'b1;
+    err_mask[8 + s]          = 1'b1;
+    assert_resets(rx, !rx, 1'b0);
+    #100;
+    release_resets(rx, !rx, 1'b0);
+    #500;
+
+    // A decided frame sends its stuck event before the reset discards
+    // anything after it, so none arriving means that the frame was not
+    // decided and is not counted.
+    sent = seen_stuck[s] > stuck_before;
+    if (rx && !sent) begin
+      c_complete[s]--;
+      c_decided[s]--;
+      st_stuck[s] = saved_stuck;
+      st_rep[s]   = saved_rep;
+      st_mov[s]   = saved_mov;
+      outcomes[s].delete(k);
+    end
+    if (kind == CUT_LINE) begin
+      check(sent, $sformatf("reset_cut case %s: no stuck event, so the reset came before the last tile record", name));
+    end
+    if (kind == CUT_RECORD) begin
+      check(!sent, $sformatf("reset_cut case %s: stuck event sent, so the last tile record got through before the reset", name));
+    end
+
+    // first frame after the reset, shifted by two bins, then its repeat
+    shifted    = last;
+    shifted.dx = last.dx + 32;
+    send_frames(s, shifted, 2);
+    last           = shifted;
+    cut_lead_ready = 1'b1;
+    drain(100000.0);
+
+    class_check = 0;
+    if (rx && sent) begin
+      class_check = outcomes[s][k].class_check;
+    end
+    if (kind == CUT_LINE) begin
+      check(class_check != 1, $sformatf("reset_cut case %s: class event with the full frame's shift, so the reset came after the last column line", name));
+    end
+    check_registers();
+    clear_errors();
+    class_text = (class_check == 0) ? "lost" : (class_check == 1) ? "as expected" : "different from the model";
+    $display("CHECK reset_cut case %s: stuck event %s, class event %s, %0d errors",
+             name, sent ? string'("sent") : string'("not sent"), class_text, errors - errors_before);
+  endtask
+
+  // Tags restart at each rx reset, so the first frame after one carries
+  // tag 1. The tag 1 case with rx_rst_n comes last, as it meets that frame.
+  // The delays were found by simulation. From 1.0 to 4.5 ns after the edge
+  // the last tile record is lost, from 5 to about 26 ns the last column line
+  // alone, and later the frame is correlated in full. Each case checks that
+  // its reset landed where it was meant to.
+  task automatic test_reset_cut();
+    frame_t last;
+    real    line_delay;
+    real    record_delay;
+
+    line_delay     = 0.001 * plusarg_int("line_cut_ps", 11500);
+    record_delay   = 0.001 * plusarg_int("record_cut_ps", 1000);
+    cut_lead_ready = 1'b0;
+    cut_seed       = 150;
+    bring_up();
+    reg_write(REG_GRID, 32'h0000_0208);
+    #1000;
+    reset_cut_case(CUT_LINE,   2, line_delay,   last);
+    reset_cut_case(CUT_LINE,   3, line_delay,   last);
+    reset_cut_case(CUT_LINE,   0, line_delay,   last);
+    reset_cut_case(CUT_RECORD, 1, record_delay, last);
+    reset_cut_case(CUT_CORE,   1, line_delay,   last);
+    reset_cut_case(CUT_LINE,   1, line_delay,   last);
+  endtask
+
   // ================================================================ main
   initial begin
     realtime timeout;
@@ -2322,6 +2495,7 @@ module rocroi_ffd_tb;
       "malformed":   test_malformed();
       "resets":      test_resets();
       "reset_phase": test_reset_phase();
+      "reset_cut":   test_reset_cut();
       "reset_sweep": wait (sweep_done);
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
