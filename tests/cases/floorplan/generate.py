"""Writes a small placed DEF that breaks the floorplan rules on purpose."""

import pathlib
import sys

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DIE = (1500000, 1000000)
MARGIN = (10080, 11340)
SITE = (480, 3780)

# name, orientation, location; the first faces its pins into the die's west edge
MACROS = [
    ("u_lane_0.u_window.u_sram", "E", (10080, 105840)),
    ("u_lane_1.u_window.u_sram", "W", (600000, 105840)),
]

# name, direction, layer, location; north_ref_valid sits on the south edge, and the
# pass-through pair is one track out of level
PINS = [
    ("north_ref_valid", "INPUT", "Metal2", (750000, 500)),
    ("south_valid", "OUTPUT", "Metal2", (760080, 500)),
    ("pass_w_valid", "INPUT", "Metal3", (500, 20160)),
    ("pass_e_valid", "OUTPUT", "Metal3", (1499500, 20580)),
]


def text():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mvr ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    sites = (DIE[0] - 2 * MARGIN[0]) // SITE[0]
    rows = (DIE[1] - 2 * MARGIN[1]) // SITE[1]
    for row in range(rows):
        y = MARGIN[1] + row * SITE[1]
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {MARGIN[0]} {y} {orient} DO {sites} BY 1 STEP {SITE[0]} 0 ;")
    lines.append(f"COMPONENTS {len(MACROS)} ;")
    for name, orient, (x, y) in MACROS:
        lines.append(f"- {name} {SRAM} + FIXED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PINS)} ;")
    for name, direction, layer, (x, y) in PINS:
        shape = "( -150 -500 ) ( 150 500 )" if layer in ("Metal2", "Metal4") else "( -500 -150 ) ( 500 150 )"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + LAYER {layer} {shape} + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(PINS)} ;")
    for name, *_ in PINS:
        lines.append(f"- {name} ( PIN {name} ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else pathlib.Path(__file__).with_name("wrong_sides.def")
    out.write_text(text())
