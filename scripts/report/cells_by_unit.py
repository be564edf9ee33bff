#!/usr/bin/env python3
# Cells and registers per unit

import argparse
import re
import sys
from collections import Counter, defaultdict

# Rows of each level, in table order: instance, part, pattern on the instance path.
# The first pattern that matches places a register, clock gate or macro, and the
# first row of a level also takes its ports.
ROWS = {
    "dfe_engine": [
        ("dfe_engine", "port registers, reset, port clock gates",
         r"(?!u_(ctrl|window|lanes|taps|gain_phase|loop|context)\.)"),
        ("u_ctrl", "slice control, prefetch and write-back", r"u_ctrl\."),
        ("u_window", "active window", r"u_window\.(active|u_body_gate|u_top_gate)"),
        ("u_window", "prefetch window", r"u_window\.(prefetch|u_prefetch_gate)"),
        ("u_window", "sample FIFO", r"u_window\.(g_fifo|count|read_ptr|write_ptr|credits_due)"),
        ("u_window", "lane sample selection", r"u_window\."),
        ("u_lanes", "MAC lanes and lane sum", r"u_lanes\."),
        ("u_taps", "active tap set", r"u_taps\.(g_ff_group|fb_bank|u_fb_gate)"),
        ("u_taps", "shadow tap set", r"u_taps\.(shadow|u_shadow_gate)"),
        ("u_taps", "seed FIFO", r"u_taps\.(g_seed|seed_)"),
        ("u_taps", "tap update", r"u_taps\."),
        ("u_gain_phase", "gain, phase and their loops", r"u_gain_phase\."),
        ("u_loop", "feedback sums and slicer", r"u_loop\."),
        ("u_context", "context SRAM and its wrapper", r"u_context\."),
    ],
    "dfe_top": [
        ("dfe_top", "reset synchronizers and ports", r"u_(core|fe)_reset\."),
        ("u_sample_ingest", "staging FIFOs", r"u_sample_ingest\.(g_fifo|fifo_)"),
        ("u_sample_ingest", "input, tag decode, sample counts", r"u_sample_ingest\."),
        ("g_buffer[0:7].u_burst_buffer", "burst buffers, pointers", r"g_buffer\[\d+\]\.u_burst_buffer\."),
        ("u_burst_sequencer", "burst queues", r"u_burst_sequencer\.g_store"),
        ("u_burst_sequencer", "read points, positions, release",
         r"u_burst_sequencer\.(g_word|g_release)"),
        ("u_burst_sequencer", "intake, slice plans, issue, streams",
         r"u_burst_sequencer\."),
        ("u_ingress_estimator", "seed buffers and streams",
         r"u_ingress_estimator\.(g_seed|seed_)"),
        ("u_ingress_estimator", "filter, update, tap SRAM", r"u_ingress_estimator\."),
        ("u_symbol_merge", "merge FIFOs", r"u_symbol_merge\.g_fifo"),
        ("u_symbol_merge", "round robin and port", r"u_symbol_merge\."),
        ("u_reg_bank", "register bank", r"u_reg_bank\."),
    ],
}

IDENT = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
TOKEN = re.compile(r"(" + IDENT + r")\s*(\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")


def log(text):
    print(f"cells_by_unit: {text}", file=sys.stderr, flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Liberty: pin directions and the kind of each cell

def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    group = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')
    stack = []
    cell = None
    pin = None
    for match in group.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "function": {}, "kind": "logic", "sequential": False, "gate": False}
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
                cell["pins"].setdefault(pin, None)
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
        elif match.group(0) == "}":
            kind = stack.pop() if stack else None
            if kind in ("pin", "bus") and len(stack) == 2:
                pin = None
            elif kind == "cell" and len(stack) == 1:
                cell = None
        else:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif pin is not None and len(stack) == 3:
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "function":
                    cell["function"][pin] = value.replace(" ", "")


def classify(cells):
    for cell in cells.values():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if cell["gate"]:
            cell["kind"] = "gate"
        elif cell["sequential"]:
            cell["kind"] = "register"
        elif any(p not in cell["function"] for p in outputs):
            cell["kind"] = "macro"
        elif not inputs and all(cell["function"][p] in ("0", "1") for p in outputs):
            cell["kind"] = "tie"
        elif len(inputs) == 1 and len(outputs) == 1 and cell["function"][outputs[0]] == inputs[0]:
            cell["kind"] = "buffer"


