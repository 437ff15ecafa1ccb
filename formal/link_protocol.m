-- ============================================================================
-- link_protocol.m : tags, completions, fences and go-back-N
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUES         : 1;
  TAGS           : 2;
  FRAMES         : 2;     -- frames per work request, one read each
  REQUESTS       : 1;     -- work requests per START
  RECORDS        : 2;     -- completion records of a queue
  REQUEST_BYTES  : 2;
  WINDOW         : 2;
  PSN_MOD        : 4;
  EPOCHS         : 2;
  GENERATIONS    : 3;
  REPLAY_EPOCHS  : 2;
  RETRY_LIMIT    : 1;
  RX_ENTRIES     : 2;     -- all granted as completion credits
  ACK_SLOTS      : 2;
  STARTS         : 2;     -- START writes per queue
  LINK_DOWNS     : 2;
  SERIALS        : 2;
  PROGRESS_BOUND : 39;    -- rule firings from a loss to its recovery
  FAULTS         : 0;     -- queue errors found inside a frame
  COPY_FAULTS    : false; -- a fault can first be found in a replayed copy
  FAULT_AT_START : false; -- the fault lies at a frame start, before any read

  -- the firing count is kept only in the progress run, so the other runs
  -- do not carry it in their states
  CHECK_PROGRESS : false;

  -- the descriptor unit judges a replay request apart from the request,
  -- against its own frame count and PSN
  RESTORE_BOUND  : false;

  -- broken variants, one at a time
  BUG_STATUS_BEFORE_READS : false;
  BUG_STATUS_WRONG_REQUEST : false;
  BUG_STATUS_WAITS_FOR_QUEUE : false;
  BUG_NO_NEW_GENERATION   : false;
  BUG_CRC_CUT_THROUGH     : false;
  BUG_REPLAY_FROM_HEADER  : false;
  BUG_NO_EPOCH_BUMP       : false;
  BUG_CREDIT_ON_WRITE     : false;
  BUG_STALE_CREDIT_LEAK   : false;
  BUG_ROUTER_IGNORES_EPOCH : false;
  BUG_NAK_WHILE_UNSENT    : false;
  BUG_TIMER_HELD_AFTER_COPY : false;
  BUG_UNSENT_ENDS_AT_COPY_ONLY : false;
  BUG_NAK_CLEARS_COUNT    : false;
  BUG_CANCEL_WITHOUT_EPOCH : false;
  BUG_CANCEL_ONLY_SENT    : false;
  BUG_PSN_NOT_REWOUND     : false;
  BUG_CANCEL_WITHOUT_LABEL : false;
  BUG_STOP_WITHOUT_COUNT  : false;
  BUG_CANCEL_KEEPS_UNSENT : false;
  BUG_HOLD_AT_FRAME_START : false;
  BUG_START_STOP_AT_FINDING : false;
  BUG_ASK_BELOW_OLDEST    : false;
  BUG_REPORTS_NOT_ADDED   : false;
  BUG_CANCEL_KEEPS_PSN    : false;
  BUG_COPY_NEEDS_RECORD   : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  queue_t   : scalarset(QUEUES);
  slot_t    : 0..TAGS-1;
  ring_t    : 0..2*TAGS-1;
  frame_t   : 0..FRAMES-1;
  frames_t  : 0..FRAMES;
  psn_t     : 0..PSN_MOD-1;
  window_t  : 0..WINDOW;
  epoch_t   : 0..EPOCHS-1;
  gen_t     : 0..GENERATIONS-1;
  replay_t  : 0..REPLAY_EPOCHS-1;
  retry_t   : 0..RETRY_LIMIT;
  serial_t  : 0..SERIALS-1;
  bytes_t   : 0..REQUEST_BYTES;
  credit_t  : 0..RX_ENTRIES;
  wait_t    : 0..PROGRESS_BOUND;
  piece_t   : enum { LOW, HIGH, BOTH, FAIL };
  mode_t    : enum { STOPPED, RUNNING, IDLE };
  state_t   : enum { FREE, WAITING, COMPLETE };

  -- host bytes that one read request covers
  data_t : record
    queue  : queue_t;
    serial : serial_t;
    frame  : frame_t;
  end;

  slot_r : record
    state   : state_t;
    count   : bytes_t;
    failed  : boolean;
    queue   : queue_t;
    gen     : gen_t;
    replay  : replay_t;
    psn     : psn_t;
    serial  : serial_t;
    frame   : frame_t;
    data    : data_t;
    corrupt : boolean;
    ring    : ring_t;
    copy    : boolean;
    faulty  : boolean;
  end;

  request_r : record
    low  : boolean;
    high : boolean;
    data : data_t;
  end;

  packet_r : record
    epoch   : epoch_t;
    slot    : slot_t;
    count   : bytes_t;
    failed  : boolean;
    data    : data_t;
    corrupt : boolean;
  end;

  frame_r : record
    queue   : queue_t;
    gen     : gen_t;
    psn     : psn_t;
    serial  : serial_t;
    frame   : frame_t;
    data    : data_t;
    corrupt : boolean;
  end;

  ack_r : record
    queue : queue_t;
    gen   : gen_t;
    psn   : psn_t;
    nak   : boolean;
  end;

  queue_r : record
    mode    : mode_t;
    starts  : 0..STARTS;
    gen     : gen_t;
    serial  : serial_t;
    replay  : replay_t;
    retries : retry_t;
    unsent  : boolean;
    base    : psn_t;
    issued  : window_t;
    next    : window_t;
    fresh   : frames_t;
    left    : 0..REQUESTS-1;
    records : 0..RECORDS;
    points  : array [0..WINDOW-1] of frame_t;
    point_serials : array [0..WINDOW-1] of serial_t;
    reads   : 0..TAGS;
    held    : boolean;
    fault   : frame_t;
    late    : boolean;
    taken   : window_t;
    asked   : boolean;
    asked_psn : psn_t;
    added   : window_t;
    top     : psn_t;
    frames  : window_t;
    in_request : boolean;
  end;

  cancel_r : record
    psn    : psn_t;
    replay : replay_t;
  end;

  peer_r : record
    gen      : gen_t;
    expected : psn_t;
    serial   : serial_t;
    frame    : frame_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  link_up        : boolean;
  epoch          : epoch_t;
  downs          : 0..LINK_DOWNS;
  crc_pending    : boolean;
  bridge_credits : credit_t;
  credit_return  : credit_t;
  bridge         : array [epoch_t] of array [slot_t] of request_r;
  rx             : array [0..RX_ENTRIES-1] of packet_r;
  rx_count       : 0..RX_ENTRIES;
  head           : ring_t;
  tail           : ring_t;
  slots          : array [slot_t] of slot_r;
  queues         : array [queue_t] of queue_r;
  acks           : array [0..ACK_SLOTS-1] of ack_r;
  ack_count      : 0..ACK_SLOTS;
  peer           : array [queue_t] of peer_r;
  aliased        : boolean;
  lost_wait      : array [queue_t] of wait_t;
  lost_psn       : array [queue_t] of psn_t;
  faults         : 0..FAULTS;
  cancels        : array [queue_t] of cancel_r;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ring_count() : 0..TAGS;
