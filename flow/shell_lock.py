#!/usr/bin/env python3
"""Lock the shell's placement from a committed file, extract it from a run, or compare two runs.

Inside nextpnr (--pre-place) it binds the shell's cells to the BELs in constraints/shell_placement.json.
"""
import json
import os
import sys

PREFIX = "shell_inst."
PLACEMENT = os.environ.get("SHELL_PLACEMENT", "constraints/shell_placement.json")
GENERATED = "$nextpnr_"
# the packer's constant drivers, shared by core and shell and never locked
CONSTANT = "$PACKER_"


# The packer's clusters, read from the packed netlist: a carry chain (FCI), a wide LUT (F1, FXA, FXB), a LUT
# RAM with its write port (WAD0) and blocking cells, and a flip-flop that kept its DI pin. The packer keeps DI
# only for the one load it put beside the driving LUT and moves every other load to M. Which load that is
# follows the packer's cell order, so it can differ between two netlists that share the shell.
def cluster_links(cell):
    def driver(port):
        if port not in cell.ports or cell.ports[port].net is None:
            return None
        return cell.ports[port].net.driver.cell

    tied = []
    if cell.type == "TRELLIS_COMB":
        for port in ("FCI", "WAD0", "F1", "FXA", "FXB"):
            source = driver(port)
            if source is not None and source.type in ("TRELLIS_COMB", "TRELLIS_RAMW") and \
                    not source.name.startswith(CONSTANT):
                tied.append(source.name)
        if "$RAMW_BLOCK" in cell.name:
            tied.append(cell.name.split("$RAMW_BLOCK")[0] + "$DPRAM_COMB0")
    elif cell.type == "TRELLIS_FF":
        source = driver("DI")
        if source is not None and source.type == "TRELLIS_COMB":
            tied.append(source.name)
    return tied


def groups_of(links):
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        parent[name] = root
        return root

    for name, tied in links.items():
        for other in tied:
            if not other.startswith(CONSTANT) and not name.startswith(CONSTANT):
                parent[find(other)] = find(name)
    groups = {}
    for name in links:
        groups.setdefault(find(name), []).append(name)
    return groups


# The packer's own carry cells get a new number in every netlist, so they are keyed by the nearest shell
# cell before them in the chain and their distance from it, or after them where the chain starts with one.
def generated_key(name, links, named):
    step, cursor = 0, name
    while True:
        before = [other for other in links.get(cursor, []) if not other.startswith(CONSTANT)]
        if not before:
            break
        cursor, step = before[0], step + 1
        if named(cursor):
            return "after %s %d" % (cursor, step)
    followers = _followers(links)
    step, cursor = 0, name
    while followers.get(cursor):
        cursor, step = followers[cursor][0], step + 1
        if named(cursor):
            return "before %s %d" % (cursor, step)
    return None


_FOLLOWERS = {}


def _followers(links):
    """The cells tied to each cell, built once per links table."""
    if id(links) not in _FOLLOWERS:
        followers = {}
        for other, tied in links.items():
            for source in tied:
                followers.setdefault(source, []).append(other)
        _FOLLOWERS.clear()
        _FOLLOWERS[id(links)] = (links, followers)
    return _FOLLOWERS[id(links)][1]


def signature(members, links):
    named = frozenset(name for name in members if not name.startswith(GENERATED))
    constant = any(other.startswith(CONSTANT) for name in members for other in links.get(name, []))
    return named, len(members) - len(named), constant


def shell_clusters(path):
    """Each shell cell's cluster in one packed netlist (a dump of flow/placement_dump.py after packing)."""
    with open(path) as handle:
        links = {name: entry[1] for name, entry in json.load(handle)["clusters"].items()}
    clusters = {}
    for members in groups_of(links).values():
        key = signature(members, links)
        for name in members:
            if name.startswith(PREFIX):
                clusters[name] = key
    return clusters


