#!/usr/bin/env python3
# Timing model check

import argparse
import os
import subprocess
import sys

USAGE = """Compares one corner's Liberty model of the block with the routed block's
own timing on that corner's parasitics, port by port: setup and hold of every
input against its clock, and clock-to-output of every output. Both sides are
timed by scripts/timing_model_ports.tcl, each in a session of its own.

To see it fail, give it the model of another corner:

  scripts/check_timing_model.py ss_100C_1v60 build/views/bootstrap_detector_ff_n40C_1v95.lib \\
      build/signoff/full/parasitics/ss_100C_1v60.spef build/flow/6_final.odb
"""

# Ports and their clocks
# The figures are those of the functional mode; the scan ports and the core reset have none there.
PORTS = (
    ("s_axis_tdata[*]", "core_clk", "input"),
    ("s_axis_tvalid", "core_clk", "input"),
    ("s_axis_tready", "core_clk", "output"),
    ("dec_*", "core_clk", "output"),
    ("wake*", "core_clk", "output"),
    ("ahb_hsel", "fabric_clk", "input"),
    ("ahb_haddr[*]", "fabric_clk", "input"),
    ("ahb_htrans[*]", "fabric_clk", "input"),
    ("ahb_hwrite", "fabric_clk", "input"),
    ("ahb_hsize[*]", "fabric_clk", "input"),
    ("ahb_hwdata[*]", "fabric_clk", "input"),
    ("ahb_hready", "fabric_clk", "input"),
    ("fabric_rst_n", "fabric_clk", "input"),
    ("ahb_hreadyout", "fabric_clk", "output"),
    ("ahb_hresp", "fabric_clk", "output"),
    ("ahb_hrdata[*]", "fabric_clk", "output"),
)

# Tolerance
# The model is built from the block's own timing graph, so on the same parasitics the two sides differ only by the
# interpolation of each output's delay table between its load points, where a sky130hd driver's delay is close to
# linear (under 1 ps on the routed database of run r05), and by rounding. 10 ps leaves room for that and still
# catches a model that counts the 20 fF output load twice, which is 33 to 75 ps on the same database.
TOLERANCE_NS = 0.010


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"check_timing_model: FAIL, {text}")
    sys.exit(2)


def read_table(path):
    clocks = {}
    figures = {}
    if not os.path.isfile(path):
        fail(f"no table at {path}")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "clock":
            clocks[words[1]] = float(words[2])
        elif len(words) == 3 and words[1] in ("setup", "hold", "output"):
            figures[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        else:
            fail(f"{path} line {number} cannot be read: {line.strip()}")
    return clocks, figures


def run_session(tool, environment, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run([tool, "-no_splash", "-no_init", "-exit", "-threads", "4",
                                 "scripts/timing_model_ports.tcl"], env=environment, stdout=log,
                                stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        fail(f"the session stopped with status {result.returncode}; see {log_path}")


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("corner", help="kit corner of the parasitics, e.g. ss_100C_1v60")
    parser.add_argument("model", help="Liberty model of the block")
    parser.add_argument("spef", help="the block's parasitics at that corner")
    parser.add_argument("database", help="the routed database")
    parser.add_argument("--work", default="build/views/check", help="folder for the sessions' tables and logs")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_BUILD", "build/platform"),
                        help="folder of the SRAM run-time views")
    arguments = parser.parse_args()
    for path in (arguments.model, arguments.spef, arguments.database):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    os.makedirs(arguments.work, exist_ok=True)

    model_text = open(arguments.model).read()
    if "cell(" not in model_text.replace(" ", "") or "bootstrap_detector" not in model_text:
        fail(f"{arguments.model} holds no bootstrap_detector cell")
    tag = f"{arguments.corner}_{os.path.basename(arguments.model).rsplit('.', 1)[0]}"
    wrapper = os.path.join(arguments.work, f"wrapper_{tag}.v")
    block_table = os.path.join(arguments.work, f"block_{tag}.txt")
    model_table = os.path.join(arguments.work, f"model_{tag}.txt")

    # Time the block
    patterns = " ".join(f"{pattern} {clock} {kind}" for pattern, clock, kind in PORTS)
    environment = dict(os.environ, PORT_SIDE="block", PORT_CORNER=arguments.corner, PORT_DB=arguments.database,
                       PORT_SPEF=arguments.spef, PORT_PLATFORM=arguments.platform, PORT_OUT=block_table,
                       PORT_WRAPPER=wrapper, PORT_LIST=patterns)
    say(f"check_timing_model: timing the block at {arguments.corner} on {arguments.spef}")
    run_session("openroad", environment, os.path.join(arguments.work, f"block_{tag}.log"))
    clocks, block = read_table(block_table)

    # Time the model in its wrapper
    say(f"check_timing_model: timing {arguments.model}")
    clock_words = " ".join(f"{name} {period}" for name, period in clocks.items())
    environment = dict(os.environ, PORT_SIDE="model", PORT_LIB=arguments.model, PORT_OUT=model_table,
                       PORT_WRAPPER=wrapper, PORT_LIST=patterns, PORT_CLOCKS=clock_words)
    # OpenSTA alone links a netlist of Liberty cells; OpenROAD would want the abstract's technology too.
    run_session("sta", environment, os.path.join(arguments.work, f"model_{tag}.log"))
    model_clocks, model = read_table(model_table)
    if model_clocks != clocks:
        fail(f"the sessions' clocks differ: {clocks} and {model_clocks}")

    # Compare port by port
    say(f"check_timing_model: {len(block)} block figures, {len(model)} model figures; "
        f"tolerance {TOLERANCE_NS * 1000:.0f} ps")
    say(f"  {'port':24} {'check':7} {'block ns':>9} {'model ns':>9} {'diff ps':>8}")
    faults = []
    worst = {}
    pathless = []
    for key in sorted(set(block) | set(model)):
        port, check = key
        if key not in block or key not in model:
            faults.append(f"{port} {check} only on the {'block' if key in block else 'model'} side")
            continue
        ours, theirs = block[key], model[key]
        if ours is None and theirs is None:
            pathless.append(f"{port} {check}")
            continue
        if ours is None or theirs is None:
            faults.append(f"{port} {check}: a path only on the {'model' if ours is None else 'block'} side")
            continue
        difference = theirs - ours
        allowed = TOLERANCE_NS
        if check not in worst or abs(difference) > abs(worst[check][2] - worst[check][1]):
            worst[check] = (port, ours, theirs)
        if abs(difference) > allowed:
            faults.append(f"{port} {check}: block {ours:.3f} ns, model {theirs:.3f} ns, "
                          f"{difference * 1000:+.0f} ps against {allowed * 1000:.0f} ps")
    for check, (port, ours, theirs) in sorted(worst.items()):
        say(f"  {port:24} {check:7} {ours:9.3f} {theirs:9.3f} {(theirs - ours) * 1000:+8.1f}   (largest {check} difference)")
    if pathless:
        say(f"  no path on either side: {', '.join(pathless)}")
    for line in faults[:20]:
        say(f"    {line}")
    if len(faults) > 20:
        say(f"    and {len(faults) - 20} more")
    if not worst:
        fail("no port figure to compare")
    verdict = "PASS" if not faults else "FAIL"
    say(f"check_timing_model: {arguments.corner} {os.path.basename(arguments.model)}: "
        f"{len(faults)} of {len(block)} figures off: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
