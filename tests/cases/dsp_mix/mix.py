# Pre-route hook for the test: put mb in ma's DSP block the way nextpnr's placer
# leaves a block with two clocks (mb's clock on line 1, line 0 carrying ma's).
ma = ctx.cells["ma"]
mb = ctx.cells["mb"]
row = ctx.getBelLocation(ma.bel).y
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D" and ctx.getBelLocation(bel).y == row:
        sites.append((ctx.getBelLocation(bel).x, ctx.getBelLocation(bel).z, bel))
sites.sort()
index = [site[2] for site in sites].index(ma.bel)
block = [site[2] for site in sites[index - index % 4:index - index % 4 + 4]]
target = [bel for bel in block if ctx.getBoundBelCell(bel) is None][0]

clock_a = ma.ports["CLK0"].net.name
clock_b = mb.ports["CLK0"].net.name
ctx.unbindBel(mb.bel)
ctx.bindBel(target, mb, STRENGTH_WEAK)
ctx.disconnectPort("mb", "CLK0")
ctx.connectPort(clock_a, "mb", "CLK0")
ctx.connectPort(clock_b, "mb", "CLK1")
for register in ("INPUTA", "INPUTB", "OUTPUT"):
    mb.setParam("REG_%s_CLK" % register, "CLK1")
