#!/usr/bin/env python3
"""Checks of the hopeite-acq model against independent computations."""

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import hopeite_model as model  # noqa: E402

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name} {detail}".rstrip())


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def circular_distance(a, b, modulus=256):
    d = (a - b) % modulus
    return min(d, modulus - d)


# Perturbations for showing that the checks catch faults

def inject(name):
    original_term = model.term
    original_cordic = model.cordic_phase

    def rotate_round(v, p):
        c, s = model.phasor(p)
        return (v[0] * c + v[1] * s + 63) >> 7, (v[1] * c - v[0] * s + 63) >> 7

    def energy_floor(v):
        return max(abs(v[0]), abs(v[1])) + min(abs(v[0]), abs(v[1])) // 3

    def term_wrap(x, r):
        ti, tq = original_term(x, r)
        return model.to_signed(ti, 9), model.to_signed(tq, 9)

    def add_wrap(a, b):
        return model.to_signed(a[0] + b[0], 16), model.to_signed(a[1] + b[1], 16)

    def key_no_invert(energy_value, offset, hyp):
        return (energy_value << 17) | (offset << 4) | hyp

    def cordic_short(s):
        saved = model.CORDIC_ANGLES
        model.CORDIC_ANGLES = saved[:4]
        try:
            return original_cordic(s)
        finally:
            model.CORDIC_ANGLES = saved

    faults = {
        "rotate_round": ("rotate", rotate_round),
        "energy_shift": ("energy", energy_floor),
        "term_wrap": ("term", term_wrap),
        "acc_wrap": ("add_sat", add_wrap),
        "cand_tie": ("candidate_key", key_no_invert),
        "cordic_short": ("cordic_phase", cordic_short),
    }
    if name not in faults:
        sys.exit(f"unknown fault {name}; choose from {', '.join(sorted(faults))}")
    attribute, replacement = faults[name]
    setattr(model, attribute, replacement)


# Phasor table

def test_phasor():
    wrong = [r for r in range(65) if model.QUARTER_WAVE[r] != math.floor(127 * math.cos(2 * math.pi * r / 256) + 0.5)]
    check("quarter wave", not wrong, str(wrong))
    bad = []
    for p in range(256):
        c, s = model.phasor(p)
        angle = 2 * math.pi * p / 256
        if abs(c - 127 * math.cos(angle)) > 0.5 + 1e-9 or abs(s - 127 * math.sin(angle)) > 0.5 + 1e-9:
            bad.append(p)
        if model.phasor((p + 64) & 0xFF) != (-s, c):
            bad.append(p)
    check("phasor table", not bad, str(bad[:5]))


# Rotation

def test_rotate():
    rng = random.Random(2)
    vectors = [(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(300)]
    vectors += [(4096, 0), (0, 4096), (-4080, -4080), (4096, -4080), (1, 0), (-1, 0), (64, 0), (-64, 0)]
    near = []
    rounding = []
    far = []
    for v in vectors:
        for p in range(0, 256, 7):
            c, s = model.phasor(p)
            exact = complex(v[0], v[1]) * complex(c, -s) / 128
            result = model.rotate(v, p)
            if abs(result[0] - exact.real) > 0.5 or abs(result[1] - exact.imag) > 0.5:
                near.append((v, p))
            if result != (round_half_up(Fraction(v[0] * c + v[1] * s, 128)), round_half_up(Fraction(v[1] * c - v[0] * s, 128))):
                rounding.append((v, p))
            ideal = complex(v[0], v[1]) * complex(math.cos(2 * math.pi * p / 256), -math.sin(2 * math.pi * p / 256))
            bound = 1 + abs(complex(v[0], v[1])) * (1 / 128 + 0.5 * math.sqrt(2) / 128)
            if abs(complex(*result) - ideal) > bound:
                far.append((v, p))
    check("rotate within half LSB", not near, str(near[:3]))
    check("rotate rounding", not rounding, str(rounding[:3]))
    check("rotate against ideal", not far, str(far[:3]))

    # ties round toward plus infinity
    check("rotate tie up", model.rotate((64, 0), 0) == (64, 0), str(model.rotate((64, 0), 0)))
    check("rotate tie negative", model.rotate((-64, 0), 0) == (-63, 0), str(model.rotate((-64, 0), 0)))
    check("rotate tie q", model.rotate((0, -64), 0) == (0, -63), str(model.rotate((0, -64), 0)))


# Correlation terms and segment sums

def test_correlation():
    chips = [(1, 1), (1, -1), (-1, 1), (-1, -1)]
    low = 0
    high = 0
    wrong = []
    for xi in range(-128, 128):
        for xq in range(-128, 128):
            for r in chips:
                ti, tq = model.term((xi, xq), r)
                z = complex(r[0], -r[1]) * complex(xi, xq)
                if (ti, tq) != (int(z.real), int(z.imag)):
                    wrong.append(((xi, xq), r))
                low = min(low, ti, tq)
                high = max(high, ti, tq)
    check("term against complex", not wrong, str(wrong[:3]))
    check("term range", (low, high) == (-256, 256), f"{low}..{high}")

    # clipped corner: 256 per term, 4096 per segment, no wrap
    check("clipped term", model.term((-128, -128), (-1, -1)) == (256, 0))
    check("clipped segment", model.segment_sum([(-128, -128)] * 16, [(-1, -1)] * 16) == (4096, 0))
    check("clipped tracking segment", model.segment_sum([(-256, -256)] * 16, [(-1, -1)] * 16) == (8192, 0))
    check("segment low corner", model.segment_sum([(-128, -128)] * 16, [(1, 1)] * 16) == (-4096, 0))

    rng = random.Random(3)
    wrong = []
    for _ in range(200):
        samples = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(16)]
        seg_chips = [rng.choice(chips) for _ in range(16)]
        total = sum((complex(r[0], -r[1]) * complex(*x) for x, r in zip(samples, seg_chips)), 0j)
        if model.segment_sum(samples, seg_chips) != (int(total.real), int(total.imag)):
            wrong.append(samples)
    check("segment against complex", not wrong, f"{len(wrong)} differ")


