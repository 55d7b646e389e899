-- Loupe-AIU request, join and link messages at the smallest colliding size

const
  PORTS: 2;
  CHANNELS: 2;
  SECTORS: 2;
  REQUEST_TAGS: 2;
  SLOTS: 1;
  OUTSTANDING: 2;
  RETURN_DEPTH: 2;
  TOP_QUEUE_DEPTH: 1;
  LINK_DEPTH: 4;

type
  Port: 0..PORTS-1;
  Channel: 0..CHANNELS-1;
  Sector: 0..SECTORS-1;
  RequestTag: 0..REQUEST_TAGS-1;
  Slot: 0..SLOTS-1;
  LinkTag: 0..OUTSTANDING-1;
  Mask: array[Sector] of boolean;

  -- joined: tag is a slot index, otherwise a request tag
  Context: record
    joined: boolean;
    port: Port;
    tag: RequestTag;
  end;

  Kind: enum { K_WRITE, K_READ, K_JOIN };
  WriteState: enum { W_PENDING, W_EXECUTED, W_FAILED };

  -- a port's own view of a request, with the checker's history
  Request: record
    kind: Kind;
    sector: Sector;
    write_state: WriteState;
    follows: RequestTag;
    next_beat: Sector;
  end;

  Ingress: record
    tag: RequestTag;
    slot: Slot;
    sent: Mask;
  end;

  Command: record
    write: boolean;
    mask: Mask;
    ctx: Context;
  end;

  MessageKind: enum { M_READ, M_WRITE, M_DATA, M_ACK, M_TRAIN, M_READY };

  -- one type for every link message, unused fields stay undefined
  Message: record
    kind: MessageKind;
    ltag: LinkTag;
    mask: Mask;
    sector: Sector;
    ctx: Context;
  end;

  Reply: record
    channel: Channel;
    ctx: Context;
    sector: Sector;
    write: boolean;
    failed: boolean;
  end;

  Beat: record
    tag: RequestTag;
    sector: Sector;
    last: boolean;
    write: boolean;
    failed: boolean;
  end;

  OutstandingEntry: record
    ctx: Context;
    write: boolean;
    pending: Mask;
  end;

  LinkState: enum { L_UP, L_TRAIN };
  ControllerState: enum { C_NORMAL, C_TRAINING };

  CommandQueue: record
    count: 0..TOP_QUEUE_DEPTH;
    item: array[0..TOP_QUEUE_DEPTH-1] of Command;
  end;

  MessageQueue: record
    count: 0..LINK_DEPTH;
    item: array[0..LINK_DEPTH-1] of Message;
  end;

  ReplyQueue: record
    count: 0..RETURN_DEPTH;
    item: array[0..RETURN_DEPTH-1] of Reply;
  end;

  Partition: record
    state: LinkState;
    credits: 0..OUTSTANDING;
    table: array[LinkTag] of OutstandingEntry;
    buffer: array[Port] of ReplyQueue;
  end;

  Controller: record
    state: ControllerState;
    queue: MessageQueue;
  end;

  SlotEntry: record
    tag: RequestTag;
    requested: Mask;
    received: Mask;
    failed: Mask;
    complete: boolean;
  end;

var
  line_region: boolean;
  request: array[Port] of array[RequestTag] of Request;
  ingress: array[Port] of Ingress;
  top_queue: array[Channel] of CommandQueue;
  return_link: array[Channel] of MessageQueue;
  partition: array[Channel] of Partition;
  controller: array[Channel] of Controller;
  slot: array[Port] of array[Slot] of SlotEntry;
  drain_queue: array[Port] of array[Slot] of Slot;
  drain_count: array[Port] of 0..SLOTS;
  draining: array[Port] of Slot;
  open_line: array[Port] of RequestTag;

-- address map

function home(s: Sector): Channel;
begin
  if line_region then
    return 0;
  else
    return s;
  endif;
end;

function sector_count(m: Mask): 0..SECTORS;
var n: 0..SECTORS;
begin
  n := 0;
  for s: Sector do
    if m[s] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function empty_mask(m: Mask): boolean;
begin
  return forall s: Sector do !m[s] end;
end;

-- queues

procedure push_message(var q: MessageQueue; m: Message);
begin
  assert q.count < LINK_DEPTH "message queue overflow";
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_message(var q: MessageQueue);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure clear_messages(var q: MessageQueue);
begin
  undefine q.item;
  q.count := 0;
end;

