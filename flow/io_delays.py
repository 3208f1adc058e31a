import argparse
import collections
import re
import sys

import io_budgets
import routed_timing


def port_of(design, pad):
    # the pad's B pin is on the net of the top-level port
    bit = design.net_of.get((pad, "B"))
    return design.names.get(bit, pad.split("$tr_io")[0])


def capture_clock(design, register, register_port):
    # input gearing samples on the edge clock, which nextpnr does not time
    cell = design.cells[register]
    if cell["type"] in IO_LOGIC:
        gearing = cell["parameters"].get("MODE") == "IDDRXN" and design.connected(register, "ECLK")
        return design.clock(register, "ECLK" if gearing else "CLK")
    return design.clock(register, design.port_class(register, register_port)[1])


IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


def input_paths(design, pad):
    """First registers after an input pad, with the (min, max) delay from the pad to their pin."""
    found = {}

    # registers of the I/O cell sit on the pad's dedicated wires, which nextpnr does not time
    for user in design.users.get(design.net_of.get((pad, "O")), ()):
        if design.cells[user[0]]["type"] in IO_LOGIC and user[1] in ("PADDI", "DI", "INDD"):
            found.setdefault((user[0], "DI"), design.route_delay(*user))

    stack = [((pad, "O"), (0.0, 0.0))]
    while stack:
        node, (low, high) = stack.pop()
        for target, (step_low, step_high) in design.fanout.get(node, ()):
            reach = (low + step_low, high + step_high)
            kind = design.port_class(*target)[0]
            if kind == "reg_in":
                old = found.get(target, reach)
                found[target] = (min(old[0], reach[0]), max(old[1], reach[1]))
            elif kind in ("in", "out"):
                stack.append((target, reach))
    return found


def output_paths(design, pad, port):
    """Last registers before an output pad, with the (min, max) delay from their clock pin to the pad."""
    found = {}
    if port in ("IOLDO", "IOLTO"):
        source = design.driver.get(design.net_of.get((pad, port)))
        if source and design.cells[source[0]]["type"] in IO_LOGIC:
            low, high = design.route_delay(pad, port)
            return {(source[0], "Q"): (low + routed_timing.IO_REGISTER[0], high + routed_timing.IO_REGISTER[0])}
        return found
    stack = [((pad, port), (0.0, 0.0))]
    while stack:
        node, (low, high) = stack.pop()
        for source, (step_low, step_high) in design.fanin(*node):
            reach = (low + step_low, high + step_high)
            kind = design.port_class(*source)[0]
            if kind == "reg_out":
                clock_low, clock_high = design.clock_to_out(*source)
                total = (reach[0] + clock_low, reach[1] + clock_high)
                old = found.get(source, total)
                found[source] = (min(old[0], total[0]), max(old[1], total[1]))
            elif kind in ("in", "out"):
                stack.append((source, reach))
    return found


def pll_rows(design):
    """Each used PLL output against the PLL's input buffer, and the PLLs whose fed-back output is phase shifted."""
    rows = []
    faults = []
    for name, cell in sorted(design.cells.items()):
        if cell["type"] != "EHXPLLL":
            continue
        params = cell["parameters"]

        def number(key, default="0"):
            return int(params.get(key, default), 2)

        # FEEDBACK PATH
        feedback = params.get("FEEDBK_PATH", "CLKOP")
        if feedback not in PLL_OUTPUTS:
            raise routed_timing.TimingError("%s: feedback %s is not modelled" % (name, feedback))
        # Only a feedback straight from the output is modelled, which is what nextpnr routes when it
        # promotes that output to a global net.
        if design.driver.get(design.net_of.get((name, "CLKFB"))) != (name, feedback):
            raise routed_timing.TimingError("%s: CLKFB does not come straight from %s" % (name, feedback))
        feedback_route = design.route_delay(name, "CLKFB")

        # PHASES
        input_route = design.route_delay(name, "CLKI")
        reference = design.input_period(design.net_of.get((name, "CLKI")))
        if reference is None:
            raise routed_timing.TimingError("no period for the input of %s" % name)
        vco = reference * number("CLKI_DIV", "1") / (number("CLKFB_DIV", "1") * number(feedback + "_DIV", "1"))

        def phase(port):
            return (number(port + "_CPHASE") - number(port + "_DIV", "1") + 1 + number(port + "_FPHASE") / 8.0) * vco

        # The loop holds the CLKFB pin on the CLKI pin, so a phase on the fed-back output moves the VCO instead.
        if abs(phase(feedback)) > 1e-6:
            faults.append("%s: %s is the feedback, so its phase of %.3f ns has no effect" % (name, feedback,
                                                                                          phase(feedback)))
        for port in PLL_OUTPUTS:
            if not design.connected(name, port) or params.get(port + "_ENABLE", "ENABLED") != "ENABLED":
                continue
            shift = phase(port) - phase(feedback)
            after = (input_route[0] - feedback_route[1] + shift, input_route[1] - feedback_route[0] + shift)
            clock = design.names.get(design.net_of[(name, port)], "")
            rows.append((name, port, clock, input_route, feedback_route, shift, after))
    return rows, faults


