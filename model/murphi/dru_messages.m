-- SIZES

const
  FLOW_COUNT: 3;
  WAY_COUNT: 2;
  BANK_COUNT: 2;
  SLOT_COUNT: 2;
  BLOCK_COUNT: BANK_COUNT * SLOT_COUNT;
  CAND_DEPTH: 1;               -- below the design's 4, so that the credit binds
  PIPE_DEPTH: 4 * SLOT_COUNT;  -- alloc, link, promotion and release per slot

type
  flow_t: scalarset(FLOW_COUNT);
  way_t: 0..WAY_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  slot_t: 0..SLOT_COUNT - 1;
  block_t: 0..BLOCK_COUNT - 1;
  block_search_t: 0..BLOCK_COUNT;  -- BLOCK_COUNT when none is free
  way_search_t: 0..WAY_COUNT;

  -- The tag names a header in flight by its flow and the number of older headers of that flow not yet granted,
  -- which is unique and keeps the state space finite with unbounded traffic.
  header_t: record
    flow: flow_t;
    older: 0..BLOCK_COUNT - 1;
  end;

  command_kind_t: enum { ALLOC, LINK, RELEASE, PROMOTE };

  command_t: record
    kind: command_kind_t;
    slot: slot_t;
    head: boolean;       -- alloc only
    successor: block_t;  -- link only
  end;

  pipe_t: record
    count: 0..PIPE_DEPTH;
    entry: array [0..PIPE_DEPTH - 1] of command_t;
  end;

  queue_t: record
    count: 0..CAND_DEPTH;
    entry: array [0..CAND_DEPTH - 1] of slot_t;
  end;

  block_state_t: record
    busy: boolean;
    head: boolean;
    done: boolean;
    returned: boolean;
    offered: boolean;
    successor_valid: boolean;
    successor: block_t;
    data: header_t;
  end;

  bank_state_t: record
    block: array [slot_t] of block_state_t;
    cand_credits: 0..CAND_DEPTH;
  end;

  engine_t: record
    held: boolean;
    data: header_t;
  end;

-- TOP STATE

var
  flow_valid: array [way_t] of boolean;
  flow_key: array [way_t] of flow_t;
  flow_tail: array [way_t] of block_t;
  is_tail: array [block_t] of boolean;
  free: array [block_t] of boolean;
  last_bank: bank_t;
  desc_way: array [block_t] of way_t;
  commit_valid: boolean;
  commit_flow: flow_t;
  cand_queue: array [bank_t] of queue_t;

-- COMMAND PIPES AND BANKS

  pipe: array [bank_t] of pipe_t;
  bank: array [bank_t] of bank_state_t;

-- ENGINES AND REFERENCE

  engine: array [block_t] of engine_t;
  owner: array [block_t] of header_t;
  granted: array [block_t] of boolean;

-- BLOCK NUMBERS

function bank_of(b: block_t): bank_t;
begin
  return b / SLOT_COUNT;
end;

function slot_of(b: block_t): slot_t;
begin
  return b % SLOT_COUNT;
end;

function block_of(k: bank_t; s: slot_t): block_t;
begin
  return k * SLOT_COUNT + s;
end;

-- FREE LIST

function next_block(): block_search_t;
var
  k: bank_t;
  found: block_search_t;
begin
  found := BLOCK_COUNT;
  for i: 1..BANK_COUNT do
    k := (last_bank + i) % BANK_COUNT;
    if found = BLOCK_COUNT then
      for s: slot_t do
        if found = BLOCK_COUNT & free[block_of(k, s)] then
          found := block_of(k, s);
        end;
      end;
    end;
  end;
  return found;
end;

-- FLOW TABLE

function hit_way(f: flow_t): way_search_t;
var
  found: way_search_t;
begin
  found := WAY_COUNT;
  for w: way_t do
    if found = WAY_COUNT & flow_valid[w] & flow_key[w] = f then
      found := w;
    end;
  end;
  return found;
end;

function free_way(): way_search_t;
var
  found: way_search_t;
begin
  found := WAY_COUNT;
  for w: way_t do
    if found = WAY_COUNT & !flow_valid[w] then
      found := w;
    end;
  end;
  return found;
end;

function in_flight(f: flow_t): 0..BLOCK_COUNT;
var
  n: 0..BLOCK_COUNT;
