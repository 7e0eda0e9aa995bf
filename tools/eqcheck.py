#!/usr/bin/env python3
"""Prove a gate netlist of novara_rpl equal to the RTL with eqcheck.

Scan is compared in functional mode, with scan_en held at 0 and scan_out taken off both sides.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "novara_rpl"
CLOCKS = ["clk", "ring_clk"]
VTS = ["L", "R", "SL"]
GROUPS = ["SEQ_{}VT_SS_nldm_220123.lib", "INVBUF_{}VT_SS_nldm_220122.lib.gz", "SIMPLE_{}VT_SS_nldm_211120.lib.gz",
          "AO_{}VT_SS_nldm_211120.lib.gz", "OA_{}VT_SS_nldm_211120.lib.gz"]
MACROS = ["fakeram7_128x64.lib", "fakeram7_256x32.lib"]

# several clocks need control_rule off, so glitches and crossings are left to sign-off
JOB = """input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: {libraries}
mode: replace
golden_x: free
coarse_cells: true
clock: {clocks}
control_rule: off
constants: {{scan_en: 0}}
hints: {hints}
threads: {threads}
budget_wall_s: {wall}
report_json: report.json
log_file: eqcheck.log
"""


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def libraries():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    cells = [folder / f"asap7sc7p5t_{group.format(vt)}" for vt in VTS for group in GROUPS]
    return cells, [folder / name for name in MACROS]


def without_scan_out(text):
    """The netlist with scan_out as an inner wire, since the RTL ties it low and the stitched chains drive it."""
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {TOP} in the netlist")
    ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"\boutput\s+(\[\s*15\s*:\s*0\s*\]\s*)scan_out\s*;")
    if not declaration.search(text):
        sys.exit("the netlist declares no output [15:0] scan_out")
    return declaration.sub(r"wire \1scan_out;", text, count=1)


def without_physical_cells(text):
    """The netlist less tap, fill and decap cells, which have no Liberty function and no signal pin."""
    cell = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
    return cell.subn("", text)


def with_spare_flops_named(text):
    """The netlist with each spare flop that a change put into the function named after the register it holds.

    The change names the data net of such a flop u_UNIT.NAME_next or u_UNIT.NAME_next_N, so the flop becomes
    u_UNIT.NAME or u_UNIT.NAME[N], as synthesis would have named it; the checker then pairs it with that register.
    """
    flop = re.compile(r"(SDFHx1_ASAP7_75t_[RLS]+)\s+(spare_\d+_sdfh)\s*\((.*?)\);", re.S)
    named = []

    def rename(match):
        data = re.search(r"\.D\(\\?(\S+?)\s*\)", match[3])
        if not data:
            return match[0]
        register = re.fullmatch(r"(u_\w+)\.(\w+)_next(?:_(\d+))?", data[1])
        if not register:
            return match[0]
        name = f"{register[1]}.{register[2]}" + (f"[{register[3]}]" if register[3] else "")
        named.append(f"{match[2]} as {name}")
        return f"{match[1]} \\{name}$_DFF_P_  ({match[3]});"

    return flop.sub(rename, text), named


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--stages", action="append", default=[],
                        help="the -stages folder of a synthesis run that the netlist comes from; may be given again")
    parser.add_argument("--spare-flops", action="store_true",
                        help="name the spare flops that a change put into the function after their registers")
    parser.add_argument("--slots", default=os.environ.get("SLOTS", ""), help="a trial SLOTS, as given to synthesis")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        sys.exit(f"no netlist at {netlist}")
    sources = [str(Path(name).resolve()) for name in json.loads(Path(args.design).read_text())["files"]]
    newer = [name for name in sources if Path(name).stat().st_mtime > netlist.stat().st_mtime]
    if newer:
        print(f"note: {len(newer)} RTL files are newer than the netlist, such as {newer[0]}")

    # eqcheck refuses links in its paths and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    cells, macros = libraries()
    reference = [
        "gatesyn", "ref", "--top", TOP, *[word for lib in cells + macros for word in ("--lib", str(lib))],
        *(["-G", f"SLOTS={args.slots}"] if args.slots else []), "--remove-port", "scan_out",
        "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v"), *sources,
    ]
    if subprocess.run(reference).returncode:
        sys.exit("the reference could not be written")

    text, physical = without_physical_cells(netlist.read_text())
    if physical:
        print(f"{physical} tap, fill and decap cells left out of the copy")
    if args.spare_flops:
        text, named = with_spare_flops_named(text)
        if not named:
            sys.exit("--spare-flops: no spare flop has a data net named u_UNIT.NAME_next[_N]")
        print(f"{len(named)} spare flops named after their registers: {', '.join(named)}")
    (inputs / "net.v").write_text(without_scan_out(text))
    hints = []
    for index, stages in enumerate(args.stages):
        folder = "stages" if index == 0 else f"stages{index + 1}"
        shutil.copytree(os.path.realpath(stages), inputs / folder)
        hints.append(f"in/{folder}")

    job = JOB.format(top=TOP, libraries=quoted(cells + macros), clocks=quoted(CLOCKS), hints=quoted(hints),
                     threads=args.threads, wall=args.wall)
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "could not run"}.get(result.returncode, "failed")
    print(f"eqcheck: {netlist} against the RTL: {verdict} (exit {result.returncode})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
