--- rtl/frame_timing.sv
+++ rtl/frame_timing.sv
@@ -131,6 +131,7 @@
   logic line_bad;
   logic hblank_short;
   logic vblank_short;
+  logic cut_mark;
   logic cut;
   logic flagging_now;
   logic frequency_now;
@@ -139,7 +140,7 @@
   assign line_bad = pixel_count != 9'(COLUMNS);
   assign hblank_short = idle_clock < 4'(MIN_BLANKING);
   assign vblank_short = have_subframe & period_valid & (line_clock < blank_limit);
-  assign cut = subframe_begin & have_subframe & (line_index != 8'(LAST_LINE));
+  assign cut_mark = subframe_begin & have_subframe & (line_index != 8'(LAST_LINE));
   assign frequency_now = subframe_begin ? (!frame_mark & !frequency) : frequency;
 
   always_comb begin
@@ -153,9 +154,13 @@
 
   // line timer: armed at the start of line 171 for one line period, or
   // fired at once by a subframe cut short. A line of the next subframe that
-  // reads the centre row ends it, which only happens when that subframe's
-  // line period is shorter than the measured one.
+  // reads the centre row ends the lines of a cut subframe. The lines of a
+  // complete subframe are never ended: such a line or a cut starts the next
+  // of them at once, and the later subframe gives way until they are out.
   logic       arm_full;
+  logic       outstanding;
+  logic       later_line;
+  logic       early;
   logic       abort;
   logic       fire_due;
   logic       fire;
@@ -168,9 +173,14 @@
   logic       fire_flagged;
 
   assign arm_full = line_next & (row_now == 8'(LAST_LINE));
-  assign abort = new_line & (row_now >= 8'(HALF));
+  assign outstanding = timer_active & timer_complete;
+  assign later_line = new_line & (row_now >= 8'(HALF));
+  assign early = outstanding & !timer_running & (later_line | cut_mark);
+  // the later subframe's own line 171 still ends them, as it arms the timer again
+  assign abort = later_line & !(outstanding & !arm_full);
+  assign cut = cut_mark & !outstanding;
   assign fire_due = timer_active & (timer_lines != 2'd0) & (timer_count == timer_period);
-  assign fire = cut | (fire_due & !abort & !arm_full);
+  assign fire = cut | ((fire_due | early) & !abort & !arm_full);
   // line 171 is judged short or long at the next line start or the first timer line
   assign judge_timer = timer_judge & (subframe_begin | line_overflow | fire);
 
@@ -192,7 +202,14 @@
   logic       timer_event_start;
   logic [7:0] input_row;
 
-  assign input_centre = pixel_kept & (row_now >= 8'(HALF));
+  // a later line that starts while the timer lines of a complete subframe are
+  // out gives way for its whole length, so that the temporal unit never sees
+  // an odd column without its even one
+  logic giving_way;
+  logic give_way_now;
+
+  assign give_way_now = new_line ? outstanding : giving_way;
+  assign input_centre = pixel_kept & (row_now >= 8'(HALF)) & !give_way_now;
   assign timer_event = fire | (timer_running & !abort);
   // both want the centre row only after a short line; the input line keeps it
   assign timer_centre = timer_event & !input_centre;
@@ -203,6 +220,14 @@
   assign timer_event_start = (timer_event_row == 8'd0) & (timer_event_column == 8'd0);
   assign input_row = row_now - 8'(HALF);
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      giving_way <= 1'b0;
+    end else begin
+      giving_way <= give_way_now;
+    end
+  end
+
   // errors
   logic error_now;
 
@@ -210,7 +235,7 @@
                    | (line_next & (line_short | hblank_short))
                    | line_overflow
                    | (subframe_begin & vblank_short)
-                   | cut
+                   | cut_mark
                    | (judge_timer & line_short);
 
   // subframe and line state
