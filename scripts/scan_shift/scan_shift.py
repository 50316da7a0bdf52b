#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of the lane and chip
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[2]
HERE    = Path(__file__).resolve().parent
RESULTS = ROOT / "build" / "flow"
STAGES  = ["6_final", "5_route", "4_cts", "3_place"]

LEVELS = {
    "lane":   RESULTS / "lane" / "results" / "ihp-sg13g2" / "gomera_lane" / "base",
    "gomera": RESULTS / "gomera" / "results" / "ihp-sg13g2" / "gomera" / "base",
}

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s", re.MULTILINE)

# Liberty views of each timed corner. The fast corner takes the early end of
# every delay and the slow corner the late end.
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C", "slow", max),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C", "fast", min),
}
SDC = {"lane": ROOT / "constraints" / "gomera_lane.sdc", "gomera": ROOT / "constraints" / "gomera.sdc"}

# Sign-off's extraction of each level, one SPEF per corner
SIGNOFF = ROOT / "build" / "signoff"


def signoff_spef(level, corner):
    return SIGNOFF / {"lane": "gomera_lane"}.get(level, level) / "parasitics" / (CORNERS[corner][0].replace("sg13g2_stdcell_", "") + ".spef")


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, env=env)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed, see {log}")


def kit_models(work, delayed_outputs=True):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    ref = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = ref / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    sram = ref / "sg13g2_sram" / "verilog"
    files = [cells, ref / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             ref / "sg13g2_io" / "verilog" / "sg13g2_io.v",
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [sram / f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.v" for width in (32, 48, 64)]
    for path in files:
        if not path.is_file():
            raise CheckError(f"kit model {path} not found")
    if not delayed_outputs:
        return files

    # The kit's models have zero delay, so Icarus lets a flop behind more clock
    # buffers capture its neighbour's new value. A copy with 1 ns on every Q
    # output keeps each shift to one flop.
    delayed = work / "sg13g2_stdcell_qdelay.v"
    text = re.sub(r"^(\s*)(buf|not) \((Q|Q_N),", r"\1\2 #1 (\3,", cells.read_text(), flags=re.MULTILINE)
    delayed.write_text(text)
    return [delayed] + files[1:]


def latest_database(level, stages=STAGES):
    for stage in stages:
        database = LEVELS[level] / f"{stage}.odb"
        if database.is_file():
            return stage, database
    raise CheckError(f"{level}: no placed database in {LEVELS[level]}")


def write_netlist(level, work, stages=STAGES):
    stage, database = latest_database(level, stages)
    netlist = work / f"{level}_{stage}.v"
    env = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "write_netlist.tcl")],
        work / f"{level}_netlist.log", 600, env)
    if not netlist.is_file():
        raise CheckError(f"{level}: openroad wrote no netlist")
    print(f"{level}: stage {stage} ({database})")
    return netlist


# ============================================================================
# Timing
# ============================================================================

def write_sdf(level, corner, spef, work):
    pdk = Path(os.environ.get("PDK_ROOT", ""))
    flow = Path(os.environ.get("FLOW_HOME", ""))
    cells, pads, sram, lane_view, _pick = CORNERS[corner]
    libraries = [flow / "platforms" / "ihp-sg13g2" / "lib" / f"{cells}.lib",
                 pdk / "ihp-sg13g2" / "libs.ref" / "sg13g2_io" / "lib" / f"{pads}.lib"]
    libraries += [pdk / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" /
                  f"RM_IHPSG13_1P_256x{width}_c2_bm_bist_{sram}.lib" for width in (32, 48, 64)]
    if level == "gomera":
        libraries.append(LEVELS["lane"] / f"gomera_lane_{lane_view}.lib")
    _stage, database = latest_database(level, ["6_final"])
    for path in libraries + [spef, SDC[level]]:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    sdf = work / f"{level}_{corner}_openroad.sdf"
    env = dict(os.environ, SDF_LIBERTY=" ".join(map(str, libraries)), SDF_ODB=str(database),
               SDF_SDC=str(SDC[level]), SDF_SPEF=str(spef), SDF_OUT=str(sdf))
    log = work / f"{level}_{corner}_sdf.log"
    run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "write_sdf.tcl")], log, 1800, env)
    unannotated = re.search(r"Found (\d+) unannotated drivers", log.read_text())
    if not sdf.is_file() or not unannotated:
        raise CheckError(f"{level}: openroad wrote no SDF or no annotation report, see {log}")
    print(f"{level}: {corner} SDF from {database.name} and {spef}, "
          f"{unannotated.group(1)} drivers without parasitics")
    return sdf


