#!/usr/bin/env python3
import argparse
import json
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tfb_link as lk
import tfb_merger as mg

LOCK_IDLES = 80
RELOCK_IDLES = 72
TAIL_IDLES = 24


def schedule(changes, default):
    """Step function of core cycles from a list of [cycle, value] pairs."""
    points = sorted((int(cycle), value) for cycle, value in changes) if changes else []

    def value_at(cycle):
        value = default
        for start, level in points:
            if cycle < start:
                break
            value = level
        if value == "toggle":
            return cycle % 2 == 0
        return value

    return value_at


# STIMULUS

def packets_for_words(rng, words, orbit):
    """Packets that store exactly `words` words (0, or 2 and more)."""
    blocks = []
    while words > 0:
        size = min(words, 62)
        if words - size == 1:
            size -= 1
        data = [rng.getrandbits(64) for _ in range(size - 2)]
        blocks.append(lk.packet_blocks(data, orbit))
        words -= size
    return blocks


def random_packets(rng, slots, orbit, load, max_packet):
    packets = []
    while slots > 2:
        if rng.random() > load:
            packets.append([lk.idle_block()])
            slots -= 1
            continue
        length = rng.randint(0, min(max_packet, slots - 2))
        packets.append(lk.packet_blocks([rng.getrandbits(64) for _ in range(length)], orbit))
        slots -= length + 2
    return packets, slots


def insert_at(packets, fraction, blocks):
    position = min(len(packets), int(len(packets) * fraction))
    packets.insert(position, blocks)


def link_stream(rng, scenario, link, timing):
    spec = scenario["links"][link]
    faults = spec.get("faults", [])
    frames = scenario["frames"]
    interval = scenario["interval_ns"]
    start_ns = scenario.get("start_ns", 1200.0)
    first_orbit = scenario.get("first_orbit", 0x1FFFC)
    load = scenario.get("load", 0.97)
    max_packet = scenario.get("max_packet", 48)

    if any(fault["kind"] == "silent" for fault in faults):
        total = timing.block_index(start_ns + frames * interval) + TAIL_IDLES
        return [lk.idle_block()] * total, []

    delays = [0.0] * (frames + 1)
    for fault in faults:
        if fault["kind"] == "delay_heartbeat":
            delays[fault["frame"]] += fault["ns"]
    beats = [timing.block_index(start_ns + f * interval + delays[f]) for f in range(frames + 1)]

    blocks = [lk.idle_block()] * beats[0]
    stored = []
    for f in range(frames + 1):
        orbit = (first_orbit + f) & 0xFFFFFFFF
        heartbeat = lk.heartbeat_block(orbit)
        for fault in faults:
            if fault.get("frame") != f:
                continue
            if fault["kind"] == "lose_heartbeat":
                heartbeat = lk.idle_block()
            elif fault["kind"] == "orbit_flip":
                heartbeat = lk.heartbeat_block(orbit ^ (1 << fault["bit"]))
        blocks.append(heartbeat)
        if f == frames:
            break

        slots = beats[f + 1] - beats[f] - 1
        inserts = []
        for fault in faults:
            if fault.get("frame") != f:
                continue
            kind = fault["kind"]
            at = fault.get("at", 0.5)
            if kind == "extra_heartbeat":
                inserts.append((at, [lk.heartbeat_block(orbit)]))
            elif kind == "lock_loss":
                inserts.append((at, [(0b00, 0)] * lk.LOCK_LOSS_INVALID + [lk.idle_block()] * RELOCK_IDLES))
            elif kind == "reset":
                inserts.append((at, [(lk.RESET, fault.get("blocks", 2))] + [lk.idle_block()] * RELOCK_IDLES))
        reserved = sum(span(blocks_in) for _, blocks_in in inserts)

        exact = [fault["words"] for fault in faults if fault["kind"] == "words" and fault["frame"] == f]
        if exact:
            packets = packets_for_words(rng, exact[0], orbit)
            spare = slots - reserved - sum(len(packet) for packet in packets)
        else:
            packets, spare = random_packets(rng, slots - reserved, orbit, load, max_packet)
        assert spare >= 0, f"link {link} frame {f}: frame too short"
        for fault in faults:
            if fault["kind"] == "crc" and fault["frame"] == f:
                for packet in packets:
                    if len(packet) > 2:
                        header, trailer = packet[-1]
                        packet[-1] = (header, trailer ^ (1 << 40))
                        break
        for at, blocks_in in inserts:
            insert_at(packets, at, blocks_in)
        for packet in packets:
            blocks.extend(packet)
        blocks.extend([lk.idle_block()] * spare)
        stored.append([payload for packet in packets for header, payload in packet
                       if header == lk.HEADER_DATA or payload & 0xFF in (lk.TYPE_PACKET, lk.TYPE_TRAILER)])
    blocks.extend([lk.idle_block()] * TAIL_IDLES)
    return blocks, stored


def span(blocks):
    return sum(block[1] if block[0] == lk.RESET else 1 for block in blocks)


