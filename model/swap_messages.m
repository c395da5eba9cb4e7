-- Coltsfoot-CMP swap and credit protocol between two die pairs, message level

const
  TILES: 4;             -- tiles per frame, column bits [1:0] = tile ID [1:0]
  SHARE_R1: 2;
  SHARE_R2: 2;
  LOCAL_SLOTS: 4;
  CHANNEL_DEPTH: 8;
  RESTART_NUMBERS: 4;   -- restart numbers per partner, 2 bits

  -- fault budget over the whole run
  CORE_RESETS: 1;
  DIE_RESETS: 0;                -- all six reset inputs together: a core reset that also forgets the request out and
                                -- starts the power-up hold
  HEADER_ERRORS: 1;
  CRC_ERRORS: 1;
  CONTROL_ERRORS: 0;
  PEER_TILES_HOLD_EAST: 1;      -- 0: a tile to a peer leaves the east port free at once (smaller model)
  CHECK_LIVENESS: 1;            -- 0: deadlock freedom by stuck-state detection only (faster)
  FAULT_DIE: 4;                 -- faults only on this die (its core, the packets it receives); 4 = any die

  -- rule variants: 1 selects the rule that the specification adopts, 0 the first wording of the plan
  REQUEST_ENDS_WAIT: 1;       -- an init request received while waiting counts as the answer
  DROP_RULE: 1;               -- 0 until the restart flag, 1 until the peer's answer and then the flag,
                              -- 2 until the peer's answer or request
  STATUS_COUNT_WHILE_DROPPING: 0;  -- a status word's packet count is used while packets are still dropped
  COUNT_FROM_FLAG: 1;         -- the sender's packet count restarts at the packet with the restart flag
  RELEASE_ORPHANS: 1;         -- a peer tile whose local operand is gone releases its slot
  LOWEST_FIRST: 1;            -- the merge takes the ready tile with the lowest ID
  NUMBERED_ANSWERS: 1;        -- an init answer counts only if it carries the number of our latest request
  HEADER_ERROR_RESTART: 1;    -- a header error while a peer's packets are dropped after its answer or request
                              -- restarts the link with that peer
  REPEAT_TAKES_NUMBER: 1;     -- a repeated init request takes the next number, so an answer to the request before
                              -- it no longer ends the wait
  OUTSTANDING_HOLDS: 1;       -- a restart while our request to p is unanswered sends no request and takes no
                              -- number, also across a core reset
  FRAMING_RESTARTS: 1;        -- a flit between packets whose lanes disagree restarts both links, and may have been
                              -- a header, whose packet is then lost
  MERGE_READS: 0;             -- 1: a merge reads its peer slot in a step of its own, so a restart can release the
                              -- slot while it is read; 0: a merge is one step (smaller model)
  MERGE_READ_DIE: 4;          -- with MERGE_READS = 1, only this die's merges take two steps; 4 = every die
  INIT_AFTER_READ: 1;         -- an init word to p waits while the merge reads a slot of p that a restart released
  POWER_UP_HOLD: 1;           -- after a die reset no request leaves and every answer is ignored until every answer
                              -- to a request from before the reset has arrived

type
  die_t: 0..3;
  link_t: 1..2;                 -- 1 = round-1 partner (d^1), 2 = round-2 partner (d^2)
  tile_t: 0..TILES-1;
  id_t: -1..TILES-1;
  mask_t: 0..15;                -- which dies' local tiles a tile holds
  count_t: 0..7;
  credit_t: 0..4;
  length_t: 0..CHANNEL_DEPTH;
  destination_t: 0..2;          -- 0 = display controller, else link_t
  number_t: 0..RESTART_NUMBERS-1;

  message_kind: enum { Packet, Credit, InitRequest, InitAnswer, Status };

  message: record
    kind: message_kind;
    tile: tile_t;
    restart: boolean;
    flagged: boolean;
    mask: mask_t;
    last: id_t;
    count: count_t;
    next_frame: boolean;
    truncated: boolean;       -- the sender was reset before the trailer
    number: number_t;         -- restart number of an init request, echoed by its answer
  end;

  channel: record
    length: length_t;
    entry: array [0..CHANNEL_DEPTH-1] of message;
  end;

  -- LocalWait: local tile for round 1; ResultWait: kept round-1 result for round 2;
  -- ToPartner: round-1 result for p2 waiting for east; ToDisplay: final waiting for east
  local_state: enum { LocalEmpty, LocalWait, ResultWait, ToPartner, ToDisplay };

  local_slot: record
    state: local_state;
    mask: mask_t;
    flagged: boolean;
  end;

  -- Failed: the packet failed or its slot was taken by a restart, so its local operand merges transparent;
  -- Reading: the merge reads the slot; Draining: a restart released the slot while the merge reads it, so it still
  -- holds one of the buffer's slots but none of the source's share
  peer_state: enum { PeerEmpty, PeerHeld, PeerFailed, PeerReading, PeerDraining };

  peer_slot: record
    state: peer_state;
    mask: mask_t;
    flagged: boolean;
  end;

  receive_side: record
    dropping: boolean;          -- drop packets until the restart flag
    answered: boolean;          -- the peer's answer or request has arrived since our restart
    highest: id_t;              -- highest tile ID with a good header
    completed: id_t;            -- highest tile ID merged
    count: count_t;             -- good-header packets since the restart
    status_last: id_t;
    next_frame: boolean;        -- the peer has moved to the next frame
    seen: id_t;                 -- highest ID that arrived on the link at all (order check)
  end;

  transmit_side: record
    credit: credit_t;
    waiting: boolean;           -- waiting for the peer's init answer
    flag_next: boolean;
    last: id_t;
    count: count_t;
    status_due: boolean;
    next_frame_sent: boolean;
    number: number_t;           -- number of our latest request to the peer; no reset clears it
    outstanding: boolean;       -- that request is unanswered; only a die reset clears it
    answer_held: boolean;       -- our answer waits for a draining slot of the peer
    answer_number: number_t;
    request_held: boolean;      -- our request waits for a draining slot of the peer
    power_hold: boolean;        -- set by a die reset until every answer from before it has arrived
  end;

  east_port: record
    busy: boolean;
    destination: destination_t;
    tile: tile_t;
    restart: boolean;
    flagged: boolean;
    mask: mask_t;
  end;

  die_state: record
    north: 0..TILES;            -- next tile from the render target (TILES = next frame has begun)
    north_seen: id_t;           -- highest local tile taken since the last core reset
    local: array [tile_t] of local_slot;
    peer: array [link_t] of array [tile_t] of peer_slot;
    receive: array [link_t] of receive_side;
    transmit: array [link_t] of transmit_side;
    east: east_port;
  end;

  final_state: enum { NoFinal, GoodFinal, FlaggedFinal };

