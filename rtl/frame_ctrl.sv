// Pass start, frame-start checks, group inclusion, bank states, swap and the active-to-shadow copy.
module frame_ctrl
  import xtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CONTROL
  input  logic [GROUPS-1:0]       group_en,
  input  logic                    lms_en,
  input  logic                    load_open,

  // SEQUENCER, REGISTERED ONCE
  input  logic [GROUPS*BEAMS-1:0] blank_q,
  input  logic [3:0]              zone_q,
  input  logic [1:0]              kind_q,
  input  logic                    flyback_q,

  // PARTITIONS
  input  logic [GROUPS-1:0]       set_ready,
  input  logic [GROUPS-1:0]       set_sof,
  input  logic [GROUPS-1:0]       pix_up,
  output logic [GROUPS-1:0]       set_pop,
  output logic                    set_start,
  output logic [GROUPS-1:0]       set_learn,
  output logic [3:0]              set_zone,
  output logic [GROUPS*BEAMS-1:0] set_blank,

  // ACTIVE BANKS, FOR THE NEXT CYCLE
  output logic                    pass_rd_next,
  output logic                    copy_rd_next,
  output logic [BANK_ADDR_W-1:0]  act_row_next,
  output logic                    active_next,

  // SLICES, ENGINE AND REGISTER FILE
  input  logic                    busy,           // a slice holds an operation
  input  logic                    coef_busy,      // a coefficient access of the register port is under way
  input  logic                    coef_wait,      // a coefficient write of the register port waits for EQUAL
  input  logic [GROUPS-1:0]       shadow_write,   // a slice writes its shadow bank in this cycle
  output logic                    hold,           // a frame-start pass waits, so no new slice operation

  // STATUS
  output bank_state_t             state,
  output logic                    active,         // 0 bank A, 1 bank B
  output logic [GROUPS-1:0]       included,
  output logic [8:0]              copy_row,

  // EVENTS
  output logic                    ev_frame_lost,
  output logic                    ev_swap
);

  localparam int AGE_W     = 6;
  localparam int AGE_LIMIT = 35;        // held in the 35 cycles before this one
  localparam int JOIN_WAIT = 17;        // a frame-start pass waits this long for a rejoining group

  logic                    restore;
  logic [GROUPS-1:0]       live;
  logic [GROUPS-1:0]       member;
  logic [GROUPS-1:0]       head;
  logic [GROUPS-1:0]       pass_head;
  logic [GROUPS-1:0]       candidate;
  logic [GROUPS-1:0]       candidate_sof;
  logic [GROUPS-1:0]       held;
  logic [GROUPS-1:0]       aged;
  logic [GROUPS-1:0]       join_aged;

  logic                    any_member;
  logic                    all_heads;
  logic                    all_sof;
  logic                    no_sof;
  logic                    normal_ready;
  logic                    member_start_ready;
  logic                    join_ready;
  logic                    disagree;
  logic                    stall;
  logic                    lost;
  logic                    frame_start_wanted;
  logic                    join_wait;
  logic                    waiting_q;      // a waiting group had no frame-start head in the last cycle
  logic                    join_late_q;    // an included frame-start head was 16 cycles old in the last cycle

  logic                    pass_on;
  logic [3:0]              pass_row;
  logic [3:0]              pass_zone;
  logic                    spacing_ok;
  logic                    frame_start_pass;
  logic                    normal_pass;
  logic                    start;
  logic                    pass_possible;  // true in every cycle of a start, from registers only
  logic                    pass_clk;
  logic                    learn;
  logic [GROUPS-1:0]       pass_pop;
  logic [GROUPS-1:0]       discard;
  logic [GROUPS-1:0]       pop_next;
  logic [GROUPS-1:0]       flush_next;

  logic [GROUPS-1:0]       resync;
  logic [GROUPS-1:0]       flush;          // heads of a lost frame, dropped in this cycle
  logic [GROUPS-1:0]       skip;           // heads popped or flushed, not looked at
  logic [AGE_W-1:0]        age [GROUPS];
  logic                    pending;
  logic                    quiet;

  logic                    swap;
  logic                    copy_run;
  logic                    copy_rd;
  logic                    copy_wr;
  logic                    copy_done;

  // GROUP VIEW
  // A head is not looked at in the cycle of its pop, because set_ready still shows the popped head.
  // The heads of a lost frame are hidden the same way in the cycle before their pop.
  assign restore    = (state == BANK_RESTORE);
  assign live       = group_en & pix_up;
  assign member     = included & live;
  assign head       = set_ready & ~skip;
  assign pass_head  = head & ~(resync & ~set_sof);
  assign candidate  = live & ~member & {GROUPS{!restore}};
  assign candidate_sof = candidate & head & set_sof;
  assign held       = (member & pass_head) | candidate_sof;

  for (genvar group = 0; group < GROUPS; group++) begin : g_aged
    assign aged[group]      = held[group] && (age[group] >= AGE_W'(AGE_LIMIT));
    assign join_aged[group] = held[group] && (age[group] >= AGE_W'(JOIN_WAIT - 1));
  end

  // PASS DECISION
  assign any_member   = |member;
  assign all_heads    = &(pass_head | ~member);
  assign all_sof      = &(set_sof | ~member);
  assign no_sof       = &(~set_sof | ~member);

  assign normal_ready       = any_member && all_heads && no_sof;
  assign member_start_ready = any_member && all_heads && all_sof;
  assign disagree           = any_member && all_heads && !all_sof && !no_sof;
  assign stall              = any_member && !all_heads && (|(member & pass_head & aged));
  assign join_ready         = !any_member && (|candidate)
                              && ((&(candidate_sof | ~candidate)) || (|(candidate_sof & aged)));

  assign frame_start_wanted = !restore && (member_start_ready || join_ready);

  // The pix clocks are mesochronous, so a rejoining group's frame start lags the others' by the
  // same few cycles in every frame. Without this wait it would miss every frame start. Both terms
  // are registered, to keep them off the pass decision's path, so a wait ends a cycle late.
  assign join_wait = member_start_ready && waiting_q && !join_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q   <= 1'b0;
      join_late_q <= 1'b0;
    end else begin
      waiting_q   <= |(candidate & ~candidate_sof);
      join_late_q <= |(member & join_aged);
    end
  end
  assign lost               = !restore && (disagree || stall);

  assign spacing_ok       = !pass_on || (pass_row == 4'd15);
  assign frame_start_pass = frame_start_wanted && pending && quiet && spacing_ok && !join_wait;
  assign normal_pass      = !restore && normal_ready && spacing_ok;
  assign start            = frame_start_pass || normal_pass;
  assign learn            = lms_en && ((kind_q == 2'd1) || (kind_q == 2'd2));

  // POPS
  // A discard never shares a cycle with set_start, which would load the discarded set. The heads of
  // a lost frame are dropped one cycle after the loss, so that the loss stays off the pop registers.
  always_comb begin
    pass_pop = '0;
    if (frame_start_pass) begin
      pass_pop = member | candidate_sof;
    end else if (normal_pass) begin
      pass_pop = member;
    end
  end

  assign flush_next = {GROUPS{lost}} & member & pass_head;

  // A waiting group drops a frame start held for 36 cycles only while some group is included,
  // because with none included that frame start is joined instead.
  assign discard  = (flush & set_ready)
                    | (head & ({GROUPS{restore}}
                               | ~live
                               | (candidate & (~set_sof | ({GROUPS{any_member}} & aged)))
                               | (member & resync & ~set_sof)));
  assign pop_next = start ? pass_pop : discard;

  // GROUP STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      included <= '0;
      resync   <= '0;
      flush    <= '0;
      skip     <= '0;
    end else begin
      if (restore) begin
        included <= '0;
        resync   <= '0;
      end else if (frame_start_pass) begin
        included <= member | candidate_sof;
        resync   <= '0;
      end else if (lost) begin
        included <= flush_next;
        resync   <= flush_next;
      end else begin
        included <= member;
        resync   <= resync & member;
      end

      flush <= flush_next;
      skip  <= pop_next | flush_next;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[group] <= '0;
      end else if (!held[group] || start) begin
        age[group] <= '0;
      end else if (age[group] != '1) begin
        age[group] <= age[group] + AGE_W'(1);
      end
    end
  end

  // FRAME-START WAIT
  // quiet is taken one cycle late, so it counts only after hold has already stopped new operations.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      quiet   <= 1'b0;
    end else begin
      pending <= frame_start_wanted;
      quiet   <= pending && !busy;
    end
  end

  assign hold = pending;

  // PASS GATE
  // The zone and blank mask of a pass load only at its start, which is decided too late in the
  // cycle for a gate's enable. Every pass needs a head in some group and the spacing from the last
  // pass, both taken straight from registers.
  assign pass_possible = (|set_ready) && spacing_ok;

  clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_possible || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      pass_zone <= '0;
      set_zone  <= '0;
      set_blank <= '0;
    end else if (start) begin
      pass_zone <= zone_q;
      set_zone  <= zone_q;
      set_blank <= blank_q;
    end
  end

  // PASS ROWS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_on   <= 1'b0;
      pass_row  <= '0;
    end else if (start) begin
      pass_on   <= 1'b1;
      pass_row  <= '0;
    end else if (pass_on) begin
      pass_on   <= (pass_row != 4'd15);
      pass_row  <= pass_row + 4'd1;
    end
  end

  assign pass_rd_next = start || (pass_on && (pass_row != 4'd15));

  // PARTITION CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pop   <= '0;
      set_start <= 1'b0;
      set_learn <= '0;
    end else begin
      set_pop   <= pop_next;
      set_start <= start;
      set_learn <= pass_pop & {GROUPS{learn}};
    end
  end

  // BANK STATE
  assign swap = frame_start_pass && (state == BANK_NEWER) && !load_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state  <= BANK_RESTORE;
      active <= 1'b0;
    end else begin
      case (state)
        BANK_EQUAL: begin
          if (|shadow_write) begin
            state <= BANK_NEWER;
          end
        end
        BANK_NEWER: begin
          if (swap) begin
            state  <= BANK_OLDER;
            active <= !active;
          end
        end
        default: begin
          if (copy_done) begin
            state <= BANK_EQUAL;
          end
        end
      endcase
    end
  end

  assign active_next = active ^ swap;

  // COPY
  // The copy reads every active bank in cycle t and the bank controllers write the shadows in t+1.
  // A held coefficient write lets the copy run outside the flyback too, so that the register port
  // is never blocked for longer than one copy.
  assign copy_run     = restore || ((state == BANK_OLDER) && (flyback_q || coef_wait));
  assign copy_rd_next = copy_run && !copy_row[8] && !pass_rd_next && !coef_busy;
  assign copy_done    = copy_row[8] && copy_wr && !copy_rd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_row <= '0;
      copy_rd  <= 1'b0;
      copy_wr  <= 1'b0;
    end else begin
      copy_rd <= copy_rd_next;
      copy_wr <= copy_rd;
      if (swap) begin
        copy_row <= '0;
      end else if (copy_rd_next) begin
        copy_row <= copy_row + 9'd1;
      end
    end
  end

  // ACTIVE ROW
  always_comb begin
    if (start) begin
      act_row_next = {zone_q, 4'd0};
    end else if (pass_rd_next) begin
      act_row_next = {pass_zone, pass_row + 4'd1};
    end else begin
      act_row_next = copy_row[7:0];
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_frame_lost <= 1'b0;
      ev_swap       <= 1'b0;
    end else begin
      ev_frame_lost <= lost;
      ev_swap       <= swap;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> spacing_ok);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> pass_possible);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) frame_start_pass |-> !busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (|shadow_write) |-> ((state == BANK_EQUAL) || (state == BANK_NEWER)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|shadow_write) |-> !swap);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) copy_rd_next |-> !pass_rd_next);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) restore |-> !start);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|flush) |-> !start);

  // A pix reset empties both sides of the group's FIFO, so no head from before it reaches frame
  // control. A new set takes far longer than eight cycles after pix_up rises.
  for (genvar group = 0; group < GROUPS; group++) begin : g_reset_checks
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     !($past(pix_up[group], 2) && $past(pix_up[group], 8)) |-> !set_ready[group]);
  end

endmodule
