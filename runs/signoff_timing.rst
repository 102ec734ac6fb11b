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

In the functional mode every check passes but the video output window.

.. list-table::
   :header-rows: 1

   * - Check (func)
     - Slow
     - Typical
     - Fast
   * - setup (ns)
     - 0.985
     - 2.174
     - 2.288
   * - hold (ns)
     - 0.136
     - 0.062
     - 0.016
   * - output setup, vout (ns)
     - -0.871
     - -0.393
     - -0.078
   * - output hold, vout (ns)
     - -0.840
     - -0.169
     - 0.259
   * - port skew, vid_clk (ns, limit 0.6)
     - 0.556
     - 0.345
     - 0.233

The worst setup path is the RAM read into its read-data register
(prev_ram_0, A_DOUT[1] to read_data[1]), and the worst hold path the
write data into the same RAM (write_data[17] to A_DIN[17]).

The failures that remain are not the layout's to mend.

- Electrical: the 17 output pads' outside pins carry the 10 pF board load
  against Liberty's 2.6 pF limit. They belong under
  ``[[timing.macro_pin]]``, as the architecture states.
- Shift and capture modes: recovery from rst_n misses by 8.3 ns and setup
  into the register file's clock gates by 3.8 ns, because the test-mode
  reset bypass puts the whole reset tree behind the one-period bound that
  the functional mode sets for rst_n. Hold from scan_in, the video inputs
  and spi_cs_n misses by up to 2.4 ns, since these inputs have no input
  delay in the test modes. Both need test-mode constraints.
- The video output window, as in ``vid_out_clk.rst``.

Not run: equivalence, RTL match, crossings, structure (which need
``[[inserted]]`` and ``[[allow]]`` entries for the scan logic and lockup
latches), routing, grid, power, IR, DRC and LVS.
