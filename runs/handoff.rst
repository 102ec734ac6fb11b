Hand-off views, pin list and IR drop at 1.25 times full load
=============================================================

These runs were made on the last complete build (the routed layout, GDS and
whole sign-off of the freeze pass), with the views, checks and reports built by
``make handoff``, ``make pins`` and ``make ir`` from this branch's scripts.
Nothing in the layout changed.

Hand-off views
--------------

``make handoff`` took about two and a half minutes with two jobs. It writes
the views from the final DEF into ``build/handoff`` and reads each one back:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Made by
     - Read back
   * - ``mci_chip.gds`` (137 MB)
     - ``make gds``, copied
     - KLayout: one top cell ``mci_chip``, 3600 x 3600 um, 340 cells, 57
       layers, seal ring (39/0) and Metal1 fill (8/22) present
   * - ``mci_chip.lef``
     - ``write_abstract_lef``
     - with each model: 60 pins (56 ports and four supply nets, each on its
       bond pads in TopMetal2), 30,316 obstructions, same names as the model
   * - ``mci_chip_CORNER.lib``
     - ``write_timing_model``, one session a corner, functional SDC without
       ``set_driving_cell``
     - 60 ports and 155 arc sets at each corner; every video, SPI and clock
       port has arcs, the 14 test and supply pins none
   * - ``mci_chip.v``
     - ``write_verilog``
     - the timing runs below
   * - ``mci_chip.pg.v``
     - ``write_verilog -include_pwr_gnd``
     - layout tool: 317,140 instances, 317,078 ``VDD`` and 317,064 ``VSS``
       pins, no supply pin open
   * - ``mci_chip_CORNER.spef``
     - OpenRCX with the kit's rules, capacitance x1.12, x1.0 and x0.88
     - the timing runs below
   * - ``mci_chip_MODE.sdc``
     - sign-off's ``effective.sdc``, the same at all three corners
     - the timing runs below

The corners of the models differ as they should. The clock-to-output delay of
``vout_ctl`` into 2 pF is 6.71 ns slow, 4.11 ns typical and 2.79 ns fast, and
the setup of ``vin_prev_ctl`` is -1.11, -0.70 and -0.46 ns.

The first timing read-back missed sign-off by 57 ps of setup and 38 ps of hold
in ``func`` at the slow corner (-0.575 against -0.632 ns). Read with sign-off's
own parasitics, the same netlist and SDC gave exactly sign-off's figures, and
its SPEF header showed the cause: sign-off times the slow corner with wire
capacitance 1.12 times the nominal extraction and the fast one with 0.88
times, since the kit's rule file holds one RC model. The extraction step now
applies the same factors with ``adjust_rc``, and every figure agrees:

.. code-block:: text

   mode     corner           check  read-back  sign-off  difference
   func     slow_1p08V_125C  setup    -0.6324   -0.6324     -0.0000
   func     slow_1p08V_125C  hold      0.2247    0.2247     +0.0000
   func     typ_1p20V_25C    setup    -0.2277   -0.2277     -0.0000
   func     typ_1p20V_25C    hold      0.1412    0.1412     -0.0000
   func     fast_1p32V_m40C  setup     0.0364    0.0365     -0.0000
   func     fast_1p32V_m40C  hold      0.0686    0.0686     +0.0000
   shift    slow_1p08V_125C  setup     3.7619    3.7619     +0.0000
   shift    slow_1p08V_125C  hold      0.1145    0.1145     -0.0000
   capture  slow_1p08V_125C  setup     3.7619    3.7619     -0.0000
   capture  slow_1p08V_125C  hold      0.1144    0.1144     -0.0000

All 18 mode and corner pairs agree within the 5 ps tolerance (the shift and
capture rows at typical and fast are in ``check/timing.rpt``). The negative
setup slack is the open output-window item of the sign-off.

``make handoff-bad`` copies the views, cuts the slow model off after 30,000
bytes and runs ``make handoff`` on the copy, which must fail. It did:

.. code-block:: text

   [ERROR STA-0164] build/handoff_bad/mci_chip_slow_1p08V_125C.lib line 1157, syntax error
   make[1]: *** [scripts/handoff.mk:109: build/handoff_bad/check/model_slow_1p08V_125C.rpt] Error 1

Pin list
--------

``make pins`` now also lists each pad's supply, from the nets on the pad
cell's own supply pins, and its function, and ends with a table of the supply
pads: five each of ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``, one on the west,
north and south edges and two on the east edge. The regenerated
``doc/pins.rst`` passes docutils without a warning.

IR drop
-------

``make ir`` ran from a fresh checkout of the reports, so it rebuilt the
netlist simulation, the workload run, the extraction and the power report
first (about 23 minutes with two threads, seven of them in the IR step). The
workload power came out the same as in the seeded build. The run summed the
workload's instance power to 21.829 mW, against
21.828 mW of standard cells and RAMs in the power report, and solved both rails
at 27.29 mW:

.. code-block:: text

   rail  nodes   worst_mv  worst_pct  x_um    y_um    verdict
   VDD   317083  9.016     0.7513     3306.3  1748.0  met
   VSS   317069  7.151     0.5959     3295.7  1748.0  met

The limit is 2% a rail. Sign-off's ``ir`` check on the same build, at 1.0
times the workload's power, read 2.01 mV on ``VDD``. Node by node, this run's
drops are a median 4.0 times sign-off's, where the power alone accounts for
1.25. Both runs see every pad node at 1.2 V, so the sources agree. The rest
of the difference has not been traced, and the higher figure is the one
stated in the IR section of the power document. ``make ir-bad`` holds the
same voltages to 0.01%, which must fail, and it did (``VDD ... 0.7513 ...
missed``, then ``static IR drop over the limit``).

Not done or not checked
-----------------------

* The timing models carry the functional mode only. Their ``clk_vid_out``
  arcs refer to ``clk_vid_out`` itself (the reader drops two of them with
  STA-1212), so the output window against the forwarded clock is only checked
  on the netlist.
* The I/O rails were not analysed for drop, and no current density was judged.
* The IR difference to sign-off's check is open, as above.
* The views were read back on this build only. The final database will be
  rebuilt and the views written again by ``make signoff``.
