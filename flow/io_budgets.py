import collections
import os
import re

import routed_timing

DOCUMENT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "iface", "pins.rst")
SECTION = "Timing budgets"
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

# PINS OF EACH BUDGET
ADC = "ADC inputs"
DAC = "DAC outputs"
COMMANDS = "SDRAM commands and write data"
READ = "SDRAM read data"
BRIDGE = "USB FIFO bridge"
PINS = {
    ADC: {"in": r"adc[01]_(d\[\d+\]|fco)$"},
    DAC: {"out": r"dac_d\[\d+\]$", "clock": "dac_clk"},
    COMMANDS: {"out": r"sdram_(cke|csn|rasn|casn|wen|ba\[\d+\]|a\[\d+\]|dqm\[\d+\]|dq\[\d+\])$",
               "clock": "sdram_clk"},
    READ: {"in": r"sdram_dq\[\d+\]$", "clock": "sdram_clk"},
    BRIDGE: {"in": r"usb_(data\[\d+\]|be\[\d+\]|txe_n|rxf_n)$",
             "out": r"usb_(data\[\d+\]|be\[\d+\]|wr_n|rd_n|oe_n|siwu_n|reset_n)$", "clock": "usb_clk"},
}
TERMS = {
    ADC: ("t_bit", "s_adc", "s_board", "w_iddr", "s_drift", "t_tap", "n_tap"),
    DAC: ("s_pin", "s_board", "t_su", "t_h"),
    COMMANDS: ("s_pin", "t_is", "t_ih"),
    READ: ("t_first", "t_last", "n_read", "t_su", "t_h", "s_net"),
    BRIDGE: ("t_co", "t_su", "t_h", "b", "p", "e", "n", "t_su_in", "t_h_in", "t_co_out", "o"),
}

Margin = collections.namedtuple("Margin", "budget name value pin terms")


class BudgetError(Exception):
    """A budget that the design has but that cannot be computed."""


# TERM TABLES
def headings(lines):
    marks = {"=": 0, "-": 1, "~": 2, "^": 3}
    for index in range(len(lines) - 1):
        text, rule = lines[index].rstrip(), lines[index + 1].rstrip()
        if text and rule and rule[0] in marks and rule == rule[0] * len(rule) and len(rule) >= len(text) \
                and not text.startswith(rule[0] * 3):
            yield index, marks[rule[0]], text


def simple_tables(lines):
    """Rows of each simple table as lists of cell strings, the header row first."""
    index = 0
    while index < len(lines):
        border = lines[index].rstrip()
        if not re.fullmatch(r"=+( +=+)+", border):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", border)]
        rows, rules = [], 0
        index += 1
        while index < len(lines) and rules < 2:
            line = lines[index].rstrip()
            if line == border:
                rules += 1
            elif line:
                cells = [line[start:(end if number < len(spans) - 1 else None)].strip()
                         for number, (start, end) in enumerate(spans)]
                if rows and not cells[0] and rules == 1:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            index += 1
        yield rows


def figure(text):
    match = re.fullmatch(r"(-?[\d.]+)( to (-?[\d.]+))?", text)
    if not match:
        raise ValueError("%r is not a number or a range" % text)
    low = float(match.group(1))
    return low, float(match.group(3)) if match.group(3) else low


def read_terms(path=DOCUMENT):
    """Fixed and assumed terms of every budget, {budget: {symbol: (low, high)}}, from the term tables."""
    lines = open(path).read().splitlines()
    terms = collections.defaultdict(dict)
    marks = list(headings(lines))
    inside = None
    for number, (start, level, title) in enumerate(marks):
        if level <= 1:
            inside = title == SECTION
            continue
        if not inside or level != 2:
            continue
        end = marks[number + 1][0] if number + 1 < len(marks) else len(lines)
        for rows in simple_tables(lines[start:end]):
            if not rows or "Symbol" not in rows[0]:
                continue
            header = [cell.split(",")[0] for cell in rows[0]]
            symbol, value, source = (header.index(name) for name in ("Symbol", "Value", "Source"))
            for row in rows[1:]:
                if row[symbol] and row[source] != "routed":
                    if row[symbol] in terms[title]:
                        raise routed_timing.TimingError("%s: term %s is given twice" % (title, row[symbol]))
                    try:
                        terms[title][row[symbol]] = figure(row[value])
                    except ValueError as error:
                        raise routed_timing.TimingError("%s: term %s, %s" % (title, row[symbol], error))
    for budget, symbols in TERMS.items():
        missing = [symbol for symbol in symbols if symbol not in terms.get(budget, {})]
        if missing:
            raise routed_timing.TimingError("%s: no term %s in the term tables of %s" % (budget, ", ".join(missing),
                                                                                          path))
    return terms