begin
  return (tail + 2*TAGS - head) % (2*TAGS);
end;

function epoch_idle(e : epoch_t) : boolean;
begin
  return forall s : slot_t do isundefined(bridge[e][s].low) endforall;
end;

function generation_idle(q : queue_t; g : gen_t) : boolean;
begin
  return (forall s : slot_t do
            slots[s].state = FREE | slots[s].queue != q | slots[s].gen != g
          endforall)
       & (forall i : 0..ACK_SLOTS-1 do
            i >= ack_count | acks[i].queue != q | acks[i].gen != g
          endforall);
end;

function in_window(q : queue_t; psn : psn_t) : boolean;
begin
  return (psn + PSN_MOD - queues[q].base) % PSN_MOD < queues[q].issued;
end;

function reads_outstanding(q : queue_t; serial : serial_t) : boolean;
begin
  return exists s : slot_t do
           slots[s].state = WAITING & slots[s].queue = q & slots[s].serial = serial
         endexists;
end;

function in_rob(q : queue_t) : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state != FREE & slots[s].queue = q then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function oldest_in_rob(q : queue_t) : boolean;
begin
  return exists s : slot_t do
           slots[s].state != FREE & slots[s].queue = q & slots[s].gen = queues[q].gen
           & slots[s].replay = queues[q].replay & slots[s].psn = queues[q].base
         endexists;
end;

function waiting(q : queue_t) : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state = WAITING & slots[s].queue = q then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A held queue whose copy of the oldest frame was cancelled has no read of
-- that frame in this replay epoch, and its timer runs all the same.
function timer_runs(q : queue_t) : boolean;
begin
  return queues[q].mode = RUNNING & queues[q].issued > 0
       & (queues[q].next > 0 | queues[q].held)
       & !oldest_in_rob(q) & !queues[q].unsent;
end;

function next_frame(q : queue_t) : frame_t;
begin
  if queues[q].next < queues[q].issued then
    if BUG_REPLAY_FROM_HEADER then
      return queues[q].next;
    endif;
    return queues[q].points[(queues[q].base + queues[q].next) % PSN_MOD % WINDOW];
  endif;
  if queues[q].fresh = FRAMES then
    return 0;
  endif;
  return queues[q].fresh;
end;

function next_serial(q : queue_t) : serial_t;
begin
  if queues[q].next < queues[q].issued then
    return queues[q].point_serials[(queues[q].base + queues[q].next) % PSN_MOD % WINDOW];
  endif;
  if queues[q].fresh = FRAMES then
    return (queues[q].serial + 1) % SERIALS;
  endif;
  return queues[q].serial;
end;

-- A new frame continues the work request, or starts the next one of the
-- START once a completion record is free for it.
function fresh_due(q : queue_t) : boolean;
begin
  return queues[q].fresh < FRAMES
       | (queues[q].left > 0 & queues[q].records < RECORDS);
end;

-- A copy needs no completion record, since its work request holds one
-- already. The broken variant keeps the rule of the in-work-request flag,
-- which a restore sets and the end of each work request clears, so only the
-- first copy of a restore goes without a record.
function copy_due(q : queue_t) : boolean;
begin
  return queues[q].next < queues[q].issued
       & (!BUG_COPY_NEEDS_RECORD | !isundefined(queues[q].in_request)
          | next_frame(q) != 0 | queues[q].records < RECORDS);
end;

-- the work request of the oldest completion record
function oldest_record(q : queue_t) : serial_t;
begin
  if queues[q].fresh = FRAMES then
    return (queues[q].serial + SERIALS + 1 - queues[q].records) % SERIALS;
  endif;
  return (queues[q].serial + SERIALS - queues[q].records) % SERIALS;
end;

-- Reads return in issue order, so a work request whose latest read has
-- returned has no read left. The descriptor unit counts a read as returned
-- when its slot retires.
function request_settled(q : queue_t; serial : serial_t) : boolean;
begin
  if BUG_STATUS_WAITS_FOR_QUEUE then
    return forall s : slot_t do slots[s].state = FREE | slots[s].queue != q endforall;
  endif;
  return forall s : slot_t do
           slots[s].state = FREE | slots[s].queue != q | slots[s].serial != serial
         endforall;
end;

-- the oldest frame's read is not yet issued in this replay epoch, or its
-- copy is still in the ROB
function oldest_on_its_way(q : queue_t) : boolean;
begin
  return (queues[q].next = 0 & !queues[q].held) | oldest_in_rob(q)
       | queues[q].asked;
