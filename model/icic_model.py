# ICI canceller reference model

from collections import deque
from dataclasses import dataclass

DVB_T2 = 0
ISDB_T = 1
BRANCHES = 4

ACTIVE_CARRIERS = {
    DVB_T2: {0: 853, 1: 1705, 2: 3409, 3: 6817, 4: 6913},
    ISDB_T: {0: 1405, 1: 2809, 2: 5617},
}

# Dx and Dy per PATTERN code
PATTERNS = {0: (3, 4), 1: (6, 2), 2: (6, 4), 3: (12, 2),
            4: (12, 4), 5: (24, 2), 6: (24, 4), 7: (6, 16)}
ISDB_T_PATTERN = (3, 4)

GUARD_FACTORS = (63550, 61681, 58254, 52429, 65028, 57065, 61008, 65536)
LEAKAGE_WEIGHTS = (3477, 1738, 1159, 869, 695, 579)

# EN 302 755 numbers pilots in the extended band, 48 carriers below the
# normal 8K band, so 8K normal shifts the sequence and 8K extended the grid.
EXTENDED_OFFSET = 48
SEQUENCE_OFFSET = {(DVB_T2, 3): EXTENDED_OFFSET}
GRID_OFFSET = {(DVB_T2, 4): EXTENDED_OFFSET}

MAX_GRID_POINTS = 1153
MISR_TAPS = 0x00400007


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def active_carriers(standard, fft_mode):
    return ACTIVE_CARRIERS[standard].get(fft_mode)


