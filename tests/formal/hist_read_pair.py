#!/usr/bin/env python3
"""Write psr_access with a second hist_read flop whose reset branch decodes a request like the
other branch (mutant 16 of the top's draw at --seed 2), for tests/formal/hist_read_reset.sby."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

edits = [
    ("module psr_access (", "module psr_access_pair ("),
    ("  output logic              hist_read,\n",
     "  output logic              hist_read,\n  output logic              hist_read_mutant,\n"),
    ("  always_ff @(posedge clk) begin\n    if (take) begin\n      target_channel <= target[1:0];",
     "  always_ff @(posedge clk) begin\n"
     "    if (!rst_n) begin\n"
     "      hist_read_mutant <= take && request_indirect && !request_we && target == 3'd4 && hist_metric == 2'd0;\n"
     "    end else begin\n"
     "      hist_read_mutant <= take && request_indirect && !request_we && target == 3'd4 && hist_metric == 2'd0;\n"
     "    end\n"
     "  end\n\n"
     "  always_ff @(posedge clk) begin\n    if (take) begin\n      target_channel <= target[1:0];"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"hist_read_pair.py: {source} has {text.count(old)} copies of {old.splitlines()[0]!r}, expected 1")
    text = text.replace(old, new)
open(target, "w").write(text)
