const
  LINES : 3;
  TAGS : 2;
  WORDS : 2;
  BYTES : 2;                             -- bytes a word
  QUEUE : 2;                             -- ingress entries, and credits
  ELEMENTS : 4;                          -- elements a run
  PRESSURE : 1;                          -- oldest open line drains while fewer lines are free
  RECHECK_WRITES : 1;                    -- earlier writes before a line can fill (WORDS - 1)
  STALE : 5;                             -- data of an earlier occupant (ELEMENTS + 1)
  FLUSH_BOUND : 16;                      -- edges a flush may take while L2 is ready

  -- When set, a miss takes f1 whenever the previous cycle allocated.
  BUG_ALLOC : false;

  -- When set, a hit reads the mask macro even when its predecessor in
  -- stage 6 writes the same line.
  BUG_FORWARD : false;

  -- When set, DRAIN_TIMEOUT is 0, which turns draining by age off from
  -- release 1.4. The oldest open line is then never offered as aged.
  TIMEOUT_OFF : false;

type
  line_t : 0..LINES-1;
  line_option_t : 0..LINES;              -- LINES stands for none
  tag_t : scalarset(TAGS);
  word_t : 0..WORDS-1;
  byte_t : scalarset(BYTES);
  id_t : 0..STALE;                       -- arrival order, 0 for none
  enables_t : array [byte_t] of boolean;

  mask_t : array [word_t] of array [byte_t] of boolean;
  image_t : array [word_t] of array [byte_t] of id_t;

  element_t : record
    id : id_t;
    tag : tag_t;
    word : word_t;
    enables : enables_t;
  end;

  stage5_t : record
    valid : boolean;
    element : element_t;
    line : line_t;
    allocate : boolean;
  end;

  stage6_t : record
    valid : boolean;
    element : element_t;
    line : line_t;
    allocate : boolean;
    known : boolean;
    mask : mask_t;                       -- accumulated mask, defined when known
  end;

  line_state_t : record
    valid : boolean;
    open : boolean;
    full : boolean;
    recheck : boolean;
    writes : 0..WORDS;                   -- saturates
    tag : tag_t;
  end;

  read_t : record
    valid : boolean;
    tag : tag_t;
    mask : mask_t;
    data : image_t;
  end;

  beat_t : record
    valid : boolean;
    tag : tag_t;
    word : word_t;
    mask : array [byte_t] of boolean;
    data : array [byte_t] of id_t;
  end;

  recheck_t : record
    valid : boolean;
    line : line_t;
    full : boolean;
  end;

var
  -- TOP SIDE
  credit : 0..QUEUE;
  next_id : 0..ELEMENTS;
  flush_req : boolean;                   -- ctl_flush_req as registered in the slice
  flush_wait : 0..FLUSH_BOUND;           -- edges of the flush so far, L2 ready
  reference : array [tag_t] of image_t;  -- last writer of every byte in arrival order
  l2 : array [tag_t] of image_t;

  -- INGRESS
  queue : array [0..QUEUE-1] of element_t;
  queue_count : 0..QUEUE;
  ing_credit : boolean;

  -- CAM AND LINE STATE
  line : array [line_t] of line_state_t;
  order : array [0..LINES-1] of line_t;  -- valid lines, oldest first
  order_count : 0..LINES;
  f0 : line_option_t;
  f1 : line_option_t;
  last_allocated : line_option_t;

  -- MERGE
  stage5 : stage5_t;
  stage6 : stage6_t;
  recheck : recheck_t;

  -- DRAIN
  took : boolean;                        -- a line was taken at the last edge
  taken : array [0..LINES-1] of line_t;
  taken_count : 0..LINES;
  read : read_t;
  release : line_option_t;               -- freed at the next edge
  output : beat_t;                       -- l2_ valid, addr, data, mask
  second : beat_t;                       -- beat 1 buffer
  flush_done : boolean;

  -- STAGING MACROS
  mask_macro : array [line_t] of mask_t;
  data_macro : array [line_t] of image_t;


-- HELPERS

function all_set(mask : mask_t) : boolean;
begin
  return forall w : word_t do forall b : byte_t do mask[w][b] end end;
end;

function free_count() : 0..LINES;
var
  n : 0..LINES;
begin
  n := 0;
  for l : line_t do
    if !line[l].valid then n := n + 1; end;
  end;
  return n;
end;

