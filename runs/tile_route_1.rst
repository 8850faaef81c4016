..
   ===========================================================================
   tile_route_1.rst: tile clock tree, routing and GDS
   ===========================================================================

==============================================
Run tile-route-1: clock tree, routing and GDS
==============================================

The tile placed in ``tile-place-2`` was taken through the clock tree, global
and detailed routing, fill and GDS with 4 threads (``make tile-cts``,
``tile-route``, ``tile-final``), and its views were written again from the
routed database (``make tile-abstract TILE_ABSTRACT_SOURCE=6_final``).

Clock tree
----------

The leaves hold at most eight flops, which is the kit's fanout limit, within
50 um, and the tree has a buffer every 100 um. The builder put the 102 clock
gates and the cluster buffer on one tree from the root and the 1,031 free
flops on another, and gave each gated net a tree of its own. The SDC was
read again on the built tree, so that the port budgets count from the mean
arrival, and setup and hold were then repaired at both corners with a hold
margin of 0.05 ns::

   tree   slow  setup  -0.837 ns  tns  -12.325 ns  hold  -0.587 ns
   cts    slow  setup  -0.023 ns  tns   -0.034 ns  hold   0.195 ns
   cts    fast  setup   2.523 ns  tns    0.000 ns  hold   0.050 ns

The 44 setup misses on the tree were all at clock gate enables (``GATE``),
whose clock comes from the early tree of the gates. Repair resized 22 cells
and added 9 buffers, which closed all but 23 ps.

The builder chose ``sg13g2_buf_16`` for every buffer, 1,611 of them with
71,941 um2. A second build limited to ``sg13g2_buf_4`` and ``sg13g2_buf_8``
below the root saved 23,000 um2 but widened the register spread from 0.38 to
0.46 ns and left -0.166 ns after repair, so the first tree was kept.

Cluster buffer hold
-------------------

The macro's pins were left to hold repair rather than skewing its clock.
Its inputs have about 4.5 ns of setup slack, and a clock that is early at
the macro would move the same hold need onto the pin registers, whose scan
inputs come straight from the previous flop of the chain. Repair placed a
``sg13g2_dlygate4sd3_1`` on 43 of the macro's 75 inputs (437 hold buffers in
all). The worst macro pin after the tree is ``A_REN`` at +0.06 ns at the
fast corner, and ``A_DIN[19]`` at +0.19 ns at the slow one.

Global route
------------

Metal2 at 0.65, Metal3 at 0.5 and Metal4 and Metal5 at 0.15, set before
global routing and not in the floorplan, overflowed by 12::

   violation type: Vertical congestion
        comment: capacity:17 usage:19 overflow:2
        bbox = (460.8000, 1224.0000) - (468.0000, 1231.2000)

Every overflow lay in a column just east of the cluster buffer, below the
north pins, which stand one track apart there. Their nets run south past
the macro and need 20 to 21 vertical tracks a gcell. A region adjustment
over the pin strip raised the resources of the whole die instead (Metal2
676,845 against 271,910 tracks without adjustment) and overflowed by 482.
Metal2 at 0.5 overflowed by 3 in the same column, and Metal2 at 0.45 with
Metal4 at 0.1 routed with no overflow (Metal2 59%, Metal3 47%, Metal4 22%
and Metal5 4% used). Antenna repair after global routing at a ratio margin
of 30% inserted 13 jumpers and 48 diodes, and detailed routing needed 14
more diodes in two rounds.

Results
-------

Slack and clock figures at each stage are given in the following table.
Clock figures come from the arrivals at the 4,918 register clock pins
(``report_clock_skew`` is not used on this kit). The final figures are from
an extraction for each corner, scaled to maximum RC at the slow corner and
minimum RC at the fast one.

