#!/usr/bin/env python3
# Deliberate test bug: plants one fault in a copy of the routed layout, for the sign-off run's fault
# check, to show that the project's own scan, reset and electromigration checks catch it.
import argparse
import re
import sys


# NETLIST FAULTS
def tie_pin(text, instance, pin, value):
    start = text.find(f" {instance} ")
    if start < 0:
        sys.exit(f"plant: no instance {instance}")
    end = text.index(");", start)
    cell = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({value})", cell)
    if count != 1:
        sys.exit(f"plant: {instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def scan_enable(path):
    # A flop in the middle of the control chain that never takes its scan input breaks the chain there.
    text = open(path).read()
    text = tie_pin(text, r"\u_ctrl.admit_buf$_DFFE_PP0P_", "SCE", "1'b0")
    open(path, "w").write(text)
    print("plant: scan enable of u_ctrl.admit_buf tied low")


def reset_pin(path):
    # The input's beat count loses its reset, so pp_ready has no defined value after reset.
    text = open(path).read()
    for bit in range(7):
        text = tie_pin(text, rf"\u_input.beat_count[{bit}]$_DFF_PP0_", "RESET_B", "1'b1")
    open(path, "w").write(text)
    print("plant: reset of u_input.beat_count tied inactive")


# LAYOUT FAULT
def narrow_strap(path):
    # A quarter of the width of the south VSS strap beside the pad at 1318.96 um, so that it carries
    # about four times its share of the DC limit (29% of it at release 2.0's peak).
    text = open(path).read()
    strap = "NEW Metal5 4400 + SHAPE STRIPE ( 1282555 41780 ) ( 1970400 41780 )"
    if text.count(strap) != 1:
        sys.exit("plant: south VSS strap not found")
    open(path, "w").write(text.replace(strap, strap.replace("4400", "1100")))
    print("plant: south VSS Metal5 strap narrowed to 1.1 um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-enable", "reset-pin", "narrow-strap"])
    parser.add_argument("path")
    args = parser.parse_args()
    {"scan-enable": scan_enable, "reset-pin": reset_pin, "narrow-strap": narrow_strap}[args.fault](args.path)


if __name__ == "__main__":
    main()
