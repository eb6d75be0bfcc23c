#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mds_model.cases import CASES, GENERATED, RECORD_DIGITS, run_case, write_case
from mds_model.code import CODEWORD_BITS, Code
from mds_model.decoder import decode, decode_literal
from mds_model.grading import (REG_REVISION, REG_RUN_OVERFLOW_CLEAR, REG_SKIPPED, REG_SKIPPED_CLEAR, RESPONSE_READ,
                                RESPONSE_UNMAPPED, RESPONSE_WRITE, Block, Codeword, ModelError, Snapshot, Track)
from mds_model.stream import Stream, awgn_llrs, strong_llrs, write_hex

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_PATH = os.path.join(ROOT, "tests", "cases")

README = """Testbench cases
===============

These files are {generated}.
Their formats and the coverage of each case are described in the model
document (doc/model.rst). Regenerate them with ``python3 model/mds_cases.py``
and compare them with ``python3 model/mds_cases.py --check``.
"""


def generate(code, folder, names=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "README.rst"), "w", newline="\n") as handle:
        handle.write(README.format(generated=GENERATED))
    for make in CASES:
        case = make(code)
        if names and case.name not in names:
            continue
        block = write_case(code, case, os.path.join(folder, case.name))
        print("%-22s %6d stream lines %4d codewords %4d records %3d responses"
              % (case.name, len(case.stream.lines), len(block.log), len(block.records), len(block.responses)))


def compare_trees(fresh, committed):
    differences = []
    comparison = filecmp.dircmp(fresh, committed)
    stack = [("", comparison)]
    while stack:
        prefix, node = stack.pop()
        differences += [os.path.join(prefix, name) + " is missing" for name in node.left_only]
        differences += [os.path.join(prefix, name) + " is not generated" for name in node.right_only]
        for name in node.common_files:
            left = os.path.join(node.left, name)
            right = os.path.join(node.right, name)
            if not filecmp.cmp(left, right, shallow=False):
                differences.append(os.path.join(prefix, name) + " differs")
        for name, child in node.subdirs.items():
            stack.append((os.path.join(prefix, name), child))
    return sorted(differences)


def check(code):
    if not os.path.isdir(CASES_PATH):
        print("error: %s does not exist" % CASES_PATH, file=sys.stderr)
        return 1
    with tempfile.TemporaryDirectory() as folder:
        generate(code, folder)
        differences = compare_trees(folder, CASES_PATH)
    for difference in differences:
        print("error: tests/cases/%s" % difference, file=sys.stderr)
    if differences:
        print("tests/cases differs from the generator's output, run python3 model/mds_cases.py", file=sys.stderr)
        return 1
    print("tests/cases matches the generator's output")
    return 0


def replay(code, name, skips, output):
    cases = {make.__name__: make for make in CASES}
    if name not in cases:
        print("error: no case %s" % name, file=sys.stderr)
        return 1
    forced = {}
    for item in skips:
        index, _, kind = item.partition(":")
        forced[int(index)] = kind or "input"
    case = cases[name](code)
    block = Block(code, forced_skips=forced)
    block.feed(case.stream.words())
    os.makedirs(output, exist_ok=True)
    write_hex(os.path.join(output, "records.hex"), block.records, RECORD_DIGITS)
    write_hex(os.path.join(output, "responses.hex"), block.responses, RECORD_DIGITS)
    print("%s with skips %s: %d records, %d responses in %s"
          % (name, forced, len(block.records), len(block.responses), output))
    return 0


# model self-test

def matrix_parity(code, bits):
    # rebuilt from the h rows alone, independent of the edge arrays
    with open(code.path) as handle:
        rows = json.load(handle)["h"]
    parity = np.zeros((len(rows), 64), dtype=np.uint8)
    for layer, row in enumerate(rows):
        for column, shift in row:
            parity[layer] ^= bits[64 * column + (np.arange(64) + shift) % 64]
    return parity


def matrix_syndrome(code, bits):
    return int(matrix_parity(code, bits).sum())


