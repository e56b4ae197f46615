#!/usr/bin/env python3
# =============================================================================
# power_split.py : sign-off power by group, unit and clock tree
# =============================================================================

import argparse
import math
import re
import sys

HEADER       = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETS_HEADER  = ["instance", "pin", "root"]

UNITS        = ["u_afe", "u_zcd", "u_nco", "u_resampler", "u_window", "u_bin_seq", "u_twiddle",
                "u_lane_v", "u_lane_i", "u_result", "u_host"]

# Parts of the result unit by register name below u_result
SQUARER      = re.compile(r"u_square\.")
ENERGY       = re.compile(r"(ep_|eq_|ram_|u_ep\.|u_eq\.|clear_pending|clear_in_tap|tap_hold|"
                          r"read_issue|read_stage|read_zero|tap_write|add_stored|eread_)")

GROUPS       = ["Clock tree buffers and inverters", "Clock gates", "Flip-flops and latches",
                "Combinational cells", "SRAM macros", "Fill and antenna cells"]


class SplitError(Exception):
    pass


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM macros"
    if not cell.startswith("sg13g2_"):
        raise SplitError("cell %s of %s is neither a kit cell nor a kit SRAM" % (cell, instance))
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "Fill and antenna cells"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "Clock gates"
    if re.match(r"sg13g2_(s?df|dlh|dll)", cell):
        return "Flip-flops and latches"
    if re.match(r"(clkbuf_|clkload|sram_clock_buffer_)", instance):
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            raise SplitError("clock tree instance %s is a %s" % (instance, cell))
        return "Clock tree buffers and inverters"
    return "Combinational cells"


def unit_of(instance, group):
    if group == "Clock tree buffers and inverters":
        return "clock tree"
    head, _, rest = instance.partition(".")
    if not rest or not head.startswith("u_"):
        return "unnamed logic and buffers"
    if head == "u_result":
        if SQUARER.match(rest):
            return "u_result squarer"
        if ENERGY.match(rest):
            return "u_result energy"
        return "u_result tap and roots"
    return head


