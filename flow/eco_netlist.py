"""Gate netlists as the layout writes them, with the kit's cell functions, for
functional ECOs: parsing, bit-parallel simulation from named sources, and a
comparison of two netlists register by register."""
import gzip
import hashlib
import random
import re
from collections import defaultdict
from pathlib import Path

WIDTH = 1024
MASK = (1 << WIDTH) - 1

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def liberty_cells(platform_dir, macros=()):
    """Pin directions and output functions of the kit's cells at SS."""
    cells = {}
    files = sorted(Path(platform_dir, "lib", "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    files += [Path(platform_dir, "lib", "NLDM", f"{macro}.lib") for macro in macros]
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth, end = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[match.end():end]
            pins = {}
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body[bus.end():bus.end() + 500])
                pins[bus.group(1)] = (direction.group(1) if direction else None, None)
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 3000].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.cells = cells
        self.instances = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    pins[pin] = net
            self.instances[name] = [master, pins]
        self.inputs, self.outputs = [], []
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.index()

    def direction(self, master, pin):
        pins = self.cells.get(master, {})
        return pins.get(pin, pins.get(pin.split("[")[0], (None, None)))[0]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def combinational(self, master, pin):
        function = self.cells.get(master, {}).get(pin, (None, None))[1]
        if function is None or master.startswith("ICG"):
            return None
        if re.search(r"\bI?Q|CLK", function):
            return None
        return function

    def register(self, prefix):
        """The instance of a register, from its name without the mapping suffix."""
        found = [name for name in self.instances
                 if name.lstrip("\\").split("$")[0] == prefix and self.instances[name][0].startswith("SDF")]
        if len(found) != 1:
            raise SystemExit(f"register {prefix}: {len(found)} instances")
        return found[0]

    # editing
    def add(self, name, master, pins):
        if name in self.instances:
            raise SystemExit(f"instance {name} exists")
        self.instances[name] = [master, dict(pins)]

    def connect(self, instance, pin, net):
        self.instances[instance][1][pin] = net

    def remove(self, name):
        del self.instances[name]


def _compile(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v['{match.group(1)}']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return compile(expression, function, "eval")


class Simulation:
    """Values of every net over WIDTH random patterns. A source (a port, or
    the output of a register, latch, macro or clock gate) takes a value from
    its name alone, so that two netlists see the same patterns."""

    def __init__(self, netlist, seed=1, fixed=None, patterns=None):
        self.netlist = netlist
        self.seed = seed
        self.fixed = dict(fixed or {})
        self.patterns = patterns or {}
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.compiled = {}

    def source_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return net
        name, pin = driver
        # the mapping suffix may differ between two syntheses of one register
        return f"{name.lstrip(chr(92)).split('$')[0]}/{pin}"

    def source(self, key):
        if key in self.fixed:
            return self.fixed[key]
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        value = random.Random(digest).getrandbits(WIDTH)
        self.fixed[key] = value
        return value

    def value(self, net):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            function = None
            if driver is not None:
                name, pin = driver
                master, pins = self.netlist.instances[name]
                function = self.netlist.combinational(master, pin)
            if function is None:
                values[current] = self.source(self.source_key(current))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if self.netlist.direction(master, p) == "input"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.get(function) or self.compiled.setdefault(function, _compile(function))
            v = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(code, {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return values[net]

    def register_value(self, prefix):
        """The register's Q over the patterns (the kit's scan flops give QN)."""
        name = self.netlist.register(prefix)
        return MASK ^ self.value(self.netlist.instances[name][1]["QN"])

    def vector(self, prefix, width):
        return [self.register_value(f"{prefix}[{bit}]") for bit in range(width)]


def pattern_values(choices, width, seed):
    """Bit-sliced values of a register or port drawn from a short list, so that
    decodes of rare addresses are exercised."""
    generator = random.Random(seed)
    drawn = [generator.choice(choices) for _ in range(WIDTH)]
    return [sum(1 << position for position, value in enumerate(drawn) if value >> bit & 1) for bit in range(width)]


def greater_equal(a, b):
    greater, equal = 0, MASK
    for bit in reversed(range(len(a))):
        greater |= equal & a[bit] & (MASK ^ b[bit])
        equal &= MASK ^ (a[bit] ^ b[bit])
    return greater | equal


def compare(candidate, golden, fixed, seeds, ignore_pins=("SI", "SE", "CLK")):
    """Every register, clock gate and macro input and every output port of
    the golden netlist against the candidate's, over the same patterns."""
    differences = []
    compared = 0
    for seed in seeds:
        left = Simulation(candidate, seed, fixed(seed))
        right = Simulation(golden, seed, fixed(seed))
        sinks = []
        for name, (master, pins) in golden.instances.items():
            outputs = [p for p in pins if golden.direction(master, p) == "output"]
            if outputs and all(golden.combinational(master, p) is not None for p in outputs):
                continue
            for pin, net in pins.items():
                if golden.direction(master, pin) == "input" and pin not in ignore_pins:
                    sinks.append((name, pin, net))
        for name, pin, net in sinks:
            if name not in candidate.instances:
                differences.append(f"{name} missing from the candidate")
                continue
            other = candidate.instances[name][1].get(pin)
            compared += 1
            if left.value(other) != right.value(net):
                differences.append(f"{name}/{pin} differs (seed {seed})")
        for port in golden.outputs:
            if port.startswith("scan_out"):
                continue
            compared += 1
            if left.value(port) != right.value(port):
                differences.append(f"output {port} differs (seed {seed})")
    return compared, sorted(set(differences))
