"""Bit-exact reference model of hopeite-acq."""

from collections import deque
from dataclasses import dataclass
from functools import lru_cache
from typing import List, Optional, Tuple

Complex = Tuple[int, int]

SAT = 0
TER = 1
PATH_NAMES = ("sat", "ter")

RING_WORDS = 2048
RING_SAMPLES = 4 * RING_WORDS
OFFSET_MASK = RING_SAMPLES - 1
CANDIDATES = 16
HYPOTHESES = 12

QUARTER_WAVE = (
    127, 127, 127, 127, 126, 126, 126, 125, 125, 124, 123, 122, 122, 121, 120, 118,
    117, 116, 115, 113, 112, 111, 109, 107, 106, 104, 102, 100, 98, 96, 94, 92,
    90, 88, 85, 83, 81, 78, 76, 73, 71, 68, 65, 63, 60, 57, 54, 51,
    49, 46, 43, 40, 37, 34, 31, 28, 25, 22, 19, 16, 12, 9, 6, 3,
    0,
)

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


# Fixed-point helpers

def fits(value, bits):
    """value: int; bits: signed width. True if value fits bits as two's complement."""
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value, bits, what):
    """value: int; bits: signed width; what: name for the error. Raises if value does not fit."""
    if not fits(value, bits):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def saturate(value, bits):
    """value: int; bits: signed width. Clamps value to the signed range of bits."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sign(value):
    """value: int. Returns -1, 0 or +1."""
    return (value > 0) - (value < 0)


def to_signed(value, bits):
    """value: int; bits: width. Reads the low bits of value as two's complement."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_sample(x):
    """x: (i, q). Raises unless both parts are 8-bit signed."""
    if not (fits(x[0], 8) and fits(x[1], 8)):
        raise ValueError(f"sample {x} is not 8-bit signed")
    return x


# Phasor table and rotation

def phasor(p):
    """p: 8-bit phase (taken modulo 256). Returns (C(p), S(p))."""
    p &= 0xFF
    quadrant = p >> 6
    r = p & 0x3F
    if quadrant == 0:
        return QUARTER_WAVE[r], QUARTER_WAVE[64 - r]
    if quadrant == 1:
        return -QUARTER_WAVE[64 - r], QUARTER_WAVE[r]
    if quadrant == 2:
        return -QUARTER_WAVE[r], -QUARTER_WAVE[64 - r]
    return QUARTER_WAVE[64 - r], -QUARTER_WAVE[r]


def rotate(v, p):
    """v: (vi, vq) segment sum; p: 8-bit phase. Returns v * (C - jS) / 128, rounded half up."""
    c, s = phasor(p)
    vi, vq = v
    return (vi * c + vq * s + 64) >> 7, (vq * c - vi * s + 64) >> 7


# Unique word and correlation

def uw_chips(uw):
    """uw: UW0..UW3 as four 32-bit ints. Returns the 64 chips as (a, b), each +1 or -1."""
    return _chips(tuple(word & 0xFFFFFFFF for word in uw))


@lru_cache(maxsize=64)
def _chips(uw):
    chips = []
    for word in uw:
        for k in range(16):
            bits = (word >> (2 * k)) & 3
            chips.append((-1 if bits & 1 else 1, -1 if bits & 2 else 1))
    return tuple(chips)


def uw_registers(chips):
    """chips: 64 (a, b), each +1 or -1. Returns UW0..UW3."""
    words = [0, 0, 0, 0]
    for index, (a, b) in enumerate(chips):
        bits = (1 if a < 0 else 0) | (2 if b < 0 else 0)
        words[index >> 4] |= bits << (2 * (index & 15))
    return words


def term(x, r):
    """x: (xi, xq) sample; r: (a, b) chip. Returns conj(r) * x."""
    a, b = r
    xi, xq = x
    return a * xi + b * xq, a * xq - b * xi


