#!/usr/bin/env python3
# =============================================================================
# xbar_model.py : transaction model and testbench vectors of the slice
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Constants of the interface document
# -----------------------------------------------------------------------------

PORTS     = 4
GROUPS    = 4
MAP_DEPTH = 16

OP_READ   = 1
OP_WRITE  = 2
OP_CONFIG = 15

CFG_OK      = 0x01
ERROR       = 0x02
ABORT       = 0x03
LINK_ABORT  = 0x04
BAD_ADDRESS = 0x05

REG_ID     = 0x000
REG_STATUS = 0x001
REG_WINDOW = 0x002
REG_SHARE  = 0x004
REG_COUNT  = 0x008
REG_MAP    = 0x100

ID_VALUE     = 0x58420100 | MAP_DEPTH
WINDOW_RESET = 256
WINDOW_MIN   = 16
SHARE_RESET  = 0xFFFF

MASK32 = 0xFFFFFFFF

# -----------------------------------------------------------------------------
# Vector records
# -----------------------------------------------------------------------------

# Record kinds
REQUEST  = 1
EVENT    = 2
SETTINGS = 3

# Request flags
FRAME_BAD0  = 1 << 0
FRAME_BAD1  = 1 << 1
STEER       = 1 << 2
RESPONSE    = 1 << 3
TWO_BEAT    = 1 << 4
VALUE_FREE  = 1 << 5
VALUE_RANGE = 1 << 6
ALIGN_A     = 1 << 7
ALIGN_B     = 1 << 8
PROBE       = 1 << 9
LOST_READ   = 1 << 10
ABORT_OK    = 1 << 11
MARK        = 1 << 12
LIVE_CHECK  = 1 << 13
HELD        = 1 << 14
SWEEP       = 1 << 15

# Event flags
RESET_SLICE      = 1 << 0
RESET_LINK       = 1 << 1
RESET_MANAGEMENT = 1 << 2
SCAN_SESSION     = 1 << 3
DIE_RESET_SHIFT  = 8

# Event references
FROM_START         = 0
FROM_CONFIG_TAKEN  = 1
FROM_DIE_READ_DATA = 2
FROM_WRITE_TAKEN   = 3
FROM_CONFIG_OFFER  = 4

# Settings flags
MEASURE_WRITE = 1 << 0
MEASURE_READ  = 1 << 1
THROTTLE      = 1 << 2
MINSHARE      = 1 << 3
DISCARD_CHECK = 1 << 4
PULSE_CHECK   = 1 << 5
CONTENDED     = 1 << 6
REPLAY        = 1 << 7

# Figures
WRITE_GBPS  = 1
READ_GBPS   = 2
GROUP_GBPS  = 3
MIXED_GBPS  = 4
RANDOM_GBPS = 5

# Host response ready modes
READY_ALWAYS      = 0
READY_PATTERN     = 1
READY_RANDOM_HALF = 2
READY_RANDOM_MOST = 3
READY_STRETCH     = 4

# Field layout, most significant first, widths in bits
FIELDS = [("kind", 4), ("phase", 8), ("port", 4), ("flags", 16), ("gap", 16), ("cmd", 40),
          ("data0", 128), ("data1", 128), ("group", 8), ("die_cmd", 64), ("expect", 256)]
RECORD_BITS   = sum(width for _, width in FIELDS)
RECORD_DIGITS = RECORD_BITS // 4


class Record:
    def __init__(self, **values):
        for name, _ in FIELDS:
            setattr(self, name, values.get(name, 0))

    def pack(self):
        word = 0
        for name, width in FIELDS:
            value = getattr(self, name)
            if value < 0 or value >= 1 << width:
                raise ValueError(f"field {name} out of range: {value:#x}")
            word = (word << width) | value
        return f"{word:0{RECORD_DIGITS}x}"

    @classmethod
    def unpack(cls, text):
        word = int(text, 16)
        values = {}
        shift = RECORD_BITS
        for name, width in FIELDS:
            shift -= width
            values[name] = (word >> shift) & ((1 << width) - 1)
        return cls(**values)

    def same(self, other):
        return all(getattr(self, name) == getattr(other, name) for name, _ in FIELDS)


# -----------------------------------------------------------------------------
# Command formats
# -----------------------------------------------------------------------------

def host_command(opcode, tag, bank, location):
    return (opcode << 36) | (tag << 28) | (bank << 22) | location


def split_host_command(cmd):
    return (cmd >> 36) & 0xF, (cmd >> 28) & 0xFF, (cmd >> 22) & 0x3F, cmd & 0x3FFFFF


def config_command(tag, write, address):
    return (OP_CONFIG << 36) | (tag << 28) | (int(write) << 27) | address


def die_command(opcode, tag, bank, location):
    return (opcode << 60) | (tag << 52) | (bank << 46) | (location << 24)


def one_beat(code, value=0):
    return (code << 120) | (value & MASK32)


def memory_init(group, bank, location):
    """Content of a die location never written, as the testbench's die model fills it."""
    base = (group << 28) | (bank << 22) | location
    data = 0
    for word in range(8):
        data |= ((base ^ ((0x9E3779B9 * (word + 1)) & MASK32)) & MASK32) << (32 * word)
    return data


# -----------------------------------------------------------------------------
# Slice model
# -----------------------------------------------------------------------------

