#!/usr/bin/env python3
"""Flow against sign-off: hold slack per endpoint and clock arrival per branch."""

import argparse
import os
import re
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
WORST = 200


def fail(message):
    print(f"spread_report: {message}", file=sys.stderr)
    sys.exit(2)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def read_hold(path):
    slacks = {}
    with open(need(path)) as file:
        for line in file:
            role, pin, slack, start = line.rstrip("\n").split("\t")
            key = (role, pin)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


def read_signoff_hold(path):
    slacks = {}
    with open(need(path)) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            key = (fields[2], fields[5])
            slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
    if not slacks:
        fail(f"no hold slacks in {path}")
    return slacks


def read_clock(path):
    pins = {}
    with open(need(path)) as file:
        for line in file:
            pin, clock, kind, branch, early, late = line.rstrip("\n").split("\t")
            pins[(pin, clock)] = (group_name(clock, kind, branch, pin), float(early), float(late))
    if not pins:
        fail(f"no clock pins in {path}")
    return pins


def read_gates(path):
    gates = {}
    with open(need(path)) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            gates[fields[0].replace(chr(92), "")] = {
                "master": fields[1], "nets": int(fields[2]), "buffers": int(fields[3]),
                "clk": float(fields[4] or "nan"), "gclk": float(fields[5] or "nan"),
                "slew": float(fields[6]), "cap": float(fields[7]), "wire_cap": float(fields[8]),
                "hpwl": float(fields[9]), "routed": float(fields[10]),
                "lengths": fields[11] if len(fields) > 11 else "", "cuts": fields[12] if len(fields) > 12 else ""}
    return gates


def group_name(clock, kind, branch, pin):
    if kind == "memory":
        return f"{clock} memories"
    if kind == "block":
        return f"{clock} {pin.split('/')[0]} pin"
    return f"{clock} {branch.replace(chr(92), '')}"


def spread(values):
    return min(values), statistics.median(values), max(values)


