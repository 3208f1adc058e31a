import collections
import math
import re
import sys

import routed_timing

# STRUCTURES
# Two-flop synchronizers are found by their shape: a first stage that takes the
# foreign register without logic and drives nothing but the second stage on the
# same clock. Its instance name then tells which structure of rtl/common it is.
SYNCHRONIZER_NAMES = [
    ("gray pointer", re.compile(r"(?:wr|rd)_gray_sync")),
    ("FIFO reset handshake", re.compile(r"(?:wr|rd)_done_sync")),
    ("toggle handshake", re.compile(r"(?:toggle|ack)_sync")),
    ("level synchronizer", re.compile(r"meta")),
]

# Fields of a level handshake cross without a synchronizer of their own. The
# sender holds them while its valid level is high, and the receiver acts on
# them only once that level has passed a level synchronizer. A field is taken
# as held when its receiving register depends on the second stage of such a
# synchronizer on the same pair of clocks, through logic and at most this many
# register levels.
HELD_LEVELS = 1

# Control pins of the ADC input cells and edge clocks, which the capture
# monitor changes only while the ADC domain behind them is held in reset. The
# I/O logic pins count only on cells in the input gearing mode.
STATIC_PINS = {"IOLOGIC": ("LOADN", "MOVE", "DIRECTION", "LSR"), "ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST", "ALIGNWD")}
STATIC_MODE = {"IOLOGIC": "IDDRXN"}
STATIC_SOURCE = re.compile(r"^adc\d\.monitor\.")


def instance_of(cell):
    depth = 0
    cut = -1
    for index, character in enumerate(cell):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            cut = index
        elif character == "$" and depth == 0:
            break
    return cell[:cut] if cut > 0 else ""


# BOUNDS
# Fractions of the receiving clock period.
DATA_BOUND = 1.0                                # launch to first stage, and pointer skew
HELD_BOUND = 2.0                                # launch of a held field to its receiving register
STAGE_BOUND = 0.2                               # first to second stage, leaving 80 % to resolve


