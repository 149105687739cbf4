const
  CHANNELS : 2;
  SKID : 2;                              -- beats held at the input
  QUEUE : 2;                             -- ingress entries, and credits, per slice
  NET : 4;                               -- messages a channel of the network can hold
  LINES : 2;
  TAGS : 2;
  WORDS : 2;
  BYTES : 2;                             -- bytes a word
  ELEMENTS : 3;                          -- elements a run
  FLUSHES : 2;                           -- flushes a run

  -- When set, the top ends a flush as soon as the request falls, without
  -- waiting for every slice done to fall.
  BUG_RELEASE : false;

type
  channel_t : scalarset(CHANNELS);
  tag_t : scalarset(TAGS);
  line_t : 0..LINES-1;
  word_t : 0..WORDS-1;
  byte_t : 0..BYTES-1;
  id_t : 0..ELEMENTS;                    -- arrival order, 0 for no element
  element_id_t : 1..ELEMENTS;
  enables_t : enum { BE_LOW, BE_BOTH };

  element_t : record
    channel : channel_t;
    tag : tag_t;
    word : word_t;
    enables : enables_t;
  end;

  beat_t : array [0..1] of id_t;         -- lanes still pending, 0 once launched

  message_kind_t : enum { ELEMENT, FLUSH_RISE, FLUSH_FALL };
  message_t : record
    kind : message_kind_t;
    id : id_t;
  end;

  -- byte image of a line, the writer of each byte (0 where the mask is clear)
  image_t : array [word_t] of array [byte_t] of id_t;

  line_state_t : record
    valid : boolean;
    open : boolean;
    tag : tag_t;
    data : image_t;
  end;

  slice_t : record
    queue : array [0..QUEUE-1] of id_t;
    queue_count : 0..QUEUE;
    flush_req : boolean;                 -- ctl_flush_req as it reached the slice
    flush_done : boolean;                -- ctl_flush_done register
    line : array [line_t] of line_state_t;
    allocation : array [0..LINES-1] of line_t;   -- valid lines, oldest first
    allocation_count : 0..LINES;
    taken : array [0..LINES-1] of line_t;        -- lines taken by the drain, in order
    taken_count : 0..LINES;
    beat_valid : boolean;                -- a line is being sent
    beat : word_t;
    beat_tag : tag_t;
    beat_data : image_t;
  end;

  memory_t : array [channel_t] of array [tag_t] of image_t;

  top_state_t : enum { TOP_IDLE, TOP_DRAINING, TOP_WAITING, TOP_DONE, TOP_RELEASING };
  unit_state_t : enum { UNIT_IDLE, UNIT_REQUEST, UNIT_DONE, UNIT_RELEASE, UNIT_EARLY_REQUEST };

var
  -- VECTOR UNIT
  unit_state : unit_state_t;
  flush_req : boolean;                   -- elem_flush_req
  next_id : id_t;
  flushes : 0..FLUSHES;
  element : array [element_id_t] of element_t;   -- attributes of elements in flight

  -- TOP
  top_state : top_state_t;
  flush_done : boolean;                  -- elem_flush_done
  skid : array [0..SKID-1] of beat_t;
  skid_count : 0..SKID;
  credit : array [channel_t] of 0..QUEUE;
  done_seen : array [channel_t] of boolean;
  network : array [channel_t] of array [0..NET-1] of message_t;
  network_count : array [channel_t] of 0..NET;

  -- SLICES AND BANKS
  slice : array [channel_t] of slice_t;
  l2_expect : array [channel_t] of word_t;
  l2 : memory_t;

  -- last writer of every byte in arrival order
  reference : memory_t;


-- HELPERS

function enabled(enables : enables_t; b : byte_t) : boolean;
begin
  return enables = BE_BOTH | (enables = BE_LOW & b = 0);
end;

function line_full(data : image_t) : boolean;
begin
  return forall w : word_t do forall b : byte_t do data[w][b] != 0 end end;
end;

function slice_empty(c : channel_t) : boolean;
begin
  return slice[c].queue_count = 0
       & !slice[c].beat_valid
       & forall l : line_t do !slice[c].line[l].valid end;
end;

function network_empty() : boolean;
begin
  return forall c : channel_t do network_count[c] = 0 end;
end;

function memory_settled() : boolean;
begin
  return forall c : channel_t do forall t : tag_t do
           forall w : word_t do forall b : byte_t do
             l2[c][t][w][b] = reference[c][t][w][b]
           end end
         end end;
end;

procedure clear_image(var data : image_t);
begin
  for w : word_t do for b : byte_t do data[w][b] := 0; end; end;
end;

procedure send(c : channel_t; kind : message_kind_t; id : id_t);
begin
  if network_count[c] = NET then
    error "network channel overflow";
  end;
  network[c][network_count[c]].kind := kind;
  network[c][network_count[c]].id := id;
  network_count[c] := network_count[c] + 1;
