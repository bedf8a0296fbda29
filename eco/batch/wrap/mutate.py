#!/usr/bin/env python3
"""Bad inputs of the wrap bench: a copy of the patched RTL or of a netlist with one edit."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Name: file under the RTL folder (None for a netlist), pattern, replacement
EDITS = {
    'wrapped_stuck_low': (
        'rtl/top/dms_core_registers.sv',
        r"11'd0, count_wrapped, framing",
        "11'd0, 1'b0, framing"),
    'wrapped_in_breaks': (
        'rtl/top/dms_core_registers.sv',
        r"read_value = \{16'd0, framing_count\};",
        "read_value = {16'd0, framing_count | {11'd0, count_wrapped, 4'd0}};"),
    'clear_keeps_high': (
        'rtl/top/dms_sequencer.sv',
        r"batch_count <= \{15'd0, batch_done\};",
        "batch_count <= {batch_count[15:8], 7'd0, batch_done};"),
    # Count bit 8's gate takes the core reset alone again, as in release 2.0
    'pin_back': (
        None,
        r"(OA211x2_ASAP7_75t_R _18260_ \([^;]*?\.C\()eco_batch_reset_n_clear\)",
        r"\1net3896)"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('name', choices=sorted(EDITS))
    parser.add_argument('source', help='patched source folder, or the netlist')
    parser.add_argument('copy', help='folder or netlist to write')
    arguments = parser.parse_args()

    relative, pattern, replacement = EDITS[arguments.name]
    if relative:
        target = Path(arguments.copy) / relative
        shutil.rmtree(Path(arguments.copy) / 'rtl', ignore_errors=True)
        shutil.copytree(Path(arguments.source) / 'rtl', Path(arguments.copy) / 'rtl')
    else:
        target = Path(arguments.copy)
        shutil.copyfile(arguments.source, target)

    text = target.read_text()
    edited, count = re.subn(pattern, replacement, text)
    if count != 1:
        print(f'mutate: {arguments.name} applies {count} times in {target}, not once', file=sys.stderr)
        return 1
    target.write_text(edited)
    print(f'mutate: {arguments.name} written to {target}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
