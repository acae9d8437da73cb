#!/usr/bin/env python3
"""Static IR drop and electromigration report of the supply grid for the chip integrator."""

import argparse
import csv
import json
import re
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_em  # noqa: E402

SUPPLY_V = 1.2              # typical corner, at which sign-off's power and IR run
PIXEL_UM = 2.0
WORST_LISTED = 12


class ReportError(Exception):
    pass


# VOLTAGES
def read_voltages(path, net):
    """Each cell terminal's drop from the rail's ideal level, in volts, with its place in um."""
    names, places, drops = [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path}: unexpected header")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{line}: cannot read {','.join(row)}")
            names.append(row[0])
            places.append((x, y))
            drops.append(SUPPLY_V - volts if net == "VDD" else volts)
    if not drops:
        raise ReportError(f"{path}: no terminals")
    return names, np.array(places), np.array(drops)


# PAD CURRENTS
def pad_currents(path, boxes):
    """Current into the grid at each pad box: the sum over the resistors that leave the box, in amperes."""
    totals = [0.0] * len(boxes)
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != check_em.HEADER:
            raise ReportError(f"{path}: unexpected header")
        for line, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{line}: cannot read {','.join(row)}")
            for index, box in enumerate(boxes):
                if check_em.inside(box, x0, y0) != check_em.inside(box, x1, y1):
                    totals[index] += abs(amps)
    return totals


