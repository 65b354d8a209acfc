-- Fandango-FMW store, fence, put, acknowledgment and credit messages

const
  -- size
  WINDOWS : 2;
  RAILS : 2;
  LINES : 3;
  WAYS : 2;
  POOL_ENTRIES : 2;
  LINK_CREDITS : 2;
  STORES : 3;
  WIRE_DEPTH : 1;
  ACK_DEPTH : 1;
  MAX_COUNT : 7;
  RESET_RAIL : 0;

  -- fault switches, all false in the checked model
  FAULT_COUNT_AT_FIRST_BEAT : false;
  FAULT_NO_QUIET_PERIOD : false;
  FAULT_WALK_BEFORE_DRAIN : false;
  FAULT_EARLY_TIMEOUT : false;
  FAULT_NO_FENCE_TIMEOUT : false;

type
  Window : 0..WINDOWS - 1;
  FenceId : 0..WINDOWS;
  Rail : 0..RAILS - 1;
  Line : 0..LINES - 1;
  Way : 0..WAYS - 1;
  PoolIndex : 0..POOL_ENTRIES - 1;
  Version : 0..STORES;
  Count : 0..MAX_COUNT;
  BeatIndex : 0..2;

  PortState : enum { RUNNING, QUIET, PORT_IN_RESET, LINK_IN_RESET };

  Victim : record
    line : Line;
    version : Version;
  end;

  WayEntry : record
    valid : boolean;
    line : Line;
    version : Version;
    age : 0..WAYS - 1;
  end;

  PoolEntry : record
    used : boolean;
    counted : boolean;
    victim : Victim;
  end;

  Beat : record
    victim : Victim;
    index : BeatIndex;
    counted : boolean;
  end;

  Flight : record
    victim : Victim;
    counted : boolean;
  end;

  Store : record
    line : Line;
    version : Version;
  end;

var
  -- intake and pipeline, stores taken but not yet at the directory
  pipe : array [0..POOL_ENTRIES - 1] of Store;
  pipeCount : 0..POOL_ENTRIES;
  storesLeft : 0..STORES;

  -- directory, one set
  ways : array [Way] of WayEntry;

  -- fence
  fenceActive : boolean;
  fenceWindow : FenceId;

  -- victim pool and per-rail dispatch
  pool : array [PoolIndex] of PoolEntry;
  railQueue : array [Rail] of array [0..POOL_ENTRIES - 1] of PoolIndex;
  railQueueCount : array [Rail] of 0..POOL_ENTRIES;
  nextBeat : array [Rail] of BeatIndex;
  credits : array [Rail] of 0..LINK_CREDITS;

  -- outstanding-put counts per window and rail
  inPool : array [Window] of array [Rail] of Count;
  sent : array [Window] of array [Rail] of Count;

  -- partitions
  portState : array [Rail] of PortState;
  linkFifo : array [Rail] of array [0..LINK_CREDITS - 1] of Beat;
  linkFifoCount : array [Rail] of 0..LINK_CREDITS;
  creditsReturning : array [Rail] of 0..LINK_CREDITS;
  framer : array [Rail] of array [BeatIndex] of Beat;
  framerCount : array [Rail] of 0..3;
  ackFifo : array [Rail] of array [0..ACK_DEPTH - 1] of Flight;
  ackFifoCount : array [Rail] of 0..ACK_DEPTH;

  -- rails and far end
  wire : array [Rail] of array [0..WIRE_DEPTH - 1] of Flight;
  wireCount : array [Rail] of 0..WIRE_DEPTH;
  ackReturn : array [Rail] of array [0..ACK_DEPTH - 1] of Flight;
  ackReturnCount : array [Rail] of 0..ACK_DEPTH;

  -- reference state: stores taken, last store acknowledged or reported lost, last store delivered
  taken : array [Line] of Version;
  settled : array [Line] of Version;
  delivered : array [Line] of Version;
  lostAcks : array [Window] of array [Rail] of Count;
  putsLost : array [Window] of boolean;
  draining : boolean;

-- line map: lines 0 and 1 in window 0 on rails 0 and 1, line 2 in window 1 on rail 0
function lineWindow(line : Line) : Window;
begin
  if line = LINES - 1 then
    return 1;
  endif;
  return 0;
