#!/usr/bin/env python3
# Generated inputs of the flow gate's self-test
import os
import sys

GOOD = """gate: reading constraints/{mode}.sdc
gate: check_setup begin
gate: check_setup end
gate: slack {mode} slow setup 7.8 hold 31.9
gate: slack {mode} fast setup 123.4 hold 10.7
{layout}gate: done
"""
LAYOUT = """gate: placement legal
gate: supply connected: VDD
gate: supply connected: VSS
gate: unrouted nets 0
"""


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    # write a clean pair of logs and an empty violation report
    func = GOOD.format(mode="func", layout=LAYOUT)
    shift = GOOD.format(mode="shift", layout="")
    write(f"{out}/func.log", func)
    write(f"{out}/shift.log", shift)
    write(f"{out}/drc.rpt", "")
    write(f"{out}/pending", "")

    # write one broken copy for each fault the gate must catch
    write(f"{out}/func_setup.log", func.replace("slow setup 7.8", "slow setup -3.2"))
    write(f"{out}/func_hold.log", func.replace("fast setup 123.4 hold 10.7", "fast setup 123.4 hold -1.0"))
    write(f"{out}/func_unmatched.log", func.replace("gate: check_setup begin",
                                                    "[WARNING STA-0366] port 'nosuch' not found.\ngate: check_setup begin"))
    write(f"{out}/func_unconstrained.log", func.replace("gate: check_setup end",
                                                        "Warning: There are 2 unconstrained endpoints.\n  u_a/D\n  u_b/D\ngate: check_setup end"))
    write(f"{out}/func_placement.log", func.replace("gate: placement legal", "gate: placement fault: overlap"))
    write(f"{out}/func_supply.log", func.replace("gate: supply connected: VSS\n", ""))
    write(f"{out}/func_unrouted.log", func.replace("unrouted nets 0", "unrouted nets 3"))
    write(f"{out}/func_cut.log", func.replace("gate: done\n", ""))
    write(f"{out}/drc_marker.rpt", "  violation type: Short\n    srcs: net1 net2\n")
    write(f"{out}/pending_setup", "flow_func_slow_setup  3.2 ps short, listed to test the gate\n")
    print(f"flow gate inputs in {out}")


if __name__ == "__main__":
    main()