def segment_sum(samples, chips):
    """samples: 16 (i, q); chips: 16 (a, b). Returns the 15-bit sum of conj(r) x."""
    si = 0
    sq = 0
    for x, r in zip(samples, chips):
        ti, tq = term(x, r)
        si += ti
        sq += tq
    check_width(si, 15, "segment sum I")
    check_width(sq, 15, "segment sum Q")
    return si, sq


def add_sat(a, b):
    """a, b: (i, q). Returns a + b saturated to 16 bits per component."""
    return saturate(a[0] + b[0], 16), saturate(a[1] + b[1], 16)


def energy(v):
    """v: (i, q) of any width. Returns max(|i|, |q|) + (min(|i|, |q|) >> 1)."""
    ai = abs(v[0])
    aq = abs(v[1])
    return max(ai, aq) + (min(ai, aq) >> 1)


# Search

def hyp_steps(hyp_step):
    """hyp_step: HYP_STEP0..HYP_STEP2 as three 32-bit ints. Returns STEP[0..11]."""
    return [(hyp_step[h >> 2] >> (8 * (h & 3))) & 0xFF for h in range(HYPOTHESES)]


def hyp_step_registers(steps):
    """steps: STEP[0..11], 8 bits each. Returns HYP_STEP0..HYP_STEP2."""
    words = [0, 0, 0]
    for h, step in enumerate(steps):
        words[h >> 2] |= (step & 0xFF) << (8 * (h & 3))
    return words


def candidate_key(energy_value, offset, hyp):
    """energy_value: 16-bit energy; offset: 13-bit offset; hyp: 4-bit hypothesis. Returns the 33-bit list key."""
    return (energy_value << 17) | ((~offset & 0x1FFF) << 4) | (~hyp & 0xF)


@dataclass(frozen=True)
class Candidate:
    energy: int
    offset: int
    hyp: int

    @property
    def key(self):
        return candidate_key(self.energy, self.offset, self.hyp)


class CandidateList:
    """The 16-entry candidate list of the peak detector."""

    def __init__(self, threshold):
        """threshold: PEAK_THR."""
        self.threshold = threshold
        self.entries: List[Candidate] = []

    def offer(self, energy_value, offset, hyp):
        """energy_value, offset, hyp: one search result. Returns True if it entered the list."""
        if energy_value < self.threshold:
            return False
        entry = Candidate(energy_value, offset & OFFSET_MASK, hyp)
        if len(self.entries) == CANDIDATES:
            if entry.key <= self.entries[-1].key:
                return False
            self.entries.pop()
        position = len(self.entries)
        for index, other in enumerate(self.entries):
            if other.key < entry.key:
                position = index
                break
        self.entries.insert(position, entry)
        return True

    def freeze(self):
        """No arguments. Returns a copy of the list as software reads it after a freeze."""
        return list(self.entries)


def cand_registers(entries):
    """entries: frozen list of Candidate. Returns ([(CAND[j].E, CAND[j].O) for j = 0..15], CAND_COUNT)."""
    words = []
    for j in range(CANDIDATES):
        if j < len(entries):
            entry = entries[j]
            words.append(((entry.energy & 0xFFFF) | (entry.hyp << 16) | (1 << 31), entry.offset & 0x1FFF))
        else:
            words.append((0, 0))
    return words, len(entries)


def hyp_register(v):
    """v: (i, q) hypothesis entry. Returns HYP[h] as read by software."""
    return ((v[0] & 0xFFFF) << 16) | (v[1] & 0xFFFF)


@dataclass
class SearchResult:
    offset: int
    hyp: int
    sums: Tuple[Complex, ...]
    rotated: Tuple[Complex, ...]
    partial: Tuple[Complex, ...]
    acc: Complex
    energy: int


@dataclass
class SearchRun:
    results: List[SearchResult]
    candidates: List[Candidate]
    entries: List[Optional[Complex]]


