from dataclasses import dataclass, field

import numpy as np

from .code import SEGMENTS
from .decoder import decode

WORDS_PER_CODEWORD = 4608
CODEWORDS_PER_SECTOR = 2
POSITION_MASK = (1 << 24) - 1
RUN_MEMORY_DEPTH = 256
SATURATE_16 = 0xFFFF

# word types
WORD_LLR = 0x1
WORD_HEADER_A = 0x2
WORD_HEADER_B = 0x3
WORD_CFG_WRITE = 0x8
WORD_CFG_DATA = 0x9
WORD_CFG_READ = 0xA

# record types and response kinds
RECORD_TRACK = 0x1
RECORD_REGION = 0x2
RECORD_SKIP = 0x3
RECORD_RESPONSE = 0x4
RESPONSE_WRITE = 0
RESPONSE_READ = 1
RESPONSE_COMMAND = 2
RESPONSE_UNMAPPED = 3

# registers
REG_ID = 0x0000
REG_OFFSET = 0x0001
REG_LOW_THRESHOLD = 0x0002
REG_RUN_THRESHOLD = 0x0003
REG_PAD = 0x0004
REG_SECTORS_PER_WEDGE = 0x0005
REG_LANE_PARITY = 0x0006
REG_END_OF_SCAN = 0x0010
REG_BIST_START = 0x0011
REG_BIST_STATUS = 0x0012
REG_BIST_FAIL_LOW = 0x0013
REG_BIST_FAIL_HIGH = 0x0014
REG_DECODED_LOW = 0x0020
REG_DECODED_HIGH = 0x0021
REG_SKIPPED = 0x0022
REG_RESPONSE_OVERFLOW = 0x0023
REG_RUN_OVERFLOW = 0x0024
REG_UNSATISFIED = 0x0030
REG_HISTOGRAM = 0x1000
REG_HISTOGRAM_CLEAR = 0x2000

# metal revision 1: a clearing read of each loss counter at its address + 0x40, and REVISION
CLEAR_OFFSET = 0x0040
REG_SKIPPED_CLEAR = REG_SKIPPED + CLEAR_OFFSET
REG_RESPONSE_OVERFLOW_CLEAR = REG_RESPONSE_OVERFLOW + CLEAR_OFFSET
REG_RUN_OVERFLOW_CLEAR = REG_RUN_OVERFLOW + CLEAR_OFFSET
REG_REVISION = 0x0065
CLEARING_READS = {REG_SKIPPED_CLEAR, REG_RESPONSE_OVERFLOW_CLEAR, REG_RUN_OVERFLOW_CLEAR}
WEDGES = 512
BINS = 8
BLOCK_ID = 0x4D53

SETTINGS = {
    REG_OFFSET: (1, 0xF),
    REG_LOW_THRESHOLD: (4, 0x1F),
    REG_RUN_THRESHOLD: (16, 0x1FF),
    REG_PAD: (2, 0xFF),
    REG_SECTORS_PER_WEDGE: (8, 0x7F),
    REG_LANE_PARITY: (0, 0x3),
}
READ_ONLY = {REG_ID, REG_BIST_STATUS, REG_BIST_FAIL_LOW, REG_BIST_FAIL_HIGH, REG_DECODED_LOW, REG_DECODED_HIGH,
             REG_SKIPPED, REG_RESPONSE_OVERFLOW, REG_RUN_OVERFLOW} | set(range(REG_UNSATISFIED, REG_UNSATISFIED + 5))
COMMANDS = {REG_END_OF_SCAN, REG_BIST_START}
BIN_EDGES = (1, 4, 16, 64, 256, 512, 1024)


class ModelError(Exception):
    pass


def histogram_bin(unsatisfied):
    return sum(1 for edge in BIN_EDGES if unsatisfied >= edge)


def is_histogram(address):
    return REG_HISTOGRAM <= address < REG_HISTOGRAM_CLEAR + WEDGES * BINS


def is_mapped(address, revision=0):
    if revision >= 1 and (address in CLEARING_READS or address == REG_REVISION):
        return True
    return address in SETTINGS or address in READ_ONLY or address in COMMANDS or is_histogram(address)


# record fields

def track_record(cylinder, head, runs, overflow, merged):
    return (RECORD_TRACK << 60) | (cylinder << 40) | (head << 36) | (runs << 27) | (int(overflow) << 26) | (int(merged) << 25)


def region_record(start, end, joined, overflow):
    return (RECORD_REGION << 60) | (int(joined) << 59) | (int(overflow) << 58) | (start << 24) | end


def skip_record(cylinder, head, first, count):
    return (RECORD_SKIP << 60) | (cylinder << 40) | (head << 36) | (first << 12) | count


