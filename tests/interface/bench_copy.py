#!/usr/bin/env python3
# ============================================================================
# bench_copy.py : testbench copy with the interface cases
# ============================================================================

"""Copy a testbench folder and add the interface cases to its copy.

The copy gains the runs stale_echo_wait and register_clock from
cases.sv, the plusargs +window and +sequential_percent for the workload
run, and +watchdog_ns. Every edit must match exactly once, or the script
stops without writing the copy.
"""

import pathlib
import re
import shutil
import sys

RUN_SELECTION = "  // Run selection, watchdog and verdict\n"
RULE = "  // " + "=" * 74 + "\n"
REGISTER_RESET_CASE = '      "reset_reg":      run_register_reset();\n'
NEW_CASES = ('      "stale_echo_wait": run_stale_echo_wait();\n'
             '      "register_clock": run_register_clock();\n')
WINDOW = "    window = 3000;\n"
WINDOW_PLUSARGS = ('    if (!$value$plusargs("window=%d", window))\n'
                   '      window = 3000;\n'
                   '    void\'($value$plusargs("sequential_percent=%d", sequential_percent));\n')
WATCHDOG = re.compile(r"    #\((.*)\);\n(    \$display\(\"BENCH FAIL watchdog)")


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"bench_copy.py: {what} found {count} times, expected once")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bench_copy.py BENCH_DIR CASES_FILE OUT_DIR")
    bench = pathlib.Path(sys.argv[1])
    cases = pathlib.Path(sys.argv[2]).read_text()
    out = pathlib.Path(sys.argv[3])

    text = (bench / "l2p_tb.sv").read_text()
    text = replace_once(text, RULE + RUN_SELECTION, cases + RULE + RUN_SELECTION, "the run selection's title")
    text = replace_once(text, REGISTER_RESET_CASE, REGISTER_RESET_CASE + NEW_CASES, "the reset_reg case")
    text = replace_once(text, WINDOW, WINDOW_PLUSARGS, "the workload window")

    matches = WATCHDOG.findall(text)
    if len(matches) != 1:
        sys.exit(f"bench_copy.py: the watchdog found {len(matches)} times, expected once")
    text = WATCHDOG.sub(lambda match: '    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))\n'
                        + f"      watchdog_ns = {match.group(1)};\n"
                        + "    #(watchdog_ns);\n"
                        + match.group(2), text)

    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(bench, out)
    (out / "l2p_tb.sv").write_text(text)


if __name__ == "__main__":
    main()
