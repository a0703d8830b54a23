#!/usr/bin/env python3
"""Independent check of the reference model's arithmetic against its self-test output."""

import argparse
import os
import subprocess
import sys
from fractions import Fraction
from math import floor

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COUNT_MAX = 65535


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    # Python's >> on a negative integer floors, as an arithmetic shift does
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def split(word, bits):
    return signed(word, bits), signed(word >> bits, bits)


def join(i, q, bits):
    mask = (1 << bits) - 1
    return ((q & mask) << bits) | (i & mask)


def top12(component):
    return component >> 4


# Reciprocal

SEED = [floor(Fraction(4096) / (1 + Fraction(2 * i + 1, 512)) + Fraction(1, 2)) for i in range(256)]


def recip(power):
    if power == 0:
        return 2047
    lead = power.bit_length() - 1
    norm = (power << (27 - lead)) >> 12
    y0 = SEED[(norm >> 7) & 0xFF]
    t = norm * y0
    d = ((1 << 28) - t) >> 12
    mantissa = min(2047, (y0 * d + (1 << 15)) >> 16)
    return (lead << 11) | mantissa


# SEC-DED code

DATA_POSITIONS = [p for p in range(1, 39) if p & (p - 1)]
CHECK_POSITIONS = [1 << j for j in range(6)]


def parity(value):
    return bin(value).count("1") & 1


def secded_encode(data):
    check = 0
    for j in range(6):
        bit = 0
        for n, position in enumerate(DATA_POSITIONS):
            if position >> j & 1:
                bit ^= data >> n & 1
        check |= bit << j
    word = data | check << 32
    return word | parity(word) << 38


def secded_decode(word):
    syndrome = 0
    for n, position in enumerate(DATA_POSITIONS):
        if word >> n & 1:
            syndrome ^= position
    for j, position in enumerate(CHECK_POSITIONS):
        if word >> (32 + j) & 1:
            syndrome ^= position
    overall = parity(word)
    data = word & 0xFFFFFFFF
    if syndrome == 0 and overall == 0:
        return data, 0, 0
    if overall == 1 and syndrome == 0:
        return data, 1, 0
    if overall == 1 and syndrome <= 38:
        if syndrome in DATA_POSITIONS:
            data ^= 1 << DATA_POSITIONS.index(syndrome)
        return data, 1, 0
    return data, 0, 1


def injection_mask(bits):
    mask = 0
    for enable, position in ((bits >> 6 & 1, bits & 63), (bits >> 14 & 1, bits >> 8 & 63)):
        if enable and position <= 38:
            mask |= 1 << position
    return mask


# Windows

def window_fields(window):
    return window >> 35 & 1, window >> 24 & 0x7FF, window >> 12 & 0xFFF, window & 0xFFF


def window_lookup(windows, tone):
    for number, window in enumerate(windows):
        enable, base, last, first = window_fields(window)
        if enable and first <= tone <= last:
            return 1, number, (base + tone - first) % 2048
    return 0, 0, 0


# Tone arithmetic, on (I, Q) pairs

def needs_halving(coefs):
    return int(any(abs(v) >= 16384 for c in coefs for v in c))


def halve(coef):
    return tuple((v + 1) >> 1 for v in coef)


def power(coefs):
    return sum(top12(ci) ** 2 + top12(cq) ** 2 for ci, cq in coefs)


def reference(samples, coefs, scale, halved):
    sum_i = sum_q = 0
    for (u, v), (ci, cq) in zip(samples, coefs):
        a, b = top12(ci), top12(cq)
        sum_i += a * u + b * v
        sum_q += a * v - b * u
    shift, mantissa = scale >> 11, scale & 2047
    if halved:
        shift = max(shift - 2, 0)
    return tuple(saturate(round_shift(s * mantissa, shift), 15) for s in (sum_i, sum_q))


def cancel(sample, coef, ref):
    (u, v), (p, q) = sample, ref
    a, b = top12(coef[0]), top12(coef[1])
    y_i = a * p - b * q
    y_q = a * q + b * p
    return saturate(u - round_shift(y_i, 11), 12), saturate(v - round_shift(y_q, 11), 12)


