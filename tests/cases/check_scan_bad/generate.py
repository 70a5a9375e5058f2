#!/usr/bin/env python3
import os

here = os.path.dirname(os.path.abspath(__file__))

# 23 chains of three clk flops, with these faults:
#   chain 0 has a fourth flop, so the lengths spread by 25%
#   chain 1 passes from ctrl_clk to clk with no lockup latch
#   chain 2 ends on a synchronizer's first stage (meta)
#   chain 3 ends on a reset synchronizer's first stage (stage1)
#   chain 4 takes the scan input of its second flop from chain 5
#   u_walker/orphan_reg is on no chain
chains = []
for chain in range(23):
    names = [(f"u_walker/chain{chain}_bit{bit}_reg", "clk") for bit in range(3)]
    chains.append(names)
chains[0].append(("u_walker/chain0_bit3_reg", "clk"))
chains[1][0] = ("u_csr/read_word[0]_reg", "ctrl_clk")
chains[2][2] = ("u_tap_sync/meta[0]_reg", "clk")
chains[3][2] = ("u_rst_core/stage1_reg", "clk")

with open(os.path.join(here, "scan_chains.txt"), "w") as listing:
    for index, flops in enumerate(chains):
        listing.write(f"chain {index} scan_in[{index}] scan_out[{index}] flops {len(flops)}\n")
        for name, clock in flops:
            listing.write(f"  flop {name} {clock}\n")


def flop(name, clock, output, scan_input):
    return (f" SDFHx1_ASAP7_75t_R \\{name}  (.CLK({clock}),\n    .QN({output}),\n"
            f"    .D(1'b0),\n    .SE(scan_en),\n    .SI({scan_input}));\n")


with open(os.path.join(here, "netlist.v"), "w") as netlist:
    netlist.write("// Written by generate.py in this folder. The chain list beside it is too, and its format has no comments.\n")
    netlist.write("module vce (clk, ctrl_clk, tck, scan_en, scan_in, scan_out);\n input clk;\n input ctrl_clk;\n"
                  " input tck;\n input scan_en;\n input [23:0] scan_in;\n output [23:0] scan_out;\n")
    for index, flops in enumerate(chains):
        netlist.write(f" assign scan_out[{index}] = chain{index}_q{len(flops) - 1};\n")
    for index, flops in enumerate(chains):
        for position, (name, clock) in enumerate(flops):
            scan_input = f"chain{index}_q{position - 1}" if position else f"scan_in[{index}]"
            if index == 4 and position == 1:
                scan_input = "chain5_q0"
            netlist.write(flop(name, clock, f"chain{index}_q{position}", scan_input))
    netlist.write(flop("u_walker/orphan_reg", "clk", "orphan", "1'b0"))
    netlist.write(" DFFASRHQNx1_ASAP7_75t_R \\u_tap/state[0]_reg  (.CLK(tck),\n    .QN(tap),\n"
                  "    .D(1'b0),\n    .RESETN(1'b1),\n    .SETN(1'b1));\n")
    netlist.write("endmodule\n")