function holds(l : line_t) : boolean;
begin
  return (stage5.valid & stage5.line = l) | (stage6.valid & stage6.line = l);
end;

function slice_empty() : boolean;
begin
  return queue_count = 0 & !stage5.valid & !stage6.valid & !read.valid
       & !output.valid & !second.valid
       & forall l : line_t do !line[l].valid end;
end;

function memory_settled() : boolean;
begin
  return forall t : tag_t do forall w : word_t do forall b : byte_t do
           l2[t][w][b] = reference[t][w][b]
         end end end;
end;

procedure clear_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.tag;
  undefine beat.word;
  undefine beat.mask;
  undefine beat.data;
end;

procedure reset_all();
begin
  credit := QUEUE;
  next_id := 0;
  flush_req := false;
  flush_wait := 0;
  for t : tag_t do
    for w : word_t do for b : byte_t do
      reference[t][w][b] := 0;
      l2[t][w][b] := 0;
    end; end;
  end;

  undefine queue;
  queue_count := 0;
  ing_credit := false;

  for l : line_t do
    line[l].valid := false;
    line[l].open := false;
    line[l].full := false;
    line[l].recheck := false;
    undefine line[l].writes;
    undefine line[l].tag;
  end;
  undefine order;
  order_count := 0;
  f0 := 0;
  f1 := 1;
  last_allocated := LINES;

  undefine stage5;
  stage5.valid := false;
  undefine stage6;
  stage6.valid := false;
  undefine recheck;
  recheck.valid := false;

  took := false;
  undefine taken;
  taken_count := 0;
  undefine read;
  read.valid := false;
  release := LINES;
  clear_beat(output);
  clear_beat(second);
  flush_done := false;

  -- Macro contents after power-up are unknown. Every mask bit starts set so
  -- that a read of an old mask is seen.
  for l : line_t do
    for w : word_t do for b : byte_t do
      mask_macro[l][w][b] := true;
      data_macro[l][w][b] := STALE;
    end; end;
  end;
end;

startstate "reset"
begin
  reset_all();
end;


-- ONE CLOCK EDGE

-- Every decision of the cycle is made first, from the registers as they
-- stand before the edge. The registers are then updated in place from those
-- decisions, so that no update sees another one of the same edge.
procedure edge(arrive : boolean; incoming : element_t; ready : boolean;
               aged : boolean; toggle : boolean);
var
  hit : boolean;
  hit_line : line_t;
  choice : line_option_t;
  pop : boolean;
  pair0 : line_option_t;
  pair1 : line_option_t;
  drain_read : boolean;
  drain_line : line_t;
  hit_read : boolean;
  recheck_read : boolean;
  recheck_line : line_t;
  after : stage6_t;
  result : recheck_t;
  drained : read_t;
  take : line_option_t;
  position : 0..LINES;