end;

-- the restore bound of the descriptor unit's replay judge
function restore_fits(q : queue_t) : boolean;
var span : psn_t;
begin
  if queues[q].mode != RUNNING then
    return false;
  endif;
  span := (queues[q].top + PSN_MOD - queues[q].asked_psn) % PSN_MOD;
  return span != 0 & span <= WINDOW & span <= queues[q].frames + queues[q].added;
end;

-- No frame before the fault is left in the count. After a fault at a frame
-- start the frames from the replay cursor on lie at or after the fault, and
-- none of them is reported, because the peer takes frames in PSN order and
-- the walk sends no copy from the fault on.
function error_due(q : queue_t) : boolean;
begin
  return queues[q].issued = queues[q].taken
       | (FAULT_AT_START & !BUG_HOLD_AT_FRAME_START & !BUG_START_STOP_AT_FINDING
          & queues[q].next <= queues[q].taken);
end;

-- the next frame may hold the run's fault, or the fault found before
function fault_due(q : queue_t) : boolean;
begin
  return (COPY_FAULTS | queues[q].next >= queues[q].issued)
       & (faults < FAULTS | (!isundefined(queues[q].fault)
                            & queues[q].fault = next_frame(q)));
end;

function quiescent() : boolean;
begin
  return link_up & ring_count() = 0 & rx_count = 0 & ack_count = 0
       & (forall e : epoch_t do epoch_idle(e) endforall)
       & (forall q : queue_t do queues[q].mode != RUNNING endforall);
end;

-- firings since the first unrecovered loss of each queue
procedure progress_step();
begin
  if CHECK_PROGRESS then
    for q : queue_t do
      if !isundefined(lost_wait[q]) then
        assert lost_wait[q] < PROGRESS_BOUND
          "lost frame neither acknowledged nor its queue stopped within the bound";
        lost_wait[q] := lost_wait[q] + 1;
      endif;
    endfor;
  endif;
end;

procedure progress_end(q : queue_t);
begin
  undefine lost_wait[q];
  undefine lost_psn[q];
end;

procedure clear_window(q : queue_t);
begin
  undefine queues[q].retries;
  undefine queues[q].issued;
  undefine queues[q].next;
  undefine queues[q].fresh;
  undefine queues[q].left;
  undefine queues[q].records;
  undefine queues[q].points;
  undefine queues[q].point_serials;
  undefine queues[q].taken;
  undefine queues[q].in_request;
end;

procedure check_error_entry(q : queue_t);
begin
  alias Q : queues[q] do
    alias P : peer[q] do
      assert Q.late
           | (Q.fault = 0 & (isundefined(P.gen) | P.gen != Q.gen
                             | isundefined(P.frame) | P.serial != Q.serial))
           | (Q.fault > 0 & !isundefined(P.gen) & P.gen = Q.gen
              & !isundefined(P.frame) & P.serial = Q.serial & P.frame = Q.fault - 1)
        "queue error posted with the peer not at the frame before the fault";
    endalias;
  endalias;
end;

procedure stop_queue(q : queue_t);
begin
  queues[q].mode := STOPPED;
  queues[q].replay := (queues[q].replay + 1) % REPLAY_EPOCHS;
  undefine queues[q].base;
  undefine queues[q].unsent;
  queues[q].held := false;
  undefine queues[q].fault;
  undefine queues[q].late;
  undefine queues[q].top;
  undefine queues[q].frames;
  clear_window(q);
  progress_end(q);
end;

-- link down: fence, new epoch, flush, retrain
procedure link_down();
begin
  downs := downs + 1;
  if !BUG_NO_EPOCH_BUMP then
    epoch := (epoch + 1) % EPOCHS;
  endif;
  link_up := false;
  crc_pending := false;
  bridge_credits := 0;
  credit_return := 0;
  rx_count := 0;
  undefine rx;
  head := 0;
  tail := 0;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  endfor;
  for q : queue_t do
    queues[q].mode := STOPPED;
    queues[q].reads := 0;
    undefine queues[q].base;
    undefine queues[q].unsent;
    queues[q].held := false;
    undefine queues[q].fault;
    undefine queues[q].late;
    queues[q].asked := false;
    undefine queues[q].asked_psn;
    undefine queues[q].added;
    undefine queues[q].top;
    undefine queues[q].frames;
    clear_window(q);
    progress_end(q);
  endfor;
  undefine cancels;
end;

-- replay from the oldest unacknowledged frame
procedure replay(q : queue_t);
begin
  alias Q : queues[q] do
    if Q.retries = RETRY_LIMIT then
      assert !Q.unsent "queue stopped at RETRY_LIMIT before its last replay was sent";
      stop_queue(q);
    else
      cover "replay while an older copy is in the ROB"
        in_rob(q) > 0;
      Q.retries := Q.retries + 1;
      Q.unsent := true;
      Q.replay := (Q.replay + 1) % REPLAY_EPOCHS;
      if RESTORE_BOUND then
        Q.asked := true;
        Q.asked_psn := Q.base;
        if BUG_ASK_BELOW_OLDEST then
          Q.asked_psn := (Q.base + PSN_MOD - 1) % PSN_MOD;
        endif;
        Q.added := 0;
      else
        Q.held := false;
        Q.next := 0;
        if BUG_COPY_NEEDS_RECORD then
          Q.in_request := true;
        endif;
      endif;
      for s : slot_t do
        if slots[s].state != FREE & slots[s].queue = q & slots[s].gen = Q.gen
           & slots[s].replay = Q.replay then
          aliased := true;
        endif;
      endfor;
    endif;
  endalias;
end;

procedure send_ack(q : queue_t; g : gen_t; psn : psn_t; nak : boolean);
begin
  if ack_count < ACK_SLOTS then
    acks[ack_count].queue := q;
    acks[ack_count].gen := g;
    acks[ack_count].psn := psn;
    acks[ack_count].nak := nak;
    ack_count := ack_count + 1;
  endif;
