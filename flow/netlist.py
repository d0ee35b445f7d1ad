# Flattened view of a yosys JSON netlist for the structural checks
import json
import re
from pathlib import Path


# name parts that techmapping appends to an RTL name
MAPPED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD|PDPW16KD|MULT18X18D)_")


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
