-- ============================================================================
-- rob_slots.m : ROB slot table and tag ring, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS       : 4;
  WORDS       : 2;     -- words of a slot
  WORD_BYTES  : 2;
  SLOT_BYTES  : 4;     -- WORDS x WORD_BYTES
  EPOCHS      : 2;
  LINK_DOWNS  : 2;

  -- broken variants, one at a time
  BUG_COMPLETE_ON_LAST_PIECE  : false;
  BUG_EVENT_BEFORE_LAST_WRITE : false;
  BUG_ERROR_NOT_COMPLETING    : false;
  BUG_FLUSH_KEEPS_EPOCH       : false;
  BUG_ROUTER_NOT_FLUSHED      : false;
  BUG_FREE_AFTER_FLUSH        : false;
  BUG_ROUTER_IGNORES_EPOCH    : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slot_t   : 0..SLOTS-1;
  ring_t   : 0..2*SLOTS-1;
  byte_t   : 0..SLOT_BYTES-1;
  word_t   : 0..WORDS-1;
  length_t : 1..SLOT_BYTES;
  count_t  : 0..SLOT_BYTES;
  epoch_t  : 0..EPOCHS-1;
  state_t  : enum { FREE, OPEN, COMPLETE };
  piece_t  : enum { WHOLE, HEAD, TAIL };

  -- ghost identity of one allocation, kept apart from the design's epoch
  owner_r : record
    flush : 0..LINK_DOWNS;
    ring  : ring_t;
  end;

  slot_r : record
    state  : state_t;
    start  : byte_t;
    length : length_t;
    count  : count_t;
    failed : boolean;
    owner  : owner_r;
  end;

  -- bytes the bridge still owes for one tag, always contiguous
  request_r : record
    low   : byte_t;
    high  : byte_t;
    final : byte_t;
    split : boolean;
    owner : owner_r;
  end;

  piece_r : record
    epoch  : epoch_t;
    slot   : slot_t;
    first  : byte_t;
    last   : byte_t;
    final  : boolean;     -- holds the request's last byte
    failed : boolean;
    owner  : owner_r;
  end;

  router_r : record
    piece : piece_r;
    word  : word_t;
  end;

  event_r : record
    slot   : slot_t;
    bytes  : count_t;
    final  : boolean;
    failed : boolean;
    owner  : owner_r;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  link_up       : boolean;
  epoch         : epoch_t;
  downs         : 0..LINK_DOWNS;

  -- splitter
  tail          : ring_t;
  split_head    : ring_t;

  bridge        : array [epoch_t] of array [slot_t] of request_r;

  -- completion router
  router        : router_r;
  router_busy   : boolean;
  pending       : event_r;
  pending_valid : boolean;

  -- ROB
  slots         : array [slot_t] of slot_r;
  ram           : array [slot_t] of array [byte_t] of owner_r;   -- ghost
  head          : ring_t;
  retiring      : boolean;
  word          : word_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- request shape by ring position: a whole slot, a request across the word
-- boundary, or a short one in word 1
function shape_start(r : ring_t) : byte_t;
begin
  switch r % 3
    case 0: return 0;
    case 1: return 1;
    else    return 2;
  endswitch;
end;

function shape_length(r : ring_t) : length_t;
begin
  switch r % 3
    case 0: return 4;
    case 1: return 2;
    else    return 1;
  endswitch;
end;

function first_word(s : slot_t) : word_t;
begin
  return slots[s].start / WORD_BYTES;
end;

function last_word(s : slot_t) : word_t;
begin
  return (slots[s].start + slots[s].length - 1) / WORD_BYTES;
end;

function piece_ends() : boolean;
begin
  return router.piece.failed | router.word = router.piece.last / WORD_BYTES;
end;

function in_use() : 0..SLOTS;
begin
  return (tail + 2*SLOTS - split_head) % (2*SLOTS);
end;

-- the bridge must not answer a tag after the epoch field has wrapped
function epoch_idle(e : epoch_t) : boolean;
begin
  return forall s : slot_t do isundefined(bridge[e][s].low) endforall;
end;

function same_owner(a : owner_r; b : owner_r) : boolean;
begin
  return a.flush = b.flush & a.ring = b.ring;
end;

function open_slots() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].state != FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure flush();
begin
  for s : slot_t do
    undefine slots[s];
    slots[s].state := FREE;
  endfor;
  undefine ram;
  head := 0;
  retiring := false;
  undefine word;
  tail := 0;
  split_head := 0;
end;

-- ----------------------------------------------------------------------------
-- Bridge
-- ----------------------------------------------------------------------------

