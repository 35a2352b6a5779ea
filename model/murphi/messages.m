-- Messages between the top level and two partitions, one clock cycle per rule.

-- SIZES
const
  PARTITIONS : 2;                       -- partition p serves beam p
  GATEWAYS : 2;
  SPINE_DEPTH : 2;
  INPUT_DEPTH : 1;
  GATEWAY0_CREDITS : 1;
  GATEWAY1_CREDITS : 2;                 -- takes both beams after the remap
  GATEWAY_CREDITS : 2;                  -- largest of the two
  BEAM_LIMIT : 2;                       -- descriptors of one beam inside the design
  TOTAL_LIMIT : 3;
  ROUND_TRIP : 4;                       -- top's wake flop to its awake flop
  SLEEP_DELAY : 4;
  DRAIN_LIMIT : 21;                     -- cycles to drain once inputs stop

-- RULE SWITCHES
  FIXED_WAKE_RULE : true;
  SLEEP_AFTER_QUIET : true;
  ENQUEUE_TRAFFIC : true;
  SHADOW_WRITES : true;
  COMMIT_REQUESTS : true;

-- TYPES
type
  Partition : 0..PARTITIONS-1;
  Beam : 0..PARTITIONS-1;
  Gateway : 0..GATEWAYS-1;
  Index : 0..BEAM_LIMIT-1;
  Count : 0..BEAM_LIMIT;

  -- Index and sequence count from the next descriptor due at a port, so
  -- every delivery shifts the beam's numbers down by one.
  Descriptor : record
    beam : Beam;
    index : Index;                      -- arrival order
    sequence : Index;                   -- departure stamp
  end;

  Slot : record
    valid : boolean;
    descriptor : Descriptor;
  end;

  SpineFifo : record
    count : 0..SPINE_DEPTH;
    entry : array [0..SPINE_DEPTH-1] of Descriptor;
  end;

  InputFifo : record
    count : 0..INPUT_DEPTH;
    entry : array [0..INPUT_DEPTH-1] of Descriptor;
  end;

  BeamQueue : record
    count : Count;
    entry : array [Index] of Descriptor;
  end;

  GatewaySlot : record
    valid : boolean;
    gateway : Gateway;
  end;

  AnswerKind : enum { NO_ANSWER, EMPTY_ANSWER, FULL_ANSWER };

  Answer : record
    kind : AnswerKind;
    gateway : Gateway;
    descriptor : Descriptor;
  end;

  TopSide : record
    spine : SpineFifo;
    enqueue_credit : 0..INPUT_DEPTH;
    enqueue_out : Slot;
    wake : boolean;
    wake_held : 0..ROUND_TRIP;
    awake_seen : boolean;
    ready_seen : array [Gateway] of boolean;
    grant_out : GatewaySlot;
    write_pending : GatewaySlot;
    write_out : GatewaySlot;
    commit_out : boolean;
  end;

  PartitionSide : record
    wake_in : boolean;                  -- ungated
    gate : boolean;                     -- ungated, enables the next edge
    awake : boolean;                    -- ungated
    quiet : 0..SLEEP_DELAY;             -- ungated
    input : InputFifo;
    queue : BeamQueue;
    departed : Count;
    ready_out : array [Gateway] of boolean;
    credit_out : boolean;
    answer : Answer;
    shadow_map : Gateway;
    active_map : Gateway;
    commit_parity : boolean;
  end;

-- STATE
var
  top : array [Partition] of TopSide;
  partition : array [Partition] of PartitionSide;
  gateway_credit : array [Gateway] of 0..GATEWAY_CREDITS;
  port : array [Gateway] of Slot;
  gateway_buffer : array [Gateway] of 0..GATEWAY_CREDITS;
  commit_request : boolean;
  map_written : Gateway;                -- beam 0, as software wrote it
  map_committed : Gateway;
  issued : array [Beam] of Count;
  drain : boolean;                      -- inputs have stopped
  drain_cycles : 0..DRAIN_LIMIT;

