#!/usr/bin/env python3
"""Hold slack at global route against sign-off, and hold slack histograms by endpoint class."""

import argparse
import csv
import statistics
import sys

CLASSES = ["SI", "D", "macro", "port", "other"]
CLASS_NAMES = {"SI": "scan input (SI)", "D": "data (D)", "macro": "macro input", "port": "output port",
               "other": "other"}
BINS = [(None, 0.0, "<0"), (0.0, 2.0, "0-2"), (2.0, 4.0, "2-4"), (4.0, 6.0, "4-6"), (6.0, 8.0, "6-8"),
        (8.0, 10.0, "8-10"), (10.0, None, ">=10")]


def read_estimate(path):
    table = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            for key in ("slack_ps", "launch_ps", "capture_ps", "data_ps", "required_ps", "crpr_ps"):
                row[key] = None if row[key] == "-" else float(row[key])
            name = row["endpoint"]
            if name not in table or row["slack_ps"] < table[name]["slack_ps"]:
                table[name] = row
    return table


# Sign-off rows: slack, side, check role, endpoint is a top-level port (0 or 1), slack in ns, endpoint, startpoint.
def read_signoff(path):
    table = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) != 7 or fields[2] not in ("hold", "output hold") or fields[3] not in ("0", "1"):
                sys.exit(f"{path}:{number}: unexpected hold slack row")
            slack = float(fields[4]) * 1000.0
            name = fields[5]
            if name not in table or slack < table[name]:
                table[name] = slack
    return table


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary_row(label, values):
    if not values:
        return f"| {label} | 0 | - | - | - | - | - | - | - | - |"
    numbers = [statistics.fmean(values), statistics.median(values)]
    numbers += [percentile(values, share) for share in (0.01, 0.05, 0.95, 0.99)]
    numbers += [min(values), max(values)]
    return f"| {label} | {len(values)} | " + " | ".join(f"{value:.2f}" for value in numbers) + " |"


def summary_table(title, groups):
    lines = [f"### {title}", "",
             "| Endpoints | Joined | Mean | Median | P1 | P5 | P95 | P99 | Min | Max |",
             "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|"]
    lines += [summary_row(label, values) for label, values in groups]
    return lines + [""]


def correlate(arguments):
    estimate = read_estimate(arguments.estimate)
    signoff = read_signoff(arguments.signoff)
    cone = set()
    if arguments.swap_cone:
        with open(arguments.swap_cone) as file:
            cone = {line.strip() for line in file if line.strip()}

    joined = [(name, row, signoff[name]) for name, row in estimate.items() if name in signoff]
    lines = ["## Sign-off minus global-route estimate, hold slack at FF (ps)", "",
             f"Estimate endpoints {len(estimate)}, sign-off endpoints {len(signoff)}, joined {len(joined)}, "
             f"estimate only {len(set(estimate) - set(signoff))}, sign-off only {len(set(signoff) - set(estimate))}.",
             ""]

    for title, keep in (("All joined endpoints", lambda row: True),
                        (f"Estimated slack below {arguments.near:g} ps", lambda row: row["slack_ps"] < arguments.near)):
        chosen = [(row, final) for name, row, final in joined if keep(row)]
        groups = [("all", [final - row["slack_ps"] for row, final in chosen])]
        for kind in CLASSES:
            groups.append((CLASS_NAMES[kind], [final - row["slack_ps"] for row, final in chosen
                                                if row["class"] == kind]))
        lines += summary_table(title, groups)

    lines += ["### By estimated slack", "",
              "| Estimated slack, ps | Endpoints | Worst | P1 | Median | Lowest sign-off slack |",
              "|---|---:|---:|---:|---:|---:|"]
    for low, high in ((None, 8), (8, 10), (10, 12), (12, 15), (15, 20), (20, 30), (30, 50), (50, None)):
        chosen = [(row, final) for name, row, final in joined
                  if (low is None or row["slack_ps"] >= low) and (high is None or row["slack_ps"] < high)]
        if not chosen:
            continue
        errors = [final - row["slack_ps"] for row, final in chosen]
        label = f"under {high}" if low is None else f"{low} and above" if high is None else f"{low} to {high}"
        lines.append(f"| {label} | {len(chosen)} | {min(errors):.2f} | {percentile(errors, 0.01):.2f} | "
                     f"{statistics.median(errors):.2f} | {min(final for row, final in chosen):.2f} |")
    lines.append("")

    if cone:
        in_cone = [(row, final) for name, row, final in joined if name in cone]
        near_cone = [pair for pair in in_cone if pair[0]["slack_ps"] < arguments.near]
        lines += [f"Endpoints downstream of the threshold swaps: {len(cone)} "
                  f"({len(near_cone)} with estimated slack below {arguments.near:g} ps).", ""]
        lines += summary_table("Downstream of the threshold swaps",
                               [("all", [final - row["slack_ps"] for row, final in in_cone])])

    worst = sorted(joined, key=lambda item: item[2] - item[1]["slack_ps"])[:arguments.worst]
    lines += [f"### Largest optimism of the estimate", "",
              "| Endpoint | Class | Estimate | Sign-off | Difference |", "|---|---|---:|---:|---:|"]
    for name, row, final in worst:
        lines.append(f"| {name} | {row['class']} | {row['slack_ps']:.2f} | {final:.2f} | "
                     f"{final - row['slack_ps']:.2f} |")
    lowest = sorted(joined, key=lambda item: item[2])[:arguments.worst]
    lines += ["", "### Lowest sign-off hold slack", "",
              "| Endpoint | Class | Estimate | Sign-off | Difference |", "|---|---|---:|---:|---:|"]
    for name, row, final in lowest:
        lines.append(f"| {name} | {row['class']} | {row['slack_ps']:.2f} | {final:.2f} | "
                     f"{final - row['slack_ps']:.2f} |")
    print("\n".join(lines))


