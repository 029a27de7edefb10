diff -ruN a/rtl/top/bdd_peak_out.v b/rtl/top/bdd_peak_out.v
--- a/rtl/top/bdd_peak_out.v
+++ b/rtl/top/bdd_peak_out.v
@@ -9,6 +9,7 @@
   input  [15:0]  rec_frame,
   input  [3:0]   rec_rank,
   input          rec_last,
+  input          rec_more,
   input  [5:0]   rec_exp,
   input  [5:0]   rec_row,
   input  [5:0]   rec_col,
@@ -38,7 +39,7 @@
   assign col_offset   = {6'd0, red_v} + (rec_col_up ? 8'hff : 8'hfe);
   assign row_quarter  = {rec_row, 2'b00} + row_offset;
   assign col_quarter  = {rec_col, 2'b00} + col_offset;
-  assign peak_record  = {rec_frame, rec_rank, rec_last, 1'b0, rec_exp, 4'd0, row_quarter, col_quarter, rec_value};
+  assign peak_record  = {rec_frame, rec_rank, rec_last, 1'b0, rec_exp, rec_last & rec_more, 3'd0, row_quarter, col_quarter, rec_value};
   assign empty_record = {rec_frame, 4'd0, 1'b1, 1'b1, 42'd0};
   assign record       = rec_empty ? empty_record : peak_record;
   assign push         = red_valid | rec_empty;
diff -ruN a/rtl/top/bdd_sorter.v b/rtl/top/bdd_sorter.v
--- a/rtl/top/bdd_sorter.v
+++ b/rtl/top/bdd_sorter.v
@@ -14,6 +14,7 @@
   input  [3:0]   cand_col_up,
   output         busy,
   output [4:0]   count,
+  output         more,
   input  [3:0]   index,
   output [5:0]   entry_row,
   output [5:0]   entry_col,
@@ -283,9 +284,25 @@
     end
   end
 
+  // OVERFLOW
+  // A candidate that arrives with all 16 entries in use sets the flag,
+  // whether it is kept or not.
+  reg more_q;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      more_q <= 1'b0;
+    end else if (clear) begin
+      more_q <= 1'b0;
+    end else if (insert_valid && entry_valid[15]) begin
+      more_q <= 1'b1;
+    end
+  end
+
   assign cand_ready   = ready_q;
   assign busy         = new_valid | insert_valid;
   assign count        = count_q;
+  assign more         = more_q;
   assign entry_row    = entry_row_q[index];
   assign entry_col    = entry_col_q[index];
   assign entry_row_up = entry_row_up_q[index];
diff -ruN a/rtl/top/bdd_top.v b/rtl/top/bdd_top.v
--- a/rtl/top/bdd_top.v
+++ b/rtl/top/bdd_top.v
@@ -150,6 +150,7 @@
   wire         sort_clear;
   wire         sort_busy;
   wire [4:0]   sort_count;
+  wire         sort_more;
   wire [3:0]   sort_index;
   wire [5:0]   sort_row;
   wire [5:0]   sort_col;
@@ -555,6 +556,7 @@
     .cand_col_up  (ch_cand_col_up),
     .busy         (sort_busy),
     .count        (sort_count),
+    .more         (sort_more),
     .index        (sort_index),
     .entry_row    (sort_row),
     .entry_col    (sort_col),
@@ -588,6 +590,7 @@
     .rec_frame        (rec_frame),
     .rec_rank         (rec_rank),
     .rec_last         (rec_last),
+    .rec_more         (sort_more),
     .rec_exp          (rec_exp),
     .rec_row          (seq_peak_row),
     .rec_col          (seq_peak_col),