begin
  -- CAM SEARCH AND ALLOCATION

  hit := false;
  choice := LINES;
  if queue_count > 0 then
    for l : line_t do
      if line[l].valid & line[l].open & line[l].tag = queue[0].tag then
        if hit then
          error "two open lines hold one tag";
        end;
        hit := true;
        hit_line := l;
      end;
    end;

    if !hit then
      if BUG_ALLOC then
        if last_allocated != LINES then
          choice := f1;
        else
          choice := f0;
        end;
      else
        if f0 != LINES & f0 != last_allocated then
          choice := f0;
        elsif f0 != LINES & f0 = last_allocated then
          choice := f1;
        end;
      end;
      cover "miss takes f1" choice != LINES & choice = f1;
      cover "miss stalls" choice = LINES;
      cover "miss opens a second line for a tag"
        exists l : line_t do line[l].valid & line[l].tag = queue[0].tag end;
      if choice != LINES then
        if line[choice].valid then
          error "line allocated twice while valid";
        end;
      end;
    end;
  end;
  pop := hit | choice != LINES;

  pair0 := LINES;
  pair1 := LINES;
  for l := LINES-1 to 0 by -1 do
    if !line[l].valid then
      pair1 := pair0;
      pair0 := l;
    end;
  end;


  -- MASK READ PORT: DRAIN, HIT, RECHECK

  drain_read := false;
  if taken_count > 0 then
    drain_line := taken[0];
    drain_read := !holds(drain_line) & !read.valid;
  end;
  cover "drain waits for a write in flight" taken_count > 0 & holds(taken[0]);

  hit_read := false;
  if stage5.valid & !stage5.allocate then
    hit_read := BUG_FORWARD | !(stage6.valid & stage6.line = stage5.line);
  end;
  cover "drain wins the mask port over a hit" hit_read & drain_read;
  hit_read := hit_read & !drain_read;
  cover "hit reads the mask macro" hit_read;

  recheck_read := false;
  if !drain_read & !hit_read & !recheck.valid then
    for l := LINES-1 to 0 by -1 do
      if line[l].valid & line[l].open & line[l].recheck & !holds(l) then
        recheck_read := true;
        recheck_line := l;
      end;
    end;
  end;

  -- a macro never reads an address at the edge that writes it
  if stage6.valid then
    if (drain_read & drain_line = stage6.line)
     | (hit_read & stage5.line = stage6.line)
     | (recheck_read & recheck_line = stage6.line) then
      error "mask macro read and written at one address in one edge";
    end;
  end;


  -- ACCUMULATED MASK INTO STAGE 6

  undefine after;
  after.valid := false;
  if stage5.valid then
    after.valid := true;
    after.element := stage5.element;
    after.line := stage5.line;
    after.allocate := stage5.allocate;
    alias e : stage5.element; m : after.mask do
      if stage5.allocate then
        after.known := true;
        for w : word_t do for b : byte_t do
          m[w][b] := w = e.word & e.enables[b];
        end; end;
      elsif !BUG_FORWARD & stage6.valid & stage6.line = stage5.line then
        after.known := stage6.known;
        cover "hit takes the forwarded mask" stage6.known;
        cover "hit follows a predecessor whose mask is unknown" !stage6.known;
        if stage6.known then
          m := stage6.mask;
          for b : byte_t do
            if e.enables[b] then m[e.word][b] := true; end;
          end;
        end;
      elsif hit_read then
        after.known := true;
        for w : word_t do for b : byte_t do
          if mask_macro[stage5.line][w][b] & data_macro[stage5.line][w][b] = STALE then
            error "hit read a mask bit of an earlier occupant";
          end;
          m[w][b] := mask_macro[stage5.line][w][b] | (w = e.word & e.enables[b]);
        end; end;
      else
        after.known := false;
      end;
    end;
  end;


  -- RECHECK AND DRAIN READS

  undefine result;
  result.valid := false;
  if recheck_read then
    cover "recheck reads a line" true;
    result.valid := true;
    result.line := recheck_line;
    result.full := true;
    for w : word_t do for b : byte_t do
      if mask_macro[recheck_line][w][b] & data_macro[recheck_line][w][b] = STALE then
        error "recheck read a mask bit of an earlier occupant";
      end;
      if !mask_macro[recheck_line][w][b] then
        result.full := false;
      end;
    end; end;
  end;

  undefine drained;
  drained.valid := false;
  if drain_read then
    drained.valid := true;
    drained.tag := line[drain_line].tag;
    drained.mask := mask_macro[drain_line];
    for w : word_t do for b : byte_t do
      if mask_macro[drain_line][w][b] then
        if data_macro[drain_line][w][b] = STALE then
          error "drain read a byte of an earlier occupant";
        end;
        drained.data[w][b] := data_macro[drain_line][w][b];
      end;
    end; end;
  end;


  -- DRAIN TAKE: FULL FIRST, THEN THE OLDEST OPEN LINE

  take := LINES;
  if !took then
    for l := LINES-1 to 0 by -1 do
      if line[l].valid & line[l].open & line[l].full then
        take := l;
      end;
    end;
    if take = LINES & (aged | free_count() < PRESSURE | flush_req) then
      for i := LINES-1 to 0 by -1 do
        if i < order_count then
          if line[order[i]].open then take := order[i]; end;
        end;
      end;
    end;
  end;
  cover "partial line stays open while the slice is otherwise idle"
    take = LINES & !flush_req & queue_count = 0 & !stage5.valid & !stage6.valid
    & taken_count = 0 & !read.valid & !output.valid
    & (exists l : line_t do line[l].valid & line[l].open & !line[l].full end);
  if take != LINES then
    cover "full line taken ahead of the oldest open line"
      line[take].full & order_count > 0 & order[0] != take & line[order[0]].open;
    cover "oldest line taken under pressure"
      !line[take].full & !aged & !flush_req;
    cover "line taken by the flush" !line[take].full & !aged & free_count() >= PRESSURE;
    if TIMEOUT_OFF & !line[take].full & free_count() >= PRESSURE & !flush_req then
      error "partial line taken with the timeout off, without pressure or a flush";
    end;
    cover "element hits a line taken at the same edge" hit & hit_line = take;
  end;


  -- FLUSH DONE

  if flush_req & slice_empty() & !flush_done then
    cover "flush done after a line drained"
      exists t : tag_t do exists w : word_t do exists b : byte_t do
        l2[t][w][b] != 0
      end end end;
    if !memory_settled() then
      error "flush done before every element reached L2";
    end;
  end;
  flush_done := flush_req & slice_empty();

  -- Deadlock check: a flush must empty the slice within a bound while L2
  -- takes every beat. A cycle in which L2 holds a beat back restarts it.
  if flush_req & !slice_empty() & !(output.valid & !ready) then
    if flush_wait = FLUSH_BOUND then
      error "flush did not empty the slice while L2 was ready";
    end;
    flush_wait := flush_wait + 1;
  else
    flush_wait := 0;
  end;


  -- LINE STATE AND MACRO WRITES

  if recheck.valid then
    cover "recheck finds the line full" recheck.full;
    if recheck.full then
      line[recheck.line].full := true;
    end;
    line[recheck.line].recheck := false;
  end;
  recheck := result;

  if stage6.valid then
    alias e : stage6.element; l : stage6.line do
      if !line[l].valid then
        error "write to a line that is not valid";
      end;
      for w : word_t do for b : byte_t do
        if w = e.word & e.enables[b] then
          mask_macro[l][w][b] := true;
          data_macro[l][w][b] := e.id;
        elsif stage6.allocate then
          mask_macro[l][w][b] := false;
          data_macro[l][w][b] := 0;
        end;
      end; end;

      if stage6.known then
        if all_set(stage6.mask) then
          cover "stage 6 fills a line" true;
          line[l].full := true;
        end;
      elsif line[l].writes >= RECHECK_WRITES then
        cover "hit of unknown mask marks its line" true;
        line[l].recheck := true;
      end;
      if line[l].writes < WORDS then
        line[l].writes := line[l].writes + 1;
      end;
    end;
  end;

  if choice != LINES & !hit then
    line[choice].valid := true;
    line[choice].open := true;
    line[choice].full := false;
    line[choice].recheck := false;
    line[choice].writes := 0;
    line[choice].tag := queue[0].tag;
    order[order_count] := choice;
    order_count := order_count + 1;
  end;
  last_allocated := (choice != LINES & !hit) ? choice : LINES;
  f0 := pair0;
  f1 := pair1;


  -- DRAIN QUEUE, FREE AND BEATS

  if drain_read then
    for i := 0 to LINES-2 do
      if i < taken_count-1 then taken[i] := taken[i+1]; end;
    end;
    undefine taken[taken_count-1];
    taken_count := taken_count - 1;
  end;
  if take != LINES then
    line[take].open := false;
    taken[taken_count] := take;
    taken_count := taken_count + 1;
  end;
  took := take != LINES;

  -- A freed line keeps an earlier occupant's mask. It is modelled with every
  -- bit set, the case in which a read of it does the most harm.
  if release != LINES then
    line[release].valid := false;
    line[release].open := false;
    line[release].full := false;
    line[release].recheck := false;
    undefine line[release].writes;
    undefine line[release].tag;
    position := LINES;
    for i := 0 to LINES-1 do
      if i < order_count then
        if order[i] = release then position := i; end;
      end;
    end;
    for i := 0 to LINES-2 do
      if i >= position & i < order_count-1 then order[i] := order[i+1]; end;
    end;
    undefine order[order_count-1];
    order_count := order_count - 1;
    for w : word_t do for b : byte_t do
      mask_macro[release][w][b] := true;
      data_macro[release][w][b] := STALE;
    end; end;
  end;
  release := drain_read ? drain_line : LINES;

  cover "beat waits for l2_ready" output.valid & !ready;
  if output.valid & ready then
    for b : byte_t do
      if output.mask[b] then
        if output.data[b] <= l2[output.tag][output.word][b] then
          error "L2 saw an older byte after a newer one";
        end;
        l2[output.tag][output.word][b] := output.data[b];
      end;
    end;
    output := second;
    clear_beat(second);
  end;

  -- read data waits in its register until both beat registers are free
  if read.valid & !output.valid & !second.valid then
    output.valid := true;
    output.tag := read.tag;
    output.word := 0;
    second.valid := true;
    second.tag := read.tag;
    second.word := 1;
    for b : byte_t do
      output.mask[b] := read.mask[0][b];
      output.data[b] := read.mask[0][b] ? read.data[0][b] : 0;
      second.mask[b] := read.mask[1][b];
      second.data[b] := read.mask[1][b] ? read.data[1][b] : 0;
    end;
    undefine read;
    read.valid := false;
  end;
  if drain_read then
    read := drained;
  end;


  -- PIPELINE REGISTERS AND INGRESS QUEUE

  stage6 := after;
  undefine stage5;
  stage5.valid := false;
  if pop then
    stage5.valid := true;
    stage5.element := queue[0];
    stage5.allocate := !hit;
    stage5.line := hit ? hit_line : choice;
    for i := 0 to QUEUE-2 do
      if i < queue_count-1 then queue[i] := queue[i+1]; end;
    end;
    undefine queue[queue_count-1];
    queue_count := queue_count - 1;
  end;

  if arrive then
    if credit = 0 | flush_req then
      error "element sent without credit or during a flush";
    end;
    if queue_count = QUEUE then
      error "ingress queue overflow";
    end;
    queue[queue_count] := incoming;
    queue_count := queue_count + 1;
    for b : byte_t do
      if incoming.enables[b] then
        reference[incoming.tag][incoming.word][b] := incoming.id;
      end;
    end;
  end;
  credit := credit - (arrive ? 1 : 0) + (ing_credit ? 1 : 0);
  ing_credit := pop;

  if toggle then
    flush_req := !flush_req;
  end;