def pilot_pattern(standard, pattern):
    dx, dy = ISDB_T_PATTERN if standard == ISDB_T else PATTERNS[pattern]
    period = dx * dy
    return dx, dy, period, (period // 3).bit_length() - 1


# Both standards run w(k) = w(k-9) XOR w(k-11). ARIB STD-B31 draws the same
# register as x^11 + x^9 + 1, numbering its stages from the input end.
def reference_bits(standard, count, offset=0):
    bits = [1] * 11
    while len(bits) < count + offset:
        k = len(bits)
        bits.append(bits[k - 9] ^ bits[k - 11])
    return bits[offset:offset + count]


_sign_cache = {}


def pilot_signs(standard, fft_mode):
    key = (standard, fft_mode)
    if key not in _sign_cache:
        count = active_carriers(standard, fft_mode)
        offset = SEQUENCE_OFFSET.get(key, 0)
        _sign_cache[key] = [1 - 2 * bit for bit in reference_bits(standard, count, offset)]
    return _sign_cache[key]


def first_pilot(standard, fft_mode, pattern, phase):
    dx, _, period, _ = pilot_pattern(standard, pattern)
    return (dx * phase + GRID_OFFSET.get((standard, fft_mode), 0)) % period


@dataclass(frozen=True)
class Config:
    enable: int = 0
    standard: int = DVB_T2
    fft_mode: int = 0
    pattern: int = 0
    gi: int = 0
    smooth_shift: int = 0
    num_p2: int = 0

    @classmethod
    def from_registers(cls, ctrl, config):
        return cls(enable=ctrl & 1,
                   standard=config & 1,
                   fft_mode=(config >> 1) & 7,
                   pattern=(config >> 4) & 7,
                   gi=(config >> 8) & 7,
                   smooth_shift=(config >> 12) & 7,
                   num_p2=(config >> 16) & 0xFF)

    def registers(self):
        ctrl = self.enable
        config = (self.standard | self.fft_mode << 1 | self.pattern << 4 | self.gi << 8
                  | self.smooth_shift << 12 | self.num_p2 << 16)
        return ctrl, config

    def restarts_after(self, previous):
        if previous is None:
            return False
        return (self.standard != previous.standard or self.fft_mode != previous.fft_mode
                or self.pattern != previous.pattern or (previous.enable and not self.enable))


@dataclass
class Descriptor:
    config: Config
    carriers: int
    index: int = None
    phase: int = None
    first_pilot: int = None
    p2: bool = False
    usable: bool = False
    history: int = 0
    regress: bool = False
    fresh: bool = False
    cancel: bool = False


@dataclass
class StoredSymbol:
    first_pilot: int
    estimates: list


# Regression

def bracket(first, count, period, shift_n, g):
    """Lower pilot number and weight u of the pilot pair used at grid point g."""
    i = min(max((g - first) // period, 0), count - 2)
    d = g - first - i * period
    return i, (d // 3) * (1 << (5 - shift_n))


def regress_grid_point(stored, period, shift_n, g):
    intercept = [0, 0]
    slope = [0, 0]
    channel = []
    for age in range(3):
        symbol = stored[-1 - age]
        i, u = bracket(symbol.first_pilot, len(symbol.estimates), period, shift_n, g)
        lower = symbol.estimates[i]
        upper = symbol.estimates[i + 1]
        channel.append(((32 - u) * lower[0] + u * upper[0], (32 - u) * lower[1] + u * upper[1]))
    for part in range(2):
        intercept[part] = 5 * channel[0][part] + 2 * channel[1][part] - channel[2][part]
        slope[part] = 3 * (channel[0][part] - channel[2][part])
    return tuple(intercept), tuple(slope)


# Normalizer

def normalize(intercept, slope, gi, trace=None):
    magnitude = max(abs(intercept[0]), abs(intercept[1]))
    if magnitude < 4096:
        return 0, 0, False

    h = magnitude.bit_length() - 12
    a_re = intercept[0] >> h
    a_im = intercept[1] >> h
    b_re = clamp(slope[0] >> h, -16384, 16383)
    b_im = clamp(slope[1] >> h, -16384, 16383)

    q = a_re * a_re + a_im * a_im
    e = q.bit_length() - 16
    q_m = q >> e
    r = (1 << 31) // q_m
    k = (r * GUARD_FACTORS[gi]) >> 16

    num_re = b_re * a_re + b_im * a_im
    num_im = b_im * a_re - b_re * a_im
    c_re = clamp((num_re * k + (1 << (21 + e))) >> (22 + e), -512, 511)
    c_im = clamp((num_im * k + (1 << (21 + e))) >> (22 + e), -512, 511)

    if trace is not None:
        trace.update(h=h, a=(a_re, a_im), b=(b_re, b_im), q=q, e=e, q_m=q_m, r=r, k=k,
                     num=(num_re, num_im))
    return c_re, c_im, True


# Smoother

def smooth(stored, coefficient, fresh, shift):
    c_re, c_im, c_valid = coefficient
    if fresh:
        return coefficient if c_valid else (0, 0, False)
    if not c_valid:
        return stored
    s_re, s_im, s_valid = stored
    if not s_valid:
        return coefficient
    return s_re + ((c_re - s_re) >> shift), s_im + ((c_im - s_im) >> shift), True


# Canceller

def cancel_symbol(y_re, y_im, fields, window):
    count = len(y_re)
    last_grid = 6 * ((count - 1) // 6)
    grid_re = []
    grid_im = []
    for field in fields[:last_grid // 6 + 1]:
        if field is None:
            raise RuntimeError("canceller read a coefficient that no fresh symbol wrote")
        grid_re.append(field[0] if field[2] else 0)
        grid_im.append(field[1] if field[2] else 0)

    # Interpolate c and form zhat
    pad = window
    zhat_re = [0] * (count + 2 * pad)
    zhat_im = [0] * (count + 2 * pad)
    for k in range(count):
        j0 = k // 6
        r = k - 6 * j0
        j1 = j0 + 1 if 6 * j0 + 6 <= count - 1 else j0
        c6_re = (6 - r) * grid_re[j0] + r * grid_re[j1]
        c6_im = (6 - r) * grid_im[j0] + r * grid_im[j1]
        z_re = c6_re * y_re[k] - c6_im * y_im[k]
        z_im = c6_re * y_im[k] + c6_im * y_re[k]
        zhat_re[k + pad] = (z_re + 64) >> 7
        zhat_im[k + pad] = (z_im + 64) >> 7

    # Subtract the weighted neighbor sum
    weights = LEAKAGE_WEIGHTS[:window]
    out_re = [0] * count
    out_im = [0] * count
    for k in range(count):
        centre = k + pad
        s_re = 0
        s_im = 0
        for m, q in enumerate(weights, 1):
            s_re += q * (zhat_re[centre + m] - zhat_re[centre - m])
            s_im += q * (zhat_im[centre + m] - zhat_im[centre - m])
        out_re[k] = clamp(y_re[k] - ((s_im + (1 << 18)) >> 19), -2048, 2047)
        out_im[k] = clamp(y_im[k] + ((s_re + (1 << 18)) >> 19), -2048, 2047)
    return out_re, out_im


class Branch:
    def __init__(self):
        self.stored = deque(maxlen=3)
        self.last_y0 = None
        self.last_rho = 1
        self.coefficients = [None] * MAX_GRID_POINTS

    def clear_history(self):
        self.stored.clear()
        self.last_y0 = None
        self.last_rho = 1

    def store_pilots(self, descriptor, y_re, y_im):
        config = descriptor.config
        _, _, period, _ = pilot_pattern(config.standard, config.pattern)
        signs = pilot_signs(config.standard, config.fft_mode)

        # Track the frame PN sign on carrier 0
        rho = 1
        if config.standard == DVB_T2 and descriptor.history > 1:
            t = y_re[0] * self.last_y0[0] + y_im[0] * self.last_y0[1]
            rho = self.last_rho if t >= 0 else -self.last_rho
        self.last_y0 = (y_re[0], y_im[0])
        self.last_rho = rho

        estimates = []
        for k in range(descriptor.first_pilot, descriptor.carriers, period):
            sign = rho * signs[k]
            estimates.append((sign * y_re[k], sign * y_im[k]))
        self.stored.append(StoredSymbol(descriptor.first_pilot, estimates))

    def update_coefficients(self, descriptor, trace=None):
        config = descriptor.config
        _, _, period, shift_n = pilot_pattern(config.standard, config.pattern)
        for g in range(0, descriptor.carriers, 6):
            intercept, slope = regress_grid_point(self.stored, period, shift_n, g)
            coefficient = normalize(intercept, slope, config.gi)
            stored = self.coefficients[g // 6]
            self.coefficients[g // 6] = smooth(stored, coefficient, descriptor.fresh,
                                               config.smooth_shift)
            if trace is not None:
                trace.append((g, intercept, slope, coefficient, self.coefficients[g // 6]))


class Model:
    def __init__(self, window=4):
        if not 3 <= window <= 6:
            raise ValueError("WINDOW_HALF_WIDTH must be 3 to 6")
        self.window = window
        self.branches = [Branch() for _ in range(BRANCHES)]
        self.previous_config = None
        self.restart()

    def restart(self):
        self.phase_known = False
        self.index = None
        self.history = 0
        self.primed = False
        for branch in self.branches:
            branch.clear_history()

    def clear_history(self):
        self.history = 0
        for branch in self.branches:
            branch.clear_history()

    def describe(self, config, carriers, frame, event=False):
        descriptor = Descriptor(config=config, carriers=carriers)

        # Rule 1, restart
        if event or config.restarts_after(self.previous_config):
            self.restart()
        self.previous_config = config

        # Rule 2, frame flag
        if frame:
            self.index = 0
            self.phase_known = True
            if config.standard == DVB_T2:
                self.clear_history()
        elif self.phase_known:
            self.index += 1

        # Rule 3, usable and history
        reserved = active_carriers(config.standard, config.fft_mode) is None
        if self.phase_known:
            _, dy, _, _ = pilot_pattern(config.standard, config.pattern)
            descriptor.index = self.index
            descriptor.phase = self.index % dy
            descriptor.first_pilot = first_pilot(config.standard, config.fft_mode,
                                                 config.pattern, descriptor.phase)
            descriptor.p2 = config.standard == DVB_T2 and self.index < config.num_p2
        descriptor.usable = bool(config.enable and not reserved and self.phase_known
                                 and not descriptor.p2)
        if descriptor.usable:
            self.history = min(self.history + 1, 3)
        elif not descriptor.p2:
            self.clear_history()
        descriptor.history = self.history

        # Rules 4 and 5, regress, fresh and cancel
        descriptor.regress = descriptor.usable and self.history == 3
        descriptor.fresh = descriptor.regress and not self.primed
        if descriptor.fresh:
            self.primed = True
        descriptor.cancel = bool(config.enable and self.primed)
        return descriptor

    def process_symbol(self, config, frame, data, event=False, trace=None):
        """Run one symbol of all four branches; data[b] is (re list, im list)."""
        carriers = len(data[0][0])
        descriptor = self.describe(config, carriers, frame, event)
        if not descriptor.cancel and not descriptor.usable:
            return descriptor, [(list(re), list(im)) for re, im in data]

        outputs = []
        for number, (branch, (y_re, y_im)) in enumerate(zip(self.branches, data)):
            if descriptor.usable:
                branch.store_pilots(descriptor, y_re, y_im)
            if descriptor.regress:
                branch_trace = None if trace is None else trace.setdefault(number, [])
                branch.update_coefficients(descriptor, branch_trace)
            if descriptor.cancel:
                outputs.append(cancel_symbol(y_re, y_im, branch.coefficients, self.window))
            else:
                outputs.append((list(y_re), list(y_im)))
        return descriptor, outputs


# March C- self-test and MISR

MACRO_SHAPES = [(512, 64)] * 12 + [(256, 48)] * 2


def march_c_minus(words):
    up = range(words)
    down = range(words - 1, -1, -1)
    elements = [(up, (("w", 0),)),
                (up, (("r", 0), ("w", 1))),
                (up, (("r", 1), ("w", 0))),
                (down, (("r", 0), ("w", 1))),
                (down, (("r", 1), ("w", 0))),
                (up, (("r", 0),))]
    for addresses, operations in elements:
        for address in addresses:
            for operation, value in operations:
                yield operation, address, value


def fold(word):
    return (word >> 32) ^ (word & 0xFFFFFFFF)


def misr_step(state, x):
    feedback = MISR_TAPS if state >> 31 else 0
    return ((state << 1) & 0xFFFFFFFF) ^ feedback ^ x


def self_test(stuck_bits=None):
    """Run March C- on all macros; stuck_bits maps a macro to (address, bit, value)."""
    stuck_bits = stuck_bits or {}
    memories = [[0] * words for words, _ in MACRO_SHAPES]
    fails = 0
    state = 0xFFFFFFFF
    for operation, address, value in march_c_minus(512):
        x = 0
        for number, (words, width) in enumerate(MACRO_SHAPES):
            if address >= words:
                continue
            ones = (1 << width) - 1
            if operation == "w":
                memories[number][address] = ones if value else 0
                continue
            word = memories[number][address]
            fault = stuck_bits.get(number)
            if fault and fault[0] == address:
                _, bit, level = fault
                word = word | (1 << bit) if level else word & ~(1 << bit)
            if word != (ones if value else 0):
                fails |= 1 << number
            x ^= fold(word)
        if operation == "r":
            state = misr_step(state, x)
    return state, fails


def selftest_signature():
    return self_test()[0]
