#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Writes one mutated RTL unit for the proofs
# ============================================================================

import argparse
import pathlib
import sys

# Numbers are those of the sign-off draw. The survivors are 10, 20, 104 and
# 105. Mutants 15 and 98 are caught by the testbench and serve as bad
# inputs, as does a drain count armed one short. m105_row5 is mutant 105
# run in a frame that takes credits from row 5, a bad input of the traffic.
MUTANTS = {
    "m10": ("ltm_vfilter", [
        ("ltm_sram_256x128 u_vhist_odd (\n    .clk        (clk),",
         "ltm_sram_256x128 u_vhist_odd (\n    .clk        (~clk),", 1)]),
    "m20": ("ltm_hfilter", [
        ("last_entered <= sum_arriving & sum_last;",
         "last_entered <= 1'b1 & sum_last;", 1)]),
    "m104": ("ltm_hfilter", [
        ("end else if (window_shift & (drain_count != 4'd0)) begin",
         "end else if (~window_shift & (drain_count != 4'd0)) begin", 1)]),
    "m105": ("ltm_rgb_delay", [
        ("if (!unit_rst_n) begin", "if (!1'b1) begin", 2)]),
    "m105_row5": ("ltm_rgb_delay", [
        ("if (!unit_rst_n) begin", "if (!1'b1) begin", 2)]),
    "m15": ("ltm_rgb_delay", [
        ("assign read_even  = slot_valid & ~slot_column[0];",
         "assign read_even  = 1'b0;", 1)]),
    "short_drain": ("ltm_hfilter", [
        ("drain_count <= 4'(HALF);", "drain_count <= 4'(HALF - 1);", 1)]),
    "m98": ("ltm_vfilter", [
        (".enable    (write_odd & f1_credit),",
         ".enable    (1'b0 & f1_credit),", 1)]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module, edits = MUTANTS[args.mutant]
    text = (pathlib.Path(args.rtl) / f"{module}.sv").read_text()

    # The copy is renamed so that it can stand beside the original
    edits = edits + [(f"module {module} ", f"module {module}_b ", 1)]
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            sys.exit(f"mutants.py: {args.mutant}: '{old}' found {found} times, {count} expected")
        text = text.replace(old, new)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{module}_b.sv").write_text(text)
    print(f"mutants.py: {args.mutant} written to {out / (module + '_b.sv')}")


if __name__ == "__main__":
    main()
