import argparse
import filecmp
import itertools
import multiprocessing
import os
import random
import re
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, StaircaseTransmitter, place_errors
from lilyturf_model import (COLUMN, CTRL_RESET, LATENCY, LEAD, MASK64, QUEUE_DEPTH, ModelError, Slice, block_slot_macro,
                            choose_candidate, corrected_bit, decode_syndrome, row_syndrome)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(ROOT, "tests", "cases")
PACKAGE = os.path.join(ROOT, "rtl", "lilyturf_pkg.sv")

# AHB MAP

ADDRESS_CTRL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_SNAP = 0x008
COUNTER_ADDRESSES = [("CORR_BITS", 0x010), ("CONFLICTS", 0x014), ("STALE", 0x018), ("ROOM", 0x01C),
                     ("REVERSALS", 0x020), ("SYNC_ERR", 0x024), ("BLOCKS", 0x028)]

EVENT_WRITE = 1
EVENT_READ = 2
EVENT_READ_BLOCK = 3
EVENT_BUS_RESET = 4
EVENT_SNAP = 6
EVENT_SNAP_BUS_RESET = 7

POWER_ON_RESET = 16
RESET_LOW_MINIMUM = 4
STREAM_START = 160
CTRL_LEAD = 100
STATUS_DELAY = 48
EVENT_SPACING = 20
SNAP_OFFSET = 100

POSITION_OF_COLUMN = {COLUMN[position]: position for position in range(256)}


class CaseError(Exception):
    pass


def beat_pins(start, row, mark_row, half):
    return (1, start, (row >> (64 * half)) & MASK64, (mark_row >> (64 * half)) & MASK64)


def require(condition, text):
    if not condition:
        raise CaseError(text)


