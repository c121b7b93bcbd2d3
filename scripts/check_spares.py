#!/usr/bin/env python3
# Spare cell check

import argparse
import json
import math
import re
import sys
import traceback
from collections import Counter, defaultdict

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
SPARE = re.compile(r"^spare_c(\d{2,})_(\S+)$")
FLOP_ROLE = re.compile(r"^flop(_\d+)?$")
TIE_ROLE = re.compile(r"^tie\d+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+\w*_ASAP7_75t_(L|R|SL)$")
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
SHARE_RANGE = (1.0, 2.0)
HISTOGRAM_BINS = 5
OFF_PLAN_LIMIT = 3.0
SPARE_FLOP_NAME = re.compile(r"spare_c\d{2,}_flop(_\d+)?")
TRACE_LIMIT = 64

# Where the core clock starts: the clock port in the slice, the clock mux at the top
CLOCK_ROOTS = {"ipe_slice": ("PIN", "clk"), "ipe_top": ("u_core_clock_mux.u_select", "Y")}

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_HEAD = re.compile(r"-\s+(\S+)\s+(\S+)\s*")
COMPONENT_ATTRIBUTE = re.compile(
    r"\+\s+(?:(?P<status>PLACED|FIXED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>[NSEWF]{1,2})"
    r"|(?P<unplaced>UNPLACED)|SOURCE\s+\w+|WEIGHT\s+\d+|REGION\s+\S+|EEQMASTER\s+\S+"
    r"|HALO\s+(?:SOFT\s+)?-?\d+\s+-?\d+\s+-?\d+\s+-?\d+|ROUTEHALO\s+\d+\s+\S+\s+\S+)\s*")