# the revolution rule, row by row, in codeword indexes: (first stored, last stored, passed position 0,
# codeword, stored, passed position 0 after it)
REVOLUTION_ROWS = [
    (None, None, False, 6, True, False),
    (4, 5, False, 6, True, False),
    (4, 6, False, 2, True, True),
    (4, 6, False, 4, False, False),
    (4, 6, False, 5, False, False),
    (4, 6, False, 6, False, False),
    (4, 2, True, 3, True, True),
    (4, 2, True, 4, False, True),
    (4, 1, True, 6, False, True),
    (4, 2, True, 2, False, True),
    (4, 2, True, 0, False, True),
    (65536, 65537, False, 2, True, True),
    (65536, 65537, False, 65536, False, False),
]


def revolution_table(code, variant):
    block = Block(code, variant=variant)
    snapshot = Snapshot(1, 4, 16, 2, 1)
    for first, last, passed_zero, index, stored, passed_after in REVOLUTION_ROWS:
        block.track = Track(0x00100, 0, first=first, last=last, passed_zero=passed_zero)
        codeword = Codeword(0, 0x00100, 0, index // 2, 0, index % 2, snapshot)
        outcome = block.store(codeword)
        track = block.track
        figures = (track.first, track.last, track.passed_zero)
        if outcome != stored or figures != (index if first is None else first, index if stored else last,
                                            passed_after):
            return False
    return True


# metal revision 1 after one skipped codeword: (address, write) and the (kind, data) of its response at
# revisions 0 and 1
REVISION_PACKETS = [
    ((REG_SKIPPED_CLEAR, False), (RESPONSE_UNMAPPED, 0), (RESPONSE_READ, 1)),
    ((REG_SKIPPED, False), (RESPONSE_READ, 1), (RESPONSE_READ, 0)),
    ((REG_SKIPPED_CLEAR, True), (RESPONSE_UNMAPPED, 0), (RESPONSE_WRITE, 0)),
    ((REG_REVISION, False), (RESPONSE_UNMAPPED, 0), (RESPONSE_READ, 1)),
    ((REG_RUN_OVERFLOW_CLEAR, False), (RESPONSE_UNMAPPED, 0), (RESPONSE_READ, 0)),
    ((REG_REVISION + 1, False), (RESPONSE_UNMAPPED, 0), (RESPONSE_UNMAPPED, 0)),
]


def revision_registers(code, revision, expected_revision):
    stream = Stream()
    stream.header(0x00200, 0, 0, 0)
    stream.codeword(np.full(CODEWORD_BITS, 15))
    for (address, write), _, _ in REVISION_PACKETS:
        if write:
            stream.write(address, 0xFFFF)
        else:
            stream.read(address)
    block = Block(code, forced_skips={0: "input"}, revision=revision)
    block.feed(stream.words())
    answers = [((response >> 58) & 0x3, response & 0xFFFF) for response in block.responses]
    return answers == [outcomes[expected_revision] for _, *outcomes in REVISION_PACKETS]


def selftest(code):
    rng = np.random.RandomState(7)
    bits = code.encode(rng)
    noisy = awgn_llrs(rng, bits, 3.5)
    strong = awgn_llrs(rng, bits, 5.0)
    results = []

    def record(name, passed, detail):
        results.append(passed)
        print("selftest %-24s %s (%s)" % (name, "pass" if passed else "FAIL", detail))

    # vectorized decoder against the literal rules, and once against a faulty decoder
    for label, llrs, offset in (("3.5 dB", noisy, 1), ("5 dB", strong, 1), ("5 dB offset 0", strong, 0)):
        result = decode(code, llrs, offset, 4)
        unsatisfied, posteriors, counts = decode_literal(code, llrs, offset, 4)
        same = (unsatisfied == result.unsatisfied and list(result.posteriors) == posteriors
                and list(result.segment_counts) == counts)
        record("literal " + label, same, "unsatisfied %s" % result.unsatisfied)
    # the seed of the saturation case, whose codewords meet P = -31 with R_old = +1
    saturating_rng = np.random.RandomState(103)
    saturating = awgn_llrs(saturating_rng, code.encode(saturating_rng), 5.0)
    faulty = decode(code, saturating, 1, 4, ("wrap_q",))
    unsatisfied, posteriors, _ = decode_literal(code, saturating, 1, 4)
    record("literal rejects fault", list(faulty.posteriors) != posteriors,
           "decoder with Q = -32 against the literal rules")

    # the first layer reads channel values, so its parity is the channel syndrome of that layer
    result = decode(code, noisy, 1, 4)
    first_layer = int(code.layer_id[0])
    decisions = (noisy < 0).astype(np.uint8)
    expected = matrix_parity(code, decisions)[first_layer]
    record("first layer parity", np.array_equal(result.parity[0, 0], expected),
           "%d of 64 rows unsatisfied" % int(expected.sum()))
    row_bit = 64 * code.edge_column[0, 0] + code.edge_shift[0, 0] % 64
    decisions[row_bit] ^= 1
    record("first layer rejects", not np.array_equal(result.parity[0, 0], matrix_parity(code, decisions)[first_layer]),
           "one hard decision flipped")

    # encoder
    record("encoder", matrix_syndrome(code, bits) == 0, "random codeword against every check")
    broken = bits.copy()
    broken[CODEWORD_BITS // 2] ^= 1
    record("encoder rejects", matrix_syndrome(code, broken) == 3, "one bit flipped meets three checks")

    # messages vanish at offset 15, so the posteriors keep their channel values
    result = decode(code, noisy, 15, 4)
    weight = matrix_syndrome(code, (noisy < 0).astype(np.uint8))
    record("offset 15", list(result.posteriors) == list(np.clip(noisy, -15, 15)) and result.unsatisfied == [weight] * 5,
           "posteriors equal channel LLRs, %d unsatisfied in every iteration" % weight)

    # case checks against a faulty merger
    cases = {make.__name__: make for make in CASES}
    grading = cases["grading"](code)
    block = run_case(code, grading)
    faulty_block = run_case(code, grading, variant=("no_join",))
    record("case checks", all(check(block) for check in grading.checks), "grading as generated")
    record("case checks reject", not all(check(faulty_block) for check in grading.checks),
           "grading with the previous track ignored")
    rescan = cases["decode"](code)
    same = (run_case(code, rescan).records == run_case(code, rescan, variant=("no_join",)).records)
    record("mutant check rejects", same,
           "decode has no previous track after END_OF_SCAN, so ignoring the previous track changes nothing")

    record("revolution rule", revolution_table(code, ()), "%d codewords against the stored revolution"
           % len(REVOLUTION_ROWS))
    record("revolution rule rejects", not revolution_table(code, ("no_revolution",)),
           "every codeword stored, as in release 1.0")

    record("revision map", revision_registers(code, 0, 0) and revision_registers(code, 1, 1),
           "%d packets after a skipped codeword on the base layers and in metal revision 1" % len(REVISION_PACKETS))
    record("revision map rejects", not revision_registers(code, 0, 1),
           "the base layers' answers against metal revision 1's")

    # a noiseless codeword must satisfy every check in every iteration
    for magnitude in (1, 15):
        result = decode(code, strong_llrs(bits, magnitude), 1, 4)
        record("noiseless magnitude %d" % magnitude, result.unsatisfied == [0] * 5,
               "unsatisfied %s" % result.unsatisfied)

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser(description="testbench cases from the reference model")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--check", action="store_true",
                      help="regenerate into a temporary folder and compare with tests/cases")
    mode.add_argument("--selftest", action="store_true", help="check the model against its own rules")
    mode.add_argument("--replay", metavar="CASE", help="expected files for a case run with forced skips")
    parser.add_argument("--skip", action="append", default=[], metavar="INDEX[:KIND]",
                        help="with --replay: codeword INDEX (arrival order from 0) is skipped, KIND input or runs")
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "model", "replay"),
                        help="with --replay: output folder")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    arguments = parser.parse_args()

    code = Code()
    try:
        if arguments.check:
            return check(code)
        if arguments.selftest:
            return selftest(code)
        if arguments.replay:
            return replay(code, arguments.replay, arguments.skip, arguments.output)
        generate(code, CASES_PATH, arguments.case)
    except ModelError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
