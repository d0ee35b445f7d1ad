# nextpnr --pre-place script: binds block RAM, clock primitives and the phase-check sample flops to their sites
import os
import re
import sys

RULES = os.environ.get("FLOORPLAN", "constraints/floorplan.tsv")
LISTING = os.environ.get("FLOORPLAN_LIST")
SELECTED = [name for name in os.environ.get("FLOORPLAN_UNITS", "").split(",") if name]


def all_cells():
    # the map's iterator has no __iter__, so it only works in a plain for statement
    cells = []
    for _, cell in ctx.cells:
        cells.append(cell)
    return cells


def stop(message):
    print(f"floorplan: {message}", file=sys.stderr)
    raise SystemExit(f"floorplan: {message}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_rules():
    rows = []
    for number, line in enumerate(open(RULES), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "region" and len(fields) == 6:
            first, last = (int(value) for value in fields[3].split("-"))
            rows.append({"kind": "region", "unit": fields[1], "pattern": re.compile(fields[2]),
                         "columns": (first, last), "rows": [int(value) for value in fields[4].split(",")],
                         "fill": fields[5]})
        elif fields[0] in ("site", "sample") and len(fields) == 4:
            rows.append({"kind": fields[0], "unit": fields[1], "pattern": re.compile(fields[2]), "site": fields[3]})
        else:
            stop(f"{RULES}:{number}: unparsed line")
    if SELECTED:
        missing = set(SELECTED) - {row["unit"] for row in rows}
        if missing:
            stop(f"no rule for {sorted(missing)}")
        rows = [row for row in rows if row["unit"] in SELECTED]
    return rows


def free_sites(bel_type):
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == bel_type and ctx.checkBelAvail(bel):
            location = ctx.getBelLocation(bel)
            sites[bel] = (location.x, location.y)
    return sites


def region_order(row, sites):
    first, last = row["columns"]
    inside = [bel for bel, (x, y) in sites.items() if first <= x <= last and y in row["rows"]]
    centre = (first + last) / 2
    column_key = {"left": lambda x: x, "right": lambda x: -x, "centre": lambda x: abs(x - centre)}[row["fill"]]
    return sorted(inside, key=lambda bel: (column_key(sites[bel][0]), row["rows"].index(sites[bel][1])))


def bind(cell, bel, listing, unit):
    if cell.bel is not None:
        if str(cell.bel) != bel:
            stop(f"{cell.name} of {unit} is already at {cell.bel}, not {bel}")
    else:
        if not ctx.checkBelAvail(bel):
            stop(f"{bel} for {cell.name} of {unit} is taken")
        ctx.bindBel(bel, cell, STRENGTH_USER)
    listing.append((unit, bel, cell.name))


def reference_flops():
    # every flop whose data input is the reference pad's net, also behind a DCCA
    pads = [cell for cell in all_cells() if cell.type == "TRELLIS_IO" and cell.name.startswith("ref_clk_p")]
    if len(pads) != 1:
        stop(f"expected one reference pad cell, found {len(pads)}")
    nets = [pads[0].ports["O"].net]
    flops, seen = [], []
    while nets:
        net = nets.pop()
        if net is None:
            continue
        for user in net.users:
            seen.append(f"{user.cell.name}.{user.port}")
            if user.cell.type == "DCCA":
                nets.append(user.cell.ports["CLKO"].net)
            elif user.cell.type == "TRELLIS_FF" and user.port in ("DI", "M"):
                flops.append(user.cell)
    if not flops:
        stop(f"no flop samples the reference, its net reaches {seen[:8]}")
    return sorted(flops, key=lambda cell: natural(cell.name))


def main():
    rows = read_rules()
    listing = []
    cells = all_cells()

    # fixed sites
    for row in rows:
        if row["kind"] == "site":
            matches = [cell for cell in cells if row["pattern"].search(cell.name)]
            if len(matches) != 1:
                stop(f"{row['unit']} matches {len(matches)} cells")
            bind(matches[0], row["site"], listing, row["unit"])
        elif row["kind"] == "sample":
            flops = reference_flops()
            named = [cell for cell in flops if row["pattern"].search(cell.name)]
            if len(named) != len(flops):
                stop(f"reference flops {[cell.name for cell in flops]} do not all match {row['pattern'].pattern}")
            tile = re.match(r"X(\d+)/Y(\d+)$", row["site"])
            if not tile:
                stop(f"{row['unit']} site {row['site']} is not a tile")
            x, y = int(tile.group(1)), int(tile.group(2))
            for index, cell in enumerate(flops):
                bind(cell, f"X{x + index // 4}/Y{y}/SLICE{'ABCD'[index % 4]}.FF0", listing, row["unit"])

    # block RAM regions, small units first as listed
    rams = sorted((cell for cell in cells if cell.type == "DP16KD"), key=lambda cell: natural(cell.name))
    sites = free_sites("DP16KD")
    placed = set()
    for row in rows:
        if row["kind"] != "region":
            continue
        members = [cell for cell in rams if cell.name not in placed and row["pattern"].search(cell.name)]
        if not members:
            stop(f"{row['unit']} matches no block RAM")
        order = [bel for bel in region_order(row, sites) if ctx.checkBelAvail(bel)]
        if len(order) < len(members):
            stop(f"{row['unit']} needs {len(members)} block RAM sites, its region has {len(order)} free")
        for cell, bel in zip(members, order):
            bind(cell, bel, listing, row["unit"])
            placed.add(cell.name)
    loose = [cell.name for cell in rams if cell.name not in placed and cell.bel is None]
    if loose:
        stop(f"{len(loose)} block RAMs in no region, first {loose[0]}")

    if LISTING:
        with open(LISTING, "w") as handle:
            handle.write("# Written by flow/floorplan.py before placement\n")
            for unit, bel, name in listing:
                handle.write(f"{unit}\t{bel}\t{name}\n")
    counts = {}
    for unit, _, _ in listing:
        counts[unit] = counts.get(unit, 0) + 1
    for unit, count in counts.items():
        print(f"floorplan: {unit}: {count} cells bound")


main()
