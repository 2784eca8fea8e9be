const
  LINKS: 2;
  PAGES: 3;
  PAGE_WORDS: 2;                                -- one word stands for one beat
  PAGE_ENTRIES: 2;
  END_ENTRIES: 1;
  FRAMES: 2;                                    -- frames each link sends
  FRAME_WORDS: 3;
  ORBITS: 16;
  WINDOW: 1;                                    -- stands for the 64 orbits of the discard rule
  MAX_JUMP: 2;                                  -- 0 repeats an orbit, 2 skips one

type
  link_t: 0..LINKS-1;
  page_t: 0..PAGES-1;
  fill_t: 0..PAGE_WORDS;
  entry_t: 0..PAGE_ENTRIES;
  end_t: 0..END_ENTRIES;
  seq_t: 0..FRAMES;
  index_t: 0..FRAME_WORDS;
  orbit_t: 0..ORBITS-1;
  kind_t: enum { BEAT, PAGELESS };

  tag_t: record
    link: link_t;
    seq: seq_t;
    index: index_t;
  end;

  message_t: record
    kind: kind_t;
    last: boolean;
    frame_end: boolean;
    words: fill_t;
    orbit: orbit_t;
    orbit_error: boolean;
    seq: seq_t;
    data: tag_t;
  end;

  page_entry_t: record
    page: page_t;
    words: fill_t;
  end;

  end_entry_t: record
    orbit: orbit_t;
    overflow: boolean;
    orbit_error: boolean;
    seq: seq_t;
    pages: entry_t;
    words: index_t;
  end;

  writer_t: record
    enabled: boolean;
    open: boolean;
    seq: seq_t;
    orbit: orbit_t;
    orbit_error: boolean;
    frame_words: index_t;
    page_words: 0..PAGE_WORDS-1;
    pending: boolean;
    message: message_t;                         -- held until the top takes it
  end;

  port_t: record
    has_prefetch: boolean;
    prefetch: page_t;
    fill: 0..PAGE_WORDS-1;
    dropping: boolean;
    open_pages: entry_t;
    open_words: index_t;
    page_count: entry_t;
    pages: array [0..PAGE_ENTRIES-1] of page_entry_t;
    end_count: end_t;
    ends: array [0..END_ENTRIES-1] of end_entry_t;
  end;

var
  writers: array [link_t] of writer_t;
  ports: array [link_t] of port_t;
  free: array [page_t] of boolean;
  memory: array [page_t] of array [0..PAGE_WORDS-1] of tag_t;
  busy: boolean;
  orbit: orbit_t;
  present: array [link_t] of boolean;
  sending: link_t;
  word: 0..PAGE_WORDS;
  index: index_t;
  built: boolean;
  last_orbit: orbit_t;
  last_seq: array [link_t] of seq_t;

-- ORBIT ARITHMETIC

function older(a: orbit_t; b: orbit_t): boolean;
begin
  return (b - a + ORBITS) % ORBITS >= 1 & (b - a + ORBITS) % ORBITS < ORBITS / 2;
end;

function behind(o: orbit_t): boolean;
begin
  return built & (last_orbit - o + ORBITS) % ORBITS <= WINDOW;
end;

function too_far(o: orbit_t; x: orbit_t): boolean;
begin
  return older(o, x) & (x - o + ORBITS) % ORBITS > WINDOW;
end;

-- No frame may stay open while the merger moves more than WINDOW orbits past it. A link never
-- opens a frame that far behind either: its heartbeat then carries the last built orbit.
function lag_ok(x: orbit_t): boolean;
begin
  return forall l: link_t do
    !(writers[l].open & too_far(writers[l].orbit, x))
    & !(writers[l].pending & writers[l].message.frame_end & too_far(writers[l].message.orbit, x))
  end;
end;

-- FREE LIST

