#!/usr/bin/env python3
import argparse
import random
import sys

from dtof_model import COLUMNS, Engine, event_word

PULSE_BIN = 24.0
PULSE_SIGMA = 1.0


def frame_streams(delays, generator, events_per_pixel):
    streams = [[] for _ in range(4)]
    for column in range(COLUMNS):
        for _ in range(events_per_pixel):
            arrival = PULSE_BIN + delays[column] + generator.gauss(0.0, PULSE_SIGMA)
            time = min(1023, max(0, round(16 * arrival)))
            streams[column >> 3].append(event_word(column, time))
    for stream in streams:
        generator.shuffle(stream)
        stream.append(1)
    return streams


def main():
    parser = argparse.ArgumentParser(description="Mean skew of a converged row over many calibration frames.")
    parser.add_argument("--rounding", choices=["nearest", "floor"], default="nearest")
    parser.add_argument("--frames", type=int, default=300)
    parser.add_argument("--events", type=int, default=64, help="events per pixel and frame")
    parser.add_argument("--bound", type=float, default=16.0, help="largest move of the mean skew, in 1/256 bin")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # converged start: every skew equals its pixel's delay
    engine = Engine(arguments.rounding)
    delays = [generator.uniform(-3.0, 3.0) for _ in range(COLUMNS)]
    for column in range(COLUMNS):
        engine.skews[column] = round(256 * delays[column])
    start = sum(engine.skews[:COLUMNS]) / COLUMNS

    # one row per frame, so every row is the first of a calibration frame
    worst = 0.0
    for frame in range(1, arguments.frames + 1):
        streams = frame_streams(delays, generator, arguments.events)
        engine.positions = [0] * 4
        engine.command(0x1060, streams)
        move = sum(engine.skews[:COLUMNS]) / COLUMNS - start
        worst = max(worst, abs(move))
        if frame % 50 == 0:
            print(f"frame {frame:4d}  mean skew moved {move:+8.2f} / 256 bin")

    verdict = "PASS" if worst <= arguments.bound else "FAIL"
    print(f"{verdict}: largest move {worst:.2f} / 256 bin, bound {arguments.bound:.2f}, {arguments.rounding} rounding")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
