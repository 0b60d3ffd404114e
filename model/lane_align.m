-- Lane alignment protocol

const
  -- Scaled sizes: three lanes, a six-word marker period, one word of skew
  LANES: 3;
  PERIOD: 6;
  SPAN: 12;
  SKEW: 1;
  LIMIT: 3;
  WAIT: 4;
  HELD: 3;
  BOUND: 24;
  CODES: 8;

type
  lane_t: scalarset(LANES);
  phase_t: 0..PERIOD-1;
  index_t: 0..SPAN-1;
  count_t: 0..HELD+1;
  mode_t: enum { running, stopped, reset_held, reset_clear };
  deskew_t: enum { flushing, searching, reading };

  lane_state: record
    mode: mode_t;
    behind: 0..SKEW;
    lost: index_t;
    fill: count_t;
    reset_seen: boolean;
    recent: boolean;
    drained: boolean;
  end;

var
  lane: array[lane_t] of lane_state;
  phase: phase_t;
  state: deskew_t;
  timer: 0..WAIT;
  expect: index_t;
  steady: boolean;
  since: 0..BOUND;

-- Measure how far the head word lies behind the leading source
function depth(l: lane_t): index_t;
begin
  return (lane[l].behind + lane[l].lost + lane[l].fill) % SPAN;
end;

-- Test the head word for a marker
function marker(l: lane_t): boolean;
begin
  return (phase + SPAN * 2 - lane[l].behind - lane[l].lost - lane[l].fill) % PERIOD = 0;
end;

-- Count the words the core sees in a lane
function visible(l: lane_t): count_t;
begin
  if lane[l].reset_seen then
    return 0;
  end;
  return lane[l].fill;
end;

-- Remove the head word of a lane
procedure pop(l: lane_t);
begin
  assert visible(l) > 0 "pop of an empty lane";
  lane[l].fill := lane[l].fill - 1;
end;

-- Advance the source of a lane by one data word
procedure advance(l: lane_t);
begin
  if lane[l].behind = 0 then
    for k: lane_t do
      if k != l then
        lane[k].behind := lane[k].behind + 1;
      end;
    end;
    phase := (phase + 1) % PERIOD;
    if state = reading then
      expect := (expect + 1) % SPAN;
    end;
  else
    lane[l].behind := lane[l].behind - 1;
  end;
end;

-- Test whether a data word keeps every lane inside the skew
function skew_allows(l: lane_t): boolean;
begin
  return lane[l].behind > 0 | forall k: lane_t do k = l | lane[k].behind < SKEW endforall;
end;

-- Clear a lane's pointers
procedure clear_lane(l: lane_t);
begin
  lane[l].lost := 0;
  lane[l].fill := 0;
end;

-- Send every lane back to discarding
procedure flush_all();
begin
  state := flushing;
  timer := 0;
  undefine expect;
  for l: lane_t do
    lane[l].drained := false;
  end;
end;

-- Test a code for one data word every other cycle on every lane
function regular(code: 0..CODES-1): boolean;
var
  weight: 1..CODES;
  word: boolean;
begin
  weight := 1;
  for l: lane_t do
    word := (code / weight) % 2 = 1;
    if word = lane[l].recent then
      return false;
    end;
    if weight < CODES then
      weight := weight * 2;
    end;
  end;
  return true;
end;

-- Start after core reset
startstate "core reset"
begin
  for l: lane_t do
    lane[l].mode := reset_clear;
    lane[l].behind := 0;
    clear_lane(l);
    lane[l].reset_seen := true;
    lane[l].recent := false;
  end;
  phase := 0;
  steady := false;
  undefine since;
  flush_all();
end;

ruleset l: lane_t do

  -- Stop the lane clock
  rule "clock stop"
    !steady & lane[l].mode = running
  ==>
  begin
    lane[l].mode := stopped;
  end;

  -- Assert the lane reset with the clock running
  rule "lane reset"
    !steady & (lane[l].mode = running | lane[l].mode = stopped)
  ==>
  begin
    lane[l].mode := reset_held;
  end;

  -- Clear the write pointer once the core holds the lane in reset
  -- The flag leads the pointer by two lane cycles, so the core stops
  -- using the pointer before its multi-bit jump can reach the core.
  rule "pointer clear"
    lane[l].mode = reset_held & lane[l].reset_seen
  ==>
  begin
    lane[l].mode := reset_clear;
    clear_lane(l);
  end;

  -- Release the lane reset
  rule "lane release"
    lane[l].mode = reset_clear
  ==>
  begin
    lane[l].mode := running;
  end;

end;

