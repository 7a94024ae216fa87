import random
from collections import deque

FFE_TAPS = 20
FB_TAPS = 8
REF_TAP = 8
DECISION_DELAY = REF_TAP // 2
LMS_DELAY = 3
HISTORY_DEPTH = 256
HISTORY_PERIOD = 64
VERSIONS = 8
STARTUP_HEADERS = 4
RESET_PROFILE = 2
CONTROL_RESET = 0x443

WAIT, STARTING, ADAPTING = 0, 1, 2

UNIT_TAP = 1 << 13
ZERO = (0, 0)


# integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def wrap(value, m):
    bits = m + 9
    low = value & ((1 << bits) - 1)
    return low - (1 << bits) if low >> (bits - 1) else low


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def dot(taps, values):
    real = imag = 0
    for tap, value in zip(taps, values):
        product = cmul(tap, value)
        real += product[0]
        imag += product[1]
    return (real, imag)


def pack_word(value):
    return (to_unsigned(value[0], 16) << 16) | to_unsigned(value[1], 16)


# profiles

def valid_profile(code):
    return 2 <= code <= 10


def profile_range(code):
    return ((code + 1) // 2, code // 2)


def symbol_values(m):
    return range(-(1 << m) + 1, 1 << m, 2)


# slicer

def slice_component(y, m):
    soft = wrap(y, m)
    index = soft >> 9
    extended = ((y - soft) >> 8) + 2 * index + 1
    return soft, index, extended


def slice_symbol(y, profile):
    m_i, m_q = profile_range(profile)
    return slice_component(y[0], m_i), slice_component(y[1], m_q)


# precoder replica

def replica_output(extended, past, taps, profile):
    m_i, m_q = profile_range(profile)
    p = dot(taps, past)
    return (wrap((extended[0] << 8) - (p[0] >> 13), m_i),
            wrap((extended[1] << 8) - (p[1] >> 13), m_q))


# feed-forward equalizer and feedback estimate

class TapSet:
    def __init__(self, count, reset=None):
        self.acc = [ZERO] * count
        if reset:
            for index, value in reset.items():
                self.acc[index] = (value[0] << 8, value[1] << 8)

    def taps(self):
        return [(a[0] >> 8, a[1] >> 8) for a in self.acc]

    def step(self, index, delta):
        a = self.acc[index]
        self.acc[index] = (saturate(a[0] + delta[0], 24), saturate(a[1] + delta[1], 24))


def ffe_output(taps, window):
    acc = dot(taps, window)
    return (sat16(acc[0] >> 10), sat16(acc[1] >> 10))


def sign_update(sign, value, amount):
    product = cmul(sign, conj(value))
    return (shift(product[0], amount), shift(product[1], amount))


# history and quantization

def reciprocal(n):
    return ((1 << 17) + n) // (2 * n)


def average(total, n):
    if n == 0:
        return 0
    return sat16((total * reciprocal(n) + (1 << 15)) >> 16)


def quantize(value, profile):
    k = 10 - profile
    if k == 0:
        return value
    return sat16(((value + (1 << (k - 1))) >> k) << k)


class History:
    def __init__(self):
        self.entries = [[ZERO] * HISTORY_DEPTH for _ in range(FB_TAPS)]
        self.sums = [[0, 0] for _ in range(FB_TAPS)]
        self.count = 0
        self.write = 0

    def add(self, taps):
        for tap in range(FB_TAPS):
            old = self.entries[tap][self.write]
            for part in range(2):
                self.sums[tap][part] += taps[tap][part]
                if self.count == HISTORY_DEPTH:
                    self.sums[tap][part] -= old[part]
            self.entries[tap][self.write] = taps[tap]
        self.write = (self.write + 1) % HISTORY_DEPTH
        self.count = min(self.count + 1, HISTORY_DEPTH)

    def averages(self):
        return [(average(s[0], self.count), average(s[1], self.count)) for s in self.sums]


def quantize_set(averages, profile):
    return [(quantize(a[0], profile), quantize(a[1], profile)) for a in averages]


# version issue and tap messages

class Handoff:
    def __init__(self):
        self.state = WAIT
        self.headers = 0
        self.newest = 0
        self.applied = 0
        self.store = {}
        self.entry_since_issue = False
        self.window_full_count = 0
        self.messages = []

    def unconfirmed(self):
        return (self.newest - self.applied) % VERSIONS

    def issue(self, words, profile, version=None):
        self.newest = (self.newest + 1) % VERSIONS if version is None else version
        self.store[self.newest] = list(words)
        self.entry_since_issue = False
        self.messages.append((self.newest, profile, list(words)))

    def resend(self):
        version, profile, words = self.messages[-1]
        self.messages.append((version, profile, list(words)))

    def header(self, version, profile, profile_changed, averages):
        self.headers += 1
        self.applied = version

        # start-up
        # The model knows no cycles and counts every header. It must be given
        # only headers that the block accepts 1,024 cycles or more after the
        # core reset, which the block counts too, so that the fourth header
        # issues the start-up set in both.
        if self.state == WAIT:
            if self.headers == STARTUP_HEADERS:
                self.issue([ZERO] * FB_TAPS, profile, (version + 1) % VERSIONS)
                self.state = STARTING
            return

        # nothing is issued in STARTING, not even by the confirming header
        if self.state == STARTING:
            if version == self.newest:
                self.state = ADAPTING
            else:
                self.resend()
            return

        if profile_changed:
            if self.unconfirmed() >= VERSIONS - 1:
                self.window_full_count = min(self.window_full_count + 1, 0xFFFF)
                self.resend()
            else:
                self.issue(quantize_set(averages, profile), profile)
        elif version != self.newest:
            self.resend()

        self.check_history(profile, averages)

    def history_entry(self, profile, averages):
        self.entry_since_issue = True
        self.check_history(profile, averages)

    def check_history(self, profile, averages):
        if self.state == ADAPTING and self.entry_since_issue and self.applied == self.newest:
            self.issue(quantize_set(averages, profile), profile)


class Replica:
    def __init__(self):
        self.active = [ZERO] * FB_TAPS
        self.active_version = 0
        self.active_valid = False
        self.pending = None

    def frame_start(self, version, store):
        if self.active_valid and version == self.active_version:
            return True
        if version not in store:
            return False
        self.pending = (version, list(store[version]))
        return True

    def swap(self):
        if self.pending is None:
            return False
        self.active_version, self.active = self.pending
        self.active_valid = True
        self.pending = None
        return True


# receiver at symbol level

class Receiver:
    def __init__(self, control=CONTROL_RESET):
        self.control = control
        self.ffe = TapSet(FFE_TAPS, {REF_TAP: (UNIT_TAP, 0)})
        self.estimate = TapSet(FB_TAPS)
        self.ring = [(self.ffe.taps(), self.estimate.taps())] * LMS_DELAY
        self.window = deque([ZERO] * FFE_TAPS, maxlen=FFE_TAPS)
        self.past = deque([ZERO] * FB_TAPS, maxlen=FB_TAPS)
        self.history = History()
        self.handoff = Handoff()
        self.replica = Replica()
        self.header_profile = RESET_PROFILE
        self.header_version = 0
        self.frame_profile = RESET_PROFILE
        self.frame_version = 0
        self.range_profile = RESET_PROFILE
        self.delayed_frames = {}
        self.symbols = 0
        self.adapting_symbols = 0
        self.flags = set()
        self.trace = []

    def header(self, profile, version):
        changed = False
        if valid_profile(profile):
            changed = profile != self.header_profile
            self.header_profile = profile
        else:
            self.flags.add("INVALID_PROFILE")
        self.header_version = version
        self.handoff.header(version, self.header_profile, changed, self.history.averages())

    def symbol(self, first, second, sof=False):
        k = self.symbols
        self.symbols += 1
        adapting = self.handoff.state == ADAPTING

        # frame rank and pending set
        if sof:
            self.frame_profile = self.header_profile
            self.frame_version = self.header_version
            known = self.replica.frame_start(self.frame_version, self.handoff.store)
            if not known and adapting:
                self.flags.add("UNKNOWN_VERSION")
            self.delayed_frames[k + DECISION_DELAY] = self.frame_profile

        self.window.appendleft(first)
        self.window.appendleft(second)
        window = list(self.window)

        # delayed frame flag
        decision_sof = k in self.delayed_frames
        if decision_sof:
            self.range_profile = self.delayed_frames.pop(k)
            self.replica.swap()

        # equalize, slice, rebuild
        ffe_taps, fb_taps = self.ring[k % LMS_DELAY]
        y = ffe_output(ffe_taps, window)
        slice_i, slice_q = slice_symbol(y, self.range_profile)
        extended = (slice_i[2], slice_q[2])
        past = list(self.past)
        x = replica_output(extended, past, self.replica.active, self.range_profile)

        # error signs
        q = dot(fb_taps, past)
        error = (y[0] - x[0] - (q[0] >> 13), y[1] - x[1] - (q[1] >> 13))
        sign = (1 if error[0] >= 0 else -1, 1 if error[1] >= 0 else -1)

        # sign-error updates
        if adapting and self.control & 1:
            amount = 8 - ((self.control >> 4) & 15)
            for i in range(FFE_TAPS):
                delta = sign_update(sign, window[i], amount)
                self.ffe.step(i, (-delta[0], -delta[1]))
        if adapting and self.control & 2:
            amount = 5 - ((self.control >> 8) & 15)
            for j in range(FB_TAPS):
                self.estimate.step(j, sign_update(sign, past[j], amount))
        self.ring[k % LMS_DELAY] = (self.ffe.taps(), self.estimate.taps())

        # history entry
        if adapting:
            self.adapting_symbols += 1
            if self.adapting_symbols % HISTORY_PERIOD == 0:
                self.history.add(self.estimate.taps())
                self.handoff.history_entry(self.header_profile, self.history.averages())

        self.past.appendleft(x)
        self.trace.append({"y": y, "x": x, "error": error, "adapting": adapting})
        return (decision_sof, (slice_i[1], slice_q[1]), (slice_i[0], slice_q[0]))


# far end and channel for stimuli

class FarEnd:
    def __init__(self, taps=None):
        self.taps = list(taps) if taps else [ZERO] * FB_TAPS
        self.past = deque([ZERO] * FB_TAPS, maxlen=FB_TAPS)

    def send(self, symbol, profile):
        ranges = profile_range(profile)
        p = dot(self.taps, list(self.past))
        x = []
        for part in range(2):
            half = 1 << (ranges[part] + 8)
            value = (symbol[part] << 8) - (p[part] >> 13)
            x.append((value + half) % (2 * half) - half)
        x = tuple(x)
        self.past.appendleft(x)
        return x


class Channel:
    # response: half-symbol offset from the main cursor -> complex gain
    def __init__(self, response, noise, seed):
        self.response = {offset: (round(gain.real * 1024), round(gain.imag * 1024))
                         for offset, gain in response.items()}
        self.noise = noise
        self.random = random.Random(seed)

    def receive(self, transmitted, count):
        acc = [[0, 0] for _ in range(count)]
        for j, x in enumerate(transmitted):
            for offset, gain in self.response.items():
                n = 2 * j + 1 + offset
                if 0 <= n < count:
                    product = cmul(gain, x)
                    acc[n][0] += product[0]
                    acc[n][1] += product[1]

        # noise in LSBs of 2^-18, then round to Q7.5
        samples = []
        for value in acc:
            sample = []
            for part in range(2):
                noisy = value[part] + round(self.random.gauss(0.0, self.noise) * (1 << 18))
                sample.append(saturate((noisy + (1 << 12)) >> 13, 12))
            samples.append(tuple(sample))
        return samples
