..
   ===========================================================================
   handoff.rst: views handed to chip integration
   ===========================================================================

=========================
CLEAT-TF hand-off views
=========================

1. Views
========

CLEAT-TF is handed off as two hardened levels, the top ``cleat_tf`` and the
tile ``cleat_tile`` that the top places four times. ``make handoff`` writes
the views of both levels into one folder with a subfolder for each level,
and builds the folder afresh each time. The top's timing views are written
by ``make top-abstract`` and the tile's by ``make tile-abstract``, one
corner in each session. Both levels' Liberty views hold mission mode with
``scan_en`` left free, so that the scan paths keep their arcs.

The views are written from the mission-mode SDC without its port drivers
(``constraints/<level>_view.sdc``): the level above adds its own driver and
wire. Their clock pins take an edge of 0.10 ns, what the top's clock pads
give at the tiles' pins at the slow corner. The setup checks of the other
inputs are taken with an edge of 0.75 ns, the top's transition limit, and
their hold checks with a sharp edge, since each check is a single value and
a slower edge makes the data later inside the level. OpenSTA's timing model
leaves the SDC's derates out of its check values, so each check is written
again from the worst checked path from its pin in the same session, with the
5% derates (``flow/cleat_tile/abstract.tcl``); the delay arcs are nominal,
and the level above applies its derates to them. The mean clock arrival at
the level's registers from its clock pin (the insertion delay) is written
beside each view as ``<view>.insertion`` in ns; the top aligns its clock
tree to the tile's.

The corners are given in the following table.

======  ==================================  ================================
Corner  Standard cells                      SRAM macros
======  ==================================  ================================
slow    ``sg13g2_stdcell_slow_1p08V_125C``  ``slow_1p08V_125C``
fast    ``sg13g2_stdcell_fast_1p32V_m40C``  ``fast_1p32V_m55C``
typ     ``sg13g2_stdcell_typ_1p20V_25C``    ``typ_1p20V_25C``, tile only
======  ==================================  ================================

The views of the top are listed in the following table. Each comes from the
top's final database ``6_final.odb``: that of the ECO (``make top-eco``)
once it exists, else that of ``make top-final``. The folder of release 1.0
was built by ``make handoff`` (run handoff-1) in the clean checkout of run
signoff-2, from top-eco-17 and the tile of that run (whose ECO database is
tile-eco-9's); that of release 1.1 by ``make handoff HANDOFF_RUN=signoff-5``
(run handoff-3) in the clean checkout of run signoff-5, from the ECO
databases of that run. The present views were built by ``make handoff
HANDOFF_RUN=signoff-9`` (run handoff-7) in the build folder of run
signoff-9, from the top's ECO database of that run and the tile's ECO
database of signoff-8, which signoff-9 kept.

===========================  =====================================  ======  ========================
File                         View                                   Corner  Written by
===========================  =====================================  ======  ========================
``cleat_tf.gds``             layout, tiles and SRAMs merged         all     ``make top-final``
``cleat_tf.lef``             abstract                               all     ``make top-abstract``
``cleat_tf_slow.lib``        timing model, mission mode             slow    ``make top-abstract``
``cleat_tf_fast.lib``        timing model, mission mode             fast    ``make top-abstract``
``cleat_tf.v``               scan-inserted netlist with diodes      all     ``make handoff``
``cleat_tf_slow.spef``       parasitics                             slow    ``make top-final``
``cleat_tf_fast.spef``       parasitics                             fast    ``make top-final``
``cleat_tf_func_slow.sdc``   constraints, mission mode              slow    ``make handoff``
``cleat_tf_func_fast.sdc``   constraints, mission mode              fast    ``make handoff``
``cleat_tf_shift_slow.sdc``  constraints, scan shift                slow    ``make handoff``
``cleat_tf_shift_fast.sdc``  constraints, scan shift                fast    ``make handoff``
``cleat_tf_scan.txt``        scan description                       all     ``make handoff``
===========================  =====================================  ======  ========================

The views of the tile are listed in the following table. GDS, netlist,
parasitics and scan description come from the tile's ECO database
``6_final.odb`` of ``make tile-eco``, or from the routed tile of
``make tile-final`` while no ECO exists (not yet built for revision A). The LEF and the
Liberty views are written from the ECO database. Without an ECO,
``make tile-abstract`` writes them from the placed tile, and such views are
not handed off.

The abstract that OpenROAD writes gives the pins no antenna figures. Each
signal pin of the LEF written from the ECO database carries them
(``flow/cleat_tile/antenna_lef.py``): ``ANTENNAGATEAREA`` is the gate area of
the cell inputs on the pin's net inside the tile, ``ANTENNADIFFAREA`` the
diffusion of its driver or diodes, and ``ANTENNAPARTIALMETALAREA`` the net's
wire area inside the tile on each layer, each segment's length times the
layer's width without vias. Every signal input pin but ``clk`` has an
``ANTENNADIFFAREA``, from the diodes that the tile's ECO puts beside each
gate on an input port's net (``flow/cleat_tile/eco_diodes.tcl``; 245 of the
246 input pins in signoff-8). OpenROAD's
antenna check at the top counts a block pin's gate and diffusion areas but
not its ``ANTENNAPARTIALMETALAREA`` (record of signoff-4, section 3).

