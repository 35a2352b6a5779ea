#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

REGIONS = ("partitions", "spine", "channels", "end caps", "margin")
LONG_NET_UM = 20


class InputError(Exception):
    pass


def fail(message):
    print(f"PARALLEL RUNS FAIL: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error}")


def block_size(lef_path, block):
    """Width and height of a hardened block in its abstract, in um."""
    text = read_text(lef_path, "abstract")
    match = re.search(rf"^MACRO {re.escape(block)}\s*$(.*?)^END {re.escape(block)}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"{lef_path} holds no MACRO {block}")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", match.group(1), re.M)
    if not size:
        raise InputError(f"MACRO {block} in {lef_path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def def_sections(path):
    """Header figures, the placed copies of the block and the routed wires of each net, from a DEF."""
    units = None
    die = None
    tracks = defaultdict(list)
    rules = {}
    components = []
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "TRACKS":
                    if words[3] != "DO" or words[5] != "STEP":
                        raise InputError(f"{path}:{number}: cannot read TRACKS")
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    tracks[(words[-2], words[1])].extend(start + i * step for i in range(min(count, 4)))
                elif words[0] in ("NONDEFAULTRULES", "COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{number}: statement without ';' before END {section}")
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "NONDEFAULTRULES":
                rules[statement[1]] = statement
            elif section == "COMPONENTS":
                components.append(statement)
            else:
                nets.append((number, statement))
            statement = []
    if units is None or die is None or not tracks or not nets:
        raise InputError(f"{path} lacks UNITS, DIEAREA, TRACKS or NETS")
    return units, die, tracks, rules, components, nets


def rule_widths(rules, units):
    widths = {}
    for name, words in rules.items():
        for at, word in enumerate(words):
            if word == "LAYER":
                if words[at + 2] != "WIDTH":
                    raise InputError(f"rule {name}: LAYER {words[at + 1]} without WIDTH")
                widths[(name, words[at + 1])] = int(words[at + 3])
    return widths


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def parse_net(number, words):
    """Name, use, rule and the wire segments (layer, x1, y1, x2, y2) of one net statement."""
    if words[0] != "-":
        raise InputError(f"net statement near line {number} does not start with '-'")
    name = words[1].replace("\\", "")
    use = "SIGNAL"
    rule = None
    segments = []
    text = " ".join(words)
    for at, word in enumerate(words):
        if word == "USE":
            use = words[at + 1]
        elif word == "NONDEFAULTRULE":
            rule = words[at + 1]
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ (?!SHAPE|MASK)[A-Z]| ;$)", text)
    if not routed:
        return name, use, rule, segments
    for wire in re.split(r"\s+NEW\s+", routed.group(1)):
        layer = wire.split()[0]
        if not re.fullmatch(r"M\d+|Pad", layer):
            raise InputError(f"net {name} near line {number}: wire on '{layer}'")
        body = wire[len(layer):]
        body = re.sub(r"\+ SHAPE \w+|\+ MASK \d+|TAPERRULE \S+|TAPER|STYLE \d+|MASK \d+", " ", body)
        body = re.sub(r"RECT \(\s*-?\d+ -?\d+ -?\d+ -?\d+\s*\)", " ", body)
        body = re.sub(r"VIRTUAL", " ", body)
        points = []
        last = None
        for match in POINT.finditer(body):
            x, y = match.group(1), match.group(2)
            if last is None and "*" in (x, y):
                raise InputError(f"net {name} near line {number}: '*' in a first point")
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        rest = POINT.sub(" ", body).split()
        # a number ahead of the points is a wire width
        rest = [word for word in rest if not re.fullmatch(r"\d+", word) and not re.fullmatch(r"VIA\w*|via\w*", word)]
        if rest:
            raise InputError(f"net {name} near line {number}: cannot read '{' '.join(rest)}'")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                raise InputError(f"net {name} near line {number}: diagonal wire")
            if (x1, y1) != (x2, y2):
                segments.append((layer, x1, y1, x2, y2))
    return name, use, rule, segments


