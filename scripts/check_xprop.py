#!/usr/bin/env python3
# =============================================================================
# check_xprop.py : unknown control outputs after reset, four-state RTL
# =============================================================================

import argparse
import os
import re
import sys

import simulate
from netlist import ReadError, checked

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")


@checked("xprop")
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="tree that holds the RTL of the design file")
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    simulate.DESIGN = args.design
    design = simulate.read_design()
    sources = [os.path.join(args.root, name) for name in design["files"]]
    for source in sources:
        if not os.path.exists(source):
            raise ReadError(f"{source} not found")
    print(simulate.describe(sources))
    os.makedirs(args.build, exist_ok=True)

    # Icarus reads neither the concurrent assertions nor the packed-struct
    # arrays of the RTL, so Yosys elaborates it first (processes kept as
    # flops and multiplexers, nothing mapped or optimised).
    rtl = os.path.join(args.build, "rtl.v")
    liberty = " ".join(simulate.liberty_files())
    script = (f"read_liberty -lib {liberty}; "
              f"read_slang --ignore-assertions --top {design['top']} {' '.join(sources)}; "
              f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; "
              f"write_verilog -noattr {rtl}")
    simulate.run([simulate.tool("yosys"), "-q", "-p", script],
                 os.path.join(args.build, "yosys.log"), 600)

    binary = os.path.join(args.build, "xprop.vvp")
    models = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    models += simulate.sram_models()
    simulate.run([simulate.tool("iverilog"), "-g2012", "-o", binary, "-s", "xprop_tb", *models,
                  rtl, os.path.join(simulate.SCRIPTS, "xprop_tb.sv")],
                 os.path.join(args.build, "iverilog.log"), 600)
    output = simulate.run([simulate.tool("vvp"), "-n", binary],
                          os.path.join(args.build, "xprop.log"), 900)

    for line in re.findall(r"^XPROP unknown .*$", output, re.M)[:5]:
        print("  " + line[len("XPROP "):])
    totals = re.search(r"^XPROP samples (\d+) unknown (\d+)$", output, re.M)
    if not totals or int(totals.group(1)) == 0:
        raise ReadError("the X run gave no sample count")
    samples, unknown = int(totals.group(1)), int(totals.group(2))
    verdict = "PASS" if unknown == 0 else "FAIL"
    print(f"{verdict} xprop {unknown} unknown samples of {samples} on s_axis_tready, m_axis_tvalid, "
          f"m_axis_tlast and scan_out, limit 0")
    return 0 if unknown == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
