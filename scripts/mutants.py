#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py  Draw planted faults and check that each is caught
# ----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import tempfile
from concurrent.futures import ThreadPoolExecutor
import sys
import time

COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]
DELETED = "<deleted>"
STATUSES = {"live", "equivalent"}


class MutantError(Exception):
    pass


# ============================================================================
# Operators on Verilog lines
# ============================================================================

def code_of(line):
    """The line without its comment, and where the comment starts."""
    index = line.find("//")
    return (line, len(line)) if index < 0 else (line[:index], index)


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line):
    code, _ = code_of(line)
    results = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_index = match.end() - 1
        close_index = matching_paren(code, open_index)
        if close_index is None:
            continue
        condition = code[open_index + 1:close_index]
        results.append(line[:open_index + 1] + "!(" + condition + ")" + line[close_index:])
    return results


OPERAND = r"[A-Za-z_][\w.]*(?:\[[^\]]+\])?|\d+'[bdh][0-9a-fA-F_]+|\d+"


def nonblocking(code):
    return re.match(r"^\s*(?:[A-Za-z_][\w.]*(?:\[[^\]]+\])*|\{[^}]*\})\s*<=", code) is not None


def swap_comparison(line):
    code, _ = code_of(line)
    results = []
    pattern = r"(?<![<>=!])(%s)\s*(<=|>=|<|>)\s*(%s)" % (OPERAND, OPERAND)
    for match in re.finditer(pattern, code):
        depth = code[:match.start()].count("(") - code[:match.start()].count(")")
        if match.group(2) == "<=" and (depth == 0 or nonblocking(code[:match.end(2)])):
            continue
        if code[match.end():match.end() + 1] in ("<", ">", "="):
            continue
        swapped = "%s %s %s" % (match.group(3), match.group(2), match.group(1))
        results.append(line[:match.start()] + swapped + line[match.end():])
    return results


def off_by_one(line):
    code, _ = code_of(line)
    results = []
    for match in re.finditer(r"\b(\d+)'([dh])([0-9a-fA-F_]+)\b", code):
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        value = int(digits, 10 if base == "d" else 16)
        new = value + 1 if value + 1 < (1 << width) else value - 1
        text = "%d'%s%s" % (width, base, str(new) if base == "d" else "%X" % new)
        results.append(line[:match.start()] + text + line[match.end():])
    return results


def change_bit_index(line):
    code, _ = code_of(line)
    if re.match(r"^\s*(input|output|inout|wire|reg|localparam|parameter|integer|genvar)\b", code) \
            and "=" not in code:
        return []
    results = []
    for match in re.finditer(r"\b([A-Za-z_]\w*)\[(\d+)\]", code):
        index = int(match.group(2))
        new = index - 1 if index > 0 else index + 1
        results.append(line[:match.start(2)] + str(new) + line[match.end(2):])
    return results


def swap_equality(line):
    code, _ = code_of(line)
    results = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        other = "!=" if match.group(1) == "==" else "=="
        results.append(line[:match.start()] + other + line[match.end():])
    return results


def drop_or_term(line):
    code, _ = code_of(line)
    results = []
    for match in re.finditer(r"\s*(\|\||(?<![|(~\s])\s\|\s)\s*", code):
        if match.group(1).strip() == "|" and code[match.end():match.end() + 1] == "=":
            continue
        depth = 0
        end = match.end()
        while end < len(code):
            char = code[end]
            if char in "([{":
                depth += 1
            elif char in ")]}":
                if depth == 0:
                    break
                depth -= 1
            elif depth == 0 and (char in ";?:," or code.startswith("||", end) or code.startswith("&&", end)
                                 or code.startswith(" | ", end)):
                break
            end += 1
        while end > match.end() and code[end - 1] == " ":
            end -= 1
        if end > match.end():
            results.append(line[:match.start()] + line[end:])
    return results


