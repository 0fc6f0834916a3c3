import argparse
import os
import re
import subprocess
import sys

import odb

HALO_UM = 2.0
LEAST_ROW_UM = 14.0
TOLERANCE_PCT = 0.5
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
SCAN_CHAINS = {"clk": 15, "hclk": 1}
EDGES = {
    "west": [r"rx_data\[\d+\]", r"rx_mark\[\d+\]", "rx_start"],
    "east": [r"tx_data\[\d+\]", "tx_start", "tx_valid"],
    "north": ["clk", "rst_n", "hclk", "hresetn", "hsel", r"haddr\[\d+\]", r"htrans\[\d+\]", "hwrite",
              r"hsize\[\d+\]", r"hwdata\[\d+\]", "hready", "hreadyout", r"hrdata\[\d+\]", "hresp"],
    "south": ["scan_en", "scan_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}


# The outline fixed at the RTL freeze (specification, RTL freeze), in um.
FROZEN_DIE_UM = (0.0, 0.0, 339.660, 169.830)
FROZEN_CORE_UM = (3.888, 2.160, 335.664, 167.670)
PENDING_PREFIX = "floorplan:"


def read_pending(path):
    """Rows of the pending list that name an item of this check, as {item: reason}."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if key.startswith(PENDING_PREFIX):
                rows[key[len(PENDING_PREFIX):]] = reason.strip()
    return rows


class Report:
    """A failed item that a pending row names is printed as OPEN and does not fail the check; a pending row
    under which nothing fails fails it."""

    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.open = set()

    def item(self, ok, name, text):
        if not ok and name in self.pending:
            print(f"OPEN {name}: {text} (pending: {self.pending[name]})")
            self.open.add(name)
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failures += not ok

    def stale_rows(self):
        for name in sorted(set(self.pending) - self.open):
            self.item(False, "pending", f"nothing fails under the row {PENDING_PREFIX}{name}: remove the row")


def flow_settings(config, names):
    """The values that the flow itself uses, platform defaults included."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-s", "-C", flow_home, f"DESIGN_CONFIG={config}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name.strip() in names:
            values[name.strip()] = value.strip()
    return values


def is_flop(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", master.getName()) is not None


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_filler_or_tap(master):
    return master.isFiller() or master.isEndCap() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def is_padded(master):
    return signal_pins(master) >= 5 or re.match(r"(SDF|ICG)", master.getName()) is not None


def expand(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, block, target_pct, um2):
    db = block.getDataBase()
    scan_master = db.findMaster(SCAN_FLOP)
    scan_area = scan_master.getWidth() * scan_master.getHeight()
    site = next(iter(block.getRows())).getSite()
    site_area = site.getWidth() * site.getHeight()
    cells = macros = padding = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif is_filler_or_tap(master):
            continue
        else:
            cells += scan_area if is_flop(master) else area
            padding += 2 * site_area if is_padded(master) else 0
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cells + macros) / core_area
    padded = 100.0 * (cells + padding + macros) / core_area
    free = 100.0 * (cells + padding) / (core_area - macros)
    report.item(abs(utilization - target_pct) <= TOLERANCE_PCT, "utilization",
                f"{utilization:.2f}% (cells {cells / um2:.1f} um2 with flops as {SCAN_FLOP}, macros {macros / um2:.1f} um2, "
                f"core {core_area / um2:.1f} um2; target {target_pct:.1f} +/- {TOLERANCE_PCT}%)")
    print(f"NOTE effective density with padding: {padded:.2f}% of the core, {free:.2f}% of the core outside macros")


def check_outline(report, block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    frozen_die = tuple(round(value * dbu) for value in FROZEN_DIE_UM)
    frozen_core = tuple(round(value * dbu) for value in FROZEN_CORE_UM)
    report.item((die.xMin(), die.yMin(), die.xMax(), die.yMax()) == frozen_die and die.dx() == 2 * die.dy(),
                "outline", f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um at ({die.xMin() / dbu:.3f}, "
                f"{die.yMin() / dbu:.3f}); fixed at the RTL freeze: {FROZEN_DIE_UM[2]:.3f} x {FROZEN_DIE_UM[3]:.3f} um, "
                f"twice as wide as tall")
    report.item((core.xMin(), core.yMin(), core.xMax(), core.yMax()) == frozen_core, "core",
                f"({core.xMin() / dbu:.3f}, {core.yMin() / dbu:.3f}) to ({core.xMax() / dbu:.3f}, {core.yMax() / dbu:.3f}) um; "
                f"fixed at the RTL freeze: ({FROZEN_CORE_UM[0]:.3f}, {FROZEN_CORE_UM[1]:.3f}) to "
                f"({FROZEN_CORE_UM[2]:.3f}, {FROZEN_CORE_UM[3]:.3f}) um")
    group = 4 * block.getDataBase().getTech().findLayer("M7").getPitch()
    report.item(core.dx() % group == 0, "core width",
                f"{core.dx() / dbu:.3f} um, {core.dx() / group:.2f} groups of four M7 tracks")


def check_macros(report, block, dbu):
    tech = block.getDataBase().getTech()
    grid = int(round(tech.getManufacturingGrid()))
    halo = int(round(HALO_UM * dbu))
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.item(len(macros) > 0, "macros", f"{len(macros)} macros")
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = legalized(block, cells)
    if not legal:
        print("NOTE cells are not legalized yet, so the keep-outs are judged by the rows alone")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        report.item(inst.getOrient() in ("R0", "MY"), f"orientation {name}", inst.getOrient())
        report.item(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"fixed {name}", inst.getPlacementStatus())
        report.item(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"grid {name}",
                    f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um")
        report.item(box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax()
                    and box.yMax() <= core.yMax(), f"inside core {name}", "")
        zone = expand(box, halo)
        in_halo = [row for row in rows if overlaps((row.xMin(), row.yMin(), row.xMax(), row.yMax()), zone)]
        report.item(not in_halo, f"halo {name}", f"{len(in_halo)} rows within {HALO_UM} um")
        if legal:
            intruders = [cell.getName() for cell in cells if overlaps(
                (cell.getBBox().xMin(), cell.getBBox().yMin(), cell.getBBox().xMax(), cell.getBBox().yMax()), zone)]
            report.item(not intruders, f"keep-out {name}",
                        f"{len(intruders)} cells within {HALO_UM} um" + (f", first {intruders[0]}" if intruders else ""))
        others = [other.getName() for other in macros if other is not inst and overlaps(
            (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
            (other.getBBox().xMin(), other.getBBox().yMin(), other.getBBox().xMax(), other.getBBox().yMax()))]
        report.item(not others, f"overlap {name}", ", ".join(others))
    narrow = [row for row in rows if row.dx() < LEAST_ROW_UM * dbu]
    report.item(not narrow, "rows", f"{len(rows)} rows, {len(narrow)} narrower than {LEAST_ROW_UM} um")


def legalized(block, cells):
    """Whether every placed cell sits on a site of a row."""
    sites = {}
    for row in block.getRows():
        box = row.getBBox()
        sites.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth()))
    for cell in cells:
        x, y = cell.getLocation()
        if not any(low <= x < high and (x - low) % width == 0 for low, high, width in sites.get(y, [])):
            return False
    return True


def check_pins(report, block, dbu):
    die = block.getDieArea()
    faults = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edges = [edge for edge, patterns in EDGES.items() if any(re.fullmatch(p, name) for p in patterns)]
        if len(edges) != 1:
            faults.append(f"{name} belongs to no edge")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            faults.append(f"{name} has no pin")
            continue
        touches = {"west": lambda b: b.xMin() == die.xMin(), "east": lambda b: b.xMax() == die.xMax(),
                   "south": lambda b: b.yMin() == die.yMin(), "north": lambda b: b.yMax() == die.yMax()}
        if not all(touches[edges[0]](box) for box in boxes):
            faults.append(f"{name} is off the {edges[0]} edge")
        count += 1
    report.item(not faults, "pins", f"{count} pins on their edges" + (f"; {len(faults)} faults, first: {faults[0]}" if faults else ""))


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst for inst in flops if not is_scan_flop(inst.getMaster())]
    report.item(len(flops) > 0 and not plain, "scan flops",
                f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f", first plain one {plain[0].getName()} ({plain[0].getMaster().getName()})" if plain else ""))


def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master.getName()) is not None


def passes_on(inst, through_gates):
    """The input pin through which a buffer, an inverter or (for clocks) a clock gate passes its signal."""
    master = inst.getMaster()
    if through_gates and master.getName().startswith("ICG"):
        return inst.findITerm("CLK")
    if is_buffer(master):
        inputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "INPUT"
                  and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        return inputs[0] if len(inputs) == 1 else None
    return None


def output_net(inst):
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def clock_root(net, roots):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    seen = []
    while net is not None and net.getName() not in roots:
        seen.append(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if ports:
            roots[net.getName()] = ports[0].getName()
        elif len(drivers) == 1 and passes_on(drivers[0].getInst(), True) is not None:
            net = passes_on(drivers[0].getInst(), True).getNet()
            continue
        else:
            roots[net.getName()] = ""
    root = roots.get(net.getName(), "") if net is not None else ""
    for name in seen:
        roots[name] = root
    return root


def scan_successors(net):
    """The scan inputs and scan output ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst.getMaster()) and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif passes_on(inst, False) is not None and passes_on(inst, False).getId() == iterm.getId():
                pending.append(output_net(inst))
    return found


def is_synchronizer_first_stage(inst):
    return re.search(r"(^|[./])first_stage", inst.getName()) is not None


def trace_chains(block):
    """Each chain from its scan_in port, as (index, flops, end), where end names the port it reaches or the fault."""
    flop_count = sum(1 for inst in block.getInsts() if is_scan_flop(inst.getMaster()))
    chains = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        flops = []
        net = bterm.getNet()
        end = "no net"
        while net is not None and len(flops) <= flop_count:
            following = scan_successors(net)
            if len(following) != 1:
                end = f"{len(following)} successors after {flops[-1].getName() if flops else bterm.getName()}"
                break
            kind, item = following[0]
            if kind == "port":
                end = item
                break
            if any(flop.getId() == item.getId() for flop in flops[-1:]):
                end = f"{item.getName()} feeds itself"
                break
            flops.append(item)
            net = item.findITerm("QN").getNet()
        chains.append((int(match.group(1)), flops, end))
    return sorted(chains, key=lambda chain: chain[0])


def check_chains(report, block):
    chains = trace_chains(block)
    expected = sum(SCAN_CHAINS.values())
    broken = [f"chain {index} ends at {end}" for index, flops, end in chains if end != f"scan_out[{index}]"]
    report.item(len(chains) == expected and not broken, "scan chains",
                f"{len(chains)} chains from scan_in ports, {expected} wanted"
                + (f"; {len(broken)} broken, first: {broken[0]}" if broken else "; each ends on its own scan_out"))

    roots = {}
    by_clock = {}
    mixed = []
    for index, flops, end in chains:
        clocks = {clock_root(flop.findITerm("CLK").getNet(), roots) for flop in flops}
        if len(clocks) != 1:
            mixed.append(f"chain {index} on {sorted(clocks)}")
            continue
        by_clock.setdefault(clocks.pop(), []).append(index)
    counts = {clock: len(indices) for clock, indices in by_clock.items()}
    report.item(not mixed and counts == SCAN_CHAINS, "scan clocks",
                ", ".join(f"{counts.get(clock, 0)} on {clock}" for clock in sorted(set(counts) | set(SCAN_CHAINS)))
                + f", wanted {', '.join(f'{count} on {clock}' for clock, count in SCAN_CHAINS.items())}"
                + (f"; {len(mixed)} chains mix clocks, first: {mixed[0]}" if mixed else ""))

    membership = {}
    for index, flops, end in chains:
        for flop in flops:
            membership.setdefault(flop.getName(), []).append(index)
    flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    outside = [name for name in flops if name not in membership]
    repeated = [name for name, indices in membership.items() if len(indices) > 1]
    report.item(flops and not outside and not repeated, "scan membership",
                f"{len(flops) - len(outside)} of {len(flops)} scan flops in a chain, {len(repeated)} in more than one"
                + (f"; first outside: {outside[0]}" if outside else "")
                + (f"; first repeated: {repeated[0]}" if repeated else ""))

    ends = [f"chain {index} on {flops[-1].getName()}" for index, flops, end in chains
            if flops and is_synchronizer_first_stage(flops[-1])]
    lengths = [len(flops) for index, flops, end in chains]
    report.item(not ends and chains, "scan chain ends",
                "no chain ends on a synchronizer's first stage" if not ends else f"{len(ends)} do, first: {ends[0]}")
    if lengths:
        print(f"NOTE scan chain lengths: {min(lengths)} to {max(lengths)} flops")


def check_reserved_tracks(report, block, dbu):
    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    tracks = block.findTrackGrid(m7).getGridX()
    wanted = {x for index, x in enumerate(tracks, start=1) if index % 4 == 0}
    half = m7.getWidth() // 2
    found = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m7 and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            centre = (box.xMin() + box.xMax()) // 2
            if box.xMax() - box.xMin() >= 2 * half:
                found.add(centre)
    missing = wanted - found
    report.item(bool(wanted) and not missing, "reserved M7 tracks",
                f"{len(wanted & found)} of {len(wanted)} (every fourth track from the west edge) obstructed for the full height"
                + (f"; first missing at x = {min(missing) / dbu:.3f} um" if missing else ""))


def check_routing_layers(report, block, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.item(top == "M7", "MAX_ROUTING_LAYER", top or "not set")
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        layer = block.getDataBase().getTech().findRoutingLayer(stored)
        report.item(layer is not None and layer.getName() == "M7", "routing layers in the database", layer.getName() if layer else str(stored))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending"))
    args = parser.parse_args()

    if not os.path.exists(args.pending):
        print(f"FAIL pending: cannot read {args.pending}")
        sys.exit(1)
    report = Report(read_pending(args.pending))
    settings = flow_settings(os.path.abspath(args.config), ["MAX_ROUTING_LAYER", "UTILIZATION_TARGET"])
    db = odb.dbDatabase.create()
    # A missing file would abort OpenROAD itself, so it is caught first.
    if not os.path.exists(args.odb) or odb.read_db(db, args.odb) is None:
        print(f"FAIL database: cannot read {args.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    target = settings.get("UTILIZATION_TARGET")
    if target is None:
        report.item(False, "utilization", "the flow sets no UTILIZATION_TARGET")
    else:
        check_utilization(report, block, 100.0 * float(target), dbu * dbu)
    check_outline(report, block, dbu)
    check_macros(report, block, dbu)
    check_pins(report, block, dbu)
    check_scan(report, block)
    check_chains(report, block)
    check_reserved_tracks(report, block, dbu)
    check_routing_layers(report, block, settings)
    report.stale_rows()

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {report.failures} items")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