def response_record(kind, tag, address, data):
    return (RECORD_RESPONSE << 60) | (kind << 58) | (tag << 52) | (address << 38) | data


@dataclass
class Snapshot:
    offset: int
    low_threshold: int
    run_threshold: int
    pad: int
    sectors_per_wedge: int


@dataclass
class Codeword:
    index: int
    cylinder: int
    head: int
    wedge: int
    sector: int
    codeword: int
    snapshot: Snapshot
    skip: str = ""
    discarded: bool = False
    words: list = field(default_factory=list)
    result: object = None

    @property
    def position(self):
        slot = (self.wedge * self.snapshot.sectors_per_wedge + self.sector) * CODEWORDS_PER_SECTOR + self.codeword
        return slot * SEGMENTS


@dataclass
class Run:
    start: int
    end: int
    pad: int


@dataclass
class Track:
    cylinder: int
    head: int
    first: int = None
    last: int = None
    passed_zero: bool = False
    runs: list = field(default_factory=list)
    overflow: bool = False
    wrap: int = 0


@dataclass
class Packet:
    write: bool
    address: int
    tag: int
    data: int
    started: int


def unpack_llrs(words):
    payload = np.asarray(words, dtype=np.int64) & 0xFFFFF
    fields = (payload[:, None] >> (5 * np.arange(4))[None, :]) & 0x1F
    return np.where(fields >= 16, fields - 32, fields).ravel()


