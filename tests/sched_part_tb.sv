// Unit testbench of the scheduler partition against a tag model with unbounded tags.
`timescale 1ns/1ps

module sched_part_tb;

  parameter NUM_CLASSES = 8;

  localparam int  LAST_CLASS = NUM_CLASSES - 1;
  localparam int  MAX_LENGTH = 16383;
  localparam int  FULL_RATE  = 20'hFFFFF;

  // CLOCK AND PORTS
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst_n       = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = 8'd0;
  wire  [7:0]  scan_out;
  logic        wake        = 1'b0;
  wire         awake;
  logic        enq_valid   = 1'b0;
  logic [2:0]  enq_beam    = 3'd0;
  logic [2:0]  enq_class   = 3'd0;
  logic [53:0] enq_data    = 54'd0;
  wire         enq_credit;
  wire  [7:0]  hold_beam;
  logic        grant_valid = 1'b0;
  logic [1:0]  grant_gw    = 2'd0;
  wire  [3:0]  ready_gw;
  wire         deq_valid;
  wire  [1:0]  deq_gw;
  wire  [2:0]  deq_beam;
  wire  [2:0]  deq_class;
  wire  [53:0] deq_data;
  wire  [8:0]  deq_seq;
  logic        cfg_valid   = 1'b0;
  logic [5:0]  cfg_addr    = 6'd0;
  logic [19:0] cfg_data    = 20'd0;
  logic        cfg_commit  = 1'b0;

  sched_part #(.NUM_CLASSES(NUM_CLASSES)) dut (.*);

  // PROBES
  logic [NUM_CLASSES-1:0][31:0] probe_tag [8];
  logic [31:0]                  probe_time [8];
  logic [NUM_CLASSES-1:0]       probe_sweep [8];
  logic [7:0]                   probe_member [8];
  bit                           probe_late_rise [8];
  int                           probe_candidate [8];

  for (genvar b = 0; b < 8; b++) begin : probe
    assign probe_tag[b]    = dut.beams[b].selector.tag;
    assign probe_time[b]   = dut.beams[b].selector.virtual_time;
    assign probe_sweep[b]  = dut.beams[b].selector.sweep_select;
    assign probe_member[b] = dut.beams[b].selector.member;
    assign probe_late_rise[b] = (dut.beams[b].selector.rise & dut.beams[b].selector.in_flight) != 0;
    assign probe_candidate[b] = dut.beams[b].selector.candidate_valid ? int'(dut.beams[b].selector.candidate_class) : -1;
  end

  int core_edges = 0;

  always @(posedge dut.core_clock) core_edges <= core_edges + 1;

  // BOOKKEEPING
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("[cycle %0d] ERROR %s", cycle, message);
  endfunction

  function automatic int fold(int class_index);
    return (class_index > LAST_CLASS) ? LAST_CLASS : class_index;
  endfunction

  typedef struct {
    int     beam;
    int     class_index;
    int     length;
    longint handle;
  } item_t;

  typedef struct {
    bit commit;
    int address;
    int data;
  } config_t;

  typedef struct {
    int due;
    int gw;
    int decision_cycle;
  } answer_t;

  typedef struct {
    int    at;
    item_t item;
  } timed_t;

  // Top side
  item_t   send_queue [$];
  timed_t  timed_queue [$];
  config_t config_queue [$];
  answer_t answers [$];
  int      credits = 0;
  bit      wake_request = 1'b1;
  int      wake_held = 0;
  bit      awake_seen = 1'b0;
  bit      awake_previous = 1'b0;
  logic [3:0] ready_seen = 4'd0;
  logic [3:0] ready_history [8] = '{default: 4'd0};
  bit      grant_enable = 1'b0;
  int      grant_percent = 100;
  bit      grant_last = 1'b0;
  int      gateway_pointer = 0;
  bit      force_enqueue = 1'b0;
  longint  next_handle = 64'h10_0000_0000;

  // Configuration as the top keeps it
  int shadow_capacity [8];
  int shadow_gateway [8];
  int shadow_weight [8];
  int shadow_burst;
  int active_capacity [8];
  int active_gateway [8];
  int active_weight [8];
  int active_burst;
  int commit_due = -1;
  int map_history [16][8];

  // Scoreboard
  item_t  expected [64][$];
  int     sequence_expected [8];
  longint bytes_sent [8];
  longint shaping_minimum [8];
  longint shaping_peak [8];
  bit     shaping_armed = 1'b0;
  longint departures = 0;
  longint empty_answers = 0;
  longint grants_sent = 0;
  longint enqueued = 0;
  longint class_departures [8][8];
  longint beam_departures [8];

  // Tag model
  longint unsigned model_tag [8][8];
  longint unsigned model_time [8];
  longint unsigned model_finish [64];
  bit              model_pending [64];
  logic [7:0]      member_history [8][8];
  longint          decisions_checked = 0;
  longint          tag_compares = 0;
  longint          clamps_seen = 0;
  longint          late_rises = 0;

  // Power
  bit      gate_previous = 1'b1;
  bit      wake_sampled_previous = 1'b0;
  int      core_edges_previous = 0;
  int      quiet_run = 0;
  longint  closings = 0;
  longint  closed_cycles = 0;
  bit      in_reset = 1'b1;
  int      reset_run = 0;
  bit      powered = 1'b0;
  bit      first_access = 1'b0;
  int      first_access_cycle = -1;

  // Long idle and burst cases
  bit      burst_mode = 1'b0;
  int      burst_beam = 1;
  int      burst_class = 7;
  int      burst_delay = 2;
  bit      burst_second_sent = 1'b1;
  longint unsigned late_class_start = 0;
  longint unsigned late_class_time = 0;
  bit      late_class_seen = 1'b0;
  int      late_class_beam = 0;

  // MODEL AND CHECKS, ONE PASS PER CYCLE AT THE FALLING EDGE
  function automatic void reset_model();
    for (int b = 0; b < 8; b++) begin
      model_time[b] = 0;
      for (int c = 0; c < 8; c++) model_tag[b][c] = 0;
      for (int h = 0; h < 8; h++) member_history[b][h] = 8'd0;
    end
    for (int q = 0; q < 64; q++) model_pending[q] = 1'b0;
  endfunction

  function automatic void run_model();
    int slot = cycle % 8;
    int old_slot = (cycle + 4) % 8;
    // state of this cycle against the model
    for (int b = 0; b < 8; b++) begin
      if (probe_time[b] != model_time[b][31:0])
        fail($sformatf("beam %0d virtual time %h, model %h", b, probe_time[b], model_time[b]));
      for (int c = 0; c < NUM_CLASSES; c++) begin
        tag_compares++;
        if (probe_tag[b][c] != model_tag[b][c][31:0])
          fail($sformatf("beam %0d class %0d tag %h, model %h", b, c, probe_tag[b][c], model_tag[b][c]));
      end
    end
    // sweep and activation clamps, with unbounded tags
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (probe_sweep[b][c] && model_tag[b][c] < model_time[b]) begin
          model_tag[b][c] = model_time[b];
          clamps_seen++;
        end
      end
    end
    // finish tag writes
    if (dut.tag_write_valid) begin
      int q = 8 * dut.tag_write_beam + dut.tag_write_class;
      if (!model_pending[q])
        fail($sformatf("finish tag write to queue %0d without a service", q));
      else if (dut.tag_write_value != model_finish[q][31:0])
        fail($sformatf("finish tag %h for queue %0d, model %h", dut.tag_write_value, q, model_finish[q]));
      model_tag[dut.tag_write_beam][dut.tag_write_class] = model_finish[q];
      model_pending[q] = 1'b0;
    end
    // decisions
    if (dut.decision_valid) begin
      int b = dut.decision_beam;
      int c = dut.decision_class;
      int q = 8 * b + c;
      logic [7:0] members = member_history[b][old_slot];
      longint unsigned start = model_tag[b][c];
      decisions_checked++;
      if (dut.decision_tag != start[31:0])
        fail($sformatf("beam %0d class %0d served with tag %h, model %h", b, c, dut.decision_tag, start));
      if (start < model_time[b])
        fail($sformatf("beam %0d virtual time would step back from %0d to %0d", b, model_time[b], start));
      if (!members[c])
        fail($sformatf("beam %0d class %0d served while not a candidate", b, c));
      for (int other = 0; other < NUM_CLASSES; other++) begin
        if (other != c && members[other]) begin
          if (model_tag[b][other] < start || (model_tag[b][other] == start && other < c))
            fail($sformatf("beam %0d served class %0d at %0d before class %0d at %0d", b, c, start, other, model_tag[b][other]));
        end
      end
      if (expected[q].size() == 0)
        fail($sformatf("decision for empty queue %0d", q));
      else begin
        model_finish[q]  = start + longint'(expected[q][0].length) * longint'(active_weight[c]);
        model_pending[q] = 1'b1;
      end
      model_time[b] = start;
      if (late_class_beam == b && c == LAST_CLASS && !late_class_seen && late_class_time != 0) begin
        late_class_seen  = 1'b1;
        late_class_start = start;
      end
    end
    for (int b = 0; b < 8; b++) member_history[b][slot] = probe_member[b];
    for (int b = 0; b < 8; b++) if (probe_late_rise[b]) late_rises++;
  endfunction

  function automatic void check_answer();
    answer_t answer;
    bit due = answers.size() > 0 && answers[0].due == cycle;
    if (due) answer = answers.pop_front();
    if (deq_valid && !due) begin
      fail("deq_valid without a grant 4 cycles before");
      return;
    end
    if (!due) return;
    if (!deq_valid) begin
      empty_answers++;
      return;
    end
    begin
      int q = 8 * deq_beam + deq_class;
      int b = deq_beam;
      if (deq_gw != answer.gw)
        fail($sformatf("answer on gateway %0d for a grant of gateway %0d", deq_gw, answer.gw));
      if (map_history[answer.decision_cycle % 16][b] != answer.gw)
        fail($sformatf("beam %0d served on gateway %0d, mapped to %0d", b, answer.gw, map_history[answer.decision_cycle % 16][b]));
      if (deq_class > LAST_CLASS)
        fail($sformatf("class %0d out of range", deq_class));
      if (expected[q].size() == 0) begin
        fail($sformatf("descriptor from empty queue %0d", q));
        return;
      end
      begin
        item_t head = expected[q].pop_front();
        if (deq_data != {head.length[13:0], head.handle[39:0]})
          fail($sformatf("queue %0d sent %h, expected %h", q, deq_data, {head.length[13:0], head.handle[39:0]}));
      end
      if (deq_seq != sequence_expected[b][8:0])
        fail($sformatf("beam %0d sequence %0d, expected %0d", b, deq_seq, sequence_expected[b] % 512));
      sequence_expected[b] = (sequence_expected[b] + 1) % 512;
      bytes_sent[b] += deq_data[53:40];
      departures++;
      beam_departures[b]++;
      class_departures[b][deq_class]++;
    end
  endfunction

  function automatic void check_shaping();
    if (!shaping_armed) return;
    for (int b = 0; b < 8; b++) begin
      longint level = 8192 * bytes_sent[b] - longint'(active_capacity[b]) * cycle;
      longint bound = 8192 * longint'(active_burst + MAX_LENGTH) + 2 * longint'(active_capacity[b]);
      if (level - shaping_minimum[b] > bound)
        fail($sformatf("beam %0d sent %0d units over its window bound", b, level - shaping_minimum[b] - bound));
      if (level - shaping_minimum[b] > shaping_peak[b]) shaping_peak[b] = level - shaping_minimum[b];
      if (level < shaping_minimum[b]) shaping_minimum[b] = level;
    end
  endfunction

  function automatic void arm_shaping();
    shaping_armed = 1'b1;
    for (int b = 0; b < 8; b++)
      shaping_minimum[b] = 8192 * bytes_sent[b] - longint'(active_capacity[b]) * cycle;
  endfunction

  function automatic void check_power();
    bit gate = dut.gate_enable;
    int edges = core_edges - core_edges_previous;
    core_edges_previous = core_edges;
    if (!powered) begin
      powered = reset_run > 1;
      reset_run = dut.reset ? reset_run + 1 : 0;
      gate_previous = gate;
      return;
    end
    if (awake !== gate_previous && !in_reset)
      fail("awake is not the gate state of the cycle before");
    if (edges != (gate_previous ? 1 : 0))
      fail($sformatf("%0d gated edges with the gate %s", edges, gate_previous ? "open" : "closed"));
    if (wake_sampled_previous && !gate)
      fail("gate not open one cycle after wake was sampled");
    if (gate_previous && !gate) begin
      closings++;
      if (quiet_run < 17)
        fail($sformatf("gate closed after %0d quiet cycles", quiet_run));
    end
    if (dut.wake_sampled == 1'b0 && dut.quiet && !dut.reset)
      quiet_run++;
    else
      quiet_run = 0;
    if (!gate) closed_cycles++;
    if (reset_run > 1 && !gate) fail("gate closed in reset");
    reset_run = dut.reset ? reset_run + 1 : 0;
    gate_previous = gate;
    wake_sampled_previous = dut.wake_sampled;
  endfunction

  function automatic void check_reset_outputs();
    if (reset_run < 3) return;
    if (hold_beam !== 8'hFF || ready_gw !== 4'd0 || deq_valid !== 1'b0 || enq_credit !== 1'b0)
      fail("outputs not at their reset values during reset");
  endfunction

  // TOP SIDE, DRIVEN AT THE FALLING EDGE
  function automatic void apply_commit();
    for (int b = 0; b < 8; b++) begin
      active_capacity[b] = shadow_capacity[b];
      active_gateway[b]  = shadow_gateway[b];
      active_weight[b]   = shadow_weight[b];
    end
    active_burst = shadow_burst;
    if (shaping_armed) arm_shaping();
  endfunction

  function automatic void drive_top();
    bit can_send;
    awake_seen = awake_previous;
    awake_previous = awake;
    if (commit_due == cycle) apply_commit();
    for (int b = 0; b < 8; b++) map_history[cycle % 16][b] = active_gateway[b];
    if (enq_credit) credits++;

    wake = wake_request;
    wake_held = wake_request ? wake_held + 1 : 0;
    can_send = awake_seen && wake_held >= 8 && rst_n && !dut.reset;

    // enqueue
    enq_valid = 1'b0;
    while (timed_queue.size() > 0 && timed_queue[0].at <= cycle) begin
      timed_t timed = timed_queue.pop_front();
      timed.item.handle = next_handle++;
      send_queue.push_front(timed.item);
    end
    if (first_access && rst_n && !dut.reset && send_queue.size() > 0) begin
      force_enqueue = 1'b1;
      first_access = 1'b0;
      first_access_cycle = cycle;
    end
    if ((can_send && credits > 0 && send_queue.size() > 0) || force_enqueue) begin
      item_t item = send_queue.pop_front();
      if (item.handle == 0) item.handle = next_handle++;
      enq_valid = 1'b1;
      enq_beam  = item.beam[2:0];
      enq_class = item.class_index[2:0];
      enq_data  = {item.length[13:0], item.handle[39:0]};
      credits--;
      enqueued++;
      item.class_index = fold(item.class_index);
      expected[8 * item.beam + item.class_index].push_back(item);
      force_enqueue = 1'b0;
    end

    // configuration
    cfg_valid  = 1'b0;
    cfg_commit = 1'b0;
    if (can_send && config_queue.size() > 0) begin
      config_t item = config_queue.pop_front();
      if (item.commit) begin
        cfg_commit = 1'b1;
        commit_due = cycle + 2;
      end else begin
        cfg_valid = 1'b1;
        cfg_addr  = item.address[5:0];
        cfg_data  = item.data[19:0];
      end
    end

    // grants
    grant_valid = 1'b0;
    if (grant_enable && rst_n && !dut.reset && !grant_last && ready_seen != 4'd0 && $urandom_range(99) < grant_percent) begin
      int gw = gateway_pointer;
      for (int step = 0; step < 4; step++) begin
        gw = (gateway_pointer + step) % 4;
        if (ready_seen[gw]) break;
      end
      gateway_pointer = (gw + 1) % 4;
      grant_valid = 1'b1;
      grant_gw = gw[1:0];
      answers.push_back('{cycle + 5, gw, cycle + 1});
      grants_sent++;
      if (burst_mode && !burst_second_sent && probe_candidate[burst_beam] == fold(burst_class)) begin
        timed_t timed;
        timed.at = cycle + burst_delay;
        timed.item = '{burst_beam, burst_class, 500, 0};
        timed_queue.push_back(timed);
        burst_second_sent = 1'b1;
      end
    end
    grant_last = grant_valid;
    // the top's grant round trip: ready_gw flop, two relay stages, allocator register, grant drive flop
    ready_history[cycle % 8] = ready_gw;
    ready_seen = ready_history[(cycle + 5) % 8];
  endfunction

  always @(negedge clk) begin
    in_reset = dut.reset;
    if (dut.reset) begin
      reset_model();
      answers.delete();
    end else begin
      check_answer();
      run_model();
      check_shaping();
    end
    check_power();
    check_reset_outputs();
    drive_top();
  end

  // TEST STEPS
  task automatic program_register(int address, int data);
    config_queue.push_back('{1'b0, address, data});
    if (address < 8) shadow_capacity[address] = data;
    else if (address < 16) shadow_gateway[address - 8] = data;
    else if (address < 24) shadow_weight[address - 16] = data;
    else if (address == 25) shadow_burst = data;
  endtask

  task automatic commit_configuration();
    config_queue.push_back('{1'b1, 0, 0});
    while (config_queue.size() > 0) @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  task automatic set_map(int gateway_of [8]);
    for (int b = 0; b < 8; b++) program_register(8 + b, gateway_of[b]);
  endtask

  task automatic send(int beam, int class_index, int length);
    send_queue.push_back('{beam, class_index, length, 0});
  endtask

  function automatic int outstanding();
    int total = send_queue.size() + timed_queue.size();
    for (int q = 0; q < 64; q++) total += expected[q].size();
    return total;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding() > 0) begin
      fail($sformatf("%0d descriptors still outstanding after %0d cycles", outstanding(), limit));
      for (int q = 0; q < 64; q++) expected[q].delete();
      send_queue.delete();
      timed_queue.delete();
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic reset_partition(int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    for (int q = 0; q < 64; q++) expected[q].delete();
    send_queue.delete();
    timed_queue.delete();
    config_queue.delete();
    credits = 4;
    commit_due = -1;
    for (int b = 0; b < 8; b++) begin
      sequence_expected[b] = 0;
      shadow_capacity[b] = 0;
      shadow_gateway[b]  = 0;
      shadow_weight[b]   = 256;
    end
    shadow_burst = 4096;
    apply_commit();
  endtask

  task automatic check_active_configuration();
    for (int b = 0; b < 8; b++) begin
      if (dut.capacity[b] != active_capacity[b] || dut.gateway[b] != active_gateway[b])
        fail($sformatf("beam %0d active configuration differs", b));
    end
    for (int c = 0; c < NUM_CLASSES; c++)
      if (dut.inverse_weight[c] != active_weight[c])
        fail($sformatf("class %0d active weight differs", c));
    if (dut.burst_floor != 17'(-active_burst))
      fail("active burst differs");
  endtask

  task automatic base_configuration(int capacity, int burst_bytes);
    int map [8];
    for (int b = 0; b < 8; b++) begin
      program_register(b, capacity);
      map[b] = b % 4;
    end
    set_map(map);
    for (int c = 0; c < 8; c++) program_register(16 + c, 256 << (c / 2));
    program_register(24, 128);
    program_register(25, burst_bytes);
    commit_configuration();
    check_active_configuration();
  endtask

  // Random traffic over every queue, with a remap in the middle.
  task automatic test_random(int count);
    int map [8];
    grant_enable = 1'b1;
    grant_percent = 70;
    for (int i = 0; i < count; i++)
      send($urandom_range(7), $urandom_range(7), $urandom_range(MAX_LENGTH));
    repeat (count) @(negedge clk);
    for (int b = 0; b < 8; b++) map[b] = (b + 1) % 4;
    set_map(map);
    commit_configuration();
    drain(40 * count);
  endtask

  // One class at the largest service for more than 2^31 of tag, then a descriptor on an idle class.
  task automatic test_long_idle();
    int beam = 0;
    longint unsigned idle_tag;
    grant_enable = 1'b1;
    grant_percent = 100;
    program_register(16, 65535);
    program_register(16 + LAST_CLASS, 256);
    commit_configuration();
    send(beam, LAST_CLASS, 100);
    drain(2000);
    for (int i = 0; i < 8; i++) send(beam, 0, MAX_LENGTH);
    late_class_beam = beam;
    late_class_seen = 1'b0;
    late_class_time = 0;
    idle_tag = model_tag[beam][LAST_CLASS];
    while (model_time[beam] <= idle_tag + (64'h7 << 29)) @(negedge clk);
    late_class_time = model_time[beam];
    send(beam, LAST_CLASS, 100);
    drain(40000);
    if (!late_class_seen)
      fail("late descriptor on the idle class never served");
    else if (late_class_start < late_class_time || late_class_start - late_class_time >= (64'h1 << 30))
      fail($sformatf("late class started at %0d, virtual time was %0d", late_class_start, late_class_time));
    $display("long idle: virtual time %0d, %0.2f x 2^31 past the idle tag, when the idle class woke; its start tag %0d",
             late_class_time, real'(late_class_time - idle_tag) / 2.0**31, late_class_start);
    late_class_time = 0;
    program_register(16, 256);
    commit_configuration();
  endtask

  // Bursts of two on the last class, the second enqueued 0 to 4 cycles after the grant that serves the first.
  task automatic test_bursts(int total);
    int beam = burst_beam;
    longint start_departures = beam_departures[beam];
    longint start_last = class_departures[beam][LAST_CLASS];
    longint start_first = class_departures[beam][0];
    grant_enable = 1'b1;
    grant_percent = 100;
    program_register(16, 256);
    program_register(16 + LAST_CLASS, 256);
    commit_configuration();
    burst_mode = 1'b1;
    burst_class = 7;
    while (beam_departures[beam] - start_departures < total) begin
      if (expected[8 * beam].size() + send_queue.size() < 3) send(beam, 0, 500);
      if (burst_second_sent && expected[8 * beam + LAST_CLASS].size() == 0 && timed_queue.size() == 0 && $urandom_range(20) == 0) begin
        burst_delay = (burst_delay + 1) % 5;
        burst_second_sent = 1'b0;
        send(beam, burst_class, 500);
      end
      @(negedge clk);
    end
    burst_mode = 1'b0;
    burst_second_sent = 1'b1;
    drain(5000);
    $display("bursts: %0d enqueues met their queue's service in flight", late_rises);
    $display("bursts: %0d departures of beam %0d, class %0d share %0.3f, class 0 share %0.3f",
             beam_departures[beam] - start_departures, beam, LAST_CLASS,
             real'(class_departures[beam][LAST_CLASS] - start_last) / real'(beam_departures[beam] - start_departures),
             real'(class_departures[beam][0] - start_first) / real'(beam_departures[beam] - start_departures));
    if (class_departures[beam][LAST_CLASS] - start_last > class_departures[beam][0] - start_first + 20)
      fail("last class took more than its equal share");
  endtask

  // Departure rate with a given number of backlogged beams on one gateway.
  task automatic test_rate(int beams, output real rate);
    int map [8];
    longint first;
    int window = 800;
    for (int b = 0; b < 8; b++) map[b] = 0;
    set_map(map);
    commit_configuration();
    grant_enable = 1'b0;
    grant_percent = 100;
    for (int i = 0; i < 150; i++)
      for (int b = 0; b < beams; b++) send(b, i % NUM_CLASSES, 64);
    while (send_queue.size() > 150 * beams - 100 * beams) @(negedge clk);
    grant_enable = 1'b1;
    repeat (100) @(negedge clk);
    first = departures;
    repeat (window) @(negedge clk);
    rate = real'(departures - first) / real'(window);
    drain(20 * window);
  endtask

  // Shaped beams kept backlogged, with a long grant stall and a remap.
  task automatic test_shaping();
    int rates [4] = '{4096, 10240, 40960, 204800};
    int map [8];
    longint start_bytes [8];
    int start_cycle;
    for (int b = 0; b < 8; b++) shaping_peak[b] = 0;
    for (int b = 0; b < 8; b++) map[b] = b % 4;
    for (int i = 0; i < 4; i++) program_register(2 + i, rates[i]);
    program_register(25, 3000);
    set_map(map);
    commit_configuration();
    grant_enable = 1'b1;
    grant_percent = 100;
    arm_shaping();
    fork
      begin
        for (int i = 0; i < 3600; i++) begin
          for (int b = 2; b < 6; b++)
            if (expected[8 * b].size() + expected[8 * b + 1].size() + expected[8 * b + LAST_CLASS].size() < 6)
              send(b, i % 2 == 0 ? 0 : ($urandom_range(1) == 0 ? 1 : LAST_CLASS), 64 + $urandom_range(1436));
          repeat (10) @(negedge clk);
        end
      end
      begin
        repeat (6000) @(negedge clk);
        grant_enable = 1'b0;
        repeat (20000) @(negedge clk);
        grant_enable = 1'b1;
        repeat (4000) @(negedge clk);
        map[2] = 3;
        set_map(map);
        commit_configuration();
        for (int b = 2; b < 6; b++) start_bytes[b] = bytes_sent[b];
        start_cycle = cycle;
      end
    join
    for (int b = 2; b < 6; b++)
      $display("shaping: beam %0d at %0.3f B/tick sent %0.3f B/tick after the remap, window peak %0d B over K x W (bound %0d B)",
               b, real'(active_capacity[b]) / 4096.0, 2.0 * real'(bytes_sent[b] - start_bytes[b]) / real'(cycle - start_cycle),
               shaping_peak[b] / 8192, active_burst + MAX_LENGTH);
    for (int i = 0; i < 4; i++) program_register(2 + i, FULL_RATE);
    program_register(25, 4096);
    commit_configuration();
    drain(400000);
    shaping_armed = 1'b0;
  endtask

  // Wake dropped, then raised again at every offset around the sleep decision.
  task automatic test_sleep();
    longint first_closings = closings;
    grant_enable = 1'b1;
    grant_percent = 100;
    program_register(25, 4096);
    commit_configuration();
    for (int offset = 0; offset < 30; offset++) begin
      drain(4000);
      repeat (200) @(negedge clk);
      wake_request = 1'b0;
      repeat (offset) @(negedge clk);
      if (offset % 3 == 1) begin
        wake_request = 1'b1;
        @(negedge clk);
        wake_request = 1'b0;
        repeat (2) @(negedge clk);
      end
      wake_request = 1'b1;
      send(offset % 8, offset % 8, 100 + offset);
      program_register(16 + (offset % 8), shadow_weight[offset % 8]);
      if (offset % 5 == 0) commit_configuration();
    end
    drain(4000);
    repeat (200) @(negedge clk);
    wake_request = 1'b0;
    repeat (3000) @(negedge clk);
    if (dut.gate_enable) fail("gate open after a long idle period");
    wake_request = 1'b1;
    send(5, 2, 777);
    drain(4000);
    $display("sleep: %0d closings, %0d cycles closed in all", closings - first_closings, closed_cycles);
    if (closings == first_closings) fail("the gate never closed");
  endtask

  // Reset at its minimum length in mid-traffic, then an enqueue in the first cycle after it.
  task automatic test_reset();
    int release_cycle;
    grant_enable = 1'b1;
    grant_percent = 100;
    for (int i = 0; i < 60; i++) send($urandom_range(7), $urandom_range(7), $urandom_range(2000));
    repeat (90) @(negedge clk);
    reset_partition(2);
    send(0, 0, 1000);
    first_access = 1'b1;
    while (dut.reset) @(negedge clk);
    release_cycle = cycle;
    repeat (2) @(negedge clk);
    check_active_configuration();
    if (first_access_cycle != release_cycle)
      fail($sformatf("first enqueue after reset in cycle %0d, reset ended in %0d", first_access_cycle, release_cycle));
    drain(2000);
  endtask

  // Bad input on purpose: an enqueue while the gate is closed.
  task automatic test_bad_wake();
    drain(2000);
    wake_request = 1'b0;
    while (dut.gate_enable) @(negedge clk);
    repeat (3) @(negedge clk);
    send(3, 3, 300);
    force_enqueue = 1'b1;
    repeat (40) @(negedge clk);
    wake_request = 1'b1;
    drain(500);
  endtask

  longint phase_grants = 0;
  longint phase_empty = 0;
  longint phase_departures = 0;
  int     phase_cycle = 0;

  task automatic phase(string name);
    $display("phase %-10s %7d cycles, %6d grants, %6d departures, %6d empty answers", name, cycle - phase_cycle,
             grants_sent - phase_grants, departures - phase_departures, empty_answers - phase_empty);
    phase_grants = grants_sent;
    phase_empty = empty_answers;
    phase_departures = departures;
    phase_cycle = cycle;
  endtask

  initial begin
    real rate [9];
    int  limit;
    reset_partition(48);
    repeat (4) @(negedge clk);
    base_configuration(FULL_RATE, 65535);
    if ($test$plusargs("bad_wake")) begin
      test_bad_wake();
    end else begin
      test_random(600);
      phase("random");
      test_long_idle();
      phase("long idle");
      test_bursts(10000);
      phase("bursts");
      for (int beams = 3; beams <= 5; beams++) test_rate(beams, rate[beams]);
      phase("rate");
      for (int beams = 3; beams <= 5; beams++)
        $display("rate: %0d beams backlogged on one gateway, %0.3f departures per cycle", beams, rate[beams]);
      if (rate[5] < 0.49) fail("five backlogged beams do not reach one departure every two cycles");
      base_configuration(FULL_RATE, 65535);
      test_shaping();
      phase("shaping");
      test_sleep();
      phase("sleep");
      test_reset();
      phase("reset");
    end
    limit = 0;
    while (outstanding() > 0 && limit < 1000) begin
      @(negedge clk);
      limit++;
    end
    for (int q = 0; q < 64; q++)
      if (expected[q].size() > 0) fail($sformatf("queue %0d kept %0d descriptors", q, expected[q].size()));
    $display("totals: %0d cycles, %0d enqueued, %0d departed, %0d grants, %0d empty answers",
             cycle, enqueued, departures, grants_sent, empty_answers);
    $display("totals: %0d decisions checked against the model, %0d tag compares, %0d sweep clamps, %0d gate closings, %0d errors",
             decisions_checked, tag_compares, clamps_seen, closings, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
