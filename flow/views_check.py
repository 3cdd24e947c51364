#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent

# CORNERS AND PORTS
KIT_CORNERS = {  # standard cells, pads, SRAM macros, sign-off report folder
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}
SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]
INPUTS = ["host_ready", "spi_cs_n", "spi_mosi"]
OUTPUTS = [f"host_data[{bit}]" for bit in range(8)] + ["host_valid", "spi_miso"]
PORTS = INPUTS + OUTPUTS
# The timing models are written with the functional constraints, so they are compared with
# sign-off's functional figures.
MODEL_MODE = "func"
# Setup through the models must be within this of sign-off either way, and hold no more optimistic.
TOLERANCE = 0.1
# The ADC bit clock and frame sync leave the divider registers on clk.
ADC_OUTPUTS = ["adc_bclk", "adc_fsync"]

# Corner and filler cells of the pad ring have no timing view, and the timer makes black boxes of them.
PHYSICAL_ONLY = re.compile(r"^Warning \d+: .* module sg13g2_(Corner|Filler\d+) not found\. Creating black box")

failures = []


def check(condition, words):
    print(("  ok    " if condition else "  FAIL  ") + words)
    if not condition:
        failures.append(words)
    return condition


def listed(items):
    return f" ({'; '.join(items)})" if items else ""


def run(command, log, env=None):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})}).returncode
    return status, Path(log).read_text().splitlines()


def load_errors(lines):
    """Errors and warnings of a tool log, less the black boxes of physical-only pad cells."""
    return [line for line in lines if re.match(r"^(\[?(ERROR|WARNING)|Error|Warning)", line)
            and not PHYSICAL_ONLY.match(line) and "ORD-0039" not in line]


# PORT FIGURES
def port_lines(lines, log):
    """Worst slack of each port and check from the PORT lines of the timing session."""
    figures = {}
    for line in lines:
        if not line.startswith("PORT "):
            continue
        match = re.fullmatch(r"PORT (\S+) (max|min) (none|-?\d+(?:\.\d+)?(?:e-?\d+)?)", line)
        if not match:
            check(False, f"{log}: unparsed line {line!r}")
            continue
        figures[(match[1], match[2])] = None if match[3] == "none" else float(match[3])
    return figures


