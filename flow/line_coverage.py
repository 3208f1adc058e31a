import argparse
import collections
import concurrent.futures
import csv
import fnmatch
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import test_top  # noqa: E402
from top import sim  # noqa: E402

TARGET = 90.0
TABLES = ["rtl/stimulus/quarter_sine_rom.sv"]   # files made of lookup-table entries only
REASONS = ROOT / "flow" / "coverage_reasons.tsv"
REPORT = ROOT / "runs" / "coverage.md"

# Same build as the top-level testbench, with line coverage added.
OPTIONS = ["--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-assign", "unique", "--x-initial", "unique", "-O3", "--top-module", "tb_top", "-GFFT_LOG2N=8",
           "-CFLAGS", "-O2", "--coverage-line"]


def build(out, jobs):
    sim.tool("verilator")
    files = sim.sources()
    folder = out / f"verilator_{sim._key(files, OPTIONS)}"
    binary = folder / "Vtb_top"
    if binary.exists():
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *OPTIONS, "-j", str(jobs), "--Mdir", str(folder / "obj"), "-o", str(binary)]
    result = subprocess.run(command + [str(path) for path in files], cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        sys.exit(f"coverage: verilator build failed, see {folder / 'build.log'}")
    return binary


def run_cases(binary, names, out, jobs):
    data = out / "data"
    data.mkdir(parents=True, exist_ok=True)
    for stale in data.glob("*.dat"):
        stale.unlink()

    def one(name):
        path = data / f"{name}.dat"
        result = sim.run_case(binary, test_top.CASES / name, out / "runs" / name,
                              extra=[f"+verilator+coverage+file+{path}"])
        return name, result["passed"], path

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(one, names))


# LINE TABLE

def annotate(paths, out):
    merged = out / "merged.dat"
    folder = out / "annotated"
    subprocess.run(["verilator_coverage", "--write", str(merged), *map(str, paths)], check=True,
                   capture_output=True, text=True)
    # --annotate-all, or a file without a missed line is left out and its lines go uncounted
    subprocess.run(["verilator_coverage", "--annotate", str(folder), "--annotate-all", "--annotate-min", "1",
                    str(merged)], check=True, capture_output=True, text=True)
    return folder


def line_counts(folder):
    """Per RTL file, the lines that carry a coverage point and those among them with a
    point below one hit, from the annotated sources. verilator_coverage marks a line "%"
    when no point on it was hit and "~" when only some were, and both count as missed."""
    lines = {}
    for source in sorted((ROOT / "rtl").rglob("*.sv")):
        annotated = folder / source.relative_to(ROOT)
        if not annotated.exists():
            annotated = folder / source.name
        if not annotated.exists():
            continue
        counted, missed = [], {}
        for number, text in enumerate(annotated.read_text().splitlines(), start=1):
            match = re.match(r"^([ %~])(\d+) ", text)
            if not match:
                continue
            counted.append(number)
            if match.group(1) != " ":
                missed[number] = "none" if match.group(1) == "%" else "some"
        lines[source.relative_to(ROOT).as_posix()] = (counted, missed)
    return lines


def read_reasons():
    with open(REASONS) as handle:
        return list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))


def reason_for(reasons, name, source):
    """The first row whose file pattern takes the file and whose anchor takes the line: the
    exact source text, re: and a regular expression, or * for any line."""
    for row in reasons:
        if not fnmatch.fnmatch(name, row["file"]):
            continue
        anchor = row["anchor"]
        if anchor == "*" or anchor == source or (anchor.startswith("re:") and re.search(anchor[3:], source)):
            return row["reason"]
    return None


def unit_table(lines):
    units = collections.OrderedDict()
    for name, (counted, missed) in lines.items():
        total, hits = units.get(name.split("/")[1], (0, 0))
        units[name.split("/")[1]] = (total + len(counted), hits + len(counted) - len(missed))
    total = sum(value[0] for value in units.values())
    hits = sum(value[1] for value in units.values())
    table = ["| Unit | Lines | Covered | Percent |", "|---|---|---|---|"]
    for unit, (count, covered) in units.items():
        table.append(f"| {unit} | {count} | {covered} | {100.0 * covered / count:.1f} |")
    table.append(f"| all | {total} | {hits} | {100.0 * hits / total:.1f} |")
    return table, 100.0 * hits / total