end;

function lineRail(line : Line) : Rail;
begin
  if line = 1 then
    return 1;
  endif;
  return 0;
end;

function poolUsed() : 0..POOL_ENTRIES;
var used : 0..POOL_ENTRIES;
begin
  used := 0;
  for i : PoolIndex do
    if pool[i].used then
      used := used + 1;
    endif;
  endfor;
  return used;
end;

function hostReady() : boolean;
begin
  return !fenceActive & POOL_ENTRIES - poolUsed() - pipeCount >= 1;
end;

function pipeStoresTo(line : Line) : 0..POOL_ENTRIES;
var stores : 0..POOL_ENTRIES;
begin
  stores := 0;
  for i : 0..POOL_ENTRIES - 1 do
    if i < pipeCount then
      if pipe[i].line = line then
        stores := stores + 1;
      endif;
    endif;
  endfor;
  return stores;
end;

function windowOpen(window : Window) : boolean;
begin
  return exists w : Way do ways[w].valid & lineWindow(ways[w].line) = window endexists;
end;

function windowPending(window : Window) : boolean;
begin
  return exists r : Rail do inPool[window][r] > 0 | sent[window][r] > 0 endexists;
end;

-- counted puts of a window on a rail that have left the pool and wait for their acknowledgment
function countedBeyondPool(window : Window; rail : Rail) : 0..MAX_COUNT;
var puts : 0..MAX_COUNT;
begin
  puts := 0;
  for i : 0..LINK_CREDITS - 1 do
    if i < linkFifoCount[rail] then
      if linkFifo[rail][i].index = 2 & linkFifo[rail][i].counted & lineWindow(linkFifo[rail][i].victim.line) = window then
        puts := puts + 1;
      endif;
    endif;
  endfor;
  for i : BeatIndex do
    if i < framerCount[rail] then
      if framer[rail][i].index = 2 & framer[rail][i].counted & lineWindow(framer[rail][i].victim.line) = window then
        puts := puts + 1;
      endif;
    endif;
  endfor;
  for i : 0..WIRE_DEPTH - 1 do
    if i < wireCount[rail] then
      if wire[rail][i].counted & lineWindow(wire[rail][i].victim.line) = window then
        puts := puts + 1;
      endif;
    endif;
  endfor;
  for i : 0..ACK_DEPTH - 1 do
    if i < ackReturnCount[rail] then
      if ackReturn[rail][i].counted & lineWindow(ackReturn[rail][i].victim.line) = window then
        puts := puts + 1;
      endif;
    endif;
    if i < ackFifoCount[rail] then
      if ackFifo[rail][i].counted & lineWindow(ackFifo[rail][i].victim.line) = window then
        puts := puts + 1;
      endif;
    endif;
  endfor;
  return puts;
end;

-- each count equals the counted puts that it stands for
function countsHold() : boolean;
var pooled : array [Window] of array [Rail] of 0..MAX_COUNT;
var beyond : array [Window] of array [Rail] of 0..MAX_COUNT;
begin
  for window : Window do
    for r : Rail do
      pooled[window][r] := 0;
      beyond[window][r] := lostAcks[window][r];
    endfor;
  endfor;

  for i : PoolIndex do
    if pool[i].used & pool[i].counted then
      pooled[lineWindow(pool[i].victim.line)][lineRail(pool[i].victim.line)] := pooled[lineWindow(pool[i].victim.line)][lineRail(pool[i].victim.line)] + 1;
    endif;
  endfor;
  for window : Window do
    for r : Rail do
      beyond[window][r] := beyond[window][r] + countedBeyondPool(window, r);
    endfor;
  endfor;

  -- A port side in reset has dropped its puts, and the link side clears their counts when it sees the reset.
  return forall window : Window do forall r : Rail do
    inPool[window][r] = pooled[window][r] &
    (sent[window][r] = beyond[window][r] | portState[r] = PORT_IN_RESET & sent[window][r] >= beyond[window][r])
  endforall endforall;
end;

