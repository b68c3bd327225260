#!/usr/bin/env python3
"""Derive the late kit update from the installed ASAP7 platform, or check the scaled extraction rules on a
routed database."""
import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys


LOW_FACTOR = 1.10
HIGH_FACTOR = 1.15
DRIVE_LIMIT = 10
BANNED_FAMILIES = ("CKINV", "BUF", "INV")
DEFAULT_VTS = "R L SL"

# A net inside one band scales by exactly its factor. The M5 net may have up to a tenth of its length
# below M4, which moves its ratio by under 0.5%, while a factor from the wrong band moves it by over 4%.
CHECK_TOLERANCE = 0.01


class KitError(Exception):
    pass


def cap_factor(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        return 1.0
    number = int(match.group(1))
    if 1 <= number <= 3:
        return LOW_FACTOR
    if 4 <= number <= 7:
        return HIGH_FACTOR
    return 1.0


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="strict") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise KitError(f"cannot read {path}: {error}")


# platform configuration

def make_assignments(path):
    """Every assignment in a makefile, by name, with continuation lines joined and conditionals ignored."""
    text = read_text(path).replace("\\\n", " ")
    values = {}
    pattern = re.compile(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            values.setdefault(match.group(1), []).append((match.group(2), match.group(3).strip()))
    return values


def expand(value, known):
    def replace(match):
        name = match.group(1)
        if name not in known:
            raise KitError(f"platform config: cannot expand $({name}) in '{value}'")
        return known[name]
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", replace, value)


def single(values, name):
    entries = values.get(name)
    if not entries:
        raise KitError(f"platform config: no {name}")
    return entries[0][1]


def platform_files(platform):
    config = os.path.join(platform, "config.mk")
    values = make_assignments(config)
    known = {"PLATFORM_DIR": platform, "LIB_MODEL": single(values, "LIB_MODEL")}
    known["LIB_DIR"] = expand(single(values, "LIB_DIR"), known)

    lists = {}
    for name, entries in values.items():
        match = re.fullmatch(r"([A-Z]+)_NLDM_LIB_FILES_T", name)
        if match:
            lists[match.group(1)] = expand(" ".join(value for _, value in entries), known).split()
    if not lists:
        raise KitError(f"{config}: no *_NLDM_LIB_FILES_T lists")

    return {
        "config": config,
        "liberty": lists,
        "tech_lef": expand(single(values, "TECH_LEF"), known),
        "set_rc": expand(single(values, "SET_RC_TCL"), known),
        "rcx_rules": expand(single(values, "RCX_RULES"), known),
    }


# banned masters

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]|\b(library|cell)\s*\(\s*"?([^")]*?)"?\s*\)', re.S)


def liberty_cells(path):
    text = read_text(path)
    depth = 0
    libraries = []
    cells = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{path}: unbalanced '}}' at offset {match.start()}")
        elif match.group(1) == "library" and depth == 0:
            libraries.append(match.group(2))
        elif match.group(1) == "cell" and depth == 1:
            cells.append(match.group(2).strip())
    if depth != 0:
        raise KitError(f"{path}: {depth} groups left open at the end")
    if len(libraries) != 1:
        raise KitError(f"{path}: {len(libraries)} library groups")
    if not cells:
        raise KitError(f"{path}: no cells")
    return cells


def drive_strength(name):
    match = re.match(r"[A-Z]+x(\d*)(?:p(\d+))?[a-zA-Z]*_", name)
    if not match or not (match.group(1) or match.group(2)):
        raise KitError(f"no drive strength in cell name {name}")
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


def ban_reason(name):
    if "xp33" in name:
        return "xp33"
    for family in BANNED_FAMILIES:
        if name.startswith(family):
            return family if drive_strength(name) > DRIVE_LIMIT else None
    return None


