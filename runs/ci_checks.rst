..
   ===========================================================================
   ci_checks.rst: placed-database checks seen failing on bad inputs
   ===========================================================================

=====================================
Placed-database checks on bad inputs
=====================================

The CI's placed-database checks (``flow/ci_place_checks.tcl``) were run on
the placed tile of run ``tile-place-2`` with inputs broken on purpose, to
see each check fail.

An SDC with one more line, ``set_false_path -from [get_ports no_such_port]``::

   [WARNING STA-0366] port 'no_such_port' not found.
   CHECK FAIL: 1 SDC patterns match nothing

An SDC without the output delays of ``trk_valid``, ``trk_data`` and
``trk_last``::

   Warning: There are 67 unconstrained endpoints.
   CHECK FAIL: check_setup: 66 unconstrained endpoints, 0 other warnings

The 67th endpoint is the first stage of the reset synchronizer, which only
``set_max_delay`` bounds, and the check times it and lets it pass.

The placed tile itself, before the flow joined the supplies of the buffers
that setup repair adds::

   unconnected supply pin rebuffer4096/VDD
   CHECK FAIL: 7968 supply pins are unconnected

That miss was real. The stock flow connects supplies only in its final
report, so the placement hooks of both levels now run ``global_connect``
after repair.
