"""DEF and LEF reading shared by the utilization and threshold checks."""

import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        name = None
        site = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and name is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE" and len(words) >= 4:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == "END":
                    site = None
                elif words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "width": None, "height": None}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
    if not masters:
        fail(f"no MACRO in {' '.join(paths)}")
    return masters, sites


def read_def(path):
    design = {"dbu": None, "rows": [], "components": []}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    design["declared"] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-" and len(statement) >= 3:
                placed = any(word in ("PLACED", "FIXED", "FIRM", "COVER") for word in statement)
                design["components"].append((statement[1], statement[2], placed))
            statement = []
    if design["dbu"] is None:
        fail(f"{path} has no UNITS line")
    if "declared" not in design:
        fail(f"{path} has no COMPONENTS section")
    if len(design["components"]) != design["declared"]:
        fail(f"{path} declares {design['declared']} components and lists {len(design['components'])}")
    return design


# rows as OpenROAD makes them: ROW name site x y orient DO columns BY rows STEP dx dy
def core_box(design, sites):
    boxes = []
    for words in design["rows"]:
        try:
            site = words[2]
            x, y = int(words[3]), int(words[4])
            columns, rows = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
        except (IndexError, ValueError):
            fail(f"cannot read row {' '.join(words)}")
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        width = step_x * (columns - 1) + round(sites[site][0] * design["dbu"])
        height = step_y * (rows - 1) + round(sites[site][1] * design["dbu"])
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        fail("the DEF has no rows, so its core is unknown")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

