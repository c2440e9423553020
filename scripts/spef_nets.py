#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

CHECK = "spef_nets"
BUILD = os.environ.get("BUILD") or "build"
NETLIST = os.environ.get("FINAL_NETLIST") or f"{BUILD}/final/nilgiri_itic.v"
VIEWS = os.environ.get("VIEWS") or f"{BUILD}/views"
CORNERS = ("ss", "ff")
DESIGN = "nilgiri_itic"


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """Bit-level connections of the one flat module of a structural netlist."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = set()
        self.pins = Counter()
        self.alias = {}
        self.instances = 0
        self.stream = list(tokens(path))
        self.position = 0
        self.parse()

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise ParseError(f"{self.path}: expected '{value}' and found '{token[1]}' after token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """The nets of one connection expression, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            found = []
            while True:
                found.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                else:
                    break
            self.take("}")
            return found
        if kind == "constant":
            self.take()
            width = int(value.split("'")[0])
            return [None] * width
        if kind != "name":
            raise ParseError(f"{self.path}: cannot read the connection at '{value}'")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return self.bits(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.ranges:
            return self.bits(value, self.ranges[value])
        return [value]

    def declare(self, keyword):
        span = self.range()
        while True:
            name = self.take()[1]
            self.ranges[name] = span
            for bit in self.bits(name, span):
                self.pins.setdefault(bit, 0)
                if keyword != "wire":
                    self.ports.add(bit)
            if self.peek()[1] == ",":
                self.take(",")
            else:
                break
        self.take(";")

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                raise ParseError(f"{self.path}: expected a module and found '{value}'")
            modules += 1
            self.take()
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            while True:
                kind, value = self.take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout", "wire"):
                    self.declare(value)
                elif value == "assign":
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right):
                        raise ParseError(f"{self.path}: assign of unequal widths")
                    for a, b in zip(left, right):
                        if a is not None and b is not None:
                            self.alias.setdefault(a, set()).add(b)
                            self.alias.setdefault(b, set()).add(a)
                elif kind == "name":
                    self.take()
                    self.take("(")
                    while self.peek()[1] != ")":
                        self.take(".")
                        self.take()
                        self.take("(")
                        if self.peek()[1] != ")":
                            for net in self.expression():
                                if net is not None:
                                    self.pins[net] += 1
                        self.take(")")
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    self.instances += 1
                else:
                    raise ParseError(f"{self.path}: cannot read '{value}'")
        if modules != 1:
            raise ParseError(f"{self.path}: {modules} modules, the check reads one flat module")

    def nets(self):
        """Each net as a set of names (several where assign statements join them) and its pin count, the ports
        counted as pins."""
        seen = set()
        for name in self.pins:
            if name in seen:
                continue
            group = {name}
            pending = [name]
            while pending:
                for other in self.alias.get(pending.pop(), ()):
                    if other not in group:
                        group.add(other)
                        pending.append(other)
            seen |= group
            count = sum(self.pins.get(member, 0) + (member in self.ports) for member in group)
            yield frozenset(group), count


