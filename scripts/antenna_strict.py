"""Judge the report of the strict antenna deck (scripts/antenna_strict.sh).

The deck is the kit's antenna deck with two changes: a diode, or a driver's diffusion, counts for
a layer only where metal of that layer or below joins it to the gate, and the ratio without a
diode (200) applies to every gate. Each marker is a gate; its values are the ratio that each
layer adds, of which a rule Ant.b_LAYER takes the sum from Metal1 up to LAYER, and Ant.d_VIA the
sum from Via1 up to VIA.

Fails on a marker whose ratio is above STAND (220: a ratio up to that may stand, against the
technology LEF's limit of 200), on any marker of a rule without a ratio (Ant.a, Ant.c, Ant.g,
Ant.h, Ant.i), on a category or value that this script does not know, and on a report that is
missing, cut off or from another top cell. Markers from 200 to STAND are listed as standing.

Usage: python3 antenna_strict.py REPORT.lyrdb TOPCELL [SUMMARY.txt]
"""
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STAND = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_KEYS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_KEYS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RATIO_FREE = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
# The deck's own running sums, named by the rule that judges them
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
KNOWN_KEYS = set(METAL_KEYS) | set(VIA_KEYS) | set(METAL_SUMS) | set(VIA_SUMS) | {"has_diode"}


class ReportError(Exception):
    pass


def categories(root):
    names = set()
    for cat in root.iter("category"):
        name = cat.find("name")
        if name is not None and name.text:
            names.add(name.text.strip())
    return names


def ratio_of(category, values):
    """The cumulative ratio that the rule judged, from the per-layer values."""
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        if layer not in METALS:
            raise ReportError(f"unknown layer in {category}")
        keys = METAL_KEYS[: METALS.index(layer) + 1]
        deck_sum = METAL_SUMS[METALS.index(layer)]
    elif rule in ("Ant.d", "Ant.f"):
        if layer not in VIAS:
            raise ReportError(f"unknown layer in {category}")
        keys = VIA_KEYS[: VIAS.index(layer) + 1]
        deck_sum = VIA_SUMS[VIAS.index(layer)]
    else:
        raise ReportError(f"unknown rule {category}")
    missing = [k for k in keys if k not in values]
    if missing:
        raise ReportError(f"{category} marker without {', '.join(missing)}")
    ratio = sum(values[k] for k in keys)
    # Where the deck wrote its own sum, the two must agree
    if deck_sum in values and abs(values[deck_sum] - ratio) > 1e-6 * max(1.0, ratio):
        raise ReportError(f"{category}: the deck's {deck_sum} {values[deck_sum]} is not the layers' sum {ratio}")
    if ratio < LIMIT:
        raise ReportError(f"{category} marker at ratio {ratio:.1f}, under the rule's {LIMIT:.0f}")
    return ratio


def judge(path, topcell):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        raise ReportError(f"cannot read {path}: {err}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")
    top = root.findtext("top-cell")
    if (top or "").strip() != topcell:
        raise ReportError(f"report of top cell {top!r}, not {topcell!r}")
    cats = categories(root)
    # The deck writes every rule's category, markers or not; a report without them is cut off
    expected = {f"Ant.b_{m}" for m in METALS} | {f"Ant.d_{v}" for v in VIAS} | RATIO_FREE
    absent = expected - cats
    if absent:
        raise ReportError(f"report without the categories {', '.join(sorted(absent))}")
    items = root.find("items")
    if items is None:
        raise ReportError("report without items")

    markers = {}      # polygon and cell -> worst (ratio, category)
    ratio_free = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        if category not in cats:
            raise ReportError(f"marker of unknown category {category!r}")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            m = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if m:
                if m.group(1) not in KNOWN_KEYS:
                    raise ReportError(f"unknown value {m.group(1)} in {category}")
                values[m.group(1)] = float(m.group(2))
            elif text.startswith(("polygon:", "box:", "edge:", "edge-pair:")):
                polygon = text
            else:
                raise ReportError(f"unread value {text!r} in {category}")
        if polygon is None:
            raise ReportError(f"marker of {category} without a shape")
        rule = category.partition("_")[0]
        if rule in RATIO_FREE or category in RATIO_FREE:
            ratio_free.append((category, cell, polygon))
            continue
        ratio = ratio_of(category, values)
        key = (cell, polygon)
        if key not in markers or ratio > markers[key][0]:
            markers[key] = (ratio, category, item.findtext("multiplicity") or "1")
    return markers, ratio_free


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    path, topcell = sys.argv[1], sys.argv[2]
    lines = []
    try:
        markers, ratio_free = judge(path, topcell)
    except ReportError as err:
        print(f"FAIL strict antenna: {err}")
        return 1
    over = sorted(((r, c, cell, p, n) for (cell, p), (r, c, n) in markers.items() if r > STAND), reverse=True)
    standing = sorted(((r, c, cell, p, n) for (cell, p), (r, c, n) in markers.items() if LIMIT <= r <= STAND),
                      reverse=True)
    for r, c, cell, p, n in over:
        lines.append(f"over {r:.1f} {c} cell {cell} x{n} {p}")
    for r, c, cell, p, n in standing:
        lines.append(f"standing {r:.1f} {c} cell {cell} x{n} {p}")
    for c, cell, p in ratio_free:
        lines.append(f"rule {c} cell {cell} {p}")
    worst = max((r for r, _, _ in markers.values()), default=0.0)
    for line in lines:
        print(line)
    verdict = "FAIL" if over or ratio_free else "PASS"
    summary = (f"{verdict} strict antenna: {len(markers)} gates marked, {len(over)} over {STAND:.0f}, "
               f"{len(standing)} from {LIMIT:.0f} to {STAND:.0f}, {len(ratio_free)} markers of other rules; "
               f"worst ratio {worst:.1f}")
    print(summary)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as f:
            f.write("\n".join(lines + [summary]) + "\n")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