def search_offset(window, offset, chips, steps):
    """window: 64 samples x(o)..x(o+63); offset: reported offset; chips: 64 chips; steps: STEP[0..11]. Returns 12 SearchResult."""
    sums = [segment_sum(window[16 * s:16 * s + 16], chips[16 * s:16 * s + 16]) for s in range(4)]
    results = []
    for h in range(HYPOTHESES):
        rotated = [rotate(sums[s], (s * steps[h]) & 0xFF) for s in range(4)]
        acc = rotated[0]
        after = [acc]
        for s in range(1, 4):
            acc = add_sat(acc, rotated[s])
            after.append(acc)
        results.append(SearchResult(offset, h, tuple(sums), tuple(rotated), tuple(after), acc, energy(acc)))
    return results


def _finish_search(results_per_offset, peak_thr):
    candidates = CandidateList(peak_thr)
    results = []
    entries: List[Optional[Complex]] = [None] * HYPOTHESES
    for offset_results in results_per_offset:
        for result in offset_results:
            candidates.offer(result.energy, result.offset, result.hyp)
            entries[result.hyp] = result.acc
            results.append(result)
    return SearchRun(results, candidates.freeze(), entries)


def snapshot(ring, base, valid_words=RING_WORDS):
    """ring: 8192 samples by ring sample address (or a Ring); base: word B; valid_words: V. Returns the snapshot, oldest first."""
    if isinstance(ring, Ring):
        ring = ring.samples()
    return [ring[(4 * base + o) & OFFSET_MASK] for o in range(4 * valid_words)]


def search_replay(ring, base, first, count, uw, hyp_step, peak_thr, valid_words=None):
    """ring: 8192 samples by ring sample address, or a Ring (a shorter list with base 0 is read as the snapshot); base: word B at start; first, count: SEARCH_FIRST, SEARCH_COUNT; uw: UW0..3; hyp_step: HYP_STEP0..2; peak_thr: PEAK_THR; valid_words: V at start, checked if given. Returns SearchRun."""
    if isinstance(ring, Ring):
        ring = ring.samples()
    if valid_words is not None and count and first + count + 62 >= 4 * valid_words:
        raise ValueError("search window reaches past the snapshot")
    chips = uw_chips(uw)
    steps = hyp_steps(hyp_step)
    per_offset = []
    for o in range(first, first + count):
        window = []
        for k in range(64):
            address = (4 * base + o + k) & OFFSET_MASK
            if address >= len(ring) or ring[address] is None:
                raise ValueError(f"ring sample {address} is not written")
            window.append(check_sample(ring[address]))
        per_offset.append(search_offset(window, o & OFFSET_MASK, chips, steps))
    return _finish_search(per_offset, peak_thr)


def search_live(stream, start, count, uw, hyp_step, peak_thr):
    """stream: the stream's samples by sample index; start: index of the first sample accepted after the start command; count: SEARCH_COUNT; uw, hyp_step, peak_thr as for search_replay. Returns SearchRun."""
    chips = uw_chips(uw)
    steps = hyp_steps(hyp_step)
    per_offset = []
    for j in range(count):
        oldest = start + j
        window = [check_sample(x) for x in stream[oldest:oldest + 64]]
        if len(window) < 64:
            raise ValueError("stream ends before the last window")
        per_offset.append(search_offset(window, oldest & OFFSET_MASK, chips, steps))
    return _finish_search(per_offset, peak_thr)


# Snapshot buffer

def pack_word(samples):
    """samples: four (i, q), oldest first. Returns the 64-bit ring word."""
    word = 0
    for j, (i, q) in enumerate(samples):
        check_sample((i, q))
        word |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * j)
    return word


def unpack_word(word):
    """word: 64-bit ring word. Returns its four (i, q), oldest first."""
    return [(to_signed(word >> (16 * j + 8), 8), to_signed(word >> (16 * j), 8)) for j in range(4)]