class Slice:
    def __init__(self):
        self.memory = {}
        self.tainted = set()
        self.reset()

    def reset(self):
        self.mapping = [[((i % GROUPS) << 6) | i for i in range(MAP_DEPTH)] for _ in range(PORTS)]
        self.reset_management()

    def reset_management(self):
        self.window = WINDOW_RESET
        self.share = [SHARE_RESET] * GROUPS
        self.frame_error = 0
        self.bursts = [0] * GROUPS

    # Steering
    def steer(self, port, bank):
        entry = self.mapping[port][bank % MAP_DEPTH]
        return entry >> 6, entry & 0x3F

    # Registers
    def status(self):
        return 0xF0 | self.frame_error

    def register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.status()
        if address == REG_WINDOW:
            return self.window
        if REG_SHARE <= address < REG_SHARE + GROUPS:
            return self.share[address - REG_SHARE]
        if REG_COUNT <= address < REG_COUNT + GROUPS:
            return 0 if self.bursts[address - REG_COUNT] == 0 else None
        if REG_MAP <= address < REG_MAP + PORTS * 0x40:
            port, index = divmod(address - REG_MAP, 0x40)
            if index < MAP_DEPTH:
                return self.mapping[port][index]
        raise KeyError(address)

    def configure(self, write, address, data):
        """Returns the response code and the value; a value of None is not predictable."""
        try:
            self.register(address)
        except KeyError:
            return BAD_ADDRESS, 0
        if write:
            if address == REG_STATUS:
                self.frame_error &= ~data & 0xF
            elif address == REG_WINDOW:
                self.window = max(data & 0xFFFF, WINDOW_MIN)
            elif REG_SHARE <= address < REG_SHARE + GROUPS:
                self.share[address - REG_SHARE] = max(data & 0xFFFF, 1)
            elif REG_MAP <= address < REG_MAP + PORTS * 0x40:
                port, index = divmod(address - REG_MAP, 0x40)
                self.mapping[port][index] = data & 0xFF
        return CFG_OK, self.register(address)

    # Host requests
    def request(self, port, cmd, data0=0, data1=0, frame_bad=False):
        """Outcome of one request: (group, die command, response) with None where absent."""
        opcode, tag, bank, location = split_host_command(cmd)
        tag = (port << 6) | (tag & 0x3F)
        if frame_bad:
            self.frame_error |= 1 << port
        if opcode in (OP_READ, OP_WRITE):
            group, die_bank = self.steer(port, bank)
            self.bursts[group] += 1
            key = (group, die_bank, location)
            if opcode == OP_WRITE:
                self.memory[key] = (data1 << 128) | data0
                return group, die_command(opcode, tag, die_bank, location), None
            if key in self.tainted:
                raise ValueError(f"read of a location whose last write may be lost: {key}")
            data = self.memory.get(key, memory_init(*key))
            return group, die_command(opcode, tag, die_bank, location), ("data", data)
        if opcode == OP_CONFIG and port == 0:
            write = (cmd >> 27) & 1
            code, value = self.configure(write, cmd & 0xFFF, data0 & MASK32)
            return None, None, ("code", code, value)
        return None, None, ("code", ERROR, 0)

    def link_reset(self, written):
        """Writes of a phase with a reset may be lost, so their locations are not read again."""
        self.tainted |= written


class Link:
    """Commands of one group between its queue and the die, with the rules of a link reset."""

    def __init__(self):
        self.queued = []
        self.sent = []

    def push(self, port, tag, opcode):
        self.queued.append((port, tag, opcode))

    def send(self):
        command = self.queued.pop(0)
        if command[2] == OP_READ:
            self.sent.append(command)
        return command

    def answer(self, port, tag):
        self.sent.remove((port, tag, OP_READ))

    def down(self):
        """Reads sent and not answered get LINK_ABORT; queued commands stay for the next link-up."""
        aborted = [(port, tag, one_beat(LINK_ABORT)) for port, tag, _ in self.sent]
        self.sent = []
        return aborted


