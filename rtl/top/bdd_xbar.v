// Crossbar between the four channel ports, the template writer and the SRAM banks.
module bdd_xbar (
  input           clk,
  input           rst_n,

  // channel requests, channel c in slice c
  input  [3:0]    rd_en,
  input  [7:0]    rd_set,
  input  [7:0]    rd_bank,
  input  [31:0]   rd_addr,
  output [511:0]  rd_data,
  input  [3:0]    wr_en,
  input  [7:0]    wr_set,
  input  [7:0]    wr_bank,
  input  [31:0]   wr_addr,
  input  [511:0]  wr_data,

  input           tmpl_wr_en,
  input  [1:0]    tmpl_wr_bank,
  input  [7:0]    tmpl_wr_addr,

  // macros, bank b and set code s in slice 4b+s
  output [15:0]   sram_ce,
  output [15:0]   sram_we,
  output [127:0]  sram_addr,
  output [511:0]  bank_wdata,   // frame sets of bank b in slice b
  input  [511:0]  bank_rd_data
);

  // CHECK ARMING
  // The checks below judge nothing until the reset has been seen asserted:
  // registers start at arbitrary values in gate-level simulation, and the
  // reset sequence is the first state that the bench defines.
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  genvar bank;
  genvar set;
  genvar channel;
  genvar group;

  // BANK WRITE DATA
  // The schedule never writes one bank from two channels in a cycle, so the
  // three frame macros of a bank share one write bus.
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_write_bus
      wire [3:0]   bank_write;
      reg  [127:0] data;
      integer      index;

      for (channel = 0; channel < 4; channel = channel + 1) begin : g_hit
        assign bank_write[channel] = wr_en[channel] & (wr_bank[2*channel +: 2] == bank);
      end

      always @* begin
        data = 128'd0;
        for (index = 0; index < 4; index = index + 1)
          data = data | ({128{bank_write[index]}} & wr_data[128*index +: 128]);
      end

      assign bank_wdata[128*bank +: 128] = data;

      always @(posedge clk) begin
        if (rst_n && checks_armed) begin
          assert ((bank_write & (bank_write - 4'd1)) == 4'd0);
        end
      end
    end
  endgenerate

  // MACRO REQUESTS
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [3:0] bank_read;

      for (set = 0; set < 4; set = set + 1) begin : g_set
        wire [3:0] read_hit;
        wire [3:0] write_hit;
        wire       template_hit;
        wire [8:0] hits;
        reg  [7:0] address;
        integer    index;

        for (channel = 0; channel < 4; channel = channel + 1) begin : g_hit
          assign read_hit[channel] = rd_en[channel]
                                   & (rd_bank[2*channel +: 2] == bank)
                                   & (rd_set[2*channel +: 2] == set);
          // Channels never write the template, so set 3 takes no channel write.
          assign write_hit[channel] = (set != 3)
                                    & wr_en[channel]
                                    & (wr_bank[2*channel +: 2] == bank)
                                    & (wr_set[2*channel +: 2] == set);
        end

        assign template_hit = (set == 3) & tmpl_wr_en & (tmpl_wr_bank == bank);
        assign hits = {template_hit, write_hit, read_hit};
        assign bank_read[set] = |read_hit;

        always @* begin
          address = {8{template_hit}} & tmpl_wr_addr;
          for (index = 0; index < 4; index = index + 1) begin
            address = address | ({8{read_hit[index]}} & rd_addr[8*index +: 8]);
            address = address | ({8{write_hit[index]}} & wr_addr[8*index +: 8]);
          end
        end

        assign sram_ce[4*bank + set] = |hits;
        assign sram_we[4*bank + set] = |{template_hit, write_hit};
        assign sram_addr[8*(4*bank + set) +: 8] = address;

        // CONFLICT CHECK
        always @(posedge clk) begin
          if (rst_n && checks_armed) begin
            assert ((hits & (hits - 9'd1)) == 9'd0);
          end
        end
      end

      // The bank has one set select, so it serves one read a cycle.
      always @(posedge clk) begin
        if (rst_n && checks_armed) begin
          assert ((bank_read & (bank_read - 4'd1)) == 4'd0);
        end
      end
    end
  endgenerate

  // CHANNEL READ SELECT
  // The bank select is decoded and copied for every 16 read bits, in the
  // same way as the set select of a bank.
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_read
      wire [1:0] read_bank;
      wire [3:0] bank_select;

      assign read_bank = rd_bank[2*channel +: 2];
      assign bank_select[0] = read_bank == 2'd0;
      assign bank_select[1] = read_bank == 2'd1;
      assign bank_select[2] = read_bank == 2'd2;
      assign bank_select[3] = read_bank == 2'd3;

      for (group = 0; group < 8; group = group + 1) begin : g_group
        (* keep *) reg [3:0] select_q;

        (* keep *)
        always @(posedge clk) begin
          if (rd_en[channel])
            select_q <= bank_select;
        end

        assign rd_data[128*channel + 16*group +: 16] = ({16{select_q[0]}} & bank_rd_data[16*group +: 16])
                                                     | ({16{select_q[1]}} & bank_rd_data[128 + 16*group +: 16])
                                                     | ({16{select_q[2]}} & bank_rd_data[256 + 16*group +: 16])
                                                     | ({16{select_q[3]}} & bank_rd_data[384 + 16*group +: 16]);
      end
    end
  endgenerate

  // TEMPLATE WRITE CHECK
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_write_check
      always @(posedge clk) begin
        if (rst_n && checks_armed) begin
          assert (!(wr_en[channel] && wr_set[2*channel +: 2] == 2'd3));
        end
      end
    end
  endgenerate

endmodule