-- every put owns its line in one place: a pool entry, or its header beat once it has left the pool
function ownershipHolds() : boolean;
var copies : array [Line] of array [Version] of 0..9;
begin
  for line : Line do
    for version : Version do
      copies[line][version] := 0;
    endfor;
  endfor;

  for i : PoolIndex do
    if pool[i].used then
      copies[pool[i].victim.line][pool[i].victim.version] := copies[pool[i].victim.line][pool[i].victim.version] + 1;
    endif;
  endfor;
  for r : Rail do
    for i : 0..LINK_CREDITS - 1 do
      if i < linkFifoCount[r] then
        if linkFifo[r][i].index = 2 then
          copies[linkFifo[r][i].victim.line][linkFifo[r][i].victim.version] := copies[linkFifo[r][i].victim.line][linkFifo[r][i].victim.version] + 1;
        endif;
      endif;
    endfor;
    if framerCount[r] = 3 then
      copies[framer[r][2].victim.line][framer[r][2].victim.version] := copies[framer[r][2].victim.line][framer[r][2].victim.version] + 1;
    endif;
    for i : 0..WIRE_DEPTH - 1 do
      if i < wireCount[r] then
        copies[wire[r][i].victim.line][wire[r][i].victim.version] := copies[wire[r][i].victim.line][wire[r][i].victim.version] + 1;
      endif;
    endfor;
  endfor;

  -- the open epoch of a line is newer than every put of it
  for w : Way do
    if ways[w].valid then
      if copies[ways[w].line][ways[w].version] > 0 then
        return false;
      endif;
    endif;
  endfor;
  return forall line : Line do forall version : Version do copies[line][version] <= 1 endforall endforall;
end;

procedure clearWay(w : Way);
begin
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].version;
  undefine ways[w].age;
end;

-- victim of way w into the pool, with its window's count
procedure evict(w : Way);
var line : Line;
var entry : PoolIndex;
var found : boolean;
var rail : Rail;
var window : Window;
begin
  line := ways[w].line;
  rail := lineRail(line);
  window := lineWindow(line);

  -- every store to the line taken before the eviction, and none after
  if ways[w].version != taken[line] - pipeStoresTo(line) then
    error "victim does not hold exactly the stores taken before its eviction";
  endif;

  found := false;
  for i : PoolIndex do
    if !found & !pool[i].used then
      entry := i;
      found := true;
    endif;
  endfor;
  if !found then
    error "victim found the pool full";
  endif;

  pool[entry].used := true;
  pool[entry].victim.line := line;
  pool[entry].victim.version := ways[w].version;
  pool[entry].counted := !FAULT_COUNT_AT_FIRST_BEAT;
  if !FAULT_COUNT_AT_FIRST_BEAT then
    if inPool[window][rail] = MAX_COUNT then
      error "in-pool count wraps";
    endif;
    inPool[window][rail] := inPool[window][rail] + 1;
  endif;
  railQueue[rail][railQueueCount[rail]] := entry;
  railQueueCount[rail] := railQueueCount[rail] + 1;

  for other : Way do
    if other != w & ways[other].valid then
      if ways[other].age > ways[w].age then
        ways[other].age := ways[other].age - 1;
      endif;
    endif;
  endfor;
  clearWay(w);
end;

function validWays() : 0..WAYS;
var valid : 0..WAYS;
begin
  valid := 0;
  for w : Way do
    if ways[w].valid then
      valid := valid + 1;
    endif;
  endfor;
  return valid;
end;

-- puts of a rail beyond the pool lose their count after a port reset or a fence timeout
procedure uncountRail(rail : Rail; window : FenceId);
begin
  for i : 0..LINK_CREDITS - 1 do
    if i < linkFifoCount[rail] then
      if window = WINDOWS | lineWindow(linkFifo[rail][i].victim.line) = window then
        linkFifo[rail][i].counted := false;
      endif;
    endif;
  endfor;
  for i : BeatIndex do
    if i < framerCount[rail] then
      if window = WINDOWS | lineWindow(framer[rail][i].victim.line) = window then
        framer[rail][i].counted := false;
      endif;
    endif;
  endfor;
  for i : 0..WIRE_DEPTH - 1 do
    if i < wireCount[rail] then
      if window = WINDOWS | lineWindow(wire[rail][i].victim.line) = window then
        wire[rail][i].counted := false;
      endif;
    endif;
  endfor;
  for i : 0..ACK_DEPTH - 1 do
    if i < ackReturnCount[rail] then
      if window = WINDOWS | lineWindow(ackReturn[rail][i].victim.line) = window then
        ackReturn[rail][i].counted := false;
      endif;
    endif;
    if i < ackFifoCount[rail] then
      if window = WINDOWS | lineWindow(ackFifo[rail][i].victim.line) = window then
        ackFifo[rail][i].counted := false;
      endif;
    endif;
  endfor;