-- GATEWAY BUFFERS
function Credits(g : Gateway) : 0..GATEWAY_CREDITS;
begin
  if g = 0 then
    return GATEWAY0_CREDITS;
  end;
  return GATEWAY1_CREDITS;
end;

-- PARTITION STATUS
function Idle(side : PartitionSide) : boolean;
begin
  return side.input.count = 0
       & side.queue.count = 0
       & side.answer.kind = NO_ANSWER
       & !side.credit_out
       & forall g : Gateway do !side.ready_out[g] end;
end;

function SendAllowed(side : TopSide) : boolean;
begin
  if FIXED_WAKE_RULE then
    return side.awake_seen & side.wake_held = ROUND_TRIP;
  else
    return side.awake_seen & side.wake;
  end;
end;

function Candidate(p : Partition; g : Gateway) : boolean;
begin
  return top[p].ready_seen[g] & !top[p].grant_out.valid & gateway_credit[g] > 0;
end;

function Contested(g : Gateway) : boolean;
var
  candidates : 0..PARTITIONS;
begin
  candidates := 0;
  for p : Partition do
    if Candidate(p, g) then
      candidates := candidates + 1;
    end;
  end;
  return candidates > 1;
end;

-- OWNERSHIP
procedure Tally(var copies : array [Beam] of array [Index] of 0..15; d : Descriptor);
begin
  copies[d.beam][d.index] := copies[d.beam][d.index] + 1;
end;

function OwnedOnce() : boolean;
var
  copies : array [Beam] of array [Index] of 0..15;
begin
  for b : Beam do
    for i : Index do
      copies[b][i] := 0;
    end;
  end;
  for p : Partition do
    for k : 0..SPINE_DEPTH-1 do
      if k < top[p].spine.count then
        Tally(copies, top[p].spine.entry[k]);
      end;
    end;
    if top[p].enqueue_out.valid then
      Tally(copies, top[p].enqueue_out.descriptor);
    end;
    for k : 0..INPUT_DEPTH-1 do
      if k < partition[p].input.count then
        Tally(copies, partition[p].input.entry[k]);
      end;
    end;
    for k : Index do
      if k < partition[p].queue.count then
        Tally(copies, partition[p].queue.entry[k]);
      end;
    end;
    if partition[p].answer.kind = FULL_ANSWER then
      Tally(copies, partition[p].answer.descriptor);
    end;
  end;
  for g : Gateway do
    if port[g].valid then
      Tally(copies, port[g].descriptor);
    end;
  end;
  return forall b : Beam do forall i : Index do
    copies[b][i] = (i < issued[b] ? 1 : 0)
  end end;
end;

-- CREDIT ACCOUNTING
function GatewayCreditsHeld(g : Gateway) : 0..15;
var
  held : 0..15;
begin
  held := gateway_credit[g] + gateway_buffer[g];
  if port[g].valid then
    held := held + 1;
  end;
  for p : Partition do
    if top[p].grant_out.valid & top[p].grant_out.gateway = g then
      held := held + 1;
    end;
    if partition[p].answer.kind != NO_ANSWER & partition[p].answer.gateway = g then
      held := held + 1;
    end;
  end;
  return held;
end;

function EnqueueCreditsHeld(p : Partition) : 0..15;
var
  held : 0..15;
begin
  held := top[p].enqueue_credit + partition[p].input.count;
  if top[p].enqueue_out.valid then
    held := held + 1;
  end;
  if partition[p].credit_out then
    held := held + 1;
  end;
  return held;
end;

function Empty() : boolean;
begin
  return !commit_request
       & forall b : Beam do issued[b] = 0 end
       & forall p : Partition do
           !top[p].write_pending.valid
         & !top[p].write_out.valid
         & !top[p].commit_out
         & !top[p].grant_out.valid
         & Idle(partition[p])
         end
       & forall g : Gateway do gateway_buffer[g] = 0 end;
end;

function CreditsFull() : boolean;
begin
  return forall p : Partition do top[p].enqueue_credit = INPUT_DEPTH end
       & forall g : Gateway do gateway_credit[g] = Credits(g) end;
end;

