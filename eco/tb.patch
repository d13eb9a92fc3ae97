--- a/tb/anafi_xfb_ref_model.sv
+++ b/tb/anafi_xfb_ref_model.sv
@@ -127,12 +127,13 @@
     logic [31:0] write_offset [SLOTS];
     logic [31:0] written [SLOTS];
     logic [31:0] generated [SLOTS];
+    logic [31:0] dropped [SLOTS];
 
     // settings latched by the draw in progress
     logic [3:0] draw_enabled;
     int draw_per_primitive;
     int draw_vertex;
-    bit primitive_complete [SLOTS];
+    bit group_fits [SLOTS];
     logic [39:0] draw_base [SLOTS];
     logic [31:0] draw_size [SLOTS];
     int draw_stride [SLOTS];
@@ -159,6 +160,7 @@
         write_offset[s] = '0;
         written[s] = '0;
         generated[s] = '0;
+        dropped[s] = '0;
       end
       draw_enabled = '0;
       draw_per_primitive = 1;
@@ -190,6 +192,7 @@
           write_offset[s] = '0;
           written[s] = '0;
           generated[s] = '0;
+          dropped[s] = '0;
           clear_pending[s] = 0;
         end
         draw_base[s] = base[s];
@@ -198,52 +201,55 @@
         draw_offset[s] = offset[s];
         draw_first[s] = first[s];
         draw_count[s] = count[s];
-        primitive_complete[s] = 1;
+        group_fits[s] = 0;
       end
       draw_enabled = enabled;
       draw_per_primitive = per_primitive;
       draw_vertex = 0;
     endfunction
 
-    // places one vertex in every enabled slot and counts primitives
+    // Every slot decides at the first vertex of a group of vertices per primitive whether the whole group
+    // fits, and holds that for the rest of the group. A group left over at the draw's end is decided the same way.
     function void place_vertex(logic [7:0] salt, int vertex, ref placement_t writes[$]);
+      if (draw_vertex % draw_per_primitive == 0)
+        for (int s = 0; s < SLOTS; s++) begin
+          longint unsigned end_byte;
+          end_byte = longint'(write_offset[s]) +
+                     4 * longint'((draw_per_primitive - 1) * draw_stride[s] + draw_offset[s] + draw_count[s]);
+          group_fits[s] = end_byte <= longint'(draw_size[s]);
+        end
+
       for (int s = 0; s < SLOTS; s++) begin
-        longint unsigned end_byte;
-        if (!draw_enabled[s])
+        if (!draw_enabled[s] || !group_fits[s])
           continue;
