#!/usr/bin/env python3
import sys
from pathlib import Path

CHAIN = 14
HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT {unit} PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""
BLOCK_NET = """*D_NET clock_leaf 0.020
*CONN
*I clock_buffer_4:X O
*I capture:CLK I
*I launch:CLK I
*CAP
1 clock_leaf:1 0.020
*RES
1 clock_buffer_4:X clock_leaf:1 20.0
2 clock_leaf:1 capture:CLK 20.0
3 clock_leaf:1 launch:CLK 20.0
*END
"""
TOP_NET = """*D_NET launched 0.010
*CONN
*I launch:Q O
*I u_block_west/capture:D I
*CAP
1 launched:1 0.010
*RES
1 launch:Q launched:1 10.0
2 launched:1 u_block_west/capture:D 10.0
*END
"""


def flop(name, data, clock, output):
    return [f" sg13g2_dfrbpq_1 {name} (.D({data}),", f"    .CLK({clock}),", "    .RESET_B(rst_n),", f"    .Q({output}));"]


def buffer(cell, name, data, output):
    return [f" {cell} {name} (.A({data}),", f"    .X({output}));"]


def block():
    lines = ["module small_block (clk,", "    rst_n,", "    data_in,", "    data_out);", " input clk;", " input rst_n;",
             " input data_in;", " output data_out;", ""]
    lines += [f" wire {name};" for name in ("clock_1", "clock_2", "clock_3", "clock_leaf", "captured")] + [""]
    # the block's own clock tree, four buffers deep
    previous = "clk"
    for index, name in enumerate(("clock_1", "clock_2", "clock_3", "clock_leaf"), 1):
        lines += buffer("sg13g2_buf_8", f"clock_buffer_{index}", previous, name)
        previous = name
    lines += flop("capture", "data_in", "clock_leaf", "captured")
    lines += flop("launch", "captured", "clock_leaf", "data_out")
    return "\n".join(lines + ["endmodule"]) + "\n"


def top():
    lines = ["module small_top (clk,", "    rst_n,", "    d,", "    q);", " input clk;", " input rst_n;", " input d;",
             " output q;", ""]
    wires = ["launched", "west_out", "relayed"] + [f"chain_{index}" for index in range(1, CHAIN + 1)]
    lines += [f" wire {name};" for name in wires] + [""]
    lines += flop("launch", "d", "clk", "launched")
    lines += [" small_block u_block_west (.clk(clk),", "    .rst_n(rst_n),", "    .data_in(launched),", "    .data_out(west_out));"]
    lines += flop("relay", "west_out", "clk", "relayed")
    previous = "relayed"
    for index in range(1, CHAIN + 1):
        lines += buffer("sg13g2_buf_1", f"wire_buffer_{index}", previous, f"chain_{index}")
        previous = f"chain_{index}"
    lines += [" small_block u_block_east (.clk(clk),", "    .rst_n(rst_n),", f"    .data_in({previous}),", "    .data_out(q));"]
    return "\n".join(lines + ["endmodule"]) + "\n"


def main():
    folder = Path(sys.argv[1])
    # capacitance scaled as the sign-off scales its extraction for each corner
    corners = {"slow_1p08V_125C": "1.12", "fast_1p32V_m40C": "0.88"}
    for design, netlist, net in (("small_block", block(), BLOCK_NET), ("small_top", top(), TOP_NET)):
        (folder / design / "layout").mkdir(parents=True, exist_ok=True)
        (folder / design / "parasitics").mkdir(parents=True, exist_ok=True)
        (folder / design / "layout" / "final.v").write_text(netlist)
        for corner, unit in corners.items():
            (folder / design / "parasitics" / f"{corner}.spef").write_text(HEADER.format(design=design, unit=unit) + net)


if __name__ == "__main__":
    main()
