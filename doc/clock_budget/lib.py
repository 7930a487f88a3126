"""Reads NLDM delay tables of chosen cells from the ASAP7 Liberty files and interpolates them."""
import gzip, os, re, sys, bisect

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(text, names):
    found = {}
    for name in names:
        start = text.find("cell (%s)" % name)
        if start < 0:
            continue
        depth = 0
        index = text.index("{", start)
        for end in range(index, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        found[name] = text[start:end]
    return found


def numbers(chunk):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", chunk)]


def pin_caps(body):
    caps = {}
    for match in re.finditer(r"pin \((\w+)\)\s*\{(.*?)\n\s{4}\}", body, re.S):
        cap = re.search(r"\bcapacitance : ([0-9.]+)", match.group(2))
        if cap:
            caps[match.group(1)] = float(cap.group(1))
    return caps


def arc_tables(body, output, related):
    """The rise tables of the arc from related to output: cell_rise and rise_transition."""
    pin = re.search(r"pin \(%s\)\s*\{" % output, body)
    chunk = body[pin.end():]
    for timing in re.finditer(r"timing \(\)\s*\{(.*?)\n\s{6}\}", chunk, re.S):
        text = timing.group(1)
        if not re.search(r'related_pin : "%s"' % related, text) or "cell_rise" not in text:
            continue
        tables = {}
        for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
            table = re.search(kind + r" \(\w+\)\s*\{(.*?)\}", text, re.S)
            if table:
                body_text = table.group(1)
                first = numbers(re.search(r"index_1 \(\"(.*?)\"\)", body_text).group(1))
                second = numbers(re.search(r"index_2 \(\"(.*?)\"\)", body_text).group(1))
                values = numbers(re.search(r"values \((.*?)\);", body_text, re.S).group(1))
                rows = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]
                tables[kind] = (first, second, rows)
        return tables
    return None


def lookup(table, slew, load):
    first, second, rows = table

    def bracket(axis, value):
        index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(first, slew)
    j, v = bracket(second, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])
