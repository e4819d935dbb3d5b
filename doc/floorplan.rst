Floorplan
=========

The shell sits beside its pins and the core takes the rest of the die. The
three gigabit ports share the left edge with their RGMII pins on banks 6 and
7, the SDRAM controller runs down the right edge next to its pins on banks 2
and 3, and the register bus sits between the ports and the middle of the die,
where it can reach the pillar and convolution domains. Every other unit,
including the whole core, is placed freely, so the core keeps room to grow
when highway's grid gets its extra 32 rows (highway_plus).

The shell placement lock holds this plan. It copies the shell cell for cell
into every run of every variant and is taken from highway placed without the
lock (``make shell-place``). The regions of ``flow/floorplan.py`` are drawn
but not used (``PNR_FLOORPLAN=none``), because they stall nextpnr 0.11 on the
full design, as described below.

Coordinates are nextpnr's tile grid, x from 0 (left) to 126 and y from 0 (top)
to 95.

.. image:: floorplan.png
   :alt: Highway seed 3 placed without the lock, the source of the shell release 1.3 lock, with the region outlines in magenta

The picture shows highway seed 3 placed without the lock, the source of the
shell release 1.3 lock (light blue gigabit ports, blue SDRAM controller,
grey-blue register bus), with the planned regions drawn in magenta. It is
drawn by ``flow/placement_png.py`` with ``--regions flow/floorplan.py`` from
the placement dump of ``make shell-place``.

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

With regions, nextpnr 0.11 stalls in its strict legalisation on the full
design and, in every mode but ``shell``, on the shell alone (run record
"Shell placed alone as the source of the lock"). In ``shell`` mode the ports
land far from their pins, so the lock is taken from highway placed without
regions, and the ports are only as close to their pins as that run puts
them.

Shell placement lock
--------------------

Every variant must place the shell cell for cell alike.
``flow/shell_lock.py`` binds the shell's cells to the BELs in
``constraints/shell_placement.json`` before the placer starts. The shell is
synthesized on its own, so its cell names are the same in every variant, and
the merge marks every shell cell ``keep``, so no variant's core can trim one.
The lock file is taken from highway placed without the lock (``make
shell-place``). Because the lock fixes the shell's placement in every run
while the core closes around it, the lock comes from the seed whose slowest
clock of all, shell or core, comes out best in nextpnr's placement estimate.

nextpnr 0.11 aborts or misplaces when only part of a cluster is bound. The
static placer leaves the rest of the cluster unplaced and the router stops on
``bel != BelId()``, the refinement stops on ``slot == nullptr`` when it moves
a cluster onto a bound cell, and the SA placer rips the chain up and moves
the bound cells with it. On a small design, binding cell types one at a time
gives:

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
kept its DI pin. Carry cells that the packer adds (``$nextpnr_CCU2C_<n>``) get
a new number in every netlist, so the lock finds them through their shell
neighbour in the chain.

One packing in every variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lock can only hold if the packer builds the same shell clusters in every
variant. Three things can break this, and the shell's netlist rules out
each.

* Where one LUT or LUT RAM output reaches several flip-flop D pins, the packer
  keeps DI for the flip-flop it visits first and moves the others to M. That
  order follows the whole netlist, so it differs between variants.
* The packer ties every flip-flop with a fixed D to one shared constant
  driver, and which flip-flops share it depends on the variant.
* A shell net driven by a core LUT, or a shell LUT driving a core flip-flop,
  puts core cells into a shell cluster, so a change in the core alone would
  change the shell's clusters.

The boundary is registered on its driving side in both directions, and no
constant crosses it, so the third case cannot arise (microarchitecture document,
"Shell"). For the first two, ``flow/shell_netlist.py`` runs on the
shell's synthesized netlist, after Yosys has merged equal logic, and gives
every LUT and LUT RAM output at most one flip-flop D load: each further load
gets its own LUT4 copy, or its own copy of the LUT RAM written by the same
port, and a flip-flop with a fixed D gets it from a LUT4 of its own. On the
shell of release 1.3 this adds 689 LUT4 copies, 58 LUT RAM copies and 102
fixed-D LUT4 cells. The pass also drops the source attributes, so the
netlist and its hash do not depend on where the checkout lies.

