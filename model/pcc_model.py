#!/usr/bin/env python3
"""Reference model of Marabou-PCC: raw words in, virtual-frame output words out."""

import argparse
import json
import sys
from functools import lru_cache

RAW_ROWS = 512
RAW_COLUMNS = 1024
VIRTUAL_COLUMNS = 1036
OUTPUT_WORDS = 130
GEOMETRY_RESET = (0x00003210, 0x00014567)
STATUS_BITS = {"REJECTED": 8, "SHORT_ROW": 9, "LONG_ROW": 10, "SHORT_FRAME": 11, "NO_SOF": 12,
               "COEF_ALIGN": 13, "STALLED": 14}
MARKER_BIT = 13


def words_per_row(lanes):
    return -(-RAW_COLUMNS // lanes)


class Geometry:
    def __init__(self, value):
        self.value = value
        self.descending = bool((value >> 16) & 1)
        self.segments = [((value >> (4 * s)) & 3, bool((value >> (4 * s + 2)) & 1)) for s in range(4)]

    def valid(self):
        return sorted(chip for chip, _ in self.segments) == [0, 1, 2, 3]

    def module_column(self, raw_column):
        chip, reversed_ = self.segments[raw_column >> 8]
        j = raw_column & 255
        return 256 * chip + (255 - j if reversed_ else j)


def module_row(raw_row, geometry):
    half, i = raw_row >> 8, raw_row & 255
    return 256 * half + (255 - i if geometry.descending else i)


def virtual_rows(m):
    if m < 255:
        return [m]
    if m == 255:
        return [255, 256, 257]
    if m == 256:
        return [258, 259, 260]
    return [m + 4]


def virtual_columns(c):
    if c < 255:
        return [c]
    if c in (255, 256):
        return [3 * c - 510 + q for q in range(3)]
    if c < 511:
        return [c + 4]
    if c in (511, 512):
        return [3 * c - 1018 + q for q in range(3)]
    if c < 767:
        return [c + 8]
    if c in (767, 768):
        return [3 * c - 1526 + q for q in range(3)]
    return [c + 12]


def split(n, k):
    return [n // k + (1 if part < n % k else 0) for part in range(k)]


def deadtime(x, table):
    base, slope = table[x >> 4]
    return base + ((slope * (x & 15) + 8) >> 4)


def frame_marker(coefficient_word):
    return (coefficient_word[0] >> MARKER_BIT) & 1


def correct(x, coefficient, table):
    if (coefficient >> 12) & 1:
        return 0
    p = deadtime(x, table) * (coefficient & 0xFFF)
    return min(65535, (p + 512) >> 10)


def expand_module_row(values, m):
    """Virtual rows of module row m, each as a list of 1036 counts, after the gap split."""
    rows = virtual_rows(m)
    out = [[0] * VIRTUAL_COLUMNS for _ in rows]
    for c in range(RAW_COLUMNS):
        columns = virtual_columns(c)
        parts = split(values[c], len(rows) * len(columns))
        for p in range(len(rows)):
            for q, v in enumerate(columns):
                out[p][v] = parts[p * len(columns) + q]
    return list(zip(rows, out))


class Core:
    """Input rules, correction and output order of the specification."""

    def __init__(self, lanes, table, bottom=GEOMETRY_RESET[0], top=GEOMETRY_RESET[1], coefficients=None,
                 marker_from=None):
        self.lanes = lanes
        self.words = words_per_row(lanes)
        self.table = table
        self.geometry = (Geometry(bottom), Geometry(top))
        for g in self.geometry:
            if not g.valid():
                raise ValueError("geometry 0x%05x is not a valid mapping" % g.value)
        self.coefficients = coefficients

        # MARKER is on for the coefficient words consumed from index
        # marker_from on. None keeps it off, as in release 1.0.
        self.marker_from = marker_from
        self.joins = []
        self.misaligned = []

        self.in_frame = False
        self.dropping = False
        self.row = 0
        self.word = 0
        self.status = set()
        self.frames_sent = 0
        self.output = []
        self.row_log = []
        self.correct = lru_cache(maxsize=1 << 16)(lambda x, k: correct(x, k, self.table))
        self._new_row()

    def _new_row(self):
        self.counts = [0] * RAW_COLUMNS
        self.coefs = [1 << 12] * RAW_COLUMNS

    def _put(self, counts, pad):
        coefficient = self.coefficients.next_word()
        self._check_marker(coefficient, pad)
        first = self.word * self.lanes
        for lane in range(self.lanes):
            column = first + lane
            if column >= RAW_COLUMNS:
                break
            self.counts[column] = counts[lane]
            self.coefs[column] = (1 << 12) if pad else coefficient[lane]

    def _check_marker(self, coefficient, pad):
        # Frame, row, word and pad flag of each consumed word
        index = len(self.joins)
        self.joins.append((self.frames_sent, self.row, self.word, pad))

        if self.marker_from is None or index < self.marker_from:
            return
        if frame_marker(coefficient) != (self.row == 0 and self.word == 0):
            self.misaligned.append(index)
            self.status.add("COEF_ALIGN")

    def _end_row(self, kind):
        geometry = self.geometry[self.row >> 8]
        values = [0] * RAW_COLUMNS
        for column in range(RAW_COLUMNS):
            values[geometry.module_column(column)] = self.correct(self.counts[column], self.coefs[column])
        m = module_row(self.row, geometry)
        self.row_log.append((self.row, kind))
        for part, (vrow, pixels) in enumerate(expand_module_row(values, m)):
            for index in range(OUTPUT_WORDS):
                data = pixels[8 * index:8 * index + 8]
                data += [0] * (8 - len(data))
                sof = self.row == 0 and part == 0 and index == 0
                self.output.append((vrow, int(sof), int(index == OUTPUT_WORDS - 1), data))
        self._new_row()
        self.word = 0
        self.row += 1
        if self.row == RAW_ROWS:
            self.in_frame = False
            self.row = 0
            self.frames_sent += 1

    def _pad_row(self):
        while self.word < self.words:
            self._put([0] * self.lanes, True)
            self.word += 1
        self._end_row("padded")

    def pixel_word(self, sof, eor, counts):
        if self.dropping:
            if not sof:
                if eor:
                    self.dropping = False
                return
            self.dropping = False
        if sof:
            if self.in_frame:
                self.status.add("SHORT_FRAME")
                while self.in_frame:
                    self._pad_row()
            self.in_frame = True
            self.row = 0
            self.word = 0
        elif not self.in_frame:
            self.status.add("NO_SOF")
            return
        self._put(counts, False)
        if eor and self.word < self.words - 1:
            self.status.add("SHORT_ROW")
            self.word += 1
            self._pad_row()
        elif self.word == self.words - 1:
            if not eor:
                self.status.add("LONG_ROW")
            self._end_row("whole" if eor else "long")

            # After row 511 the words that follow are outside the frame
            self.dropping = not eor and self.in_frame
        else:
            self.word += 1

    def status_word(self):
        return sum(1 << STATUS_BITS[name] for name in self.status)

    def write_status(self, value):
        """A STATUS write: each flag whose bit is 1 is cleared."""
        self.status = {name for name in self.status if not (value >> STATUS_BITS[name]) & 1}


class StallFlag:
    """STATUS.STALLED, edge by edge.

    A stall (out_valid 1, out_ready 0 at a rising edge of clk) is carried in
    one register, so a stall at edge k sets the flag at edge k + 1. A clear
    carried out at edge c keeps what the stall at c - 1 sets. At every edge of
    the core's reset the flag and the register are 0.
    """

    def __init__(self):
        self.flag = False
        self.pending = False

    def edge(self, stall, in_reset=False, clear=False):
        """One rising edge. Returns the value held just before it, which a read carried out there returns."""
        held = self.flag
        if in_reset:
            self.flag = False
            self.pending = False
        else:
            self.flag = self.pending or (self.flag and not clear)
            self.pending = bool(stall)
        return held

    def show(self, core):
        """Puts the flag into a core's STATUS flags."""
        if self.flag:
            core.status.add("STALLED")
        else:
            core.status.discard("STALLED")


def edge_set(ranges):
    edges = set()
    for item in ranges:
        first, last = (item, item) if isinstance(item, int) else item
        edges.update(range(first, last + 1))
    return edges


def run_stall_trace(trace):
    """Bit 14 of the STATUS reads of a trace (edges from 1), as {edge: value}.

    The trace gives the edges with a stall, the edges at which the core is in
    reset, the edges at which a write with bit 14 at 1 is carried out, and the
    edges at which reads are carried out.
    """
    stalls = edge_set(trace.get("stalls", []))
    resets = edge_set(trace.get("reset", []))
    clears = edge_set(trace.get("clears", []))
    reads = {int(edge) for edge in trace.get("reads", {})}
    flag = StallFlag()
    values = {}
    for edge in range(1, number(trace["edges"]) + 1):
        held = flag.edge(edge in stalls, edge in resets, edge in clears)
        if edge in reads:
            values[edge] = int(held)
    return values


# Case files

def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def load_table(spec):
    if spec is None or spec == "identity":
        table = [(16 * i, 16) for i in range(256)]
    else:
        fill = spec.get("fill", "identity")
        if fill == "identity":
            table = [(16 * i, 16) for i in range(256)]
        else:
            table = [(number(fill[0]), number(fill[1]))] * 256
        for key, (base, slope) in spec.get("segments", {}).items():
            table[number(key)] = (number(base), number(slope))
    for base, slope in table:
        if not (0 <= base < 65536 and 0 <= slope < 65536):
            raise ValueError("table entry out of range")
    return table


def frame_values(spec, lanes, words, rows=RAW_ROWS):
    """Per-word lane values of a frame item: fill, set[row, column, value], lanes_set[row, word, lane, value]."""
    fill = number(spec.get("fill", 0))
    data = [[fill] * lanes for _ in range(rows * words)]
    for row, column, value in spec.get("set", []):
        data[row * words + column // lanes][column % lanes] = number(value)
    for row, word, lane, value in spec.get("lanes_set", []):
        data[row * words + word][lane] = number(value)
    return data


def word_values(spec, lanes):
    values = [number(spec.get("fill", 0))] * lanes
    for lane, value in spec.get("set", {}).items():
        values[int(lane)] = number(value)
    return values


def pixel_stream(items, lanes):
    words = words_per_row(lanes)
    for item in items:
        if "frame" in item or "rows" in item:
            spec = item.get("frame", item)
            rows = RAW_ROWS if "frame" in item else number(item["rows"])
            data = frame_values(spec, lanes, words, rows)
            first = item.get("sof", "frame" in item)
            for n, values in enumerate(data):
                yield (int(first and n == 0), int(n % words == words - 1), values)
        else:
            spec = item["word"]
            for _ in range(number(item.get("repeat", 1))):
                yield (number(spec.get("sof", 0)), number(spec.get("eor", 0)), word_values(spec, lanes))


class CoefficientStream:
    def __init__(self, items, lanes, fill):
        self.lanes = lanes
        self.fill = [number(fill)] * lanes
        self.words = []
        for item in items:
            if "frame" in item or "rows" in item:
                spec = item.get("frame", item)
                rows = RAW_ROWS if "frame" in item else number(item["rows"])
                self.words.extend(frame_values(spec, lanes, words_per_row(lanes), rows))
            else:
                self.words.extend([word_values(item["word"], lanes)] * number(item.get("repeat", 1)))
        self.used = 0

    def next_word(self):
        word = self.words[self.used] if self.used < len(self.words) else self.fill
        self.used += 1
        return word


def run_case(case, marker_from=None):
    lanes = number(case.get("lanes", 8))
    geometry = case.get("geometry", {})
    coefficients = CoefficientStream(case.get("coefficients", []), lanes, case.get("coefficient_fill", 1024))
    core = Core(lanes, load_table(case.get("table")),
                number(geometry.get("bottom", GEOMETRY_RESET[0])),
                number(geometry.get("top", GEOMETRY_RESET[1])),
                coefficients, marker_from)
    for sof, eor, values in pixel_stream(case.get("pixels", []), lanes):
        core.pixel_word(sof, eor, values)
    return core


def write_output(core, stream):
    stream.write("# frames %d status 0x%08x coefficients %d\n"
                 % (core.frames_sent, core.status_word(), core.coefficients.used))
    for vrow, sof, last, data in core.output:
        word = 0
        for i, value in enumerate(data):
            word |= value << (16 * i)
        stream.write("%d %d %d %032x\n" % (vrow, sof, last, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case file (JSON)")
    parser.add_argument("-o", "--output", help="expected output words (default: standard output)")
    parser.add_argument("--marker-from", type=int, metavar="INDEX",
                        help="MARKER on from this consumed coefficient word (default: off)")
    args = parser.parse_args()
    with open(args.case) as f:
        core = run_case(json.load(f), args.marker_from)
    if args.output:
        with open(args.output, "w") as f:
            write_output(core, f)
    else:
        write_output(core, sys.stdout)


if __name__ == "__main__":
    main()
