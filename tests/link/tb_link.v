`timescale 1ns/1ps

module tb_link;

  parameter CHANNEL = 1;

  // CLOCKS
  reg rx_clk   = 1'b0;
  reg core_clk = 1'b0;

  always #1.25 rx_clk = ~rx_clk;
  always #0.4715 core_clk = ~core_clk;

  // LINK AND RESET PINS
  reg       rx_rst_n       = 1'b0;
  reg [3:0] rx_data        = 4'd0;
  reg       rx_frame       = 1'b0;
  reg       core_rst_pin_n = 1'b0;

  // Reset synchronizer of the top
  reg core_sync1_q;
  reg core_rst_n;

  always @(posedge core_clk) begin
    core_sync1_q <= core_rst_pin_n;
    core_rst_n   <= core_sync1_q;
  end

  // SEQUENCER MODEL
  reg        random_holds = 1'b1;
  reg        withhold     = 1'b0;
  reg        allow_capture = 1'b1;
  reg  [1:0] cap_cnt;
  reg        seq_stall;
  reg        hold;
  reg        cap_en;
  reg  [1:0] cap_set = 2'd2;
  reg  [2:0] hold_draw;

  wire         frame_start;
  wire         frame_end;
  wire         frame_good;
  wire         link_reset;
  wire         cap_req;
  wire         wr_en;
  wire   [1:0] wr_set;
  wire   [1:0] wr_bank;
  wire   [7:0] wr_addr;
  wire [127:0] wr_data;

  always @(posedge core_clk) begin
    hold_draw <= $random;
    if (!core_rst_n) begin
      cap_cnt   <= 2'd0;
      seq_stall <= 1'b0;
      hold      <= 1'b0;
      cap_en    <= 1'b0;
    end else begin
      cap_cnt   <= cap_cnt + 2'd1;
      seq_stall <= ~seq_stall & ~withhold & (cap_req | (random_holds & (hold_draw == 3'd0)));
      hold      <= seq_stall;
      cap_en    <= allow_capture & ~link_reset & (frame_start | (cap_en & ~frame_end));
    end
  end

  // DEVICE
  bdd_link u_link (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .rx_frame    (rx_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .channel     (CHANNEL[1:0]),
    .cap_en      (cap_en),
    .cap_set     (cap_set),
    .cap_cnt     (cap_cnt),
    .hold        (hold),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .frame_good  (frame_good),
    .link_reset  (link_reset),
    .cap_req     (cap_req),
    .wr_en       (wr_en),
    .wr_set      (wr_set),
    .wr_bank     (wr_bank),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // ERROR COUNT
  integer errors = 0;
  integer checks = 0;

  task fail(input [8*64-1:0] what);
    begin
      errors = errors + 1;
      if (errors < 40) begin
        $display("ERROR %0t: %0s", $time, what);
      end
    end
  endtask

  // EXPECTED TILE WORDS
  reg   [7:0] frame_pixel [0:4095];
  reg [127:0] expected_word [0:1023];   // index {bank, addr}
  reg         expected_valid [0:1023];
  reg         written [0:1023];
  integer     expected_words;
  integer     frame_writes;
  integer     total_writes = 0;
  reg         check_data = 1'b1;

  task build_expected(input integer pixels);
    integer ty, tx, i, j, y, x, tr, tc, index, value, last;
    begin
      for (index = 0; index < 1024; index = index + 1) begin
        expected_valid[index] = 1'b0;
        written[index] = 1'b0;
      end
      expected_words = 0;
      for (ty = 0; ty < 16; ty = ty + 1) begin
        for (tx = 0; tx < 16; tx = tx + 1) begin
          last = (4 * ty + 3) * 64 + 4 * tx + 3;
          if (last < pixels && last < 4096) begin
            tr = 16 * (CHANNEL >> 1) + ty;
            tc = 16 * (CHANNEL & 1) + tx;
            index = 256 * ((tr + tc) % 4) + 8 * tr + tc / 4;
            expected_word[index] = 128'd0;
            for (i = 0; i < 2; i = i + 1) begin
              for (j = 0; j < 2; j = j + 1) begin
                y = 2 * ty + i;
                x = 2 * tx + j;
                value = frame_pixel[128 * y + 2 * x] + frame_pixel[128 * y + 2 * x + 1] +
                        frame_pixel[128 * y + 64 + 2 * x] + frame_pixel[128 * y + 64 + 2 * x + 1];
                expected_word[index][32 * (2 * i + j) +: 16] = value;
              end
            end
            expected_valid[index] = 1'b1;
            expected_words = expected_words + 1;
          end
        end
      end
    end
  endtask

  // WRITE PORT MONITOR
  reg     cap_req_d1, cap_req_d2;
  reg     reset_d1;
  integer index_seen;
  integer dump_file = 0;

  always @(posedge core_clk) begin
    cap_req_d1 <= cap_req;
    cap_req_d2 <= cap_req_d1;
    reset_d1   <= ~u_link.core_side_rst_n;
    if (core_rst_n === 1'b1 && u_link.core_side_rst_n === 1'b1 && !reset_d1) begin
      if ((^{frame_start, frame_end, cap_req, wr_en, link_reset}) === 1'bx) begin
        fail("control output unknown out of reset");
      end
      if (wr_en) begin
        checks = checks + 1;
        total_writes = total_writes + 1;
        frame_writes = frame_writes + 1;
        index_seen = 256 * wr_bank + wr_addr;
        if (!hold) fail("write outside a hold cycle");
        if (wr_bank != ((CHANNEL + cap_cnt) % 4)) fail("write outside the capture slot");
        if (wr_set != cap_set) fail("write to the wrong set");
        if (!cap_en) fail("write while cap_en is low");
        if (check_data) begin
          if (!expected_valid[index_seen]) begin
            fail("unexpected tile address");
          end else if (written[index_seen]) begin
            fail("tile word written twice");
          end else if (wr_data !== expected_word[index_seen]) begin
            fail("tile word data mismatch");
          end
        end
        written[index_seen] = 1'b1;
        if (dump_file != 0) begin
          $fwrite(dump_file, "%0d %0d %032h\n", wr_bank, wr_addr, wr_data);
        end
      end
      if (cap_req_d2 && hold && cap_en && !wr_en) begin
        fail("capture request for this slot but no write");
      end
    end
    if (reset_d1 && (frame_start || frame_end || wr_en || cap_req)) begin
      fail("output active while the core side is in reset");
    end
  end

  // Request for the oldest word exactly two cycles ahead of its slot
  wire       head_valid = u_link.u_tile_writer.queue_valid_q[0];
  wire [1:0] head_bank  = u_link.u_tile_writer.queue_q[49:48];

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && u_link.core_side_rst_n === 1'b1 && !reset_d1 && cap_en) begin
      if ((head_valid && head_bank == ((CHANNEL + cap_cnt + 2) % 4)) !== cap_req) begin
        fail("cap_req does not match the oldest word");
      end
    end
  end

  // Verdict carried by the end tag across the FIFO
  reg link_verdict;

  always @(posedge core_clk) begin
    if (u_link.u_tile_writer.pop_end === 1'b1) begin
      link_verdict = u_link.u_tile_writer.fifo_data[0];
    end
  end

  // Hold pulses must never come two in a row
  reg hold_d1 = 1'b0;

  always @(posedge core_clk) begin
    hold_d1 <= hold;
    if (hold === 1'b1 && hold_d1 === 1'b1) begin
      fail("two hold cycles in a row");
    end
  end

  // Binned points dropped because the FIFO was full
  integer lost_points = 0;

  always @(posedge rx_clk) begin
    if (u_link.u_rx_bin.point_valid_q === 1'b1 && u_link.u_rx_bin.rst_n === 1'b1 &&
        !(u_link.u_rx_bin.send_point && !u_link.fifo_full)) begin
      lost_points = lost_points + 1;
    end
  end

  // TAG LOG
  integer tag_count = 0;
  reg [1:0] tag_kind [0:4095];          // 1 start, 2 end bad, 3 end good
  integer   end_writes = -1;            // words written in the last ended frame

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (frame_start === 1'b1) begin
        tag_kind[tag_count] = 2'd1;
        tag_count = tag_count + 1;
        frame_writes = 0;
      end
      if (frame_end === 1'b1) begin
        tag_kind[tag_count] = frame_good ? 2'd3 : 2'd2;
        tag_count = tag_count + 1;
        end_writes = frame_writes;
      end
    end
  end

  // LINK DRIVER
  // Lanes change a quarter period before each edge, so the data is centred
  task link_cycle(input [7:0] pixel, input marker_rise, input marker_fall);
    begin
      @(negedge rx_clk);
      #0.625;
      rx_data  = pixel[3:0];
      rx_frame = marker_rise;
      @(posedge rx_clk);
      #0.625;
      rx_data  = pixel[7:4];
      rx_frame = marker_fall;
    end
  endtask

  task idle(input integer cycles);
    integer k;
    begin
      for (k = 0; k < cycles; k = k + 1) begin
        link_cycle($random, 1'b0, 1'b0);
      end
    end
  endtask

  task make_pixels;
    integer k;
    begin
      for (k = 0; k < 4096; k = k + 1) begin
        frame_pixel[k] = $random;
      end
      frame_pixel[0]    = 8'hff;
      frame_pixel[1]    = 8'hff;
      frame_pixel[64]   = 8'hff;
      frame_pixel[65]   = 8'hff;
      frame_pixel[4095] = 8'h00;
    end
  endtask

  // The falling marker sample is low in cycle bad_cycle (none for -1), and
  // bad_close is the falling sample of the closing cycle.
  task send_frame(input integer pixels, input integer bad_cycle, input bad_close);
    integer k;
    begin
      for (k = 0; k < pixels; k = k + 1) begin
        link_cycle(k < 4096 ? frame_pixel[k] : $random, 1'b1, k != bad_cycle);
      end
      link_cycle($random, 1'b0, bad_close);
    end
  endtask

  // Core cycles for the last tags and words
  task drain(input integer cycles);
    integer k;
    begin
      for (k = 0; k < cycles; k = k + 1) begin
        @(posedge core_clk);
      end
    end
  endtask

  // TAG CHECKS
  integer phase_first;

  task expect_tags(input [8*48-1:0] name, input integer starts, input integer ends, input integer good);
    integer k, seen_starts, seen_ends, seen_good, order_bad;
    begin
      seen_starts = 0;
      seen_ends = 0;
      seen_good = 0;
      order_bad = 0;
      for (k = phase_first; k < tag_count; k = k + 1) begin
        if (tag_kind[k] == 2'd1) begin
          seen_starts = seen_starts + 1;
        end else begin
          if (seen_ends >= seen_starts) order_bad = 1;
          seen_ends = seen_ends + 1;
          if (tag_kind[k] == 2'd3) seen_good = seen_good + 1;
        end
      end
      checks = checks + 1;
      if (seen_starts != starts || seen_ends != ends || seen_good != good || order_bad) begin
        fail(name);
        $display("       %0s: starts %0d ends %0d good %0d, expected %0d %0d %0d", name,
                 seen_starts, seen_ends, seen_good, starts, ends, good);
      end else begin
        $display("PASS %0s", name);
      end
      phase_first = tag_count;
    end
  endtask

  task expect_writes(input [8*48-1:0] name, input integer count);
    begin
      checks = checks + 1;
      if (end_writes != count) begin
        fail(name);
        $display("       %0s: %0d words written, expected %0d", name, end_writes, count);
      end else begin
        $display("PASS %0s (%0d words)", name, count);
      end
    end
  endtask

  // RESETS
  // Both sides of the FIFO must be cleared before either side leaves reset
  task check_fifo_cleared(input [8*48-1:0] name);
    begin
      checks = checks + 1;
      if (u_link.u_fifo.wr_gray_q !== 4'd0 || u_link.u_fifo.rd_gray_q !== 4'd0 ||
          u_link.u_fifo.out_valid_q !== 1'b0) begin
        fail(name);
      end
    end
  endtask

  // Frame aborted by a reset offset rx cycles after its first marker cycle,
  // with which set to 1 for the link reset, 2 for the core reset and 3 for both
  integer abort_k;
  integer link_reset_ps = 20000;        // 8 rx_clk cycles
  integer core_reset_ps = 80000;        // 8 pclk cycles

  task abort_frame(input integer offset, input integer which);
    begin
      fork
        begin
          for (abort_k = 0; abort_k < 96; abort_k = abort_k + 1) begin
            link_cycle(frame_pixel[abort_k], 1'b1, 1'b1);
          end
          link_cycle(8'd0, 1'b0, 1'b0);
        end
        begin
          repeat (offset + 1) @(negedge rx_clk);
          #0.3;
          if (which == 1) begin
            rx_rst_n = 1'b0;
            #(link_reset_ps / 1000.0);
            check_fifo_cleared("fifo cleared by link reset");
            rx_rst_n = 1'b1;
          end else if (which == 2) begin
            core_rst_pin_n = 1'b0;
            #(core_reset_ps / 1000.0);
            check_fifo_cleared("fifo cleared by core reset");
            core_rst_pin_n = 1'b1;
          end else begin
            rx_rst_n = 1'b0;
            core_rst_pin_n = 1'b0;
            #(core_reset_ps / 1000.0);
            check_fifo_cleared("fifo cleared by both resets");
            rx_rst_n = 1'b1;
            core_rst_pin_n = 1'b1;
          end
        end
      join
    end
  endtask

  // Four quadrant rows give 16 words and a bad verdict
  task short_probe;
    begin
      make_pixels;
      build_expected(256);
      send_frame(256, -1, 1'b0);
      idle(40);
      drain(100);
    end
  endtask

  // SEQUENCE
  integer offset, which;
  integer starts_crossed = 0;
  integer case_errors;
  reg [8*48-1:0] label;

  initial begin
    frame_writes = 0;
    phase_first  = 0;
    if ($value$plusargs("link_reset_ps=%d", link_reset_ps)) begin
      $display("link reset pulse %0d ps", link_reset_ps);
    end
    if ($value$plusargs("core_reset_ps=%d", core_reset_ps)) begin
      $display("core reset pulse %0d ps", core_reset_ps);
    end
    if ($test$plusargs("dump")) begin
      dump_file = $fopen("build/link/words.txt", "w");
    end

    // Power-up with a frame already running on the link
    rx_frame = 1'b1;
    rx_rst_n = 1'b0;
    core_rst_pin_n = 1'b0;
    #30;
    rx_rst_n = 1'b1;
    core_rst_pin_n = 1'b1;
    make_pixels;
    build_expected(4096);
    send_frame(300, -1, 1'b0);
    idle(50);
    drain(50);
    expect_tags("frame running at reset release is discarded", 0, 0, 0);

    // Good frame
    make_pixels;
    build_expected(4096);
    if (dump_file != 0) begin
      $writememh("build/link/pixels.hex", frame_pixel);
    end
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("good frame", 1, 1, 1);
    expect_writes("good frame writes every tile word", 256);
    if (dump_file != 0) begin
      $fclose(dump_file);
      dump_file = 0;
    end

    // Two good frames with a single closing cycle between them
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    make_pixels;
    fork
      send_frame(4096, -1, 1'b0);
      begin
        repeat (100) @(posedge rx_clk);
        checks = checks + 1;
        if (end_writes != 256) fail("first of two frames lost words");
        build_expected(4096);
      end
    join
    idle(20);
    drain(100);
    expect_tags("two frames back to back", 2, 2, 2);
    expect_writes("second of two frames words", 256);

    // Short frame
    make_pixels;
    build_expected(4000);
    send_frame(4000, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("short frame is bad", 1, 1, 0);
    expect_writes("short frame words", expected_words);

    // Long frame
    make_pixels;
    build_expected(4096);
    send_frame(4200, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("long frame is bad", 1, 1, 0);
    expect_writes("long frame forwards 4096 pixels", 256);

    // Marker samples disagree inside the frame
    make_pixels;
    build_expected(4096);
    send_frame(4096, 1234, 1'b0);
    idle(20);
    drain(100);
    expect_tags("marker disagreement is bad", 1, 1, 0);

    // Marker samples disagree at the closing edge
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b1);
    idle(20);
    drain(100);
    expect_tags("closing edge disagreement is bad", 1, 1, 0);

    // Capture not enabled
    allow_capture = 1'b0;
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("frame without cap_en is bad", 1, 1, 0);
    expect_writes("frame without cap_en writes nothing", 0);
    allow_capture = 1'b1;

    // Holds withheld for most of a frame
    check_data = 1'b0;
    withhold = 1'b1;
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(200);
    checks = checks + 1;
    if (frame_end !== 1'b0 || tag_kind[tag_count - 1] != 2'd1) begin
      fail("end tag delivered while holds are withheld");
    end
    withhold = 1'b0;
    idle(20);
    drain(100);
    expect_tags("overflow marks the frame bad", 1, 1, 0);
    checks = checks + 1;
    if (lost_points == 0) begin
      fail("withheld holds did not overflow the FIFO");
    end
    if (link_verdict !== 1'b0) begin
      fail("overflow not in the link verdict");
    end
    $display("     %0d binned points lost while holds were withheld", lost_points);
    check_data = 1'b1;

    // Recovery after the overflow
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("good frame after overflow", 1, 1, 1);
    expect_writes("good frame after overflow words", 256);

    // Holds withheld past the next start, so both tags wait for room
    check_data = 1'b0;
    withhold = 1'b1;
    make_pixels;
    send_frame(4096, -1, 1'b0);
    fork
      send_frame(4096, -1, 1'b0);
      begin
        repeat (500) @(posedge rx_clk);
        withhold = 1'b0;
      end
    join
    idle(20);
    drain(100);
    expect_tags("start waits behind a pending end", 2, 2, 0);

    // A whole short frame while the FIFO stays full is withdrawn
    withhold = 1'b1;
    send_frame(4096, -1, 1'b0);
    idle(10);
    send_frame(300, -1, 1'b0);
    idle(10);
    withhold = 1'b0;
    idle(20);
    drain(100);
    expect_tags("frame with no room for its start is withdrawn", 1, 1, 0);
    check_data = 1'b1;
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("good frame after a withdrawn frame", 1, 1, 1);
    expect_writes("good frame after a withdrawn frame words", 256);

    // Link reset alone in mid-frame
    make_pixels;
    build_expected(4096);
    fork
      send_frame(4096, -1, 1'b0);
      begin
        repeat (2000) @(posedge rx_clk);
        #0.3;
        rx_rst_n = 1'b0;
        #20;
        check_fifo_cleared("fifo cleared by link reset in mid-frame");
        rx_rst_n = 1'b1;
      end
    join
    idle(20);
    drain(100);
    expect_tags("link reset in mid-frame", 1, 0, 0);
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("good frame after link reset", 1, 1, 1);
    expect_writes("good frame after link reset words", 256);

    // Core reset alone in mid-frame
    make_pixels;
    build_expected(4096);
    fork
      send_frame(4096, -1, 1'b0);
      begin
        repeat (2000) @(posedge rx_clk);
        #0.3;
        core_rst_pin_n = 1'b0;
        #80;
        check_fifo_cleared("fifo cleared by core reset in mid-frame");
        core_rst_pin_n = 1'b1;
      end
    join
    idle(20);
    drain(100);
    expect_tags("core reset in mid-frame", 1, 0, 0);
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("good frame after core reset", 1, 1, 1);
    expect_writes("good frame after core reset words", 256);

    // Frame starting in the first cycle after a link reset
    rx_rst_n = 1'b0;
    #20;
    rx_rst_n = 1'b1;
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("frame right after link reset", 1, 1, 1);
    expect_writes("frame right after link reset words", 256);

    // Reset in each rx_clk cycle of the start tag transfer
    for (which = 1; which <= 3; which = which + 1) begin
      for (offset = 0; offset < 12; offset = offset + 1) begin
        case_errors = errors;
        make_pixels;
        build_expected(0);
        abort_frame(offset, which);
        idle(40);
        drain(100);
        checks = checks + 1;
        for (abort_k = phase_first; abort_k < tag_count; abort_k = abort_k + 1) begin
          if (tag_kind[abort_k] != 2'd1) fail("end tag from an aborted frame");
        end
        if (tag_count - phase_first > 1) fail("more than one start from an aborted frame");
        starts_crossed = starts_crossed + (tag_count - phase_first);
        phase_first = tag_count;
        short_probe;
        $sformat(label, "reset %0d at cycle %0d, probe frame", which, offset);
        expect_tags(label, 1, 1, 0);
        expect_writes(label, 16);
      end
    end

    $display("     %0d of 36 aborted frames had their start tag delivered", starts_crossed);
    checks = checks + 1;
    if (starts_crossed == 0 || starts_crossed == 36) begin
      fail("reset sweep did not straddle the start tag transfer");
    end

    // Final good frame
    make_pixels;
    build_expected(4096);
    send_frame(4096, -1, 1'b0);
    idle(20);
    drain(100);
    expect_tags("final good frame", 1, 1, 1);
    expect_writes("final good frame words", 256);

    $display("channel %0d: %0d writes, %0d checks", CHANNEL, total_writes, checks);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000000;
    $display("RESULT FAIL (watchdog)");
    $finish;
  end

endmodule
