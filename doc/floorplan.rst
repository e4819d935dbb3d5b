Floorplan
=========

The shell sits beside its pins and the core takes the rest of the die. The
three gigabit ports share the left edge with their RGMII pins on banks 6 and
7, the SDRAM controller runs down the right edge next to its pins on banks 2
and 3, and the register bus sits between the ports and the middle of the die,
where it can reach the pillar and convolution domains. Every other unit,
including the whole core, is placed freely, so the core keeps room to grow
when highway's grid gets its extra 32 rows (highway_plus).

Two mechanisms hold this plan. Regions keep each shell unit near its pins,
and the shell placement lock copies the shell cell for cell from one highway
run into every run of both variants. With nextpnr 0.11 the lock works and the
regions do not, for the reasons given below, so the release flow runs with
the lock and without regions (``PNR_FLOORPLAN=none``).

Coordinates are nextpnr's tile grid, x from 0 (left) to 126 and y from 0 (top)
to 95.

.. image:: floorplan.png
   :alt: Highway seed 1 placement with the region outlines in magenta

The picture shows the placement that the lock was taken from (light blue
gigabit ports, blue SDRAM controller, grey-blue register bus, red convolution,
orange encoder, yellow grid control, green builders), with the planned regions
drawn in magenta.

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

The packer ties a flip-flop to the LUT that feeds it, and a carry chain to its
neighbours, into clusters. About 390 flip-flops at the unit boundaries are fed
by another unit's LUT (the register bus reads every port, and ``tx_mux`` reads
the register bus), and a cluster with cells in two disjoint regions has no
legal site at all. The hook therefore leaves every cell tied to another unit
out of its region (1,547 cells with all regions applied).

On a small design (290 logic cells constrained to an 11 by 11 tile box) both
the static and the heap placer kept every cell inside the box. On the full
design neither finished. The static placer spent over 20 minutes in its final
strict legalisation of 59,307 cells with all regions applied, and again over
5 minutes with only the three port regions, where the run without regions
finishes the same step within two minutes. The heap placer made no progress past
the start of its main loop in 9 minutes. The nextpnr issue "Region
constraints are hard to use on a large design" describes the same behaviour:
the strict legaliser searches around a cell's current position and cannot
bring a cell that the solver left outside its region back inside. Until the
placer handles this, the ports are kept near their pins only through the
lock, which copies wherever the source run put them.

Shell placement lock
--------------------

Both variants must place the shell cell for cell alike.
``flow/shell_lock.py`` binds the shell's cells to the BELs of one unlocked
highway run (``constraints/shell_placement.json``, written by ``make
shell-place``) before the placer starts.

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
clusters only. The placement dump records for every cell the cells it is tied
to (its carry-in neighbour, and for a flip-flop the LUT that feeds it from the
same slice), the extraction groups them, and a group that holds a core cell is
left to the placer and listed as released in the lock file. A flip-flop fed by
a constant is released too, because it shares a cluster with the packer's
constant driver, which also serves the core. The committed lock binds 25,356
shell cells and 1,212 of the packer's carry cells and releases 36 shell
cells. Carry cells that
the packer adds (``$nextpnr_CCU2C_<n>``) get a new number in every netlist, so
the lock finds them through their shell neighbour in the chain.

The hook stops the run when a locked cell is missing from the netlist, when a
shell cell is neither locked nor released, or when a lock would split a chain.
After routing, ``shell_lock.py --compare`` checks the locked cells of both
variants against the lock file.
In the locked seed 1 runs of both variants every one of the 25,356 locked
cells sat at its BEL from the lock, and only the 36 released cells differed
(run record "Shell placement lock, floorplan and hold check").
