"""Ports of a level, read from its RTL or from a netlist."""

import re
from pathlib import Path


class Port:
    def __init__(self, name, direction, width):
        self.name = name
        self.direction = direction
        self.width = width

    def declaration(self):
        kind = "logic" if self.direction == "input" else "wire"
        if self.width == 1:
            return f"{kind} {self.name};"
        return f"{kind} [{self.width - 1}:0] {self.name};"


def read_constants(files):
    """Integer localparams of the RTL packages, by name."""
    constants = {}
    for path in files:
        for match in re.finditer(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
            try:
                constants[match.group(1)] = int(evaluate(match.group(2), constants))
            except (ValueError, SyntaxError, NameError, TypeError):
                pass
    return constants


def evaluate(expression, constants):
    text = re.sub(r"\$clog2\(", "clog2(", expression)
    return eval(text, {"__builtins__": {}, "clog2": lambda value: (int(value) - 1).bit_length()}, constants)


def width_of(range_text, constants):
    if not range_text:
        return 1
    high, low = range_text.strip("[] ").split(":")
    return abs(evaluate(high, constants) - evaluate(low, constants)) + 1


def rtl_ports(module, files):
    """ANSI port list of an RTL module."""
    constants = read_constants(files)
    for path in files:
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{module}\b(.*?)\);", text, re.M | re.S)
        if not match:
            continue
        header = re.sub(r"//[^\n]*", "", match.group(1))
        header = header[header.rfind("(") + 1:] if "#(" not in header else header.split(")", 1)[1]
        ports = []
        for declaration in re.finditer(
                r"(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header):
            ports.append(Port(declaration.group(3), declaration.group(1),
                              width_of(declaration.group(2), constants)))
        if not ports:
            raise ValueError(f"module {module} in {path} has no ports that can be read")
        return ports
    raise ValueError(f"no module {module} in {', '.join(map(str, files))}")


def netlist_ports(module, path):
    """Port declarations of a netlist module (input [127:0] name;)."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\\?\S+)\s*;", body, re.M):
        ports.append(Port(match.group(3), match.group(1), width_of(match.group(2), {})))
    if not ports:
        raise ValueError(f"module {module} in {path} has no ports that can be read")
    return ports


def connections(ports):
    return ",\n".join(f"    .{port.name}({port.name})" for port in ports)
