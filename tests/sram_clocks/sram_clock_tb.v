// SRAM clock gates checked against the set roles of the schedule, around the top-level testbench.
`timescale 1ns/1ps

module sram_clock_tb;

  bdd_tb u_bench ();

  sram_clock_check u_check ();

endmodule

// PROBES
// The probes are bound by module type, not reached by instance path. The
// mutation runs simulate a flattened netlist of the top, in which only the
// macro and cell instances keep their names, so the sequencer's probe is
// absent there and only the checks that need no schedule are made.
bind bdd_sequencer sram_schedule_probe u_sram_schedule_probe (
  .clk     (clk),
  .rst_n   (rst_n),
  .halted  (st_halted),
  .busy    (busy),
  .op      (seq_op),
  .src_set (seq_src_set),
  .dst_set (seq_dst_set),
  .cap_set (seq_cap_set)
);

bind fakeram_256x128 sram_macro_probe u_clock_probe (
  .macro_clk (clk),
  .ce        (ce_in)
);

module sram_schedule_probe (
  input       clk,
  input       rst_n,
  input       halted,
  input       busy,
  input [2:0] op,
  input [1:0] src_set,
  input [1:0] dst_set,
  input [1:0] cap_set
);

  // Mid-cycle copy, read by the checker at the next rising edge
  always @(negedge clk) begin
    sram_clock_tb.u_check.schedule_seen = 1'b1;
    sram_clock_tb.u_check.schedule = {!rst_n, halted, busy, op, src_set, dst_set, cap_set};
  end

endmodule

module sram_macro_probe (
  input macro_clk,
  input ce
);

  wire core_clk = sram_clock_tb.u_bench.dut.core_clk;

  integer macro;    // 4 * bank + set code
  integer pulses;
  reg     access;

  // The flattened netlist names the macro with an escaped identifier
  // (\u_bank3.u_sram1.u_ram), so the bank and set are read from the path
  // text, which holds the same digits in both forms.
  function automatic integer macro_of(input string path);
    integer bank;
    integer set;
    integer i;
    begin
      bank = -1;
      set = -1;
      for (i = 0; i + 6 < path.len(); i = i + 1) begin
        if (path.substr(i, i + 5) == "u_bank" && path[i + 6] >= "0" && path[i + 6] <= "3")
          bank = path[i + 6] - "0";
        if (path.substr(i, i + 5) == "u_sram" && path[i + 6] >= "0" && path[i + 6] <= "3")
          set = path[i + 6] - "0";
      end
      macro_of = (bank < 0 || set < 0) ? -1 : 4 * bank + set;
    end
  endfunction

  initial begin
    macro = macro_of($sformatf("%m"));
    pulses = 0;
  end

  always @(posedge macro_clk) begin
    pulses = pulses + 1;
  end

  // ce as the macro samples it, just before the edge
  always @(posedge core_clk) begin
    access <= ce;
  end

  always @(negedge core_clk) begin
    if (macro >= 0) begin
      sram_clock_tb.u_check.probed[macro] = 1'b1;
      sram_clock_tb.u_check.pulses[macro] = pulses;
      sram_clock_tb.u_check.accessed[macro] = access;
    end
    pulses = 0;
  end

endmodule

module sram_clock_check;

  localparam [2:0] OP_HYB_MUL   = 3'd2;
  localparam [2:0] OP_HYB_SCALE = 3'd3;
  localparam [2:0] OP_NMS       = 3'd6;
  localparam [2:0] OP_REFINE    = 3'd7;

  wire core_clk   = sram_clock_tb.u_bench.dut.core_clk;
  wire core_rst_n = sram_clock_tb.u_bench.dut.core_rst_n;
  wire test_en    = sram_clock_tb.u_bench.dut.scan_en | sram_clock_tb.u_bench.dut.test_mode;

  // WRITTEN BY THE PROBES
  reg        schedule_seen;
  reg [11:0] schedule;       // reset, halted, busy, op, source, destination, capture
  reg [15:0] probed;
  integer    pulses [0:15];  // gated clock edges at the last rising core_clk edge
  reg [15:0] accessed;       // ce at that edge

  // SCHEDULE PIPELINE
  // Stage one models the enable flops, loaded from the schedule at the
  // edge. A gate's latch then passes stage two to the next edge.
  reg [3:0]  enable_one;
  reg [3:0]  enable_two;
  reg [11:0] schedule_one;
  reg [11:0] schedule_two;
  reg        valid_one;
  reg        valid_two;
  reg        test_before;
  reg        reset_seen;
  reg        core_reset_seen;
  reg        core_armed;
  reg        announced;
  reg        expected;
  integer    cycle;
  integer    macro;
  integer    bank;
  integer    set;

  initial begin
    schedule_seen = 1'b0;
    probed = 16'd0;
    valid_one = 1'b0;
    valid_two = 1'b0;
    reset_seen = 1'b0;
    core_reset_seen = 1'b0;
    core_armed = 1'b0;
    announced = 1'b0;
    cycle = 0;
  end

  // Frame sets are open while capturing, as the pattern's source, or as its
  // destination outside NMS and refinement. The template is open while a
  // hybrid pass runs or the block is halted. Every gate is open in reset.
  function automatic [3:0] open_sets(input [11:0] word);
    reg       in_reset;
    reg       halted;
    reg       busy;
    reg [2:0] op;
    reg [1:0] source;
    reg [1:0] destination;
    reg [1:0] capture;
    reg       peaks;
    reg       hybrid;
    integer   frame;
    begin
      {in_reset, halted, busy, op, source, destination, capture} = word;
      peaks = (op == OP_NMS) || (op == OP_REFINE);
      hybrid = (op == OP_HYB_MUL) || (op == OP_HYB_SCALE);
      for (frame = 0; frame < 3; frame = frame + 1)
        open_sets[frame] = (capture == frame) || (busy && (source == frame || (destination == frame && !peaks)));
      open_sets[3] = halted || (busy && hybrid);
      if (in_reset)
        open_sets = 4'b1111;
    end
  endfunction

  function automatic string roles_text(input [11:0] word);
    begin
      roles_text = $sformatf("reset %0d, halted %0d, busy %0d, op %0d, source %0d, destination %0d, capture %0d",
                             word[11], word[10], word[9], word[8:6], word[5:4], word[3:2], word[1:0]);
    end
  endfunction

  // REPORTING
  task fail(input string text);
    begin
      $display("%0.3f us: check failed: %s", $realtime / 1000.0, text);
      $display("BENCH FAIL: %s", text);
      $fatal(1, "SRAM clock check failed");
    end
  endtask

  function automatic string macro_name(input integer index);
    begin
      macro_name = $sformatf("u_bank%0d.u_sram%0d", index / 4, index % 4);
    end
  endfunction

  function automatic string pulse_text(input integer count);
    begin
      pulse_text = count == 0 ? "closed (no pulse)" : count == 1 ? "open (one pulse)" : $sformatf("%0d pulses", count);
    end
  endfunction

  // CHECKS
  // At rising edge n the probes hold the gated clocks of edge n-1, whose
  // gates latched the enable flops of the cycle before, loaded from the
  // schedule one cycle earlier still.
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (core_armed && probed != 16'hffff)
      fail($sformatf("SRAM clock probes bound to %0d of 16 macros (%b)", $countones(probed), probed));

    // Plan table
    if (valid_two) begin
      for (macro = 0; macro < 16; macro = macro + 1) begin
        set = macro % 4;
        expected = enable_two[set] || test_before;
        if (pulses[macro] != (expected ? 1 : 0))
          fail($sformatf("SRAM clock of %s at core cycle %0d: expected %s, seen %s (schedule two cycles before: %s)",
                         macro_name(macro), cycle - 1, pulse_text(expected), pulse_text(pulses[macro]),
                         roles_text(schedule_two)));
      end
    end

    // Access, banks of one set, single pulse
    if (core_armed) begin
      for (macro = 0; macro < 16; macro = macro + 1) begin
        if (accessed[macro] && pulses[macro] == 0)
          fail($sformatf("SRAM access at %s at core cycle %0d: ce high, clock closed (no pulse)", macro_name(macro), cycle - 1));
        if (pulses[macro] > 1)
          fail($sformatf("SRAM clock of %s at core cycle %0d: %0d pulses in one cycle", macro_name(macro), cycle - 1, pulses[macro]));
      end
      for (set = 0; set < 4; set = set + 1) begin
        for (bank = 1; bank < 4; bank = bank + 1) begin
          if ((pulses[4 * bank + set] != 0) != (pulses[set] != 0))
            fail($sformatf("SRAM clock of %s at core cycle %0d is %s, and of %s %s, though a set has one role in every bank",
                           macro_name(4 * bank + set), cycle - 1, pulse_text(pulses[4 * bank + set]),
                           macro_name(set), pulse_text(pulses[set])));
        end
      end
    end

    // Arming
    if (!announced && core_armed) begin
      announced = 1'b1;
      if (!schedule_seen)
        $display("SRAM clocks: no sequencer in the design's hierarchy, so access, single pulse and set agreement are checked without the schedule");
    end
    if (!core_rst_n)
      core_reset_seen = 1'b1;
    else if (core_reset_seen)
      core_armed = 1'b1;

    // Pipeline
    enable_two = enable_one;
    schedule_two = schedule_one;
    valid_two = valid_one;
    if (schedule_seen) begin
      reset_seen = reset_seen || schedule[11];
      enable_one = open_sets(schedule);
      schedule_one = schedule;
      valid_one = reset_seen;
    end
    test_before = test_en;
  end

endmodule
