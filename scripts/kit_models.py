import os
import re

KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]

# event-free flops and latches for Verilator, which races the kit's
# table-based flops through a zero-delay clock tree; each flop starts at
# zero, as the RTL does there, so that a netlist run takes the RTL run's course
SEQUENTIAL = {
    r"SDFHx\d+": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n"
                  "  initial QN = 1'b1;\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    r"SDFLx\d+": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;\n"
                  "  initial QN = 1'b1;\n  always @(negedge CLK) QN <= ~(SE ? SI : D);\n"),
    r"DFFHQNx\d+": ("QN, D, CLK", "output reg QN;\n  input D, CLK;\n"
                    "  initial QN = 1'b1;\n  always @(posedge CLK) QN <= ~D;\n"),
    r"DFFLQNx\d+": ("QN, D, CLK", "output reg QN;\n  input D, CLK;\n"
                    "  initial QN = 1'b1;\n  always @(negedge CLK) QN <= ~D;\n"),
    r"DFFASRHQNx1": ("QN, D, RESETN, SETN, CLK", "output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                     "  initial QN = 1'b1;\n  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                     "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;\n"),
    r"ICGx\w+": ("GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                 "  always @(*) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\n"),
    r"DHLx\d+": ("Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(*) if (CLK) Q = D;\n"),
    r"DLLx\d+": ("Q, D, CLK", "output reg Q;\n  input D, CLK;\n  always @(*) if (!CLK) Q = D;\n"),
}


# the kit ships RVT models only, so the LVT and SLVT cells take the RVT
# function under their own names; returns the cells that have no model
def write_models(cell_names, path, event_free=False):
    stdcell = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    modules = {}
    primitives = {}
    for file_name in KIT_FILES:
        kit_path = os.path.join(stdcell, file_name)
        if not os.path.exists(kit_path):
            raise FileNotFoundError(f"no cell models at {kit_path}")
        with open(kit_path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(primitive|module)\s+(\w+)(.*?)^\s*end\1", text, re.S | re.M):
            if kind == "primitive":
                primitives.setdefault(name, f"primitive {name}{body}endprimitive\n")
            else:
                modules.setdefault(name, f"module {name}{body}endmodule\n")

    lines = ["`timescale 1ns/1ps\n", "`celldefine\n"]
    lines += primitives.values()
    missing = []
    for cell in sorted(set(cell_names)):
        found = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", cell)
        if not found:
            continue
        base = found.group(1)[:-len("_ASAP7_75t_")]
        sequential = [item for pattern, item in SEQUENTIAL.items() if re.fullmatch(pattern, base)]
        if event_free and sequential:
            ports, body = sequential[0]
            lines.append(f"module {cell} ({ports});\n  {body}endmodule\n")
            continue
        model = modules.get(found.group(1) + "R")
        if model is None:
            missing.append(cell)
            continue
        model = model.replace(found.group(1) + "R", cell, 1)
        # flop outputs get 10 ps, so that a zero-delay clock tree cannot
        # race the next flop
        model = model.replace("buf (QN, int_fwire_IQN)", "buf #0.01 (QN, int_fwire_IQN)")
        model = model.replace("buf (Q, int_fwire_IQ)", "buf #0.01 (Q, int_fwire_IQ)")
        lines.append(model)
    lines.append("`endcelldefine\n")
    with open(path, "w") as out:
        out.writelines(lines)
    return missing
