..
   ===========================================================================
   interface.rst: ports, registers and access ordering
   ===========================================================================

==========================
CLEAT-TF interface
==========================

1. Top-level ports
==================

The ports of ``cleat_tf`` are listed in the following table. Every output
comes from a flop beside its pin. Sides follow the floorplan.

====================  =====  =====  ==========  ======  ===============================
Port                  Dir    Width  Clock       Side    Function
====================  =====  =====  ==========  ======  ===============================
``clk``               in     1                  south   compute clock
``rst_n``             in     1      async       south   compute reset, active low
``clu_valid``         in     1      clk         west    cluster beat valid
``clu_ready``         out    1      clk         west    cluster beat taken
``clu_data``          in     64     clk         west    two cluster words, 31:0 first
``clu_last``          in     1      clk         west    last beat of an event
``trk_valid``         out    1      clk         east    record beat valid
``trk_ready``         in     1      clk         east    record beat taken
``trk_data``          out    64     clk         east    record or trailer beat
``trk_last``          out    1      clk         east    second beat of a trailer
``ahb_hclk``          in     1                  south   fabric clock
``ahb_hresetn``       in     1      ahb_hclk    south   fabric reset, active low
``ahb_hsel``          in     1      ahb_hclk    south   slave select
``ahb_haddr``         in     16     ahb_hclk    south   byte address
``ahb_htrans``        in     2      ahb_hclk    south   transfer type
``ahb_hwrite``        in     1      ahb_hclk    south   write
``ahb_hsize``         in     3      ahb_hclk    south   transfer size
``ahb_hwdata``        in     32     ahb_hclk    south   write data
``ahb_hready``        in     1      ahb_hclk    south   previous transfer done
``ahb_hreadyout``     out    1      ahb_hclk    south   transfer done
``ahb_hrdata``        out    32     ahb_hclk    south   read data
``ahb_hresp``         out    1      ahb_hclk    south   1 for ERROR
``scan_en``           in     1                  south   shift enable
``scan_mode``         in     1                  south   test mode
``scan_in``           in     31                 south   chain inputs
``scan_out``          out    31                 south   chain outputs
====================  =====  =====  ==========  ======  ===============================

Both streams follow the usual valid/ready rules. A beat moves in a cycle in
which valid and ready are both high. A source holds valid and its data until
the beat moves, and ready may depend on nothing but registers. ``clu_ready``
is low while the compute domain or a tile is in reset, and ``trk_valid`` is
low during a compute reset.

Scan chains ``7t`` to ``7t+6`` run through tile ``t``. Chains 28 and 29 run
through the top's compute domain and chain 30 through its fabric domain.

2. Tile ports
=============

The ports of ``cleat_tile`` are listed in the following table. Data pins lie
on the tile's north edge and the ``cfg_``, ``sts_``, ``scan_``, clock and
reset pins on its south edge. Every output comes from a flop, and ``cst_data``
and ``cst_valid`` are captured in flops at the pins.

=================  =====  =====  ==================================================
Port               Dir    Width  Function
=================  =====  =====  ==================================================
``clk``            in     1      compute clock
``rst_n``          in     1      compute reset from the top, synchronized again
``hit_valid``      in     2      word 0 and word 1 of the beat belong to this tile
``hit_data``       in     64     two converted hit words, word 0 in bits 31:0
``hit_last``       in     1      end-of-event beat for every tile, with no words
``hit_room``       out    1      FIFO can take every beat that may be on its way
``trk_valid``      out    1      record beat valid
``trk_ready``      in     1      record beat taken
``trk_data``       out    64     track record or tile trailer beat
``trk_last``       out    1      second beat of the tile trailer
``cst_req``        out    1      constant read request
``cst_addr``       out    8      constant word address
``cst_valid``      in     1      constant word returned
``cst_data``       in     128    constant word, low SRAM in 63:0
``cfg_layer_min``  in     4      layer count that flags a bin, registered at the pin
``cfg_chi2_cut``   in     32     chi-square cut, registered at the pin
``cfg_sector``     in     2      sector of the tile, tied at the top
``sts_ready``      out    1      tile out of reset
``sts_idle``       out    1      tile idle
``scan_en``        in     1      shift enable
``scan_mode``      in     1      test mode
``scan_in``        in     7      chain inputs
``scan_out``       out    7      chain outputs
=================  =====  =====  ==================================================

The hit link has no ready. The feeder drives one ``hit_data`` bus and one
``hit_last`` to all four tiles, and a ``hit_valid`` pair of its own to each
tile. Every beat that the feeder sends is taken. ``hit_room`` is low in reset
and tells the feeder whether it may send more (specification section 3.1).

A constant request in cycle ``t`` returns its word with ``cst_valid`` in a
later cycle, in request order. The constant store answers each request four
cycles after it leaves the tile's ``cst_addr`` register, and the tile relies
only on the order. A cycle without ``cst_req`` is free for a load or a
read-back in the constant store. The fit leaves one such cycle after every
road.

A tile is idle when it holds no hit, end-of-event beat, road, track or
trailer of any event.

3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) at word addresses. A
transfer of another size, at an unaligned or unmapped address, or to the
compute side while the compute domain is in reset, gets a two-cycle ERROR
response. ``ahb_hrdata`` is zero in both cycles of every ERROR response, so
it never shows data held from before a compute reset. IDLE and BUSY
transfers get a zero-wait OKAY.

