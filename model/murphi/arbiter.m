-- Stall arbiter pipeline

const
  THREADS : 2;
  BANKS : 2;
  WIDTH : 2;
  ROWS : 2;
  CAPACITY : 4;
  POOLS : 2;
  ROB : 0;
  LQ : 1;
  ROB_SIZE : 2;
  LQ_SIZE : 2;
  RETURN_MAX : 1;
  FLIGHT : 12;
  GUARD_LIMIT : 2;
  STARVATION_GUARD : true;
  FILL_AFTER_RETURNS : true;
  PENDING_IN_RETURNS : true;

type
  Thread : 0 .. THREADS - 1;
  Bank : 0 .. BANKS - 1;
  Slot : 0 .. WIDTH - 1;
  Size : 1 .. WIDTH;
  Row : 0 .. THREADS * ROWS - 1;
  Position : 0 .. CAPACITY - 1;
  Entries : 0 .. CAPACITY;
  Pool : 0 .. POOLS - 1;
  Credits : 0 .. ROB_SIZE;
  Room : -8 .. 8;
  Sequence : 0 .. FLIGHT;
  Losses : 0 .. GUARD_LIMIT + 2;
  Offer : 0 .. 2 * THREADS;
  Choice : 0 .. THREADS;

  Group : record
    valid : boolean;
    tid : Thread;
    count : Size;
    first : Sequence;
    lq : array [Slot] of boolean;
    position : Position;
  end;

  BankWrite : record
    valid : boolean;
    row : Row;
    data : Sequence;
    dead : boolean;
  end;

  Grant : record
    valid : boolean;
    tid : Thread;
    count : Size;
    bypass : boolean;
    bank : Bank;
    read_enable : array [Bank] of boolean;
    read_row : array [Bank] of Row;
  end;

  ReadStage : record
    valid : boolean;
    tid : Thread;
    count : Size;
    bypass : boolean;
    bank : Bank;
    data : array [Bank] of Sequence;
  end;

  Window : record
    count : Entries;
    lq : array [Position] of boolean;
  end;

  Pending : record
    valid : boolean;
    tid : Thread;
    need : array [Pool] of Entries;
    spill : array [Pool] of Entries;
  end;

var
  ready : array [Thread] of boolean;
  input : Group;
  staging : Group;
  bank_write : array [Bank] of BankWrite;
  storage : array [Bank] of array [Row] of Sequence;
  window : array [Thread] of Window;
  head : array [Thread] of Position;
  tail : array [Thread] of Position;
  issued : array [Thread] of Sequence;
  grant : Grant;
  read : ReadStage;
  held : array [Thread] of array [Pool] of Credits;
  free : array [Pool] of Credits;
  returned : array [Thread] of array [Pool] of 0 .. RETURN_MAX;
  shared_room : array [Thread] of array [Pool] of Room;
  pending : Pending;
  cap_sat : array [Thread] of array [Pool] of Entries;
  shared_sat : array [Thread] of array [Pool] of Entries;
  last : Thread;
  losses : array [Thread] of Losses;
  waited : array [Thread] of Losses;

-- Configuration
function PoolSize(r : Pool) : Credits;
begin
  if r = ROB then return ROB_SIZE; end;
  return LQ_SIZE;
end;

-- Thread 0 has a load queue cap below the width and a ROB reserve
function Cap(t : Thread; r : Pool) : Credits;
begin
  if t = 0 & r = LQ then return 1; end;
  return PoolSize(r);
end;

function Reserve(t : Thread; r : Pool) : Credits;
begin
  if t = 0 & r = ROB then return 1; end;
  return 0;
end;

-- Arithmetic
function Max0(x : Room) : Room;
begin
  if x < 0 then return 0; end;
  return x;
end;

function MinRoom(a : Room; b : Room) : Room;
begin
  if a < b then return a; end;
  return b;
end;

function Saturate(x : Room) : Room;
begin
  if x < 0 then return 0; end;
  if x > WIDTH then return WIDTH; end;
  return x;
end;

-- Part of the pending grant that thread t holds, and the shared room that it takes from t
function PendingOwn(t : Thread; r : Pool) : Entries;
begin
  if pending.valid & pending.tid = t then return pending.need[r]; end;
  return 0;
