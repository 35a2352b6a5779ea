-- Queue engine pipeline of one partition, one clock cycle per rule.

-- SIZES
const
  QUEUES : 2;
  SLOTS : 4;
  BANKS : 2;                            -- bank of slot s is s mod BANKS
  LISTS : 2;
  CACHE_SIZE : 4;
  FIFO_DEPTH : 2;
  SEQUENCES : 3;                        -- per-queue sequence numbers, modulo
  TAG_DELAY : 5;                        -- grant-cycle decision to tag update
  LINK_REPLAY_REACHABLE : true;         -- two queues can hold unlinked tails at once
  REFILL_OVERLAP_REACHABLE : false;     -- the lists can hold two nodes at once

-- LEVELS OF THE FREE-POINTER CACHE
  FILL_LEVEL : 3;                       -- fill while count plus refill below this
  SPILL_LEVEL : 4;                      -- spill while count at or above this
  THROTTLE_LEVEL : 3;                   -- no new dequeue while count at or above this
  PAIR_LEVEL : 2;                       -- second enqueue right behind a first one
  SINGLE_LEVEL : 2;

-- RULE SWITCHES
  FORWARD_PENDING_WRITE : true;         -- data stage takes the write presented in the same cycle
  TAG_ACTIVATION_WAITS : true;          -- scheduler ignores a rising backlog flag while a service is in flight

-- TYPES
type
  Queue : 0..QUEUES-1;
  Slot : 0..SLOTS-1;
  Bank : 0..BANKS-1;
  List : 0..LISTS-1;
  Sequence : 0..SEQUENCES-1;
  Count : 0..SLOTS;
  CacheIndex : 0..CACHE_SIZE-1;
  CacheCount : 0..CACHE_SIZE;
  FifoIndex : 0..FIFO_DEPTH-1;
  FifoCount : 0..FIFO_DEPTH;
  Timer : 0..TAG_DELAY;

  Owner : enum { AT_COUNTER, IN_CACHE, IN_LIST, IN_REFILL, HOLDS_DATA, RESERVED };

  -- Queue-state entry as the regfile and the forwarding registers hold it.
  Entry : record
    head : Slot;
    tail : Slot;
    count : Count;
    unlinked : boolean;
  end;

  -- A free-list node keeps a second free slot in its payload.
  Word : record
    next : Slot;
    pair : Slot;
    sequence : Sequence;
  end;

  -- Where each slot is, kept beside the design to check it.
  Ghost : record
    owner : Owner;
    queue : Queue;
    sequence : Sequence;
  end;

  FifoEntry : record
    queue : Queue;
    sequence : Sequence;
  end;

  DataStage : record
    valid : boolean;
    dequeue : boolean;
    queue : Queue;
    sequence : Sequence;
  end;

  WriteStage : record
    valid : boolean;
    dequeue : boolean;
    queue : Queue;
    entry : Entry;
    write_head : boolean;
    write_tail : boolean;
    slot : Slot;                        -- dequeue: slot read from the bank
    take_link : boolean;
    link_next : Slot;
    free_reserved : boolean;
    reserved : Slot;
  end;

  LastWrite : record
    valid : boolean;
    queue : Queue;
    entry : Entry;
  end;

  LinkPhase : enum { LINK_READ, LINK_CAPTURE, LINK_WRITE };

  Link : record
    busy : boolean;
    phase : LinkPhase;
    queue : Queue;
    slot : Slot;
    target : Slot;
    sequence : Sequence;
  end;

  FreeList : record
    head : Slot;
    length : Count;                     -- nodes, two slots each
  end;

  State : record
    regfile : array[Queue] of Entry;
    backlogged : array[Queue] of boolean;
    unlinked : array[Queue] of boolean;
    servable : array[Queue] of boolean;
    bank : array[Slot] of Word;
    ghost : array[Slot] of Ghost;
    fifo : array[FifoIndex] of FifoEntry;
    fifo_count : FifoCount;
    decision_valid : boolean;
    decision_queue : Queue;
    data : DataStage;
    write : WriteStage;
    last : LastWrite;
    cache : array[CacheIndex] of Slot;
    cache_count : CacheCount;
    counter : Count;
    lists : array[List] of FreeList;
    spill_list : List;
    refill_list : List;
    refill_valid : boolean;
    refill_from : List;
    refill_slot : Slot;
    free_count : Count;
    link : Link;
    arrival : array[Queue] of Sequence;
    departure : array[Queue] of Sequence;
    stored : array[Queue] of Count;
    tagged : array[Queue] of boolean;
    service_timer : array[Queue] of Timer;
    backlog_seen : array[Queue] of boolean;
  end;

