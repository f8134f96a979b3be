try:
    import numpy as np
except ImportError:
    np = None

ERROR_NAMES = ("EOL_MISMATCH", "SHORT_FRAME", "LONG_FRAME")
MASK64 = (1 << 64) - 1


# LANE ARITHMETIC

def clrsb(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit in {bits} bits")
    magnitude = ~value if value < 0 else value
    return bits - 1 - magnitude.bit_length()


def sat16(value):
    return max(-32768, min(32767, value))


def normalize(pair, bits, P):
    shift = min(clrsb(pair[0], bits), clrsb(pair[1], bits))
    return shift, tuple((c << shift) >> (bits - P) for c in pair)


def weight_terms(g, s, P=12):
    lg, gp = normalize(g, 16, P)
    ls, sp = normalize(s, 17, P)
    num = -(gp[0] * sp[0] + gp[1] * sp[1])
    den = sp[0] * sp[0] + sp[1] * sp[1]
    quotient = (num << P) // den if num > 0 else 0
    return {"lg": lg, "ls": ls, "gp": gp, "sp": sp, "num": num, "den": den,
            "q": quotient, "e": ls - lg - 1 + 16 - P}


def weight_raw(g, s, P=12):
    if s == (0, 0):
        return 0
    terms = weight_terms(g, s, P)
    if terms["num"] <= 0:
        return 0
    e = terms["e"]
    return terms["q"] << e if e >= 0 else terms["q"] >> -e


def weight(g, s, wmax, P=12):
    return min(weight_raw(g, s, P), wmax)


def clamped(g, s, wmax, P=12):
    # Equal to wmax is not a clamp
    return weight_raw(g, s, P) > wmax


def apply_weight(g, s, w):
    return tuple(sat16(gc + ((w * sc + (1 << 15)) >> 16)) for gc, sc in zip(g, s))


def solve(g, a, b, wmax, P=12, pass_through=False):
    s = (a[0] + b[0], a[1] + b[1])
    w = 0 if pass_through else weight(g, s, wmax, P)
    return apply_weight(g, s, w)


# SAMPLES AND BEATS

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_sample(word):
    return to_signed16(word), to_signed16(word >> 16)


def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_beat(data):
    return unpack_sample(data & 0xFFFFFFFF), unpack_sample(data >> 32)


def pack_beat(lower, upper):
    return (pack_sample(upper) << 32) | pack_sample(lower)


def checksum(data_words):
    c = 0
    for data in data_words:
        c = (((c << 1) | (c >> 63)) & MASK64) ^ data
    return c


def xorshift64(state, count):
    words = []
    for _ in range(count):
        state ^= (state << 13) & MASK64
        state ^= state >> 7
        state ^= (state << 17) & MASK64
        words.append(state)
    return state, words


# CONFIGURATION

def make_config(S, L, n=2, wmax_range=0x8000, wmax_azimuth=0x8000,
                bypass_range=False, bypass_azimuth=False, enable=True):
    return {"enable": enable, "bypass_range": bypass_range,
            "bypass_azimuth": bypass_azimuth, "n": n, "samples": S,
            "lines": L, "wmax_range": wmax_range,
            "wmax_azimuth": wmax_azimuth}


def check_config(config):
    S, L = config["samples"], config["lines"]
    if S % 32 or not 32 <= S <= 1024:
        raise ValueError(f"illegal S {S}")
    if L % 4 or not 8 <= L <= 1024:
        raise ValueError(f"illegal L {L}")
    if config["n"] not in (1, 2):
        raise ValueError(f"illegal N {config['n']}")
    for key in ("wmax_range", "wmax_azimuth"):
        if not 0 <= config[key] <= 0xFFFF:
            raise ValueError(f"illegal {key} {config[key]}")


# FRAMER

def split_frames(beats, configs):
    """Apply the framer rules to accepted beats.

    Returns (frames, events, open_beats): frames is a list of (config, data)
    with exactly L S / 2 data words each, events a list of (frame, error),
    and open_beats the number of beats of a frame left open at the end.
    """
    frames = []
    events = []
    position = 0
    open_beats = 0
    while position < len(beats):
        index = len(frames)
        if index >= len(configs):
            raise ValueError(f"beats left over after {index} frames")
        config = configs[index]
        if not config["enable"]:
            break
        check_config(config)
        line_beats = config["samples"] // 2
        total = line_beats * config["lines"]

        # Take beats by the counts
        data = []
        ended_by_eot = False
        while len(data) < total and position < len(beats):
            word, eol, eot = beats[position]
            position += 1
            last_of_line = len(data) % line_beats == line_beats - 1
            data.append(word)
            if bool(eol) != last_of_line:
                events.append((index, "EOL_MISMATCH"))
            if eot:
                ended_by_eot = True
                break
        if len(data) < total and not ended_by_eot:
            open_beats = len(data)
            break

        # Short frame padding
        if len(data) < total:
            events.append((index, "SHORT_FRAME"))
            data.extend([0] * (total - len(data)))

        # Long frame dropping
        if not ended_by_eot:
            events.append((index, "LONG_FRAME"))
            while position < len(beats):
                position += 1
                if beats[position - 1][2]:
                    break

        frames.append((config, data))
    return frames, events, open_beats


# FRAME PASSES, SCALAR

def solve_counted(g, a, b, wmax, P, pass_through):
    if pass_through:
        return g, 0
    s = (a[0] + b[0], a[1] + b[1])
    w_raw = weight_raw(g, s, P)
    return apply_weight(g, s, min(w_raw, wmax)), int(w_raw > wmax)


def range_pass_counted(lines, config, P=12):
    S, N = config["samples"], config["n"]
    wmax = config["wmax_range"]
    result = []
    count = 0
    for line in lines:
        out = []
        for k in range(S):
            edge = k < N or k + N >= S
            a = line[k - N] if k >= N else (0, 0)
            b = line[k + N] if k + N < S else (0, 0)
            y, clamp = solve_counted(line[k], a, b, wmax, P,
                                     edge or config["bypass_range"])
            out.append(y)
            count += clamp
        result.append(out)
    return result, count


def azimuth_pass_counted(lines, config, P=12):
    L, N = config["lines"], config["n"]
    wmax = config["wmax_azimuth"]
    result = []
    count = 0
    for j in range(L):
        edge = j < N or j + N >= L
        out = []
        for k, g in enumerate(lines[j]):
            a = lines[j - N][k] if j >= N else (0, 0)
            b = lines[j + N][k] if j + N < L else (0, 0)
            y, clamp = solve_counted(g, a, b, wmax, P,
                                     edge or config["bypass_azimuth"])
            out.append(y)
            count += clamp
        result.append(out)
    return result, count


def range_pass(lines, config, P=12):
    return range_pass_counted(lines, config, P)[0]


def azimuth_pass(lines, config, P=12):
    return azimuth_pass_counted(lines, config, P)[0]


def data_to_lines(data, config):
    S = config["samples"]
    samples = []
    for word in data:
        samples.extend(unpack_beat(word))
    return [samples[j * S:(j + 1) * S] for j in range(config["lines"])]


def transpose(lines, config):
    S, L = config["samples"], config["lines"]
    out = []
    for strip in range(L // 4):
        rows = lines[4 * strip:4 * strip + 4]
        strip_beats = []
        for column in range(S):
            strip_beats.append(pack_beat(rows[0][column], rows[1][column]))
            strip_beats.append(pack_beat(rows[2][column], rows[3][column]))
        for index, word in enumerate(strip_beats):
            out.append((word, index == len(strip_beats) - 1, index % 64 == 63))
    return out


# FRAME PASSES, NUMPY

def _bit_length(values):
    return np.frexp(values.astype(np.float64))[1].astype(np.int64)


def _normalize_array(cI, cQ, bits, P):
    mI = np.where(cI < 0, ~cI, cI)
    mQ = np.where(cQ < 0, ~cQ, cQ)
    shift = bits - 1 - _bit_length(np.maximum(mI, mQ))
    return shift, (cI << shift) >> (bits - P), (cQ << shift) >> (bits - P)


def solve_array(gI, gQ, aI, aQ, bI, bQ, wmax, P, pass_mask):
    sI = aI + bI
    sQ = aQ + bQ
    lg, gpI, gpQ = _normalize_array(gI, gQ, 16, P)
    ls, spI, spQ = _normalize_array(sI, sQ, 17, P)
    num = -(gpI * spI + gpQ * spQ)
    den = spI * spI + spQ * spQ
    active = (num > 0) & (den > 0) & ~pass_mask
    quotient = np.where(active, (np.maximum(num, 0) << P) // np.maximum(den, 1), 0)
    e = ls - lg - 1 + 16 - P
    w_raw = np.where(e >= 0, quotient << np.maximum(e, 0), quotient >> np.maximum(-e, 0))
    w = np.minimum(w_raw, wmax)
    yI = np.clip(gI + ((w * sI + (1 << 15)) >> 16), -32768, 32767)
    yQ = np.clip(gQ + ((w * sQ + (1 << 15)) >> 16), -32768, 32767)
    return yI, yQ, active & (w_raw > wmax)


def _shifted(values, offset, axis):
    # Neighbour at index + offset along axis, zero where it falls outside
    out = np.zeros_like(values)
    size = values.shape[axis]
    source = [slice(None)] * 2
    target = [slice(None)] * 2
    if offset > 0:
        source[axis] = slice(offset, size)
        target[axis] = slice(0, size - offset)
    else:
        source[axis] = slice(0, size + offset)
        target[axis] = slice(-offset, size)
    out[tuple(target)] = values[tuple(source)]
    return out


def _pass_array(gI, gQ, config, axis, P):
    N = config["n"]
    if axis == 1:
        wmax, bypass = config["wmax_range"], config["bypass_range"]
    else:
        wmax, bypass = config["wmax_azimuth"], config["bypass_azimuth"]
    size = gI.shape[axis]
    index = np.arange(size)
    edge = (index < N) | (index + N >= size)
    pass_mask = np.broadcast_to(edge if axis == 1 else edge[:, None], gI.shape)
    if bypass:
        pass_mask = np.ones(gI.shape, dtype=bool)
    yI, yQ, clamps = solve_array(gI, gQ,
                                 _shifted(gI, -N, axis), _shifted(gQ, -N, axis),
                                 _shifted(gI, N, axis), _shifted(gQ, N, axis),
                                 wmax, P, pass_mask)
    return yI, yQ, int(np.count_nonzero(clamps))


def _frame_numpy(data, config, P):
    S, L = config["samples"], config["lines"]
    words = np.array(data, dtype=np.uint64)
    samples = np.stack([words & 0xFFFFFFFF, words >> 32], axis=1).reshape(L, S)
    gI = (samples & 0xFFFF).astype(np.int64)
    gQ = ((samples >> 16) & 0xFFFF).astype(np.int64)
    gI = np.where(gI >= 0x8000, gI - 0x10000, gI)
    gQ = np.where(gQ >= 0x8000, gQ - 0x10000, gQ)

    rI, rQ, range_clamps = _pass_array(gI, gQ, config, 1, P)
    zI, zQ, azimuth_clamps = _pass_array(rI, rQ, config, 0, P)

    packed = ((zQ & 0xFFFF) << 16 | (zI & 0xFFFF)).astype(np.uint64)
    strips = packed.reshape(L // 4, 4, S)
    lower = strips[:, 0, :] | (strips[:, 1, :] << np.uint64(32))
    upper = strips[:, 2, :] | (strips[:, 3, :] << np.uint64(32))
    out_words = np.stack([lower, upper], axis=2).reshape(-1)
    count = out_words.size
    index = np.arange(count)
    eot = index % 64 == 63
    eol = index % (2 * S) == 2 * S - 1
    out = [(int(word), bool(l), bool(t))
           for word, l, t in zip(out_words.tolist(), eol.tolist(), eot.tolist())]
    return out, (range_clamps, azimuth_clamps)


# STREAM LEVEL

class Engine:
    def __init__(self, P=12, use_numpy=None):
        if not 10 <= P <= 14:
            raise ValueError(f"P {P} outside 10 to 14")
        self.P = P
        self.use_numpy = (np is not None) if use_numpy is None else use_numpy
        self.events = []
        self.open_beats = 0
        self.frame_count = 0
        self.clamps = []                  # (range, azimuth) of every completed frame

    def frame_counted(self, data, config):
        check_config(config)
        if len(data) != config["samples"] * config["lines"] // 2:
            raise ValueError("frame data does not match its counts")
        if self.use_numpy:
            return _frame_numpy(data, config, self.P)
        lines = data_to_lines(data, config)
        lines, range_clamps = range_pass_counted(lines, config, self.P)
        lines, azimuth_clamps = azimuth_pass_counted(lines, config, self.P)
        return transpose(lines, config), (range_clamps, azimuth_clamps)

    def frame(self, data, config):
        return self.frame_counted(data, config)[0]

    def run(self, beats, configs):
        frames, events, open_beats = split_frames(beats, configs)
        self.events.extend((self.frame_count + f, e) for f, e in events)
        self.frame_count += len(frames)
        self.open_beats = open_beats
        out = []
        for config, data in frames:
            frame_out, counts = self.frame_counted(data, config)
            out.extend(frame_out)
            self.clamps.append(counts)
        return out

    def errors(self):
        return {name for _, name in self.events}

    def held_clamps(self):
        # What CLAMP_R and CLAMP_A show once the last frame has left
        return self.clamps[-1] if self.clamps else (0, 0)


def run_stream(beats, configs, P=12):
    engine = Engine(P)
    out = engine.run(beats, configs)
    return out, engine.errors()


def clamp_counts(data, config, P=12, use_numpy=None):
    return Engine(P, use_numpy).frame_counted(data, config)[1]
