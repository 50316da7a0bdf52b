#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_hold_case.py  Hold cases of the timed scan shift's SDF rewrite
# ----------------------------------------------------------------------------
# Shifts the three flops of scan_hold_case.v on an SDF written here in
# OpenSTA's layout, with the kit's kind of negative hold limits on SCD
# (-0.15 ns rising, -0.14 ns falling) and the middle flop's clock made late
# through the buffer skew. Its scan input changes 0.17 ns after the clock at
# clk (0.01 wire, 0.15 clock to Q, 0.01 wire), and its own clock comes
# skew + 0.02 ns after clk, so static timing meets hold while
# skew <= 0.29 ns. The rewrite must shift correctly at 0.25 ns and fail at
# 0.35 ns. Without the hold limits (the rewrite up to commit 4c3bd59) the
# case at 0.25 ns fails: the flop model then holds for no time at all.

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))
import scan_shift  # noqa: E402

WIRE = "   (INTERCONNECT {} {} (0.0100::0.0100) (0.0100::0.0100))"
FLOP = """ (CELL
  (CELLTYPE "sg13g2_sdfrbpq_1")
  (INSTANCE {})
  (DELAY
   (ABSOLUTE
    (IOPATH CLK Q (0.1500::0.1500) (0.1500::0.1500))
    (COND SCE == 1'b1
     (IOPATH CLK Q (0.1500::0.1500) (0.1500::0.1500)))
   )
  )
  (TIMINGCHECK
    (SETUP (posedge SCD) (posedge CLK) (0.1800::0.1800))
    (SETUP (negedge SCD) (posedge CLK) (0.1800::0.1800))
    (HOLD (posedge SCD) (posedge CLK) (-0.1500::-0.1500))
    (HOLD (negedge SCD) (posedge CLK) (-0.1400::-0.1400))
    (WIDTH (posedge CLK) (0.1000::0.1000))
  )
 )"""


def write_sdf(path, skew):
    wires = [("clk", "f0/CLK"), ("clk", "skew/A"), ("clk", "f2/CLK"), ("skew/X", "f1/CLK"),
             ("scan_in", "f0/SCD"), ("f0/Q", "f1/SCD"), ("f1/Q", "f2/SCD"), ("f2/Q", "scan_out")]
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "gomera_lane")', " (DIVIDER /)", " (TIMESCALE 1ns)",
             " (CELL", '  (CELLTYPE "gomera_lane")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    lines += [WIRE.format(*wire) for wire in wires]
    lines += ["   )", "  )", " )", " (CELL", '  (CELLTYPE "sg13g2_buf_1")', "  (INSTANCE skew)", "  (DELAY",
              "   (ABSOLUTE", f"    (IOPATH A X ({skew:.4f}::{skew:.4f}) ({skew:.4f}::{skew:.4f}))", "   )", "  )", " )"]
    lines += [FLOP.format(flop) for flop in ("f0", "f1", "f2")]
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_hold_case"))
    options = parser.parse_args()
    work = Path(options.work)
    lags = scan_shift.hold_lags
    failed = False
    for skew, limits, expected in [(0.25, True, True), (0.35, True, False), (0.25, False, False)]:
        name = f"skew_{int(skew * 100)}{'' if limits else '_zero_hold'}"
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        write_sdf(folder / "case_openroad.sdf", skew)
        scan_shift.hold_lags = lags if limits else (lambda text: {})
        scan_shift.plain_sdf(folder / "case_openroad.sdf", "fast", folder / "case.sdf", "lane")
        models = scan_shift.kit_models(folder, delayed_outputs=False)
        passed = scan_shift.simulate("lane", [Path(__file__).with_suffix(".v")], [3], models, folder, 1,
                                     "fast", {"lane": folder / "case.sdf"})
        verdict = "as expected" if passed == expected else "NOT AS EXPECTED"
        print(f"scan_hold_case: skew {skew:.2f} ns, hold limits {'on' if limits else 'off'}: "
              f"{'PASS' if passed else 'FAIL'}, {verdict}")
        failed |= passed != expected
    print(f"scan_hold_case: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
