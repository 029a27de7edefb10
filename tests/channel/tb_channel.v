`timescale 1ns / 1ps

module tb_channel;

  // The harness overrides this to cover both sizes of the channel.
  parameter integer BUTTERFLIES = 2;

  localparam integer CORE_HALF = 5;
  localparam integer RX_HALF = 12;
  localparam integer PASS_TIMEOUT = 4000;
  localparam integer NMS_TIMEOUT = 20000;
  localparam integer REFINE_TIMEOUT = 4000;

  // CLOCKS AND RESET
  reg core_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg rx_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) rx_clk = ~rx_clk;

  // SEQUENCER SIGNALS
  reg        seq_start = 1'b0;
  reg [2:0]  seq_op = 3'd0;
  reg [2:0]  seq_pass = 3'd0;
  reg [1:0]  seq_shift = 2'd0;
  reg [1:0]  seq_src_set = 2'd0;
  reg [1:0]  seq_dst_set = 2'd1;
  reg [6:0]  seq_power = 7'd0;
  reg [16:0] seq_threshold = 17'd0;
  reg [5:0]  seq_peak_row = 6'd0;
  reg [5:0]  seq_peak_col = 6'd0;
  reg        seq_peak_row_up = 1'b0;
  reg        seq_peak_col_up = 1'b0;
  reg        seq_stall = 1'b0;
  reg        hold_seen = 1'b0;
  reg        ready_random = 1'b1;

  // CHANNEL PORTS
  wire [3:0]   mem_rd_en;
  wire [7:0]   mem_rd_set;
  wire [7:0]   mem_rd_bank;
  wire [31:0]  mem_rd_addr;
  reg  [127:0] mem_rd_data [0:3];
  wire [3:0]   mem_wr_en;
  wire [7:0]   mem_wr_set;
  wire [7:0]   mem_wr_bank;
  wire [31:0]  mem_wr_addr;
  wire [511:0] mem_wr_data;
  wire [3:0]   seq_done;
  wire [7:0]   seq_scale;
  wire [3:0]   cand_valid;
  wire [23:0]  cand_row;
  wire [23:0]  cand_col;
  wire [63:0]  cand_value;
  wire [3:0]   cand_row_up;
  wire [3:0]   cand_col_up;
  wire [3:0]   ref_valid;
  wire [15:0]  ref_index;
  wire [159:0] ref_data;
  wire [3:0]   cap_req;
  wire         cand_ready = ready_random & ~hold_seen;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      wire [2:0] scan_out;

      bdd_channel #(
        .BUTTERFLIES (BUTTERFLIES)
      ) u_channel (
        .rx_clk          (rx_clk),
        .rx_rst_n        (rx_rst_n),
        .rx_data         (4'd0),
        .rx_frame        (1'b0),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .mem_rd_en       (mem_rd_en[channel]),
        .mem_rd_set      (mem_rd_set[2*channel+1:2*channel]),
        .mem_rd_bank     (mem_rd_bank[2*channel+1:2*channel]),
        .mem_rd_addr     (mem_rd_addr[8*channel+7:8*channel]),
        .mem_rd_data     (mem_rd_data[channel]),
        .mem_wr_en       (mem_wr_en[channel]),
        .mem_wr_set      (mem_wr_set[2*channel+1:2*channel]),
        .mem_wr_bank     (mem_wr_bank[2*channel+1:2*channel]),
        .mem_wr_addr     (mem_wr_addr[8*channel+7:8*channel]),
        .mem_wr_data     (mem_wr_data[128*channel+127:128*channel]),
        .seq_channel     (channel[1:0]),
        .seq_start       (seq_start),
        .seq_op          (seq_op),
        .seq_pass        (seq_pass),
        .seq_shift       (seq_shift),
        .seq_src_set     (seq_src_set),
        .seq_dst_set     (seq_dst_set),
        .seq_power       (seq_power),
        .seq_threshold   (seq_threshold),
        .seq_peak_row    (seq_peak_row),
        .seq_peak_col    (seq_peak_col),
        .seq_peak_row_up (seq_peak_row_up),
        .seq_peak_col_up (seq_peak_col_up),
        .seq_stall       (seq_stall),
        .seq_cap_en      (1'b0),
        .seq_cap_set     (2'd2),
        .seq_done        (seq_done[channel]),
        .seq_scale       (seq_scale[2*channel+1:2*channel]),
        .seq_cap_req     (cap_req[channel]),
        .seq_frame_start (),
        .seq_frame_end   (),
        .seq_frame_good  (),
        .seq_link_reset  (),
        .cand_valid      (cand_valid[channel]),
        .cand_ready      (cand_ready),
        .cand_row        (cand_row[6*channel+5:6*channel]),
        .cand_col        (cand_col[6*channel+5:6*channel]),
        .cand_value      (cand_value[16*channel+15:16*channel]),
        .cand_row_up     (cand_row_up[channel]),
        .cand_col_up     (cand_col_up[channel]),
        .ref_valid       (ref_valid[channel]),
        .ref_index       (ref_index[4*channel+3:4*channel]),
        .ref_data        (ref_data[40*channel+39:40*channel]),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (3'd0),
        .scan_out        (scan_out)
      );
    end
  endgenerate

  // BANK MODEL
  // Sixteen macros, index {set, bank, address}. Read data is driven for the
  // one cycle after the read and is unknown otherwise.
  reg [127:0] memory [0:4095];
  integer     conflicts = 0;
  integer     cycle = 0;
  integer     hold_cycles = 0;

  reg [15:0] used;
  integer    port;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    used = 16'd0;
    for (port = 0; port < 4; port = port + 1) begin
      if (mem_rd_en[port]) begin
        if (used[{mem_rd_set[2*port+:2], mem_rd_bank[2*port+:2]}]) begin
          conflicts = conflicts + 1;
          if (conflicts <= 5) begin
            $display("CONFLICT cycle %0d: read of channel %0d on set %0d bank %0d", cycle, port, mem_rd_set[2*port+:2], mem_rd_bank[2*port+:2]);
          end
        end
        used[{mem_rd_set[2*port+:2], mem_rd_bank[2*port+:2]}] = 1'b1;
        mem_rd_data[port] <= memory[{mem_rd_set[2*port+:2], mem_rd_bank[2*port+:2], mem_rd_addr[8*port+:8]}];
      end else begin
        mem_rd_data[port] <= {128{1'bx}};
      end
    end
    for (port = 0; port < 4; port = port + 1) begin
      if (mem_wr_en[port]) begin
        if (used[{mem_wr_set[2*port+:2], mem_wr_bank[2*port+:2]}]) begin
          conflicts = conflicts + 1;
          if (conflicts <= 5) begin
            $display("CONFLICT cycle %0d: write of channel %0d on set %0d bank %0d", cycle, port, mem_wr_set[2*port+:2], mem_wr_bank[2*port+:2]);
          end
        end
        used[{mem_wr_set[2*port+:2], mem_wr_bank[2*port+:2]}] = 1'b1;
        memory[{mem_wr_set[2*port+:2], mem_wr_bank[2*port+:2], mem_wr_addr[8*port+:8]}] <= mem_wr_data[128*port+:128];
      end
    end
  end

  // STALL AND READY STIMULUS
  integer stall_percent = 0;
  integer ready_percent = 100;
  integer seed = 1;

  always @(posedge core_clk) begin
    if (core_rst_n && !seq_stall && (($unsigned($random(seed)) % 100) < stall_percent)) begin
      seq_stall <= 1'b1;
    end else begin
      seq_stall <= 1'b0;
    end
    hold_seen <= seq_stall;
    if (seq_stall) begin
      hold_cycles <= hold_cycles + 1;
    end
    ready_random <= (($unsigned($random(seed)) % 100) < ready_percent);
  end

  // RESULT BOOKKEEPING
  string  data_dir;
  integer passed = 0;
  integer failed = 0;

  task check;
    input string name;
    input        ok;
    begin
      if (ok) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
    end
  endtask

  // OPERATIONS
  reg [3:0] done_seen;
  integer   done_cycle [0:3];
  integer   start_cycle;
  integer   start_holds;
  integer   advancing;
  integer   wait_count;
  reg       lockstep;
  reg [1:0] level;

  task run_operation;
    input [2:0] op;
    input [2:0] pass;
    input [1:0] shift;
    input [1:0] source;
    input [1:0] destination;
    input integer timeout;
    output       finished;
    integer      index;
    begin
      @(posedge core_clk);
      #1;
      seq_op = op;
      seq_pass = pass;
      seq_shift = shift;
      seq_src_set = source;
      seq_dst_set = destination;
      seq_start = 1'b1;
      @(posedge core_clk);
      #1;
      seq_start = 1'b0;
      done_seen = 4'd0;
      wait_count = 0;
      level = 2'd0;
      while ((done_seen != 4'hf) && (wait_count < timeout)) begin
        @(posedge core_clk);
        wait_count = wait_count + 1;
        for (index = 0; index < 4; index = index + 1) begin
          if (seq_done[index]) begin
            done_seen[index] = 1'b1;
            done_cycle[index] = cycle;
            if (seq_scale[2*index+:2] > level) begin
              level = seq_scale[2*index+:2];
            end
          end
        end
      end
      advancing = cycle - start_cycle - (hold_cycles - start_holds);
      finished = (done_seen == 4'hf);
      lockstep = finished && (done_cycle[0] == done_cycle[1]) && (done_cycle[1] == done_cycle[2]) && (done_cycle[2] == done_cycle[3]);
    end
  endtask

  // PASS RESULT CHECK
  reg [31:0] expected_points [0:4095];
  integer    mismatches;

  task compare_set;
    input [1:0] set;
    input integer pass_index;
    reg   [127:0] word;
    reg   [31:0]  actual;
    integer       row;
    integer       col;
    begin
      $readmemh($sformatf("%0s/pass_%02d.hex", data_dir, pass_index), expected_points);
      mismatches = 0;
      for (row = 0; row < 64; row = row + 1) begin
        for (col = 0; col < 64; col = col + 1) begin
          word = memory[{set, 2'(((row >> 1) + (col >> 1)) % 4), 5'(row >> 1), 3'(col >> 3)}];
          actual = word[32 * (2 * (row % 2) + (col % 2)) +: 32];
          if (actual !== expected_points[64 * row + col]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 4) begin
              $display("  pass %0d point (%0d, %0d): rtl %08x model %08x", pass_index, row, col, actual, expected_points[64 * row + col]);
            end
          end
        end
      end
    end
  endtask

  task load_set;
    input [1:0] set;
    input integer pass_index;
    reg   [127:0] word;
    integer       row;
    integer       col;
    begin
      @(posedge core_clk);
      #1;
      $readmemh($sformatf("%0s/pass_%02d.hex", data_dir, pass_index), expected_points);
      for (row = 0; row < 64; row = row + 1) begin
        for (col = 0; col < 64; col = col + 1) begin
          word = memory[{set, 2'(((row >> 1) + (col >> 1)) % 4), 5'(row >> 1), 3'(col >> 3)}];
          word[32 * (2 * (row % 2) + (col % 2)) +: 32] = expected_points[64 * row + col];
          memory[{set, 2'(((row >> 1) + (col >> 1)) % 4), 5'(row >> 1), 3'(col >> 3)}] = word;
        end
      end
    end
  endtask

  // MAIN SEQUENCE
  reg [31:0] settings [0:18];
  reg [3:0]  levels [0:25];
  reg        finished;
  integer    pass_index;
  integer    pass_cycles [0:25];
  integer    nms_cycles;
  integer    refine_longest;
  integer    refine_ceiling;
  integer    fft_floor;
  integer    fft_shortest;
  integer    fft_longest;
  integer    pass_floor;
  integer    slow_passes;
  integer    pattern_cycles;
  integer    pattern_budget;
  integer    pattern_limit;
  reg [2:0]  op;
  reg [2:0]  pass;
  reg [1:0]  shift;
  integer    peak;
  integer    peaks;
  integer    refine_cycles;

  // NMS candidate matching
  integer expected_count;
  integer expected_channel [0:4095];
  integer expected_row [0:4095];
  integer expected_col [0:4095];
  integer expected_value [0:4095];
  integer expected_row_up [0:4095];
  integer expected_col_up [0:4095];
  reg     expected_used [0:4095];
  integer received;
  integer unmatched;
  reg     collect_candidates = 1'b0;

  integer search;
  reg     found;

  always @(posedge core_clk) begin
    if (collect_candidates) begin
      for (port = 0; port < 4; port = port + 1) begin
        if (cand_valid[port] && cand_ready) begin
          received = received + 1;
          found = 1'b0;
          for (search = 0; search < expected_count; search = search + 1) begin
            if (!found && !expected_used[search] && expected_channel[search] == port
                && expected_row[search] == cand_row[6*port+:6] && expected_col[search] == cand_col[6*port+:6]
                && expected_value[search] == cand_value[16*port+:16]
                && expected_row_up[search] == cand_row_up[port] && expected_col_up[search] == cand_col_up[port]) begin
              expected_used[search] = 1'b1;
              found = 1'b1;
            end
          end
          if (!found) begin
            unmatched = unmatched + 1;
            if (unmatched <= 4) begin
              $display("  candidate not in model: channel %0d row %0d col %0d value %0d", port,
                       cand_row[6*port+:6], cand_col[6*port+:6], $signed(cand_value[16*port+:16]));
            end
          end
        end
      end
    end
  end

  // Partial grid matching
  reg [39:0] expected_partial [0:15][0:3][0:15];
  reg [15:0] partial_seen [0:3];
  integer    partial_errors;
  integer    partial_lockstep_errors;
  reg        collect_partials = 1'b0;
  integer    current_peak = 0;

  always @(posedge core_clk) begin
    if (collect_partials && !hold_seen) begin
      if (ref_valid != 4'h0 && ref_valid != 4'hf) begin
        partial_lockstep_errors = partial_lockstep_errors + 1;
      end
      for (port = 0; port < 4; port = port + 1) begin
        if (ref_valid[port]) begin
          partial_seen[port][ref_index[4*port+:4]] = 1'b1;
          if (ref_data[40*port+:40] !== expected_partial[current_peak][port][ref_index[4*port+:4]]) begin
            partial_errors = partial_errors + 1;
            if (partial_errors <= 4) begin
              $display("  peak %0d channel %0d index %0d: rtl %010x model %010x", current_peak, port,
                       ref_index[4*port+:4], ref_data[40*port+:40], expected_partial[current_peak][port][ref_index[4*port+:4]]);
            end
          end
        end
      end
    end
  end

  integer file;
  integer status;
  integer field [0:5];
  reg [39:0] partial_value;

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = ".";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("channel harness: data %0s, stall %0d%%, ready %0d%%, seed %0d", data_dir, stall_percent, ready_percent, seed);

    $readmemh($sformatf("%0s/mem_init.hex", data_dir), memory);
    $readmemh($sformatf("%0s/settings.hex", data_dir), settings);
    $readmemh($sformatf("%0s/levels.hex", data_dir), levels);
    seq_threshold = settings[0][16:0];
    seq_power = settings[1][6:0];
    peaks = settings[2];

    repeat (20) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // FFT AND HYBRID PASSES
    shift = 2'd0;
    for (pass_index = 0; pass_index < 26; pass_index = pass_index + 1) begin
      if (pass_index < 6) begin
        op = 3'd0;
        pass = pass_index;
      end else if (pass_index < 12) begin
        op = 3'd1;
        pass = pass_index - 6;
      end else if (pass_index == 12) begin
        op = 3'd2;
        pass = 3'd0;
      end else if (pass_index == 13) begin
        op = 3'd3;
        pass = 3'd0;
      end else if (pass_index < 20) begin
        op = 3'd4;
        pass = pass_index - 14;
      end else begin
        op = 3'd5;
        pass = pass_index - 20;
      end
      start_cycle = cycle;
      start_holds = hold_cycles;
      run_operation(op, pass, shift, pass_index % 2, 1 - pass_index % 2, PASS_TIMEOUT, finished);
      if (!finished) begin
        check($sformatf("pass %02d op %0d: done within %0d cycles", pass_index, op, PASS_TIMEOUT), 1'b0);
        pass_cycles[pass_index] = PASS_TIMEOUT;
      end else begin
        compare_set(1 - pass_index % 2, pass_index);
        $display("  pass %02d op %0d pass %0d shift %0d: %0d cycles, level %0d (model %0d), %0d mismatches",
                 pass_index, op, pass, shift, done_cycle[0] - start_cycle, level, levels[pass_index], mismatches);
        check($sformatf("pass %02d matches the model", pass_index), mismatches == 0 && level == levels[pass_index] && lockstep);
        pass_cycles[pass_index] = advancing;
      end

      // A failed pass leaves the model's points and level behind it, so that
      // every later pass, the NMS and the refinement are judged on their own.
      if (!finished || mismatches != 0 || level != levels[pass_index]) begin
        load_set(1 - pass_index % 2, pass_index);
        level = levels[pass_index];
        $display("  pass %02d: set %0d reloaded from the model", pass_index, 1 - pass_index % 2);
      end
      shift = level;
    end

    // NMS
    expected_count = 0;
    file = $fopen($sformatf("%0s/expected_candidates.txt", data_dir), "r");
    while (file != 0 && !$feof(file)) begin
      status = $fscanf(file, "%d %d %d %d %d %d\n", field[0], field[1], field[2], field[3], field[4], field[5]);
      if (status == 6) begin
        expected_channel[expected_count] = field[0];
        expected_row[expected_count] = field[1] % 64;
        expected_col[expected_count] = field[2] % 64;
        expected_value[expected_count] = field[3];
        expected_row_up[expected_count] = field[4];
        expected_col_up[expected_count] = field[5];
        expected_used[expected_count] = 1'b0;
        expected_count = expected_count + 1;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    received = 0;
    unmatched = 0;
    collect_candidates = 1'b1;
    start_cycle = cycle;
    start_holds = hold_cycles;
    run_operation(3'd6, 3'd0, 2'd0, 2'd0, 2'd1, NMS_TIMEOUT, finished);
    nms_cycles = advancing;
    repeat (2) @(posedge core_clk);
    collect_candidates = 1'b0;
    $display("  nms: %0d cycles, %0d candidates (model %0d), %0d unmatched", cycle - start_cycle, received, expected_count, unmatched);
    check("nms candidates match the model", finished && unmatched == 0 && received == expected_count);

    // REFINEMENT
    begin
      file = $fopen($sformatf("%0s/expected_partials.txt", data_dir), "r");
      while (file != 0 && !$feof(file)) begin
        status = $fscanf(file, "%d %d %d %h\n", field[0], field[1], field[2], partial_value);
        if (status == 4) begin
          expected_partial[field[0]][field[1]][field[2]] = partial_value;
        end
      end
      if (file != 0) begin
        $fclose(file);
      end
      refine_longest = 0;
      for (peak = 0; peak < peaks; peak = peak + 1) begin
        @(posedge core_clk);
        #1;
        seq_peak_row = settings[3 + peak][5:0];
        seq_peak_col = settings[3 + peak][11:6];
        seq_peak_row_up = settings[3 + peak][12];
        seq_peak_col_up = settings[3 + peak][13];
        current_peak = peak;
        partial_errors = 0;
        partial_lockstep_errors = 0;
        for (port = 0; port < 4; port = port + 1) begin
          partial_seen[port] = 16'd0;
        end
        collect_partials = 1'b1;
        start_cycle = cycle;
        start_holds = hold_cycles;
        run_operation(3'd7, 3'd0, 2'd0, 2'd0, 2'd1, REFINE_TIMEOUT, finished);
        repeat (2) @(posedge core_clk);
        collect_partials = 1'b0;
        refine_cycles = done_cycle[0] - start_cycle;
        refine_longest = (advancing > refine_longest) ? advancing : refine_longest;
        $display("  refine peak %0d at (%0d, %0d): %0d cycles, %0d value errors", peak, settings[3 + peak][5:0],
                 settings[3 + peak][11:6], refine_cycles, partial_errors);
        check($sformatf("refine peak %0d matches the model", peak), finished && lockstep && partial_errors == 0
              && partial_lockstep_errors == 0 && partial_seen[0] == 16'hffff && partial_seen[1] == 16'hffff
              && partial_seen[2] == 16'hffff && partial_seen[3] == 16'hffff);
      end
    end

    // CYCLE BUDGET
    // Cycles are counted without hold cycles. A channel's pass is 512
    // butterflies, or 1,024 multiplies in a hybrid pass, and each butterfly
    // takes one a cycle, which sets the floor of a pass. A pattern of 16 peaks
    // is the passes, the NMS and 16 of the longest refinement seen. Its budget
    // is 2,600 cycles for NMS, sorting and pass changes plus 33,280 for the
    // FFT, hybrid and refinement phases, and those phases double with one
    // butterfly. One butterfly is accepted at 92,000 cycles, two at 46,000.
    fft_floor = 512 / BUTTERFLIES;
    fft_shortest = PASS_TIMEOUT;
    fft_longest = 0;
    slow_passes = 0;
    pattern_cycles = 0;
    for (pass_index = 0; pass_index < 26; pass_index = pass_index + 1) begin
      pass_floor = (pass_index == 12 || pass_index == 13) ? 2 * fft_floor : fft_floor;
      if (pass_cycles[pass_index] < pass_floor) begin
        slow_passes = slow_passes + 1;
      end
      if (pass_index != 12 && pass_index != 13) begin
        fft_shortest = (pass_cycles[pass_index] < fft_shortest) ? pass_cycles[pass_index] : fft_shortest;
        fft_longest = (pass_cycles[pass_index] > fft_longest) ? pass_cycles[pass_index] : fft_longest;
      end
      pattern_cycles = pattern_cycles + pass_cycles[pass_index];
    end
    $display("  fft passes %0d to %0d cycles, hybrid %0d and %0d, %0d below the floor of %0d and %0d",
             fft_shortest, fft_longest, pass_cycles[12], pass_cycles[13], slow_passes, fft_floor, 2 * fft_floor);
    check("passes no shorter than the butterflies allow", slow_passes == 0);

    refine_ceiling = 1632 * 2 / BUTTERFLIES;
    $display("  refinement at most %0d cycles a peak, ceiling %0d", refine_longest, refine_ceiling);
    check("refinement within the budget a peak", refine_longest <= refine_ceiling);

    pattern_budget = 2600 + 33280 * 2 / BUTTERFLIES;
    pattern_limit = 46000 * 2 / BUTTERFLIES;
    pattern_cycles = pattern_cycles + nms_cycles + 16 * ((peaks > 0) ? refine_longest : refine_ceiling);
    $display("  pattern of 16 peaks: %0d cycles, budget %0d, limit %0d", pattern_cycles, pattern_budget, pattern_limit);
    check("pattern within the budget", pattern_cycles <= pattern_budget);
    check("pattern within the limit", pattern_cycles <= pattern_limit);

    // BANK ACCESS RULE
    $display("  %0d hold cycles, %0d bank conflicts", hold_cycles, conflicts);
    check("no two accesses to one macro in one cycle", conflicts == 0);
    check("stall pulses were injected as requested", (stall_percent == 0) == (hold_cycles == 0));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