def hold_section(args, out):
    print("Hold slack per endpoint, flow against sign-off (ns)", file=out)
    print(f"the worst {WORST} hold and removal ends of sign-off's run, read on the finished database:", file=out)
    print("  flow+sdc: as the ECO stage times it, both corners in one session, the router's extraction with the", file=out)
    print("    database's cut resistances, C x 1.12 / 0.88, the constraints and parasitics read again on the wires", file=out)
    print("  flow: the same one corner a session, the constraints read before the wires", file=out)
    print("  kit: flow with the kit's cut resistances; kit+sdc: and the constraints read again on the wires", file=out)
    print("  spef: sign-off's SPEF read by the router's timer, the constraints read on it", file=out)
    print("  flow+sdc - sign-off = cuts and session (flow+sdc - kit+sdc) + extraction (kit+sdc - spef)"
          " + timer (spef - sign-off)", file=out)
    print("  flow - sign-off = cuts (flow - kit) + ports (kit - kit+sdc) + extraction + timer", file=out)
    print(file=out)
    names = {"flow+sdc": ("flow_reread", "both"), "flow": ("flow", None), "kit": ("kit_cuts", None),
             "kit+sdc": ("kit_cuts_reread", None), "spef": ("signoff", None)}
    summary = []
    for corner, name in CORNERS.items():
        for mode in MODES:
            scene = f"{mode}_{corner}"
            readings = {label: read_hold(os.path.join(args.spread, f"finish_{rc}_{session or corner}.{scene}.hold.tsv"))
                        for label, (rc, session) in names.items()}
            run = read_signoff_hold(os.path.join(args.signoff, mode, name, "sta.tsv"))
            worst = sorted(run, key=lambda key: (run[key], key))[:WORST]
            for label, slacks in readings.items():
                missing = [key for key in worst if key not in slacks]
                if missing:
                    fail(f"{scene}: {len(missing)} of the worst ends lack a {label} reading, first {missing[0]}")
            eco, flow, kit, fixed, spef = (readings[label] for label in names)
            parts = {
                "flow+sdc - sign-off": [eco[key] - run[key] for key in worst],
                "  cuts and session": [eco[key] - fixed[key] for key in worst],
                "  extraction": [fixed[key] - spef[key] for key in worst],
                "  timer": [spef[key] - run[key] for key in worst],
                "flow - sign-off": [flow[key] - run[key] for key in worst],
                "  cuts": [flow[key] - kit[key] for key in worst],
                "  ports": [kit[key] - fixed[key] for key in worst],
                "kit - sign-off": [kit[key] - run[key] for key in worst],
                "kit+sdc - sign-off": [fixed[key] - run[key] for key in worst]}
            worsts = [min(run.values())] + [min(readings[label].values()) for label in names]
            summary.append((scene, worsts, {label: spread(values) for label, values in parts.items()}))
            args.worst_hold[scene] = (worsts[0], worsts[1], max(parts["flow+sdc - sign-off"]))
            print(f"{scene}: worst hold, sign-off {worsts[0]:.3f}, "
                  + ", ".join(f"{label} {value:.3f}" for label, value in zip(names, worsts[1:])), file=out)
            for label, values in parts.items():
                low, middle, high = spread(values)
                print(f"  {label:<20} min {low:+.3f} median {middle:+.3f} max {high:+.3f}", file=out)
            print("  worst ends (sign-off, flow+sdc, flow, kit, kit+sdc, spef; flow+sdc - sign-off):", file=out)
            for key in worst[:5]:
                print(f"    {run[key]:.3f} {eco[key]:.3f} {flow[key]:.3f} {kit[key]:.3f} {fixed[key]:.3f} {spef[key]:.3f} "
                      f"{eco[key] - run[key]:+.3f} {key[0]} {key[1]}", file=out)
            print("  largest flow+sdc - sign-off among them:", file=out)
            for key in sorted(worst, key=lambda key: (run[key] - eco[key], key))[:5]:
                print(f"    {run[key]:.3f} {eco[key]:.3f} {flow[key]:.3f} {kit[key]:.3f} {fixed[key]:.3f} {spef[key]:.3f} "
                      f"{eco[key] - run[key]:+.3f} {key[0]} {key[1]}", file=out)
            print("  smallest flow+sdc - sign-off among them:", file=out)
            for key in sorted(worst, key=lambda key: (eco[key] - run[key], key))[:3]:
                print(f"    {run[key]:.3f} {eco[key]:.3f} {flow[key]:.3f} {kit[key]:.3f} {fixed[key]:.3f} {spef[key]:.3f} "
                      f"{eco[key] - run[key]:+.3f} {key[0]} {key[1]}", file=out)
            print(file=out)
    print("scene       worst: sign-off " + " ".join(names) + " | min/median/max of " + ", ".join(
        label.strip() for label in summary[0][2]), file=out)
    for scene, worsts, parts in summary:
        text = " | ".join(" ".join(f"{value:+.3f}" for value in part) for part in parts.values())
        print(f"{scene:<11} {' '.join(f'{value:.3f}' for value in worsts)} | {text}", file=out)
    print(file=out)


