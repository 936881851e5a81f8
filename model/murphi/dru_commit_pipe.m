-- SIZES

const
  SET_COUNT: 2;
  MEMBER_COUNT: 2;  -- flows per set
  WAY_COUNT: 2;     -- one flow SRAM row
  BLOCK_COUNT: 3;
  STAGE_COUNT: 4;   -- west, read, compare, commit

type
  set_t: 0..SET_COUNT - 1;
  member_t: scalarset(MEMBER_COUNT);

  flow_t: record
    set: set_t;
    member: member_t;
  end;

  way_t: 0..WAY_COUNT - 1;
  way_search_t: 0..WAY_COUNT;
  block_t: 0..BLOCK_COUNT - 1;
  block_search_t: 0..BLOCK_COUNT;  -- BLOCK_COUNT for none
  age_t: 0..STAGE_COUNT - 1;

  entry_t: record
    key: member_t;
    tail: block_t;
  end;

  row_t: array [way_t] of entry_t;

  -- Age counts the older headers in the pipeline, so commit order can be checked without a sequence number.
  stage_t: record
    valid: boolean;
    flow: flow_t;
    age: age_t;
    row: row_t;
    match: array [way_t] of boolean;
  end;

  block_state_t: record
    busy: boolean;
    flow: flow_t;
    older: 0..BLOCK_COUNT - 1;
    head: boolean;
    successor: block_search_t;
  end;

-- TOP STATE

var
  read_cycle: boolean;  -- phase A
  west: stage_t;
  read: stage_t;
  compare: stage_t;
  commit: stage_t;

  sram: array [set_t] of row_t;
  flow_valid: array [set_t] of array [way_t] of boolean;
  last_valid: boolean;
  last_set: set_t;
  last_row: row_t;
  is_tail: array [block_t] of boolean;
  desc_set: array [block_t] of set_t;
  desc_way: array [block_t] of way_t;

-- RELEASE SIDE REFERENCE

  block: array [block_t] of block_state_t;

-- HELPERS

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function key_match(e: entry_t; f: flow_t): boolean;
begin
  if isundefined(e.key) then
    return false;
  end;
  return e.key = f.member;
end;

function next_block(): block_search_t;
begin
  for b: block_t do
    if !block[b].busy then
      return b;
    end;
  end;
  return BLOCK_COUNT;
end;

function occupancy(): 0..STAGE_COUNT;
var
  n: 0..STAGE_COUNT;
begin
  n := 0;
  if west.valid then n := n + 1; end;
  if read.valid then n := n + 1; end;
  if compare.valid then n := n + 1; end;
  if commit.valid then n := n + 1; end;
  return n;
end;

function in_flight(s: set_t; m: member_t): 0..BLOCK_COUNT;
var
  n: 0..BLOCK_COUNT;
begin
  n := 0;
  for b: block_t do
    if block[b].busy then
      if block[b].flow.set = s & block[b].flow.member = m then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure younger(var s: stage_t);
begin
  if s.valid then
    s.age := s.age - 1;
  end;
end;

-- RESET

startstate "reset"
begin
  read_cycle := true;
  clear_stage(west);
  clear_stage(read);
  clear_stage(compare);
  clear_stage(commit);
  undefine sram;
  undefine last_set;
  undefine last_row;
  last_valid := false;
  for s: set_t do
    for w: way_t do
      flow_valid[s][w] := false;
    end;
  end;
  for b: block_t do
    is_tail[b] := false;
    undefine desc_set[b];
    undefine desc_way[b];
    undefine block[b];
    block[b].busy := false;
  end;
end;

-- INGRESS

procedure ingress(arrive: boolean; f: flow_t);
begin
  if arrive & !west.valid then
    west.valid := true;
    west.flow := f;
    west.age := occupancy() - 1;
  end;
end;

-- GRANT

function grantable(g: block_t): boolean;
begin
  return block[g].busy & block[g].head;
end;

-- Promotion and freeing take effect at the grant. The design does both some cycles later, which only removes
-- interleavings.
procedure grant(g: block_t);
var
  f: flow_t;
  next: block_search_t;