# The cases follow the core count that the RTL is built with.
def package_num_cores():
    with open(PACKAGE) as handle:
        found = re.findall(r"^\s*localparam\s+int\s+NUM_CORES\s*=\s*(\d+)\s*;", handle.read(), re.MULTILINE)
    name = os.path.relpath(PACKAGE, ROOT)
    require(len(found) == 1, f"{len(found)} NUM_CORES parameters in {name}")
    num_cores = int(found[0])
    require(num_cores in (1, 2), f"NUM_CORES {num_cores} in {name}, the model takes 1 or 2")
    return num_cores


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.pins = []
        self.events = []
        self.streams = []
        self.falling_edges = []
        self.released = None
        self.scan_ranges = []
        self.snap_cycles = []
        self.quiet_snaps = []
        self.power_on()

    def power_on(self):
        self.pins += [(0, 0, 0, 0)] * POWER_ON_RESET
        self.falling_edges.append(0)

    def idle_until(self, cycle):
        require(cycle >= len(self.pins), f"idle_until {cycle} is in the past")
        self.pins += [(1, 0, 0, 0)] * (cycle - len(self.pins))

    # A stream after a core reset passes the transmitter of the one before, which goes on with its staircase.
    def start_stream(self, initial=CTRL_RESET, seed=1, transmitter=None):
        if transmitter is None:
            transmitter = StaircaseTransmitter(seed)
        stream = {"start": len(self.pins), "initial": initial, "schedule": {}, "sent": [], "received": [],
                  "transmitter": transmitter, "before": list(transmitter.previous)}
        self.streams.append(stream)
        return stream

    def send(self, stream, received, marks=None):
        if marks is None:
            marks = [0] * 128
        for r in range(128):
            for half in range(2):
                start = 1 if (r == 0 and half == 0) else 0
                self.pins.append(beat_pins(start, received[r], marks[r], half))
        stream["received"].append(received)

    def send_partial(self, stream, received, marks, beats):
        for index in range(beats):
            r, half = divmod(index, 2)
            start = 1 if index == 0 else 0
            self.pins.append(beat_pins(start, received[r], marks[r], half))

    def pulse_start(self, cycle):
        rst_n, _, data, mark = self.pins[cycle]
        self.pins[cycle] = (rst_n, 1, data, mark)

    def flush_to(self, stream, blocks):
        while len(stream["received"]) < blocks:
            self.send(stream, self.flush_block(stream))

    def data_block(self, stream):
        rows = stream["transmitter"].data_block()
        stream["sent"].append(rows)
        return rows

    def flush_block(self, stream):
        rows = stream["transmitter"].flush_block()
        stream["sent"].append(rows)
        return rows

    def send_clean(self, stream, count):
        for _ in range(count):
            self.send(stream, self.data_block(stream))

    def block_start(self, stream, n):
        return stream["start"] + 256 * (n - 1)

    def decode_start(self, stream, n):
        return self.block_start(stream, n) - 8

    def falling_edge(self, low_cycles):
        require(low_cycles >= RESET_LOW_MINIMUM,
                f"rst_n low for {low_cycles} cycles, the interface asks for {RESET_LOW_MINIMUM} or more")
        falling = len(self.pins)
        self.falling_edges.append(falling)
        self.released = falling + low_cycles
        return falling

    def core_reset(self, low_cycles):
        falling = self.falling_edge(low_cycles)
        for index in range(low_cycles):
            start = 1 if index in (5, low_cycles // 2) else 0
            self.pins.append((0, start, self.random.getrandbits(64), self.random.getrandbits(64)))
        # rx_start in the last reset cycle is ignored, the one after it is accepted.
        self.pins.append((1, 0, 0, 0))
        self.pins.append((1, 1, 0, 0))
        return falling

    # The pin then reaches the core at the next edge, so an rx_start in the last low line is ignored and one
    # in the first high line is accepted.
    def core_reset_scan(self, low_cycles):
        falling = self.falling_edge(low_cycles)
        for index in range(low_cycles):
            start = 1 if index in (5, low_cycles // 2, low_cycles - 1) else 0
            self.pins.append((0, start, self.random.getrandbits(64), self.random.getrandbits(64)))
        return falling

    def scan_mode(self, first, last):
        self.scan_ranges.append((first, last))

    def scan_at(self, cycle):
        return 1 if any(first <= cycle < last for first, last in self.scan_ranges) else 0

    def event(self, cycle, kind, address=0, data=0):
        self.events.append((cycle, kind, address, data))

    def ctrl(self, stream, n, value, lead=CTRL_LEAD):
        self.event(self.decode_start(stream, n) - lead, EVENT_WRITE, ADDRESS_CTRL, value)
        stream["schedule"][n] = value

    # The bus side sends CTRL again 8 to 11 cycles after the core leaves reset (three hclk edges and the core's
    # synchronizer). A stream that starts at once is running by then, so the value takes effect at block 2.
    def resend_ctrl(self, stream, value):
        require(stream["start"] - self.released <= 2, "the stream does not start right after the reset")
        stream["schedule"][2] = value

    def status(self, stream, n, delay=STATUS_DELAY):
        self.event(self.decode_start(stream, n) + delay, EVENT_READ_BLOCK, ADDRESS_STATUS, n << 16)

    # MODEL RUN

    def run_model(self, num_cores, trace=None, probes=None):
        controls = [(stream["initial"], stream["schedule"]) for stream in self.streams]
        self.probed = {}
        self.model, self.expected, self.counter_values = self.simulate(num_cores, controls, trace, probes or {})
        return self.model

    def simulate(self, num_cores, controls, trace=None, probes=None):
        model = Slice(num_cores=num_cores, controls=controls, trace=trace)
        expected = []
        reset_lines = set()
        for edge in self.falling_edges:
            reset_lines.update(range(edge, edge + 3))
        counter_values = []
        probes = probes or {}
        for cycle, pin in enumerate(self.pins):
            if cycle in probes:
                self.probed[cycle] = probes[cycle](model)
            valid, start, data = model.step(*pin, scan_mode=self.scan_at(cycle))
            check = 0 if cycle in reset_lines else 1
            expected.append((check << 66) | (valid << 65) | (start << 64) | data)
            counter_values.append(dict(model.counters))
        return model, expected, counter_values

    # END OF CASE

    def finish_with_counters(self, stream, snap_period):
        self.counters_at(self.block_start(stream, snap_period) + SNAP_OFFSET)

    # The seven reads take the values of the SNAP before them, once the model has run.
    def counters_at(self, snap):
        self.event(snap, EVENT_SNAP, ADDRESS_SNAP, 0)
        self.snap_cycles.append(snap)
        cycle = snap + 30
        for name, address in COUNTER_ADDRESSES:
            self.event(cycle, EVENT_READ, address, None)
            cycle += EVENT_SPACING

    # A SNAP at the first cycle from `after` on where no counter moves near it and no bus event is in its way.
    def counters_when_quiet(self, after):
        self.quiet_snaps.append(after)

    def place_quiet_snaps(self):
        others = [0]
        blocks = [0]
        for cycle in range(1, len(self.pins)):
            before, now = self.counter_values[cycle - 1], self.counter_values[cycle]
            others.append(others[-1] + any(now[name] != before[name] for name in now if name != "BLOCKS"))
            blocks.append(blocks[-1] + (now["BLOCKS"] != before["BLOCKS"]))
        for after in self.quiet_snaps:
            for snap in range(max(after, 121), len(self.pins) - 400):
                steady = others[snap + 120] == others[snap - 120] and blocks[snap + 60] == blocks[snap - 60]
                clear = all(not snap - EVENT_SPACING < cycle < snap + 30 + 7 * EVENT_SPACING + EVENT_SPACING
                            for cycle, _, _, _ in self.events)
                if steady and clear:
                    self.counters_at(snap)
                    break
            else:
                raise CaseError(f"no quiet cycle for a SNAP after cycle {after}")

    def fill_counter_reads(self):
        self.snap_cycles.sort()
        self.snap_values_list = []
        for snap in self.snap_cycles:
            values = self.counter_values[snap]
            for cycle in range(snap - 120, min(len(self.pins), snap + 120)):
                for name in values:
                    if name == "BLOCKS" and abs(cycle - snap) > 60:
                        continue
                    require(self.counter_values[cycle][name] == values[name],
                            f"{name} changes at cycle {cycle}, too near the SNAP at {snap}")
            self.snap_values_list.append(values)
        filled = []
        addresses = {address: name for name, address in COUNTER_ADDRESSES}
        resets = [cycle for cycle, pin in enumerate(self.pins) if pin[0] == 0]
        resets += [cycle for cycle, kind, _, _ in self.events if kind in (EVENT_BUS_RESET, EVENT_SNAP_BUS_RESET)]
        for cycle, kind, address, data in self.events:
            if kind == EVENT_READ and data is None:
                snap = max(index for index, snap in enumerate(self.snap_cycles) if snap < cycle)
                data = self.snap_values_list[snap][addresses[address]] & 0xFFFFFFFF

                # Either reset clears the bus side's copy until the next SNAP.
                between = [reset for reset in resets if self.snap_cycles[snap] < reset < cycle]
                if between:
                    require(cycle - max(between) >= 100, f"counter read at {cycle} too near a reset")
                    data = 0
            filled.append((cycle, kind, address, data))
        self.events = filled
        self.snap_values = self.snap_values_list[-1]

    def check_events(self):
        events = sorted(self.events, key=lambda item: item[0])
        self.events = events
        gaps = [later[0] - earlier[0] for earlier, later in zip(events, events[1:])]
        require(all(gap == 0 or gap >= EVENT_SPACING for gap in gaps),
                f"events closer than {EVENT_SPACING} cycles")
        require(any(gap >= 200 for gap in gaps) or (events and events[0][0] >= 200),
                "no idle gap for the bench's error probe")
        require(all(item[0] < len(self.pins) - 40 for item in events), "an event starts too near the end")

    # FILES

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
            for cycle, (rst_n, start, data, mark) in enumerate(self.pins):
                word = (self.scan_at(cycle) << 130) | (rst_n << 129) | (start << 128) | (mark << 64) | data
                handle.write(f"{word:033x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for word in self.expected:
                handle.write(f"{word:017x}\n")
        with open(os.path.join(folder, "events.hex"), "w") as handle:
            for cycle, kind, address, data in self.events:
                for word in (cycle, kind, address, data):
                    handle.write(f"{word & 0xFFFFFFFF:08x}\n")
            handle.write("ffffffff\n")
        blocks_out = sum(1 for word in self.expected if (word >> 64) & 3 == 3)
        per_stream = []
        for index, stream in enumerate(self.streams):
            end = self.streams[index + 1]["start"] if index + 1 < len(self.streams) else len(self.pins)
            per_stream.append(sum(1 for word in self.expected[stream["start"]:end] if (word >> 64) & 3 == 3))
        require(sum(per_stream) == blocks_out, "blocks out per stream do not add up")
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            for word in [len(self.pins), len(self.events), LATENCY, blocks_out] + per_stream:
                handle.write(f"{word:08x}\n")

    # RESULT HELPERS

    def decisions(self, stream_index=1, **match):
        found = []
        for item in self.model.events:
            if item["kind"] != "decision" or item["stream"] != stream_index:
                continue
            if all(item.get(key) == value for key, value in match.items()):
                found.append(item)
        return found

    def model_events(self, kind, stream_index=1, **match):
        return [item for item in self.model.events if item["kind"] == kind and item["stream"] == stream_index
                and all(item.get(key) == value for key, value in match.items())]

    def residual_errors(self, stream_index, block):
        stream = self.streams[stream_index - 1]
        sent = stream["sent"][block - 1]
        start = self.block_start(stream, block) + LATENCY
        errors = 0
        for offset in range(256):
            word = self.expected[start + offset]
            require((word >> 65) & 1 == 1, f"block {block} is not valid at the output")
            row, half = divmod(offset, 2)
            errors += bin((word & MASK64) ^ ((sent[row] >> (64 * half)) & MASK64)).count("1")
        return errors

    def output_rows(self, stream_index, block):
        stream = self.streams[stream_index - 1]
        start = self.block_start(stream, block) + LATENCY
        rows = [0] * 128
        for offset in range(256):
            row, half = divmod(offset, 2)
            rows[row] |= (self.expected[start + offset] & MASK64) << (64 * half)
        return rows

    def channel_errors(self, stream_index, block):
        stream = self.streams[stream_index - 1]
        return sum(bin(a ^ b).count("1") for a, b in zip(stream["sent"][block - 1], stream["received"][block - 1]))


def noisy_blocks(case, stream, count, channel, rows=None):
    for _ in range(count):
        sent = case.data_block(stream)
        received, marks = channel.send(sent)
        if rows is not None:
            keep = [(r in rows) for r in range(128)]
            received = [received[r] if keep[r] else sent[r] for r in range(128)]
            marks = [marks[r] if keep[r] else 0 for r in range(128)]
        case.send(stream, received, marks)


def region_errors(case, sent, region_rows, region_columns, probability, mark_probability):
    errors = []
    marks = []
    for r in region_rows:
        for c in region_columns:
            if case.random.random() < probability:
                errors.append((r, c))
                if case.random.random() < mark_probability:
                    marks.append((r, c))
    return place_errors(sent, errors, marks)


def column_position(syndrome):
    return POSITION_OF_COLUMN.get(syndrome)


# Five errors are the fewest that the decoder takes for one error at target, because the code has
# minimum distance six. Three errors always fail.
def find_five(target, candidates):
    candidates = sorted(candidates)
    allowed = set(candidates)
    for combination in itertools.combinations(candidates, 4):
        syndrome = COLUMN[target]
        for position in combination:
            syndrome ^= COLUMN[position]
        last = column_position(syndrome)
        if last is not None and last in allowed and last > combination[-1]:
            return combination + (last,)
    return None



# WORKLOAD

def build_workload():
    case = Case("workload", 101)
    case.idle_until(STREAM_START)
    stream = case.start_stream(seed=11)
    # The channel seed and rate give one decision that the correction queues' drain rule turns into a
    # room outcome, so the final counters tell the rule from a drain one cycle after the push.
    channel = Channel(210, 0.007, 0.5, 0.003)
    data = 20
    noisy_blocks(case, stream, data, channel)
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)
    case.data_blocks = data
    return case


def check_workload(case):
    counters = case.snap_values
    data = case.data_blocks
    injected = [case.channel_errors(1, block) for block in range(1, data + 1)]
    require(all(count > 0 for count in injected), "a workload block carries no channel error")
    residual = sum(case.residual_errors(1, block) for block in range(1, data + 1))
    require(residual * 20 < sum(injected), f"{residual} of {sum(injected)} errors left")
    trials = [item for item in case.decisions(outcome="accepted") if item["attempt"] != "base"]
    require(len(trials) >= 10, f"only {len(trials)} trial decisions accepted")
    for name in ("CONFLICTS", "REVERSALS", "STALE"):
        require(counters[name] > 0, f"workload counts no {name}")
    return (f"{sum(injected)} channel errors, {residual} left, {len(trials)} trials accepted, "
            f"counters {counters}")


# RESET OF THE CORE

# The transmitter goes on through a core reset, so B(1) of the new stream was encoded against a block that
# the slice never received. Taken as zero, that block would make components of K(1) flip right bits of
# B(1). Asserts that such components exist and that the model decodes none of K(1).
def check_first_set(case, stream_index):
    stream = case.streams[stream_index - 1]
    require(any(stream["before"]), f"stream {stream_index} starts after a zero block")
    sent, received = stream["sent"][0], stream["received"][0]
    wrong = 0
    for j in range(128):
        decoded = decode_syndrome(row_syndrome(received[j]))
        if decoded:
            wrong += sum(1 for position in decoded if position >= 128
                         and (received[j] >> (position - 128)) & 1 == (sent[j] >> (position - 128)) & 1)
    require(wrong > 0, f"stream {stream_index}: no bit of B(1) would be flipped against a zero block")
    first = case.decisions(stream_index=stream_index, set=1)
    require(len(first) == 4 * 128 and all(item["outcome"] == "none" and item["detail"] == "invalid"
                                           for item in first), f"stream {stream_index}: K(1) is decoded")
    return wrong


SHORT_RESET_CTRL = 0x2D
SHORT_RESET_BEATS = 90


def build_reset_core():
    case = Case("reset_core", 202)
    case.idle_until(STREAM_START)
    first = case.start_stream(seed=21)
    channel = Channel(22, 0.005, 0.5, 0.003)
    noisy_blocks(case, first, 8, channel)
    sent = case.data_block(first)
    received, marks = channel.send(sent)
    case.send_partial(first, received, marks, 120)
    falling = case.core_reset(80)
    case.event(falling + 16, EVENT_SNAP, ADDRESS_SNAP, 0)
    case.event(falling + 36, EVENT_READ, 0x010, 0)
    case.event(falling + 56, EVENT_WRITE, ADDRESS_CTRL, 0x3F)
    second = case.start_stream(transmitter=first["transmitter"])
    case.event(second["start"], EVENT_SNAP, ADDRESS_SNAP, 0)
    case.event(second["start"] + 20, EVENT_READ, 0x028, 0)
    case.event(second["start"] + 40, EVENT_READ, 0x010, 0)
    case.resend_ctrl(second, 0x3F)
    case.status(second, 2)
    case.event(case.decode_start(second, 2) + 80, EVENT_READ, ADDRESS_CTRL, 0x3F)
    channel = Channel(24, 0.005, 0.5, 0.003)
    data = 8
    noisy_blocks(case, second, data, channel)
    case.flush_to(second, data + 8)
    case.finish_with_counters(second, data + 7)

    # SCAN-MODE RESET
    # scan_mode changes only while rst_n is high, so neither edge may reset the core.
    scan_first = len(case.pins)
    sent = case.flush_block(second)
    case.send_partial(second, sent, [0] * 128, 77)
    scan_falling = case.core_reset_scan(80)
    case.scan_mode(scan_first, scan_falling + 80 + 100)
    case.event(scan_falling + 12, EVENT_SNAP, ADDRESS_SNAP, 0)
    case.event(scan_falling + 32, EVENT_READ, 0x010, 0)
    case.event(scan_falling + 52, EVENT_WRITE, ADDRESS_CTRL, 0x4F)
    third = case.start_stream(transmitter=second["transmitter"])
    case.event(third["start"], EVENT_SNAP, ADDRESS_SNAP, 0)
    case.event(third["start"] + 20, EVENT_READ, 0x028, 0)
    case.event(third["start"] + 40, EVENT_READ, 0x010, 0)
    case.resend_ctrl(third, 0x4F)
    case.status(third, 2)
    case.event(case.decode_start(third, 2) + 80, EVENT_READ, ADDRESS_CTRL, 0x4F)
    channel = Channel(26, 0.005, 0.5, 0.003)
    scan_data = 4
    noisy_blocks(case, third, scan_data, channel)
    case.flush_to(third, scan_data + 8)
    case.finish_with_counters(third, scan_data + 7)

    # SHORTEST RESET
    # Trials are off when rst_n falls for the shortest time allowed. They are off again after the reset only if
    # the bus side saw the core in reset and sent CTRL again, because the core itself returns to 0x2F.
    case.ctrl(third, 14, SHORT_RESET_CTRL)
    case.status(third, 14)
    case.flush_to(third, 14)
    sent = case.flush_block(third)
    case.send_partial(third, sent, [0] * 128, SHORT_RESET_BEATS)
    short_falling = case.core_reset(RESET_LOW_MINIMUM)
    fourth = case.start_stream(transmitter=third["transmitter"])
    case.resend_ctrl(fourth, SHORT_RESET_CTRL)
    case.status(fourth, 2)
    channel = Channel(28, 0.005, 0.5, 0.003)
    short_data = 4
    noisy_blocks(case, fourth, short_data, channel)
    case.flush_to(fourth, short_data + 8)
    case.finish_with_counters(fourth, short_data + 7)

    case.data_blocks = data
    case.scan_data_blocks = scan_data
    case.short_data_blocks = short_data
    case.falling = falling
    case.scan_falling = scan_falling
    case.short_falling = short_falling
    return case


def check_reset_core(case):
    second = case.streams[1]
    require(second["start"] == case.falling + 80 + 2, "rx_start is not in the first cycle after the reset")
    first_blocks = sum(1 for item in case.model.events if item["kind"] == "decision" and item["stream"] == 1
                       and item["outcome"] == "accepted" and item["flips"])
    require(first_blocks > 0, "no correction before the reset")
    controls = [item for item in case.model.events if item["kind"] == "control" and item["stream"] == 2]
    require([(item["block"], item["value"]) for item in controls] == [(2, 0x3F)], "controls after the reset")
    residual = sum(case.residual_errors(2, block) for block in range(1, case.data_blocks + 1))
    counters = case.snap_values_list[0]
    require(counters["CORR_BITS"] > 0, "no corrections counted after the reset")
    third = case.streams[2]
    require(case.model.streams_started == 4, "the model did not start a stream after every reset")
    require(third["start"] == case.scan_falling + 80, "rx_start is not in the first cycle after the scan-mode reset")
    require(case.scan_at(case.scan_falling) and not case.scan_at(len(case.pins) - 1), "scan mode not where intended")
    controls = [item for item in case.model.events if item["kind"] == "control" and item["stream"] == 3]
    require([(item["block"], item["value"]) for item in controls] == [(2, 0x4F), (14, SHORT_RESET_CTRL)],
            "controls after the scan-mode reset")
    second_out = sum(1 for item in case.model.events if item["kind"] == "decision" and item["stream"] == 2)
    require(second_out > 0, "no decision in the second stream")
    scan_residual = sum(case.residual_errors(3, block) for block in range(1, case.scan_data_blocks + 1))
    scan_counters = case.snap_values_list[1]
    require(scan_counters["CORR_BITS"] > 0, "no corrections counted after the scan-mode reset")

    # SHORTEST RESET
    fourth = case.streams[3]
    require(fourth["start"] == case.short_falling + RESET_LOW_MINIMUM + 2,
            "rx_start is not in the first cycle after the shortest reset")
    require(not case.scan_at(case.short_falling), "the shortest reset is in scan mode")
    controls = [item for item in case.model.events if item["kind"] == "control" and item["stream"] == 4]
    require([(item["block"], item["value"]) for item in controls] == [(2, SHORT_RESET_CTRL)],
            "controls after the shortest reset")
    trials = [item for item in case.decisions(stream_index=4) if item["outcome"] == "accepted"
              and item["attempt"] != "base"]
    require(not trials, f"{len(trials)} trials accepted with TRIAL_EN at 0")

    # The same pins with the core left at the reset value, as when the bus side misses the reset.
    controls = [(stream["initial"], stream["schedule"]) for stream in case.streams]
    controls[3] = (CTRL_RESET, {})
    missed, missed_expected, missed_counters = case.simulate(case.num_cores, controls)
    missed_trials = [item for item in missed.events if item["kind"] == "decision" and item["stream"] == 4
                     and item["outcome"] == "accepted" and item["attempt"] != "base"]
    require(missed_trials, "the reset value would accept no trial after the shortest reset")
    differing = [cycle for cycle in range(fourth["start"], len(case.pins))
                 if missed_expected[cycle] != case.expected[cycle]]
    require(differing, "the output after the shortest reset does not depend on the resent CTRL")
    snap = case.snap_cycles[-1]
    require(missed_counters[snap]["CORR_BITS"] != case.counter_values[snap]["CORR_BITS"],
            "CORR_BITS after the shortest reset does not depend on the resent CTRL")
    short_residual = sum(case.residual_errors(4, block) for block in range(1, case.short_data_blocks + 1))

    wrong = [check_first_set(case, index) for index in (2, 3, 4)]
    return (f"after the reset: {residual} errors left, counters {counters}; after the scan-mode reset: "
            f"{scan_residual} errors left, counters {scan_counters}; after the shortest reset: "
            f"{short_residual} errors left with trials off, {len(missed_trials)} trials and {len(differing)} "
            f"output cycles apart had CTRL not been sent again; K(1) never decoded, against a zero block it would "
            f"flip {wrong} right bits of B(1)")


# RESET OF THE AHB SIDE

WAITING_CTRL = 0x5D
LAST_CTRL = 0x6F


def build_reset_ahb():
    case = Case("reset_ahb", 303)
    case.event(20, EVENT_WRITE, ADDRESS_CTRL, 0x3F)
    case.event(120, EVENT_READ_BLOCK, ADDRESS_STATUS, 0)
    case.idle_until(STREAM_START)
    stream = case.start_stream(initial=0x3F, seed=31)
    channel = Channel(32, 0.005, 0.5, 0.003)
    data = 12
    noisy_blocks(case, stream, data, channel)
    case.pulse_start(case.block_start(stream, 4) + 37)
    reset_cycle = case.decode_start(stream, 6) - 160
    case.event(reset_cycle, EVENT_BUS_RESET, 0, 6)
    case.event(reset_cycle, EVENT_READ, ADDRESS_CTRL, CTRL_RESET)
    case.event(reset_cycle + 40, EVENT_READ, 0x010, 0)
    case.event(reset_cycle + 60, EVENT_READ_BLOCK, ADDRESS_STATUS, 0)
    stream["schedule"][6] = CTRL_RESET
    case.status(stream, 6)

    # hresetn while a CTRL value waits for its period start. The value on its way takes effect whole at
    # that start, and the reset value that hresetn writes follows at the next one.
    case.event(case.decode_start(stream, 8) + 100, EVENT_WRITE, ADDRESS_CTRL, WAITING_CTRL)
    waiting_reset = case.decode_start(stream, 9) - 40
    case.event(waiting_reset, EVENT_BUS_RESET, 0, 6)
    case.event(waiting_reset, EVENT_READ, ADDRESS_CTRL, CTRL_RESET)
    stream["schedule"][9] = WAITING_CTRL
    stream["schedule"][10] = CTRL_RESET
    case.status(stream, 9)
    case.status(stream, 10)

    # hresetn while a SNAP write waits for its copy. The copy on its way completes after the reset, and the
    # counters still read 0 until the next SNAP. CTRL is at its reset value already, so the value that
    # hresetn sends changes nothing.
    cut_snap = case.decode_start(stream, 13) + 40
    case.event(cut_snap, EVENT_SNAP_BUS_RESET, ADDRESS_SNAP, 1)
    cycle = cut_snap + 120
    for name, address in COUNTER_ADDRESSES:
        case.event(cycle, EVENT_READ, address, 0)
        cycle += EVENT_SPACING
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)

    # A core reset two cycles after a CTRL value took effect, while its acknowledge is still on its way to
    # the bus side, which loads the block number with it.
    last = data + 10
    case.ctrl(stream, last, LAST_CTRL)
    case.flush_to(stream, last - 2)
    sent = case.flush_block(stream)
    case.send_partial(stream, sent, [0] * 128, 256 - 6)
    case.acknowledged_reset = case.core_reset(80)
    require(case.acknowledged_reset == case.decode_start(stream, last) + 2,
            "the core reset is not two cycles after the last period start")
    case.idle_until(case.acknowledged_reset + 400)
    case.data_blocks = data
    case.last_block = last
    return case


def check_reset_ahb(case):
    counters = case.snap_values
    require(counters["SYNC_ERR"] == 1, "the misaligned rx_start was not counted")
    controls = [(item["block"], item["value"]) for item in case.model.events if item["kind"] == "control"]
    expected = [(6, CTRL_RESET), (9, WAITING_CTRL), (10, CTRL_RESET), (case.last_block, LAST_CTRL)]
    require(controls == expected, f"controls {controls}")
    residual = sum(case.residual_errors(1, block) for block in range(1, case.data_blocks + 1))
    return f"{residual} errors left, counters {counters}"


# CONTROL CHANGES

def build_controls():
    case = Case("controls", 404)
    case.idle_until(STREAM_START)
    stream = case.start_stream(seed=41)
    channel = Channel(42, 0.007, 0.5, 0.003)
    data = 16
    noisy_blocks(case, stream, data, channel)
    case.pulse_start(case.block_start(stream, 9) + 101)
    case.ctrl(stream, 4, 0x2D)
    case.status(stream, 4)
    case.event(case.decode_start(stream, 5) + 30, EVENT_WRITE, ADDRESS_CTRL, 0x1F)
    stream["schedule"][6] = 0x1F
    case.status(stream, 6)
    case.ctrl(stream, 8, 0x2B, lead=64)
    case.status(stream, 8, delay=80)
    case.event(case.decode_start(stream, 8) + 24, EVENT_WRITE, ADDRESS_CTRL, 0x37)
    stream["schedule"][9] = 0x37
    case.status(stream, 9)
    case.ctrl(stream, 11, 0x2E)
    case.status(stream, 11)
    case.ctrl(stream, 12, 0x2F)
    case.status(stream, 12)
    case.event(case.decode_start(stream, 12) + 80, EVENT_READ, ADDRESS_CTRL, 0x2F)
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)
    case.data_blocks = data
    return case


