import numpy as np

from .code import CODEWORD_BITS, RATE, SEGMENT_BITS, SEGMENTS
from .grading import (WORD_CFG_DATA, WORD_CFG_READ, WORD_CFG_WRITE, WORD_HEADER_A, WORD_HEADER_B, WORD_LLR,
                      WORDS_PER_CODEWORD)

VALID = 1 << 24


# one entry per rc_clk cycle, 0 for an idle cycle
class Stream:
    def __init__(self):
        self.lines = []
        self.marks = {}
        self.next_tag = 1

    def idle(self, cycles):
        self.lines.extend([0] * cycles)

    def word(self, kind, payload):
        self.lines.append(VALID | (kind << 20) | payload)

    def mark(self, name):
        self.marks[name] = len(self.lines)

    def header(self, cylinder, head, wedge, sector):
        self.word(WORD_HEADER_A, cylinder)
        self.word(WORD_HEADER_B, (sector << 13) | (wedge << 4) | head)

    def codeword(self, llrs):
        llrs = np.asarray(llrs, dtype=np.int64)
        if llrs.shape != (CODEWORD_BITS,) or llrs.min() < -16 or llrs.max() > 15:
            raise ValueError("a codeword is %d LLRs in -16..15" % CODEWORD_BITS)
        fields = (llrs & 0x1F).reshape(WORDS_PER_CODEWORD, 4)
        payload = (fields << (5 * np.arange(4))[None, :]).sum(axis=1)
        self.lines.extend((VALID | (WORD_LLR << 20) | payload).tolist())

    def sector(self, cylinder, head, wedge, sector, first, second):
        self.header(cylinder, head, wedge, sector)
        self.codeword(first)
        self.codeword(second)

    def tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % 64
        return tag

    def write(self, address, data):
        self.word(WORD_CFG_WRITE, (self.tag() << 14) | address)
        self.word(WORD_CFG_DATA, data & 0xFFFF)

    def read(self, address):
        self.word(WORD_CFG_READ, (self.tag() << 14) | address)

    def words(self, lines=None):
        lines = self.lines if lines is None else lines
        return [line & 0xFFFFFF for line in lines if line & VALID]


# channel LLRs

def awgn_llrs(rng, bits, snr_db):
    noise_variance = 1.0 / (2.0 * RATE * 10.0 ** (snr_db / 10.0))
    received = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    received += np.sqrt(noise_variance) * rng.standard_normal(received.size)
    return np.clip(np.rint(2.0 * received / noise_variance), -15, 15).astype(np.int64)


def strong_llrs(bits, magnitude=15):
    return np.where(np.asarray(bits) == 1, -magnitude, magnitude).astype(np.int64)


# defects

def defect_llrs(code, rng, low_counts, low_threshold=4, decoys=None):
    # a valid codeword at strong magnitudes (-16 for the strongest ones) with exactly low_counts[g]
    # erased or weak bits in segment g, at least two of them at the threshold itself; decoys[g]
    # more bits sit at low_threshold + 1, just outside the count
    bits = code.encode(rng)
    magnitude = rng.randint(low_threshold + 2, 16, CODEWORD_BITS)
    llrs = np.where(bits == 1, -magnitude, magnitude)
    llrs = np.where(llrs == -15, -16, llrs)
    decoys = decoys or {}
    for segment in sorted(set(low_counts) | set(decoys)):
        count = low_counts.get(segment, 0)
        extra = decoys.get(segment, 0)
        chosen = SEGMENT_BITS * segment + rng.permutation(SEGMENT_BITS)[:count + extra]
        low = rng.randint(0, low_threshold + 1, count)
        low[:min(count, 2)] = low_threshold
        signs = np.where(rng.randint(0, 2, count + extra) == 1, -1, 1)
        llrs[chosen[:count]] = signs[:count] * low
        llrs[chosen[count:]] = signs[count:] * (low_threshold + 1)
    return llrs


def burst_counts(runs, count=40):
    # low counts of the two codewords of a sector for bursts given as (first, last) segment across the sector
    counts = [{}, {}]
    for first, last in runs:
        for index in range(first, last + 1):
            counts[index // SEGMENTS][index % SEGMENTS] = count
    return counts


# files

def hex_lines(values, digits):
    return ["%0*x" % (digits, len(values))] + ["%0*x" % (digits, value) for value in values]


def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(hex_lines(values, digits)) + "\n")
