#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stepping_check.py : ECO limits and SDC values of the B stepping
# ----------------------------------------------------------------------------
# Run under OpenROAD's Python: openroad -python -exit scripts/stepping_check.py ...

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_metrics import HOLD_BUFFER, area_um2, standard_cells

# ================================================================ targets
MOVED_PCT = 3.0
HOLD_BUFFER_PCT = 10.0
HOLD_UNCERTAINTY_PS = 10.0
MAX_TRANSITION_PS = 110.0

# The ECO stage names its delay cells eco_hold_N, which the pattern of
# layout_metrics.py does not match, so both are counted here.
ECO_HOLD_BUFFER = re.compile(r"(^|/)eco_hold_\d+$")

TREE_REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
TREE_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
DESIGN_FILES = {"rdx_group": "designs/rdx_group.json", "agate_rdx": "design.json"}
DAMAGE = ("moved", "cell_removed", "macro_moved", "clock_moved", "clock_added", "clock_removed", "hold_share", "grid")


def fail(message):
    print(f"stepping_check: {message}", file=sys.stderr)
    sys.exit(1)


def target(name, measured, limit, good, unit_format="{:9.2f}"):
    print(f"{name:40s} {unit_format.format(measured)} {unit_format.format(limit)} {'PASS' if good else 'FAIL'}")
    return good


def load(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}: no such file")
    database = odb.dbDatabase.create()
    try:
        result = odb.read_db(database, str(path))
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if result is None or database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"cannot read {path}: no block in it")
    return database, database.getChip().getBlock()