Fabric-side registers answer with no wait state. A compute-side access
inserts wait states (cycles with ``ahb_hreadyout`` low) until the handshake
completes. It takes six or seven wait states for a register and seven to
nine for an idle constant store, also when the access follows another at
once, and up to 15 when a constant access waits 22 compute cycles for a free
cycle. ``ahb_hreadyout`` and ``ahb_hresp`` are registered. Their next state
is decoded from ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` in the
address phase, so a read followed by IDLE still gets its wait states.

The wait-state figures and the timing of ``STATUS`` bit 0 (section 3.3) hold
in mission mode for ``clk`` at 140 MHz and ``ahb_hclk`` at 50 MHz. Other
mission-mode frequencies are outside this specification. ``ahb_hclk`` may
stop between transfers, since the compute domain does not use it.

3.2 Address map
---------------

The address map is given in the following table.

===============  ==============  ==================================================
Address          Side            Contents
===============  ==============  ==================================================
0x0000-0x0FFF    fabric          ``ID``, ``STATUS``, ``SCRATCH``
0x1000-0x1FFF    compute         settings and status counters
0x4000-0x7FFF    compute         constant SRAMs, one quarter-word a transfer
other            none            ERROR
===============  ==============  ==================================================

A constant address is ``0x4000 + tile * 0x1000 + word * 0x10 + sram * 8 +
half * 4``, with tile 0 to 3, word 0 to 255, sram 0 (rows 0 to 3) or 1
(rows 4 to 7) and half 0 (bits 31:0 of the 64-bit SRAM word) or 1 (bits
63:32). The 32 bits of a transfer hold row ``4 * sram + 2 * half`` in 15:0
and the next row in 31:16. A write changes only those 32 bits, by the
SRAM's bit mask, and a read returns them.

3.3 Registers
-------------

The registers are listed in the following table. Reserved bits read 0 and
ignore writes. Unlisted word offsets inside 0x0000-0x0FFF and 0x1000-0x1FFF
read 0 and ignore writes with OKAY. Writes to read-only registers are ignored with OKAY. Status
counters are 32 bits wide, wrap, and clear on a compute reset.

=======  ===================  ====  ===========  ==================================================
Offset   Name                 Type  Reset        Contents
=======  ===================  ====  ===========  ==================================================
0x0000   ``ID``               RO    0xC1EA0100   block identifier
0x0004   ``STATUS``           RO    0x00000000   bit 0: compute domain ready, as the fabric side sees it
0x0008   ``SCRATCH``          RW    0x00000000   32 bits for software bus checks
0x1000   ``CFG_LAYER_MIN``    RW    0x00000007   3:0: layer count that flags a bin
0x1004   ``CFG_CHI2_CUT``     RW    0xFFFFFFFF   chi-square cut, unsigned
0x1010   ``STS_EVENTS``       RO    0            event trailers sent
0x1014   ``STS_TRACKS``       RO    0            track records sent
0x1018   ``STS_DROPPED``      RO    0            clusters dropped beyond 128 in a tile
0x101C   ``STS_OVERFLOW``     RO    0            roads lost beyond four in a tile
0x1020   ``STS_UNFITTED``     RO    0            roads not fitted
0x1024   ``STS_REJECTED``     RO    0            tracks dropped by the cut
0x1028   ``STS_TILES``        RO    0            3:0 tile ready, 7:4 tile idle (section 2)
=======  ===================  ====  ===========  ==================================================

``STS_TRACKS`` is incremented as the second beat of each track record leaves
``trk_data``. As the second beat of each event trailer leaves,
``STS_EVENTS`` is incremented and the trailer's fields, saturated as in the
trailer, are added to ``STS_DROPPED``, ``STS_OVERFLOW``, ``STS_UNFITTED`` and
``STS_REJECTED``. A counter changes at the third rising edge of ``clk``
after the edge at which its beat leaves.

``STATUS`` bit 0 rises at the third or fourth rising edge of ``ahb_hclk``
after the top's compute units leave reset, and falls at the latest at the
fourth rising edge of ``ahb_hclk`` after ``rst_n`` falls. Both figures count
to the edge at which the register changes, and a read returns the new value
when its address phase is sampled at a later edge. The compute units leave
reset at the third rising edge of ``clk`` after ``rst_n`` rises, and the
tiles at the fourth (specification section 5.1). A compute-side access that
starts while the bit reads 0 gets ERROR.

4. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

==============================================  ======================================================
Case                                            Outcome
==============================================  ======================================================
Constant load or read-back against a fit read   The fetch wins. The load takes the next cycle without
on one constant store                           a fetch request, at the latest the free cycle after
                                                the current road.
Constant write to a set that is being fitted    The write lands between two roads. A road reads every
                                                word either before or after it. Roads of one event can
                                                see different constants, so a set should be loaded
                                                while no event that uses it is in flight.
Two constant or register accesses               AHB-Lite carries one transfer at a time, so they never
                                                meet in the handshake.
AHB access to the compute side during a         ERROR response, nothing is changed.
compute reset
AHB access after ``ahb_hresetn`` rises          The address phase sampled at the first rising edge of
                                                ``ahb_hclk`` with ``ahb_hresetn`` high is taken. A
                                                compute-side access gets ERROR at that edge and the
                                                next, and is taken from the third, while the compute
                                                domain is up.
AHB access in the first cycle after ``rst_n``   ERROR until ``STATUS`` bit 0 reads 1, then taken.
rises
Settings write during traffic                   ``CFG_LAYER_MIN`` applies from the next end-of-event
                                                beat that a tile takes. All four tiles take the
                                                end-of-event beat and the new value in the same
                                                cycle, so an event is judged with one value.
                                                ``CFG_CHI2_CUT`` applies to each track whose
                                                chi-square a tile compares after the new value
                                                reaches it. A track already compared keeps its
                                                outcome.
Status read during traffic                      Returns the counter as it stands when the compute side
                                                copies the request.
Cluster buffer write against replay read        The write wins, and the replay read takes a later free
                                                cycle.
==============================================  ======================================================