end;

procedure clearLink(rail : Rail);
begin
  undefine linkFifo[rail];
  linkFifoCount[rail] := 0;
  creditsReturning[rail] := 0;
  undefine ackFifo[rail];
  ackFifoCount[rail] := 0;
end;

procedure clearFramer(rail : Rail);
begin
  undefine framer[rail];
  framerCount[rail] := 0;
end;

procedure completeFence();
begin
  fenceActive := false;
  undefine fenceWindow;
end;

procedure coreReset();
begin
  undefine pipe;
  pipeCount := 0;
  storesLeft := STORES;
  for w : Way do
    clearWay(w);
  endfor;
  completeFence();
  for i : PoolIndex do
    pool[i].used := false;
    undefine pool[i].counted;
    undefine pool[i].victim;
  endfor;
  for r : Rail do
    undefine railQueue[r];
    railQueueCount[r] := 0;
    nextBeat[r] := 0;
    credits[r] := LINK_CREDITS;
    portState[r] := QUIET;
    clearLink(r);
    clearFramer(r);
    undefine wire[r];
    wireCount[r] := 0;
    undefine ackReturn[r];
    ackReturnCount[r] := 0;
  endfor;
  for window : Window do
    for r : Rail do
      inPool[window][r] := 0;
      sent[window][r] := 0;
      lostAcks[window][r] := 0;
    endfor;
    putsLost[window] := false;
  endfor;
  for line : Line do
    taken[line] := 0;
    settled[line] := 0;
    delivered[line] := 0;
  endfor;
end;

startstate "core reset released"
  coreReset();
  draining := false;
end;

-- host port

ruleset line : Line do
  rule "store taken"
    hostReady() & storesLeft > 0
  ==>
    storesLeft := storesLeft - 1;
    taken[line] := taken[line] + 1;
    pipe[pipeCount].line := line;
    pipe[pipeCount].version := taken[line];
    pipeCount := pipeCount + 1;
  end;
end;

ruleset window : FenceId do
  rule "fence taken"
    hostReady()
  ==>
    fenceActive := true;
    fenceWindow := window;
  end;
end;

-- directory

rule "store reaches the directory"
  pipeCount > 0
==>
var store : Store;
var hit : boolean;
var target : Way;
var free : boolean;
begin
  store := pipe[0];
  for i : 0..POOL_ENTRIES - 1 do
    if i + 1 < pipeCount then
      pipe[i] := pipe[i + 1];
    else
      undefine pipe[i];
    endif;
  endfor;
  pipeCount := pipeCount - 1;

  hit := false;
  for w : Way do
    if ways[w].valid then
      if ways[w].line = store.line then
        hit := true;
        target := w;
      endif;
    endif;
  endfor;

  if hit then
    if ways[target].version != store.version - 1 then
      error "store merged out of order";
    endif;
    ways[target].version := store.version;
  else
    free := false;
    for w : Way do
      if !free & !ways[w].valid then
        free := true;
        target := w;
      endif;
    endfor;
    if !free then
      for w : Way do
        if ways[w].age = 0 then
          target := w;
        endif;
      endfor;
      evict(target);
    endif;
    ways[target].valid := true;
    ways[target].line := store.line;
    ways[target].version := store.version;
    ways[target].age := validWays() - 1;
  endif;
end;

-- fence walk and completion

rule "fence walk evicts a line"
  fenceActive & fenceWindow < WINDOWS & (pipeCount = 0 | FAULT_WALK_BEFORE_DRAIN) & poolUsed() < POOL_ENTRIES & windowOpen(fenceWindow)
==>
var done : boolean;
begin
  done := false;
  for w : Way do
    if !done & ways[w].valid then
      if lineWindow(ways[w].line) = fenceWindow then
        evict(w);
        done := true;
      endif;
    endif;
  endfor;
end;

rule "fence with no window completes with error"
  fenceActive & fenceWindow = WINDOWS
