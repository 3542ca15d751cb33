const
  SLICES: 2;
  SLOTS: 1;
  PIXELS: 1;                            -- per quad word of a slice
  QUADS: 4;                             -- live quads
  FENCE_DEPTH: 2;
  REPORT_DEPTH: 1;                      -- report credits of a slice
  GRANT_DEPTH: 1;                       -- grant FIFO of a port, and its slice's grant credits
  POOL: 2;                              -- overlap queue entries
  LIMIT_MAX: 2;

type
  quad_t: 0..QUADS-1;
  count_t: 0..QUADS;
  slice_t: 0..SLICES-1;
  slot_t: 0..SLOTS-1;
  pixel_t: 0..PIXELS-1;
  cov_t: 1..PIXELS*2-1;
  entry_t: 0..FENCE_DEPTH-1;
  limit_t: 1..LIMIT_MAX;

  -- Bits name fence entries of the other slices by their place from each
  -- slice's oldest entry. Freeing an entry rotates its slice's bits, which
  -- keeps a bit on the physical entry, as a ring pointer would.
  record_t: array [slice_t] of array [entry_t] of boolean;

  quad_r: record
    slice: slice_t;
    slot: slot_t;
    cov: cov_t;
    written: boolean;                   -- raster result of its slice
    collided: boolean;
    picked: boolean;                    -- left its report FIFO
    settled: boolean;
    freed: boolean;                     -- fence entry freed
    older: record_t;                    -- older unsettled quads of its slot
    retired: boolean;
    held: boolean;                      -- retire came before the quad settled
    taken: boolean;                     -- retire taken by the slice
    granted: boolean;
    popped: boolean;                    -- taken by the blend unit
  end;

  list_r: record
    entry: array [0..POOL-1] of quad_t;
    length: 0..POOL;
  end;

  grant_r: record
    entry: array [0..GRANT_DEPTH-1] of quad_t;
    count: 0..GRANT_DEPTH;
  end;

var
  hold_limit: limit_t;                  -- configuration, fixed after reset
  queued_limit: limit_t;
  quads: array [quad_t] of quad_r;
  accepted: count_t;                    -- index = raster order
  issued: count_t;
  running: boolean;                     -- the raster stream goes on
  last_pick: slice_t;
  lists: array [slot_t] of list_r;
  grants: array [slice_t] of grant_r;

-- HELPERS

function covers(c: cov_t; p: pixel_t): boolean;
begin
  return (c / (p + 1)) % 2 = 1;
end;

function overlap(a: quad_t; b: quad_t): boolean;
begin
  return quads[a].slice = quads[b].slice & quads[a].slot = quads[b].slot
       & exists p: pixel_t do covers(quads[a].cov, p) & covers(quads[b].cov, p) end;
end;

function in_fence(q: quad_t): boolean;
begin
  return q < issued & !quads[q].freed;
end;

function candidate(q: quad_t): boolean;
begin
  return quads[q].picked & !quads[q].settled;
end;

function has_candidate(): boolean;
begin
  return exists q: quad_t do q < accepted & candidate(q) end;
end;

function position(q: quad_t): entry_t;
var n: count_t;
begin
  n := 0;
  for e: quad_t do
    if e < q & in_fence(e) & quads[e].slice = quads[q].slice then n := n + 1; end;
  end;
  return n;
end;