class Crossings:
    def __init__(self, design):
        self.design = design

    def domain(self, cell, port):
        design = self.design
        kind = design.port_class(cell, port)
        return design.clock(cell, kind[1])[0] if kind[0] in ("reg_in", "reg_out") else None

    # SOURCES
    def sources(self, cell, port):
        """Registers that reach a pin, with the (min, max) delay from their clock pin."""
        design = self.design
        memo = {}

        def reach(node):
            if node in memo:
                return memo[node]
            found = {}
            for previous, (low, high) in design.fanin(*node):
                kind = design.port_class(*previous)[0]
                if kind == "reg_out":
                    clock_low, clock_high = design.clock_to_out(*previous)
                    upstream = {(previous, 0): (clock_low, clock_high)}
                elif self.storage(previous[0]):
                    clock_low, clock_high = design.timing.path("SDPRAME", "WCK", "F0")
                    upstream = {(previous, 0): (clock_low, clock_high)}
                elif kind == "start":
                    upstream = {}
                else:
                    upstream = {(source, depth + 1): delay for (source, depth), delay in reach(previous).items()}
                for source, (early, late) in upstream.items():
                    key = source
                    if key in found:
                        old = found[key]
                        found[key] = (min(old[0], early + low), max(old[1], late + high))
                    else:
                        found[key] = (early + low, late + high)
            memo[node] = found
            return found

        merged = {}
        for (source, depth), delay in reach((cell, port)).items():
            if source in merged:
                old_depth, old = merged[source]
                merged[source] = (max(old_depth, depth), (min(old[0], delay[0]), max(old[1], delay[1])))
            else:
                merged[source] = (depth, delay)
        return merged

    def storage(self, cell):
        design = self.design
        return design.cells[cell]["type"] == "TRELLIS_COMB" and design.cells[cell]["parameters"].get("MODE") == "DPRAM"

    def source_domain(self, source):
        cell, port = source
        if self.storage(cell):
            return self.design.clock(cell, "WCK")[0]
        return self.domain(cell, port)

    # CROSSINGS
    def find(self):
        design = self.design
        found = []
        storage_loads = self.storage_loads()
        for cell, port in design.endpoints():
            target = self.domain(cell, port)
            launches = {root for root, _ in design.arrival.get((cell, port), {})}
            if not (launches - {target, "async"}) and (cell, port) not in storage_loads:
                continue
            for source, (depth, delay) in self.sources(cell, port).items():
                origin = self.source_domain(source)
                if origin != target:
                    found.append({"source": source, "target": (cell, port), "from": origin, "to": target,
                                  "depth": depth, "delay": delay})
        for cell, cell_data in design.cells.items():
            for port in STATIC_PINS.get(cell_data["type"], ()):
                if design.connected(cell, port) and design.port_class(cell, port)[0] == "end" and \
                        cell_data["parameters"].get("MODE", "") == STATIC_MODE.get(cell_data["type"], ""):
                    for source, (depth, delay) in self.sources(cell, port).items():
                        found.append({"source": source, "target": (cell, port), "from": self.source_domain(source),
                                      "to": cell_data["type"], "depth": depth, "delay": delay})
            if cell_data["type"] == "DP16KD" and design.connected(cell, "CLKA") and design.connected(cell, "CLKB"):
                if design.clock(cell, "CLKA")[0] != design.clock(cell, "CLKB")[0]:
                    found.append({"source": (cell, "CLKA"), "target": (cell, "CLKB"), "from": design.clock(cell, "CLKA")[0],
                                  "to": design.clock(cell, "CLKB")[0], "depth": 0, "delay": (0.0, 0.0)})
        return found

    def storage_loads(self):
        # distributed RAM read paths are not timed from the write clock by nextpnr
        design = self.design
        reached = set()
        stack = [(cell, "F") for cell in design.cells if self.storage(cell) and design.connected(cell, "F")]
        while stack:
            node = stack.pop()
            for target, _ in design.fanout.get(node, ()):
                if target not in reached:
                    reached.add(target)
                    stack.append(target)
        return reached

    # CLASSES
    def first_stage(self, cell, port):
        """Second stage and its delay if this register is the first stage of a two-flop synchronizer."""
        design = self.design
        if design.cells[cell]["type"] != "TRELLIS_FF" or port not in ("DI", "M"):
            return None
        # A register with a clock enable takes a held field, never the first stage of a synchronizer.
        if design.cells[cell]["parameters"].get("CEMUX", "1") not in ("1", "") and design.connected(cell, "CE"):
            return None
        bit = design.net_of.get((cell, "Q"))
        users = [user for user in design.users.get(bit, []) if design.port_class(*user)[0] != "ignore"]
        if len(users) != 1 or users[0][1] not in ("DI", "M") or design.cells[users[0][0]]["type"] != "TRELLIS_FF":
            return None
        second = users[0]
        if design.clock(second[0], "CLK")[:2] != design.clock(cell, "CLK")[:2]:
            return None
        clock_low, clock_high = design.clock_to_out(cell, "Q")
        low, high = design.route_delay(*second)
        return second, (clock_low + low, clock_high + high)

    def reset_chain(self, cell):
        """First and second stage of the reset synchronizer whose asynchronous reset this register shares."""
        design = self.design
        bit = design.net_of.get((cell, "LSR"))
        own = design.clock(cell, "CLK")[:2]
        members = [user[0] for user in design.users.get(bit, []) if user[1] == "LSR"
                   and design.cells[user[0]]["type"] == "TRELLIS_FF" and design.clock(user[0], "CLK")[:2] == own]
        if len(members) < 2:
            return None
        first = []
        for member in members:
            data = design.net_of.get((member, "DI"), design.net_of.get((member, "M")))
            if data is None or data not in design.driver or design.driver[data][0] not in members:
                first.append(member)
        if len(first) != 1:
            return None
        stage = self.first_stage(first[0], "DI")
        if stage is None or stage[0][0] not in members:
            return None
        return first[0], stage

    def classify(self, crossing):
        """Structure, instance and the stage figure, or a problem."""
        design = self.design
        source_cell = crossing["source"][0]
        cell, port = crossing["target"]
        kind = design.cells[cell]["type"]

        if port in STATIC_PINS.get(kind, ()) and design.cells[cell]["parameters"].get("MODE", "") == \
                STATIC_MODE.get(kind, ""):
            if not STATIC_SOURCE.match(source_cell):
                return None, cell, None, "static control pin driven from %s, outside the capture monitor" % source_cell
            return "static control", instance_of(source_cell) or source_cell, None, None
        if kind == "DP16KD" and crossing["source"][1] == "CLKA":
            return None, cell, None, "block RAM written and read on two clocks"
        if kind == "TRELLIS_FF" and port == "LSR":
            chain = self.reset_chain(cell)
            if chain is None:
                return None, cell, None, "asynchronous reset from another clock without a reset synchronizer"
            return "reset synchronizer", instance_of(chain[0]), chain[1][1] if cell == chain[0] else None, None
        stage = self.first_stage(cell, port)
        if stage is not None and crossing["depth"] == 0 and not self.storage(source_cell):
            title = "two-flop synchronizer"
            for name, pattern in SYNCHRONIZER_NAMES:
                if pattern.search(cell):
                    title = name
                    break
            return title, instance_of(cell), stage[1], None
        if self.storage(source_cell):
            instance = source_cell.split(".memory")[0] if ".memory" in source_cell else instance_of(source_cell)
            if instance and (instance, crossing["from"], crossing["to"]) in self.pointers:
                return "FIFO storage read", instance, None, None
            return None, cell, None, "distributed RAM read on another clock than it is written, outside a FIFO"
        qualifier = self.qualifier(cell, crossing["from"], crossing["to"])
        if qualifier:
            return "held field", "qualified by " + qualifier, None, None
        launch = design.pll_phase(crossing["from"])
        capture = design.pll_phase(crossing["to"])
        if launch and capture and launch[0] == capture[0]:
            return "same-PLL transfer", instance_of(cell) or cell, None, None
        if stage is not None:
            return None, instance_of(cell), None, "logic between %s and the first stage %s" % (source_cell, cell)
        return None, cell, None, "no recognised synchronizer"

    def qualifier(self, cell, origin, target):
        for (instance, first, second, pair), reached in self.held.items():
            if pair == (origin, target) and cell in reached:
                return instance
        return None

    def dependants(self, cell):
        """Registers on the same clock that depend on this register within HELD_LEVELS register levels."""
        design = self.design
        clock = design.clock(cell, "CLK")[0]
        reached = set()
        frontier = [cell]
        for _ in range(HELD_LEVELS):
            following = []
            stack = [(name, "Q") for name in frontier]
            seen = set()
            while stack:
                node = stack.pop()
                for target, _ in design.fanout.get(node, ()):
                    if target in seen:
                        continue
                    seen.add(target)
                    kind = design.port_class(*target)[0]
                    if kind == "out":
                        stack.append(target)
                    elif kind == "in":
                        stack.extend(out for out, _ in design.fanout.get(target, ()))
                    elif kind == "reg_in" and design.cells[target[0]]["type"] == "TRELLIS_FF" and \
                            design.clock(target[0], "CLK")[0] == clock and target[0] not in reached:
                        reached.add(target[0])
                        following.append(target[0])
            frontier = following
        return reached


