-- SIZES

const
  ROW_COUNT: 2;     -- rows per flow SRAM
  WAY_COUNT: 2;     -- ways per row
  FLOW_COUNT: 3;
  BLOCK_COUNT: 3;
  STAGE_COUNT: 4;   -- west, read, compare, commit

  -- Bit f gives the row of flow f in that SRAM. Flows 0 and 1 hash to row 0 of both SRAMs and share all four
  -- ways, and flow 2 hashes to row 0 of SRAM A and row 1 of SRAM B.
  FLOW_ROWS_A: 0;
  FLOW_ROWS_B: 4;

type
  sram_t: 0..1;  -- 0 is SRAM A (u_flow_lo), 1 is SRAM B (u_flow_hi)
  index_t: 0..ROW_COUNT - 1;
  way_t: 0..WAY_COUNT - 1;
  way_search_t: 0..WAY_COUNT;
  count_t: 0..WAY_COUNT;
  flow_t: 0..FLOW_COUNT - 1;
  block_t: 0..BLOCK_COUNT - 1;
  block_search_t: 0..BLOCK_COUNT;  -- BLOCK_COUNT for none
  age_t: 0..STAGE_COUNT - 1;

  entry_t: record
    key: flow_t;
    tail: block_t;
  end;

  row_t: array [way_t] of entry_t;

  -- Age counts the older headers in the pipeline, so commit order can be checked without a sequence number.
  stage_t: record
    valid: boolean;
    flow: flow_t;
    age: age_t;
    row: array [sram_t] of row_t;
    match: array [sram_t] of array [way_t] of boolean;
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

  sram: array [sram_t] of array [index_t] of row_t;
  flow_valid: array [sram_t] of array [index_t] of array [way_t] of boolean;
  last_valid: boolean;
  last_sram: sram_t;
  last_index: index_t;
  last_row: row_t;
  is_tail: array [block_t] of boolean;
  desc_sram: array [block_t] of sram_t;
  desc_index: array [block_t] of index_t;
  desc_way: array [block_t] of way_t;

-- RELEASE SIDE REFERENCE

  block: array [block_t] of block_state_t;

-- HELPERS

function row_index(f: flow_t; s: sram_t): index_t;
begin
  if s = 0 then
    return (FLOW_ROWS_A >> f) & 1;
  end;
  return (FLOW_ROWS_B >> f) & 1;
end;

