"""Bit-accurate reference model of Attock-USRX, in order of operations per channel."""

CHANNELS = 8
USER_LAST = 253
CODE_PROBE = 254
ID_VALUE = 0x55535258
CONTROL_RESET = 0x00000232

# uncertainty margins in core cycles
OPTIONAL_LAG = 3000
RESET_SETTLE = 200
MAP_READ_MARGIN = 20
ARM_MARGIN = 20


class ModelError(Exception):
    pass


def sat(x, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, x))


def usat16(x):
    return max(0, min(0xFFFF, x))


def wrap(x, width, signed):
    x &= (1 << width) - 1
    if signed and x >> (width - 1):
        x -= 1 << width
    return x


def pilot_sign(k):
    return -1 if bin(k & 0x5A3).count("1") & 1 else 1


# pilot front end

def front_end(k0, y0, k4, y4):
    h0 = (y0[0] * pilot_sign(k0), y0[1] * pilot_sign(k0))
    h4 = (y4[0] * pilot_sign(k4), y4[1] * pilot_sign(k4))
    meas = ((h0[0] + h4[0]) >> 5, (h0[1] + h4[1]) >> 5)
    slope = ((h4[0] - h0[0]) >> 5, (h4[1] - h0[1]) >> 5)
    return meas, slope


# equalizer and demapper

def interpolate(position, est, slope, frequency):
    d = position - 2
    hp_i = est[0] + ((slope[0] * d) >> 2)
    hp_q = est[1] + ((slope[1] * d) >> 2)
    hr_i = sat(hp_i - ((hp_q * frequency) >> 14), 14)
    hr_q = sat(hp_q + ((hp_i * frequency) >> 14), 14)
    return hr_i, hr_q


def equalize(y, position, est, slope, frequency):
    hr_i, hr_q = interpolate(position, est, slope, frequency)
    z_i = y[0] * hr_i + y[1] * hr_q
    z_q = y[1] * hr_i - y[0] * hr_q
    power = hr_i * hr_i + hr_q * hr_q
    return z_i, z_q, power


def axis_llrs(v, t, bits):
    values = [v]
    for j in range(1, bits):
        values.append((t >> j) - abs(values[j - 1]))
    return values