var
  s : State;

-- FUNCTIONS
function bank_of(slot : Slot) : Bank;
begin
  return slot % BANKS;
end;

function is_free(owner : Owner) : boolean;
begin
  return owner = AT_COUNTER | owner = IN_CACHE | owner = IN_LIST | owner = IN_REFILL;
end;

procedure set_ghost(var g : Ghost; owner : Owner);
begin
  g.owner := owner;
  undefine g.queue;
  undefine g.sequence;
end;

-- STRUCTURE CHECKS
function free_slots() : Count;
var n : Count;
begin
  n := 0;
  for i : Slot do
    if is_free(s.ghost[i].owner) then
      n := n + 1;
    end;
  end;
  return n;
end;

function cache_holds(slot : Slot) : Count;
var n : Count;
begin
  n := 0;
  for i : CacheIndex do
    if i < s.cache_count then
      if s.cache[i] = slot then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function list_holds(slot : Slot) : Count;
var n : Count;
    node : Slot;
begin
  n := 0;
  for l : List do
    if s.lists[l].length > 0 then
      node := s.lists[l].head;
      -- the head moves when the refill returns
      if s.refill_valid & s.refill_from = l then
        node := s.bank[node].next;
      end;
      for i : 1..SLOTS do
        if i <= s.lists[l].length then
          if node = slot | s.bank[node].pair = slot then
            n := n + 1;
          end;
          if i < s.lists[l].length then
            node := s.bank[node].next;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function free_side_exact() : boolean;
var places : Count;
begin
  for i : Slot do
    places := cache_holds(i) + list_holds(i);
    if s.refill_valid & (s.refill_slot = i | s.bank[s.refill_slot].pair = i) then
      places := places + 1;
    end;
    if i >= s.counter then
      places := places + 1;
    end;
    if is_free(s.ghost[i].owner) then
      if places != 1 then
        return false;
      end;
    else
      if places != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- With nothing in flight, each backlogged queue's chain runs from its head
-- through its descriptors in order to the reserved slot or the unlinked tail.
function queues_exact() : boolean;
var node : Slot;
    expected : Sequence;
    data_slots : Count;
    reserved_slots : Count;
begin
  if s.data.valid | s.write.valid | s.decision_valid | s.link.busy then
    return true;
  end;
  for q : Queue do
    data_slots := 0;
    reserved_slots := 0;
    for i : Slot do
      if s.ghost[i].owner = HOLDS_DATA & s.ghost[i].queue = q then
        data_slots := data_slots + 1;
      end;
      if s.ghost[i].owner = RESERVED & s.ghost[i].queue = q then
        reserved_slots := reserved_slots + 1;
      end;
    end;
    if data_slots != s.stored[q] then
      return false;
    end;
    if !s.backlogged[q] then
      if data_slots != 0 | reserved_slots != 0 then
        return false;
      end;
    else
      if s.regfile[q].count != data_slots then
        return false;
      end;
      node := s.regfile[q].head;
      expected := s.departure[q];
      for i : 1..SLOTS do
        if i <= data_slots then
          if s.ghost[node].owner != HOLDS_DATA | s.ghost[node].queue != q then
            return false;
          end;
          if s.ghost[node].sequence != expected | s.bank[node].sequence != expected then
            return false;
          end;
          expected := (expected + 1) % SEQUENCES;
          if i < data_slots | !s.unlinked[q] then
            node := s.bank[node].next;
          end;
        end;
      end;
      if node != s.regfile[q].tail then
        return false;
      end;
      if s.unlinked[q] then
        if reserved_slots != 0 then
          return false;
        end;
      else
        if reserved_slots != 1 | s.ghost[node].owner != RESERVED then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- RESET
