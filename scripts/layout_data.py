# Layout readers for the analysis scripts
import csv
import os
import re


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Each macro's class, size in um and pin directions."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not kind or not size:
                raise LayoutError(f"{path}: {name} has no CLASS or SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"class": kind.group(1).split(), "size": (float(size.group(1)), float(size.group(2))),
                             "pins": pins}
    if not masters:
        raise LayoutError("the LEF files hold no macros")
    return masters


def statements(path, section):
    """The statements of one DEF section, each joined onto one line."""
    try:
        stream = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    inside = False
    found = False
    current = []
    with stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = found = True
                continue
            if line.startswith("END " + section):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []
    if not found:
        raise LayoutError(f"{path} has no {section} section")


def read_def_header(path):
    header = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                header["dbu"] = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                header["die"] = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    if "dbu" not in header or "die" not in header:
        raise LayoutError(f"{path} has no UNITS or DIEAREA ahead of its components")
    header["die"] = tuple(value / header["dbu"] for value in header["die"])
    return header


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\b.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(path, masters, dbu):
    """Each placed instance with its master and box in um; fails on an unplaced or unknown one."""
    instances = {}
    for statement in statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise LayoutError(f"{path}: unplaced or unread component: {statement[:120]}")
        name, master, _, x, y, orientation = match.groups()
        if master not in masters:
            raise LayoutError(f"{path}: {name} is a {master}, which no LEF file defines")
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        instances[unescape(name)] = {"master": master, "box": (x0, y0, x0 + width, y0 + height),
                                     "orientation": orientation}
    return instances


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """Each net's use and its (instance, pin) connections."""
    nets = {}
    for statement in statements(path, "NETS"):
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement, maxsplit=1)[0]
        match = re.match(r"^-\s+(\S+)", head)
        if not match:
            raise LayoutError(f"{path}: unread net: {statement[:120]}")
        use = re.search(r"\+\s+USE\s+(\w+)", head)
        connections = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head[match.end():])]
        nets[unescape(match.group(1))] = {"use": use.group(1) if use else "SIGNAL", "connections": connections}
    return nets


def read_stripes(path, dbu, nets=("VDD", "VSS")):
    """Straight supply stripes as (net, layer, box in um)."""
    stripes = []
    for statement in statements(path, "SPECIALNETS"):
        name = statement.split()[1]
        if name not in nets:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            stripes.append((name, layer, tuple(value / dbu for value in box)))
    return stripes


# Edge that holds the macros' pins, by the strip's orientation
PIN_EDGES = {"R0": "south", "MX": "north"}


def read_settings(path):
    """The macro strips, halos and least channel height from the floorplan settings."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    values = {}
    for name in ("macro_halo", "macro_pin_halo", "least_channel", "strip_gap"):
        match = re.search(rf"^set {name} (\S+)", text, re.M)
        if not match:
            raise LayoutError(f"{path} sets no {name}")
        values[name] = float(match.group(1))
    block = re.search(r"^set macro_strips \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        raise LayoutError(f"{path} sets no macro_strips")
    strips = []
    for match in re.finditer(r"\{(\w+) (\w+) ((?:\{[^{}]*\}\s*)+)\}", block.group(1)):
        paths = re.findall(r"\{([^{}]*)\}", match.group(3))
        macros = ["u_core." + ".".join(item.split()) + ".u_macro" for item in paths]
        # An SRAM's pins lie on its south edge as drawn, so a strip mirrored in x faces them north
        if match.group(2) not in PIN_EDGES:
            raise LayoutError(f"{path}: strip {match.group(1)} has orientation {match.group(2)}, not R0 or MX")
        strips.append({"name": match.group(1), "macros": macros, "pins": PIN_EDGES[match.group(2)]})
    if not strips:
        raise LayoutError(f"{path}: macro_strips holds no strip")
    values["strips"] = strips
    return values


def core_box(path):
    """Core box in um from the flow's outline record."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^core_box_um (\S+) (\S+) (\S+) (\S+)", text, re.M)
    if not match:
        raise LayoutError(f"{path} has no core_box_um line")
    return tuple(float(value) for value in match.groups())


