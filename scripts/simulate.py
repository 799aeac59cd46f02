# =============================================================================
# simulate.py : Verilator builds and runs of netlists for the checks
# =============================================================================

import hashlib
import json
import os
import shutil
import subprocess

from netlist import ReadError

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
JOBS = int(os.environ.get("CHECKS_JOBS", "4"))
DESIGN = "design.json"


def liberty_files(corner="typ_1p20V_25C"):
    files = [os.path.join(KIT_LIB, f"sg13g2_stdcell_{corner}.lib")]
    files += [os.path.join(SRAM, "lib", f"{sram}_{corner}.lib") for sram in SRAMS]
    for path in files:
        if not os.path.exists(path):
            raise ReadError(f"Liberty file {path} not found")
    return files


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise ReadError(f"{name} not found on PATH")
    return path


def run(command, log, timeout, cwd=None):
    """Runs a tool into its log; a non-zero exit or a time-out is an error."""
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ReadError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise ReadError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return open(log, errors="replace").read()


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Yosys gives every cell a model from its Liberty function. The clock gate has
# none there and the lockup latch needs a true latch, so both come from
# cell_models.v instead.
def cell_models(directory):
    os.makedirs(directory, exist_ok=True)
    target = os.path.join(directory, "cells.v")
    liberty = liberty_files()[0]
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; " \
             f"delete sg13g2_dllrq_1 sg13g2_slgcp_1; write_verilog -noattr {target}"
    run([tool("yosys"), "-q", "-p", script], os.path.join(directory, "yosys.log"), 300)
    return [target, os.path.join(SCRIPTS, "cell_models.v")]


def sram_models():
    files = [os.path.join(SRAM, "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += [os.path.join(SRAM, "verilog", f"{sram}.v") for sram in SRAMS]
    for path in files:
        if not os.path.exists(path):
            raise ReadError(f"SRAM model {path} not found")
    return files


# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

def verilate(top, sources, directory, extra=(), timeout=3600):
    """Builds a binary once for each set of sources and options."""
    command = [tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "-j", str(JOBS), "--threads", "1", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", top, *extra, *sources,
               "--Mdir", os.path.join(directory, "obj"), "-o", "sim", "-CFLAGS", "-O1"]
    options = [word for word in command[:-6] + command[-4:] if word not in sources]
    digest = hashlib.sha256(" ".join(options).encode())
    for source in sources:
        digest.update(os.path.basename(source).encode())
        with open(source, "rb") as file:
            digest.update(file.read())

    # Included files are hashed too, so that a bench whose test list alone
    # changes is built again.
    for folder in sorted(word[2:] for word in extra if word.startswith("-I")):
        for name in sorted(os.listdir(folder)):
            if name.endswith((".svh", ".vh")):
                digest.update(name.encode())
                with open(os.path.join(folder, name), "rb") as file:
                    digest.update(file.read())

    stamp = os.path.join(directory, "sources.sha256")
    binary = os.path.join(directory, "obj", "sim")
    if os.path.exists(binary) and os.path.exists(stamp) \
            and open(stamp).read() == digest.hexdigest():
        return binary
    os.makedirs(directory, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command, os.path.join(directory, "build.log"), timeout)
    if not os.path.exists(binary):
        raise ReadError(f"Verilator built no binary in {directory}")
    with open(stamp, "w") as file:
        file.write(digest.hexdigest())
    return binary


# -----------------------------------------------------------------------------
# Bench with the activity probe
# -----------------------------------------------------------------------------

def read_design():
    if not os.path.exists(DESIGN):
        raise ReadError(f"{DESIGN} not found")
    try:
        return json.load(open(DESIGN))
    except ValueError as error:
        raise ReadError(f"{DESIGN}: {error}")


def bench_sources():
    design = read_design()
    bench = design["bench"]
    if len(bench["inc"]) != 1:
        raise ReadError(f"{DESIGN}: the bench's include folders changed, update simulate.py")
    return [os.path.abspath(path) for path in bench["files"]], design


def describe(sources):
    """Detail line naming the design file and the folders simulated."""
    folders = sorted({os.path.relpath(os.path.dirname(path)) for path in sources})
    return f"  {DESIGN}: sources in {', '.join(folders)}"


def rtl_probe(directory, root="."):
    """The bench on the RTL, tracing the multiplier wrappers into a VCD."""
    bench, design = bench_sources()
    rtl = [os.path.abspath(os.path.join(root, path)) for path in design["files"]]
    print(describe(rtl + bench))
    sources = [os.path.join(SCRIPTS, "isolation.vlt"), os.path.join(SCRIPTS, "cell_models.v")]
    sources += sram_models() + rtl
    sources += bench + [os.path.join(SCRIPTS, "activity_probe.sv"),
                        os.path.join(SCRIPTS, "isolation_tap.sv")]
    return verilate("activity_probe", sources, directory,
                    extra=["--trace-vcd", "-I" + design["bench"]["inc"][0]])


def netlist_probe(netlist, directory):
    """The bench on a netlist, tracing its top-level nets into a SAIF file."""
    bench, design = bench_sources()
    print(describe(bench))
    sources = [os.path.join(SCRIPTS, "power.vlt")] + cell_models(os.path.join(directory, "models"))
    sources += sram_models() + [os.path.abspath(netlist)] + bench
    sources += [os.path.join(SCRIPTS, "activity_probe.sv")]
    return verilate("activity_probe", sources, directory,
                    extra=["--trace-saif", "-I" + design["bench"]["inc"][0]])


def bench_run(binary, test, log, plusargs=(), timeout=3600):
    """One bench run, with the clock period of the design file."""
    period = read_design()["clocks"][0]["period_ns"]
    return run([binary, f"+test={test}", *plusargs, f"+period_ns={period}"], log, timeout)
