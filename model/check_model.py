#!/usr/bin/env python3
"""Check the SystemVerilog reference model against a floating-point computation.

Run from the repository's root: python3 model/check_model.py [--work DIR] [--model PACKAGE]
"""

import argparse
import math
import os
import subprocess
import sys

import numpy as np

POINTS = 2048
PAIRS = 8 * (POINTS + 7) + 100
FIRST_VALID = 12
LAST_VALID = 2035
COMP_H = [341, -979, 194, 2576, -2562, -5028, 10386, 22906,
          10386, -5028, -2562, 2576, 194, -979, 341]
CORDIC_A = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
SOLVER_R = [0, 65536, 32768, 21845, 16384, 13107, 10923]
# every 16-bit record keeps both fits within this (the design plan, Least-squares fit)
FIT_BOUND = 3182981
M32 = (1 << 32) - 1
M48 = (1 << 48) - 1

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name} {detail}")
    else:
        failed += 1
        print(f"FAIL {name} {detail}")


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp16u(value):
    return max(0, min(65535, value))


# Integer arithmetic, written again from the specification

QT = [int(math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)) for i in range(256)]


def table_sine(p):
    quadrant, index = p >> 8, p & 255
    if quadrant == 0:
        return QT[index]
    if quadrant == 1:
        return QT[255 - index]
    if quadrant == 2:
        return -QT[index]
    return -QT[255 - index]


def cordic(i_in, q_in):
    if i_in < 0:
        x, y, z = -i_in, -q_in, 32768
    else:
        x, y, z = i_in, q_in, 0
    for i in range(16):
        if y >= 0:
            x, y, z = wrap(x + (y >> i), 18), wrap(y - (x >> i), 18), z + CORDIC_A[i]
        else:
            x, y, z = wrap(x - (y >> i), 18), wrap(y + (x >> i), 18), z - CORDIC_A[i]
        z &= 0xFFFF
    return z


def front_end_exact(pairs, nco, start, rate, shift):
    state_i = [0] * 4
    state_q = [0] * 4
    comb_i = [0] * 4
    comb_q = [0] * 4
    w_i = []
    w_q = []
    for k in range(8 * (POINTS + 7)):
        pair = pairs[k]
        samples = [wrap(pair & 0xFFF, 12), wrap(pair >> 12, 12)]
        theta0 = (2 * nco * k) & M32
        thetas = [theta0, (theta0 + nco) & M32]
        mixed_i = []
        mixed_q = []
        for x, theta in zip(samples, thetas):
            p = theta >> 22
            mixed_i.append((x * table_sine((p + 256) & 1023)) >> 13)
            mixed_q.append((x * -table_sine(p)) >> 13)
        a0, a1 = mixed_i
        b0, b1 = mixed_q
        for s in range(4):
            a0 = wrap(state_i[s] + a0, 30)
            a1 = wrap(a0 + a1, 30)
            state_i[s] = a1
            b0 = wrap(state_q[s] + b0, 30)
            b1 = wrap(b0 + b1, 30)
            state_q[s] = b1
        if k % 8 == 7:
            ci, cq = a1, b1
            for s in range(4):
                ci, comb_i[s] = wrap(ci - comb_i[s], 30), ci
                cq, comb_q[s] = wrap(cq - comb_q[s], 30), cq
            w_i.append(ci >> 14)
            w_q.append(cq >> 14)
    phase = []
    for n in range(POINTS):
        acc_i = sum(COMP_H[k] * w_i[n + 7 - k] for k in range(15) if n + 7 - k >= 0)
        acc_q = sum(COMP_H[k] * w_q[n + 7 - k] for k in range(15) if n + 7 - k >= 0)
        phase.append(cordic(sat(acc_i >> 15, 16), sat(acc_q >> 15, 16)))
    unwrapped = [phase[0]]
    for n in range(1, POINTS):
        unwrapped.append((unwrapped[-1] + wrap(phase[n] - phase[n - 1], 16)) & M32)
    ideal = 0
    freq = start
    rate48 = wrap(rate, 32) & M48
    raw = []
    for n in range(POINTS):
        raw.append((unwrapped[n] - (ideal >> 16)) & M32)
        ideal = (ideal + freq) & M48
        freq = (freq + rate48) & M48
    e = []
    for n in range(POINTS):
        reference = raw[0] if n < 12 else raw[12]
        e.append(sat(wrap(raw[n] - reference, 32) >> shift, 16))
    return e


