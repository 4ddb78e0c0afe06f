#!/usr/bin/env python3
"""Clock and hold-buffer power of one level by kind of cell.

Reads the instance table that sign-off's power run writes
(build/signoff/LEVEL/power/instances.tsv: instance, cell, internal,
switching, leakage and total power in W) and sums the top level's cells
(a partition instance counts as a macro and is left out) by the names that
the flow gives them:

  leaf       clkbuf_leaf_*      leaf buffers of the tree builder
  inner      clkbuf_<n>_*       inner buffers of the tree builder
  dummy      clkload*           dummy loads of the tree builder
  copy       clkbuf_clone_*     copies made by the clock slew repair
  halfway    clkbuf_half_*      halfway buffers of that repair
  sram       clkbuf_sram_*      the SRAMs' own leaf buffers
  port       clkbuf_port*, clkbuf_regs_*  the clock port's chain
  top        clk_*              the slice's trunk, hubs, branches and balance
  hold       hold*, eco_hold_*  hold buffers
  other      every other cell

usage: power_classes.py INSTANCES_TSV

A missing file, a short or unparsed line, or a table with no clock cell
fails with status 1.
"""
import re
import sys

KINDS = [
    ("leaf", r"clkbuf_leaf_"),
    ("copy", r"clkbuf_clone_"),
    ("halfway", r"clkbuf_half_"),
    ("sram", r"clkbuf_sram_"),
    ("port", r"clkbuf_(port|regs_)"),
    ("inner", r"clkbuf_"),
    ("dummy", r"clkload"),
    ("top", r"clk_"),
    ("hold", r"(eco_)?hold"),
]


def kind_of(name):
    leaf = name.split("/")[-1]
    for kind, pattern in KINDS:
        if re.match(pattern, leaf):
            return kind
    return "other"


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-3], file=sys.stderr)
        return 1
    counts = {}
    power = {}
    try:
        stream = open(sys.argv[1])
    except OSError as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            print(f"power_classes: unexpected header {header}", file=sys.stderr)
            return 1
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"power_classes: line {number} has {len(fields)} fields", file=sys.stderr)
                return 1
            name, cell = fields[0], fields[1]
            if cell.startswith("alb_"):
                continue
            try:
                total = float(fields[5])
            except ValueError:
                print(f"power_classes: line {number}: no power in {fields[5]!r}", file=sys.stderr)
                return 1
            kind = kind_of(name)
            counts[kind] = counts.get(kind, 0) + 1
            power[kind] = power.get(kind, 0.0) + total
    clock = [kind for kind in ("leaf", "inner", "dummy", "copy", "halfway", "sram", "port", "top")
             if kind in counts]
    if not clock:
        print("power_classes: no clock cell in the table", file=sys.stderr)
        return 1
    print(f"{'kind':8s} {'cells':>7s} {'mW':>8s}")
    for kind in clock + [kind for kind in ("hold", "other") if kind in counts]:
        print(f"{kind:8s} {counts[kind]:7d} {power[kind] * 1e3:8.3f}")
    print(f"{'clock':8s} {sum(counts[k] for k in clock):7d} {sum(power[k] for k in clock) * 1e3:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
