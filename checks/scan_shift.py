#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : chain lengths and netlist copies for the shift test
# ----------------------------------------------------------------------------
import re
import sys

BAND_CHAINS = 6
BAND_LINKS = 24


def chain_lengths(log_path):
    lengths = {}
    with open(log_path) as log:
        for line in log:
            match = re.search(r"chain scan_in\[(\d+)\]\s+(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# Expected lengths
# The top's check lists only its own chains. A chain below BAND_LINKS runs
# through the chain of the same index modulo six in band index // 6.
def lengths(level, level_log, band_log, out_path, count):
    own = chain_lengths(level_log)
    band = chain_lengths(band_log) if level == "top" else own
    values = []
    for chain in range(count):
        if level == "top" and chain < BAND_LINKS:
            value = band.get(chain % BAND_CHAINS)
        else:
            value = own.get(chain)
        if value is None:
            sys.exit(f"scan_shift: no length for chain {chain} of {level}")
        values.append(value)
    with open(out_path, "w") as out:
        out.writelines(f"{value:x}\n" for value in values)
    for chain, value in enumerate(values):
        print(f"expected  chain {chain:2d}  {value:4d}")


# Netlist copy
# The kit's Verilog models carry the R flavour only, and the L and SL cells
# share its function, so every instance is mapped to R. Fill, tap and decap
# cells have no pins and are dropped, which removes most instances. Flops
# are then mapped to the delayed wrappers of the testbench.
PHYSICAL = re.compile(r"^\s*(?:FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_R\s+\S+\s*\(\);\n", re.M)


def netlist(in_path, out_path, broken):
    with open(in_path) as source:
        text = source.read()
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)
    text = PHYSICAL.sub("", text)
    text = re.sub(r"^(\s*)((?:SDFH|DFFHQN)x[123]|DFFASRHQNx1)_ASAP7_75t_R\b", r"\1delayed_\2", text, flags=re.M)

    if broken is not None:
        text = break_chain(text, broken)

    with open(out_path, "w") as out:
        out.write(text)


# Broken chain
# From scan_in of the chain, buffers are followed to the first SI pin or to
# the scan_in port of a band instance, and that input is tied low. At the
# top, the band chains are so broken at the band's pin and the band netlist
# stays as it is.
def break_chain(text, chain):
    net = f"scan_in[{chain}]"
    for _ in range(32):
        pin = re.compile(r"\.SI\(" + re.escape(net) + r"\)")
        if pin.search(text):
            print(f"broken    chain {chain}  SI on net {net} tied low")
            return pin.sub(".SI(1'b0)", text, count=1)

        for port in re.finditer(r"\.scan_in\(\{([^}]*)\}\)", text):
            bits = [bit.strip() for bit in port.group(1).split(",")]
            if net in bits:
                bits[bits.index(net)] = "1'b0"
                print(f"broken    chain {chain}  band scan_in on net {net} tied low")
                return text[:port.start(1)] + ", ".join(bits) + text[port.end(1):]

        driver = re.search(r"\.A\(" + re.escape(net) + r"\),\s*\.Y\(([^)]+)\)\)", text)
        if not driver:
            break
        net = driver.group(1).strip()
    sys.exit(f"scan_shift: no SI or band input found on chain {chain}")


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "lengths":
        lengths(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], int(sys.argv[6]))
    elif command == "netlist":
        netlist(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else None)
    else:
        sys.exit(f"scan_shift: unknown command {command}")
