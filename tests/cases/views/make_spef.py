# SPEF of the slice with one net annotated

import sys

if len(sys.argv) != 2:
    sys.exit("usage: make_spef.py FILE")
header = [
    '*SPEF "ieee 1481-1999"', '*DESIGN "sgu_slice"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "-"', '*VERSION "-"',
    '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
    "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY",
]
clock_net = ["*D_NET clk 0.1", "*CONN", "*P clk I", "*CAP", "1 clk 0.1", "*END"]
with open(sys.argv[1], "w") as stream:
    stream.write("\n".join(header) + "\n\n" + "\n".join(clock_net) + "\n")
print(f"make_spef: wrote {sys.argv[1]} with the clk net alone")