def fit_exact(e):
    s1 = 0
    s2 = 0
    for n in range(FIRST_VALID, LAST_VALID + 1):
        m = 2 * n - 2047
        s1 += m * e[n]
        s2 += (m * m - 1365525) * e[n]
    return (s1 * 3258964 + (1 << 35)) >> 36, (s2 * 3128169 + (1 << 45)) >> 46


def update_exact(e, old, loop_gain, a1, a2, a3, delta_rate, delta_offset):
    new = []
    for n in range(POINTS):
        c = min(max(n, 15), 2032)
        s = a1 * (e[c + 1] - e[c - 1]) + a2 * (e[c + 2] - e[c - 2]) + a3 * (e[c + 3] - e[c - 3])
        d = sat(s >> 8, 16)
        new.append(clamp16u(old[n] - ((loop_gain * d) >> 12) + ((delta_rate * (2 * n - 2047)) >> 11)
                            + delta_offset))
    return new


def play_exact(playing, park, next_start, idle, codes):
    # Cycle by cycle from sweep_start. The next sweep owns the port from its cycle 2 on.
    loads = []
    end = 8 * 4096 if next_start < 0 else next_start + 2
    for k in range(end):
        if playing and k % 8 == 4:
            n = k // 8
            if n < POINTS:
                loads.append((n, codes[n]))
            elif park and n < 4096:
                loads.append((n, idle))
    return loads


def ramp_exact(start, step):
    return [clamp16u(start + ((step * n) >> 8)) for n in range(POINTS)]


def solver_exact(enable, gain_offset, gain_rate, fit_offset, fit_rate):
    count = bin(enable).count("1")
    enabled = [k for k in range(6) if enable >> k & 1]
    mean_offset = (sum(fit_offset[k] * SOLVER_R[count] for k in enabled) + (1 << 15)) >> 16
    mean_rate = (sum(fit_rate[k] * SOLVER_R[count] for k in enabled) + (1 << 15)) >> 16
    deltas = []
    for k in range(6):
        if k in enabled:
            deltas.append(((gain_offset * (mean_offset - fit_offset[k])) >> 24,
                           (gain_rate * (mean_rate - fit_rate[k])) >> 24))
        else:
            deltas.append((0, 0))
    return deltas


# Floating-point chain: exact NCO, filters in float, atan2

def front_end_float(pairs, nco, start, rate, shift):
    pairs = np.asarray(pairs[:8 * (POINTS + 7)], dtype=np.int64)
    x = np.empty(2 * len(pairs))
    x[0::2] = ((pairs & 0xFFF) ^ 0x800) - 0x800
    x[1::2] = (((pairs >> 12) & 0xFFF) ^ 0x800) - 0x800
    s = np.arange(len(x), dtype=np.float64)
    baseband = x * np.exp(-2j * np.pi * (nco / 2.0**32) * s)
    cic = np.ones(16)
    for _ in range(3):
        cic = np.convolve(cic, np.ones(16))
    filtered = np.convolve(baseband, cic)[:len(x)]
    w = filtered[15::16][:POINTS + 7]
    h = np.array(COMP_H, dtype=np.float64) / 2.0**15
    padded = np.concatenate([np.zeros(7), w])
    y = np.array([np.dot(h, padded[n + 14 - np.arange(15)]) for n in range(POINTS)])
    phase = np.unwrap(np.angle(y)) / (2 * np.pi)
    freq = start + wrap(rate, 32) * np.arange(POINTS, dtype=np.float64)
    ideal = np.concatenate([[0.0], np.cumsum(freq)[:-1]]) / 2.0**32
    raw = phase - ideal
    e = np.empty(POINTS)
    e[:12] = raw[:12] - raw[0]
    e[12:] = raw[12:] - raw[12]
    return e * 2.0**(16 - shift)


