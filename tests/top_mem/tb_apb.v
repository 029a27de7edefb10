`timescale 1ps/1ps
module tb_apb;

  // CLOCKS AND RESETS
  reg pclk = 1'b0;
  reg core_clk = 1'b0;
  reg core_clk_run = 1'b1;
  reg presetn = 1'b0;
  reg core_rst_n = 1'b0;

  always #5000 pclk = ~pclk;

  always begin
    #471;
    if (core_clk_run)
      core_clk = 1'b1;
    #472;
    core_clk = 1'b0;
  end

  wire p_rst_n;
  wire core_reset_n;

  bdd_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (p_rst_n)
  );

  bdd_reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  // DEVICE
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [11:0]  paddr = 12'd0;
  reg  [31:0]  pwdata = 32'd0;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         pready_pin;

  wire         cfg_run;
  wire [31:0]  cfg_threshold;
  wire [6:0]   cfg_power;
  wire         tmpl_wr_en;
  wire [1:0]   tmpl_wr_bank;
  wire [7:0]   tmpl_wr_addr;
  wire [127:0] tmpl_wr_data;

  reg          halted_core = 1'b1;
  reg  [31:0]  core_count;
  wire         st_halted = core_reset_n ? halted_core : 1'b1;

  bdd_apb_regs u_apb (
    .pclk          (pclk),
    .p_rst_n       (p_rst_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr[11:2]),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .test_en       (1'b0),
    .cfg_run       (cfg_run),
    .cfg_threshold (cfg_threshold),
    .cfg_power     (cfg_power),
    .tmpl_wr_en    (tmpl_wr_en),
    .tmpl_wr_bank  (tmpl_wr_bank),
    .tmpl_wr_addr  (tmpl_wr_addr),
    .tmpl_wr_data  (tmpl_wr_data),
    .st_halted     (st_halted),
    .st_frames     (core_count[15:0]),
    .st_drops      (core_count[16:1]),
    .st_patterns   (core_count[23:8]),
    .st_cycles     (core_count)
  );

  // same gating as the top
  assign pready_pin = pready & presetn;

  // CORE SIDE MODEL
  reg [127:0] template [0:1023];   // index 256 bank + address
  integer     template_writes = 0;

  always @(posedge core_clk) begin
    if (!core_reset_n)
      core_count <= 32'd0;
    else
      core_count <= core_count + 32'd1;
  end

  always @(negedge core_clk) begin
    if (tmpl_wr_en === 1'b1) begin
      template[{tmpl_wr_bank, tmpl_wr_addr}] = tmpl_wr_data;
      template_writes = template_writes + 1;
    end
  end

  // CHECKS
  integer passed = 0;
  integer failed = 0;

  task check;
    input       condition;
    input [8*72-1:0] name;
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0t: %0s", $time, name);
      end
    end
  endtask

  // Outputs that offer or answer a transfer are never unknown.
  integer unknown_seen = 0;

  always @(negedge pclk) begin
    if (^{pready_pin, pslverr} === 1'bx && presetn)
      unknown_seen = unknown_seen + 1;
    if (pready_pin === 1'bx)
      unknown_seen = unknown_seen + 1;
  end

  always @(negedge core_clk) begin
    if (core_reset_n && p_rst_n && ^{cfg_run, tmpl_wr_en} === 1'bx)
      unknown_seen = unknown_seen + 1;
  end

  // Every status copy in pclk comes from one core snapshot.
  integer torn_seen = 0;

  always @(negedge pclk) begin
    if (u_apb.frames_q !== u_apb.cycles_q[15:0]
        || u_apb.drops_q !== u_apb.cycles_q[16:1]
        || u_apb.patterns_q !== u_apb.cycles_q[23:8])
      torn_seen = torn_seen + 1;
  end

  // APB MASTER
  reg [31:0] read_data;
  reg        error;
  integer    waits;
  integer    sample_count;
  time       last_end = 0;

  task apb;
    input        write;
    input [11:0] address;
    input [31:0] data;
    begin
      // back to back with the previous access when it ended in this step
      if ($time != last_end) begin
        @(posedge pclk);
        #1;
      end
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = data;
      @(posedge pclk);
      sample_count = core_count;
      #1;
      penable = 1'b1;
      waits = 0;
      @(negedge pclk);
      while (pready_pin !== 1'b1) begin
        waits = waits + 1;
        @(negedge pclk);
      end
      read_data = prdata;
      error = pslverr;
      @(posedge pclk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
      last_end = $time;
    end
  endtask

  task apb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      apb(1'b1, address, data);
    end
  endtask

  task apb_read;
    input [11:0] address;
    begin
      apb(1'b0, address, 32'd0);
    end
  endtask

  task expect_read;
    input [11:0] address;
    input [31:0] value;
    input [8*72-1:0] name;
    begin
      apb_read(address);
      check(read_data === value && error === 1'b0, name);
      if (read_data !== value)
        $display("     read %h at %h, expected %h", read_data, address, value);
    end
  endtask

  task wait_ns;
    input integer count;
    begin
      #(count * 1000);
    end
  endtask

  task set_halted;
    input value;
    begin
      @(posedge core_clk);
      #100;
      halted_core = value;
      wait_ns(150);
    end
  endtask

  // TEMPLATE HELPERS
  reg [127:0] expected_tile [0:1023];   // index 256 bank + address

  function [9:0] tile_slot;
    input [11:0] taddr;
    reg [4:0] row;
    reg [4:0] col;
    reg [1:0] bank;
    begin
      row = taddr[11:7];
      col = taddr[6:2];
      bank = row[1:0] + col[1:0];
      tile_slot = {bank, row, col[4:2]};
    end
  endfunction

  integer index;
  integer point;
  integer max_waits;
  integer max_lag;
  integer writes_before;
  integer seed = 5;
  reg [31:0] value;
  reg [127:0] tile;
  reg [11:0] taddr;

  task write_tile;
    input [11:0] start;
    input [127:0] data;
    begin
      apb_write(12'h020, {20'd0, start});
      for (point = 0; point < 4; point = point + 1)
        apb_write(12'h024, data[32*point +: 32]);
      expected_tile[tile_slot(start)] = data;
    end
  endtask

  // SEQUENCE
  initial begin
    for (index = 0; index < 1024; index = index + 1)
      template[index] = 128'bx;

    // power-up, both resets
    wait_ns(100);
    check(pready_pin === 1'b0, "pready low in presetn");

    // APB out of reset, core still in reset
    @(posedge pclk);
    #1 presetn = 1'b1;
    expect_read(12'h004, 32'h3, "STATUS 0x3 with core in reset");
    expect_read(12'h000, 32'h0, "CTRL reset value");
    expect_read(12'h008, 32'h0, "THRESHOLD reset value");
    expect_read(12'h00C, 32'h0, "POWER reset value");
    expect_read(12'h010, 32'h0, "FRAMES reset value");
    expect_read(12'h014, 32'h0, "DROPS reset value");
    expect_read(12'h018, 32'h0, "PATTERNS reset value");
    expect_read(12'h01C, 32'h0, "CYCLES reset value");
    expect_read(12'h020, 32'h0, "TADDR reset value");
    expect_read(12'h024, 32'h0, "TDATA reads zero");

    apb_write(12'h024, 32'h1234_5678);
    check(error === 1'b1 && waits == 0, "TDATA with core in reset ends at once with pslverr");
    expect_read(12'h020, 32'h0, "TADDR unmoved after refused TDATA");

    apb_write(12'h008, 32'hCAFE_0001);
    check(error === 1'b0, "THRESHOLD write with core in reset");
    expect_read(12'h008, 32'hCAFE_0001, "THRESHOLD kept with core in reset");

    // core out of reset
    core_rst_n = 1'b1;
    wait_ns(200);
    expect_read(12'h004, 32'h1, "STATUS halted after core reset");
    check(cfg_threshold === 32'hCAFE_0001 && cfg_run === 1'b0, "config copied after core reset");

    // RW REGISTERS
    apb_write(12'h000, 32'hFFFF_FFFF);
    expect_read(12'h000, 32'h1, "CTRL keeps bit 0 only");
    apb_write(12'h000, 32'h0);
    expect_read(12'h000, 32'h0, "CTRL cleared");
    for (index = 0; index < 8; index = index + 1) begin
      value = $random(seed);
      apb_write(12'h008, value);
      expect_read(12'h008, value, "THRESHOLD write and read");
    end
    apb_write(12'h00C, 32'd0);
    expect_read(12'h00C, 32'd0, "POWER 0");
    apb_write(12'h00C, 32'd63);
    expect_read(12'h00C, 32'd63, "POWER 63");
    apb_write(12'h00C, 32'd64);
    expect_read(12'h00C, 32'd64, "POWER 64");
    apb_write(12'h00C, 32'd65);
    expect_read(12'h00C, 32'd64, "POWER 65 clamps to 64");
    apb_write(12'h00C, 32'd127);
    expect_read(12'h00C, 32'd64, "POWER 127 clamps to 64");
    apb_write(12'h00C, 32'h0000_0100);
    expect_read(12'h00C, 32'd64, "POWER 256 clamps to 64");
    apb_write(12'h00C, 32'hFFFF_FFFF);
    expect_read(12'h00C, 32'd64, "POWER all ones clamps to 64");
    apb_write(12'h00C, 32'd17);
    expect_read(12'h00C, 32'd17, "POWER 17");
    apb_write(12'h020, 32'hFFFF_F123);
    expect_read(12'h020, 32'h123, "TADDR keeps 12 bits");
    expect_read(12'h00B, value, "address bits 1:0 ignored");
    apb_write(12'h010, 32'hFFFF_FFFF);
    check(error === 1'b0, "write to FRAMES ends without error");
    apb_write(12'h004, 32'h3);
    expect_read(12'h004, 32'h1, "STATUS bits 1:0 not writable");

    // UNMAPPED ADDRESSES
    apb_write(12'h008, 32'h0000_5A5A);
    apb_write(12'h00C, 32'd33);
    apb_write(12'h020, 32'h0000_0040);
    apb_read(12'h028);
    check(error === 1'b1 && read_data === 32'd0, "read 0x028 errors and returns 0");
    apb_read(12'hFFC);
    check(error === 1'b1 && read_data === 32'd0, "read 0xFFC errors and returns 0");
    apb_read(12'h100);
    check(error === 1'b1 && read_data === 32'd0, "read 0x100 errors and returns 0");
    apb_write(12'h028, 32'hFFFF_FFFF);
    check(error === 1'b1, "write 0x028 errors");
    apb_write(12'h808, 32'hFFFF_FFFF);
    check(error === 1'b1, "write 0x808 errors");
    apb_write(12'h400, 32'hFFFF_FFFF);
    check(error === 1'b1, "write 0x400 errors");
    expect_read(12'h000, 32'h0, "CTRL unchanged by unmapped writes");
    expect_read(12'h008, 32'h5A5A, "THRESHOLD unchanged by unmapped writes");
    expect_read(12'h00C, 32'd33, "POWER unchanged by unmapped writes");
    expect_read(12'h020, 32'h40, "TADDR unchanged by unmapped writes");

    // CONFIG COPY
    apb_write(12'h000, 32'h1);
    wait_ns(100);
    check(cfg_run === 1'b1 && cfg_threshold === 32'h5A5A && cfg_power === 7'd33, "config copy reaches the core");
    apb_write(12'h008, 32'h8000_0003);
    apb_write(12'h00C, 32'd64);
    apb_write(12'h000, 32'h0);
    wait_ns(100);
    check(cfg_run === 1'b0 && cfg_threshold === 32'h8000_0003 && cfg_power === 7'd64, "second config copy");

    // STATUS COPY
    max_lag = 0;
    for (index = 0; index < 20; index = index + 1) begin
      apb_read(12'h01C);
      if (sample_count - read_data > max_lag)
        max_lag = sample_count - read_data;
      check(read_data <= sample_count && sample_count - read_data <= 106, "CYCLES lags the core by at most 100 ns");
      apb_read(12'h010);
      value = sample_count;
      value[15:0] = value[15:0] - read_data[15:0];
      check(value[15:0] <= 16'd106, "FRAMES lags the core by at most 100 ns");
    end
    $display("CYCLES lag at most %0d core cycles", max_lag);
    set_halted(1'b0);
    expect_read(12'h004, 32'h0, "HALTED follows the core");
    set_halted(1'b1);
    expect_read(12'h004, 32'h1, "HALTED returns");

    // TEMPLATE WHILE NOT HALTED
    set_halted(1'b0);
    apb_write(12'h020, 32'h0000_0002);
    writes_before = template_writes;
    apb_write(12'h024, 32'hDEAD_BEEF);
    check(error === 1'b1 && waits == 0, "TDATA while running ends at once with pslverr");
    expect_read(12'h020, 32'h2, "TADDR unmoved while running");
    wait_ns(100);
    check(template_writes == writes_before, "nothing written while running");
    set_halted(1'b1);

    // FULL TEMPLATE WHILE HALTED
    apb_write(12'h020, 32'h0);
    max_waits = 0;
    for (index = 0; index < 4096; index = index + 1) begin
      value = $random(seed);
      tile[32*(index % 4) +: 32] = value;
      apb_write(12'h024, value);
      if (error !== 1'b0)
        check(1'b0, "TDATA while halted");
      if (waits > max_waits)
        max_waits = waits;
      if (index % 4 == 3)
        expected_tile[tile_slot(index)] = tile;
    end
    wait_ns(200);
    expect_read(12'h020, 32'h0, "TADDR wraps after 4096 points");
    value = 0;
    for (index = 0; index < 1024; index = index + 1) begin
      if (template[index] !== expected_tile[index])
        value = value + 1;
    end
    check(value == 0 && template_writes == 1024, "all 1024 tiles in the template macros");
    $display("full template: %0d tile writes, %0d mismatches, longest wait %0d", template_writes, value, max_waits);

    // POINT 3 WAITS FOR THE PREVIOUS TRANSFER
    apb_write(12'h020, 32'h0000_0013);
    apb_write(12'h024, 32'h1111_1111);
    apb_write(12'h020, 32'h0000_0017);
    apb_write(12'h024, 32'h2222_2222);
    check(error === 1'b0 && waits > 0, "point 3 waits on the previous transfer");
    $display("point 3 behind a transfer waited %0d cycles", waits);
    wait_ns(100);
    check(template[tile_slot(12'h013)][127:96] === 32'h1111_1111
          && template[tile_slot(12'h017)][127:96] === 32'h2222_2222, "both waiting tiles written");

    // CTRL WAITS FOR THE TRANSFER
    tile = {$random(seed), $random(seed), $random(seed), $random(seed)};
    write_tile(12'h340, tile);
    apb_write(12'h000, 32'h0);
    check(error === 1'b0 && waits > 0, "CTRL write waits on a transfer");
    check(template[tile_slot(12'h340)] === tile, "tile written before CTRL completes");
    $display("CTRL behind a transfer waited %0d cycles", waits);

    // CORE NOT HALTED WHEN THE TILE ARRIVES
    apb_write(12'h020, 32'h0000_0087);
    writes_before = template_writes;
    fork
      apb_write(12'h024, 32'h3333_3333);
      begin
        @(posedge u_apb.tile_req_q);
        halted_core = 1'b0;
      end
    join
    check(error === 1'b0, "TDATA accepted on a stale HALTED");
    wait_ns(200);
    check(template_writes == writes_before, "refused tile not written");
    expect_read(12'h004, 32'h4, "TEMPLATE_LOST after a refused tile");
    set_halted(1'b1);
    apb_write(12'h004, 32'h3);
    expect_read(12'h004, 32'h5, "TEMPLATE_LOST kept by a write of 0");
    apb_write(12'h004, 32'h4);
    expect_read(12'h004, 32'h1, "TEMPLATE_LOST cleared by a write of 1");

    // CORE RESET DURING A TRANSFER
    // core_clk is stopped so that the transfer stays pending while the second
    // point 3 write waits, then restarts with the core reset asserted.
    apb_write(12'h020, 32'h0000_00A3);
    core_clk_run = 1'b0;
    apb_write(12'h024, 32'h4444_4444);
    apb_write(12'h020, 32'h0000_00A7);
    writes_before = template_writes;
    fork
      apb_write(12'h024, 32'h5555_5555);
      begin
        wait_ns(60);
        core_rst_n = 1'b0;
        wait_ns(10);
        core_clk_run = 1'b1;
      end
    join
    check(error === 1'b1 && waits > 3, "waiting point 3 ends with pslverr on core reset");
    expect_read(12'h004, 32'h7, "TEMPLATE_LOST and CORE_RESET after core reset");
    expect_read(12'h008, 32'h8000_0003, "THRESHOLD kept through core reset");
    expect_read(12'h00C, 32'd64, "POWER kept through core reset");
    expect_read(12'h020, 32'h0A7, "TADDR kept through core reset");
    expect_read(12'h01C, 32'd0, "CYCLES cleared by core reset");
    apb_write(12'h000, 32'h1);
    check(error === 1'b0 && waits == 0, "CTRL does not wait on a lost transfer");
    core_rst_n = 1'b1;
    wait_ns(200);
    check(template_writes == writes_before, "tile lost to the core reset not written");
    check(cfg_run === 1'b1 && cfg_threshold === 32'h8000_0003, "config copied again after core reset");
    apb_write(12'h004, 32'h4);
    apb_write(12'h000, 32'h0);

    // ACCESS IN THE FIRST CYCLE AFTER PRESETN
    apb_write(12'h000, 32'h1);
    apb_write(12'h00C, 32'd9);
    wait_ns(100);
    @(posedge pclk);
    #1 presetn = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h004;
    @(posedge pclk);
    #1 penable = 1'b1;
    value = 0;
    repeat (8) begin
      @(negedge pclk);
      if (pready_pin !== 1'b0)
        value = value + 1;
    end
    check(value == 0, "pready held low during presetn");
    #1 psel = 1'b0;
    penable = 1'b0;
    wait_ns(30);
    check(cfg_threshold === 32'h8000_0003 && cfg_power === 7'd9, "core keeps its copies in presetn");
    check(cfg_run === 1'b0, "core RUN copy cleared in presetn");
    @(posedge pclk);
    #1 presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = 12'h008;
    pwdata = 32'h0BAD_F00D;
    @(posedge pclk);
    #1 penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (pready_pin !== 1'b1) begin
      waits = waits + 1;
      @(negedge pclk);
    end
    error = pslverr;
    @(posedge pclk);
    #1 psel = 1'b0;
    penable = 1'b0;
    check(error === 1'b0 && waits > 0, "first access after presetn waits, then completes");
    $display("first access after presetn waited %0d cycles", waits);
    expect_read(12'h008, 32'h0BAD_F00D, "first access after presetn took effect");
    expect_read(12'h000, 32'h0, "CTRL cleared by presetn");
    expect_read(12'h00C, 32'h0, "POWER cleared by presetn");
    expect_read(12'h020, 32'h0, "TADDR cleared by presetn");
    expect_read(12'h004, 32'h1, "STATUS after presetn");
    wait_ns(100);
    check(cfg_threshold === 32'h0BAD_F00D && cfg_power === 7'd0, "config copied after presetn");

    // FIRST READ AFTER PRESETN WHILE A PATTERN RUNS
    halted_core = 1'b0;
    @(posedge pclk);
    #1 presetn = 1'b0;
    wait_ns(100);
    @(posedge pclk);
    #1 presetn = 1'b1;
    last_end = $time;
    apb_read(12'h004);
    check(read_data === 32'h0 && error === 1'b0 && waits > 0, "first STATUS read after presetn shows the running core");
    halted_core = 1'b1;
    wait_ns(100);

    // STAGING TILE CLEARED BY PRESETN
    apb_write(12'h020, 32'h0000_0600);
    apb_write(12'h024, 32'h6666_6666);
    apb_write(12'h024, 32'h7777_7777);
    @(posedge pclk);
    #1 presetn = 1'b0;
    wait_ns(100);
    @(posedge pclk);
    #1 presetn = 1'b1;
    apb_write(12'h020, 32'h0000_0603);
    apb_write(12'h024, 32'h8888_8888);
    wait_ns(100);
    check(template[tile_slot(12'h603)] === {32'h8888_8888, 96'd0}, "staging tile cleared by presetn");

    // SUMMARY
    check(unknown_seen == 0, "no unknown on pready, pslverr, cfg_run, tmpl_wr_en");
    check(torn_seen == 0, "status copies never torn");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
