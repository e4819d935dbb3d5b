# nextpnr pre-place hook: bind the encoder's multipliers to a spread of DSP sites
#
# Left to the placer, the 40 encoder multipliers fill the middle DSP row side by
# side, and their operand and product buses raise the routing demand beside that
# row to 120-135 per tile, which router2 fails to resolve on most seeds. We split
# them over the two upper rows, on every other DSP block from x 31, and leave the
# blocks between them and the bottom row to the convolution and the builders.
import re

ROWS = (34, 58)
FIRST_X = 31

# lanes in groups of four, each group whole in one row, then the position units
ORDER = ["core_inst.encoder_inst.lanes.lane[%d].multiplier.multiplier" % lane for lane in range(32)]
ORDER += ["core_inst.encoder_inst.lanes.position[%d].%s_multiplier.multiplier" % (unit, part)
          for unit in range(4) for part in ("high", "low")]


def plan_sites():
    # Four multipliers share a DSP block's clock lines, so the encoder takes
    # whole blocks, every other one, and a block never mixes two clocks.
    rows = {row: [] for row in ROWS}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "MULT18X18D":
            continue
        loc = ctx.getBelLocation(bel)
        if loc.y in rows:
            rows[loc.y].append((loc.x, loc.z, bel))
    sites = []
    for row in ROWS:
        ordered = sorted(rows[row])
        blocks = [ordered[start:start + 4] for start in range(0, len(ordered), 4)]
        blocks = [block for block in blocks if block[0][0] >= FIRST_X]
        sites.append([bel for block in blocks[::2] for _, _, bel in block])
    return sites


def main():
    # nextpnr's cell map iterates only in a plain for loop
    names = set()
    multipliers = []
    for name, cell in ctx.cells:
        names.add(name)
        if cell.type == "MULT18X18D":
            multipliers.append(name)
    found = [name for name in ORDER if name in names]
    if not found and not any(name.startswith("core_inst.encoder_inst.") for name in names):
        print("dsp_plan: no encoder in this netlist, nothing bound")
        return
    if len(found) != len(ORDER):
        missing = [name for name in ORDER if name not in names]
        raise RuntimeError("dsp_plan: %d encoder multipliers not in the netlist, first %s"
                           % (len(missing), missing[0]))
    others = [name for name in multipliers if name.startswith("core_inst.encoder_inst.") and name not in ORDER]
    if others:
        raise RuntimeError("dsp_plan: encoder multiplier %s has no place in the plan" % others[0])

    rows = plan_sites()
    per_row = (len(ORDER) + len(rows) - 1) // len(rows)
    per_row += (-per_row) % 4
    for index, row_sites in enumerate(rows):
        wanted = ORDER[index * per_row:(index + 1) * per_row]
        if len(wanted) > len(row_sites):
            raise RuntimeError("dsp_plan: row %d has %d sites for %d multipliers"
                               % (ROWS[index], len(row_sites), len(wanted)))
        for name, bel in zip(wanted, row_sites):
            cell = ctx.cells[name]
            if cell.bel is not None:
                ctx.unbindBel(cell.bel)
            ctx.bindBel(bel, cell, STRENGTH_LOCKED)
    print("dsp_plan: %d encoder multipliers bound on rows %s" % (len(ORDER), ", ".join(str(row) for row in ROWS)))


main()