==>
  completeFence();
end;

rule "fence completes"
  fenceActive & fenceWindow < WINDOWS & (pipeCount = 0 | FAULT_WALK_BEFORE_DRAIN) & !windowOpen(fenceWindow) & !windowPending(fenceWindow)
==>
  -- every store of the window taken before the fence is acknowledged, or its loss is flagged
  if windowOpen(fenceWindow) then
    error "fence completed with a store of its window not yet evicted";
  endif;
  for i : 0..POOL_ENTRIES - 1 do
    if i < pipeCount then
      if lineWindow(pipe[i].line) = fenceWindow then
        error "fence completed with a store of its window not yet evicted";
      endif;
    endif;
  endfor;
  for i : PoolIndex do
    if pool[i].used then
      if lineWindow(pool[i].victim.line) = fenceWindow then
        error "fence completed with a put of its window in the pool";
      endif;
    endif;
  endfor;
  for r : Rail do
    if countedBeyondPool(fenceWindow, r) > 0 then
      error "fence completed with a put of its window not acknowledged";
    endif;
  endfor;
  for line : Line do
    if lineWindow(line) = fenceWindow & settled[line] != taken[line] & !putsLost[fenceWindow] then
      error "fence completed but a store of its window was never acknowledged";
    endif;
  endfor;
  completeFence();
end;

-- The timeout stands for FENCE_TIMEOUT larger than the fabric's acknowledgment delay, so it may
-- fire only once every put of the window that is still counted has lost its acknowledgment.
rule "fence times out"
  !FAULT_NO_FENCE_TIMEOUT & fenceActive & fenceWindow < WINDOWS & pipeCount = 0 & !windowOpen(fenceWindow) & windowPending(fenceWindow)
  & (forall r : Rail do inPool[fenceWindow][r] = 0 endforall)
  & (FAULT_EARLY_TIMEOUT | forall r : Rail do sent[fenceWindow][r] = lostAcks[fenceWindow][r] endforall)
==>
  for r : Rail do
    sent[fenceWindow][r] := 0;
    lostAcks[fenceWindow][r] := 0;
    uncountRail(r, fenceWindow);
  endfor;
  for line : Line do
    if lineWindow(line) = fenceWindow then
      settled[line] := taken[line];
    endif;
  endfor;
  completeFence();
end;

-- put dispatch and link

