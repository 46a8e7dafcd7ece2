#!/usr/bin/env python3
"""Writes the testbench's case files, tests/cases/<test>/*.hex, from fixed seeds."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import usrx_model as usrx  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# APB op timing in core cycles
OP_MIN = 20
OP_MAX = 220
PCLK = 10

# APB op codes of apb.hex
WRITE, READ, READ_ERROR, WRITE_ERROR, WAIT = 1, 2, 3, 4, 5
WAIT_CORE, WAIT_APB, READ_EITHER, READ_LOSS_COUNT, READ_LOSS_STATUS = 6, 7, 8, 9, 10
ALL = 0xFFFFFFFF


def slot_cycle(j):
    return j * 625 // 64


def clamp16(x):
    return max(-32768, min(32767, int(round(x))))


def runs(*pairs):
    codes = []
    for code, length in pairs:
        codes += [code] * length
    assert len(codes) == 256, len(codes)
    return codes


def random_runs(rng, users, shortest=1, longest=40):
    codes = []
    while len(codes) < 256:
        codes += [rng.choice(users)] * rng.randint(shortest, longest)
    return codes[:256]


def pack_user(profile):
    entry = usrx.Entry(usrx.USER_FIELDS, "profile")
    entry.put("slope_i", profile["slope"][0])
    entry.put("slope_q", profile["slope"][1])
    for name in ("frequency", "power", "noise", "order_a", "scale_a", "order_b", "scale_b", "spare"):
        entry.put(name, profile[name])
    return entry.value


class Case:
    def __init__(self, name, seed, lookup_window=2000, optional_lag=usrx.OPTIONAL_LAG):
        self.name = name
        self.rng = random.Random(seed)
        self.model = usrx.Model(lookup_window, optional_lag)
        self.streams = {}
        self.ops = []
        self.profiles = {}
        self.truth = {}
        self.noise = 0.0
        self.extreme_data = 0.0
        self.core_reset = None
        self.apb_reset = None
        self.ready = []
        self.div_sync = []
        self.startup_div_sync = 0
        self.window = (0, 0)
        self.losses = 0
        self.check_phases = False
        self.fft = []
        self.placed = []

    # stimulus layout

    def stream(self, c, shift, symbols, lead=0):
        self.streams[c] = (shift, max(0, shift - lead), shift + 2048 * symbols)

    def cycle(self, c, symbol, minislot=0, position=0):
        shift = self.streams[c][0]
        return slot_cycle(shift + 2048 * symbol + 8 * minislot + position) + c

    def records_between(self, low, high):
        count = 0
        for c, (shift, _, end) in self.streams.items():
            count += sum(1 for j in range(shift + 7, end, 8) if low <= slot_cycle(j) + c <= high)
        return count

    def after_traffic(self):
        return max([slot_cycle(end) for _, _, end in self.streams.values()] + [t for t, *_ in self.placed]) + 1000

    # APB script

    def op(self, kind, address=0, data=0, when=0, mask=ALL):
        op = {"kind": kind, "address": address, "data": data, "when": when, "mask": mask}
        self.ops.append(op)
        return op

    def write(self, address, data, when=0):
        return self.op(WRITE, address, data, when)

    def read(self, address, when=0, mask=ALL, partial=False):
        op = self.op(READ, address, 0, when, mask)
        op["partial"] = partial
        return op

    def exact(self, kind, address, q, records, data=0):
        # The setup phase is sampled at the pclk edge just before cycle q, which
        # the testbench sees in cycle q - 2. The access takes effect after the
        # records taken before order_point and before those taken after it.
        point = order_point({t - q for t in records})
        if point is None:
            raise usrx.ModelError(f"{self.name}: access at {q} has records whose order is free")
        op = self.op(kind, address, data, q - 2)
        op["exact"] = q + point
        return op

    def user(self, u, order_a, scale_a, order_b=None, scale_b=None, slope=(0, 0), frequency=0,
             stable=True, quiet=False, extreme=False, when=0):
        rng = self.rng
        profile = {
            "slope": slope, "frequency": frequency, "power": rng.randint(0, 4000),
            "noise": rng.randint(0, 40) if quiet else rng.randint(0, 3000),
            "order_a": order_a, "scale_a": scale_a,
            "order_b": rng.randint(1, 12) if order_b is None else order_b,
            "scale_b": rng.randint(1, 255) if scale_b is None else scale_b,
            "spare": rng.getrandbits(30), "stable": stable, "extreme": extreme,
        }
        self.profiles[u] = profile
        value = pack_user(profile)
        for w in range(4):
            self.write(0x8000 + 16 * u + 4 * w, value >> (32 * w) & ALL, when)
        return profile

    def user_word(self, u, word):
        return pack_user(self.profiles[u]) >> (32 * word) & ALL

    def map(self, c, codes, when=0, words=range(64)):
        for j in words:
            data = sum(codes[4 * j + b] << (8 * b) for b in range(4))
            self.write(0x1000 + 0x100 * c + 4 * j, data, when)

    def read_user(self, u, when, partial=False):
        for w in range(4):
            self.read(0x8000 + 16 * u + 4 * w, when, partial=partial)

    def read_entry(self, c, m, when):
        self.read(0x4000 + 8 * (c * 256 + m), when)
        self.read(0x4004 + 8 * (c * 256 + m), when)

    # channel truth and word planning

    def channel_truth(self, c, m, symbol):
        key = (c, m)
        if key not in self.truth:
            base = self.truth.setdefault(("base", c), (self.rng.uniform(600, 1300),
                                                       self.rng.uniform(-math.pi, math.pi),
                                                       self.rng.uniform(-0.05, 0.05)))
            amplitude, phase, delay = base
            self.truth[key] = [cmath.rect(amplitude * self.rng.uniform(0.9, 1.1), phase + delay * m), symbol]
        value, seen = self.truth[key]
        while seen < symbol:
            value *= cmath.rect(self.rng.uniform(0.98, 1.02), self.rng.uniform(-0.02, 0.02))
            seen += 1
        self.truth[key] = [value, seen]
        return value

    def plan_word(self, t, c, k0, symbol):
        model = self.model
        rng = self.rng
        model.advance(t, c)
        m = k0 >> 3
        index = model.next_index(c, k0)
        code = None
        if index is not None:
            entry = model.est[c * 256 + m]
            code = model.maps[c][m] if index == 0 else entry.get("code")
        est_shift, user_shift, _ = model.settings()
        truth = self.channel_truth(c, m, symbol)

        if code is None or code > usrx.USER_LAST:
            meas = (int(truth.real), int(truth.imag))
            slope = (rng.randint(-60, 60), rng.randint(-60, 60))
            word = self.realize_pilots(k0, meas, slope)
            for p in (1, 2, 3, 5, 6, 7):
                word[p] = (rng.randint(-20000, 20000), rng.randint(-20000, 20000))
            return word

        profile = self.profiles[code]
        user = model.user[code]
        first = index == 0
        window = 1 << user_shift
        if profile["stable"]:
            base = profile["slope"]
            slope = (base[0] + rng.randrange(window), base[1] + rng.randrange(window))
        else:
            slope = (rng.randint(-300, 300), rng.randint(-300, 300))
        if first:
            meas = (int(truth.real), int(truth.imag))
            est = meas
        else:
            old = (entry.get("est_i"), entry.get("est_q"))
            if profile["stable"]:
                meas = self.steer_meas(old, profile["frequency"], user_shift)
            else:
                meas = (int(truth.real), int(truth.imag))
            est = (old[0] + ((meas[0] - old[0]) >> est_shift), old[1] + ((meas[1] - old[1]) >> est_shift))
        if profile["extreme"] and rng.random() < 0.5:
            meas = (rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
            slope = (0, 0)
        word = self.realize_pilots(k0, meas, slope)

        user_slope = (user.get("slope_i"), user.get("slope_q"))
        frequency = user.get("frequency")
        select = (model.order_select[code >> 5] >> (code & 31) & 1) if first else entry.get("select")
        order = max(1, min(12, user.get("order_b" if select else "order_a")))
        for p in (1, 2, 3, 5, 6, 7):
            hr = usrx.interpolate(p, est, user_slope, frequency)
            x = complex(self.level(rng, (order + 1) // 2), self.level(rng, order // 2))
            y = 16 * x * complex(*hr)
            sigma = self.noise * abs(complex(*hr)) * 16
            if profile["extreme"] and rng.random() < 0.4 or rng.random() < self.extreme_data:
                word[p] = (rng.choice((-32768, 32767, 0)), rng.choice((-32768, 32767, 1)))
            else:
                word[p] = (clamp16(y.real + rng.gauss(0, sigma)), clamp16(y.imag + rng.gauss(0, sigma)))
        return word

    @staticmethod
    def level(rng, bits):
        if bits == 0:
            return 0.0
        return (2 * rng.randrange(1 << bits) + 1 - (1 << bits)) / (1 << bits)

    def realize_pilots(self, k0, meas, slope):
        word = [None] * 8
        offsets = (self.rng.randrange(16), self.rng.randrange(16))
        for position, sign_of_slope in ((0, -1), (4, 1)):
            h = []
            for axis in range(2):
                r = offsets[axis]
                value = 16 * meas[axis] + sign_of_slope * 16 * slope[axis] + r
                if meas[axis] in (-2048, 2047) and slope[axis] == 0:
                    value = -32768 if meas[axis] < 0 else 32767
                h.append(value)
            sign = usrx.pilot_sign(k0 + position)
            y = (sign * h[0], sign * h[1])
            if not all(-32768 <= v <= 32767 for v in y):
                y = (max(-32768, min(32767, y[0])), max(-32768, min(32767, y[1])))
            word[position] = y
        return word

    def steer_meas(self, old, frequency, user_shift):
        # Aim the cross product at the middle of the frequency blend's dead zone, so that
        # the user's frequency never moves and every lookup sees the same value.
        low = frequency * 1024
        high = (frequency + (1 << user_shift)) * 1024
        target = (low + high) // 2
        normal = (-old[1], old[0])
        norm2 = old[0] ** 2 + old[1] ** 2
        scale = self.rng.uniform(0.99, 1.01)
        base = (old[0] * scale, old[1] * scale)
        cross = base[0] * normal[0] + base[1] * normal[1]
        step = (target - cross) / norm2
        guess = (int(round(base[0] + step * normal[0])), int(round(base[1] + step * normal[1])))
        best = None
        for di in range(-4, 5):
            for dq in range(-4, 5):
                meas = (guess[0] + di, guess[1] + dq)
                if not all(-2048 <= v <= 2047 for v in meas):
                    continue
                f = usrx.sat((meas[1] * old[0] - meas[0] * old[1]) >> 10, 16)
                if frequency <= f < frequency + (1 << user_shift):
                    cost = di * di + dq * dq
                    if best is None or cost < best[0]:
                        best = (cost, meas)
        if best is None:
            raise usrx.ModelError(f"no measurement keeps frequency {frequency} still from {old}")
        return best[1]

    # run

    def windows(self):
        low = high = -1
        for op in self.ops:
            when = op["when"]
            if when == 0:
                op["window"] = (-1, -1)
                continue
            if "exact" in op:
                low = high = op["exact"]
            elif op["kind"] == WAIT_CORE:
                release = self.core_reset[0] + self.core_reset[1]
                low, high = max(low, release), max(high, release) + PCLK
            elif op["kind"] == WAIT_APB:
                release = self.apb_reset[0] + PCLK * (self.apb_reset[1] + 1)
                low, high = max(low, release), max(high, release) + PCLK
            elif op["kind"] == WAIT:
                low, high = max(low, when), max(high, when) + PCLK
            else:
                low = max(when, low + OP_MIN)
                high = max(when, high) + OP_MAX
            op["window"] = (low, high)
            self.check_resets(op)

    def check_resets(self, op):
        low, high = op["window"]
        if op["kind"] in (WAIT, WAIT_CORE, WAIT_APB):
            return
        if self.core_reset:
            x, length = self.core_reset
            inside = x + 2 <= low and high <= x + length
            meets = low <= x + length + 30 and high >= x
            if op["kind"] in (READ_ERROR, WRITE_ERROR) and not inside:
                raise usrx.ModelError(f"{self.name}: op at {low}..{high} is not inside the core reset")
            if op["kind"] not in (READ_ERROR, WRITE_ERROR, READ_EITHER) and meets:
                raise usrx.ModelError(f"{self.name}: op at {low}..{high} meets the core reset")
        if self.apb_reset and not op.get("cut"):
            y, length = self.apb_reset
            if low <= y + PCLK * (length + 1) and high >= y - PCLK:
                raise usrx.ModelError(f"{self.name}: op at {low}..{high} meets the APB reset")

    def apply(self, op):
        model = self.model
        window = op["window"]
        kind = op["kind"]
        if kind == WRITE:
            model.apb_write(window, op["address"], op["data"])
        elif kind in (READ, READ_EITHER):
            if op.get("partial"):
                op["mask"] &= model.known_mask(op["address"])
            op["data"] = model.apb_read(window, op["address"], op["mask"])

    def run(self):
        self.windows()
        events = []
        for op in self.ops:
            if op["when"] == 0:
                self.apply(op)
            elif op["kind"] in (WRITE, READ, READ_EITHER):
                events.append((op["window"][0], 0, "op", op))
        if self.core_reset:
            events.append((self.core_reset[0] + 2, 1, "reset", None))
        for c, (shift, start, end) in self.streams.items():
            for j in range(start, end):
                events.append((slot_cycle(j) + c, 2, "subcarrier", (c, (j - shift) % 2048, (j - shift) // 2048)))
        for t, c, k, symbol in self.placed:
            events.append((t, 2, "subcarrier", (c, k, symbol)))
        events.sort(key=lambda e: (e[0], e[1]))

        plans = {}
        for t, _, kind, payload in events:
            if kind == "op":
                self.apply(payload)
            elif kind == "reset":
                self.model.core_reset(self.core_reset[0])
            else:
                c, k, symbol = payload
                if k & 7 == 0:
                    plans[c] = (k >> 3, self.plan_word(t, c, k, symbol))
                elif plans.get(c, (None,))[0] != k >> 3:
                    plans[c] = (k >> 3, [(self.rng.randint(-9000, 9000), self.rng.randint(-9000, 9000))] * 8)
                i, q = plans[c][1][k & 7]
                self.fft.append((t, c, k, i, q))
                self.model.subcarrier(t, c, k, i, q)
        last_op = max([op["window"][1] for op in self.ops] + [0])
        last_input = max(t for t, *_ in self.fft)
        self.end = max(last_op, last_input) + 4000
        self.model.finish(self.end)

    # files

    def phases(self):
        rises = []
        level = self.startup_div_sync
        for t, new in self.div_sync:
            if new and not level:
                rises.append(t)
            level = new
        resets = []
        if self.core_reset:
            x, length = self.core_reset
            release = x + length
            rises = [t for t in rises if not x - 8 <= t <= release + 1]
            if self.div_sync_level(release + 2):
                rises.append(release + 2)
            resets.append((x, release))
        return usrx.divider_phases(self.end, rises, resets)

    def div_sync_level(self, t):
        level = self.startup_div_sync
        for when, new in self.div_sync:
            if when <= t:
                level = new
        return level

    def save(self):
        folder = os.path.join(ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            os.remove(os.path.join(folder, old))

        def dump(name, width, words):
            digits = (width + 3) // 4
            # An empty file upsets $readmemh, so an unused file holds one zero word.
            with open(os.path.join(folder, name), "w") as handle:
                for word in words or [0]:
                    handle.write(f"{word:0{digits}x}\n")
            return len(words)

        cycles = [t for t, *_ in self.fft]
        assert len(set(cycles)) == len(cycles) and cycles == sorted(cycles)
        fft = [t << 48 | 1 << 46 | c << 43 | k << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF)
               for t, c, k, i, q in self.fft]
        apb = [op["when"] << 96 | op["kind"] << 92 | op["address"] << 76 | (op["data"] & ALL) << 44 | op["mask"] << 12
               | ("exact" in op) << 11 for op in self.ops]
        beats = []
        for c in range(usrx.CHANNELS):
            for b in self.model.beats[c]:
                beats.append(c << 285 | b["symbol"] << 269 | b["minislot"] << 261 | b["beat"] << 260
                             | b["user"] << 252 | b["first"] << 251 | b["last"] << 250 | b["lanes"] << 247
                             | b["epoch"] << 244 | b["error"] << 243 | b["optional"] << 242 | b["data"])
        sizes = [
            dump("fft.hex", 80, fft),
            dump("apb.hex", 128, apb),
            dump("beats.hex", 288, beats),
            dump("div_sync.hex", 32, [new << 31 | t for t, new in self.div_sync]),
        ]
        phases = self.phases() if self.check_phases else []
        sizes.append(dump("phase.hex", 4, phases))
        sizes.append(dump("ready.hex", 32, [level << 31 | length for level, length in self.ready]))
        x, length = self.core_reset or (0, 0)
        y, apb_length = self.apb_reset or (0, 0)
        startup = []
        if self.check_phases:
            startup = usrx.divider_phases(16, [2] if self.startup_div_sync else [], [(-10, 0)])
        sizes += [x, length, y, apb_length, self.window[0], self.window[1], self.startup_div_sync]
        sizes.append(dump("startup_phase.hex", 4, startup))
        sizes += [self.end, self.losses]
        dump("sizes.hex", 32, sizes)
        return {"fft": len(fft), "apb": len(apb), "beats": len(beats), "phase": len(phases),
                "ready": len(self.ready), "div_sync": len(self.div_sync), "end": self.end}


def common_start(case, channels, frame_length, control=usrx.CONTROL_RESET):
    case.write(0x0004, control)
    for c in channels:
        case.write(0x0010 + 4 * c, frame_length - 1)


def arm(case, channels, when=0):
    return case.write(0x0008, sum(1 << c for c in channels), when)


def end_reads(case, when, users, entries, partial=False):
    for u in users:
        case.read_user(u, when, partial)
    for c, m in entries:
        case.read_entry(c, m, when)


def order_point(offsets):
    """Offset from Q of the first edge after which records follow a table access.

    Records taken at Q and in an unbroken run after it come before the access, and
    records after the first edge without one come after it. None where a record's
    order is free (none taken at Q, one at Q+1).
    """
    point = 1
    while point in offsets:
        point += 1
    if 0 not in offsets and point > 1:
        return None
    return point


# Table accesses against records at the edges of the order rule: offset from Q and
# role of each record, a and b for the user that the access names, f for any minislot
ORDER_PATTERNS = [
    (WRITE, ((0, "a"), (2, "b"))),
    (WRITE, ((0, "f"), (1, "f"), (2, "a"), (4, "b"))),
    (WRITE, ((0, "a"), (1, "f"), (2, "f"), (3, "f"), (5, "b"))),
    (WRITE, ((0, "f"), (1, "f"), (2, "f"), (3, "f"), (4, "f"), (5, "a"), (7, "b"))),
    (WRITE, ((-1, "a"), (2, "b"))),
    (WRITE, ((0, "a"), (3, "b"))),
    (READ, ((0, "a"), (2, "b"))),
    (READ, ((0, "f"), (1, "a"), (3, "b"))),
]


def order_trials(case, codes, users, symbol, start, rng, spacing=1500):
    busy = set()
    last = {c: case.cycle(c, symbol - 1, 255, 7) for c in codes}
    next_k = {c: 0 for c in codes}

    def skip(c, u):
        m = next_k[c] >> 3
        for count in range(6):
            if m + count < 256 and codes[c][m + count] == u:
                return count
        return None

    for n in range(4 * len(ORDER_PATTERNS)):
        sweep = n // len(ORDER_PATTERNS)
        kind, pattern = ORDER_PATTERNS[n % len(ORDER_PATTERNS)]
        q = start + spacing * n + 10 * sweep
        subjects = [offset for offset, role in pattern if role != "f"]
        fillers = [offset for offset, role in pattern if role == "f"]

        # user whose minislots come up soonest on enough channels
        best = None
        for u in users:
            ready = sorted((skip(c, u), rng.random(), c) for c in codes if skip(c, u) is not None)
            if len(ready) >= len(subjects):
                cost = sum(count for count, _, _ in ready[:len(subjects)])
                if best is None or cost < best[0]:
                    best = (cost, u, ready[:len(subjects)])
        if best is None:
            raise usrx.ModelError(f"{case.name}: no user for the order trial at {q}")
        _, u, chosen = best
        taken = [c for _, _, c in chosen]
        spare = [c for c in codes if c not in taken]
        rng.shuffle(spare)
        parts = [(c, offset, count) for (count, _, c), offset in zip(chosen, subjects)]
        parts += [(c, offset, 0) for c, offset in zip(spare, fillers)]

        # last subcarriers at their offsets, the rest of each word and any skipped
        # minislots before them, at least eight cycles apart per channel
        for c, offset, count in parts:
            busy.add(q + offset)
        records = []
        for c, offset, count in parts:
            k = next_k[c] + 8 * count + 7
            t = q + offset
            case.placed.append((t, c, k, symbol))
            records.append(t)
            for earlier in range(k - 1, next_k[c] - 1, -1):
                t -= 8
                while t in busy:
                    t -= 1
                busy.add(t)
                case.placed.append((t, c, earlier, symbol))
                if earlier & 7 == 7:
                    records.append(t)
            assert t >= last[c] + 8, (q, c)
            last[c] = q + offset
            next_k[c] = k + 1
            assert next_k[c] < 2048

        address = 0x8000 + 16 * u + 4
        near = [t for t in records if q - 16 <= t <= q + 16]
        if kind == WRITE:
            frequency = case.profiles[u]["frequency"] >> 6 & 0x3FF
            data = frequency | rng.randint(20000, 60000) << 10 | rng.getrandbits(6) << 26
            case.exact(WRITE, address, q, near, data)
            case.read(address, q + 150)
        else:
            case.exact(READ, address, q, near)


def burst(case, channels, start, symbols, first_symbol=0, step=None):
    """Places whole symbols from cycle start, the channels in turn, and returns the cycle after them."""
    for c in channels:
        for j in range(2048 * symbols):
            t = start + (step * j if step else slot_cycle(j)) + c
            case.placed.append((t, c, j % 2048, first_symbol + j // 2048))
    return start + (step * 2048 * symbols if step else slot_cycle(2048 * symbols))


def orders_and_scales(rng, count):
    pairs = []
    for _ in range(count):
        order = rng.randint(1, 12)
        pairs.append((order, max(1, rng.randint(1, 3) << ((order + 1) // 2) >> 2)))
    return pairs


# tests

def workload():
    case = Case("workload", 101)
    rng = case.rng
    channels = range(8)
    case.noise = 0.02
    long_frames = (0, 5)
    common_start(case, [c for c in channels if c not in long_frames], 3)
    for c in long_frames:
        case.write(0x0010 + 4 * c, 8)
    users = list(range(12))
    for u in users:
        order = u + 1
        case.user(u, order, max(1, rng.randint(2, 6) << ((order + 1) // 2) >> 3), slope=(rng.randint(-40, 40), rng.randint(-40, 40)),
                  frequency=rng.randint(-150, 150))
    frame0 = {}
    for c in channels:
        case.stream(c, 0, 10)
        frame0[c] = random_runs(rng, users)
        case.map(c, frame0[c])
    arm(case, channels)
    case.window = (10000, 190000)

    # next frame's maps of the nine-symbol channels, which start at symbol 9
    for c in long_frames:
        codes = random_runs(rng, users)
        changed = [j for j in range(64) if codes[4 * j:4 * j + 4] != frame0[c][4 * j:4 * j + 4]]
        case.map(c, codes, when=case.cycle(c, 2, 10), words=changed)

    # map read-back on every channel, during the first symbol of the three-symbol frames
    for c in channels:
        for j in (c, 63 - 5 * c):
            case.read(0x1000 + 0x100 * c + 4 * j, case.cycle(1, 3, 20))

    # symbol index in frame around the boundary of the long frames
    for symbol in (8, 9):
        for c in long_frames:
            case.read(0x0030 + 4 * c, case.cycle(c, symbol, 100), 0xFF00FFFF)

    end = case.after_traffic()
    end_reads(case, end, users[:4], [(0, 0), (3, 100), (7, 255)])
    case.read(0x0008, end)
    case.read(0x0030 + 4 * 5, end, 0xFF00FFFF)
    return case


def core_reset():
    case = Case("core_reset", 202)
    rng = case.rng
    case.noise = 0.03
    case.check_phases = True
    common_start(case, (0, 5), 2)
    users = [20, 21, 22, 23]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 4)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-100, 100))
    case.stream(0, 0, 3)
    case.stream(5, 1434, 2, lead=1434)
    case.map(0, random_runs(rng, users[:2] + [255]))
    case.map(5, random_runs(rng, users[2:], 4, 30))
    arm(case, (0, 5))
    case.read(0x4000 + 8 * 10, 15000)

    x = 25000
    case.core_reset = (x, 400)
    case.div_sync = [(21001, 1), (27000, 0)]
    case.op(READ_ERROR, 0x0004, when=x + 40)
    case.op(WAIT_CORE, when=x + 1)
    case.op(READ_EITHER, 0x0004, when=x + 1)
    case.read(0x0004, x + 1)
    case.read(0x0008, x + 1)
    case.read(0x0010, x + 1)
    case.write(0x0004, 0x231, x + 1)
    case.write(0x0010, 1, x + 1)
    case.write(0x0024, 1, x + 1)
    case.write(0x0080, 1 << 21, x + 1)
    for u in users:
        profile = case.profiles[u]
        for w in range(4):
            case.write(0x8000 + 16 * u + 4 * w, pack_user(profile) >> (32 * w) & ALL, x + 1)
    case.read(0x1000 + 4 * 7, x + 1)
    arm(case, (0, 5), 31500)
    end_reads(case, case.after_traffic(), [20, 22], [(0, 30), (5, 200)])
    return case


def apb_reset():
    case = Case("apb_reset", 303)
    rng = case.rng
    case.noise = 0.03
    common_start(case, (2, 3), 2)
    users = [30, 31, 32]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 3)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-80, 80))
    case.stream(2, 0, 3)
    case.stream(3, 512, 3, lead=512)
    case.map(2, random_runs(rng, users))
    case.map(3, random_runs(rng, users + [255]))
    arm(case, (2, 3))
    case.check_phases = True
    case.read(0x0004, 23000)
    case.read(0x0008, 23000)

    # A div_sync rise every other cycle holds the divider, so the operation queue stops
    # draining and fills with records and lookups. The user write then still waits for
    # room when presetn cuts it short and the next write reaches the core.
    held = 30010
    start, stop = held - 210, held + 110

    # enough records to close the queue to the write, too few to fill its 16 entries
    before = case.records_between(start + 8, held)
    during = case.records_between(start - 10, stop + 20)
    if before < 5 or during > 9:
        raise usrx.ModelError(f"apb_reset: {before} records before the held write, {during} in the hold")
    case.div_sync = [(t + step, level) for t in range(start, stop, 2) for step, level in ((0, 1), (1, 0))]
    held_write = case.write(0x8000 + 16 * 36 + 4, 0x3C5A9617, held)
    held_write["cut"] = True

    y = held + 25
    case.apb_reset = (y, 4)
    case.op(WAIT_APB, when=y + 1)
    case.write(0x0090, 0xA5A5A5A5, y + 1)
    case.read(0x0090, y + 1)
    case.read(0x8000 + 16 * 36 + 4, y + 1)
    case.read(0x0000, y + 1)
    case.read(0x0004, y + 1)
    case.read(0x0030 + 4 * 3, 36000, 0xFF00FFFF)
    end_reads(case, case.after_traffic(), users, [(2, 5), (3, 77)])
    return case


def div_sync():
    case = Case("div_sync", 404)
    rng = case.rng
    case.noise = 0.03
    case.check_phases = True
    case.startup_div_sync = 1
    common_start(case, (1, 6), 2)
    users = [40, 41, 42]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 3)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-80, 80))
    case.stream(1, 0, 2)
    case.stream(6, 300, 2, lead=300)
    case.map(1, random_runs(rng, users))
    case.map(6, random_runs(rng, users))
    arm(case, (1, 6))
    case.div_sync = [
        (50, 0),
        (1001, 1), (4000, 0),
        (8001, 1), (8010, 0),
        (12002, 1), (12004, 0), (12007, 1), (12020, 0),
        (15003, 1), (15004, 0),
        (17000, 1), (17002, 0), (17004, 1), (17006, 0), (17009, 1), (17100, 0),
        (23330, 1), (23335, 0),
        (30002, 1), (39000, 0),
    ]
    end_reads(case, case.after_traffic(), users, [(1, 1), (6, 254)])
    return case


def overflow():
    case = Case("overflow", 505, lookup_window=40000)
    rng = case.rng
    case.noise = 0.03
    channels = (0, 1, 2, 3)
    common_start(case, channels, 2)
    users = [50, 51, 52, 53, 54]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 5)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-80, 80))
    for c in channels:
        case.stream(c, 0, 3)
        case.map(c, random_runs(rng, users, 3, 60))
    arm(case, channels)
    case.losses = 1
    ready = [(1, 2000)]
    t = 2000
    while t < 9000:
        low, high = rng.randint(0, 400), rng.randint(1, 800)
        ready += [(0, low), (1, high)]
        t += low + high
    ready.append((1, 12000 - t))
    ready.append((0, 25000))
    t = 37000
    ready.append((1, 5000))
    t += 5000
    while t < 58000:
        low, high = rng.randint(0, 400), rng.randint(1, 800)
        ready += [(0, low), (1, high)]
        t += low + high
    case.ready = [(level, length) for level, length in ready if length > 0]
    when = case.after_traffic()
    for c in channels:
        case.op(READ_LOSS_COUNT, 0x0050 + 4 * c, c, when, 0xFFFF)
    case.op(READ_LOSS_STATUS, 0x000C, 0, when, 0xFF)
    case.write(0x000C, 0x0F, when)
    case.read(0x000C, when, 0xFF)
    for c in channels:
        case.read(0x0050 + 4 * c, when, 0xFFFF)
    end_reads(case, when, users[:2], [(1, 3)])
    return case


def alternating():
    case = Case("alternating", 606)
    case.noise = 0.03
    common_start(case, (4, 7), 2)
    a, b, c_ = 60, 61, 62
    case.user(a, 4, 16, slope=(5, -7), frequency=30)
    case.user(b, 6, 40, slope=(-12, 3), frequency=-45)
    case.user(c_, 2, 6, slope=(0, 0), frequency=0)
    case.stream(4, 0, 2)
    case.stream(7, 777, 2, lead=777)
    codes = [a if m % 2 == 0 else b for m in range(128)]
    codes += [a] * 5 + [255] + [a] * 5 + [b] * 3 + [255] * 2 + [b] * 4 + [c_] * 20 + [a, 255, a] + [b] * 30
    codes += [255] * (256 - len(codes))
    case.map(4, codes)
    case.map(7, [(a, b, c_)[m % 3] if m < 200 else (a if m % 2 else 255) for m in range(256)])
    arm(case, (4, 7))
    end_reads(case, case.after_traffic(), [a, b, c_], [(4, 0), (4, 131), (7, 253)])
    return case


def map_rewrite():
    case = Case("map_rewrite", 707)
    rng = case.rng
    case.noise = 0.03
    common_start(case, (0, 3), 2)
    users = [70, 71, 72, 73]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 4)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-60, 60),
                  quiet=True)
    case.user(74, 2, 6, order_b=3, scale_b=9, slope=(3, 4), frequency=20, quiet=True)
    case.stream(0, 0, 3)
    case.stream(3, 1000, 3, lead=1000)
    frame0 = {0: random_runs(rng, users + [74]), 3: random_runs(rng, [74, 70, 255], 2, 20)}
    for c in (0, 3):
        case.map(c, frame0[c])
    arm(case, (0, 3))

    # frame 1 maps, rewritten during frame 0
    frame1 = {}
    for c in (0, 3):
        codes = list(frame0[c])
        for j in sorted(rng.sample(range(64), 16)):
            for b in range(4):
                codes[4 * j + b] = rng.choice(users + [74, 255])
        frame1[c] = codes
    early = [j for j in range(0, 40) if frame1[0][4 * j:4 * j + 4] != frame0[0][4 * j:4 * j + 4]]
    for j in early:
        case.map(0, frame1[0], when=case.cycle(0, 0, 4 * j + 7), words=[j])
    late = [j for j in range(40, 64) if frame1[0][4 * j:4 * j + 4] != frame0[0][4 * j:4 * j + 4]]
    case.map(0, frame1[0], when=case.cycle(0, 1, 10), words=late)
    changed = [j for j in range(64) if frame1[3][4 * j:4 * j + 4] != frame0[3][4 * j:4 * j + 4]]
    case.map(3, frame1[3], when=case.cycle(3, 1, 20), words=changed)

    # order change through the set select
    case.profiles[74].update(order_b=8, scale_b=60)
    case.write(0x8000 + 16 * 74 + 8, case.user_word(74, 2), case.cycle(0, 1, 120))
    case.write(0x0080 + 4 * (74 >> 5), 1 << (74 & 31), case.cycle(0, 1, 140))
    case.read(0x8000 + 16 * 74 + 8, case.cycle(0, 1, 150), 0xFFFFFC00)
    end_reads(case, case.after_traffic(), [70, 74], [(0, 0), (3, 17)])
    return case


def ranging():
    case = Case("ranging", 808)
    rng = case.rng
    case.noise = 0.03
    common_start(case, (1, 4), 2, control=0x132)
    users = [80, 81, 82]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 3)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-60, 60))
    case.stream(1, 0, 3)
    case.stream(4, 600, 3, lead=600)
    case.map(1, runs((80, 40), (81, 8), (82, 92), (255, 60), (82, 56)))
    probes = list(range(20, 26)) + list(range(40, 44))
    case.map(4, runs((81, 20), (254, 6), (80, 14), (254, 4), (82, 26), (255, 60), (80, 126)))
    for m in probes:
        case.write(0x4000 + 8 * (4 * 256 + m), 0x80000000)
        case.write(0x4004 + 8 * (4 * 256 + m), 0x7F)
    arm(case, (1, 4))

    # probe_log2 1: two probe symbols on channel 4, read once complete
    for m in probes:
        case.read_entry(4, m, case.cycle(4, 1, 50))

    # CONTROL changes only while both channels are disarmed and the bus is idle
    stop = case.cycle(1, 1, 160)
    case.write(0x0008, (1 << 9) | (1 << 12), stop)
    case.read(0x0008, stop + 3000)
    case.write(0x0004, 0x332, stop + 3000)
    case.map(1, runs((80, 40), (254, 8), (82, 152), (254, 4), (80, 52)), when=stop + 3000, words=[10, 11, 50])
    arm(case, (1, 4), stop + 4000)

    # probe_log2 3: channel 1 starts eight-symbol ranging after re-arming
    for m in list(range(40, 48)) + list(range(200, 204)):
        case.read_entry(1, m, case.cycle(1, 2, 220))
    for m in (20, 25, 43):
        case.read_entry(4, m, case.after_traffic())
    end_reads(case, case.after_traffic(), users, [(1, 0)])
    return case


def orders():
    case = Case("orders", 909)
    rng = case.rng
    case.noise = 0.05
    case.extreme_data = 0.02
    common_start(case, (2, 5), 2)
    users = list(range(100, 116))
    for u in users:
        order = u - 100
        scale = (0, 1, 255, 3, 17, 40, 64, 90, 128, 160, 200, 230, 250, 255, 7, 120)[order]
        case.user(u, order, scale, slope=(rng.randint(-60, 60), rng.randint(-60, 60)), frequency=rng.randint(-200, 200))
    extremes = {120: ((-4096, 4095), -32768), 121: ((4095, -4096), 32767), 122: ((-4096, -4096), 16384),
                123: ((2000, -2000), -20000)}
    for u, (slope, frequency) in extremes.items():
        case.user(u, 12 if u != 123 else 7, 255, slope=slope, frequency=frequency, stable=False, extreme=True)
    case.stream(2, 0, 2)
    case.stream(5, 1200, 2, lead=1200)
    for c in (2, 5):
        codes = random_runs(rng, users, 2, 14)
        for i, u in enumerate(extremes):
            m = 30 + 60 * i + (c == 5) * 10
            codes[m - 1] = 255
            codes[m] = u
            codes[m + 1] = 255
        case.map(c, codes)
    arm(case, (2, 5))

    # extreme estimates written between symbols
    for i, u in enumerate(extremes):
        m = 30 + 60 * i
        est = ((-4096 & 0x1FFF) | (4095 & 0x1FFF) << 13) if i % 2 == 0 else (4095 | (-4096 & 0x1FFF) << 13)
        low = est | 1 << 26 | 1 << 29 | (u & 1) << 31
        case.write(0x4000 + 8 * (2 * 256 + m), low, case.cycle(2, 0, m + 60))
    end_reads(case, case.after_traffic(), [100, 107, 112, 120, 121], [(2, 30), (2, 90), (5, 40)])
    return case


def apb_tables():
    case = Case("apb_tables", 1010)
    rng = case.rng
    case.noise = 0.03
    common_start(case, (0, 1), 2)
    busy, lone0, lone1 = 90, 91, 92
    case.user(busy, 5, 30, order_b=9, scale_b=100, slope=(7, -3), frequency=25, quiet=True)
    case.user(lone0, 4, 20, slope=(40, -20), frequency=100, stable=False)
    case.user(lone1, 6, 50, slope=(-15, 25), frequency=-60, stable=False)
    others = [93, 94, 95]
    for u, (order, scale) in zip(others, orders_and_scales(rng, 3)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-60, 60))
    case.stream(0, 0, 3)
    case.stream(1, 0, 3)
    for c, lone in ((0, lone0), (1, lone1)):
        codes = [busy] * 64 + random_runs(rng, others, 4, 30)[:192]
        codes[149] = 255
        codes[150] = lone
        codes[151] = 255
        case.map(c, codes)
    arm(case, (0, 1))

    # writes that meet the busy user's back-to-back updates
    profile = case.profiles[busy]
    profile["order_b"], profile["scale_b"], profile["spare"] = 11, 180, 0x2AAAAAAA
    case.write(0x8000 + 16 * busy + 12, case.user_word(busy, 3), case.cycle(0, 0, 20))
    case.write(0x8000 + 16 * busy + 8, case.user_word(busy, 2), case.cycle(0, 0, 22))
    case.read(0x8000 + 16 * busy + 8, case.cycle(0, 0, 24), 0xFFFFFC00)
    case.read(0x8000 + 16 * busy + 12, case.cycle(0, 0, 26))
    case.write(0x0080 + 4 * (busy >> 5), 1 << (busy & 31), case.cycle(0, 1, 100))
    case.read(0x0080 + 4 * (busy >> 5), case.cycle(0, 1, 110))

    # writes between symbols of the lone users
    case.write(0x8000 + 16 * lone0, (-300 & 0x1FFF) | (250 & 0x1FFF) << 13 | (1000 & 0x3F) << 26, case.cycle(0, 0, 200))
    case.write(0x8000 + 16 * lone0 + 4, (1000 >> 6 & 0x3FF) | 5000 << 10 | (800 & 0x3F) << 26, case.cycle(0, 0, 210))
    case.read(0x4000 + 8 * 150, case.cycle(0, 0, 220))
    case.write(0x4000 + 8 * (256 + 150), (1500 & 0x1FFF) | (-900 & 0x1FFF) << 13 | 1 << 26 | 1 << 29,
               case.cycle(1, 0, 230))
    case.read(0x4004 + 8 * (256 + 150), case.cycle(1, 0, 235), 0xFFFFFF80)
    case.read(0x4000 + 8 * 10, case.cycle(0, 1, 160))
    case.read(0x4004 + 8 * 10, case.cycle(0, 1, 160))

    # errors and reserved bits
    case.op(READ_ERROR, 0x0100, when=case.cycle(0, 1, 200))
    case.op(WRITE_ERROR, 0x0104, 0x12345678, when=case.cycle(0, 1, 200))
    case.op(READ_ERROR, 0x9000, when=case.cycle(0, 1, 200))
    for address in range(0x0070, 0x0080, 4):
        case.op(READ_ERROR, address, when=case.cycle(0, 1, 200))
    case.op(WRITE_ERROR, 0x0078, 0x0000FFFF, when=case.cycle(0, 1, 200))
    case.read(0x0000, case.cycle(0, 1, 200))
    end_reads(case, case.after_traffic(), [busy, lone0, lone1], [(0, 0), (0, 150), (1, 150), (1, 63)])
    return case


def arming():
    case = Case("arming", 1111)
    rng = case.rng
    case.noise = 0.03
    common_start(case, (3, 6), 3)
    users = [110, 111, 112]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 3)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-60, 60))
    case.stream(3, 820, 3, lead=820)
    case.stream(6, 0, 3)
    case.map(3, runs((111, 20), (110, 160), (112, 60), (255, 16)))
    case.map(6, random_runs(rng, users))
    arm(case, (6,))
    arm(case, (3,), 5000)
    case.read(0x0008, 6000)
    case.read(0x0030 + 4 * 3, case.cycle(3, 0, 100), 0xFF00FFFF)

    # realign channel 3: the next symbol after the re-arm starts a frame
    case.map(3, runs((112, 30), (111, 200), (255, 26)), when=case.cycle(3, 1, 5), words=range(0, 20))
    arm(case, (3,), case.cycle(3, 1, 64) + 30)
    case.read(0x0030 + 4 * 3, case.cycle(3, 2, 100), 0xFF00FFFF)
    case.read(0x0030 + 4 * 6, case.cycle(3, 2, 100), 0xFF00FFFF)
    end_reads(case, case.after_traffic(), [110, 111], [(3, 0), (3, 200), (6, 9)], partial=True)
    return case


def apb_latency():
    case = Case("apb_latency", 1212)
    rng = case.rng
    case.noise = 0.02
    channels = range(8)
    symbols = 3
    common_start(case, channels, 2)
    users = [130, 131, 132, 133]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 4)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-60, 60))
    unused = {}
    used = {}
    codes_of = {}
    for c in channels:
        case.stream(c, 0, symbols)
        codes = random_runs(rng, users + [255], 2, 24)
        case.map(c, codes)
        codes_of[c] = codes
        unused[c] = [m for m in range(256) if codes[m] == 255]
        used[c] = [m for m in range(256) if codes[m] != 255]
    arm(case, channels)

    # Accesses to idle users and unused entries, in groups while all eight channels run.
    # A group starts when the one before it has left the generator's window, so the
    # accesses meet the records at every phase of the minislot period. An estimate
    # access keeps clear of its entry's records by more than the lookup window and
    # its own group's window.
    idle = [200, 201, 202, 203]
    clear = 3000
    when = case.cycle(0, 0, 60)
    stop = case.cycle(0, symbols - 1, 250)
    group = 0
    while when < stop:
        if group % 2 == 0:
            u = idle[group // 2 % 4]
            w = group // 8 % 4
            case.write(0x8000 + 16 * u + 4 * w, rng.getrandbits(32), when)
            case.read(0x8000 + 16 * u + 4 * w, when)
            when += 2 * OP_MAX + 20
        else:
            c = group // 2 % 8
            spare = [m for m in unused[c]
                     if when > case.cycle(c, 0, m, 7) + clear
                     and all(abs(case.cycle(c, s, m, 7) - when) > clear for s in range(symbols))]
            if spare:
                m = rng.choice(spare)
                e = c * 256 + m
                # Bit 31 is the low bit of the code, so it stays set to keep the entry unused.
                case.write(0x4000 + 8 * e, rng.getrandbits(31) | 1 << 31, when)
                case.read(0x4000 + 8 * e, when)
                case.read(0x4004 + 8 * e, when, partial=True)
                when += 3 * OP_MAX + 20
        group += 1

    # Order trials in symbol 3, in four sweeps of the patterns. The divider is
    # moved by one cycle after the second sweep, so that Q meets every divider
    # phase: 0 and 2 in sweeps 0 and 1, 3 and 1 in sweeps 2 and 3.
    start = (case.after_traffic() + 1000) // 20 * 20 + 20
    spacing = 1500
    rise = start + 16 * spacing - spacing // 2
    rise += (1 - rise) % 4
    case.div_sync = [(rise, 1), (rise + 20, 0)]
    order_trials(case, codes_of, users, symbols, start, random.Random(1213), spacing)

    end_reads(case, case.after_traffic(), users[:2], [(0, used[0][0]), (7, used[7][-1])])
    return case


def channel_status():
    case = Case("channel_status", 1313)
    rng = case.rng
    case.noise = 0.03
    channel = 2
    common_start(case, (channel,), 2)
    users = [140, 141, 142]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 3)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-80, 80))
    case.map(channel, random_runs(rng, users + [255]))
    arm(case, (channel,))

    # one subcarrier every eight cycles, and a gap after every symbol's last word
    status = 0x0030 + 4 * channel
    start = 2000
    for symbol in range(2):
        end = burst(case, (channel,), start, 1, symbol, step=8)
        case.read(status, end + 1500)
        case.read(status, end + 2500)
        start = end + 4000
    end_reads(case, case.after_traffic(), users[:1], [(channel, 0)])
    return case


def llr_drain():
    case = Case("llr_drain", 1414, lookup_window=40000)
    rng = case.rng
    case.noise = 0.02
    channels = range(8)
    common_start(case, channels, 2)
    users = list(range(150, 156))
    for u in users:
        case.user(u, 12, rng.randint(1, 3) << 4, slope=(rng.randint(-30, 30), rng.randint(-30, 30)),
                  frequency=rng.randint(-80, 80))
    for c in channels:
        case.stream(c, 0, 2)
        case.map(c, random_runs(rng, users, 2, 30))
    arm(case, channels)

    # A stall just inside the overwrite slack leaves a backlog of almost a symbol.
    # The decoders then take 84% of clk_qtr cycles, which drains it at one beat per
    # clk_qtr cycle and lets it grow at less than 98% of that.
    ready = [(1, 2000), (0, 19400)]
    t = 21400
    while t < case.after_traffic() - 1000:
        ready += [(1, 210), (0, 40)]
        t += 250
    case.ready = ready

    # all waiting beats leave once the input has stopped
    case.op(WAIT, when=case.after_traffic() + 16000)
    end_reads(case, case.after_traffic() + 16000, users[:2], [(0, 0), (7, 255)])
    return case


def rearm_loss(name="rearm_loss", trials=((2, 36), (4, 8), (0, 45), (5, 51), (6, 58), (3, 64), (7, 69), (1, 32))):
    case = Case(name, 1515, lookup_window=40000, optional_lag=23000)
    rng = case.rng
    case.noise = 0.02
    channels = range(8)
    common_start(case, channels, 2)
    users = [160, 161, 162, 163]
    for u, (order, scale) in zip(users, orders_and_scales(rng, 4)):
        case.user(u, order, scale, slope=(rng.randint(-30, 30), rng.randint(-30, 30)), frequency=rng.randint(-80, 80))

    # Every minislot is a block of its own, so no block is open when a channel is re-armed.
    for c in channels:
        first, second = rng.sample(users, 2)
        case.map(c, [first if m % 2 == 0 else second for m in range(256)])
    arm(case, channels)
    case.losses = 1

    # Each trial holds llr_ready low until every channel is more than a symbol
    # behind, pauses the input, raises llr_ready and re-arms one channel while
    # the others' beats and error beats leave. The ARM write's setup phase ends
    # at the pclk edge just before cycle Q, offset cycles after the rise.
    stall = 21000
    pause = 3000
    ready = []
    pauses = []
    rise = 0
    for c, offset in trials:
        q = (rise + pause + stall + offset + 9) // 10 * 10
        ready += [(1, q - offset - stall - rise), (0, stall)]
        rise = q - offset
        pauses.append(rise - 50)
        arm_write = case.write(0x0008, 1 << c, q - 2)
        arm_write["exact"] = q + 6
        for channel in channels:
            case.op(READ_LOSS_COUNT, 0x0050 + 4 * channel, channel, rise + 1500, 0xFFFF)
        case.op(READ_LOSS_STATUS, 0x000C, 0, rise + 1500, 0xFF)
    case.ready = ready

    # input at the full rate, paused from 50 cycles before each rise
    offset = 0
    j = 0
    end = rise + pause + 2000
    while slot_cycle(j) + offset < end:
        t = slot_cycle(j) + offset
        if pauses and t + 7 >= pauses[0]:
            offset += pause
            pauses.pop(0)
            continue
        for c in channels:
            case.placed.append((t + c, c, j % 2048, j // 2048))
        j += 1
    end_reads(case, case.after_traffic(), users[:2], [(0, 1)])
    return case


TESTS = [workload, core_reset, apb_reset, div_sync, overflow, alternating, map_rewrite, ranging, orders,
         apb_tables, arming, apb_latency, channel_status, llr_drain, rearm_loss]


def main():
    names = sys.argv[1:]
    for build in TESTS:
        if names and build.__name__ not in names:
            continue
        case = build()
        case.run()
        summary = case.save()
        print(build.__name__, " ".join(f"{k}={v}" for k, v in summary.items()))


if __name__ == "__main__":
    main()