var
  dies: array [die_t] of die_state;
  links: array [die_t] of array [link_t] of channel;   -- from die d to its partner on link k
  finals: array [tile_t] of final_state;
  resets_seen: array [die_t] of 0..CORE_RESETS+DIE_RESETS;
  resets_left: 0..CORE_RESETS;
  die_resets_left: 0..DIE_RESETS;
  header_errors_left: 0..HEADER_ERRORS;
  crc_errors_left: 0..CRC_ERRORS;
  control_errors_left: 0..CONTROL_ERRORS;
  faults_enabled: boolean;
  fault_seen: boolean;          -- status words change nothing in a run without faults, so they start after one

-- tile geometry

function partner(d: die_t; k: link_t): die_t;
begin
  if k = 1 then
    return (d % 2 = 0) ? d + 1 : d - 1;
  else
    return (d < 2) ? d + 2 : d - 2;
  endif;
end;

function bit(d: die_t): mask_t;
begin
  return (d = 0) ? 1 : ((d = 1) ? 2 : ((d = 2) ? 4 : 8));
end;

function keeps_round1(d: die_t; t: tile_t): boolean;
begin
  return t % 2 = d % 2;
end;

function keeps_round2(d: die_t; t: tile_t): boolean;
begin
  return (t / 2) % 2 = d / 2;
end;

function owner(t: tile_t): die_t;
begin
  return t % 4;
end;

function disjoint(a: mask_t; b: mask_t): boolean;
begin
  for i: die_t do
    if (a / bit(i)) % 2 = 1 & (b / bit(i)) % 2 = 1 then
      return false;
    endif;
  endfor;
  return true;
end;

function within(a: mask_t; b: mask_t): boolean;
begin
  for i: die_t do
    if (a / bit(i)) % 2 = 1 & (b / bit(i)) % 2 = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function share(k: link_t): credit_t;
begin
  return (k = 1) ? SHARE_R1 : SHARE_R2;
end;

-- channels

procedure push(var c: channel; m: message);
begin
  if c.length = CHANNEL_DEPTH then
    error "channel depth too small for the model";
  endif;
  c.entry[c.length] := m;
  c.length := c.length + 1;
end;

procedure pop(var c: channel);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < c.length then
      c.entry[i] := c.entry[i + 1];
    endif;
  endfor;
  c.length := c.length - 1;
  undefine c.entry[c.length];
end;

-- credit words in a row travel as one entry with a count, which keeps the channel contents canonical
procedure send_control(d: die_t; k: link_t; kind: message_kind);
var m: message;
begin
  alias c: links[d][k] do
    if kind = Credit & c.length > 0 then
      if c.entry[c.length - 1].kind = Credit then
        c.entry[c.length - 1].count := c.entry[c.length - 1].count + 1;
        return;
      endif;
    endif;
    undefine m;
    m.kind := kind;
    if kind = Credit then
      m.count := 1;
    endif;
    push(c, m);
  endalias;
end;

procedure send_init(d: die_t; k: link_t; kind: message_kind; number: number_t);
var m: message;
begin
  undefine m;
  m.kind := kind;
  m.number := number;
  push(links[d][k], m);
end;

function draining(d: die_t; k: link_t): boolean;
begin
  return INIT_AFTER_READ = 1
    & exists t: tile_t do dies[d].peer[k][t].state = PeerDraining endexists;
