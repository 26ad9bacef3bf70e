#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

LEVEL = "rpa_port"
SIGNOFF_FILES = ["power/instances.tsv", "power/clocks.log", "power/power.tcl", "power/ports.sdc",
                 "activity/activity.tcl", "report.json"]


def lay_out(root, folder):
    os.makedirs(os.path.join(folder, "layout", LEVEL))
    os.symlink(os.path.join(root, "layout", LEVEL, "6_final.v"), os.path.join(folder, "layout", LEVEL, "6_final.v"))
    for name in SIGNOFF_FILES:
        target = os.path.join(folder, "signoff", LEVEL, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        os.symlink(os.path.join(root, "signoff", LEVEL, name), target)


def replace(folder, name, edit):
    path = os.path.join(folder, "signoff", LEVEL, name)
    source = os.path.realpath(path)
    os.unlink(path)
    if edit is None:
        return
    with open(source) as original:
        text = original.read()
    with open(path, "w") as changed:
        changed.write(edit(text))


def cut_lines(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[: len(lines) // 2])


def cut_bytes(text):
    return text[: len(text) // 2 + 7]


def stray_line(text):
    return text.replace("SCRIPT FINISHED", "GROUP clock\nSCRIPT FINISHED")


def foreign_instance(text):
    header, first, rest = text.split("\n", 2)
    return "\n".join([header, "u_rx_fifo.no_such_cell" + first[first.index("\t"):], rest])


CASES = [
    ("good inputs", None, None, None),
    ("missing clocks.log", "power/clocks.log", None, "missing file"),
    ("instances.tsv cut between lines", "power/instances.tsv", cut_lines, "(truncated table?)"),
    ("instances.tsv cut inside a line", "power/instances.tsv", cut_bytes, "the file is truncated"),
    ("unparsed line in clocks.log", "power/clocks.log", stray_line, "unparsed line"),
    ("instance missing from the netlist", "power/instances.tsv", foreign_instance, "is not in the netlist"),
]


def main():
    parser = argparse.ArgumentParser(description="Runs the power report on bad copies of a level's outputs.")
    parser.add_argument("--root", default="build")
    parser.add_argument("--clock-only", required=True)
    arguments = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.py")
    root = os.path.abspath(arguments.root)
    passed = failed = 0
    for label, name, edit, expected in CASES:
        with tempfile.TemporaryDirectory() as folder:
            lay_out(root, folder)
            if name:
                replace(folder, name, edit)
            run = subprocess.run([sys.executable, script, "report", "--root", folder, "--level", LEVEL,
                                  "--clock-only", arguments.clock_only, "--out", os.path.join(folder, "out.txt")],
                                 capture_output=True, text=True)
            message = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else ""
            if expected is None:
                good = run.returncode == 0 and os.path.getsize(os.path.join(folder, "out.txt")) > 0
            else:
                good = run.returncode != 0 and expected in message
            print(f"{'PASS' if good else 'FAIL'} {label}: exit {run.returncode}, {message or 'no message'}")
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
