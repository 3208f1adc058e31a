import argparse
import collections
import contextlib
import json
import os
import re
import shutil
import subprocess
import sys

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]
CLOCK_ROOTS = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "CLKDIVF": ("CDIVX",), "OSCG": ("OSC",),
               "TRELLIS_IO": ("O",)}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
                 "DCSC": ("CLK0", "DCSOUT")}
IO_REGISTER = (0.5, 0.1, 0.0)                   # nextpnr's IOLOGIC clock-to-out, setup and hold


class TimingError(Exception):
    pass


def ram_half(port):
    # the port's last letter before its index names the half of the block RAM
    return "CLKA" if port.rstrip("0123456789")[-1] == "A" else "CLKB"


def database_path():
    # the Trellis database that nextpnr's device data was made from
    prefix = os.path.dirname(os.path.dirname(os.path.realpath(shutil.which("ecppack") or "/usr/local/bin/ecppack")))
    path = os.environ.get("TRELLIS_DB", os.path.join(prefix, "share", "trellis", "database"))
    path = os.path.join(path, "ECP5", "timing", "speed_8", "cells.json")
    if not os.path.exists(path):
        raise TimingError("no Trellis timing database at " + path)
    return path


def extract_delays(routed, out, out_of_context=False):
    env = dict(os.environ, ROUTED_DELAYS=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "routed_delays.py")
    command = ["nextpnr-ecp5"] + DEVICE + (["--out-of-context"] if out_of_context else []) + \
        ["--json", routed, "--run", script, "-q", "-l", out + ".log"]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        raise TimingError("nextpnr could not read the routed delays of %s (see %s.log)" % (routed, out))


class CellTiming:
    """Cell arcs, clock-to-out, setup and hold as nextpnr-ecp5 takes them from the database."""

    def __init__(self, path):
        raw = json.load(open(path))
        self.paths = {}
        self.checks = {}
        for kind, entries in raw.items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    low = min(entry["rising"][0], entry["falling"][0]) / 1000.0
                    high = max(entry["rising"][2], entry["falling"][2]) / 1000.0
                    self.paths.setdefault((kind, entry["from_pin"], entry["to_pin"]), (low, high))
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    self.checks.setdefault((kind, entry["clock"][1], entry["pin"]),
                                           (entry["setup"][2] / 1000.0, entry["hold"][2] / 1000.0))

    def path(self, kind, source, target):
        return self.paths.get((kind, source, target))

    def check(self, kind, clock, pin):
        if (kind, clock, pin) not in self.checks:
            raise TimingError("no setup and hold for %s %s in the database" % (kind, pin))
        return self.checks[(kind, clock, pin)]


