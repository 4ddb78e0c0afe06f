#!/usr/bin/env python3

import argparse
import math
import sys
from pathlib import Path

GROUPS = {
    "alb_lane": [
        ("dsc", "in", "``dsc_*``"),
        ("path", "out", "``path_*``"),
        ("scan_in", "in", "``scan_in*``"),
        ("scan_out", "out", "``scan_out*``"),
        ("band_in", "in", "``mtr_*``, ``cfg_req_*``, ``rst_n``, ``scan_en``"),
        ("band_out", "out", "``mtr_ready``, ``cfg_rsp_*``"),
    ],
    "alb_monitor": [
        ("south_in", "in", "``prb_req_ready``, ``prb_rsp_*`` inputs, ``qd_*``"),
        ("south_out", "out", "``prb_req_*`` outputs, ``prb_rsp_ready``"),
    ],
}
PLACEMENTS = {"alb_lane": 4, "alb_monitor": 1}
DIRECTION = {name: direction for groups in GROUPS.values() for name, direction, _ in groups}
MARGIN = 25
STEP = 10


class Session:
    """Rows of one session table: budgets, worst paths and matched paths."""

    def __init__(self, path):
        if not path.is_file():
            raise SystemExit(f"missing session table {path}")
        self.values = {}
        self.paths = []
        self.matches = []
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "budget":
                self.values[(fields[0], fields[1])] = float(fields[2])
            elif fields[0] in ("path", "match"):
                if len(fields) != 8:
                    raise SystemExit(f"{path}: malformed row {line!r}")
                kind, _, instance, group, pin, slack, start, end = fields
                row = {
                    "instance": instance,
                    "group": group,
                    "pin": pin,
                    "slack": None if slack == "-" else float(slack),
                    "start": start,
                    "end": end,
                }
                (self.paths if kind == "path" else self.matches).append(row)

    def instances(self):
        return sorted({row["instance"] for row in self.paths})

    def worst(self, instance, group):
        rows = [r for r in self.paths if r["instance"] == instance and r["group"] == group]
        if not rows:
            raise SystemExit(f"no pin of group {group} in {instance}")
        timed = [r for r in rows if r["slack"] is not None]
        if not timed:
            return None, len(rows), 0
        return min(timed, key=lambda r: r["slack"]), len(rows), len(timed)


def inside(row, group, instance):
    """The partition's own register on a path, without the instance prefix."""
    name = row["end"] if DIRECTION[group] == "in" else row["start"]
    prefix = instance + "/"
    return name[len(prefix):] if name.startswith(prefix) else name


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def new_budget(external):
    if external is None:
        return None
    return math.ceil(external / STEP) * STEP + MARGIN


def change(old, new):
    if new is None:
        return "kept"
    if new > old:
        return "tighter"
    if new < old:
        return "looser"
    return "unchanged"


