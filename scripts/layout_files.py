# DEF and LEF reading
import re


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """Yield (section, statement) pairs of a DEF, one statement per ';'."""
    section = None
    for chunk in text.split(";"):
        words = chunk.split()
        if not words:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                                            "REGIONS", "GROUPS", "VIAS", "FILLS", "NONDEFAULTRULES",
                                            "PROPERTYDEFINITIONS", "SCANCHAINS"):
            section = words[0]
            continue
        yield section, words


class Lef:
    def __init__(self):
        self.directions = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", match.group(2))
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            if direction and kind and kind.group(1) == "ROUTING":
                self.directions[match.group(1)] = direction.group(1)
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                self.sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise LayoutError(f"macro {match.group(1)} in {path} has no SIZE")
            kind = re.search(r"CLASS\s+(\w+)", body)
            macro = {"size": (float(size.group(1)), float(size.group(2))),
                     "class": kind.group(1) if kind else "", "pins": {}}
            # End the name at white space, since a bus bit's ']' has no word boundary after it
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                rects = []
                layer = None
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                macro.setdefault("directions", {})[pin.group(1)] = direction.group(1) if direction else "INOUT"
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        rects.append((layer, *map(float, words[1:5])))
                macro["pins"][pin.group(1)] = rects
            self.macros[match.group(1)] = macro


def transform(x, y, width, height, orientation):
    table = {"N": (x, y), "FN": (width - x, y), "FS": (x, height - y), "S": (width - x, height - y)}
    if orientation not in table:
        raise LayoutError(f"orientation {orientation} is not handled")
    return table[orientation]


class Def:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.scale = 1000.0
        self.die = None
        self.tracks = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.blockages = []
        self.routed = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read DEF {path}: {error}")
        for section, words in statements(text):
            self.take(section, words)
        if self.die is None:
            raise LayoutError(f"{path}: no DIEAREA")

    def um(self, value):
        return float(value) / self.scale

    def points(self, words):
        found = []
        for index, word in enumerate(words):
            if word == "(":
                found.append(words[index + 1:index + 3])
        return found

    def take(self, section, words):
        head = words[0]
        if section is None:
            if head == "UNITS":
                self.scale = float(words[3])
            elif head == "DIEAREA":
                corners = [(self.um(x), self.um(y)) for x, y in self.points(words)]
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "TRACKS":
                self.tracks.append({"axis": words[1], "start": self.um(words[2]), "count": int(words[4]),
                                    "step": self.um(words[6]), "layers": words[8:]})
            elif head == "ROW":
                self.rows.append({"site": words[2], "x": self.um(words[3]), "y": self.um(words[4]),
                                  "count": int(words[7]), "step": self.um(words[11])})
            elif head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "GCELLGRID", "TECHNOLOGY") \
                    or words == ["END", "DESIGN"]:
                pass
            else:
                raise LayoutError(f"{self.path}: statement '{' '.join(words[:4])}' is not understood")
        elif section == "COMPONENTS":
            self.component(words)
        elif section == "PINS":
            self.pin(words)
        elif section == "NETS":
            self.net(words)
        elif section == "SPECIALNETS":
            self.special_net(words)
        elif section == "BLOCKAGES":
            self.blockage(words)

    def component(self, words):
        if words[0] != "-":
            raise LayoutError(f"{self.path}: component line '{' '.join(words[:4])}' is not understood")
        name, master = unescape(words[1]), words[2]
        status, location, orientation = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (self.um(words[index + 2]), self.um(words[index + 3]))
                orientation = words[index + 5]
        if master not in self.lef.macros:
            raise LayoutError(f"{self.path}: no LEF for {master} of {name}")
        self.components[name] = {"master": master, "status": status, "location": location,
                                 "orientation": orientation}

    def box(self, name):
        component = self.components[name]
        if component["location"] is None:
            return None
        width, height = self.lef.macros[component["master"]]["size"]
        x, y = component["location"]
        return (x, y, x + width, y + height)

    def pin_point(self, component_name, pin_name):
        component = self.components[component_name]
        if component["location"] is None:
            return None
        macro = self.lef.macros[component["master"]]
        width, height = macro["size"]
        x, y = component["location"]
        rects = macro["pins"].get(pin_name)
        if not rects:
            return (x + width / 2, y + height / 2)
        _, x0, y0, x1, y1 = rects[0]
        px, py = transform((x0 + x1) / 2, (y0 + y1) / 2, width, height, component["orientation"])
        return (x + px, y + py)

    def pin(self, words):
        name = unescape(words[1])
        entry = {"layer": None, "location": None, "direction": None, "shape": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
                corners = self.points(words[index:index + 12])
                entry["shape"] = [(self.um(x), self.um(y)) for x, y in corners[:2]]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["location"] = (self.um(words[index + 2]), self.um(words[index + 3]))
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
        self.pins[name] = entry

    def net(self, words):
        name = unescape(words[1])
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        self.nets[name] = terminals
        segments = []
        for layer, _, corners in self.paths(words, special=False):
            segments += [(layer, corners[index], corners[index + 1]) for index in range(len(corners) - 1)]
        if segments:
            self.routed[name] = segments

    def paths(self, words, special):
        """Split routing into (layer, width, points) paths at ROUTED, NEW, FIXED and COVER."""
        found = []
        current = None
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                if current:
                    found.append(current)
                width = self.um(words[position + 2]) if special and re.fullmatch(r"\d+", words[position + 2]) else 0.0
                current = (words[position + 1], width, [])
            elif word == "(" and current is not None and position + 2 < len(words):
                x, y = words[position + 1], words[position + 2]
                points = current[2]
                last = points[-1] if points else None
                if last is None and "*" in (x, y):
                    continue
                points.append((last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y)))
            elif word == "+" and current is not None and position + 1 < len(words) and words[position + 1] not in ("SHAPE", "MASK"):
                found.append(current)
                current = None
        if current:
            found.append(current)
        return found

    def special_net(self, words):
        for layer, width, corners in self.paths(words, special=True):
            if len(corners) >= 2:
                self.special.append((layer, width, corners[0], corners[1]))
        for position, word in enumerate(words):
            if word == "RECT":
                corners = self.points(words[position:position + 12])
                if len(corners) >= 2:
                    (x0, y0), (x1, y1) = [(self.um(x), self.um(y)) for x, y in corners[:2]]
                    self.special.append((words[position + 1], 0.0, (x0, y0), (x1, y1)))

    def blockage(self, words):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        for index, word in enumerate(words):
            if word == "RECT":
                (x0, y0), (x1, y1) = [(self.um(x), self.um(y)) for x, y in self.points(words[index:index + 12])[:2]]
                self.blockages.append((kind, layer, (x0, y0, x1, y1)))

    def net_points(self, name):
        found = []
        for component, pin in self.nets[name]:
            if component == "PIN":
                location = self.pins.get(pin, {}).get("location")
            elif component in self.components:
                location = self.pin_point(component, pin)
            else:
                raise LayoutError(f"{self.path}: net {name} names unknown component {component}")
            if location is not None:
                found.append(location)
        return found

    def find(self, master=None, pattern=None):
        found = []
        for name, component in self.components.items():
            if master and not re.fullmatch(master, component["master"]):
                continue
            if pattern and not re.search(pattern, name):
                continue
            found.append(name)
        return sorted(found)
