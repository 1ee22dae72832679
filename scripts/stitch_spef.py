"""One SPEF for the whole chip from the top's SPEF and the slice's SPEF.

Usage: python3 scripts/stitch_spef.py TOP_SPEF SLICE_SPEF OUT
         (--top-netlist TOP_V | --instances NAME,NAME...) [--slice-netlist SLICE_V]
Every slice net is written under each partition instance, and every net that crosses a
partition pin is written as one net, the top's network and the slice port net's network
joined at the pin node. Coupling capacitance is grounded at the net's own node, as read_spef
does without -keep_capacitive_coupling, and the capacitance on each node is summed.
"""

import argparse
import re
import sys
import time
from pathlib import Path

failures = []
temporary = None


def fail(name, detail):
    failures.append(f"FAIL stitch_spef {name}: {detail}")


def stop(name, detail):
    fail(name, detail)
    print("\n".join(failures))
    if temporary is not None:
        temporary.unlink(missing_ok=True)
    sys.exit(1)


class Spef:
    def __init__(self, path):
        self.path = path
        self.handle = open(path, buffering=1 << 22)
        self.header = []
        self.fields = {}
        self.names = {}
        self.ports = {}
        self.first_net = None
        section = "header"
        for line in self.handle:
            key = line.split(None, 1)[0] if line.strip() else ""
            if key == "*D_NET":
                self.first_net = line
                break
            if key in ("*NAME_MAP", "*PORTS"):
                section = key
                continue
            if key in ("*R_NET", "*D_PNET", "*R_PNET"):
                stop("format", f"{path}: {key} sections are not handled")
            if section == "header":
                if key:
                    self.header.append(line)
                    self.fields[key] = line.split(None, 1)[1].strip() if " " in line.strip() else ""
            elif section == "*NAME_MAP" and key:
                index, name = line.split()
                self.names[index] = name
            elif section == "*PORTS" and key:
                self.ports[key] = line
        if self.first_net is None:
            stop("format", f"{path}: no *D_NET section")
        self.divider = self.fields.get("*DIVIDER", "/")
        self.delimiter = self.fields.get("*DELIMITER", ":")
        self.design = self.fields.get("*DESIGN", "").strip('"')

    def nets(self):
        lines = [self.first_net]
        for line in self.handle:
            if lines:
                if line.startswith("*D_NET"):
                    stop("format", f"{self.path}: {lines[0].split()[1]} has no *END")
                lines.append(line)
                if line.startswith("*END"):
                    yield lines
                    lines = []
            elif line.startswith("*D_NET"):
                lines = [line]
            elif line.strip():
                stop("format", f"{self.path}: unparsed line between nets: {line.strip()}")
        if lines:
            stop("format", f"{self.path}: file ends inside {lines[0].split()[1]}")


def split_pin(token, delimiter):
    """*12:A -> (*12, A), ignoring an escaped delimiter."""
    cut = token.rfind(delimiter)
    while cut > 0 and token[cut - 1] == "\\":
        cut = token.rfind(delimiter, 0, cut - 1)
    return (token[:cut], token[cut + 1:]) if cut > 0 else (token, None)


class Net:
    """One *D_NET, its coupling capacitance grounded at the node that belongs to it."""

    def __init__(self, lines, spef):
        head = lines[0].split()
        if len(head) != 3:
            stop("format", f"{spef.path}: unparsed line {lines[0].strip()}")
        self.name, self.total = head[1], head[2]
        self.conn, self.caps, self.res = [], [], []
        part = None
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*CONN":
                part = self.conn
            elif key == "*CAP":
                part = self.caps
            elif key == "*RES":
                part = self.res
            elif key == "*END":
                break
            elif part is self.conn and key in ("*I", "*P"):
                self.conn.append(fields)
            elif part is not None and part is not self.conn and len(fields) in (3, 4):
                part.append(fields)
            else:
                stop("format", f"{spef.path}: unparsed line in {self.name}: {line.strip()}")
        self.ports = [entry[1] for entry in self.conn if entry[0] == "*P"]
        pins = {entry[1] for entry in self.conn}
        own = self.name + spef.delimiter
        self.both_own = 0
        grounded = {}
        for entry in self.caps:
            if len(entry) == 3:
                node = entry[1]
            elif entry[1].startswith(own) or entry[1] in pins:
                node = entry[1]
                if entry[2].startswith(own) or entry[2] in pins:
                    self.both_own += 1
            elif entry[2].startswith(own) or entry[2] in pins:
                node = entry[2]
            else:
                stop("format", f"{spef.path}: capacitor {entry[0]} of {self.name} names no node of the net")
            try:
                grounded[node] = grounded.get(node, 0.0) + float(entry[-1])
            except ValueError:
                stop("format", f"{spef.path}: capacitor {entry[0]} of {self.name} has the value {entry[-1]}")
        self.caps = [(node, f"{value:.6g}") for node, value in grounded.items()]

    def node_indices(self, delimiter):
        prefix = self.name + delimiter
        indices = [0]
        for token in self.nodes():
            if token.startswith(prefix) and token[len(prefix):].isdigit():
                indices.append(int(token[len(prefix):]))
        return max(indices)

    def nodes(self):
        for node, value in self.caps:
            yield node
        for entry in self.res:
            yield entry[1]
            yield entry[2]