# parasitics
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SECTIONS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Net names and the number of *CONN entries of each."""
    names = {}
    nets = {}
    header = {}
    section = None
    net = None
    part = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path} line {number}"
            keyword = words[0]
            if net is not None:
                if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    part = keyword
                elif keyword == "*END":
                    net = None
                elif part == "*CONN" and keyword in ("*I", "*P"):
                    nets[net] += 1
                elif part in ("*CAP", "*RES", "*INDUC") and keyword.isdigit() and len(words) >= 3:
                    pass
                else:
                    raise ParseError(f"{where}: cannot read '{line.strip()[:60]}' in net {net}")
                continue
            if keyword in ("*D_NET", "*R_NET"):
                if len(words) < 2:
                    raise ParseError(f"{where}: a net without a name")
                name = words[1]
                if name.startswith("*"):
                    if name not in names:
                        raise ParseError(f"{where}: {name} is not in the name map")
                    name = names[name]
                name = unescape(name)
                if name in nets:
                    raise ParseError(f"{where}: net {name} appears twice")
                nets[name] = 0
                net = name
                part = None
                section = None
            elif keyword in HEADER:
                header[keyword] = " ".join(words[1:])
            elif keyword in SECTIONS:
                section = keyword
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "*PORTS" and len(words) >= 2 or section in ("*POWER_NETS", "*GROUND_NETS"):
                pass
            else:
                raise ParseError(f"{where}: cannot read '{line.strip()[:60]}'")
    if net is not None:
        raise ParseError(f"{path}: net {net} has no *END")
    for keyword in ("*SPEF", "*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if keyword not in header:
            raise ParseError(f"{path}: no {keyword} line in the header")
    if header["*DESIGN"].strip('"') != DESIGN:
        raise ParseError(f"{path}: the SPEF is of design {header['*DESIGN']}")
    if not nets:
        raise ParseError(f"{path}: no net")
    return nets


def first(items, count=3):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    files = [NETLIST] + [f"{VIEWS}/{DESIGN}.{corner}.spef" for corner in CORNERS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")

    try:
        netlist = Netlist(NETLIST)
    except (ParseError, ValueError) as error:
        fail(f"cannot parse: {error}")
    nets = list(netlist.nets())
    if not netlist.instances:
        fail(f"{NETLIST} has no instance")

    # A net with fewer than two pins, ports counted, has no wire between pins, so no entry is expected.
    wired = [(group, count) for group, count in nets if count >= 2]
    exempt = [(group, count) for group, count in nets if count < 2]
    single = sum(1 for group, count in exempt if count == 1)
    exempt_names = {name for group, count in exempt for name in group}
    netlist_names = {name for group, count in nets for name in group}
    print(f"{CHECK} exempt: {len(exempt)} nets with fewer than two pins: "
          f"{first((min(group) for group, count in exempt), 20) or 'none'}")

    failures = []
    for corner in CORNERS:
        path = f"{VIEWS}/{DESIGN}.{corner}.spef"
        try:
            spef = read_spef(path)
        except (ParseError, UnicodeDecodeError) as error:
            failures.append(corner)
            print(f"FAIL {CHECK} {corner}: cannot parse: {error}")
            continue

        # annotated
        unannotated = [group for group, count in wired if not group & spef.keys()]
        if unannotated:
            failures.append(f"{corner} annotated")
            print(f"FAIL {CHECK} {corner} annotated: {len(unannotated)} of {len(wired)} nets with two or more pins "
                  f"have no SPEF entry: {first(min(group) for group in unannotated)}")
        else:
            exempt_in_spef = len(exempt_names & spef.keys())
            print(f"PASS {CHECK} {corner} annotated: {len(wired)} nets with two or more pins all in the SPEF; "
                  f"{single} single-pin and {len(exempt) - single} unconnected nets exempt ({exempt_in_spef} of them in "
                  f"the SPEF)")

        # extra
        extra = set(spef) - netlist_names
        if extra:
            failures.append(f"{corner} extra")
            print(f"FAIL {CHECK} {corner} extra: {len(extra)} of {len(spef)} SPEF nets are not in the netlist: "
                  f"{first(extra)}")
        else:
            print(f"PASS {CHECK} {corner} extra: every one of the {len(spef)} SPEF nets is in the netlist")

        # pins
        pin_counts = []
        for group, count in wired:
            entries = sum(spef.get(name, 0) for name in group)
            if group & spef.keys() and entries != count:
                pin_counts.append(f"{min(group)} ({count} pins, {entries} in *CONN)")
        if pin_counts:
            failures.append(f"{corner} pins")
            print(f"FAIL {CHECK} {corner} pins: {len(pin_counts)} nets have another pin count in the SPEF: "
                  f"{first(pin_counts)}")
        else:
            print(f"PASS {CHECK} {corner} pins: every annotated net has the netlist's pin count in *CONN")

    detail = f"SPEF of {', '.join(CORNERS)} in {VIEWS} against {NETLIST}"
    if failures:
        print(f"FAIL {CHECK}: {', '.join(failures)} failed, {detail}")
        sys.exit(1)
    print(f"PASS {CHECK}: {detail}")


if __name__ == "__main__":
    main()