end;


-- INPUTS OF ONE CYCLE

-- The top sends an element only with credit, never while the flush request
-- is high or its done is still high, and never at the edge that raises the
-- request. The request falls only after done has been seen high.

-- A ready or aged input is offered only in a cycle where it can make a
-- difference, which leaves the reachable states as they are. With the
-- timeout off, aged is never offered.
function inputs_matter(ready : boolean; aged : boolean) : boolean;
begin
  return (!ready | output.valid)
       & (!aged | (!TIMEOUT_OFF & !took & !flush_req & free_count() >= PRESSURE
                   & (exists l : line_t do line[l].valid & line[l].open end)
                   & !(exists l : line_t do line[l].valid & line[l].open & line[l].full end)));
end;

function element_allowed() : boolean;
begin
  return credit > 0 & next_id < ELEMENTS & !flush_req & !flush_done;
end;

procedure send(t : tag_t; w : word_t; enables : enables_t; ready : boolean; aged : boolean);
var
  incoming : element_t;
begin
  next_id := next_id + 1;
  incoming.id := next_id;
  incoming.tag := t;
  incoming.word := w;
  incoming.enables := enables;
  edge(true, incoming, ready, aged, false);
end;

ruleset t : tag_t; w : word_t; one : byte_t; ready : boolean; aged : boolean do
  rule "edge with an element of one byte"
    element_allowed() & inputs_matter(ready, aged)
  ==>
  var
    enables : enables_t;
  begin
    for b : byte_t do enables[b] := b = one; end;
    send(t, w, enables, ready, aged);
  end;