end;

procedure pop_ack();
begin
  for i := 0 to ACK_SLOTS-1 do
    if i + 1 < ACK_SLOTS then
      acks[i] := acks[i+1];
    endif;
  endfor;
  undefine acks[ACK_SLOTS-1];
  ack_count := ack_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Peer
-- ----------------------------------------------------------------------------

procedure peer_receive(f : frame_r);
begin
  alias P : peer[f.queue] do
    if isundefined(P.gen) | P.gen != f.gen then
      cover "peer restarts its expected PSN at a new generation"
        STARTS = 1 | !isundefined(P.gen);
      P.gen := f.gen;
      P.expected := 0;
      undefine P.serial;
      undefine P.frame;
    endif;

    if f.psn = P.expected then
      assert !f.corrupt & f.data.queue = f.queue & f.data.serial = f.serial
             & f.data.frame = f.frame
        "peer accepted a frame whose bytes are not the ones it claims";
      if isundefined(P.frame) then
        assert f.frame = 0 "generation does not start at a message";
      else
        assert (f.serial = P.serial & f.frame = P.frame + 1)
             | (f.serial = (P.serial + 1) % SERIALS & f.frame = 0 & P.frame = FRAMES-1)
          "peer accepted frames out of message order";
      endif;
      P.expected := (P.expected + 1) % PSN_MOD;
      P.serial := f.serial;
      P.frame := f.frame;
      send_ack(f.queue, f.gen, P.expected, false);
    elsif (f.psn + PSN_MOD - P.expected) % PSN_MOD < WINDOW then
      send_ack(f.queue, f.gen, P.expected, true);
    else
      assert (f.psn + PSN_MOD - P.expected) % PSN_MOD >= PSN_MOD - WINDOW
        "frame outside the go-back-N window";
      send_ack(f.queue, f.gen, P.expected, false);
    endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Software and descriptor unit
-- ----------------------------------------------------------------------------

