-- Biberach-NHT lookup pipeline, cycle by cycle, at reduced size

const
  PIPES: 2;
  BANKS: 2;
  OFFSETS: 2;
  QUEUE_DEPTH: 2;
  CREDITS: 2;

  -- 2 adds a register on the pop return, the timing fallback with a three-cycle credit loop
  POP_STAGES: 1;

  TABLE_PERIOD: 8;
  TABLE_SLOTS_IN_WAIT: 1;
  WAIT_BOUND: 2 + 3 * (PIPES - 1) + TABLE_SLOTS_IN_WAIT;
  RELEASE: WAIT_BOUND + 4;
  SLOTS: RELEASE - 2;
  STAMP_RANGE: 32;

  -- idle, two entries of bank 0, one of bank 1
  OFFER_CHOICES: 4;
  OFFER_SPACE: OFFER_CHOICES * OFFER_CHOICES;

type
  Pipe: 0..PIPES - 1;
  Bank: 0..BANKS - 1;
  Offset: 0..OFFSETS - 1;
  Slot: 0..SLOTS - 1;
  Credit: 0..CREDITS;
  Fill: 0..QUEUE_DEPTH;
  Age: 0..WAIT_BOUND;

  -- The age replaces the accept stamp. Oldest-first on ages gives the same
  -- winner as the stamp compare while ages differ by less than STAMP_RANGE / 2.
  Request: record
    valid: boolean;
    bank: Bank;
    offset: Offset;
    tag: Slot;
    age: Age;
  end;

  Queue: record
    fill: Fill;
    entry: array [0..QUEUE_DEPTH - 1] of Request;
  end;

  Candidate: record
    valid: boolean;
    queued: boolean;
    request: Request;
  end;

  QueueTable: array [Bank] of array [Pipe] of Queue;
  PopTable: array [Bank] of array [Pipe] of boolean;
  RequestTable: array [Pipe] of Request;
  ReadyTable: array [Pipe] of boolean;
  CreditTable: array [Pipe] of array [Bank] of Credit;

var
  slot_now: Slot;
  ready: ReadyTable;
  held: RequestTable;
  bus: RequestTable;
  credit: CreditTable;
  queue: QueueTable;
  pop: PopTable;
  pop_late: PopTable;

-- functions

function OfferOf(offers: 0..OFFER_SPACE - 1; p: Pipe): 0..OFFER_CHOICES - 1;
var
  rest: 0..OFFER_SPACE - 1;
begin
  rest := offers;
  for q: Pipe do
    if q = p then
      return rest % OFFER_CHOICES;
    end;
    rest := rest / OFFER_CHOICES;
  end;
  return 0;
end;

function PopIn(b: Bank; p: Pipe): boolean;
begin
  if POP_STAGES = 1 then
    return pop[b][p];
  else
    return pop_late[b][p];
  end;
end;

function CreditAvailable(p: Pipe; b: Bank): boolean;
begin
  return credit[p][b] != 0 | PopIn(b, p);
end;

function Arriving(p: Pipe; b: Bank): boolean;
begin
  if bus[p].valid then
    return bus[p].bank = b;
  end;
  return false;
end;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure GrowOlder(var request: Request);
begin
  assert request.age < WAIT_BOUND "request waits past the bound";
  request.age := request.age + 1;
end;

procedure Enqueue(var target: Queue; request: Request);
begin
  assert target.fill < QUEUE_DEPTH "queue overflow";
  target.entry[target.fill] := request;
  target.fill := target.fill + 1;
end;

procedure Dequeue(var target: Queue);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    target.entry[i] := target.entry[i + 1];
  end;
  ClearRequest(target.entry[QUEUE_DEPTH - 1]);
  target.fill := target.fill - 1;
end;

-- where a read granted at this edge lands in the reorder buffer

procedure ReorderBuffer(request: Request);
var
  write_edge: 0..WAIT_BOUND + 3;
  release_slot: Slot;
begin
  write_edge := request.age + 3;
  assert write_edge <= RELEASE - 1 "data slot written after its release";
  release_slot := (slot_now + 2 * SLOTS - 1 - request.age) % SLOTS;
  assert release_slot = request.tag "release reads another slot";
end;

-- bank queues, arbiter and read

procedure Banks(table: 0..BANKS; var next_queue: QueueTable; var next_pop: PopTable);
var
  candidate: array [Pipe] of Candidate;
  winner: 0..PIPES;
  served: boolean;
  served_tag: array [Pipe] of 0..SLOTS;