procedure push_command(var q: CommandQueue; c: Command);
begin
  assert q.count < TOP_QUEUE_DEPTH "command queue overflow";
  q.item[q.count] := c;
  q.count := q.count + 1;
end;

procedure pop_command(var q: CommandQueue);
begin
  for i := 0 to TOP_QUEUE_DEPTH - 1 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_return(var q: ReplyQueue; r: Reply);
begin
  assert q.count < RETURN_DEPTH "return queue overflow";
  q.item[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_return(var q: ReplyQueue);
begin
  for i := 0 to RETURN_DEPTH - 1 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

-- in-flight search

function same_ctx(a: Context; b: Context): boolean;
begin
  return a.joined = b.joined & a.port = b.port & a.tag = b.tag;
end;

function ctx_in_flight(x: Context): boolean;
begin
  for c: Channel do
    for i := 0 to TOP_QUEUE_DEPTH - 1 do
      if i < top_queue[c].count then
        if same_ctx(top_queue[c].item[i].ctx, x) then
          return true;
        endif;
      endif;
    end;
    -- Messages on the link can reach the port only while their table entry holds them, since stale ones
    -- are discarded before the link comes up again. The table search below therefore covers them.
    for t: LinkTag do
      if !isundefined(partition[c].table[t].ctx.port) then
        if same_ctx(partition[c].table[t].ctx, x) then
          return true;
        endif;
      endif;
    end;
    for p: Port do
      for i := 0 to RETURN_DEPTH - 1 do
        if i < partition[c].buffer[p].count then
          if same_ctx(partition[c].buffer[p].item[i].ctx, x) then
            return true;
          endif;
        endif;
      end;
    end;
  end;
  return false;
end;

function ltag_in_flight(c: Channel; t: LinkTag): boolean;
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < controller[c].queue.count then
      if controller[c].queue.item[i].ltag = t then
        return true;
      endif;
    endif;
    if i < return_link[c].count then
      if !isundefined(return_link[c].item[i].ltag) then
        if return_link[c].item[i].ltag = t then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

-- A command whose table entry has been answered is stale: its request may be gone and its tag reused.
function command_live(c: Channel; m: Message): boolean;
begin
  if isundefined(partition[c].table[m.ltag].ctx.port) then
    return false;
  endif;
  return same_ctx(partition[c].table[m.ltag].ctx, m.ctx);
end;

function make_ctx(joined: boolean; p: Port; t: RequestTag): Context;
var x: Context;
begin
  x.joined := joined;
  x.port := p;
  x.tag := t;
  return x;
end;

function request_of(x: Context): RequestTag;
begin
  if x.joined then
    return slot[x.port][x.tag].tag;
  else
    return x.tag;
  endif;
end;

function idle(): boolean;
begin
  return (forall p: Port do
            (forall t: RequestTag do isundefined(request[p][t].kind) end)
          end)
       & (forall c: Channel do
            partition[c].state = L_UP & controller[c].state = C_NORMAL
            & return_link[c].count = 0 & partition[c].credits = OUTSTANDING
          end);
end;

-- initial state, both regions

ruleset region: boolean do
  startstate "reset"
  begin
    line_region := region;
    undefine request;
    undefine ingress;
    undefine slot;
    undefine drain_queue;
    undefine draining;
    undefine open_line;
    for p: Port do
      drain_count[p] := 0;
    end;
    for c: Channel do
      top_queue[c].count := 0;
      undefine top_queue[c].item;
      clear_messages(return_link[c]);
      partition[c].state := L_UP;
      partition[c].credits := OUTSTANDING;
      undefine partition[c].table;
      for p: Port do
        partition[c].buffer[p].count := 0;
        undefine partition[c].buffer[p].item;
      end;
      controller[c].state := C_NORMAL;
      clear_messages(controller[c].queue);
    end;
  end;
end;

-- crossbar ports
-- Port 0 holds up to two requests of any kind, so that a read can follow its own write. Port 1 holds one
-- write at a time, which collides with port 0 on both sectors and keeps the run within five minutes.

ruleset p: Port; t: RequestTag; k: Kind; s: Sector do
  rule "port request"
    isundefined(request[p][t].kind) & isundefined(ingress[p].tag) & !(k = K_JOIN & s = 1)
    & (p = 0 | (t = 0 & k = K_WRITE))
  ==>
  var other: RequestTag;
  begin
    assert !ctx_in_flight(make_ctx(false, p, t)) "request tag reused while answers can arrive";
    request[p][t].kind := k;
    if k = K_WRITE then
      request[p][t].sector := s;
      request[p][t].write_state := W_PENDING;
    elsif k = K_READ then
      request[p][t].sector := s;
    else
      request[p][t].next_beat := 0;
    endif;

    -- a read must see an earlier write of its own port
    other := 1 - t;
    if k != K_WRITE & !isundefined(request[p][other].kind) then
      if request[p][other].kind = K_WRITE & (k = K_JOIN | request[p][other].sector = s) then
        request[p][t].follows := other;
      endif;
    endif;

    ingress[p].tag := t;
    for i: Sector do
      ingress[p].sent[i] := false;
    end;
  end;
end;

-- top: slot allocation and split

ruleset p: Port; i: Slot do
  rule "allocate slot"
    !isundefined(ingress[p].tag) & isundefined(ingress[p].slot) & isundefined(slot[p][i].tag)
  ==>
  begin
    if request[p][ingress[p].tag].kind = K_JOIN then
      assert !ctx_in_flight(make_ctx(true, p, i)) "slot reused while answers can arrive";
      ingress[p].slot := i;
      slot[p][i].tag := ingress[p].tag;
      for s: Sector do
        slot[p][i].requested[s] := true;
        slot[p][i].received[s] := false;
        slot[p][i].failed[s] := false;
      end;
      slot[p][i].complete := false;
    endif;
  end;
end;

ruleset p: Port; s: Sector do
  rule "send command"
    !isundefined(ingress[p].tag) & !ingress[p].sent[s] & top_queue[home(s)].count < TOP_QUEUE_DEPTH
  ==>
  var command: Command;
  var r: Request;
  begin
    r := request[p][ingress[p].tag];
    if r.kind = K_JOIN then
      if !isundefined(ingress[p].slot) then
        command.write := false;
        command.ctx.joined := true;
        command.ctx.port := p;
        command.ctx.tag := ingress[p].slot;
        for i: Sector do
          command.mask[i] := (i = s);
        end;
        ingress[p].sent[s] := true;

        -- line region: one command carries the whole mask
        if line_region then
          for i: Sector do
            command.mask[i] := true;
            ingress[p].sent[i] := true;
          end;
        endif;
        push_command(top_queue[home(s)], command);
      endif;
    elsif r.sector = s then
      command.write := (r.kind = K_WRITE);
      command.ctx.joined := false;
      command.ctx.port := p;
      command.ctx.tag := ingress[p].tag;
      for i: Sector do
        command.mask[i] := (i = s);
      end;
      for i: Sector do
        ingress[p].sent[i] := true;
      end;
      push_command(top_queue[home(s)], command);
    endif;

    if forall i: Sector do ingress[p].sent[i] end then
      undefine ingress[p];
    endif;
  end;
end;

-- partition: issue

ruleset c: Channel; t: LinkTag do
  rule "issue"
    partition[c].state = L_UP & top_queue[c].count > 0 & isundefined(partition[c].table[t].ctx.port)
  ==>
  var command: Command;
  var m: Message;
  var needed: 0..SECTORS;
  begin
    command := top_queue[c].item[0];
    if command.write then
      needed := 1;
    else
      needed := sector_count(command.mask);
    endif;
    if partition[c].credits >= needed then
      assert !ltag_in_flight(c, t) "link tag reused while an answer can arrive";
      partition[c].credits := partition[c].credits - needed;
      partition[c].table[t].ctx := command.ctx;
      partition[c].table[t].write := command.write;
      partition[c].table[t].pending := command.mask;
      if command.write then
        m.kind := M_WRITE;
        for s: Sector do
          if command.mask[s] then
            m.sector := s;
          endif;
        end;
      else
        m.kind := M_READ;
        m.mask := command.mask;
      endif;
      m.ltag := t;
      m.ctx := command.ctx;
      -- A controller in training drops what it receives. The request link is folded into its queue, which
      -- it drops on entering training as well, so the order of arrival and training is kept.
      if controller[c].state = C_NORMAL then
        push_message(controller[c].queue, m);
      endif;
      pop_command(top_queue[c]);
    endif;
  end;
end;

-- controller

ruleset c: Channel do
  rule "controller execute"
    controller[c].state = C_NORMAL & controller[c].queue.count > 0
  ==>
  var m: Message;
  var answer: Message;
  var live: boolean;
  var p: Port;
  var t: RequestTag;
  var w: RequestTag;
  begin
    m := controller[c].queue.item[0];
    pop_message(controller[c].queue);
    live := command_live(c, m);
    p := m.ctx.port;
    if live then
      t := request_of(m.ctx);
    endif;

    if m.kind = M_WRITE then
      if live then
        request[p][t].write_state := W_EXECUTED;
      endif;
      answer.kind := M_ACK;
      answer.ltag := m.ltag;
      answer.sector := m.sector;
      answer.ctx := m.ctx;
      push_message(return_link[c], answer);
    else
      for s: Sector do
        if m.mask[s] then
          if live then
            if !isundefined(request[p][t].follows) then
              w := request[p][t].follows;
              if request[p][w].sector = s then
                assert request[p][w].write_state != W_PENDING "read overtook an earlier write of its port";
              endif;
            endif;
          endif;
          answer.kind := M_DATA;
          answer.ltag := m.ltag;
          answer.sector := s;
          answer.ctx := m.ctx;
          push_message(return_link[c], answer);
        endif;
      end;
    endif;
  end;

  -- The controller's own reset: it drops its queue and trains. Link faults are made on one channel only,
  -- the one of the last sector, to keep the run short.
  rule "controller reset"
    c = home(SECTORS - 1) & controller[c].state = C_NORMAL & partition[c].state = L_UP
  ==>
  var m: Message;
  begin
    clear_messages(controller[c].queue);
    controller[c].state := C_TRAINING;
    m.kind := M_TRAIN;
    push_message(return_link[c], m);
  end;
end;

-- Channel down answers every pending sector at once and starts training. The order of these answers is free,
-- because the top takes each by its context.
procedure go_down(c: Channel);
var r: Reply;
var p: Port;
var w: RequestTag;
var m: Message;
begin
  partition[c].state := L_TRAIN;
  for t: LinkTag do
    if !isundefined(partition[c].table[t].ctx.port) then
      for s: Sector do
        if partition[c].table[t].pending[s] then
          r.channel := c;
          r.ctx := partition[c].table[t].ctx;
          r.sector := s;
          r.write := partition[c].table[t].write;
          r.failed := true;
          p := r.ctx.port;
          push_return(partition[c].buffer[p], r);

          -- a write answered in error may take effect later or never
          if r.write then
            w := r.ctx.tag;
            if request[p][w].write_state = W_PENDING then
              request[p][w].write_state := W_FAILED;
            endif;
          endif;
        endif;
      end;
      undefine partition[c].table[t];
    endif;
  end;

  -- The controller sees our training, drops its queue and reports ready once aligned. What it still executes
  -- before that gives answers that are discarded, so it is left out.
  clear_messages(controller[c].queue);
  controller[c].state := C_NORMAL;
  m.kind := M_READY;
  push_message(return_link[c], m);
end;

-- partition: returns, channel down and training

ruleset c: Channel do
  rule "partition receive"
    return_link[c].count > 0
  ==>
  var m: Message;
  var r: Reply;
  var t: LinkTag;
  var p: Port;
  begin
    m := return_link[c].item[0];
    pop_message(return_link[c]);
    switch m.kind
    case M_DATA, M_ACK:
      if partition[c].state = L_UP then
        t := m.ltag;
        assert !isundefined(partition[c].table[t].ctx.port) "return for a free link tag";
        assert partition[c].table[t].pending[m.sector] "return for a sector not pending";
        assert partition[c].table[t].write = (m.kind = M_ACK) "return of the wrong kind";
        r.channel := c;
        r.ctx := partition[c].table[t].ctx;
        r.sector := m.sector;
        r.write := (m.kind = M_ACK);
        r.failed := false;
        p := r.ctx.port;
        push_return(partition[c].buffer[p], r);
        partition[c].table[t].pending[m.sector] := false;
        if empty_mask(partition[c].table[t].pending) then
          undefine partition[c].table[t];
        endif;
      endif;
    case M_TRAIN:
      -- peer training seen in normal operation takes the channel down
      if partition[c].state = L_UP then
        go_down(c);
      endif;
    case M_READY:
      assert partition[c].state = L_TRAIN "link ready while not training";
      -- Credits are kept, not reloaded, because channel-down answers may still hold return buffer entries.
      partition[c].state := L_UP;
    else
      error "partition: unexpected message";
    endswitch;
  end;

  rule "channel down"
    c = home(SECTORS - 1) & partition[c].state = L_UP & controller[c].state = C_NORMAL
  ==>
  begin
    go_down(c);
  end;
end;

-- top: tracker, drain and response checks

procedure deliver(p: Port; b: Beat);
var t: RequestTag;
begin
  t := b.tag;
  assert !isundefined(request[p][t].kind) "beat for a request not outstanding";
  if !isundefined(open_line[p]) then
    assert open_line[p] = t "joined line interleaved with another beat";
  endif;

  switch request[p][t].kind
  case K_WRITE:
    assert b.write & b.last & b.sector = request[p][t].sector "bad write acknowledgement";
    if !b.failed then
      assert request[p][t].write_state = W_EXECUTED "write acknowledged but never executed";
    endif;
    for u: RequestTag do
      if !isundefined(request[p][u].follows) then
        if request[p][u].follows = t then
          undefine request[p][u].follows;
        endif;
      endif;
    end;
    undefine request[p][t];
  case K_READ:
    assert !b.write & b.last & b.sector = request[p][t].sector "bad read beat";
    undefine request[p][t];
  case K_JOIN:
    assert !b.write & b.sector = request[p][t].next_beat "joined beats out of sector order";
    assert b.last = (b.sector = SECTORS - 1) "last flag on the wrong beat";
    if b.last then
      undefine request[p][t];
      undefine open_line[p];
    else
      request[p][t].next_beat := b.sector + 1;
      open_line[p] := t;
    endif;
  endswitch;
end;

ruleset c: Channel; p: Port do
  rule "take return"
    partition[c].buffer[p].count > 0
  ==>
  var r: Reply;
  var b: Beat;
  var i: Slot;
  var taken: boolean;
  begin
    r := partition[c].buffer[p].item[0];
    taken := false;
    if r.ctx.joined then
      i := r.ctx.tag;
      assert !isundefined(slot[p][i].tag) "return for a free slot";
      assert slot[p][i].requested[r.sector] & !slot[p][i].received[r.sector] "sibling returned twice";
      slot[p][i].received[r.sector] := true;
      slot[p][i].failed[r.sector] := r.failed;
      if forall s: Sector do slot[p][i].received[s] = slot[p][i].requested[s] end then
        slot[p][i].complete := true;
        drain_queue[p][drain_count[p]] := i;
        drain_count[p] := drain_count[p] + 1;
      endif;
      taken := true;
    elsif isundefined(draining[p]) then
      b.tag := r.ctx.tag;
      b.sector := r.sector;
      b.last := true;
      b.write := r.write;
      b.failed := r.failed;
      deliver(p, b);
      taken := true;
    endif;

    if taken then
      pop_return(partition[c].buffer[p]);
      assert partition[c].credits < OUTSTANDING "credit count overflow";
      partition[c].credits := partition[c].credits + 1;
    endif;
  end;
end;

ruleset p: Port do
  rule "start drain"
    drain_count[p] > 0 & isundefined(draining[p])
  ==>
  begin
    draining[p] := drain_queue[p][0];
    for i: Slot do
      if i + 1 < drain_count[p] then
        drain_queue[p][i] := drain_queue[p][i + 1];
      endif;
    end;
    undefine drain_queue[p][drain_count[p] - 1];
    drain_count[p] := drain_count[p] - 1;
  end;

  rule "drain beat"
    !isundefined(draining[p])
  ==>
  var b: Beat;
  var i: Slot;
  var s: Sector;
  var found: boolean;
  begin
    i := draining[p];
    found := false;
    for k: Sector do
      if !found & slot[p][i].requested[k] then
        s := k;
        found := true;
      endif;
    end;
    assert found "drain of an empty slot";
    b.tag := slot[p][i].tag;
    b.sector := s;
    b.write := false;
    b.failed := slot[p][i].failed[s];
    slot[p][i].requested[s] := false;
    b.last := empty_mask(slot[p][i].requested);

    -- the slot is free once its last beat is taken
    if b.last then
      undefine slot[p][i];
      undefine draining[p];
    endif;
    deliver(p, b);
  end;
end;

-- properties

invariant "return buffer within its entries"
  forall c: Channel do
    partition[c].buffer[0].count + partition[c].buffer[1].count <= OUTSTANDING
  end;

invariant "credits cover the return buffer"
  forall c: Channel do
    partition[c].credits + partition[c].buffer[0].count + partition[c].buffer[1].count <= OUTSTANDING
  end;

liveness "idle reachable" idle();
