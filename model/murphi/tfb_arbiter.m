const
  LINKS: 2;
  GROUPS: 3;
  PAGES: 3;
  PAGE_BEATS: 2;                                -- beat slot s = PAGE_BEATS * page + beat
  ROWS: 2;                                      -- PAGES * PAGE_BEATS / GROUPS
  QUEUE: 2;                                     -- page entries per link
  SEQS: 1;                                      -- page numbers of a link, modulo

type
  link_t: 0..LINKS-1;
  group_t: 0..GROUPS-1;
  page_t: 0..PAGES-1;
  beat_t: 0..PAGE_BEATS-1;
  row_t: 0..ROWS-1;
  queue_t: 0..QUEUE;
  seq_t: 0..SEQS-1;
  owner_t: enum { NOBODY, READER, WRITER0, WRITER1 };
  op_t: enum { IDLE, WRITE, READ };

  tag_t: record
    link: link_t;
    seq: seq_t;
    beat: beat_t;
  end;

  access_t: record
    op: op_t;
    row: row_t;
    tag: tag_t;                                 -- data written, or data expected
  end;

  entry_t: record
    page: page_t;
    seq: seq_t;
    closed: boolean;
  end;

  link_state_t: record
    req: boolean;                               -- wr_req, held until wr_gnt
    gnt: boolean;                               -- wr_gnt, from a flop
    beat: beat_t;
    seq: seq_t;
    has_prefetch: boolean;
    prefetch: page_t;
    has_page: boolean;
    page: page_t;                               -- page being written
    count: queue_t;
    queue: array [0..QUEUE-1] of entry_t;
  end;

var
  links: array [link_t] of link_state_t;
  free: array [page_t] of boolean;
  grant: array [group_t] of access_t;           -- registered grant, with its steering select
  macro_in: array [group_t] of access_t;        -- macro input register
  memory: array [group_t] of array [row_t] of tag_t;
  round: array [group_t] of link_t;             -- writer that goes first next time
  read_beat: beat_t;
  read_link: link_t;
  allocate_next: link_t;

function slot_group(p: page_t; b: beat_t): group_t;
begin
  return (p * PAGE_BEATS + b) % GROUPS;
end;

function slot_row(p: page_t; b: beat_t): row_t;
begin
  return (p * PAGE_BEATS + b) / GROUPS;
end;

function write_page(l: link_t): page_t;
begin
  if links[l].beat = 0 then
    return links[l].prefetch;
  end;
  return links[l].page;
end;

function has_target(l: link_t): boolean;
begin
  return (links[l].beat = 0 & links[l].has_prefetch) | (links[l].beat > 0 & links[l].has_page);
end;

function offered(l: link_t): boolean;
begin
  return links[l].req & !links[l].gnt;
end;

function open_pages(l: link_t): boolean;
begin
  return links[l].count > 0 & !links[l].queue[links[l].count - 1].closed;
end;

function head_closed(l: link_t): boolean;
begin
  return links[l].count > 0 & links[l].queue[0].closed;
end;

function pending(g: group_t; r: row_t): boolean;
begin
  return (grant[g].op != IDLE & grant[g].row = r) | (macro_in[g].op != IDLE & macro_in[g].row = r);
end;

procedure pop(l: link_t);
begin
  for i: 0..QUEUE-1 do
    if i < QUEUE - 1 then
      links[l].queue[i] := links[l].queue[i + 1];
    end;
  end;
  undefine links[l].queue[QUEUE - 1];
  links[l].count := links[l].count - 1;
end;

