"""LEF and DEF reading and scan chain tracing for the project's check scripts."""

import glob
import os
import re

SCAN_IN = "test_scan_in[{}]"
SCAN_OUT = "test_scan_out[{}]"
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
LATCHES = re.compile(r"^(DLL|DHL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF file {path}")
        master = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.cell_class = words[1]
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.directions[pin] = ""
            elif key == "DIRECTION" and pin:
                master.directions[pin] = words[1]
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


def kit_lefs(kit):
    return sorted(glob.glob(os.path.join(kit, "lef", "*.lef")))


def unescape(name):
    return name.replace("\\", "")


def section_statements(tokens, start, end):
    statement = []
    for token in tokens[start:end]:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


class Design:
    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError(f"no DEF file {path}")
        self.path = path
        self.components = {}
        self.status = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.rows = []
        self.dbu = 1000.0
        self.die = None
        self.name = ""
        self.read(path)
        self.net_of = {}
        self.port_net = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(inst, pin)] = net

    def read(self, path):
        tokens = open(path).read().replace(";", " ; ").split()
        sections = {}
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("COMPONENTS", "PINS", "NETS") and tokens[index - 1] != "END":
                close = tokens.index("END", index)
                while tokens[close + 1] != token:
                    close = tokens.index("END", close + 1)
                sections[token] = (tokens.index(";", index) + 1, close)
                index = close + 2
                continue
            if token == "DESIGN" and not self.name:
                self.name = tokens[index + 1]
            elif token == "UNITS" and tokens[index + 1] == "DISTANCE":
                self.dbu = float(tokens[index + 3])
            elif token == "DIEAREA":
                self.die = [float(tokens[index + n]) / self.dbu for n in (2, 3, 6, 7)]
            elif token == "ROW":
                x, y = float(tokens[index + 3]), float(tokens[index + 4])
                count_x = int(tokens[index + 7])
                step_x = float(tokens[index + 11])
                self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
            index += 1
        for key in ("COMPONENTS", "PINS", "NETS"):
            if key not in sections:
                raise CheckError(f"{path} has no {key} section")

        for words in section_statements(tokens, *sections["COMPONENTS"]):
            placed = None
            status = "UNPLACED"
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    placed = (float(words[position + 2]) / self.dbu, float(words[position + 3]) / self.dbu,
                              words[position + 5])
                    status = word
            self.components[unescape(words[1])] = (words[2], placed)
            self.status[unescape(words[1])] = status

        for words in section_statements(tokens, *sections["PINS"]):
            direction = ""
            for position, word in enumerate(words):
                if word == "DIRECTION":
                    direction = words[position + 1]
            self.pins[unescape(words[1])] = direction

        for words in section_statements(tokens, *sections["NETS"]):
            connections = []
            position = 2
            while position < len(words) and words[position] != "+":
                if words[position] == "(":
                    connections.append((unescape(words[position + 1]), unescape(words[position + 2])))
                    position += 4
                else:
                    position += 1
            self.nets[unescape(words[1])] = connections
            while position < len(words) - 2:
                if words[position + 1] == "USE":
                    self.net_use[unescape(words[1])] = words[position + 2]
                    break
                try:
                    position = words.index("+", position + 1)
                except ValueError:
                    break


class Chain:
    def __init__(self, number):
        self.number = number
        self.cells = []
        self.latches = []
        self.elements = []
        self.inversions = 0

    @property
    def length(self):
        return len(self.cells)


class ChainTracer:
    # a hardened block's chains are traced in the block's own DEF. Every scan
    # cell inverts, because QN is its only output

    def __init__(self, design, masters, blocks=None):
        self.design = design
        self.masters = masters
        self.blocks = blocks or {}
        self.block_chains = {}

    def direction(self, inst, pin):
        master = self.design.components[inst][0]
        if master in self.blocks:
            return self.blocks[master].pins.get(pin, "")
        if master not in self.masters:
            raise CheckError(f"no LEF for {master} ({inst})")
        return self.masters[master].directions.get(pin, "")

    def output_net(self, inst):
        master = self.design.components[inst][0]
        for pin, direction in self.masters[master].directions.items():
            if direction == "OUTPUT" and (inst, pin) in self.design.net_of:
                return self.design.net_of[(inst, pin)]
        raise CheckError(f"{inst} ({master}) drives no net")

    def block_chain(self, master, number):
        key = (master, number)
        if key not in self.block_chains:
            tracer = ChainTracer(self.blocks[master], self.masters)
            self.block_chains[key] = tracer.trace(number, number)
        return self.block_chains[key]

    def trace(self, number, port_number=None):
        port_number = number if port_number is None else port_number
        chain = Chain(number)
        scan_in = SCAN_IN.format(port_number)
        scan_out = SCAN_OUT.format(port_number)
        if scan_in not in self.design.port_net:
            raise CheckError(f"{self.design.name}: port {scan_in} drives nothing")
        net = self.design.port_net[scan_in]
        visited = set()
        while True:
            steps = self.next_elements(net, scan_out)
            if len(steps) != 1:
                where = ", ".join(f"{inst}/{pin}" for inst, pin, _ in steps) or "no scan input"
                raise CheckError(f"{self.design.name}: chain {number} reaches {where} from net {net} "
                                 f"after {chain.length} cells")
            inst, pin, inversions = steps[0]
            chain.inversions += inversions
            if inst == "PIN":
                return chain
            if inst in visited:
                raise CheckError(f"{self.design.name}: chain {number} loops at {inst}")
            visited.add(inst)
            master = self.design.components[inst][0]
            if master in self.blocks:
                inner = self.block_chain(master, int(re.fullmatch(r"test_scan_in\[(\d+)\]", pin).group(1)))
                chain.cells.extend(f"{inst}/{cell}" for cell in inner.cells)
                chain.latches.extend(f"{inst}/{cell}" for cell in inner.latches)
                chain.elements.extend(f"{inst}/{cell}" for cell in inner.elements)
                chain.inversions += inner.inversions
                net = self.design.net_of.get((inst, SCAN_OUT.format(inner.number)))
                if net is None:
                    raise CheckError(f"{inst}: {SCAN_OUT.format(inner.number)} is not connected")
                continue
            if pin == "SI":
                chain.cells.append(inst)
                chain.inversions += 1
            else:
                chain.latches.append(inst)
            chain.elements.append(inst)
            net = self.output_net(inst)

    def next_elements(self, net, scan_out):
        """Chain elements that a net reaches through buffers and inverters,
        each with the number of inverters on its way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.nets.get(current, []):
                if inst == "PIN":
                    if pin == scan_out:
                        found.append((inst, pin, inversions))
                    continue
                if self.direction(inst, pin) != "INPUT":
                    continue
                master = self.design.components[inst][0]
                if master in self.blocks:
                    if pin.startswith("test_scan_in["):
                        found.append((inst, pin, inversions))
                elif pin == "SI" or (pin == "D" and LATCHES.match(master)):
                    found.append((inst, pin, inversions))
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    pending.append((self.output_net(inst), inversions + bool(INVERTERS.match(master))))
        return found


def scan_cells(design, masters):
    return {name for name, (master, _) in design.components.items()
            if master in masters and "SI" in masters[master].directions}
