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

  for (genvar g = 0; g < GROUPS; g++) begin : pix_clocks
    initial begin
      pix_clk[g] = 0;
      wait (clocks_go);
      #(pix_phase[g]);
      forever #(PIX_PERIOD / 2) pix_clk[g] = ~pix_clk[g];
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
      adc_valid[g] = 1;
      adc_sof[g] = word.sof;
      adc_data[g] = word.data;
      for (int i = 0; i < BEAMS; i++) values[i] = int'(word.data[12*i +: 12]);
      model.sample(g, word.sof, values, word.frame, word.index, $realtime);
      last_sample_time = $realtime;
    end else begin
      adc_valid[g] = 0;
      adc_sof[g] = rnd() & 1;
      for (int i = 0; i < 6; i++) adc_data[g][32*i +: 32] = rnd();
    end
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : adc_drivers
    always @(posedge pix_clk[g]) begin
      pix_cycle[g] = pix_cycle[g] + 1;
      #(ADC_DELAY);
      drive_adc(g);
    end
  end

  function automatic int latest_pix_cycle();
    int high = 0;
    for (int g = 0; g < GROUPS; g++) if (pix_cycle[g] > high) high = pix_cycle[g];
    return high;
  endfunction

  task automatic wait_pix(int g, int cycle);
    while (pix_cycle[g] < cycle) @(posedge pix_clk[g]);
  endtask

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
  real       delivered_ns = 0.0;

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
  } frame_request_t;

  frame_request_t frame_requests[$];
  int        frames_posted = 0;
  int        frames_done = 0;

  task automatic run_frame(int kind, int zone, bit [63:0] blank, int sets = 8,
                           int mode = MODE_RANDOM, int fly = 320, int drain = 100,
                           int gap = 8, int delay = 4, bit sof_each = 0);
    int ticket = frames_posted;
    frames_posted++;
    frame_requests.push_back('{kind, zone, blank, sets, mode, fly, drain, gap, delay, sof_each});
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
      for (int g = 0; g < GROUPS; g++) begin
        // Groups outside the passes start three cycles early, so that their
        // frame start is held when the others arrive.
        automatic int cycle = start + ((model.member[g] == MEMBER_IN) ? 3 : 0) +
                              ((g == late_group) ? late_cycles : 0);
        for (int s = 0; s < request.sets; s++) begin
          if (g == stall_group && s >= stall_set && s < stall_set + stall_sets) begin
            cycle += SET_SAMPLES;
            continue;
          end
          for (int k = 0; k < SET_SAMPLES; k++) begin
            adc_word_t word;
            word.cycle = cycle;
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
      delivered_ns += request.sets * SET_SAMPLES * PIX_PERIOD;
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

  always @(negedge core_clk) begin
    if (checking) check_outputs();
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
      in_pass = 1;
      pass_beam = 0;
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
        if (!model.pass_pixel(g, pass_beam, seen, predicted))
          fail($sformatf("group %0d beam %0d of set %0d.%0d: expected %0d, seen %0d", g,
                         pass_beam, model.pass_frame, model.pass_index, predicted, seen));
      end
    end
    pass_beam++;
    if (pass_beam == BEAMS) begin
      model.pass_end();
      in_pass = 0;
    end
  endfunction

  logic ack_sampled = 1'b0;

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
  function automatic int coef_pattern(int style, int beam, int tap);
    int k = tap - HALF;
    if (style == STYLE_EDGE && beam % 4 == 1) return 2047;
    if (style == STYLE_EDGE && beam % 4 == 3) return -2048;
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
  task automatic test_workload();
    int zone = rnd_range(0, 15);
    int step = rnd_range(32, 36);
    int kinds[8] = '{0, 2, 2, 1, 3, 2, 0, 1};
    int pixels_before;
    bit [63:0] blank;
    warm_up(zone, step, 1, STYLE_NORMAL, 1);
    pixels_before = model.pixels_checked;
    delivered_ns = 0.0;
    for (int f = 0; f < 14; f++) begin
      blank = random_blank(3, 4'hF);
      run_frame(kinds[f % 8], zone, blank, rnd_range(6, 10), MODE_RANDOM, 320);
    end
    check_counters();
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < BEAMS; b++)
        if (blank[g * BEAMS + b]) begin
          check_row(0, g, zone, b);
          check_row(1, g, zone, b);
          break;
        end
    reg_check(ADDR_STATUS);
    $display("FIGURE beam_mpixel_per_s %0.2f",
             (model.pixels_checked - pixels_before) / real'(GROUPS * BEAMS) / delivered_ns * 1000.0);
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
    // The write lands once the group is up, and its acknowledge must not answer the read that
    // the host starts after the reset.
    begin
      int        g = rnd_range(0, GROUPS - 1);
      bit [15:0] addr = ADDR_DARK + g * BEAMS + rnd_range(0, BEAMS - 1);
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
        reg_check(ADDR_ID);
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
    queue_overflow(zone);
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
    realtime fly_start = 0;
    realtime held_ack = 0;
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

    // A write in OLDER waits for the copy
    fork
      begin
        reg_write(coef_addr(0, g, zone, b, HALF), 1900, 3000);
        held_ack = host_ack;
      end
      begin
        run_frame(0, zone, 0, 6, MODE_RANDOM, 0);
        fly_start = $realtime;
        flyback(360);
      end
    join
    if (held_ack < fly_start + (COPY_CYCLES - 30) * core_period)
      fail($sformatf("a write in OLDER was acknowledged at %0.3f ns, before the copy could end", held_ack));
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

  task automatic test_realign();
    int zone = rnd_range(0, 15);
    int lost = rnd_range(0, GROUPS - 1);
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
  endtask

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
    reg_write(ADDR_STEP, 0);
    foreach (edge_beams[i]) blank[edge_beams[i]] = 1;
    run_frame(1, zone, blank, 4, MODE_RANDOM, 340);
    reg_write(ADDR_STEP, 12);
    run_frame(2, zone, blank, 4, MODE_HIGH, 340);
    check_counters();
    foreach (edge_beams[i]) begin
      check_row(0, edge_beams[i] / BEAMS, zone, edge_beams[i] % BEAMS);
      check_row(1, edge_beams[i] / BEAMS, zone, edge_beams[i] % BEAMS);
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
      loose_until[g] = 0;
      pix_cycle[g] = 0;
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
    #(1.0);
    if (!(test_name inside {"workload", "resets", "reset_min", "lms", "regload", "swap", "disable", "realign", "joins", "edges", "dither", "core_reset"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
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