# Icarus splits SDF paths at every dot, escaped or not, so escaped names are
# rewritten to plain ones in the netlist and the SDF alike.
def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group()):02x}", name)


def plain_netlist(netlist):
    text = netlist.read_text()
    escaped = set(re.findall(r"\\(\S+)", text))
    names = set(re.findall(r"[A-Za-z_][\w$]*", re.sub(r"\\\S+", " ", text)))
    renamed = {plain_name(name) for name in escaped}
    if len(renamed) != len(escaped) or renamed & names:
        raise CheckError(f"{netlist}: plain names collide")
    plain = netlist.with_name(netlist.stem + "_plain.v")
    plain.write_text(re.sub(r"\\(\S+)", lambda match: plain_name(match.group(1)), text))
    return plain


# Icarus 13 puts the wires from one driver into bit-selected input ports of
# more than one instance all on one of those ports, one after another, and
# reports a later wire into that port as "Could not find intermodpath".
# The lane's vector ports are therefore split into scalar ports named like
# the plain bits (state_write_data[10] becomes state_write_data_5b10_5d), in
# the lane's netlist, in the lane instances of the chip and in both SDFs.
PORT_VECTOR = re.compile(r"^([ \t]*)(input|output|inout)[ \t]+\[(\d+):(\d+)\][ \t]+(\w+)[ \t]*;", re.MULTILINE)
CONNECTION  = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


def port_bits(text):
    bits = {}
    for _indent, _direction, msb, lsb, name in PORT_VECTOR.findall(text):
        msb, lsb = int(msb), int(lsb)
        step = -1 if msb >= lsb else 1
        bits[name] = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return bits


def scalar_ports(lane, chip=None):
    text = lane.read_text()
    bits = port_bits(text)
    scalars = {plain_name(bit) for names in bits.values() for bit in names}
    if scalars & set(re.findall(r"[A-Za-z_][\w$]*", text)):
        raise CheckError(f"{lane}: scalar port names collide")

    def split(name):
        return ",\n    ".join(map(plain_name, bits.get(name, [name])))

    head, body = text.split(");", 1)
    head = re.sub(r"\b\w+\b", lambda match: split(match.group(0)), head)
    body = PORT_VECTOR.sub(lambda match: f"{match.group(1)}{match.group(2)} {split(match.group(5))};", body)
    body = re.sub(r"\b(\w+)\[\d+\]", lambda match: plain_name(match.group(0)) if match.group(1) in bits else match.group(0), body)
    whole = [name for name in bits if re.search(rf"\b{name}\b", body)]
    if whole:
        raise CheckError(f"{lane}: port {whole[0]} is used as a whole vector")
    lane.write_text(head + ");" + body)
    if chip:
        chip.write_text(scalar_connections(chip, bits))
    return bits


def scalar_connections(chip, bits):
    text = chip.read_text()
    vectors = {name for _kind, name in re.findall(r"^\s*(wire|input|output|inout)\s+\[\d+:\d+\]\s+(\w+)", text, re.MULTILINE)}

    def connection(match):
        name, value = match.groups()
        if name not in bits:
            return match.group(0)
        items = [item.strip() for item in value.strip("{}").split(",")]
        if len(items) != len(bits[name]) or any(item in vectors or not item for item in items):
            raise CheckError(f"{chip}: lane port {name} is not connected bit by bit: {value[:60]}")
        return ",\n    ".join(f".{plain_name(bit)}({item})" for bit, item in zip(bits[name], items))

    def instance(match):
        return CONNECTION.sub(connection, match.group(0))

    text, count = re.subn(r"^\s*gomera_lane\s+\w+\s*\(.*?\);", instance, text, flags=re.MULTILINE | re.DOTALL)
    if count == 0:
        raise CheckError(f"{chip}: no lane instance")
    return text