-- FIFO STEPS
procedure PopSpine(var fifo : SpineFifo);
begin
  for k : 0..SPINE_DEPTH-1 do
    if k + 1 < SPINE_DEPTH then
      fifo.entry[k] := fifo.entry[k + 1];
    end;
  end;
  undefine fifo.entry[SPINE_DEPTH-1];
  fifo.count := fifo.count - 1;
end;

procedure PopInput(var fifo : InputFifo);
begin
  for k : 0..INPUT_DEPTH-1 do
    if k + 1 < INPUT_DEPTH then
      fifo.entry[k] := fifo.entry[k + 1];
    end;
  end;
  undefine fifo.entry[INPUT_DEPTH-1];
  fifo.count := fifo.count - 1;
end;

procedure PopQueue(var queue : BeamQueue);
begin
  for k : Index do
    if k + 1 < BEAM_LIMIT then
      queue.entry[k] := queue.entry[k + 1];
    end;
  end;
  undefine queue.entry[BEAM_LIMIT-1];
  queue.count := queue.count - 1;
end;

-- DELIVERY
procedure Shift(var d : Descriptor; b : Beam; departed : boolean);
begin
  if d.beam = b then
    d.index := d.index - 1;
    if departed then
      d.sequence := d.sequence - 1;
    end;
  end;
end;

procedure Deliver(b : Beam);
begin
  for p : Partition do
    for k : 0..SPINE_DEPTH-1 do
      if k < top[p].spine.count then
        Shift(top[p].spine.entry[k], b, false);
      end;
    end;
    if top[p].enqueue_out.valid then
      Shift(top[p].enqueue_out.descriptor, b, false);
    end;
    for k : 0..INPUT_DEPTH-1 do
      if k < partition[p].input.count then
        Shift(partition[p].input.entry[k], b, false);
      end;
    end;
    for k : Index do
      if k < partition[p].queue.count then
        Shift(partition[p].queue.entry[k], b, false);
      end;
    end;
    if partition[p].answer.kind = FULL_ANSWER then
      Shift(partition[p].answer.descriptor, b, true);
    end;
  end;
  for g : Gateway do
    if port[g].valid then
      Shift(port[g].descriptor, b, true);
    end;
  end;
  issued[b] := issued[b] - 1;
  partition[b].departed := partition[b].departed - 1;
end;

-- RESET
startstate "reset"
begin
  for p : Partition do
    undefine top[p];
    top[p].spine.count := 0;
    top[p].enqueue_credit := INPUT_DEPTH;
    top[p].enqueue_out.valid := false;
    top[p].wake := false;
    top[p].wake_held := 0;
    top[p].awake_seen := true;
    for g : Gateway do
      top[p].ready_seen[g] := false;
    end;
    top[p].grant_out.valid := false;
    top[p].write_pending.valid := false;
    top[p].write_out.valid := false;
    top[p].commit_out := false;

    undefine partition[p];
    partition[p].wake_in := false;
    partition[p].gate := true;
    partition[p].awake := true;
    partition[p].quiet := 0;
    partition[p].input.count := 0;
    partition[p].queue.count := 0;
    partition[p].departed := 0;
    for g : Gateway do
      partition[p].ready_out[g] := false;
    end;
    partition[p].credit_out := false;
    partition[p].answer.kind := NO_ANSWER;
    partition[p].commit_parity := false;
  end;

  -- beam 0 starts on gateway 0, beam 1 stays on gateway 1
  partition[0].active_map := 0;
  partition[1].active_map := 1;
  partition[1].shadow_map := 1;
  map_committed := 0;
  if SHADOW_WRITES then
    partition[0].shadow_map := 0;
    map_written := 0;
  else
    -- the remap was written before the partition fell asleep
    partition[0].shadow_map := 1;
    map_written := 1;
  end;

  for g : Gateway do
    gateway_credit[g] := Credits(g);
    gateway_buffer[g] := 0;
    port[g].valid := false;
    undefine port[g].descriptor;
  end;
  commit_request := false;
  for b : Beam do
    issued[b] := 0;
  end;
  drain := false;
  undefine drain_cycles;
end;

-- INPUTS STOP
rule "inputs stop"
  !drain