startstate "reset"
begin
  undefine s;
  for q : Queue do
    s.backlogged[q] := false;
    s.unlinked[q] := false;
    s.servable[q] := false;
    s.arrival[q] := 0;
    s.departure[q] := 0;
    s.stored[q] := 0;
    s.tagged[q] := false;
    s.service_timer[q] := 0;
    s.backlog_seen[q] := false;
  end;
  for i : Slot do
    set_ghost(s.ghost[i], AT_COUNTER);
  end;
  s.fifo_count := 0;
  s.decision_valid := false;
  s.data.valid := false;
  s.write.valid := false;
  s.last.valid := false;
  s.cache_count := 0;
  s.counter := 0;
  for l : List do
    s.lists[l].length := 0;
  end;
  s.spill_list := 0;
  s.refill_list := 0;
  s.refill_valid := false;
  s.free_count := SLOTS;
  s.link.busy := false;
end;

-- ONE CLOCK CYCLE
-- dequeue_choice and enqueue_choice are the scheduler's decision for the
-- next cycle and a descriptor arriving at the input FIFO; QUEUES means none.
ruleset dequeue_choice : 0..QUEUES; enqueue_choice : 0..QUEUES do
rule "cycle"
  (dequeue_choice = QUEUES
   | (!s.decision_valid & s.servable[dequeue_choice] & s.tagged[dequeue_choice]
      & s.service_timer[dequeue_choice] = 0))
  & (enqueue_choice = QUEUES | s.fifo_count < FIFO_DEPTH)
==>
var
  o : State;
  q : Queue;
  w : Entry;
  view : Entry;
  main_valid : boolean;
  main_bank : Bank;
  link_used : boolean;
  link_bank : Bank;
  refill_used : boolean;
  refill_bank : Bank;
  cancel_link : boolean;
  current_valid : boolean;
  current_dequeue : boolean;
  current_queue : Queue;
  current : Entry;
  enqueue_fail : boolean;
  enqueue_take : 0..2;
  spill_take : 0..2;
  pushes : 0..4;
  push : array[0..3] of Slot;
  kind : 1..3;
  need : 0..1;
  has_next : boolean;
  first : Slot;
  second : Slot;
  target : Slot;
  new_link : boolean;
  list : List;
  found : boolean;
  candidate : Slot;
  data_is_enqueue : boolean;
  issue : boolean;
  remaining : CacheCount;