SDF_ESCAPED = re.compile(r"(?:[A-Za-z0-9_$]|\\.)*\\.(?:[A-Za-z0-9_$]|\\.)*")
SDF_TRIPLE  = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


# Rewrites an SDF for Icarus: plain names, one value of each triple (early
# or late), and no COND, which Icarus cannot parse. The conditional arcs of
# a pin pair are merged into one with the extreme value.
#
# Icarus ignores timing checks, and it makes the delayed data and clock nets
# of the kit's flop models (the last arguments of $setuphold and $recrem)
# plain copies of the pins. A flop model therefore samples its data pin at
# the clock edge, as if every hold time were zero, although the kit's hold
# times on D, SCD, SCE and the clock gates' GATE are all negative (down to
# -0.2 ns at the fast corner): the cell ignores a change that comes up to
# that long before the edge, and static timing counts on it. A simulator that
# supports negative timing checks delays the data net by the negative hold
# time instead. The rewrite does the same: each negative hold or removal limit
# of a pin, the one nearer zero of its triple, is added to the wire delay
# into that pin, the rising limit to the rising delay and the falling one to
# the falling delay. A data change is then taken by the edge exactly when it
# comes before the edge by more than the hold limit, and a real hold miss
# still shifts a wrong bit. The timing checks themselves are then dropped,
# with the operating conditions of the header.
#
# The SRAM and lane entries of the chip's SDF are dropped. Their models have
# no specify block, and Icarus stops reading the whole SDF at the first SRAM
# entry (bit-selected IOPATH pins). The wires to and from the lanes' pins are
# kept, since Icarus annotates a wire at a scalar port of a module. In the
# chip, the lane's own wires from every port are kept as well. The lane's
# bench drives only its shift ports (clk to its root buffers, 0.09 ns at the
# fast corner, scan_in, scan_out, scan_en, rst_n) and leaves the others open,
# where Icarus finds no net for their wires, so there only those are kept. Wires
# to the SRAMs and to cells without an entry (bond pads, antenna diodes) are
# dropped, and so are the chip's wires from its ports to the pads, which have
# no length.
UNTIMED = re.compile(r"^RM_IHPSG13_")
SHIFT_PORTS = {"lane": {"clk", "rst_n", "scan_en", "scan_in", "scan_out"}, "gomera": set()}
LANE    = re.compile(r"^gomera_lane$")
LIMIT   = re.compile(r"\((HOLD|REMOVAL|SETUPHOLD|RECREM)\s+\((posedge|negedge)\s+([^()\s]+)\)\s+"
                     r"\((?:posedge|negedge)\s+[^()\s]+\)\s+(.*)\)$")


def hold_lags(text):
    """Negative hold and removal limits by instance pin: {"inst/pin": [rise, fall]} in ns, positive."""
    lags = {}
    instance = None
    for line in text.splitlines():
        stripped = line.strip()
        found = re.match(r"\(INSTANCE\s*([^)]*)\)", stripped)
        if found:
            instance = found.group(1).strip()
            continue
        found = LIMIT.match(stripped)
        if not found:
            continue
        kind, edge, pin, values = found.groups()
        groups = re.findall(r"\(([^()]*)\)", values)
        group = groups[-1] if kind in ("SETUPHOLD", "RECREM") else groups[0]
        numbers = [float(text) for text in group.split(":") if text]
        if not numbers or max(numbers) >= 0:
            continue
        key = f"{instance}/{pin}" if instance else pin
        lag = lags.setdefault(key, [None, None])
        index = 0 if edge == "posedge" else 1
        lag[index] = -max(numbers) if lag[index] is None else min(lag[index], -max(numbers))
    return {key: [value or 0.0 for value in lag] for key, lag in lags.items()}


