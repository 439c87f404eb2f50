# usage: ANTENNA_GDS=build/LEVEL/final.gds ANTENNA_TOP=LEVEL ANTENNA_OUT=DIR \
#          REPORT_FILE=DIR/antenna.txt python3 antenna_strict.py
#
# Antenna ratios of a GDS with the metal and gates inside macros and
# partitions, which the router's check_antennas does not see. The kit's
# antenna deck counts a net as protected when a diode lies anywhere on it,
# even one that only a higher metal joins. A run-time copy of the deck,
# written to ANTENNA_OUT and never kept in the repository, counts a diode
# only from the metal that joins it to the gate:
#   - the diode flag is 0 for every gate, so every ratio is held to Ant.b;
#   - each layer's ratio is 0 where a diode of over 0.16 um2 is joined at
#     that layer or below.
# A marker whose ratio is at most ANTENNA_MARGIN (1.1) times its rule's
# limit is listed and stands; any other marker fails the check.

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

lines = []


def say(text=""):
    lines.append(text)


def finish(status):
    verdict = {0: "PASS", 1: "FAIL"}.get(status, "ANTENNA CHECK CANNOT RUN")
    text = "\n".join(lines + ["", verdict]) + "\n"
    sys.stdout.write(text)
    report = os.environ.get("REPORT_FILE", "")
    if report:
        with open(report, "w") as out:
            out.write(text)
    sys.exit(status)


def cannot_run(message):
    say("antenna check: " + message)
    finish(2)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        cannot_run("%s is not set" % name)
    return value


def crashed(kind, value, trace):
    say("antenna check: %s: %s" % (kind.__name__, value))
    finish(2)


sys.excepthook = crashed
gds = environment("ANTENNA_GDS")
top = environment("ANTENNA_TOP")
out = environment("ANTENNA_OUT")
margin = float(os.environ.get("ANTENNA_MARGIN", "1.1"))
timeout = int(os.environ.get("ANTENNA_TIMEOUT", "7200"))
pdk = environment("PDK_ROOT")
decks = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
kit_deck = os.path.join(decks, "antenna.drc")
for path in (gds, kit_deck):
    if not os.path.isfile(path):
        cannot_run("%s is missing" % path)
os.makedirs(out, exist_ok=True)

# The three edits, each of which must match the kit's deck exactly once.
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"(?m)^ *script_dir = .*$", "script_dir = '%s'" % decks),
]
deck = open(kit_deck).read()
for pattern, replacement in edits:
    deck, count = re.subn(pattern, lambda match: replacement, deck)
    if count != 1:
        cannot_run("the kit's antenna deck has %d places for '%s', not 1" % (count, pattern))
strict = os.path.join(out, "antenna_strict.drc")
with open(strict, "w") as handle:
    handle.write(deck)

lyrdb = os.path.join(out, "antenna_strict.lyrdb")
log = os.path.join(out, "antenna_strict.log")
if os.path.exists(lyrdb):
    os.remove(lyrdb)
command = ["klayout", "-b", "-r", strict, "-rd", "input=" + gds, "-rd", "topcell=" + top,
           "-rd", "report=" + lyrdb]
say("antenna check: %s (top cell %s), deck %s" % (gds, top, strict))
try:
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
except subprocess.TimeoutExpired:
    cannot_run("the deck did not end in %d s (%s)" % (timeout, log))
if result.returncode != 0:
    cannot_run("klayout exited with %d (%s)" % (result.returncode, log))
if not os.path.isfile(lyrdb):
    cannot_run("the deck wrote no report (%s)" % log)

root = ElementTree.parse(lyrdb).getroot()
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    match = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", (category.findtext("description") or "").strip())
    limits[name] = float(match.group(1)) if match else None
if not any(name and name.startswith("Ant.b_") for name in limits):
    cannot_run("the report has no Ant.b category (%s)" % lyrdb)

STEP_SUM = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
            "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
            "TopMetal2": "sum_m1_tm2"}
# one entry a gate: the lowest layer whose limit it breaks
gates = {}
failed = 0
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = (item.findtext("cell") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if not value.startswith("[#")), "")
    numbers = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            numbers[match.group(1)] = float(match.group(2))
    point = re.search(r"\(([-0-9.]+),([-0-9.]+)", shape)
    where = "(%s, %s)" % point.groups() if point else shape
    key = (cell, shape)
    if category.startswith("Ant.b_"):
        layer = category[len("Ant.b_"):]
        ratio = numbers.get(STEP_SUM.get(layer, ""))
        if ratio is None:
            cannot_run("no ratio for %s at %s in %s" % (category, where, cell))
        if key not in gates:
            gates[key] = (category, layer, ratio, where, cell)
    else:
        say("  %s at %s in %s" % (category, where, cell))
        failed += 1

stands = 0
for category, layer, ratio, where, cell in sorted(gates.values(), key=lambda gate: -gate[2]):
    limit = limits.get(category)
    if limit is None:
        cannot_run("no limit in the description of %s" % category)
    kept = ratio <= margin * limit
    say("  gate at %s in %s: %.0f on %s, against %.0f%s" % (
        where, cell, ratio, layer, limit, " (stands, within %.0f)" % (margin * limit) if kept else ""))
    if kept:
        stands += 1
    else:
        failed += 1
say("antenna check: %d gates over their limit, %d of them within %.2f times it; %d other markers"
    % (len(gates), stands, margin, failed - (len(gates) - stands)))
finish(1 if failed else 0)
