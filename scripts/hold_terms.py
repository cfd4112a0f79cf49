#!/usr/bin/env python3
"""Split the hold slack of each endpoint in hold_paths.tcl's reports into skew, clock-to-Q, data, hold time and margin."""

import argparse
import collections
import re
import statistics

LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+[\^v]?\s*(.*?)\s*$")
MARGIN = 10.0


def cell_pin(description):
    """Instance, pin and cell of a report line such as 'u_a/QN (SDFHx1_ASAP7_75t_L)'."""
    match = re.match(r"^(\S+) \((\S+)\)$", description)
    if not match:
        return None, None, None
    name, cell = match.groups()
    if "/" not in name:
        return name, None, cell
    instance, pin = name.rsplit("/", 1)
    return instance, pin, cell


def clock_branch(lines, index):
    """Leaf driver and last clock gate ahead of line index of a clock path."""
    leaf = None
    gate = None
    for delay, time, description in lines[:index]:
        instance, pin, cell = cell_pin(description)
        if pin in ("Y", "GCLK"):
            leaf = instance
        if pin == "GCLK":
            gate = instance
    return leaf, gate or "ungated"


def parse(path):
    """One record per path of a report_checks -format full_clock file."""
    records = {}
    with open(path) as report:
        text = report.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = []
        for raw in block.splitlines():
            match = LINE.match(raw)
            if match:
                delay, time, description = match.groups()
                lines.append((float(delay) if delay else None, float(time), description))
        arrival_at = next(i for i, line in enumerate(lines) if line[2] == "data arrival time")
        launch = lines[:arrival_at]
        capture = lines[arrival_at + 1:]
        record = {"start": start, "end": end}

        # launch side
        external = [line for line in launch if line[2] == "input external delay"]
        own = [i for i, line in enumerate(launch) if line[2].startswith(start + "/")]
        if external:
            record["from"] = "port"
            record["launch"] = external[0][1]
            record["clock_to_q"] = 0.0
            output_time = external[0][1]
            record["launch_leaf"], record["launch_gate"] = None, None
        elif len(own) >= 2:
            record["from"] = "sram" if "fakeram" in launch[own[0]][2] else "flop"
            record["launch"] = launch[own[0]][1]
            record["clock_to_q"] = launch[own[1]][0]
            output_time = launch[own[1]][1]
            record["launch_leaf"], record["launch_gate"] = clock_branch(launch, own[0])
        else:
            continue
        record["data"] = lines[arrival_at][1] - output_time
        instance, pin, cell = cell_pin(launch[-1][2])
        record["end"] = f"{instance}/{pin}" if pin else instance
        if cell == "out":
            record["kind"] = "output port"
        elif cell and "fakeram" in cell:
            record["kind"] = "SRAM input"
        elif pin in ("SI", "D", "SE"):
            record["kind"] = pin
        else:
            record["kind"] = "other"

        # capture side
        required_at = next(i for i, line in enumerate(capture) if line[2] == "data required time")
        capture = capture[:required_at + 1]
        terms = {line[2]: line[0] for line in capture}
        record["uncertainty"] = terms.get("clock uncertainty", 0.0)
        record["crpr"] = terms.get("clock reconvergence pessimism", 0.0)
        record["hold"] = terms.get("library hold time", 0.0) - terms.get("output external delay", 0.0)
        clock_pin = [i for i, line in enumerate(capture) if line[2].startswith(end + "/")]
        if clock_pin:
            record["capture"] = capture[clock_pin[0]][1]
            record["capture_leaf"], record["capture_gate"] = clock_branch(capture, clock_pin[0])
        else:
            before = next(i for i, line in enumerate(capture) if line[2] == "clock uncertainty")
            record["capture"] = capture[before - 1][1]
            record["capture_leaf"], record["capture_gate"] = None, None
        record["slack"] = float(re.search(r"(-?\d+\.\d+)\s+slack", block).group(1))
        # effective skew: capture late minus launch early, less the pessimism removed
        record["skew"] = record["capture"] - record["launch"] + record["crpr"]
        check = (record["launch"] + record["clock_to_q"] + record["data"]
                 - record["capture"] - record["uncertainty"] - record["crpr"] - record["hold"])
        record["check"] = check - record["slack"]
        records[record["end"]] = record
    return records


def relation(record):
    if record["from"] != "flop":
        return record["from"]
    if record["launch_leaf"] == record["capture_leaf"]:
        return "same leaf"
    if record["launch_gate"] == record["capture_gate"]:
        return "other leaf, same gate"
    return "other gate"


def median(values):
    return statistics.median(values) if values else float("nan")


