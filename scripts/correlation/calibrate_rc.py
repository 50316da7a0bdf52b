#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# calibrate_rc.py  Layer RC fitted to a routed extraction
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = LAYERS[1:]


def fail(message):
    print(f"calibrate_rc: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Routed lengths from the DEF
# ============================================================================

def read_def(path):
    units = None
    nets = {}
    in_nets = False
    name = None
    point = None
    layer = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": 0, "pins": stripped.count("( "), "routed": False}
                point = None
                continue
            if name is None:
                continue
            match = re.match(r"^(\+ ROUTED|NEW|\+ FIXED|\+ COVER)\s+(\S+)\s+(.*)$", stripped)
            if match:
                layer = match.group(2)
                rest = match.group(3)
                point = None
                nets[name]["routed"] = True
            else:
                if stripped.startswith("( ") and not nets[name]["routed"]:
                    nets[name]["pins"] += stripped.count("( ")
                continue
            if "RECT" in rest:
                continue
            if re.search(r"\)\s+(Via|TopVia)\S*\s*$", rest):
                nets[name]["vias"] += 1
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", rest):
                if point is None:
                    point = (float(x), float(y))
                    continue
                nx = point[0] if x == "*" else float(x)
                ny = point[1] if y == "*" else float(y)
                if layer in nets[name]["length"]:
                    nets[name]["length"][layer] += (abs(nx - point[0]) + abs(ny - point[1])) / units
                point = (nx, ny)
    if units is None or not nets:
        fail(f"no units or nets in {path}")
    return nets


# ============================================================================
# Global-route lengths from the guides
# ============================================================================

# The flow's estimate runs from gcell centre to gcell centre, so a guide box
# n gcells long counts n - 1 gcells of wire.
def read_guides(path, units):
    nets = {}
    name = None
    boxes = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0].replace("\\", "")
                boxes = []
            elif fields == [")"] and name is not None:
                gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
                length = dict.fromkeys(LAYERS, 0.0)
                for x0, y0, x1, y1, layer in boxes:
                    if layer in length:
                        length[layer] += (max(x1 - x0, y1 - y0) - gcell) / units
                nets[name] = length
                name = None
            elif len(fields) == 5:
                boxes.append((*map(float, fields[:4]), fields[4]))
    if not nets:
        fail(f"no guides in {path}")
    return nets


# ============================================================================
# Net totals from the SPEF
# ============================================================================

def read_spef(path):
    names = {}
    totals = {}
    resistance = {}
    c_unit = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value.replace("\\", "")
            elif line.startswith("*D_NET"):
                section = "net"
                _, key, total = line.split()[:3]
                current = names.get(key, key)
                totals[current] = float(total) * c_unit
                resistance[current] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[current] += float(fields[3])
    if c_unit is None or not totals:
        fail(f"no C_UNIT or nets in {path}")
    return totals, resistance


# ============================================================================
# Fit
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file", help="typical-corner SPEF")
    parser.add_argument("--via-ohms", type=float, default=20.0)
    parser.add_argument("--min-nets", type=int, default=500)
    parser.add_argument("--run", required=True, help="run whose database and SPEF are read, named in the output")
    parser.add_argument("--output", help="Tcl file of set_layer_rc lines to write")
    parser.add_argument("--guides", help="route.guide of the same run; capacitance is then fitted to guide lengths")
    args = parser.parse_args()

    nets = read_def(args.def_file)
    totals, resistance = read_spef(args.spef_file)
    guides = None
    if args.guides:
        units = None
        with open(args.def_file) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                    break
        guides = read_guides(args.guides, units)

    rows = []
    caps = []
    two_pin_rows = []
    via_count = 0
    two_pin_res = []
    for name, net in nets.items():
        if not net["routed"] or name not in totals:
            continue
        lengths = [net["length"][layer] for layer in SIGNAL_LAYERS]
        if sum(lengths) < 5.0:
            continue
        if guides is not None:
            if name not in guides:
                continue
            lengths = [guides[name][layer] for layer in SIGNAL_LAYERS]
        rows.append(lengths)
        via_count += net["vias"]
        caps.append(totals[name])
        if net["pins"] == 2:
            two_pin_rows.append(lengths)
            two_pin_res.append(resistance[name] - args.via_ohms * net["vias"])
    if len(rows) < args.min_nets:
        fail(f"only {len(rows)} routed nets matched the SPEF")

    lengths = np.array(rows)
    used = [i for i, layer in enumerate(SIGNAL_LAYERS) if lengths[:, i].sum() > 1000.0]
    cap_fit, *_ = np.linalg.lstsq(lengths[:, used], np.array(caps), rcond=None)
    predicted = lengths[:, used] @ cap_fit
    error = np.abs(predicted - np.array(caps)) / np.maximum(np.array(caps), 1e-18)

    res_lengths = np.array(two_pin_rows)
    res_fit, *_ = np.linalg.lstsq(res_lengths[:, used], np.array(two_pin_res), rcond=None)

    print(f"calibrate_rc: {len(rows)} nets, {len(two_pin_rows)} two-pin nets, median cap error {100 * np.median(error):.1f}%")
    for index, column in enumerate(used):
        layer = SIGNAL_LAYERS[column]
        total = lengths[:, column].sum()
        # pF/um and kOhm/um, as set_layer_rc takes them
        print(f"calibrate_rc: {layer:10s} {total:12.0f} um  C {cap_fit[index]:.5e} pF/um  R {res_fit[index] / 1000.0:.5e} kohm/um")
    if np.any(cap_fit <= 0):
        fail("a fitted capacitance is not positive")

    # Layers with too little wire for a fit keep the LEF's sheet values
    fitted = {SIGNAL_LAYERS[column]: (cap_fit[index], res_fit[index] / 1000.0) for index, column in enumerate(used)}
    for layer, (cap, res) in list(fitted.items()):
        if lengths[:, SIGNAL_LAYERS.index(layer)].sum() < 50000.0 or res <= 0:
            del fitted[layer]
    share = lengths.sum(axis=0)
    signal_cap = sum(fitted[layer][0] * share[SIGNAL_LAYERS.index(layer)] for layer in fitted) / sum(share[SIGNAL_LAYERS.index(layer)] for layer in fitted)
    signal_res = sum(fitted[layer][1] * share[SIGNAL_LAYERS.index(layer)] for layer in fitted) / sum(share[SIGNAL_LAYERS.index(layer)] for layer in fitted)
    via_res = via_count * args.via_ohms / 1000.0 / share.sum()
    print(f"calibrate_rc: placement wire C {signal_cap:.5e} pF/um, R {signal_res:.5e} + {via_res:.5e} (cuts) kohm/um")

    if args.output:
        with open(args.output, "w") as out:
            out.write("# " + "-" * 76 + "\n")
            out.write(f"# {args.output.split('/')[-1]:s}  Layer RC fitted to the extraction of run {args.run}\n")
            out.write("# " + "-" * 76 + "\n\n")
            out.write(f"# Generated by scripts/correlation/calibrate_rc.py from the routed DEF and the\n")
            out.write(f"# typical-corner SPEF of run {args.run}; {len(rows)} nets, median cap error\n")
            out.write(f"# {100 * np.median(error):.1f}%. Regenerate rather than edit.\n\n")
            out.write("set fitted_layers {\n")
            for layer in SIGNAL_LAYERS:
                if layer in fitted:
                    cap, res = fitted[layer]
                    out.write(f"  {layer:10s} {res:.5e} {cap:.5e}\n")
            out.write("}\n")
            out.write(f"set fitted_wire {{{signal_res + via_res:.5e} {signal_cap:.5e}}}\n")
    print("calibrate_rc: PASS")


if __name__ == "__main__":
    main()
