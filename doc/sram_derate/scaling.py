import gzip, os, re, statistics, sys

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FILES = {"INVBUF": "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz", "SIMPLE": "asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz",
         "AO": "asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz", "OA": "asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz",
         "SEQ": "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib"}
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

# CELLS AND ARCS
# (library, cell, output or checked pin, related pin)
DELAYS = [
    ("INVBUF", "INVx2", "Y", "A"), ("INVBUF", "INVx4", "Y", "A"), ("INVBUF", "BUFx2", "Y", "A"),
    ("INVBUF", "BUFx4", "Y", "A"), ("INVBUF", "BUFx8", "Y", "A"), ("INVBUF", "BUFx12f", "Y", "A"),
    ("SIMPLE", "NAND2x1", "Y", "A"), ("SIMPLE", "NOR2x1", "Y", "A"), ("SIMPLE", "AND2x2", "Y", "A"),
    ("SIMPLE", "OR2x2", "Y", "A"), ("SIMPLE", "XOR2x1", "Y", "A"), ("SIMPLE", "XNOR2x1", "Y", "A"),
    ("AO", "AO22x1", "Y", "A1"), ("AO", "AOI22x1", "Y", "A1"), ("AO", "AO21x1", "Y", "A1"),
    ("OA", "OA21x2", "Y", "A1"), ("OA", "OAI21x1", "Y", "A1"),
    ("SEQ", "DFFHQNx1", "QN", "CLK"), ("SEQ", "SDFHx1", "QN", "CLK"), ("SEQ", "ICGx5", "GCLK", "CLK"),
]
CHECKS = [("SEQ", "DFFHQNx1", "D", "CLK"), ("SEQ", "SDFHx1", "D", "CLK"), ("SEQ", "SDFHx1", "SE", "CLK"),
          ("SEQ", "SDFHx1", "SI", "CLK"), ("SEQ", "ICGx5", "ENA", "CLK")]
# Points in the usual range: input slew 10 to 80 ps and load 1.44 to 11.52 fF (delays), both slews 10 to 80 ps (checks).
SLEWS = (10, 80)
LOADS = (1.44, 11.52)
# A check under 5 ps at TT gives no meaningful ratio.
SMALLEST_CHECK = 5.0

_texts = {}
skipped = []


def library(kind, vt, corner):
    path = os.path.join(LIB, FILES[kind] % (vt, corner))
    if path not in _texts:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            _texts[path] = handle.read()
    return _texts[path]


def block(text, start):
    depth, index = 0, text.index("{", start)
    for end in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[index + 1:end]
    raise ValueError("unbalanced group")


def groups(text, name):
    return [(match.group(1), block(text, match.start())) for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % name, text)]


def numbers(chunk):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", chunk)]


def tables(kind, vt, corner, cell, pin, related):
    """{(timing_type, table): [(index_1, index_2, value)]} for the arcs of pin from related."""
    text = library(kind, vt, corner)
    name = "%s_ASAP7_75t_%s" % (cell, SUFFIX[vt])
    body = block(text, text.index("cell (%s)" % name))
    found = {}
    for _, pin_body in [group for group in groups(body, "pin") if group[0] == pin]:
        for _, timing in groups(pin_body, "timing"):
            if not re.search(r'related_pin\s*:\s*"?%s"?\s*;' % related, timing):
                continue
            match = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
            timing_type = match.group(1) if match else "combinational"
            sense = re.search(r"timing_sense\s*:\s*(\w+)", timing)
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", timing)
            arc = (timing_type, sense.group(1) if sense else "", when.group(1) if when else "")
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for _, values in groups(timing, table):
                    first = numbers(re.search(r"index_1\s*\(\"(.*?)\"\)", values).group(1))
                    second = numbers(re.search(r"index_2\s*\(\"(.*?)\"\)", values).group(1))
                    grid = numbers(re.search(r"values\s*\((.*?)\)\s*;", values, re.S).group(1))
                    points = [(a, b, grid[i * len(second) + j]) for i, a in enumerate(first) for j, b in enumerate(second)]
                    found.setdefault(arc + (table,), []).extend(points)
    return found


def ratios(kind, vt, corner, cell, pin, related, checks):
    typical = tables(kind, vt, "TT", cell, pin, related)
    other = tables(kind, vt, corner, cell, pin, related)
    found = {}
    for key, points in typical.items():
        if key not in other or len(other[key]) != len(points):
            skipped.append("%s %s %s %s-%s %s" % (corner, vt, cell, related, pin, " ".join(part for part in key if part)))
            continue
        timing_type = key[0]
        if checks != (timing_type.startswith(("setup", "hold"))):
            continue
        for (a, b, base), (a2, b2, value) in zip(points, other[key]):
            if (a, b) != (a2, b2):
                raise ValueError("%s %s: tables on different indices" % (cell, key))
            if not SLEWS[0] <= a <= SLEWS[1]:
                continue
            if checks and (not SLEWS[0] <= b <= SLEWS[1] or abs(base) < SMALLEST_CHECK):
                continue
            if not checks and not LOADS[0] <= b <= LOADS[1]:
                continue
            label = timing_type.split("_")[0] if checks else "delay"
            found.setdefault(label, []).append(value / base)
    return found


def summary(values):
    return "%5.2f %5.2f %5.2f %5d" % (min(values), statistics.median(values), max(values), len(values))


def percentiles(values):
    cuts = statistics.quantiles(values, n=20)
    return "%5d %5.2f %5.2f %5.2f %5.2f" % (len(values), cuts[0], cuts[9], cuts[17], cuts[18])


def main():
    print("%-6s %-5s %-22s %-6s %5s %5s %5s %5s" % ("corner", "vt", "arc", "kind", "min", "med", "max", "pts"))
    totals = {}
    for corner in ("SS", "FF"):
        for vt in ("LVT", "RVT", "SLVT"):
            for checks, arcs in ((False, DELAYS), (True, CHECKS)):
                for kind, cell, pin, related in arcs:
                    for label, values in sorted(ratios(kind, vt, corner, cell, pin, related, checks).items()):
                        print("%-6s %-5s %-22s %-6s %s" % (corner, vt, "%s %s-%s" % (cell, related, pin), label, summary(values)))
                        totals.setdefault((corner, label), []).extend(values)
    for arc in skipped:
        print("no like table at TT:", arc)
    print()
    print("all cells and Vt flavours")
    print("%-6s %-6s %5s %5s %5s %5s %5s" % ("corner", "kind", "pts", "p5", "p50", "p90", "p95"))
    for (corner, label), values in sorted(totals.items()):
        print("%-6s %-6s %s" % (corner, label, percentiles(values)))


if __name__ == "__main__":
    sys.exit(main())
