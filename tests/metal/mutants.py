#!/usr/bin/env python3
"""Hand-written mutants of the lock and REVISION, each run on the metal-only revision's lock runs."""
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

MUTATED_FILE = "rtl/config_regs.sv"
COPIED = ("rtl", "tb", "tests", "design.json")
SEPARATOR = " => "


def fail(message):
    print(f"mutants: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_list(path):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("mutant "):
                name = text[len("mutant "):].strip()
                if not name.replace("_", "").isalnum() or name == "original":
                    fail(f"{path}:{number}: mutant name {name!r}")
                if any(name == known for known, _ in mutants):
                    fail(f"{path}:{number}: mutant {name} named twice")
                mutants.append((name, []))
            elif SEPARATOR in text and mutants:
                found, replacement = (part.strip() for part in text.split(SEPARATOR, 1))
                if not found or found == replacement:
                    fail(f"{path}:{number}: an edit that changes nothing")
                mutants[-1][1].append((found, replacement))
            else:
                fail(f"{path}:{number}: neither a mutant name nor an edit: {text}")
    if not mutants:
        fail(f"{path} holds no mutant")
    for name, edits in mutants:
        if not edits:
            fail(f"mutant {name} has no edit")
    return mutants


def mutate(text, name, edits):
    for found, replacement in edits:
        count = text.count(found)
        if count != 1:
            fail(f"mutant {name}: {found!r} occurs {count} times in {MUTATED_FILE}, not once")
        text = text.replace(found, replacement)
    return text


def lock_runs(source):
    with open(os.path.join(source, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    runs = [run for run in plusargs if run.split()[0] == "+test=lock"]
    if not runs:
        fail(f"{source}/design.json names no lock run")
    return runs


def run_copy(copy, runs):
    """The bench on one copy: (verdict, seconds, first failure)."""
    environment = dict(os.environ, BENCH_WORK=os.path.join(copy, "work"), BENCH_JOBS="1", BENCH_OPT="-O0")
    start = time.monotonic()
    try:
        result = subprocess.run(["bash", "tb/run_bench.sh", *runs], cwd=copy, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = None
    seconds = time.monotonic() - start
    with open(os.path.join(copy, "bench.txt"), "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    if status is None:
        return "timeout", seconds, "the build and runs took over 1800 s"
    if any(line.startswith("build failed") for line in lines):
        return "broken", seconds, "the bench did not build, see " + os.path.join(copy, "work", "build.log")
    summary = [line for line in lines if line.endswith(" failed") and " passed, " in line]
    if not summary:
        return "broken", seconds, "run_bench.sh printed no summary"
    if status == 0 and summary[-1] == f"{len(runs)} passed, 0 failed":
        return "passed", seconds, ""
    first = next((line.strip() for line in lines if "BENCH FAIL" in line), summary[-1])
    return "failed", seconds, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/metal/src", help="patched copy of the metal-only revision")
    parser.add_argument("--list", default="tests/metal/mutants.txt", help="mutants to apply")
    parser.add_argument("--work", default="build/metal/mutants", help="folder for the mutated copies")
    parser.add_argument("--parallel", type=int, default=4, help="copies built and run at once, one thread each")
    arguments = parser.parse_args()

    for path in (MUTATED_FILE, "tb/run_bench.sh", "tb/lock_runs.sv", "design.json"):
        if not os.path.isfile(os.path.join(arguments.source, path)):
            fail(f"{arguments.source}/{path} is missing, make metal_sources builds the revision's copy")
    if shutil.which("verilator") is None:
        fail("verilator is not on the path")
    mutants = read_list(arguments.list)
    runs = lock_runs(arguments.source)

    # Copies
    with open(os.path.join(arguments.source, MUTATED_FILE)) as handle:
        original = handle.read()
    shutil.rmtree(arguments.work, ignore_errors=True)
    copies = [("original", original)] + [(name, mutate(original, name, edits)) for name, edits in mutants]
    for name, text in copies:
        copy = os.path.join(arguments.work, name)
        for item in COPIED:
            source = os.path.join(arguments.source, item)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(copy, item))
            else:
                shutil.copy(source, os.path.join(copy, item))
        with open(os.path.join(copy, MUTATED_FILE), "w") as handle:
            handle.write(text)

    # Runs
    print(f"mutants: {len(mutants)} mutated copies of {MUTATED_FILE} and the original, runs {', '.join(runs)}, "
          f"{arguments.parallel} at once", flush=True)
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = {name: pool.submit(run_copy, os.path.join(arguments.work, name), runs) for name, _ in copies}
        outcomes = {name: future.result() for name, future in futures.items()}

    # Verdicts
    caught = 0
    faults = []
    for name, _ in copies:
        verdict, seconds, detail = outcomes[name]
        if name == "original":
            label = "passes" if verdict == "passed" else f"does not pass ({verdict})"
            if verdict != "passed":
                faults.append("the unmutated copy does not pass")
        elif verdict == "failed":
            label = "caught"
            caught += 1
        elif verdict == "passed":
            label = "SURVIVED"
            faults.append(f"mutant {name} survived")
        else:
            label = f"not judged ({verdict})"
            faults.append(f"mutant {name} could not be judged: {detail}")
        print(f"{name:26s} {label:24s} {seconds:6.1f} s  {detail}")
    print(f"mutants: {caught} of {len(mutants)} caught, in {time.monotonic() - start:.0f} s")
    if faults:
        for fault in faults:
            print(f"mutants: FAIL: {fault}", file=sys.stderr)
        return 1
    print("mutants: PASS, every mutant is caught and the unmutated copy passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