def plain_sdf(sdf, corner, plain, level, every_port=False):
    pick = CORNERS[corner][4]
    dropped = 0
    largest = 0.0
    lines = []
    arcs = {}
    conditional = False
    check_depth = 0

    def value(match):
        numbers = [float(text) for text in match.groups() if text]
        return f"({pick(numbers):.4f})" if numbers else "()"

    text = SDF_ESCAPED.sub(lambda match: plain_name(re.sub(r"\\(.)", r"\1", match.group(0))), sdf.read_text())
    cells = re.findall(r'\(CELLTYPE "([^"]+)"\)\s*\(INSTANCE ([^)]*)\)', text)
    untimed = {instance.strip() for kind, instance in cells if instance.strip() and (UNTIMED.match(kind) or LANE.match(kind))}
    lanes = {instance.strip() for kind, instance in cells if instance.strip() and LANE.match(kind)}
    timed = {instance.strip() for kind, instance in cells} - untimed

    # The lane's limits in the chip's SDF come from its timing model, and the
    # flops inside each simulated lane already take their own, so only the
    # limits of timed kit cells are added.
    lags = {pin: lag for pin, lag in hold_lags(text).items() if pin.rsplit("/", 1)[0] in timed}
    lagged = set()

    def scalar_pin(end):
        instance, _, pin = end.rpartition("/")
        if instance in lanes or not instance and level == "lane":
            return f"{instance}/{plain_name(pin)}" if instance else plain_name(pin)
        return end

    kept = []
    block = []
    depth = 0
    for line in text.splitlines():
        if not block and line.strip() != "(CELL":
            kept.append(line)
            continue
        block.append(line)
        depth += line.count("(") - line.count(")")
        if depth == 0:
            instance = re.search(r"\(INSTANCE ([^)]*)\)", "\n".join(block[:4]))
            if not (instance and instance.group(1).strip() in untimed):
                kept.extend(block)
            block = []

    for line in kept:
        stripped = line.strip()
        if check_depth or stripped.startswith("(TIMINGCHECK"):
            check_depth += line.count("(") - line.count(")")
            continue
        if re.match(r"\((VOLTAGE|PROCESS|TEMPERATURE)\b", stripped):
            continue
        if stripped.startswith("(INTERCONNECT"):
            source, sink = map(scalar_pin, stripped.split()[1:3])
            ends = [end.rsplit("/", 1)[0] for end in (source, sink) if "/" in end]
            ports = {end for end in (source, sink) if "/" not in end}
            if not ends or not set(ends) <= timed | lanes or not (every_port or ports <= SHIFT_PORTS[level]):
                dropped += 1
                largest = max([largest] + [float(text) for text in re.findall(r"-?\d+\.\d+", stripped)])
                continue
            groups = re.findall(r"\(([^()]*)\)", stripped.split(None, 3)[3])
            delays = [pick([float(text) for text in group.split(":") if text] or [0.0]) for group in groups]
            if len(delays) == 1:
                delays = delays * 2
            if sink in lags:
                delays = [delay + lag for delay, lag in zip(delays, lags[sink])]
                lagged.add(sink)
            if "[" in source + sink:
                raise CheckError(f"{sdf}: wire at a bit-selected pin, {source} to {sink}")
            indent = line[:len(line) - len(line.lstrip())]
            lines.append(f"{indent}(INTERCONNECT {source} {sink} " + " ".join(f"({delay:.4f})" for delay in delays[:2]) + ")")
            continue
        if stripped.startswith("(COND"):
            conditional = True
            continue
        if stripped.startswith("(IOPATH"):
            if conditional:
                stripped = stripped[:-1]
                conditional = False

            # The kit's bidirectional pad model has no path from its enable,
            # which is held by test_mode while the chains shift
            if stripped.startswith("(IOPATH c2p_en pad "):
                dropped += 1
                continue
            head, values = re.match(r"(\(IOPATH\s+(?:\([^)]*\)|\S+)\s+\S+)\s+(.*)\)$", stripped).groups()
            groups = re.findall(r"\(([^()]*)\)", values)
            merged = arcs.setdefault(head, [None] * len(groups))
            for index, group in enumerate(groups):
                numbers = [float(text) for text in group.split(":") if text]
                if numbers and index < len(merged):
                    merged[index] = pick(numbers + ([merged[index]] if merged[index] is not None else []))
            continue
        if arcs and stripped == ")":
            for head, merged in arcs.items():
                values = " ".join("()" if number is None else f"({number:.4f})" for number in merged)
                lines.append(f"    {head} {values})")
            arcs = {}
        lines.append(SDF_TRIPLE.sub(value, line))
    plain.write_text("\n".join(lines) + "\n")

    # A lagged pin without a wire of its own (driven by a tie, an SRAM or a
    # port wire of zero length) keeps the zero hold of the model.
    unlagged = sorted(set(lags) - lagged)
    return dropped, largest, len(lagged), unlagged