end;

procedure accept(id : element_id_t; c : channel_t; t : tag_t; w : word_t; e : enables_t);
begin
  element[id].channel := c;
  element[id].tag := t;
  element[id].word := w;
  element[id].enables := e;
  for b : byte_t do
    if enabled(e, b) then
      reference[c][t][w][b] := id;
    end;
  end;
end;

procedure reset_slice(c : channel_t);
begin
  for i : 0..QUEUE-1 do slice[c].queue[i] := 0; end;
  slice[c].queue_count := 0;
  slice[c].flush_req := false;
  slice[c].flush_done := false;
  for l : line_t do
    slice[c].line[l].valid := false;
    slice[c].line[l].open := false;
    undefine slice[c].line[l].tag;
    undefine slice[c].line[l].data;
  end;
  undefine slice[c].allocation;
  slice[c].allocation_count := 0;
  undefine slice[c].taken;
  slice[c].taken_count := 0;
  slice[c].beat_valid := false;
  undefine slice[c].beat;
  undefine slice[c].beat_tag;
  undefine slice[c].beat_data;
end;

procedure reset_all();
begin
  unit_state := UNIT_IDLE;
  flush_req := false;
  next_id := 0;
  flushes := 0;
  undefine element;
  top_state := TOP_IDLE;
  flush_done := false;
  undefine skid;
  skid_count := 0;
  for c : channel_t do
    credit[c] := QUEUE;
    done_seen[c] := false;
    undefine network[c];
    network_count[c] := 0;
    reset_slice(c);
    l2_expect[c] := 0;
    for t : tag_t do
      clear_image(l2[c][t]);
      clear_image(reference[c][t]);
    end;
  end;
end;

-- The flush done level is watched at the vector unit's pin, so every edge of
-- it is seen.
procedure set_flush_done(level : boolean);
begin
  flush_done := level;
  if level then
    if unit_state != UNIT_REQUEST then
      error "flush done rose without a pending request";
    end;
    if !memory_settled() then
      error "flush done before every flushed byte reached L2";
    end;
    if skid_count != 0
     | exists c : channel_t do
         !slice_empty(c)
         | exists i : 0..NET-1 do
             i < network_count[c] & network[c][i].kind = ELEMENT
           end
       end then
      error "flush done while an element or line is still held";
    end;
    unit_state := UNIT_DONE;
  else
    switch unit_state
    case UNIT_RELEASE:       unit_state := UNIT_IDLE;
    case UNIT_EARLY_REQUEST: unit_state := UNIT_REQUEST;
    else error "flush done fell while the vector unit held its request";
    end;
  end;
end;

startstate "reset"
begin
  reset_all();
end;


-- VECTOR UNIT

ruleset c : channel_t; t : tag_t; w : word_t; e : enables_t do
  rule "beat of one element"
    top_state = TOP_IDLE & skid_count < SKID & next_id < ELEMENTS
  ==>
  begin
    next_id := next_id + 1;
    accept(next_id, c, t, w, e);
    skid[skid_count][0] := next_id;
    skid[skid_count][1] := 0;
    skid_count := skid_count + 1;
  end;
end;

ruleset c0 : channel_t; t0 : tag_t; w0 : word_t; e0 : enables_t;
        c1 : channel_t; t1 : tag_t; w1 : word_t; e1 : enables_t do
  rule "beat of two elements"
    top_state = TOP_IDLE & skid_count < SKID & next_id + 2 <= ELEMENTS
  ==>
  begin
    accept(next_id + 1, c0, t0, w0, e0);
    accept(next_id + 2, c1, t1, w1, e1);
    skid[skid_count][0] := next_id + 1;
    skid[skid_count][1] := next_id + 2;
    skid_count := skid_count + 1;
    next_id := next_id + 2;
  end;
end;

-- A request that rises again while done is still high belongs to a new flush.
-- The top samples the request at every edge, so it has seen the low level
-- before the request can rise again.
rule "raise flush request"
  !flush_req & flushes < FLUSHES & top_state != TOP_DONE
==>
begin
  flush_req := true;
  flushes := flushes + 1;
  cover "request rises again before done falls" unit_state = UNIT_RELEASE;
  switch unit_state
  case UNIT_IDLE:    unit_state := UNIT_REQUEST;
  case UNIT_RELEASE: unit_state := UNIT_EARLY_REQUEST;
  else error "request raised in an unexpected phase";
  end;
end;

rule "drop flush request"
  unit_state = UNIT_DONE
==>
begin
  flush_req := false;
  unit_state := UNIT_RELEASE;
end;

