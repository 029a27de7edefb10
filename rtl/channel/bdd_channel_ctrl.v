// Operation control, bank port registers, hold and butterfly sharing of one channel.
module bdd_channel_ctrl #(
  parameter BUTTERFLIES = 2
) (
  input                        clk,
  input                        rst_n,
  input                        test_en,   // clock gates made in synthesis
  input  [1:0]                 channel,

  // SEQUENCER
  input                        seq_start,
  input  [2:0]                 seq_op,
  input  [2:0]                 seq_pass,
  input  [1:0]                 seq_shift,
  input  [1:0]                 seq_src_set,
  input  [1:0]                 seq_dst_set,
  input  [6:0]                 seq_power,
  input  [16:0]                seq_threshold,
  input  [5:0]                 seq_peak_row,
  input  [5:0]                 seq_peak_col,
  input                        seq_peak_row_up,
  input                        seq_peak_col_up,
  input                        seq_stall,
  output                       seq_done,
  output [1:0]                 seq_scale,

  // OPERATION FIELDS
  output [6:0]                 op_power,
  output [16:0]                op_threshold,
  output [5:0]                 op_peak_row,
  output [5:0]                 op_peak_col,
  output                       op_peak_row_up,
  output                       op_peak_col_up,

  // SHARED TIMING
  output                       hold_link,
  output                       hold_agu,
  output                       hold_hybrid,
  output [BUTTERFLIES-1:0]     hold_butterfly,
  output                       hold_nms,
  output                       hold_refine,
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
  input                        link_next_en,
  input  [1:0]                 link_next_set,
  input  [1:0]                 link_next_bank,
  input  [7:0]                 link_next_addr,
  input  [127:0]               link_next_data,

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

  assign cap_cnt = capture_count;

  // HOLD COPIES
  // One copy per unit, and more for the wide register groups here, to keep
  // the fanout of each below a few hundred enables. The keep attributes stop
  // synthesis from merging the equal flops back into one.
  (* keep *) reg                   hold_link_q;
  (* keep *) reg                   hold_agu_q;
  (* keep *) reg                   hold_hybrid_q;
  (* keep *) reg                   hold_nms_q;
  (* keep *) reg                   hold_refine_q;
  (* keep *) reg                   hold_read_q;     // read port and skid
  (* keep *) reg                   hold_write_q;    // processing write register

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      hold_link_q <= 1'b0;
      hold_agu_q <= 1'b0;
      hold_hybrid_q <= 1'b0;
      hold_nms_q <= 1'b0;
      hold_refine_q <= 1'b0;
      hold_read_q <= 1'b0;
      hold_write_q <= 1'b0;
    end else begin
      hold_link_q <= seq_stall;
      hold_agu_q <= seq_stall;
      hold_hybrid_q <= seq_stall;
      hold_nms_q <= seq_stall;
      hold_refine_q <= seq_stall;
      hold_read_q <= seq_stall;
      hold_write_q <= seq_stall;
    end
  end

  assign hold_link = hold_link_q;
  assign hold_agu = hold_agu_q;
  assign hold_hybrid = hold_hybrid_q;
  assign hold_nms = hold_nms_q;
  assign hold_refine = hold_refine_q;

  // A vector of equal flops is merged in spite of keep, so every butterfly
  // copy is a scalar of its own.
  genvar copy;
  generate
    for (copy = 0; copy < BUTTERFLIES; copy = copy + 1) begin : g_butterfly_hold
      (* keep *) reg copy_q;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          copy_q <= 1'b0;
        end else begin
          copy_q <= seq_stall;
        end
      end

      assign hold_butterfly[copy] = copy_q;
    end
  endgenerate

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

  reg [6:0]  power_q;
  reg [16:0] threshold_q;
  reg [5:0]  peak_row_q;
  reg [5:0]  peak_col_q;
  reg        peak_row_up_q;
  reg        peak_col_up_q;

  always @(posedge clk) begin
    if (seq_start) begin
      power_q <= seq_power;
      threshold_q <= seq_threshold;
      peak_row_q <= seq_peak_row;
      peak_col_q <= seq_peak_col;
      peak_row_up_q <= seq_peak_row_up;
      peak_col_up_q <= seq_peak_col_up;
    end
  end

  assign op_power = power_q;
  assign op_threshold = threshold_q;
  assign op_peak_row = peak_row_q;
  assign op_peak_col = peak_col_q;
  assign op_peak_row_up = peak_row_up_q;
  assign op_peak_col_up = peak_col_up_q;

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
  // The port copy of the enable is cleared one cycle ahead from seq_stall,
  // so that mem_rd_en leaves a flop. read_en_q keeps the request through the
  // hold.
  reg       read_en_q;
  reg       read_port_en_q;
  reg [1:0] read_set_q;
  reg [1:0] read_bank_q;
  reg [7:0] read_addr_q;
  reg       read_en_next;

  always @(*) begin
    if (hold_read_q) begin
      read_en_next = read_en_q;
    end else if (is_nms) begin
      read_en_next = nms_rd_en;
    end else if (is_refine) begin
      read_en_next = ref_rd_en;
    end else begin
      read_en_next = agu_rd_en;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
      read_port_en_q <= 1'b0;
    end else begin
      read_en_q <= read_en_next;
      read_port_en_q <= read_en_next & ~seq_stall;
    end
  end

  always @(posedge clk) begin
    if (!hold_read_q) begin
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

  assign mem_rd_en = read_port_en_q;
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
      if (hold_read_q) begin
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
    if (hold_read_q) begin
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

  // PROCESSING WRITE REGISTER
  reg         write_en_q;
  reg         write_last_q;
  reg [1:0]   write_set_q;
  reg [1:0]   write_bank_q;
  reg [7:0]   write_addr_q;
  reg [127:0] write_data_q;

  wire         write_en_next = hold_write_q ? write_en_q : (agu_wr_en & is_pass);
  wire [1:0]   write_set_next = hold_write_q ? write_set_q : agu_wr_set;
  wire [1:0]   write_bank_next = hold_write_q ? write_bank_q : agu_wr_bank;
  wire [7:0]   write_addr_next = hold_write_q ? write_addr_q : agu_wr_addr;
  wire [127:0] write_data_next = hold_write_q ? write_data_q : agu_wr_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      write_last_q <= 1'b0;
    end else if (!hold_write_q) begin
      write_en_q <= agu_wr_en & is_pass;
      write_last_q <= agu_wr_last;
    end
  end

  always @(posedge clk) begin
    write_set_q <= write_set_next;
    write_bank_q <= write_bank_next;
    write_addr_q <= write_addr_next;
    write_data_q <= write_data_next;
  end

  // WRITE PORT REGISTER
  // Loaded at the edge before a hold cycle with the capture word of that
  // cycle, and otherwise with the processing write. The processing write
  // register keeps its word through the hold, so the word reaches the port
  // one cycle later.
  reg         port_en_q;
  reg [1:0]   port_set_q;
  reg [1:0]   port_bank_q;
  reg [7:0]   port_addr_q;
  reg [127:0] port_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_en_q <= 1'b0;
    end else begin
      port_en_q <= seq_stall ? link_next_en : write_en_next;
    end
  end

  always @(posedge clk) begin
    if (seq_stall) begin
      port_set_q <= link_next_set;
      port_bank_q <= link_next_bank;
      port_addr_q <= link_next_addr;
      port_data_q <= link_next_data;
    end else begin
      port_set_q <= write_set_next;
      port_bank_q <= write_bank_next;
      port_addr_q <= write_addr_next;
      port_data_q <= write_data_next;
    end
  end

  assign mem_wr_en = port_en_q;
  assign mem_wr_set = port_set_q;
  assign mem_wr_bank = port_bank_q;
  assign mem_wr_addr = port_addr_q;
  assign mem_wr_data = port_data_q;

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
