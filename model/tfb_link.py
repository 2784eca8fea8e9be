import zlib
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

TYPE_IDLE = 0x1E
TYPE_HEARTBEAT = 0x78
TYPE_PACKET = 0x33
TYPE_TRAILER = 0x87

FLAG_CRC = 1 << 0
FLAG_PROTOCOL = 1 << 1
FLAG_GAP = 1 << 2
FLAG_LOCK_LOSS = 1 << 3
FLAG_SYNC = 1 << 4
FLAG_OVERFLOW = 1 << 5
FLAG_ORBIT = 1 << 6

LOCK_VALID_BLOCKS = 64
LOCK_WINDOW = 64
LOCK_LOSS_INVALID = 16

RX_PERIOD_NS = 10.0
CORE_PERIOD_NS = 1000.0 / 115.2

# The word reaches the parser and the top this many core cycles after its block is at the pin.
LINK_LATENCY = 12

RESET = "reset"


# SCRAMBLER, x^58 + x^39 + 1, bit 0 first

class Scrambler:
    def __init__(self, state=0):
        self.history = state & MASK58           # bit i is s[n-58+i]

    def scramble(self, data):
        low = (data ^ (self.history >> 19) ^ self.history) & ((1 << 39) - 1)
        self.history = ((self.history >> 39) | (low << 19)) & MASK58
        high = ((data >> 39) ^ (self.history >> 19) ^ self.history) & ((1 << 25) - 1)
        self.history = ((self.history >> 25) | (high << 33)) & MASK58
        return low | (high << 39)


class Descrambler:
    def __init__(self):
        self.history = 0

    def descramble(self, received):
        stream = (received << 58) | self.history
        self.history = received >> 6
        return ((stream >> 58) ^ (stream >> 19) ^ stream) & MASK64


def crc32_words(words):
    crc = 0
    for word in words:
        crc = zlib.crc32(word.to_bytes(8, "little"), crc)
    return crc


# BLOCK BUILDERS, descrambled payloads

def idle_block():
    return (HEADER_CONTROL, TYPE_IDLE)


def heartbeat_block(orbit, bunch=0):
    return (HEADER_CONTROL, TYPE_HEARTBEAT | ((bunch & 0xFFF) << 16) | ((orbit & 0xFFFFFFFF) << 32))


def packet_header_block(length, orbit, bunch=0):
    return (HEADER_CONTROL, TYPE_PACKET | ((length & 0xFF) << 8) | ((bunch & 0xFFF) << 16) | ((orbit & 0xFFFFFFFF) << 32))


def trailer_block(count, crc):
    return (HEADER_CONTROL, TYPE_TRAILER | ((count & 0xFF) << 8) | ((crc & 0xFFFFFFFF) << 32))


def data_block(word):
    return (HEADER_DATA, word & MASK64)


def packet_blocks(data_words, orbit, bunch=0):
    blocks = [packet_header_block(len(data_words), orbit, bunch)]
    blocks += [data_block(word) for word in data_words]
    blocks.append(trailer_block(len(data_words), crc32_words(data_words)))
    return blocks


def scramble_stream(items, seed_state=0):
    scrambler = Scrambler(seed_state)
    wire = []
    for item in items:
        if item[0] == RESET:
            wire.append(item)
            continue
        header, payload = item
        wire.append((header, scrambler.scramble(payload)))
    return wire


# FRAMES

@dataclass
class Frame:
    link: int
    orbit: int                                  # 32-bit opening orbit
    open_time: int
    flags: int = 0
    words: list = field(default_factory=list)
    word_times: list = field(default_factory=list)
    close_time: int = None
    previous_orbit: int = None                  # heartbeat before the opening one, None after a loss

    @property
    def orbit16(self):
        return self.orbit & 0xFFFF


@dataclass
class LinkCounters:
    frames: int = 0
    crc: int = 0
    protocol: int = 0
    gap: int = 0
    lock_loss: int = 0
    sync: int = 0
    orbit: int = 0


