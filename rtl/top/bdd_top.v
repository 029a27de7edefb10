// Bragg disk detector top: four channels, SRAM banks, control and APB.
module bdd_top (
  input         rx_clk0,
  input         rx_clk1,
  input         rx_clk2,
  input         rx_clk3,
  input  [3:0]  rx_data0,
  input  [3:0]  rx_data1,
  input  [3:0]  rx_data2,
  input  [3:0]  rx_data3,
  input         rx_frame0,
  input         rx_frame1,
  input         rx_frame2,
  input         rx_frame3,
  input         rx_rst_n0,
  input         rx_rst_n1,
  input         rx_rst_n2,
  input         rx_rst_n3,

  input         core_clk,
  input         core_rst_n,

  output        pk_valid,
  output [63:0] pk_data,
  input         pk_ready,

  input         pclk,
  input         presetn,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,

  input         scan_en,
  input         test_mode,
  input  [14:0] scan_in,
  output [14:0] scan_out
);

  wire test_en = scan_en | test_mode;

  // RESET SYNCHRONIZERS
  wire core_reset_n;
  wire apb_reset_n;

  bdd_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  // Each channel and each large unit takes its own registered copy of the
  // synchronized reset, so that no single net fans out over the die. The
  // copies are one stage deep everywhere, which keeps the four channels
  // leaving reset on the same edge. The keep attributes stop synthesis from
  // merging the equal flops. The APB core side stays on the synchronizer
  // itself, because its pclk side sees the core reset through its own
  // synchronizer, and a later core side lets a waiting tile transfer
  // complete without an error.
  wire [3:0] reset_channel_n;
  (* keep *) reg       reset_xbar_n;
  (* keep *) reg       reset_sequencer_n;
  (* keep *) reg       reset_sorter_n;
  (* keep *) reg       reset_reduce_n;
  (* keep *) reg       reset_peak_n;

  (* keep *)
  always @(posedge core_clk) begin
    reset_xbar_n <= core_reset_n;
    reset_sequencer_n <= core_reset_n;
    reset_sorter_n <= core_reset_n;
    reset_reduce_n <= core_reset_n;
    reset_peak_n <= core_reset_n;
  end

  // A vector of equal flops is merged in spite of keep, so every channel
  // copy is a scalar of its own.
  genvar copy;
  generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : g_channel_reset
      (* keep *) reg copy_q;

      (* keep *)
      always @(posedge core_clk) begin
        copy_q <= core_reset_n;
      end

      assign reset_channel_n[copy] = copy_q;
    end
  endgenerate

  bdd_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_reset_n)
  );

  // CHANNEL SIGNALS
  wire [3:0]   ch_rd_en;
  wire [7:0]   ch_rd_set;
  wire [7:0]   ch_rd_bank;
  wire [31:0]  ch_rd_addr;
  wire [511:0] ch_rd_data;
  wire [3:0]   ch_wr_en;
  wire [7:0]   ch_wr_set;
  wire [7:0]   ch_wr_bank;
  wire [31:0]  ch_wr_addr;
  wire [511:0] ch_wr_data;
  wire [3:0]   ch_done;
  wire [7:0]   ch_scale;
  wire [3:0]   ch_cap_req;
  wire [3:0]   ch_frame_start;
  wire [3:0]   ch_frame_end;
  wire [3:0]   ch_frame_good;
  wire [3:0]   ch_link_reset;
  wire [3:0]   ch_cand_valid;
  wire [3:0]   ch_cand_ready;
  wire [23:0]  ch_cand_row;
  wire [23:0]  ch_cand_col;
  wire [63:0]  ch_cand_value;
  wire [3:0]   ch_cand_row_up;
  wire [3:0]   ch_cand_col_up;
  wire [3:0]   ch_ref_valid;
  wire [15:0]  ch_ref_index;
  wire [159:0] ch_ref_data;

  // SEQUENCER SIGNALS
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

  // CONTROL SIGNALS
  wire         sort_clear;
  wire         sort_busy;
  wire [4:0]   sort_count;
  wire         sort_more;
  wire [3:0]   sort_index;
  wire [5:0]   sort_row;
  wire [5:0]   sort_col;
  wire         sort_row_up;
  wire         sort_col_up;
  wire [15:0]  sort_value;
  wire         red_valid;
  wire [1:0]   red_u;
  wire [1:0]   red_v;
  wire         rec_empty;
  wire [15:0]  rec_frame;
  wire [3:0]   rec_rank;
  wire         rec_last;
  wire [5:0]   rec_exp;
  wire [15:0]  rec_value;
  wire         po_full;
  wire         po_last_accepted;
  wire         peak_valid;

  // APB SIGNALS
  wire         cfg_run;
  wire [31:0]  cfg_threshold;
  wire [6:0]   cfg_power;
  wire         tmpl_wr_en;
  wire [1:0]   tmpl_wr_bank;
  wire [7:0]   tmpl_wr_addr;
  wire [127:0] tmpl_wr_data;
  wire         st_halted;
  wire         sequencer_busy;
  wire [15:0]  st_frames;
  wire [15:0]  st_drops;
  wire [15:0]  st_patterns;
  wire [31:0]  st_cycles;
  wire         apb_ready;

  // MEMORY SIGNALS
  wire [15:0]   sram_ce;
  wire [15:0]   sram_clock_en;
  wire [15:0]   sram_we;
  wire [127:0]  sram_addr;
  wire [511:0]  bank_wdata;
  wire [511:0]  bank_rd_data;

  // CHANNELS

  bdd_channel u_channel0 (
    .rx_clk           (rx_clk0),
    .rx_rst_n         (rx_rst_n0),
    .rx_data          (rx_data0),
    .rx_frame         (rx_frame0),
    .core_clk         (core_clk),
    .core_rst_n       (reset_channel_n[0]),
    .mem_rd_en        (ch_rd_en[0]),
    .mem_rd_set       (ch_rd_set[1:0]),
    .mem_rd_bank      (ch_rd_bank[1:0]),
    .mem_rd_addr      (ch_rd_addr[7:0]),
    .mem_rd_data      (ch_rd_data[127:0]),
    .mem_wr_en        (ch_wr_en[0]),
    .mem_wr_set       (ch_wr_set[1:0]),
    .mem_wr_bank      (ch_wr_bank[1:0]),
    .mem_wr_addr      (ch_wr_addr[7:0]),
    .mem_wr_data      (ch_wr_data[127:0]),
    .seq_channel      (2'd0),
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
    .seq_cap_en       (seq_cap_en[0]),
    .seq_cap_set      (seq_cap_set),
    .seq_done         (ch_done[0]),
    .seq_scale        (ch_scale[1:0]),
    .seq_cap_req      (ch_cap_req[0]),
    .seq_frame_start  (ch_frame_start[0]),
    .seq_frame_end    (ch_frame_end[0]),
    .seq_frame_good   (ch_frame_good[0]),
    .seq_link_reset   (ch_link_reset[0]),
    .cand_valid       (ch_cand_valid[0]),
    .cand_ready       (ch_cand_ready[0]),
    .cand_row         (ch_cand_row[5:0]),
    .cand_col         (ch_cand_col[5:0]),
    .cand_value       (ch_cand_value[15:0]),
    .cand_row_up      (ch_cand_row_up[0]),
    .cand_col_up      (ch_cand_col_up[0]),
    .ref_valid        (ch_ref_valid[0]),
    .ref_index        (ch_ref_index[3:0]),
    .ref_data         (ch_ref_data[39:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2:0]),
    .scan_out         (scan_out[2:0])
  );

  bdd_channel u_channel1 (
    .rx_clk           (rx_clk1),
    .rx_rst_n         (rx_rst_n1),
    .rx_data          (rx_data1),
    .rx_frame         (rx_frame1),
    .core_clk         (core_clk),
    .core_rst_n       (reset_channel_n[1]),
    .mem_rd_en        (ch_rd_en[1]),
    .mem_rd_set       (ch_rd_set[3:2]),
    .mem_rd_bank      (ch_rd_bank[3:2]),
    .mem_rd_addr      (ch_rd_addr[15:8]),
    .mem_rd_data      (ch_rd_data[255:128]),
    .mem_wr_en        (ch_wr_en[1]),
    .mem_wr_set       (ch_wr_set[3:2]),
    .mem_wr_bank      (ch_wr_bank[3:2]),
    .mem_wr_addr      (ch_wr_addr[15:8]),
    .mem_wr_data      (ch_wr_data[255:128]),
    .seq_channel      (2'd1),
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
    .seq_cap_en       (seq_cap_en[1]),
    .seq_cap_set      (seq_cap_set),
    .seq_done         (ch_done[1]),
    .seq_scale        (ch_scale[3:2]),
    .seq_cap_req      (ch_cap_req[1]),
    .seq_frame_start  (ch_frame_start[1]),
    .seq_frame_end    (ch_frame_end[1]),
    .seq_frame_good   (ch_frame_good[1]),
    .seq_link_reset   (ch_link_reset[1]),
    .cand_valid       (ch_cand_valid[1]),
    .cand_ready       (ch_cand_ready[1]),
    .cand_row         (ch_cand_row[11:6]),
    .cand_col         (ch_cand_col[11:6]),
    .cand_value       (ch_cand_value[31:16]),
    .cand_row_up      (ch_cand_row_up[1]),
    .cand_col_up      (ch_cand_col_up[1]),
    .ref_valid        (ch_ref_valid[1]),
    .ref_index        (ch_ref_index[7:4]),
    .ref_data         (ch_ref_data[79:40]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:3]),
    .scan_out         (scan_out[5:3])
  );

  bdd_channel u_channel2 (
    .rx_clk           (rx_clk2),
    .rx_rst_n         (rx_rst_n2),
    .rx_data          (rx_data2),
    .rx_frame         (rx_frame2),
    .core_clk         (core_clk),
    .core_rst_n       (reset_channel_n[2]),
    .mem_rd_en        (ch_rd_en[2]),
    .mem_rd_set       (ch_rd_set[5:4]),
    .mem_rd_bank      (ch_rd_bank[5:4]),
    .mem_rd_addr      (ch_rd_addr[23:16]),
    .mem_rd_data      (ch_rd_data[383:256]),
    .mem_wr_en        (ch_wr_en[2]),
    .mem_wr_set       (ch_wr_set[5:4]),
    .mem_wr_bank      (ch_wr_bank[5:4]),
    .mem_wr_addr      (ch_wr_addr[23:16]),
    .mem_wr_data      (ch_wr_data[383:256]),
    .seq_channel      (2'd2),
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
    .seq_cap_en       (seq_cap_en[2]),
    .seq_cap_set      (seq_cap_set),
    .seq_done         (ch_done[2]),
    .seq_scale        (ch_scale[5:4]),
    .seq_cap_req      (ch_cap_req[2]),
    .seq_frame_start  (ch_frame_start[2]),
    .seq_frame_end    (ch_frame_end[2]),
    .seq_frame_good   (ch_frame_good[2]),
    .seq_link_reset   (ch_link_reset[2]),
    .cand_valid       (ch_cand_valid[2]),
    .cand_ready       (ch_cand_ready[2]),
    .cand_row         (ch_cand_row[17:12]),
    .cand_col         (ch_cand_col[17:12]),
    .cand_value       (ch_cand_value[47:32]),
    .cand_row_up      (ch_cand_row_up[2]),
    .cand_col_up      (ch_cand_col_up[2]),
    .ref_valid        (ch_ref_valid[2]),
    .ref_index        (ch_ref_index[11:8]),
    .ref_data         (ch_ref_data[119:80]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[8:6]),
    .scan_out         (scan_out[8:6])
  );

  bdd_channel u_channel3 (
    .rx_clk           (rx_clk3),
    .rx_rst_n         (rx_rst_n3),
    .rx_data          (rx_data3),
    .rx_frame         (rx_frame3),
    .core_clk         (core_clk),
    .core_rst_n       (reset_channel_n[3]),
    .mem_rd_en        (ch_rd_en[3]),
    .mem_rd_set       (ch_rd_set[7:6]),
    .mem_rd_bank      (ch_rd_bank[7:6]),
    .mem_rd_addr      (ch_rd_addr[31:24]),
    .mem_rd_data      (ch_rd_data[511:384]),
    .mem_wr_en        (ch_wr_en[3]),
    .mem_wr_set       (ch_wr_set[7:6]),
    .mem_wr_bank      (ch_wr_bank[7:6]),
    .mem_wr_addr      (ch_wr_addr[31:24]),
    .mem_wr_data      (ch_wr_data[511:384]),
    .seq_channel      (2'd3),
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
    .seq_cap_en       (seq_cap_en[3]),
    .seq_cap_set      (seq_cap_set),
    .seq_done         (ch_done[3]),
    .seq_scale        (ch_scale[7:6]),
    .seq_cap_req      (ch_cap_req[3]),
    .seq_frame_start  (ch_frame_start[3]),
    .seq_frame_end    (ch_frame_end[3]),
    .seq_frame_good   (ch_frame_good[3]),
    .seq_link_reset   (ch_link_reset[3]),
    .cand_valid       (ch_cand_valid[3]),
    .cand_ready       (ch_cand_ready[3]),
    .cand_row         (ch_cand_row[23:18]),
    .cand_col         (ch_cand_col[23:18]),
    .cand_value       (ch_cand_value[63:48]),
    .cand_row_up      (ch_cand_row_up[3]),
    .cand_col_up      (ch_cand_col_up[3]),
    .ref_valid        (ch_ref_valid[3]),
    .ref_index        (ch_ref_index[15:12]),
    .ref_data         (ch_ref_data[159:120]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:9]),
    .scan_out         (scan_out[11:9])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[14:12] = 3'b000;

  // CROSSBAR AND BANKS
  bdd_xbar u_xbar (
    .clk          (core_clk),
    .rst_n        (reset_xbar_n),
    .rd_en        (ch_rd_en),
    .rd_set       (ch_rd_set),
    .rd_bank      (ch_rd_bank),
    .rd_addr      (ch_rd_addr),
    .rd_data      (ch_rd_data),
    .wr_en        (ch_wr_en),
    .wr_set       (ch_wr_set),
    .wr_bank      (ch_wr_bank),
    .wr_addr      (ch_wr_addr),
    .wr_data      (ch_wr_data),
    .tmpl_wr_en   (tmpl_wr_en),
    .tmpl_wr_bank (tmpl_wr_bank),
    .tmpl_wr_addr (tmpl_wr_addr),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .bank_wdata   (bank_wdata),
    .bank_rd_data (bank_rd_data)
  );

  bdd_bank u_bank0 (
    .clk        (core_clk),
    .test_en    (test_en),
    .clock_en   (sram_clock_en[3:0]),
    .ce         (sram_ce[3:0]),
    .we         (sram_we[3:0]),
    .addr       (sram_addr[31:0]),
    .wdata      (bank_wdata[127:0]),
    .tmpl_wdata (tmpl_wr_data),
    .rd_data    (bank_rd_data[127:0])
  );

  bdd_bank u_bank1 (
    .clk        (core_clk),
    .test_en    (test_en),
    .clock_en   (sram_clock_en[7:4]),
    .ce         (sram_ce[7:4]),
    .we         (sram_we[7:4]),
    .addr       (sram_addr[63:32]),
    .wdata      (bank_wdata[255:128]),
    .tmpl_wdata (tmpl_wr_data),
    .rd_data    (bank_rd_data[255:128])
  );

  bdd_bank u_bank2 (
    .clk        (core_clk),
    .test_en    (test_en),
    .clock_en   (sram_clock_en[11:8]),
    .ce         (sram_ce[11:8]),
    .we         (sram_we[11:8]),
    .addr       (sram_addr[95:64]),
    .wdata      (bank_wdata[383:256]),
    .tmpl_wdata (tmpl_wr_data),
    .rd_data    (bank_rd_data[383:256])
  );

  bdd_bank u_bank3 (
    .clk        (core_clk),
    .test_en    (test_en),
    .clock_en   (sram_clock_en[15:12]),
    .ce         (sram_ce[15:12]),
    .we         (sram_we[15:12]),
    .addr       (sram_addr[127:96]),
    .wdata      (bank_wdata[511:384]),
    .tmpl_wdata (tmpl_wr_data),
    .rd_data    (bank_rd_data[511:384])
  );

  // SRAM CLOCK ENABLES
  bdd_sram_clocks u_sram_clocks (
    .clk      (core_clk),
    .rst_n    (reset_sequencer_n),
    .halted   (st_halted),
    .busy     (sequencer_busy),
    .op       (seq_op),
    .src_set  (seq_src_set),
    .dst_set  (seq_dst_set),
    .cap_set  (seq_cap_set),
    .sram_ce  (sram_ce),
    .clock_en (sram_clock_en)
  );

  // SEQUENCER
  bdd_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (reset_sequencer_n),
    .cfg_run          (cfg_run),
    .cfg_threshold    (cfg_threshold),
    .cfg_power        (cfg_power),
    .st_halted        (st_halted),
    .busy             (sequencer_busy),
    .st_frames        (st_frames),
    .st_drops         (st_drops),
    .st_patterns      (st_patterns),
    .st_cycles        (st_cycles),
    .ch_frame_start   (ch_frame_start),
    .ch_frame_end     (ch_frame_end),
    .ch_frame_good    (ch_frame_good),
    .ch_link_reset    (ch_link_reset),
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

  // SORTER
  bdd_sorter u_sorter (
    .clk          (core_clk),
    .rst_n        (reset_sorter_n),
    .test_en      (test_en),
    .seq_stall    (seq_stall),
    .clear        (sort_clear),
    .cand_valid   (ch_cand_valid),
    .cand_ready   (ch_cand_ready),
    .cand_row     (ch_cand_row),
    .cand_col     (ch_cand_col),
    .cand_value   (ch_cand_value),
    .cand_row_up  (ch_cand_row_up),
    .cand_col_up  (ch_cand_col_up),
    .busy         (sort_busy),
    .count        (sort_count),
    .more         (sort_more),
    .index        (sort_index),
    .entry_row    (sort_row),
    .entry_col    (sort_col),
    .entry_row_up (sort_row_up),
    .entry_col_up (sort_col_up),
    .entry_value  (sort_value)
  );

  // REDUCTION
  bdd_reduce u_reduce (
    .clk       (core_clk),
    .rst_n     (reset_reduce_n),
    .test_en   (test_en),
    .hold      (hold),
    .ref_valid (ch_ref_valid),
    .ref_index (ch_ref_index),
    .ref_data  (ch_ref_data),
    .red_valid (red_valid),
    .red_u     (red_u),
    .red_v     (red_v)
  );

  // PEAK PORT
  bdd_peak_out u_peak_out (
    .clk              (core_clk),
    .rst_n            (reset_peak_n),
    .red_valid        (red_valid),
    .red_u            (red_u),
    .red_v            (red_v),
    .rec_empty        (rec_empty),
    .rec_frame        (rec_frame),
    .rec_rank         (rec_rank),
    .rec_last         (rec_last),
    .rec_more         (sort_more),
    .rec_exp          (rec_exp),
    .rec_row          (seq_peak_row),
    .rec_col          (seq_peak_col),
    .rec_row_up       (seq_peak_row_up),
    .rec_col_up       (seq_peak_col_up),
    .rec_value        (rec_value),
    .po_full          (po_full),
    .po_last_accepted (po_last_accepted),
    .pk_valid         (peak_valid),
    .pk_data          (pk_data),
    .pk_ready         (pk_ready)
  );

  // The raw reset pin forces the offer low at once, even with core_clk stopped.
  assign pk_valid = peak_valid & core_rst_n;

  // APB REGISTERS
  bdd_apb_regs u_apb (
    .pclk          (pclk),
    .p_rst_n       (apb_reset_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr[11:2]),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_ready),
    .pslverr       (apb_pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .test_en       (test_en),
    .cfg_run       (cfg_run),
    .cfg_threshold (cfg_threshold),
    .cfg_power     (cfg_power),
    .tmpl_wr_en    (tmpl_wr_en),
    .tmpl_wr_bank  (tmpl_wr_bank),
    .tmpl_wr_addr  (tmpl_wr_addr),
    .tmpl_wr_data  (tmpl_wr_data),
    .st_halted     (st_halted),
    .st_frames     (st_frames),
    .st_drops      (st_drops),
    .st_patterns   (st_patterns),
    .st_cycles     (st_cycles)
  );

  assign apb_pready = apb_ready & presetn;

  // APB CHECK
  // The register block answers from the setup phase, so its response must
  // meet the access phase. When presetn asserts, the master drops the access
  // at once, while the synchronized reset clears the response only two pclk
  // edges later, so the check is made only while the pin is high.
  always @(posedge pclk) begin
    if (apb_reset_n && presetn && apb_ready) begin
      assert (apb_psel && apb_penable);
    end
  end

endmodule
