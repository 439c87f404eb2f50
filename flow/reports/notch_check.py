# usage: NOTCH_GDS=build/atrato_bf/final.gds klayout -b -r notch_check.py
# (or the same with a Python that has the klayout module)

import os
import sys
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

lines = []


def say(text=""):
    lines.append(text)


# The report file lists every shape found. Given one, the console shows
# only the first few, because fill alone can put millions in the notch.
def finish(status, shapes=()):
    verdict = "PASS" if status == 0 else "FAIL"
    report = os.environ.get("REPORT_FILE", "")
    shown = list(shapes[:20]) if report else list(shapes)
    if len(shown) < len(shapes):
        shown.append("... %d more in %s" % (len(shapes) - len(shown), report))
    sys.stdout.write("\n".join(lines + shown + ["", verdict]) + "\n")
    if report:
        with open(report, "w") as out:
            out.write("\n".join(lines + list(shapes) + ["", verdict]) + "\n")
    sys.stdout.flush()
    os._exit(status)


def cannot_run(message):
    say("notch check: " + message)
    say("NOTCH CHECK CANNOT RUN")
    finish(2)


def layer_names():
    names = {}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, "platforms", "ihp-sg13g2", "sg13g2.lyp")
    if not os.path.isfile(path):
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        if entry.findtext("name") and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = entry.findtext("name")
    return names


# layout and top cell
gds = os.environ.get("NOTCH_GDS", "")
if not gds or not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    cannot_run("NOTCH_GDS %r is not set, missing or empty" % gds)
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    cannot_run("%s cannot be read: %s" % (gds, error))

top_name = os.environ.get("NOTCH_TOP", "")
if top_name:
    if not layout.has_cell(top_name):
        cannot_run("%s has no cell %s" % (gds, top_name))
    top = layout.cell(top_name)
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        cannot_run("%s has %d top cells, and NOTCH_TOP names none" % (gds, len(tops)))
    top = layout.cell(tops[0])
dbu = layout.dbu


def um(value):
    return value * dbu


def box_text(box):
    return "(%.3f %.3f) (%.3f %.3f)" % (um(box.left), um(box.bottom), um(box.right), um(box.top))


# The outline is the die polygon that the DEF reader writes to
# prBoundary.boundary (189/4) of the top cell alone. Each partition's cell
# holds its own outline on that layer, so the hierarchy below is not read.
outline_layer = layout.find_layer(189, 4)
if outline_layer is None:
    cannot_run("%s has no outline layer 189/4" % gds)
outline = db.Region(top.shapes(outline_layer))
outline.merge()
if outline.count() != 1:
    cannot_run("the outline of %s on 189/4 is %d polygons, not one" % (top.name, outline.count()))
die = list(outline.each())[0]
corners = " ".join("(%.3f %.3f)" % (point.x * dbu, point.y * dbu) for point in die.each_point_hull())
if die.holes() or not die.is_rectilinear() or die.num_points_hull() != 6:
    cannot_run("the outline of %s is not an L: %s" % (top.name, corners))

# the notch is what the L leaves of its bounding box, at the north-east corner
bounds = outline.bbox()
missing = db.Region(bounds) - outline
notches = list(missing.each())
if len(notches) != 1 or not notches[0].is_box():
    cannot_run("the outline of %s leaves no single notch in its bounding box" % top.name)
notch = notches[0].bbox()
if notch.right != bounds.right or notch.top != bounds.top:
    cannot_run("the notch of %s at %s is not at the north-east corner" % (top.name, box_text(notch)))
notch_region = db.Region(notch)

say("notch check of %s, cell %s" % (gds, top.name))
say("outline (189/4 of the top cell): %s" % corners)
say("bounding box %s, notch %s, %.3f x %.3f um" % (
    box_text(bounds), box_text(notch), um(notch.width()), um(notch.height())))


def inside_interior(box):
    return box.left < notch.right and box.right > notch.left and \
        box.bottom < notch.top and box.top > notch.bottom


def overlaps_interior(shape, trans):
    if shape.is_text():
        return inside_interior(shape.bbox().transformed(trans))
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon.transformed(trans)
        box = polygon.bbox()
        if box.empty() or box.width() == 0 or box.height() == 0:
            return False
        if not inside_interior(box):
            return False
        if polygon.is_box() or (box.left >= notch.left and box.right <= notch.right
                                and box.bottom >= notch.bottom and box.top <= notch.top):
            return True
        return not (db.Region(polygon) & notch_region).is_empty()
    return inside_interior(shape.bbox().transformed(trans))


# every shape of the flattened hierarchy, on every layer
names = layer_names()
found = {}
extents = {}
shapes = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    iterator = top.begin_shapes_rec_overlapping(layer_index, notch)
    while not iterator.at_end():
        shape = iterator.shape()
        trans = iterator.trans()
        if overlaps_interior(shape, trans):
            key = (info.layer, info.datatype)
            box = shape.bbox().transformed(trans)
            found[key] = found.get(key, 0) + 1
            extents[key] = extents.get(key, db.Box()) + (box & notch)
            kind = "text" if shape.is_text() else "shape"
            shapes.append("%-8s %-24s %-5s %-32s %s" % (
                "%d/%d" % key, names.get(key, ""), kind, iterator.cell().name, box_text(box)))
        iterator.next()

say()
if found:
    say("shapes inside the notch: %d on %d layers" % (len(shapes), len(found)))
    say()
    say("%-8s %-24s %9s  %s" % ("layer", "name", "shapes", "extent in the notch (um)"))
    for key in sorted(found):
        say("%-8s %-24s %9d  %s" % ("%d/%d" % key, names.get(key, ""), found[key], box_text(extents[key])))
    say("%-8s %-24s %9d" % ("all", "", len(shapes)))
    say()
    say("%-8s %-24s %-5s %-32s %s" % ("layer", "name", "kind", "cell", "box in the top (um)"))
    finish(1, shapes)
say("no shape on any layer lies inside the notch")
finish(0)