begin
  n := 0;
  for b: block_t do
    if !free[b] & !granted[b] & owner[b].flow = f then
      n := n + 1;
    end;
  end;
  return n;
end;

-- PIPE HELPERS

procedure send(k: bank_t; c: command_t);
begin
  assert pipe[k].count < PIPE_DEPTH "command pipe overflow";
  pipe[k].entry[pipe[k].count] := c;
  pipe[k].count := pipe[k].count + 1;
end;

procedure pop(k: bank_t);
begin
  for i: 0..PIPE_DEPTH - 2 do
    if i + 1 < pipe[k].count then
      pipe[k].entry[i] := pipe[k].entry[i + 1];
    end;
  end;
  pipe[k].count := pipe[k].count - 1;
  undefine pipe[k].entry[pipe[k].count];
end;

function alloc_pending(b: block_t): boolean;
begin
  for i: 0..PIPE_DEPTH - 1 do
    if i < pipe[bank_of(b)].count then
      if pipe[bank_of(b)].entry[i].kind = ALLOC & pipe[bank_of(b)].entry[i].slot = slot_of(b) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure send_alloc(b: block_t; head: boolean);
var
  c: command_t;
begin
  undefine c;
  c.kind := ALLOC;
  c.slot := slot_of(b);
  c.head := head;
  send(bank_of(b), c);
end;

procedure send_link(t: block_t; n: block_t);
var
  c: command_t;
begin
  undefine c;
  c.kind := LINK;
  c.slot := slot_of(t);
  c.successor := n;
  send(bank_of(t), c);
end;

procedure send_slot(kind: command_kind_t; b: block_t);
var
  c: command_t;
begin
  undefine c;
  c.kind := kind;
  c.slot := slot_of(b);
  send(bank_of(b), c);
end;

-- EGRESS REFERENCE

-- Every copy of a younger tag of the flow moves up by one. Granted headers keep zero.
procedure retire_tag(f: flow_t);
begin
  for b: block_t do
    if !free[b] & owner[b].flow = f & owner[b].older > 0 then
      owner[b].older := owner[b].older - 1;
    end;
    if engine[b].held & engine[b].data.flow = f & engine[b].data.older > 0 then
      engine[b].data.older := engine[b].data.older - 1;
    end;
  end;
  for k: bank_t do
    for s: slot_t do
      if bank[k].block[s].returned & bank[k].block[s].data.flow = f & bank[k].block[s].data.older > 0 then
        bank[k].block[s].data.older := bank[k].block[s].data.older - 1;
      end;
    end;
  end;
end;

-- RESET

startstate "reset"
begin
  for w: way_t do
    flow_valid[w] := false;
    undefine flow_key[w];
    undefine flow_tail[w];
  end;
  for b: block_t do
    is_tail[b] := false;
    free[b] := true;
    undefine desc_way[b];
    engine[b].held := false;
    undefine engine[b].data;
    undefine owner[b];
    granted[b] := false;
  end;
  last_bank := BANK_COUNT - 1;
  commit_valid := false;
  undefine commit_flow;
  for k: bank_t do
    cand_queue[k].count := 0;
    undefine cand_queue[k].entry;
    pipe[k].count := 0;
    undefine pipe[k].entry;
    bank[k].cand_credits := CAND_DEPTH;
    for s: slot_t do
      bank[k].block[s].busy := false;
      bank[k].block[s].head := false;
      bank[k].block[s].done := false;
      bank[k].block[s].returned := false;
      bank[k].block[s].offered := false;
      bank[k].block[s].successor_valid := false;
      undefine bank[k].block[s].successor;
      undefine bank[k].block[s].data;
    end;
  end;
end;

-- INGRESS

ruleset f: flow_t do
  rule "header arrives"
    !commit_valid
  ==>
  begin
    commit_valid := true;
    commit_flow := f;
  end;
end;

-- COMMIT

rule "commit"
  commit_valid & next_block() != BLOCK_COUNT & (hit_way(commit_flow) != WAY_COUNT | free_way() != WAY_COUNT)
==>
var
  n: block_t;
  w: way_t;
  t: block_t;
  miss: boolean;
