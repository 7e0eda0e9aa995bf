#!/usr/bin/env python3
"""Prove the RTL of one module equal to a synthesis of the same module at an earlier commit, with eqcheck."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

VTS = ["L", "R", "SL"]
GROUPS = ["SEQ_{}VT_SS_nldm_220123.lib", "INVBUF_{}VT_SS_nldm_220122.lib.gz", "SIMPLE_{}VT_SS_nldm_211120.lib.gz",
          "AO_{}VT_SS_nldm_211120.lib.gz", "OA_{}VT_SS_nldm_211120.lib.gz"]
MACROS = ["fakeram7_128x64.lib", "fakeram7_256x32.lib"]

# the earlier RTL is built as synthesis builds it, but for area and with every register kept
SYNTH = """foreach lib {{{libraries}}} {{ read_liberty $lib }}
set_dont_use {{*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}}
set_thread_count {threads}
read_rtl -top {top} {sources}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
synthesize -effort medium
write_netlist in/net.v
"""

JOB = """input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: {libraries}
mode: {mode}
{reset}golden_x: free
coarse_cells: true
clock: {clocks}
control_rule: off
constants: {{scan_en: 0}}
threads: {threads}
budget_wall_s: {wall}
report_json: report.json
log_file: eqcheck.log
"""


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module compared")
    parser.add_argument("--commit", required=True, help="commit of the earlier RTL")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE of each reset, for a comparison from reset")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="sources of the current RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    (work / "in").mkdir(parents=True)
    earlier = work / "earlier"
    earlier.mkdir()

    # the earlier sources, as that commit lists them
    listed = subprocess.run(["git", "show", f"{args.commit}:design.json"], capture_output=True, text=True)
    if listed.returncode:
        sys.exit(f"cannot read design.json at {args.commit}: {listed.stderr.strip()}")
    old_sources = []
    for name in json.loads(listed.stdout)["files"]:
        text = subprocess.run(["git", "show", f"{args.commit}:{name}"], capture_output=True, text=True)
        if text.returncode:
            sys.exit(f"cannot read {name} at {args.commit}")
        path = earlier / Path(name).name
        path.write_text(text.stdout)
        old_sources.append(str(path))
    new_sources = [str(Path(name).resolve()) for name in json.loads(Path(args.design).read_text())["files"]]

    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = [str(folder / f"asap7sc7p5t_{group.format(vt)}") for vt in VTS for group in GROUPS]
    libraries += [str(folder / name) for name in MACROS]

    script = work / "synth_earlier.tcl"
    script.write_text(SYNTH.format(libraries=" ".join(libraries), threads=args.threads, top=args.top,
                                   sources=" ".join(old_sources)))
    with open(work / "synth_earlier.log", "w") as log:
        if subprocess.run(["gatesyn", str(script)], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"the RTL of {args.commit} could not be synthesized (synth_earlier.log)")

    reference = ["gatesyn", "ref", "--top", args.top, *[word for lib in libraries for word in ("--lib", lib)],
                 "--findings", str(work / "in/ref.findings"), "-o", str(work / "in/ref.v"), *new_sources]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit("the reference could not be written (ref.log)")

    # a module whose state is encoded anew is compared from reset, others power-up for power-up
    mode = "replace"
    reset = ""
    if args.reset:
        mode = "reset"
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
        reset = f"reset: {{{pairs}}}\nreset_cycles: {args.reset_cycles}\n"
    (work / "job.yaml").write_text(JOB.format(top=args.top, libraries=quoted(libraries), clocks=quoted(args.clocks),
                                              threads=args.threads, wall=args.wall, mode=mode, reset=reset))
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}.get(result.returncode, "failed")
    print(f"eqcheck: {args.top} of the RTL against {args.commit}: {verdict} (exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
