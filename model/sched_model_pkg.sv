// Reference model of the scheduler as seen from the top-level ports.
package sched_model_pkg;

  // SIZES AND FIXED LATENCIES
  localparam int NUM_BEAMS        = 64;
  localparam int NUM_PARTITIONS   = 8;
  localparam int NUM_GATEWAYS     = 4;
  localparam int MAX_CLASSES      = 8;
  localparam int POOL_SLOTS       = 1024;
  localparam int HOLD_MARGIN      = 32;
  localparam int MAX_LENGTH       = 16383;
  localparam int PORT_LATENCY     = 6;       // decision cycle to gateway port
  localparam int COMMIT_DELAY     = 4;       // strobe sample edge to the first decision on the new map
  localparam longint SHAPER_UNIT  = 8192;    // shaper accounting steps per byte

  // Arrival bound used by the order model, in cycles after acceptance, plus
  // two cycles for every descriptor ahead in the same partition.
  localparam longint ARRIVAL_BOUND = 256;

  typedef bit [39:0] handle_t;

  // DESCRIPTOR RECORD
  class descriptor;
    int        beam;
    int        class_sent;
    int        class_id;
    int        length;
    handle_t   handle;
    longint    accept_cycle;
    longint    partition_index;
    longint    deadline;
    bit        arrived;
  endclass

  // TAGS OF ONE BEAM
  class tag_state;
    longint tag[MAX_CLASSES];
    bit     active[MAX_CLASSES];
    longint vtime;

    function new();
      for (int c = 0; c < MAX_CLASSES; c++) begin
        tag[c] = 0;
        active[c] = 0;
      end
      vtime = 0;
    endfunction

    function void activate(int c);
      if (!active[c]) begin
        if (vtime > tag[c])
          tag[c] = vtime;
        active[c] = 1;
      end
    endfunction

    // Backlogged class that goes first: lowest tag, ties to the lower class.
    function int first_other_than(int c);
      int best = -1;
      for (int k = 0; k < MAX_CLASSES; k++)
        if (active[k] && k != c && (best < 0 || tag[k] < tag[best]))
          best = k;
      return best;
    endfunction
  endclass

  // ONE BEAM: CLASS QUEUES, TAGS, SEQUENCE AND SHAPER BOUND
  //
  // The cycle in which a descriptor reaches its partition is not seen at
  // the ports. A class whose head is accepted but not yet known to have
  // arrived is left idle. If it would have gone ahead of the class that
  // left, it had not arrived yet; if not, its start tag is the same
  // whenever it arrived, because an idle tag only moves up to v_b. So one
  // tag state per beam follows the design exactly, and a class is made
  // backlogged once its arrival is proven.
  class beam_model;
    int        beam;
    descriptor waiting[MAX_CLASSES][$];
    tag_state  tags;
    bit        order_lost;
    int        next_sequence;
    longint    served[MAX_CLASSES];
    longint    departures;
    longint    bytes_sent;

    longint    capacity;          // bound's capacity, bytes per tick, 8.12
    longint    burst;             // bound's burst allowance, bytes
    longint    shaper_cycle;      // cycle up to which credit is summed
    longint    credit;            // capacity summed over cycles, shaper units
    longint    issued;            // bytes issued, shaper units
    longint    window_floor;      // least issued - credit + burst so far

    function new(int index);
      beam = index;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < MAX_CLASSES; c++) begin
        waiting[c].delete();
        served[c] = 0;
      end
      tags = new();
      order_lost = 0;
      next_sequence = 0;
      departures = 0;
      bytes_sent = 0;
      capacity = 0;
      burst = 4096;
      shaper_cycle = 0;
      credit = 0;
      issued = 0;
      window_floor = burst * SHAPER_UNIT;
    endfunction

    function int outstanding();
      int total = 0;
      for (int c = 0; c < MAX_CLASSES; c++)
        total += waiting[c].size();
      return total;
    endfunction

    function void accept(descriptor item);
      waiting[item.class_id].push_back(item);
    endfunction

    // A head that has certainly arrived makes its class backlogged.
    function void arrive(descriptor item);
      int c = item.class_id;
      item.arrived = 1;
      if (waiting[c].size() > 0 && waiting[c][0] == item)
        tags.activate(c);
    endfunction

    // Class selection and tag update for a departure decided in decision_cycle.
    function bit serve(descriptor item, longint decision_cycle, longint inv_weight[MAX_CLASSES],
                       output string why);
      int c = item.class_id;
      why = "";
      if (waiting[c].size() == 0 || waiting[c][0] != item) begin
        why = $sformatf("beam %0d class %0d handle %h left ahead of an older descriptor of its class",
                        beam, c, item.handle);
        remove(item);
        order_lost = 1;
        return 0;
      end

      if (!order_lost) begin
        int ahead;
        tags.activate(c);
        ahead = tags.first_other_than(c);
        if (ahead >= 0 && (tags.tag[ahead] < tags.tag[c] || (tags.tag[ahead] == tags.tag[c] && ahead < c))) begin
          why = $sformatf("beam %0d served class %0d (start tag %0d) at decision cycle %0d, class %0d is due first (start tag %0d)",
                          beam, c, tags.tag[c], decision_cycle, ahead, tags.tag[ahead]);
          order_lost = 1;
        end
        else begin
          tags.vtime = tags.tag[c];
          tags.tag[c] += longint'(item.length) * inv_weight[c];
          tags.active[c] = 0;
          if (waiting[c].size() > 1 && waiting[c][1].arrived)
            tags.active[c] = 1;
          for (int k = 0; k < MAX_CLASSES; k++)
            if (!tags.active[k] && tags.tag[k] < tags.vtime)
              tags.tag[k] = tags.vtime;
        end
      end

      void'(waiting[c].pop_front());
      served[c]++;
      departures++;
      bytes_sent += item.length;
      return why == "";
    endfunction

    function void remove(descriptor item);
      int c = item.class_id;
      foreach (waiting[c][i])
        if (waiting[c][i] == item) begin
          waiting[c].delete(i);
          return;
        end
    endfunction

    // Sequence field: departures of the beam modulo 512.
    function bit check_sequence(int sequence_number, output string why);
      why = "";
      if (sequence_number != next_sequence)
        why = $sformatf("beam %0d sequence %0d, expected %0d", beam, sequence_number, next_sequence);
      next_sequence = (sequence_number + 1) % 512;
      return why == "";
    endfunction

    // SHAPER BOUND
    function void advance_credit(longint upto);
      if (upto > shaper_cycle) begin
        credit += (upto - shaper_cycle) * capacity;
        shaper_cycle = upto;
      end
    endfunction

    function void set_bound(longint from_cycle, longint new_capacity, longint new_burst);
      advance_credit(from_cycle);
      capacity = new_capacity;
      burst = new_burst;
    endfunction

    // Bytes decided in any window of W ticks stay within K x W + A + 16,383.
    // Two ticks of capacity cover the tick phase at both window ends.
    function bit check_bound(longint decision_cycle, int length, output string why);
      longint level_before;
      longint level_after;
      longint limit;
      why = "";
      advance_credit(decision_cycle);
      level_before = issued - credit + burst * SHAPER_UNIT;
      if (level_before < window_floor)
        window_floor = level_before;
      issued += longint'(length) * SHAPER_UNIT;
      level_after = issued - credit;
      limit = window_floor + longint'(MAX_LENGTH) * SHAPER_UNIT + 4 * capacity;
      if (level_after > limit)
        why = $sformatf("beam %0d exceeds its shaping bound by %0d bytes at decision cycle %0d",
                        beam, (level_after - limit) / SHAPER_UNIT, decision_cycle);
      return why == "";
    endfunction
  endclass

  // CONFIGURATION REGISTERS AS SOFTWARE SEES THEM
  class register_model;
    int  num_classes;
    int  map_shadow[NUM_BEAMS];
    int  map_active[NUM_BEAMS];
    int  rate_shadow[NUM_BEAMS];
    int  rate_active[NUM_BEAMS];
    int  inv_weight_shadow[MAX_CLASSES];
    int  inv_weight_active[MAX_CLASSES];
    int  occ_cap_shadow;
    int  occ_cap_active;
    int  burst_shadow;
    int  burst_active;
    int  efficiency[64];
    int  modcod[NUM_BEAMS];
    bit  commit_pending;
    int  software_commits;
    int  capacity_commits;             // -1 while not known to the bench

    function new();
      num_classes = 8;
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < NUM_BEAMS; b++) begin
        map_shadow[b] = b / 16;
        map_active[b] = b / 16;
        rate_shadow[b] = 0;
        rate_active[b] = 0;
        modcod[b] = 0;
      end
      for (int c = 0; c < MAX_CLASSES; c++) begin
        inv_weight_shadow[c] = 256;
        inv_weight_active[c] = 256;
      end
      for (int m = 0; m < 64; m++)
        efficiency[m] = 0;
      occ_cap_shadow = 128;
      occ_cap_active = 128;
      burst_shadow = 4096;
      burst_active = 4096;
      commit_pending = 0;
      software_commits = 0;
      capacity_commits = 0;
    endfunction

    // K = EFFICIENCY x RATE, 8.8 x 0.16 truncated to 8.12.
    static function longint capacity_of(int efficiency_value, int rate);
      return (longint'(efficiency_value) * longint'(rate)) >> 12;
    endfunction

    function int stored_class(int class_sent);
      return class_sent < num_classes ? class_sent : num_classes - 1;
    endfunction

    function bit is_shadow_write(int address);
      return address == 'h004 || address == 'h010 || address == 'h014
          || (address >= 'h040 && address < 'h060)
          || (address >= 'h100 && address < 'h200)
          || (address >= 'h300 && address < 'h400)
          || (address >= 'h500 && address < 'h600);
    endfunction

    // Expected read value; exact is 0 for registers that move with traffic.
    function bit [31:0] read_value(int address, output bit exact);
      exact = 1;
      if (address == 'h000)
        return {16'h5253, 12'h000, 4'(num_classes)};
      if (address == 'h004)
        return {31'b0, commit_pending};
      if (address == 'h008) begin
        exact = 0;
        return 0;
      end
      if (address == 'h00C) begin
        exact = capacity_commits >= 0;
        return {16'(capacity_commits), 16'(software_commits)};
      end
      if (address == 'h010)
        return 32'(occ_cap_shadow);
      if (address == 'h014)
        return 32'(burst_shadow);
      if (address >= 'h020 && address < 'h030) begin
        exact = 0;
        return 0;
      end
      if (address >= 'h040 && address < 'h060)
        return 32'(inv_weight_shadow[(address - 'h040) / 4]);
      if (address >= 'h100 && address < 'h200)
        return 32'(map_shadow[(address - 'h100) / 4]);
      if (address >= 'h200 && address < 'h300)
        return 32'(map_active[(address - 'h200) / 4]);
      if (address >= 'h300 && address < 'h400)
        return 32'(rate_shadow[(address - 'h300) / 4]);
      if (address >= 'h400 && address < 'h500)
        return 32'(rate_active[(address - 'h400) / 4]);
      if (address >= 'h500 && address < 'h600)
        return 32'(efficiency[(address - 'h500) / 4]);
      if (address >= 'h600 && address < 'h700)
        return 32'(modcod[(address - 'h600) / 4]);
      return 0;
    endfunction

    // Register effect of a completed write; returns the expected pslverr.
    function bit write_value(int address, bit [31:0] data);
      if (commit_pending && is_shadow_write(address))
        return 1;
      if (address == 'h004) begin
        if (data[0])
          commit_pending = 1;
      end
      else if (address == 'h010)
        occ_cap_shadow = data[10:0];
      else if (address == 'h014)
        burst_shadow = data[15:0];
      else if (address >= 'h040 && address < 'h060)
        inv_weight_shadow[(address - 'h040) / 4] = data[15:0];
      else if (address >= 'h100 && address < 'h200)
        map_shadow[(address - 'h100) / 4] = data[1:0];
      else if (address >= 'h300 && address < 'h400)
        rate_shadow[(address - 'h300) / 4] = data[15:0];
      else if (address >= 'h500 && address < 'h600)
        efficiency[(address - 'h500) / 4] = data[15:0];
      return 0;
    endfunction

    // Shadow to active at a software commit.
    function void commit_software();
      for (int b = 0; b < NUM_BEAMS; b++) begin
        map_active[b] = map_shadow[b];
        rate_active[b] = rate_shadow[b];
      end
      for (int c = 0; c < MAX_CLASSES; c++)
        inv_weight_active[c] = inv_weight_shadow[c];
      occ_cap_active = occ_cap_shadow;
      burst_active = burst_shadow;
      commit_pending = 0;
      software_commits++;
    endfunction

    // Beams whose shadow rate differs from the given one.
    function void rate_changes(int rate, ref int beam_list[$]);
      beam_list.delete();
      for (int b = 0; b < NUM_BEAMS; b++)
        if (rate_shadow[b] != rate)
          beam_list.push_back(b);
    endfunction

    // Shadow map writes that move the beams in mask to gateway, or to the
    // next gateway when gateway is negative.
    function void map_changes(bit [63:0] mask, int gateway, ref int beam_list[$], ref int gateway_list[$]);
      beam_list.delete();
      gateway_list.delete();
      for (int b = 0; b < NUM_BEAMS; b++)
        if (mask[b]) begin
          beam_list.push_back(b);
          gateway_list.push_back(gateway < 0 ? (map_shadow[b] + 1) % NUM_GATEWAYS : gateway);
        end
    endfunction

    static function bit [63:0] partition_beams(bit [7:0] partitions);
      bit [63:0] mask = '0;
      for (int b = 0; b < NUM_BEAMS; b++)
        mask[b] = partitions[b / 8];
      return mask;
    endfunction

    function longint capacity_active(int b);
      return capacity_of(efficiency[modcod[b]], rate_active[b]);
    endfunction

    function longint capacity_shadow(int b);
      return capacity_of(efficiency[modcod[b]], rate_shadow[b]);
    endfunction
  endclass

  // THE SCHEDULER AS SEEN AT THE PORTS
  // Takes the transfers seen at the classifier and gateway ports, in cycle
  // order, and the commits that the bench makes; collects what disagrees
  // in messages.
  class scheduler_model;
    register_model registers;
    beam_model     beams[NUM_BEAMS];
    descriptor     in_flight[handle_t];
    descriptor     arrival_order[NUM_PARTITIONS][$];
    longint        partition_accepted[NUM_PARTITIONS];
    longint        partition_deadline[NUM_PARTITIONS];
    string         messages[$];

    longint        accepted_total;
    longint        departed_total;
    longint        port_departed[NUM_GATEWAYS];
    longint        pair_departed[NUM_PARTITIONS][NUM_GATEWAYS];
    longint        beam_last_departure[NUM_BEAMS];
    longint        beam_worst_latency[NUM_BEAMS];

    // Gateway of each beam before and after the last commit, and the
    // decision cycle from which the new one holds.
    int            map_before[NUM_BEAMS];
    int            map_after[NUM_BEAMS];
    longint        map_switch;
    bit            map_switch_unknown;
    int            unresolved_beam[$];
    longint        unresolved_decision[$];
    int            unresolved_port[$];

    longint        weight_before[MAX_CLASSES];
    longint        weight_after[MAX_CLASSES];
    longint        weight_switch;

    longint        capacity_committed[NUM_BEAMS];
    longint        capacity_pending[NUM_BEAMS];   // an ACM capacity not yet known active, or -1

    function new();
      registers = new();
      for (int b = 0; b < NUM_BEAMS; b++)
        beams[b] = new(b);
      for (int n = 0; n < NUM_GATEWAYS; n++)
        port_departed[n] = 0;
      accepted_total = 0;
      departed_total = 0;
      reset();
    endfunction

    function void note(string text);
      messages.push_back(text);
    endfunction

    // Everything held in the design is dropped and registers take their reset values.
    function void reset();
      in_flight.delete();
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        arrival_order[p].delete();
        partition_accepted[p] = 0;
        partition_deadline[p] = 0;
      end
      for (int b = 0; b < NUM_BEAMS; b++) begin
        beams[b].reset();
        map_before[b] = b / 16;
        map_after[b] = b / 16;
        capacity_committed[b] = 0;
        capacity_pending[b] = -1;
        beam_last_departure[b] = -1;
        beam_worst_latency[b] = 0;
      end
      for (int c = 0; c < MAX_CLASSES; c++) begin
        weight_before[c] = 256;
        weight_after[c] = 256;
      end
      map_switch = 0;
      weight_switch = 0;
      map_switch_unknown = 0;
      unresolved_beam.delete();
      unresolved_decision.delete();
      unresolved_port.delete();
      registers.reset();
    endfunction

    function int outstanding_total();
      return in_flight.num();
    endfunction

    function int partition_outstanding(int p);
      int total = 0;
      for (int b = 8 * p; b < 8 * p + 8; b++)
        total += beams[b].outstanding();
      return total;
    endfunction

    function int busy_queues(int p);
      int count = 0;
      for (int b = 8 * p; b < 8 * p + 8; b++)
        for (int c = 0; c < MAX_CLASSES; c++)
          if (beams[b].waiting[c].size() > 0)
            count++;
      return count;
    endfunction

    // ARRIVALS
    // Ingress is in order within a partition, so a departure proves that
    // every descriptor accepted before it for the same partition has arrived.
    function void prove_arrivals(int p, longint upto_index);
      while (arrival_order[p].size() > 0 && arrival_order[p][0].partition_index <= upto_index) begin
        descriptor item = arrival_order[p].pop_front();
        beams[item.beam].arrive(item);
      end
    endfunction

    function void expire_arrivals(longint decision_cycle);
      for (int p = 0; p < NUM_PARTITIONS; p++)
        while (arrival_order[p].size() > 0 && arrival_order[p][0].deadline < decision_cycle) begin
          descriptor item = arrival_order[p].pop_front();
          beams[item.beam].arrive(item);
        end
    endfunction

    // CLASSIFIER TRANSFER
    function void accept(bit [79:0] word, longint accept_cycle);
      descriptor item = new();
      int p;
      item.beam = word[79:74];
      item.class_sent = word[73:71];
      item.class_id = registers.stored_class(item.class_sent);
      item.length = word[70:57];
      item.handle = word[56:17];
      item.accept_cycle = accept_cycle;
      item.arrived = 0;
      p = item.beam / 8;
      item.partition_index = partition_accepted[p];
      partition_accepted[p]++;
      item.deadline = accept_cycle + ARRIVAL_BOUND;
      if (item.deadline < partition_deadline[p] + 2)
        item.deadline = partition_deadline[p] + 2;
      partition_deadline[p] = item.deadline;
      if (in_flight.exists(item.handle))
        note($sformatf("bench reused handle %h", item.handle));
      in_flight[item.handle] = item;
      arrival_order[p].push_back(item);
      beams[item.beam].accept(item);
      accepted_total++;
    endfunction

    // MAP
    function void check_map(int b, longint decision, int port);
      if (map_switch_unknown) begin
        if (port != map_before[b] && port != map_after[b])
          note($sformatf("beam %0d left on gateway %0d, mapped to %0d or %0d around a commit",
                         b, port, map_before[b], map_after[b]));
        else if (map_before[b] != map_after[b]) begin
          unresolved_beam.push_back(b);
          unresolved_decision.push_back(decision);
          unresolved_port.push_back(port);
        end
      end
      else begin
        int expected = decision >= map_switch ? map_after[b] : map_before[b];
        if (port != expected)
          note($sformatf("beam %0d decided in cycle %0d left on gateway %0d, active map gives %0d (commit from %0d)",
                         b, decision, port, expected, map_switch));
      end
    endfunction

    // GATEWAY TRANSFER
    function void depart(int port, bit [71:0] word, longint port_cycle);
      descriptor item;
      longint    decision = port_cycle - PORT_LATENCY;
      handle_t   handle = word[48:9];
      int        b = word[71:66];
      int        class_id = word[65:63];
      int        length = word[62:49];
      int        sequence_number = word[8:0];
      longint    weights[MAX_CLASSES];
      string     why;

      departed_total++;
      port_departed[port]++;
      if (!in_flight.exists(handle)) begin
        note($sformatf("gateway %0d carried handle %h (beam %0d), never accepted or already sent", port, handle, b));
        return;
      end
      item = in_flight[handle];
      in_flight.delete(handle);
      if (item.beam != b || item.class_id != class_id || item.length != length)
        note($sformatf("handle %h left as beam %0d class %0d length %0d, accepted as beam %0d class %0d length %0d",
                       handle, b, class_id, length, item.beam, item.class_id, item.length));
      b = item.beam;
      beam_last_departure[b] = port_cycle;
      if (port_cycle - item.accept_cycle > beam_worst_latency[b])
        beam_worst_latency[b] = port_cycle - item.accept_cycle;
      pair_departed[b / 8][port]++;
      check_map(b, decision, port);
      prove_arrivals(b / 8, item.partition_index);
      if (!beams[b].check_sequence(sequence_number, why))
        note(why);
      for (int c = 0; c < MAX_CLASSES; c++)
        weights[c] = decision >= weight_switch ? weight_after[c] : weight_before[c];
      if (!beams[b].serve(item, decision, weights, why))
        note(why);
      if (!beams[b].check_bound(decision, item.length, why))
        note(why);
    endfunction

    // COMMITS
    // Shadow to active from a known decision cycle.
    function void apply_commit(longint switch_cycle);
      for (int b = 0; b < NUM_BEAMS; b++) begin
        longint capacity = registers.capacity_shadow(b);
        map_before[b] = registers.map_active[b];
        map_after[b] = registers.map_shadow[b];
        capacity_committed[b] = capacity;
        if (capacity_pending[b] > capacity)
          capacity = capacity_pending[b];
        beams[b].set_bound(switch_cycle, capacity, registers.burst_shadow);
      end
      for (int c = 0; c < MAX_CLASSES; c++) begin
        weight_before[c] = registers.inv_weight_active[c];
        weight_after[c] = registers.inv_weight_shadow[c];
      end
      map_switch = switch_cycle;
      weight_switch = switch_cycle;
      registers.commit_software();
    endfunction

    // A strobe that may or may not take the pending commit: departures are
    // judged once the outcome is known.
    function void strobe_with_pending_commit(longint switch_cycle);
      for (int c = 0; c < MAX_CLASSES; c++)
        if (registers.inv_weight_shadow[c] != registers.inv_weight_active[c])
          note("bench: class weights change in a commit of unknown timing");
      for (int b = 0; b < NUM_BEAMS; b++) begin
        longint capacity = registers.capacity_shadow(b);
        longint burst = registers.burst_shadow;
        map_before[b] = registers.map_active[b];
        map_after[b] = registers.map_shadow[b];
        if (beams[b].capacity > capacity)
          capacity = beams[b].capacity;
        if (beams[b].burst > burst)
          burst = beams[b].burst;
        beams[b].set_bound(switch_cycle, capacity, burst);
      end
      map_switch_unknown = 1;
    endfunction

    function void resolve_commit(longint switch_cycle, longint frontier);
      foreach (unresolved_beam[i]) begin
        int b = unresolved_beam[i];
        int expected = unresolved_decision[i] >= switch_cycle ? map_after[b] : map_before[b];
        if (unresolved_port[i] != expected)
          note($sformatf("beam %0d decided in cycle %0d left on gateway %0d, commit from %0d gives %0d",
                         b, unresolved_decision[i], unresolved_port[i], switch_cycle, expected));
      end
      unresolved_beam.delete();
      unresolved_decision.delete();
      unresolved_port.delete();
      map_switch_unknown = 0;
      map_switch = switch_cycle;
      for (int b = 0; b < NUM_BEAMS; b++) begin
        capacity_committed[b] = registers.capacity_shadow(b);
        if (capacity_pending[b] < 0)
          beams[b].set_bound(frontier, capacity_committed[b], registers.burst_shadow);
      end
      registers.commit_software();
    endfunction

    function void settle_map();
      for (int b = 0; b < NUM_BEAMS; b++)
        map_before[b] = map_after[b];
    endfunction

    // ACM
    function void acm_update(int b, int modcod);
      longint candidate;
      registers.modcod[b] = modcod;
      candidate = registers.capacity_of(registers.efficiency[modcod], registers.rate_active[b]);
      if (registers.commit_pending && registers.capacity_shadow(b) > candidate)
        candidate = registers.capacity_shadow(b);
      if (candidate > capacity_pending[b])
        capacity_pending[b] = candidate;
    endfunction

    // A capacity can change only at a strobe.
    function void strobe_seen(longint sample_edge);
      for (int b = 0; b < NUM_BEAMS; b++)
        if (capacity_pending[b] > beams[b].capacity)
          beams[b].set_bound(sample_edge + COMMIT_DELAY, capacity_pending[b], beams[b].burst);
    endfunction

    function void settle_capacity(int b, longint capacity, longint frontier);
      beams[b].set_bound(frontier, capacity, registers.burst_active);
      capacity_committed[b] = capacity;
      capacity_pending[b] = -1;
    endfunction

    // HOLD FLAGS
    // Judged once nothing moves. A backlogged queue's reserved slot may or
    // may not count as free, so a pool within that margin is not judged.
    function void check_hold(bit [63:0] hold, string where);
      for (int b = 0; b < NUM_BEAMS; b++) begin
        int p = b / 8;
        int stored = beams[b].outstanding();
        int free_most = POOL_SLOTS - partition_outstanding(p);
        int free_least = free_most - busy_queues(p);
        bit must_hold = stored >= registers.occ_cap_active - HOLD_MARGIN || free_most <= HOLD_MARGIN;
        bit must_not = !must_hold && free_least > HOLD_MARGIN;
        if (must_hold && !hold[b])
          note($sformatf("%s: cls_hold[%0d] low with %0d stored and %0d free in partition %0d",
                         where, b, stored, free_most, p));
        if (must_not && hold[b])
          note($sformatf("%s: cls_hold[%0d] high with %0d stored and %0d free in partition %0d",
                         where, b, stored, free_most, p));
      end
    endfunction

    function void check_order_kept(bit [63:0] mask, string where);
      for (int b = 0; b < NUM_BEAMS; b++)
        if (mask[b] && beams[b].order_lost)
          note($sformatf("%s: class order of beam %0d could not be followed", where, b));
    endfunction

    function longint served_in(bit [63:0] mask, int class_id);
      longint total = 0;
      for (int b = 0; b < NUM_BEAMS; b++)
        if (mask[b])
          total += class_id < 0 ? beams[b].departures : beams[b].served[class_id];
      return total;
    endfunction

    function void snapshot_bytes(ref longint bytes[NUM_BEAMS]);
      for (int b = 0; b < NUM_BEAMS; b++)
        bytes[b] = beams[b].bytes_sent;
    endfunction

    // A backlogged beam reaches its capacity over a window, less the burst
    // and one maximum length at each end.
    function void check_rate_floor(bit [63:0] mask, longint bytes_start[NUM_BEAMS], longint cycles, string where);
      for (int b = 0; b < NUM_BEAMS; b++)
        if (mask[b]) begin
          longint bytes = beams[b].bytes_sent - bytes_start[b];
          longint floor = ((capacity_committed[b] * (cycles / 2)) >> 12) - 2 * (beams[b].burst + MAX_LENGTH);
          if (bytes < floor)
            note($sformatf("%s: beam %0d sent %0d bytes in %0d cycles, its capacity gives at least %0d",
                           where, b, bytes, cycles, floor));
        end
    endfunction
  endclass

endpackage
