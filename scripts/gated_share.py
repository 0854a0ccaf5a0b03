"""Share of the flops behind a clock gate, from a flat netlist: python3 scripts/gated_share.py NETLIST.v...

A flop counts as gated when the net at its clock pin is driven, through clock buffers and inverters
only, by the output of an integrated clock gate (ICG*)."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUTS = {"Y", "GCLK", "Q", "QN"}


def share(path):
    with open(path) as handle:
        text = handle.read()
    driver_of = {}
    flop_clocks = []
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver_of[net] = (cell, pins)
        if FLOP.match(cell) and "CLK" in pins:
            flop_clocks.append(pins["CLK"])
    if not flop_clocks:
        raise SystemExit(f"gated_share: FAIL no flops in {path}")
    gated = 0
    for net in flop_clocks:
        for _ in range(64):
            if net not in driver_of:
                break
            cell, pins = driver_of[net]
            if cell.startswith("ICG"):
                gated += 1
                break
            if not BUFFER.match(cell) or "A" not in pins:
                break
            net = pins["A"]
    return gated, len(flop_clocks)


for netlist in sys.argv[1:]:
    gated, flops = share(netlist)
    print(f"gated_share: {gated} of {flops} flops behind a clock gate ({100.0 * gated / flops:.1f} %) in {netlist}")