ruleset q : queue_t do

  rule "START"
    link_up & queues[q].mode != RUNNING & queues[q].starts < STARTS
    & !queues[q].asked
    & (queues[q].mode = IDLE
       | generation_idle(q, (queues[q].gen + 1) % GENERATIONS))
  ==>
  begin
    progress_step();
    alias Q : queues[q] do
      Q.starts := Q.starts + 1;
      Q.serial := (Q.serial + 1) % SERIALS;
      cover "START on an idle queue keeps the generation and PSN"
        STARTS = 1 | Q.mode = IDLE;
      if Q.mode = STOPPED then
        if !BUG_NO_NEW_GENERATION then
          Q.gen := (Q.gen + 1) % GENERATIONS;
        endif;
        Q.base := 0;
        Q.unsent := false;
        if RESTORE_BOUND then
          Q.top := 0;
          Q.frames := 0;
        endif;
      endif;
      Q.mode := RUNNING;
      Q.retries := 0;
      Q.issued := 0;
      Q.next := 0;
      Q.fresh := 0;
      Q.left := REQUESTS - 1;
      Q.records := 0;
      Q.taken := 0;
    endalias;
  end;

  -- splitter: one read per frame, next tag of the ring. A fault is found at
  -- a new frame (with COPY_FAULTS also at a replayed copy), and after a
  -- replay it may be found again at the same frame or pass at its re-read.
  ruleset fault : boolean do
  rule "issue read"
    link_up & queues[q].mode = RUNNING & ring_count() < TAGS & !queues[q].held
    & !queues[q].asked
    & (copy_due(q)
       | (queues[q].issued < WINDOW & fresh_due(q)))
    & (!fault | (!FAULT_AT_START & fault_due(q)))
  ==>
  var psn : psn_t; frame : frame_t; serial : serial_t; s : slot_t; copy : boolean;
      first : boolean; counted : 0..WINDOW+1;
  begin
    progress_step();
    alias Q : queues[q] do
      psn := (Q.base + Q.next) % PSN_MOD;
      copy := Q.next < Q.issued;
      frame := next_frame(q);
      serial := next_serial(q);
      if copy then
        cover "replay resumes after the first frame of its message"
          FRAMES = 1 | frame > Q.next;

        -- the case that the in-work-request flag alone would not let go
        cover "copy after a restore starts a work request with every record in use"
          REQUESTS = 1 | RECORDS = 1 | WINDOW <= FRAMES
          | (Q.next > 0 & frame = 0 & Q.records = RECORDS);
      endif;

      -- the descriptor unit's frame count, with the frame in progress in it
      counted := Q.issued - Q.taken;
      if !copy then
        counted := counted + 1;
      endif;
      first := isundefined(Q.fault);

      -- The row counts a frame at its first command and gives the PSN of a
      -- cancelled one back, so a cancelled copy also lowers the span.
      if RESTORE_BOUND then
        if psn = Q.top then
          Q.top := (Q.top + 1) % PSN_MOD;
          Q.frames := Q.frames + 1;
        endif;
        if fault & Q.frames > 0 then
          Q.frames := Q.frames - 1;
        endif;
        if fault & counted > 1 & !BUG_CANCEL_KEEPS_PSN then
          Q.top := (Q.top + PSN_MOD - 1) % PSN_MOD;
        endif;
      endif;

      cover "fault found again after a replay"
        FAULTS = 0 | FAULT_AT_START | (fault & !first);
      cover "fault passes at its re-read"
        FAULTS = 0 | (!fault & !first & Q.fault = frame);
      cover "fault takes the epoch path"
        FAULTS = 0 | FAULT_AT_START | (fault & counted <= 1);
      cover "fault takes the cancel path"
        FAULTS = 0 | FAULT_AT_START | (fault & counted > 1);
      cover "fault found in a replayed copy"
        !COPY_FAULTS | FAULT_AT_START | (fault & copy);

      if fault then
        if first then
          faults := faults + 1;
          Q.late := copy;
        endif;
        Q.fault := frame;
        Q.held := true;
        if CHECK_PROGRESS & isundefined(lost_wait[q]) then
          lost_wait[q] := 0;
          lost_psn[q] := psn;
        endif;
      else
        if !first & Q.fault = frame then
          undefine Q.fault;
          undefine Q.late;
        endif;
        if !copy then
          -- the next work request of the START, and the record of one that ends
          if Q.fresh = FRAMES then
            Q.serial := serial;
            Q.fresh := 0;
            Q.left := Q.left - 1;
          endif;
          Q.points[psn % WINDOW] := frame;
          Q.point_serials[psn % WINDOW] := serial;
          Q.fresh := Q.fresh + 1;
          Q.issued := Q.issued + 1;
          if Q.fresh = FRAMES then
            Q.records := Q.records + 1;
          endif;
        endif;
        if copy & frame = FRAMES-1 then
          undefine Q.in_request;
        endif;
        Q.next := Q.next + 1;
      endif;
      Q.reads := Q.reads + 1;

      s := tail % TAGS;
      assert slots[s].state = FREE "tag ring handed out an owned slot";
      assert isundefined(bridge[epoch][s].low) "tag issued twice in one epoch";
      slots[s].state := WAITING;
      slots[s].count := 0;
      slots[s].failed := false;
      slots[s].corrupt := false;
      slots[s].queue := q;
      slots[s].gen := Q.gen;
      slots[s].replay := Q.replay;
      slots[s].psn := psn;
      slots[s].serial := serial;
      slots[s].frame := frame;
      slots[s].ring := tail;
      slots[s].faulty := fault;
      if BUG_UNSENT_ENDS_AT_COPY_ONLY then
        slots[s].copy := copy;
      endif;
      tail := (tail + 1) % (2*TAGS);

      -- The frame closed at the fault is dropped as stale when it is the
      -- only one counted, and otherwise cancelled by label and replay epoch.
      -- A new frame gives back its PSN and label. A replayed copy takes one
      -- more frame out of the count at every fault, because the count cannot
      -- tell which of its frames the copy stands for.
      if fault then
        if counted <= 1 then
          Q.replay := (Q.replay + 1) % REPLAY_EPOCHS;
        else
          cancels[q].psn := psn;
          cancels[q].replay := Q.replay;
          if BUG_PSN_NOT_REWOUND & !copy then
            Q.points[psn % WINDOW] := frame;
            Q.point_serials[psn % WINDOW] := serial;
            Q.issued := Q.issued + 1;
            Q.next := Q.next + 1;
          endif;
        endif;
        if copy & Q.taken < Q.issued then
          Q.taken := Q.taken + 1;
        endif;
      endif;

      bridge[epoch][s].low := true;
      bridge[epoch][s].high := true;
      bridge[epoch][s].data.queue := q;
      bridge[epoch][s].data.serial := serial;
      bridge[epoch][s].data.frame := frame;
    endalias;
  end;
  endruleset;

  -- error entry and stop once no frame before the fault is counted
  rule "queue error stops the queue"
    queues[q].mode = RUNNING & queues[q].held & (error_due(q) | BUG_STOP_WITHOUT_COUNT)
  ==>
  begin
    progress_step();
    check_error_entry(q);
    stop_queue(q);
  end;

  -- A fault at a frame start is found before any read of that frame, so no
  -- frame is closed or cancelled and the hold waits for the stop
  rule "fault found at a frame start"
    FAULT_AT_START & link_up & queues[q].mode = RUNNING & !queues[q].held
    & !queues[q].asked
    & (copy_due(q)
       | (queues[q].issued < WINDOW & fresh_due(q)))
    & fault_due(q)
  ==>
  var psn : psn_t; copy : boolean; first : boolean;
  begin
    progress_step();
    alias Q : queues[q] do
      psn := (Q.base + Q.next) % PSN_MOD;
      copy := Q.next < Q.issued;
      first := isundefined(Q.fault);

      if first then
        faults := faults + 1;
        Q.late := copy;
      endif;
      Q.fault := next_frame(q);
      Q.held := true;
      if CHECK_PROGRESS & isundefined(lost_wait[q]) then
        lost_wait[q] := 0;
        lost_psn[q] := psn;
      endif;
      if BUG_START_STOP_AT_FINDING & Q.next <= Q.taken then
        check_error_entry(q);
        stop_queue(q);
      endif;
    endalias;
  end;

  -- the timer restarts when the oldest unacknowledged frame is sent, so it
  -- can expire only once that frame has left the ROB, and it is held while
  -- a replay is unsent
  rule "go-back-N timer expires"
    timer_runs(q)
  ==>
  begin
    progress_step();
    replay(q);
  end;

  -- The judge is taken as part of the replay in the firing count. A stopped
  -- queue drops the request here, and one that fails the bound only keeps
  -- the epoch that moved at the request.
  rule "descriptor unit judges a replay request"
    queues[q].asked
  ==>
  begin
    alias Q : queues[q] do
      if restore_fits(q) then
        Q.held := false;
        Q.next := 0;
        if BUG_COPY_NEEDS_RECORD then
          Q.in_request := true;
        endif;
      endif;
      Q.asked := false;
      undefine Q.asked_psn;
      undefine Q.added;
    endalias;
  end;

  -- Done status of the oldest completion record: the frames of its work
  -- request acknowledged and every read issued for it returned. The queue
  -- may walk the next work request meanwhile, but no status is written while
  -- a restore has copies still to command.
  rule "post done status"
    queues[q].mode = RUNNING & queues[q].records > 0 & !queues[q].held
    & queues[q].next >= queues[q].issued
    & (queues[q].issued = 0
       | queues[q].point_serials[queues[q].base % WINDOW] != oldest_record(q))
    & (BUG_STATUS_BEFORE_READS
       | (BUG_STATUS_WRONG_REQUEST & request_settled(q, queues[q].serial))
       | (!BUG_STATUS_WRONG_REQUEST & request_settled(q, oldest_record(q))))
  ==>
  var oldest : serial_t;
  begin
    progress_step();
    alias Q : queues[q] do
      oldest := oldest_record(q);
      assert !reads_outstanding(q, oldest)
        "done status posted while a read of the work request is outstanding";
      assert !isundefined(peer[q].gen) & peer[q].gen = Q.gen & !isundefined(peer[q].frame)
             & ((peer[q].serial = oldest & peer[q].frame = FRAMES-1)
                | (oldest != Q.serial & peer[q].serial = Q.serial))
        "done status for a message the peer did not deliver";
      cover "done status in a generation opened after a stop"
        STARTS = 1 | Q.gen = 2;
      cover "done status posted while a later work request has a read out"
        REQUESTS = 1 | RECORDS = 1
        | exists s : slot_t do
            slots[s].state = WAITING & slots[s].queue = q & slots[s].serial != oldest
          endexists;
      Q.records := Q.records - 1;
      if Q.records = 0 & Q.left = 0 & Q.fresh = FRAMES then
        Q.mode := IDLE;
        clear_window(q);
      endif;
    endalias;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Bridge