Checks
~~~~~~

``make shell-check`` runs in CI. ``flow/check_shell.py`` reads the shell's
netlist and every variant's merged netlist and fails on a shell flip-flop
with a constant D, a shell LUT, LUT RAM or carry output with more than one
flip-flop D load, a boundary net that is not driven by a flip-flop or a
block RAM output register, and a constant boundary net. A fixed bit is
allowed only on a shell input that the shell's parameters leave unused (38
bits in every variant). Highway, surround and highway+ are then packed
(``flow/build.py clusters``), and ``shell_lock.py --check`` fails when a
shell cell would be missing, unbound, split from its cluster or released. ``flow/shell_checks_plant.py``
plants one breach of each kind in copies of the netlists and the lock and
fails unless every check catches its plant.

The locked flow also stops before placement on any of these, and on a shell
netlist whose hash differs from the shell release record (below). After
routing, ``shell_lock.py --compare`` checks every locked cell of every
variant against the lock file.

Shell release
~~~~~~~~~~~~~

A shell release freezes the files that make the shell's cells and their
places: ``rtl/shell``, ``rtl/common``, the shell's synthesis script,
``flow/shell_netlist.py``, the lock file and the pin and clock constraints.
``flow/shell_release.py --record`` writes their hashes, the hash of the
shell's synthesized netlist and the Yosys and nextpnr versions to
``constraints/shell_release.json``, and ``--check`` compares them. The
release flow runs the check before any locked placement and stops when it
fails, so a library fix made for the core cannot change the shell unnoticed.

Release 1.3 was taken with ``make shell-place`` on ten seeds side by side.
The placement estimates of its clocks were, in MHz, with the slowest as a
fraction of its constraint:

==== ====== ====== ====== ===== ====== ===== ========
Seed rgmii0 rgmii1 rgmii2 sys   pillar conv  Slowest
==== ====== ====== ====== ===== ====== ===== ========
1    155.9  124.2  163.1  121.1 65.1   77.0  0.855
2    130.0  168.9  179.8  112.4 64.6   67.6  0.751
3    209.1  212.3  177.5  121.0 68.3   82.2  0.914
4    140.3  152.5  158.0  109.3 59.5   79.7  0.850
5    203.3  208.9  186.6  109.9 74.9   100.5 0.879
6    165.0  218.9  146.4  107.6 74.8   90.7  0.861
7    141.8  194.7  126.5  107.9 64.5   84.7  0.864
8    107.2  186.6  89.4   114.1 59.1   90.7  0.716
9    122.1  118.0  175.3  113.2 68.5   92.4  0.905
10   167.0  182.1  206.1  108.5 57.8   74.5  0.826
==== ====== ====== ====== ===== ====== ===== ========

The lock comes from seed 3 (0.914, conv 82.2 of 90 MHz). ``flow/shell_extent.py``
puts ports 0 to 2 a median 19, 24 and 23 tiles from their pins, the SDRAM
controller between x = 77 and 119, and the register bus between x = 9 and 33.
The lock binds 29,240 shell cells and 1,156 packer carry cells, with none
released for a cluster shared with the core or a constant and none for a
cluster that differs between the variants. The release runs on this lock
are in the README's status and the run record "Shell release 1.3".

DSP blocks and clocks
---------------------

Four MULT18X18D sites share one DSP block's clock, clock-enable and reset
lines. The encoder's multipliers run on the pillar clock and the
convolution's on the conv clock, and the placer is free to put both kinds in
one block. nextpnr 0.11 then moves the second clock to one of the block's
other lines and sets the multiplier's register parameters to that line, but
its timing analysis still takes every multiplier's registers from CLK0. In
nextpnr's critical path can then name such a product register against the
wrong clock. ``flow/paths.py`` times such a
multiplier on its own clock and lists every one of them, so its conv and
pillar figures are the ones to read when the list is not empty.

A pre-route hook that moves the multipliers in the minority of a mixed block
to a block of their own clock (``flow/dsp_plan.py``) found no free site on
half of the runs, so it is off (``PNR_DSP_PLAN=none``).
