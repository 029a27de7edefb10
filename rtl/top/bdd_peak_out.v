// Peak record assembly and the four-entry output queue.
module bdd_peak_out (
  input          clk,
  input          rst_n,
  input          red_valid,
  input  [1:0]   red_u,
  input  [1:0]   red_v,
  input          rec_empty,
  input  [15:0]  rec_frame,
  input  [3:0]   rec_rank,
  input          rec_last,
  input          rec_more,
  input  [5:0]   rec_exp,
  input  [5:0]   rec_row,
  input  [5:0]   rec_col,
  input          rec_row_up,
  input          rec_col_up,
  input  [15:0]  rec_value,
  output         po_full,
  output         po_last_accepted,
  output         pk_valid,
  output [63:0]  pk_data,
  input          pk_ready
);

  // RECORD
  // Grid offsets in quarters are u - 1 when the direction bit is set and
  // u - 2 otherwise, taken modulo 256 with the peak position.
  wire [7:0]  row_offset;
  wire [7:0]  col_offset;
  wire [7:0]  row_quarter;
  wire [7:0]  col_quarter;
  wire [63:0] peak_record;
  wire [63:0] empty_record;
  wire [63:0] record;
  wire        push;

  assign row_offset   = {6'd0, red_u} + (rec_row_up ? 8'hff : 8'hfe);
  assign col_offset   = {6'd0, red_v} + (rec_col_up ? 8'hff : 8'hfe);
  assign row_quarter  = {rec_row, 2'b00} + row_offset;
  assign col_quarter  = {rec_col, 2'b00} + col_offset;
  assign peak_record  = {rec_frame, rec_rank, rec_last, 1'b0, rec_exp, rec_last & rec_more, 3'd0, row_quarter, col_quarter, rec_value};
  assign empty_record = {rec_frame, 4'd0, 1'b1, 1'b1, 42'd0};
  assign record       = rec_empty ? empty_record : peak_record;
  assign push         = red_valid | rec_empty;

  // QUEUE
  // Records stay in their slot and a one-hot head pointer picks the record
  // at the port, because a shifting queue puts pk_ready on the select of
  // every entry bit. The head pointer is copied for every 16 bits of
  // pk_data, to keep the output mux select local.
  reg  [63:0] entry [0:3];
  reg  [2:0]  level;
  reg  [1:0]  tail;
  reg         valid_q;
  reg         full_q;
  reg         last_accepted_q;
  wire        pop;
  wire [2:0]  level_after_pop;
  wire [2:0]  level_next;

  assign pop             = valid_q & pk_ready;
  assign level_after_pop = level - {2'd0, pop};
  assign level_next      = level_after_pop + {2'd0, push};

  always @(posedge clk) begin
    if (!rst_n) begin
      level           <= 3'd0;
      tail            <= 2'd0;
      valid_q         <= 1'b0;
      full_q          <= 1'b0;
      last_accepted_q <= 1'b0;
    end else begin
      level           <= level_next;
      tail            <= tail + {1'b0, push};
      valid_q         <= level_next != 3'd0;
      full_q          <= level_next == 3'd4;
      last_accepted_q <= pop & pk_data[43];
    end
  end

  always @(posedge clk) begin : queue_write
    integer slot;

    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (push && (tail == slot[1:0])) begin
        entry[slot] <= record;
      end
    end
  end

  // HEAD SELECT
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_head
      (* keep *) reg [3:0] head_q;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          head_q <= 4'b0001;
        end else if (pop) begin
          head_q <= {head_q[2:0], head_q[3]};
        end
      end

      assign pk_data[16*group +: 16] = ({16{head_q[0]}} & entry[0][16*group +: 16])
                                     | ({16{head_q[1]}} & entry[1][16*group +: 16])
                                     | ({16{head_q[2]}} & entry[2][16*group +: 16])
                                     | ({16{head_q[3]}} & entry[3][16*group +: 16]);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || (level_after_pop != 3'd4));
    end
  end

  assign po_full          = full_q;
  assign po_last_accepted = last_accepted_q;
  assign pk_valid         = valid_q;

endmodule
