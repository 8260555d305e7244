#!/usr/bin/env python3
# the hardened slice is laid out with its parameter defaults, so the top may pass it only its own
# CAL_POSITIONS, and the top is laid out at its default, which must equal the slice's
import re
import sys
from pathlib import Path


def default(text, module, name):
    header = re.search(r"\bmodule\s+" + module + r"\s*#\s*\((.*?)\)\s*\(", text, re.S)
    if not header:
        return None
    value = re.search(r"\bparameter\s+(?:int\s+)?" + name + r"\s*=\s*([^,\s)]+)", header.group(1))
    return value.group(1) if value else None


def main(root):
    top = Path(root, "rtl/tsi_top.sv").read_text()
    slice_ = Path(root, "rtl/tsi_slice.sv").read_text()
    config = Path(root, "flow/tsi_top/config.mk").read_text()
    faults = []

    top_default = default(top, "tsi_top", "CAL_POSITIONS")
    slice_default = default(slice_, "tsi_slice", "CAL_POSITIONS")
    if top_default is None or slice_default is None:
        faults.append("CAL_POSITIONS default not found in tsi_top or tsi_slice")
    elif top_default != slice_default:
        faults.append(f"tsi_top's CAL_POSITIONS defaults to {top_default}, the slice's to {slice_default}")
    if re.search(r"^\s*(export\s+)?VERILOG_TOP_PARAMS\b", config, re.M):
        faults.append("the top's flow configuration sets VERILOG_TOP_PARAMS")

    code = re.sub(r"//[^\n]*", "", top)
    instances = re.findall(r"\btsi_slice\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", code)
    if len(instances) != 4:
        faults.append(f"{len(instances)} tsi_slice instances in tsi_top, 4 expected")
    for overrides, name in instances:
        given = re.findall(r"\.(\w+)\s*\(([^()]*)\)", overrides)
        if given != [("CAL_POSITIONS", "CAL_POSITIONS")]:
            faults.append(f"{name}: parameters {given or 'none'}, expected CAL_POSITIONS(CAL_POSITIONS) alone")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS {len(instances)} slices take the top's CAL_POSITIONS, default {top_default} at both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else Path(__file__).resolve().parents[1]))
