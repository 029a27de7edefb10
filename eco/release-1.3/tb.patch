diff -ruN a/tb/bdd_tb.v b/tb/bdd_tb.v
--- a/tb/bdd_tb.v
+++ b/tb/bdd_tb.v
@@ -30,6 +30,13 @@
   localparam integer KIND_DROP   = 2;  // must give none
   localparam integer KIND_EITHER = 3;  // records, if any, must match
 
+  localparam integer CLASS_EMPTY   = 0;
+  localparam integer CLASS_FEW     = 1;  // 1 to 15 candidates
+  localparam integer CLASS_16      = 2;
+  localparam integer CLASS_17      = 3;
+  localparam integer CLASS_MANY    = 4;  // 18 or more
+  localparam integer CLASS_UNKNOWN = 5;  // THRESHOLD below the case's own
+
   localparam integer READY_HIGH   = 0;
   localparam integer READY_LOW    = 1;
   localparam integer READY_RANDOM = 2;
@@ -104,6 +111,7 @@
   reg  [31:0]  template_mem [0:4096*SLOTS-1];
   reg  [7:0]   frame_mem [0:FRAME_WORDS-1];
   reg  [63:0]  expected_mem [0:EXPECTED_WORDS-1];
+  reg  [31:0]  candidate_mem [0:4*(EXPECTED_WORDS/17)-1];  // four words per frame
   integer      case_frames [0:SLOTS-1];
   integer      case_frame_base [0:SLOTS-1];
   integer      case_expected_base [0:SLOTS-1];
@@ -114,6 +122,10 @@
   integer      group_kind [0:GROUPS-1];
   integer      group_line [0:GROUPS-1];     // count line of the frame in expected_mem
   integer      group_keep [0:GROUPS-1];    // records expected, 0 for an empty record
+  reg          group_more [0:GROUPS-1];    // MORE expected in the last record
+  integer      group_class [0:GROUPS-1];   // candidates at the THRESHOLD used
+  reg          group_split [0:GROUPS-1];   // a candidate ties a neighbor in another quarter
+  reg          group_raised [0:GROUPS-1];  // MORE at the case THRESHOLD, not at the one used
   reg          group_seen [0:GROUPS-1];
   real         group_open_ns [0:GROUPS-1];
   integer      group_count;
@@ -141,6 +153,16 @@
   integer      records_total;
   reg          open_at_end;                // run may end inside a pattern
 
+  // MORE SITUATIONS CHECKED
+  integer      more_at_16;
+  integer      more_at_17;
+  integer      more_many;
+  integer      more_empty;
+  integer      more_split_16;
+  integer      more_split_17;
+  integer      more_raised;
+  integer      more_inner;                 // records before the last in patterns with MORE
+
   // APB STATE
   reg  [31:0]  apb_read_data;
   reg          apb_error;