end;

function PendingLoss(t : Thread; r : Pool) : Entries;
begin
  if !pending.valid then return 0; end;
  if pending.tid = t then return pending.need[r]; end;
  return pending.spill[r];
end;

-- Counts with the pending grant, as the fit check sees them
function Held(t : Thread; r : Pool) : Credits;
begin
  return held[t][r] + PendingOwn(t, r);
end;

function Free(r : Pool) : Credits;
begin
  if pending.valid then return free[r] - pending.need[r]; end;
  return free[r];
end;

-- Headroom by definition, on the counts with the pending grant and on the late counts
function Unmet(s : Thread; r : Pool) : Room;
begin
  return Max0(Reserve(s, r) - Held(s, r));
end;

function SharedDefinition(t : Thread; r : Pool) : Room;
var
  room : Room;
begin
  room := Free(r);
  for s : Thread do
    if s != t then room := room - Unmet(s, r); end;
  end;
  return room;
end;

function LateSharedDefinition(t : Thread; r : Pool) : Room;
var
  room : Room;
begin
  room := free[r];
  for s : Thread do
    if s != t then room := room - Max0(Reserve(s, r) - held[s][r]); end;
  end;
  return room;
end;

-- Queue layout
function Base(t : Thread) : Row;
begin
  return t * ROWS;
end;

function RowOf(t : Thread; p : Position) : Row;
begin
  return Base(t) + p / BANKS;
end;

function NextRow(t : Thread; row : Row) : Row;
begin
  if row = Base(t) + ROWS - 1 then return Base(t); end;
  return row + 1;
end;

function Advance(p : Position; n : Entries) : Position;
begin
  return (p + n) % CAPACITY;
end;

-- Look-ahead source of thread t
function BypassCandidate(t : Thread) : boolean;
begin
  return window[t].count = 0 & input.valid & input.tid = t;
end;

function Available(t : Thread) : Entries;
begin
  if window[t].count > 0 then
    if window[t].count > WIDTH then return WIDTH; end;
    return window[t].count;
  end;
  if BypassCandidate(t) then return input.count; end;
  return 0;
end;

function IsLoad(t : Thread; i : Slot) : boolean;
begin
  if window[t].count > 0 then return window[t].lq[i]; end;
  return input.lq[i];
end;

function Need(t : Thread; r : Pool; k : Entries) : Entries;
var
  n : Entries;
begin
  if r = ROB then return k; end;
  n := 0;
  for i : Slot do
    if i < k & IsLoad(t, i) then n := n + 1; end;
  end;
  return n;
end;

-- Longest prefix that fits every pool, from the headroom registers
function Fit(t : Thread) : Entries;
var
  k : Entries;
  fits : boolean;
begin
  k := 0;
  for j : Size do
    if j <= Available(t) then
      fits := true;
      for r : Pool do
        if Need(t, r, j) > cap_sat[t][r] | Need(t, r, j) > shared_sat[t][r] then
          fits := false;
        end;
      end;
      if fits then k := j; end;
    end;
  end;
  return k;
end;

function OfferThread(offer : Offer) : Thread;
begin
  return (offer - 1) / 2;
end;

-- Idle registers
procedure ClearGroup(var g : Group);
begin
  undefine g;
  g.valid := false;
end;

procedure ClearGrant();
begin
  undefine grant;
  grant.valid := false;
end;

procedure ClearRead();
begin
  undefine read;
  read.valid := false;
end;

procedure ClearPending();
begin
  undefine pending;
  pending.valid := false;
end;

-- Renumber thread t's micro-ops after n of them have left, so the next expected one is 0
procedure Renumber(t : Thread; n : Size);
begin
  if input.valid & input.tid = t then input.first := input.first - n; end;
  if staging.valid & staging.tid = t then staging.first := staging.first - n; end;
  for b : Bank do
    if bank_write[b].valid & bank_write[b].row / ROWS = t & !bank_write[b].dead then
      bank_write[b].data := bank_write[b].data - n;
    end;
    for row : Row do
      if row / ROWS = t & !isundefined(storage[b][row]) then
        storage[b][row] := storage[b][row] - n;
      end;
    end;
  end;
  if read.valid & read.tid = t then
    for b : Bank do
      if !isundefined(read.data[b]) then read.data[b] := read.data[b] - n; end;
    end;
  end;
  issued[t] := issued[t] - n;
