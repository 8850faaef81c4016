..
   ===========================================================================
   design_review.rst: review findings, fixes and covering runs
   ===========================================================================

==========================
CLEAT-TF design review
==========================

1. Findings on the plan
=======================

The plan was reviewed against the requirements before design work. Each
finding below has a failing case worked through the plan, a severity, the fix
that the design carries and the bench run or flow run that covers it. Bench
runs are named as in the testbench (``+test=NAME``) and flow runs as in the
table of runs. A run marked as planned has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - ``trk_ready`` captured in a flop alone loses or repeats a beat on a one-cycle stall.
     - Outputs come from flops and ``trk_ready`` drives only the load enables of the output and skid registers.
     - bench ``stalls``
   * - R2
     - high
     - With every AHB input registered first, a read followed by IDLE gets no wait state, because ``ahb_hreadyout`` loads before HTRANS is seen.
     - ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` decode into the next state of ``ahb_hreadyout`` and ``ahb_hresp`` within the 10 ns budget.
     - bench ``ahb``
   * - R3
     - high
     - A NONSEQ write in the first cycle after ``ahb_hresetn`` rises is sampled by registers that a synchronizer still holds in reset, and completes OKAY unwritten.
     - The fabric domain takes ``ahb_hresetn`` directly and its release is timed as an AHB input.
     - bench ``first_access``
   * - R4
     - high
     - A fabric reset during a waiting constant write clears the held address and data, and the compute side writes zeros to address 0. A compute reset after the read acknowledge returns cleared data with OKAY.
     - Held handshake data has no reset, each receiver copies it on the synchronized request edge, and a request whose edge was seen completes (specification section 5.3).
     - bench ``reset_compute``, ``reset_fabric``, ``reset_both``
   * - R5
     - medium
     - A backlog draining at the fit's rate makes every cycle a constant read, so a load waits for the whole backlog while the bus stalls.
     - One constant cycle is left free after each road, and a waiting load takes it (19 cycles a road).
     - bench ``ahb`` (``const_load_wait_cycles`` 15)
   * - R6
     - high
     - The stack of south strip, tile and three SRAM rows did not fit the die, and the die left the top at 43% utilization.
     - The die follows the area sums, and channels are sized from their own registers.
     - runs ``top-place-9`` to ``top-place-12``: the stack of channels sets the height, the aspect ratio the width, and ``U`` is 41.2% since the channels grew to 45 um for the clock tree
   * - R7
     - high
     - The channel above the tiles has 166 east-west tracks where the links need about 360 between tiles 2 and 3.
     - Long east-west links run on Metal5 over the SRAM rows. Tile 3's constants drop through the gap beside the keep-out.
     - runs ``top-grt-1`` to ``top-grt-9``, ``top-route-2``, ``top-full-1``: open, global routing overflows by 29,365 gcell tracks at best, most of it north-south across the SRAM rows and above tiles 1 and 2; the detailed route ends with 210,483 violations and the sign-off DRC finds 28,269 markers there (runs/top_route_1.rst to runs/top_route_3.rst)
   * - R8
     - medium
     - Tile chains strung through four tiles give chains of about 2,900 flops.
     - Each tile chain has its own top-level pins. The tile holds about 4,900 flops, so it has five chains.
     - run ``tile-place-2`` (five chains of 983 or 984 flops, floorplan check) and the top placement's chain check
   * - R9
     - medium
     - With the offsets word read first, column 0 reaches the operand register at edge 6 and the 6-cycle limit has no margin.
     - Column 0 is read first and the offsets word second.
     - bench, every run (``road_to_column_max`` 5, asserted on every tile)
   * - R10
     - medium
     - The constant macros' data and mask need 1.05 ns of hold at the slow corner, which would take 1,000 to 2,000 delay cells.
     - Each constant macro's clock is planned about 0.8 ns ahead of its pin registers.
     - run ``top-cts-12``: each constant macro's clock pin moved up its branch, clocked 0.95 to 1.19 ns ahead of the registers' mean at the slow corner
   * - R11
     - medium
     - Clamping boundaries into the grid puts a row west of the sector into bin 0, and phantom roads take all four slots.
     - A row off the grid gives an empty mask in both ``bin_range`` instances and in the model.
     - bench ``edges`` and ``dense``, model test
   * - R12
     - low
     - With the offset-load select after the add, column 0's product is lost (C = 1.0 and x = 100 give 0).
     - The select feeds the compressor.
     - bench ``extreme``, model test
   * - R13
     - low
     - Chi-square from saturated residuals keeps a track whose row 5 rounds to 40,000 under a cut of 1.5e9.
     - Residuals are squared before saturation and summed to 38 bits.
     - bench ``extreme``, model test
   * - R14
     - low
     - An address map built on 64-bit halves cannot reach rows 4 to 7.
     - Four AHB words per constant word, with bits that select the SRAM and its half.
     - bench ``quarters``
   * - R15
     - low
     - Five macros per sector were listed, and the TopMetal1 straps ran into the keep-out.
     - Three macros per sector, and no metal in the keep-out.
     - flow run ``top-place`` with ``check_floorplan``

2. Cases from a second reading of the plan
==========================================

Three more cases were worked through the plan by reading, and each held. They
are entered below with the fix that the design carries.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - high
     - An asynchronous assertion of ``rst_n`` 0.3 ns after a constant macro's clock edge clears its address, enable and mask registers inside the macro's hold window, so a stored word can be corrupted. Static timing does not check that clear against the macro, and RTL simulation shows no damage.
     - The compute reset is asserted as well as released through the reset synchronizer, so the clear is launched by a clock edge and timed at the macro pins like data. The access presented at that edge completes (specification section 5.1).
     - bench ``reset_compute`` (constant read-back after resets in every phase); top timing at the SRAM pins (planned with routing)
   * - R17
     - high
     - Clusters sorted by sector give one tile two clusters a beat for 24 beats. With 8-word feeder FIFOs an event takes 160 cycles, against 112.
     - Clusters may arrive in any sector order, and each tile FIFO holds 30 words with its room registered beside it, so a sorted event takes 105 cycles (specification section 12.2). The FIFOs are in the top's area and floorplan.
     - bench ``sorted`` (``cycles_per_event_sorted`` 105)
   * - R18
     - medium
     - A compute reset after 40 of 96 beats leaves the source sending beat 41, which the feeder takes as a new event, and leaves the sink pairing a stale first beat.
     - After a compute reset the source starts a new event, the sink discards its partial record and event, and event numbers restart at 0 (specification section 5.1).
     - bench ``reset_compute`` (mid-event and mid-record)

3. Revision A
=============

The first full pass signed off the tile but not the top. The top's global
route overflowed by 29,365 gcell tracks at best (run ``top-grt-7``), and its
detailed route ended with 210,483 violations (run ``top-route-2``). After
the clock tree the top held 727,000 um2 of cells, of which 268,000 um2 were
the 4,284 flops of the feeder FIFOs and 105,000 um2 repair buffers, on the
about 1.01 mm2 where the top can place cells, so it was 72% full. Revision A
moves the FIFOs into the tiles and sizes the top from a wire budget
(specification section 8.2). The RTL freeze is lifted for revision A alone
and is declared again when the revised RTL passes the bench.

The findings of revision A are entered below in the same form. A result
that is not yet known is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RA1
     - high
     - Two sorted events in opposite order (sectors 3, 2, 1, 0, then 0, 1, 2, 3) give tile 0 97 words in 49 beats while it reads one a cycle. With the 30-word FIFOs of the first design a cycle model of the hit link gives about 132 cycles an event, against 112.
     - Each tile has an input FIFO of 48 entries with a reserve of 11 entries behind a registered ``hit_room``, so the source stalls about 11 cycles an event on this order (specification section 12.2).
     - bench ``sorted``, which also plays the ``alternating`` case (``cycles_per_event_alternating``, 112 or less): 126 on the first design (commit ``22d2947``), 109 on revision A (run bench-revA) and 111 with the reserve of RF1 (run bench-reserve), passed
   * - RA2
     - high
     - In shift mode the synchronizers are bypassed and ``rst_n`` runs from the top's pin to the tile flops in one path. The tile's budget alone took the whole period of 7.142 ns, and the routed first design took about 9.4 ns end to end.
     - The bound is shared between the levels, with 2.0 ns at the top to each tile's ``rst_n`` pin, held by the top's shift-mode SDC, and 5.0 ns in the tile, held by the tile's shift-mode SDC; the top's own units are timed whole within the period, through their reset stages' bypass. Both levels distribute the reset as a planned, buffered tree (specification section 5.1).
     - tile shift-mode SDC bound of 5.0 ns, the top's 2.0 ns to each tile pin, and flat timing (``make flat-timing``) of the whole path within 7.142 ns: flat run top-flat-10 passes with 0.995 ns to spare at the slow corner, once the synchronizer's bypass multiplexer sits in the strip and each reset net feeds the field through one buffer (0.312 ns over in top-flat-8, 2.270 ns on the first design), passed
   * - RA3
     - low
     - The LEFs of the tile and the SRAMs allow symmetry X and Y, but the specification and the checks allowed only R0 and MX, so a top with a tile placed MY fails them.
     - The specification, the floorplan check and the placed-design check allow MY as well (specification sections 8.1 and 8.2).
     - the floorplan and placed-design checks on a placed top with tile 3 in MY (run top-place-19): every rule passes but the utilization target, a listed miss; passed
   * - RA4
     - low
     - With its input FIFO the tile holds about 6,500 flops, and five chains would hold about 1,300 each, over the limit of about 1,000.
     - The tile has seven chains of about 1,000 flops, and the top three, so the top level has 31 chains.
     - scan shift check (``make scan-shift``) on every chain of both routed levels: seven tile chains of 936 or 937 flops and 31 top-level chains pass, passed

4. Input FIFO reserve
=====================

Revision A's reserve did not count the end entry of a last beat, and the
tile's input FIFO could be written while full. The RTL freeze is lifted for
this repair alone, and the finding is entered in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RF1
     - high
     - One sector's events of 4 to 20 beats at full rate, every slot in that sector. When the fifth beat that a high ``hit_room`` admits is a last beat, its end entry comes in the slot after it, an eleventh entry that a reserve of 10 did not hold. The tile's assertion ``fifo_no_overflow`` fires, and with assertions off an earlier event leaves with no track and an all-zero trailer.
     - ``hit_room`` keeps a reserve of 11 entries (specification sections 3.2 and 12.2). The alternating sorted order then takes 111 cycles an event, within the 112 of the limit.
     - bench run ``short_sector``, at full rate and with ``trk_ready`` held for 50 to 1,500 cycles, in the mutants and coverage of both levels and in ``make bench-short``: it fails at event 16 with a reserve of 10 (``make bench-short-bad``) and passes with 11, passed