def check_controls(case):
    by_period = {}
    for item in case.decisions():
        by_period.setdefault(item["period"], []).append(item)

    def outcomes(periods, outcome=None, attempt=None):
        return [item for period in periods for item in by_period.get(period, [])
                if (outcome is None or item["outcome"] == outcome)
                and (attempt is None or item["attempt"] != "base")]

    require(not [item for item in outcomes([4, 5], "accepted") if item["attempt"] != "base"],
            "a trial was accepted with TRIAL_EN 0")
    require([item for item in outcomes([2, 3, 6, 7], "accepted") if item["attempt"] != "base"],
            "no trial accepted with TRIAL_EN 1")
    require(not outcomes([8], "conflict") and not outcomes([8], "reversal"), "a conflict with VETO_EN 0")
    require(outcomes([6, 7], "reversal"), "no reversal with THRESH 1")
    require(not outcomes([9, 10], "reversal"), "a reversal with REV_EN 0")
    require(outcomes([9, 10], "conflict"), "no conflict with REV_EN 0 and THRESH 3")
    period11 = by_period.get(11, [])
    require(period11 and all(item["outcome"] == "none" for item in period11), "decisions with DEC_EN 0")
    require(outcomes([12], "accepted"), "no decision after DEC_EN returns")
    counters = case.snap_values
    require(counters["SYNC_ERR"] == 1, "the misaligned rx_start was not counted")
    residual = sum(case.residual_errors(1, block) for block in range(1, case.data_blocks + 1))
    return f"{residual} errors left, counters {counters}"


# DR-1: UPDATES INTO THE SET BEING BUILT

def build_dr1_build_route():
    case = Case("dr1_build_route", 505)
    case.idle_until(STREAM_START)
    stream = case.start_stream(seed=51)
    errors = {2: [(0, 127), (20, 104), (60, 12)], 3: [(10, 100), (50, 50), (51, 50)],
              5: [(0, 127), (1, 126), (2, 125), (3, 124)]}
    data = 6
    for block in range(1, data + 1):
        received, marks = place_errors(case.data_block(stream), errors.get(block, ()))
        case.send(stream, received, marks)
    case.ctrl(stream, 6, 0x2E)
    case.status(stream, 6)
    case.ctrl(stream, 7, 0x2F)
    case.status(stream, 7)
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)
    case.data_blocks = data
    return case


def check_dr1_build_route(case):
    routes = case.model_events("route")

    def route_of(target, entry, origin):
        found = [item for item in routes if item["set"] == target and item["entry"] == entry
                 and item["origin"] == origin]
        require(len(found) == 1, f"no single update of K({target})[{entry}] from {origin}")
        return found[0]

    held = route_of(4, 100, "p4 K(3)[10]")
    require(held["route"] == "held_buffer", "(10, 100) of block 3 did not go to the held column buffer")
    before = route_of(4, 50, "p4 K(3)[50]")
    after = route_of(4, 50, "p4 K(3)[51]")
    require(before["route"] == "held_buffer" and before["T"] == before["build_cycle"] - 1,
            "the update one cycle before the switch did not go to the held buffer")
    require(after["route"] == "bank" and after["T"] == after["build_cycle"] + 1,
            "the update one cycle after the switch did not go to the bank")

    # K(2) is the first set decoded after reset. Its first entry is decided before the builder ends it, and
    # its upper crossings go into the set being built before and after the build of their entry.
    for row, column, route in ((0, 127, "held_buffer"), (20, 104, "held_buffer"), (60, 12, "bank")):
        found = case.decisions(position=4, set=2, entry=row, period=3)
        require(found and found[0]["outcome"] == "accepted" and found[0]["flips"] == (128 + column,),
                f"K(2)[{row}] did not correct ({row}, {column}) in period 3")
        crossing = case.decisions(position=4, set=3, entry=column, period=4)
        require(crossing and crossing[0]["outcome"] == "accepted" and not crossing[0]["flips"],
                f"K(3)[{column}] does not read clean after the update from K(2)[{row}]")
        if row > 0:
            require(route_of(3, column, f"p4 K(2)[{row}]")["route"] == route,
                    f"the update of ({row}, {column}) of block 2 did not go to the {route}")
    lead = route_of(3, 127, "p4 K(2)[0]")
    require(lead["entered"] == 256 * 2 + 2 and (lead["entered"] - 3) // 256 + 1 == 2,
            "the update of (0, 127) of block 2 did not enter while its set was the next one")
    require(lead["route"] == "held_buffer", "the update of (0, 127) of block 2 was not held")
    for index in range(4):
        item = route_of(6, 127 - index, f"p3 K(5)[{index}]")
        require(item["route"] == "bank" and item["entered"] == 256 * 6 + 2 + 2 * index,
                f"position 3 update {index} during the lead")
    require(route_of(6, 127, "p3 K(5)[0]")["entered"] == route_of(6, 127, "p3 K(5)[0]")["build_cycle"],
            "the lead update of entry 127 did not enter in the build cycle")
    residual = sum(case.residual_errors(1, block) for block in range(1, case.data_blocks + 1))
    require(residual == 0, f"{residual} errors left")
    require(case.snap_values["CORR_BITS"] == 10, f"CORR_BITS {case.snap_values['CORR_BITS']}")
    return f"all routes as intended, counters {case.snap_values}"