class LinkTiming:
    """Maps rx block index to core cycles for one recovered clock."""

    def __init__(self, ppm=0.0, phase_ns=0.0):
        self.period_ns = RX_PERIOD_NS / (1.0 + ppm * 1e-6)
        self.phase_ns = phase_ns

    def block_time_ns(self, index):
        return self.phase_ns + index * self.period_ns

    def core_cycle(self, index):
        return int(self.block_time_ns(index) // CORE_PERIOD_NS) + LINK_LATENCY

    def block_index(self, time_ns):
        return max(0, round((time_ns - self.phase_ns) / self.period_ns))


# RX SIDE: descrambler, block lock, FIFO write

def rx_side(wire):
    """Yields ('word', index, header, payload), ('loss', index) and ('reset', index) in block order."""
    descrambler = Descrambler()
    locked = False
    valid_run = 0
    window_count = 0
    window_invalid = 0
    index = 0
    for item in wire:
        if item[0] == RESET:
            yield ("reset", index)
            descrambler = Descrambler()
            locked = False
            valid_run = 0
            index += item[1]
            continue

        header, received = item
        payload = descrambler.descramble(received)
        valid = header in (HEADER_DATA, HEADER_CONTROL)

        if not locked:
            valid_run = valid_run + 1 if valid else 0
            if valid_run == LOCK_VALID_BLOCKS:
                locked = True
                window_count = 0
                window_invalid = 0
            index += 1
            continue

        window_count += 1
        if not valid:
            window_invalid += 1
        if window_invalid == LOCK_LOSS_INVALID:
            locked = False
            valid_run = 0
            yield ("loss", index)
            index += 1
            continue
        yield ("word", index, header, payload)
        if window_count == LOCK_WINDOW:
            window_count = 0
            window_invalid = 0
        index += 1


# CORE SIDE: parser, CRC, orbit check, frames

class Parser:
    def __init__(self, link, enabled):
        self.link = link
        self.enabled = enabled                  # enabled(cycle) -> bool
        self.frame = None
        self.in_packet = False
        self.packet_length = 0
        self.packet_count = 0
        self.packet_data = []
        self.last_orbit = None                  # last heartbeat seen without a loss since
        self.frames = []
        self.counters = LinkCounters()

    # Sync errors count always; the others only while a frame is open.
    def _error(self, flag):
        if flag == FLAG_SYNC:
            self.counters.sync += 1
        if self.frame is None:
            return
        if flag == FLAG_PROTOCOL:
            self.counters.protocol += 1
        elif flag == FLAG_CRC:
            self.counters.crc += 1
        self.frame.flags |= flag

    def _store(self, word, time):
        if self.frame is not None:
            self.frame.words.append(word)
            self.frame.word_times.append(time)

    def _close(self, time, closing_orbit=None):
        frame = self.frame
        if frame is None:
            return
        accepted = frame.previous_orbit is not None and frame.previous_orbit == (frame.orbit - 1) & 0xFFFFFFFF
        if closing_orbit is not None:
            if closing_orbit == (frame.orbit + 1) & 0xFFFFFFFF:
                accepted = True
            else:
                frame.flags |= FLAG_GAP
                self.counters.gap += 1
        else:
            frame.flags |= FLAG_LOCK_LOSS
        if not accepted:
            frame.flags |= FLAG_ORBIT
            self.counters.orbit += 1
        frame.close_time = time
        self.counters.frames += 1
        self.frames.append(frame)
        self.frame = None

    def loss(self, time):
        self.counters.lock_loss += 1
        self._close(time)
        self.in_packet = False
        self.last_orbit = None

    def word(self, time, header, payload):
        if header not in (HEADER_DATA, HEADER_CONTROL):
            self._error(FLAG_SYNC)
            return

        if header == HEADER_DATA:
            if not self.in_packet:
                self._error(FLAG_PROTOCOL)
                return
            self.packet_count += 1
            self.packet_data.append(payload)
            self._store(payload, time)
            return

        block_type = payload & 0xFF
        if block_type == TYPE_IDLE:
            return

        if block_type == TYPE_HEARTBEAT:
            orbit = payload >> 32
            if self.in_packet:
                self._error(FLAG_PROTOCOL)
                self.in_packet = False
            self._close(time, orbit)
            previous = self.last_orbit
            self.last_orbit = orbit
            if self.enabled(time):
                self.frame = Frame(self.link, orbit, time, previous_orbit=previous)
            return

        if block_type == TYPE_PACKET:
            if self.in_packet:
                self._error(FLAG_PROTOCOL)
            self._store(payload, time)
            self.in_packet = True
            self.packet_length = (payload >> 8) & 0xFF
            self.packet_count = 0
            self.packet_data = []
            return

        if block_type == TYPE_TRAILER:
            self._store(payload, time)
            if not self.in_packet:
                self._error(FLAG_PROTOCOL)
                return
            count_field = (payload >> 8) & 0xFF
            if count_field != self.packet_length or self.packet_count != self.packet_length:
                self._error(FLAG_PROTOCOL)
            if (payload >> 32) != crc32_words(self.packet_data):
                self._error(FLAG_CRC)
            self.in_packet = False
            return

        self._error(FLAG_PROTOCOL)


def link_frames(link, wire, timing, enabled):
    """Runs one link's wire blocks through the partition and returns (frames, counters)."""
    parser = Parser(link, enabled)
    for event in rx_side(wire):
        time = timing.core_cycle(event[1])
        if event[0] == "word":
            parser.word(time, event[2], event[3])
        else:
            parser.loss(time)
    return parser.frames, parser.counters
