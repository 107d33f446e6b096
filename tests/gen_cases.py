#!/usr/bin/env python3

import argparse
import contextlib
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import hrw_model as model  # noqa: E402

# per-frame control bits read by the testbench
CTRL_LATENCY = 1 << 0
CTRL_RATE = 1 << 1
CTRL_PAIR = 1 << 2
CTRL_GROUP_START = 1 << 3
CTRL_FIGURE = 1 << 4
CTRL_WAKE = 1 << 5

# segment flags
SEGMENT_DRAIN = 1 << 0
SEGMENT_IDLE_FIGURE = 1 << 1
SEGMENT_INPUT_RATE = 1 << 2
SEGMENT_CORE_RESET = 1 << 3
SEGMENT_AFTER_OPS = 1 << 4

SOURCE_ALWAYS = 0
SOURCE_RANDOM = 1
SOURCE_LONG_GAPS = 2
SINK_ALWAYS = 0
SINK_RANDOM = 1
SINK_WINDOW = 2
SINK_BURSTS = 4

RESET_CORE = 0
RESET_AXIL = 1
RESET_BOTH = 2
RESET_CORE_FIRST = 3
RESET_AXIL_FIRST = 4
RESET_VARIANTS = (RESET_CORE, RESET_AXIL, RESET_BOTH, RESET_CORE_FIRST, RESET_AXIL_FIRST)

# forms of a table access across a reset, and the delay that presents its command during the reset
ACROSS_WRITE = 0
ACROSS_READ = 1
ACROSS_READ_FIRST = 2
DURING_RESET = 255

OP_WRITE = 1
OP_READ = 2
OP_COUNTERS = 3
OP_SPARE = 4
OP_CONTROL = 5
OP_CONTROL_RESET = 6
OP_HELD_FIRST = 7
OP_HELD_NEXT = 8
OP_TABLE_RESET = 9
NO_TRIGGER = 0xFFFF

OTHER_ETHERTYPES = (0x0806, 0x88CC, 0x8848, 0x86DC, 0x0801, 0x9000, 0x8100)

LIMITS = {"frames": 4096, "variants": 32768, "in_beats": 8192, "out_beats": 16384,
          "loads": 1024, "segments": 512, "ops": 1024}


def cause_code(result):
    if result.drop is None:
        return 0
    return model.DROP_CAUSES.index(result.drop) + 1


