#!/usr/bin/env python3

import argparse
import random
import sys
from dataclasses import dataclass, field

ETHERTYPE_MPLS = 0x8847
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD

PUSH_DEPTH = 4

# counters in register order from COUNTER_BASE
COUNTERS = (
    "FRAMES_IN",
    "FRAMES_OUT",
    "DROP_L1_INVALID",
    "DROP_L2_INVALID",
    "DROP_LIMIT",
    "DROP_TRUNCATED",
    "DROP_UNDERFLOW",
    "DROP_TTL",
    "DROP_PAYLOAD",
    "MTU_EXCEEDED",
    "PASS_THROUGH",
)
COUNTER_BASE = 0x100
DROP_CAUSES = COUNTERS[2:9]

REG_ID = 0x000
REG_CONFIG = 0x004
REG_CONTROL = 0x008
REG_TABLE_INDEX = 0x010
REG_TABLE_DATA_LO = 0x014
REG_TABLE_DATA_HI = 0x018
REG_TABLE_COMMAND = 0x01C
ID_VALUE = 0x4D485257

TABLE_L1 = 0
TABLE_L2 = 1
TABLE_NH = 2
TABLE_TC = 3
TABLE_PIPE = 4
TABLE_ENTRIES = {TABLE_L1: 512, TABLE_L2: 512, TABLE_NH: 512, TABLE_TC: 64, TABLE_PIPE: 64}
TABLE_WIDTH = {TABLE_L1: 64, TABLE_L2: 64, TABLE_NH: 32, TABLE_TC: 28, TABLE_PIPE: 28}

OP_NONE = 0
OP_SWAP = 1
OP_PUSH_ONE = 2
OP_PUSH_TWO = 3


@dataclass(frozen=True)
class Entry:
    valid: bool
    l2_valid: bool
    l2_pointer: int
    pops: int
    op: int
    pipe: bool
    label_a: int
    label_b: int

    @classmethod
    def decode(cls, word, level=1):
        first_level = level == 1
        return cls(
            valid=bool(word >> 63 & 1),
            l2_valid=first_level and bool(word >> 62 & 1),
            l2_pointer=(word >> 53 & 0x1FF) if first_level else 0,
            pops=word >> 51 & 3,
            op=word >> 49 & 3,
            pipe=bool(word >> 48 & 1),
            label_a=word >> 20 & 0xFFFFF,
            label_b=word & 0xFFFFF,
        )

    @property
    def pushes(self):
        return {OP_PUSH_ONE: 1, OP_PUSH_TWO: 2}.get(self.op, 0)


def encode_entry(valid=True, l2_valid=False, l2_pointer=0, pops=0, op=OP_NONE, pipe=False,
                 label_a=0, label_b=0, reserved=0):
    word = int(valid) << 63
    word |= int(l2_valid) << 62
    word |= (l2_pointer & 0x1FF) << 53
    word |= (pops & 3) << 51
    word |= (op & 3) << 49
    word |= int(pipe) << 48
    word |= (reserved & 0xFF) << 40
    word |= (label_a & 0xFFFFF) << 20
    word |= label_b & 0xFFFFF
    return word


def encode_next_hop(mtu, mode, reserved=0):
    return (mtu & 0x3FFF) | (mode & 0x1F) << 14 | (reserved & 0x1FFF) << 19


def encode_tc_map(outgoing, reserved=0):
    word = 0
    for incoming, tc in enumerate(outgoing):
        word |= (tc & 7) << 3 * incoming
    return word | (reserved & 0xF) << 24


def encode_pipe_map(ttl, tc, reserved=0):
    return (ttl & 0xFF) | (tc & 7) << 8 | (reserved & 0x1FFFF) << 11


class Tables:
    def __init__(self):
        self.entries = {table: {} for table in TABLE_ENTRIES}

    def copy(self):
        other = Tables()
        for table, entries in self.entries.items():
            other.entries[table] = dict(entries)
        return other

    def index_of(self, table, index):
        return index % TABLE_ENTRIES[table]

    def write(self, table, index, value):
        self.entries[table][self.index_of(table, index)] = value & ((1 << TABLE_WIDTH[table]) - 1)

    def read(self, table, index):
        # an entry the testbench never wrote holds random bits in gate-level runs
        index = self.index_of(table, index)
        if index not in self.entries[table]:
            raise KeyError(f"table {table} entry {index} is not loaded")
        return self.entries[table][index]