class Ring:
    """Ring pointers, packer and contents of the snapshot buffer. Unwritten words are None."""

    def __init__(self):
        """No arguments. State after acq_rst_n."""
        self.words: List[Optional[int]] = [None] * RING_WORDS
        self.write_pointer = 0
        self.valid_words = 0
        self.packer: List[Complex] = []

    def restart(self):
        """No arguments. Capture on, ring_src change with capture on, or leaving park with capture on."""
        self.valid_words = 0
        self.packer = []

    def capture(self, x):
        """x: (i, q) accepted from the ring's stream while capture is on. Returns the written word address or None."""
        self.packer.append(check_sample(x))
        if len(self.packer) < 4:
            return None
        address = self.write_pointer
        self.words[address] = pack_word(self.packer)
        self.packer = []
        self.write_pointer = (address + 1) % RING_WORDS
        self.valid_words = min(self.valid_words + 1, RING_WORDS)
        return address

    @property
    def base(self):
        """B = (W - V) mod 2048."""
        return (self.write_pointer - self.valid_words) % RING_WORDS

    @property
    def full(self):
        return self.valid_words == RING_WORDS

    def samples(self):
        """No arguments. Returns the 8192 samples by ring sample address, None where unwritten."""
        out: List[Optional[Complex]] = []
        for word in self.words:
            out.extend([None] * 4 if word is None else unpack_word(word))
        return out

    def snapshot(self):
        """No arguments. Returns the 4V valid samples, oldest first."""
        return snapshot(self.samples(), self.base, self.valid_words)


def ring_registers(ring):
    """ring: Ring. Returns (RING_STATUS, RING_COUNT)."""
    status = ring.write_pointer | (ring.base << 12) | (int(ring.full) << 31)
    return status, ring.valid_words


def ring_run(samples, restarts=(), ring=None):
    """samples: the ring stream's samples while capture is on; restarts: positions in samples before which capture restarts; ring: Ring to continue, or None. Returns the Ring."""
    ring = ring if ring is not None else Ring()
    restart_set = set(restarts)
    for position, x in enumerate(samples):
        if position in restart_set:
            ring.restart()
        ring.capture(x)
    return ring


# Guard correlator

def gcor_lengths(n_code, g_code):
    """n_code: GCOR_CFG.n; g_code: GCOR_CFG.g. Returns (N, G)."""
    n = (1024, 2048, 4096, 4096)[n_code & 3]
    return n, n >> (5 - (g_code & 3))


def cordic_phase(s):
    """s: (Si, Sq). Returns the 8-bit phase of the guard correlator's CORDIC."""
    x, y = s
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z &= 0xFFFF
    return ((z + 128) & 0xFFFF) >> 8


def guard_product(x, y):
    """x: x(m); y: x(m-N). Returns round(x conj(y) / 64)."""
    pi = x[0] * y[0] + x[1] * y[1]
    pq = x[1] * y[0] - x[0] * y[1]
    return (pi + 32) >> 6, (pq + 32) >> 6


@dataclass
class GcorSample:
    history: int
    product: Complex
    s: Complex
    metric: int
    valid: bool
    phase: int
    position: Optional[int]
    published: Optional[Tuple[int, int, int, int]]