rule "end of run"
  next_id = ELEMENTS & flushes = FLUSHES & unit_state = UNIT_IDLE
  & top_state = TOP_IDLE & skid_count = 0 & network_empty()
  & forall c : channel_t do
      slice_empty(c) & !slice[c].flush_done & !done_seen[c]
      & credit[c] = QUEUE
    end
==>
begin
  if !memory_settled() then
    error "a byte never reached L2";
  end;
  reset_all();
end;


-- TOP

rule "sample flush request"
  top_state = TOP_IDLE & flush_req
==>
begin
  top_state := TOP_DRAINING;
end;

rule "dispatch wave"
  skid_count > 0
  & exists lane : 0..1 do
      skid[0][lane] != 0 & credit[element[skid[0][lane]].channel] > 0
    end
==>
var
  launched : array [channel_t] of boolean;
  id : id_t;
  c : channel_t;
begin
  cover "lane waits for a second wave"
    skid[0][0] != 0 & skid[0][1] != 0
    & element[skid[0][0]].channel = element[skid[0][1]].channel;
  for c : channel_t do launched[c] := false; end;
  for lane := 0 to 1 do
    id := skid[0][lane];
    if id != 0 then
      c := element[id].channel;
      if !launched[c] & credit[c] > 0 then
        launched[c] := true;
        credit[c] := credit[c] - 1;
        send(c, ELEMENT, id);
        skid[0][lane] := 0;
      end;
    end;
  end;

  cover "lane waits for credit"
    exists lane : 0..1 do skid[0][lane] != 0 & credit[element[skid[0][lane]].channel] = 0 end;
  if skid[0][0] = 0 & skid[0][1] = 0 then
    for i := 0 to SKID-2 do
      if i < skid_count-1 then skid[i] := skid[i+1]; end;
    end;
    undefine skid[skid_count-1];
    skid_count := skid_count - 1;
  end;
end;

ruleset c : channel_t do
  rule "done level reaches the top"
    done_seen[c] != slice[c].flush_done
  ==>
  begin
    done_seen[c] := slice[c].flush_done;
  end;
end;

rule "raise ctl_flush_req"
  top_state = TOP_DRAINING & skid_count = 0 & network_empty()
==>
begin
  for c : channel_t do send(c, FLUSH_RISE, 0); end;
  top_state := TOP_WAITING;
end;

rule "every slice done"
  top_state = TOP_WAITING & forall c : channel_t do done_seen[c] end
==>
begin
  top_state := TOP_DONE;
  set_flush_done(true);
end;

rule "drop ctl_flush_req"
  top_state = TOP_DONE & !flush_req
==>
begin
  for c : channel_t do send(c, FLUSH_FALL, 0); end;
  if BUG_RELEASE then
    top_state := TOP_IDLE;
    set_flush_done(false);
  else
    top_state := TOP_RELEASING;
  end;
end;

rule "every slice released"
  top_state = TOP_RELEASING & forall c : channel_t do !done_seen[c] end
==>
begin
  top_state := TOP_IDLE;
  set_flush_done(false);
end;


-- NETWORK AND SLICES