# Netlist: one flat module

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(" + IDENT + r")", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    top = clean(modules[0])
    body = text[text.index(";") + 1: text.rindex("endmodule")]

    widths = {}
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if head:
            kind, bits = head.group(1), head.group(2)
            for name in re.findall(IDENT, head.group(5)):
                name = clean(name)
                if bits:
                    msb, lsb = int(head.group(3)), int(head.group(4))
                    widths[name] = (min(msb, lsb), max(msb, lsb))
                if kind in ("input", "output", "inout"):
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled ({statement[:60]})")
        inst = re.match(r"(" + IDENT + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
        if not inst:
            fail(f"{path}: statement not read: {statement[:80]}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", inst.group(3)):
            pins[pin] = expression
        instances.append((clean(inst.group(1)), clean(inst.group(2)), pins))
    return top, widths, ports, instances


def nets_of(expression, widths):
    nets = []
    for match in TOKEN.finditer(expression):
        if not match.group(1):
            if match.group(0) not in "{},":
                nets.append(None)
            continue
        name = clean(match.group(1))
        if match.group(2):
            nets.append(f"{name}[{int(match.group(2).strip('[] '))}]")
        elif name in widths:
            low, high = widths[name]
            nets.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
        else:
            nets.append(name)
    return nets


def port_bits(name, widths):
    if name in widths:
        low, high = widths[name]
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return [name]


# Attribution of combinational cells, through the fan-out and the fan-in cones

def reach(order, edges, seeds):
    cone = {}
    for index in order:
        bits = seeds.get(index, 0)
        for other in edges[index]:
            bits |= cone[other] if other in cone else 0
        cone[index] = bits
    return cone


def attribute(level, top, widths, ports, instances, cells, blocks):
    rows = ROWS.get(top)
    if rows is None:
        fail(f"no rows for level {top}")
    patterns = [re.compile(pattern) for _, _, pattern in rows]

    def row_of(name):
        for number, pattern in enumerate(patterns):
            if pattern.match(name):
                return number
        fail(f"{level}: instance {name} matches no row")

    # pins and kinds
    kinds = []
    drivers = {}
    sinks = defaultdict(list)
    for index, (cell_name, name, pins) in enumerate(instances):
        if cell_name in blocks:
            kinds.append("block")
        elif cell_name not in cells:
            fail(f"{level}: cell {cell_name} of {name} is in no Liberty file")
        else:
            kinds.append(cells[cell_name]["kind"])
        directions = cells[cell_name]["pins"] if cell_name in cells else {}
        for pin, expression in pins.items():
            direction = directions.get(pin)
            if direction is None and cell_name not in blocks:
                fail(f"{level}: pin {pin} of {cell_name} has no direction")
            for net in nets_of(expression, widths):
                if net is None:
                    continue
                if direction == "output":
                    drivers[net] = index
                else:
                    sinks[net].append(index)

    # endpoints: every register, clock gate and macro, and the ports
    anchors = [i for i, kind in enumerate(kinds) if kind in ("register", "gate", "macro")]
    anchor_row = {i: row_of(instances[i][1]) for i in anchors}
    bit_of = {i: 1 << n for n, i in enumerate(anchors)}
    port_row = 0
    port_bit = 1 << len(anchors)
    row_mask = [0] * len(rows)
    for i in anchors:
        row_mask[anchor_row[i]] |= bit_of[i]
    row_mask[port_row] |= port_bit

    logic = [i for i, kind in enumerate(kinds) if kind in ("logic", "buffer", "tie")]
    logic_set = set(logic)
    fanout = {i: set() for i in logic}
    fanin = {i: set() for i in logic}
    out_seed = {}
    in_seed = {}
    outputs = set()
    inputs = set()
    for name, direction in ports.items():
        for bit in port_bits(name, widths):
            (outputs if direction == "output" else inputs).add(bit)
    for net, driver in drivers.items():
        for sink in sinks.get(net, []):
            if driver in logic_set and sink in logic_set:
                fanout[driver].add(sink)
                fanin[sink].add(driver)
            elif driver in logic_set and sink in bit_of:
                out_seed[driver] = out_seed.get(driver, 0) | bit_of[sink]
            elif sink in logic_set and driver in bit_of:
                in_seed[sink] = in_seed.get(sink, 0) | bit_of[driver]
        if driver in logic_set and net in outputs:
            out_seed[driver] = out_seed.get(driver, 0) | port_bit
    for net in inputs:
        for sink in sinks.get(net, []):
            if sink in logic_set:
                in_seed[sink] = in_seed.get(sink, 0) | port_bit
    undriven = [net for net in sinks if net not in drivers and net not in inputs]
    if undriven:
        log(f"{level}: {len(undriven)} nets without a driver, such as {undriven[0]}")

    # order the combinational cells from the outputs back
    pending = {i: len(fanout[i]) for i in logic}
    order = [i for i in logic if pending[i] == 0]
    for index in order:
        for other in fanin[index]:
            pending[other] -= 1
            if pending[other] == 0:
                order.append(other)
    if len(order) != len(logic):
        fail(f"{level}: {len(logic) - len(order)} combinational cells lie on a loop")
    cone_out = reach(order, fanout, out_seed)
    cone_in = reach(list(reversed(order)), fanin, in_seed)

    # place each cell in the row that holds most of its fan-out endpoints; ties go by fan-in
    placed = {}
    rule = Counter()
    for index in logic:
        scores = [(cone_out[index] & mask).bit_count() for mask in row_mask]
        best = max(scores)
        tied = [r for r, score in enumerate(scores) if score == best and best > 0]
        if sum(1 for score in scores if score) > 1:
            rule["shared"] += 1
        how = "fan-out"
        if len(tied) != 1:
            candidates = tied or range(len(rows))
            scores_in = {r: (cone_in[index] & row_mask[r]).bit_count() for r in candidates}
            best_in = max(scores_in.values())
            tied = [r for r in candidates if scores_in[r] == best_in and best_in > 0]
            how = "fan-in"
            if len(tied) != 1:
                tied = tied or list(candidates)
                how = "table order"
        placed[index] = tied[0]
        rule[how] += 1
    for index in anchors:
        placed[index] = anchor_row[index]

    table = [Counter() for _ in rows]
    for index, row in placed.items():
        table[row][kinds[index]] += 1
    skipped = [instances[i][1] for i, kind in enumerate(kinds) if kind == "block"]
    return rows, table, rule, skipped


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            figures[words[0]] = int(words[1])
    for key in ("all_cells", "logic_cells", "registers", "buffers", "ties", "macros"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return figures


def number(value):
    return f"{value:,}"


def write_table(level, rows, table, out):
    columns = ["Instance", "Part", "Registers", "Clock gates", "Other logic", "Logic cells",
               "Buffers, ties", "Cells", "Macros"]
    out.append(f".. list-table:: Cells of ``{level}`` by unit")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - " + "\n     - ".join(columns))
    total = Counter()
    for (instance, part, _), counts in zip(rows, table):
        logic = counts["register"] + counts["gate"] + counts["logic"]
        values = [counts["register"], counts["gate"], counts["logic"], logic,
                  counts["buffer"] + counts["tie"], logic + counts["buffer"] + counts["tie"], counts["macro"]]
        total.update(counts)
        out.append(f"   * - ``{instance}``\n     - {part}\n     - " + "\n     - ".join(number(v) for v in values))
    logic = total["register"] + total["gate"] + total["logic"]
    values = [total["register"], total["gate"], total["logic"], logic, total["buffer"] + total["tie"],
              logic + total["buffer"] + total["tie"], total["macro"]]
    out.append("   * - Total\n     -\n     - " + "\n     - ".join(number(v) for v in values))
    out.append("")
    return total


def main():
    parser = argparse.ArgumentParser(description="Cells and registers of a flat synthesized netlist by unit")
    parser.add_argument("--netlist", action="append", required=True, help="synthesized netlist, once a level")
    parser.add_argument("--figures", action="append", required=True,
                        help="cell counts of the same synthesis (cells.txt), in the order of --netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--block-liberty", action="append", default=[],
                        help="Liberty of a hardened partition, whose cells are counted at its own level")
    parser.add_argument("--source", default="", help="what to name as the source of the netlists")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    args = parser.parse_args()
    if len(args.netlist) != len(args.figures):
        fail("give one --figures for each --netlist")

    cells = {}
    for path in args.liberty:
        log(f"reading {path}")
        read_liberty(path, cells)
    blocks = {}
    for path in args.block_liberty:
        log(f"reading {path}")
        read_liberty(path, blocks)
    cells.update(blocks)
    classify(cells)

    out = [".. Generated by scripts/report/cells_by_unit.py" + (f" from {args.source}" if args.source else "")
           + "; do not edit.", ""]
    for netlist, figures_path in zip(args.netlist, args.figures):
        log(f"reading {netlist}")
        top, widths, ports, instances = read_netlist(netlist)
        log(f"{top}: {len(instances)} instances, attributing")
        rows, table, rule, skipped = attribute(netlist, top, widths, ports, instances, cells, set(blocks))
        total = write_table(top, rows, table, out)
        figures = read_figures(figures_path)

        # check the sums against the synthesis figures
        checks = [
            ("standard cells", sum(total[k] for k in ("register", "gate", "logic", "buffer", "tie")),
             figures["all_cells"] - figures["macros"]),
            ("logic cells", total["register"] + total["gate"] + total["logic"], figures["logic_cells"]),
            ("registers", total["register"], figures["registers"]),
            ("buffers", total["buffer"], figures["buffers"]),
            ("ties", total["tie"], figures["ties"]),
            ("macros and partitions", total["macro"] + len(skipped), figures["macros"]),
        ]
        lines = []
        for name, summed, reported in checks:
            verdict = "agrees" if summed == reported else "DISAGREES"
            lines.append(f"{name} {number(summed)} against {number(reported)} in the synthesis figures, {verdict}")
        shared = rule.pop("shared", 0)
        placed = ", ".join(f"{number(count)} by {how}" for how, count in sorted(rule.items()))
        out.append(f"Check of ``{top}``: " + "; ".join(lines) + ".")
        out.append(f"Combinational cells, buffers and ties placed {placed}; the fan-out of "
                   f"{number(shared)} of them reaches more than one row.")
        if skipped:
            out.append(f"Not counted here: {', '.join(f'``{s}``' for s in sorted(skipped))}, counted at their own level.")
        out.append("")
        for line in lines:
            log(f"{top}: {line}")
        log(f"{top}: placed {placed}")
        if any(summed != reported for _, summed, reported in checks):
            with open(args.out, "w") as handle:
                handle.write("\n".join(out) + "\n")
            fail(f"{top}: the rows do not add up to the synthesis figures")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
