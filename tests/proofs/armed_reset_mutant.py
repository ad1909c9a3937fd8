#!/usr/bin/env python3
# ============================================================================
# armed_reset_mutant.py    Playout copy with its trigger resets as parameters
# ============================================================================

import sys

# The mutant's register loads monitor_armed in reset too, as the mutant draw
# leaves it. The same choice for trigger_valid_q feeds the bad input.
EDITS = [
    ("module playout\n  import hanley_ref_pkg::*;\n(\n",
     "module playout_reset\n  import hanley_ref_pkg::*;\n"
     "#(\n  parameter bit ARMED_RESET = 1'b1,\n  parameter bit VALID_RESET = 1'b1\n)\n(\n"),
    ("      trigger_valid_q   <= 1'b0;\n",
     "      trigger_valid_q   <= VALID_RESET ? 1'b0 : trig_valid;\n"),
    ("      trigger_armed_q   <= 1'b0;\n",
     "      trigger_armed_q   <= ARMED_RESET ? 1'b0 : monitor_armed;\n"),
]


def main(source, target):
    text = open(source).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"armed_reset_mutant: {count} matches, not 1, of {old.strip()!r} in {source}")
        text = text.replace(old, new)
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: armed_reset_mutant.py PLAYOUT.sv TARGET.sv")
    main(*sys.argv[1:])
