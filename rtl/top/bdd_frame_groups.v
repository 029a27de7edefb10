// Frame groups of the four links and the states of the three frame sets.
module bdd_frame_groups (
  input          clk,
  input          rst_n,
  input  [3:0]   frame_start,
  input  [3:0]   frame_end,
  input  [3:0]   frame_good,
  input  [3:0]   link_reset,
  input          pattern_request,
  output         pattern_grant,
  output [1:0]   pattern_frame_set,
  output [1:0]   pattern_work_set,
  output [15:0]  pattern_frame,
  input          pattern_release,
  output [3:0]   cap_en,
  output [1:0]   cap_set,
  output [15:0]  frames,
  output [15:0]  drops
);

  // Counters are loaded with the limit less one and count down. Each has a
  // registered flag that falls with the step to zero, so that the zero test
  // stays out of the event logic.
  localparam [13:0] RESTART_LOAD = 14'd9727;
  localparam [12:0] JOIN_LOAD    = 13'd5299;
  localparam [13:0] LIFE_LOAD    = 14'd16383;

  localparam [2:0] SET_FREE  = 3'd0;
  localparam [2:0] SET_ARMED = 3'd1;
  localparam [2:0] SET_OWNED = 3'd2;
  localparam [2:0] SET_READY = 3'd3;
  localparam [2:0] SET_BUSY  = 3'd4;

  // EVENT REGISTERS
  reg [3:0] start_q;
  reg [3:0] end_q;
  reg [3:0] good_q;
  reg [3:0] reset_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 4'd0;
      end_q   <= 4'd0;
      reset_q <= 4'd0;
    end else begin
      start_q <= frame_start;
      end_q   <= frame_end;
      reset_q <= link_reset;
    end
  end

  always @(posedge clk) begin
    good_q <= frame_good;
  end

  // STATE
  reg [13:0] restart_count [0:3];
  reg [3:0]  restart_live;
  reg [3:0]  link_slot;                 // group slot each link joined last
  reg [3:0]  cap_en_q;

  reg [1:0]  group_open;
  reg [1:0]  group_accepted;
  reg [1:0]  group_bad;
  reg [3:0]  group_joined [0:1];
  reg [3:0]  group_ended [0:1];
  reg [15:0] group_number [0:1];
  reg [1:0]  group_set [0:1];
  reg [12:0] join_count [0:1];
  reg [13:0] life_count [0:1];
  reg [1:0]  join_live;
  reg [1:0]  life_live;
  reg        newest;

  reg [2:0]  set_state [0:2];
  reg [15:0] set_frame [0:2];
  reg [1:0]  set_late;                  // ready behind another ready set
  reg [1:0]  cap_set_q;

  reg [15:0] frame_count;
  reg [15:0] drop_count;

  // LINK EVENTS
  reg [3:0] recent;
  reg [3:0] member;
  reg [3:0] restart;
  reg [3:0] fresh;

  always @(*) begin : link_flags
    integer link;

    for (link = 0; link < 4; link = link + 1) begin
      recent[link]  = restart_live[link];
      member[link]  = group_open[link_slot[link]] & group_joined[link_slot[link]][link];
      restart[link] = start_q[link] & recent[link];
      fresh[link]   = start_q[link] & ~recent[link];
    end
  end

  // JOIN OR OPEN
  wire       window_open;
  wire [3:0] join_links;
  wire [3:0] open_links;
  wire       open_now;

  assign window_open = group_open[newest] & join_live[newest];
  assign join_links  = fresh & ~group_joined[newest] & {4{window_open}};
  assign open_links  = fresh & ~join_links;
  assign open_now    = |open_links;

  // GROUP CLOSE
  reg [1:0] complete;
  reg [1:0] close_natural;

  always @(*) begin : close_flags
    integer slot;

    for (slot = 0; slot < 2; slot = slot + 1) begin
      complete[slot]      = (&group_joined[slot]) & (&group_ended[slot]);
      close_natural[slot] = group_open[slot] & (complete[slot] | ~life_live[slot]);
    end
  end

  wire [1:0] slot_available;
  wire       new_slot;
  wire [1:0] force_close;
  wire [1:0] closing;
  wire [1:0] commit;
  wire [1:0] drop;
  wire [1:0] release_set;

  assign slot_available = ~group_open | close_natural;
  assign new_slot       = slot_available[0] ? 1'b0 : (slot_available[1] ? 1'b1 : ~newest);

  // A start that finds both slots busy closes the older group first.
  assign force_close[0] = open_now & ~(|slot_available) & newest;
  assign force_close[1] = open_now & ~(|slot_available) & ~newest;

  assign closing     = close_natural | force_close;
  assign commit      = close_natural & complete & group_accepted & ~group_bad;
  assign drop        = closing & ~commit;
  assign release_set = drop & group_accepted;

  // BAD MARKS AND ENDS
  reg [1:0] mark_bad;
  reg [3:0] end_to [0:1];

  always @(*) begin : bad_marks
    integer link;
    integer slot;

    for (slot = 0; slot < 2; slot = slot + 1) begin
      mark_bad[slot] = 1'b0;
      end_to[slot]   = 4'd0;
      for (link = 0; link < 4; link = link + 1) begin
        if (member[link] && (link_slot[link] == slot[0])) begin
          if (restart[link] || reset_q[link] || (end_q[link] && !good_q[link])) begin
            mark_bad[slot] = 1'b1;
          end
          end_to[slot][link] = end_q[link];
        end
      end
    end
  end

  // SET DECODE
  reg [2:0] set_free;
  reg [2:0] set_ready;
  reg [2:0] set_armed;
  reg [2:0] set_owned;
  reg [2:0] set_busy;

  always @(*) begin : set_decode
    integer set;

    for (set = 0; set < 3; set = set + 1) begin
      set_free[set]  = set_state[set] == SET_FREE;
      set_ready[set] = set_state[set] == SET_READY;
      set_armed[set] = set_state[set] == SET_ARMED;
      set_owned[set] = set_state[set] == SET_OWNED;
      set_busy[set]  = set_state[set] == SET_BUSY;
    end
  end

  // PATTERN TAKE
  wire       grant;
  wire [1:0] take_frame;
  wire [1:0] take_work;
  wire [1:0] early_ready;

  assign early_ready = set_ready[1:0] & ~set_late;
  assign grant       = pattern_request & (|set_ready) & (|set_free);
  assign take_frame  = early_ready[0] ? 2'd0 : (early_ready[1] ? 2'd1 : 2'd2);
  assign take_work   = set_free[0] ? 2'd0 : (set_free[1] ? 2'd1 : 2'd2);

  // ARMING
  // A free set is armed only while another set stays free or none is
  // ready, so that a ready set can always find its work set.
  reg [2:0] free_after;
  reg [2:0] ready_after;

  always @(*) begin : set_after_take
    integer set;

    for (set = 0; set < 3; set = set + 1) begin
      free_after[set]  = set_free[set] & ~(grant && (take_work == set[1:0]));
      ready_after[set] = set_ready[set] & ~(grant && (take_frame == set[1:0]));
    end
  end

  wire       two_free_after;
  wire       arm_now;
  wire [1:0] arm_set;

  assign two_free_after = (free_after[0] & free_after[1]) | (free_after[0] & free_after[2]) | (free_after[1] & free_after[2]);
  assign arm_now        = ~(|set_armed) & ~(|set_owned) & (|free_after) & (~(|ready_after) | two_free_after);
  assign arm_set        = free_after[0] ? 2'd0 : (free_after[1] ? 2'd1 : 2'd2);

  // CAPTURE SET FOR A NEW GROUP
  wire [1:0] armed_index;
  wire       source_valid;
  wire [1:0] source_set;
  wire       accept_new;

  assign armed_index  = set_armed[0] ? 2'd0 : (set_armed[1] ? 2'd1 : 2'd2);
  assign source_valid = (|set_armed) | arm_now | (|release_set);
  assign source_set   = (|set_armed) ? armed_index : (arm_now ? arm_set : (release_set[0] ? group_set[0] : group_set[1]));
  assign accept_new   = open_now & source_valid;

  // GROUP SLOTS
  always @(posedge clk) begin : slot_update
    integer slot;

    if (!rst_n) begin
      group_open     <= 2'd0;
      group_accepted <= 2'd0;
      group_bad      <= 2'd0;
      join_live      <= 2'd0;
      life_live      <= 2'd0;
      newest         <= 1'b0;
      for (slot = 0; slot < 2; slot = slot + 1) begin
        group_joined[slot] <= 4'd0;
        group_ended[slot]  <= 4'd0;
        join_count[slot]   <= 13'd0;
        life_count[slot]   <= 14'd0;
      end
    end else begin
      for (slot = 0; slot < 2; slot = slot + 1) begin
        if (open_now && (new_slot == slot[0])) begin
          group_open[slot]     <= 1'b1;
          group_accepted[slot] <= accept_new;
          group_bad[slot]      <= 1'b0;
          group_joined[slot]   <= open_links;
          group_ended[slot]    <= 4'd0;
          join_count[slot]     <= JOIN_LOAD;
          life_count[slot]     <= LIFE_LOAD;
          join_live[slot]      <= 1'b1;
          life_live[slot]      <= 1'b1;
        end else if (closing[slot]) begin
          group_open[slot]     <= 1'b0;
          group_accepted[slot] <= 1'b0;
        end else begin
          if (newest == slot[0]) begin
            group_joined[slot] <= group_joined[slot] | join_links;
          end
          group_ended[slot] <= group_ended[slot] | end_to[slot];
          group_bad[slot]   <= group_bad[slot] | mark_bad[slot];
          if (join_live[slot]) begin
            join_count[slot] <= join_count[slot] - 13'd1;
            join_live[slot]  <= join_count[slot] != 13'd1;
          end
          if (life_live[slot]) begin
            life_count[slot] <= life_count[slot] - 14'd1;
            life_live[slot]  <= life_count[slot] != 14'd1;
          end
        end
      end
      if (open_now) begin
        newest <= new_slot;
      end
    end
  end

  always @(posedge clk) begin : slot_number
    integer slot;

    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (open_now && (new_slot == slot[0])) begin
        group_number[slot] <= frame_count;
        group_set[slot]    <= source_set;
      end
    end
  end

  // LINKS
  reg [3:0] cap_start;
  reg [3:0] cap_stop;

  always @(*) begin : capture_edges
    integer link;

    for (link = 0; link < 4; link = link + 1) begin
      cap_start[link] = (open_links[link] & accept_new) | (join_links[link] & group_accepted[newest]);
      cap_stop[link]  = end_q[link] | reset_q[link] | (member[link] & closing[link_slot[link]]);
    end
  end

  always @(posedge clk) begin : link_update
    integer link;

    if (!rst_n) begin
      link_slot    <= 4'd0;
      cap_en_q     <= 4'd0;
      restart_live <= 4'd0;
      for (link = 0; link < 4; link = link + 1) begin
        restart_count[link] <= 14'd0;
      end
    end else begin
      for (link = 0; link < 4; link = link + 1) begin
        if (fresh[link]) begin
          restart_count[link] <= RESTART_LOAD;
          restart_live[link]  <= 1'b1;
        end else if (restart_live[link]) begin
          restart_count[link] <= restart_count[link] - 14'd1;
          restart_live[link]  <= restart_count[link] != 14'd1;
        end
        if (open_links[link]) begin
          link_slot[link] <= new_slot;
        end else if (join_links[link]) begin
          link_slot[link] <= newest;
        end
      end
      cap_en_q <= cap_start | (cap_en_q & ~cap_stop);
    end
  end

  // FRAME SETS
  always @(posedge clk) begin : set_update
    integer set;

    if (!rst_n) begin
      for (set = 0; set < 3; set = set + 1) begin
        set_state[set] <= SET_FREE;
      end
      set_late  <= 2'd0;
      cap_set_q <= 2'd0;
    end else begin
      for (set = 0; set < 3; set = set + 1) begin
        if (grant && ((take_frame == set[1:0]) || (take_work == set[1:0]))) begin
          set_state[set] <= SET_BUSY;
        end else if (pattern_release && set_busy[set]) begin
          set_state[set] <= SET_FREE;
        end else if ((commit[0] && (group_set[0] == set[1:0])) || (commit[1] && (group_set[1] == set[1:0]))) begin
          set_state[set] <= SET_READY;
        end else if (accept_new && (source_set == set[1:0])) begin
          set_state[set] <= SET_OWNED;
        end else if ((release_set[0] && (group_set[0] == set[1:0])) || (release_set[1] && (group_set[1] == set[1:0]))) begin
          set_state[set] <= SET_ARMED;
        end else if (arm_now && (arm_set == set[1:0])) begin
          set_state[set] <= SET_ARMED;
        end
      end
      // set 2 is the default choice, so it needs no flag
      for (set = 0; set < 2; set = set + 1) begin
        if ((commit[0] && (group_set[0] == set[1:0])) || (commit[1] && (group_set[1] == set[1:0]))) begin
          set_late[set] <= |ready_after;
        end else if (grant) begin
          set_late[set] <= 1'b0;
        end
      end
      if (accept_new) begin
        cap_set_q <= source_set;
      end else if (arm_now) begin
        cap_set_q <= arm_set;
      end
    end
  end

  always @(posedge clk) begin : set_frame_update
    integer set;

    for (set = 0; set < 3; set = set + 1) begin
      if ((commit[0] && (group_set[0] == set[1:0])) || (commit[1] && (group_set[1] == set[1:0]))) begin
        set_frame[set] <= commit[0] && (group_set[0] == set[1:0]) ? group_number[0] : group_number[1];
      end
    end
  end

  // COUNTERS
  // Drops are counted a cycle after the close to keep the close logic out
  // of the counter's carry path.
  reg [1:0] drop_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      drop_count  <= 16'd0;
      drop_q      <= 2'd0;
    end else begin
      if (open_now) begin
        frame_count <= frame_count + 16'd1;
      end
      drop_q     <= drop;
      drop_count <= drop_count + {15'd0, drop_q[0]} + {15'd0, drop_q[1]};
    end
  end

  assign pattern_grant     = grant;
  assign pattern_frame_set = take_frame;
  assign pattern_work_set  = take_work;
  assign pattern_frame     = set_frame[take_frame];
  assign cap_en            = cap_en_q;
  assign cap_set           = cap_set_q;
  assign frames            = frame_count;
  assign drops             = drop_count;

endmodule