# ROUTED TERMS
Path = collections.namedtuple("Path", "pin register kind root edge delay clock")


def span(pair):
    return "%.3f" % pair[0] if abs(pair[1] - pair[0]) < 5e-4 else "%.3f..%.3f" % pair


def paths_of(paths, pins, direction):
    """Every register path of each pin, which must have one."""
    if not pins:
        raise BudgetError("no %s pin of this interface" % ("input" if direction == "in" else "output"))
    found = collections.defaultdict(list)
    for path in paths.get(direction, ()):
        if path.pin in pins:
            found[path.pin].append(path)
    missing = sorted(set(pins) - set(found))
    if missing:
        raise BudgetError("no %s register path for %s" % ("input" if direction == "in" else "output",
                                                         ", ".join(missing)))
    return found


def one_root(found, what):
    roots = sorted(set(path.root for paths in found.values() for path in paths))
    if len(roots) != 1:
        raise BudgetError("%s on %d clocks (%s), the budget has one" % (what, len(roots), ", ".join(roots)))
    return roots[0]


def rising(found, what):
    """Every budget but the ADC's launches and takes its words at rising edges."""
    for rows in found.values():
        for path in rows:
            if path.edge != "posedge":
                raise BudgetError("%s %s is clocked on the %s of %s, the budget has the rising edge" % (
                    what, path.register, "falling edge" if path.edge == "negedge" else path.edge, path.root))


def forwarded(paths, pins):
    """The output path of the forwarded clock pin, from an I/O register."""
    name = pins["clock"]
    if name not in pins["all"]:
        raise BudgetError("no pin %s for the forwarded clock" % name)
    found = paths_of(paths, [name], "out")[name]
    if len(found) != 1 or found[0].kind not in IO_LOGIC:
        raise BudgetError("forwarded clock %s does not leave a single I/O register" % name)
    rising({name: found}, "forwarded clock register")
    return found[0]


def pll_source(design, root):
    """EHXPLLL cell and output port that drive a clock root."""
    source = design.driver.get(design.root_bits.get(root))
    if source is None or design.cells[source[0]]["type"] != "EHXPLLL":
        raise BudgetError("clock %s does not come from a PLL" % root)
    return source


# BUDGETS
def adc_inputs(terms, design, paths, pins):
    limit = (terms["t_bit"][0] - terms["s_adc"][0] - terms["s_board"][0] - terms["w_iddr"][0] - terms["s_drift"][0]
             - terms["t_tap"][0]) / 2
    reach = terms["n_tap"][0] * terms["t_tap"][0]
    found = paths_of(paths, pins["in"], "in")
    late, early = [], []
    for pin, rows in sorted(found.items()):
        dco = pin.split("_")[0] + "_dco"
        for path in rows:
            if path.root.replace("$TRELLIS_IO_IN", "") != dco or path.kind not in IO_LOGIC:
                raise BudgetError("%s reaches %s on %s, not an I/O register on %s" % (pin, path.register, path.root,
                                                                                     dco))
            terms_used = "c %s d %s limit %.3f" % (span(path.clock), span(path.delay), limit)
            late.append((path.clock[0] - path.delay[1] + limit, pin, terms_used))
            early.append((reach + limit - (path.clock[1] - path.delay[0]), pin, terms_used + " taps %.3f" % reach))
    return [Margin(ADC, "offset, data late", *min(late)), Margin(ADC, "offset, tap reach", *min(early))]