end;

ruleset t : tag_t; w : word_t; ready : boolean; aged : boolean do
  rule "edge with an element of a whole word"
    element_allowed() & inputs_matter(ready, aged)
  ==>
  var
    enables : enables_t;
  begin
    for b : byte_t do enables[b] := true; end;
    send(t, w, enables, ready, aged);
  end;
end;

ruleset ready : boolean; aged : boolean; toggle : boolean do
  rule "edge without an element"
    inputs_matter(ready, aged)
    & (!toggle | (!flush_req & !flush_done) | (flush_req & flush_done))
  ==>
  var
    incoming : element_t;
  begin
    undefine incoming;
    edge(false, incoming, ready, aged, toggle);
  end;
end;

rule "end of run"
  next_id = ELEMENTS & slice_empty() & !flush_req & !flush_done
  & credit = QUEUE & !ing_credit & !recheck.valid & release = LINES
==>
begin
  if !memory_settled() then
    error "an element never reached L2";
  end;
  reset_all();
end;


-- PROPERTIES

invariant "a full line has every byte of its own occupant"
  forall l : line_t do
    (line[l].valid & line[l].full)
    -> forall w : word_t do forall b : byte_t do
         mask_macro[l][w][b] & data_macro[l][w][b] != STALE
       end end
  end;