end;

function init_held(d: die_t; k: link_t): boolean;
begin
  return dies[d].transmit[k].answer_held | dies[d].transmit[k].request_held;
end;

-- a new request to the peer takes the next number and carries it, after any slot of the peer has drained
procedure send_request(d: die_t; k: link_t);
begin
  alias x: dies[d].transmit[k] do
    x.number := (x.number + 1) % RESTART_NUMBERS;
    x.outstanding := true;
    if draining(d, k) then
      x.request_held := true;
    else
      send_init(d, k, InitRequest, x.number);
    endif;
  endalias;
end;

-- the request of a restart, unless one is still unanswered, whose answer then ends the wait, or the die is in its
-- power-up hold
procedure restart_request(d: die_t; k: link_t);
begin
  if (OUTSTANDING_HOLDS = 0 | !dies[d].transmit[k].outstanding) & !dies[d].transmit[k].power_hold then
    send_request(d, k);
  endif;
end;

function has_room(d: die_t; k: link_t): boolean;
begin
  return links[d][k].length < CHANNEL_DEPTH;
end;

function in_flight(d: die_t; k: link_t; kind: message_kind): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < links[d][k].length then
      if links[d][k].entry[i].kind = kind then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- local store

function local_used(d: die_t): 0..TILES;
var n: 0..TILES;
begin
  n := 0;
  for t: tile_t do
    if dies[d].local[t].state != LocalEmpty then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function peers_held(d: die_t; k: link_t): 0..TILES;
var n: 0..TILES;
begin
  n := 0;
  for t: tile_t do
    if dies[d].peer[k][t].state = PeerHeld | dies[d].peer[k][t].state = PeerReading then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- slots of the reorder buffer in use; it has as many as the two shares lend
function slots_used(d: die_t): 0..2*TILES;
var n: 0..2*TILES;
begin
  n := 0;
  for k: link_t do
    for t: tile_t do
      if dies[d].peer[k][t].state = PeerHeld | dies[d].peer[k][t].state = PeerReading
         | dies[d].peer[k][t].state = PeerDraining then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function merge_reading(d: die_t): boolean;
begin
  return exists k: link_t do exists t: tile_t do
    dies[d].peer[k][t].state = PeerReading | dies[d].peer[k][t].state = PeerDraining
  endexists endexists;
end;

function result_waiting(d: die_t): boolean;
begin
  return exists t: tile_t do dies[d].local[t].state = ToPartner endexists;
end;

-- a stored tile that may take the east port now (it has priority over a merge and over north)
function stored_ready(d: die_t): boolean;
begin
  return exists t: tile_t do
    dies[d].local[t].state = ToDisplay
    | (dies[d].local[t].state = ToPartner & dies[d].transmit[2].credit > 0)
  endexists;
end;

-- peer tile t from link k will never come, or has failed
function peer_lost(d: die_t; k: link_t; t: tile_t): boolean;
begin
  alias r: dies[d].receive[k] do
    return dies[d].peer[k][t].state = PeerFailed
      | (dies[d].peer[k][t].state = PeerEmpty
         & (r.highest > t | r.status_last >= t | r.next_frame));
  endalias;
end;

function peer_ready(d: die_t; k: link_t; t: tile_t): boolean;
begin
  return dies[d].peer[k][t].state = PeerHeld | peer_lost(d, k, t);
end;

function mergeable(d: die_t; t: tile_t): boolean;
begin
  return (dies[d].local[t].state = LocalWait & peer_ready(d, 1, t))
       | (dies[d].local[t].state = ResultWait & peer_ready(d, 2, t));
end;

function lowest_mergeable(d: die_t; t: tile_t): boolean;
begin
  if LOWEST_FIRST = 0 then
    return true;
  endif;
  for u: tile_t do
    if u < t & mergeable(d, u) then
      return false;
    endif;
  endfor;
  return true;
end;

-- slot release: a credit goes back to the source
procedure release(d: die_t; k: link_t; t: tile_t);
begin
  dies[d].peer[k][t].state := PeerEmpty;
  undefine dies[d].peer[k][t].mask;
  undefine dies[d].peer[k][t].flagged;
  send_control(d, k, Credit);
end;

-- link restart towards peer k, started by this die
procedure release_for_restart(d: die_t; k: link_t);
begin
  alias s: dies[d] do
    for t: tile_t do
      if s.peer[k][t].state = PeerHeld then
        s.peer[k][t].state := PeerFailed;
        undefine s.peer[k][t].mask;
        undefine s.peer[k][t].flagged;
      elsif s.peer[k][t].state = PeerReading then
        s.peer[k][t].state := PeerDraining;
      endif;
    endfor;
  endalias;
end;

procedure start_restart(d: die_t; k: link_t);
begin
  alias s: dies[d] do
    release_for_restart(d, k);
    s.receive[k].dropping := true;
    s.receive[k].answered := false;
    s.receive[k].count := 0;
    s.transmit[k].credit := 0;
    s.transmit[k].waiting := true;
    s.transmit[k].flag_next := false;
    if COUNT_FROM_FLAG = 0 then
      s.transmit[k].count := 0;
    endif;
    s.transmit[k].status_due := false;
    restart_request(d, k);
  endalias;
