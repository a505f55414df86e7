03: matcher lane count
======================

``LANES`` is set within 8 to 16 to come nearest 39,000 placed cells. A lane
costs about 370 synthesised cells.

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesised cells
     - placed cells, trial
   * - 8
     - 20,390
     - not run
   * - 12
     - 21,618
     - 26,307
   * - 16
     - 23,328
     - 28,101

The trial placements had no taps, clock tree or hold buffers. Run 02's full
placement at 12 lanes gave 34,172 cells, and run 05 at 16 lanes gives 37,689
after routing, so 16 lanes is nearest. No lane count within the range reaches
39,000, because the units came out at about half the plan's estimates; the
difference is recorded, not padded.