function fence_used(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: quad_t do
    if in_fence(q) & quads[q].slice = s then n := n + 1; end;
  end;
  return n;
end;

function record_empty(q: quad_t): boolean;
begin
  return forall s: slice_t do forall f: entry_t do !quads[q].older[s][f] end end;
end;

-- an older quad of its slot in another slice, unsettled and not the candidate
function older_waiting(q: quad_t): boolean;
begin
  return exists e: quad_t do
    e < q & in_fence(e) & quads[e].slice != quads[q].slice & quads[e].slot = quads[q].slot
    & !quads[e].settled & !quads[e].picked
  end;
end;

-- PIXEL STATE
-- The pixel entries are derived from the quads: head for an owner not yet
-- granted, queued for the collided quads not yet released.

function head_on(s: slice_t; k: slot_t; p: pixel_t): boolean;
begin
  return exists q: quad_t do
    q < accepted & quads[q].slice = s & quads[q].slot = k & covers(quads[q].cov, p)
    & quads[q].written & !quads[q].collided & !quads[q].taken
  end;
end;

function queued(s: slice_t; k: slot_t; p: pixel_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: quad_t do
    if q < accepted & quads[q].slice = s & quads[q].slot = k & covers(quads[q].cov, p)
       & quads[q].written & quads[q].collided & !quads[q].granted then
      n := n + 1;
    end;
  end;
  return n;
end;

function reserved(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: quad_t do
    if q < accepted & quads[q].slice = s & quads[q].written & quads[q].collided & !quads[q].granted then
      n := n + 1;
    end;
  end;
  return n;
end;

function collides(q: quad_t): boolean;
begin
  return exists p: pixel_t do
    covers(quads[q].cov, p)
    & (head_on(quads[q].slice, quads[q].slot, p) | queued(quads[q].slice, quads[q].slot, p) > 0)
  end;
end;

function any_head(q: quad_t): boolean;
begin
  return exists p: pixel_t do covers(quads[q].cov, p) & head_on(quads[q].slice, quads[q].slot, p) end;
end;

function saturated(q: quad_t): boolean;
begin
  return exists p: pixel_t do
    covers(quads[q].cov, p) & queued(quads[q].slice, quads[q].slot, p) >= queued_limit
  end;
end;

-- SLICE QUEUES

-- oldest issued quad of the slice not yet written, QUADS for none
function next_write(s: slice_t): count_t;
begin
  for q: quad_t do
    if q < issued & quads[q].slice = s & !quads[q].written then return q; end;
  end;
  return QUADS;
end;

function reports(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: quad_t do
    if q < accepted & quads[q].slice = s & quads[q].written & quads[q].collided & !quads[q].picked then
      n := n + 1;
    end;
  end;
  return n;
end;

-- head of the slice's report FIFO, QUADS for none
function report_head(s: slice_t): count_t;
begin
  for q: quad_t do
    if q < accepted & quads[q].slice = s & quads[q].written & quads[q].collided & !quads[q].picked then
      return q;
    end;
  end;
  return QUADS;
end;

function may_write(q: quad_t): boolean;
var s: slice_t;
begin
  s := quads[q].slice;
  return !collides(q)
       | (reports(s) < REPORT_DEPTH & reserved(s) < hold_limit & !saturated(q));
end;

function may_go(s: slice_t): boolean;
var h: count_t;
begin
  h := report_head(s);
  if h = QUADS then return false; end;
  return record_empty(h);
end;

-- round robin from the slice after the last pick, SLICES for none
function pick_slice(): 0..SLICES;
var s: slice_t;
begin
  for k: 1..SLICES do
    s := (last_pick + k) % SLICES;
    if may_go(s) then return s; end;
  end;
  return SLICES;
end;

-- the same pick without the order records
function plain_pick(): 0..SLICES;
var s: slice_t;
begin
  for k: 1..SLICES do
    s := (last_pick + k) % SLICES;
    if report_head(s) < QUADS then return s; end;
  end;
  return SLICES;
end;

function pool_used(): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for k: slot_t do n := n + lists[k].length; end;
  return n;
end;

-- ORDER RECORDS

-- The record is formed from the fence state of the cycle after issue, in
-- which an entry that settles in that same cycle still reads as unsettled.
-- Older is taken from the raster index. The RTL finds the same entries as
-- those valid in that cycle, less later lanes of the same issue cycle.
procedure form(q: quad_t; settling: count_t);
begin
  for s: slice_t do
    for f: entry_t do quads[q].older[s][f] := false; end;
  end;
  for e: quad_t do
    if e < q & in_fence(e) & quads[e].slice != quads[q].slice & quads[e].slot = quads[q].slot
       & (!quads[e].settled | e = settling) & !quads[e].picked
       & e != settling then
      quads[q].older[quads[e].slice][position(e)] := true;
    end;
  end;
end;

-- The candidate counts as settled, because it is appended before any later
-- pick.
procedure keep_unsettled();
var unsettled: record_t;
    used: array [slice_t] of count_t;
    s: slice_t;
begin
  for t: slice_t do
    for f: entry_t do unsettled[t][f] := false; end;
    used[t] := 0;
  end;
  for q: quad_t do
    if in_fence(q) then
      s := quads[q].slice;
      unsettled[s][used[s]] := !quads[q].settled & !quads[q].picked;
      used[s] := used[s] + 1;
    end;
  end;
  for q: quad_t do
    if in_fence(q) then
      for t: slice_t do
        for f: entry_t do
          quads[q].older[t][f] := quads[q].older[t][f] & unsettled[t][f];
        end;
      end;
    end;
  end;
end;

procedure settle(q: quad_t);
begin
  assert !quads[q].settled "fence entry settles twice";
  quads[q].settled := true;
end;

-- BOOKKEEPING

-- Entries are freed as soon as they can be, in order, and the bits of the
-- freed place turn round to the last place.
procedure free_entries();
var q: count_t;
    bit: boolean;
begin
  for s: slice_t do
    q := 0;
    while q < issued do
      if !quads[q].freed & quads[q].slice = s then
        if !quads[q].settled | (quads[q].held & !quads[q].taken) then
          q := issued;
        else
          quads[q].freed := true;
          undefine quads[q].older;
          for r: quad_t do
            if in_fence(r) then
              bit := quads[r].older[s][0];
              for f: entry_t do
                if f + 1 < FENCE_DEPTH then quads[r].older[s][f] := quads[r].older[s][f + 1]; end;
              end;
              quads[r].older[s][FENCE_DEPTH - 1] := bit;
            end;
          end;
          q := q + 1;
        end;
      else
        q := q + 1;
      end;
    end;
  end;
end;

function finished(q: quad_t): boolean;
begin
  return quads[q].popped & quads[q].taken & quads[q].freed;
end;

-- drop the oldest quad and renumber
procedure forget();
begin
  for q: quad_t do
    if q + 1 < accepted then quads[q] := quads[q + 1]; end;
  end;
  undefine quads[accepted - 1];
  accepted := accepted - 1;
  issued := issued - 1;
  for k: slot_t do
    for i: 0..POOL-1 do
      if i < lists[k].length then lists[k].entry[i] := lists[k].entry[i] - 1; end;
    end;
  end;
  for s: slice_t do
    for i: 0..GRANT_DEPTH-1 do
      if i < grants[s].count then grants[s].entry[i] := grants[s].entry[i] - 1; end;
    end;
  end;
end;

procedure normalize();
begin
  keep_unsettled();
  free_entries();
  while accepted > 0 & finished(0) do
    forget();
  end;
end;

procedure grant(q: quad_t);
var s: slice_t;
begin
  s := quads[q].slice;
  assert !quads[q].granted "quad granted twice";
  assert grants[s].count < GRANT_DEPTH "grant FIFO overrun";
  quads[q].granted := true;
  grants[s].entry[grants[s].count] := q;
  grants[s].count := grants[s].count + 1;
end;

procedure write(q: quad_t);
begin
  quads[q].collided := collides(q);
  quads[q].written := true;
  if !quads[q].collided then
    settle(q);
  end;
end;

-- STARTSTATE

ruleset limit: limit_t do
  startstate "reset"
  begin
    hold_limit := limit;
    queued_limit := limit;
    undefine quads;
    accepted := 0;
    issued := 0;
    running := true;
    last_pick := SLICES - 1;
    for k: slot_t do
      undefine lists[k].entry;
      lists[k].length := 0;
    end;
    for s: slice_t do
      undefine grants[s].entry;
      grants[s].count := 0;
    end;
  end;
end;

-- RASTERIZER

ruleset s: slice_t; k: slot_t; c: cov_t do
  rule "raster accept"
    running & accepted < QUADS
  ==>
  begin
    quads[accepted].slice := s;
    quads[accepted].slot := k;
    quads[accepted].cov := c;
    quads[accepted].written := false;
    quads[accepted].collided := false;
    quads[accepted].picked := false;
    quads[accepted].settled := false;
    quads[accepted].freed := false;
    quads[accepted].retired := false;
    quads[accepted].held := false;
    quads[accepted].taken := false;
    quads[accepted].granted := false;
    quads[accepted].popped := false;
    accepted := accepted + 1;
  end;
end;

-- The stream may end at any time and starts again only once everything has
-- drained, so the liveness property below must drain without later quads.
rule "raster stream ends"
  running
==>
begin
  running := false;
end;

rule "raster stream starts again"
  !running & accepted = 0
==>
begin
  running := true;
end;

-- RASTER_IN

rule "issue"
  issued < accepted & fence_used(quads[issued].slice) < FENCE_DEPTH
==>
begin
  form(issued, QUADS);
  issued := issued + 1;
  normalize();
end;

-- record formed in the cycle of an older quad's settle
ruleset t: slice_t do
  rule "issue in the cycle of a settling raster result"
    issued < accepted & fence_used(quads[issued].slice) < FENCE_DEPTH
    & t != quads[issued].slice
    & next_write(t) < QUADS
    & quads[next_write(t)].slot = quads[issued].slot
    & !collides(next_write(t))
  ==>
  var x: quad_t;
  begin
    x := next_write(t);
    write(x);
    form(issued, x);
    issued := issued + 1;
    normalize();
  end;
end;

-- SLICES

ruleset s: slice_t do
  rule "raster write"
    next_write(s) < QUADS & may_write(next_write(s))
  ==>
  begin
    write(next_write(s));
    normalize();
  end;
end;

ruleset q: quad_t do
  rule "shader retire"
    q < accepted & !quads[q].retired
  ==>
  begin
    quads[q].retired := true;
    quads[q].held := !quads[q].settled;
    normalize();
  end;
end;

ruleset q: quad_t do
  rule "slice takes a retire"
    q < accepted & quads[q].retired & quads[q].settled & !quads[q].taken
    & (quads[q].collided | grants[quads[q].slice].count < GRANT_DEPTH)
  ==>
  begin
    quads[q].taken := true;
    if !quads[q].collided then
      grant(q);
    end;
    normalize();
  end;
end;

-- OVERLAP_QUEUE

rule "pick"
  !has_candidate() & pick_slice() < SLICES
==>
var s: slice_t;
begin
  s := pick_slice();
  cover "pick passes over a slice whose report waits" exists k: slice_t do report_head(k) < QUADS & !may_go(k) end;
  quads[report_head(s)].picked := true;
  last_pick := s;
  normalize();
end;

rule "append"
  has_candidate() & pool_used() < POOL
==>
var k: slot_t;
begin
  for q: quad_t do
    if q < accepted & candidate(q) then
      k := quads[q].slot;
      lists[k].entry[lists[k].length] := q;
      lists[k].length := lists[k].length + 1;
      settle(q);
    end;
  end;
  normalize();
end;

ruleset k: slot_t do
  rule "release"
    lists[k].length > 0
    & quads[lists[k].entry[0]].taken
    & !any_head(lists[k].entry[0])
    & grants[quads[lists[k].entry[0]].slice].count < GRANT_DEPTH
  ==>
  begin
    grant(lists[k].entry[0]);
    for i: 0..POOL-1 do
      if i + 1 < lists[k].length then lists[k].entry[i] := lists[k].entry[i + 1]; end;
    end;
    lists[k].length := lists[k].length - 1;
    undefine lists[k].entry[lists[k].length];
    normalize();
  end;
end;

-- BLEND UNITS

ruleset s: slice_t do
  rule "blend unit takes a grant"
    grants[s].count > 0
  ==>
  begin
    quads[grants[s].entry[0]].popped := true;
    for i: 0..GRANT_DEPTH-1 do
      if i + 1 < grants[s].count then grants[s].entry[i] := grants[s].entry[i + 1]; end;
    end;
    grants[s].count := grants[s].count - 1;
    undefine grants[s].entry[grants[s].count];
    normalize();
  end;
end;

-- PROPERTIES

invariant "overlap queue in raster order"
  forall k: slot_t do forall i: 0..POOL-2 do
    i + 1 < lists[k].length -> lists[k].entry[i] < lists[k].entry[i + 1]
  end end;

invariant "no grant ahead of an older quad on the same pixels"
  forall a: quad_t do forall b: quad_t do
    (a < b & b < accepted & overlap(a, b) & quads[b].granted) -> quads[a].granted
  end end;

liveness "every quad granted once the raster stream ends"
  !running & accepted = 0;

cover "report waits for an older quad still in its slice"
  exists s: slice_t do
    report_head(s) < QUADS
    & exists e: quad_t do
        e < report_head(s) & quads[e].slice != s & quads[e].slot = quads[report_head(s)].slot
        & e < issued & !quads[e].written
      end
  end;

cover "report waits for an older report of another slice"
  exists s: slice_t do
    report_head(s) < QUADS
    & exists e: quad_t do
        e < report_head(s) & quads[e].slice != s & quads[e].slot = quads[report_head(s)].slot
        & quads[e].written & quads[e].collided & !quads[e].picked
      end
  end;

cover "round robin alone would append a later quad first"
  !has_candidate() & plain_pick() < SLICES & older_waiting(report_head(plain_pick()));

cover "report may go while an older quad of its slot is the candidate"
  exists s: slice_t do
    may_go(s)
    & exists e: quad_t do
        e < report_head(s) & quads[e].slice != s & quads[e].slot = quads[report_head(s)].slot & candidate(e)
      end
  end;

cover "release waits for a held grant port"
  exists k: slot_t do
    lists[k].length > 0
    & quads[lists[k].entry[0]].taken & !any_head(lists[k].entry[0])
    & grants[quads[lists[k].entry[0]].slice].count = GRANT_DEPTH
  end;

cover "raster write stalls at a limit"
  exists s: slice_t do
    next_write(s) < QUADS & !may_write(next_write(s)) & reports(s) < REPORT_DEPTH
  end;

cover "issue waits for a full fence table"
  issued < accepted & fence_used(quads[issued].slice) = FENCE_DEPTH;

cover "window full" accepted = QUADS;
