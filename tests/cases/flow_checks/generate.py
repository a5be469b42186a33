"""Writes small placed layouts that break the flow's own checks on purpose."""

import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
SITE = (480, 3780)
MARGIN = (10080, 11340)
FLOP = "sg13g2_sdfrbpq_1"
BUFFER = "sg13g2_buf_1"


def header(die):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mvr ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    sites = (die[0] - 2 * MARGIN[0]) // SITE[0]
    rows = (die[1] - 2 * MARGIN[1]) // SITE[1]
    for row in range(rows):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} CoreSite {MARGIN[0]} {MARGIN[1] + row * SITE[1]} {orient} DO {sites} BY 1 "
                     f"STEP {SITE[0]} 0 ;")
    return lines


def layout(die, components, pins, nets):
    """components: (name, master, x, y); pins: (name, direction, layer, x, y); nets: (name, [(inst, pin)])"""
    lines = header(die)
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y in pins:
        shape = "( -150 -500 ) ( 150 500 )" if layer in ("Metal2", "Metal4") else "( -500 -150 ) ( 500 150 )"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + LAYER {layer} {shape} + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, ends in nets:
        lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in ends) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def row_y(row):
    return MARGIN[1] + row * SITE[1]


def clocked():
    """Four flops on north and south port paths. The flop that takes north_in is clocked through eight
    more buffers than the others, and a chain of hold buffers, one of them a delay cell, feeds a scan
    input. No net is routed."""
    components = []
    nets = []
    x = 20160
    for index in range(4):
        components.append((f"flop_{index}", FLOP, x + index * 24000, row_y(4)))
    components.append(("clock_root", "sg13g2_buf_8", 20160, row_y(8)))
    components.append(("clock_leaf", "sg13g2_buf_4", 40320, row_y(8)))
    for index in range(8):
        components.append((f"clock_late_{index}", BUFFER, 60480 + index * 2880, row_y(10)))
    for index in range(4):
        components.append((f"hold{index + 1}", BUFFER, 20160 + index * 2880, row_y(2)))
    components.append(("hold5", "sg13g2_dlygate4sd3_1", 40320, row_y(2)))

    nets.append(("clk_core", [("PIN", "clk_core"), ("clock_root", "A")]))
    nets.append(("clock_trunk", [("clock_root", "X"), ("clock_leaf", "A"), ("clock_late_0", "A")]))
    nets.append(("clock_early", [("clock_leaf", "X")] + [(f"flop_{index}", "CLK") for index in (1, 2, 3)]))
    for index in range(7):
        nets.append((f"clock_late_net_{index}", [(f"clock_late_{index}", "X"), (f"clock_late_{index + 1}", "A")]))
    nets.append(("clock_late", [("clock_late_7", "X"), ("flop_0", "CLK")]))
    nets.append(("north_in", [("PIN", "north_in"), ("flop_0", "D")]))
    nets.append(("q0", [("flop_0", "Q"), ("flop_1", "D"), ("hold1", "A")]))
    nets.append(("q1", [("flop_1", "Q"), ("flop_2", "D")]))
    nets.append(("q2", [("flop_2", "Q"), ("flop_3", "D")]))
    nets.append(("south_out", [("PIN", "south_out"), ("flop_3", "Q")]))
    for index in range(1, 4):
        nets.append((f"hold_net_{index}", [(f"hold{index}", "X"), (f"hold{index + 1}", "A")]))
    nets.append(("hold_net_4", [("hold4", "X"), ("hold5", "A")]))
    nets.append(("hold_net_5", [("hold5", "X"), ("flop_2", "SCD")]))
    nets.append(("scan_en", [("PIN", "scan_en")] + [(f"flop_{index}", "SCE") for index in range(4)]))
    nets.append(("rst_core_n", [("PIN", "rst_core_n")] + [(f"flop_{index}", "RESET_B") for index in range(4)]))
    pins = [("clk_core", "INPUT", "Metal2", 20160, 200000 - 500),
            ("north_in", "INPUT", "Metal2", 40320, 200000 - 500),
            ("south_out", "OUTPUT", "Metal2", 60480, 500),
            ("scan_en", "INPUT", "Metal2", 80640, 500),
            ("rst_core_n", "INPUT", "Metal2", 100800, 200000 - 500)]
    return layout((150000, 200000), components, pins, nets)


def crowded():
    """A core of 100 x 100 um nearly three quarters full of flops."""
    components = []
    rows = (200000 - 2 * MARGIN[1]) // SITE[1]
    per_row = 5
    for row in range(rows):
        for column in range(per_row):
            components.append((f"flop_{row}_{column}", FLOP, MARGIN[0] + column * 16800, row_y(row)))
    return layout((132480, 200000), components, [], [])


CASES = {
    "clocked.def": clocked,
    "crowded.def": crowded,
    "clocked.sdc": lambda: "\n".join([
        "create_clock -name clk_core -period 7.692 [get_ports clk_core]",
        "set_clock_uncertainty -setup 0.231 [get_clocks clk_core]",
        "set_clock_uncertainty -hold 0.050 [get_clocks clk_core]",
        "if {[info exists ::clock_tree_built] && $::clock_tree_built} {",
        "    set_propagated_clock [all_clocks]",
        "}",
        "set_case_analysis 0 [get_ports scan_en]",
        "set_input_delay -clock clk_core -max 3.8 [get_ports north_in]",
        "set_input_delay -clock clk_core -min 0.0 [get_ports north_in]",
        "set_output_delay -clock clk_core -max 3.1 [get_ports south_out]",
        "set_output_delay -clock clk_core -min 0.0 [get_ports south_out]",
        "set_false_path -from [get_ports rst_core_n]",
    ]) + "\n",
    "violations.rpt": lambda: "\n".join([
        "violation type: Short",
        "    srcs: net q0 net q1",
        "    bbox = ( 20.16, 26.46 ) - ( 20.36, 26.86 ) on Layer Metal2",
        "violation type: Metal2.MinArea",
        "    srcs: net q2",
        "    bbox = ( 44.16, 26.46 ) - ( 44.36, 26.66 ) on Layer Metal2",
    ]) + "\n",
}


def main(out=HERE):
    for name, make in CASES.items():
        (out / name).write_text(make())


if __name__ == "__main__":
    main(pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else HERE)
