// Channel partition: link capture, banked FFT, hybrid correlation, NMS and refinement products.
module bdd_channel #(
  parameter BUTTERFLIES = 2
) (
  // LINK
  input          rx_clk,
  input          rx_rst_n,
  input  [3:0]   rx_data,
  input          rx_frame,

  // CORE
  input          core_clk,
  input          core_rst_n,

  // BANK PORTS
  output         mem_rd_en,
  output [1:0]   mem_rd_set,
  output [1:0]   mem_rd_bank,
  output [7:0]   mem_rd_addr,
  input  [127:0] mem_rd_data,
  output         mem_wr_en,
  output [1:0]   mem_wr_set,
  output [1:0]   mem_wr_bank,
  output [7:0]   mem_wr_addr,
  output [127:0] mem_wr_data,

  // SEQUENCER
  input  [1:0]   seq_channel,
  input          seq_start,
  input  [2:0]   seq_op,
  input  [2:0]   seq_pass,
  input  [1:0]   seq_shift,
  input  [1:0]   seq_src_set,
  input  [1:0]   seq_dst_set,
  input  [6:0]   seq_power,
  input  [16:0]  seq_threshold,
  input  [5:0]   seq_peak_row,
  input  [5:0]   seq_peak_col,
  input          seq_peak_row_up,
  input          seq_peak_col_up,
  input          seq_stall,
  input          seq_cap_en,
  input  [1:0]   seq_cap_set,
  output         seq_done,
  output [1:0]   seq_scale,
  output         seq_cap_req,
  output         seq_frame_start,
  output         seq_frame_end,
  output         seq_frame_good,
  output         seq_link_reset,

  // CANDIDATES
  output         cand_valid,
  input          cand_ready,
  output [5:0]   cand_row,
  output [5:0]   cand_col,
  output [15:0]  cand_value,
  output         cand_row_up,
  output         cand_col_up,

  // PARTIAL GRIDS
  output         ref_valid,
  output [3:0]   ref_index,
  output [39:0]  ref_data,

  // SCAN
  input          scan_en,
  input          test_mode,
  input  [2:0]   scan_in,
  output [2:0]   scan_out
);

  wire test_en = scan_en | test_mode;

  // Chains are stitched after synthesis.
  assign scan_out = 3'b000;

  // SHARED CONTROL SIGNALS
  wire         hold_link;
  wire         hold_agu;
  wire         hold_hybrid;
  wire [BUTTERFLIES-1:0] hold_butterfly;
  wire         hold_nms;
  wire         hold_refine;
  wire [1:0]   cap_cnt;
  wire [1:0]   rd_slot;
  wire         rd_valid;
  wire [127:0] rd_data;
  wire         bf_enable;
  wire         hyb_enable;

  // OPERATION FIELDS
  wire [6:0]   op_power;
  wire [16:0]  op_threshold;
  wire [5:0]   op_peak_row;
  wire [5:0]   op_peak_col;
  wire         op_peak_row_up;
  wire         op_peak_col_up;

  // LINK
  wire         link_next_en;
  wire [1:0]   link_next_set;
  wire [1:0]   link_next_bank;
  wire [7:0]   link_next_addr;
  wire [127:0] link_next_data;

  bdd_link u_link (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .rx_frame     (rx_frame),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .channel      (seq_channel),
    .cap_en       (seq_cap_en),
    .cap_set      (seq_cap_set),
    .cap_cnt      (cap_cnt),
    .hold         (hold_link),
    .frame_start  (seq_frame_start),
    .frame_end    (seq_frame_end),
    .frame_good   (seq_frame_good),
    .link_reset   (seq_link_reset),
    .cap_req      (seq_cap_req),
    .wr_en        (),
    .wr_set       (),
    .wr_bank      (),
    .wr_addr      (),
    .wr_data      (),
    .next_wr_en   (link_next_en),
    .next_wr_set  (link_next_set),
    .next_wr_bank (link_next_bank),
    .next_wr_addr (link_next_addr),
    .next_wr_data (link_next_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // PASS ENGINE
  wire         agu_start;
  wire [2:0]   agu_op;
  wire [2:0]   agu_pass;
  wire [1:0]   agu_shift;
  wire [1:0]   agu_src_set;
  wire [1:0]   agu_dst_set;
  wire         agu_rd_en;
  wire [1:0]   agu_rd_set;
  wire [1:0]   agu_rd_bank;
  wire [7:0]   agu_rd_addr;
  wire         agu_bf_valid;
  wire [1:0]   agu_bf_mode;
  wire [32*BUTTERFLIES-1:0] agu_bf_a;
  wire [32*BUTTERFLIES-1:0] agu_bf_b;
  wire [32*BUTTERFLIES-1:0] agu_bf_w;
  wire [5*BUTTERFLIES-1:0]  agu_bf_k;
  wire         agu_bf_inverse;
  wire [5*BUTTERFLIES-1:0]  agu_bf_shift;
  wire         agu_wr_en;
  wire [1:0]   agu_wr_set;
  wire [1:0]   agu_wr_bank;
  wire [7:0]   agu_wr_addr;
  wire [127:0] agu_wr_data;
  wire         agu_wr_last;

  wire         hyb_valid;
  wire [63:0]  hyb_point;
  wire         hyb_out_valid;
  wire [63:0]  hyb_out_point;
  wire [31:0]  hyb_out_gain;
  wire [9:0]   hyb_out_shift;

  wire [BUTTERFLIES-1:0]    bf_out_valid;
  wire [32*BUTTERFLIES-1:0] bf_out_a;
  wire [32*BUTTERFLIES-1:0] bf_out_b;

  bdd_agu #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_agu (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_en       (test_en),
    .hold          (hold_agu),
    .channel       (seq_channel),
    .start         (agu_start),
    .op            (agu_op),
    .pass          (agu_pass),
    .shift         (agu_shift),
    .src_set       (agu_src_set),
    .dst_set       (agu_dst_set),
    .rd_en         (agu_rd_en),
    .rd_set        (agu_rd_set),
    .rd_bank       (agu_rd_bank),
    .rd_addr       (agu_rd_addr),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .bf_valid      (agu_bf_valid),
    .bf_mode       (agu_bf_mode),
    .bf_a          (agu_bf_a),
    .bf_b          (agu_bf_b),
    .bf_w          (agu_bf_w),
    .bf_k          (agu_bf_k),
    .bf_inverse    (agu_bf_inverse),
    .bf_shift      (agu_bf_shift),
    .bf_out_valid  (bf_out_valid[0]),
    .bf_out_a      (bf_out_a),
    .bf_out_b      (bf_out_b),
    .hyb_valid     (hyb_valid),
    .hyb_point     (hyb_point),
    .hyb_out_valid (hyb_out_valid),
    .hyb_out_point (hyb_out_point),
    .hyb_out_gain  (hyb_out_gain),
    .hyb_out_shift (hyb_out_shift),
    .wr_en         (agu_wr_en),
    .wr_set        (agu_wr_set),
    .wr_bank       (agu_wr_bank),
    .wr_addr       (agu_wr_addr),
    .wr_data       (agu_wr_data),
    .wr_last       (agu_wr_last)
  );

  // HYBRID GAIN
  bdd_hybrid u_hybrid (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .hold      (hold_hybrid),
    .enable    (hyb_enable),
    .test_en   (test_en),
    .power     (op_power),
    .in_valid  (hyb_valid),
    .in_point  (hyb_point),
    .out_valid (hyb_out_valid),
    .out_point (hyb_out_point),
    .out_gain  (hyb_out_gain),
    .out_shift (hyb_out_shift)
  );

  // BUTTERFLIES
  wire [BUTTERFLIES-1:0]    bf_valid;
  wire [2*BUTTERFLIES-1:0]  bf_mode;
  wire [32*BUTTERFLIES-1:0] bf_a;
  wire [32*BUTTERFLIES-1:0] bf_b;
  wire [32*BUTTERFLIES-1:0] bf_w;
  wire [5*BUTTERFLIES-1:0]  bf_k;
  wire [BUTTERFLIES-1:0]    bf_inverse;
  wire [5*BUTTERFLIES-1:0]  bf_shift;
  wire [BUTTERFLIES-1:0]    bf_prod_valid;
  wire [33*BUTTERFLIES-1:0] bf_prod_re;
  wire [33*BUTTERFLIES-1:0] bf_prod_im;

  genvar unit;
  generate
    for (unit = 0; unit < BUTTERFLIES; unit = unit + 1) begin : g_butterfly
      bdd_butterfly u_butterfly (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .hold       (hold_butterfly[unit]),
        .enable     (bf_enable),
        .test_en    (test_en),
        .in_valid   (bf_valid[unit]),
        .in_mode    (bf_mode[2*unit+1:2*unit]),
        .in_a       (bf_a[32*unit+31:32*unit]),
        .in_b       (bf_b[32*unit+31:32*unit]),
        .in_w       (bf_w[32*unit+31:32*unit]),
        .in_k       (bf_k[5*unit+4:5*unit]),
        .in_inverse (bf_inverse[unit]),
        .in_shift   (bf_shift[5*unit+4:5*unit]),
        .prod_valid (bf_prod_valid[unit]),
        .prod_re    (bf_prod_re[33*unit+32:33*unit]),
        .prod_im    (bf_prod_im[33*unit+32:33*unit]),
        .out_valid  (bf_out_valid[unit]),
        .out_a      (bf_out_a[32*unit+31:32*unit]),
        .out_b      (bf_out_b[32*unit+31:32*unit])
      );
    end
  endgenerate

  // NMS
  wire       nms_start;
  wire       nms_rd_valid;
  wire       nms_rd_en;
  wire [1:0] nms_rd_bank;
  wire [7:0] nms_rd_addr;
  wire       nms_done;

  bdd_nms u_nms (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_en     (test_en),
    .hold        (hold_nms),
    .start       (nms_start),
    .channel     (seq_channel),
    .threshold   (op_threshold),
    .rd_slot     (rd_slot),
    .rd_en       (nms_rd_en),
    .rd_bank     (nms_rd_bank),
    .rd_addr     (nms_rd_addr),
    .rd_valid    (nms_rd_valid),
    .rd_data     (rd_data),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_row    (cand_row),
    .cand_col    (cand_col),
    .cand_value  (cand_value),
    .cand_row_up (cand_row_up),
    .cand_col_up (cand_col_up),
    .done        (nms_done)
  );

  // REFINEMENT
  wire                      ref_start;
  wire                      ref_rd_valid;
  wire                      ref_rd_en;
  wire [1:0]                ref_rd_bank;
  wire [7:0]                ref_rd_addr;
  wire [BUTTERFLIES-1:0]    ref_mul_valid;
  wire [16*BUTTERFLIES-1:0] ref_mul_x;
  wire [16*BUTTERFLIES-1:0] ref_mul_w_re;
  wire [16*BUTTERFLIES-1:0] ref_mul_w_im;
  wire [BUTTERFLIES-1:0]    ref_prod_valid;
  wire [33*BUTTERFLIES-1:0] ref_prod_re;
  wire [33*BUTTERFLIES-1:0] ref_prod_im;
  wire                      ref_done;

  bdd_refine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_refine (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_en    (test_en),
    .hold       (hold_refine),
    .start      (ref_start),
    .channel    (seq_channel),
    .peak_row   (op_peak_row),
    .peak_col   (op_peak_col),
    .row_up     (op_peak_row_up),
    .col_up     (op_peak_col_up),
    .rd_slot    (rd_slot),
    .rd_en      (ref_rd_en),
    .rd_bank    (ref_rd_bank),
    .rd_addr    (ref_rd_addr),
    .rd_valid   (ref_rd_valid),
    .rd_data    (rd_data),
    .mul_valid  (ref_mul_valid),
    .mul_x      (ref_mul_x),
    .mul_w_re   (ref_mul_w_re),
    .mul_w_im   (ref_mul_w_im),
    .prod_valid (ref_prod_valid),
    .prod_re    (ref_prod_re),
    .prod_im    (ref_prod_im),
    .ref_valid  (ref_valid),
    .ref_index  (ref_index),
    .ref_data   (ref_data),
    .done       (ref_done)
  );

  // CONTROL AND PORT REGISTERS
  bdd_channel_ctrl #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .channel         (seq_channel),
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
    .seq_done        (seq_done),
    .seq_scale       (seq_scale),
    .op_power        (op_power),
    .op_threshold    (op_threshold),
    .op_peak_row     (op_peak_row),
    .op_peak_col     (op_peak_col),
    .op_peak_row_up  (op_peak_row_up),
    .op_peak_col_up  (op_peak_col_up),
    .hold_link       (hold_link),
    .hold_agu        (hold_agu),
    .hold_hybrid     (hold_hybrid),
    .hold_butterfly  (hold_butterfly),
    .hold_nms        (hold_nms),
    .hold_refine     (hold_refine),
    .cap_cnt         (cap_cnt),
    .rd_slot         (rd_slot),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .bf_enable       (bf_enable),
    .hyb_enable      (hyb_enable),
    .agu_start       (agu_start),
    .agu_op          (agu_op),
    .agu_pass        (agu_pass),
    .agu_shift       (agu_shift),
    .agu_src_set     (agu_src_set),
    .agu_dst_set     (agu_dst_set),
    .agu_rd_en       (agu_rd_en),
    .agu_rd_set      (agu_rd_set),
    .agu_rd_bank     (agu_rd_bank),
    .agu_rd_addr     (agu_rd_addr),
    .agu_wr_en       (agu_wr_en),
    .agu_wr_set      (agu_wr_set),
    .agu_wr_bank     (agu_wr_bank),
    .agu_wr_addr     (agu_wr_addr),
    .agu_wr_data     (agu_wr_data),
    .agu_wr_last     (agu_wr_last),
    .agu_bf_valid    (agu_bf_valid),
    .agu_bf_mode     (agu_bf_mode),
    .agu_bf_a        (agu_bf_a),
    .agu_bf_b        (agu_bf_b),
    .agu_bf_w        (agu_bf_w),
    .agu_bf_k        (agu_bf_k),
    .agu_bf_inverse  (agu_bf_inverse),
    .agu_bf_shift    (agu_bf_shift),
    .nms_start       (nms_start),
    .nms_rd_valid    (nms_rd_valid),
    .nms_rd_en       (nms_rd_en),
    .nms_rd_bank     (nms_rd_bank),
    .nms_rd_addr     (nms_rd_addr),
    .nms_done        (nms_done),
    .ref_start       (ref_start),
    .ref_rd_valid    (ref_rd_valid),
    .ref_rd_en       (ref_rd_en),
    .ref_rd_bank     (ref_rd_bank),
    .ref_rd_addr     (ref_rd_addr),
    .ref_mul_valid   (ref_mul_valid),
    .ref_mul_x       (ref_mul_x),
    .ref_mul_w_re    (ref_mul_w_re),
    .ref_mul_w_im    (ref_mul_w_im),
    .ref_prod_valid  (ref_prod_valid),
    .ref_prod_re     (ref_prod_re),
    .ref_prod_im     (ref_prod_im),
    .ref_done        (ref_done),
    .bf_valid        (bf_valid),
    .bf_mode         (bf_mode),
    .bf_a            (bf_a),
    .bf_b            (bf_b),
    .bf_w            (bf_w),
    .bf_k            (bf_k),
    .bf_inverse      (bf_inverse),
    .bf_shift        (bf_shift),
    .bf_prod_valid   (bf_prod_valid),
    .bf_prod_re      (bf_prod_re),
    .bf_prod_im      (bf_prod_im),
    .link_next_en    (link_next_en),
    .link_next_set   (link_next_set),
    .link_next_bank  (link_next_bank),
    .link_next_addr  (link_next_addr),
    .link_next_data  (link_next_data),
    .mem_rd_en       (mem_rd_en),
    .mem_rd_set      (mem_rd_set),
    .mem_rd_bank     (mem_rd_bank),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_data     (mem_rd_data),
    .mem_wr_en       (mem_wr_en),
    .mem_wr_set      (mem_wr_set),
    .mem_wr_bank     (mem_wr_bank),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_data     (mem_wr_data)
  );

endmodule
