#!/usr/bin/env python3
import argparse
import sys

ROWS = 24
COLUMNS = 32
BINS = 64
LANES = 4
ZONES = ROWS * COLUMNS
DUMP_WORDS = ZONES // 2
READOUT_WORDS = COLUMNS * BINS // 2
LAG_MAX = 8
SUM_BITS = 26

OP_ROW_START = 0x1
OP_REG_WRITE = 0x2
OP_SKEW_DUMP = 0x3
REG_SKEW_ZONE = 0x01
REG_SKEW_DATA = 0x02


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value))


def round_half_away(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def round_floor(numerator, denominator):
    return numerator // denominator


ROUNDING = {"nearest": round_half_away, "floor": round_floor}


def event_word(column, time):
    return (column << 11) | (time << 1)


def split_event(word, skew):
    """The (bin, weight) parts of an event that land in bins 0 to 63."""
    time = (word >> 1) & 0x3FF
    corrected = 16 * time - skew
    low_bin = corrected >> 8
    fraction = (corrected >> 4) & 15
    parts = []
    for bin_index, weight in ((low_bin, 16 - fraction), (low_bin + 1, fraction)):
        if weight and 0 <= bin_index < BINS:
            parts.append((bin_index, weight))
    return parts


def correlate(samples, template):
    scores = []
    for lag in range(-LAG_MAX, LAG_MAX + 1):
        total = 0
        for bin_index in range(BINS):
            if 0 <= bin_index - lag < BINS:
                total += samples[bin_index] * template[bin_index - lag]
        scores.append(total)
    return scores


def skew_step(counts, template, rounding=round_half_away):
    """The refined lag 16p + d in sixteenths of a bin, or None where the skew stays."""
    exponent = max(counts).bit_length()
    if exponent == 0:
        return None
    shift = max(0, exponent - 8)
    samples = [count >> shift for count in counts]
    scores = correlate(samples, template)
    best = max(scores)
    if best == 0:
        return None
    index = scores.index(best)
    lag = index - LAG_MAX
    if abs(lag) == LAG_MAX:
        return 16 * lag
    before = scores[index - 1]
    after = scores[index + 1]
    denominator = 2 * best - before - after
    if denominator == 0:
        return None
    return 16 * lag + rounding(8 * (after - before), denominator)


def form_template(sums):
    largest = max(sums)
    if largest == 0:
        return None
    shift = max(0, largest.bit_length() - 8)
    return [value >> shift for value in sums]


class Engine:
    def __init__(self, rounding="nearest"):
        self.rounding = ROUNDING[rounding]
        self.reset()

    def reset(self):
        self.skews = [0] * ZONES
        self.counts = [[0] * BINS for _ in range(COLUMNS)]
        self.sums = [0] * BINS
        self.template = [0] * BINS
        self.template_valid = False
        self.skew_zone = 0
        self.register = None
        self.positions = [0] * LANES

    def run(self, commands, streams):
        """Hist words as (data, last). Each row takes its events from the streams up to their row-end words."""
        output = []
        for word in commands:
            output += self.command(word, streams)
        return output

    def command(self, word, streams):
        if self.register is not None:
            self.write_register(self.register, word)
            self.register = None
            return []
        opcode = word >> 12
        if opcode == OP_ROW_START:
            return self.row(word, streams)
        if opcode == OP_REG_WRITE:
            self.register = word & 0xFF
        if opcode == OP_SKEW_DUMP:
            return self.dump()
        return []

    def write_register(self, address, data):
        if address == REG_SKEW_ZONE:
            self.skew_zone = data
        elif address == REG_SKEW_DATA:
            if self.skew_zone < ZONES:
                self.skews[self.skew_zone] = signed16(data)
            self.skew_zone = 0 if self.skew_zone == ZONES - 1 else (self.skew_zone + 1) & 0xFFFF

    def row(self, header, streams):
        row = header & 0x1F
        first = (header >> 5) & 1
        calibration = (header >> 6) & 1
        if row >= ROWS:
            return []

        # template at the first row of a calibration frame
        if first and calibration:
            template = form_template(self.sums)
            self.template_valid = template is not None
            if template is not None:
                self.template = template
            self.sums = [0] * BINS

        # accumulate
        drops = 0
        for lane in range(LANES):
            for word in self.take_row(streams, lane):
                column = word >> 11
                parts = []
                if column >> 3 == lane:
                    parts = split_event(word, self.skews[row * COLUMNS + column])
                if not parts:
                    drops += 1
                for bin_index, weight in parts:
                    self.counts[column][bin_index] = min(0xFFFF, self.counts[column][bin_index] + weight)

        # calibrate
        calibrated = calibration and self.template_valid
        if calibrated:
            for column in range(COLUMNS):
                step = skew_step(self.counts[column], self.template, self.rounding)
                if step is not None:
                    zone = row * COLUMNS + column
                    self.skews[zone] = saturate16(self.skews[zone] + 2 * step)

        # read-out
        header_word = (min(drops, 0xFFFF) << 16) | (0x1 << 12) | (calibrated << 7)
        header_word |= (calibration << 6) | (first << 5) | row
        output = [(header_word, 0)]
        for column in range(COLUMNS):
            for pair in range(BINS // 2):
                low = self.counts[column][2 * pair]
                high = self.counts[column][2 * pair + 1]
                output.append((low | (high << 16), 0))
        output[-1] = (output[-1][0], 1)
        if calibration:
            for column in range(COLUMNS):
                for bin_index in range(BINS):
                    self.sums[bin_index] += self.counts[column][bin_index]
            if max(self.sums) >> SUM_BITS:
                raise ValueError("template sum above 26 bits")
        self.counts = [[0] * BINS for _ in range(COLUMNS)]
        return output

    def take_row(self, streams, lane):
        stream = streams[lane]
        events = []
        while True:
            if self.positions[lane] >= len(stream):
                raise ValueError(f"stream {lane} ends inside a row")
            word = stream[self.positions[lane]]
            self.positions[lane] += 1
            if word & 1:
                return events
            events.append(word)

    def dump(self):
        output = [(0x2 << 12, 0)]
        for index in range(DUMP_WORDS):
            low = self.skews[2 * index] & 0xFFFF
            high = self.skews[2 * index + 1] & 0xFFFF
            output.append((low | (high << 16), 0))
        output[-1] = (output[-1][0], 1)
        return output


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description="Hist port words for a command stream and four event streams.")
    parser.add_argument("commands", help="command words, one hex word a line")
    parser.add_argument("events", nargs=LANES, help="event streams 0 to 3, row-end words included")
    parser.add_argument("--rounding", choices=sorted(ROUNDING), default="nearest")
    arguments = parser.parse_args()
    engine = Engine(arguments.rounding)
    streams = [read_words(path) for path in arguments.events]
    for data, last in engine.run(read_words(arguments.commands), streams):
        print(f"{data:08x} {last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