def bin_label(slack):
    for low, high, label in BINS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return label


def histogram(arguments):
    lines = []
    for path in arguments.tables:
        table = read_estimate(path)
        counts = {kind: {label: 0 for _, _, label in BINS} for kind in CLASSES}
        for row in table.values():
            counts[row["class"]][bin_label(row["slack_ps"])] += 1
        lines += [f"### {path}", "", "| Class | " + " | ".join(label for _, _, label in BINS) + " | Total |",
                  "|---|" + "---:|" * (len(BINS) + 1)]
        for kind in CLASSES:
            row = counts[kind]
            lines.append(f"| {CLASS_NAMES[kind]} | " + " | ".join(str(row[label]) for _, _, label in BINS)
                         + f" | {sum(row.values())} |")
        totals = [sum(counts[kind][label] for kind in CLASSES) for _, _, label in BINS]
        lines += ["| all | " + " | ".join(map(str, totals)) + f" | {sum(totals)} |", ""]
    print("\n".join(lines))


# Change of slack from one table to the next, split by term. For a register
# path slack = (launch + data path) - (capture + check), so the change in
# slack is the change of the data path less the change of skew and of the
# check (library hold time, uncertainty and reconvergence credit).
def split(arguments):
    before = read_estimate(arguments.before)
    after = read_estimate(arguments.after)
    rows = []
    for name, old in before.items():
        new = after.get(name)
        if new is None or old["class"] != arguments.kind or new["startpoint"] != old["startpoint"]:
            continue
        if old["launch_ps"] is None or new["launch_ps"] is None:
            continue
        terms = {}
        for label, row in (("old", old), ("new", new)):
            terms[label] = {
                "skew": row["capture_ps"] - row["launch_ps"],
                "data": row["data_ps"] - row["launch_ps"],
                "check": row["required_ps"] - row["capture_ps"],
                "launch": row["launch_ps"],
                "capture": row["capture_ps"],
                "crpr": row["crpr_ps"],
            }
        change = {key: terms["new"][key] - terms["old"][key] for key in terms["old"]}
        change["slack"] = new["slack_ps"] - old["slack_ps"]
        side = old if arguments.near_before else new
        change["near"] = side["slack_ps"] < arguments.near
        rows.append(change)

    def block(title, chosen):
        out = [f"### {title} ({len(chosen)} endpoints)", "",
               "| Change (after minus before), ps | Mean | Median | P5 | P95 |", "|---|---:|---:|---:|---:|"]
        for key, label in (("slack", "hold slack"), ("launch", "launch clock arrival"),
                           ("capture", "capture clock arrival"), ("skew", "skew (capture minus launch)"),
                           ("data", "data path (clock-to-output and wires)"),
                           ("check", "check (hold time, uncertainty, reconvergence)"),
                           ("crpr", "reconvergence term as reported")):
            values = [row[key] for row in chosen]
            if not values:
                continue
            out.append(f"| {label} | {statistics.fmean(values):.2f} | {statistics.median(values):.2f} | "
                       f"{percentile(values, 0.05):.2f} | {percentile(values, 0.95):.2f} |")
        return out + [""]

    lines = [f"## {arguments.kind} endpoints, {arguments.before} to {arguments.after}", "",
             "Same startpoint on both sides, register launch only.", ""]
    lines += block("All", rows)
    side = "before" if arguments.near_before else "after"
    lines += block(f"Slack below {arguments.near:g} ps {side}", [row for row in rows if row["near"]])
    print("\n".join(lines))


