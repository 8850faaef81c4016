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
tile-eco-9's).

========================  =====================================  ======  ========================
File                      View                                   Corner  Written by
========================  =====================================  ======  ========================
``cleat_tf.gds``          layout, tiles and SRAMs merged         all     ``make top-final``
``cleat_tf.lef``          abstract                               all     ``make top-abstract``
``cleat_tf_slow.lib``     timing model, mission mode             slow    ``make top-abstract``
``cleat_tf_fast.lib``     timing model, mission mode             fast    ``make top-abstract``
``cleat_tf.v``            scan-inserted netlist (``6_final.v``)  all     ``make top-final``
``cleat_tf_slow.spef``    parasitics                             slow    ``make top-final``
``cleat_tf_fast.spef``    parasitics                             fast    ``make top-final``
``cleat_tf_func.sdc``     constraints, mission mode              all     source
``cleat_tf_shift.sdc``    constraints, scan shift                all     source
``cleat_tf_scan.txt``     scan description                       all     ``make handoff``
========================  =====================================  ======  ========================

The views of the tile are listed in the following table. GDS, netlist,
parasitics and scan description come from the tile's ECO database
``6_final.odb`` of ``make tile-eco``, or from the routed tile of
``make tile-final`` while no ECO exists (not yet built for revision A). The LEF and the
Liberty views are written from the ECO database. Without an ECO,
``make tile-abstract`` writes them from the placed tile, and such views are
not handed off.

==========================  =====================================  ======  ========================
File                        View                                   Corner  Written by
==========================  =====================================  ======  ========================
``cleat_tile.gds``          layout, SRAM merged                    all     ``make tile-eco``
``cleat_tile.lef``          abstract                               all     ``make tile-abstract``
``cleat_tile_slow.lib``     timing model, mission mode             slow    ``make tile-abstract``
``cleat_tile_fast.lib``     timing model, mission mode             fast    ``make tile-abstract``
``cleat_tile_typ.lib``      timing model, mission mode             typ     ``make tile-abstract``
``cleat_tile.v``            scan-inserted netlist (``6_final.v``)  all     ``make tile-eco``
``cleat_tile_slow.spef``    parasitics                             slow    ``make tile-eco``
``cleat_tile_fast.spef``    parasitics                             fast    ``make tile-eco``
``cleat_tile_func.sdc``     constraints, mission mode              all     source
``cleat_tile_shift.sdc``    constraints, scan shift                all     source
``cleat_tile_scan.txt``     scan description                       all     ``make handoff``
==========================  =====================================  ======  ========================

The constraint files read the sign-off tool's SDC helpers, which define the
clock references of the port budgets, so they are read where that tool is
installed.

2. Scan description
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

3. Scan chains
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