def forwarded_outputs(budget, terms, design, paths, pins, setup, hold):
    """Setup and hold at the device of data pins launched against a clock forwarded by an I/O register."""
    found = paths_of(paths, pins["out"], "out")
    clock = forwarded(paths, pins)
    root = one_root(found, budget + " data")
    for pin, rows in sorted(found.items()):
        for path in rows:
            if path.kind not in IO_LOGIC:
                raise BudgetError("%s is not registered in its I/O cell (%s)" % (pin, path.register))
    rising(found, budget + " data register")
    if root != clock.root:
        raise BudgetError("%s data on %s, forwarded clock on %s" % (budget, root, clock.root))
    half = design.period(root) / 2
    leave = (clock.clock[0] + clock.delay[0], clock.clock[1] + clock.delay[1])
    late, early = [], []
    for pin, rows in sorted(found.items()):
        for path in rows:
            start = (path.clock[0] + path.delay[0], path.clock[1] + path.delay[1])
            terms_used = "c %s r %s clock c %s r %s" % (span(path.clock), span(path.delay), span(clock.clock),
                                                      span(clock.delay))
            late.append((half + setup - max(0.0, start[1] - leave[0]), pin, terms_used))
            early.append((half + hold - max(0.0, leave[1] - start[0]), pin, terms_used))
    return [Margin(budget, "setup", *min(late)), Margin(budget, "hold", *min(early))]


def dac_outputs(terms, design, paths, pins):
    fixed = -terms["s_pin"][0] - terms["s_board"][0]
    return forwarded_outputs(DAC, terms, design, paths, pins, fixed - terms["t_su"][0], fixed - terms["t_h"][0])


def sdram_commands(terms, design, paths, pins):
    return forwarded_outputs(COMMANDS, terms, design, paths, pins, -terms["s_pin"][0] - terms["t_is"][0],
                             -terms["s_pin"][0] - terms["t_ih"][0])


def sdram_read(terms, design, paths, pins):
    found = paths_of(paths, pins["in"], "in")
    clock = forwarded(paths, pins)
    root = one_root(found, "read data")
    for rows in found.values():
        for path in rows:
            if path.kind != "TRELLIS_FF":
                raise BudgetError("%s reaches %s, not a fabric flip-flop" % (path.pin, path.register))
    rising(found, "read register")
    read_pll, _ = pll_source(design, root)
    clock_pll, _ = pll_source(design, clock.root)
    if read_pll != clock_pll:
        raise BudgetError("read clock %s and forwarded clock %s come from two PLLs" % (root, clock.root))
    _, read_phase = design.pll_phase(root)
    _, clock_phase = design.pll_phase(clock.root)
    capture = terms["n_read"][0] * design.period(clock.root) + read_phase - clock_phase
    setup = capture - terms["t_first"][0] - terms["t_su"][0] - terms["s_net"][0]
    hold = terms["t_last"][0] - capture - terms["t_h"][0] - terms["s_net"][0]
    late, early = [], []
    for pin, rows in sorted(found.items()):
        for path in rows:
            terms_used = "d %s c_rd %s c_clk %s capture %.3f" % (span(path.delay), span(path.clock),
                                                                 span(clock.clock), capture)
            late.append((setup + path.clock[0] - clock.clock[1] - path.delay[1], pin, terms_used))
            early.append((hold + clock.clock[0] + path.delay[0] - path.clock[1], pin, terms_used))
    return [Margin(READ, "setup", *min(late)), Margin(READ, "hold", *min(early))]