-- ----------------------------------------------------------------------------

ruleset e : epoch_t; s : slot_t; piece : piece_t; corrupt : boolean do
  rule "bridge sends a completion"
    link_up & bridge_credits > 0 & !isundefined(bridge[e][s].low)
    & (piece != LOW | bridge[e][s].low)
    & (piece != HIGH | bridge[e][s].high)
    & (piece != BOTH | (bridge[e][s].low & bridge[e][s].high))
    & (e = epoch | (!corrupt & piece != FAIL
                    & (piece = BOTH | !bridge[e][s].low | !bridge[e][s].high)))
    & (!corrupt | (piece != FAIL & downs < LINK_DOWNS
                   & epoch_idle((epoch + 1) % EPOCHS)))
  ==>
  var packet : packet_r;
  begin
    progress_step();
    packet.epoch := e;
    packet.slot := s;
    packet.failed := piece = FAIL;
    packet.corrupt := corrupt;
    packet.data := bridge[e][s].data;
    switch piece
      case LOW:  packet.count := 1; bridge[e][s].low := false;
      case HIGH: packet.count := 1; bridge[e][s].high := false;
      case BOTH: packet.count := 2; bridge[e][s].low := false; bridge[e][s].high := false;
      case FAIL: packet.count := 0; bridge[e][s].low := false; bridge[e][s].high := false;
    endswitch;
    if !bridge[e][s].low & !bridge[e][s].high then
      undefine bridge[e][s];
    endif;
    bridge_credits := bridge_credits - 1;

    -- CRC stage
    if corrupt & !BUG_CRC_CUT_THROUGH then
      cover "corrupted completion removed at the CRC check" true;
      link_down();
    else
      assert rx_count < RX_ENTRIES "completion credits overflowed the RX FIFO";
      rx[rx_count] := packet;
      rx_count := rx_count + 1;
      if BUG_CREDIT_ON_WRITE then
        credit_return := credit_return + 1;
      endif;
      if corrupt then
        crc_pending := true;
      endif;
    endif;
  end;
endruleset;

rule "credit update"
  link_up & credit_return > 0
==>
begin
  progress_step();
  cover "bridge held back by completion credits"
    bridge_credits = 0 & exists e : epoch_t do !epoch_idle(e) endexists;
  bridge_credits := bridge_credits + credit_return;
  credit_return := 0;
end;

-- ----------------------------------------------------------------------------
-- Link
-- ----------------------------------------------------------------------------

rule "link goes down"
  link_up & downs < LINK_DOWNS & epoch_idle((epoch + 1) % EPOCHS)
==>
begin
  progress_step();
  link_down();
end;

-- cut-through variant only: the CRC error is seen after the packet went on
rule "late CRC error takes the link down"
  link_up & crc_pending
==>
begin
  progress_step();
  link_down();
end;

rule "link retrains"
  !link_up
==>
begin
  progress_step();
  link_up := true;
  bridge_credits := RX_ENTRIES;
  credit_return := 0;
end;

-- ----------------------------------------------------------------------------
-- Completion router and ROB
-- ----------------------------------------------------------------------------

rule "router takes a completion"
  link_up & rx_count > 0
==>
var packet : packet_r;
begin
  progress_step();
  packet := rx[0];
  for i := 0 to RX_ENTRIES-1 do
    if i + 1 < RX_ENTRIES then
      rx[i] := rx[i+1];
    endif;
  endfor;
  undefine rx[RX_ENTRIES-1];
  rx_count := rx_count - 1;
  if !BUG_CREDIT_ON_WRITE & !(BUG_STALE_CREDIT_LEAK & packet.epoch != epoch) then
    credit_return := credit_return + 1;
  endif;

  cover "late completion of an older epoch discarded"
    packet.epoch != epoch;
  if packet.epoch = epoch | BUG_ROUTER_IGNORES_EPOCH then
    alias S : slots[packet.slot] do
      assert S.state = WAITING "completion for a slot with no outstanding request";
      assert packet.data.queue = S.queue & packet.data.serial = S.serial
             & packet.data.frame = S.frame
        "completion accepted into a slot it does not belong to";
      if packet.failed then
        cover "error completion after a first piece" S.count > 0;
        S.failed := true;
        S.state := COMPLETE;
        queues[S.queue].reads := queues[S.queue].reads - 1;
      else
        assert S.count + packet.count <= REQUEST_BYTES "piece beyond its request";
        S.count := S.count + packet.count;
        S.data := packet.data;
        if packet.corrupt then
          S.corrupt := true;
        endif;
        if S.count = REQUEST_BYTES then
          S.state := COMPLETE;
          queues[S.queue].reads := queues[S.queue].reads - 1;
        endif;
      endif;
    endalias;
  endif;
