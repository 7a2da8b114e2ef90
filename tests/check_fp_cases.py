#!/usr/bin/env python3
"""Check the directed floating-point cases against exact arithmetic and the window algorithm.

Each case line holds: mode (3 FP32, 4 FP16, 5 BF16), the operand as three 32-bit words
(bits 95:64, 63:32, 31:0), the expected fp32 result and a flag that is 1 when the result must
equal the exact sum rounded to fp32. The c field is the addend t (no chain).
"""

import sys
from fractions import Fraction

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

# format: (exponent bits, fraction bits, product field F, product bias)
FORMATS = {
    3: (8, 23, 48, 150),
    4: (5, 10, 22, 25),
    5: (8, 7, 16, 134),
}


def unpack(value, exp_bits, frac_bits):
    sign = (value >> (exp_bits + frac_bits)) & 1
    exponent = (value >> frac_bits) & ((1 << exp_bits) - 1)
    fraction = value & ((1 << frac_bits) - 1)
    top = (1 << exp_bits) - 1
    if exponent == 0:
        return sign, "zero", 0, 0
    if exponent == top:
        return sign, ("inf" if fraction == 0 else "nan"), 0, 0
    return sign, "normal", fraction | (1 << frac_bits), exponent


def operands(mode, operand):
    """Pairs (a, b) of the products and the addend t, as raw integers."""
    if mode == 3:
        pairs = [(operand & 0xFFFFFFFF, (operand >> 32) & 0xFFFFFFFF)]
    else:
        pairs = [((operand >> (32 * p)) & 0xFFFF, (operand >> (32 * p + 16)) & 0xFFFF) for p in range(2)]
    return pairs, (operand >> 64) & 0xFFFFFFFF


def terms(mode, operand):
    """Special result, or the list of nonzero terms (sign, m, x, F)."""
    exp_bits, frac_bits, field, bias = FORMATS[mode]
    pairs, t = operands(mode, operand)
    nan = False
    infinities = set()
    found = []
    for a, b in pairs:
        sa, ka, ma, ea = unpack(a, exp_bits, frac_bits)
        sb, kb, mb, eb = unpack(b, exp_bits, frac_bits)
        if "nan" in (ka, kb) or (ka == "inf" and kb == "zero") or (kb == "inf" and ka == "zero"):
            nan = True
        elif "inf" in (ka, kb):
            infinities.add(sa ^ sb)
        elif ka == "normal" and kb == "normal":
            found.append((sa ^ sb, ma * mb, (ea - bias) + (eb - bias), field))
    st, kt, mt, et = unpack(t, 8, 23)
    if kt == "nan":
        nan = True
    elif kt == "inf":
        infinities.add(st)
    elif kt == "normal":
        found.append((st, mt, et - 150, 24))
    if nan or len(infinities) == 2:
        return QNAN, []
    if infinities:
        return (NEG_INF if 1 in infinities else POS_INF), []
    return None, found


def pack(negative, biased, q):
    if biased >= 255:
        return NEG_INF if negative else POS_INF
    if biased <= 0:
        return 0
    return (int(negative) << 31) | (biased << 23) | (q & 0x7FFFFF)


def window(mode, operand):
    special, found = terms(mode, operand)
    if special is not None:
        return special
    if not found:
        return 0
    top = max(x + f for _, _, x, f in found)
    total = 0
    for sign, m, x, f in found:
        d = top - (x + f)
        full = m << (52 - f)
        w = full >> d if d < 52 else 0
        sticky = 1 if (d >= 52 and full) or (d < 52 and full & ((1 << d) - 1)) else 0
        j = w | sticky
        total += -j if sign else j
    if total == 0:
        return 0
    magnitude = abs(total)
    n = magnitude.bit_length()
    if n > 24:
        q = magnitude >> (n - 24)
        guard = (magnitude >> (n - 25)) & 1
        rest = magnitude & ((1 << (n - 25)) - 1)
        if guard and (rest or q & 1):
            q += 1
        if q == 1 << 24:
            q = 1 << 23
            n += 1
    else:
        q = magnitude << (24 - n)
    return pack(total < 0, top + n + 74, q)


def exact(mode, operand):
    special, found = terms(mode, operand)
    if special is not None:
        return special
    value = sum((Fraction(-m if s else m) * Fraction(2) ** x for s, m, x, _ in found), Fraction(0))
    if value == 0:
        return 0
    magnitude = abs(value)
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** e > magnitude:
        e -= 1
    while Fraction(2) ** (e + 1) <= magnitude:
        e += 1
    scaled = magnitude / Fraction(2) ** (e - 23)
    q = scaled.numerator // scaled.denominator
    remainder = scaled - q
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and q & 1):
        q += 1
    if q == 1 << 24:
        q = 1 << 23
        e += 1
    return pack(value < 0, e + 127, q)


def read_cases(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split()
            words.extend(text)
    if len(words) % 6:
        raise ValueError(f"{path}: {len(words)} words, not a multiple of 6")
    cases = []
    for i in range(0, len(words), 6):
        mode, high, middle, low, expected, flag = (int(w, 16) for w in words[i:i + 6])
        cases.append((mode, (high << 64) | (middle << 32) | low, expected, flag))
    return cases


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/fp_cases.hex"
    cases = read_cases(path)
    failures = 0
    for number, (mode, operand, expected, flag) in enumerate(cases):
        if mode not in FORMATS or flag not in (0, 1):
            print(f"case {number}: bad mode {mode} or flag {flag}")
            failures += 1
            continue
        by_window = window(mode, operand)
        by_exact = exact(mode, operand)
        if by_window != expected:
            print(f"case {number}: expected {expected:08x}, window algorithm gives {by_window:08x}")
            failures += 1
        if flag and by_exact != expected:
            print(f"case {number}: expected {expected:08x} marked exact, exact sum rounds to {by_exact:08x}")
            failures += 1
    print(f"{len(cases)} cases, {failures} failures")
    return 1 if failures or not cases else 0


if __name__ == "__main__":
    sys.exit(main())