# -----------------------------------------------------------------------------
# Run builder
# -----------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed=0):
        self.name = name
        self.random = random.Random(seed)
        self.slice = Slice()
        self.records = []
        self.phase = 0
        self.tags = [0] * PORTS
        self.locations = [0] * PORTS
        self.phase_writes = set()
        self.phase_events = 0

    def next_phase(self):
        if self.phase_events:
            self.slice.link_reset(self.phase_writes)
        self.phase += 1
        self.phase_writes = set()
        self.phase_events = 0
        return self.phase

    def tag(self, port):
        value = self.tags[port]
        self.tags[port] = (value + 1) % 64
        return (self.random.randrange(4) << 6) | value

    def location(self, port, region=0):
        # The odd multiplier spreads a count over all 14 low bits and keeps
        # locations unique, and bits 19:16 run through every value.
        value = self.locations[port]
        self.locations[port] += 1
        if region > 3:
            raise ValueError(f"region {region} out of range")
        spread = (value * 0x2C5B) & 0x3FFF
        return (port << 20) | (((value * 7) & 0xF) << 16) | (region << 14) | spread

    def request(self, port, cmd, data0=0, data1=0, flags=0, gap=0, expect=None):
        group, die_cmd, response = self.slice.request(port, cmd, data0, data1,
                                                      bool(flags & (FRAME_BAD0 | FRAME_BAD1)))
        record = Record(kind=REQUEST, phase=self.phase, port=port, flags=flags, gap=gap, cmd=cmd,
                        data0=data0, data1=data1)
        if die_cmd is not None:
            record.flags |= STEER
            record.group = group
            record.die_cmd = die_cmd
            if (cmd >> 36) == OP_WRITE:
                self.phase_writes.add((group, (die_cmd >> 46) & 0x3F, cmd & 0x3FFFFF))
        if response is not None:
            record.flags |= RESPONSE
            if response[0] == "data":
                record.flags |= TWO_BEAT
                record.expect = response[1]
            else:
                code, value = response[1], response[2]
                if expect is not None:
                    record.expect = expect
                elif value is None:
                    record.flags |= VALUE_FREE
                    record.expect = one_beat(code)
                else:
                    record.expect = one_beat(code, value)
        self.records.append(record)
        return record

    def write(self, port, bank, location, gap=0, flags=0):
        data0 = self.random.getrandbits(128)
        data1 = self.random.getrandbits(128)
        return self.request(port, host_command(OP_WRITE, self.tag(port), bank, location), data0, data1, flags, gap)

    def read(self, port, bank, location, gap=0, flags=0):
        return self.request(port, host_command(OP_READ, self.tag(port), bank, location),
                            self.random.getrandbits(128), 0, flags, gap)

    def config(self, write, address, data=0, gap=0, flags=0, expect=None):
        cmd = config_command(self.tag(0), write, address)
        return self.request(0, cmd, data, 0, flags, gap, expect)

    def raw(self, port, opcode, gap=0, flags=0):
        cmd = host_command(opcode, self.tag(port), self.random.randrange(64), self.random.getrandbits(22))
        return self.request(port, cmd, self.random.getrandbits(128), self.random.getrandbits(128), flags, gap)

    def event(self, flags, reference, offset, length, delay=0, die_length=0):
        # rst_mgt_n alone leaves the link, so no write can be lost
        if flags != RESET_MANAGEMENT:
            self.phase_events += 1
        if flags & (RESET_SLICE | SCAN_SESSION):
            self.slice.reset()
        elif flags & RESET_MANAGEMENT:
            self.slice.reset_management()
        self.records.append(Record(kind=EVENT, phase=self.phase, flags=flags, gap=offset,
                                   cmd=(delay << 20) | (reference << 16) | length, data0=die_length))

    def settings(self, flags=0, group=0, start=0, length=0, figure=0, latency=2, jitter=0, shuffle=0,
                 credits=32, ready=READY_ALWAYS, withhold=0, drain=0, hold=0, hold_start=0, hold_length=0,
                 budget=0, waiting=0, credit_at_fall=0):
        data0 = (waiting << 112) | (budget << 104) | (hold_length << 88) | (hold_start << 72) \
            | (credit_at_fall << 68) | (hold << 64) | (drain << 48) | (withhold << 40) | (ready << 32) \
            | (credits << 24) | (shuffle << 16) | (jitter << 8) | latency
        self.records.append(Record(kind=SETTINGS, phase=self.phase, port=group, flags=flags, gap=start,
                                   cmd=(figure << 16) | length, data0=data0))

    def bank_of(self, port, group, choice=None):
        """A bank of the port's table that steers to the group under the current mapping."""
        banks = [i for i in range(MAP_DEPTH) if self.slice.mapping[port][i] >> 6 == group]
        if not banks:
            raise ValueError(f"port {port} has no entry for group {group}")
        return banks[choice % len(banks)] if choice is not None else self.random.choice(banks)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_workload(seed):
    run = Run("workload", seed)
    probes = [(0, OP_WRITE, ALIGN_A), (0, OP_WRITE, ALIGN_B), (1, OP_READ, ALIGN_A), (1, OP_READ, ALIGN_B),
              (2, OP_WRITE, ALIGN_B), (2, OP_READ, ALIGN_A), (3, OP_WRITE, ALIGN_A), (3, OP_READ, ALIGN_B)]
    for port, opcode, align in probes:
        run.next_phase()
        run.settings()
        group = (port + run.phase) % GROUPS
        if opcode == OP_WRITE:
            run.write(port, run.bank_of(port, group), run.location(port), gap=4, flags=align | PROBE)
        else:
            run.read(port, run.bank_of(port, group), run.location(port), gap=4, flags=align | PROBE)

    # Write phase
    bursts = 64
    addresses = [[] for _ in range(PORTS)]
    run.next_phase()
    run.settings(MEASURE_WRITE, start=24, length=96, figure=WRITE_GBPS)
    for slot in range(bursts):
        for port in range(PORTS):
            group = (port + slot) % GROUPS
            bank = 4 * run.random.randrange(16) + group
            location = run.location(port)
            addresses[port].append((bank, location))
            run.write(port, bank, location)

    # Read phase
    run.next_phase()
    run.settings(MEASURE_READ, start=40, length=96, figure=READ_GBPS)
    for slot in range(bursts):
        for port in range(PORTS):
            bank, location = addresses[port][slot]
            run.read(port, bank, location)
    return run


def run_group(seed):
    run = Run("group", seed)
    group = 0
    written = [[] for _ in range(PORTS)]
    run.next_phase()
    run.settings()
    for burst in range(16):
        for port in range(PORTS):
            bank = 4 * burst + group
            location = run.location(port)
            written[port].append((bank, location))
            run.write(port, bank, location)

    # Reads at full load, host ready low two cycles in eight
    run.next_phase()
    run.settings(MEASURE_READ, start=40, length=160, figure=GROUP_GBPS, ready=READY_PATTERN)
    for burst in range(48):
        for port in range(PORTS):
            if burst < 16:
                bank, location = written[port][burst]
            else:
                bank, location = 4 * run.random.randrange(16) + group, run.location(port)
            run.read(port, bank, location)

    # Random back-pressure
    run.next_phase()
    run.settings(ready=READY_RANDOM_HALF)
    for burst in range(24):
        for port in range(PORTS):
            bank, location = written[port][burst % 16]
            run.read(port, bank, location)
    return run