begin
  n := next_block();
  miss := hit_way(commit_flow) = WAY_COUNT;

  if miss then
    w := free_way();
    flow_valid[w] := true;
    flow_key[w] := commit_flow;
  else
    w := hit_way(commit_flow);
    t := flow_tail[w];
    assert is_tail[t] & !free[t] "hit on a tail that is not live";
    is_tail[t] := false;
    send_link(t, n);
  end;
  flow_tail[w] := n;

  is_tail[n] := true;
  owner[n].flow := commit_flow;
  owner[n].older := in_flight(commit_flow);
  free[n] := false;
  last_bank := bank_of(n);
  desc_way[n] := w;
  send_alloc(n, miss);

  engine[n].held := true;
  engine[n].data := owner[n];

  commit_valid := false;
  undefine commit_flow;
end;

-- ENGINE RETURNS

-- A return cannot reach the bank before the alloc of its block, because the alloc takes effect two cycles after
-- the commit and the last return beat is written at least eight cycles after it.
ruleset b: block_t do
  rule "engine returns"
    engine[b].held & !alloc_pending(b)
  ==>
  begin
    alias blk: bank[bank_of(b)].block[slot_of(b)] do
      assert blk.busy & !blk.returned "return to a block that is not waiting for one";
      blk.returned := true;
      blk.done := true;
      blk.data := engine[b].data;
    end;
    engine[b].held := false;
    undefine engine[b].data;
  end;
end;

-- BANK COMMANDS

ruleset k: bank_t do
  rule "bank takes command"
    pipe[k].count > 0
  ==>
  var
    c: command_t;
    b: block_t;
  begin
    c := pipe[k].entry[0];
    pop(k);
    b := block_of(k, c.slot);

    alias blk: bank[k].block[c.slot] do
      switch c.kind
      case ALLOC:
        assert !blk.busy "alloc of a busy block";
        blk.busy := true;
        blk.head := c.head;
        blk.done := false;
        blk.returned := false;
        blk.offered := false;
        blk.successor_valid := false;

      case LINK:
        assert blk.busy "link to a free block";
        assert !blk.successor_valid "second link to one block";
        blk.successor_valid := true;
        blk.successor := c.successor;

      case PROMOTE:
        assert blk.busy "promotion of a free block";
        assert !blk.head "promotion of a head block";
        blk.head := true;

      case RELEASE:
        assert blk.busy & blk.head & blk.done & blk.offered "release of a block that is not an offered head";

        assert blk.data = owner[b] "egress data is not the header of the block";

        -- The promotion goes through the top into the successor's pipe. Commands that the top issues meanwhile
        -- are covered by letting this rule wait.
        if blk.successor_valid then
          send_slot(PROMOTE, blk.successor);
        end;

        blk.busy := false;
        blk.head := false;
        blk.done := false;
        blk.returned := false;
        blk.offered := false;
        blk.successor_valid := false;
        undefine blk.successor;
        undefine blk.data;

        -- block back on the free list
        free[b] := true;
        undefine desc_way[b];
        undefine owner[b];
        granted[b] := false;
      end;
    end;
  end;
end;

-- CANDIDATES

ruleset k: bank_t; s: slot_t do
  rule "bank offers candidate"
    bank[k].cand_credits > 0
    & bank[k].block[s].busy & bank[k].block[s].head & bank[k].block[s].done & !bank[k].block[s].offered
  ==>
  begin
    assert cand_queue[k].count < CAND_DEPTH "candidate queue overflow";
    bank[k].block[s].offered := true;
    bank[k].cand_credits := bank[k].cand_credits - 1;
    cand_queue[k].entry[cand_queue[k].count] := s;
    cand_queue[k].count := cand_queue[k].count + 1;
  end;
end;

-- RELEASE ARBITER

-- The descriptor is read two cycles ahead of the grant. It cannot change meanwhile, so one rule does both.
ruleset k: bank_t do
  rule "grant"
    cand_queue[k].count > 0
  ==>
  var
    g: block_t;
    w: way_t;
  begin
    g := block_of(k, cand_queue[k].entry[0]);
    for i: 0..CAND_DEPTH - 1 do
      if i + 1 < cand_queue[k].count then
        cand_queue[k].entry[i] := cand_queue[k].entry[i + 1];
      end;
    end;
    cand_queue[k].count := cand_queue[k].count - 1;
    undefine cand_queue[k].entry[cand_queue[k].count];
    bank[k].cand_credits := bank[k].cand_credits + 1;

    -- Every bank takes seven cycles from grant to egress and the egress buffer is in order, so the grant fixes
    -- the egress order.
    assert owner[g].older = 0 "header leaves ahead of an older one of its flow";
    granted[g] := true;
    retire_tag(owner[g].flow);

    w := desc_way[g];
    if is_tail[g] then
      assert flow_valid[w] & flow_tail[w] = g "descriptor does not name the flow of the tail";
      flow_valid[w] := false;
      undefine flow_key[w];
      undefine flow_tail[w];
      is_tail[g] := false;
    end;
    send_slot(RELEASE, g);
  end;
