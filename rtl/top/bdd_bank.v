// One SRAM bank: a macro for each frame set and the template, with the set select.
module bdd_bank (
  input          clk,
  input          test_en,
  input  [3:0]   clock_en,   // by set code
  input  [3:0]   ce,
  input  [3:0]   we,
  input  [31:0]  addr,
  input  [127:0] wdata,      // frame sets
  input  [127:0] tmpl_wdata,
  output [127:0] rd_data
);

  wire [511:0] macro_rdata;
  wire [3:0]   read_set;
  wire         read;
  wire [1:0]   read_code;
  wire [3:0]   read_select;

  // MACROS
  bdd_sram_256x128 u_sram0 (
    .clk      (clk),
    .test_en  (test_en),
    .clock_en (clock_en[0]),
    .ce       (ce[0]),
    .we       (we[0]),
    .addr     (addr[7:0]),
    .wdata    (wdata),
    .rdata    (macro_rdata[127:0])
  );

  bdd_sram_256x128 u_sram1 (
    .clk      (clk),
    .test_en  (test_en),
    .clock_en (clock_en[1]),
    .ce       (ce[1]),
    .we       (we[1]),
    .addr     (addr[15:8]),
    .wdata    (wdata),
    .rdata    (macro_rdata[255:128])
  );

  bdd_sram_256x128 u_sram2 (
    .clk      (clk),
    .test_en  (test_en),
    .clock_en (clock_en[2]),
    .ce       (ce[2]),
    .we       (we[2]),
    .addr     (addr[23:16]),
    .wdata    (wdata),
    .rdata    (macro_rdata[383:256])
  );

  bdd_sram_256x128 u_sram3 (
    .clk      (clk),
    .test_en  (test_en),
    .clock_en (clock_en[3]),
    .ce       (ce[3]),
    .we       (we[3]),
    .addr     (addr[31:24]),
    .wdata    (tmpl_wdata),
    .rdata    (macro_rdata[511:384])
  );

  // SET SELECT
  assign read_set = ce & ~we;
  assign read = |read_set;
  assign read_code[0] = read_set[1] | read_set[3];
  assign read_code[1] = read_set[2] | read_set[3];
  assign read_select[0] = read_code == 2'd0;
  assign read_select[1] = read_code == 2'd1;
  assign read_select[2] = read_code == 2'd2;
  assign read_select[3] = read_code == 2'd3;

  // READ MUX
  // The set select is decoded and copied for every 16 read bits, so that no
  // select net fans out over the whole bus. The copies are equal flops in
  // blocks of their own with keep, which stops synthesis from merging them.
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_read
      (* keep *) reg [3:0] select_q;

      (* keep *)
      always @(posedge clk) begin
        if (read)
          select_q <= read_select;
      end

      assign rd_data[16*group +: 16] = ({16{select_q[0]}} & macro_rdata[16*group +: 16])
                                     | ({16{select_q[1]}} & macro_rdata[128 + 16*group +: 16])
                                     | ({16{select_q[2]}} & macro_rdata[256 + 16*group +: 16])
                                     | ({16{select_q[3]}} & macro_rdata[384 + 16*group +: 16]);
    end
  endgenerate

endmodule
