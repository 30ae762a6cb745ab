#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from readers import report

SLACK = re.compile(r"^worst slack (max|min) (-?[0-9.]+|INF)\s*$")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_slack(path):
    for line in path.read_text().splitlines():
        match = SLACK.match(line.strip())
        if match:
            return float("inf") if match.group(2) == "INF" else float(match.group(2))
    raise ValueError(f"{path}: no worst slack line")


def gate(name, passed, figure, limit, pending):
    listed = name in pending
    if not passed and listed:
        print(f"flow_gate: {name} is listed as open")
    return report(name, passed, figure, limit) or listed


def level_items(build, level, stage, pending):
    reports = build / level / "reports"
    passed = True

    # slack
    setup_file = reports / f"{stage}_wns.rpt"
    slack = read_slack(setup_file)
    passed &= gate(f"flow_gate.{level}.setup", slack >= 0, f"{slack:g}ps", "0ps", pending)
    if stage == "final":
        hold = read_slack(reports / "final_whs.rpt")
        passed &= gate(f"flow_gate.{level}.hold", hold >= 0, f"{hold:g}ps", "0ps", pending)

        # router faults
        drc_text = (reports / "final_drc.rpt").read_text()
        faults = len(re.findall(r"^\s*violation type", drc_text, re.MULTILINE))
        passed &= gate(f"flow_gate.{level}.drc", faults == 0, str(faults), "0", pending)

        # placement legality, macros included
        placement_file = reports / "final_placement.rpt"
        text = placement_file.read_text() if placement_file.exists() else None
        if text is None:
            raise ValueError(f"{placement_file}: missing")
        illegal = len([line for line in text.splitlines() if line.strip()])
        passed &= gate(f"flow_gate.{level}.placement", illegal == 0, str(illegal), "0", pending)

        # open nets and supplies from the final log
        log = (build / level / "logs" / "final.log").read_text()
        opens = re.findall(r"^final: (\d+) unconnected (nets|supplies)", log, re.MULTILINE)
        if len(opens) != 2:
            raise ValueError(f"{build / level / 'logs' / 'final.log'}: no connectivity summary")
        for count, kind in opens:
            passed &= gate(f"flow_gate.{level}.{kind}", int(count) == 0, count, "0", pending)
    return passed


def main():
    parser = argparse.ArgumentParser(description="the flow's own reports against the open items")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--stage", choices=["place", "final"], default="final")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    passed = True
    for level in args.levels:
        try:
            passed &= level_items(args.build, level, args.stage, pending)
        except (OSError, ValueError) as error:
            print(f"flow_gate: {error}", file=sys.stderr)
            passed &= report(f"flow_gate.{level}.reports", False, "unread", "readable")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
