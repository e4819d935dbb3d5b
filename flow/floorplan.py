# nextpnr pre-place hook: regions for the shell's units beside their pins
import os

# FLOORPLAN_REGIONS names the regions to apply, default all of them
wanted = os.environ.get("FLOORPLAN_REGIONS", "all").split(",")

# gigabit ports along the left edge, banks 6 and 7
ctx.createRectangularRegion("port1", 1, 2, 26, 36)
ctx.createRectangularRegion("port0", 1, 20, 26, 50)
ctx.createRectangularRegion("port2", 1, 38, 26, 66)
ctx.createRectangularRegion("port_common", 1, 2, 30, 70)

# SDRAM controller along the right edge by banks 2 and 3, with room in the bottom rows
ctx.createRectangularRegion("sdram", 96, 2, 125, 93)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if 60 <= location.x < 96 and 80 <= location.y <= 93:
        ctx.addBelToRegion("sdram", bel)

# register bus between the ports and the core
ctx.createRectangularRegion("regbus", 24, 24, 72, 70)

# the whole shell, and any shell cell outside the units below
if wanted[0] in ("shell", "units", "sides"):
    ctx.createRectangularRegion("shell", 1, 2, 30, 70)
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if (24 <= location.x <= 72 and 24 <= location.y <= 70) or (96 <= location.x <= 125 and 2 <= location.y <= 93) \
                or (60 <= location.x < 96 and 80 <= location.y <= 93):
            ctx.addBelToRegion("shell", bel)

units = {
    "shell_inst.port0.": "port0",
    "shell_inst.port1.": "port1",
    "shell_inst.port2.": "port2",
    "shell_inst.tx_mux.": "port_common",
    "shell_inst.mdio_master.": "port_common",
    "shell_inst.sdram_ctrl.": "sdram",
    "shell_inst.regbus.": "regbus",
}


def region_of(name):
    for prefix, region in units.items():
        if name.startswith(prefix):
            return region
    return None


def driver(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    return cell.ports[port].net.driver.cell


# The packer ties a flip-flop to the LUT that feeds it, and a carry chain to its neighbours, into
# clusters. A cluster with cells of two regions has no legal site, and the static placer's legaliser
# then searches without end, so a cell tied to another unit's cell is left out of its region.
partners = {}
for name, cell in ctx.cells:
    source = None
    if cell.type == "TRELLIS_FF":
        source = driver(cell, "DI")
    elif cell.type == "TRELLIS_COMB":
        source = driver(cell, "FCI") or driver(cell, "WAD0")
    if source is not None and source.type in ("TRELLIS_COMB", "TRELLIS_RAMW") and not source.name.startswith("$PACKER_"):
        partners.setdefault(name, []).append(source.name)
        partners.setdefault(source.name, []).append(name)

logic = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# nextpnr 0.11 stalls when a packer cluster holds both constrained and free cells (the strict
# legaliser with per-unit regions, the refinement with one shell region), so in the "shell" and "units"
# modes every logic cell gets a region, the stand-in core's cells too. In "units" a cluster goes whole
# into the region of its first shell cell. Block RAMs are left free, they belong to no cluster.
if wanted[0] in ("shell", "units", "sides"):
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, others in partners.items():
        for other in others:
            parent[find(other)] = find(name)
    members = {}
    for name, cell in ctx.cells:
        if cell.type in logic and cell.type != "DP16KD":
            members.setdefault(find(name), []).append(name)

    ctx.createRectangularRegion("die", 0, 0, 126, 95)
    counts, shell_cells = {}, 0
    for group in members.values():
        shell = sorted(name for name in group if name.startswith("shell_inst."))
        region = "shell" if wanted[0] == "shell" else "die"
        if shell and wanted[0] == "units":
            region = region_of(shell[0]) or "shell"
        if shell and wanted[0] == "sides":
            region = "port_common" if region_of(shell[0]) in ("port0", "port1", "port2", "port_common") else "shell"
        for name in group:
            ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + len(group)
        shell_cells += len(shell)
    print("floorplan: " + ", ".join("%s %d" % item for item in sorted(counts.items())) +
          ", %d shell cells" % shell_cells)
    if not shell_cells:
        raise RuntimeError("floorplan: no shell cells, the shell's hierarchy names have changed")
    wanted = []

counts = dict.fromkeys([region for region in set(units.values()) if "all" in wanted or region in wanted], 0)
left_out = 0
for name, cell in ctx.cells:
    region = region_of(name)
    if region is None or cell.type not in logic or ("all" not in wanted and region not in wanted):
        continue
    if any(region_of(other) != region for other in partners.get(name, [])):
        left_out += 1
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

if counts:
    print("floorplan: " + ", ".join("%s %d" % item for item in sorted(counts.items())) +
          ", %d cells tied to another unit left free" % left_out)
if not all(counts.values()):
    raise RuntimeError("floorplan: a region has no cells, the shell's hierarchy names have changed")
