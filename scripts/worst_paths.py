#!/usr/bin/env python3
import argparse
import json
import re
import sys
import traceback
from pathlib import Path

FAMILY = {
    "setup": "setup", "output_setup": "setup", "recovery": "setup",
    "hold": "hold", "output_hold": "hold", "removal": "hold",
}
CHECK_WORDS = {
    "setup": "setup", "output_setup": "output delay at the pin", "recovery": "reset recovery",
    "hold": "hold", "output_hold": "output hold at the pin", "removal": "reset removal",
}
PIN_WORDS = {
    "D": "data input", "SCD": "scan data input", "SCE": "scan enable", "GATE": "clock gate enable",
    "RESET_B": "asynchronous reset",
}
ITEM_TEXT = re.compile(r"^(-?[\d.]+(?:e-?\d+)?) ns \(at least (-?[\d.]+)\), (\S+) to (\S+)\s*$")
SLACK_ONLY = re.compile(r"^(-?[\d.]+(?:e-?\d+)?) ns")
FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_(.+)_ns$")
TOLERANCE = 0.0015


class Missing(Exception):
    pass


def report_paths(path):
    paths = []
    text = Path(path).read_text(errors="replace")
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M)
        if not (start and end and slack):
            continue
        # the path's own pins are the startpoint's output and the last pin
        # of the data path
        pins = re.findall(r"[\^v] (\S+) \(", block.split("data arrival time")[0])
        launch = [pin for pin in pins if pin.startswith(start.group(1) + "/")]
        paths.append({
            "start": launch[-1] if launch else start.group(1), "end": pins[-1] if pins else end.group(1),
            "kind": end.group(2), "slack": float(slack.group(1)),
        })
    return paths


def from_timing_report(folder, check, mode, corner, slack):
    family = FAMILY[check]
    report = folder / "timing" / mode / corner / f"{family}.rpt"
    if not report.exists():
        raise Missing(f"{check}/{mode}/{corner} names no path, and {report} does not exist")
    wanted = {"recovery": "recovery check", "removal": "removal check",
              "output_setup": "output port", "output_hold": "output port"}.get(check)
    found = [path for path in report_paths(report) if abs(path["slack"] - slack) <= TOLERANCE]
    # a bound set by set_max_delay is reported as a plain path, whatever
    # sign-off calls the check
    fitting = [path for path in found if wanted and wanted in path["kind"]] or found
    if fitting:
        return fitting[0]["start"], fitting[0]["end"]
    raise Missing(f"{check}/{mode}/{corner}: no path of {slack:.4f} ns in {report}")


def is_port(name):
    return "/" not in name and "$" not in name and "." not in name.split("[")[0]


def limit_of(check, start, end):
    words = CHECK_WORDS[check]
    if check in ("output_setup", "output_hold"):
        return words
    if check in ("recovery", "removal"):
        return f"{words}, from the pin" if is_port(start) else f"{words}, from a synchronizer"
    pin = end.rsplit("/", 1)[-1] if "/" in end else None
    if pin is None:
        where = "an output port"
    elif pin in PIN_WORDS:
        where = f"a {PIN_WORDS[pin]}"
    else:
        where = f"a macro input ({pin})"
    source = ", from an input port" if is_port(start) else ""
    return f"{words} at {where}{source}"


def worst_paths(path):
    path = Path(path)
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise Missing(f"{path} does not exist")
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is no JSON: {error}")
    level = report.get("name")
    slack = report.get("checks", {}).get("slack")
    if not level or not slack:
        raise Missing(f"{path} has no name or no slack check")
    if "items" not in slack or "figures" not in slack:
        raise Missing(f"{path}: the slack check has no items or no figures")

    expected = {}
    for name, figure in slack["figures"].items():
        match = FIGURE.match(name)
        if match:
            family, mode, corner = match.groups()
            expected[(mode, corner, family)] = figure["value"]
    if not expected:
        raise Missing(f"{path}: the slack check has no figure for a mode and corner")

    worst = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in FAMILY:
            continue
        check, mode, corner = parts
        match = ITEM_TEXT.match(item.get("text", ""))
        if match:
            value, start, end = float(match.group(1)), match.group(3), match.group(4)
        else:
            bare = SLACK_ONLY.match(item.get("text", ""))
            if not bare:
                raise Missing(f"{path}: item {item['name']} gives no slack")
            value, start, end = float(bare.group(1)), None, None
        key = (mode, corner, FAMILY[check])
        if key not in worst or value < worst[key]["slack"]:
            worst[key] = {"check": check, "start": start, "end": end, "slack": value}

    # items that name no path take it from the run's timing reports
    for (mode, corner, _), found in worst.items():
        if found["start"] is None:
            found["start"], found["end"] = from_timing_report(path.parent, found["check"], mode, corner, found["slack"])

    rows = []
    for key, figure in expected.items():
        mode, corner, family = key
        if key not in worst:
            raise Missing(f"{path}: no {family} item for {mode} at {corner}, whose figure is {figure}")
        found = worst[key]
        if abs(found["slack"] - figure) > TOLERANCE:
            raise Missing(f"{path}: worst {family} item for {mode} at {corner} is {found['slack']} ns, "
                          f"its figure {figure} ns")
        rows.append({"level": level, "mode": mode, "corner": corner, "family": family, **found,
                     "limit": limit_of(found["check"], found["start"], found["end"])})
    for key in worst:
        if key not in expected:
            raise Missing(f"{path}: items for {key[0]} at {key[1]} have no {key[2]} figure")
    return rows


def rst_table(rows):
    header = ("Level", "Mode", "Corner", "Check", "Start", "End", "Slack (ns)", "Limited by")
    lines = [header]
    for row in rows:
        lines.append((row["level"], row["mode"], row["corner"], row["family"],
                      f"``{row['start']}``", f"``{row['end']}``", f"{row['slack']:+.3f}", row["limit"]))
    text = [".. list-table::", "   :header-rows: 1", ""]
    for line in lines:
        text.append(f"   * - {line[0]}")
        text += [f"     - {cell}" for cell in line[1:]]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold path of each mode and corner from sign-off reports")
    parser.add_argument("reports", nargs="+", help="report.json of a sign-off run, lower levels first")
    parser.add_argument("--out", required=True, help="RST file for the table")
    parser.add_argument("--setup-corner", help="keep setup rows of corners whose name holds this")
    parser.add_argument("--hold-corner", help="keep hold rows of corners whose name holds this")
    args = parser.parse_args()

    try:
        rows = []
        for path in args.reports:
            rows += worst_paths(path)
    except Missing as error:
        print(f"worst paths: FAIL, {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("worst paths: cannot run")
        return 2

    order = {"setup": 0, "hold": 1}
    kept = [row for row in rows
            if not (row["family"] == "setup" and args.setup_corner and args.setup_corner not in row["corner"])
            and not (row["family"] == "hold" and args.hold_corner and args.hold_corner not in row["corner"])]
    levels = list(dict.fromkeys(row["level"] for row in rows))
    modes = list(dict.fromkeys(row["mode"] for row in rows))
    corners = list(dict.fromkeys(row["corner"] for row in rows))
    kept.sort(key=lambda row: (levels.index(row["level"]), order[row["family"]], modes.index(row["mode"]),
                               corners.index(row["corner"])))
    Path(args.out).write_text(rst_table(kept))
    for row in kept:
        print(f"{row['level']:9} {row['mode']:8} {row['corner']:16} {row['family']:5} {row['slack']:+8.3f}  "
              f"{row['start']} -> {row['end']}  ({row['limit']})")
    print(f"worst paths: {len(kept)} of {len(rows)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