procedure allocate(l: link_t);
var found: boolean;
begin
  found := false;
  for p: page_t do
    if !found & free[p] then
      free[p] := false;
      ports[l].prefetch := p;
      ports[l].has_prefetch := true;
      found := true;
    end;
  end;
  if !found then
    ports[l].has_prefetch := false;
    undefine ports[l].prefetch;
  end;
end;

procedure release(p: page_t);
begin
  assert !free[p] "page freed twice";
  free[p] := true;
  undefine memory[p];
end;

-- DESCRIPTOR QUEUES

procedure pop_page(l: link_t);
begin
  for i: 0..PAGE_ENTRIES-1 do
    if i < PAGE_ENTRIES - 1 then
      ports[l].pages[i] := ports[l].pages[i + 1];
    end;
  end;
  undefine ports[l].pages[PAGE_ENTRIES - 1];
  ports[l].page_count := ports[l].page_count - 1;
end;

procedure pop_end(l: link_t);
begin
  for i: 0..END_ENTRIES-1 do
    if i < END_ENTRIES - 1 then
      ports[l].ends[i] := ports[l].ends[i + 1];
    end;
  end;
  undefine ports[l].ends[END_ENTRIES - 1];
  ports[l].end_count := ports[l].end_count - 1;
end;

procedure drop_open_pages(l: link_t);
begin
  for i: entry_t do
    if i < ports[l].open_pages then
      release(ports[l].pages[ports[l].page_count - 1].page);
      undefine ports[l].pages[ports[l].page_count - 1];
      ports[l].page_count := ports[l].page_count - 1;
    end;
  end;
  ports[l].open_pages := 0;
  ports[l].open_words := 0;
end;

-- The open frame's pages go back at once and its later beats are taken and dropped.
procedure overflow(l: link_t);
begin
  drop_open_pages(l);
  ports[l].dropping := true;
end;

procedure queue_end(l: link_t; m: message_t);
var n: end_t;
begin
  if ports[l].end_count = END_ENTRIES then
    drop_open_pages(l);
  else
    n := ports[l].end_count;
    ports[l].ends[n].orbit := m.orbit;
    ports[l].ends[n].overflow := ports[l].dropping;
    ports[l].ends[n].orbit_error := m.orbit_error;
    ports[l].ends[n].seq := m.seq;
    ports[l].ends[n].pages := ports[l].open_pages;
    ports[l].ends[n].words := ports[l].open_words;
    ports[l].end_count := n + 1;
    ports[l].open_pages := 0;
    ports[l].open_words := 0;
  end;
  ports[l].dropping := false;
end;

procedure discard_head(l: link_t);
begin
  for i: entry_t do
    if i < ports[l].ends[0].pages then
      release(ports[l].pages[0].page);
      pop_page(l);
    end;
  end;
  pop_end(l);
end;

-- LINK PAGE WRITER

procedure send(l: link_t; kind: kind_t; last: boolean; frame_end: boolean; words: fill_t);
begin
  writers[l].pending := true;
  writers[l].message.kind := kind;
  writers[l].message.last := last;
  writers[l].message.frame_end := frame_end;
  writers[l].message.words := words;
  writers[l].message.seq := writers[l].seq;
  if frame_end then
    writers[l].message.orbit := writers[l].orbit;
    writers[l].message.orbit_error := writers[l].orbit_error;
  else
    undefine writers[l].message.orbit;
    undefine writers[l].message.orbit_error;
  end;
  if kind = BEAT then
    writers[l].message.data.link := l;
    writers[l].message.data.seq := writers[l].seq;
    writers[l].message.data.index := writers[l].frame_words;
  else
    undefine writers[l].message.data;
  end;
end;

procedure close_frame(l: link_t);
begin
  writers[l].open := false;
  writers[l].frame_words := 0;
  writers[l].page_words := 0;
  undefine writers[l].orbit_error;
end;

