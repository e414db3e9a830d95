#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutate.py : writes the mutated RTL copies for the proofs
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

LANE_MODULE     = ("module kcp_lane #(", "module kcp_lane_mutant #(")
CHOLESKY_MODULE = ("module kcp_cholesky (", "module kcp_cholesky_mutant (")
PROGRAM_MODULE  = ("module kcp_chol_program (", "module kcp_chol_program_mutant (")
PROGRAM_USE     = ("  kcp_chol_program u_program (", "  kcp_chol_program_mutant u_program (")

NEAR_MATCH = "      near_match[p]   = issue_valid[WRITEBACK - 1] && issue_dst[WRITEBACK - 1] == read_index[p];"
LAST       = "  assign last = addr == 9'(PROGRAM_LENGTH - 1);"

# Each mutant lists its files as (RTL file, output name, edits). Every edit
# must match exactly once.
MUTANTS = {
    # Survivor 1: job_end of the lane loads its reset value at every edge
    "lane_job_end": [
        ("rtl/kcp_lane.sv", "kcp_lane_mutant.sv", [
            LANE_MODULE,
            ("      job_end     <= drain_job_end;", "      job_end     <= 1'b0;"),
        ]),
    ],
    # Survivor 106: start_ready reads the full flag of the other set
    "lane_start_ready": [
        ("rtl/kcp_lane.sv", "kcp_lane_mutant.sv", [
            LANE_MODULE,
            ("  assign start_ready   = (more_ksteps | queue_valid) & buffer_full[next_set];",
             "  assign start_ready   = (more_ksteps | queue_valid) & buffer_full[!next_set];"),
        ]),
    ],
    # Bad input: the root gate is not held open after reset
    "lane_reset_hold": [
        ("rtl/kcp_lane.sv", "kcp_lane_mutant.sv", [
            LANE_MODULE,
            ("      lane_hold <= '1;", "      lane_hold <= '0;"),
        ]),
    ],
    # Bad input: a k step starts from the other set
    "lane_kstep_set": [
        ("rtl/kcp_lane.sv", "kcp_lane_mutant.sv", [
            LANE_MODULE,
            ("& (more_ksteps | queue_valid) & buffer_full[next_set];\n  assign job_start",
             "& (more_ksteps | queue_valid) & buffer_full[!next_set];\n  assign job_start"),
        ]),
    ],
    # Survivor 5: no forwarding from six words back into port c
    "chol_forward_c": [
        ("rtl/kcp_cholesky.sv", "kcp_cholesky_mutant.sv", [
            CHOLESKY_MODULE,
            (NEAR_MATCH, NEAR_MATCH.replace("&& issue_dst", "&& (p == 2 ? 1'b0 : issue_dst").replace("[p];", "[p]);")),
        ]),
    ],
    # Bad input: no forwarding from six words back into port a
    "chol_forward_a": [
        ("rtl/kcp_cholesky.sv", "kcp_cholesky_mutant.sv", [
            CHOLESKY_MODULE,
            (NEAR_MATCH, NEAR_MATCH.replace("&& issue_dst", "&& (p == 0 ? 1'b0 : issue_dst").replace("[p];", "[p]);")),
        ]),
    ],
    # Survivor 19: last at address 452
    "chol_last_452": [
        ("rtl/kcp_cholesky.sv", "kcp_cholesky_mutant.sv", [CHOLESKY_MODULE, PROGRAM_USE]),
        ("rtl/kcp_chol_program.sv", "kcp_chol_program_mutant.sv", [
            PROGRAM_MODULE,
            (LAST, LAST.replace("9'(PROGRAM_LENGTH - 1)", "(9'(PROGRAM_LENGTH - 1) ^ 9'd4)")),
        ]),
    ],
    # Bad input: last at address 456
    "chol_last_456": [
        ("rtl/kcp_cholesky.sv", "kcp_cholesky_mutant.sv", [CHOLESKY_MODULE, PROGRAM_USE]),
        ("rtl/kcp_chol_program.sv", "kcp_chol_program_mutant.sv", [
            PROGRAM_MODULE,
            (LAST, LAST.replace("9'(PROGRAM_LENGTH - 1)", "(9'(PROGRAM_LENGTH - 1) ^ 9'd8)")),
        ]),
    ],
    # Bad input: last at address 8, in the first seed step
    "chol_last_8": [
        ("rtl/kcp_cholesky.sv", "kcp_cholesky_mutant.sv", [CHOLESKY_MODULE, PROGRAM_USE]),
        ("rtl/kcp_chol_program.sv", "kcp_chol_program_mutant.sv", [
            PROGRAM_MODULE,
            (LAST, LAST.replace("9'(PROGRAM_LENGTH - 1)", "9'd8")),
        ]),
    ],
    # Bad input for the forwarding lemma: address 60 reads on port c the
    # destination of the multiply-add at address 54
    "chol_program_c": [
        ("rtl/kcp_chol_program.sv", "kcp_chol_program.sv", [
            ("9'd60: micro_op = 66'h3301429e000000000;", "9'd60: micro_op = 66'h33014295000000000;"),
        ]),
    ],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()

    args.output.mkdir(parents=True, exist_ok=True)
    for source, name, edits in MUTANTS[args.mutant]:
        text = (args.root / source).read_text()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutate.py: {source}: {count} matches for {old!r}")
            text = text.replace(old, new)
        (args.output / name).write_text(text)


if __name__ == "__main__":
    main()
