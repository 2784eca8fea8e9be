from collections import deque
from dataclasses import dataclass, field

from tfb_link import FLAG_GAP, FLAG_LOCK_LOSS, FLAG_ORBIT, FLAG_OVERFLOW

LINKS = 4
PAGES = 192
PAGE_WORDS = 32
BEAT_WORDS = 4
PAGE_ENTRIES = 32
FRAME_END_ENTRIES = 8
TIMEOUT_UNIT = 8
DISCARD_WINDOW = 64
HEARTBEAT_UNITS = 58                        # 4.03 us, the longest heartbeat interval
HEADER_MARK = 0xA5


def older(a, b):
    return 1 <= (b - a) % 65536 <= 32767


def pack_beat(words):
    value = 0
    for k, word in enumerate(words):
        value |= word << (64 * k)
    return value


def frame_beats(words):
    return [pack_beat(words[i:i + BEAT_WORDS]) for i in range(0, len(words), BEAT_WORDS)]


@dataclass
class Timeframe:
    orbit: int
    sequence: int
    present: int = 0
    late: int = 0
    missing: int = 0
    overflowed: int = 0
    words: list = field(default_factory=lambda: [0] * LINKS)
    flags: list = field(default_factory=lambda: [0] * LINKS)
    frames: list = field(default_factory=lambda: [None] * LINKS)
    select_cycle: int = 0
    enabled: int = 0
    beats: list = field(default_factory=list)
    beat_cycles: list = field(default_factory=list)

    def header(self):
        value = (self.orbit & 0xFFFF) | (self.present << 16) | (self.late << 20)
        value |= (self.missing << 24) | (self.overflowed << 28)
        value |= (self.sequence & 0xFFFF) << 32
        value |= HEADER_MARK << 56
        for link in range(LINKS):
            value |= (self.words[link] & 0xFFFF) << (64 + 32 * link)
            value |= (self.flags[link] & 0x7F) << (64 + 32 * link + 16)
        return value


@dataclass
class QueuedFrame:
    frame: object                               # tfb_link.Frame
    pages: list = field(default_factory=list)   # [page, words] entries still queued
    flags: int = 0
    closed: bool = False
    close_time: int = None
    words: int = 0

    @property
    def orbit16(self):
        return self.frame.orbit & 0xFFFF


@dataclass
class TopCounters:
    overflow: int = 0
    late: int = 0
    missing: int = 0
    discarded: int = 0
    discards: list = field(default_factory=list)    # (cycle, orbit, reason)


class LinkPort:
    """Top side of one link: prefetched page, descriptor queue and the open frame."""

    def __init__(self, link, top):
        self.link = link
        self.top = top
        self.prefetch = None
        self.queue = deque()
        self.open = None
        self.dropping = False
        self.counters = TopCounters()

    def page_entries(self):
        return sum(len(entry.pages) for entry in self.queue)

    def frame_end_entries(self):
        return sum(1 for entry in self.queue if entry.closed)

    def _ensure_open(self, frame):
        if self.open is None or self.open.frame is not frame:
            self.open = QueuedFrame(frame)
            self.queue.append(self.open)
            self.dropping = False

    def _rollback(self):
        for page, _ in self.open.pages:
            self.top.free_page(page)
        self.open.pages = []
        self.open.words = 0
        self.dropping = True
        self.counters.overflow += 1

    def page_start(self, frame):
        self._ensure_open(frame)
        if self.dropping:
            return
        if self.prefetch is None:
            self.prefetch = self.top.allocate()
        if self.prefetch is None:
            self._rollback()

    def page_done(self, frame, words):
        self._ensure_open(frame)
        if self.dropping:
            return
        if self.page_entries() >= PAGE_ENTRIES:
            self._rollback()
            return
        self.open.pages.append([self.prefetch, words])
        self.open.words += words
        self.prefetch = self.top.allocate()

    def frame_end(self, frame, time):
        self._ensure_open(frame)
        entry = self.open
        self.open = None
        if self.frame_end_entries() >= FRAME_END_ENTRIES:
            for page, _ in entry.pages:
                self.top.free_page(page)
            self.queue.remove(entry)
            if not self.dropping:
                self.counters.overflow += 1
            self.counters.discarded += 1
            self.counters.discards.append((time, entry.orbit16, "lost"))
            self.dropping = False
            return
        entry.flags = frame.flags | (FLAG_OVERFLOW if self.dropping else 0)
        entry.closed = True
        entry.close_time = time
        self.dropping = False

    def head(self):
        if self.queue and self.queue[0].closed:
            return self.queue[0]
        return None

    def discard_head(self, cycle, reason):
        entry = self.queue.popleft()
        for page, _ in entry.pages:
            self.top.free_page(page)
        self.counters.discarded += 1
        self.counters.discards.append((cycle, entry.orbit16, reason))


def link_events(frame):
    """Page start, page done and frame end times for one closed frame."""
    events = []
    words = len(frame.words)
    for start in range(0, words, PAGE_WORDS):
        end = min(start + PAGE_WORDS, words)
        events.append((frame.word_times[start], 0, "start", frame, 0))
        done = frame.word_times[end - 1] if end - start == PAGE_WORDS else frame.close_time
        events.append((done, 1, "done", frame, end - start))
    events.append((frame.close_time, 2, "end", frame, 0))
    return events


