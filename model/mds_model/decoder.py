from dataclasses import dataclass

import numpy as np

from .code import CIRCULANT, CODEWORD_BITS, ITERATIONS, LAYERS, ROW_WEIGHT, SEGMENT_BITS, SEGMENTS

LIMIT = 31
MESSAGE_LIMIT = 12


@dataclass
class DecodeResult:
    parity: np.ndarray
    unsatisfied: list
    posteriors: np.ndarray
    low_flags: np.ndarray
    segment_counts: np.ndarray
    saturation_events: int


def clip_channel(llrs):
    return np.clip(np.asarray(llrs, dtype=np.int64), -15, 15)


def check_message(min1, min2, index, sign, edge_signs, offset):
    edges = np.arange(ROW_WEIGHT)[:, None]
    magnitude = np.where(index[None, :] == edges, min2[None, :], min1[None, :])
    magnitude = np.maximum(magnitude - offset, 0)
    negative = sign[None, :] ^ edge_signs
    return np.where(negative, -magnitude, magnitude)


# variant holds faults for the model's own tests: "wrap_q" lets Q reach -32 and keeps five bits of its
# magnitude, "no_clip" keeps -16 on entry, "offset_plus_one" adds one to the offset
def decode(code, llrs, offset, low_threshold, variant=()):
    raw = np.asarray(llrs, dtype=np.int64)
    if raw.shape != (CODEWORD_BITS,):
        raise ValueError("a codeword has %d LLRs" % CODEWORD_BITS)
    posteriors = raw.copy() if "no_clip" in variant else clip_channel(raw)
    if "offset_plus_one" in variant:
        offset += 1

    min1 = np.full((LAYERS, CIRCULANT), MESSAGE_LIMIT, dtype=np.int64)
    min2 = np.full((LAYERS, CIRCULANT), MESSAGE_LIMIT, dtype=np.int64)
    index = np.zeros((LAYERS, CIRCULANT), dtype=np.int64)
    sign = np.zeros((LAYERS, CIRCULANT), dtype=bool)
    edge_signs = np.zeros((LAYERS, ROW_WEIGHT, CIRCULANT), dtype=bool)
    parity = np.zeros((ITERATIONS, LAYERS, CIRCULANT), dtype=np.uint8)
    saturation_events = 0

    for iteration in range(ITERATIONS):
        for order in range(LAYERS):
            bits = code.bit[order]
            read = posteriors[bits]
            parity[iteration, order] = np.bitwise_xor.reduce(read < 0, axis=0)

            # old message and variable-to-check value
            if iteration == 0:
                old = np.zeros_like(read)
            else:
                old = check_message(min1[order], min2[order], index[order], sign[order], edge_signs[order], offset)
            difference = read - old
            saturation_events += int(np.count_nonzero((read == -LIMIT) & (old == 1)))
            if "wrap_q" in variant:
                q = np.clip(difference, -LIMIT - 1, LIMIT)
                magnitude = np.abs(q) & LIMIT
            else:
                q = np.clip(difference, -LIMIT, LIMIT)
                magnitude = np.abs(q)
            negative = q < 0
            magnitude = np.minimum(magnitude, MESSAGE_LIMIT)

            # running minimum: first smallest, then the smallest of the rest
            first = np.argmin(magnitude, axis=0)
            smallest = magnitude[first, np.arange(CIRCULANT)]
            rest = magnitude.copy()
            rest[first, np.arange(CIRCULANT)] = MESSAGE_LIMIT + 1
            second = np.minimum(rest.min(axis=0), MESSAGE_LIMIT)
            min1[order] = smallest
            min2[order] = second
            index[order] = first
            sign[order] = np.bitwise_xor.reduce(negative, axis=0)
            edge_signs[order] = negative

            # write-back
            new = check_message(min1[order], min2[order], index[order], sign[order], negative, offset)
            posteriors[bits] = np.clip(q + new, -LIMIT, LIMIT)

    low_flags = (np.abs(posteriors) <= low_threshold).reshape(-1, CIRCULANT)
    segment_counts = low_flags.reshape(SEGMENTS, SEGMENT_BITS).sum(axis=1)
    unsatisfied = [int(parity[iteration].sum()) for iteration in range(ITERATIONS)]
    return DecodeResult(parity=parity, unsatisfied=unsatisfied, posteriors=posteriors,
                        low_flags=low_flags, segment_counts=segment_counts,
                        saturation_events=saturation_events)


# scalar transcription of the decoding rules, used only to check decode()
def decode_literal(code, llrs, offset, low_threshold):
    posteriors = [max(-15, min(15, int(v))) for v in llrs]
    state = {}
    parity = [[[0] * CIRCULANT for _ in range(LAYERS)] for _ in range(ITERATIONS)]

    def sat(value):
        return max(-LIMIT, min(LIMIT, value))

    def message(row_state, j, edge_sign):
        low, high, smallest_edge, product = row_state
        magnitude = max((high if smallest_edge == j else low) - offset, 0)
        return -magnitude if product ^ edge_sign else magnitude

    for iteration in range(ITERATIONS):
        for order in range(LAYERS):
            for r in range(CIRCULANT):
                bits = [int(code.bit[order, j, r]) for j in range(ROW_WEIGHT)]
                previous = state.get((order, r))
                low, high, smallest_edge, product = MESSAGE_LIMIT, MESSAGE_LIMIT, 0, 0
                qs = []
                check_parity = 0
                for j, b in enumerate(bits):
                    p = posteriors[b]
                    check_parity ^= 1 if p < 0 else 0
                    old = 0 if previous is None else message(previous[0], j, previous[1][j])
                    q = sat(p - old)
                    qs.append(q)
                    magnitude = min(abs(q), MESSAGE_LIMIT)
                    if magnitude < low:
                        high = low
                        low = magnitude
                        smallest_edge = j
                    elif magnitude < high:
                        high = magnitude
                    product ^= 1 if q < 0 else 0
                parity[iteration][order][r] = check_parity
                signs = [1 if q < 0 else 0 for q in qs]
                row_state = (low, high, smallest_edge, product)
                for j, b in enumerate(bits):
                    posteriors[b] = sat(qs[j] + message(row_state, j, signs[j]))
                state[(order, r)] = (row_state, signs)
    unsatisfied = [sum(sum(row) for row in parity[iteration]) for iteration in range(ITERATIONS)]
    counts = [sum(1 for v in posteriors[SEGMENT_BITS * g:SEGMENT_BITS * (g + 1)] if abs(v) <= low_threshold)
              for g in range(SEGMENTS)]
    return unsatisfied, posteriors, counts
