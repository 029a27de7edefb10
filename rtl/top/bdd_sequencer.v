// Pattern sequencer with frame groups, set rotation and status counters.
module bdd_sequencer (
  input          clk,
  input          rst_n,
  input          cfg_run,
  input  [31:0]  cfg_threshold,
  input  [6:0]   cfg_power,
  output         st_halted,
  output         busy,
  output [15:0]  st_frames,
  output [15:0]  st_drops,
  output [15:0]  st_patterns,
  output [31:0]  st_cycles,
  input  [3:0]   ch_frame_start,
  input  [3:0]   ch_frame_end,
  input  [3:0]   ch_frame_good,
  input  [3:0]   ch_link_reset,
  input  [3:0]   ch_cap_req,
  input  [3:0]   ch_done,
  input  [7:0]   ch_scale,
  output         seq_start,
  output [2:0]   seq_op,
  output [2:0]   seq_pass,
  output [1:0]   seq_shift,
  output [1:0]   seq_src_set,
  output [1:0]   seq_dst_set,
  output [6:0]   seq_power,
  output [16:0]  seq_threshold,
  output [5:0]   seq_peak_row,
  output [5:0]   seq_peak_col,
  output         seq_peak_row_up,
  output         seq_peak_col_up,
  output         seq_stall,
  output [3:0]   seq_cap_en,
  output [1:0]   seq_cap_set,
  output         hold,
  output         sort_clear,
  input          sort_busy,
  input  [4:0]   sort_count,
  output [3:0]   sort_index,
  input  [5:0]   sort_row,
  input  [5:0]   sort_col,
  input          sort_row_up,
  input          sort_col_up,
  input  [15:0]  sort_value,
  input          red_valid,
  output         rec_empty,
  output [15:0]  rec_frame,
  output [3:0]   rec_rank,
  output         rec_last,
  output [5:0]   rec_exp,
  output [15:0]  rec_value,
  input          po_full,
  input          po_last_accepted
);

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_ISSUE  = 3'd1;
  localparam [2:0] STATE_WAIT   = 3'd2;
  localparam [2:0] STATE_PEAK   = 3'd3;
  localparam [2:0] STATE_FINISH = 3'd4;

  localparam [2:0] OP_FORWARD_ROW    = 3'd0;
  localparam [2:0] OP_HYB_MUL        = 3'd2;
  localparam [2:0] OP_HYB_SCALE      = 3'd3;
  localparam [2:0] OP_INVERSE_ROW    = 3'd4;
  localparam [2:0] OP_INVERSE_COLUMN = 3'd5;
  localparam [2:0] OP_NMS            = 3'd6;
  localparam [2:0] OP_REFINE         = 3'd7;

  // RUN AND HALTED
  // Patterns start from a registered copy of RUN while HALTED follows RUN
  // directly, so HALTED is never high in the cycle in which a pattern starts.
  reg run_q;
  reg halted_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= cfg_run;
    end
  end

  // STALL AND HOLD
  // The stall is never raised in two cycles in a row, so a channel whose
  // request is skipped asks again for a later slot.
  reg stall_q;
  reg hold_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      hold_q  <= 1'b0;
    end else begin
      stall_q <= (|ch_cap_req) & ~stall_q;
      hold_q  <= stall_q;
    end
  end

  // FRAME GROUPS
  reg  [2:0]  state;
  wire        pattern_request;
  wire        pattern_grant;
  wire [1:0]  pattern_frame_set;
  wire [1:0]  pattern_work_set;
  wire [15:0] pattern_frame;
  reg         release_q;

  assign pattern_request = run_q & (state == STATE_IDLE);

  bdd_frame_groups u_frame_groups (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_start       (ch_frame_start),
    .frame_end         (ch_frame_end),
    .frame_good        (ch_frame_good),
    .link_reset        (ch_link_reset),
    .pattern_request   (pattern_request),
    .pattern_grant     (pattern_grant),
    .pattern_frame_set (pattern_frame_set),
    .pattern_work_set  (pattern_work_set),
    .pattern_frame     (pattern_frame),
    .pattern_release   (release_q),
    .cap_en            (seq_cap_en),
    .cap_set           (seq_cap_set),
    .frames            (st_frames),
    .drops             (st_drops)
  );

  // CHANNEL DONE AND SCALE
  // Done bits are collected as flags, because a done pulse that meets a
  // hold cycle can be seen in two cycles.
  reg  [3:0] done_q;
  reg  [7:0] scale_q;
  reg  [3:0] done_seen;
  reg  [1:0] scale_seen [0:3];
  reg        issue;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_q    <= 4'd0;
      done_seen <= 4'd0;
    end else begin
      done_q <= ch_done;
      if (issue) begin
        done_seen <= 4'd0;
      end else begin
        done_seen <= done_seen | done_q;
      end
    end
  end

  always @(posedge clk) begin : scale_capture
    integer channel;

    scale_q <= ch_scale;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      if (done_q[channel]) begin
        scale_seen[channel] <= scale_q[2*channel +: 2];
      end
    end
  end

  wire [1:0] scale_low;
  wire [1:0] scale_high;
  wire [1:0] scale_max;

  assign scale_low  = (scale_seen[1] > scale_seen[0]) ? scale_seen[1] : scale_seen[0];
  assign scale_high = (scale_seen[3] > scale_seen[2]) ? scale_seen[3] : scale_seen[2];
  assign scale_max  = (scale_high > scale_low) ? scale_high : scale_low;

  // REFINEMENT RESULT
  reg red_seen;
  reg last_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      red_seen  <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      if (issue) begin
        red_seen <= 1'b0;
      end else if (red_valid) begin
        red_seen <= 1'b1;
      end
      if (pattern_grant) begin
        last_seen <= 1'b0;
      end else if (po_last_accepted) begin
        last_seen <= 1'b1;
      end
    end
  end

  // OPERATION REGISTERS
  reg        start_q;
  reg [2:0]  op;
  reg [2:0]  pass;
  reg [1:0]  shift;
  reg [1:0]  src_set;
  reg [1:0]  dst_set;
  reg [15:0] frame_number;
  reg [6:0]  power_shadow;
  reg [31:0] mantissa;
  reg        sticky;
  reg [1:0]  mantissa_steps;
  reg [16:0] threshold_q;
  reg [5:0]  exponent;
  reg [4:0]  peak_total;
  reg [3:0]  peak_index;
  reg        peak_last;
  reg        empty_q;
  reg        sort_clear_q;
  reg [5:0]  peak_row;
  reg [5:0]  peak_col;
  reg        peak_row_up;
  reg        peak_col_up;
  reg [15:0] peak_value;
  reg [31:0] cycle_count;
  reg [31:0] cycles_q;
  reg [15:0] pattern_count;

  wire op_pass;
  wire op_inverse;
  wire all_done;
  wire wait_over;
  wire last_pass;

  assign op_pass    = ~op[2] | ~op[1];
  assign op_inverse = (op == OP_INVERSE_ROW) | (op == OP_INVERSE_COLUMN);
  assign all_done   = &done_seen;
  assign wait_over  = all_done & (op_pass | ((op == OP_NMS) & ~sort_busy) | ((op == OP_REFINE) & red_seen));
  assign last_pass  = (op == OP_INVERSE_COLUMN) & (pass == 3'd5);

  always @(*) begin
    issue = (state == STATE_ISSUE) & ~stall_q;
  end

  // PATTERN CONTROL
  // A start is not raised while the stall is high, so that it never falls
  // into a hold cycle of the channels.
  always @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      start_q        <= 1'b0;
      empty_q        <= 1'b0;
      sort_clear_q   <= 1'b0;
      release_q      <= 1'b0;
      mantissa_steps <= 2'd0;
      pattern_count  <= 16'd0;
      cycles_q       <= 32'd0;
    end else begin
      start_q      <= issue;
      empty_q      <= 1'b0;
      sort_clear_q <= pattern_grant;
      release_q    <= 1'b0;

      if (|mantissa_steps) begin
        mantissa_steps <= mantissa_steps - 2'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (pattern_grant) begin
            state <= STATE_ISSUE;
          end
        end

        STATE_ISSUE: begin
          if (issue) begin
            state <= STATE_WAIT;
            if (op_inverse) begin
              mantissa_steps <= shift;
            end
          end
        end

        STATE_WAIT: begin
          if (wait_over) begin
            if (op_pass) begin
              state <= STATE_ISSUE;
            end else if (op == OP_NMS) begin
              state <= STATE_PEAK;
            end else if (peak_last) begin
              state <= STATE_FINISH;
            end else begin
              state <= STATE_PEAK;
            end
          end
        end

        STATE_PEAK: begin
          if (peak_total == 5'd0) begin
            empty_q <= 1'b1;
            state   <= STATE_FINISH;
          end else if (!po_full) begin
            state <= STATE_ISSUE;
          end
        end

        STATE_FINISH: begin
          if (last_seen || po_last_accepted) begin
            release_q     <= 1'b1;
            pattern_count <= pattern_count + 16'd1;
            cycles_q      <= cycle_count;
            state         <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      halted_q <= 1'b0;
    end else begin
      halted_q <= ~cfg_run & ~run_q & (state == STATE_IDLE);
    end
  end

  // OPERATION SCHEDULE
  always @(posedge clk) begin
    if (pattern_grant) begin
      op           <= OP_FORWARD_ROW;
      pass         <= 3'd0;
      shift        <= 2'd0;
      src_set      <= pattern_frame_set;
      dst_set      <= pattern_work_set;
      frame_number <= pattern_frame;
      power_shadow <= cfg_power;
      exponent     <= 6'd0;
    end else if (issue && op_inverse) begin
      exponent <= exponent + {4'd0, shift};
    end else if ((state == STATE_WAIT) && wait_over && op_pass) begin
      src_set <= dst_set;
      dst_set <= src_set;
      shift   <= scale_max;
      pass    <= pass + 3'd1;
      if (last_pass) begin
        op    <= OP_NMS;
        pass  <= 3'd0;
        shift <= 2'd0;
      end else if ((op == OP_HYB_MUL) || (op == OP_HYB_SCALE)) begin
        op   <= op + 3'd1;
        pass <= 3'd0;
      end else if (pass == 3'd5) begin
        op   <= op + 3'd1;
        pass <= 3'd0;
      end
    end else if ((state == STATE_PEAK) && (peak_total != 5'd0) && !po_full) begin
      op <= OP_REFINE;
    end
  end

  // MANTISSA THRESHOLD
  // THRESHOLD is shifted right by one bit per cycle during each inverse
  // pass and the bits shifted out are kept as a sticky bit, so that
  // ceil(THRESHOLD / 2^e) is the quotient plus the sticky bit.
  always @(posedge clk) begin
    if (pattern_grant) begin
      mantissa <= cfg_threshold;
      sticky   <= 1'b0;
    end else if (|mantissa_steps) begin
      mantissa <= {1'b0, mantissa[31:1]};
      sticky   <= sticky | mantissa[0];
    end
  end

  wire [17:0] rounded;

  assign rounded = {1'b0, mantissa[16:0]} + {17'd0, sticky};

  always @(posedge clk) begin
    if ((|mantissa[31:17]) || rounded[17]) begin
      threshold_q <= 17'h1ffff;
    end else begin
      threshold_q <= rounded[16:0];
    end
  end

  // PEAK LOOP
  always @(posedge clk) begin
    if ((state == STATE_WAIT) && wait_over && (op == OP_NMS)) begin
      peak_total <= sort_count;
      peak_index <= 4'd0;
    end else if ((state == STATE_WAIT) && wait_over && (op == OP_REFINE)) begin
      peak_index <= peak_index + 4'd1;
    end
  end

  always @(posedge clk) begin
    if ((state == STATE_PEAK) && (peak_total != 5'd0) && !po_full) begin
      peak_row    <= sort_row;
      peak_col    <= sort_col;
      peak_row_up <= sort_row_up;
      peak_col_up <= sort_col_up;
      peak_value  <= sort_value;
      peak_last   <= ({1'b0, peak_index} + 5'd1) == peak_total;
    end
  end

  // CYCLE COUNT
  always @(posedge clk) begin
    if (pattern_grant) begin
      cycle_count <= 32'd1;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // OUTPUTS
  assign busy            = state != STATE_IDLE;
  assign seq_start       = start_q;
  assign seq_op          = op;
  assign seq_pass        = pass;
  assign seq_shift       = shift;
  assign seq_src_set     = src_set;
  assign seq_dst_set     = dst_set;
  assign seq_power       = power_shadow;
  assign seq_threshold   = threshold_q;
  assign seq_peak_row    = peak_row;
  assign seq_peak_col    = peak_col;
  assign seq_peak_row_up = peak_row_up;
  assign seq_peak_col_up = peak_col_up;
  assign seq_stall       = stall_q;
  assign hold            = hold_q;

  assign sort_clear      = sort_clear_q;
  assign sort_index      = peak_index;

  assign rec_empty       = empty_q;
  assign rec_frame       = frame_number;
  assign rec_rank        = peak_index;
  assign rec_last        = peak_last;
  assign rec_exp         = exponent;
  assign rec_value       = peak_value;

  assign st_halted       = halted_q;
  assign st_patterns     = pattern_count;
  assign st_cycles       = cycles_q;

endmodule
