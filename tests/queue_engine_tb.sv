// Unit testbench of the queue engine, with a small scheduler and classifier in place of the partition.
`timescale 1ns / 1ps

module queue_engine_tb;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        reset;
  logic        enq_valid;
  logic [5:0]  enq_queue;
  logic [13:0] enq_length;
  logic [39:0] enq_handle;
  logic [10:0] occ_cap;
  logic        deq_valid;
  logic [5:0]  deq_queue;
  logic [1:0]  deq_gw;
  wire         enq_credit;
  wire  [7:0]  hold_beam;
  wire  [63:0] queue_backlogged;
  wire  [63:0] queue_servable;
  wire         out_valid;
  wire  [5:0]  out_queue;
  wire  [1:0]  out_gw;
  wire  [13:0] out_length;
  wire  [39:0] out_handle;
  wire         svc_valid;
  wire  [5:0]  svc_queue;
  wire  [13:0] svc_length;
  wire         engine_idle;

  always #0.5 clk = ~clk;

  queue_engine dut (
    .clk              (clk),
    .reset            (reset),
    .enq_valid        (enq_valid),
    .enq_queue        (enq_queue),
    .enq_length       (enq_length),
    .enq_handle       (enq_handle),
    .occ_cap          (occ_cap),
    .deq_valid        (deq_valid),
    .deq_queue        (deq_queue),
    .deq_gw           (deq_gw),
    .enq_credit       (enq_credit),
    .hold_beam        (hold_beam),
    .queue_backlogged (queue_backlogged),
    .queue_servable   (queue_servable),
    .out_valid        (out_valid),
    .out_queue        (out_queue),
    .out_gw           (out_gw),
    .out_length       (out_length),
    .out_handle       (out_handle),
    .svc_valid        (svc_valid),
    .svc_queue        (svc_queue),
    .svc_length       (svc_length),
    .engine_idle      (engine_idle)
  );

  // RESULTS
  int checks;
  int failures;
  int tests_passed;
  int tests_failed;
  string test_name;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s at %0t: %s", test_name, $time, message);
      end
    end
  endfunction

  // SCOREBOARD
  // Each queue keeps the descriptors sent to it, in order, until they come out.
  logic [53:0] expected [0:63][0:2047];
  int          expected_head [0:63];
  int          expected_tail [0:63];
  int          stored_total;
  longint      serial;

  function automatic int expected_count(int queue);
    return expected_tail[queue] - expected_head[queue];
  endfunction

  // COMMANDS FROM THE TEST SEQUENCE
  // Written at the falling edge and applied by the drivers at the next rising edge.
  bit          random_enqueue;
  int          enqueue_percent;
  int          queue_spread;             // random arrivals go to queues below this
  bit          obey_hold;
  bit          random_dequeue;
  int          dequeue_percent;
  bit          dequeue_parity_only;
  bit          dequeue_parity;
  bit          want_enqueue;
  logic [5:0]  want_enqueue_queue;
  bit          want_dequeue;
  logic [5:0]  want_dequeue_queue;

  // DRIVER STATE
  int          credits;
  int          cycle;
  int          sent;
  int          decided;
  int          refused;
  int          credit_misses;
  logic [2:0]  decision_valid_history;
  logic [5:0]  decision_queue_history [0:2];
  logic [1:0]  decision_gw_history [0:2];
  int          occupancy_model [0:7];
  logic [7:0]  hold_expected;
  bit          hold_known;

  // Engine events seen by the test, to show which paths it reached
  int          seen_pending_forward;
  int          seen_edge_forward;
  int          seen_pair_issue;
  int          seen_replay;
  int          seen_unlinked;
  int          seen_link;
  int          seen_link_met;
  int          seen_spill;
  int          seen_refill;
  int          seen_throttle;
  int          link_cycles;
  int          link_longest;

  function automatic void push_expected(int queue, logic [53:0] word);
    expected[queue][expected_tail[queue] % 2048] = word;
    expected_tail[queue]++;
    stored_total++;
  endfunction

  // Pick a servable queue, starting the search at a random one.
  function automatic int pick_servable();
    int start;
    start = $urandom_range(63);
    for (int step = 0; step < 64; step++) begin
      if (queue_servable[(start + step) % 64]) begin
        return (start + step) % 64;
      end
    end
    return -1;
  endfunction

  function automatic int pick_arrival();
    int queue;
    for (int attempt = 0; attempt < 8; attempt++) begin
      queue = $urandom_range(queue_spread - 1);
      if (!obey_hold || !hold_beam[queue / 8]) begin
        return queue;
      end
    end
    return -1;
  endfunction

  // DRIVERS AND MONITOR
  always @(posedge clk) begin
    int          queue;
    logic [53:0] word;
    logic [53:0] seen;

    if (reset) begin
      enq_valid              <= 1'b0;
      deq_valid              <= 1'b0;
      credits                = 4;
      decision_valid_history = 3'd0;
      hold_known             = 1'b0;
      for (int beam = 0; beam < 8; beam++) begin
        occupancy_model[beam] = 0;
      end
    end else begin
      cycle++;

      // engine events
      if (dut.data_valid && dut.state.current_match) seen_pending_forward++;
      if (dut.data_valid && dut.state.last_match) seen_edge_forward++;
      if (dut.enqueue_issue && dut.data_enqueue) seen_pair_issue++;
      if (dut.data_enqueue && dut.enqueue_fail) seen_replay++;
      if (dut.enqueue_go && !dut.has_next) seen_unlinked++;
      if (dut.link_start) seen_link++;
      if (dut.link_match) seen_link_met++;
      if (dut.spill_grant) seen_spill++;
      if (dut.refill_grant) seen_refill++;
      if (dut.throttle && queue_backlogged != 64'd0) seen_throttle++;
      link_cycles = dut.link_busy ? link_cycles + 1 : 0;
      if (link_cycles > link_longest) link_longest = link_cycles;

      // outputs of the cycle that just ended
      decision_valid_history    = {decision_valid_history[1:0], deq_valid};
      decision_queue_history[2] = decision_queue_history[1];
      decision_queue_history[1] = decision_queue_history[0];
      decision_queue_history[0] = deq_queue;
      decision_gw_history[2]    = decision_gw_history[1];
      decision_gw_history[1]    = decision_gw_history[0];
      decision_gw_history[0]    = deq_gw;

      check(out_valid == decision_valid_history[2], "descriptor not two cycles after its decision");
      check(svc_valid == out_valid, "service valid differs from descriptor valid");
      if (out_valid) begin
        check(out_queue == decision_queue_history[2] && out_gw == decision_gw_history[2],
              "descriptor of another decision");
        check(svc_queue == out_queue && svc_length == out_length, "service fields differ from descriptor");
        if (expected_count(int'(out_queue)) == 0) begin
          check(1'b0, $sformatf("queue %0d gave a descriptor it never got", out_queue));
        end else begin
          word = expected[out_queue][expected_head[out_queue] % 2048];
          seen = {out_length, out_handle};
          check(seen == word, $sformatf("queue %0d gave %h, expected %h", out_queue, seen, word));
          expected_head[out_queue]++;
          stored_total--;
        end
      end

      // hold flags, one cycle behind occupancy and pool
      if (hold_known) begin
        check(hold_beam == hold_expected, $sformatf("hold flags %b, expected %b", hold_beam, hold_expected));
      end
      for (int beam = 0; beam < 8; beam++) begin
        hold_expected[beam] = occupancy_model[beam] + 32 >= occ_cap || dut.pool.free_slots <= 32;
      end
      hold_known = 1'b1;
      if (enq_valid) begin
        occupancy_model[enq_queue / 8]++;
      end
      if (out_valid) begin
        occupancy_model[out_queue / 8]--;
      end

      // classifier side
      credits = credits + enq_credit;
      enq_valid <= 1'b0;
      queue = -1;
      if (want_enqueue) begin
        queue = int'(want_enqueue_queue);
        check(credits > 0, "directed enqueue without a credit");
      end else if (random_enqueue && credits > 0 && $urandom_range(99) < enqueue_percent) begin
        queue = pick_arrival();
      end
      if (queue >= 0 && credits > 0) begin
        serial++;
        word = {14'($urandom_range(16383)), 6'(queue), 34'(serial)};
        enq_valid  <= 1'b1;
        enq_queue  <= 6'(queue);
        enq_length <= word[53:40];
        enq_handle <= word[39:0];
        push_expected(queue, word);
        credits--;
        sent++;
      end

      // scheduler side: one decision every two cycles at most, on a servable queue only
      deq_valid <= 1'b0;
      queue = -1;
      if (want_dequeue) begin
        if (!deq_valid && queue_servable[want_dequeue_queue]) begin
          queue = int'(want_dequeue_queue);
        end else begin
          refused++;
        end
      end else if (random_dequeue && !deq_valid && $urandom_range(99) < dequeue_percent
                   && (!dequeue_parity_only || cycle[0] == dequeue_parity)) begin
        queue = pick_servable();
      end
      if (queue >= 0) begin
        deq_valid <= 1'b1;
        deq_queue <= 6'(queue);
        deq_gw    <= 2'($urandom_range(3));
        decided++;
      end
    end
  end

  // SEQUENCE TASKS
  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
    want_enqueue = 1'b0;
    want_dequeue = 1'b0;
  endtask

  task automatic quiet_drivers();
    random_enqueue      = 1'b0;
    random_dequeue      = 1'b0;
    dequeue_parity_only = 1'b0;
    want_enqueue        = 1'b0;
    want_dequeue        = 1'b0;
  endtask

  task automatic start_test(string name);
    test_name = name;
    checks    = 0;
    failures  = 0;
    seen_pending_forward = 0;
    seen_edge_forward    = 0;
    seen_pair_issue      = 0;
    seen_replay          = 0;
    seen_unlinked        = 0;
    seen_link            = 0;
    seen_link_met        = 0;
    seen_spill           = 0;
    seen_refill          = 0;
    seen_throttle        = 0;
    link_longest         = 0;
    restart();
  endtask

  task automatic restart();
    quiet_drivers();
    obey_hold    = 1'b1;
    queue_spread = 64;
    occ_cap      = 11'd128;
    reset        = 1'b1;
    step(4);
    for (int queue = 0; queue < 64; queue++) begin
      expected_head[queue] = 0;
      expected_tail[queue] = 0;
    end
    stored_total  = 0;
    sent          = 0;
    decided       = 0;
    refused       = 0;
    credit_misses = 0;
    cycle         = 0;
    reset = 1'b0;
    step(2);
  endtask

  task automatic finish_test();
    $display("  forwarded %0d pending and %0d same-edge writes, %0d paired enqueues, %0d replays",
             seen_pending_forward, seen_edge_forward, seen_pair_issue, seen_replay);
    $display("  %0d unlinked tails, %0d links (longest %0d cycles), %0d met by a dequeue, %0d spills, %0d refills, %0d throttled cycles",
             seen_unlinked, seen_link, link_longest, seen_link_met, seen_spill, seen_refill, seen_throttle);
    $display("test %s: %0d checks, %0d failures", test_name, checks, failures);
    if (failures == 0 && checks > 0) begin
      tests_passed++;
    end else begin
      tests_failed++;
    end
  endtask

  // Nothing in the FIFO or the pipeline.
  function automatic bit pipeline_quiet();
    return dut.fifo_count == 3'd0 && !dut.data_valid && !dut.write_valid && !dut.link_busy && !enq_valid && !deq_valid;
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    step(2);
    while (!pipeline_quiet() && waited < limit) begin
      step();
      waited++;
    end
    check(waited < limit, "engine did not settle");
  endtask

  task automatic send(int queue, int count = 1);
    for (int index = 0; index < count; index++) begin
      while (credits == 0) begin
        step();
      end
      want_enqueue       = 1'b1;
      want_enqueue_queue = 6'(queue);
      step();
    end
  endtask

  task automatic serve(int queue);
    int tries;
    tries = 0;
    while (!(queue_servable[queue] && !deq_valid) && tries < 100) begin
      step();
      tries++;
    end
    check(tries < 100, $sformatf("queue %0d never servable", queue));
    want_dequeue       = 1'b1;
    want_dequeue_queue = 6'(queue);
    step();
  endtask

  // Serve everything that is left, then check that every slot is free exactly once.
  task automatic drain_and_audit();
    int waited;
    random_enqueue  = 1'b0;
    random_dequeue  = 1'b1;
    dequeue_percent = 100;
    waited = 0;
    while ((stored_total > 0 || !pipeline_quiet()) && waited < 20000) begin
      step();
      waited++;
    end
    random_dequeue = 1'b0;
    step(20);
    check(stored_total == 0, $sformatf("%0d descriptors never came out", stored_total));
    check(queue_backlogged == 64'd0, "queues still backlogged after the drain");
    check(engine_idle, "engine not idle after the drain");
    audit_pool();
  endtask

  // POOL AUDIT
  task automatic audit_pool();
    int          seen [0:1023];
    int          slot;
    int          bad;
    logic [63:0] word;
    for (int index = 0; index < 1024; index++) begin
      seen[index] = 0;
    end
    // the counter hands out its value with the two low bits as the bank
    for (int index = int'(dut.pool.counter); index < 1024; index++) begin
      seen[(index % 4) * 256 + index / 4]++;
    end
    for (int index = 0; index < int'(dut.pool.cache_used); index++) begin
      seen[dut.pool.cache[(int'(dut.pool.cache_head) + index) % 16]]++;
    end
    for (int list = 0; list < 4; list++) begin
      slot = int'(dut.pool.list_head[list]);
      for (int index = 0; index < int'(dut.pool.list_length[list]); index++) begin
        case (slot / 256)
          0: word = dut.banks.slice[0].memory.macro.memory[slot % 256];
          1: word = dut.banks.slice[1].memory.macro.memory[slot % 256];
          2: word = dut.banks.slice[2].memory.macro.memory[slot % 256];
          default: word = dut.banks.slice[3].memory.macro.memory[slot % 256];
        endcase
        seen[slot]++;
        seen[int'(word[9:0])]++;
        slot = int'(word[63:54]);
      end
    end
    bad = 0;
    for (int index = 0; index < 1024; index++) begin
      if (seen[index] != 1) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("%0d slots not free exactly once", bad));
    check(dut.pool.free_slots == 11'd1024, $sformatf("pool counts %0d free slots", dut.pool.free_slots));
  endtask

  // TESTS
  task automatic test_random();
    start_test("random traffic");
    queue_spread    = 64;
    random_enqueue  = 1'b1;
    random_dequeue  = 1'b1;
    for (int phase = 0; phase < 24; phase++) begin
      // Mostly a few queues, so requests meet on one entry, with gateway stalls in between.
      queue_spread    = (phase % 3 == 0) ? 64 : 4;
      occ_cap         = (phase % 4 == 3) ? 11'd1200 : 11'd128;
      obey_hold       = phase % 4 != 3;
      enqueue_percent = 30 + 10 * (phase % 6);
      dequeue_percent = (phase % 5 == 2) ? 0 : 40 + 12 * (phase % 5);
      step(1000);
    end

    // Hold flags ignored and few dequeues, so the pool runs empty and stays near empty.
    obey_hold    = 1'b0;
    occ_cap      = 11'd2047;
    queue_spread = 16;
    for (int phase = 0; phase < 6; phase++) begin
      enqueue_percent = 90;
      dequeue_percent = 10 + 5 * phase;
      step(1500);
    end
    drain_and_audit();
    check(sent > 5000, $sformatf("only %0d descriptors sent", sent));
    $display("  %0d descriptors through, %0d dequeues", sent, decided);
    finish_test();
  endtask

  // A dequeue reads at n, and enqueues to the same queue read at n+1 and n+3.
  task automatic test_stale_write();
    int queue;
    start_test("forwarding around a dequeue");
    occ_cap = 11'd1200;
    queue   = 0;
    for (int depth = 1; depth <= 3; depth++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        queue = (queue + 9) % 64;
        send(queue, depth);
        wait_quiet();
        if (pattern == 3) begin
          // enqueue first, dequeue one and then two cycles behind its read
          for (int distance = 1; distance <= 2; distance++) begin
            want_enqueue       = 1'b1;
            want_enqueue_queue = 6'(queue);
            step();
            step();
            check(dut.enqueue_issue && dut.read_queue == 6'(queue), "enqueue read not where planned");
            step(distance - 1);
            want_dequeue       = 1'b1;
            want_dequeue_queue = 6'(queue);
            step();
            check(dut.deq_valid && dut.deq_queue == 6'(queue), "dequeue read not where planned");
            wait_quiet();
          end
        end else begin
          for (int round = 0; round < 2; round++) begin
            // the decision and an arrival in one cycle: the arrival reads one cycle after the dequeue
            while (!(queue_servable[queue] && !deq_valid)) begin
              step();
            end
            want_dequeue       = 1'b1;
            want_dequeue_queue = 6'(queue);
            if (pattern != 1) begin
              want_enqueue       = 1'b1;
              want_enqueue_queue = 6'(queue);
            end
            step();
            check(dut.deq_valid && dut.deq_queue == 6'(queue), "dequeue read not where planned");
            step();
            if (pattern != 1) begin
              check(dut.enqueue_issue && dut.read_queue == 6'(queue), "enqueue read not one cycle behind");
            end
            if (pattern != 0) begin
              want_enqueue       = 1'b1;
              want_enqueue_queue = 6'(queue);
            end
            step();
            step();
            if (pattern != 0) begin
              check(dut.enqueue_issue && dut.read_queue == 6'(queue), "enqueue read not three cycles behind");
            end
          end
        end
        wait_quiet();
        check(queue_backlogged[queue] == (expected_count(queue) > 0), "backlog flag differs from the count");
        check(dut.state.store.macro.memory[queue][30:20] == 11'(expected_count(queue)) || expected_count(queue) == 0,
              "stored count differs from the queue");
      end
    end
    check(refused == 0, "a planned dequeue was refused");
    drain_and_audit();
    finish_test();
  endtask

  // Touch every queue, then fill one beam to all 1,024 slots with no dequeue, and drain it in order.
  task automatic test_full_beam();
    int waited;
    start_test("one beam takes every slot");
    occ_cap   = 11'd2047;
    obey_hold = 1'b0;
    for (int queue = 0; queue < 64; queue++) begin
      send(queue);
    end
    drain_and_audit();
    for (int index = 0; index < 1024; index++) begin
      send(16 + index % 8);
    end
    waited = 0;
    while (!pipeline_quiet() && waited < 4000) begin
      step();
      waited++;
    end
    check(pipeline_quiet(), "not every descriptor was taken");
    check(dut.pool.free_slots == 11'd0, $sformatf("%0d slots left free", dut.pool.free_slots));
    check(queue_backlogged == 64'hff_0000, "the beam's queues are not all backlogged");
    check(hold_beam == 8'hff, "hold flags not raised with the pool empty");
    for (int queue = 16; queue < 24; queue++) begin
      check(dut.state.unlinked_flags[queue], "full queue without an unlinked tail");
    end
    drain_and_audit();
    finish_test();
  endtask

  // With the pool empty, an arrival on an unlinked tail needs a late link, and a dequeue may meet it.
  task automatic test_late_link();
    int long_queue;
    int short_queue;
    int waited;
    start_test("late link window");
    long_queue  = 0;
    short_queue = 9;
    for (int variant = 0; variant < 3; variant++) begin
      if (variant > 0) begin
        restart();
      end
      occ_cap   = 11'd2047;
      obey_hold = 1'b0;
      send(long_queue, 1022);
      wait_quiet();
      check(dut.pool.free_slots == 11'd1, "one slot should be left");
      send(short_queue);
      wait_quiet();
      check(dut.pool.free_slots == 11'd0 && dut.state.unlinked_flags[short_queue], "short queue tail not unlinked");

      // free one slot, then link the short queue's tail to it
      serve(long_queue);
      wait_quiet();
      check(dut.pool.free_slots == 11'd1, "dequeue did not free its slot");
      want_enqueue       = 1'b1;
      want_enqueue_queue = 6'(short_queue);
      step();
      step();
      check(dut.enqueue_issue && dut.read_queue == 6'(short_queue), "linking enqueue not where planned");
      if (variant < 2) begin
        // decision one or two cycles after that read, before the link is seen
        step(variant);
        want_dequeue       = 1'b1;
        want_dequeue_queue = 6'(short_queue);
        step();
        check(dut.deq_valid && dut.deq_queue == 6'(short_queue), "dequeue in the link window refused");
        step();
        check(dut.link_match, "dequeue did not meet the pending link");
      end else begin
        step(2);
        check(dut.link_busy && !queue_servable[short_queue], "queue servable while its link waits");
        waited = 0;
        while (dut.link_busy && waited < 20) begin
          step();
          waited++;
        end
        check(!dut.link_busy, "link never made");
      end
      wait_quiet();
      check(expected_count(short_queue) == (variant < 2 ? 1 : 2), "short queue holds the wrong count");
      drain_and_audit();
    end
    finish_test();
  endtask

  // The gateways stall while arrivals keep coming every second cycle from slots on the free lists,
  // then dequeues resume every second cycle, switching parity now and then.
  task automatic test_rate();
    int offered;
    int slots;
    int list_total;
    int decided_before;
    start_test("sustained rate");
    occ_cap   = 11'd2047;
    obey_hold = 1'b0;
    for (int index = 0; index < 1024; index++) begin
      send(32 + index % 8);
    end
    drain_and_audit();
    list_total = 0;
    for (int list = 0; list < 4; list++) begin
      list_total += int'(dut.pool.list_length[list]);
    end
    check(dut.pool.counter == 11'd1024 && list_total > 500, "slots not on the free lists");
    offered        = 0;
    slots          = 0;
    decided_before = decided;
    for (int time_step = 0; time_step < 3000; time_step += 2) begin
      if (time_step == 1900) begin
        random_dequeue      = 1'b1;
        dequeue_percent     = 100;
        dequeue_parity_only = 1'b1;
      end
      if (time_step % 200 == 0) begin
        dequeue_parity = !dequeue_parity;
      end
      if (time_step >= 1900) begin
        slots++;
      end
      if (credits > 0) begin
        want_enqueue       = 1'b1;
        want_enqueue_queue = 6'($urandom_range(63));
        offered++;
      end else begin
        credit_misses++;
      end
      step();
      step();
    end
    check(credit_misses == 0, $sformatf("%0d arrivals found no credit", credit_misses));
    check(offered == 1500, $sformatf("%0d arrivals in 3,000 cycles", offered));
    check(decided - decided_before >= slots - 8, $sformatf("%0d dequeues in %0d slots", decided - decided_before, slots));
    $display("  %0d arrivals and %0d dequeues in 3,000 cycles, the first 1,900 with the gateways stalled",
             offered, decided - decided_before);
    drain_and_audit();
    finish_test();
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    tests_passed = 0;
    tests_failed = 0;
    serial       = 0;
    occ_cap      = 11'd128;
    enq_length   = 14'd0;
    enq_handle   = 40'd0;
    enq_queue    = 6'd0;
    deq_queue    = 6'd0;
    deq_gw       = 2'd0;
    test_random();
    test_stale_write();
    test_full_beam();
    test_late_link();
    test_rate();
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
