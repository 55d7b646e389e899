-- Loupe-AIU join of one response port, cycle by cycle

const
  SLOTS: 3;
  SECTORS: 4;
  BANKS: 4;
  ARRIVALS_PER_CYCLE: 1;
  MASKS: 16;

type
  Slot: 0..SLOTS-1;
  Sector: 0..SECTORS-1;
  Bank: 0..BANKS-1;
  Mask: array[Sector] of boolean;

  SlotEntry: record
    requested: Mask;
    received: Mask;
    queued: boolean;
    drained: Mask;
  end;

  -- the identity of the data kept in a bank row or a write buffer
  Word: record
    slot: Slot;
    sector: Sector;
  end;

var
  slot: array[Slot] of SlotEntry;
  row: array[Bank] of array[Slot] of Word;
  write_buffer: array[Bank] of Word;
  held: array[Slot] of Mask;
  incoming: array[Slot] of Mask;
  drain_queue: array[0..SLOTS-1] of Slot;
  drain_count: 0..SLOTS;
  draining: Slot;
  stalled: boolean;

function bank_of(i: Slot; s: Sector): Bank;
begin
  return (s + i) % BANKS;
end;

function busy(i: Slot): boolean;
begin
  return !isundefined(slot[i].queued);
end;

-- a sector that has not yet come back from its channel
function outside(i: Slot; s: Sector): boolean;
begin
  if !busy(i) then
    return false;
  endif;
  return slot[i].requested[s] & !slot[i].received[s] & !held[i][s] & !incoming[i][s];
end;

-- returns offered to the banks in the coming cycle
function offered_count(): 0..SLOTS*SECTORS;
var n: 0..SLOTS*SECTORS;
begin
  n := 0;
  for i: Slot do
    for s: Sector do
      if held[i][s] | incoming[i][s] then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

function idle(): boolean;
begin
  return forall i: Slot do !busy(i) end;
end;

startstate "reset"
begin
  undefine slot;
  for i: Slot do
    for s: Sector do
      held[i][s] := false;
      incoming[i][s] := false;
    end;
  end;
  undefine row;
  undefine write_buffer;
  undefine drain_queue;
  drain_count := 0;
  undefine draining;
  stalled := false;
end;

-- allocation at R2, between cycles

ruleset i: Slot; m: 0..MASKS-1 do
  rule "allocate"
    !busy(i)
  ==>
  var n: 0..SECTORS;
  begin
    n := 0;
    for s: Sector do
      if ((m >> s) & 1) = 1 then
        n := n + 1;
      endif;
    end;

    -- two-sector and full lines only, to keep the run short
    if n = 2 | n = 4 then
      for s: Sector do
        slot[i].requested[s] := ((m >> s) & 1) = 1;
        slot[i].received[s] := false;
        slot[i].drained[s] := false;
      end;
      slot[i].queued := false;
    endif;
  end;
end;

-- The port return buffer offers at most ARRIVALS_PER_CYCLE returns a cycle, held ones included.
ruleset i: Slot; s: Sector do
  rule "return arrives"
    outside(i, s) & offered_count() < ARRIVALS_PER_CYCLE
  ==>
  begin
    incoming[i][s] := true;
  end;
end;

-- one clock cycle
ruleset ready: boolean do
  rule "cycle"
    true
  ==>
  var used: array[Bank] of boolean;
  var accepted: array[Slot] of Mask;
  var offered: array[Slot] of Mask;
  var i: Slot;
  var s: Sector;
  var b: Bank;
  var w: Word;
  var found: boolean;
  var last: boolean;
  begin
    for k: Bank do
      used[k] := false;
    end;
    for j: Slot do
      for t: Sector do
        accepted[j][t] := false;
        offered[j][t] := held[j][t] | incoming[j][t];
        incoming[j][t] := false;
      end;
    end;

    -- drain read, which wins its bank
    if !isundefined(draining) & ready then
      i := draining;
      found := false;
      for t: Sector do
        if !found & slot[i].requested[t] & !slot[i].drained[t] then
          s := t;
          found := true;
        endif;
      end;
      assert found "drain of a slot with nothing left";
      b := bank_of(i, s);
      if !isundefined(write_buffer[b].slot) & write_buffer[b].slot = i & write_buffer[b].sector = s then
        -- served from the write buffer, the bank stays free
        undefine write_buffer[b];
      else
        assert !isundefined(row[b][i].slot) "drain read a sector that was never written";
        assert row[b][i].sector = s "drain read another sector's data";
        undefine row[b][i];
        used[b] := true;
      endif;
      slot[i].drained[s] := true;

      -- the slot is free after its last beat
      last := forall t: Sector do !slot[i].requested[t] | slot[i].drained[t] end;
      if last then
        for t: Sector do
          assert !held[i][t] "return still held for a freed slot";
        end;
        for k: Bank do
          if !isundefined(write_buffer[k].slot) then
            assert write_buffer[k].slot != i "write buffer still holds data of a freed slot";
          endif;
          assert isundefined(row[k][i].slot) "bank still holds data of a freed slot";
        end;
        undefine slot[i];
        undefine draining;
      endif;
    endif;

    -- write buffers drain into free banks
    for k: Bank do
      if !used[k] & !isundefined(write_buffer[k].slot) then
        assert isundefined(row[k][write_buffer[k].slot].slot) "bank row written twice";
        row[k][write_buffer[k].slot] := write_buffer[k];
        undefine write_buffer[k];
        used[k] := true;
      endif;
    end;

    -- returns, held ones first
    stalled := false;
    for j: Slot do
      for t: Sector do
        if offered[j][t] then
          b := bank_of(j, t);
          w.slot := j;
          w.sector := t;
          if !used[b] then
            assert isundefined(row[b][j].slot) "bank row written twice";
            row[b][j] := w;
            used[b] := true;
            accepted[j][t] := true;
          elsif isundefined(write_buffer[b].slot) then
            write_buffer[b] := w;
            accepted[j][t] := true;
          else
            stalled := true;
          endif;
          held[j][t] := !accepted[j][t];
        endif;
      end;
    end;

    -- tracker merges the cycle's returns, then tests completion
    for j: Slot do
      if busy(j) then
        for t: Sector do
          if accepted[j][t] then
            assert !slot[j].received[t] "sector returned twice";
            slot[j].received[t] := true;
          endif;
        end;
        if !slot[j].queued & (forall t: Sector do slot[j].received[t] = slot[j].requested[t] end) then
          slot[j].queued := true;
          drain_queue[drain_count] := j;
          drain_count := drain_count + 1;
        endif;
      endif;
    end;

    -- next slot to drain
    if isundefined(draining) & drain_count > 0 then
      draining := drain_queue[0];
      for k := 0 to SLOTS - 1 do
        if k + 1 < drain_count then
          drain_queue[k] := drain_queue[k + 1];
        endif;
      end;
      undefine drain_queue[drain_count - 1];
      drain_count := drain_count - 1;
    endif;
  end;
end;

cover "a return stalls" stalled;

liveness "idle reachable" idle();
