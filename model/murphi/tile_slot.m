-- ==========================================================================
-- tile_slot.m : tile-slot protocol of one partition
-- ==========================================================================

const
  TILES    : 3;
  VERSIONS : 2;
  PIPE     : 2;

type
  tile_t    : 0..TILES-1;
  addr_t    : 0..TILES-1;
  version_t : 0..VERSIONS-1;
  slot_id   : 0..1;
  pipe_id   : 0..PIPE-1;

  slot_state : enum { INVALID, WRITE_QUEUED, LOAD_QUEUED, LOADING, VALID };
  item_kind  : enum { NONE, POINT, MARKER, FLUSH, CONFIG };

  -- contents (addr, data, dirty) are held in VALID and WRITE_QUEUED, the
  -- address to load next in LOAD_QUEUED, LOADING and WRITE_QUEUED
  slot_t : record
    state    : slot_state;
    addr     : addr_t;
    data     : version_t;
    dirty    : boolean;
    has_load : boolean;
    load     : addr_t;
  end;

  item_t : record
    kind     : item_kind;
    has_tile : boolean;
    tile     : tile_t;
    has_next : boolean;
    next     : tile_t;
  end;

  blend_t : record
    valid : boolean;
    slot  : slot_id;
  end;

var
  slot          : array [slot_id] of slot_t;
  render        : slot_id;
  binned        : boolean;
  has_marked    : boolean;
  marked        : tile_t;
  base          : 0..1;
  item          : item_t;
  pipe          : array [pipe_id] of blend_t;
  draining      : boolean;
  software_owns : boolean;

  read_open     : boolean;
  read_slot     : slot_id;
  read_addr     : addr_t;
  write_open    : boolean;
  write_addr    : addr_t;
  write_data    : version_t;

  l2            : array [addr_t] of version_t;
  expected      : array [addr_t] of version_t;


-- ==========================================================================
-- Helpers
-- ==========================================================================

function address(t : tile_t) : addr_t;
begin
  return (t + base) % TILES;
end;

function has_target(s : slot_id) : boolean;
begin
  switch slot[s].state
  case INVALID:      return false;
  case WRITE_QUEUED: return slot[s].has_load;
  case VALID:        return true;
  else               return true;
  end;
end;

-- the address that the slot holds or is going to hold
function target(s : slot_id) : addr_t;
begin
  if slot[s].state = VALID then
    return slot[s].addr;
  end;
  return slot[s].load;
end;

function targets(s : slot_id; a : addr_t) : boolean;
begin
  return has_target(s) & target(s) = a;
end;

function holds(s : slot_id; a : addr_t) : boolean;
begin
  return (slot[s].state = VALID | slot[s].state = WRITE_QUEUED) & slot[s].addr = a;
end;

function in_flight(s : slot_id) : boolean;
begin
  return exists p : pipe_id do pipe[p].valid & pipe[p].slot = s end;
end;

function pipe_empty() : boolean;
begin
  return forall p : pipe_id do !pipe[p].valid end;
end;

procedure clear_slot(s : slot_id);
begin
  slot[s].state := INVALID;
  undefine slot[s].addr;
  undefine slot[s].data;
  undefine slot[s].dirty;
  undefine slot[s].has_load;
  undefine slot[s].load;
end;

procedure clear_item();
begin
  item.kind := NONE;
  undefine item.has_tile;
  undefine item.tile;
  undefine item.has_next;
  undefine item.next;
end;

-- point a slot at a new tile: dirty contents are written back first
procedure retarget(s : slot_id; a : addr_t);
begin
  switch slot[s].state
  case VALID:
    if slot[s].dirty then
      slot[s].state := WRITE_QUEUED;
      slot[s].has_load := true;
      slot[s].load := a;
    else
      clear_slot(s);
      slot[s].state := LOAD_QUEUED;
      slot[s].load := a;
    end;
  case INVALID, LOAD_QUEUED:
    clear_slot(s);
    slot[s].state := LOAD_QUEUED;
    slot[s].load := a;
  case WRITE_QUEUED:
    slot[s].has_load := true;
    slot[s].load := a;
  case LOADING:
    error "a load that is open cannot be redirected";
  end;
end;

-- give a slot up without a new tile
procedure release(s : slot_id);
begin
  switch slot[s].state
  case VALID:
    if slot[s].dirty then
      slot[s].state := WRITE_QUEUED;
      slot[s].has_load := false;
      undefine slot[s].load;
    end;
  case LOAD_QUEUED:
    clear_slot(s);
  case WRITE_QUEUED:
    slot[s].has_load := false;
    undefine slot[s].load;
  else
  end;
end;


-- ==========================================================================
-- Item generator
-- ==========================================================================

ruleset t : tile_t do
  rule "point"
    item.kind = NONE & (!binned | (has_marked & marked = t))
  ==>
  begin
    item.kind := POINT;
    item.tile := t;
    software_owns := false;
  end;
end;

