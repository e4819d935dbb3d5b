# nextpnr pre-place hook: keep the chain in one corner so its clock net fans out there
ctx.createRectangularRegion("chain", 100, 70, 125, 93)
for name, cell in ctx.cells:
    if name.startswith("chain"):
        ctx.constrainCellToRegion(name, "chain")
