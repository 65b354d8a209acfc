-- Fandango-FMW directory pipeline, I2 to I6, one clock edge per rule

const
  -- size: one set
  WAYS : 2;
  TAGS : 3;
  BYTES : 2;
  VALUES : 1;
  MAX_LATENCY : 8;

  -- fault switches, all false in the checked model
  FAULT_NO_WRITE_SUPPRESSION : false;
  FAULT_NO_VICTIM_MERGE : false;
  FAULT_NO_I5_FORWARD : false;

type
  Way : 0..WAYS - 1;
  Tag : scalarset(TAGS);
  ByteIndex : 0..BYTES - 1;
  Value : 0..VALUES - 1;
  Age : 0..WAYS - 1;
  Cycle : 0..MAX_LATENCY;

  -- a macro read at the edge of a write to the same word returns UNDEFINED
  TagWord : record
    undefined : boolean;
    tag : Tag;
  end;
  DataWord : 0..VALUES;
  ValidBit : enum { BYTE_INVALID, BYTE_VALID, BYTE_UNDEFINED };

  Line : record
    data : array [ByteIndex] of DataWord;
    valid : array [ByteIndex] of ValidBit;
  end;

  Victim : record
    tag : Tag;
    data : array [ByteIndex] of DataWord;
    mask : array [ByteIndex] of boolean;
  end;

  Op : record
    full : boolean;
    tag : Tag;
    byte : ByteIndex;
    value : Value;
    cycle : Cycle;
    readTags : array [Way] of TagWord;
    hit : boolean;
    way : Way;
    evicts : boolean;
    victim : Victim;
    expected : Victim;
  end;

const
  UNDEFINED_DATA : VALUES;

var
  -- stages
  i2 : Op;
  i3 : Op;
  i4 : Op;
  i5 : Op;
  i6 : Op;

  -- tables
  tagMacro : array [Way] of Tag;
  wayValid : array [Way] of boolean;
  wayAge : array [Way] of Age;
  lineStore : array [Way] of Line;

  -- reference: set-associative FIFO cache in acceptance order
  refTag : array [Way] of Tag;
  refValid : array [Way] of boolean;
  refAge : array [Way] of Age;
  refData : array [Way] of array [ByteIndex] of Value;
  refMask : array [Way] of array [ByteIndex] of boolean;

procedure empty(var op : Op);
begin
  undefine op;
  op.full := false;
end;

function validWays() : 0..WAYS;
var valid : 0..WAYS;
begin
  valid := 0;
  for w : Way do
    if refValid[w] then
      valid := valid + 1;
    endif;
  endfor;
  return valid;
end;

-- reference decision and update for the next store in acceptance order
procedure referenceStore(var op : Op);
var hit : boolean;
var target : Way;
var found : boolean;
begin
  hit := false;
  for w : Way do
    if refValid[w] then
      if refTag[w] = op.tag then
        hit := true;
        target := w;
      endif;
    endif;
  endfor;

  if hit then
    refData[target][op.byte] := op.value;
    refMask[target][op.byte] := true;
    if op.hit = false | op.way != target then
      error "directory decision differs from the reference";
    endif;
    return;
  endif;

  found := false;
  for w : Way do
    if !found & !refValid[w] then
      found := true;
      target := w;
    endif;
  endfor;

  if !found then
    for w : Way do
      if refAge[w] = 0 then
        target := w;
      endif;
    endfor;
    op.expected.tag := refTag[target];
    for b : ByteIndex do
      op.expected.mask[b] := refMask[target][b];
      if refMask[target][b] then
        op.expected.data[b] := refData[target][b];
      endif;
    endfor;
    for w : Way do
      if w != target then
        refAge[w] := refAge[w] - 1;
      endif;
    endfor;
    refAge[target] := WAYS - 1;
  else
    refAge[target] := validWays();
  endif;

  refValid[target] := true;
  refTag[target] := op.tag;
  for b : ByteIndex do
    undefine refData[target][b];
    refMask[target][b] := false;
  endfor;
  refData[target][op.byte] := op.value;
  refMask[target][op.byte] := true;

  if op.hit | op.way != target | op.evicts = found then
    error "directory decision differs from the reference";
  endif;
end;

-- I3: way compare with the tag updates of I4 and I5 forwarded, then hit, allocate or evict
procedure decide(var op : Op);
var tags : array [Way] of TagWord;
var found : boolean;
begin
  for w : Way do
    tags[w] := op.readTags[w];
    if i5.full & !FAULT_NO_I5_FORWARD then
      if !i5.hit & i5.way = w then
        tags[w].undefined := false;
        tags[w].tag := i5.tag;
      endif;
    endif;
    if i4.full then
      if !i4.hit & i4.way = w then
        tags[w].undefined := false;
        tags[w].tag := i4.tag;
      endif;
    endif;
  endfor;

  op.hit := false;
  for w : Way do
    if wayValid[w] then
      if tags[w].undefined then
        error "undefined tag reached the compare";
      endif;
      if tags[w].tag = op.tag then
        op.hit := true;
        op.way := w;
      endif;
    endif;
  endfor;

  op.evicts := false;
  if !op.hit then
    found := false;
    for w : Way do
      if !found & !wayValid[w] then
        found := true;
        op.way := w;
      endif;
    endfor;

    if found then
      wayAge[op.way] := 0;
      for w : Way do
        if wayValid[w] then
          wayAge[op.way] := wayAge[op.way] + 1;
        endif;
      endfor;
    else
      for w : Way do
        if wayAge[w] = 0 then
          op.way := w;
        endif;
      endfor;
      op.evicts := true;
      op.victim.tag := tags[op.way].tag;
      for w : Way do
        if w != op.way then
          wayAge[w] := wayAge[w] - 1;
        endif;
      endfor;
      wayAge[op.way] := WAYS - 1;
    endif;
    wayValid[op.way] := true;
  endif;

  referenceStore(op);