# DR-2: FLAGS OF A RETIRED SET

def find_dr2(d=20):
    for x in range(d + 1, d + 6):
        found = find_five(x, [128 + column for column in range(d + 1, 128)])
        if found:
            return d, x, tuple(position - 128 for position in found)
    raise CaseError("no five-error pattern for the retired anchor")


def build_dr2_retired_anchor():
    case = Case("dr2_retired_anchor", 606)
    d, x, columns = find_dr2()
    case.event(20, EVENT_WRITE, ADDRESS_CTRL, 0x0F)
    case.event(120, EVENT_READ_BLOCK, ADDRESS_STATUS, 0)
    case.idle_until(STREAM_START)
    stream = case.start_stream(initial=0x0F, seed=61)
    errors = {3: [(d, c) for c in columns], 6: [(0, x), (1, x), (2, x)]}
    data = 6
    for block in range(1, data + 1):
        received, marks = place_errors(case.data_block(stream), errors.get(block, ()))
        case.send(stream, received, marks)
    case.ctrl(stream, 4, 0x0B)
    case.status(stream, 4)
    case.ctrl(stream, 5, 0x0F)
    case.status(stream, 5)
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)
    case.data_blocks = data
    case.pattern = (d, x, columns)
    case.probe_cycle = case.decode_start(stream, 7) - 1
    return case


def probes_dr2_retired_anchor(case):
    d, x, columns = case.pattern
    return {case.probe_cycle: lambda model: model.flags(2, x)}


def check_dr2_retired_anchor(case):
    d, x, columns = case.pattern
    miscorrection = case.decisions(position=4, set=3, entry=d, period=4)
    require(miscorrection and miscorrection[0]["outcome"] == "accepted" and miscorrection[0]["flips"] == (x,),
            "the crossing component did not miscorrect with VETO_EN 0")
    require(case.decisions(position=3, set=2, entry=x, period=4)[0]["detail"] == "dirty", "anchor not stale")
    require(case.decisions(position=2, set=2, entry=x, period=5)[0]["outcome"] == "conflict", "anchor not frozen")
    flags = case.probed[case.probe_cycle]
    require(flags is not None and flags["trusted"] and flags["frozen"],
            f"K(2)[{x}] does not end trusted and frozen: {flags}")
    for row in range(3):
        found = case.decisions(position=4, set=6, entry=row, period=7)
        require(found and found[0]["outcome"] == "accepted" and found[0]["flips"] == (128 + x,),
                f"row component K(6)[{row}] was not accepted")
    require(case.residual_errors(1, 6) == 0, "block 6 keeps errors")
    return f"anchor K(2)[{x}] ended trusted and frozen, rows 0 to 2 of block 6 corrected, counters {case.snap_values}"


# DR-5: A REVERSAL RESTORES THE ANCHOR'S WORD

def find_dr5(t=40):
    for g in range(t - 7, 9, -1):
        found = find_five(128 + g, [128 + column for column in range(t + 1, 128)])
        if found:
            return t, g, tuple(position - 128 for position in found)
    raise CaseError("no miscorrecting pattern")


# Four errors that decode to exactly the two target positions, so a component with them miscorrects both.
def find_four(targets, candidates):
    candidates = sorted(candidates)
    allowed = set(candidates)
    for combination in itertools.combinations(candidates, 3):
        syndrome = COLUMN[targets[0]] ^ COLUMN[targets[1]]
        for position in combination:
            syndrome ^= COLUMN[position]
        last = column_position(syndrome)
        if last is not None and last in allowed and last > combination[-1]:
            return combination + (last,)
    return None


# Anchors that miscorrect two bits of row a of B(4), in columns c and c + gap. The column components of
# B(4) decide in period 6, after the anchor's own read: column c takes the reversal, and column c + gap
# proposes the second bit in the next batch (gap 1) or two batches later (gap 2). The four real errors
# lie in columns above c + gap, which repair row a after the reversal. No decision after period 6 can
# touch row a again, so a bit flipped twice there would reach the output.
DOUBLE_ANCHORS = [(5, 10, 1, 13), (65, 70, 2, 75)]


def plan_double_anchors():
    errors = []
    patterns = []
    for a, c, gap, low in DOUBLE_ANCHORS:
        found = find_four((128 + c, 128 + c + gap), [128 + column for column in range(low, 128)])
        require(found is not None, f"no four-error pattern for the anchor of row {a}")
        columns = tuple(position - 128 for position in found)
        errors += [(a, column) for column in columns]
        patterns.append((a, c, gap, columns))
    return errors, patterns


# A reverted word whose own update still waits at the head of its queue. In period P the row
# K(P - 1)[x] corrects its one error (x, column) of B(P - 1) and becomes trusted. The row K(P - 2)[x]
# decides first in the same batch and puts one crossing ahead of the own update in the queue of
# K(P - 1). In the next batch the row K(P - 2)[x + 1] miscorrects (x + 1, x) of B(P - 2) and reverts
# K(P - 1)[x], whose own update is then at the head, so the bank still holds the builder's fields.
# DEC_EN is 0 in the periods before and after P, so the undone bit leaves as it was received.
# Every bank merges its own queue, and the two periods put the word in banks 3 and 1.
HEAD_REVERSALS = [(14, 40, 21), (22, 70, 100)]


def plan_head_reversals():
    errors = {}
    for period, x, column in HEAD_REVERSALS:
        found = find_five(128 + x, [128 + c for c in range(x + 8, 128)])
        require(found is not None, f"no five-error pattern for the reverting row of period {period}")
        errors[period - 2] = [(x, x + 6)] + [(x + 1, position - 128) for position in found]
        errors[period - 1] = [(x, column)]
    return errors


# A reverted trial whose mark 2 is the parity position. Row x of B(P - 1) carries errors in columns a, b
# and 127, with marks on a and 127, so K(P - 1)[x] decodes only by the trial of both marks. The row
# K(P - 2)[x + 1] reverts it in the next batch, as above, and in period P + 1 the restored word takes the
# same trial again. Two errors in row 127 of B(P) give the column K(P)[127] three errors unless that
# trial corrects bit (x, 127) first. Two correct bits above row x in column 127 are marked, so that the
# column's trial cannot take bit (x, 127) either. DEC_EN is 0 before P and after P + 1.
PARITY_MARK_REVERSAL = (27, 30, 60, 90, (10, 50))


def plan_parity_mark_reversal():
    period, x, a, b, row_columns = PARITY_MARK_REVERSAL
    found = find_five(128 + x, [128 + c for c in range(x + 8, 128)])
    require(found is not None, f"no five-error pattern for the reverting row of period {period}")
    column_errors = (x,) + tuple(128 + column for column in row_columns)
    column_marks = next((pair for pair in itertools.combinations(range(x), 2) if fails(column_errors, pair)), None)
    require(column_marks is not None, "no marks that keep the column K(P)[127] from decoding")
    errors = {period - 2: [(x + 1, position - 128) for position in found],
              period - 1: [(x, a), (x, b), (x, 127)],
              period: [(127, column) for column in row_columns]}
    marks = {period - 1: [(x, a), (x, 127)] + [(row, 127) for row in column_marks]}
    return errors, marks, column_marks


# A trial of K(m)[19] at position 3 flips its marked bits in columns 20 and 21 of B(m) and corrects
# column 22, so its third flip crosses into entry 22 of K(m + 1), in bank 4 and in the group of entries
# 16 to 23. Entry 23 of K(m + 1) corrects (23, column) of B(m + 1) in the same period. It is read before
# the trial's flag write and decides after it. DEC_EN is 1 in period m + 2 alone.
GROUP_TRIAL = (33, 19, 60)


def plan_group_trial():
    m, j, column = GROUP_TRIAL
    require((m + 1) % 5 == 4, f"K({m + 1}) is not in bank 4")
    errors = {m: [(j, j + 1), (j, j + 2), (j, j + 3)], m + 1: [(j + 4, column)]}
    marks = {m: [(j, j + 1), (j, j + 2)]}
    return errors, marks


# Corrections that enter a hard-bit queue in the cycle before egress reads their row, so that their
# data arrive with the read. All come from period P, the only period from 7 to 13 with DEC_EN at 1.
# * K(P - 4)[q] corrects bit (0, q) of B(P - 5) at position 1 and becomes trusted. K(P - 3)[127]
#   decides last, at position 2, and miscorrects bit (q, 127) of B(P - 4) through five errors in its
#   column. It reverts K(P - 4)[q], whose undo enters at T_{P+1} + 2, and egress reads row 0 of
#   B(P - 5), in macro 0, at T_{P+1} + 3. The five rows carry two more errors each, in columns that
#   K(P - 3) repairs after the rows' own reads, so that no row decodes its error in column 127.
# * K(P - 2)[e] corrects bits (d, e) and (e, e) of B(P - 3) at position 3 in batch e. Its second flip
#   enters one cycle before egress reads row e of B(P - 6), three slots away in the same macro.
#   Rows d and e carry two more errors each in columns above e, so that their own components fail
#   first and the columns are repaired later in the period.
ARRIVING = (11, 80, 86)


def plan_arriving():
    period, row, diagonal = ARRIVING
    lower = period - 5
    reverted, proposer_rows = next((q, found) for q in range(40, 60)
                                   if (found := find_five(q, list(range(2, 36)))) is not None)
    spare = iter(column for column in range(40, row) if column != reverted)
    errors = {lower: [(0, reverted)], lower + 1: [], period - 3: [(row, diagonal), (diagonal, diagonal)]}
    for proposer_row in proposer_rows:
        errors[lower + 1] += [(proposer_row, 127), (proposer_row, next(spare)), (proposer_row, next(spare))]
    errors[period - 3] += [(diagonal, 100), (diagonal, 104), (row, 108), (row, 112)]
    return errors, (reverted, proposer_rows)


def egress_row_at(T):
    return (T - 3) // 256 + 1 - 6, ((T - 3) % 256) // 2