def summary(title, records):
    print(f"\n{title}")
    print(f"{'endpoint':12s} {'launch':22s} {'count':>6s} {'slack':>6s} {'skew':>6s} {'nominal':>7s} "
          f"{'derate':>6s} {'clk-Q':>6s} {'data':>6s} {'hold':>5s} {'deficit':>8s}")
    groups = collections.defaultdict(list)
    for record in records:
        groups[(record["kind"], relation(record))].append(record)
    for (kind, where), members in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"{kind:12s} {where:22s} {len(members):6d} "
              + " ".join(f"{median([r[key] for r in members]):6.1f}"
                         for key in ("slack", "skew", "nominal_skew", "derate_skew", "clock_to_q", "data", "hold"))
              + f" {sum(max(0.0, MARGIN - r['slack']) for r in members) / 1000:7.1f}n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder with short.rpt, scan.rpt and their _nominal twins")
    parser.add_argument("--sample", type=int, default=300, help="paths listed one by one")
    parser.add_argument("--table", help="write the endpoints under the margin here, one a line, for hold_owners.py")
    args = parser.parse_args()

    tables = {}
    for name in ("short", "scan"):
        derated = parse(f"{args.reports}/{name}.rpt")
        nominal = parse(f"{args.reports}/{name}_nominal.rpt")
        for end, record in derated.items():
            flat = nominal.get(end)
            record["nominal_skew"] = flat["skew"] if flat else float("nan")
            record["derate_skew"] = record["skew"] - record["nominal_skew"]
        tables[name] = derated
        worst = max(abs(r["check"]) for r in derated.values())
        print(f"hold_terms: {name}.rpt {len(derated)} paths, {len(nominal)} without derates, "
              f"terms add up to the slack within {worst:.2f} ps")

    short = [r for r in tables["short"].values() if r["slack"] < MARGIN]
    summary(f"Endpoints under {MARGIN:.0f} ps at FF (medians in ps, deficit = sum of {MARGIN:.0f} ps - slack)", short)

    if args.table:
        keys = ("slack", "skew", "nominal_skew", "derate_skew", "clock_to_q", "data", "hold", "uncertainty")
        with open(args.table, "w") as table:
            table.write("\t".join(("endpoint", "kind", "relation") + keys) + "\n")
            for record in short:
                table.write("\t".join([record["end"], record["kind"], relation(record)]
                                      + [f"{record[key]:.2f}" for key in keys]) + "\n")

    # what would have cleared each endpoint
    print("\nEndpoints that one change alone would clear, and the deficit it removes (ns)")
    total = sum(MARGIN - r["slack"] for r in short)
    cases = {
        "no skew (capture level with launch)": lambda r: max(0.0, r["skew"]),
        "no derate on the clock paths": lambda r: max(0.0, r["derate_skew"]),
        "no nominal skew": lambda r: max(0.0, r["nominal_skew"]),
        "no uncertainty (10 ps)": lambda r: r["uncertainty"],
        "repair margin 0 instead of 10 ps": lambda r: MARGIN,
        "uncertainty and margin both 0": lambda r: MARGIN + r["uncertainty"],
        "no library hold time": lambda r: max(0.0, r["hold"]),
    }
    print(f"{'change':38s} {'cleared':>8s} {'deficit removed':>16s}")
    for name, gain in cases.items():
        cleared = sum(1 for r in short if r["slack"] + gain(r) >= MARGIN)
        removed = sum(min(MARGIN - r["slack"], gain(r)) for r in short)
        print(f"{name:38s} {cleared:8d} {removed / 1000:12.1f} of {total / 1000:.1f}")

    # scan chain links
    scan = [r for r in tables["scan"].values() if r["from"] == "flop"]
    summary("Every flop-to-SI link of the chains at FF", scan)
    print("\nScan links by clock relation: links, under 10 ps, median and 90th percentile effective and nominal skew")
    for where in ("same leaf", "other leaf, same gate", "other gate"):
        members = [r for r in scan if relation(r) == where]
        if not members:
            continue
        skews = sorted(r["skew"] for r in members)
        nominal = sorted(r["nominal_skew"] for r in members)
        failing = sum(1 for r in members if r["slack"] < MARGIN)
        print(f"  {where:22s} {len(members):6d} {failing:6d}   skew {median(skews):6.1f} {skews[int(0.9 * len(skews))]:6.1f}"
              f"   nominal {median(nominal):6.1f} {nominal[int(0.9 * len(nominal))]:6.1f}")
    gap = [r["nominal_skew"] for r in scan if r["slack"] < MARGIN]
    print(f"  failing links: nominal skew median {median(gap):.1f} ps; slack needs skew under "
          f"{median([r['clock_to_q'] + r['data'] - r['hold'] - r['uncertainty'] - MARGIN for r in scan]):.1f} ps")

    # sample
    print(f"\nEvery {max(1, len(short) // args.sample)}th endpoint under {MARGIN:.0f} ps (ps)")
    print(f"{'endpoint':55s} {'launch':>7s} {'capture':>7s} {'crpr':>6s} {'skew':>6s} {'nomin':>6s} {'clk-Q':>6s} "
          f"{'data':>6s} {'hold':>5s} {'unc':>5s} {'slack':>7s}  relation")
    ordered = sorted(short, key=lambda r: r["end"])
    for record in ordered[::max(1, len(short) // args.sample)]:
        print(f"{record['end'][-55:]:55s} {record['launch']:7.1f} {record['capture']:7.1f} {record['crpr']:6.1f} "
              f"{record['skew']:6.1f} {record['nominal_skew']:6.1f} {record['clock_to_q']:6.1f} {record['data']:6.1f} "
              f"{record['hold']:5.1f} {record['uncertainty']:5.1f} {record['slack']:7.1f}  {relation(record)}")


if __name__ == "__main__":
    main()
