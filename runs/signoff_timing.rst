Sign-off timing on the routed chip
==================================

Sign-off's placement, antenna, clocks, slack and electrical checks were
run on the final DEF. The project's configuration lists neither the pad
cells nor the bond pad under ``[[macro]]``, so sign-off could not read the
DEF (``unknown library cell referenced (bondpad_70x70)``). The run used a
scratch configuration that includes the project's and adds the kit's I/O
views and the flow platform's bond pad; nothing else differed.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  clocks       18 of 18 items passed
   FAIL  electrical   10 of 28 items passed
   FAIL  slack        34 of 63 items passed

The figures below are from the last run, on the last build. Between the
runs the RTL of the video output registers, the constraints of the test
modes and the configuration's pad entries changed, and the test-mode hold
repair was added (``test_mode_hold.rst``).

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  slack        47 of 51 items passed
   FAIL  electrical   22 of 28 items passed
   FAIL  clocks       17 of 18 items passed

.. list-table::
   :header-rows: 1

   * - Check (func)
     - Slow
     - Typical
     - Fast
   * - setup (ns)
     - 0.558
     - 1.839
     - 2.112
   * - hold (ns)
     - 0.187
     - 0.103
     - 0.052
   * - output setup, vout (ns)
     - -0.480
     - -0.139
     - 0.084
   * - output hold, vout (ns)
     - 0.323
     - 0.565
     - 0.733

What still fails:

- The video output window at the slow and typical corners, as in
  ``vid_out_clk.rst``.
- Hold in shift and capture mode at the fast corner, -0.010 ns on two
  register-file settings into the video domain (``test_mode_hold.rst``).
- Port skew of vid_clk at the slow corner, 0.654 ns against 0.6 ns: the
  falling-edge DDR capture registers, behind their clock inverters, reach
  3.207 ns against a mean of 2.553 ns (15 of 54 port registers over). An
  earlier build, before the output registers moved to a gated branch in
  the RTL, read 0.556 ns.
- Capacitance at the slow corner on 22 pins: RAM read-data pins carry up
  to 77 fF against their 64 fF limit, and one fetch-engine register
  336 fF against 300 fF. The flow's repair sees the estimated wires only;
  an earlier build passed this check, so it is close. A capacitance margin
  in the repair, or the read-data registers nearer the pins, should mend
  it; neither was tried.

Not run: equivalence, RTL match, crossings, structure, routing, grid,
power, IR, DRC and LVS.