def uncovered_table(lines):
    reasons = read_reasons()
    unexplained = 0
    rows = ["| File | Line | Points hit | Source | Reason |", "|---|---|---|---|---|"]
    for name, (counted, missed) in lines.items():
        text = (ROOT / name).read_text().splitlines()
        for number, hit in missed.items():
            source = text[number - 1].strip()
            reason = reason_for(reasons, name, source)
            if reason is None:
                unexplained += 1
                reason = "no reason recorded"
            rows.append(f"| {name} | {number} | {hit} | `{source.replace('|', '&#124;')}` | {reason} |")
    return rows, unexplained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "coverage"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", default=str(REPORT))
    parser.add_argument("--report-only", action="store_true", help="annotate the data of the last run again")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()

    if arguments.report_only:
        results = [(name, (out / "runs" / name / "sim.log").read_text().find("tb_top: PASS") >= 0,
                    out / "data" / f"{name}.dat") for name in test_top.CI_CASES]
    else:
        results = run_cases(build(out, arguments.jobs), test_top.CI_CASES, out, arguments.jobs)
    failed = [name for name, passed, _ in results if not passed]
    missing = [name for name, _, path in results if not path.exists()]
    if missing:
        sys.exit(f"coverage: no coverage data from {', '.join(missing)}")
    lines = line_counts(annotate([path for _, _, path in results], out))
    if not lines:
        sys.exit("coverage: no RTL file in the annotated output")

    table, percent = unit_table(lines)
    _, plain = unit_table({name: value for name, value in lines.items() if name not in TABLES})
    uncovered, unexplained = uncovered_table(lines)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "tb", "tests"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    report = [
        "# Line coverage of the top-level testbench",
        "",
        f"Generated by `python3 flow/line_coverage.py` at commit {commit}"
        + (" with uncommitted changes under rtl, tb or tests" if dirty else "") + ".",
        "",
        "We build the top-level testbench with Verilator `--coverage-line` from the same sources and options as "
        "the CI build (FFT_LOG2N = 8), run every CI case of `tests/test_top.py` on it, merge the data and annotate "
        "the sources with `verilator_coverage --annotate-all --annotate-min 1`, which merges the instances of a "
        "module. A line counts when it carries at least one coverage point, and it is covered only when every "
        "point on it was hit. The four-state Icarus case and the unit testbenches add nothing to these figures.",
        "",
        f"Cases run: {len(results)}, of which {len(failed)} failed their testbench self-checks"
        + (f" ({', '.join(failed)})" if failed else "") + f". The target is {TARGET:.0f}% of the lines.",
        "",
        *table,
        "",
        f"{', '.join(TABLES)} is a lookup table of one entry a line, so that file alone adds "
        f"{sum(len(lines[name][0]) for name in TABLES if name in lines)} lines. Without it the figure is "
        f"{plain:.1f}%, and the target is judged on that figure.",
        "",
        "## Uncovered lines",
        "",
        "Reasons come from `flow/coverage_reasons.tsv`. The first row whose file pattern and anchor match a line "
        "gives its reason. An anchor is the exact source text, a regular expression after `re:`, or `*` for any "
        "line of the file.",
        "",
        *uncovered,
        "",
    ]
    pathlib.Path(arguments.report).write_text("\n".join(report))
    print("\n".join(table))
    print(f"coverage: {percent:.1f}% of the lines, {plain:.1f}% without the lookup tables, "
          f"{unexplained} uncovered lines without a reason")
    if failed:
        sys.exit(f"coverage: cases failed: {', '.join(failed)}")
    if plain < TARGET:
        sys.exit(f"coverage: {plain:.1f}% is below the {TARGET:.0f}% target")


if __name__ == "__main__":
    main()
