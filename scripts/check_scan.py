#!/usr/bin/env python3
# Scan chain check on a stitched layout

import argparse
import os
import re
import sys

CHAINS_MAX = 24
BALANCE_MAX = 0.05
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICGx")


class Failed(Exception):
    pass


def kind_of(master):
    base = FLAVOUR.sub("", master)
    for name, pattern in (("flop", SCAN_FLOP), ("buffer", BUFFER), ("inverter", INVERTER),
                          ("latch", LATCH), ("gate", CLOCK_GATE)):
        if pattern.match(base):
            return name
    return "other"


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.exists(path):
            raise Failed(f"LEF {path} does not exist")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def def_statements(path, section):
    """Yield the ';'-terminated statements of one DEF section as word lists."""
    inside = False
    words = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith(section + " ") or line.strip() == section:
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            for word in line.split():
                if word == ";":
                    if words:
                        yield words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)
    if not inside:
        raise Failed(f"{path} has no {section} section")
    raise Failed(f"{path}: {section} section is not closed")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Failed(f"unparsed component: {' '.join(words[:6])}")
        masters[unescape(words[1])] = words[2]
    ports = {}
    for words in def_statements(path, "PINS"):
        if words[0] != "-":
            raise Failed(f"unparsed pin: {' '.join(words[:6])}")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        ports[unescape(words[1])] = direction
    nets = {}
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            raise Failed(f"unparsed net: {' '.join(words[:6])}")
        name = unescape(words[1])
        pins = []
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            if words[position + 3] != ")":
                raise Failed(f"unparsed connection in net {name}")
            pins.append((unescape(words[position + 1]), words[position + 2]))
            position += 4
        nets[name] = pins
    return masters, ports, nets


