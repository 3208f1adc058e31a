import argparse
import collections
import concurrent.futures
import csv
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
    subprocess.run(["verilator_coverage", "--annotate", str(folder), "--annotate-min", "1", str(merged)],
                   check=True, capture_output=True, text=True)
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
        rows = list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    return {(row["file"], row["anchor"]): row["reason"] for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "coverage"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", default=str(REPORT))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()

    binary = build(out, arguments.jobs)
    results = run_cases(binary, test_top.CI_CASES, out, arguments.jobs)
    failed = [name for name, passed, _ in results if not passed]
    missing = [name for name, _, path in results if not path.exists()]
    if missing:
        sys.exit(f"coverage: no coverage data from {', '.join(missing)}")
    lines = line_counts(annotate([path for _, _, path in results], out))
    if not lines:
        sys.exit("coverage: no RTL file in the annotated output")

    reasons = read_reasons()
    units = collections.OrderedDict()
    for name, (counted, missed) in lines.items():
        unit = name.split("/")[1]
        total, hits = units.get(unit, (0, 0))
        units[unit] = (total + len(counted), hits + len(counted) - len(missed))
    total = sum(value[0] for value in units.values())
    hits = sum(value[1] for value in units.values())
    percent = 100.0 * hits / total

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "tb", "tests/cases"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    table = ["| Unit | Lines | Covered | Percent |", "|---|---|---|---|"]
    for unit, (count, covered) in units.items():
        table.append(f"| {unit} | {count} | {covered} | {100.0 * covered / count:.1f} |")
    table.append(f"| all | {total} | {hits} | {percent:.1f} |")

    unexplained = 0
    uncovered = ["| File | Line | Points hit | Source | Reason |", "|---|---|---|---|---|"]
    for name, (counted, missed) in lines.items():
        text = (ROOT / name).read_text().splitlines()
        for number, hit in missed.items():
            source = text[number - 1].strip()
            reason = reasons.get((name, source), reasons.get((name, "*")))
            if reason is None:
                unexplained += 1
                reason = "no reason recorded"
            uncovered.append(f"| {name} | {number} | {hit} | `{source.replace('|', '&#124;')}` | {reason} |")

    report = [
        "# Line coverage of the top-level testbench",
        "",
        f"Generated by `python3 flow/line_coverage.py` at commit {commit}"
        + (" with uncommitted changes under rtl, tb or tests/cases" if dirty else "") + ".",
        "",
        "We build the top-level testbench with Verilator `--coverage-line` from the same sources and options as "
        "the CI build (FFT_LOG2N = 8), run every CI case of `tests/test_top.py` on it, merge the data and "
        "annotate the sources with `verilator_coverage --annotate-min 1`, which merges the instances of a module. A "
        "line counts when it carries at least one coverage point, and it is covered only when every point on it "
        "was hit. The "
        "four-state Icarus case and the unit testbenches add nothing to these figures.",
        "",
        f"Cases run: {len(results)}, of which {len(failed)} failed their testbench self-checks"
        + (f" ({', '.join(failed)})" if failed else "") + f". The target is {TARGET:.0f}% of the lines.",
        "",
        *table,
        "",
        "## Uncovered lines",
        "",
        "Reasons come from `flow/coverage_reasons.tsv`, matched by file and source text, where an anchor `*` "
        "gives the reason for every other uncovered line of its file.",
        "",
        *uncovered,
        "",
    ]
    pathlib.Path(arguments.report).write_text("\n".join(report))
    print("\n".join(table))
    print(f"coverage: {percent:.1f}% of {total} lines, {unexplained} uncovered lines without a reason")
    if failed:
        sys.exit(f"coverage: cases failed: {', '.join(failed)}")
    if percent < TARGET:
        sys.exit(f"coverage: {percent:.1f}% is below the {TARGET:.0f}% target")


if __name__ == "__main__":
    main()
