#!/usr/bin/env python3
# ============================================================================
# mutate.py  RTL copy with one sign-off mutant in one instance
# ============================================================================

"""Copy the RTL and place one mutant of the partition's draw in it.

Usage: mutate.py NUMBER RTL_DIR OUT_DIR

Each edit replaces a fragment of one source line with a choice between the
mutated and the original expression. The choice is made at time 0 by the
instance path, so that a module shared by several instances is mutated in
the one instance that the draw names. The mutated instance prints its path
once, which the caller counts. Exit 2 when a number, file or fragment is not
found as written.
"""

import os
import shutil
import sys

# ----------------------------------------------------------------------------
# Mutants: instance path suffix, then (file, line, fragment, replacement)
# ----------------------------------------------------------------------------

MUTANTS = {
    # read_pending: 'bist_en_q & macro_bist_men' stuck at 1
    "1": ("u_snapshot.g_snap[2].u_sram",
          [("acq_sram.sv", 165, "bist_en_q & macro_bist_men", "1'b1")]),
    # macro_ren: the value after 'else if (reg_req)' stuck at 1
    "4": ("u_snapshot",
          [("acq_snapshot.sv", 162, "~reg_write", "1'b1"),
           ("acq_snapshot.sv", 166, "1'b0", "1'b1")]),
    # read_pending: macro_bist_men stuck at 1
    "11": ("g_lane[0].u_lane.u_sram",
           [("acq_sram.sv", 165, "macro_bist_men", "1'b1")]),
    # bist_men_q stuck at 1
    "18": ("u_rec_lo",
           [("acq_sram.sv", 78, "bist_men_q", "1'b1")]),
    # busy: 'count_held == 0' stuck at 0, so busy stays set
    "110": ("u_seq",
            [("acq_sweep_seq.sv", 222, "1'b0", "busy")]),
}


def declaration(suffix):
    """Lines that set mutant_on in the instance whose path ends in suffix."""
    return [
        "",
        "  // Mutant of the port comparison, on in one instance",
        "  string mutant_path;",
        "  bit    mutant_on = 1'b0;",
        "",
        "  initial begin",
        "    mutant_path = $sformatf(\"%m\");",
        "    if (mutant_path.len() >= %d &&" % len(suffix),
        "        mutant_path.substr(mutant_path.len() - %d, mutant_path.len() - 1) == \"%s\") begin"
        % (len(suffix), suffix),
        "      mutant_on = 1'b1;",
        "      $display(\"MUTANT ON %s\", mutant_path);",
        "    end",
        "  end",
    ]


def stop(message):
    print("mutate.py: " + message, file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 4:
        stop("usage: mutate.py NUMBER RTL_DIR OUT_DIR")
    number, source, target = sys.argv[1:]
    if number not in MUTANTS:
        stop("no mutant %s" % number)
    suffix, edits = MUTANTS[number]

    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)

    # Edits by line number first, then the declaration after the port list
    for name in sorted({edit[0] for edit in edits}):
        path = os.path.join(target, name)
        with open(path) as handle:
            lines = handle.read().split("\n")
        for file_name, line, fragment, replacement in edits:
            if file_name != name:
                continue
            text = lines[line - 1]
            if text.count(fragment) != 1:
                stop("%s:%d does not hold '%s' once: %s" % (name, line, fragment, text.strip()))
            lines[line - 1] = text.replace(fragment, "(mutant_on ? (%s) : (%s))"
                                           % (replacement, fragment))
        header_end = next((index for index, text in enumerate(lines) if text == ");"), None)
        if header_end is None:
            stop("%s has no port list ending in ');'" % name)
        lines[header_end + 1:header_end + 1] = declaration(suffix)
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