begin
  for p: Pipe do
    served_tag[p] := SLOTS;
  end;

  for b: Bank do
    next_queue[b] := queue[b];
    for p: Pipe do
      next_pop[b][p] := false;
    end;

    -- candidates
    for p: Pipe do
      undefine candidate[p];
      candidate[p].valid := false;
      if queue[b][p].fill > 0 then
        candidate[p].valid := true;
        candidate[p].queued := true;
        candidate[p].request := queue[b][p].entry[0];
      elsif Arriving(p, b) then
        candidate[p].valid := true;
        candidate[p].queued := false;
        candidate[p].request := bus[p];
      end;
    end;

    -- oldest first, ties to the lower pipe
    winner := PIPES;
    if table != b then
      for p: Pipe do
        if candidate[p].valid then
          if winner = PIPES then
            winner := p;
          elsif candidate[p].request.age > candidate[winner].request.age then
            winner := p;
          end;
        end;
      end;
    end;

    -- grant, combine and pop
    for p: Pipe do
      served := false;
      if winner != PIPES & candidate[p].valid then
        served := candidate[p].request.offset = candidate[winner].request.offset;
      end;

      if served then
        next_pop[b][p] := true;
        assert served_tag[p] != candidate[p].request.tag "two banks write one data slot in one cycle";
        served_tag[p] := candidate[p].request.tag;
        cover "request granted after a wait of four cycles" candidate[p].request.age = 4;
        if p != winner then
          cover "read combined across pipes" true;
        end;
        ReorderBuffer(candidate[p].request);

        if candidate[p].queued then
          Dequeue(next_queue[b][p]);
        end;
      end;

      if Arriving(p, b) & !(served & !candidate[p].queued) then
        Enqueue(next_queue[b][p], bus[p]);
      end;
    end;

    -- everyone still waiting gets one cycle older
    for p: Pipe do
      for i: 0..QUEUE_DEPTH - 1 do
        if i < next_queue[b][p].fill then
          GrowOlder(next_queue[b][p].entry[i]);
        end;
      end;
    end;
  end;
end;

-- ingress registers, credits and ready

procedure Ingress(offers: 0..OFFER_SPACE - 1;
                  var next_held: RequestTable; var next_bus: RequestTable;
                  var next_ready: ReadyTable; var next_credit: CreditTable);
var
  offer: 0..OFFER_CHOICES - 1;
  request: Request;
  take: array [Bank] of boolean;
  queued: 0..QUEUE_DEPTH + 1;
  level: 0..CREDITS + 1;
begin
  for p: Pipe do
    ClearRequest(next_held[p]);
    ClearRequest(next_bus[p]);
    ClearRequest(request);
    for b: Bank do
      take[b] := false;
    end;

    -- accept or retry
    offer := OfferOf(offers, p);
    if held[p].valid then
      request := held[p];
      GrowOlder(request);
    elsif ready[p] & offer != 0 then
      request.valid := true;
      request.bank := (offer - 1) / OFFSETS;
      request.offset := (offer - 1) % OFFSETS;
      request.tag := slot_now;
      request.age := 0;
    end;

    -- credit check
    if request.valid then
      if CreditAvailable(p, request.bank) then
        take[request.bank] := true;
        next_bus[p] := request;
      else
        queued := queue[request.bank][p].fill;
        if Arriving(p, request.bank) then
          queued := queued + 1;
        end;
        assert queued = QUEUE_DEPTH "hold while the addressed queue has room";
        next_held[p] := request;
      end;
    end;

    next_ready[p] := !next_held[p].valid;

    -- credit counters
    for b: Bank do
      level := credit[p][b];
      if PopIn(b, p) then
        level := level + 1;
      end;
      if take[b] then
        assert level > 0 "credit taken from an empty counter";
        level := level - 1;
      end;
      assert level <= CREDITS "credit counter overflow";
      next_credit[p][b] := level;
    end;
  end;
end;

-- one clock edge

procedure Clock(offers: 0..OFFER_SPACE - 1; table: 0..BANKS);
var
  next_held: RequestTable;
  next_bus: RequestTable;
  next_ready: ReadyTable;
  next_credit: CreditTable;
  next_queue: QueueTable;
  next_pop: PopTable;
begin
  Banks(table, next_queue, next_pop);

  Ingress(offers, next_held, next_bus, next_ready, next_credit);

  for b: Bank do
    queue[b] := next_queue[b];
    for p: Pipe do
      if POP_STAGES = 2 then
        pop_late[b][p] := pop[b][p];
      end;
      pop[b][p] := next_pop[b][p];
    end;
  end;
  held := next_held;
  bus := next_bus;
  ready := next_ready;
  credit := next_credit;
  slot_now := (slot_now + 1) % SLOTS;
end;

-- reset state

startstate "reset"
begin
  assert SLOTS % TABLE_PERIOD = 0 "table period must divide the slot count";
  assert 2 * (WAIT_BOUND + 1) <= STAMP_RANGE "stamps too narrow for the ages in flight";
  slot_now := 0;
  for p: Pipe do
    ready[p] := true;
    ClearRequest(held[p]);
    ClearRequest(bus[p]);
    for b: Bank do
      credit[p][b] := CREDITS;
    end;
  end;
  for b: Bank do
    for p: Pipe do
      queue[b][p].fill := 0;
      for i: 0..QUEUE_DEPTH - 1 do
        ClearRequest(queue[b][p].entry[i]);
      end;
      pop[b][p] := false;
      if POP_STAGES = 2 then
        pop_late[b][p] := false;
      else
        undefine pop_late[b][p];
      end;
    end;
  end;
end;

-- offers and table command of one cycle

ruleset offers: 0..OFFER_SPACE - 1; table: 0..BANKS do
  rule "clock"
    table = BANKS | slot_now % TABLE_PERIOD = 0
  ==>
  begin
    Clock(offers, table);
  end;
end;

-- properties

invariant "credits match requests in flight"
  forall p: Pipe do
    forall b: Bank do
      credit[p][b] + queue[b][p].fill
        + (Arriving(p, b) ? 1 : 0)
        + (pop[b][p] ? 1 : 0)
        + ((POP_STAGES = 2) ? (pop_late[b][p] ? 1 : 0) : 0)
        = CREDITS
    end
  end;

liveness "pipeline drains"
  forall p: Pipe do
    ready[p] & !bus[p].valid & forall b: Bank do queue[b][p].fill = 0 end
  end;

cover "request held"
  exists p: Pipe do held[p].valid end;
