# ----------------------------------------------------------------------------
# drc_report.py  Markers of a KLayout report database (.lyrdb)
# ----------------------------------------------------------------------------

import re
import xml.etree.ElementTree as ElementTree

SHAPE = re.compile(r"^(polygon|box|edge-pair|edge): \((.*)\)$")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


class ReportError(Exception):
    pass


# Bounding box (x1, y1, x2, y2) in um of a marker's shape as the report writes it
def shape_box(text):
    match = SHAPE.match(text.strip())
    if not match:
        raise ReportError(f"cannot read the marker shape '{text.strip()[:80]}'")
    # an edge pair is written (x,y;x,y)|(x,y;x,y) or with / between its edges
    points = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
    if not points:
        raise ReportError(f"cannot read the marker shape '{text.strip()[:80]}'")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


# The report's category names, and each item as (rule, box). A report
# without categories or items, an item without a rule or shape, and a shape
# that cannot be read are errors.
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise ReportError(f"{path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError(f"{path} has no categories or items")
    names = [category.findtext("name") for category in categories.iter("category")]
    markers = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        shapes = [value.text for value in values.iter("value")] if values is not None else []
        if not rule or not shapes:
            raise ReportError(f"{path}: an item without a rule or shape")
        markers.append((rule, shape_box(shapes[0])))
    return names, markers