def flip_constant_bit(line):
    code, _ = code_of(line)
    results = []
    for match in re.finditer(r"\b1'b([01])\b", code):
        results.append(line[:match.start()] + "1'b" + ("1" if match.group(1) == "0" else "0")
                       + line[match.end():])
    return results


RTL_OPERATORS = [
    ("invert condition", invert_condition),
    ("swap comparison operands", swap_comparison),
    ("off by one", off_by_one),
    ("change bit index", change_bit_index),
    ("swap == and !=", swap_equality),
    ("drop OR term", drop_or_term),
    ("flip constant bit", flip_constant_bit),
]


# ============================================================================
# Operators on constraint lines
# ============================================================================

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


def lpf_sites(lpf):
    """Package sites of the device that the constraints do not use."""
    with open(IODB) as handle:
        package = json.load(handle)["packages"]["CABGA554"]
    with open(lpf) as handle:
        used = set(re.findall(r'SITE "([A-Z]+\d+)"', handle.read()))
    return sorted(site for site in package if site not in used)


def move_pin(line, rng=None, sites=None):
    match = re.search(r'SITE "([A-Z]+\d+)"', line)
    if not match or not sites:
        return []
    return [line[:match.start(1)] + site + line[match.end(1):] for site in sites]


IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def change_io_type(line, rng=None, sites=None):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in IO_SWAP:
        return []
    return [line[:match.start(1)] + IO_SWAP[match.group(1)] + line[match.end(1):]]


def drop_frequency(line, rng=None, sites=None):
    return [DELETED] if re.match(r"^\s*FREQUENCY\b", line) else []


def change_frequency(line, rng=None, sites=None):
    match = re.match(r"^(\s*FREQUENCY\s+\w+\s+\"[^\"]+\"\s+)([0-9.]+)(\s*MHZ.*)$", line, re.I)
    if not match:
        return []
    value = float(match.group(2)) * 0.9
    return [match.group(1) + ("%.3f" % value).rstrip("0").rstrip(".") + match.group(3)]


LPF_OPERATORS = [
    ("move pin", move_pin),
    ("change IO_TYPE", change_io_type),
    ("drop FREQUENCY line", drop_frequency),
    ("change frequency", change_frequency),
]


# ============================================================================
# Operators on flow settings
# ============================================================================

def drop_option(line, rng=None, sites=None):
    code = line.split("#")[0]
    results = []
    for match in re.finditer(r"(?<=\s)(--?[a-z][\w-]*)(\s+(?![-\\;])\S+)?(?=\s|$)", code):
        option = match.group(1)
        takes_value = option in ("--package", "--speed", "--seed", "--placer", "--lpf", "--json", "--log",
                                 "--report", "--write", "--textcfg", "--placed-svg", "--top")
        end = match.end() if takes_value else match.end(1)
        results.append(line[:match.start()].rstrip(" ") + line[end:])
    return results


def change_number(line, rng=None, sites=None):
    code = line.split("#")[0]
    results = []
    for match in re.finditer(r"(?<![\w.$-])(\d+)(?![\w.])", code):
        results.append(line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():])
    return results


FLOW_OPERATORS = [
    ("drop option", drop_option),
    ("change number", change_number),
]


def operators_for(path):
    if path.endswith(".v") or path.endswith(".sv"):
        return "rtl", RTL_OPERATORS
    if path.endswith(".lpf"):
        return "lpf", LPF_OPERATORS
    if path.endswith(".sh") or path.endswith(".mk") or os.path.basename(path) == "Makefile":
        return "flow", FLOW_OPERATORS
    raise MutantError("no operators for %s" % path)


def mutations(kind, operator, line, sites):
    if kind == "rtl":
        return operator(line)
    return operator(line, None, sites)


def candidate_line(kind, line):
    text = line.strip()
    if not text:
        return False
    if kind == "rtl":
        return not text.startswith("//") and not text.startswith("`")
    return not text.startswith("#")


# ============================================================================
# Table
# ============================================================================

