package xtc_model_pkg;
  import xtc_pkg::*;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_CTRL        = 16'h0001;
  localparam bit [15:0] ADDR_STEP        = 16'h0002;
  localparam bit [15:0] ADDR_STATUS      = 16'h0003;
  localparam bit [15:0] ADDR_FRAMES_LOST = 16'h0010;
  localparam bit [15:0] ADDR_LMS_APPLIED = 16'h0011;
  localparam bit [15:0] ADDR_LMS_DROPPED = 16'h0012;
  localparam bit [15:0] ADDR_PARITY_ERRS = 16'h0013;
  localparam bit [15:0] ADDR_SWAPS       = 16'h0014;
  localparam bit [15:0] ADDR_DARK        = 16'h0100;

  localparam bit [31:0] ID_VALUE   = 32'h5854_0000 + TAPS;
  localparam int        STEP_RESET = 30;
  localparam int        ROWS       = 256;
  localparam int        COPY_CYCLES = ROWS + 2;
  localparam int        NEIGHBORS  = 2 * HALF;
  localparam int        SET_SAMPLES = 8;

  // Offers younger than this many core cycles at a frame-start pass may be
  // taken before or after the swap, so the model follows both outcomes.
  localparam int        OFFER_WINDOW = 64;

  localparam int        MAX_CANDIDATES = 16;

  // A waiting group drops a frame start that it has held for 36 cycles while other groups are
  // included. The set reaches frame control some cycles after its last sample, so the model
  // demands a join only below the limit and a drop only well above it.
  localparam int        HOLD_JOIN  = 36;
  localparam int        HOLD_DROP  = 50;

  // A frame-start pass waits for a waiting group whose frame start reaches the pins within 12 ns
  // of the first included group's. Past the 17-cycle wait and two cycles of crossing, such a
  // group can't join, so the model forbids a join only well beyond that.
  localparam real       JOIN_WINDOW_NS = 12.0;
  localparam int        JOIN_LATEST    = 24;

  typedef enum int {MEMBER_OUT, MEMBER_WAIT, MEMBER_IN} member_t;

  // ARITHMETIC
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int coef_of(bit [12:0] word);
    return int'($signed(word[11:0]));
  endfunction

  function automatic bit [12:0] coef_word(int value);
    bit [11:0] bits12 = value[11:0];
    return {^bits12, bits12};
  endfunction

  function automatic bit parity_good(bit [12:0] word);
    return ~^word;
  endfunction

  function automatic bit [DITHER_W-1:0] dither_next(bit [DITHER_W-1:0] d);
    return {d[DITHER_W-2:0], d[40] ^ d[2]};
  endfunction

  function automatic int round_output(longint sum);
    return int'(saturate((sum + 32) >>> 6, OUT_W));
  endfunction

  // One neighbor tap of an LMS update: c' = sat12(c - ((e*x + r) >>> s)).
  function automatic int lms_tap(int c, int e, int x, int s, bit [DITHER_W-1:0] d);
    longint p = longint'(e) * longint'(x);
    longint r = 0;
    longint q;
    if (s > 0) r = longint'(d) & ((longint'(1) <<< s) - 1);
    q = (p + r) >>> s;
    return int'(saturate(longint'(c) - q, COEF_W));
  endfunction

  // DATA CARRIERS
  class pix_set;
    int      pixel[BEAMS];
    bit      sof;
    int      frame;
    int      index;
    realtime done;
  endclass

  class frame_info;
    int          kind;
    int          zone;
    bit [63:0]   blank;
  endclass

  class offer;
    int      group;
    int      beam;
    int      zone;
    int      err;
    int      x[NEIGHBORS];
    realtime issued;
  endclass

  // INTEGRATOR OF ONE GROUP
  class integrator;
    bit enabled;
    bit up;
    bit armed;
    int count;
    int acc[BEAMS];
    bit started_sof;
    int frame;
    int index;

    function new();
      enabled = 0;
      up = 0;
      disarm();
    endfunction

    function void disarm();
      armed = 0;
      count = 0;
      started_sof = 0;
    endfunction

    function void set_enabled(bit value);
      enabled = value;
      if (!(enabled && up)) disarm();
    endfunction

    function void set_up(bit value);
      up = value;
      if (!(enabled && up)) disarm();
    endfunction

    // Returns a set when this sample completes one. A sample without valid is ignored, adc_sof
    // included.
    function pix_set sample(bit valid, bit sof, int data[BEAMS], int dark[BEAMS],
                            int frame_id, int set_index, realtime t);
      pix_set done_set;
      if (!(enabled && up && valid)) return null;
      if (!armed) begin
        if (!sof) return null;
        armed = 1;
      end
      if (sof) count = 0;
      if (count == 0) begin
        foreach (acc[i]) acc[i] = 0;
        started_sof = sof;
        frame = frame_id;
        index = set_index;
      end
      foreach (acc[i]) acc[i] += data[i] - dark[i];
      count++;
      if (count < SET_SAMPLES) return null;
      done_set = new();
      done_set.pixel = acc;
      done_set.sof = started_sof;
      done_set.frame = frame;
      done_set.index = index;
      done_set.done = t;
      count = 0;
      started_sof = 0;
      return done_set;
    endfunction
  endclass

  // ONE CANDIDATE STATE OF THE BLOCK
  // Several candidates stand side by side while the specification leaves an
  // order free. Outputs and register reads remove the ones they contradict.
  class xtc_state;
    bit [3:0]          group_en;
    bit                lms_en;
    bit                load_open;
    int                step;
    int                dark[GROUPS*BEAMS];
    int                frames_lost;
    int                lms_applied;
    int                lms_dropped;
    int                parity_errs;
    int                swaps;

    bit [12:0]         bank[];                  // group, bank, row, tap
    bit                known[];
    int                active;
    bank_state_t       state;
    int                copy_row;

    int                pointer[GROUPS];
    bit [DITHER_W-1:0] dither[GROUPS];
    offer              deferred[$];
    bit                write_done;

    int                predicted[GROUPS][BEAMS];
    bit                failed;
    string             story;

    function new();
      bank = new[GROUPS * 2 * ROWS * TAPS];
      known = new[GROUPS * 2 * ROWS * TAPS];
      foreach (bank[i]) begin
        bank[i] = '0;
        known[i] = 0;
      end
      foreach (dark[i]) dark[i] = 0;
      story = "";
      core_reset();
    endfunction

    function xtc_state clone();
      xtc_state copy = new();
      copy.group_en = group_en;
      copy.lms_en = lms_en;
      copy.load_open = load_open;
      copy.step = step;
      copy.dark = dark;
      copy.frames_lost = frames_lost;
      copy.lms_applied = lms_applied;
      copy.lms_dropped = lms_dropped;
      copy.parity_errs = parity_errs;
      copy.swaps = swaps;
      copy.bank = bank;
      copy.known = known;
      copy.active = active;
      copy.state = state;
      copy.copy_row = copy_row;
      copy.pointer = pointer;
      copy.dither = dither;
      copy.deferred = deferred;
      copy.write_done = write_done;
      copy.predicted = predicted;
      copy.failed = failed;
      copy.story = story;
      return copy;
    endfunction

    function int shadow();
      return 1 - active;
    endfunction

    function int slot(int g, int pair_bank, int row, int tap);
      return ((g * 2 + pair_bank) * ROWS + row) * TAPS + tap;
    endfunction

    function int coef(int g, int pair_bank, int row, int tap);
      return coef_of(bank[slot(g, pair_bank, row, tap)]);
    endfunction

    // Copies one bank of a pair over the other.
    function void copy_bank(int g, int from);
      int source = slot(g, from, 0, 0);
      int target = slot(g, 1 - from, 0, 0);
      for (int i = 0; i < ROWS * TAPS; i++) begin
        bank[target + i] = bank[source + i];
        known[target + i] = known[source + i];
      end
    endfunction

    // Two candidates with equal signatures behave alike from here on.
    function string signature();
      int unsigned hash = 0;
      foreach (bank[i]) hash = hash * 31 + {bank[i], known[i]};
      foreach (dark[i]) hash = hash * 31 + dark[i];
      foreach (deferred[i]) hash = hash * 31 + deferred[i].beam + 16 * deferred[i].group;
      return {$sformatf("%h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", group_en, lms_en,
                        load_open, step, frames_lost, lms_applied, lms_dropped, parity_errs,
                        swaps, active, state, copy_row),
              $sformatf(" %h %h %h %h %0d %0d %0d %0d %0d %h %0d", dither[0], dither[1],
                        dither[2], dither[3], pointer[0], pointer[1], pointer[2], pointer[3],
                        write_done, hash, deferred.size())};
    endfunction

    // Core reset: bank A active, RESTORE copies it to B before any pass or
    // coefficient access, so the model goes straight to EQUAL.
    function void core_reset();
      group_en = 0;
      lms_en = 0;
      load_open = 0;
      step = STEP_RESET;
      frames_lost = 0;
      lms_applied = 0;
      lms_dropped = 0;
      parity_errs = 0;
      swaps = 0;
      active = 0;
      for (int g = 0; g < GROUPS; g++) begin
        copy_bank(g, 0);
        pointer[g] = BEAMS - 1;
        dither[g] = 1;
      end
      state = BANK_EQUAL;
      copy_row = 0;
      deferred.delete();
      write_done = 0;
    endfunction

    function void count_up(ref int counter);
      if (counter < 16'hFFFF) counter++;
    endfunction

    // REGISTER WRITES
    function string reg_write(bit [15:0] addr, bit [31:0] data);
      if (addr[15]) return coef_write(addr[14:0], data);
      case (addr)
        ADDR_CTRL: begin
          group_en = data[3:0];
          lms_en = data[4];
          load_open = data[5];
        end
        ADDR_STEP: step = (data[5:0] > STEP_MAX) ? STEP_MAX : int'(data[5:0]);
        ADDR_FRAMES_LOST: frames_lost = 0;
        ADDR_LMS_APPLIED: lms_applied = 0;
        ADDR_LMS_DROPPED: lms_dropped = 0;
        ADDR_PARITY_ERRS: parity_errs = 0;
        ADDR_SWAPS: swaps = 0;
        default: if (addr >= ADDR_DARK && addr < ADDR_DARK + GROUPS * BEAMS)
                   dark[addr - ADDR_DARK] = int'(data[11:0]);
      endcase
      return "";
    endfunction

    function string coef_write(bit [14:0] a, bit [31:0] data);
      int g = a[13:12];
      int row = a[11:4];
      int tap = a[3:0];
      if (a[14] || tap >= TAPS) return "";
      if (state == BANK_RESTORE)
        return "coefficient write acknowledged in RESTORE";
      // A write held in OLDER is acknowledged only after the copy.
      if (state == BANK_OLDER) void'(flyback(COPY_CYCLES + 24));
      bank[slot(g, shadow(), row, tap)] = coef_word(int'($signed(data[11:0])));
      known[slot(g, shadow(), row, tap)] = 1;
      state = BANK_NEWER;
      return "";
    endfunction

    // REGISTER READS
    // Returns 1 when the value is known; unknown coefficients are learned.
    function bit reg_expect(bit [15:0] addr, bit [31:0] seen, output bit [31:0] value);
      value = 0;
      if (addr[15]) begin
        int g = addr[13:12];
        int row = addr[11:4];
        int tap = addr[3:0];
        int role_bank = addr[14] ? active : shadow();
        int i = slot(g, role_bank, row, tap % TAPS);
        if (tap >= TAPS) return 1;
        if (!known[i]) begin
          bank[i] = seen[12:0];
          known[i] = 1;
        end
        value = {19'd0, bank[i]};
        return 1;
      end
      case (addr)
        ADDR_ID: value = ID_VALUE;
        ADDR_CTRL: value = {26'd0, load_open, lms_en, group_en};
        ADDR_STEP: value = step;
        ADDR_FRAMES_LOST: value = frames_lost;
        ADDR_LMS_APPLIED: value = lms_applied;
        ADDR_LMS_DROPPED: value = lms_dropped;
        ADDR_PARITY_ERRS: value = parity_errs;
        ADDR_SWAPS: value = swaps;
        default: if (addr >= ADDR_DARK && addr < ADDR_DARK + GROUPS * BEAMS)
                   value = dark[addr - ADDR_DARK];
      endcase
      return 1;
    endfunction

    // FLYBACK COPY
    // Returns an empty string, or a note when the flyback length leaves the
    // end of the copy undecided.
    function string flyback(int cycles);
      if (state != BANK_OLDER) return "";
      copy_row += cycles;
      if (copy_row >= COPY_CYCLES + 24) begin
        for (int g = 0; g < GROUPS; g++) copy_bank(g, active);
        state = BANK_EQUAL;
        copy_row = 0;
        return "";
      end
      if (copy_row > ROWS - 24)
        return $sformatf("copy progress %0d leaves the end of the copy open", copy_row);
      return "";
    endfunction

    // PASS
    function int pixel_at(int x[GROUPS][BEAMS], int beam_global);
      if (beam_global < 0 || beam_global >= GROUPS * BEAMS) return 0;
      return x[beam_global / BEAMS][beam_global % BEAMS];
    endfunction

    function bit swap_now(bit frame_start);
      if (!(frame_start && state == BANK_NEWER && !load_open)) return 0;
      active = shadow();
      state = BANK_OLDER;
      copy_row = 0;
      count_up(swaps);
      return 1;
    endfunction

    // Computes predicted[][] for the live groups and queues the offers.
    function string run_pass(int x[GROUPS][BEAMS], bit [3:0] live, int zone,
                             bit learn, bit [63:0] blank, realtime t);
      for (int g = 0; g < GROUPS; g++) begin
        if (!live[g]) continue;
        for (int b = 0; b < BEAMS; b++) begin
          int row = zone * BEAMS + b;
          longint sum = 0;
          bit bad_row = 0;
          for (int tap = 0; tap < TAPS; tap++) begin
            int i = slot(g, active, row, tap);
            if (!known[i])
              return $sformatf("row %0d of group %0d is not known to the model", row, g);
            if (!parity_good(bank[i])) bad_row = 1;
            sum += longint'(coef_of(bank[i])) * longint'(pixel_at(x, g * BEAMS + b + tap - HALF));
          end
          if (bad_row) count_up(parity_errs);
          predicted[g][b] = round_output(sum);
        end
      end
      if (!(learn && lms_en)) return "";
      for (int g = 0; g < GROUPS; g++) begin
        bit [BEAMS-1:0] mask = blank[g * BEAMS +: BEAMS];
        if (!live[g] || mask == 0) continue;
        for (int i = 1; i <= BEAMS; i++) begin
          int b = (pointer[g] + i) % BEAMS;
          if (mask[b]) begin
            offer o = new();
            int k = 0;
            pointer[g] = b;
            o.group = g;
            o.beam = b;
            o.zone = zone;
            o.err = predicted[g][b];
            o.issued = t;
            for (int tap = 0; tap < TAPS; tap++) begin
              if (tap == HALF) continue;
              o.x[k] = pixel_at(x, g * BEAMS + b + tap - HALF);
              k++;
            end
            deferred.push_back(o);
            break;
          end
        end
      end
      return "";
    endfunction

    // Pixels of the live groups for the given sets, with no effect on the state
    function void predict(int x[GROUPS][BEAMS], bit [3:0] live, int zone,
                          output int pixels[GROUPS][BEAMS]);
      pixels = '{default: '{default: 0}};
      for (int g = 0; g < GROUPS; g++) begin
        if (!live[g]) continue;
        for (int b = 0; b < BEAMS; b++) begin
          longint sum = 0;
          for (int tap = 0; tap < TAPS; tap++)
            sum += longint'(coef(g, active, zone * BEAMS + b, tap)) *
                   longint'(pixel_at(x, g * BEAMS + b + tap - HALF));
          pixels[g][b] = round_output(sum);
        end
      end
    endfunction

    // LMS ENGINE
    function string apply_offer(offer o);
      int row = o.zone * BEAMS + o.beam;
      int sh = shadow();
      int k = 0;
      if (state == BANK_OLDER || state == BANK_RESTORE) begin
        count_up(lms_dropped);
        return "";
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        int i = slot(o.group, sh, row, tap);
        if (tap == HALF) continue;
        if (!known[i])
          return $sformatf("LMS update of row %0d of group %0d, which the model does not know",
                           row, o.group);
        bank[i] = coef_word(lms_tap(coef_of(bank[i]), o.err, o.x[k], step, dither[o.group]));
        k++;
      end
      dither[o.group] = dither_next(dither[o.group]);
      count_up(lms_applied);
      state = BANK_NEWER;
      return "";
    endfunction

    function string apply_offers_before(realtime limit);
      string note = "";
      while (deferred.size() > 0 && deferred[0].issued <= limit) begin
        offer o = deferred.pop_front();
        string n = apply_offer(o);
        if (n != "") note = n;
      end
      return note;
    endfunction
  endclass

  // THE BLOCK AS SEEN FROM ITS PINS
  class xtc_model;
    integrator  integ[GROUPS];
    pix_set     fifo[GROUPS][$];
    frame_info  frames[int];
    xtc_state   cand[$];
    member_t    member[GROUPS];
    bit         loose[GROUPS];
    bit         resync[GROUPS];
    bit         pix_up[GROUPS];
    realtime    pix_reset_at[GROUPS];
    int         frame_floor;
    int         forbid_frame;
    int         forbid_index;
    real        core_period;
    int         errors;
    int         max_messages;

    // The last frame-start pass of included groups, for a waiting group's late frame start
    int         start_frame;
    realtime    start_first;
    bit [3:0]   start_waiting;

    bit         write_pending;
    bit [15:0]  write_addr;
    bit [31:0]  write_data;

    bit [3:0]   pass_live;
    int         pass_frame;
    int         pass_index;
    bit         pass_sof;
    int         passes;
    int         pixels_checked;

    // Completion times of the sets of one frame
    int         trace_frame;
    realtime    trace_done[GROUPS][int];

    // The pass as it would be with the next set of one group
    int         shift_group;
    bit         shift_ready;
    int         shift_index;
    int         shift_predicted[GROUPS][BEAMS];

    function new(real period_ns);
      xtc_state first = new();
      core_period = period_ns;
      cand.push_back(first);
      errors = 0;
      max_messages = 30;
      frame_floor = 0;
      forbid_frame = -1;
      forbid_index = 0;
      start_frame = -1;
      start_first = 0;
      start_waiting = 0;
      write_pending = 0;
      passes = 0;
      pixels_checked = 0;
      trace_frame = -1;
      shift_group = -1;
      shift_ready = 0;
      for (int g = 0; g < GROUPS; g++) begin
        integ[g] = new();
        member[g] = MEMBER_OUT;
        loose[g] = 0;
        resync[g] = 0;
        pix_up[g] = 0;
        pix_reset_at[g] = 0;
      end
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_messages) $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    function void add_frame(int id, int kind, int zone, bit [63:0] blank);
      frame_info info = new();
      info.kind = kind;
      info.zone = zone;
      info.blank = blank;
      frames[id] = info;
    endfunction

    // SAMPLES
    function void sample(int g, bit valid, bit sof, int data[BEAMS], int frame_id, int set_index,
                         realtime t);
      int dark_used[BEAMS];
      pix_set s;
      foreach (dark_used[i]) dark_used[i] = cand[0].dark[g * BEAMS + i];
      if (valid && cand.size() > 1)
        foreach (cand[c])
          for (int i = 0; i < BEAMS; i++)
            if (cand[c].dark[g * BEAMS + i] != dark_used[i])
              fail($sformatf("dark offset of beam %0d is in use while still undecided",
                             g * BEAMS + i));
      s = integ[g].sample(valid, sof, data, dark_used, frame_id, set_index, t);
      if (s == null) return;
      if (s.frame == trace_frame) trace_done[g][s.index] = s.done;
      fifo[g].push_back(s);
      if (s.sof && start_waiting[g] && s.frame == start_frame) late_start_check(g, s);
    endfunction

    // A waiting group whose frame start lags the first included group's by at most the window
    // must have joined the frame-start pass, which waits for it.
    function void late_start_check(int g, pix_set s);
      if (member[g] != MEMBER_WAIT || loose[g]) return;
      if (s.done < start_first || s.done > start_first + JOIN_WINDOW_NS) return;
      fail($sformatf("group %0d is missing from a frame-start pass with its frame start %0.2f ns after the others'",
                     g, s.done - start_first));
      start_waiting[g] = 0;
    endfunction

    // MEMBERSHIP
    function bit eligible(int g);
      return cand[0].group_en[g] && pix_up[g];
    endfunction

    function void refresh_member(int g);
      if (!eligible(g)) member[g] = MEMBER_OUT;
      else if (member[g] == MEMBER_OUT) member[g] = MEMBER_WAIT;
    endfunction

    function void set_group_enable(bit [3:0] mask);
      for (int g = 0; g < GROUPS; g++) begin
        integ[g].set_enabled(mask[g]);
        refresh_member(g);
      end
    endfunction

    function void pix_reset(int g, bit asserted);
      if (asserted) pix_reset_at[g] = $realtime;
      pix_up[g] = !asserted;
      integ[g].set_up(!asserted);
      if (asserted) foreach (cand[c])
        for (int i = 0; i < BEAMS; i++) cand[c].dark[g * BEAMS + i] = 0;
      refresh_member(g);
    endfunction

    function void core_reset();
      foreach (cand[c]) cand[c].core_reset();
      write_pending = 0;
      for (int g = 0; g < GROUPS; g++) begin
        fifo[g].delete();
        integ[g].set_enabled(0);
        member[g] = MEMBER_OUT;
        resync[g] = 0;
      end
    endfunction

    // Latest frame-start set that was complete when the pass started.
    function pix_set take_frame_start(int g, realtime t);
      int pick = -1;
      pix_set s;
      for (int i = 0; i < fifo[g].size(); i++) if (fifo[g][i].sof && fifo[g][i].done <= t) pick = i;
      if (pick < 0) return null;
      for (int i = 0; i < pick; i++) void'(fifo[g].pop_front());
      s = fifo[g].pop_front();
      return s;
    endfunction

    // PASSES
    // Called at the first pixel of a pass; fills predicted[][] of every candidate.
    function void pass_begin(bit [3:0] live, realtime t_pins);
      pix_set chosen[GROUPS];
      int x[GROUPS][BEAMS];
      realtime t = t_pins - 7.0 * core_period;
      frame_info info;
      bit learn;
      xtc_state next[$];
      int first = -1;
      bit any_in = 0;
      pass_live = live;
      passes++;
      shift_ready = 0;
      for (int g = 0; g < GROUPS; g++) if (member[g] == MEMBER_IN) any_in = 1;

      // A pix reset empties the group's FIFO. A pass that frame control decides before it sees the
      // reset may still take a set from before it. Such a pass starts up to three pix_clk edges
      // (6 ns) and three core_clk edges after the pin, and t lies half a cycle after the start.
      for (int g = 0; g < GROUPS; g++)
        if (t > pix_reset_at[g] + 6.0 + 3.5 * core_period)
          while (fifo[g].size() > 0 && fifo[g][0].done <= pix_reset_at[g]) void'(fifo[g].pop_front());

      for (int g = 0; g < GROUPS; g++) begin
        chosen[g] = null;
        if (!live[g]) continue;
        if (member[g] == MEMBER_OUT && !loose[g])
          fail($sformatf("group %0d takes part in a pass at %0.3f ns but is not included", g, t_pins));
        if (member[g] == MEMBER_IN && !resync[g] || member[g] == MEMBER_OUT) begin
          if (fifo[g].size() > 0) chosen[g] = fifo[g].pop_front();
        end else
          chosen[g] = take_frame_start(g, t);
        if (chosen[g] != null && member[g] == MEMBER_WAIT && any_in && !loose[g] &&
            chosen[g].done < t - HOLD_DROP * core_period)
          fail($sformatf("group %0d joins at %0.3f ns with a frame start held for %0d cycles", g,
                         t_pins, int'((t - chosen[g].done) / core_period)));
        if (chosen[g] == null) begin
          fail($sformatf("group %0d takes part in a pass at %0.3f ns with no set to give", g, t_pins));
          live[g] = 0;
          continue;
        end
        if (first < 0) first = g;
      end
      pass_live = live;
      if (first < 0) begin
        pass_frame = -1;
        foreach (cand[c]) cand[c].predicted = '{default: '{default: 0}};
        return;
      end

      pass_frame = chosen[first].frame;
      pass_index = chosen[first].index;
      pass_sof = chosen[first].sof;
      for (int g = 0; g < GROUPS; g++) begin
        if (!live[g]) continue;
        if (chosen[g].frame != pass_frame || chosen[g].index != pass_index ||
            chosen[g].sof != pass_sof)
          fail($sformatf("pass at %0.3f ns joins set %0d.%0d of group %0d with set %0d.%0d of group %0d",
                         t_pins, chosen[g].frame, chosen[g].index, g, pass_frame, pass_index,
                         first));
        if (member[g] == MEMBER_WAIT && !pass_sof)
          fail($sformatf("group %0d joins at %0.3f ns in a pass that is not a frame start", g, t_pins));
      end
      if (pass_sof && any_in) join_wait_check(chosen, live);
      if (pass_frame < frame_floor || pass_frame == forbid_frame && pass_index >= forbid_index)
        fail($sformatf("pass at %0.3f ns of set %0d.%0d, from a frame that should have been discarded",
                       t_pins, pass_frame, pass_index));

      for (int g = 0; g < GROUPS; g++) begin
        if (live[g]) continue;
        if (member[g] == MEMBER_IN) begin
          if (!loose[g])
            fail($sformatf("group %0d is missing from the pass at %0.3f ns", g, t_pins));
          member[g] = eligible(g) ? MEMBER_WAIT : MEMBER_OUT;
        end
        if (member[g] == MEMBER_WAIT && pass_sof && !loose[g])
          for (int i = 0; i < fifo[g].size(); i++)
            if (fifo[g][i].sof && fifo[g][i].frame == pass_frame &&
                fifo[g][i].done <= t - 4.0 * core_period &&
                fifo[g][i].done > t - HOLD_JOIN * core_period)
              fail($sformatf("group %0d holds the frame start of frame %0d but did not join at %0.3f ns",
                             g, pass_frame, t_pins));
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (live[g]) begin
          member[g] = MEMBER_IN;
          resync[g] = 0;
        end
        for (int b = 0; b < BEAMS; b++) x[g][b] = live[g] ? chosen[g].pixel[b] : 0;
      end

      if (!frames.exists(pass_frame)) begin
        fail($sformatf("frame %0d has no sequencer record", pass_frame));
        return;
      end
      info = frames[pass_frame];
      learn = (info.kind == 1 || info.kind == 2);

      // Offers still young at a frame start fork the candidates: each
      // partition's queue may have been served up to any point before the swap.
      foreach (cand[c]) begin
        xtc_state base = cand[c];
        // While a coefficient write is in flight the offers wait, so that
        // its acknowledge can place it among them.
        if (!write_pending) begin
          string note = base.apply_offers_before(t - OFFER_WINDOW * core_period);
          if (note != "") fail(note);
        end
        if (!pass_sof || base.load_open || base.deferred.size() == 0 ||
            !(base.state inside {BANK_EQUAL, BANK_NEWER})) begin
          next.push_back(base);
          continue;
        end
        begin
          int counts[GROUPS];
          int total = 1;
          foreach (counts[g]) counts[g] = 0;
          foreach (base.deferred[i]) counts[base.deferred[i].group]++;
          foreach (counts[g]) total *= counts[g] + 1;
          for (int combo = 0; combo < total; combo++) begin
            xtc_state variant = (combo == total - 1) ? base : base.clone();
            int rest = combo;
            int served[GROUPS];
            offer later[$];
            foreach (served[g]) begin
              served[g] = rest % (counts[g] + 1);
              rest /= counts[g] + 1;
            end
            foreach (variant.deferred[i]) begin
              offer o = variant.deferred[i];
              if (served[o.group] > 0) begin
                string n = variant.apply_offer(o);
                if (n != "") fail(n);
                served[o.group]--;
              end else
                later.push_back(o);
            end
            variant.deferred = later;
            if (total > 1) variant.story = {variant.story, $sformatf(" offers%0d", combo)};
            next.push_back(variant);
          end
        end
      end
      cand = next;

      // A coefficient write in flight may land on either side of a swap.
      if (pass_sof && write_pending) begin
        next.delete();
        foreach (cand[c]) begin
          if (!cand[c].write_done && !cand[c].load_open &&
              cand[c].state inside {BANK_EQUAL, BANK_NEWER}) begin
            xtc_state early = cand[c].clone();
            string n = early.reg_write(write_addr, write_data);
            if (n != "") fail(n);
            early.write_done = 1;
            early.story = {early.story, " write-before-swap"};
            next.push_back(early);
            cand[c].story = {cand[c].story, " write-after-swap"};
          end
          next.push_back(cand[c]);
        end
        cand = next;
      end

      if (cand.size() > MAX_CANDIDATES)
        fail($sformatf("%0d candidate states are open at %0.3f ns", cand.size(), t_pins));

      foreach (cand[c]) begin
        string note;
        void'(cand[c].swap_now(pass_sof));
        note = cand[c].run_pass(x, live, info.zone, learn, info.blank, t);
        if (note != "") fail(note);
        cand[c].failed = 0;
      end

      // A FIFO that drops a set and goes on pairs the group's next set with the others' sets.
      if (shift_group >= 0 && live[shift_group] && fifo[shift_group].size() > 0 &&
          fifo[shift_group][0].frame == pass_frame) begin
        x[shift_group] = fifo[shift_group][0].pixel;
        shift_index = fifo[shift_group][0].index;
        cand[0].predict(x, live, info.zone, shift_predicted);
        shift_ready = 1;
      end
    endfunction

    // Frame-start wait
    // Called before the members change. The pass may wait for a waiting group only up to about 17
    // cycles past the first included frame start, and one that lags by no more than the window
    // must be in it.
    function void join_wait_check(pix_set chosen[GROUPS], bit [3:0] live);
      bit found = 0;
      start_waiting = 0;
      for (int g = 0; g < GROUPS; g++)
        if (live[g] && member[g] == MEMBER_IN && (!found || chosen[g].done < start_first)) begin
          start_first = chosen[g].done;
          found = 1;
        end
      start_frame = found ? pass_frame : -1;
      if (!found) return;
      for (int g = 0; g < GROUPS; g++) begin
        if (member[g] != MEMBER_WAIT || loose[g]) continue;
        if (live[g]) begin
          if (chosen[g].done > start_first + JOIN_LATEST * core_period)
            fail($sformatf("a frame-start pass waited for group %0d, with its frame start %0.2f ns after the others'",
                           g, chosen[g].done - start_first));
          continue;
        end
        start_waiting[g] = 1;
        for (int i = 0; i < fifo[g].size(); i++)
          if (fifo[g][i].sof && fifo[g][i].frame == pass_frame) late_start_check(g, fifo[g][i]);
      end
    endfunction

    // One observed pixel of the pass; returns 1 when some candidate agrees.
    function bit pass_pixel(int g, int b, int seen, output int expected);
      bit any = 0;
      expected = cand[0].predicted[g][b];
      foreach (cand[c]) begin
        if (cand[c].failed) continue;
        if (cand[c].predicted[g][b] == seen) begin
          any = 1;
        end
      end
      if (any) foreach (cand[c]) if (cand[c].predicted[g][b] != seen) cand[c].failed = 1;
      pixels_checked++;
      return any;
    endfunction

    function void pass_end();
      xtc_state kept[$];
      foreach (cand[c]) if (!cand[c].failed) kept.push_back(cand[c]);
      if (kept.size() > 0) cand = kept;
      foreach (cand[c]) cand[c].failed = 0;
      if (cand.size() > 1) merge();
    endfunction

    function void merge();
      xtc_state kept[$];
      string seen[string];
      foreach (cand[c]) begin
        string key = cand[c].signature();
        if (seen.exists(key)) continue;
        seen[key] = "";
        kept.push_back(cand[c]);
      end
      cand = kept;
    endfunction

    // Applies every offer still queued (the bench calls it at quiet times).
    function void settle();
      foreach (cand[c]) begin
        string note = cand[c].apply_offers_before(1.0e18);
        if (note != "") fail(note);
      end
    endfunction

    function void flyback(int cycles);
      settle();
      foreach (cand[c]) begin
        string note = cand[c].flyback(cycles);
        if (note != "") fail(note);
      end
    endfunction

    // REGISTER PORT
    function void write_issue(bit [15:0] addr, bit [31:0] data);
      if (!addr[15]) return;
      write_pending = 1;
      write_addr = addr;
      write_data = data;
      foreach (cand[c]) cand[c].write_done = 0;
    endfunction

    // The acknowledge of a write; a coefficient write may meet queued offers
    // of its own row, in either order.
    function void write_ack(bit [15:0] addr, bit [31:0] data);
      xtc_state next[$];
      bit [3:0] ctrl_before = cand[0].group_en;
      foreach (cand[c]) begin
        xtc_state base = cand[c];
        int same[$];
        if (base.write_done && write_pending && addr == write_addr) begin
          next.push_back(base);
          continue;
        end
        if (addr[15])
          foreach (base.deferred[i])
            if (base.deferred[i].group == addr[13:12] &&
                base.deferred[i].zone * BEAMS + base.deferred[i].beam == addr[11:4])
              same.push_back(i);
        if (same.size() == 0 || addr[14] || addr[3:0] >= TAPS) begin
          string note = base.reg_write(addr, data);
          if (note != "") fail(note);
          next.push_back(base);
          continue;
        end
        for (int ahead = 0; ahead <= same.size(); ahead++) begin
          xtc_state variant = base.clone();
          string note;
          int last = (ahead == 0) ? -1 : same[ahead - 1];
          offer later[$];
          foreach (variant.deferred[i]) begin
            if (i <= last) begin
              string n = variant.apply_offer(variant.deferred[i]);
              if (n != "") fail(n);
            end else
              later.push_back(variant.deferred[i]);
          end
          variant.deferred = later;
          note = variant.reg_write(addr, data);
          if (note != "") fail(note);
          variant.story = {variant.story, $sformatf(" write-after-%0d-offers", ahead)};
          next.push_back(variant);
        end
      end
      cand = next;
      if (addr[15]) write_pending = 0;
      if (addr == ADDR_CTRL && cand[0].group_en != ctrl_before)
        set_group_enable(cand[0].group_en);
    endfunction

    // A register read; returns 1 when the value fits some candidate.
    function bit read_check(bit [15:0] addr, bit [31:0] seen, output bit [31:0] expected);
      bit any = 0;
      expected = 0;
      foreach (cand[c]) begin
        bit [31:0] value;
        void'(cand[c].reg_expect(addr, seen, value));
        if (c == 0) expected = value;
        cand[c].failed = (value != seen);
        if (!cand[c].failed) any = 1;
      end
      if (any) pass_end();
      else foreach (cand[c]) cand[c].failed = 0;
      return any;
    endfunction

    // STATUS without COPY_ROW, which the bench checks on its own
    function bit [31:0] status_expect(int c);
      bit [31:0] value = 0;
      value[1:0] = cand[c].state;
      value[2] = cand[c].active[0];
      for (int g = 0; g < GROUPS; g++) begin
        value[4 + g] = (member[g] == MEMBER_IN);
        value[8 + g] = pix_up[g];
      end
      return value;
    endfunction

    function bit status_check(bit [31:0] seen, output bit [31:0] expected);
      bit any = 0;
      foreach (cand[c]) begin
        bit [31:0] value = status_expect(c);
        if (c == 0) expected = value;
        cand[c].failed = ((seen & 32'h0000_0FFF) != value);
        if (!cand[c].failed) any = 1;
      end
      if (any) pass_end();
      else foreach (cand[c]) cand[c].failed = 0;
      return any;
    endfunction

    // Forks every candidate on whether a write interrupted by a reset landed.
    function void fork_write(bit [15:0] addr, bit [31:0] data);
      xtc_state next[$];
      foreach (cand[c]) begin
        xtc_state landed = cand[c].clone();
        string note = landed.reg_write(addr, data);
        if (note != "") fail(note);
        landed.story = {landed.story, " interrupted-write-landed"};
        next.push_back(cand[c]);
        next.push_back(landed);
      end
      cand = next;
    endfunction

    function void expect_frame_loss();
      foreach (cand[c]) cand[c].count_up(cand[c].frames_lost);
      for (int g = 0; g < GROUPS; g++) if (member[g] == MEMBER_IN) resync[g] = 1;
    endfunction

    function int candidates();
      return cand.size();
    endfunction
  endclass

endpackage