class Drop(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


@dataclass
class Result:
    drop: str = None
    data: bytes = None
    tuser: int = 0
    mtu_exceeded: bool = False
    pass_through: bool = False
    tags: set = field(default_factory=set)

    @property
    def sent(self):
        return self.drop is None

    def events(self):
        counts = dict.fromkeys(COUNTERS, 0)
        counts["FRAMES_IN"] = 1
        if self.drop:
            counts[self.drop] = 1
        else:
            counts["FRAMES_OUT"] = 1
            counts["MTU_EXCEEDED"] = int(self.mtu_exceeded)
            counts["PASS_THROUGH"] = int(self.pass_through)
        return counts


def ones_add(a, b):
    total = a + b
    return (total & 0xFFFF) + (total >> 16)


def ipv4_checksum(header):
    total = 0
    for offset in range(0, len(header), 2):
        if offset == 10:
            continue
        total = ones_add(total, header[offset] << 8 | header[offset + 1])
    return ~total & 0xFFFF


def ipv4_checksum_update(checksum, old_word, new_word):
    # RFC 1624, equation 3: HC' = ~(~HC + ~m + m')
    total = ones_add(~checksum & 0xFFFF, ~old_word & 0xFFFF)
    total = ones_add(total, new_word & 0xFFFF)
    return ~total & 0xFFFF


def label_word(label, tc, bottom, ttl):
    return (label & 0xFFFFF) << 12 | (tc & 7) << 9 | int(bottom) << 8 | (ttl & 0xFF)


# keep_ip_header is bit 0 of CONTROL (release 2.4)
def rewrite(frame, tuser, tables, push_depth=PUSH_DEPTH, keep_ip_header=False):
    frame = bytes(frame)
    try:
        return _rewrite(frame, tuser, tables, push_depth, keep_ip_header)
    except Drop as drop:
        return Result(drop=drop.cause, tags={drop.cause.lower()})


def _rewrite(frame, tuser, tables, push_depth, keep_ip_header=False):
    length = len(frame)
    qos = tuser >> 18 & 0x3F
    tags = set()

    # runt
    if length < 14:
        raise Drop("DROP_TRUNCATED")

    # other ethertypes
    ethertype = frame[12] << 8 | frame[13]
    if ethertype not in (ETHERTYPE_MPLS, ETHERTYPE_IPV4, ETHERTYPE_IPV6):
        return _finish(frame, tuser, tables, 0, pass_through=True, tags={"pass_through"})

    # entry validity
    level_one = Entry.decode(tables.read(TABLE_L1, tuser & 0x1FF), level=1)
    if not level_one.valid:
        raise Drop("DROP_L1_INVALID")
    entries = [level_one]
    if level_one.l2_valid:
        level_two = Entry.decode(tables.read(TABLE_L2, level_one.l2_pointer), level=2)
        if not level_two.valid:
            raise Drop("DROP_L2_INVALID")
        entries.append(level_two)
        tags.add("two_level")

    # pop and push limits
    if sum(e.pops for e in entries) > 3 or sum(e.pushes for e in entries) > push_depth:
        raise Drop("DROP_LIMIT")

    # walk of the stack
    labelled = ethertype == ETHERTYPE_MPLS
    incoming = []

    def exists(i):
        if not labelled:
            return False
        return i == 0 or not (incoming[i - 1] >> 8 & 1)

    def read_incoming(i):
        if i < len(incoming):
            return incoming[i]
        if 18 + 4 * i > length:
            raise Drop("DROP_TRUNCATED")
        incoming.append(int.from_bytes(frame[14 + 4 * i:18 + 4 * i], "big"))
        return incoming[i]

    if labelled:
        read_incoming(0)
    new = []
    q = 0
    for entry in entries:
        for _ in range(entry.pops):
            if new:
                new.pop(0)
            elif exists(q):
                read_incoming(q)
                q += 1
            else:
                raise Drop("DROP_UNDERFLOW")
        if entry.op == OP_SWAP:
            if new:
                new[0] = (entry.label_a, entry)
            elif exists(q):
                read_incoming(q)
                q += 1
                new.insert(0, (entry.label_a, entry))
            else:
                raise Drop("DROP_UNDERFLOW")
        elif entry.op == OP_PUSH_ONE:
            new.insert(0, (entry.label_a, entry))
        elif entry.op == OP_PUSH_TWO:
            new.insert(0, (entry.label_b, entry))
            new.insert(0, (entry.label_a, entry))

    # top of the outgoing stack
    exposed = None
    payload = None
    if not new:
        if exists(q):
            exposed = read_incoming(q)
        elif labelled:
            payload = 14 + 4 * q
        else:
            tags.add("unlabelled_unchanged")
            return _finish(frame, tuser, tables, 0, tags=tags)

    # header bytes that the rewrite reads
    if payload is not None and payload + 20 > length:
        raise Drop("DROP_TRUNCATED")
    if not labelled and 34 > length:
        raise Drop("DROP_TRUNCATED")

    # incoming TTL
    if labelled:
        ttl = incoming[0] & 0xFF
        tc = incoming[0] >> 9 & 7
    elif ethertype == ETHERTYPE_IPV4:
        ttl = frame[22]
        tc = frame[15] >> 5
    else:
        ttl = frame[21]
        tc = frame[14] >> 1 & 7
    if ttl <= 1:
        raise Drop("DROP_TTL")

    # payload after the last pop
    version = None
    if payload is not None:
        version = frame[payload] >> 4
        if version not in (4, 6):
            raise Drop("DROP_PAYLOAD")

    # output
    new_ttl = ttl - 1
    out = bytearray(frame[0:12])
    if new or exposed is not None:
        out += ETHERTYPE_MPLS.to_bytes(2, "big")
    elif version == 4:
        out += ETHERTYPE_IPV4.to_bytes(2, "big")
    else:
        out += ETHERTYPE_IPV6.to_bytes(2, "big")

    below = exists(q)
    top_tc = 0
    for position, (label, entry) in enumerate(new):
        if entry.pipe:
            pipe_map = tables.read(TABLE_PIPE, qos)
            label_ttl = pipe_map & 0xFF
            label_tc = pipe_map >> 8 & 7
        else:
            label_ttl = new_ttl
            label_tc = tables.read(TABLE_TC, qos) >> 3 * tc & 7
        if position == 0:
            top_tc = label_tc
        bottom = position == len(new) - 1 and not below
        out += label_word(label, label_tc, bottom, label_ttl).to_bytes(4, "big")

    if exposed is not None:
        out += (exposed & ~0xFF | new_ttl).to_bytes(4, "big")
        top_tc = exposed >> 9 & 7
        rest = bytearray(frame[18 + 4 * q:])
        tags.add("exposed" if q else "ttl_only")
    else:
        rest = bytearray(frame[14 + 4 * q:])

    if payload is not None:
        uniform = not entries[-1].pipe
        tags.add(f"pop_last_v{version}_{'uniform' if uniform else 'pipe'}")
        # the bit gates the header write alone, every drop above is decided without it
        if uniform and keep_ip_header:
            tags.add("ip_header_kept")
        elif uniform and version == 4:
            old_word = rest[8] << 8 | rest[9]
            checksum = rest[10] << 8 | rest[11]
            header_length = 4 * (rest[0] & 0xF)
            if header_length >= 20 and len(rest) >= header_length and ipv4_checksum(rest[:header_length]) != checksum:
                tags.add("ipv4_checksum_wrong")
            rest[8] = new_ttl
            checksum = ipv4_checksum_update(checksum, old_word, rest[8] << 8 | rest[9])
            rest[10:12] = checksum.to_bytes(2, "big")
        elif uniform:
            rest[7] = new_ttl
    out += rest

    if new:
        if not labelled:
            tags.add(f"push_unlabelled_v{4 if ethertype == ETHERTYPE_IPV4 else 6}")
        elif any(entry.op == OP_SWAP for entry in entries):
            tags.add("swap")
        if labelled and any(entry.pushes for entry in entries):
            tags.add("push_labelled")
    if any(entry.pipe for _, entry in new):
        tags.add("pipe_label")
    if any(not entry.pipe for _, entry in new):
        tags.add("uniform_label")
    tags.add(f"delta_{len(out) - length:+d}")
    return _finish(bytes(out), tuser, tables, top_tc, tags=tags)


def _finish(data, tuser, tables, top_tc, pass_through=False, tags=()):
    next_hop = tables.read(TABLE_NH, tuser >> 9 & 0x1FF)
    mtu = next_hop & 0x3FFF
    mode = next_hop >> 14 & 0x1F
    exceeded = len(data) > mtu
    out_tuser = (tuser >> 9 & 0x1FF) | (tuser >> 18 & 0x3F) << 9 | (top_tc & 7) << 15
    out_tuser |= int(exceeded) << 18 | mode << 19 | (tuser >> 24 & 0xFF) << 24
    tags = set(tags)
    if exceeded:
        tags.add("mtu")
    return Result(data=data, tuser=out_tuser, mtu_exceeded=exceeded, pass_through=pass_through,
                  tags=tags)


class Counters:
    def __init__(self):
        self.values = dict.fromkeys(COUNTERS, 0)

    def add(self, result):
        for name, count in result.events().items():
            self.values[name] = (self.values[name] + count) & 0xFFFFFFFF

    def read(self, name):
        value = self.values[name]
        self.values[name] = 0
        return value


# rate rule and latency bound of the interface specification (Packet streams, Rate)
WAIT_AGE = 9
CREDIT_WINDOW = 14
LATENCY_LIMIT = 14
SLOT_KINDS = ("gap", "hold", "dropped", "shrink")


def beats(length):
    return (length + 63) // 64


def needed_beat(in_length, out_length, out_beat):
    # last input beat holding a byte of this output beat; bytes behind the labels move by the length change
    covered = min(64 * (out_beat + 1), out_length)
    return min(beats(in_length) - 1, (covered - 1 - (out_length - in_length)) // 64)


# A frame that shrinks past a beat boundary leaves its first slot free and an extra beat rides on the last
# beat's slot. A beat that needs the next input beat waits for it, one stage behind.
def slot_cycles(in_length, out_length, accepts):
    in_beats = beats(in_length)
    out_beats = beats(out_length)
    cycles = []
    for out_beat in range(out_beats):
        carrier = out_beat + 1 if out_beats < in_beats else min(out_beat, in_beats - 1)
        needed = needed_beat(in_length, out_length, out_beat)
        cycles.append(max(accepts[carrier], accepts[needed] - 1))
    return cycles


# frames: (input length, output length or None when dropped, acceptance cycle of each input beat), in order
def earliest_outputs(frames):
    schedule = []
    waits = []
    previous = None
    for number, (in_length, out_length, accepts) in enumerate(frames):
        if out_length is None:
            continue
        for out_beat, slot in enumerate(slot_cycles(in_length, out_length, accepts)):
            cycle = slot + WAIT_AGE if previous is None else max(slot + WAIT_AGE, previous + 1)
            start = accepts[0] + WAIT_AGE if previous is None else max(previous + 1, accepts[0] + WAIT_AGE)
            waits.extend(range(start, cycle))
            schedule.append((number, out_beat, cycle))
            previous = cycle
    return schedule, waits


# input events of an edge go first, since a credit serves only later cycles
class RateJudge:

    def __init__(self):
        self.judged = False
        self.reset()
        self.start_tally()

    def reset(self):
        self.credits = []
        self.owed = 0
        self.access_open = False
        self.access_credited = False
        self.pending = []
        self.output_frame = None

    def start_tally(self):
        self.tally = {"idle": 0, "missed": 0, "paid": 0, "made": dict.fromkeys(SLOT_KINDS, 0)}
        self.miss_edges = []

    def _expire(self, edge):
        while self.credits and edge - self.credits[0] > CREDIT_WINDOW:
            self.credits.pop(0)

    def access_start(self):
        self.access_open = True
        self.access_credited = False

    def access_end(self):
        self.access_open = False

    def free_slot(self, edge, kind, counted=True):
        if self.owed:
            self.owed -= 1
            self.tally["paid"] += 1
            return
        if kind == "hold":
            if not self.access_open or self.access_credited:
                return
            self.access_credited = True
        self._expire(edge)
        self.credits.append(edge)
        if counted:
            self.tally["made"][kind] += 1

    def gap(self, edge, counted=True):
        self.free_slot(edge, "gap", counted)

    def hold(self, edge):
        self.free_slot(edge, "hold")

    def beat(self, edge, frame, beat, in_length, out_length, timed=False):
        if beat == 0:
            self.pending.append({"frame": frame, "accept": edge, "complete": edge, "sent": out_length is not None,
                                 "timed": timed})
        if out_length is not None and beat and beat == needed_beat(in_length, out_length, 0) and self.pending:
            self.pending[-1]["complete"] = edge
        if out_length is None:
            self.free_slot(edge, "dropped")
            return
        if beat == 0 and beats(out_length) < beats(in_length):
            self.free_slot(edge, "shrink")
        if 64 * (beat + 1) >= in_length and beats(out_length) > beats(in_length):
            self.owed += 1

    def waiting(self):
        if self.output_frame is not None:
            return self.output_frame
        for entry in self.pending:
            if entry["sent"]:
                return entry
        return None

    def idle(self, edge):
        if not self.judged:
            return
        entry = self.waiting()
        if entry is None or edge - entry["accept"] < WAIT_AGE:
            return
        self.tally["idle"] += 1
        self._expire(edge)
        if self.credits and self.credits[0] < edge:
            self.credits.pop(0)
        else:
            self.tally["missed"] += 1
            self.miss_edges.append((edge, entry["frame"]))

    def output(self, edge, last):
        first = None
        if self.output_frame is None:
            while self.pending and not self.pending[0]["sent"]:
                self.pending.pop(0)
            if not self.pending:
                return None
            self.output_frame = first = self.pending.pop(0)
        if last:
            self.output_frame = None
        return first


# the lines that the testbench prints with +trace, judged by the rule, the latency bound and the earliest
# schedule; a tally for each of the testbench's rate lines
def judge_trace(lines):
    judge = RateJudge()
    reports = []
    latency = {"judged": 0, "over": 0, "largest": 0, "completing": 0}
    earliest = {"idle": 0, "missed": 0}
    stretch = None
    frames = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "rate" and len(words) > 1 and words[1] != "rule:" and words[1] != "cases:":
            reports.append((line.strip(), judge.tally, judge.miss_edges))
            judge.start_tally()
            continue
        if words[0] != "trace":
            continue
        kind = words[1]
        if kind == "cases":
            frames = {}
        elif kind == "judged":
            judge.judged = words[2] == "1"
            if judge.judged:
                judge.start_tally()
                stretch = {"events": [], "frames": {}, "open": {}}
            elif stretch is not None:
                idle, missed = replay_earliest(stretch["events"], stretch["frames"])
                earliest["idle"] += idle
                earliest["missed"] += missed
                stretch = None
        elif kind == "f":
            number, in_length, out_length, completing, timed = (int(word) for word in words[2:7])
            frames[number] = (in_length, out_length or None, completing, bool(timed))
            if out_length and needed_beat(in_length, out_length, 0) != completing:
                latency["completing"] += 1
        elif kind == "i":
            edge = int(words[2])
            token = words[3]
            flags = words[4] if len(words) > 4 else ""
            if token == "reset":
                judge.reset()
                stretch = None
                continue
            if "a" in flags:
                judge.access_start()
            if token in ("-", "_"):
                judge.gap(edge, token == "-")
            elif token == "h":
                judge.hold(edge)
            else:
                number, beat = (int(part) for part in token[1:].split("."))
                in_length, out_length, _, timed = frames[number]
                judge.beat(edge, number, beat, in_length, out_length, timed)
                if stretch is not None:
                    # a frame sent in several passes is told apart by its acceptance
                    if beat == 0:
                        stretch["open"][number] = (number, edge)
                        stretch["frames"][(number, edge)] = (in_length, out_length, [])
                    key = stretch["open"].get(number)
                    if key is not None:
                        stretch["frames"][key][2].append(edge)
                        stretch["events"].append((edge, "beat", key, beat, flags))
            if stretch is not None and token in ("-", "_", "h"):
                stretch["events"].append((edge, "hold" if token == "h" else "gap", None, 0, flags))
            if "r" in flags:
                judge.access_end()
        elif kind == "o":
            edge = int(words[2])
            if words[3] == "i":
                judge.idle(edge)
            else:
                first = judge.output(edge, words[3] == "O")
                if first is not None and first["timed"]:
                    value = edge - max(first["accept"], first["complete"])
                    latency["judged"] += 1
                    latency["largest"] = max(latency["largest"], value)
                    latency["over"] += value > LATENCY_LIMIT
    return reports, latency, earliest


# events: (edge, kind, frame, beat, access flags) for each input cycle of a judged stretch
def replay_earliest(events, frames):
    order = sorted(frames, key=lambda number: frames[number][2][0])
    schedule, _ = earliest_outputs([frames[number] for number in order])
    taken = {}
    for position, out_beat, cycle in schedule:
        number = order[position]
        taken[cycle] = out_beat == beats(frames[number][1]) - 1
    judge = RateJudge()
    judge.judged = True
    by_edge = {}
    for event in events:
        by_edge.setdefault(event[0], []).append(event)
    if not by_edge:
        return 0, 0
    last = max(max(by_edge), max(taken, default=0))
    for edge in range(min(by_edge), last + 1):
        for _, kind, number, beat, flags in by_edge.get(edge, []):
            if "a" in flags:
                judge.access_start()
            if kind == "gap":
                judge.gap(edge)
            elif kind == "hold":
                judge.hold(edge)
            else:
                in_length, out_length, _ = frames[number]
                judge.beat(edge, number, beat, in_length, out_length)
            if "r" in flags:
                judge.access_end()
        if edge in taken:
            judge.output(edge, taken[edge])
        else:
            judge.idle(edge)
    return judge.tally["idle"], judge.tally["missed"]


def make_ipv4_header(rng, ttl, total_length=20, options=0, tos=None, valid_checksum=True):
    ihl = 5 + options
    header = bytearray(4 * ihl)
    header[0] = 0x40 | ihl
    header[1] = rng.randrange(256) if tos is None else tos
    header[2:4] = max(total_length, 4 * ihl).to_bytes(2, "big")
    header[4:6] = rng.randrange(65536).to_bytes(2, "big")
    header[6] = rng.choice((0x00, 0x40))
    header[8] = ttl
    header[9] = rng.choice((1, 6, 17, 47, 50))
    header[12:4 * ihl] = bytes(rng.randrange(256) for _ in range(4 * ihl - 12))
    checksum = ipv4_checksum(header)
    if not valid_checksum:
        checksum ^= 1 << rng.randrange(16)
    header[10:12] = checksum.to_bytes(2, "big")
    return bytes(header)


def make_ipv6_header(rng, hop_limit, payload_length=0, traffic_class=None):
    header = bytearray(40)
    traffic_class = rng.randrange(256) if traffic_class is None else traffic_class
    flow = rng.randrange(1 << 20)
    header[0:4] = (6 << 28 | traffic_class << 20 | flow).to_bytes(4, "big")
    header[4:6] = payload_length.to_bytes(2, "big")
    header[6] = rng.choice((6, 17, 58))
    header[7] = hop_limit
    header[8:40] = bytes(rng.randrange(256) for _ in range(32))
    return bytes(header)


def _self_test_checksum(rng, count):
    failures = 0
    known = ipv4_checksum_update(0xDD2F, 0x5555, 0x3285)
    if known != 0x0000:
        print(f"checksum: RFC 1624 example gives {known:04x}, expected 0000")
        failures += 1
    for number in range(count):
        ttl = rng.randrange(2, 256)
        header = bytearray(make_ipv4_header(rng, ttl, rng.randrange(20, 1500), options=rng.choice((0, 0, 1, 10))))
        if number % 7 == 0:
            header[12:20] = bytes(8)
        if number % 11 == 0:
            header[12:20] = b"\xff" * 8
        header[10:12] = ipv4_checksum(header).to_bytes(2, "big")
        old_word = header[8] << 8 | header[9]
        checksum = header[10] << 8 | header[11]
        header[8] = ttl - 1
        incremental = ipv4_checksum_update(checksum, old_word, header[8] << 8 | header[9])
        full = ipv4_checksum(header)
        if incremental != full:
            print(f"checksum: header {bytes(header).hex()} incremental {incremental:04x} full {full:04x}")
            failures += 1
    return failures


def _self_test_known(rng):
    tables = Tables()
    tables.write(TABLE_NH, 3, encode_next_hop(1500, 0x15))
    tables.write(TABLE_NH, 4, encode_next_hop(60, 0x02))
    tables.write(TABLE_TC, 5, encode_tc_map([7, 6, 5, 4, 3, 2, 1, 0]))
    tables.write(TABLE_PIPE, 5, encode_pipe_map(64, 2))
    tables.write(TABLE_L1, 1, encode_entry(op=OP_SWAP, label_a=0xABCDE))
    tables.write(TABLE_L1, 2, encode_entry(pops=1))
    tables.write(TABLE_L1, 3, encode_entry(op=OP_PUSH_TWO, label_a=0x11111, label_b=0x22222, pipe=True))
    tables.write(TABLE_L1, 4, encode_entry(l2_valid=True, l2_pointer=7, op=OP_SWAP, label_a=0x33333))
    tables.write(TABLE_L2, 7, encode_entry(op=OP_PUSH_ONE, label_a=0x44444, reserved=0xFF) | 0x7FE0 << 48)
    tables.write(TABLE_L1, 5, encode_entry(valid=False))
    tables.write(TABLE_L1, 6, encode_entry(pops=2, l2_valid=True, l2_pointer=8))
    tables.write(TABLE_L2, 8, encode_entry(pops=2))
    tables.write(TABLE_L1, 7, encode_entry(pops=1, l2_valid=True, l2_pointer=9))
    tables.write(TABLE_L2, 9, encode_entry(valid=False))
    addresses = bytes(range(1, 13))
    tuser_base = 0xA5 << 24 | 5 << 18 | 3 << 9

    ip = bytearray(make_ipv4_header(rng, 64, 46))
    ip[8:12] = bytes([64, 17, 0, 0])
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")
    ip = bytes(ip)
    payload = ip + bytes(26)
    one_label = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 64).to_bytes(4, "big") + payload
    two_labels = (addresses + b"\x88\x47" + label_word(0x12345, 3, 0, 64).to_bytes(4, "big")
                  + label_word(0x54321, 1, 1, 9).to_bytes(4, "big") + payload)

    cases = []
    # swap: new label keeps S=1, uniform TC remark of TC 3 is 4, TTL 63
    cases.append(("swap", 1, one_label, one_label[:14] + bytes.fromhex("abcde93f") + payload, 4))
    # pop of the only label: IPv4 payload, TTL 63 and checksum adjusted by 0x0100
    popped = bytearray(ip)
    popped[8] = 63
    popped[10:12] = ipv4_checksum(popped).to_bytes(2, "big")
    cases.append(("pop", 2, one_label, addresses + b"\x08\x00" + bytes(popped) + bytes(26), 0))
    # pop over two labels exposes the second with TTL 63, TC 1 unchanged
    cases.append(("expose", 2, two_labels, addresses + b"\x88\x47" + bytes.fromhex("5432133f") + payload, 1))
    # push two in pipe mode: A outermost, pipe TTL 64 and TC 2, S=0 over the old stack
    pushed = addresses + b"\x88\x47" + bytes.fromhex("11111440") + bytes.fromhex("22222440") + one_label[14:]
    cases.append(("push", 3, one_label, pushed, 2))
    # level 2 pushes over the level 1 swap, so its label ends outermost; reserved bits of L2 are ignored
    two_level = (addresses + b"\x88\x47" + bytes.fromhex("4444483f") + bytes.fromhex("3333393f") + payload)
    cases.append(("two_level", 4, one_label, two_level, 4))
    expected_drops = (("l1_invalid", 5, one_label, "DROP_L1_INVALID"),
                      ("limit", 6, two_labels, "DROP_LIMIT"),
                      ("l2_invalid", 7, two_labels, "DROP_L2_INVALID"),
                      ("underflow", 2, addresses + b"\x08\x00" + payload, "DROP_UNDERFLOW"),
                      ("truncated", 1, one_label[:17], "DROP_TRUNCATED"),
                      ("runt", 1, one_label[:13], "DROP_TRUNCATED"),
                      ("payload_short", 2, one_label[:37], "DROP_TRUNCATED"))

    failures = 0
    for name, index, frame, expected, top_tc in cases:
        result = rewrite(frame, tuser_base | index, tables)
        expected_tuser = 3 | 5 << 9 | top_tc << 15 | 0x15 << 19 | 0xA5 << 24
        if result.drop or result.data != expected or result.tuser != expected_tuser:
            print(f"known case {name}: got {result.drop} {result.data and result.data.hex()} {result.tuser:08x}")
            print(f"known case {name}: expected {expected.hex()} {expected_tuser:08x}")
            failures += 1
    for name, index, frame, cause in expected_drops:
        result = rewrite(frame, tuser_base | index, tables)
        if result.drop != cause:
            print(f"known case {name}: got {result.drop}, expected {cause}")
            failures += 1

    # TTL 1 on the popped label
    low_ttl = one_label[:14] + label_word(0x12345, 3, 1, 1).to_bytes(4, "big") + payload
    if rewrite(low_ttl, tuser_base | 2, tables).drop != "DROP_TTL":
        print("known case ttl: not dropped for TTL")
        failures += 1
    other = addresses + b"\x08\x06" + bytes(50)
    result = rewrite(other, 0xA5 << 24 | 5 << 18 | 4 << 9 | 5, tables)
    if not result.pass_through or result.data != other or not result.mtu_exceeded:
        print("known case pass_through: wrong result")
        failures += 1
    return failures


def _self_test_keep(rng, count):
    tables = Tables()
    tables.write(TABLE_NH, 3, encode_next_hop(1500, 0x15))
    tables.write(TABLE_TC, 5, encode_tc_map([7, 6, 5, 4, 3, 2, 1, 0]))
    tables.write(TABLE_PIPE, 5, encode_pipe_map(64, 2))
    tables.write(TABLE_L1, 1, encode_entry(op=OP_SWAP, label_a=0xABCDE))
    tables.write(TABLE_L1, 2, encode_entry(pops=1))
    tables.write(TABLE_L1, 3, encode_entry(pops=1, pipe=True))
    tables.write(TABLE_L1, 4, encode_entry(pops=1, l2_valid=True, l2_pointer=7))
    tables.write(TABLE_L2, 7, encode_entry(pops=1, pipe=True))
    tables.write(TABLE_L1, 5, encode_entry(pops=1, pipe=True, l2_valid=True, l2_pointer=8))
    tables.write(TABLE_L2, 8, encode_entry(pops=1))
    tables.write(TABLE_L1, 6, encode_entry(op=OP_PUSH_ONE, label_a=0x44444))
    addresses = bytes(range(1, 13))
    tuser_base = 0xA5 << 24 | 5 << 18 | 3 << 9

    ipv4 = bytearray(make_ipv4_header(rng, 64, 46))
    ipv4[10:12] = ipv4_checksum(ipv4).to_bytes(2, "big")
    ipv4 = bytes(ipv4) + bytes(26)
    ipv6 = make_ipv6_header(rng, 64, 6) + bytes(6)
    top = label_word(0x12345, 3, 0, 64).to_bytes(4, "big")
    bottom = label_word(0x54321, 1, 1, 9).to_bytes(4, "big")
    failures = 0

    def check(name, index, frame, expected_keep, expected_rewrite):
        nonlocal failures
        kept = rewrite(frame, tuser_base | index, tables, keep_ip_header=True)
        rewritten = rewrite(frame, tuser_base | index, tables)
        for value, result, expected in ((1, kept, expected_keep), (0, rewritten, expected_rewrite)):
            got = result.drop if isinstance(expected, str) else result.data
            if got != expected:
                print(f"keep case {name}, bit {value}: got {got if isinstance(got, str) or got is None else got.hex()}")
                failures += 1
        if kept.tuser != rewritten.tuser or kept.mtu_exceeded != rewritten.mtu_exceeded:
            print(f"keep case {name}: output TUSER or MTU flag depends on the bit")
            failures += 1

    # last pop in uniform mode: the header is kept, or TTL and checksum (hop limit) rewritten
    one_v4 = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 64).to_bytes(4, "big") + ipv4
    one_v6 = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 64).to_bytes(4, "big") + ipv6
    rewritten_v4 = bytearray(ipv4)
    rewritten_v4[8] = 63
    rewritten_v4[10:12] = ipv4_checksum(rewritten_v4[:20]).to_bytes(2, "big")
    rewritten_v6 = bytearray(ipv6)
    rewritten_v6[7] = 63
    check("v4 uniform", 2, one_v4, addresses + b"\x08\x00" + ipv4, addresses + b"\x08\x00" + bytes(rewritten_v4))
    check("v6 uniform", 2, one_v6, addresses + b"\x86\xdd" + ipv6, addresses + b"\x86\xdd" + bytes(rewritten_v6))

    # pipe mode keeps the header with either value; the last entry applied decides the mode
    check("v4 pipe", 3, one_v4, addresses + b"\x08\x00" + ipv4, addresses + b"\x08\x00" + ipv4)
    check("v6 pipe", 3, one_v6, addresses + b"\x86\xdd" + ipv6, addresses + b"\x86\xdd" + ipv6)
    two_v4 = addresses + b"\x88\x47" + top + bottom + ipv4
    two_v6 = addresses + b"\x88\x47" + top + bottom + ipv6
    check("level 2 pipe", 4, two_v4, addresses + b"\x08\x00" + ipv4, addresses + b"\x08\x00" + ipv4)
    check("level 2 uniform", 5, two_v6, addresses + b"\x86\xdd" + ipv6, addresses + b"\x86\xdd" + bytes(rewritten_v6))

    # labels written or exposed keep their TTL rule
    swapped = addresses + b"\x88\x47" + bytes.fromhex("abcde83f") + bottom + ipv4
    check("swap", 1, two_v4, swapped, swapped)
    pushed = addresses + b"\x88\x47" + label_word(0x44444, 7 - (ipv4[1] >> 5), 1, 63).to_bytes(4, "big") + ipv4
    check("push unlabelled", 6, addresses + b"\x08\x00" + ipv4, pushed, pushed)
    exposed = addresses + b"\x88\x47" + bottom[:3] + b"\x3f" + ipv4
    check("expose", 2, two_v4, exposed, exposed)

    # drops are decided as with the bit at 0: a header cut short after the last pop, TTL, payload
    check("v4 cut at 19 bytes", 2, one_v4[:37], "DROP_TRUNCATED", "DROP_TRUNCATED")
    check("v6 cut at 19 bytes", 2, one_v6[:37], "DROP_TRUNCATED", "DROP_TRUNCATED")
    check("v4 cut in pipe mode", 3, one_v4[:30], "DROP_TRUNCATED", "DROP_TRUNCATED")
    check("v4 at 20 bytes", 2, one_v4[:38], one_v4[:12] + b"\x08\x00" + ipv4[:20],
          one_v4[:12] + b"\x08\x00" + bytes(rewritten_v4[:20]))
    check("v6 cut at 25 bytes", 2, one_v6[:43], one_v6[:12] + b"\x86\xdd" + ipv6[:25],
          one_v6[:12] + b"\x86\xdd" + bytes(rewritten_v6[:25]))
    low_ttl = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 1).to_bytes(4, "big") + ipv4
    check("ttl", 2, low_ttl, "DROP_TTL", "DROP_TTL")
    junk = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 64).to_bytes(4, "big") + b"\x50" + ipv4[1:]
    check("payload", 2, junk, "DROP_PAYLOAD", "DROP_PAYLOAD")

    # random frames: the bit changes no drop, length or TUSER, and only the header bytes of a
    # uniform last pop, which it then leaves as they came in
    for index in range(16):
        tables.write(TABLE_L1, index, encode_entry(
            valid=rng.random() > 0.1, l2_valid=rng.random() > 0.5, l2_pointer=rng.randrange(8),
            pops=rng.randrange(4), op=rng.randrange(4), pipe=rng.random() > 0.5,
            label_a=rng.randrange(1 << 20), label_b=rng.randrange(1 << 20), reserved=rng.randrange(256)))
    for index in range(8):
        tables.write(TABLE_L2, index, rng.getrandbits(64) | 1 << 63)
        tables.write(TABLE_NH, index, rng.getrandbits(32))
        tables.write(TABLE_TC, index, rng.getrandbits(28))
        tables.write(TABLE_PIPE, index, rng.getrandbits(28))
    for index in range(16, 22):
        tables.write(TABLE_L1, index, encode_entry(pops=index % 3 + 1, pipe=index >= 19))
    kept_count = {4: 0, 6: 0}
    for _ in range(count):
        depth = rng.randrange(1, 5)
        stack = b"".join(label_word(rng.randrange(1 << 20), rng.randrange(8), i == depth - 1,
                                    rng.randrange(256)).to_bytes(4, "big") for i in range(depth))
        version = rng.choice((4, 6))
        ip = make_ipv4_header(rng, rng.randrange(256), options=rng.choice((0, 1))) if version == 4 \
            else make_ipv6_header(rng, rng.randrange(256))
        frame = bytes(12) + b"\x88\x47" + stack + ip + bytes(rng.randrange(64))
        frame = frame[:rng.randrange(14, len(frame) + 1)]
        tuser = rng.randrange(22) | rng.randrange(8) << 9 | rng.randrange(8) << 18
        kept = rewrite(frame, tuser, tables, keep_ip_header=True)
        rewritten = rewrite(frame, tuser, tables)
        if (kept.drop, kept.tuser, kept.mtu_exceeded) != (rewritten.drop, rewritten.tuser, rewritten.mtu_exceeded):
            print(f"keep random: drop or TUSER differs for {frame.hex()}")
            failures += 1
            continue
        if not kept.sent:
            continue
        header = 14 + len(frame) - len(kept.data)
        changed = {8, 10, 11} if version == 4 else {7}
        if "ip_header_kept" in kept.tags:
            kept_count[version] += 1
            same = kept.data[14:] == frame[header:]
            others = all(kept.data[i] == rewritten.data[i] for i in range(len(kept.data)) if i - 14 not in changed)
        else:
            same = True
            others = kept.data == rewritten.data
        if len(kept.data) != len(rewritten.data) or not same or not others:
            print(f"keep random: output differs beyond the header for {frame.hex()}")
            failures += 1
    if min(kept_count.values()) < count // 200:
        print(f"keep random: only {kept_count} headers kept over IPv4 and IPv6")
        failures += 1
    return failures


