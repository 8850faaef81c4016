# ==============================================================================
# cleat_tf.toml: block top-level sign-off configuration
# ==============================================================================

# The power sources are the chip grid's feed points, written by the top's flow.
include  = ["signoff/cleat_tf.limits.toml", "signoff/cleat_tf.sources.toml"]
design   = "designs/cleat_tf.json"
patience = 4

[files]
synth = "build/cleat_tf/results/ihp-sg13g2/cleat_tf/base/1_synth.v"
# the ECO database of make top-eco
odb   = "build/cleat_tf/results/ihp-sg13g2/cleat_tf/eco/6_final.odb"
gds   = "build/cleat_tf/results/ihp-sg13g2/cleat_tf/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cleat_tf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cleat_tf_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the hardened tile, by the views that its own flow writes
[[macro]]
name = "cleat_tile"
lef  = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/cleat_tile.lef"
gds  = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/6_final.gds"
lib  = { slow = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/cleat_tile_slow.lib", typical = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/cleat_tile_typ.lib", fast = "build/cleat_tile/results/ihp-sg13g2/cleat_tile/base/cleat_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# AHB-Lite: bit 1 of HTRANS tells NONSEQ and SEQ (a transfer) from IDLE and
# BUSY; the slave treats SEQ as NONSEQ and BUSY as IDLE, so bit 0 is not read.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike"

# ------------------------------------------------------------------------------
# Scan and crossings
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched in the flow, after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "compute reset, asserted and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pin drives the resets directly in test"

# The tile's scan stitch gates each scan input with scan_en before the first
# flop of its chain (scan_in_N_gate), so in mission mode no scan data reaches
# a tile flop. The top's mission-mode SDC lifts the setup check from scan_in,
# which makes the pins asynchronous to the crossing search.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "tile scan inputs, gated with scan_en by the tile's scan stitch, so no scan data reaches a flop in mission mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req"]
reason = "handshake request from the fabric side into the compute side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.ack", "u_cdc.armed"]
reason = "handshake acknowledge and compute-ready flag into the fabric side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_write", "u_cdc.held_addr", "u_cdc.held_wdata"]
reason = "request words held without reset, copied on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_rdata"]
reason = "read data held without reset, copied on the synchronized acknowledge edge"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra DRC rules ran 2 h 50 min on the top's 8.5 mm2 die and had
# not finished one of their decks when the run was stopped (top-full-5).
# The top runs the kit's main rules; the command leaves the extra rules out
# of a release of over 10,000 cells as well. The tile runs both.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The design's bench list holds the twelve runs that the bench allows, so the
# run of one sector's short events, the input FIFO's overrun case, is drawn
# into mutants and coverage as a bench of its own. make bench-short runs it
# on the RTL.
[[extra_bench]]
top      = "cleat_tf_tb"
files    = ["tb/cleat_tf_tb.sv"]
plusargs = ["+test=short_sector +seed=7"]
