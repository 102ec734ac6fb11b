Density after seal ring and fill
================================

The kit's density deck (``run_drc.py --density_only``) ran on the final
GDS after each change to the fill. It takes about 20 minutes on this die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits
     - First fill
     - Decaps, denser fill
     - Final
   * - Activ
     - 35 to 55%
     - 33.40%
     - 39.05%
     - 39.05%
   * - GatPoly
     - 15% or more
     - 13.53%
     - 17.43%
     - 17.43%
   * - Metal1
     - 35 to 60%
     - 33.96%
     - 43.89%
     - 45.63%
   * - Metal2
     - 35 to 60%
     - 27.27%
     - 32.99%
     - 37.61%
   * - Metal3
     - 35 to 60%
     - 40.97%
     - 46.50%
     - 50.44%
   * - Metal4
     - 35 to 60%
     - 41.27%
     - 46.86%
     - 50.69%
   * - Metal5
     - 35 to 60%
     - 34.26%
     - 44.72%
     - 53.07%
   * - TopMetal1
     - 25 to 70%
     - 37.05%
     - 44.00%
     - 44.00%
   * - TopMetal2
     - 25 to 70%
     - 30.77%
     - 36.34%
     - 36.34%
   * - Local windows failing
     - 25% or more in 800 um
     - 69 (Metal1 to Metal5, Activ)
     - 1 (Metal5, 24.84%)
     - 0

First fill
----------

The first fill kept 1.5 to 2 um from every drawn shape, as the kit's own
fill does, and kept every layer off the RAMs. Five layers missed their
global minimum, and 69 windows of 800 um missed the local one, most of them
on Metal5 over the RAM rows, where only the RAM grid's straps lie.

Fix
---

The flow's fill cells hold little Activ and GatPoly (17% and 13% of a
``sg13g2_fill_2``). Decap cells (38% and 30%) now fill the free row space
before detailed routing, and the plain fill cells only the narrow gaps, so
the router keeps clear of their Metal1. Metal5, TopMetal1 and TopMetal2
fill now runs over the RAMs, whose views draw nothing on those layers.
The metal fill keeps 1 um (0.8 um on Metal2) from drawn shapes and adds
small squares in what the large ones leave. Detailed routing stayed clean
(0 violations) with the decaps in place.

Metal2 still missed by 2.0 points (240,000 um2), and one Metal5 window
west of the vector RAMs by 0.16 points. The last fill keeps 0.5 um from
drawn Metal2 and 0.6 um from drawn Metal5, and its squares are 4.4 um
with 0.6 um between them. The deck then passed with no marker:

.. code-block:: text

   Metal2     Density % = 37.61%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 53.07%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

Not run here: the kit's full DRC on the filled GDS (sign-off's drc check),
which also judges the fill shapes' own spacing rules.