def _self_test_random(rng, count):
    tables = Tables()
    for index in range(16):
        tables.write(TABLE_L1, index, encode_entry(
            valid=rng.random() > 0.1, l2_valid=rng.random() > 0.5, l2_pointer=rng.randrange(8),
            pops=rng.randrange(4), op=rng.randrange(4), pipe=rng.random() > 0.5,
            label_a=rng.randrange(1 << 20), label_b=rng.randrange(1 << 20), reserved=rng.randrange(256)))
    for index in range(8):
        tables.write(TABLE_L2, index, rng.getrandbits(64) | 1 << 63)
        tables.write(TABLE_NH, index, rng.getrandbits(32))
        tables.write(TABLE_TC, index, rng.getrandbits(28))
        tables.write(TABLE_PIPE, index, rng.getrandbits(28))
    failures = 0
    for _ in range(count):
        depth = rng.randrange(1, 6)
        stack = b"".join(label_word(rng.randrange(1 << 20), rng.randrange(8), i == depth - 1,
                                    rng.randrange(256)).to_bytes(4, "big") for i in range(depth))
        ip = make_ipv4_header(rng, rng.randrange(256)) if rng.random() > 0.5 else make_ipv6_header(rng, rng.randrange(256))
        frame = bytes(12) + b"\x88\x47" + stack + ip + bytes(rng.randrange(64))
        frame = frame[:rng.randrange(10, len(frame) + 1)]
        result = rewrite(frame, rng.randrange(16) | rng.randrange(8) << 9 | rng.randrange(8) << 18, tables)
        if result.sent:
            delta = len(result.data) - len(frame)
            if delta % 4 or not -12 <= delta <= 4 * PUSH_DEPTH or result.data[:12] != frame[:12]:
                print(f"random case: delta {delta} for {frame.hex()}")
                failures += 1
    return failures


