import re

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if units:
            self.units = int(units.group(1))
        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
        if not die:
            raise ValueError("no DIEAREA")
        points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = [(x / self.units, y / self.units) for x, y in points]

        for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append({"site": row.group(2), "x": int(row.group(3)) / self.units, "y": int(row.group(4)) / self.units,
                              "count": int(row.group(6)) * int(row.group(7)), "step": int(row.group(8)) / self.units})

        section = self._section(text, "COMPONENTS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            rest = match.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            component = {"master": match.group(2), "status": None, "x": None, "y": None, "orient": None,
                         "source": "DIST" if "+ SOURCE DIST" in rest else None}
            if place:
                component.update(status=place.group(1), x=int(place.group(2)) / self.units,
                                 y=int(place.group(3)) / self.units, orient=ORIENTATIONS.get(place.group(4), place.group(4)))
            self.components[name] = component

        section = self._section(text, "PINS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            rest = match.group(3)
            pin = {"net": match.group(2), "use": None, "direction": None, "shapes": []}
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            if use:
                pin["use"] = use.group(1)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            if direction:
                pin["direction"] = direction.group(1)
            # Each port: LAYER with a box, then a placement point.
            for port in re.split(r"\+\s+PORT", rest):
                layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                if not place:
                    continue
                px, py = int(place.group(1)), int(place.group(2))
                orient = place.group(3)
                for layer, x0, y0, x1, y1 in layers:
                    box = _orient_box(int(x0), int(y0), int(x1), int(y1), orient)
                    pin["shapes"].append((layer, (px + box[0]) / self.units, (py + box[1]) / self.units,
                                          (px + box[2]) / self.units, (py + box[3]) / self.units))
            self.pins[match.group(1).replace("\\", "")] = pin

        section = self._section(text, "NETS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)))
            self.nets[match.group(1).replace("\\", "")] = {"connections": connections, "layers": layers}

        section = self._section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section))

        section = self._section(text, "BLOCKAGES")
        for statement in section.split(";"):
            if "PLACEMENT" not in statement:
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append(tuple(int(v) / self.units for v in (x0, y0, x1, y1)))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.S | re.M)
        return match.group(1) if match else ""


def _orient_box(x0, y0, x1, y1, orient):
    if orient in ("N", "FN", "FS", "S"):
        if orient == "N":
            return x0, y0, x1, y1
        if orient == "S":
            return -x1, -y1, -x0, -y0
        if orient == "FN":
            return -x1, y0, -x0, y1
        return x0, -y1, x1, -y0
    if orient == "W":
        return -y1, x0, -y0, x1
    if orient == "E":
        return y0, -x1, y1, -x0
    if orient == "FW":
        return y0, x0, y1, x1
    return -y1, -x1, -y0, -x0


def slabs(polygon):
    """Splits a rectilinear polygon into boxes (x0, y0, x1, y1), one band of y at a time."""
    ys = sorted({y for _, y in polygon})
    edges = []
    count = len(polygon)
    for i in range(count):
        (xa, ya), (xb, yb) = polygon[i], polygon[(i + 1) % count]
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 <= middle < y1)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def polygon_area(polygon):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in slabs(polygon))


def inside(polygon, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in slabs(polygon))