==>
begin
  drain := true;
  drain_cycles := 0;
end;

-- CLOCK EDGE
-- arrival = PARTITIONS means no descriptor from the classifier, software 1
-- writes beam 0's shadow gateway and 2 sets the commit request. One beam per
-- partition lets at most one gateway be contested, so one rotation start
-- serves all gateways. Once inputs stop, strobes come every cycle and the
-- gateways free an entry every cycle.
ruleset arrival : 0..PARTITIONS do
ruleset software : 0..2 do
ruleset strobe : boolean do
ruleset start : Partition do
ruleset free0 : boolean do
ruleset free1 : boolean do
rule "clock"
  (arrival = PARTITIONS
   | (!drain
      & ENQUEUE_TRAFFIC
      & top[arrival].spine.count < SPINE_DEPTH
      & issued[arrival] < BEAM_LIMIT
      & issued[0] + issued[1] < TOTAL_LIMIT))
  & (software = 0 | (!drain & !commit_request))
  & (software != 1 | (SHADOW_WRITES & map_written = 0))
  & (software != 2 | COMMIT_REQUESTS)
  & (strobe = (drain & commit_request) | (!drain & strobe & commit_request))
  & (start = 0 | (!drain & exists g : Gateway do Contested(g) end))
  & (free0 = (gateway_buffer[0] > 0) | (!drain & !free0))
  & (free1 = (gateway_buffer[1] > 0) | (!drain & !free1))
==>
var
  top_now : array [Partition] of TopSide;
  partition_now : array [Partition] of PartitionSide;
  port_now : array [Gateway] of Slot;
  credit_now : array [Gateway] of 0..GATEWAY_CREDITS;
  free : array [Gateway] of boolean;
  winner : array [Gateway] of 0..PARTITIONS;
  taken : array [Partition] of boolean;
  candidate : Partition;
  g : Gateway;
  counting : boolean;
  issue : boolean;
  work : boolean;