def _rate_events(schedule_frames, inputs, schedule, judged=True):
    judge = RateJudge()
    judge.judged = judged
    taken = {cycle: (number, out_beat) for number, out_beat, cycle in schedule}
    latencies = []
    last = max([cycle for cycle in taken] + [edge for edge, *_ in inputs])
    by_edge = {edge: event for edge, *event in inputs}
    for edge in range(last + 1):
        kind, number, beat, flags = by_edge.get(edge, ("gap", None, 0, ""))
        if "a" in flags:
            judge.access_start()
        if kind == "gap":
            judge.gap(edge)
        elif kind == "hold":
            judge.hold(edge)
        else:
            in_length, out_length, _ = schedule_frames[number]
            judge.beat(edge, number, beat, in_length, out_length, timed=True)
        if "r" in flags:
            judge.access_end()
        if edge in taken:
            number, out_beat = taken[edge]
            first = judge.output(edge, out_beat == beats(schedule_frames[number][1]) - 1)
            if first is not None:
                latencies.append(edge - max(first["accept"], first["complete"]))
        else:
            judge.idle(edge)
    return judge, latencies


# a block that holds a first beat only for the latency bound or a table access
def _ideal_input(rng, count):
    frames = []
    inputs = []
    edge = 0
    last_out = -1
    access_left = 0
    access_held = True
    for number in range(count):
        in_length = rng.choice((rng.randrange(14, 65), rng.randrange(49, 65), rng.randrange(60, 300)))
        delta = rng.choice((-12, -8, -4, 0, 4, 8, 12, 16))
        out_length = None if rng.random() < 0.1 else max(in_length + delta, 14)
        accepts = []
        beat = 0
        while beat < beats(in_length):
            flags = ""
            if access_left == 0 and rng.random() < 0.02:
                access_left = rng.randrange(4, 24)
                access_held = False
                flags = "a"
            if access_left:
                access_left -= 1
                if access_left == 0:
                    flags += "r"
            gap_rate = 0.3 if number % 40 >= 30 else 0.02
            if rng.random() < gap_rate:
                inputs.append((edge, "gap", None, 0, flags))
            elif beat == 0 and (last_out >= edge + 13 or (access_left and not access_held)):
                access_held = access_held or bool(access_left)
                inputs.append((edge, "hold", None, 0, flags))
            else:
                accepts.append(edge)
                inputs.append((edge, "beat", number, beat, flags))
                beat += 1
                if beat == beats(in_length):
                    frames.append((in_length, out_length, accepts))
                    schedule, _ = earliest_outputs(frames)
                    last_out = schedule[-1][2] if schedule else last_out
            edge += 1
    return frames, inputs