def update(coef, error, ref, step):
    (g, h), (p, q) = error, ref
    z_i = g * p + h * q
    z_q = h * p - g * q
    return (saturate(coef[0] + round_shift(z_i, 7 + step), 16),
            saturate(coef[1] + round_shift(z_q, 7 + step), 16))


# Memories and tone processing

class Memories:
    def __init__(self):
        self.banks = [[None] * 2048 for _ in range(16)]
        self.scales = [None] * 2048
        self.reset()

    def reset(self):
        self.corrected = 0
        self.uncorrectable = 0
        self.armed = 0
        self.inject_bits = 0

    def arm(self, banks, bits):
        self.armed |= banks
        self.inject_bits = bits

    def write(self, bank, addr, coef):
        word = secded_encode(join(coef[0], coef[1], 16))
        if self.armed >> bank & 1:
            word ^= injection_mask(self.inject_bits)
            self.armed &= ~(1 << bank)
        self.banks[bank][addr] = word

    def sweep(self, init):
        for addr in range(2048):
            for bank in range(16):
                self.write(bank, addr, init)
        scale = recip(16 * (top12(init[0]) ** 2 + top12(init[1]) ** 2))
        self.scales = [scale] * 2048

    def process(self, windows, step, init, tone, samples):
        hit, _, addr = window_lookup(windows, tone)
        if not hit:
            return 0, list(samples)
        coefs = []
        for bank in range(16):
            data, corrected, uncorrectable = secded_decode(self.banks[bank][addr])
            self.corrected = min(COUNT_MAX, self.corrected + corrected)
            self.uncorrectable = min(COUNT_MAX, self.uncorrectable + uncorrectable)
            coefs.append(init if uncorrectable else split(data, 16))
        halved = needs_halving(coefs)
        if halved:
            coefs = [halve(c) for c in coefs]
        ref = reference(samples, coefs, self.scales[addr], halved)
        errors = [cancel(x, c, ref) for x, c in zip(samples, coefs)]
        updated = [update(c, e, ref, step) for c, e in zip(coefs, errors)]
        for bank in range(16):
            self.write(bank, addr, updated[bank])
        self.scales[addr] = recip(power(updated))
        return 1, errors


# Record checks

def hexes(tokens):
    return [int(t, 16) for t in tokens]


