-- ==========================================================================
-- blend_pipe.m : blend pipeline, scoreboard and forwarding
-- ==========================================================================

-- Stages 0 to 5 are the two tile-buffer read cycles, the three blend cycles
-- and the write. Every quad reads and writes one word of each SRAM of its
-- slot, and all quads of the model name the same word, so samples differ
-- only in slot, half and quad position. A sample's stored value is a blend
-- count, and each quad holds its values relative to the stored ones, so
-- the tile buffer itself need not be kept: a write must carry exactly one
-- more blend than the stored value.

const
  STAGES  : 6;
  READ    : 0;
  BLEND   : 2;
  WRITE   : 5;
  REBLEND : 4;

type
  slot_t  : scalarset(2);
  half_t  : scalarset(2);
  pos_t   : scalarset(2);
  stage_t : 0..STAGES-1;
  value_t : 0..3;

  quad_t : record
    valid    : boolean;
    slot     : slot_t;
    half     : half_t;
    covered  : array [pos_t] of boolean;
    value    : array [pos_t] of value_t;
  end;

var
  pipe         : array [stage_t] of quad_t;
  ready        : quad_t;
  waited       : 0..STAGES;
  back_to_back : boolean;


-- ==========================================================================
-- Scoreboard
-- ==========================================================================

-- the sample itself, which decides where a value belongs
function same_sample(a : quad_t; b : quad_t; p : pos_t) : boolean;
begin
  return a.valid & b.valid & a.slot = b.slot & a.half = b.half &
         a.covered[p] & b.covered[p];
end;

-- the scoreboard's comparison: slot, word, half and quad position of
-- covered samples (every quad of the model names the same word)
function key_match(a : quad_t; b : quad_t; p : pos_t) : boolean;
begin
  return a.valid & b.valid & a.slot = b.slot & a.half = b.half &
         a.covered[p] & b.covered[p];
end;

function matches(a : quad_t; b : quad_t) : boolean;
begin
  return exists p : pos_t do key_match(a, b, p) end;
end;

-- a quad does not issue while a quad with one of its samples is in the
-- first two stages, because that result would reach the write stage too
-- late to be forwarded into the blend stage
function hazard(q : quad_t) : boolean;
begin
  return matches(pipe[0], q) | matches(pipe[1], q);
end;

procedure clear_quad(var q : quad_t);
begin
  q.valid := false;
  undefine q.slot;
  undefine q.half;
  undefine q.covered;
  undefine q.value;
end;


-- ==========================================================================
-- One clock cycle
-- ==========================================================================

procedure clock(present : boolean; q : quad_t);
var writer : quad_t;
    issued : boolean;
begin
  writer := pipe[WRITE];
  issued := ready.valid & !hazard(ready);

  -- write: every covered sample carries one blend more than the stored one
  if writer.valid then
    for p : pos_t do
      if writer.covered[p] then
        assert writer.value[p] = 1 "a write does not carry exactly one new blend";
      end;
    end;
  end;

  -- read, forwarding from the write stage and blend, oldest stage first
  for k := WRITE - 1 to 0 by -1 do
    alias entry : pipe[k] do
      if entry.valid then
        for p : pos_t do
          if entry.covered[p] then
            if key_match(writer, entry, p) & k <= BLEND then
              -- a value forwarded from another sample has no relation to
              -- this one, so it is left undefined and fails when used
              if same_sample(writer, entry, p) then
                entry.value[p] := 0;
              else
                undefine entry.value[p];
              end;
            elsif same_sample(writer, entry, p) then
              -- a read in the cycle of the write returns undefined data
              if k = READ then
                undefine entry.value[p];
              else
                entry.value[p] := (entry.value[p] + 3) % 4;
              end;
            elsif k = READ then
              entry.value[p] := 0;
            end;
            if k = BLEND then
              entry.value[p] := (entry.value[p] + 1) % 4;
            end;
          end;
        end;
      end;
      pipe[k + 1] := entry;
    end;
  end;

  -- issue
  if issued then
    if back_to_back then
      assert waited + 1 <= REBLEND "a back-to-back re-blend issues too late";
    end;
    pipe[READ] := ready;
    undefine pipe[READ].value;
    clear_quad(ready);
    undefine waited;
    undefine back_to_back;
  else
    clear_quad(pipe[READ]);
    if ready.valid then
      waited := waited + 1;
    end;
  end;

  -- the stepper presents its next quad once the register is free
  if present & !ready.valid then
    ready := q;
    undefine ready.value;
    waited := 0;
    back_to_back := matches(pipe[READ], ready);
  end;
end;


-- ==========================================================================
-- Rules
-- ==========================================================================

rule "cycle without a new quad"
  true
==>
var none : quad_t;
begin
  clear_quad(none);
  clock(false, none);
end;

ruleset s : slot_t; h : half_t; p : pos_t do
  rule "cycle with a new quad on one position"
    !ready.valid | !hazard(ready)
  ==>
  var q : quad_t;
  begin
    q.valid := true;
    q.slot := s;
    q.half := h;
    for c : pos_t do
      q.covered[c] := c = p;
    end;
    undefine q.value;
    clock(true, q);
  end;
end;

ruleset s : slot_t; h : half_t do
  rule "cycle with a new quad on both positions"
    !ready.valid | !hazard(ready)
  ==>
  var q : quad_t;
  begin
    q.valid := true;
    q.slot := s;
    q.half := h;
    for c : pos_t do
      q.covered[c] := true;
    end;
    undefine q.value;
    clock(true, q);
  end;
end;

startstate
begin
  for k : stage_t do
    clear_quad(pipe[k]);
  end;
  clear_quad(ready);
  undefine waited;
  undefine back_to_back;
end;


-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "a quad is held at most two cycles"
  ready.valid -> waited <= 2;

cover "a re-blend issues three cycles after the first"
  exists p : pos_t do same_sample(pipe[0], pipe[3], p) end;

cover "a result is forwarded into the read stage"
  exists p : pos_t do same_sample(pipe[WRITE], pipe[READ], p) end;

cover "a result is forwarded into the second read cycle"
  exists p : pos_t do same_sample(pipe[WRITE], pipe[1], p) end;

cover "a result is forwarded into the blend stage"
  exists p : pos_t do same_sample(pipe[WRITE], pipe[BLEND], p) end;

cover "two quads share a position but no covered sample"
  exists k : stage_t do
    k > 0 & pipe[0].valid & pipe[k].valid & pipe[0].slot = pipe[k].slot &
    pipe[0].half = pipe[k].half &
    !matches(pipe[0], pipe[k])
  end;

cover "two quads differ only in slot"
  exists k : stage_t do
    k > 0 & k < 3 & pipe[0].valid & pipe[k].valid & pipe[0].slot != pipe[k].slot &
    pipe[0].half = pipe[k].half &
    forall p : pos_t do pipe[0].covered[p] = pipe[k].covered[p] end
  end;

cover "two quads differ only in half"
  exists k : stage_t do
    k > 0 & k < 3 & pipe[0].valid & pipe[k].valid & pipe[0].slot = pipe[k].slot &
    pipe[0].half != pipe[k].half &
    forall p : pos_t do pipe[0].covered[p] = pipe[k].covered[p] end
  end;