def build_dr5_reversal_word():
    case = Case("dr5_reversal_word", 707)
    t, g, columns = find_dr5()
    double_errors, double_patterns = plan_double_anchors()
    case.event(20, EVENT_WRITE, ADDRESS_CTRL, 0x1F)
    case.event(120, EVENT_READ_BLOCK, ADDRESS_STATUS, 0)
    case.idle_until(STREAM_START)
    stream = case.start_stream(initial=0x1F, seed=71)
    errors = {2: [(t, c) for c in columns], 4: double_errors}
    errors.update(plan_head_reversals())
    parity_errors, parity_marks, case.column_marks = plan_parity_mark_reversal()
    group_errors, group_marks = plan_group_trial()
    arriving_errors, case.arriving = plan_arriving()
    marks = dict(parity_marks)
    marks.update(group_marks)
    for plan_errors in (parity_errors, group_errors, arriving_errors):
        require(not set(plan_errors) & set(errors), "two plans share a block")
        errors.update(plan_errors)
    data = max(errors)
    for block in range(1, data + 1):
        received, block_marks = place_errors(case.data_block(stream), errors.get(block, ()), marks.get(block, ()))
        case.send(stream, received, block_marks)

    # DEC_EN 0 from period 7 on, so that no later decision can repair a bit that period 6 left wrong.
    # The counts of these periods are read in period 9, before the decisions of period 11.
    case.ctrl(stream, 7, 0x1E)
    case.status(stream, 7)
    case.counters_at(case.block_start(stream, 9) + SNAP_OFFSET)

    # ARRIVING CORRECTIONS
    for n, value in ((ARRIVING[0], 0x1F), (ARRIVING[0] + 1, 0x1E)):
        case.ctrl(stream, n, value)
        case.status(stream, n)

    # HEAD OF THE QUEUE
    for period, _, _ in HEAD_REVERSALS:
        case.ctrl(stream, period, 0x1F)
        case.status(stream, period)
        case.ctrl(stream, period + 1, 0x1E)
        case.status(stream, period + 1)

    # PARITY MARK AND GROUP MASK
    period = PARITY_MARK_REVERSAL[0]
    for n, value in ((period, 0x1F), (period + 2, 0x1E), (GROUP_TRIAL[0] + 2, 0x1F), (GROUP_TRIAL[0] + 3, 0x1E)):
        case.ctrl(stream, n, value)
        case.status(stream, n)
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)
    case.data_blocks = data
    case.pattern = (t, g, columns)
    case.double_patterns = double_patterns
    return case


def check_dr5_reversal_word(case):
    t, g, columns = case.pattern
    first = case.decisions(set=2, entry=t, period=3)
    require(first and first[0]["outcome"] == "accepted" and first[0]["flips"] == (128 + g,),
            "the anchor did not miscorrect")
    reversals = case.model_events("reversal", set=2, entry=t)
    require(len(reversals) >= 2, f"{len(reversals)} reversals of the anchor")
    real = 0
    for column in columns:
        real ^= COLUMN[128 + column]
    for item in reversals[:2]:
        require(item["undone"] == (128 + g,), f"reversal undid {item['undone']}")
        require(item["syndrome"] == real, "the reverted word does not hold the syndrome of the real errors")
    require(case.decisions(outcome="stale", detail="after_reversal"), "no stale batch after a reversal")
    require(case.residual_errors(1, 2) == 0, "block 2 keeps errors")

    # TWO MISCORRECTED BITS
    for a, c, gap, columns in case.double_patterns:
        anchor = case.decisions(set=4, entry=a, period=5)
        require(anchor and anchor[0]["outcome"] == "accepted" and anchor[0]["flips"] == (128 + c, 128 + c + gap),
                f"K(4)[{a}] did not miscorrect columns {c} and {c + gap}")
        first = case.decisions(set=5, entry=c, period=6)
        require(first and first[0]["outcome"] == "reversal" and first[0]["flips"] == (a,),
                f"K(5)[{c}] did not take the reversal of K(4)[{a}]")
        reversal = case.model_events("reversal", set=4, entry=a)
        require(len(reversal) == 1 and reversal[0]["undone"] == (128 + c, 128 + c + gap),
                f"K(4)[{a}] reversals {reversal}")
        second = case.decisions(set=5, entry=c + gap, period=6)
        detail = "after_reversal" if gap == 1 else "dirty"
        require(second and second[0]["outcome"] == "stale" and second[0]["detail"] == detail
                and second[0]["flips"] == (a,), f"K(5)[{c + gap}] proposing the second bit was not stale ({detail})")
        for column in columns:
            repair = case.decisions(set=5, entry=column, period=6)
            require(repair and repair[0]["outcome"] == "accepted" and repair[0]["flips"] == (a,),
                    f"K(5)[{column}] did not repair row {a}")
    require(case.residual_errors(1, 4) == 0, "block 4 keeps errors")

    # HEAD OF THE QUEUE
    require({(period - 1) % 5 for period, _, _ in HEAD_REVERSALS} == {1, 3},
            "the reverted words are not in banks 1 and 3")
    for period, x, column in HEAD_REVERSALS:
        target = f"K({period - 1})[{x}]"
        own = [item for item in case.decisions(set=period - 1, entry=x) if item["outcome"] == "accepted"
               and item["flips"]]
        require(len(own) == 1 and own[0]["period"] == period and own[0]["attempt"] == "base"
                and own[0]["flips"] == (128 + column,), f"{target} did not correct ({x}, {column}) once")
        ahead = case.decisions(position=3, set=period - 2, entry=x, period=period)
        require(ahead and ahead[0]["outcome"] == "accepted" and ahead[0]["flips"] == (128 + x + 6,),
                f"no crossing ahead of the own update of {target} in its batch")
        reversal = case.model_events("reversal", set=period - 1, entry=x)
        require(len(reversal) == 1 and reversal[0]["by"] == (3, period - 2, x + 1) and reversal[0]["period"] == period,
                f"{target} reversals {reversal}")
        require(reversal[0]["own_waiting"] and reversal[0]["own_depth"] == 0,
                f"the own update of {target} was not at the head of its queue at the reversal read")
        corrections, trial = reversal[0]["fields"]
        require(corrections == (128 + column,) and not any(trial) and reversal[0]["undone"] == corrections,
                f"the reversal of {target} undid {reversal[0]['undone']}")

        # Correction 1 with bit 3 of its position inverted must name a bit that the reversal leaves alone.
        require(corrections[0] ^ 8 not in reversal[0]["undone"], f"bit 3 of the correction of {target} is not seen")
        sent = case.streams[0]["sent"][period - 2]
        rows = case.output_rows(1, period - 1)
        wrong = [(row, c) for row in range(128) for c in range(128) if (rows[row] ^ sent[row]) >> c & 1]
        require(wrong == [(x, column)], f"block {period - 1} leaves with errors {wrong}")
        require(case.residual_errors(1, period - 2) == 0, f"block {period - 2} keeps errors")

    # PARITY MARK
    period, x, a, b, row_columns = PARITY_MARK_REVERSAL
    target = f"K({period - 1})[{x}]"
    both_marks = "m1m2" if case.num_cores == 2 else "marks"
    flips = (128 + a, 128 + b, 255)
    own = case.decisions(set=period - 1, entry=x, outcome="accepted")
    require([(item["period"], item["attempt"], item["flips"]) for item in own]
            == [(period, both_marks, flips), (period + 1, both_marks, flips)],
            f"{target} did not take the trial of both marks in periods {period} and {period + 1}")
    reversal = case.model_events("reversal", set=period - 1, entry=x)
    require(len(reversal) == 1 and reversal[0]["by"] == (3, period - 2, x + 1) and reversal[0]["period"] == period,
            f"{target} reversals {reversal}")
    require(reversal[0]["marks"] == (128 + a, 255) and reversal[0]["fields"] == ((128 + b,), (True, True))
            and reversal[0]["undone"] == flips, f"the reversal of {target} did not undo mark 2 at position 255")
    restored = syndrome_of(flips)
    require(reversal[0]["syndrome"] == restored, f"the reverted word of {target} does not hold its three errors")

    # With h(0) in place of h(255) the word would fail, and the column K(P)[127] keep three errors.
    require(choose_candidate(restored ^ COLUMN[255] ^ COLUMN[0], (128 + a, 255), case.num_cores, True) is None
            and fails((x,) + tuple(128 + column for column in row_columns), case.column_marks),
            f"h(255) of {target} is not seen")
    last_column = case.decisions(set=period, entry=127, period=period + 1)
    require(last_column and last_column[0]["outcome"] == "accepted"
            and last_column[0]["flips"] == tuple(128 + c for c in row_columns),
            f"K({period})[127] did not correct its row")
    for block in range(period - 2, period + 1):
        require(case.residual_errors(1, block) == 0, f"block {block} keeps errors")

    # GROUP MASK
    m, j, column = GROUP_TRIAL
    trial = case.decisions(set=m, entry=j, outcome="accepted")
    require(len(trial) == 1 and trial[0]["period"] == m + 2 and trial[0]["position"] == 3
            and trial[0]["attempt"] == both_marks and trial[0]["flips"] == (128 + j + 1, 128 + j + 2, 128 + j + 3),
            f"K({m})[{j}] did not take the trial at position 3 in period {m + 2}")
    require((j + 3) // 8 == (j + 4) // 8 == 2 and (j + 4) % 8 == 7,
            "the third flip and the row are not in entries 16 to 23")
    for entry in range(j + 1, j + 4):
        crossing = case.decisions(set=m + 1, entry=entry, period=m + 2)
        require(crossing and crossing[0]["outcome"] == "stale" and crossing[0]["detail"] == "dirty",
                f"K({m + 1})[{entry}] was not stale by its dirty flag")
    row = case.decisions(set=m + 1, entry=j + 4, outcome="accepted")
    require(len(row) == 1 and row[0]["period"] == m + 2 and row[0]["flips"] == (128 + column,),
            f"K({m + 1})[{j + 4}] did not correct its row in period {m + 2}")
    require(not case.decisions(set=m + 2, entry=column, outcome="accepted"), f"K({m + 2})[{column}] decided")
    for block in (m, m + 1):
        require(case.residual_errors(1, block) == 0, f"block {block} keeps errors")

    # ARRIVING CORRECTIONS
    arrival, row, diagonal = ARRIVING
    reverted, proposer_rows = case.arriving
    lower = arrival - 5
    target = f"K({lower + 1})[{reverted}]"
    own = [item for item in case.decisions(set=lower + 1, entry=reverted, outcome="accepted") if item["flips"]]
    require([(item["period"], item["position"], item["flips"]) for item in own] == [(arrival, 1, (0,))],
            f"{target} did not correct bit (0, {reverted}) of B({lower}) once at position 1")
    proposer = case.decisions(set=lower + 2, entry=127, period=arrival)
    require(proposer and proposer[0]["position"] == 2 and proposer[0]["outcome"] == "reversal"
            and proposer[0]["flips"] == (reverted,) and proposer[0]["detail"] == target,
            f"K({lower + 2})[127] did not revert {target}")
    for proposer_row in proposer_rows:
        failed = case.decisions(set=lower + 1, entry=proposer_row, period=arrival)
        require(failed and failed[0]["detail"] == "failed", f"K({lower + 1})[{proposer_row}] did not fail")
    reversal = case.model_events("reversal", set=lower + 1, entry=reverted)
    require(len(reversal) == 1 and reversal[0]["fields"] == ((0,), (False, False))
            and reversal[0]["undone"] == (0,), f"{target} reversals {reversal}")
    landing = reversal[0]["T"]
    require(reversal[0]["admitted"] == Slice.period_start(arrival + 1) and landing == reversal[0]["admitted"] + 2,
            f"the reversal of {target} was not admitted in the last batch of period {arrival}")
    require(egress_row_at(landing + 1) == (lower, 0) and block_slot_macro(lower, 0) == 0,
            f"the undo of {target} does not arrive with the egress read of row 0 of B({lower}) in macro 0")
    sent = case.streams[0]["sent"][lower - 1]
    rows = case.output_rows(1, lower)
    wrong = [(r, c) for r in range(128) for c in range(128) if (rows[r] ^ sent[r]) >> c & 1]
    require(wrong == [(0, reverted)], f"block {lower} leaves with errors {wrong}")

    decision = case.decisions(position=3, set=arrival - 2, entry=diagonal, period=arrival)
    require(decision and decision[0]["outcome"] == "accepted" and decision[0]["flips"] == (row, diagonal)
            and row < diagonal, f"K({arrival - 2})[{diagonal}] did not correct ({row}, {diagonal}) and the diagonal")
    block, bit_row, _ = corrected_bit(arrival - 2, diagonal, diagonal)
    read_block, read_row = egress_row_at(decision[0]["T"] + 1)
    require(read_row == bit_row == diagonal and read_block == block - 3
            and block_slot_macro(block, bit_row) == block_slot_macro(read_block, read_row) == 0,
            f"the second flip of K({arrival - 2})[{diagonal}] does not arrive with the read of row {diagonal} "
            f"of B({block - 3}) in macro 0")
    for own_row in (row, diagonal):
        failed = case.decisions(set=arrival - 3, entry=own_row, period=arrival)
        require(failed and failed[0]["detail"] == "failed", f"K({arrival - 3})[{own_row}] did not fail")
    for clean in (arrival - 6, arrival - 3):
        require(case.residual_errors(1, clean) == 0, f"block {clean} keeps errors")

    return (f"anchor K(2)[{t}] reverted {len(reversals)} times, block 2 corrected; anchors K(4)"
            f"{[pattern[0] for pattern in case.double_patterns]} reverted with their second bit stale after the "
            f"reversal and while dirty, block 4 corrected; "
            f"{', '.join(f'K({period - 1})[{x}]' for period, x, _ in HEAD_REVERSALS)} reverted with their own "
            f"update at the head of the queue; K({period - 1})[{x}] reverted with mark 2 at 255 and decided again; "
            f"K({m})[{j}] crossed into group 2 of bank 4 with its third flip; undo of {target} at T = "
            f"{landing + 1} and flip ({diagonal}, {diagonal}) of B({block}) at T = {decision[0]['T'] + 1} "
            f"arrive with the egress read of their row; counters {case.snap_values}")