def eco_section(args, out):
    """The ECO stage's own last reading against the finished database and sign-off."""
    last = {}
    with open(need(args.eco)) as file:
        for line in file:
            match = re.match(r"^(.+) (\S+) hold (-?[0-9.]+)$", line.strip())
            if not match:
                fail(f"unparsed line in {args.eco}: {line.strip()}")
            if match.group(1) == "after hold repair":
                last[match.group(2)] = float(match.group(3))
    missing = [scene for scene in args.worst_hold if scene not in last]
    if missing:
        fail(f"no reading after hold repair of {', '.join(missing)} in {args.eco}")
    print("The ECO stage's last reading (after hold repair) against the finished database and sign-off, worst"
          " hold (ns)", file=out)
    print("scene        ECO    finished flow+sdc  sign-off | ECO - sign-off  ECO - finished (routing after the"
          " repair)  largest flow+sdc - sign-off", file=out)
    for scene, (signoff, finished, largest) in args.worst_hold.items():
        print(f"{scene:<11} {last[scene]:6.3f}  {finished:6.3f}            {signoff:6.3f}   | {last[scene] - signoff:+.3f}"
              f"          {last[scene] - finished:+.3f}                                  {largest:+.3f}", file=out)
    spread_part = max(value[2] for value in args.worst_hold.values())
    routing_part = max(last[scene] - value[1] for scene, value in args.worst_hold.items())
    print(f"goal 0.080 + largest flow+sdc - sign-off {spread_part:+.3f} + routing after the repair {routing_part:+.3f}"
          f" = {0.080 + spread_part + routing_part:.3f}", file=out)
    print(file=out)


