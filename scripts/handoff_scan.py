#!/usr/bin/env python3
"""Scan chain description of a level for hand-off, from the stitch's chain files."""

import argparse
import csv
import re
import sys

TILES = 8
TILE_CHAINS = 4
FIRST_TOP_CHAIN = 32
COLUMNS = {"chain", "position", "instance", "clock", "kind"}


def fail(message):
    print(f"handoff scan: FAIL ({message})")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"could not read {path}: {error.strerror}")
    for number, row in enumerate(rows, start=2):
        # the top's files add the clock branch of each row
        if set(row) not in (COLUMNS, COLUMNS | {"branch"}) or None in row.values():
            fail(f"{path}, line {number}: not a chain file row")
        if row["kind"] not in ("cell", "lockup"):
            fail(f"{path}, line {number}: unknown kind {row['kind']}")
        name = re.sub(r"\\(.)", r"\1", row["instance"])
        chains.setdefault(int(row["chain"]), []).append(
            (int(row["position"]), name, row["clock"], row["kind"], row.get("branch", row["clock"])))
    if not chains:
        fail(f"{path} holds no chain")
    for chain, rows in chains.items():
        positions = [row[0] for row in rows if row[3] == "cell"]
        if positions != list(range(len(positions))):
            fail(f"{path}: the flops of chain {chain} are not numbered 0 to {len(positions) - 1} in order")
    return chains


def read_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    try:
        with open(path) as handle:
            for line in handle:
                found = pattern.match(line)
                if found and found.group(1) not in ("module", "input", "output", "inout", "wire"):
                    name = found.group(2)
                    cells[name[1:] if name.startswith("\\") else name] = found.group(1)
    except OSError as error:
        fail(f"could not read {path}: {error.strerror}")
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def check_cells(chains, cells, source):
    for chain, rows in chains.items():
        for _, name, _, kind, _ in rows:
            cell = cells.get(name)
            if cell is None:
                fail(f"chain {chain} of {source} names {name}, which the netlist lacks")
            expected = "SDFH" if kind == "cell" else "DLL"
            if not cell.startswith(expected):
                fail(f"chain {chain} of {source}: {name} is a {cell}, not a {expected} cell")


def summary(chain, rows, clocks, scan_in, scan_out, order_source):
    flops = [row for row in rows if row[3] == "cell"]
    lockups = [row for row in rows if row[3] == "lockup"]
    branches = []
    for row in flops:
        if not branches or branches[-1] != row[4]:
            branches.append(row[4])
    return {
        "chain": chain,
        "scan_in": scan_in,
        "scan_out": scan_out,
        "flops": len(flops),
        "lockup_latches": len(lockups),
        "clocks": " ".join(clocks),
        "clock_branches": " ".join(branches),
        "flop_edge": "rising",
        "lockup_latch": "DLL, transparent while its clock is low",
        "output_polarity": "inverted" if len(flops) % 2 else "true",
        "first_flop": flops[0][1],
        "last_flop": flops[-1][1],
        "order_source": order_source,
    }


def order_rows(chain, rows, prefix, clock):
    for position, name, net, kind, branch in rows:
        yield {
            "chain": chain,
            "position": position,
            "instance": prefix + name,
            "kind": "flop" if kind == "cell" else "lockup latch",
            "clock_port": clock(net),
            "clock_net": prefix + net,
            "clock_branch": branch if branch.startswith("clock_strip") else prefix + branch,
        }


def compare_kept(chains_path, kept_path):
    try:
        with open(chains_path, "rb") as chains, open(kept_path, "rb") as kept:
            same = chains.read() == kept.read()
    except OSError as error:
        return f"the kept copy {kept_path} could not be read ({error.strerror})"
    return f"{'equal to' if same else 'differs from'} the kept copy {kept_path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kept", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    cells = read_cells(args.netlist)
    check_cells(chains, cells, args.chains)
    notes = [f"{args.chains} {compare_kept(args.chains, args.kept)}"]
    rows = []
    order = []

    if args.level == "tile":
        if sorted(chains) != list(range(TILE_CHAINS)):
            fail(f"{args.chains} holds chains {sorted(chains)}, not 0 to {TILE_CHAINS - 1}")
        for chain in sorted(chains):
            rows.append(summary(chain, chains[chain], ["clk"], f"scan_in[{chain}]", f"scan_out[{chain}]",
                                args.chains))
            order.extend(order_rows(chain, chains[chain], "", lambda net: "clk"))
    else:
        if not args.tile_chains or not args.tile_netlist:
            fail("the top needs --tile-chains and --tile-netlist")
        tile_chains = read_chains(args.tile_chains)
        check_cells(tile_chains, read_cells(args.tile_netlist), args.tile_chains)
        for tile in range(TILES):
            if cells.get(f"u_tile{tile}") != "lsc_tile":
                fail(f"the top netlist has no lsc_tile instance u_tile{tile}")
        if sorted(chains) != list(range(4)):
            fail(f"{args.chains} holds chains {sorted(chains)}, not 0 to 3")
        for tile in range(TILES):
            for chain in sorted(tile_chains):
                block_chain = TILE_CHAINS * tile + chain
                rows.append(summary(block_chain, tile_chains[chain], ["clk"], f"scan_in[{block_chain}]",
                                    f"scan_out[{block_chain}]", f"{args.tile_chains}, chain {chain} in u_tile{tile}"))
                order.extend(order_rows(block_chain, tile_chains[chain], f"u_tile{tile}/", lambda net: "clk"))
        for chain in sorted(chains):
            block_chain = FIRST_TOP_CHAIN + chain
            clocks = sorted({row[2] for row in chains[chain]})
            rows.append(summary(block_chain, chains[chain], clocks, f"scan_in[{block_chain}]",
                                f"scan_out[{block_chain}]", f"{args.chains}, chain {chain}"))
            order.extend(order_rows(block_chain, chains[chain], "", lambda net: net))

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(args.order, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(order[0]))
        writer.writeheader()
        writer.writerows(order)

    flops = [row["flops"] for row in rows]
    print(f"handoff scan, {args.design}: {len(rows)} chains, {min(flops)} to {max(flops)} flops, "
          f"{sum(row['lockup_latches'] for row in rows)} lockup latches, every instance found in {args.netlist}")
    for note in notes:
        print(f"handoff scan, {args.design}: {note}")


if __name__ == "__main__":
    main()
