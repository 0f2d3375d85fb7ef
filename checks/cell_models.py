#!/usr/bin/env python3
# ============================================================================
# cell_models.py : cell models in every threshold flavour
# ============================================================================
"""Usage: cell_models.py KIT_VERILOG_DIR OUTPUT.v

The kit ships behavioural models of its RVT cells only. The LVT and SLVT
cells have the same function, so each model is written again under their
names, and the primitives that the models share are written once.

The kit's flops and latches are primitives that change in the same step as
their clock, so in a netlist without delays a flop behind a longer clock
branch could take the new value of its neighbour. Flops and clock gates are
therefore written here with nonblocking updates instead.
"""

import re
import sys
from pathlib import Path

FLAVOURS = ["R", "L", "SL"]
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.M | re.S)
MODULE = re.compile(r"^module\b.*?^endmodule\b", re.M | re.S)
HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b", re.M)

# Function of each kind of sequential cell, by the start of its name
SEQUENTIAL_BODIES = [
    (r"^SDFH", "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
               "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    (r"^SDFL", "(QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
               "  always @(negedge CLK) QN <= ~(SE ? SI : D);\n"),
    (r"^DFFHQN", "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                 "  always @(posedge CLK) QN <= ~D;\n"),
    (r"^DFFLQN", "(QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                 "  always @(negedge CLK) QN <= ~D;\n"),
    (r"^ICG", "(GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
              "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;\n"
              "  assign GCLK = CLK & enable;\n"),
]


def main():
    kit, output = Path(sys.argv[1]), Path(sys.argv[2])
    parts = ["`timescale 1ns/10ps\n"]
    primitives = {}
    models = []
    for name in COMBINATIONAL:
        text = (kit / name).read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(0).split()[1], match.group(0) + "\n")
        models.extend(match.group(0) for match in MODULE.finditer(text))

    # Sequential cells of a kind listed above; others are left out, so a
    # netlist that uses one fails to elaborate
    for cell in HEADER.findall((kit / SEQUENTIAL).read_text()):
        for pattern, body in SEQUENTIAL_BODIES:
            if re.match(pattern, cell):
                models.append("module %s_ASAP7_75t_R %sendmodule" % (cell, body))
                break

    if not models:
        sys.exit("no cell models in %s" % kit)
    parts.extend(primitives.values())
    for model in models:
        for flavour in FLAVOURS:
            parts.append(model.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour) + "\n")
    output.write_text("".join(parts))
    print("cell models: %d cells in %d flavours in %s" % (len(models), len(FLAVOURS), output))


if __name__ == "__main__":
    main()