# DR-6: STALE DECISIONS

def failing_row(columns):
    syndrome = 0
    for c in columns:
        syndrome ^= COLUMN[128 + c]
    return decode_syndrome(syndrome) is None


DIAGONAL = 30
LATE_BLOCK = 3
LATE_ROW = 8


# K(3)[LATE_ROW] first decodes with four flips at position 2 in period 6, through a trial of its two
# marks. Row LATE_ROW of B(3) carries four errors, the middle two marked, and a fifth in column
# `extra`, so the component fails at positions 4 and 3. K(4)[extra] repairs the fifth in period 5, after
# the position-3 read. The other four columns of K(4) carry two or three more errors in their rows of
# B(4), so they fail in period 5, and single-error columns of K(5) below them repair those in period 6.
# The last flip is at an even column, so bit 0 of its position is a 0 that the correction must keep.
def plan_late_trial():
    row = [128 + c for c in range(128)]
    for columns in itertools.combinations(range(100, 128), 4):
        marks = (row[columns[1]], row[columns[2]])
        if columns[3] % 2 or not fails([row[c] for c in columns]):
            continue
        extra = next((c for c in range(LATE_ROW + 6, 100) if fails([row[c] for c in columns + (c,)], marks)), None)
        if extra is not None:
            break
    else:
        raise CaseError("no pattern for the late trial")
    pool = [c for c in range(20, 96) if c not in (5, 10, 22, 40, 60, 90, DIAGONAL, extra)]
    errors = {LATE_BLOCK: [(LATE_ROW, c) for c in columns + (extra,)], LATE_BLOCK + 1: []}
    for c in columns:
        count = 3 if row[c] in marks else 2
        for chosen in itertools.combinations(pool, count):
            lower = [LATE_ROW] + [row[a] for a in chosen]
            if fails(lower, (LATE_ROW,) if row[c] in marks else ()):
                break
        else:
            raise CaseError(f"no repair columns for K({LATE_BLOCK + 1})[{c}]")
        pool = [a for a in pool if a not in chosen]
        errors[LATE_BLOCK + 1] += [(c, a) for a in chosen]
    return errors, [(LATE_ROW, c) for c in columns[1:3]], columns, extra


def build_dr6_stale():
    case = Case("dr6_stale", 808)
    require(failing_row((22, 5, 40)) and failing_row((60, 10, 90)), "a three-error row decodes")
    case.idle_until(STREAM_START)
    stream = case.start_stream(seed=81)
    errors = {2: [(20, 22), (20, 5), (20, 40)], 4: [(60, 60), (60, 10), (60, 90)], 7: [(DIAGONAL, DIAGONAL)]}
    late_errors, late_marks, case.late_columns, case.late_extra = plan_late_trial()
    for block, placed in late_errors.items():
        errors[block] = errors.get(block, []) + placed
    data = 7
    for block in range(1, data + 1):
        received, marks = place_errors(case.data_block(stream), errors.get(block, ()),
                                       late_marks if block == LATE_BLOCK else ())
        case.send(stream, received, marks)

    # The lone diagonal error of B(7) waits out period 8, so that both its components first decide in one
    # batch of period 9. From period 10 on no decision may repair it.
    for n, value in ((8, 0x2E), (9, 0x2F), (10, 0x2E)):
        case.ctrl(stream, n, value)
        case.status(stream, n)
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)
    case.data_blocks = data
    return case


def check_dr6_stale(case):
    row = case.decisions(position=3, set=2, entry=20, period=4)
    require(row and row[0]["outcome"] == "accepted" and row[0]["flips"] == (128 + 22, 128 + 40),
            "row component did not correct (20, 22)")
    column = case.decisions(position=4, set=3, entry=22, period=4)
    require(column and column[0]["outcome"] == "stale" and column[0]["detail"] == "dirty",
            "column component was not stale by its dirty flag")
    diagonal = case.decisions(position=3, set=4, entry=60, period=6)
    require(diagonal and diagonal[0]["outcome"] == "accepted", "diagonal row component not accepted")
    same_batch = case.decisions(position=4, set=5, entry=60, period=6)
    require(same_batch and same_batch[0]["outcome"] == "stale" and same_batch[0]["detail"] == "batch",
            "diagonal column component was not stale in its batch")
    row = case.decisions(position=3, set=7, entry=DIAGONAL, period=9)
    column = case.decisions(position=4, set=8, entry=DIAGONAL, period=9)
    require(row and row[0]["outcome"] == "accepted" and row[0]["flips"] == (128 + DIAGONAL,),
            f"row component K(7)[{DIAGONAL}] did not take the lone diagonal error")
    require(column and column[0]["outcome"] == "stale" and column[0]["detail"] == "batch"
            and column[0]["flips"] == (DIAGONAL,), f"column component K(8)[{DIAGONAL}] was not stale in its batch")
    require(not case.decisions(set=7, entry=DIAGONAL, period=8, outcome="accepted"), "the diagonal decided early")
    require(not case.decisions(outcome="frozen") and not case.decisions(outcome="conflict"), "a conflict or freeze")

    # LATE TRIAL
    m = LATE_BLOCK
    earlier = case.decisions(set=m, entry=LATE_ROW, position=4) + case.decisions(set=m, entry=LATE_ROW, position=3)
    require(len(earlier) == 2 and all(item["detail"] == "failed" for item in earlier),
            f"K({m})[{LATE_ROW}] does not fail at positions 4 and 3")
    extra = case.decisions(position=4, set=m + 1, entry=case.late_extra, period=m + 2)
    require(extra and extra[0]["outcome"] == "accepted" and extra[0]["flips"] == (LATE_ROW,),
            f"K({m + 1})[{case.late_extra}] did not repair the fifth error")
    late = case.decisions(position=2, set=m, entry=LATE_ROW, period=m + 3)
    flips = tuple(128 + c for c in case.late_columns)
    require(late and late[0]["outcome"] == "accepted" and late[0]["attempt"] != "base" and late[0]["flips"] == flips,
            f"K({m})[{LATE_ROW}] did not take its four flips at position 2")
    block, row, _ = corrected_bit(m, LATE_ROW, flips[3])
    require(flips[3] % 2 == 0 and block_slot_macro(block, row) == 2,
            f"the fourth flip {flips[3]} is odd or its row is not in macro 2")
    counters = case.snap_values
    require(counters["CONFLICTS"] == 0 and counters["STALE"] == 3, f"counters {counters}")
    residual = sum(case.residual_errors(1, block) for block in range(1, case.data_blocks + 1))
    require(residual == 0, f"{residual} errors left")
    return (f"both stale kinds seen, the lone diagonal error flipped once, no conflict, K({m})[{LATE_ROW}] flips "
            f"{list(flips)} at position 2, counters {counters}")


# DR-7: EDGE ROWS

def build_dr7_edge_rows():
    case = Case("dr7_edge_rows", 909)
    case.idle_until(STREAM_START)
    stream = case.start_stream(seed=91)
    channel = Channel(92, 0.02, 0.5, 0.01)
    data = 14
    noisy_blocks(case, stream, data, channel, rows=set(range(5)) | set(range(122, 128)))
    case.flush_to(stream, data + 8)
    case.finish_with_counters(stream, data + 7)
    case.data_blocks = data
    return case