class Regions:
    """The die cut into bands; each cell of the grid is over a partition, in the spine, a channel, an end cap or the margin."""

    def __init__(self, die, macros, margin):
        self.xs = sorted({die[0], die[2], margin[0], margin[2]} | {x for m in macros for x in (m[0], m[2])})
        self.ys = sorted({die[1], die[3], margin[1], margin[3]} | {y for m in macros for y in (m[1], m[3])})
        rows = sorted({(m[1], m[3]) for m in macros})
        columns = sorted({(m[0], m[2]) for m in macros})
        self.cells = {}
        for i, (x1, x2) in enumerate(zip(self.xs, self.xs[1:])):
            for j, (y1, y2) in enumerate(zip(self.ys, self.ys[1:])):
                cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
                if any(m[0] <= cx <= m[2] and m[1] <= cy <= m[3] for m in macros):
                    region = "partitions"
                elif not (margin[0] <= cx <= margin[2] and margin[1] <= cy <= margin[3]):
                    region = "margin"
                elif cy < rows[0][0] or cy > rows[-1][1]:
                    region = "end caps"
                elif any(low <= cy <= high for low, high in rows):
                    between = columns[0][1] <= cx <= columns[-1][0]
                    region = "spine" if between else "margin"
                else:
                    region = "channels"
                self.cells[(i, j)] = region

    def split(self, vertical, at, low, high):
        """Length of [low, high] on line 'at' in each region."""
        across, along = (self.xs, self.ys) if vertical else (self.ys, self.xs)
        k = min(max(bisect.bisect_right(across, at) - 1, 0), len(across) - 2)
        pieces = defaultdict(float)
        for i in range(len(along) - 1):
            a, b = max(low, along[i]), min(high, along[i + 1])
            if b > a:
                pieces[self.cells[(k, i) if vertical else (i, k)]] += b - a
        return pieces


def merged(intervals):
    out = []
    for low, high in sorted(intervals):
        if out and low <= out[-1][1]:
            out[-1][1] = max(out[-1][1], high)
        else:
            out.append([low, high])
    return out


def spef_couplings(path, wanted):
    """Total capacitance of every net and the coupling of each wanted pair, in fF, from a SPEF."""
    names = {}
    totals = {}
    couplings = defaultdict(float)
    unit = None
    net = None
    in_cap = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    raise InputError(f"{path}: capacitance unit {words[2]}")
                unit = float(words[1]) * scale
            elif key.startswith("*") and key[1:].isdigit() and net is None and len(words) == 2:
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                net = names.get(words[1], words[1].replace("\\", ""))
                totals[net] = float(words[2]) * unit
            elif key == "*CAP":
                in_cap = True
            elif key in ("*RES", "*END"):
                in_cap = False
                if key == "*END":
                    net = None
            elif in_cap and len(words) == 4:
                first = names.get(words[1].split(":")[0], words[1].split(":")[0])
                second = names.get(words[2].split(":")[0], words[2].split(":")[0])
                pair = tuple(sorted((first, second)))
                # each coupling is listed under both of its nets
                if pair in wanted and pair[0] == net:
                    couplings[pair] += float(words[3]) * unit
                couplings[(net, None)] += float(words[3]) * unit
    if unit is None or not totals:
        raise InputError(f"{path} holds no *C_UNIT or no *D_NET")
    return totals, couplings


def clock_parasitics(path, clocks, out_path):
    """A SPEF of the clock nets alone, with the header and name map, so that the timer can read them apart."""
    names = {}
    kept = 0
    header = keep = True
    with open(path) as handle, open(out_path, "w") as out:
        for line in handle:
            words = line.split()
            if words and words[0] == "*D_NET":
                header = False
                keep = names.get(words[1], words[1]).replace("\\", "") in clocks
                kept += keep
            elif header and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            if keep:
                out.write(line)
    if kept != len(clocks):
        raise InputError(f"{path} holds {kept} of the {len(clocks)} clock nets")