ruleset c : channel_t do
  rule "network delivers"
    network_count[c] > 0
  ==>
  begin
    alias s : slice[c]; m : network[c][0] do
      switch m.kind
      case ELEMENT:
        if s.flush_req then
          error "element reached a slice behind its flush marker";
        end;
        if s.queue_count = QUEUE then
          error "element reached a full ingress queue";
        end;
        s.queue[s.queue_count] := m.id;
        s.queue_count := s.queue_count + 1;
      case FLUSH_RISE:
        if s.flush_req then
          error "flush request rose twice";
        end;
        s.flush_req := true;
      case FLUSH_FALL:
        if !s.flush_req then
          error "flush request fell while low";
        end;
        s.flush_req := false;
      end;
    end;
    for i := 0 to NET-2 do
      if i < network_count[c]-1 then network[c][i] := network[c][i+1]; end;
    end;
    undefine network[c][network_count[c]-1];
    network_count[c] := network_count[c] - 1;
  end;

  -- Search and merge are one step here. The pipeline model splits them.
  rule "CAM takes the head"
    slice[c].queue_count > 0
    & (exists l : line_t do
         slice[c].line[l].valid & slice[c].line[l].open
         & slice[c].line[l].tag = element[slice[c].queue[0]].tag
       end
       | exists l : line_t do !slice[c].line[l].valid end)
  ==>
  var
    target : line_t;
    hit : boolean;
  begin
    alias s : slice[c]; id : slice[c].queue[0]; e : element[slice[c].queue[0]] do
      if e.channel != c then
        error "element reached the wrong slice";
      end;

      hit := false;
      for l : line_t do
        if s.line[l].valid & s.line[l].open & s.line[l].tag = e.tag then
          if hit then
            error "two open lines hold one tag";
          end;
          hit := true;
          target := l;
        end;
      end;

      cover "element hits an open line" hit;
      cover "new line for a tag whose old line still drains"
        !hit & exists l : line_t do s.line[l].valid & s.line[l].tag = e.tag end;
      if !hit then
        for l := LINES-1 to 0 by -1 do
          if !s.line[l].valid then target := l; end;
        end;
        s.line[target].valid := true;
        s.line[target].open := true;
        s.line[target].tag := e.tag;
        clear_image(s.line[target].data);
        s.allocation[s.allocation_count] := target;
        s.allocation_count := s.allocation_count + 1;
      end;

      for b : byte_t do
        if enabled(e.enables, b) then
          s.line[target].data[e.word][b] := id;
        end;
      end;

      undefine element[id];
      for i := 0 to QUEUE-2 do s.queue[i] := s.queue[i+1]; end;
      s.queue[QUEUE-1] := 0;
      s.queue_count := s.queue_count - 1;
      if credit[c] = QUEUE then
        error "credit beyond the ingress depth";
      end;
      credit[c] := credit[c] + 1;
    end;
  end;

  -- Full lines go first. Otherwise the oldest open line may be taken at any
  -- time, which covers every DRAIN_TIMEOUT and the free-line pressure rule.
  rule "drain takes a line"
    exists l : line_t do slice[c].line[l].valid & slice[c].line[l].open end
  ==>
  var
    target : line_t;
    found : boolean;
  begin
    alias s : slice[c] do
      found := false;
      for l := LINES-1 to 0 by -1 do
        if s.line[l].valid & s.line[l].open & line_full(s.line[l].data) then
          target := l;
          found := true;
        end;
      end;
      cover "full line taken" found;
      cover "line taken while a miss waits"
        s.queue_count > 0 & forall l : line_t do s.line[l].valid end;
      if !found then
        for i := LINES-1 to 0 by -1 do
          if i < s.allocation_count then
            if s.line[s.allocation[i]].open then
              target := s.allocation[i];
            end;
          end;
        end;
      end;
      s.line[target].open := false;
      s.taken[s.taken_count] := target;
      s.taken_count := s.taken_count + 1;
    end;
  end;

  rule "drain reads a line"
    slice[c].taken_count > 0 & !slice[c].beat_valid
  ==>
  var
    l : line_t;
    position : 0..LINES;
  begin
    alias s : slice[c] do
      l := s.taken[0];
      s.beat_valid := true;
      s.beat := 0;
      s.beat_tag := s.line[l].tag;
      s.beat_data := s.line[l].data;

      s.line[l].valid := false;
      undefine s.line[l].tag;
      undefine s.line[l].data;

      for i := 0 to LINES-1 do
        if i < s.allocation_count then
          if s.allocation[i] = l then position := i; end;
        end;
      end;
      for i := 0 to LINES-2 do
        if i >= position & i < s.allocation_count-1 then
          s.allocation[i] := s.allocation[i+1];
        end;
      end;
      undefine s.allocation[s.allocation_count-1];
      s.allocation_count := s.allocation_count - 1;

      for i := 0 to LINES-2 do
        if i < s.taken_count-1 then s.taken[i] := s.taken[i+1]; end;
      end;
      undefine s.taken[s.taken_count-1];
      s.taken_count := s.taken_count - 1;
    end;
  end;

  rule "L2 accepts a beat"
    slice[c].beat_valid
  ==>
  begin
    alias s : slice[c]; memory : l2[c][slice[c].beat_tag][slice[c].beat] do
      if s.beat != l2_expect[c] then
        error "beat out of sequence at L2";
      end;
      for b : byte_t do
        if s.beat_data[s.beat][b] != 0 then
          cover "byte reaches L2 a second time" memory[b] != 0;
          if s.beat_data[s.beat][b] <= memory[b] then
            error "L2 saw an older byte after a newer one";
          end;
          memory[b] := s.beat_data[s.beat][b];
        end;
      end;
      if s.beat = WORDS-1 then
        s.beat_valid := false;
        undefine s.beat;
        undefine s.beat_tag;
        undefine s.beat_data;
        l2_expect[c] := 0;
      else
        s.beat := s.beat + 1;
        l2_expect[c] := l2_expect[c] + 1;
      end;
    end;
  end;

  rule "slice done register"
    slice[c].flush_done != (slice[c].flush_req & slice_empty(c))
  ==>
  begin
    slice[c].flush_done := !slice[c].flush_done;
  end;
end;


-- PROPERTIES

invariant "a tag has at most one open line"
  forall c : channel_t do forall l : line_t do forall m : line_t do
    (l != m & slice[c].line[l].valid & slice[c].line[l].open
      & slice[c].line[m].valid & slice[c].line[m].open)
    -> slice[c].line[l].tag != slice[c].line[m].tag
  end end end;