# Channel names from north to south, as flow/macro_strips.tcl sizes them
CHANNEL_NAMES = ("lane0", "middle", "lane1")


def channel_regions(settings, instances, core):
    """Rectangles of the logic regions: the channels between strips, and the end gaps beside each strip.

    A channel reaches to the narrower halo on a strip's edge that holds the pins."""
    halo = settings["macro_halo"]
    pin_halo = settings["macro_pin_halo"]
    strips = []
    for strip in settings["strips"]:
        boxes = []
        for macro in strip["macros"]:
            if macro not in instances:
                raise LayoutError(f"the layout has no macro {macro} of strip {strip['name']}")
            boxes.append(instances[macro]["box"])
        strips.append({"name": strip["name"], "pins": strip["pins"],
                       "box": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                               max(b[2] for b in boxes), max(b[3] for b in boxes))})
    strips.sort(key=lambda strip: -strip["box"][1])

    # Find the channels, north to south
    regions = []
    bands = [[strips[0]]]
    for upper, lower in zip(strips, strips[1:]):
        if upper["box"][1] - lower["box"][3] >= settings["least_channel"]:
            bands.append([lower])
        else:
            bands[-1].append(lower)
    if len(bands) - 1 != len(CHANNEL_NAMES):
        raise LayoutError(f"found {len(bands) - 1} channels between the strips, the floorplan makes {len(CHANNEL_NAMES)}")
    edges = []
    for name, upper, lower in zip(CHANNEL_NAMES, bands, bands[1:]):
        top = upper[-1]["box"][1] - (pin_halo if upper[-1]["pins"] == "south" else halo)
        bottom = lower[0]["box"][3] + (pin_halo if lower[0]["pins"] == "north" else halo)
        regions.append({"channel": name, "box": (core[0], bottom, core[2], top)})
        edges.append((bottom, top))

    # Find the end gaps beside each strip, split at the middle of a gap between strips
    tops = [core[3]] + [edge[0] for edge in edges]
    bottoms = [edge[1] for edge in edges] + [core[1]]
    for band, top, bottom in zip(bands, tops, bottoms):
        cuts = [top]
        for upper, lower in zip(band, band[1:]):
            cuts.append((upper["box"][1] + lower["box"][3]) / 2)
        cuts.append(bottom)
        for strip, high, low in zip(band, cuts, cuts[1:]):
            west, _, east, _ = strip["box"]
            regions.append({"channel": "west end", "box": (core[0], low, west - halo, high), "strip": strip["name"]})
            regions.append({"channel": "east end", "box": (east + halo, low, core[2], high), "strip": strip["name"]})
    return regions, strips


def read_power(path):
    """Total power in watts of each instance."""
    power = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if not header or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise LayoutError(f"{path}: the header is not instance, cell, ..., total_w")
        column = header.index("total_w")
        for number, row in enumerate(reader, 2):
            try:
                power[unescape(row[0])] = (row[1], float(row[column]))
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{number}: unread line")
    if not power:
        raise LayoutError(f"{path} holds no instance")
    return power


def read_voltages(path):
    """Lowest voltage (VDD) and highest (VSS) seen at each instance, in volts."""
    lowest = {}
    highest = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise LayoutError(f"{path}: the header is not Instance, ..., Voltage")
        for number, row in enumerate(reader, 2):
            try:
                name = unescape(row[0])
                voltage = float(row[-1])
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{number}: unread line")
            lowest[name] = min(voltage, lowest.get(name, voltage))
            highest[name] = max(voltage, highest.get(name, voltage))
    if not lowest:
        raise LayoutError(f"{path} holds no voltage")
    return lowest, highest


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path} is missing")
