import collections
import re
import sys

import routed_timing


def unit_of(name):
    # lane units by kind, other units by top-level instance
    name = name.lstrip("\\")
    match = re.match(r"gen_lane\[(\d)\]\.lane_unit\.(?:g_channel\[(\d)\]\.)?([A-Za-z_]+)", name)
    if match:
        lane, channel, unit = match.groups()
        return "lane%s.%s%s" % (lane, unit, "" if channel is None else "[%s]" % channel)
    return re.split(r"[./\[$]", name)[0]


def worst_source(design, cell, port, domain):
    """Walk back along the latest arrival of one launching clock to the register that starts the path."""
    here = (cell, port)
    for _ in range(10000):
        best = None
        for (source, delay) in design.fanin(*here):
            arrival = design.arrival.get(source, {}).get(domain)
            if arrival is not None and (best is None or arrival[2] + delay[1] > best[0]):
                best = (arrival[2] + delay[1], source)
        if best is None:
            return here
        here = best[1]
    return here


def main():
    args = routed_timing.parse_arguments()
    with routed_timing.reported_errors():
        design = routed_timing.open_design(args)
        failing = []
        for cell, port in design.endpoints():
            clock_port = design.port_class(cell, port)[1]
            root, edge, _, clock_slow = design.clock(cell, clock_port)
            period = design.periods.get(root)
            if period is None:
                continue
            setup, _ = design.setup_hold(cell, port)
            for (launch_root, launch_edge), (_, _, late, _) in design.arrival.get((cell, port), {}).items():
                if launch_root != root:
                    continue
                required = period + clock_slow - setup
                if launch_edge != edge:
                    required -= period / 2
                slack = required - late
                if slack < 0:
                    failing.append((slack, root, cell, port, (launch_root, launch_edge)))

    failing.sort()
    groups = collections.defaultdict(list)
    for slack, root, cell, port, domain in failing:
        source = worst_source(design, cell, port, domain)
        groups[(root, unit_of(source[0]), unit_of(cell))].append((slack, source[0], cell))
    print("%d register inputs with negative setup slack" % len(failing))
    print("%-12s %-34s %-34s %6s %8s  %s" % ("clock", "from", "to", "ends", "worst", "worst path"))
    for key, entries in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        slack, source, cell = min(entries)
        print("%-12s %-34s %-34s %6d %8.3f  %s -> %s" % (key[0], key[1], key[2], len(entries), slack, source[:70], cell[:70]))


if __name__ == "__main__":
    main()