-- the router takes the next RX FIFO entry; a request comes back whole or in
-- two pieces cut after its first byte, either piece first
ruleset e : epoch_t; s : slot_t; part : piece_t do
  rule "router takes a completion piece"
    link_up & !router_busy & !isundefined(bridge[e][s].low)
    & (part = WHOLE
       | (e = epoch & !bridge[e][s].split & bridge[e][s].low < bridge[e][s].high))
  ==>
  var first : byte_t; last : byte_t;
  begin
    alias B : bridge[e][s] do
      first := B.low;
      last := B.high;
      switch part
        case HEAD: last := B.low;
        case TAIL: first := B.low + 1;
      endswitch;
      if e = epoch | BUG_ROUTER_IGNORES_EPOCH then
        router.piece.epoch := e;
        router.piece.slot := s;
        router.piece.first := first;
        router.piece.last := last;
        router.piece.final := last = B.final;
        router.piece.failed := false;
        router.piece.owner := B.owner;
        router.word := first / WORD_BYTES;
        router_busy := true;
      else
        cover "late piece of an older epoch discarded" true;
      endif;
      if first = B.low & last = B.high then
        undefine bridge[e][s];
      elsif first = B.low then
        B.low := last + 1;
        B.split := true;
      else
        B.high := first - 1;
        B.split := true;
      endif;
    endalias;
  end;
endruleset;

ruleset s : slot_t do
  rule "router takes an error completion"
    link_up & !router_busy & !isundefined(bridge[epoch][s].low)
  ==>
  begin
    router.piece.epoch := epoch;
    router.piece.slot := s;
    router.piece.final := true;
    router.piece.failed := true;
    router.piece.owner := bridge[epoch][s].owner;
    router_busy := true;
    undefine bridge[epoch][s];
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