def liberty_paths(lists, vts):
    paths = []
    for corner in sorted(lists):
        for vt in vts:
            for template in lists[corner]:
                path = template.replace("PLACEHOLDER", vt)
                if path not in paths:
                    paths.append(path)
    return paths


def dont_use_patterns(banned, every_cell):
    """One glob for the xp33 rule and one per banned master across its Vt flavours, kept only when it
    matches banned masters alone."""
    patterns = ["*xp33*"]
    for name in sorted(banned):
        if "xp33" in name:
            continue
        pattern = name.rsplit("_", 1)[0] + "_*"
        if pattern not in patterns:
            patterns.append(pattern)
    matched = set()
    for pattern in patterns:
        hits = set(fnmatch.filter(every_cell, pattern))
        if not hits or not hits <= banned:
            raise KitError(f"dont_use pattern {pattern} matches {sorted(hits - banned)[:5]} beyond the banned masters")
        matched |= hits
    if matched != banned:
        raise KitError(f"dont_use patterns miss {sorted(banned - matched)[:5]}")
    return patterns


def derive_banned(files, vts, out):
    every_cell = set()
    per_file = {}
    for path in liberty_paths(files["liberty"], vts):
        cells = liberty_cells(path)
        per_file[path] = len(cells)
        every_cell.update(cells)

    banned = {}
    for name in sorted(every_cell):
        reason = ban_reason(name)
        if reason:
            banned[name] = reason
    if not banned:
        raise KitError("no banned masters found")
    for vt in vts:
        if not any(name.endswith("_" + vt) for name in banned):
            raise KitError(f"no banned master of Vt flavour {vt}")

    patterns = dont_use_patterns(set(banned), every_cell)
    with open(os.path.join(out, "banned.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(banned))
    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write(" ".join(patterns) + "\n")

    print(f"liberty: {len(per_file)} files, {len(every_cell)} cells")
    for reason in ("xp33",) + BANNED_FAMILIES:
        names = [name for name, why in banned.items() if why == reason]
        print(f"banned {reason:5} {len(names):4}  e.g. {' '.join(names[:3])}")
    print(f"banned total {len(banned)}, {len(patterns)} dont_use patterns")


# layer RC estimates

def scale_set_rc(source, target):
    """Scale the capacitance of every set_layer_rc and set_wire_rc line of the platform's estimates."""
    output = []
    layers = set()
    for number, line in enumerate(read_text(source).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            output.append(line)
            continue

        flags = [word for word in words[1:] if word in ("-signal", "-clock")]
        rest = [word for word in words[1:] if word not in flags]
        options = dict(zip(rest[0::2], rest[1::2]))
        if words[0] == "set_layer_rc":
            names = [options.get("-layer"), options.get("-via")]
            good = not flags and names.count(None) == 1
        else:
            names = flags
            good = words[0] == "set_wire_rc" and len(flags) == 1
        allowed = {"-layer", "-via", "-resistance", "-capacitance"}
        if not good or len(rest) % 2 or not set(options) <= allowed or "-resistance" not in options:
            raise KitError(f"{source}:{number}: unparsed line '{line}'")
        try:
            values = {key: float(options[key]) for key in ("-resistance", "-capacitance") if key in options}
        except ValueError:
            raise KitError(f"{source}:{number}: unparsed number in '{line}'")
        name = [item for item in names if item][0]
        if "-layer" in options:
            layers.add(name)

        # placement estimates take one value per wire kind: signal wires run over both bands, so they
        # take the mean of the two factors, and clock wires start at M4 (MIN_CLK_ROUTING_LAYER)
        if name == "-signal":
            factor = (LOW_FACTOR + HIGH_FACTOR) / 2
        elif name == "-clock":
            factor = HIGH_FACTOR
        else:
            factor = cap_factor(name)
        if "-capacitance" in values and factor != 1.0:
            options["-capacitance"] = f"{values['-capacitance'] * factor:.6E}"
        output.append(" ".join([words[0]] + flags + [f"{key} {value}" for key, value in options.items()]))

    missing = [f"M{n}" for n in range(1, 8) if f"M{n}" not in layers]
    if missing:
        raise KitError(f"{source}: no set_layer_rc for {' '.join(missing)}")
    with open(target, "w") as handle:
        handle.write(f"# written by eco/kit_update.py from {source}\n")
        handle.write("\n".join(output) + "\n")
    for line in output:
        if line.startswith("set_") and "-capacitance" in line:
            print(f"  {line}")


# extraction rules

SECTION_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def format_cap(value):
    return "0" if value == 0 else f"{value:.9g}"


def scale_rules(source, target, routing_layers):
    """Scale the coupling and fringe columns of the capacitance tables of M1 to M7; resistance tables and
    every other column are copied as they are."""
    lines = read_text(source).splitlines()
    output = []
    layer_count = None
    model = None
    sections = {}
    sums = {}
    section = None
    table = None
    rows_left = None

    def fail(number, why):
        raise KitError(f"{source}:{number}: {why}: '{lines[number - 1]}'")

    for number, line in enumerate(lines, 1):
        words = line.split()
        text = " ".join(words)

        # rows of a table
        if rows_left is not None:
            if text == "END DIST":
                if rows_left != 0:
                    fail(number, f"{rows_left} rows short")
                rows_left = None
            elif not words:
                pass
            elif len(words) == 4 and all(re.fullmatch(NUMBER, word) for word in words):
                if rows_left == 0:
                    fail(number, "more rows than the count")
                rows_left -= 1
                metal, kind = section
                if kind != "RESOVER":
                    factor = cap_factor(routing_layers[metal - 1])
                    old = float(words[1]) + float(words[2])
                    words[1] = format_cap(float(words[1]) * factor)
                    words[2] = format_cap(float(words[2]) * factor)
                    total = sums.setdefault(metal, [0.0, 0.0, factor])
                    total[0] += old
                    total[1] += float(words[1]) + float(words[2])
                    line = " ".join(words)
            else:
                fail(number, "unparsed table row")
            output.append(line)
            continue

        if not words:
            output.append(line)
            continue

        header = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", text)
        subheader = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)", text)
        overunder = re.fullmatch(r"Metal (\d+) OVER (\d+) UNDER (\d+)", text)
        dist = re.fullmatch(rf"DIST count (\d+) width ({NUMBER})(?: diag_width {NUMBER} diag_dist {NUMBER})?", text)

        if number == 1 and text == "Extraction Rules for OpenRCX":
            pass
        elif re.fullmatch(r"DIAGMODEL (ON|OFF)", text) or re.fullmatch(rf"DensityRate( {NUMBER})+", text):
            pass
        elif re.fullmatch(r"LayerCount \d+", text):
            layer_count = int(words[1])
        elif re.fullmatch(r"DensityModel \d+", text):
            model = int(words[1])
            sections[model] = set()
        elif re.fullmatch(r"END DensityModel \d+", text):
            if model is None or int(words[2]) != model:
                fail(number, "end of a density model that was not opened")
            model = None
            section = table = None
        elif header:
            if model is None:
                fail(number, "section outside a density model")
            section = (int(header.group(1)), header.group(2))
            table = None
            if section in sections[model]:
                fail(number, "section given twice")
            sections[model].add(section)
        elif re.fullmatch(rf"WIDTH Table (\d+) entries:( {NUMBER})*", text):
            if section is None:
                fail(number, "width table outside a section")
            if int(words[2]) != len(words) - 4:
                fail(number, "width count differs from the widths given")
        elif subheader or overunder:
            if section is None:
                fail(number, "table outside a section")
            metal = int((subheader or overunder).group(1))
            kind = subheader.group(2) if subheader else "OVERUNDER"
            if (metal, kind) != section:
                fail(number, f"table inside section Metal {section[0]} {section[1]}")
            table = text
        elif dist:
            if table is None:
                fail(number, "DIST outside a table")
            rows_left = int(dist.group(1))
        else:
            fail(number, "unparsed line")
        output.append(line)

    if rows_left is not None or model is not None:
        raise KitError(f"{source}: ends inside a table or density model")
    if layer_count is None or not sections:
        raise KitError(f"{source}: no LayerCount or no density model")
    if layer_count != len(routing_layers):
        raise KitError(f"{source}: LayerCount {layer_count} against {len(routing_layers)} routing layers in the tech LEF")
    for model, found in sections.items():
        expected = {(metal, kind) for metal in range(1, layer_count + 1) for kind in SECTION_KINDS
                    if kind != "OVERUNDER" or 1 < metal < layer_count}
        if expected - found:
            missing = ", ".join(f"Metal {metal} {kind}" for metal, kind in sorted(expected - found))
            raise KitError(f"{source}: density model {model} lacks {missing}")
    for metal in range(1, 8):
        if sums.get(metal, [0.0])[0] <= 0:
            raise KitError(f"{source}: no capacitance found for Metal {metal} ({routing_layers[metal - 1]})")

    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    for metal in sorted(sums):
        old, new, factor = sums[metal]
        if old > 0:
            print(f"  Metal {metal} {routing_layers[metal - 1]:4} sum of table caps x{new / old:.6f} (factor {factor:.2f})")


def routing_layers(tech_lef):
    names = []
    layer = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and layer:
            if words[1].rstrip(";") == "ROUTING":
                names.append(layer)
            layer = None
    if not names:
        raise KitError(f"{tech_lef}: no routing layers")
    return names


def derive(args):
    files = platform_files(args.platform)
    os.makedirs(args.out, exist_ok=True)
    outputs = ["banned.txt", "dont_use.txt", "setRC.tcl", os.path.basename(files["rcx_rules"])]
    for name in outputs:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    derive_banned(files, args.vt.split(), args.out)

    print(f"layer RC from {files['set_rc']}")
    scale_set_rc(files["set_rc"], os.path.join(args.out, "setRC.tcl"))

    layers = routing_layers(files["tech_lef"])
    print(f"extraction rules from {files['rcx_rules']}")
    scale_rules(files["rcx_rules"], os.path.join(args.out, os.path.basename(files["rcx_rules"])), layers)


# check on a routed database

def spef_wire_caps(path, nets):
    """Total capacitance of each net's *D_NET, checked against the sum of its *CAP entries."""
    text = read_text(path)
    names = {}
    for match in re.finditer(r"^\*(\d+) (\S+)$", text, re.M):
        names["*" + match.group(1)] = match.group(2).replace("\\", "")
    if not re.search(r'^\*DESIGN_FLOW .*"PIN_CAP NONE"', text, re.M):
        raise KitError(f"{path}: the header does not declare PIN_CAP NONE, so pin capacitance may be included")
    unit = re.search(r"^\*C_UNIT (\S+) (\S+)$", text, re.M)
    if not unit or unit.group(2) not in ("FF", "PF"):
        raise KitError(f"{path}: no *C_UNIT in FF or PF")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)

    caps = {}
    for block in re.finditer(r"^\*D_NET (\S+) (\S+)\s*$(.*?)^\*END$", text, re.M | re.S):
        name = names.get(block.group(1), block.group(1)).replace("\\", "")
        section = re.search(r"^\*CAP$(.*?)^\*(RES|END)$", block.group(3) + "\n*END", re.M | re.S)
        entries = 0.0
        if section:
            for row in section.group(1).split("\n"):
                words = row.split()
                if words:
                    entries += float(words[-1])
        total = float(block.group(2))
        if abs(entries - total) > 1e-6 + 1e-4 * total:
            raise KitError(f"{path}: net {name} total {total} against {entries} in its *CAP entries")
        caps[name] = total * scale
    missing = [net for net in nets if net.replace("\\", "") not in caps]
    if missing:
        raise KitError(f"{path}: no *D_NET for {' '.join(missing)}")
    return {net: caps[net.replace("\\", "")] for net in nets}


def read_selection(path):
    selection = []
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 3 or words[0] not in ("M2", "M5"):
            raise KitError(f"{path}: unparsed line '{line}'")
        lengths = dict(zip(words[2::2], (float(value) for value in words[3::2])))
        selection.append((words[0], words[1], lengths))
    if [layer for layer, _, _ in selection] != ["M2", "M5"]:
        raise KitError(f"{path}: expected one M2 and one M5 net")
    return selection


def extraction_session(args, rules, tag):
    spef = os.path.join(args.out, f"check_{tag}.spef")
    nets = os.path.join(args.out, f"check_{tag}.nets")
    log = os.path.join(args.out, f"check_{tag}.log")
    for path in (spef, nets):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, KIT_CHECK_ODB=args.check, KIT_CHECK_RULES=rules, KIT_CHECK_SPEF=spef,
               KIT_CHECK_NETS=nets)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "kit_update_check.tcl")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise KitError(f"openroad session for {tag} rules: {error}")
    if result.returncode != 0 or not os.path.exists(spef) or not os.path.exists(nets):
        raise KitError(f"openroad session for {tag} rules failed (exit {result.returncode}), see {log}")
    return read_selection(nets), spef


