-- Bank pipeline of Getafe-IC, one clock edge per firing of the rule "clock"
--
-- Port 0 has two wave slots and port 1 one, the window two entries, and the tag array one
-- set of two ways shared by three lines. A rejected fetch is back in the merge stage five
-- cycles after its last send, and a slot may send its next fetch in the cycle after its
-- return is gathered. The top and the L2 take a miss and deliver its fill after any delay.
--
-- Cut down to finish in under five minutes, the model leaves out:
-- * a second slot on port 1, and more ports, entries, sets and ways;
-- * a second fetch from a slot that still waits in the bank (a core protocol error, which
--   the testbench's long_miss run covers);
-- * tag parity errors, rst_n, and the ring (invalidate-all and cut-off changes simply
--   arrive at any edge);
-- * a second invalidate-all while an entry that the first one made stale is still live;
-- * line contents beyond the line's name and whether the L2 read it before the last
--   invalidate-all (see data_t);
-- * a resend bound for port 0 slot 1, which is symmetric to slot 0.
--
-- Rules the model fixes where the plan leaves a choice:
-- * Cycles of a lookup allocated in merge cycle m: tag read m+1, compare m+2, data read m+3,
--   gather m+4. The entry's age is 0 at m+1. It accepts merges while its age is below the
--   cut-off and it is not gathering, so it always closes in its gather cycle.
-- * The slot table is written at the edge that ends the merge cycle and cleared at the edge
--   that ends the gather (or fill return) cycle. A slot is looked up as registered, so a
--   fetch from a slot whose return is gathered in the same cycle is rejected.
-- * An entry freed at the end of a cycle is allocatable from the next cycle on.
-- * A fill that transfers at the end of cycle f-1 holds allocation in merge cycles f and f+1.
--   It reads the tag row at f+1, picks the victim at f+2 (an invalid way, else the set's
--   round-robin way, which then advances), writes the tag and clears the victim's valid bit
--   at f+2, writes the data and sets the valid bit at f+3, and returns from the fill register
--   at f+4, the gather slot left free by the hold. Its entry accepts merges up to f+3.
--   A lookup that compared the old tag did so by f+1 and read its data by f+2.
-- * A fill is taken only while the fill register is empty.
-- * The miss register loads the lowest-numbered waiting miss, at the earliest one cycle
--   after its compare, and again at the edge at which its previous miss transfers.
-- * Invalidate-all at the end of cycle c clears every valid bit (also one being set at c)
--   and marks stale every entry live in cycle c that is still live after the edge. An entry
--   allocated in cycle c reads its tags after the clear, so it is not stale. A stale fill
--   skips the victim pick, tag write, data write and valid set, and still returns at f+4.
-- * Allocation needs a free entry and no fill holding it. A free entry is one free at the
--   start of the merge cycle, so an entry allocated in the previous cycle or gathering in
--   this one is not free. Round-robin, the pointer's port wins if it needs an entry, else
--   the other port, and the pointer moves past every winner. Other ports that need an entry
--   for the winner's line are taken into the new entry in the same cycle.
-- * Rejections are counted per port for one slot at a time (the first one rejected for want
--   of an entry or at a closing entry), up to two, and the count clears when that slot's
--   fetch is taken. With no reservation in force, the first port after the last holder whose
--   count stood at two before the cycle is granted one, in force from the next cycle. A grant
--   to a slot taken in the same cycle lapses at once. A reservation ends when its slot's
--   fetch is taken.
-- * While a reservation is in force, a cycle in which the reserved fetch needs an entry lets
--   only that fetch allocate. In any other cycle the ports allocate round-robin, but only
--   with at least two entries free (both, at this size). Once the reserved fetch has been
--   sent and not taken (window full, a fill holding allocation or its line's entry closing),
--   the reservation is closed from the next cycle and only that fetch may allocate until it
--   is taken.

const
  PORTS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  WAYS: 2;
  LINES: 3;
  -- rejections of one fetch while an entry is free; the last covers show each is reached
  LOST_LIMIT_0: 9;
  LOST_LIMIT_1: 5;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  age_t: 0..3;
  phase_t: 0..4;
  delay_t: 1..4;
  count_t: 0..2;

  -- Line data is the line's name and whether the L2 read it before the last invalidate-all.
  -- That flag is the data's version under the worst case, a code update just before every
  -- invalidate-all, so it shows every return of data that the invalidate should have retired.
  data_t: record
    line: line_t;
    pre: boolean;
  end;

  -- a fetch of one wave slot, as its port holds it
  fetch_state_t: enum { FETCH_IDLE, FETCH_SENT, FETCH_RETRY, FETCH_WAITING };
  fetch_t: record
    state: fetch_state_t;
    line: line_t;
    delay: delay_t;
    pre: boolean;
  end;

  entry_state_t: enum {
    ENTRY_FREE, ENTRY_LOOKUP, ENTRY_HIT, ENTRY_MISS, ENTRY_MISS_REG, ENTRY_MISS_SENT, ENTRY_FILL
  };
  -- data: line read at compare (hit), or what the L2 read when the miss was taken
  entry_rec: record
    state: entry_state_t;
    line: line_t;
    stale: boolean;
    age: age_t;
    way: way_t;
    data: data_t;
  end;

  slot_rec: record
    valid: boolean;
    entry: entry_t;
  end;

  way_rec: record
    valid: boolean;
    tag: line_t;
    data: data_t;
  end;

  fill_rec: record
    valid: boolean;
    entry: entry_t;
    phase: phase_t;
    way: way_t;
    data: data_t;
  end;

  decision_t: enum { DECIDE_NONE, DECIDE_TAKEN, DECIDE_SLOT_BUSY, DECIDE_CLOSING, DECIDE_NEEDS_ENTRY };

var
  -- ports
  fetch: array [port_t] of array [slot_t] of fetch_t;

  -- bank
  window: array [entry_t] of entry_rec;
  slot_table: array [port_t] of array [slot_t] of slot_rec;
  way: array [way_t] of way_rec;
  victim_pointer: way_t;
  fill: fill_rec;
  round_robin: port_t;
  reject_count: array [port_t] of count_t;
  reject_slot: array [port_t] of slot_t;
  reserved: boolean;
  reserved_port: port_t;
  reserved_slot: slot_t;
  reserve_closed: boolean;
  reserve_last: port_t;

  -- checks of bounded resends
  lost_0: 0..LOST_LIMIT_0;
  lost_1: 0..LOST_LIMIT_1;

-- helpers

function other(p: port_t): port_t;
begin
  return PORTS - 1 - p;
end;

function port_busy(p: port_t): boolean;
begin
  return exists s: slot_t do fetch[p][s].state = FETCH_SENT end;
end;

function miss_reg_busy(): boolean;
begin
  return exists e: entry_t do window[e].state = ENTRY_MISS_REG end;
end;

function stale_live(): boolean;
begin
  return exists e: entry_t do window[e].state != ENTRY_FREE & window[e].stale end;
end;

-- The ring can move the cut-off at any time, so in any cycle a lookup or hit entry may be
-- past it (cut). Gathering closes it anyway.
function accepts_merge(entry: entry_rec; fill_now: fill_rec; cut: boolean): boolean;
begin
  if entry.state = ENTRY_LOOKUP | entry.state = ENTRY_HIT then
    return !cut & entry.age < 3;
  elsif entry.state = ENTRY_FILL then
    return fill_now.phase < 4;
  else
    return true;
  endif;
end;

-- a fetch of this cycle meets entry e while it could still take merges
function cut_matters(e: entry_t): boolean;
begin
  if (window[e].state != ENTRY_LOOKUP & window[e].state != ENTRY_HIT) | window[e].stale then
    return false;
  endif;
  if window[e].age = 3 then
    return false;
  endif;
  for p: port_t do
    for s: slot_t do
      if fetch[p][s].state = FETCH_SENT then
        if fetch[p][s].line = window[e].line then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure free_entry(var entry: entry_rec);
begin
  entry.state := ENTRY_FREE;
  undefine entry.line;
  undefine entry.stale;
  undefine entry.age;
  undefine entry.way;
  undefine entry.data;
end;

procedure idle_fetch(var f: fetch_t);
begin
  f.state := FETCH_IDLE;
  undefine f.line;
  undefine f.delay;
  undefine f.pre;
end;

procedure clear_fill();
begin
  fill.valid := false;
  undefine fill.entry;
  undefine fill.phase;
  undefine fill.way;
  undefine fill.data;
end;

-- a line leaves the bank for every slot that waits on entry e
procedure deliver(e: entry_t; data: data_t; snapshot: array [port_t] of array [slot_t] of slot_rec);
begin
  for p: port_t do
    for s: slot_t do
      if snapshot[p][s].valid then
        if snapshot[p][s].entry = e then
          alias f: fetch[p][s] do
            if f.state != FETCH_WAITING then
              error "a return for a slot that waits on nothing";
            endif;
            if f.line != window[e].line | data.line != f.line then
              error "a slot got another line than it fetched";
            endif;
            if data.pre & !f.pre then
              error "a fetch taken after invalidate-all got data read before it";
            endif;
            idle_fetch(f);
          end;
          slot_table[p][s].valid := false;
          undefine slot_table[p][s].entry;
        endif;
      endif;
    endfor;
  endfor;
end;

startstate "reset"
begin
  for p: port_t do
    for s: slot_t do
      idle_fetch(fetch[p][s]);
      slot_table[p][s].valid := false;
      undefine slot_table[p][s].entry;
    endfor;
    reject_count[p] := 0;
    undefine reject_slot[p];
  endfor;
  for e: entry_t do
    free_entry(window[e]);
  endfor;
  for w: way_t do
    way[w].valid := false;
    undefine way[w].tag;
    undefine way[w].data;
  endfor;
  victim_pointer := 0;
  clear_fill();
  round_robin := 0;
  reserved := false;
  undefine reserved_port;
  undefine reserved_slot;
  reserve_closed := false;
  reserve_last := PORTS - 1;
  lost_0 := 0;
  lost_1 := 0;
end;

-- ports (port 1 uses slot 0 only)

ruleset p: port_t; s: slot_t; l: line_t do
  rule "port sends a fetch"
    (p = 0 | s = 0) & fetch[p][s].state = FETCH_IDLE & !port_busy(p)
  ==>
  begin
    fetch[p][s].state := FETCH_SENT;
    fetch[p][s].line := l;
    fetch[p][s].pre := false;
  end;
end;

-- clock edge

ruleset invalidate: boolean; miss_ready: boolean; fill_pick: entry_or_none_t;
        cut_0: boolean; cut_1: boolean do
  rule "clock"
    (fill_pick != ENTRIES -> (!fill.valid & window[fill_pick].state = ENTRY_MISS_SENT))
    & (miss_ready -> miss_reg_busy())
    & (invalidate -> !stale_live())
    & (cut_0 -> cut_matters(0)) & (cut_1 -> cut_matters(1))
  ==>
  var
    entry_now: array [entry_t] of entry_rec;
    slot_now: array [port_t] of array [slot_t] of slot_rec;
    way_now: array [way_t] of way_rec;
    fill_now: fill_rec;
    present: array [port_t] of boolean;
    in_slot: array [port_t] of slot_t;
    in_line: array [port_t] of line_t;
    decision: array [port_t] of decision_t;
    cut: array [entry_t] of boolean;
    target: array [port_t] of entry_t;
    entry_free: boolean;
    free_count: 0..ENTRIES;
    new_entry: entry_t;
    hold: boolean;
    winner: port_t;
    has_winner: boolean;
    reserved_needs: boolean;
    reserved_refused: boolean;
    round_open: boolean;
    pick: port_t;
    has_pick: boolean;
    hits: 0..WAYS;
    victim: way_t;
    found_invalid: boolean;
    tag_uses: 0..3;
    data_uses: 0..3;
    return_uses: 0..3;
    loaded: boolean;
    stale_now: boolean;
  begin
    cut[0] := cut_0;
    cut[1] := cut_1;
    entry_now := window;
    slot_now := slot_table;
    way_now := way;
    fill_now := fill;
    undefine target;
    undefine new_entry;
    undefine winner;
    undefine pick;
    undefine victim;

    -- merge inputs
    for p: port_t do
      present[p] := false;
      undefine in_slot[p];
      undefine in_line[p];
      for s: slot_t do
        if fetch[p][s].state = FETCH_SENT then
          present[p] := true;
          in_slot[p] := s;
          in_line[p] := fetch[p][s].line;
        endif;
      endfor;
    endfor;

    -- merge: match against the window
    entry_free := false;
    free_count := 0;
    for e: entry_t do
      if entry_now[e].state = ENTRY_FREE then
        free_count := free_count + 1;
        if !entry_free then
          entry_free := true;
          new_entry := e;
        endif;
      endif;
    endfor;
    hold := fill_now.valid & fill_now.phase <= 1;
    for p: port_t do
      decision[p] := DECIDE_NONE;
      if present[p] then
        if slot_now[p][in_slot[p]].valid then
          decision[p] := DECIDE_SLOT_BUSY;
        else
          decision[p] := DECIDE_NEEDS_ENTRY;
          for e: entry_t do
            if entry_now[e].state != ENTRY_FREE then
              if !entry_now[e].stale & entry_now[e].line = in_line[p] then
                if accepts_merge(entry_now[e], fill_now, cut[e]) then
                  decision[p] := DECIDE_TAKEN;
                  target[p] := e;
                else
                  decision[p] := DECIDE_CLOSING;
                endif;
              endif;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- merge: allocation
    reserved_needs := false;
    if reserved then
      if decision[reserved_port] = DECIDE_NEEDS_ENTRY then
        reserved_needs := in_slot[reserved_port] = reserved_slot;
      endif;
    endif;
    if reserved then
      round_open := !reserve_closed & free_count >= 2;
    else
      round_open := entry_free;
    endif;
    has_winner := false;
    if reserved_needs then
      if entry_free & !hold then
        has_winner := true;
        winner := reserved_port;
      endif;
    elsif round_open & !hold then
      if decision[round_robin] = DECIDE_NEEDS_ENTRY then
        has_winner := true;
        winner := round_robin;
      elsif decision[other(round_robin)] = DECIDE_NEEDS_ENTRY then
        has_winner := true;
        winner := other(round_robin);
      endif;
      if has_winner & reserved then
        cover "another fetch allocates while a reservation is in force" true;
      endif;
    endif;
    if has_winner then
      for p: port_t do
        if decision[p] = DECIDE_NEEDS_ENTRY & in_line[p] = in_line[winner] then
          decision[p] := DECIDE_TAKEN;
          target[p] := new_entry;
        endif;
      endfor;
      round_robin := other(winner);
    endif;
    reserved_refused := false;
    if reserved then
      if present[reserved_port] & in_slot[reserved_port] = reserved_slot then
        reserved_refused := decision[reserved_port] != DECIDE_TAKEN;
      endif;
    endif;

    -- merge: reservation grant, from the counts before this cycle
    has_pick := false;
    if !reserved then
      if reject_count[other(reserve_last)] = 2 then
        has_pick := true;
        pick := other(reserve_last);
      elsif reject_count[reserve_last] = 2 then
        has_pick := true;
        pick := reserve_last;
      endif;
    endif;

    -- merge: rejection counts and reservation end
    -- A port counts the rejections of one wave slot at a time, the first one rejected for want
    -- of an entry or at a closing entry, and the reservation names that slot. Counting the port
    -- as a whole let its newer fetches from other slots use up the reservation while the oldest
    -- kept losing.
    for p: port_t do
      if decision[p] = DECIDE_TAKEN then
        if reject_count[p] > 0 then
          if reject_slot[p] = in_slot[p] then
            reject_count[p] := 0;
            undefine reject_slot[p];
          endif;
        endif;
        if reserved then
          if reserved_port = p & reserved_slot = in_slot[p] then
            reserved := false;
            reserve_closed := false;
            undefine reserved_port;
            undefine reserved_slot;
          endif;
        endif;
      elsif decision[p] = DECIDE_NEEDS_ENTRY | decision[p] = DECIDE_CLOSING then
        if reject_count[p] = 0 then
          reject_count[p] := 1;
          reject_slot[p] := in_slot[p];
        elsif reject_slot[p] = in_slot[p] & reject_count[p] < 2 then
          reject_count[p] := reject_count[p] + 1;
        endif;
      endif;
    endfor;
    if has_pick then
      reserve_last := pick;
      if reject_count[pick] = 2 then
        reserved := true;
        reserved_port := pick;
        reserved_slot := reject_slot[pick];
      endif;
    endif;

    -- A reserved fetch sent and not taken closes allocation to everyone else. Otherwise other
    -- slots can create its line's entry again, or new misses and their fills hold the window,
    -- before each of its resends.
    if reserved_refused then
      if !reserve_closed then
        cover "a reservation closes after its fetch is refused" reserved_needs;
        cover "a reservation closes after its fetch meets a closing entry"
          decision[reserved_port] = DECIDE_CLOSING;
      endif;
      reserve_closed := true;
    endif;

    -- Resend bounds. A loss is any rejection of the fetch, closing-entry rejections included,
    -- in a cycle that starts with an entry free and no fill holding allocation. The count
    -- clears when the fetch is taken.
    if present[0] & in_slot[0] = 0 then
      if decision[0] = DECIDE_TAKEN then
        lost_0 := 0;
      elsif entry_free & !hold then
        if lost_0 = LOST_LIMIT_0 then
          error "a fetch of port 0 was rejected too often with an entry free";
        endif;
        lost_0 := lost_0 + 1;
      endif;
    endif;
    if present[1] then
      if decision[1] = DECIDE_TAKEN then
        lost_1 := 0;
      elsif entry_free & !hold then
        if lost_1 = LOST_LIMIT_1 then
          error "a fetch of port 1 was rejected too often with an entry free";
        endif;
        lost_1 := lost_1 + 1;
      endif;
    endif;

    -- SRAM and return register use in this cycle
    tag_uses := 0;
    data_uses := 0;
    return_uses := 0;

    -- lookup stages
    for e: entry_t do
      alias entry: window[e] do
        if entry_now[e].state = ENTRY_LOOKUP & entry_now[e].age = 0 then
          tag_uses := tag_uses + 1;
          entry.age := 1;
        elsif entry_now[e].state = ENTRY_LOOKUP & entry_now[e].age = 1 then
          hits := 0;
          for w: way_t do
            if way_now[w].valid then
              if way_now[w].tag = entry.line then
                hits := hits + 1;
                entry.way := w;
              endif;
            endif;
          endfor;
          if hits > 1 then
            error "a line hit in two ways";
          endif;
          if hits = 1 then
            -- the data SRAM is not written between compare and data read, so reading here is exact
            entry.state := ENTRY_HIT;
            entry.age := 2;
            entry.data := way_now[entry.way].data;
          else
            entry.state := ENTRY_MISS;
            undefine entry.age;
          endif;
        elsif entry_now[e].state = ENTRY_HIT & entry_now[e].age = 2 then
          data_uses := data_uses + 1;
          entry.age := 3;
        elsif entry_now[e].state = ENTRY_HIT & entry_now[e].age = 3 then
          return_uses := return_uses + 1;
          deliver(e, entry_now[e].data, slot_now);
          free_entry(entry);
        endif;
      end;
    endfor;

    -- fill install and return
    if fill_now.valid then
      stale_now := entry_now[fill_now.entry].stale;
      if fill_now.phase = 0 then
        fill.phase := 1;
      elsif fill_now.phase = 1 then
        tag_uses := tag_uses + 1;
        fill.phase := 2;
      elsif fill_now.phase = 2 then
        if !stale_now then
          tag_uses := tag_uses + 1;
          found_invalid := false;
          for w: way_t do
            if !way_now[w].valid & !found_invalid then
              found_invalid := true;
              victim := w;
            endif;
          endfor;
          if !found_invalid then
            victim := victim_pointer;
            victim_pointer := (victim_pointer + 1) % WAYS;
          endif;
          way[victim].valid := false;
          way[victim].tag := fill_now.data.line;
          undefine way[victim].data;
          fill.way := victim;
        endif;
        fill.phase := 3;
      elsif fill_now.phase = 3 then
        if !stale_now & !isundefined(fill_now.way) then
          data_uses := data_uses + 1;
          way[fill_now.way].data := fill_now.data;
          way[fill_now.way].valid := true;
        endif;
        fill.phase := 4;
      else
        return_uses := return_uses + 1;
        deliver(fill_now.entry, fill_now.data, slot_now);
        free_entry(window[fill_now.entry]);
        clear_fill();
      endif;
    endif;

    if tag_uses > 1 then
      error "two tag SRAM accesses in one cycle";
    endif;
    if data_uses > 1 then
      error "two data SRAM accesses in one cycle";
    endif;
    if return_uses > 1 then
      error "two returns in one cycle";
    endif;

    -- miss register
    loaded := false;
    for e: entry_t do
      if entry_now[e].state = ENTRY_MISS_REG & miss_ready then
        window[e].state := ENTRY_MISS_SENT;
        window[e].data.line := window[e].line;
        window[e].data.pre := false;
      endif;
    endfor;
    if miss_ready | !miss_reg_busy() then
      for e: entry_t do
        if entry_now[e].state = ENTRY_MISS & !loaded then
          window[e].state := ENTRY_MISS_REG;
          loaded := true;
        endif;
      endfor;
    endif;

    -- fill transfer
    if fill_pick != ENTRIES then
      fill.valid := true;
      fill.entry := fill_pick;
      fill.phase := 0;
      fill.data := window[fill_pick].data;
      window[fill_pick].state := ENTRY_FILL;
    endif;

    -- merge results
    if has_winner then
      alias entry: window[new_entry] do
        entry.state := ENTRY_LOOKUP;
        entry.line := in_line[winner];
        entry.stale := false;
        entry.age := 0;
      end;
    endif;
    for p: port_t do
      if present[p] then
        if decision[p] = DECIDE_TAKEN then
          slot_table[p][in_slot[p]].valid := true;
          slot_table[p][in_slot[p]].entry := target[p];
          fetch[p][in_slot[p]].state := FETCH_WAITING;
        else
          fetch[p][in_slot[p]].state := FETCH_RETRY;
          fetch[p][in_slot[p]].delay := 4;
        endif;
      endif;
    endfor;

    -- invalidate-all
    if invalidate then
      for w: way_t do
        way[w].valid := false;
        if !isundefined(way[w].data.line) then
          way[w].data.pre := true;
        endif;
      endfor;
      for e: entry_t do
        if entry_now[e].state != ENTRY_FREE & window[e].state != ENTRY_FREE then
          window[e].stale := true;
        endif;
        if window[e].state = ENTRY_HIT | window[e].state = ENTRY_MISS_SENT then
          window[e].data.pre := true;
        endif;
      endfor;
      if fill.valid then
        fill.data.pre := true;
      endif;
      for p: port_t do
        for s: slot_t do
          if fetch[p][s].state = FETCH_WAITING then
            fetch[p][s].pre := true;
          endif;
        endfor;
      endfor;
    endif;

    -- resends five cycles after the last try
    for p: port_t do
      for s: slot_t do
        if fetch[p][s].state = FETCH_RETRY & !(present[p] & in_slot[p] = s) then
          if fetch[p][s].delay = 1 then
            fetch[p][s].state := FETCH_SENT;
            undefine fetch[p][s].delay;
          else
            fetch[p][s].delay := fetch[p][s].delay - 1;
          endif;
        endif;
      endfor;
    endfor;

    -- tags and data of invalid ways are never read again, except the way being installed
    for w: way_t do
      if !way[w].valid & !(fill.valid & !isundefined(fill.way) & fill.way = w) then
        undefine way[w].tag;
        undefine way[w].data;
      endif;
    endfor;
  end;
end;

-- checks

invariant "a line has at most one live entry that is not stale"
  forall e: entry_t do forall f: entry_t do
    (e != f & window[e].state != ENTRY_FREE & window[f].state != ENTRY_FREE)
      -> (window[e].stale | window[f].stale | window[e].line != window[f].line)
  end end;

invariant "a line is valid in at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].tag != way[w].tag
  end end;

invariant "a valid way holds its own line, read after the last invalidate-all"
  forall w: way_t do
    way[w].valid -> (way[w].data.line = way[w].tag & !way[w].data.pre)
  end;

invariant "a slot waits in the bank exactly when its port holds it as taken"
  forall p: port_t do forall s: slot_t do
    slot_table[p][s].valid = (fetch[p][s].state = FETCH_WAITING)
  end end;

invariant "a waiting slot names a live entry of its line"
  forall p: port_t do forall s: slot_t do
    slot_table[p][s].valid ->
      (window[slot_table[p][s].entry].state != ENTRY_FREE
       & window[slot_table[p][s].entry].line = fetch[p][s].line)
  end end;

invariant "a live entry has a waiting slot"
  forall e: entry_t do
    window[e].state != ENTRY_FREE ->
      exists p: port_t do exists s: slot_t do
        slot_table[p][s].valid & slot_table[p][s].entry = e
      end end
  end;

-- Rumur asks only that an all-idle state stays reachable from every state. The cores can
-- always stop sending, so this finds a deadlock but not a fetch that loses for ever while
-- others keep sending. The resend bounds catch that.
liveness "every fetch returns"
  forall p: port_t do forall s: slot_t do fetch[p][s].state = FETCH_IDLE end end;

-- cases the run must reach

cover "two ports allocate one line in one cycle"
  exists e: entry_t do
    window[e].state = ENTRY_LOOKUP & window[e].age = 0
    & slot_table[0][0].valid & slot_table[0][0].entry = e
    & slot_table[1][0].valid & slot_table[1][0].entry = e
  end;

cover "a fetch merged into an entry that waits on a miss"
  exists e: entry_t do
    window[e].state = ENTRY_MISS_SENT
    & exists s: slot_t do slot_table[0][s].valid & slot_table[0][s].entry = e end
    & slot_table[1][0].valid & slot_table[1][0].entry = e
  end;

cover "a fetch is resent while its line's entry is still live"
  exists p: port_t do exists s: slot_t do
    fetch[p][s].state = FETCH_RETRY
    & exists e: entry_t do
        window[e].state != ENTRY_FREE & !window[e].stale & window[e].line = fetch[p][s].line
      end
  end end;

cover "a reservation stands while its fetch waits for a resend"
  reserved & fetch[reserved_port][reserved_slot].state = FETCH_RETRY;

cover "a fetch is resent while the window is full"
  (forall e: entry_t do window[e].state != ENTRY_FREE end)
  & exists s: slot_t do fetch[0][s].state = FETCH_RETRY end;

cover "a fetch meets a fill that holds allocation"
  fill.valid & fill.phase <= 1 & exists p: port_t do port_busy(p) end;

cover "a fill evicts a valid line"
  fill.valid & fill.phase = 2 & way[0].valid & way[1].valid & !window[fill.entry].stale;

cover "a hit on the victim's old line reads its data before the fill writes it"
  fill.valid & fill.phase = 3 & !isundefined(fill.way)
  & exists e: entry_t do window[e].state = ENTRY_HIT & window[e].age = 3 & window[e].way = fill.way end;

cover "a stale and a fresh entry hold one line"
  window[0].state != ENTRY_FREE & window[1].state != ENTRY_FREE
  & window[0].line = window[1].line & window[0].stale != window[1].stale;

cover "invalidate-all lands between the tag write and the valid set of a fill"
  fill.valid & fill.phase = 3 & !isundefined(fill.way) & window[fill.entry].stale;

cover "data read before invalidate-all is about to return"
  exists e: entry_t do window[e].state = ENTRY_HIT & window[e].age = 3 & window[e].data.pre end;

cover "a fetch of port 0 lost as often as its limit allows"
  lost_0 = LOST_LIMIT_0;

cover "a fetch of port 1 lost as often as its limit allows"
  lost_1 = LOST_LIMIT_1;