ruleset l: link_t; jump: 0..MAX_JUMP; bad: boolean do
  rule "heartbeat opens a frame"
    writers[l].enabled & !writers[l].open & writers[l].seq < FRAMES
    & (writers[l].seq > 0 | jump = 0) & (!bad | l = 0)
  ==>
    writers[l].open := true;
    writers[l].seq := writers[l].seq + 1;
    writers[l].orbit := (writers[l].orbit + jump) % ORBITS;
    if built & too_far(writers[l].orbit, last_orbit) then
      writers[l].orbit := last_orbit;
    end;
    writers[l].orbit_error := bad;
  end;
end;

ruleset l: link_t; closes: boolean do
  rule "word"
    writers[l].open & !writers[l].pending & writers[l].frame_words < FRAME_WORDS
  ==>
    if writers[l].page_words = PAGE_WORDS - 1 then
      send(l, BEAT, true, false, PAGE_WORDS);
      writers[l].page_words := 0;
      writers[l].frame_words := writers[l].frame_words + 1;
    elsif closes | writers[l].frame_words = FRAME_WORDS - 1 then
      send(l, BEAT, true, true, writers[l].page_words + 1);
      close_frame(l);
    else
      send(l, BEAT, false, false, 0);
      writers[l].page_words := writers[l].page_words + 1;
      writers[l].frame_words := writers[l].frame_words + 1;
    end;
  end;
end;

ruleset l: link_t do
  rule "heartbeat closes a frame without a partial page"
    writers[l].open & !writers[l].pending & writers[l].page_words = 0
  ==>
    send(l, PAGELESS, true, true, 0);
    close_frame(l);
  end;

  rule "link disabled"
    writers[l].enabled & l = LINKS - 1
  ==>
    writers[l].enabled := false;
  end;
end;

-- TOP: WRITE PORT AND ALLOCATOR

ruleset l: link_t do
  rule "top takes the offered transfer"
    writers[l].pending
  ==>
    alias m: writers[l].message; port: ports[l] do
      switch m.kind
      case BEAT:
        assert m.last = (m.frame_end | port.fill = PAGE_WORDS - 1) "last beat out of place";
        assert !m.last | m.words = port.fill + 1 "descriptor word count differs from the beats";
        if !port.dropping & !port.has_prefetch then
          allocate(l);
          if !port.has_prefetch then
            overflow(l);
          end;
        end;
        if !port.dropping & m.last & port.page_count = PAGE_ENTRIES then
          overflow(l);
        end;
        if !port.dropping then
          memory[port.prefetch][port.fill] := m.data;
          if m.last then
            port.pages[port.page_count].page := port.prefetch;
            port.pages[port.page_count].words := m.words;
            port.page_count := port.page_count + 1;
            port.open_pages := port.open_pages + 1;
            port.open_words := port.open_words + m.words;
            allocate(l);
          end;
        end;
        if m.last then
          port.fill := 0;
        else
          port.fill := port.fill + 1;
        end;
        if m.frame_end then
          queue_end(l, m);
        end;
      case PAGELESS:
        assert port.fill = 0 "page-less descriptor behind a partial page";
        queue_end(l, m);
      else
        error "unexpected message";
      end;
    end;
    writers[l].pending := false;
    undefine writers[l].message;
  end;
end;

-- MERGER

rule "merger selects an orbit"
  !busy & exists l: link_t do ports[l].end_count > 0 endexists
==>
var found: boolean;
begin
    for l: link_t do
      for i: end_t do
        if ports[l].end_count > 0 then
          if !writers[l].enabled | ports[l].ends[0].orbit_error | behind(ports[l].ends[0].orbit) then
            discard_head(l);
          end;
        end;
      end;
    end;

    found := false;
    for l: link_t do
      if writers[l].enabled & ports[l].end_count > 0 then
        if !found | older(ports[l].ends[0].orbit, orbit) then
          orbit := ports[l].ends[0].orbit;
          found := true;
        end;
      end;
    end;

    -- Waiting for the other links or for the timeout is left free: any closed head may start a timeframe.
    if found & lag_ok(orbit) then
      assert !built | older(last_orbit, orbit) "timeframe out of orbit order";
      built := true;
      last_orbit := orbit;
      for l: link_t do
        present[l] := false;
        if writers[l].enabled & ports[l].end_count > 0 then
          if ports[l].ends[0].orbit = orbit then
            if ports[l].ends[0].overflow then
              discard_head(l);
            else
              assert ports[l].ends[0].seq > last_seq[l] "frames of a link out of order";
              last_seq[l] := ports[l].ends[0].seq;
              present[l] := true;
            end;
          end;
        end;
      end;
      busy := exists l: link_t do present[l] endexists;
      sending := 0;
      word := 0;
      index := 0;
    else
      undefine orbit;
    end;
