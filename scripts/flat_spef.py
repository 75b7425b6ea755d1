#!/usr/bin/env python3
import re
import sys

USAGE = "usage: flat_spef.py OUTPUT TOP_SPEF INSTANCE=BLOCK_SPEF ..."
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
MAPPED = re.compile(r"\*(\d+)")
PREFIXES = {"K": 1e3, "": 1.0, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


def fail(message):
    sys.exit(f"flat_spef: {message}")


class Net:
    def __init__(self, name, cap):
        self.name = name
        self.cap = cap
        self.conn = []
        self.caps = []
        self.res = []


# Reads a SPEF and calls start(header, units, ports) before the first net and
# take(net) for each net. Names from *NAME_MAP are written out in full, and
# each *CONN, *CAP and *RES line is kept as its words without the index.
def read_spef(path, start, take):
    header = []
    units = {}
    names = {}
    ports = []
    section = "header"
    net = None
    started = False

    def unmap(word):
        return MAPPED.sub(lambda match: names.get(match.group(1), match.group(0)), word)

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if not started:
                    for unit in UNITS:
                        if unit not in units:
                            fail(f"{path}: no {unit}")
                    start(header, units, ports)
                    started = True
                net = Net(unmap(words[1]), float(words[2]))
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail(f"{path}:{number}: {keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                if net is None:
                    fail(f"{path}:{number}: *END outside a net")
                take(net)
                net = None
                section = "between"
            elif keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC"):
                fail(f"{path}:{number}: {keyword} is not supported")
            elif section == "header":
                header.append(line.rstrip("\n"))
                if keyword in UNITS:
                    units[keyword] = " ".join(words[1:])
            elif section == "names":
                names[keyword[1:]] = words[1]
            elif section == "ports":
                ports.append(" ".join([unmap(words[0])] + words[1:]))
            elif section == "*CONN":
                net.conn.append(" ".join([words[0], unmap(words[1])] + words[2:]))
            elif section in ("*CAP", "*RES"):
                line = " ".join([unmap(word) for word in words[1:-1]] + [words[-1]])
                (net.caps if section == "*CAP" else net.res).append(line)
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if net is not None:
        fail(f"{path}: the last net has no *END")
    if not started:
        fail(f"{path}: no nets")
    if units["*DIVIDER"] != "/" or units["*DELIMITER"] != ":":
        fail(f"{path}: divider {units['*DIVIDER']} and delimiter {units['*DELIMITER']}, expected / and :")
    return units


def unit_value(units, key, base):
    number, name = units[key].split()
    if not name.endswith(base) or name[:-len(base)] not in PREFIXES:
        fail(f"{key} {units[key]} not understood")
    return float(number) * PREFIXES[name[:-len(base)]]


# Block nodes: a bare name is a block port and becomes the instance pin,
# every other name takes the instance path.
def rename(node, instance):
    if ":" not in node:
        return f"{instance}:{node}"
    return f"{instance}/{node}"


# A *CAP or *RES line of a block, renamed and in the top's unit.
def rename_line(line, instance, factor):
    words = line.split()
    value = words[-1] if factor == 1.0 else f"{float(words[-1]) * factor:.6g}"
    return " ".join([rename(word, instance) for word in words[:-1]] + [value])


class Block:
    def __init__(self, path):
        self.nets = {}
        self.port_nets = {}

        def start(header, units, ports):
            self.ports = {port.split()[0] for port in ports}

        def take(net):
            self.nets[net.name] = net
            for conn in net.conn:
                words = conn.split()
                if words[0] == "*P":
                    if net.name in self.port_nets.values():
                        fail(f"{path}: net {net.name} reaches more than one port")
                    self.port_nets[words[1]] = net.name

        self.units = read_spef(path, start, take)


# Instance pins of a block net. Port entries are dropped, and a pin load
# (*L) takes the top's unit.
def block_conn(net, instance, block):
    conn = []
    for item in net.conn:
        words = item.split()
        if words[0] != "*I":
            continue
        words[1] = rename(words[1], instance)
        for index, word in enumerate(words[:-1]):
            if word == "*L":
                words[index + 1] = f"{float(words[index + 1]) * block.cap_factor:.6g}"
        conn.append(" ".join(words))
    return conn


def write_net(output, name, cap, conn, caps, res):
    output.write(f"\n*D_NET {name} {cap:.6g}\n*CONN\n")
    for line in conn:
        output.write(line + "\n")
    for keyword, lines in (("*CAP", caps), ("*RES", res)):
        if lines:
            output.write(keyword + "\n")
            for index, line in enumerate(lines, 1):
                output.write(f"{index} {line}\n")
    output.write("*END\n")


def main():
    if len(sys.argv) < 4:
        fail(USAGE)
    output_path, top_path = sys.argv[1], sys.argv[2]

    blocks = {}
    instances = {}
    for argument in sys.argv[3:]:
        instance, _, path = argument.partition("=")
        if not instance or not path:
            fail(f"'{argument}' is not INSTANCE=BLOCK_SPEF")
        if path not in blocks:
            blocks[path] = Block(path)
        instances[instance] = blocks[path]
    joined = {instance: set() for instance in instances}
    counts = {"nets": 0, "pins": 0}

    # JOIN AT THE BLOCK PINS
    # OpenSTA keeps one network per net as read, so a net read from the top
    # and its block part read with read_spef -path stay apart, and the timer
    # sees only the driver's part. The block part is appended to the top net
    # here, joined at the block pin (INSTANCE:PIN), a node of both.
    output = open(output_path, "w")

    def start(header, units, ports):
        for path, block in blocks.items():
            for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                if block.units[key] != units[key]:
                    fail(f"{path} has {key} {block.units[key]}, {top_path} {units[key]}")
            block.cap_factor = unit_value(block.units, "*C_UNIT", "F") / unit_value(units, "*C_UNIT", "F")
            block.res_factor = unit_value(block.units, "*R_UNIT", "OHM") / unit_value(units, "*R_UNIT", "OHM")
        output.write("\n".join(header) + "\n\n*PORTS\n")
        for port in ports:
            output.write(port + "\n")

    def take(net):
        counts["nets"] += 1
        conn, caps, res, cap = list(net.conn), list(net.caps), list(net.res), net.cap
        for line in net.conn:
            words = line.split()
            if words[0] != "*I":
                continue
            instance, _, pin = words[1].rpartition(":")
            if instance not in instances:
                continue
            block = instances[instance]
            if pin not in block.ports:
                fail(f"{top_path}: {words[1]} on net {net.name} is no port of the block SPEF")
            # A port that nothing inside the block uses has no net there.
            if pin not in block.port_nets:
                continue
            part = block.nets[block.port_nets[pin]]
            if part.name in joined[instance]:
                fail(f"{instance}/{part.name} joins more than one top net")
            joined[instance].add(part.name)
            counts["pins"] += 1
            cap += part.cap * block.cap_factor
            conn += block_conn(part, instance, block)
            caps += [rename_line(item, instance, block.cap_factor) for item in part.caps]
            res += [rename_line(item, instance, block.res_factor) for item in part.res]
        write_net(output, net.name, cap, conn, caps, res)

    read_spef(top_path, start, take)

    # BLOCK NETS
    for instance, block in instances.items():
        for net in block.nets.values():
            if net.name in joined[instance]:
                continue
            write_net(output, f"{instance}/{net.name}", net.cap * block.cap_factor, block_conn(net, instance, block),
                      [rename_line(item, instance, block.cap_factor) for item in net.caps],
                      [rename_line(item, instance, block.res_factor) for item in net.res])
    output.close()
    print(f"flat_spef: {counts['nets']} top nets, {len(instances)} blocks, {counts['pins']} block pins joined")


main()