begin
  top_now := top;
  partition_now := partition;
  port_now := port;
  credit_now := gateway_credit;
  free[0] := free0;
  free[1] := free1;

  -- GATEWAYS
  for h : Gateway do
    if free[h] then
      gateway_buffer[h] := gateway_buffer[h] - 1;
      gateway_credit[h] := gateway_credit[h] + 1;
    end;
    if port_now[h].valid then
      gateway_buffer[h] := gateway_buffer[h] + 1;
    end;
    port[h].valid := false;
    undefine port[h].descriptor;
  end;

  -- ANSWERS TO PORTS
  for p : Partition do
    if partition_now[p].answer.kind = FULL_ANSWER then
      g := partition_now[p].answer.gateway;
      port[g].valid := true;
      port[g].descriptor := partition_now[p].answer.descriptor;
    elsif partition_now[p].answer.kind = EMPTY_ANSWER then
      g := partition_now[p].answer.gateway;
      gateway_credit[g] := gateway_credit[g] + 1;
    end;
  end;

  -- ALLOCATOR
  for p : Partition do
    taken[p] := false;
    top[p].grant_out.valid := false;
    undefine top[p].grant_out.gateway;
  end;
  for h : Gateway do
    winner[h] := PARTITIONS;
    if credit_now[h] > 0 then
      for k : Partition do
        candidate := (start + k) % PARTITIONS;
        if winner[h] = PARTITIONS
           & top_now[candidate].ready_seen[h]
           & !top_now[candidate].grant_out.valid
           & !taken[candidate] then
          winner[h] := candidate;
          taken[candidate] := true;
        end;
      end;
    end;
    if winner[h] != PARTITIONS then
      top[winner[h]].grant_out.valid := true;
      top[winner[h]].grant_out.gateway := h;
      gateway_credit[h] := gateway_credit[h] - 1;
    end;
  end;

  -- COMMIT
  issue := commit_request & strobe;
  for p : Partition do
    if top_now[p].write_pending.valid
       | top_now[p].write_out.valid
       | !SendAllowed(top_now[p]) then
      issue := false;
    end;
  end;
  for p : Partition do
    top[p].commit_out := issue;
  end;
  if issue then
    commit_request := false;
    map_committed := map_written;
  end;

  -- PARTITIONS
  for p : Partition do
    if partition_now[p].gate then

      -- grant decision
      if top_now[p].grant_out.valid then
        g := top_now[p].grant_out.gateway;
        partition[p].answer.gateway := g;
        if partition_now[p].active_map = g & partition_now[p].queue.count > 0 then
          partition[p].answer.kind := FULL_ANSWER;
          partition[p].answer.descriptor := partition_now[p].queue.entry[0];
          partition[p].answer.descriptor.sequence := partition_now[p].departed;
          partition[p].departed := partition_now[p].departed + 1;
          PopQueue(partition[p].queue);
        else
          partition[p].answer.kind := EMPTY_ANSWER;
          undefine partition[p].answer.descriptor;
        end;
      else
        partition[p].answer.kind := NO_ANSWER;
        undefine partition[p].answer.gateway;
        undefine partition[p].answer.descriptor;
      end;

      -- enqueue unit
      if partition_now[p].input.count > 0 then
        partition[p].queue.entry[partition[p].queue.count] := partition_now[p].input.entry[0];
        partition[p].queue.count := partition[p].queue.count + 1;
        PopInput(partition[p].input);
        partition[p].credit_out := true;
      else
        partition[p].credit_out := false;
      end;

      -- input port
      if top_now[p].enqueue_out.valid then
        partition[p].input.entry[partition[p].input.count] := top_now[p].enqueue_out.descriptor;
        partition[p].input.count := partition[p].input.count + 1;
      end;

      -- configuration port
      if top_now[p].write_out.valid then
        partition[p].shadow_map := top_now[p].write_out.gateway;
      end;
      if top_now[p].commit_out then
        partition[p].active_map := partition_now[p].shadow_map;
        partition[p].commit_parity := !partition_now[p].commit_parity;
      end;

      -- ready report
      for h : Gateway do
        partition[p].ready_out[h] := partition_now[p].queue.count > 0 & partition_now[p].active_map = h;
      end;
    end;

    -- clock gate controller
    partition[p].wake_in := top_now[p].wake;
    partition[p].awake := partition_now[p].gate;
    if SLEEP_AFTER_QUIET then
      counting := Idle(partition_now[p]) & !partition_now[p].wake_in;
    else
      counting := !partition_now[p].wake_in;
    end;
    if !counting then
      partition[p].quiet := 0;
    elsif partition_now[p].quiet < SLEEP_DELAY then
      partition[p].quiet := partition_now[p].quiet + 1;
    end;
    if partition_now[p].gate then
      if Idle(partition_now[p])
         & partition_now[p].quiet = SLEEP_DELAY
         & (!FIXED_WAKE_RULE | !partition_now[p].wake_in) then
        partition[p].gate := false;
      end;
    elsif partition_now[p].wake_in then
      partition[p].gate := true;
    end;
  end;

  -- TOP SENDS AND OBSERVES
  for p : Partition do
    top[p].enqueue_out.valid := false;
    undefine top[p].enqueue_out.descriptor;
    if top_now[p].spine.count > 0
       & top_now[p].enqueue_credit > 0
       & SendAllowed(top_now[p]) then
      top[p].enqueue_out.valid := true;
      top[p].enqueue_out.descriptor := top_now[p].spine.entry[0];
      PopSpine(top[p].spine);
      top[p].enqueue_credit := top[p].enqueue_credit - 1;
    end;
    if partition_now[p].credit_out then
      top[p].enqueue_credit := top[p].enqueue_credit + 1;
    end;

    top[p].write_out.valid := false;
    undefine top[p].write_out.gateway;
    if top_now[p].write_pending.valid & SendAllowed(top_now[p]) then
      top[p].write_out := top_now[p].write_pending;
      top[p].write_pending.valid := false;
      undefine top[p].write_pending.gateway;
    end;

    top[p].ready_seen := partition_now[p].ready_out;
    top[p].awake_seen := partition_now[p].awake;

    work := top_now[p].spine.count > 0
          | top_now[p].write_pending.valid
          | commit_request;
    top[p].wake := work;
    if !work then
      top[p].wake_held := 0;
    elsif top_now[p].wake_held < ROUND_TRIP then
      top[p].wake_held := top_now[p].wake_held + 1;
    end;
  end;

  -- CLASSIFIER
  if arrival != PARTITIONS then
    top[arrival].spine.entry[top[arrival].spine.count].beam := arrival;
    top[arrival].spine.entry[top[arrival].spine.count].index := issued[arrival];
    top[arrival].spine.count := top[arrival].spine.count + 1;
    issued[arrival] := issued[arrival] + 1;
  end;

  -- SOFTWARE
  if software = 1 then
    map_written := 1;
    top[0].write_pending.valid := true;
    top[0].write_pending.gateway := map_written;
  elsif software = 2 then
    commit_request := true;
  end;

  -- DELIVERED DESCRIPTORS LEAVE THE COUNT
  for h : Gateway do
    if port_now[h].valid then
      Deliver(port_now[h].descriptor.beam);
    end;
  end;

  -- DRAIN
  if drain then
    if Empty() & CreditsFull() then
      drain := false;
      undefine drain_cycles;
    elsif drain_cycles < DRAIN_LIMIT then
      drain_cycles := drain_cycles + 1;
    end;
  end;