def convert_name(name, source, target):
    """A name written with one SPEF's divider, rewritten for another's."""
    if source == target:
        return name
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(("\\" + char) if char != source else char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == source:
            out.append(target)
        elif char == target:
            out.append("\\" + char)
        else:
            out.append(char)
    return "".join(out)


def netlist_instances(path, module):
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\\\S+|\S+)\s*\(", re.M)
    return [name.lstrip("\\") for name in pattern.findall(Path(path).read_text())]


def netlist_used_ports(path, ports):
    """Slice ports that an instance pin or an assign of the slice netlist touches."""
    text = Path(path).read_text()
    used = set()
    for expression in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", text):
        used.update(re.findall(r"\\?[\w$.\[\]]+", expression))
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        used.update(re.findall(r"\\?[\w$.\[\]]+", left + " " + right))
    found = set()
    for port in ports:
        plain = port.replace("\\", "")
        if plain in used or port in used:
            found.add(port)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("slice")
parser.add_argument("out")
parser.add_argument("--top-netlist")
parser.add_argument("--instances")
parser.add_argument("--slice-netlist")
arguments = parser.parse_args()
started = time.time()
for path in (arguments.top, arguments.slice, arguments.top_netlist, arguments.slice_netlist):
    if path and not Path(path).is_file():
        stop("input", f"{path} not found")
top = Spef(arguments.top)
part = Spef(arguments.slice)

# both files must agree on units and bus brackets
for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*BUS_DELIMITER"):
    if top.fields.get(key) != part.fields.get(key):
        stop("format", f"{key} is {top.fields.get(key)} in the top and {part.fields.get(key)} in the slice")

# partition instances, each by its top name map entry
if arguments.instances:
    instances = [name for name in arguments.instances.split(",") if name]
elif arguments.top_netlist:
    instances = netlist_instances(arguments.top_netlist, part.design)
else:
    stop("input", "--top-netlist or --instances is needed")
if not instances:
    stop("instance", f"no instance of {part.design} given or found")
top_index = {name: index for index, name in top.names.items()}
for name in instances:
    if top.names and name not in top_index:
        fail("instance", f"{name} is not in the top SPEF {top.path}")
if failures:
    print("\n".join(failures))
    sys.exit(1)
instance_of = {top_index.get(name, name): name for name in instances}

# The name map indices of each source get a fixed-width prefix (top 10, instances 11 to 18
# for eight), so a net is rewritten with one substitution instead of a lookup a token.
width = len(str(len(instances)))
top_prefix = "1" + "0" * width
prefixes = ["1" + str(number + 1).zfill(width) for number in range(len(instances))]
index_token = re.compile(r"(?<= )\*(?=\d)")


def top_tokens(text):
    return index_token.sub("*" + top_prefix, text)


if arguments.slice_netlist:
    used = netlist_used_ports(arguments.slice_netlist, part.ports)
    netless_ok = set(part.ports) - used
    print(f"note {len(used)} of {len(part.ports)} slice ports are used in {arguments.slice_netlist}")
else:
    netless_ok = set(part.ports)

out_path = Path(arguments.out)
out_path.parent.mkdir(parents=True, exist_ok=True)
temporary = out_path.with_name(out_path.name + ".tmp")
out = open(temporary, "w", buffering=1 << 22)
divider, delimiter = top.divider, top.delimiter
for line in top.header:
    key = line.split(None, 1)[0]
    out.write('*PROGRAM "stitch_spef.py"\n' if key == "*PROGRAM" else line)
out.write("\n*NAME_MAP\n")
for index, name in top.names.items():
    out.write(f"*{top_prefix}{index[1:]} {name}\n")
paths = [top.names.get(top_index.get(name), name) + divider for name in instances]
for prefix, path in zip(prefixes, paths):
    out.write("".join(f"*{prefix}{index[1:]} {path}{convert_name(name, part.divider, divider)}\n"
                      for index, name in part.names.items()))
out.write("\n*PORTS\n")
for line in top.ports.values():
    out.write(top_tokens(" " + line)[1:])
out.write("\n")


def slice_token(token):
    """A slice node or pin, relative to the instance: name map tokens keep their index for the
    prefix substitution, plain names get a placeholder for the instance path."""
    head, tail = split_pin(token, part.delimiter)
    if not head.startswith("*"):
        head = "\x00" + convert_name(head, part.divider, divider)
    return head if tail is None else head + delimiter + tail


def write_instances(text):
    for prefix, path in zip(prefixes, paths):
        copy = index_token.sub("*" + prefix, text)
        out.write(copy.replace("\x00", path) if "\x00" in copy else copy)


# slice nets, written under every instance; port nets wait for the top's half
port_nets = {}
slice_count = coupling_both = 0
for lines in part.nets():
    net = Net(lines, part)
    coupling_both += net.both_own
    if net.ports:
        for port in net.ports:
            if port not in part.ports:
                stop("format", f"{part.path}: port {port} of {net.name} is not in *PORTS")
            port_nets[port] = net
        continue
    slice_count += 1
    text = [f"*D_NET {slice_token(net.name)} {net.total}\n*CONN\n"]
    text.extend(" ".join([entry[0], slice_token(entry[1])] + entry[2:]) + "\n" for entry in net.conn)
    text.append("*CAP\n")
    text.extend(f"{number} {slice_token(node)} {value}\n" for number, (node, value) in enumerate(net.caps, 1))
    text.append("*RES\n")
    text.extend(f"{entry[0]} {slice_token(entry[1])} {slice_token(entry[2])} {entry[3]}\n" for entry in net.res)
    text.append("*END\n\n")
    write_instances("".join(text))


def slice_part(net, number, port_node, own_node):
    """The slice port net's conn, caps and res under one instance, its port renamed to port_node
    and its own nodes by own_node."""
    prefix = prefixes[number]

    def rename(token):
        if token in net.ports:
            return port_node
        head, tail = split_pin(token, part.delimiter)
        if head == net.name and tail is not None and tail.isdigit():
            return own_node(int(tail))
        renamed = slice_token(token)
        if renamed.startswith("*"):
            return "*" + prefix + renamed[1:]
        return renamed.replace("\x00", paths[number])

    conn = [[entry[0], rename(entry[1])] + entry[2:] for entry in net.conn if entry[0] == "*I"]
    caps = [(rename(node), value) for node, value in net.caps]
    res = [(rename(entry[1]), rename(entry[2]), entry[3]) for entry in net.res]
    return conn, caps, res


# top nets, boundary nets joined with the slice port net of every partition pin on them
joined_ports = [set() for _ in instances]
top_count = joined_count = 0
for lines in top.nets():
    net = Net(lines, top)
    coupling_both += net.both_own
    pins = []
    for entry in net.conn:
        if entry[0] != "*I":
            continue
        head, port = split_pin(entry[1], top.delimiter)
        if head in instance_of:
            pins.append((entry[1], instances.index(instance_of[head]), port))
        elif "*D" in entry and entry[entry.index("*D") + 1] == part.design:
            stop("instance", f"{top.names.get(head, head)} is a {part.design} in {net.name}, but not among "
                             f"the instances stitched ({','.join(instances)})")
    top_count += 1
    if not pins:
        out.write(top_tokens("".join([lines[0], "*CONN\n"]
                                     + [" ".join(entry) + "\n" for entry in net.conn]
                                     + ["*CAP\n"]
                                     + [f"{number} {node} {value}\n" for number, (node, value) in enumerate(net.caps, 1)]
                                     + ["*RES\n"]
                                     + [" ".join(entry) + "\n" for entry in net.res]
                                     + ["*END\n\n"])))
        continue

    joined_count += 1
    name = top_tokens(" " + net.name)[1:]
    next_index = net.node_indices(top.delimiter) + 1
    joints = {}
    for token, number, port in pins:
        joints[token] = f"{name}{delimiter}{next_index}"
        next_index += 1
    hier = set(joints)

    def top_node(token):
        return joints.get(token) or top_tokens(" " + token)[1:]

    conn = [[entry[0], top_node(entry[1])] + entry[2:] for entry in net.conn if entry[1] not in hier]
    caps = [(top_node(node), value) for node, value in net.caps]
    res = [(top_node(entry[1]), top_node(entry[2]), entry[3]) for entry in net.res]
    total = float(net.total)
    for token, number, port in pins:
        if port not in part.ports:
            fail("port", f"{instances[number]}{divider}{port} is connected in the top's {net.name}, but the slice has no such port")
            continue
        if port in joined_ports[number]:
            fail("port", f"{instances[number]}{divider}{port} is on more than one top net")
        joined_ports[number].add(port)
        inner = port_nets.get(port)
        if inner is None:
            if port not in netless_ok:
                fail("port", f"{instances[number]}{divider}{port} is connected at the top and used in the slice "
                             f"netlist, but the slice SPEF has no net on it")
            continue
        other = [other for other in inner.ports if other != port]
        if other:
            fail("port", f"{port} and {','.join(other)} share the slice net {inner.name}, which is not handled")
            continue
        offset = next_index
        next_index += inner.node_indices(part.delimiter) + 1
        more_conn, more_caps, more_res = slice_part(
            inner, number, joints[token], lambda index, offset=offset: f"{name}{delimiter}{offset + index}")
        conn += more_conn
        caps += more_caps
        res += more_res
        total += float(inner.total)
    text = [f"*D_NET {name} {total:.6g}\n*CONN\n"]
    text.extend(" ".join(entry) + "\n" for entry in conn)
    text.append("*CAP\n")
    text.extend(f"{number} {node} {value}\n" for number, (node, value) in enumerate(caps, 1))
    text.append("*RES\n")
    text.extend(f"{number} {first} {second} {value}\n" for number, (first, second, value) in enumerate(res, 1))
    text.append("*END\n\n")
    out.write("".join(text))

# slice port nets that no top net reaches stay with their instance, the port a plain node
unjoined = 0
for number, instance in enumerate(instances):
    if not joined_ports[number]:
        fail("instance", f"{instance} has no pin on any top net")
        continue
    for port, inner in port_nets.items():
        if port in joined_ports[number]:
            continue
        unjoined += 1
        name = "*" + prefixes[number] + inner.name[1:] if inner.name.startswith("*") else \
            paths[number] + convert_name(inner.name, part.divider, divider)
        conn, caps, res = slice_part(inner, number, f"{name}{delimiter}{inner.node_indices(part.delimiter) + 1}",
                                     lambda index, name=name: f"{name}{delimiter}{index}")
        text = [f"*D_NET {name} {inner.total}\n*CONN\n"]
        text.extend(" ".join(entry) + "\n" for entry in conn)
        text.append("*CAP\n")
        text.extend(f"{count} {node} {value}\n" for count, (node, value) in enumerate(caps, 1))
        text.append("*RES\n")
        text.extend(f"{count} {first} {second} {value}\n" for count, (first, second, value) in enumerate(res, 1))
        text.append("*END\n\n")
        out.write("".join(text))
out.close()

if failures:
    temporary.unlink()
    print("\n".join(failures[:50]))
    if len(failures) > 50:
        print(f"FAIL stitch_spef: {len(failures) - 50} more")
    sys.exit(1)
temporary.replace(out_path)
netless = sum(1 for number in range(len(instances)) for port in joined_ports[number] if port not in port_nets)
print(f"note {len(instances)} instances of {part.design}: {', '.join(instances)}")
print(f"note {top_count} top nets, {joined_count} of them joined with {sum(map(len, joined_ports)) - netless} slice port nets")
print(f"note {slice_count} slice nets under each instance, {unjoined} port nets with no top net kept apart")
print(f"note {netless} partition pins on slice ports that have no slice net (unused inputs)")
print(f"note {coupling_both} coupling capacitors with both nodes on one net, grounded once")
print(f"PASS stitch_spef: {out_path} written, {out_path.stat().st_size / 1e6:.0f} MB in {time.time() - started:.0f} s")