end;

-- retirement in ring order; the transport unit keeps or drops the frame
ruleset lost : boolean do
  rule "retire head slot"
    link_up & ring_count() > 0 & slots[head % TAGS].state = COMPLETE
  ==>
  var s : slot_t; q : queue_t; f : frame_r;
  begin
    progress_step();
    s := head % TAGS;
    alias S : slots[s] do
      assert S.ring = head "slot retired out of allocation order";
      q := S.queue;
      cover "replayed frame dropped because an ACK already covered it"
        queues[q].mode = RUNNING & S.gen = queues[q].gen & S.replay = queues[q].replay
        & !in_window(q, S.psn);
      cover "frame of an older replay epoch dropped"
        queues[q].mode = RUNNING & S.gen = queues[q].gen & S.replay != queues[q].replay;
      cover "frame of a stopped queue retires ahead of a running queue"
        QUEUES = 1 | (queues[q].mode != RUNNING
                      & exists r : queue_t do queues[r].mode = RUNNING & in_rob(r) > 0 endexists);

      cover "closed frame retires after its queue stopped"
        FAULTS = 0 | FAULT_AT_START | (S.faulty & queues[q].mode != RUNNING);
      cover "cancelled frame carries an error completion"
        FAULTS = 0 | FAULT_AT_START | (S.faulty & S.failed & !isundefined(cancels[q].psn));
      cover "cancelled frame dropped after a replay moved the epoch"
        FAULTS = 0 | FAULT_AT_START | (S.faulty & !isundefined(cancels[q].psn)
                      & S.replay != queues[q].replay);

      cover "cancelled copy of the oldest frame ends an unsent replay"
        !COPY_FAULTS | FAULT_AT_START | (!isundefined(cancels[q].psn) & S.psn = cancels[q].psn
                        & S.replay = cancels[q].replay & queues[q].mode = RUNNING
                        & S.gen = queues[q].gen & S.replay = queues[q].replay
                        & S.psn = queues[q].base & queues[q].unsent);

      -- every frame that ends at the framer is compared with the cancel,
      -- ahead of the abort and of every other drop
      if !isundefined(cancels[q].psn) & (S.psn = cancels[q].psn | BUG_CANCEL_WITHOUT_LABEL)
         & (S.replay = cancels[q].replay | BUG_CANCEL_WITHOUT_EPOCH)
         & (!BUG_CANCEL_ONLY_SENT
            | (queues[q].mode = RUNNING & S.gen = queues[q].gen
               & S.replay = queues[q].replay)) then
        assert S.faulty "cancel dropped a frame other than the one it names";
        undefine cancels[q];

        -- no other copy of the oldest frame will come, so the replay is asked for again
        if queues[q].mode = RUNNING & S.gen = queues[q].gen & S.replay = queues[q].replay
           & S.psn = queues[q].base & queues[q].unsent & !BUG_CANCEL_KEEPS_UNSENT then
          queues[q].unsent := false;
        endif;
      elsif S.faulty & queues[q].mode = RUNNING & S.gen = queues[q].gen
            & S.replay = queues[q].replay then
        assert false "frame closed by a queue fault reached the wire";
      elsif queues[q].mode = RUNNING & S.gen = queues[q].gen & S.replay = queues[q].replay
         & in_window(q, S.psn) then
        if S.failed then
          cover "error completion stops its queue" true;
          stop_queue(q);
        else
          assert !S.corrupt "corrupted completion reached a frame";
          f.queue := q;
          f.gen := S.gen;
          f.psn := S.psn;
          f.serial := S.serial;
          f.frame := S.frame;
          f.data := S.data;
          f.corrupt := S.corrupt;
          if S.psn = queues[q].base & !BUG_TIMER_HELD_AFTER_COPY
             & (!BUG_UNSENT_ENDS_AT_COPY_ONLY | S.copy) then
            cover "commit of a new frame ends an unsent replay"
              queues[q].unsent & S.frame = queues[q].fresh - 1;
            queues[q].unsent := false;
          endif;
          if !lost then
            peer_receive(f);
          elsif CHECK_PROGRESS & isundefined(lost_wait[q]) then
            lost_wait[q] := 0;
            lost_psn[q] := S.psn;
          endif;
        endif;
      endif;
    endalias;
    undefine slots[s];
    slots[s].state := FREE;
    head := (head + 1) % (2*TAGS);
  end;
endruleset;

rule "ACK lost"
  ack_count > 0
==>
begin
  progress_step();
  pop_ack();
end;

-- ----------------------------------------------------------------------------
-- ACK receiver
-- ----------------------------------------------------------------------------

rule "adapter takes an ACK"
  ack_count > 0
