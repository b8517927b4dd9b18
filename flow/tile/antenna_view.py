"""Antenna view of the hardened tile's signal pins, for the top's antenna checks.

OpenROAD's abstract of the tile (its LEF) carries no antenna values, so the top's check_antennas cannot
see a long top wire that ends on a gate inside the tile. This script reads the tile's final DEF, the
cell library's LEF (ANTENNAGATEAREA and ANTENNADIFFAREA of each cell pin) and the technology LEF (the
default wire width of each routing layer), and writes one line per signal pin of the tile:

    pin  direction  gate_area  diff_area  internal_metal_area  internal_ratio

For an input, gate_area is the sum of the gate areas on the pin's net inside the tile and diff_area that
of the antenna diodes that the tile's own repair put on the net (um2); for an output, diff_area is the
drivers' diffusion area. internal_metal_area is the area of the net's wiring inside the tile over all
layers (um2, each segment counted as length times width plus a width squared for its ends, as OpenROAD's
checker counts wires), and internal_ratio is that over the gate area. A pin that reaches no cell is
written with zeros. The top (flow/top/eco_closing.tcl) gives the tile master's pins these areas, an
input without a diode with its gate area reduced so that the checker's limit leaves room for the wiring
inside the tile.

Usage: antenna_view.py TILE_DEF CELL_LEF TECH_LEF OUTPUT
The script stops with an error on a pin whose net it cannot find, an input whose net reaches cells but
no gate area, an output whose net has no driver with a diffusion area, and a routed segment on a layer
without a width.
"""

import re
import sys


def cell_antenna_areas(path):
    """Largest ANTENNAGATEAREA and ANTENNADIFFAREA of each MACRO/PIN in a cell LEF."""
    areas = {}
    diffs = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell, pin = words[1], None
            elif words[0] == 'PIN' and cell:
                pin = words[1]
            elif words[0] == 'ANTENNAGATEAREA' and cell and pin:
                key = (cell, pin)
                areas[key] = max(areas.get(key, 0.0), float(words[1]))
            elif words[0] == 'ANTENNADIFFAREA' and cell and pin:
                key = (cell, pin)
                diffs[key] = max(diffs.get(key, 0.0), float(words[1]))
    return areas, diffs


def layer_widths(path):
    """Default WIDTH of each routing layer in a technology LEF, in um."""
    widths = {}
    layer = None
    routing = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) >= 2 and words[-1] != ';':
                layer, routing = words[1], False
            elif words[0] == 'TYPE' and layer:
                routing = words[1] == 'ROUTING'
            elif words[0] == 'WIDTH' and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == 'END' and len(words) >= 2 and words[1] == layer:
                layer = None
    return widths


def read_def(path):
    """Units, components (name -> master), pin names with their direction and the text of each net."""
    units = None
    components = {}
    pins = []
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                units = int(stripped.split()[3])
                continue
            if re.match(r'^(COMPONENTS|PINS|NETS)\s', stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith('END '):
                if stripped.split()[1] == section:
                    section = None
                continue
            if section == 'COMPONENTS' and stripped.startswith('- '):
                words = stripped.split()
                components[words[1]] = words[2]
            elif section == 'PINS':
                if stripped.startswith('- '):
                    current = stripped.split()[1]
                match = re.search(r'\+ DIRECTION (INPUT|OUTPUT)', stripped)
                if match and current:
                    pins.append((current, match.group(1).lower()))
            elif section == 'NETS':
                if stripped.startswith('- '):
                    current = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(';') and current:
                    nets[current] = ' '.join(text)
                    current = None
    if units is None:
        raise SystemExit('antenna_view: no UNITS DISTANCE MICRONS in %s' % path)
    return units, components, pins, nets


def unescape(name):
    return name.replace('\\', '')


def net_of_pin(nets, pin):
    for name, text in nets.items():
        if re.search(r'\(\s*PIN\s+%s\s*\)' % re.escape(pin), text):
            return name, text
    return None, None


def wire_area(text, units, widths):
    """Metal area of a net's routed wiring, in um2."""
    routed = text.split('+ ROUTED', 1)
    if len(routed) < 2:
        return 0.0
    area = 0.0
    for part in re.split(r'\bNEW\b', routed[1]):
        words = part.replace(';', ' ').split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)', part)
        rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', part)
        if rect:
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            area += abs(x2 - x1) * abs(y2 - y1) / units ** 2
            continue
        if len(points) < 2:
            continue  # a via alone
        if layer not in widths:
            raise SystemExit('antenna_view: no width for layer %s' % layer)
        width = widths[layer]
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
            length = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            area += length * width + width * width
            previous = point
    return area


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    tile_def, cell_lef, tech_lef, output = sys.argv[1:]
    gates, diffs = cell_antenna_areas(cell_lef)
    widths = layer_widths(tech_lef)
    units, components, pins, nets = read_def(tile_def)
    if not any(direction == 'input' for _, direction in pins):
        raise SystemExit('antenna_view: no input pins in %s' % tile_def)
    lines = []
    for pin, direction in pins:
        name, text = net_of_pin(nets, pin)
        if text is None:
            raise SystemExit('antenna_view: no net for pin %s' % pin)
        gate_area = diff_area = 0.0
        cell_pins = 0
        for inst, term in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+', 1)[0]):
            if inst == 'PIN':
                continue
            cell_pins += 1
            master = components.get(inst) or components.get(unescape(inst))
            if master is None:
                raise SystemExit('antenna_view: net %s names an unknown instance %s' % (name, inst))
            gate_area += gates.get((master, term), 0.0)
            diff_area += diffs.get((master, term), 0.0)
        if cell_pins == 0:
            lines.append('%s %s 0 0 0 0' % (pin, direction))  # an unused pin: nothing to protect
            continue
        if direction == 'input' and gate_area <= 0.0:
            raise SystemExit('antenna_view: the net of input pin %s reaches no gate' % pin)
        if direction == 'output' and diff_area <= 0.0:
            raise SystemExit('antenna_view: the net of output pin %s has no driver with a diffusion area' % pin)
        metal = wire_area(text, units, widths)
        ratio = metal / gate_area if gate_area > 0.0 else 0.0
        lines.append('%s %s %.4f %.4f %.3f %.1f' % (pin, direction, gate_area, diff_area, metal, ratio))
    with open(output, 'w') as handle:
        handle.write('# Antenna view of the tile\'s signal pins, written by flow/tile/antenna_view.py from\n')
        handle.write('# %s; do not edit.\n' % tile_def)
        handle.write('# pin direction gate_area_um2 diff_area_um2 internal_metal_area_um2 internal_ratio\n')
        handle.write('\n'.join(lines) + '\n')
    inputs = [line.split() for line in lines if line.split()[1] == 'input']
    print('antenna_view: %d input and %d output pins; largest internal ratio of an input without a diode %.1f' % (
        len(inputs), len(lines) - len(inputs),
        max([float(words[5]) for words in inputs if float(words[3]) == 0.0] or [0.0])))


if __name__ == '__main__':
    main()