@dataclass
class Result:
    timeframes: list
    frames: list                                # per link, closed frames
    link_counters: list
    top_counters: list
    free_pages: int
    pages_accounted: int
    min_free: int
    end_cycle: int
    queued: int
    wires: list = field(default_factory=list)
    stored: list = field(default_factory=list)  # per link and frame, the words the generator meant to be stored

    def beats(self):
        for frame in self.timeframes:
            for index, beat in enumerate(frame.beats):
                yield beat, index == len(frame.beats) - 1


def build_wires(scenario, seed):
    rng = random.Random(seed)
    wires = []
    timings = []
    stored = []
    for link in range(mg.LINKS):
        spec = scenario["links"][link]
        timing = lk.LinkTiming(spec.get("ppm", 0.0), spec.get("phase_ns", 0.0))
        blocks, words = link_stream(rng, scenario, link, timing)
        wires.append(lk.scramble_stream(blocks, rng.getrandbits(58)))
        timings.append(timing)
        stored.append(words)
    return wires, timings, stored


def run(scenario, seed=1, wires=None):
    """Runs a scenario through the partitions and the top; returns a Result."""
    stored = []
    if wires is None:
        wires, timings, stored = build_wires(scenario, seed)
    else:
        timings = [lk.LinkTiming(spec.get("ppm", 0.0), spec.get("phase_ns", 0.0)) for spec in scenario["links"]]

    enable_mask = schedule(scenario.get("enable"), 0xF)
    timeout = schedule(scenario.get("timeout_changes"), scenario.get("timeout", 0x20))
    ready = schedule(scenario.get("ready"), 1)

    frames = []
    link_counters = []
    for link in range(mg.LINKS):
        enabled = (lambda cycle, link=link: bool((enable_mask(cycle) >> link) & 1))
        closed, counters = lk.link_frames(link, wires[link], timings[link], enabled)
        frames.append(closed)
        link_counters.append(counters)

    events = []
    for link in range(mg.LINKS):
        for frame in frames[link]:
            for time, _, kind, item, words in mg.link_events(frame):
                events.append((time, link, kind, item, words))
    events.sort(key=lambda event: event[0])

    top = mg.Top(enable_mask, timeout, ready)
    last_change = max([int(c) for c, _ in scenario.get("ready", [])] + [int(c) for c, _ in scenario.get("enable", [])] + [0])
    horizon = max([event[0] for event in events] + [last_change]) + mg.TIMEOUT_UNIT * 65536 + 100000
    position = 0
    cycle = 0
    while cycle < horizon:
        while position < len(events) and events[position][0] == cycle:
            _, link, kind, frame, words = events[position]
            port = top.ports[link]
            if kind == "start":
                port.page_start(frame)
            elif kind == "done":
                port.page_done(frame, words)
            else:
                port.frame_end(frame, cycle)
            position += 1
        top.step(cycle)
        cycle += 1
        if position == len(events) and cycle > last_change and not top.busy():
            break

    return Result(top.timeframes, frames, link_counters, [port.counters for port in top.ports],
                  len(top.free), top.pages_accounted(), top.min_free, cycle,
                  top.queued(), wires, stored)


# OUTPUT FILES

def write_blocks(wires, directory):
    directory.mkdir(parents=True, exist_ok=True)
    for link, wire in enumerate(wires):
        with open(directory / f"link{link}.hex", "w") as out:
            for item in wire:
                if item[0] == lk.RESET:
                    out.write(f"reset {item[1]}\n")
                else:
                    out.write(f"{item[0]:01x} {item[1]:016x}\n")


def describe(frame):
    masks = f"present {frame.present:04b} late {frame.late:04b} missing {frame.missing:04b} overflowed {frame.overflowed:04b}"
    words = " ".join(f"{count:4d}" for count in frame.words)
    flags = " ".join(f"{flag:02x}" for flag in frame.flags)
    return f"{frame.sequence:5d} orbit {frame.orbit:04x} {masks} words {words} flags {flags} beats {len(frame.beats)}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Annatto-TFB reference model")
    parser.add_argument("scenario", type=Path, help="scenario file (JSON)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=Path, help="write the scrambled link blocks here")
    parser.add_argument("--beats", type=Path, help="write the expected output beats here")
    parser.add_argument("--timeout", type=int, help="TIMEOUT register, in place of the scenario's")
    args = parser.parse_args(argv)

    scenario = json.loads(args.scenario.read_text())
    if args.timeout is not None:
        scenario["timeout"] = args.timeout
    result = run(scenario, args.seed)
    if args.blocks:
        write_blocks(result.wires, args.blocks)
    if args.beats:
        with open(args.beats, "w") as out:
            for beat, last in result.beats():
                out.write(f"{int(last)} {beat:064x}\n")

    for frame in result.timeframes:
        print(describe(frame))
    for link in range(mg.LINKS):
        counters = result.link_counters[link]
        top = result.top_counters[link]
        print(f"link {link}: frames {counters.frames} crc {counters.crc} protocol {counters.protocol} gap {counters.gap} "
              f"lock_loss {counters.lock_loss} sync {counters.sync} orbit {counters.orbit} overflow {top.overflow} "
              f"late {top.late} missing {top.missing} discarded {top.discarded}")
    print(f"free pages {result.free_pages}, accounted {result.pages_accounted}, lowest {result.min_free}, "
          f"end cycle {result.end_cycle}")


if __name__ == "__main__":
    main()
