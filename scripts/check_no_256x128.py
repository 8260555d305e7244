#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?([^\s(]+)\s*\(", re.MULTILINE | re.DOTALL)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam", "logic"}


def main():
    if len(sys.argv) < 2:
        print("usage: check_no_256x128.py NETLIST...", file=sys.stderr)
        return 2

    failed = False
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL {name}: missing or empty netlist")
            failed = True
            continue
        text = path.read_text(errors="replace")
        modules = MODULE.findall(text)
        if not modules:
            print(f"FAIL {name}: no module found, not a netlist")
            failed = True
            continue

        masters = Counter(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
        macros = {master: count for master, count in masters.items() if master.startswith("fake")}
        summary = ", ".join(f"{master} x{count}" for master, count in sorted(macros.items())) or "no macros"
        if WITHDRAWN in masters or re.search(r"\b" + WITHDRAWN + r"\b", text):
            print(f"FAIL {name}: {masters.get(WITHDRAWN, 0)} instance(s) of {WITHDRAWN} ({summary})")
            failed = True
        else:
            print(f"PASS {name}: {sum(masters.values())} instances, {summary}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