# Saturating add and energy

def test_add_energy():
    check("sat add high", model.add_sat((32000, -32000), (1000, -1000)) == (32767, -32768))
    check("sat add edge", model.add_sat((32767, -32768), (0, 0)) == (32767, -32768))
    check("sat add over by one", model.add_sat((32767, -32768), (1, -1)) == (32767, -32768))
    check("sat add plain", model.add_sat((100, -5), (-300, 7)) == (-200, 2))
    cases = {
        (3, 4): 5, (-7, 2): 8, (0, 0): 0, (5, -5): 7, (1, 1): 1,
        (-32768, -32768): 49152, (-32768, 32767): 49151, (0, -9): 9, (1000, 0): 1000,
    }
    for v, expected in cases.items():
        check("energy", model.energy(v) == expected, f"E{v}={model.energy(v)}")


# Search

def reference_search(samples, first, count, uw, hyp_step):
    """Direct computation per hypothesis with complex numbers."""
    chips = []
    for word in uw:
        for k in range(16):
            bits = (word >> (2 * k)) & 3
            chips.append(complex(-1 if bits & 1 else 1, -1 if bits & 2 else 1))
    steps = [(hyp_step[h // 4] >> (8 * (h % 4))) & 0xFF for h in range(12)]
    out = {}
    for o in range(first, first + count):
        for h in range(12):
            acc = [0, 0]
            for s in range(4):
                total = sum(chips[16 * s + k].conjugate() * complex(*samples[o + 16 * s + k]) for k in range(16))
                c, sn = model.phasor((s * steps[h]) % 256)
                turned = complex(total.real, total.imag) * complex(c, -sn)
                part = (round_half_up(Fraction(int(turned.real), 128)), round_half_up(Fraction(int(turned.imag), 128)))
                acc = [max(-32768, min(32767, acc[0] + part[0])), max(-32768, min(32767, acc[1] + part[1]))]
            a, b = abs(acc[0]), abs(acc[1])
            out[(o, h)] = (tuple(acc), max(a, b) + min(a, b) // 2)
    return out


def reference_candidates(results, threshold):
    entered = [(e, o, h) for (o, h), e in results if e >= threshold]
    entered.sort(key=lambda item: (-item[0], item[1], item[2]))
    return [(e, o, h) for e, o, h in entered[:16]]


def test_search():
    rng = random.Random(4)
    uw = [rng.getrandbits(32) for _ in range(4)]
    hyp_step = [rng.getrandbits(32) for _ in range(3)]
    chips = model.uw_chips(uw)
    check("unique word registers", model.uw_registers(chips) == uw)
    check("step registers", model.hyp_step_registers(model.hyp_steps(hyp_step)) == hyp_step)

    # ring with the snapshot wrapping past address 8191
    ring = [(rng.randint(-20, 20), rng.randint(-20, 20)) for _ in range(8192)]
    base = 2040
    snap = [ring[(4 * base + o) % 8192] for o in range(300)]
    for o in range(100, 164):
        a, b = chips[(o - 100) % 64]
        snap[o] = (a * 90 + rng.randint(-3, 3), b * 90 + rng.randint(-3, 3))
        ring[(4 * base + o) % 8192] = snap[o]
    run = model.search_replay(ring, base, 20, 150, uw, hyp_step, 0, valid_words=2048)
    expected = reference_search(snap, 20, 150, uw, hyp_step)
    check("search result count", len(run.results) == 150 * 12)
    mismatches = [r for r in run.results if (r.acc, r.energy) != expected[(r.offset, r.hyp)]]
    check("search accumulators", not mismatches, f"{len(mismatches)} differ")
    wanted = reference_candidates([((r.offset, r.hyp), r.energy) for r in run.results], 0)
    check("search candidates", [(c.energy, c.offset, c.hyp) for c in run.candidates] == wanted)
    check("search peak offset", run.candidates[0].offset == 100, str(run.candidates[0]))
    check("search entries", run.entries == [expected[(169, h)][0] for h in range(12)])

    # clipped unique word: every segment at its largest, checked against the unclipped value
    clipped_uw = [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF]
    flat = [(-128, -128)] * 64
    run = model.search_replay(flat, 0, 0, 1, clipped_uw, [0, 0, 0], 0)
    check("clipped search sums", run.results[0].sums == ((4096, 0),) * 4)
    unclipped = 4 * 16 * 256 * 127 / 128
    check("clipped search energy", run.results[0].energy == round(unclipped), str(run.results[0].energy))

    # clipped pilot on a mixed word keeps its peak
    pilot = [(-128 if a < 0 else 127, -128 if b < 0 else 127) for a, b in chips]
    stream = [(0, 0)] * 40 + pilot + [(0, 0)] * 40
    run = model.search_replay(stream, 0, 0, 80, uw, [0, 0, 0], 0)
    best = run.candidates[0]
    ideal = sum(abs(x[0]) + abs(x[1]) for x in pilot) * 127 / 128
    check("clipped pilot peak", best.offset == 40 and best.energy >= 0.99 * ideal, f"{best} ideal {ideal:.0f}")

    # live search reports the oldest sample's index modulo 8192
    live = [(rng.randint(-50, 50), rng.randint(-50, 50)) for _ in range(8300)]
    run = model.search_live(live, 8190, 5, uw, hyp_step, 0)
    check("live offsets", sorted({r.offset for r in run.results}) == [0, 1, 2, 8190, 8191])
    replay = model.search_replay(live[8000:], 0, 190, 5, uw, hyp_step, 0)
    check("live against replay", [(r.acc, r.hyp) for r in run.results] == [(r.acc, r.hyp) for r in replay.results])

    check("empty search", model.search_replay(ring, 0, 0, 0, uw, hyp_step, 0).candidates == [])


# Candidate list

def test_candidates():
    rng = random.Random(5)
    wrong = []
    for trial in range(40):
        results = []
        for o in rng.sample(range(8192), 30):
            for h in rng.sample(range(12), 3):
                results.append(((o, h), rng.choice([500, 500, 501, 700, 900, rng.randint(0, 1000)])))
        threshold = rng.choice([0, 500, 501, 800])
        wanted = reference_candidates(results, threshold)
        for _ in range(3):
            rng.shuffle(results)
            candidates = model.CandidateList(threshold)
            for (o, h), e in results:
                candidates.offer(e, o, h)
            got = [(c.energy, c.offset, c.hyp) for c in candidates.freeze()]
            if got != wanted:
                wrong.append(trial)
    check("candidate order", not wrong, f"trials {sorted(set(wrong))}")

    # ties: equal energy, smaller offset first, then smaller hypothesis
    candidates = model.CandidateList(10)
    for o, h in [(7, 3), (7, 1), (2, 11), (9, 0), (2, 0)]:
        candidates.offer(10, o, h)
    candidates.offer(9, 0, 0)
    got = [(c.offset, c.hyp) for c in candidates.freeze()]
    check("candidate ties", got == [(2, 0), (2, 11), (7, 1), (7, 3), (9, 0)], str(got))
    words, count = model.cand_registers(candidates.freeze())
    check("candidate registers", count == 5 and words[0] == (10 | (1 << 31), 2) and words[1] == (10 | (11 << 16) | (1 << 31), 2) and words[5] == (0, 0))


# CORDIC

def test_cordic():
    rng = random.Random(6)
    worst = 0
    for _ in range(4000):
        radius = rng.choice([300, 2000, 50000, 700000])
        angle = rng.random() * 2 * math.pi
        s = (int(radius * math.cos(angle)), int(radius * math.sin(angle)))
        s = (max(-(1 << 20), min((1 << 20) - 1, s[0])), max(-(1 << 20), min((1 << 20) - 1, s[1])))
        expected = round(math.atan2(s[1], s[0]) * 128 / math.pi) % 256
        distance = circular_distance(model.cordic_phase(s), expected)
        worst = max(worst, distance)
    check("cordic against atan2", worst <= 1, f"worst {worst}")
    for s, expected in [((1000, 0), 0), ((0, 1000), 64), ((-1000, 0), 128), ((0, -1000), 192), ((500, 500), 32), ((-500, 500), 96)]:
        check("cordic axes", model.cordic_phase(s) == expected, f"{s} -> {model.cordic_phase(s)}")


# Guard correlator

def reference_gcor(segments):
    """segments: [(N, G, samples)] between clears. Returns [(S, valid, position)] and published blocks."""
    rows = []
    blocks = []
    for n, g, samples in segments:
        products = []
        block = []
        count = 0
        for j, x in enumerate(samples):
            if j >= n:
                y = samples[j - n]
                products.append(((x[0] * y[0] + x[1] * y[1] + 32) // 64, (x[1] * y[0] - x[0] * y[1] + 32) // 64))
            else:
                products.append((0, 0))
            window = products[max(0, j - g + 1):]
            s = (sum(p[0] for p in window), sum(p[1] for p in window))
            valid = j >= n + g
            a, b = abs(s[0]), abs(s[1])
            metric = max(a, b) + min(a, b) // 2
            position = (j - n - g) % (n + g) if valid else None
            rows.append((s, metric, valid, position))
            if valid:
                block.append((metric, position, s))
                if len(block) == n + g:
                    best = max(block, key=lambda item: (item[0], -item[1]))
                    count = (count + 1) % 256
                    blocks.append((best[0], model.cordic_phase(best[2]), best[1], count))
                    block = []
    return rows, blocks


def test_gcor():
    check("gcor lengths", [model.gcor_lengths(n, g) for n, g in [(0, 0), (1, 1), (2, 2), (3, 3)]] == [(1024, 32), (2048, 128), (4096, 512), (4096, 1024)])
    rng = random.Random(7)
    tone = [(int(90 * math.cos(0.3 * k)) + rng.randint(-20, 20), int(90 * math.sin(0.3 * k)) + rng.randint(-20, 20)) for k in range(4700)]
    first = tone[:2300]
    second = tone[2300:]
    rows, blocks = reference_gcor([(1024, 32, first), (1024, 64, second)])
    out, correlator = model.gcor_run(tone, 1024, 32, clears={2300: (1024, 64)})
    model_rows = [(r.s, r.metric, r.valid, r.position) for r in out]
    check("gcor sums", model_rows == rows, f"first difference at {next((i for i, (a, b) in enumerate(zip(model_rows, rows)) if a != b), None)}")
    published = [r.published for r in out if r.published]
    check("gcor blocks", published == blocks, f"{published} vs {blocks}")
    check("gcor block count", len(blocks) == 2)
    check("gcor registers", correlator.registers()[1] >> 31 == 1 and (correlator.registers()[1] >> 16) & 0xFF == 1)

    # largest product magnitudes fit the stated range
    check("gcor product high", model.guard_product((-128, -128), (-128, -128)) == (512, 0))
    corners = (-128, -127, 126, 127)
    parts = [part for xi in corners for xq in corners for yi in corners for yq in corners for part in model.guard_product((xi, xq), (yi, yq))]
    check("gcor product range", (min(parts), max(parts)) == (-510, 512), f"{min(parts)}..{max(parts)}")


# Ring

def test_ring():
    samples = [(1, 2), (3, 4), (-1, -2), (-128, 127)]
    word = model.pack_word(samples)
    check("ring packing", word == 0x807FFFFE03040102, hex(word))
    check("ring unpacking", model.unpack_word(word) == samples)

    ring = model.ring_run([(k % 100, -(k % 100)) for k in range(10)])
    check("ring pointers", (ring.write_pointer, ring.valid_words, ring.base) == (2, 2, 0))
    ring.restart()
    check("ring restart", (ring.write_pointer, ring.valid_words, ring.base) == (2, 0, 2))
    for k in range(8):
        ring.capture((k, k))
    check("ring after restart", (ring.write_pointer, ring.valid_words, ring.base) == (4, 2, 2))
    check("ring snapshot", ring.snapshot() == [(k, k) for k in range(8)])

    ring = model.ring_run([(k % 7, k % 5) for k in range(8192 + 14)], restarts=[3])
    check("ring full", ring.full and ring.valid_words == 2048 and ring.base == ring.write_pointer == 2)
    check("ring registers", model.ring_registers(ring) == (2 | (2 << 12) | (1 << 31), 2048))
    check("ring oldest", ring.snapshot()[0] == ((3 + 8) % 7, (3 + 8) % 5), str(ring.snapshot()[0]))


# Tracking

def pilot_stream(uw, tau0, amplitude, length, freq=0):
    chips = model.uw_chips(uw)
    out = []
    for m in range(length):
        a, b = chips[(m - tau0) % 64]
        z = complex(amplitude * a, amplitude * b) * complex(math.cos(2 * math.pi * freq * m / 65536), math.sin(2 * math.pi * freq * m / 65536))
        out.append((round(z.real), round(z.imag)))
    return out


def test_tracking():
    rng = random.Random(8)
    uw = tuple(rng.getrandbits(32) for _ in range(4))
    chips = [complex(a, b) for a, b in model.uw_chips(uw)]
    stream = pilot_stream(uw, 10, 40, 64 * 8)
    config = model.TrackConfig(uw=uw, kp=6, ki=1, dll_thr=60, lock_thr=1000)
    updates, symbols = model.track_path(stream, config, loads=[(0, 10, 0)])

    # entries against a direct computation at the phasor used
    bad = 0
    for update in updates:
        n = update.n
        x = [complex(*stream[m]) if m >= 0 else 0 for m in range(n - 17, n + 1)]
        c = (n - 1 - 10) % 64
        early = sum(chips[(c - 15 + k) % 64].conjugate() * (x[k + 1] + x[k]) for k in range(16))
        late = sum(chips[(c - 15 + k) % 64].conjugate() * (x[k + 1] + x[k + 2]) for k in range(16))
        expected = (model.rotate((int(early.real), int(early.imag)), update.phasor), model.rotate((int(late.real), int(late.imag)), update.phasor))
        if (update.early, update.late) != expected or update.chip_phase != c:
            bad += 1
    check("tracking entries", bad == 0, f"{bad} updates differ")
    check("tracking symbol positions", [s.n for s in symbols] == [10 + 64 * k for k in range(8)])
    check("tracking lock", [s.lock for s in symbols[:4]] == [0, 0, 1, 1], str([s.lock for s in symbols]))
    end = updates[10 + 64 * 3]
    p = (end.early[0] + end.late[0], end.early[1] + end.late[1])
    check("tracking metric", symbols[3].metric == model.energy(p))
    position, metric = model.state_registers(end.state)
    check("state registers", position == 10 | ((end.state.phase >> 8) << 8) | ((end.state.freq & 0xFFFF) << 16) and metric & 0xFFFF == symbols[3].metric and metric >> 24 == 3)

    # timing pulled in from one sample either side
    for loaded in (9, 11):
        _, symbols = model.track_path(pilot_stream(uw, 10, 40, 64 * 12), config, loads=[(0, loaded, 0)])
        check("tracking dll pull", [s.tau for s in symbols[-4:]] == [10] * 4, f"from {loaded}: {[s.tau for s in symbols]}")

    # carrier offset of 100 per sample is followed
    _, symbols = model.track_path(pilot_stream(uw, 10, 40, 64 * 40, freq=100), model.TrackConfig(uw=uw, kp=6, ki=1, dll_thr=200, lock_thr=1000), loads=[(0, 10, 0)])
    check("tracking frequency", all(abs(s.freq - 100) <= 16 for s in symbols[-10:]) and symbols[-1].lock == 1, str([s.freq for s in symbols[-10:]]))

    # saturation of freq and dll, and the zero threshold
    zero = [(0, 0)] * 200
    for sample, freq, expected_error, expected in [((10, 50), 32767, 1, 32767), ((50, 10), -32768, -1, -32768), ((50, 10), 32767, -1, -1)]:
        state = model.TrackState(freq=freq)
        update, _ = model.track_update(state, [sample] * 40, 30, model.TrackConfig(ki=15))
        check("freq saturates", (update.error, state.freq) == (expected_error, expected), f"{update.error} {state.freq}")
    check("dll saturates", model.saturate(127 + 1, 8) == 127 and model.saturate(-128 - 1, 8) == -128)
    for dll, expected in [(0, 0), (5, 1), (-1, 63)]:
        state = model.TrackState(dll=dll)
        model.track_update(state, zero, 64, model.TrackConfig(dll_thr=0))
        check("dll zero threshold", state.tau == expected and state.dll == 0, f"dll {dll} tau {state.tau}")
    state = model.TrackState(dll=4, tau=5)
    model.track_update(state, zero, 69, model.TrackConfig(dll_thr=5))
    check("dll below threshold", state.tau == 5)


# Handover

def test_handover():
    rng = random.Random(9)
    uw = tuple(rng.getrandbits(32) for _ in range(4))
    sat = pilot_stream(uw, 20, 30, 64 * 10)
    ter = pilot_stream(uw, 40, 60, 64 * 10)
    config = model.TrackConfig(uw=uw, kp=6, ki=1, dll_thr=200, lock_thr=500)
    order = model.merge_order([(15 * n, n) for n in range(640)], [(15 * n + 3, n) for n in range(640)])
    loads = [(0, model.SAT, 20, 0), (0, model.TER, 40, 0)]

    run = model.run_tracking(order, sat, ter, config, ho_auto=1, ho_hyst=100, loads=loads)
    ter_third = run.symbols[model.TER][2]
    check("auto handover", [(h.path, h.seq) for h in run.handovers] == [(model.TER, 1)], str(run.handovers))
    check("auto handover at lock", order[run.handovers[0].position] == (model.TER, ter_third.n))
    check("active path", run.active == model.TER and run.seq == 1)

    run = model.run_tracking(order, sat, ter, config, ho_auto=1, ho_hyst=60000, loads=loads)
    check("hysteresis holds", run.handovers == [], str(run.handovers))

    run = model.run_tracking(order, sat, ter, config, ho_auto=0, loads=loads, requests=[(100, model.TER), (120, model.SAT), (300, model.SAT)])
    sat_ends = [order.index((model.SAT, s.n)) for s in run.symbols[model.SAT]]
    first = next(p for p in sat_ends if p >= 120)
    second = next(p for p in sat_ends if p >= 300)
    check("request replaced and active target", [(h.path, h.seq, h.position) for h in run.handovers] == [(model.SAT, 1, first), (model.SAT, 2, second)], str(run.handovers))

    # a symbol end dropped by a load in flight writes its entries and changes nothing else
    engines = [model.Engine(config), model.Engine(config)]
    for engine in engines:
        engine.load(model.TER, 40, 0)
        for n in range(40):
            engine.update(model.TER, ter, n)
        engine.request(model.TER)
    before = model.TrackState(**vars(engines[1].states[model.TER]))
    kept = engines[0].update(model.TER, ter, 40)
    dropped = engines[1].update(model.TER, ter, 40, dropped=True)
    check("dropped update entries", (dropped[0].early, dropped[0].late, dropped[0].phasor) == (kept[0].early, kept[0].late, kept[0].phasor))
    check("dropped update state", engines[1].states[model.TER] == before and kept[1] is not None and kept[2] is not None, str(engines[1].states[model.TER]))
    check("dropped update strobe", dropped[1] is None and dropped[2] is None and engines[1].pending == model.TER)

    same = model.merge_order([(5, 0), (20, 1)], [(5, 0), (12, 1)])
    check("same cycle order", same == [(model.SAT, 0), (model.TER, 0), (model.TER, 1), (model.SAT, 1)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inject", help="perturb one model function to show that the checks fail")
    args = parser.parse_args()
    if args.inject:
        inject(args.inject)
    tests = [test_phasor, test_rotate, test_correlation, test_add_energy, test_search, test_candidates,
             test_cordic, test_gcor, test_ring, test_tracking, test_handover]
    for test in tests:
        try:
            test()
        except Exception as error:
            check(test.__name__, False, f"raised {type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