class Run:
    def __init__(self, name, seed, push_depth):
        self.name = name
        self.rng = random.Random(seed)
        self.push_depth = push_depth
        self.tables = model.Tables()
        self.current = None
        self.loads = []
        self.frames = []
        self.segments = []
        self.ops = []
        self.l1_by_delta = {}
        self.l1_all = []
        self.nh_small = []
        self.nh_large = []
        self.qos = []
        self.same_lengths = False

    def load(self, table, index, value):
        self.tables.write(table, index, value)
        self.loads.append((table, index, self.tables.read(table, index)))

    def add_frame(self, data, tuser, ctrl=0, tables=None):
        self.frames.append({"data": bytes(data), "tuser": tuser, "ctrl": ctrl})
        # a frame sent after accesses that the testbench makes itself is expected with the tables they leave
        if tables is not None:
            self.frames[-1]["tables"] = tables
        return len(self.frames) - 1

    def add_segment(self, first, count, source=SOURCE_ALWAYS, source_param=0, sink=SINK_ALWAYS,
                    param_a=0, param_b=0, flags=SEGMENT_DRAIN, idle_after=0, passes=0, rate_case=0, reset=None):
        if passes >= 1 << 24:
            raise RuntimeError(f"{self.name}: {passes} passes, the segment word holds 24 bits")
        # a core reset takes the field of the passes: frames before it, its length, its variant
        reset_word = 0
        if reset is not None:
            before, length, variant = reset
            flags |= SEGMENT_CORE_RESET
            reset_word = before | length << 8 | variant << 16
        self.segments.append((first, count, source, source_param, sink, param_a, param_b, flags, idle_after,
                              passes, rate_case, reset_word))

    def latest(self):
        if self.current is None:
            self.current = self.tables.copy()
        return self.current

    def result(self, index, tables=None):
        frame = self.frames[index]
        return model.rewrite(frame["data"], frame["tuser"], tables or self.latest(), self.push_depth)

    # tables
    def build_tables(self, invalid=False, small_mtu=3, large_mtu=9, qos_count=6):
        rng = self.rng
        self.qos = rng.sample(range(1, 64), qos_count)
        for qos in self.qos:
            self.load(model.TABLE_TC, qos, model.encode_tc_map([rng.randrange(8) for _ in range(8)], rng.randrange(16)))
            self.load(model.TABLE_PIPE, qos, model.encode_pipe_map(rng.randrange(256), rng.randrange(8),
                                                                   rng.randrange(1 << 17)))
        hops = rng.sample(range(1, 512), small_mtu + large_mtu)
        for number, index in enumerate(hops):
            if number < small_mtu:
                mtu = rng.randrange(60, 400)
                self.nh_small.append(index)
            else:
                mtu = rng.choice((16383, rng.randrange(2000, 16383)))
                self.nh_large.append(index)
            self.load(model.TABLE_NH, index, model.encode_next_hop(mtu, rng.randrange(32), rng.randrange(1 << 13)))

        l2_configs = [(0, model.OP_PUSH_ONE), (0, model.OP_PUSH_TWO), (0, model.OP_SWAP), (1, model.OP_NONE),
                      (1, model.OP_SWAP), (2, model.OP_NONE), (0, model.OP_NONE), (1, model.OP_PUSH_TWO),
                      (2, model.OP_PUSH_ONE), (1, model.OP_PUSH_ONE)]
        l1_configs = [(pops, op, None) for pops in range(4) for op in range(4)]
        l1_configs += [(0, model.OP_SWAP, 1), (0, model.OP_PUSH_TWO, 1), (1, model.OP_NONE, 5), (2, model.OP_NONE, 3),
                       (1, model.OP_SWAP, 0), (0, model.OP_PUSH_ONE, 3), (0, model.OP_PUSH_TWO, 4),
                       (3, model.OP_NONE, 1), (1, model.OP_PUSH_ONE, 9), (0, model.OP_NONE, 6),
                       (2, model.OP_SWAP, 8), (0, model.OP_SWAP, 7), (1, model.OP_PUSH_TWO, 2),
                       (0, model.OP_PUSH_ONE, 0), (2, model.OP_PUSH_TWO, 1), (0, model.OP_PUSH_ONE, 1),
                       (1, model.OP_PUSH_TWO, 1)]
        if invalid:
            l1_configs += [(2, model.OP_NONE, 5), (3, model.OP_SWAP, 3), (3, model.OP_NONE, 4)]
        l2_indices = rng.sample(range(1, 512), len(l2_configs) + (2 if invalid else 0))
        for number, index in enumerate(l2_indices):
            if number < len(l2_configs):
                pops, op = l2_configs[number]
                word = model.encode_entry(pops=pops, op=op, pipe=rng.random() < 0.4, label_a=rng.getrandbits(20),
                                          label_b=rng.getrandbits(20), reserved=rng.getrandbits(8))
                # bits 62 to 53 are reserved at level 2
                word |= rng.getrandbits(10) << 53
            else:
                word = rng.getrandbits(63)
            self.load(model.TABLE_L2, index, word)
        count = len(l1_configs) * 2 + (6 if invalid else 0)
        l1_indices = rng.sample(range(1, 512), count)
        for number, index in enumerate(l1_indices):
            if number < 2 * len(l1_configs):
                pops, op, level_two = l1_configs[number // 2]
                word = model.encode_entry(
                    l2_valid=level_two is not None, pops=pops, op=op, pipe=bool(number % 2),
                    l2_pointer=l2_indices[level_two] if level_two is not None else rng.getrandbits(9),
                    label_a=rng.getrandbits(20), label_b=rng.getrandbits(20), reserved=rng.getrandbits(8))
                entry = model.Entry.decode(word)
                pushes = entry.pushes
                pops_total = entry.pops
                if level_two is not None:
                    second = model.Entry.decode(self.tables.read(model.TABLE_L2, l2_indices[level_two]), level=2)
                    pushes += second.pushes
                    pops_total += second.pops
                if pops_total <= 3 and pushes <= self.push_depth:
                    self.l1_by_delta.setdefault(4 * (pushes - pops_total), []).append(index)
            elif number < 2 * len(l1_configs) + 3:
                word = rng.getrandbits(63)
            else:
                word = model.encode_entry(l2_valid=True, l2_pointer=l2_indices[-1 - number % 2],
                                          pops=rng.randrange(2), op=rng.randrange(4), label_a=rng.getrandbits(20))
            self.load(model.TABLE_L1, index, word)
            self.l1_all.append(index)

    def tuser(self, l1=None, small_mtu=None, hop=None):
        rng = self.rng
        if l1 is None:
            l1 = rng.choice(self.l1_all)
        if small_mtu is None:
            small_mtu = rng.random() < 0.1
        if hop is None:
            hop = rng.choice(self.nh_small if small_mtu and self.nh_small else self.nh_large)
        return l1 | hop << 9 | rng.choice(self.qos) << 18 | rng.getrandbits(8) << 24

    # frames
    def make_frame(self, length, kind=None, depth=None, payload=None, ttl=None, bottom=True):
        rng = self.rng
        if kind is None:
            kind = rng.choices(("mpls", "v4", "v6", "other"), (66, 12, 12, 10))[0]
        if ttl is None:
            ttl = rng.randrange(2, 256) if rng.random() > 0.04 else rng.randrange(2)
        data = bytearray(rng.getrandbits(8) for _ in range(12))
        if kind == "mpls":
            data += model.ETHERTYPE_MPLS.to_bytes(2, "big")
            if depth is None:
                depth = rng.choices((1, 2, 3, 4, 5), (30, 30, 20, 12, 8))[0]
            for position in range(depth):
                label_ttl = ttl if position == 0 else rng.randrange(256)
                word = model.label_word(rng.getrandbits(20), rng.randrange(8), bottom and position == depth - 1,
                                        label_ttl)
                data += word.to_bytes(4, "big")
            if payload is None:
                payload = rng.choices(("v4", "v6", "junk"), (45, 45, 10))[0]
            ip_ttl = rng.randrange(256)
        else:
            payload = kind
            ip_ttl = ttl
            if kind == "v4":
                data += model.ETHERTYPE_IPV4.to_bytes(2, "big")
            elif kind == "v6":
                data += model.ETHERTYPE_IPV6.to_bytes(2, "big")
            else:
                data += rng.choice(OTHER_ETHERTYPES).to_bytes(2, "big")
        if payload == "v4":
            data += model.make_ipv4_header(rng, ip_ttl, max(20, length - len(data)),
                                           options=rng.choice((0, 0, 0, 0, 1, 3)),
                                           valid_checksum=rng.random() > 0.1)
        elif payload == "v6":
            data += model.make_ipv6_header(rng, ip_ttl, max(0, length - len(data) - 40))
        elif payload == "junk":
            data += bytes([rng.choice((0, 1, 2, 3, 5, 7, 8, 9, 12, 15)) << 4 | rng.randrange(16)])
        while len(data) < length:
            data += bytes(rng.getrandbits(8) for _ in range(min(64, length - len(data))))
        return bytes(data[:length])

    def sample(self, accept, length, delta=None, l1=None, hop=None, tries=20000, **kinds):
        for _ in range(tries):
            if l1 is None and delta is not None:
                choice = self.rng.choice(self.l1_by_delta[delta])
            elif isinstance(l1, list):
                choice = self.rng.choice(l1)
            else:
                choice = l1
            target = length() if callable(length) else length
            data = self.make_frame(target, **kinds)
            tuser = self.tuser(choice, hop=hop)
            result = model.rewrite(data, tuser, self.tables, self.push_depth)
            if delta is not None and result.sent and len(result.data) - len(data) != delta:
                continue
            if accept(data, result):
                return data, tuser, result
        raise RuntimeError(f"{self.name}: no frame found after {tries} tries")

    # output
    # an epoch for every table write and for every change of KEEP_IP_HEADER that an operation makes
    def variants(self):
        epochs = [(self.tables, False)]
        tables = self.tables
        keep = False
        for op in self.ops:
            if op["kind"] == OP_WRITE:
                tables = tables.copy()
                tables.write(op["table"], op["index"], op["data"])
                epochs.append((tables, keep))
            for keep in op.get("keeps", ()):
                epochs.append((tables, keep))
        return epochs

    def write(self, directory):
        epochs = self.variants()
        sends = [1] * len(self.frames)
        for first, count, *_, passes, _, _ in self.segments:
            for number in range(first, first + count):
                sends[number] = max(passes, 1)
        header_counts = dict.fromkeys(model.COUNTERS, 0)
        frame_lines = []
        expect_lines = []
        in_lines = []
        out_lines = []
        out_index = {}
        for number, frame in enumerate(self.frames):
            data = frame["data"]
            in_base = len(in_lines)
            for offset in range(0, len(data), 64):
                chunk = data[offset:offset + 64]
                chunk += bytes(self.rng.getrandbits(8) for _ in range(64 - len(chunk)))
                in_lines.append(f"{int.from_bytes(chunk, 'little'):0128x}")
            expect_base = len(expect_lines)
            results = [model.rewrite(data, frame["tuser"], frame.get("tables", tables), self.push_depth, keep)
                       for tables, keep in epochs]
            first = results[0]
            if self.same_lengths and any(result.data is not None and len(result.data) != len(first.data) for result in results):
                raise RuntimeError(f"{self.name}: frame {number} changes length between epochs")
            for result in results:
                if (result.drop, result.mtu_exceeded, result.pass_through) != \
                        (first.drop, first.mtu_exceeded, first.pass_through):
                    raise RuntimeError(f"{self.name}: frame {number} changes drop or MTU state between epochs")
            for name, count in first.events().items():
                header_counts[name] += count * sends[number]
            for result in results:
                out_base = 0
                out_length = 0
                if result.sent:
                    out_length = len(result.data)
                    if result.data not in out_index:
                        out_index[result.data] = len(out_lines)
                        for offset in range(0, out_length, 64):
                            chunk = result.data[offset:offset + 64].ljust(64, b"\0")
                            out_lines.append(f"{int.from_bytes(chunk, 'little'):0128x}")
                    out_base = out_index[result.data]
                word = out_length | cause_code(result) << 16 | int(result.pass_through) << 20
                word |= int(result.mtu_exceeded) << 21 | result.tuser << 32 | out_base << 64
                expect_lines.append(f"{word:032x}")
            word = len(data) | frame["ctrl"] << 16 | frame["tuser"] << 32 | in_base << 64 | expect_base << 96
            frame_lines.append(f"{word:032x}")

        load_lines = [f"{table << 76 | index << 64 | value:020x}" for table, index, value in self.loads]
        segment_lines = []
        for (first, count, source, source_param, sink, param_a, param_b, flags, idle_after, passes,
             rate_case, reset_word) in self.segments:
            word = first | count << 16 | source << 32 | sink << 36 | param_a << 40 | param_b << 48
            word |= flags << 56 | idle_after << 64 | source_param << 80 | (passes | reset_word) << 88
            word |= rate_case << 112
            segment_lines.append(f"{word:032x}")
        op_lines = []
        for op in self.ops:
            word = op["kind"] | op.get("table", 0) << 4 | op.get("index", 0) << 8
            word |= op.get("trigger", NO_TRIGGER) << 20 | op.get("fields", 0) << 36 | op.get("data", 0) << 64
            word |= op.get("old", 0) << 128
            op_lines.append(f"{word:048x}")

        sizes = {"frames": len(frame_lines), "variants": len(expect_lines), "in_beats": len(in_lines),
                 "out_beats": len(out_lines), "loads": len(load_lines), "segments": len(segment_lines),
                 "ops": len(op_lines)}
        for key, value in sizes.items():
            if value > LIMITS[key]:
                raise RuntimeError(f"{self.name}: {value} {key}, the testbench holds {LIMITS[key]}")
        header = [len(self.frames), len(epochs), self.push_depth, len(load_lines), len(segment_lines),
                  len(op_lines), len(in_lines), len(out_lines)]
        header += [header_counts[name] for name in model.COUNTERS]
        files = {"header": [f"{value:08x}" for value in header], "frames": frame_lines,
                 "expect": expect_lines, "in": in_lines, "out": out_lines, "tables": load_lines,
                 "segments": segment_lines, "ops": op_lines}
        for suffix, lines in files.items():
            path = directory / f"{self.name}.{suffix}.hex"
            path.write_text("".join(line + "\n" for line in lines))
        return sizes, header_counts


def short(rng, low=40, high=128):
    return lambda: rng.randrange(low, high + 1)


def sent_and(condition=lambda data, result: True):
    return lambda data, result: result.sent and condition(data, result)


def looked_up(data, result):
    return result.sent and not result.pass_through


def beats(length):
    return (length + 63) // 64


def not_shrinking(data, result):
    return beats(len(result.data)) >= beats(len(data))


def grows_past_beat(data, result):
    return beats(len(result.data)) > beats(len(data))


REQUIRED_TAGS = {"pass_through", "unlabelled_unchanged", "swap", "exposed", "ttl_only", "pop_last_v4_uniform",
                 "pop_last_v4_pipe", "pop_last_v6_uniform", "pop_last_v6_pipe", "push_labelled",
                 "push_unlabelled_v4", "push_unlabelled_v6", "two_level", "mtu", "pipe_label", "uniform_label"}


def run_workload(run):
    rng = run.rng
    run.build_tables()
    required = set(REQUIRED_TAGS)
    required |= {f"delta_{delta:+d}" for delta in range(-12, 4 * run.push_depth + 1, 4)}
    seen = set()
    ctrl = CTRL_LATENCY | CTRL_RATE | CTRL_FIGURE

    def mixed(count):
        for _ in range(count):
            data, tuser, result = run.sample(sent_and(not_shrinking), lambda: rng.choice(
                (rng.randrange(40, 200), rng.randrange(60, 700))))
            seen.update(result.tags)
            run.add_frame(data, tuser, ctrl)

    def burst(count):
        for _ in range(count):
            delta = rng.choice([d for d in run.l1_by_delta if d > 0])
            data, tuser, result = run.sample(sent_and(grows_past_beat), short(rng, 64 - delta + 1, 64), delta=delta,
                                             kind=rng.choice(("mpls", "v4", "v6")))
            seen.update(result.tags)
            run.add_frame(data, tuser, ctrl)

    mixed(80)
    burst(16)
    mixed(70)
    burst(20)
    mixed(70)
    for tag in sorted(required - seen):
        if tag.startswith("delta_"):
            delta = int(tag[6:])
            data, tuser, result = run.sample(sent_and(not_shrinking), short(rng, 90, 400), delta=delta)
        else:
            data, tuser, result = run.sample(sent_and(lambda d, r: tag in r.tags and not_shrinking(d, r)),
                                             short(rng, 60, 500))
        seen.update(result.tags)
        run.add_frame(data, tuser, ctrl)
    burst(16)
    mixed(40)
    missing = required - seen
    if missing:
        raise RuntimeError(f"workload misses {sorted(missing)}")
    run.frames[0]["ctrl"] |= CTRL_GROUP_START
    run.add_segment(0, len(run.frames))


def run_idle(run):
    rng = run.rng
    run.build_tables()
    run.add_segment(0, 0, flags=SEGMENT_IDLE_FIGURE, idle_after=2000)
    for number in range(3):
        data, tuser, _ = run.sample(sent_and(), short(rng, 60, 300))
        run.add_frame(data, tuser, CTRL_WAKE if number == 0 else 0)
    run.add_segment(0, 3, idle_after=20)


def add_bank_partners(run):
    # Each loaded entry gets its partner in the other macro of the pair (index bit 8 inverted), written after
    # it with other contents, so a write that reaches both macros changes the frames. A separate generator
    # keeps the run's frames as they were.
    rng = random.Random(f"{run.name} partners")
    loaded = {(table, index) for table, index, _ in run.loads}
    for table, index, value in list(run.loads):
        partner = index ^ 0x100
        if table not in (model.TABLE_L1, model.TABLE_L2, model.TABLE_NH) or (table, partner) in loaded:
            continue
        if table == model.TABLE_NH:
            mtu = value & 0x3FFF
            mtu = rng.randrange(60, 400) if mtu > 1000 else rng.randrange(2000, 16384)
            word = model.encode_next_hop(mtu, (value >> 14 ^ rng.randrange(1, 32)) & 0x1F, rng.getrandbits(13))
        else:
            # other labels and TTL mode, and about a quarter of them invalid
            word = value ^ rng.getrandbits(40) ^ 1 << 48
            if rng.random() < 0.25:
                word &= ~(1 << 63)
        run.load(table, partner, word)
        loaded.add((table, partner))


def run_backpressure(run):
    rng = run.rng
    run.build_tables()
    add_bank_partners(run)
    feasible = sorted(index for indices in run.l1_by_delta.values() for index in indices)
    two_level = [index for index in feasible
                 if model.Entry.decode(run.tables.read(model.TABLE_L1, index)).l2_valid]
    long_idle = True
    episode = 0
    for stall_length in (1, 2, 3, 4, 6):
        for offset in range(16):
            first = len(run.frames)
            previous = None
            for number in range(5):
                for _ in range(100):
                    l1 = rng.choice(two_level if rng.random() < 0.8 else feasible)
                    if l1 != previous:
                        break
                accept = looked_up if rng.random() < 0.9 else (lambda data, result: not result.pass_through)
                data, tuser, _ = run.sample(accept, lambda: rng.choice((rng.randrange(30, 65), rng.randrange(40, 129))),
                                            l1=l1)
                run.add_frame(data, tuser, CTRL_WAKE if number == 0 and long_idle else 0)
                previous = l1
            idle = (0, 2, 40)[episode % 3]
            run.add_segment(first, 5, sink=SINK_WINDOW, param_a=offset, param_b=stall_length, idle_after=idle)
            long_idle = idle >= 32
            episode += 1
    for episode in range(10):
        first = len(run.frames)
        for _ in range(8):
            data, tuser, _ = run.sample(lambda data, result: True, short(rng, 20, 200))
            run.add_frame(data, tuser)
        run.add_segment(first, 8, source=SOURCE_RANDOM, source_param=64 * (episode % 3), sink=SINK_RANDOM,
                        param_b=rng.choice((64, 128, 192)), idle_after=(episode % 2) * 40)


def mutate(run, table, index):
    rng = run.rng
    old = run.latest().read(table, index)
    # labels, TTL mode and reserved bits change, the walk stays
    if table in (model.TABLE_L1, model.TABLE_L2):
        keep = 1 << 63 | 3 << 51 | 3 << 49
        if table == model.TABLE_L1:
            keep |= 1 << 62 | 0x1FF << 53
        return old & keep | rng.getrandbits(64) & ~keep
    if table == model.TABLE_NH:
        return old & 0x3FFF | rng.getrandbits(32) & ~0x3FFF
    return rng.getrandbits(28)


def add_table_write(run, trigger, candidates):
    frames = range(len(run.frames))
    for _ in range(200):
        table, index = run.rng.choice(candidates)
        value = mutate(run, table, index)
        trial = run.latest().copy()
        trial.write(table, index, value)
        stable = True
        for number in frames:
            before = run.result(number)
            after = run.result(number, trial)
            if (before.drop, before.mtu_exceeded) != (after.drop, after.mtu_exceeded):
                stable = False
                break
        if stable:
            run.ops.append({"kind": OP_WRITE, "table": table, "index": index, "data": value, "trigger": trigger,
                            "old": run.latest().read(table, index)})
            run.current = trial
            return
    raise RuntimeError("no table write keeps the drop state")


def run_table(run):
    rng = run.rng
    run.build_tables()
    first = len(run.frames)
    for number in range(24):
        delta = 8 if number % 3 else 16
        data, tuser, _ = run.sample(sent_and(grows_past_beat), short(rng, 64 - delta + 1, 64), delta=delta,
                                    kind=rng.choice(("mpls", "v4")))
        run.add_frame(data, tuser, CTRL_LATENCY)
    burst_l1 = sorted({run.frames[n]["tuser"] & 0x1FF for n in range(first, len(run.frames))})
    run.add_segment(first, 24)

    plan = []
    for number in range(2):
        first = len(run.frames)
        count = 110 if number == 0 else 80
        for _ in range(count):
            data, tuser, _ = run.sample(lambda data, result: (looked_up(data, result) or rng.random() < 0.2),
                                        lambda: rng.choice((rng.randrange(30, 65), rng.randrange(60, 200))))
            run.add_frame(data, tuser)
        if number == 0:
            run.add_segment(first, count, sink=SINK_RANDOM, param_b=96)
        else:
            run.add_segment(first, count, source=SOURCE_RANDOM, source_param=48, sink=SINK_RANDOM, param_b=64)
        plan.append((first, count))

    used = {}
    for frame in run.frames:
        tuser = frame["tuser"]
        l1 = tuser & 0x1FF
        entry = model.Entry.decode(run.tables.read(model.TABLE_L1, l1))
        used.setdefault(model.TABLE_L1, set()).add(l1)
        if entry.l2_valid:
            used.setdefault(model.TABLE_L2, set()).add(entry.l2_pointer)
        used.setdefault(model.TABLE_NH, set()).add(tuser >> 9 & 0x1FF)
        used.setdefault(model.TABLE_TC, set()).add(tuser >> 18 & 0x3F)
        used.setdefault(model.TABLE_PIPE, set()).add(tuser >> 18 & 0x3F)
    candidates = [(table, index) for table, indices in used.items() for index in sorted(indices)]

    first = len(run.frames)
    for _ in range(240):
        data, tuser, _ = run.sample(lambda data, result: not result.pass_through, short(rng, 14, 64 - 4 * run.push_depth))
        run.add_frame(data, tuser)
    run.add_segment(first, 240, flags=SEGMENT_DRAIN | SEGMENT_INPUT_RATE)
    rate_segment = (first, 240)

    add_table_write(run, 10, [(model.TABLE_L1, index) for index in burst_l1])
    for first, count in plan:
        kinds = [OP_WRITE, OP_READ, OP_WRITE, OP_COUNTERS, OP_WRITE, OP_WRITE, OP_READ, OP_WRITE]
        for step, trigger in enumerate(range(first + 4, first + count - 8, 12)):
            kind = kinds[step % len(kinds)]
            if kind == OP_WRITE:
                add_table_write(run, trigger, candidates)
            elif kind == OP_READ:
                if run.ops and run.ops[-1]["kind"] == OP_WRITE and step % 2:
                    table, index = run.ops[-1]["table"], run.ops[-1]["index"]
                else:
                    table, index = rng.choice(candidates)
                run.ops.append({"kind": OP_READ, "table": table, "index": index, "trigger": trigger,
                                "data": run.latest().read(table, index)})
            else:
                run.ops.append({"kind": OP_COUNTERS, "trigger": trigger})
    first, count = rate_segment
    for step, trigger in enumerate(range(first + 6, first + count - 20, 24)):
        if step % 2:
            table, index = rng.choice(candidates)
            run.ops.append({"kind": OP_READ, "table": table, "index": index, "trigger": trigger,
                            "data": run.latest().read(table, index)})
        else:
            add_table_write(run, trigger, candidates)

    # The accesses of the input rate segment still run behind its frames. An empty segment lets them finish,
    # so that each read below starts at its own trigger.
    run.add_segment(len(run.frames), 0, idle_after=600)

    # A table read that waits while growing frames fill the hold count lowers its limit, and the read's slot
    # leaves the output idle. The frame that shrinks after the burst must not start late for it. The read is
    # started when 6 to 10 frames of the burst remain, and each segment idles until the read has finished.
    # Only latency is checked, because the read may cost a cycle anywhere in the burst.
    level_one = sorted(index for table, index, _ in run.loads if table == model.TABLE_L1)
    for count, delta in ((11, -8), (12, -12), (13, -4)):
        for shrinks_past in (True, False):
            burst = [one_beat_growing(run) for _ in range(count)]
            shorts = [run.sample(lambda data, result: looked_up(data, result) and beats(len(result.data)) == 1,
                                 short(rng, 14, 48)) for _ in range(2)]
            if shrinks_past:
                last = shrinking_past_beat(run, 2, delta, 72 if delta == -12 else None)
            else:
                last = shrinking_in_beat(run, 13, delta, 793 if delta == -12 else None)
            trailing = one_beat_growing(run)
            for offset in range(count - 10, count - 5):
                first = len(run.frames)
                for data, tuser, _ in burst + shorts + [last, trailing]:
                    run.add_frame(data, tuser, CTRL_LATENCY)
                run.add_segment(first, len(run.frames) - first, idle_after=40)
                index = rng.choice(level_one)
                run.ops.append({"kind": OP_READ, "table": model.TABLE_L1, "index": index, "trigger": first + offset,
                                "data": run.latest().read(model.TABLE_L1, index)})


def run_growth(run):
    rng = run.rng
    run.build_tables()
    deltas = sorted(run.l1_by_delta)
    extremes = (deltas[0], deltas[-1])
    targets = []
    for delta in deltas:
        if delta in extremes:
            residues = range(1, 65)
        else:
            span = abs(delta) + 2
            residues = sorted(set(range(1, span + 1)) | set(range(64 - span, 65)) | set(rng.sample(range(1, 65), 3)))
        for residue in residues:
            targets.append((delta, residue))
    rng.shuffle(targets)
    first = len(run.frames)
    for number, (delta, residue) in enumerate(targets):
        length = 64 * rng.randrange(3) + residue
        while length < 46:
            length += 64
        data, tuser, _ = run.sample(sent_and(), length, delta=delta)
        run.add_frame(data, tuser, CTRL_LATENCY)
        if number % 9 == 4:
            data, tuser, _ = run.sample(lambda data, result: not result.sent, short(rng, 10, 100))
            run.add_frame(data, tuser)
    run.add_segment(first, len(run.frames) - first)
    first = len(run.frames)
    for _ in range(60):
        delta = rng.choice(deltas)
        data, tuser, _ = run.sample(lambda data, result: True, short(rng, 14, 300), delta=delta)
        run.add_frame(data, tuser)
    run.add_segment(first, 60, source=SOURCE_RANDOM, source_param=64, sink=SINK_RANDOM, param_b=128)
    add_admission_bursts(run)
    add_mix_segment(run, CTRL_LATENCY | CTRL_RATE)
    add_wait_segments(run)
    add_push_bursts(run)


def add_admission_bursts(run):
    rng = run.rng
    grow = [delta for delta in run.l1_by_delta if delta > 0]
    ctrl = CTRL_LATENCY | CTRL_RATE

    def single_beat_growing():
        delta = rng.choice(grow)
        return run.sample(sent_and(grows_past_beat), short(rng, 65 - delta, 64), delta=delta)

    # two-beat frames through one-level entries that push one label net, among single-beat frames that grow
    one_label = [index for index in run.l1_by_delta[4]
                 if not model.Entry.decode(run.tables.read(model.TABLE_L1, index)).l2_valid]
    first = len(run.frames)
    for number in range(60):
        if number % 3 == 0:
            data, tuser, _ = run.sample(sent_and(grows_past_beat), short(rng, 125, 128), delta=4,
                                        l1=rng.choice(one_label))
        else:
            data, tuser, _ = single_beat_growing()
        run.add_frame(data, tuser, ctrl | (CTRL_GROUP_START if number == 0 else 0))
    run.add_segment(first, 60, idle_after=10)

    # a frame dropped for its TTL after a growing walk must leave no debt behind
    first = len(run.frames)
    for _ in range(4):
        delta = rng.choice(grow)
        data, tuser, _ = run.sample(lambda data, result: result.drop == "DROP_TTL", short(rng, 65 - delta, 64),
                                    delta=delta, kind="mpls", ttl=rng.randrange(2))
        run.add_frame(data, tuser)
        for _ in range(12):
            data, tuser, _ = single_beat_growing()
            run.add_frame(data, tuser, ctrl | (CTRL_GROUP_START if len(run.frames) == first + 1 else 0))
    run.add_segment(first, len(run.frames) - first, idle_after=10)


def growth_bound(run, index):
    entry = model.Entry.decode(run.tables.read(model.TABLE_L1, index))
    return entry.pushes - entry.pops + (2 if entry.l2_valid else 0)


def walks(run, delta, bound=None, two_level=True):
    return [index for index in run.l1_by_delta[delta]
            if model.Entry.decode(run.tables.read(model.TABLE_L1, index)).l2_valid == two_level
            and (bound is None or growth_bound(run, index) == bound)]


def add_wait_segments(run):
    # Each segment brings the admission count to its limit, so that one cycle of waiting more than the rule
    # asks for, or an empty slot that a hold does not close, reaches the output as an idle cycle.
    rng = run.rng
    ctrl = CTRL_LATENCY | CTRL_RATE

    def labelled(length, delta, l1=None):
        data, tuser, _ = run.sample(sent_and(), length, delta=delta, l1=l1, kind="mpls")
        return data, tuser, True

    def full_level():
        return labelled(64, 0, run.rng.choice(walks(run, 0)))

    def growing():
        data, tuser, _ = one_beat_growing(run)
        return data, tuser, True

    def shrinking(delta):
        data, tuser, _ = shrinking_past_beat(run, 2, delta)
        return data, tuser, True

    def dropped():
        delta = rng.choice([delta for delta in run.l1_by_delta if delta > 0])
        data, tuser, _ = run.sample(lambda data, result: result.drop == "DROP_TTL", short(rng, 65 - delta, 64),
                                    delta=delta, kind="mpls", ttl=rng.randrange(2))
        return data, tuser, False

    def add(frames):
        first = len(run.frames)
        for number, (data, tuser, checked) in enumerate(frames):
            run.add_frame(data, tuser, (ctrl | (CTRL_GROUP_START if number == 0 else 0)) if checked else 0)
        run.add_segment(first, len(run.frames) - first, idle_after=10)

    # a dropped frame that grows is a debt until stage 5, and the slot of the wait it causes is closed
    # into stage 5 while stage 6 holds a frame that owes nothing
    for _ in range(4):
        add([growing() for _ in range(5)] + [dropped(), full_level(), growing(), full_level(), growing()])

    # last beats that are debts only until stage 2, among frames that grow, so the count stands at its
    # limit right after an extra beat is sent and must drop with it
    layout = ((61, 4, 4, True), (56, 8, 2, False), (54, 0, 3, True), (53, 12, 3, True), (44, 8, 2, True),
              (59, 4, 3, True), (55, 8, 3, True), (52, 8, 2, True), (53, 4, 4, True), (104, 8, 2, True))
    for _ in range(3):
        add([labelled(length, delta, rng.choice(walks(run, delta, bound, two_level)))
             for length, delta, bound, two_level in layout])

    # full frames through two-level walks that do not grow, whose debt ends when stage 3 knows the growth
    for _ in range(3):
        add([growing() for _ in range(4)] + [labelled(40, 0), full_level(), full_level(), growing(), full_level()]
            + [growing() for _ in range(5)])

    # A growing frame's extra beat leaves in the cycle that the shrinking frame behind it frees, so it is
    # counted at admission but holds nothing, and the last growing frame waits. The slot is kept at stage 1
    # behind a full frame through the first hold and sits in stage 5 at the next, which must close it.
    with own_generator(run, "slot closed in stage 5"):
        for delta in (-4, -8, -12):
            frames = [growing(), shrinking(delta), growing(), labelled(40, 0), full_level(), full_level(), growing(),
                      full_level(), growing()]
            first = len(run.frames)
            for number, (data, tuser, _) in enumerate(frames):
                run.add_frame(data, tuser, ctrl | (CTRL_GROUP_START if number < 3 else 0))
            run.add_segment(first, len(frames), idle_after=10)

    # Last beats of 53 to 64 bytes that do not grow, through walks whose level-1 entry may grow by three
    # labels. Each is a debt at the input and in stages 1 and 2, so the seventh frame in a row finds the
    # count below its limit only while stages 3 and 4 know that the walk does not grow.
    with own_generator(run, "no debt past stage 2") as generator:
        not_growing = walks(run, 0, 3)
        for lead in (growing, growing, growing, None, None, None):
            frames = [lead()] if lead else []
            frames += [labelled(short(generator, 53, 64), 0, not_growing) for _ in range(7 - len(frames))]
            add(frames)


def run_pairs(run):
    rng = run.rng
    run.build_tables()
    shrink = [d for d in run.l1_by_delta if d < 0]
    grow = [d for d in run.l1_by_delta if d > 0]

    def shrinking(in_beats):
        delta = rng.choice(shrink)
        base = 64 * (in_beats - 1)
        return run.sample(sent_and(lambda data, result: beats(len(result.data)) == in_beats - 1),
                          short(rng, base + 1, base - delta), delta=delta)

    def growing(in_beats):
        delta = rng.choice(grow)
        base = 64 * in_beats
        return run.sample(sent_and(lambda data, result: beats(len(result.data)) == in_beats + 1),
                          short(rng, base - delta + 1, base), delta=delta)

    for order in range(3):
        first = len(run.frames)
        for pair in range(20):
            in_beats = 2 if order < 2 else rng.choice((2, 3))
            shrink_frame = shrinking(in_beats)
            grow_frame = growing(in_beats - 1)
            frames = (shrink_frame, grow_frame) if order != 1 else (grow_frame, shrink_frame)
            for position, (data, tuser, _) in enumerate(frames):
                ctrl = CTRL_LATENCY | CTRL_RATE | (CTRL_PAIR if position == 0 else 0)
                if pair == 0 and position == 0:
                    ctrl |= CTRL_GROUP_START
                run.add_frame(data, tuser, ctrl)
        run.add_segment(first, 40, idle_after=10)


def one_level(run, pops, op):
    indices = []
    for indices_of_delta in run.l1_by_delta.values():
        for index in indices_of_delta:
            entry = model.Entry.decode(run.tables.read(model.TABLE_L1, index))
            if entry.pops == pops and entry.op == op and not entry.l2_valid:
                indices.append(index)
    return sorted(indices)


def keeps_beats(data, result):
    return result.sent and beats(len(result.data)) == beats(len(data))


def shrinking_in_beat(run, in_beats, delta=None, length=None, l1=None):
    rng = run.rng
    if delta is None:
        delta = rng.choice([d for d in run.l1_by_delta if d < 0])
    if length is None:
        length = short(rng, 64 * (in_beats - 1) - delta + 1, 64 * in_beats)
    return run.sample(keeps_beats, length, delta=delta, l1=l1, kind="mpls")


def one_beat_growing(run):
    rng = run.rng
    delta = rng.choice([d for d in run.l1_by_delta if d > 0])
    return run.sample(sent_and(grows_past_beat), short(rng, 65 - delta, 64), delta=delta)


def one_beat_level(run):
    rng = run.rng
    # a last beat of 49 bytes or more counts as a debt at the input, so half are drawn from that range
    return run.sample(lambda data, result: looked_up(data, result) and beats(len(result.data)) == 1,
                      lambda: rng.choice((rng.randrange(14, 65), rng.randrange(49, 65))))


def run_shrink(run):
    rng = run.rng
    run.build_tables()
    shrink = sorted((d for d in run.l1_by_delta if d < 0), reverse=True)
    pop_one = one_level(run, 1, model.OP_NONE)
    swap = one_level(run, 0, model.OP_SWAP)
    ctrl = CTRL_LATENCY | CTRL_RATE

    # frames that shrink within their beat count alternate with frames that swap, back to back
    for exact in (True, False):
        for in_beats in (2, 3, 4):
            first = len(run.frames)
            for pair in range(12):
                if exact:
                    shrinking = shrinking_in_beat(run, in_beats, -4, 64 * in_beats, rng.choice(pop_one))
                    swapping = run.sample(keeps_beats, 64 * in_beats, l1=rng.choice(swap), kind="mpls")
                else:
                    shrinking = shrinking_in_beat(run, in_beats)
                    swapping = run.sample(keeps_beats, short(rng, 64 * in_beats - 63, 64 * in_beats),
                                          l1=rng.choice(swap), kind="mpls")
                for position, (data, tuser, _) in enumerate((shrinking, swapping)):
                    run.add_frame(data, tuser, ctrl | (CTRL_GROUP_START if pair == 0 and position == 0 else 0))
            run.add_segment(first, 24, idle_after=10)

    # after idle, a frame that shrinks within its beat count, five one-beat frames that grow, then any frame
    for in_beats in (2, 3, 4, 5, 7):
        for delta in shrink:
            for full in (True, False):
                first = len(run.frames)
                length = 64 * in_beats if full else None
                data, tuser, _ = shrinking_in_beat(run, in_beats, delta, length)
                run.add_frame(data, tuser, CTRL_LATENCY)
                for _ in range(5):
                    data, tuser, _ = one_beat_growing(run)
                    run.add_frame(data, tuser, CTRL_LATENCY)
                data, tuser, _ = run.sample(looked_up, short(rng, 40, 200))
                run.add_frame(data, tuser, CTRL_LATENCY)
                run.add_segment(first, 7, idle_after=12)

    # A frame admitted with no hold to spare must not start late behind an idle output cycle. Full beats that
    # grow by 8 bytes fill the hold count, a short frame follows, a dropped frame leaves the output idle, and
    # the frame after it shrinks. The burst that fills the count depends on the entries its frames walk,
    # so bursts of 4 to 8 are sent, and each segment is repeated after idle.
    for count in range(4, 9):
        burst = [run.sample(sent_and(grows_past_beat), 64, delta=8) for _ in range(count)]
        short_frame = run.sample(one_beat_out, 40, delta=4)
        dropped = dropped_frame(run, "DROP_TRUNCATED", 16)
        trailing = run.sample(sent_and(grows_past_beat), 64, delta=8)
        for last in (shrinking_past_beat(run, 2, -4, 67), shrinking_in_beat(run, 12, -4, 768)):
            for idle_after in (20, 2, 40):
                add_tight_segment(run, burst, short_frame, dropped, last, trailing, idle_after)

    # the same with other growth, bursts, drop causes, shrink amounts and lengths
    grow = sorted(d for d in run.l1_by_delta if d > 0)
    causes = ("DROP_TRUNCATED", "DROP_TTL", "DROP_UNDERFLOW", "DROP_LIMIT", "DROP_PAYLOAD")
    variant = 0
    for count in range(3, 10):
        for delta in grow:
            length = 64 if variant % 2 else short(rng, 65 - delta, 64)
            burst = [run.sample(sent_and(grows_past_beat), length, delta=delta) for _ in range(count)]
            short_frame = run.sample(one_beat_out, short(rng, 14, 60))
            cause = causes[variant % len(causes)]
            if cause == "DROP_TRUNCATED":
                dropped = dropped_frame(run, cause, short(rng, 14, 40))
            else:
                dropped = dropped_frame(run, cause, short(rng, 41, 64) if variant % 3 else short(rng, 65, 128))
            shrink_delta = shrink[variant % len(shrink)]
            if variant % 2:
                last = shrinking_past_beat(run, rng.choice((2, 3)), shrink_delta)
            else:
                last = shrinking_in_beat(run, rng.randrange(2, 14), shrink_delta)
            trailing = one_beat_growing(run)
            add_tight_segment(run, burst, short_frame, dropped, last, trailing, idle_after=rng.choice((2, 12, 40)))
            variant += 1
    add_drop_before_long_shrink(run)


def run_latency(run):
    run.build_tables()
    add_sink_returns(run, 120)
    add_stall_mixes(run)


def add_sink_returns(run, count):
    # A long frame, four frames of 30 to 200 bytes and six of 30 to 64 bytes, all pushing one label, back to
    # back, with the sink stopped for 30 to 120 cycles from 10 to 40 cycles after the first beat. The sink
    # then stays ready, and every frame accepted from the cycle after it returned is held to 14 cycles.
    with own_generator(run, "sink returns") as rng:
        push_one = one_level(run, 0, model.OP_PUSH_ONE)
        for number in range(count):
            lengths = [rng.randrange(1000, 3001)]
            lengths += [rng.randrange(30, 201) for _ in range(4)]
            lengths += [rng.randrange(30, 65) for _ in range(6)]
            first = len(run.frames)
            for length in lengths:
                data, tuser, _ = run.sample(sent_and(), length, l1=push_one, kind="mpls")
                run.add_frame(data, tuser)
            run.add_segment(first, len(lengths), sink=SINK_WINDOW, param_a=rng.randrange(10, 41),
                            param_b=rng.randrange(30, 121), idle_after=10,
                            rate_case=case_word(RATE_SINK_RETURN, number))


def add_stall_mixes(run):
    # Traffic rich in growing one-beat frames under stall windows of the sink and short gaps of the source,
    # with table reads and writes of entries that no frame uses in half the segments. The frames accepted
    # once the sink has been ready for a cycle meet the stopped pipeline, the full output FIFO and the
    # first beats that the accesses hold.
    with own_generator(run, "stall mixes") as rng:
        unused = []
        for table in (model.TABLE_L1, model.TABLE_L2, model.TABLE_NH, model.TABLE_TC, model.TABLE_PIPE):
            for _ in range(2):
                index = free_index(run, table)
                run.load(table, index, rng.getrandbits(model.TABLE_WIDTH[table]))
                run.latest().write(table, index, run.tables.read(table, index))
                unused.append((table, index))
        writes = 0
        for number in range(16):
            frames = []
            while len(frames) < 40:
                draw = rng.random()
                if draw < 0.4:
                    frames += [one_beat_growing(run) for _ in range(rng.randrange(1, 8))]
                elif draw < 0.55:
                    frames += [growing_frame(run, rng.choice((2, 3))) for _ in range(rng.randrange(1, 3))]
                else:
                    frames += traffic_mix(run, rng.randrange(1, 4))
            bubbles = rng.choice((0, 8, 16, 32, 64, 128))
            first = len(run.frames)
            for data, tuser, _ in frames:
                run.add_frame(data, tuser)
            run.add_segment(first, len(frames), source=SOURCE_RANDOM if bubbles else SOURCE_ALWAYS,
                            source_param=bubbles, sink=SINK_BURSTS, param_a=rng.choice((8, 16, 24, 40, 80, 160)),
                            param_b=rng.choice((1, 2, 3, 4, 8, 20, 40, 100)), flags=number % 2 * SEGMENT_DRAIN,
                            idle_after=10 * (number % 2), rate_case=case_word(RATE_STALL_MIX, number))
            if number % 2:
                continue
            for trigger in range(first + 1, first + len(frames) - 2, rng.choice((1, 2, 3))):
                table, index = rng.choice(unused)
                if writes < 6 and rng.random() < 0.1:
                    add_spare_write(run, trigger, table, index)
                    writes += 1
                else:
                    run.ops.append({"kind": OP_READ, "table": table, "index": index, "trigger": trigger,
                                    "data": run.latest().read(table, index)})


def one_beat_out(data, result):
    return result.sent and len(result.data) <= 64


def dropped_frame(run, cause, length):
    kinds = {"kind": "mpls"}
    if cause == "DROP_TTL":
        kinds["ttl"] = run.rng.randrange(2)
    if cause == "DROP_PAYLOAD":
        kinds["payload"] = "junk"
    return run.sample(lambda data, result: result.drop == cause, length, **kinds)


def shrinking_past_beat(run, in_beats, delta, length=None):
    base = 64 * (in_beats - 1)
    if length is None:
        length = short(run.rng, base + 1, base - delta)
    return run.sample(sent_and(lambda data, result: beats(len(result.data)) == in_beats - 1), length, delta=delta)


def add_tight_segment(run, burst, short_frame, dropped, last, trailing, idle_after=20):
    # A drop and a frame that shrinks past a beat boundary may each leave an idle output cycle, so the
    # frame behind either starts a new group of the rate check.
    ctrl = CTRL_LATENCY | CTRL_RATE
    first = len(run.frames)
    for number, (data, tuser, _) in enumerate(burst):
        run.add_frame(data, tuser, ctrl | (CTRL_GROUP_START if number == 0 else 0))
    run.add_frame(short_frame[0], short_frame[1], ctrl)
    run.add_frame(dropped[0], dropped[1])
    data, tuser, result = last
    run.add_frame(data, tuser, ctrl | CTRL_GROUP_START)
    shrinks_past = beats(len(result.data)) < beats(len(data))
    run.add_frame(trailing[0], trailing[1], ctrl | (CTRL_GROUP_START if shrinks_past else 0))
    run.add_segment(first, len(run.frames) - first, idle_after=idle_after)


def add_mix_segment(run, ctrl):
    rng = run.rng
    no_change = run.l1_by_delta[0]
    first = len(run.frames)

    # five frames that grow past a beat, then a full 64-byte frame that does not grow
    for _ in range(12):
        for _ in range(5):
            data, tuser, _ = one_beat_growing(run)
            run.add_frame(data, tuser, ctrl)
        data, tuser, _ = run.sample(sent_and(), 64, delta=0, l1=rng.choice(no_change), kind="mpls")
        run.add_frame(data, tuser, ctrl)
        for _ in range(3):
            data, tuser, _ = one_beat_growing(run) if rng.random() < 0.5 else one_beat_level(run)
            run.add_frame(data, tuser, ctrl)

    for _ in range(300):
        data, tuser, _ = one_beat_growing(run) if rng.random() < 0.5 else one_beat_level(run)
        run.add_frame(data, tuser, ctrl)
    run.frames[first]["ctrl"] |= CTRL_GROUP_START
    run.add_segment(first, len(run.frames) - first, idle_after=10)


def run_mix(run):
    run.build_tables()
    add_mix_segment(run, CTRL_LATENCY | CTRL_RATE | CTRL_FIGURE)


def run_drops(run):
    rng = run.rng
    run.build_tables(invalid=True)
    causes = list(model.DROP_CAUSES)
    if run.push_depth == 4:
        causes = [cause for cause in causes if cause != "DROP_LIMIT"] + ["DROP_LIMIT"]
    low_ttl = rng.randrange(2)
    # precedence cases: each frame also meets a later cause than the one it is counted for
    special = [
        ("DROP_TRUNCATED", lambda data, result: len(data) < 14, short(rng, 1, 13), {}),
        ("DROP_L1_INVALID", lambda data, result: len(data) < 18, short(rng, 14, 17), {"kind": "mpls"}),
        ("DROP_LIMIT", lambda data, result: len(data) < 18, short(rng, 14, 17), {"kind": "mpls"}),
        ("DROP_TRUNCATED", lambda data, result: len(data) >= 18, short(rng, 18, 40), {"kind": "mpls", "ttl": low_ttl}),
        ("DROP_TTL", lambda data, result: data[18] >> 4 not in (4, 6), short(rng, 60, 120),
         {"kind": "mpls", "ttl": low_ttl, "depth": 1, "payload": "junk"}),
        ("DROP_UNDERFLOW", lambda data, result: True, short(rng, 40, 120), {"kind": "mpls", "ttl": low_ttl}),
        ("DROP_UNDERFLOW", lambda data, result: True, short(rng, 40, 120), {"kind": "v6"}),
        ("DROP_TRUNCATED", lambda data, result: True, short(rng, 14, 33), {"kind": "v4"}),
    ]
    pool = []
    for cause in causes:
        for _ in range(6):
            kinds = {"ttl": rng.randrange(2)} if cause == "DROP_TTL" else {}
            if cause == "DROP_TTL" and rng.random() < 0.5:
                kinds["kind"] = rng.choice(("v4", "v6"))
            pool.append(run.sample(lambda data, result, c=cause: result.drop == c, short(rng, 14, 160), **kinds))
    for cause, condition, length, kinds in special:
        for _ in range(2):
            pool.append(run.sample(lambda data, result, c=cause, f=condition: result.drop == c and f(data, result),
                                   length, **kinds))
    for _ in range(8):
        pool.append(run.sample(sent_and(lambda data, result: result.mtu_exceeded), short(rng, 60, 400)))
    for _ in range(6):
        pool.append(run.sample(sent_and(lambda data, result: result.pass_through), short(rng, 14, 200), kind="other"))
    invalid_l1 = [index for index in run.l1_all
                  if not model.Entry.decode(run.tables.read(model.TABLE_L1, index)).valid]
    pool.append(run.sample(sent_and(lambda data, result: result.pass_through), 14, kind="other", l1=invalid_l1[0]))
    pool.append(run.sample(sent_and(lambda data, result: result.pass_through), short(rng, 60, 90), kind="other",
                           l1=invalid_l1[1]))
    # sent although they look close to a drop
    for _ in range(3):
        pool.append(run.sample(sent_and(lambda data, result: "unlabelled_unchanged" in result.tags), short(rng, 34, 120),
                               kind=rng.choice(("v4", "v6")), ttl=rng.randrange(2)))
        depth = rng.randrange(1, 4)
        pool.append(run.sample(sent_and(), 14 + 4 * depth, delta=rng.choice((0, 4, 8)), kind="mpls", depth=depth,
                               bottom=False))
        pool.append(run.sample(sent_and(lambda data, result: "ipv4_checksum_wrong" in result.tags),
                               short(rng, 50, 200), kind="mpls", payload="v4"))
    # MTU equal to the rewritten length, and one byte short of it
    hop = rng.choice([index for index in range(1, 512) if index not in run.nh_small + run.nh_large])
    run.load(model.TABLE_NH, hop, model.encode_next_hop(150, rng.randrange(32), rng.randrange(1 << 13)))
    for target in (150, 150, 151, 151):
        delta = rng.choice(sorted(run.l1_by_delta))
        pool.append(run.sample(sent_and(lambda data, result, t=target: len(result.data) == t), target - delta,
                               delta=delta, hop=hop))
    for _ in range(40):
        pool.append(run.sample(sent_and(), short(rng, 30, 300)))
    rng.shuffle(pool)
    half = len(pool) // 2
    for number, (data, tuser, result) in enumerate(pool):
        run.add_frame(data, tuser, CTRL_LATENCY if number < half and result.sent else 0)
    run.add_segment(0, half)
    run.add_segment(half, len(pool) - half, source=SOURCE_RANDOM, source_param=80, sink=SINK_RANDOM, param_b=100)
    for trigger in (20, half + 10, len(pool) - 15):
        run.ops.append({"kind": OP_COUNTERS, "trigger": trigger})
    add_drop_rate_cases(run)
    add_counter_wrap(run)


@contextlib.contextmanager
def own_generator(run, purpose):
    # Frames drawn from a generator of their own leave the earlier frames, and the noise that is drawn for
    # every frame at the end, as they were.
    saved = run.rng
    run.rng = random.Random(f"{run.name} {purpose}")
    try:
        yield run.rng
    finally:
        run.rng = saved


def walk(run, l1):
    first = model.Entry.decode(run.tables.read(model.TABLE_L1, l1))
    second = None
    if first.valid and first.l2_valid:
        second = model.Entry.decode(run.tables.read(model.TABLE_L2, first.l2_pointer), level=2)
    return first, second


def reckoned_growth(run, l1):
    # Growth in labels as stage 3 and then stage 2 reckon it, from the entries' operations before their
    # validity or the limits are judged. The level-2 entry counts at stage 2 as two pushes.
    first, second = walk(run, l1)
    if not first.valid:
        return 0, 0
    estimate = first.pushes - first.pops + (2 if first.l2_valid else 0)
    if second is None:
        return first.pushes - first.pops, estimate
    return first.pushes + second.pushes - first.pops - second.pops, estimate


class DropForm:
    def __init__(self, cause, form, plausible, kinds, longest=128):
        self.cause = cause
        self.form = form
        self.plausible = plausible
        self.kinds = kinds
        self.longest = longest


def drop_forms(run):
    def walk_ok(first, second, pops, pushes):
        return first.valid and (second is None or second.valid) and pops <= 3 and pushes <= run.push_depth

    def mpls(rng):
        return {"kind": "mpls"}

    def unlabelled(rng):
        return {"kind": rng.choice(("v4", "v6"))}

    forms = [
        DropForm("DROP_L1_INVALID", 0, lambda f, s, pops, pushes: not f.valid, mpls),
        DropForm("DROP_L2_INVALID", 0, lambda f, s, pops, pushes: s is not None and not s.valid, mpls),
        DropForm("DROP_LIMIT", 0, lambda f, s, pops, pushes: f.valid and (s is None or s.valid) and pops > 3, mpls),
    ]
    # at PUSH_DEPTH 4 two entries push at most four labels, so no walk pushes past the limit
    if run.push_depth < 4:
        forms.append(DropForm("DROP_LIMIT", 1, lambda f, s, pops, pushes:
                              f.valid and (s is None or s.valid) and pops <= 3 and pushes > run.push_depth, mpls))
    # a frame cut inside what the rewrite reads ends by byte 45, so it is never a debt at the input
    forms += [
        DropForm("DROP_TRUNCATED", 0, walk_ok, lambda rng: {"kind": rng.choice(("mpls", "v4", "v6"))}, 45),
        DropForm("DROP_UNDERFLOW", 0, lambda f, s, pops, pushes: walk_ok(f, s, pops, pushes) and f.pops > 0,
                 unlabelled),
        DropForm("DROP_UNDERFLOW", 1, lambda f, s, pops, pushes:
                 walk_ok(f, s, pops, pushes) and f.pops == 0 and f.op == model.OP_SWAP, unlabelled),
        DropForm("DROP_TTL", 0, walk_ok, lambda rng: {"kind": "mpls", "ttl": rng.randrange(2)}),
        DropForm("DROP_PAYLOAD", 0, walk_ok, lambda rng: {"kind": "mpls", "depth": 1, "payload": "junk"}),
    ]
    return forms


def dropped_by(run, form, length):
    # walks that can lead to the drop, those that reckon the most growth first
    ranked = {}
    for l1 in sorted(set(run.l1_all)):
        first, second = walk(run, l1)
        entries = [first] + ([second] if second else [])
        if form.plausible(first, second, sum(e.pops for e in entries), sum(e.pushes for e in entries)):
            ranked.setdefault(reckoned_growth(run, l1), []).append(l1)
    for rank in sorted(ranked, reverse=True):
        try:
            return run.sample(lambda data, result: result.drop == form.cause, length, l1=ranked[rank], tries=400,
                              **form.kinds(run.rng))
        except RuntimeError:
            continue
    raise RuntimeError(f"{run.name}: no frame dropped as {form.cause} (form {form.form})")


def add_drop_walks(run):
    # A level-1 entry that pushes two labels over an invalid level-2 entry that pushes two more, and a walk
    # that pops four labels while it pushes four, so that these causes also meet frames reckoned to grow.
    rng = run.rng
    used = {(table, index) for table, index, _ in run.loads}
    free = {table: [index for index in range(1, 512) if (table, index) not in used]
            for table in (model.TABLE_L1, model.TABLE_L2)}
    walks_added = ((False, 0, 0), (True, 1, 3))
    for valid, first_pops, second_pops in walks_added:
        second_index = rng.choice(free[model.TABLE_L2])
        free[model.TABLE_L2].remove(second_index)
        run.load(model.TABLE_L2, second_index,
                 model.encode_entry(valid=valid, pops=second_pops, op=model.OP_PUSH_TWO,
                                    label_a=rng.getrandbits(20), label_b=rng.getrandbits(20)))
        first_index = rng.choice(free[model.TABLE_L1])
        free[model.TABLE_L1].remove(first_index)
        run.load(model.TABLE_L1, first_index,
                 model.encode_entry(l2_valid=True, l2_pointer=second_index, pops=first_pops, op=model.OP_PUSH_TWO,
                                    label_a=rng.getrandbits(20), label_b=rng.getrandbits(20)))
        run.l1_all.append(first_index)


def add_rate_case(run, frames, rate_case):
    first = len(run.frames)
    start = True
    for data, tuser, bits in frames:
        run.add_frame(data, tuser, bits | (CTRL_GROUP_START if start and bits else 0))
        start = start and not bits
    run.add_segment(first, len(frames), idle_after=10, rate_case=rate_case)


# rate case word of a sweep, whose fields above the cause differ
RATE_SWEEP = 1 << 7


def rate_case_word(form, count, in_beats=1, apart=False):
    word = model.DROP_CAUSES.index(form.cause) + 1 | form.form << 4 | apart << 6 | count << 8
    return word | in_beats << 12


def rate_growing(run):
    data, tuser, _ = one_beat_growing(run)
    return data, tuser, CTRL_LATENCY | CTRL_RATE


def rate_full(run):
    data, tuser, _ = run.sample(sent_and(), 64, delta=0, l1=run.rng.choice(walks(run, 0)), kind="mpls")
    return data, tuser, CTRL_LATENCY | CTRL_RATE


def rate_dropped(run, form, in_beats=1):
    debt_bytes = 65 - 4 * run.push_depth
    high = min(64 * in_beats, form.longest)
    low = 64 * (in_beats - 1) + debt_bytes if high >= debt_bytes else 14
    data, tuser, _ = dropped_by(run, form, short(run.rng, low, high))
    return data, tuser, 0


def add_drop_rate_cases(run):
    # A growing frame, dropped frames that are debts at the input, four full frames that do not grow, then
    # growing, full and growing frames, all back to back. The output may idle only for the dropped beats.
    # Each drop cause is sent with two and with four drops in a row, with one, with two two-beat drops, and
    # with two drops a full frame apart.
    with own_generator(run, "drop rate cases"):
        add_drop_walks(run)
        for form in drop_forms(run):
            layouts = [(2, 1, False), (4, 1, False), (1, 1, False), (2, 1, True)]
            if form.longest >= 128:
                layouts.append((2, 2, False))
            for count, in_beats, apart in layouts:
                dropped = [rate_dropped(run, form, in_beats) for _ in range(count)]
                if apart:
                    body = [dropped[0], rate_full(run)] + dropped[1:] + [rate_full(run) for _ in range(3)]
                else:
                    body = dropped + [rate_full(run) for _ in range(4)]
                frames = [rate_growing(run)] + body + [rate_growing(run), rate_full(run), rate_growing(run)]
                add_rate_case(run, frames, rate_case_word(form, count, in_beats, apart))
    add_drop_sweeps(run)
    add_mixed_drop_sequences(run)


def add_drop_sweeps(run):
    # 0 to 6 growing frames, one to three drops, 0, 2 or 4 full frames, then growing, full and growing frames.
    # The number of growing frames ahead sets how far the admission count has climbed when the drops arrive.
    # Only TTL drops are swept fully, to stay within the frames that the testbench holds.
    sweeps = (("DROP_TTL", 0, range(7)), ("DROP_L2_INVALID", 0, range(0, 7, 2)),
              ("DROP_UNDERFLOW", 0, range(0, 7, 2)))
    forms = drop_forms(run)
    for cause, form_number, ahead_counts in sweeps:
        form = next(form for form in forms if form.cause == cause and form.form == form_number)
        with own_generator(run, f"drop sweep {cause} {form_number}"):
            for ahead in ahead_counts:
                for count in (1, 2, 3):
                    for after in (0, 2, 4):
                        frames = [rate_growing(run) for _ in range(ahead)]
                        frames += [rate_dropped(run, form) for _ in range(count)]
                        frames += [rate_full(run) for _ in range(after)]
                        frames += [rate_growing(run), rate_full(run), rate_growing(run)]
                        word = model.DROP_CAUSES.index(cause) + 1 | form_number << 4 | RATE_SWEEP | count << 8
                        add_rate_case(run, frames, word | ahead << 11 | after // 2 << 14)


# Frames back to back, each given as its input bytes, its growth in labels as stage 3 and stage 2 reckon it,
# and its drop cause. The walk is drawn by the reckoned growth, because the admission count follows it.
MIXED_DROP_SEQUENCES = (
    ((53, 4, 4, None), (53, 4, 4, None), (61, 1, 1, None), (57, 2, 2, None), (58, 4, 4, None), (64, 0, 2, None),
     (128, 4, 4, "DROP_L2_INVALID"), (53, 3, 3, None), (63, 4, 4, None), (64, 0, 2, None),
     (58, -1, -1, "DROP_PAYLOAD"), (64, 0, 2, None), (61, 4, 4, "DROP_TTL"), (59, 3, 3, None)),
    ((62, 2, 2, None), (53, 4, 4, None), (64, 0, 3, None), (64, 0, 3, None), (50, 4, 4, "DROP_TTL"),
     (49, 4, 4, "DROP_TTL"), (55, 3, 3, None)),
)


def add_mixed_drop_sequences(run):
    forms = {}
    for form in drop_forms(run):
        forms.setdefault(form.cause, form)
    for number, sequence in enumerate(MIXED_DROP_SEQUENCES, 1):
        with own_generator(run, f"mixed drops {number}") as rng:
            frames = []
            for length, growth, estimate, cause in sequence:
                l1 = [index for index in sorted(set(run.l1_all)) if reckoned_growth(run, index) == (growth, estimate)]
                if cause is None:
                    data, tuser, _ = run.sample(sent_and(), length, delta=4 * growth, l1=l1)
                    frames.append((data, tuser, CTRL_LATENCY | CTRL_RATE))
                else:
                    data, tuser, _ = run.sample(lambda data, result, c=cause: result.drop == c, length, l1=l1,
                                                **forms[cause].kinds(rng))
                    frames.append((data, tuser, 0))
            add_rate_case(run, frames, number << 8)


def add_counter_wrap(run):
    # a generator of its own keeps the earlier frames and their noise unchanged
    rng = random.Random(f"{run.name} counter wrap")
    used = {frame["tuser"] >> 9 & 0x1FF for frame in run.frames}
    used.update(index for table, index, _ in run.loads if table == model.TABLE_NH)
    hop = rng.choice([index for index in range(1, 512) if index not in used])
    run.load(model.TABLE_NH, hop, model.encode_next_hop(60, rng.randrange(32), rng.getrandbits(13)))

    # one full beat of another ethertype over an MTU of 60 counts in FRAMES_IN, FRAMES_OUT, MTU_EXCEEDED
    # and PASS_THROUGH
    data = bytes(rng.getrandbits(8) for _ in range(12)) + rng.choice(OTHER_ETHERTYPES).to_bytes(2, "big")
    data += bytes(rng.getrandbits(8) for _ in range(50))
    tuser = rng.choice(run.l1_all) | hop << 9 | rng.choice(run.qos) << 18 | rng.getrandbits(8) << 24
    result = model.rewrite(data, tuser, run.tables, run.push_depth)
    if not (result.sent and result.pass_through and result.mtu_exceeded and len(result.data) == 64):
        raise RuntimeError(f"{run.name}: the counter wrap frame is not a one-beat pass-through over its MTU")

    frame = run.add_frame(data, tuser)

    # one frame for each drop cause, too short to be a debt at the input, so that the passes run at one
    # frame a cycle
    with own_generator(run, "counter wrap drops") as drops_rng:
        forms = drop_forms(run)
        for cause in model.DROP_CAUSES:
            form = next(form for form in forms if form.cause == cause)
            length = short(drops_rng, 14, min(form.longest, 64 - 4 * run.push_depth))
            data, tuser, _ = dropped_by(run, form, length)
            run.add_frame(data, tuser)

    # 65,537 passes after the last counter read leave bit 16 set in every counter
    run.add_segment(frame, 1 + len(model.DROP_CAUSES), passes=(1 << 16) + 1)


def run_registers(run):
    rng = run.rng
    run.build_tables(qos_count=3)
    add_spares(run, 10)
    for _ in range(8):
        data, tuser, _ = run.sample(lambda data, result: True, short(rng, 20, 200))
        run.add_frame(data, tuser)
    run.add_segment(0, 8)
    for table, index, value in run.loads[::5]:
        if not any(op["table"] == table and op["index"] == index for op in run.ops):
            run.ops.append({"kind": OP_READ, "table": table, "index": index, "data": value})
    add_mtu_pair(run)
    add_every_drop(run)


def add_every_drop(run):
    # One frame of each drop cause, so that every counter holds a count when the registers run resets the
    # core. The walks that lead to the first three causes are loaded at free indices.
    with own_generator(run, "every drop") as rng:
        invalid_l1 = free_index(run, model.TABLE_L1)
        run.load(model.TABLE_L1, invalid_l1, model.encode_entry(valid=False, label_a=rng.getrandbits(20)))
        invalid_l2 = free_index(run, model.TABLE_L2)
        run.load(model.TABLE_L2, invalid_l2, model.encode_entry(valid=False, label_a=rng.getrandbits(20)))
        to_invalid = free_index(run, model.TABLE_L1)
        run.load(model.TABLE_L1, to_invalid, model.encode_entry(l2_valid=True, l2_pointer=invalid_l2,
                                                                 label_a=rng.getrandbits(20)))
        pop_one = free_index(run, model.TABLE_L2)
        run.load(model.TABLE_L2, pop_one, model.encode_entry(pops=1))
        pop_four = free_index(run, model.TABLE_L1)
        run.load(model.TABLE_L1, pop_four, model.encode_entry(l2_valid=True, l2_pointer=pop_one, pops=3))
        walks_of = {"DROP_L1_INVALID": [invalid_l1], "DROP_L2_INVALID": [to_invalid], "DROP_LIMIT": [pop_four]}
        frames = []
        for cause in model.DROP_CAUSES:
            length = short(rng, 14, 40) if cause == "DROP_TRUNCATED" else short(rng, 60, 120)
            kinds = {"kind": "mpls"}
            if cause == "DROP_TTL":
                kinds["ttl"] = rng.randrange(2)
            if cause == "DROP_PAYLOAD":
                kinds.update(depth=1, payload="junk")
            frames.append(run.sample(lambda data, result, cause=cause: result.drop == cause, length,
                                     l1=walks_of.get(cause), **kinds))
        first = len(run.frames)
        for data, tuser, _ in frames:
            run.add_frame(data, tuser)
        run.add_segment(first, len(frames))


def add_spares(run, count):
    rng = run.rng
    used = set()
    for table, index, _ in run.loads:
        used.add((table, index))
    tables = [model.TABLE_L1, model.TABLE_L2, model.TABLE_NH, model.TABLE_TC, model.TABLE_PIPE]
    for number in range(count):
        table = tables[number % len(tables)]
        while True:
            index = rng.randrange(1, model.TABLE_ENTRIES[table])
            if (table, index) not in used:
                break
        used.add((table, index))
        width = model.TABLE_WIDTH[table]
        old = rng.getrandbits(width)
        new = rng.getrandbits(width)
        run.load(table, index, old)
        run.ops.append({"kind": OP_SPARE, "table": table, "index": index, "data": new, "old": old})


def run_reset(run, frames, lag=False):
    rng = run.rng
    run.build_tables()
    add_spares(run, 10)
    for _ in range(frames):
        data, tuser, _ = run.sample(lambda data, result: result.sent or rng.random() < 0.3,
                                    lambda: rng.choice((rng.randrange(20, 65), rng.randrange(60, 200))))
        run.add_frame(data, tuser)
    run.add_segment(0, frames, sink=SINK_RANDOM, param_b=64)
    if lag:
        add_lag_resets(run)


# rate case words of the runs judged by the exact rate rule: kind (3:0), case number (14:8 and 6:4), bit 15
RATE_W4_SEQUENCE = 1
RATE_W4_DRAW = 2
RATE_GAPS = 3
RATE_ACCESS = 4
RATE_PUSH_BURST = 5
RATE_DROP_LONG_SHRINK = 6
RATE_MTU_PAIR = 7
RATE_ACCESS_FULL = 8
RATE_LONG_GAPS = 9
RATE_MIXED_DRAW = 10
RATE_LAG_RESET = 11
RATE_SINK_RETURN = 12
RATE_STALL_MIX = 13


def case_word(kind, number):
    return 1 << 15 | kind | (number & 127) << 8 | (number >> 7 & 7) << 4


def lead_in(run, count=16):
    # One-beat frames that neither grow nor are debts at the input. They run for longer than a credit
    # lives, so that the idle source cycles ahead of a segment cannot pay for its idle output cycles.
    limit = 64 - 4 * run.push_depth
    return [run.sample(lambda data, result: looked_up(data, result) and len(result.data) <= 64,
                       short(run.rng, 20, limit)) for _ in range(count)]


def full_frame(run, two_level):
    return run.sample(sent_and(), 64, delta=0, l1=walks(run, 0, two_level=two_level), kind="mpls")


def forty_bytes(run):
    return run.sample(sent_and(), 40, delta=0, kind="mpls")


def growing_frame(run, in_beats=1):
    rng = run.rng
    delta = rng.choice([d for d in run.l1_by_delta if d > 0])
    base = 64 * (in_beats - 1)
    return run.sample(sent_and(grows_past_beat), short(rng, base + 65 - delta, base + 64), delta=delta)


def w4_sequence(run, two_level_pattern, delta=-4):
    frames = [one_beat_growing(run), shrinking_past_beat(run, 2, delta), one_beat_growing(run)]
    frames += [full_frame(run, two_level) for two_level in two_level_pattern]
    frames.append(forty_bytes(run))
    return frames


def add_case(run, frames, word, source=SOURCE_ALWAYS, source_param=0):
    first = len(run.frames)
    for data, tuser, _ in frames:
        run.add_frame(data, tuser, CTRL_LATENCY if source == SOURCE_ALWAYS else 0)
    run.add_segment(first, len(frames), source=source, source_param=source_param, idle_after=10, rate_case=word)


def run_w4(run):
    rng = run.rng
    run.build_tables()
    shrink = sorted((d for d in run.l1_by_delta if d < 0), reverse=True)
    number = 0

    # the sequence of the design review, from idle and behind a lead-in, for each shrink and walk pattern
    patterns = ((False, True, False, True, False), (True, True, True, True, True), (False, False, False, False, False),
                (True, False, True, False, True))
    for delta in shrink:
        for pattern in patterns:
            for lead in (False, True):
                frames = (lead_in(run) if lead else []) + w4_sequence(run, pattern, delta)
                add_case(run, frames, case_word(RATE_W4_SEQUENCE, number))
                number += 1

    # Draws around it: growing frames ahead and behind, every kind of shrinking frame, one- and two-level
    # walks. Two frames in three carry a second shrinking frame, since on the RTL of release 1.0 an idle
    # cycle was seen mostly where two extra beats leave in cycles that shrinking frames free.
    number = 0
    for draw in range(56):
        frames = lead_in(run)
        frames += [growing_frame(run, rng.choice((1, 2))) for _ in range(rng.randrange(1, 5))]
        for _ in range(1 if draw % 3 == 0 else 2):
            frames.append(shrinking_past_beat(run, rng.choice((2, 2, 3, 4)), rng.choice(shrink)))
        frames += [growing_frame(run) for _ in range(rng.randrange(3))]
        frames += [full_frame(run, rng.random() < 0.5) for _ in range(rng.randrange(4, 7))]
        frames.append(forty_bytes(run) if rng.random() < 0.7 else run.sample(looked_up, short(rng, 14, 200)))
        frames += [growing_frame(run, rng.choice((1, 1, 2))) for _ in range(rng.randrange(3))]
        add_case(run, frames, case_word(RATE_W4_DRAW, number))
        number += 1
    add_mixed_draws(run, 48)


def traffic_mix(run, count, drops=True):
    # growing, shrinking, full, long, dropped and passed-through frames in random order
    rng = run.rng
    shrink = [d for d in run.l1_by_delta if d < 0]
    frames = []
    for _ in range(count):
        kind = rng.choices(("grow", "grow2", "shrink_past", "shrink_in", "full", "long", "short", "drop", "pass"),
                           (20, 6, 10, 6, 16, 8, 18, 8 if drops else 0, 4))[0]
        if kind == "grow":
            frames.append(growing_frame(run))
        elif kind == "grow2":
            frames.append(growing_frame(run, rng.choice((2, 3))))
        elif kind == "shrink_past":
            frames.append(shrinking_past_beat(run, rng.choice((2, 2, 3, 5)), rng.choice(shrink)))
        elif kind == "shrink_in":
            frames.append(shrinking_in_beat(run, rng.randrange(2, 6)))
        elif kind == "full":
            frames.append(full_frame(run, rng.random() < 0.5))
        elif kind == "long":
            frames.append(run.sample(sent_and(), short(rng, 200, 700)))
        elif kind == "short":
            frames.append(run.sample(looked_up, short(rng, 14, 64)))
        elif kind == "drop":
            cause = rng.choice(("DROP_TTL", "DROP_PAYLOAD", "DROP_UNDERFLOW"))
            frames.append(dropped_frame(run, cause, short(rng, 41, 64) if rng.random() < 0.7 else short(rng, 65, 128)))
        else:
            frames.append(run.sample(sent_and(lambda data, result: result.pass_through), short(rng, 14, 200),
                                     kind="other"))
    return frames


def run_gaps(run):
    rng = run.rng
    run.build_tables()
    number = 0
    for source_param in (8, 24, 48, 96, 160, 24, 64, 128):
        frames = traffic_mix(run, 70)
        add_case(run, frames, case_word(RATE_GAPS, number), source=SOURCE_RANDOM, source_param=source_param)
        number += 1
    for source_param in (16, 64):
        for delta in (-4, -8, -12):
            frames = []
            for _ in range(4):
                frames += w4_sequence(run, [rng.random() < 0.5 for _ in range(5)], delta)
            add_case(run, frames, case_word(RATE_GAPS, number), source=SOURCE_RANDOM, source_param=source_param)
            number += 1
    add_long_gaps(run)


def add_spare_write(run, trigger, table, index):
    value = run.rng.getrandbits(model.TABLE_WIDTH[table])
    trial = run.latest().copy()
    trial.write(table, index, value)
    run.ops.append({"kind": OP_WRITE, "table": table, "index": index, "data": value, "trigger": trigger,
                    "old": run.latest().read(table, index)})
    run.current = trial


def run_access(run):
    rng = run.rng
    run.build_tables()
    number = 0
    plan = []
    for segment in range(12):
        first = len(run.frames)
        if segment % 3 == 2:
            frames = []
            while len(frames) < 60:
                frames += w4_sequence(run, [rng.random() < 0.5 for _ in range(5)], rng.choice((-4, -8, -12)))
                frames += [growing_frame(run) for _ in range(rng.randrange(5))]
        else:
            frames = traffic_mix(run, 70)
        gaps = segment % 4 == 3
        add_case(run, frames, case_word(RATE_ACCESS, number), source=SOURCE_RANDOM if gaps else SOURCE_ALWAYS,
                 source_param=32 if gaps else 0)
        plan.append((first, len(frames)))
        number += 1

    # entries that no frame uses, and entries that frames use, rewritten with the same walk
    used = {}
    for frame in run.frames:
        tuser = frame["tuser"]
        entry = model.Entry.decode(run.tables.read(model.TABLE_L1, tuser & 0x1FF))
        used.setdefault(model.TABLE_L1, set()).add(tuser & 0x1FF)
        if entry.valid and entry.l2_valid:
            used.setdefault(model.TABLE_L2, set()).add(entry.l2_pointer)
        used.setdefault(model.TABLE_NH, set()).add(tuser >> 9 & 0x1FF)
        used.setdefault(model.TABLE_TC, set()).add(tuser >> 18 & 0x3F)
        used.setdefault(model.TABLE_PIPE, set()).add(tuser >> 18 & 0x3F)
    candidates = [(table, index) for table, indices in sorted(used.items()) for index in sorted(indices)]
    unused = []
    for table in (model.TABLE_L1, model.TABLE_L2, model.TABLE_NH, model.TABLE_TC, model.TABLE_PIPE):
        indices = [index for index in range(model.TABLE_ENTRIES[table]) if index not in used.get(table, set())]
        for index in rng.sample(indices, 4):
            run.load(table, index, rng.getrandbits(model.TABLE_WIDTH[table]))
            unused.append((table, index))

    # one access about every 24 frames, writes of used and unused entries, reads and counter reads
    kinds = ("write_unused", "read", "write_used", "read", "counters", "read")
    step = 0
    for first, count in plan:
        for trigger in range(first + 3 + step % 5, first + count - 6, 24):
            kind = kinds[step % len(kinds)]
            if kind == "write_unused":
                add_spare_write(run, trigger, *rng.choice(unused))
            elif kind == "write_used":
                add_table_write(run, trigger, candidates)
            elif kind == "read":
                table, index = rng.choice(candidates + unused)
                run.ops.append({"kind": OP_READ, "table": table, "index": index, "trigger": trigger,
                                "data": run.latest().read(table, index)})
            else:
                run.ops.append({"kind": OP_COUNTERS, "trigger": trigger})
            step += 1
    add_access_in_full_frames(run)
    run.same_lengths = True


def free_index(run, table):
    used = {index for code, index, _ in run.loads if code == table}
    return next(index for index in range(model.TABLE_ENTRIES[table] - 1, 0, -1) if index not in used)


def add_push_bursts(run):
    # Five one-beat frames of 60 bytes that push two labels, fifteen one-beat swaps of 48 bytes, which are
    # no debt at the input, then two more growing frames, from idle and behind a lead-in. The five extra
    # beats must be paid by holds, with every frame within 14 cycles.
    with own_generator(run, "push bursts") as rng:
        push_two = one_level(run, 0, model.OP_PUSH_TWO)
        swap = one_level(run, 0, model.OP_SWAP)
        for number in range(4):
            frames = lead_in(run) if number % 2 else []
            frames += [run.sample(sent_and(grows_past_beat), 60, delta=8, l1=push_two) for _ in range(5)]
            frames += [run.sample(sent_and(), 48, delta=0, l1=swap, kind="mpls") for _ in range(15)]
            frames += [run.sample(sent_and(grows_past_beat), rng.choice((60, 64)), delta=8, l1=push_two)
                       for _ in range(2)]
            add_case(run, frames, case_word(RATE_PUSH_BURST, number))


def add_drop_before_long_shrink(run):
    # With nothing owed, a one-beat frame dropped for its invalid level-1 entry, then a 12-beat frame that
    # pops one label and ends on a full beat. The dropped beat is the only credit.
    with own_generator(run, "drop before a long shrinking frame") as rng:
        invalid = free_index(run, model.TABLE_L1)
        run.load(model.TABLE_L1, invalid, model.encode_entry(valid=False, label_a=rng.getrandbits(20)))
        pop_one = one_level(run, 1, model.OP_NONE)
        number = 0
        for lead in (False, True):
            for dropped_length in (20, 64, 40):
                frames = lead_in(run) if lead else []
                frames.append(run.sample(lambda data, result: result.drop == "DROP_L1_INVALID", dropped_length,
                                         l1=invalid, kind="mpls"))
                frames.append(shrinking_in_beat(run, 12, -4, 768, pop_one))
                frames.append(run.sample(looked_up, short(rng, 40, 200)))
                add_case(run, frames, case_word(RATE_DROP_LONG_SHRINK, number))
                number += 1


def add_mtu_pair(run):
    # A 60-byte frame that pushes two labels toward an MTU of 64, right behind it a 60-byte swap toward an
    # MTU of 56. MTU_EXCEEDED must count both.
    with own_generator(run, "MTU pair") as rng:
        hops = []
        for mtu in (64, 56):
            hop = free_index(run, model.TABLE_NH)
            run.load(model.TABLE_NH, hop, model.encode_next_hop(mtu, rng.randrange(32), rng.getrandbits(13)))
            hops.append(hop)
        push_two = one_level(run, 0, model.OP_PUSH_TWO)
        swap = one_level(run, 0, model.OP_SWAP)
        pushed = run.sample(sent_and(lambda data, result: result.mtu_exceeded), 60, delta=8, l1=push_two,
                            hop=hops[0])
        swapped = run.sample(sent_and(lambda data, result: result.mtu_exceeded), 60, delta=0, l1=swap, hop=hops[1],
                             kind="mpls")
        add_case(run, [pushed, swapped], case_word(RATE_MTU_PAIR, 0))


def add_access_in_full_frames(run):
    # With nothing owed, 64-byte swaps back to back and a table write during them, at three offsets. The
    # write's slot may cost one idle output cycle, and the hold for it is the only credit.
    with own_generator(run, "access in full frames") as rng:
        swap = one_level(run, 0, model.OP_SWAP)
        spare = []
        for table in (model.TABLE_L1, model.TABLE_NH, model.TABLE_L2):
            index = free_index(run, table)
            run.load(table, index, rng.getrandbits(model.TABLE_WIDTH[table]))
            # the tables after the writes so far take the new entry as well
            run.latest().write(table, index, run.tables.read(table, index))
            spare.append((table, index))
        for number, offset in enumerate((6, 15, 27)):
            frames = lead_in(run)
            frames += [run.sample(sent_and(), 64, delta=0, l1=swap, kind="mpls") for _ in range(40)]
            first = len(run.frames)
            add_case(run, frames, case_word(RATE_ACCESS_FULL, number))
            add_spare_write(run, first + 16 + offset, *spare[number])


def long_gap_frames(run, count):
    # frames of two or more beats, so that most of them carry a gap
    rng = run.rng
    shrink = [d for d in run.l1_by_delta if d < 0]
    frames = []
    for _ in range(count):
        kind = rng.choice(("grow", "shrink_past", "shrink_in", "long", "drop", "short"))
        if kind == "grow":
            frames.append(growing_frame(run, rng.choice((2, 3))))
        elif kind == "shrink_past":
            frames.append(shrinking_past_beat(run, rng.choice((2, 3, 4)), rng.choice(shrink)))
        elif kind == "shrink_in":
            frames.append(shrinking_in_beat(run, rng.randrange(2, 6)))
        elif kind == "long":
            frames.append(run.sample(sent_and(), short(rng, 129, 400)))
        elif kind == "drop":
            frames.append(dropped_frame(run, rng.choice(("DROP_TTL", "DROP_UNDERFLOW")), short(rng, 65, 160)))
        else:
            frames.append(run.sample(looked_up, short(rng, 14, 64)))
    return frames


def add_long_gaps(run):
    # Gaps of 200 to 263 cycles ahead of half the beats after a first beat, under random output stalls, where
    # every beat is compared, and with the sink always ready, where the rule and latency are judged.
    with own_generator(run, "long gaps") as rng:
        number = 0
        for sink, stall in ((SINK_RANDOM, 64), (SINK_RANDOM, 160), (SINK_ALWAYS, 0), (SINK_RANDOM, 224),
                            (SINK_ALWAYS, 0), (SINK_ALWAYS, 0)):
            frames = long_gap_frames(run, 10)
            first = len(run.frames)
            for data, tuser, _ in frames:
                run.add_frame(data, tuser)
            run.add_segment(first, len(frames), source=SOURCE_LONG_GAPS, source_param=50, sink=sink, param_b=stall,
                            idle_after=10, rate_case=case_word(RATE_LONG_GAPS, number))
            number += 1


def mixed_draw(run):
    # growing, shrinking, dropped and plain frames back to back, with shrinks and drops drawn mostly right
    # behind growing frames
    rng = run.rng
    shrink = sorted(d for d in run.l1_by_delta if d < 0)
    frames = []
    while len(frames) < 12:
        frames += [growing_frame(run, rng.choice((1, 1, 2))) for _ in range(rng.randrange(4))]
        kind = rng.choice(("shrink_past", "shrink_past", "shrink_in", "drop", "drop", "full", "short"))
        if kind == "shrink_past":
            frames.append(shrinking_past_beat(run, rng.choice((2, 2, 3, 4)), rng.choice(shrink)))
        elif kind == "shrink_in":
            frames.append(shrinking_in_beat(run, rng.randrange(2, 13)))
        elif kind == "drop":
            cause = rng.choice(("DROP_TTL", "DROP_PAYLOAD", "DROP_UNDERFLOW"))
            frames.append(dropped_frame(run, cause, short(rng, 41, 64) if rng.random() < 0.6 else short(rng, 65, 128)))
        elif kind == "full":
            frames.append(full_frame(run, rng.random() < 0.5))
        else:
            frames.append(run.sample(looked_up, short(rng, 14, 64)))
    return frames


def add_mixed_draws(run, count):
    with own_generator(run, "mixed draws"):
        for number in range(count):
            add_case(run, lead_in(run) + mixed_draw(run), case_word(RATE_MIXED_DRAW, number))


def add_lag_resets(run):
    # A lead-in, then one-beat 60-byte frames that push two labels, each leaving an extra beat of lag. The
    # core reset comes while that lag is stored, and the frames behind it build lag again from an empty
    # pipeline, so admission must not count anything that the reset cleared.
    with own_generator(run, "lag at a core reset") as rng:
        push_two = one_level(run, 0, model.OP_PUSH_TWO)
        shrink = [d for d in run.l1_by_delta if d < 0]
        cases = ((SINK_ALWAYS, RESET_CORE, 16, 12), (SINK_ALWAYS, RESET_BOTH, 16, 13),
                 (SINK_ALWAYS, RESET_CORE_FIRST, 16, 14), (SINK_ALWAYS, RESET_CORE, 25, 15),
                 (SINK_RANDOM, RESET_CORE, 16, 12))
        for number, (sink, variant, length, burst) in enumerate(cases):
            frames = lead_in(run)
            frames += [run.sample(sent_and(grows_past_beat), 60, delta=8, l1=push_two) for _ in range(burst)]
            before = len(frames)
            frames += [run.sample(sent_and(grows_past_beat), rng.choice((60, 64)), delta=8, l1=push_two)
                       for _ in range(10)]
            frames += [full_frame(run, rng.random() < 0.5) for _ in range(3)]
            frames.append(shrinking_past_beat(run, 2, rng.choice(shrink)))
            frames += [one_beat_growing(run) for _ in range(3)]
            frames.append(forty_bytes(run))
            first = len(run.frames)
            for data, tuser, _ in frames:
                run.add_frame(data, tuser)
            run.add_segment(first, len(frames), sink=sink, param_b=64 if sink == SINK_RANDOM else 0, idle_after=10,
                            rate_case=case_word(RATE_LAG_RESET, number), reset=(before, length, variant))


def popped_frame(run, version, pipe, length):
    tag = f"pop_last_v{version}_{'pipe' if pipe else 'uniform'}"
    return run.sample(sent_and(lambda data, result: tag in result.tags), length, kind="mpls", payload=f"v{version}")


def payload_offset(data, result):
    # after the last pop the output is the addresses, the ethertype and the input from the payload on
    return len(data) - len(result.data) + 14


def cut_in_header(run, version, pipe):
    # ends inside the 20 header bytes that the rewrite reads, so it is dropped with the bit at 1 too
    data, tuser, result = popped_frame(run, version, pipe, short(run.rng, 60, 160))
    cut = data[:payload_offset(data, result) + run.rng.randrange(20)]
    for keep in (False, True):
        if model.rewrite(cut, tuser, run.tables, run.push_depth, keep).drop != "DROP_TRUNCATED":
            raise RuntimeError(f"{run.name}: a frame cut inside its IP header is not dropped")
    return cut, tuser, model.rewrite(cut, tuser, run.tables, run.push_depth)


def cut_after_20(run, version):
    # an IPv6 header, or IPv4 options, cut after the 20 bytes read: the frame is sent
    rng = run.rng
    while True:
        data, tuser, result = popped_frame(run, version, False, short(rng, 100, 160))
        header = payload_offset(data, result)
        if version == 6:
            cut = data[:header + rng.randrange(20, 40)]
        elif data[header] & 0xF > 5:
            cut = data[:header + rng.randrange(20, 4 * (data[header] & 0xF))]
        else:
            continue
        result = model.rewrite(cut, tuser, run.tables, run.push_depth)
        if result.sent:
            return cut, tuser, result


def popped_length(rng):
    return lambda: rng.choice((rng.randrange(38, 65), rng.randrange(65, 201), 64 * rng.randrange(1, 4)))


def keep_mix(run):
    # both TTL modes over IPv4 and IPv6, headers cut inside and after what the rewrite reads, other
    # drops, and frames that pop nothing
    rng = run.rng
    frames = []
    for version in (4, 6):
        for pipe in (False, True):
            frames += [popped_frame(run, version, pipe, popped_length(rng)) for _ in range(6)]
            frames += [cut_in_header(run, version, pipe) for _ in range(3)]
        frames += [cut_after_20(run, version) for _ in range(2)]
    for cause in ("DROP_TTL", "DROP_PAYLOAD"):
        frames += [dropped_frame(run, cause, short(rng, 41, 120)) for _ in range(2)]
    frames += traffic_mix(run, 24)
    rng.shuffle(frames)
    return frames


def toggle_mix(run, count):
    # mostly one-beat frames whose header the bit decides, so that every frame near a write shows its value
    rng = run.rng
    frames = []
    for _ in range(count):
        draw = rng.random()
        if draw < 0.75:
            frames.append(popped_frame(run, rng.choice((4, 6)), False, short(rng, 40, 64)))
        elif draw < 0.85:
            frames.append(popped_frame(run, rng.choice((4, 6)), True, short(rng, 40, 130)))
        else:
            frames += traffic_mix(run, 1)
    return frames


def add_control_segment(run, frames, after_ops=True, **options):
    first = len(run.frames)
    for data, tuser, _ in frames:
        run.add_frame(data, tuser)
    flags = SEGMENT_DRAIN | (SEGMENT_AFTER_OPS if after_ops else 0)
    run.add_segment(first, len(frames), flags=flags, **options)
    return first


class Control:
    def __init__(self, run):
        self.run = run
        self.value = 0

    def write(self, trigger, data, strobe=0xF):
        if strobe & 1:
            self.value = data & 1
        self.run.ops.append({"kind": OP_CONTROL, "table": strobe, "trigger": trigger, "data": data,
                             "old": self.value, "keeps": [bool(self.value)]})

    # the reset, then a read of CONTROL or a write of data in the first cycle after it
    def reset(self, trigger, variant, data=None):
        if variant != RESET_AXIL:
            self.value = 0
        keeps = [bool(self.value)]
        if data is not None:
            self.value = data & 1
            keeps.append(bool(self.value))
        self.run.ops.append({"kind": OP_CONTROL_RESET, "table": variant, "index": int(data is not None),
                             "trigger": trigger, "data": data or 0, "old": self.value, "keeps": keeps})


def run_control(run):
    rng = run.rng
    run.build_tables()
    control = Control(run)

    # the bit at 0 and at 1 with the source always valid and the sink always ready, then at 1 and at 0
    # under gaps and stalls; the strobes leave the bit as it is in the second write
    add_control_segment(run, keep_mix(run), after_ops=False)
    control.write(len(run.frames), 0x0000_0001)
    add_control_segment(run, keep_mix(run))
    control.write(len(run.frames), 0xFFFF_FFFE, 0xE)
    add_control_segment(run, keep_mix(run), source=SOURCE_RANDOM, source_param=48, sink=SINK_RANDOM, param_b=96)
    control.write(len(run.frames), 0xFFFF_FFFE, 0x1)
    add_control_segment(run, keep_mix(run), source=SOURCE_RANDOM, source_param=48, sink=SINK_RANDOM, param_b=96)

    # writes in traffic, one every 30 frames, judged by the ordering rule
    writes = ((0xFFFF_FFFF, 0xF), (0x0000_0000, 0xF), (0x0000_0001, 0x1), (0xFFFF_FFFE, 0xE),
              (0x5A5A_5A5A, 0x1), (0xA5A5_A5A5, 0xF), (0x0000_0000, 0x1), (0x0000_0001, 0xF))
    first = add_control_segment(run, toggle_mix(run, 270), after_ops=False)
    for number, (data, strobe) in enumerate(writes):
        control.write(first + 20 + 30 * number, data, strobe)
    writes = ((0x0000_0000, 0xF), (0x0000_0001, 0xF), (0x0000_0000, 0x3), (0x0000_0001, 0x1))
    first = add_control_segment(run, toggle_mix(run, 160), after_ops=False, source=SOURCE_RANDOM, source_param=40,
                                sink=SINK_RANDOM, param_b=80)
    for number, (data, strobe) in enumerate(writes):
        control.write(first + 20 + 35 * number, data, strobe)

    # each reset alone and both, at the minimum length, with an access in the first cycle after it
    resets = ((RESET_CORE, None), (RESET_AXIL, None), (RESET_BOTH, 1), (RESET_CORE_FIRST, None),
              (RESET_AXIL_FIRST, 1), (RESET_AXIL, 0))
    for variant, data in resets:
        if control.value == 0:
            control.write(len(run.frames), 0x0000_0001)
        control.reset(len(run.frames), variant, data)
        add_control_segment(run, toggle_mix(run, 12), idle_after=10)
    control.write(len(run.frames), 0x0000_0000)

def run_held_access(run):
    rng = run.rng
    run.build_tables()

    # the walks of the first cases: two level-1 entries that point to level-2 entries, one that pushes a
    # label alone, and a level-2 entry that only the register port reads
    directed = ((model.TABLE_L2, 98, 0x8004_00AA_AAA1_1111), (model.TABLE_L2, 289, 0x8004_00BB_BBB2_2222),
                (model.TABLE_L2, 17, 0x800B_00DD_DDD4_4444),
                (model.TABLE_L1, 1, model.encode_entry(l2_valid=True, l2_pointer=98, label_a=rng.getrandbits(20))),
                (model.TABLE_L1, 2, model.encode_entry(l2_valid=True, l2_pointer=289, label_a=rng.getrandbits(20))),
                (model.TABLE_L1, 3, model.encode_entry(op=model.OP_PUSH_ONE, label_a=rng.getrandbits(20))),
                (model.TABLE_NH, 3, model.encode_next_hop(16383, rng.randrange(32), rng.getrandbits(13))))
    for table, index, value in directed:
        if any(code == table and loaded == index for code, loaded, _ in run.loads):
            raise RuntimeError(f"{run.name}: table {table} entry {index} is taken by the random tables")
        run.load(table, index, value)

    # spare entries of every table, which no frame of the traffic uses; a level-2 spare is reached through
    # a level-1 entry of its own, a map spare through a QoS profile that the traffic does not use
    spares = {}
    carriers = {}
    profiles = [qos for qos in range(1, 64) if qos not in run.qos][:2]
    for table in (model.TABLE_L1, model.TABLE_L2, model.TABLE_NH):
        spares[table] = []
        for _ in range(2):
            index = free_index(run, table)
            run.load(table, index, spare_entry(rng, table))
            spares[table].append(index)
    for index in spares[model.TABLE_L2]:
        carriers[index] = free_index(run, model.TABLE_L1)
        run.load(model.TABLE_L1, carriers[index], model.encode_entry(l2_valid=True, l2_pointer=index,
                                                                     label_a=rng.getrandbits(20)))
    for table in (model.TABLE_TC, model.TABLE_PIPE):
        spares[table] = list(profiles)
        for index in profiles:
            run.load(table, index, spare_entry(rng, table))

    # traffic: the walks of the first cases, a pool of mixed frames and one of one-beat frames, with
    # level-2 walks among both
    for l1 in (3, 3, 3, 3, 1, 2) + (3,) * 10:
        data, tuser, _ = run.sample(sent_and(), short(rng, 40, 64), l1=l1, kind="mpls")
        run.add_frame(data, tuser)
    mixed = len(run.frames)
    for data, tuser, _ in traffic_mix(run, 60):
        run.add_frame(data, tuser)
    one_beat = len(run.frames)
    for _ in range(40):
        data, tuser, _ = run.sample(looked_up, short(rng, 30, 64))
        run.add_frame(data, tuser)
    run.add_segment(0, len(run.frames))

    # the entries as the cases leave them
    tables = run.tables.copy()

    def access(table, index=None, write=False):
        if index is None:
            index = rng.choice(spares[table]) if write or rng.random() < 0.7 else \
                rng.choice([loaded for code, loaded, _ in run.loads if code == table])
        old = tables.read(table, index)
        value = old
        if write:
            value = spare_entry(rng, table)
            tables.write(table, index, value)
        return {"table": table, "index": index, "write": write, "data": value, "old": old}

    def add_held(first, second, frame, count, stall_start, first_delay, resume_delay, stall_limit):
        run.ops.append({"kind": OP_HELD_FIRST, "table": first["table"], "index": first["index"], "trigger": frame,
                        "data": first["data"], "old": first["old"],
                        "fields": int(first["write"]) | count << 4 | stall_start << 12 | first_delay << 20})
        run.ops.append({"kind": OP_HELD_NEXT, "table": second["table"], "index": second["index"],
                        "data": second["data"], "old": second["old"],
                        "fields": int(second["write"]) | resume_delay << 4 | stall_limit << 12})

    # the next-hop read of entry 3 and the level-2 read of entry 17 behind the walks above, the sink
    # stopped at every offset from the first frame
    for stall_start in range(2, 30):
        add_held(access(model.TABLE_NH, 3), access(model.TABLE_L2, 17), 0, 16, stall_start,
                 rng.randrange(4), rng.randrange(8, 40), 160)

    # The sink stops a few cycles before the last of a run of one-beat frames is accepted, so that the
    # frames behind the stall fill the output FIFO and the stages ahead of the first access to a varying
    # depth, and its slot stops in stage 1, 2 or further on.
    def tail_stall(first, second, tail):
        count = rng.randrange(16, 25)
        frame = one_beat + rng.randrange(40 - count + 1)
        add_held(first, second, frame, count, max(1, count - tail), rng.randrange(4), rng.randrange(4, 40),
                 rng.randrange(100, 300))

    # every table after every other, reads and writes, in mixed traffic and behind one-beat frames
    tables_all = (model.TABLE_L1, model.TABLE_L2, model.TABLE_NH, model.TABLE_TC, model.TABLE_PIPE)
    pairs = [(first, second) for first in tables_all for second in tables_all if first != second]
    for first, second in pairs:
        for first_write in (False, True):
            for second_write in (False, True):
                if rng.random() < 0.5:
                    tail_stall(access(first, write=first_write), access(second, write=second_write),
                               rng.randrange(12))
                    continue
                count = rng.randrange(12, 40)
                frame = mixed + rng.randrange(60 - count + 1)
                add_held(access(first, write=first_write), access(second, write=second_write),
                         frame, count, rng.randrange(2, 40), rng.randrange(24), rng.randrange(40),
                         rng.randrange(60, 300))

    # an access of another table ahead of a level-2 read, at every depth of the stall
    for first in (model.TABLE_L1, model.TABLE_NH, model.TABLE_TC, model.TABLE_PIPE):
        for first_write in (False, True):
            for tail in range(12):
                tail_stall(access(first, write=first_write), access(model.TABLE_L2), tail)

    # frames that use every spare entry as the cases leave it
    first = len(run.frames)
    push_one = one_level(run, 0, model.OP_PUSH_ONE)
    uniform = [index for index in push_one if not model.Entry.decode(run.tables.read(model.TABLE_L1, index)).pipe]
    pipe = [index for index in push_one if model.Entry.decode(run.tables.read(model.TABLE_L1, index)).pipe]
    uses = []
    for index in spares[model.TABLE_L1]:
        uses += [(index, None, None)] * 3
    for index in spares[model.TABLE_L2]:
        uses += [(carriers[index], None, None)] * 3
    for index in spares[model.TABLE_NH]:
        uses += [(rng.choice(push_one), index, None)] * 3
    for index in profiles:
        uses += [(rng.choice(uniform), None, index)] * 3 + [(rng.choice(pipe), None, index)] * 3
    for l1, hop, qos in uses:
        data, tuser = spare_user(run, tables, l1, hop, qos)
        run.add_frame(data, tuser, tables=tables)
    run.add_segment(first, len(run.frames) - first, idle_after=10)


def spare_entry(rng, table):
    # entries that frames can use, with every reserved bit drawn
    if table == model.TABLE_L1:
        return model.encode_entry(l2_pointer=rng.getrandbits(9), pops=rng.randrange(2), op=rng.randrange(4),
                                  pipe=rng.random() < 0.5, label_a=rng.getrandbits(20), label_b=rng.getrandbits(20),
                                  reserved=rng.getrandbits(8))
    if table == model.TABLE_L2:
        return model.encode_entry(pops=rng.randrange(2), op=rng.randrange(4), pipe=rng.random() < 0.5,
                                  label_a=rng.getrandbits(20), label_b=rng.getrandbits(20),
                                  reserved=rng.getrandbits(8)) | rng.getrandbits(10) << 53
    if table == model.TABLE_NH:
        return model.encode_next_hop(rng.randrange(60, 16384), rng.randrange(32), rng.getrandbits(13))
    if table == model.TABLE_TC:
        return model.encode_tc_map([rng.randrange(8) for _ in range(8)], rng.randrange(16))
    return model.encode_pipe_map(rng.randrange(256), rng.randrange(8), rng.getrandbits(17))


def spare_user(run, tables, l1, hop, qos):
    rng = run.rng
    for _ in range(20000):
        data = run.make_frame(short(rng, 60, 300)(), kind="mpls", depth=rng.randrange(2, 5), ttl=rng.randrange(2, 256))
        tuser = run.tuser(l1, hop=hop)
        if qos is not None:
            tuser = tuser & ~(0x3F << 18) | qos << 18
        if model.rewrite(data, tuser, tables, run.push_depth).sent:
            return data, tuser
    raise RuntimeError(f"{run.name}: no frame sent through level-1 entry {l1}")


def run_reset_table(run):
    # Entry 0 and one more entry of every table, written or read with a command presented during a core
    # reset and held until the port takes it, or in a cycle after a reset. A read access ahead of a reset
    # is followed by data reads and a write of the same entry behind it.
    rng = run.rng
    tables_all = (model.TABLE_L1, model.TABLE_L2, model.TABLE_NH, model.TABLE_TC, model.TABLE_PIPE)
    entries = {}
    for table in tables_all:
        if table == model.TABLE_L2:
            index = 77
            run.load(table, 0, 0x8004_0012_3450_0000)
            run.load(table, index, 0x8002_0054_3210_0000)
        else:
            index = rng.randrange(1, model.TABLE_ENTRIES[table])
            run.load(table, 0, rng.getrandbits(model.TABLE_WIDTH[table]))
            run.load(table, index, rng.getrandbits(model.TABLE_WIDTH[table]))
        entries[table] = index
    tables = run.tables.copy()

    def add(table, form, variant, delay, value=None):
        index = entries[table]
        old = tables.read(table, index)
        if form == ACROSS_WRITE:
            if value is None:
                value = rng.getrandbits(64)
            tables.write(table, index, value)
        else:
            value = old
        run.ops.append({"kind": OP_TABLE_RESET, "table": table, "index": index, "data": value, "old": old,
                        "fields": form | variant << 4 | delay << 8})

    add(model.TABLE_L2, ACROSS_WRITE, RESET_CORE, DURING_RESET, 0x8007_00AB_CDE1_3579)
    for table in tables_all:
        for form in (ACROSS_WRITE, ACROSS_READ, ACROSS_READ_FIRST):
            for delay in (DURING_RESET, 0, 1, 2, 7, 30):
                if form != ACROSS_READ_FIRST or delay != DURING_RESET:
                    add(table, form, RESET_CORE, delay)
            for variant in RESET_VARIANTS[1:]:
                for delay in (0, 1, 4, 13):
                    add(table, form, variant, delay)


RUNS = {
    "workload": (101, run_workload),
    "idle": (102, run_idle),
    "backpressure": (103, run_backpressure),
    "table": (104, run_table),
    "growth": (105, run_growth),
    "pairs": (106, run_pairs),
    "drops": (107, run_drops),
    "registers": (108, run_registers),
    "reset": (109, lambda run: run_reset(run, 160, lag=True)),
    "reset_min": (110, lambda run: run_reset(run, 120)),
    "shrink": (111, run_shrink),
    "mix": (112, run_mix),
    "w4": (113, run_w4),
    "gaps": (114, run_gaps),
    "access": (115, run_access),
    "control": (116, run_control),
    "latency": (117, run_latency),
    "reset_table": (118, run_reset_table),
    "held_access": (120, run_held_access),
}


def main():
    parser = argparse.ArgumentParser(description="write the Mannar-HRW testbench cases")
    parser.add_argument("--push-depth", type=int, default=model.PUSH_DEPTH, choices=(2, 3, 4))
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        seed, build = RUNS[name]
        run = Run(name, seed, args.push_depth)
        build(run)
        sizes, counts = run.write(args.out)
        summary = " ".join(f"{key}={value}" for key, value in sizes.items())
        drops = sum(counts[cause] for cause in model.DROP_CAUSES)
        print(f"{name}: {summary} dropped={drops} mtu={counts['MTU_EXCEEDED']} pass={counts['PASS_THROUGH']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