end;

startstate "core reset"
begin
  for t : Thread do
    ready[t] := true;
    for i : Position do undefine window[t].lq[i]; end;
    window[t].count := 0;
    head[t] := 0;
    tail[t] := 0;
    issued[t] := 0;
    losses[t] := 0;
    waited[t] := 0;
    for r : Pool do
      held[t][r] := 0;
      returned[t][r] := 0;
      cap_sat[t][r] := Saturate(Cap(t, r));
    end;
  end;
  ClearPending();
  for r : Pool do
    free[r] := PoolSize(r);
    for t : Thread do
      shared_room[t][r] := SharedDefinition(t, r);
      shared_sat[t][r] := Saturate(shared_room[t][r]);
    end;
  end;
  for b : Bank do
    undefine bank_write[b];
    bank_write[b].valid := false;
    for row : Row do undefine storage[b][row]; end;
  end;
  ClearGroup(input);
  ClearGroup(staging);
  ClearGrant();
  ClearRead();
  last := THREADS - 1;
end;

-- One clk cycle. Rename offers a group of one or two to a ready thread, or nothing. Thread 0
-- sends only loads and thread 1 none, and dispatch returns at most one credit per pool.
ruleset offer : Offer; rob_back : Choice; lq_back : Choice do
rule "cycle"
  (offer != 0 -> ready[OfferThread(offer)])
  & (rob_back != THREADS -> Held(rob_back, ROB) > returned[rob_back][ROB])
  & (lq_back != THREADS -> Held(lq_back, LQ) > returned[lq_back][LQ])
==>
var
  tid : Thread;
  count : Size;
  u : Choice;
  k : Entries;
  fit : array [Thread] of Entries;
  available : array [Thread] of Entries;
  i : Thread;
  need : array [Pool] of Entries;
  bypass : boolean;
  h : Bank;
  row : Row;
  b : Bank;
  out_tid : Thread;
  out_count : Size;
  out_data : Sequence;
  gone : 0 .. WIDTH;
  old_held : array [Thread] of Credits;
  grown : array [Thread] of Room;
  fill : Room;
  spill : array [Pool] of Entries;
  total : Room;
  next_ready : array [Thread] of boolean;
  room : Room;