def clock_section(args, out):
    readings = ("cts_estimate", "finish_estimate", "finish_flow", "finish_kit_cuts", "finish_signoff")
    gates_by_corner = {}
    for corner in CORNERS:
        clocks = {reading: read_clock(os.path.join(args.spread, f"{reading}_{corner}.clock.tsv")) for reading in readings}
        gates_by_corner[corner] = {reading: read_gates(os.path.join(args.spread, f"{reading}_{corner}.gates.tsv"))
                                   for reading in readings}
        base = clocks["cts_estimate"]
        common = [key for key in base if all(key in clocks[reading] for reading in readings)]
        print(f"Clock arrival by group, {corner} corner, without derate (ns)", file=out)
        print(f"{len(common)} clock pins in every reading ({len(base)} at the clock stage, "
              f"{len(clocks['finish_signoff'])} at sign-off)", file=out)
        growth = [clocks["finish_signoff"][key][2] - base[key][2] for key in common]
        low, middle, high = spread(growth)
        print(f"growth per pin, clock stage to sign-off: min {low:+.3f} median {middle:+.3f} max {high:+.3f}", file=out)
        groups = {}
        for key in common:
            groups.setdefault(clocks["finish_signoff"][key][0], []).append(key)
        rows = []
        for group, keys in groups.items():
            means = {reading: statistics.fmean(clocks[reading][key][2] for key in keys) for reading in readings}
            rows.append((group, len(keys),
                         min(base[key][1] for key in keys), means["cts_estimate"], max(base[key][2] for key in keys),
                         min(clocks["finish_signoff"][key][1] for key in keys), means["finish_signoff"],
                         max(clocks["finish_signoff"][key][2] for key in keys),
                         means["finish_signoff"] - means["cts_estimate"],
                         means["finish_estimate"] - means["cts_estimate"],
                         means["finish_flow"] - means["finish_estimate"],
                         means["finish_kit_cuts"] - means["finish_flow"],
                         means["finish_signoff"] - means["finish_kit_cuts"]))
        rows.sort(key=lambda row: -row[8])

        # the same by unit: gated registers by the unit of their gate, and the ungated ones
        units = {}
        for key in common:
            group = clocks["finish_signoff"][key][0]
            clock, branch = group.split(" ", 1)
            if branch.startswith("u_engine") or branch in ("memories", "ungated"):
                unit = branch
            else:
                unit = "gated " + re.sub(r"\[\d+\]", "[*]", branch.split(".")[0])
            units.setdefault(f"{clock} {unit}", []).append(key)
        print("by unit: pins | clock stage first mean last | sign-off first mean last | growth min mean max"
              " | mean growth = netlist + routed + cuts + extractor", file=out)
        for unit in sorted(units, key=lambda unit: (unit.split()[0], unit)):
            keys = units[unit]
            means = {reading: statistics.fmean(clocks[reading][key][2] for key in keys) for reading in readings}
            growth = [clocks["finish_signoff"][key][2] - base[key][2] for key in keys]
            print(f"  {unit[:40]:<40} {len(keys):5d} | {min(base[k][1] for k in keys):.3f} {means['cts_estimate']:.3f} "
                  f"{max(base[k][2] for k in keys):.3f} | {min(clocks['finish_signoff'][k][1] for k in keys):.3f} "
                  f"{means['finish_signoff']:.3f} {max(clocks['finish_signoff'][k][2] for k in keys):.3f} | "
                  f"{min(growth):+.3f} {statistics.fmean(growth):+.3f} {max(growth):+.3f} | "
                  f"{means['finish_estimate'] - means['cts_estimate']:+.3f} {means['finish_flow'] - means['finish_estimate']:+.3f} "
                  f"{means['finish_kit_cuts'] - means['finish_flow']:+.3f} {means['finish_signoff'] - means['finish_kit_cuts']:+.3f}",
                  file=out)
        print("group                                          pins | clock stage: first  mean  last | sign-off: first  mean  last |"
              " growth = netlist + routed + cuts + extractor", file=out)
        for row in rows:
            print(f"{row[0][:46]:<46} {row[1]:5d} | {row[2]:6.3f} {row[3]:6.3f} {row[4]:6.3f} | {row[5]:6.3f} {row[6]:6.3f} "
                  f"{row[7]:6.3f} | {row[8]:+.3f} = {row[9]:+.3f} {row[10]:+.3f} {row[11]:+.3f} {row[12]:+.3f}", file=out)
        # each clock's own register and memory pins, without the block pins
        for clock in sorted({key[1] for key in common}):
            keys = [key for key in common if key[1] == clock and " pin" not in clocks["finish_signoff"][key][0]]
            if not keys:
                continue
            growth = [clocks["finish_signoff"][key][2] - base[key][2] for key in keys]
            low, middle, high = spread(growth)
            stage = [base[key] for key in keys]
            final = [clocks["finish_signoff"][key] for key in keys]
            print(f"{clock} own pins {len(keys)}: clock stage {min(v[1] for v in stage):.3f} "
                  f"{statistics.fmean(v[2] for v in stage):.3f} {max(v[2] for v in stage):.3f} spread "
                  f"{max(v[2] for v in stage) - min(v[1] for v in stage):.3f} | sign-off {min(v[1] for v in final):.3f} "
                  f"{statistics.fmean(v[2] for v in final):.3f} {max(v[2] for v in final):.3f} spread "
                  f"{max(v[2] for v in final) - min(v[1] for v in final):.3f} | growth per pin min {low:+.3f} "
                  f"median {middle:+.3f} max {high:+.3f}", file=out)
        totals = [statistics.fmean(clocks[reading][key][2] for key in common) for reading in readings]
        print(f"all pins: mean {totals[0]:.3f} at the clock stage, {totals[4]:.3f} at sign-off, growth "
              f"{totals[4] - totals[0]:+.3f} = {totals[1] - totals[0]:+.3f} netlist + {totals[2] - totals[1]:+.3f} routed"
              f" + {totals[3] - totals[2]:+.3f} cuts + {totals[4] - totals[3]:+.3f} extractor", file=out)
        for name in readings:
            values = [clocks[name][key] for key in common]
            print(f"  {name:<16} earliest {min(v[1] for v in values):.3f} latest {max(v[2] for v in values):.3f} "
                  f"spread {max(v[2] for v in values) - min(v[1] for v in values):.3f}", file=out)
        print(file=out)

        # the clock gates of the branches that grow most
        print(f"Clock gates of the branches that grow most, {corner} corner: gate input and output arrival, gate delay,"
              " output slew (ns); branch nets, buffers, capacitance (fF), placed and routed length (um), cuts", file=out)
        gates = gates_by_corner[corner]
        shown = 0
        for row in rows:
            clock, gate = row[0].split(" ", 1)
            if clock != args.clock or gate not in gates["finish_signoff"]:
                continue
            if shown >= args.gates and not any(pattern in gate for pattern in args.show):
                continue
            shown += 1
            print(f"{gate} ({gates['finish_signoff'][gate]['master']}), growth {row[8]:+.3f}", file=out)
            for reading in readings:
                entry = gates[reading].get(gate)
                if entry is None:
                    continue
                print(f"  {reading:<16} CLK {entry['clk']:.3f} GCLK {entry['gclk']:.3f} gate {entry['gclk'] - entry['clk']:.3f}"
                      f" slew {entry['slew']:.3f} | {entry['nets']} nets {entry['buffers']} buffers cap {entry['cap']:.1f}"
                      f" wire {entry['wire_cap']:.1f} | placed {entry['hpwl']:.0f} routed {entry['routed']:.0f}"
                      f" | {entry['cuts']}", file=out)
        print(file=out)