# forced_skips maps a codeword's arrival index to "input" (not accepted, so not decoded) or "runs"
# (decoded and counted, but its runs cannot be stored); variant holds faults for the model's own tests
# (no_rotation, close_at_codeword, no_pad, no_join, next_track_pad, no_drop, no_revolution); revision
# is 0 for the base layers, whose register map is release 1.1's, and 1 for metal revision 1
class Block:

    def __init__(self, code, forced_skips=None, variant=(), decode_variant=(), revision=0):
        self.code = code
        self.forced_skips = dict(forced_skips or {})
        self.variant = set(variant)
        self.decode_variant = tuple(decode_variant)
        self.revision = revision
        self.records = []
        self.responses = []
        self.log = []
        self.arrivals = 0
        self.reset_core()

    # resets

    def reset_core(self):
        self.registers = {address: value for address, (value, _) in SETTINGS.items()}
        self.histogram = np.zeros((WEDGES, BINS), dtype=np.int64)
        self.decoded = 0
        self.skipped = 0
        self.run_overflow = 0
        self.unsatisfied = [0] * 5
        self.bist_status = 0
        self.started = 0
        self.completed = 0
        self.queue = []
        self.track = None
        self.previous = None
        self.open_run = None
        self.run_last = None
        self.last_position = None
        self.pending_skip = None
        self.last_pad = self.registers[REG_PAD]
        self.reset_parser()

    def reset_read_channel(self):
        if self.current is not None:
            self.cut_codeword()
        self.reset_parser()

    def reset_parser(self):
        self.cylinder = None
        self.sector = None
        self.sector_words = 0
        self.pending_write = None
        self.current = None

    # read-channel words

    def feed(self, words):
        for word in words:
            self.word(word)

    def word(self, word):
        kind = (word >> 20) & 0xF
        payload = word & 0xFFFFF

        if self.pending_write is not None:
            address, tag = self.pending_write
            self.pending_write = None
            if kind == WORD_CFG_DATA:
                self.packet(True, address, tag, payload & 0xFFFF)
                return

        if kind == WORD_LLR:
            self.llr_word(word)
        elif kind == WORD_HEADER_A:
            if self.current is not None:
                self.cut_codeword()
            self.cylinder = payload
            self.sector = None
        elif kind == WORD_HEADER_B:
            if self.current is not None:
                self.cut_codeword()
            if self.cylinder is None:
                return
            self.sector = (self.cylinder, payload & 0xF, (payload >> 4) & 0x1FF, (payload >> 13) & 0x7F)
            self.sector_words = 0
        elif kind == WORD_CFG_WRITE:
            self.pending_write = (payload & 0x3FFF, (payload >> 14) & 0x3F)
        elif kind == WORD_CFG_READ:
            self.packet(False, payload & 0x3FFF, (payload >> 14) & 0x3F, 0)

    def llr_word(self, word):
        if self.sector is None or self.sector_words >= CODEWORDS_PER_SECTOR * WORDS_PER_CODEWORD:
            return
        if self.sector_words % WORDS_PER_CODEWORD == 0:
            self.start_codeword()
        self.sector_words += 1
        if self.current.skip != "input":
            self.current.words.append(word)
        if self.sector_words % WORDS_PER_CODEWORD == 0:
            self.finish_codeword()

    def snapshot(self):
        registers = self.registers
        return Snapshot(registers[REG_OFFSET], registers[REG_LOW_THRESHOLD], registers[REG_RUN_THRESHOLD],
                        registers[REG_PAD], registers[REG_SECTORS_PER_WEDGE])

    def start_codeword(self):
        cylinder, head, wedge, sector = self.sector
        codeword = Codeword(self.arrivals, cylinder, head, wedge, sector, self.sector_words // WORDS_PER_CODEWORD,
                            self.snapshot(), self.forced_skips.get(self.arrivals, ""))
        if codeword.skip not in ("", "input", "runs"):
            raise ModelError("unknown skip kind %r" % codeword.skip)
        self.arrivals += 1
        self.started += 1
        self.current = codeword
        if codeword.skip == "input":
            self.skipped = min(self.skipped + 1, SATURATE_16)
            self.detect(codeword, None)
            self.retire()

    def finish_codeword(self):
        codeword = self.current
        self.current = None
        if codeword.skip == "input":
            return
        snapshot = codeword.snapshot
        result = decode(self.code, unpack_llrs(codeword.words), snapshot.offset, snapshot.low_threshold,
                        self.decode_variant)
        codeword.words = []
        codeword.result = result
        self.decoded += 1
        self.unsatisfied = list(result.unsatisfied)
        bin_number = histogram_bin(result.unsatisfied[-1])
        self.histogram[codeword.wedge, bin_number] = min(self.histogram[codeword.wedge, bin_number] + 1, SATURATE_16)
        if codeword.skip == "runs":
            self.skipped = min(self.skipped + 1, SATURATE_16)
            self.detect(codeword, None)
        else:
            self.detect(codeword, result.segment_counts)
        self.retire()

    def cut_codeword(self):
        # a codeword cut short by a reset or a header is reported as skipped
        codeword = self.current
        self.current = None
        if codeword.skip == "input":
            return
        codeword.skip = "cut"
        codeword.words = []
        self.skipped = min(self.skipped + 1, SATURATE_16)
        self.detect(codeword, None)
        self.retire()

    def retire(self):
        self.completed += 1
        self.serve()

    # run detector

    def detect(self, codeword, counts):
        self.log.append(codeword)
        if self.track is None or (codeword.cylinder, codeword.head) != (self.track.cylinder, self.track.head):
            self.close_run(codeword.snapshot.pad if "next_track_pad" in self.variant else self.last_pad)
            self.end_track()
            self.track = Track(codeword.cylinder, codeword.head)
            self.last_position = None

        position = codeword.position
        if position + SEGMENTS - 1 > POSITION_MASK:
            raise ModelError("position %d does not fit in 24 bits" % (position + SEGMENTS - 1))
        contiguous = self.last_position is not None and position == self.last_position + 1
        self.last_position = position + SEGMENTS - 1
        self.last_pad = codeword.snapshot.pad

        if counts is None:
            self.close_run(codeword.snapshot.pad)
            if self.pending_skip is None:
                self.pending_skip = [position, 0]
            self.pending_skip[1] += 1
            if self.pending_skip[1] > 0xFFF:
                raise ModelError("more than 4,095 consecutive skipped codewords")
            return

        self.send_skip()
        if not contiguous or "close_at_codeword" in self.variant:
            self.close_run(codeword.snapshot.pad)
        if not self.store(codeword):
            codeword.discarded = True
            return
        threshold = codeword.snapshot.run_threshold
        for segment, count in enumerate(counts):
            if count > threshold:
                if self.open_run is None:
                    self.open_run = position + segment
                self.run_last = position + segment
            else:
                self.close_run(codeword.snapshot.pad)

    def store(self, codeword):
        # a track keeps one revolution: ahead of its last stored codeword, or once below its first
        track = self.track
        index = codeword.position // SEGMENTS
        if track.first is None:
            track.first = index
            track.last = index
            return True
        ahead = index > track.last
        before_first = index < track.first
        if "no_revolution" in self.variant:
            stored = True
        elif track.passed_zero:
            stored = ahead and before_first
        else:
            stored = ahead or before_first
        if stored:
            if not ahead:
                track.passed_zero = True
            track.last = index
        return stored

    def close_run(self, pad):
        if self.open_run is None:
            return
        track = self.track
        run = Run(self.open_run, self.run_last, pad)
        self.open_run = None
        if len(track.runs) >= RUN_MEMORY_DEPTH:
            track.overflow = True
            self.run_overflow = min(self.run_overflow + 1, SATURATE_16)
            return
        if track.runs and run.start < track.runs[-1].start and track.wrap == 0:
            track.wrap = len(track.runs)
        track.runs.append(run)

    def send_skip(self):
        if self.pending_skip is not None:
            first, count = self.pending_skip
            self.records.append(skip_record(self.track.cylinder, self.track.head, first, count))
            self.pending_skip = None

    # merger

    def ordered_runs(self, track):
        if track is None:
            return []
        runs = track.runs
        if "no_rotation" not in self.variant:
            runs = runs[track.wrap:] + runs[:track.wrap]
        pads = [0 if "no_pad" in self.variant else run.pad for run in runs]
        return [(max(run.start - pad, 0), run.end + pad) for run, pad in zip(runs, pads)]

    def end_track(self):
        track = self.track
        if track is None:
            return
        self.send_skip()
        previous = None if "no_join" in self.variant else self.previous
        finished = self.ordered_runs(track)
        earlier = self.ordered_runs(previous)
        self.records.append(track_record(track.cylinder, track.head, len(track.runs), track.overflow,
                                         previous is not None))
        k = 0
        i = 0
        while i < len(finished):
            start, end = finished[i]
            i += 1
            joined = False
            while True:
                while k < len(earlier) and earlier[k][1] < start:
                    k += 1
                if k < len(earlier) and earlier[k][0] <= end:
                    start, end = min(start, earlier[k][0]), max(end, earlier[k][1])
                    joined = True
                    k += 1
                elif i < len(finished) and finished[i][0] <= end and start <= finished[i][1]:
                    start, end = min(start, finished[i][0]), max(end, finished[i][1])
                    i += 1
                else:
                    break
            self.records.append(region_record(start & POSITION_MASK, end & POSITION_MASK, joined, track.overflow))
        self.previous = track
        self.track = None

    # configuration

    def packet(self, write, address, tag, data):
        if write and address in SETTINGS:
            self.registers[address] = data & SETTINGS[address][1]
        # a read of a setting returns the value at parse time
        if not write and address in SETTINGS:
            data = self.registers[address]
        self.queue.append(Packet(write, address, tag, data, self.started))
        self.serve()

    def serve(self):
        while self.queue and self.queue[0].started <= self.completed:
            packet = self.queue.pop(0)
            kind, data = self.answer(packet)
            self.responses.append(response_record(kind, packet.tag, packet.address, data))

    def answer(self, packet):
        address = packet.address
        if not is_mapped(address, self.revision):
            return RESPONSE_UNMAPPED, 0
        if packet.write:
            if address == REG_END_OF_SCAN:
                self.end_of_scan()
                return RESPONSE_COMMAND, 0
            if address == REG_BIST_START:
                self.bist()
                return RESPONSE_COMMAND, 0
            return RESPONSE_WRITE, 0
        if address in SETTINGS:
            return RESPONSE_READ, packet.data
        return RESPONSE_READ, self.read(address)

    def read(self, address):
        if address in SETTINGS:
            return self.registers[address]
        if address in COMMANDS:
            return 0
        if address == REG_REVISION:
            return self.revision
        if address in CLEARING_READS:
            value = self.read(address - CLEAR_OFFSET)
            if address == REG_SKIPPED_CLEAR:
                self.skipped = 0
            elif address == REG_RUN_OVERFLOW_CLEAR:
                self.run_overflow = 0
            return value
        if is_histogram(address):
            wedge, bin_number = divmod(address & 0xFFF, BINS)
            value = int(self.histogram[wedge, bin_number])
            if address >= REG_HISTOGRAM_CLEAR:
                self.histogram[wedge, bin_number] = 0
            return value
        values = {
            REG_ID: BLOCK_ID,
            REG_BIST_STATUS: self.bist_status,
            REG_BIST_FAIL_LOW: 0,
            REG_BIST_FAIL_HIGH: 0,
            REG_DECODED_LOW: self.decoded & 0xFFFF,
            REG_DECODED_HIGH: (self.decoded >> 16) & 0xFFFF,
            REG_SKIPPED: self.skipped,
            REG_RESPONSE_OVERFLOW: 0,
            REG_RUN_OVERFLOW: self.run_overflow,
        }
        if REG_UNSATISFIED <= address < REG_UNSATISFIED + 5:
            return self.unsatisfied[address - REG_UNSATISFIED]
        return values[address]

    def end_of_scan(self):
        if self.track is not None:
            self.close_run(self.last_pad)
            self.end_track()
        if "no_drop" not in self.variant:
            self.previous = None

    def bist(self):
        if self.track is not None:
            raise ModelError("BIST_START with an open track: its runs would be lost, send END_OF_SCAN first")
        self.histogram[:] = 0
        self.previous = None
        self.bist_status = 1

