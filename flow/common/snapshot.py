# klayout -zz -r snapshot.py -rd def_file=DEF -rd png=PNG -rd lefs="A.lef B.lef"
# klayout -zz -r snapshot.py -rd shapes=SHAPES -rd png=PNG [-rd title=TEXT]
import pya


def def_picture():
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = False
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
    options.lefdef_config.produce_regions = True
    options.lefdef_config.region_layer = "REGIONS"
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False
    options.lefdef_config.produce_pin_names = False
    options.lefdef_config.produce_obstructions = False

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    view.save_image(png, 1600, int(1600 * box.height() / box.width()) + 20)


WIDTH = 1600
DBU = 0.001
UNIT_COLORS = ["#e15759", "#f28e2b", "#edc948", "#59a14f", "#b07aa1",
               "#ff9da7", "#9c755f", "#76b7b2", "#4e79a7"]

# dither patterns and a sans-serif stroke font of KLayout
SOLID = 0
HOLLOW = 1
HATCHED = 5
FONT = 2
# the font's mean advance is about 0.9 of the text size
ADVANCE = 0.9


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("snapshot")
        self.styles = []
        # texts take the view's text colour, and a white frame hides their origin mark
        self.text = self.layer("text", "#ffffff")

    def layer(self, name, fill, frame=None, pattern=SOLID, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame or fill, pattern, width))
        return self.layout.layer(number, 0, name)

    def add(self, layer, shape):
        if isinstance(shape, (pya.DBox, pya.DPolygon)):
            shape = shape.to_itype(DBU)
        self.top.shapes(layer).insert(shape)

    def label(self, string, x, y, size, halign=pya.HAlign.HAlignLeft, plate=None):
        text = pya.DText(string, x, y)
        text.font = FONT
        text.size = size
        text.halign = halign
        self.top.shapes(self.text).insert(text)
        width = ADVANCE * size * len(string)
        left = {pya.HAlign.HAlignLeft: x, pya.HAlign.HAlignCenter: x - width / 2}.get(halign, x - width)
        box = pya.DBox(left, y - 0.3 * size, left + width, y + 1.1 * size)
        if plate is not None:
            self.add(plate, box.enlarged(0.3 * size, 0.2 * size))

    def save(self, path, box):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#1a1a1a")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # layers are defined top first, and the view paints the last of its list on top
        for number, fill, frame, pattern, width in reversed(self.styles):
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(WIDTH * box.height() / box.width())
        # without oversampling the stroke font stays dark enough to read
        view.save_image_with_options(path, WIDTH, height, 0, 1, 0, box, False)