def same_cluster(members, links, clusters):
    """True when every shell member present in another netlist sits in the same cluster there."""
    named, carries, constant = signature(members, links)
    for name in members:
        if not name.startswith(PREFIX) or name not in clusters:
            continue
        other_named, other_carries, other_constant = clusters[name]
        present = frozenset(other for other in named if not other.startswith(PREFIX) or other in clusters)
        if other_named != present or other_carries != carries or other_constant != constant:
            return False
    return True


def extract(run_dir, packed):
    with open(os.path.join(run_dir, "placement.json")) as handle:
        cells = json.load(handle)["cells"]
    links = {name: entry[4] for name, entry in cells.items()}
    variants = [(path, shell_clusters(path)) for path in packed]
    locked, generated, released, varying = {}, {}, [], []
    for members in groups_of(links).values():
        shell = [name for name in members if name.startswith(PREFIX)]
        if not shell:
            continue
        # a flip-flop fed by a constant shares a cluster with the packer's constant driver, which serves
        # core and shell alike and cannot be locked
        if any(other.startswith(CONSTANT) for name in members for other in links.get(name, [])
               if cells[name][2] == "TRELLIS_FF"):
            released += shell
            continue
        others = [name for name in members if not name.startswith(PREFIX)]
        keys = {name: generated_key(name, links, lambda other: other.startswith(PREFIX))
                for name in others if name.startswith(GENERATED)}
        if any(not name.startswith(GENERATED) for name in others) or None in keys.values():
            released += shell
            continue
        # a cluster the packer forms differently in another variant cannot be bound there
        if not all(same_cluster(members, links, clusters) for _, clusters in variants):
            varying += shell
            continue
        for name in shell:
            locked[name] = cells[name][3]
        for name, key in keys.items():
            generated[key] = cells[name][3]
    command = " ".join(["flow/shell_lock.py --extract", os.path.relpath(run_dir)] +
                       ["--packed %s" % os.path.relpath(path) for path in packed])
    with open(PLACEMENT, "w") as handle:
        json.dump({"generated_by": command, "cells": dict(sorted(locked.items())),
                   "generated": dict(sorted(generated.items())), "released": sorted(released + varying)},
                  handle, indent=0)
    print("%d shell cells and %d carry cells locked, %d shell cells released (cluster shared with the core or a "
          "constant), %d released (cluster differs between the %d packed variants)"
          % (len(locked), len(generated), len(released), len(varying), len(variants)))
    for name in sorted(varying)[:10]:
        print("  cluster differs: %s" % name)


def live_links():
    links = {}
    for name, cell in ctx.cells:
        links[name] = cluster_links(cell)
    return links


def bind_plan(wanted, links, types):
    """The cells to bind and their BELs, with every reason the lock does not fit this netlist.

    links and types cover every cell of the packed netlist.
    """
    cells, generated, released = wanted["cells"], wanted["generated"], set(wanted["released"])
    names = set(links)
    # The merge keeps every shell cell (flow/merge.ys), also where a variant's core leaves an output unused, so a
    # locked cell that is missing means a netlist the lock was not taken from.
    missing = [name for name in cells if name not in names]
    unplanned = [name for name in names if name.startswith(PREFIX) and name not in cells and name not in released
                 and types[name] not in ("TRELLIS_IO", "IOLOGIC", "DCCA")]

    # carry cells the packer added, found through their chain neighbour
    targets = dict((name, cells[name]) for name in cells if name in names)
    for name in names:
        if name.startswith(GENERATED):
            key = generated_key(name, links, lambda other: other in cells)
            if key is not None:
                if key not in generated:
                    missing.append(key)
                else:
                    targets[name] = generated[key]

    # A cluster must be bound whole or not at all. A split one means that this netlist packs differently from
    # the variants the lock was checked against, and binding it would abort the placer or leave a DI pin that
    # cannot be routed.
    split = []
    for members in groups_of(links).values():
        bound = [name for name in members if name in targets]
        if bound and len(bound) != len(members):
            split += [name for name in members if name not in targets]
    split += [name for name in targets if any(other.startswith(CONSTANT) for other in links.get(name, []))]
    split += [name for name, bel in targets.items() if types[name] == "TRELLIS_FF" and
              any(source in targets and targets[source].replace(".K", ".FF") != bel for source in links[name])]
    return targets, {"not in the netlist": missing, "not in the lock file": unplanned,
                     "would split a cluster": split, "released by the lock": sorted(released)}


