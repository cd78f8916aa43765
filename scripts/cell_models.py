"""Run-time copies of the kit's cell models for gate-level simulation."""

import os
import re
from pathlib import Path

KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
THRESHOLDS = ("R", "L", "SL")

# Registers and latches drive their outputs 50 ps after the clock. Without
# it a zero-delay run lets data overtake a clock that passes more gates (a
# clock gate or a tree), and a chain then skips a flop.
OUTPUT_DELAY = "#0.05 "


def model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms/asap7/verilog/stdcell"


def write_models(out_dir):
    """Write the models of every threshold voltage into out_dir.

    The kit ships RVT models only. The LVT and SLVT cells have the same
    function and pins, so their models are the RVT text under the other
    names, without a second copy of the shared primitives.
    """
    source_dir = model_dir()
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for name in KIT_FILES:
        path = source_dir / name
        if not path.is_file():
            raise FileNotFoundError(f"kit cell model {path} is missing")
        text = path.read_text()
        if "_SEQ_" in name:
            text = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf {OUTPUT_DELAY}(\2, ", text, flags=re.M)
        for threshold in THRESHOLDS:
            copy = text
            if threshold != "R":
                copy = copy.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
                copy = re.sub(r"^primitive\b.*?^endprimitive\b", "", copy, flags=re.M | re.S)
            target = out_dir / f"{threshold}_{name}"
            target.write_text(copy)
            written.append(target)
    return written


def pin_directions(model_files):
    """Pin directions of every cell, from the model files."""
    directions = {}
    module = None
    for path in model_files:
        for line in Path(path).read_text().splitlines():
            line = line.strip()
            match = re.match(r"module\s+(\w+)", line)
            if match:
                module = directions.setdefault(match.group(1), {})
                continue
            match = re.match(r"(input|output|inout)\b(.*?)[;,]?$", line)
            if match and module is not None:
                body = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", "", match.group(2))
                for pin in body.split(","):
                    if pin.strip():
                        module[pin.strip()] = match.group(1)
            if line.startswith("endmodule"):
                module = None
    return directions
