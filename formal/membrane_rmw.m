-- One membrane bank's read-modify-write pipeline, one rule per clk cycle

const
  WORDS : 2;
  HALVES : 2;

  -- Fields hold sums modulo 3, so the weights +1 and -1 are 1 and 2. Every
  -- weight is nonzero, so an update that is lost or applied twice changes
  -- the sum.
  MODULUS : 3;

  -- Each field also carries the number of updates added into it, modulo 3.
  -- The hardware has no such count. It travels with the sum through the read
  -- data, the forward and the write.
  COUNTS : 3;

  -- A stage 2 update takes the sum of the update this many cycles ahead
  -- when both hit the same word and half. 0 turns the forward off.
  FORWARD_DISTANCE : 1;
  HISTORY : FORWARD_DISTANCE > 1 ? FORWARD_DISTANCE : 1;

  MASKED_WRITE : true;

type
  Word : scalarset (WORDS);
  Half : scalarset (HALVES);
  Weight : 1..MODULUS-1;

  Field : record
    sum : 0..MODULUS-1;
    count : 0..COUNTS-1;
  end;

  Update : record
    valid : boolean;
    word : Word;
    half : Half;
    weight : Weight;
  end;

  Write : record
    valid : boolean;
    word : Word;
    half : Half;
    value : Field;
  end;

  Row : array [Half] of Field;

var
  bank : array [Word] of Row;
  stage1 : Update;
  stage2 : Update;
  read_data : Row;
  written : array [1..HISTORY] of Write;

  -- Sum and count of every update granted to each field so far
  granted : array [Word] of Row;

function Plus(value : Field; weight : Weight) : Field;
var
  result : Field;
begin
  result.sum := (value.sum + weight) % MODULUS;
  result.count := (value.count + 1) % COUNTS;
  return result;
end;

function Forwards(update : Update) : boolean;
begin
  return FORWARD_DISTANCE > 0
       & written[HISTORY].valid
       & written[HISTORY].word = update.word
       & written[HISTORY].half = update.half;
end;

-- What a field will hold once the updates in flight are written
function Pending(w : Word; h : Half) : Field;
var
  value : Field;
begin
  value := bank[w][h];
  if stage2.valid & stage2.word = w & stage2.half = h then
    value := Plus(value, stage2.weight);
  end;
  if stage1.valid & stage1.word = w & stage1.half = h then
    value := Plus(value, stage1.weight);
  end;
  return value;
end;

function SumAgrees(w : Word; h : Half) : boolean;
var
  value : Field;
begin
  value := Pending(w, h);
  return value.sum = granted[w][h].sum;
end;

function CountAgrees(w : Word; h : Half) : boolean;
var
  value : Field;
begin
  value := Pending(w, h);
  return value.count = granted[w][h].count;
end;

procedure ClearUpdate(var update : Update);
begin
  update.valid := false;
  undefine update.word;
  undefine update.half;
  undefine update.weight;
end;

procedure Cycle(granted_update : Update);
var
  operand : Field;
  result : Field;
  next_read : Row;
begin
  -- Stage 2 add, from the forward or from the read data
  if stage2.valid then
    if Forwards(stage2) then
      operand := written[HISTORY].value;
    else
      operand := read_data[stage2.half];
    end;
    result := Plus(operand, stage2.weight);
  end;

  -- Stage 1 read, which sees the array before this edge's write
  if stage1.valid then
    next_read := bank[stage1.word];
  else
    undefine next_read;
  end;

  -- Stage 2 write under the half's mask
  if stage2.valid then
    if !MASKED_WRITE then
      bank[stage2.word] := read_data;
    end;
    bank[stage2.word][stage2.half] := result;
  end;

  -- Forward history
  for i : 1..HISTORY do
    if i < HISTORY then
      written[HISTORY + 1 - i] := written[HISTORY - i];
    end;
  end;
  if stage2.valid then
    written[1].valid := true;
    written[1].word := stage2.word;
    written[1].half := stage2.half;
    written[1].value := result;
  else
    written[1].valid := false;
    undefine written[1].word;
    undefine written[1].half;
    undefine written[1].value;
  end;

  -- Advance the pipeline
  read_data := next_read;
  stage2 := stage1;
  stage1 := granted_update;
  if granted_update.valid then
    granted[granted_update.word][granted_update.half] := Plus(granted[granted_update.word][granted_update.half], granted_update.weight);
  end;
end;

-- Membrane clear has left every field at zero
startstate "cleared"
begin
  for w : Word do
    for h : Half do
      bank[w][h].sum := 0;
      bank[w][h].count := 0;
    end;
  end;
  granted := bank;
  ClearUpdate(stage1);
  ClearUpdate(stage2);
  undefine read_data;
  for i : 1..HISTORY do
    written[i].valid := false;
    undefine written[i].word;
    undefine written[i].half;
    undefine written[i].value;
  end;
end;

-- The arbiter grants one update or none in each cycle
rule "idle"
var
  none : Update;
begin
  ClearUpdate(none);
  Cycle(none);
end;

ruleset w : Word; h : Half; weight : Weight do
  rule "grant"
  var
    update : Update;
  begin
    update.valid := true;
    update.word := w;
    update.half := h;
    update.weight := weight;
    Cycle(update);
  end;
end;

-- Data
invariant "every weight is added to its field"
  forall w : Word do forall h : Half do
    SumAgrees(w, h)
  end end;

invariant "every update is applied once"
  forall w : Word do forall h : Half do
    CountAgrees(w, h)
  end end;

invariant "a drained bank holds the sum of all updates"
  (!stage1.valid & !stage2.valid) -> bank = granted;