begin
  o := s;
  main_valid := false;
  undefine main_bank;
  link_used := false;
  undefine link_bank;
  refill_used := false;
  undefine refill_bank;
  cancel_link := false;
  enqueue_fail := false;
  enqueue_take := 0;
  spill_take := 0;
  pushes := 0;
  undefine push;
  new_link := false;

  -- WRITE STAGE
  current_valid := o.write.valid;
  undefine current_queue;
  undefine current;
  current_dequeue := false;
  if o.write.valid then
    q := o.write.queue;
    w := o.write.entry;
    current_queue := q;
    current_dequeue := o.write.dequeue;
    if o.write.dequeue then
      s.stored[q] := o.stored[q] - 1;
    else
      s.stored[q] := o.stored[q] + 1;
    end;
    assert w.count = s.stored[q] "stale count written back";
    if o.write.dequeue then
      assert o.ghost[o.write.slot].owner = HOLDS_DATA & o.ghost[o.write.slot].queue = q
        "dequeued slot does not hold this queue's descriptor";
      assert o.bank[o.write.slot].sequence = o.ghost[o.write.slot].sequence
        "descriptor read out is not the one written";
      assert o.bank[o.write.slot].sequence = o.departure[q]
        "queue order broken";
      s.departure[q] := (o.departure[q] + 1) % SEQUENCES;
      if w.count > 0 then
        if o.write.take_link then
          w.head := o.write.link_next;
        else
          w.head := o.bank[o.write.slot].next;
        end;
      end;
      set_ghost(s.ghost[o.write.slot], IN_CACHE);
      undefine s.bank[o.write.slot];
      push[pushes] := o.write.slot;
      pushes := pushes + 1;
      if o.write.free_reserved then
        assert o.ghost[o.write.reserved].owner = RESERVED & o.ghost[o.write.reserved].queue = q
          "returned slot is not this queue's reserved slot";
        set_ghost(s.ghost[o.write.reserved], IN_CACHE);
        push[pushes] := o.write.reserved;
        pushes := pushes + 1;
      end;
    end;
    if w.count = 0 then
      undefine w;
      w.count := 0;
      w.unlinked := false;
    end;

    -- masked regfile write
    if w.count = 0 then
      undefine s.regfile[q];
    else
      if o.write.write_head then
        s.regfile[q].head := w.head;
      end;
      if o.write.write_tail then
        s.regfile[q].tail := w.tail;
      end;
      s.regfile[q].count := w.count;
    end;
    s.backlogged[q] := w.count > 0;
    s.unlinked[q] := w.unlinked;
    current := w;
    s.last.valid := true;
    s.last.queue := q;
    s.last.entry := w;
  else
    s.last.valid := false;
    undefine s.last.queue;
    undefine s.last.entry;
  end;

  -- DATA STAGE
  undefine s.write;
  s.write.valid := false;
  if o.data.valid then
    q := o.data.queue;

    -- regfile word, unknown when written at the same edge as the read
    if o.last.valid & o.last.queue = q then
      undefine view;
    else
      view := o.regfile[q];
      if !o.backlogged[q] then
        view.count := 0;
      end;
    end;
    view.unlinked := o.unlinked[q];

    -- forwarding, newest write last
    if o.last.valid & o.last.queue = q then
      view := o.last.entry;
      cover "read at the edge of a write to the same entry" true;
    end;
    if FORWARD_PENDING_WRITE & current_valid & current_queue = q then
      view := current;
      cover "read older than a pending write to the same entry" true;
    end;

    assert view.count = s.stored[q] "write built from a stale count";

    if o.data.dequeue then
      assert view.count > 0 "dequeue of an empty queue";
      if current_valid & current_queue = q then
        assert !current_dequeue "dequeue head forwarded from a dequeue in the same cycle";
      end;
      main_valid := true;
      main_bank := bank_of(view.head);
      s.write.valid := true;
      s.write.dequeue := true;
      s.write.queue := q;
      s.write.slot := view.head;
      s.write.write_head := true;
      s.write.write_tail := false;
      undefine s.write.entry.head;
      s.write.entry.tail := view.tail;
      s.write.entry.count := view.count - 1;
      s.write.entry.unlinked := view.count > 1 & view.unlinked;
      s.write.free_reserved := view.count = 1 & !view.unlinked;
      if view.count = 1 & !view.unlinked then
        s.write.reserved := view.tail;
      end;
      s.write.take_link := o.link.busy & o.link.queue = q & o.link.slot = view.head;
      if s.write.take_link then
        s.write.link_next := o.link.target;
        cancel_link := true;
        cover "dequeue takes its next pointer from a pending link" true;
      end;
      cover "drain returns the reserved slot" view.count = 1 & !view.unlinked;
    else
      -- enqueue: empty queue, reserved tail, or unlinked tail
      if view.count = 0 then
        kind := 1;
      elsif !view.unlinked then
        kind := 2;
      else
        kind := 3;
      end;
      need := (kind = 2) ? 0 : 1;
      enqueue_fail := o.cache_count < need | (kind = 3 & o.link.busy);
      cover "enqueue replayed for want of a slot" o.cache_count < need;
      cover "enqueue replayed behind a busy link" !LINK_REPLAY_REACHABLE | kind = 3 & o.link.busy;
      if !enqueue_fail then
        has_next := o.cache_count > need;
        enqueue_take := need + (has_next ? 1 : 0);
        if enqueue_take > 0 then
          first := o.cache[0];
        end;
        if enqueue_take = 2 then
          second := o.cache[1];
        end;
        for i : 0..1 do
          if i < enqueue_take then
            assert s.ghost[o.cache[i]].owner = IN_CACHE "allocated slot is not free";
          end;
        end;
        if kind = 2 then
          target := view.tail;
          assert s.ghost[target].owner = RESERVED & s.ghost[target].queue = q
            "enqueue writes a slot that is not reserved for its queue";
        else
          target := first;
        end;
        s.bank[target].sequence := o.data.sequence;
        s.ghost[target].owner := HOLDS_DATA;
        s.ghost[target].queue := q;
        s.ghost[target].sequence := o.data.sequence;
        if has_next then
          if kind = 2 then
            s.bank[target].next := first;
            s.ghost[first].owner := RESERVED;
            s.ghost[first].queue := q;
            undefine s.ghost[first].sequence;
          else
            s.bank[target].next := second;
            s.ghost[second].owner := RESERVED;
            s.ghost[second].queue := q;
            undefine s.ghost[second].sequence;
          end;
        else
          undefine s.bank[target].next;
        end;
        main_valid := true;
        main_bank := bank_of(target);
        cover "enqueue leaves its descriptor unlinked" !has_next;
        cover "enqueue into an empty queue takes two slots" kind = 1 & has_next;

        s.write.valid := true;
        s.write.dequeue := false;
        s.write.queue := q;
        s.write.entry.count := view.count + 1;
        s.write.entry.unlinked := !has_next;
        s.write.write_tail := true;
        if kind = 1 then
          s.write.entry.head := target;
          s.write.write_head := true;
        else
          s.write.entry.head := view.head;
          s.write.write_head := false;
        end;
        if has_next then
          s.write.entry.tail := s.bank[target].next;
        else
          s.write.entry.tail := target;
        end;
        s.write.take_link := false;
        s.write.free_reserved := false;

        if kind = 3 then
          assert s.ghost[view.tail].owner = HOLDS_DATA & s.ghost[view.tail].queue = q
            "link source is not the queue's tail descriptor";
          new_link := true;
          s.link.busy := true;
          s.link.phase := LINK_READ;
          s.link.queue := q;
          s.link.slot := view.tail;
          s.link.target := target;
          undefine s.link.sequence;
        end;

        -- input FIFO pop
        for i : FifoIndex do
          if i + 1 < o.fifo_count then
            s.fifo[i] := o.fifo[i + 1];
          else
            undefine s.fifo[i];
          end;
        end;
        s.fifo_count := o.fifo_count - 1;
      end;
    end;
  end;

  -- LINK ENGINE
  if o.link.busy & !new_link then
    if cancel_link then
      undefine s.link;
      s.link.busy := false;
    elsif o.link.phase = LINK_READ then
      if !(main_valid & main_bank = bank_of(o.link.slot)) then
        link_used := true;
        link_bank := bank_of(o.link.slot);
        s.link.phase := LINK_CAPTURE;
      end;
    elsif o.link.phase = LINK_CAPTURE then
      s.link.sequence := o.bank[o.link.slot].sequence;
      s.link.phase := LINK_WRITE;
    else
      if !(main_valid & main_bank = bank_of(o.link.slot)) then
        link_used := true;
        link_bank := bank_of(o.link.slot);
        assert s.ghost[o.link.slot].owner = HOLDS_DATA & s.ghost[o.link.slot].queue = o.link.queue
          "link writes a slot that no longer holds the queue's descriptor";
        s.bank[o.link.slot].next := o.link.target;
        s.bank[o.link.slot].sequence := o.link.sequence;
        cover "late link written" true;
        undefine s.link;
        s.link.busy := false;
      end;
    end;
  end;

  -- REFILL RETURN
  if o.refill_valid then
    if o.lists[o.refill_from].length > 0 then
      s.lists[o.refill_from].head := o.bank[o.refill_slot].next;
    else
      undefine s.lists[o.refill_from].head;
    end;
    set_ghost(s.ghost[o.refill_slot], IN_CACHE);
    set_ghost(s.ghost[o.bank[o.refill_slot].pair], IN_CACHE);
    push[pushes] := o.refill_slot;
    push[pushes + 1] := o.bank[o.refill_slot].pair;
    pushes := pushes + 2;
    undefine s.bank[o.refill_slot];
    s.refill_valid := false;
    undefine s.refill_from;
    undefine s.refill_slot;
  end;

  -- FILL FROM COUNTER OR FREE LISTS
  if o.cache_count + (o.refill_valid ? 2 : 0) < FILL_LEVEL then
    if o.counter < SLOTS then
      set_ghost(s.ghost[o.counter], IN_CACHE);
      set_ghost(s.ghost[o.counter + 1], IN_CACHE);
      push[pushes] := o.counter;
      push[pushes + 1] := o.counter + 1;
      pushes := pushes + 2;
      s.counter := o.counter + 2;
    else
      found := false;
      list := o.refill_list;
      for i : List do
        if !found then
          if o.lists[list].length > 0 & !(o.refill_valid & o.refill_from = list) then
            found := true;
          else
            list := (list + 1) % LISTS;
          end;
        end;
      end;
      if found then
        candidate := o.lists[list].head;
        if !(main_valid & main_bank = bank_of(candidate))
           & !(link_used & link_bank = bank_of(candidate)) then
          refill_used := true;
          refill_bank := bank_of(candidate);
          s.refill_valid := true;
          s.refill_from := list;
          s.refill_slot := candidate;
          s.lists[list].length := o.lists[list].length - 1;
          set_ghost(s.ghost[candidate], IN_REFILL);
          set_ghost(s.ghost[o.bank[candidate].pair], IN_REFILL);
          s.refill_list := (list + 1) % LISTS;
          cover "refill read issued" true;
          cover "refill overlaps the previous one" !REFILL_OVERLAP_REACHABLE | o.refill_valid;
        end;
      end;
    end;
  end;

  -- SPILL TO FREE LISTS
  if o.cache_count >= SPILL_LEVEL then
    found := false;
    list := o.spill_list;
    for i : List do
      if !found then
        if !(o.refill_valid & o.refill_from = list) then
          found := true;
        else
          list := (list + 1) % LISTS;
        end;
      end;
    end;
    candidate := o.cache[o.cache_count - 1];
    second := o.cache[o.cache_count - 2];
    if found
       & !(main_valid & main_bank = bank_of(candidate))
       & !(link_used & link_bank = bank_of(candidate))
       & !(refill_used & refill_bank = bank_of(candidate)) then
      spill_take := 2;
      assert s.ghost[candidate].owner = IN_CACHE & s.ghost[second].owner = IN_CACHE "spilled slot is not free";
      set_ghost(s.ghost[candidate], IN_LIST);
      set_ghost(s.ghost[second], IN_LIST);
      if o.lists[list].length > 0 then
        s.bank[candidate].next := o.lists[list].head;
      else
        undefine s.bank[candidate].next;
      end;
      s.bank[candidate].pair := second;
      undefine s.bank[candidate].sequence;
      s.lists[list].head := candidate;
      s.lists[list].length := o.lists[list].length + 1;
      s.spill_list := (list + 1) % LISTS;
      cover "slot spilled" true;
    end;
  end;

  -- FREE-POINTER CACHE
  assert enqueue_take + spill_take <= o.cache_count "cache pops overlap";
  remaining := o.cache_count - enqueue_take - spill_take;
  assert remaining + pushes <= CACHE_SIZE "free-pointer cache overflow";
  s.cache_count := remaining + pushes;
  for i : CacheIndex do
    if i < remaining then
      s.cache[i] := o.cache[i + enqueue_take];
    elsif i < remaining + pushes then
      s.cache[i] := push[i - remaining];
    else
      undefine s.cache[i];
    end;
  end;
  s.free_count := o.free_count - enqueue_take + (o.write.valid & o.write.dequeue ? 1 : 0)
                  + (o.write.valid & o.write.dequeue & o.write.free_reserved ? 1 : 0);

  -- ENQUEUE ISSUE AND DATA STAGE LOAD
  data_is_enqueue := o.data.valid & !o.data.dequeue;
  issue := !o.decision_valid
           & o.fifo_count > (data_is_enqueue ? 1 : 0)
           & !o.link.busy
           & (data_is_enqueue
              ? o.cache_count >= PAIR_LEVEL
              : (o.cache_count >= SINGLE_LEVEL | o.cache_count = o.free_count));
  assert !(issue & data_is_enqueue & enqueue_fail) "enqueue issued behind one that replays";
  cover "second enqueue right behind the first" issue & data_is_enqueue;
  undefine s.data;
  s.data.valid := false;
  if o.decision_valid then
    s.data.valid := true;
    s.data.dequeue := true;
    s.data.queue := o.decision_queue;
  elsif issue then
    s.data.valid := true;
    s.data.dequeue := false;
    s.data.queue := o.fifo[data_is_enqueue ? 1 : 0].queue;
    s.data.sequence := o.fifo[data_is_enqueue ? 1 : 0].sequence;
  end;

  -- SERVABLE FLAGS
  cover "dequeues held by a full cache"
    o.cache_count >= THROTTLE_LEVEL & exists i : Queue do s.backlogged[i] end;
  for i : Queue do
    s.servable[i] := s.backlogged[i]
                     & !(o.decision_valid & o.decision_queue = i)
                     & !(o.data.valid & o.data.dequeue & o.data.queue = i)
                     & !(s.link.busy & s.link.queue = i)
                     & o.cache_count < THROTTLE_LEVEL;
  end;

  -- SCHEDULER STAND-IN: DECISION AND START TAGS
  for i : Queue do
    if o.service_timer[i] > 0 then
      s.service_timer[i] := o.service_timer[i] - 1;
    end;
    if o.service_timer[i] = 1 then
      if o.backlogged[i] then
        assert !s.tagged[i] "head charged twice";
        s.tagged[i] := true;
      else
        s.tagged[i] := false;
      end;
    end;
    if o.backlogged[i] & !o.backlog_seen[i]
       & (!TAG_ACTIVATION_WAITS | o.service_timer[i] = 0) then
      assert !s.tagged[i] "head charged twice";
      s.tagged[i] := true;
    end;
    s.backlog_seen[i] := o.backlogged[i];
  end;
  undefine s.decision_queue;
  s.decision_valid := false;
  if dequeue_choice != QUEUES then
    s.decision_valid := true;
    s.decision_queue := dequeue_choice;
    s.tagged[dequeue_choice] := false;
    s.service_timer[dequeue_choice] := TAG_DELAY;
  end;

  -- INPUT FIFO ARRIVAL
  if enqueue_choice != QUEUES then
    s.fifo[s.fifo_count].queue := enqueue_choice;
    s.fifo[s.fifo_count].sequence := o.arrival[enqueue_choice];
    s.fifo_count := s.fifo_count + 1;
    s.arrival[enqueue_choice] := (o.arrival[enqueue_choice] + 1) % SEQUENCES;
  end;
end;
endruleset;

-- PROPERTIES
invariant "free count matches the free slots"
  s.free_count = free_slots();

invariant "every free slot is in exactly one free structure"
  free_side_exact();

invariant "every queue chain is exact when nothing is in flight"
  queues_exact();

liveness "the engine can always drain and refill its pool"
  s.fifo_count = 0 & !s.data.valid & !s.write.valid & !s.decision_valid & !s.link.busy
  & s.free_count = SLOTS
  & forall i : Queue do !s.backlogged[i] end;