def analyse(work, partition):
    flat_setup = Session(work / "flat" / "func_SS.tsv")
    flat_hold = Session(work / "flat" / "func_FF.tsv")
    alone_setup = Session(work / "alone" / "func_SS.tsv")
    alone_hold = Session(work / "alone" / "func_FF.tsv")
    instances = flat_setup.instances()
    if instances != flat_hold.instances() or len(instances) != PLACEMENTS[partition]:
        raise SystemExit(f"expected the same {PLACEMENTS[partition]} instances of {partition} "
                         f"at SS and FF, found {instances}")

    results = []
    for group, direction, label in GROUPS[partition]:
        budget = alone_setup.values.get(("budget", group))
        if budget is None:
            raise SystemExit(f"no lane budget for group {group}")
        alone, pins, timed = alone_setup.worst("alone", group)
        alone_hold_row, _, _ = alone_hold.worst("alone", group)
        entry = {
            "group": group,
            "label": label,
            "budget": budget,
            "pins": pins,
            "timed": timed,
            "alone": alone,
            "alone_hold": alone_hold_row,
            "context": {},
        }
        for instance in instances:
            context, context_pins, context_timed = flat_setup.worst(instance, group)
            context_hold, _, _ = flat_hold.worst(instance, group)
            if context_pins != pins:
                raise SystemExit(f"group {group} has {pins} lane ports but {context_pins} pins on {instance}")
            external = None
            same = None
            if alone and context:
                external = budget + alone["slack"] - context["slack"]
                same = (alone["pin"], inside(alone, group, "alone")) == (
                    context["pin"], inside(context, group, instance))

            # Per pin, the in-context worst path against the same path alone.
            by_pin = {r["pin"]: r for r in flat_setup.paths
                      if r["instance"] == instance and r["group"] == group}
            matched = None
            unmatched = 0
            matches = [m for m in alone_setup.matches if m["instance"] == instance and m["group"] == group]
            if len(matches) != context_timed:
                raise SystemExit(f"{len(matches)} lane-alone matches for {context_timed} timed pins "
                                 f"of group {group} on {instance}")
            for match in matches:
                if match["slack"] is None:
                    unmatched += 1
                    continue
                value = budget + match["slack"] - by_pin[match["pin"]]["slack"]
                if matched is None or value > matched[0]:
                    matched = (value, match["pin"])
            hold_external = None
            if alone_hold_row and context_hold:
                hold_external = context_hold["slack"] - alone_hold_row["slack"]
            entry["context"][instance] = {
                "setup": context,
                "hold": context_hold,
                "timed": context_timed,
                "external": external,
                "same": same,
                "matched": matched,
                "unmatched": unmatched,
                "hold_external": hold_external,
            }
        externals = [c["external"] for c in entry["context"].values() if c["external"] is not None]
        matched = [c["matched"][0] for c in entry["context"].values() if c["matched"]]
        entry["worst"] = max(externals) if externals else None
        entry["worst_matched"] = max(matched) if matched else None
        entry["new"] = new_budget(entry["worst"])
        entry["new_matched"] = new_budget(entry["worst_matched"])
        holds = [c["hold_external"] for c in entry["context"].values() if c["hold_external"] is not None]
        entry["hold_worst"] = min(holds) if holds else None
        results.append(entry)
    return instances, results


