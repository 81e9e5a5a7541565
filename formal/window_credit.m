-- Window bus and credit loop between the top and two cores, one rule per clk cycle

const
  CORES : 2;
  LANES : 2;
  DEPTH : 8;
  CREDITS : DEPTH;

  -- Core 1 stands for the farthest core and gets the spare register of the
  -- loop on its window path, so its round trip is 6 cycles against 5 for core 0.
  FAR_REPEATER : true;

  -- The send decision adds the credit arriving in the same cycle to the
  -- counter. Without this the round trip grows by one cycle.
  CREDIT_BYPASS : true;

  -- A window carries its age, the number of sends from its own on, in place
  -- of a sequence number. Numbering back from the top gives each position of
  -- the stream one state instead of one for every value of a wrapping
  -- sequence number, and a lost, repeated or reordered window still shows as
  -- a wrong age at the lane.
  AGES : 2 * DEPTH;

type
  Core : 0..CORES-1;
  Lane : 0..LANES-1;
  Entry : 0..DEPTH-1;
  Held : 0..DEPTH;
  Credits : 0..CREDITS;
  Age : 0..AGES;
  LaneMask : 0..(1 << (CORES * LANES)) - 1;

  Window : record
    valid : boolean;
    age : Age;
  end;

  -- The buffer is kept oldest entry first. The write and read pointers of
  -- the hardware become positions in this list.
  Link : record
    repeater : Window;
    input : Window;
    held : Held;
    buffer : array [Entry] of Age;
    taken : array [Lane] of Held;
    expected : array [Lane] of Age;   -- age of the window each lane takes next
    credit_out : boolean;
    credit_in : boolean;
    counter : Credits;
  end;

var
  window : Window;
  link : array [Core] of Link;

  -- Monitor: no lane has yet held back a window it could take
  lanes_eager : boolean;

function Bit(value : boolean) : 0..1;
begin
  if value then
    return 1;
  end;
  return 0;
end;

function IsFar(c : Core) : boolean;
begin
  return FAR_REPEATER & c = CORES - 1;
end;

function HasWindow(c : Core; l : Lane) : boolean;
begin
  return link[c].taken[l] < link[c].held;
end;

function CanSend() : boolean;
begin
  if CREDIT_BYPASS then
    return forall c : Core do link[c].counter + Bit(link[c].credit_in) > 0 end;
  end;
  return forall c : Core do link[c].counter > 0 end;
end;

function Taking(advance : LaneMask; c : Core; l : Lane) : boolean;
begin
  return ((advance >> (c * LANES + l)) & 1) = 1;
end;

-- Credits held anywhere in the loop of one core
function Tokens(c : Core) : 0..3 * CREDITS;
begin
  return link[c].counter + link[c].held + Bit(window.valid) + Bit(link[c].input.valid)
       + Bit(IsFar(c) & link[c].repeater.valid)
       + Bit(link[c].credit_out) + Bit(link[c].credit_in);
end;

procedure ClearWindow(var register : Window);
begin
  register.valid := false;
  undefine register.age;
end;

procedure MakeOlder(var register : Window);
begin
  if register.valid then
    register.age := register.age + 1;
  end;
end;

procedure Cycle(send : boolean; advance : LaneMask);
var
  before : Link;
  oldest : 0..DEPTH;
  freed : 0..DEPTH;
  counter : -1..CREDITS+1;
begin
  for c : Core do
    before := link[c];

    -- Lanes take or hold their next window
    for l : Lane do
      if before.taken[l] < before.held then
        if Taking(advance, c, l) then
          assert before.buffer[before.taken[l]] = before.expected[l] "lane sees a window lost, repeated or out of order";
          link[c].taken[l] := before.taken[l] + 1;
          link[c].expected[l] := before.expected[l] - 1;
        else
          lanes_eager := false;
        end;
      end;
    end;

    -- Free the entries that every lane has passed
    oldest := DEPTH;
    for l : Lane do
      if link[c].taken[l] < oldest then
        oldest := link[c].taken[l];
      end;
    end;
    freed := oldest;
    assert freed <= 1 "more than one credit in a cycle";
    if freed = 1 then
      for e : Entry do
        if e + 1 < before.held then
          link[c].buffer[e] := before.buffer[e + 1];
        end;
      end;
      undefine link[c].buffer[before.held - 1];
      link[c].held := before.held - 1;
      for l : Lane do
        link[c].taken[l] := link[c].taken[l] - 1;
      end;
    end;

    -- Buffer write from the input register
    if before.input.valid then
      assert before.held < DEPTH "window arrives at a full buffer";
      link[c].buffer[link[c].held] := before.input.age;
      link[c].held := link[c].held + 1;
    end;

    -- Window path into the core
    if IsFar(c) then
      link[c].input := before.repeater;
      link[c].repeater := window;
    else
      link[c].input := window;
    end;

    -- Credit path back to the counter
    link[c].credit_out := freed = 1;
    link[c].credit_in := before.credit_out;
    counter := before.counter + Bit(before.credit_in);
    assert counter <= CREDITS "credit the top does not expect";
    if send then
      counter := counter - 1;
    end;
    assert counter >= 0 "credit counter below zero";
    link[c].counter := counter;
  end;

  -- Top window register
  if send then
    window.valid := true;
    window.age := 0;
  else
    ClearWindow(window);
  end;

  -- A send makes every window and every expectation one older
  if send then
    MakeOlder(window);
    for c : Core do
      MakeOlder(link[c].repeater);
      MakeOlder(link[c].input);
      for e : Entry do
        if e < link[c].held then
          link[c].buffer[e] := link[c].buffer[e] + 1;
        end;
      end;
      for l : Lane do
        link[c].expected[l] := link[c].expected[l] + 1;
      end;
    end;
  end;
end;

startstate "reset"
begin
  ClearWindow(window);
  lanes_eager := true;
  for c : Core do
    ClearWindow(link[c].repeater);
    ClearWindow(link[c].input);
    link[c].held := 0;
    undefine link[c].buffer;
    for l : Lane do
      link[c].taken[l] := 0;
      link[c].expected[l] := 0;
    end;
    link[c].credit_out := false;
    link[c].credit_in := false;
    link[c].counter := CREDITS;
  end;
end;

-- The top may have no window ready, and every lane that holds a window may
-- stall or take it. Choices that change nothing are left out.
ruleset send : boolean; advance : LaneMask do
  rule "cycle"
    (send -> CanSend())
    & (forall c : Core do forall l : Lane do Taking(advance, c, l) -> HasWindow(c, l) end end)
  ==>
  begin
    Cycle(send, advance);
  end;
end;

-- Credit accounting
ruleset c : Core do
  invariant "credits conserved"
    Tokens(c) = CREDITS;
end;

-- Throughput
invariant "top never waits for a credit while lanes keep up"
  lanes_eager -> CanSend();

-- Progress
liveness "every lane takes every window and every credit returns"
  forall c : Core do
    link[c].counter = CREDITS & forall l : Lane do link[c].expected[l] = 0 end
  end;