def main():
    args = routed_timing.parse_arguments()
    with routed_timing.reported_errors():
        design = routed_timing.open_design(args)
        crossings = Crossings(design)
        found = crossings.find()
        rows = check(crossings, found)

    failures = [row for row in rows if row[-1] != "pass"]
    print("%-22s %-14s %-14s %-44s %8s %8s  %s" % ("structure", "from", "to", "instance or register", "ns", "bound",
                                                    "result"))
    for row in rows:
        print("%-22s %-14s %-14s %-44s %8s %8s  %s" % row)
    print()
    print("%d crossing paths, %d structures, %d failing" % (len(found), len(rows), len(failures)))
    if failures:
        sys.exit(1)
    if args.nominal:
        routed_timing.fail("nominal delays: the structures are listed, the bounds are not checked")


def edge_windows(launch, capture):
    """Shortest time from a launch edge to the next capture edge, and the latest previous capture edge.

    Each clock is (phase, period) in ns. The edges repeat over the common multiple of the two periods."""
    launch_phase, launch_period = (round(value * 1000) for value in launch)
    capture_phase, capture_period = (round(value * 1000) for value in capture)
    common = launch_period * capture_period // math.gcd(launch_period, capture_period)
    if common // launch_period > 10000:
        raise routed_timing.TimingError("clock periods %s and %s have no short common multiple" % (launch, capture))
    setup, hold = None, None
    for index in range(common // launch_period):
        edge = launch_phase + index * launch_period
        following = capture_phase + ((edge - capture_phase) // capture_period + 1) * capture_period
        previous = capture_phase + ((edge - launch_period - capture_phase) // capture_period + 1) * capture_period
        setup = following - edge if setup is None else min(setup, following - edge)
        hold = previous - edge if hold is None else max(hold, previous - edge)
    return setup / 1000.0, hold / 1000.0


def same_pll_rows(design, title, instance, origin, target, members):
    """Setup and hold slack of a transfer between two outputs of one PLL, clock networks included."""
    setup_slack = hold_slack = None
    for crossing, _ in members:
        source = crossing["source"][0]
        cell, port = crossing["target"]
        launch_edge = design.clock(source, "CLK")
        capture_edge = design.clock(cell, design.port_class(cell, port)[1])
        half = {"posedge": 0.0, "negedge": 0.5}
        launch = (design.pll_phase(origin)[1] + half[launch_edge[1]] * design.period(origin), design.period(origin))
        capture = (design.pll_phase(target)[1] + half[capture_edge[1]] * design.period(target), design.period(target))
        window, previous = edge_windows(launch, capture)
        setup, hold = design.setup_hold(cell, port)
        slack = window + capture_edge[3] - setup - (launch_edge[3] + crossing["delay"][1])
        setup_slack = slack if setup_slack is None else min(setup_slack, slack)
        slack = launch_edge[2] + crossing["delay"][0] - (previous + capture_edge[2] + hold)
        hold_slack = slack if hold_slack is None else min(hold_slack, slack)
    return [(title, origin, target, instance + " setup", "%.3f" % setup_slack, "0.000",
             "pass" if setup_slack >= 0 else "fail, negative setup slack"),
            (title, origin, target, instance + " hold", "%.3f" % hold_slack, "0.000",
             "pass" if hold_slack >= 0 else "fail, negative hold slack")]


def check(crossings, found):
    """One row per structure instance and check: the worst figure against its bound."""
    design = crossings.design

    # two-flop synchronizers first, because FIFO storage and held fields rely on them
    crossings.pointers = set()
    crossings.synchronizers = set()
    crossings.held = {}
    classified = []
    for crossing in found:
        stage = crossings.first_stage(*crossing["target"])
        if stage is not None and crossing["depth"] == 0 and not crossings.storage(crossing["source"][0]):
            instance = instance_of(crossing["target"][0])
            crossings.synchronizers.add((instance, crossing["from"], crossing["to"]))
            first, second = crossing["target"][0], stage[0][0]
            key = (instance, first, second, (crossing["from"], crossing["to"]))
            level = not any(pattern.search(first) for title, pattern in SYNCHRONIZER_NAMES if title != "level synchronizer")
            if level and key not in crossings.held:
                crossings.held[key] = crossings.dependants(second)
            if "gray_sync" in crossing["target"][0]:
                crossings.pointers.add((instance, crossing["from"], crossing["to"]))
    for crossing in found:
        classified.append((crossing, crossings.classify(crossing)))

    rows = []
    groups = collections.defaultdict(list)
    problems = {}
    for crossing, (title, instance, stage, problem) in classified:
        if problem:
            key = ("none", crossing["from"], crossing["to"], instance, problem)
            problems[key] = max(problems.get(key, 0.0), crossing["delay"][1])
        else:
            groups[(title, instance, crossing["from"], crossing["to"])].append((crossing, stage))

    for (title, origin, target, instance, problem), worst in sorted(problems.items()):
        rows.append((title, origin, target, instance, "%.3f" % worst, "", "fail, " + problem))
    for (title, instance, origin, target), members in sorted(groups.items()):
        worst = max(crossing["delay"][1] for crossing, _ in members)
        if title == "same-PLL transfer":
            rows.extend(same_pll_rows(design, title, instance, origin, target, members))
            continue
        if title == "static control":
            rows.append((title, origin, target, instance, "%.3f" % worst, "none", "pass"))
            continue
        period = design.period(target)
        bound = DATA_BOUND * period
        if title == "gray pointer":
            bound = DATA_BOUND * min(period, design.period(origin))
            skew = worst - min(crossing["delay"][0] for crossing, _ in members)
            rows.append((title, origin, target, instance + " skew", "%.3f" % skew, "%.3f" % bound,
                         "pass" if skew <= bound else "fail, pointer skew over one period"))
        if title == "held field":
            bound = HELD_BOUND * period
        rows.append((title, origin, target, instance, "%.3f" % worst, "%.3f" % bound,
                     "pass" if worst <= bound else "fail, over its bound"))
        stages = [stage[1] for _, stage in members if stage is not None]
        if title not in ("FIFO storage read", "held field"):
            if not stages:
                rows.append((title, origin, target, instance + " stages", "", "", "fail, no second stage found"))
                continue
            stage_bound = STAGE_BOUND * period
            rows.append((title, origin, target, instance + " stages", "%.3f" % max(stages), "%.3f" % stage_bound,
                         "pass" if max(stages) <= stage_bound else "fail, stages too far apart"))
    return rows


if __name__ == "__main__":
    main()
