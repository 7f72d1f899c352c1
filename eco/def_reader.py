"""DEF and LEF reading for the ECO checks"""

import glob
import os
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEFS = sorted(glob.glob(f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lef/*.lef"))
SRAM_LEF = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
DEFAULT_LEFS = CELL_LEFS + [SRAM_LEF]

TOP_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
    "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
}
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS", "BEGINEXT",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class InputError(Exception):
    pass


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        master = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": None, "area": None}
                elif master and words[:1] == ["CLASS"]:
                    masters[master]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: cannot parse SIZE of {master}")
                    masters[master]["area"] = float(words[1]) * float(words[3])
                elif master and words == ["END", master]:
                    master = None
    for name, master in masters.items():
        if master["class"] is None or master["area"] is None:
            raise InputError(f"LEF macro {name} has no CLASS or SIZE")
    if not masters:
        raise InputError("the LEF files hold no macro")
    return masters


# Statement parsers, one for each section

def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("a component starts with '- NAME MASTER'")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key in PLACEMENTS:
            status = key
            if key == "UNPLACED":
                index += 2
                continue
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise ValueError(f"bad location after {key}")
            x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            index += 7
        elif key in {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY"}:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError(f"unknown component option '+ {key}'")
    return name, (master, status, x, y, orient)


def split_groups(tokens):
    groups, current = [], []
    for token in tokens:
        if token == "+" and current:
            groups.append(tuple(current))
            current = []
        current.append(token)
    if current:
        groups.append(tuple(current))
    return groups


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("a pin starts with '- NAME'")
    name = tokens[1]
    header, ports, current = [], [], None
    for group in split_groups(tokens[2:]):
        if group[0] != "+" or len(group) < 2:
            raise ValueError(f"unexpected '{' '.join(group)}'")
        if group[1] == "PORT":
            current = []
            ports.append(current)
        elif current is not None:
            current.append(group)
        else:
            header.append(group)
    # A pin without PORT has its shapes among its options, as DEF before 5.7 writes it
    if not ports:
        shapes = [group for group in header if group[1] not in {"NET", "SPECIAL", "DIRECTION", "USE"}]
        header = [group for group in header if group not in shapes]
        ports = [shapes]
    options = {group[1]: group[2:] for group in header}
    canonical = (tuple(sorted(header)), tuple(sorted(tuple(sorted(port)) for port in ports)))
    net = options.get("NET", (name,))[0]
    use = options.get("USE", ("SIGNAL",))[0]
    shapes = sum(1 for port in ports for group in port if group[1] in {"LAYER", "POLYGON", "VIA"})
    return name, {"net": net, "use": use, "shapes": shapes, "canonical": canonical}


def read_point(tokens, index, last):
    point = []
    index += 1
    while tokens[index] != ")":
        point.append(tokens[index])
        index += 1
    if len(point) not in (2, 3):
        raise ValueError("a point has two coordinates")
    x = last[0] if point[0] == "*" else int(point[0])
    y = last[1] if point[1] == "*" else int(point[1])
    if x is None or y is None:
        raise ValueError("'*' with no earlier point")
    return index + 1, (x, y) + tuple(point[2:])


def canonical_segment(kind, tokens):
    if len(tokens) < 2:
        raise ValueError(f"short {kind} wire")
    layer, width = tokens[0], tokens[1]
    options, items, last = [], [], (None, None)
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1] not in SEGMENT_OPTIONS:
                raise ValueError(f"unknown wire option '+ {tokens[index + 1]}'")
            options.append((tokens[index + 1], tokens[index + 2]))
            index += 3
        elif token == "(":
            index, point = read_point(tokens, index, last)
            last = point[:2]
            items.append(point)
        else:
            items.append(token)
            index += 1
    return (kind, layer, int(width), tuple(sorted(options)), tuple(items))


def parse_special_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("a special net starts with '- NAME'")
    name = tokens[1]
    connections, shapes, options = [], [], {}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:end]))
        index = end + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in WIRING:
            if key == "SHIELD":
                index += 1
            segment = []
            while index < len(tokens):
                token = tokens[index]
                if token == "NEW" or (token == "+" and tokens[index + 1] not in SEGMENT_OPTIONS):
                    shapes.append(canonical_segment(key, segment))
                    segment = []
                    if token == "+":
                        break
                    index += 1
                    continue
                segment.append(token)
                index += 1
            if segment:
                shapes.append(canonical_segment(key, segment))
        elif key in {"RECT", "POLYGON", "VIA"}:
            start = index
            while index < len(tokens) and (tokens[index] != "+" or tokens[index + 1:index + 2] == ["MASK"]):
                index += 1
            shapes.append((key,) + tuple(tokens[start:index]))
        elif key in {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY"}:
            start = index
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            options[key] = tuple(tokens[start:index])
        else:
            raise ValueError(f"unknown special net option '+ {key}'")
    use = options.get("USE", ("SIGNAL",))[0]
    return name, {"use": use, "connections": tuple(sorted(connections)), "shapes": shapes}


def parse_via(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("a via starts with '- NAME'")
    return tokens[1], tuple(tokens[2:])


PARSERS = {
    "COMPONENTS": parse_component,
    "PINS": parse_pin,
    "SPECIALNETS": parse_special_net,
    "VIAS": parse_via,
}


def read_def(path, wanted, label, optional=frozenset()):
    """Stream a DEF, parse the wanted sections and stop once they are read"""
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    started = time.time()
    header = {}
    sections = {}
    section, declared, statement, entries, first_line = None, None, [], None, 0

    with open(path, errors="replace") as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # Skip sections that are not wanted
            if section and section not in wanted | optional:
                if words[0] == "ENDEXT" and section == "BEGINEXT" or words[0] == "END" and words[1:2] == [section]:
                    section = None
                continue

            # Collect and parse a statement of a wanted section
            if section:
                if words[0] == "END" and words[1:2] == [section] and not statement:
                    if declared is not None and declared != len(entries):
                        raise InputError(f"{path}: {section} declares {declared} entries and holds {len(entries)}")
                    sections[section] = entries
                    section = None
                    if wanted <= set(sections):
                        break
                    continue
                if not statement:
                    first_line = number
                statement.extend(words)
                if statement[-1].endswith(";"):
                    if statement[-1] == ";":
                        statement.pop()
                    else:
                        statement[-1] = statement[-1][:-1]
                    try:
                        name, value = PARSERS[section](statement)
                    except (ValueError, IndexError) as error:
                        raise InputError(f"{path}:{first_line}: cannot parse {section} statement ({error})")
                    if name in entries:
                        raise InputError(f"{path}:{first_line}: {section} entry {name} appears twice")
                    entries[name] = value
                    statement = []
                continue

            # Top level
            keyword = words[0]
            if keyword in SECTIONS:
                section = keyword
                entries = {}
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                if section in sections:
                    raise InputError(f"{path}:{number}: second {section} section")
            elif keyword == "DESIGN" and len(words) >= 2:
                header["design"] = words[1]
            elif keyword == "UNITS" and len(words) >= 4 and words[3].isdigit():
                header["units"] = int(words[3])
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            elif keyword not in TOP_STATEMENTS - {"DESIGN", "UNITS"}:
                raise InputError(f"{path}:{number}: cannot parse line '{line.strip()[:60]}'")

    if section:
        raise InputError(f"{path}: ends inside {section}")
    for key in ("design", "units"):
        if key not in header:
            raise InputError(f"{path}: no {key.upper()} statement")
    missing = sorted(wanted - set(sections))
    if missing:
        raise InputError(f"{path}: no {' or '.join(missing)} section")
    counts = ", ".join(f"{len(entries):,} {name.lower()}" for name, entries in sorted(sections.items()))
    print(f"  {label}: {path}: {counts} in {time.time() - started:.1f} s", flush=True)
    header["sections"] = sections
    return header
