# ------------------------------------------------------------------
# flowlib.py  Readers shared by the floorplan and scan scripts
# ------------------------------------------------------------------

import os
import re
from pathlib import Path


class FlowError(Exception):
    pass


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

SETTING_LINE = re.compile(r"^([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")


def read_settings(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = SETTING_LINE.match(text)
        if not match:
            raise FlowError(f"{path}:{number}: unreadable setting '{line.strip()}'")
        name, value = match.groups()
        settings[name] = parse_value(value)
    return settings


def parse_value(value):
    try:
        return int(value)
    except ValueError:
        pass
    try:
        return float(value)
    except ValueError:
        return value


def expand(value):
    return re.sub(r"\$\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), str(value))


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def read_lefs(paths, site_name):
    masters = {}
    site = None
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if match.group(1) == site_name:
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                site = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise FlowError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if site is None:
        raise FlowError(f"site {site_name} is in none of the LEFs")
    if not masters:
        raise FlowError("the LEFs hold no macros")
    return masters, site


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_netlist_instances(path):
    instances = []
    modules = 0
    for line in Path(path).read_text().splitlines():
        if line.lstrip().startswith("module "):
            modules += 1
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances.append((clean_name(match.group(2)), match.group(1)))
    if modules != 1:
        raise FlowError(f"{path}: expected one flat module, found {modules}")
    return instances


def read_netlist_ports(path):
    text = Path(path).read_text()
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        names = [n.strip() for n in match.group(5).split(",") if n.strip()]
        for name in names:
            name = clean_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append(f"{name}[{bit}]")
            else:
                ports.append(name)
    if not ports:
        raise FlowError(f"{path}: no ports found")
    return ports


def clean_name(name):
    return name.lstrip("\\").replace("\\", "").strip()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def unit_of(name, units):
    name = clean_name(name)
    for unit in units:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return None


# ------------------------------------------------------------------
# Registers and scan
# ------------------------------------------------------------------

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def scan_twin(master):
    match = SCAN_TWIN.match(master)
    if not match:
        return None
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def is_register(master):
    return bool(re.match(r"^(DFF|SDF|ASYNC_DFF)", master))


def scan_exclusions(settings):
    # The clock unit and every synchronizer stay off the chains.
    rtl = Path(settings["rtl"])
    patterns = set()
    sync_instance = re.compile(r"\bdpd_sync(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(")
    clock_instance = re.compile(r"\bdpd_clock(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(")
    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        raise FlowError(f"{rtl}: no RTL found")
    for source in sources:
        text = re.sub(r"//[^\n]*", "", source.read_text())
        for match in clock_instance.finditer(text):
            patterns.add(f"{match.group(1)}.")
        for match in sync_instance.finditer(text):
            patterns.add(f".{match.group(1)}.")
    if not any(not p.startswith(".") for p in patterns):
        raise FlowError(f"{rtl}: no instance of dpd_clock found")
    return sorted(patterns)


def is_excluded(name, patterns):
    name = clean_name(name).replace("/", ".")
    for pattern in patterns:
        if pattern.startswith("."):
            if pattern in "." + name:
                return True
        elif name.startswith(pattern):
            return True
    return False


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.special_layers = {}


def read_def(path, nets=False):
    text = Path(path).read_text()
    design = Design()
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match or not units or not die:
        raise FlowError(f"{path}: no DESIGN, UNITS or DIEAREA")
    design.name = match.group(1)
    design.dbu = int(units.group(1))
    scale = 1.0 / design.dbu
    design.die = [int(v) * scale for v in die.groups()]

    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design.rows.append({"site": row.group(2), "x": int(row.group(3)) * scale, "y": int(row.group(4)) * scale,
                            "count": int(row.group(6)), "step": int(row.group(8)) * scale})

    section = section_text(text, "COMPONENTS", path)
    for entry in statements(section):
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            raise FlowError(f"{path}: unreadable component '{entry[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design.components[head.group(1)] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
            "region": (re.search(r"\+\s+REGION\s+(\S+)", entry) or [None, None])[1],
        }

    section = section_text(text, "PINS", path)
    for entry in statements(section):
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            raise FlowError(f"{path}: unreadable pin '{entry[:60]}'")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design.pins[head.group(1)] = {
            "net": head.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "special": "+ SPECIAL" in entry,
        }
    for special in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+SPECIAL(.*?);", section, re.M | re.S):
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", special.group(3))
        design.special_layers.setdefault(special.group(2), set()).update(layers)

    if "REGIONS" in text.split("COMPONENTS", 1)[0] or re.search(r"^\s*REGIONS\s+\d+", text, re.M):
        section = section_text(text, "REGIONS", path)
        for entry in statements(section):
            head = re.match(r"-\s+(\S+)", entry)
            boxes = [[int(v) * scale for v in box] for box in
                     re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            kind = re.search(r"\+\s+TYPE\s+(\S+)", entry)
            design.regions[head.group(1)] = {"boxes": boxes, "type": kind.group(1) if kind else None}
    if re.search(r"^\s*GROUPS\s+\d+", text, re.M):
        section = section_text(text, "GROUPS", path)
        for entry in statements(section):
            words = entry.split()
            name = words[1]
            region = re.search(r"\+\s+REGION\s+(\S+)", entry)
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(word)
            design.groups[name] = {"region": region.group(1) if region else None, "members": members}

    if nets:
        section = section_text(text, "NETS", path)
        for entry in statements(section):
            head = re.match(r"-\s+(\S+)", entry)
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
            design.nets[head.group(1)] = connections
    return design


def section_text(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if not match:
        raise FlowError(f"{path}: no {name} section")
    return match.group(1)


def statements(section):
    for part in re.split(r";\s*$", section, flags=re.M):
        part = " ".join(part.split())
        if part.startswith("-"):
            yield part
