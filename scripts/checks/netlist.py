import re

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*$", re.S)


def plain(name):
    return name.strip().lstrip("\\").strip()


def cell_outputs(path):
    outputs = {}
    module = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                outputs[module] = set()
            elif words[0] == "output" and module is not None:
                outputs[module].add(words[-1].rstrip(";,"))
    return outputs


# one flat module of a written netlist
class Netlist:

    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        self.ports = []
        self.instances = {}
        self.drivers = {}
        self.module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("//"):
                continue
            if statement.startswith("module"):
                self.module = statement.split()[1].split("(")[0]
                continue
            if statement.startswith("endmodule") or statement.startswith("wire"):
                continue
            port = PORT.match(statement)
            if port:
                width = abs(int(port.group(3)) - int(port.group(4))) + 1 if port.group(2) else 0
                self.ports.append((port.group(1), plain(port.group(5)), width))
                continue
            alias = ASSIGN.match(statement)
            if alias:
                self.drivers[plain(alias.group(1))] = ("assign", plain(alias.group(2)))
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name = match.group(1), plain(match.group(2))
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[name] = (cell, pins)
            for pin in outputs.get(cell, ()):
                if pin in pins and pins[pin] and not pins[pin].startswith("{"):
                    self.drivers[pins[pin]] = ("cell", name, pin)

    # the port that a clock net comes from, through buffers, inverters and clock gates
    def clock_root(self, net):
        seen = set()
        port_names = {name for _, name, _ in self.ports}
        while net not in port_names:
            if net in seen or net not in self.drivers:
                return None
            seen.add(net)
            driver = self.drivers[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, pins = self.instances[driver[1]]
            if "CLK" in pins:
                net = pins["CLK"]
            elif "A" in pins and len(pins) == 2:
                net = pins["A"]
            else:
                return None
        return net