=============================  =====================================  ======  ========================
File                           View                                   Corner  Written by
=============================  =====================================  ======  ========================
``cleat_tile.gds``             layout, SRAM merged                    all     ``make tile-eco``
``cleat_tile.lef``             abstract with antenna figures          all     ``make tile-abstract``
``cleat_tile_slow.lib``        timing model, mission mode             slow    ``make tile-abstract``
``cleat_tile_fast.lib``        timing model, mission mode             fast    ``make tile-abstract``
``cleat_tile_typ.lib``         timing model, mission mode             typ     ``make tile-abstract``
``cleat_tile.v``               scan-inserted netlist with diodes      all     ``make handoff``
``cleat_tile_slow.spef``       parasitics                             slow    ``make tile-eco``
``cleat_tile_fast.spef``       parasitics                             fast    ``make tile-eco``
``cleat_tile_func_slow.sdc``   constraints, mission mode              slow    ``make handoff``
``cleat_tile_func_fast.sdc``   constraints, mission mode              fast    ``make handoff``
``cleat_tile_shift_slow.sdc``  constraints, scan shift                slow    ``make handoff``
``cleat_tile_shift_fast.sdc``  constraints, scan shift                fast    ``make handoff``
``cleat_tile_scan.txt``        scan description                       all     ``make handoff``
=============================  =====================================  ======  ========================

The netlists are written from the final database with every cell that
has a pin on a signal net, the antenna diodes among them, and without fill,
taps and end caps. The flow's own final netlist (``6_final.v``) leaves the
diodes out while the SPEF holds their pins, so a timing tool reading the two
would warn on each diode and lose its capacitance (2.35 ps of hold slack at
the fast corner on signoff-3's routed tile before its ECO). The constraint
files are plain SDC and need nothing beside the netlist, the Liberty and the
SPEF of their level (section 2).

2. Constraints
==============

Each level has one SDC for each mode and corner. ``make handoff`` writes
them from the project's constraints (``constraints/<level>_<mode>.sdc``) on
the routed database that the other views come from, in one timing session
for each corner with that corner's Liberty and SPEF. The project's
constraints state each port budget from the register whose clock arrival
is nearest the mean of the level's registers, a pin that only the routed
tree gives. In the hand-off SDC every such delay is written from the
clock's edge, as shown in the following table, where the arrival is that
of the reference register's clock pin with the 5% derates.

====================  ====  ======================
Delay                 Side  Value written
====================  ====  ======================
``set_input_delay``   -max  budget + late arrival
``set_input_delay``   -min  budget + early arrival
``set_output_delay``  -max  budget - late arrival
``set_output_delay``  -min  budget - early arrival
====================  ====  ======================

The header of each file names the run and the database (with its sha256)
that the figures come from, and gives each clock's reference pin with its
mean, early and late arrival. ``set_propagated_clock`` follows the clocks,
because the arrivals were measured on the propagated tree. Every other
command is that of the project's constraints, with object lists written as
the port and pin names that they gave.

The integrator keeps the clocks, the uncertainties, the derates, the case
analysis of the mode and the exceptions. The driving cell
(``sg13g2_buf_4``) and the loads (10 fF, 20 fF on the track stream) stand
for the neighbours and are replaced by the chip's. The port delays hold
for this routed database and the chip's clock arriving at the level's
clock pin at time zero. Where the chip's tree brings the clock to the
level's pin later or earlier, the budgets of the specification (section
8.3 for the tile) stay, and the delays move with the arrival.

``make handoff`` reads each written SDC alone in a plain OpenSTA session
with the hand-off netlist, the corner's Liberty (the kit's cells, the
SRAMs, and at the top the tile's view) and SPEF of its level. The check
fails on a command outside plain SDC (a ``source``, a variable, a Tcl
command or an unknown query), on any warning or error while the file is
read, on a clock of the project's constraints that is missing, on an
unconstrained endpoint or another ``check_setup`` problem, and on a worst
setup or hold slack of a clock more than 1 ps from that of the project's
constraints on the same database. In the same target the check must refuse
the tile's mission-mode constraints as written in the project (which
source the sign-off tool's helper) and two copies of the tile's written
SDC, one without its clock and one without its output delays, and
``make handoff`` fails if it passes any of them.

3. Scan description
===================

Each level's scan description is a plain text file that traces every chain
in the routed database from ``scan_in[i]`` to ``scan_out[i]``. It gives the
design, the shift mode, a summary line per chain and then, for each chain,
its ports, clock and length and its flops in shift order, from the one next
to ``scan_in`` to the one next to ``scan_out``. Instance names are those of
the netlist. At the top a tile chain is one entry, which names the tile's
pins and refers to the tile's description for its flops, and the lengths of
the top's chains include it. A chain that cannot be traced, a flop on no
chain or a chain of two clocks stops ``make handoff`` without a description.

4. Scan chains
==============

The scan chains of revision A follow the specification, sections 6 and
8.2.7. Every chain holds one clock domain and at most about 1,000 flops, and
exact lengths are those of the scan descriptions. Both modes are given in the
specification, section 6. In shift mode ``scan_mode`` and ``scan_en`` are 1
and both clocks run at 40 ns. The chains are listed in the following table.

===========================  ===========================  ============  ===========================
Chain                        Ports                        Domain        Flops
===========================  ===========================  ============  ===========================
tile ``k``, in each tile     ``scan_in[k]``,              ``clk``       about 930, ``k`` = 0 to 6
                             ``scan_out[k]``
top ``7t`` to ``7t+6``       ``scan_in[7t+6:7t]``,        ``clk``       the seven chains of tile
                             ``scan_out[7t+6:7t]``                      ``t``, passed through
top 28 and 29                ``scan_in[29:28]``,          ``clk``       the top's compute flops,
                             ``scan_out[29:28]``                        about 1,000 at most each
top 30                       ``scan_in[30]``,             ``ahb_hclk``  the top's fabric flops,
                             ``scan_out[30]``                           about 1,000 at most
===========================  ===========================  ============  ===========================
