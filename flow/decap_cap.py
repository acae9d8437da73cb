#!/usr/bin/env python3
"""Decoupling capacitance, leakage and series resistance of the kit's decap cells, simulated with ngspice."""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
MODELS = KIT / "libs.tech/ngspice/models"
LVS_RUNNER = KIT / "libs.tech/klayout/tech/lvs/run_lvs.py"
CELL_GDS = KIT / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

# name, MOS section of cornerMOSlv.lib, supply (V), temperature (C)
CORNERS = [
    ("slow_1p08V_125C", "mos_ss", 1.08, 125),
    ("typ_1p20V_25C", "mos_tt", 1.20, 25),
    ("fast_1p32V_m40C", "mos_ff", 1.32, -40),
]


def fail(message):
    sys.exit(f"decap_cap: {message}")


def extract(cell, out):
    python = os.environ.get("PYTHON_EXE")
    if not python or not shutil.which(python):
        fail("PYTHON_EXE must name a Python with the klayout module, for the kit's LVS extraction")
    if not LVS_RUNNER.is_file() or not CELL_GDS.is_file():
        fail(f"kit's LVS runner or cell GDS missing under {KIT}")
    run_dir = out / "lvs" / cell
    shutil.rmtree(run_dir, ignore_errors=True)
    run_dir.mkdir(parents=True)

    # Unsimplified, so that each finger keeps its own width and diffusion as drawn
    command = [python, str(LVS_RUNNER), f"--layout={CELL_GDS}", f"--topcell={cell}", "--run_mode=deep",
               "--net_only", "--no_simplify", "--top_lvl_pins", f"--run_dir={run_dir}"]
    with open(run_dir / "run.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    netlists = list(run_dir.glob("*_extracted.cir"))
    if result.returncode != 0 or len(netlists) != 1:
        fail(f"LVS extraction of {cell} failed, see {run_dir / 'run.log'}")
    return netlists[0]


def read_subcircuit(path, cell):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        elif line and not line.startswith("*"):
            lines.append(line)

    pins = None
    devices = []
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt" and words[1] == cell:
            pins = words[2:]
        elif keyword == ".ends" and pins is not None:
            return pins, devices
        elif pins is not None and keyword[0] in "mx":
            positional = [word for word in words if "=" not in word]
            parameters = dict(word.lower().split("=", 1) for word in words if "=" in word)
            devices.append({"name": words[0], "nodes": positional[1:-1], "model": positional[-1],
                            "parameters": parameters})
    fail(f"{cell}: no subcircuit in {path}")


def size(value):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    match = re.fullmatch(r"([-+0-9.e]+)([fpnum]?)", value.lower())
    if not match:
        fail(f"unreadable device size {value}")
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def write_deck(path, cell, pins, devices, corner):
    name, section, supply, temperature = corner
    nodes = {"VDD": "vdd", "VSS": "0"}
    if sorted(pins) != ["VDD", "VSS"]:
        fail(f"{cell}: pins {pins}, expected VDD and VSS")
    text = [f"* {cell} between VDD and VSS, {name}",
            f".lib cornerMOSlv.lib {section}",
            f".temp {temperature}",
            f".subckt {cell} {' '.join(pins)}"]
    for index, device in enumerate(devices, 1):
        parameters = " ".join(f"{key}={value}" for key, value in device["parameters"].items())
        text.append(f"X{index} {' '.join(device['nodes'])} {device['model']} {parameters}")
    text += [".ends",
             f"Xcell {' '.join(nodes[pin] for pin in pins)} {cell}",
             f"Vsupply vdd 0 dc {supply} ac 1",
             ".control",
             "op",
             "let leakage = vsupply#branch",
             "echo RESULT leakage $&leakage",
             "ac lin 1 1meg 1meg",
             "let admittance = -vsupply#branch / v(vdd)",
             "let low_conductance = real(admittance)",
             "echo RESULT low_conductance $&low_conductance",
             "let low_susceptance = imag(admittance)",
             "echo RESULT low_susceptance $&low_susceptance",
             "ac lin 1 100meg 100meg",
             "let admittance = -vsupply#branch / v(vdd)",
             "let high_conductance = real(admittance)",
             "echo RESULT high_conductance $&high_conductance",
             "let high_susceptance = imag(admittance)",
             "echo RESULT high_susceptance $&high_susceptance",
             ".endc",
             ".end"]
    path.write_text("\n".join(text) + "\n")


def simulate(deck):
    environment = dict(os.environ, PDK_ROOT=str(KIT.parent), PDK="ihp-sg13g2")
    shutil.copy(KIT / "libs.tech/ngspice/.spiceinit", deck.parent / ".spiceinit")
    result = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent, env=environment,
                            capture_output=True, text=True)
    log = deck.with_suffix(".log")
    log.write_text(result.stdout + result.stderr)

    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "RESULT":
            try:
                values[words[1]] = float(words[2])
            except ValueError:
                pass
    names = {"leakage", "low_conductance", "low_susceptance", "high_conductance", "high_susceptance"}
    missing = names - {key for key, value in values.items() if math.isfinite(value)}
    if result.returncode != 0 or missing:
        fail(f"{deck}: no {', '.join(sorted(missing)) or 'clean exit'} from ngspice, see {log}")

    # The source's branch current flows into its positive node, so the cell draws its negative
    values["leakage"] = -values["leakage"]
    values["capacitance"] = values["low_susceptance"] / (2 * math.pi * 1e6)
    high = complex(values["high_conductance"], values["high_susceptance"])
    values["impedance"] = (1 / high).real

    # Gate leakage is a conductance in parallel, and at 100 MHz it alone gives most of Re(Z). Take off the
    # conductance seen at 1 MHz to leave the series resistance.
    values["resistance"] = (1 / (high - values["low_conductance"])).real
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--netlist", help="take the cells from this netlist instead of extracting the kit's GDS")
    parser.add_argument("--decap4", type=int, default=0, help="sg13g2_decap_4 cells in the rows")
    parser.add_argument("--decap8", type=int, default=0, help="sg13g2_decap_8 cells in the rows")
    args = parser.parse_args()

    if not shutil.which("ngspice"):
        fail("ngspice not found")
    for needed in [MODELS / "cornerMOSlv.lib", MODELS / "sg13g2_moslv_mod.lib", KIT / "libs.tech/ngspice/.spiceinit",
                   KIT / "libs.tech/ngspice/osdi/psp103.osdi"]:
        if not needed.is_file():
            fail(f"{needed} missing")
    sections = re.findall(r"^\.LIB\s+(\S+)", (MODELS / "cornerMOSlv.lib").read_text(), re.M | re.I)
    for corner in CORNERS:
        if corner[1] not in sections:
            fail(f"cornerMOSlv.lib has no section {corner[1]}")
    args.out.mkdir(parents=True, exist_ok=True)

    # DEVICES
    results = {}
    device_lines = []
    for cell in args.cells:
        netlist = args.netlist or extract(cell, args.out)
        pins, devices = read_subcircuit(netlist, cell)
        if not devices:
            fail(f"{cell}: no devices in {netlist}")
        for device in devices:
            parameters = device["parameters"]
            if "w" not in parameters or "l" not in parameters:
                fail(f"{cell}: {device['name']} has no W or L in {netlist}")
            device_lines.append(f"{cell:16s} {device['name']:6s} {device['model']:13s} "
                                f"W={size(parameters['w']) * 1e6:.3f}u L={size(parameters['l']) * 1e6:.3f}u "
                                f"ng={parameters.get('ng', '1')} m={parameters.get('m', '1')} "
                                f"d,g,s,b={','.join(device['nodes'])}")

        # SIMULATION
        for corner in CORNERS:
            folder = args.out / cell / corner[0]
            folder.mkdir(parents=True, exist_ok=True)
            deck = folder / "deck.sp"
            write_deck(deck, cell, pins, devices, corner)
            results[cell, corner[0]] = simulate(deck)

    # TABLE
    source = args.netlist or "the kit's LVS extraction of its cell GDS"
    rows = [f"Devices, from {source}:", ""] + device_lines + [""]
    rule = "=================  ================  ==========  ==========  ===============  =========="
    rows += [rule,
             "cell               corner            C at 1 MHz  leakage     Re Z, 100 MHz    ESR",
             rule]
    for cell in args.cells:
        for corner in CORNERS:
            value = results[cell, corner[0]]
            rows.append(f"{cell:17s}  {corner[0]:16s}  {value['capacitance'] * 1e15:7.2f} fF  "
                        f"{value['leakage'] * 1e12:7.1f} pA  {value['impedance']:7.2f} ohm      {value['resistance']:6.2f} ohm")
    rows.append(rule)

    if args.decap4 or args.decap8:
        counts = {"sg13g2_decap_4": args.decap4, "sg13g2_decap_8": args.decap8}
        for cell, count in counts.items():
            if count and cell not in args.cells:
                fail(f"a count of {cell} is given, but {cell} was not simulated")
        rows += ["", f"Rows with {args.decap4} sg13g2_decap_4 and {args.decap8} sg13g2_decap_8 cells:", ""]
        for corner in CORNERS:
            capacitance = sum(count * results[cell, corner[0]]["capacitance"] for cell, count in counts.items() if count)
            leakage = sum(count * results[cell, corner[0]]["leakage"] for cell, count in counts.items() if count)
            rows.append(f"{corner[0]:16s}  {capacitance * 1e9:8.3f} nF  {leakage * 1e6:8.3f} uA")

    text = "\n".join(rows) + "\n"
    (args.out / "table.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