# Sign-off slack that a repair to another margin would give, if each endpoint
# kept its own estimate error. An endpoint under the margin before the repair
# is taken to end exactly at it, and every other keeps its slack from before.
def project(arguments):
    before = read_estimate(arguments.before)
    after = read_estimate(arguments.after)
    signoff = read_signoff(arguments.signoff)
    lines = ["| Repair margin, ps | Endpoints repaired | Projected failures | Lowest projected slack | Endpoint |",
             "|---:|---:|---:|---:|---|"]
    for margin in arguments.margins:
        repaired = 0
        failures = 0
        lowest = None
        for name, row in before.items():
            if name not in after or name not in signoff:
                continue
            error = signoff[name] - after[name]["slack_ps"]
            repaired += row["slack_ps"] < margin
            projected = max(row["slack_ps"], margin) + error
            failures += projected < 0
            if lowest is None or projected < lowest[0]:
                lowest = (projected, name, row["slack_ps"], error)
        projected, name, start, error = lowest
        lines.append(f"| {margin:g} | {repaired} | {failures} | {projected:.2f} | {name} "
                     f"({start:.2f} before, estimate error {error:.2f}) |")
    print("\n".join(lines))


def read_buffers(path):
    table = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            table[fields[0]] = fields[3].split() if len(fields) > 3 else []
    return table


# Hold buffers that a repair added, by the slack that their endpoints had
# before it. Names in the database escape brackets, the timer's do not.
def buffers(arguments):
    old = read_buffers(arguments.buffers_before)
    new = {name: sinks for name, sinks in read_buffers(arguments.buffers_after).items() if name not in old}
    before = read_estimate(arguments.before)
    after = read_estimate(arguments.after)
    per_sink = {}
    for sinks in new.values():
        for sink in sinks:
            per_sink[sink] = per_sink.get(sink, 0) + 1
    timed = [sink for sink in per_sink if sink in before]
    bands = ((None, 0), (0, 8), (8, 10), (10, 12), (12, 15), (15, 20), (20, 25), (25, None))

    def band(slack):
        for low, high in bands:
            if (low is None or slack >= low) and (high is None or slack < high):
                return low, high

    lines = [f"Added hold buffers {len(new)}, ending at {len(per_sink)} pins, {len(timed)} of them timed endpoints, "
             f"{len(per_sink) - len(timed)} inside logic.", "",
             f"| Endpoint slack before the repair, ps | Endpoints | Buffers | Lowest slack after | Median after |",
             "|---|---:|---:|---:|---:|"]
    for low, high in bands:
        chosen = [sink for sink in timed if band(before[sink]["slack_ps"]) == (low, high)]
        if not chosen:
            continue
        label = f"under {high}" if low is None else f"{low} and above" if high is None else f"{low} to {high}"
        slacks = [after[sink]["slack_ps"] for sink in chosen]
        lines.append(f"| {label} | {len(chosen)} | {sum(per_sink[sink] for sink in chosen)} | {min(slacks):.2f} | "
                     f"{statistics.median(slacks):.2f} |")
    classes = {}
    for sink in timed:
        classes[before[sink]["class"]] = classes.get(before[sink]["class"], 0) + 1
    lines += ["", "Timed endpoints by class: " + ", ".join(f"{CLASS_NAMES[kind]} {count}"
                                                        for kind, count in sorted(classes.items())) + "."]
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("correlate")
    command.add_argument("estimate")
    command.add_argument("signoff")
    command.add_argument("--swap-cone")
    command.add_argument("--near", type=float, default=20.0)
    command.add_argument("--worst", type=int, default=15)
    command = commands.add_parser("histogram")
    command.add_argument("tables", nargs="+")
    command = commands.add_parser("split")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--kind", default="SI")
    command.add_argument("--near", type=float, default=8.0)
    command.add_argument("--near-before", action="store_true")
    command = commands.add_parser("project")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("signoff")
    command.add_argument("--margins", type=float, nargs="+", default=[6, 8, 10, 12])
    command = commands.add_parser("buffers")
    command.add_argument("buffers_before")
    command.add_argument("buffers_after")
    command.add_argument("before")
    command.add_argument("after")
    arguments = parser.parse_args()
    {"correlate": correlate, "histogram": histogram, "split": split, "project": project,
     "buffers": buffers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
