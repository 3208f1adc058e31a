import json
import re
import sys

# The 160 MHz edge clocks reach only the IDDRX2F cells on a dedicated path, which nextpnr does not time.
CLOCKS = {
    "clk_proc": 80.0, "clk_adc0": 80.0, "clk_adc1": 80.0, "clk_dac": 50.0, "clk_sdram": 100.0,
    "clk_sdram_rd": 100.0, "clk_usb": 100.0,
}
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
             "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"]


def clock_name(net):
    for name in sorted(CLOCKS, key=len, reverse=True):
        if re.search(r"(^|[._$])%s($|[._$\[])" % name, net):
            return name
    return None


def main():
    report_path, log_path = sys.argv[1], sys.argv[2]
    report = json.load(open(report_path))
    log = open(log_path).read()
    problems = []

    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            problems.append("report has no %s section" % key)
    if problems:
        print("\n".join(problems))
        sys.exit(1)

    print("| clock net | target MHz | achieved MHz | result |")
    print("|---|---|---|---|")
    seen = set()
    for net, entry in sorted(report["fmax"].items()):
        name = clock_name(net)
        seen.add(name)
        result = "met" if entry["achieved"] >= entry["constraint"] else "MISSED"
        print("| %s | %.2f | %.2f | %s |" % (net, entry["constraint"], entry["achieved"], result))
        if result != "met":
            problems.append("clock %s misses %.2f MHz (%.2f MHz)" % (net, entry["constraint"], entry["achieved"]))
        if name and abs(entry["constraint"] - CLOCKS[name]) > 0.01:
            problems.append("clock %s constrained at %.2f MHz, expected %.2f" % (net, entry["constraint"], CLOCKS[name]))
    # A clock with no path inside its own domain has no fmax line; it must still show in a timed crossing.
    crossing_ends = set()
    for path in report["critical_paths"]:
        crossing_ends.update(clock_name(path[end]) for end in ("from", "to"))
    for name in CLOCKS:
        if name in seen:
            continue
        if name in crossing_ends:
            print("| %s | %.2f | no path inside the domain, crossings only | see flow/crossings.py |" % (name, CLOCKS[name]))
        else:
            problems.append("clock %s not reported" % name)

    for line in log.splitlines():
        if re.search(r"no clock constraint|unconstrained|Warning: .*clock|Hold/min time violation", line, re.IGNORECASE):
            problems.append("log: " + line.strip())

    print()
    print("| resource | used | available |")
    print("|---|---|---|")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None:
            problems.append("utilization has no %s" % name)
            continue
        print("| %s | %d | %d |" % (name, entry["used"], entry["available"]))

    print()
    for path in report["critical_paths"]:
        total = sum(step["delay"] for step in path["path"])
        logic = sum(step["delay"] for step in path["path"] if step["type"] == "logic")
        first, last = path["path"][0]["from"], path["path"][-1]["to"]
        print("%s -> %s: %.2f ns (%.2f ns logic, %d steps)" % (path["from"], path["to"], total, logic, len(path["path"])))
        print("  from %s at %s" % (first["cell"], first["loc"]))
        print("  to   %s at %s" % (last["cell"], last["loc"]))

    if problems:
        print()
        print("\n".join("FAIL: " + problem for problem in problems))
        sys.exit(1)


if __name__ == "__main__":
    main()
