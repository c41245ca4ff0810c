#!/usr/bin/env python3
"""Early view of the slice: a copy of a Liberty view whose clock-to-output tables hold the shortest paths.

write_timing_model builds each clock-to-output arc from the longest path, and
the top reads the same table for hold. flow/scripts/slice_early_view.tcl
measures the shortest path into every output at each load of the tables;
this script writes those arrivals into the cell_rise and cell_fall tables of
every rising_edge arc of clk and leaves everything else as it was.

Where the view's own value is lower, it stays: write_timing_model also folds
paths from inputs timed against clk into an output's clock arc (port_rst_n
into media_req_valid reads about 100 ps where the registers take 300), and
its tables' slope at the largest loads can lie under the measured one. The
lower value is the safe one for hold.

usage: early_view.py VIEW TABLE OUT
"""
import re
import sys


def fail(message):
    sys.exit(f"early_view: {message}")


def read_table(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail(f"{path}:{number}: unread line {line!r}")
            try:
                load, arrival = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unread number in {line!r}")
            arrivals[(fields[0], fields[1], round(load, 5))] = arrival
    if not arrivals:
        fail(f"{path} holds no arrival")
    return arrivals


def rewrite(view_text, arrivals):
    lines = view_text.split("\n")
    out = []
    pin = None
    related = timing_type = None
    table = None  # 'rise' or 'fall' while inside cell_rise / cell_fall of an arc
    index = None
    library_seen = False
    tables = 0
    lowered = []
    kept = set()
    for line in lines:
        stripped = line.strip()
        match = re.match(r'library \((\S+)\) \{$', stripped)
        if match and not library_seen:
            library_seen = True
            line = line.replace(f"({match.group(1)})", f"({match.group(1)}_early)")
        match = re.match(r'pin\("([^"]+)"\) \{$', stripped)
        if match:
            pin = match.group(1)
        if stripped == "timing() {":
            related = timing_type = None
        match = re.match(r'related_pin : "([^"]+)";$', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type : (\w+);$", stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r"cell_(rise|fall)\(\w+\) \{$", stripped)
        if match and related == "clk" and timing_type == "rising_edge":
            table = match.group(1)
            index = None
        elif table and stripped.startswith("index_1("):
            index = [float(v) for v in re.search(r'"([^"]*)"', stripped).group(1).split(",")]
        elif table and stripped.startswith("values("):
            if index is None:
                fail(f"pin {pin}: cell_{table} has values before its index")
            late = [float(v) for v in re.search(r'"([^"]*)"', stripped).group(1).split(",")]
            if len(late) != len(index):
                fail(f"pin {pin}: cell_{table} has {len(late)} values for {len(index)} loads")
            early = []
            for load, late_value in zip(index, late):
                key = (pin, table, round(load, 5))
                if key not in arrivals:
                    fail(f"no measured arrival for {pin} {table} at {load} fF")
                value = arrivals[key]
                if value > late_value:
                    kept.add(pin)
                    value = late_value
                lowered.append(late_value - value)
                early.append(value)
            indent = line[: len(line) - len(line.lstrip())]
            line = indent + 'values("' + ",".join(f"{v:.5f}" for v in early) + '");'
            tables += 1
            table = None
        out.append(line)
    if not library_seen:
        fail("no library group in the view")
    if not tables:
        fail("no clock-to-output table in the view")
    return "\n".join(out), tables, lowered, kept


def main():
    if len(sys.argv) != 4:
        fail("usage: early_view.py VIEW TABLE OUT")
    view, table, target = sys.argv[1:]
    with open(view) as handle:
        text = handle.read()
    arrivals = read_table(table)
    text, tables, lowered, kept = rewrite(text, arrivals)
    header = ("/* Early view, written by flow/scripts/early_view.py from the view below and the\n"
              "   shortest clock-to-output paths of flow/scripts/slice_early_view.tcl. */\n")
    with open(target, "w") as handle:
        handle.write(header + text)
    print(f"early_view: {tables} clock-to-output tables rewritten, lowered by "
          f"{min(lowered):.1f} to {max(lowered):.1f} ps (mean {sum(lowered) / len(lowered):.1f}); "
          f"the view's lower value kept at some load on {len(kept)} outputs")


if __name__ == "__main__":
    main()