-        end_byte = longint'(write_offset[s]) + 4 * longint'(draw_offset[s] + draw_count[s]);
-        if (end_byte <= longint'(draw_size[s])) begin
-          for (int k = 0; k < draw_count[s]; k++) begin
-            placement_t p;
-            p.address = draw_base[s] + 40'(write_offset[s]) + 40'(4 * (draw_offset[s] + k));
-            p.value = vertex_dword(salt, vertex, draw_first[s] + k);
-            p.vertex = vertex;
-            p.dword = 4'(draw_first[s] + k);
-            writes.push_back(p);
-          end
-          write_offset[s] = write_offset[s] + 32'(4 * draw_stride[s]);
+        for (int k = 0; k < draw_count[s]; k++) begin
+          placement_t p;
+          p.address = draw_base[s] + 40'(write_offset[s]) + 40'(4 * (draw_offset[s] + k));
+          p.value = vertex_dword(salt, vertex, draw_first[s] + k);
+          p.vertex = vertex;
+          p.dword = 4'(draw_first[s] + k);
+          writes.push_back(p);
         end
-        else
-          primitive_complete[s] = 0;
+        write_offset[s] = write_offset[s] + 32'(4 * draw_stride[s]);
       end
 
       draw_vertex++;
-      if (draw_vertex % draw_per_primitive == 0) begin
+      if (draw_vertex % draw_per_primitive == 0)
         for (int s = 0; s < SLOTS; s++) begin
-          if (draw_enabled[s]) begin
-            generated[s] = generated[s] + 1;
-            if (primitive_complete[s])
-              written[s] = written[s] + 1;
-          end
-          primitive_complete[s] = 1;
+          if (!draw_enabled[s])
+            continue;
+          generated[s] = generated[s] + 1;
+          if (group_fits[s])
+            written[s] = written[s] + 1;
+          else
+            dropped[s] = dropped[s] + 1;
         end
-      end
     endfunction
 
     function void query(ref logic [63:0] result[8]);
       for (int s = 0; s < SLOTS; s++) begin
         result[2*s] = {generated[s], written[s]};
-        result[2*s+1] = {32'd0, write_offset[s]};
+        result[2*s+1] = {dropped[s], write_offset[s]};
       end
     endfunction
   endclass
--- a/tb/anafi_xfb_tb.sv
+++ b/tb/anafi_xfb_tb.sv
@@ -3322,6 +3322,277 @@
     end
   endtask
 
+  // primitive drop
+  // Layouts for the four slots: slots 1 and 3 leave a gap after the record, so a rule that takes the whole
+  // stride for the last vertex differs from the specification's by that gap at the bound.
+  int drop_stride [4] = '{16, 7, 5, 12};
+  int drop_offset [4] = '{0, 2, 0, 3};
+  int drop_first [4] = '{0, 3, 11, 0};
+  int drop_count [4] = '{16, 4, 5, 2};
+
+  // bytes from a slot's write offset to the end of the last record of the next primitives
+  function automatic int primitive_end(int slot, int per_primitive, int primitives);
+    return 4 * (drop_stride[slot] * (per_primitive * primitives - 1) + drop_offset[slot] + drop_count[slot]);
+  endfunction
+
+  function automatic void bind_drop_slot(int slot, int region, int size);
+    send_bind(slot, slot_region(slot) + 40'h50_0000 + 40'(region * 32'h1000) + 40'(12 * slot), 32'(size));
+    send_layout(slot, drop_stride[slot], drop_offset[slot], drop_first[slot], drop_count[slot]);
+  endfunction
+
+  // a draw of exactly this many vertices, split over chunks on several cores
+  function automatic int drop_draw(logic [3:0] enabled, int per_primitive, int vertices);
+    if (vertices % 3 == 0 && vertices >= 6)
+      return send_draw(enabled, per_primitive, 3, vertices / 3, vertices / 3, 1);
+    if (vertices % 2 == 0 && vertices >= 4)
+      return send_draw(enabled, per_primitive, 2, vertices / 2, vertices / 2, 0);
+    return send_draw(enabled, per_primitive, 1, vertices, vertices, 4 + range(0, 3));
+  endfunction
+
+  // The counters that the model reaches must be the ones a case is built for, or the case tests nothing.
+  task automatic expect_slot(string name, int slot, int written, int dropped, int offset_bytes);
+    if (model.written[slot] != 32'(written) || model.dropped[slot] != 32'(dropped) ||
+        model.write_offset[slot] != 32'(offset_bytes))
+      fail($sformatf("%s: slot %0d reaches written %0d, dropped %0d, offset %0d, the case needs %0d, %0d, %0d", name,
+                     slot, model.written[slot], model.dropped[slot], model.write_offset[slot], written, dropped,
+                     offset_bytes));
+  endtask
+
+  task automatic drop_settings();
+    pace_all(100);
+    l2_b_min = '{2, 2};
+    l2_b_max = '{12, 12};
+    draw_sequence = range(0, 1023);
+  endtask
+
+  // the last primitive ends exactly at the bound, then one more is dropped
+  task automatic run_drop_bound();
+    logic [3:0] sets [3] = '{4'hF, 4'h6, 4'hD};
+    drop_settings();
+    for (int n = 1; n <= 3; n++) begin
+      int primitives;
+      logic [3:0] enabled;
+      primitives = 2 + n;
+      enabled = sets[n - 1];
+      for (int s = 0; s < 4; s++)
+        bind_drop_slot(s, n, primitive_end(s, n, primitives) + (s == 2 ? 3 : 0));
+      void'(drop_draw(enabled, n, n * primitives));
+      for (int s = 0; s < 4; s++)
+        if (enabled[s])
+          expect_slot("drop_bound", s, primitives, 0, 4 * drop_stride[s] * n * primitives);
+      send_query();
+
+      void'(drop_draw(enabled, n, n));
+      for (int s = 0; s < 4; s++)
+        if (enabled[s])
+          expect_slot("drop_bound", s, primitives, 1, 4 * drop_stride[s] * n * primitives);
+      send_query();
+      send_fence();
+      wait_done(20000);
+    end
+  endtask
+
+  // One slot's last primitive ends one dword beyond the bound, and the other slots take it.
+  task automatic run_drop_overrun();
+    drop_settings();
+    for (int n = 1; n <= 3; n++)
+      for (int round = 0; round < 2; round++) begin
+        int over;
+        int primitives;
+        int kept;
+        over = (n + 2 * round) % 4;
+        primitives = 3;
+        for (int s = 0; s < 4; s++)
+          if (s == over)
+            bind_drop_slot(s, 4 * n + round, primitive_end(s, n, primitives) - 4 + (n == 3 ? 3 : 0));
+          else
+            bind_drop_slot(s, 4 * n + round, 32'h0001_0000);
+        void'(drop_draw(4'hF, n, n * primitives));
+        kept = 4 * drop_stride[over] * n * (primitives - 1);
+        for (int s = 0; s < 4; s++)
+          if (s == over)
+            expect_slot("drop_overrun", s, primitives - 1, 1, kept);
+          else
+            expect_slot("drop_overrun", s, primitives, 0, 4 * drop_stride[s] * n * primitives);
+        send_query();
+
+        // a point in the room that the dropped primitive left must land where that primitive would have started
+        if (n > 1) begin
+          void'(drop_draw(4'(1 << over), 1, 1));
+          expect_slot("drop_overrun", over, primitives, 1, kept + 4 * drop_stride[over]);
+          send_query();
+        end
+        send_fence();
+        wait_done(20000);
+      end
+  endtask
+
+  // two slots overrun in one draw, each by a different number of primitives
+  task automatic run_drop_slots();
+    int first_over [3] = '{0, 2, 3};
+    int second_over [3] = '{3, 1, 2};
+    drop_settings();
+    for (int n = 1; n <= 3; n++) begin
+      int a;
+      int b;
+      a = first_over[n - 1];
+      b = second_over[n - 1];
+      for (int s = 0; s < 4; s++)
+        if (s == a)
+          bind_drop_slot(s, 8 + n, primitive_end(s, n, 1));
+        else if (s == b)
+          bind_drop_slot(s, 8 + n, primitive_end(s, n, 3) - 4);
+        else
+          bind_drop_slot(s, 8 + n, 32'h0001_0000);
+      void'(drop_draw(4'hF, n, 5 * n));
+      expect_slot("drop_slots", a, 1, 4, 4 * drop_stride[a] * n);
+      expect_slot("drop_slots", b, 2, 3, 8 * drop_stride[b] * n);
+      send_query();
+      void'(drop_draw(4'hF, n, 2 * n));
+      expect_slot("drop_slots", a, 1, 6, 4 * drop_stride[a] * n);
+      expect_slot("drop_slots", b, 2, 5, 8 * drop_stride[b] * n);
+      for (int s = 0; s < 4; s++)
+        if (s != a && s != b)
+          expect_slot("drop_slots", s, 7, 0, 28 * drop_stride[s] * n);
+      send_query();
+      send_fence();
+      wait_done(20000);
+    end
+  endtask
+
+  // A query queued right behind a draw with drops, ahead of the draw's data, must count all of them.
+  task automatic run_drop_query();
+    drop_settings();
+    for (int n = 1; n <= 3; n++) begin
+      int first_core;
+      int dropped;
+      for (int s = 0; s < 4; s++)
+        bind_drop_slot(s, 12 + n, primitive_end(s, n, range(1, 4)) + 4 * range(0, 2));
+      first_core = range(0, 3);
+      hold_cores(1);
+      void'(send_draw(4'hF, n, 1, 6 * n, 6 * n, 4 + first_core));
+      send_query();
+      void'(send_draw(4'(rnd()) | 4'h1, n, 1, 4 * n, 4 * n, 4 + (first_core + 1) % 4));
+      send_query();
+      send_fence();
+      send_query();
+      dropped = 0;
+      for (int s = 0; s < 4; s++)
+        dropped += int'(model.dropped[s]);
+      if (dropped == 0)
+        fail("drop_query: the case drops no primitive");
+      settle_commands();
+      hold_cores(0);
+      wait_done(20000);
+    end
+
+    // small buffers at random, with many queries
+    bind_all_default();
+    stream_random(24, 3, 80, 1, 60);
+    wait_done(100000);
+  endtask
+
+  // A BIND clears the slot's drops at the next draw, also when that draw leaves the slot out.
+  task automatic run_drop_bind();
+    drop_settings();
+    for (int n = 1; n <= 3; n++) begin
+      int s;
+      int other;
+      s = n;
+      other = (n + 2) % 4;
+      bind_drop_slot(s, 16 + n, primitive_end(s, n, 1));
+      bind_drop_slot(other, 16 + n, primitive_end(other, n, 2));
+      void'(drop_draw(4'(1 << s) | 4'(1 << other), n, 4 * n));
+      expect_slot("drop_bind", s, 1, 3, 4 * drop_stride[s] * n);
+      expect_slot("drop_bind", other, 2, 2, 8 * drop_stride[other] * n);
+      send_query();
+
+      // the counts stand until the next draw
+      bind_drop_slot(s, 20 + n, primitive_end(s, n, 2));
+      send_query();
+      void'(drop_draw(4'(1 << other), n, n));
+      expect_slot("drop_bind", s, 0, 0, 0);
+      expect_slot("drop_bind", other, 2, 3, 8 * drop_stride[other] * n);
+      send_query();
+
+      // counted afresh from the new binding, and a BIND of the other slot leaves them alone
+      void'(drop_draw(4'(1 << s) | 4'(1 << other), n, 3 * n));
+      expect_slot("drop_bind", s, 2, 1, 8 * drop_stride[s] * n);
+      bind_drop_slot(other, 24 + n, 32'h0001_0000);
+      void'(drop_draw(4'(1 << s) | 4'(1 << other), n, n));
+      expect_slot("drop_bind", s, 2, 2, 8 * drop_stride[s] * n);
+      expect_slot("drop_bind", other, 1, 0, 4 * drop_stride[other] * n);
+      send_query();
+      send_fence();
+      wait_done(20000);
+    end
+  endtask
+
+  // Left-over vertices are written when a whole primitive would fit, and are never counted.
+  task automatic run_drop_leftover();
+    drop_settings();
+    for (int n = 2; n <= 3; n++)
+      for (int left = 1; left < n; left++) begin
+        int s;
+        s = (n + left) % 4;
+        bind_drop_slot(s, 28 + 2 * n + left, primitive_end(s, n, 3));
+        bind_drop_slot((s + 1) % 4, 28 + 2 * n + left, primitive_end((s + 1) % 4, n, 3) - 4);
+        void'(drop_draw(4'(1 << s) | 4'(1 << ((s + 1) % 4)), n, 2 * n + left));
+        expect_slot("drop_leftover", s, 2, 0, 4 * drop_stride[s] * (2 * n + left));
+        expect_slot("drop_leftover", (s + 1) % 4, 2, 0, 4 * drop_stride[(s + 1) % 4] * 2 * n);
+        send_query();
+
+        // the slot that left its vertices out takes a point at the same offset
+        void'(drop_draw(4'(1 << ((s + 1) % 4)), 1, 1));
+        expect_slot("drop_leftover", (s + 1) % 4, 3, 0, 4 * drop_stride[(s + 1) % 4] * (2 * n + 1));
+        send_query();
+        send_fence();
+        wait_done(20000);
+      end
+  endtask
+
+  // reset while a draw with drops is being drained
+  task automatic run_drop_reset();
+    drop_settings();
+    for (int round = 0; round < 6; round++) begin
+      int n;
+      int beats;
+      int left;
+      n = round % 3 + 1;
+      for (int c = 0; c < 4; c++)
+        pace_set(P_CORE + c, 40, 0, 0, 0);
+      for (int s = 0; s < 4; s++)
+        bind_drop_slot(s, 40 + round, primitive_end(s, n, range(1, 3)) - 4 * range(0, 1));
+      void'(send_draw(4'hF, n, 4, 3 * n, 3 * n, 0));
+      send_query();
+      beats = 0;
+      for (int c = 0; c < 4; c++)
+        beats += core_queue[c].size();
+      left = beats * range(30, 80) / 100;
+      while (core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size() > left)
+        @(posedge clk);
+      @(negedge clk);
+      $display("drop_reset round %0d at cycle %0d: %0d of %0d beats sent", round, cycle,
+               beats - (core_queue[0].size() + core_queue[1].size() + core_queue[2].size() + core_queue[3].size()),
+               beats);
+      apply_reset(16);
+
+      // the first query sees every counter cleared, then drops are counted from zero
+      pace_all(100);
+      draw_sequence = range(0, 1023);
+      send_query();
+      for (int s = 0; s < 4; s++)
+        bind_drop_slot(s, 48 + round, primitive_end(s, 4 - n, 2) - 4 * (s % 2));
+      void'(drop_draw(4'hF, 4 - n, 3 * (4 - n)));
+      for (int s = 0; s < 4; s++)
+        expect_slot("drop_reset", s, 2 - s % 2, 1 + s % 2, 4 * drop_stride[s] * (4 - n) * (2 - s % 2));
+      send_query();
+      send_fence();
+      wait_done(20000);
+      final_checks();
+    end
+  endtask
+
 `ifdef STAGING_OCCUPANCY
   // staging occupancy against the specification's worst cases
   // The counts are read inside the design, so only make bench-lanes compiles this check. Sign-off builds
@@ -3462,6 +3733,13 @@
         "reset": run_reset();
         "mixed": run_mixed();
         "aw_after_w": run_aw_after_w();
+        "drop_bound": run_drop_bound();
+        "drop_overrun": run_drop_overrun();
+        "drop_slots": run_drop_slots();
+        "drop_query": run_drop_query();
+        "drop_bind": run_drop_bind();
+        "drop_leftover": run_drop_leftover();
+        "drop_reset": run_drop_reset();
         default: fail($sformatf("unknown test %s", tests[t]));
       endcase
       if (tests[t] != "errors" && tests[t] != "reset" && tests[t] != "timeout")
