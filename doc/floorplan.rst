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
   :alt: Highway seed 9 placed without the lock, the source of the release 1.2 lock, with the region outlines in magenta

The picture shows highway seed 9 placed without the lock, the source of the
release 1.2 lock (light blue gigabit ports, blue SDRAM controller, grey-blue
register bus), with the planned regions drawn in magenta.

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
synthesized on its own, so its cell names are the same in every variant, and
the merge marks every shell cell ``keep``, so no variant's core can trim one.
The lock file is taken from highway placed without the lock (``make
shell-place``). Because the lock fixes the shell's placement in every run, a
slow shell path in it fails on every seed, so the lock comes from the seed
whose slowest shell clock (the three receive clocks and sys) comes out best
in nextpnr's placement estimate.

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
kept its DI pin. Carry cells that the packer adds (``$nextpnr_CCU2C_<n>``) get
a new number in every netlist, so the lock finds them through their shell
neighbour in the chain.

One packing in every variant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lock can only hold if the packer builds the same shell clusters in every
variant. Three things used to break this, and each is now ruled out in the
shell's netlist itself.

* Where one LUT or LUT RAM output reaches several flip-flop D pins, the packer
  keeps DI for the flip-flop it visits first and moves the others to M. That
  order follows the whole netlist, so it differs between variants. Before the
  fix, port 2's transmit queue RAMs packed ``transmit.word`` beside the RAM in
  highway and ``transmit.dst_port`` in surround, and surround failed to route
  (``Failed to route arc 2.0 of net 'shell_inst.port2.tq_data[27]'``).
* The packer ties every flip-flop with a fixed D to one shared constant
  driver, and which flip-flops share it depends on the variant.
* A shell net driven by a core LUT, or a shell LUT driving a core flip-flop,
  puts core cells into a shell cluster. A change in the core alone then
  changed the shell's clusters (the staging verdict of fe8bc77 put four
  surround shell cells into core clusters).

The boundary is registered on its driving side in both directions, and no
constant crosses it, so the third case cannot arise (microarchitecture document,
"Shell"). For the first two, ``flow/shell_netlist.py`` runs on the
shell's synthesized netlist, after Yosys has merged equal logic, and gives
every LUT and LUT RAM output at most one flip-flop D load: each further load
gets its own LUT4 copy, or its own copy of the LUT RAM written by the same
port, and a flip-flop with a fixed D gets it from a LUT4 of its own. On the
release 1.2 shell this adds 689 LUT4 copies, 58 LUT RAM copies and 102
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
routing, ``shell_lock.py --compare`` checks every locked cell of both
variants against the lock file.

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

Release 1.2 was taken with ``make shell-place`` on ten seeds side by side.
The placement estimates of its clocks were, in MHz, with the slowest as a
fraction of its constraint:

==== ====== ====== ====== ===== ====== ===== ========
Seed rgmii0 rgmii1 rgmii2 sys   pillar conv  Slowest
==== ====== ====== ====== ===== ====== ===== ========
1    157.7  189.4  152.5  107.3 72.6   102.1 0.859
2    119.0  191.6  184.3  118.0 71.9   79.0  0.877
3    150.9  146.2  78.5   124.8 70.3   87.1  0.628
4    116.1  250.3  179.8  106.5 74.0   78.6  0.852
5    101.8  167.0  155.8  104.0 67.6   79.0  0.814
6    100.3  121.0  192.0  117.0 63.2   92.4  0.803
7    93.6   135.0  94.9   98.9  63.0   114.1 0.749
8    111.5  241.4  192.0  111.4 61.0   89.0  0.872
9    203.3  225.4  186.9  117.2 82.8   90.7  0.938
10   152.9  218.9  104.1  122.0 63.2   82.8  0.832
==== ====== ====== ====== ===== ====== ===== ========

The lock freezes the shell in every run while the core closes around it, so
a seed is scored by its slowest clock of all, shell and core, and the lock
comes from seed 9 (0.938, sys 117.2, conv 90.7, pillar 82.8). Scored on the
shell clocks alone, seed 2 won at 0.944, but its shell spread far into the
die (port 2 a median 56 tiles from its pins, the register bus out to
x = 60) and its placement estimate had conv at 79.0 MHz. On that lock three
of four highway runs missed sys on packetizer paths with over 7 ns of
routing (run record "Shell release 1.2"). Seed 9 keeps ports 0 to 2 a
median 20, 18 and 42 tiles from their pins and the register bus between
x = 14 and 42.

================================================ ========= ========= =========
Lock                                             1.2       1.1       9074d45
================================================ ========= ========= =========
Shell cells bound                                29,287    29,274    27,525
Packer carry cells bound                         1,156     1,156     1,156
Released, cluster shared with core or constant   0         0         2
Released, cluster differs between variants       0         0         169
================================================ ========= ========= =========

With this lock highway, surround and highway+ each met every clock on all
four seeds, with 0 locked cells placed differently between them (run record
"Shell release 1.2"), so the grown grid fits beside the locked shell. Its
slowest sys path on eleven of the twelve runs is a locked one, port 3's
write path in the SDRAM controller, with +0.51 to +0.87 ns.

The 169 varying cells of 9074d45 were mostly two skid registers of the SDRAM
ports (port 0's request skid with the LUTs that drove it, and port 4's read
skid), where each variant paired another flip-flop with each LUT.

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
