#!/usr/bin/env python3
"""Runs the clock tree check or the flat timing at each corner, one OpenSTA session a corner."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = {
    "clock": os.path.join(ROOT, "scripts", "clock_tree_check.tcl"),
    "timing": os.path.join(ROOT, "scripts", "flat_timing.tcl"),
}
CORNERS = {"clock": ["SS", "TT", "FF"], "timing": ["SS", "FF"]}
TITLES = {"clock": "clock tree", "timing": "flat timing"}
TILE = "rnea_tile"
TOP = "rbd_grad"
def _package_lanes():
    """LANES from the RTL package, so that the lane count has one source."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "rbd_pkg.sv")
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise SystemExit(f"run_sta: no LANES in {path}")
    return int(match.group(1))


LANES_PER_TILE = _package_lanes()
MEMORIES = ["fakeram_256x64", "fakeram7_128x64", "fakeram_256x128"]
TIME_LIMIT = 3600

# Tool warnings that every session repeats
NOISE = re.compile(r"^(Warning 1212|\[WARNING STA-1212\]|\[WARNING ORD-2056\])|not found\. Creating black box|^  \w+_ASAP7_75t_\w+$")


def signed_off(folder, corner):
    """A level's final netlist and its corner's SPEF from a sign-off run, if both are there."""
    netlist = os.path.join(folder, "layout", "final.v")
    spef = os.path.join(folder, "parasitics", f"{corner}.spef")
    return (netlist, spef) if os.path.isfile(netlist) and os.path.isfile(spef) else None


def tile_instances(netlist):
    with open(netlist, errors="replace") as stream:
        return re.findall(rf"^\s*{TILE}\s+(\\?\S+)\s*\(", stream.read(), re.M)


def sessions(args):
    """Environment of each corner's session, and what it reads."""
    work = {}
    for corner in CORNERS[args.check]:
        environment = {"CHECK_CORNER": corner, "CHECK_LEVEL": args.level, "CHECK_SDC": args.sdc,
                       "CHECK_MODE": args.mode}
        tile = signed_off(args.tile_signoff, corner)
        top = signed_off(args.top_signoff, corner) if args.level == "top" else None
        if args.level == "top" and top and tile:
            instances = tile_instances(top[0])
            if not instances:
                return None, f"no {TILE} instance in {top[0]}"
            environment.update(
                CHECK_NETLISTS=f"{top[0]} {tile[0]}", CHECK_TOP=TOP,
                CHECK_SPEF=" ".join([top[1]] + [f"{instance}={tile[1]}" for instance in instances]),
                CHECK_LIBS=" ".join(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                                                 f"{memory}.lib") for memory in MEMORIES),
                CHECK_LANES=str(LANES_PER_TILE * len(instances)))
            source = f"{TOP} and {len(instances)} copies of {TILE}, signed-off netlists with SPEF"
        elif args.level == "top":
            return None, (f"the top has no signed-off netlist and {corner} SPEF in {args.top_signoff}"
                          if tile else f"the tile has no signed-off netlist and {corner} SPEF in {args.tile_signoff}")
        elif tile:
            environment.update(CHECK_NETLISTS=tile[0], CHECK_TOP=TILE, CHECK_SPEF=tile[1],
                               CHECK_LANES=str(LANES_PER_TILE))
            source = f"{TILE} alone, signed-off netlist with SPEF"
        elif args.odb and os.path.isfile(args.odb):
            environment.update(CHECK_ODB=args.odb, CHECK_LANES=str(LANES_PER_TILE))
            source = f"{TILE} alone, {args.odb} with estimated parasitics"
        else:
            return None, (f"the tile has no signed-off netlist and {corner} SPEF in {args.tile_signoff}"
                          + (f", and {args.odb} is missing" if args.odb else ""))
        work[corner] = (environment, source)
    return work, None


def run(check, corner, environment, folder):
    if check == "timing":
        environment = {**environment, "CHECK_REPORT": os.path.join(folder, f"paths_{corner}.rpt")}
    tool = ["openroad", "-no_splash", "-threads", "1", "-exit"] if "CHECK_ODB" in environment else ["sta", "-no_splash", "-exit"]
    log = os.path.join(folder, f"{check}_{corner}.log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(tool + [SCRIPTS[check]], env={**os.environ, **environment},
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return corner, code, log


def execute(args, work, folder):
    os.makedirs(folder, exist_ok=True)
    sources = {source for _, source in work.values()}
    for source in sorted(sources):
        print(f"reads {source}")
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        results = list(pool.map(lambda corner: run(args.check, corner, work[corner][0], folder), work))
    verdicts = []
    for corner, code, log in results:
        print(f"\n== {corner} ({log})")
        with open(log, errors="replace") as stream:
            lines = [line.rstrip() for line in stream if not NOISE.search(line)]
        own = [line for line in lines if line.strip()]
        print("\n".join(own))
        if code is None:
            print(f"FAIL {corner}: the session ran past {TIME_LIMIT} s")
        elif code != 0 and not any(line.startswith("FAIL") for line in own):
            print(f"FAIL {corner}: the session stopped with code {code}")
        verdicts.append(code == 0 and any(line.startswith("PASS") and f" at {corner}" in line for line in own))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(SCRIPTS))
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--tile-signoff", default=os.path.join(ROOT, "build", "signoff", TILE),
                        help="the tile's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--top-signoff", default=os.path.join(ROOT, "build", "signoff", TOP))
    parser.add_argument("--odb", help="the tile's database, read with estimated parasitics when it has no sign-off run")
    parser.add_argument("--mode", choices=["func", "shift"], default="func",
                        help="the mode whose constraints are read; shift also judges the paths from scan_en")
    parser.add_argument("--sdc", help="constraints (default: the level's for the mode)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--threads", type=int, default=3, help="corners run at once")
    args = parser.parse_args()
    level_name = TOP if args.level == "top" else TILE
    args.sdc = args.sdc or os.path.join(ROOT, "constraints", f"{level_name}_{args.mode}.sdc")
    title = f"{TITLES[args.check]} of {level_name}" + (f" in {args.mode}" if args.mode != "func" else "")

    if not os.environ.get("FLOW_HOME"):
        print("run_sta: FLOW_HOME is not set, so the kit's Liberty can't be found")
        print(f"FAIL {title}")
        sys.exit(1)
    work, problem = sessions(args)
    if problem and args.level == "top" and args.check == "timing":
        # Until the top is routed, the tile's six lanes are timed alone.
        print(f"run_sta: {problem}")
        print("run_sta: timing the tile alone instead; this is no flat timing of the top")
        args.level = "tile"
        work, problem = sessions(args)
        if problem:
            print(f"run_sta: {problem}")
        if work:
            folder = os.path.join(args.work, f"{args.check}_{TILE}")
            verdicts = execute(args, work, folder)
            print(f"tile alone: {'PASS' if all(verdicts) else 'FAIL'}")
        print(f"FAIL {title}: the top has no routed netlist with parasitics yet")
        sys.exit(1)
    if problem:
        print(f"run_sta: {problem}")
        print(f"FAIL {title}")
        sys.exit(1)

    folder = os.path.join(args.work, f"{args.check}_{level_name}" + (f"_{args.mode}" if args.mode != "func" else ""))
    verdicts = execute(args, work, folder)
    passed = all(verdicts) and len(verdicts) == len(CORNERS[args.check])
    print(f"{'PASS' if passed else 'FAIL'} {title} at {', '.join(CORNERS[args.check])}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
