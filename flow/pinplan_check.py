#!/usr/bin/env python3
import re
import sys

# (what, file, pattern, count) with count None meaning at least one
EXPECTED = [
    ("transmit edge clock on bank 7 ECLK1 through the bridge", "pnr.log", r"Promoted 'tx_eclk' to bank 7 ECLK1", None),
    ("left edge clock on bank 6 ECLK0", "pnr.log", r"Promoted 'rx_left_eclk' to bank 6 ECLK0", None),
    ("right edge clock on bank 3 ECLK0", "pnr.log", r"Promoted 'rx_right_eclk' to bank 3 ECLK0", None),
    ("left forwarded clock enters by PCLKT6_0", "clock_routes.txt", r"^rx_left_fwd_clk\$TRELLIS_IO_IN X0/Y47/PIOC .*G_JPCLKT60 .*X0/Y47/ECLKI_ECLKSYNC0", None),
    ("right forwarded clock enters by PCLKT3_0", "clock_routes.txt", r"^rx_right_fwd_clk\$TRELLIS_IO_IN X126/Y47/PIOC .*G_JPCLKT30 .*X126/Y47/ECLKI_ECLKSYNC0", None),
    ("reference reaches the lower-left PLL on its dedicated input", "clock_routes.txt", r"^ref_clk\$TRELLIS_IO_IN X0/Y92/PIOC .*X2/Y94/JREFCLK", None),
    ("oscillator reaches the upper-left PLL and the clock tree by PCLKT0_0", "clock_routes.txt", r"^osc_clk\$TRELLIS_IO_IN X65/Y0/PIOA .*G_JPCLKT00 .*X1/Y4/JREFCLK", None),
    ("RGMII receive clock enters by PCLKT1_0", "clock_routes.txt", r"^rgmii_rxc\$TRELLIS_IO_IN X71/Y0/PIOA .*G_JPCLKT10", None),
    ("reference PLL drives bridge input 0", "clock_routes.txt", r"^tx_ref_clk X2/Y94/EHXPLL_LL .*X0/Y46/JCLK0_ECLKBRIDGECS1", None),
    ("oscillator PLL drives bridge input 1", "clock_routes.txt", r"^tx_osc_clk X1/Y4/EHXPLL_UL .*X0/Y46/JCLK1_ECLKBRIDGECS1", None),
    ("bridge output through its ECLKSYNCB", "clock_routes.txt", r"^tx_eclk X0/Y46/BRGECLKSYNC1 .*G_JBRGECLK1", None),
    ("core PLL on the lower-right site", "clock_routes.txt", r"^core_clk X124/Y94/EHXPLL_LR ", None),
    ("LVDS inputs on C/D pairs", "pinplan.config", r"enum: PIOC\.BASE_TYPE INPUT_LVDS", 6),
    ("LVDS inputs in all", "pinplan.config", r"enum: PIO[AC]\.BASE_TYPE INPUT_LVDS", 70),
    ("input termination in all", "pinplan.config", r"enum: PIO[AC]\.DIFFRESISTOR 100", 35),
    ("true LVDS outputs", "pinplan.config", r"enum: PIOA\.BASE_TYPE OUTPUT_LVDS$", 6),
]


def main():
    failures = 0
    texts = {}
    for what, name, pattern, count in EXPECTED:
        if name not in texts:
            try:
                with open(name) as handle:
                    texts[name] = handle.read()
            except OSError as failure:
                print(f"pinplan_check: error: {failure}", file=sys.stderr)
                return 1
        found = len(re.findall(pattern, texts[name], re.MULTILINE))
        good = found > 0 if count is None else found == count
        print(f"{'pass' if good else 'FAIL'}  {what} ({found} in {name})")
        failures += not good
    print(f"{len(EXPECTED) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