def number(text, line_number):
    try:
        value = float(text)
    except ValueError:
        raise SplitError("line %d: %r is not a number" % (line_number, text))
    if not math.isfinite(value):
        raise SplitError("line %d: %r is not a power" % (line_number, text))
    return value


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SplitError("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != HEADER:
        raise SplitError("%s does not start with the header %s" % (path, "\\t".join(HEADER)))

    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            raise SplitError("line %d: %d fields, expected %d" % (line_number, len(fields), len(HEADER)))
        instance, cell = fields[0], fields[1]
        internal, switching, leakage, total = (number(text, line_number) for text in fields[2:])
        if leakage < 0.0:
            raise SplitError("line %d: negative leakage" % line_number)
        # Internal power may be negative, and the timer adds in single precision
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise SplitError("line %d: the parts of %s do not add up to its total" % (line_number, instance))
        if instance in rows:
            raise SplitError("line %d: %s is listed twice" % (line_number, instance))
        rows[instance] = (cell, internal, switching, leakage, total)
    if not rows:
        raise SplitError("%s lists no instance" % path)
    return rows


def read_clock_nets(path, rows):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SplitError("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split("\t") != NETS_HEADER:
        raise SplitError("%s does not start with the header %s" % (path, "\\t".join(NETS_HEADER)))
    roots = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise SplitError("%s line %d: expected instance, pin and root" % (path, line_number))
        if fields[0] not in rows:
            raise SplitError("%s line %d: %s is not in the power table" % (path, line_number, fields[0]))
        roots[fields[0]] = fields[2]
    return roots


def mw(watts):
    return "%.3f" % (round(watts * 1000.0, 3) + 0.0)


def share(part, total):
    return "%.1f" % (round(100.0 * part / total, 1) + 0.0)


def table(titles, body):
    widths = [max(len(str(row[i])) for row in [titles] + body) for i in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(titles[i]).ljust(widths[i]) for i in range(len(titles))).rstrip(), rule]
    for row in body:
        cells = [str(row[0]).ljust(widths[0])] + [str(row[i]).rjust(widths[i]) for i in range(1, len(row))]
        lines.append("  ".join(cells))
    lines.append(rule)
    return "\n".join(lines)


def report(rows, roots, source, label):
    total = sum(row[4] for row in rows.values())
    leakage = sum(row[3] for row in rows.values())
    out = ["Generated by scripts/power_split.py from %s. Do not edit." % source]
    if label:
        out.append(label)
    out.append("Total %s mW over %d instances, leakage %s mW." % (mw(total), len(rows), mw(leakage)))

    # By group
    groups = {name: [0, 0.0, 0.0] for name in GROUPS}
    units = {}
    for instance, (cell, internal, switching, _, power) in rows.items():
        group = group_of(instance, cell)
        groups[group][0] += 1
        groups[group][1] += internal
        groups[group][2] += switching
        if group == "Fill and antenna cells":
            continue
        unit = units.setdefault(unit_of(instance, group), [0, 0, 0.0, 0.0])
        unit[0] += 1
        if group == "Flip-flops and latches":
            unit[1] += 1
            unit[2] += power
        else:
            unit[3] += power
    body = []
    for name in GROUPS:
        count, internal, switching = groups[name]
        body.append([name, count, mw(internal), mw(switching), mw(internal + switching),
                     share(internal + switching, total)])
    body.append(["Leakage, every cell", len(rows), "", "", mw(leakage), share(leakage, total)])
    body.append(["Total", len(rows), "", "", mw(total), "100.0"])
    out += ["", "By group (leakage in its own row):", "",
            table(["Group", "Cells", "Internal mW", "Switching mW", "mW", "%"], body)]

    # By unit
    order = UNITS[:UNITS.index("u_result")] + ["u_result squarer", "u_result energy", "u_result tap and roots"]
    order += UNITS[UNITS.index("u_result") + 1:]
    order += sorted(name for name in units if name.startswith("u_") and name not in order)
    order += ["clock tree", "unnamed logic and buffers"]
    body = []
    for name in order:
        count, flops, flop_power, other_power = units.get(name, [0, 0, 0.0, 0.0])
        body.append([name, count, flops, mw(flop_power), mw(other_power), mw(flop_power + other_power)])
    out += ["", "By unit (instance path, leakage included, fill left out):", "",
            table(["Unit", "Cells", "Flops", "Flop mW", "Other mW", "mW"], body)]

    # By clock tree
    if roots is not None:
        trees = {}
        for instance, root in roots.items():
            cell, _, _, _, power = rows[instance]
            group = group_of(instance, cell)
            tree = trees.setdefault(root, [0, 0.0, 0, 0.0, 0, 0.0, 0, 0.0])
            if group == "Clock tree buffers and inverters":
                column = 2 if instance.startswith("clkload") else 0
            elif group == "Flip-flops and latches":
                column = 4
            else:
                column = 6
            tree[column] += 1
            tree[column + 1] += power
        tree_cells = [name for name, (cell, *_) in rows.items()
                      if group_of(name, cell) == "Clock tree buffers and inverters"]
        loose = [name for name in tree_cells if name not in roots]
        if loose:
            raise SplitError("%d clock tree cells have no clock root, for example %s" % (len(loose), loose[0]))
        body = []
        for root in sorted(trees, key=lambda name: -trees[name][1]):
            buffers, buffer_power, loads, load_power, flops, flop_power, others, other_power = trees[root]
            per_flop = "%.2f" % (flop_power * 1e6 / flops) if flops else ""
            body.append([root, buffers, mw(buffer_power), loads, mw(load_power), flops, mw(flop_power), per_flop,
                         others, mw(other_power)])
        out += ["", "By clock root (cells whose clock input lies on the tree, leakage included):", "",
                table(["Root", "Buffers", "Buffer mW", "Dummy loads", "Load mW", "Flops", "Flop mW", "uW/flop",
                       "Other sinks", "Sink mW"], body)]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Splits power/instances.tsv of a sign-off power run.")
    parser.add_argument("folder", help="sign-off output folder, or the instances.tsv itself")
    parser.add_argument("--clock-nets", help="clock root of every clock pin, from scripts/clock_nets.tcl")
    parser.add_argument("--label", default="", help="line naming the run and the case")
    options = parser.parse_args()

    path = options.folder
    if not path.endswith(".tsv"):
        path = path.rstrip("/") + "/power/instances.tsv"
    try:
        rows = read_table(path)
        roots = read_clock_nets(options.clock_nets, rows) if options.clock_nets else None
        text = report(rows, roots, path, options.label)
    except SplitError as error:
        print("power_split.py: %s" % error, file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
