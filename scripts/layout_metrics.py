#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_metrics.py : floorplan, cell-mix and clock-slew targets of a layout
# ----------------------------------------------------------------------------
# Run under OpenROAD's Python: openroad -python -exit scripts/layout_metrics.py ...

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

# ================================================================ targets
UTILIZATION = 53.0
UTILIZATION_SLACK = 0.5
CHANNEL_MAX_UM = 12.0
ASPECT_DEVIATION = 0.05
HOLD_BUFFER_PCT = 10.0
SLVT_PCT = 35.0

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
HOLD_BUFFER = re.compile(r"(^|/)(eco_)?hold_?\d+$")
PARTITION = "rdx_group"


def fail(message):
    print(f"layout_metrics: {message}", file=sys.stderr)
    sys.exit(1)


def target(name, measured, limit, good, unit_format="{:9.2f}"):
    print(f"{name:34s} {unit_format.format(measured)} {unit_format.format(limit)} {'PASS' if good else 'FAIL'}")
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
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def standard_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()) or master.getType() in PHYSICAL_TYPES:
            continue
        cells.append(inst)
    return cells


def area_um2(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# ================================================================ measures
# Utilization is the synthesized cells with scan flops plus the macros over
# the core, at the floorplan.
def utilization(block):
    cells = sum(area_um2(block, inst) for inst in standard_cells(block))
    macros = sum(area_um2(block, inst) for inst in block.getInsts() if inst.getMaster().isBlock())
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    if core_area <= 0:
        fail("the core area is zero")
    return 100.0 * (cells + macros) / core_area


def cell_mix(block):
    cells = standard_cells(block)
    if not cells:
        fail("the layout holds no standard cell")
    total_area = sum(area_um2(block, inst) for inst in cells)
    hold_area = sum(area_um2(block, inst) for inst in cells if HOLD_BUFFER.search(inst.getName()))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    hold_count = sum(1 for inst in cells if HOLD_BUFFER.search(inst.getName()))
    return len(cells), hold_count, 100.0 * hold_area / total_area, 100.0 * slvt / len(cells)


# Plain channels lie between partitions of one row. The gap between the
# rows holds the spine and is reported, not judged.
def channels(block):
    partitions = {inst.getName(): box_um(block, inst.getBBox()) for inst in block.getInsts()
                  if inst.getMaster().isBlock() and inst.getMaster().getName() == PARTITION}
    if len(partitions) < 2:
        fail(f"the layout holds {len(partitions)} instances of {PARTITION}")
    found = []
    names = sorted(partitions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = partitions[first], partitions[second]
            if min(a[3], b[3]) > max(a[1], b[1]):
                west, east = (first, second) if a[0] < b[0] else (second, first)
                gap = partitions[east][0] - partitions[west][2]
                found.append((f"channel_{west}_{east}_um", gap, True))
            elif min(a[2], b[2]) > max(a[0], b[0]):
                south, north = (first, second) if a[1] < b[1] else (second, first)
                gap = partitions[north][1] - partitions[south][3]
                found.append((f"spine_{south}_{north}_um", gap, False))
    return found


# ================================================================ clock slew
def clock_path_limit(sdc):
    """The SDC's set_max_transition -clock_path value, in ps, if it sets one."""
    text = sdc.read_text()
    for line in text.splitlines():
        line = line.split("#")[0]
        if "set_max_transition" in line and "-clock_path" in line:
            words = line.split()
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if not values:
                fail(f"{sdc}: cannot read the value of '{line.strip()}'")
            return float(values[0])
    return None


SLEW_SCRIPT = """
source flow/lib/platform.tcl
read_db {odb}
foreach lib [kit_libs {corner}] {{
    read_liberty $lib
}}
foreach lib {{{macro_libs}}} {{
    read_liberty $lib
}}
read_spef {spef}
set ::env(SIGNOFF_MODE) {mode}
set ::env(SIGNOFF_CORNER) {corner}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
set worst 0.0
set worst_pin none
set count 0
foreach pin [get_pins -hierarchical *] {{
    if {{![llength [get_property $pin clocks]]}} continue
    incr count
    set slew [get_property $pin slew_max]
    if {{$slew > $worst}} {{
        set worst $slew
        set worst_pin [get_full_name $pin]
    }}
}}
puts "CLOCK_SLEW $count $worst $worst_pin"
"""


def macro_libs(block, corner):
    libs = []
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    for master in {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}:
        candidates = [platform / f"{master}.lib", Path(f"build/{master}/abstract/{master}_{corner}.lib")]
        found = [path for path in candidates if path.is_file()]
        if not found:
            fail(f"no Liberty view of macro {master} at {corner}")
        libs.append(str(found[0]))
    return libs


def clock_slews(block, args, out):
    results = []
    for mode in args.modes:
        sdc = args.sdc_dir / f"{mode}.sdc"
        if not sdc.is_file():
            fail(f"missing SDC {sdc}")
        limit = clock_path_limit(sdc)
        if limit is None:
            print(f"note: {sdc} sets no clock-path transition limit, so clock-pin slew is not judged in {mode}")
            continue
        for corner in args.corners:
            spef = args.spef_dir / f"{corner}.spef"
            if not spef.is_file():
                fail(f"missing SPEF {spef}")
            script = out / f"clock_slew_{mode}_{corner}.tcl"
            script.write_text(SLEW_SCRIPT.format(odb=args.odb, corner=corner, mode=mode, sdc=sdc, spef=spef,
                                                 macro_libs=" ".join(macro_libs(block, corner))))
            try:
                run = subprocess.run(["openroad", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                                     stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"clock slew at {mode} {corner} timed out")
            (out / f"clock_slew_{mode}_{corner}.log").write_text(run.stdout)
            found = re.search(r"^CLOCK_SLEW (\d+) (\S+) (\S+)$", run.stdout, re.M)
            if run.returncode != 0 or not found:
                fail(f"clock slew at {mode} {corner} did not finish, see {out}/clock_slew_{mode}_{corner}.log")
            if int(found[1]) == 0:
                fail(f"no clock pin found at {mode} {corner}")
            print(f"note: {found[1]} clock pins at {mode} {corner}, worst at {found[3]}")
            results.append((f"clock_slew_{mode}_{corner}_ps", float(found[2]), limit))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=[PARTITION, "agate_rdx"])
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, help="the level's floorplan database, for utilization")
    parser.add_argument("--sdc-dir", type=Path)
    parser.add_argument("--spef-dir", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.sdc_dir = args.sdc_dir or Path(f"flow/{args.level}")
    args.spef_dir = args.spef_dir or Path(f"build/signoff/{args.level}/parasitics")
    args.out.mkdir(parents=True, exist_ok=True)

    block = load(args.odb)
    print(f"note: {args.level} from {args.odb}")
    passed = True

    # ---------------------------------------------------------------- floorplan
    if args.level == PARTITION:
        if args.floorplan is None:
            fail("the partition's utilization needs --floorplan")
        start = utilization(load(args.floorplan))
        passed &= target("utilization_start_pct", start, UTILIZATION, abs(start - UTILIZATION) <= UTILIZATION_SLACK)
        print(f"note: utilization of the final layout {utilization(block):.2f}% (not judged)")
    else:
        die = box_um(block, block.getDieArea())
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        print(f"note: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
        passed &= target("die_aspect_deviation", abs(aspect - 1.0), ASPECT_DEVIATION,
                         abs(aspect - 1.0) <= ASPECT_DEVIATION, "{:9.3f}")
        for name, gap, judged in channels(block):
            if judged:
                passed &= target(name, gap, CHANNEL_MAX_UM, 0.0 < gap <= CHANNEL_MAX_UM)
            else:
                print(f"note: {name} {gap:.2f} (not a plain channel)")

    # ---------------------------------------------------------------- cell mix
    count, hold_count, hold_pct, slvt_pct = cell_mix(block)
    print(f"note: {count} standard cells, {hold_count} hold buffers")
    passed &= target("hold_buffer_area_pct", hold_pct, HOLD_BUFFER_PCT, hold_pct <= HOLD_BUFFER_PCT)
    passed &= target("slvt_cells_pct", slvt_pct, SLVT_PCT, slvt_pct <= SLVT_PCT)

    # ---------------------------------------------------------------- clock tree
    for name, slew, limit in clock_slews(block, args, args.out):
        passed &= target(name, slew, limit, slew <= limit, "{:9.1f}")

    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
