`timescale 1ps/1ps
module tb_mem;

  localparam integer CYCLES = 20000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #471 clk = ~clk;

  // CHANNEL PORT REGISTERS
  reg  [3:0]    rd_en;
  reg  [7:0]    rd_set;
  reg  [7:0]    rd_bank;
  reg  [31:0]   rd_addr;
  reg  [3:0]    wr_en;
  reg  [7:0]    wr_set;
  reg  [7:0]    wr_bank;
  reg  [31:0]   wr_addr;
  reg  [511:0]  wr_data;
  reg           tmpl_wr_en;
  reg  [1:0]    tmpl_wr_bank;
  reg  [7:0]    tmpl_wr_addr;
  reg  [127:0]  tmpl_wr_data;
  wire [511:0]  rd_data;

  wire [15:0]   sram_ce;
  wire [15:0]   sram_we;
  wire [127:0]  sram_addr;
  wire [511:0]  bank_wdata;
  wire [511:0]  bank_rd_data;

  bdd_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_en        (rd_en),
    .rd_set       (rd_set),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_set       (wr_set),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .tmpl_wr_en   (tmpl_wr_en),
    .tmpl_wr_bank (tmpl_wr_bank),
    .tmpl_wr_addr (tmpl_wr_addr),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .bank_wdata   (bank_wdata),
    .bank_rd_data (bank_rd_data)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      bdd_bank u_bank (
        .clk        (clk),
        .ce         (sram_ce[4*bank +: 4]),
        .we         (sram_we[4*bank +: 4]),
        .addr       (sram_addr[32*bank +: 32]),
        .wdata      (bank_wdata[128*bank +: 128]),
        .tmpl_wdata (tmpl_wr_data),
        .rd_data    (bank_rd_data[128*bank +: 128])
      );
    end
  endgenerate

  // REFERENCE MEMORY
  // The macro model ORs a write into the old word, and so does the reference.
  reg [127:0] model [0:4095];   // index 1024 bank + 256 set + address

  integer index;

  initial begin
    for (index = 0; index < 256; index = index + 1) begin
      g_bank[0].u_bank.u_sram0.u_ram.mem[index] = 128'd0;
      g_bank[0].u_bank.u_sram1.u_ram.mem[index] = 128'd0;
      g_bank[0].u_bank.u_sram2.u_ram.mem[index] = 128'd0;
      g_bank[0].u_bank.u_sram3.u_ram.mem[index] = 128'd0;
      g_bank[1].u_bank.u_sram0.u_ram.mem[index] = 128'd0;
      g_bank[1].u_bank.u_sram1.u_ram.mem[index] = 128'd0;
      g_bank[1].u_bank.u_sram2.u_ram.mem[index] = 128'd0;
      g_bank[1].u_bank.u_sram3.u_ram.mem[index] = 128'd0;
      g_bank[2].u_bank.u_sram0.u_ram.mem[index] = 128'd0;
      g_bank[2].u_bank.u_sram1.u_ram.mem[index] = 128'd0;
      g_bank[2].u_bank.u_sram2.u_ram.mem[index] = 128'd0;
      g_bank[2].u_bank.u_sram3.u_ram.mem[index] = 128'd0;
      g_bank[3].u_bank.u_sram0.u_ram.mem[index] = 128'd0;
      g_bank[3].u_bank.u_sram1.u_ram.mem[index] = 128'd0;
      g_bank[3].u_bank.u_sram2.u_ram.mem[index] = 128'd0;
      g_bank[3].u_bank.u_sram3.u_ram.mem[index] = 128'd0;
    end
    for (index = 0; index < 4096; index = index + 1)
      model[index] = 128'd0;
  end

  // RANDOM REQUESTS
  integer seed;
  integer mode;
  integer cycle;
  integer channel;
  integer word;
  integer slot_bank;
  integer chosen_set;
  integer chosen_bank;
  integer chosen_addr;
  reg [15:0] macro_used;
  reg [3:0]  bank_read;
  reg [3:0]  bank_written;
  reg [127:0] random_word;
  reg        inject_conflict;
  reg        conflict_cycle;

  // expected read data, checked in the cycle after the macro read
  reg [3:0]   expect_valid;
  reg [511:0] expect_data;

  integer reads_checked;
  integer writes_done;
  integer template_writes;
  integer failures;

  function [127:0] random_data;
    input integer dummy;
    integer part;
    begin
      for (part = 0; part < 4; part = part + 1)
        random_data[32*part +: 32] = $random(seed);
    end
  endfunction

  task clear_requests;
    begin
      rd_en = 4'd0;
      wr_en = 4'd0;
      tmpl_wr_en = 1'b0;
      rd_set = 8'bx;
      rd_bank = 8'bx;
      rd_addr = 32'bx;
      wr_set = 8'bx;
      wr_bank = 8'bx;
      wr_addr = 32'bx;
      wr_data = 512'bx;
      tmpl_wr_bank = 2'bx;
      tmpl_wr_addr = 8'bx;
      tmpl_wr_data = 128'bx;
    end
  endtask

  // One cycle of requests. Mode 0 is free random traffic, mode 1 the pass
  // pattern (all channels read one set in four banks and write another), mode
  // 2 the rotating slot of NMS, refinement and capture.
  task make_requests;
    integer source_set;
    integer target_set;
    integer tile_index;
    begin
      clear_requests;
      macro_used = 16'd0;
      bank_read = 4'd0;
      bank_written = 4'd0;
      source_set = $unsigned($random(seed)) % 3;
      target_set = (source_set + 1 + $unsigned($random(seed)) % 2) % 3;
      if (($unsigned($random(seed)) % 4) == 0)
        source_set = 3;
      tile_index = $unsigned($random(seed)) % 256;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        // read
        if (mode == 1) begin
          chosen_bank = (tile_index + channel) % 4;
          chosen_set = source_set;
        end else if (mode == 2) begin
          chosen_bank = (channel + slot_bank) % 4;
          chosen_set = $unsigned($random(seed)) % 4;
        end else begin
          chosen_bank = $unsigned($random(seed)) % 4;
          chosen_set = $unsigned($random(seed)) % 4;
        end
        chosen_addr = $unsigned($random(seed)) % 256;
        if (($unsigned($random(seed)) % 4) != 0
            && !macro_used[4*chosen_bank + chosen_set]
            && !bank_read[chosen_bank]) begin
          rd_en[channel] = 1'b1;
          rd_bank[2*channel +: 2] = chosen_bank;
          rd_set[2*channel +: 2] = chosen_set;
          rd_addr[8*channel +: 8] = chosen_addr;
          macro_used[4*chosen_bank + chosen_set] = 1'b1;
          bank_read[chosen_bank] = 1'b1;
        end

        // write
        if (mode == 1) begin
          chosen_bank = (tile_index + 2 + channel) % 4;
          chosen_set = target_set;
        end else if (mode == 2) begin
          chosen_bank = (channel + slot_bank) % 4;
          chosen_set = $unsigned($random(seed)) % 3;
        end else begin
          chosen_bank = $unsigned($random(seed)) % 4;
          chosen_set = $unsigned($random(seed)) % 3;
        end
        chosen_addr = $unsigned($random(seed)) % 256;
        if (($unsigned($random(seed)) % 3) == 0
            && !macro_used[4*chosen_bank + chosen_set]
            && !bank_written[chosen_bank]) begin
          wr_en[channel] = 1'b1;
          wr_bank[2*channel +: 2] = chosen_bank;
          wr_set[2*channel +: 2] = chosen_set;
          wr_addr[8*channel +: 8] = chosen_addr;
          wr_data[128*channel +: 128] = random_data(0);
          macro_used[4*chosen_bank + chosen_set] = 1'b1;
          bank_written[chosen_bank] = 1'b1;
        end
      end

      // template writer
      chosen_bank = $unsigned($random(seed)) % 4;
      if (($unsigned($random(seed)) % 5) == 0 && !macro_used[4*chosen_bank + 3]) begin
        tmpl_wr_en = 1'b1;
        tmpl_wr_bank = chosen_bank;
        tmpl_wr_addr = $unsigned($random(seed)) % 256;
        tmpl_wr_data = random_data(0);
        macro_used[4*chosen_bank + 3] = 1'b1;
      end
    end
  endtask

  // Adds one conflict of the given kind to an idle request set.
  task make_conflict;
    input integer kind;
    begin
      clear_requests;
      case (kind)
        0: begin
          // two reads of one macro
          rd_en = 4'b0011;
          rd_bank = 8'b0000_1010;
          rd_set = 8'b0000_0101;
          rd_addr = 32'h0000_0403;
        end
        1: begin
          // a read and a write of one macro
          rd_en = 4'b0001;
          rd_bank = 8'b0000_0011;
          rd_set = 8'b0000_0010;
          rd_addr = 32'h0000_0007;
          wr_en = 4'b0100;
          wr_bank = 8'b0011_0000;
          wr_set = 8'b0010_0000;
          wr_addr = 32'h0009_0000;
          wr_data = 512'd0;
        end
        2: begin
          // a template write and a template read of one macro
          rd_en = 4'b1000;
          rd_bank = 8'b0100_0000;
          rd_set = 8'b1100_0000;
          rd_addr = 32'h1100_0000;
          tmpl_wr_en = 1'b1;
          tmpl_wr_bank = 2'd1;
          tmpl_wr_addr = 8'h22;
          tmpl_wr_data = 128'd0;
        end
        3: begin
          // a channel write to the template set
          wr_en = 4'b0010;
          wr_bank = 8'b0000_0100;
          wr_set = 8'b0000_1100;
          wr_addr = 32'h0000_3300;
          wr_data = 512'd0;
        end
        4: begin
          // channel writes to two sets of one bank
          wr_en = 4'b1001;
          wr_bank = 8'b1100_0011;
          wr_set = 8'b0000_0001;
          wr_addr = 32'h4400_0044;
          wr_data = 512'd0;
        end
        default: begin
          // reads of two sets of one bank
          rd_en = 4'b0110;
          rd_bank = 8'b0010_1000;
          rd_set = 8'b0001_0000;
          rd_addr = 32'h0005_0600;
        end
      endcase
    end
  endtask

  // REFERENCE UPDATE AND CHECK
  // Sampled mid-cycle, where the requests of the cycle and the read data of
  // the previous one are both settled.
  always @(negedge clk) begin
    if (rst_n) begin
      // read data of the requests of the previous cycle
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (expect_valid[channel]) begin
          reads_checked = reads_checked + 1;
          if (rd_data[128*channel +: 128] !== expect_data[128*channel +: 128]) begin
            failures = failures + 1;
            if (failures < 10)
              $display("FAIL cycle %0d channel %0d read %h expected %h", cycle, channel,
                       rd_data[128*channel +: 128], expect_data[128*channel +: 128]);
          end
        end
      end

      // expected data of the requests of this cycle, then the writes
      expect_valid = conflict_cycle ? 4'd0 : rd_en;
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (rd_en[channel]) begin
          word = 1024 * rd_bank[2*channel +: 2] + 256 * rd_set[2*channel +: 2] + rd_addr[8*channel +: 8];
          expect_data[128*channel +: 128] = model[word];
        end
      end
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (wr_en[channel] && wr_set[2*channel +: 2] != 2'd3 && !conflict_cycle) begin
          word = 1024 * wr_bank[2*channel +: 2] + 256 * wr_set[2*channel +: 2] + wr_addr[8*channel +: 8];
          model[word] = model[word] | wr_data[128*channel +: 128];
          writes_done = writes_done + 1;
        end
      end
      if (tmpl_wr_en && !conflict_cycle) begin
        word = 1024 * tmpl_wr_bank + 256 * 3 + tmpl_wr_addr;
        model[word] = model[word] | tmpl_wr_data;
        template_writes = template_writes + 1;
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    inject_conflict = $test$plusargs("conflict");
    conflict_cycle = 1'b0;
    reads_checked = 0;
    writes_done = 0;
    template_writes = 0;
    failures = 0;
    expect_valid = 4'd0;
    slot_bank = 0;
    mode = 0;
    clear_requests;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #1;
      if (cycle % 500 == 0)
        mode = (cycle / 500) % 3;
      slot_bank = (slot_bank + 1) % 4;
      conflict_cycle = inject_conflict && cycle >= 1000 && cycle < 1006;
      if (conflict_cycle)
        make_conflict(cycle - 1000);
      else
        make_requests;
    end
    @(posedge clk);
    #1 clear_requests;
    repeat (3) @(posedge clk);

    $display("reads checked %0d, writes %0d, template writes %0d", reads_checked, writes_done, template_writes);
    if (inject_conflict) begin
      $display("conflicts injected: 6");
    end else begin
      if (failures == 0 && reads_checked > 10000)
        $display("PASS mem_random");
      else
        $display("FAIL mem_random (%0d mismatches)", failures);
    end
    $finish;
  end

endmodule
