Floorplan
=========

The shell sits beside its pins and the core takes the rest of the die. The
three gigabit ports share the left edge with their RGMII pins on banks 6 and
7, the SDRAM controller runs down the right edge next to its pins on banks 2
and 3, and the register bus sits between the ports and the middle of the die,
where it can reach the pillar and convolution domains. Every other unit,
including the whole core, is placed freely, so the core keeps room to grow
when highway's grid gets its extra 32 rows (highway_plus).

Two mechanisms hold this plan. Regions keep the shell in its part of the die,
and the shell placement lock copies the shell cell for cell into every run of
every variant. The lock is taken from highway placed without the lock and
without regions (``make shell-place``). The full runs use the lock and no
regions (``PNR_FLOORPLAN=none``), because regions stall nextpnr 0.11 on the
full design, as described below.

Coordinates are nextpnr's tile grid, x from 0 (left) to 126 and y from 0 (top)
to 95.

.. image:: floorplan.png
   :alt: Highway seed 1 placement with the region outlines in magenta

The picture shows the shell placement that the lock was taken from (light
blue gigabit ports, blue SDRAM controller, grey-blue register bus), with the
planned regions drawn in magenta.

Regions
-------

The regions are created by a nextpnr pre-place hook, ``flow/floorplan.py``,
with ``createRectangularRegion`` and ``constrainCellToRegion``. A region only
holds its own unit in, so core cells may still use the room a shell unit
leaves.

============== ============================= ============= ========== =============
Region         Cells                         Tiles (x, y)  LUT4 sites Shell LUT4
============== ============================= ============= ========== =============
port1          ``shell_inst.port1``          1-26, 2-36    6,400      about 2,160
port0          ``shell_inst.port0``          1-26, 20-50   5,600      about 2,160
port2          ``shell_inst.port2``          1-26, 38-66   5,400      about 2,160
port_common    ``tx_mux``, ``mdio_master``   1-30, 2-70    14,616     under 400
sdram          ``shell_inst.sdram_ctrl``     96-125, 2-93  19,720     4,286
               the same, bottom strip        60-95, 80-93  3,744
regbus         ``shell_inst.regbus``         24-72, 24-70  16,856     1,585
============== ============================= ============= ========== =============

The shell's LUT4 counts come from the Yosys netlist (``make utilization``).
Each port region is drawn around its own pins and overlaps its neighbours,
because port 1's receive clock pin sits at row 44, below its other pins, and
every port needs a block RAM row for its rings (rows 22 and 46 on the left
edge). The three port regions together cover 12,000 LUT4 sites for about
6,500 LUT4s, so the left band would be a little over half full of shell logic.

The SDRAM region reaches 30 columns in from the pins, because the controller
holds the six port adapters and their FIFOs, which face core units anywhere
on the die. It also takes the bottom rows between x 60 and 95 next to bank 4.
Bank 4 carries no SDRAM pin in the current pin plan, so that strip is only
room beside the block RAM row at y 82.

The packer ties a flip-flop to the LUT that feeds it (one flip-flop per LUT),
and a carry chain to its neighbours, into clusters. nextpnr 0.11
stalls when a cluster holds both cells with a region and cells without one.
The static placer then stays in its strict legalisation, and with a single
region it loops in the refinement that follows. The nextpnr issue "Region
constraints are hard to use on a large design" describes the legaliser side:
it searches around a cell's current position and cannot bring a cell that the
solver left outside its region back inside. The hook therefore has modes that
give every logic cell a region and put a cluster whole into one region. Only
block RAMs, which belong to no cluster, stay free.

============ ==========================================================
Mode         Regions
============ ==========================================================
``all``      one per unit as in the table, cells tied to another unit free
``units``    one per unit, every cluster in the region of its first shell cell
``sides``    the port band (``port_common``) for the ports, ``tx_mux`` and
             ``mdio_master``, the union of all boxes for the rest of the shell
``shell``    the union of all boxes for the whole shell
============ ==========================================================

In these modes the stand-in core's cells go into a region covering the die
(``die``), or into the shell region in ``shell`` mode.