# Cuts the scan input of the flop in the middle of the netlist, as a bad input
# that the check must fail on.
def cut_scan_net(netlist):
    text = netlist.read_text()
    pins = [match.start() for match in re.finditer(r"\.SCD\([^)]*\)", text)]
    if not pins:
        raise CheckError(f"{netlist}: no SCD pin to cut")
    middle = pins[len(pins) // 2]
    end = text.index(")", middle) + 1
    print(f"{netlist.name}: cut {text[middle:end]}")
    cut = netlist.with_name(netlist.stem + "_cut.v")
    cut.write_text(text[:middle] + ".SCD()" + text[end:])
    return cut


# Delays the clock of the scan flop in the middle of the netlist in a copy of
# the level's plain SDF, as a hold miss on the hop into it that the check must
# fail on: the flop then takes its driver's new value in the same edge.
def late_clock(sdf, netlist, delay):
    flops = re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\(", netlist.read_text(), re.MULTILINE)
    if not flops:
        raise CheckError(f"{netlist}: no scan flop to delay")
    flop = flops[len(flops) // 2]
    text = sdf.read_text()
    wire = re.compile(rf"^(\s*\(INTERCONNECT \S+ {re.escape(flop)}/CLK )\(([-\d.]+)\) \(([-\d.]+)\)\)$", re.MULTILINE)
    if len(wire.findall(text)) != 1:
        raise CheckError(f"{sdf}: no single clock wire into {flop}")
    late = sdf.with_name(sdf.stem + "_late.sdf")
    late.write_text(wire.sub(lambda match: f"{match.group(1)}({float(match.group(2)) + delay:.4f}) "
                                           f"({float(match.group(3)) + delay:.4f}))", text))
    print(f"{sdf.name}: clock of {flop} {delay:.3f} ns late")
    return late


def count_flops(netlist):
    return len(SCAN_FLOP.findall(netlist.read_text()))


# Chains 0 to 2 hold a lane and a share of the top flops, chain 3 the rest,
# by the balance rule of the chip's stitch script.
def chip_lengths(lane_flops, top_flops):
    share = int((3 * lane_flops + top_flops) / 4.0 - lane_flops + 0.5)
    share = max(0, min(top_flops // 3, share))
    return [lane_flops + share] * 3 + [top_flops - 3 * share]


def simulate(level, netlists, lengths, models, work, seed, corner=None, sdfs=None):
    name = f"{level}_{corner}" if corner else level
    binary = work / f"{name}.vvp"
    defines = ["-DCHIP"] if level == "gomera" else []
    if corner:
        defines += ["-gspecify", "-ginterconnect", "-DTIMED"]
        defines += [f'-D{key.upper()}_SDF="{path}"' for key, path in sdfs.items()]
    run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "scan_shift_tb", "-o", str(binary),
         str(HERE / "scan_shift_tb.v"), *map(str, netlists), *map(str, models)],
        work / f"{name}_compile.log", 1200)
    log = work / f"{name}_sim.log"
    arguments = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]

    # A timed chip run takes about 20 times as long as one at zero delay, so
    # it compares 512 pattern bits instead of a whole chain length and is
    # given four hours.
    if corner:
        arguments.append("+compare=512")
    with open(log, "w") as handle:
        subprocess.run(["vvp", "-n", str(binary), f"+seed={seed}", *arguments],
                       stdout=handle, stderr=subprocess.STDOUT, timeout=14400 if corner else 3600)
    text = log.read_text()
    lines = [line for line in text.splitlines() if line.startswith("SCAN")]
    for line in lines or text.splitlines()[-5:]:
        print(f"{name}: {line}")
    annotation = [line for line in text.splitlines()
                  if "SDF ERROR" in line or "SDF WARNING" in line or line.startswith("Error:")]
    if annotation:
        print(f"{name}: {len(annotation)} SDF messages, the first: {annotation[0]}")
        return False
    return "SCAN PASS" in text.splitlines()


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    # Newer Python checks a list default against the choices as one value,
    # so the default is filled in after parsing.
    parser.add_argument("levels", nargs="*", help="lane, gomera or both (the default)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-scan-net", action="store_true",
                        help="cut one scan net in a scratch copy of each netlist")
    parser.add_argument("--late-clock", type=float, default=0.0, metavar="NS",
                        help="with --timed, delay the clock of the middle scan flop of the level by NS in a copy of its SDF")
    parser.add_argument("--timed", action="append", default=[], choices=sorted(CORNERS),
                        help="shift with an SDF of the final databases at this corner, in place of zero delay")
    parser.add_argument("--gomera-spef", help="the chip's SPEF for every corner, in place of sign-off's of each corner")
    parser.add_argument("--lane-spef", help="the lane's SPEF for every corner, in place of sign-off's of each corner")
    options = parser.parse_args()
    if not options.levels:
        options.levels = ["lane", "gomera"]
    for level in options.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}, choose from {', '.join(sorted(LEVELS))}")

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failed = False
    stages = ["6_final"] if options.timed else STAGES
    spefs = {"gomera": options.gomera_spef, "lane": options.lane_spef}
    try:
        models = kit_models(work, delayed_outputs=not options.timed)
        lane = write_netlist("lane", work, stages)
        lane_flops = count_flops(lane)
        if lane_flops == 0:
            raise CheckError(f"{lane}: no scan flops")
        for level in options.levels:
            if level == "lane":
                netlists = [lane]
                lengths = [lane_flops]
                print(f"lane: {lane_flops} scan flops")
            else:
                chip = write_netlist("gomera", work, stages)
                top_flops = count_flops(chip)
                lengths = chip_lengths(lane_flops, top_flops)
                netlists = [chip, lane]
                print(f"gomera: {top_flops} top scan flops, 3 x {lane_flops} in the lanes, "
                      f"chains {' '.join(map(str, lengths))}")
            if options.cut_scan_net:
                netlists[0] = cut_scan_net(netlists[0])
            if not options.timed:
                level_start = time.time()
                passed = simulate(level, netlists, lengths, models, work, options.seed)
                print(f"{level}: {'PASS' if passed else 'FAIL'} in {time.time() - level_start:.0f} s")
                failed |= not passed
                continue

            plain = [plain_netlist(netlist) for netlist in netlists]
            scalar_ports(plain[-1], plain[0] if level == "gomera" else None)
            for corner in options.timed:
                level_start = time.time()
                sdfs = {}
                for part in ["lane"] + (["gomera"] if level == "gomera" else []):
                    spef = Path(spefs[part]) if spefs[part] else signoff_spef(part, corner)
                    sdf = write_sdf(part, corner, spef, work)
                    sdfs[part] = work / f"{part}_{corner}.sdf"
                    dropped, largest, lagged, unlagged = plain_sdf(sdf, corner, sdfs[part], part, every_port=part != level)
                    print(f"{part}: {corner} SDF, {dropped} pad enable arcs and wires to ports, SRAMs and bond pads dropped, "
                          f"the largest {largest:.4f} ns; negative hold limits on the wires into {lagged} pins, "
                          f"{len(unlagged)} pins without a wire{': ' + ' '.join(unlagged[:5]) if unlagged else ''}")
                if options.late_clock:
                    sdfs[level] = late_clock(sdfs[level], plain[0], options.late_clock)
                passed = simulate(level, plain, lengths, models, work, options.seed, corner, sdfs)
                print(f"{level}_{corner}: {'PASS' if passed else 'FAIL'} in {time.time() - level_start:.0f} s")
                failed |= not passed
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    print(f"scan_shift: {'FAIL' if failed else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
