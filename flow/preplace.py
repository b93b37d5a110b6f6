# Triplication regions
#
# nextpnr runs this before placement. Copies A, B and C of every triplicated
# flip-flop go to three interleaved sets of column stripes, so that the copies
# of one bit are never in the same slice or column while every voter still
# finds all three within a few columns.
import re
import sys

import os

STRIPE_AXIS = os.environ.get("PREPLACE_AXIS", "x")
STRIPE_COLUMNS = int(os.environ.get("PREPLACE_STRIPE", "4"))
COPIES = "abc"

# Collect the copy flip-flops by their bit
pattern = re.compile(r"^(.*)tmr_([abc])$")
groups = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    copy = None
    if "tmr_copy" in cell.attrs:
        copy = str(cell.attrs["tmr_copy"]).strip('"').lower()
    match = pattern.match(name.split(".")[-1]) or pattern.match(name)
    if copy is None and match:
        copy = match.group(2)
    if copy is None:
        continue
    base = name[: name.rfind("tmr_")] if "tmr_" in name else name
    groups.setdefault(base, {})[copy] = name

if not groups:
    print("preplace: no triplicated flip-flops found")
    sys.exit(1)

broken = [base for base, copies in groups.items() if sorted(copies) != list(COPIES)]
if broken:
    for base in broken[:20]:
        print(f"preplace: {base} has copies {sorted(groups[base])}")
    print(f"preplace: {len(broken)} protected bits lack a copy")
    sys.exit(1)

# Build one region per copy from interleaved column stripes
ff_bels = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        ff_bels.append(bel)
def coordinate(bel):
    location = ctx.getBelLocation(bel)
    return location.y if STRIPE_AXIS == "y" else location.x


first = min(coordinate(bel) for bel in ff_bels)
regions = {}
for index, copy in enumerate(COPIES):
    region = f"tmr_region_{copy}"
    start = first + index * STRIPE_COLUMNS
    ctx.createRectangularRegion(region, start, 0, start, 0)
    regions[copy] = region

for bel in ff_bels:
    copy = COPIES[((coordinate(bel) - first) // STRIPE_COLUMNS) % 3]
    ctx.addBelToRegion(regions[copy], bel)

# Leave a bit unconstrained when the packer has put one of its copies into a carry
# chain's slice. The chain cluster then holds copies of several bits, often of
# different copies, and no stripe can take it. Each copy still has its own reset
# net, so two copies of a bit can never share a slice.
def in_carry_chain(name):
    # An unpaired flip-flop has its data on M and no DI port
    try:
        net = ctx.cells[name].ports["DI"].net
    except KeyError:
        return False
    if net is None or net.driver.cell is None:
        return False
    driver = net.driver.cell
    return driver.type == "TRELLIS_COMB" and "MODE" in driver.params and str(driver.params["MODE"]) == "CCU2"


chained = [base for base, copies in groups.items() if any(in_carry_chain(name) for name in copies.values())]
for base in chained:
    del groups[base]

for base, copies in groups.items():
    for copy, name in copies.items():
        ctx.constrainCellToRegion(name, regions[copy])
print(f"preplace: {len(chained)} protected bits left free because a copy sits in a carry chain")

print(f"preplace: {len(groups)} protected bits, {3 * len(groups)} flip-flops constrained to stripes of {STRIPE_COLUMNS} along {STRIPE_AXIS}")