def clock_ports(level):
    path = Path(DESIGN_FILES[level])
    try:
        ports = [clock["port"] for clock in json.loads(path.read_text())["clocks"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the clock ports from {path}: {error}")
    if not ports:
        fail(f"{path} names no clock port")
    return ports


# ================================================================ clock tree
def clock_tree(block, ports):
    """{name: inst} of the repeaters and clock gates reached from the clock ports."""
    found = {}
    frontier = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"clock port {port} is missing or unconnected")
        frontier.append(bterm.getNet())
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            is_gate = TREE_GATE.match(master) and iterm.getMTerm().getName() == "CLK"
            if not (TREE_REPEATER.match(master) or is_gate):
                continue
            found[inst.getName()] = inst
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    frontier.append(output.getNet())
    if not found:
        fail("no clock buffer or clock gate is reached from the clock ports")
    return found


def place(inst):
    x, y = inst.getLocation()
    return x, y, inst.getOrient()


def grid_shapes(block):
    """Every wire and via of the supply nets, as (net, layer or via, box)."""
    shapes = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    what = via.getName() if via else "via"
                else:
                    what = box.getTechLayer().getName()
                shapes.add((net.getName(), what, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


# ================================================================ database targets
def check_databases(args):
    _, start = load(args.start)
    database, eco = load(args.eco)
    if args.damage:
        damage(database, eco, args.damage, clock_ports(args.level))
    passed = True

    # ---------------------------------------------------------------- existing cells
    before = {inst.getName(): inst for inst in standard_cells(start)}
    after = {inst.getName(): inst for inst in standard_cells(eco)}
    if not before:
        fail(f"{args.start} holds no standard cell")
    kept = before.keys() & after.keys()
    moved = sorted(name for name in kept if place(before[name]) != place(after[name]))
    removed = sorted(before.keys() - after.keys())
    resized = sum(before[name].getMaster().getName() != after[name].getMaster().getName() for name in kept)
    print(f"note: {len(before)} standard cells in the start, {len(after) - len(kept)} added, {resized} resized")
    for name in moved[:args.show]:
        print(f"note: moved {name}")
    passed &= target("moved_cells_pct", 100.0 * len(moved) / len(before), MOVED_PCT,
                     100.0 * len(moved) <= MOVED_PCT * len(before))
    for name in removed[:args.show]:
        print(f"note: removed {name}")
    passed &= target("removed_cells", len(removed), 0, not removed, "{:9d}")

    # ---------------------------------------------------------------- macros
    macros_before = {inst.getName(): inst for inst in start.getInsts() if inst.getMaster().isBlock()}
    macros_after = {inst.getName(): inst for inst in eco.getInsts() if inst.getMaster().isBlock()}
    changed = sorted(name for name in macros_before
                     if name not in macros_after or place(macros_before[name]) != place(macros_after[name]))
    for name in changed:
        print(f"note: macro {name} moved or removed")
    passed &= target("macros_moved", len(changed), 0, not changed, "{:9d}")

    # ---------------------------------------------------------------- power grid
    grid_before, grid_after = grid_shapes(start), grid_shapes(eco)
    if not grid_before:
        fail(f"{args.start} holds no supply wiring")
    differing = sorted(grid_before ^ grid_after)
    for net, what, *box in differing[:args.show]:
        side = "gone" if (net, what, *box) in grid_before else "new"
        print(f"note: grid shape {side}: {net} {what} {' '.join(str(value) for value in box)}")
    passed &= target("grid_shapes_changed", len(differing), 0, not differing, "{:9d}")

    # ---------------------------------------------------------------- clock tree
    ports = clock_ports(args.level)
    tree_before = clock_tree(start, ports)
    tree_after = clock_tree(eco, ports)
    gates = sum(bool(TREE_GATE.match(inst.getMaster().getName())) for inst in tree_before.values())
    print(f"note: the start's tree from {', '.join(ports)} holds {len(tree_before) - gates} buffers and {gates} clock gates")
    common = tree_before.keys() & tree_after.keys()
    for name in sorted(common):
        was, now = tree_before[name].getMaster().getName(), tree_after[name].getMaster().getName()
        if was != now:
            print(f"note: clock cell {name} resized {was} -> {now}")
    results = {
        "added": sorted(tree_after.keys() - tree_before.keys()),
        "moved": sorted(name for name in common if place(tree_before[name]) != place(tree_after[name])),
        "removed": sorted(tree_before.keys() - tree_after.keys()),
    }
    for word, names in results.items():
        for name in names[:args.show]:
            print(f"note: clock cell {word}: {name}")
        passed &= target(f"clock_cells_{word}", len(names), 0, not names, "{:9d}")

    # ---------------------------------------------------------------- hold buffers
    cells = standard_cells(eco)
    total = sum(area_um2(eco, inst) for inst in cells)
    eco_hold = [inst for inst in cells if ECO_HOLD_BUFFER.search(inst.getName())]
    flow_hold = [inst for inst in cells
                 if HOLD_BUFFER.search(inst.getName()) and not ECO_HOLD_BUFFER.search(inst.getName())]
    hold = sum(area_um2(eco, inst) for inst in flow_hold + eco_hold)
    print(f"note: {len(flow_hold)} hold buffers of the flow and {len(eco_hold)} of the ECO, "
          f"{hold:.1f} of {total:.1f} um2")
    passed &= target("hold_buffer_area_pct", 100.0 * hold / total, HOLD_BUFFER_PCT,
                     100.0 * hold <= HOLD_BUFFER_PCT * total)
    return passed


# ================================================================ deliberate damage
# Each kind spoils the ECO database in memory, for the self-test.
def damage(database, block, kind, ports):
    def shift(inst, dx, dy=0):
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + dx, y + dy)
        inst.setPlacementStatus(status)

    site = block.getRows()[0].getSite().getWidth()
    cells = sorted(standard_cells(block), key=lambda inst: inst.getName())
    tree = [inst for name, inst in sorted(clock_tree(block, ports).items())
            if TREE_REPEATER.match(inst.getMaster().getName())]
    if kind == "moved":
        plain = [inst for inst in cells if inst.getName() not in {one.getName() for one in tree}]
        for inst in plain[:len(cells) * 4 // 100 + 1]:
            shift(inst, site)
    elif kind == "cell_removed":
        odb.dbInst.destroy([inst for inst in cells if inst.getName() not in {one.getName() for one in tree}][0])
    elif kind == "macro_moved":
        shift([inst for inst in block.getInsts() if inst.getMaster().isBlock()][0], 0, 10 * site)
    elif kind == "clock_moved":
        shift(tree[0], site)
    elif kind == "clock_added":
        master = database.findMaster("BUFx8_ASAP7_75t_L")
        inst = odb.dbInst.create(block, master, "selftest_clkbuf")
        net = [iterm.getNet() for iterm in tree[0].getITerms() if iterm.isOutputSignal()][0]
        inst.findITerm("A").connect(net)
    elif kind == "clock_removed":
        odb.dbInst.destroy(tree[-1])
    elif kind == "hold_share":
        master = database.findMaster("HB4xp67_ASAP7_75t_R")
        total = sum(area_um2(block, inst) for inst in standard_cells(block))
        each = area_um2(block, odb.dbInst.create(block, master, "hold9000000"))
        for index in range(1, int(total * HOLD_BUFFER_PCT / 100.0 / each) + 2):
            odb.dbInst.create(block, master, f"hold{9000000 + index}")
    elif kind == "grid":
        for net in block.getNets():
            if net.getSigType() == "GROUND" and net.getSWires():
                box = [box for box in net.getSWires()[0].getWires() if not box.isVia()][0]
                odb.dbSBox.destroy(box)
                break
    else:
        fail(f"unknown damage {kind}")
    print(f"note: damaged by {kind}")


# ================================================================ SDC values
SDC_SCRIPT = """
source flow/lib/platform.tcl
read_db {odb}
foreach lib [kit_libs SS] {{
    read_liberty $lib
}}
foreach lib {{{macro_libs}}} {{
    read_liberty $lib
}}
set ::env(SIGNOFF_MODE) {mode}
set ::env(SIGNOFF_CORNER) SS
set ::clock_tree_built 1
read_sdc {sdc}
write_sdc -no_timestamp {written}
puts SDC_WRITTEN
"""


def macro_libs(block):
    libs = []
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    for master in sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}):
        found = [path for path in (platform / f"{master}.lib", Path(f"build/{master}/abstract/{master}_SS.lib"))
                 if path.is_file()]
        if not found:
            fail(f"no Liberty view of macro {master} at SS")
        libs.append(str(found[0]))
    return libs


def values(line):
    """(options, number, objects) of a written SDC command."""
    words = line.split()
    options = {word for word in words[1:] if word.startswith("-")}
    numbers = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
    if len(numbers) != 1:
        fail(f"cannot read the value of '{line}'")
    objects = re.sub(r"[\[\]{}]|get_clocks|current_design", " ", line.split(numbers[0], 1)[1]).split()
    return options, float(numbers[0]), objects


def check_sdc(sdc, block, args, out):
    if not sdc.is_file():
        fail(f"missing SDC {sdc}")
    name = sdc.stem
    written = out / f"{name}.written.sdc"
    written.unlink(missing_ok=True)
    script = out / f"{name}.tcl"
    script.write_text(SDC_SCRIPT.format(odb=args.sdc_odb, mode=name.removesuffix("_b"), sdc=sdc, written=written,
                                        macro_libs=" ".join(macro_libs(block))))
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"reading {sdc} timed out")
    (out / f"{name}.log").write_text(run.stdout)
    if run.returncode != 0 or "SDC_WRITTEN" not in run.stdout or not written.is_file():
        fail(f"{sdc} was not read to the end, see {out}/{name}.log")

    clocks = []
    hold = {}
    design_limit = None
    clock_limits = {}
    looser = []
    for line in written.read_text().splitlines():
        if line.startswith(("create_clock", "create_generated_clock")):
            found = re.search(r"-name\s+\{?([^\s}]+)", line)
            if not found:
                fail(f"{written}: a clock without a name: '{line}'")
            clocks.append(found[1])
        elif line.startswith("set_clock_uncertainty"):
            options, value, objects = values(line)
            if "-setup" in options:
                continue
            if options & {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}:
                if value < HOLD_UNCERTAINTY_PS:
                    looser.append(f"inter-clock hold uncertainty {value:g} ps: {line}")
                continue
            for clock in objects:
                hold[clock] = min(value, hold.get(clock, value))
        elif line.startswith("set_max_transition"):
            options, value, objects = values(line)
            if "-clock_path" in options:
                for clock in objects:
                    clock_limits[clock] = min(value, clock_limits.get(clock, value))
            elif objects == [] and "[current_design]" in line:
                design_limit = value if design_limit is None else min(design_limit, value)
            if value > MAX_TRANSITION_PS:
                looser.append(f"max transition {value:g} ps: {line}")
    if not clocks:
        fail(f"{sdc} declares no clock")

    print(f"note: {sdc} declares {', '.join(clocks)}")
    passed = True
    missing = [clock for clock in clocks if clock not in hold]
    for clock in missing:
        print(f"note: {sdc}: clock {clock} has no hold uncertainty")
    weakest = min([hold.get(clock, 0.0) for clock in clocks])
    passed &= target(f"sdc_{name}_hold_uncertainty_ps", weakest, HOLD_UNCERTAINTY_PS,
                     not missing and weakest >= HOLD_UNCERTAINTY_PS, "{:9.1f}")
    if design_limit is None:
        print(f"note: {sdc} sets no max transition on the design")
    passed &= target(f"sdc_{name}_max_transition_ps", design_limit or float("inf"), MAX_TRANSITION_PS,
                     design_limit is not None and design_limit <= MAX_TRANSITION_PS, "{:9.1f}")
    effective = [min(clock_limits.get(clock, float("inf")), design_limit or float("inf")) for clock in clocks]
    passed &= target(f"sdc_{name}_clock_transition_ps", max(effective), MAX_TRANSITION_PS,
                     max(effective) <= MAX_TRANSITION_PS, "{:9.1f}")
    for text in looser:
        print(f"note: {sdc}: {text}")
    passed &= target(f"sdc_{name}_looser_limits", len(looser), 0, not looser, "{:9d}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DESIGN_FILES))
    parser.add_argument("--start", type=Path, help="the A database the ECO started from")
    parser.add_argument("--eco", type=Path, help="the B database")
    parser.add_argument("--sdc", type=Path, nargs="*", default=[])
    parser.add_argument("--sdc-odb", type=Path, help="the database the SDCs are read on (default: --eco)")
    parser.add_argument("--damage", choices=DAMAGE)
    parser.add_argument("--show", type=int, default=10, help="names listed for each failed target")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not (args.start and args.eco) and not args.sdc:
        fail("give --start and --eco, or --sdc, or both")
    if bool(args.start) != bool(args.eco):
        fail("--start and --eco go together")
    args.out.mkdir(parents=True, exist_ok=True)

    passed = True
    if args.start:
        print(f"note: {args.level}, {args.eco} against {args.start}")
        passed &= check_databases(args)
    if args.sdc:
        args.sdc_odb = args.sdc_odb or args.eco
        if args.sdc_odb is None:
            fail("the SDCs need --sdc-odb or --eco")
        _, block = load(args.sdc_odb)
        for sdc in args.sdc:
            passed &= check_sdc(sdc, block, args, args.out)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
