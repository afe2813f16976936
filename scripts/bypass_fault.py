#!/usr/bin/env python3
"""Plant one fault of the macro bypass in a copy of the RTL."""
import pathlib
import sys

EDITS = {
    "select": [
        ("zblend.sv",
         "  assign macro_test = s_test_mode & macro_test_q;\n",
         "  assign macro_test = macro_test_q;\n"),
    ],
    "mux": [
        ("ram_64x256.sv",
         "  assign rdata = bypass ? test_word : macro_data;\n",
         "  assign rdata = bypass ? macro_data : test_word;\n"),
        ("ram_64x28.sv",
         "  assign rdata = bypass ? test_word : macro_data;\n",
         "  assign rdata = bypass ? macro_data : test_word;\n"),
    ],
    "enable": [
        ("ram_64x28.sv",
         "    .ce_in   (ce),\n",
         "    .ce_in   (ce & bypass),\n"),
    ],
}

if len(sys.argv) != 3 or sys.argv[1] not in EDITS:
    sys.exit(f"bypass_fault: give one of {', '.join(EDITS)} and the RTL folder")
fault, folder = sys.argv[1], pathlib.Path(sys.argv[2])

# Apply each edit exactly once
for name, old, new in EDITS[fault]:
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"bypass_fault: {path}: no single line to change for {fault}")
    path.write_text(text.replace(old, new))
    print(f"bypass_fault: {path}: {old.strip()} -> {new.strip()}")
