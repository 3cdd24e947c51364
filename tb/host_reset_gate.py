#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["1P_512x64", "1P_256x64", "1P_512x32", "1P_256x48", "2P_512x16"]
SRAM_MODELS = [f"RM_IHPSG13_{macro}_c2_bm_bist.v" for macro in MACROS] + [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
RUN = "bist_host_reset"

# Generic flop cells: clock polarity, reset polarity and value, enable polarity.
FLOP = re.compile(r"^\$_DFF(E?)_([PN])([PN]?)([01]?)([PN]?)_$")
COMBINATIONAL = {"$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_",
                 "$_NOT_", "$_BUF_", "sg13g2_mux2_2"}


# Exit 1 is a BIST that did not end, and 2 a test that could not run.
def cannot_run(message):
    print(f"cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def run(argv, log, cwd=ROOT):
    with open(log, "w") as out:
        done = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if done.returncode:
        cannot_run(f"{' '.join(map(str, argv[:3]))} failed, see {log}")


# GATE_CORES names the processor cores of every step, for taskset.
def pinned(argv):
    cores = os.environ.get("GATE_CORES")
    return ["taskset", "-c", cores, *argv] if cores else argv


# SYNTHESIS
def synthesize(source, out):
    files = [str(source / name) for name in json.loads((source / "design.json").read_text())["files"]]
    libraries = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    memories = [KIT / f"sg13g2_sram/lib/RM_IHPSG13_{macro}_c2_bm_bist_slow_1p08V_125C.lib" for macro in MACROS]
    script = [f"read_liberty -overwrite -setattr liberty_cell -lib {lib}" for lib in libraries]
    script += [f"read_liberty -overwrite -setattr liberty_cell -setattr blackbox -lib {lib}" for lib in memories]
    script += [f"read_slang --top jrx_core --ignore-assertions -D SYNTHESIS {' '.join(files)}",
               "hierarchy -check -top jrx_core",
               "synth -top jrx_core -flatten",
               f"write_json {out / 'core.json'}"]
    (out / "synth.ys").write_text("\n".join(script) + "\n")
    run(pinned(["yosys", "-q", "-l", out / "synth.log", out / "synth.ys"]), out / "synth.out")
    return json.loads((out / "core.json").read_text())["modules"]["jrx_core"]


# HOST RESET CONES
# A flop whose asynchronous clear or set comes from host_rst_n changes its output at once, so its
# fanout is followed too. Flops reached on D or E take the fall as data at their next edge, unless
# the host reset also holds them cleared.
def host_reset_cones(core):
    readers = {}
    for name, cell in core["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append((name, port))
    start = [bit for bit in core["ports"]["host_rst_n"]["bits"]]
    seen = set(start)
    queue = list(start)
    data_flops = set()
    cleared_flops = set()
    others = set()
    while queue:
        bit = queue.pop()
        for name, port in readers.get(bit, []):
            cell = core["cells"][name]
            kind = cell["type"]
            if FLOP.match(kind):
                if port in ("R", "S"):
                    cleared_flops.add(name)
                    reached = cell["connections"]["Q"]
                else:
                    data_flops.add(name)
                    continue
            elif kind in COMBINATIONAL:
                reached = [b for p, bits in cell["connections"].items()
                           if cell["port_directions"][p] == "output" for b in bits]
            else:
                others.add(f"{cell['attributes'].get('hdlname', name).replace(' ', '.')} {port}")
                continue
            for next_bit in reached:
                if next_bit not in seen:
                    seen.add(next_bit)
                    queue.append(next_bit)
    return sorted(data_flops - cleared_flops, key=lambda name: flop_name(core, name)), sorted(others)


def flop_name(core, cell_name):
    bit = core["cells"][cell_name]["connections"]["Q"][0]
    best = None
    for name, net in core["netnames"].items():
        if bit in net["bits"] and (best is None or (not net["hide_name"], -len(name)) > (not best[1], -len(best[0]))):
            index = net["bits"].index(bit)
            best = (name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]", net["hide_name"])
    return best[0] if best else cell_name


# NETLIST FOR SIMULATION
# Every flop becomes jrx_mix_dff, and the flops of the host reset cones are numbered from 1, so
# that the bench can let one of them take the fall a cycle apart from the rest.
def mix_netlist(core, flops, out):
    index = {name: number for number, name in enumerate(flops)}
    for name, cell in core["cells"].items():
        match = FLOP.match(cell["type"])
        if not match:
            continue
        enable, clock, reset, value, enable_polarity = match.groups()
        if enable and not enable_polarity and reset in ("P", "N") and not value:
            enable_polarity, reset = reset, ""
        connections = cell["connections"]
        cell["type"] = "jrx_mix_dff"
        cell["parameters"] = {
            "CLOCK_RISE": f"{int(clock == 'P'):032b}",
            "HAS_RESET": f"{int(bool(reset)):032b}",
            "RESET_HIGH": f"{int(reset == 'P'):032b}",
            "RESET_VALUE": f"{int(value == '1'):032b}",
            "HAS_ENABLE": f"{int(bool(enable)):032b}",
            "ENABLE_HIGH": f"{int(enable_polarity != 'N'):032b}",
            "NUMBER": f"{index.get(name, -1) + 1:032b}",
        }
        cell["connections"] = {"C": connections["C"], "D": connections["D"], "Q": connections["Q"],
                               "R": connections.get("R", connections.get("S", ["1"])),
                               "E": connections.get("E", ["1"])}
        cell["port_directions"] = {"C": "input", "D": "input", "R": "input", "E": "input", "Q": "output"}
    (out / "mix.json").write_text(json.dumps({"creator": "host_reset_gate.py", "modules": {"jrx_core": core}}))
    (out / "mix.ys").write_text(f"read_json {out / 'mix.json'}\nwrite_verilog -noattr {out / 'jrx_core.v'}\n")
    run(["yosys", "-q", "-l", out / "mix.log", out / "mix.ys"], out / "mix.out")


# BENCH
def build(source, out, jobs):
    design = json.loads((source / "design.json").read_text())
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    sram = KIT / "sg13g2_sram" / "verilog"
    argv = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast", "--x-initial", "fast",
            "-MAKEFLAGS", f"OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1 -j {jobs}",
            "--top-module", "jrx_tb", "-Mdir", str(out / "obj"), "-o", "gate",
            str(ROOT / "tb/jrx_host_reset_gate.sv"), *bench, str(source / "rtl/jrx_chip.sv"), str(out / "jrx_core.v"),
            str(ROOT / "tb/models/sg13g2_slgcp_1.sv"), str(ROOT / "tb/models/sg13g2_pads.sv"),
            *(str(sram / model) for model in SRAM_MODELS)]
    run(pinned(argv), out / "build.log")
    return out / "obj" / "gate"


def simulate(program, out, mode, flop):
    log = out / f"{mode}_{flop}.log"
    argv = [program, f"+test={RUN}", "+period_ns=8.477", f"+mix_mode={mode}", f"+mix_flop={flop}"]
    with open(log, "w") as text:
        try:
            subprocess.run(pinned(argv), stdout=text, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
        except subprocess.TimeoutExpired:
            cannot_run(f"the run {mode} {flop} timed out, see {log}")
    return log.read_text()


# Each fall is followed by the run's BIST checks up to the next fall.
def outcomes(text):
    results = []
    for block in re.split(r"(?m)^(?=MIX fall )", text)[1:]:
        failed = re.findall(r"(?m)^BENCH FAIL: (.*)$", block)
        ended = re.search(r"(?m)^ok .*: BIST done within", block) is not None
        results.append((ended and not failed, failed[:1]))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, default=ROOT, help="tree whose rtl/ is synthesized")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    source = args.source.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    core = synthesize(source, out)
    flops, others = host_reset_cones(core)
    names = [flop_name(core, name) for name in flops]
    print(f"{len(flops)} flops take host_rst_n on D or E through logic:")
    for number, name in enumerate(names):
        print(f"  {number:3d}  {name}")
    print(f"other cell pins reached: {', '.join(others) if others else 'none'}")
    if not flops:
        print("no flop takes the host reset as data, so no fall can be mixed")
        return 0
    mix_netlist(core, flops, out)
    program = build(source, out, args.jobs)

    # Late: the flop alone takes the fall a cycle after the rest. Early: it alone takes it a cycle
    # before the rest.
    stuck = 0
    tried = 0
    for mode in ("late", "early"):
        for flop in range(len(flops)):
            text = simulate(program, out, mode, flop)
            results = outcomes(text)
            if not results or not re.search(r"(?m)^[0-9]+ checks,", text):
                cannot_run(f"the run {mode} {flop} ended without its falls, see {out}/{mode}_{flop}.log")
            misses = [failed for ended, failed in results if not ended]
            tried += len(results)
            stuck += len(misses)
            if misses:
                first = misses[0][0] if misses[0] else "no BIST end seen"
                print(f"  {mode:5s} {names[flop]}: {len(misses)} of {len(results)} falls, first: {first}")
    print(f"{tried} falls with one flop taken apart, {stuck} without a BIST run to its end")
    return 1 if stuck else 0


if __name__ == "__main__":
    sys.exit(main())