class Design:
    def __init__(self, routed, delays, periods=None):
        netlist = json.load(open(routed))
        modules = list(netlist["modules"].values())
        module = ([m for m in modules if m.get("attributes", {}).get("top")] or modules)[0]
        self.cells = module["cells"]
        self.timing = CellTiming(database_path())
        extracted = json.load(open(delays))
        self.route = {tuple(key.split("\t")): tuple(value) for key, value in extracted["arcs"].items()}
        self.unwalked = set(tuple(key.split("\t")) for key in extracted["unwalked"])

        # NETS
        self.driver = {}
        self.users = collections.defaultdict(list)
        self.net_of = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    self.net_of[(name, port)] = bit
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))
        self.names = {}
        for name, net in module["netnames"].items():
            hidden = name.startswith("$") or net.get("hide_name")
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or (self.names[bit][1] and not hidden)):
                    self.names[bit] = (name, hidden)
        self.names = {bit: value[0] for bit, value in self.names.items()}
        self.periods = periods or {}
        self.clocks = {}
        self.classes = {}
        self.gated = set()
        self.root_bits = {}

    # CONNECTIONS
    def connected(self, cell, port):
        return (cell, port) in self.net_of

    def route_delay(self, cell, port):
        if (cell, port) not in self.route:
            bit = self.net_of.get((cell, port))
            if bit is None or bit not in self.driver:
                return (0.0, 0.0)
            raise TimingError("no routed delay for %s.%s, is the design routed?" % (cell, port))
        return self.route[(cell, port)]

    # TIMING CLASSES
    def port_class(self, name, port):
        # ("clock",), ("in",), ("out",), ("reg_in", clock), ("reg_out", clock), ("start",), ("end",), ("ignore",)
        key = (name, port)
        if key in self.classes:
            return self.classes[key]
        cell = self.cells[name]
        kind = cell["type"]
        output = cell["port_directions"][port] == "output"
        result = ("ignore",)
        if kind == "TRELLIS_COMB":
            if port == "WCK":
                result = ("clock",)
            elif port in ("A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"):
                result = ("in",)
            elif port == "F" and not any(self.connected(name, p) for p in ("A", "B", "C", "D", "FCI")):
                result = ("ignore",)
            elif port in ("F", "FCO", "OFX"):
                result = ("out",)
            elif port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                result = ("reg_in", "WCK")
        elif kind == "TRELLIS_FF":
            if port == "CLK":
                result = ("clock",)
            elif port in ("DI", "CE", "LSR") or (port == "M" and not self.connected(name, "DI")):
                result = ("reg_in", "CLK")
            elif port == "Q":
                result = ("reg_out", "CLK")
        elif kind == "TRELLIS_RAMW":
            result = ("out",) if output else ("in",)
        elif kind == "TRELLIS_IO":
            result = ("start",) if port == "O" else ("end",) if port in ("I", "T") else ("ignore",)
        elif kind in ("DCCA", "DCSC", "TRELLIS_ECLKBUF"):
            result = ("out",) if output else ("in",)
        elif kind == "ECLKSYNCB":
            result = ("end",) if port == "STOP" else ("out",) if output else ("in",)
        elif kind == "DP16KD":
            if port in ("CLKA", "CLKB"):
                result = ("clock",)
            else:
                result = ("reg_out" if output else "reg_in", self.ram_clock(name, port))
        elif kind == "MULT18X18D":
            if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
                result = ("clock",)
            elif any(self.connected(name, p) for p in ("CLK0", "CLK1", "CLK2", "CLK3")):
                raise TimingError("registered multiplier %s is not modelled" % name)
            elif re.match(r"(A|B)\d", port) or port in ("SIGNEDA", "SIGNEDB"):
                result = ("in",)
            elif re.match(r"P\d", port):
                result = ("out",)
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            if port in ("CLK", "ECLK"):
                result = ("clock",)
            elif port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                result = ("ignore",)
            else:
                result = ("reg_out" if output else "reg_in", "CLK")
        elif kind in ("DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG"):
            result = ("start",) if output else ("end",)
        elif kind == "CLKDIVF":
            result = ("clock",) if port == "CLKI" else ("end",) if port in ("RST", "ALIGNWD") else ("ignore",)
        elif kind in ("EHXPLLL", "OSCG"):
            result = ("ignore",)
        else:
            raise TimingError("cell type %s of %s is not modelled" % (kind, name))
        if result[0] in ("reg_in", "reg_out") and not self.connected(name, result[1]):
            result = ("ignore",)
        self.classes[key] = result
        return result

    def ram_clock(self, name, port):
        params = self.cells[name]["parameters"]
        half = ram_half(port)
        if int(params.get("DATA_WIDTH_A", "0"), 2) == 36 or int(params.get("DATA_WIDTH_B", "0"), 2) == 36:
            output = self.cells[name]["port_directions"][port] == "output"
            read = output or port in ("OCEB", "CEB") or re.match(r"ADB([5-9]|1[0-3])$", port)
            return "CLKB" if read else "CLKA"
        return half

    def ram_kind(self, name):
        params = self.cells[name]["parameters"]
        return "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (params.get("REGMODE_A", "NOREG"), params.get("REGMODE_B", "NOREG"))

    def comb_kind(self, name):
        cell = self.cells[name]
        if cell["parameters"].get("MODE") != "CCU2":
            return "SLOGICB", "0"
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        return "SCCU2C", "1" if bel.endswith("1") else "0"

    def cell_delay(self, name, source, target):
        """(min, max) from input port to output port, or None where nextpnr has no arc."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            table, index = self.comb_kind(name)
            # The slice's carry-through delay sits on the lower half, so the
            # upper half's carry input starts that much later.
            if table == "SCCU2C" and index == "1" and source == "FCI":
                through = self.timing.path("SCCU2C", "FCI", "FCO")
                if target == "FCO":
                    return (0.0, 0.0)
                full = self.timing.path("SCCU2C", "FCI", "F1")
                return (full[0] - through[0], full[1] - through[1])
            pin = {"F": "F" + index, "FCO": "FCO", "OFX": "OFX" + index}.get(target)
            source_pin = source if source in ("FCI", "FXA", "FXB", "F1") else source + index
            if table == "SLOGICB" and source in ("FXA", "FXB"):
                pin = "OFX1"
            return self.timing.path(table, source_pin, pin) if pin else None
        if kind == "TRELLIS_RAMW":
            pairs = {("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"), ("C0", "WADO2"),
                     ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")}
            return (0.0, 0.0) if (source, target) in pairs else None
        if kind in ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "DCSC"):
            return (0.0, 0.0)
        if kind == "MULT18X18D":
            return self.timing.path("MULT18X18D:REGS=NONE", source.rstrip("0123456789") if source[0] in "AB" and
                                    source[1:2].isdigit() else source, "P")
        return None

    def clock_to_out(self, name, port):
        kind = self.cells[name]["type"]
        if kind == "TRELLIS_FF":
            return self.timing.path("SLOGICB", "CLK", "Q0")
        if kind == "DP16KD":
            return self.timing.path(self.ram_kind(name), ram_half(port), port)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return (IO_REGISTER[0], IO_REGISTER[0])
        raise TimingError("no clock-to-out for %s.%s" % (name, port))

    def setup_hold(self, name, port):
        kind = self.cells[name]["type"]
        if kind == "TRELLIS_FF":
            return self.timing.check("SLOGICB", "CLK", {"DI": "DI0", "M": "M0"}.get(port, port))
        if kind == "TRELLIS_COMB":
            return self.timing.check("SDPRAME", "WCK", "WD0" if port == "WD" else port)
        if kind == "DP16KD":
            return self.timing.check(self.ram_kind(name), ram_half(port), port)
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return (IO_REGISTER[1], IO_REGISTER[2])
        raise TimingError("no setup and hold for %s.%s" % (name, port))

    def inverted_clock(self, name, clock_port):
        params = self.cells[name]["parameters"]
        mux = {"CLK": "CLKMUX", "WCK": "WCKMUX", "CLKA": "CLKAMUX", "CLKB": "CLKBMUX"}.get(clock_port, "")
        return params.get(mux, "") == "INV"

    # CLOCKS
    def clock(self, name, port):
        """Root net, edge and (min, max) arrival of the clock at a clock pin."""
        key = (name, port)
        if key in self.clocks:
            return self.clocks[key]
        delay_low, delay_high = self.clock_route(name, port)
        cursor = (name, port)
        falling = self.inverted_clock(name, port)
        gated = False
        for _ in range(64):
            bit = self.net_of.get(cursor)
            if bit is None:
                raise TimingError("clock pin %s.%s is not connected" % cursor)
            if bit not in self.driver:
                root = self.names.get(bit, str(bit))
                break
            source, source_port = self.driver[bit]
            kind = self.cells[source]["type"]
            if source_port in CLOCK_ROOTS.get(kind, ()):
                root = self.names.get(bit, str(bit))
                break
            if kind in CLOCK_BUFFERS and source_port == CLOCK_BUFFERS[kind][1]:
                through = CLOCK_BUFFERS[kind][0]
            elif kind == "TRELLIS_COMB":
                inputs = [p for p in ("A", "B", "C", "D") if self.connected(source, p)
                          and self.is_clock_net(self.net_of[(source, p)])]
                if len(inputs) != 1:
                    raise TimingError("clock through %s has no single clock input" % source)
                through = inputs[0]
                gated = True
                low, high = self.cell_delay(source, through, source_port)
                delay_low += low
                delay_high += high
            else:
                raise TimingError("clock of %s.%s comes from %s.%s" % (name, port, source, source_port))
            low, high = self.clock_route(source, through)
            delay_low += low
            delay_high += high
            cursor = (source, through)
        else:
            raise TimingError("clock of %s.%s does not reach a root" % (name, port))
        result = (root, "negedge" if falling else "posedge", delay_low, delay_high)
        self.root_bits[root] = bit
        if gated:
            self.gated.add(key)
        self.clocks[key] = result
        return result

    def clock_route(self, cell, port):
        # The global and edge clock networks are balanced trees, and nextpnr gives
        # their leaves no delay. They count as equal here too, so only clocks that
        # run through fabric routing carry a routed delay.
        source = self.driver.get(self.net_of.get((cell, port)))
        if source and self.cells[source[0]]["type"] in CLOCK_BUFFERS:
            return (0.0, 0.0)
        return self.route_delay(cell, port)

    def is_clock_net(self, bit, depth=0):
        """A net that carries a clock: it reaches a clock pin or buffer, or it comes from a clock through logic."""
        for cell, port in self.users[bit]:
            kind = self.cells[cell]["type"]
            if self.port_class(cell, port)[0] == "clock" or (kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][0]):
                return True
        if bit not in self.driver or depth > 8:
            return False
        cell, port = self.driver[bit]
        kind = self.cells[cell]["type"]
        if kind != "TRELLIS_IO" and port in CLOCK_ROOTS.get(kind, ()):
            return True
        if kind == "TRELLIS_COMB" and port == "F":
            return any(self.connected(cell, p) and self.is_clock_net(self.net_of[(cell, p)], depth + 1)
                       for p in ("A", "B", "C", "D"))
        return False

    def pll_phase(self, root):
        """PLL cell and the delay of this output after the PLL's zero phase, in ns, or None."""
        bit = self.root_bits.get(root)
        if bit not in self.driver:
            return None
        cell, port = self.driver[bit]
        if self.cells[cell]["type"] != "EHXPLLL":
            return None
        params = self.cells[cell]["parameters"]

        def number(name):
            return int(params.get(name, "0"), 2)

        divider = number(port + "_DIV")
        vco = self.period(root) / divider
        return cell, (number(port + "_CPHASE") - (divider - 1) + number(port + "_FPHASE") / 8.0) * vco

    def period(self, root):
        # a clock taken from a pin is named after its input buffer's net
        for name in (root, root.replace("$TRELLIS_IO_IN", "")):
            if name in self.periods:
                return self.periods[name]
        derived = self.pll_period(root)
        if derived is None:
            raise TimingError("no period for clock %s" % root)
        self.periods[root] = derived
        return derived

    def pll_period(self, root):
        """Period of a PLL or divider output from its input's period, as nextpnr derives it."""
        source = self.driver.get(self.root_bits.get(root))
        if source is None or self.cells[source[0]]["type"] not in ("EHXPLLL", "CLKDIVF"):
            return None
        cell, port = source
        params = self.cells[cell]["parameters"]
        reference = self.input_period(self.net_of.get((cell, "CLKI")))
        if reference is None:
            return None
        if self.cells[cell]["type"] == "CLKDIVF":
            return reference * float(params.get("DIV", "2.0"))

        def number(name):
            return int(params.get(name, "1"), 2)

        feedback = params.get("FEEDBK_PATH", "CLKOP").replace("INT_O", "CLKO")
        vco = reference * number("CLKI_DIV") / (number("CLKFB_DIV") * number(feedback + "_DIV"))
        return vco * number(port + "_DIV")

    def input_period(self, bit):
        # back through the clock buffers to a net or pin with a constraint
        for _ in range(8):
            name = self.names.get(bit, "").replace("$TRELLIS_IO_IN", "")
            if name in self.periods:
                return self.periods[name]
            source = self.driver.get(bit)
            if source is None or self.cells[source[0]]["type"] not in CLOCK_BUFFERS:
                return None
            bit = self.net_of.get((source[0], CLOCK_BUFFERS[self.cells[source[0]]["type"]][0]))
        return None

    # ARRIVALS
    def propagate(self, as_nextpnr=False):
        """Arrival at every port, per launching clock (root, edge), the clock network included.

        With as_nextpnr the launch takes only the delay of the net at its clock pin, as nextpnr's timer does, and
        the result is returned without replacing the design's own arrivals.

        Each arrival holds the shortest path with every delay at its fast figure, the shortest path with every
        delay at its slow figure, the longest path at the slow figures, which is nextpnr's own arrival, and
        whether a launching clock passes through logic."""
        fanout = collections.defaultdict(list)
        indegree = collections.Counter()
        arrival = collections.defaultdict(dict)
        for bit, (source, source_port) in self.driver.items():
            if self.port_class(source, source_port)[0] in ("ignore", "clock"):
                continue
            for user in self.users[bit]:
                if self.port_class(*user)[0] in ("in", "reg_in", "end"):
                    fanout[(source, source_port)].append((user, self.route_delay(*user)))
                    indegree[user] += 1
        for name, cell in self.cells.items():
            inputs = [p for p, d in cell["port_directions"].items() if d == "input" and self.connected(name, p)
                      and self.port_class(name, p)[0] == "in"]
            outputs = [p for p, d in cell["port_directions"].items() if d == "output" and self.connected(name, p)
                       and self.port_class(name, p)[0] == "out"]
            for source in inputs:
                for target in outputs:
                    delay = self.cell_delay(name, source, target)
                    if delay is not None:
                        fanout[(name, source)].append(((name, target), delay))
                        indegree[(name, target)] += 1
            for port in cell["port_directions"]:
                if not self.connected(name, port):
                    continue
                kind = self.port_class(name, port)
                if kind[0] == "reg_out":
                    root, edge, clock_low, clock_high = self.clock(name, kind[1])
                    if as_nextpnr:
                        clock_low = clock_high = self.clock_route(name, kind[1])[1]
                    low, high = self.clock_to_out(name, port)
                    gated = (name, kind[1]) in self.gated
                    arrival[(name, port)][(root, edge)] = (clock_low + low, clock_high + high, clock_high + high, gated)
                elif kind[0] == "start":
                    arrival[(name, port)][("async", "")] = (0.0, 0.0, 0.0, False)

        nodes = set(fanout) | set(arrival) | set(indegree)
        queue = [port for port in nodes if indegree[port] == 0]
        while queue:
            port = queue.pop()
            here = arrival.get(port, {})
            for target, (low, high) in fanout.get(port, ()):
                there = arrival[target]
                for domain, (fast, slow, late, gated) in here.items():
                    if domain in there:
                        old = there[domain]
                        there[domain] = (min(old[0], fast + low), min(old[1], slow + high), max(old[2], late + high),
                                         old[3] or gated)
                    else:
                        there[domain] = (fast + low, slow + high, late + high, gated)
                indegree[target] -= 1
                if indegree[target] == 0:
                    queue.append(target)
        stuck = [port for port, count in indegree.items() if count > 0]
        if stuck:
            raise TimingError("combinational loop through %s.%s" % stuck[0])
        if not as_nextpnr:
            self.arrival = arrival
            self.fanout = fanout
        return arrival

    def endpoints(self):
        for name, cell in self.cells.items():
            for port in cell["port_directions"]:
                if self.connected(name, port) and self.port_class(name, port)[0] == "reg_in":
                    yield name, port

    def fanin(self, name, port):
        """Ports that drive this port in one step: the net driver, or the inputs of a cell arc."""
        kind = self.port_class(name, port)[0]
        if kind in ("in", "reg_in", "end"):
            bit = self.net_of.get((name, port))
            if bit in self.driver:
                yield self.driver[bit], self.route_delay(name, port)
        elif kind == "out":
            cell = self.cells[name]
            for source, direction in cell["port_directions"].items():
                if direction == "input" and self.connected(name, source) and self.port_class(name, source)[0] == "in":
                    delay = self.cell_delay(name, source, port)
                    if delay is not None:
                        yield (name, source), delay


