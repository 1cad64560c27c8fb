#!/usr/bin/env python3
"""Writes a small partition DEF that keeps the floorplan and scan plan, and one that breaks it."""

from pathlib import Path

UNITS = 1000
WIDTH, HEIGHT = 1385.28, 472.5
SRAM_W, SRAM_H = 784.48, 64.36


def um(value):
    return int(round(value * UNITS))


def write(path, bad):
    rows, components, pins, nets = [], [], [], []
    for row in range(123):
        y = 3.78 + row * 3.78
        rows.append(f"ROW row_{row} CoreSite {um(0.96)} {um(y)} {'FS' if row % 2 else 'N'} DO 2882 BY 1 STEP 480 0 ;")

    sram_x = WIDTH - 0.96 - SRAM_W
    # lane 0's memory must be mirrored so that its pins face north
    components.append(f"- u_lane0.u_tail RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( {um(sram_x)} {um(3.78)} ) {'N' if bad else 'FS'} ;")
    components.append(f"- u_lane1.u_tail RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( {um(sram_x)} {um(HEIGHT - 3.78 - SRAM_H)} ) N ;")

    components.append("- clock_buffer sg13g2_buf_8 + PLACED ( 20000 200000 ) N ;")
    nets.append("- clk_core ( PIN clk_core ) ( clock_buffer A ) ;")
    clock_loads = []
    # chain 0 is one flop too long in the bad case
    lengths = [401 if bad else 40] + [40] * 7
    flop = 0
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        terms = [f"( PIN scan_in[{chain}] )"]
        for position in range(length):
            name = f"u_lane0.stage_reg_{flop}"
            x = 30 + (position % 40) * 13.0
            y = 3.78 * (10 + chain * 12 + position // 40)
            components.append(f"- {name} sg13g2_sdfrbpq_1 + PLACED ( {um(x)} {um(y)} ) N ;")
            terms.append(f"( {name} SCD )")
            nets.append(f"- {previous}_net " + " ".join(terms) + " ;")
            previous = f"{name}_q"
            terms = [f"( {name} Q )"]
            clock_loads.append(f"( {name} CLK )")
            flop += 1
        terms.append(f"( PIN scan_out[{chain}] )")
        nets.append(f"- {previous}_net " + " ".join(terms) + " ;")
    nets.append("- clk_core_leaf ( clock_buffer X ) " + " ".join(clock_loads) + " ;")

    def pin(name, direction, net, x, y):
        pins.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT\n    + LAYER Metal3 ( -360 -100 ) ( 360 100 )\n    + FIXED ( {um(x)} {um(y)} ) N ;")

    for chain in range(8):
        y = 3.78 + (chain + 0.5) * (HEIGHT - 7.56) / 8
        pin(f"scan_in[{chain}]", "INPUT", f"scan_in[{chain}]_net", 0.36, y)
        pin(f"scan_out[{chain}]", "OUTPUT", [n.split()[1] for n in nets if f"PIN scan_out[{chain}] " in n][0],
            0.36, y + 1.68)
    # the clock pin must sit low on the east edge, not high
    pin("clk_core", "INPUT", "clk_core", WIDTH - 0.36, 400.0 if bad else 120.0)

    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tpg_partition ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(WIDTH)} {um(HEIGHT)} ) ;"]
    text += rows
    text += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    text += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    text += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    Path(path).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    here = Path(__file__).parent
    write(here / "partition_good.def", bad=False)
    write(here / "partition_bad.def", bad=True)
