# One SPEF for smem with the bank's parasitics under each u_bankN, joined at the bank pins

import re
import sys

SPLICE_BASE = 1000000


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.nets = []
        names = {}
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        section = "header"
        net = None
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if not line or line.startswith("//"):
                continue
            if net is not None:
                if line == "*END":
                    self.nets.append(net)
                    net = None
                elif line in ("*CONN", "*CAP", "*RES"):
                    part = line[1:].lower()
                elif line.startswith("*"):
                    if part != "conn":
                        raise ParseError(f"{path}:{index}: unexpected {line!r}")
                    net["conn"].append(self.resolve_fields(line.split(), names))
                else:
                    fields = line.split()
                    if part == "cap" and len(fields) in (3, 4):
                        net["cap"].append([self.resolve(field, names) for field in fields[1:-1]] + [fields[-1]])
                    elif part == "res" and len(fields) == 4:
                        net["res"].append([self.resolve(fields[1], names), self.resolve(fields[2], names), fields[3]])
                    else:
                        raise ParseError(f"{path}:{index}: unparsed line {line!r}")
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"name": self.resolve(fields[1], names), "total": float(fields[2]),
                       "conn": [], "cap": [], "res": []}
                part = None
                section = "nets"
            elif line == "*NAME_MAP":
                section = "names"
            elif line == "*PORTS":
                section = "ports"
            elif section == "names" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name
            elif section == "ports":
                self.ports.append(self.resolve_fields(line.split(), names))
            elif section == "header":
                self.header.append(line)
                match = re.match(r"\*([TCRL])_UNIT\s+(\S+)\s+(\S+)", line)
                if match:
                    self.units[match.group(1)] = (float(match.group(2)), match.group(3).upper())
            else:
                raise ParseError(f"{path}:{index}: unparsed line {line!r}")
        if net is not None:
            raise ParseError(f"{path}: net {net['name']} has no *END")
        if not self.nets:
            raise ParseError(f"{path}: no nets")

    @staticmethod
    def resolve(token, names):
        if token.startswith("*"):
            head, _, tail = token.partition(":")
            if head in names:
                return names[head] + (":" + tail if tail else "")
        return token

    def resolve_fields(self, fields, names):
        return [fields[0]] + [self.resolve(fields[1], names)] + fields[2:]


def local(name):
    # A '/' in a flattened bank name is part of the name, not a level of the top's hierarchy
    return re.sub(r"(?<!\\)/", r"\\/", name)


def split(token):
    # 'a:b' is an internal node when b is a number and an instance pin otherwise. A port has no colon.
    head, colon, tail = token.rpartition(":")
    if not colon:
        return "port", tail, None
    return ("node" if tail.isdigit() else "pin"), head, tail


# OpenSTA 3 keeps one parasitic set per corner and every read_spef replaces it, so the bank copies can't be
# read one by one with -path. We write one file instead. A net that crosses a bank pin becomes one network:
# the top's node at the pin and the bank's port node turn into the same new internal node.
def merge(top_path, bank_path, banks, target):
    top = Spef(top_path)
    bank = Spef(bank_path)
    for unit in ("T", "C", "R"):
        if top.units.get(unit) != bank.units.get(unit):
            raise ParseError(f"units differ: {unit} {top.units.get(unit)} and {bank.units.get(unit)}")

    # Bank nets that carry a port, by port name
    port_nets = {}
    for net in bank.nets:
        for conn in net["conn"]:
            if conn[0] == "*P":
                port_nets[unescape(conn[1])] = net

    # Splices: each top node at a bank pin, with the bank net that continues it
    splices = {}
    renames = {instance: {} for instance in banks}
    counter = 0
    for net in top.nets:
        number = 0
        for conn in net["conn"]:
            if conn[0] != "*I":
                continue
            kind, instance, pin = split(conn[1])
            if kind != "pin" or unescape(instance) not in banks:
                continue
            counter += 1
            number += 1
            junction = f"{net['name']}:{SPLICE_BASE * number}"
            splices[(net["name"], conn[1])] = (unescape(instance), port_nets.get(unescape(pin)), junction)
            inner = port_nets.get(unescape(pin))
            if inner is not None:
                renames[unescape(instance)][inner["name"]] = (net["name"], SPLICE_BASE * number)

    def bank_token(instance, token, inner_net=None, junction=None):
        kind, head, tail = split(token)
        if kind == "pin":
            return f"{instance}/{local(head)}:{tail}"
        if kind == "port":
            if junction is not None:
                return junction
            return f"{instance}/{local(inner_net)}:{SPLICE_BASE - 1}"
        if head in renames[instance]:
            outer, base = renames[instance][head]
            if int(tail) >= SPLICE_BASE - 1:
                raise ParseError(f"{bank_path}: node {token} is numbered beyond {SPLICE_BASE - 1}")
            return f"{outer}:{base + 1 + int(tail)}"
        return f"{instance}/{local(head)}:{tail}"

    written = 0
    with open(target, "w") as out:
        out.write("\n".join(top.header) + "\n\n*PORTS\n")
        out.write("\n".join(" ".join(port) for port in top.ports) + "\n\n")

        for net in top.nets:
            conns = []
            caps = []
            ress = []
            total = net["total"]
            junctions = {}
            for conn in net["conn"]:
                key = (net["name"], conn[1])
                if key not in splices:
                    conns.append(" ".join(conn))
                    continue
                instance, inner, junction = splices[key]
                junctions[conn[1]] = junction
                if inner is None:
                    continue
                total += inner["total"]
                for inner_conn in inner["conn"]:
                    if inner_conn[0] == "*I":
                        conns.append(" ".join(["*I", bank_token(instance, inner_conn[1])] + inner_conn[2:]))
                for cap in inner["cap"]:
                    caps.append([bank_token(instance, node, inner["name"], junction) for node in cap[:-1]] + [cap[-1]])
                for res in inner["res"]:
                    ress.append([bank_token(instance, node, inner["name"], junction) for node in res[:2]] + [res[2]])
            caps = [[junctions.get(node, node) for node in cap[:-1]] + [cap[-1]] for cap in net["cap"]] + caps
            ress = [[junctions.get(node, node) for node in res[:2]] + [res[2]] for res in net["res"]] + ress
            write_net(out, net["name"], total, conns, caps, ress)
            written += 1

        for instance in banks:
            for net in bank.nets:
                if net["name"] in renames[instance]:
                    continue
                conns = [" ".join([conn[0], bank_token(instance, conn[1])] + conn[2:])
                         for conn in net["conn"] if conn[0] == "*I"]
                caps = [[bank_token(instance, node, net["name"]) for node in cap[:-1]] + [cap[-1]] for cap in net["cap"]]
                ress = [[bank_token(instance, node, net["name"]) for node in res[:2]] + [res[2]] for res in net["res"]]
                write_net(out, f"{instance}/{local(net['name'])}", net["total"], conns, caps, ress)
                written += 1
    return written, counter


def write_net(out, name, total, conns, caps, ress):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    out.write("".join(conn + "\n" for conn in conns))
    out.write("*CAP\n")
    out.write("".join(f"{number} {' '.join(cap)}\n" for number, cap in enumerate(caps, 1)))
    out.write("*RES\n")
    out.write("".join(f"{number} {' '.join(res)}\n" for number, res in enumerate(ress, 1)))
    out.write("*END\n\n")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: spef_merge.py TOP.spef BANK.spef OUT.spef INSTANCE...")
    nets, joined = merge(sys.argv[1], sys.argv[2], sys.argv[4:], sys.argv[3])
    print(f"spef_merge: {nets} nets, {joined} bank pins joined")
