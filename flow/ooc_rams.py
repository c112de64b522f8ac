# Block RAM sites of an out-of-context run, run by nextpnr before placement

import os

# The static placer does not always settle the egress block RAMs on their own (its RAM
# overlap can stay at 25 %), so they are placed in name order on one EBR row, from the
# column where the floorplan's egress region begins.
row, first = (int(value) for value in os.environ["OOC_RAM_SITES"].split(":"))

sites = []
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        location = ctx.getBelLocation(bel)
        if location.y == row and location.x >= first:
            sites.append((location.x, bel))
sites.sort()

rams = []
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        rams.append(name)
rams.sort()

if len(rams) > len(sites):
    raise SystemExit("ooc: %d block RAMs but %d sites on row %d from column %d" % (len(rams), len(sites), row, first))

for name, (x, bel) in zip(rams, sites):
    ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
print("ooc: %d block RAMs placed on row %d from column %d" % (len(rams), row, first))
