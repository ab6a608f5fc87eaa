# ASAP7 simulation models for a netlist

import os
import re

from netlist import NetlistError, cell_ports, read_text

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
SHIPPED = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))
MACRO_MODELS = {"fakeregfile_64x64": os.path.join(PROJECT, "rtl/macros/fakeregfile_64x64.v")}

# Flops get a clock-to-output delay of 50 ps (timescale 1ns/10ps). The kit's
# models have none, and a zero-delay flop would race the clock tree, whose
# buffers delay the clock by delta cycles only.
FLOP_DELAY = "0.05"
FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")

# Physical cells without a model get an empty one; any pin on them is an error.
PHYSICAL = re.compile(r"(DECAP|TAPCELL|FILLER)")


def shipped_models():
    """Primitive texts, and module texts of the RVT cells by base name."""
    primitives = {}
    modules = {}
    names = sorted(os.listdir(STDCELL_DIR)) if os.path.isdir(STDCELL_DIR) else []
    files = [name for name in names if any(name.startswith(f"asap7sc7p5t_{kind}_RVT") for kind in SHIPPED)]
    files.append("empty.v")
    if len(files) != len(SHIPPED) + 1:
        raise NetlistError(f"the ASAP7 models are incomplete in {STDCELL_DIR}: {files}")
    for name in files:
        text = read_text(os.path.join(STDCELL_DIR, name))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group())
    return primitives, modules


def drop_timing_checks(text):
    """Keep the function part of a sequential model.

    Icarus ignores the specify block, but still evaluates the gates that only
    form its conditions, a third of the run time of a shift. The delayed
    copies of the inputs, which the timing checks drive, become the inputs.
    """
    if "// Timing" not in text:
        raise NetlistError(f"sequential model without a timing part:\n{text[:200]}")
    function = text.split("// Timing")[0]
    return re.sub(r"\bdelayed_(\w+)", r"\1", function) + "endmodule"


def add_flop_delay(text):
    """Delay the output buffer of a flop model."""
    delayed, count = re.subn(r"^(\s*)buf \((QN?),", rf"\1buf #({FLOP_DELAY}) (\2,", text, flags=re.M)
    if count != 1:
        raise NetlistError(f"flop model without one output buffer:\n{text[:200]}")
    return delayed


def write_models(cell_types, path):
    """Write the models of the given cells; return their ports."""
    primitives, modules = shipped_models()
    texts = []
    missing = []
    for cell in sorted(cell_types):
        if cell in MACRO_MODELS:
            texts.append(read_text(MACRO_MODELS[cell]))
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", cell)
        if match and match.group(1) not in modules and PHYSICAL.match(cell):
            texts.append(f"module {cell};\nendmodule")
            continue
        if not match or match.group(1) not in modules:
            missing.append(cell)
            continue
        text = modules[match.group(1)].replace("_ASAP7_75t_R", "_ASAP7_75t_" + match.group(2), 1)
        if SEQUENTIAL.match(cell):
            text = drop_timing_checks(text)
        if FLOP.match(cell):
            text = add_flop_delay(text)
        texts.append(text)
    if missing:
        raise NetlistError(f"no simulation model for: {' '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for text in texts:
            handle.write(text + "\n\n")
    ports = cell_ports(open(path).read())
    return {cell: ports[cell] for cell in cell_types}