ruleset rail : Rail do

  -- The link reports its port side in reset until the quiet period has ended, so the top sends
  -- nothing in either state and the puts wait in the pool.
  rule "beat sent on the link"
    railQueueCount[rail] > 0 & credits[rail] > 0 & portState[rail] != LINK_IN_RESET & portState[rail] != QUIET
  ==>
  var entry : PoolIndex;
  var window : Window;
  begin
    entry := railQueue[rail][0];
    window := lineWindow(pool[entry].victim.line);
    if linkFifoCount[rail] = LINK_CREDITS then
      error "beat sent into a full link buffer";
    endif;

    if nextBeat[rail] = 0 & !pool[entry].counted then
      pool[entry].counted := true;
      inPool[window][rail] := inPool[window][rail] + 1;
    endif;

    linkFifo[rail][linkFifoCount[rail]].victim := pool[entry].victim;
    linkFifo[rail][linkFifoCount[rail]].index := nextBeat[rail];
    linkFifo[rail][linkFifoCount[rail]].counted := true;
    linkFifoCount[rail] := linkFifoCount[rail] + 1;
    credits[rail] := credits[rail] - 1;

    if nextBeat[rail] = 2 then
      -- header beat: the entry is freed and its count moves from the pool to the link
      if inPool[window][rail] = 0 then
        error "in-pool count underflows";
      endif;
      inPool[window][rail] := inPool[window][rail] - 1;
      if sent[window][rail] = MAX_COUNT then
        error "sent count wraps";
      endif;
      sent[window][rail] := sent[window][rail] + 1;
      pool[entry].used := false;
      undefine pool[entry].counted;
      undefine pool[entry].victim;
      for i : 0..POOL_ENTRIES - 1 do
        if i + 1 < railQueueCount[rail] then
          railQueue[rail][i] := railQueue[rail][i + 1];
        else
          undefine railQueue[rail][i];
        endif;
      endfor;
      railQueueCount[rail] := railQueueCount[rail] - 1;
      nextBeat[rail] := 0;
    else
      nextBeat[rail] := nextBeat[rail] + 1;
    endif;
  end;

  rule "beat crosses to the port side"
    (portState[rail] = RUNNING | portState[rail] = QUIET) & linkFifoCount[rail] > 0 & framerCount[rail] < 3
  ==>
    framer[rail][framerCount[rail]] := linkFifo[rail][0];
    framerCount[rail] := framerCount[rail] + 1;
    for i : 0..LINK_CREDITS - 1 do
      if i + 1 < linkFifoCount[rail] then
        linkFifo[rail][i] := linkFifo[rail][i + 1];
      else
        undefine linkFifo[rail][i];
      endif;
    endfor;
    linkFifoCount[rail] := linkFifoCount[rail] - 1;
    if creditsReturning[rail] = LINK_CREDITS then
      error "credit return wraps";
    endif;
    creditsReturning[rail] := creditsReturning[rail] + 1;
  end;

  rule "credit returned"
    creditsReturning[rail] > 0 & portState[rail] != LINK_IN_RESET
  ==>
    if credits[rail] = LINK_CREDITS then
      error "credit returned to a full credit count";
    endif;
    credits[rail] := credits[rail] + 1;
    creditsReturning[rail] := creditsReturning[rail] - 1;
  end;

  rule "put framed onto the rail"
    portState[rail] = RUNNING & framerCount[rail] = 3 & wireCount[rail] < WIRE_DEPTH
  ==>
    for i : BeatIndex do
      if framer[rail][i].index != i | framer[rail][i].victim.line != framer[rail][0].victim.line | framer[rail][i].victim.version != framer[rail][0].victim.version then
        error "framer took beats of different puts";
      endif;
    endfor;
    wire[rail][wireCount[rail]].victim := framer[rail][2].victim;
    wire[rail][wireCount[rail]].counted := framer[rail][2].counted;
    wireCount[rail] := wireCount[rail] + 1;
    clearFramer(rail);
  end;

  -- far end

  rule "far end takes the put and acknowledges"
    wireCount[rail] > 0 & ackReturnCount[rail] < ACK_DEPTH
  ==>
  var victim : Victim;
  begin
    victim := wire[rail][0].victim;
    if lineRail(victim.line) != rail then
      error "put on the wrong rail";
    endif;
    if victim.version <= delivered[victim.line] then
      error "puts of one line delivered out of eviction order";
    endif;
    delivered[victim.line] := victim.version;

    ackReturn[rail][ackReturnCount[rail]] := wire[rail][0];
    ackReturnCount[rail] := ackReturnCount[rail] + 1;
    for i : 0..WIRE_DEPTH - 1 do
      if i + 1 < wireCount[rail] then
        wire[rail][i] := wire[rail][i + 1];
      else
        undefine wire[rail][i];
      endif;
    endfor;
    wireCount[rail] := wireCount[rail] - 1;
  end;

  rule "acknowledgment parsed"
    ackReturnCount[rail] > 0 & portState[rail] = RUNNING & ackFifoCount[rail] < ACK_DEPTH
  ==>
    ackFifo[rail][ackFifoCount[rail]] := ackReturn[rail][0];
    ackFifoCount[rail] := ackFifoCount[rail] + 1;
    for i : 0..ACK_DEPTH - 1 do
      if i + 1 < ackReturnCount[rail] then
        ackReturn[rail][i] := ackReturn[rail][i + 1];
      else
        undefine ackReturn[rail][i];
      endif;
    endfor;
    ackReturnCount[rail] := ackReturnCount[rail] - 1;
  end;

  rule "acknowledgment ignored by a port side in reset or quiet"
    ackReturnCount[rail] > 0 & portState[rail] != RUNNING
  ==>
    for i : 0..ACK_DEPTH - 1 do
      if i + 1 < ackReturnCount[rail] then
        ackReturn[rail][i] := ackReturn[rail][i + 1];
      else
        undefine ackReturn[rail][i];
      endif;
    endfor;
    ackReturnCount[rail] := ackReturnCount[rail] - 1;
  end;

  rule "acknowledgment dropped for a bad CRC"
    !draining & ackReturnCount[rail] > 0 & portState[rail] = RUNNING
  ==>
  var window : Window;
  begin
    window := lineWindow(ackReturn[rail][0].victim.line);
    if ackReturn[rail][0].counted then
      lostAcks[window][rail] := lostAcks[window][rail] + 1;
    endif;
    for i : 0..ACK_DEPTH - 1 do
      if i + 1 < ackReturnCount[rail] then
        ackReturn[rail][i] := ackReturn[rail][i + 1];
      else
        undefine ackReturn[rail][i];
      endif;
    endfor;
    ackReturnCount[rail] := ackReturnCount[rail] - 1;
  end;

  rule "acknowledgment counted"
    ackFifoCount[rail] > 0 & portState[rail] != LINK_IN_RESET
  ==>
  var ack : Flight;
  var window : Window;
  begin
    ack := ackFifo[rail][0];
    window := lineWindow(ack.victim.line);
    if sent[window][rail] = 0 then
      error "acknowledgment at a count of zero";
    endif;
    if !ack.counted then
      error "acknowledgment of a put from before a reset or timeout counted against a later put";
    endif;
    sent[window][rail] := sent[window][rail] - 1;
    if ack.victim.version > settled[ack.victim.line] then
      settled[ack.victim.line] := ack.victim.version;
    endif;
    for i : 0..ACK_DEPTH - 1 do
      if i + 1 < ackFifoCount[rail] then
        ackFifo[rail][i] := ackFifo[rail][i + 1];
      else
        undefine ackFifo[rail][i];
      endif;
    endfor;
    ackFifoCount[rail] := ackFifoCount[rail] - 1;
  end;

  -- port reset of one rail

  rule "port reset asserted"
    !draining & rail = RESET_RAIL & (portState[rail] = RUNNING | portState[rail] = QUIET)
  ==>
    portState[rail] := PORT_IN_RESET;
    clearFramer(rail);
  end;

  rule "link side sees the port reset"
    portState[rail] = PORT_IN_RESET
  ==>
    clearLink(rail);
    credits[rail] := 0;
    nextBeat[rail] := 0;
    for window : Window do
      if sent[window][rail] > 0 then
        putsLost[window] := true;
      endif;
      sent[window][rail] := 0;
      lostAcks[window][rail] := 0;
    endfor;
    uncountRail(rail, WINDOWS);
    portState[rail] := LINK_IN_RESET;
  end;

  rule "port reset released"
    portState[rail] = LINK_IN_RESET
  ==>
    credits[rail] := LINK_CREDITS;
    portState[rail] := QUIET;
  end;

  -- The quiet period lasts longer than the fabric takes to return an acknowledgment, so every
  -- put sent before the reset has been acknowledged, and the acknowledgment ignored, before it ends.
  rule "quiet period ends"
    portState[rail] = QUIET & (FAULT_NO_QUIET_PERIOD | wireCount[rail] = 0 & ackReturnCount[rail] = 0)
  ==>
    portState[rail] := RUNNING;
  end;

end;

-- core reset and the drain check

rule "core reset"
  !draining
==>
  coreReset();
end;

rule "resets and CRC errors stop"
  !draining
==>
  draining := true;
end;

-- properties

invariant "each count equals the unacknowledged puts it stands for"
  countsHold();

invariant "credits are conserved"
  forall r : Rail do
    portState[r] = LINK_IN_RESET | credits[r] + creditsReturning[r] + linkFifoCount[r] = LINK_CREDITS
  endforall;

invariant "every put and line is in exactly one place"
  ownershipHolds();

invariant "a line is open in at most one way"
  forall w : Way do forall other : Way do
    w = other | !ways[w].valid | !ways[other].valid | ways[w].line != ways[other].line
  endforall endforall;

liveness "the engine can return to idle without resets"
  !draining |
  (pipeCount = 0 & !fenceActive & poolUsed() = 0 &
   forall r : Rail do
     portState[r] = RUNNING & linkFifoCount[r] = 0 & framerCount[r] = 0 & wireCount[r] = 0 &
     ackReturnCount[r] = 0 & ackFifoCount[r] = 0 & credits[r] = LINK_CREDITS &
     forall window : Window do inPool[window][r] = 0 & sent[window][r] = 0 endforall
   endforall);
