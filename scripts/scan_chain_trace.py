import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
LEAF_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";" or token == "endmodule":
            yield statement
            statement = []


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        return (high, low), close + 1
    return None, position


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for tokens in statements(text):
            head = tokens[0]
            if head == "module":
                module = Module(tokens[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                width, position = parse_range(tokens, 1)
                for name in tokens[position:]:
                    if name in ",;":
                        continue
                    if head != "wire":
                        module.directions[name] = head
                    if width:
                        module.widths[name] = width
            elif head == "assign":
                equal = tokens.index("=")
                module.assigns.append((tokens[1:equal], tokens[equal + 1:-1]))
            elif len(tokens) > 3 and tokens[2] == "(":
                cell, name = head, tokens[1]
                connections = {}
                position = 3
                while position < len(tokens):
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        depth = 0
                        start = position + 3
                        end = start
                        while True:
                            if tokens[end] == "(":
                                depth += 1
                            elif tokens[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        connections[pin] = tokens[start:end]
                        position = end + 1
                    else:
                        position += 1
                module.instances[name] = (cell, connections)
            else:
                raise ValueError(f"{path}: unparsed statement in {module.name}: {' '.join(tokens[:8])}")
    return modules


def bits(module, tokens):
    """net names of an expression, most significant first"""
    result = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))
            result.extend("const" + digit for digit in digits)
            position += 1
            continue
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            result.append(f"{token}[{tokens[position + 2]}]")
            position += 4
            continue
        selected, after = parse_range(tokens, position + 1)
        if selected:
            high, low = selected
            step = -1 if high >= low else 1
            result.extend(f"{token}[{index}]" for index in range(high, low + step, step))
            position = after
            continue
        if token in module.widths and not token.startswith("\\"):
            high, low = module.widths[token]
            step = -1 if high >= low else 1
            result.extend(f"{token}[{index}]" for index in range(high, low + step, step))
        else:
            result.append(token)
        position += 1
    return result


class Netlist:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.pins = {}
        for module in modules.values():
            drivers = {}
            pins = {}
            for lhs, rhs in module.assigns:
                for target, source in zip(bits(module, lhs), bits(module, rhs)):
                    drivers.setdefault(target, []).append(("assign", source))
            for name, (cell, connections) in module.instances.items():
                child = modules.get(cell)
                for pin, expression in connections.items():
                    nets = bits(module, expression)
                    if child and pin in child.widths:
                        high, low = child.widths[pin]
                        step = -1 if high >= low else 1
                        names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                    else:
                        names = [pin]
                    for pin_bit, net in zip(names, nets):
                        pins[(name, pin_bit)] = net
                        output = child.directions.get(pin) == "output" if child else pin in LEAF_OUTPUTS
                        if output:
                            drivers.setdefault(net, []).append(("pin", name, cell, pin_bit))
            self.drivers[module.name] = drivers
            self.pins[module.name] = pins

    def trace(self, module_name, port):
        """follow a scan output back to the scan input that feeds it: (input, flops from the input, inversions,
        block chains passed)"""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        pins = self.pins[module_name]
        flops = []
        blocks = []
        parity = 0
        net = port
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"{module_name}: the path from {port} loops at {net}")
            seen.add(net)
            sources = drivers.get(net, [])
            base = net.split("[")[0]
            if not sources and module.directions.get(base) == "input":
                return net, list(reversed(flops)), parity, list(reversed(blocks))
            if len(sources) != 1:
                raise ValueError(f"{module_name}: net {net} on the path from {port} has {len(sources)} drivers")
            source = sources[0]
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, cell, pin = source
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(instance)
                parity ^= 1
                net = pins.get((instance, "SI"))
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins.get((instance, "A"))
            elif re.match(r"(CK)?INV", cell) and pin == "Y":
                parity ^= 1
                net = pins.get((instance, "A"))
            elif cell in self.modules:
                entry, inner, inner_parity, _ = self.trace(cell, pin)
                flops.extend(f"{instance}/{flop}" for flop in reversed(inner))
                blocks.append((instance, cell, int(entry.split("[")[1].rstrip("]"))))
                parity ^= inner_parity
                net = pins.get((instance, entry))
            else:
                raise ValueError(f"{module_name}: the path from {port} reaches {cell} {instance} pin {pin}")
            if net is None:
                raise ValueError(f"{module_name}: {instance} on the path from {port} has an open input")


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 4:
                current = int(fields[1])
                chains[current] = {"domain": fields[2], "length": int(fields[3]), "flops": []}
            elif len(fields) == 1 and current is not None and line.startswith(" "):
                chains[current]["flops"].append(fields[0].replace("\\", ""))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops under a length of "
                             f"{chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True, help="MODULE=FILE")
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--expect", required=True)
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlist)
    except ValueError as error:
        print(f"scan trace: FAIL, {error}")
        return 1
    if arguments.top not in modules:
        print(f"scan trace: FAIL, no module {arguments.top} in the netlist")
        return 1
    lists = {}
    for item in arguments.chains:
        name, path = item.split("=", 1)
        try:
            lists[name] = read_chains(path)
        except ValueError as error:
            print(f"scan trace: FAIL, {error}")
            return 1
    netlist = Netlist(modules)
    top = modules[arguments.top]

    # pinless cells (taps, fill, decap) get empty modules
    with open(arguments.stubs, "w") as stubs:
        written = set()
        for module in modules.values():
            for cell, connections in module.instances.values():
                if not connections and cell not in modules and cell not in written:
                    stubs.write(f"module {cell};\nendmodule\n")
                    written.add(cell)

    faults = []
    high, low = top.widths.get("scan_out", (-1, 0))
    count = high - low + 1
    if count <= 0:
        print(f"scan trace: FAIL, {arguments.top} has no scan_out port")
        return 1
    print(f"scan trace: {count} scan outputs")
    expected = {}
    for index in range(count):
        try:
            entry, flops, parity, blocks = netlist.trace(arguments.top, f"scan_out[{index}]")
        except ValueError as error:
            faults.append(f"chain {index}: {error}")
            continue
        if entry != f"scan_in[{index}]":
            faults.append(f"chain {index}: scan_out[{index}] is fed from {entry}")
        listed = lists.get(arguments.top, {}).get(index)
        if listed is None:
            # a chain that only passes through a block: the block's own list gives its flops
            if len(blocks) != 1 or len(flops) != sum(1 for flop in flops if "/" in flop):
                faults.append(f"chain {index}: in no chain list")
                continue
            instance, cell, inner = blocks[0]
            listed = lists.get(cell, {}).get(inner)
            if listed is None:
                faults.append(f"chain {index}: chain {inner} of {cell} is in no chain list")
                continue
            names = [f"{instance}/{flop}" for flop in listed["flops"]]
        else:
            names = listed["flops"]
        traced = [flop.replace("\\", "") for flop in flops]
        if len(traced) != listed["length"]:
            faults.append(f"chain {index}: {len(traced)} flops in the netlist, {listed['length']} in the chain list")
        else:
            for position, (have, want) in enumerate(zip(traced, names)):
                if have != want:
                    faults.append(f"chain {index}: flop {position} is {have} in the netlist, "
                                  f"{want} in the chain list")
                    break
        expected[index] = (listed["length"], parity)
        print(f"scan trace: chain {index:2d} length {listed['length']:5d} inversions {'odd' if parity else 'even'}")

    with open(arguments.expect, "w") as handle:
        for index, (length, parity) in sorted(expected.items()):
            handle.write(f"{index} {length} {parity}\n")
    for fault in faults:
        print(f"scan trace: {fault}")
    if faults or len(expected) != count:
        print(f"scan trace: FAIL, {len(faults)} faults in {count} chains")
        return 1
    print(f"scan trace: {count} chains traced and matched to the chain lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