class Top:
    def __init__(self, enable, timeout, ready):
        self.enable = enable                    # enable(cycle) -> 4-bit mask
        self.timeout = timeout                  # timeout(cycle) -> TIMEOUT register
        self.ready = ready                      # ready(cycle) -> bool
        self.free = set(range(PAGES))
        self.min_free = PAGES
        self.ports = [LinkPort(link, self) for link in range(LINKS)]
        for port in self.ports:
            port.prefetch = self.allocate()
        self.last_orbit = None
        self.sequence = 0
        self.timeframes = []
        self.sending = deque()                  # (beat, last, page to free, link, entry done)
        self.current = None

    def allocate(self):
        if not self.free:
            return None
        page = min(self.free)
        self.free.remove(page)
        self.min_free = min(self.min_free, len(self.free))
        return page

    def free_page(self, page):
        assert page not in self.free, f"page {page} freed twice"
        self.free.add(page)

    # MERGER SELECTION

    def _select(self, cycle):
        mask = self.enable(cycle)
        for link, port in enumerate(self.ports):
            while True:
                head = port.head()
                if head is None:
                    break
                behind = self.last_orbit is not None and (self.last_orbit - head.orbit16) % 65536 <= DISCARD_WINDOW
                if not (mask >> link) & 1:
                    port.discard_head(cycle, "disabled")
                elif head.flags & FLAG_ORBIT:
                    port.discard_head(cycle, "orbit")
                elif behind:
                    port.discard_head(cycle, "behind")
                else:
                    break

        heads = {link: self.ports[link].head() for link in range(LINKS) if (mask >> link) & 1}
        closed = {link: head for link, head in heads.items() if head is not None}
        if not closed:
            return None
        orbit = None
        for head in closed.values():
            if orbit is None or older(head.orbit16, orbit):
                orbit = head.orbit16
        # An early close (gap or lock-loss flag) waits one heartbeat interval longer.
        limit = TIMEOUT_UNIT * self.timeout(cycle)
        waited = False
        for head in closed.values():
            early = head.orbit16 == orbit and head.flags & (FLAG_GAP | FLAG_LOCK_LOSS)
            extra = TIMEOUT_UNIT * HEARTBEAT_UNITS if early else 0
            if cycle - head.close_time >= limit + extra:
                waited = True
        if len(closed) < len(heads) and not waited:
            return None
        return self._build(cycle, orbit, mask, closed)

    def _build(self, cycle, orbit, mask, closed):
        frame = Timeframe(orbit, self.sequence, select_cycle=cycle, enabled=mask)
        self.sequence = (self.sequence + 1) & 0xFFFF
        for link in range(LINKS):
            if not (mask >> link) & 1:
                continue
            port = self.ports[link]
            head = closed.get(link)
            if head is None:
                frame.late |= 1 << link
                port.counters.late += 1
            elif head.orbit16 != orbit:
                frame.missing |= 1 << link
                port.counters.missing += 1
            elif head.flags & FLAG_OVERFLOW:
                frame.overflowed |= 1 << link
                frame.flags[link] = head.flags
                port.queue.popleft()
                for page, _ in head.pages:
                    self.free_page(page)
            else:
                frame.present |= 1 << link
                frame.words[link] = head.words
                frame.flags[link] = head.flags
                frame.frames[link] = head.frame
        self.last_orbit = orbit
        self.timeframes.append(frame)

        beats = [(frame.header(), None, None)]
        for link in range(LINKS):
            if not (frame.present >> link) & 1:
                continue
            port = self.ports[link]
            head = port.queue[0]
            offset = 0
            for number, (page, words) in enumerate(head.pages):
                page_words = head.frame.words[offset:offset + words]
                offset += words
                page_beats = frame_beats(page_words)
                for index, beat in enumerate(page_beats):
                    release = (link, page) if index == len(page_beats) - 1 else None
                    beats.append((beat, release, None))
            beats.append((None, None, link))
        self.sending = deque(beats)
        self.current = frame
        return frame

    # OUTPUT DRAIN

    def _drain(self, cycle):
        while self.sending and self.sending[0][0] is None:
            link = self.sending.popleft()[2]
            self.ports[link].queue.popleft()
        if not self.sending or not self.ready(cycle):
            return
        beat, release, _ = self.sending.popleft()
        self.current.beats.append(beat)
        self.current.beat_cycles.append(cycle)
        if release is not None:
            link, page = release
            entry = self.ports[link].queue[0]
            assert entry.pages[0][0] == page
            entry.pages.pop(0)
            self.free_page(page)
        while self.sending and self.sending[0][0] is None:
            link = self.sending.popleft()[2]
            self.ports[link].queue.popleft()

    def step(self, cycle):
        if not self.sending:
            if self._select(cycle) is not None:
                return
        self._drain(cycle)

    def busy(self):
        return bool(self.sending) or any(port.head() is not None for port in self.ports)

    def queued(self):
        return sum(len(port.queue) for port in self.ports)

    def pages_accounted(self):
        queued = sum(len(entry.pages) for port in self.ports for entry in port.queue)
        prefetched = sum(1 for port in self.ports if port.prefetch is not None)
        return len(self.free) + queued + prefetched
