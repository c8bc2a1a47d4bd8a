#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

# CHAIN PLAN
# Owner of each chain: a partition instance, or the top clock whose flops it
# takes. A partition's own chains share all of its flops.
PLAN = {
    "huesca_rdv": {0: "u_match0", 1: "u_match1", 2: "u_match2", 3: "u_match3",
                   4: "u_release", 5: "u_release", 6: "clk", 7: "ring_clk"},
    "rdv_match": {0: None},
    "rdv_release": {0: None, 1: None},
}
PATTERN_BITS = 256
CHAIN_CELLS = re.compile(r"(INV|CKINV|BUF|CKBUF|HB)")


class ChainError(Exception):
    pass


def port_bit(module, name, chain):
    if name not in module.ports:
        raise ChainError(f"{module.name} has no port {name}")
    return f"{name}[{chain}]" if module.ports[name][1] is not None else name


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def drivers(modules, module_name, cache):
    key = ("drivers", module_name)
    if key not in cache:
        cache[key] = netlist.drivers(modules, modules[module_name])
    return cache[key]


def trace(modules, module_name, out_bit, cache):
    """The flops from the scan input to out_bit (first flop first), the
    inversions on the way and the input port bit that starts the chain."""
    key = (module_name, out_bit)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    driven = drivers(modules, module_name, cache)
    flops, inversions, net = [], 0, out_bit
    for _ in range(10 * len(module.instances) + 10):
        net = module.aliases.get(net, net)
        if net not in driven:
            if module.ports.get(base_name(net), ("",))[0] == "input":
                cache[key] = (flops[::-1], inversions, net)
                return cache[key]
            raise ChainError(f"{module_name}: net {net} on the chain to {out_bit} has no driver")
        instance, pin = driven[net]
        cell, pins = module.instances[instance]
        if cell in modules:
            inner, inner_inversions, inner_in = trace(modules, cell, pin, cache)
            flops += [f"{instance}/{flop}" for flop in inner[::-1]]
            inversions += inner_inversions
            net = netlist.pin_bits(modules, cell, base_name(inner_in), pins[base_name(inner_in)])[inner_in]
        elif cell.startswith("SDF") and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = pins["SI"][0]
        elif CHAIN_CELLS.match(cell) and pin == "Y":
            inversions += cell.startswith(("INV", "CKINV"))
            net = pins["A"][0]
        else:
            raise ChainError(f"{module_name}: {instance} ({cell}) drives {net} on the chain to {out_bit}")
    raise ChainError(f"{module_name}: the chain to {out_bit} loops")


def clock_root(module, driven, net):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    for _ in range(1000):
        net = module.aliases.get(net, net)
        if net not in driven:
            return net
        instance, pin = driven[net]
        cell, pins = module.instances[instance]
        if CHAIN_CELLS.match(cell):
            net = pins["A"][0]
        elif cell.startswith("ICG") and pin == "GCLK":
            net = pins["CLK"][0]
        else:
            return f"{instance}/{pin}"
    return None


# Spare flops stand outside the chains, with their clock pins tied.
def own_flops(module):
    return [name for name, (cell, _) in module.instances.items() if netlist.is_flop(cell) and not name.startswith("spare_")]


def all_flops(modules, module_name):
    module = modules[module_name]
    found = own_flops(module)
    for instance, (cell, _) in module.instances.items():
        if cell in modules:
            found += [f"{instance}/{flop}" for flop in all_flops(modules, cell)]
    return found


def check_plan(level, modules, chains, cache):
    """Each group of chains holds exactly the flops of its owner, and no flop is on two chains."""
    module = modules[level]
    faults = []
    placed = {}
    for chain, (flops, _, _) in chains.items():
        for flop in flops:
            if flop in placed:
                faults.append(f"{flop} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain

    groups = {}
    for chain, owner in PLAN[level].items():
        groups.setdefault(owner, []).append(chain)
    expected = {}
    driven = drivers(modules, level, cache)
    for owner in groups:
        if owner is None:
            expected[owner] = set(all_flops(modules, level))
        elif owner in module.instances:
            cell = module.instances[owner][0]
            expected[owner] = {f"{owner}/{flop}" for flop in all_flops(modules, cell)}
        else:
            expected[owner] = {flop for flop in own_flops(module)
                               if clock_root(module, driven, module.instances[flop][1]["CLK"][0]) == owner}

    counts = {}
    for owner, members in groups.items():
        want = expected[owner]
        have = set().union(*(set(chains[chain][0]) for chain in members))
        counts[owner] = len(want)
        if not want:
            faults.append(f"{owner or level} has no flops for chains {members}")
        if have != want:
            missing, extra = sorted(want - have), sorted(have - want)
            faults.append(f"chains {members} ({owner or level}) hold {len(have)} flops, the owner has {len(want)}; "
                          f"left out {missing[:3]}, foreign {extra[:3]}")
    stray = set(all_flops(modules, level)) - set(placed)
    if stray:
        faults.append(f"{len(stray)} flops are on no chain, such as {sorted(stray)[:3]}")
    return faults, counts


def cell_libraries(folder, own, netlists, out):
    """The kit's combinational cell models with our own sequential ones, and
    copies of both under each other Vt's names, since the kit ships models of
    the RVT cells only."""
    kit = sorted(path for path in glob.glob(os.path.join(folder, "*.v"))
                 if not re.search(r"SEQ|^dff\.v$", os.path.basename(path)))
    if len(kit) < 4:
        raise OSError(f"the cell models in {folder} are incomplete")
    sources = kit + [own]
    used = set()
    for path in netlists:
        with open(path) as stream:
            used |= set(re.findall(r"_ASAP7_75t_(L|SL)\b", stream.read()))
    libraries = list(sources)
    for flavour in sorted(used):
        copy = os.path.join(out, f"cells_{flavour}.v")
        with open(copy, "w") as target:
            for path in sources:
                with open(path) as source:
                    target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read()))
        libraries.append(copy)
    return libraries


