# usage: DRC_GDS=build/LEVEL/final.gds DRC_TOP=LEVEL DRC_OUT=DIR REPORT_FILE=DIR/x.txt \
#          [DRC_WINDOWS="x,y x,y ..."] klayout -b -r layout_drc.py
# (or the same with a Python that has the klayout module)
#
# The kit's main deck (recommended rules included) and its maximal deck on
# parts of a GDS that sign-off's own run leaves to the main deck alone:
#   - the top metals over the whole die: TopMetal1, TopVia2 and TopMetal2
#     with their fill, TRANS and IND, flattened into a GDS of their own,
#     which both decks check in minutes where the whole die would take
#     hours;
#   - each window of DRC_WINDOW um around a point of DRC_WINDOWS (um), all
#     layers, clipped from the GDS. Markers within DRC_EDGE um of a
#     window's edge come from the clip and are not counted.
# Any other marker fails the check.

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

lines = []


def say(text=""):
    lines.append(text)


def finish(status):
    verdict = {0: "PASS", 1: "FAIL"}.get(status, "LAYOUT DRC CANNOT RUN")
    text = "\n".join(lines + ["", verdict]) + "\n"
    sys.stdout.write(text)
    report = os.environ.get("REPORT_FILE", "")
    if report:
        with open(report, "w") as out:
            out.write(text)
    sys.stdout.flush()
    os._exit(status)


def cannot_run(message):
    say("layout drc: " + message)
    finish(2)


def crashed(kind, value, trace):
    say("layout drc: %s: %s" % (kind.__name__, value))
    finish(2)


sys.excepthook = crashed


def environment(name, default=None):
    value = os.environ.get(name, default)
    if not value:
        cannot_run("%s is not set" % name)
    return value


gds = environment("DRC_GDS")
top_name = environment("DRC_TOP")
out = environment("DRC_OUT")
window = float(environment("DRC_WINDOW", "120"))
edge = float(environment("DRC_EDGE", "6"))
threads = environment("DRC_THREADS", "4")
timeout = int(environment("DRC_TIMEOUT", "3600"))
points = []
for text in os.environ.get("DRC_WINDOWS", "").split():
    match = re.fullmatch(r"([-0-9.]+),([-0-9.]+)", text)
    if not match:
        cannot_run("window '%s' is not x,y" % text)
    points.append((float(match.group(1)), float(match.group(2))))
drc = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
main_deck = os.path.join(drc, "ihp-sg13g2.drc")
maximal_deck = os.path.join(drc, "rule_decks", "sg13g2_maximal.drc")
for path in (gds, main_deck, maximal_deck):
    if not os.path.isfile(path):
        cannot_run("%s is missing" % path)
os.makedirs(out, exist_ok=True)

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    cannot_run("%s has no cell %s" % (gds, top_name))
dbu = layout.dbu

# the top metals: TopMetal1 126, TopVia2 133, TopMetal2 134 with every
# datatype (22 is fill), TRANS 26/0 and IND 27/0
TOP_LAYERS = (126, 133, 134)
KEEP = (26, 27)
reduced = db.Layout()
reduced.dbu = dbu
reduced_top = reduced.create_cell(top_name)
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in TOP_LAYERS or (info.layer in KEEP and info.datatype == 0):
        target = reduced.layer(info.layer, info.datatype)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                reduced_top.shapes(target).insert(shape.polygon.transformed(iterator.trans()))
                shapes += 1
            iterator.next()
if shapes == 0:
    cannot_run("%s has no shape on TopMetal1, TopVia2 or TopMetal2" % gds)
jobs = []
path = os.path.join(out, "top_metals.gds")
reduced.write(path)
say("layout drc: %s (%s): %d shapes of the top metals in %s" % (gds, top_name, shapes, path))
jobs.append(("top metals", path, None))

for x, y in points:
    box = db.DBox(x - window / 2, y - window / 2, x + window / 2, y + window / 2)
    clip_index = layout.clip(top.cell_index(), box)
    clipped = layout.cell(clip_index)
    name = "window_%d_%d" % (round(x), round(y))
    path = os.path.join(out, name + ".gds")
    options = db.SaveLayoutOptions()
    options.add_cell(clip_index)
    layout.write(path, options)
    jobs.append(("window %.1f x %.1f um at (%.2f, %.2f)" % (window, window, x, y), path, (box, clipped.name)))


def run_deck(deck, label, path, topcell, extra):
    report = re.sub(r"\.gds$", "_%s.lyrdb" % label, path)
    log = re.sub(r"\.gds$", "_%s.log" % label, path)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + path, "-rd", "topcell=" + topcell,
               "-rd", "report=" + report, "-rd", "threads=" + threads] + extra
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        cannot_run("%s did not end in %d s on %s (%s)" % (label, timeout, path, log))
    if result.returncode != 0 or not os.path.isfile(report):
        cannot_run("%s exited with %d on %s, report %s (%s)" % (
            label, result.returncode, path, "written" if os.path.isfile(report) else "missing", log))
    return ElementTree.parse(report).getroot()


def coordinates(text):
    return [(float(a), float(b)) for a, b in re.findall(r"([-0-9.]+),([-0-9.]+)", text)]


failed = 0
for title, path, clip in jobs:
    topcell = clip[1] if clip else top_name
    for label, deck, extra in (("main", main_deck, ["-rd", "no_feol=" + ("true" if clip is None else "false")]),
                               ("maximal", maximal_deck, [])):
        root = run_deck(deck, label, path, topcell, extra)
        counts = {}
        dropped = 0
        for item in root.iter("item"):
            category = (item.findtext("category") or "").strip("'")
            values = [value.text or "" for value in item.iter("value")]
            points_of = [point for value in values for point in coordinates(value)]
            if not points_of:
                cannot_run("a marker of %s in %s has no place" % (category, path))
            if clip:
                box = clip[0]
                xs = [point[0] for point in points_of]
                ys = [point[1] for point in points_of]
                # markers are in the clipped cell's coordinates, those of the die
                if (min(xs) < box.left + edge or max(xs) > box.right - edge
                        or min(ys) < box.bottom + edge or max(ys) > box.top - edge):
                    dropped += 1
                    continue
            entry = counts.setdefault(category, [0, points_of[0]])
            entry[0] += 1
        for category, (count, point) in sorted(counts.items()):
            say("  %s, %s deck: %s %d, first at (%.2f, %.2f)" % (title, label, category, count, point[0], point[1]))
            failed += count
        say("layout drc: %s, %s deck: %d markers%s" % (
            title, label, sum(entry[0] for entry in counts.values()),
            ", %d more at the clip's edge not counted" % dropped if dropped else ""))
finish(1 if failed else 0)