end;

procedure clear_receive(var r: receive_side);
begin
  r.dropping := true;
  r.answered := false;
  r.highest := -1;
  r.completed := -1;
  r.count := 0;
  r.status_last := -1;
  r.next_frame := false;
end;

procedure clear_transmit(var x: transmit_side);
begin
  x.answer_held := false;
  undefine x.answer_number;
  x.request_held := false;
  x.credit := 0;
  x.waiting := true;
  x.flag_next := false;
  x.last := -1;
  x.count := 0;
  x.status_due := false;
  x.next_frame_sent := false;
end;

-- east port

procedure start_east(d: die_t; destination: destination_t; t: tile_t; mask: mask_t; err: boolean);
var m: message;
begin
  alias e: dies[d].east do
    e.busy := true;
    e.destination := destination;
    e.tile := t;
    e.mask := mask;
    e.flagged := err;
    if destination = 0 then
      e.restart := false;
    else
      if dies[d].transmit[destination].credit = 0 then
        error "tile started without credit";
      endif;
      if init_held(d, destination) then
        error "tile started ahead of a held init word";
      endif;
      dies[d].transmit[destination].credit := dies[d].transmit[destination].credit - 1;
      e.restart := dies[d].transmit[destination].flag_next;
      dies[d].transmit[destination].flag_next := false;

      -- the packet takes its place on the link with its first beat
      undefine m;
      m.kind := Packet;
      m.tile := t;
      m.restart := e.restart;
      m.flagged := err;
      m.mask := mask;
      m.truncated := false;
      push(links[d][destination], m);
      alias x: dies[d].transmit[destination] do
        x.last := t;
        if e.restart & COUNT_FROM_FLAG = 1 then
          x.count := 1;
        else
          x.count := (x.count + 1) % 8;
        endif;
        x.status_due := true;
      endalias;
      if PEER_TILES_HOLD_EAST = 0 then
        e.busy := false;
        undefine e.destination;
        undefine e.tile;
        undefine e.restart;
        undefine e.flagged;
        undefine e.mask;
      endif;
    endif;
  endalias;
end;

procedure emit_final(d: die_t; t: tile_t; mask: mask_t; err: boolean);
begin
  if owner(t) != d then
    error "final tile on the wrong die";
  endif;
  if finals[t] != NoFinal then
    error "final tile sent twice";
  endif;
  if (mask = 15) = err then
    error "final tile neither whole nor flagged";
  endif;
  finals[t] := err ? FlaggedFinal : GoodFinal;
end;

-- one merge: local operand of tile t with the peer tile from link k (or the transparent tile)
procedure merge(d: die_t; t: tile_t; k: link_t);
var mask: mask_t;
var err: boolean;
var expected: mask_t;
begin
  alias s: dies[d] do
    if k = 1 then
      expected := bit(partner(d, 1));
    else
      expected := bit(partner(d, 2)) + bit(partner(partner(d, 2), 1));
    endif;

    if s.peer[k][t].state = PeerHeld | s.peer[k][t].state = PeerReading | s.peer[k][t].state = PeerDraining then
      if !within(s.peer[k][t].mask, expected) | !disjoint(s.peer[k][t].mask, s.local[t].mask) then
        error "wrong peer operand";
      endif;
      mask := s.local[t].mask + s.peer[k][t].mask;
      err := s.local[t].flagged | s.peer[k][t].flagged;
      if s.peer[k][t].state = PeerDraining then
        -- the restart replaced the credit with its init word
        s.peer[k][t].state := PeerEmpty;
        undefine s.peer[k][t].mask;
        undefine s.peer[k][t].flagged;
      else
        release(d, k, t);
      endif;
    else
      mask := s.local[t].mask;
      err := true;
      if s.peer[k][t].state = PeerFailed then
        s.peer[k][t].state := PeerEmpty;
      endif;
    endif;
    if s.receive[k].completed < t then
      s.receive[k].completed := t;
    endif;

    if k = 2 then
      if !s.east.busy then
        s.local[t].state := LocalEmpty;
        undefine s.local[t].mask;
        undefine s.local[t].flagged;
        start_east(d, 0, t, mask, err);
      else
        s.local[t].state := ToDisplay;
        s.local[t].mask := mask;
        s.local[t].flagged := err;
      endif;
    elsif keeps_round2(d, t) then
      s.local[t].state := ResultWait;
      s.local[t].mask := mask;
      s.local[t].flagged := err;
    elsif !s.east.busy & !stored_ready(d) & s.transmit[2].credit > 0 & !result_waiting(d) & has_room(d, 2)
          & !init_held(d, 2) then
      s.local[t].state := LocalEmpty;
      undefine s.local[t].mask;
      undefine s.local[t].flagged;
      start_east(d, 2, t, mask, err);
    else
      s.local[t].state := ToPartner;
      s.local[t].mask := mask;
      s.local[t].flagged := err;
    endif;
  endalias;
