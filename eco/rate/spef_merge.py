#!/usr/bin/env python3
import re
import sys

# The base's SPEF with the nets of a list taken from a second SPEF (the placement estimates
# of this session). Names compare without their escapes. The taken nets are written with
# full names, since each file numbers its names on its own.
base_file, estimate_file, names_file, target = sys.argv[1:5]
with open(names_file) as handle:
    names = {line.strip() for line in handle if line.strip()}


def units(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")):
                found[line.split()[0]] = line.split()[1:]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return found


# The estimates come in other units (FF and KOHM against PF and OHM), so their values are
# scaled to the base's units.
SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def scale(unit, kind):
    base_unit = units(base_file)[kind]
    estimate_unit = units(estimate_file)[kind]
    try:
        return float(estimate_unit[0]) * SCALE[estimate_unit[1]] / (float(base_unit[0]) * SCALE[base_unit[1]])
    except KeyError:
        sys.exit(f"spef_merge: unknown unit in {unit}")


cap_scale = scale("*C_UNIT", "*C_UNIT")
res_scale = scale("*R_UNIT", "*R_UNIT")


def convert(line, section):
    fields = line.split()
    if line.startswith("*D_NET"):
        fields[2] = f"{float(fields[2]) * cap_scale:.6g}"
    elif section == "*CAP" and fields and fields[0].isdigit():
        fields[-1] = f"{float(fields[-1]) * cap_scale:.6g}"
    elif section == "*RES" and fields and fields[0].isdigit():
        fields[-1] = f"{float(fields[-1]) * res_scale:.6g}"
    elif section == "*CONN" and "*L" in fields:
        index = fields.index("*L") + 1
        fields[index] = f"{float(fields[index]) * cap_scale:.6g}"
    else:
        return line
    return " ".join(fields) + "\n"


name_map = {}
blocks = []
taken = set()
with open(estimate_file) as handle:
    block = None
    section = ""
    for line in handle:
        match = re.match(r"^(\*\d+) (\S+)$", line.strip())
        if block is None and match and not line.startswith("*D_NET"):
            name_map[match.group(1)] = match.group(2)
            continue
        if line.startswith("*D_NET"):
            net = line.split()[1]
            plain = name_map.get(net, net).replace("\\", "")
            block = [] if plain in names else None
            if block is not None:
                taken.add(plain)
        if block is not None:
            if line.strip() in ("*CONN", "*CAP", "*RES"):
                section = line.strip()
            line = re.sub(r"\*\d+", lambda m: name_map.get(m.group(0), m.group(0)), line)
            block.append(convert(line, section))
            if line.startswith("*END"):
                blocks.append("".join(block))
                block = None
missing = names - taken
if missing:
    sys.exit(f"spef_merge: {len(missing)} nets have no estimate in {estimate_file}, the first {sorted(missing)[0]}")

base_map = {}
with open(base_file) as source, open(target, "w") as out:
    skipping = False
    for line in source:
        match = re.match(r"^(\*\d+) (\S+)$", line.strip())
        if match and not line.startswith("*D_NET"):
            base_map[match.group(1)] = match.group(2).replace("\\", "")
        if line.startswith("*D_NET"):
            skipping = base_map.get(line.split()[1], "") in names
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
    out.write("\n" + "\n".join(blocks))
print(f"spef_merge: {len(blocks)} nets from {estimate_file}, the rest from {base_file}")
