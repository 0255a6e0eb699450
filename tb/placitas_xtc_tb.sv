`timescale 1ns/1ps
module placitas_xtc_tb;
  import xtc_pkg::*;
  import xtc_model_pkg::*;

  localparam int  MODE_RANDOM  = 0;
  localparam int  MODE_CONST   = 1;
  localparam int  MODE_HIGH    = 2;
  localparam int  MODE_LOW     = 3;
  localparam int  MODE_IMPULSE = 4;
  localparam int  MODE_SINGLE  = 5;   // const_level in the first sample of a set, zero after it

  localparam int  STYLE_NORMAL = 0;
  localparam int  STYLE_EDGE   = 1;

  localparam real ADC_DELAY    = 0.92;   // inside the 0.90 to 2.10 ns data window
  localparam real REG_DELAY    = 0.5;
  localparam real PIX_PERIOD   = 2.0;
  localparam real REG_PERIOD   = 10.0;
  localparam int  MAX_MESSAGES = 40;

  // RUN SETTINGS
  string   test_name = "workload";
  int      seed = 1;
  real     core_period = 0.8889;
  real     core_high = 0.444;
  real     core_low = 0.445;
  real     pix_phase[GROUPS];
  real     pix_period[GROUPS];
  real     reg_phase = 0.0;
  real     watchdog_us = 400.0;
  bit      clocks_go = 0;
  bit      tests_go = 0;
  bit [31:0] rng_state = 32'h1234_5678;

  // CLOCKS AND RESETS
  logic    core_clk = 0;
  logic    reg_clk = 0;
  logic    pix_clk [GROUPS];
  logic    core_rst_n;
  logic    reg_rst_n;
  logic    pix_rst_n [GROUPS];

  // DESIGN PORTS
  logic [191:0]         adc_data [GROUPS];
  logic                 adc_valid [GROUPS];
  logic                 adc_sof [GROUPS];
  logic [63:0]          seq_blank;
  logic [3:0]           seq_zone;
  logic [1:0]           seq_kind;
  logic                 seq_flyback;
  logic [OUT_W-1:0]     pixel_data [GROUPS];
  logic                 pixel_valid [GROUPS];
  logic                 cfg_req;
  logic                 cfg_we;
  logic [15:0]          cfg_addr;
  logic [31:0]          cfg_wdata;
  logic                 cfg_ack;
  logic [31:0]          cfg_rdata;
  logic                 scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  placitas_xtc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .pix_clk0     (pix_clk[0]),
    .pix_rst0_n   (pix_rst_n[0]),
    .adc0_data    (adc_data[0]),
    .adc0_valid   (adc_valid[0]),
    .adc0_sof     (adc_sof[0]),
    .pix_clk1     (pix_clk[1]),
    .pix_rst1_n   (pix_rst_n[1]),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid[1]),
    .adc1_sof     (adc_sof[1]),
    .pix_clk2     (pix_clk[2]),
    .pix_rst2_n   (pix_rst_n[2]),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid[2]),
    .adc2_sof     (adc_sof[2]),
    .pix_clk3     (pix_clk[3]),
    .pix_rst3_n   (pix_rst_n[3]),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid[3]),
    .adc3_sof     (adc_sof[3]),
    .seq_blank    (seq_blank),
    .seq_zone     (seq_zone),
    .seq_kind     (seq_kind),
    .seq_flyback  (seq_flyback),
    .pixel0_data  (pixel_data[0]),
    .pixel0_valid (pixel_valid[0]),
    .pixel1_data  (pixel_data[1]),
    .pixel1_valid (pixel_valid[1]),
    .pixel2_data  (pixel_data[2]),
    .pixel2_valid (pixel_valid[2]),
    .pixel3_data  (pixel_data[3]),
    .pixel3_valid (pixel_valid[3]),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  xtc_model  model;
  int        errors = 0;
  bit        checking = 0;
  bit        reg_checking = 0;
  bit        core_window = 0;
  realtime   core_window_start = 0;
  realtime   loose_until[GROUPS];
  int        pix_cycle[GROUPS];
  realtime   pix_edge_at[GROUPS];       // the last rising edge
  int        pix_base[GROUPS];          // own count less the line count, set at each line start
  realtime   host_issue = 0;
  realtime   host_ack = 0;
  int        host_cycles = 0;
  int        host_worst = 0;
  bit        latency_check = 1;

  // RANDOM NUMBERS
  // The bench draws from its own generator so that a seed gives the same
  // stimulus in every simulator.
  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_MESSAGES) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  initial begin
    wait (clocks_go);
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    wait (clocks_go);
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // A group's period may change between lines, within the tolerance between groups. Each edge is
  // rounded to the time precision on its own, so that a period finer than the precision (1.9982 ns)
  // holds on average.
  for (genvar g = 0; g < GROUPS; g++) begin : pix_clocks
    initial begin
      real high;
      realtime fall;
      pix_clk[g] = 0;
      wait (clocks_go);
      #(pix_phase[g]);
      fall = $realtime;
      forever begin
        high = $floor(pix_period[g] * 500.0 + 0.5) / 1000.0;
        fall += pix_period[g];
        #(fall - high - $realtime) pix_clk[g] = 1;
        #(fall - $realtime) pix_clk[g] = 0;
      end
    end
  end

  task automatic core_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic reg_cycles(int n);
    repeat (n) @(negedge reg_clk);
  endtask

  // ADC GROUPS
  typedef struct {
    int         cycle;
    bit         valid;
    bit         sof;
    bit [191:0] data;
    int         frame;
    int         index;
  } adc_word_t;

  adc_word_t adc_stream [GROUPS][$];
  realtime   last_sample_time = 0;

  function automatic void drive_adc(int g);
    int values[BEAMS];
    if (adc_stream[g].size() > 0 && adc_stream[g][0].cycle <= pix_cycle[g]) begin
      adc_word_t word = adc_stream[g].pop_front();
      adc_valid[g] = word.valid;
      adc_sof[g] = word.sof;
      adc_data[g] = word.data;
      for (int i = 0; i < BEAMS; i++) values[i] = int'(word.data[12*i +: 12]);
      model.sample(g, word.valid, word.sof, values, word.frame, word.index, $realtime);
      if (word.valid) last_sample_time = $realtime;
    end else begin
      adc_valid[g] = 0;
      adc_sof[g] = rnd() & 1;
      for (int i = 0; i < 6; i++) adc_data[g][32*i +: 32] = rnd();
    end
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : adc_drivers
    always @(posedge pix_clk[g]) begin
      pix_cycle[g] = pix_cycle[g] + 1;
      pix_edge_at[g] = $realtime;
      #(ADC_DELAY);
      drive_adc(g);
    end
  end

  // LINE COUNT
  // Frames are scheduled in one count for all groups. Each group keeps its own edges, and at every
  // line start its count is matched to the line count again, so that periods that differ between
  // groups do not add up from line to line.
  function automatic int line_cycle(int g);
    return pix_cycle[g] - pix_base[g];
  endfunction

  function automatic int latest_pix_cycle();
    int high = 0;
    for (int g = 0; g < GROUPS; g++) if (line_cycle(g) > high) high = line_cycle(g);
    return high;
  endfunction

  task automatic wait_pix(int g, int cycle);
    while (line_cycle(g) < cycle) @(posedge pix_clk[g]);
  endtask

  // The line trigger is the earliest time at which a group reaches line cycle 'start', and every
  // group starts at its own first edge at or after it. With equal periods that edge is cycle
  // 'start' itself in every group.
  function automatic void line_trigger(int start);
    realtime due;
    realtime trigger = 0;
    for (int g = 0; g < GROUPS; g++) begin
      due = pix_edge_at[g] + (start - line_cycle(g)) * pix_period[g];
      if (g == 0 || due < trigger) trigger = due;
    end
    for (int g = 0; g < GROUPS; g++) begin
      int ahead = 0;
      if (trigger > pix_edge_at[g])
        ahead = int'($ceil((trigger - pix_edge_at[g]) / pix_period[g] - 1.0e-6));
      pix_base[g] = pix_cycle[g] + ahead - start;
    end
  endfunction

  // FRAMES
  int        frame_count = 0;
  int        scheduled_frame = -1;
  int        frame_start_cycle = 0;
  int        frame_end_cycle = 0;
  int        lose_sof_group = -1;
  int        stall_group = -1;
  int        stall_set = 0;
  int        stall_sets = 0;
  int        late_group = -1;
  int        late_cycles = 0;
  int        impulse_beam[GROUPS];
  int        const_level[GROUPS][BEAMS];
  int        release_group = -1;        // pix reset released just before its frame
  int        frame_shift[GROUPS];       // pix_clk cycles added to a group's frame start
  bit        waiting_lead = 1;          // groups outside the passes start early

  function automatic int sample_value(int mode, int g, int b, int k);
    case (mode)
      MODE_CONST:   return const_level[g][b];
      MODE_SINGLE:  return (k == 0) ? const_level[g][b] : 0;
      MODE_HIGH:    return 4095;
      MODE_LOW:     return 0;
      MODE_IMPULSE: return (b == impulse_beam[g]) ? 4095 : 0;
      default:      return int'(rnd() % 4096);
    endcase
  endfunction

  task automatic set_sequencer(int kind, int zone, bit [63:0] blank);
    if (seq_kind === kind[1:0] && seq_zone === zone[3:0] && seq_blank === blank) return;
    // Hold the old values for 40 cycles after the last set that uses them.
    while ($realtime < last_sample_time + 48.0 * core_period) @(negedge core_clk);
    @(negedge core_clk);
    seq_kind = kind[1:0];
    seq_zone = zone[3:0];
    seq_blank = blank;
  endtask

  bit flyback_running = 0;

  task automatic flyback(int cycles);
    model.settle();
    @(negedge core_clk);
    seq_flyback = 1;
    flyback_running = 1;
    core_cycles(cycles);
    seq_flyback = 0;
    flyback_running = 0;
    model.flyback(cycles);
    core_cycles(4);
  endtask

  // Frames are delivered by one server process; run_frame posts a request
  // and waits for it.
  typedef struct {
    int        kind;
    int        zone;
    bit [63:0] blank;
    int        sets;
    int        mode;
    int        fly;
    int        drain;
    int        gap;
    int        delay;
    bit        sof_each;                // every set is a frame start
    bit        holes;                   // samples without valid in and between sets
  } frame_request_t;

  frame_request_t frame_requests[$];
  int        frames_posted = 0;
  int        frames_done = 0;

  task automatic run_frame(int kind, int zone, bit [63:0] blank, int sets = 8,
                           int mode = MODE_RANDOM, int fly = 320, int drain = 100,
                           int gap = 8, int delay = 4, bit sof_each = 0, bit holes = 0);
    int ticket = frames_posted;
    frames_posted++;
    frame_requests.push_back('{kind, zone, blank, sets, mode, fly, drain, gap, delay, sof_each, holes});
    while (frames_done <= ticket) @(negedge core_clk);
  endtask

  initial begin : frame_server
    frame_request_t request;
    int id;
    int start;
    int last;
    wait (clocks_go);
    forever begin
      while (frame_requests.size() == 0) @(negedge core_clk);
      request = frame_requests.pop_front();
      id = frame_count;
      last = 0;
      frame_count++;
      set_sequencer(request.kind, request.zone, request.blank);
      model.add_frame(id, request.kind, request.zone, request.blank);
      start = latest_pix_cycle() + request.delay;
      if (frame_end_cycle + request.gap > start) start = frame_end_cycle + request.gap;
      line_trigger(start);
      for (int g = 0; g < GROUPS; g++) begin
        // Groups outside the passes start three cycles early, so that their
        // frame start is held when the others arrive.
        automatic int cycle = start + ((model.member[g] == MEMBER_IN || !waiting_lead) ? 3 : 0) +
                              ((g == late_group) ? late_cycles : 0) + frame_shift[g];
        for (int s = 0; s < request.sets; s++) begin
          if (g == stall_group && s >= stall_set && s < stall_set + stall_sets) begin
            cycle += SET_SAMPLES;
            continue;
          end
          for (int k = 0; k < SET_SAMPLES; k++) begin
            adc_word_t word;
            if (request.holes)
              for (int n = 0; n < holes_before(s, k); n++) begin
                adc_word_t hole;
                hole.cycle = cycle + pix_base[g];
                hole.valid = 0;
                hole.sof = (n == 0);
                hole.frame = id;
                hole.index = s;
                for (int i = 0; i < 6; i++) hole.data[32*i +: 32] = rnd();
                adc_stream[g].push_back(hole);
                cycle++;
              end
            word.cycle = cycle + pix_base[g];
            word.valid = 1;
            word.sof = ((s == 0 || request.sof_each) && k == 0 && g != lose_sof_group);
            word.frame = id;
            word.index = s;
            for (int b = 0; b < BEAMS; b++)
              word.data[12*b +: 12] = 12'(sample_value(request.mode, g, b, k));
            adc_stream[g].push_back(word);
            cycle++;
          end
        end
        if (cycle > last) last = cycle;
      end
      frame_start_cycle = start;
      frame_end_cycle = last;
      scheduled_frame = id;
      if (release_group >= 0) begin
        automatic int g = release_group;
        release_group = -1;
        fork
          begin
            wait_pix(g, start - 1);
            #(PIX_PERIOD * 0.75);
            pix_rst_n[g] = 1;
            model.pix_reset(g, 0);
          end
        join_none
      end
      for (int g = 0; g < GROUPS; g++) wait_pix(g, last + 1);
      core_cycles(request.drain);
      if (request.fly > 0) flyback(request.fly);
      frames_done++;
    end
  end

  // Samples without valid, the same in every group, so that no group falls behind: two before the
  // frame start and between sets, one after the first sample of a set and some in the middle. The
  // first sample of each gap carries adc_sof.
  function automatic int holes_before(int set, int k);
    case (set % 4)
      0:       return (k == 0) ? 2 : 0;
      1:       return (k == 1) ? 1 : 0;
      2:       return (k == 3 || k == 6) ? 1 : 0;
      default: return (k == 0 || k == 5) ? 2 : 0;
    endcase
  endfunction

  task automatic wait_scheduled(int id);
    while (scheduled_frame < id) @(negedge core_clk);
  endtask

  function automatic bit [63:0] random_blank(int most, bit [3:0] groups);
    bit [63:0] mask = 0;
    for (int g = 0; g < GROUPS; g++) begin
      int n;
      if (!groups[g]) continue;
      n = rnd_range(1, most);
      for (int i = 0; i < n; i++) mask[g * BEAMS + rnd_range(0, BEAMS - 1)] = 1;
    end
    return mask;
  endfunction

  // OUTPUT CHECKS
  bit        in_pass = 0;
  int        pass_beam = 0;
  bit [3:0]  pass_live = 0;
  realtime   pass_seen = 0;
  int        pass_misses = 0;
  int        shift_misses = 0;
  int        quiet_frame = -1;          // pixel misses of this frame are recorded, not failed
  string     quiet_first = "";
  int        record_from = -1;          // passes of frames from this one on are recorded

  always @(negedge core_clk) begin
    if (checking) check_outputs();
    count_pixels();
  end

  function automatic void check_outputs();
    bit [3:0] valid = 0;
    bit       cut;
    for (int g = 0; g < GROUPS; g++) begin
      model.loose[g] = ($realtime < loose_until[g]);
      if ($isunknown(pixel_valid[g])) fail($sformatf("pixel%0d_valid is unknown", g));
      else valid[g] = pixel_valid[g];
      if (!valid[g] && pixel_data[g] !== '0)
        fail($sformatf("pixel%0d_data is %h while not valid", g, pixel_data[g]));
    end
    if ($isunknown(scan_out)) fail("scan_out is unknown");

    if (!in_pass && valid != 0) begin
      if (core_window && $realtime > core_window_start + 6.0 * core_period)
        fail("a pass starts while the core is in reset");
      model.pass_begin(valid, $realtime);
      pass_live = model.pass_live;
      pass_seen = $realtime;
      pass_misses = 0;
      shift_misses = 0;
      in_pass = 1;
      pass_beam = 0;
      place_window();
    end
    if (!in_pass) return;

    // A core reset may cut a pass short.
    cut = core_window && (valid == 0);
    if (cut) begin
      in_pass = 0;
      return;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (!pass_live[g]) begin
        if (valid[g])
          fail($sformatf("group %0d is valid outside the pass that started at %0.3f ns", g, pass_seen));
        continue;
      end
      if (!valid[g]) begin
        fail($sformatf("group %0d stops at beam %0d of set %0d.%0d", g, pass_beam,
                       model.pass_frame, model.pass_index));
        continue;
      end
      if ($isunknown(pixel_data[g])) begin
        fail($sformatf("pixel%0d_data is unknown at beam %0d", g, pass_beam));
        continue;
      end
      begin
        int seen = int'($signed(pixel_data[g]));
        int predicted;
        if (!model.pass_pixel(g, pass_beam, seen, predicted)) begin
          string text = $sformatf("group %0d beam %0d of set %0d.%0d: expected %0d, seen %0d", g,
                                  pass_beam, model.pass_frame, model.pass_index, predicted, seen);
          pass_misses++;
          if (model.pass_frame != quiet_frame) fail(text);
          else if (quiet_first == "") quiet_first = $sformatf("at %0.3f ns, %s", $realtime, text);
        end
        if (model.shift_ready && seen != model.shift_predicted[g][pass_beam]) shift_misses++;
      end
    end
    pass_beam++;
    if (pass_beam == BEAMS) begin
      if (record_from >= 0 && model.pass_frame >= record_from) record_pass();
      model.pass_end();
      in_pass = 0;
    end
  endfunction

  // PASS RECORDS
  // The passes of chosen frames are kept for the overflow checks. A pass shows which set of the
  // model's shift group it took: the set that the model pairs, or the next one in that group's FIFO.
  typedef struct {
    realtime  start;
    int       frame;
    int       index;
    bit [3:0] live;
    int       misses;
    int       taken;                    // set of the shift group, -1 when neither fits
  } pass_record_t;

  pass_record_t records[$];

  function automatic void record_pass();
    pass_record_t record;
    int g = model.shift_group;
    record.start = pass_seen - 7.0 * core_period;
    record.frame = model.pass_frame;
    record.index = model.pass_index;
    record.live = pass_live;
    record.misses = pass_misses;
    record.taken = -1;
    if (g >= 0 && pass_live[g]) begin
      if (pass_misses == 0) record.taken = model.pass_index;
      else if (model.shift_ready && shift_misses == 0) record.taken = model.shift_index;
    end
    records.push_back(record);
  endfunction

  function automatic void bench_fail(string check, string text);
    errors++;
    $display("BENCH FAIL %s: %s", check, text);
  endfunction

  // THROUGHPUT
  // Valid pixels are counted at the pins in every core_clk cycle, over the streaming part of a run
  // and over a window of whole set periods. The window opens in the middle of the gap before a
  // chosen pass, so that the pass grid may move by a cycle against it at either end.
  localparam real SET_PERIOD = SET_SAMPLES * PIX_PERIOD;

  int      window_frame = -1;
  int      window_set = 0;
  int      window_sets = 0;
  realtime window_from = 0;
  realtime window_to = 0;
  bit      window_closed = 0;
  int      window_pixels = 0;
  bit      streaming = 0;
  realtime stream_from = 0;
  realtime stream_to = 0;
  int      stream_pixels = 0;

  function automatic void place_window();
    if (window_to == 0 && model.pass_frame == window_frame && model.pass_index == window_set) begin
      window_from = $realtime - 1.5 * core_period;
      window_to = window_from + window_sets * SET_PERIOD;
    end else if (window_to > 0 && !window_closed && $realtime > window_to) begin
      window_closed = 1;
      if (model.pass_frame != window_frame)
        fail($sformatf("the window ends at %0.3f ns after its frame %0d", window_to, window_frame));
    end
  endfunction

  function automatic void count_pixels();
    int seen = 0;
    for (int g = 0; g < GROUPS; g++) if (pixel_valid[g] === 1'b1) seen++;
    if (streaming) stream_pixels += seen;
    if ($realtime >= window_from && $realtime < window_to) window_pixels += seen;
  endfunction

  function automatic real beam_rate(int pixels, realtime from, realtime to);
    if (to <= from) return 0.0;
    return pixels / real'(GROUPS * BEAMS) / (to - from) * 1000.0;
  endfunction

  logic    ack_sampled = 1'b0;
  realtime ack_rise = 0;

  always @(posedge cfg_ack) ack_rise = $realtime;

  always @(negedge reg_clk) begin
    ack_sampled <= cfg_ack;
    if (reg_checking && reg_rst_n === 1'b1 && $isunknown(cfg_ack)) fail("cfg_ack is unknown");
  end

  // REGISTER PORT HOST
  // One server process runs every transfer in order; the tasks below post a
  // request and wait for its number to be served.
  localparam int HOST_WRITE     = 0;
  localparam int HOST_READ      = 1;
  localparam int HOST_RAW_WRITE = 2;
  localparam int HOST_RAW_READ  = 3;

  typedef struct {
    int        op;
    bit [15:0] addr;
    bit [31:0] data;
    int        limit;
  } host_request_t;

  host_request_t host_requests[$];
  int        host_posted = 0;
  int        host_served = 0;
  bit [31:0] host_result[int];
  realtime   host_issue_at[int];
  realtime   host_ack_at[int];

  function automatic int post_access(int op, bit [15:0] addr, bit [31:0] data, int limit);
    int ticket = host_posted;
    host_posted++;
    host_requests.push_back('{op, addr, data, limit});
    return ticket;
  endfunction

  task automatic wait_access(int ticket);
    while (host_served <= ticket) @(negedge reg_clk);
    host_issue = host_issue_at[ticket];
    host_ack = host_ack_at[ticket];
  endtask

  initial begin : host_server
    host_request_t request;
    bit [31:0] rdata;
    bit [31:0] expected;
    int n;
    wait (clocks_go);
    forever begin
      // A request posted in one reg_clk cycle is driven at the next rising edge.
      @(posedge reg_clk);
      if (host_requests.size() == 0 || ack_sampled !== 1'b0) continue;
      request = host_requests.pop_front();
      if (request.op == HOST_WRITE) model.write_issue(request.addr, request.data);
      #(REG_DELAY);
      cfg_we = (request.op == HOST_WRITE || request.op == HOST_RAW_WRITE);
      cfg_addr = request.addr;
      cfg_wdata = request.data;
      cfg_req = 1;
      host_issue_at[host_served] = $realtime;
      n = 0;
      do begin
        @(negedge reg_clk);
        n++;
      end while (cfg_ack !== 1'b1 && n < request.limit);
      host_cycles = n;
      host_ack_at[host_served] = $realtime;
      rdata = cfg_rdata;
      if (cfg_ack !== 1'b1) begin
        fail($sformatf("no acknowledge for a transfer of %h in %0d reg_clk cycles", request.addr,
                       request.limit));
        rdata = 0;
      end
      @(posedge reg_clk);
      #(REG_DELAY);
      cfg_req = 0;
      cfg_we = 1'(rnd());
      cfg_addr = 16'(rnd());
      cfg_wdata = rnd();
      n = 0;
      do begin
        @(negedge reg_clk);
        n++;
      end while (cfg_ack !== 1'b0 && n < 60);
      if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stays high after the transfer of %h", request.addr));

      if (host_cycles > host_worst) host_worst = host_cycles;
      if (latency_check && plain_register(request.addr) && host_cycles > 11)
        fail($sformatf("access to %h took %0d reg_clk cycles", request.addr, host_cycles));
      case (request.op)
        HOST_WRITE: begin
          if (rdata !== 0) fail($sformatf("a write of %h returned read data %h", request.addr, rdata));
          model.write_ack(request.addr, request.data);
        end
        HOST_READ: begin
          if ($isunknown(rdata)) fail($sformatf("read of %h returned %h", request.addr, rdata));
          else if (request.addr == ADDR_STATUS) check_status(rdata);
          else if (!model.read_check(request.addr, rdata, expected))
            fail($sformatf("read of %h: expected %h, seen %h", request.addr, expected, rdata));
        end
        default: ;
      endcase
      host_result[host_served] = rdata;
      host_served++;
    end
  end

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data, input int limit = 200);
    wait_access(post_access(HOST_WRITE, addr, data, limit));
  endtask

  task automatic reg_check(input bit [15:0] addr, input int limit = 200);
    wait_access(post_access(HOST_READ, addr, 0, limit));
  endtask

  task automatic reg_raw(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                         output bit [31:0] rdata, input int limit = 200);
    int ticket = post_access(we ? HOST_RAW_WRITE : HOST_RAW_READ, addr, wdata, limit);
    wait_access(ticket);
    rdata = host_result[ticket];
  endtask

  function automatic bit plain_register(bit [15:0] addr);
    return !addr[15] && !(addr >= ADDR_DARK && addr < ADDR_DARK + GROUPS * BEAMS);
  endfunction

  function automatic void check_status(bit [31:0] seen);
    bit [31:0] expected;
    int row = seen[24:16];
    // While a flyback runs the copy may already have ended.
    if (flyback_running && model.cand[0].state == BANK_OLDER && seen[1:0] == BANK_EQUAL)
      seen[1:0] = BANK_OLDER;
    if (!model.status_check(seen, expected))
      fail($sformatf("STATUS: expected %h in bits 11:0, seen %h", expected, seen));
    if ((seen & 32'hFE00_F008) != 0) fail($sformatf("STATUS has unused bits set: %h", seen));
    if (row > ROWS) fail($sformatf("STATUS.COPY_ROW is %0d", row));
    if (model.cand[0].state == BANK_OLDER && !flyback_running) begin
      int progress = model.cand[0].copy_row;
      if (row > progress + 2 || row + 6 < progress)
        fail($sformatf("STATUS.COPY_ROW is %0d after %0d flyback cycles", row, progress));
    end
  endfunction

  function automatic bit [15:0] coef_addr(int role, int g, int zone, int beam, int tap);
    return {1'b1, role[0], g[1:0], zone[3:0], beam[3:0], tap[3:0]};
  endfunction

  task automatic check_counters();
    model.settle();
    reg_check(ADDR_FRAMES_LOST);
    reg_check(ADDR_LMS_APPLIED);
    reg_check(ADDR_LMS_DROPPED);
    reg_check(ADDR_PARITY_ERRS);
    reg_check(ADDR_SWAPS);
  endtask

  task automatic check_row(int role, int g, int zone, int beam);
    for (int tap = 0; tap < TAPS; tap++) reg_check(coef_addr(role, g, zone, beam, tap));
  endtask

  // COEFFICIENT LOADS
  // Across these eight words every radix-4 digit of a coefficient takes each of its codes. The even
  // beams of the edge style step through them, one word further at each tap, so that every digit of
  // every tap is multiplied with each code in some beam.
  localparam int DIGIT_WORDS[8] = '{1252, -2007, -650, 443, 1740, -1535, -162, 915};

  function automatic int coef_pattern(int style, int beam, int tap);
    int k = tap - HALF;
    if (style == STYLE_EDGE && beam % 4 == 1) return 2047;
    if (style == STYLE_EDGE && beam % 4 == 3) return -2048;
    if (style == STYLE_EDGE) return DIGIT_WORDS[(beam / 2 + tap) % 8];
    if (k == 0) return 1024 + rnd_range(-192, 191);
    if (k == 1 || k == -1) return rnd_range(-160, 159);
    if (k == 2 || k == -2) return rnd_range(-64, 63);
    return rnd_range(-24, 23);
  endfunction

  task automatic load_zone(int zone, bit [3:0] groups, int style = STYLE_NORMAL);
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g]) continue;
      for (int b = 0; b < BEAMS; b++)
        for (int tap = 0; tap < TAPS; tap++)
          reg_write(coef_addr(0, g, zone, b, tap), coef_pattern(style, b, tap) & 32'hFFF);
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_window = 1;
    core_window_start = $realtime;
    core_rst_n = 0;
    model.core_reset();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    fork
      begin
        core_cycles(12);
        core_window = 0;
      end
    join_none
  endtask

  task automatic assert_pix_reset(int g);
    pix_rst_n[g] = 0;
    model.pix_reset(g, 1);
    loose_until[g] = $realtime + 80.0 * core_period;
  endtask

  task automatic release_pix_reset(int g);
    pix_rst_n[g] = 1;
    model.pix_reset(g, 0);
  endtask

  // Every reset at once; the start state before it is not judged.
  task automatic start_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int g = 0; g < GROUPS; g++) pix_rst_n[g] = 0;
    assert_core_reset();
    for (int g = 0; g < GROUPS; g++) model.pix_reset(g, 1);
    #(20.0);
    checking = 1;
    reg_checking = 1;
    #(40.0);
    for (int g = 0; g < GROUPS; g++) release_pix_reset(g);
    #(rnd_range(0, 5000) / 1000.0);
    reg_rst_n = 1;
    #(rnd_range(0, 5000) / 1000.0);
    release_core_reset();
    reg_cycles(2);
    // The design's own assertions are judged only once every reset has acted.
    $asserton;
  endtask

  task automatic enable(bit [3:0] groups, bit lms = 0, bit load_open = 0);
    reg_write(ADDR_CTRL, {26'd0, load_open, lms, groups});
    core_cycles(24);
  endtask

  // Reset, step size, one zone of coefficients, and a first frame that swaps
  // them in and copies them to the other bank.
  task automatic warm_up(int zone, int step, bit lms, int style = STYLE_NORMAL,
                         bit darks = 0);
    start_up();
    reg_check(ADDR_ID);
    if (darks)
      for (int n = 0; n < GROUPS * BEAMS; n++) reg_write(ADDR_DARK + n, rnd_range(0, 400));
    reg_write(ADDR_STEP, step);
    load_zone(zone, 4'hF, style);
    enable(4'hF, lms);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);
    reg_check(ADDR_STATUS);
  endtask

  // THE RUNS
  // Lines of the raster scan
  // Twelve lines in two rounds of the frame mix, each followed by the shortest flyback. In the first
  // round the pix_clk periods differ within the tolerance between groups and the slowest paces the
  // passes. In the second every period is 2 ns, and the window lies in its calibration line, which
  // carries the LMS updates.
  localparam int LINE_SETS = 256;
  localparam int FLYBACK   = 290;

  task automatic test_workload();
    int        zone = rnd_range(0, 15);
    int        step = rnd_range(32, 36);
    int        kinds[12] = '{0, 1, 0, 0, 2, 0, 0, 1, 3, 0, 2, 0};
    real       slow[GROUPS] = '{2.000, 2.001, 2.002, 2.002};
    int        turn = rnd_range(0, GROUPS - 1);
    bit [63:0] blank;
    int        next;
    int        applied;
    int        dropped;
    warm_up(zone, step, 1, STYLE_NORMAL, 1);

    window_frame = frame_count + 10;
    window_set = 32;
    window_sets = 192;
    streaming = 1;
    stream_from = $realtime;
    for (int line = 0; line < 12; line++) begin
      blank = random_blank(3, 4'hF);
      for (int g = 0; g < GROUPS; g++)
        pix_period[g] = (line < 6) ? slow[(g + turn) % GROUPS] : PIX_PERIOD;
      if (line == 0 || line == 10) show_clocks(line);
      next = frame_count;
      applied = model.cand[0].lms_applied;
      dropped = model.cand[0].lms_dropped;
      fork
        run_frame(kinds[line], zone, blank, LINE_SETS, MODE_RANDOM, FLYBACK, 0, 8, 1);
        line_traffic(next, line, zone, blank);
      join
      if (kinds[line] inside {1, 2})
        $display("line %0d, kind %0d: %0d updates applied, %0d dropped", line, kinds[line],
                 model.cand[0].lms_applied - applied, model.cand[0].lms_dropped - dropped);
    end
    stream_to = $realtime;
    streaming = 0;

    check_counters();
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < BEAMS; b++)
        if (blank[g * BEAMS + b]) begin
          check_row(0, g, zone, b);
          check_row(1, g, zone, b);
          break;
        end
    reg_check(ADDR_STATUS);

    if (!window_closed) fail("the throughput window was not placed in a streaming line");
    $display("window: %0d valid pixels in %0.3f ns; run: %0d in %0.3f ns", window_pixels,
             window_to - window_from, stream_pixels, stream_to - stream_from);
    $display("FIGURE window_from_ns %0.3f", window_from);
    $display("FIGURE window_to_ns %0.3f", window_to);
    $display("FIGURE beam_mpixel_per_s %0.2f", beam_rate(window_pixels, window_from, window_to));
    $display("FIGURE run_beam_mpixel_per_s %0.2f", beam_rate(stream_pixels, stream_from, stream_to));
  endtask

  function automatic void show_clocks(int line);
    string text = "";
    for (int g = 0; g < GROUPS; g++) begin
      real lag = pix_edge_at[g] - pix_edge_at[0];
      lag -= PIX_PERIOD * $floor(lag / PIX_PERIOD);
      text = {text, $sformatf(" %0.3f/%0.3f", pix_period[g], lag)};
    end
    $display("line %0d, pix_clk period/edge after group 0's, ns:%s", line, text);
  endfunction

  // Register traffic while a line streams
  // It starts after set 40, inside the throughput window, and ends well before the flyback, so
  // that the flyback copy finds the banks free. The coefficient reads take a row that no update of
  // the line touches.
  task automatic line_traffic(int id, int line, int zone, bit [63:0] blank);
    int g = rnd_range(0, GROUPS - 1);
    int b = rnd_range(0, BEAMS - 1);
    int tap = rnd_range(0, TAPS - 1);
    realtime took;
    while (blank[g * BEAMS + b]) b = (b + 1) % BEAMS;
    wait_scheduled(id);
    wait_pix(g, frame_start_cycle + 3 + 40 * SET_SAMPLES);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DARK + g * BEAMS + rnd_range(0, BEAMS - 1));
    reg_check(coef_addr(1, g, zone, b, tap));
    reg_check(coef_addr(0, g, zone, b, tap));

    // The line after a swap starts in OLDER, so the write waits for a copy between the passes.
    if (line == 2) begin
      if (model.cand[0].state != BANK_OLDER) fail("the write meant for OLDER finds another state");
      reg_write(coef_addr(0, g, zone, b, tap), coef_pattern(STYLE_NORMAL, b, tap) & 32'hFFF, 400);
      took = ack_rise - host_issue;
      $display("write in OLDER during line %0d acknowledged after %0.1f ns", line, took);
      if (took > 10.0 * REG_PERIOD + 3000.0 * core_period || took < COPY_CYCLES * core_period)
        fail($sformatf("a write in OLDER during a line took %0.1f ns", took));
    end
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_resets();
    int zone = rnd_range(0, 15);
    int next;
    bit [31:0] data;
    warm_up(zone, 30, 0, STYLE_NORMAL, 1);

    // A pix reset of each group alone
    for (int g = 0; g < GROUPS; g++) begin
      realtime released = 0;
      next = frame_count;
      fork
        run_frame(0, zone, 0, 8, MODE_RANDOM, 40);
        begin
          wait_scheduled(next);
          wait_pix(g, frame_start_cycle + 3 + 2 * SET_SAMPLES + 3);
          #(0.3);
          assert_pix_reset(g);
          #(50.0);
          if (g < 2) begin
            // The next sample is not a frame start, so the group must ignore it.
            @(posedge pix_clk[g]);
            #(PIX_PERIOD * 0.75);
            release_pix_reset(g);
            reg_check(ADDR_DARK + g * BEAMS + rnd_range(0, BEAMS - 1));
          end
        end
      join
      if (g >= 2) begin
        // An offset read waits for the reset to end, and the frame start
        // comes in the first cycle after it.
        release_group = g;
        loose_until[g] = $realtime + 600.0;
        fork
          run_frame(0, zone, 0, 6, MODE_RANDOM, 40);
          begin
            reg_check(ADDR_DARK + g * BEAMS + rnd_range(0, BEAMS - 1));
            if (pix_rst_n[g] !== 1'b1)
              fail($sformatf("an offset read of group %0d ends while its pix reset is low", g));
          end
        join
        $display("group %0d %s the frame that starts in the first cycle after its reset", g,
                 (model.member[g] == MEMBER_IN) ? "joins at" : "misses");
      end
      run_frame(0, zone, 0, 6, MODE_RANDOM, 40);
      run_frame(0, zone, 0, 6, MODE_RANDOM, 40);
      reg_check(ADDR_STATUS);
    end
    reset_in_line(zone);

    // A pix reset empties both sides of the group's FIFO
    // The group is enabled alone and every set is a frame start, so a set left behind would start
    // a pass of its own. In the second round of a group five sets follow its last reset.
    for (int i = 0; i < 2 * GROUPS; i++) begin
      int g = i % GROUPS;
      enable(4'(1) << g);
      run_frame(0, zone, 0, 5, MODE_RANDOM, 40, 100, 8, 4, 1);
      assert_pix_reset(g);
      #(50.0);
      release_pix_reset(g);
      core_cycles(150);
      reg_check(ADDR_STATUS);
    end
    enable(4'hF);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 40);

    // Register port reset alone
    next = frame_count;
    fork
      run_frame(0, zone, 0, 8, MODE_RANDOM, 40);
      begin
        wait_scheduled(next);
        wait_pix(0, frame_start_cycle + 20);
        reg_rst_n = 0;
        #(50.0);
        @(negedge reg_clk);
        reg_rst_n = 1;
        reg_check(ADDR_ID);
        reg_check(ADDR_CTRL);
      end
    join
    run_frame(0, zone, 0, 6, MODE_RANDOM, 40);

    // Core reset alone
    next = frame_count;
    fork
      run_frame(0, zone, 0, 8, MODE_RANDOM, 40);
      begin
        wait_scheduled(next);
        wait_pix(1, frame_start_cycle + 30);
        assert_core_reset();
        #(50.0);
        @(negedge reg_clk);
        release_core_reset();
        reg_check(ADDR_CTRL);
        reg_raw(0, ADDR_STATUS, 0, data);
        if (data[1:0] != BANK_RESTORE || data[2] != 0)
          fail($sformatf("STATUS after a core reset: state %0d, active %0d", data[1:0], data[2]));
        enable(4'hF);
      end
    join
    run_frame(0, zone, 0, 6, MODE_RANDOM, 100);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 100);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_STEP);
    check_counters();

    offset_access_resets(zone);
  endtask

  // A pix reset in the cycle that a pass is decided
  // Frame control stops passing a group one cycle after its sts_pix_up falls, because the top
  // registers the level once more, so a pass decided in that cycle still takes the group's head.
  // A pass is decided in the cycle in which the last head of its set shows (head_shows), and
  // sts_pix_up falls at the second core_clk edge after the pix_clk edge that takes the group's pix
  // domain down, which is the third edge after the pin. One group is held a pix_clk cycle behind the
  // others, so that its heads decide the passes. The line is started so that an edge of the group
  // under reset lets sts_pix_up fall in the cycle of the decision for set 5, and in the next line for
  // set 6, whose head is not the first entry of the FIFO. The reset is placed at that edge, and the
  // pass must carry that group's own set or leave it out.
  task automatic reset_in_line(int zone);
    int pace = rnd_range(0, GROUPS - 1);
    int g = -1;
    frame_shift[pace] = 1;
    for (int line = 0; line < 3; line++) begin
      int      delay = 4;
      realtime down = 0;
      realtime best = -1.0;
      realtime first;
      realtime period;
      if (line < 2) begin
        @(posedge core_clk);
        first = $realtime;
        @(posedge core_clk);
        period = $realtime - first;
        for (int h = 0; h < GROUPS; h++)
          for (int d = 4; d < 8; d++) begin
            realtime margin;
            realtime at = reset_edge(h, 5 + line, frame_start(d, 8), first, period, margin);
            if (h != pace && (g < 0 || line == 0 || h == g) && margin > best) begin
              best = margin;
              g = h;
              delay = d;
              down = at;
            end
          end
        $display("pix reset of group %0d at set %0d of a line paced by group %0d, %0.3f ns inside the cycle",
                 g, 5 + line, pace, best);
        if (best < 0.0) fail($sformatf("no edge of group %0d meets the decision of a pass", g));
      end
      fork
        run_frame(0, zone, 0, 10, MODE_RANDOM, 40, 100, 8, delay);
        if (line < 2) begin
          #(down - 2.5 * pix_period[g] - $realtime);
          assert_pix_reset(g);
          #(40.0);
          release_pix_reset(g);
        end
      join
      reg_check(ADDR_STATUS);
    end
    frame_shift[pace] = 0;
  endtask

  // The pix_clk edge of group g at which its pix domain must go down for sts_pix_up to fall in the
  // cycle that decides the pass of set 'set' in a line that starts at 'start', and how far inside
  // the core_clk cycle that allows it the edge lies
  function automatic realtime reset_edge(int g, int set, int start, realtime known, realtime period,
                                         output realtime margin);
    realtime allowed = head_shows(start, set, known, period) - 2.0 * period;
    realtime down = pix_edge_at[g] + pix_period[g] * $ceil((allowed - pix_edge_at[g]) / pix_period[g]);
    margin = down - allowed;
    if (period - margin < margin) margin = period - margin;
    return down;
  endfunction

  // Core reset in each cycle of an offset access
  // The access under the reset reaches its partition while the handshake of the one before it is
  // still returning: the first waits for the group's pix reset and is withdrawn by a register port
  // reset, the second waits behind it in the port, and the pix reset's release starts both. Each
  // step is run twice. With the core reset alone, the second access is raised again afterwards and
  // both offsets are read back. With the group's pix reset and the port reset asserted together
  // with it, an offset write of another group follows before the group is released, and no access
  // may reach the group after its reset.
  task automatic offset_access_resets(int zone);
    int g = 0;                          // the partition's own sign-off runs look at group 0
    int h = rnd_range(1, GROUPS - 1);
    int cycles;
    int unused;
    enable(4'h0);
    offset_access_step(g, h, -1, 0, cycles);
    $display("second offset access: %0d core_clk cycles from the pix reset's release to cfg_ack", cycles);
    for (int k = 0; k <= cycles; k++) begin
      offset_access_step(g, h, k, 0, unused);
      offset_access_step(g, h, k, 1, unused);
    end
    reg_check(ADDR_ID);
    enable(4'hF);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 100);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 100);
    reg_check(ADDR_STATUS);
    check_counters();
  endtask

  task automatic offset_access_step(int g, int h, int k, bit group_reset, output int cycles);
    int        b1 = rnd_range(0, BEAMS - 1);
    int        b2 = (b1 + rnd_range(1, BEAMS - 1)) % BEAMS;
    int        b3 = rnd_range(0, BEAMS - 1);
    bit [31:0] v1 = rnd_range(1, 4095);
    bit [31:0] v2 = rnd_range(1, 4095);
    bit [31:0] v3 = rnd_range(1, 4095);
    bit [15:0] first = ADDR_DARK + g * BEAMS + b1;
    bit [15:0] second = ADDR_DARK + g * BEAMS + b2;
    bit        acked;
    bit [31:0] rdata;
    realtime   released = 0;

    // The first access, withdrawn
    assert_pix_reset(g);
    @(posedge reg_clk);
    #(REG_DELAY);
    cfg_we = 1;
    cfg_addr = first;
    cfg_wdata = v1;
    cfg_req = 1;
    reg_cycles(8);
    reg_rst_n = 0;
    cfg_req = 0;
    reg_cycles(4);
    reg_rst_n = 1;

    // The second access, and the resets k cycles after the release
    fork
      raw_transfer(1, second, v2, acked, rdata);
      begin
        reg_cycles(10);
        #(rnd_range(0, 4000) / 1000.0);
        release_pix_reset(g);
        released = $realtime;
        if (k >= 0) begin
          #(k * core_period);
          assert_core_reset();
          if (group_reset) begin
            reg_rst_n = 0;
            assert_pix_reset(g);
          end
          #(40.0);
          release_core_reset();
          reg_rst_n = 1;
        end
      end
    join
    cycles = int'((host_ack - released) / core_period);

    if (!group_reset) begin
      if (!acked) fail($sformatf("an offset write after a core reset in cycle %0d was not acknowledged", k));
      model.write_ack(second, v2);
      if (k >= 0) model.fork_write(first, v1);
      else model.write_ack(first, v1);
      reg_check(first);
      reg_check(second);
    end else begin
      reg_write(ADDR_DARK + h * BEAMS + b3, v3);
      release_pix_reset(g);
      core_cycles(30);
      reg_check(ADDR_DARK + g * BEAMS + b3);
      reg_check(ADDR_DARK + h * BEAMS + b3);
    end
  endtask

  // A transfer driven here rather than by the host process, so that a register port reset can
  // withdraw it
  task automatic raw_transfer(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                              output bit acked, output bit [31:0] rdata);
    int n = 0;
    acked = 0;
    rdata = 0;
    @(posedge reg_clk);
    #(REG_DELAY);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    host_issue = $realtime;
    do begin
      @(negedge reg_clk);
      n++;
      if (reg_rst_n !== 1'b1) begin
        cfg_req = 0;
        return;
      end
    end while (cfg_ack !== 1'b1 && n < 400);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for a transfer of %h in %0d reg_clk cycles", addr, n));
      cfg_req = 0;
      return;
    end
    acked = 1;
    rdata = cfg_rdata;
    host_ack = $realtime;
    @(posedge reg_clk);
    #(REG_DELAY);
    cfg_req = 0;
    n = 0;
    while (cfg_ack !== 1'b0 && n < 60) begin
      @(negedge reg_clk);
      n++;
    end
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stays high after the transfer of %h", addr));
  endtask

  // A write with a reset stepped across its transfer; the write may or may
  // not land, and the read afterwards decides.
  task automatic stepped_transfer(int which, int step_cycle, bit [15:0] addr, bit [31:0] data);
    realtime reset_at = 0;
    bit      aborted = 0;
    bit [31:0] rdata;
    fork
      begin
        if (which == 0) begin
          // The register port reset clears the host side too.
          int n = 0;
          @(posedge reg_clk);
          #(REG_DELAY);
          cfg_we = 1;
          cfg_addr = addr;
          cfg_wdata = data;
          cfg_req = 1;
          while (1) begin
            @(negedge reg_clk);
            if (reg_rst_n !== 1'b1) begin
              aborted = 1;
              cfg_req = 0;
              break;
            end
            if (cfg_ack === 1'b1) break;
          end
          if (!aborted) begin
            @(posedge reg_clk);
            #(REG_DELAY);
            cfg_req = 0;
          end
          while (reg_rst_n !== 1'b1) @(negedge reg_clk);
          while (cfg_ack !== 1'b0 && n < 40) begin
            @(negedge reg_clk);
            n++;
          end
          if (aborted) model.fork_write(addr, data);
          else model.write_ack(addr, data);
        end else begin
          reg_raw(1, addr, data, rdata, 400);
          // Acknowledged before the reset: written, then cleared by it.
          if (reset_at == 0) model.write_ack(addr, data);
          else if (reset_at < host_ack) model.fork_write(addr, data);
        end
      end
      begin
        repeat (step_cycle) @(posedge reg_clk);
        #(1.3);
        reset_at = $realtime;
        case (which)
          0: reg_rst_n = 0;
          1: assert_core_reset();
          default: assert_pix_reset(which - 2);
        endcase
        #(40.0);
        case (which)
          0: reg_rst_n = 1;
          1: release_core_reset();
          default: release_pix_reset(which - 2);
        endcase
      end
    join
    core_cycles(300);
    reg_check(addr);
  endtask

  task automatic test_reset_min();
    int zone = rnd_range(0, 15);
    int g0 = rnd_range(0, GROUPS - 1);
    latency_check = 0;

    // All resets together at the minimum length
    #(rnd_range(0, 30000) / 1000.0);
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int g = 0; g < GROUPS; g++) pix_rst_n[g] = 0;
    assert_core_reset();
    for (int g = 0; g < GROUPS; g++) model.pix_reset(g, 1);
    #(20.0);
    checking = 1;
    reg_checking = 1;
    #(20.0);
    for (int g = 0; g < GROUPS; g++) release_pix_reset(g);
    reg_rst_n = 1;
    release_core_reset();
    reg_check(ADDR_ID);
    $asserton;                          // every reset has acted
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STEP);
    core_cycles(300);
    reg_check(ADDR_STATUS);
    check_counters();

    // Each reset alone at the minimum length
    reg_write(ADDR_STEP, 7);
    reg_write(ADDR_DARK + 5, 77);
    assert_core_reset();
    #(40.0);
    release_core_reset();
    reg_check(ADDR_STEP);
    core_cycles(300);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DARK + 5);
    reg_write(ADDR_STEP, 9);
    @(negedge reg_clk);
    reg_rst_n = 0;
    #(40.0);
    reg_rst_n = 1;
    reg_check(ADDR_STEP);
    for (int g = 0; g < GROUPS; g++) begin
      reg_write(ADDR_DARK + g * BEAMS + 3, 100 + g);
      assert_pix_reset(g);
      #(40.0);
      release_pix_reset(g);
      reg_check(ADDR_DARK + g * BEAMS + 3);
      reg_check(ADDR_STATUS);
    end

    // A register port reset while an offset write waits for its group's pix reset
    // The write lands once the group is up, and its acknowledge must not answer the access that
    // the host starts after the reset. In the second round that access reads another offset of the
    // same group, so the partition is asked for it while its handshake is still returning, and must
    // answer with that offset, not the written one.
    for (int round = 0; round < 2; round++) begin
      int        g = rnd_range(0, GROUPS - 1);
      int        b = rnd_range(0, BEAMS - 1);
      bit [15:0] addr = ADDR_DARK + g * BEAMS + b;
      bit [15:0] next_addr = (round == 0) ? ADDR_ID
                                          : ADDR_DARK + g * BEAMS + (b + rnd_range(1, BEAMS - 1)) % BEAMS;
      bit [31:0] data = rnd_range(1, 4095);
      assert_pix_reset(g);
      @(posedge reg_clk);
      #(REG_DELAY);
      cfg_we = 1;
      cfg_addr = addr;
      cfg_wdata = data;
      cfg_req = 1;
      reg_cycles(8);
      if (cfg_ack !== 1'b0) fail("an offset write is acknowledged while its group is in reset");
      reg_rst_n = 0;
      cfg_req = 0;
      reg_cycles(4);
      reg_rst_n = 1;
      fork
        reg_check(next_addr);
        begin
          reg_cycles(12);
          release_pix_reset(g);
        end
      join
      model.write_ack(addr, data);
      reg_check(addr);
    end

    // A reset in each cycle of a transfer
    for (int k = 0; k < 14; k++) begin
      int now = model.cand[0].step;
      stepped_transfer(0, k, ADDR_STEP, (now + rnd_range(1, 40)) % 41);
      stepped_transfer(1, k, ADDR_STEP, rnd_range(0, 29));
      stepped_transfer(2 + k % GROUPS, k, ADDR_DARK + (k % GROUPS) * BEAMS + rnd_range(0, 15),
                       rnd_range(1, 4095));
    end
    reg_check(ADDR_STATUS);

    // Traffic through one group
    latency_check = 1;
    for (int n = 0; n < BEAMS; n++) reg_write(ADDR_DARK + g0 * BEAMS + n, rnd_range(0, 200));
    load_zone(zone, 4'(1 << g0));
    enable(4'(1 << g0));
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_lms();
    int zone = rnd_range(0, 15);
    int forward = rnd_range(0, GROUPS - 1);
    int forward_beam = rnd_range(0, BEAMS - 1);
    bit [63:0] blank = random_blank(3, 4'hF);
    blank[forward * BEAMS +: BEAMS] = 0;
    blank[forward * BEAMS + forward_beam] = 1;
    warm_up(zone, rnd_range(30, 33), 1);

    run_frame(2, zone, blank, 8, MODE_RANDOM, 320);     // updates, NEWER
    check_counters();
    check_row(0, forward, zone, forward_beam);
    run_frame(1, zone, blank, 8, MODE_RANDOM, 110);     // swap, offers dropped, copy cut short
    reg_check(ADDR_STATUS);
    run_frame(2, zone, blank, 6, MODE_RANDOM, 100);     // still OLDER
    reg_check(ADDR_STATUS);
    check_counters();
    run_frame(2, zone, blank, 6, MODE_RANDOM, 200);     // the copy ends
    reg_check(ADDR_STATUS);
    run_frame(1, zone, blank, 8, MODE_RANDOM, 320);     // updates accepted again
    check_row(0, forward, zone, forward_beam);
    run_frame(0, zone, blank, 6, MODE_RANDOM, 320);     // swap and copy
    run_frame(2, zone, blank, 8, MODE_RANDOM, 320);
    run_frame(1, zone, blank, 8, MODE_RANDOM, 320);
    check_counters();
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < BEAMS; b++)
        if (blank[g * BEAMS + b]) begin
          check_row(0, g, zone, b);
          check_row(1, g, zone, b);
        end
    reg_check(ADDR_STATUS);
    offer_choice(zone);
    queue_overflow(zone);
  endtask

  // Offer choice
  // Each frame blanks two neighboring beams in every group, and three passes offer the lower beam
  // after a wrap and the upper one as the first above the pointer. Over sixteen frames every beam
  // takes both parts, and beam 15 is blanked alone once. LOAD_OPEN holds the swap, so that the frame
  // after them shows every updated row in its pixels.
  task automatic offer_choice(int zone);
    bit [63:0] blank;
    reg_write(ADDR_STEP, 26);
    enable(4'hF, 1, 1);
    for (int f = 0; f < BEAMS; f++) begin
      blank = 0;
      for (int g = 0; g < GROUPS; g++) begin
        int low = (f + 4 * g) % BEAMS;
        blank[g * BEAMS + low] = 1;
        if (low < BEAMS - 1) blank[g * BEAMS + low + 1] = 1;
      end
      run_frame(2, zone, blank, 3, MODE_RANDOM, 0, 40);
    end
    enable(4'hF, 1, 0);
    run_frame(0, zone, 0, 4, MODE_RANDOM, 340);
    check_counters();
  endtask

  // Offer queues overflow
  // One group runs 27 cycles behind the others and is then disabled, which leaves their FIFOs
  // full. Every set is a frame start, so the passes that follow back to back hold the slices
  // through each spacing and the engine falls behind. Zero pixels leave every row unchanged
  // whichever offers are dropped, but the dither generators no longer follow the model, so no
  // update may follow in the same run.
  task automatic queue_overflow(int zone);
    int        late = rnd_range(0, GROUPS - 1);
    bit [3:0]  others = 4'hF & ~(4'(1) << late);
    bit [63:0] late_blank = 0;
    bit [31:0] applied;
    bit [31:0] dropped;
    int        offers;
    int        next;
    for (int g = 0; g < GROUPS; g++) late_blank[g * BEAMS + rnd_range(12, 15)] = 1;
    enable(4'hF, 1, 1);
    model.settle();
    reg_write(ADDR_LMS_APPLIED, 0);
    reg_write(ADDR_LMS_DROPPED, 0);
    late_group = late;
    late_cycles = 12;
    next = frame_count;
    fork
      run_frame(2, zone, late_blank, 30, MODE_LOW, 0, 100, 8, 4, 1);
      begin
        wait_scheduled(next);
        wait_pix(late, frame_start_cycle + 3 + late_cycles + 6 * SET_SAMPLES);
        loose_until[late] = $realtime + 400.0;
        reg_write(ADDR_CTRL, {26'd0, 2'b11, others});
      end
    join
    late_group = -1;
    model.settle();
    offers = model.cand[0].lms_applied + model.cand[0].lms_dropped;
    reg_raw(0, ADDR_LMS_APPLIED, 0, applied);
    reg_raw(0, ADDR_LMS_DROPPED, 0, dropped);
    $display("offers %0d, applied %0d, dropped %0d", offers, applied, dropped);
    if (applied + dropped != offers)
      fail($sformatf("%0d offers, but %0d applied and %0d dropped", offers, applied, dropped));
    if (dropped == 0) fail($sformatf("none of %0d offers found its queue full", offers));
    foreach (model.cand[c]) begin
      model.cand[c].lms_applied = applied;
      model.cand[c].lms_dropped = dropped;
    end
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < BEAMS; b++)
        if (late_blank[g * BEAMS + b]) check_row(0, g, zone, b);
    reg_check(ADDR_STATUS);
    check_counters();
  endtask

  task automatic test_regload();
    int zone = rnd_range(0, 15);
    int g = rnd_range(0, GROUPS - 1);
    int b = rnd_range(0, BEAMS - 1);
    int next;
    bit [63:0] blank = 0;
    bit [31:0] data;
    bit [15:0] unlisted[6] = '{16'h0004, 16'h000F, 16'h0015, 16'h00FF, 16'h0140, 16'h7FFF};
    int copied;
    warm_up(zone, 31, 0);

    // Coefficients written in mid-frame are used from the next frame start
    next = frame_count;
    fork
      run_frame(0, zone, 0, 10, MODE_RANDOM, 100);
      begin
        wait_scheduled(next);
        wait_pix(g, frame_start_cycle + 3 + 2 * SET_SAMPLES);
        for (int beam = 0; beam < 4; beam++)
          reg_write(coef_addr(0, g, zone, rnd_range(0, BEAMS - 1), HALF), rnd_range(600, 1500));
      end
    join
    run_frame(0, zone, 0, 6, MODE_RANDOM, 20);          // swap, OLDER

    // Writes that have no effect are not held in OLDER
    for (int i = 0; i < 2; i++) begin
      bit [15:0] addr = (i == 0) ? coef_addr(1, g, zone, b, HALF)
                                 : coef_addr(0, g, zone, b, rnd_range(TAPS, 15));
      reg_write(addr, 1900);
      if (host_ack - host_issue > 11.0 * REG_PERIOD)
        fail($sformatf("a write of %h in OLDER took %0.1f ns", addr, host_ack - host_issue));
    end
    reg_check(coef_addr(1, g, zone, b, HALF));

    // A write in OLDER waits until the copy has ended, in the flyback or outside it
    // The rows that the copy still owes bound the acknowledge from below, with a few cycles for the
    // registered flyback input.
    copied = model.cand[0].copy_row;
    fork
      begin
        reg_write(coef_addr(0, g, zone, b, HALF), 1900, 3000);
        if (host_ack < host_issue + (COPY_CYCLES - copied - 8) * core_period)
          fail($sformatf("a write in OLDER was acknowledged %0.1f ns after its request, %0d rows short of the copy",
                         host_ack - host_issue, COPY_CYCLES - copied));
      end
      begin
        run_frame(0, zone, 0, 6, MODE_RANDOM, 0);
        flyback(360);
      end
    join
    reg_check(ADDR_STATUS);
    check_row(0, g, zone, b);
    check_row(1, g, zone, b);
    shadow_reads(zone);                                 // bank B is the shadow
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);         // swap and copy
    shadow_reads(zone);                                 // bank A is the shadow

    // LOAD_OPEN holds the swap
    enable(4'hF, 0, 1);
    reg_write(coef_addr(0, g, zone, b, HALF), 300);
    reg_write(coef_addr(0, g, zone, (b + 1) % BEAMS, HALF + 1), 2000);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    run_frame(2, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SWAPS);
    enable(4'hF, 0, 0);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);
    reg_check(ADDR_STATUS);
    check_counters();

    // A coefficient write meets LMS updates of its own row
    reg_write(ADDR_STEP, 30);
    enable(4'hF, 1, 0);
    blank[g * BEAMS + b] = 1;
    next = frame_count;
    fork
      run_frame(2, zone, blank, 10, MODE_RANDOM, 0);
      begin
        wait_scheduled(next);
        wait_pix(g, frame_start_cycle + 3 + 3 * SET_SAMPLES);
        reg_write(coef_addr(0, g, zone, b, HALF - 1), rnd_range(-300, 300) & 32'hFFF);
      end
    join
    model.settle();
    check_row(0, g, zone, b);
    check_counters();
    flyback(100);

    // Reads of either bank while passes and the copy run
    next = frame_count;
    fork
      run_frame(0, zone, blank, 10, MODE_RANDOM, 0);    // swap, OLDER
      begin
        wait_scheduled(next);
        wait_pix(g, frame_start_cycle + 3 + 2 * SET_SAMPLES);
        for (int beam = 0; beam < 4; beam++) reg_check(coef_addr(1, g, zone, beam, HALF));
      end
    join
    fork
      flyback(400);
      begin
        core_cycles(30);
        reg_check(coef_addr(0, (g + 1) % GROUPS, zone, b, HALF));
        reg_check(coef_addr(0, (g + 2) % GROUPS, zone, b, 0));
        reg_check(ADDR_STATUS);
      end
    join
    reg_check(ADDR_STATUS);

    // A counter cleared next to its event reads 0 or 1
    reg_write(coef_addr(0, (g + 3) % GROUPS, zone, b, HALF), rnd_range(900, 1100));
    next = frame_count;
    fork
      run_frame(0, zone, 0, 6, MODE_RANDOM, 0);
      begin
        wait_scheduled(next);
        wait_pix(g, frame_start_cycle);
        reg_write(ADDR_SWAPS, 0);
      end
    join
    reg_raw(0, ADDR_SWAPS, 0, data);
    if (data > 1) fail($sformatf("SWAPS reads %0d after a clear next to a swap", data));
    foreach (model.cand[c]) model.cand[c].swaps = data;
    flyback(340);

    // Unlisted addresses and read-only registers
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], rnd());
      reg_check(unlisted[i]);
    end
    reg_write(ADDR_ID, 0);
    reg_check(ADDR_ID);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    check_counters();
  endtask

  // Shadow reads leave their row as it is, also after a write of another row has left its
  // result in the slice
  task automatic shadow_reads(int zone);
    for (int g = 0; g < GROUPS; g++) begin
      int b = rnd_range(0, BEAMS - 1);
      reg_write(coef_addr(0, g, zone, (b + 1) % BEAMS, rnd_range(0, TAPS - 1)), rnd() & 32'hFFF);
      check_row(0, g, zone, b);
    end
  endtask

  // A coefficient write in OLDER with seq_flyback low
  // The copy must run outside the flyback for it, so it is acknowledged within the bound of the
  // interface document, counted from cfg_req to cfg_ack.
  task automatic older_write(int g, int zone, int b, ref realtime longest);
    realtime   bound = 10.0 * REG_PERIOD + 3000.0 * core_period;
    realtime   took;
    int        tap = rnd_range(0, TAPS - 1);
    bit [31:0] value = rnd() & 32'hFFF;
    if (model.cand[0].state != BANK_OLDER) fail("the write meant for OLDER finds another state");
    reg_write(coef_addr(0, g, zone, b, tap), value, 400);
    took = (ack_rise > host_issue) ? ack_rise - host_issue : 400.0 * REG_PERIOD;
    $display("write in OLDER with seq_flyback low acknowledged after %0.1f ns", took);
    if (took > bound)
      fail($sformatf("a write in OLDER took %0.1f ns, over the %0.1f ns bound", took, bound));
    if (took > longest) longest = took;
  endtask

  task automatic test_regstall();
    int      zone = rnd_range(0, 15);
    int      g = rnd_range(0, GROUPS - 1);
    int      next;
    realtime longest = 0;
    warm_up(zone, 31, 0);

    for (int part = 0; part < 4; part++) begin
      int b = rnd_range(0, BEAMS - 1);
      int other = rnd_range(0, BEAMS - 1);
      reg_write(coef_addr(0, (g + part) % GROUPS, zone, other, HALF), rnd_range(700, 1300));

      if (part % 2 == 0) begin
        // Swap at the frame start, then the scan stops
        run_frame(0, zone, 0, 6, MODE_RANDOM, 0);
        reg_check(ADDR_STATUS);
        core_cycles(rnd_range(0, 300));
        older_write(g, zone, b, longest);
      end else begin
        // Swap at the frame start, and sets go on arriving at the full rate
        next = frame_count;
        fork
          run_frame(0, zone, 0, 200, MODE_RANDOM, 0);
          begin
            wait_scheduled(next);
            wait_pix(g, frame_start_cycle + 3 + 4 * SET_SAMPLES + rnd_range(0, 20));
            older_write(g, zone, b, longest);
          end
        join
      end

      reg_check(ADDR_STATUS);
      check_row(0, g, zone, b);
      check_row(1, g, zone, b);
      g = (g + 1) % GROUPS;
    end
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);
    reg_check(ADDR_STATUS);
    check_counters();
    $display("FIGURE older_write_ns %0.1f", longest);
  endtask

  task automatic test_swap();
    int zone = rnd_range(0, 15);
    int g = rnd_range(0, GROUPS - 1);
    int next;
    real issued = 0.0;
    bit [63:0] blank = 0;
    warm_up(zone, 31, 0);

    // A write around a frame start lands on one side of the swap
    for (int i = 0; i < 8; i++) begin
      int b = rnd_range(0, BEAMS - 1);
      reg_write(coef_addr(0, (g + 1) % GROUPS, zone, b, HALF), rnd_range(700, 1300));
      next = frame_count;
      fork
        run_frame(0, zone, 0, 6, MODE_RANDOM, 360, 100, 8, 60);
        begin
          // The frame's first set is complete 22 ns after its start; the
          // write is issued from about 60 ns before that start to 120 ns after.
          wait_scheduled(next);
          wait_pix(g, frame_start_cycle - 40);
          #(4.0 + 25.0 * i);
          reg_write(coef_addr(0, g, zone, b, HALF), rnd_range(0, 1) ? 2047 : 1);
          issued = host_issue - (frame_start_cycle - 1) * PIX_PERIOD - pix_phase[g];
        end
      join
      check_row(1, g, zone, b);
      check_row(0, g, zone, b);
      $display("write issued %0.1f ns after the frame's start, outcome:%s", issued,
               model.cand[0].story);
      foreach (model.cand[c]) model.cand[c].story = "";
      run_frame(0, zone, 0, 6, MODE_RANDOM, 340);
      reg_check(ADDR_STATUS);
    end

    // A write that reaches the slice while a frame-start pass waits for it
    // The frame start moves by one pix_clk cycle against the write in each step, and the rounds
    // differ by a quarter of a core_clk cycle. A write held back by the pass goes to the new
    // shadow after the swap and must not stop the copy that it waits for.
    for (int i = 0; i < 16; i++) begin
      int round = i / 4;
      int b = i;
      reg_write(coef_addr(0, (g + 1) % GROUPS, zone, b, HALF), rnd_range(700, 1300));
      @(posedge reg_clk);
      fork
        run_frame(0, zone, 0, 3, MODE_RANDOM, 360, 100, 8, 16 + i % 4 + 5 * round);
        begin
          reg_cycles(4 + round);
          reg_write(coef_addr(0, g, zone, b, HALF), (i % 2) ? 2047 : 1);
        end
      join
      check_row(1, g, zone, b);
      check_row(0, g, zone, b);
      reg_check(ADDR_STATUS);
      $display("step %0d, outcome:%s", i, model.cand[0].story);
      foreach (model.cand[c]) model.cand[c].story = "";
    end
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);
    held_by_swap(g, zone);

    // Offers of the last sets of a frame around the next frame start
    enable(4'hF, 1);
    blank[g * BEAMS + rnd_range(0, BEAMS - 1)] = 1;
    blank[((g + 2) % GROUPS) * BEAMS + rnd_range(0, BEAMS - 1)] = 1;
    for (int i = 0; i < 4; i++) begin
      run_frame(2, zone, blank, 6, MODE_RANDOM, 0, 0);
      run_frame(2, zone, blank, 6, MODE_RANDOM, 0, 0, 2 + 6 * i);
      core_cycles(100);
      check_counters();
      $display("gap %0d, outcome:%s", 2 + 6 * i, model.cand[0].story);
      foreach (model.cand[c]) model.cand[c].story = "";
      flyback(340);
      run_frame(0, zone, blank, 6, MODE_RANDOM, 340);
    end
    reg_check(ADDR_STATUS);
  endtask

  // A write held in the slice by a swapping frame-start pass, with no flyback after the frame
  // The write reaches the register file in NEWER, but the slice takes no operation while the pass
  // waits, and after the swap it waits for EQUAL. The pass starts two cycles after the last frame-start
  // head shows, so a write that reaches the register file in the cycle that the head shows or in the
  // two after it is left in the slice. Each step places the frame so that the write arrives there.
  // The copy must then run outside the flyback, and the write is acknowledged within the bound of the
  // interface document.
  task automatic held_by_swap(int g, int zone);
    realtime bound = 10.0 * REG_PERIOD + 3000.0 * core_period;
    for (int i = 0; i < 3; i++) begin
      int      b = rnd_range(0, BEAMS - 1);
      int      delay;
      real     offset;
      realtime issue;
      realtime first;
      realtime period;
      realtime arrival;
      realtime took = 0;
      reg_write(coef_addr(0, (g + 1) % GROUPS, zone, b, HALF), rnd_range(700, 1300), 400);

      // The register port raises its request level at the second reg_clk edge after the one that
      // drives cfg_req, and the register file holds the access three core_clk edges after the first
      // that samples it.
      @(posedge reg_clk);
      issue = $realtime + 4.0 * REG_PERIOD;
      @(posedge core_clk);
      first = $realtime;
      @(posedge core_clk);
      period = $realtime - first;
      arrival = next_edge(issue + 2.0 * REG_PERIOD, first, period) + 3.0 * period;
      for (delay = 4; delay < 40; delay++) begin
        offset = (arrival - head_shows(frame_start(delay, 8), 0, first, period)) / period;
        if (offset < 2.5) break;
      end
      if (offset >= 2.5) fail("no frame start leaves the write in the slice while the pass waits");

      fork
        run_frame(0, zone, 0, 3, MODE_RANDOM, 0, 100, 8, delay);
        begin
          reg_cycles(4);
          reg_write(coef_addr(0, g, zone, b, HALF), rnd_range(700, 1300), 400);
          took = (ack_rise > host_issue) ? ack_rise - host_issue : 400.0 * REG_PERIOD;
        end
      join
      $display("held write, step %0d: arrives %0.0f cycles after the frame-start head shows, acknowledged after %0.1f ns, outcome:%s",
               i, offset, took, model.cand[0].story);
      foreach (model.cand[c]) model.cand[c].story = "";
      if (took > bound) begin
        fail($sformatf("a write arriving %0.0f cycles after the frame-start head shows took %0.1f ns, over the %0.1f ns bound",
                       offset, took, bound));
        flyback(340);
      end
      reg_check(coef_addr(1, g, zone, b, HALF));
    end
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);
    reg_check(ADDR_STATUS);
  endtask

  // First rising edge of core_clk after t, from a known edge and the period
  function automatic realtime next_edge(realtime t, realtime known, realtime period);
    return known + period * ($floor((t - known) / period) + 1.0);
  endfunction

  // The line cycle at which the frame server starts a frame posted at a rising edge of core_clk with
  // the given delay and gap. The server takes it at the next falling edge.
  function automatic int frame_start(int delay, int gap);
    int latest = 0;
    for (int h = 0; h < GROUPS; h++) begin
      int cycle = line_cycle(h) + int'($floor(($realtime + core_high - pix_edge_at[h]) / pix_period[h]));
      if (cycle > latest) latest = cycle;
    end
    return (frame_end_cycle + gap > latest + delay) ? frame_end_cycle + gap : latest + delay;
  endfunction

  // Rising edge of group g's pix_clk at line cycle 'cycle' of a line that starts at 'start', as
  // line_trigger places it
  function automatic realtime line_edge(int g, int start, int cycle);
    realtime trigger = 0;
    realtime due;
    int      ahead = 0;
    for (int h = 0; h < GROUPS; h++) begin
      due = pix_edge_at[h] + (start - line_cycle(h)) * pix_period[h];
      if (h == 0 || due < trigger) trigger = due;
    end
    if (trigger > pix_edge_at[g])
      ahead = int'($ceil((trigger - pix_edge_at[g]) / pix_period[g] - 1.0e-6));
    return pix_edge_at[g] + (ahead + cycle - start) * pix_period[g];
  endfunction

  // The core_clk edge from which frame control sees the last included head of set 'set' of a frame
  // that starts at 'start'. A set is written to its FIFO at the third pix_clk edge after its last
  // sample, and its head shows at the third core_clk edge after that.
  function automatic realtime head_shows(int start, int set, realtime known, realtime period);
    realtime shows = 0;
    for (int h = 0; h < GROUPS; h++) begin
      int      cycle = start + 3 + frame_shift[h] + SET_SAMPLES * set + SET_SAMPLES - 1;
      realtime written = line_edge(h, start, cycle) + 3.0 * pix_period[h];
      realtime seen = next_edge(written, known, period) + 2.0 * period;
      if (model.member[h] == MEMBER_IN && seen > shows) shows = seen;
    end
    return shows;
  endfunction

  task automatic test_disable();
    int zone = rnd_range(0, 15);
    int g = rnd_range(0, GROUPS - 1);
    int next;
    bit [3:0] others = 4'hF & ~(4'(1) << g);
    bit [63:0] blank = random_blank(2, others);
    warm_up(zone, 31, 1);

    run_frame(2, zone, blank, 6, MODE_RANDOM, 320);
    next = frame_count;
    fork
      run_frame(2, zone, blank, 8, MODE_RANDOM, 320);
      begin
        wait_scheduled(next);
        wait_pix(g, frame_start_cycle + 3 + 3 * SET_SAMPLES + 2);
        loose_until[g] = $realtime + 400.0;
        reg_write(ADDR_CTRL, {27'd1, others});
      end
    join
    reg_check(ADDR_STATUS);
    run_frame(1, zone, blank, 8, MODE_RANDOM, 320);
    run_frame(2, zone, blank, 8, MODE_RANDOM, 320);
    reg_check(ADDR_STATUS);
    check_counters();
    next = frame_count;
    fork
      run_frame(2, zone, blank, 8, MODE_RANDOM, 320);
      begin
        wait_scheduled(next);
        wait_pix(g, frame_start_cycle + 3 + 4 * SET_SAMPLES);
        reg_write(ADDR_CTRL, {27'd1, 4'hF});
      end
    join
    run_frame(2, zone, blank, 8, MODE_RANDOM, 320);
    run_frame(0, zone, blank, 8, MODE_RANDOM, 320);
    reg_check(ADDR_STATUS);
    check_counters();
  endtask

  localparam int DRIFT_SETS = 1200;

  task automatic test_realign();
    int zone = rnd_range(0, 15);
    int lost = rnd_range(0, GROUPS - 1);
    int fast;
    warm_up(zone, 30, 0);

    // One lost frame start loses that frame in every group
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    lose_sof_group = lost;
    model.expect_frame_loss();
    model.forbid_frame = frame_count;
    model.forbid_index = 0;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    lose_sof_group = -1;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_FRAMES_LOST);
    reg_check(ADDR_STATUS);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    check_counters();

    // Samples without valid before and inside sets, adc_sof high in some of them
    run_frame(0, zone, 0, 8, MODE_RANDOM, 60, 100, 8, 4, 0, 1);
    run_frame(0, zone, 0, 8, MODE_RANDOM, 60, 100, 8, 4, 0, 1);
    reg_check(ADDR_STATUS);

    // A long line with one pix_clk 0.1% fast
    // The fast group's sets come 16 ps earlier at each set, so its heads wait a little longer at
    // every set. Within the longest line of the raster scan the frame must not be lost.
    fast = rnd_range(0, GROUPS - 1);
    reg_write(ADDR_FRAMES_LOST, 0);
    pix_period[fast] = 1.998;
    $display("line of %0d sets, pix_clk%0d at %0.3f ns", DRIFT_SETS, fast, pix_period[fast]);
    run_frame(0, zone, 0, DRIFT_SETS, MODE_RANDOM, 60);
    pix_period[fast] = PIX_PERIOD;
    reg_check(ADDR_FRAMES_LOST);
    reg_check(ADDR_STATUS);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    check_counters();

    overflow_line(zone);

    // One included group's frame start comes late, so the others' heads wait for it. A frame is
    // lost once they have waited 36 cycles, so a lag of 37.5 cycles loses it and one of 32 does not.
    late_start(zone, 32.0, 0);
    late_start(zone, 37.5, 1);
  endtask

  // Time by which group g's frame start follows the earliest of the others' at the pins, with its
  // frame shifted by 'cycles'. Every period must be 2 ns. The line trigger places each group at its
  // first edge at or after the earliest start that is due.
  function automatic real start_lag(int g, int cycles);
    realtime due[GROUPS];
    realtime first = 0;
    real     offset[GROUPS];
    real     earliest = 1.0e9;
    for (int h = 0; h < GROUPS; h++) begin
      due[h] = pix_edge_at[h] - line_cycle(h) * PIX_PERIOD;
      if (h == 0 || due[h] < first) first = due[h];
    end
    for (int h = 0; h < GROUPS; h++) begin
      offset[h] = due[h] - first;
      offset[h] -= PIX_PERIOD * $floor(offset[h] / PIX_PERIOD + 1.0e-6);
      if (h != g && offset[h] < earliest) earliest = offset[h];
    end
    return offset[g] + cycles * PIX_PERIOD - earliest;
  endfunction

  // One group's frame is shifted so that its first set completes nearest 'target' core_clk cycles
  // after the earliest of the others'. Every head reaches frame control through the same
  // synchronizers, so the lag there is within a cycle of that, and the frame is lost from 36 cycles.
  // The lag is taken again from the model's completion times, and a frame placed more than 1.5
  // cycles off fails, because it would no longer tell the limit from its neighbors.
  task automatic late_start(int zone, real target, bit lose);
    int  id = frame_count;
    int  late = 0;
    int  shift = 0;
    real best = 1.0e9;
    real lag = 0.0;
    for (int g = 0; g < GROUPS; g++)
      for (int n = 8; n < 24; n++) begin
        real miss = start_lag(g, n) / core_period - target;
        if (miss < 0.0) miss = -miss;
        if (miss < best) begin
          best = miss;
          late = g;
          shift = n;
        end
      end
    foreach (model.trace_done[g]) model.trace_done[g].delete();
    model.trace_frame = id;
    if (lose) begin
      model.forbid_frame = id;
      model.forbid_index = 0;
    end
    late_group = late;
    late_cycles = shift;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    late_group = -1;
    model.trace_frame = -1;

    for (int g = 0; g < GROUPS; g++)
      if (g != late && model.trace_done[g].exists(0) && model.trace_done[late].exists(0) &&
          (model.trace_done[late][0] - model.trace_done[g][0]) / core_period > lag)
        lag = (model.trace_done[late][0] - model.trace_done[g][0]) / core_period;
    $display("frame %0d: group %0d starts %0.2f core_clk cycles after the others, %s", id, late, lag,
             lose ? "lost" : "kept");
    if (lag < target - 1.5 || lag > target + 1.5)
      fail($sformatf("group %0d of frame %0d started %0.2f cycles after the others, not %0.1f", late, id,
                     lag, target));
    if (lose) begin
      model.expect_frame_loss();
      model.member[late] = MEMBER_WAIT;
    end
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_FRAMES_LOST);
    reg_check(ADDR_STATUS);
  endtask

  // A line past the longest
  // One pix_clk runs 0.1% fast, so that its group's FIFO overflows near set 3,450, well before the
  // line ends. A second runs 0.09% fast and fills its FIFO in the stall that follows. The first drop
  // must lose the frame once and at once, every pass before it must be paired, and the next line
  // must be whole.
  localparam int  OVERFLOW_SETS = 4000;
  localparam int  LOSS_SET      = 3800;   // FRAMES_LOST is read here, before the line ends
  localparam int  WHOLE_SETS    = 16;
  localparam real LATE_SETS     = 6.0;    // set periods from the drop to the line's last pass
  localparam real LEAD_LOW      = 48.0;   // ns, the lead at the end of the longest line
  localparam real LEAD_HIGH     = 64.0;   // ns, four set periods

  task automatic overflow_line(int zone);
    int        fast = rnd_range(0, GROUPS - 1);
    int        second = (fast + rnd_range(1, GROUPS - 1)) % GROUPS;
    int        id = frame_count;
    bit [31:0] early;
    bit [31:0] lost;
    reg_write(ADDR_FRAMES_LOST, 0);
    pix_period[fast] = 1.998;
    pix_period[second] = 1.9982;
    records.delete();
    record_from = id;
    quiet_frame = id;
    quiet_first = "";
    model.trace_frame = id;
    model.shift_group = fast;
    $display("line %0d of %0d sets, pix_clk%0d at %0.4f ns, pix_clk%0d at %0.4f ns", id, OVERFLOW_SETS,
             fast, pix_period[fast], second, pix_period[second]);
    fork
      run_frame(0, zone, 0, OVERFLOW_SETS, MODE_RANDOM, 60);
      begin
        wait_scheduled(id);
        wait_pix(fast, frame_start_cycle + 3 + LOSS_SET * SET_SAMPLES);
        reg_raw(0, ADDR_FRAMES_LOST, 0, early);
      end
    join
    pix_period[fast] = PIX_PERIOD;
    pix_period[second] = PIX_PERIOD;
    model.shift_group = -1;
    quiet_frame = -1;
    reg_raw(0, ADDR_FRAMES_LOST, 0, lost);
    overflow_checks(id, fast, early, lost);

    // The fast group had no head when the frame was lost, so it waits for the next frame start.
    model.expect_frame_loss();
    model.member[fast] = MEMBER_WAIT;
    reg_write(ADDR_FRAMES_LOST, 0);
    reg_check(ADDR_STATUS);

    run_frame(0, zone, 0, WHOLE_SETS, MODE_RANDOM, 60);
    whole_check(id + 1);
    record_from = -1;
    model.trace_frame = -1;
    reg_check(ADDR_STATUS);
    check_counters();
  endtask

  // The first set of the fast group that no pass took is the drop.
  function automatic void overflow_checks(int id, int fast, int early, int lost);
    bit      taken[int];
    int      misses = 0;
    int      missed_passes = 0;
    int      shifted = 0;
    int      first_shifted = -1;
    int      late = 0;
    int      first_late = -1;
    int      last = -1;
    int      drop = -1;
    realtime drop_at;
    real     lead = 0.0;
    foreach (records[i]) begin
      if (records[i].frame != id) continue;
      last = i;
      if (records[i].misses > 0) begin
        misses += records[i].misses;
        missed_passes++;
      end
      if (records[i].taken >= 0) taken[records[i].taken] = 1;
      if (records[i].misses > 0 && records[i].taken == records[i].index + 1) begin
        shifted++;
        if (first_shifted < 0) first_shifted = i;
      end
    end

    if (misses > 0)
      bench_fail("overflow pixels", $sformatf("%0d pixels of line %0d differ from the model, in %0d passes; the first %s",
                                              misses, id, missed_passes, quiet_first));
    if (shifted > 0)
      bench_fail("overflow pairing", $sformatf("%0d passes pair set n+1 of group %0d with set n of the others; the first starts at %0.3f ns with set %0d.%0d against %0d.%0d",
                                               shifted, fast, records[first_shifted].start, id,
                                               records[first_shifted].index + 1, id,
                                               records[first_shifted].index));

    for (int n = 0; n < OVERFLOW_SETS; n++)
      if (!taken.exists(n)) begin
        drop = n;
        break;
      end
    if (lost != 1)
      bench_fail("overflow frames lost", $sformatf("FRAMES_LOST reads %0d after line %0d, expected 1",
                                                   lost, id));
    else if (drop >= 0 && drop + 8 < LOSS_SET && early != 1)
      bench_fail("overflow frames lost", $sformatf("FRAMES_LOST reads %0d at set %0d.%0d, %0d sets after the drop, and 1 only after the line",
                                                   early, id, LOSS_SET, LOSS_SET - drop));
    if (drop < 0 || !model.trace_done[fast].exists(drop)) begin
      bench_fail("overflow drop", $sformatf("every set of group %0d in line %0d passed, so its FIFO never overflowed",
                                            fast, id));
      return;
    end
    drop_at = model.trace_done[fast][drop];
    for (int g = 0; g < GROUPS; g++)
      if (g != fast && model.trace_done[g].exists(drop) && model.trace_done[g][drop] - drop_at > lead)
        lead = model.trace_done[g][drop] - drop_at;
    if (lead <= LEAD_LOW || lead >= LEAD_HIGH)
      bench_fail("overflow drop", $sformatf("set %0d.%0d of group %0d was dropped at a lead of %0.2f ns, outside %0.0f to %0.0f ns",
                                            id, drop, fast, lead, LEAD_LOW, LEAD_HIGH));

    foreach (records[i]) begin
      if (records[i].frame != id || records[i].start <= drop_at + LATE_SETS * SET_PERIOD) continue;
      late++;
      if (first_late < 0) first_late = i;
    end
    if (late > 0)
      bench_fail("overflow late pass", $sformatf("%0d passes of line %0d start more than %0.0f set periods after set %0d.%0d of group %0d was dropped at %0.3f ns; the first at %0.3f ns, set %0d.%0d",
                                                 late, id, LATE_SETS, id, drop, fast, drop_at,
                                                 records[first_late].start, id, records[first_late].index));
    $display("line %0d: set %0d.%0d of group %0d dropped at %0.3f ns with a lead of %0.2f ns; the last pass, of set %0d.%0d, starts %0.2f set periods later; FRAMES_LOST %0d at set %0d.%0d, %0d after the line",
             id, id, drop, fast, drop_at, lead, id, (last < 0) ? -1 : records[last].index,
             (last < 0) ? 0.0 : (records[last].start - drop_at) / SET_PERIOD, early, id, LOSS_SET, lost);
  endfunction

  function automatic void whole_check(int id);
    bit seen[int];
    int passed = 0;
    int partial = 0;
    int misses = 0;
    foreach (records[i]) begin
      if (records[i].frame != id) continue;
      misses += records[i].misses;
      if (records[i].live != 4'hF) partial++;
      else if (!seen.exists(records[i].index)) begin
        seen[records[i].index] = 1;
        passed++;
      end
    end
    if (passed != WHOLE_SETS || partial > 0 || misses > 0)
      bench_fail("overflow next line", $sformatf("%0d of the %0d sets of line %0d passed in all four groups, %0d passes left a group out, %0d pixels differ from the model",
                                                 passed, WHOLE_SETS, id, partial, misses));
    else
      $display("line %0d: all %0d sets passed in all four groups", id, WHOLE_SETS);
  endfunction

  task automatic test_joins();
    int zone = rnd_range(0, 15);
    int stalled = rnd_range(0, GROUPS - 1);
    int late = rnd_range(0, GROUPS - 1);
    warm_up(zone, 30, 0);

    // One group's valid stalls for four sets: a lost frame, and the group
    // leaves until the next frame start
    stall_group = stalled;
    stall_set = 3;
    stall_sets = 4;
    model.forbid_frame = frame_count;
    model.forbid_index = stall_set;
    run_frame(0, zone, 0, 9, MODE_RANDOM, 60);
    stall_group = -1;
    model.expect_frame_loss();
    model.member[stalled] = MEMBER_WAIT;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_FRAMES_LOST);
    reg_check(ADDR_STATUS);

    // No group included: a group 18 cycles late is waited for
    enable(4'h0);
    enable(4'hF);
    late_group = late;
    late_cycles = 8;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_STATUS);

    // No group included: one 67 cycles late is not; its frame start is
    // discarded at the others' next pass, and it joins at the next frame.
    // The frame is long enough that such a pass follows its frame start.
    enable(4'h0);
    enable(4'hF);
    late_cycles = 30;
    run_frame(0, zone, 0, 10, MODE_RANDOM, 60);
    if (model.member[late] == MEMBER_IN)
      fail($sformatf("the passes waited for group %0d, 67 cycles late", late));
    late_group = -1;
    reg_check(ADDR_STATUS);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_STATUS);

    // A waiting group whose frame start comes after the others' pass
    reg_write(ADDR_CTRL, 32'hF & ~(32'd1 << late));
    enable(4'hF);
    late_group = late;
    late_cycles = 26;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    if (model.member[late] == MEMBER_IN)
      fail($sformatf("group %0d joined with a frame start that came after the others' pass", late));
    late_group = -1;
    reg_check(ADDR_STATUS);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_STATUS);

    // A waiting group drops a frame start that it holds for 36 cycles while the others are
    // included. The first comes after the others' last pass, so only the limit removes it
    // before the next frame, which it must not join with. The second comes 63 cycles before
    // the others' and the third 20 cycles before, which joins.
    reg_write(ADDR_CTRL, 32'hF & ~(32'd1 << late));
    enable(4'hF);
    late_group = late;
    late_cycles = 26;
    run_frame(0, zone, 0, 2, MODE_RANDOM, 60);
    if (model.member[late] == MEMBER_IN)
      fail($sformatf("group %0d joined with a frame start that came after the others' last pass", late));
    late_group = -1;
    reg_check(ADDR_STATUS);
    run_frame(0, zone, 0, 4, MODE_RANDOM, 60);
    if (model.member[late] != MEMBER_IN)
      fail($sformatf("group %0d did not join at the frame after its dropped frame start", late));
    reg_write(ADDR_CTRL, 32'hF & ~(32'd1 << late));
    enable(4'hF);
    late_group = late;
    late_cycles = -25;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 60, 100, 8, 40);
    if (model.member[late] == MEMBER_IN)
      fail($sformatf("group %0d joined with a frame start held for 63 cycles", late));
    late_cycles = -6;
    run_frame(0, zone, 0, 4, MODE_RANDOM, 60, 100, 8, 40);
    if (model.member[late] != MEMBER_IN)
      fail($sformatf("group %0d did not join with a frame start held for 20 cycles", late));
    late_group = -1;
    reg_check(ADDR_STATUS);
    check_counters();
  endtask

  // Frame start of group g against the earliest of the others' at the pins, in ns
  function automatic real pin_lag(int g);
    real first = 1.0e9;
    for (int h = 0; h < GROUPS; h++)
      if (h != g && PIX_PERIOD * frame_shift[h] + pix_phase[h] < first)
        first = PIX_PERIOD * frame_shift[h] + pix_phase[h];
    return PIX_PERIOD * frame_shift[g] + pix_phase[g] - first;
  endfunction

  // The shift nearest a lag of target ns that stays at or below most ns
  function automatic void set_lag(int g, real target, real most);
    frame_shift[g] = 0;
    frame_shift[g] = int'((target - pin_lag(g)) / PIX_PERIOD);
    while (pin_lag(g) > most) frame_shift[g]--;
  endfunction

  // One group rejoins while its frame starts keep a constant offset from the others'
  // The group runs a frame in step, is reset or disabled in the next, and must join at the first
  // or second frame start after that.
  task automatic rejoin_with_lag(int zone, int g, real target, bit by_reset);
    int    next;
    int    joined = 0;
    real   lag;
    string how = "disabled";
    if (by_reset) how = "reset";
    set_lag(g, target, (target > 0.0) ? 12.0 : 0.0);
    lag = pin_lag(g);
    run_frame(0, zone, 0, 6, MODE_RANDOM, 40);
    next = frame_count;
    fork
      run_frame(0, zone, 0, 10, MODE_RANDOM, 40);
      begin
        wait_scheduled(next);
        wait_pix(g, frame_start_cycle + 3 + frame_shift[g] + 2 * SET_SAMPLES + 3);
        if (by_reset) begin
          assert_pix_reset(g);
          #(50.0);
          release_pix_reset(g);
        end else begin
          loose_until[g] = $realtime + 200.0;
          reg_write(ADDR_CTRL, 32'hF & ~(32'd1 << g));
          reg_write(ADDR_CTRL, 32'hF);
        end
      end
    join
    reg_check(ADDR_STATUS);
    for (int f = 1; f <= 3; f++) begin
      run_frame(0, zone, 0, 6, MODE_RANDOM, 40);
      reg_check(ADDR_STATUS);
      if (joined == 0 && model.member[g] == MEMBER_IN) joined = f;
    end
    $display("group %0d %s, frame start %0.2f ns after the others': joined at frame start %0d", g, how,
             lag, joined);
    if (joined == 0 || joined > 2)
      fail($sformatf("group %0d, %0.2f ns after the others, did not join at the first or second frame start",
                     g, lag));
  endtask

  task automatic test_lag();
    int  zone = rnd_range(0, 15);
    int  first = rnd_range(0, GROUPS - 1);
    real targets[5] = '{2.0, 6.0, 12.0, 12.0, -4.0};
    int  g;
    real lag;
    warm_up(zone, 30, 0);
    waiting_lead = 0;

    // Lags and a lead inside the window
    foreach (targets[i]) begin
      rejoin_with_lag(zone, (first + i) % GROUPS, targets[i], i % 2 == 0);
      frame_shift[(first + i) % GROUPS] = 0;
    end

    // Far outside the window the group stays out, and the others run on
    g = (first + 1) % GROUPS;
    reg_write(ADDR_CTRL, 32'hF & ~(32'd1 << g));
    set_lag(g, 40.0, 41.0);
    lag = pin_lag(g);
    reg_write(ADDR_CTRL, 32'hF);
    for (int f = 0; f < 4; f++) begin
      run_frame(0, zone, 0, 6, MODE_RANDOM, 40);
      reg_check(ADDR_STATUS);
      if (model.member[g] == MEMBER_IN)
        fail($sformatf("group %0d joined with its frame start %0.2f ns after the others'", g, lag));
    end
    $display("group %0d, frame start %0.2f ns after the others': stays out", g, lag);
    frame_shift[g] = 0;
    run_frame(0, zone, 0, 6, MODE_RANDOM, 40);
    if (model.member[g] != MEMBER_IN)
      fail($sformatf("group %0d did not join once back in step", g));
    reg_check(ADDR_STATUS);
    check_counters();
  endtask

  task automatic test_edges();
    int zone = rnd_range(0, 15);
    int spare = (zone + 1 + rnd_range(0, 14)) % 16;
    int g0 = rnd_range(0, GROUPS - 1);
    int steps[7] = '{0, 1, 39, 40, 41, 63, 255};
    int edge_beams[5] = '{0, 15, 32, 46, 63};
    bit [15:0] counters[5] = '{ADDR_LMS_APPLIED, ADDR_LMS_DROPPED, ADDR_SWAPS,
                               ADDR_PARITY_ERRS, ADDR_FRAMES_LOST};
    bit [63:0] blank = 0;
    start_up();

    // Identity, step limits, reserved taps and the active role
    reg_check(ADDR_ID);
    foreach (steps[i]) begin
      reg_write(ADDR_STEP, steps[i]);
      reg_check(ADDR_STEP);
    end
    // The active row is read first, where a stray request to the active bank would hang
    for (int g = 0; g < GROUPS; g++) begin
      check_row(0, g, zone, 2);
      check_row(1, g, zone, 2);
      for (int tap = TAPS; tap < 16; tap++) reg_write(coef_addr(0, g, zone, 2, tap), 32'h0AAA ^ tap);
      reg_write(coef_addr(1, g, zone, 2, rnd_range(TAPS, 15)), 32'h0555);
      reg_write(coef_addr(1, g, zone, 2, HALF), 555);
      reg_write(coef_addr(1, g, zone, 2, rnd_range(0, TAPS - 1)), 32'h7FF);
      check_row(1, g, zone, 2);
      check_row(0, g, zone, 2);
      reg_check(coef_addr(0, g, zone, 2, TAPS));
      reg_check(coef_addr(1, g, zone, 2, 15));
      reg_check(ADDR_STATUS);
    end

    // Negative pixels in group 1, extreme coefficients everywhere
    for (int n = 0; n < BEAMS; n++) reg_write(ADDR_DARK + BEAMS + n, 4095);
    reg_write(ADDR_STEP, 30);
    load_zone(zone, 4'hF, STYLE_EDGE);
    enable(4'hF, 1);
    run_frame(0, zone, 0, 6, MODE_HIGH, 340);
    run_frame(0, zone, 0, 4, MODE_LOW, 60);
    run_frame(3, zone, 0, 6, MODE_RANDOM, 60);
    for (int i = 0; i < 4; i++) begin
      for (int g = 0; g < GROUPS; g++) impulse_beam[g] = (i < 2) ? i * 15 : rnd_range(0, 15);
      run_frame(0, zone, 0, 3, MODE_IMPULSE, 60);
    end

    step_limit(zone);

    // LMS into saturation, at the block edges and next to partition edges
    // Beam 5 of every group takes each neighbor tap of its slice to -2048, and beam 7 to 2047. In
    // these rows every tap has the same coefficient and the nine pixels share a sign, so each update
    // moves every tap away from the sign of the coefficients.
    reg_write(ADDR_STEP, 0);
    foreach (edge_beams[i]) blank[edge_beams[i]] = 1;
    for (int g = 0; g < GROUPS; g++) begin
      blank[g * BEAMS + 5] = 1;
      blank[g * BEAMS + 7] = 1;
    end
    run_frame(1, zone, blank, 4, MODE_RANDOM, 340);
    reg_write(ADDR_STEP, 12);
    run_frame(2, zone, blank, 4, MODE_HIGH, 340);
    check_counters();
    foreach (edge_beams[i]) begin
      check_row(0, edge_beams[i] / BEAMS, zone, edge_beams[i] % BEAMS);
      check_row(1, edge_beams[i] / BEAMS, zone, edge_beams[i] % BEAMS);
    end
    for (int g = 0; g < GROUPS; g++) begin
      check_row(0, g, zone, 5);
      check_row(0, g, zone, 7);
    end
    run_frame(0, zone, 0, 6, MODE_RANDOM, 340);

    // Counters cleared by a write
    foreach (counters[i]) begin
      reg_check(counters[i]);
      reg_write(counters[i], rnd());
      reg_check(counters[i]);
    end

    // Parity of rows never written, from the start state of the banks
    enable(4'(1 << g0));
    for (int b = 0; b < BEAMS; b++) check_row(1, g0, spare, b);
    run_frame(0, spare, 0, 6, MODE_RANDOM, 60);
    run_frame(0, spare, 0, 6, MODE_RANDOM, 60);
    reg_check(ADDR_PARITY_ERRS);
    $display("rows read with a parity error: %0d", model.cand[0].parity_errs);
    check_counters();
  endtask

  // A step of exactly 4095 with a rounding carry stays 4095
  // The first update of a partition rounds with D = 1. With the center tap at 64 and the other
  // taps zero, e is x[b] = 43, and at s = 2 the neighbor x[b+1] = 381 gives
  // (43 * 381 + 1) >>> 2 = 4096, which must not wrap to -4096 in 13 bits.
  task automatic step_limit(int zone);
    int        g = rnd_range(0, 2);
    int        b = rnd_range(1, BEAMS - 2);
    bit [63:0] blank = 0;
    int        seen;
    if (g >= 1) g++;                    // group 1 has its dark offsets at 4095
    for (int tap = 0; tap < TAPS; tap++)
      reg_write(coef_addr(0, g, zone, b, tap), (tap == HALF) ? 64 : 0);
    foreach (const_level[i, j]) const_level[i][j] = 0;
    const_level[g][b] = 43;
    const_level[g][b + 1] = 381;
    run_frame(0, zone, 0, 2, MODE_SINGLE, 340);
    reg_write(ADDR_STEP, 2);
    blank[g * BEAMS + b] = 1;
    run_frame(2, zone, blank, 1, MODE_SINGLE, 340);
    seen = model.cand[0].coef(g, model.cand[0].shadow(), zone * BEAMS + b, HALF + 1);
    if (seen != -2048) fail($sformatf("the model moved tap %0d to %0d, not to -2048", HALF + 1, seen));
    check_row(0, g, zone, b);
    run_frame(0, zone, 0, 2, MODE_RANDOM, 340);
  endtask

  task automatic test_dither();
    int zone = rnd_range(0, 15);
    int step = rnd_range(33, 34);
    bit [63:0] blank = 0;
    int beam[GROUPS];
    int start_coef[GROUPS][TAPS];
    int updates = 0;
    warm_up(zone, step, 0);

    for (int g = 0; g < GROUPS; g++) begin
      beam[g] = rnd_range(0, BEAMS - 1);
      blank[g * BEAMS + beam[g]] = 1;
      for (int b = 0; b < BEAMS; b++) const_level[g][b] = rnd_range(1500, 3000);
    end
    enable(4'hF, 1, 1);

    // The generator starts at 1, so its low bits are small for the first 41
    // updates and round down; the mean is taken over the updates after them.
    for (int f = 0; f < 6; f++) run_frame(2, zone, blank, 8, MODE_CONST, 40);
    check_counters();
    for (int g = 0; g < GROUPS; g++)
      for (int tap = 0; tap < TAPS; tap++)
        start_coef[g][tap] = model.cand[0].coef(g, model.cand[0].shadow(),
                                                zone * BEAMS + beam[g], tap);
    for (int f = 0; f < 10; f++) begin
      run_frame(2, zone, blank, 8, MODE_CONST, 40);
      updates += 8;
    end
    check_counters();
    for (int g = 0; g < GROUPS; g++) begin
      int e = model.cand[0].predicted[g][beam[g]];
      check_row(0, g, zone, beam[g]);
      for (int tap = 0; tap < TAPS; tap++) begin
        int n = g * BEAMS + beam[g] + tap - HALF;
        real x = (n < 0 || n >= GROUPS * BEAMS) ? 0.0 : 8.0 * const_level[n / BEAMS][n % BEAMS];
        real mean = -updates * x * e / (2.0 ** step);
        int now = model.cand[0].coef(g, model.cand[0].shadow(), zone * BEAMS + beam[g], tap);
        real moved = now - start_coef[g][tap];
        real limit = 3.0 + 2.0 * $sqrt(updates);
        if (tap == HALF || now <= -2048 || now >= 2047) continue;
        if (moved - mean > limit || mean - moved > limit)
          fail($sformatf("tap %0d of group %0d moved %0.1f after %0d updates, mean step %0.1f",
                         tap, g, moved, updates, mean));
        if (g == 0 && tap == HALF + 1)
          $display("dither: tap moved %0.1f, mean %0.1f, %0d updates", moved, mean, updates);
      end
    end
    enable(4'hF, 1, 0);
    run_frame(0, zone, blank, 6, MODE_CONST, 340);
    run_frame(0, zone, blank, 6, MODE_RANDOM, 60);
    reg_check(ADDR_STATUS);

    // LMS_APPLIED saturates
    // Four updates a pass need 16384 passes, about 262 us of sets.
    enable(4'hF, 1, 1);
    reg_write(ADDR_LMS_APPLIED, 0);
    run_frame(2, zone, blank, 16400, MODE_RANDOM, 0, 100);
    model.settle();
    if (model.cand[0].lms_applied != 16'hFFFF)
      fail($sformatf("the model counts %0d updates, short of saturation", model.cand[0].lms_applied));
    reg_check(ADDR_LMS_APPLIED);
    check_counters();
  endtask

  task automatic test_core_reset();
    int zone = rnd_range(0, 15);
    bit [63:0] blank = random_blank(2, 4'hF);
    realtime released;
    warm_up(zone, 30, 1);

    run_frame(2, zone, blank, 6, MODE_RANDOM, 320);     // updates into bank A
    run_frame(0, zone, blank, 6, MODE_RANDOM, 340);     // A active, copy
    run_frame(2, zone, blank, 6, MODE_RANDOM, 320);     // updates into bank B
    run_frame(0, zone, blank, 6, MODE_RANDOM, 20);      // B active, OLDER
    reg_check(ADDR_STATUS);
    for (int g = 0; g < GROUPS; g++) check_row(1, g, zone, rnd_range(0, BEAMS - 1));

    assert_core_reset();
    #(45.0);
    @(negedge reg_clk);
    release_core_reset();
    released = $realtime;
    enable(4'hF, 1);
    model.frame_floor = frame_count + 1;
    fork
      begin
        reg_check(coef_addr(0, rnd_range(0, GROUPS - 1), zone, rnd_range(0, BEAMS - 1), HALF));
        if (host_ack < released + COPY_CYCLES * core_period)
          fail($sformatf("a coefficient read was served at %0.3f ns, inside RESTORE", host_ack));
      end
      // Sets that arrive in RESTORE are discarded.
      run_frame(0, zone, blank, 6, MODE_RANDOM, 40, 100, 8, 1);
    join
    run_frame(0, zone, blank, 6, MODE_RANDOM, 40);
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < BEAMS; b++)
        if (blank[g * BEAMS + b]) begin
          check_row(0, g, zone, b);
          check_row(1, g, zone, b);
          break;
        end
    run_frame(2, zone, blank, 6, MODE_RANDOM, 320);
    run_frame(1, zone, blank, 6, MODE_RANDOM, 320);
    reg_check(ADDR_STATUS);
    check_counters();

    read_across_reset();
    held_ack_across_reset();
    dark_write_across_reset();
  endtask

  // A core reset while the acknowledge of a read crosses to reg_clk
  // The core carries out a read of ID about 24 ns after the reg_clk edge that drives cfg_req, and
  // cfg_ack rises at the third reg_clk edge after that, at 50 ns. The reset falls from 20 to 50 ns
  // after that edge in 2 ns steps, so it meets the read just before the core takes it, while the
  // acknowledge crosses and as cfg_ack rises. The read must return ID in every step.
  task automatic read_across_reset();
    for (int step = 0; step < 16; step++) begin
      real       delay = 20.0 + 2.0 * step;
      bit        acked;
      bit [31:0] rdata;
      fork
        raw_transfer(0, ADDR_ID, 0, acked, rdata);
        begin
          @(posedge reg_clk);
          #(delay);
          assert_core_reset();
          #(40.0);
          release_core_reset();
        end
      join
      if (acked && rdata !== ID_VALUE)
        fail($sformatf("a read of ID with the core reset %0.1f ns after the edge of cfg_req returned %h",
                       delay, rdata));
      core_cycles(20);
    end
  endtask

  // A core reset while the host holds cfg_req after its acknowledge
  // The reset falls 0 to 60 ns after the host sees cfg_ack, and the host lowers cfg_req eight to ten
  // reg_clk cycles after it. cfg_ack must stay high with the data until then, and the read that
  // follows must return its own register.
  task automatic held_ack_across_reset();
    for (int step = 0; step <= 6; step++) begin
      int n = 0;
      bit dropped = 0;
      @(posedge reg_clk);
      #(REG_DELAY);
      cfg_we = 0;
      cfg_addr = ADDR_ID;
      cfg_wdata = 0;
      cfg_req = 1;
      do begin
        @(negedge reg_clk);
        n++;
      end while (cfg_ack !== 1'b1 && n < 20);
      if (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE)
        fail($sformatf("a read of ID returned %h with cfg_ack %b", cfg_rdata, cfg_ack));
      fork
        begin
          #(10.0 * step);
          assert_core_reset();
          #(40.0);
          release_core_reset();
        end
        repeat (8) begin
          @(negedge reg_clk);
          if (!dropped && (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE)) begin
            fail($sformatf("cfg_ack %b and cfg_rdata %h while cfg_req is high, with the core reset %0d ns after cfg_ack",
                           cfg_ack, cfg_rdata, 10 * step));
            dropped = 1;
          end
        end
      join
      @(posedge reg_clk);
      #(REG_DELAY);
      cfg_req = 0;
      n = 0;
      while (cfg_ack !== 1'b0 && n < 60) begin
        @(negedge reg_clk);
        n++;
      end
      reg_check(ADDR_STEP);
    end
  endtask

  // A core reset while a dark offset is written
  // Every offset of the group is written first. The write under the reset goes to one beam, and the
  // reset reaches the register file at an edge in each of the five core_clk cycles before the
  // pix_clk edge that writes the offset, back to the first edge that samples the partition's request,
  // and in the cycle after it. The register port carries the write out again after the reset. No
  // other offset of the group may change.
  task automatic dark_write_across_reset();
    int        g = rnd_range(0, GROUPS - 1);
    int        b = rnd_range(1, BEAMS - 1);
    bit [15:0] addr = ADDR_DARK + g * BEAMS + b;
    for (int n = 0; n < BEAMS; n++) reg_write(ADDR_DARK + g * BEAMS + n, rnd_range(1, 4095));
    for (int lead = 4; lead >= -1; lead--) begin
      bit [31:0] value = rnd_range(1, 4095);
      bit        acked;
      bit [31:0] rdata;
      fork
        raw_transfer(1, addr, value, acked, rdata);
        dark_write_reset(g, lead);
      join
      if (acked) model.write_ack(addr, value);
      core_cycles(20);
    end
    for (int n = 0; n < BEAMS; n++) reg_check(ADDR_DARK + g * BEAMS + n);
  endtask

  // The register port raises its request level at the second reg_clk edge after the one that drives
  // cfg_req. The core samples it through two stages, and the partition's request follows five
  // core_clk edges after the first, once the register file has loaded the held data and pulsed
  // pcfg_start. pix_clk samples the request through two stages and writes at the third edge. The
  // core reset reaches the register file three core_clk edges after the first that samples it, and
  // here at the edge that comes 'lead' to 'lead' + 1 cycles ahead of the edge that writes.
  task automatic dark_write_reset(int g, int lead);
    realtime first;
    realtime period;
    realtime sampled;
    realtime written;
    realtime reach;
    repeat (3) @(posedge reg_clk);
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    period = $realtime - first;
    sampled = pix_edge_at[g] + pix_period[g] *
              $ceil((first + 5.0 * period - pix_edge_at[g]) / pix_period[g] + 1.0e-6);
    written = sampled + 2.0 * pix_period[g];
    reach = next_edge(written - (lead + 1) * period, first, period);
    #(reach - 3.25 * period - $realtime);
    assert_core_reset();
    #(40.0);
    release_core_reset();
  endtask

  // MAIN
  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (test_name == "dither") watchdog_us = 800.0;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) rng_state = 1;
    void'(rnd());
    for (int g = 0; g < GROUPS; g++) begin
      pix_phase[g] = rnd_range(0, 1990) / 1000.0;
      pix_period[g] = PIX_PERIOD;
      loose_until[g] = 0;
      frame_shift[g] = 0;
      pix_cycle[g] = 0;
      pix_edge_at[g] = 0;
      pix_base[g] = 0;
      pix_rst_n[g] = 0;
      adc_valid[g] = 0;
      adc_sof[g] = 0;
      adc_data[g] = 0;
      impulse_beam[g] = 0;
    end
    reg_phase = rnd_range(0, 9990) / 1000.0;
    model = new(core_period);
    core_rst_n = 0;
    reg_rst_n = 0;
    seq_blank = 0;
    seq_zone = 0;
    seq_kind = 0;
    seq_flyback = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_in = TOP_CHAINS'(rnd());
    // Registers start random or unknown, so the design's assertions wait for the first reset.
    $assertoff;
    $display("test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period);
    clocks_go = 1;
    tests_go = 1;
  end

  // Each run has its own process.
  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "resets") begin
      test_resets();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "reset_min") begin
      test_reset_min();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "lms") begin
      test_lms();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "regload") begin
      test_regload();
      test_regstall();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "swap") begin
      test_swap();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "disable") begin
      test_disable();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "realign") begin
      test_realign();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "joins") begin
      test_joins();
      test_lag();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "edges") begin
      test_edges();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "dither") begin
      test_dither();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "core_reset") begin
      test_core_reset();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "lag") begin
      test_lag();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "regstall") begin
      test_regstall();
      core_cycles(40);
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    #(1.0);
    if (!(test_name inside {"workload", "resets", "reset_min", "lms", "regload", "swap", "disable", "realign",
                            "joins", "edges", "dither", "core_reset", "lag", "regstall"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // A run stops at 100 errors. A pass order gone wrong leaves the model with many open candidates,
  // which would slow it down until the watchdog.
  always @(negedge core_clk) begin
    if (errors + model.errors >= 100) finish_run();
  end

  initial begin
    #(1.0);
    if ($test$plusargs("watchdog_us=")) void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end in %0.1f us", watchdog_us));
    finish_run();
  end

  // Failures are printed as they come and one $error closes a failing run,
  // because some simulators stop at the first $error.
  task automatic finish_run();
    int total = errors + model.errors;
    $display("passes %0d, pixels checked %0d, open candidates %0d, slowest access %0d reg_clk cycles",
             model.passes, model.pixels_checked, model.candidates(), host_worst);
    if (model.passes == 0) begin
      total++;
      $display("ERROR: no pass was seen");
    end
    if (total == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
      $error("%0d errors", total);
    end
    $finish;
  endtask

endmodule