begin
  f := block[g].flow;
  assert block[g].older = 0 "header leaves ahead of an older one of its flow";

  if is_tail[g] then
    alias s: desc_set[g]; w: desc_way[g] do
      assert flow_valid[s][w] & sram[s][w].tail = g "descriptor does not name the flow of the tail";
      flow_valid[s][w] := false;

      -- A way with its valid bit clear is a don't-care. Copies already in the stages keep the old entry.
      undefine sram[s][w];
      if last_valid & last_set = s then
        undefine last_row[w];
      end;
    end;
    is_tail[g] := false;
  end;

  next := block[g].successor;
  if next != BLOCK_COUNT then
    block[next].head := true;
  end;
  undefine block[g];
  block[g].busy := false;
  undefine desc_set[g];
  undefine desc_way[g];

  for b: block_t do
    if block[b].busy then
      if block[b].flow = f then
        block[b].older := block[b].older - 1;
      end;
    end;
  end;
end;

-- READ CYCLE

procedure read_cycle_step(g: block_search_t; arrive: boolean; f: flow_t);
begin
  -- compare with bypass
  if compare.valid & last_valid then
    if last_set = compare.flow.set then
      compare.row := last_row;
    end;
  end;
  if compare.valid & !commit.valid then
    commit := compare;
    for w: way_t do
      commit.match[w] := key_match(compare.row[w], compare.flow);
    end;
    clear_stage(compare);
  end;

  if g != BLOCK_COUNT then
    grant(g);
  end;

  -- flow SRAM read
  if read.valid then
    read.row := sram[read.flow.set];
  elsif west.valid then
    read := west;
    read.row := sram[west.flow.set];
    clear_stage(west);
  end;

  ingress(arrive, f);
  read_cycle := false;
end;

ruleset g: block_search_t do
  rule "read cycle"
    read_cycle & (g = BLOCK_COUNT | grantable(g))
  ==>
  var
    none: flow_t;
  begin
    undefine none;
    read_cycle_step(g, false, none);
  end;
end;

ruleset g: block_search_t; s: set_t; m: member_t do
  rule "read cycle with header"
    read_cycle & (g = BLOCK_COUNT | grantable(g))
  ==>
  var
    f: flow_t;
  begin
    f.set := s;
    f.member := m;
    read_cycle_step(g, true, f);
  end;
end;

-- COMMIT CYCLE

procedure commit_header(w: way_t; n: block_t; hit: boolean);
var
  t: block_t;
  s: set_t;
begin
  s := commit.flow.set;
  assert commit.age = 0 "header commits before an older one";
  for v: way_t do
    if flow_valid[s][v] then
      assert commit.row[v] = sram[s][v] "commit sees a stale flow row";
    end;
  end;

  if hit then
    t := commit.row[w].tail;
    assert block[t].busy & is_tail[t] & block[t].successor = BLOCK_COUNT "hit on a tail that is not live";
    is_tail[t] := false;
    block[t].successor := n;
  end;

  -- row write merged with the change
  commit.row[w].key := commit.flow.member;
  commit.row[w].tail := n;
  for v: way_t do
    if v != w & !flow_valid[s][v] then
      undefine commit.row[v];
    end;
  end;
  sram[s] := commit.row;
  last_valid := true;
  last_set := s;
  last_row := commit.row;
  flow_valid[s][w] := true;

  is_tail[n] := true;
  desc_set[n] := s;
  desc_way[n] := w;
  block[n].busy := true;
  block[n].flow := commit.flow;
  block[n].older := in_flight(s, commit.flow.member) - 1;
  block[n].head := !hit;
  block[n].successor := BLOCK_COUNT;

  clear_stage(commit);
  younger(west);
  younger(read);
  younger(compare);
end;

procedure commit_cycle_step(ready: boolean; arrive: boolean; f: flow_t);
var
  hit_way: way_search_t;
  free_way: way_search_t;
  n: block_search_t;