class Netlist:
    def __init__(self, masters, ports, nets, directions):
        self.masters = masters
        self.ports = ports
        self.directions = directions
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, pins in nets.items():
            self.loads[net] = []
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    if ports.get(pin) == "OUTPUT":
                        self.loads[net].append((owner, pin))
                    else:
                        self.driver[net] = (owner, pin)
                    continue
                if owner not in masters:
                    raise Failed(f"net {net} names unknown instance {owner}")
                direction = directions.get(masters[owner], {}).get(pin)
                if direction is None:
                    raise Failed(f"no LEF direction for {masters[owner]} pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def kind(self, instance):
        return kind_of(self.masters[instance])

    def output_net(self, instance, pin):
        return self.net_of.get((instance, pin))

    def clock_root(self, instance):
        """Trace a clock pin back to its port, through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, "CLK"))
        inverted = False
        for _ in range(64):
            if net is None or net not in self.driver:
                return None, inverted
            owner, pin = self.driver[net]
            if owner == "PIN":
                return pin, inverted
            kind = self.kind(owner)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.net_of.get((owner, "A"))
            elif kind == "gate":
                net = self.net_of.get((owner, "CLK"))
            else:
                return None, inverted
        return None, inverted

    def next_stage(self, net):
        """From a net, find the scan inputs and scan outputs it reaches through buffers,
        inverters and latches, each with the inversions and latches on the way."""
        found = []
        pending = [(net, 0, ())]
        seen = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions, latches))
                    continue
                kind = self.kind(owner)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", owner, inversions, latches))
                elif kind in ("buffer", "inverter") and pin == "A":
                    out = self.output_net(owner, "Y")
                    if out:
                        pending.append((out, inversions + (kind == "inverter"), latches))
                elif kind == "latch" and pin == "D":
                    out = self.output_net(owner, "Q")
                    if out:
                        pending.append((out, inversions, latches + (owner,)))
        return found


def trace_chain(netlist, index, flops_total):
    """Follow scan_in[index] to the scan output it reaches."""
    start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
    if start is None:
        return None
    flops = []
    hops = []
    inversions = 0
    net = start
    visited = set()
    while True:
        targets = netlist.next_stage(net)
        if not targets and not flops:
            return None
        if not targets:
            raise Failed(f"chain {index} stops after {len(flops)} flops: "
                         f"{flops[-1] if flops else 'scan_in'} reaches no scan input or output")
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:4])
            raise Failed(f"chain {index} forks after {len(flops)} flops into {names}")
        kind, name, path_inversions, latches = targets[0]
        inversions += path_inversions
        hops.append(latches)
        if kind == "port":
            return {"index": index, "flops": flops, "latches": hops, "inversions": inversions,
                    "end": name}
        if name in visited or len(flops) > flops_total:
            raise Failed(f"chain {index} loops back to {name}")
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.output_net(name, "QN")
        if net is None:
            raise Failed(f"chain {index}: {name} has no QN net")


def listing(names):
    if not names:
        return ""
    more = f" and {len(names) - 3} more" if len(names) > 3 else ""
    return " (" + ", ".join(names[:3]) + more + ")"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="stitched DEF")
    parser.add_argument("--lef", nargs="*", default=os.environ.get("CELL_LEFS", "").split())
    parser.add_argument("--sync-first", default=r"(^|\.)u_sync_\w+\.stages\[0\]",
                        help="pattern of the synchronizers' first-stage flops")
    parser.add_argument("--chains-out", help="write chain, length and inversions here")
    arguments = parser.parse_args()
    failures = []

    def verdict(item, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {item}: {detail}")
        if not ok:
            failures.append(item)

    # read the layout and the cells' pin directions
    if not os.path.exists(arguments.layout):
        raise Failed(f"{arguments.layout} does not exist")
    if not arguments.lef:
        raise Failed("no cell LEFs given (--lef or CELL_LEFS)")
    directions = read_lef_directions(arguments.lef)
    print(f"scan: reading {arguments.layout}", flush=True)
    masters, ports, nets = read_def(arguments.layout)
    netlist = Netlist(masters, ports, nets, directions)
    scan_flops = sorted(name for name, master in masters.items() if kind_of(master) == "flop")
    print(f"scan: {len(masters)} instances, {len(nets)} nets, {len(scan_flops)} scan flops", flush=True)
    if not scan_flops:
        raise Failed("no scan flops in the layout")

    # trace every chain from its scan input
    scan_inputs = sorted(int(match.group(1)) for port in ports
                         if (match := re.fullmatch(r"scan_in\[(\d+)\]", port)))
    chains = []
    unused = []
    for index in scan_inputs:
        chain = trace_chain(netlist, index, len(scan_flops))
        if not chain or not chain["flops"]:
            unused.append(f"scan_in[{index}]")
        else:
            chains.append(chain)
            print(f"chain {index}: {len(chain['flops'])} flops, {chain['inversions']} inversions, "
                  f"to {chain['end']}, {chain['flops'][0]} ... {chain['flops'][-1]}")
    if not chains:
        raise Failed("no scan input reaches a scan flop: the layout is not stitched")
    if unused:
        print(f"scan: {len(unused)} scan inputs drive no chain" + listing(unused))

    # count, ends and balance
    verdict("count", len(chains) <= CHAINS_MAX, f"{len(chains)} chains, at most {CHAINS_MAX}")
    wrong_ends = [f"scan_in[{chain['index']}] to {chain['end']}" for chain in chains
                  if chain["end"] != f"scan_out[{chain['index']}]"]
    verdict("ends", not wrong_ends, f"{len(wrong_ends)} chains end on another scan output"
            + listing(wrong_ends))
    lengths = [len(chain["flops"]) for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    verdict("balance", spread <= BALANCE_MAX,
            f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}% "
            f"of the longest, at most {100 * BALANCE_MAX:.0f}%")

    # every scan flop on exactly one chain
    on_chains = {}
    for chain in chains:
        for flop in chain["flops"]:
            on_chains[flop] = on_chains.get(flop, 0) + 1
    missing = [flop for flop in scan_flops if flop not in on_chains]
    doubled = [flop for flop, count in on_chains.items() if count > 1]
    verdict("membership", not missing and not doubled,
            f"{len(on_chains)} of {len(scan_flops)} scan flops on a chain, {len(doubled)} on more "
            f"than one, {len(missing)} on none" + listing(missing))

    # synchronizer first stages never end a chain
    sync_first = re.compile(arguments.sync_first)
    first_stages = [flop for flop in scan_flops if sync_first.search(flop)]
    if not first_stages:
        verdict("synchronizers", False, f"no scan flop matches {arguments.sync_first}, nothing to judge")
    else:
        ending = [chain["flops"][-1] for chain in chains if sync_first.search(chain["flops"][-1])]
        verdict("synchronizers", not ending, f"{len(first_stages)} first stages, "
                f"{len(ending)} end a chain" + listing(ending))

    # clock domains along each chain, and lockup latches from ring_clk to clk
    roots = {}
    unknown = []
    for flop in scan_flops:
        root, inverted = netlist.clock_root(flop)
        if root is None:
            unknown.append(flop)
        roots[flop] = (root, inverted)
    verdict("clocks", not unknown, f"{len(scan_flops) - len(unknown)} scan flops traced to a clock "
            f"port, {len(unknown)} not" + listing(unknown))
    crossings = {}
    missing_latches = []
    for chain in chains:
        for position in range(1, len(chain["flops"])):
            before = chain["flops"][position - 1]
            after = chain["flops"][position]
            source = roots[before][0]
            target = roots[after][0]
            if source == target:
                continue
            crossings[(source, target)] = crossings.get((source, target), 0) + 1
            if (source, target) != ("ring_clk", "clk"):
                continue
            latches = chain["latches"][position]
            good = False
            for latch in latches:
                root, inverted = netlist.clock_root(latch)
                open_low = FLAVOUR.sub("", masters[latch]).startswith("DLL")
                if root == "ring_clk" and open_low != inverted:
                    good = True
            if not good:
                missing_latches.append(f"{before} -> {after}")
    summary = ", ".join(f"{source} to {target} {count}" for (source, target), count in sorted(crossings.items()))
    verdict("lockup latches", not missing_latches,
            f"crossings {summary or 'none'}, {len(missing_latches)} from ring_clk to clk without a "
            f"latch open while ring_clk is low" + listing(missing_latches))

    # chain list for the shift simulation
    if arguments.chains_out:
        with open(arguments.chains_out, "w") as out:
            for chain in chains:
                out.write(f"{chain['index']} {len(chain['flops'])} {chain['inversions'] % 2}\n")
        print(f"scan: chain list in {arguments.chains_out}")

    print(f"scan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print(f"FAIL  scan: {error}")
        sys.exit(1)
