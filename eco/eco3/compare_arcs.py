"""Ports whose arcs differ between two Liberty models of the block, with the largest change."""
import re
import sys

TOLERANCE_PS = 0.05


def arcs(path):
    with open(path) as library:
        text = library.read()
    if "cell (" not in text and "cell(" not in text:
        sys.exit(f"compare arcs: no cell in {path}")
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not unit:
        sys.exit(f"compare arcs: no time unit of 1ps or 1ns in {path}")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    tables = {}
    for pin in re.finditer(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        name = pin.group(1)
        depth, index = 1, pin.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[pin.end():index]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            depth, end = 1, timing.end()
            while depth and end < len(body):
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            group = body[timing.end():end]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)", group)
            for table in re.finditer(r"(\w+)\s*\(\s*\"?\w*\"?\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)", group):
                values = [scale * float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(2))]
                key = (name, related.group(1).strip() if related else "-",
                       kind.group(1).strip() if kind else "combinational", table.group(1))
                tables[key] = values
    if not tables:
        sys.exit(f"compare arcs: no timing table read from {path}")
    return tables


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_arcs.py BEFORE.lib AFTER.lib")
    before, after = arcs(sys.argv[1]), arcs(sys.argv[2])
    changed = {}
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            changed.setdefault(key[0], []).append((key, None))
            continue
        if len(before[key]) != len(after[key]):
            changed.setdefault(key[0], []).append((key, None))
            continue
        delta = max(abs(a - b) for a, b in zip(before[key], after[key]))
        if delta > TOLERANCE_PS:
            changed.setdefault(key[0], []).append((key, delta))
    pins = {key[0] for key in before} | {key[0] for key in after}
    for pin in sorted(changed):
        worst = max(changed[pin], key=lambda entry: float("inf") if entry[1] is None else entry[1])
        (_, related, kind, table), delta = worst
        amount = "added or removed" if delta is None else f"{delta:.2f} ps"
        print(f"changed {pin}: {len(changed[pin])} tables, most {amount} ({kind} to {related}, {table})")
    print(f"compare arcs: {len(changed)} of {len(pins)} pins with timing tables change by more than "
          f"{TOLERANCE_PS} ps")


if __name__ == "__main__":
    main()
