#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

SCAN_DATA, SCAN_OUTPUT = "SCD", "Q"

# cells that a chain may pass through: input, output, whether it inverts
CHAIN_CELLS = (("sg13g2_buf_*", "A", "X", False), ("sg13g2_dlygate4sd?_1", "A", "X", False),
               ("sg13g2_inv_*", "A", "Y", True))


class Failure(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Instances with their pin connections, and the nets joined by assign statements."""
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\S+)", text, re.M)
    if not module:
        raise Failure(f"{path} holds no module")
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\);", text, re.M | re.S):
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[net_name(name)] = (master, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
        aliases[net_name(left)] = net_name(right)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="hex file, one {inverted, length[15:0]} word per chain")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    ends = {}
    for left, right in aliases.items():
        if left.startswith("scan_out["):
            ends[right] = left

    def passing(master):
        for pattern, entry, exit, inverting in CHAIN_CELLS:
            if fnmatch.fnmatchcase(master, pattern):
                return entry, exit, inverting
        return None

    def next_stops(net, chain):
        """Scan inputs and the chain's end reached from a net, through chain cells."""
        stops, pending, seen = [], [(net, False)], set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if ends.get(net) == f"scan_out[{chain}]" or net == f"scan_out[{chain}]":
                stops.append(("end", None, inverted))
            for inst, pin in loads.get(net, ()):
                master, pins = instances[inst]
                if pin == SCAN_DATA:
                    stops.append(("flop", inst, inverted))
                    continue
                through = passing(master)
                if through and pin == through[0] and through[1] in pins:
                    pending.append((pins[through[1]], inverted != through[2]))
        return stops

    words, lengths, faults, reached = [], [], [], set()
    for chain in range(args.chains):
        net, length, inverted = f"scan_in[{chain}]", 0, False
        while True:
            stops = next_stops(net, chain)
            if len(stops) != 1:
                kinds = ", ".join(f"{kind} {inst or ''}".strip() for kind, inst, _ in stops) or "nothing"
                faults.append(f"chain {chain}: after {length} registers the chain reaches {kinds}")
                break
            kind, inst, flipped = stops[0]
            inverted ^= flipped
            if kind == "end":
                break
            if inst in reached:
                faults.append(f"chain {chain}: {inst} is reached twice")
                break
            reached.add(inst)
            length += 1
            net = instances[inst][1].get(SCAN_OUTPUT)
            if net is None:
                faults.append(f"chain {chain}: {inst} has no {SCAN_OUTPUT}")
                break
        lengths.append(length)
        words.append((int(inverted) << 16) | length)

    if faults:
        for fault in faults:
            print(fault)
        raise Failure(f"{len(faults)} chains not traced")
    if not all(lengths) or max(lengths) >= 1 << 16:
        raise Failure(f"chain lengths out of range: {lengths}")
    with open(args.out, "w") as out:
        out.write("// {inverted, length[15:0]} of each scan chain, traced from the netlist\n")
        for word in words:
            out.write(f"{word:05x}\n")
    inverted = sum(word >> 16 for word in words)
    print(f"{args.chains} chains of {min(lengths)} to {max(lengths)} registers, {sum(lengths)} in all, "
          f"{inverted} inverting, traced from {args.netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as error:
        print(f"scan chains could not be traced: {error}")
        print("scan_chains FAIL")
        sys.exit(2)
