#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a stitched netlist
# ============================================================================

import argparse
import json
import re
import sys

from netlist import NetlistError, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER    = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER  = re.compile(r"^INV\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# One step along a chain
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, module, in_port, out_port, blocks):
        self.module = module
        self.in_port = in_port
        self.out_port = out_port
        self.blocks = blocks
        self.loads = module.loads()
        self.assigned = {}
        for left, right in module.assigns:
            self.assigned.setdefault(right, []).append(left)
        self.out_bits = {net: index for index, net in enumerate(module.port_bits(out_port))}

    def output_net(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        if net is None or net.startswith("const:"):
            fail(f"{instance} has no net on {pin}")
        return net

    # Every chain element that a net reaches through buffers, inverters and
    # assigns, with the inversions on the way
    def terminals(self, net, inversions=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        if net in self.out_bits:
            found.append(("port", self.out_bits[net], inversions))
        for left in self.assigned.get(net, []):
            found.extend(self.terminals(left, inversions, seen))
        for instance, pin in self.loads.get(net, []):
            master = self.module.instances[instance][0]
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append(("flop", instance, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                if pin == "A":
                    invert = 1 if INVERTER.match(master) else 0
                    found.extend(self.terminals(self.output_net(instance, "Y"), inversions + invert, seen))
            elif master in self.blocks:
                match = re.fullmatch(rf"{self.in_port}\[(\d+)\]", pin)
                if match:
                    found.append(("block", (instance, int(match.group(1))), inversions))
        return found

    def chain(self, index, visited):
        net = f"{self.in_port}[{index}]"
        length = 0
        inversions = 0
        first = None
        last = None
        while True:
            found = self.terminals(net)
            if len(found) == 0:
                fail(f"chain {index} ends on net {net} after {length} flops, at no flop and no {self.out_port} port")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                fail(f"chain {index} forks at net {net} after {length} flops ({names})")
            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if target != index:
                    fail(f"chain {index} from {self.in_port}[{index}] ends on {self.out_port}[{target}]")
                return {"index": index, "length": length, "inversions": inversions,
                        "parity": inversions % 2, "first": first, "last": last}
            if kind == "flop":
                if target in visited:
                    fail(f"chain {index} reaches {target} a second time")
                visited.add(target)
                first = first or target
                last = target
                length += 1
                inversions += 1
                net = self.output_net(target, "QN")
            else:
                instance, block_chain = target
                master = self.module.instances[instance][0]
                inner = self.blocks[master].get(block_chain)
                if inner is None:
                    fail(f"{instance} ({master}) has no chain {block_chain}")
                key = f"{instance}/{block_chain}"
                if key in visited:
                    fail(f"chain {index} passes {key} a second time")
                visited.add(key)
                first = first or key
                last = key
                length += inner["length"]
                inversions += inner["inversions"]
                net = self.output_net(instance, f"{self.out_port}[{block_chain}]")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS.json",
                        help="chains of a hardened block, from an earlier trace of its netlist")
    parser.add_argument("--json", required=True, help="chain table written here")
    parser.add_argument("--plusargs", required=True, help="simulator arguments written here")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        fail(f"{args.netlist}: {error}")
    if args.top not in modules:
        fail(f"{args.netlist} has no module {args.top}")
    module = modules[args.top]
    for port in (args.in_port, args.out_port):
        if port not in module.ports:
            fail(f"{args.top} has no port {port}")

    blocks = {}
    block_flops = {}
    for item in args.block:
        name, _, path = item.partition("=")
        try:
            table = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"block {name}: {error}")
        blocks[name] = {chain["index"]: chain for chain in table["chains"]}
        block_flops[name] = table["scan_flops"]

    tracer = Tracer(module, args.in_port, args.out_port, blocks)
    visited = set()
    chains = [tracer.chain(index, visited) for index in range(len(module.port_bits(args.in_port)))]
    if len(module.port_bits(args.out_port)) != len(chains):
        fail(f"{len(chains)} chain inputs and {len(module.port_bits(args.out_port))} chain outputs")

    # Every scan flop and every chain of a block must be on exactly one chain
    own_flops = [name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
    loose = [name for name in own_flops if name not in visited]
    for name, (master, _) in module.instances.items():
        if master in blocks:
            loose += [f"{name}/{chain}" for chain in blocks[master] if f"{name}/{chain}" not in visited]
    total = len(own_flops) + sum(block_flops[master] for _, (master, _) in module.instances.items()
                                 if master in block_flops)

    for chain in chains:
        print(f"chain {chain['index']:2d}  {chain['length']:5d} flops  "
              f"{chain['inversions']:5d} inversions  parity {chain['parity']}")
    chained = sum(chain["length"] for chain in chains)
    print(f"scan chains: {len(chains)} chains, {chained} of {total} scan flops, "
          f"longest {max(chain['length'] for chain in chains)}")

    with open(args.json, "w") as handle:
        json.dump({"top": args.top, "scan_flops": total, "chains": chains}, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for chain in chains:
            handle.write(f"+length{chain['index']}={chain['length']}\n")
            handle.write(f"+parity{chain['index']}={chain['parity']}\n")

    if loose:
        fail(f"{len(loose)} scan flops or block chains on no chain, first {', '.join(loose[:5])}")
    if chained != total:
        fail(f"{chained} flops on the chains against {total} scan flops")
    if min(chain["length"] for chain in chains) == 0:
        fail("a chain holds no flop")


if __name__ == "__main__":
    main()