@@ -651,12 +673,18 @@
       expected_mem[expected_next + frames * 17 - 1] = {64{1'b1}};
       $readmemh({cases_dir, "/", name, "/expected.hex"}, expected_mem, expected_next, expected_next + frames * 17 - 1);
       $readmemh({cases_dir, "/", name, "/template.hex"}, template_mem, slot * 4096, slot * 4096 + 4095);
+      candidate_mem[4 * (expected_next / 17) + 4 * frames - 1] = 32'hFFFF_FFFF;
+      $readmemh({cases_dir, "/", name, "/candidates.hex"}, candidate_mem,
+                4 * (expected_next / 17), 4 * (expected_next / 17) + 4 * frames - 1);
       if (expected_mem[expected_next + frames * 17 - 1] === {64{1'b1}})
         fail($sformatf("case %s: expected.hex is short", name));
+      if (candidate_mem[4 * (expected_next / 17) + 4 * frames - 1] === 32'hFFFF_FFFF)
+        fail($sformatf("case %s: candidates.hex is short", name));
       for (index = 0; index < frames; index = index + 1) begin
         count = expected_mem[expected_next + 17 * index];
         if (count < 1 || count > 16)
           fail($sformatf("case %s: frame %0d has %0d records", name, index, count));
+        check_case_more(name, index, expected_next + 17 * index);
       end
       frame_next = frame_next + frames * 4 * PIXELS;
       expected_next = expected_next + frames * 17;
@@ -665,6 +693,30 @@
     end
   endtask
 
+  // The model sets MORE in the last record exactly when it has more than 16 candidates
+  task automatic check_case_more(input string name, input integer index, input integer line);
+    reg [63:0] record;
+    integer candidates;
+    integer count;
+    integer rank;
+    begin
+      candidates = candidate_word(line, 0);
+      count = expected_mem[line];
+      if (count != (candidates > 16 ? 16 : candidates < 1 ? 1 : candidates))
+        fail($sformatf("case %s: frame %0d has %0d records for %0d candidates", name, index, count, candidates));
+      for (rank = 0; rank < count; rank = rank + 1) begin
+        record = expected_mem[line + 1 + rank];
+        if (record[35] !== (rank == count - 1 && candidates > 16))
+          fail($sformatf("case %s: frame %0d record %0d has MORE %b with %0d candidates", name, index, rank,
+                         record[35], candidates));
+      end
+    end
+  endtask
+
+  function automatic [31:0] candidate_word(input integer line, input integer word);
+    candidate_word = candidate_mem[4 * (line / 17) + word];
+  endfunction
+
   function automatic integer expected_line(input integer slot, input integer index);
     expected_line = case_expected_base[slot] + 17 * (index % case_frames[slot]);
   endfunction
@@ -704,6 +756,28 @@
     end
   endfunction
 
+  // Mantissa passes t = ceil(THRESHOLD / 2^e) of the frame
+  function automatic integer passes(input integer line, input [31:0] value, input [31:0] threshold);
+    reg [63:0] first;
+    reg [63:0] limit;
+    begin
+      first = expected_mem[line + 1];
+      limit = ({32'd0, threshold} + (64'd1 << first[41:36]) - 1) >> first[41:36];
+      passes = {32'd0, value} >= limit;
+    end
+  endfunction
+
+  // THRESHOLD just above the 17th candidate of one frame, which leaves 16
+  function automatic [31:0] sixteen_threshold(input integer slot, input integer index);
+    reg [63:0] first;
+    integer line;
+    begin
+      line = expected_line(slot, index);
+      first = expected_mem[line + 1];
+      sixteen_threshold = (candidate_word(line, 1) << first[41:36]) + 1;
+    end
+  endfunction
+
   // THRESHOLD just above the second peak of one frame, so t = m1 + 1 exactly
   function automatic [63:0] one_peak_threshold(input integer slot, input integer index);
     reg [63:0] first;
@@ -766,11 +840,44 @@
       group_line[group] = expected_line(slot, index);
       group_keep[group] = template_zero ? 0 : keep_for(expected_line(slot, index), current_threshold);
       group_seen[group] = 0;
+      classify_group(group, slot, index);
       group_open_ns[group] = -1.0;
       open_group = group;
     end
   endfunction
 
+  // Candidates left at the THRESHOLD in use: a raised THRESHOLD drops the
+  // weakest, so the 17th and 18th of the case decide MORE and the class
+  function automatic void classify_group(input integer group, input integer slot, input integer index);
+    reg [31:0] split;
+    integer line;
+    integer candidates;
+    reg beyond_16;
+    reg beyond_17;
+    begin
+      line = expected_line(slot, index);
+      candidates = candidate_word(line, 0);
+      split = candidate_word(line, 3);
+      beyond_16 = candidates > 16 && passes(line, candidate_word(line, 1), current_threshold);
+      beyond_17 = candidates > 17 && passes(line, candidate_word(line, 2), current_threshold);
+      group_more[group] = !template_zero && beyond_16;
+      group_split[group] = !template_zero && split[31] && passes(line, {16'd0, split[15:0]}, current_threshold);
+      group_raised[group] = !template_zero && candidates > 16 && !beyond_16;
+      if (group_keep[group] == 0 || candidates == 0)
+        group_class[group] = CLASS_EMPTY;
+      else if (current_threshold < case_threshold(slot))
+        group_class[group] = CLASS_UNKNOWN;
+      else if (beyond_17)
+        group_class[group] = CLASS_MANY;
+      else if (beyond_16)
+        group_class[group] = CLASS_17;
+      else if (group_keep[group] == 16)
+        group_class[group] = CLASS_16;
+      else
+        group_class[group] = CLASS_FEW;
+    end
+  endfunction
+
   // Frame numbering restarts with the core reset
   task automatic new_epoch;
     begin
@@ -869,7 +976,8 @@
         expected_record = {group[15:0], 4'd0, 1'b1, 1'b1, 42'd0};
       end else begin
         model = expected_mem[group_line[group] + 1 + rank];
-        expected_record = {group[15:0], model[47:44], rank == group_keep[group] - 1, model[42:0]};
+        expected_record = {group[15:0], model[47:44], rank == group_keep[group] - 1, model[42:36],
+                           rank == group_keep[group] - 1 && group_more[group], model[34:0]};
       end
     end
   endfunction
@@ -898,6 +1006,7 @@
       end
       keep = group_keep[record_group] == 0 ? 1 : group_keep[record_group];
       expected = expected_record(record_group, record_rank);
+      check_more(record, expected);
       if (record !== expected)
         fail($sformatf("frame %0d record %0d is 0x%016h, model 0x%016h", record_group, record_rank, record, expected));
       record_rank = record_rank + 1;
@@ -905,6 +1014,7 @@
         record_open = 0;
         group_seen[record_group] = 1;
         last_frame = record_group;
+        count_more(record_group);
         pattern_end_cycle[patterns_total] = cycle;
         patterns_seen = patterns_seen + 1;
         patterns_total = patterns_total + 1;
@@ -913,6 +1023,53 @@
     end
   endtask
 
+  function automatic string class_name(input integer group);
+    case (group_class[group])
+      CLASS_EMPTY:   class_name = "no candidate";
+      CLASS_FEW:     class_name = "fewer than 16 candidates";
+      CLASS_16:      class_name = "16 candidates";
+      CLASS_17:      class_name = "17 candidates";
+      CLASS_UNKNOWN: class_name = "an unknown number of candidates";
+      default:       class_name = "18 or more candidates";
+    endcase
+  endfunction
+
+  task automatic check_more(input [63:0] record, input [63:0] expected);
+    begin
+      if (group_class[record_group] == CLASS_UNKNOWN)
+        fail($sformatf("frame %0d was sent with a THRESHOLD below its case's, so its candidates are not known", record_group));
+      if (record[35] && record[42])
+        fail($sformatf("frame %0d: MORE set in the EMPTY record 0x%016h", record_group, record));
+      if (record[35] && !expected[43])
+        fail($sformatf("frame %0d record %0d: MORE set before the last record, 0x%016h", record_group, record_rank, record));
+      if (expected[43] && record[35] !== expected[35])
+        fail($sformatf("frame %0d: MORE %b in the last record with %0s, expected %b", record_group, record[35],
+                       group_split[record_group] ? {class_name(record_group), " (one on a split plateau)"} :
+                       class_name(record_group), expected[35]));
+      if (!expected[43] && group_more[record_group])
+        more_inner = more_inner + 1;
+    end
+  endtask
+
+  task automatic count_more(input integer group);
+    begin
+      if (group_class[group] == CLASS_EMPTY)
+        more_empty = more_empty + 1;
+      if (group_class[group] == CLASS_16)
+        more_at_16 = more_at_16 + 1;
+      if (group_class[group] == CLASS_17)
+        more_at_17 = more_at_17 + 1;
+      if (group_class[group] == CLASS_MANY)
+        more_many = more_many + 1;
+      if (group_class[group] == CLASS_16 && group_split[group])
+        more_split_16 = more_split_16 + 1;
+      if (group_class[group] == CLASS_17 && group_split[group])
+        more_split_17 = more_split_17 + 1;
+      if (group_raised[group])
+        more_raised = more_raised + 1;
+    end
+  endtask
+
   always @(posedge core_clk) begin
     cycle = cycle + 1;
     if (!core_rst_n) begin
@@ -1810,28 +1967,43 @@
   endtask
 
   // Each frame is sent while the previous pattern runs, with its own settings
-  // written once that pattern has taken its shadows
+  // written once that pattern has taken its shadows. The second frame of
+  // overflow comes twice, the second time with a THRESHOLD that drops its
+  // 17th candidate.
   task automatic run_boundary_lowdose_empty;
     integer slot;
-    string names [0:2];
+    integer step;
+    integer step_slot [0:5];
+    integer step_index [0:5];
+    reg [31:0] step_threshold [0:5];
+    string names [0:3];
     begin
       names[0] = "boundary";
       names[1] = "lowdose";
       names[2] = "empty";
-      for (slot = 0; slot < 3; slot = slot + 1)
+      names[3] = "overflow";
+      for (slot = 0; slot < 4; slot = slot + 1)
         load_case(slot, names[slot]);
-      for (slot = 1; slot < 3; slot = slot + 1)
+      for (slot = 1; slot < 4; slot = slot + 1)
         if (!same_template(slot, 0))
           fail({"case ", names[slot], " has another template than boundary"});
+
+      // slot, frame and THRESHOLD of each pattern
+      step_slot = '{0, 1, 2, 3, 3, 3};
+      step_index = '{0, 0, 0, 0, 1, 1};
+      for (step = 0; step < 6; step = step + 1)
+        step_threshold[step] = case_threshold(step_slot[step]);
+      step_threshold[5] = sixteen_threshold(3, 1);
+
       startup(1.0);
       first_frame(0, case_threshold(0), 0);
-      for (slot = 1; slot < 3; slot = slot + 1) begin
+      for (step = 1; step < 6; step = step + 1) begin
         #(2000);
-        program_case(slot, case_threshold(slot));
-        send_group(slot, 0, KIND_DONE);
-        wait_patterns(slot, 60.0);
+        program_case(step_slot[step], step_threshold[step]);
+        send_group(step_slot[step], step_index[step], KIND_DONE);
+        wait_patterns(step, 60.0);
       end
-      wait_patterns(3, 60.0);
+      wait_patterns(6, 60.0);
       check_accounting(20.0);
     end
   endtask
@@ -1840,11 +2012,56 @@
   // MAIN
   // ------------------------------------------------------------------
 
+  // Each run must reach the MORE situations that its frames are chosen for
+  task automatic check_more_situations;
+    reg need_16;
+    reg need_17;
+    reg need_many;
+    reg need_empty;
+    reg need_split;
+    reg need_raised;
+    begin
+      need_16 = test_name == "boundary_lowdose_empty" || test_name == "fullscale";
+      need_17 = test_name == "boundary_lowdose_empty";
+      need_many = test_name == "workload" || test_name == "slow_core" || test_name == "backpressure" ||
+                  test_name == "rank_lowthr";
+      need_empty = test_name == "boundary_lowdose_empty" || test_name == "template_regs";
+      need_split = test_name == "boundary_lowdose_empty";
+      need_raised = test_name == "boundary_lowdose_empty" || test_name == "resets_alone" ||
+                    test_name == "resets_min" || test_name == "link_errors";
+
+      $display("MORE 0 at 16 candidates: %0d pattern(s), %0d of them with a plateau split by a quarter boundary",
+               more_at_16, more_split_16);
+      $display("MORE 1 at 17 candidates: %0d pattern(s), %0d of them with a plateau split by a quarter boundary",
+               more_at_17, more_split_17);
+      $display("MORE 1 at 18 or more candidates: %0d pattern(s)", more_many);
+      $display("MORE 0 in the EMPTY record: %0d pattern(s)", more_empty);
+      $display("MORE 0 where THRESHOLD leaves 16 or fewer of more than 16 candidates: %0d pattern(s)", more_raised);
+      $display("MORE 0 before the last record of a pattern with MORE: %0d record(s)", more_inner);
+
+      if (need_16 && more_at_16 == 0)
+        fail("no pattern with 16 candidates checked");
+      if (need_17 && more_at_17 == 0)
+        fail("no pattern with 17 candidates checked");
+      if (need_many && more_many == 0)
+        fail("no pattern with 18 or more candidates checked");
+      if (need_empty && more_empty == 0)
+        fail("no EMPTY record checked");
+      if (need_split && (more_split_16 == 0 || more_split_17 == 0))
+        fail("no pattern with 16 or with 17 candidates including a plateau split by a quarter boundary checked");
+      if (need_raised && more_raised == 0)
+        fail("no pattern whose THRESHOLD drops candidates beyond the 16th checked");
+      if ((need_17 || need_many) && more_inner == 0)
+        fail("no record before the last of a pattern with MORE checked");
+    end
+  endtask
+
   task automatic finish_run;
     begin
       #(10);
       if (record_open && !open_at_end)
         fail($sformatf("records of frame %0d still open at the end", record_group));
+      check_more_situations;
       $display("%0d records checked in %0d patterns", records_total, patterns_total);
       $display("BENCH PASS");
       $finish;
@@ -1854,6 +2071,14 @@
   initial begin
     records_total = 0;
     patterns_total = 0;
+    more_at_16 = 0;
+    more_at_17 = 0;
+    more_many = 0;
+    more_empty = 0;
+    more_split_16 = 0;
+    more_split_17 = 0;
+    more_raised = 0;
+    more_inner = 0;
   end
 
   initial begin : watchdog
@@ -1918,6 +2143,10 @@
       group_kind[i] = 0;
       group_seen[i] = 0;
       group_keep[i] = 0;
+      group_more[i] = 0;
+      group_class[i] = CLASS_EMPTY;
+      group_split[i] = 0;
+      group_raised[i] = 0;
       group_line[i] = 0;
       group_open_ns[i] = -1.0;
     end
