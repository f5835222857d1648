import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[(){},;.=:\[\]]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.module = None
        self.ports = {}            # name -> (direction, width)
        self.port_order = []
        self.instances = {}        # name -> (master, {pin: net})
        self.spans = {}            # name -> (start, end) of the statement in text
        self.assigns = []          # (target, source)
        self._parse()

    def _parse(self):
        # Comments are blanked, not cut, to keep token offsets valid in the original text.
        body = COMMENT.sub(lambda found: " " * len(found.group(0)), self.text)
        tokens = [(found.group(0), found.start()) for found in TOKEN.finditer(body)]
        position = 0
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end][0] not in (";", "endmodule"):
                end += 1
            if end == len(tokens):
                raise ValueError(f"{self.path}: statement at offset {tokens[position][1]} has no end")
            statement = [word for word, _ in tokens[position:end]]
            keyword = statement[0] if statement else tokens[end][0]
            if keyword == "module":
                self.module = statement[1]
            elif keyword in ("input", "output", "inout"):
                names = statement[1:]
                width = 1
                if names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in (n for n in names if n != ","):
                    self.ports[name] = (keyword, width)
                    self.port_order.append(name)
            elif keyword == "assign":
                self.assigns.append((statement[1], statement[3]))
            elif keyword not in ("wire", "supply0", "supply1", "endmodule") and len(statement) > 2:
                self._instance(statement)
                self.spans[statement[1]] = (tokens[position][1], tokens[end][1] + 1)
            position = end + 1

    def _instance(self, statement):
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            index += 3
            nets = []
            depth = 0
            while index < len(statement):
                token = statement[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(token)
                index += 1
            # A single net is also entered as bit 0, because a one-bit bus pin is written without an index.
            if len(nets) == 1:
                pins[pin] = nets[0]
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        self.instances[name] = (master, pins)

    def port_bits(self, direction):
        for port, (kind, width) in self.ports.items():
            if kind == direction:
                yield from ([port] if width == 1 else (f"{port}[{bit}]" for bit in range(width)))


def netlist_script(database, netlist):
    return (
        f"read_db {database}\n"
        "set physical {}\n"
        "foreach library [[ord::get_db] getLibs] {\n"
        "  foreach master [$library getMasters] {\n"
        "    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
