..
   ===========================================================================
   top_place_1.rst: first top placement with the tile's views
   ===========================================================================

=========================================
Run top-place-1: first top placement
=========================================

The top was synthesized, floorplanned and placed with the views of the tile
from ``tile-place-2`` (``make top-place``, 4 threads, about 11 minutes). The
die is 3556.32 x 1821.96 um (aspect 1.95). It is the smallest that holds
the row of four tiles in width and the south strip, a tile and the three
SRAM rows in height, so the tile's size sets it and not the top's cell area.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Cells after synthesis      18,184 (16,788 without buffers)
Flops                      5,905, with 163 clock gates
Utilization (floorplan)    51.4% of the area left by tiles, SRAMs,
                           halos and the keep-out
Chains                     seven of 819 or 820 flops, one of 171
Floorplan check            0 failures
Early sign-off             PARTIAL, no failure
=========================  ==========================================

Placed timing missed the target. Three paths set it::

   clu_valid -> u_feeder.clu_ready            slack -0.470 ns
   u_rst_sync.stage2 -> u_feeder...RESET_B    slack -0.264 ns (recovery)
   u_merge.sum_dropped[1] -> u_regs.dropped   slack -0.108 ns

The first starts at the 2.9 ns input budget. Synthesis had moved
``clu_valid`` deep into the sum of the four feeder FIFOs' room, and that sum
spans the die. The second is the synchronized compute reset, whose 6,000
loads were buffered as a chain of 17 levels. The third is a 32-bit status
counter add of about 6.2 ns, fed across the die from the merger.

The fixes went into the RTL: the ready decision now takes ``clu_valid`` and
``clu_last`` through a short select, each unit has its own reset register
beside it, and the status counters take their addend from a register and add
at most 16 bits a cycle. The placer had also put cells into the channels
between tiles. A run with those channels blocked for placement stopped in
detailed placement (``DPL-0036`` on 23 buffers that repair had put on the
tile links), so the channels stay open to repair buffers.

=======================  ==============================
Figure                   top-place-1
=======================  ==============================
WNS (func, slow)         -0.470 ns
TNS (func, slow)         -5.777 ns
WNS (shift, slow)        +0.246 ns
Hold (fast, ideal)       -3.311 ns
=======================  ==============================

Hold was not repaired before the clock tree. Its worst misses are at the
tiles' ``scan_out`` pins and the merger's input registers, which points at
the minimum delays of the tile's views, and at the constant SRAMs' data pins
(finding R10).