ruleset t : tile_t; n : tile_t; has_tile : boolean; has_next : boolean do
  rule "marker"
    item.kind = NONE & (has_tile | t = 0) & (has_next | n = 0)
  ==>
  begin
    item.kind := MARKER;
    item.has_tile := has_tile;
    item.has_next := has_next;
    if has_tile then item.tile := t; end;
    if has_next then item.next := n; end;
    software_owns := false;
  end;
end;

rule "flush"
  item.kind = NONE
==>
begin
  item.kind := FLUSH;
  software_owns := false;
end;

rule "configuration change"
  item.kind = NONE
==>
begin
  item.kind := CONFIG;
  software_owns := false;
end;

-- after a flush has completed, software may write any tile in L2
ruleset a : addr_t do
  rule "software writes L2"
    software_owns
  ==>
  begin
    l2[a] := (l2[a] + 1) % VERSIONS;
    expected[a] := (expected[a] + 1) % VERSIONS;
  end;
end;


-- ==========================================================================
-- Points
-- ==========================================================================

rule "blend issue"
  item.kind = POINT & !pipe[PIPE-1].valid &
  exists s : slot_id do slot[s].state = VALID & slot[s].addr = address(item.tile) end
==>
var s : slot_id;
    placed : boolean;
begin
  for c : slot_id do
    if slot[c].state = VALID & slot[c].addr = address(item.tile) then s := c; end;
  end;
  if binned & s != render then
    error "binned point for a tile that the rendering slot does not hold";
  end;
  render := s;
  slot[s].dirty := true;
  placed := false;
  for p : pipe_id do
    if !placed & !pipe[p].valid then
      pipe[p].valid := true;
      pipe[p].slot := s;
      placed := true;
    end;
  end;
  clear_item();
end;

-- unbinned mode: evict an invalid slot, else the one rendered least
-- recently, once the blends ahead have been written
rule "demand eviction"
  item.kind = POINT & !binned & pipe_empty() &
  !(exists s : slot_id do targets(s, address(item.tile)) end)
==>
var victim : slot_id;
begin
  if slot[0].state = INVALID then
    victim := 0;
  elsif slot[1].state = INVALID then
    victim := 1;
  else
    victim := 1 - render;
  end;
  retarget(victim, address(item.tile));
end;


-- ==========================================================================
-- Markers
-- ==========================================================================

rule "marker acts"
  item.kind = MARKER & pipe_empty() &
  forall s : slot_id do
    slot[s].state = LOADING ->
      ((item.has_tile & slot[s].load = address(item.tile)) |
       (item.has_next & slot[s].load = address(item.next)))
  end
==>
var r : slot_id;
    found : boolean;
    t : addr_t;
    n : addr_t;
    next_here : boolean;
begin
  -- a next group equal to the marked group is no next group
  next_here := item.has_next;
  if item.has_tile & item.has_next then
    next_here := item.next != item.tile;
  end;
  if next_here then n := address(item.next); end;

  if item.has_tile then
    t := address(item.tile);
    found := false;
    for s : slot_id do
      if targets(s, t) then r := s; found := true; end;
    end;
    if !found then
      if next_here & targets(0, n) then
        r := 1;
      elsif next_here & targets(1, n) then
        r := 0;
      elsif slot[0].state = INVALID then
        r := 0;
      elsif slot[1].state = INVALID then
        r := 1;
      else
        r := 1 - render;
      end;
      retarget(r, t);
    end;
    render := r;

    if next_here then
      if !targets(1 - r, n) then
        retarget(1 - r, n);
      end;
    else
      release(1 - r);
    end;
  else
    -- no tile of this group here: the rendering slot keeps its tile
    if next_here & !targets(0, n) & !targets(1, n) then
      retarget(1 - render, n);
    end;
  end;

  binned := true;
  has_marked := item.has_tile;
  if item.has_tile then marked := item.tile; else undefine marked; end;
  clear_item();
end;


-- ==========================================================================
-- Flush and configuration change
-- ==========================================================================

rule "flush starts"
  (item.kind = FLUSH | item.kind = CONFIG) & !draining & pipe_empty() &
  forall s : slot_id do slot[s].state = VALID | slot[s].state = INVALID end
==>
begin
  for s : slot_id do
    if slot[s].state = VALID then release(s); end;
  end;

  -- the new base is taken at once, because write-backs use the address
  -- that each slot was loaded from
  if item.kind = CONFIG then
    base := 1 - base;
  end;
  draining := true;
end;

rule "flush ends"
  draining & !write_open &
  forall s : slot_id do slot[s].state = VALID | slot[s].state = INVALID end
==>
begin
  for a : addr_t do
    assert l2[a] = expected[a] "a blend is missing from L2 after a flush";
  end;
  for s : slot_id do clear_slot(s); end;
  binned := false;
  has_marked := false;
  undefine marked;
  software_owns := item.kind = FLUSH;
  draining := false;
  clear_item();
end;


-- ==========================================================================
-- Tile buffer and AXI4 master
-- ==========================================================================

rule "blend written"
  pipe[0].valid
