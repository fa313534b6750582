#!/usr/bin/env python3
"""Run the continuous-integration steps, some side by side, and count them."""

import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

OUT = "build/ci"
CI_VIEWS = "build/ci/tile_views"

# Steps in a group run side by side; groups run one after the other. A step
# may be a list of commands, run in order until one fails.
GROUPS = [
    [
        ("model tests", ["python3", "-m", "pytest", "-q", "tests/test_model.py"]),
        ("four-state reset check", ["python3", "scripts/xcheck.py"]),
        ("rnea_tile bench, coverage and mutants",
         ["signoff", "run", "signoff/rnea_tile.toml", "--only", "lock,design,bench,coverage,mutants",
          "--out", f"{OUT}/rnea_tile"]),
        ("rbd_grad bench, coverage and mutants",
         ["signoff", "run", "signoff/rbd_grad.toml", "--only", "lock,design,bench,coverage,mutants",
          "--out", f"{OUT}/rbd_grad"]),
        ("rnea_tile flow to global placement and floorplan check", ["make", "ci-tile"]),
    ],
    [
        ("rnea_tile early sign-off",
         ["signoff", "run", "signoff/rnea_tile.toml", "--early", "build/rnea_tile/global_place.odb",
          "--out", f"{OUT}/rnea_tile_early"]),
        ("rbd_grad synthesis on the placed tile's views, and early sign-off", [
            ["make", "ci-tile-views"],
            ["make", "top-synth", f"TILE_VIEWS={CI_VIEWS}"],
            ["signoff", "run", "signoff/rbd_grad.toml", "--early", "build/rbd_grad/synth.v",
             "-D", f"tile_views={CI_VIEWS}", "--out", f"{OUT}/rbd_grad_early"],
        ]),
        ("rbd_grad_eco1 bench, coverage and mutants on the patched RTL", [
            ["make", "eco1-source"],
            ["signoff", "run", "signoff/rbd_grad_eco1.toml", "--only", "lock,design,bench,coverage,mutants",
             "--out", f"{OUT}/rbd_grad_eco1"],
        ]),
    ],
]


def run(step):
    name, command = step
    log = Path(OUT) / "logs" / (name.replace(" ", "_").replace(",", "") + ".log")
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    commands = command if isinstance(command[0], list) else [command]
    code = 0
    with open(log, "w") as handle:
        for each in commands:
            handle.write("$ " + " ".join(each) + "\n")
            handle.flush()
            try:
                code = subprocess.run(each, stdout=handle, stderr=subprocess.STDOUT).returncode
            except OSError as error:
                handle.write(f"cannot run {each[0]}: {error}\n")
                code = 127
            if code != 0:
                break
    return name, code, time.time() - start, log


def main():
    passed = 0
    failed = 0
    for group in GROUPS:
        with ThreadPoolExecutor(max_workers=len(group)) as pool:
            results = list(pool.map(run, group))
        for name, code, seconds, log in results:
            verdict = "PASS" if code == 0 else f"FAIL (exit {code})"
            print(f"{verdict:16} {name}, {seconds:.0f} s", flush=True)
            tail = log.read_text(errors="replace").strip().splitlines()[-3:]
            for line in tail:
                print(f"                 {line}")
            if code == 0:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