end;

procedure checkPut(op : Op);
begin
  for b : ByteIndex do
    if op.victim.mask[b] then
      if op.victim.data[b] = UNDEFINED_DATA then
        error "undefined data reached a put";
      endif;
    endif;
  endfor;
  if op.victim.tag != op.expected.tag then
    error "put carries the wrong line";
  endif;
  for b : ByteIndex do
    if op.victim.mask[b] != op.expected.mask[b] then
      error "put carries the wrong byte mask";
    endif;
    if op.victim.mask[b] then
      if op.victim.data[b] != op.expected.data[b] then
        error "put carries the wrong data";
      endif;
    endif;
  endfor;
end;

startstate "core reset released"
  empty(i2);
  empty(i3);
  empty(i4);
  empty(i5);
  empty(i6);
  for w : Way do
    undefine tagMacro[w];
    wayValid[w] := false;
    undefine wayAge[w];
    undefine lineStore[w];
    undefine refTag[w];
    refValid[w] := false;
    undefine refAge[w];
    undefine refData[w];
    undefine refMask[w];
  endfor;
end;

-- One rule is one core_clk edge. Every stage reads the state before the edge, and the
-- macros see a read and a write of the same word at this edge as a collision.
procedure clockEdge();
var suppress : boolean;
var read : Line;
begin
  -- I6: victim into the pool
  if i6.full & i6.evicts then
    checkPut(i6);
  endif;

  -- I5: line store write, unless the store in I4 evicts this line
  suppress := false;
  if i5.full & i4.full then
    if i4.evicts & i4.way = i5.way then
      if !i5.hit then
        error "line evicted in I4 was opened by the store in I5";
      endif;
      suppress := !FAULT_NO_WRITE_SUPPRESSION;
    endif;
  endif;

  -- I4: victim read, before the I5 write of this edge lands
  if i4.full & i4.evicts then
    read := lineStore[i4.way];
    if i5.full then
      if i5.way = i4.way & !suppress then
        for b : ByteIndex do
          read.data[b] := UNDEFINED_DATA;
          read.valid[b] := BYTE_UNDEFINED;
        endfor;
      endif;
      if i5.way = i4.way & !FAULT_NO_VICTIM_MERGE then
        read.data[i5.byte] := i5.value;
        read.valid[i5.byte] := BYTE_VALID;
      endif;
    endif;
    for b : ByteIndex do
      if read.valid[b] = BYTE_UNDEFINED then
        i4.victim.mask[b] := true;
        i4.victim.data[b] := UNDEFINED_DATA;
      else
        i4.victim.mask[b] := read.valid[b] = BYTE_VALID;
        if read.valid[b] = BYTE_VALID then
          i4.victim.data[b] := read.data[b];
        endif;
      endif;
    endfor;
  endif;

  if i5.full & !suppress then
    if i5.cycle > MAX_LATENCY then
      error "store written later than its latency bound";
    endif;
    if !i5.hit then
      for b : ByteIndex do
        undefine lineStore[i5.way].data[b];
        lineStore[i5.way].valid[b] := BYTE_INVALID;
      endfor;
    endif;
    lineStore[i5.way].data[i5.byte] := i5.value;
    lineStore[i5.way].valid[i5.byte] := BYTE_VALID;
  endif;

  -- I2 tag read, and the I4 tag write of a new line at the same edge
  if i2.full then
    for w : Way do
      i2.readTags[w].undefined := false;
      if !isundefined(tagMacro[w]) then
        i2.readTags[w].tag := tagMacro[w];
      else
        undefine i2.readTags[w].tag;
      endif;
      if i4.full then
        if !i4.hit & i4.way = w then
          i2.readTags[w].undefined := true;
          undefine i2.readTags[w].tag;
        endif;
      endif;
    endfor;
  endif;
  if i4.full & !i4.hit then
    tagMacro[i4.way] := i4.tag;
  endif;

  -- I3: compare and decision
  if i3.full then
    decide(i3);
    undefine i3.readTags;
  endif;

  -- advance
  i6 := i5;
  i5 := i4;
  i4 := i3;
  i3 := i2;
  empty(i2);
  if i6.full then
    if !i6.evicts then
      empty(i6);
    endif;
  endif;
  if i3.full then
    i3.cycle := i3.cycle + 1;
  endif;
  if i4.full then
    i4.cycle := i4.cycle + 1;
  endif;
  if i5.full then
    i5.cycle := i5.cycle + 1;
  endif;
end;

ruleset tag : Tag; byte : ByteIndex; value : Value do
  rule "core_clk edge with a store offered"
  true ==>
    clockEdge();
    i2.full := true;
    i2.tag := tag;
    i2.byte := byte;
    i2.value := value;
    i2.cycle := 3;
  end;
end;

rule "core_clk edge with no store"
true ==>
  clockEdge();
end;

-- properties

invariant "valid and age flops equal the reference"
  forall w : Way do
    wayValid[w] = refValid[w] & (!wayValid[w] | wayAge[w] = refAge[w])
  endforall;

invariant "tags equal the reference once the write in I4 lands"
  forall w : Way do
    !refValid[w] | (i4.full & !i4.hit & i4.way = w) | tagMacro[w] = refTag[w]
  endforall;

invariant "line store equals the reference when the pipeline is empty"
  i3.full | i4.full | i5.full |
  forall w : Way do
    !refValid[w] |
    forall b : ByteIndex do
      (lineStore[w].valid[b] = BYTE_VALID) = refMask[w][b] &
      (!refMask[w][b] | lineStore[w].data[b] = refData[w][b])
    endforall
  endforall;