end;

-- receive a good packet (header and CRC checked by the caller's choice of rule)
procedure accept_packet(d: die_t; k: link_t; m: message; crc_failed: boolean);
begin
  alias s: dies[d] do
  alias r: dies[d].receive[k] do
    if r.dropping then
      if m.restart & (DROP_RULE = 0 | DROP_RULE = 1 & r.answered) then
        r.dropping := false;
      else
        return;
      endif;
    endif;

    r.count := (r.count + 1) % 8;
    if r.highest < m.tile then
      r.highest := m.tile;
    endif;

    if m.tile <= r.completed then
      -- late tile: takes a slot and gives it back at once
      send_control(d, k, Credit);
      return;
    endif;
    if s.peer[k][m.tile].state != PeerEmpty then
      error "second packet for one tile ID";
    endif;
    if peers_held(d, k) >= share(k) then
      error "source holds more than its share";
    endif;
    if slots_used(d) >= SHARE_R1 + SHARE_R2 then
      error "packet within its share finds no free slot";
    endif;

    if crc_failed then
      s.peer[k][m.tile].state := PeerFailed;
      send_control(d, k, Credit);
    else
      s.peer[k][m.tile].state := PeerHeld;
      s.peer[k][m.tile].mask := m.mask;
      s.peer[k][m.tile].flagged := m.flagged;
    endif;
  endalias;
  endalias;
end;

procedure check_order(d: die_t; k: link_t; m: message);
begin
  alias r: dies[d].receive[k] do
    if m.tile <= r.seen then
      error "tile IDs out of order on a link";
    endif;
    r.seen := m.tile;
    if k = 1 & !keeps_round1(d, m.tile) | k = 2 & (!keeps_round1(d, m.tile) | !keeps_round2(d, m.tile)) then
      error "packet with the wrong columns for its source";
    endif;
  endalias;
end;

procedure reset_die(d: die_t; forget: boolean);
begin
  alias s: dies[d] do
    for t: tile_t do
      s.local[t].state := LocalEmpty;
      undefine s.local[t].mask;
      undefine s.local[t].flagged;
      for k: link_t do
        s.peer[k][t].state := PeerEmpty;
        undefine s.peer[k][t].mask;
        undefine s.peer[k][t].flagged;
      endfor;
    endfor;
    s.north_seen := -1;
    if s.east.busy & s.east.destination != 0 then
      alias c: links[d][s.east.destination] do
        for i: 0..CHANNEL_DEPTH-1 do
          if i < c.length then
            if c.entry[i].kind = Packet then
              if c.entry[i].tile = s.east.tile then
                c.entry[i].truncated := true;
              endif;
            endif;
          endif;
        endfor;
      endalias;
    endif;
    for k: link_t do
      clear_receive(s.receive[k]);
      clear_transmit(s.transmit[k]);
      if forget then
        s.transmit[k].outstanding := false;
        s.transmit[k].power_hold := POWER_UP_HOLD = 1;
      endif;
      restart_request(d, k);
    endfor;
    s.east.busy := false;
    undefine s.east.destination;
    undefine s.east.tile;
    undefine s.east.restart;
    undefine s.east.flagged;
    undefine s.east.mask;
  endalias;
end;

function idle_die(d: die_t): boolean;
begin
  alias s: dies[d] do
    return s.north = TILES & !s.east.busy
      & (forall t: tile_t do s.local[t].state = LocalEmpty
           & s.peer[1][t].state != PeerHeld & s.peer[2][t].state != PeerHeld endforall)
      & (forall k: link_t do !s.transmit[k].waiting & links[d][k].length = 0 & !init_held(d, k)
           & !s.transmit[k].power_hold endforall);
  endalias;
end;

function all_done(): boolean;
begin
  return forall d: die_t do idle_die(d) endforall;
end;

startstate
begin
  for d: die_t do
    dies[d].north := 0;
    dies[d].north_seen := -1;
    for t: tile_t do
      dies[d].local[t].state := LocalEmpty;
      undefine dies[d].local[t].mask;
      undefine dies[d].local[t].flagged;
      for k: link_t do
        dies[d].peer[k][t].state := PeerEmpty;
        undefine dies[d].peer[k][t].mask;
        undefine dies[d].peer[k][t].flagged;
      endfor;
    endfor;
    for k: link_t do
      clear_receive(dies[d].receive[k]);
      dies[d].receive[k].dropping := false;
      dies[d].receive[k].answered := true;
      dies[d].receive[k].seen := -1;
      clear_transmit(dies[d].transmit[k]);
      dies[d].transmit[k].credit := share(k);
      dies[d].transmit[k].waiting := false;
      -- any start value serves, since numbers are only compared with their echoes
      dies[d].transmit[k].number := 0;
      dies[d].transmit[k].outstanding := false;
      dies[d].transmit[k].power_hold := false;
      links[d][k].length := 0;
      undefine links[d][k].entry;
    endfor;
    dies[d].east.busy := false;
    undefine dies[d].east.destination;
    undefine dies[d].east.tile;
    undefine dies[d].east.restart;
    undefine dies[d].east.flagged;
    undefine dies[d].east.mask;
    resets_seen[d] := 0;
  endfor;
  for t: tile_t do
    finals[t] := NoFinal;
  endfor;
  resets_left := CORE_RESETS;
  die_resets_left := DIE_RESETS;
  header_errors_left := HEADER_ERRORS;
  crc_errors_left := CRC_ERRORS;
  control_errors_left := CONTROL_ERRORS;
  faults_enabled := true;
  fault_seen := false;
end;

ruleset d: die_t do

  -- north: kept tiles go to a local slot, the others go straight to p1
  rule "north tile"
    dies[d].north < TILES
    & (keeps_round1(d, dies[d].north)
       ? local_used(d) < LOCAL_SLOTS
       : !dies[d].east.busy & !stored_ready(d) & dies[d].transmit[1].credit > 0 & has_room(d, 1)
         & !init_held(d, 1))
  ==>
  var t: tile_t;
  begin
    t := dies[d].north;
    if keeps_round1(d, t) then
      dies[d].local[t].state := LocalWait;
      dies[d].local[t].mask := bit(d);
      dies[d].local[t].flagged := false;
    else
      start_east(d, 1, t, bit(d), false);
    endif;
    dies[d].north := dies[d].north + 1;
    dies[d].north_seen := t;
  end;

  ruleset t: tile_t do
    rule "merge round 1"
      dies[d].local[t].state = LocalWait & peer_ready(d, 1, t) & lowest_mergeable(d, t) & !merge_reading(d)
    ==>
    begin
      if MERGE_READS = 1 & (MERGE_READ_DIE = 4 | MERGE_READ_DIE = d) & dies[d].peer[1][t].state = PeerHeld then
        dies[d].peer[1][t].state := PeerReading;
      else
        merge(d, t, 1);
      endif;
    end;

    rule "merge round 2"
      dies[d].local[t].state = ResultWait & peer_ready(d, 2, t) & lowest_mergeable(d, t) & !merge_reading(d)
    ==>
    begin
      if MERGE_READS = 1 & (MERGE_READ_DIE = 4 | MERGE_READ_DIE = d) & dies[d].peer[2][t].state = PeerHeld then
        dies[d].peer[2][t].state := PeerReading;
      else
        merge(d, t, 2);
      endif;
    end;

    -- the merge has read the last pair of the peer slot
    ruleset k: link_t do
      rule "merge read ends"
        dies[d].peer[k][t].state = PeerReading | dies[d].peer[k][t].state = PeerDraining
      ==>
      begin
        merge(d, t, k);
      end;
    endruleset;

    -- stored tiles: finals first, then results for p2 in ascending order
    rule "east from store"
      !dies[d].east.busy
      & (dies[d].local[t].state = ToDisplay
         | (dies[d].local[t].state = ToPartner & dies[d].transmit[2].credit > 0 & has_room(d, 2) & !init_held(d, 2)
            & !exists u: tile_t do dies[d].local[u].state = ToDisplay endexists
            & !exists u: tile_t do u < t & dies[d].local[u].state = ToPartner endexists))
    ==>
    begin
      alias l: dies[d].local[t] do
        start_east(d, (l.state = ToDisplay) ? 0 : 2, t, l.mask, l.flagged);
        l.state := LocalEmpty;
        undefine l.mask;
        undefine l.flagged;
      endalias;
    end;

    -- a peer tile whose local operand is gone (core reset) would hold its slot for good
    ruleset k: link_t do
      rule "release orphan peer tile"
        RELEASE_ORPHANS = 1
        & dies[d].peer[k][t].state = PeerHeld
        & dies[d].local[t].state != LocalWait
        & (k = 1 | dies[d].local[t].state != ResultWait)
        & (dies[d].north_seen >= t | dies[d].north = TILES)
      ==>
      begin
        release(d, k, t);
        if dies[d].receive[k].completed < t then
          dies[d].receive[k].completed := t;
        endif;
      end;
    endruleset;
  endruleset;

  -- last beat of an east tile
  rule "east done"
    dies[d].east.busy
  ==>
  begin
    alias e: dies[d].east do
      if e.destination = 0 then
        emit_final(d, e.tile, e.mask, e.flagged);
      endif;
      e.busy := false;
      undefine e.destination;
      undefine e.tile;
      undefine e.restart;
      undefine e.flagged;
      undefine e.mask;
    endalias;
  end;

  ruleset k: link_t do

    -- status word from the link layer when the link to p pauses for want of credit, and once when
    -- the sender has moved to the next frame
    rule "status word"
      links[d][k].length = 0 & fault_seen
      & (FAULT_DIE = 4 | d = FAULT_DIE | partner(d, k) = FAULT_DIE)
      & !dies[d].transmit[k].next_frame_sent
      & (dies[d].transmit[k].status_due & dies[d].transmit[k].credit = 0
         | (dies[d].north = TILES & !(dies[d].east.busy & dies[d].east.destination = k)
            & (k = 1 | forall t: tile_t do
                 dies[d].local[t].state != ToPartner
                 & (dies[d].local[t].state != LocalWait | keeps_round2(d, t)) endforall)))
    ==>
    var m: message;
    begin
      undefine m;
      m.kind := Status;
      m.last := dies[d].transmit[k].last;
      m.count := dies[d].transmit[k].count;
      m.next_frame := !dies[d].transmit[k].status_due;
      if m.next_frame then
        dies[d].transmit[k].next_frame_sent := true;
      endif;
      dies[d].transmit[k].status_due := false;
      push(links[d][k], m);
    end;

    -- init request repeated after INIT_RETRY cycles; we assume that exceeds any round trip,
    -- so a retry goes out only when neither our request nor its answer is on the link
    rule "init request retry"
      dies[d].transmit[k].waiting & !dies[d].transmit[k].power_hold & !init_held(d, k)
      & !in_flight(d, k, InitRequest)
      & !in_flight(partner(d, k), k, InitAnswer)
      & !in_flight(partner(d, k), k, InitRequest)
      & !dies[partner(d, k)].transmit[k].answer_held
      & has_room(d, k)
    ==>
    begin
      if REPEAT_TAKES_NUMBER = 1 then
        send_request(d, k);
      else
        send_init(d, k, InitRequest, dies[d].transmit[k].number);
      endif;
    end;

    -- init words held while a slot of the peer drained leave once it is free, the answer first
    rule "held init words leave"
      init_held(d, k) & !draining(d, k) & links[d][k].length + 2 <= CHANNEL_DEPTH
    ==>
    begin
      alias x: dies[d].transmit[k] do
        if x.answer_held then
          send_init(d, k, InitAnswer, x.answer_number);
          x.answer_held := false;
          undefine x.answer_number;
        endif;
        if x.request_held then
          send_init(d, k, InitRequest, x.number);
          x.request_held := false;
        endif;
      endalias;
    end;

    -- INIT_RETRY after a die reset every answer to a request from before it has arrived, since the round trip is
    -- shorter; the request of the restart leaves then
    rule "power-up hold ends"
      dies[d].transmit[k].power_hold
      & !in_flight(d, k, InitRequest)
      & !in_flight(partner(d, k), k, InitAnswer)
      & !dies[partner(d, k)].transmit[k].answer_held
      & has_room(d, k)
    ==>
    begin
      dies[d].transmit[k].power_hold := false;
      if dies[d].transmit[k].waiting then
        send_request(d, k);
      endif;
    end;

    rule "receive"
      links[partner(d, k)][k].length > 0
    ==>
    var m: message;
    var difference: count_t;
    begin
      m := links[partner(d, k)][k].entry[0];
      pop(links[partner(d, k)][k]);
      alias s: dies[d] do
      alias r: dies[d].receive[k] do
      alias x: dies[d].transmit[k] do
        switch m.kind
        case Packet:
          check_order(d, k, m);
          accept_packet(d, k, m, m.truncated);

        case Credit:
          if !x.waiting then
            if x.credit + m.count > share(k) then
              error "credit above the share";
            endif;
            x.credit := x.credit + m.count;
          endif;

        case InitRequest:
          release_for_restart(d, k);
          r.dropping := DROP_RULE != 2;
          r.answered := true;
          r.count := 0;
          if x.waiting & REQUEST_ENDS_WAIT = 1 then
            x.waiting := false;
            x.outstanding := false;
            -- a request of ours still queued is dropped
            x.request_held := false;
          endif;
          x.credit := share(k);
          x.flag_next := true;
          if COUNT_FROM_FLAG = 0 then
            x.count := 0;
          endif;
          -- the link layer repeats status words while the link pauses, and p has lost the ones it had
          x.next_frame_sent := false;
          if draining(d, k) then
            x.answer_held := true;
            x.answer_number := m.number;
          else
            send_init(d, k, InitAnswer, m.number);
          endif;

        case InitAnswer:
          -- an answer to an earlier request of ours says nothing about the latest one
          if (NUMBERED_ANSWERS = 0 | m.number = x.number) & !x.power_hold then
            r.answered := true;
            if DROP_RULE = 2 then
              r.dropping := false;
            endif;
            if x.waiting then
              x.waiting := false;
              x.outstanding := false;
              x.credit := share(k);
              x.flag_next := true;
              if COUNT_FROM_FLAG = 0 then
                x.count := 0;
              endif;
            endif;
          endif;

        case Status:
          -- a count sent before the restart flag belongs to the old pool; the last ID and frame bit stay true
          if !r.dropping | STATUS_COUNT_WHILE_DROPPING = 1 then
            difference := (m.count + 8 - r.count) % 8;
            for i: 1..7 do
              if i <= difference then
                send_control(d, k, Credit);
              endif;
            endfor;
            r.count := m.count;
          endif;
          if r.status_last < m.last then
            r.status_last := m.last;
          endif;
          if m.next_frame then
            r.next_frame := true;
          endif;
        endswitch;
      endalias;
      endalias;
      endalias;
    end;

    -- faults

    rule "packet dropped whole (header error)"
      (FAULT_DIE = 4 | FAULT_DIE = d) & faults_enabled & header_errors_left > 0
      & links[partner(d, k)][k].length > 0
      & links[partner(d, k)][k].entry[0].kind = Packet
    ==>
    begin
      check_order(d, k, links[partner(d, k)][k].entry[0]);
      pop(links[partner(d, k)][k]);
      header_errors_left := header_errors_left - 1;
      fault_seen := true;
      -- the header does not say whose packet failed, so every peer whose flagged packet is still awaited restarts
      if HEADER_ERROR_RESTART = 1 then
        for j: link_t do
          if dies[d].receive[j].dropping & dies[d].receive[j].answered then
            start_restart(d, j);
          endif;
        endfor;
      endif;
    end;

    rule "packet fails its CRC"
      (FAULT_DIE = 4 | FAULT_DIE = d) & faults_enabled & crc_errors_left > 0
      & links[partner(d, k)][k].length > 0
      & links[partner(d, k)][k].entry[0].kind = Packet
    ==>
    var m: message;
    begin
      m := links[partner(d, k)][k].entry[0];
      pop(links[partner(d, k)][k]);
      crc_errors_left := crc_errors_left - 1;
      fault_seen := true;
      check_order(d, k, m);
      accept_packet(d, k, m, true);
    end;

    rule "bad link-control flit"
      (FAULT_DIE = 4 | FAULT_DIE = d) & faults_enabled & control_errors_left > 0
      & links[partner(d, k)][k].length > 0
      & (links[partner(d, k)][k].entry[0].kind != Packet | FRAMING_RESTARTS = 1)
    ==>
    begin
      if links[partner(d, k)][k].entry[0].kind = Packet then
        check_order(d, k, links[partner(d, k)][k].entry[0]);
      endif;
      pop(links[partner(d, k)][k]);
      control_errors_left := control_errors_left - 1;
      fault_seen := true;
      for j: link_t do
        start_restart(d, j);
      endfor;
    end;
  endruleset;

  rule "core reset"
    (FAULT_DIE = 4 | FAULT_DIE = d) & faults_enabled & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    fault_seen := true;
    resets_seen[d] := resets_seen[d] + 1;
    reset_die(d, false);
  end;

  rule "die reset"
    (FAULT_DIE = 4 | FAULT_DIE = d) & faults_enabled & die_resets_left > 0
  ==>
  begin
    die_resets_left := die_resets_left - 1;
    fault_seen := true;
    resets_seen[d] := resets_seen[d] + 1;
    reset_die(d, true);
  end;
endruleset;

-- from any state the faults may stop, and the frame must then complete on its own
rule "no more faults"
  faults_enabled
  & resets_left + die_resets_left + header_errors_left + crc_errors_left + control_errors_left > 0
==>
begin
  faults_enabled := false;
end;

rule "frame complete"
  all_done()
==>
begin
end;

-- properties

invariant "credit never above the share"
  forall d: die_t do forall k: link_t do
    dies[d].transmit[k].credit <= share(k)
  endforall endforall;

invariant "source never holds more than its share"
  forall d: die_t do forall k: link_t do
    peers_held(d, k) <= share(k)
  endforall endforall;

invariant "slots in use within the buffer"
  forall d: die_t do slots_used(d) <= SHARE_R1 + SHARE_R2 endforall;

invariant "local store within its slots"
  forall d: die_t do local_used(d) <= LOCAL_SLOTS endforall;

invariant "every final tile leaves unless its die was reset"
  all_done() ->
    forall t: tile_t do finals[t] != NoFinal | resets_seen[owner(t)] > 0 endforall;

invariant "a fault-free run gives only whole finals"
  (all_done() & resets_left = CORE_RESETS & die_resets_left = DIE_RESETS & header_errors_left = HEADER_ERRORS
   & crc_errors_left = CRC_ERRORS & control_errors_left = CONTROL_ERRORS) ->
    forall t: tile_t do finals[t] = GoodFinal endforall;

liveness "frame completes"
  all_done() | CHECK_LIVENESS = 0;

cover "stored result for p2" PEER_TILES_HOLD_EAST = 0 & TILES <= 2 | exists d: die_t do exists t: tile_t do dies[d].local[t].state = ToPartner endexists endexists;
cover "stored final" PEER_TILES_HOLD_EAST = 0 | exists d: die_t do exists t: tile_t do dies[d].local[t].state = ToDisplay endexists endexists;
cover "credit exhausted" exists d: die_t do exists k: link_t do dies[d].transmit[k].credit = 0 & !dies[d].transmit[k].waiting endexists endexists;
cover "flagged final"
  CORE_RESETS + DIE_RESETS + HEADER_ERRORS + CRC_ERRORS + CONTROL_ERRORS = 0
  | exists t: tile_t do finals[t] = FlaggedFinal endexists;
