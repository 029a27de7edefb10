`timescale 1ns/1ps

module tb_nms_refine;

  parameter LATENCY = 3;     // multiplier latency in advancing cycles
  parameter BUTTERFLIES = 2;
  parameter SEED    = 1;
  parameter TIMEOUT = 20000; // cycles per operation

  reg clk = 1'b0;
  always #0.4715 clk = ~clk;

  reg rst_n = 1'b0;

  // CASE FILES
  reg [31:0] map_word [0:4095];   // {im, re}, row-major
  reg [31:0] peak_word [0:63];    // {col_up, row_up, col, row}
  reg [31:0] settings [0:3];      // threshold, peak count

  reg [1023:0] directory;
  integer      seed;
  integer      random_holds;
  integer      random_ready;
  integer      slow_ready;
  integer      errors;
  integer      nms_file;
  integer      refine_file;
  integer      cycle;
  integer      peak_number;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/nms_refine/random";
    end
    random_holds = !$test$plusargs("steady");
    random_ready = !$test$plusargs("steady");
    slow_ready = $test$plusargs("slow");
    seed = SEED;
    errors = 0;
    $readmemh({directory, "/map.hex"}, map_word);
    $readmemh({directory, "/peaks.hex"}, peak_word);
    $readmemh({directory, "/settings.hex"}, settings);
  end

  // SEQUENCER AND CONTROL MODEL
  // hold is a registered stall, never in two consecutive cycles. The slot
  // counter counts advancing cycles and is common to the four channels.
  reg       hold;
  reg [1:0] slot_count;
  reg       nms_start;
  reg       refine_start;
  reg [16:0] threshold;
  reg [5:0]  peak_row;
  reg [5:0]  peak_col;
  reg        peak_row_up;
  reg        peak_col_up;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      hold <= 1'b0;
      slot_count <= 2'd0;
    end else begin
      hold <= ~hold & random_holds & (($random(seed) & 7) == 0);
      if (!hold) begin
        slot_count <= slot_count + 2'd1;
      end
    end
  end

  function [127:0] tile_word;
    input [1:0] bank;
    input [7:0] address;
    reg [4:0] tile_row;
    reg [4:0] tile_col;
    integer   point;
    begin
      tile_row = address[7:3];
      tile_col = {address[2:0], bank - tile_row[1:0]};
      for (point = 0; point < 4; point = point + 1) begin
        tile_word[32 * point +: 32] = map_word[(2 * tile_row + point / 2) * 64 + 2 * tile_col + point % 2];
      end
    end
  endfunction

  // CHANNELS
  wire [3:0] nms_done;
  wire [3:0] refine_done;
  wire [3:0] ref_valid_all;
  wire [3:0] nms_bank_hit;
  wire [3:0] refine_bank_hit;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : lane
      wire [1:0] rd_slot = c[1:0] + slot_count;

      // READ PORT
      // Three stages that advance with the channel. In hold cycles the
      // valid strobe and data are scrambled, so a unit that samples them
      // there fails.
      wire         nms_rd_en;
      wire [1:0]   nms_rd_bank;
      wire [7:0]   nms_rd_addr;
      wire         refine_rd_en;
      wire [1:0]   refine_rd_bank;
      wire [7:0]   refine_rd_addr;
      reg  [10:0]  nms_pipe [0:2];
      reg  [10:0]  refine_pipe [0:2];
      reg          scramble;
      reg  [127:0] noise;

      always @(posedge clk) begin
        scramble <= $random(seed);
        noise <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        if (!rst_n) begin
          nms_pipe[0] <= 11'd0;
          nms_pipe[1] <= 11'd0;
          nms_pipe[2] <= 11'd0;
          refine_pipe[0] <= 11'd0;
          refine_pipe[1] <= 11'd0;
          refine_pipe[2] <= 11'd0;
        end else if (!hold) begin
          nms_pipe[0] <= {nms_rd_en, nms_rd_bank, nms_rd_addr};
          nms_pipe[1] <= nms_pipe[0];
          nms_pipe[2] <= nms_pipe[1];
          refine_pipe[0] <= {refine_rd_en, refine_rd_bank, refine_rd_addr};
          refine_pipe[1] <= refine_pipe[0];
          refine_pipe[2] <= refine_pipe[1];
        end
      end

      wire         nms_rd_valid    = hold ? scramble : nms_pipe[2][10];
      wire [127:0] nms_rd_data     = hold ? noise : tile_word(nms_pipe[2][9:8], nms_pipe[2][7:0]);
      wire         refine_rd_valid = hold ? scramble : refine_pipe[2][10];
      wire [127:0] refine_rd_data  = hold ? noise : tile_word(refine_pipe[2][9:8], refine_pipe[2][7:0]);

      assign nms_bank_hit[c]    = ~hold & nms_rd_en & (nms_rd_bank != rd_slot);
      assign refine_bank_hit[c] = ~hold & refine_rd_en & (refine_rd_bank != rd_slot);

      // NMS
      reg         cand_ready;
      wire        cand_valid;
      wire [5:0]  cand_row;
      wire [5:0]  cand_col;
      wire [15:0] cand_value;
      wire        cand_row_up;
      wire        cand_col_up;
      reg  [29:0] cand_last;
      reg         cand_waiting;
      integer     cand_count;
      integer     full_count;

      always @(posedge clk) begin
        cand_ready <= ~random_ready | (slow_ready ? (($random(seed) & 15) == 0) : (($random(seed) & 3) != 0));
      end

      bdd_nms u_nms (
        .clk         (clk),
        .rst_n       (rst_n),
        .hold        (hold),
        .start       (nms_start),
        .channel     (c[1:0]),
        .threshold   (threshold),
        .rd_slot     (rd_slot),
        .rd_en       (nms_rd_en),
        .rd_bank     (nms_rd_bank),
        .rd_addr     (nms_rd_addr),
        .rd_valid    (nms_rd_valid),
        .rd_data     (nms_rd_data),
        .cand_valid  (cand_valid),
        .cand_ready  (cand_ready & ~hold),
        .cand_row    (cand_row),
        .cand_col    (cand_col),
        .cand_value  (cand_value),
        .cand_row_up (cand_row_up),
        .cand_col_up (cand_col_up),
        .done        (nms_done[c])
      );

      always @(posedge clk) begin
        if (rst_n) begin
          if (cand_waiting && (!cand_valid || {cand_row_up, cand_col_up, cand_value, cand_col, cand_row} != cand_last)) begin
            $display("ERROR channel %0d candidate changed while waiting", c);
            errors = errors + 1;
          end
          cand_waiting <= cand_valid & ~(cand_ready & ~hold);
          if (u_nms.outstanding == 3'd7) begin
            full_count = full_count + 1;
          end
          cand_last <= {cand_row_up, cand_col_up, cand_value, cand_col, cand_row};
          if (cand_valid && cand_ready && !hold) begin
            $fdisplay(nms_file, "%0d %0d %0d %0d %0d %0d", c, cand_row, cand_col,
                      $signed(cand_value), cand_row_up, cand_col_up);
            cand_count = cand_count + 1;
          end
        end else begin
          cand_waiting <= 1'b0;
        end
      end

      // MULTIPLIERS
      wire [BUTTERFLIES-1:0]    mul_valid;
      wire [16*BUTTERFLIES-1:0] mul_x;
      wire [16*BUTTERFLIES-1:0] mul_w_re;
      wire [16*BUTTERFLIES-1:0] mul_w_im;
      reg  [BUTTERFLIES-1:0]    prod_pipe_valid [0:LATENCY-1];
      reg  [33*BUTTERFLIES-1:0] prod_pipe_re [0:LATENCY-1];
      reg  [33*BUTTERFLIES-1:0] prod_pipe_im [0:LATENCY-1];
      integer     stage;
      integer     lane_index;
      reg signed [32:0] product_re;
      reg signed [32:0] product_im;

      always @(posedge clk) begin
        if (!rst_n) begin
          for (stage = 0; stage < LATENCY; stage = stage + 1) begin
            prod_pipe_valid[stage] <= {BUTTERFLIES{1'b0}};
          end
        end else if (!hold) begin
          for (lane_index = 0; lane_index < BUTTERFLIES; lane_index = lane_index + 1) begin
            product_re = $signed(mul_x[16 * lane_index +: 16]) * $signed(mul_w_re[16 * lane_index +: 16]);
            product_im = $signed(mul_x[16 * lane_index +: 16]) * $signed(mul_w_im[16 * lane_index +: 16]);
            prod_pipe_re[0][33 * lane_index +: 33] <= product_re;
            prod_pipe_im[0][33 * lane_index +: 33] <= product_im;
          end
          prod_pipe_valid[0] <= mul_valid;
          for (stage = 1; stage < LATENCY; stage = stage + 1) begin
            prod_pipe_valid[stage] <= prod_pipe_valid[stage - 1];
            prod_pipe_re[stage] <= prod_pipe_re[stage - 1];
            prod_pipe_im[stage] <= prod_pipe_im[stage - 1];
          end
        end
      end

      wire [BUTTERFLIES-1:0]    prod_valid = hold ? {BUTTERFLIES{scramble}} : prod_pipe_valid[LATENCY-1];
      wire [33*BUTTERFLIES-1:0] prod_re = hold ? noise[33*BUTTERFLIES-1:0] : prod_pipe_re[LATENCY-1];
      wire [33*BUTTERFLIES-1:0] prod_im = hold ? noise[127:128-33*BUTTERFLIES] : prod_pipe_im[LATENCY-1];

      // REFINEMENT
      wire        ref_valid;
      wire [3:0]  ref_index;
      wire [39:0] ref_data;
      integer     ref_count;

      bdd_refine #(.BUTTERFLIES(BUTTERFLIES)) u_refine (
        .clk        (clk),
        .rst_n      (rst_n),
        .hold       (hold),
        .start      (refine_start),
        .channel    (c[1:0]),
        .peak_row   (peak_row),
        .peak_col   (peak_col),
        .row_up     (peak_row_up),
        .col_up     (peak_col_up),
        .rd_slot    (rd_slot),
        .rd_en      (refine_rd_en),
        .rd_bank    (refine_rd_bank),
        .rd_addr    (refine_rd_addr),
        .rd_valid   (refine_rd_valid),
        .rd_data    (refine_rd_data),
        .mul_valid  (mul_valid),
        .mul_x      (mul_x),
        .mul_w_re   (mul_w_re),
        .mul_w_im   (mul_w_im),
        .prod_valid (prod_valid),
        .prod_re    (prod_re),
        .prod_im    (prod_im),
        .ref_valid  (ref_valid),
        .ref_index  (ref_index),
        .ref_data   (ref_data),
        .done       (refine_done[c])
      );

      assign ref_valid_all[c] = ref_valid;

      always @(posedge clk) begin
        if (rst_n && ref_valid && !hold) begin
          if (ref_index != ref_count[3:0]) begin
            $display("ERROR channel %0d ref_index %0d, expected %0d", c, ref_index, ref_count);
            errors = errors + 1;
          end
          $fdisplay(refine_file, "%0d %0d %0d %0d", peak_number, c, ref_index, $signed(ref_data));
          ref_count = ref_count + 1;
        end
      end
    end
  endgenerate

  // PORT RULES
  always @(posedge clk) begin
    if (rst_n) begin
      if (|nms_bank_hit || |refine_bank_hit) begin
        $display("ERROR cycle %0d read outside the rotating slot (nms %b, refine %b)", cycle, nms_bank_hit, refine_bank_hit);
        errors = errors + 1;
      end
      if (ref_valid_all != 4'b0000 && ref_valid_all != 4'b1111) begin
        $display("ERROR cycle %0d ref_valid differs between channels: %b", cycle, ref_valid_all);
        errors = errors + 1;
      end
      if (refine_done != 4'b0000 && refine_done != 4'b1111) begin
        $display("ERROR cycle %0d refine done differs between channels: %b", cycle, refine_done);
        errors = errors + 1;
      end
    end
  end

  // OPERATIONS
  // start is kept until an advancing cycle, as the control unit does.
  task pulse_start;
    input which;
    begin
      @(negedge clk);
      if (which) begin
        refine_start = 1'b1;
      end else begin
        nms_start = 1'b1;
      end
      @(posedge clk);
      while (hold) begin
        @(posedge clk);
      end
      @(negedge clk);
      nms_start = 1'b0;
      refine_start = 1'b0;
    end
  endtask

  integer channel_index;
  integer started;
  integer elapsed;
  integer done_seen [0:3];
  integer longest;

  task wait_done;
    input which;
    begin
      for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1) begin
        done_seen[channel_index] = 0;
      end
      longest = 0;
      elapsed = 0;
      while ((done_seen[0] == 0 || done_seen[1] == 0 || done_seen[2] == 0 || done_seen[3] == 0)
             && elapsed < TIMEOUT) begin
        @(posedge clk);
        elapsed = elapsed + 1;
        if (!hold) begin
          for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1) begin
            if ((which ? refine_done[channel_index] : nms_done[channel_index])) begin
              if (done_seen[channel_index] != 0) begin
                $display("ERROR channel %0d done pulsed twice", channel_index);
                errors = errors + 1;
              end
              done_seen[channel_index] = elapsed;
              if (elapsed > longest) begin
                longest = elapsed;
              end
            end
          end
        end
      end
      if (elapsed >= TIMEOUT) begin
        $display("ERROR %s timed out", which ? "refinement" : "NMS");
        errors = errors + 1;
      end
      // quiet period, so that a late second done is caught
      repeat (20) begin
        @(posedge clk);
        if (!hold && (which ? |refine_done : |nms_done)) begin
          $display("ERROR done after the operation ended");
          errors = errors + 1;
        end
      end
    end
  endtask

  initial begin
    nms_start = 1'b0;
    refine_start = 1'b0;
    peak_number = 0;
    cycle = 0;
    #0.1;
    nms_file = $fopen({directory, "/nms_out.txt"}, "w");
    refine_file = $fopen({directory, "/refine_out.txt"}, "w");
    threshold = settings[0][16:0];
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3 + SEED % 4) @(posedge clk);

    // NMS over the four quarters
    lane[0].cand_count = 0;
    lane[1].cand_count = 0;
    lane[2].cand_count = 0;
    lane[3].cand_count = 0;
    lane[0].full_count = 0;
    lane[1].full_count = 0;
    lane[2].full_count = 0;
    lane[3].full_count = 0;
    pulse_start(1'b0);
    wait_done(1'b0);
    for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1) begin
      $display("NMS channel %0d cycles %0d", channel_index, done_seen[channel_index]);
    end
    $display("NMS candidates %0d %0d %0d %0d", lane[0].cand_count, lane[1].cand_count,
             lane[2].cand_count, lane[3].cand_count);
    $display("NMS cycles with a full queue %0d %0d %0d %0d", lane[0].full_count, lane[1].full_count,
             lane[2].full_count, lane[3].full_count);

    // Refinement of every listed peak
    for (peak_number = 0; peak_number < settings[1]; peak_number = peak_number + 1) begin
      peak_row = peak_word[peak_number][5:0];
      peak_col = peak_word[peak_number][11:6];
      peak_row_up = peak_word[peak_number][12];
      peak_col_up = peak_word[peak_number][13];
      lane[0].ref_count = 0;
      lane[1].ref_count = 0;
      lane[2].ref_count = 0;
      lane[3].ref_count = 0;
      repeat (($random(seed) & 3) + 1) @(posedge clk);
      pulse_start(1'b1);
      wait_done(1'b1);
      $display("REFINE peak %0d cycles %0d", peak_number, longest);
      for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1) begin
        if (done_seen[channel_index] != longest) begin
          $display("ERROR refinement done differs between channels");
          errors = errors + 1;
        end
      end
      if (lane[0].ref_count != 16 || lane[1].ref_count != 16 || lane[2].ref_count != 16 || lane[3].ref_count != 16) begin
        $display("ERROR peak %0d gave %0d %0d %0d %0d values", peak_number, lane[0].ref_count,
                 lane[1].ref_count, lane[2].ref_count, lane[3].ref_count);
        errors = errors + 1;
      end
    end

    // NMS once more, over the state that the first pass left behind
    $fclose(nms_file);
    nms_file = $fopen({directory, "/nms_again.txt"}, "w");
    repeat (($random(seed) & 3) + 1) @(posedge clk);
    pulse_start(1'b0);
    wait_done(1'b0);

    $fclose(nms_file);
    $fclose(refine_file);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