CONNECTIONS = re.compile(r"(?:\(\s*\S+\s+\S+\s*\)\s*)*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Lines of a metal-only change's edit file, as the ECO stage reads them
EDIT_WORDS = {"level": 1, "net": 1, "connect": 3, "disconnect": 2}
EDIT_COMMENT = re.compile(r"(^|\s)#.*$")


class Unreadable(Exception):
    pass


class Cell:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Library:
    def __init__(self, paths):
        self.classes = {}
        self.sizes = {}
        self.pins = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        obstruction = properties = False
        count = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                properties = words[0] == "PROPERTYDEFINITIONS"
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    self.pins[macro] = {}
                    count += 1
                continue
            if obstruction:
                obstruction = words[0] != "END"
            elif pin is not None:
                if words[0] == "DIRECTION" and len(words) >= 2:
                    self.pins[macro][pin][0] = words[1]
                elif words[0] == "USE" and len(words) >= 2:
                    self.pins[macro][pin][1] = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                self.pins[macro][pin] = [None, "SIGNAL"]
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "CLASS":
                self.classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                missing = [name for name, (direction, use) in self.pins[macro].items() if direction is None]
                if macro not in self.sizes or macro not in self.classes or missing:
                    raise Unreadable(f"LEF {path} line {number}: {macro} has no size, class or pin direction")
                macro = None
        if macro is not None:
            raise Unreadable(f"LEF {path} ends inside MACRO {macro}")
        if count == 0:
            raise Unreadable(f"LEF {path} has no MACRO")

    def is_standard(self, master):
        return (self.classes[master].startswith("CORE") and self.classes[master] not in PHYSICAL_CLASSES
                and not PHYSICAL.match(master))

    def inputs(self, master):
        return [pin for pin, (direction, use) in self.pins[master].items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self, master):
        return [pin for pin, (direction, use) in self.pins[master].items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.units = None
        self.design = None
        self.die = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
        with handle:
            self.read(handle)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                raise Unreadable(f"DEF {path} has no {name} section")
        if not self.ended:
            raise Unreadable(f"DEF {path} has no END DESIGN, so it is cut short")
        if self.units is None or self.design is None:
            raise Unreadable(f"DEF {path} has no UNITS or DESIGN statement")
        self.bind(library)

    def read(self, handle):
        self.sections = set()
        self.ended = False
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and words[2:] == [";"] and self.design is None:
                self.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) < 4 or len(points) % 2:
                    raise Unreadable(f"DEF line {number}: cannot parse DIEAREA")
                self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                if not words[1].isdigit():
                    raise Unreadable(f"DEF line {number}: no count after {words[0]}")
                self.sections.add(words[0])
                reader = {"COMPONENTS": self.read_components, "PINS": self.read_pins, "NETS": self.read_nets}
                found = reader[words[0]](lines)
                if found != int(words[1]):
                    raise Unreadable(f"DEF section {words[0]} holds {found} statements, its header says {words[1]}")
            elif words[:2] == ["END", "DESIGN"]:
                self.ended = True

    @staticmethod
    def statements(lines, section):
        """Yield (line number, statement text) up to the section's END line."""
        text, start = [], None
        for number, line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not text and stripped.split()[:2] == ["END", section]:
                return
            if not text:
                start = number
                if not stripped.startswith("- "):
                    raise Unreadable(f"DEF line {number}: cannot parse in {section}: {stripped[:80]}")
            text.append(stripped)
            if stripped.endswith(";"):
                yield start, " ".join(text)
                text = []
        raise Unreadable(f"DEF ends inside its {section} section")

    def read_components(self, lines):
        count = 0
        for number, statement in self.statements(lines, "COMPONENTS"):
            count += 1
            head = COMPONENT_HEAD.match(statement)
            if not head:
                raise Unreadable(f"DEF line {number}: cannot parse component: {statement[:80]}")
            name, master = head.groups()
            status = x = y = orient = None
            position = head.end()
            while statement[position] != ";":
                attribute = COMPONENT_ATTRIBUTE.match(statement, position)
                if not attribute:
                    raise Unreadable(f"DEF line {number}: cannot parse component: {statement[:80]}")
                if attribute.group("status"):
                    status = attribute.group("status")
                    x, y = int(attribute.group("x")), int(attribute.group("y"))
                    orient = attribute.group("orient")
                    if orient not in ORIENTS:
                        raise Unreadable(f"DEF line {number}: orientation {orient} of {name}")
                elif attribute.group("unplaced"):
                    status = "UNPLACED"
                position = attribute.end()
            if statement[position:].strip() != ";":
                raise Unreadable(f"DEF line {number}: cannot parse component: {statement[:80]}")
            if name in self.cells:
                raise Unreadable(f"DEF line {number}: component {name} appears twice")
            self.cells[name] = Cell(master, status, x, y, orient)
        return count

    def read_pins(self, lines):
        count = 0
        for number, statement in self.statements(lines, "PINS"):
            count += 1
            words = statement.split()
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            if len(words) < 3 or not direction:
                raise Unreadable(f"DEF line {number}: cannot parse pin: {statement[:80]}")
            self.ports[words[1]] = direction.group(1)
        return count

    def read_nets(self, lines):
        # Keep the connections, and check the wiring after them for its form only
        count = 0
        name = None
        open_terms = False
        for number, line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if name is None:
                if stripped.split()[:2] == ["END", "NETS"]:
                    return count
                words = stripped.split()
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable(f"DEF line {number}: cannot parse in NETS: {stripped[:80]}")
                name = words[1]
                if name in self.nets:
                    raise Unreadable(f"DEF line {number}: net {name} appears twice")
                self.nets[name] = []
                count += 1
                body = stripped[stripped.index(name) + len(name):]
                open_terms = True
            elif open_terms and stripped.startswith("("):
                body = stripped
            elif stripped.startswith("+") or stripped.startswith("NEW "):
                body = ""
                open_terms = False
            else:
                raise Unreadable(f"DEF line {number}: cannot parse in NETS: {stripped[:80]}")
            closed = stripped.endswith(";")
            if open_terms:
                terms = re.split(r"(?:^|\s)[+;]", body, maxsplit=1)[0]
                if not CONNECTIONS.fullmatch(terms.strip()):
                    raise Unreadable(f"DEF line {number}: cannot parse connections of net {name}: {stripped[:80]}")
                self.nets[name] += CONNECTION.findall(terms)
                if len(terms) < len(body.rstrip()):
                    open_terms = False
            if closed:
                name = None
        raise Unreadable("DEF ends inside its NETS section")

    def bind(self, library):
        unknown = sorted({cell.master for cell in self.cells.values() if cell.master not in library.classes})
        if unknown:
            raise Unreadable(f"{plural(len(unknown), 'master')} of the DEF in no LEF: {', '.join(unknown[:5])}")
        for net, terms in self.nets.items():
            for owner, pin in terms:
                if owner == "PIN":
                    if pin not in self.ports:
                        raise Unreadable(f"net {net} connects pin {pin}, which PINS does not list")
                elif owner not in self.cells:
                    raise Unreadable(f"net {net} connects {owner}, which COMPONENTS does not list")
                elif pin not in library.pins[self.cells[owner].master]:
                    raise Unreadable(f"net {net} connects {owner} {pin}, "
                                     f"which {self.cells[owner].master} does not have")
                self.net_of[(owner, pin)] = net

    def micron(self, value):
        return value / self.units


class Edits:
    """Pins that a metal-only change's edit file connects or opens."""

    def __init__(self, path, level):
        self.path = path
        self.lines = []
        self.pins = {}
        self.created = []
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read the edit file {path}: {error.strerror}")
        levels = []
        for number, line in enumerate(text.splitlines(), 1):
            words = EDIT_COMMENT.sub("", line).split()
            if not words:
                continue
            verb, names = words[0], words[1:]
            if EDIT_WORDS.get(verb) != len(names):
                raise Unreadable(f"edit file {path} line {number}: cannot read '{line.strip()}'")
            if verb == "level":
                levels.append(names[0])
            elif verb == "net":
                self.created.append((number, names[0]))
            else:
                self.lines.append((number, *names[:2], names[2] if verb == "connect" else None))

        # The last edit of a pin is the one that the layout must show
        for number, instance, pin, net in self.lines:
            self.pins[(instance, pin)] = (net, number)
        if not levels:
            raise Unreadable(f"edit file {path} has no level line")
        for name in levels:
            if name != level:
                raise Unreadable(f"edit file {path} is for {name}, not {level}")
        if not self.pins:
            raise Unreadable(f"edit file {path} holds no connection change")

    def bind(self, layout, library):
        for number, name in self.created:
            if name not in layout.nets:
                raise Unreadable(f"edit file {self.path} line {number}: net {name} is not in the DEF")
        for number, instance, pin, net in self.lines:
            where = f"edit file {self.path} line {number}"
            if instance not in layout.cells:
                raise Unreadable(f"{where}: instance {instance} is not in the DEF")
            master = layout.cells[instance].master
            if pin not in library.pins[master]:
                raise Unreadable(f"{where}: {instance} ({master}) has no pin {pin}")
            if net is not None and net not in layout.nets:
                raise Unreadable(f"{where}: net {net} is not in the DEF")

    def names(self, instance, pin):
        return (instance, pin) in self.pins

    def connects(self, instance, pin, net):
        return net is not None and self.pins.get((instance, pin), (None, 0))[0] == net


class Checker:
    def __init__(self, layout, library, plan, mix, level, edits=None):
        self.layout = layout
        self.library = library
        self.plan = plan
        self.mix = mix
        self.level = level
        self.edits = edits
        self.used = defaultdict(set)
        self.faults = []

    def fail(self, kind, message):
        print(f"FAIL: {message}")
        self.faults.append((kind, message))

    def edited(self, instance, pin):
        return self.edits is not None and self.edits.names(instance, pin)

    def unlisted(self, name, cluster, uses):
        """Fail a spare that the layout shows in use but the edit file leaves out."""
        if self.edits is not None and uses and name not in self.used.get(cluster, ()):
            self.fail("edits", f"{name} is in use in the DEF ({uses[0]}) but the edit file does not name it")

    # Connectivity lookups

    def drivers(self, net):
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if self.layout.ports[pin] in ("INPUT", "INOUT"):
                    found.append((owner, pin))
            elif self.library.pins[self.layout.cells[owner].master][pin][0] in ("OUTPUT", "INOUT"):
                found.append((owner, pin))
        return found

    def loads(self, net):
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if self.layout.ports[pin] in ("OUTPUT", "INOUT"):
                    found.append((owner, pin))
            elif self.library.pins[self.layout.cells[owner].master][pin][0] in ("INPUT", "INOUT"):
                found.append((owner, pin))
        return found

    def single_input(self, instance):
        inputs = self.library.inputs(self.layout.cells[instance].master)
        return inputs[0] if len(inputs) == 1 else None

    def trace_back(self, net, passes, stops):
        """Follow a net's driver back through passing cells; return (stop reached, cells passed, last word)."""
        passed = []
        for _ in range(TRACE_LIMIT):
            if net is None:
                return None, passed, "an unconnected input"
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, passed, f"net {net} with {len(drivers)} drivers"
            owner, pin = drivers[0]
            if stops(owner, pin):
                return (owner, pin), passed, net
            master = self.layout.cells[owner].master if owner != "PIN" else None
            through = passes(owner, pin, master)
            if through is None:
                what = f"port {pin}" if owner == "PIN" else f"{owner} {pin} ({master})"
                return None, passed, f"{what} on net {net}"
            passed.append(owner)
            net = self.layout.net_of.get((owner, through))
        return None, passed, f"more than {TRACE_LIMIT} cells"

    def tie_nets(self, found):
        nets = {}
        for role, name in found.items():
            net = self.layout.net_of.get((name, "L"))
            if TIE_ROLE.match(role) and net is not None and self.drivers(net) == [(name, "L")]:
                nets[net] = name
        return nets

    # Census of the spares

    def census(self):
        spares = defaultdict(dict)
        standard = 0
        strays = []
        for name, cell in self.layout.cells.items():
            match = SPARE.match(name)
            if match:
                spares[int(match.group(1))][match.group(2)] = name
                continue
            if name.startswith("spare_"):
                strays.append(name)
            if self.library.is_standard(cell.master):
                standard += 1
        total = sum(len(cells) for cells in spares.values())
        masters = Counter(self.layout.cells[name].master for cells in spares.values() for name in cells.values())
        print(f"check_spares: {total} spare cells in {len(spares)} clusters, {standard} other standard cells")
        for master, count in sorted(masters.items()):
            print(f"  {master:26s}{count:6d}")
        for name in strays:
            self.fail("mix", f"{name} is named as a spare but belongs to no cluster")
        share = 100.0 * total / standard if standard else 0.0
        low, high = SHARE_RANGE
        print(f"check_spares: spares are {share:.2f}% of the level's standard cells, "
              f"limits {low:.0f}% to {high:.0f}%")
        if not low <= share <= high:
            self.fail("share", f"spare share {share:.2f}% is outside {low:.0f}% to {high:.0f}%")
        return spares

    # Spares that a metal-only change uses

    def find_used(self, spares):
        """A spare is used when the edit file names one of its pins, or, for a tie, connects another cell to its net."""
        named = {instance for instance, _ in self.edits.pins}
        targets = defaultdict(set)
        for (instance, pin), (net, _) in self.edits.pins.items():
            if net is not None:
                targets[net].add(instance)
        for cluster, found in spares.items():
            members = set(found.values())
            for role, name in found.items():
                net = self.layout.net_of.get((name, "L")) if TIE_ROLE.match(role) else None
                if name in named or (net is not None and targets[net] - members):
                    self.used[cluster].add(name)

    def check_edits(self, spares):
        edits = self.edits
        cells = {instance for instance, _ in edits.pins}
        print(f"check_spares: edit file {edits.path}: {plural(len(edits.lines), 'edit')} of "
              f"{plural(len(edits.pins), 'pin')} on {plural(len(cells), 'cell')}, "
              f"{plural(len(edits.created), 'new net')}")
        broken = len(self.faults)
        for (instance, pin), (net, number) in sorted(edits.pins.items()):
            found = self.layout.net_of.get((instance, pin))
            if net is None and found is not None:
                self.fail("edits", f"{pin} of {instance} is on {found} but line {number} of the edit file "
                          "disconnects it")
            elif net is not None and found != net:
                self.fail("edits", f"{pin} of {instance} is on {found or 'no net'} but line {number} of the edit "
                          f"file connects it to {net}")
        if len(self.faults) == broken:
            print("  every pin that the file names is connected as it says")
        used = sum(len(names) for names in self.used.values())
        others = sorted(cell for cell in cells if not SPARE.match(cell))
        print(f"check_spares: the edits use {plural(used, 'spare')} in {plural(len(self.used), 'cluster')}"
              f" and name {plural(len(others), 'other cell')}")
        for cluster in sorted(self.used):
            roles = sorted(SPARE.match(name).group(2) for name in self.used[cluster])
            print(f"  c{cluster:02d}: {len(roles)} of {len(spares[cluster])} cells used ({', '.join(roles)})")

    # Mix of each cluster

    def planned_cells(self, mix):
        """Cells of a cluster by role (flop, flop_1, tie0, nand2_0 and so on), with their masters."""
        cells = {}
        for index in range(self.mix["flops"][mix]):
            cells["flop" if index == 0 else f"flop_{index}"] = self.mix["flop"]
        for index in range(self.mix["ties"][mix]):
            cells[f"tie{index}"] = self.mix["tie"]
        for kind, master, count in self.mix["gates"][mix]:
            for index in range(count):
                cells[f"{kind}_{index}"] = master
        return cells

    def check_mix(self, spares):
        plan = self.plan["spare_clusters"]
        mixes = Counter(mix_name(entry, self.level) for entry in plan)
        print(f"check_spares: mix of {len(plan)} planned clusters: "
              + ", ".join(f"{count} {name} of {len(self.planned_cells(name))} cells"
                          for name, count in sorted(mixes.items())))
        for cluster in sorted(set(spares) | set(range(len(plan)))):
            found = spares.get(cluster, {})
            if cluster >= len(plan):
                self.fail("mix", f"cluster c{cluster:02d} is not in the floorplan but adds {len(found)} cells")
                continue
            mix = mix_name(plan[cluster], self.level)
            planned = self.planned_cells(mix)
            missing = [role for role in planned if role not in found]
            extra = sorted(role for role in found if role not in planned)
            wrong = [role for role in planned
                     if role in found and self.layout.cells[found[role]].master != planned[role]]
            flops = sum(1 for role in found if FLOP_ROLE.match(role))
            ties = sum(1 for role in found if TIE_ROLE.match(role))
            gates = len(found) - flops - ties
            region = plan[cluster][0]
            print(f"  c{cluster:02d} {region:20s}{mix:10s}{plural(gates, 'gate')}, {plural(ties, 'tie')}, "
                  f"{plural(flops, 'flop')}" + ("" if missing or extra or wrong else ", as planned"))
            if not found:
                self.fail("mix", f"cluster c{cluster:02d} misses all its {len(planned)} cells")
                continue
            for role in missing:
                self.fail("mix", f"cluster c{cluster:02d} misses spare_c{cluster:02d}_{role} ({planned[role]})")
            for role in extra:
                self.fail("mix", f"cluster c{cluster:02d} adds spare_c{cluster:02d}_{role} "
                          f"({self.layout.cells[found[role]].master})")
            for role in wrong:
                self.fail("mix", f"spare_c{cluster:02d}_{role} is {self.layout.cells[found[role]].master}, "
                          f"planned {planned[role]}")

    # Connections

    def check_connections(self, spares):
        print("check_spares: connections")
        broken = len(self.faults)
        depths = Counter()
        for cluster in sorted(spares):
            found = spares[cluster]
            ties = self.tie_nets(found)
            members = set(found.values())

            # each tie on its own net, loaded by its own cluster only, or as the edits say
            for role, name in sorted(found.items()):
                if not TIE_ROLE.match(role) or self.edited(name, "L"):
                    continue
                net = self.layout.net_of.get((name, "L"))
                if net != f"{name}_net":
                    self.fail("connection", f"{name} L is on net {net}, not on {name}_net")
                if net is None:
                    continue
                if len(self.drivers(net)) != 1:
                    self.fail("connection", f"tie net {net} has {len(self.drivers(net))} drivers")
                strangers = [f"{owner} {pin}" for owner, pin in self.loads(net)
                             if owner not in members and not (self.edits and self.edits.connects(owner, pin, net))]
                if strangers:
                    self.fail("connection", f"tie net {net} also feeds {', '.join(strangers[:3])}")
                    self.unlisted(name, cluster, [f"L feeds {strangers[0]}"])

            # gates: inputs on the cluster's ties, outputs open, but for the pins that the edits name
            for role, name in sorted(found.items()):
                if FLOP_ROLE.match(role) or TIE_ROLE.match(role):
                    continue
                master = self.layout.cells[name].master
                uses = []
                for pin in self.library.inputs(master):
                    net = self.layout.net_of.get((name, pin))
                    if net not in ties and not self.edited(name, pin):
                        self.fail("connection", f"input {pin} of {name} is on {net or 'no net'}, "
                                  f"not on a tie net of c{cluster:02d}")
                        uses.append(f"input {pin} on {net or 'no net'}")
                for pin in self.library.outputs(master):
                    net = self.layout.net_of.get((name, pin))
                    loads = self.loads(net) if net else []
                    if loads and not self.edited(name, pin):
                        self.fail("connection", f"output {pin} of {name} feeds {' '.join(loads[0])} on net {net}"
                                  + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
                        uses.append(f"output {pin} feeds {' '.join(loads[0])}")
                self.unlisted(name, cluster, uses)

            for role, flop in sorted(found.items()):
                if FLOP_ROLE.match(role) and SCAN_FLOP.match(self.layout.cells[flop].master):
                    self.unlisted(flop, cluster, self.check_flop(flop, cluster, ties, depths))

        flops = sum(depths.values())
        if flops:
            print(f"  {flops} spare flops on clock tree leaves, "
                  f"{min(depths)} to {max(depths)} tree cells below the root")
        if not spares:
            print("  no spare cell to check")
        elif len(self.faults) == broken:
            print("  every tie, gate and flop is connected as planned"
                  + (" or as the edit file says" if self.edits else ""))

    def check_flop(self, flop, cluster, ties, depths):
        """Check the pins of a spare flop that the edits leave alone, and return what shows it in use."""
        uses = []

        # data on a tie of the cluster
        net = self.layout.net_of.get((flop, "D"))
        if net not in ties and not self.edited(flop, "D"):
            self.fail("connection", f"D of {flop} is on {net or 'no net'}, not on a tie net of c{cluster:02d}")
            uses.append(f"D on {net or 'no net'}")
        if not self.edited(flop, "CLK"):
            self.check_flop_clock(flop, depths)
        if not self.edited(flop, "SE"):
            self.check_flop_enable(flop)
        if not self.edited(flop, "SI"):
            self.check_flop_chain_in(flop)
        if not self.edited(flop, "QN"):
            self.check_flop_chain_out(flop)
            if self.edits is not None:
                uses += [f"QN feeds {load}" for load in self.logic_loads(self.layout.net_of.get((flop, "QN")))]
        return uses

    def logic_loads(self, net):
        """Loads of a spare flop's output other than the scan chain's own."""
        found = []
        for owner, pin in self.loads(net) if net else []:
            if owner == "PIN":
                if not SCAN_OUT.match(pin):
                    found.append(f"port {pin}")
                continue
            master = self.layout.cells[owner].master
            if not ((pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LATCH.match(master))
                    or ((BUFFER.match(master) or INVERTER.match(master)) and self.single_input(owner) == pin)):
                found.append(f"{owner} {pin}")
        return found

    def check_flop_clock(self, flop, depths):
        root_owner, root_pin = CLOCK_ROOTS[self.level]

        # clock: a leaf of the core clock's tree
        inversions = []
        stop, passed, last = self.trace_back(
            self.layout.net_of.get((flop, "CLK")),
            lambda owner, pin, master: self.tree_pass(owner, master, inversions),
            lambda owner, pin: (owner, pin) == (root_owner, root_pin))
        root = f"port {root_pin}" if root_owner == "PIN" else f"{root_owner} {root_pin}"
        if stop is None:
            self.fail("connection", f"CLK of {flop} does not reach {root} through the tree; it stops at {last}")
        elif not passed:
            self.fail("connection", f"CLK of {flop} hangs on the root net {last}, not on a leaf of the tree")
        elif len(inversions) % 2:
            self.fail("connection", f"CLK of {flop} reaches {root} through "
                      f"{plural(len(inversions), 'inverter')}, so on the inverted clock")
        else:
            depths[len(passed)] += 1

    def check_flop_enable(self, flop):
        # scan enable through buffers or an even number of inverters
        inversions = []
        stop, passed, last = self.trace_back(
            self.layout.net_of.get((flop, "SE")),
            lambda owner, pin, master: self.tree_pass(owner, master, inversions),
            lambda owner, pin: (owner, pin) == ("PIN", "scan_en"))
        if stop is None:
            self.fail("connection", f"SE of {flop} does not reach port scan_en through buffers; "
                      f"it stops at {last}")
        elif len(inversions) % 2:
            self.fail("connection", f"SE of {flop} reaches port scan_en through "
                      f"{plural(len(inversions), 'inverter')} ({inversions[0]} first), so it is inverted")

    def check_flop_chain_in(self, flop):
        # scan in from another flop or a scan_in port
        inversions = []
        stop, passed, last = self.trace_back(
            self.layout.net_of.get((flop, "SI")),
            lambda owner, pin, master: self.chain_pass(owner, master, inversions),
            lambda owner, pin: self.chain_source(owner, pin, flop))
        source = stop and (f"port {stop[1]}" if stop[0] == "PIN" else f"{stop[0]} {stop[1]}")
        if stop is None:
            self.fail("connection", f"SI of {flop} is not driven by a scan flop or a scan_in port; "
                      f"it stops at {last}")
        elif len(inversions) % 2:
            self.fail("connection", f"SI of {flop} comes from {source} through "
                      f"{plural(len(inversions), 'inverter')} ({inversions[0]} first), so the chain's polarity flips")

    def check_flop_chain_out(self, flop):
        # scan out to another flop or a scan_out port
        targets = self.chain_targets(self.layout.net_of.get((flop, "QN")), flop)
        if not targets:
            self.fail("connection", f"QN of {flop} reaches no scan flop SI and no scan_out port")
        elif all(len(inverters) % 2 for _, inverters in targets):
            target, inverters = targets[0]
            self.fail("connection", f"QN of {flop} reaches {target} through "
                      f"{plural(len(inverters), 'inverter')} ({inverters[0]} first), so the chain's polarity flips")

    def tree_pass(self, owner, master, inversions):
        if master is None:
            return None
        if INVERTER.match(master):
            inversions.append(owner)
        elif not BUFFER.match(master):
            return None
        return self.single_input(owner)

    def chain_pass(self, owner, master, inversions):
        if master is None:
            return None
        if LATCH.match(master):
            return "D"
        return self.tree_pass(owner, master, inversions)

    def chain_source(self, owner, pin, flop):
        if owner == "PIN":
            return bool(SCAN_IN.match(pin))
        master = self.layout.cells[owner].master
        return owner != flop and pin == "QN" and bool(SCAN_FLOP.match(master))

    def chain_targets(self, net, flop):
        """Scan inputs and scan_out ports below a net, each with the inverters on its way."""
        found, stack, seen = [], [(net, [])], set()
        while stack:
            current, inverters = stack.pop()
            if current is None or current in seen or len(seen) > TRACE_LIMIT:
                continue
            seen.add(current)
            for owner, pin in self.loads(current):
                if owner == "PIN":
                    if SCAN_OUT.match(pin):
                        found.append((f"port {pin}", inverters))
                    continue
                master = self.layout.cells[owner].master
                output = self.library.outputs(master)[:1]
                if pin == "SI" and SCAN_FLOP.match(master) and owner != flop:
                    found.append((f"{owner} SI", inverters))
                elif LATCH.match(master) and pin == "D" and output:
                    stack.append((self.layout.net_of.get((owner, output[0])), inverters))
                elif BUFFER.match(master) and self.single_input(owner) == pin and output:
                    stack.append((self.layout.net_of.get((owner, output[0])), inverters))
                elif INVERTER.match(master) and self.single_input(owner) == pin and output:
                    stack.append((self.layout.net_of.get((owner, output[0])), inverters + [owner]))
        return found

    # Placement status

    def check_placement(self, spares):
        statuses = Counter(self.layout.cells[name].status or "none"
                           for cells in spares.values() for name in cells.values())
        print("check_spares: placement status of the spares: "
              + (", ".join(f"{count} {status}" for status, count in sorted(statuses.items())) or "no spares"))
        for cluster in sorted(spares):
            for name in sorted(spares[cluster].values()):
                status = self.layout.cells[name].status
                if status != "FIXED":
                    self.fail("placement", f"{name} is {status or 'without a status'}, not FIXED")

    # Reach of the clusters

    def centre(self, cell):
        width, height = self.library.sizes[cell.master]
        if cell.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.layout.micron(cell.x) + width / 2, self.layout.micron(cell.y) + height / 2

    def check_reach(self, spares):
        reach = float(self.plan["spare_reach"])
        plan = self.plan["spare_clusters"]
        print(f"check_spares: cluster centres, reach {reach:.1f} um")
        centres = []
        offsets, spreads = [], []
        for cluster in sorted(spares):
            points = [self.centre(self.layout.cells[name]) for name in spares[cluster].values()
                      if self.layout.cells[name].x is not None]
            if not points:
                continue
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            spread = max(math.hypot(px - x, py - y) for px, py in points)
            offset = math.hypot(x - plan[cluster][1], y - plan[cluster][2]) if cluster < len(plan) else float("nan")
            centres.append((cluster, x, y))
            offsets.append(offset)
            spreads.append(spread)
            print(f"  c{cluster:02d} centre ({x:8.2f}, {y:8.2f}) um, {offset:5.2f} um off plan, "
                  f"cells within {spread:5.2f} um")
        if not centres:
            self.fail("reach", "no spare cluster has a placed cell")
            return
        print(f"check_spares: centres up to {max(offsets):.2f} um off plan, cells up to {max(spreads):.2f} um "
              "from their centre")
        for (cluster, _, _), offset in zip(centres, offsets):
            if not offset <= OFF_PLAN_LIMIT:
                self.fail("reach", f"cluster c{cluster:02d} stands {offset:.2f} um off its planned centre, "
                          f"over {OFF_PLAN_LIMIT:.1f} um")
        if self.edits is not None:
            centres = self.unused_centres(spares, centres)
            if not centres:
                self.fail("reach", "no spare cluster keeps an unused gate or flop after the edits")
                return

        worst = (-1.0, None, None)
        distances = []
        unplaced = []
        for name, cell in self.layout.cells.items():
            if not self.library.is_standard(cell.master):
                continue
            if cell.x is None:
                unplaced.append(name)
                continue
            x, y = self.centre(cell)
            distance, cluster = min((math.hypot(x - cx, y - cy), index) for index, cx, cy in centres)
            distances.append(distance)
            if distance > worst[0]:
                worst = (distance, name, cluster)
        if unplaced:
            self.fail("reach", f"{plural(len(unplaced), 'standard cell')} without a place, first {unplaced[0]}")
        if not distances:
            self.fail("reach", "no placed standard cell")
            return

        distance, name, cluster = worst
        print(f"check_spares: {len(distances)} standard cells, worst {name} "
              f"({self.layout.cells[name].master}) {distance:.2f} um from c{cluster:02d}"
              + (", over the unused spares" if self.edits is not None else ""))
        step = reach / HISTOGRAM_BINS
        counts = [0] * (HISTOGRAM_BINS + 1)
        for value in distances:
            counts[min(int(value / step), HISTOGRAM_BINS) if value <= reach else HISTOGRAM_BINS] += 1
        widest = max(counts)
        for index, count in enumerate(counts):
            label = (f"{index * step:5.1f} to {(index + 1) * step:5.1f} um" if index < HISTOGRAM_BINS
                     else f"over {reach:5.1f} um    ")
            bar = "#" * (round(40 * count / widest) if widest else 0)
            print(f"  {label} {count:8d}  {bar}")
        if distance > reach:
            beyond = counts[HISTOGRAM_BINS]
            self.fail("reach", f"{plural(beyond, 'standard cell')} beyond the {reach:.1f} um reach, worst {name} "
                      f"at {distance:.2f} um")

    def unused_centres(self, spares, centres):
        """Centres of the clusters over their cells that the edits leave unused."""
        print("check_spares: reach over the spares that the edits leave unused")
        kept = []
        for cluster, x, y in centres:
            if not self.used.get(cluster):
                kept.append((cluster, x, y))
                continue
            unused = {role: name for role, name in spares[cluster].items() if name not in self.used[cluster]}
            points = [self.centre(self.layout.cells[name]) for name in unused.values()
                      if self.layout.cells[name].x is not None]
            if not points or all(TIE_ROLE.match(role) for role in unused):
                print(f"  c{cluster:02d} keeps no unused gate or flop and leaves the reach")
                continue
            ux = sum(point[0] for point in points) / len(points)
            uy = sum(point[1] for point in points) / len(points)
            kept.append((cluster, ux, uy))
            print(f"  c{cluster:02d} centre ({ux:8.2f}, {uy:8.2f}) um over its {len(unused)} unused cells, "
                  f"{math.hypot(ux - x, uy - y):5.2f} um from its centre as placed")
        print(f"  {plural(len(kept), 'cluster')} of {len(centres)} in the reach")
        return kept


    # Replicated registers, each matched to a spare flop of its own within reach

    def check_replicas(self, pattern, reach):
        expression = re.compile(pattern)
        registers = sorted(name for name in self.layout.cells if expression.fullmatch(name))
        used = set().union(*self.used.values())
        flops = [name for name in self.layout.cells if SPARE_FLOP_NAME.fullmatch(name) and name not in used]
        print(f"check_spares: {len(registers)} registers match {pattern}, {len(flops)} spare flops"
              + (" that the edits leave unused" if self.edits is not None else ""))
        if not registers:
            self.fail("replicas", f"no register matches {pattern}")
            return
        points = {name: self.centre(self.layout.cells[name]) for name in registers + flops}
        near = {register: [flop for flop in flops
                           if math.dist(points[register], points[flop]) <= reach] for register in registers}
        owner = {}

        def assign(register, seen):
            for flop in near[register]:
                if flop in seen:
                    continue
                seen.add(flop)
                if flop not in owner or assign(owner[flop], seen):
                    owner[flop] = register
                    return True
            return False

        matched = sum(assign(register, set()) for register in registers)
        mine = {register: flop for flop, register in owner.items()}
        for register in registers:
            flop = mine.get(register)
            text = f"{flop}, {math.dist(points[register], points[flop]):.2f} um" if flop else "none"
            print(f"  {register}: {plural(len(near[register]), 'spare flop')} within {reach:.1f} um, own spare {text}")
        if matched < len(registers):
            self.fail("replicas", f"{len(registers) - matched} of {len(registers)} registers matching {pattern} "
                      f"find no spare flop of their own within {reach:.1f} um")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def mix_name(entry, level):
    """A cluster's mix: the fourth field of its floorplan entry, or the level's own where there is none."""
    return entry[3] if len(entry) > 3 else level


def read_mix(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read the spare mix {path}: {error.strerror}")
    gates = dict(re.findall(r"set\s+::ipe_spare_gates\((\w+)\)\s+\{([^}]*)\}", text))
    ties = {name: int(count) for name, count in re.findall(r"set\s+::ipe_spare_ties\((\w+)\)\s+(\d+)", text)}
    flops = {name: int(count) for name, count in re.findall(r"set\s+::ipe_spare_flops\((\w+)\)\s+(\d+)", text)}
    flop = re.search(r"set\s+::ipe_spare_flop_master\s+(\S+)", text)
    tie = re.search(r"set\s+::ipe_spare_tie_master\s+(\S+)", text)
    if not (flop and tie):
        raise Unreadable(f"{path} sets no spare flop or tie master")
    mix = {"gates": {}, "ties": {}, "flops": {}, "flop": flop.group(1), "tie": tie.group(1)}
    for name in names:
        if name not in gates or name not in ties:
            raise Unreadable(f"{path} sets no spare gates or ties for mix {name}")
        words = gates[name].split()
        if not words or len(words) % 3 or not all(word.isdigit() for word in words[2::3]):
            raise Unreadable(f"{path}: the gates of mix {name} are not triples of kind, master and count")
        mix["gates"][name] = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
        mix["ties"][name] = ties[name]

        # Take one flop a cluster where the file sets no flop counts at all
        if name not in flops and flops:
            raise Unreadable(f"{path} sets no spare flop count for mix {name}")
        mix["flops"][name] = flops.get(name, 1)
    return mix


def read_plan(path, level):
    try:
        plan = json.load(open(path))
    except OSError as error:
        raise Unreadable(f"cannot read the floorplan {path}: {error.strerror}")
    except ValueError as error:
        raise Unreadable(f"cannot parse the floorplan {path}: {error}")
    for key in ("level", "spare_reach", "spare_clusters"):
        if key not in plan:
            raise Unreadable(f"floorplan {path} has no {key}")
    if plan["level"] != level:
        raise Unreadable(f"floorplan {path} is of {plan['level']}, not {level}")
    clusters = plan["spare_clusters"]
    if not clusters or not all(len(entry) in (3, 4) for entry in clusters):
        raise Unreadable(f"floorplan {path} lists no spare clusters as [region, x, y] or [region, x, y, mix]")
    return plan


def main():
    parser = argparse.ArgumentParser(description="Check a level's spare cells in its final layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--level", choices=sorted(CLOCK_ROOTS), required=True)
    parser.add_argument("--replicas", metavar="REGEX",
                        help="registers of a replicated unit, each to be matched to a spare flop of its own")
    parser.add_argument("--edits", metavar="FILE",
                        help="edit file of a metal-only change that the DEF carries")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.floorplan, arguments.level)
        names = sorted({mix_name(entry, arguments.level) for entry in plan["spare_clusters"]})
        mix = read_mix(arguments.mix, names)
        print(f"check_spares: {arguments.level}, {len(plan['spare_clusters'])} clusters planned", flush=True)
        for name in names:
            gates = sum(count for _, _, count in mix["gates"][name])
            print(f"  mix {name}: {gates} gates, {plural(mix['ties'][name], 'tie')}, "
                  f"{plural(mix['flops'][name], 'flop')}")
        library = Library(arguments.lef)
        print(f"check_spares: {len(library.classes)} masters from {plural(len(arguments.lef), 'LEF file')}",
              flush=True)
        print(f"check_spares: reading {arguments.layout}", flush=True)
        layout = Layout(arguments.layout, library)
        if layout.design != arguments.level:
            raise Unreadable(f"DEF {arguments.layout} is of design {layout.design}, not {arguments.level}")
        print(f"check_spares: {len(layout.cells)} components, {len(layout.nets)} nets, {len(layout.ports)} pins",
              flush=True)
        masters = {mix["flop"], mix["tie"]} | {master for gates in mix["gates"].values() for _, master, _ in gates}
        for master in sorted(masters):
            if master not in library.classes:
                raise Unreadable(f"spare master {master} is in no LEF")
        edits = None
        if arguments.edits:
            print(f"check_spares: reading edit file {arguments.edits}", flush=True)
            edits = Edits(arguments.edits, arguments.level)
            edits.bind(layout, library)
    except Unreadable as error:
        print(f"FAIL: {error}")
        print(f"check_spares: FAIL {arguments.level}, input not read: {error}")
        sys.exit(1)

    # Count a crash as a failure, with its trace
    checker = Checker(layout, library, plan, mix, arguments.level, edits)
    try:
        spares = checker.census()
        if edits:
            checker.find_used(spares)
            checker.check_edits(spares)
        checker.check_mix(spares)
        checker.check_connections(spares)
        checker.check_placement(spares)
        checker.check_reach(spares)
        if arguments.replicas:
            checker.check_replicas(arguments.replicas, float(plan["spare_reach"]))
    except Exception as error:
        traceback.print_exc()
        print(f"check_spares: FAIL {arguments.level}, the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)

    if checker.faults:
        kinds = Counter(kind for kind, _ in checker.faults)
        first = {}
        for kind, message in checker.faults:
            first.setdefault(kind, message)
        reasons = "; ".join(f"{kind} ({kinds[kind]}): {first[kind]}" for kind in kinds)
        print(f"check_spares: FAIL {arguments.level}, {plural(len(checker.faults), 'fault')}, {reasons}")
        sys.exit(1)
    total = sum(len(cells) for cells in spares.values())
    if edits:
        used = sum(len(names) for names in checker.used.values())
        clusters = " ".join(f"c{cluster:02d}" for cluster in sorted(checker.used)) or "no cluster"
        print(f"check_spares: PASS {arguments.level}, {total} spares in {len(spares)} clusters, {used} of them used "
              f"by the edits ({clusters}) and connected as the file says, the others connected as planned, "
              "all fixed, the unused within reach")
        return
    print(f"check_spares: PASS {arguments.level}, {total} spares in "
          f"{len(spares)} clusters, connected, fixed and within reach")


if __name__ == "__main__":
    main()
