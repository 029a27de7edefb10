// APB registers with the template staging tile and the crossings to core_clk.
module bdd_apb_regs (
  input          pclk,
  input          p_rst_n,        // presetn synchronized into pclk
  input          psel,
  input          penable,
  input          pwrite,
  input  [11:2]  paddr,
  input  [31:0]  pwdata,
  output [31:0]  prdata,
  output         pready,
  output         pslverr,

  input          core_clk,
  input          core_rst_n,     // core reset synchronized into core_clk
  input          test_en,
  output         cfg_run,
  output [31:0]  cfg_threshold,
  output [6:0]   cfg_power,
  output         tmpl_wr_en,
  output [1:0]   tmpl_wr_bank,
  output [7:0]   tmpl_wr_addr,
  output [127:0] tmpl_wr_data,
  input          st_halted,
  input  [15:0]  st_frames,
  input  [15:0]  st_drops,
  input  [15:0]  st_patterns,
  input  [31:0]  st_cycles
);

  localparam [9:0] WORD_CTRL      = 10'd0;
  localparam [9:0] WORD_STATUS    = 10'd1;
  localparam [9:0] WORD_THRESHOLD = 10'd2;
  localparam [9:0] WORD_POWER     = 10'd3;
  localparam [9:0] WORD_FRAMES    = 10'd4;
  localparam [9:0] WORD_DROPS     = 10'd5;
  localparam [9:0] WORD_PATTERNS  = 10'd6;
  localparam [9:0] WORD_CYCLES    = 10'd7;
  localparam [9:0] WORD_TADDR     = 10'd8;
  localparam [9:0] WORD_TDATA     = 10'd9;

  // CROSSING RESETS
  // Both sides of every crossing are held while either domain is in reset.
  wire core_reset_pclk_n;
  wire apb_reset_core_n;
  wire pclk_cross_rst_n;
  wire core_cross_rst_n;
  wire core_reset_seen;

  bdd_reset_sync u_core_reset_pclk (
    .clk    (pclk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_pclk_n)
  );

  bdd_reset_sync u_apb_reset_core (
    .clk    (core_clk),
    .arst_n (p_rst_n),
    .rst_n  (apb_reset_core_n)
  );

  assign pclk_cross_rst_n = p_rst_n & core_reset_pclk_n;
  assign core_cross_rst_n = core_rst_n & apb_reset_core_n;
  assign core_reset_seen = ~core_reset_pclk_n;

  // REGISTERS AND STATUS COPY
  reg          run_q;
  reg  [31:0]  threshold_q;
  reg  [6:0]   power_q;
  reg  [11:0]  taddr_q;
  reg          template_lost_q;
  reg  [95:0]  stage_q;          // points 0 to 2 of the staging tile
  reg          halted_q;
  reg  [15:0]  frames_q;
  reg  [15:0]  drops_q;
  reg  [15:0]  patterns_q;
  reg  [31:0]  cycles_q;
  reg          status_valid_q;

  // APB DECODE
  wire [9:0] word = paddr;
  wire       mapped = (word <= WORD_TDATA);
  wire       tdata_write = pwrite & (word == WORD_TDATA);
  wire       tdata_allowed = halted_q & ~core_reset_seen;
  wire       tdata_refused = tdata_write & ~tdata_allowed;
  wire       tdata_store = tdata_write & tdata_allowed;
  wire       tile_last = (taddr_q[1:0] == 2'd3);
  wire       tile_busy;
  wire       access_wait;
  wire       respond;
  wire       write_done;
  reg        pready_q;
  reg        pslverr_q;
  reg [31:0] prdata_q;
  reg [31:0] read_value;

  // Accesses wait for the first status copy after a crossing reset. HALTED
  // must not be read or used from its reset value while a pattern runs.
  assign access_wait = (~status_valid_q & ~core_reset_seen)
                     | (pwrite & (word == WORD_CTRL) & tile_busy)
                     | (tdata_store & tile_last & tile_busy);

  assign respond = psel & ~pready_q & ~access_wait;
  assign write_done = respond & pwrite;

  always @* begin
    case (word)
      WORD_CTRL:      read_value = {31'd0, run_q};
      WORD_STATUS:    read_value = {29'd0, template_lost_q, core_reset_seen, halted_q};
      WORD_THRESHOLD: read_value = threshold_q;
      WORD_POWER:     read_value = {25'd0, power_q};
      WORD_FRAMES:    read_value = {16'd0, frames_q};
      WORD_DROPS:     read_value = {16'd0, drops_q};
      WORD_PATTERNS:  read_value = {16'd0, patterns_q};
      WORD_CYCLES:    read_value = cycles_q;
      WORD_TADDR:     read_value = {20'd0, taddr_q};
      default:        read_value = 32'd0;
    endcase
  end

  // APB RESPONSE
  always @(posedge pclk) begin
    if (!p_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (pready_q) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else if (respond) begin
      pready_q <= 1'b1;
      pslverr_q <= ~mapped | tdata_refused;
    end
  end

  // The read data is cleared by reset as well. The pclk scan chain ends on
  // one of its flops, and scan_out must be known once reset has acted.
  always @(posedge pclk) begin
    if (!p_rst_n) begin
      prdata_q <= 32'd0;
    end else if (respond) begin
      prdata_q <= pwrite ? 32'd0 : read_value;
    end
  end

  // The answer is prepared in the setup phase and relies on the access phase
  // following at once. An access dropped by presetn leaves the response
  // without its access phase for up to two cycles, so only a response that
  // meets a new setup phase is an error here. bdd_top, which sees the pin,
  // checks the rest.
  always @(posedge pclk) begin
    if (p_rst_n && pready_q) begin
      assert (!psel || penable);
    end
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

  // REGISTER WRITES
  always @(posedge pclk) begin
    if (!p_rst_n) begin
      run_q <= 1'b0;
      threshold_q <= 32'd0;
      power_q <= 7'd0;
      taddr_q <= 12'd0;
    end else if (write_done) begin
      if (word == WORD_CTRL)
        run_q <= pwdata[0];
      if (word == WORD_THRESHOLD)
        threshold_q <= pwdata;
      if (word == WORD_POWER)
        power_q <= (pwdata > 32'd64) ? 7'd64 : pwdata[6:0];
      if (word == WORD_TADDR)
        taddr_q <= pwdata[11:0];
      if (tdata_store)
        taddr_q <= taddr_q + 12'd1;
    end
  end

  // STAGING TILE
  always @(posedge pclk) begin
    if (!p_rst_n) begin
      stage_q <= 96'd0;
    end else if (write_done & tdata_store) begin
      if (taddr_q[1:0] == 2'd0)
        stage_q[31:0] <= pwdata;
      if (taddr_q[1:0] == 2'd1)
        stage_q[63:32] <= pwdata;
      if (taddr_q[1:0] == 2'd2)
        stage_q[95:64] <= pwdata;
    end
  end

  // TILE TRANSFER, PCLK SIDE
  // Four-phase request and acknowledge. A core reset that clears the
  // acknowledge must never look like a completed transfer.
  wire         tile_send = write_done & tdata_store & tile_last;
  wire [4:0]   tile_row = taddr_q[11:7];
  wire [4:0]   tile_col = taddr_q[6:2];
  wire         tile_ack_pclk;
  reg          tile_req_q;
  reg  [1:0]   xfer_bank_q;
  reg  [7:0]   xfer_addr_q;
  reg  [127:0] xfer_data_q;
  reg          tile_ack_q;
  reg          tile_error_q;

  bdd_sync u_tile_ack_sync (
    .clk (pclk),
    .d   (tile_ack_q),
    .q   (tile_ack_pclk)
  );

  assign tile_busy = tile_req_q | tile_ack_pclk;

  always @(posedge pclk) begin
    if (!pclk_cross_rst_n)
      tile_req_q <= 1'b0;
    else if (tile_send)
      tile_req_q <= 1'b1;
    else if (tile_ack_pclk)
      tile_req_q <= 1'b0;
  end

  always @(posedge pclk) begin
    if (tile_send) begin
      xfer_bank_q <= tile_row[1:0] + tile_col[1:0];
      xfer_addr_q <= {tile_row, tile_col[4:2]};
      xfer_data_q <= {pwdata, stage_q};
    end
  end

  // TEMPLATE LOST
  // A refused tile is reported like one lost to a core reset. The
  // acknowledge can fall in the same pclk cycle in which the core reset is
  // seen, so a point 3 write that waited on the transfer and is then
  // refused also counts as a lost tile.
  reg tile_wait_q;                // point 3 write held by a transfer

  always @(posedge pclk) begin
    if (!p_rst_n)
      tile_wait_q <= 1'b0;
    else
      tile_wait_q <= psel & tdata_store & tile_last & tile_busy;
  end

  wire tile_lost = (core_reset_seen & tile_busy)
                 | (tile_req_q & tile_ack_pclk & tile_error_q)
                 | (respond & tdata_refused & tile_wait_q);

  always @(posedge pclk) begin
    if (!p_rst_n)
      template_lost_q <= 1'b0;
    else if (tile_lost)
      template_lost_q <= 1'b1;
    else if (write_done & (word == WORD_STATUS) & pwdata[2])
      template_lost_q <= 1'b0;
  end

  // TILE TRANSFER, CORE SIDE
  wire         tile_req_core;
  wire         tile_take;
  wire         tile_clk;
  reg          tmpl_wr_en_q;
  reg  [1:0]   tmpl_bank_q;
  reg  [7:0]   tmpl_addr_q;
  reg  [127:0] tmpl_data_q;

  bdd_sync u_tile_req_sync (
    .clk (core_clk),
    .d   (tile_req_q),
    .q   (tile_req_core)
  );

  assign tile_take = core_cross_rst_n & tile_req_core & ~tile_ack_q;

  always @(posedge core_clk) begin
    if (!core_cross_rst_n) begin
      tile_ack_q <= 1'b0;
      tmpl_wr_en_q <= 1'b0;
    end else begin
      tmpl_wr_en_q <= tile_take & st_halted;
      if (tile_take)
        tile_ack_q <= 1'b1;
      else if (!tile_req_core)
        tile_ack_q <= 1'b0;
    end
  end

  // The gate stays shut in reset because the tile register has no reset.
  bdd_clock_gate u_tile_gate (
    .clk     (core_clk),
    .enable  (tile_take),
    .test_en (test_en),
    .rst_n   (1'b1),
    .gclk    (tile_clk)
  );

  always @(posedge tile_clk) begin
    tile_error_q <= ~st_halted;
    tmpl_bank_q <= xfer_bank_q;
    tmpl_addr_q <= xfer_addr_q;
    tmpl_data_q <= xfer_data_q;
  end

  assign tmpl_wr_en = tmpl_wr_en_q;
  assign tmpl_wr_bank = tmpl_bank_q;
  assign tmpl_wr_addr = tmpl_addr_q;
  assign tmpl_wr_data = tmpl_data_q;

  // CONFIG COPY, PCLK SIDE
  wire        cfg_ack_pclk;
  wire        cfg_load_pclk;
  reg         cfg_req_q;
  reg         hold_run_q;
  reg  [31:0] hold_threshold_q;
  reg  [6:0]  hold_power_q;
  reg         cfg_ack_q;

  bdd_sync u_cfg_ack_sync (
    .clk (pclk),
    .d   (cfg_ack_q),
    .q   (cfg_ack_pclk)
  );

  assign cfg_load_pclk = pclk_cross_rst_n & (cfg_ack_pclk == cfg_req_q);

  always @(posedge pclk) begin
    if (!pclk_cross_rst_n)
      cfg_req_q <= 1'b0;
    else if (cfg_load_pclk)
      cfg_req_q <= ~cfg_req_q;
  end

  always @(posedge pclk) begin
    if (cfg_load_pclk) begin
      hold_run_q <= run_q;
      hold_threshold_q <= threshold_q;
      hold_power_q <= power_q;
    end
  end

  // CONFIG COPY, CORE SIDE
  wire        cfg_req_core;
  wire        cfg_load_core;
  reg         cfg_run_q;
  reg  [31:0] cfg_threshold_q;
  reg  [6:0]  cfg_power_q;

  bdd_sync u_cfg_req_sync (
    .clk (core_clk),
    .d   (cfg_req_q),
    .q   (cfg_req_core)
  );

  assign cfg_load_core = core_cross_rst_n & (cfg_req_core != cfg_ack_q);

  always @(posedge core_clk) begin
    if (!core_cross_rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_run_q <= 1'b0;
    end else if (cfg_load_core) begin
      cfg_ack_q <= cfg_req_core;
      cfg_run_q <= hold_run_q;
    end
  end

  // No reset here, to keep threshold and power in the core through presetn.
  always @(posedge core_clk) begin
    if (cfg_load_core) begin
      cfg_threshold_q <= hold_threshold_q;
      cfg_power_q <= hold_power_q;
    end
  end

  assign cfg_run = cfg_run_q;
  assign cfg_threshold = cfg_threshold_q;
  assign cfg_power = cfg_power_q;

  // STATUS COPY, CORE SIDE
  wire        status_ack_core;
  wire        status_load_core;
  wire        status_clk;
  reg         status_req_q;
  reg         status_ack_q;
  reg  [80:0] status_hold_q;

  bdd_sync u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack_q),
    .q   (status_ack_core)
  );

  assign status_load_core = core_cross_rst_n & (status_ack_core == status_req_q);

  always @(posedge core_clk) begin
    if (!core_cross_rst_n)
      status_req_q <= 1'b0;
    else if (status_load_core)
      status_req_q <= ~status_req_q;
  end

  bdd_clock_gate u_status_gate (
    .clk     (core_clk),
    .enable  (status_load_core),
    .test_en (test_en),
    .rst_n   (1'b1),
    .gclk    (status_clk)
  );

  always @(posedge status_clk) begin
    status_hold_q <= {st_halted, st_frames, st_drops, st_patterns, st_cycles};
  end

  // STATUS COPY, PCLK SIDE
  wire status_req_pclk;
  wire status_load_pclk;

  bdd_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_req_q),
    .q   (status_req_pclk)
  );

  assign status_load_pclk = status_req_pclk != status_ack_q;

  always @(posedge pclk) begin
    if (!pclk_cross_rst_n) begin
      status_ack_q <= 1'b0;
      status_valid_q <= 1'b0;
      halted_q <= 1'b1;
      frames_q <= 16'd0;
      drops_q <= 16'd0;
      patterns_q <= 16'd0;
      cycles_q <= 32'd0;
    end else if (status_load_pclk) begin
      status_ack_q <= status_req_pclk;
      status_valid_q <= 1'b1;
      {halted_q, frames_q, drops_q, patterns_q, cycles_q} <= status_hold_q;
    end
  end

endmodule