def check(args):
    files = platform_files(args.platform)
    scaled = os.path.join(args.out, os.path.basename(files["rcx_rules"]))
    if not os.path.isfile(args.check):
        raise KitError(f"no database {args.check}")
    if not os.path.isfile(scaled):
        raise KitError(f"no scaled rules {scaled}; derive them first")

    kit_nets, kit_spef = extraction_session(args, files["rcx_rules"], "kit")
    new_nets, new_spef = extraction_session(args, scaled, "scaled")
    if kit_nets != new_nets:
        raise KitError("the two sessions chose different nets")
    names = [name for _, name, _ in kit_nets]
    before = spef_wire_caps(kit_spef, names)
    after = spef_wire_caps(new_spef, names)

    failed = False
    for layer, name, lengths in kit_nets:
        expected = args.factor_override.get(layer) or cap_factor(layer)
        ratio = after[name] / before[name]
        good = abs(ratio / expected - 1) <= args.tolerance
        failed |= not good
        total = sum(lengths.values())
        spread = " ".join(f"{key} {value:.3f}" for key, value in sorted(lengths.items()))
        other = sum(value for key, value in lengths.items() if cap_factor(key) != cap_factor(layer))
        print(f"{layer} net {name}: {total:.3f} um ({spread}), {other / total:.1%} outside the {layer} band")
        print(f"  wire cap {before[name]:.4f} fF kit, {after[name]:.4f} fF scaled, ratio {ratio:.4f} "
              f"against {expected:.4f} +-{args.tolerance:.1%}: {'pass' if good else 'FAIL'}")
    return 1 if failed else 0


def factor_overrides(text):
    overrides = {}
    for item in text.split(",") if text else []:
        layer, _, value = item.partition("=")
        if layer not in ("M2", "M5"):
            raise argparse.ArgumentTypeError(f"override '{item}' is not M2=... or M5=...")
        overrides[layer] = float(value)
    return overrides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder for the derived files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--vt", default=DEFAULT_VTS, help="Vt tags that replace PLACEHOLDER in the Liberty lists")
    parser.add_argument("--check", metavar="ODB", help="compare extraction with the kit and scaled rules")
    parser.add_argument("--factor-override", type=factor_overrides, default={},
                        help="expected ratios in place of the update's, e.g. M5=1.20")
    parser.add_argument("--tolerance", type=float, default=CHECK_TOLERANCE)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad session")
    args = parser.parse_args()
    try:
        if args.check:
            return check(args)
        derive(args)
    except KitError as error:
        print(f"kit_update: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