def main():
    parser = argparse.ArgumentParser(description="Top wire length by layer and region, and the longest parallel runs on neighbouring tracks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--abstract", required=True, help="LEF of the hardened block")
    parser.add_argument("--block", required=True)
    parser.add_argument("--core-margin", type=float, required=True, help="um between die and core")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the routed top")
    parser.add_argument("--runs", type=int, default=30)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="nets of the listed runs, one a line, for the timing step")
    parser.add_argument("--clock-spef", required=True, help="SPEF to write with the clock nets alone")
    arguments = parser.parse_args()

    try:
        units, die, tracks, rules, components, statements = def_sections(arguments.def_file)
        width, height = block_size(arguments.abstract, arguments.block)
        macros = []
        for words in components:
            if words[2] != arguments.block:
                continue
            if "FIXED" not in words and "PLACED" not in words:
                raise InputError(f"copy {words[1]} of {arguments.block} is not placed")
            at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            w, h = round(width * units), round(height * units)
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((x, y, x + w, y + h))
        if not macros:
            raise InputError(f"no copy of {arguments.block} in {arguments.def_file}")
        margin = round(arguments.core_margin * units)
        regions = Regions(die, macros, (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin))

        # pitch of each layer across its wires, the least gap between its tracks
        steps = {}
        for (layer, axis), values in tracks.items():
            values = sorted(set(values))
            steps[(layer, axis)] = min(b - a for a, b in zip(values, values[1:]))

        lengths = defaultdict(float)
        net_lengths = defaultdict(float)
        lines = defaultdict(lambda: defaultdict(list))
        uses = {}
        for number, words in statements:
            name, use, rule, segments = parse_net(number, words)
            uses[name] = use
            if use not in ("SIGNAL", "CLOCK"):
                continue
            for layer, x1, y1, x2, y2 in segments:
                vertical = x1 == x2
                at, low, high = (x1, min(y1, y2), max(y1, y2)) if vertical else (y1, min(x1, x2), max(x1, x2))
                for region, length in regions.split(vertical, at, low, high).items():
                    lengths[(use, layer, region)] += length / units
                lines[(layer, vertical)][at].append((low, high, name))
                net_lengths[name] += (high - low) / units
    except InputError as error:
        fail(str(error))

    # runs on neighbouring tracks: centre lines closer than two track steps, extents overlapping
    pairs = defaultdict(lambda: {"length": 0.0, "layers": defaultdict(float), "regions": defaultdict(float), "longest": 0.0})
    for (layer, vertical), by_line in lines.items():
        step = steps.get((layer, "X" if vertical else "Y"))
        if step is None:
            fail(f"no {'X' if vertical else 'Y'} tracks on {layer}")
        keys = sorted(by_line)
        per_line = {}
        for at in keys:
            by_net = defaultdict(list)
            for low, high, name in by_line[at]:
                by_net[name].append((low, high))
            per_line[at] = sorted((low, high, name) for name, spans in by_net.items() for low, high in merged(spans))
        for index, at in enumerate(keys):
            for other in keys[index + 1:]:
                if other - at >= 2 * step:
                    break
                first, second = per_line[at], per_line[other]
                j = 0
                for low, high, name in first:
                    while j < len(second) and second[j][1] <= low:
                        j += 1
                    k = j
                    while k < len(second) and second[k][0] < high:
                        overlap = min(high, second[k][1]) - max(low, second[k][0])
                        if overlap > 0 and second[k][2] != name:
                            pair = pairs[tuple(sorted((name, second[k][2])))]
                            pair["length"] += overlap / units
                            pair["layers"][layer] += overlap / units
                            pair["longest"] = max(pair["longest"], overlap / units)
                            for region, length in regions.split(vertical, at, max(low, second[k][0]), min(high, second[k][1])).items():
                                pair["regions"][region] += length / units
                        k += 1

    ranked = sorted(pairs.items(), key=lambda item: -item[1]["length"])
    listed = ranked[: arguments.runs]
    try:
        totals, couplings = spef_couplings(arguments.spef, {pair for pair, _ in listed})
    except InputError as error:
        fail(str(error))
    try:
        clock_parasitics(arguments.spef, {name for name, use in uses.items() if use == "CLOCK"}, arguments.clock_spef)
    except InputError as error:
        fail(str(error))
    for pair, _ in listed:
        for name in pair:
            if name not in totals:
                fail(f"net {name} is not in {arguments.spef}")

    layers = sorted({key[1] for key in lengths}, key=lambda name: (len(name), name))
    with open(arguments.report, "w") as out:
        out.write(f"# wire length by layer and region, um ({arguments.def_file})\n")
        out.write("use\tlayer\t" + "\t".join(REGIONS) + "\tall\n")
        for use in ("SIGNAL", "CLOCK"):
            for layer in layers + ["all"]:
                row = [sum(lengths[(use, l, r)] for l in (layers if layer == "all" else [layer])) for r in REGIONS]
                out.write(f"{use}\t{layer}\t" + "\t".join(f"{value:.1f}" for value in row) + f"\t{sum(row):.1f}\n")
        long_nets = [name for name, length in net_lengths.items() if uses[name] == "SIGNAL" and length >= LONG_NET_UM]
        missing = [name for name in long_nets if name not in totals]
        if missing:
            fail(f"{len(missing)} nets, {missing[0]} first, are not in {arguments.spef}")
        wire = sum(net_lengths[name] for name in long_nets)
        total = sum(totals[name] for name in long_nets)
        coupled = sum(couplings[(name, None)] for name in long_nets)
        out.write(f"# signal nets of at least {LONG_NET_UM} um: {len(long_nets)}, {wire:.1f} um, capacitance {total / wire:.4f} fF/um, "
                  f"of it coupled {coupled / wire:.4f} fF/um ({coupled / total:.2f})\n")
        total_pairs = sum(pair["length"] for pair in pairs.values())
        over = sum(pair["regions"]["partitions"] for pair in pairs.values())
        out.write(f"# parallel runs on neighbouring tracks: {len(pairs)} net pairs, {total_pairs:.1f} um, {over:.1f} um over the partitions\n")
        for threshold in (10, 20, 50, 100):
            out.write(f"# pairs with at least {threshold} um side by side: {sum(1 for pair in pairs.values() if pair['length'] >= threshold)}\n")
        out.write("rank\tnet_a\tnet_b\tuse\tparallel_um\tlongest_um\tover_partitions_um\tlayers\tcoupling_fF\ttotal_a_fF\tcoupled_a_fF\ttotal_b_fF\tcoupled_b_fF\n")
        for rank, (pair, figures) in enumerate(listed, 1):
            a, b = pair
            layers_text = ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(figures["layers"].items()))
            use = "/".join(sorted({uses[a], uses[b]}))
            out.write(f"{rank}\t{a}\t{b}\t{use}\t{figures['length']:.1f}\t{figures['longest']:.1f}\t{figures['regions']['partitions']:.1f}\t{layers_text}\t"
                      f"{couplings[pair]:.2f}\t{totals[a]:.2f}\t{couplings[(a, None)]:.2f}\t{totals[b]:.2f}\t{couplings[(b, None)]:.2f}\n")
    with open(arguments.nets, "w") as out:
        for name in sorted({name for pair, _ in listed for name in pair}):
            out.write(name + "\n")
    print(f"parallel runs: {len(pairs)} net pairs, {total_pairs:.1f} um side by side, report in {arguments.report}")


if __name__ == "__main__":
    main()
