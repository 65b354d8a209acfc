#!/usr/bin/env python3
"""Four-state simulation of a level's resets: no control output may stay unknown after them."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from scan_shift import NetlistError, write_models, write_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--harness", required=True, help="reset harness of the level")
    parser.add_argument("--harness-top", required=True, help="module name of the harness")
    parser.add_argument("--source", action="append", default=[], help="RTL file, in compile order")
    parser.add_argument("--netlist", action="append", default=[], help="netlist in place of the RTL; the top first")
    parser.add_argument("--model", action="append", default=[], help="model of a macro, such as an SRAM")
    parser.add_argument("--cell-models", help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--work", required=True, help="folder for the run")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    try:
        if bool(arguments.source) == bool(arguments.netlist):
            raise NetlistError("give either RTL sources or netlists")
        files = []
        if arguments.netlist:
            if not arguments.cell_models:
                raise NetlistError("a netlist needs --cell-models")
            files += write_models(arguments.cell_models, arguments.work)
            files += [write_netlist(path, arguments.work, index) for index, path in enumerate(arguments.netlist)]
        files += arguments.source + arguments.model + [arguments.harness]
        for path in files:
            if not os.path.isfile(path):
                raise NetlistError("missing input %s" % path)
    except NetlistError as error:
        print("FAIL: %s" % error)
        print("reset check: FAIL")
        return 1

    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = [word.format(files=file_list, top=arguments.harness_top) for word in shlex.split(arguments.simulator)]
    print("simulation: %s" % " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("FAIL: the simulator did not run: %s" % error)
        print("reset check: FAIL")
        return 1
    with open(os.path.join(arguments.work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    failures = 0
    for line in re.findall(r"^unknown \S+ at \d+ ps$", result.stdout, re.M):
        print("FAIL: %s" % line)
        failures += 1
    summary = re.search(r"^reset check: (\d+) of (\d+) control outputs unknown$", result.stdout, re.M)
    if summary is None or result.returncode != 0:
        print("FAIL: the simulation ended with exit %d and %s summary; see %s/simulation.log"
              % (result.returncode, "a" if summary else "no", arguments.work))
        failures += 1
    else:
        print("FIGURE unknown_control_outputs %s" % summary.group(1))
        print("FIGURE control_outputs %s" % summary.group(2))
        if int(summary.group(1)) > 0 and failures == 0:
            failures += 1
    print("reset check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