-- Let every lane run steadily from here on
rule "steady lanes"
  !steady & state != reading & forall l: lane_t do lane[l].mode = running endforall
==>
begin
  steady := true;
  since := 0;
end;

-- Reset the core and through it every lane
rule "core reset"
  !steady
==>
begin
  for l: lane_t do
    lane[l].mode := reset_clear;
    clear_lane(l);
    lane[l].reset_seen := true;
  end;
  flush_all();
end;

-- Run one core cycle with a data word on the lanes chosen by the code
ruleset code: 0..CODES-1 do
  rule "core cycle"
    !steady | regular(code)
  ==>
  var
    ready: boolean;
    full: boolean;
    holding: boolean;
    hold: array[lane_t] of boolean;
    group_depth: index_t;
    weight: 1..CODES;
    chosen: boolean;
  begin
    ready := forall l: lane_t do !lane[l].reset_seen endforall;
    full := exists l: lane_t do visible(l) >= LIMIT endexists;

    switch state

    case reading:

      -- Read one group while aligned
      if !ready | full then
        flush_all();
      elsif forall l: lane_t do visible(l) > 0 endforall then
        if exists a: lane_t do exists b: lane_t do depth(a) % PERIOD != depth(b) % PERIOD endexists endexists then
          flush_all();
        else
          for l: lane_t do
            group_depth := depth(l);
          end;
          if exists l: lane_t do depth(l) != group_depth endexists then
            error "group of different samples delivered as aligned";
          end;
          if group_depth != expect then
            error "group delivered out of order";
          end;
          expect := (group_depth + SPAN - 1) % SPAN;
          for l: lane_t do
            pop(l);
          end;
        end;
      end;

    case flushing:

      -- Discard until every lane is ready and has been seen empty
      for l: lane_t do
        if visible(l) > 0 then
          pop(l);
        elsif !lane[l].reset_seen then
          lane[l].drained := true;
        end;
      end;
      if ready & forall l: lane_t do lane[l].drained endforall then
        state := searching;
        for l: lane_t do
          lane[l].drained := false;
        end;
      end;

    case searching:

      -- Hold markers, discard every other word
      if !ready then
        flush_all();
      else
        for l: lane_t do
          hold[l] := visible(l) > 0 & marker(l) & visible(l) < LIMIT & timer < WAIT;
        end;
        holding := exists l: lane_t do hold[l] endexists;

        if forall l: lane_t do hold[l] endforall then

          -- Start reading on four markers
          for l: lane_t do
            group_depth := depth(l);
          end;
          if exists l: lane_t do depth(l) != group_depth endexists then
            error "alignment started on markers of different groups";
          end;
          for l: lane_t do
            pop(l);
          end;
          state := reading;
          timer := 0;
          expect := (group_depth + SPAN - 1) % SPAN;

        else

          for l: lane_t do
            if visible(l) > 0 & !hold[l] then
              pop(l);
            end;
          end;
          if holding & timer < WAIT then
            timer := timer + 1;
          else
            timer := 0;
          end;

        end;
      end;

    end;

    -- Step the reset flag synchronizers
    for l: lane_t do
      lane[l].reset_seen := lane[l].mode = reset_held | lane[l].mode = reset_clear;
    end;

    -- Take the data words of this cycle
    -- A word that would stretch the skew past its bound, or follow a word
    -- of the cycle before, is taken as a fill word instead, which another
    -- code already covers.
    weight := 1;
    for l: lane_t do
      chosen := (code / weight) % 2 = 1 & !lane[l].recent & skew_allows(l);
      lane[l].recent := chosen;
      if chosen then
        advance(l);
        if lane[l].mode = running then
          lane[l].fill := lane[l].fill + 1;
        elsif lane[l].mode != reset_clear & lane[l].fill > 0 then
          lane[l].lost := (lane[l].lost + 1) % SPAN;
        end;
      end;
      if weight < CODES then
        weight := weight * 2;
      end;
    end;

    -- Count the cycles of steady lanes without alignment
    if steady then
      if state = reading then
        steady := false;
        undefine since;
      else
        assert since < BOUND "steady lanes not aligned within BOUND cycles";
        since := since + 1;
      end;
    end;

    -- Forget the loss of a lane that holds no word
    for l: lane_t do
      if lane[l].fill = 0 & lane[l].mode != running then
        lane[l].lost := 0;
      end;
    end;
  end;
end;

-- Bound the words held in a buffer
invariant "buffer holds at most HELD words"
  forall l: lane_t do lane[l].fill <= HELD endforall;

liveness "alignment stays reachable"
  state = reading;