begin
  -- hit or miss on the valid bits of this cycle
  if commit.valid then
    hit_way := WAY_COUNT;
    free_way := WAY_COUNT;
    for w: way_t do
      if hit_way = WAY_COUNT & commit.match[w] & flow_valid[commit.flow.set][w] then
        hit_way := w;
      end;
      if free_way = WAY_COUNT & !flow_valid[commit.flow.set][w] then
        free_way := w;
      end;
    end;
    n := next_block();

    if ready & n != BLOCK_COUNT then
      if hit_way != WAY_COUNT then
        commit_header(hit_way, n, true);
      elsif free_way != WAY_COUNT then
        commit_header(free_way, n, false);
      end;
    end;
  end;

  -- read stage into compare
  if read.valid & !compare.valid then
    compare := read;
    clear_stage(read);
  end;

  ingress(arrive, f);
  read_cycle := true;
end;

-- Ready stands for an eligible engine and the second beat in place.
ruleset ready: boolean do
  rule "commit cycle"
    !read_cycle
  ==>
  var
    none: flow_t;
  begin
    undefine none;
    commit_cycle_step(ready, false, none);
  end;
end;

ruleset ready: boolean; s: set_t; m: member_t do
  rule "commit cycle with header"
    !read_cycle
  ==>
  var
    f: flow_t;
  begin
    f.set := s;
    f.member := m;
    commit_cycle_step(ready, true, f);
  end;
end;

-- OWNERSHIP

invariant "a flow has at most one way"
  forall s: set_t do forall v: way_t do forall w: way_t do
    (v != w & flow_valid[s][v] & flow_valid[s][w]) -> sram[s][v].key != sram[s][w].key
  end end end;

invariant "is_tail marks exactly the tails of valid ways"
  forall b: block_t do
    is_tail[b] = exists s: set_t do exists w: way_t do flow_valid[s][w] & sram[s][w].tail = b end end
  end;

invariant "a tail is the youngest live header of its flow"
  forall s: set_t do forall w: way_t do
    flow_valid[s][w] -> block[sram[s][w].tail].busy
                        & block[sram[s][w].tail].flow.set = s
                        & block[sram[s][w].tail].flow.member = sram[s][w].key
                        & block[sram[s][w].tail].older + 1 = in_flight(s, sram[s][w].key)
  end end;

invariant "a free block is not referenced"
  forall b: block_t do
    !block[b].busy -> !is_tail[b]
                      & forall c: block_t do block[c].busy -> block[c].successor != b end
  end;

-- PROGRESS

liveness "the pipeline drains and every block comes back"
  occupancy() = 0 & forall b: block_t do !block[b].busy end;

-- RACES

function tail_of(f: flow_t): block_search_t;
begin
  for w: way_t do
    if flow_valid[f.set][w] then
      if sram[f.set][w].key = f.member then
        return sram[f.set][w].tail;
      end;
    end;
  end;
  return BLOCK_COUNT;
end;

function tail_grantable(s: stage_t): boolean;
var
  t: block_search_t;
begin
  if !s.valid | !read_cycle then
    return false;
  end;
  t := tail_of(s.flow);
  if t = BLOCK_COUNT then
    return false;
  end;
  return block[t].head;
end;

function row_differs(a: row_t; b: row_t): boolean;
begin
  for w: way_t do
    if isundefined(a[w].key) != isundefined(b[w].key) then return true; end;
    if !isundefined(a[w].key) then
      if a[w].key != b[w].key | a[w].tail != b[w].tail then return true; end;
    end;
  end;
  return false;
end;

cover "tail grantable with its flow in west" tail_grantable(west);
cover "tail grantable with its flow in read" tail_grantable(read);
cover "tail grantable with its flow in compare" tail_grantable(compare);
cover "tail grantable with its flow in commit" tail_grantable(commit);
cover "bypass changes a row"
  read_cycle & compare.valid & last_valid & last_set = compare.flow.set & row_differs(compare.row, last_row);
cover "read stage reads again" read_cycle & read.valid;
-- A set can fill only when more flows hash to it than it has ways.
cover "full set"
  MEMBER_COUNT <= WAY_COUNT
  | !read_cycle & commit.valid & flow_valid[commit.flow.set][0] & flow_valid[commit.flow.set][1]
  & !commit.match[0] & !commit.match[1];
