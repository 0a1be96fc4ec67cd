"""Flat gate-level netlist reader."""
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
CONNECTION = re.compile(r"\.\s*(\\\S+|\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def net_name(text):
    """Return a connection's net name, without the space that ends an escaped name."""
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        return name[1:] + rest.strip()
    return text.replace(" ", "")


class Netlist:
    """Instances, their masters and their pin connections, from one flat module."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
        if len(modules) != 1:
            raise ValueError(f"{self.path}: expected one module, found {len(modules)}")
        self.module = modules[0]

        body = text[text.index(";", text.index("module")) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            first = IDENTIFIER.match(statement)
            if not first:
                raise ValueError(f"{self.path}: unparsed statement '{statement[:80]}'")
            keyword = first.group(0)
            if keyword in ("input", "output", "inout"):
                self.read_ports(keyword, statement[len(keyword):])
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                self.aliases[net_name(left)] = net_name(right)
            elif keyword == "endmodule":
                break
            else:
                self.read_instance(statement)

    def read_ports(self, direction, text):
        text = text.strip()
        width = re.match(r"(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        names = width.group(3) if width else re.sub(r"^wire\s+", "", text)
        for name in names.split(","):
            name = net_name(name)
            if not name:
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement):
        master = IDENTIFIER.match(statement).group(0)
        rest = statement[len(master):].lstrip()
        name_match = IDENTIFIER.match(rest)
        if not name_match:
            raise ValueError(f"{self.path}: unparsed instance '{statement[:80]}'")
        name = net_name(name_match.group(0))
        rest = rest[name_match.end():].strip()
        if not (rest.startswith("(") and rest.endswith(")")):
            raise ValueError(f"{self.path}: unparsed connections of {name}")
        pins = {}
        for pin, net in CONNECTION.findall(rest[1:-1].strip()):
            pins[pin] = net_name(net) if net.strip() else None
        self.instances[name] = (master, pins)

    def resolve(self, net):
        """Follow assign statements to the net that carries the signal."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def masters(self):
        return {master for master, _ in self.instances.values()}