def section(work, title, partition):
    instances, results = analyse(work, partition)
    lines = [title, "-" * len(title), ""]
    inputs = (work / "inputs.txt").read_text().split("\n") if (work / "inputs.txt").is_file() else []
    slice_files = [line for line in inputs if line.startswith("alb_slice ")]
    lines += ["The slice views timed were:", ""]
    lines += [f"* ``{line.split()[4]}`` ({line.split()[1]} {line.split()[2]}, {line.split()[3]} bytes)"
              for line in slice_files]
    lines += [""]

    lines += ["Setup at SS in functional mode (slack and external delay in ps):", ""]
    header = ["Group", "Old budget", "Alone"] + instances + ["Worst A_ext", "New budget", "Change",
                                                           "Same-path A_ext", "Same-path budget"]
    rows = []
    for entry in results:
        rows.append([entry["group"], text(entry["budget"], 0), text(entry["alone"] and entry["alone"]["slack"])]
                    + [text(entry["context"][i]["setup"] and entry["context"][i]["setup"]["slack"]) for i in instances]
                    + [text(entry["worst"]), text(entry["new"], 0), change(entry["budget"], entry["new"]),
                       text(entry["worst_matched"]), text(entry["new_matched"], 0)])
    lines += table(header, rows)

    lines += ["External delay A_ext in each placement (ps). The mark (e) is an estimate, "
              "because the worst path alone and the worst path in context are different paths:", ""]
    header = ["Group"] + instances
    rows = []
    for entry in results:
        cells = []
        for instance in instances:
            context = entry["context"][instance]
            mark = "" if context["same"] else " (e)"
            cells.append(text(context["external"]) + (mark if context["external"] is not None else ""))
        rows.append([entry["group"]] + cells)
    lines += table(header, rows)

    lines += ["Hold at FF in functional mode (slack in ps). The last column is the least "
              "difference of slack in context and slack alone over the placements, which is the minimum "
              "external delay seen in context against the 0 ps minimum budget. Like A_ext it is an "
              "estimate where the worst paths differ:", ""]
    header = ["Group", "Alone"] + instances + ["Least minimum delay"]
    rows = []
    for entry in results:
        rows.append([entry["group"], text(entry["alone_hold"] and entry["alone_hold"]["slack"])]
                    + [text(entry["context"][i]["hold"] and entry["context"][i]["hold"]["slack"]) for i in instances]
                    + [text(entry["hold_worst"])])
    lines += table(header, rows)

    lines += ["Worst paths at SS:", ""]
    for entry in results:
        alone = entry["alone"]
        if alone:
            lines.append(f"* {entry['group']} alone: ``{alone['start']}`` to ``{alone['end']}``")
        for instance in instances:
            context = entry["context"][instance]
            setup = context["setup"]
            if setup and not context["same"]:
                lines.append(f"* {entry['group']} {instance}, a different path: "
                             f"``{setup['start']}`` to ``{setup['end']}``")
        matched = [(c["matched"][0], c["matched"][1], i) for i, c in entry["context"].items() if c["matched"]]
        if matched:
            value, pin, instance = max(matched)
            lines.append(f"* {entry['group']} largest same-path A_ext: {value:.1f} ps at ``{pin}`` of {instance}")
        unmatched = sum(c["unmatched"] for c in entry["context"].values())
        if unmatched:
            lines.append(f"* {entry['group']}: {unmatched} in-context paths have no lane-alone counterpart")
    lines += [""]

    untimed = [e for e in results if e["timed"] < e["pins"]]
    if untimed:
        lines += ["Ports with no timed path in functional mode: "
                  + ", ".join(f"{e['group']} {e['pins'] - e['timed']} of {e['pins']}" for e in untimed) + ".", ""]

    commands = (work / "commands.txt").read_text().split("\n") if (work / "commands.txt").is_file() else []
    lines += ["Commands:", "", ".. code-block:: sh", ""]
    lines += [f"   {command}" for command in commands if command]
    lines += [""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path)
    parser.add_argument("--partition", choices=sorted(GROUPS), default="alb_lane")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--failure", type=Path, action="append")
    parser.add_argument("--notes", type=Path)
    arguments = parser.parse_args()
    out = arguments.out or arguments.runs[0] / "report.rst"

    partition = arguments.partition
    title = f"Port budgets of {partition} in context"
    lines = [title, "=" * len(title), "",
             "This file is generated by scripts/lane_budget.py from the sessions of scripts/lane_budget.tcl.", "",
             f"We time the slice flat at SS (setup) and FF (hold) in functional mode, and {partition} alone "
             "on its own constraints and views. For each port group the external delay used in context is "
             "A_ext = B + S_alone - S_ctx, where B is the partition's budget. The new budget is the worst A_ext "
             f"of its placements rounded up to {STEP} ps plus {MARGIN} ps. A budget is tighter when it "
             "grows, because the partition then keeps less of the period.", "",
             "A_ext is exact only when the worst path alone and the worst path in context are the same path. "
             "The same-path columns take, for every partition pin, its worst path in context and the slack alone "
             "of that same path, and give the largest A_ext over all pins and placements.", ""]
    lines += [f"The port groups of {partition} are:", ""]
    lines += table(["Group", "Ports"], [[name, label] for name, _, label in GROUPS[partition]])
    for run in arguments.runs:
        name = run.name if len(arguments.runs) > 1 else "Results"
        lines += section(run, name, partition)

    if arguments.failure:
        lines += ["Checks of bad inputs", "-" * 20, "",
                  "Each of these runs must fail. The last lines of each log are:", ""]
        for log in arguments.failure:
            kept = [line for line in log.read_text().split("\n")
                    if line.strip() and not line.startswith(("Warning", "Found"))]
            lines += [f"``{log.name}``:", "", ".. code-block:: text", ""]
            lines += [f"   {line}" for line in kept[-6:]]
            lines += [""]

    if arguments.notes:
        lines += arguments.notes.read_text().split("\n")

    out.write_text("\n".join(lines))
    print(f"wrote {out}")


if __name__ == "__main__":
    sys.exit(main())