def lock_in_nextpnr():
    with open(PLACEMENT) as handle:
        wanted = json.load(handle)
    types = {}
    for name, cell in ctx.cells:
        types[name] = cell.type
    targets, problems = bind_plan(wanted, live_links(), types)
    fatal = ("not in the netlist", "not in the lock file", "would split a cluster")
    if any(problems[label] for label in fatal):
        for label in fatal:
            for name in problems[label][:5]:
                print("shell_lock: %s: %s" % (label, name))
        raise RuntimeError("shell_lock: %s; regenerate the lock with make shell-place"
                           % ", ".join("%d %s" % (len(problems[label]), label) for label in fatal))

    for name, bel in targets.items():
        cell = ctx.cells[name]
        if cell.bel is not None:
            ctx.unbindBel(cell.bel)
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
    print("shell_lock: %d cells locked, %d shell cells released to the placer"
          % (len(targets), len(problems["released by the lock"])))


def check_packed(packed_paths):
    """Offline form of the lock for CI: every packed variant must take the committed lock whole."""
    with open(PLACEMENT) as handle:
        wanted = json.load(handle)
    status = 0
    for path in packed_paths:
        with open(path) as handle:
            clusters = json.load(handle)["clusters"]
        links = {name: entry[1] for name, entry in clusters.items()}
        types = {name: entry[0] for name, entry in clusters.items()}
        targets, problems = bind_plan(wanted, links, types)
        bad = {label: items for label, items in problems.items() if items}
        shell = sum(1 for name in clusters if name.startswith(PREFIX))
        print("%s: %d shell cells, %d bound by the lock; %s"
              % (os.path.relpath(path), shell, len(targets),
                 ", ".join("%d %s" % (len(items), label) for label, items in sorted(bad.items())) or "no problem"))
        for label, items in sorted(bad.items()):
            for name in items:
                print("  %s: %s" % (label, name))
        if bad:
            status = 1
    return status


def load_cells(run_dir):
    with open(os.path.join(run_dir, "placement.json")) as handle:
        return {name: entry[3] for name, entry in json.load(handle)["cells"].items()}


def compare(first_dir, second_dir):
    with open(PLACEMENT) as handle:
        locked = json.load(handle)["cells"]
    first, second = load_cells(first_dir), load_cells(second_dir)
    moved = [name for name in sorted(locked) if not (locked[name] == first.get(name) == second.get(name))]
    print("%d locked shell cells, %d placed differently in %s and %s"
          % (len(locked), len(moved), os.path.relpath(first_dir), os.path.relpath(second_dir)))
    for name in moved[:10]:
        print("  %s: lock %s, %s / %s" % (name, locked[name], first.get(name), second.get(name)))
    return 1 if moved or not locked else 0


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--extract" and len(sys.argv) % 2 == 1 and \
            all(flag == "--packed" for flag in sys.argv[3::2]):
        extract(sys.argv[2], sys.argv[4::2])
    elif len(sys.argv) == 4 and sys.argv[1] == "--compare":
        sys.exit(compare(sys.argv[2], sys.argv[3]))
    elif len(sys.argv) >= 3 and sys.argv[1] == "--check":
        sys.exit(check_packed(sys.argv[2:]))
    else:
        sys.exit("usage: shell_lock.py --extract RUN_DIR [--packed CLUSTERS ...] | --compare RUN_A RUN_B | "
                 "--check CLUSTERS ...")


if "ctx" in globals():
    lock_in_nextpnr()
elif __name__ == "__main__":
    main()
