#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ["tsi_slice", "tsi_top"]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SCRIPTS = ["scripts/memory_release.py", "scripts/check_no_256x128.py"]
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "I": "input", "O": "output", "B": "inout"}

failures = []


def report(passed, level, check, detail):
    word = "PASS" if passed else "FAIL"
    print(f"{word} {level} {check}: {detail}")
    if not passed:
        failures.append(f"{level} {check}")


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def compare(level, check, left_name, left, right_name, right):
    """Two {pin: direction} maps must name the same pins in the same directions."""
    only_left = set(left) - set(right)
    only_right = set(right) - set(left)
    turned = {name for name in set(left) & set(right) if left[name] != right[name]}
    problems = []
    if only_left:
        problems.append(f"{len(only_left)} only in {left_name} ({listed(only_left)})")
    if only_right:
        problems.append(f"{len(only_right)} only in {right_name} ({listed(only_right)})")
    if turned:
        problems.append(f"{len(turned)} with another direction ({listed(turned)})")
    if problems:
        report(False, level, check, "; ".join(problems))
    else:
        report(True, level, check, f"{len(left)} pins alike in {left_name} and {right_name}")


def bits(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# LEF: {pin: (direction, use)} and the outline of the macro named like the level
def read_lef(path, level):
    text = path.read_text(errors="replace")
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    if macros != [level]:
        raise ValueError(f"macros {macros or 'none'}, expected one named {level}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"USE\s+(\w+)\s*;", body)
        if not direction:
            raise ValueError(f"pin {match.group(1)} has no DIRECTION")
        pins[match.group(1)] = (DIRECTIONS.get(direction.group(1), direction.group(1).lower()), use.group(1) if use else "SIGNAL")
    if not pins:
        raise ValueError("no PIN")
    return pins, (float(size.group(1)), float(size.group(2)))


# Verilog: the level's ports bit by bit, its instances and the masters it places
def read_netlist(path, level):
    text = path.read_text(errors="replace")
    module = re.search(r"^\s*module\s+" + re.escape(level) + r"\s*\((.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise ValueError(f"no module {level}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?([^;]+);", body, re.MULTILINE):
        for name in names.split(","):
            for bit in bits(name.strip(), width):
                ports[bit] = direction
    if not ports:
        raise ValueError("no port declarations")
    instances = {}
    for master, escaped, plain, connections in re.findall(
            r"^\s*([A-Za-z_]\w*)\s+(?:\\(\S+)|([A-Za-z_][\w$]*))\s*\((.*?)\);", body, re.MULTILINE | re.DOTALL):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[escaped or plain] = (master, set(re.findall(r"\.(\w+)\s*\(", connections)))
    return ports, instances


# Liberty: {pin: direction} of the cell named like the level
def read_liberty(path, level):
    text = path.read_text(errors="replace")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.MULTILINE)
    if cells != [level]:
        raise ValueError(f"cells {cells or 'none'}, expected one named {level}")
    pins = {}
    for name, direction in re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text, re.MULTILINE):
        pins[name] = direction
    for name in re.findall(r"^\s*pg_pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", text, re.MULTILINE):
        pins[name] = "supply"
    if not pins:
        raise ValueError("no pin")
    return pins


# SPEF: the design's name and its ports with their directions
def read_spef(path):
    names = {}
    ports = {}
    design = None
    section = None
    with path.open(errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*") and section and not re.match(r"\*\d+\s", line):
                section = None
            elif section == "names" and line.strip():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "ports" and line.strip():
                fields = line.split()
                name = names.get(fields[0], fields[0]).replace("\\", "")
                ports[name] = DIRECTIONS.get(fields[1], fields[1])
    if design is None:
        raise ValueError("no *DESIGN line")
    if not ports:
        raise ValueError("no *PORTS section")
    return design, ports


# SDC: the words given to get_ports, get_pins and get_clocks, and the clocks it creates
def read_sdc(path):
    text = path.read_text(errors="replace")
    queries = {"get_ports": [], "get_pins": [], "get_clocks": []}
    for kind in queries:
        for match in re.finditer(r"\[" + kind + r"\s+(?:-\w+\s+)*(\{(?:[^{}]|\n)*\}|[^\s\]]+)\s*\]", text):
            argument = match.group(1)
            words = argument[1:-1].split() if argument.startswith("{") else [argument]
            queries[kind].extend(words)
    clocks = re.findall(r"^\s*create_(?:generated_)?clock\s+.*?-name\s+(\S+)", text, re.MULTILINE)
    commands = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    unresolved = [line for line in commands if re.match(r"\s*source\s", line) or re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff", line)]
    return queries, clocks, unresolved


def matches(pattern, names):
    # OpenSTA patterns know * and ? only; brackets are literal
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + r"\Z")
    return [name for name in names if expression.match(name)]


def check_level(folder, level):
    views = {
        "gds": folder / f"{level}.gds",
        "lef": folder / f"{level}.lef",
        "netlist": folder / f"{level}.v",
        "power netlist": folder / f"{level}_power.v",
        "spef": folder / f"{level}.spef",
    }
    views.update({f"liberty {corner}": folder / f"{level}_{corner}.lib" for corner in CORNERS})
    views.update({f"sdc {mode}": folder / f"{level}_{mode}.sdc" for mode in MODES})
    missing = [name for name, path in views.items() if not path.is_file() or path.stat().st_size == 0]
    report(not missing, level, "views", f"missing or empty: {', '.join(missing)}" if missing else f"{len(views)} views present")

    def load(check, reader, *args):
        if check in missing:
            return None
        try:
            return reader(*args)
        except (ValueError, OSError, UnicodeError) as error:
            report(False, level, check, f"{views[check].name} not read: {error}")
            return None

    lef = load("lef", read_lef, views["lef"], level)
    netlist = load("netlist", read_netlist, views["netlist"], level)
    power = load("power netlist", read_netlist, views["power netlist"], level)
    if lef:
        lef_pins, size = lef
        lef_signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in ("POWER", "GROUND")}
        lef_supplies = {name: direction for name, (direction, use) in lef_pins.items() if use in ("POWER", "GROUND")}
        if not lef_supplies:
            report(False, level, "lef supplies", "no POWER or GROUND pin")

    # LEF against the netlists
    if lef and netlist:
        compare(level, "lef and netlist", "LEF", lef_signals, "netlist", netlist[0])
    if lef and power:
        compare(level, "lef and power netlist", "LEF", {name: direction for name, (direction, use) in lef_pins.items()},
                "power netlist", power[0])
    if netlist and power:
        masters = {master for master, _ in netlist[1].values()}
        power_masters = {master for master, _ in power[1].values()}
        same = len(netlist[1]) == len(power[1]) and masters == power_masters
        report(same, level, "netlists", f"{len(netlist[1])} and {len(power[1])} instances of "
               f"{len(masters)} and {len(power_masters)} masters without and with supplies")

    # Liberty against the LEF; supply pins by name only, since the timing views may carry them as plain pins
    for corner in CORNERS:
        check = f"liberty {corner}"
        liberty = load(check, read_liberty, views[check], level)
        if not (liberty and lef):
            continue
        supplies = {name for name in liberty if name in lef_supplies}
        signals = {name: direction for name, direction in liberty.items() if name not in lef_supplies}
        compare(level, f"lef and liberty {corner}", "LEF", lef_signals, f"{level}_{corner}.lib", signals)
        absent = set(lef_supplies) - supplies
        plain = sorted(name for name in supplies if liberty[name] != "supply")
        detail = f"supplies {', '.join(sorted(supplies)) or 'none'}"
        if plain:
            detail += f" (as plain {'/'.join(sorted({liberty[name] for name in plain}))} pins, not pg_pin)"
        report(not absent, level, f"liberty {corner} supplies", f"{detail}; missing {listed(absent)}" if absent else detail)

    # SPEF against the netlist
    spef = load("spef", read_spef, views["spef"])
    if spef and netlist:
        design, ports = spef
        report(design == level, level, "spef design", f"*DESIGN {design}")
        compare(level, "netlist and spef", "netlist", netlist[0], "SPEF", ports)

    # SDC against the netlist
    for mode in MODES:
        check = f"sdc {mode}"
        sdc = load(check, read_sdc, views[check])
        if not sdc:
            continue
        queries, clocks, unresolved = sdc
        report(not unresolved, level, f"sdc {mode} resolved",
               f"{len(unresolved)} lines need the sign-off SDC library: {unresolved[0].strip()}" if unresolved
               else "the sign-off SDC library is neither sourced nor called")
        if not netlist:
            continue
        ports, instances = netlist
        names = set(ports) | {re.sub(r"\[\d+\]$", "", name) for name in ports}
        unmatched = sorted({pattern for pattern in queries["get_ports"] if not matches(pattern, names)})
        report(not unmatched, level, f"sdc {mode} ports",
               f"{len(unmatched)} patterns match no netlist port: {listed(unmatched)}" if unmatched
               else f"{len(set(queries['get_ports']))} port patterns, each matches the netlist")
        absent = []
        for pin in queries["get_pins"]:
            instance, _, terminal = pin.rpartition("/")
            if instance not in instances or terminal not in instances[instance][1]:
                absent.append(pin)
        report(not absent, level, f"sdc {mode} pins",
               f"{len(absent)} pins not in the netlist: {listed(absent)}" if absent
               else f"{len(queries['get_pins'])} reference pins found in the netlist")
        unknown = sorted(set(queries["get_clocks"]) - set(clocks))
        report(bool(clocks) and not unknown, level, f"sdc {mode} clocks",
               f"clocks {', '.join(clocks) or 'none'}" + (f"; not created: {listed(unknown)}" if unknown else ""))

    # GDS: one top cell named like the level, the LEF outline, and a cell for every master of the netlist
    if "gds" in missing:
        return
    try:
        import klayout.db
    except ImportError as error:
        report(False, level, "gds", f"the klayout module is not importable ({error}); run this check with $PYTHON_EXE")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(str(views["gds"]))
    except RuntimeError as error:
        report(False, level, "gds", f"{views['gds'].name} not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [level], level, "gds top cell", f"top cells {', '.join(tops) or 'none'}")
    if lef and tops == [level]:
        box = layout.top_cells()[0].dbbox()
        fits = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3
        report(fits, level, "gds outline", f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
               f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} um")
    if netlist:
        cells = {cell.name for cell in layout.each_cell()}
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        masters = {master for master, _ in netlist[1].values()}
        absent = masters - cells
        detail = f"{len(masters)} netlist masters, {len(absent)} without a cell" + (f" ({listed(absent)})" if absent else "")
        if empty:
            detail += f"; cells without layout: {', '.join(empty)}"
        report(not absent, level, "gds cells", detail)


def check_manifest(root, levels):
    manifest = root / "manifest.sha256"
    if not manifest.is_file():
        report(False, "hand-off", "manifest", f"no {manifest}")
        return
    entries = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](.+)", line)
        if not match:
            report(False, "hand-off", "manifest", f"line {number} is not a sha256sum line: {line[:60]}")
            return
        entries[match.group(2)] = match.group(1)
    present = {str(path.relative_to(root)) for path in root.rglob("*") if path.is_file() and path != manifest}
    changed = []
    for name, digest in entries.items():
        path = root / name
        if path.is_file():
            hasher = hashlib.sha256()
            with path.open("rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    hasher.update(block)
            if hasher.hexdigest() != digest:
                changed.append(name)
    absent = set(entries) - present
    unlisted = present - set(entries)
    expected = set(SCRIPTS) | {f"{level}/{level}.gds" for level in levels}
    missing = expected - set(entries)
    problems = []
    if changed:
        problems.append(f"{len(changed)} differ from their checksum ({listed(changed)})")
    if absent:
        problems.append(f"{len(absent)} listed but absent ({listed(absent)})")
    if unlisted:
        problems.append(f"{len(unlisted)} present but not listed ({listed(unlisted)})")
    if missing:
        problems.append(f"{len(missing)} expected entries missing ({listed(missing)})")
    report(not problems, "hand-off", "manifest", "; ".join(problems) if problems else f"{len(entries)} files match their checksums")


def main():
    parser = argparse.ArgumentParser(description="hold the hand-off views of each level to each other")
    parser.add_argument("folder", help="hand-off folder, with one subfolder for each level and manifest.sha256")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    args = parser.parse_args()

    root = Path(args.folder)
    if not root.is_dir():
        print(f"FAIL hand-off: no folder {root}")
        return 1
    for level in args.levels:
        check_level(root / level, level)
    check_manifest(root, args.levels)

    if failures:
        print(f"FAIL hand-off: {len(failures)} checks failed ({listed(failures, 8)})")
        return 1
    print(f"PASS hand-off of {', '.join(args.levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