def check_record(kind, fields, memories):
    """Return a list of complaints about one record (empty when it agrees)."""
    values = hexes(fields)
    if kind == "seed":
        index, y0 = values
        return [] if SEED[index] == y0 else [f"seed({index}) = {SEED[index]}"]
    if kind == "recip":
        p, scale = values
        return [] if recip(p) == scale else [f"recip = {recip(p):04x}"]
    if kind == "enc":
        data, word = values
        return [] if secded_encode(data) == word else [f"encode = {secded_encode(data):010x}"]
    if kind in ("dec", "dec1", "dec2"):
        # dec1 and dec2 carry the clean data and the flipped positions
        if kind == "dec":
            word, data, corrected, uncorrectable = values
            complaints = []
        else:
            flips = 1 if kind == "dec1" else 2
            clean, positions = values[0], values[1:1 + flips]
            word, data, corrected, uncorrectable = values[1 + flips:]
            expected_word = secded_encode(clean)
            for position in positions:
                expected_word ^= 1 << position
            complaints = [] if expected_word == word else [f"word = {expected_word:010x}"]
            if kind == "dec1" and (data, corrected, uncorrectable) != (clean, 1, 0):
                complaints.append("single error not corrected")
            if kind == "dec2" and (corrected, uncorrectable) != (0, 1):
                complaints.append("double error not flagged")
        expected = secded_decode(word)
        if expected != (data, corrected, uncorrectable):
            complaints.append("decode = %08x %d %d" % expected)
        return complaints
    if kind == "win":
        windows, tone, hit, number, addr = values[:8], values[8], values[9], values[10], values[11]
        expected = window_lookup(windows, tone)
        got = (hit, number if hit else 0, addr if hit else 0)
        return [] if expected == got else ["window = %d %d %03x" % expected]
    if kind == "halve":
        coef, result = values
        expected = join(*halve(split(coef, 16)), 16)
        return [] if expected == result else [f"halve = {expected:08x}"]
    if kind == "needs":
        coefs, flag = [split(v, 16) for v in values[:16]], values[16]
        return [] if needs_halving(coefs) == flag else [f"needs_halving = {needs_halving(coefs)}"]
    if kind == "power":
        coefs, result = [split(v, 16) for v in values[:16]], values[16]
        return [] if power(coefs) == result else [f"power = {power(coefs):07x}"]
    if kind == "ref":
        samples = [split(v, 12) for v in values[:16]]
        coefs = [split(v, 16) for v in values[16:32]]
        scale, halved, result = values[32:35]
        expected = join(*reference(samples, coefs, scale, halved), 15)
        return [] if expected == result else [f"reference = {expected:08x}"]
    if kind == "cancel":
        sample, coef, ref, result = values
        expected = join(*cancel(split(sample, 12), split(coef, 16), split(ref, 15)), 12)
        return [] if expected == result else [f"cancel = {expected:06x}"]
    if kind == "update":
        coef, error, ref, step, result = values
        expected = join(*update(split(coef, 16), split(error, 12), split(ref, 15), step), 16)
        return [] if expected == result else [f"update = {expected:08x}"]
    if kind == "reset":
        memories.reset()
        return []
    if kind == "arm":
        memories.arm(*values)
        return []
    if kind == "sweep":
        memories.sweep(split(values[0], 16))
        return []
    if kind == "tone":
        # windows, step, init, tone, 16 samples in, windowed, 16 samples out, counts
        windows, step, init, tone = values[:8], values[8], split(values[9], 16), values[10]
        samples = [split(v, 12) for v in values[11:27]]
        windowed, result, counts = values[27], values[28:44], values[44:46]
        hit, errors = memories.process(windows, step, init, tone, samples)
        expected = [join(i, q, 12) for i, q in errors]
        complaints = []
        if hit != windowed:
            complaints.append(f"windowed = {hit}")
        if expected != result:
            complaints.append("samples = " + " ".join(f"{v:06x}" for v in expected))
        if counts != [memories.corrected, memories.uncorrectable]:
            complaints.append(f"counts = {memories.corrected:x} {memories.uncorrectable:x}")
        return complaints
    return [f"unknown record {kind}"]


def run_selftest(build, seed):
    sources = [os.path.join(REPO, "model", name) for name in ("rfi_model_pkg.sv", "rfi_model_selftest.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", build,
               "--top-module", "rfi_model_selftest", "-o", "selftest"] + sources
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        sys.stderr.write(built.stdout + built.stderr)
        sys.exit("self-test build failed")
    run = subprocess.run([os.path.join(build, "selftest"), f"+seed={seed}"], capture_output=True, text=True)
    if run.returncode != 0:
        sys.stderr.write(run.stdout + run.stderr)
        sys.exit("self-test run failed")
    return run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="self-test output from any simulator ('-' for stdin)")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "model", "selftest"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.log == "-":
        text = sys.stdin.read()
    elif args.log:
        with open(args.log) as handle:
            text = handle.read()
    else:
        os.makedirs(args.build, exist_ok=True)
        text = run_selftest(args.build, args.seed)

    memories = Memories()
    passed, failed, counts = 0, 0, {}
    finished = False
    for number, line in enumerate(text.splitlines(), 1):
        tokens = line.split()
        if not tokens or tokens[0] in ("-", "%Warning"):
            continue
        if tokens[0] == "done":
            finished = True
            continue
        kind = tokens[0]
        try:
            complaints = check_record(kind, tokens[1:], memories)
        except (ValueError, IndexError) as error:
            complaints = [f"unreadable ({error})"]
        counts[kind] = counts.get(kind, 0) + 1
        if kind in ("reset", "arm", "sweep"):
            continue
        if complaints:
            failed += 1
            if failed <= 10:
                print(f"line {number}: {line[:120]}")
                print("  expected " + "; ".join(complaints))
        else:
            passed += 1

    for kind in sorted(counts):
        print(f"{kind:8s} {counts[kind]:6d} records")
    if not finished:
        print("self-test output has no closing line")
        failed += 1
    if passed == 0:
        print("no vectors checked")
        failed += 1
    print(f"check_model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