def check_dr7_edge_rows(case):
    routes = case.model_events("route")
    building = [item for item in routes if item["set"] == item["builder_set"] and not item["own"]]
    near_before = [item for item in building if item["route"] == "held_buffer"
                   and item["build_cycle"] - item["T"] <= 9]
    near_after = [item for item in building if item["route"] == "bank" and 0 < item["T"] - item["build_cycle"] <= 9]
    require(near_before and near_after, "no update near the build of its entry")
    next_set = [item for item in routes
                if item["entered"] is not None and (item["entered"] - 3) // 256 + 1 == item["set"] - 1]
    require(next_set, "no update entered for the next set")
    edge = [item for item in case.decisions(outcome="accepted") if item["flips"]
            and (item["entry"] <= 4 or item["entry"] >= 122)]
    positions = {item["position"] for item in edge}
    require(positions == {1, 2, 3, 4} or len(positions) >= 3, f"edge decisions only at positions {positions}")
    residual = sum(case.residual_errors(1, block) for block in range(1, case.data_blocks + 1))
    injected = sum(case.channel_errors(1, block) for block in range(1, case.data_blocks + 1))
    return (f"{len(near_before)} held and {len(near_after)} bank updates within 9 cycles of the build, "
            f"{injected} errors in, {residual} left, counters {case.snap_values}")


# DR-3: HEAVY ERRORS, CORE RESET, CLEAN TRAFFIC

def build_heavy_reset():
    case = Case("heavy_reset", 1010)
    case.idle_until(STREAM_START)
    first = case.start_stream(seed=101)
    channel = Channel(102, 0.012, 0.5, 0.004)
    noisy_blocks(case, first, 7, channel)
    sent = case.data_block(first)
    received, marks = channel.send(sent)
    case.send_partial(first, received, marks, 200)
    falling = case.core_reset(40)
    second = case.start_stream(transmitter=first["transmitter"])
    data = 6
    case.send_clean(second, data)
    case.flush_to(second, data + 8)
    case.finish_with_counters(second, data + 7)
    case.data_blocks = data
    case.falling = falling
    return case


def check_heavy_reset(case):
    first = case.decisions(stream_index=1)
    require(any(item["outcome"] == "room" for item in first), "no decision rejected for room before the reset")
    require(any(item["outcome"] == "conflict" for item in first), "no conflict before the reset")
    second = case.decisions(stream_index=2)
    invalid = [item for item in second if item["outcome"] == "none" and item["detail"] == "invalid"]
    require(invalid, "no read of an invalid bank after the reset")
    require(all(item["outcome"] in ("none", "accepted") and not item["flips"] for item in second),
            "a decision after the reset flips bits of clean traffic")
    require(all(item["detail"] == "invalid" for item in second if item["outcome"] == "none"),
            "a decision after the reset failed")
    residual = sum(case.residual_errors(2, block) for block in range(1, case.data_blocks + 1))
    require(residual == 0, f"{residual} errors after the reset")
    counters = case.snap_values
    require(all(value == 0 for name, value in counters.items() if name != "BLOCKS"), f"counters {counters}")
    wrong = check_first_set(case, 2)
    return (f"{len(invalid)} reads of invalid banks after the reset, clean output, counters {counters}; K(1) never "
            f"decoded, against a zero block it would flip {wrong} right bits of B(1)")


# DR-4: QUEUES FULL AND REVERSALS AT THE END OF A PERIOD

# The anchor of the last slot is K(3)[0], and the dense errors keep out of row and column 0. So the anchor
# decodes its one error clean, and it comes first in the flip order of the last decision even when a
# miscorrected row of the region adds a flip to column 127.
def find_queue_fill():
    for c in range(64, 110):
        found = find_five(128 + c, [row for row in range(64, 128) if row != 125])
        if found:
            first = (c, c + 8, found)
            break
    else:
        raise CaseError("no pattern for the position-1 reversal")
    q = 0
    found = find_five(q, [row for row in range(64, 128) if row not in (125, 127, c)])
    require(found is not None, "no pattern for the reversal of the position-1 set")
    return first, (q, found)


# The second burst decides for the first time in period P = burst. Position 2 rows with two upper
# errors each push two crossings a batch into the queue of position 3, which drains one, so that
# queue climbs through every level to full; position 3 rows do the same to the queue of position 4.
# Each row's second crossing is read by the next batch while it still waits as the newest entry.
# A row with one error now and then pushes one crossing, so that the newest entries of a queue
# fall on odd and even places of its eight.
def plan_queue_sweeps(burst):
    errors = {}
    for e in range(2, 28):
        errors.setdefault(burst - 3, []).extend([(e, e + 6)] if e % 4 == 3 else [(e, e + 5), (e, e + 6)])

    # A position-4 entry decides at x and is reverted at x + 1 by a miscorrecting position-3 row,
    # while its own update still waits behind the sweep.
    x = 58
    proposer = x + 1
    columns = find_five(128 + x, [128 + c for c in range(x + 8, 128)])
    require(columns is not None, "no five-error pattern for the reverting row")
    columns = tuple(position - 128 for position in columns)
    skip = {x - 6, x - 5, proposer, proposer - 6, proposer - 5}
    skip |= {c - 6 for c in columns} | {c - 5 for c in columns}
    for e in range(44, 84):
        if e not in skip:
            errors.setdefault(burst - 2, []).extend([(e, e + 6)] if e % 3 == 1 else [(e, e + 5), (e, e + 6)])
    errors[burst - 2] += [(proposer, c) for c in columns]
    errors.setdefault(burst - 1, []).append((x, 20))
    return errors, x


def build_queue_fill():
    case = Case("queue_fill", 1111)
    (c, d, anchor_rows), (q, failing_rows) = find_queue_fill()
    case.event(20, EVENT_WRITE, ADDRESS_CTRL, 0x1E)
    case.event(120, EVENT_READ_BLOCK, ADDRESS_STATUS, 0)
    case.idle_until(STREAM_START)
    stream = case.start_stream(initial=0x1E, seed=111)
    spare = [row for row in range(64, 128) if row not in anchor_rows + failing_rows + (q, 125, 127)]
    designed = {2: [(row, 125) for row in anchor_rows] + [(0, q)], 3: [(row, 127) for row in failing_rows],
                4: [(c, d)]}
    for index, column in enumerate(failing_rows):
        designed[2] += [(spare[2 * index], column), (spare[2 * index + 1], column)]
    data = 6
    for block in range(1, data + 1):
        sent = case.data_block(stream)
        received, marks = list(sent), [0] * 128
        if block >= 2:
            received, marks = region_errors(case, sent, range(1, 64), range(1, 64), 0.03, 0.5)
        for row, column in designed.get(block, ()):
            received[row] ^= 1 << column
        case.send(stream, received, marks)
    case.ctrl(stream, 7, 0x1F)
    case.status(stream, 7)

    # SECOND BURST
    burst = 16
    sweeps, x = plan_queue_sweeps(burst)
    for block in range(data + 1, burst):
        received, marks = place_errors(case.data_block(stream), sweeps.get(block, ()))
        case.send(stream, received, marks)
    case.counters_at(case.block_start(stream, 12) + SNAP_OFFSET)
    case.ctrl(stream, burst - 2, 0x1E)
    case.status(stream, burst - 2)
    case.ctrl(stream, burst, 0x1F)
    case.status(stream, burst)
    case.ctrl(stream, burst + 1, 0x2F)
    case.status(stream, burst + 1)
    case.flush_to(stream, burst - 1 + 8)
    case.finish_with_counters(stream, burst + 6)
    case.data_blocks = data
    case.pattern = (c, d, anchor_rows, q, failing_rows)
    case.burst = (burst, x)
    return case


def check_queue_fill(case):
    c, d, anchor_rows, q, failing_rows = case.pattern
    burst = case.decisions(period=7)
    require(any(item["outcome"] == "room" for item in burst), "no decision rejected for room")
    refused = [item for item in burst if item["outcome"] == "conflict" and "reversal_refused_room" in item["detail"]]
    require(refused, "no reversal refused for queue room")
    require(max(case.model.max_state_occupancy) == 8 and max(case.model.max_correction_occupancy) == 8,
            "the queues never filled")
    reversals = case.model_events("reversal", period=7)
    late = [item for item in reversals if item["admitted"] >= 256 * 6 + 2 * 120 + 2]
    by_position_one = [item for item in late if item["by"] == (1, 3, 125) and (item["set"], item["entry"]) == (4, c)]
    require(by_position_one and by_position_one[0]["undone"] == (128 + d,),
            "no position-1 reversal in the last eight slots")
    of_position_one = [item for item in late if item["by"] == (2, 4, 127) and (item["set"], item["entry"]) == (3, q)]
    require(of_position_one and of_position_one[0]["undone"] == (0,) and of_position_one[0]["T"] == 256 * 7 + 2,
            "no reversal of the position-1 set in the last slot")
    first_counters = case.snap_values_list[0]

    # SECOND BURST
    burst, x = case.burst
    require((burst - 2) % 5 == 4 and (burst - 1) % 5 == 0, "the sweeps do not fill banks 4 and 0")
    sweep = case.decisions(period=burst)
    for position, bank in ((2, 4), (3, 0)):
        filled = [item for item in sweep if item["position"] == position and item["outcome"] == "accepted"
                  and (bank, QUEUE_DEPTH) in item["levels"]]
        require(filled, f"no position-{position} decision filled the queue of bank {bank} to eight")
        require([item for item in sweep if item["position"] == position and item["outcome"] == "room"],
                f"no position-{position} decision rejected for room")
        merges = [item for item in case.model_events("merge", bank=bank) if item["T"] >= 256 * (burst - 1) - LEAD]
        odd = {item["place"] for item in merges if item["newest"] and item["occupancy"] % 2}
        depths = {item["depth"] for item in merges}
        # A full queue drains before the next read, so a read sees at most seven entries.
        require(odd == set(range(QUEUE_DEPTH)) and set(range(QUEUE_DEPTH - 1)) <= depths,
                f"bank {bank} reads merge the newest entry of an odd queue at places {sorted(odd)}, "
                f"entries at depths {sorted(depths)}")

    # A read that merges an update still waiting for its own entry and is then accepted with flips. Its own
    # update carries the merged syndrome, so the waiting update must land exactly once, or the word keeps a
    # false error and a later decision flips a right bit of the burst blocks.
    accepted = {(item["set"], item["entry"]) for item in sweep if item["outcome"] == "accepted" and item["flips"]}
    first_cycle = case.decode_start(case.streams[0], burst)
    merged = {(item["set"], item["entry"]) for item in case.model_events("merge")
              if first_cycle <= item["cycle"] < first_cycle + 256}
    merged_accepted = sorted(merged & accepted)
    require(len(merged_accepted) >= 4, f"only {len(merged_accepted)} merged reads accepted with flips")
    burst_residual = sum(case.residual_errors(1, block) for block in range(burst - 3, burst))
    require(burst_residual == 0, f"{burst_residual} errors left in the blocks of the second burst")
    late = [item for item in case.model_events("reversal", period=burst)
            if (item["set"], item["entry"]) == (burst - 1, x)]
    require(late and late[0]["own_waiting"] and late[0]["undone"] == (128 + 20,),
            "no reversal read found its target's own update waiting")
    counters = case.snap_values
    return (f"{len(refused)} reversals refused for room, {len(reversals)} reversals in the burst, last one lands "
            f"at T {of_position_one[0]['T']}, counters {first_counters}; second burst counters {counters}, "
            f"{len(merged_accepted)} merged reads accepted with flips, burst blocks clean")


# COLUMN MARKS AND ANCHOR COUNTS

def syndrome_of(positions):
    syndrome = 0
    for position in positions:
        syndrome ^= COLUMN[position]
    return syndrome


# The trials of one core are a subset of those of two, so a pattern that fails at two fails at both.
def fails(positions, marks=()):
    return choose_candidate(syndrome_of(positions), marks, 2, True) is None


# An anchor K(m)[i] decodes clean in period m + 1. Each of its proposers is a column K(m + 1)[c] whose
# row c of B(m + 1) carries five errors that decode to the one wrong bit (i, c) of B(m), so the
# proposers meet the anchor in period m + 2 in the order of c. Their five errors sit in columns
# below c, where single-error columns of K(m + 2) repair them in period m + 3 before c is read again.
def plan_anchor_counts(targets):
    errors = {}
    proposer_rows = {}
    fix_columns = {}
    proposers = {}
    for m in sorted(targets):
        block = m + 1
        used_rows = proposer_rows.setdefault(block, set())
        used_columns = fix_columns.setdefault(block, set())
        busy_rows = {entry for entry, _ in targets.get(m + 1, [])} | fix_columns.get(m, set())
        busy_columns = {entry for entry, _ in targets.get(m + 2, [])}
        for entry, conflicts in targets[m]:
            proposers[(m, entry)] = []
            for _ in range(conflicts):
                for row in range(127, 5, -1):
                    # Proposers two batches apart, so that none falls in the stale batch after a reversal.
                    if row in busy_rows or row == entry or any(abs(row - other) < 2 for other in used_rows):
                        continue
                    allowed = [column for column in range(row) if column not in used_columns
                               and column not in busy_columns and column not in proposer_rows.get(block + 1, set())]
                    found = find_five(entry, [128 + column for column in allowed])
                    if found is None:
                        continue
                    columns = tuple(position - 128 for position in found)
                    used_rows.add(row)
                    used_columns.update(columns)
                    errors.setdefault(block, []).extend((row, column) for column in columns)
                    proposers[(m, entry)].append(row)
                    break
                else:
                    raise CaseError(f"no proposer for the anchor K({m})[{entry}]")
    return errors, proposers


# Marked pairs of the three passes, as row bits 6:1 (the row is 2 u + parity). For each stall index
# s the first rows of the three pairs are u, its complement and a third value, and the second rows
# are v, a third value and the complement of v, so each of the six bits of both column-mark registers
# is seen at 0 and at 1. The first row stays below the second, as the marks keep row order.
MARK_PAIRS = [[(2 * s + 1, 2 * s + 2) for s in range(16)],
              [(62 - 2 * s, 63 - 2 * s) for s in range(16)],
              [(60 - 2 * s, 61 - 2 * s) for s in range(16)]]


# Each stall group holds its marked pair and two more rows of the same parity, so that its four-error
# column syndrome decodes to nothing and the stall column fails its base decode.
def stall_groups(parity, pairs):
    marked = [(2 * u + parity, 2 * v + parity) for u, v in pairs]
    spare = sorted(set(range(parity, 128, 2)) - {row for pair in marked for row in pair})
    groups = [None] * len(marked)

    def place(index, pool):
        if index == len(marked):
            return True
        for fillers in itertools.combinations(pool, 2):
            rows = tuple(sorted(marked[index] + fillers))
            if fails(rows):
                groups[index] = (rows, marked[index])
                if place(index + 1, [row for row in pool if row not in fillers]):
                    return True
        return False

    require(place(0, spare), f"no stall groups for parity {parity}")
    return groups


# A stall is four rows by three columns of B(n), every bit wrong. Each row has three errors and its
# two marks come from two correct bits of column r in B(n - 1), which no trial can use, so no row
# decodes. The first column is marked on two of its error rows and decodes only by the trial
# {m1, m2}; the other two carry no mark. So K(n + 1)[target] breaks the stall in period n + 2 only
# when both its column-mark registers hold the right rows. Rows come from one parity and columns from
# the other, so neighbouring blocks never share a line. A phase of eight blocks makes every column of
# the other parity a target once in each column buffer, and one block of marks separates phases.
# Three passes of both phases take the three marked pairs.
def plan_mark_stalls(first):
    even = list(range(0, 128, 2))
    odd = list(range(1, 128, 2))
    layout = []
    block = first + 1
    for pairs in MARK_PAIRS:
        for stall_rows, stall_columns in ((even, odd), (odd, even)):
            for index in range(8):
                layout.append((block, stall_rows, stall_columns, index // 2, pairs))
                block += 1
            block += 1
    last = block - 2
    columns_of = {block: stall_columns for block, _, stall_columns, _, _ in layout}
    errors = {}
    marks = {}
    stalls = []
    groups = {}
    for block, stall_rows, stall_columns, turn, pairs in layout:
        key = (stall_rows[0], pairs[0])
        if key not in groups:
            groups[key] = stall_groups(stall_rows[0], pairs)
        mark_rows = [row for row in range(128) if row not in columns_of.get(block - 2, ())]
        if block - 1 in columns_of:
            mark_rows = [row for row in mark_rows if row in stall_rows]
        for s, (rows, marked) in enumerate(groups[key]):
            target = stall_columns[4 * s + turn]
            columns = (target, stall_columns[4 * s + (turn + 1) % 4], stall_columns[4 * s + (turn + 2) % 4])
            errors.setdefault(block, []).extend((row, column) for row in rows for column in columns)
            marks.setdefault(block, []).extend([(marked[0], target), (marked[1], target)])
            stalls.append((block, target, rows, marked))
            for row in rows:
                row_errors = [128 + column for column in columns]
                pair = next((pair for pair in itertools.combinations(mark_rows, 2) if fails(row_errors, pair)), None)
                require(pair is not None, f"no blocking marks for row {row} of block {block}")
                marks.setdefault(block - 1, []).extend([(pair[0], row), (pair[1], row)])
    return errors, marks, stalls, last


# Three phases with a quiet period after each, so that a SNAP can take the counts of each phase.
ANCHOR_TARGETS = {3: [(99, 1), (104, 2), (20, 1), (60, 2)], 4: [(56, 1), (10, 2), (90, 1)],
                  5: [(30, 1), (77, 2)], 6: [(45, 1), (120, 2), (91, 2)], 7: [(5, 1), (64, 2)],
                  10: [(99, 2), (40, 3)], 11: [(56, 1), (12, 3)],
                  14: [(33, 4), (70, 5), (56, 4)], 15: [(104, 4), (8, 5)]}
ANCHOR_CONTROLS = {12: 0x3F, 16: 0x5F, 19: 0x2F}
ANCHOR_QUIET = (11, 15, 19)


def build_marks_anchors():
    case = Case("marks_anchors", 1212)
    case.idle_until(STREAM_START)
    stream = case.start_stream(seed=121)
    anchor_errors, proposers = plan_anchor_counts(ANCHOR_TARGETS)
    stall_errors, stall_marks, stalls, last = plan_mark_stalls(19)
    for block in range(1, last + 1):
        errors = anchor_errors.get(block, []) + stall_errors.get(block, [])
        received, marks = place_errors(case.data_block(stream), errors, stall_marks.get(block, ()))
        case.send(stream, received, marks)
    for n, value in ANCHOR_CONTROLS.items():
        case.ctrl(stream, n, value)
        case.status(stream, n)
    for n in ANCHOR_QUIET:
        case.counters_when_quiet(case.block_start(stream, n))
    case.flush_to(stream, last + 8)
    case.finish_with_counters(stream, last + 7)
    case.data_blocks = last
    case.proposers = proposers
    case.stalls = stalls
    return case


def threshold_in(case, period):
    value = CTRL_RESET
    for n in sorted(ANCHOR_CONTROLS):
        if n <= period:
            value = ANCHOR_CONTROLS[n]
    return (value >> 4) & 7


def check_marks_anchors(case):
    by_component = {}
    for item in case.decisions():
        by_component.setdefault((item["set"], item["entry"]), []).append(item)
    for (m, entry), rows in case.proposers.items():
        threshold = threshold_in(case, m + 2)
        outcomes = []
        for row in sorted(rows):
            found = [item for item in by_component.get((m + 1, row), []) if item["period"] == m + 2]
            require(found and found[0]["conflicts"] == ((m, entry),),
                    f"proposer K({m + 1})[{row}] missed the anchor K({m})[{entry}]")
            outcomes.append(found[0]["outcome"])
        want = ["conflict"] * min(len(rows), threshold - 1) + ["reversal"] * (len(rows) >= threshold)
        require(outcomes == want, f"K({m})[{entry}] at THRESH {threshold}: {outcomes}")
    both_marks = "m1m2" if case.num_cores == 2 else "marks"
    seen = {}
    for block, target, rows, marked in case.stalls:
        accepted = [item for item in by_component.get((block + 1, target), []) if item["outcome"] == "accepted"]
        require(accepted and accepted[0]["attempt"] == both_marks and accepted[0]["flips"] == rows,
                f"stall at column {target} of block {block} was not broken by the trial of both marks")
        for register, row in enumerate(marked):
            for bit in range(1, 7):
                seen.setdefault((block % 2, target, register, bit), set()).add((row >> bit) & 1)
    require(len(seen) == 2 * 128 * 2 * 6 and all(values == {0, 1} for values in seen.values()),
            "a row bit of a column-mark register is not seen at 0 and at 1")
    residual = sum(case.residual_errors(1, block) for block in range(1, case.data_blocks + 1))
    require(residual == 0, f"{residual} errors left")
    snaps = case.snap_values_list
    quiet = [case.block_start(case.streams[0], n) for n in ANCHOR_QUIET] + [len(case.pins)]
    require(all(quiet[index] <= snap < quiet[index + 1] for index, snap in enumerate(case.snap_cycles[:3])),
            f"a phase SNAP is not in its quiet period: {case.snap_cycles}")
    require(snaps[0]["REVERSALS"] < snaps[1]["REVERSALS"] < snaps[2]["REVERSALS"], "a phase counts no reversal")
    return (f"{len(case.proposers)} anchors met at THRESH 2, 3 and 5, {len(case.stalls)} stalls broken by both "
            f"marks, counters {snaps}")


# CASE LIST

CASES = [
    ("workload", build_workload, check_workload),
    ("reset_core", build_reset_core, check_reset_core),
    ("reset_ahb", build_reset_ahb, check_reset_ahb),
    ("controls", build_controls, check_controls),
    ("queue_fill", build_queue_fill, check_queue_fill),
    ("dr1_build_route", build_dr1_build_route, check_dr1_build_route),
    ("dr2_retired_anchor", build_dr2_retired_anchor, check_dr2_retired_anchor),
    ("dr5_reversal_word", build_dr5_reversal_word, check_dr5_reversal_word),
    ("dr6_stale", build_dr6_stale, check_dr6_stale),
    ("dr7_edge_rows", build_dr7_edge_rows, check_dr7_edge_rows),
    ("heavy_reset", build_heavy_reset, check_heavy_reset),
    ("marks_anchors", build_marks_anchors, check_marks_anchors),
]

PROBES = {"dr2_retired_anchor": probes_dr2_retired_anchor}


def generate(name, folder, num_cores, trace=None, check=True):
    started = time.time()
    builder, checker = next((build, check) for case_name, build, check in CASES if case_name == name)
    case = builder()
    probes = PROBES[name](case) if name in PROBES else None
    case.run_model(trace=trace, probes=probes, num_cores=num_cores)
    case.place_quiet_snaps()
    case.fill_counter_reads()
    case.check_events()
    case.num_cores = num_cores
    summary = checker(case) if check else f"case checks skipped at NUM_CORES {num_cores}"
    if folder is not None:
        case.write(os.path.join(folder, name))
    return name, len(case.pins), time.time() - started, summary


def _generate_job(arguments):
    name, folder, num_cores = arguments
    try:
        return generate(name, folder, num_cores) + (None,)
    except (CaseError, ModelError) as error:
        return name, 0, 0.0, "", str(error)


def generate_all(names, folder, num_cores):
    with multiprocessing.Pool(2) as pool:
        results = pool.map(_generate_job, [(name, folder, num_cores) for name in names])
    failed = False
    for name, cycles, seconds, summary, error in results:
        if error:
            print(f"FAIL {name}: {error}")
            failed = True
        else:
            print(f"{name}: {cycles} cycles, {seconds:.1f} s. {summary}")
    return not failed


def compare_folders(fresh, committed):
    differences = []
    # Other files in tests/cases are inputs of other checks, not cases.
    fresh_names = sorted(name for name in os.listdir(fresh) if os.path.isdir(os.path.join(fresh, name)))
    committed_names = sorted(name for name in os.listdir(committed) if os.path.isdir(os.path.join(committed, name))) \
        if os.path.isdir(committed) else []
    for name in sorted(set(fresh_names) | set(committed_names)):
        if name not in committed_names or name not in fresh_names:
            differences.append(f"{name}: present on one side only")
            continue
        comparison = filecmp.dircmp(os.path.join(fresh, name), os.path.join(committed, name))
        for file_name in comparison.left_only + comparison.right_only:
            differences.append(f"{name}/{file_name}: present on one side only")
        for file_name in comparison.common_files:
            if not filecmp.cmp(os.path.join(fresh, name, file_name), os.path.join(committed, name, file_name),
                               shallow=False):
                differences.append(f"{name}/{file_name}: differs")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--trace")
    parser.add_argument("--only", action="append")
    parser.add_argument("--out", default=CASES_FOLDER)
    parser.add_argument("--num-cores", type=int, choices=(1, 2))
    arguments = parser.parse_args()
    names = [name for name, _, _ in CASES]
    try:
        num_cores = package_num_cores()
    except (OSError, CaseError) as error:
        print(f"FAIL {error}")
        return 1

    # Checks are kept for the package's value, so another value traces the stimulus unchecked.
    if arguments.trace:
        if arguments.trace not in names:
            print(f"unknown case {arguments.trace}")
            return 1
        traced = num_cores if arguments.num_cores is None else arguments.num_cores
        try:
            summary = generate(arguments.trace, None, traced, trace=sys.stdout, check=traced == num_cores)[3]
        except (CaseError, ModelError) as error:
            print(f"FAIL {arguments.trace}: {error}")
            return 1
        print(f"{arguments.trace} at NUM_CORES {traced}: {summary}")
        return 0
    if arguments.num_cores is not None:
        print(f"--num-cores applies to --trace only, the cases are written at the package's NUM_CORES {num_cores}")
        return 1

    print(f"cases at NUM_CORES {num_cores}, from {os.path.relpath(PACKAGE, ROOT)}")
    started = time.time()
    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            if not generate_all(names, folder, num_cores):
                return 1
            differences = compare_folders(folder, CASES_FOLDER)
        for line in differences:
            print(f"DIFFERS {line}")
        print(f"generation took {time.time() - started:.1f} s")
        if differences:
            print("CHECK FAIL: committed cases differ from the generator")
            return 1
        print("CHECK PASS")
        return 0

    selected = arguments.only or names
    unknown = [name for name in selected if name not in names]
    if unknown:
        print(f"unknown cases {unknown}")
        return 1
    if not generate_all(selected, arguments.out, num_cores):
        return 1
    print(f"generation took {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
