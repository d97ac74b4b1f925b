import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
KIT_LAYERS = os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.lyp")
KIT_RULES = [os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"),
             os.path.join(KIT, "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")]
KIT_TECH_LEF = os.path.join(KIT, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DEVICE_LAYERS = ["Activ", "GatPoly", "Cont", "NWell"]

# Spacing of metal fill to every drawn shape of its layer, and its first filler square. Metal2 and
# Metal3 carry most of the signal routing, and over the whole die they keep a useful margin above the
# kit's 35% only at the kit's minimum spacing with the largest square that it allows. The other layers
# keep 0.6 um from drawn metal, which lowers the fill's coupling to the wires beside it, and start with
# the kit's own filler square, which keeps open areas near 45%, well under the 60% ceiling.
METAL_FILL = {
    "Metal1": (0.6, "kit"),
    "Metal2": (None, "largest"),
    "Metal3": (None, "largest"),
    "Metal4": (0.6, "kit"),
    "Metal5": (0.6, "kit"),
}


class FillError(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, default)
    if not value:
        raise FillError(f"setting {name} is not given")
    return value


# KIT DATA
class Kit:
    def __init__(self, layout):
        self.layout = layout
        self.numbers = {}
        try:
            tree = ElementTree.parse(KIT_LAYERS)
        except (OSError, ElementTree.ParseError) as error:
            raise FillError(f"kit layer properties {KIT_LAYERS} can't be read: {error}")
        for entry in tree.iter("properties"):
            source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source", ""))
            name = entry.findtext("name", "").strip()
            if source and name:
                self.numbers[name] = (int(source[1]), int(source[2]))

        # The DRC runner lets the PDK's technology values override the deck's defaults, and so does the fill.
        self.rules = {}
        for path in KIT_RULES:
            try:
                with open(path) as handle:
                    self.rules.update(json.load(handle)["drc_rules"])
            except (OSError, ValueError, KeyError) as error:
                raise FillError(f"kit rule values {path} can't be read: {error}")

        # Manufacturing grid and preferred direction of each routing layer
        path = setting("TECH_LEF", KIT_TECH_LEF)
        try:
            with open(path) as handle:
                lef = handle.read()
        except OSError as error:
            raise FillError(f"technology LEF {path} can't be read: {error}")
        grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)", lef, re.MULTILINE)
        if not grid:
            raise FillError(f"{path} gives no manufacturing grid")
        self.grid = float(grid[1])
        self.vertical = {block[1] for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.MULTILINE | re.DOTALL)
                         if re.search(r"DIRECTION\s+VERTICAL", block[2])}

    def layer(self, name):
        if "." not in name:
            name += ".drawing"
        if name not in self.numbers:
            raise FillError(f"the kit names no layer {name}")
        return self.layout.layer(*self.numbers[name])

    def rule(self, name):
        if name not in self.rules:
            raise FillError(f"the kit gives no value for rule {name}")
        return float(self.rules[name])

    def dbu(self, value):
        return int(round(value / self.layout.dbu))

    def grid_up(self, value):
        steps = -(-round(value / self.grid, 6) // 1)
        return round(steps * self.grid, 6)


# FILL PATTERNS
class Pattern:
    def __init__(self, width, height, space, margin=None, stagger=0.0):
        self.width = width
        self.height = height
        self.space = space  # to the next filler of the same pattern
        self.margin = space if margin is None else margin  # to the fillers of later patterns
        self.stagger = stagger

    def text(self):
        text = f"{self.width:g} x {self.height:g} um at {self.space:g} um"
        if self.stagger:
            text += f", columns offset {self.stagger:g} um"
        return text


# Each pattern fills what the ones before it leave. After the first square come bars along the
# layer's routing direction, which fit the channels between parallel wires.
def patterns(kit, layer):
    if layer == "Activ":
        square = Pattern(kit.rule("AFil_size_x"), kit.rule("AFil_size_y"), kit.rule("AFil_space"),
                         kit.rule("AFil_BigSmall_space"), kit.rule("AFil_offset"))
        # The kit gives the space between its big and small Activ fillers, but no small size.
        return [square, Pattern(2.0, 2.0, kit.rule("AFil_BigSmall_space"))]

    if layer == "TopMetal2":
        # Fillers exactly 3.0 um apart gave false markers with the kit's own filler, which steps 3.05.
        return [Pattern(kit.rule("TM2Fil_size_x"), kit.rule("TM2Fil_size_y"), kit.rule("TM2Fil_space") + 0.05)]

    space = kit.rule("MFil_b")
    largest = kit.rule("MFil_a2")
    if METAL_FILL[layer][1] == "largest":
        first = Pattern(largest, largest, space)
    else:
        # The kit's metal filler: two 1 um squares and the space between them (1.5 um on Metal1 and
        # Metal2, 2 um above), stepped by that space.
        kit_space = 1.5 if layer in ("Metal1", "Metal2") else 2.0
        first = Pattern(2.0 + kit_space, 2.0 + kit_space, kit_space)
    bars = [(2.0, largest), (1.0, largest), (1.0, 3.0), (1.0, 2.0), (1.0, 1.0)]
    if layer in kit.vertical:
        return [first] + [Pattern(width, length, space) for width, length in bars]
    return [first] + [Pattern(length, width, space) for width, length in bars]


# LEVEL
class Level:
    def __init__(self, kit, top):
        self.kit = kit
        self.layout = kit.layout
        self.top = top
        outline_layer = kit.layer("prBoundary.boundary")
        self.region_layer = setting("REGION_LAYER", "prBoundary.boundary")
        self.region = pya.Region(top.shapes(kit.layer(self.region_layer))).merged()

        # Every placed cell with an outline is a cell here. One with cells of its own is a block (an
        # SRAM, or a partition at the top), and a flat one a standard cell.
        self.cells = pya.Region()
        self.blocks = {}
        self.cell_count = 0
        iterator = top.begin_shapes_rec(outline_layer)
        iterator.max_depth = 1
        while not iterator.at_end():
            if iterator.cell_index() != top.cell_index():
                cell = self.layout.cell(iterator.cell_index())
                outline = iterator.shape().polygon.transformed(iterator.trans())
                if cell.child_cells():
                    self.blocks.setdefault(cell.cell_index(), pya.Region()).insert(outline)
                else:
                    self.cells.insert(outline)
                    self.cell_count += 1
            iterator.next()
        self.cells.merge()

        # A cell that draws devices must have an outline, or device fill could land on it.
        for index in top.each_child_cell():
            cell = self.layout.cell(index)
            if cell.bbox(outline_layer).empty() and any(not cell.bbox(kit.layer(name)).empty() for name in DEVICE_LAYERS):
                raise FillError(f"cell {cell.name} draws devices but has no outline on prBoundary.boundary")

        # A neighbour in the parent level may stand at the outline, its shapes reaching past its own
        # cell outline as far as those of the cells placed here.
        self.reach = {}
        for index in top.each_child_cell():
            cell = self.layout.cell(index)
            box = cell.bbox(outline_layer)
            if box.empty():
                continue
            for name in DEVICE_LAYERS + METALS:
                shapes = cell.bbox(kit.layer(name))
                if not shapes.empty():
                    past = max(box.left - shapes.left, shapes.right - box.right, box.bottom - shapes.bottom, shapes.top - box.top, 0)
                    self.reach[name] = max(self.reach.get(name, 0.0), past * self.layout.dbu)

    def all_cells(self):
        cells = self.cells.dup()
        for outline in self.blocks.values():
            cells += outline
        return cells.merged()

    def blocks_drawing(self, layer):
        outlines = pya.Region()
        for index, outline in self.blocks.items():
            if not self.layout.cell(index).bbox(layer).empty():
                outlines += outline
        return outlines.merged()

    def shapes_near(self, names, area):
        layers = [self.kit.layer(name) for name in names]
        return pya.Region(pya.RecursiveShapeIterator(self.layout, self.top, layers, area, False)).merged()

    # Distance of the fill from the outline, for the layers that the cells draw
    def inset(self, spacings, every_layer=False):
        distances = [value + self.reach.get(name, 0.0) for name, value in spacings if every_layer or name in self.reach]
        return self.kit.grid_up(max(distances))

    def describe(self):
        um2 = self.layout.dbu ** 2
        print(f"level {self.top.name}: region on {self.region_layer} {self.region.area() * um2:.0f} um2, "
              f"{self.cell_count} standard cells covering {self.cells.area() * um2:.0f} um2")
        for index, outline in self.blocks.items():
            cell = self.layout.cell(index)
            drawn = [name for name in METALS + ["TopMetal1", "TopMetal2"] if not cell.bbox(self.kit.layer(name)).empty()]
            print(f"  block {cell.name}: {outline.count()} placed, {outline.area() * um2:.0f} um2, draws {' '.join(drawn)}")
        print("  cell shapes reach past their outlines by " +
              ", ".join(f"{value:.3f} um on {name}" for name, value in sorted(self.reach.items()) if value > 0))


# FILL REGIONS
# Device fill goes only where no cell or block stands, and keeps the kit's spacings to the devices
# around it.
def activ_region(level, kit):
    spacings = [("Activ", kit.rule("AFil_c1")), ("GatPoly", kit.rule("AFil_c")), ("Cont", kit.rule("AFil_c")),
                ("NWell", kit.rule("AFil_d")), ("nBuLay", kit.rule("AFil_d")), ("TRANS", kit.rule("AFil_e")),
                ("PWell.block", kit.rule("AFil_i")), ("Activ.mask", kit.rule("AFil_c1")),
                ("Activ.filler", kit.rule("AFil_space"))]
    inset = level.inset(spacings)
    free = level.region.sized(-kit.dbu(inset)) - level.all_cells()
    near = free.sized(kit.dbu(max(value for _, value in spacings)))
    keepout = level.shapes_near(["Activ.nofill"], near)
    for name, value in spacings:
        keepout += level.shapes_near([name], near).sized(kit.dbu(value))
    text = (f"{kit.rule('AFil_c1'):g} um to Activ, {kit.rule('AFil_c'):g} um to GatPoly and Cont, "
            f"{kit.rule('AFil_d'):g} um to NWell, none over a cell")
    return free - keepout, text, inset


# Metal fill keeps its spacing to every drawn shape of its layer, in the cells and blocks too, and
# stays out of any block that draws the layer itself.
def metal_region(level, kit, layer, spacing, filler_space):
    transistor = kit.rule("TM2Fil_d" if layer == "TopMetal2" else "MFil_d")
    inset = level.inset([(layer, spacing)], every_layer=True)
    free = level.region.sized(-kit.dbu(inset)) - level.blocks_drawing(kit.layer(layer))
    near = free.sized(kit.dbu(max(spacing, filler_space, transistor)))
    keepout = level.shapes_near([layer, layer + ".pin"], near).sized(kit.dbu(spacing))
    keepout += level.shapes_near([layer + ".filler"], near).sized(kit.dbu(filler_space))
    keepout += level.shapes_near(["TRANS"], near).sized(kit.dbu(transistor))
    keepout += level.shapes_near([layer + ".nofill", layer + ".slit", "NoMetFiller"], near)
    return free - keepout, f"{spacing:g} um to {layer}", inset


# FILL
# The fill tool chooses its raster origin per polygon, in whole database units. It runs on the region
# scaled to grid units (snapped inside the allowed area first), so that every filler lands on the grid.
def place(level, kit, layer, region, schedule):
    layout = level.layout
    target = level.top.shapes(kit.layer(layer + ".filler"))
    allowed = region
    fill = pya.Region()
    grid = kit.dbu(kit.grid)
    region = region.sized(-(grid // 2 + 1)).snapped(grid, grid).transformed(pya.ICplxTrans(1.0 / grid))
    counts = []
    placed = []
    for pattern in schedule:
        width, height = round(pattern.width / kit.grid), round(pattern.height / kit.grid)
        space, margin = round(pattern.space / kit.grid), round(pattern.margin / kit.grid)
        box = pya.Box(0, 0, width, height)
        fill_cell = layout.create_cell(f"{level.top.name}_{layer}_filler")
        scratch = layout.create_cell(f"{level.top.name}_{layer}_scratch")
        remaining = pya.Region()
        unfilled = pya.Region()
        scratch.fill_region(region, fill_cell.cell_index(), box, pya.Vector(width + space, round(pattern.stagger / kit.grid)),
                            pya.Vector(0, height + space), None, remaining, pya.Vector(margin, margin), unfilled)

        # The tool places arrays, and each member is kept as a box of its own.
        boxes = []
        for instance in scratch.each_inst():
            for trans in instance.cell_inst.each_trans():
                corner = trans.disp * grid
                boxes.append(pya.Box(corner.x, corner.y, corner.x + width * grid, corner.y + height * grid))
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(fill_cell.cell_index())
        placed.append(boxes)
        region = remaining + unfilled

    # Each polygon of the region gets its own raster, so fillers in two polygons less than the filler
    # space apart can face each other across the gap. Of each such pair the filler placed later goes.
    space = kit.dbu(schedule[0].space if layer == "TopMetal2" else kit.rule("AFil_b" if layer == "Activ" else "MFil_b"))
    kept = pya.Region()
    dropped = 0
    for boxes in placed:
        candidates = pya.Region(boxes)
        near = candidates.interacting(kept.sized(space - 1)) if not kept.is_empty() else pya.Region()
        candidates -= near
        clashes = candidates.space_check(space)
        if not clashes.is_empty():
            near += candidates.interacting(clashes.second_edges())
            candidates -= candidates.interacting(clashes.second_edges())
        dropped += near.count()
        kept += candidates
        counts.append(candidates.count())
    if not kept.space_check(space).is_empty():
        raise FillError(f"{layer} fillers stand closer than {space * layout.dbu:g} um after the clean-up")
    for filler in kept.each():
        target.insert(filler)
        fill.insert(filler)

    if not (fill - allowed).is_empty():
        raise FillError(f"{layer} fill leaves its region at {(fill - allowed).bbox().to_dtype(layout.dbu)}")
    return counts, dropped


# DENSITY
# As in the kit's density rules: the area is the prBoundary drawing if the level has one, else the
# layout's extent, and a layer counts its drawing, mask and filler shapes less its slits.
def chip_area(level, kit):
    drawn = pya.Region(level.top.shapes(kit.layer("prBoundary.drawing")))
    if not drawn.is_empty():
        return drawn.area() * level.layout.dbu ** 2
    return level.top.bbox().area() * level.layout.dbu ** 2


def layer_area(level, kit, store, layer):
    def shapes(name):
        return pya.Region(level.top.begin_shapes_rec(kit.layer(name)), store)
    total = shapes(layer) + shapes(layer + ".filler")
    if layer == "Activ":
        total += shapes("Activ.mask")
    else:
        total -= shapes(layer + ".slit")
    return total.area() * level.layout.dbu ** 2


# MAIN
def main():
    started = time.time()
    layout = pya.Layout()
    layout.read(setting("INPUT_GDS"))
    kit = Kit(layout)
    top = layout.cell(setting("TOP"))
    if top is None or not top.is_top():
        raise FillError(f"{setting('INPUT_GDS')} has no top cell {setting('TOP')}")
    level = Level(kit, top)
    level.describe()

    store = pya.DeepShapeStore()
    area = chip_area(level, kit)
    um2 = layout.dbu ** 2
    results = []
    for layer in setting("FILL_LAYERS").split():
        begun = time.time()
        before = layer_area(level, kit, store, layer)
        schedule = patterns(kit, layer)
        if layer == "Activ":
            region, spacing, inset = activ_region(level, kit)
        elif layer == "TopMetal2":
            region, spacing, inset = metal_region(level, kit, layer, kit.rule("TM2Fil_c"), schedule[0].space)
        elif layer in METALS:
            spacing = METAL_FILL[layer][0] or kit.rule("MFil_c")
            region, spacing, inset = metal_region(level, kit, layer, spacing, kit.rule("MFil_b"))
        else:
            raise FillError(f"the fill knows no layer {layer}")
        counts, dropped = place(level, kit, layer, region, schedule)
        filled = sum(pattern.width * pattern.height * count for pattern, count in zip(schedule, counts))
        results.append((layer, region.area() * um2, sum(counts), filled, before / area, (before + filled) / area))
        print(f"{layer}: {sum(counts)} fillers, {filled:.0f} um2 in a region of {region.area() * um2:.0f} um2, "
              f"{time.time() - begun:.0f} s")
        print(f"  spacing {spacing}, inside the outline by {inset:g} um, {dropped} fillers dropped for the filler space")
        for pattern, count in zip(schedule, counts):
            print(f"  {pattern.text()}: {count}")

    # DENSITY TABLE
    print(f"\nfill of {top.name}, density over {area:.0f} um2")
    print(f"{'layer':<10} {'region um2':>11} {'fillers':>8} {'fill um2':>10} {'before':>8} {'after':>8}")
    for layer, region_area, count, filled, before, after in results:
        print(f"{layer:<10} {region_area:>11.0f} {count:>8} {filled:>10.0f} {100 * before:>7.2f}% {100 * after:>7.2f}%")
    empty = [layer for layer, _, count, _, _, _ in results if count == 0]
    if empty:
        raise FillError(f"{top.name} gets no fill on {' '.join(empty)}, because its fill region there is empty")

    # No time stamps, so that the same input always gives the same file.
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(setting("OUTPUT_GDS"), save)
    print(f"wrote {setting('OUTPUT_GDS')} in {time.time() - started:.0f} s")


try:
    main()
except FillError as error:
    print(f"FILL ERROR: {error}")
    sys.exit(1)
