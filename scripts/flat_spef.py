import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")


def fail(message):
    raise SystemExit(f"flat_spef: {message}")


def plain(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        try:
            with open(path) as handle:
                self.read(handle)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.units = {line.split()[0]: " ".join(line.split()[1:]) for line in self.header
                      if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT"))}
        self.divider = self.keyword("*DIVIDER", "/")
        self.delimiter = self.keyword("*DELIMITER", ":")

    def keyword(self, name, default):
        return next((line.split()[1] for line in self.header if line.startswith(name)), default)

    def read(self, handle):
        section = "header"
        net = None
        for line in handle:
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    self.nets.append(net)
                    net = None
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                net = [line]
                continue
            if section == "nets":
                if line.strip():
                    fail(f"unread line between nets in {self.path}: {line.strip()}")
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                self.names[key] = value.strip()
            elif section == "names" and line.startswith("*"):
                section = "header"
            self.header.append(line)
        if net is not None:
            fail(f"{self.path} ends inside a D_NET")
        if not self.nets:
            fail(f"{self.path} holds no D_NET")

    def resolve(self, token):
        head, colon, tail = token.partition(self.delimiter)
        if head in self.names:
            return self.names[head] + colon + tail
        return token


def parse_net(lines):
    parts = {"head": lines[0].split()}
    section = None
    for line in lines[1:]:
        word = line.split()[0] if line.split() else ""
        if word in SECTIONS:
            section = word
            parts[section] = []
        elif word == "*END":
            break
        elif section and line.strip():
            parts[section].append(line.split())
    return parts


if len(sys.argv) < 5:
    print("usage: flat_spef.py TOP_SPEF SLICE_SPEF OUTPUT INSTANCE...", file=sys.stderr)
    sys.exit(2)
top_path, slice_path, out_path = sys.argv[1:4]
instances = {plain(name) for name in sys.argv[4:]}
top = Spef(top_path)
block = Spef(slice_path)
if top.units != block.units:
    fail(f"units differ, top {top.units}, slice {block.units}")

# SLICE PORT NETS
port_nets = {}
for lines in block.nets:
    net = parse_net(lines)
    ports = [block.resolve(fields[1]) for fields in net.get("*CONN", []) if fields[0] == "*P"]
    if len(ports) > 1:
        fail(f"slice net {block.resolve(net['head'][1])} joins ports {', '.join(ports)}")
    if ports:
        port_nets[plain(ports[0])] = (ports[0], net)

# JOIN AT THE SLICE PINS
# OpenSTA keeps one parasitic network per net, on the top net of a
# hierarchy, so the slice's own network of a net that crosses a slice pin is
# never used. Each such slice network is added to the top net here, and the
# slice pin becomes an internal node where the two meet.
joined_nets = 0
joined_ports = set()
with open(out_path, "w") as out:
    out.writelines(top.header)
    for lines in top.nets:
        net = parse_net(lines)
        connections = net.get("*CONN", [])
        pins = []
        for fields in connections:
            instance, _, pin = top.resolve(fields[1]).rpartition(top.delimiter)
            if fields[0] == "*I" and plain(instance) in instances:
                pins.append((fields[1], plain(instance), plain(pin)))
        if not pins:
            out.writelines(lines)
            continue

        net_name = net["head"][1]
        total = float(net["head"][2])
        numbers = [0]
        for fields in net.get("*CAP", []) + net.get("*RES", []):
            for token in fields[1:-1]:
                name, _, tail = token.rpartition(top.delimiter)
                if name == net_name and tail.isdigit():
                    numbers.append(int(tail))
        base = max(numbers) + 1
        pin_tokens = {token for token, _, _ in pins}
        connections = [fields for fields in connections if fields[1] not in pin_tokens]
        capacitors = list(net.get("*CAP", []))
        resistors = list(net.get("*RES", []))
        joints = {}

        for index, (token, instance, pin) in enumerate(pins):
            offset = base + index * 1000000
            joint = f"{net_name}{top.delimiter}{offset}"
            joints[token] = joint
            if pin not in port_nets:
                continue
            port, inner = port_nets[pin]
            if net.get("*INDUC") or inner.get("*INDUC"):
                fail(f"inductance on {top.resolve(net_name)} cannot be joined")
            joined_ports.add((instance, pin))
            total += float(inner["head"][2])
            inner_name = block.resolve(inner["head"][1])
            inner_pins = {block.resolve(fields[1]) for fields in inner.get("*CONN", [])}
            prefix = escape(instance) + top.divider

            # Slice names are flat, so a divider inside one is escaped
            def rename(token):
                name = block.resolve(token)
                if name == port:
                    return joint
                head, colon, tail = name.partition(block.delimiter)
                if head == inner_name and tail.isdigit():
                    return f"{net_name}{top.delimiter}{offset + 1 + int(tail)}"
                return prefix + re.sub(r"(?<!\\)/", r"\\/", head) + (top.delimiter + tail if colon else "")

            def on_net(token):
                name = block.resolve(token)
                return name in inner_pins or name.partition(block.delimiter)[0] == inner_name

            for fields in inner.get("*CONN", []):
                if fields[0] == "*I":
                    connections.append([fields[0], rename(fields[1])] + fields[2:])
            # A coupling capacitor to another slice net is put to ground at
            # this net's node, as OpenSTA reads coupling by default.
            for fields in inner.get("*CAP", []):
                nodes = [token for token in fields[1:-1] if on_net(token)]
                if not nodes:
                    fail(f"capacitor {' '.join(fields)} of slice net {inner_name} touches no node of it")
                capacitors.append(["0", rename(nodes[0]), fields[-1]])
            for fields in inner.get("*RES", []):
                resistors.append(["0"] + [rename(token) for token in fields[1:-1]] + [fields[-1]])
        joined_nets += 1

        out.write(f"*D_NET {net_name} {total:.6g}\n*CONN\n")
        out.writelines(" ".join(fields) + "\n" for fields in connections)
        for section, elements in (("*CAP", capacitors), ("*RES", resistors)):
            out.write(f"{section}\n")
            for number, fields in enumerate(elements, 1):
                out.write(" ".join([str(number)] + [joints.get(token, token) for token in fields[1:]]) + "\n")
        out.write("*END\n\n")

print(f"flat_spef: {joined_nets} top nets joined with {len(joined_ports)} slice port nets of {len(instances)} instances")
if not joined_nets:
    fail("no top net reaches a slice pin of the instances given")