class GuardCorrelator:
    """Moving guard correlation over the ring's stream with block peaks."""

    def __init__(self, n, g):
        """n, g: FFT and guard length in samples (see gcor_lengths)."""
        self.clear(n, g)

    def clear(self, n=None, g=None):
        """n, g: new lengths, or None to keep. Clears S, the history, the block and the published results."""
        if n is not None:
            self.n = n
        if g is not None:
            self.g = g
        self.s = (0, 0)
        self.history = 0
        self.samples = deque(maxlen=self.n)
        self.products = deque(maxlen=self.g)
        self.block_position = 0
        self.block_best = None
        self.res_metric = 0
        self.res_phase = 0
        self.res_position = 0
        self.block_count = 0
        self.has_published = False
        self.valid_now = False

    def push(self, x):
        """x: (i, q), the next ring sample. Returns GcorSample."""
        check_sample(x)
        h = self.history
        product = guard_product(x, self.samples[0]) if h >= self.n else (0, 0)
        leaving = self.products[0] if len(self.products) == self.g else (0, 0)
        si = self.s[0] + product[0] - leaving[0]
        sq = self.s[1] + product[1] - leaving[1]
        check_width(si, 21, "guard sum I")
        check_width(sq, 21, "guard sum Q")
        self.s = (si, sq)
        self.samples.append(x)
        self.products.append(product)
        self.history = h + 1

        metric = energy(self.s)
        phase = cordic_phase(self.s)
        valid = h >= self.n + self.g
        self.valid_now = valid
        position = None
        published = None
        if valid:
            position = self.block_position
            if self.block_best is None or metric > self.block_best[0]:
                self.block_best = (metric, phase, position)
            self.block_position += 1
            if self.block_position == self.n + self.g:
                self.res_metric, self.res_phase, self.res_position = self.block_best
                self.block_count = (self.block_count + 1) & 0xFF
                self.has_published = True
                published = (self.res_metric, self.res_phase, self.res_position, self.block_count)
                self.block_position = 0
                self.block_best = None
        return GcorSample(h, product, self.s, metric, valid, phase, position, published)

    def registers(self):
        """No arguments. Returns (GCOR_RES0, GCOR_RES1) after the last pushed sample."""
        res0 = (self.res_metric & 0xFFFFF) | (self.res_phase << 20)
        res1 = (self.res_position & 0x1FFF) | (self.block_count << 16) | (int(self.valid_now) << 30) | (int(self.has_published) << 31)
        return res0, res1


def gcor_run(samples, n, g, clears=None):
    """samples: the ring stream while the correlator runs; n, g: lengths at the start; clears: {position: (n, g)} clears before that sample. Returns (list of GcorSample, GuardCorrelator)."""
    correlator = GuardCorrelator(n, g)
    clears = clears or {}
    out = []
    for position, x in enumerate(samples):
        if position in clears:
            correlator.clear(*clears[position])
        out.append(correlator.push(x))
    return out, correlator


# Tracking

@dataclass
class TrackConfig:
    uw: Tuple[int, int, int, int] = (0, 0, 0, 0)
    kp: int = 0
    ki: int = 0
    dll_thr: int = 0
    lock_thr: int = 0


@dataclass
class TrackState:
    tau: int = 0
    phase: int = 0
    freq: int = 0
    dll: int = 0
    lock_count: int = 0
    lock: int = 0
    metric: int = 0
    ended: int = 0


@dataclass
class TrackUpdate:
    path: int
    n: int
    chip_phase: int
    phasor: int
    early: Complex
    late: Complex
    error: int
    dll_step: int
    symbol_end: bool
    state: TrackState


@dataclass
class TrackSymbol:
    path: int
    n: int
    tau: int
    freq: int
    metric: int
    lock: int


@dataclass
class Handover:
    path: int
    seq: int
    position: int


def _sample(samples, m):
    return (0, 0) if m < 0 else check_sample(samples[m])


