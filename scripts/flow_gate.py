#!/usr/bin/env python3
# Routed layout gate for CI
import argparse
import os
import re
import sys
import tomllib


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def allowed_unread(path):
    if not os.path.exists(path):
        return set()
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def read(path, what):
    if not os.path.exists(path):
        raise SystemExit(f"flow_gate: FAIL: {what} {path} is missing")
    return open(path, errors="replace").read()


def main():
    parser = argparse.ArgumentParser(description="Hold the routed layout to the CI gate.")
    parser.add_argument("--log", action="append", required=True, help="MODE=PATH of a gate log")
    parser.add_argument("--drc", required=True, help="the router's violation report of the last step")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--config", default="signoff/icic.toml", help="sign-off configuration with the unread inputs")
    args = parser.parse_args()
    allowed = pending_keys(args.pending)
    unread = allowed_unread(args.config)
    faults = []

    # judge each mode's log
    layout_seen = False
    for entry in args.log:
        mode, path = entry.split("=", 1)
        text = read(path, f"the {mode} gate log")
        print(f"flow_gate: reading {path}")
        if "gate: done" not in text:
            faults.append((f"flow_{mode}_run", "the gate script did not finish"))
            continue
        for match in re.finditer(r"\[WARNING STA-\d+\] (.*not found\.|.*does nothing.*)", text):
            faults.append((f"flow_{mode}_constraints", f"a constraint matches nothing: {match[1]}"))
        setup = text[text.index("gate: check_setup begin"):text.index("gate: check_setup end")]
        for match in re.finditer(r"Warning: There (?:is|are) \d+ unconstrained endpoints?\.\n((?:  \S.*\n?)*)", setup):
            # an input that no logic reads ends no path; sign-off lists those under its unread inputs
            names = [name.strip() for name in match[1].splitlines() if name.strip()]
            left = [name for name in names if name not in unread]
            if left:
                faults.append((f"flow_{mode}_unconstrained", f"{len(left)} unconstrained endpoints, such as {left[0]}"))
        slacks = re.findall(rf"gate: slack {mode} (\w+) setup (\S+) hold (\S+)", text)
        if len(slacks) != 2:
            faults.append((f"flow_{mode}_slack", "the slack lines are missing"))
        for corner, setup_slack, hold_slack in slacks:
            print(f"flow_gate: {mode} {corner}: setup {setup_slack} ps, hold {hold_slack} ps")
            for side, value in (("setup", setup_slack), ("hold", hold_slack)):
                if float(value) < 0:
                    faults.append((f"flow_{mode}_{corner}_{side}", f"{side} slack {value} ps at {corner}"))
        if "gate: placement" in text:
            layout_seen = True
            if "gate: placement legal" not in text:
                faults.append(("flow_placement", "placement or a macro is illegal"))
            for net in ("VDD", "VSS"):
                if f"gate: supply connected: {net}" not in text:
                    faults.append((f"flow_supply_{net}", f"{net} does not reach every supply pin"))
            unrouted = re.search(r"gate: unrouted nets (\d+)", text)
            if not unrouted or int(unrouted[1]) > 0:
                faults.append(("flow_unrouted", f"{unrouted[1] if unrouted else 'unknown'} unrouted nets"))
    if not layout_seen:
        faults.append(("flow_layout", "no log held the placement, supply and routing checks"))

    # count the router's markers
    markers = len(re.findall(r"violation type", read(args.drc, "the router's report"), re.I))
    print(f"flow_gate: router markers {markers}")
    if markers:
        faults.append(("flow_drc", f"{markers} router violations"))

    # compare with the open items
    failed = 0
    for key, text in faults:
        if key in allowed:
            print(f"flow_gate: open  {key}: {text}")
        else:
            print(f"flow_gate: FAIL  {key}: {text}")
            failed += 1
    print("flow_gate: " + ("FAIL" if failed else "PASS") + f" ({len(faults)} faults, {failed} not listed as open)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
