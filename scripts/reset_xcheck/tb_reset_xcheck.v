`timescale 1ns/100fs

module tb_reset_xcheck;

  localparam real CORE_HALF = 0.4715;
  localparam real RX_HALF   = 1.25;
  localparam real PCLK_HALF = 5.0;

  // Minimum reset lengths and the release allowance, in ns
  localparam real CORE_RESET_NS  = 80.0;     // 8 pclk cycles
  localparam real LINK_RESET_NS  = 20.0;     // 8 rx_clk cycles
  localparam real APB_RESET_NS   = 80.0;     // 8 pclk cycles
  localparam real RELEASE_NS     = 30.0;     // 3 cycles of the slowest clock

  integer window_cycles;
  integer passed;
  integer failed;

  // CLOCKS
  reg core_run;
  reg rx_run;
  reg pclk_run;
  reg core_clk;
  reg rx_clk0;
  reg rx_clk1;
  reg rx_clk2;
  reg rx_clk3;
  reg pclk;

  initial begin
    core_run = 1'b0;
    rx_run = 1'b0;
    pclk_run = 1'b0;
    core_clk = 1'b0;
    rx_clk0 = 1'b0;
    rx_clk1 = 1'b0;
    rx_clk2 = 1'b0;
    rx_clk3 = 1'b0;
    pclk = 1'b0;
  end

  // Each clock stops at its low level. The link and APB clocks start at odd
  // offsets so that their edges seldom meet those of core_clk.
  always begin
    #(CORE_HALF);
    if (core_run || core_clk)
      core_clk = ~core_clk;
  end

  always begin
    #(RX_HALF);
    if (rx_run || rx_clk0)
      rx_clk0 = ~rx_clk0;
  end

  initial begin
    #0.37;
    forever begin
      #(RX_HALF);
      if (rx_run || rx_clk1)
        rx_clk1 = ~rx_clk1;
    end
  end

  initial begin
    #0.81;
    forever begin
      #(RX_HALF);
      if (rx_run || rx_clk2)
        rx_clk2 = ~rx_clk2;
    end
  end

  initial begin
    #1.13;
    forever begin
      #(RX_HALF);
      if (rx_run || rx_clk3)
        rx_clk3 = ~rx_clk3;
    end
  end

  initial begin
    #2.29;
    forever begin
      #(PCLK_HALF);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // DUT
  reg         core_rst_n;
  reg         presetn;
  reg  [3:0]  rx_rst_n;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire        pk_valid;
  wire [63:0] pk_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [14:0] scan_out;

  bdd_top dut (
    .rx_clk0     (rx_clk0),
    .rx_clk1     (rx_clk1),
    .rx_clk2     (rx_clk2),
    .rx_clk3     (rx_clk3),
    .rx_data0    (4'd0),
    .rx_data1    (4'd0),
    .rx_data2    (4'd0),
    .rx_data3    (4'd0),
    .rx_frame0   (1'b0),
    .rx_frame1   (1'b0),
    .rx_frame2   (1'b0),
    .rx_frame3   (1'b0),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .pk_ready    (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (15'd0),
    .scan_out    (scan_out)
  );

  // MONITORS
  // Samples are taken at both core_clk edges, before the edge's updates.
  localparam HELD_VALID  = 0;
  localparam HELD_READY  = 1;
  localparam KNOWN_VALID = 2;
  localparam KNOWN_READY = 3;
  localparam KNOWN_ERROR = 4;
  localparam KNOWN_SCAN  = 5;

  reg      watch_held;
  reg      watch_known;
  integer  samples;
  integer  bad [0:5];
  realtime first_bad [0:5];
  reg [14:0] first_scan_out;

  task note_bad(input integer kind);
    begin
      if (bad[kind] == 0)
        first_bad[kind] = $realtime;
      bad[kind] = bad[kind] + 1;
    end
  endtask

  task clear_counts;
    integer kind;
    begin
      samples = 0;
      for (kind = 0; kind < 6; kind = kind + 1)
        bad[kind] = 0;
    end
  endtask

  always @(core_clk) begin
    if (watch_held || watch_known)
      samples = samples + 1;
    if (watch_held && !core_rst_n && pk_valid !== 1'b0)
      note_bad(HELD_VALID);
    if (watch_held && !presetn && apb_pready !== 1'b0)
      note_bad(HELD_READY);
    if (watch_known && ^pk_valid === 1'bx)
      note_bad(KNOWN_VALID);
    if (watch_known && ^apb_pready === 1'bx)
      note_bad(KNOWN_READY);
    if (watch_known && ^apb_pslverr === 1'bx)
      note_bad(KNOWN_ERROR);
    if (watch_known && ^scan_out === 1'bx) begin
      if (bad[KNOWN_SCAN] == 0)
        first_scan_out = scan_out;
      note_bad(KNOWN_SCAN);
    end
  end

  // RESULTS
  task result(input [8*72-1:0] name, input integer kind);
    begin
      if (bad[kind] == 0) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: %0d of %0d samples bad, first at %0.3f ns", name, bad[kind], samples, first_bad[kind]);
      end
    end
  endtask

  task expect_low(input [8*72-1:0] name, input value);
    begin
      if (value === 1'b0) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: value %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // APB READ
  reg [31:0] read_data;
  reg        read_error;
  reg        read_timeout;

  task apb_read(input [11:0] address);
    integer waited;
    begin
      @(posedge pclk);
      #1.0;
      apb_paddr = address;
      apb_pwrite = 1'b0;
      apb_psel = 1'b1;
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      read_timeout = (waited >= 64);
      read_data = apb_prdata;
      read_error = apb_pslverr;
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // SEQUENCES
  task start_clocks;
    begin
      core_run = 1'b1;
      rx_run = 1'b1;
      pclk_run = 1'b1;
    end
  endtask

  // All resets are asserted together and each is released after its own
  // minimum length. The odd fractions keep the releases off every edge.
  task reset_all;
    begin
      core_rst_n = 1'b0;
      presetn = 1'b0;
      rx_rst_n = 4'b0000;
      clear_counts;
      watch_held = 1'b1;
      fork
        begin
          #(LINK_RESET_NS + 0.13);
          rx_rst_n[0] = 1'b1;
          #0.29;
          rx_rst_n[1] = 1'b1;
          #0.31;
          rx_rst_n[2] = 1'b1;
          #0.23;
          rx_rst_n[3] = 1'b1;
        end
        begin
          #(CORE_RESET_NS + 0.17);
          core_rst_n = 1'b1;
        end
        begin
          #(APB_RESET_NS + 0.61);
          presetn = 1'b1;
        end
      join
      watch_held = 1'b0;
    end
  endtask

  task check_window(input [8*40-1:0] label, input integer cycles);
    integer index;
    begin
      #(RELEASE_NS);
      clear_counts;
      watch_known = 1'b1;
      for (index = 0; index < cycles; index = index + 1)
        @(posedge core_clk);
      watch_known = 1'b0;
      $display("INFO %0s: %0d samples", label, samples);
      result({label, ": pk_valid known"}, KNOWN_VALID);
      result({label, ": apb_pready known"}, KNOWN_READY);
      result({label, ": apb_pslverr known"}, KNOWN_ERROR);
      result({label, ": scan_out known"}, KNOWN_SCAN);
      if (bad[KNOWN_SCAN] != 0)
        $display("INFO %0s: first unknown scan_out %b", label, first_scan_out);
    end
  endtask

  // Status registers are read once the window has passed, so that every
  // core to pclk copy has been made.
  task check_status_reads(input [8*40-1:0] label);
    integer index;
    integer wrong;
    begin
      wrong = 0;
      for (index = 0; index < 9; index = index + 1) begin
        apb_read(index * 4);
        $display("INFO %0s: read 0x%0h = %h, pslverr %b, timeout %0d", label, index * 4, read_data, read_error, read_timeout);
        if (read_timeout || ^read_data === 1'bx || read_error !== 1'b0)
          wrong = wrong + 1;
      end
      if (wrong == 0) begin
        passed = passed + 1;
        $display("PASS %0s: status registers read known", label);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: status registers read known: %0d of 9 reads bad", label, wrong);
      end
    end
  endtask


  initial begin
    if (!$value$plusargs("cycles=%d", window_cycles))
      window_cycles = 2000;
    passed = 0;
    failed = 0;
    watch_held = 1'b0;
    watch_known = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;

    // POWER-UP WITH CLOCKS STOPPED
    // Every register is unknown here, so the forced outputs must not
    // depend on any of them.
    core_rst_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n = 4'b0000;
    #1.0;
    expect_low("power-up, clocks stopped: pk_valid low", pk_valid);
    expect_low("power-up, clocks stopped: apb_pready low", apb_pready);

    // FIRST RESET
    #4.0;
    start_clocks;
    reset_all;
    result("first reset, clocks running: pk_valid low while core_rst_n low", HELD_VALID);
    result("first reset, clocks running: apb_pready low while presetn low", HELD_READY);
    check_window("after first reset", window_cycles);
    check_status_reads("after first reset");

    // RESET WITH STOPPED CLOCKS
    // core_clk and pclk stop at their low level before the resets are
    // asserted, so nothing but the pins can clear the outputs.
    @(negedge core_clk);
    core_run = 1'b0;
    pclk_run = 1'b0;
    @(negedge pclk);
    #1.37;
    core_rst_n = 1'b0;
    #0.001;
    expect_low("core_clk stopped: pk_valid low at once after core_rst_n", pk_valid);
    #0.5;
    presetn = 1'b0;
    #0.001;
    expect_low("pclk stopped: apb_pready low at once after presetn", apb_pready);
    clear_counts;
    repeat (100) begin
      #1.0;
      samples = samples + 1;
      if (pk_valid !== 1'b0)
        note_bad(HELD_VALID);
      if (apb_pready !== 1'b0)
        note_bad(HELD_READY);
    end
    result("clocks stopped for 100 ns: pk_valid stays low", HELD_VALID);
    result("clocks stopped for 100 ns: apb_pready stays low", HELD_READY);

    // SECOND RESET FROM A RUNNING STATE
    start_clocks;
    reset_all;
    result("second reset: pk_valid low while core_rst_n low", HELD_VALID);
    result("second reset: apb_pready low while presetn low", HELD_READY);
    check_window("after second reset", window_cycles);

    // EACH RESET ALONE
    core_rst_n = 1'b0;
    #(CORE_RESET_NS + 0.17);
    core_rst_n = 1'b1;
    check_window("after core_rst_n alone", window_cycles / 4);

    presetn = 1'b0;
    #(APB_RESET_NS + 0.61);
    presetn = 1'b1;
    check_window("after presetn alone", window_cycles / 4);
    check_status_reads("after presetn alone");

    rx_rst_n = 4'b0000;
    #(LINK_RESET_NS + 0.13);
    rx_rst_n = 4'b1111;
    check_window("after rx_rst_n0..3 alone", window_cycles / 4);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000.0;
    $display("FAIL watchdog: simulation did not finish in 200 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
