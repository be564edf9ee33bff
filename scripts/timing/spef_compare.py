#!/usr/bin/env python3
"""Clock nets' capacitance and resistance in several SPEF files, at their written values."""

import argparse
import statistics
import sys


def read_spef(path, wanted):
    """{net: (total capacitance, summed resistance, resistors)} of the wanted nets, as written."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line:
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key.replace("\\", ""))
                current = name if name in wanted else None
                if current:
                    nets[current] = [float(total), 0.0, 0]
                section = None
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith("*END"):
                current = None
                section = None
            elif current and section == "res" and line.strip():
                fields = line.split()
                if len(fields) >= 4:
                    nets[current][1] += float(fields[3])
                    nets[current][2] += 1
    if not nets:
        print(f"spef_compare: none of the nets in {path}", file=sys.stderr)
        sys.exit(2)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--spef", action="append", required=True, help="LABEL=FILE, the first is the base")
    args = parser.parse_args()
    with open(args.nets) as file:
        wanted = {line.strip().replace("\\", "") for line in file if line.strip()}
    readings = []
    for item in args.spef:
        label, path = item.split("=", 1)
        print(f"reading {label}: {path}", file=sys.stderr)
        readings.append((label, read_spef(path, wanted)))
    common = set(readings[0][1])
    for _, nets in readings[1:]:
        common &= set(nets)
    print(f"{len(common)} clock nets in every file ({len(wanted)} listed)")
    base_label, base = readings[0]
    print(f"{'file':<12} {'C sum pF':>10} {'R sum kohm':>11} {'C / ' + base_label:>14} {'R / ' + base_label:>14}  per net, median")
    for label, nets in readings:
        capacitance = sum(nets[net][0] for net in common)
        resistance = sum(nets[net][1] for net in common)
        c_ratio = statistics.median(nets[net][0] / base[net][0] for net in common if base[net][0] > 0)
        r_ratio = statistics.median(nets[net][1] / base[net][1] for net in common if base[net][1] > 0)
        print(f"{label:<12} {capacitance:10.3f} {resistance / 1e3:11.2f} {c_ratio:14.3f} {r_ratio:14.3f}")


if __name__ == "__main__":
    main()
