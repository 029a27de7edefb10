// Clock enables of the SRAM macros, from the roles that the schedule gives each set.
module bdd_sram_clocks (
  input         clk,
  input         rst_n,
  input         halted,
  input         busy,
  input  [2:0]  op,
  input  [1:0]  src_set,
  input  [1:0]  dst_set,
  input  [1:0]  cap_set,
  input  [15:0] sram_ce,     // checks only
  output [15:0] clock_en     // bank b and set code s in bit 4b+s
);

  localparam [2:0] OP_HYB_MUL   = 3'd2;
  localparam [2:0] OP_HYB_SCALE = 3'd3;
  localparam [2:0] OP_NMS       = 3'd6;
  localparam [2:0] OP_REFINE    = 3'd7;

  // ROLES
  // Frame sets take link writes while capturing and the pattern's reads and
  // writes while they are its source or destination. NMS and refinement
  // read only the source, the map. The template is read by the hybrid
  // passes and written only while the block is halted.
  wire       hybrid = (op == OP_HYB_MUL) | (op == OP_HYB_SCALE);
  wire       peaks = (op == OP_NMS) | (op == OP_REFINE);
  wire [3:0] role;

  genvar set;
  generate
    for (set = 0; set < 3; set = set + 1) begin : g_frame_role
      assign role[set] = (cap_set == set) | (busy & ((src_set == set) | ((dst_set == set) & ~peaks)));
    end
  endgenerate

  assign role[3] = halted | (busy & hybrid);

  // ENABLES
  // One register a macro, so that each gate's enable comes from a flop
  // beside it, a cycle behind the schedule's registers. Requests follow a
  // start or a set change by more than a cycle. The gates are open through
  // reset.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      (* keep *) reg [3:0] enable_q;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 4'b1111;
        end else begin
          enable_q <= role;
        end
      end

      assign clock_en[4*bank +: 4] = enable_q;
    end
  endgenerate

  // ACCESS CHECK
  // Every access must fall in a cycle with its macro's clock open.
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((sram_ce & ~clock_en) == 16'd0);
    end
  end

endmodule