==>
var a : ack_r; d : 0..PSN_MOD-1;
begin
  progress_step();
  a := acks[0];
  pop_ack();
  alias Q : queues[a.queue] do
    cover "ACK of an older generation ignored"
      STARTS = 1 | (Q.mode = RUNNING & a.gen != Q.gen);
    if Q.mode = RUNNING & a.gen = Q.gen then
      d := (a.psn + PSN_MOD - Q.base) % PSN_MOD;
      assert d <= Q.issued "ACK for a frame that was never sent";
      if d > 0 & !isundefined(lost_wait[a.queue])
         & (lost_psn[a.queue] + PSN_MOD - Q.base) % PSN_MOD < d then
        progress_end(a.queue);
      endif;
      if d > 0 then
        for i := 0 to WINDOW-1 do
          if i < d then
            undefine Q.points[(Q.base + i) % WINDOW];
            undefine Q.point_serials[(Q.base + i) % WINDOW];
          endif;
        endfor;
        cover "report of a frame taken out of the count"
          !COPY_FAULTS | FAULT_AT_START | d > Q.issued - Q.taken;
        Q.base := (Q.base + d) % PSN_MOD;
        Q.issued := Q.issued - d;
        if Q.taken > Q.issued then
          Q.taken := Q.issued;
        endif;
        if Q.next > d then
          Q.next := Q.next - d;
        else
          Q.next := 0;
        endif;
        Q.retries := 0;
        if RESTORE_BOUND then
          if Q.frames > d then
            Q.frames := Q.frames - d;
          else
            Q.frames := 0;
          endif;
          if Q.asked & !BUG_REPORTS_NOT_ADDED then
            Q.added := Q.added + d;
          endif;
        endif;
        cover "last frame acknowledged while a replay read is outstanding"
          Q.fresh = FRAMES & Q.issued = 0 & Q.reads > 0;
      elsif a.nak & BUG_NAK_CLEARS_COUNT then
        Q.retries := 0;
      endif;
      -- the unsent replay resends the NAK's PSN as well
      if a.nak & Q.issued > 0 & Q.unsent & !BUG_NAK_WHILE_UNSENT then
        cover "NAK while a replay is unsent asks for no replay" true;
      elsif a.nak & Q.issued > 0 then
        cover "NAK starts a replay" true;
        replay(a.queue);
      endif;
    elsif Q.mode = IDLE & a.gen = Q.gen then
      assert a.psn = Q.base "ACK beyond the last frame of an idle queue";
    endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- End state and properties
-- ----------------------------------------------------------------------------

rule "quiescent"
  quiescent()
==>
begin
end;

startstate
begin
  link_up := true;
  epoch := 0;
  downs := 0;
  crc_pending := false;
  bridge_credits := RX_ENTRIES;
  credit_return := 0;
  undefine bridge;
  undefine rx;
  rx_count := 0;
  head := 0;
  tail := 0;
  for s : slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  endfor;
  for q : queue_t do
    undefine queues[q];
    queues[q].mode := STOPPED;
    queues[q].starts := 0;
    queues[q].gen := 0;
    queues[q].serial := SERIALS - 1;
    queues[q].replay := 0;
    queues[q].reads := 0;
    queues[q].held := false;
    queues[q].asked := false;
  endfor;
  undefine acks;
  ack_count := 0;
  undefine peer;
  aliased := false;
  undefine lost_wait;
  undefine lost_psn;
  faults := 0;
  undefine cancels;
end;

assume "replay epochs never wrap onto a frame in the pipeline" !aliased;

invariant "cancel left set after its frame left the pipeline"
  forall q : queue_t do
    isundefined(cancels[q].psn)
    | exists s : slot_t do
        slots[s].state != FREE & slots[s].queue = q & slots[s].faulty
        & slots[s].psn = cancels[q].psn & slots[s].replay = cancels[q].replay
      endexists
  endforall;

invariant "replay request judged unfit while the queue runs"
  forall q : queue_t do
    !queues[q].asked | queues[q].mode != RUNNING
    | (queues[q].held & error_due(q)) | restore_fits(q)
  endforall;

invariant "read count matches the waiting slots"
  forall q : queue_t do queues[q].reads = waiting(q) endforall;

invariant "lost frame has its timer running or its oldest frame on the way"
  !CHECK_PROGRESS
  | forall q : queue_t do
      isundefined(lost_wait[q]) | queues[q].mode != RUNNING
      | timer_runs(q) | oldest_on_its_way(q)
      | (queues[q].held & error_due(q))
    endforall;

-- the state in which only the reads of the oldest record hold its status
cover "status waits for a read of its own work request while the next is walked"
  REQUESTS = 1 | RECORDS = 1
  | exists q : queue_t do
      queues[q].mode = RUNNING & queues[q].records > 0 & !queues[q].held
      & oldest_record(q) != queues[q].serial
      & (queues[q].issued = 0
         | queues[q].point_serials[queues[q].base % WINDOW] != oldest_record(q))
      & reads_outstanding(q, oldest_record(q))
    endexists;

-- The fault rule at a frame start fires only with FAULT_AT_START, so its
-- coverage is taken from the states, which every run visits.
cover "fault at a frame start held behind counted frames"
  !FAULT_AT_START
  | exists q : queue_t do
      queues[q].mode = RUNNING & queues[q].held & queues[q].next > queues[q].taken
    endexists;

cover "fault at a frame start first found in a replayed copy"
  !FAULT_AT_START | !COPY_FAULTS
  | exists q : queue_t do
      queues[q].mode = RUNNING & queues[q].held & queues[q].late
    endexists;

cover "fault at a frame start due to stop with later frames counted"
  !FAULT_AT_START | !COPY_FAULTS | BUG_HOLD_AT_FRAME_START | BUG_START_STOP_AT_FINDING
  | exists q : queue_t do
      queues[q].mode = RUNNING & queues[q].held & error_due(q)
      & queues[q].issued > queues[q].taken
    endexists;

-- The judge fires only with RESTORE_BOUND, and it is enabled in every state
-- with a request waiting, so its coverage is taken from those states.
cover "ACK taken between a replay request and its judge"
  !RESTORE_BOUND
  | exists q : queue_t do
      queues[q].asked & queues[q].mode = RUNNING & queues[q].added > 0
    endexists;

cover "replay request waits while a restore has frames to command again"
  !RESTORE_BOUND | !COPY_FAULTS
  | exists q : queue_t do
      queues[q].asked & queues[q].mode = RUNNING
      & queues[q].top != (queues[q].base + queues[q].next) % PSN_MOD
    endexists;

cover "replay request waits while a fault holds the queue"
  !RESTORE_BOUND | FAULTS = 0
  | exists q : queue_t do
      queues[q].asked & queues[q].mode = RUNNING & queues[q].held
    endexists;