def usb_bridge(terms, design, paths, pins, plls):
    inputs = paths_of(paths, pins["in"], "in")
    outputs = paths_of(paths, pins["out"], "out")
    every = [path for rows in list(inputs.values()) + list(outputs.values()) for path in rows]
    root = one_root({"": every}, "bridge registers")
    for path in every:
        if path.kind not in IO_LOGIC:
            raise BudgetError("%s is not registered in its I/O cell (%s)" % (path.pin, path.register))
    rising({"": every}, "bridge register")

    # PLL
    cell, port = pll_source(design, root)
    source = design.driver.get(design.net_of.get((cell, "CLKI")))
    if source is None or design.cells[source[0]]["type"] != "TRELLIS_IO" or \
            design.names.get(design.net_of.get((source[0], "B"))) != pins["clock"]:
        raise BudgetError("the PLL of %s does not take its input straight from %s" % (root, pins["clock"]))
    if (cell, port) not in plls:
        raise BudgetError("no PLL row for %s.%s" % (cell, port))
    input_route, feedback_route, shift = plls[(cell, port)]
    period = design.period(root)

    # REGISTER CLOCK
    # t_c is taken from the chip's clock edge at its pin, with e and n at the end that hurts each margin.
    buffer = (min(path.clock[0] for path in every), max(path.clock[1] for path in every))
    early = terms["b"][0] + terms["p"][0] + input_route[0] - feedback_route[1] + shift + terms["e"][0] + \
        buffer[0] + terms["n"][0]
    late = terms["b"][0] + terms["p"][1] + input_route[1] - feedback_route[0] + shift + terms["e"][1] + \
        buffer[1] + terms["n"][1]
    clock_terms = "r_i %s r_f %s r_b %s phase %.3f t_c %.3f..%.3f" % (span(input_route), span(feedback_route),
                                                                     span(buffer), shift, early, late)

    # INPUTS
    into = [(path.delay, pin) for pin, rows in inputs.items() for path in rows]
    slow = max(into, key=lambda item: item[0][1])
    fast = min(into, key=lambda item: item[0][0])
    latest = terms["t_co"][1] + terms["b"][0] + terms["p"][1] + slow[0][1]
    changes = period + terms["t_co"][0] + terms["b"][0] + terms["p"][0] + fast[0][0]

    # OUTPUTS
    # The I/O register's clock-to-out comes from the term table, so nextpnr's own figure is taken off the path.
    out = [((path.delay[0] - routed_timing.IO_REGISTER[0], path.delay[1] - routed_timing.IO_REGISTER[0]), pin)
           for pin, rows in outputs.items() for path in rows]
    slow_out = max(out, key=lambda item: item[0][1])
    fast_out = min(out, key=lambda item: item[0][0])
    reach = terms["t_co_out"][0] + slow_out[0][1] + terms["o"][1] + terms["b"][0]
    first = terms["t_co_out"][0] + fast_out[0][0] + terms["o"][0] + terms["b"][0]

    return [
        Margin(BRIDGE, "input setup", early - latest - terms["t_su_in"][0], slow[1],
               "%s in %s" % (clock_terms, span(slow[0]))),
        Margin(BRIDGE, "input hold", changes - terms["t_h_in"][0] - late, fast[1],
               "%s in %s" % (clock_terms, span(fast[0]))),
        Margin(BRIDGE, "output setup", 2 * period - terms["t_su"][0] - late - reach, slow_out[1],
               "%s out %s" % (clock_terms, span(slow_out[0]))),
        Margin(BRIDGE, "output hold", early + first - period - terms["t_h"][0], fast_out[1],
               "%s out %s" % (clock_terms, span(fast_out[0]))),
    ]


def evaluate(design, rows, plls, pins, terms, every_budget=False):
    """Margins of every budget whose pins the design or its LPF names, and the budgets that cannot be computed."""
    paths = collections.defaultdict(list)
    for name, direction, register, root, edge, delay, clock in rows:
        paths[direction].append(Path(name, register, design.cells[register]["type"], root, edge, delay, clock))
    pll_terms = {(name, port): (input_route, feedback_route, shift)
                 for name, port, _, input_route, feedback_route, shift, _ in plls}
    margins, failures = [], []
    for budget, compute in ((ADC, adc_inputs), (DAC, dac_outputs), (COMMANDS, sdram_commands), (READ, sdram_read),
                            (BRIDGE, usb_bridge)):
        named = {role: sorted(pin for pin in pins if re.match(pattern, pin))
                 for role, pattern in PINS[budget].items() if role != "clock"}
        named["all"] = set(pins)
        named["clock"] = PINS[budget].get("clock")
        if not any(named.get(role) for role in ("in", "out")) and named["clock"] not in pins:
            if every_budget:
                failures.append((budget, "no pin of this interface in the design"))
            continue
        try:
            extra = (pll_terms,) if budget == BRIDGE else ()
            margins.extend(compute(terms[budget], design, paths, named, *extra))
        except (BudgetError, routed_timing.TimingError) as error:
            failures.append((budget, str(error)))
    return margins, failures
