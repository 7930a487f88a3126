"""Delay of a repeated clock line: equal buffers every L um on one wire, from the Liberty tables."""
import math, os, sys
import lib

def tables(vt, corner, size):
    suffix = {"SLVT": "SL", "LVT": "L"}[vt]
    text = lib.read(os.path.join(lib.LIB, "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (vt, corner)))
    name = "BUFx%s_ASAP7_75t_%s" % (size, suffix)
    body = lib.cells(text, [name])[name]
    return lib.arc_tables(body, "Y", "A"), lib.pin_caps(body)["A"]

def stage(table, slew, cap_wire, r_wire, cap_load):
    """Buffer plus wire: delay to the far end and slew there (Elmore, lumped load at the end)."""
    load = cap_wire + cap_load
    cell = lib.lookup(table["cell_rise"], slew, load)
    out = lib.lookup(table["rise_transition"], slew, load)
    elmore = r_wire * (cap_wire / 2 + cap_load) * 1e-3  # ohm * fF = fs -> ps
    return cell + elmore, math.hypot(out, 2.2 * elmore)

def line(vt, corner, size, length, step, r_per_um, c_per_um, slew=20.0):
    table, cin = tables(vt, corner, size)
    total, count, left = 0.0, 0, length
    while left > 1e-6:
        segment = min(step, left)
        delay, slew = stage(table, slew, segment * c_per_um, segment * r_per_um, cin)
        total += delay
        count += 1
        left -= segment
    return total, slew, count

if __name__ == "__main__":
    for corner in ("SS", "FF"):
        for vt in ("SLVT", "LVT"):
            for size in ("24", "16f", "12f"):
                for layer, r, c in (("M6/M7 routed", 12.2, 0.196), ("M5 estimate", 19.3, 0.172)):
                    best = min((line(vt, corner, size, 500, step, r, c)[0], step) for step in range(40, 260, 10))
                    delay, slew, count = line(vt, corner, size, 500, best[1], r, c)
                    print("%s %-4s BUFx%-3s %-13s best step %3d um: %.1f ps per 500 um, %.3f ps/um, slew %.1f, %d stages" % (
                        corner, vt, size, layer, best[1], delay, delay / 500, slew, count))