end;

-- OWNERSHIP

function referenced(b: block_t): boolean;
begin
  for w: way_t do
    if flow_valid[w] then
      if flow_tail[w] = b then return true; end;
    end;
  end;
  if is_tail[b] | engine[b].held then return true; end;
  for k: bank_t do
    for i: 0..CAND_DEPTH - 1 do
      if i < cand_queue[k].count then
        if block_of(k, cand_queue[k].entry[i]) = b then return true; end;
      end;
    end;
    for i: 0..PIPE_DEPTH - 1 do
      if i < pipe[k].count then
        if block_of(k, pipe[k].entry[i].slot) = b then return true; end;
        if pipe[k].entry[i].kind = LINK then
          if pipe[k].entry[i].successor = b then return true; end;
        end;
      end;
    end;
    for s: slot_t do
      if bank[k].block[s].successor_valid then
        if bank[k].block[s].successor = b then return true; end;
      end;
    end;
  end;
  return bank[bank_of(b)].block[slot_of(b)].busy;
end;

function successor_links(b: block_t): 0..BLOCK_COUNT;
var
  n: 0..BLOCK_COUNT;
begin
  n := 0;
  for k: bank_t do
    for s: slot_t do
      if bank[k].block[s].successor_valid then
        if bank[k].block[s].successor = b then n := n + 1; end;
      end;
    end;
    for i: 0..PIPE_DEPTH - 1 do
      if i < pipe[k].count then
        if pipe[k].entry[i].kind = LINK then
          if pipe[k].entry[i].successor = b then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "a free block is not referenced"
  forall b: block_t do free[b] -> !referenced(b) end;

invariant "a block has at most one predecessor"
  forall b: block_t do successor_links(b) <= 1 end;

invariant "is_tail marks exactly the tails of valid ways"
  forall b: block_t do
    is_tail[b] = exists w: way_t do flow_valid[w] & flow_tail[w] = b end
  end;

invariant "a flow has at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & flow_valid[v] & flow_valid[w]) -> flow_key[v] != flow_key[w]
  end end;

invariant "a tail is the youngest header of its flow"
  forall w: way_t do
    flow_valid[w] -> owner[flow_tail[w]].flow = flow_key[w]
                     & owner[flow_tail[w]].older + 1 = in_flight(flow_key[w])
  end;

-- PROGRESS

liveness "every block comes back"
  forall b: block_t do free[b] end;

cover "no free block with a header waiting" commit_valid & forall b: block_t do !free[b] end;
cover "candidate held back for want of a credit"
  exists k: bank_t do exists s: slot_t do
    bank[k].cand_credits = 0 & bank[k].block[s].busy & bank[k].block[s].head & bank[k].block[s].done
    & !bank[k].block[s].offered
  end end;
cover "link and release of one block in one pipe"
  exists k: bank_t do exists i: 0..PIPE_DEPTH - 2 do
    i + 1 < pipe[k].count & pipe[k].entry[i].kind = LINK & pipe[k].entry[i + 1].kind = RELEASE
    & pipe[k].entry[i].slot = pipe[k].entry[i + 1].slot
  end end;
cover "alloc and promotion of one block in one pipe"
  exists k: bank_t do exists i: 0..PIPE_DEPTH - 2 do
    i + 1 < pipe[k].count & pipe[k].entry[i].kind = ALLOC & pipe[k].entry[i + 1].kind = PROMOTE
    & pipe[k].entry[i].slot = pipe[k].entry[i + 1].slot
  end end;
cover "set full" flow_valid[0] & flow_valid[1] & commit_valid & hit_way(commit_flow) = WAY_COUNT;
cover "flow starts again before its last release reaches the bank"
  exists b: block_t do exists w: way_t do
    granted[b] & flow_valid[w] & flow_key[w] = owner[b].flow
  end end;
