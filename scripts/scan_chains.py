import re
import sys

CHAINS = 8


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def verilog_names(path):
    names = set()
    pattern = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


chain_path, netlist_path, include_path = sys.argv[1:4]

# chain file
lines = open(chain_path).read().splitlines()
if not lines or lines[0].split() != ["chain", "position", "instance", "inversion"]:
    fail(f"{chain_path} does not start with the line 'chain position instance inversion'")
chains = {}
entry = re.compile(r"^(\d+) (\d+) (\S+) ([01])$")
for number, line in enumerate(lines[1:], start=2):
    match = entry.match(line)
    if not match:
        fail(f"{chain_path} line {number} is not understood: {line!r}")
    chain, position, instance, inversion = match.groups()
    chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", ""), int(inversion)))

if sorted(chains) != list(range(CHAINS)):
    fail(f"{chain_path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
for chain, flops in chains.items():
    positions = [position for position, _, _ in flops]
    if positions != list(range(len(flops))):
        fail(f"chain {chain} positions are not 0 to {len(flops) - 1} in order")
    for position, instance, inversion in flops:
        if inversion != (position + 1) % 2:
            fail(f"chain {chain} position {position} ({instance}) has inversion {inversion}, but every SDFH inverts")

# the netlist's scan flops, each in one chain
scan_flops = verilog_names(netlist_path)
listed = [instance for flops in chains.values() for _, instance, _ in flops]
if len(set(listed)) != len(listed):
    fail("an instance is listed twice in the chains")
missing = [instance for instance in listed if instance not in scan_flops]
if missing:
    fail(f"{len(missing)} chain instances are not scan flops of the netlist, first {missing[0]}")
left_out = scan_flops - set(listed)
if left_out:
    fail(f"{len(left_out)} scan flops of the netlist are in no chain, first {sorted(left_out)[0]}")

# lengths and output inversions for the testbench
with open(include_path, "w") as include:
    include.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
    for chain in range(CHAINS):
        include.write(f"    {chain}: return {len(chains[chain])};\n")
    include.write("    default: return 0;\n  endcase\nendfunction\n\n")
    include.write("function automatic bit chain_inversion(input int chain);\n  case (chain)\n")
    for chain in range(CHAINS):
        include.write(f"    {chain}: return {chains[chain][-1][2]};\n")
    include.write("    default: return 0;\n  endcase\nendfunction\n")
for chain in range(CHAINS):
    print(f"scan_shift: chain {chain} {len(chains[chain])} flops, scan_out inverted {chains[chain][-1][2]}")