def run_mixed(seed):
    run = Run("mixed", seed)
    slots = 64
    history = [{} for _ in range(PORTS)]
    run.next_phase()
    run.settings(MEASURE_WRITE | MEASURE_READ, start=24, length=96, figure=MIXED_GBPS)
    gaps = [0] * PORTS
    for slot in range(slots):
        for port in range(PORTS):
            group = (port + slot) % GROUPS
            # a read leaves the second cycle of its slot idle
            if (slot + 2 * port) % 8 < 4:
                bank = 4 * run.random.randrange(16) + group
                location = run.location(port)
                history[port][slot] = (bank, location)
                run.write(port, bank, location, gaps[port])
                gaps[port] = 0
                continue
            if slot - 4 in history[port]:
                bank, location = history[port][slot - 4]
            else:
                bank, location = 4 * run.random.randrange(16) + group, run.location(port)
            run.read(port, bank, location, gaps[port])
            gaps[port] = 1

    # Three reads queued behind withheld credits of group 0, then a write
    run.next_phase()
    run.settings(hold=0x1, hold_start=80, hold_length=240, waiting=4)
    for burst in range(32):
        run.read(1, run.bank_of(1, 0, burst), run.location(1), gap=80 if burst == 0 else 0)
    for burst in range(3):
        run.read(2, run.bank_of(2, 0, burst), run.location(2), gap=170 if burst == 0 else 0)
    run.write(2, run.bank_of(2, 0, 3), run.location(2), gap=4)
    return run


def run_random(seed):
    run = Run(f"random_{seed}", seed)
    written = [[] for _ in range(PORTS)]
    run.next_phase()
    if seed == 1:
        run.settings(MEASURE_WRITE | MEASURE_READ, start=32, length=160, figure=RANDOM_GBPS, latency=2, jitter=3, shuffle=1)
    else:
        run.settings(latency=1, jitter=6, shuffle=1, ready=READY_RANDOM_MOST, withhold=30, credits=6)
    for _ in range(96):
        for port in range(PORTS):
            choice = run.random.random()
            gap = 0 if seed == 1 else run.random.choice([0, 0, 0, 1, 3])
            if seed == 2 and choice < 0.04:
                run.raw(port, run.random.choice([0, 3, 8, 14]), gap)
            elif seed == 2 and port == 0 and choice < 0.08:
                run.config(0, REG_ID, gap=gap)
            elif choice < 0.5:
                bank = run.random.randrange(64)
                location = run.location(port)
                written[port].append((bank, location))
                run.write(port, bank, location, gap)
            elif written[port] and choice < 0.8:
                bank, location = run.random.choice(written[port])
                run.read(port, bank, location, gap)
            else:
                run.read(port, run.random.randrange(64), run.location(port), gap)
    return run


def new_mapping(port, index):
    return ((index + port + 1) % GROUPS) << 6 | ((index * 5 + port) % 64)


