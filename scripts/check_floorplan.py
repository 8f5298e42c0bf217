import argparse
import re
import sys

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
HALO_UM = 5.0
SHORT_ROW_UM = 14.0
COLUMN_GAP_UM = (35.0, 45.0)
CORE_CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SCAN_CELL = "sg13g2_sdfrbp_1"
PIN_SIDES = [
    ("west", r"smp_|bus_in_"),
    ("east", r"bus_out_|pix_"),
    ("north", r"idx_|scan_in\[[4-7]\]$"),
    ("south", r"cfg_|clk_core$|reg_clk$|rst_core_n$|rst_reg_n$|test_mode$|scan_en$|scan_out|scan_in\[[0-38]\]$"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings):
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = settings.get(name)
        if layer not in SIGNAL_LAYERS:
            fail(f"{name} is {layer}, not one of {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        fail(f"routing layers run from {low} up to {high}")
    for name in ("IO_PLACER_H", "IO_PLACER_V"):
        if settings.get(name, "Metal2") not in SIGNAL_LAYERS:
            fail(f"{name} is {settings.get(name)}")


def check_outline(block, dbu):
    core = block.getCoreArea()
    die = block.getDieArea()
    width, height = core.dx() / dbu, core.dy() / dbu
    if abs(width / height - ASPECT) > 0.01:
        fail(f"core is {width:.2f} x {height:.2f} um, {width / height:.3f}:1 instead of {ASPECT}:1")
    margins = [(core.xMin() - die.xMin()) / dbu, (core.yMin() - die.yMin()) / dbu,
               (die.xMax() - core.xMax()) / dbu, (die.yMax() - core.yMax()) / dbu]
    if min(margins) < 20.0:
        fail(f"core lies {min(margins):.2f} um inside the die, less than the 20 um that the power ring needs")
    note(f"core {width:.2f} x {height:.2f} um, {min(margins):.2f} um inside the die")


def check_utilization(block, dbu, label):
    core = block.getCoreArea()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area_um2(master, dbu)
        elif not master.isFiller():
            cells += area_um2(master, dbu)
    utilization = (cells + macros) / (core.dx() * core.dy() / dbu / dbu)
    note(f"{label} utilization {utilization:.4f} ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros)")
    return utilization


def macro_rows_and_columns(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 8:
        fail(f"{len(macros)} macros instead of 8")
    columns = sorted({inst.getBBox().xMin() for inst in macros})
    rows = sorted({inst.getBBox().yMin() for inst in macros})
    return macros, columns, rows


def check_macros(block, dbu):
    core = block.getCoreArea()
    macros, columns, rows = macro_rows_and_columns(block)
    if len(columns) != 2 or len(rows) != 4:
        fail(f"macros stand in {len(columns)} columns and {len(rows)} rows instead of 2 and 4")
        return macros
    for inst in macros:
        match = re.search(r"g_bank\\?\[(\d)\\?\]", inst.getName())
        if not match:
            fail(f"macro {inst.getName()} names no bank")
            continue
        bank = int(match.group(1))
        box = inst.getBBox()
        row, column = rows.index(box.yMin()), columns.index(box.xMin())
        if (row, column) != (bank % 4, bank // 4):
            fail(f"bank {bank} stands in row {row}, column {column} instead of row {bank % 4}, column {bank // 4}")
        orient = "MX" if row % 2 == 0 else "R0"
        if inst.getOrient() != orient:
            fail(f"bank {bank} in row {row} is {inst.getOrient()} instead of {orient}")
        if box.xMin() % 5 or box.yMin() % 5:
            fail(f"bank {bank} is off the manufacturing grid")
    width = macros[0].getBBox().xMax() - macros[0].getBBox().xMin()
    gap = (columns[1] - columns[0] - width) / dbu
    if not COLUMN_GAP_UM[0] <= gap <= COLUMN_GAP_UM[1]:
        fail(f"the columns stand {gap:.2f} um apart instead of about 40")
    west = (columns[0] - core.xMin()) / dbu
    east = (core.xMax() - columns[1] - width) / dbu
    if not west < east:
        fail(f"the array is not shifted west: {west:.2f} um west of it, {east:.2f} um east")
    note(f"macro columns {gap:.2f} um apart, {west:.2f} um from the west edge and {east:.2f} um from the east edge")
    return macros


def legalized(block):
    rows = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE"]
    return bool(cells) and all(inst.getLocation()[1] in rows for inst in cells)


def check_keepouts(block, dbu, macros):
    halo = int(HALO_UM * dbu) - 1
    grown = []
    for inst in macros:
        box = inst.getBBox()
        grown.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for row in block.getRows():
        box = row.getBBox()
        if box.xMax() - box.xMin() < SHORT_ROW_UM * dbu:
            fail(f"row {row.getName()} is {(box.xMax() - box.xMin()) / dbu:.2f} um long, shorter than {SHORT_ROW_UM} um")
        for x0, y0, x1, y1 in grown:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                fail(f"row {row.getName()} reaches into a macro halo")
                break
    # Global placement spreads cells over the cut rows too, so cells are held to the halos once legalized.
    if not legalized(block):
        note("cells are not legalized yet, so only the rows are held to the macro halos")
        return
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in grown:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies within {HALO_UM} um of a macro")
                break
    if intruders > 5:
        fail(f"{intruders - 5} more cells lie within the macro halos")


def check_pins(block, dbu):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {name} has no pin")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {"TopMetal1"}:
                fail(f"supply port {name} has pins on {sorted(layers)} instead of TopMetal1")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            fail(f"port {name} is on {layer}")
        touches = {
            "west": box.xMin() <= die.xMin(),
            "east": box.xMax() >= die.xMax(),
            "south": box.yMin() <= die.yMin(),
            "north": box.yMax() >= die.yMax(),
        }
        expected = [side for side, pattern in PIN_SIDES if re.match(pattern, name)]
        if len(expected) != 1:
            fail(f"port {name} has no side in the floorplan")
            continue
        side = expected[0]
        if not touches[side]:
            fail(f"port {name} is not on the {side} edge")
        middle_x = (box.xMin() + box.xMax()) / 2
        middle_y = (box.yMin() + box.yMax()) / 2
        if name.startswith("pix_") and middle_y > (die.yMin() + die.yMax()) / 2:
            fail(f"pixel port {name} is on the upper half of the east edge")
        if name == "clk_core" and abs(middle_x - (die.xMin() + die.xMax()) / 2) > 0.01 * die.dx():
            fail(f"clk_core is {abs(middle_x - die.dx() / 2) / dbu:.2f} um from the middle of the south edge")


def check_layers(block):
    used = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    used.add(wire.getTechLayer().getName())
    if used - SUPPLY_LAYERS:
        fail(f"the power grid uses {sorted(used - SUPPLY_LAYERS)} beside Metal1 followpins, Metal5 and TopMetal1")
    if not {"Metal5", "TopMetal1"} <= used:
        fail(f"the power grid has no straps on {sorted({'Metal5', 'TopMetal1'} - used)}")


def clock_of(inst):
    """The clock port and whether the edge is inverted, through buffers, inverters and clock gates."""
    inverted = False
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = cell.findITerm("A").getNet()
        elif master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
            net = cell.findITerm("A").getNet()
        elif "lgcp_" in master:
            net = cell.findITerm("CLK").getNet()
        else:
            break
    return None, inverted


def is_flop(master):
    name = master.getName()
    return name.startswith("sg13g2_dfrbp") or name.startswith("sg13g2_sdf") or name.startswith("sg13g2_dfr")


def is_scan(master):
    return master.getName().startswith("sg13g2_sdfrbp_")


def check_scan_replacement(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    scan = [inst for inst in flops if inst.getMaster().getName() == SCAN_CELL]
    if not flops or len(scan) != len(flops):
        fail(f"{len(scan)} of {len(flops)} flip-flops are {SCAN_CELL}")
    note(f"{len(scan)} scan flip-flops before stitching")
    return len(scan)


def downstream(net):
    """Scan inputs and ports that a net reaches directly or through buffers."""
    scan_inputs, ports, seen = [], [], set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster()
            if is_scan(master) and iterm.getMTerm().getName() == "SCD":
                scan_inputs.append(cell)
            elif master.getName().startswith("sg13g2_buf_") or master.getName().startswith("sg13g2_dlygate"):
                frontier.extend(out.getNet() for out in cell.getITerms() if out.isOutputSignal())
    return scan_inputs, ports


def check_chains(block, scan_count):
    chained = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        if start is None or block.findBTerm(end) is None:
            fail(f"chain {chain} has no scan_in or scan_out port")
            continue
        expected_clock = "clk_core" if chain < CORE_CHAINS else "reg_clk"
        net = start.getNet()
        flops = []
        while net is not None:
            loads, ports = downstream(net)
            if len(loads) != 1:
                if end not in ports:
                    fail(f"chain {chain} breaks after {len(flops)} registers, on a net with {len(loads)} scan inputs")
                elif loads:
                    fail(f"chain {chain} reaches scan_out with {len(loads)} more scan inputs on its last net")
                break
            flop = loads[0]
            if flop.getName() in chained:
                fail(f"chain {chain} loops at {flop.getName()}")
                break
            chained.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("Q").getNet()
        rising_seen = False
        for flop in flops:
            clock, inverted = clock_of(flop)
            if clock != expected_clock:
                fail(f"chain {chain} holds {flop.getName()} on {clock} instead of {expected_clock}")
                break
            if inverted and rising_seen:
                fail(f"chain {chain} has the falling-edge register {flop.getName()} after a rising-edge one")
                break
            rising_seen = rising_seen or not inverted
        if flops and re.search(r"sync.*stage1", flops[-1].getName()):
            fail(f"chain {chain} ends on the synchronizer first stage {flops[-1].getName()}")
        lengths.append(len(flops))
    if len(lengths) == CORE_CHAINS + 1:
        core = lengths[:CORE_CHAINS]
        if max(core) - min(core) > 1:
            fail(f"clk_core chains are not balanced: {core}")
        note(f"chain lengths {lengths}")
    if len(chained) != scan_count:
        fail(f"{len(chained)} of {scan_count} scan registers are on a chain")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets, run inside openroad -python")
    parser.add_argument("--odb", required=True, help="database after global placement or later")
    parser.add_argument("--floorplan", required=True, help="database at the end of the floorplan")
    parser.add_argument("--config", required=True, help="flow settings")
    args = parser.parse_args()

    check_settings(read_settings(args.config))

    _, floorplan = load(args.floorplan)
    dbu = floorplan.getDbUnitsPerMicron()
    check_outline(floorplan, dbu)
    utilization = check_utilization(floorplan, dbu, "floorplan")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.4f} is not {UTILIZATION} within {UTILIZATION_TOLERANCE}")
    scan_count = check_scan_replacement(floorplan)

    _, placed = load(args.odb)
    check_utilization(placed, dbu, "placed")
    macros = check_macros(placed, dbu)
    check_keepouts(placed, dbu, macros)
    check_pins(placed, dbu)
    check_layers(placed)
    check_chains(placed, scan_count)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: passed")


main()
