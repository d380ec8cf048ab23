#!/usr/bin/env python3
"""Stage times of finished builds, read from the logs that the flow and sign-off leave behind.

A sign-off tool run is timed from its command file to the last write of its log, and runs that
went side by side each count in full."""

import argparse
import json
import os
import re
import sys

FLOW_LOGS = os.path.join("flow", "logs", "asap7", "leveret", "base")
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\..*Peak memory: (\d+)KB\.")


class StageError(Exception):
    pass


def flow_stages(build):
    """Each stage log of the flow with its elapsed seconds and peak memory in MB."""
    folder = os.path.join(build, FLOW_LOGS)
    if not os.path.isdir(folder):
        raise StageError("no flow logs in %s" % folder)
    stages = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log"):
            continue
        found = None
        with open(os.path.join(folder, name), errors="replace") as handle:
            for line in handle:
                match = ELAPSED.match(line)
                if match:
                    hours, minutes, seconds, peak = match.groups()
                    found = (int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds), int(peak) / 1024)
        # A stage log that holds no elapsed line ran no tool of the flow's own (the merge step)
        if found is not None:
            stages.append((name[:-4], found[0], found[1]))
    if not stages:
        raise StageError("no stage log in %s gives its elapsed time" % folder)
    return stages


def signoff_tools(folder):
    """Each tool run of a sign-off output folder: the time from its command file to its log's last write."""
    if not os.path.isdir(folder):
        raise StageError("no sign-off output in %s" % folder)
    runs = []
    for root, _, files in os.walk(folder):
        for name in files:
            if not name.endswith(".log.cmd"):
                continue
            log = os.path.join(root, name[:-4])
            command = os.path.join(root, name)
            if not os.path.isfile(log):
                raise StageError("%s has no log beside it" % command)
            runs.append((os.path.relpath(log, folder), os.path.getmtime(log) - os.path.getmtime(command)))
    if not runs:
        raise StageError("no tool command file in %s" % folder)
    return sorted(runs)


def signoff_checks(folder):
    """Each check's seconds as the sign-off report gives them."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise StageError("no report.json in %s" % folder)
    with open(path) as handle:
        checks = json.load(handle).get("checks")
    if not isinstance(checks, dict) or not checks:
        raise StageError("%s lists no checks" % path)
    return [(name, float(check["seconds"])) for name, check in checks.items() if check.get("seconds") is not None]


def minutes(seconds):
    return "%.1f" % (seconds / 60)


def table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


def report(builds):
    parts = []
    summary = []
    for build in builds:
        has_flow = os.path.isdir(os.path.join(build, FLOW_LOGS))
        signoff_root = os.path.join(build, "signoff")
        signoffs = sorted(os.path.join(signoff_root, name) for name in os.listdir(signoff_root)
                          if os.path.isdir(os.path.join(signoff_root, name))) if os.path.isdir(signoff_root) else []
        if not has_flow and not signoffs:
            raise StageError("%s holds neither flow logs nor sign-off output" % build)
        stages = flow_stages(build) if has_flow else []
        tools = [(os.path.join(os.path.basename(folder), name), seconds)
                 for folder in signoffs for name, seconds in signoff_tools(folder)]
        # A check's seconds count from the start of its sign-off run, so the last check's
        # is the run's length
        checks = {folder: signoff_checks(folder) for folder in signoffs}
        signoff_wall = sum(max(seconds for _, seconds in rows) for rows in checks.values() if rows)
        summary.append([build, minutes(sum(seconds for _, seconds, _ in stages)) if stages else "none",
                        "%.0f" % max(peak for _, _, peak in stages) if stages else "none",
                        minutes(signoff_wall) if signoffs else "none",
                        minutes(sum(seconds for _, seconds in tools)) if tools else "none"])
        if stages:
            parts.append(table("Flow stages of %s" % build, ["Stage", "Elapsed (s)", "Peak memory (MB)"],
                               [[name, "%.0f" % seconds, "%.0f" % peak] for name, seconds, peak in stages]))
        for folder in signoffs:
            parts.append(table("Sign-off checks of %s" % folder, ["Check", "Seconds from the start"],
                               [[name, "%.0f" % seconds] for name, seconds in checks[folder]]))
        if tools:
            slowest = sorted(tools, key=lambda run: -run[1])[:8]
            parts.append(table("Slowest sign-off tool runs of %s" % build, ["Log", "Elapsed (s)"],
                               [[name, "%.0f" % seconds] for name, seconds in slowest]))
    parts.insert(0, table("Stage times by build folder",
                          ["Build", "Flow stages (min)", "Flow peak memory (MB)", "Sign-off runs (min)",
                           "Sign-off tool runs, summed (min)"], summary))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", help="build folders, such as build and build/large")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = report(arguments.builds)
    except (StageError, OSError) as error:
        print("stage-times: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("stage times: %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