end;
end; end; end; end; end; end;

-- MESSAGES A CLOSED GATE CANNOT TAKE
invariant "enqueue reaches an open gate"
  forall p : Partition do top[p].enqueue_out.valid -> partition[p].gate end;

invariant "grant reaches an open gate"
  forall p : Partition do top[p].grant_out.valid -> partition[p].gate end;

invariant "configuration write reaches an open gate"
  forall p : Partition do top[p].write_out.valid -> partition[p].gate end;

invariant "commit reaches an open gate"
  forall p : Partition do top[p].commit_out -> partition[p].gate end;

-- MESSAGE RULES
invariant "enqueue only with a credit"
  forall p : Partition do
    top[p].enqueue_out.valid -> partition[p].input.count < INPUT_DEPTH
  end;

invariant "commit never beside a configuration write"
  forall p : Partition do top[p].commit_out -> !top[p].write_out.valid end;

invariant "one grant every two cycles"
  forall p : Partition do
    top[p].grant_out.valid -> partition[p].answer.kind = NO_ANSWER | !partition[p].gate
  end;

invariant "one answer per gateway and cycle"
  forall p : Partition do forall q : Partition do
    (p != q & partition[p].answer.kind != NO_ANSWER & partition[q].answer.kind != NO_ANSWER)
      -> partition[p].answer.gateway != partition[q].answer.gateway
  end end;

-- CREDITS
invariant "enqueue credits conserved"
  forall p : Partition do EnqueueCreditsHeld(p) = INPUT_DEPTH end;

invariant "gateway credits conserved"
  forall g : Gateway do GatewayCreditsHeld(g) = Credits(g) end;

invariant "credits full at idle"
  Empty() -> CreditsFull();

-- OWNERSHIP AND ORDER
invariant "descriptor in exactly one place"
  OwnedOnce();

invariant "beam order at the gateway ports"
  forall g : Gateway do
    port[g].valid -> port[g].descriptor.index = 0 & port[g].descriptor.sequence = 0
  end;

-- MAPS
invariant "maps switch in the same cycle"
  forall p : Partition do partition[p].commit_parity = partition[0].commit_parity end;

invariant "active map is the committed map"
  !top[0].commit_out -> partition[0].active_map = map_committed;

invariant "partition asleep only when idle"
  forall p : Partition do !partition[p].gate -> Idle(partition[p]) end;

-- PROGRESS
invariant "design drains once inputs stop"
  drain -> drain_cycles < DRAIN_LIMIT;

cover "partition asleep"
  exists p : Partition do !partition[p].gate end;

cover "empty answer"
  exists p : Partition do partition[p].answer.kind = EMPTY_ANSWER end;

cover "beam 0 on gateway 1"
  port[1].valid & port[1].descriptor.beam = 0;