def read_table(path):
    rows, comments = [], []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise MutantError("%s must start with the header %s" % (path, "\t".join(COLUMNS)))
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#") or not line.strip():
            comments.append(line)
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise MutantError("%s:%d: expected %d columns" % (path, number, len(COLUMNS)))
        row = dict(zip(COLUMNS, fields))
        row["line"] = int(row["line"])
        if row["status"] not in STATUSES:
            raise MutantError("%s:%d: status must be live or equivalent" % (path, number))
        rows.append(row)
    return lines, rows


def locate(root, row):
    """Line index of a row's original text in the tree, or None if it is gone."""
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return None, []
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = row["line"] - 1
    if 0 <= index < len(lines) and lines[index] == row["original"]:
        return index, lines
    hits = [number for number, text in enumerate(lines) if text == row["original"]]
    if not hits:
        return None, lines
    return min(hits, key=lambda number: abs(number - index)), lines


def parses(root, path, lines):
    """A Verilog file must still parse after the fault is planted."""
    if not path.endswith(".v"):
        return True
    # Rows are planted side by side, so each parse has a scratch file of its own
    folder = os.path.join(root, "build", "mutants")
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, prefix="parse_", suffix=".v", delete=False) as handle:
        handle.write("\n".join(lines))
        scratch = handle.name
    try:
        result = subprocess.run(["yosys", "-q", "-p", "read_verilog -sv -I %s %s"
                                 % (os.path.join(root, "rtl", "common"), scratch)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    finally:
        os.remove(scratch)
    return result.returncode == 0


# ============================================================================
# Draw
# ============================================================================

def line_set(text):
    """Line numbers of a list such as 12,40-44."""
    numbers = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        numbers.update(range(int(first), int(last or first) + 1))
    return numbers


def draw(args):
    root = os.getcwd()
    lines, rows = read_table(args.table)
    kind, operators = operators_for(args.file)
    with open(args.file) as handle:
        source = handle.read().split("\n")
    sites = lpf_sites(args.file) if kind == "lpf" else None
    taken = {(row["file"], row["original"]) for row in rows}
    rng = random.Random(args.seed)

    allowed = line_set(args.lines) if args.lines else None
    candidates = [index for index, line in enumerate(source)
                  if (allowed is None or index + 1 in allowed)
                  and candidate_line(kind, line) and (args.file, line) not in taken
                  and any(mutations(kind, operator, line, sites) for _, operator in operators)]
    rng.shuffle(candidates)
    # Identifiers of removed rows, named in the table's comments, are not reused
    named = [int(number) for line in lines for number in re.findall(r"\bM(\d+)\b", line)]
    next_id = 1 + max([int(row["id"][1:]) for row in rows] + named + [0])
    added = []
    for index in candidates:
        if len(added) == args.count:
            break
        line = source[index]
        applicable = [(name, operator) for name, operator in operators
                      if mutations(kind, operator, line, sites)]
        name, operator = rng.choice(applicable)
        mutated = rng.choice(mutations(kind, operator, line, sites))
        planted = source[:index] + ([] if mutated == DELETED else [mutated]) + source[index + 1:]
        if not parses(root, args.file, planted):
            continue
        added.append(["M%d" % next_id, args.file, str(index + 1), name, line, mutated, args.check, "live"])
        next_id += 1
    if len(added) < args.count:
        raise MutantError("only %d of %d lines could be drawn from %s" % (len(added), args.count, args.file))

    with open(args.table, "a") as handle:
        lines_note = ", lines %s" % args.lines if args.lines else ""
        handle.write("# draw: %s%s, seed %d, %d rows, check %s\n"
                     % (args.file, lines_note, args.seed, args.count, args.check))
        for row in added:
            if any("\t" in field for field in row):
                raise MutantError("a drawn line holds a tab: %s" % row[4])
            handle.write("\t".join(row) + "\n")
            print("\t".join(row))
    return 0


# ============================================================================
# Run
# ============================================================================

def tree_files(root):
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=root,
                             capture_output=True, text=True, check=True).stdout.split("\n")
    return [name for name in listing if name and not name.startswith("build/") and name != "build"
            and os.path.isfile(os.path.join(root, name))]


def make_copy(root, files, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    for name in files:
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, name), destination)