begin
  -- Check and pick from this cycle's state
  for t : Thread do
    fit[t] := Fit(t);
    available[t] := Available(t);
  end;

  -- Pick a guarded thread, then a qualifying one, then any that fits, round robin
  u := THREADS;
  for pass : 0 .. 2 do
    for j : Thread do
      i := (last + 1 + j) % THREADS;
      if u = THREADS & fit[i] >= 1 then
        if (pass = 0 & STARVATION_GUARD & losses[i] >= GUARD_LIMIT)
           | (pass = 1 & fit[i] = available[i])
           | pass = 2 then
          u := i;
        end;
      end;
    end;
  end;
  k := 0;
  bypass := false;
  if u != THREADS then
    k := fit[u];
    bypass := BypassCandidate(u);
    for r : Pool do
      need[r] := Need(u, r, k);
      assert Held(u, r) + need[r] <= Cap(u, r) "grant beyond the cap";
      assert need[r] <= SharedDefinition(u, r) "grant beyond the shared room";
    end;
  else
    for r : Pool do need[r] := 0; end;
  end;

  -- Count lost picks
  for t : Thread do
    if u = t then
      losses[t] := 0;
      waited[t] := 0;
    elsif fit[t] >= 1 then
      if STARVATION_GUARD & losses[t] < GUARD_LIMIT then losses[t] := losses[t] + 1; end;
      waited[t] := waited[t] + 1;
    end;
  end;

  -- Compute ready from the state before the edge
  for t : Thread do
    room := CAPACITY - window[t].count;
    if input.valid & input.tid = t then room := room - input.count; end;
    if ready[t] then room := room - WIDTH; end;
    next_ready[t] := room >= WIDTH;
  end;

  -- Load the output register and check each micro-op against the thread's order
  gone := 0;
  if read.valid then
    out_tid := read.tid;
    out_count := read.count;
    for s : Slot do
      if s < read.count then
        if read.bypass then
          out_data := read.data[s];
        else
          out_data := read.data[(read.bank + s) % BANKS];
        end;
        assert !isundefined(out_data) "dispatch of an unwritten row";
        assert out_data = s "micro-op out of order, lost or repeated";
      end;
    end;
    gone := read.count;
  end;

  -- Update the pools. The late registers take the pending grant and last cycle's returns, and the saturated
  -- rooms take this cycle's grant as well.
  for r : Pool do
    total := 0;
    for t : Thread do
      if PENDING_IN_RETURNS then
        old_held[t] := Held(t, r);
      else
        old_held[t] := held[t][r];
      end;
      total := total + returned[t][r];
      grown[t] := Max0(Reserve(t, r) - (old_held[t] - returned[t][r])) - Max0(Reserve(t, r) - old_held[t]);
    end;
    fill := 0;
    if u != THREADS then
      if FILL_AFTER_RETURNS then
        fill := MinRoom(need[r], Max0(Reserve(u, r) - (old_held[u] - returned[u][r])));
      else
        fill := MinRoom(need[r], Max0(Reserve(u, r) - old_held[u]));
      end;
    end;
    spill[r] := need[r] - fill;
    for t : Thread do
      shared_room[t][r] := shared_room[t][r] + total - PendingLoss(t, r);
      for s : Thread do
        if s != t then shared_room[t][r] := shared_room[t][r] - grown[s]; end;
      end;
      held[t][r] := held[t][r] - returned[t][r] + PendingOwn(t, r);
    end;
    if pending.valid then
      free[r] := free[r] + total - pending.need[r];
    else
      free[r] := free[r] + total;
    end;
    for t : Thread do
      if u = t then
        cap_sat[t][r] := Saturate(Cap(t, r) - held[t][r] - need[r]);
        shared_sat[t][r] := Saturate(shared_room[t][r] - need[r]);
      elsif u != THREADS then
        cap_sat[t][r] := Saturate(Cap(t, r) - held[t][r]);
        shared_sat[t][r] := Saturate(shared_room[t][r] - spill[r]);
      else
        cap_sat[t][r] := Saturate(Cap(t, r) - held[t][r]);
        shared_sat[t][r] := Saturate(shared_room[t][r]);
      end;
    end;
  end;

  -- Register the grant's amounts for the late registers
  ClearPending();
  if u != THREADS then
    pending.valid := true;
    pending.tid := u;
    for r : Pool do
      pending.need[r] := need[r];
      pending.spill[r] := spill[r];
    end;
  end;

  -- Register the returns at the port
  for t : Thread do
    for r : Pool do returned[t][r] := 0; end;
  end;
  if rob_back != THREADS then returned[rob_back][ROB] := 1; end;
  if lq_back != THREADS then returned[lq_back][LQ] := 1; end;

  -- Read the macros or load the bypass register for the grant register's group
  ClearRead();
  if grant.valid then
    read.valid := true;
    read.tid := grant.tid;
    read.count := grant.count;
    read.bypass := grant.bypass;
    read.bank := grant.bank;
    if grant.bypass then
      assert staging.valid & staging.tid = grant.tid "bypass without its group in staging";
      for s : Slot do
        if s < grant.count then
          read.data[s] := staging.first + s;
        end;
      end;
    else
      for bank : Bank do
        if grant.read_enable[bank] then
          assert !(bank_write[bank].valid & bank_write[bank].row = grant.read_row[bank])
            "read and write of one row at one edge";
          read.data[bank] := storage[bank][grant.read_row[bank]];
          undefine storage[bank][grant.read_row[bank]];
        end;
      end;
    end;
  end;

  -- Write the macros
  for bank : Bank do
    if bank_write[bank].valid then
      assert isundefined(storage[bank][bank_write[bank].row]) "write over a queued micro-op";
      if !bank_write[bank].dead then
        storage[bank][bank_write[bank].row] := bank_write[bank].data;
      end;
    end;
    undefine bank_write[bank];
    bank_write[bank].valid := false;
  end;

  -- Load the grant register and move the head
  ClearGrant();
  if u != THREADS then
    grant.valid := true;
    grant.tid := u;
    grant.count := k;
    grant.bypass := bypass;
    h := head[u] % BANKS;
    grant.bank := h;
    row := RowOf(u, head[u]);
    for bank : Bank do
      grant.read_enable[bank] := !bypass & (bank + BANKS - h) % BANKS < k;
      if grant.read_enable[bank] then
        if bank >= h then
          grant.read_row[bank] := row;
        else
          grant.read_row[bank] := NextRow(u, row);
        end;
      end;
    end;
    head[u] := Advance(head[u], k);
    last := u;
  end;

  -- Shift the granted classes out of the window
  if u != THREADS & !bypass then
    for i : Position do
      if i + k < window[u].count then
        window[u].lq[i] := window[u].lq[i + k];
      else
        undefine window[u].lq[i];
      end;
    end;
    window[u].count := window[u].count - k;
  end;

  -- Stage the input register's group, fill the bank write registers and the window
  ClearGroup(staging);
  if input.valid then
    staging := input;
    h := input.position % BANKS;
    row := RowOf(input.tid, input.position);
    for s : Slot do
      if s < input.count then
        b := (h + s) % BANKS;
        bank_write[b].valid := true;
        if b >= h then
          bank_write[b].row := row;
        else
          bank_write[b].row := NextRow(input.tid, row);
        end;
        bank_write[b].dead := bypass & u = input.tid & s < k;
        if bank_write[b].dead then
          undefine bank_write[b].data;
        else
          bank_write[b].data := input.first + s;
          window[input.tid].lq[window[input.tid].count] := input.lq[s];
          window[input.tid].count := window[input.tid].count + 1;
        end;
      end;
    end;
  end;

  -- Accept the rename transfer
  ClearGroup(input);
  if offer != 0 then
    tid := OfferThread(offer);
    count := 2 - offer % 2;
    input.valid := true;
    input.tid := tid;
    input.count := count;
    input.first := issued[tid];
    for s : Slot do
      if s < count then input.lq[s] := tid = 0; end;
    end;
    input.position := tail[tid];
    tail[tid] := Advance(tail[tid], count);
    issued[tid] := issued[tid] + count;
  end;

  ready := next_ready;

  -- Renumber the thread whose micro-ops left
  if gone > 0 then
    Renumber(out_tid, out_count);
  end;