-- Rollback is drawn on link 1 only, so it can meet a free from a read of link 0's pages.
ruleset r0: boolean; r1: boolean; ready: boolean; close: 0..LINKS; drop: boolean do
  rule "core_clk edge"
    (!r0 | !links[0].req) & (!r1 | !links[1].req)
    & (!ready | exists l: link_t do head_closed(l) endexists)
    & (close = LINKS | open_pages(close))
    & (!drop | open_pages(LINKS - 1))
  ==>
  var
    next_grant: array [group_t] of access_t;
    granted: array [link_t] of boolean;
    freed: array [page_t] of boolean;
    reading: boolean;
    read_group: group_t;
    w: link_t;
  begin
    -- MACROS: write or read with last edge's input register
    for g: group_t do
      if macro_in[g].op = WRITE then
        memory[g][macro_in[g].row] := macro_in[g].tag;
      elsif macro_in[g].op = READ then
        assert memory[g][macro_in[g].row] = macro_in[g].tag "read returns other data than written";
        undefine memory[g][macro_in[g].row];
      end;
    end;

    -- STEERING: input register loads from the registered grant
    for g: group_t do
      macro_in[g] := grant[g];
    end;

    -- ARBITRATION: per group, the merger's read wins, writers in round-robin
    for g: group_t do
      next_grant[g].op := IDLE;
      undefine next_grant[g].row;
      undefine next_grant[g].tag;
    end;
    for l: link_t do
      granted[l] := false;
    end;
    for p: page_t do
      freed[p] := false;
    end;

    if read_beat = 0 & !head_closed(read_link) then
      read_link := (read_link + 1) % LINKS;
    end;
    reading := ready & head_closed(read_link);
    if reading then
      alias head: links[read_link].queue[0] do
        read_group := slot_group(head.page, read_beat);
        next_grant[read_group].op := READ;
        next_grant[read_group].row := slot_row(head.page, read_beat);
        next_grant[read_group].tag.link := read_link;
        next_grant[read_group].tag.seq := head.seq;
        next_grant[read_group].tag.beat := read_beat;
        if read_beat = PAGE_BEATS - 1 then
          freed[head.page] := true;
          pop(read_link);
          read_beat := 0;
        else
          read_beat := read_beat + 1;
        end;
      end;
    end;

    -- A beat without a page is taken at once and dropped.
    for l: link_t do
      if offered(l) & !has_target(l) then
        granted[l] := true;
      end;
    end;

    for g: group_t do
      if next_grant[g].op = IDLE then
        for k: link_t do
          w := (round[g] + k) % LINKS;
          if next_grant[g].op = IDLE & offered(w) & has_target(w) then
            if slot_group(write_page(w), links[w].beat) = g then
              next_grant[g].op := WRITE;
              next_grant[g].row := slot_row(write_page(w), links[w].beat);
              next_grant[g].tag.link := w;
              next_grant[g].tag.seq := links[w].seq;
              next_grant[g].tag.beat := links[w].beat;
              granted[w] := true;
              round[g] := (w + 1) % LINKS;
            end;
          end;
        end;
      end;
    end;

    -- ROLLBACK: the open frame's pages go back
    for l: link_t do
      if drop & l = LINKS - 1 then
        for i: 0..QUEUE-1 do
          if links[l].count > 0 then
            if !links[l].queue[links[l].count - 1].closed then
              freed[links[l].queue[links[l].count - 1].page] := true;
              undefine links[l].queue[links[l].count - 1];
              links[l].count := links[l].count - 1;
            end;
          end;
        end;
      end;
    end;

    -- FRAME END: the link's queued pages may be read
    for l: link_t do
      if close = l then
        for i: 0..QUEUE-1 do
          if i < links[l].count then
            links[l].queue[i].closed := true;
          end;
        end;
      end;
    end;

    -- WRITERS: page taken at beat 0, descriptor queued at the last beat's grant
    for l: link_t do
      if granted[l] then
        if links[l].beat = 0 & links[l].has_prefetch then
          links[l].page := links[l].prefetch;
          links[l].has_page := true;
          links[l].has_prefetch := false;
          undefine links[l].prefetch;
        end;
        if links[l].beat = PAGE_BEATS - 1 then
          if links[l].has_page & links[l].count < QUEUE then
            links[l].queue[links[l].count].page := links[l].page;
            links[l].queue[links[l].count].seq := links[l].seq;
            links[l].queue[links[l].count].closed := false;
            links[l].count := links[l].count + 1;
          elsif links[l].has_page then
            freed[links[l].page] := true;
          end;
          links[l].has_page := false;
          undefine links[l].page;
          links[l].seq := (links[l].seq + 1) % SEQS;
          links[l].beat := 0;
        else
          links[l].beat := links[l].beat + 1;
        end;
      end;
    end;

    -- PARTITIONS: a beat is held until wr_gnt, the next one offered after it
    for l: link_t do
      if links[l].gnt then
        links[l].req := false;
      end;
    end;
    if r0 & !links[0].req then links[0].req := true; end;
    if r1 & !links[1].req then links[1].req := true; end;
    for l: link_t do
      links[l].gnt := granted[l];
    end;

    -- ALLOCATOR: one lowest free page per edge, links in turn
    for k: link_t do
      w := (allocate_next + k) % LINKS;
      if !links[w].has_prefetch then
        for p: page_t do
          if !links[w].has_prefetch & free[p] then
            free[p] := false;
            links[w].prefetch := p;
            links[w].has_prefetch := true;
            allocate_next := (w + 1) % LINKS;
          end;
        end;
      end;
    end;

    -- FREE LIST: frees land after the allocator has looked, no bypass
    for p: page_t do
      if freed[p] then
        assert !free[p] "page freed twice";
        free[p] := true;
      end;
    end;

    for g: group_t do
      grant[g] := next_grant[g];
    end;

    -- Free pages keep stale data, which only grows the state space.
    for p: page_t do
      if free[p] then
        for b: beat_t do
          if !pending(slot_group(p, b), slot_row(p, b)) then
            undefine memory[slot_group(p, b)][slot_row(p, b)];
          end;
        end;
      end;
    end;
  end;
end;

startstate
  for l: link_t do
    undefine links[l];
    links[l].req := false;
    links[l].gnt := false;
    links[l].beat := 0;
    links[l].seq := 0;
    links[l].has_prefetch := true;
    links[l].prefetch := l;
    links[l].has_page := false;
    links[l].count := 0;
  end;
  for p: page_t do
    free[p] := p >= LINKS;
  end;
  for g: group_t do
    grant[g].op := IDLE;
    undefine grant[g].row;
    undefine grant[g].tag;
    macro_in[g].op := IDLE;
    undefine macro_in[g].row;
    undefine macro_in[g].tag;
    round[g] := 0;
  end;
  undefine memory;
  read_beat := 0;
  read_link := 0;
  allocate_next := 0;
end;

function owners(p: page_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if free[p] then n := n + 1; end;
  for l: link_t do
    if links[l].has_prefetch & links[l].prefetch = p then n := n + 1; end;
    if links[l].has_page & links[l].page = p then n := n + 1; end;
    for i: 0..QUEUE-1 do
      if i < links[l].count & links[l].queue[i].page = p then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 end;

liveness "link 0 is granted"
  !links[0].req;

liveness "link 1 is granted"
  !links[1].req;
