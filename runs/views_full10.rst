Views of full-10 with timed output tables
=========================================

Run record of the hand-off views built again from full-10's routed database (release 1.3)
after the timing models' output tables were changed. The database, the netlist, the SPEF,
the LEF, the GDS and the SDCs are those of full-10 (*Incremental ECO* run record); only the
Liberty models and their checks changed.

Why
---

In full-10's first views (release 1.3) every model failed its comparison with flat timing:
the latest output delay was 8.4, 8.8 and 9.0 ps early at SS, TT and FF on ``fl_tx_clk``,
and at SS 8.0, 4.1 and 2.3 ps early on ``fl_rx_clk``, ``pipe_rate`` and ``fl_tx_ready``; the
drivers of the four stand 141, 132, 63 and 36 um from their pins. Flat timing of ``fl_tx_clk`` at SS
(``func_g6``) gave 171.0 ps from the falling clock edge with no outside load and 181.6 ps
with the constraints' 5 fF; the model gave 171.0 and 173.2. ``write_timing_model`` thus
keeps the wire at no outside load but not the wire's resistance in series with the outside
load, and its transition at the pin was the driver's (25.0 ps against 98.5 ps). Its one
delay an arc is the latest, so the earliest output was shown beside it and not judged: up
to 122.5 ps later in the model than in flat timing (``fl_rx_valid``, ``func_g6``, SS).

Two changes were tried on the same flat figures:

1. ``port_wires.py`` (commit 488b26e) added to each delay ln 2 times the driving-point
   resistance from the driver to the pin, from the SPEF, times the outside load (2,756 ohm
   on ``fl_tx_clk``), and gave the transitions the wire's edge by a first-order model. The
   forwarded clocks then came within 2 ps, but ``pipe_rate`` and ``fl_tx_ready``, driven by
   BUFx2 cells, came out 2.1 to 3.4 ps late in every model, since the term leaves out how
   the wire shields the driver from the outside load. Every model still failed; transitions
   came within 10.6 ps.
2. ``write_model.tcl`` now times each output at each load of its table in the session that
   wrote the model, the latest and the earliest arrival by clock and edge and the
   transition at the pin, and ``output_tables.py`` writes them into the model and into an
   early twin. This replaced the first change.

In a trial session, arrivals after a ``set_load`` that followed ``read_spef`` were on some
outputs those of the driver, without the wire (``pipe_rate`` at 10 fF, ``fl_tx_clk`` at 20
fF), and unchanged on others; read again after each change of load, the SPEF gave the
same figures as a fresh session (``fl_tx_clk`` 681.59 ps at 5 fF both times). The session
therefore reads the SPEF after each of the seven loads.

Commands
--------

At a0a3928, which added the early twins, in the checkout of full-10 (its ``build/``
holds full-10's databases):

.. code-block:: text

   make -j9 views          # 06:14 to 06:24 UTC, 2026-12-23
   make -k -j9 views-check # 06:24, less than a minute

Each model session took 546 to 619 s (nine side by side, 1.2 GB each), against about 100 s
before; ``output_tables.py`` took about a second a model. The flat figures were those of
the views-check run of commit 488b26e on the same database, whose ``flat_ports.tcl`` is
unchanged since. ``make views`` passed every step and ``make views-check`` passed all 14
checks. At 7da1a9c the opposite-edge tables were left out and the ``use`` checks added
(``make -j9 views``, which wrote the models again from the timed figures, then
``make -k -j9 views-check`` twice, 06:34 to 06:35; the first run stopped in
``compare_model.py``, which expected both delay tables in every output arc and was changed
to read the arcs as they are): all 23 checks pass, with the figures below.

Models against flat timing
--------------------------

Largest difference from flat timing without derates, in ps, over all arcs of the mode and
corner (setup and hold from the model, latest output from the model, earliest output from
the early twin), and the largest amount by which the model's and the twin's transitions at
an output pin are faster than flat timing's latest and earliest (shown, not judged; the
twin's were compared in a second ``make -k -j9 views-check``, 06:30 to 06:33, after
``flat_ports.tcl`` recorded the earliest transitions too):

