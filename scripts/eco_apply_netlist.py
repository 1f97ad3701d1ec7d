#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SPARE = re.compile(r"^\s*(sg13g2_\w+)\s+(spare_r(\d+)_c(\d+)_\w+)\s*\(", re.M)
OUTPUTS = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_a22oi_1": "Y"}


class ApplyError(Exception):
    pass


def read_plan(path):
    cells, pins = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "pin" and len(fields) == 6:
                pins.append(fields[1:5])
            elif fields[0] == "cell" and len(fields) == 6:
                connections = fields[4].split()
                if not all(re.fullmatch(r"\w+=\S+", item) for item in connections):
                    raise ApplyError("%s:%d: pins do not parse: %r" % (path, number, fields[4]))
                cells.append((fields[1], fields[2], fields[3], dict(item.split("=", 1) for item in connections)))
            else:
                raise ApplyError("%s:%d: does not parse: %r" % (path, number, line))
    if not cells and not pins:
        raise ApplyError("%s holds no change" % path)
    return cells, pins


def reference(name):
    """The ways a name can be written in a netlist."""
    if SIMPLE.match(name):
        return [re.escape(name)]
    forms = [re.escape("\\" + name) + r"\s"]
    bit = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$", name)
    if bit:
        forms.append(re.escape(bit.group(1)) + r"\s*\[\s*" + bit.group(2) + r"\s*\]")
    return forms


def written(name):
    return name if SIMPLE.match(name) else "\\" + name + " "


def statement_span(text, instance):
    for form in reference(instance):
        match = re.search(r"(?m)^\s*\w+\s+" + form + r"\s*\(", text)
        if match:
            end = text.index(";", match.end())
            return match.start(), end + 1
    raise ApplyError("no instance %s" % instance)


def move_pin(text, instance, pin, old, new):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    for form in reference(old):
        pattern = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (re.escape(pin), form))
        if pattern.search(statement):
            statement = pattern.sub(".%s(%s)" % (pin, written(new)), statement, count=1)
            return text[:start] + statement + text[end:]
    raise ApplyError("pin %s of %s is not on %s" % (pin, instance, old))


def spare_clusters(text):
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    for match in SPARE.finditer(text):
        kind, name, row, column = match.groups()
        end = text.index(";", match.end())
        statement = text[match.start():end]
        output = OUTPUTS.get(kind)
        if output is None or re.search(r"\.%s\s*\(" % output, statement):
            continue
        nets = re.findall(r"\.\w+\s*\(\s*([^)\s]+)\s*\)", statement)
        if all(re.fullmatch(r"spare_\w+_tielo\d+_net", net) for net in nets):
            clusters[(int(row), int(column))][kind].append(name)
    return clusters


def main():
    parser = argparse.ArgumentParser(description="Apply a change plan to a copy of a netlist, on spare cells.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cells, pins = read_plan(args.plan)
        with open(args.netlist) as handle:
            text = handle.read()

        # SPARES
        # Each group goes into one cluster, which keeps at least one spare of every kind.
        clusters = spare_clusters(text)
        groups = collections.OrderedDict()
        for group, net, kind, connections in cells:
            if kind not in OUTPUTS:
                raise ApplyError("%s is not a spare kind that may be used" % kind)
            groups.setdefault(group, []).append((net, kind, connections))
        used = []
        for group, members in groups.items():
            needed = collections.Counter(kind for _, kind, _ in members)
            for place in sorted(clusters):
                free = clusters[place]
                if all(len(free[kind]) - count >= 1 for kind, count in needed.items()):
                    break
            else:
                raise ApplyError("no cluster has room for group %s (%s)" % (group, dict(needed)))
            for net, kind, connections in members:
                name = free[kind].pop(0)
                used.append((group, name, kind, net))
                start, end = statement_span(text, name)
                statement = text[start:end]
                for pin, source in connections.items():
                    pattern = re.compile(r"\.%s\s*\(\s*spare_\w+_tielo\d+_net\s*\)" % re.escape(pin))
                    if not pattern.search(statement):
                        raise ApplyError("pin %s of %s is not tied low" % (pin, name))
                    statement = pattern.sub(".%s(%s)" % (pin, written(source)), statement, count=1)
                statement = re.sub(r"\)\s*;$", ",\n    .%s(%s));" % (OUTPUTS[kind], written(net)), statement)
                text = text[:start] + statement + text[end:]

        # NEW NETS
        new_nets = [net for _, net, _, _ in cells]
        for net in new_nets:
            if re.search(r"(?m)^\s*wire\s+%s\s*;" % "|".join(reference(net)), text):
                raise ApplyError("net %s exists already" % net)
        first = re.search(r"(?m)^\s*wire\s", text)
        if not first:
            raise ApplyError("no wire declarations in %s" % args.netlist)
        declarations = "".join(" wire %s;\n" % written(net) for net in new_nets)
        text = text[:first.start()] + declarations + text[first.start():]

        # PIN MOVES
        for instance, pin, old, new in pins:
            text = move_pin(text, instance, pin, old, new)

        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    except (ApplyError, OSError, ValueError) as error:
        print("eco_apply_netlist: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
    for group, name, kind, net in used:
        print("eco_apply_netlist: %s %s %s drives %s" % (group, name, kind, net))
    print("eco_apply_netlist: %d spares, %d pins moved, %d nets added, wrote %s"
          % (len(used), len(pins), len(new_nets), args.out))


if __name__ == "__main__":
    main()
