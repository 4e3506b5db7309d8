# ==========================================================================
# final_sim.py : testbench runs on the final netlists of every level
# ==========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from scan_shift import cell_models

FLAVOUR = re.compile(rb"_ASAP7_75t_(\w+)\b")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


def fail(message):
    print(f"FINAL-SIM-FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# File list and run arguments
# --------------------------------------------------------------------------

def flavours(paths):
    found = set()
    for path in paths:
        try:
            found |= {match.decode() for match in set(FLAVOUR.findall(Path(path).read_bytes()))}
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    return found


# Each test takes the first plusargs of the design description that name it,
# so the fault pattern is the one that sign-off runs.
def test_arguments(description, tests):
    bench = json.loads(Path(description).read_text())["bench"]
    arguments = {}
    for test in tests:
        for entry in bench["plusargs"]:
            words = entry.split()
            if f"+test={test}" in words:
                arguments[test] = words
                break
        else:
            fail(f"{description} has no bench run +test={test}")
    return bench, arguments


def write_files(options):
    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    netlists = options.block + [options.netlist]
    for path in netlists + options.macro_models:
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    bench, arguments = test_arguments(options.design, options.tests)
    files = cell_models(options.cell_models, out_dir, flavours(netlists))
    files += [str(Path(path).resolve()) for path in options.macro_models + netlists]
    files += [str(Path(path).resolve()) for path in options.package + bench["files"]]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")

    for test, words in arguments.items():
        (out_dir / f"{test}.args").write_text("\n".join(words) + "\n")
        print(f"{test}: {' '.join(words)}")
    print(f"files: {len(files)}, netlists {', '.join(netlists)}")
    (out_dir / "bench_top").write_text(bench["top"] + "\n")


# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# A run passes only with a zero exit, one BENCH PASS line and every figure
# it is asked for. The workload run must also meet the rate and latency
# targets, which the bench prints but does not judge.
def summarize(options):
    out_dir = Path(options.out)
    needed = {}
    for entry in options.figures:
        test, _, names = entry.partition("=")
        needed[test] = names.split(",")

    rows = []
    failures = []
    for test in options.tests:
        log = out_dir / f"{test}.log"
        status = out_dir / f"{test}.rc"
        if not log.is_file() or not status.is_file():
            failures.append(f"{test}: no log or exit status")
            continue
        exit_text = status.read_text().strip()
        verdicts = []
        figures = {}
        for line in log.read_text(errors="replace").splitlines():
            line = line.strip()
            if VERDICT.match(line):
                verdicts.append(VERDICT.match(line).group(1))
            elif FIGURE.match(line):
                name, value = FIGURE.match(line).groups()
                figures[name] = value
            if line.startswith(("BENCH ", "FIGURE ", "INFO BIST_STATUS")):
                rows.append(f"{test:<12} {line}")
        wall = out_dir / f"{test}.wall"
        if wall.is_file():
            rows.append(f"{test:<12} wall {wall.read_text().strip()} s")

        if exit_text != "0":
            failures.append(f"{test}: the simulator exited with {exit_text or 'no status'}")
        if verdicts != ["PASS"]:
            failures.append(f"{test}: BENCH lines {verdicts or 'missing'}")
        for name in needed.get(test, []):
            if name not in figures:
                failures.append(f"{test}: FIGURE {name} missing")
                continue
            try:
                value = float(figures[name])
            except ValueError:
                failures.append(f"{test}: FIGURE {name} {figures[name]} is not a number")
                continue
            if name == "lookups_per_pipe_cycle" and value < options.min_rate:
                failures.append(f"{test}: {value} lookups per pipe cycle, under {options.min_rate}")
            if name == "latency_cycles" and value > options.max_latency:
                failures.append(f"{test}: latency of {value:.0f} cycles, over {options.max_latency}")

    lines = rows + [f"FAIL {text}" for text in failures]
    lines.append("FINAL-SIM FAIL" if failures else f"FINAL-SIM PASS: {len(options.tests)} runs")
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--netlist", required=True)
    files.add_argument("--block", nargs="*", default=[])
    files.add_argument("--cell-models", required=True)
    files.add_argument("--macro-models", nargs="*", default=[])
    files.add_argument("--package", nargs="*", default=[])
    files.add_argument("--design", required=True)
    files.add_argument("--tests", nargs="+", required=True)
    files.add_argument("--out", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--tests", nargs="+", required=True)
    summary.add_argument("--figures", nargs="*", default=[], metavar="TEST=NAME,NAME")
    summary.add_argument("--min-rate", type=float, required=True)
    summary.add_argument("--max-latency", type=int, required=True)
    summary.add_argument("--out", required=True)

    options = parser.parse_args()
    if options.command == "files":
        write_files(options)
        return 0
    return summarize(options)


if __name__ == "__main__":
    sys.exit(main())
