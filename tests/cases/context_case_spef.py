"""Writes the parasitics of the context case (context_case.v) to standard
output: one lumped capacitance per net, shared among its pins, and 50 ohm
from the driver to each load. The two nets into the and-or-invert carry
0.15 pF, so that their slow edges make the inputs that switch together
cost some 0.04 ns at the slow corner."""

NETS = [
    # net, driver, loads, capacitance in pF
    ("clk", "*P clk I", ["*I launch:CLK I *D sg13g2_dfrbp_1", "*I capture:CLK I *D sg13g2_dfrbp_1"], 0.004),
    ("rst_n", "*P rst_n I", ["*I launch:RESET_B I *D sg13g2_dfrbp_1", "*I capture:RESET_B I *D sg13g2_dfrbp_1"], 0.004),
    ("din", "*P din I", ["*I launch:D I *D sg13g2_dfrbp_1"], 0.002),
    ("sel_a", "*P sel_a I", ["*I gate_a:B I *D sg13g2_nor2_1"], 0.002),
    ("sel_b", "*P sel_b I", ["*I gate_b:B I *D sg13g2_nor2_1"], 0.002),
    ("en_a", "*P en_a I", ["*I join:A2 I *D sg13g2_a22oi_1"], 0.002),
    ("en_b", "*P en_b I", ["*I join:B1 I *D sg13g2_a22oi_1"], 0.002),
    ("launch_q", "*I launch:Q O *D sg13g2_dfrbp_1",
     ["*I gate_a:A I *D sg13g2_nor2_1", "*I gate_b:A I *D sg13g2_nor2_1"], 0.010),
    ("path_a", "*I gate_a:Y O *D sg13g2_nor2_1", ["*I join:A1 I *D sg13g2_a22oi_1"], 0.150),
    ("path_b", "*I gate_b:Y O *D sg13g2_nor2_1", ["*I join:B2 I *D sg13g2_a22oi_1"], 0.150),
    ("joined", "*I join:Y O *D sg13g2_a22oi_1", ["*I capture:D I *D sg13g2_dfrbp_1"], 0.050),
    ("dout", "*I capture:Q O *D sg13g2_dfrbp_1", ["*P dout O"], 0.004),
]
PORTS = [("clk", "I"), ("rst_n", "I"), ("din", "I"), ("sel_a", "I"), ("sel_b", "I"),
         ("en_a", "I"), ("en_b", "I"), ("dout", "O")]


def main():
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "context_case"', '*DATE "0"', '*VENDOR "none"',
             '*PROGRAM "none"', '*VERSION "0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
             '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF',
             '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*PORTS']
    lines += [f"{name} {direction}" for name, direction in PORTS]
    lines.append("")
    for net, driver, loads, capacitance in NETS:
        pins = [driver] + loads
        nodes = [pin.split()[1] for pin in pins]
        lines += [f"*D_NET {net} {capacitance}", "*CONN"] + pins + ["*CAP"]
        lines += [f"{i} {node} {capacitance / len(nodes):.4f}" for i, node in enumerate(nodes, 1)]
        lines.append("*RES")
        lines += [f"{i} {nodes[0]} {node} 50" for i, node in enumerate(nodes[1:], 1)]
        lines += ["*END", ""]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
