#!/usr/bin/env python3
"""Four-state reset simulation of sce in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys

TIMEOUT_S = 600

# The kit's ICG model passes an unknown enable as X edges, which clear the
# tiles by accident. The bench's own model keeps such a gate closed. Each
# shows faults that the other hides, so both are run.
MODELS = {
    "kit": "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "closed": "scripts/four_state_icg.sv",
}
RUNS = [
    ("kit", ["+start=both"]),
    ("kit", ["+start=both", "+phase_ns=0.6"]),
    ("kit", ["+start=fabric", "+phase_ns=0.35"]),
    ("closed", ["+start=both"]),
    ("closed", ["+start=fabric", "+phase_ns=0.6"]),
]


def fail(message):
    print(f"FOUR-STATE FAIL {message}")
    sys.exit(1)


def run_tool(command, log_path):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"time-out after {TIMEOUT_S} s\n"
        code = -1
    except OSError as error:
        output = f"{command[0]} did not start: {error}\n"
        code = -1
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return code, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=COPY, simulate COPY in place of RTL")
    args = parser.parse_args()

    with open("designs/sce.json") as design_file:
        design = json.load(design_file)
    files = list(design["files"])
    files += ["rtl/sim/fakeram_256x64.sv", "rtl/sim/fakeram_256x128.sv", "scripts/four_state_tb.sv"]

    for replacement in args.replace:
        original, copy = replacement.split("=", 1)
        if original not in files:
            fail(f"{original} is not a source of sce")
        files[files.index(original)] = copy

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    models = dict(MODELS)
    models["kit"] = os.path.join(flow_home, models["kit"])

    for path in files + list(models.values()):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # compile
    os.makedirs(args.out, exist_ok=True)
    programs = {}
    for model, model_file in models.items():
        programs[model] = os.path.join(args.out, f"sce_{model}.vvp")
        compile_log = os.path.join(args.out, f"compile_{model}.log")
        command = ["iverilog", "-g2012", "-o", programs[model], "-s", "sce_four_state_tb"] + files + [model_file]
        code, output = run_tool(command, compile_log)
        if code != 0:
            for line in output.splitlines():
                if "error" in line.lower():
                    print(line)
            fail(f"iverilog exited with {code} for the {model} clock gate model, see {compile_log}")

    # runs
    failed = 0
    for model, plusargs in RUNS:
        name = "_".join([model] + [argument.lstrip("+").replace("=", "_") for argument in plusargs])
        run_log = os.path.join(args.out, f"{name}.log")
        code, output = run_tool(["vvp", "-n", programs[model]] + plusargs, run_log)

        lines = [line for line in output.splitlines() if line.startswith("FOUR-STATE")]
        passed = code == 0 and lines == ["FOUR-STATE PASS"]
        figures = [line.split()[1:] for line in output.splitlines() if line.startswith("FIGURE")]
        summary = ", ".join(" ".join(figure) for figure in figures)
        print(f"{'PASS' if passed else 'FAIL'} {model} {' '.join(plusargs)}: {summary or 'no figures'}")
        if not passed:
            failed += 1
            for line in lines[:12]:
                print(f"  {line}")
            if not lines:
                print(f"  exit {code} with no verdict, see {run_log}")

    if failed:
        fail(f"{failed} of {len(RUNS)} runs")
    print(f"FOUR-STATE PASS {len(RUNS)} runs")


if __name__ == "__main__":
    main()
