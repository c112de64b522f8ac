# Floorplan regions, run by nextpnr before placement

# Each packer sits on the EBR row at its edge of the device (row 22 for port
# 0, row 82 for port 1). Its completion writer sits beside the packer's right
# end toward the egress, and admission sits between the packer and the middle
# of the device, overlapping the writer. A unit's reset copy is placed with the
# unit. The ingress links keep to the left edge by their banks, and the egress
# and return link to the right edge by banks 2 and 3.
regions = {
    "packer0": (8, 2, 96, 33),
    "admission0": (48, 23, 94, 50),
    "writer0": (74, 2, 112, 46),
    "packer1": (8, 71, 96, 93),
    "admission1": (48, 52, 94, 78),
    "writer1": (74, 56, 116, 93),
    "port0": (8, 2, 112, 50),
    "port1": (8, 52, 116, 93),
    "ingress0": (2, 2, 45, 48),
    "ingress1": (2, 46, 45, 93),
    "egress": (78, 10, 124, 75),
    "return": (104, 42, 124, 62),
}
members = {
    "packer0": ("g_port[0].packer.", "g_port[0].reset_packer."),
    "admission0": ("g_port[0].admission.", "g_port[0].reset_admission."),
    "writer0": ("g_port[0].writer.", "g_port[0].reset_writer."),
    "packer1": ("g_port[1].packer.", "g_port[1].reset_packer."),
    "admission1": ("g_port[1].admission.", "g_port[1].reset_admission."),
    "writer1": ("g_port[1].writer.", "g_port[1].reset_writer."),
    "port0": ("g_port[0].",),
    "port1": ("g_port[1].",),
    "ingress0": ("g_ingress[0].link.", "g_ingress[0].reset_"),
    "ingress1": ("g_ingress[1].link.", "g_ingress[1].reset_"),
    "egress": ("egress.", "reset_eg_egress", "reset_pk_egress", "reset_ctl_egress", "reset_eg."),
    "return": ("ret_link.", "reset_ret", "reset_pk_ret", "reset_ctl_ret", "reset_eg_ret"),
}
kinds = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def disjoint(first, second):
    ax0, ay0, ax1, ay1 = regions[first]
    bx0, by0, bx1, by1 = regions[second]
    return ax1 < bx0 or bx1 < ax0 or ay1 < by0 or by1 < ay0


def links():
    # Yield each driver and user that the packer may keep in one slice or chain
    for cell_name, cell in ctx.cells:
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None or net.driver.cell.name == cell_name:
                continue
            driver = net.driver.cell
            if cell.type == "TRELLIS_FF" and port_name == "DI" and driver.type == "TRELLIS_COMB":
                yield driver.name, cell_name, "flip-flop"
            elif port_name == "FCI" or driver.type == "TRELLIS_RAMW":
                yield driver.name, cell_name, "chain or RAM"


for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# count the sites of each region
sites = {name: dict.fromkeys(kinds, 0) for name in regions}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in kinds:
        continue
    location = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][kind] += 1

# give each cell the first region that names it
assigned = {}
for cell_name, cell in ctx.cells:
    for region, prefixes in members.items():
        if cell_name.startswith(prefixes):
            assigned[cell_name] = region
            break

# The packer can put a flip-flop in the slice of the LUT or RAM read that feeds
# it, and the static placer's legaliser loops without end on a slice whose
# cells have regions that do not overlap. A flip-flop fed straight from
# another unit's cell in such a region therefore follows its driver.
moved = 0
for driver, user, kind in links():
    first, second = assigned.get(driver), assigned.get(user)
    if kind == "flip-flop" and first and second and first != second and disjoint(first, second):
        assigned[user] = first
        moved += 1
print("floorplan: %d flip-flops follow their driver into its region" % moved)

# stop on a slice or chain that still spans two regions that do not overlap
split = set()
for driver, user, kind in links():
    first, second = assigned.get(driver), assigned.get(user)
    if first and second and first != second and disjoint(first, second):
        split.add("%s %s to %s" % (kind, first, second))
if split:
    raise RuntimeError("floorplan: linked cells in regions that do not overlap: %s" % "; ".join(sorted(split)))

used = {name: dict.fromkeys(kinds, 0) for name in regions}
for cell_name, cell in ctx.cells:
    region = assigned.get(cell_name)
    if region is None:
        continue
    ctx.constrainCellToRegion(cell_name, region)
    if cell.type in kinds:
        used[region][cell.type] += 1

# report the fill of each region, and stop on one that cannot hold its cells
overfull = []
for region in regions:
    fill = ["%s %d/%d" % (kind, used[region][kind], sites[region][kind]) for kind in kinds if sites[region][kind]]
    print("floorplan: %-10s %s" % (region, ", ".join(fill)))
    overfull += [region for kind in kinds if used[region][kind] > sites[region][kind]]
if overfull:
    raise RuntimeError("floorplan: regions too small for their cells: %s" % ", ".join(sorted(set(overfull))))
