"""Stage budget of the fourth clk_core tree from the ASAP7 Liberty tables and the layers' RC.

Each stage is a cell driving a net: its delay is the Liberty delay at the input slew and the net's total
load, plus the Elmore delay of the wire to the farthest load. The slew at the next input is the cell's
output slew widened by the wire (root sum of squares with 2.2 times the wire's Elmore delay).
"""
import math, os
import lib

# (name, cell, liberty file, input pin, output pin, branches, branch length um, total wire um, loads per branch, load pin cap fF)
STAGES = [
    ("trunk, first stage (port to 115 um)", "BUFx16f", "INVBUF", "A", "Y", 1, 115.0, 115.0, 1, "BUFx16f"),
    ("trunk, second stage (115 um to the root)", "BUFx16f", "INVBUF", "A", "Y", 1, 115.0, 115.0, 1, "BUFx24"),
    ("root to the halves' nodes (2 x 110.5 um)", "BUFx24", "INVBUF", "A", "Y", 2, 110.5, 221.0, 1, "BUFx24"),
    ("halves to the quarters' nodes (2 x 49.5 um)", "BUFx24", "INVBUF", "A", "Y", 2, 49.5, 99.0, 1, "BUFx24"),
    ("quarters to the 2 x 2 blocks (4 x 64.4 um)", "BUFx24", "INVBUF", "A", "Y", 4, 64.4, 178.2, 1, "BUFx24"),
    ("blocks to the tap buffers (up to 6, 32.2 um away)", "BUFx24", "INVBUF", "A", "Y", 4, 32.2, 89.1, 1.5, "BUFx24"),
    ("tap buffer to 16 leaf drivers (about 60 um of wire)", "BUFx24", "INVBUF", "A", "Y", 16, 15.0, 60.0, 1, "ICGx5"),
    ("clock gate copy to 12 flops (about 45 um of wire)", "ICGx5", "SEQ", "CLK", "GCLK", 12, 20.0, 45.0, 1, "SDFHx1"),
]
LAYERS = {
    "M5 estimate (19.3 ohm/um, 0.172 fF/um)": (19.3, 0.172),
    "M6/M7 routed (12.2 ohm/um, 0.196 fF/um)": (12.2, 0.196),
}
FILES = {"INVBUF": "asap7sc7p5t_INVBUF_SLVT_%s_nldm_220122.lib.gz", "SEQ": "asap7sc7p5t_SEQ_SLVT_%s_nldm_220123.lib"}
_cache = {}


def cell(corner, kind, name):
    key = (corner, kind, name)
    if key not in _cache:
        text = lib.read(os.path.join(lib.LIB, FILES[kind] % corner))
        full = name + "_ASAP7_75t_SL"
        body = lib.cells(text, [full])[full]
        caps = lib.pin_caps(body)
        _cache[key] = (body, caps)
    return _cache[key]


def pin_cap(corner, name):
    kind = "SEQ" if name.startswith(("ICG", "SDFH")) else "INVBUF"
    body, caps = cell(corner, kind, name)
    return caps.get("A", caps.get("CLK"))


def run(corner, r_per_um, c_per_um, slew=16.0):
    rows = []
    for label, name, kind, a, y, branches, length, wire, per_branch, load_name in STAGES:
        body, caps = cell(corner, kind, name)
        tables = lib.arc_tables(body, y, "CLK" if kind == "SEQ" else a)
        load_pin = pin_cap(corner, load_name)
        total = wire * c_per_um + branches * per_branch * load_pin
        delay = lib.lookup(tables["cell_rise"], slew, total)
        out = lib.lookup(tables["rise_transition"], slew, total)
        branch_wire = length * c_per_um
        elmore = r_per_um * length * (branch_wire / 2 + per_branch * load_pin) * 1e-3
        rows.append((label, name, delay, elmore, total))
        slew = math.hypot(out, 2.2 * elmore)
    return rows


if __name__ == "__main__":
    for layer, (r, c) in LAYERS.items():
        print(layer)
        results = {corner: run(corner, r, c) for corner in ("SS", "FF")}
        total = {"SS": 0.0, "FF": 0.0}
        for index, stage in enumerate(STAGES):
            parts = []
            for corner in ("SS", "FF"):
                label, name, delay, elmore, load = results[corner][index]
                total[corner] += delay + elmore
                parts.append("%s %5.1f + %4.1f = %5.1f" % (corner, delay, elmore, delay + elmore))
            print("  %-58s %-8s load %5.1f fF  %s" % (stage[0], stage[1], results["SS"][index][4], "   ".join(parts)))
        for corner in ("SS", "FF"):
            print("  %s total %.1f ps, with the 5%% late derate %.1f ps" % (corner, total[corner], total[corner] * 1.05))


def variant_totals():
    """Totals of two changes that the budget points to, at SS on M6/M7: the clock port at the middle of the
    south edge (one 72 um trunk stage instead of two 115 um ones), and wires five times the minimum width
    (0.160 um, an odd multiple, in the layers' width tables) on the trunk and the root's level, at 2.44
    ohm/um and an assumed 0.30 fF/um."""
    global STAGES
    saved = list(STAGES)
    results = {}
    for corner in ("SS", "FF"):
        STAGES = [("trunk (port at the middle of the south edge, 72 um)", "BUFx16f", "INVBUF", "A", "Y", 1, 72.0, 72.0, 1, "BUFx24")] + saved[2:]
        middle = sum(d + e for _, _, d, e, _ in run(corner, 12.2, 0.196))
        STAGES = saved
        base = run(corner, 12.2, 0.196)
        wide = run(corner, 2.44, 0.30)
        mixed = sum(d + e for _, _, d, e, _ in wide[:3]) + sum(d + e for _, _, d, e, _ in base[3:])
        results[corner] = (middle, mixed)
    return results


if __name__ == "__main__":
    for corner, (middle, mixed) in variant_totals().items():
        print("%s: port at the middle of the south edge %.1f ps (%.1f derated); wide trunk and root level %.1f ps (%.1f derated)" % (
            corner, middle, middle * 1.05, mixed, mixed * 1.05))
