"""Usage, from the project's root:

    openroad -python -exit flow/floorplan.py tracker build/tracker/results/1_synth.odb build/tracker/outline.mk
    openroad -python -exit flow/floorplan.py top build/tracker/views/act_tracker.lef build/top/outline.mk
"""

import math
import sys

import odb

UTILIZATION = 0.54

# placed cell area over synthesized: placement removes the synthesis buffers, repair adds its own
PLACED_AREA_RATIO = 0.98

# final cell area over the placed estimate above: the clock tree, hold buffers, repair and spare
# cells after placement, as the partition's tenth run measured them at global route (3,338.2 um2
# estimated, 3,516.7 um2 routed globally)
FINAL_AREA_RATIO = 1.054

# partition grid: width in steps of the site and the M1 to M7 vertical pitches, height in steps
# of the row pair and the M4 and M6 pitches, so that pins and rows of both orientations land on the top's grid
WIDTH_STEP = 1.728
HEIGHT_STEP = 8.64
PARTITION_MARGIN_X = 0.432
PARTITION_MARGIN_Y = 0.54
PARTITION_ASPECT = 1.1
MACRO_COLUMN_HEIGHT = 2 * 33.6 + 6.0

# top: margins on the site and row grid, partitions on the M4 and M6 track grid
TOP_MARGIN_X = 0.864
TOP_MARGIN_Y = 1.08
ROW_HEIGHT = 0.27
PIN_TRACK_STEP = 0.192
SPINE_WIDTH = 24.192
EAST_COLUMN_OFFSET = 40.0
NORTH_STRIP = 60.0
KEEPOUT_OFFSET = 15.0
KEEPOUT_WIDTH = 20.0
KEEPOUT_HEIGHT = 30.0
TAP_PITCH = 25.0


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def master_area(master, block):
    return microns(master.getWidth(), block) * microns(master.getHeight(), block)


def partition(synth_odb):
    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    cells = 0.0
    macros = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master_area(master, block)
            continue
        cells += master_area(master, block)
        if master.getName().startswith("DFFHQN"):
            flops += 1
    if flops == 0 or macros == 0.0:
        sys.exit(f"floorplan: {synth_odb} has {flops} flip-flops and {macros:.1f} um2 of macros")

    scan_flop = db.findMaster("SDFHx1_ASAP7_75t_L")
    plain_flop = db.findMaster("DFFHQNx1_ASAP7_75t_L")
    scan = flops * (master_area(scan_flop, block) - master_area(plain_flop, block))
    placed = (cells * PLACED_AREA_RATIO + scan) * FINAL_AREA_RATIO

    # taps: one per row at each end and every tap pitch along it
    core = (placed + macros) / UTILIZATION
    height = max(HEIGHT_STEP * round(math.sqrt(core / PARTITION_ASPECT) / HEIGHT_STEP),
                 HEIGHT_STEP * math.ceil((MACRO_COLUMN_HEIGHT + 2 * PARTITION_MARGIN_Y) / HEIGHT_STEP))
    core_height = height - 2 * PARTITION_MARGIN_Y
    rows = round(core_height / 0.27)
    width = 0.0
    for _ in range(5):
        taps = rows * (2 + width / TAP_PITCH) * 0.108 * 0.27
        core = (placed + macros + taps) / UTILIZATION
        width = WIDTH_STEP * math.ceil((core / core_height + 2 * PARTITION_MARGIN_X) / WIDTH_STEP)

    print(f"floorplan: {cells:.0f} um2 of cells, {flops} flip-flops (+{scan:.0f} um2 as scan), "
          f"{macros:.0f} um2 of macros; partition {width:.3f} x {height:.3f} um")
    return [
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}",
        f"export CORE_AREA = {PARTITION_MARGIN_X:.3f} {PARTITION_MARGIN_Y:.3f} "
        f"{width - PARTITION_MARGIN_X:.3f} {height - PARTITION_MARGIN_Y:.3f}",
    ]


def top(partition_lef):
    db = odb.dbDatabase.create()
    library = odb.read_lef(db, partition_lef)
    master = library.findMaster("act_tracker")
    if master is None:
        sys.exit(f"floorplan: {partition_lef} holds no act_tracker")
    units = library.getDbUnitsPerMicron()
    width = master.getWidth() / units
    height = master.getHeight() / units

    # west column against the south edge, north and south partitions a whole grid step apart
    west_x = TOP_MARGIN_X
    east_x = TOP_MARGIN_X + width + SPINE_WIDTH
    south_y = PIN_TRACK_STEP * math.ceil(TOP_MARGIN_Y / PIN_TRACK_STEP - 1e-9)
    column_step = HEIGHT_STEP * math.ceil((height + 8.0) / HEIGHT_STEP)
    east_y = south_y + HEIGHT_STEP * math.ceil((EAST_COLUMN_OFFSET - south_y) / HEIGHT_STEP)
    top = max(east_y + column_step + height, south_y + column_step + height + NORTH_STRIP)
    core_top = TOP_MARGIN_Y + ROW_HEIGHT * math.ceil((top - TOP_MARGIN_Y) / ROW_HEIGHT - 1e-9)
    die_width = 2 * TOP_MARGIN_X + 2 * width + SPINE_WIDTH
    die_height = core_top + TOP_MARGIN_Y
    spine_centre = die_width / 2
    keepout_x = spine_centre + KEEPOUT_OFFSET

    print(f"floorplan: partition {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"channel {column_step - height:.3f} um")
    return [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {TOP_MARGIN_X:.3f} {TOP_MARGIN_Y:.3f} "
        f"{die_width - TOP_MARGIN_X:.3f} {core_top:.3f}",
        "export TOP_PARTITIONS = "
        f"u_tracker_se {east_x:.3f} {east_y:.3f} R0 "
        f"u_tracker_ne {east_x:.3f} {east_y + column_step:.3f} R0 "
        f"u_tracker_sw {west_x:.3f} {south_y:.3f} MY "
        f"u_tracker_nw {west_x:.3f} {south_y + column_step:.3f} MY",
        f"export TOP_KEEPOUT = {keepout_x:.3f} 0 {keepout_x + KEEPOUT_WIDTH:.3f} {KEEPOUT_HEIGHT:.3f}",
    ]


def main():
    level, source, target = sys.argv[1:4]
    lines = partition(source) if level == "tracker" else top(source)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
