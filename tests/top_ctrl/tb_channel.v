`timescale 1ns/1ps

module tb_channel #(
  parameter INDEX = 0
) (
  input             clk,
  input             rst_n,
  input             seq_start,
  input      [2:0]  seq_op,
  input             seq_stall,
  output reg        seq_done,
  output reg [1:0]  seq_scale,
  output reg        seq_cap_req,
  output reg        cand_valid,
  input             cand_ready,
  output reg [5:0]  cand_row,
  output reg [5:0]  cand_col,
  output reg [15:0] cand_value,
  output reg        cand_row_up,
  output reg        cand_col_up,
  output reg        ref_valid,
  output reg [3:0]  ref_index,
  output reg [39:0] ref_data,
  output reg        hold
);

  // SETTINGS FROM THE TESTBENCH
  integer pass_cycles;
  integer cand_max;
  integer cand_gap;
  integer cap_rate;
  integer ref_latency;
  integer ref_mode;
  integer ref_order;
  integer tie_rate;

  initial begin
    pass_cycles = 48;
    cand_max    = 12;
    cand_gap    = 3;
    cap_rate    = 3;
    ref_latency = 24;
    ref_mode    = 0;
    ref_order   = 5;
    tie_rate    = 4;
  end

  // STATE
  reg     busy;
  reg [2:0] op;
  integer count;
  integer cand_total;
  integer cand_sent;
  integer gap;
  integer position;
  integer step;
  integer ref_sent;
  integer busy_cycles;

  function [39:0] ref_value;
    input integer mode;
    reg [39:0] raw;
    begin
      raw = {$urandom, $urandom};
      if (mode == 0) begin
        ref_value = {{4{raw[35]}}, raw[35:0]};
      end else begin
        ref_value = ($signed({37'd0, raw[2:0]}) - 40'sd3) <<< 30;
      end
    end
  endfunction

  task present_candidate;
    begin
      cand_valid  <= 1'b1;
      cand_row    <= 32 * (INDEX >> 1) + (position >> 5);
      cand_col    <= 32 * (INDEX & 1) + (position & 31);
      cand_value  <= (($urandom % tie_rate) == 0) ? ($urandom % 30000) : ($urandom % 8);
      cand_row_up <= $urandom;
      cand_col_up <= $urandom;
      position    = (position + step) % 1024;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= seq_stall;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_cap_req <= 1'b0;
    end else begin
      seq_cap_req <= ($urandom % 100) < cap_rate;
    end
  end

  // OPERATIONS
  // All processing registers keep their values in a hold cycle, as in the
  // channel, so a pulse that meets a hold cycle is seen twice.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      seq_done    <= 1'b0;
      seq_scale   <= 2'd0;
      cand_valid  <= 1'b0;
      ref_valid   <= 1'b0;
      busy_cycles = 0;
    end else if (!hold) begin
      seq_done <= 1'b0;
      if (busy) begin
        busy_cycles = busy_cycles + 1;
      end
      if (seq_start) begin
        busy <= 1'b1;
        op   <= seq_op;
        case (seq_op)
          3'd2, 3'd3: count = 2 * pass_cycles;
          3'd6: begin
            cand_total = (cand_max > 0) ? ($urandom % (cand_max + 1)) : 0;
            cand_sent  = 0;
            gap        = $urandom % (cand_gap + 1);
            position   = $urandom % 1024;
            step       = (tie_rate > 4) ? 1 : 2 * ($urandom % 200) + 1;
            count      = 0;
          end
          3'd7: begin
            count    = ref_latency;
            ref_sent = 0;
          end
          default: count = pass_cycles;
        endcase
      end else if (busy) begin
        case (op)
          3'd6: begin
            if (cand_valid && cand_ready) begin
              cand_sent = cand_sent + 1;
              gap       = $urandom % (cand_gap + 1);
              if ((gap == 0) && (cand_sent < cand_total)) begin
                present_candidate;
              end else begin
                cand_valid <= 1'b0;
              end
            end else if (!cand_valid) begin
              if (gap > 0) begin
                gap = gap - 1;
              end else if (cand_sent < cand_total) begin
                present_candidate;
              end else begin
                seq_done <= 1'b1;
                busy     <= 1'b0;
              end
            end
          end
          3'd7: begin
            if (count > 0) begin
              count = count - 1;
            end else if (ref_sent < 16) begin
              ref_valid <= 1'b1;
              ref_index <= (ref_sent * ref_order + 3) % 16;
              ref_data  <= ref_value(ref_mode);
              ref_sent  = ref_sent + 1;
            end else begin
              ref_valid <= 1'b0;
              seq_done  <= 1'b1;
              busy      <= 1'b0;
            end
          end
          default: begin
            if (count > 1) begin
              count = count - 1;
            end else begin
              seq_done  <= 1'b1;
              seq_scale <= $urandom % 3;
              busy      <= 1'b0;
            end
          end
        endcase
      end
    end else begin
      if (cand_ready) begin
        $display("ERROR %0t channel %0d: cand_ready high in a hold cycle", $time, INDEX);
        tb_top_ctrl.errors = tb_top_ctrl.errors + 1;
      end
    end
  end

endmodule