def signoff_figures(tsv):
    """Worst slack of each port from sign-off's timing table: paths into an output port or
    from an input port, setup and recovery as max, hold and removal as min."""
    figures = {}
    for number, line in enumerate(Path(tsv).read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        try:
            delay, slack, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
        except (IndexError, ValueError):
            check(False, f"{tsv}:{number}: unparsed slack line")
            continue
        if delay not in ("max", "min"):
            check(False, f"{tsv}:{number}: unparsed slack line")
            continue
        for port in (endpoint if endpoint in OUTPUTS else None, startpoint if startpoint in INPUTS else None):
            if port is not None and ((port, delay) not in figures or slack < figures[(port, delay)]):
                figures[(port, delay)] = slack
    return figures


# LIBERTY ARCS
def liberty_arcs(liberty, loads, ports=PORTS):
    """Setup and hold of the input ports and clock to output of the output ports, the latter
    at the load that the constraints put on the port."""
    text = Path(liberty).read_text()
    arcs = {}
    for port in ports:
        start = text.find(f'pin("{port}")')
        if start < 0:
            check(False, f"{liberty}: no pin {port}")
            continue
        end = text.find("\n    pin(", start + 1)
        block = text[start:end if end > 0 else len(text)]
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", block, re.DOTALL):
            kind = re.search(r"timing_type : (\w+);", timing)
            related = re.search(r'related_pin : "(\w+)";', timing)
            if not kind or not related:
                check(False, f"{liberty}: {port}: unparsed timing group")
                continue
            if kind[1] in ("setup_rising", "hold_rising"):
                values = [float(value) for value in re.findall(r'_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\)', timing)]
                if not values:
                    check(False, f"{liberty}: {port}: unparsed {kind[1]} constraint")
                    continue
                arcs[(port, "max" if kind[1] == "setup_rising" else "min")] = (related[1], kind[1], max(values))
            elif kind[1] == "rising_edge":
                delays = []
                for table in re.findall(r"cell_(?:rise|fall)\(template_1\) \{(.*?)\}", timing, re.DOTALL):
                    index = re.search(r'index_1\("([^"]+)"\)', table)
                    values = re.search(r'values\("([^"]+)"\)', table)
                    if not index or not values:
                        continue
                    try:
                        loads_index = [float(x) for x in index[1].split(",")]
                        table_values = [float(y) for y in values[1].split(",")]
                    except ValueError:
                        continue
                    if len(loads_index) == len(table_values) > 1:
                        delays.append(interpolate(loads_index, table_values, loads.get(port, 0.0)))
                if len(delays) != 2:
                    check(False, f"{liberty}: {port}: unparsed clock-to-output tables")
                    continue
                arcs[(port, "max")] = (related[1], "clock to output", max(delays))
                arcs[(port, "min")] = (related[1], "clock to output", min(delays))
    return arcs


def interpolate(index, values, load):
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            share = (load - index[lower]) / (index[lower + 1] - index[lower])
            return values[lower] + share * (values[lower + 1] - values[lower])


def sdc_loads(sdc):
    return {port: float(load) for load, port in
            re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]", Path(sdc).read_text(), re.MULTILINE)}


# MODEL SESSION INPUTS
def model_wrapper(liberty, target):
    """A board top with one instance of the chip, its ports named as the chip's pins."""
    text = Path(liberty).read_text()
    buses = dict(re.findall(r'type \("(\w+)"\) \{[^}]*?bit_width : (\d+);', text))
    pins = re.findall(r'^    pin\("(\w+)(?:\[\d+\])?"\) \{\s*direction : (\w+);', text, re.MULTILINE)
    ports = {}
    for name, direction in pins:
        ports.setdefault(name, direction)
    if not ports:
        sys.exit(f"{liberty}: no pins")
    declarations = [f"  {'input' if direction == 'input' else 'output'} "
                    f"{f'[{int(buses[name]) - 1}:0] ' if name in buses else ''}{name}" for name, direction in ports.items()]
    connections = [f"    .{name}({name})" for name in ports]
    Path(target).write_text("module jrx_board (\n" + ",\n".join(declarations) + "\n);\n\n  jrx_chip u_chip (\n"
                            + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def model_constraints(sdc, target):
    """The clocks, port budgets and board drivers of the mode's constraints, so that the model sees
    sign-off's board. Derating and the exceptions on internal pins are left out, since the model
    has no internal pins and carries the chip's own derating in its arcs. The clocks stay
    propagated: with ideal clocks the timer takes the model's clock tree latency off its
    clock-to-output arcs."""
    commands = Path(sdc).read_text().replace("\\\n", " ").splitlines()
    clocks = {match[1] for match in map(re.compile(r"create_clock -name (\S+) ").match, commands) if match}
    kept = []
    for command in commands:
        if not re.match(r"(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay"
                        r"|set_load|set_driving_cell) ", command) or "get_pins" in command or "get_cells" in command:
            continue
        named = re.findall(r"get_clocks \{(\S+)\}", command) or \
            ([command.split()[-1]] if command.startswith("set_clock_uncertainty") else [])
        if all(clock in clocks for clock in named):
            kept.append(command)
    Path(target).write_text("\n".join(kept) + "\n")
    return len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder of the same run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="jrx_chip")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    arguments = parser.parse_args()
    views, out, top = Path(arguments.views), Path(arguments.out), arguments.top
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"

    # VIEWS PRESENT
    expected = [f"{top}.gds", f"{top}.v", f"{top}.pg.v", f"{top}.lef"] + [f"{top}.{corner}.{kind}" for corner in arguments.corners
                                                           for kind in ("lib", "early.lib", "spef")] \
        + [f"{top}.{mode}.sdc" for mode in arguments.modes]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if not check(not missing, f"{len(expected)} views in {views}" + listed([f"{name} missing" for name in missing])):
        return 1

    # ABSTRACT
    status, lines = run(["openroad", "-no_init", "-no_splash", "-exit", str(FLOW / "views_lef.tcl")], out / "lef.log",
                        {"TECH_LEF": str(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef"), "LEF": str(views / f"{top}.lef"),
                         "DESIGN": top})
    macro = next((line.split() for line in lines if line.startswith("MACRO ")), None)
    lef_pins = {line.split()[1]: line.split()[2] for line in lines if line.startswith("PIN ")}
    check(status == 0 and macro is not None and not load_errors(lines),
          f"LEF read by OpenROAD with the kit technology: {' '.join(macro[1:]) if macro else 'no macro'}, "
          f"{len(lef_pins)} pins" + listed(load_errors(lines)[:2]))

    # LAYOUT
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(views / f"{top}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox() if len(tops) == 1 else None
    size = f"{box.width():.3f} x {box.height():.3f} um" if box else "no single top cell"
    Path(out / "gds.log").write_text(f"top cells {' '.join(tops)}\n{layout.cells()} cells, {size}\n")
    fits = box is not None and macro is not None and abs(box.width() - float(macro[3])) < 0.01 \
        and abs(box.height() - float(macro[4])) < 0.01
    check(tops == [top] and fits, f"GDS read by KLayout: top cell {' '.join(tops)}, {size}, as the LEF")

    # NETLIST TIMING
    flat = {}
    for corner in arguments.corners:
        cells, pads, macros, _ = KIT_CORNERS[corner]
        libraries = [kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib", kit / f"sg13g2_io/lib/sg13g2_io_{pads}.lib"] \
            + [kit / f"sg13g2_sram/lib/{master}_{macros}.lib" for master in SRAM_MASTERS]
        for mode in arguments.modes:
            log = out / f"sta_{corner}_{mode}.log"
            status, lines = run(["sta", "-no_init", "-no_splash", "-exit", str(FLOW / "views_sta.tcl")], log,
                                {"LIBERTY_FILES": " ".join(map(str, libraries)), "NETLIST": str(views / f"{top}.v"),
                                 "DESIGN": top, "SPEF": str(views / f"{top}.{corner}.spef"),
                                 "SDC": str(views / f"{top}.{mode}.sdc")})
            figures = port_lines(lines, log.name)
            errors = load_errors(lines)
            constrained = [figure for figure in figures.values() if figure is not None]
            check(status == 0 and not errors and len(figures) == 2 * len(PORTS) and constrained,
                  f"{corner} {mode}: netlist, SPEF and SDC read by OpenSTA, {len(constrained)} of {2 * len(PORTS)} "
                  f"port checks timed, worst {min(constrained, default=float('nan')):.3f} ns" + listed(errors[:2]))
            flat[(corner, mode)] = figures

    # TIMING MODELS
    rows = []
    for corner in arguments.corners:
        liberty = views / f"{top}.{corner}.lib"
        early = views / f"{top}.{corner}.early.lib"
        sdc = views / f"{top}.{MODEL_MODE}.sdc"
        model_wrapper(liberty, out / f"board_{corner}.v")
        kept = model_constraints(sdc, out / f"board_{corner}.sdc")
        log = out / f"model_{corner}.log"
        drivers = kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{KIT_CORNERS[corner][0]}.lib"
        status, lines = run(["sta", "-no_init", "-no_splash", "-exit", str(FLOW / "views_sta.tcl")], log,
                            {"LIBERTY_FILES": f"{drivers} {liberty}", "LIBERTY_MIN_FILES": str(early),
                             "NETLIST": str(out / f"board_{corner}.v"),
                             "DESIGN": "jrx_board", "SDC": str(out / f"board_{corner}.sdc")})
        model = port_lines(lines, log.name)
        errors = load_errors(lines)
        timed = [figure for figure in model.values() if figure is not None]
        check(status == 0 and not errors and len(timed) == 2 * len(PORTS),
              f"{corner}: late and early Liberty models read by OpenSTA with {kept} port constraints, {len(timed)} of "
              f"{2 * len(PORTS)} port checks timed" + listed(errors[:2]))

        for view in (liberty, early):
            pins = set(re.findall(r'^ +pin\("([^"]+)"\)', view.read_text(), re.MULTILINE))
            check(pins == set(lef_pins), f"{corner}: {view.name} has the {len(lef_pins)} pins of the LEF"
                  + listed(sorted(pins ^ set(lef_pins))[:4]))
            adc = liberty_arcs(view, sdc_loads(sdc), ADC_OUTPUTS)
            check(all(adc.get((port, "max"), ("",))[0] == "clk" for port in ADC_OUTPUTS),
                  f"{corner}: {view.name} has clock to output from clk for "
                  + ", ".join(f"{port} {adc[(port, 'max')][2]:.3f} ns from {adc[(port, 'max')][0]}"
                              if (port, "max") in adc else f"{port} none" for port in ADC_OUTPUTS))

        # Hold goes through the early model, setup through the late one.
        arcs = liberty_arcs(liberty, sdc_loads(sdc))
        arcs.update({key: arc for key, arc in liberty_arcs(early, sdc_loads(sdc)).items() if key[1] == "min"})
        tsv = Path(arguments.signoff_timing) / MODEL_MODE / KIT_CORNERS[corner][3] / "sta.tsv"
        if not check(tsv.is_file(), f"{corner}: sign-off timing table {tsv}"):
            continue
        signoff = signoff_figures(tsv)
        for port in PORTS:
            for delay in ("max", "min"):
                arc = arcs.get((port, delay))
                if arc is None:
                    check(False, f"{corner}: no {delay} arc for {port} in the Liberty model")
                rows.append((corner, port, "setup" if delay == "max" else "hold", arc, model.get((port, delay)),
                             flat[(corner, MODEL_MODE)].get((port, delay)) if (corner, MODEL_MODE) in flat else None,
                             signoff.get((port, delay))))

    # PORT TABLE
    def number(value):
        return "-" if value is None else f"{value:.3f}"

    header = ["corner", "port", "check", "arc", "arc_ns", "model_slack", "netlist_slack", "signoff_slack", "model_minus_signoff"]
    table = ["\t".join(header)]
    for corner, port, kind, arc, model_slack, flat_slack, signoff_slack in rows:
        difference = model_slack - signoff_slack if model_slack is not None and signoff_slack is not None else None
        table.append("\t".join([corner, port, kind, f"{arc[1]} from {arc[0]}" if arc else "-", number(arc[2] if arc else None),
                                number(model_slack), number(flat_slack), number(signoff_slack), number(difference)]))
    (out / "ports.tsv").write_text("\n".join(table) + "\n")
    differences = [abs(model_slack - signoff_slack) for _, _, _, _, model_slack, _, signoff_slack in rows
                   if model_slack is not None and signoff_slack is not None]
    print(f"port table: {len(rows)} rows in {out / 'ports.tsv'}, {len(differences)} with a sign-off figure, "
          f"model against sign-off within {max(differences, default=float('nan')):.3f} ns")

    # MODEL AGAINST SIGN-OFF
    for corner in arguments.corners:
        compared = [(port, kind, model_slack - signoff_slack) for row_corner, port, kind, _, model_slack, _, signoff_slack
                    in rows if row_corner == corner and model_slack is not None and signoff_slack is not None]
        setup = [difference for _, kind, difference in compared if kind == "setup"]
        hold = [difference for _, kind, difference in compared if kind == "hold"]
        outside = [f"{port} {kind} {difference:+.3f}" for port, kind, difference in compared
                   if (kind == "setup" and abs(difference) > TOLERANCE) or (kind == "hold" and difference > TOLERANCE)]
        check(setup and hold and not outside,
              f"{corner}: model minus sign-off {min(setup, default=float('nan')):+.3f} to "
              f"{max(setup, default=float('nan')):+.3f} ns in setup, at most {max(hold, default=float('nan')):+.3f} ns "
              f"in hold, against {TOLERANCE} ns" + listed(outside[:4]))

    print(f"views check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
