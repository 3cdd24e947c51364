#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

H_INSTANCE = "    jrx_sram_512x64 u_sram_h (\n"

# BAD INPUTS
# Each is the RTL with one fault, and the run that must end on the monitor's line for it.
BAD_INPUTS = {
    "f0_read_in_write": {
        "run": "spi",
        "copies": [("jrx_sram_512x32.sv", "jrx_sram_512x32_bad.sv",
                    [("module jrx_sram_512x32 (", "module jrx_sram_512x32_bad ("),
                     (".A_REN       (req & ~we),", ".A_REN       (req),")])],
        "edits": [("jrx_core.sv", [("  jrx_sram_512x32 u_sram_f0 (", "  jrx_sram_512x32_bad u_sram_f0 (")])],
        "expect": "BENCH FAIL: sram F0 port A: read and write enable together",
    },
    "h1_write_enable_idle": {
        "run": "spi",
        "copies": [("jrx_sram_512x64.sv", "jrx_sram_512x64_bad.sv",
                    [("module jrx_sram_512x64 (", "module jrx_sram_512x64_bad ("),
                     (".A_WEN       (req & we),", ".A_WEN       (we),")])],
        "edits": [("jrx_core.sv", [("h1", None)])],
        "expect": "BENCH FAIL: sram H1 port A: enables 010, BIST enables 000 while the chip is idle",
    },
    "qb_req_without_reset": {
        "run": "bist",
        "copies": [],
        "edits": [("jrx_ofifo.sv",
                   [("      stopped <= 1'b1;\n      qb_req <= 1'b0;\n", "      stopped <= 1'b1;\n"),
                    ("    end else begin\n      qb_req <= 1'b0;\n", "    end else begin\n"),
                    ("            qb_req <= 1'b1;\n", ""),
                    ("  // serializer\n",
                     "  always_ff @(posedge host_clk_b)\n"
                     "    qb_req <= read_state == RD_IDLE && !stop_host && write_gray_host != read_gray;\n\n"
                     "  // serializer\n")])],
        "expect": "BENCH FAIL: sram Q port B: read while the host read side is in reset",
    },
    "b0_gate_test_enable_low": {
        "run": "spi",
        "copies": [("jrx_sram_512x64.sv", "jrx_sram_512x64_bad.sv",
                    [("module jrx_sram_512x64 (", "module jrx_sram_512x64_bad ("),
                     ("    .en      (req | bist_req),\n    .test_en (scan_en),",
                      "    .en      (req | bist_req),\n    .test_en (1'b0),")])],
        "edits": [("jrx_core.sv", [("  jrx_sram_512x64 u_sram_b0 (", "  jrx_sram_512x64_bad u_sram_b0 (")])],
        "expect": "BENCH FAIL: sram B0 port A: 0 clock edges in shift for 16 scan_clk edges",
    },
    "q_port_b_gate_either_request": {
        "run": "bist_stop",
        "copies": [],
        "edits": [("jrx_sram_2p_512x16.sv", [(".en      (bist_en ? bist_b_req : b_req),", ".en      (b_req | bist_b_req),")])],
        "expect": "BENCH FAIL: sram Q port B: clock edge with MEN 0",
    },
    "mbist_request_stuck": {
        "run": "spi",
        "copies": [],
        "edits": [("jrx_core.sv", [("  assign mbist_enable = bist_running | stop_req;", "  assign mbist_enable = 1'b1;")])],
        "expect": "BENCH FAIL: clock mbist: BIST clock edge while receiving",
    },
    "master_gate_open": {
        "run": "bist_nohost",
        "copies": [],
        "edits": [("jrx_clkrst.sv", [("      master_enable <= (|unit_request) | (|unit_gate_enable);",
                                      "      master_enable <= 1'b1;")])],
        "expect": "BENCH FAIL: clock master: clock edge while the chip is idle",
    },
    "fifo_level_without_reads": {
        "run": "full_load",
        "copies": [],
        "edits": [("jrx_ofifo.sv", [("  assign used = write_bin - (read_reset_pending ? 10'd0 : read_bin_core);",
                                     "  assign used = write_bin;")])],
        "expect": "BENCH FAIL: clock ofifo: clock edge while the chip is idle",
    },
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# H1 alone gets the faulty wrapper, by a generate branch around the shared instance.
def split_h1(text):
    start = text.find(H_INSTANCE)
    end = text.find("    );\n", start)
    if start < 0 or end < 0:
        raise SystemExit("jrx_core.sv: no history wrapper instance")
    end += len("    );\n")
    block = text[start:end]
    bad = block.replace("jrx_sram_512x64 u_sram_h", "jrx_sram_512x64_bad u_sram_h")
    return (text[:start] + "    if (h == 1) begin : g_bad\n" + bad + "    end else begin : g_good\n"
            + block + "    end\n" + text[end:])


def make_copy(root, name, spec, directory):
    design = json.loads((root / "design.json").read_text())
    rtl = directory / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for source in design["files"]:
        shutil.copy(root / source, rtl / Path(source).name)
    extra = []
    for source, target, changes in spec["copies"]:
        text = (rtl / source).read_text()
        for old, new in changes:
            text = replace_once(text, old, new, source)
        (rtl / target).write_text(text)
        extra.append(str(rtl / target))
    for source, changes in spec["edits"]:
        text = (rtl / source).read_text()
        for old, new in changes:
            text = split_h1(text) if old == "h1" else replace_once(text, old, new, source)
        (rtl / source).write_text(text)
    sources = design["bench"]["files"] + [str(rtl / Path(source).name) for source in design["files"]] + extra
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/sram_bad")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("names", nargs="*", default=list(BAD_INPUTS))
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    failed = []
    for name in args.names:
        spec = BAD_INPUTS[name]
        directory = (root / args.out / name).resolve()
        sources = make_copy(root, name, spec, directory)
        build = subprocess.run(["make", "-s", "-C", str(root), f"{directory}/bench/jrx_tb", f"LONG_DIR={directory}/bench",
                                f"LONG_SOURCES={' '.join(sources)}", f"BENCH_JOBS={args.jobs}"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if build.returncode != 0:
            print(build.stdout[-2000:])
            raise SystemExit(f"{name}: the bench did not build")
        log = directory / f"{spec['run']}.log"
        with open(log, "w") as handle:
            subprocess.run([f"{directory}/bench/jrx_tb", f"+test={spec['run']}", "+period_ns=8.477"], cwd=root,
                           stdout=handle, stderr=subprocess.STDOUT)
        lines = log.read_text().splitlines()
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        hits = [line for line in lines if line.startswith(spec["expect"])]
        if verdicts[-1:] == ["BENCH FAIL"] and hits:
            print(f"{name}: run {spec['run']} refused it, as it must: {hits[0]}")
        else:
            print(f"{name}: run {spec['run']} ended with {verdicts[-1:]} and {len(hits)} lines '{spec['expect']}'")
            failed.append(name)
    if failed:
        print(f"the monitor missed: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
