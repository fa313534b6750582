#!/usr/bin/env python3
"""Port timing of the tile's Liberty view against the tile's own extracted timing at one corner."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# A Liberty cell keeps one scalar margin per check and one load table per
# output, so it cannot follow every slew of the layout. 10 ps, about 1% of the
# period and less than one clock-tree buffer, still catches a wrong arc.
TOLERANCE = 10.0

CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
SUPPLIES = {"VDD", "VSS"}

# Both sessions read the same SDC and then drop its derates, because
# write_timing_model characterises without them. The SDC counts the port
# budgets from the register clock pin nearest the mean arrival, which the
# flat session reports and the abstract one (with no registers) lacks.
PORTS = r"""
set ::clock_tree_built 1
read_sdc {sdc}
unset_timing_derate
set clocks {{}}
foreach clock [all_clocks] {{
    foreach source [get_property $clock sources] {{ lappend clocks [get_full_name $source] }}
}}
set out [open {out} w]
foreach key [array names ::clock_arrival::chosen] {{
    set pin $::clock_arrival::chosen($key)
    puts $out "reference [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}}

# A port that reaches no register has a slack of minus its arrival in the
# flat netlist (an unloaded input is its own endpoint), so it is reported
# as unconstrained, as the Liberty has it.
foreach port [get_ports *] {{
    set name [get_full_name $port]
    set kind [expr {{$name in $clocks ? "clock" : [get_property $port direction]}}]
    set slacks {{}}
    foreach side {{max min}} {{
        set slack [get_property $port slack_$side]
        set from [expr {{$kind eq "output" ? "-to" : "-from"}}]
        if {{$kind ne "clock" && ![llength [find_timing_paths $from $port -path_delay $side]]}} {{ set slack INF }}
        lappend slacks $slack
    }}
    puts $out "port $name $kind [join $slacks]"
}}
close $out
"""

FLAT = r"""
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design rnea_tile
read_spef {spef}
"""

ABSTRACT = r"""
read_liberty {liberty}
read_verilog {wrapper}
link_design rnea_tile_wrapper
"""


def platform_libraries(flow_home, config, corner):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={config}",
                             f"CORNER={CORNERS[corner]}", "print-LIB_FILES"],
                            capture_output=True, text=True, check=True)
    libraries = result.stdout.split("LIB_FILES:", 1)[1].split()
    if not libraries:
        raise RuntimeError(f"no platform Liberty for {corner}")
    return libraries


# wrapper with every pin of the Liberty cell on a top port of the same name
def write_wrapper(liberty, path):
    text = Path(liberty).read_text()
    ranges = {m.group(1): (m.group(2), m.group(3)) for m in re.finditer(
        r'type \("?(\w+)"?\)\s*\{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for m in re.finditer(r'\b(pin|bus)\("?([^")]+)"?\)\s*\{\s*(?:bus_type : "?(\w+)"?;\s*)?direction : (\w+);', text):
        kind, name, bus_type, direction = m.groups()
        if kind == "pin" and "[" in name:
            continue
        width = "[%s:%s] " % ranges[bus_type] if kind == "bus" else ""
        ports.append((direction, width, name))
    if not ports:
        raise RuntimeError(f"no pins in {liberty}")
    lines = ["module rnea_tile_wrapper (%s);" % ", ".join(name for _, _, name in ports)]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines += ["  rnea_tile u_tile (%s);" % ", ".join(f".{name}({name})" for _, _, name in ports), "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def run_sta(script, work, stem):
    (work / f"{stem}.tcl").write_text(script)
    log = work / f"{stem}.log"
    with open(log, "w") as stream:
        code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", f"{stem}.tcl"], cwd=work,
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if code or errors:
        raise RuntimeError(f"{stem} session failed ({log}): {' '.join(errors[:3]) or f'exit {code}'}")


def read_ports(path):
    ports, reference = {}, None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "reference":
            if reference:
                raise RuntimeError(f"{path}: more than one reference pin")
            reference = (fields[1], float(fields[2]), float(fields[3]))
        else:
            ports[fields[1]] = (fields[2], *(None if value == "INF" else float(value) for value in fields[3:5]))
    return ports, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--config", default="flow/rnea_tile/config.mk")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work).resolve() / args.corner
    work.mkdir(parents=True, exist_ok=True)
    try:
        inputs = [args.netlist, args.spef, args.liberty, args.sdc, args.config]
        missing = [path for path in inputs if not Path(path).is_file()]
        if missing:
            raise RuntimeError(f"can't read {' '.join(missing)}")
        netlist, spef, liberty, sdc, config = (str(Path(path).resolve()) for path in inputs)
        libraries = platform_libraries(args.flow_home, config, args.corner)

        # flat: layout netlist, platform Liberty and extracted parasitics
        run_sta(FLAT.format(libs=" ".join(libraries), netlist=netlist, spef=spef)
                + PORTS.format(sdc=sdc, out="flat.txt"), work, "flat")

        # abstract: the view's cell alone
        write_wrapper(liberty, work / "wrapper.v")
        run_sta(ABSTRACT.format(liberty=liberty, wrapper="wrapper.v")
                + PORTS.format(sdc=sdc, out="abstract.txt"), work, "abstract")

        flat, reference = read_ports(work / "flat.txt")
        abstract, _ = read_ports(work / "abstract.txt")
    except (RuntimeError, OSError, subprocess.CalledProcessError, IndexError, KeyError, ValueError) as error:
        print(f"FAIL {args.corner}: {error}")
        return 1

    # abstract slacks in the flat session's frame
    late, early = (reference[1], reference[2]) if reference else (0.0, 0.0)
    shift = {("input", "setup"): -late, ("input", "hold"): early,
             ("output", "setup"): late, ("output", "hold"): -early}

    failures, failed, worst = [], set(), {}
    for name in sorted(set(flat) | set(abstract)):
        if name in SUPPLIES:
            continue
        if name not in flat or name not in abstract:
            failures.append(f"{name} missing in the {'flat netlist' if name not in flat else 'Liberty'}")
            failed.add(name)
            continue
        kind = flat[name][0]
        if kind != abstract[name][0]:
            failures.append(f"{name} is {kind} in the netlist, {abstract[name][0]} in the Liberty")
            failed.add(name)
            continue
        if kind == "clock":
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            own, view = flat[name][index], abstract[name][index]
            if (own is None) != (view is None):
                failures.append(f"{name} {check}: {'no path' if own is None else own} flat, "
                                f"{'no path' if view is None else view} in the Liberty")
                failed.add(name)
                continue
            if own is None:
                continue
            difference = view + shift[(kind, check)] - own
            key = (kind, check)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (name, difference, own)
            if abs(difference) > TOLERANCE:
                failures.append(f"{name} {check}: {own:.1f} ps flat, {view + shift[key]:.1f} ps from the Liberty")
                failed.add(name)

    print(f"corner {args.corner}, Liberty {args.liberty}, tolerance {TOLERANCE:.0f} ps")
    if reference:
        print(f"reference pin {reference[0]}: arrival {late:.1f} ps late, {early:.1f} ps early")
    print(f"{'class':16} {'worst port':36} {'flat slack':>10} {'difference':>10}")
    for kind in ("input", "output"):
        for check in ("setup", "hold"):
            if (kind, check) in worst:
                name, difference, own = worst[(kind, check)]
                print(f"{kind + ' ' + check:16} {name:36} {own:10.1f} {difference:10.1f}")
            else:
                print(f"{kind + ' ' + check:16} {'no timed port':36}")
                failures.append(f"no {kind} port with a {check} path")
    for failure in failures:
        print(f"  {failure}")
    checked = len(set(flat) | set(abstract) - SUPPLIES)
    if failures:
        print(f"FAIL {args.corner}: {len(failed)} of {checked} ports missing or off the layout by more than "
              f"{TOLERANCE:.0f} ps, {len(failures)} findings")
        return 1
    figures = ", ".join(f"{kind} {check} {worst[(kind, check)][1]:+.1f}" for kind in ("input", "output") for check in ("setup", "hold"))
    print(f"PASS {args.corner}: {checked} ports, worst differences (ps) {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