def demap(z_i, z_q, power, order, scale):
    m = max(1, min(12, order))
    v_i = (z_i * scale) >> 20
    v_q = (z_q * scale) >> 20
    t = (power * scale) >> 16
    axes = (axis_llrs(v_i, t, (m + 1) // 2), axis_llrs(v_q, t, m // 2))
    slots = []
    for s in range(12):
        if s < m:
            slots.append(max(-15, min(15, axes[s & 1][s >> 1])))
        else:
            slots.append(0)
    return slots


def lane_bits(slots):
    lane = 0
    for s, value in enumerate(slots):
        lane |= (value & 0x1F) << (5 * s)
    return lane


# table entries

EST_FIELDS = {
    "est_i": (0, 13, True), "est_q": (13, 13, True), "count": (26, 3, False),
    "last": (29, 1, False), "select": (30, 1, False), "code": (31, 8, False),
}
USER_FIELDS = {
    "slope_i": (0, 13, True), "slope_q": (13, 13, True), "frequency": (26, 16, True),
    "power": (42, 16, False), "noise": (58, 16, False),
    "order_a": (74, 4, False), "scale_a": (78, 8, False),
    "order_b": (86, 4, False), "scale_b": (90, 8, False), "spare": (98, 30, False),
}


def field_mask(fields, *names):
    mask = 0
    for name in names:
        lo, width, _ = fields[name]
        mask |= ((1 << width) - 1) << lo
    return mask


USER_UPDATED = field_mask(USER_FIELDS, "slope_i", "slope_q", "frequency", "power", "noise")
USER_EQUALIZER = field_mask(USER_FIELDS, "slope_i", "slope_q", "frequency")
USER_SET = (field_mask(USER_FIELDS, "order_a", "scale_a"), field_mask(USER_FIELDS, "order_b", "scale_b"))


class Entry:
    def __init__(self, fields, name):
        self.fields = fields
        self.name = name
        self.value = 0
        self.known = 0

    def get(self, field):
        lo, width, signed = self.fields[field]
        mask = ((1 << width) - 1) << lo
        if self.known & mask != mask:
            raise ModelError(f"{self.name}.{field} read while undefined")
        return wrap(self.value >> lo, width, signed)

    def put(self, field, value):
        lo, width, signed = self.fields[field]
        low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
        if not low <= value <= high:
            raise ModelError(f"{self.name}.{field} = {value} does not fit")
        mask = ((1 << width) - 1) << lo
        self.value = (self.value & ~mask) | ((value << lo) & mask)
        self.known |= mask

    def known_bits(self, lo, width):
        return (self.known >> lo) & ((1 << width) - 1)

    def read_bits(self, lo, width, mask):
        bits = ((1 << width) - 1) << lo
        wanted = (mask << lo) & bits
        if self.known & wanted != wanted:
            raise ModelError(f"{self.name} bits {lo}+{width} read while undefined")
        return (self.value >> lo) & ((1 << width) - 1)

    def write_bits(self, lo, width, data):
        bits = ((1 << width) - 1) << lo
        self.value = (self.value & ~bits) | ((data << lo) & bits)
        self.known |= bits


def blend(entry, field, target, shift):
    # Power and noise never reach the datapath, so an undefined one (after an update that
    # may or may not have happened) stays undefined instead of stopping the model.
    lo, width, _ = entry.fields[field]
    mask = ((1 << width) - 1) << lo
    if field in ("power", "noise") and entry.known & mask != mask:
        entry.known &= ~mask
        return
    old = entry.get(field)
    entry.put(field, old + ((target - old) >> shift))


class Model:
    def __init__(self, lookup_window=2000, optional_lag=OPTIONAL_LAG):
        self.lookup_window = lookup_window
        self.optional_lag = optional_lag
        self.est = [Entry(EST_FIELDS, f"est[{e}]") for e in range(CHANNELS * 256)]
        self.user = [Entry(USER_FIELDS, f"user[{u}]") for u in range(256)]
        self.maps = [[None] * 256 for _ in range(CHANNELS)]
        self.epoch = [-1] * CHANNELS
        self.beats = [[] for _ in range(CHANNELS)]
        self.boundaries = [[] for _ in range(CHANNELS)]
        self.subcarrier_zero = [[] for _ in range(CHANNELS)]
        self.symbol_starts = [[] for _ in range(CHANNELS)]
        self.word_times = [[] for _ in range(CHANNELS)]
        self.record_times = []
        self.entry_records = {}
        self.probe_record_times = []
        self.map_reads = []
        self.select_reads = []
        self.user_changes = [[] for _ in range(256)]
        self.est_apb_changes = [[] for _ in range(CHANNELS * 256)]
        self.lookups = []
        self.apb_writes = []
        self.apb_reads = []
        self.taint_after = None
        self.taint_until = None
        self.reset_registers()

    # core state

    def reset_registers(self):
        self.control = CONTROL_RESET
        self.frame_length = [0] * CHANNELS
        self.order_select = [0] * 8
        self.armed = [False] * CHANNELS
        self.pending_arm = [None] * CHANNELS
        self.pending_disarm = [None] * CHANNELS
        self.gather = [None] * CHANNELS
        self.open_user = [None] * CHANNELS

    def settings(self):
        return self.control & 7, (self.control >> 4) & 7, (self.control >> 8) & 3

    def core_reset(self, sampled_low):
        effect = sampled_low + 2
        for c in range(CHANNELS):
            if self.armed[c]:
                self.boundaries[c].append(("reset", effect, effect))
        self.reset_registers()
        self.taint_after = effect - RESET_SETTLE
        self.taint_until = effect

    # APB

    def apb_write(self, window, address, data):
        a, b = window
        address &= 0xFFFC
        change = {"window": window, "address": address, "data": data}
        self.apb_writes.append(change)
        if address == 0x0004:
            change["kind"] = "control"
            change["changed"] = (self.control ^ data) & 0x377
            self.control = data & 0x377
        elif address == 0x0008:
            change["kind"] = "arm"
            for c in range(CHANNELS):
                if data >> c & 1:
                    self.pending_arm[c] = window
                elif data >> (c + 8) & 1:
                    self.pending_disarm[c] = window
        elif address == 0x000C:
            change["kind"] = "loss"
        elif 0x0010 <= address < 0x0030:
            c = (address - 0x0010) >> 2
            change["kind"] = "frame_length"
            change["channel"] = c
            self.frame_length[c] = data & 0xFF
        elif 0x0080 <= address < 0x00A0:
            w = (address - 0x0080) >> 2
            change["kind"] = "order_select"
            change["changed"] = [32 * w + j for j in range(32) if (self.order_select[w] ^ data) >> j & 1]
            self.order_select[w] = data
        elif 0x1000 <= address < 0x1800:
            c = (address - 0x1000) >> 8
            j = (address & 0xFF) >> 2
            change["kind"] = "map"
            change["changed"] = []
            for byte in range(4):
                code = (data >> (8 * byte)) & 0xFF
                if self.maps[c][4 * j + byte] != code:
                    change["changed"].append((c, 4 * j + byte))
                self.maps[c][4 * j + byte] = code
        elif 0x4000 <= address < 0x8000:
            e = (address - 0x4000) >> 3
            entry = self.est[e]
            before = entry.value
            if address & 4:
                entry.write_bits(32, 7, data & 0x7F)
            else:
                entry.write_bits(0, 32, data)
            change["kind"] = "est"
            change["entry"] = e
            self.est_apb_changes[e].append((a, b, before ^ entry.value))
        elif 0x8000 <= address < 0x9000:
            u = (address - 0x8000) >> 4
            w = (address >> 2) & 3
            entry = self.user[u]
            before = entry.value
            entry.write_bits(32 * w, 32, data)
            change["kind"] = "user"
            change["user"] = u
            change["word_mask"] = 0xFFFFFFFF << (32 * w)
            change["changed"] = before ^ entry.value
            self.user_changes[u].append((a, b, before ^ entry.value, "apb"))
        else:
            raise ModelError(f"write to unlisted address {address:#06x}")

    def apb_read(self, window, address, mask=0xFFFFFFFF):
        address &= 0xFFFC
        for c in range(CHANNELS):
            self.advance(window[0], c)
        self.apb_reads.append({"window": window, "address": address, "mask": mask})
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0004:
            return self.control
        if address == 0x0008:
            return sum(1 << c for c in range(CHANNELS) if self.armed[c])
        if 0x0010 <= address < 0x0030:
            return self.frame_length[(address - 0x0010) >> 2]
        if 0x0030 <= address < 0x0050:
            gather = self.gather[(address - 0x0030) >> 2]
            if gather is None or not gather["running"]:
                raise ModelError("CHANNEL_STATUS read of a channel that has not started")
            # Fields outside the mask are left 0, since the writer minislot of an
            # ordinary read moves within its window.
            position = gather["written"]
            value = position >> 8 & 0xFFFF | (position & 0xFF) << 16 | (gather["index"] & 0xFF) << 24
            return value & mask
        if address == 0x000C or 0x0050 <= address < 0x0070:
            # Losses are counted by the testbench; the model sees none.
            return 0
        if 0x0080 <= address < 0x00A0:
            return self.order_select[(address - 0x0080) >> 2]
        if 0x1000 <= address < 0x1800:
            c = (address - 0x1000) >> 8
            j = (address & 0xFF) >> 2
            return sum((self.maps[c][4 * j + b] or 0) << (8 * b) for b in range(4))
        if 0x4000 <= address < 0x8000:
            entry = self.est[(address - 0x4000) >> 3]
            if address & 4:
                return entry.read_bits(32, 7, mask & 0x7F)
            return entry.read_bits(0, 32, mask)
        if 0x8000 <= address < 0x9000:
            entry = self.user[(address - 0x8000) >> 4]
            return entry.read_bits(32 * ((address >> 2) & 3), 32, mask)
        raise ModelError(f"read of unlisted address {address:#06x}")

    def known_mask(self, address):
        address &= 0xFFFC
        if 0x4000 <= address < 0x8000:
            entry = self.est[(address - 0x4000) >> 3]
            return entry.known_bits(32, 7) if address & 4 else entry.known_bits(0, 32)
        if 0x8000 <= address < 0x9000:
            return self.user[(address - 0x8000) >> 4].known_bits(32 * ((address >> 2) & 3), 32)
        return 0xFFFFFFFF

    # input stage

    def advance(self, t, c):
        stopping = self.pending_disarm[c]
        if stopping is not None and t > stopping[1]:
            self.pending_disarm[c] = None
            self.armed[c] = False
            self.gather[c] = None
        pending = self.pending_arm[c]
        if pending is not None and t > pending[1]:
            self.arm(c, pending)

    def next_index(self, c, k):
        if not self.armed[c]:
            return None
        gather = self.gather[c]
        if not gather["running"]:
            return 0 if k == 0 else None
        if k == 0:
            return (gather["index"] + 1) % (self.frame_length[c] + 1)
        return gather["index"]

    def subcarrier(self, t, c, k, i, q):
        self.advance(t, c)
        if k == 0:
            self.subcarrier_zero[c].append(t)
        if not self.armed[c]:
            return
        gather = self.gather[c]
        if not gather["running"]:
            if k != 0:
                return
            gather.update(running=True, symbol=0, index=0, written=0)
            self.symbol_starts[c].append(t)
        elif k == 0:
            gather["symbol"] += 1
            gather["index"] = (gather["index"] + 1) % (self.frame_length[c] + 1)
            self.symbol_starts[c].append(t)
        position = k & 7
        if position == 0:
            gather["word"] = [None] * 8
            gather["word_start"] = t
        if gather["word"] is None:
            return
        gather["word"][position] = (i, q)
        if position == 7:
            self.word_complete(t, c, k >> 3, gather)

    def arm(self, c, window):
        self.pending_arm[c] = None
        if self.armed[c] or self.open_user[c] is not None:
            self.boundaries[c].append(("rearm", window[0], window[1]))
        self.armed[c] = True
        self.epoch[c] += 1
        self.gather[c] = {"running": False, "word": None}
        self.open_user[c] = None

    def word_complete(self, t, c, m, gather):
        word = gather["word"]
        gather["word"] = None
        if None in word:
            return
        gather["written"] += 1
        self.word_times[c].append((t, gather["written"] & 0xFF == 0))
        k0 = 8 * m
        meas, slope = front_end(k0, word[0], k0 + 4, word[4])
        first = gather["index"] == 0
        record = {"time": t, "channel": c, "minislot": m, "meas": meas, "slope": slope,
                  "first": first, "symbol": gather["symbol"]}
        stopping = self.pending_disarm[c]
        if stopping is not None and stopping[0] <= t:
            # The writer may or may not take this word, so it must be one that changes nothing.
            if first or self.est[c * 256 + m].get("code") != 255:
                raise ModelError(f"channel {c} disarmed at {stopping} over minislot {m} that is in use")
            return
        if first:
            code = self.maps[c][m]
            following = self.maps[c][m + 1] if m < 255 else None
            if code is None or (m < 255 and following is None):
                raise ModelError(f"map of channel {c} minislot {m} read while undefined")
            self.map_reads.append((gather["word_start"] - MAP_READ_MARGIN, t + MAP_READ_MARGIN, c, m))
            if m < 255:
                self.map_reads.append((gather["word_start"] - MAP_READ_MARGIN, t + MAP_READ_MARGIN, c, m + 1))
            self.select_reads.append((gather["word_start"] - MAP_READ_MARGIN, t + MAP_READ_MARGIN, code))
            record["code"] = code
            record["last"] = int(m == 255 or code != following)
            record["select"] = self.order_select[code >> 5] >> (code & 31) & 1
        touched = self.update(record)
        self.reorder(record, word)
        if self.uncertain(t, c):
            for entry, before in touched:
                entry.known &= ~(before ^ entry.value)

    def uncertain(self, t, c):
        if self.taint_after is not None and self.taint_after <= t <= self.taint_until:
            return True
        pending = self.pending_arm[c]
        return pending is not None and pending[0] <= t <= pending[1]

    # pilot estimator and ranging engine

    def update(self, record):
        t = record["time"]
        c, m = record["channel"], record["minislot"]
        e = c * 256 + m
        entry = self.est[e]
        est_shift, user_shift, probe_log2 = self.settings()
        first = record["first"]
        if first:
            code = record["code"]
            previous_code = entry.get("code") if code == CODE_PROBE else None
        else:
            code = entry.get("code")
        self.record_times.append(t)
        self.entry_records.setdefault(e, []).append(t)
        touched = [(entry, entry.value)]
        meas, slope = record["meas"], record["slope"]

        if first:
            entry.put("code", code)
            entry.put("last", record["last"])
            entry.put("select", record["select"])

        if code <= USER_LAST:
            est_old = (entry.get("est_i"), entry.get("est_q")) if not first else None
            if first:
                entry.put("est_i", meas[0])
                entry.put("est_q", meas[1])
                entry.put("count", 1)
            else:
                entry.put("est_i", est_old[0] + ((meas[0] - est_old[0]) >> est_shift))
                entry.put("est_q", est_old[1] + ((meas[1] - est_old[1]) >> est_shift))
                entry.put("count", min(entry.get("count") + 1, 7))
            user = self.user[code]
            user_before = user.value
            touched.append((user, user_before))
            b = user_shift
            for axis, name in enumerate(("slope_i", "slope_q")):
                blend(user, name, slope[axis], b)
            blend(user, "power", usat16((meas[0] ** 2 + meas[1] ** 2) >> 9), b)
            if not first:
                err = (meas[0] - est_old[0], meas[1] - est_old[1])
                blend(user, "noise", usat16((err[0] ** 2 + err[1] ** 2) >> 9), b)
                f = sat((meas[1] * est_old[0] - meas[0] * est_old[1]) >> 10, 16)
                blend(user, "frequency", f, b)
            self.user_changes[code].append((t, t, user_before ^ user.value, "record"))
        elif code == CODE_PROBE:
            self.probe_record_times.append(t)
            if first and previous_code != CODE_PROBE:
                entry.put("est_i", meas[0] >> probe_log2)
                entry.put("est_q", meas[1] >> probe_log2)
                entry.put("count", (1 << probe_log2) - 1)
            elif entry.get("count") != 0:
                entry.put("est_i", entry.get("est_i") + (meas[0] >> probe_log2))
                entry.put("est_q", entry.get("est_q") + (meas[1] >> probe_log2))
                entry.put("count", entry.get("count") - 1)
        return touched

    # reorder, equalizer, demapper, packer

    def reorder(self, record, word):
        c = record["channel"]
        entry = self.est[c * 256 + record["minislot"]]
        code = entry.get("code")
        if code > USER_LAST:
            return
        last = entry.get("last")
        select = entry.get("select")
        user = self.user[code]
        est = (entry.get("est_i"), entry.get("est_q"))
        slope = (user.get("slope_i"), user.get("slope_q"))
        frequency = user.get("frequency")
        order = user.get("order_b" if select else "order_a")
        scale = user.get("scale_b" if select else "scale_a")
        self.lookups.append((record["time"], code, USER_EQUALIZER | USER_SET[select], c * 256 + record["minislot"]))

        lanes = []
        for position in (1, 2, 3, 5, 6, 7):
            z_i, z_q, power = equalize(word[position], position, est, slope, frequency)
            lanes.append(lane_bits(demap(z_i, z_q, power, order, scale)))
        first = self.open_user[c] is None
        self.open_user[c] = None if last else code
        common = {"channel": c, "symbol": record["symbol"], "minislot": record["minislot"],
                  "user": code, "epoch": self.epoch[c] & 7, "error": 0, "optional": 0,
                  "time": record["time"]}
        data0 = lanes[0] | lanes[1] << 60 | lanes[2] << 120 | lanes[3] << 180
        data1 = lanes[4] | lanes[5] << 60
        self.beats[c].append(dict(common, beat=0, first=int(first), last=0, lanes=4, data=data0))
        self.beats[c].append(dict(common, beat=1, first=0, last=last, lanes=2, data=data1))

    # end of run

    def finish(self, end):
        for c in range(CHANNELS):
            pending = self.pending_arm[c]
            if pending is not None and end > pending[1]:
                self.arm(c, pending)
        self.mark_boundaries()
        self.check_lookups()
        self.check_apb()

    def mark_boundaries(self):
        for c in range(CHANNELS):
            beats = self.beats[c]
            output = []
            index = 0
            for kind, a, b in self.boundaries[c]:
                while index < len(beats) and beats[index]["time"] <= b:
                    beat = beats[index]
                    if beat["time"] >= a - self.optional_lag:
                        beat["optional"] = 1
                    output.append(beat)
                    index += 1
                if kind == "rearm":
                    output.extend(self.rearm_error(c, output))
            output.extend(beats[index:])
            self.beats[c] = output

    def rearm_error(self, c, output):
        epoch = next((b["epoch"] for b in reversed(output) if not b["error"]), None)
        if epoch is None:
            return []
        beats = [b for b in output if b["epoch"] == epoch and not b["error"]]
        mandatory = sum(1 for b in beats if not b["optional"])
        states = set()
        for i in range(mandatory, len(beats) + 1):
            if i and beats[i - 1]["beat"] != 1:
                continue
            open_user = None
            for beat in beats[:i]:
                if beat["beat"] == 1:
                    open_user = None if beat["last"] else beat["user"]
            states.add(open_user)
        if len(states) != 1:
            raise ModelError(f"channel {c}: block state at re-arming depends on timing {states}")
        open_user = states.pop()
        if open_user is None:
            return []
        return [{"channel": c, "symbol": 0, "minislot": 0, "beat": 0, "user": open_user,
                 "first": 0, "last": 1, "lanes": 0, "epoch": epoch, "error": 1,
                 "optional": 0, "data": 0, "time": None}]

    def check_lookups(self):
        for t, u, used, e in self.lookups:
            for a, b, changed, kind in self.user_changes[u]:
                later = b > t if kind == "record" else b >= t
                if changed & used and a <= t + self.lookup_window and later:
                    raise ModelError(f"user {u} changes at {a}..{b} ({kind}) within the lookup window of {t}")
            for a, b, changed in self.est_apb_changes[e]:
                if changed and a <= t + self.lookup_window and b >= t:
                    raise ModelError(f"estimate entry {e} written at {a}..{b} within the lookup window of {t}")

    def check_apb(self):
        for change in self.apb_writes:
            a, b = change["window"]
            if a < 0:
                continue
            kind = change["kind"]
            if kind == "map":
                for lo, hi, c, m in self.map_reads:
                    if (c, m) in change["changed"] and lo <= b and hi >= a:
                        raise ModelError(f"map write at {a}..{b} meets the first-symbol read of {c}/{m}")
            elif kind == "order_select":
                for lo, hi, u in self.select_reads:
                    if u in change["changed"] and lo <= b and hi >= a:
                        raise ModelError(f"ORDER_SELECT write at {a}..{b} meets the select read of user {u}")
            elif kind == "arm":
                for c in range(CHANNELS):
                    if change["data"] >> c & 1:
                        for t in self.subcarrier_zero[c]:
                            if a - ARM_MARGIN <= t <= b + ARM_MARGIN:
                                raise ModelError(f"ARM write at {a}..{b} meets subcarrier 0 of channel {c} at {t}")
            elif kind == "frame_length":
                for t in self.subcarrier_zero[change["channel"]]:
                    if a - ARM_MARGIN <= t <= b + ARM_MARGIN:
                        raise ModelError(f"FRAME_LENGTH write at {a}..{b} meets a symbol start")
            elif kind == "control":
                times = self.record_times if change["changed"] & 0x77 else (
                    self.probe_record_times if change["changed"] else [])
                for t in times:
                    if a <= t <= b:
                        raise ModelError(f"CONTROL write at {a}..{b} meets a record at {t}")
            elif kind == "est":
                e = change["entry"]
                for t in self.entry_records.get(e, []):
                    if a <= t <= b:
                        raise ModelError(f"estimate entry {e} written at {a}..{b} meets its record at {t}")
            elif kind == "user":
                u = change["user"]
                mask = change["word_mask"] & USER_UPDATED
                for lo, hi, changed, source in self.user_changes[u]:
                    touched = changed & mask or change["changed"] & USER_UPDATED
                    if source == "record" and a <= lo <= b and touched:
                        raise ModelError(f"user {u} word written at {a}..{b} does not commute with its update at {lo}")
        for read in self.apb_reads:
            a, b = read["window"]
            if a < 0:
                continue
            address = read["address"]
            if 0x8000 <= address < 0x9000:
                u = (address - 0x8000) >> 4
                mask = read["mask"] << (32 * ((address >> 2) & 3))
                for lo, hi, changed, source in self.user_changes[u]:
                    if source == "record" and changed & mask and lo <= b and hi >= a:
                        raise ModelError(f"user {u} read at {a}..{b} meets a change at {lo}")
            elif 0x4000 <= address < 0x8000:
                e = (address - 0x4000) >> 3
                for t in self.entry_records.get(e, []):
                    if a <= t <= b:
                        raise ModelError(f"estimate entry {e} read at {a}..{b} meets its record at {t}")
            elif 0x0030 <= address < 0x0050:
                c = (address - 0x0030) >> 2
                for t in self.symbol_starts[c]:
                    if a - ARM_MARGIN <= t <= b + ARM_MARGIN:
                        raise ModelError(f"CHANNEL_STATUS read at {a}..{b} meets a symbol start")
                for t, symbol_end in self.word_times[c]:
                    if a - ARM_MARGIN <= t <= b + ARM_MARGIN and (read["mask"] & 0x00FF0000 or symbol_end):
                        raise ModelError(f"CHANNEL_STATUS read at {a}..{b} meets the word written at {t}")


# divider phase

def divider_phases(length, rises, resets, start_phase=0):
    """Expected div_phase for cycles 0..length-1; 4 marks a cycle that is not checked."""
    phase = [(start_phase + u) % 4 for u in range(length + 40)]
    checked = [True] * (length + 40)

    def restart(origin, value):
        for u in range(max(origin, 0), len(phase)):
            phase[u] = (value + u - origin) % 4

    # A rise sampled up to t1+1 still counts, so it goes ahead of its reset.
    events = sorted([(t, -1) for t in rises] + list(resets),
                    key=lambda event: event[0] if event[1] == -1 else event[0] + 1.5)
    for t, release in events:
        if release == -1:
            if phase[t + 4] == 0:
                continue
            for u in range(max(t + 4, 0), t + 8):
                phase[u] = 3
            restart(t + 8, 0)
        elif t <= 0:
            # start-up reset, long enough for the forced pulses to run
            for u in range(0, release + 3):
                phase[u] = 0
            phase[release + 3] = 3
            restart(release + 4, 0)
        else:
            zeros = [u for u in range(t + 2, len(phase)) if phase[u] == 0]
            forced = zeros[1]
            for u in range(forced, release + 3):
                phase[u] = 0
            phase[release + 3] = 3
            restart(release + 4, 0)
    return [phase[u] if checked[u] else 4 for u in range(length)]
