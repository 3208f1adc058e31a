import collections
import sys

import routed_timing

EDGE_CLOCK_PINS = {("IOLOGIC", "ECLK"), ("SIOLOGIC", "ECLK"), ("CLKDIVF", "CLKI")}


def hold_slacks(design):
    """Worst hold slack per capturing clock (root, edge) over every register input launched on the same root.

    Both corners are checked with all delays at one corner: the fast figures (pip and cell minimum) and the slow
    figures. The clock paths of launch and capture are taken at the same corner as the data."""
    worst = {}
    counted = collections.Counter()
    for cell, port in design.endpoints():
        clock_port = design.port_class(cell, port)[1]
        root, edge, clock_fast, clock_slow = design.clock(cell, clock_port)
        _, hold = design.setup_hold(cell, port)
        for (launch_root, launch_edge), (fast, slow, _, _) in design.arrival.get((cell, port), {}).items():
            if launch_root != root:
                continue
            offset = 0.0
            if launch_edge != edge:
                offset = design.periods.get(root, 0.0) / 2
            slack = min(fast - clock_fast, slow - clock_slow) + offset - hold
            counted[(root, edge)] += 1
            key = (root, edge)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, cell, port, launch_edge)
    return worst, counted


def main():
    args = routed_timing.parse_arguments()
    with routed_timing.reported_errors():
        design = routed_timing.open_design(args)
        if args.report:
            compared, differing = routed_timing.compare_with_report(design, args.report)
            print("arrivals compared with nextpnr's report: %d register inputs, %d differ" % (compared, differing))
            if differing:
                routed_timing.fail("the timing model does not reproduce nextpnr's arrivals")
        worst, counted = hold_slacks(design)
    if not worst:
        routed_timing.fail("no register-to-register path found")

    print("%-20s %-8s %10s %8s  %s" % ("clock", "edge", "checks", "slack", "worst register input"))
    for (root, edge), (slack, cell, port, _) in sorted(worst.items()):
        print("%-20s %-8s %10d %8.3f  %s.%s" % (root, edge, counted[(root, edge)], slack, cell, port))
    # An arc without its fast figure would make the check optimistic. Edge clock
    # pins have none, because nextpnr builds those routes outside its router, and
    # no hold check uses them.
    unwalked = len([arc for arc in design.unwalked if design.port_class(*arc)[0] != "clock"
                    or (design.cells[arc[0]]["type"], arc[1]) not in EDGE_CLOCK_PINS])
    if unwalked:
        print("%d routed arcs have no fast figure, so hold is not checked in full" % unwalked)
    failing = [key for key, value in worst.items() if value[0] < 0]
    print("%d clocks, %d with negative hold slack" % (len(worst), len(failing)))
    if args.nominal:
        routed_timing.fail("nominal delays: no hold figure")
    sys.exit(1 if failing or unwalked else 0)


if __name__ == "__main__":
    main()