def load(routed, delays=None, periods=None, out_of_context=False):
    # the delays are extracted once, next to the netlist unless a path is given
    delays = delays or routed + ".delays.json"
    if not os.path.exists(delays) or os.path.getmtime(delays) < os.path.getmtime(routed):
        extract_delays(routed, delays, out_of_context)
    return Design(routed, delays, periods)


def read_periods(report=None, lpf=None, extra=()):
    """Clock periods in ns by net name, from the report's constraints, the LPF and NAME=NS pairs."""
    periods = {}
    if report:
        for name, figures in json.load(open(report)).get("fmax", {}).items():
            periods[name.replace("$glbnet$", "")] = 1000.0 / figures["constraint"]
    if lpf:
        for line in open(lpf):
            match = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
            if match:
                periods[match.group(1)] = 1000.0 / float(match.group(2))
    for pair in extra:
        name, value = pair.split("=")
        periods[name] = float(value)
    return periods


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed netlist written by nextpnr-ecp5 --write")
    parser.add_argument("--report", help="nextpnr report JSON with --detailed-timing-report")
    parser.add_argument("--lpf", help="LPF, for the clock periods")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=NS, a clock period in ns")
    parser.add_argument("--delays", help="routed delays already extracted by flow/routed_delays.py")
    parser.add_argument("--out-of-context", action="store_true", help="the design was routed out of context")
    parser.add_argument("--nominal", action="store_true",
                        help="an unrouted netlist: every arc takes 0.1 to 0.2 ns and no bound is checked")
    return parser.parse_args()


