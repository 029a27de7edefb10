`timescale 1ns/1ps

module bdd_tb;

  // REGISTER MAP
  localparam [11:0] CTRL      = 12'h000;
  localparam [11:0] STATUS    = 12'h004;
  localparam [11:0] THRESHOLD = 12'h008;
  localparam [11:0] POWER     = 12'h00C;
  localparam [11:0] FRAMES    = 12'h010;
  localparam [11:0] DROPS     = 12'h014;
  localparam [11:0] PATTERNS  = 12'h018;
  localparam [11:0] CYCLES    = 12'h01C;
  localparam [11:0] TADDR     = 12'h020;
  localparam [11:0] TDATA     = 12'h024;

  // LIMITS AND SIZES
  localparam integer PATTERN_LIMIT  = 46000;
  localparam integer GROUP_TIMEOUT  = 16384;  // core_clk cycles
  localparam integer PIXELS         = 4096;
  localparam integer SLOTS          = 4;
  localparam integer FRAME_WORDS    = 1 << 20;
  localparam integer EXPECTED_WORDS      = 2048;
  localparam integer GROUPS         = 1024;
  localparam integer APB_WAIT_LIMIT = 400;
  localparam integer START_CYCLES   = 9800;   // restart window and tag latency, core_clk cycles
  localparam integer FASTEST_HALF_PS = 1248;  // link 2

  localparam integer KIND_DONE   = 1;  // must give records
  localparam integer KIND_DROP   = 2;  // must give none
  localparam integer KIND_EITHER = 3;  // records, if any, must match

  localparam integer CLASS_EMPTY   = 0;
  localparam integer CLASS_FEW     = 1;  // 1 to 15 candidates
  localparam integer CLASS_16      = 2;
  localparam integer CLASS_17      = 3;
  localparam integer CLASS_MANY    = 4;  // 18 or more
  localparam integer CLASS_UNKNOWN = 5;  // THRESHOLD below the case's own

  localparam integer READY_HIGH   = 0;
  localparam integer READY_LOW    = 1;
  localparam integer READY_RANDOM = 2;

  localparam real DRIVE = 0.05;  // input change after the clock edge, ns

  // PINS
  reg         core_clk;
  reg         core_rst_n;
  reg         pclk;
  reg         presetn;
  reg  [3:0]  rx_rst_n;
  wire [3:0]  rx_clk;
  wire [3:0]  rx_frame;
  wire [15:0] rx_data;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  reg         pk_ready;
  wire        pk_valid;
  wire [63:0] pk_data;
  wire [14:0] scan_out;

  bdd_top dut (
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_data0    (rx_data[3:0]),
    .rx_data1    (rx_data[7:4]),
    .rx_data2    (rx_data[11:8]),
    .rx_data3    (rx_data[15:12]),
    .rx_frame0   (rx_frame[0]),
    .rx_frame1   (rx_frame[1]),
    .rx_frame2   (rx_frame[2]),
    .rx_frame3   (rx_frame[3]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .pk_ready    (pk_ready),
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

  // TEST CASES
  string       cases_dir;
  string       test_name;
  string       case_name [0:SLOTS-1];
  reg  [31:0]  parameter_mem [0:4*SLOTS-1];
  reg  [31:0]  template_mem [0:4096*SLOTS-1];
  reg  [7:0]   frame_mem [0:FRAME_WORDS-1];
  reg  [63:0]  expected_mem [0:EXPECTED_WORDS-1];
  reg  [31:0]  candidate_mem [0:4*(EXPECTED_WORDS/17)-1];  // four words per frame
  integer      case_frames [0:SLOTS-1];
  integer      case_frame_base [0:SLOTS-1];
  integer      case_expected_base [0:SLOTS-1];
  integer      frame_next;
  integer      expected_next;

  // GROUP TABLE
  integer      group_kind [0:GROUPS-1];
  integer      group_line [0:GROUPS-1];     // count line of the frame in expected_mem
  integer      group_keep [0:GROUPS-1];    // records expected, 0 for an empty record
  reg          group_more [0:GROUPS-1];    // MORE expected in the last record
  integer      group_class [0:GROUPS-1];   // candidates at the THRESHOLD used
  reg          group_split [0:GROUPS-1];   // a candidate ties a neighbor in another quarter
  reg          group_raised [0:GROUPS-1];  // MORE at the case THRESHOLD, not at the one used
  reg          group_seen [0:GROUPS-1];
  real         group_open_ns [0:GROUPS-1];
  integer      group_count;
  integer      patterns_seen;              // since the last core reset
  integer      patterns_total;
  reg  [63:0]  pattern_end_cycle [0:GROUPS-1];
  reg  [31:0]  current_threshold;
  reg  [31:0]  short_threshold;
  integer      short_frame [0:31];
  integer      short_count;
  reg          template_zero;
  integer      loaded_template;

  // PEAK PORT STATE
  reg  [63:0]  cycle;
  reg          record_open;
  integer      record_group;
  integer      record_rank;
  integer      last_frame;
  reg          stable_pending;
  reg  [63:0]  stable_data;
  integer      since_reset;
  integer      ready_mode;
  integer      ready_percent;
  integer      records_total;
  reg          open_at_end;                // run may end inside a pattern

  // MORE SITUATIONS CHECKED
  integer      more_at_16;
  integer      more_at_17;
  integer      more_many;
  integer      more_empty;
  integer      more_split_16;
  integer      more_split_17;
  integer      more_raised;
  integer      more_inner;                 // records before the last in patterns with MORE

  // APB STATE
  reg  [31:0]  apb_read_data;
  reg          apb_error;
  integer      apb_waits;
  real         pclk_half;

  // CLOCK STATE
  integer      core_period_ps;
  real         core_high_ns;
  real         core_low_ns;
  integer      link_half_ps [0:3];
  reg          link_stopped [0:3];

  // LINK TRANSMITTERS
  reg          tx_busy [0:3];
  integer      tx_queued [0:3];            // frames handed to the link
  integer      tx_started [0:3];
  integer      tx_finished [0:3];
  integer      tx_index [0:3];
  integer      tx_base [0:3];
  integer      tx_length [0:3];
  integer      tx_gap [0:3];
  integer      tx_flip [0:3];
  integer      tx_dropout [0:3];
  reg          tx_close_high [0:3];
  integer      tx_group [0:3];
  real         tx_close_ns [0:3];          // rising edge that ends the frame
  reg          pending_valid [0:3];
  integer      pending_base [0:3];
  integer      pending_length [0:3];
  integer      pending_gap [0:3];
  integer      pending_flip [0:3];
  integer      pending_dropout [0:3];
  reg          pending_close_high [0:3];
  integer      pending_group [0:3];
  integer      next_length [0:3];
  integer      next_flip [0:3];
  integer      next_dropout [0:3];
  reg          next_close_high [0:3];
  real         link_skew [0:3];
  integer      link_gap;

  // STREAM STATE
  integer      stream_slot;
  integer      stream_opened;
  integer      stream_end;
  integer      stream_group [0:GROUPS-1];

  reg          failed;
  integer      i;

  // ------------------------------------------------------------------
  // REPORTING
  // ------------------------------------------------------------------

  task fail(input string text);
    begin
      $display("%0.3f us: check failed: %s", $realtime / 1000.0, text);
      $display("BENCH FAIL: %s", text);
      failed = 1;
      $finish;
    end
  endtask

  task ok(input string text);
    $display("%0.3f us: check ok: %s", $realtime / 1000.0, text);
  endtask

  // ------------------------------------------------------------------
  // CLOCKS
  // ------------------------------------------------------------------

  initial begin : core_clock
    real period;
    core_clk = 0;
    if (!$value$plusargs("core_period_ns=%f", period) && !$value$plusargs("period_ns=%f", period))
      period = 0.943;
    core_period_ps = $rtoi(period * 1000.0 + 0.5);
    core_high_ns = (core_period_ps / 2) / 1000.0;
    core_low_ns = (core_period_ps - core_period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns);
      core_clk = 1;
      #(core_high_ns);
      core_clk = 0;
    end
  end

  // pclk runs at 10 ns unless a run speeds it up for template loads
  initial begin : apb_clock
    pclk = 0;
    pclk_half = 5.0;
    #(($urandom % 5000) / 1000.0);
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  task set_pclk(input real period);
    pclk_half = period / 2.0;
  endtask

  // ------------------------------------------------------------------
  // LINKS
  // ------------------------------------------------------------------

  // Pixel and marker samples of the next cycle of link n
  task link_next(input integer n, output [7:0] pixel, output rise, output fall, output closing);
    begin
      pixel = $urandom;
      rise = 0;
      fall = 0;
      closing = 0;
      if (!tx_busy[n] && pending_valid[n]) begin
        tx_base[n] = pending_base[n];
        tx_length[n] = pending_length[n];
        tx_gap[n] = pending_gap[n];
        tx_flip[n] = pending_flip[n];
        tx_dropout[n] = pending_dropout[n];
        tx_close_high[n] = pending_close_high[n];
        tx_group[n] = pending_group[n];
        tx_index[n] = 0;
        tx_busy[n] = 1;
        tx_started[n] = tx_started[n] + 1;
        pending_valid[n] = 0;
        if (tx_group[n] >= 0 && group_open_ns[tx_group[n]] < 0.0)
          group_open_ns[tx_group[n]] = $realtime;
      end
      if (tx_busy[n]) begin
        if (tx_index[n] < tx_length[n]) begin
          rise = (tx_index[n] != tx_dropout[n]);
          fall = rise && (tx_index[n] != tx_flip[n]);
          if (tx_base[n] >= 0 && tx_index[n] < PIXELS)
            pixel = frame_mem[tx_base[n] + tx_index[n]];
        end else if (tx_index[n] == tx_length[n]) begin
          fall = tx_close_high[n];
          closing = 1;
        end
        tx_index[n] = tx_index[n] + 1;
        if (tx_index[n] >= tx_length[n] + tx_gap[n]) begin
          tx_busy[n] = 0;
          tx_finished[n] = tx_finished[n] + 1;
        end
      end
    end
  endtask

  // DDR centre-aligned: data changes a quarter period after each edge
  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : link
      reg       clk;
      reg       marker;
      reg [3:0] lanes;
      reg [7:0] pixel;
      reg       rise;
      reg       fall;
      reg       closing;
      real      lead;
      real      trail;

      assign rx_clk[n] = clk;
      assign rx_frame[n] = marker;
      assign rx_data[4*n+3:4*n] = lanes;

      initial begin
        clk = 0;
        marker = 0;
        lanes = 0;
        link_half_ps[n] = 1250 + (n == 1 ? 1 : n == 2 ? -2 : n == 3 ? 2 : 0);
        #(1.0 + ($urandom % 2500) / 1000.0);
        forever begin
          while (link_stopped[n])
            #(1.0);
          lead = (link_half_ps[n] / 2) / 1000.0;
          trail = (link_half_ps[n] - link_half_ps[n] / 2) / 1000.0;
          link_next(n, pixel, rise, fall, closing);
          if (closing)
            tx_close_ns[n] = $realtime + lead;
          lanes = pixel[3:0];
          marker = rise;
          #(lead);
          clk = 1;
          #(trail);
          lanes = pixel[7:4];
          marker = fall;
          #(lead);
          clk = 0;
          #(trail);
        end
      end
    end
  endgenerate

  function automatic real link_period(input integer n);
    link_period = 2.0 * link_half_ps[n] / 1000.0;
  endfunction

  function automatic integer frame_base(input integer slot, input integer index, input integer n);
    frame_base = case_frame_base[slot] + (index % case_frames[slot]) * 4 * PIXELS + n * PIXELS;
  endfunction

  // Hands a frame to link n, which starts it as soon as the current one ends.
  // Waits are polled with delays because every wait statement costs an event
  // trigger in Verilator that is evaluated on every change in the design.
  task automatic queue_link(input integer n, input integer base, input integer group, output integer ticket);
    begin
      while (pending_valid[n])
        #(2.0);
      pending_base[n] = base;
      pending_length[n] = next_length[n];
      pending_gap[n] = link_gap;
      pending_flip[n] = next_flip[n];
      pending_dropout[n] = next_dropout[n];
      pending_close_high[n] = next_close_high[n];
      pending_group[n] = group;
      next_length[n] = PIXELS;
      next_flip[n] = -1;
      next_dropout[n] = -1;
      next_close_high[n] = 0;
      tx_queued[n] = tx_queued[n] + 1;
      ticket = tx_queued[n];
      pending_valid[n] = 1;
    end
  endtask

  task automatic wait_ticket(input integer n, input integer ticket);
    while (tx_finished[n] < ticket)
      #(10.0);
  endtask

  task automatic send_link(input integer n, input integer base);
    integer ticket;
    begin
      queue_link(n, base, -1, ticket);
      wait_ticket(n, ticket);
    end
  endtask

  task automatic send_skewed(input integer n, input integer slot, input integer index, input integer group);
    integer ticket;
    begin
      #(link_skew[n]);
      queue_link(n, frame_base(slot, index, n), group, ticket);
      wait_ticket(n, ticket);
    end
  endtask

  // One sensor frame on all four links, numbered as one group
  task automatic send_group(input integer slot, input integer index, input integer kind);
    integer group;
    begin
      group = open_group(slot, index, kind);
      fork
        send_skewed(0, slot, index, group);
        send_skewed(1, slot, index, group);
        send_skewed(2, slot, index, group);
        send_skewed(3, slot, index, group);
      join
    end
  endtask

  // Queues a sensor frame behind the current one on every link, so the marker is
  // low for link_gap cycles between them; returns once all four links took it
  task automatic queue_group(input integer slot, input integer index, input integer kind);
    integer group;
    integer link_index;
    integer ticket;
    begin
      group = open_group(slot, index, kind);
      for (link_index = 0; link_index < 4; link_index = link_index + 1)
        queue_link(link_index, frame_base(slot, index, link_index), group, ticket);
    end
  endtask

  task automatic set_skews(input real skew0, input real skew1, input real skew2, input real skew3);
    begin
      link_skew[0] = skew0;
      link_skew[1] = skew1;
      link_skew[2] = skew2;
      link_skew[3] = skew3;
    end
  endtask

  task automatic wait_links_idle;
    while (pending_valid[0] || pending_valid[1] || pending_valid[2] || pending_valid[3] ||
           tx_busy[0] || tx_busy[1] || tx_busy[2] || tx_busy[3])
      #(10.0);
  endtask

  // Waits until cycle c of the next frame on link n has been scheduled
  task automatic wait_link_cycle(input integer n, input integer c);
    integer frame;
    begin
      frame = tx_started[n] + (tx_busy[n] ? 0 : 1);
      while (!(tx_started[n] == frame && tx_busy[n] && tx_index[n] > c))
        #(2.0);
    end
  endtask

  // Back-to-back frames on one link, all links open a group per sensor frame
  task automatic stream_link(input integer n);
    integer index;
    integer ticket;
    begin
      #(link_skew[n]);
      index = 1;
      while (index < stream_end) begin
        if (index == stream_opened) begin
          stream_opened = stream_opened + 1;
          stream_group[index] = open_group(stream_slot, index, KIND_EITHER);
        end
        queue_link(n, frame_base(stream_slot, index, n), stream_group[index], ticket);
        index = index + 1;
      end
      wait_ticket(n, ticket);
    end
  endtask

  // ------------------------------------------------------------------
  // APB MASTER
  // ------------------------------------------------------------------

  task automatic apb_finish;
    begin
      apb_waits = 0;
      @(posedge pclk);
      while (!apb_pready) begin
        apb_waits = apb_waits + 1;
        if (apb_waits > APB_WAIT_LIMIT)
          fail($sformatf("APB access to 0x%03h not completed in %0d pclk cycles", apb_paddr, APB_WAIT_LIMIT));
        @(posedge pclk);
      end
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
      #(DRIVE);
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  // Setup phase driven now, so the next pclk edge samples it
  task automatic apb_start(input write, input [11:0] address, input [31:0] data);
    begin
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #(DRIVE);
      apb_penable = 1;
      apb_finish;
    end
  endtask

  task automatic apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #(DRIVE);
      apb_start(write, address, data);
    end
  endtask

  task automatic reg_write(input [11:0] address, input [31:0] data);
    begin
      apb_access(1, address, data);
      if (apb_error)
        fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
    end
  endtask

  task automatic reg_read(input [11:0] address, output [31:0] data);
    begin
      apb_access(0, address, 0);
      if (apb_error)
        fail($sformatf("read of 0x%03h ended with pslverr", address));
      data = apb_read_data;
    end
  endtask

  task automatic expect_reg(input [11:0] address, input [31:0] value, input string name);
    reg [31:0] data;
    begin
      reg_read(address, data);
      if (data !== value)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
    end
  endtask

  task automatic wait_status(input [31:0] value, input real limit_us);
    reg [31:0] data;
    real deadline;
    begin
      deadline = $realtime + limit_us * 1000.0;
      reg_read(STATUS, data);
      while (data !== value) begin
        if ($realtime > deadline)
          fail($sformatf("STATUS still 0x%08h after %0.1f us, expected 0x%08h", data, limit_us, value));
        #(200);
        reg_read(STATUS, data);
      end
    end
  endtask

  task automatic wait_status_bits(input [31:0] mask, input [31:0] value, input real limit_us);
    reg [31:0] data;
    real deadline;
    begin
      deadline = $realtime + limit_us * 1000.0;
      reg_read(STATUS, data);
      while ((data & mask) !== value) begin
        if ($realtime > deadline)
          fail($sformatf("STATUS still 0x%08h after %0.1f us", data, limit_us));
        #(20);
        reg_read(STATUS, data);
      end
    end
  endtask

  task automatic set_run(input run);
    reg_write(CTRL, {31'd0, run});
  endtask

  function automatic [31:0] template_word(input integer slot, input integer index);
    template_word = slot < 0 ? 32'd0 : template_mem[slot * 4096 + index];
  endfunction

  // Back-to-back TDATA writes from TADDR = first
  task automatic write_template(input integer slot, input integer first, input integer count);
    integer index;
    begin
      reg_write(TADDR, first);
      @(posedge pclk);
      #(DRIVE);
      apb_psel = 1;
      apb_pwrite = 1;
      apb_paddr = TDATA;
      apb_penable = 0;
      apb_pwdata = template_word(slot, first);
      for (index = 0; index < count; index = index + 1) begin
        @(posedge pclk);
        #(DRIVE);
        apb_penable = 1;
        apb_waits = 0;
        @(posedge pclk);
        while (!apb_pready) begin
          apb_waits = apb_waits + 1;
          if (apb_waits > APB_WAIT_LIMIT)
            fail($sformatf("TDATA write %0d not completed", first + index));
          @(posedge pclk);
        end
        if (apb_pslverr)
          fail($sformatf("TDATA write %0d ended with pslverr while halted", first + index));
        #(DRIVE);
        if (index + 1 < count) begin
          apb_penable = 0;
          apb_pwdata = template_word(slot, first + index + 1);
        end else begin
          apb_psel = 0;
          apb_penable = 0;
        end
      end
    end
  endtask

  task automatic load_template(input integer slot);
    begin
      write_template(slot, 0, 4096);
      expect_reg(TADDR, 0, "TADDR after 4096 template points");
      template_zero = (slot < 0);
      loaded_template = slot;
      ok(slot < 0 ? "zero template loaded, every TDATA accepted" : $sformatf("template of %s loaded, every TDATA accepted", case_name[slot]));
    end
  endtask

  task automatic program_case(input integer slot, input [31:0] threshold);
    begin
      reg_write(THRESHOLD, threshold);
      reg_write(POWER, parameter_mem[slot * 4 + 1]);
      current_threshold = threshold;
    end
  endtask

  // ------------------------------------------------------------------
  // CASE FILES
  // ------------------------------------------------------------------

  task automatic load_case(input integer slot, input string name);
    integer frames;
    integer index;
    integer count;
    begin
      case_name[slot] = name;
      for (index = 0; index < 4; index = index + 1)
        parameter_mem[slot * 4 + index] = 32'hFFFF_FFFF;
      $readmemh({cases_dir, "/", name, "/params.hex"}, parameter_mem, slot * 4, slot * 4 + 3);
      frames = parameter_mem[slot * 4 + 2];
      if (frames < 1 || frames > 32 || parameter_mem[slot * 4 + 3] != 1)
        fail($sformatf("case %s: params.hex unreadable or out of range", name));
      if (frame_next + frames * 4 * PIXELS > FRAME_WORDS || expected_next + frames * 17 > EXPECTED_WORDS)
        fail($sformatf("case %s: too many frames for the bench memories", name));
      case_frames[slot] = frames;
      case_frame_base[slot] = frame_next;
      case_expected_base[slot] = expected_next;
      $readmemh({cases_dir, "/", name, "/frames.hex"}, frame_mem, frame_next, frame_next + frames * 4 * PIXELS - 1);
      expected_mem[expected_next + frames * 17 - 1] = {64{1'b1}};
      $readmemh({cases_dir, "/", name, "/expected.hex"}, expected_mem, expected_next, expected_next + frames * 17 - 1);
      $readmemh({cases_dir, "/", name, "/template.hex"}, template_mem, slot * 4096, slot * 4096 + 4095);
      candidate_mem[4 * (expected_next / 17) + 4 * frames - 1] = 32'hFFFF_FFFF;
      $readmemh({cases_dir, "/", name, "/candidates.hex"}, candidate_mem,
                4 * (expected_next / 17), 4 * (expected_next / 17) + 4 * frames - 1);
      if (expected_mem[expected_next + frames * 17 - 1] === {64{1'b1}})
        fail($sformatf("case %s: expected.hex is short", name));
      if (candidate_mem[4 * (expected_next / 17) + 4 * frames - 1] === 32'hFFFF_FFFF)
        fail($sformatf("case %s: candidates.hex is short", name));
      for (index = 0; index < frames; index = index + 1) begin
        count = expected_mem[expected_next + 17 * index];
        if (count < 1 || count > 16)
          fail($sformatf("case %s: frame %0d has %0d records", name, index, count));
        check_case_more(name, index, expected_next + 17 * index);
      end
      frame_next = frame_next + frames * 4 * PIXELS;
      expected_next = expected_next + frames * 17;
      $display("case %s: %0d frame(s), THRESHOLD 0x%08h, POWER %0d", name, frames,
               parameter_mem[slot * 4], parameter_mem[slot * 4 + 1]);
    end
  endtask

  // The model sets MORE in the last record exactly when it has more than 16 candidates
  task automatic check_case_more(input string name, input integer index, input integer line);
    reg [63:0] record;
    integer candidates;
    integer count;
    integer rank;
    begin
      candidates = candidate_word(line, 0);
      count = expected_mem[line];
      if (count != (candidates > 16 ? 16 : candidates < 1 ? 1 : candidates))
        fail($sformatf("case %s: frame %0d has %0d records for %0d candidates", name, index, count, candidates));
      for (rank = 0; rank < count; rank = rank + 1) begin
        record = expected_mem[line + 1 + rank];
        if (record[35] !== (rank == count - 1 && candidates > 16))
          fail($sformatf("case %s: frame %0d record %0d has MORE %b with %0d candidates", name, index, rank,
                         record[35], candidates));
      end
    end
  endtask

  function automatic [31:0] candidate_word(input integer line, input integer word);
    candidate_word = candidate_mem[4 * (line / 17) + word];
  endfunction

  function automatic integer expected_line(input integer slot, input integer index);
    expected_line = case_expected_base[slot] + 17 * (index % case_frames[slot]);
  endfunction

  function automatic [31:0] case_threshold(input integer slot);
    case_threshold = parameter_mem[slot * 4];
  endfunction

  function automatic integer same_template(input integer first, input integer second);
    integer index;
    begin
      same_template = 1;
      for (index = 0; index < 4096; index = index + 1)
        if (template_mem[first * 4096 + index] !== template_mem[second * 4096 + index])
          same_template = 0;
    end
  endfunction

  // Records left when THRESHOLD is raised: t = ceil(THRESHOLD / 2^e) drops the tail of the list
  function automatic integer keep_for(input integer line, input [31:0] threshold);
    reg [63:0] first;
    reg [63:0] limit;
    integer count;
    integer index;
    begin
      count = expected_mem[line];
      first = expected_mem[line + 1];
      if (first[42]) begin
        keep_for = 1;
      end else begin
        limit = ({32'd0, threshold} + (64'd1 << first[41:36]) - 1) >> first[41:36];
        keep_for = 0;
        for (index = 0; index < count; index = index + 1)
          if (keep_for == index && {48'd0, expected_mem[line + 1 + index][15:0]} >= limit)
            keep_for = index + 1;
      end
    end
  endfunction

  // Mantissa passes t = ceil(THRESHOLD / 2^e) of the frame
  function automatic integer passes(input integer line, input [31:0] value, input [31:0] threshold);
    reg [63:0] first;
    reg [63:0] limit;
    begin
      first = expected_mem[line + 1];
      limit = ({32'd0, threshold} + (64'd1 << first[41:36]) - 1) >> first[41:36];
      passes = {32'd0, value} >= limit;
    end
  endfunction

  // THRESHOLD just above the 17th candidate of one frame, which leaves 16
  function automatic [31:0] sixteen_threshold(input integer slot, input integer index);
    reg [63:0] first;
    integer line;
    begin
      line = expected_line(slot, index);
      first = expected_mem[line + 1];
      sixteen_threshold = (candidate_word(line, 1) << first[41:36]) + 1;
    end
  endfunction

  // THRESHOLD just above the second peak of one frame, so t = m1 + 1 exactly
  function automatic [63:0] one_peak_threshold(input integer slot, input integer index);
    reg [63:0] first;
    integer line;
    begin
      line = expected_line(slot, index);
      first = expected_mem[line + 1];
      if (expected_mem[line] >= 2 && !first[42])
        one_peak_threshold = ({48'd0, expected_mem[line + 2][15:0]} << first[41:36]) + 1;
      else
        one_peak_threshold = {32'd0, case_threshold(slot)};
    end
  endfunction

  // Short patterns: one THRESHOLD that leaves a single record in as many frames as possible
  task automatic pick_short_frames(input integer slot);
    reg [63:0] candidate;
    integer index;
    integer other;
    integer count;
    integer best;
    begin
      best = 0;
      short_threshold = case_threshold(slot);
      for (index = 0; index < case_frames[slot]; index = index + 1) begin
        candidate = one_peak_threshold(slot, index);
        count = 0;
        for (other = 0; other < case_frames[slot]; other = other + 1)
          if (candidate < 64'h1_0000_0000 && keep_for(expected_line(slot, other), candidate[31:0]) == 1)
            count = count + 1;
        if (count > best) begin
          best = count;
          short_threshold = candidate[31:0];
        end
      end
      short_count = 0;
      for (other = 0; other < case_frames[slot]; other = other + 1)
        if (best == 0 || keep_for(expected_line(slot, other), short_threshold) == 1) begin
          short_frame[short_count] = other;
          short_count = short_count + 1;
        end
      $display("THRESHOLD 0x%08h leaves one record in %0d frame(s) of %s", short_threshold, best, case_name[slot]);
    end
  endtask

  function automatic integer short(input integer index);
    short = short_frame[index % short_count];
  endfunction

  // ------------------------------------------------------------------
  // GROUP TABLE
  // ------------------------------------------------------------------

  function automatic integer open_group(input integer slot, input integer index, input integer kind);
    integer group;
    begin
      group = group_count;
      group_count = group_count + 1;
      group_kind[group] = kind;
      group_line[group] = expected_line(slot, index);
      group_keep[group] = template_zero ? 0 : keep_for(expected_line(slot, index), current_threshold);
      group_seen[group] = 0;
      classify_group(group, slot, index);
      group_open_ns[group] = -1.0;
      open_group = group;
    end
  endfunction

  // Candidates left at the THRESHOLD in use: a raised THRESHOLD drops the
  // weakest, so the 17th and 18th of the case decide MORE and the class
  function automatic void classify_group(input integer group, input integer slot, input integer index);
    reg [31:0] split;
    integer line;
    integer candidates;
    reg beyond_16;
    reg beyond_17;
    begin
      line = expected_line(slot, index);
      candidates = candidate_word(line, 0);
      split = candidate_word(line, 3);
      beyond_16 = candidates > 16 && passes(line, candidate_word(line, 1), current_threshold);
      beyond_17 = candidates > 17 && passes(line, candidate_word(line, 2), current_threshold);
      group_more[group] = !template_zero && beyond_16;
      group_split[group] = !template_zero && split[31] && passes(line, {16'd0, split[15:0]}, current_threshold);
      group_raised[group] = !template_zero && candidates > 16 && !beyond_16;
      if (group_keep[group] == 0 || candidates == 0)
        group_class[group] = CLASS_EMPTY;
      else if (current_threshold < case_threshold(slot))
        group_class[group] = CLASS_UNKNOWN;
      else if (beyond_17)
        group_class[group] = CLASS_MANY;
      else if (beyond_16)
        group_class[group] = CLASS_17;
      else if (group_keep[group] == 16)
        group_class[group] = CLASS_16;
      else
        group_class[group] = CLASS_FEW;
    end
  endfunction

  // Frame numbering restarts with the core reset
  task automatic new_epoch;
    begin
      group_count = 0;
      patterns_seen = 0;
      last_frame = -1;
      record_open = 0;
    end
  endtask

  task automatic wait_patterns(input integer count, input real limit_us);
    real deadline;
    begin
      deadline = $realtime + limit_us * 1000.0;
      while (patterns_seen < count) begin
        if ($realtime > deadline)
          fail($sformatf("only %0d of %0d patterns out after %0.1f us", patterns_seen, count, limit_us));
        #(100);
      end
    end
  endtask

  task automatic wait_done_groups(input real limit_us);
    real deadline;
    integer group;
    integer missing;
    begin
      deadline = $realtime + limit_us * 1000.0;
      missing = 1;
      while (missing) begin
        missing = 0;
        for (group = 0; group < group_count; group = group + 1)
          if (group_kind[group] == KIND_DONE && !group_seen[group])
            missing = 1;
        if (missing && $realtime > deadline)
          fail($sformatf("frames sent to be processed still without records after %0.1f us", limit_us));
        if (missing)
          #(100);
      end
    end
  endtask

  task automatic wait_group_timeout(input integer group);
    real deadline;
    begin
      deadline = group_open_ns[group] + (GROUP_TIMEOUT + 500) * core_period_ps / 1000.0;
      if ($realtime < deadline)
        #(deadline - $realtime);
    end
  endtask

  // Counters settle once every group is processed or dropped
  task automatic check_accounting(input real limit_us);
    reg [31:0] frames;
    reg [31:0] drops;
    reg [31:0] patterns;
    real deadline;
    integer kind_drop;
    integer group;
    begin
      deadline = $realtime + limit_us * 1000.0;
      #(200);
      reg_read(FRAMES, frames);
      reg_read(DROPS, drops);
      reg_read(PATTERNS, patterns);
      while (patterns != patterns_seen || frames != group_count || drops + patterns != frames) begin
        if ($realtime > deadline)
          fail($sformatf("FRAMES %0d DROPS %0d PATTERNS %0d, bench saw %0d groups and %0d patterns",
                         frames, drops, patterns, group_count, patterns_seen));
        #(1000);
        reg_read(FRAMES, frames);
        reg_read(DROPS, drops);
        reg_read(PATTERNS, patterns);
      end
      kind_drop = 0;
      for (group = 0; group < group_count; group = group + 1) begin
        if (group_kind[group] == KIND_DONE && !group_seen[group])
          fail($sformatf("frame %0d gave no records", group));
        if (group_kind[group] == KIND_DROP)
          kind_drop = kind_drop + 1;
      end
      if (drops < kind_drop)
        fail($sformatf("DROPS %0d, but %0d groups had to be dropped", drops, kind_drop));
      ok($sformatf("FRAMES %0d, DROPS %0d, PATTERNS %0d", frames, drops, patterns));
    end
  endtask

  // ------------------------------------------------------------------
  // PEAK PORT
  // ------------------------------------------------------------------

  function automatic [63:0] expected_record(input integer group, input integer rank);
    reg [63:0] model;
    begin
      if (group_keep[group] == 0) begin
        expected_record = {group[15:0], 4'd0, 1'b1, 1'b1, 42'd0};
      end else begin
        model = expected_mem[group_line[group] + 1 + rank];
        expected_record = {group[15:0], model[47:44], rank == group_keep[group] - 1, model[42:36],
                           rank == group_keep[group] - 1 && group_more[group], model[34:0]};
      end
    end
  endfunction

  task automatic take_record(input [63:0] record);
    integer frame;
    integer keep;
    reg [63:0] expected;
    begin
      frame = record[63:48];
      records_total = records_total + 1;
      if (!record_open) begin
        if (frame >= group_count)
          fail($sformatf("record 0x%016h for frame %0d, which was never sent", record, frame));
        if (group_kind[frame] == KIND_DROP)
          fail($sformatf("record 0x%016h for frame %0d, which had to be dropped", record, frame));
        if (group_seen[frame])
          fail($sformatf("frame %0d processed twice", frame));
        if (frame <= last_frame)
          fail($sformatf("frame %0d came out after frame %0d", frame, last_frame));
        record_open = 1;
        record_group = frame;
        record_rank = 0;
      end else if (frame != record_group) begin
        fail($sformatf("record 0x%016h of frame %0d inside the records of frame %0d", record, frame, record_group));
      end
      keep = group_keep[record_group] == 0 ? 1 : group_keep[record_group];
      expected = expected_record(record_group, record_rank);
      check_more(record, expected);
      if (record !== expected)
        fail($sformatf("frame %0d record %0d is 0x%016h, model 0x%016h", record_group, record_rank, record, expected));
      record_rank = record_rank + 1;
      if (record_rank == keep) begin
        record_open = 0;
        group_seen[record_group] = 1;
        last_frame = record_group;
        count_more(record_group);
        pattern_end_cycle[patterns_total] = cycle;
        patterns_seen = patterns_seen + 1;
        patterns_total = patterns_total + 1;
        ok($sformatf("frame %0d: %0d record(s) equal to the model's", record_group, keep));
      end
    end
  endtask

  function automatic string class_name(input integer group);
    case (group_class[group])
      CLASS_EMPTY:   class_name = "no candidate";
      CLASS_FEW:     class_name = "fewer than 16 candidates";
      CLASS_16:      class_name = "16 candidates";
      CLASS_17:      class_name = "17 candidates";
      CLASS_UNKNOWN: class_name = "an unknown number of candidates";
      default:       class_name = "18 or more candidates";
    endcase
  endfunction

  task automatic check_more(input [63:0] record, input [63:0] expected);
    begin
      if (group_class[record_group] == CLASS_UNKNOWN)
        fail($sformatf("frame %0d was sent with a THRESHOLD below its case's, so its candidates are not known", record_group));
      if (record[35] && record[42])
        fail($sformatf("frame %0d: MORE set in the EMPTY record 0x%016h", record_group, record));
      if (record[35] && !expected[43])
        fail($sformatf("frame %0d record %0d: MORE set before the last record, 0x%016h", record_group, record_rank, record));
      if (expected[43] && record[35] !== expected[35])
        fail($sformatf("frame %0d: MORE %b in the last record with %0s, expected %b", record_group, record[35],
                       group_split[record_group] ? {class_name(record_group), " (one on a split plateau)"} :
                       class_name(record_group), expected[35]));
      if (!expected[43] && group_more[record_group])
        more_inner = more_inner + 1;
    end
  endtask

  task automatic count_more(input integer group);
    begin
      if (group_class[group] == CLASS_EMPTY)
        more_empty = more_empty + 1;
      if (group_class[group] == CLASS_16)
        more_at_16 = more_at_16 + 1;
      if (group_class[group] == CLASS_17)
        more_at_17 = more_at_17 + 1;
      if (group_class[group] == CLASS_MANY)
        more_many = more_many + 1;
      if (group_class[group] == CLASS_16 && group_split[group])
        more_split_16 = more_split_16 + 1;
      if (group_class[group] == CLASS_17 && group_split[group])
        more_split_17 = more_split_17 + 1;
      if (group_raised[group])
        more_raised = more_raised + 1;
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      if (pk_valid)
        fail("pk_valid high while core_rst_n is low");
      record_open = 0;
      stable_pending = 0;
      since_reset = 0;
    end else begin
      since_reset = since_reset + 1;
      if (since_reset < 64 && pk_valid)
        fail("pk_valid high within 64 cycles of the end of core reset");
      if (stable_pending && (!pk_valid || pk_data !== stable_data))
        fail($sformatf("pk_data moved from 0x%016h to 0x%016h (pk_valid %b) while waiting for pk_ready",
                       stable_data, pk_data, pk_valid));
      stable_pending = pk_valid && !pk_ready;
      stable_data = pk_data;
      if (pk_valid && pk_ready)
        take_record(pk_data);
    end
  end

  always @(negedge core_clk) begin
    if (ready_mode == READY_HIGH)
      pk_ready = 1;
    else if (ready_mode == READY_LOW)
      pk_ready = 0;
    else
      pk_ready = ($urandom % 100) < ready_percent;
  end

  // RESET EFFECTS WITHOUT A CLOCK
  always @(negedge core_rst_n) begin
    #0.001;
    if (pk_valid)
      fail("pk_valid not forced low when core_rst_n fell");
  end

  always @(negedge presetn) begin
    #0.001;
    if (apb_pready)
      fail("apb_pready not forced low when presetn fell");
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready)
      fail("apb_pready high while presetn is low");
  end

  // ------------------------------------------------------------------
  // COMMON STEPS
  // ------------------------------------------------------------------

  // All resets are asserted from time 0 with the clocks running
  task automatic startup(input real apb_period);
    integer link_index;
    begin
      set_pclk(apb_period);
      #(300);
      for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
        #(($urandom % 20000) / 1000.0);
        rx_rst_n[link_index] = 1;
      end
      @(posedge pclk);
      #(DRIVE);
      presetn = 1;
      #(8 * apb_period);
      expect_reg(STATUS, 32'h3, "STATUS with the core in reset");
      #(($urandom % 10000) / 1000.0);
      core_rst_n = 1;
      wait_status(32'h1, 5.0);
      expect_reg(CTRL, 0, "CTRL after reset");
      expect_reg(THRESHOLD, 0, "THRESHOLD after reset");
      expect_reg(POWER, 0, "POWER after reset");
      expect_reg(FRAMES, 0, "FRAMES after reset");
      expect_reg(DROPS, 0, "DROPS after reset");
      expect_reg(PATTERNS, 0, "PATTERNS after reset");
      expect_reg(CYCLES, 0, "CYCLES after reset");
      expect_reg(TADDR, 0, "TADDR after reset");
      ok("register values after reset");
    end
  endtask

  // Template load and the first frame overlap; the frame is captured while halted
  task automatic first_frame(input integer slot, input [31:0] threshold, input integer index);
    begin
      current_threshold = threshold;
      fork
        begin
          load_template(slot);
          program_case(slot, threshold);
        end
        begin
          #(500);
          send_group(slot, index, KIND_DONE);
        end
      join
      #(200);
      set_run(1);
    end
  endtask

  task automatic check_cycles_register;
    reg [31:0] data;
    begin
      #(200);
      reg_read(CYCLES, data);
      if (data == 0 || data > PATTERN_LIMIT)
        fail($sformatf("CYCLES reads %0d", data));
      ok($sformatf("CYCLES %0d", data));
    end
  endtask

  task automatic halt;
    begin
      set_run(0);
      wait_status(32'h1, 100.0);
    end
  endtask

  // ------------------------------------------------------------------
  // RUNS
  // ------------------------------------------------------------------

  // Every frame of one case, each sent once the previous pattern is under way
  task automatic play_case(input integer slot);
    integer base;
    integer index;
    begin
      base = patterns_seen;
      first_frame(slot, case_threshold(slot), 0);
      for (index = 1; index < case_frames[slot]; index = index + 1) begin
        wait_patterns(base + index - 1, 200.0);
        #(200);
        send_group(slot, index, KIND_DONE);
      end
      wait_patterns(base + case_frames[slot], 200.0);
      check_cycles_register;
      check_accounting(20.0);
      halt;
    end
  endtask

  task automatic run_plain(input string name);
    begin
      load_case(0, name);
      startup(1.0);
      play_case(0);
    end
  endtask

  // Two cases in one run: the second loads its template while halted
  task automatic run_plain_pair(input string first, input string second);
    begin
      load_case(0, first);
      load_case(1, second);
      startup(1.0);
      play_case(0);
      play_case(1);
    end
  endtask

  task automatic run_workload;
    integer patterns;
    integer index;
    integer done;
    reg [63:0] spacing;
    reg [63:0] last_spacing;
    reg [31:0] data;
    reg [31:0] frames;
    reg [31:0] drops;
    begin
      patterns = 4;
      load_case(0, "workload");
      startup(10.0);
      set_skews(($urandom % 40000) / 1000.0, ($urandom % 40000) / 1000.0, ($urandom % 40000) / 1000.0, ($urandom % 40000) / 1000.0);
      first_frame(0, case_threshold(0), 0);

      // back-to-back frames until enough patterns are out
      stream_slot = 0;
      stream_opened = 1;
      stream_end = 1 << 30;
      fork
        stream_link(0);
        stream_link(1);
        stream_link(2);
        stream_link(3);
        begin
          wait_patterns(patterns, 400.0);
          stream_end = stream_opened;
        end
      join

      spacing = (pattern_end_cycle[patterns - 1] - pattern_end_cycle[1]) / (patterns - 2);
      for (index = 1; index < patterns; index = index + 1)
        $display("pattern %0d ended %0d cycles after the previous one", index,
                 pattern_end_cycle[index] - pattern_end_cycle[index - 1]);
      $display("FIGURE pattern_cycles %0d", spacing);
      if (spacing > PATTERN_LIMIT)
        fail($sformatf("pattern spacing %0d cycles is above %0d", spacing, PATTERN_LIMIT));
      ok($sformatf("pattern spacing %0d cycles", spacing));

      // More patterns may have ended while the streams closed, and the status
      // copy can lag by one pattern, so CYCLES is held to the larger of the
      // last two spacings seen.
      reg_read(CYCLES, data);
      last_spacing = pattern_end_cycle[patterns_total - 1] - pattern_end_cycle[patterns_total - 2];
      if (pattern_end_cycle[patterns_total - 2] - pattern_end_cycle[patterns_total - 3] > last_spacing)
        last_spacing = pattern_end_cycle[patterns_total - 2] - pattern_end_cycle[patterns_total - 3];
      if (data == 0 || data > last_spacing)
        fail($sformatf("CYCLES %0d against a spacing of %0d", data, last_spacing));
      ok($sformatf("CYCLES %0d", data));

      // at most the running pattern and one ready set are still open
      #(1000);
      reg_read(FRAMES, frames);
      reg_read(DROPS, drops);
      done = patterns_seen;
      reg_read(PATTERNS, data);
      if (frames != group_count || (data != done && data != patterns_seen))
        fail($sformatf("FRAMES %0d PATTERNS %0d, bench sent %0d groups and saw %0d patterns",
                       frames, data, group_count, patterns_seen));
      if (drops + data > frames || drops + data + 2 < frames)
        fail($sformatf("DROPS %0d with FRAMES %0d and PATTERNS %0d", drops, frames, data));
      ok($sformatf("FRAMES %0d, DROPS %0d, PATTERNS %0d", frames, drops, data));
      open_at_end = 1;
    end
  endtask

  // Back-to-back frames below the top core rate: each link's starts are
  // spaced by the shortest interval that the frame groups allow at this
  // period, timed on the fastest link clock
  task automatic run_slow_core;
    integer patterns;
    integer group;
    integer kept;
    integer dropped;
    integer longest;
    integer drop_bound;
    reg [31:0] frames;
    reg [31:0] drops;
    begin
      patterns = 3;
      load_case(0, "workload");
      startup(10.0);
      set_skews(($urandom % 40000) / 1000.0, ($urandom % 40000) / 1000.0, ($urandom % 40000) / 1000.0, ($urandom % 40000) / 1000.0);
      link_gap = (START_CYCLES * core_period_ps + 2 * FASTEST_HALF_PS - 1) / (2 * FASTEST_HALF_PS) - PIXELS;
      if (link_gap < 24)
        link_gap = 24;
      $display("core period %0d ps, frames start every %0d link cycles", core_period_ps, PIXELS + link_gap);
      first_frame(0, case_threshold(0), 0);

      stream_slot = 0;
      stream_opened = 1;
      stream_end = 1 << 30;
      fork
        stream_link(0);
        stream_link(1);
        stream_link(2);
        stream_link(3);
        begin
          wait_patterns(patterns, 1000.0);
          stream_end = stream_opened;
        end
      join

      // every group is processed or dropped once the streams stop
      check_accounting(300.0);
      reg_read(FRAMES, frames);
      reg_read(DROPS, drops);
      if (frames != group_count)
        fail($sformatf("FRAMES %0d for %0d sensor frames sent on every link", frames, group_count));

      // A pattern holds its frame set and a work set, and the third set
      // takes the next group, so a run of drops lasts at most one pattern.
      drop_bound = PATTERN_LIMIT / START_CYCLES;
      kept = 0;
      dropped = 0;
      longest = 0;
      for (group = 0; group < group_count; group = group + 1) begin
        if (group_seen[group]) begin
          kept = kept + 1;
          dropped = 0;
        end else begin
          dropped = dropped + 1;
          if (dropped > longest)
            longest = dropped;
        end
      end
      if (drops != group_count - kept)
        fail($sformatf("DROPS %0d, but %0d of %0d groups gave no records", drops, group_count - kept, group_count));
      if (longest > drop_bound)
        fail($sformatf("%0d groups dropped in a row, at most %0d fit in one pattern", longest, drop_bound));
      ok($sformatf("%0d groups, %0d processed, DROPS %0d, at most %0d dropped in a row", group_count, kept, drops, longest));
      halt;
    end
  endtask

  // presetn in the access phase of a read, then an access in the first cycle after
  task automatic presetn_mid_access(input real length_ns);
    reg [31:0] data;
    begin
      @(posedge pclk);
      #(DRIVE);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = FRAMES;
      @(posedge pclk);
      #(DRIVE);
      apb_penable = 1;
      #(pclk_half * 0.5);
      presetn = 0;
      apb_psel = 0;
      apb_penable = 0;
      #(length_ns - pclk_half * 0.5);
      @(posedge pclk);
      #(DRIVE);
      presetn = 1;
      apb_start(0, CTRL, 0);
      if (apb_error || apb_read_data !== 0)
        fail($sformatf("first read after presetn: pslverr %b, CTRL 0x%08h", apb_error, apb_read_data));
      ok($sformatf("read in the first pclk cycle after presetn completed after %0d wait states", apb_waits));
      expect_reg(THRESHOLD, 0, "THRESHOLD after presetn");
      expect_reg(POWER, 0, "POWER after presetn");
      expect_reg(TADDR, 0, "TADDR after presetn");
      reg_read(STATUS, data);
      if (data[2])
        fail("TEMPLATE_LOST set after presetn");
      ok("APB registers cleared by presetn");
    end
  endtask

  task automatic run_resets_alone;
    reg [31:0] data;
    integer group;
    integer link_index;
    begin
      load_case(0, "workload");
      pick_short_frames(0);
      startup(1.0);
      set_skews(0, 3.1, 7.7, 1.9);
      first_frame(0, short_threshold, short(0));

      // APB reset mid-access, mid-pattern and mid-frame, rx resets mid-frame
      group = group_count;
      fork
        begin
          #(300);
          send_group(0, short(1), KIND_DROP);
        end
        begin
          wait_link_cycle(0, 300);
          presetn_mid_access(150.0);
          expect_reg(FRAMES, 2, "FRAMES after presetn");
          ok("core counters kept through presetn");
          program_case(0, short_threshold);
          #(200);
          set_run(1);
        end
        begin
          for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
            wait_link_cycle(link_index, 600 + 800 * link_index);
            rx_rst_n[link_index] = 0;
            #(100);
            rx_rst_n[link_index] = 1;
          end
        end
      join
      wait_patterns(1, 60.0);

      // a frame on one link alone, starting in the first cycle after its reset, opens nothing
      for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
        rx_rst_n[link_index] = 0;
        #(100);
        @(posedge rx_clk[link_index]);
        #(0.3);
        rx_rst_n[link_index] = 1;
        next_length[link_index] = 256;
        send_link(link_index, frame_base(0, short(2), link_index));
        #(300);
        expect_reg(FRAMES, group + 1, $sformatf("FRAMES after a frame that starts as link %0d leaves reset", link_index));
      end
      ok("frames starting in the first cycle after an rx reset were discarded");
      wait_group_timeout(group);
      expect_reg(DROPS, 1, "DROPS after one group with four rx resets");
      ok("group with rx resets dropped once");

      // core reset mid-pattern and mid-frame, held until the frame has passed
      send_group(0, short(2), KIND_EITHER);
      fork
        send_group(0, short(0), KIND_EITHER);
        begin
          wait_link_cycle(0, 2000);
          reg_read(PATTERNS, data);
          if (data != 1)
            fail($sformatf("PATTERNS %0d before core reset, pattern of frame 2 not in progress", data));
          core_rst_n = 0;
          #(20);
          wait_status_bits(32'h2, 32'h2, 1.0);
          ok("STATUS shows CORE_RESET during core reset");
        end
      join
      @(posedge pclk);
      #(DRIVE);
      new_epoch;
      core_rst_n = 1;
      for (link_index = 0; link_index < 4; link_index = link_index + 1)
        next_length[link_index] = 256;
      fork
        send_link(0, frame_base(0, short(1), 0));
        send_link(1, frame_base(0, short(1), 1));
        send_link(2, frame_base(0, short(1), 2));
        send_link(3, frame_base(0, short(1), 3));
        begin
          apb_start(0, STATUS, 0);
          if (apb_error)
            fail("STATUS read in the first pclk cycle after core reset ended with pslverr");
          ok($sformatf("STATUS 0x%08h read in the first pclk cycle after core reset", apb_read_data));
        end
      join
      #(300);
      expect_reg(FRAMES, 0, "FRAMES after core reset and a frame starting as it ended");
      expect_reg(DROPS, 0, "DROPS after core reset");
      expect_reg(PATTERNS, 0, "PATTERNS after core reset");
      expect_reg(THRESHOLD, short_threshold, "THRESHOLD kept through core reset");
      ok("core reset cleared the counters and discarded the frames in flight");

      // numbering restarts at 0 and the template survived
      send_group(0, short(1), KIND_DONE);
      wait_patterns(1, 40.0);
      check_accounting(20.0);
    end
  endtask

  // rx reset of exactly eight cycles of its own clock
  task automatic rx_pulse_min(input integer link_index);
    begin
      rx_rst_n[link_index] = 0;
      #(8 * link_period(link_index));
      rx_rst_n[link_index] = 1;
    end
  endtask

  // Pulse started in cycle offset after the rising edge that ends the next frame
  task automatic rx_pulse_after_end(input integer link_index, input integer offset);
    integer frame;
    real start;
    begin
      frame = tx_started[link_index] + (tx_busy[link_index] ? 0 : 1);
      while (!(tx_started[link_index] == frame && tx_busy[link_index] && tx_index[link_index] > tx_length[link_index]))
        #(1.0);
      start = tx_close_ns[link_index] + offset * link_period(link_index) + 0.1 + ($urandom % 2200) / 1000.0;
      #(start - $realtime);
      rx_pulse_min(link_index);
    end
  endtask

  // The end tag of link n is hit offset + n cycles after it is sent; the group
  // may commit or not, and a good frame follows once it has closed either way
  task automatic sweep_step(input integer subject, input integer good, input integer offset);
    integer group;
    begin
      group = group_count;
      fork
        send_group(0, subject, KIND_EITHER);
        rx_pulse_after_end(0, offset);
        rx_pulse_after_end(1, offset + 1);
        rx_pulse_after_end(2, offset + 2);
        rx_pulse_after_end(3, offset + 3);
      join
      wait_group_timeout(group);
      send_group(0, good, KIND_DONE);
      ok($sformatf("rx resets %0d to %0d cycles after the end tag, good frame sent", offset, offset + 3));
    end
  endtask

  task automatic run_resets_min;
    integer group;
    integer link_index;
    begin
      load_case(0, "workload");
      pick_short_frames(0);
      startup(1.0);
      set_skews(($urandom % 9000) / 1000.0, ($urandom % 9000) / 1000.0, ($urandom % 9000) / 1000.0, ($urandom % 9000) / 1000.0);
      link_gap = 40;
      first_frame(0, short_threshold, short(0));
      set_pclk(10.0);

      // each rx reset alone mid-frame, then presetn alone while that group times out
      group = group_count;
      fork
        send_group(0, short(1), KIND_DROP);
        begin
          for (link_index = 0; link_index < 4; link_index = link_index + 1) begin
            wait_link_cycle(link_index, 500 + 900 * link_index + $urandom % 200);
            rx_pulse_min(link_index);
          end
        end
      join
      #(($urandom % 1000000) / 1000.0);
      @(posedge pclk);
      #(DRIVE + ($urandom % 9000) / 1000.0);
      presetn = 0;
      #(80);
      presetn = 1;
      apb_start(0, CTRL, 0);
      if (apb_error || apb_read_data !== 0)
        fail($sformatf("first read after presetn: pslverr %b, CTRL 0x%08h", apb_error, apb_read_data));
      ok($sformatf("presetn of 80 ns, read in the first cycle after it took %0d wait states", apb_waits));
      program_case(0, short_threshold);
      #(200);
      set_run(1);
      wait_group_timeout(group);
      send_group(0, short(2), KIND_DONE);
      ok("rx resets of 8 cycles alone dropped their group, next frame sent");

      // end tag sweep over eight rx cycles, four links at a time
      sweep_step(short(0), short(1), 0);
      sweep_step(short(2), short(0), 4);
      wait_done_groups(40.0);
      check_accounting(20.0);

      // core reset of 80 ns at a random time
      #(($urandom % 2000000) / 1000.0);
      core_rst_n = 0;
      #(80);
      core_rst_n = 1;
      new_epoch;
      #(200);
      send_group(0, short(1), KIND_DONE);
      wait_patterns(1, 40.0);
      ok("core reset of 80 ns, next frame processed as frame 0");

      // every reset together at its own minimum, mid-frame
      fork
        send_group(0, short(2), KIND_EITHER);
        begin
          wait_link_cycle(0, 500 + $urandom % 3000);
          fork
            begin
              core_rst_n = 0;
              #(80);
              core_rst_n = 1;
            end
            begin
              presetn = 0;
              #(80);
              presetn = 1;
            end
            rx_pulse_min(0);
            rx_pulse_min(1);
            rx_pulse_min(2);
            rx_pulse_min(3);
          join
        end
      join
      new_epoch;
      program_case(0, short_threshold);
      #(200);
      set_run(1);
      send_group(0, short(0), KIND_DONE);
      wait_patterns(1, 40.0);
      ok("all resets together at their minimum, next frame processed as frame 0");
      check_accounting(20.0);
    end
  endtask

  task automatic run_link_errors;
    integer group;
    begin
      load_case(0, "workload");
      pick_short_frames(0);
      startup(1.0);
      set_skews(0, 1300, 2600, 4000);
      first_frame(0, short_threshold, short(0));
      wait_patterns(1, 40.0);
      ok("links skewed by up to 4 us, frame processed");
      set_skews(0, 0.7, 1.4, 0.3);
      #(400);

      // each fault alone in an otherwise good group
      next_length[1] = 3000;
      send_group(0, short(1), KIND_DROP);
      #(400);
      next_length[2] = 4200;
      send_group(0, short(2), KIND_DROP);
      #(400);
      next_flip[3] = 2000;
      send_group(0, short(0), KIND_DROP);
      #(400);
      next_close_high[0] = 1;
      send_group(0, short(1), KIND_DROP);
      #(400);
      next_dropout[1] = 96;
      send_group(0, short(2), KIND_DROP);
      #(400);
      check_accounting(20.0);
      ok("short, long, marker disagreement, closing edge and marker drop-out groups dropped");

      // link reset after its own frame, while the group waits for a late link
      set_skews(0, 0.7, 1.4, 2000);
      fork
        send_group(0, short(0), KIND_DROP);
        begin
          wait_link_cycle(0, PIXELS + 1);
          #(500);
          rx_rst_n[0] = 0;
          #(100);
          rx_rst_n[0] = 1;
        end
      join
      set_skews(0, 0.7, 1.4, 0.3);
      #(400);

      // link reset mid-frame
      group = group_count;
      fork
        send_group(0, short(1), KIND_DROP);
        begin
          wait_link_cycle(0, 2000);
          rx_rst_n[0] = 0;
          #(100);
          rx_rst_n[0] = 1;
        end
      join
      wait_group_timeout(group);

      // rx_clk stopped mid-frame past the group time-out
      group = group_count;
      fork
        send_group(0, short(2), KIND_DROP);
        begin
          wait_link_cycle(2, 1000);
          link_stopped[2] = 1;
          #(6000);
          link_stopped[2] = 0;
        end
      join
      wait_group_timeout(group);
      #(400);
      check_accounting(20.0);
      ok("link reset and stopped rx_clk groups dropped");

      // a set freed between the starts of one group: the first pattern holds its
      // sets on pk_ready, the next frame takes the third set
      send_group(0, short(1), KIND_DONE);
      ready_mode = READY_LOW;
      send_group(0, short(2), KIND_DONE);
      fork
        begin
          set_skews(0, 3000, 3000, 3000);
          send_group(0, short(0), KIND_DROP);
        end
        begin
          #(1500);
          ready_mode = READY_HIGH;
        end
      join
      set_skews(0, 0.7, 1.4, 0.3);
      #(400);
      send_group(0, short(1), KIND_DONE);
      wait_done_groups(40.0);
      ok("group whose set was freed between its starts dropped, next group processed");

      // back-to-back frames with one marker-low cycle between them
      #(400);
      link_gap = 1;
      queue_group(0, short(2), KIND_DONE);
      queue_group(0, short(0), KIND_EITHER);
      queue_group(0, short(1), KIND_EITHER);
      link_gap = 24;
      wait_links_idle;
      check_accounting(60.0);
    end
  endtask

  task automatic run_template_regs;
    integer second;
    integer candidate;
    reg [31:0] threshold;
    reg [31:0] data;
    integer index;
    integer group;
    integer refused;
    integer waited;
    string names [0:5];
    begin
      names[0] = "boundary";
      names[1] = "rank";
      names[2] = "lowdose";
      names[3] = "lowdose64";
      names[4] = "lowthr";
      names[5] = "offsets";
      load_case(0, "basic");
      second = -1;
      for (candidate = 0; candidate < 6 && second < 0; candidate = candidate + 1) begin
        load_case(1, names[candidate]);
        if (same_template(0, 1) && parameter_mem[5] != parameter_mem[1])
          second = 1;
      end
      if (second < 0)
        fail("no case shares the template of basic with another POWER");
      startup(1.0);
      first_frame(0, case_threshold(0), 0);

      // register rules mid-pattern
      #(3000);
      reg_write(TADDR, 12'h123);
      apb_access(1, TDATA, 32'h7FFF_8001);
      if (!apb_error || apb_waits != 0)
        fail($sformatf("TDATA while running: pslverr %b after %0d wait states", apb_error, apb_waits));
      expect_reg(TADDR, 12'h123, "TADDR after a refused TDATA");
      ok("TDATA while running ends at once with pslverr, TADDR kept");
      reg_write(TADDR, 0);

      apb_access(0, 12'h028, 0);
      if (!apb_error || apb_read_data !== 0)
        fail($sformatf("read of 0x028: pslverr %b, data 0x%08h", apb_error, apb_read_data));
      apb_access(1, 12'hFFC, 32'hFFFF_FFFF);
      if (!apb_error)
        fail("write to 0xFFC without pslverr");
      apb_access(1, 12'h040, 32'hFFFF_FFFF);
      if (!apb_error)
        fail("write to 0x040 without pslverr");
      expect_reg(CTRL, 1, "CTRL after writes to unmapped addresses");
      expect_reg(THRESHOLD, case_threshold(0), "THRESHOLD after writes to unmapped addresses");
      expect_reg(TADDR, 0, "TADDR after writes to unmapped addresses");
      expect_reg(THRESHOLD | 12'h003, case_threshold(0), "THRESHOLD read with address bits 1:0 set");
      ok("unmapped addresses end with pslverr and change nothing");

      reg_write(POWER, 100);
      expect_reg(POWER, 64, "POWER after writing 100");
      reg_write(POWER, 65);
      expect_reg(POWER, 64, "POWER after writing 65");
      reg_write(POWER, 64);
      expect_reg(POWER, 64, "POWER after writing 64");
      ok("POWER above 64 reads back 64");

      // settings of the second case written mid-pattern act from the next pattern
      threshold = one_peak_threshold(second, 0);
      program_case(second, threshold);
      reg_read(PATTERNS, data);
      if (data != 0)
        fail("first pattern ended before its settings were changed");
      send_group(second, 0, KIND_DONE);
      wait_patterns(2, 80.0);
      ok($sformatf("THRESHOLD and POWER of %s written mid-pattern acted from the next pattern", case_name[second]));

      // RUN cleared mid-pattern: TDATA refused until HALTED
      program_case(0, one_peak_threshold(0, 0));
      send_group(0, 0, KIND_DONE);
      #(2000);
      set_run(0);
      refused = 0;
      reg_read(STATUS, data);
      while (!data[0]) begin
        apb_access(1, TDATA, 32'h1234_5678);
        if (!apb_error || apb_waits != 0)
          fail("TDATA accepted before HALTED read 1");
        refused = refused + 1;
        #(100);
        reg_read(STATUS, data);
      end
      if (refused == 0 || patterns_seen != 3)
        fail($sformatf("HALTED rose with %0d patterns out, %0d TDATA writes refused", patterns_seen, refused));
      expect_reg(TADDR, 0, "TADDR after refused TDATA writes");
      ok($sformatf("%0d TDATA writes refused until HALTED read 1", refused));

      // zero template is used by the next pattern
      load_template(-1);
      program_case(0, case_threshold(0));
      send_group(0, 0, KIND_DONE);
      set_run(1);
      wait_patterns(4, 40.0);
      ok("template written while halted used by the next pattern");
      halt;

      // core reset while a TDATA write waits on a tile transfer
      set_pclk(0.25);
      reg_write(TADDR, 0);
      waited = 0;
      for (index = 0; index < 256 && !waited; index = index + 1) begin
        @(posedge pclk);
        #(DRIVE);
        apb_psel = 1;
        apb_pwrite = 1;
        apb_paddr = TDATA;
        apb_penable = 0;
        apb_pwdata = template_word(0, index);
        @(posedge pclk);
        #(DRIVE);
        apb_penable = 1;
        @(posedge pclk);
        if (!apb_pready && index % 4 == 3) begin
          waited = 1;
          #(DRIVE);
          core_rst_n = 0;
        end
        apb_waits = 0;
        while (!apb_pready) begin
          apb_waits = apb_waits + 1;
          if (apb_waits > APB_WAIT_LIMIT)
            fail("TDATA write waiting on a tile transfer never ended");
          @(posedge pclk);
        end
        if (waited && !apb_pslverr)
          fail("TDATA write waiting on a tile transfer completed without pslverr after core reset");
        if (!waited && apb_pslverr)
          fail($sformatf("TDATA point %0d ended with pslverr while halted", index));
        #(DRIVE);
        apb_psel = 0;
        apb_penable = 0;
      end
      if (!waited)
        fail("no TDATA write waited on a tile transfer");
      ok("waiting TDATA write ended with pslverr at core reset");
      set_pclk(1.0);
      #(50);
      reg_read(STATUS, data);
      if (data[2:1] != 2'b11)
        fail($sformatf("STATUS 0x%08h during core reset after a lost tile", data));
      apb_access(1, TDATA, 32'h0000_0001);
      if (!apb_error || apb_waits != 0)
        fail($sformatf("TDATA with the core in reset: pslverr %b after %0d wait states", apb_error, apb_waits));
      ok("TEMPLATE_LOST set, TDATA in core reset ends at once with pslverr");
      reg_write(STATUS, 32'h3);
      reg_read(STATUS, data);
      if (data[2:1] != 2'b11)
        fail($sformatf("STATUS 0x%08h after writing 0x3", data));
      reg_write(STATUS, 32'h4);
      reg_read(STATUS, data);
      if (data[2:1] != 2'b01)
        fail($sformatf("STATUS 0x%08h after writing 0x4", data));
      ok("TEMPLATE_LOST cleared by writing 1, other STATUS bits read-only");
      #(100);
      core_rst_n = 1;
      new_epoch;
      wait_status(32'h1, 5.0);

      // reload and run again; numbering restarts at 0
      threshold = one_peak_threshold(0, 0);
      load_template(0);
      program_case(0, threshold);
      send_group(0, 0, KIND_DONE);
      set_run(1);
      wait_patterns(1, 40.0);
      check_accounting(20.0);
    end
  endtask

  // Randomly toggled pk_ready with stretches held low, until count patterns are out
  task automatic shape_ready(input integer count, input real limit_us);
    real deadline;
    begin
      deadline = $realtime + limit_us * 1000.0;
      while (patterns_seen < count) begin
        if ($realtime > deadline)
          fail($sformatf("only %0d of %0d patterns out after %0.1f us", patterns_seen, count, limit_us));
        ready_mode = READY_LOW;
        #(($urandom % 4000000) / 1000.0);
        ready_mode = READY_RANDOM;
        ready_percent = 5 + $urandom % 90;
        #(($urandom % 3000000) / 1000.0);
      end
      ready_mode = READY_HIGH;
    end
  endtask

  task automatic run_backpressure;
    reg [31:0] data;
    begin
      load_case(0, "workload");
      startup(1.0);
      ready_mode = READY_LOW;
      first_frame(0, case_threshold(0), 0);

      // pattern 0 waits on pk_ready while frame 1 is captured and frame 2 finds no set
      send_group(0, 1, KIND_DONE);
      send_group(0, 2, KIND_DROP);
      #(1000);
      reg_read(DROPS, data);
      if (data != 1)
        fail($sformatf("DROPS %0d after a frame with no free set", data));
      reg_read(PATTERNS, data);
      if (data != 0)
        fail("pattern 0 finished with pk_ready low");
      if (!pk_valid)
        fail("no record offered while pk_ready is low");
      ok("frame that found no free set dropped and counted while pk_ready is low");

      shape_ready(2, 300.0);
      check_accounting(20.0);
    end
  endtask

  // Each frame is sent while the previous pattern runs, with its own settings
  // written once that pattern has taken its shadows. The second frame of
  // overflow comes twice, the second time with a THRESHOLD that drops its
  // 17th candidate.
  task automatic run_boundary_lowdose_empty;
    integer slot;
    integer step;
    integer step_slot [0:5];
    integer step_index [0:5];
    reg [31:0] step_threshold [0:5];
    string names [0:3];
    begin
      names[0] = "boundary";
      names[1] = "lowdose";
      names[2] = "empty";
      names[3] = "overflow";
      for (slot = 0; slot < 4; slot = slot + 1)
        load_case(slot, names[slot]);
      for (slot = 1; slot < 4; slot = slot + 1)
        if (!same_template(slot, 0))
          fail({"case ", names[slot], " has another template than boundary"});

      // slot, frame and THRESHOLD of each pattern
      step_slot = '{0, 1, 2, 3, 3, 3};
      step_index = '{0, 0, 0, 0, 1, 1};
      for (step = 0; step < 6; step = step + 1)
        step_threshold[step] = case_threshold(step_slot[step]);
      step_threshold[5] = sixteen_threshold(3, 1);

      startup(1.0);
      first_frame(0, case_threshold(0), 0);
      for (step = 1; step < 6; step = step + 1) begin
        #(2000);
        program_case(step_slot[step], step_threshold[step]);
        send_group(step_slot[step], step_index[step], KIND_DONE);
        wait_patterns(step, 60.0);
      end
      wait_patterns(6, 60.0);
      check_accounting(20.0);
    end
  endtask

  // ------------------------------------------------------------------
  // MAIN
  // ------------------------------------------------------------------

  // Each run must reach the MORE situations that its frames are chosen for
  task automatic check_more_situations;
    reg need_16;
    reg need_17;
    reg need_many;
    reg need_empty;
    reg need_split;
    reg need_raised;
    begin
      need_16 = test_name == "boundary_lowdose_empty" || test_name == "fullscale";
      need_17 = test_name == "boundary_lowdose_empty";
      need_many = test_name == "workload" || test_name == "slow_core" || test_name == "backpressure" ||
                  test_name == "rank_lowthr";
      need_empty = test_name == "boundary_lowdose_empty" || test_name == "template_regs";
      need_split = test_name == "boundary_lowdose_empty";
      need_raised = test_name == "boundary_lowdose_empty" || test_name == "resets_alone" ||
                    test_name == "resets_min" || test_name == "link_errors";

      $display("MORE 0 at 16 candidates: %0d pattern(s), %0d of them with a plateau split by a quarter boundary",
               more_at_16, more_split_16);
      $display("MORE 1 at 17 candidates: %0d pattern(s), %0d of them with a plateau split by a quarter boundary",
               more_at_17, more_split_17);
      $display("MORE 1 at 18 or more candidates: %0d pattern(s)", more_many);
      $display("MORE 0 in the EMPTY record: %0d pattern(s)", more_empty);
      $display("MORE 0 where THRESHOLD leaves 16 or fewer of more than 16 candidates: %0d pattern(s)", more_raised);
      $display("MORE 0 before the last record of a pattern with MORE: %0d record(s)", more_inner);

      if (need_16 && more_at_16 == 0)
        fail("no pattern with 16 candidates checked");
      if (need_17 && more_at_17 == 0)
        fail("no pattern with 17 candidates checked");
      if (need_many && more_many == 0)
        fail("no pattern with 18 or more candidates checked");
      if (need_empty && more_empty == 0)
        fail("no EMPTY record checked");
      if (need_split && (more_split_16 == 0 || more_split_17 == 0))
        fail("no pattern with 16 or with 17 candidates including a plateau split by a quarter boundary checked");
      if (need_raised && more_raised == 0)
        fail("no pattern whose THRESHOLD drops candidates beyond the 16th checked");
      if ((need_17 || need_many) && more_inner == 0)
        fail("no record before the last of a pattern with MORE checked");
    end
  endtask

  task automatic finish_run;
    begin
      #(10);
      if (record_open && !open_at_end)
        fail($sformatf("records of frame %0d still open at the end", record_group));
      check_more_situations;
      $display("%0d records checked in %0d patterns", records_total, patterns_total);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    records_total = 0;
    patterns_total = 0;
    more_at_16 = 0;
    more_at_17 = 0;
    more_many = 0;
    more_empty = 0;
    more_split_16 = 0;
    more_split_17 = 0;
    more_raised = 0;
    more_inner = 0;
  end

  initial begin : watchdog
    #(1500000);
    fail("watchdog: run not finished after 1500 us");
  end

  initial begin : main
    failed = 0;
    open_at_end = 0;
    core_rst_n = 0;
    presetn = 0;
    rx_rst_n = 4'h0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    pk_ready = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    cycle = 0;
    since_reset = 0;
    record_open = 0;
    record_group = 0;
    record_rank = 0;
    stable_pending = 0;
    stable_data = 0;
    current_threshold = 0;
    template_zero = 0;
    loaded_template = -1;
    frame_next = 0;
    expected_next = 0;
    link_gap = 24;
    stream_end = 0;
    stream_opened = 0;
    stream_slot = 0;
    new_epoch;
    for (i = 0; i < 4; i = i + 1) begin
      tx_busy[i] = 0;
      tx_queued[i] = 0;
      tx_started[i] = 0;
      tx_finished[i] = 0;
      tx_group[i] = -1;
      tx_close_ns[i] = 0.0;
      pending_valid[i] = 0;
      tx_index[i] = 0;
      tx_base[i] = -1;
      tx_length[i] = PIXELS;
      tx_gap[i] = 24;
      tx_flip[i] = -1;
      tx_dropout[i] = -1;
      tx_close_high[i] = 0;
      next_length[i] = PIXELS;
      next_flip[i] = -1;
      next_dropout[i] = -1;
      next_close_high[i] = 0;
      link_skew[i] = 0.0;
      link_stopped[i] = 0;
    end
    for (i = 0; i < GROUPS; i = i + 1) begin
      group_kind[i] = 0;
      group_seen[i] = 0;
      group_keep[i] = 0;
      group_more[i] = 0;
      group_class[i] = CLASS_EMPTY;
      group_split[i] = 0;
      group_raised[i] = 0;
      group_line[i] = 0;
      group_open_ns[i] = -1.0;
    end

    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";

    if (test_name == "basic" || test_name == "offsets" || test_name == "rank" || test_name == "lowthr" || test_name == "fullscale")
      run_plain(test_name);
    else if (test_name == "rank_lowthr")
      run_plain_pair("rank", "lowthr");
    else if (test_name == "slow_core")
      run_slow_core;
    else if (test_name == "workload")
      run_workload;
    else if (test_name == "resets_alone")
      run_resets_alone;
    else if (test_name == "resets_min")
      run_resets_min;
    else if (test_name == "link_errors")
      run_link_errors;
    else if (test_name == "template_regs")
      run_template_regs;
    else if (test_name == "backpressure")
      run_backpressure;
    else if (test_name == "boundary_lowdose_empty")
      run_boundary_lowdose_empty;
    else
      fail({"unknown test ", test_name});
    finish_run;
  end

endmodule