-- link: 0 nothing, 1 link down (or retrain while down), 2 link down with
-- the bridge still owing its answer for slot 0, the first slot reused
ruleset issue : boolean; stall : boolean; late : boolean; ready : boolean;
        link : 0..2 do
  rule "clock"
    (!issue | (link_up & link = 0 & in_use() < SLOTS))
    & (link = 0 | (!link_up & link = 1)
       | (link_up & downs < LINK_DOWNS & epoch_idle((epoch + 1) % EPOCHS)
          & (link = 1 | !isundefined(bridge[epoch][0].low))))
    & (!stall | router_busy)
    & (!late | (router_busy & !stall & piece_ends()))
    & (!ready | slots[head % SLOTS].state = COMPLETE)
  ==>
  var
    link_event   : boolean;
    write_valid  : boolean;
    write_slot   : slot_t;
    write_word   : word_t;
    write_owner  : owner_r;
    write_first  : byte_t;
    write_last   : byte_t;
    event_valid  : boolean;
    event        : event_r;
    next_pending : event_r;
    next_valid   : boolean;
    ends         : boolean;
    signal       : boolean;
    retire_valid : boolean;
    retire_slot  : slot_t;
    retire_word  : word_t;
    retire_last  : boolean;
    alloc_valid  : boolean;
    old          : epoch_t;
    s            : slot_t;
  begin
    link_event := link != 0;

    -- router outputs
    write_valid := false;
    event_valid := false;
    next_valid := false;
    ends := false;
    undefine next_pending;
    if pending_valid then
      event_valid := true;
      event := pending;
    endif;
    if router_busy & !stall then
      alias P : router.piece do
        if P.failed then
          ends := true;
        else
          write_valid := true;
          write_slot := P.slot;
          write_word := router.word;
          write_owner := P.owner;
          write_first := P.first;
          write_last := P.last;
          if write_first < router.word * WORD_BYTES then
            write_first := router.word * WORD_BYTES;
          endif;
          if write_last > router.word * WORD_BYTES + WORD_BYTES - 1 then
            write_last := router.word * WORD_BYTES + WORD_BYTES - 1;
          endif;
          ends := router.word = P.last / WORD_BYTES;
        endif;
        signal := ends;
        if BUG_EVENT_BEFORE_LAST_WRITE & !P.failed then
          signal := router.word = P.first / WORD_BYTES;
        endif;
        if signal then
          next_pending.slot := P.slot;
          next_pending.final := P.final;
          next_pending.failed := P.failed;
          next_pending.owner := P.owner;
          if P.failed then
            next_pending.bytes := 0;
          else
            next_pending.bytes := P.last - P.first + 1;
          endif;
          if late | event_valid then
            next_valid := true;
          else
            cover "piece event in the cycle of its last write" write_valid;
            event_valid := true;
            event := next_pending;
            undefine next_pending;
          endif;
        endif;
      endalias;
    endif;
    cover "piece event with the next piece's first write"
      pending_valid & write_valid & router.piece.slot != pending.slot;

    -- retirement
    s := head % SLOTS;
    retire_valid := link_up & ready & slots[s].state = COMPLETE;
    if retire_valid then
      retire_slot := s;
      if retiring then
        retire_word := word;
      else
        retire_word := first_word(s);
      endif;
      retire_last := retire_word = last_word(s);
      cover "next slot complete when the head slot's last word retires"
        retire_last & slots[(head + 1) % SLOTS].state = COMPLETE;
    endif;
    cover "packer stalls in the middle of a slot"
      !ready & retiring;

    -- splitter issue
    alloc_valid := issue;
    cover "tag ring full" link_up & in_use() = SLOTS;

    if link_up & link_event then
      -- link down has priority over every other update of the cycle
      cover "link down in the middle of a slot's retirement" retiring;
      cover "link down with a piece half written" router_busy & !router.piece.failed
        & router.word > router.piece.first / WORD_BYTES;
      downs := downs + 1;
      old := epoch;
      if !BUG_FLUSH_KEEPS_EPOCH then
        epoch := (epoch + 1) % EPOCHS;
      endif;
      link_up := false;
      flush();
      for k : slot_t do
        if link = 1 | k != 0 then
          undefine bridge[old][k];
        endif;
      endfor;
      if BUG_FREE_AFTER_FLUSH & retire_valid & retire_last then
        split_head := 1;
      endif;
      if BUG_ROUTER_NOT_FLUSHED then
        if router_busy & !stall & !ends then
          router.word := router.word + 1;
        endif;
        if router_busy & !stall & ends then
          router_busy := false;
          undefine router;
        endif;
        pending_valid := next_valid;
        pending := next_pending;
      else
        router_busy := false;
        undefine router;
        pending_valid := false;
        undefine pending;
      endif;

    else
      if !link_up & link_event then
        link_up := true;
      endif;

      -- ROB writes
      if write_valid then
        alias S : slots[write_slot] do
          assert S.state = OPEN "write into a slot that is not waiting for data";
          assert same_owner(S.owner, write_owner) "write into a slot it does not belong to";
          cover "second piece writes a word the first piece wrote"
            exists b : byte_t do
              b / WORD_BYTES = write_word & !isundefined(ram[write_slot][b].ring)
            endexists;
          for b : byte_t do
            if b >= write_first & b <= write_last then
              ram[write_slot][b] := write_owner;
            endif;
          endfor;
        endalias;
      endif;

      -- ROB piece events
      if event_valid then
        alias S : slots[event.slot] do
          assert S.state = OPEN "completion event for a slot with no outstanding request";
          assert same_owner(S.owner, event.owner) "completion event for a slot it does not belong to";
          if event.failed then
            cover "error completion after a first piece" S.count > 0;
            S.failed := true;
            if !BUG_ERROR_NOT_COMPLETING then
              S.state := COMPLETE;
            endif;
          else
            assert S.count + event.bytes <= S.length "piece beyond its request";
            S.count := S.count + event.bytes;
            if S.count = S.length | (BUG_COMPLETE_ON_LAST_PIECE & event.final) then
              S.state := COMPLETE;
            endif;
          endif;
        endalias;
      endif;

      -- retirement, one word a cycle in allocation order
      if retire_valid then
        alias S : slots[retire_slot] do
          assert S.owner.ring = head & S.owner.flush = downs
            "slot retired out of allocation order or from an older epoch";
          if !S.failed then
            for b : byte_t do
              if b / WORD_BYTES = retire_word & b >= S.start & b < S.start + S.length then
                assert !isundefined(ram[retire_slot][b].ring)
                       & same_owner(ram[retire_slot][b], S.owner)
                  "retired byte was not written for this slot in this epoch";
              endif;
            endfor;
          endif;
          if retire_last then
            undefine slots[retire_slot];
            slots[retire_slot].state := FREE;
            undefine ram[retire_slot];
            head := (head + 1) % (2*SLOTS);
            retiring := false;
            undefine word;
            -- retire_free
            split_head := (split_head + 1) % (2*SLOTS);
          else
            word := retire_word + 1;
            retiring := true;
          endif;
        endalias;
      endif;

      -- allocation
      if alloc_valid then
        s := tail % SLOTS;
        assert slots[s].state = FREE "allocation into a slot that is still owned";
        assert isundefined(bridge[epoch][s].low) "tag issued twice in one epoch";
        slots[s].state := OPEN;
        slots[s].start := shape_start(tail);
        slots[s].length := shape_length(tail);
        slots[s].count := 0;
        slots[s].failed := false;
        slots[s].owner.flush := downs;
        slots[s].owner.ring := tail;
        bridge[epoch][s].low := shape_start(tail);
        bridge[epoch][s].high := shape_start(tail) + shape_length(tail) - 1;
        bridge[epoch][s].final := bridge[epoch][s].high;
        bridge[epoch][s].split := false;
        bridge[epoch][s].owner := slots[s].owner;
        tail := (tail + 1) % (2*SLOTS);
      endif;

      -- router registers
      if router_busy & !stall then
        if ends then
          router_busy := false;
          undefine router;
        else
          router.word := router.word + 1;
        endif;
      endif;
      pending_valid := next_valid;
      pending := next_pending;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start state and properties
-- ----------------------------------------------------------------------------

startstate
begin
  link_up := true;
  epoch := 0;
  downs := 0;
  undefine bridge;
  undefine router;
  router_busy := false;
  undefine pending;
  pending_valid := false;
  undefine slots;
  flush();
end;

invariant "splitter and ROB agree on the ring"
  split_head = head;

invariant "slots in use match the ring"
  open_slots() = in_use();

invariant "link down leaves every slot empty and the ring reset"
  link_up | (open_slots() = 0 & head = 0 & tail = 0);
