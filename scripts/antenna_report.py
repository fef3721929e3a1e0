"""Summarize a KLayout antenna report (lyrdb): markers by rule, each with
its location and the ratio that the deck attached. Exits 1 when the report
holds a marker, is missing or cannot be read."""
import re
import sys
import xml.etree.ElementTree as ET

CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_strict: cannot read {path}: {error}")
        print("antenna_strict: FAIL")
        return 1
    rules = [c.findtext("name") for c in root.iter("category")]
    items = root.find("items")
    if not rules or items is None:
        print(f"antenna_strict: {path} lists no rules or no item section")
        print("antenna_strict: FAIL")
        return 1
    counts = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        values = [v.text or "" for v in item.iter("value")]
        shape = next((v for v in values if v.startswith(("polygon", "box"))), "")
        points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
        where = ""
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            where = f" at ({min(xs):.2f}, {min(ys):.2f})-({max(xs):.2f}, {max(ys):.2f}) um"
        # The cumulative ratio up to the rule's layer, as the deck attached it
        props = dict(re.findall(r"\[#(\w+)\] float: (\S+)", " ".join(values)))
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        key = CUMULATIVE.get(layer)
        ratio = f" ratio {float(props[key]):.1f}" if key in props else " " + " ".join(
            v for v in values if not v.startswith(("polygon", "box")))
        print(f"antenna_strict: {rule}{where}{ratio}".rstrip())
    print(f"antenna_strict: {len(rules)} rules, {sum(counts.values())} markers")
    for rule, count in sorted(counts.items()):
        print(f"antenna_strict: {rule}: {count}")
    print("antenna_strict: " + ("FAIL" if counts else "PASS"))
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