=============  ======  =====  ===============  ================  ==========  ==========  =======
mode, corner   setup   hold   latest output    earliest output   transition  transition  verdict
                                                                 (model)     (twin)
=============  ======  =====  ===============  ================  ==========  ==========  =======
func_g6 SS     0.0     0.0    0.4              0.4               1.8         1.8         pass
func_g6 TT     0.0     0.0    0.2              0.2               1.0         1.0         pass
func_g6 FF     0.0     0.0    0.2              0.2               0.8         0.8         pass
func_g5 SS     0.0     0.0    0.4              0.4               1.8         1.8         pass
func_g5 TT     0.0     0.0    0.2              0.2               1.0         1.0         pass
func_g5 FF     0.0     0.0    0.2              0.2               0.8         0.8         pass
scan_shift SS  0.0     0.0    0.4              0.4               1.8         1.8         pass
scan_shift TT  0.0     0.0    0.2              0.2               1.0         1.0         pass
scan_shift FF  0.0     0.0    0.2              0.2               0.8         0.8         pass
=============  ======  =====  ===============  ================  ==========  ==========  =======

The largest output difference is on ``fl_tx_clk`` in every model. Each model compares
6,858 arcs; 8 reset arcs (recovery and removal, which the constraints bound by
``set_max_delay``) are not compared. The writer's four delay tables for the forwarded
clocks' opposite edges (a fall after the rising edge, a rise after the falling edge), for
which the netlist has no path, are left out with their transition tables: at a top they
made ``fl_tx_clk`` rise 2.5 ps after the falling edge at the earliest (probe below). Nine
outputs tied to a constant have no arc.

Against the derated flat figures the models are optimistic by up to 42.3 ps in setup at SS
(``pipe_phy_status``), as before, since they carry no derates.

Reading a model and its twin
----------------------------

``use_model.tcl`` (check ``use-MODE-CORNER``) reads each model with ``read_liberty -max``
and its twin with ``-min`` in OpenSTA under a top of one instance whose ports are the
block's, with the model's constraints, propagated clocks and no derates, and compares each
output's latest and earliest arrival with flat timing. In all nine it compared 4,508
arrivals, none beyond 2 ps, the largest 0.4 ps (``fl_tx_clk`` at SS), with no flat figure
missing at the top and no arrival at the top without a flat figure; each session took 11 to
16 s. Given the writer's own model of ``func_g6`` at SS as both model and twin, it failed:
2,258 arrivals beyond 2 ps, the latest ``fl_tx_clk`` 8.4 ps early and the earliest
``fl_rx_valid`` 121.6 ps late, and 8 arrivals (the opposite edges) without a flat figure.

Before the opposite-edge tables were left out, a probe with OpenSTA read the ``func_g6`` slow model with ``read_liberty -max`` and its
twin with ``read_liberty -min`` under a top of one ``twinberry_l0p`` instance, with
``pclk_g6`` on its clock pin and 5 fF on ``fl_rx_valid``. With the clock propagated,
``fl_rx_valid`` arrived at 602.5 ps (max) and 480.0 ps (min); flat timing of the block gives
602.5 and 480.0. With the clock ideal it arrived at 289.2 and 452.5, since OpenSTA then
takes the model's insertion delay out of the clock-to-output arc. The integration notes say
to time the top with propagated clocks.

What is open
------------

- The output tables come from the same OpenSTA, netlist and SPEF as the flat timing of the
  check, so the check tests how the tables are written and read at the constraints' load,
  which is none of the tables' loads, and not the delay calculation.
- The transitions at the output pins are shown beside flat timing's, not judged.
- The models carry no derates, and their setup and hold are single values for an ideal
  input edge.