def floorplan_picture():
    outline = None
    macros = []
    partitions = []
    buffers = []
    cells = {}
    straps = {}
    with open(shapes) as lines:
        for line in lines:
            kind, *fields = line.split()
            if kind == "outline":
                values = [float(value) for value in fields]
                outline = pya.DPolygon([pya.DPoint(*values[i:i + 2]) for i in range(0, len(values), 2)])
            elif kind == "macro":
                macros.append((fields[0], pya.DBox(*map(float, fields[1:]))))
            elif kind == "partition":
                name, master, orientation = fields[:3]
                x, y = map(float, fields[3:5])
                partitions.append((name, master, orientation, pya.DPoint(x, y), pya.DBox(*map(float, fields[5:]))))
            elif kind == "port_buffer":
                buffers.append(pya.DBox(*map(float, fields[1:])))
            elif kind == "cell":
                cells.setdefault(fields[0], []).append(pya.DBox(*map(float, fields[1:])))
            elif kind == "strap":
                straps.setdefault(fields[0], []).append(pya.DBox(*map(float, fields[1:])))
            else:
                raise ValueError(f"snapshot: unknown shape {kind} in {shapes}")
    if outline is None or not partitions:
        raise ValueError(f"snapshot: no outline or no partition in {shapes}")

    # layers, top of the drawing first
    picture = Picture()
    ink = picture.layer("ink", "#1a1a1a")
    plate = picture.layer("plate", "#ffffff", "#ffffff")
    buffer_mark = picture.layer("port buffer mark", "#d1007a")
    buffer_cells = picture.layer("port buffers", "#000000")
    partition_layer = picture.layer("partitions", "#ffffff", "#17325c", pattern=HOLLOW, width=2)
    units = sorted((unit for unit in cells if unit != "top"), key=lambda unit: -len(cells[unit]))
    unit_layers = {unit: picture.layer(unit, UNIT_COLORS[i % len(UNIT_COLORS)]) for i, unit in enumerate(units)}
    if "top" in cells:
        unit_layers["top"] = picture.layer("top", "#8c8c8c")
    strap_colors = {"VDD": "#f0bcb9", "VSS": "#bcd0ec"}
    strap_layers = {net: picture.layer(f"TopMetal2 {net}", strap_colors.get(net, "#bbbbbb"))
                    for net in sorted(straps)}
    macro_layer = picture.layer("macros", "#b4c3d9", "#2d4d7c")
    partition_area = picture.layer("partition area", "#f3f5f9")
    notch_layer = picture.layer("notch", "#8a8a8a", "#555555", pattern=HATCHED)
    outline_layer = picture.layer("outline", "#ffffff", "#000000", pattern=HOLLOW, width=2)

    bbox = outline.bbox()
    picture.add(outline_layer, outline)
    notch = pya.Region(bbox.to_itype(DBU)) - pya.Region(outline.to_itype(DBU))
    picture.add(notch_layer, notch)

    # text sizes in pixels of the final image
    scale = (bbox.width() + 80) / WIDTH
    small = 13 * scale
    large = 24 * scale

    # partitions with the macros of the partition's own placement
    orientations = {"R0": pya.DTrans.R0, "R90": pya.DTrans.R90, "R180": pya.DTrans.R180,
                    "R270": pya.DTrans.R270, "MX": pya.DTrans.M0, "MY": pya.DTrans.M90,
                    "MXR90": pya.DTrans.M45, "MYR90": pya.DTrans.M135}
    for name, _, orientation, origin, box in partitions:
        picture.add(partition_layer, box)
        picture.add(partition_area, box)
        transform = pya.DTrans(orientations[orientation], origin.x, origin.y)
        for _, macro in macros:
            picture.add(macro_layer, transform * macro)
        picture.label(name, box.center().x, box.center().y - 0.5 * large, large,
                      pya.HAlign.HAlignCenter, plate)

    for unit, layer in unit_layers.items():
        for cell in cells[unit]:
            picture.add(layer, cell)

    for net, layer in strap_layers.items():
        for strap in straps[net]:
            picture.add(layer, strap)

    # The port buffers are a few microns wide, so each cluster gets a ring
    # and a count, placed at whichever corner of the ring lies in the notch.
    buffer_region = pya.Region()
    for buffer in buffers:
        picture.add(buffer_cells, buffer.enlarged(1.5, 1.5))
        buffer_region.insert(buffer.to_itype(DBU))
    ring = 4 * scale
    for cluster in buffer_region.sized(round(3 * ring / DBU)).merged().each():
        box = cluster.bbox().to_dtype(DBU).enlarged(-2 * ring, -2 * ring)
        count = sum(1 for buffer in buffers if box.contains(buffer.center()))
        picture.add(buffer_mark, pya.Region(box.enlarged(2 * ring, 2 * ring).to_itype(DBU))
                    - pya.Region(box.enlarged(ring, ring).to_itype(DBU)))
        string = f"{count} port buffers"
        gap = 3 * ring
        for x, y, halign in ((box.right + gap, box.top + gap, pya.HAlign.HAlignLeft),
                             (box.left - gap, box.top + gap, pya.HAlign.HAlignRight),
                             (box.right + gap, box.bottom - gap - small, pya.HAlign.HAlignLeft),
                             (box.left - gap, box.bottom - gap - small, pya.HAlign.HAlignRight)):
            width = ADVANCE * small * len(string)
            left = x if halign == pya.HAlign.HAlignLeft else x - width
            place = pya.DBox(left, y - 0.3 * small, left + width, y + 1.1 * small)
            if (pya.Region(place.to_itype(DBU)) - notch).is_empty():
                break
        picture.label(string, x, y, small, halign)

    if not notch.is_empty():
        box = notch.bbox().to_dtype(DBU)
        string = f"notch {box.width() / 1000:.2f} x {box.height() / 1000:.2f} mm"
        picture.label(string, box.center().x, box.center().y, large, pya.HAlign.HAlignCenter, plate)

    # legend, scale and title under the outline
    row = 2.0 * small
    x = bbox.left
    y = bbox.bottom - 2.5 * small
    entries = [(partition_layer, f"{master} ({len(partitions)})") for master in sorted({partition[1] for partition in partitions})]
    entries += [(macro_layer, f"{master} ({len(partitions) * sum(1 for other, _ in macros if other == master)})")
                for master in sorted({master for master, _ in macros})]
    entries += [(buffer_mark, f"lane port buffers ({len(buffers)})")]
    entries += [(layer, f"TopMetal2 {net} ({len(straps[net])})") for net, layer in strap_layers.items()]
    entries += [(notch_layer, "notch")]
    entries += [(unit_layers[unit], f"{unit} ({len(cells[unit])})") for unit in units]
    if "top" in unit_layers:
        entries += [(unit_layers["top"], f"top level ({len(cells['top'])})")]
    legend_right = bbox.left + 0.75 * bbox.width()
    for layer, string in entries:
        width = 2.2 * small + ADVANCE * small * len(string)
        if x + width > legend_right:
            x = bbox.left
            y -= row
        picture.add(layer, pya.DBox(x, y, x + 1.6 * small, y + small))
        picture.label(string, x + 2.2 * small, y, small)
        x += width + 1.5 * small
    bottom = y

    bar = 1000.0
    x = bbox.right - bar
    y = bbox.bottom - 2.5 * small
    picture.add(ink, pya.DBox(x, y + 0.3 * small, x + bar, y + 0.6 * small))
    for tick in (0, bar / 2, bar):
        picture.add(ink, pya.DBox(x + tick - 0.15 * small, y, x + tick + 0.15 * small, y + small))
    picture.label("1 mm", x - small, y, small, pya.HAlign.HAlignRight)
    y -= row
    picture.label(f"outline {bbox.width() / 1000:.2f} x {bbox.height() / 1000:.2f} mm",
                  bbox.right, y, small, pya.HAlign.HAlignRight)
    if "title" in globals():
        y -= row
        picture.label(title, bbox.right, y, small, pya.HAlign.HAlignRight)

    bottom = min(bottom, y) - small
    picture.save(png, pya.DBox(bbox.left - 40, bottom, bbox.right + 40, bbox.top + 40))


if "shapes" in globals():
    floorplan_picture()
else:
    def_picture()