def run_config(seed):
    run = Run("config", seed)

    # Reset values of every register
    run.next_phase()
    run.settings()
    for address in [REG_ID, REG_STATUS, REG_WINDOW] + [REG_SHARE + g for g in range(GROUPS)] \
            + [REG_COUNT + g for g in range(GROUPS)]:
        run.config(0, address)
    for port in range(PORTS):
        for index in range(MAP_DEPTH):
            run.config(0, REG_MAP + 0x40 * port + index)
    for address in [0x003, 0x00C, 0x00F, 0x0FF, 0x200, 0x7FF, 0xFFF]:
        run.config(0, address)

    # Writes, minimum values and read-only bits
    run.next_phase()
    run.settings()
    run.config(1, REG_ID, 0x12345678)
    run.config(1, REG_STATUS, MASK32)
    for value in [5, 0x12345, 0, 256]:
        run.config(1, REG_WINDOW, value)
    for group in range(GROUPS):
        for value in [0, 0x1ABCD, SHARE_RESET]:
            run.config(1, REG_SHARE + group, value)
        run.config(1, REG_COUNT + group, 0x55)
    for port in range(PORTS):
        for index in range(MAP_DEPTH):
            run.config(1, REG_MAP + 0x40 * port + index, 0xFFFFFF00 | new_mapping(port, index))
    for address in [0x003, 0x00C, 0x200, 0x1000 - 1]:
        run.config(1, address, 0xFFFFFFFF)
    for port in range(PORTS):
        run.config(0, REG_MAP + 0x40 * port + 7)

    # Errors and framing
    run.next_phase()
    run.settings()
    for port in range(1, PORTS):
        cmd = config_command(run.tag(port), 1, REG_WINDOW)
        run.request(port, cmd, 0x40)
        cmd = config_command(run.tag(port), 0, REG_ID)
        run.request(port, cmd)
    for port in range(PORTS):
        for opcode in [0, 3, 4, 7, 14]:
            run.raw(port, opcode, gap=port)
    run.read(1, run.bank_of(1, 2), run.location(1), flags=FRAME_BAD0)
    run.write(2, run.bank_of(2, 3), run.location(2), flags=FRAME_BAD0)
    run.write(3, run.bank_of(3, 0), run.location(3), flags=FRAME_BAD1)

    # Status after the errors
    run.next_phase()
    run.settings()
    run.config(0, REG_WINDOW)
    run.config(0, REG_STATUS)
    run.config(1, REG_STATUS, 0x2)
    run.config(1, REG_STATUS, 0xC)

    # Traffic on the new mapping, with configuration reads among port 0's requests
    run.next_phase()
    run.settings()
    written = [[] for _ in range(PORTS)]
    for step in range(24):
        for port in range(PORTS):
            if port == 0 and step % 6 == 5:
                run.config(0, REG_ID)
            if step < 12:
                bank = run.random.randrange(64)
                location = run.location(port)
                written[port].append((bank, location))
                run.write(port, bank, location)
            else:
                bank, location = written[port][step - 12]
                run.read(port, bank, location)

    # Throttle at a 25% share
    window = 64
    throttled = 1
    run.next_phase()
    run.settings()
    run.config(1, REG_WINDOW, window)
    run.config(1, REG_SHARE + throttled, window // 2)
    run.next_phase()
    run.settings(THROTTLE, group=throttled, start=window, length=window // 2, drain=4000)
    for burst in range(64):
        for port in range(1, PORTS):
            run.read(port, run.bank_of(port, throttled, burst), run.location(port))
    share = window // 2
    run.config(0, REG_COUNT + throttled, gap=700, flags=VALUE_RANGE,
               expect=one_beat(CFG_OK) | ((share + 4) << 32) | share)
    run.config(0, REG_COUNT + (throttled + 1) % GROUPS, flags=VALUE_RANGE, expect=one_beat(CFG_OK))

    # One group at the minimum share, then raised by port 0
    minimum = 2
    run.next_phase()
    run.settings()
    run.config(1, REG_SHARE + throttled, SHARE_RESET)
    run.config(1, REG_WINDOW, 3)
    run.config(1, REG_SHARE + minimum, 0)
    run.next_phase()
    run.settings(MINSHARE, group=minimum, drain=3000)
    for burst in range(10):
        run.read(0, run.bank_of(0, minimum, burst), run.location(0))
    run.config(1, REG_SHARE + minimum, SHARE_RESET, flags=MARK)
    for burst in range(24):
        run.read(0, run.bank_of(0, minimum, burst), run.location(0))

    # A read right behind a configuration packet, on both slot phases
    for align in (ALIGN_A, ALIGN_B):
        run.next_phase()
        run.settings()
        run.config(0, REG_ID, gap=4, flags=MARK)
        run.read(0, run.bank_of(0, 1), run.location(0), flags=align | PROBE)

    # COUNT in windows of 16 ck_mgt cycles: a burst every 8 and every 16 ck_core cycles
    run.next_phase()
    run.settings()
    for burst in range(48):
        run.read(1, run.bank_of(1, 1, burst), run.location(1), gap=7)
    for burst in range(24):
        run.read(2, run.bank_of(2, 3, burst), run.location(2), gap=15)
    run.config(0, REG_WINDOW, gap=200)
    for group, bursts in [(1, 8), (3, 4), (0, 0), (2, 0)]:
        run.config(0, REG_COUNT + group, flags=VALUE_RANGE, expect=one_beat(CFG_OK) | (bursts << 32) | bursts)

    # Port 0's packet behind two reads to a throttled group that ports 1 to 3 keep busy
    contended = 3
    share = 8
    run.next_phase()
    run.settings()
    run.config(1, REG_WINDOW, WINDOW_MIN)
    run.config(1, REG_SHARE + contended, share)
    run.next_phase()
    run.settings(CONTENDED, group=contended, start=WINDOW_MIN, length=share, drain=3000)
    for burst in range(40):
        for port in range(1, PORTS):
            run.read(port, run.bank_of(port, contended, burst), run.location(port))
    for burst in range(2):
        run.read(0, run.bank_of(0, contended, burst), run.location(0), gap=100 if burst == 0 else 0)
    run.config(0, REG_ID, flags=MARK)
    run.config(1, REG_SHARE + contended, SHARE_RESET)

    # Restore
    run.next_phase()
    run.settings()
    run.config(1, REG_WINDOW, WINDOW_RESET)
    for group in range(GROUPS):
        run.config(0, REG_SHARE + group)
    return run


def traffic(run, requests, gaps=(0, 0, 1, 2), region=1, write_share=0.5, reads=True):
    """Writes to fresh locations and reads of locations never written, so that lost writes change nothing."""
    for _ in range(requests):
        for port in range(PORTS):
            gap = run.random.choice(gaps)
            bank = run.random.randrange(64)
            if not reads or run.random.random() < write_share:
                run.write(port, bank, run.location(port, region), gap)
            else:
                run.read(port, bank, run.location(port, region + 1), gap)


def run_reset_core(seed):
    run = Run("reset_core", seed)
    for offset in range(8):
        run.next_phase()
        run.settings(latency=3)
        traffic(run, 12)
        length = 12 if offset == 6 else 4
        run.event(RESET_SLICE, FROM_WRITE_TAKEN, offset, length, delay=run.random.randrange(4, 20))

    # rst_n while reads wait in the die buffers
    run.next_phase()
    run.settings(DISCARD_CHECK, latency=40)
    waiting_reads(run)
    run.read(0, run.bank_of(0, 1), run.location(0, 3), gap=40)
    run.event(RESET_SLICE, FROM_START, 0, 4, delay=40)

    # The same reads after each of two rst_n, with a lost read that makes
    # group 0 answer the others with LINK_ABORT
    requests = []
    for step in range(4):
        for port in range(PORTS):
            cmd = host_command(OP_READ, run.tag(port), run.bank_of(port, 0, step), run.location(port, 3))
            requests.append((port, cmd, 8 if step == 0 else 0, 0))
    cmd = host_command(OP_READ, run.tag(0), run.bank_of(0, 0, 4), run.location(0, 3))
    requests.append((0, cmd, 40, LOST_READ))
    for _ in range(2):
        run.next_phase()
        run.settings(REPLAY, latency=40)
        run.event(RESET_SLICE, FROM_START, 0, 4, delay=4)
        for port, cmd, gap, flags in requests:
            run.request(port, cmd, gap=gap, flags=flags)

    run.next_phase()
    run.settings()
    traffic(run, 8)
    return run


def waiting_reads(run, steps=6):
    for step in range(steps):
        for port in range(PORTS):
            group = (port + step) % GROUPS
            run.read(port, run.bank_of(port, group, step), run.location(port, 3))


def run_reset_tsv(seed):
    run = Run("reset_tsv", seed)
    for offset in range(8):
        run.next_phase()
        run.settings(latency=6, jitter=2)
        traffic(run, 12, write_share=0.3)
        length = 16 if offset == 6 else 4
        run.event(RESET_LINK, FROM_DIE_READ_DATA, offset, length, delay=run.random.randrange(0, 8))

    # Minimum rst_tsv_n while every die grants a credit as link_ready falls,
    # then two credits after the link comes up
    run.next_phase()
    run.settings(PULSE_CHECK, hold=0xF, hold_length=240, budget=2, credit_at_fall=1)
    for step in range(24):
        for port in range(PORTS):
            group = (port + step) % GROUPS
            run.write(port, run.bank_of(port, group, step), run.location(port, 2))
    run.event(RESET_LINK, FROM_START, 0, 4, delay=16)

    # rst_tsv_n while reads wait in the die buffers
    run.next_phase()
    run.settings(DISCARD_CHECK, latency=40)
    waiting_reads(run)
    run.event(RESET_LINK, FROM_START, 0, 4, delay=40)

    run.next_phase()
    run.settings()
    traffic(run, 8)
    return run


def run_link(seed):
    run = Run("link", seed)
    for offset in range(8):
        run.next_phase()
        run.settings(latency=6, jitter=2)
        traffic(run, 12, write_share=0.3)
        groups = 0xF if offset == 7 else 1 << (offset % GROUPS)
        flags = groups << DIE_RESET_SHIFT
        if offset == 6:
            flags |= RESET_LINK
        run.event(flags, FROM_DIE_READ_DATA, offset, 6, delay=run.random.randrange(0, 8), die_length=2 + offset % 3)

    # Every tag to every group, with host ready low for long stretches so that
    # read data queues, then rst_tsv_n while part of each round is answered.
    # The second four rounds send the tags in reverse order, so that each tag
    # is among the late, unanswered reads of one round.
    for round in range(8):
        run.next_phase()
        run.settings(latency=36, jitter=8, shuffle=1, ready=READY_STRETCH, drain=3000)
        for step in range(64):
            tag = step if round < 4 else 63 - step
            for port in range(PORTS):
                group = (tag + port + round) % GROUPS
                bank = run.bank_of(port, group, step)
                cmd = host_command(OP_READ, (run.random.randrange(4) << 6) | tag, bank, run.location(port, 3))
                run.request(port, cmd, run.random.getrandbits(128))
        run.event(RESET_LINK, FROM_START, 0, 4, delay=140)

    # die_ready low for two ck_tsv cycles right after a read command
    run.next_phase()
    run.settings(latency=6)
    bank = run.bank_of(1, 1, 0)
    run.read(1, bank, run.location(1), gap=10, flags=LOST_READ)
    run.read(1, bank, run.location(1), gap=60)

    # STATUS while the die side of group 2 is down, and after
    run.next_phase()
    run.settings()
    run.event(1 << (DIE_RESET_SHIFT + 2), FROM_START, 0, 6, die_length=60)
    run.config(0, REG_STATUS, gap=40, flags=VALUE_RANGE, expect=one_beat(CFG_OK) | (0xB0 << 32) | 0xB0)
    run.config(0, REG_STATUS, gap=160)

    run.next_phase()
    run.settings()
    traffic(run, 8)
    return run


def run_reset_mgt(seed):
    run = Run("reset_mgt", seed)
    watched = REG_MAP + 0x40 * 3 + MAP_DEPTH - 1

    # Management state that the reset clears, and mapping that it keeps
    run.next_phase()
    run.settings()
    for port, index in [(1, 5), (2, 9), (0, 12)]:
        run.config(1, REG_MAP + 0x40 * port + index, new_mapping(port, index))
    run.config(1, REG_WINDOW, 128)
    run.config(1, REG_SHARE + 0, 1000)
    run.read(2, 0, run.location(2), flags=FRAME_BAD0)

    values = [0x00, 0xC5, 0x3A, 0x81]
    for offset in range(8):
        run.next_phase()
        run.settings()
        previous = run.slice.mapping[3][MAP_DEPTH - 1]
        run.read(1, run.random.randrange(64), run.location(1), flags=FRAME_BAD0)
        for step in range(10):
            for port in range(1, PORTS):
                bank = run.random.choice([5, 9, 12, run.random.randrange(60)])
                if run.random.random() < 0.5:
                    run.write(port, bank, run.location(port), run.random.choice([0, 1]))
                else:
                    run.read(port, bank, run.location(port), run.random.choice([0, 1]))
        run.read(0, 12, run.location(0))
        value = values[offset % len(values)]
        run.config(1, watched, value, gap=4, flags=ABORT_OK,
                   expect=one_beat(CFG_OK, value) | (previous << 32))
        length = 16 if offset == 6 else 4
        run.event(RESET_MANAGEMENT, FROM_CONFIG_OFFER, offset, length)

        run.next_phase()
        run.settings()
        run.config(0, watched, flags=LIVE_CHECK, expect=one_beat(CFG_OK))
        run.config(0, REG_WINDOW)
        run.config(0, REG_SHARE + 0)
        run.config(0, REG_STATUS)
        run.config(0, REG_MAP + 0x40 * 1 + 5)
        run.config(1, REG_WINDOW, 100 + offset)
        for port in range(PORTS):
            run.read(port, 9 if port == 2 else 5, run.location(port))

    # rst_mgt_n swept over the progress of two packets
    for delay in range(24):
        run.next_phase()
        run.settings()
        value = (0x11 * delay + 0x07) & 0xFF
        run.config(1, watched, value, gap=8, flags=ABORT_OK | SWEEP, expect=one_beat(CFG_OK, value))
        run.config(0, watched, gap=2, flags=LIVE_CHECK | SWEEP, expect=one_beat(CFG_OK))
        run.read(1, run.random.randrange(64), run.location(1), gap=delay + 8)
        run.event(RESET_MANAGEMENT, FROM_START, 0, 4, delay=delay)

    # Packets waiting in port 0's input registers through rst_mgt_n
    for offset in range(0, 12, 2):
        run.next_phase()
        run.settings()
        first, second = 0x40 + offset, 0x80 + offset
        run.config(1, watched, first, gap=4, flags=ABORT_OK, expect=one_beat(CFG_OK, first))
        run.config(1, watched, second, flags=ABORT_OK, expect=one_beat(CFG_OK, second))
        run.config(0, REG_ID)
        run.config(0, watched, gap=30, flags=LIVE_CHECK, expect=one_beat(CFG_OK))
        run.read(1, run.random.randrange(64), run.location(1), gap=offset + 10)
        run.event(RESET_MANAGEMENT, FROM_CONFIG_OFFER, offset, 4)

    # A write of port 2 held at the pins through rst_mgt_n uses its remapped entry
    bank = 20 % MAP_DEPTH
    run.next_phase()
    run.settings()
    run.config(1, REG_MAP + 0x40 * 2 + bank, (3 << 6) | 41)
    run.next_phase()
    run.settings()
    location = run.location(2)
    run.write(2, bank, location, gap=8, flags=HELD)
    run.event(RESET_MANAGEMENT, FROM_START, 0, 4, delay=4)
    run.next_phase()
    run.settings()
    run.config(0, REG_MAP + 0x40 * 2 + bank)
    run.read(2, bank, location)
    return run


def run_reset_all(seed):
    run = Run("reset_all", seed)
    combinations = [RESET_SLICE | RESET_LINK | RESET_MANAGEMENT, RESET_LINK | RESET_MANAGEMENT, RESET_SLICE | RESET_MANAGEMENT,
                    RESET_SLICE | RESET_LINK, RESET_SLICE | RESET_LINK | RESET_MANAGEMENT | (0xF << DIE_RESET_SHIFT),
                    RESET_LINK | RESET_MANAGEMENT | (0x5 << DIE_RESET_SHIFT), RESET_SLICE | RESET_LINK | RESET_MANAGEMENT,
                    RESET_MANAGEMENT | (0xA << DIE_RESET_SHIFT)]
    for offset, flags in enumerate(combinations):
        run.next_phase()
        run.settings(latency=run.random.randrange(1, 6), jitter=2, shuffle=offset % 2)
        traffic(run, 6, write_share=0.4)
        run.read(0, 3, run.location(0, 2))
        run.config(0, REG_ID, flags=ABORT_OK)
        traffic(run, 14, write_share=0.4)
        length = 4 if offset != 6 else 24
        reference = [FROM_WRITE_TAKEN, FROM_DIE_READ_DATA, FROM_CONFIG_TAKEN][offset % 3]
        delay = 0 if reference == FROM_CONFIG_TAKEN else run.random.randrange(0, 8)
        run.event(flags, reference, run.random.randrange(8), length, delay=delay, die_length=3)
    run.next_phase()
    run.settings()
    traffic(run, 8)
    run.config(0, REG_WINDOW)
    return run


def run_scan(seed):
    run = Run("scan", seed)
    run.next_phase()
    run.settings(latency=4)
    traffic(run, 16)
    run.event(SCAN_SESSION, FROM_WRITE_TAKEN, 2, 4, delay=10)
    run.next_phase()
    run.settings()
    traffic(run, 8)
    run.config(0, REG_STATUS)
    return run


RUNS = {
    "workload": (run_workload, 1),
    "group": (run_group, 1),
    "mixed": (run_mixed, 1),
    "random_1": (run_random, 1),
    "random_2": (run_random, 2),
    "config": (run_config, 1),
    "reset_core": (run_reset_core, 1),
    "reset_tsv": (run_reset_tsv, 1),
    "reset_mgt": (run_reset_mgt, 1),
    "reset_all": (run_reset_all, 1),
    "link": (run_link, 1),
    "scan": (run_scan, 1),
}

HEADER = "// generated by: python3 model/xbar_model.py --vectors tb/vectors"


def render(run):
    lines = [HEADER, f"// run {run.name}: {len(run.records)} records of {RECORD_DIGITS} digits"]
    lines += [record.pack() for record in run.records]
    return "\n".join(lines) + "\n"


def read_vectors(path):
    records = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            records.append(Record.unpack(line))
    return records


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        if not condition:
            self.failures += 1
            print(f"CHECK FAILED: {text}")


def replay(records, order):
    """Recompute every request's expectation, taking each phase's ports in the given order."""
    model = Slice()
    results = {}
    phases = sorted({record.phase for record in records})
    for phase in phases:
        in_phase = [(number, record) for number, record in enumerate(records) if record.phase == phase]
        events = [record for _, record in in_phase if record.kind == EVENT]
        queues = [[item for item in in_phase if item[1].kind == REQUEST and item[1].port == port]
                  for port in range(PORTS)]
        written = set()
        for number, record in interleave(queues, order):
            frame_bad = bool(record.flags & (FRAME_BAD0 | FRAME_BAD1))
            opcode = record.cmd >> 36
            if opcode in (OP_READ, OP_WRITE):
                group, die_bank = model.steer(record.port, (record.cmd >> 22) & 0x3F)
                if opcode == OP_WRITE:
                    written.add((group, die_bank, record.cmd & 0x3FFFFF))
            results[number] = model.request(record.port, record.cmd, record.data0, record.data1, frame_bad)
        for event in events:
            if event.flags & (RESET_SLICE | SCAN_SESSION):
                model.reset()
            elif event.flags & RESET_MANAGEMENT:
                model.reset_management()
        if any(event.flags != RESET_MANAGEMENT for event in events):
            model.link_reset(written)
    return results


def interleave(queues, order):
    queues = [list(queue) for queue in queues]
    if order == "ports":
        for port in range(PORTS):
            yield from queues[port]
        return
    if order == "reverse":
        for port in reversed(range(PORTS)):
            yield from queues[port]
        return
    while any(queues):
        for queue in queues:
            if queue:
                yield queue.pop(0)


def check_records(checker, name, records):
    """Every request's stored expectation equals the model's, whatever the order of the ports."""
    baseline = replay(records, "rounds")
    for order in ("ports", "reverse"):
        other = replay(records, order)
        for number in baseline:
            checker.expect(other[number] == baseline[number],
                           f"{name} record {number}: outcome depends on the order of the ports ({order})")
    for number, (group, die_cmd, response) in baseline.items():
        record = records[number]
        where = f"{name} record {number} (phase {record.phase}, port {record.port})"
        checker.expect(bool(record.flags & STEER) == (die_cmd is not None), f"{where}: steering flag")
        if die_cmd is not None:
            checker.expect(record.group == group, f"{where}: group {record.group} against model {group}")
            checker.expect(record.die_cmd == die_cmd,
                           f"{where}: die command {record.die_cmd:016x} against model {die_cmd:016x}")
        checker.expect(bool(record.flags & RESPONSE) == (response is not None), f"{where}: response flag")
        if response is None:
            continue
        if response[0] == "data":
            checker.expect(record.expect == response[1], f"{where}: read data differs from the model")
            continue
        code, value = response[1], response[2]
        checker.expect(record.expect >> 120 == code, f"{where}: code {record.expect >> 120:#x} against {code:#x}")
        if record.flags & (VALUE_FREE | VALUE_RANGE | LIVE_CHECK | ABORT_OK):
            continue
        checker.expect(value is not None and record.expect & MASK32 == value,
                       f"{where}: value {record.expect & MASK32:#x} against {value}")


def check_units(checker):
    model = Slice()
    checker.expect(split_host_command(host_command(2, 0xA5, 33, 0x2ABCDE)) == (2, 0xA5, 33, 0x2ABCDE),
                   "host command fields")
    for bank in range(MAP_DEPTH):
        checker.expect(model.steer(1, bank) == (bank % 4, bank), f"reset mapping of bank {bank}")
    group, die_cmd, response = model.request(3, host_command(OP_READ, 0x45, 6, 0x123))
    checker.expect(group == 2 and die_cmd >> 52 & 0xFF == 0xC5, "tag port field replaced by the port")
    checker.expect(die_cmd & 0xFFFFFF == 0, "reserved die command bits")
    checker.expect(response == ("data", memory_init(2, 6, 0x123)), "read of a location never written")
    model.request(1, host_command(OP_WRITE, 0, 6, 0x123), 5, 7)
    checker.expect(model.request(2, host_command(OP_READ, 0, 6, 0x123))[2] == ("data", (7 << 128) | 5),
                   "read returns the last write to the same group, bank and location")
    checker.expect(model.configure(1, REG_WINDOW, 5) == (CFG_OK, WINDOW_MIN), "WINDOW minimum")
    checker.expect(model.configure(1, REG_SHARE + 2, 0) == (CFG_OK, 1), "SHARE minimum")
    checker.expect(model.configure(1, REG_ID, 0) == (CFG_OK, ID_VALUE), "ID is read-only")
    checker.expect(model.configure(0, 0x003, 0)[0] == BAD_ADDRESS, "unmapped address")
    checker.expect(model.configure(0, REG_MAP + 0x40 * PORTS, 0)[0] == BAD_ADDRESS, "address past the tables")
    checker.expect(model.request(2, config_command(1, 0, REG_ID))[2] == ("code", ERROR, 0),
                   "configuration opcode on port 2")
    checker.expect(model.request(0, host_command(7, 1, 0, 0))[2] == ("code", ERROR, 0), "reserved opcode")
    model.request(2, host_command(OP_READ, 0, 0, 0), frame_bad=True)
    checker.expect(model.configure(0, REG_STATUS, 0)[1] == 0xF4, "frame error in STATUS")
    checker.expect(model.configure(1, REG_STATUS, 4)[1] == 0xF0, "STATUS write one to clear")
    model.configure(1, REG_MAP + 0x40 * 1 + 9, 0xC7)
    model.reset_management()
    checker.expect(model.steer(1, 9) == (3, 7), "management reset keeps the mapping")
    checker.expect(model.register(REG_WINDOW) == WINDOW_RESET, "management reset clears WINDOW")
    model.reset()
    checker.expect(model.steer(1, 9) == (1, 9), "slice reset restores the mapping")

    link = Link()
    for tag, opcode in [(1, OP_READ), (2, OP_WRITE), (3, OP_READ), (4, OP_READ)]:
        link.push(0, tag, opcode)
    for _ in range(3):
        link.send()
    link.answer(0, 1)
    checker.expect(link.down() == [(0, 3, one_beat(LINK_ABORT))], "LINK_ABORT for a read sent and not answered")
    checker.expect(link.queued == [(0, 4, OP_READ)], "queued command kept over a link reset")


def check(files, vectors):
    checker = Checker()
    check_units(checker)
    if not files:
        for name, (builder, seed) in RUNS.items():
            run = builder(seed)
            path = Path(vectors) / f"{name}.hex"
            if not path.exists() or path.read_text() != render(run):
                checker.expect(False, f"{path} is not what the generator writes now")
            check_records(checker, name, run.records)
    for path in files:
        check_records(checker, Path(path).name, read_vectors(path))
    print(f"model check: {checker.failures} failed")
    return 1 if checker.failures else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Transaction model and testbench vectors of the slice.")
    parser.add_argument("--vectors", metavar="DIR", help="write every run's vectors into DIR")
    parser.add_argument("--check", nargs="*", metavar="FILE",
                        help="self-test, and replay the given vector files against the model")
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    if arguments.vectors:
        folder = Path(arguments.vectors)
        folder.mkdir(parents=True, exist_ok=True)
        for name, (builder, seed) in RUNS.items():
            (folder / f"{name}.hex").write_text(render(builder(seed)))
    if arguments.check is not None:
        return check(arguments.check, root / "tb" / "vectors")
    if not arguments.vectors:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
