#!/usr/bin/env python3
"""Build the late change's bench on mutated copies of its sources and run it on each."""
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys
import tomllib

KEYS = {"name", "file", "line", "mutated", "survives"}
REQUIRED = ("name", "file", "line", "mutated")


def read_list(path):
    """The mutants of the list, and the faults found in it."""
    faults = []
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("mutant", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [], ["%s: %s" % (path, error)]
    if not entries:
        faults.append("%s: no mutant listed" % path)
    names = set()
    mutants = []
    for index, entry in enumerate(entries):
        label = entry.get("name", "entry %d" % (index + 1))
        unknown = sorted(set(entry) - KEYS)
        missing = [key for key in REQUIRED if not str(entry.get(key, "")).strip()]
        if unknown:
            faults.append("%s has unknown keys: %s" % (label, ", ".join(unknown)))
        elif missing:
            faults.append("%s lacks %s" % (label, ", ".join(missing)))
        elif label in names:
            faults.append("%s is listed twice" % label)
        elif entry["line"].strip() == entry["mutated"].strip():
            faults.append("%s changes nothing" % label)
        else:
            names.add(label)
            mutants.append(entry)
    return mutants, faults


def mutate(mutant, source, copy):
    """Copy the sources and replace the mutant's line; a fault, or None."""
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("applied", "base.sha256"))
    target = copy / mutant["file"]
    if not target.is_file():
        return "%s: no file %s in the sources" % (mutant["name"], mutant["file"])
    lines = target.read_text().splitlines(keepends=True)
    found = [number for number, text in enumerate(lines) if text.strip() == mutant["line"].strip()]
    if len(found) != 1:
        return "%s: the line is found %d times in %s, not once" % (mutant["name"], len(found), mutant["file"])
    number = found[0]
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = indent + mutant["mutated"].strip() + "\n"
    target.write_text("".join(lines))
    return None


def build(arguments, folder, sources):
    """Compile the bench in the folder; the binary, or None with the log's tail."""
    files = [str(sources / path) if not pathlib.Path(path).is_absolute() else path for path in arguments.relative]
    files += arguments.models
    # no C++ optimization: a build takes under a minute instead of four, and the runs stay short
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", arguments.top, "-Mdir", str(folder / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files
    log = folder / "build.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    binary = folder / "obj" / ("V" + arguments.top)
    if result.returncode != 0 or not binary.is_file():
        return None, log.read_text().splitlines()[-5:]
    return binary, []


def run_all(arguments, binary, folder):
    """Each run's outcome: (run, passed, first error line)."""
    outcomes = []
    (folder / "runs").mkdir(parents=True, exist_ok=True)
    for run in arguments.runs:
        log = folder / "runs" / (run.replace("+", "").replace(",", "_").replace("=", "_") + ".log")
        plusargs = run.split(",") + ["+probes", "+period_ns=%s" % arguments.period]
        try:
            with open(log, "w") as output:
                result = subprocess.run([str(binary)] + plusargs, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            outcomes.append((run, False, "no end after %d s" % arguments.timeout))
            continue
        text = log.read_text(errors="replace").splitlines()
        verdicts = [line for line in text if line.startswith("BENCH ")]
        passed = returncode == 0 and bool(verdicts) and verdicts[-1].startswith("BENCH PASS")
        first = next((line for line in text if line.startswith("ERROR")), None)
        if first is None:
            first = verdicts[-1] if verdicts else "exit %d with no BENCH line" % returncode
        outcomes.append((run, passed, first))
    return outcomes


def judge(arguments, mutant):
    """One mutant: its report lines and whether it meets its entry."""
    name = mutant["name"]
    folder = arguments.out / name
    fault = mutate(mutant, arguments.source, folder / "src")
    if fault:
        return ["FAIL %s" % fault], False
    binary, tail = build(arguments, folder, folder / "src")
    if binary is None:
        return ["FAIL %s: the bench does not build" % name] + ["  " + line for line in tail], False
    failed = [(run, first) for run, passed, first in run_all(arguments, binary, folder) if not passed]
    listed = "survives" in mutant
    if failed and not listed:
        runs = ", ".join(run.lstrip("+") for run, _ in failed)
        return ["CAUGHT %s by %s: %s" % (name, runs, failed[0][1][:160])], True
    if failed:
        return ["FAIL %s is listed as surviving, but %s fails: %s" % (name, failed[0][0].lstrip("+"),
                                                                      failed[0][1][:160])], False
    if listed:
        return ["SURVIVED %s, as listed: %s" % (name, mutant["survives"])], True
    return ["FAIL %s survived every run" % name], False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", type=pathlib.Path, required=True)
    parser.add_argument("--source", type=pathlib.Path, required=True, help="patched sources, with rtl/ and tb/")
    parser.add_argument("--files", nargs="+", required=True, help="RTL and bench files under --source")
    parser.add_argument("--models", nargs="*", default=[], help="memory models, taken as they are")
    parser.add_argument("--top", default="fatsia_cpe_tb")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run, comma separated")
    parser.add_argument("--reference", type=pathlib.Path, required=True, help="the bench built from --source")
    parser.add_argument("--period", required=True, help="core clock period in ns, the first clock's in the design description")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    source = arguments.source.resolve()
    arguments.source = source
    arguments.relative = []
    for path in arguments.files:
        resolved = pathlib.Path(path).resolve()
        try:
            arguments.relative.append(str(resolved.relative_to(source)))
        except ValueError:
            print("MUTANTS FAIL: %s is not under %s" % (path, source))
            return 1
    arguments.out.mkdir(parents=True, exist_ok=True)

    mutants, faults = read_list(arguments.list)
    for fault in faults:
        print("FAIL %s" % fault)

    # with no mutant on, every run must pass
    reference = run_all(arguments, arguments.reference, arguments.out / "reference")
    broken = [(run, first) for run, passed, first in reference if not passed]
    for run, first in broken:
        print("FAIL the unmutated bench fails %s: %s" % (run.lstrip("+"), first[:160]))
    if broken:
        print("MUTANTS FAIL: the unmutated bench does not pass")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for lines, met in pool.map(lambda mutant: judge(arguments, mutant), mutants):
            print("\n".join(lines), flush=True)
            results.append((lines[0].split()[0], met))

    caught = sum(1 for kind, _ in results if kind == "CAUGHT")
    survived = sum(1 for kind, _ in results if kind == "SURVIVED")
    missed = len(faults) + sum(1 for _, met in results if not met)
    print("FIGURE eco_mutants %d caught, %d listed survivors, of %d" % (caught, survived, len(mutants)))
    if missed:
        print("MUTANTS FAIL: %d of %d entries not met" % (missed, len(mutants) + len(faults)))
        return 1
    print("MUTANTS PASS: %d caught, %d listed survivors" % (caught, survived))
    return 0


if __name__ == "__main__":
    sys.exit(main())