end;
end;

-- Credit ownership, on the counts with the pending grant
invariant "held plus free is the pool"
  forall r : Pool do Held(0, r) + Held(1, r) + Free(r) = PoolSize(r) end;

invariant "held within the cap"
  forall t : Thread do forall r : Pool do Held(t, r) <= Cap(t, r) end end;

invariant "unmet reserves covered by the free count"
  forall r : Pool do Free(r) >= Unmet(0, r) + Unmet(1, r) end;

-- Headroom: late registers on the late counts, saturated rooms on the counts with the pending grant
invariant "shared room matches its definition one grant late"
  forall t : Thread do forall r : Pool do shared_room[t][r] = LateSharedDefinition(t, r) end end;

invariant "saturated cap room matches its definition"
  forall t : Thread do forall r : Pool do cap_sat[t][r] = Saturate(Cap(t, r) - Held(t, r)) end end;

invariant "saturated shared room matches its definition"
  forall t : Thread do forall r : Pool do shared_sat[t][r] = Saturate(SharedDefinition(t, r)) end end;

-- Queue
invariant "window within the thread's rows"
  forall t : Thread do window[t].count <= CAPACITY end;

-- Starvation
invariant "a fitting thread is granted within the guard limit"
  forall t : Thread do waited[t] <= GUARD_LIMIT + THREADS - 1 end;

-- Deadlock freedom
invariant "with every credit back, a thread with micro-ops fits"
  (forall t : Thread do forall r : Pool do Held(t, r) = 0 end end)
  -> forall t : Thread do (Available(t) >= 1 -> Fit(t) >= 1) end;
