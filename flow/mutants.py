import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "anchor", "operator", "check", "note"]

# FAULT OPERATORS
# Each takes a line and returns the faulty line, or None where it does not apply.


def swap_plus_minus(line):
    code, _, comment = line.partition("//")
    match = re.search(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(\{'])", code)
    if not match:
        return None
    other = "-" if match.group(1) == "+" else "+"
    return code[:match.start(1)] + other + code[match.end(1):] + ("//" + comment if comment else "")


def flip_relation(line):
    code, _, comment = line.partition("//")
    if re.match(r"\s*\w[\w\[\]\.:]*\s*<=", code) and code.count("<=") == 1:
        return None
    for old, new in ((" == ", " != "), (" != ", " == "), (" < ", " >= "), (" > ", " <= "), (" >= ", " < ")):
        if old in code:
            return code.replace(old, new, 1) + ("//" + comment if comment else "")
    return None


def swap_logic(line):
    for old, new in ((" && ", " || "), (" || ", " && "), (" & ", " | "), (" | ", " & ")):
        if old in line.partition("//")[0]:
            return line.replace(old, new, 1)
    return None


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)(\s*begin)?\s*$", line)
    if not match:
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def constant_plus_one(line):
    # numbers inside a bit select only resize the operand, so they are left alone
    code, _, comment = line.partition("//")
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code):
        if code[:match.start()].count("[") > code[:match.start()].count("]"):
            continue
        return code[:match.start()] + str(int(match.group(1)) + 1) + code[match.end():] + ("//" + comment if comment else "")
    return None


def stuck_at_zero(line):
    match = re.match(r"(\s*[\w\[\]\.:]+\s*<=\s*)([^;]+);(.*)$", line)
    if not match or match.group(2).strip() in ("'0", "0", "1'b0"):
        return None
    return match.group(1) + "'0;" + match.group(3)


def swap_io_type(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def halve_frequency(line):
    match = re.search(r"FREQUENCY (?:PORT|NET) \"?[\w\[\]\.]+\"? ([\d.]+) MHZ", line)
    if not match:
        return None
    value = float(match.group(1)) / 2
    return line[:match.start(1)] + ("%g" % value) + line[match.end(1):]


def shift_site(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


def change_speed_grade(line):
    if "--speed 8" not in line:
        return None
    return line.replace("--speed 8", "--speed 6", 1)


RTL_OPERATORS = [swap_plus_minus, flip_relation, swap_logic, invert_condition, constant_plus_one, stuck_at_zero]
CONSTRAINT_OPERATORS = [swap_io_type, halve_frequency, shift_site]
FLOW_OPERATORS = [change_speed_grade]
OPERATORS = {function.__name__: function for function in RTL_OPERATORS + CONSTRAINT_OPERATORS + FLOW_OPERATORS}


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE, escapechar="\\"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n", quoting=csv.QUOTE_NONE,
                                escapechar="\\")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path, operators):
    lines = open(path).read().splitlines()
    found = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#") or lines.count(line) > 1:
            continue
        for operator in operators:
            if operator(line) is not None:
                found.append((line, operator.__name__))
    return found


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    for path, check in zip(arguments.files, arguments.checks):
        operators = RTL_OPERATORS if path.endswith(".sv") else CONSTRAINT_OPERATORS if path.endswith(".lpf") else FLOW_OPERATORS
        candidates = candidate_lines(path, operators)
        if not candidates:
            sys.exit("mutants: no line of %s takes an operator" % path)
        line, operator = generator.choice(candidates)
        rows.append({"id": str(next_id), "file": path, "anchor": line.strip(), "operator": operator, "check": check,
                     "note": ""})
        next_id += 1
    write_table(rows)


def apply(root, row):
    path = os.path.join(root, row["file"])
    lines = open(path).read().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        raise RuntimeError("anchor of fault %s found %d times in %s" % (row["id"], len(matches), row["file"]))
    index = matches[0]
    faulty = OPERATORS[row["operator"]](lines[index].rstrip("\n"))
    if faulty is None:
        raise RuntimeError("operator %s does not apply to the anchor of fault %s" % (row["operator"], row["id"]))
    lines[index] = faulty + "\n"
    open(path, "w").write("".join(lines))
    return lines[index].strip()


def copy_checkout(files, prefix):
    root = tempfile.mkdtemp(prefix=prefix)
    for name in files:
        if os.path.exists(name):
            os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
            shutil.copy2(name, os.path.join(root, name))
    return root


def check(command, root):
    return subprocess.run(command, shell=True, cwd=root, capture_output=True, text=True)


def run(arguments):
    rows = read_table()
    if not rows:
        sys.exit("mutants: empty table")
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    escaped = []
    for row in rows:
        if arguments.only and row["id"] not in arguments.only:
            continue
        if row["note"].startswith("equivalent"):
            print("fault %s %s %s: listed as %s" % (row["id"], row["operator"], row["file"], row["note"]))
            continue

        # The check runs on a clean copy and on a faulty one side by side. It must pass on
        # the clean copy, or its failure on the faulty one would prove nothing.
        clean = copy_checkout(files, "jta-clean%s-" % row["id"])
        root = copy_checkout(files, "jta-fault%s-" % row["id"])
        faulty = apply(root, row)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            baseline = pool.submit(check, row["check"], clean)
            result = pool.submit(check, row["check"], root)
            baseline, result = baseline.result(), result.result()
        shutil.rmtree(clean, ignore_errors=True)
        if baseline.returncode != 0:
            print(baseline.stdout[-2000:] + baseline.stderr[-2000:])
            sys.exit("mutants: the check of fault %s fails on the clean design" % row["id"])

        caught = result.returncode != 0
        print("fault %s %s %s: %s" % (row["id"], row["operator"], row["file"], "caught" if caught else "ESCAPED"))
        print("  %s" % faulty)
        if not caught:
            escaped.append(row["id"])
            print(result.stdout[-2000:])
        shutil.rmtree(root, ignore_errors=True)
    if escaped:
        sys.exit("mutants: faults %s escaped their checks" % ", ".join(escaped))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--checks", nargs="+", required=True)
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        if len(arguments.files) != len(arguments.checks):
            sys.exit("mutants: one check per file")
        draw(arguments)
    else:
        run(arguments)


if __name__ == "__main__":
    main()
