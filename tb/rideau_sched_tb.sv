// Self-checking top-level testbench of the Rideau-SCHED scheduler.
module rideau_sched_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sched_model_pkg::*;

  // REGISTER ADDRESSES
  localparam int ADDR_ID           = 'h000;
  localparam int ADDR_CTRL         = 'h004;
  localparam int ADDR_STATUS       = 'h008;
  localparam int ADDR_COMMIT_COUNT = 'h00C;
  localparam int ADDR_OCC_CAP      = 'h010;
  localparam int ADDR_BURST        = 'h014;

  function automatic int addr_gw_credit(int port);    return 'h020 + 4 * port; endfunction
  function automatic int addr_inv_weight(int c);      return 'h040 + 4 * c;    endfunction
  function automatic int addr_map(int b);             return 'h100 + 4 * b;    endfunction
  function automatic int addr_map_active(int b);      return 'h200 + 4 * b;    endfunction
  function automatic int addr_rate(int b);            return 'h300 + 4 * b;    endfunction
  function automatic int addr_rate_active(int b);     return 'h400 + 4 * b;    endfunction
  function automatic int addr_efficiency(int m);      return 'h500 + 4 * m;    endfunction
  function automatic int addr_modcod(int b);          return 'h600 + 4 * b;    endfunction

  // BENCH LIMITS
  localparam int  RESET_CYCLES       = 48;     // rst_n minimum, clk cycles
  localparam int  APB_RESET_CYCLES   = 4;      // presetn minimum, pclk cycles
  localparam int  READY_WAIT_LIMIT   = 1000;   // cls_ready after a core reset
  localparam int  FULL_RATE          = 16'hFFFF;
  localparam int  FULL_EFFICIENCY    = 16'hFFFF;
  localparam int  GATEWAY_CREDITS    = 128;

  // Inputs driven from test code change this long after the clock edge,
  // so that no edge samples them as they change.
  localparam real INPUT_HOLD_NS      = 0.05;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  clk_period_ns = 1.111;
  real  pclk_period_ns = 10.0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.111;
    high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns))
      pclk_period_ns = 10.0;
    #(3.3);
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  // DUT
  logic         rst_n;
  logic         presetn;
  logic         cls_valid = 1'b0;
  logic [79:0]  cls_data = '0;
  wire          cls_ready;
  wire  [63:0]  cls_hold;
  logic         acm_valid = 1'b0;
  logic [5:0]   acm_beam = '0;
  logic [5:0]   acm_modcod = '0;
  logic         sf_strobe = 1'b0;
  wire          gw_valid [NUM_GATEWAYS];
  wire  [71:0]  gw_data [NUM_GATEWAYS];
  logic         gw_credit [NUM_GATEWAYS];
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [15:0]  scan_out;

  // Both resets fall just after time 0, before the first clock edge, so
  // that their asynchronous assertion acts from any start state. The
  // design's own assertions are judged only once the reset has reached
  // every register, since its reset pipeline starts in any state.
  initial begin
    $assertoff(0, dut);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int n = 0; n < NUM_GATEWAYS; n++)
      gw_credit[n] = 1'b0;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge clk);
    $asserton(0, dut);
  end

  rideau_sched dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cls_valid  (cls_valid),
    .cls_data   (cls_data),
    .cls_ready  (cls_ready),
    .cls_hold   (cls_hold),
    .acm_valid  (acm_valid),
    .acm_beam   (acm_beam),
    .acm_modcod (acm_modcod),
    .sf_strobe  (sf_strobe),
    .gw0_valid  (gw_valid[0]),
    .gw0_data   (gw_data[0]),
    .gw0_credit (gw_credit[0]),
    .gw1_valid  (gw_valid[1]),
    .gw1_data   (gw_data[1]),
    .gw1_credit (gw_credit[1]),
    .gw2_valid  (gw_valid[2]),
    .gw2_data   (gw_data[2]),
    .gw2_credit (gw_credit[2]),
    .gw3_valid  (gw_valid[3]),
    .gw3_data   (gw_data[3]),
    .gw3_credit (gw_credit[3]),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // MODEL
  longint         cycle = 0;
  event           tick;
  scheduler_model model = new();
  register_model  registers;

  initial
    registers = model.registers;

  // RESULTS
  int    errors = 0;
  int    error_lines = 40;            // errors printed, and at least the first 10 of each subtest
  int    passed = 0;
  int    failed = 0;
  int    subtest_errors = 0;
  string subtest_name = "";
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= error_lines || errors - subtest_errors <= 10)
      $display("ERROR at %0.1f ns, cycle %0d [%s] %s", $realtime, cycle, subtest_name, message);
  endfunction

  function automatic void collect_model_messages();
    while (model.messages.size() > 0)
      fail(model.messages.pop_front());
  endfunction

  task automatic begin_subtest(string name);
    subtest_name = name;
    subtest_errors = errors;
    $display("SUBTEST %s begins at cycle %0d", name, cycle);
  endtask

  task automatic end_subtest();
    collect_model_messages();
    if (errors == subtest_errors) begin
      passed++;
      $display("SUBTEST %s passed at cycle %0d", subtest_name, cycle);
    end
    else begin
      failed++;
      $display("SUBTEST %s failed with %0d errors", subtest_name, errors - subtest_errors);
    end
  endtask

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (errors == 0 && failed == 0 && passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // The decision cycle up to which departures have been seen.
  function automatic longint frontier();
    return cycle - 1 - PORT_LATENCY;
  endfunction

  // CLASSIFIER DRIVER
  // A held beam is not offered from the second cycle after its flag is
  // seen; an offer that is not taken may be withdrawn.
  typedef struct {
    int     beam;
    int     class_sent;
    int     length;
    bit     ignore_hold;
    longint not_before;
  } request_t;

  request_t  directed[$];
  bit        random_on = 0;
  bit [63:0] random_beams = '0;
  int        random_permille = 1000;
  int        random_length_min = 64;
  int        random_length_max = 1500;
  int        random_class_mode = 0;      // 0 balanced, 1 any class, 2 fixed, 3 balanced below the top class,
                                         // 4 balanced except the fixed class
  int        random_fixed_class = 0;
  int        random_outstanding_limit = 0;
  bit        random_lowest_beam = 0;     // offer the beam with the fewest outstanding
  bit        offering = 0;
  bit        offer_directed = 0;
  request_t  offer;
  bit [63:0] hold_seen_last = '1;        // cls_hold in the cycle before last
  bit [63:0] hold_seen = '1;
  int        occupancy_limit = 0;        // checked on acceptance when nonzero
  longint    handle_count = 0;

  function automatic handle_t new_handle();
    handle_count++;
    return 40'(handle_count * 64'h9E3779B97F) ^ 40'h5A5A000000;
  endfunction

  function automatic int balanced_class(int b, int classes, int skip = -1);
    int best = 0;
    int best_count = 1 << 30;
    int start = random_below(classes);
    for (int i = 0; i < classes; i++) begin
      int c = (start + i) % classes;
      if (c != skip && model.beams[b].waiting[c].size() < best_count) begin
        best = c;
        best_count = model.beams[b].waiting[c].size();
      end
    end
    return best;
  endfunction

  function automatic int pick_random_beam(bit [63:0] allowed);
    int best = -1;
    int start = random_below(NUM_BEAMS);
    if (allowed == 0)
      return -1;
    if (!random_lowest_beam)
      for (int tries = 0; tries < 8; tries++) begin
        int b = random_below(NUM_BEAMS);
        if (allowed[b])
          return b;
      end
    for (int i = 0; i < NUM_BEAMS; i++) begin
      int b = (start + i) % NUM_BEAMS;
      if (allowed[b] && (best < 0 || !random_lowest_beam
                         || model.beams[b].outstanding() < model.beams[best].outstanding()))
        best = b;
      if (best >= 0 && !random_lowest_beam)
        break;
    end
    return best;
  endfunction

  function automatic bit [63:0] random_allowed();
    bit [63:0] allowed = random_beams;
    for (int b = 0; b < NUM_BEAMS; b++)
      if (hold_seen_last[b] !== 1'b0
          || (random_outstanding_limit > 0 && model.beams[b].outstanding() >= random_outstanding_limit))
        allowed[b] = 1'b0;
    return allowed;
  endfunction

  task automatic drive_classifier(bit taken);
    bit fresh = 0;
    if (taken)
      offering = 0;
    if (offering && !offer.ignore_hold && hold_seen_last[offer.beam] !== 1'b0) begin
      if (offer_directed)
        directed.push_front(offer);
      offering = 0;
    end
    if (!offering && directed.size() > 0 && directed[0].not_before <= cycle
        && (directed[0].ignore_hold || hold_seen_last[directed[0].beam] === 1'b0)) begin
      offer = directed.pop_front();
      offer_directed = 1;
      offering = 1;
      fresh = 1;
    end
    if (!offering && random_on && random_below(1000) < random_permille) begin
      int b = pick_random_beam(random_allowed());
      if (b >= 0) begin
        offer.beam = b;
        offer.class_sent = random_class_mode == 0 ? balanced_class(b, registers.num_classes)
                         : random_class_mode == 1 ? random_below(MAX_CLASSES)
                         : random_class_mode == 2 ? random_fixed_class
                         : random_class_mode == 3 ? balanced_class(b, registers.num_classes - 1)
                         : balanced_class(b, registers.num_classes, random_fixed_class);
        offer.length = random_range(random_length_min, random_length_max);
        offer.ignore_hold = 0;
        offer.not_before = 0;
        offer_directed = 0;
        offering = 1;
        fresh = 1;
      end
    end
    if (fresh)
      cls_data <= {6'(offer.beam), 3'(offer.class_sent), 14'(offer.length), new_handle(), 17'(random_word())};
    cls_valid <= offering;
  endtask

  // GATEWAY MODELS
  // A sink frees each entry a few cycles after it arrives; a stalled
  // gateway keeps them until it is released; a manual one frees on request.
  // A buffering one holds 16 entries and frees about one every 20 cycles.
  // Like a real gateway it is not reset with the core, so it keeps freeing
  // and pulsing through a core reset and after it.
  localparam int GATEWAY_MANUAL = 0;
  localparam int GATEWAY_SINK   = 1;
  localparam int GATEWAY_STALL  = 2;
  localparam int GATEWAY_BUFFER = 3;

  localparam int GATEWAY_ENTRIES     = 16;
  localparam int GATEWAY_FREE_CYCLES = 20;

  int     gateway_mode[NUM_GATEWAYS];
  int     gateway_delay[NUM_GATEWAYS];
  longint gateway_due[NUM_GATEWAYS][$];
  int     gateway_buffered[NUM_GATEWAYS];
  int     manual_pulses[NUM_GATEWAYS];
  longint gateway_credit_budget[NUM_GATEWAYS];   // credits given less descriptors received
  bit     credit_armed[NUM_GATEWAYS];            // a GW_CREDIT write was requested since the core reset
  int     gateway_held[NUM_GATEWAYS];            // entries of a buffering gateway
  int     gateway_free_wait[NUM_GATEWAYS];

  initial
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      gateway_mode[n] = GATEWAY_MANUAL;
      gateway_delay[n] = 2;
      gateway_buffered[n] = 0;
      manual_pulses[n] = 0;
      gateway_credit_budget[n] = 0;
      credit_armed[n] = 0;
      gateway_held[n] = 0;
      gateway_free_wait[n] = 0;
    end

  task automatic gateway_receive(int port);
    gateway_credit_budget[port]--;
    if (gateway_credit_budget[port] < 0) begin
      fail($sformatf("gateway %0d sent with no credit", port));
      gateway_credit_budget[port] = 0;
    end
    if (gateway_mode[port] == GATEWAY_SINK)
      gateway_due[port].push_back(cycle + gateway_delay[port]);
    else if (gateway_mode[port] == GATEWAY_BUFFER) begin
      if (gateway_held[port] >= GATEWAY_ENTRIES)
        fail($sformatf("gateway %0d sent into a full buffer of %0d entries", port, GATEWAY_ENTRIES));
      else
        gateway_held[port]++;
    end
    else
      gateway_buffered[port]++;
  endtask

  task automatic drive_gateways();
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      bit pulse = 0;
      if (gateway_mode[n] == GATEWAY_BUFFER) begin
        if (gateway_free_wait[n] > 0)
          gateway_free_wait[n]--;
        else if (gateway_held[n] > 0) begin
          gateway_held[n]--;
          gateway_free_wait[n] = random_range(GATEWAY_FREE_CYCLES - 5, GATEWAY_FREE_CYCLES + 5) - 1;
          pulse = 1;
        end
      end
      else if (gateway_mode[n] == GATEWAY_SINK && gateway_due[n].size() > 0 && gateway_due[n][0] <= cycle) begin
        void'(gateway_due[n].pop_front());
        pulse = 1;
      end
      else if (manual_pulses[n] > 0) begin
        manual_pulses[n]--;
        pulse = 1;
      end
      // A port ignores pulses until its first GW_CREDIT write after a core
      // reset. Counting them from the request on keeps the budget an upper
      // bound, since a pulse during the write may or may not count.
      if (pulse && credit_armed[n])
        gateway_credit_budget[n]++;
      gw_credit[n] <= pulse;
    end
  endtask

  task automatic set_gateway(int port, int mode, int delay = 2);
    gateway_buffered[port] += gateway_held[port];
    gateway_held[port] = 0;
    if (mode == GATEWAY_SINK) begin
      for (int i = 0; i < gateway_buffered[port]; i++)
        gateway_due[port].push_back(cycle + delay + i);
      gateway_buffered[port] = 0;
    end
    else if (gateway_mode[port] == GATEWAY_SINK) begin
      gateway_buffered[port] += gateway_due[port].size();
      gateway_due[port].delete();
    end
    if (mode == GATEWAY_BUFFER) begin
      gateway_held[port] = gateway_buffered[port];
      gateway_buffered[port] = 0;
    end
    gateway_mode[port] = mode;
    gateway_delay[port] = delay;
  endtask

  function automatic void pulse_credits(int port, int count);
    manual_pulses[port] += count;
  endfunction

  function automatic void clear_gateways();
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      gateway_due[n].delete();
      gateway_buffered[n] = 0;
      manual_pulses[n] = 0;
      gateway_credit_budget[n] = 0;
      credit_armed[n] = 0;
    end
  endfunction

  // CYCLE MONITOR
  // The core reset reaches the ports through a two-flop synchronizer: the
  // third edge after rst_n falls drops everything held and quiets the ports.
  localparam int RESET_ACTS_AT_EDGE = 3;
  localparam int READY_AFTER_RELEASE = 8;     // cls_ready after the release, cycles

  int     reset_edges_low = 0;               // consecutive edges sampling rst_n low
  bit     reset_has_acted = 0;
  bit     core_in_reset = 1;
  longint release_edge = -1;
  bit     ready_since_release = 1;
  int     core_resets = 0;
  longint first_port_cycle = -1;             // first descriptor at a port since the bench cleared it

  always @(posedge clk) begin
    bit quiet;
    bit taken;

    cycle = cycle + 1;
    quiet = reset_edges_low >= RESET_ACTS_AT_EDGE;

    // outputs of the cycle that just ended
    if (quiet) begin
      if (cls_ready !== 1'b0)
        fail("cls_ready not low during the core reset");
      if (cls_hold !== '1)
        fail("cls_hold not all ones during the core reset");
      for (int n = 0; n < NUM_GATEWAYS; n++)
        if (gw_valid[n] !== 1'b0)
          fail($sformatf("gw%0d_valid not low during the core reset", n));
    end
    else if (reset_has_acted) begin
      if ($isunknown(cls_ready) || $isunknown(cls_hold))
        fail("classifier outputs unknown after reset");
      for (int n = 0; n < NUM_GATEWAYS; n++)
        if ($isunknown(gw_valid[n]) || (gw_valid[n] === 1'b1 && $isunknown(gw_data[n])))
          fail($sformatf("gateway %0d outputs unknown after reset", n));
    end
    if (cls_ready === 1'b1)
      ready_since_release = 1;
    else if (!ready_since_release && cycle - release_edge > READY_AFTER_RELEASE) begin
      fail($sformatf("cls_ready still low %0d cycles after the core reset release", READY_AFTER_RELEASE));
      ready_since_release = 1;
    end

    // classifier transfer
    taken = cls_valid && cls_ready === 1'b1 && !quiet && reset_has_acted;
    if (taken) begin
      model.accept(cls_data, cycle - 1);
      if (occupancy_limit > 0 && model.beams[cls_data[79:74]].outstanding() > occupancy_limit)
        fail($sformatf("beam %0d holds %0d descriptors, above its cap %0d while honouring cls_hold",
                       cls_data[79:74], model.beams[cls_data[79:74]].outstanding(), occupancy_limit));
    end

    // gateway ports
    model.expire_arrivals(frontier());
    if (!quiet && reset_has_acted)
      for (int n = 0; n < NUM_GATEWAYS; n++)
        if (gw_valid[n] === 1'b1) begin
          model.depart(n, gw_data[n], cycle - 1);
          gateway_receive(n);
          if (first_port_cycle < 0)
            first_port_cycle = cycle - 1;
        end
    collect_model_messages();

    // core reset
    if (!rst_n) begin
      if (reset_edges_low < RESET_ACTS_AT_EDGE + 1)
        reset_edges_low++;
      core_in_reset = 1;
    end
    else begin
      if (reset_edges_low > 0) begin
        release_edge = cycle;
        ready_since_release = 0;
      end
      reset_edges_low = 0;
      core_in_reset = 0;
    end
    if (reset_edges_low == RESET_ACTS_AT_EDGE) begin
      core_resets++;
      model.reset();
      clear_gateways();
      reset_has_acted = 1;
    end

    // classifier hold as the driver may use it
    hold_seen_last = hold_seen;
    hold_seen = cls_hold;

    drive_classifier(taken);
    drive_gateways();
    -> tick;
  end

  // APB MONITOR
  // The APB reset reaches pready through its own synchronizer, so pready is
  // judged from the third pclk edge after presetn falls.
  int apb_reset_edges_low = 0;
  bit apb_reset_has_acted = 0;

  always @(posedge pclk) begin
    if (apb_reset_edges_low >= RESET_ACTS_AT_EDGE && pready !== 1'b0)
      fail("pready not low during the APB reset");
    if (apb_reset_has_acted && apb_reset_edges_low == 0 && ($isunknown(pready) || $isunknown(pslverr)))
      fail("APB completer outputs unknown after reset");
    if (!presetn) begin
      if (apb_reset_edges_low < RESET_ACTS_AT_EDGE + 1)
        apb_reset_edges_low++;
      if (apb_reset_edges_low == RESET_ACTS_AT_EDGE)
        apb_reset_has_acted = 1;
    end
    else
      apb_reset_edges_low = 0;
  end

  // TIME
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(tick);
  endtask

  // Polls a condition once a cycle.
  `define WAIT_FOR(condition, limit, what) \
    begin \
      int waited_cycles = 0; \
      while (!(condition) && waited_cycles < (limit)) begin \
        @(tick); \
        waited_cycles++; \
      end \
      if (!(condition)) \
        fail($sformatf("timed out after %0d cycles waiting for %s", waited_cycles, what)); \
    end

  // WATCHDOG
  longint watchdog_cycles = 400000;

  initial
    forever begin
      #(clk_period_ns * 1000.0);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles", cycle));
        if (subtest_name != "")
          end_subtest();
        finish_bench();
      end
    end

  // An access that starts once the core reset has acted fails with no
  // effect. One that a core reset acts on before it completes may go either
  // way and leaves nothing behind the reset. One that starts while the core
  // comes out of reset may fail, or else takes effect.
  localparam int RELEASE_WINDOW = 16;

  function automatic bit core_settled();
    return !core_in_reset && cycle - release_edge >= RELEASE_WINDOW;
  endfunction

  // APB REQUESTER
  // One engine thread runs every transfer, so that callers stay small. The
  // requester drops an access when presetn falls, as one in the same reset
  // domain would.
  bit        apb_busy = 0;
  bit        apb_start = 0;
  bit        apb_request_write;
  int        apb_request_address;
  bit [31:0] apb_request_data;
  bit [31:0] apb_result_data;
  bit        apb_result_error;
  bit        apb_result_aborted;
  bit        apb_started_in_reset;      // the core reset had acted at the setup edge
  bit        apb_started_settled;       // the core was out of reset and settled at the setup edge
  bit [31:0] unused_word;

  initial
    forever begin
      int waited;
      wait (apb_start);
      waited = 0;
      apb_result_data = '0;
      apb_result_error = 0;
      apb_result_aborted = 0;
      while (!presetn)
        @(posedge pclk);
      @(posedge pclk);
      #(INPUT_HOLD_NS);
      apb_started_in_reset = reset_edges_low >= RESET_ACTS_AT_EDGE;
      apb_started_settled = core_settled();
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = 12'(apb_request_address);
      pwdata = apb_request_data;
      @(posedge pclk);
      #(INPUT_HOLD_NS);
      if (!presetn)
        apb_result_aborted = 1;
      else
        penable = 1'b1;
      while (!apb_result_aborted) begin
        @(posedge pclk);
        waited++;
        if (!presetn)
          apb_result_aborted = 1;
        else if (pready === 1'b1) begin
          apb_result_data = prdata;
          if ($isunknown(pslverr))
            fail($sformatf("pslverr unknown at address %h", apb_request_address));
          apb_result_error = pslverr === 1'b1;
          break;
        end
        else if (waited > 24) begin
          fail($sformatf("APB access to %h not completed after %0d pclk cycles", apb_request_address, waited));
          apb_result_aborted = 1;
        end
      end
      #(INPUT_HOLD_NS);
      psel = 1'b0;
      penable = 1'b0;
      // pready rises 4 to 12 cycles after the access phase begins
      if (!apb_result_aborted && (waited < 5 || waited > 13))
        fail($sformatf("pready rose %0d pclk cycles into the access phase at address %h",
                       waited - 1, apb_request_address));
      apb_start = 0;
    end

  task automatic apb_transfer(input bit write, input int address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error, output bit aborted);
    forever begin
      wait (!apb_busy);
      if (!apb_busy)
        break;
    end
    apb_busy = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_start = 1;
    wait (!apb_start);
    read_data = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
    apb_busy = 0;
  endtask

  task automatic apb_write(input int address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    bit        aborted;
    bit        expected;
    bit        credit_write = address >= 'h020 && address < 'h030;
    bit        refused;
    bit        settled;
    int        resets_before = core_resets;
    if (credit_write) begin
      gateway_credit_budget[(address - 'h020) / 4] += data[7:0];
      credit_armed[(address - 'h020) / 4] = 1;
    end
    apb_transfer(1, address, data, unused, error, aborted);
    refused = apb_started_in_reset;
    settled = apb_started_settled;
    if (credit_write && (error || aborted))
      gateway_credit_budget[(address - 'h020) / 4] -= data[7:0];
    if (aborted)
      return;
    if (refused) begin
      if (!error)
        fail($sformatf("write to %h started in the core reset completed without pslverr", address));
      return;
    end
    if (core_resets != resets_before || core_in_reset || (!settled && error))
      return;
    expected = registers.write_value(address, data);
    if (error != expected)
      fail($sformatf("write of %h to %h completed with pslverr %0d, expected %0d", data, address, error, expected));
  endtask

  task automatic apb_write_ok(input int address, input bit [31:0] data);
    bit error;
    apb_write(address, data, error);
  endtask

  task automatic apb_read(input int address, output bit [31:0] data);
    bit        error;
    bit        aborted;
    bit        exact;
    bit [31:0] expected;
    bit        refused;
    bit        settled;
    int        resets_before = core_resets;
    apb_transfer(0, address, 0, data, error, aborted);
    refused = apb_started_in_reset;
    settled = apb_started_settled;
    if (aborted)
      return;
    if (refused) begin
      if (!error)
        fail($sformatf("read of %h started in the core reset completed without pslverr", address));
      return;
    end
    if (core_resets != resets_before || core_in_reset || (!settled && error))
      return;
    if (error) begin
      fail($sformatf("read of %h completed with pslverr", address));
      return;
    end
    expected = registers.read_value(address, exact);
    if (exact && data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic apb_read_raw(input int address, output bit [31:0] data, output bit error);
    bit aborted;
    apb_transfer(0, address, 0, data, error, aborted);
  endtask

  task automatic read_registers_back(int address_list[$]);
    foreach (address_list[i])
      apb_read(address_list[i], unused_word);
  endtask

  // RESETS
  task automatic assert_core_reset();
    @(tick);
    #(clk_period_ns * (0.15 + 0.6 * random_below(100) / 100.0));
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles)
      @(tick);
    #(clk_period_ns * (0.15 + 0.6 * random_below(100) / 100.0));
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #(pclk_period_ns * 0.3);
    presetn = 1'b0;
    repeat (cycles)
      @(posedge pclk);
    #(pclk_period_ns * 0.4);
    presetn = 1'b1;
  endtask

  task automatic reset_both(int core_cycles, int apb_cycles);
    fork
      core_reset(core_cycles);
      apb_reset(apb_cycles);
    join
  endtask

  // Core reset of the minimum length or one cycle more, released in a cycle
  // of the given parity.
  task automatic reset_both_on_parity(int parity);
    fork
      begin
        longint due;
        assert_core_reset();
        due = cycle + RESET_CYCLES;
        release_core_reset(RESET_CYCLES + int'((due + parity) % 2));
      end
      apb_reset(APB_RESET_CYCLES);
    join
  endtask

  task automatic wait_ready();
    `WAIT_FOR(cls_ready === 1'b1, READY_WAIT_LIMIT, "cls_ready after the core reset")
    wait_cycles(2);
  endtask

  // CONFIGURATION
  task automatic read_id();
    bit [31:0] value;
    bit        error;
    apb_read_raw(ADDR_ID, value, error);
    if (error || value[31:16] != 16'h5253 || value[15:4] != 0 || value[3:0] < 4 || value[3:0] > 8)
      fail($sformatf("ID reads %h", value));
    else
      registers.num_classes = value[3:0];
  endtask

  task automatic program_rates(int rate);
    int beam_list[$];
    registers.rate_changes(rate, beam_list);
    foreach (beam_list[i])
      apb_write_ok(addr_rate(beam_list[i]), rate);
  endtask

  task automatic program_weights(int weight[MAX_CLASSES]);
    for (int c = 0; c < MAX_CLASSES; c++)
      if (registers.inv_weight_shadow[c] != weight[c])
        apb_write_ok(addr_inv_weight(c), weight[c]);
  endtask

  // STROBES
  task automatic strobe(output longint sample_edge);
    @(tick);
    sample_edge = cycle + 1;
    #(INPUT_HOLD_NS) sf_strobe = 1'b1;
    @(tick);
    #(INPUT_HOLD_NS) sf_strobe = 1'b0;
    model.strobe_seen(sample_edge);
  endtask

  task automatic strobe_only();
    longint unused;
    strobe(unused);
  endtask

  // COMMITS
  task automatic wait_commit_ready();
    bit [31:0] status;
    bit        error;
    int        reads = 0;
    do begin
      apb_read_raw(ADDR_STATUS, status, error);
      reads++;
    end while ((error || status[8] || status[7:0] != 8'hFF) && reads < 100);
    if (reads >= 100)
      fail($sformatf("STATUS reads %h, the commit load does not complete", status));
    wait_cycles(40);
  endtask

  task automatic check_commit_done();
    apb_read(ADDR_CTRL, unused_word);
    apb_read(ADDR_COMMIT_COUNT, unused_word);
  endtask

  // A commit at a strobe that is known to be eligible.
  task automatic commit_known();
    longint sample_edge;
    apb_write_ok(ADDR_CTRL, 1);
    wait_commit_ready();
    strobe(sample_edge);
    model.apply_commit(sample_edge + COMMIT_DELAY);
    wait_cycles(20);
    check_commit_done();
  endtask

  // A strobe while a commit is pending that may or may not take it.
  task automatic strobe_pending_commit(output bit committed, output longint sample_edge);
    bit [31:0] control;
    bit        error;
    @(tick);
    model.strobe_with_pending_commit(cycle + 1 + COMMIT_DELAY);
    strobe(sample_edge);
    wait_cycles(12);
    apb_read_raw(ADDR_CTRL, control, error);
    committed = !error && control[0] == 1'b0;
    if (committed) begin
      model.resolve_commit(sample_edge + COMMIT_DELAY, frontier());
      apb_read(ADDR_COMMIT_COUNT, unused_word);
    end
  endtask

  // ACM
  // One update a cycle, each for the next beam of the list
  task automatic acm_burst(int beam_list[$], int new_modcod);
    @(tick);
    #(INPUT_HOLD_NS);
    acm_valid = 1'b1;
    acm_modcod = 6'(new_modcod);
    foreach (beam_list[i]) begin
      acm_beam = 6'(beam_list[i]);
      @(tick);
      #(INPUT_HOLD_NS);
    end
    acm_valid = 1'b0;
    foreach (beam_list[i])
      model.acm_update(beam_list[i], new_modcod);
  endtask

  task automatic acm_updates(int b, int first_modcod, int second_modcod = -1);
    @(tick);
    #(INPUT_HOLD_NS);
    acm_valid = 1'b1;
    acm_beam = 6'(b);
    acm_modcod = 6'(first_modcod);
    if (second_modcod >= 0) begin
      @(tick);
      #(INPUT_HOLD_NS) acm_modcod = 6'(second_modcod);
    end
    @(tick);
    #(INPUT_HOLD_NS) acm_valid = 1'b0;
    model.acm_update(b, second_modcod >= 0 ? second_modcod : first_modcod);
  endtask

  function automatic void settle_capacity(int b, longint capacity);
    model.settle_capacity(b, capacity, frontier());
  endfunction

  // BRING-UP
  task automatic bring_up(int occ_cap = 128, int burst = 4096, int release_parity = -1,
                          int efficiency = FULL_EFFICIENCY);
    random_on = 0;
    directed.delete();
    for (int n = 0; n < NUM_GATEWAYS; n++)
      if (gateway_mode[n] != GATEWAY_BUFFER)
        set_gateway(n, GATEWAY_MANUAL);
    if (release_parity < 0)
      reset_both(RESET_CYCLES + random_below(4), APB_RESET_CYCLES + random_below(2));
    else
      reset_both_on_parity(release_parity);
    wait_ready();
    read_id();
    if (occ_cap != 128)
      apb_write_ok(ADDR_OCC_CAP, occ_cap);
    if (burst != 4096)
      apb_write_ok(ADDR_BURST, burst);
    if (efficiency != 0)
      apb_write_ok(addr_efficiency(0), efficiency);
    program_rates(FULL_RATE);
    commit_known();
  endtask

  task automatic load_credits(int port, int count);
    apb_write_ok(addr_gw_credit(port), count);
  endtask

  // Ports fed by pulses alone get a first write of 0, from which they count.
  task automatic arm_credit_pulses();
    for (int n = 0; n < NUM_GATEWAYS; n++)
      load_credits(n, 0);
  endtask

  task automatic open_gateways(int delay = 2);
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      set_gateway(n, GATEWAY_SINK, delay);
      load_credits(n, GATEWAY_CREDITS);
    end
  endtask

  // TRAFFIC
  task automatic send(int b, int class_sent, int length, bit ignore_hold = 0, longint not_before = 0);
    request_t item;
    item.beam = b;
    item.class_sent = class_sent;
    item.length = length;
    item.ignore_hold = ignore_hold;
    item.not_before = not_before;
    directed.push_back(item);
  endtask

  task automatic traffic_on(bit [63:0] mask, int permille = 1000, int length_min = 64, int length_max = 1500,
                            int class_mode = 0, bit lowest = 0, int outstanding_limit = 0);
    random_outstanding_limit = outstanding_limit;
    random_beams = mask;
    random_permille = permille;
    random_length_min = length_min;
    random_length_max = length_max;
    random_class_mode = class_mode;
    random_lowest_beam = lowest;
    random_on = 1;
  endtask

  task automatic traffic_off();
    random_on = 0;
  endtask

  task automatic wait_sent(int limit = 200000);
    `WAIT_FOR(directed.size() == 0 && !(offering && offer_directed), limit, "directed descriptors to be taken")
  endtask

  task automatic wait_drained(int limit = 100000);
    `WAIT_FOR(directed.size() == 0 && !offering && model.outstanding_total() == 0, limit,
              $sformatf("%0d descriptors to leave", model.outstanding_total()))
  endtask

  task automatic wait_beam_served(int b, longint count, int limit);
    `WAIT_FOR(model.beams[b].departures >= count, limit, $sformatf("beam %0d to reach %0d departures", b, count))
  endtask

  // The port's credit counter, read when the port is quiet, is used up by
  // sending that many descriptors on an idle beam mapped to it.
  task automatic exhaust_credits(int port, int b);
    bit [31:0] count;
    bit        error;
    longint    sent_before;
    set_gateway(port, GATEWAY_STALL);
    wait_cycles(40);
    apb_read_raw(addr_gw_credit(port), count, error);
    sent_before = model.port_departed[port];
    for (int i = 0; i < count[7:0]; i++)
      send(b, 0, 64, 1);
    `WAIT_FOR(model.port_departed[port] >= sent_before + count[7:0], 4000,
              $sformatf("descriptors using up gateway %0d credits", port))
    wait_cycles(40);
    apb_read_raw(addr_gw_credit(port), count, error);
    if (count[7:0] != 0)
      fail($sformatf("gateway %0d credit counter reads %0d after its credits were used", port, count[7:0]));
    gateway_credit_budget[port] = 0;
  endtask

  // CHECKS
  task automatic wait_quiet(int cycles_quiet = 64, int limit = 20000);
    longint accepted_seen = model.accepted_total;
    longint departed_seen = model.departed_total;
    longint since = cycle;
    int     waited = 0;
    while (cycle - since < cycles_quiet && waited < limit) begin
      @(tick);
      waited++;
      if (model.accepted_total != accepted_seen || model.departed_total != departed_seen) begin
        accepted_seen = model.accepted_total;
        departed_seen = model.departed_total;
        since = cycle;
      end
    end
  endtask

  task automatic check_hold_steady(string where);
    wait_quiet(80);
    model.check_hold(cls_hold, where);
    collect_model_messages();
  endtask

  task automatic check_order_kept(bit [63:0] mask, string where);
    model.check_order_kept(mask, where);
    collect_model_messages();
  endtask

  // SHARED TEST STEPS
  function automatic bit [63:0] partition_beams(bit [7:0] partitions);
    return register_model::partition_beams(partitions);
  endfunction

  // Writes go through one call site, so that long lists stay small.
  task automatic write_list(int address_list[$], int value_list[$]);
    foreach (address_list[i])
      apb_write_ok(address_list[i], value_list[i]);
  endtask

  task automatic check_rate_floor(bit [63:0] mask, longint bytes_start[NUM_BEAMS], longint cycles, string where);
    model.check_rate_floor(mask, bytes_start, cycles, where);
    collect_model_messages();
  endtask

  // Full load with every port in sink mode; returns the counts of one window.
  task automatic measure_window(int window, output longint egress, output longint ingress,
                                output real start_ns, output real end_ns);
    longint departed_start;
    longint accepted_start;
    start_ns = $realtime;
    departed_start = model.departed_total;
    accepted_start = model.accepted_total;
    wait_cycles(window);
    end_ns = $realtime;
    egress = model.departed_total - departed_start;
    ingress = model.accepted_total - accepted_start;
  endtask

  task automatic release_gateways(int delay = 2);
    for (int n = 0; n < NUM_GATEWAYS; n++)
      set_gateway(n, GATEWAY_SINK, delay);
  endtask

  task automatic stall_gateways();
    for (int n = 0; n < NUM_GATEWAYS; n++)
      set_gateway(n, GATEWAY_STALL);
  endtask

  task automatic read_status(output bit [31:0] status);
    bit error;
    apb_read_raw(ADDR_STATUS, status, error);
    if (error)
      fail("STATUS read completed with pslverr");
  endtask

  // WORKLOAD
  // Every beam is filled to its hold level with the ports stalled, then the
  // ports drain at full rate while the classifier keeps offering.
  task automatic fill_then_measure(string label, output longint egress, output longint ingress);
    real start_ns;
    real end_ns;
    stall_gateways();
    `WAIT_FOR(cls_hold === '1, 20000, "every beam to reach its hold level")
    wait_cycles(100);
    release_gateways();
    wait_cycles(300);
    measure_window(1000, egress, ingress, start_ns, end_ns);
    $display("FIGURE egress_%s_per_kcycle %0d", label, egress);
    $display("FIGURE ingress_%s_per_kcycle %0d", label, ingress);
    if (label == "contiguous") begin
      $display("FIGURE full_start_ns %0.1f", start_ns);
      $display("FIGURE full_end_ns %0.1f", end_ns);
    end
    if (egress < 3960)
      fail($sformatf("four ports carried %0d descriptors in 1,000 cycles under the %s map", egress, label));
    if (ingress < 990)
      fail($sformatf("classifier transfers %0d in 1,000 cycles under the %s map", ingress, label));
  endtask

  task automatic test_workload();
    int     weights[MAX_CLASSES] = '{256, 384, 512, 640, 768, 1024, 1536, 2048};
    longint egress_contiguous;
    longint ingress_contiguous;
    longint egress_alternate;
    longint ingress_alternate;
    bit [31:0] status;
    real    idle_start;
    watchdog_cycles = 200000;

    begin_subtest("workload_contiguous_map");
    bring_up(152);
    program_weights(weights);
    commit_known();
    for (int n = 0; n < NUM_GATEWAYS; n++)
      load_credits(n, GATEWAY_CREDITS);
    traffic_on('1);
    fill_then_measure("contiguous", egress_contiguous, ingress_contiguous);
    end_subtest();

    begin_subtest("workload_remap_under_load");
    remap(partition_beams(8'b0000_0010), 1);
    remap(partition_beams(8'b0000_0100), 0);
    remap(partition_beams(8'b0010_0000), 3);
    remap(partition_beams(8'b0100_0000), 2);
    commit_known();
    wait_cycles(500);
    model.settle_map();
    end_subtest();

    begin_subtest("workload_alternate_map");
    fill_then_measure("alternate", egress_alternate, ingress_alternate);
    end_subtest();

    begin_subtest("workload_drain_and_idle");
    traffic_off();
    wait_drained();
    check_order_kept('1, "workload");
    for (int c = 0; c < MAX_CLASSES; c++)
      $display("class %0d served %0d descriptors", c, model.served_in('1, c));
    wait_cycles(300);
    read_status(status);
    if (status[7:0] != 0)
      fail($sformatf("STATUS shows partitions %b awake with no traffic", status[7:0]));
    idle_start = $realtime;
    wait_cycles(1500);
    read_status(status);
    if (status[7:0] != 0)
      fail($sformatf("STATUS shows partitions %b awake at the end of the idle window", status[7:0]));
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE egress_per_kcycle %0d",
             egress_contiguous < egress_alternate ? egress_contiguous : egress_alternate);
    $display("FIGURE ingress_per_kcycle %0d",
             ingress_contiguous < ingress_alternate ? ingress_contiguous : ingress_alternate);
    end_subtest();
  endtask

  // QUEUES
  task automatic test_queues();
    int weights[MAX_CLASSES];
    int service_counts[3] = '{3, 5, 8};
    watchdog_cycles = 300000;

    // DR-1: an enqueue lands at every distance from a dequeue of the same
    // queue, with one to three descriptors in it.
    begin_subtest("queues_enqueue_beside_dequeue");
    bring_up(2047);
    arm_credit_pulses();
    set_gateway(1, GATEWAY_SINK);
    set_gateway(3, GATEWAY_SINK);
    load_credits(1, GATEWAY_CREDITS);
    load_credits(3, GATEWAY_CREDITS);
    for (int depth = 1; depth <= 3; depth++)
      for (int offset = -20; offset <= 6; offset++) begin
        longint start;
        for (int i = 0; i < depth; i++) begin
          send(2, 3, random_range(64, 1500), 1);
          send(42, 3, random_range(64, 1500), 1);
        end
        wait_sent();
        wait_cycles(40);
        start = cycle + 30;
        send(2, 3, random_range(64, 1500), 1, start + offset);
        send(42, 3, random_range(64, 1500), 1, start + offset + 1);
        wait_until_cycle(start);
        pulse_credits(0, 1);
        wait_cycles(1);
        pulse_credits(2, 1);
        wait_cycles(40);
        pulse_credits(0, depth);
        pulse_credits(2, depth);
        `WAIT_FOR(model.beams[2].outstanding() == 0 && model.beams[42].outstanding() == 0, 3000,
                  "beams 2 and 42 to drain")
      end
    check_order_kept(64'h0000_0400_0000_0004, "enqueue beside dequeue");
    end_subtest();

    // Pool used up: a single-descriptor queue is linked late and served at
    // once, and freed slots are reused while a link is pending.
    begin_subtest("queues_late_link_after_empty_pool");
    apb_write_ok(addr_map(22), 3);
    apb_write_ok(addr_map(23), 0);
    commit_known();
    exhaust_credits(1, 17);
    exhaust_credits(3, 56);
    set_gateway(0, GATEWAY_MANUAL);
    set_gateway(1, GATEWAY_MANUAL);
    for (int i = 0; i < 1000; i++)
      send(16, 0, random_range(64, 1500), 1);
    for (int i = 0; i < 20; i++)
      send(22, 0, random_range(64, 1500), 1);
    wait_sent();
    wait_cycles(100);
    for (int i = 0; i < 150; i++) begin
      send(23, 0, random_range(64, 1500), 1);
      send(22, 0, random_range(64, 1500), 1);
      pulse_credits(1, 1);
      wait_cycles(random_range(0, 12));
      pulse_credits(0, 1);
      wait_cycles(random_range(6, 20));
    end
    release_gateways();
    load_credits(0, GATEWAY_CREDITS);
    wait_drained();
    apb_write_ok(addr_map(22), 1);
    apb_write_ok(addr_map(23), 1);
    commit_known();
    model.settle_map();
    end_subtest();

    // DR-11: every queue has been used, then one beam takes all 1,024 slots.
    begin_subtest("queues_every_slot_in_one_beam");
    for (int b = 24; b < 32; b++)
      for (int c = 0; c < MAX_CLASSES; c++)
        send(b, c, 100);
    wait_drained();
    exhaust_credits(1, 25);
    for (int i = 0; i < POOL_SLOTS; i++)
      send(24, random_below(MAX_CLASSES), random_range(64, 1500), 1);
    wait_sent(4000);
    wait_cycles(200);
    if (model.beams[24].outstanding() != POOL_SLOTS)
      fail($sformatf("beam 24 holds %0d of 1,024 descriptors with its port stalled", model.beams[24].outstanding()));
    check_hold_steady("pool of partition 3 used up");
    set_gateway(1, GATEWAY_SINK);
    wait_drained();
    check_order_kept(64'h0000_0000_0100_0000, "every slot");
    end_subtest();

    // With slots on the free list and the port stalled, the partition still
    // takes one enqueue every two cycles: measured first on slots from the
    // reset counter, then on slots that came back through the free list.
    begin_subtest("queues_enqueue_rate_from_free_list");
    exhaust_credits(3, 57);
    for (int round = 0; round < 3; round++) begin
      longint first;
      longint taken;
      string  source;
      first = model.accepted_total;
      for (int i = 0; i < 900; i++)
        send(48 + i % 8, round == 2 ? random_below(MAX_CLASSES) : 0, random_range(64, 1500), 1);
      `WAIT_FOR(model.accepted_total > first, 500, "the first enqueue")
      wait_cycles(60);
      taken = model.accepted_total;
      wait_cycles(1700);
      taken = model.accepted_total - taken;
      source = round == 0 ? "counter" : round == 1 ? "free_list" : "free_list_classes";
      $display("FIGURE enqueue_%s_per_kcycle %0d", source, taken * 1000 / 1700);
      if (taken < 849)
        fail($sformatf("partition 6 took %0d descriptors in 1,700 cycles with slots from its %s", taken,
                       round == 0 ? "reset counter" : round == 1 ? "free list" : "free list into 64 queues"));
      wait_sent(4000);
      set_gateway(3, GATEWAY_SINK);
      wait_drained();
      exhaust_credits(3, 57);
    end
    set_gateway(3, GATEWAY_SINK);
    end_subtest();

    // DR-10: pairs on class 7, the second close behind the first one's service.
    begin_subtest("queues_class7_pairs");
    begin
      int     test_beams[4] = '{3, 19, 35, 51};
      longint start_departures = 0;
      longint class7 = 0;
      longint total = 0;
      for (int c = 0; c < MAX_CLASSES; c++)
        weights[c] = c == MAX_CLASSES - 1 ? 256 : 1024;
      program_weights(weights);
      commit_known();
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        set_gateway(n, GATEWAY_SINK);
        load_credits(n, 64);
      end
      foreach (test_beams[i])
        start_departures += model.beams[test_beams[i]].departures;
      traffic_on(64'h0008_0000_0008_0000 | 64'h0000_0008_0000_0008, 1000, 200, 1500, 3, 0, 24);
      while (total < 10000) begin
        @(tick);
        total = -start_departures;
        foreach (test_beams[i]) begin
          int  b = test_beams[i];
          bit  queued = offering && offer_directed && offer.beam == b;
          total += model.beams[b].departures;
          foreach (directed[j])
            if (directed[j].beam == b)
              queued = 1;
          if (!queued && model.beams[b].waiting[registers.num_classes - 1].size() == 0) begin
            send(b, MAX_CLASSES - 1, random_range(200, 1500), 0, cycle);
            send(b, MAX_CLASSES - 1, random_range(200, 1500), 0, cycle + random_range(0, 24));
          end
        end
      end
      traffic_off();
      wait_drained();
      foreach (test_beams[i])
        class7 += model.beams[test_beams[i]].served[registers.num_classes - 1];
      $display("FIGURE class7_share_permille %0d", class7 * 1000 / total);
      check_order_kept(64'h0008_0000_0008_0000 | 64'h0000_0008_0000_0008, "class 7 pairs");
    end
    end_subtest();

    // DR-2: one class moves the virtual time by more than 2^31 while class 7
    // is idle, then class 7 must be served next.
    begin_subtest("queues_idle_tag_after_wrap");
    for (int c = 0; c < MAX_CLASSES; c++)
      weights[c] = 65535;
    program_weights(weights);
    commit_known();
    foreach (service_counts[k]) begin
      int services = service_counts[k];
      longint base;
      send(12, MAX_CLASSES - 1, MAX_LENGTH);
      wait_beam_served(12, model.beams[12].departures + 1, 2000);
      base = model.beams[12].departures;
      for (int i = 0; i < services + 4; i++)
        send(12, 0, MAX_LENGTH);
      wait_beam_served(12, base + services, 4000);
      base = model.beams[12].served[registers.num_classes - 1];
      send(12, MAX_CLASSES - 1, MAX_LENGTH);
      send(13, 0, 64);
      `WAIT_FOR(model.beams[12].served[registers.num_classes - 1] > base, 3000, "class 7 of beam 12 to be served")
      wait_drained();
    end
    check_order_kept(64'h0000_0000_0000_3000, "idle tag after wrap");
    end_subtest();

    // The pool of every partition is whole again: the hold flag rises exactly
    // when 32 slots are left.
    begin_subtest("queues_pool_returns_full");
    begin
      bit done[NUM_PARTITIONS];
      int finished = 0;
      exhaust_credits(0, 0);
      exhaust_credits(1, 16);
      exhaust_credits(2, 32);
      exhaust_credits(3, 48);
      for (int i = 0; i < 960; i++)
        for (int p = 0; p < NUM_PARTITIONS; p++)
          send(8 * p + 5, 0, 100, 1);
      wait_sent(20000);
      wait_cycles(100);
      for (int p = 0; p < NUM_PARTITIONS; p++)
        done[p] = 0;
      for (int round = 0; round < 40 && finished < NUM_PARTITIONS; round++) begin
        for (int p = 0; p < NUM_PARTITIONS; p++)
          if (!done[p])
            send(8 * p + 5, 0, 100, 1);
        wait_sent();
        wait_cycles(60);
        for (int p = 0; p < NUM_PARTITIONS; p++) begin
          int stored = model.beams[8 * p + 5].outstanding();
          if (done[p])
            continue;
          if (cls_hold[8 * p + 5] === 1'b1) begin
            done[p] = 1;
            finished++;
            if (stored < POOL_SLOTS - HOLD_MARGIN - 1)
              fail($sformatf("partition %0d holds with %0d stored, slots are missing from its pool", p, stored));
          end
          else if (stored >= POOL_SLOTS - HOLD_MARGIN)
            fail($sformatf("partition %0d has not raised cls_hold with %0d stored", p, stored));
        end
      end
      for (int p = 0; p < NUM_PARTITIONS; p++)
        if (!done[p])
          fail($sformatf("partition %0d never raised cls_hold", p));
      release_gateways();
      wait_drained();
    end
    end_subtest();
  endtask

  // SHAPING
  // Long enough for a beam of 1 byte a tick to fall from its last charge to
  // the floor of a 4,096-byte allowance, after which the stall repeats one
  // state.
  localparam int STALL_CYCLES = 20000;

  // LONE BEAMS AND ELIGIBILITY
  localparam int LONE_CREDITS = 2;
  localparam int LONE_WINDOW  = 1200;
  localparam int RATE_WINDOW  = 1200;

  longint lone_rate_clear[NUM_GATEWAYS];

  // Local beam 0 of partitions 0, 2, 4 and 6, one on each port, backlogged.
  task automatic measure_lone_beams(output longint rate[NUM_GATEWAYS]);
    longint start[NUM_GATEWAYS];
    for (int i = 0; i < 150; i++)
      for (int n = 0; n < NUM_GATEWAYS; n++)
        send(16 * n, 2, random_range(64, 1500), 1);
    wait_cycles(400);
    for (int n = 0; n < NUM_GATEWAYS; n++)
      start[n] = model.beams[16 * n].departures;
    wait_cycles(LONE_WINDOW);
    for (int n = 0; n < NUM_GATEWAYS; n++)
      rate[n] = model.beams[16 * n].departures - start[n];
    `WAIT_FOR(model.beams[0].outstanding() == 0 && model.beams[16].outstanding() == 0
              && model.beams[32].outstanding() == 0 && model.beams[48].outstanding() == 0, 20000,
              "the lone beams to drain")
  endtask

  // Every beam starts at -4,096 bytes with capacity 0. Three lengths take
  // D_b to exactly 0 and a one-byte descriptor then leaves it just above, or
  // two lengths take it to +256 bytes.
  task automatic charge_to_zero(bit to_zero);
    longint due[NUM_BEAMS];
    for (int b = 0; b < NUM_BEAMS; b++) begin
      int c = b % registers.num_classes;
      due[b] = model.beams[b].departures + 2;
      send(b, c, 1000 + b, 1);
      if (to_zero) begin
        send(b, c, 1500, 1);
        send(b, c, 1596 - b, 1);
        send(b, c, 1, 1);
        due[b] += 2;
      end
      else
        send(b, c, 3352 - b, 1);
      send(b, c, 64, 1);
    end
    wait_sent();
    `WAIT_FOR(model.outstanding_total() <= NUM_BEAMS, 4000, "the charges to reach the ports")
    wait_cycles(600);
    for (int b = 0; b < NUM_BEAMS; b++) begin
      string level = to_zero ? "0" : "+256 bytes";
      if (model.beams[b].departures < due[b])
        fail($sformatf("beam %0d did not send at a credit difference of %s", b, level));
      else if (model.beams[b].departures > due[b] || model.beams[b].outstanding() != 1)
        fail($sformatf("beam %0d sent above a credit difference of 0 (level %s)", b, level));
    end
  endtask

  task automatic test_shaping();
    longint bytes_start[NUM_BEAMS];
    longint window_start;
    watchdog_cycles = 250000;

    // DR-9: capacities of 1 to 32 bytes per tick, a credit stall of 20,000
    // cycles, then release; the bound is checked on every departure.
    begin_subtest("shaping_capacity_and_credit_stall");
    bring_up();
    apb_write_ok(addr_efficiency(0), 16'h4000);
    begin
      int address_list[$];
      int value_list[$];
      for (int b = 0; b < NUM_BEAMS; b++) begin
        address_list.push_back(addr_rate(b));
        value_list.push_back(((b % 32) + 1) * 1024);
      end
      write_list(address_list, value_list);
    end
    commit_known();
    open_gateways();
    traffic_on(partition_beams(8'h0F), 1000, 64, 1500, 0, 1);
    wait_cycles(3000);
    model.snapshot_bytes(bytes_start);
    window_start = cycle;
    wait_cycles(12000);
    check_rate_floor(partition_beams(8'h0F), bytes_start, cycle - window_start, "backlogged beams");
    stall_gateways();
    wait_cycles(STALL_CYCLES);
    release_gateways();
    wait_cycles(6000);
    end_subtest();

    begin_subtest("shaping_remap_onto_busy_gateway");
    remap(partition_beams(8'b0000_0001), 1);
    commit_known();
    wait_cycles(4000);
    traffic_off();
    program_rates(FULL_RATE);
    commit_known();
    wait_drained();
    end_subtest();

    // After a long sleep a small-capacity beam is eligible at once.
    begin_subtest("shaping_no_debt_after_idle");
    begin
      bit [31:0] status;
      longint    sent;
      bring_up();
      apb_write_ok(addr_efficiency(0), 16'h2000);
      apb_write_ok(addr_rate(5), 16384);
      commit_known();
      set_gateway(0, GATEWAY_SINK);
      load_credits(0, 64);
      send(5, 0, MAX_LENGTH);
      wait_beam_served(5, 1, 500);
      wait_cycles(4096 + 3000);
      read_status(status);
      if (status[0] !== 1'b0)
        fail("partition 0 still awake after a long idle period");
      model.beam_worst_latency[5] = 0;
      for (int i = 0; i < 3; i++)
        send(5, i, 2000);
      wait_beam_served(5, 4, 400);
      if (model.beam_worst_latency[5] > 100)
        fail($sformatf("beam 5 took %0d cycles from acceptance to its port after the idle period",
                       model.beam_worst_latency[5]));
      sent = model.beams[5].departures;
      send(5, 3, 2000);
      wait_beam_served(5, sent + 1, 2000);
    end
    end_subtest();

    // With two credits on each port a lone beam is credit bound, so its rate
    // shows every grant that the top spends or holds back elsewhere.
    // The tick falls in every second cycle from the end of the core reset, in
    // every partition. A charge that meets a tick waits a cycle, so the gap
    // between two services of one backlogged beam depends on the parity of
    // the first one's port cycle counted from the reset. The reset ends on
    // either parity in turn, and each gap must agree with every other one.
    begin_subtest("shaping_tick_phase_every_partition");
    begin
      longint gap_seen[2];
      gap_seen[0] = -1;
      gap_seen[1] = -1;
      for (int round = 0; round < 2; round++) begin
        bring_up(128, 0, round);
        apb_write_ok(addr_efficiency(0), 16'h6400);
        commit_known();
        open_gateways();
        for (int half = 0; half < 2; half++)
          for (int shift = 0; shift < 2; shift++) begin
            longint first_port[NUM_PARTITIONS];
            longint second_port[NUM_PARTITIONS];
            longint due[NUM_PARTITIONS];
            longint start = cycle + 4;
            int     waited = 0;
            bit     done = 0;
            for (int p = half; p < NUM_PARTITIONS; p += 2) begin
              first_port[p] = -1;
              second_port[p] = -1;
              due[p] = model.beams[8 * p].departures + 1;
              send(8 * p, 0, 1280, 1, start + shift + p);
              send(8 * p, 0, 1280, 1, start + shift + p + 8);
            end
            while (!done && waited < 400) begin
              @(tick);
              waited++;
              done = 1;
              for (int p = half; p < NUM_PARTITIONS; p += 2) begin
                if (first_port[p] < 0 && model.beams[8 * p].departures >= due[p])
                  first_port[p] = model.beam_last_departure[8 * p];
                if (second_port[p] < 0 && model.beams[8 * p].departures >= due[p] + 1)
                  second_port[p] = model.beam_last_departure[8 * p];
                if (second_port[p] < 0)
                  done = 0;
              end
            end
            for (int p = half; p < NUM_PARTITIONS; p += 2) begin
              int phase = int'((first_port[p] + round) % 2);
              if (second_port[p] < 0)
                fail($sformatf("beam %0d did not send its second descriptor", 8 * p));
              else if (gap_seen[phase] < 0)
                gap_seen[phase] = second_port[p] - first_port[p];
              else if (second_port[p] - first_port[p] != gap_seen[phase])
                fail($sformatf("beam %0d left %0d cycles after its previous service, %0d on other beams at the same tick phase (reset ended on parity %0d)",
                               8 * p, second_port[p] - first_port[p], gap_seen[phase], round));
            end
            wait_cycles(60);
          end
      end
      if (gap_seen[0] < 0 || gap_seen[1] < 0)
        fail("the first services did not fall on both tick phases");
    end
    end_subtest();

    begin_subtest("shaping_lone_beam_rates");
    bring_up();
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      set_gateway(n, GATEWAY_SINK);
      load_credits(n, LONE_CREDITS);
    end
    measure_lone_beams(lone_rate_clear);
    end_subtest();

    // Capacity 0 keeps D_b where the services leave it. From a core reset,
    // with no capacity committed, every beam's lengths reach exactly 0, where
    // one more descriptor leaves. From the floor that a clamp leaves, they
    // reach 256 bytes above it, where none does. Above 0 no descriptor
    // leaves later.
    begin_subtest("shaping_eligible_at_zero_every_beam");
    bring_up(128, 4096, -1, 0);
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      set_gateway(n, GATEWAY_SINK);
      load_credits(n, LONE_CREDITS);
    end
    charge_to_zero(1);
    apb_write_ok(addr_efficiency(0), FULL_EFFICIENCY);
    commit_known();
    wait_drained();
    apb_write_ok(addr_efficiency(0), 0);
    commit_known();
    charge_to_zero(0);
    end_subtest();

    // Every beam but one on each port holds a descriptor that may not leave,
    // so ready_gw must not call for a grant on their behalf.
    begin_subtest("shaping_ready_only_for_eligible_beams");
    begin
      longint rate_held[NUM_GATEWAYS];
      apb_write_ok(addr_efficiency(1), FULL_EFFICIENCY);
      for (int n = 0; n < NUM_GATEWAYS; n++)
        acm_updates(16 * n, 1);
      wait_cycles(300);
      strobe_only();
      wait_cycles(40);
      registers.capacity_commits++;
      for (int n = 0; n < NUM_GATEWAYS; n++)
        settle_capacity(16 * n, registers.capacity_active(16 * n));
      `WAIT_FOR(model.beams[0].outstanding() == 0 && model.beams[16].outstanding() == 0
                && model.beams[32].outstanding() == 0 && model.beams[48].outstanding() == 0, 2000,
                "the lone beams to send their held descriptors")
      measure_lone_beams(rate_held);
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        $display("beam %0d sent %0d alone and %0d beside held beams in %0d cycles", 16 * n,
                 lone_rate_clear[n], rate_held[n], LONE_WINDOW);
        if (rate_held[n] < lone_rate_clear[n] - 2 || rate_held[n] > lone_rate_clear[n] + 2)
          fail($sformatf("beam %0d sent %0d descriptors in %0d cycles beside beams that may not send, %0d alone",
                         16 * n, rate_held[n], LONE_WINDOW, lone_rate_clear[n]));
      end
      apb_write_ok(addr_efficiency(0), FULL_EFFICIENCY);
      commit_known();
      wait_drained();
    end
    end_subtest();

    // A capacity just above 128 bytes a tick, with open ports, binds a lone
    // backlogged beam from below as well as from above, so that the top bit
    // of K_b shows in its rate.
    begin_subtest("shaping_rate_just_above_128_bytes");
    begin
      longint capacity;
      longint start_bytes;
      longint sent_bytes;
      longint least_bytes;
      apb_write_ok(addr_rate(0), 16'h8100);
      commit_known();
      open_gateways();
      capacity = registers.capacity_active(0);
      if (capacity < 'h80000 || capacity >= 'h88000)
        fail($sformatf("beam 0 has capacity %h, not just above 128 bytes a tick", capacity));
      for (int i = 0; i < 90; i++)
        send(0, 0, 1500, 1);
      wait_cycles(400);
      start_bytes = model.beams[0].bytes_sent;
      wait_cycles(RATE_WINDOW);
      sent_bytes = model.beams[0].bytes_sent - start_bytes;
      least_bytes = capacity * (RATE_WINDOW / 2) / 4096 - 2 * 1500;
      $display("beam 0 sent %0d bytes in %0d cycles at capacity %h, at least %0d expected",
               sent_bytes, RATE_WINDOW, capacity, least_bytes);
      if (sent_bytes < least_bytes)
        fail($sformatf("beam 0 sent %0d bytes in %0d cycles, below its capacity's %0d",
                       sent_bytes, RATE_WINDOW, least_bytes));
      wait_drained();
    end
    end_subtest();
  endtask

  // COMMIT
  task automatic remap(bit [63:0] mask, int gateway);
    int beam_list[$];
    int gateway_list[$];
    registers.map_changes(mask, gateway, beam_list, gateway_list);
    foreach (beam_list[i])
      apb_write_ok(addr_map(beam_list[i]), gateway_list[i]);
  endtask

  task automatic toggle_maps(bit [63:0] mask);
    remap(mask, -1);
  endtask

  // The first strobe comes first_delay cycles after the request write
  // starts, so it may find the request not yet armed, armed but not loaded,
  // or ready; the commit must then be taken at it or at the next strobe.
  task automatic commit_any_strobe(int first_delay);
    bit     committed;
    longint sample_edge;
    fork
      apb_write_ok(ADDR_CTRL, 1);
      begin
        wait_cycles(first_delay);
        strobe_pending_commit(committed, sample_edge);
      end
    join
    if (!committed) begin
      wait_cycles(400);
      strobe_pending_commit(committed, sample_edge);
      if (!committed)
        fail("commit not taken at a strobe 400 cycles after the request");
    end
    wait_cycles(20);
    model.settle_map();
  endtask

  task automatic test_commit();
    bit [31:0] value;
    bit [63:0] remapped = '0;
    int        acm_beams[4] = '{2, 19, 37, 60};
    watchdog_cycles = 300000;

    // Shadow writes before the request are applied together; writes while
    // it is pending are refused.
    begin_subtest("commit_exact_writes_and_pslverr");
    bring_up();
    open_gateways();
    traffic_on('1, 700);
    wait_cycles(500);
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      remapped[8 * p] = 1'b1;
      remapped[8 * p + 5] = 1'b1;
    end
    toggle_maps(remapped);
    apb_write_ok(addr_rate(9), 16'h8000);
    apb_write_ok(ADDR_OCC_CAP, 120);
    apb_write_ok(ADDR_BURST, 8000);
    apb_write_ok(ADDR_CTRL, 1);
    apb_write_ok(addr_map(3), 2);
    apb_write_ok(addr_rate(4), 16'h1234);
    apb_write_ok(addr_inv_weight(2), 999);
    apb_write_ok(ADDR_OCC_CAP, 77);
    apb_write_ok(ADDR_BURST, 77);
    apb_write_ok(addr_efficiency(7), 16'h0055);
    apb_write_ok(ADDR_CTRL, 1);
    apb_write_ok(addr_gw_credit(0), 0);
    apb_write_ok(addr_map_active(8), 3);
    apb_write_ok('h01C, 32'hFFFF_FFFF);
    read_registers_back('{addr_map(3), addr_map(8), addr_map_active(8), ADDR_CTRL, addr_rate(4),
                          addr_efficiency(7), ADDR_OCC_CAP, 'h01C});
    wait_commit_ready();
    begin
      longint sample_edge;
      strobe(sample_edge);
      model.apply_commit(sample_edge + COMMIT_DELAY);
    end
    wait_cycles(20);
    check_commit_done();
    begin
      int address_list[$];
      for (int b = 0; b < NUM_BEAMS; b++)
        if (remapped[b])
          address_list.push_back(addr_map_active(b));
      read_registers_back(address_list);
    end
    read_registers_back('{addr_rate_active(9), ADDR_OCC_CAP, ADDR_BURST, addr_map(3)});
    wait_cycles(1500);
    model.settle_map();
    end_subtest();

    // A strobe right after the request may find the load unfinished; the
    // commit is then taken at the next strobe.
    begin_subtest("commit_strobe_right_after_request");
    toggle_maps(remapped);
    commit_any_strobe(0);
    wait_cycles(1000);
    end_subtest();

    // DR-6: the request set at a range of distances before a strobe, with one,
    // some or all partitions asleep.
    begin_subtest("commit_with_sleeping_partitions");
    begin
      bit [7:0] sleepers[3] = '{8'b0100_0000, 8'b0100_1010, 8'hFF};
      int       offsets[6] = '{0, 12, 24, 36, 60, 100};
      bit [63:0] probe_beams = '0;
      for (int p = 0; p < NUM_PARTITIONS; p++)
        probe_beams[8 * p + 1] = 1'b1;
      foreach (sleepers[i]) begin
        bit [63:0] busy = '0;
        bit [31:0] status;
        for (int p = 0; p < NUM_PARTITIONS; p++)
          if (!sleepers[i][p]) begin
            busy[8 * p + 1] = 1'b1;
            busy[8 * p + 2] = 1'b1;
          end
        traffic_off();
        wait_drained();
        if (busy != 0)
          traffic_on(busy, 600);
        wait_cycles(300);
        read_status(status);
        if ((status[7:0] & sleepers[i]) != 0)
          fail($sformatf("STATUS shows partitions %b awake, expected %b asleep", status[7:0], sleepers[i]));
        foreach (offsets[j]) begin
          toggle_maps(probe_beams);
          commit_any_strobe(offsets[j]);
          for (int p = 0; p < NUM_PARTITIONS; p++)
            if (sleepers[i][p])
              send(8 * p + 1, 0, 100);
          wait_sent();
          wait_cycles(300);
        end
      end
      traffic_off();
      wait_drained();
    end
    end_subtest();

    // DR-5: an ACM update 0 to 3 cycles before every strobe does not hold
    // back a pending software commit.
    begin_subtest("commit_with_acm_before_every_strobe");
    begin
      longint bytes_start[NUM_BEAMS];
      longint window_start;
      bit [63:0] acm_mask = '0;
      bit [31:0] status;
      bring_up();
      apb_write_ok(addr_efficiency(1), 16'h4000);
      apb_write_ok(addr_efficiency(2), 16'h6000);
      foreach (acm_beams[i])
        apb_write_ok(addr_rate(acm_beams[i]), 16'h8000);
      commit_known();
      open_gateways();
      traffic_on('1, 1000, 64, 1500, 0, 1);
      wait_cycles(1000);
      foreach (acm_beams[i])
        apb_write_ok(addr_rate(acm_beams[i]), 16'h4000);
      remapped = '0;
      for (int p = 0; p < NUM_PARTITIONS; p++)
        remapped[8 * p + 4] = 1'b1;
      toggle_maps(remapped);
      apb_write_ok(ADDR_CTRL, 1);
      registers.capacity_commits = -1;
      wait_cycles(600);
      for (int frame = 0; frame < 8; frame++) begin
        int     lead = frame % 4;
        int     b = acm_beams[frame % 4];
        longint strobe_cycle = cycle + 300;
        fork
          begin
            wait_until_cycle(strobe_cycle - lead - 1);
            acm_updates(b, frame % 2 == 0 ? 1 : 2);
          end
          begin
            wait_until_cycle(strobe_cycle - 1);
            if (frame == 0) begin
              bit     committed;
              longint sample_edge;
              strobe_pending_commit(committed, sample_edge);
              if (!committed)
                fail("software commit held back by an ACM update before the strobe");
            end
            else
              strobe_only();
          end
        join
      end
      model.settle_map();
      wait_cycles(300);
      strobe_only();
      wait_cycles(300);
      strobe_only();
      wait_cycles(100);
      read_status(status);
      if (status[9])
        fail("STATUS shows an ACM capacity waiting after two quiet strobes");
      apb_read(ADDR_COMMIT_COUNT, value);
      if (value[15:0] != registers.software_commits || value[31:16] == 0)
        fail($sformatf("COMMIT_COUNT reads %h after a software and capacity commits", value));
      foreach (acm_beams[i]) begin
        settle_capacity(acm_beams[i], registers.capacity_active(acm_beams[i]));
        acm_mask[acm_beams[i]] = 1'b1;
      end
      model.snapshot_bytes(bytes_start);
      window_start = cycle;
      wait_cycles(6000);
      check_rate_floor(acm_mask, bytes_start, cycle - window_start, "ACM beams after the updates");
      traffic_off();
      wait_drained();
    end
    end_subtest();

    // An ACM capacity applies at a later strobe with no software commit, and
    // of two updates in consecutive cycles the later one wins.
    begin_subtest("commit_acm_capacity_only");
    begin
      longint    bytes_start[NUM_BEAMS];
      longint    window_start;
      longint    sample_edge;
      bit [31:0] status;
      bring_up();
      apb_write_ok(addr_efficiency(3), 16'h0100);
      apb_write_ok(addr_efficiency(4), 16'h8000);
      apb_write_ok(addr_efficiency(6), 16'h2000);
      open_gateways();
      acm_updates(9, 3);
      wait_cycles(400);
      strobe_only();
      wait_cycles(40);
      registers.capacity_commits = 1;
      apb_read(ADDR_COMMIT_COUNT, value);
      settle_capacity(9, registers.capacity_active(9));
      traffic_on(64'h200, 1000, 1000, 1000);
      wait_cycles(1000);
      acm_updates(9, 6, 4);
      wait_cycles(20);
      apb_read(addr_modcod(9), value);
      wait_cycles(800);
      strobe(sample_edge);
      wait_cycles(40);
      read_status(status);
      if (status[9])
        fail("STATUS shows the ACM capacity still waiting after its strobe");
      registers.capacity_commits = 2;
      apb_read(ADDR_COMMIT_COUNT, value);
      settle_capacity(9, registers.capacity_active(9));
      model.snapshot_bytes(bytes_start);
      window_start = cycle;
      wait_cycles(3000);
      check_rate_floor(64'h200, bytes_start, cycle - window_start, "beam 9 after its ACM strobe");
      traffic_off();
      wait_drained();
    end
    end_subtest();

    // ACM capacities of 144 bytes a tick pass the multiplier while commits
    // issue. In each of eight frames, one beam of every partition is updated
    // in consecutive cycles and the strobe comes one cycle later than in the
    // frame before, so that the commit meets the updates in the multiplier at
    // a different step in each frame. Then every beam is updated at once, so
    // that the sweep sends 64 recomputations through the multiplier in
    // consecutive cycles, and strobes come during that stream. Odd beams then
    // take a MODCOD of half the efficiency, so that a commit that lets one
    // beam's result take its neighbour's shows in a rate. The strobes are 21
    // cycles apart, an odd number, so that the commits stall results of even
    // beams as well as odd ones, and at least one stalls a result of 144
    // bytes a tick. Every beam's update applies at a strobe.
    begin_subtest("commit_acm_above_128_bytes_across_commits");
    begin
      longint bytes_start[NUM_BEAMS];
      longint window_start;
      bring_up();
      apb_write_ok(addr_efficiency(5), 16'h9000);
      apb_write_ok(addr_efficiency(6), 16'h4800);
      open_gateways();
      registers.capacity_commits = -1;
      for (int frame = 0; frame < 8; frame++) begin
        int acm_list[$];
        for (int p = 0; p < NUM_PARTITIONS; p++)
          acm_list.push_back(8 * p + frame);
        fork
          acm_burst(acm_list, 5);
          begin
            wait_cycles(12 + frame);
            strobe_only();
          end
        join
        wait_cycles(200);
      end
      fork
        begin
          @(tick);
          #(INPUT_HOLD_NS) acm_valid = 1'b1;
          for (int b = 0; b < NUM_BEAMS; b++) begin
            acm_beam = 6'(b);
            acm_modcod = 6'(5 + b % 2);
            @(tick);
            #(INPUT_HOLD_NS);
          end
          acm_valid = 1'b0;
          for (int b = 0; b < NUM_BEAMS; b++)
            model.acm_update(b, 5 + b % 2);
        end
        for (int i = 0; i < 8; i++) begin
          wait_cycles(19);
          strobe_only();
        end
      join
      wait_cycles(200);
      strobe_only();
      wait_cycles(40);
      for (int b = 0; b < NUM_BEAMS; b++)
        settle_capacity(b, registers.capacity_active(b));
      for (int group = 0; group < 4; group++) begin
        bit [63:0] group_mask = '0;
        for (int b = group; b < NUM_BEAMS; b += 4)
          group_mask[b] = 1'b1;
        traffic_on(group_mask, 1000, 1500, 1500);
        wait_cycles(300);
        model.snapshot_bytes(bytes_start);
        window_start = cycle;
        wait_cycles(3000);
        check_rate_floor(group_mask, bytes_start, cycle - window_start, "beams updated across commits");
        traffic_off();
        wait_drained();
      end
    end
    end_subtest();

    // ACM updates every 16 cycles while a software commit loads the
    // partitions. An update that lands after the load has passed its beam is
    // recomputed after the commit and applied at a later strobe, so every
    // updated beam ends at the capacity of its new MODCOD.
    begin_subtest("commit_acm_during_load");
    begin
      longint    bytes_start[NUM_BEAMS];
      longint    window_start;
      bit [63:0] acm_mask = '0;
      int        acm_list[$];
      longint    sample_edge;
      apb_write_ok(addr_efficiency(0), 16'h0100);
      apb_write_ok(addr_efficiency(1), 16'h4000);
      for (int i = 0; i < 16; i++) begin
        acm_mask[4 * i + 2] = 1'b1;
        acm_list.push_back(4 * i + 2);
      end
      acm_burst(acm_list, 0);
      for (int i = 0; i < 2; i++) begin
        wait_cycles(150);
        strobe_only();
      end
      wait_cycles(40);
      foreach (acm_list[i])
        settle_capacity(acm_list[i], registers.capacity_active(acm_list[i]));
      traffic_on(acm_mask, 1000, 64, 1500, 0, 0, 16);
      wait_cycles(200);
      apb_write_ok(ADDR_CTRL, 1);
      foreach (acm_list[i]) begin
        acm_updates(acm_list[i], 1);
        wait_cycles(14);
      end
      wait_commit_ready();
      strobe(sample_edge);
      model.apply_commit(sample_edge + COMMIT_DELAY);
      for (int i = 0; i < 2; i++) begin
        wait_cycles(150);
        strobe_only();
      end
      wait_cycles(40);
      foreach (acm_list[i])
        settle_capacity(acm_list[i], registers.capacity_active(acm_list[i]));
      model.snapshot_bytes(bytes_start);
      window_start = cycle;
      wait_cycles(3000);
      check_rate_floor(acm_mask, bytes_start, cycle - window_start, "beams updated during a load");
      traffic_off();
      wait_drained();
    end
    end_subtest();
  endtask

  // POWER
  task automatic test_power();
    longint low_capacity;
    longint full_capacity;
    int     capacity_strobes = 0;
    bit [31:0] value;
    watchdog_cycles = 150000;

    // DR-4: a descriptor arrives at every distance from the partition's
    // last departure, across its sleep decision.
    begin_subtest("power_arrival_across_sleep");
    bring_up();
    open_gateways();
    for (int offset = 0; offset <= 40; offset++) begin
      longint served = model.beams[57].departures;
      longint departure;
      send(56, 0, 100);
      wait_beam_served(56, model.beams[56].departures + 1, 500);
      departure = model.beam_last_departure[56];
      wait_until_cycle(departure + offset);
      send(57, 0, 100);
      wait_beam_served(57, served + 1, 500);
      wait_cycles(random_range(0, 3));
    end
    end_subtest();

    // DR-4: a configuration write for the partition lands across its sleep
    // decision and still takes effect.
    begin_subtest("power_configuration_across_sleep");
    apb_write_ok(addr_efficiency(1), 16'h0010);
    registers.capacity_commits = 0;
    low_capacity = registers.capacity_of(16'h0010, FULL_RATE);
    full_capacity = registers.capacity_of(FULL_EFFICIENCY, FULL_RATE);
    for (int offset = 0; offset <= 40; offset += 2) begin
      longint departure;
      longint served;
      acm_updates(58, 1);
      wait_cycles(300);
      strobe_only();
      wait_cycles(40);
      settle_capacity(58, low_capacity);
      send(56, 0, 100);
      wait_beam_served(56, model.beams[56].departures + 1, 500);
      departure = model.beam_last_departure[56];
      wait_until_cycle(departure + offset);
      acm_updates(58, 0);
      wait_cycles(300);
      strobe_only();
      wait_cycles(40);
      settle_capacity(58, full_capacity);
      capacity_strobes += 2;
      served = model.beams[58].departures;
      for (int i = 0; i < 3; i++)
        send(58, 0, 8000);
      wait_beam_served(58, served + 3, 800);
    end
    registers.capacity_commits = capacity_strobes;
    apb_read(ADDR_COMMIT_COUNT, value);
    end_subtest();

    // DR-7: bursts of 16 to a sleeping partition, and 64 to a back-pressured one.
    begin_subtest("power_bursts_to_partition_7");
    wait_cycles(300);
    for (int i = 0; i < 16; i++)
      send(56 + i % 8, i % 8, random_range(64, 1500));
    wait_drained();
    wait_cycles(300);
    exhaust_credits(3, 48);
    for (int i = 0; i < 64; i++)
      send(56 + i % 8, i % 8, random_range(64, 1500));
    wait_sent();
    wait_cycles(200);
    set_gateway(3, GATEWAY_SINK);
    wait_drained();
    end_subtest();

    // A descriptor that reaches its spine FIFO within 16 cycles of the last
    // one leaving it finds wake still held, so it skips the wake round trip
    // and the 8 cycles of hold that the first one, which woke the partition,
    // waited for. The partitions' series are one cycle apart.
    begin_subtest("power_wake_held_between_arrivals");
    for (int spacing = 2; spacing <= 16; spacing++) begin
      longint start;
      wait_cycles(100);
      start = cycle + 4;
      for (int b = 0; b < NUM_BEAMS; b++)
        model.beam_worst_latency[b] = 0;
      for (int i = 0; i < 8; i++)
        for (int p = 0; p < NUM_PARTITIONS; p++)
          send(8 * p + i, 0, 64, 0, start + p + i * spacing);
      wait_drained();
      for (int p = 0; p < NUM_PARTITIONS; p++)
        for (int i = 1; i < 8; i++)
          if (model.beam_worst_latency[8 * p + i] > model.beam_worst_latency[8 * p] - 4)
            fail($sformatf("partition %0d, arrivals %0d cycles apart: descriptor %0d took %0d cycles to its port, the first one %0d",
                           p, spacing, i, model.beam_worst_latency[8 * p + i], model.beam_worst_latency[8 * p]));
    end
    end_subtest();

    // Every shaper settles at its floor once traffic stops, and every
    // partition then sleeps, also with a burst allowance whose floor differs
    // from the default one in its upper bits.
    begin_subtest("power_sleep_with_large_burst");
    bring_up(128, 12288);
    open_gateways();
    for (int b = 0; b < NUM_BEAMS; b++)
      send(b, b % registers.num_classes, MAX_LENGTH);
    wait_drained();
    wait_cycles(400);
    read_status(value);
    if (value[7:0] != 0)
      fail($sformatf("STATUS shows partitions %b awake after traffic stopped, burst allowance 12288", value[7:0]));
    end_subtest();
  endtask

  // FADE
  localparam int FADE_CYCLES = 54000;      // 60 us
  localparam int FADE_SETTLE = 12000;

  task automatic test_fade();
    longint departed_start[NUM_GATEWAYS];
    longint accepted_start;
    longint accepted;
    watchdog_cycles = 250000;

    // DR-8: gateway 0 stops returning credits under uniform traffic.
    begin_subtest("fade_gateway_0_credits_stop");
    bring_up();
    set_gateway(0, GATEWAY_STALL);
    load_credits(0, 64);
    for (int n = 1; n < NUM_GATEWAYS; n++) begin
      set_gateway(n, GATEWAY_SINK);
      load_credits(n, GATEWAY_CREDITS);
    end
    occupancy_limit = registers.occ_cap_active;
    traffic_on('1);
    wait_cycles(FADE_SETTLE);
    accepted_start = model.accepted_total;
    for (int n = 0; n < NUM_GATEWAYS; n++)
      departed_start[n] = model.port_departed[n];
    wait_cycles(FADE_CYCLES - FADE_SETTLE);
    accepted = model.accepted_total - accepted_start;
    $display("FIGURE fade_ingress_per_kcycle %0d", accepted * 1000 / (FADE_CYCLES - FADE_SETTLE));
    if (accepted * 1000 < 990 * longint'(FADE_CYCLES - FADE_SETTLE))
      fail($sformatf("classifier transfers fell to %0d in %0d cycles with gateway 0 faded",
                     accepted, FADE_CYCLES - FADE_SETTLE));
    for (int n = 1; n < NUM_GATEWAYS; n++)
      if ((model.port_departed[n] - departed_start[n]) * 10 < accepted * 3)
        fail($sformatf("gateway %0d carried %0d of %0d descriptors accepted", n,
                       model.port_departed[n] - departed_start[n], accepted));
    if (cls_hold[15:0] !== 16'hFFFF)
      fail($sformatf("cls_hold[15:0] reads %h for the beams of the faded gateway", cls_hold[15:0]));
    end_subtest();

    begin_subtest("fade_remap_to_survivors");
    remap(64'h0000_0000_0000_9249, 1);
    remap(64'h0000_0000_0000_2492, 2);
    remap(64'h0000_0000_0000_4924, 3);
    commit_known();
    wait_cycles(4000);
    model.settle_map();
    traffic_off();
    wait_drained();
    occupancy_limit = 0;
    end_subtest();

    // Runs on beams 0 to 6 use up the pool of partition 0, and cls_hold
    // rises for all of its beams, beam 7 included.
    begin_subtest("fade_partition_pool_hold");
    bring_up(200);
    set_gateway(0, GATEWAY_STALL);
    load_credits(0, 64);
    for (int n = 1; n < NUM_GATEWAYS; n++) begin
      set_gateway(n, GATEWAY_SINK);
      load_credits(n, GATEWAY_CREDITS);
    end
    traffic_on(64'h00FF_00FF_00FF_007F);
    wait_cycles(6000);
    accepted_start = model.accepted_total;
    wait_cycles(3000);
    accepted = model.accepted_total - accepted_start;
    if (accepted < 2970)
      fail($sformatf("classifier transfers fell to %0d in 3,000 cycles with partition 0 full", accepted));
    traffic_off();
    check_hold_steady("partition 0 pool used up");
    if (model.partition_outstanding(0) < POOL_SLOTS - HOLD_MARGIN - model.busy_queues(0))
      fail($sformatf("partition 0 holds only %0d descriptors", model.partition_outstanding(0)));
    remap(64'hFF, 1);
    commit_known();
    wait_drained();
    model.settle_map();
    end_subtest();
  endtask

  // REGISTERS
  task automatic test_registers();
    int        address_list[$];
    int        unused_addresses[8] = '{'h018, 'h01C, 'h030, 'h03C, 'h060, 'h0FC, 'h700, 'hFFC};
    bit [31:0] value;
    bit        error;
    watchdog_cycles = 300000;

    begin_subtest("registers_reset_values");
    reset_both(RESET_CYCLES, APB_RESET_CYCLES);
    wait_ready();

    // every partition asleep soon after reset
    wait_cycles(64);
    read_status(value);
    if (value[7:0] != 0)
      fail($sformatf("STATUS shows partitions %b awake after the reset with nothing to do", value[7:0]));

    read_id();
    address_list = '{ADDR_ID, ADDR_CTRL, ADDR_COMMIT_COUNT, ADDR_OCC_CAP, ADDR_BURST};
    for (int c = 0; c < MAX_CLASSES; c++)
      address_list.push_back(addr_inv_weight(c));
    for (int b = 0; b < NUM_BEAMS; b++) begin
      address_list.push_back(addr_map(b));
      address_list.push_back(addr_map_active(b));
      address_list.push_back(addr_rate(b));
      address_list.push_back(addr_rate_active(b));
      address_list.push_back(addr_efficiency(b));
      address_list.push_back(addr_modcod(b));
    end
    foreach (unused_addresses[i])
      address_list.push_back(unused_addresses[i]);
    read_registers_back(address_list);
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      apb_read_raw(addr_gw_credit(n), value, error);
      if (error || value != 0)
        fail($sformatf("GW_CREDIT[%0d] reads %h after reset", n, value));
    end
    read_status(value);
    if (value[31:8] != 0)
      fail($sformatf("STATUS reads %h after reset", value));
    end_subtest();

    // Shadow registers keep their own bits; read-only and unused addresses
    // take writes without error and without effect.
    begin_subtest("registers_write_read");
    apb_write_ok(ADDR_OCC_CAP, random_word());
    apb_write_ok(ADDR_BURST, random_word());
    for (int c = 0; c < MAX_CLASSES; c++)
      apb_write_ok(addr_inv_weight(c), random_word());
    address_list = '{ADDR_OCC_CAP, ADDR_BURST};
    for (int c = 0; c < MAX_CLASSES; c++)
      address_list.push_back(addr_inv_weight(c));
    for (int i = 0; i < 20; i++) begin
      int b = i < 2 ? 63 * i : random_below(NUM_BEAMS);
      apb_write_ok(addr_map(b), random_word());
      apb_write_ok(addr_rate(b), random_word());
      apb_write_ok(addr_map_active(b), random_word());
      apb_write_ok(addr_rate_active(b), random_word());
      apb_write_ok(addr_modcod(b), random_word());
      address_list.push_back(addr_map(b));
      address_list.push_back(addr_rate(b));
      address_list.push_back(addr_map_active(b));
      address_list.push_back(addr_rate_active(b));
      address_list.push_back(addr_modcod(b));
    end
    // Every efficiency entry, since each is a register of its own.
    for (int m = 0; m < 64; m++) begin
      apb_write_ok(addr_efficiency(m), random_word());
      address_list.push_back(addr_efficiency(m));
    end
    apb_write_ok(ADDR_ID, random_word());
    apb_write_ok(ADDR_STATUS, random_word());
    apb_write_ok(ADDR_COMMIT_COUNT, random_word());
    apb_write_ok(ADDR_CTRL, 0);
    foreach (unused_addresses[i])
      apb_write_ok(unused_addresses[i], random_word());
    address_list.push_back(ADDR_ID);
    address_list.push_back(ADDR_COMMIT_COUNT);
    address_list.push_back(ADDR_CTRL);
    foreach (unused_addresses[i])
      address_list.push_back(unused_addresses[i]);
    read_registers_back(address_list);
    // Each port in turn adds 0x5A and 0xA5, which sum to 255 without
    // saturating, so every bit of the added value counts, then saturates.
    for (int port = 0; port < NUM_GATEWAYS; port++) begin
      apb_write_ok(addr_gw_credit(port), 'h5A);
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        int expected = n < port ? 255 : n == port ? 'h5A : 0;
        apb_read_raw(addr_gw_credit(n), value, error);
        if (value != expected)
          fail($sformatf("GW_CREDIT[%0d] reads %0d after 90 was added to port %0d, expected %0d", n, value, port,
                         expected));
      end
      apb_write_ok(addr_gw_credit(port), 'hA5);
      apb_read_raw(addr_gw_credit(port), value, error);
      if (value != 255)
        fail($sformatf("GW_CREDIT[%0d] reads %0d after adding 90 and 165, expected 255", port, value));
      apb_write_ok(addr_gw_credit(port), 32'hFFFF_FF64);
      apb_read_raw(addr_gw_credit(port), value, error);
      if (value != 255)
        fail($sformatf("GW_CREDIT[%0d] reads %0d after adding 100 to 255, expected 255", port, value));
    end
    end_subtest();

    // Shadow, efficiency and CTRL writes are refused while a commit is pending.
    begin_subtest("registers_pslverr_while_commit_pending");
    bring_up();
    apb_write_ok(addr_map(7), 2);
    apb_write_ok(ADDR_CTRL, 1);
    apb_write_ok(ADDR_OCC_CAP, 99);
    apb_write_ok(ADDR_BURST, 99);
    apb_write_ok(addr_inv_weight(5), 99);
    apb_write_ok(addr_map(7), 3);
    apb_write_ok(addr_rate(7), 99);
    apb_write_ok(addr_efficiency(9), 99);
    apb_write_ok(ADDR_CTRL, 1);
    apb_write_ok(addr_gw_credit(1), 1);
    apb_write_ok(addr_rate_active(7), 99);
    apb_write_ok('h030, 99);
    read_registers_back('{ADDR_CTRL, ADDR_OCC_CAP, ADDR_BURST, addr_inv_weight(5), addr_map(7), addr_rate(7),
                          addr_efficiency(9), addr_map_active(7), 'h030});
    wait_commit_ready();
    begin
      longint sample_edge;
      strobe(sample_edge);
      model.apply_commit(sample_edge + COMMIT_DELAY);
    end
    wait_cycles(20);
    check_commit_done();
    apb_write_ok(addr_map(7), 1);
    apb_write_ok(addr_efficiency(9), 77);
    read_registers_back('{addr_map(7), addr_map_active(7), addr_efficiency(9)});
    end_subtest();

    // Gateway credits start at 0 after a core reset. A port ignores every
    // pulse from the reset until its first GW_CREDIT write, during the reset,
    // after the release and after the first commit alike. A first write of 0
    // counts as that write, and pulses add from then on.
    begin_subtest("registers_credits_after_core_reset");
    begin
      int     probe[4] = '{1, 17, 33, 49};
      longint sent[NUM_GATEWAYS];
      open_gateways();
      foreach (probe[i])
        for (int k = 0; k < 10; k++)
          send(probe[i], k % 8, 500);
      wait_drained();
      for (int n = 0; n < NUM_GATEWAYS; n++)
        set_gateway(n, GATEWAY_MANUAL);
      fork
        core_reset(RESET_CYCLES);
        begin
          wait_cycles(4);
          for (int n = 0; n < NUM_GATEWAYS; n++)
            pulse_credits(n, 30);
        end
      join
      for (int n = 0; n < NUM_GATEWAYS; n++)
        pulse_credits(n, 20);
      wait_ready();
      wait_cycles(20);
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        apb_read_raw(addr_gw_credit(n), value, error);
        if (error || value != 0)
          fail($sformatf("GW_CREDIT[%0d] reads %0d after a core reset with credit pulses during and after it", n,
                         value));
      end
      apb_write_ok(addr_efficiency(0), FULL_EFFICIENCY);
      foreach (probe[i])
        apb_write_ok(addr_rate(probe[i]), FULL_RATE);
      commit_known();
      foreach (probe[i])
        for (int k = 0; k < 12; k++)
          send(probe[i], k % 8, 500);
      wait_sent();
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        sent[n] = model.port_departed[n];
        pulse_credits(n, 10);
      end
      wait_cycles(500);
      for (int n = 0; n < NUM_GATEWAYS; n++)
        if (model.port_departed[n] != sent[n])
          fail($sformatf("gateway %0d sent %0d descriptors on pulses before its first GW_CREDIT write", n,
                         model.port_departed[n] - sent[n]));

      // first write of 0, then pulses and a load
      for (int n = 0; n < NUM_GATEWAYS; n++)
        load_credits(n, 0);
      wait_cycles(100);
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        apb_read_raw(addr_gw_credit(n), value, error);
        if (value != 0 || model.port_departed[n] != sent[n])
          fail($sformatf("gateway %0d reads %0d and sent %0d descriptors after a first write of 0", n, value,
                         model.port_departed[n] - sent[n]));
        pulse_credits(n, 5);
      end
      wait_cycles(200);
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        if (model.port_departed[n] != sent[n] + 5)
          fail($sformatf("gateway %0d sent %0d descriptors on 5 pulses after its first write", n,
                         model.port_departed[n] - sent[n]));
        apb_read_raw(addr_gw_credit(n), value, error);
        if (value != 0)
          fail($sformatf("GW_CREDIT[%0d] reads %0d with its 5 pulsed credits used", n, value));
        load_credits(n, 3);
      end
      wait_cycles(200);
      for (int n = 0; n < NUM_GATEWAYS; n++)
        if (model.port_departed[n] != sent[n] + 8)
          fail($sformatf("gateway %0d sent %0d descriptors on 5 pulses and 3 loaded credits", n,
                         model.port_departed[n] - sent[n]));
      release_gateways();
      for (int n = 0; n < NUM_GATEWAYS; n++)
        load_credits(n, 20);
      wait_drained();
    end
    end_subtest();

    // Two loads of 255 credits on each port in a row, the second while
    // grants use up the first. A load that meets a grant must saturate the
    // counter at 255 rather than wrap, so every port sends more than 255.
    begin_subtest("registers_credit_load_beside_grants");
    begin
      longint departed_before[NUM_GATEWAYS];
      program_rates(FULL_RATE);
      commit_known();
      stall_gateways();
      for (int i = 0; i < 40; i++)
        for (int b = 0; b < NUM_BEAMS; b++)
          send(b, i % registers.num_classes, random_range(64, 256), 1);
      wait_sent(20000);
      wait_cycles(100);
      for (int n = 0; n < NUM_GATEWAYS; n++)
        departed_before[n] = model.port_departed[n];
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        load_credits(n, 255);
        load_credits(n, 255);
      end
      wait_quiet();
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        longint sent = model.port_departed[n] - departed_before[n];
        if (sent <= 255 || sent > 510)
          fail($sformatf("gateway %0d sent %0d descriptors on two loads of 255 credits, expected 256 to 510", n,
                         sent));
      end
      release_gateways();
      wait_drained();
    end
    end_subtest();

    // A commit copies every beam's own shadow map and rate to its active
    // registers. Each beam gets a rate of its own and a gateway other than
    // its reset one, and all 128 active registers are read back.
    begin_subtest("registers_active_after_commit");
    begin
      int address_list[$];
      for (int b = 0; b < NUM_BEAMS; b++) begin
        apb_write_ok(addr_map(b), (b / 16 + 1 + b % 3) % NUM_GATEWAYS);
        apb_write_ok(addr_rate(b), 16'(16'h0403 * (b + 1)));
      end
      commit_known();
      for (int b = 0; b < NUM_BEAMS; b++) begin
        address_list.push_back(addr_map_active(b));
        address_list.push_back(addr_rate_active(b));
      end
      read_registers_back(address_list);
    end
    end_subtest();
  endtask

  // RESETS
  // Reconfigures after a core reset and restarts traffic on every beam.
  task automatic restart_after_reset();
    wait_ready();
    read_id();
    apb_write_ok(addr_efficiency(0), FULL_EFFICIENCY);
    program_rates(FULL_RATE);
    commit_known();
    open_gateways();
  endtask

  // An access that starts in the first pclk cycle after the core reset ends
  // either completes with pslverr and no effect, or takes effect.
  task automatic access_at_core_release(int address, bit [31:0] data);
    bit [31:0] unused;
    bit [31:0] value;
    bit        error;
    bit        aborted;
    bit        read_error;
    @(posedge rst_n);
    apb_transfer(1, address, data, unused, error, aborted);
    wait_cycles(60);
    apb_read_raw(address, value, read_error);
    if (error) begin
      if (value != registers.read_value(address, read_error))
        fail($sformatf("write to %h refused at the core reset release, yet the register reads %h", address, value));
    end
    else begin
      void'(registers.write_value(address, data));
      if (value != registers.read_value(address, read_error))
        fail($sformatf("write to %h accepted at the core reset release, the register reads %h", address, value));
    end
  endtask

  // GATEWAY BUFFERS ACROSS A CORE RESET
  localparam int STROBE_PERIOD           = 300;
  localparam int FIRST_PORT_AFTER_STROBE = 14;   // first commit's strobe edge to the first descriptor at a port

  function automatic int gateway_entries_held();
    int total = 0;
    for (int n = 0; n < NUM_GATEWAYS; n++)
      total += gateway_held[n];
    return total;
  endfunction

  task automatic wait_gateways_drained();
    `WAIT_FOR(gateway_entries_held() == 0, 2000, "the gateways to free every entry")
  endtask

  // Bring-up as software does it, with each port loaded with its gateway's
  // 16 free entries, then traffic on every beam until the buffers hold the
  // given number of entries, then a core reset alone. The classifier is
  // quiet from the cycle before the reset.
  task automatic reset_with_full_buffers(int level);
    wait_gateways_drained();
    bring_up();
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      set_gateway(n, GATEWAY_BUFFER);
      load_credits(n, GATEWAY_ENTRIES);
    end
    traffic_on('1);
    `WAIT_FOR(gateway_entries_held() >= level, 2000, $sformatf("the gateways to hold %0d entries", level))
    traffic_off();
    offering = 0;
    $display("gateways hold %0d entries when rst_n falls", gateway_entries_held());
    core_reset(RESET_CYCLES);
    first_port_cycle = -1;
  endtask

  // Three descriptors for every beam, 200 cycles apart, within the 4,096
  // bytes that a beam of capacity 0 may send.
  task automatic send_every_beam_from(longint start);
    for (int round = 0; round < 3; round++)
      for (int b = 0; b < NUM_BEAMS; b++)
        send(b, random_below(MAX_CLASSES), random_range(64, 1000), 0, start + 200 * round);
  endtask

  // The request starts in the first cycle after the release. The core may
  // refuse an access while it comes out of reset, so it is repeated until
  // it is taken.
  task automatic commit_at_release();
    bit error = 1;
    @(tick);
    for (int tries = 0; tries < 4 && error; tries++)
      apb_write(ADDR_CTRL, 1, error);
    if (error)
      fail("CTRL.COMMIT refused four times after the core reset");
  endtask

  // Strobes every 300 cycles from the given cycle on until the pending
  // commit is taken.
  task automatic strobe_until_committed(longint first_strobe, output longint sample_edge);
    bit     committed = 0;
    longint next_strobe = first_strobe;
    for (int i = 0; i < 6 && !committed; i++) begin
      wait_until_cycle(next_strobe - 2);
      strobe_pending_commit(committed, sample_edge);
      next_strobe = sample_edge + STROBE_PERIOD;
    end
    if (!committed)
      fail("the first commit after the core reset was not taken at six strobes");
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit        error;
    watchdog_cycles = 250000;

    // Both resets at their minimum length from the state the simulator
    // starts in, and a classifier offer and an APB access in the first
    // cycle after each ends.
    begin_subtest("reset_both_from_start_state");
    fork
      begin
        wait_cycles(RESET_CYCLES - 1);
        #(clk_period_ns * 0.5);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES)
          @(posedge pclk);
        #(pclk_period_ns * 0.4);
        presetn = 1'b1;
      end
      begin
        @(posedge rst_n);
        send(40, 2, 700, 1, 0);
      end
      access_at_core_release(addr_map(5), 2);
    join
    restart_after_reset();
    wait_drained();
    if (model.beams[40].departures != 1)
      fail("the descriptor offered in the first cycle after the reset did not leave exactly once");
    end_subtest();

    // Core reset alone in mid-traffic at its minimum length: everything held
    // is dropped, the ports stay quiet, and traffic restarts from sequence 0.
    begin_subtest("reset_core_alone_in_traffic");
    traffic_on('1, 800);
    wait_cycles(2000);
    fork
      core_reset(RESET_CYCLES);
      access_at_core_release(addr_rate(7), 16'h1111);
    join
    send(41, 1, 300, 1);
    restart_after_reset();
    wait_cycles(2000);
    end_subtest();

    // APB accesses started while the core is in reset fail and leave nothing.
    begin_subtest("reset_core_refuses_apb");
    traffic_off();
    fork
      core_reset(400);
      begin
        wait_cycles(8);
        apb_write(addr_map(3), 2, error);
        apb_read(ADDR_ID, value);
        apb_write(addr_gw_credit(1), 9, error);
      end
    join
    wait_ready();
    wait_cycles(RELEASE_WINDOW);
    apb_read_raw(addr_gw_credit(1), value, error);
    if (value != 0)
      fail($sformatf("GW_CREDIT[1] reads %0d, a write during the core reset took effect", value));
    restart_after_reset();
    read_registers_back('{addr_map(3), addr_map_active(3)});
    wait_drained();
    end_subtest();

    // APB reset alone in mid-traffic: traffic goes on and no register moves;
    // the first access after the release succeeds.
    begin_subtest("reset_apb_alone_in_traffic");
    begin
      longint    departed_before;
      bit [31:0] unused;
      bit        aborted;
      traffic_on('1, 800);
      wait_cycles(1000);
      departed_before = model.departed_total;
      fork
        apb_read_raw(addr_map(9), value, error);
        begin
          repeat (3)
            @(posedge pclk);
          apb_reset(APB_RESET_CYCLES);
        end
        begin
          @(negedge presetn);
          @(posedge presetn);
          apb_transfer(1, addr_map(10), 3, unused, error, aborted);
          if (error || aborted)
            fail("first write after the APB reset did not complete cleanly");
          else
            void'(registers.write_value(addr_map(10), 3));
        end
      join
      if (model.departed_total - departed_before < 50)
        fail("traffic stopped during the APB reset");
      read_registers_back('{addr_map(9), addr_map(10), ADDR_OCC_CAP, addr_rate(3), ADDR_COMMIT_COUNT, ADDR_CTRL});
      traffic_off();
      wait_drained();
    end
    end_subtest();

    // A reset of either domain hits an access in each of its pclk cycles.
    begin_subtest("reset_hits_apb_access_in_each_cycle");
    for (int kind = 0; kind < 2; kind++)
      for (int write = 0; write < 2; write++)
        for (int hit = 0; hit <= 13; hit++) begin
          bit [31:0] data = 32'(hit % 3);
          bit [31:0] read_data;
          bit        aborted;
          fork
            apb_transfer(write[0], addr_map(20), data, read_data, error, aborted);
            begin
              @(posedge pclk);
              repeat (hit)
                @(posedge pclk);
              #(pclk_period_ns * 0.5);
              if (kind == 0) begin
                rst_n = 1'b0;
                wait_cycles(RESET_CYCLES);
                #(clk_period_ns * 0.5);
                rst_n = 1'b1;
              end
              else begin
                presetn = 1'b0;
                repeat (APB_RESET_CYCLES)
                  @(posedge pclk);
                #(pclk_period_ns * 0.4);
                presetn = 1'b1;
              end
            end
          join
          if (kind == 0 && aborted)
            fail($sformatf("access hit by a core reset in pclk cycle %0d did not complete", hit));
          if (kind == 0)
            wait_ready();
          else
            wait_cycles(40);
          apb_read_raw(addr_map(20), read_data, error);
          if (kind == 0) begin
            if (read_data != 1)
              fail($sformatf("MAP[20] reads %0d after a core reset hit a write in pclk cycle %0d", read_data, hit));
          end
          else if (read_data != registers.map_shadow[20]) begin
            if (write && read_data == data)
              void'(registers.write_value(addr_map(20), data));
            else
              fail($sformatf("MAP[20] reads %0d after an APB reset hit an access in pclk cycle %0d", read_data, hit));
          end
          apb_read(addr_map(21), read_data);
        end
    end_subtest();

    // Both resets together in mid-traffic at their minimum lengths.
    begin_subtest("reset_both_in_traffic");
    restart_after_reset();
    traffic_on('1, 800);
    wait_cycles(2000);
    fork
      core_reset(RESET_CYCLES);
      apb_reset(APB_RESET_CYCLES);
      begin
        @(posedge presetn);
        apb_write(addr_map(11), 2, error);
      end
    join
    traffic_off();
    restart_after_reset();
    traffic_on('1, 800);
    wait_cycles(1500);
    traffic_off();
    wait_drained();
    end_subtest();

    // The gateways keep freeing the entries that they held at the core reset
    // and pulse for each one, during the reset and after it. Software loads
    // every port with its gateway's 16 free entries once the gateway has
    // drained, and no pulse may count on top of that load.
    begin_subtest("reset_credit_from_draining_gateways");
    reset_with_full_buffers(63);
    wait_ready();
    apb_write_ok(addr_efficiency(0), FULL_EFFICIENCY);
    program_rates(FULL_RATE);
    commit_known();
    wait_gateways_drained();
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      apb_read_raw(addr_gw_credit(n), value, error);
      if (error || value != 0)
        fail($sformatf("GW_CREDIT[%0d] reads %0d after the core reset and the first commit, before its first write",
                       n, value));
    end
    for (int n = 0; n < NUM_GATEWAYS; n++)
      load_credits(n, GATEWAY_ENTRIES);
    for (int n = 0; n < NUM_GATEWAYS; n++) begin
      apb_read_raw(addr_gw_credit(n), value, error);
      if (error || value != GATEWAY_ENTRIES)
        fail($sformatf("GW_CREDIT[%0d] reads %0d after its first write of %0d", n, value, GATEWAY_ENTRIES));
    end
    traffic_on('1, 1000, 64, 1500, 0, 0, 2);
    wait_cycles(600);
    traffic_off();
    wait_drained();
    end_subtest();

    // After a core reset nothing is granted before the first software commit.
    // Software keeps every reset value, commits at once after the release,
    // with strobes every 300 cycles, and loads no credit, so nothing may
    // leave. Once the gateways have drained the ports are loaded and every
    // descriptor leaves.
    begin_subtest("reset_no_grant_before_first_commit");
    begin
      longint release_cycle;
      longint sample_edge;
      longint departed_before;
      reset_with_full_buffers(59);
      release_cycle = cycle;
      departed_before = model.departed_total;
      send_every_beam_from(release_cycle);
      commit_at_release();
      strobe_until_committed(release_cycle + STROBE_PERIOD, sample_edge);
      $display("first commit after the core reset at the strobe sampled %0d cycles after the release",
               sample_edge - release_cycle);
      wait_until_cycle(sample_edge + FIRST_PORT_AFTER_STROBE + 100);
      if (model.departed_total != departed_before)
        fail($sformatf("%0d descriptors left with no credit loaded since the core reset, the first in cycle %0d, commit strobe at edge %0d",
                       model.departed_total - departed_before, first_port_cycle, sample_edge));
      wait_gateways_drained();
      for (int n = 0; n < NUM_GATEWAYS; n++)
        load_credits(n, GATEWAY_ENTRIES);
      wait_sent();
      wait_drained();
    end
    end_subtest();

    // The same, with every port loaded once its gateway has drained and
    // before the commit, whose first strobe comes 300 cycles after the loads.
    // No port may carry a descriptor before cycle s+14 of the commit's strobe
    // edge s, and each one leaves on its beam's gateway in MAP_ACTIVE, b/16.
    begin_subtest("reset_credit_loaded_before_first_commit");
    begin
      longint sample_edge;
      reset_with_full_buffers(59);
      send_every_beam_from(cycle);
      commit_at_release();
      wait_gateways_drained();
      for (int n = 0; n < NUM_GATEWAYS; n++)
        load_credits(n, GATEWAY_ENTRIES);
      strobe_until_committed(cycle + STROBE_PERIOD, sample_edge);
      read_registers_back('{addr_map_active(0), addr_map_active(16), addr_map_active(32), addr_map_active(63)});
      if (first_port_cycle >= 0 && first_port_cycle < sample_edge + FIRST_PORT_AFTER_STROBE)
        fail($sformatf("gateway port carried a descriptor in cycle %0d, before cycle %0d of the first commit's strobe",
                       first_port_cycle, sample_edge + FIRST_PORT_AFTER_STROBE));
      wait_sent();
      wait_drained();
      $display("first descriptor after the core reset at its port %0d cycles after the edge that sampled the commit's strobe",
               first_port_cycle - sample_edge);
    end
    end_subtest();

    // A capacity-only commit from an ACM update is not the first commit, so
    // with the ports loaded nothing leaves until the software commit after it.
    begin_subtest("reset_capacity_commit_grants_nothing");
    begin
      longint sample_edge;
      longint departed_before;
      wait_gateways_drained();
      core_reset(RESET_CYCLES);
      first_port_cycle = -1;
      departed_before = model.departed_total;
      wait_ready();
      for (int n = 0; n < NUM_GATEWAYS; n++)
        load_credits(n, GATEWAY_ENTRIES);
      for (int b = 0; b < NUM_BEAMS; b++)
        send(b, b % MAX_CLASSES, random_range(64, 1000));
      apb_write_ok(addr_efficiency(1), FULL_EFFICIENCY);
      acm_updates(5, 1);
      wait_cycles(STROBE_PERIOD);
      strobe_only();
      wait_cycles(40);
      apb_read_raw(ADDR_COMMIT_COUNT, value, error);
      if (error || value != 32'h0001_0000)
        fail($sformatf("COMMIT_COUNT reads %h after an ACM update's strobe, expected one capacity-only commit", value));
      registers.capacity_commits = 1;
      wait_cycles(100);
      if (model.departed_total != departed_before)
        fail($sformatf("%0d descriptors left after a capacity-only commit, before any software commit, the first in cycle %0d",
                       model.departed_total - departed_before, first_port_cycle));
      apb_write_ok(ADDR_CTRL, 1);
      strobe_until_committed(cycle + STROBE_PERIOD, sample_edge);
      if (first_port_cycle >= 0 && first_port_cycle < sample_edge + FIRST_PORT_AFTER_STROBE)
        fail($sformatf("gateway port carried a descriptor in cycle %0d, before cycle %0d of the first software commit's strobe",
                       first_port_cycle, sample_edge + FIRST_PORT_AFTER_STROBE));
      wait_drained();
    end
    end_subtest();
  endtask

  // SELECTION
  // One class is left idle while another one moves v_b 3.5 x 2^30 past its
  // tag, so that modulo 2^32 the idle tag reads as half of 2^30 ahead and
  // only the sweep keeps it behind v_b. Four services, planned from the
  // model's unbounded tags, make up the distance, and a short fifth one
  // leaves the busy class's tag just above v_b.
  localparam longint WRAP_LAG        = 64'd3758096384;
  localparam int     WRAP_WEIGHT     = 65535;
  localparam int     PAIRS_PER_CLASS = 120;

  task automatic plan_wrap(int b, int idle, int busy, output int lengths[4]);
    longint vtime = model.beams[b].tags.vtime;
    longint start = model.beams[b].tags.tag[busy] > vtime ? model.beams[b].tags.tag[busy] : vtime;
    longint total = (WRAP_LAG + model.beams[b].tags.tag[idle] - start) / WRAP_WEIGHT;
    for (int i = 0; i < 4; i++)
      lengths[i] = int'(total / 4) + (i == 0 ? int'(total % 4) : 0);
  endtask

  // Manual credits for count descriptors of each of the 16 beams of every
  // port, so that a port stops again once they are used.
  task automatic credits_per_beam(int count);
    for (int n = 0; n < NUM_GATEWAYS; n++)
      pulse_credits(n, 16 * count);
  endtask

  task automatic wait_all_served(longint due[NUM_BEAMS], int limit, string what);
    bit done = 0;
    int waited = 0;
    while (!done && waited < limit) begin
      @(tick);
      waited++;
      done = 1;
      for (int b = 0; b < NUM_BEAMS; b++)
        if (model.beams[b].departures < due[b])
          done = 0;
    end
    if (!done)
      fail($sformatf("timed out after %0d cycles waiting for %s", waited, what));
  endtask

  // Port cycle of the second of two descriptors less that of the first,
  // the second one sent a given number of cycles after the first.
  task automatic pair_offset(int first_beam, int first_class, int b, int c, int delay, output longint offset);
    longint due_first = model.beams[first_beam].departures + 1;
    longint due = model.beams[b].departures + 1 + (first_beam == b);
    longint first_port = -1;
    longint second_port = -1;
    int     waited = 0;
    send(first_beam, first_class, 100, 1);
    wait_cycles(delay);
    send(b, c, 100, 1);
    while ((model.beams[first_beam].departures < due_first || model.beams[b].departures < due) && waited < 600) begin
      @(tick);
      waited++;
      if (first_port < 0 && model.beams[first_beam].departures >= due_first)
        first_port = model.beam_last_departure[first_beam];
      if (model.beams[b].departures >= due)
        second_port = model.beam_last_departure[b];
    end
    if (second_port < 0)
      fail($sformatf("beam %0d class %0d did not leave after beam %0d class %0d", b, c, first_beam, first_class));
    offset = second_port - first_port;
    wait_cycles(40);
  endtask

  // Local beams lane and lane + 4 of partition 2 x lane, on port lane. A
  // descriptor of another beam first shows when the second one's queue turns
  // servable: a rise in cycle g + n of the first one's service puts the
  // second decision 11 + n cycles after the first. Which delays do that
  // depends on the top's ingress and wake timing, hence this first sweep.
  task automatic activation_sweep(int first_beam, int b, output longint other[int], output int window[$],
                                  output int late);
    late = -1;
    for (int delay = 14; delay <= 32; delay++) begin
      longint offset;
      pair_offset(first_beam, 0, b, 0, delay, offset);
      other[delay] = offset;
      if (offset >= 12 && offset <= 16)
        window.push_back(delay);
      else if (offset > 16 && late < 0)
        late = delay;
    end
    if (window.size() == 0 || late < 0)
      fail($sformatf("no delay puts a rise in partition %0d in a service's first five cycles", b / 8));
  endtask

  task automatic activation_lane(int lane);
    longint other[int];
    int     window[$];
    int     late;
    activation_sweep(17 * lane + 1, 17 * lane, other, window, late);
    if (window.size() == 0 || late < 0)
      return;
    for (int k = 0; k < 2; k++) begin
      int b = 17 * lane + 4 * k;
      for (int c = 0; c < registers.num_classes; c++) begin
        bit sooner = 0;
        window.push_back(late);
        foreach (window[i]) begin
          int     delay = window[i];
          longint offset;
          // another class of the same beam: an activation, as for another beam
          if (delay != late) begin
            pair_offset(b, (c + 1) % registers.num_classes, b, c, delay, offset);
            if (offset != other[delay])
              fail($sformatf("beam %0d class %0d, activated during a service of class %0d, left %0d cycles after it, %0d beside another beam",
                             b, c, (c + 1) % registers.num_classes, offset, other[delay]));
          end
          // the same class: within the first five cycles it joins with no activation, one cycle sooner
          pair_offset(b, c, b, c, delay, offset);
          if (offset > other[delay] || (other[delay] > 16 && offset != other[delay]))
            fail($sformatf("beam %0d class %0d left %0d cycles after its own previous descriptor, %0d beside another beam",
                           b, c, offset, other[delay]));
          if (other[delay] <= 16 && offset == other[delay] - 1)
            sooner = 1;
        end
        void'(window.pop_back());
        if (!sooner)
          fail($sformatf("beam %0d class %0d was activated again by an arrival during its own service", b, c));
      end
    end
  endtask

  // The same-class check of activation_lane on every beam of partitions
  // 2 x lane and 2 x lane + 1, for two classes of each beam.
  task automatic own_arrival_lane(int lane);
    for (int p = 2 * lane; p <= 2 * lane + 1; p++) begin
      longint other[int];
      int     window[$];
      int     late;
      activation_sweep(8 * p + 1, 8 * p, other, window, late);
      if (window.size() == 0)
        continue;
      for (int b = 8 * p; b < 8 * p + 8; b++)
        for (int k = 0; k < 2; k++) begin
          int c = (b + 3 * k) % registers.num_classes;
          bit sooner = 0;
          foreach (window[i]) begin
            int     delay = window[i];
            longint offset;
            pair_offset(b, c, b, c, delay, offset);
            if (offset > other[delay])
              fail($sformatf("beam %0d class %0d left %0d cycles after its own previous descriptor, %0d beside another beam",
                             b, c, offset, other[delay]));
            if (offset == other[delay] - 1)
              sooner = 1;
          end
          if (!sooner)
            fail($sformatf("beam %0d class %0d was activated again by an arrival during its own service", b, c));
        end
    end
  endtask

  task automatic test_selection();
    int weights[MAX_CLASSES];
    watchdog_cycles = 200000;

    // DR-2 on every beam and class, each class in turn left idle. Offered
    // together with the busy class, the idle class must go first.
    begin_subtest("selection_idle_tag_wrap_every_class");
    bring_up();
    arm_credit_pulses();
    for (int c = 0; c < MAX_CLASSES; c++)
      weights[c] = WRAP_WEIGHT;
    program_weights(weights);
    commit_known();
    for (int round = 0; round < registers.num_classes; round++) begin
      int     idle[NUM_BEAMS];
      int     busy[NUM_BEAMS];
      longint due[NUM_BEAMS];

      // short service of the class that then stays idle
      for (int b = 0; b < NUM_BEAMS; b++) begin
        idle[b] = (round + b) % registers.num_classes;
        busy[b] = (idle[b] + 1 + b / 8 % (registers.num_classes - 1)) % registers.num_classes;
        due[b] = model.beams[b].departures + 1;
        send(b, idle[b], 64, 1);
      end
      credits_per_beam(1);
      wait_all_served(due, 2000, "the idle classes' services");

      // the busy class moves v_b
      for (int b = 0; b < NUM_BEAMS; b++) begin
        int lengths[4];
        plan_wrap(b, idle[b], busy[b], lengths);
        foreach (lengths[i])
          send(b, busy[b], lengths[i], 1);
        send(b, busy[b], 64, 1);
        due[b] += 5;
      end
      credits_per_beam(5);
      wait_all_served(due, 4000, "the busy classes' services");

      // both classes offered together, with no credit until both have arrived
      for (int b = 0; b < NUM_BEAMS; b++) begin
        send(b, idle[b], 64, 1);
        send(b, busy[b], 64, 1);
        due[b] += 2;
      end
      wait_sent();
      wait_cycles(ARRIVAL_BOUND + 2 * 2 * 8 + 20);
      credits_per_beam(2);
      wait_all_served(due, 2000, "the idle and busy classes' last services");
    end
    check_order_kept('1, "idle tag wrap on every class");
    end_subtest();

    // Activation on every beam and class, with a second descriptor offered
    // at each distance from the first one's service. Four partitions on four
    // ports run side by side.
    begin_subtest("selection_activation_beside_service");
    for (int c = 0; c < MAX_CLASSES; c++)
      weights[c] = 256;
    program_weights(weights);
    commit_known();
    open_gateways();
    fork
      activation_lane(0);
      activation_lane(1);
      activation_lane(2);
      activation_lane(3);
    join
    end_subtest();

    begin_subtest("selection_own_arrival_every_beam");
    fork
      own_arrival_lane(0);
      own_arrival_lane(1);
      own_arrival_lane(2);
      own_arrival_lane(3);
    join
    end_subtest();

    // DR-10 on every class and beam: pairs on one class, the second close
    // behind the first one's service, while the other classes stay backlogged.
    // Each phase takes one beam of every partition, a different one each
    // time, so that the eight phases reach all 64 beams.
    begin_subtest("selection_pairs_every_class");
    begin
      bit [63:0] paired = '0;
      for (int phase = 0; phase < 8; phase++) begin
        bit [63:0] mask = '0;
        int        pair_class = phase % registers.num_classes;
        longint    pairs = 0;
        for (int p = 0; p < NUM_PARTITIONS; p++)
          mask[8 * p + (p + phase) % 8] = 1'b1;
        paired |= mask;
        traffic_off();
        wait_drained();
        for (int c = 0; c < MAX_CLASSES; c++)
          weights[c] = c == pair_class ? 256 : 1536;
        program_weights(weights);
        commit_known();
        random_fixed_class = pair_class;
        traffic_on(mask, 1000, 200, 1500, 4, 0, 16);
        while (pairs < PAIRS_PER_CLASS) begin
          @(tick);
          for (int b = 0; b < NUM_BEAMS; b++)
            if (mask[b]) begin
              bit queued = offering && offer_directed && offer.beam == b;
              foreach (directed[j])
                if (directed[j].beam == b)
                  queued = 1;
              if (!queued && model.beams[b].waiting[pair_class].size() == 0) begin
                send(b, pair_class, random_range(200, 1500), 0, cycle);
                send(b, pair_class, random_range(200, 1500), 0, cycle + random_range(0, 24));
                pairs++;
              end
            end
        end
      end
      traffic_off();
      wait_drained();
      check_order_kept(paired, "pairs on every class");
    end
    end_subtest();

    // Class order with start tags close together and with the heaviest
    // weights. An inverse weight of 8 on every class with lengths of 1 to 63
    // bytes keeps the tags within 504 of the virtual time, so that the sweep
    // compares them near it, and six descriptors a class carry the tags
    // through values with bit 9 clear and set. An inverse weight of 1 then
    // brings head tags within one or two of each other, so that their low
    // bits decide. Weights above 40,000 with lengths of 16 to 63 bytes reach
    // the top bit of the multiplier's low product. Every queue of every beam
    // is filled while the ports have no credit, so that all classes are
    // backlogged when they open.
    begin_subtest("selection_close_and_heavy_tags");
    bring_up();
    arm_credit_pulses();
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < MAX_CLASSES; c++)
        weights[c] = round == 0 ? 8 : round == 1 ? 1 : 65535 - 3000 * c;
      program_weights(weights);
      commit_known();
      for (int i = 0; i < (round == 0 ? 6 : 3); i++)
        for (int c = 0; c < registers.num_classes; c++)
          for (int b = 0; b < NUM_BEAMS; b++)
            send(b, c, round < 2 ? random_range(1, 63) : random_range(16, 63), 1);
      wait_sent();
      wait_cycles(ARRIVAL_BOUND + 20);
      drain_every_port();
    end
    check_order_kept('1, "close and heavy tags");
    end_subtest();
  endtask

  // POOL
  // Beams 0 to 3 of every partition sit on port 0 (partitions 0 to 3) or 1,
  // beams 4 to 7 on port 2 or 3. Every port takes manual credits only.
  localparam int POOL_DRAINED = 64;   // descriptors of the four drain queues of a partition

  function automatic int hold_port(int p);
    return p / 4;
  endfunction

  task automatic pool_map();
    for (int b = 0; b < NUM_BEAMS; b++) begin
      int gateway = b % 8 < 4 ? hold_port(b / 8) : 2 + hold_port(b / 8);
      if (registers.map_shadow[b] != gateway)
        apb_write_ok(addr_map(b), gateway);
    end
    commit_known();
    model.settle_map();
  endtask

  function automatic int hold_queues();
    return 4 * registers.num_classes;
  endfunction

  // Descriptors for the queues of beams 0 to 3 of every partition in turn.
  task automatic send_hold_round(int count);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < NUM_PARTITIONS; p++)
        send(8 * p + i % hold_queues() / registers.num_classes, i % hold_queues() % registers.num_classes,
             random_range(64, 1500), 1);
  endtask

  // Class 0 of beams first to first + beams - 1 of every partition in turn.
  task automatic send_beam_round(int count, int first, int beams);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < NUM_PARTITIONS; p++)
        send(8 * p + first + i % beams, 0, random_range(64, 1500), 1);
  endtask

  // All 1,024 slots of every partition in use by every queue of its first
  // beams, in an order of the partition's own, the last descriptor of each
  // queue written into its reserved tail.
  task automatic fill_every_queue(int beams = 8);
    for (int i = 0; i < POOL_SLOTS - beams * registers.num_classes; i++)
      for (int p = 0; p < NUM_PARTITIONS; p++)
        send(8 * p + random_below(beams), random_below(registers.num_classes), random_range(64, 1500), 1);
    for (int c = 0; c < registers.num_classes; c++)
      for (int local_beam = 0; local_beam < beams; local_beam++)
        for (int p = 0; p < NUM_PARTITIONS; p++)
          send(8 * p + local_beam, c, random_range(64, 1500), 1);
    wait_sent(10000);
    wait_cycles(200);
  endtask

  // Credits go in steps of at most 128 a port, so that no counter saturates.
  task automatic drain_ports(int count[NUM_GATEWAYS]);
    int left[NUM_GATEWAYS] = count;
    bit more = 1;
    while (more) begin
      longint due[NUM_GATEWAYS];
      more = 0;
      for (int n = 0; n < NUM_GATEWAYS; n++) begin
        int step = left[n] < 128 ? left[n] : 128;
        pulse_credits(n, step);
        left[n] -= step;
        due[n] = model.port_departed[n] + step;
        if (left[n] > 0)
          more = 1;
      end
      `WAIT_FOR(model.port_departed[0] >= due[0] && model.port_departed[1] >= due[1]
                && model.port_departed[2] >= due[2] && model.port_departed[3] >= due[3], 4000,
                "the credited descriptors to leave")
    end
  endtask

  task automatic drain_every_port();
    int count[NUM_GATEWAYS] = '{0, 0, 0, 0};
    for (int b = 0; b < NUM_BEAMS; b++)
      count[registers.map_active[b]] += model.beams[b].outstanding();
    drain_ports(count);
  endtask

  task automatic check_stored(int expected, string where);
    for (int p = 0; p < NUM_PARTITIONS; p++)
      if (model.partition_outstanding(p) != expected)
        fail($sformatf("partition %0d holds %0d descriptors %s, expected %0d", p,
                       model.partition_outstanding(p), where, expected));
  endtask

  localparam int LINK_RACE_OFFSETS = 8;

  // Beams 0 to 3 of every partition on gateway 0, beams 4 to 6 on gateway 3,
  // beam 7 on gateway 2, and beam 6 of the tested partition on gateway 1.
  task automatic link_race_map(int tested);
    for (int b = 0; b < NUM_BEAMS; b++) begin
      int local_beam = b % 8;
      int gateway = local_beam == 7 ? 2 : local_beam == 6 && b / 8 == tested ? 1 : local_beam < 4 ? 0 : 3;
      if (registers.map_shadow[b] != gateway)
        apb_write_ok(addr_map(b), gateway);
    end
    commit_known();
    model.settle_map();
  endtask

  // Class 0 of beam 7 holds one unlinked descriptor and a second one waits.
  // A grant for beam 6 frees the slot that the second one links with, and a
  // grant for beam 7 follows it by the given offset.
  task automatic link_race(int p, int offset);
    int     linked = 8 * p + 7;
    int     donor = 8 * p + 6;
    longint due = model.port_departed[1] + 1;
    longint start;
    send(linked, 0, random_range(64, 1500), 1);
    send(linked, 0, random_range(64, 1500), 1);
    wait_sent(1000);
    pulse_credits(1, 1);
    `WAIT_FOR(model.port_departed[1] >= due, 400, $sformatf("a descriptor of beam %0d", donor))
    start = cycle + 1;
    wait_until_cycle(start);
    pulse_credits(1, 1);
    wait_until_cycle(start + offset);
    pulse_credits(2, 1);
    wait_cycles(30);
    pulse_credits(2, model.beams[linked].outstanding());
    `WAIT_FOR(model.beams[linked].outstanding() == 0, 400, $sformatf("beam %0d to drain", linked))
    send(donor, 0, random_range(64, 1500), 1);
    send(donor, 0, random_range(64, 1500), 1);
    wait_sent(1000);
    wait_cycles(10);
  endtask

  task automatic test_pool();
    int held;
    watchdog_cycles = 200000;

    // The reset counter hands out slots in bank pairs, so every reserved tail
    // taken from it sits in an odd bank. All 1,024 slots of every partition
    // go to its queues and come back first, so that later tails sit in any
    // bank.
    begin_subtest("pool_every_slot_from_the_counter");
    bring_up(2047);
    arm_credit_pulses();
    pool_map();
    fill_every_queue();
    check_stored(POOL_SLOTS, "from the reset counter");
    drain_every_port();
    end_subtest();

    // DR-11 and R-14 with the free lists in use. After the full drain the pool
    // takes 1,024 descriptors again, with an unlinked tail in every queue. The
    // drain queues put 68 slots back through the cache and the lists, and an
    // enqueue into each unlinked hold queue then starts a late link while the
    // cache refills from the lists.
    begin_subtest("pool_late_links_beside_refills");
    send_beam_round(POOL_DRAINED, 4, 4);
    // the drain queues take 68 slots and the hold queues the rest, each with
    // a reserved tail that one more descriptor then fills
    held = POOL_SLOTS - POOL_DRAINED - 4;
    send_hold_round(held);
    send_beam_round(4, 4, 4);
    wait_sent(10000);
    wait_cycles(200);
    check_stored(POOL_SLOTS, "again after a full drain");
    drain_ports('{0, 0, 4 * (POOL_DRAINED + 4), 4 * (POOL_DRAINED + 4)});
    send_hold_round(hold_queues());
    wait_sent(4000);
    wait_cycles(200);
    check_stored(held + hold_queues(), "after the late links");
    end_subtest();

    // R-14 in every partition: with the pool used up, enqueues into class 0
    // of beam 4 race its dequeues, so that a dequeue can reach a tail whose
    // link is still pending, while dequeues of the hold queues free slots.
    // Only beam 4 waits for slots, so that no wait decides an order check.
    begin_subtest("pool_late_links_beside_dequeues");
    send_beam_round(POOL_SLOTS - held - 2 * hold_queues(), 4, 1);
    for (int i = 0; i < 60; i++) begin
      send_beam_round(2, 4, 1);
      pulse_credits(hold_port(0), 4);
      pulse_credits(hold_port(4), 4);
      wait_cycles(random_range(0, 12));
      pulse_credits(2, 4);
      pulse_credits(3, 4);
      wait_cycles(random_range(6, 20));
    end
    end_subtest();

    // Every handle comes back exactly once.
    begin_subtest("pool_every_handle_back");
    release_gateways();
    for (int n = 0; n < NUM_GATEWAYS; n++)
      load_credits(n, GATEWAY_CREDITS);
    wait_drained(20000);
    end_subtest();

    // R-14 in every partition, on purpose. With every slot in use, the
    // second of two descriptors for beam 7 waits for the slot that a dequeue
    // of beam 6 frees, and then starts a late link to the first one, while
    // the grant for beam 7 comes 0 to 7 cycles after the one for beam 6.
    // Each partition in turn has beams 6 and 7 alone on gateways 1 and 2, so
    // that both grants go to it. Two more descriptors for beam 6 take back
    // the two slots, so that every offset starts from the same state.
    begin_subtest("pool_dequeue_beside_late_link");
    exhaust_credits(0, 0);
    exhaust_credits(1, 32);
    exhaust_credits(2, 4);
    exhaust_credits(3, 36);
    fill_every_queue(7);
    check_stored(POOL_SLOTS, "before the late links");
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      link_race_map(p);
      for (int offset = 0; offset < LINK_RACE_OFFSETS; offset++)
        link_race(p, offset);
    end
    pool_map();
    check_stored(POOL_SLOTS, "after the late links");
    end_subtest();

    // R-14 on a queue of one descriptor, in every partition. With every slot
    // in use, a class of beam 7 takes the first slot freed, so its only
    // descriptor is written unlinked. The second descriptor takes the next
    // slot freed and starts a link whose old tail is the queue's head, while
    // a third waits behind it in the input FIFO. Classes 0 and 1 take turns,
    // since a lost link goes unseen when its target is slot 0, which an
    // unlinked tail's next pointer also names.
    begin_subtest("pool_late_link_to_a_lone_head");
    check_stored(POOL_SLOTS, "before the lone heads");
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < NUM_PARTITIONS; p++)
        send(8 * p + 7, c, random_range(64, 1500), 1);
      wait_sent(1000);
      wait_cycles(100);
      // the third descriptor of class 0 goes first
      if (c == 1)
        free_slot_each();
      free_slot_each();
      for (int i = 0; i < 2; i++)
        for (int p = 0; p < NUM_PARTITIONS; p++)
          send(8 * p + 7, c, random_range(64, 1500), 1);
      wait_sent(1000);
      wait_cycles(100);
      free_slot_each();
    end
    wait_cycles(200);
    release_gateways();
    for (int n = 0; n < NUM_GATEWAYS; n++)
      load_credits(n, GATEWAY_CREDITS);
    wait_drained(20000);
    check_order_kept(partition_beams(8'hff), "after links to lone heads");
    end_subtest();
  endtask

  // One descriptor of a hold queue leaves each partition, on single credits
  // that each port's rotation hands to its four partitions in turn.
  task automatic free_slot_each();
    longint departed_before[NUM_PARTITIONS];
    for (int p = 0; p < NUM_PARTITIONS; p++)
      departed_before[p] = model.pair_departed[p][hold_port(p)];
    for (int k = 0; k < 4; k++) begin
      longint due[2] = '{model.port_departed[0] + 1, model.port_departed[1] + 1};
      pulse_credits(0, 1);
      pulse_credits(1, 1);
      `WAIT_FOR(model.port_departed[0] >= due[0] && model.port_departed[1] >= due[1], 400,
                "a descriptor on each hold port")
      wait_cycles(30);
    end
    for (int p = 0; p < NUM_PARTITIONS; p++)
      if (model.pair_departed[p][hold_port(p)] != departed_before[p] + 1)
        fail($sformatf("partition %0d sent %0d descriptors on four single credits of its port, expected 1", p,
                       model.pair_departed[p][hold_port(p)] - departed_before[p]));
  endtask

  // PARTITIONS
  task automatic test_partitions();
    bit [63:0] probes = '0;
    int        counts[3] = '{95, 96, 97};
    watchdog_cycles = 200000;

    begin_subtest("partitions_every_partition_every_gateway");
    bring_up();
    open_gateways();
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      probes[8 * p + 2] = 1'b1;
      probes[8 * p + 6] = 1'b1;
    end
    traffic_on(probes, 800, 64, 1500, 1);
    for (int step = 0; step < NUM_GATEWAYS; step++) begin
      toggle_maps(probes);
      commit_known();
      wait_cycles(1500);
      model.settle_map();
    end
    traffic_off();
    wait_drained();
    for (int p = 0; p < NUM_PARTITIONS; p++)
      for (int n = 0; n < NUM_GATEWAYS; n++)
        if (model.pair_departed[p][n] == 0)
          fail($sformatf("no descriptor went from partition %0d to gateway %0d", p, n));
    check_order_kept(probes, "every partition and gateway");
    end_subtest();

    // Hold flags at and around the cap in every partition. At caps of 128
    // and 64, every beam of partition 0 stops one short of its hold level in
    // one step and at it in the other. At a cap of 256 every beam of every
    // partition, half of them in each step, reaches a hold level of 224,
    // where the sum against the cap carries into its ninth bit.
    begin_subtest("partitions_hold_levels");
    for (int step = 0; step < 4; step++) begin
      int caps[4] = '{128, 64, 256, 256};
      int offset = caps[step] - 128;
      if (step > 0 && caps[step] != caps[step - 1]) begin
        apb_write_ok(ADDR_OCC_CAP, caps[step]);
        commit_known();
      end
      exhaust_credits(0, 0);
      exhaust_credits(1, 16);
      exhaust_credits(2, 32);
      exhaust_credits(3, 48);
      for (int p = 0; p < NUM_PARTITIONS; p++)
        if (step >= 2) begin
          for (int b = 0; b < 4; b++)
            for (int i = 0; i < counts[1] + offset; i++)
              send(8 * p + 4 * (step - 2) + b, random_below(MAX_CLASSES), random_range(64, 1500), 1);
        end
        else if (p == 0) begin
          for (int b = 0; b < 8; b++)
            for (int i = 0; i < counts[(b + step) % 2] + offset; i++)
              send(b, random_below(MAX_CLASSES), random_range(64, 1500), 1);
        end
        else begin
          for (int k = 0; k < 3; k++)
            for (int i = 0; i < counts[k] + offset; i++)
              send(8 * p + 1 + k, random_below(MAX_CLASSES), random_range(64, 1500), 1);
        end
      wait_sent(20000);
      check_hold_steady($sformatf("hold levels at cap %0d", registers.occ_cap_active));
      release_gateways();
      wait_drained();
    end
    end_subtest();

    // Beams 0 to 3 of every partition on gateways 0 to 3, all backlogged.
    // Each partition asks for its ready ports in rotating order, so each of
    // its gateways carries at least a fifth of what it sends.
    begin_subtest("partitions_rotation_over_gateways");
    begin
      bit [63:0] spread = '0;
      longint    pair_start[NUM_PARTITIONS][NUM_GATEWAYS];
      for (int b = 0; b < NUM_BEAMS; b++) begin
        if (b % 8 < 4)
          spread[b] = 1'b1;
        if (registers.map_shadow[b] != b % 4)
          apb_write_ok(addr_map(b), b % 4);
      end
      commit_known();
      model.settle_map();
      stall_gateways();
      for (int i = 0; i < 100; i++)
        for (int b = 0; b < NUM_BEAMS; b++)
          if (spread[b])
            send(b, random_below(registers.num_classes), random_range(64, 512), 1);
      wait_sent(20000);
      wait_cycles(100);
      pair_start = model.pair_departed;
      release_gateways();
      wait_cycles(600);
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        longint sent_total = 0;
        for (int n = 0; n < NUM_GATEWAYS; n++)
          sent_total += model.pair_departed[p][n] - pair_start[p][n];
        for (int n = 0; n < NUM_GATEWAYS; n++)
          if (5 * (model.pair_departed[p][n] - pair_start[p][n]) < sent_total)
            fail($sformatf("partition %0d sent %0d of its %0d descriptors to gateway %0d, under a fifth", p,
                           model.pair_departed[p][n] - pair_start[p][n], sent_total, n));
      end
      wait_drained();
      check_order_kept(spread, "rotation over gateways");
    end
    end_subtest();

    // Every beam of partition p on gateway p % 4, all backlogged. A grant
    // goes to the gateway's beams in rotating order from the last beam
    // served, so each beam sends at least a tenth of its partition's share
    // at full rate. With single credits far apart every beam is free at each
    // grant, so the counts of a partition's beams differ by at most one.
    begin_subtest("partitions_rotation_over_beams");
    begin
      longint beam_start[NUM_BEAMS];
      for (int b = 0; b < NUM_BEAMS; b++)
        if (registers.map_shadow[b] != b / 8 % 4)
          apb_write_ok(addr_map(b), b / 8 % 4);
      commit_known();
      model.settle_map();
      stall_gateways();
      for (int i = 0; i < 80; i++)
        for (int b = 0; b < NUM_BEAMS; b++)
          send(b, random_below(registers.num_classes), random_range(64, 512), 1);
      wait_sent(20000);
      wait_cycles(100);
      for (int b = 0; b < NUM_BEAMS; b++)
        beam_start[b] = model.beams[b].departures;
      release_gateways();
      wait_cycles(600);
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        longint sent_total = 0;
        for (int b = 8 * p; b < 8 * p + 8; b++)
          sent_total += model.beams[b].departures - beam_start[b];
        for (int b = 8 * p; b < 8 * p + 8; b++)
          if (10 * (model.beams[b].departures - beam_start[b]) < sent_total)
            fail($sformatf("beam %0d sent %0d of its partition's %0d descriptors, under a tenth", b,
                           model.beams[b].departures - beam_start[b], sent_total));
      end
      stall_gateways();
      wait_quiet();
      for (int b = 0; b < NUM_BEAMS; b++)
        beam_start[b] = model.beams[b].departures;
      for (int i = 0; i < 64; i++) begin
        for (int n = 0; n < NUM_GATEWAYS; n++)
          pulse_credits(n, 1);
        wait_cycles(16);
      end
      wait_cycles(100);
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        longint fewest = 64'h7fffffff;
        longint most = 0;
        for (int b = 8 * p; b < 8 * p + 8; b++) begin
          longint count = model.beams[b].departures - beam_start[b];
          fewest = count < fewest ? count : fewest;
          most = count > most ? count : most;
        end
        if (most - fewest > 1)
          fail($sformatf("beams of partition %0d sent %0d to %0d descriptors on spaced credits", p, fewest, most));
      end

      // Only beam 3 and one of beams 5 to 7 of each partition backlogged: on
      // spaced credits the two take turns, whichever beams lie between them.
      // Each port is drained on exactly as many credits as it has
      // descriptors, so that its counter is empty before the spaced credits.
      for (int other = 5; other < 8; other++) begin
        drain_every_port();
        for (int i = 0; i < 6; i++)
          for (int p = 0; p < NUM_PARTITIONS; p++) begin
            send(8 * p + 3, random_below(registers.num_classes), random_range(64, 512), 1);
            send(8 * p + other, random_below(registers.num_classes), random_range(64, 512), 1);
          end
        wait_sent();
        wait_cycles(100);
        for (int b = 0; b < NUM_BEAMS; b++)
          beam_start[b] = model.beams[b].departures;
        for (int i = 0; i < 16; i++) begin
          for (int n = 0; n < NUM_GATEWAYS; n++)
            pulse_credits(n, 1);
          wait_cycles(16);
        end
        wait_cycles(100);
        for (int p = 0; p < NUM_PARTITIONS; p++) begin
          longint low_count = model.beams[8 * p + 3].departures - beam_start[8 * p + 3];
          longint high_count = model.beams[8 * p + other].departures - beam_start[8 * p + other];
          if (low_count - high_count > 1 || high_count - low_count > 1 || low_count + high_count == 0)
            fail($sformatf("beams %0d and %0d sent %0d and %0d descriptors on spaced credits", 8 * p + 3,
                           8 * p + other, low_count, high_count));
        end
      end
      release_gateways();
      wait_drained();
      check_order_kept('1, "rotation over beams");
    end
    end_subtest();
  endtask

  // TEST SELECTION
  // Each test runs in its own process.
  bit selected = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("error_lines=%d", error_lines));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h9E3779B97F4A7C15;
    $display("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period_ns, pclk_period_ns);
    #1;
    if (!selected) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "workload") begin
      selected = 1;
      test_workload();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "queues") begin
      selected = 1;
      test_queues();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "shaping") begin
      selected = 1;
      test_shaping();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "commit") begin
      selected = 1;
      test_commit();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "power") begin
      selected = 1;
      test_power();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "fade") begin
      selected = 1;
      test_fade();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "registers") begin
      selected = 1;
      test_registers();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "resets") begin
      selected = 1;
      test_resets();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "partitions") begin
      selected = 1;
      test_partitions();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "selection") begin
      selected = 1;
      test_selection();
      finish_bench();
    end
  end

  initial begin
    #0.5;
    if (test_name == "pool") begin
      selected = 1;
      test_pool();
      finish_bench();
    end
  end

  // FOUR-STATE RUN
  // Traffic on every beam from a reset to idle, for the check that no control output is unknown.
  initial begin
    #0.5;
    if (test_name == "xcheck") begin
      selected = 1;
      begin_subtest("xcheck_traffic");
      bring_up();
      open_gateways();
      traffic_on('1);
      wait_cycles(600);
      traffic_off();
      wait_drained();
      wait_cycles(300);
      end_subtest();
      finish_bench();
    end
  end

endmodule