def read_trace(path):
    paths = {}
    with open(need(path)) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            paths.setdefault(fields[0], []).append({
                "driver": fields[1], "master": fields[2], "out": float(fields[3] or "nan"),
                "load": float(fields[4] or "nan"), "slew": float(fields[5]), "loads": int(fields[6]),
                "wire_cap": float(fields[7]), "routed": float(fields[8]), "cuts": fields[9] if len(fields) > 9 else ""})
    return paths


def trace_section(args, out):
    readings = ("cts_estimate", "finish_flow", "finish_kit_cuts", "finish_signoff")
    for corner in CORNERS:
        traces = {reading: read_trace(os.path.join(args.spread, f"{reading}_{corner}.trace.tsv")) for reading in readings}
        for pin, stages in traces["finish_signoff"].items():
            print(f"Clock path of {pin}, {corner} corner: each stage's delay (driver and wire to the next stage) in"
                  " ns, clock stage / flow / kit cuts / sign-off; slew and wire capacitance (fF) clock stage / sign-off",
                  file=out)
            by_driver = {reading: {stage["driver"]: stage for stage in traces[reading].get(pin, [])} for reading in readings}
            previous = {reading: 0.0 for reading in readings}
            for stage in reversed(stages):
                driver = stage["driver"]
                cells = []
                for reading in readings:
                    entry = by_driver[reading].get(driver)
                    if entry is None:
                        cells.append("   -  ")
                        continue
                    cells.append(f"{entry['load'] - previous[reading]:.3f}")
                    previous[reading] = entry["load"]
                base = by_driver["cts_estimate"].get(driver)
                base_text = f"{base['slew']:.3f}/{base['wire_cap']:.0f}" if base else "-"
                print(f"  {driver[:40]:<40} {stage['master']:<14} {stage['loads']:2d} loads {stage['routed']:6.0f} um"
                      f" | {' '.join(cells)} | slew, C {base_text} / {stage['slew']:.3f}/{stage['wire_cap']:.0f}"
                      f" | {stage['cuts']}", file=out)
            ends = [traces[reading][pin][0]["load"] if pin in traces[reading] else float("nan") for reading in readings]
            print(f"  arrival at the pin: {' '.join(f'{value:.3f}' for value in ends)}", file=out)
            print(file=out)


def read_nets(path):
    nets = {}
    with open(need(path)) as file:
        for line in file:
            name, driver, loads, hpwl, routed, cuts, wire_cap = line.rstrip("\n").split("\t")
            nets[name] = (driver, int(loads), float(hpwl), float(routed), int(cuts), float(wire_cap))
    return nets


def quantiles(values):
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return f"median {statistics.median(ordered):.2f}, 90% {pick(0.9):.2f}, max {ordered[-1]:.2f}"


