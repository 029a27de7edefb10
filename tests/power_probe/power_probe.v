// SRAM accesses of each pattern, counted by sequencer phase, read from the bench's hierarchy.
module power_probe;

  localparam PHASES = 10;

  wire        clk;
  wire [15:0] ce;
  wire [15:0] we;
  wire [2:0]  state;
  wire [2:0]  op;
  wire        pattern_release;

  assign clk             = bdd_tb.dut.core_clk;
  assign ce              = bdd_tb.dut.u_xbar.sram_ce;
  assign we              = bdd_tb.dut.u_xbar.sram_we;
  assign state           = bdd_tb.dut.u_sequencer.state;
  assign op              = bdd_tb.dut.u_sequencer.op;
  assign pattern_release = bdd_tb.dut.u_sequencer.release_q;

  // PHASE OF THE CYCLE
  // Phases 0 to 7 are the sequencer's operations, 8 is IDLE and 9 is FINISH.
  reg [3:0] phase;

  always @(*) begin
    if (state == 3'd0) begin
      phase = 4'd8;
    end else if (state == 3'd4) begin
      phase = 4'd9;
    end else if (^op === 1'bx) begin
      phase = 4'd8;
    end else begin
      phase = {1'b0, op};
    end
  end

  // COUNTERS
  integer cycles [0:PHASES-1];
  integer reads  [0:16*PHASES-1];
  integer writes [0:16*PHASES-1];
  integer pattern;
  integer index;
  integer macro;

  task clear;
    begin
      for (index = 0; index < PHASES; index = index + 1) begin
        cycles[index] = 0;
        for (macro = 0; macro < 16; macro = macro + 1) begin
          reads[16*index + macro]  = 0;
          writes[16*index + macro] = 0;
        end
      end
    end
  endtask

  task dump(input integer number);
    begin
      for (index = 0; index < PHASES; index = index + 1) begin
        $display("PROBE phase %0d %0d %0d", number, index, cycles[index]);
        for (macro = 0; macro < 16; macro = macro + 1) begin
          if (reads[16*index + macro] + writes[16*index + macro] > 0)
            $display("PROBE access %0d %0d %0d %0d %0d", number, index, macro,
                     reads[16*index + macro], writes[16*index + macro]);
        end
      end
    end
  endtask

  initial begin
    pattern = 0;
    clear;
  end

  // Sampled on the falling edge, where the sequencer's registers and the
  // macro requests of the coming rising edge are settled.
  always @(negedge clk) begin
    cycles[phase] = cycles[phase] + 1;
    for (macro = 0; macro < 16; macro = macro + 1) begin
      if (ce[macro] === 1'b1 && we[macro] === 1'b1)
        writes[16*phase + macro] = writes[16*phase + macro] + 1;
      else if (ce[macro] === 1'b1)
        reads[16*phase + macro] = reads[16*phase + macro] + 1;
    end
    if (pattern_release === 1'b1) begin
      dump(pattern);
      $display("PROBE release %0d %0t", pattern, $time);
      pattern = pattern + 1;
      clear;
    end
  end

  final begin
    dump(pattern);
    $display("PROBE end %0d", pattern);
  end

endmodule