def _self_test_rate(rng, count):
    failures = 0
    for trial in range(count):
        frames, inputs = _ideal_input(rng, 120)
        schedule, waits = earliest_outputs(frames)
        judge, latencies = _rate_events(frames, inputs, schedule)
        if judge.tally["missed"] or max(latencies) > LATENCY_LIMIT:
            print(f"rate trial {trial}: the earliest schedule misses {judge.tally['missed']} cycles "
                  f"at {judge.miss_edges[:4]}, largest latency {max(latencies)}")
            failures += 1
        if judge.tally["idle"] != len(waits):
            print(f"rate trial {trial}: {judge.tally['idle']} idle cycles judged, the schedule has {len(waits)}")
            failures += 1

    # traces that must fail: output one cycle late with no credit, an extra beat paid by a source gap and
    # the gap taken as a credit as well, a hold inside a frame, and a first beat 15 cycles late
    plain = [(60, 60, [edge]) for edge in range(30)]
    plain_inputs = [(edge, "beat", edge, 0, "") for edge in range(30)]
    schedule, _ = earliest_outputs(plain)
    late = [(number, beat, cycle + (cycle >= 20)) for number, beat, cycle in schedule]
    growing = [(60, 68, [0])] + [(60, 60, [edge]) for edge in range(2, 30)]
    growing_inputs = [(0, "beat", 0, 0, ""), (1, "gap", None, 0, "")]
    growing_inputs += [(edge, "beat", edge - 1, 0, "") for edge in range(2, 30)]
    schedule, _ = earliest_outputs(growing)
    loose = [(number, beat, cycle + (cycle >= 11)) for number, beat, cycle in schedule]
    held = [(60, 60, [edge]) for edge in range(10)] + [(128, 128, [10, 12])] + [(60, 60, [edge]) for edge in range(13, 30)]
    held_inputs = [(edge, "beat", edge, 0, "") for edge in range(10)]
    held_inputs += [(10, "beat", 10, 0, ""), (11, "hold", None, 0, ""), (12, "beat", 10, 1, "")]
    held_inputs += [(edge, "beat", edge - 2, 0, "") for edge in range(13, 30)]
    schedule, _ = earliest_outputs(held)
    held_schedule = [(number, beat, cycle) for number, beat, cycle in schedule]
    slow = [(number, beat, cycle + 6 * (number >= 5)) for number, beat, cycle in earliest_outputs(plain)[0]]
    bad = (("one cycle late", plain, plain_inputs, late, 1, False),
           ("extra beat paid by a gap", growing, growing_inputs, loose, 1, False),
           ("hold inside a frame", held, held_inputs, held_schedule, 1, False),
           ("first beat 15 cycles late", plain, plain_inputs, slow, None, True))
    for name, bad_frames, bad_inputs, bad_schedule, misses, over in bad:
        judge, latencies = _rate_events(bad_frames, bad_inputs, bad_schedule)
        seen_over = max(latencies) > LATENCY_LIMIT
        if (misses is not None and judge.tally["missed"] != misses) or seen_over != over:
            print(f"rate bad trace '{name}': {judge.tally['missed']} misses, largest latency {max(latencies)}")
            failures += 1
    return failures


def self_test():
    rng = random.Random(1624)
    failures = _self_test_checksum(rng, 20000)
    failures += _self_test_known(rng)
    failures += _self_test_random(rng, 5000)
    failures += _self_test_keep(rng, 5000)
    failures += _self_test_rate(rng, 200)
    print(f"self-test: {failures} failures")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Mannar-HRW reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model and exit")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