def run_check(copy, check, timeout, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        # The check runs in a session of its own, so that a time-out stops the
        # simulator under make as well
        process = subprocess.Popen(["make", "--no-print-directory", "-C", copy, check, "BUILD=build"],
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    return status, time.time() - started


def run(args):
    root = os.getcwd()
    lines, rows = read_table(args.table)
    if len(rows) < 3:
        raise MutantError("the table holds %d rows, at least 3 are needed" % len(rows))
    if not any(operators_for(row["file"])[0] in ("lpf", "flow") for row in rows):
        raise MutantError("no row plants a fault in the constraints or flow settings")
    files = tree_files(root)
    os.makedirs(args.build, exist_ok=True)
    faults = []

    # Each check must pass on the unchanged tree, or it cannot judge a mutant
    clean = os.path.join(args.build, "clean")
    make_copy(root, files, clean)
    # Checks and rows run side by side, each in its own copy, and are
    # reported in table order
    checks = sorted({row["check"] for row in rows if row["status"] == "live"})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda check: run_check(clean, check, args.timeout,
                                                        os.path.join(args.build, "clean-%s.log" % check)),
                                checks))
    for check, (status, seconds) in zip(checks, results):
        print("clean   %-22s %s (%.0f s)" % (check, "passes" if status == 0 else "FAILS", seconds))
        if status != 0:
            faults.append("check %s fails on the unchanged tree (%s)" % (check, status))
    if faults:
        for fault in faults:
            print("mutants: %s" % fault, file=sys.stderr)
        return 1

    def plant(row):
        label = "%-4s %-26s %-22s" % (row["id"], row["operator"], row["check"])
        if row["status"] == "equivalent":
            return "%s equivalent, not run" % label, None
        index, source = locate(root, row)
        if index is None:
            return ("%s LINE GONE" % label,
                    "%s: its line is gone from %s, remove the row" % (row["id"], row["file"]))
        planted = source[:index] + ([] if row["mutated"] == DELETED else [row["mutated"]]) + source[index + 1:]
        if not parses(root, row["file"], planted):
            return ("%s DOES NOT BUILD" % label,
                    "%s: the planted fault does not build, remove the row" % row["id"])
        copy = os.path.join(args.build, row["id"])
        make_copy(root, files, copy)
        with open(os.path.join(copy, row["file"]), "w") as handle:
            handle.write("\n".join(planted))
        status, seconds = run_check(copy, row["check"], args.timeout, os.path.join(args.build, row["id"] + ".log"))
        moved = "" if index + 1 == row["line"] else ", line now %d" % (index + 1)
        if status == 0:
            return ("%s MISSED (%.0f s%s)" % (label, seconds, moved),
                    "%s: %s at %s:%d is not caught by %s"
                    % (row["id"], row["operator"], row["file"], index + 1, row["check"]))
        shutil.rmtree(copy)
        return "%s caught (%.0f s%s)" % (label, seconds, moved), None

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(plant, rows))
    for line, fault in outcomes:
        print(line)
        if fault:
            faults.append(fault)

    live = sum(1 for row in rows if row["status"] == "live")
    print("%d rows, %d live, %d faults" % (len(rows), live, len(faults)))
    for fault in faults:
        print("mutants: %s" % fault, file=sys.stderr)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Planted faults drawn from the tree and checked.")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append newly drawn rows to the table")
    drawing.add_argument("--table", required=True)
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--lines", help="draw only from these lines, e.g. 12,40-44")
    running = commands.add_parser("run", help="plant every live row in a copy and run its check")
    running.add_argument("--table", required=True)
    running.add_argument("--build", required=True)
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    try:
        return draw(args) if args.command == "draw" else run(args)
    except (OSError, ValueError, MutantError, subprocess.CalledProcessError) as error:
        print("mutants: %s" % error, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