function valid_count(f: flow_t; s: sram_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for w: way_t do
    if flow_valid[s][row_index(f, s)][w] then n := n + 1; end;
  end;
  return n;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure read_rows(var s: stage_t);
begin
  for x: sram_t do
    s.row[x] := sram[x][row_index(s.flow, x)];
  end;
end;

function key_match(e: entry_t; f: flow_t): boolean;
begin
  if isundefined(e.key) then
    return false;
  end;
  return e.key = f;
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

function in_flight(f: flow_t): 0..BLOCK_COUNT;
var
  n: 0..BLOCK_COUNT;
begin
  n := 0;
  for b: block_t do
    if block[b].busy then
      if block[b].flow = f then n := n + 1; end;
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
  undefine last_sram;
  undefine last_index;
  undefine last_row;
  last_valid := false;
  for s: sram_t do
    for i: index_t do
      for w: way_t do
        flow_valid[s][i][w] := false;
      end;
    end;
  end;
  for b: block_t do
    is_tail[b] := false;
    undefine desc_sram[b];
    undefine desc_index[b];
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
    alias s: desc_sram[g]; i: desc_index[g]; w: desc_way[g] do
      assert flow_valid[s][i][w] & sram[s][i][w].tail = g "descriptor does not name the flow of the tail";
      flow_valid[s][i][w] := false;

      -- A way with its valid bit clear is a don't-care. Copies already in the stages keep the old entry.
      undefine sram[s][i][w];
      if last_valid & last_sram = s & last_index = i then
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
  undefine desc_sram[g];
  undefine desc_index[g];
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
    for x: sram_t do
      if last_sram = x & last_index = row_index(compare.flow, x) then
        compare.row[x] := last_row;
      end;
    end;
  end;
  if compare.valid & !commit.valid then
    commit := compare;
    for x: sram_t do
      for w: way_t do
        commit.match[x][w] := key_match(compare.row[x][w], compare.flow);
      end;
    end;
    clear_stage(compare);
  end;

  if g != BLOCK_COUNT then
    grant(g);
  end;

  -- flow SRAM read
  if read.valid then
    read_rows(read);
  elsif west.valid then
    read := west;
    read_rows(read);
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

-- A header is offered only in cycles that end with the west registers free. Any other offer is refused and would
-- repeat the rule above.
ruleset g: block_search_t; f: flow_t do
  rule "read cycle with header"
    read_cycle & !(west.valid & read.valid) & (g = BLOCK_COUNT | grantable(g))
  ==>
  begin
    read_cycle_step(g, true, f);
  end;
end;

-- COMMIT CYCLE

procedure commit_header(x: sram_t; w: way_t; n: block_t; hit: boolean);
var
  t: block_t;
  i: index_t;
begin
  i := row_index(commit.flow, x);
  assert commit.age = 0 "header commits before an older one";
  for y: sram_t do
    for v: way_t do
      if flow_valid[y][row_index(commit.flow, y)][v] then
        assert commit.row[y][v] = sram[y][row_index(commit.flow, y)][v] "commit sees a stale flow row";
      end;
    end;
  end;

  if hit then
    t := commit.row[x][w].tail;
    assert block[t].busy & is_tail[t] & block[t].successor = BLOCK_COUNT "hit on a tail that is not live";
    is_tail[t] := false;
    block[t].successor := n;
  else
    assert valid_count(commit.flow, x) < valid_count(commit.flow, 1 - x)
           | valid_count(commit.flow, x) = valid_count(commit.flow, 1 - x) & x = 0
           "a miss takes the emptier row";
  end;

  -- row write merged with the change
  commit.row[x][w].key := commit.flow;
  commit.row[x][w].tail := n;
  for v: way_t do
    if v != w & !flow_valid[x][i][v] then
      undefine commit.row[x][v];
    end;
  end;
  sram[x][i] := commit.row[x];
  last_valid := true;
  last_sram := x;
  last_index := i;
  last_row := commit.row[x];
  flow_valid[x][i][w] := true;

  is_tail[n] := true;
  desc_sram[n] := x;
  desc_index[n] := i;
  desc_way[n] := w;
  block[n].busy := true;
  block[n].flow := commit.flow;
  block[n].older := in_flight(commit.flow) - 1;
  block[n].head := !hit;
  block[n].successor := BLOCK_COUNT;

  clear_stage(commit);
  younger(west);
  younger(read);
  younger(compare);
end;

procedure commit_cycle_step(ready: boolean; arrive: boolean; f: flow_t);
var
  hit_sram: sram_t;
  hit_way: way_search_t;
  miss_sram: sram_t;
  free_way: way_search_t;
  n: block_search_t;
begin
  -- hit on the valid bits of this cycle
  if commit.valid then
    hit_sram := 0;
    hit_way := WAY_COUNT;
    for x: sram_t do
      for w: way_t do
        if hit_way = WAY_COUNT & commit.match[x][w] & flow_valid[x][row_index(commit.flow, x)][w] then
          hit_sram := x;
          hit_way := w;
        end;
      end;
    end;

    -- miss into the emptier row, row A on a tie
    if valid_count(commit.flow, 0) <= valid_count(commit.flow, 1) then
      miss_sram := 0;
    else
      miss_sram := 1;
    end;
    free_way := WAY_COUNT;
    for w: way_t do
      if free_way = WAY_COUNT & !flow_valid[miss_sram][row_index(commit.flow, miss_sram)][w] then
        free_way := w;
      end;
    end;
    n := next_block();

    if ready & n != BLOCK_COUNT then
      if hit_way != WAY_COUNT then
        commit_header(hit_sram, hit_way, n, true);
      elsif free_way != WAY_COUNT then
        commit_header(miss_sram, free_way, n, false);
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

-- Ready stands for an eligible engine and the second beat in place. It is drawn only while a header waits to
-- commit.
ruleset ready: boolean do
  rule "commit cycle"
    !read_cycle & (ready | commit.valid)
  ==>
  var
    none: flow_t;
  begin
    undefine none;
    commit_cycle_step(ready, false, none);
  end;
end;

ruleset ready: boolean; f: flow_t do
  rule "commit cycle with header"
    !read_cycle & (ready | commit.valid) & !west.valid
  ==>
  begin
    commit_cycle_step(ready, true, f);
  end;
end;

-- OWNERSHIP

function ways_holding(f: flow_t): 0..2 * WAY_COUNT;
var
  n: 0..2 * WAY_COUNT;
begin
  n := 0;
  for x: sram_t do
    for w: way_t do
      if flow_valid[x][row_index(f, x)][w] then
        if sram[x][row_index(f, x)][w].key = f then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "a flow has at most one way"
  forall f: flow_t do ways_holding(f) <= 1 end;

invariant "a valid way holds a flow of its row"
  forall x: sram_t do forall i: index_t do forall w: way_t do
    flow_valid[x][i][w] -> row_index(sram[x][i][w].key, x) = i
  end end end;

invariant "is_tail marks exactly the tails of valid ways"
  forall b: block_t do
    is_tail[b] = exists x: sram_t do exists i: index_t do exists w: way_t do
                   flow_valid[x][i][w] & sram[x][i][w].tail = b
                 end end end
  end;

invariant "a tail is the youngest live header of its flow"
  forall x: sram_t do forall i: index_t do forall w: way_t do
    flow_valid[x][i][w] -> block[sram[x][i][w].tail].busy
                           & block[sram[x][i][w].tail].flow = sram[x][i][w].key
                           & block[sram[x][i][w].tail].older + 1 = in_flight(sram[x][i][w].key)
  end end end;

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
  for x: sram_t do
    for w: way_t do
      if flow_valid[x][row_index(f, x)][w] then
        if sram[x][row_index(f, x)][w].key = f then
          return sram[x][row_index(f, x)][w].tail;
        end;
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

function bypass_changes(x: sram_t): boolean;
begin
  return read_cycle & compare.valid & last_valid & last_sram = x
         & last_index = row_index(compare.flow, x) & row_differs(compare.row[x], last_row);
end;

function commit_hits(): boolean;
begin
  for x: sram_t do
    for w: way_t do
      if commit.match[x][w] & flow_valid[x][row_index(commit.flow, x)][w] then
        return true;
      end;
    end;
  end;
  return false;
end;

function commit_misses(): boolean;
begin
  return !read_cycle & commit.valid & !commit_hits();
end;

cover "tail grantable with its flow in west" tail_grantable(west);
cover "tail grantable with its flow in read" tail_grantable(read);
cover "tail grantable with its flow in compare" tail_grantable(compare);
cover "tail grantable with its flow in commit" tail_grantable(commit);
cover "bypass changes a row of SRAM A" bypass_changes(0);
cover "bypass changes a row of SRAM B" bypass_changes(1);
-- A bypass that ignored the SRAM would replace the other SRAM's row here.
cover "last row index equals the row in the other SRAM only"
  read_cycle & compare.valid & last_valid
  & last_index = row_index(compare.flow, 1 - last_sram) & last_index != row_index(compare.flow, last_sram)
  & row_differs(compare.row[1 - last_sram], last_row);
cover "read stage reads again" read_cycle & read.valid;
cover "hit in SRAM B"
  !read_cycle & commit.valid & exists w: way_t do commit.match[1][w] & flow_valid[1][row_index(commit.flow, 1)][w] end;
cover "miss to row B, the emptier"
  commit_misses() & valid_count(commit.flow, 1) < valid_count(commit.flow, 0);
-- With one way a row, a tie of valid ways is a full set.
cover "miss to row A on a tie of valid ways"
  WAY_COUNT = 1
  | commit_misses() & valid_count(commit.flow, 0) = valid_count(commit.flow, 1)
  & valid_count(commit.flow, 0) > 0 & valid_count(commit.flow, 0) < WAY_COUNT;
-- A set can fill only when more flows share its rows than it has ways.
cover "full set"
  FLOW_COUNT <= 2 * WAY_COUNT
  | commit_misses() & valid_count(commit.flow, 0) = WAY_COUNT & valid_count(commit.flow, 1) = WAY_COUNT;