=========================  ===================  ===================  ===================
Figure                     cts                  grt                  final
=========================  ===================  ===================  ===================
WNS slow                   -0.023 ns            -0.027 ns            -0.012 ns
TNS slow                   -0.03 ns             -0.05 ns             -0.01 ns
Hold slow                  +0.195 ns            +0.209 ns            +0.148 ns
WNS fast                   +2.523 ns            +2.516 ns            +2.690 ns
Hold fast                  +0.050 ns            +0.052 ns            +0.029 ns
Latency slow, mean         2.147 ns             2.197 ns             2.007 ns
Arrival spread slow        0.379 ns             0.421 ns             0.373 ns
Latency fast, mean         1.086 ns             1.080 ns             0.853 ns
Arrival spread fast        0.274 ns             0.246 ns             0.147 ns
Sink slew slow / fast      0.108 / 0.075 ns     0.101 / 0.075 ns     0.105 / 0.055 ns
Root input slew slow       0.498 ns             0.552 ns             0.325 ns
Overflow                   -                    0                    -
Router DRC                 -                    -                    0
Cell area                  639,918 um2          647,961 um2          648,298 um2
Utilization                65.0%                65.8%                65.8%
Run time                   1 min 49 s           4 min 40 s           47 min (route)
=========================  ===================  ===================  ===================

The worst slow path after routing runs from the fit sequencer's
``return_pass`` into the product register of MAC 2, which is clocked
through its gate::

   Endpoint: g_mac[2].u_fit_mac.product_sum[15]$_DFF_PN0_
   -0.012   slack (VIOLATED)

Fill took 2 s with 87,638 ``sg13g2_fill_2`` and 9,277 ``sg13g2_fill_1``, and
the final report with GDS took 2 min 34 s. The fast view gives
``trk_valid`` a clock to output of 1.11 ns against 2.51 ns in the slow one.

Sign-off
--------

The whole configuration was run on the routed tile, every mode and corner
(``signoff run signoff/cleat_tile.toml -j 4``, 25 min 32 s). DRC, LVS,
routing, antenna, grid, IR drop, clocks, SDC and the bench passed, and the
verdict is FAIL on four checks. The tile's sign-off figures are given in the
following table. In the table of runs, hold is the worse of the two corners,
which is the fast one at every stage from the tree on.

=========================  ===================
Figure                     Value
=========================  ===================
Setup slack, func slow     -0.033 ns
Hold slack, func fast      +0.029 ns
Hold slack, func slow      +0.142 ns
Setup slack, shift slow    +2.358 ns
Clock latency (slow)       2.000 ns
Clock skew                 0.376 ns
Port skew                  0.119 ns
Clock slew (typical)       75 ps
Power                      24.1 mW (clock 13.5 mW)
IR drop                    0.08%
Utilization                67.1% of the core
KLayout DRC markers        0
Router markers             0
=========================  ===================

The failing items are listed in the following table, and each has a row in
the pending list.

======================================  ==========================================================
Item                                    Figure
======================================  ==========================================================
slack setup/func/slow                   -0.033 ns at ``g_mac[2].u_fit_mac.product_sum[15]``,
                                        1 of 9,966 endpoints
electrical capacitance, func and shift  ``A_DOUT[25]`` 77.4 fF, ``A_DOUT[24]`` 66.5 fF,
at slow                                 ``A_DOUT[23]`` 65.2 fF, limit 64 fF
electrical capacitance, func and shift  ``A_DOUT[25]`` 69.6 fF
at typical
gatesim, 22 runs                        assertion at ``cdc_request.sv:215`` in the top's
                                        ``u_cdc`` at 18 ns, registers started at ones
record                                  no row for the tile in ``runs/signoff.csv``
======================================  ==========================================================

The setup miss is the one that the final report showed at -0.012 ns, and
sign-off reads it 21 ps worse. Hold matched the final report to the
picosecond at the fast corner.

The three cluster buffer outputs drive capture registers that the placer
put 290 to 350 um from the macro (``rd_data[23]`` to ``rd_data[25]``), while
the section on memories asks for the capture register at the macro pins.
The flow's repair did not see them, because its estimate stayed under the
macro's 64 fF. The cure is to hold those registers beside the macro in the
placement hooks, or to buffer the three nets at the pins in an ECO on the
routed database together with a resize on the MAC path. Neither was run,
so a second sign-off round is still open.

The gate simulations fail in the top's handshake, not in the tile's
netlist, and only when every register starts at one. The RTL bench passed
in the same run.
