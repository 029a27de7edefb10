// Operation control, bank port registers, hold and butterfly sharing of one channel.
module bdd_channel_ctrl #(
  parameter BUTTERFLIES = 2
) (
  input                        clk,
  input                        rst_n,
  input  [1:0]                 channel,

  // SEQUENCER
  input                        seq_start,
  input  [2:0]                 seq_op,
  input  [2:0]                 seq_pass,
  input  [1:0]                 seq_shift,
  input  [1:0]                 seq_src_set,
  input  [1:0]                 seq_dst_set,
  input                        seq_stall,
  output                       seq_done,
  output [1:0]                 seq_scale,

  // SHARED TIMING
  output                       hold,
  output [1:0]                 cap_cnt,
  output [1:0]                 rd_slot,
  output                       rd_valid,
  output [127:0]               rd_data,
  output                       bf_enable,
  output                       hyb_enable,

  // AGU
  output                       agu_start,
  output [2:0]                 agu_op,
  output [2:0]                 agu_pass,
  output [1:0]                 agu_shift,
  output [1:0]                 agu_src_set,
  output [1:0]                 agu_dst_set,
  input                        agu_rd_en,
  input  [1:0]                 agu_rd_set,
  input  [1:0]                 agu_rd_bank,
  input  [7:0]                 agu_rd_addr,
  input                        agu_wr_en,
  input  [1:0]                 agu_wr_set,
  input  [1:0]                 agu_wr_bank,
  input  [7:0]                 agu_wr_addr,
  input  [127:0]               agu_wr_data,
  input                        agu_wr_last,
  input                        agu_bf_valid,
  input  [1:0]                 agu_bf_mode,
  input  [32*BUTTERFLIES-1:0]  agu_bf_a,
  input  [32*BUTTERFLIES-1:0]  agu_bf_b,
  input  [32*BUTTERFLIES-1:0]  agu_bf_w,
  input  [5*BUTTERFLIES-1:0]   agu_bf_k,
  input                        agu_bf_inverse,
  input  [5*BUTTERFLIES-1:0]   agu_bf_shift,

  // NMS
  output                       nms_start,
  output                       nms_rd_valid,
  input                        nms_rd_en,
  input  [1:0]                 nms_rd_bank,
  input  [7:0]                 nms_rd_addr,
  input                        nms_done,

  // REFINEMENT
  output                       ref_start,
  output                       ref_rd_valid,
  input                        ref_rd_en,
  input  [1:0]                 ref_rd_bank,
  input  [7:0]                 ref_rd_addr,
  input  [BUTTERFLIES-1:0]     ref_mul_valid,
  input  [16*BUTTERFLIES-1:0]  ref_mul_x,
  input  [16*BUTTERFLIES-1:0]  ref_mul_w_re,
  input  [16*BUTTERFLIES-1:0]  ref_mul_w_im,
  output [BUTTERFLIES-1:0]     ref_prod_valid,
  output [33*BUTTERFLIES-1:0]  ref_prod_re,
  output [33*BUTTERFLIES-1:0]  ref_prod_im,
  input                        ref_done,

  // BUTTERFLIES
  output [BUTTERFLIES-1:0]     bf_valid,
  output [2*BUTTERFLIES-1:0]   bf_mode,
  output [32*BUTTERFLIES-1:0]  bf_a,
  output [32*BUTTERFLIES-1:0]  bf_b,
  output [32*BUTTERFLIES-1:0]  bf_w,
  output [5*BUTTERFLIES-1:0]   bf_k,
  output [BUTTERFLIES-1:0]     bf_inverse,
  output [5*BUTTERFLIES-1:0]   bf_shift,
  input  [BUTTERFLIES-1:0]     bf_prod_valid,
  input  [33*BUTTERFLIES-1:0]  bf_prod_re,
  input  [33*BUTTERFLIES-1:0]  bf_prod_im,

  // LINK
  input                        link_wr_en,
  input  [1:0]                 link_wr_set,
  input  [1:0]                 link_wr_bank,
  input  [7:0]                 link_wr_addr,
  input  [127:0]               link_wr_data,

  // BANK PORTS
  output                       mem_rd_en,
  output [1:0]                 mem_rd_set,
  output [1:0]                 mem_rd_bank,
  output [7:0]                 mem_rd_addr,
  input  [127:0]               mem_rd_data,
  output                       mem_wr_en,
  output [1:0]                 mem_wr_set,
  output [1:0]                 mem_wr_bank,
  output [7:0]                 mem_wr_addr,
  output [127:0]               mem_wr_data
);

  localparam [2:0] OP_HYB_SCALE = 3'd3;
  localparam [2:0] OP_NMS = 3'd6;
  localparam [2:0] OP_REFINE = 3'd7;

  localparam [1:0] MODE_MUL = 2'd2;

  // HOLD AND COUNTERS
  reg       hold_q;
  reg       hold_late;
  reg [1:0] capture_count;
  reg [1:0] slot_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      hold_late <= 1'b0;
      capture_count <= 2'd0;
      slot_count <= 2'd0;
    end else begin
      hold_q <= seq_stall;
      hold_late <= hold_q;
      capture_count <= capture_count + 2'd1;
      if (!hold_q) begin
        slot_count <= slot_count + 2'd1;
      end
    end
  end

  assign hold = hold_q;
  assign cap_cnt = capture_count;

  // A request presented now sits in the port register in the next
  // advancing cycle, which owns slot channel + count + 1.
  assign rd_slot = channel + slot_count + 2'd1;

  // OPERATION DECODE
  reg       start_q;
  reg       busy;
  reg [2:0] op_q;
  reg [2:0] pass_q;
  reg [1:0] shift_q;
  reg [1:0] src_q;
  reg [1:0] dst_q;

  always @(posedge clk) begin
    if (seq_start) begin
      op_q <= seq_op;
      pass_q <= seq_pass;
      shift_q <= seq_shift;
      src_q <= seq_src_set;
      dst_q <= seq_dst_set;
    end
  end

  wire is_nms = (op_q == OP_NMS);
  wire is_refine = (op_q == OP_REFINE);
  wire is_pass = ~is_nms & ~is_refine;

  // A start that lands in a hold cycle waits for the next advancing cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else if (seq_start) begin
      start_q <= 1'b1;
    end else if (!hold_q) begin
      start_q <= 1'b0;
    end
  end

  assign agu_start = start_q & is_pass;
  assign nms_start = start_q & is_nms;
  assign ref_start = start_q & is_refine;
  assign agu_op = op_q;
  assign agu_pass = pass_q;
  assign agu_shift = shift_q;
  assign agu_src_set = src_q;
  assign agu_dst_set = dst_q;

  // READ PORT REGISTER
  reg       read_en_q;
  reg [1:0] read_set_q;
  reg [1:0] read_bank_q;
  reg [7:0] read_addr_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
    end else if (!hold_q) begin
      if (is_nms) begin
        read_en_q <= nms_rd_en;
      end else if (is_refine) begin
        read_en_q <= ref_rd_en;
      end else begin
        read_en_q <= agu_rd_en;
      end
    end
  end

  always @(posedge clk) begin
    if (!hold_q) begin
      if (is_nms) begin
        read_set_q <= src_q;
        read_bank_q <= nms_rd_bank;
        read_addr_q <= nms_rd_addr;
      end else if (is_refine) begin
        read_set_q <= src_q;
        read_bank_q <= ref_rd_bank;
        read_addr_q <= ref_rd_addr;
      end else begin
        read_set_q <= agu_rd_set;
        read_bank_q <= agu_rd_bank;
        read_addr_q <= agu_rd_addr;
      end
    end
  end

  assign mem_rd_en = read_en_q & ~hold_q;
  assign mem_rd_set = read_set_q;
  assign mem_rd_bank = read_bank_q;
  assign mem_rd_addr = read_addr_q;

  // READ DATA AND SKID REGISTERS
  // D takes the bank data in the cycle after every advancing cycle. A hold
  // parks D in H, and the units read H in the cycle after the hold.
  reg         issued_q;
  reg         data_valid_q;
  reg [127:0] data_q;
  reg         skid_valid_q;
  reg [127:0] skid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      data_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      issued_q <= mem_rd_en;
      if (!hold_late) begin
        data_valid_q <= issued_q;
      end
      if (hold_q) begin
        skid_valid_q <= data_valid_q;
      end
    end
  end

  always @(posedge clk) begin
    if (!hold_late) begin
      data_q <= mem_rd_data;
    end
  end

  always @(posedge clk) begin
    if (hold_q) begin
      skid_q <= data_q;
    end
  end

  assign rd_valid = hold_late ? skid_valid_q : data_valid_q;
  assign rd_data = hold_late ? skid_q : data_q;

  // NMS and refinement treat every read strobe as their own, so each is
  // given only the strobes of its own operation. Otherwise NMS finds
  // candidates in pass and refinement data and offers them to the sorter.
  assign nms_rd_valid = rd_valid & is_nms;
  assign ref_rd_valid = rd_valid & is_refine;

  // WRITE PORT REGISTER
  reg         write_en_q;
  reg         write_last_q;
  reg [1:0]   write_set_q;
  reg [1:0]   write_bank_q;
  reg [7:0]   write_addr_q;
  reg [127:0] write_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      write_last_q <= 1'b0;
    end else if (!hold_q) begin
      write_en_q <= agu_wr_en & is_pass;
      write_last_q <= agu_wr_last;
    end
  end

  always @(posedge clk) begin
    if (!hold_q) begin
      write_set_q <= agu_wr_set;
      write_bank_q <= agu_wr_bank;
      write_addr_q <= agu_wr_addr;
      write_data_q <= agu_wr_data;
    end
  end

  assign mem_wr_en = hold_q ? link_wr_en : write_en_q;
  assign mem_wr_set = hold_q ? link_wr_set : write_set_q;
  assign mem_wr_bank = hold_q ? link_wr_bank : write_bank_q;
  assign mem_wr_addr = hold_q ? link_wr_addr : write_addr_q;
  assign mem_wr_data = hold_q ? link_wr_data : write_data_q;

  // BLOCK EXPONENT LEVEL
  wire processing_write = write_en_q & ~hold_q;

  reg [7:0] above_16384;
  reg [7:0] above_8192;
  integer   part;

  always @(*) begin
    for (part = 0; part < 8; part = part + 1) begin
      above_16384[part] = write_data_q[16*part+15] ^ write_data_q[16*part+14];
      above_8192[part] = write_data_q[16*part+15] ^ write_data_q[16*part+13];
    end
  end

  reg level_2_q;
  reg level_1_q;

  wire level_2_next = level_2_q | (processing_write & |above_16384);
  wire level_1_next = level_1_q | (processing_write & |above_8192);

  always @(posedge clk) begin
    if (!rst_n) begin
      level_2_q <= 1'b0;
      level_1_q <= 1'b0;
    end else if (start_q & ~hold_q) begin
      level_2_q <= 1'b0;
      level_1_q <= 1'b0;
    end else begin
      level_2_q <= level_2_next;
      level_1_q <= level_1_next;
    end
  end

  // DONE
  // seq_done is kept out of hold cycles so that the sequencer sees exactly
  // one pulse whether or not it samples in hold cycles.
  wire done_event = ~hold_q & busy & (is_nms ? nms_done : is_refine ? ref_done : (write_en_q & write_last_q));

  reg done_wait;
  reg done_q;
  reg [1:0] scale_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done_wait <= 1'b0;
      done_q <= 1'b0;
      scale_q <= 2'd0;
    end else begin
      if (start_q & ~hold_q) begin
        busy <= 1'b1;
      end else if (done_event) begin
        busy <= 1'b0;
      end
      done_q <= (done_event | done_wait) & ~seq_stall;
      done_wait <= (done_event | done_wait) & seq_stall;
      if (level_2_next) begin
        scale_q <= 2'd2;
      end else if (level_1_next) begin
        scale_q <= 2'd1;
      end else begin
        scale_q <= 2'd0;
      end
    end
  end

  assign seq_done = done_q;
  assign seq_scale = scale_q;

  // CLOCK GATE ENABLES
  reg bf_enable_q;
  reg hyb_enable_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      bf_enable_q <= 1'b0;
      hyb_enable_q <= 1'b0;
    end else begin
      bf_enable_q <= (busy | start_q) & ~is_nms;
      hyb_enable_q <= (busy | start_q) & (op_q == OP_HYB_SCALE);
    end
  end

  assign bf_enable = bf_enable_q;
  assign hyb_enable = hyb_enable_q;

  // BUTTERFLY SHARING
  genvar unit;
  generate
    for (unit = 0; unit < BUTTERFLIES; unit = unit + 1) begin : g_share
      assign bf_valid[unit] = is_refine ? ref_mul_valid[unit] : agu_bf_valid;
      assign bf_mode[2*unit+1:2*unit] = is_refine ? MODE_MUL : agu_bf_mode;
      assign bf_a[32*unit+31:32*unit] = is_refine ? {16'd0, ref_mul_x[16*unit+15:16*unit]} : agu_bf_a[32*unit+31:32*unit];
      assign bf_b[32*unit+31:32*unit] = agu_bf_b[32*unit+31:32*unit];
      assign bf_w[32*unit+31:32*unit] = is_refine ? {ref_mul_w_im[16*unit+15:16*unit], ref_mul_w_re[16*unit+15:16*unit]} : agu_bf_w[32*unit+31:32*unit];
      assign bf_k[5*unit+4:5*unit] = agu_bf_k[5*unit+4:5*unit];
      assign bf_inverse[unit] = agu_bf_inverse;
      assign bf_shift[5*unit+4:5*unit] = is_refine ? 5'd14 : agu_bf_shift[5*unit+4:5*unit];
    end
  endgenerate

  assign ref_prod_valid = bf_prod_valid & {BUTTERFLIES{is_refine}};
  assign ref_prod_re = bf_prod_re;
  assign ref_prod_im = bf_prod_im;

endmodule