def lpf_ports(path):
    with open(path) as handle:
        return set(re.findall(r'^\s*LOCATE\s+COMP\s+"([^"]+)"', handle.read(), re.M | re.I))


def main():
    parser = argparse.ArgumentParser(add_help=False, allow_abbrev=False)
    parser.add_argument("--terms", default=io_budgets.DOCUMENT)
    parser.add_argument("--all-interfaces", action="store_true")
    parser.add_argument("--tables-only", action="store_true")
    options, sys.argv[1:] = parser.parse_known_args()
    args = routed_timing.parse_arguments()
    rows = []
    with routed_timing.reported_errors():
        terms = None if options.tables_only else io_budgets.read_terms(options.terms)
        pins = lpf_ports(args.lpf) if args.lpf else set()
        design = routed_timing.open_design(args)
        for pad, cell in sorted(design.cells.items()):
            if cell["type"] != "TRELLIS_IO":
                continue
            name = port_of(design, pad)
            pins.add(name)
            if design.connected(pad, "O"):
                for (register, register_port), delay in input_paths(design, pad).items():
                    clock = capture_clock(design, register, register_port)
                    rows.append((name, "in", register, clock[0], clock[1], delay, clock[2:]))
            for pad_port in ("I", "T", "IOLDO", "IOLTO"):
                if design.connected(pad, pad_port):
                    for (register, register_port), delay in output_paths(design, pad, pad_port).items():
                        clock = capture_clock(design, register, register_port)
                        direction = "enable" if pad_port in ("T", "IOLTO") else "out"
                        rows.append((name, direction, register, clock[0], clock[1], delay, clock[2:]))
    if not rows:
        routed_timing.fail("no I/O path to or from a register found")

    # PER PIN
    print("%-18s %-6s %-18s %-8s %15s %15s  %s" % ("port", "dir", "clock", "edge", "path ns", "clock ns",
                                                   "register"))
    for name, direction, register, root, edge, delay, clock in rows:
        print("%-18s %-6s %-18s %-8s %7.3f %7.3f %7.3f %7.3f  %s" % (name, direction, root, edge, delay[0], delay[1],
                                                                      clock[0], clock[1], register))

    # PER BUS
    buses = collections.defaultdict(list)
    for name, direction, register, root, edge, delay, clock in rows:
        buses[(re.sub(r"\[\d+\]$", "", name), direction, root, edge)].append((delay, clock))
    print()
    print("%-18s %-6s %-18s %-8s %5s %15s %15s" % ("bus", "dir", "clock", "edge", "pins", "path ns", "clock ns"))
    for (name, direction, root, edge), members in sorted(buses.items()):
        print("%-18s %-6s %-18s %-8s %5d %7.3f %7.3f %7.3f %7.3f" % (
            name, direction, root, edge, len(members), min(d[0] for d, _ in members), max(d[1] for d, _ in members),
            min(c[0] for _, c in members), max(c[1] for _, c in members)))

    # PER PLL
    with routed_timing.reported_errors():
        plls, faults = pll_rows(design)
    if plls:
        print()
        print("%-18s %-6s %-18s %15s %15s %8s %15s" % ("pll", "output", "clock", "input ns", "feedback ns", "phase",
                                                     "after input"))
        for name, port, clock, input_route, feedback_route, shift, after in plls:
            print("%-18s %-6s %-18s %7.3f %7.3f %7.3f %7.3f %8.3f %7.3f %7.3f" % (
                name, port, clock, input_route[0], input_route[1], feedback_route[0], feedback_route[1], shift,
                after[0], after[1]))
    if args.nominal:
        routed_timing.fail("nominal delays: no I/O figure")

    # PER BUDGET
    failing = list(faults)
    if terms is not None:
        with routed_timing.reported_errors():
            margins, missed = io_budgets.evaluate(design, rows, plls, pins, terms, options.all_interfaces)
        print()
        print("%-30s %-18s %8s  %-16s %s" % ("budget", "margin", "ns", "worst pin", "routed terms, ns"))
        for margin in margins:
            print("%-30s %-18s %8.3f  %-16s %s" % (margin.budget, margin.name, margin.value, margin.pin, margin.terms))
            if margin.value < 0:
                failing.append("%s: %s margin %.3f ns at %s" % (margin.budget, margin.name, margin.value, margin.pin))
        for budget, reason in missed:
            print("%-30s %-18s %8s  %-16s %s" % (budget, "not computed", "-", "-", reason))
            failing.append("%s: not computed, %s" % (budget, reason))
        print("%d margins, %d below zero, %d budgets not computed" % (
            len(margins), len([m for m in margins if m.value < 0]), len(missed)))
    sys.stdout.flush()
    for fault in failing:
        print("error: " + fault, file=sys.stderr)
    if failing:
        sys.exit(1)


if __name__ == "__main__":
    main()
