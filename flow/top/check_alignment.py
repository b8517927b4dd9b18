# Tile pin alignment check

import os
import sys

import odb

source = os.environ["STAGE_INPUT"]
report = os.environ["ALIGNMENT"]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"check_alignment: reading {source}")


edge_layer = os.environ["TOP_EDGE_PIN_LAYER"]


def iterm_shape(iterm):
    # Return the layer and centre line of a tile pin
    layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins() for geometry in mpin.getGeometry()}
    box = iterm.getBBox()
    return ",".join(sorted(layers)), (box.yMin() + box.yMax()) / 2 / dbu


def bterm_shape(term):
    box = list(term.getBPins())[0].getBoxes()[0]
    return box.getTechLayer().getName(), (box.yMin() + box.yMax()) / 2 / dbu


# Compare both ends of every net between tile edge pins and ports
rows = []
checked = 0
misses = 0
unused = 0
for net in block.getNets():
    iterms = list(net.getITerms())
    if not iterms or any(iterm.getInst().getMaster().getName() != "stub_tile" for iterm in iterms):
        continue
    ends = [(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", *iterm_shape(iterm)) for iterm in iterms]
    if all(layer != edge_layer for _, layer, _ in ends):
        continue
    ends += [(term.getName(), *bterm_shape(term)) for term in net.getBTerms() if list(term.getBPins())]
    if len(ends) == 1:
        unused += 1
        continue
    checked += 1
    if len(ends) != 2:
        misses += 1
        rows.append((net.getName(), f"{len(ends)} ends"))
        continue
    (first, first_layer, first_y), (second, second_layer, second_y) = ends
    offset = abs(first_y - second_y)
    if first_layer != edge_layer or second_layer != edge_layer or offset > 0.0005:
        misses += 1
        rows.append((net.getName(), f"{first} {first_layer} {first_y:.3f}", f"{second} {second_layer} {second_y:.3f}", f"{offset:.3f}"))

# Compare each readout port with the tile pin behind its port buffer
# A buffered readout port (flow/top/port_buffers.tcl) reaches its tile pin through one buffer; the port
# and the tile pin must still share a track.
buffered = 0
for term in block.getBTerms():
    name = term.getName()
    if not (name.startswith("readout_in") or name.startswith("readout_out")):
        continue
    net = term.getNet()
    iterms = list(net.getITerms()) if net else []
    if any(iterm.getInst().getMaster().getName() == "stub_tile" for iterm in iterms):
        continue
    tile_pins = []
    if len(iterms) == 1:
        for other in iterms[0].getInst().getITerms():
            other_net = other.getNet()
            if other_net is None or other_net.getName() == net.getName() or other.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            tile_pins += [iterm for iterm in other_net.getITerms() if iterm.getInst().getMaster().getName() == "stub_tile"]
    checked += 1
    if len(tile_pins) != 1:
        misses += 1
        rows.append((name, f"reaches {len(tile_pins)} tile pins through {len(iterms)} cells"))
        continue
    buffered += 1
    tile_name = f"{tile_pins[0].getInst().getName()}/{tile_pins[0].getMTerm().getName()}"
    tile_layer, tile_y = iterm_shape(tile_pins[0])
    port_layer, port_y = bterm_shape(term)
    offset = abs(tile_y - port_y)
    if tile_layer != edge_layer or port_layer != edge_layer or offset > 0.0005:
        misses += 1
        rows.append((name, f"{tile_name} {tile_layer} {tile_y:.3f}", f"{name} {port_layer} {port_y:.3f}", f"{offset:.3f}"))
print(f"check_alignment: {buffered} readout ports compared with their tile pins through a port buffer")

os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as out:
    out.write(f"nets {checked}\nbuffered ports {buffered}\nmisaligned {misses}\nunused {unused}\n")
    for row in rows:
        out.write(" | ".join(str(field) for field in row) + "\n")
print(f"check_alignment: {checked} straight nets, {misses} misaligned, {unused} tile edge outputs unused")
for row in rows[:20]:
    print("check_alignment:", " | ".join(str(field) for field in row))
if misses:
    sys.exit(1)
