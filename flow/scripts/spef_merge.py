"""Parasitics of a change order: estimates for the nets it changed, extraction for the rest.

The estimated SPEF holds the nets whose parasitics the change order's repair invalidated, as the
global route estimates them after the change; each takes its estimated section, in the extracted
file's units. Every other net keeps its section of the extracted SPEF (the routed design before
the change). Coupling capacitance from a kept net to a changed one is grounded on the kept net.
"""
import argparse
import re
import sys

UNIT = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    """Header, name map, units and the lines before the first net of a SPEF file."""

    def __init__(self, path):
        self.path = path

    def lines(self):
        """Read the head of the file, then yield each *D_NET section as a list of lines."""
        self.header, self.names, self.preamble, self.units = [], {}, [], {}
        state = "header"
        section = None
        with open(self.path) as f:
            for line in f:
                if section is not None:
                    section.append(line)
                    if line.startswith("*END"):
                        yield section
                        section = None
                    continue
                if line.startswith("*D_NET"):
                    state = "nets"
                    section = [line]
                elif line.startswith("*NAME_MAP"):
                    state = "map"
                elif state == "map" and line.startswith("*") and line[1:2].isdigit():
                    key, name = line[1:].split(None, 1)
                    self.names[key] = name.strip()
                elif state == "header" and line.startswith("*PORTS"):
                    state = "ports"
                    self.preamble.append(line)
                elif state == "header":
                    self.header.append(line)
                    parts = line.split()
                    if parts[:1] in (["*C_UNIT"], ["*R_UNIT"]):
                        self.units[parts[0]] = float(parts[1]) * UNIT[parts[2].upper()]
                elif state in ("ports", "map") and line.strip():
                    state = "ports"
                    self.preamble.append(line)
        if section is not None:
            sys.exit(f"spef merge: {self.path}: section {section[0].split()[1]} has no *END")
        for unit in ("*C_UNIT", "*R_UNIT"):
            if unit not in self.units:
                sys.exit(f"spef merge: {self.path} has no {unit}")

    def name(self, token):
        """A node or pin with the name map applied and escapes dropped, for comparison."""
        head, sep, tail = token.partition(":")
        if head.startswith("*") and head[1:].isdigit():
            if head[1:] not in self.names:
                sys.exit(f"spef merge: {self.path}: {token} is not in the name map")
            head = self.names[head[1:]]
        return re.sub(r"\\(.)", r"\1", head) + sep + tail

    def nets(self):
        """Each net's canonical name and section, once a name."""
        seen = set()
        for section in self.lines():
            net = self.name(section[0].split()[1])
            if net in seen:
                sys.exit(f"spef merge: two nets of {self.path} read as {net}")
            seen.add(net)
            yield net, section


def scaled(section, c_scale, r_scale):
    """An estimated section in the extracted file's units."""
    out = []
    part = None
    for line in section:
        parts = line.split()
        if line.startswith("*D_NET"):
            line = f"*D_NET {parts[1]} {float(parts[2]) * c_scale:.6g}\n"
        elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
            part = parts[0]
        elif parts and parts[0].isdigit() and part in ("*CAP", "*RES"):
            value = float(parts[-1]) * (c_scale if part == "*CAP" else r_scale)
            line = " ".join(parts[:-1]) + f" {value:.6g}\n"
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    extracted = Spef(args.extracted)
    ext_nets = set()
    ext_id = {}
    pin_net = {}
    for net, section in extracted.nets():
        ext_nets.add(net)
        ext_id[section[0].split()[1]] = net
        for line in section[1:]:
            if line.startswith("*CAP"):
                break
            if line.startswith("*I") or line.startswith("*P"):
                pin_net[line.split()[1]] = net

    estimated = Spef(args.estimated)
    changed = dict(estimated.nets())
    kept = ext_nets - set(changed)
    if not kept:
        sys.exit("spef merge: no net kept its extracted parasitics")
    c_scale = estimated.units["*C_UNIT"] / extracted.units["*C_UNIT"]
    r_scale = estimated.units["*R_UNIT"] / extracted.units["*R_UNIT"]

    def owner_changed(node):
        head = node.partition(":")[0]
        owner = ext_id.get(head) or pin_net.get(node)
        return owner is not None and owner in changed

    grounded = 0
    with open(args.out, "w") as out:
        first = True
        for section in extracted.lines():
            if first:
                out.writelines(extracted.header)
                out.write("*NAME_MAP\n")
                out.writelines(f"*{key} {name}\n" for key, name in extracted.names.items())
                out.write("\n")
                out.writelines(extracted.preamble)
                out.write("\n")
                first = False
            if ext_id[section[0].split()[1]] not in kept:
                continue
            part = None
            for line in section:
                parts = line.split()
                if line.startswith("*"):
                    part = parts[0]
                elif part == "*CAP" and len(parts) == 4 and owner_changed(parts[2]):
                    line = f"{parts[0]} {parts[1]} {parts[3]}\n"
                    grounded += 1
                out.write(line)
            out.write("\n")
        for section in changed.values():
            out.writelines(scaled(section, c_scale, r_scale))
            out.write("\n")

    new = sum(1 for net in changed if net not in ext_nets)
    print(f"spef merge: {len(kept)} nets extracted, {len(changed)} estimated ({new} new), "
          f"{grounded} coupling capacitors grounded")


if __name__ == "__main__":
    main()