def track_update(state, samples, n, config, path=SAT):
    """state: TrackState, changed in place; samples: the path's stream by index; n: index of the accepted sample; config: TrackConfig; path: SAT or TER. Returns (TrackUpdate, TrackSymbol or None)."""
    chips = uw_chips(config.uw)
    c = (n - 1 - state.tau) % 64
    chip_slice = [chips[(c - 15 + k) % 64] for k in range(16)]
    window = [_sample(samples, n - 17 + k) for k in range(18)]
    early_in = [(window[k + 1][0] + window[k][0], window[k + 1][1] + window[k][1]) for k in range(16)]
    late_in = [(window[k + 1][0] + window[k + 2][0], window[k + 1][1] + window[k + 2][1]) for k in range(16)]

    index = state.phase >> 8
    early = rotate(segment_sum(early_in, chip_slice), index)
    late = rotate(segment_sum(late_in, chip_slice), index)
    for part in early + late:
        check_width(part, 16, "tracking entry")

    # discriminators
    prompt = (early[0] + late[0], early[1] + late[1])
    error = sign(prompt[1]) * (-1 if prompt[0] < 0 else 1)
    state.phase = (state.phase + state.freq + error * (1 << config.kp)) & 0xFFFF
    state.freq = saturate(state.freq + error * (1 << config.ki), 16)
    dll_step = sign(energy(late) - energy(early))
    state.dll = saturate(state.dll + dll_step, 8)

    # symbol end
    # After tau steps up, the next update sees c = 63 again; that repeat belongs to the same symbol.
    symbol = None
    end = c == 63 and not state.ended
    state.ended = 1 if end else 0
    if end:
        state.metric = energy(prompt)
        if state.metric > 0xFFFF:
            raise OverflowError(f"tracking metric {state.metric} does not fit 16 bits")
        if state.metric >= config.lock_thr:
            state.lock_count = min(state.lock_count + 1, 3)
        else:
            state.lock_count = max(state.lock_count - 1, 0)
        if state.lock_count == 3:
            state.lock = 1
        elif state.lock_count == 0:
            state.lock = 0
        if state.dll > 0 and state.dll >= config.dll_thr:
            state.tau = (state.tau + 1) % 64
        elif state.dll < 0 and state.dll <= -config.dll_thr:
            state.tau = (state.tau - 1) % 64
        state.dll = 0
        symbol = TrackSymbol(path, n, state.tau, state.freq, state.metric, state.lock)

    update = TrackUpdate(path, n, c, index, early, late, error, dll_step, end, TrackState(**vars(state)))
    return update, symbol


def state_registers(state):
    """state: TrackState. Returns (<path>_STATE, <path>_METRIC)."""
    position = state.tau | ((state.phase >> 8) << 8) | ((state.freq & 0xFFFF) << 16)
    metric = state.metric | ((state.dll & 0xFF) << 16) | (state.lock_count << 24)
    return position, metric


def track_load(state, tau, freq):
    """state: TrackState, changed in place; tau: TRK_<path>.tau; freq: TRK_<path>.freq (signed or 16-bit raw)."""
    state.tau = tau & 0x3F
    state.phase = 0
    state.freq = to_signed(freq, 16)
    state.dll = 0
    state.lock_count = 0
    state.lock = 0
    state.metric = 0
    state.ended = 0


def track_path(samples, config, loads=(), indices=None, path=SAT):
    """samples: the path's stream by index from 0; config: TrackConfig; loads: (n, tau, freq) loads acting before update n; indices: sample indices updated (tracking on), default all; path: SAT or TER for the records. Returns (updates, symbols)."""
    state = TrackState()
    pending = sorted(loads, key=lambda load: load[0])
    indices = range(len(samples)) if indices is None else indices
    updates = []
    symbols = []
    for n in indices:
        while pending and pending[0][0] <= n:
            _, tau, freq = pending.pop(0)
            track_load(state, tau, freq)
        update, symbol = track_update(state, samples, n, config, path)
        updates.append(update)
        if symbol:
            symbols.append(symbol)
    return updates, symbols


# Tracking of both paths and handover

def merge_order(sat_accepts, ter_accepts):
    """sat_accepts, ter_accepts: (cycle, n) of each accepted sample with tracking on. Returns [(path, n)] in processing order."""
    tagged = [(cycle, SAT, n) for cycle, n in sat_accepts] + [(cycle, TER, n) for cycle, n in ter_accepts]
    tagged.sort(key=lambda item: (item[0], item[1]))
    return [(path, n) for _, path, n in tagged]


def _path(value):
    return PATH_NAMES.index(value) if isinstance(value, str) else int(value)