def nets_section(args, out):
    estimate = read_nets(os.path.join(args.spread, "cts_estimate_slow.nets.tsv"))
    routed = read_nets(os.path.join(args.spread, "finish_signoff_slow.nets.tsv"))
    common = [name for name in estimate if name in routed and routed[name][3] > 0 and routed[name][2] > 0]
    print("Clock nets, clock stage's placement against the finished layout (slow corner)", file=out)
    long_nets = [name for name in common if routed[name][2] >= 500]
    for label, names in (("all clock nets", common), ("nets of 500 um or more placed", long_nets)):
        if not names:
            continue
        print(f"  {label}: {len(names)}", file=out)
        print(f"    routed / placed length: {quantiles([routed[n][3] / routed[n][2] for n in names])}", file=out)
        print(f"    wire C, sign-off / 1.12 over the estimate: "
              f"{quantiles([routed[n][5] / 1.12 / estimate[n][5] for n in names if estimate[n][5] > 0])}", file=out)
        print(f"    cuts per load: {quantiles([routed[n][4] / max(1, routed[n][1]) for n in names])}", file=out)
    print(file=out)


def repair_section(args, out):
    print("Routing after the repair: the route stage's view (global routes) against the finished layout", file=out)
    for corner, name in CORNERS.items():
        path = os.path.join(args.spread, f"route_global_route_{corner}.func_{corner}.hold.tsv")
        if not os.path.isfile(path):
            print(f"  func_{corner}: no reading of the route stage", file=out)
            continue
        view = read_hold(path)
        flow = read_hold(os.path.join(args.spread, f"finish_flow_{corner}.func_{corner}.hold.tsv"))
        run = read_signoff_hold(os.path.join(args.signoff, "func", name, "sta.tsv"))
        worst = sorted(run, key=lambda key: (run[key], key))[:WORST]
        for label, other in (("route view - finished flow", flow), ("route view - sign-off", run)):
            low, middle, high = spread([view[key] - other[key] for key in worst])
            print(f"  func_{corner} {label:<28} min {low:+.3f} median {middle:+.3f} max {high:+.3f}", file=out)
        print(f"  func_{corner} worst: route view {min(view.values()):.3f}, finished flow {min(flow.values()):.3f},"
              f" sign-off {min(run.values()):.3f}", file=out)
    print(file=out)


def variant_section(args, out):
    print(f"Clock cells resized on the same wires, sign-off's SPEF ({args.clock}, the level's own pins; ns)", file=out)
    for corner in CORNERS:
        for label, folder in [("as built", args.spread)] + [item.split("=", 1) for item in args.variant]:
            suffix = "" if label == "as built" else "_resized"
            base = os.path.join(folder, f"finish_signoff{suffix}_{corner}")
            pins = read_clock(base + ".clock.tsv")
            own = [value for key, value in pins.items() if key[1] == args.clock and " pin" not in value[0]]
            blocks = [value[2] for key, value in pins.items() if key[1] == args.clock and " pin" in value[0]]
            early = min(value[1] for value in own)
            late = max(value[2] for value in own)
            holds = [min(read_hold(f"{base}.{mode}_{corner}.hold.tsv").values()) for mode in MODES]
            block_text = f", block pins {min(blocks):.3f} to {max(blocks):.3f}" if blocks else ""
            print(f"  {corner} {label:<24} earliest {early:.3f} latest {late:.3f} spread {late - early:.3f}"
                  f"{block_text}; worst hold {' '.join(f'{value:.3f}' for value in holds)}", file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spread", required=True, help="folder of the readings")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gates", type=int, default=6, help="clock gates to show, those that grow most")
    parser.add_argument("--show", action="append", default=[], help="also show the gates whose name holds this")
    parser.add_argument("--clock", default="clk_core", help="clock of the gates to show")
    parser.add_argument("--variant", action="append", default=[], help="LABEL=FOLDER of a reading with resized cells")
    parser.add_argument("--eco", help="the ECO stage's hold.txt")
    args = parser.parse_args()
    args.worst_hold = {}
    out = sys.stdout
    print(f"{args.level}: flow against sign-off", file=out)
    print(file=out)
    hold_section(args, out)
    if args.eco:
        eco_section(args, out)
    clock_section(args, out)
    trace_section(args, out)
    nets_section(args, out)
    repair_section(args, out)
    if args.variant:
        variant_section(args, out)


if __name__ == "__main__":
    main()
