# Give every DSP block multipliers of one clock only.
#
# Four MULT18X18D sites share a DSP block's clock, clock-enable and reset lines.
# When the placer puts multipliers of two clocks in one block, nextpnr 0.11 moves
# the second clock to the block's CLK1 line but still times every multiplier
# from CLK0, so the report shows convolution multipliers clocked by the pillar
# clock. As a pre-route hook this file moves the minority of every mixed block to
# the nearest free site of a block that holds only its own clock, then wires
# each registered multiplier's own clock, enable and reset to line 0 again.
# Run as a script on a routed netlist, it fails on any multiplier whose
# registers use another line than line 0.
import json
import sys

FAMILIES = ("CLK", "CE", "RST")
REGISTERS = ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")


def registers_used(params):
    """Register names whose clock is set, with each family's line for them."""
    used = {}
    for register in REGISTERS:
        clock = params.get("REG_%s_CLK" % register, "NONE")
        if clock != "NONE":
            used[register] = {family: params.get("REG_%s_%s" % (register, family), family + "0")
                              for family in FAMILIES}
    return used


def check_routed(path):
    with open(path) as handle:
        design = json.load(handle)
    cells = next(iter(design["modules"].values()))["cells"]
    wrong = []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "MULT18X18D":
            continue
        for register, lines in registers_used(cell["parameters"]).items():
            for family, line in lines.items():
                if line != family + "0":
                    wrong.append("%s REG_%s_%s = %s" % (name, register, family, line))
    return wrong


def hook():
    def params_of(cell):
        params = {}
        for register in REGISTERS:
            for family in FAMILIES:
                key = "REG_%s_%s" % (register, family)
                try:
                    params[key] = str(cell.params[key])
                except KeyError:
                    pass
        return params

    def net_on(cell, port):
        net = cell.ports[port].net
        return net.name if net is not None else None

    # each registered multiplier's own nets, read through the lines it uses now
    own = {}
    multipliers = []
    for name, cell in ctx.cells:
        if cell.type in ("ALU54B", "ALU24B", "MULT9X9D", "PRADD18A", "PRADD9A"):
            raise RuntimeError("dsp_domains: %s is a %s, which this hook does not handle" % (name, cell.type))
        if cell.type != "MULT18X18D":
            continue
        multipliers.append(name)
        used = registers_used(params_of(cell))
        nets = {}
        for lines in used.values():
            for family, line in lines.items():
                net = net_on(cell, line)
                if nets.setdefault(family, net) != net:
                    raise RuntimeError("dsp_domains: %s uses two %s nets" % (name, family))
        if used:
            own[name] = (nets, used)

    # blocks of four sites, in site order along each DSP row
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "MULT18X18D":
            loc = ctx.getBelLocation(bel)
            rows.setdefault(loc.y, []).append((loc.x, loc.z, bel))
    block_of = {}
    location = {}
    for y, sites in rows.items():
        if len(sites) % 4:
            raise RuntimeError("dsp_domains: DSP row %d has %d sites, not whole blocks" % (y, len(sites)))
        for index, (x, z, bel) in enumerate(sorted(sites)):
            block_of[bel] = (y, index // 4)
            location[bel] = (x, y)
    members = {}
    for bel, block in block_of.items():
        members.setdefault(block, []).append(bel)

    def clock_of(name):
        return own[name][0]["CLK"] if name in own else None

    def occupant(bel):
        cell = ctx.getBoundBelCell(bel)
        return cell.name if cell is not None else None

    def clocks_in(block, leaving=()):
        found = set()
        for bel in members[block]:
            name = occupant(bel)
            if name is not None and name not in leaving and clock_of(name) is not None:
                found.add(clock_of(name))
        return found

    moved = 0
    for block in sorted(members):
        clocks = clocks_in(block)
        if len(clocks) < 2:
            continue
        count = {}
        for bel in members[block]:
            name = occupant(bel)
            if name is not None and clock_of(name) is not None:
                count[clock_of(name)] = count.get(clock_of(name), 0) + 1
        keep = max(sorted(count), key=lambda clock: count[clock])
        for bel in list(members[block]):
            name = occupant(bel)
            if name is None or clock_of(name) in (None, keep):
                continue
            cell = ctx.cells[name]
            if str(cell.belStrength) == str(STRENGTH_LOCKED):
                raise RuntimeError("dsp_domains: %s is locked in a block with another clock" % name)
            clock = clock_of(name)
            x, y = location[bel]
            free = [site for site in block_of
                    if occupant(site) is None and clocks_in(block_of[site]) <= {clock}]
            if not free:
                raise RuntimeError("dsp_domains: no free DSP site in a block of %s for %s" % (clock, name))
            target = min(free, key=lambda site: (abs(location[site][0] - x) + abs(location[site][1] - y),
                                                 location[site]))
            strength = cell.belStrength
            ctx.unbindBel(bel)
            ctx.bindBel(target, cell, strength)
            moved += 1

    for block in sorted(members):
        if len(clocks_in(block)) > 1:
            raise RuntimeError("dsp_domains: DSP block %s still holds two clocks" % (block,))
        shared = {}
        for bel in members[block]:
            name = occupant(bel)
            if name in own:
                for family in ("CE", "RST"):
                    net = own[name][0].get(family)
                    if shared.setdefault(family, net) != net:
                        raise RuntimeError("dsp_domains: DSP block %s mixes two %s nets" % (block, family))

    # line 0 of every family carries the multiplier's own net
    for name, (nets, used) in sorted(own.items()):
        cell = ctx.cells[name]
        for family in FAMILIES:
            for line in range(4):
                if cell.ports[family + str(line)].net is not None:
                    ctx.disconnectPort(name, family + str(line))
            if nets.get(family) is not None:
                ctx.connectPort(nets[family], name, family + "0")
        for register in used:
            for family in FAMILIES:
                cell.setParam("REG_%s_%s" % (register, family), family + "0")

    print("dsp_domains: %d multipliers, %d registered, %d moved to a block of their own clock"
          % (len(multipliers), len(own), moved))


if "ctx" in globals():
    hook()
else:
    if len(sys.argv) != 2:
        print("usage: dsp_domains.py ROUTED_JSON", file=sys.stderr)
        sys.exit(2)
    try:
        problems = check_routed(sys.argv[1])
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("dsp_domains: %s" % error, file=sys.stderr)
        sys.exit(2)
    for problem in problems:
        print("dsp_domains: %s" % problem)
    print("dsp_domains: %s" % ("every registered multiplier on line 0" if not problems
                                else "%d register lines off line 0" % len(problems)))
    sys.exit(1 if problems else 0)
