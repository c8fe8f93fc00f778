#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# list_peak_fault.py : metal revision 1 RTL copies with one LIST_PEAK fault
# ---------------------------------------------------------------------------
import re
import shutil
import sys
from pathlib import Path

# no_clear     a clear of LIST_PEAK changes nothing
# lost_append  a clear in the cycle of a raising append gives 0
# one_stage    a count and a clear act at the edge at which the count rises
# old_id       ID reads the base revision's value
FAULTS = {
    "no_clear": [
        ("list_peak.sv", r"\(clear_late \|\| grown_words_late > peak\)", "(grown_words_late > peak)"),
        ("list_peak.sv", r"else if \(clear_late\) begin", "else if (1'b0) begin"),
    ],
    "lost_append": [
        ("list_peak.sv", r"grown_late && \(clear_late \|\| grown_words_late > peak\)",
         "grown_late && !clear_late && grown_words_late > peak"),
    ],
    "one_stage": [
        ("list_peak.sv", r"grown_late && \(clear_late \|\| grown_words_late > peak\)",
         "grown && (clear || grown_words > peak)"),
        ("list_peak.sv", r"peak <= grown_words_late;", "peak <= grown_words;"),
        ("list_peak.sv", r"else if \(clear_late\) begin", "else if (clear) begin"),
    ],
    "old_id": [
        ("apb_slave.sv", r"32'h0CAE_0101", "32'h0CAE_0100"),
    ],
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: list_peak_fault.py {'|'.join(FAULTS)} RTL_DIR OUTPUT_DIR")
fault, source, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])

shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)
for name, pattern, replacement in FAULTS[fault]:
    path = output / name
    text, count = re.subn(pattern, replacement, path.read_text())
    if count != 1:
        sys.exit(f"list_peak_fault: expected one match of '{pattern}' in {source / name}, found {count}")
    path.write_text(text)
print(f"list_peak_fault: {output} holds the RTL with the {fault} fault")
