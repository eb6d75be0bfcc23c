import json
import os

import numpy as np

CODE_PATH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "mds_code.json")

CIRCULANT = 64
BLOCK_COLUMNS = 288
LAYERS = 32
ROW_WEIGHT = 27
ITERATIONS = 5
CODEWORD_BITS = CIRCULANT * BLOCK_COLUMNS
SEGMENTS = 72
SEGMENT_BITS = 256
RATE = (CODEWORD_BITS - LAYERS * CIRCULANT) / CODEWORD_BITS


class Code:
    def __init__(self, path=CODE_PATH):
        self.path = path
        with open(path) as handle:
            data = json.load(handle)
        for key, value in (("circulant", CIRCULANT), ("layers", LAYERS),
                           ("row_weight", ROW_WEIGHT), ("block_columns", BLOCK_COLUMNS)):
            if data[key] != value:
                raise ValueError("%s is %d in %s, the model expects %d" % (key, data[key], path, value))
        self.layer_id = np.array(data["layer_id"], dtype=np.int64)
        self.edge_column = np.array(data["edge_column"], dtype=np.int64).reshape(LAYERS, ROW_WEIGHT)
        self.edge_shift = np.array(data["edge_shift"], dtype=np.int64).reshape(LAYERS, ROW_WEIGHT)

        # schedule order must match the matrix rows
        for order, layer in enumerate(self.layer_id):
            row = data["h"][layer]
            if [c for c, _ in row] != list(self.edge_column[order]) or [s for _, s in row] != list(self.edge_shift[order]):
                raise ValueError("edge lists of %s disagree with h for layer %d" % (path, layer))

        rows = np.arange(CIRCULANT)
        # bit[order, j, r]: codeword bit that check row r of the layer at schedule position order meets on edge j
        self.bit = (CIRCULANT * self.edge_column[:, :, None]
                    + (rows[None, None, :] + self.edge_shift[:, :, None]) % CIRCULANT)
        self._encoder = None

    def syndrome(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        return np.bitwise_xor.reduce(bits[self.bit], axis=1)

    # encoding

    def _build_encoder(self):
        # eliminate over the last 40 block columns, more bits than checks, carrying the row transform
        parity_columns = np.arange(CODEWORD_BITS - 40 * CIRCULANT, CODEWORD_BITS)
        checks = LAYERS * CIRCULANT
        dense = np.zeros((checks, CODEWORD_BITS), dtype=np.uint8)
        check_index = np.arange(LAYERS)[:, None, None] * CIRCULANT + np.arange(CIRCULANT)[None, None, :]
        dense[np.broadcast_to(check_index, self.bit.shape).ravel(), self.bit.ravel()] = 1
        width = len(parity_columns)
        augmented = np.concatenate([dense[:, parity_columns], np.eye(checks, dtype=np.uint8)], axis=1)
        packed = np.packbits(augmented, axis=1, bitorder="little")
        pivots = []
        row = 0
        for column in range(width):
            byte, shift = divmod(column, 8)
            column_bits = (packed[row:, byte] >> shift) & 1
            candidates = np.nonzero(column_bits)[0]
            if len(candidates) == 0:
                continue
            pivot = row + candidates[0]
            if pivot != row:
                packed[[row, pivot]] = packed[[pivot, row]]
            hits = np.nonzero((packed[:, byte] >> shift) & 1)[0]
            hits = hits[hits != row]
            packed[hits] ^= packed[row]
            pivots.append(column)
            row += 1
            if row == checks:
                break
        reduced = np.unpackbits(packed, axis=1, count=width + checks, bitorder="little")
        self._encoder = {
            "parity_columns": parity_columns,
            "pivot_columns": parity_columns[np.array(pivots)],
            "rank": row,
            "transform": reduced[:, width:].astype(np.int32),
        }

    def encode(self, rng):
        if self._encoder is None:
            self._build_encoder()
        encoder = self._encoder
        bits = rng.randint(0, 2, CODEWORD_BITS).astype(np.uint8)
        bits[encoder["parity_columns"]] = 0
        syndrome = self.syndrome(bits).ravel().astype(np.int32)
        solved = (encoder["transform"] @ syndrome) & 1
        rank = encoder["rank"]
        if solved[rank:].any():
            raise ValueError("parity part of the matrix does not reach the syndrome")
        bits[encoder["pivot_columns"]] = solved[:rank]
        if self.syndrome(bits).any():
            raise ValueError("encoded word fails its checks")
        return bits
