#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_stimulus(path, cycle_type):
    lines = [line.strip() for line in path.read_text().splitlines()]
    lines = [line for line in lines if line and not line.startswith("//")]
    if not lines:
        sys.exit(f"eco_flags.py: {path} is empty")
    count = int(lines[0], 16)
    if count != len(lines) - 1:
        sys.exit(f"eco_flags.py: {path} gives {count} cycles and holds {len(lines) - 1}")
    cycles = []
    for line in lines[1:]:
        value = int(line, 16)
        cycles.append(cycle_type((value >> 132) & 1, (value >> 131) & 1, (value >> 130) & 1,
                                 (value >> 66) & (2 ** 64 - 1), (value >> 65) & 1, (value >> 64) & 1,
                                 value & (2 ** 64 - 1)))
    return cycles


def flag_cycles(outcome, reset_in_flight):
    # Output cycles of the result words with the drop flag set. A frame cut by a
    # reset gives the words up to the reset's first low edge.
    found = []
    frames = [(frame, False) for frame in outcome.frames] + [(frame, True) for frame in outcome.cut_frames]
    for frame, cut in frames:
        end = None
        if cut:
            end = min(start for start in outcome.resets if start > frame.event.closed) + reset_in_flight
        for index, word in enumerate(frame.words[1:], 1):
            cycle = frame.header_cycle + index
            if end is not None and cycle >= end:
                break
            if (word >> 16) & 1:
                found.append(cycle)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True, help="the patched copy, with model/ and tests/cases/")
    parser.add_argument("--out", type=Path, required=True, help="folder for one NAME.flags a case")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    # The copy's own model and window depth predict the flags.
    sys.path.insert(0, str(arguments.root.resolve()))
    from model.iso_model import RESET_IN_FLIGHT, Cycle, IsoModel

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        stimulus = arguments.root / "tests" / "cases" / (name + ".stim")
        if not stimulus.is_file():
            sys.exit(f"eco_flags.py: no case {stimulus}")
        outcome = IsoModel().run(read_stimulus(stimulus, Cycle))
        cycles = flag_cycles(outcome, RESET_IN_FLIGHT)
        lines = [f"// {name}: result words with the drop flag", "%x" % len(cycles)] + ["%x" % c for c in cycles]
        (arguments.out / (name + ".flags")).write_text("\n".join(lines) + "\n")
        print(f"{name}: {len(cycles)} flagged words in {len(outcome.frames)} frames "
              f"and {len(outcome.cut_frames)} cut by a reset")


if __name__ == "__main__":
    main()