def fit_float(e):
    n = np.arange(FIRST_VALID, LAST_VALID + 1)
    m = 2.0 * n - 2047
    q = m * m - 1365525
    basis = np.stack([np.ones_like(m), m, q], axis=1)
    coefficients = np.linalg.lstsq(basis, np.asarray(e)[n], rcond=None)[0]
    return 2 * coefficients[1] * 2.0**16, 8 * coefficients[2] * 2.0**24


# Sample generation

def tone(frequency, amplitude=1500.0, phase0=0.0, chirp=0.0, noise=0.0, seed=1):
    """frequency and chirp in turns per sample and per sample squared, centred on mid-sweep"""
    rng = np.random.default_rng(seed)
    s = np.arange(2 * PAIRS, dtype=np.float64)
    centre = 2 * 8192.0
    phase = phase0 + frequency * s + 0.5 * chirp * (s - centre) ** 2
    x = np.round(amplitude * np.cos(2 * np.pi * phase) + noise * rng.standard_normal(len(s)))
    x = np.clip(x, -2048, 2047).astype(np.int64) & 0xFFF
    return [int(a) | (int(b) << 12) for a, b in zip(x[0::2], x[1::2])]


def run_model(work, package, lines):
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "obj", "Vcsu_model_check")
    sources = [package, "model/csu_model_check.sv"]
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-WIDTH",
                            "--top-module", "csu_model_check", "-Mdir", os.path.join(work, "obj")] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        raise SystemExit("the model did not build")
    cases = os.path.join(work, "cases.txt")
    with open(cases, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run([binary, f"+cases={cases}"], check=True, capture_output=True, text=True)
    blocks = []
    current = []
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            blocks.append(current)
            current = []
        elif words[0] in ("E", "FIT", "C", "D", "T", "P", "R"):
            current.append(words)
        elif words[0] == "CASES":
            pass
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/model_check")
    parser.add_argument("--model", default="model/csu_model_pkg.sv")
    args = parser.parse_args()

    nco = 0x23456789
    front_cases = []

    # name, pairs, nco, start, rate, shift
    front_cases.append(("tone_at_nco", tone(nco / 2.0**32, phase0=0.37), nco, 0, 0, 4))
    front_cases.append(("tone_at_nco_half_turn", tone(nco / 2.0**32, amplitude=700, phase0=0.4999),
                        nco, 0, 0, 0))
    offset_turns = 0.01 / 16
    front_cases.append(("frequency_offset", tone(nco / 2.0**32 + offset_turns, phase0=0.81),
                        nco, 0, 0, 6))
    chirp_turns = 0.02 / (16 * 16 * 1024)
    front_cases.append(("rate_error", tone(nco / 2.0**32, phase0=0.13, chirp=chirp_turns), nco, 0, 0, 6))
    start = int(0.03 * 2**32)
    rate = int(-0.00004 * 2**32)
    chirp_pairs = []
    generator = np.random.default_rng(7)
    phase = 0.21
    for k in range(PAIRS):
        point = k / 8.0 - 1.4
        per_sample = nco / 2.0**32 + (start + rate * point) / 2.0**32 / 16
        pair = 0
        for half in range(2):
            value = int(round(1400 * math.cos(2 * math.pi * phase) + generator.normal(0, 1.5)))
            pair |= (max(-2048, min(2047, value)) & 0xFFF) << (12 * half)
            phase += per_sample
        chirp_pairs.append(pair)
    front_cases.append(("ideal_chirp", chirp_pairs, nco, start, rate & M32, 3))
    front_cases.append(("large_offset_saturates", tone(nco / 2.0**32 + 0.02 / 16), nco, 0, 0, 0))
    generator = np.random.default_rng(3)
    full_scale = generator.integers(0, 1 << 24, PAIRS)
    front_cases.append(("random_full_scale", [int(v) for v in full_scale], 0, 0x9ABCDEF0, 0x80000001, 15))
    front_cases.append(("constant_negative_full_scale", [0x800800] * PAIRS, 0, 0, 0, 0))
    front_cases.append(("noisy_tone_shift4", tone(nco / 2.0**32 - 0.001 / 16, noise=3.0, phase0=0.66),
                        0x23456789, 0x00200000, 0x00001234, 4))

    lines = ["TABLE"]
    for name, pairs, nco_freq, start_freq, chirp_rate, shift in front_cases:
        lines.append(f"FE {nco_freq:08x} {start_freq:08x} {chirp_rate:08x} {shift} {len(pairs)}")
        lines.extend(f"{p:06x}" for p in pairs)

    generator = np.random.default_rng(11)
    update_cases = []
    ramp_e = [0] * POINTS
    for n in range(POINTS):
        ramp_e[n] = int(round(3.25 * (n - 1024)))
    old = [int(v) for v in generator.integers(1000, 64000, POINTS)]
    update_cases.append(("linear_error", ramp_e, old, 4096, 146, 293, 439, 0, 0))
    update_cases.append(("linear_error_with_deltas", ramp_e, old, 2048, 146, 293, 439, 1000, -250))
    random_e = [int(v) for v in generator.integers(-32768, 32768, POINTS)]
    random_old = [int(v) for v in generator.integers(0, 65536, POINTS)]
    update_cases.append(("saturating", random_e, random_old, 32767, -32768, 32767, -32768, 32767, -32768))
    update_cases.append(("saturating_negative", random_e, random_old, -32768, 32767, -32768, 32767,
                         -32768, 32767))
    quadratic_e = [int(round(0.004 * (n - 1024) ** 2)) for n in range(POINTS)]
    update_cases.append(("quadratic_error", quadratic_e, old, 4096, 146, 293, 439, -77, 33))
    for name, e, old_code, *values in update_cases:
        lines.append("UPD " + " ".join(str(v) for v in values))
        lines.extend(str(v) for v in e)
        lines.extend(str(v) for v in old_code)

    fit_cases = [("fit_quadratic", quadratic_e), ("fit_linear", ramp_e),
                 ("fit_extreme_rate", [32767 if (2 * n - 2047) ** 2 > 1365525 else -32768
                                       for n in range(POINTS)]),
                 ("fit_extreme_offset", [32767 if 2 * n > 2047 else -32768 for n in range(POINTS)])]
    for name, e in fit_cases:
        lines.append("FIT")
        lines.extend(str(v) for v in e)

    ramp_cases = [(20000, 1638), (65000, 32767), (300, -32768), (0, 0), (65535, 1)]
    for start_code, step in ramp_cases:
        lines.append(f"RAMP {start_code} {step}")

    solver_cases = []
    for enable in (0x3F, 0x01, 0x00, 0x2A, 0x1F):
        fit_offset = [int(v) for v in generator.integers(-FIT_BOUND, FIT_BOUND + 1, 6)]
        fit_rate = [int(v) for v in generator.integers(-FIT_BOUND, FIT_BOUND + 1, 6)]
        solver_cases.append((enable, 32767, -32768, fit_offset, fit_rate))
    # the fits' bound, one channel against five
    solver_cases.append((0x3F, -32768, 32767, [FIT_BOUND] + [-FIT_BOUND] * 5, [-FIT_BOUND] + [FIT_BOUND] * 5))
    solver_cases.append((0x3F, 19661, 4915, [1000, 0, 0, 0, 0, 0], [-400000, 0, 0, 0, 0, 0]))
    for enable, gain_offset, gain_rate, fit_offset, fit_rate in solver_cases:
        lines.append(f"SOLVE {enable} {gain_offset} {gain_rate} "
                     + " ".join(f"{o} {r}" for o, r in zip(fit_offset, fit_rate)))

    # Player cases with the park on and off, no complete buffer, and sweep_start around a retrace slot
    play_codes = [int(v) for v in generator.integers(0, 65536, POINTS)]
    play_cases = [(1, 1, -1), (1, 0, -1), (0, 1, -1), (1, 1, 17512), (1, 0, 17512),
                  (1, 1, 8 * 2100 + 3), (1, 1, 8 * 2100 + 2), (1, 1, 12001)]
    for playing, park, next_start in play_cases:
        lines.append(f"PLAY {playing} {park} {next_start} 24000")
        lines.extend(str(v) for v in play_codes)

    control_cases = [0x0, 0xFFFFFFFF, 0x4, 0xFFFFFFFB, 0x3, 0x5]
    for written in control_cases:
        lines.append(f"CONTROL {written:08x}")

    blocks = run_model(args.work, args.model, lines)
    expected_blocks = (1 + len(front_cases) + len(update_cases) + len(fit_cases) + len(ramp_cases)
                       + len(solver_cases) + len(play_cases) + len(control_cases))
    check("model_ran", len(blocks) == expected_blocks, f"{len(blocks)} of {expected_blocks} results")
    if len(blocks) != expected_blocks:
        return 1
    block = iter(blocks)

    # Sine table against an exact evaluation; no entry may sit near a rounding tie
    table = [int(words[2]) for words in next(block)]
    import mpmath
    mpmath.mp.dps = 40
    exact = [32767 * mpmath.sin(2 * mpmath.pi * (i + mpmath.mpf(0.5)) / 1024) for i in range(256)]
    margin = min(abs(float(v - mpmath.floor(v)) - 0.5) for v in exact)
    check("sine_table", table == [int(mpmath.nint(v)) for v in exact] and margin > 1e-6,
          f"tie margin {margin:.3g}")

    for name, pairs, nco_freq, start_freq, chirp_rate, shift in front_cases:
        words = next(block)
        e_model = [int(w[2]) for w in words if w[0] == "E"]
        fit_model = [int(w) for w in words[-1][1:3]]
        e_exact = front_end_exact(pairs, nco_freq, start_freq, chirp_rate, shift)
        mismatches = [n for n in range(POINTS) if e_exact[n] != e_model[n]]
        check(f"{name}:record_exact", not mismatches,
              f"first mismatch at {mismatches[0]}" if mismatches else "2048 points equal")
        check(f"{name}:fit_exact", list(fit_exact(e_model)) == fit_model, f"fit {fit_model}")
        if name.startswith("random") or name.startswith("constant"):
            continue
        e_float = front_end_float(pairs, nco_freq, start_freq, chirp_rate, shift)
        lsb_turns = 2.0**(shift - 16)
        valid = slice(FIRST_VALID, LAST_VALID + 1)
        if name == "large_offset_saturates":
            clipped = np.clip(e_float, -32768, 32767)
            error = np.max(np.abs(np.array(e_model[valid]) - clipped[valid]))
            saturated = sum(1 for v in e_model if v in (32767, -32768))
            check(f"{name}:record_float", error * lsb_turns < 5e-4 and saturated > 1000,
                  f"max difference {error:.1f} LSB, {saturated} points saturated")
            continue
        # The shift truncates by up to one LSB, and the table and filter words add about 3e-4 turn.
        error = np.max(np.abs(np.array(e_model[valid]) - e_float[valid]))
        check(f"{name}:record_float", error <= 1 + 3e-4 / lsb_turns,
              f"max difference {error:.2f} LSB = {error * lsb_turns:.2e} turn")

        # A record difference of at most D moves the fits by at most D times these weights.
        offset_float, rate_float = fit_float(e_float)
        m = 2.0 * np.arange(FIRST_VALID, LAST_VALID + 1) - 2047
        q = m * m - 1365525
        offset_bound = 2 + error * 2 * 2**16 * np.sum(np.abs(m)) / np.sum(m * m)
        rate_bound = 2 + error * 8 * 2**24 * np.sum(np.abs(q)) / np.sum(q * q)
        check(f"{name}:fit_float",
              abs(fit_model[0] - offset_float) <= offset_bound and abs(fit_model[1] - rate_float) <= rate_bound,
              f"model {fit_model}, float {offset_float:.1f} {rate_float:.1f}, "
              f"bounds {offset_bound:.0f} {rate_bound:.0f}")
        if name.startswith("tone_at_nco"):
            flat = max(abs(v) for v in e_model[valid])
            check(f"{name}:flat", flat * lsb_turns < 2e-4 and abs(fit_model[0]) < 2000 and abs(fit_model[1]) < 2000,
                  f"largest |e| {flat} LSB")
        if name == "frequency_offset":
            expected = 16 * offset_turns / lsb_turns * 2**16
            check(f"{name}:fit_offset_units", abs(fit_model[0] - expected) < 0.002 * expected,
                  f"fit_offset {fit_model[0]}, expected {expected:.0f}")
        if name == "rate_error":
            expected = 256 * chirp_turns / lsb_turns * 2**24
            check(f"{name}:fit_rate_units", abs(fit_model[1] - expected) < 0.005 * expected,
                  f"fit_rate {fit_model[1]}, expected {expected:.0f}")

    for name, e, old_code, loop_gain, a1, a2, a3, delta_rate, delta_offset in update_cases:
        new_model = [int(w[2]) for w in next(block)]
        new_exact = update_exact(e, old_code, loop_gain, a1, a2, a3, delta_rate, delta_offset)
        check(f"{name}:update_exact", new_model == new_exact)
        if name in ("linear_error", "linear_error_with_deltas", "quadratic_error"):
            ea = np.array(e, dtype=np.float64)
            worst = 0.0
            for n in range(POINTS):
                c = min(max(n, 15), 2032)
                k = np.arange(-3, 4)
                slope = np.polyfit(k, ea[c + k], 1)[0]
                value = old_code[n] - loop_gain / 4096 * 16 * slope + delta_rate * (2 * n - 2047) / 2048 + delta_offset
                worst = max(worst, abs(min(max(value, 0), 65535) - new_model[n]))
            check(f"{name}:update_float", worst <= 3.0, f"max difference {worst:.2f} codes")

    for name, e in fit_cases:
        fit_model = [int(w) for w in next(block)[0][1:3]]
        check(f"{name}:fit_exact", list(fit_exact(e)) == fit_model, f"fit {fit_model}")
        offset_float, rate_float = fit_float(e)
        offset_float = min(max(offset_float, -(1 << 23)), (1 << 23) - 1)
        rate_float = min(max(rate_float, -(1 << 23)), (1 << 23) - 1)
        check(f"{name}:fit_float", abs(fit_model[0] - offset_float) <= 1 and abs(fit_model[1] - rate_float) <= 1,
              f"model {fit_model}, float {offset_float:.1f} {rate_float:.1f}")

    for start_code, step in ramp_cases:
        new_model = [int(w[2]) for w in next(block)]
        check(f"ramp_{start_code}_{step}:exact", new_model == ramp_exact(start_code, step))
        worst = max(abs(min(max(start_code + step * n / 256, 0), 65535) - new_model[n]) for n in range(POINTS))
        check(f"ramp_{start_code}_{step}:float", worst < 1.0, f"max difference {worst:.2f}")

    for enable, gain_offset, gain_rate, fit_offset, fit_rate in solver_cases:
        words = next(block)
        deltas = [(int(w[2]), int(w[3])) for w in words]
        check(f"solver_{enable:02x}:exact", deltas == solver_exact(enable, gain_offset, gain_rate, fit_offset, fit_rate))
        enabled = [k for k in range(6) if enable >> k & 1]
        worst = 0.0
        for k in range(6):
            if k in enabled:
                mean_offset = np.mean([fit_offset[j] for j in enabled])
                mean_rate = np.mean([fit_rate[j] for j in enabled])
                expected = (np.clip(gain_offset * (mean_offset - fit_offset[k]) / 2**24, -32768, 32767),
                            np.clip(gain_rate * (mean_rate - fit_rate[k]) / 2**24, -32768, 32767))
            else:
                expected = (0, 0)
            worst = max(worst, abs(deltas[k][0] - expected[0]), abs(deltas[k][1] - expected[1]))
        check(f"solver_{enable:02x}:float", worst <= 1.5, f"max difference {worst:.2f}")

    for playing, park, next_start in play_cases:
        loads = [(int(w[1]), int(w[2])) for w in next(block)]
        expected = play_exact(playing, park, next_start, 24000, play_codes)
        name = f"play_{playing}{park}_{next_start}"
        check(f"{name}:exact", loads == expected, f"{len(loads)} strobes, last slot {loads[-1][0] if loads else '-'}")
        if playing and next_start == -1:
            check(f"{name}:last_slot", loads[-1][0] == (4095 if park else 2047))
        if playing and park and next_start == 17512:
            check(f"{name}:retrace_slots", sum(1 for n, _ in loads if n >= POINTS) == 141)

    for written in control_cases:
        value = int(next(block)[0][1])
        check(f"control_{written:08x}:read", value == written & 0x7, f"reads {value:#x}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
