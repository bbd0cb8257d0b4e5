#!/usr/bin/env python3
"""Scan chain order by placement"""

import argparse
import sys

HOP_LIMIT = 30.0

# Bridge from a little below the limit, since legalization still moves the flops
BRIDGE_FROM = 27.0
COLUMN_WIDTH = 4.5
LANE_COLUMN = 8.0


def read_placement(path):
    """Read 'core x0 y0 x1 y1', 'macro x0 y0 x1 y1' and 'flop name x y tree falling' lines.
    A flop line may end in 'leaf real_x real_y', where x and y are the place to order by."""
    core = None
    macros = []
    flops = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[1:5]])
            elif fields[0] == "flop":
                flop = {"name": fields[1], "x": float(fields[2]), "y": float(fields[3]),
                        "tree": fields[4], "falling": fields[5] == "1"}
                if len(fields) == 9:
                    flop.update(leaf=fields[6], real_x=float(fields[7]), real_y=float(fields[8]))
                elif len(fields) != 6:
                    raise ValueError(f"{path}: cannot parse '{line.rstrip()}'")
                flops.append(flop)
    if core is None or not flops:
        raise ValueError(f"{path}: no core or no flops")
    return core, macros, flops


def hop(first, second):
    return abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])


def snake(flops, eastward):
    """Order flops by columns along x, alternating up and down inside each column."""
    columns = {}
    for flop in flops:
        columns.setdefault(int(flop["x"] // COLUMN_WIDTH), []).append(flop)
    order = []
    downward = False
    for key in sorted(columns, reverse=not eastward):
        column = sorted(columns[key], key=lambda flop: flop["y"], reverse=downward)
        order.extend(column)
        downward = not downward
    return order


def excursion(flops, eastward):
    """Visit one pocket from above: down and up in an even number of columns, back at the top."""
    if not flops:
        return []
    west = min(flop["x"] for flop in flops)
    east = max(flop["x"] for flop in flops)
    pairs = max(1, round((east - west) / (2 * COLUMN_WIDTH)))
    width = (east - west) / (2 * pairs) + 1e-6
    columns = [[] for _ in range(2 * pairs)]
    for flop in flops:
        columns[min(2 * pairs - 1, int((flop["x"] - west) / width))].append(flop)
    if not eastward:
        columns.reverse()
    order = []
    for index, column in enumerate(columns):
        order.extend(sorted(column, key=lambda flop: flop["y"], reverse=index % 2 == 0))
    return order


def build_chains(core, macros, flops, chain_count):
    """Two lanes per chain, east and back. Below the top of the macro row the lanes
    cannot run straight, so the pockets between macros are visited from a thin lane
    just above the row, each pocket by one chain."""
    halo = 1.0
    row_top = max((macro[3] for macro in macros), default=core[1]) + halo
    quota = len(flops) / chain_count

    # Split flops under the row's top into pocket flops (beside macros) and roof
    # flops (over a lower macro)
    def over_macro(flop):
        return any(macro[0] - halo <= flop["x"] <= macro[2] + halo for macro in macros)

    low = [flop for flop in flops if flop["y"] < row_top]
    roof = sorted((flop for flop in low if over_macro(flop)), key=lambda flop: flop["x"])
    pocket_flops = [flop for flop in low if not over_macro(flop)]

    # Lanes follow the flops: each flop above the row is ranked by height within
    # its own column, so that every lane takes the same share of every column and
    # runs the full width even where the placement leaves gaps
    above = [flop for flop in flops if flop["y"] >= row_top]
    columns = {}
    for flop in above:
        columns.setdefault(int(flop["x"] // LANE_COLUMN), []).append(flop)
    for members in columns.values():
        members.sort(key=lambda flop: flop["y"])
        for rank, flop in enumerate(members):
            flop["rank"] = (rank + 0.5) / len(members)
    above.sort(key=lambda flop: (flop["rank"], flop["y"]))

    # Pockets are the x ranges between macros, each visited whole,
    # and a wide pocket is cut into slices along x, so that shares can be balanced
    edges = sorted({core[0], core[2]} | {macro[0] - halo for macro in macros} | {macro[2] + halo for macro in macros})
    slice_limit = max(8, int(quota / 4))
    pockets = []
    for west, east in zip(edges, edges[1:]):
        members = sorted((flop for flop in pocket_flops if west <= flop["x"] < east), key=lambda flop: flop["x"])
        slices = max(1, -(-len(members) // slice_limit))
        for index in range(slices):
            part = members[index * len(members) // slices:(index + 1) * len(members) // slices]
            if part:
                pockets.append({"west": part[0]["x"], "flops": part})

    # Share pockets and roof flops among the lowest chains, west to east
    low_count = len(low)
    low_chains = min(chain_count, max(1, round(low_count / (0.6 * quota)))) if low_count else 0
    items = [("pocket", pocket["west"], pocket) for pocket in pockets] + [("roof", flop["x"], flop) for flop in roof]
    items.sort(key=lambda item: item[1])
    shares = [[] for _ in range(low_chains)]
    taken = 0
    for kind, _, item in items:
        size = len(item["flops"]) if kind == "pocket" else 1
        share = min(low_chains - 1, int(taken * low_chains / max(1, low_count)))
        shares[share].append((kind, item))
        taken += size

    # Cut the flops above the row into lanes: the low chains' lanes first, each
    # filled up so that every chain comes near the quota
    lanes = []
    start = 0
    for chain in range(chain_count):
        own = sum(len(item["flops"]) if kind == "pocket" else 1 for kind, item in shares[chain]) if chain < low_chains else 0
        target = max(0, round((chain + 1) * quota) - round(chain * quota) - own)
        east_size = target // 2
        west_size = target - east_size
        east_lane = above[start:start + east_size]
        west_lane = above[start + east_size:start + east_size + west_size]
        start += east_size + west_size
        lanes.append((east_lane, west_lane))
    if start < len(above):
        lanes[-1] = (lanes[-1][0], lanes[-1][1] + above[start:])

    chains = []
    for chain in range(chain_count):
        east_lane, west_lane = lanes[chain]
        # Slot each pocket visit and roof flop into the east lane by x
        extras = []
        if chain < low_chains:
            for kind, item in shares[chain]:
                if kind == "pocket":
                    extras.append((item["west"], excursion(item["flops"], True)))
                else:
                    extras.append((item["x"], [item]))
        extras.sort(key=lambda extra: extra[0])
        order = []
        position = 0
        for flop in snake(east_lane, True):
            while position < len(extras) and extras[position][0] <= flop["x"]:
                order.extend(extras[position][1])
                position += 1
            order.append(flop)
        for _, visit in extras[position:]:
            order.extend(visit)
        order.extend(snake(west_lane, False))

        chains.append([flop for flop in order if not flop["falling"]])

    # Falling-edge flops go first, so that none takes a bit shifted in on the
    # same edge, each at the head of the chain that starts nearest to it
    for flop in (flop for flop in flops if flop["falling"]):
        nearest = min(chains, key=lambda chain: hop(flop, chain[0]) if chain else 1e9)
        nearest.insert(0, flop)
    return chains


def walk_leaves(chains):
    """Take each run of one leaf's flops from the flop nearest to where the chain
    stands, and move every flop to its real place."""
    for chain in chains:
        order = []
        position = 0
        while position < len(chain):
            end = position
            while end < len(chain) and chain[end].get("leaf") == chain[position].get("leaf"):
                end += 1
            members = chain[position:end]
            while members:
                if order:
                    last = order[-1]
                    following = min(members, key=lambda flop: abs(flop["real_x"] - last["real_x"]) + abs(flop["real_y"] - last["real_y"]))
                else:
                    following = members[0]
                members.remove(following)
                order.append(following)
            position = end
        chain[:] = order
    for chain in chains:
        for flop in chain:
            flop["x"], flop["y"] = flop["real_x"], flop["real_y"]


def reverse_long_hops(chains, reach=300):
    """Mend a long hop by reversing the stretch of chain after or before it, where
    the stretch's two new end hops are short."""
    mended = 0
    for chain in chains:
        for position in range(len(chain) - 1):
            if hop(chain[position], chain[position + 1]) <= BRIDGE_FROM:
                continue
            for end in range(position + 2, min(len(chain), position + reach)):
                after = hop(chain[position + 1], chain[end + 1]) if end + 1 < len(chain) else 0.0
                if max(hop(chain[position], chain[end]), after) <= BRIDGE_FROM and not chain[end]["falling"]:
                    chain[position + 1:end + 1] = chain[position + 1:end + 1][::-1]
                    mended += 1
                    break
            else:
                for start in range(position - 1, max(0, position - reach), -1):
                    if chain[start]["falling"]:
                        break
                    before = hop(chain[start - 1], chain[position]) if start > 0 else 0.0
                    if start > 0 and max(before, hop(chain[start], chain[position + 1])) <= BRIDGE_FROM:
                        chain[start:position + 1] = chain[start:position + 1][::-1]
                        mended += 1
                        break
    return mended


def bridge(chains):
    """Shorten each long hop with a flop of another chain that lies between its ends."""
    bridged = 0
    for chain_index, chain in enumerate(chains):
        position = 1
        attempts = 0
        while position < len(chain):
            before, after = chain[position - 1], chain[position]
            if hop(before, after) <= BRIDGE_FROM:
                attempts = 0
                position += 1
                continue
            best = None
            for other_index, other in enumerate(chains):
                for index in range(1, len(other) - 1):
                    # A flop further down the same chain may also be taken, which
                    # serves a falling-edge flop at a chain's head
                    if other_index == chain_index and index <= position + 1:
                        continue
                    flop = other[index]
                    if flop["falling"]:
                        continue
                    cost = max(hop(before, flop), hop(flop, after))
                    if cost >= hop(before, after) or (best and cost >= best[0]):
                        continue
                    if hop(other[index - 1], other[index + 1]) > BRIDGE_FROM:
                        continue
                    best = (cost, other_index, index)
            # Check the shorter hop before the new flop again, a few times at most
            if best and attempts < 8:
                _, other_index, index = best
                chain.insert(position, chains[other_index].pop(index))
                bridged += 1
                attempts += 1
                continue
            attempts = 0
            position += 1
    return bridged


def relocate(chains, cell=6.0):
    """Move a flop at either end of a long hop to the cheapest place between two flops near it."""
    moved = 0
    reach = int(BRIDGE_FROM // cell) + 1
    while True:
        slots = {}
        for chain_index, chain in enumerate(chains):
            for position in range(1, len(chain)):
                x = (chain[position - 1]["x"] + chain[position]["x"]) / 2
                y = (chain[position - 1]["y"] + chain[position]["y"]) / 2
                slots.setdefault((int(x // cell), int(y // cell)), []).append((chain_index, position))
        move = find_relocation(chains, slots, reach, cell)
        if move is None:
            return moved
        chain_index, index, target_index, slot = move
        flop = chains[chain_index].pop(index)
        if target_index == chain_index and slot > index:
            slot -= 1
        chains[target_index].insert(slot, flop)
        moved += 1


def find_relocation(chains, slots, reach, cell):
    """Return (chain, index, target chain, slot) for the first long hop that a move can remove."""
    for chain_index, chain in enumerate(chains):
        for position in range(1, len(chain)):
            if hop(chain[position - 1], chain[position]) <= BRIDGE_FROM:
                continue
            for index in (position, position - 1):
                flop = chain[index]
                if flop["falling"]:
                    continue
                if 0 < index < len(chain) - 1 and hop(chain[index - 1], chain[index + 1]) > BRIDGE_FROM:
                    continue
                key = (int(flop["x"] // cell), int(flop["y"] // cell))
                best = None
                for dx in range(-reach, reach + 1):
                    for dy in range(-reach, reach + 1):
                        for target_index, slot in slots.get((key[0] + dx, key[1] + dy), []):
                            if target_index == chain_index and slot in (index, index + 1):
                                continue
                            target = chains[target_index]
                            cost = max(hop(target[slot - 1], flop), hop(flop, target[slot]))
                            if cost <= BRIDGE_FROM and (best is None or cost < best[0]):
                                best = (cost, target_index, slot)
                if best is not None:
                    return chain_index, index, best[1], best[2]
    return None


def rebalance(chains, spread=2, cell=6.0):
    """Move single flops from longer to shorter chains where both chains keep short hops."""
    moved = 0
    while True:
        lengths = [len(chain) for chain in chains]
        if max(lengths) - min(lengths) <= spread:
            return moved
        found = False
        for long_index in sorted(range(len(chains)), key=lambda index: -lengths[index]):
            for short_index in sorted(range(len(chains)), key=lambda index: lengths[index]):
                if lengths[long_index] - lengths[short_index] <= spread:
                    break
                donor, taker = chains[long_index], chains[short_index]

                # Index the taker's hops by the cell of their midpoint
                slots = {}
                for position in range(1, len(taker)):
                    x = (taker[position - 1]["x"] + taker[position]["x"]) / 2
                    y = (taker[position - 1]["y"] + taker[position]["y"]) / 2
                    slots.setdefault((int(x // cell), int(y // cell)), []).append(position)
                for index in range(1, len(donor) - 1):
                    flop = donor[index]
                    if flop["falling"] or hop(donor[index - 1], donor[index + 1]) > BRIDGE_FROM:
                        continue
                    key = (int(flop["x"] // cell), int(flop["y"] // cell))
                    candidates = [position for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                                  for position in slots.get((key[0] + dx, key[1] + dy), [])]
                    for position in candidates:
                        if max(hop(taker[position - 1], flop), hop(flop, taker[position])) <= BRIDGE_FROM:
                            taker.insert(position, donor.pop(index))
                            moved += 1
                            found = True
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                break
        if not found:
            return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement", help="core, macro and flop lines")
    parser.add_argument("order", help="output: one 'chain name' line per flop, in chain order")
    parser.add_argument("--chains", type=int, default=12)
    args = parser.parse_args()

    core, macros, flops = read_placement(args.placement)
    print(f"scan_order: {len(flops)} flops, {len(macros)} macros, {args.chains} chains", flush=True)
    # Flops beside the macros keep their own places, since their lanes and
    # pockets follow the macro row
    leaf_order = all("leaf" in flop for flop in flops)
    if leaf_order:
        halo = 1.0
        row_top = max((macro[3] for macro in macros), default=core[1]) + halo

        def region(x, y):
            if y >= row_top:
                return "above"
            over = [index for index, macro in enumerate(macros) if macro[0] - halo <= x <= macro[2] + halo]
            return ("roof", over[0]) if over else ("pocket", sum(1 for macro in macros if macro[2] + halo < x))

        for flop in flops:
            if region(flop["x"], flop["y"]) != region(flop["real_x"], flop["real_y"]):
                flop["x"], flop["y"] = flop["real_x"], flop["real_y"]
    chains = build_chains(core, macros, flops, args.chains)
    reversed_stretches = 0
    if leaf_order:
        walk_leaves(chains)
        reversed_stretches = reverse_long_hops(chains)
    bridged = bridge(chains)
    relocated = relocate(chains)
    moved = rebalance(chains)
    if leaf_order:
        reversed_stretches += reverse_long_hops(chains)

    placed = sum(len(chain) for chain in chains)
    if placed != len(flops) or len({flop["name"] for chain in chains for flop in chain}) != len(flops):
        sys.exit(f"scan_order: {placed} flops on chains for {len(flops)} flops")
    hops = [hop(first, second) for chain in chains for first, second in zip(chain, chain[1:])]
    lengths = [len(chain) for chain in chains]
    print(f"scan_order: lengths {lengths}, {bridged} hops bridged, {relocated} flops relocated, {moved} moved to balance")
    print(f"scan_order: longest hop {max(hops):.1f} um, {sum(1 for value in hops if value > HOP_LIMIT)} over {HOP_LIMIT:.0f} um")
    if leaf_order:
        changes = sum(1 for chain in chains for first, second in zip(chain, chain[1:]) if first["leaf"] != second["leaf"])
        print(f"scan_order: {reversed_stretches} stretches reversed, {changes} hops between clock leaves")

    with open(args.order, "w") as out:
        for index, chain in enumerate(chains):
            for flop in chain:
                out.write(f"{index} {flop['name']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
