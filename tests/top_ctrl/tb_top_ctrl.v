`timescale 1ns/1ps

module tb_top_ctrl;

  localparam FRAME_CYCLES = 10860;
  localparam LINK_SKEW    = 106;

  integer errors;
  integer checks;

  initial begin
    errors = 0;
    checks = 0;
  end

  // CLOCK AND RESET
  reg clk;
  reg rst_n;

  initial begin
    clk = 1'b0;
  end

  always #0.5 clk = ~clk;

  // CONFIGURATION AND LINK EVENTS
  reg        cfg_run;
  reg [31:0] cfg_threshold;
  reg [6:0]  cfg_power;
  reg [3:0]  frame_start;
  reg [3:0]  frame_end;
  reg [3:0]  frame_good;
  reg [3:0]  link_reset;
  reg        pk_ready;

  // CHANNEL MODELS
  wire [3:0]   ch_done;
  wire [7:0]   ch_scale;
  wire [3:0]   ch_cap_req;
  wire [3:0]   cand_valid;
  wire [3:0]   cand_ready;
  wire [23:0]  cand_row;
  wire [23:0]  cand_col;
  wire [63:0]  cand_value;
  wire [3:0]   cand_row_up;
  wire [3:0]   cand_col_up;
  wire [3:0]   ref_valid;
  wire [15:0]  ref_index;
  wire [159:0] ref_data;
  wire [3:0]   channel_hold;

  wire         seq_start;
  wire [2:0]   seq_op;
  wire [2:0]   seq_pass;
  wire [1:0]   seq_shift;
  wire [1:0]   seq_src_set;
  wire [1:0]   seq_dst_set;
  wire [6:0]   seq_power;
  wire [16:0]  seq_threshold;
  wire [5:0]   seq_peak_row;
  wire [5:0]   seq_peak_col;
  wire         seq_peak_row_up;
  wire         seq_peak_col_up;
  wire         seq_stall;
  wire [3:0]   seq_cap_en;
  wire [1:0]   seq_cap_set;
  wire         hold;

  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_channel
      tb_channel #(.INDEX(c)) u_channel (
        .clk         (clk),
        .rst_n       (rst_n),
        .seq_start   (seq_start),
        .seq_op      (seq_op),
        .seq_stall   (seq_stall),
        .seq_done    (ch_done[c]),
        .seq_scale   (ch_scale[2*c +: 2]),
        .seq_cap_req (ch_cap_req[c]),
        .cand_valid  (cand_valid[c]),
        .cand_ready  (cand_ready[c]),
        .cand_row    (cand_row[6*c +: 6]),
        .cand_col    (cand_col[6*c +: 6]),
        .cand_value  (cand_value[16*c +: 16]),
        .cand_row_up (cand_row_up[c]),
        .cand_col_up (cand_col_up[c]),
        .ref_valid   (ref_valid[c]),
        .ref_index   (ref_index[4*c +: 4]),
        .ref_data    (ref_data[40*c +: 40]),
        .hold        (channel_hold[c])
      );
    end
  endgenerate

  // UNITS UNDER TEST
  wire        st_halted;
  wire [15:0] st_frames;
  wire [15:0] st_drops;
  wire [15:0] st_patterns;
  wire [31:0] st_cycles;
  wire        sort_clear;
  wire        sort_busy;
  wire [4:0]  sort_count;
  wire [3:0]  sort_index;
  wire [5:0]  sort_row;
  wire [5:0]  sort_col;
  wire        sort_row_up;
  wire        sort_col_up;
  wire [15:0] sort_value;
  wire        red_valid;
  wire [1:0]  red_u;
  wire [1:0]  red_v;
  wire        rec_empty;
  wire [15:0] rec_frame;
  wire [3:0]  rec_rank;
  wire        rec_last;
  wire [5:0]  rec_exp;
  wire [15:0] rec_value;
  wire        po_full;
  wire        po_last_accepted;
  wire        pk_valid;
  wire [63:0] pk_data;

  bdd_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_run          (cfg_run),
    .cfg_threshold    (cfg_threshold),
    .cfg_power        (cfg_power),
    .st_halted        (st_halted),
    .st_frames        (st_frames),
    .st_drops         (st_drops),
    .st_patterns      (st_patterns),
    .st_cycles        (st_cycles),
    .ch_frame_start   (frame_start),
    .ch_frame_end     (frame_end),
    .ch_frame_good    (frame_good),
    .ch_link_reset    (link_reset),
    .ch_cap_req       (ch_cap_req),
    .ch_done          (ch_done),
    .ch_scale         (ch_scale),
    .seq_start        (seq_start),
    .seq_op           (seq_op),
    .seq_pass         (seq_pass),
    .seq_shift        (seq_shift),
    .seq_src_set      (seq_src_set),
    .seq_dst_set      (seq_dst_set),
    .seq_power        (seq_power),
    .seq_threshold    (seq_threshold),
    .seq_peak_row     (seq_peak_row),
    .seq_peak_col     (seq_peak_col),
    .seq_peak_row_up  (seq_peak_row_up),
    .seq_peak_col_up  (seq_peak_col_up),
    .seq_stall        (seq_stall),
    .seq_cap_en       (seq_cap_en),
    .seq_cap_set      (seq_cap_set),
    .hold             (hold),
    .sort_clear       (sort_clear),
    .sort_busy        (sort_busy),
    .sort_count       (sort_count),
    .sort_index       (sort_index),
    .sort_row         (sort_row),
    .sort_col         (sort_col),
    .sort_row_up      (sort_row_up),
    .sort_col_up      (sort_col_up),
    .sort_value       (sort_value),
    .red_valid        (red_valid),
    .rec_empty        (rec_empty),
    .rec_frame        (rec_frame),
    .rec_rank         (rec_rank),
    .rec_last         (rec_last),
    .rec_exp          (rec_exp),
    .rec_value        (rec_value),
    .po_full          (po_full),
    .po_last_accepted (po_last_accepted)
  );

  bdd_sorter u_sorter (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .seq_stall    (seq_stall),
    .clear        (sort_clear),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_row     (cand_row),
    .cand_col     (cand_col),
    .cand_value   (cand_value),
    .cand_row_up  (cand_row_up),
    .cand_col_up  (cand_col_up),
    .busy         (sort_busy),
    .count        (sort_count),
    .index        (sort_index),
    .entry_row    (sort_row),
    .entry_col    (sort_col),
    .entry_row_up (sort_row_up),
    .entry_col_up (sort_col_up),
    .entry_value  (sort_value)
  );

  bdd_reduce u_reduce (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .hold      (hold),
    .ref_valid (ref_valid),
    .ref_index (ref_index),
    .ref_data  (ref_data),
    .red_valid (red_valid),
    .red_u     (red_u),
    .red_v     (red_v)
  );

  bdd_peak_out u_peak_out (
    .clk              (clk),
    .rst_n            (rst_n),
    .red_valid        (red_valid),
    .red_u            (red_u),
    .red_v            (red_v),
    .rec_empty        (rec_empty),
    .rec_frame        (rec_frame),
    .rec_rank         (rec_rank),
    .rec_last         (rec_last),
    .rec_exp          (rec_exp),
    .rec_row          (seq_peak_row),
    .rec_col          (seq_peak_col),
    .rec_row_up       (seq_peak_row_up),
    .rec_col_up       (seq_peak_col_up),
    .rec_value        (rec_value),
    .po_full          (po_full),
    .po_last_accepted (po_last_accepted),
    .pk_valid         (pk_valid),
    .pk_data          (pk_data),
    .pk_ready         (pk_ready)
  );

  task fail;
    input [8*96-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 40) begin
        $display("ERROR %0t: %0s", $time, message);
      end
    end
  endtask

  // STALL AND HOLD RULES
  reg [3:0] cap_req_before;
  reg       stall_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap_req_before <= 4'd0;
      stall_before   <= 1'b0;
    end else begin
      checks = checks + 1;
      if (seq_stall !== ((|cap_req_before) & ~stall_before)) begin
        fail("seq_stall is not the registered OR of the capture requests");
      end
      if (seq_stall && stall_before) begin
        fail("seq_stall high in two consecutive cycles");
      end
      if (hold !== stall_before) begin
        fail("hold is not seq_stall delayed by one cycle");
      end
      if (channel_hold !== {4{hold}}) begin
        fail("channel hold differs from the top hold");
      end
      if (seq_start && hold) begin
        fail("seq_start in a hold cycle");
      end
      if ((cand_valid & cand_ready & ~{4{hold}}) & ((cand_valid & cand_ready & ~{4{hold}}) - 4'd1)) begin
        fail("two candidate transfers in one cycle");
      end
      cap_req_before <= ch_cap_req;
      stall_before   <= seq_stall;
    end
  end

  // FRAME CONTENT OF THE SETS
  // Each set remembers, per link, the sensor frame written into it whole
  // (-1 for a partial write).
  integer written [0:2][0:3];
  integer link_frame_id [0:3];
  integer link_in_frame [0:3];
  integer link_age [0:3];
  integer link_missed [0:3];
  integer link_hit [0:3];
  integer link_set [0:3];
  integer set_index;
  integer link_index;

  task clear_sets;
    begin
      for (set_index = 0; set_index < 3; set_index = set_index + 1) begin
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
          written[set_index][link_index] = -2;
        end
      end
    end
  endtask

  initial begin
    clear_sets;
    for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
      link_in_frame[link_index] = 0;
    end
  end

  always @(posedge clk) begin
    for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
      if (link_in_frame[link_index]) begin
        link_age[link_index] = link_age[link_index] + 1;
        if (link_age[link_index] > 8) begin
          if (seq_cap_en[link_index]) begin
            if (link_hit[link_index] && (link_set[link_index] != seq_cap_set)) begin
              fail("capture set changed within a frame");
            end
            link_hit[link_index] = 1;
            link_set[link_index] = seq_cap_set;
          end else begin
            link_missed[link_index] = 1;
          end
        end
      end
    end
  end

  // LINK STIMULUS
  task automatic tag_start;
    input integer link;
    input integer id;
    begin
      @(posedge clk);
      frame_start[link]    <= 1'b1;
      link_frame_id[link]  = id;
      link_in_frame[link]  = 1;
      link_age[link]       = 0;
      link_missed[link]    = 0;
      link_hit[link]       = 0;
      @(posedge clk);
      frame_start[link] <= 1'b0;
    end
  endtask

  task automatic tag_end;
    input integer link;
    input integer intended_good;
    reg good;
    begin
      @(posedge clk);
      good = intended_good && link_hit[link] && !link_missed[link];
      if (link_hit[link]) begin
        written[link_set[link]][link] = good ? link_frame_id[link] : -1;
      end
      link_in_frame[link] = 0;
      frame_end[link]  <= 1'b1;
      frame_good[link] <= good;
      @(posedge clk);
      frame_end[link] <= 1'b0;
    end
  endtask

  task automatic wait_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task automatic link_lost;
    input integer link;
    begin
      if (link_hit[link]) begin
        written[link_set[link]][link] = -1;
      end
      link_in_frame[link] = 0;
    end
  endtask

  // One link frame. The fault argument selects a link reset in mid-frame
  // (1), a stopped link (2), a marker drop-out restart (3), a silent link
  // (4) or a link reset fault_at cycles after the end tag (5).
  task automatic link_frame;
    input integer link;
    input integer id;
    input integer delay;
    input integer fault;
    input integer fault_at;
    begin
      wait_cycles(delay);
      if (fault != 4) begin
        tag_start(link, id);
      end
      if (fault == 1) begin
        wait_cycles(fault_at);
        link_reset[link] <= 1'b1;
        link_lost(link);
        wait_cycles(20);
        link_reset[link] <= 1'b0;
      end else if (fault == 2) begin
        wait_cycles(fault_at);
        link_lost(link);
      end else if (fault == 3) begin
        wait_cycles(fault_at);
        tag_end(link, 0);
        wait_cycles(10);
        tag_start(link, id);
        wait_cycles(FRAME_CYCLES - fault_at - 14);
        tag_end(link, 0);
      end else if (fault == 5) begin
        wait_cycles(FRAME_CYCLES);
        tag_end(link, 1);
        wait_cycles(fault_at);
        link_reset[link] <= 1'b1;
        wait_cycles(20);
        link_reset[link] <= 1'b0;
      end else if (fault == 0) begin
        wait_cycles(FRAME_CYCLES);
        tag_end(link, 1);
      end
    end
  endtask

  integer skew [0:3];
  integer fault [0:3];
  integer fault_at;

  task automatic sensor_frame;
    input integer id;
    begin
      fork
        link_frame(0, id, skew[0], fault[0], fault_at);
        link_frame(1, id, skew[1], fault[1], fault_at);
        link_frame(2, id, skew[2], fault[2], fault_at);
        link_frame(3, id, skew[3], fault[3], fault_at);
      join
    end
  endtask

  // start a sensor frame and return after the frame period
  task frame_after;
    input integer id;
    input integer period;
    begin
      fork
        sensor_frame(id);
      join_none
      wait_cycles(period);
    end
  endtask

  task random_skew;
    input integer spread;
    begin
      skew[0] = $urandom % (spread + 1);
      skew[1] = $urandom % (spread + 1);
      skew[2] = $urandom % (spread + 1);
      skew[3] = $urandom % (spread + 1);
    end
  endtask

  task fixed_skew;
    begin
      skew[0] = 0;
      skew[1] = LINK_SKEW;
      skew[2] = 2 * LINK_SKEW;
      skew[3] = 3 * LINK_SKEW;
    end
  endtask

  // PATTERN SCOREBOARD
  integer pattern_active;
  integer pass_index;
  integer frame_set;
  integer work_set;
  integer pattern_number;
  integer exponent;
  reg [31:0] threshold_shadow;
  integer power_shadow;
  integer grant_time;
  integer patterns_done;
  integer expected_cycles;
  integer processed [0:255];
  integer processed_count;

  integer cand_count;
  integer cand_key [0:1023];
  reg [15:0] cand_value_list [0:1023];
  reg [5:0]  cand_row_list [0:1023];
  reg [5:0]  cand_col_list [0:1023];
  reg        cand_row_up_list [0:1023];
  reg        cand_col_up_list [0:1023];
  integer sorted [0:15];
  integer sorted_count;
  integer sorted_ready;
  integer refine_rank;

  reg signed [63:0] grid [0:15];
  integer grid_count;
  reg [63:0] expected_queue [0:63];
  integer queue_head;
  integer queue_tail;

  reg [2:0]  start_op;
  reg [2:0]  start_pass;
  reg [1:0]  start_shift;
  reg [1:0]  start_src;
  reg [1:0]  start_dst;
  reg [13:0] start_peak;
  reg [16:0] start_threshold;

  integer index;
  integer other;
  integer best;
  integer scale_max;
  integer value;

  // overhead figures
  integer done_time;
  integer change_cycles;
  integer change_count;
  integer refine_change_cycles;
  integer refine_change_count;
  integer idle_cycles;
  integer hold_cycles;
  integer idle_sum;
  integer hold_sum;
  integer overhead_count;
  integer last_pattern_cycles;

  task reset_scoreboard;
    begin
      pattern_active       = 0;
      patterns_done        = 0;
      processed_count      = 0;
      queue_head           = 0;
      queue_tail           = 0;
      grid_count           = 0;
      done_time            = -1;
      change_cycles        = 0;
      change_count         = 0;
      refine_change_cycles = 0;
      refine_change_count  = 0;
      overhead_count       = 0;
      idle_sum             = 0;
      hold_sum             = 0;
    end
  endtask

  initial begin
    reset_scoreboard;
  end

  function integer key_of;
    input integer entry;
    begin
      key_of = ((cand_value_list[entry] ^ 16'h8000) << 12) | ((63 - cand_row_list[entry]) << 6) | (63 - cand_col_list[entry]);
    end
  endfunction

  reg [1023:0] taken;

  task sort_candidates;
    integer rank;
    begin
      taken = 1024'd0;
      sorted_count = (cand_count < 16) ? cand_count : 16;
      for (rank = 0; rank < sorted_count; rank = rank + 1) begin
        best = -1;
        for (index = 0; index < cand_count; index = index + 1) begin
          if (!taken[index] && ((best < 0) || (key_of(index) > key_of(best)))) begin
            best = index;
          end
        end
        taken[best] = 1'b1;
        sorted[rank] = best;
      end
      sorted_ready = 1;
      checks = checks + 1;
      if (sort_count !== sorted_count) begin
        $display("       sorter count %0d, reference %0d", sort_count, sorted_count);
        fail("sorter count differs from the reference");
      end
    end
  endtask

  function [7:0] quarter;
    input [5:0] position;
    input       up;
    input [1:0] grid_index;
    begin
      quarter = {position, 2'b00} + grid_index - (up ? 8'd1 : 8'd2);
    end
  endfunction

  task push_expected;
    input [63:0] record;
    begin
      expected_queue[queue_tail % 64] = record;
      queue_tail = queue_tail + 1;
    end
  endtask

  function integer ceil_shift;
    input [31:0] threshold;
    input integer shift;
    reg [63:0] wide;
    begin
      wide = threshold;
      if (shift >= 32) begin
        ceil_shift = (threshold != 0) ? 1 : 0;
      end else begin
        wide = (wide + (64'd1 << shift) - 64'd1) >> shift;
        ceil_shift = (wide > 64'h1ffff) ? 32'h1ffff : wide;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // pattern start
      if (u_sequencer.pattern_grant) begin
        if (pattern_active) begin
          fail("pattern granted while one is active");
        end
        pattern_active   = 1;
        pass_index       = 0;
        frame_set        = u_sequencer.pattern_frame_set;
        work_set         = u_sequencer.pattern_work_set;
        pattern_number   = u_sequencer.pattern_frame;
        exponent         = 0;
        threshold_shadow = cfg_threshold;
        power_shadow     = cfg_power;
        grant_time       = $time;
        cand_count       = 0;
        sorted_ready     = 0;
        refine_rank      = 0;
        done_time        = -1;
        idle_cycles      = 0;
        hold_cycles      = 0;
        checks = checks + 1;
        if (frame_set == work_set) begin
          fail("frame set and work set are the same");
        end
        for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
          if (written[frame_set][link_index] != pattern_number) begin
            $display("       set %0d link %0d holds frame %0d, pattern frame %0d", frame_set, link_index, written[frame_set][link_index], pattern_number);
            fail("pattern set does not hold one whole frame with its number");
          end
        end
        if ((processed_count > 0) && (pattern_number <= processed[processed_count - 1])) begin
          fail("frame numbers of patterns do not increase");
        end
        processed[processed_count] = pattern_number;
        processed_count = processed_count + 1;
      end

      // operation start
      if (seq_start) begin
        checks = checks + 1;
        if (!pattern_active) begin
          fail("seq_start outside a pattern");
        end
        if ((done_time >= 0) && (pass_index > 0)) begin
          if (pass_index < 27) begin
            change_cycles = change_cycles + ($time - done_time);
            change_count  = change_count + 1;
          end else begin
            refine_change_cycles = refine_change_cycles + ($time - done_time);
            refine_change_count  = refine_change_count + 1;
          end
        end
        scale_max = 0;
        for (index = 0; index < 4; index = index + 1) begin
          if (ch_scale[2*index +: 2] > scale_max) begin
            scale_max = ch_scale[2*index +: 2];
          end
        end
        if (pass_index < 26) begin
          if (pass_index < 6) begin
            start_op = 0;
            start_pass = pass_index;
          end else if (pass_index < 12) begin
            start_op = 1;
            start_pass = pass_index - 6;
          end else if (pass_index < 14) begin
            start_op = pass_index - 10;
            start_pass = 0;
          end else if (pass_index < 20) begin
            start_op = 4;
            start_pass = pass_index - 14;
          end else begin
            start_op = 5;
            start_pass = pass_index - 20;
          end
          start_shift = (pass_index == 0) ? 0 : scale_max;
          start_src   = (pass_index % 2 == 0) ? frame_set : work_set;
          start_dst   = (pass_index % 2 == 0) ? work_set : frame_set;
          if (start_op >= 4) begin
            exponent = exponent + start_shift;
          end
        end else begin
          start_op    = (pass_index == 26) ? 6 : 7;
          start_pass  = 0;
          start_shift = 0;
          start_src   = frame_set;
          start_dst   = seq_dst_set;
        end
        if ((seq_op !== start_op) || (seq_pass !== start_pass) || (seq_shift !== start_shift) || (seq_src_set !== start_src) || (seq_dst_set !== start_dst)) begin
          $display("       pass %0d: op %0d/%0d pass %0d/%0d shift %0d/%0d src %0d/%0d dst %0d/%0d", pass_index, seq_op, start_op, seq_pass, start_pass, seq_shift, start_shift, seq_src_set, start_src, seq_dst_set, start_dst);
          fail("operation fields differ from the schedule");
        end
        if (seq_power !== power_shadow) begin
          fail("seq_power is not the shadow taken at pattern start");
        end
        if (pass_index == 26) begin
          if (seq_threshold !== ceil_shift(threshold_shadow, exponent)) begin
            $display("       threshold %0d exponent %0d: got %0d", threshold_shadow, exponent, seq_threshold);
            fail("seq_threshold differs from ceil(THRESHOLD / 2^e)");
          end
        end
        if (pass_index > 26) begin
          if (!sorted_ready) begin
            sort_candidates;
          end
          index = sorted[refine_rank];
          if ((seq_peak_row !== cand_row_list[index]) || (seq_peak_col !== cand_col_list[index]) || (seq_peak_row_up !== cand_row_up_list[index]) || (seq_peak_col_up !== cand_col_up_list[index]) || (rec_value !== cand_value_list[index])) begin
            $display("       rank %0d: peak (%0d, %0d) value %0d, expected (%0d, %0d) value %0d", refine_rank, seq_peak_row, seq_peak_col, rec_value, cand_row_list[index], cand_col_list[index], cand_value_list[index]);
            fail("refined peak differs from the reference sort");
          end
          grid_count = 0;
        end
        start_peak      = {seq_peak_row, seq_peak_col, seq_peak_row_up, seq_peak_col_up};
        start_threshold = seq_threshold;
        pass_index = pass_index + 1;
        done_time  = -1;
      end

      // cycles in which no channel works, and hold cycles
      if (pattern_active) begin
        if (hold) begin
          hold_cycles = hold_cycles + 1;
        end else if (!(g_channel[0].u_channel.busy || g_channel[1].u_channel.busy || g_channel[2].u_channel.busy || g_channel[3].u_channel.busy)) begin
          idle_cycles = idle_cycles + 1;
        end
      end

      // fields stable while the channels run
      if (g_channel[0].u_channel.busy && !seq_start) begin
        if ((seq_op !== start_op) || (seq_shift !== start_shift) || (seq_src_set !== start_src) || (seq_pass !== start_pass)) begin
          fail("operation fields changed before done");
        end
        if ((start_op == 6) && (seq_threshold !== start_threshold)) begin
          fail("seq_threshold changed during NMS");
        end
        if ((start_op == 7) && ({seq_peak_row, seq_peak_col, seq_peak_row_up, seq_peak_col_up} !== start_peak)) begin
          fail("peak fields changed during refinement");
        end
      end
      if (ch_done[0] && !hold) begin
        done_time = $time;
      end

      // candidates
      for (index = 0; index < 4; index = index + 1) begin
        if (cand_valid[index] && cand_ready[index] && !hold) begin
          cand_value_list[cand_count]  = cand_value[16*index +: 16];
          cand_row_list[cand_count]    = cand_row[6*index +: 6];
          cand_col_list[cand_count]    = cand_col[6*index +: 6];
          cand_row_up_list[cand_count] = cand_row_up[index];
          cand_col_up_list[cand_count] = cand_col_up[index];
          cand_count = cand_count + 1;
        end
      end

      // empty pattern
      if (rec_empty) begin
        sort_candidates;
        checks = checks + 1;
        if (sorted_count != 0) begin
          fail("empty record with candidates kept");
        end
        push_expected({pattern_number[15:0], 4'd0, 1'b1, 1'b1, 42'd0});
      end

      // partial grids
      if (ref_valid[0] && !hold) begin
        grid[ref_index[3:0]] = $signed(ref_data[39:0]) + $signed(ref_data[79:40]) + $signed(ref_data[119:80]) + $signed(ref_data[159:120]);
        grid_count = grid_count + 1;
        if (grid_count == 16) begin
          best = 0;
          for (index = 1; index < 16; index = index + 1) begin
            if (grid[index] > grid[best]) begin
              best = index;
            end
          end
          index = sorted[refine_rank];
          push_expected({pattern_number[15:0], refine_rank[3:0], (refine_rank == sorted_count - 1) ? 1'b1 : 1'b0, 1'b0, exponent[5:0], 4'd0,
                         quarter(cand_row_list[index], cand_row_up_list[index], best[3:2]),
                         quarter(cand_col_list[index], cand_col_up_list[index], best[1:0]),
                         cand_value_list[index]});
          refine_rank = refine_rank + 1;
        end
      end
    end
  end

  // PEAK PORT
  reg        stalled_before;
  reg [63:0] data_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      stalled_before <= 1'b0;
    end else begin
      if (stalled_before && (!pk_valid || (pk_data !== data_before))) begin
        fail("pk_data changed while pk_ready was low");
      end
      stalled_before <= pk_valid & ~pk_ready;
      data_before    <= pk_data;
      if (pk_valid && pk_ready) begin
        checks = checks + 1;
        if (queue_head == queue_tail) begin
          fail("record without an expected record");
        end else begin
          if (pk_data !== expected_queue[queue_head % 64]) begin
            $display("       got %h expected %h", pk_data, expected_queue[queue_head % 64]);
            fail("record differs from the reference");
          end
          queue_head = queue_head + 1;
        end
        if (pk_data[43]) begin
          pattern_active  = 0;
          patterns_done   = patterns_done + 1;
          expected_cycles = $time - grant_time + 1;
          last_pattern_cycles = expected_cycles;
          overhead_count = overhead_count + 1;
          idle_sum       = idle_sum + idle_cycles;
          hold_sum       = hold_sum + hold_cycles;
        end
      end
    end
  end

  // HALTED AND COUNTERS
  always @(posedge clk) begin
    if (rst_n && (patterns_done > 0) && !pattern_active && (($time - grant_time) > expected_cycles + 4)) begin
      if (st_cycles != expected_cycles) begin
        $display("       CYCLES %0d, measured %0d", st_cycles, expected_cycles);
        fail("CYCLES differs from the measured pattern length");
      end
      if (st_patterns != patterns_done) begin
        fail("PATTERNS differs from the completed patterns");
      end
    end
    if (rst_n && pattern_active && st_halted) begin
      fail("HALTED during a pattern");
    end
  end

  // READY PATTERNS
  integer ready_mode;

  always @(posedge clk) begin
    if (ready_mode == 0) begin
      pk_ready <= 1'b1;
    end else if (ready_mode == 1) begin
      pk_ready <= ($urandom % 4) != 0;
    end else if (ready_mode == 3) begin
      pk_ready <= 1'b0;
    end
  end

  initial begin
    ready_mode = 0;
    forever begin
      @(posedge clk);
      if (ready_mode == 2) begin
        pk_ready <= 1'b0;
        wait_cycles(500 + $urandom % 2500);
        pk_ready <= 1'b1;
        wait_cycles(1 + $urandom % 40);
      end
    end
  end

  // CHANNEL SETTINGS
  task set_channels;
    input integer pass_cycles;
    input integer cand_max;
    input integer cand_gap;
    input integer ref_mode;
    begin
      g_channel[0].u_channel.pass_cycles = pass_cycles;
      g_channel[1].u_channel.pass_cycles = pass_cycles;
      g_channel[2].u_channel.pass_cycles = pass_cycles;
      g_channel[3].u_channel.pass_cycles = pass_cycles;
      g_channel[0].u_channel.cand_max = cand_max;
      g_channel[1].u_channel.cand_max = cand_max;
      g_channel[2].u_channel.cand_max = cand_max;
      g_channel[3].u_channel.cand_max = cand_max;
      g_channel[0].u_channel.cand_gap = cand_gap;
      g_channel[1].u_channel.cand_gap = cand_gap;
      g_channel[2].u_channel.cand_gap = cand_gap;
      g_channel[3].u_channel.cand_gap = cand_gap;
      g_channel[0].u_channel.ref_mode = ref_mode;
      g_channel[1].u_channel.ref_mode = ref_mode;
      g_channel[2].u_channel.ref_mode = ref_mode;
      g_channel[3].u_channel.ref_mode = ref_mode;
    end
  endtask

  task set_cap_rate;
    input integer rate;
    begin
      g_channel[0].u_channel.cap_rate = rate;
      g_channel[1].u_channel.cap_rate = rate;
      g_channel[2].u_channel.cap_rate = rate;
      g_channel[3].u_channel.cap_rate = rate;
    end
  endtask

  task set_ref_latency;
    input integer latency;
    begin
      g_channel[0].u_channel.ref_latency = latency;
      g_channel[1].u_channel.ref_latency = latency;
      g_channel[2].u_channel.ref_latency = latency;
      g_channel[3].u_channel.ref_latency = latency;
    end
  endtask

  task core_reset;
    begin
      @(posedge clk);
      rst_n <= 1'b0;
      wait_cycles(16);
      rst_n <= 1'b1;
      reset_scoreboard;
      clear_sets;
    end
  endtask

  // wait until no pattern runs and no set is ready
  task drain;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      while ((pattern_active || u_sequencer.u_frame_groups.set_ready != 3'd0 || u_sequencer.u_frame_groups.group_open != 2'd0) && (waited < limit)) begin
        @(posedge clk);
        waited = waited + 1;
      end
      wait_cycles(20);
      if (waited >= limit) begin
        fail("patterns did not drain");
      end
    end
  endtask

  task expect_counts;
    input integer frames;
    input integer drops;
    begin
      checks = checks + 1;
      if ((st_frames != frames) || (st_drops != drops)) begin
        $display("       FRAMES %0d DROPS %0d, expected %0d and %0d", st_frames, st_drops, frames, drops);
        fail("frame or drop count differs");
      end
      checks = checks + 1;
      if (st_frames != processed_count + st_drops) begin
        $display("       FRAMES %0d DROPS %0d processed %0d", st_frames, st_drops, processed_count);
        fail("frames are neither processed nor dropped");
      end
    end
  endtask

  task expect_processed;
    input [255:0] mask;
    integer entry;
    reg [255:0] seen;
    begin
      seen = 256'd0;
      for (entry = 0; entry < processed_count; entry = entry + 1) begin
        seen[processed[entry]] = 1'b1;
      end
      checks = checks + 1;
      if (seen !== mask) begin
        $display("       processed frames %b, expected %b", seen[15:0], mask[15:0]);
        fail("processed frames differ");
      end
    end
  endtask

  // TESTS
  reg [8*32-1:0] test_name;
  integer frame;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ops";
    end
    rst_n         = 1'b0;
    cfg_run       = 1'b1;
    cfg_threshold = 32'd1000;
    cfg_power     = 7'd16;
    frame_start   = 4'd0;
    frame_end     = 4'd0;
    frame_good    = 4'd0;
    link_reset    = 4'd0;
    pk_ready      = 1'b1;
    fault[0]      = 0;
    fault[1]      = 0;
    fault[2]      = 0;
    fault[3]      = 0;
    fault_at      = 0;
    fixed_skew;
    set_channels(48, 12, 3, 0);
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(10);

    if (test_name == "ops") begin
      // frames 12,000 cycles apart, new threshold and power every frame,
      // all four starts of frame 0 in one cycle
      for (frame = 0; frame < 6; frame = frame + 1) begin
        random_skew((frame == 0) ? 0 : 318);
        cfg_threshold = (frame == 5) ? 32'hffffffff : ($urandom % (1 << (4 * frame + 4)));
        cfg_power     = $urandom % 65;
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(20000);
      expect_counts(6, 0);
      expect_processed(256'h3f);
    end else if (test_name == "skew_free") begin
      // the pattern on frame 0 waits at the peak port until link 0 has
      // started frame 2, so the sets free up between the starts of frame 2
      fixed_skew;
      set_channels(48, 1, 3, 0);
      frame_after(0, 12000);
      ready_mode = 3;
      frame_after(1, 8000);
      set_channels(48, 12, 3, 0);
      wait_cycles(4000);
      frame_after(2, LINK_SKEW / 2);
      ready_mode = 0;
      wait_cycles(12000 - LINK_SKEW / 2);
      frame_after(3, 12000);
      frame_after(4, 12000);
      drain(40000);
      expect_counts(5, 1);
      expect_processed(256'h1b);
    end else if (test_name == "link_reset") begin
      // link 2 reset in frame 1, link 0 reset after its end of frame 3
      // while link 3 still captures
      for (frame = 0; frame < 6; frame = frame + 1) begin
        random_skew(318);
        fault[2] = (frame == 1) ? 1 : 0;
        fault[0] = (frame == 3) ? 5 : 0;
        fault_at = (frame == 3) ? 50 : 5000;
        if (frame == 3) begin
          fixed_skew;
        end
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(40000);
      expect_counts(6, 3);
      expect_processed(256'h31);
    end else if (test_name == "third_group") begin
      // links of frame 1 start further apart than the join window, so each
      // of links 0, 1 and 2 opens a group and the third closes the first
      frame_after(0, 12000);
      skew[0] = 0;
      skew[1] = 5400;
      skew[2] = 10800;
      skew[3] = 10900;
      frame_after(1, 24000);
      fixed_skew;
      frame_after(4, 12000);
      frame_after(5, 12000);
      drain(40000);
      expect_counts(6, 4);
      expect_processed(256'h21);
    end else if (test_name == "stopped_link") begin
      random_skew(318);
      for (frame = 0; frame < 6; frame = frame + 1) begin
        random_skew(318);
        fault[3] = (frame == 1) ? 2 : ((frame == 2) ? 4 : 0);
        fault_at = 3000;
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(40000);
      expect_counts(6, 2);
      expect_processed(256'h39);
    end else if (test_name == "restart") begin
      random_skew(318);
      for (frame = 0; frame < 4; frame = frame + 1) begin
        fault[1] = (frame == 1) ? 3 : 0;
        fault_at = 4000;
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(40000);
      expect_counts(4, 1);
      expect_processed(256'hd);
    end else if (test_name == "back_to_back") begin
      // patterns about as long as a frame, frames 11,000 cycles apart
      set_channels(256, 16, 2, 0);
      set_ref_latency(1580);
      ready_mode = 1;
      for (frame = 0; frame < 12; frame = frame + 1) begin
        random_skew(100);
        frame_after(frame, 11000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(60000);
      expect_counts(12, 12 - processed_count);
      checks = checks + 1;
      if (processed_count < 4) begin
        fail("too few patterns processed back to back");
      end
    end else if (test_name == "sorter") begin
      set_channels(24, 60, 1, 1);
      set_cap_rate(25);
      for (frame = 0; frame < 6; frame = frame + 1) begin
        // odd frames give dense candidates with many equal values
        g_channel[0].u_channel.tie_rate = (frame % 2) ? 32 : 4;
        g_channel[1].u_channel.tie_rate = (frame % 2) ? 32 : 4;
        g_channel[2].u_channel.tie_rate = (frame % 2) ? 32 : 4;
        g_channel[3].u_channel.tie_rate = (frame % 2) ? 32 : 4;
        random_skew(318);
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(40000);
      expect_counts(6, 0);
    end else if (test_name == "pk_stall") begin
      set_channels(48, 20, 2, 0);
      set_cap_rate(12);
      ready_mode = 2;
      for (frame = 0; frame < 6; frame = frame + 1) begin
        random_skew(318);
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(80000);
      expect_counts(6, 6 - processed_count);
    end else if (test_name == "empty") begin
      set_channels(48, 0, 3, 0);
      for (frame = 0; frame < 3; frame = frame + 1) begin
        random_skew(318);
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(20000);
      expect_counts(3, 0);
      expect_processed(256'h7);
    end else if (test_name == "halt") begin
      // RUN cleared during the pattern of frame 1 and set again at the
      // first start of frame 5, which finds no free set
      for (frame = 0; frame < 8; frame = frame + 1) begin
        random_skew(318);
        if (frame == 2) begin
          cfg_run = 1'b0;
        end
        if (frame == 5) begin
          checks = checks + 1;
          if (!st_halted) begin
            fail("HALTED low with RUN clear and no pattern");
          end
          cfg_run = 1'b1;
        end
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(40000);
      expect_counts(8, 2);
      expect_processed(256'hcf);
    end else if (test_name == "core_reset") begin
      for (frame = 0; frame < 3; frame = frame + 1) begin
        random_skew(100);
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 300);
      core_reset;
      for (frame = 0; frame < 3; frame = frame + 1) begin
        random_skew(100);
        frame_after(frame, 12000);
      end
      wait_cycles(FRAME_CYCLES + 400);
      drain(40000);
      expect_counts(3, 0);
      expect_processed(256'h7);
    end else begin
      fail("unknown test");
    end

    if (queue_head != queue_tail) begin
      fail("expected records left over");
    end
    if (change_count > 0) begin
      $display("FIGURE %0s pass_change_cycles %0d.%02d", test_name, change_cycles / change_count, (100 * change_cycles / change_count) % 100);
    end
    if (refine_change_count > 0) begin
      $display("FIGURE %0s refine_change_cycles %0d.%02d", test_name, refine_change_cycles / refine_change_count, (100 * refine_change_cycles / refine_change_count) % 100);
    end
    if (overhead_count > 0) begin
      $display("FIGURE %0s idle_cycles_per_pattern %0d hold_cycles_per_pattern %0d last_pattern_cycles %0d", test_name, idle_sum / overhead_count, hold_sum / overhead_count, last_pattern_cycles);
    end
    $display("RESULT %0s: %0d patterns, %0d checks, %0d errors", test_name, patterns_done, checks, errors);
    $finish;
  end

  initial begin
    #20000000;
    fail("time limit");
    $display("RESULT %0s: %0d checks, %0d errors", test_name, checks, errors);
    $finish;
  end

endmodule
