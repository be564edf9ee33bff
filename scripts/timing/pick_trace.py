#!/usr/bin/env python3
"""Clock pins to trace, chosen from one reading's clock arrivals."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("clock_tsv", help="a reading's *.clock.tsv")
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    # read the arrivals of the clock: pin, kind, early, late
    pins = []
    try:
        with open(args.clock_tsv) as file:
            for line in file:
                pin, clock, kind, branch, early, late = line.rstrip("\n").split("\t")
                if clock == args.clock:
                    pins.append((pin, kind, float(early), float(late)))
    except (OSError, ValueError) as error:
        print(f"pick_trace: {error}", file=sys.stderr)
        sys.exit(2)
    registers = [pin for pin in pins if pin[1] == "register"]
    if not registers:
        print(f"pick_trace: no register of {args.clock} in {args.clock_tsv}", file=sys.stderr)
        sys.exit(2)

    # take the latest and earliest register, the latest memory pin and the latest block pin
    chosen = [max(registers, key=lambda pin: (pin[3], pin[0])), min(registers, key=lambda pin: (pin[2], pin[0]))]
    for kind in ("memory", "block"):
        found = [pin for pin in pins if pin[1] == kind]
        if found:
            chosen.append(max(found, key=lambda pin: (pin[3], pin[0])))
    for pin in chosen:
        print(f"pick_trace: {pin[1]} {pin[0]}, {pin[2]:.3f} to {pin[3]:.3f} ns", file=sys.stderr)
    print(" ".join(dict.fromkeys(pin[0] for pin in chosen)))


if __name__ == "__main__":
    main()