@contextlib.contextmanager
def reported_errors():
    # a check that cannot run ends with exit status 2 and never passes
    try:
        yield
    except (TimingError, OSError, ValueError, KeyError) as error:
        fail(str(error))


def nominal_delays(routed, out):
    netlist = json.load(open(routed))
    modules = list(netlist["modules"].values())
    module = ([m for m in modules if m.get("attributes", {}).get("top")] or modules)[0]
    driven = set()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    arcs = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output" and bits and bits[0] in driven:
                arcs[name + "\t" + port] = [0.1, 0.2]
    with open(out, "w") as handle:
        json.dump({"arcs": arcs, "unwalked": []}, handle)


def open_design(args):
    periods = read_periods(args.report, args.lpf, args.period)
    if args.nominal:
        args.delays = args.routed + ".nominal.json"
        nominal_delays(args.routed, args.delays)
    design = load(args.routed, args.delays, periods, args.out_of_context)
    design.propagate()
    return design


def fail(message):
    print("error: " + message, file=sys.stderr)
    sys.exit(2)


def compare_with_report(design, report):
    """Register inputs whose slow arrival differs from nextpnr's own by more than 2 ps."""
    timings = json.load(open(report)).get("detailed_net_timings")
    if timings is None:
        raise TimingError("%s has no detailed net timings (nextpnr --detailed-timing-report)" % report)
    arrival = design.propagate(as_nextpnr=True)
    compared = differing = 0
    for net in timings:
        for endpoint in net["endpoints"]:
            ours = arrival.get((endpoint["cell"], endpoint["port"]), {})
            compared += 1
            if not any(abs(late - endpoint["delay"][1]) <= 0.002 for _, _, late, _ in ours.values()):
                differing += 1
    return compared, differing
