The router's violations and stops after an ECO round
====================================================

The ECO stage routes only the nets that its repair changed and then reads the detailed
router's report (``detailed_route -output_drc``). ``flow/eco_violations.tcl`` sorts each
violation by its sources: one that names a routed net fails the round, any other lies
between wires that the round did not route and is counted by type and layer.

``tests/eco/run.sh`` runs the sorting in ``tclsh`` on three reports written by hand in the
router's format (type, sources, optional comment, box and layer) and on a missing file:

==============  ==========================================================================
report          expected result
==============  ==========================================================================
``clean.rpt``   two violations, none on the routed nets ``hold1`` and ``hold2``
``own.rpt``     two violations, the M3 short on ``hold1`` counted against the round
``broken.rpt``  an error: a violation whose box line does not parse
missing file    an error: no report
==============  ==========================================================================

When the router stops on DRT-1231 (a pin without an access point), the stage reads the
pins from the router's log (``eco_stopped_pins``), and the next attempt, in a new session,
routes their nets from their guides. The script checks that reading on two files and a
missing log:

=======================  =================================================================
log                      expected result
=======================  =================================================================
``stopped_excerpt.txt``  the router's last lines in full-14's first attempt, which name
                         ``u_sequencer.u_apb_regs.cfg_runway\[7\]$_SDFFE_PN0P_/SE`` as
                         written
``clean.rpt``            no pin
missing file             an error: no log
=======================  =================================================================

The script prints each result and ends with ``eco_violations: PASS`` or ``FAIL``. It runs
in ``make test``.
