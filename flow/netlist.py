# Flattened view of a yosys JSON netlist for the structural checks
import json
import re
from pathlib import Path


# name parts that techmapping appends to an RTL name
MAPPED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|PDPW16KD|MULT18X18D)_")

# clock buffers and the input their clock comes through
CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0"}


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name, kind, parameters, attributes, directions, connections):
        self.name = name
        self.type = kind
        self.parameters = parameters
        self.attributes = attributes
        self.directions = directions
        self.connections = connections

    def source(self):
        # the RTL location, without the techmap files yosys appends
        locations = [part for part in self.attributes.get("src", "").split("|") if "/share/yosys/" not in part]
        return locations[0] if locations else "no source location"

    def bits(self, port):
        return self.connections.get(port, [])

    def inputs(self):
        for port, bits in self.connections.items():
            if self.directions.get(port) == "input":
                for index, bit in enumerate(bits):
                    yield port, index, bit

    def outputs(self):
        for port, bits in self.connections.items():
            if self.directions.get(port) in ("output", "inout"):
                for index, bit in enumerate(bits):
                    yield port, index, bit


class Netlist:
    """The top module with every non-blackbox submodule flattened into it. A
    bit is an integer, or one of the strings "0", "1", "x" and "z"."""

    def __init__(self, path):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        self.modules = data.get("modules", {})
        tops = [name for name, module in self.modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise NetlistError(f"{path} has {len(tops)} top modules")
        self.top = tops[0]
        self.cells = {}
        self.names = {}
        self.ports = {}
        self.next_bit = 1 + max([bit for module in self.modules.values()
                                 for net in module.get("netnames", {}).values()
                                 for bit in net["bits"] if isinstance(bit, int)] + [0])
        module = self.modules[self.top]
        for name, port in module.get("ports", {}).items():
            self.ports[name] = (port["direction"], port["bits"])
        self._add(module, "", None)
        self._index()

    def _add(self, module, prefix, mapping):
        def bit_of(bit):
            if not isinstance(bit, int) or mapping is None:
                return bit
            if bit not in mapping:
                mapping[bit] = self.next_bit
                self.next_bit += 1
            return mapping[bit]

        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = prefix + name + (f"[{index + net.get('offset', 0)}]" if len(net["bits"]) > 1 else "")
                    self.names.setdefault(bit_of(bit), []).append((label, net.get("attributes", {}),
                                                                   net.get("hide_name", 0)))
        for name, cell in module.get("cells", {}).items():
            connections = {port: [bit_of(bit) for bit in bits] for port, bits in cell.get("connections", {}).items()}
            child = self.modules.get(cell["type"])
            if child is not None and child.get("cells") is not None and not child.get("attributes", {}).get("blackbox"):
                inner = {}
                for port, bits in connections.items():
                    for outer, inner_bit in zip(bits, child["ports"][port]["bits"]):
                        if isinstance(inner_bit, int):
                            inner[inner_bit] = outer
                self._add(child, prefix + name + ".", inner)
                continue
            self.cells[prefix + name] = Cell(prefix + name, cell["type"], cell.get("parameters", {}),
                                             cell.get("attributes", {}), cell.get("port_directions", {}), connections)

    def _index(self):
        self.driver = {}
        self.users = {}
        for name, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if direction in ("input", "inout") and isinstance(bit, int):
                    self.driver.setdefault(bit, ("port", name, index))
        for cell in self.cells.values():
            if not cell.directions and cell.connections:
                raise NetlistError(f"cell {cell.name} ({cell.type}) has no port directions")
            for port, index, bit in cell.outputs():
                if isinstance(bit, int):
                    self.driver.setdefault(bit, (cell, port, index))
            for port, index, bit in cell.inputs():
                if isinstance(bit, int):
                    self.users.setdefault(bit, []).append((cell, port, index))

    def name(self, bit):
        # a public name from the RTL where there is one
        if not isinstance(bit, int):
            return f"constant {bit}"
        labels = self.names.get(bit, [])
        public = [label for label, _, hidden in labels if not hidden and "$" not in label]
        chosen = public or [label for label, _, _ in labels]
        if not chosen:
            return f"bit {bit}"
        return sorted(chosen, key=lambda label: (len(MAPPED.findall(label)), len(label), label))[0]

    def clock(self, cell, port="CLK"):
        # the clock bit behind any buffers, or None for an unconnected port
        bit = cell.bits(port)[0] if cell.bits(port) else None
        while isinstance(bit, int):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port" or driver[0].type not in CLOCK_BUFFERS:
                break
            bit = driver[0].bits(CLOCK_BUFFERS[driver[0].type])[0]
        return bit

    def attribute(self, bit, key):
        for _, attributes, _ in self.names.get(bit, []):
            if key in attributes:
                return attributes[key]
        return None


def parameter(cell, key, default=""):
    value = cell.parameters.get(key, default)
    # yosys writes string parameters as strings and the rest as bit strings
    return value.strip() if isinstance(value, str) else value


def base_name(label):
    return re.sub(r"\[\d+\]$", "", label)


ASSIGNED = re.compile(r"^\s*(?:end\s+)?(?:else\s+)?(?:[\w']+\s*:\s*)?(?:if\s*\(.*?\)\s*)?(?:begin\s+)?"
                      r"(?:\{(?P<group>[^}]*)\}|(?P<name>[A-Za-z_]\w*))\s*(?:\[[^\]]*\]\s*)*<=(?!=)")
_sources = {}


def block_registers(location):
    """Registers assigned in the always block that starts at an RTL location
    (file:line.column), for flops that techmapping left without their name."""
    match = re.match(r"(.+?):(\d+)", location)
    if not match:
        return []
    path = Path(match.group(1))
    if path not in _sources:
        try:
            _sources[path] = path.read_text().splitlines()
        except OSError:
            _sources[path] = []
    lines = _sources[path]
    start = int(match.group(2)) - 1
    if not 0 <= start < len(lines):
        return []
    indent = len(lines[start]) - len(lines[start].lstrip())
    names = []
    for number in range(start, len(lines)):
        line = lines[number].split("//")[0]
        stripped = line.strip()
        if number > start and stripped and len(line) - len(line.lstrip()) <= indent \
                and not stripped.startswith(("end", "else", "`")):
            break
        assigned = ASSIGNED.match(line)
        if assigned:
            found = assigned.group("group").split(",") if assigned.group("group") else [assigned.group("name")]
            names.extend(name.strip() for name in found if name.strip() not in names)
    return names


def register_name(netlist, cell):
    """The flop's register as the reader finds it in the RTL."""
    name = base_name(netlist.name(cell.bits("Q")[0]))
    if not MAPPED.search(name):
        return name
    assigned = block_registers(cell.source())
    location = cell.source().split("/")[-1].split(".")[0] + ".sv"
    return f"{location}:{'/'.join(assigned)}" if assigned else name
