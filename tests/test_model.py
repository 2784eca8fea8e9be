import json
import random
import subprocess
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import tfb_link as lk
import tfb_merger as mg
import tfb_model as tm

ALL = 0xF
OVERFLOW = 0x20


def run_case(name, seed=1):
    scenario = json.loads((CASES / f"model_{name}.json").read_text())
    return scenario, tm.run(scenario, seed)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def unpack(beats):
    words = []
    for beat in beats:
        words += [field(beat, 64 * k, 64) for k in range(4)]
    return words


def by_orbit(result):
    return {frame.orbit: frame for frame in result.timeframes}


def orbit16(scenario, frame):
    return (scenario.get("first_orbit", 0x1FFFC) + frame) & 0xFFFF


def check_stream(result):
    """Header layout, beat counts, padding and page accounting of every timeframe."""
    for sequence, frame in enumerate(result.timeframes):
        header = frame.beats[0]
        assert field(header, 0, 16) == frame.orbit
        assert field(header, 32, 16) == sequence & 0xFFFF
        assert field(header, 48, 8) == 0
        assert field(header, 56, 8) == 0xA5
        assert field(header, 192, 64) == 0

        masks = [field(header, 16 + 4 * m, 4) for m in range(4)]
        assert masks == [frame.present, frame.late, frame.missing, frame.overflowed]
        for link in range(4):
            owners = sum((mask >> link) & 1 for mask in masks)
            assert owners == (frame.enabled >> link) & 1

        expected_beats = 1
        offset = 1
        for link in range(4):
            words = field(header, 64 + 32 * link, 16)
            flags = field(header, 64 + 32 * link + 16, 7)
            assert field(header, 64 + 32 * link + 23, 9) == 0
            if not (frame.present >> link) & 1:
                assert words == 0
            if not ((frame.present | frame.overflowed) >> link) & 1:
                assert flags == 0
            if (frame.overflowed >> link) & 1:
                assert flags & OVERFLOW
            count = -(-words // 4)
            link_words = unpack(frame.beats[offset:offset + count])
            assert link_words[:words] == frame.frames[link].words if words else True
            assert all(word == 0 for word in link_words[words:])
            offset += count
            expected_beats += count
        assert len(frame.beats) == expected_beats

    lasts = [last for _, last in result.beats()]
    assert sum(lasts) == len(result.timeframes)
    assert result.pages_accounted == mg.PAGES
    assert result.queued == 0
    assert result.free_pages == mg.PAGES - mg.LINKS


# LINK LEVEL

def test_scrambler_matches_bit_serial_reference():
    rng = random.Random(5)
    words = [rng.getrandbits(64) for _ in range(40)]
    history = [rng.getrandbits(1) for _ in range(58)]
    serial = []
    bits = list(history)
    for word in words:
        out = 0
        for j in range(64):
            bit = ((word >> j) & 1) ^ bits[-39] ^ bits[-58]
            bits.append(bit)
            out |= bit << j
        serial.append(out)
    state = sum(bit << i for i, bit in enumerate(history))
    scrambler = lk.Scrambler(state)
    assert [scrambler.scramble(word) for word in words] == serial

    descrambler = lk.Descrambler()
    recovered = [descrambler.descramble(word) for word in serial]
    assert recovered[1:] == words[1:]


def test_crc_is_ieee_over_little_endian_bytes():
    assert lk.crc32_words([]) == 0
    word = int.from_bytes(b"12345678", "little")
    assert lk.crc32_words([word, word]) == zlib.crc32(b"1234567812345678")
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_lock_needs_64_valid_and_drops_at_16_invalid():
    valid = [lk.idle_block()] * 64
    assert list(lk.rx_side(valid)) == []
    events = list(lk.rx_side(valid + [lk.idle_block()]))
    assert [event[0] for event in events] == ["word"] and events[0][1] == 64

    window = [(0b11, 0)] * 15 + [lk.idle_block()] * 49 + [(0b00, 0)] * 15 + [lk.idle_block()] * 49
    events = list(lk.rx_side(valid + window))
    assert all(event[0] == "word" for event in events) and len(events) == 128

    events = list(lk.rx_side(valid + [(0b00, 0)] * 16 + [lk.idle_block()] * 4))
    assert [event[0] for event in events] == ["word"] * 15 + ["loss"]


def test_frame_rules_and_orbit_check():
    timing = lk.LinkTiming()
    blocks = [lk.idle_block()] * 64
    blocks.append(lk.heartbeat_block(10))
    blocks += lk.packet_blocks([1, 2, 3], 10)
    blocks.append(lk.data_block(9))
    blocks.append((lk.HEADER_CONTROL, 0x55))
    blocks.append(lk.heartbeat_block(11))
    blocks += lk.packet_blocks([4], 11)
    blocks[-1] = lk.trailer_block(2, lk.crc32_words([4]) ^ 1)
    blocks.append(lk.heartbeat_block(40))
    blocks.append(lk.heartbeat_block(42))
    blocks.append(lk.heartbeat_block(43))
    frames, counters = lk.link_frames(0, lk.scramble_stream(blocks, 0x123), timing, lambda cycle: True)

    assert [frame.orbit for frame in frames] == [10, 11, 40, 42]
    assert len(frames[0].words) == 5 and frames[0].flags == lk.FLAG_PROTOCOL
    assert frames[1].flags == lk.FLAG_PROTOCOL | lk.FLAG_CRC | lk.FLAG_GAP
    assert frames[2].flags == lk.FLAG_ORBIT | lk.FLAG_GAP
    assert frames[3].flags == 0
    assert counters.protocol == 3 and counters.crc == 1 and counters.orbit == 1


# MERGER LEVEL

def test_clean_workload():
    scenario, result = run_case("clean")
    check_stream(result)
    assert len(result.timeframes) == scenario["frames"]
    for f, frame in enumerate(result.timeframes):
        assert frame.orbit == orbit16(scenario, f)
        assert frame.present == ALL
        for link in range(4):
            count = frame.words[link]
            words = unpack(frame.beats[1 + sum(-(-c // 4) for c in frame.words[:link]):])[:count]
            assert words == result.stored[link][f]
    assert all(counters.overflow == 0 for counters in result.top_counters)


def test_lost_heartbeat():
    scenario, result = run_case("lost_heartbeat")
    check_stream(result)
    frames = by_orbit(result)
    for f in range(scenario["frames"]):
        frame = frames[orbit16(scenario, f)]
        assert frame.late == (0b0100 if f in (3, 4) else 0)
        assert frame.present == ALL & ~frame.late
    assert result.link_counters[2].gap == 1
    assert result.top_counters[2].discarded == 1
    assert all(counters.overflow == 0 for counters in result.top_counters)


def test_extra_heartbeat_late_in_frame():
    scenario, result = run_case("extra_heartbeat")
    check_stream(result)
    frame = by_orbit(result)[orbit16(scenario, 4)]
    assert frame.present == ALL
    assert frame.flags[1] == lk.FLAG_GAP
    assert frame.frames[1].words == result.stored[1][4][:frame.words[1]]
    assert frame.words[1] < len(result.stored[1][4])
    assert result.top_counters[1].discarded == 1
    assert sum(counters.discarded for counters in result.top_counters) == 1


def test_extra_heartbeat_early_costs_only_its_link():
    scenario, result = run_case("extra_heartbeat_early")
    check_stream(result)
    frame = by_orbit(result)[orbit16(scenario, 4)]
    assert frame.present == 0b1111
    assert frame.late == 0
    assert frame.words[1] == 51
    assert [counters.discarded for counters in result.top_counters] == [0, 1, 0, 0]


def test_two_lost_heartbeats_overflow_with_ready_high():
    scenario, result = run_case("two_lost_heartbeats")
    check_stream(result)
    frames = by_orbit(result)
    for f in range(scenario["frames"]):
        assert frames[orbit16(scenario, f)].late == (0b0100 if f in (3, 4, 5) else 0)
    assert result.top_counters[2].overflow == 1
    assert result.top_counters[2].discarded == 1
    assert len(result.frames[2][3].words) > mg.PAGE_ENTRIES * mg.PAGE_WORDS


def test_orbit_bit_flip_costs_one_frame():
    scenario, result = run_case("orbit_flip")
    check_stream(result)
    frames = by_orbit(result)
    assert frames[orbit16(scenario, 4)].late == 0b0001
    assert frames[orbit16(scenario, 3)].present == ALL
    assert frames[orbit16(scenario, 3)].flags[0] == lk.FLAG_GAP
    assert frames[orbit16(scenario, 5)].present == ALL
    assert result.link_counters[0].orbit == 1
    assert [reason for _, _, reason in result.top_counters[0].discards] == ["orbit"]

    # bit 20 leaves the low 16 bits alone, so only the 32-bit check catches it
    assert frames[orbit16(scenario, 7)].late == 0b0010
    assert [reason for _, _, reason in result.top_counters[1].discards] == ["orbit"]


def test_late_frame_after_its_timeframe():
    scenario, result = run_case("late_frame")
    check_stream(result)
    frames = by_orbit(result)
    assert frames[orbit16(scenario, 4)].late == 0b1000
    assert frames[orbit16(scenario, 5)].present == ALL
    assert result.top_counters[3].late == 1
    assert [(orbit, reason) for _, orbit, reason in result.top_counters[3].discards] == [(orbit16(scenario, 4), "behind")]


def test_disabled_link_leftover_frames():
    scenario, result = run_case("disabled_link")
    check_stream(result)
    disabled_at = scenario["enable"][1][0]
    after = [frame for frame in result.timeframes if frame.select_cycle >= disabled_at]
    assert after
    for frame in after:
        assert frame.enabled == 0b1011
        assert not ((frame.present | frame.late | frame.missing | frame.overflowed) >> 2) & 1
    taken = sum(1 for frame in result.timeframes if ((frame.present | frame.overflowed) >> 2) & 1)
    assert taken + result.top_counters[2].discarded == len(result.frames[2])
    reasons = [reason for _, _, reason in result.top_counters[2].discards]
    assert reasons.count("disabled") >= 2 and set(reasons) == {"disabled"}


def test_silent_link_times_out_without_overflow():
    scenario, result = run_case("silent_link")
    check_stream(result)
    assert len(result.timeframes) == scenario["frames"]
    for frame in result.timeframes:
        assert frame.present == 0b0111 and frame.late == 0b1000
        first_close = min(frame.frames[link].close_time for link in range(3))
        assert frame.select_cycle - first_close == 8 * scenario["timeout"]
    assert all(counters.overflow == 0 for counters in result.top_counters)


def test_timeout_above_heartbeat_interval_overflows_with_ready_high():
    scenario, result = run_case("silent_link_long_timeout")
    check_stream(result)
    assert sum(counters.overflow for counters in result.top_counters) > 0


def test_empty_and_page_aligned_frames():
    scenario, result = run_case("empty_aligned")
    check_stream(result)
    for f in (2, 3, 4):
        frame = by_orbit(result)[orbit16(scenario, f)]
        assert frame.present == ALL
        for link in range(4):
            exact = [fault["words"] for fault in scenario["links"][link]["faults"] if fault["frame"] == f][0]
            assert frame.words[link] == exact
    assert result.free_pages + mg.LINKS == mg.PAGES


def test_stall_drops_whole_links():
    scenario, result = run_case("stall")
    check_stream(result)
    overflowed = [frame for frame in result.timeframes if frame.overflowed]
    assert overflowed
    for frame in overflowed:
        assert frame.present & frame.overflowed == 0
    assert result.min_free >= mg.PAGES - mg.LINKS * (mg.PAGE_ENTRIES + 1)
    assert all(counters.overflow > 0 for counters in result.top_counters)


def test_stall_with_empty_frames_loses_frame_ends():
    scenario, result = run_case("stall_empty_frames")
    check_stream(result)
    built = {frame.orbit for frame in result.timeframes}
    for counters in result.top_counters:
        lost = [orbit for _, orbit, reason in counters.discards if reason == "lost"]
        assert lost and counters.overflow == len(lost)
        assert not built & set(lost)
    assert len(result.timeframes) + len(lost) == scenario["frames"]


def test_link_errors_flag_their_frames():
    scenario, result = run_case("link_errors")
    check_stream(result)
    frames = by_orbit(result)
    assert frames[orbit16(scenario, 2)].flags[0] == lk.FLAG_CRC
    assert result.link_counters[1].lock_loss == 1
    assert frames[orbit16(scenario, 6)].flags[2] == lk.FLAG_LOCK_LOSS
    assert frames[orbit16(scenario, 3)].flags[1] == lk.FLAG_LOCK_LOSS | lk.FLAG_SYNC
    assert result.link_counters[0].crc == 1
    assert result.link_counters[1].sync == lk.LOCK_LOSS_INVALID - 1


def test_cli_writes_blocks_and_beats(tmp_path):
    command = [sys.executable, str(ROOT / "model" / "tfb_model.py"), str(CASES / "model_empty_aligned.json"),
               "--seed", "3", "--blocks", str(tmp_path / "blocks"), "--beats", str(tmp_path / "beats.txt")]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    assert "orbit fffe present 1111" in output
    lines = (tmp_path / "beats.txt").read_text().splitlines()
    assert sum(int(line.split()[0]) for line in lines) == 12
    assert len((tmp_path / "blocks" / "link0.hex").read_text().splitlines()) > 4000