end;

rule "merger reads a word"
  busy & present[sending] & ports[sending].ends[0].pages > 0
==>
  alias port: ports[sending]; head: ports[sending].ends[0] do
    assert head.orbit = orbit "frame sent in a timeframe of another orbit";
    assert memory[port.pages[0].page][word].link = sending
         & memory[port.pages[0].page][word].seq = head.seq
         & memory[port.pages[0].page][word].index = index "read returns other data than written";
    word := word + 1;
    index := index + 1;
    if word = port.pages[0].words then
      release(port.pages[0].page);
      pop_page(sending);
      head.pages := head.pages - 1;
      word := 0;
    end;
  end;
end;

rule "merger finishes a link"
  busy & (!present[sending] | ports[sending].ends[0].pages = 0)
==>
  if present[sending] then
    assert index = ports[sending].ends[0].words "frame word count differs from the words read";
    pop_end(sending);
    present[sending] := false;
  end;
  index := 0;
  if sending = LINKS - 1 then
    busy := false;
    undefine orbit;
    undefine sending;
    undefine word;
    undefine index;
  else
    sending := sending + 1;
  end;
end;

-- The run ends here, so stuck states elsewhere are deadlocks.
function quiet(): boolean;
begin
  return !busy & forall l: link_t do
    !writers[l].open & !writers[l].pending & ports[l].end_count = 0 & ports[l].page_count = 0
    & (writers[l].seq = FRAMES | !writers[l].enabled)
  end;
end;

rule "all frames done"
  quiet()
==>
end;

-- START

startstate
  for l: link_t do
    undefine writers[l];
    writers[l].enabled := true;
    writers[l].open := false;
    writers[l].seq := 0;
    writers[l].orbit := 0;
    writers[l].frame_words := 0;
    writers[l].page_words := 0;
    writers[l].pending := false;
    undefine ports[l];
    ports[l].fill := 0;
    ports[l].dropping := false;
    ports[l].open_pages := 0;
    ports[l].open_words := 0;
    ports[l].page_count := 0;
    ports[l].end_count := 0;
    present[l] := false;
    last_seq[l] := 0;
  end;
  for p: page_t do
    free[p] := true;
  end;
  undefine memory;
  for l: link_t do
    allocate(l);
  end;
  busy := false;
  built := false;
  undefine last_orbit;
  undefine orbit;
  undefine sending;
  undefine word;
  undefine index;
end;

-- PROPERTIES

function owners(p: page_t): 0..PAGES * 4;
var n: 0..PAGES * 4;
begin
  n := 0;
  if free[p] then n := n + 1; end;
  for l: link_t do
    if ports[l].has_prefetch & ports[l].prefetch = p then n := n + 1; end;
    for i: 0..PAGE_ENTRIES-1 do
      if i < ports[l].page_count & ports[l].pages[i].page = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 end;

function frame_pages(l: link_t): 0..PAGE_ENTRIES * (END_ENTRIES + 1);
var n: 0..PAGE_ENTRIES * (END_ENTRIES + 1);
begin
  n := ports[l].open_pages;
  for i: 0..END_ENTRIES-1 do
    if i < ports[l].end_count then n := n + ports[l].ends[i].pages; end;
  end;
  return n;
end;

invariant "queued pages belong to queued or open frames"
  forall l: link_t do ports[l].page_count = frame_pages(l) end;

liveness "every frame is sent or dropped and every page comes back"
  quiet();