@dataclass
class TrackingRun:
    updates: List[List[TrackUpdate]]
    symbols: List[List[TrackSymbol]]
    handovers: List[Handover]
    active: int
    seq: int
    states: List[TrackState]


class Engine:
    """Tracking state of both paths and the handover controller."""

    def __init__(self, config, ho_auto=0, ho_hyst=0):
        """config: TrackConfig shared by both paths; ho_auto: CTRL.ho_auto; ho_hyst: HO_HYST."""
        self.config = config
        self.ho_auto = ho_auto
        self.ho_hyst = ho_hyst
        self.states = [TrackState(), TrackState()]
        self.active = SAT
        self.seq = 0
        self.pending: Optional[int] = None
        self.updates: List[List[TrackUpdate]] = [[], []]
        self.symbols: List[List[TrackSymbol]] = [[], []]
        self.handovers: List[Handover] = []
        self.position = 0

    def load(self, path, tau, freq):
        """path: SAT/TER or 'sat'/'ter'; tau, freq: the TRK_<path> fields."""
        track_load(self.states[_path(path)], tau, freq)

    def request(self, target):
        """target: COMMIT.ho_target. A later request replaces a pending one."""
        self.pending = _path(target)

    def unpark(self):
        """No arguments. Leaving park clears both lock flags and keeps the rest."""
        for state in self.states:
            state.lock = 0

    def update(self, path, samples, n, dropped=False):
        """path: SAT or TER; samples: that path's stream; n: sample index; dropped: a load of the path meets this update in flight, so the update writes its entries and changes no state. Returns (TrackUpdate, TrackSymbol or None, Handover or None)."""
        path = _path(path)
        state = TrackState(**vars(self.states[path])) if dropped else self.states[path]
        update, symbol = track_update(state, samples, n, self.config, path)
        if dropped:
            update.symbol_end = False
            update.state = TrackState(**vars(self.states[path]))
            symbol = None
        self.updates[path].append(update)
        command = None
        if symbol:
            self.symbols[path].append(symbol)
            command = self._decide(path)
        self.position += 1
        return update, symbol, command

    def _decide(self, path):
        target = self.states[path]
        current = self.states[self.active]
        issue = False
        if self.pending == path:
            self.pending = None
            issue = True
        elif self.ho_auto and path != self.active and target.lock:
            issue = not current.lock or target.metric > current.metric + self.ho_hyst
        if not issue:
            return None
        self.active = path
        self.seq = (self.seq + 1) & 0xFF
        command = Handover(path, self.seq, self.position)
        self.handovers.append(command)
        return command

    def result(self):
        """No arguments. Returns TrackingRun."""
        return TrackingRun(self.updates, self.symbols, self.handovers, self.active, self.seq, self.states)


def run_tracking(order, sat_samples, ter_samples, config, ho_auto=0, ho_hyst=0, requests=(), loads=(), events=None):
    """order: [(path, n)] updates in processing order (see merge_order); sat_samples, ter_samples: the streams by index; config: TrackConfig; ho_auto, ho_hyst: CTRL.ho_auto, HO_HYST; loads: (position, path, tau, freq) acting before order[position]; requests: (position, target), the same way, after loads at that position; events: {position: [callable(engine)]}, last. Returns TrackingRun."""
    engine = Engine(config, ho_auto, ho_hyst)
    streams = (sat_samples, ter_samples)
    before = {}
    for position, path, tau, freq in loads:
        before.setdefault(position, []).append(lambda e, p=path, t=tau, f=freq: e.load(p, t, f))
    for position, target in requests:
        before.setdefault(position, []).append(lambda e, t=target: e.request(t))
    for position, actions in (events or {}).items():
        before.setdefault(position, []).extend(actions)
    for position, (path, n) in enumerate(order):
        for action in before.get(position, []):
            action(engine)
        path = _path(path)
        engine.update(path, streams[path], n)
    for action in before.get(len(order), []):
        action(engine)
    return engine.result()