On the full design the static placer spent over 20 minutes in its final strict
legalisation with all regions, and the heap placer made no progress past the
start of its main loop in 9 minutes. On the shell placed alone only the ``shell``
mode placed. The ``all`` and ``units`` modes stalled in the strict
legalisation and ``sides`` in the refinement (run record "Shell placed alone
as the source of the lock"). In ``shell`` mode the ports landed in the
register bus box, 44 to 49 tiles (median) from their pins, so the lock is
taken from highway placed without regions instead, and the ports are only as
close to their pins as that run puts them.

Shell placement lock
--------------------

Every variant must place the shell cell for cell alike.
``flow/shell_lock.py`` binds the shell's cells to the BELs in
``constraints/shell_placement.json`` before the placer starts. The shell is
synthesized on its own, so its cell names are the same in every variant. The
lock file is taken from highway placed without the lock (``make
shell-place``). Because the lock fixes the shell's placement in every run, a
slow shell path in it fails on every seed, so the seed is chosen by the shell
clocks in nextpnr's placement estimate. Seed 5 gave 155.9 MHz and more on the
receive clocks, where seed 1 gave 82.7 MHz on rgmii0 and every locked run of
that lock then missed rgmii0 by the same path.

nextpnr 0.11 aborts or misplaces when only part of a cluster is bound. The
static placer leaves the rest of the cluster unplaced and the router stops on
``bel != BelId()``, the refinement stops on ``slot == nullptr`` when it moves
a cluster onto a bound cell, and the SA placer rips the chain up and moves
the bound cells with it. We found this on a small design by binding cell types
one at a time:

=============================================== ========= =====================================
Cells bound before placement                    Placer    Result
=============================================== ========= =====================================
I/O, IOLOGIC, PLL, DCC, DP16KD or MULT18X18D    static    routes, nothing moves
half of the LUTs, flip-flops or LUT RAMs        static    aborts on ``slot == nullptr``
half of the cells by tile                       heap      aborts on ``dict::at()``
every LUT, no flip-flop                         static    chain flip-flops left unplaced,
                                                          router aborts on ``bel != BelId()``
half of the tiles, closed over carry chains     static    chain flip-flops left unplaced,
                                                          router aborts
the same, also closed over slices               static    routes, nothing moves
the same                                        heap      routes, nothing moves
the same                                        SA        routes, 208 of 229 bound cells moved
all logic cells                                 static    routes, nothing moves
=============================================== ========= =====================================

Locked and user strength behave the same. The lock therefore binds whole
clusters only. The placement dump reads the clusters from the packed netlist:
a carry chain through its carry input, a wide LUT through its F1, FXA and FXB
inputs, a LUT RAM with its write port and blocking cells, and a flip-flop that
kept its DI pin. The packer keeps DI only for the one flip-flop it puts
beside the driving LUT and moves every other load of that LUT to M, which is
reached through general routing. The extraction groups the cells, and a group
that holds a core cell or the packer's constant driver is left to the placer
and listed as released in the lock file. Carry cells that the packer adds
(``$nextpnr_CCU2C_<n>``) get a new number in every netlist, so the lock finds
them through their shell neighbour in the chain.

Which load of a LUT keeps DI follows the order in which the packer visits the
flip-flops, and that order differs between netlists even where the shell is
the same. Each of the four LUT RAMs of port 2's transmit queue
(``tx_store.ring.queue.0.4`` to ``0.7``) drives two transmit registers per
bit. Highway packs ``transmit.word`` and ``transmit.src_port`` beside the RAM,
and surround packs ``transmit.dst_port`` there. With a lock taken from
highway, surround had a flip-flop whose DI can only come from its own slice
bound in another slice, and routing failed:

::

   ERROR: Failed to route arc 2.0 of net 'shell_inst.port2.tq_data[27]',
   from X16/Y87/F3_SLICE to X17/Y88/DI4_SLICE.

The two surround seeds that stopped in the refinement on ``Assertion
failure: slot == nullptr`` had the same clusters bound apart, and also a
flip-flop with a constant input (``write_fifo.rd_again``) that shares a
cluster with the constant driver in surround only. We did not find which of
them the refinement hit. Writing the netlist with its cells sorted by name
did not change the packer's choice.

``make shell-place`` therefore packs every variant (a pre-place dump of its
clusters) while highway is placed, and the extraction releases every shell
cluster that any variant packs differently. The hook stops a locked run when a
locked cell is missing from both the netlist and the shell's own netlist,
when a shell cell is neither locked nor released, or when the lock would split
a cluster, bind a cell that shares a cluster with the constant driver, or put a
paired flip-flop in another slice than its LUT. Such a stop means that the
netlist has changed since the lock was taken, and ``make shell-place`` must be
run again. A locked cell that only the full netlist lacks was trimmed because
that variant's core leaves its output unused. After routing, ``shell_lock.py
--compare`` checks the locked cells of both variants against the lock file.

================================================ ========= =========
Lock of commit 9074d45                           Highway   Surround
================================================ ========= =========
Cells bound (shell and packer carry cells)       28,681    28,681
Released, cluster shared with core or constant   2         2
Released, cluster differs between variants       169       169
Trimmed by the variant's core                    0         0
================================================ ========= =========

The released cells are placed freely, so they differ between the variants.
Most of the 169 varying cells are two skid registers of the SDRAM ports, port
0's request skid with the 33 LUTs that drive it (``p0_req_write``) and port 4's
read skid, where the packer pairs another flip-flop with each LUT in each
variant. The lock of commit d0d81fd bound 28,740 cells and
released 2 shared and 102 varying cells, the second release cut's (31a275e)
bound 28,432 and released 4 and 191, and the first cut's bound 28,106 and
released 132 and 70, most of them port 2's transmit queue LUT RAMs with the
registers they feed. The compare found 0 of the 27,584 locked shell cells of
d0d81fd placed differently between highway and surround on all four seeds
routed with router1, and 0 of the 27,525 locked cells of 9074d45 on all four
seeds (run record "Timing closure, third pass").

DSP blocks and clocks
---------------------

Four MULT18X18D sites share one DSP block's clock, clock-enable and reset
lines. The encoder's multipliers run on the pillar clock and the
convolution's on the conv clock, and the placer is free to put both kinds in
one block. nextpnr 0.11 then moves the second clock to one of the block's
other lines and sets the multiplier's register parameters to that line, but
its timing analysis still takes every multiplier's registers from CLK0. In
the run of the fourth timing pass nine convolution multipliers sat beside
pillar ones, and nextpnr's critical path on two runs named one of their
product registers against the pillar clock. ``flow/paths.py`` times such a
multiplier on its own clock and lists every one of them, so its conv and
pillar figures are the ones to read when the list is not empty.

We tried to give every block one clock before routing, with a pre-route
hook that moved the multipliers in the minority of a mixed block to the
nearest free site of a block holding only their own clock and wired their
clock back to line 0. Between 23 and 34 registered multipliers per run sat in
mixed blocks. The greedy choice found no free site on four of eight runs, and
on one run nextpnr's global router could not reach a moved multiplier's CLK0
pin, so the hook is not used.