==>
var s : slot_id;
begin
  s := pipe[0].slot;
  if slot[s].state != VALID then
    error "a blend reaches a slot that no longer holds its tile";
  end;
  assert slot[s].data = expected[slot[s].addr] "a blend lands on stale contents";
  slot[s].data := (slot[s].data + 1) % VERSIONS;
  expected[slot[s].addr] := (expected[slot[s].addr] + 1) % VERSIONS;
  for p : pipe_id do
    if p < PIPE-1 then
      pipe[p] := pipe[p+1];
    end;
  end;
  pipe[PIPE-1].valid := false;
  undefine pipe[PIPE-1].slot;
end;

ruleset s : slot_id do
  rule "write request"
    slot[s].state = WRITE_QUEUED & !write_open
  ==>
  var next : addr_t;
      loads : boolean;
  begin
    write_open := true;
    write_addr := slot[s].addr;
    write_data := slot[s].data;
    loads := slot[s].has_load;
    if loads then next := slot[s].load; end;
    clear_slot(s);
    if loads then
      slot[s].state := LOAD_QUEUED;
      slot[s].load := next;
    end;
  end;

  -- a read waits for a write-back of the same tile, queued or open, and
  -- for its write response
  rule "read request"
    slot[s].state = LOAD_QUEUED & !read_open &
    !(write_open & write_addr = slot[s].load) &
    !(exists c : slot_id do
        slot[c].state = WRITE_QUEUED & slot[c].addr = slot[s].load end)
  ==>
  begin
    read_open := true;
    read_slot := s;
    read_addr := slot[s].load;
    slot[s].state := LOADING;
  end;
end;

rule "read data"
  read_open
==>
var s : slot_id;
begin
  s := read_slot;
  if slot[s].state != LOADING | slot[s].load != read_addr then
    error "read data for a slot that is not loading it";
  end;
  assert l2[read_addr] = expected[read_addr] "a tile is loaded with stale contents";
  clear_slot(s);
  slot[s].state := VALID;
  slot[s].addr := read_addr;
  slot[s].data := l2[read_addr];
  slot[s].dirty := false;
  read_open := false;
  undefine read_slot;
  undefine read_addr;
end;

rule "write response"
  write_open
==>
begin
  l2[write_addr] := write_data;
  write_open := false;
  undefine write_addr;
  undefine write_data;
end;


-- ==========================================================================
-- Start state
-- ==========================================================================

startstate
begin
  for s : slot_id do clear_slot(s); end;
  render := 0;
  binned := false;
  has_marked := false;
  undefine marked;
  base := 0;
  clear_item();
  for p : pipe_id do
    pipe[p].valid := false;
    undefine pipe[p].slot;
  end;
  draining := false;
  software_owns := false;
  read_open := false;
  undefine read_slot;
  undefine read_addr;
  write_open := false;
  undefine write_addr;
  undefine write_data;
  for a : addr_t do
    l2[a] := 0;
    expected[a] := 0;
  end;
end;


-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "two slots never hold the same tile"
  !((slot[0].state = VALID | slot[0].state = WRITE_QUEUED) &
    (slot[1].state = VALID | slot[1].state = WRITE_QUEUED) &
    slot[0].addr = slot[1].addr);

invariant "two slots never load the same tile"
  !(has_target(0) & has_target(1) & target(0) = target(1));

invariant "a resident tile is current"
  forall s : slot_id do
    (slot[s].state = VALID & !in_flight(s)) -> slot[s].data = expected[slot[s].addr]
  end;

invariant "L2 is current for every tile that is not resident"
  forall a : addr_t do
    (!holds(0, a) & !holds(1, a) & !(write_open & write_addr = a)) -> l2[a] = expected[a]
  end;

liveness "every item is taken"
  item.kind = NONE;

cover "a marker waits for a blend ahead of it"
  item.kind = MARKER & !pipe_empty();

cover "a marker names its own group as next while a tile is dirty"
  item.kind = MARKER & item.has_tile & item.has_next & item.next = item.tile &
  exists s : slot_id do slot[s].state = VALID & slot[s].dirty end;

cover "a flush waits for a prefetch"
  item.kind = FLUSH &
  exists s : slot_id do slot[s].state = LOADING & s != render end;

cover "a configuration change finds a dirty tile"
  item.kind = CONFIG & !draining &
  exists s : slot_id do slot[s].state = VALID & slot[s].dirty end;

cover "a read waits for a write response of its tile"
  exists s : slot_id do
    slot[s].state = LOAD_QUEUED & write_open & write_addr = slot[s].load
  end;

cover "a read waits for a queued write-back of its tile"
  exists s : slot_id do
    slot[s].state = LOAD_QUEUED &
    slot[1 - s].state = WRITE_QUEUED & slot[1 - s].addr = slot[s].load
  end;

cover "read data and a write response are both open"
  read_open & write_open;

cover "software writes a tile after a flush"
  software_owns & exists a : addr_t do l2[a] != 0 end;