# PICTURE
def colour(values):
    """Blue through cyan, green and yellow to red for 0 to 1, and white above."""
    stops = np.array([[0, 0, 128], [0, 96, 255], [0, 224, 224], [64, 224, 0], [255, 224, 0], [255, 0, 0]], float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    share = (position - low)[..., None]
    rgb = stops[low] * (1 - share) + stops[low + 1] * share
    rgb[values > 1] = 255
    return rgb.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")
    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw(path, die, places, drops, full_scale, pads):
    width = int(np.ceil((die[2] - die[0]) / PIXEL_UM))
    height = int(np.ceil((die[3] - die[1]) / PIXEL_UM))
    columns = np.clip(((places[:, 0] - die[0]) / PIXEL_UM).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - places[:, 1]) / PIXEL_UM).astype(int), 0, height - 1)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drops / full_scale)

    # Pixels between rails take the worst neighbour, so that rows of cells read as areas. Macros and
    # the keep-out have no cell terminals and stay grey.
    for _ in range(2):
        padded = np.pad(worst, 1, constant_values=-1)
        around = np.max([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = np.where(worst < 0, around, worst)
    image = colour(worst)
    image[worst < 0] = 64

    # Pads as white squares, and a colour bar on the right with a tick at every fifth of the scale.
    for x, y in pads:
        column, row = int((x - die[0]) / PIXEL_UM), int((die[3] - y) / PIXEL_UM)
        image[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = 255
    bar = np.zeros((height, 40, 3), np.uint8)
    bar[:, 10:30] = colour(np.linspace(1, 0, height)[:, None].repeat(20, axis=1))
    for tick in range(6):
        row = min(int((1 - tick / 5) * (height - 1)), height - 1)
        bar[row, 0:10] = 255
    write_png(path, np.concatenate([image, bar], axis=1))


def read_grid(def_file, nets, tech_vias, cell_lefs):
    """Supply wires, vias, pins and cell outlines of a DEF, as the electromigration check reads them."""
    text = Path(def_file).read_text()
    dbu = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    pins = check_em.read_pins(text, nets)
    via_defs = check_em.read_def_vias(text, tech_vias, dbu)
    wires, placed = check_em.read_special_nets(text, nets, via_defs)
    for net, shapes in pins.items():
        wires[net].extend(shapes)
    outlines = check_em.read_instances(text, check_em.read_cell_sizes(cell_lefs), dbu)
    return text, dbu, pins, wires, placed, via_defs, outlines


def em_results(ir_dir, net, tech, grid):
    """Every checked segment and via group of one net, worst first."""
    _, dbu, _, wires, placed, via_defs, outlines = grid
    results, _, unmatched, _, _ = check_em.check_net(net, str(Path(ir_dir) / f"{net}.current.csv"), tech, wires,
                                                     placed, via_defs, outlines, dbu)
    if unmatched or not results:
        raise ReportError(f"{ir_dir}: {net}: {len(unmatched)} rows of the currents match no grid shape")
    return sorted(results, key=lambda result: result[0], reverse=True)


def read_balanced(path, scale):
    """Every element's share from the balanced check, worst first, as (ratio at peak, net, layer, place, mA,
    limit, kind)."""
    elements = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["net", "layer", "kind", "x_um", "y_um", "current_ma", "limit_ma", f"share_x{scale:g}"]
        if header != expected:
            raise ReportError(f"{path}: the header is not {','.join(expected)}")
        for line, row in enumerate(reader, start=2):
            try:
                elements.append((float(row[7]) / scale, row[0], row[1], (float(row[3]), float(row[4])),
                                 float(row[5]), float(row[6]), row[2]))
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{line}: cannot read {','.join(row)}")
    if not elements:
        raise ReportError(f"{path}: no elements")
    return sorted(elements, key=lambda element: element[0], reverse=True)


def power_sources(path):
    """[power] sources of a sign-off configuration, from the file itself or the files it includes."""
    config = tomllib.loads(path.read_text())
    if "power" in config:
        return config["power"]["sources"]
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        try:
            return power_sources(Path(name))
        except KeyError:
            continue
    raise KeyError("power")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of sign-off's NET.voltage.csv and NET.current.csv")
    parser.add_argument("--report", required=True, help="sign-off's report.json, for the power")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--model-ir", required=True, help="folder of the grid model's NET.current.csv (make em-model)")
    parser.add_argument("--model-def", required=True, help="the grid model's DEF, whose rows hold fill cells alone")
    parser.add_argument("--balanced", required=True, type=Path,
                        help="every grid element's share from balanced currents (make check-em-balanced), the block's")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on peak power for the second basis")
    parser.add_argument("--em-limit", type=float, required=True, help="share of the DC limit at the scaled basis")
    parser.add_argument("--em-required", type=float, required=True, help="the specification's share of the DC limit")
    parser.add_argument("--em-required-scale", type=float, required=True,
                        help="the specification's factor on peak power, which the scaled basis covers")
    parser.add_argument("--drop-limit", type=float, required=True, help="drop per rail at the scaled basis, percent")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()
    if not args.scale > 0:
        sys.exit(f"ir_em_report: the scale {args.scale:g} is not positive")
    scale = args.scale
    basis = f"{scale:g}x"
    tag = f"x{scale:g}"
    args.output.mkdir(parents=True, exist_ok=True)

    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        power_w = figures["power_mw"] / 1e3
        sources = power_sources(Path(args.config))
        tech, tech_vias = check_em.read_tech(args.tech_lef)
        grid = read_grid(args.def_file, set(sources), tech_vias, args.cell_lef)
        model_grid = read_grid(args.model_def, set(sources), tech_vias, args.cell_lef)
        balanced = read_balanced(args.balanced, scale)
        text, dbu, pins = grid[:3]
        die = [int(value) / dbu for value in re.search(
            r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    except (OSError, KeyError, AttributeError, ValueError, tomllib.TOMLDecodeError, check_em.ParseError,
            ReportError) as error:
        sys.exit(f"ir_em_report: cannot read the inputs: {error}")

    lines = [f"Power {power_w * 1e3:.2f} mW (sign-off's workload run, typical corner, {SUPPLY_V} V), "
             f"{scale:g} times that ({basis}) is {power_w * scale * 1e3:.2f} mW.",
             f"The grid is linear, so drops and currents at {basis} are those at peak times {scale:g}.", ""]
    pad_rows = [["net", "pad", "layer", "x_um", "y_um", "current_ma", f"current_ma_{tag}", "drop_below_mv",
                 f"drop_below_mv_{tag}"]]
    layer_rows = [["network", "net", "layer", "checked", "worst_pct", f"worst_pct_{tag}", "kind", "x_um", "y_um"]]
    worst_elements = {"balanced": balanced[:WORST_LISTED], "model": [], "signoff": []}
    over = {network: [0, 0] for network in worst_elements}
    over["balanced"] = [sum(1 for element in balanced if element[0] * scale > limit)
                        for limit in (args.em_limit, args.em_required)]
    expected_a = power_w / SUPPLY_V

    try:
        for net in sorted(sources):
            names, places, drops = read_voltages(Path(args.ir) / f"{net}.voltage.csv", net)
            # Filler cells sit on the same rails, so the worst place is named by a cell that draws current.
            named = np.array([not name.startswith("FILLER") for name in names])
            worst = int(np.argmax(np.where(named, drops, -1.0)))
            limit_v = args.drop_limit / 100 * SUPPLY_V
            lines.append(f"{net}: worst drop {drops[worst] * 1e3:.2f} mV ({drops[worst] / SUPPLY_V:.3%}) at peak, "
                         f"{drops[worst] * scale * 1e3:.2f} mV ({drops[worst] * scale / SUPPLY_V:.3%}) at {basis} "
                         f"against {args.drop_limit:g}% ({limit_v * 1e3:.1f} mV), at {names[worst]} "
                         f"({places[worst][0]:.2f}, {places[worst][1]:.2f}); mean drop {drops.mean() * 1e3:.2f} mV "
                         f"over {len(drops)} terminals")

            # Pads
            boxes = []
            for layer, x, y in sources[net]:
                found = [rect for shape_layer, rect in pins[net] if shape_layer == layer
                         and check_em.inside(rect, round(x * dbu), round(y * dbu))]
                if len(found) != 1:
                    raise ReportError(f"{net} pad at ({x}, {y}) matches {len(found)} pin shapes of the DEF")
                boxes.append(tuple(value / dbu for value in found[0]))
            currents = pad_currents(Path(args.ir) / f"{net}.current.csv", boxes)
            if abs(sum(currents) - expected_a) > 0.02 * expected_a:
                raise ReportError(f"{net}: the pads carry {sum(currents) * 1e3:.2f} mA, and the power needs "
                                  f"{expected_a * 1e3:.2f} mA")
            for index, ((layer, x, y), amps) in enumerate(zip(sources[net], currents)):
                below = int(np.argmin(np.hypot(places[:, 0] - x, places[:, 1] - y)))
                pad_rows.append([net, index, layer, f"{x:.2f}", f"{y:.2f}", f"{amps * 1e3:.2f}",
                                 f"{amps * scale * 1e3:.2f}", f"{drops[below] * 1e3:.2f}",
                                 f"{drops[below] * scale * 1e3:.2f}"])

            draw(args.output / f"{net}.png", die, places, drops, limit_v / scale, [(x, y) for _, x, y in sources[net]])

            # Electromigration: balanced currents as the block's, the grid model's and sign-off's own beside them
            order = [layer["name"] for layer in tech]
            for layer in sorted({element[2] for element in balanced if element[1] == net}, key=order.index):
                ratio, _, _, where, _, _, kind = next(element for element in balanced
                                                      if element[1] == net and element[2] == layer)
                layer_rows.append(["balanced", net, layer, sum(1 for element in balanced if element[1] == net
                                                               and element[2] == layer),
                                   f"{ratio:.1%}"[:-1], f"{ratio * scale:.1%}"[:-1], kind, f"{where[0]:.2f}",
                                   f"{where[1]:.2f}"])
            for network, ir_dir, network_grid in (("model", args.model_ir, model_grid), ("signoff", args.ir, grid)):
                results = em_results(ir_dir, net, tech, network_grid)
                over[network][0] += sum(1 for result in results if result[0] * scale > args.em_limit)
                over[network][1] += sum(1 for result in results if result[0] * scale > args.em_required)
                worst_elements[network].extend((ratio, net, layer, where, current, limit, kind)
                                               for ratio, layer, where, current, limit, kind in results[:WORST_LISTED])
                for layer in sorted({result[1] for result in results}, key=order.index):
                    on_layer = [result for result in results if result[1] == layer]
                    ratio, _, where, _, _, kind = on_layer[0]
                    layer_rows.append([network, net, layer, len(on_layer), f"{ratio:.1%}"[:-1], f"{ratio * scale:.1%}"[:-1],
                                       kind, f"{where[0]:.2f}", f"{where[1]:.2f}"])
    except (OSError, ReportError, check_em.ParseError) as error:
        sys.exit(f"ir_em_report: {error}")

    # TABLES
    with open(args.output / "pads.csv", "w", newline="") as stream:
        csv.writer(stream).writerows(pad_rows)
    with open(args.output / "em_by_layer.csv", "w", newline="") as stream:
        csv.writer(stream).writerows(layer_rows)

    lines += ["", "Pads: current into the grid, and the drop of the nearest cell terminal below the pad.",
              f"{'net':4} {'x um':>8} {'y um':>8} {'mA':>7} {'mA ' + basis:>9} {'below mV':>9} {basis:>6}"]
    lines += [f"{row[0]:4} {row[3]:>8} {row[4]:>8} {row[5]:>7} {row[6]:>9} {row[7]:>9} {row[8]:>6}" for row in pad_rows[1:]]
    worst = {network: max(elements, key=lambda element: element[0]) for network, elements in worst_elements.items()}
    lines += ["", f"Electromigration, as shares of the technology LEF's DC limit. The specification allows "
              f"{args.em_required:.0%} at {args.em_required_scale:g} times peak power, which the grid basis ({basis}) "
              f"covers, and the block's own limit is {args.em_limit:.0%} at {basis}.",
              "",
              f"The block's figures come from currents that balance at every node to 1 nA (make "
              f"check-em-balanced). The project solves a network of the merged supply shapes of the delivered "
              f"layout, fed at sign-off's pads and loaded with sign-off's power by instance, each cell on its rail "
              f"and each SRAM along its own supply pins. Its worst element is {worst['balanced'][0] * scale:.1%} at "
              f"{basis} ({worst['balanced'][1]} {worst['balanced'][2]} at {worst['balanced'][3][0]:.2f}, "
              f"{worst['balanced'][3][1]:.2f}), and {over['balanced'][0]} elements exceed {args.em_limit:.0%}.",
              "",
              f"Two figures from sign-off's grid solver stand beside it. The grid model (make em-model), the same "
              f"layout with the rows refilled with fill cells alone, reads {worst['model'][0] * scale:.1%} at "
              f"{basis} ({worst['model'][1]} {worst['model'][2]} at {worst['model'][3][0]:.2f}, "
              f"{worst['model'][3][1]:.2f}), with {over['model'][0]} elements over {args.em_limit:.0%}. Sign-off's "
              f"own currents on the delivered layout read {worst['signoff'][0] * scale:.1%} at {basis} "
              f"({worst['signoff'][1]} {worst['signoff'][2]} at {worst['signoff'][3][0]:.2f}, "
              f"{worst['signoff'][3][1]:.2f}), with {over['signoff'][0]} elements over {args.em_limit:.0%} and "
              f"{over['signoff'][1]} over {args.em_required:.0%}. Sign-off's worst "
              "segments are short rail pieces between the edges of cell pin rectangles. The solver joins each cell's "
              "supply terminal at 1 mOhm to one node in each of its pin rectangles, so every cell bridges its rail, "
              "the rows conduct far better than their metal, and the current file, which leaves the bridges out, "
              "puts a row's whole current into the rail pieces between two cells. The listed currents are exact "
              "for that network, and the model's come from the same bridges (run R49, make em-cause). make "
              "em-compare sets the balanced rail currents beside both at their worst places (run R50)."]
    for network, title in (("balanced", "balanced currents, the block's figures"),
                           ("model", "grid model on sign-off's solver"), ("signoff", "sign-off's own currents")):
        lines += ["", f"Worst element by layer, {title}.",
                  f"{'net':4} {'layer':10} {'checked':>8} {'peak %':>7} {basis + ' %':>8}  worst element"]
        lines += [f"{row[1]:4} {row[2]:10} {row[3]:>8} {row[4]:>7} {row[5]:>8}  {row[6]} at {row[7]}, {row[8]}"
                  for row in layer_rows[1:] if row[0] == network]
        elements = sorted(worst_elements[network], key=lambda element: element[0], reverse=True)
        lines += ["", f"Worst {WORST_LISTED} elements of both rails, {title}:",
                  f"{'net':4} {'layer':10} {'kind':18} {'x um':>9} {'y um':>9} {'mA':>8} {'limit mA':>9} {'peak':>6} "
                  f"{basis:>6}"]
        lines += [f"{net:4} {layer:10} {kind:18} {where[0]:9.2f} {where[1]:9.2f} {current:8.3f} {limit:9.3f} "
                  f"{ratio:6.1%} {ratio * scale:6.1%}"
                  for ratio, net, layer, where, current, limit, kind in elements[:WORST_LISTED]]
    lines += ["", f"Pictures NET.png: worst drop per {PIXEL_UM:g} um pixel, blue at 0 to red at "
              f"{args.drop_limit / scale:.3g}% of {SUPPLY_V} V at peak ({args.drop_limit:g}% at {basis}), white above; "
              "grey where no cell is; pads as white squares; bar ticks at every fifth of the scale."]
    (args.output / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