def run(command, log_path, timeout, cwd=None):
    print(" ".join(shlex.quote(word) for word in command), flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its partitions'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--testbench", default=os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv"))
    parser.add_argument("--models", nargs="*", default=[], help="macro models and their packages")
    parser.add_argument("--cells", default=CELL_MODELS, help="folder of the kit's cell models")
    parser.add_argument("--flops", default=os.path.join(ROOT, "tests", "scan", "scan_cells.v"), help="flop and clock gate models")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlists + args.models + [args.testbench, args.flops]:
        if not os.path.isfile(path):
            raise OSError(f"missing input {path}")
    modules = {}
    for path in args.netlists:
        netlist.parse(path, modules)
    if args.level not in modules:
        raise ChainError(f"no module {args.level} in {args.netlists[0]}")
    top = modules[args.level]
    cache = {}

    # CHAINS IN THE NETLIST
    chains = {}
    for chain in PLAN[args.level]:
        flops, inversions, start = trace(modules, args.level, port_bit(top, "scan_out", chain), cache)
        if start != port_bit(top, "scan_in", chain):
            raise ChainError(f"chain {chain} starts at {start}, not at its scan_in")
        chains[chain] = (flops, inversions, start)
    faults, counts = check_plan(args.level, modules, chains, cache)
    for owner, count in counts.items():
        print(f"flops of {owner or args.level}: {count}")

    # BUILD
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    libraries = cell_libraries(args.cells, os.path.abspath(args.flops), args.netlists, out)
    top_define = "+define+SCAN_TOP" if args.level == "huesca_rdv" else f"+define+SCAN_DUT={args.level}"
    command = [*shlex.split(args.verilator), "--binary", "--timing", "-j", str(args.jobs),
               "--top-module", "scan_shift_tb", "--Mdir", os.path.join(out, "obj"), "-o", "scan_shift",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-PINMISSING",
               "--x-assign", "unique", "--x-initial", "unique",
               f"+define+SCAN_CHAINS={len(chains)}", top_define,
               os.path.abspath(args.testbench), *map(os.path.abspath, args.models),
               *map(os.path.abspath, args.netlists), *libraries]
    status = run(command, os.path.join(out, "build.log"), args.timeout)
    binary = os.path.join(out, "obj", "scan_shift")
    if status is None:
        return finish(args.level, faults + [f"the build ran past {args.timeout} s, see {out}/build.log"])
    if status != 0 or not os.path.isfile(binary):
        return finish(args.level, faults + [f"the build ended with {status}, see {out}/build.log"])

    # SHIFT
    longest = max(len(flops) for flops, _, _ in chains.values())
    plusargs = [f"+cycles={longest + PATTERN_BITS}", f"+seed={args.seed}",
                "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    plusargs += [f"+length{chain}={len(flops)}" for chain, (flops, _, _) in chains.items()]
    plusargs += [f"+invert{chain}={inversions % 2}" for chain, (_, inversions, _) in chains.items()]
    log_path = os.path.join(out, "sim.log")
    status = run([binary, *plusargs], log_path, args.timeout, cwd=out)
    if status is None:
        return finish(args.level, faults + [f"the simulation ran past {args.timeout} s, see {log_path}"])
    with open(log_path, errors="replace") as stream:
        log = stream.read()

    # RESULTS
    seen = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) measured (-?\d+) invert (\d+) errors (\d+)$", log, re.M):
        chain, length, measured, invert, errors = (int(value) for value in match.groups())
        seen[chain] = (measured, errors)
    for chain, (flops, inversions, _) in chains.items():
        if chain not in seen:
            faults.append(f"chain {chain}: no result in {log_path}")
            continue
        measured, errors = seen[chain]
        owner = PLAN[args.level][chain] or args.level
        print(f"chain {chain} ({owner}): {len(flops)} flops, {inversions} inversions "
              f"({'inverting' if inversions % 2 else 'true'}), pattern out after "
              f"{measured if measured >= 0 else 'no number of'} cycles, "
              f"{errors} of {longest + PATTERN_BITS - len(flops)} bits wrong")
        if measured < 0:
            faults.append(f"chain {chain}: the pattern never came out whole, the chain has {len(flops)} flops")
        elif measured != len(flops):
            faults.append(f"chain {chain}: the pattern came out after {measured} cycles, the chain has {len(flops)} flops")
        if errors:
            faults.append(f"chain {chain}: {errors} bits did not come out after {len(flops)} cycles")
    if status != 0 or "SCAN DONE" not in log:
        faults.append(f"the simulation ended with {status}{'' if 'SCAN DONE' in log else ' and no SCAN DONE'}, see {log_path}")
    return finish(args.level, faults)


def finish(level, faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"scan shift {level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, ValueError, KeyError, OSError) as error:
        print(f"FAIL: {error}")
        print("scan shift: FAIL")
        sys.exit(1)
