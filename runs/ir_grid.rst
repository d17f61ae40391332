Power grid for the IR-drop limit
================================

Run ``back_second`` read 10.6% of drop on VDD and 10.8% on VSS against the limit of 3%, at 110 mW
on the workload (87 mW of it in the SRAMs, an estimate). The drop maps of that run, read from the
sign-off run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in 20 um squares, showed at least
4% everywhere, even over the logic at the east end, and up to 10.8% at the tile-buffer banks. A
drop that is large everywhere comes from spreading in the top mesh: each bump fed one point on a
1.6 um M9 strap, and the M8 and M9 straps covered 7% of their layers for each rail.

The grid was rebuilt on a copy of that routed database (``pdngen -ripup``, then the new grid script
and ``pdngen``), and the sign-off tool's own drop script was run again on it with the instance
powers of run ``back_second`` and each set of feed points. The cells, macros, powers and the M1 to
M7 straps are those of run ``back_second``. The figures are estimates of this kind and are not
sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - M8 and M9 straps
     - Feed points
     - VDD (%)
     - VSS (%)
   * - 1.6 um at 21.6 um (run ``back_second``)
     - one point a bump, bumps at 25 + 50k (VDD) and 50 + 50k (VSS)
     - 10.6
     - 10.8
   * - 1.8 um at 5.6 um
     - the same
     - 4.00
     - 5.67
   * - 1.8 um at 5.6 um
     - one point a bump, array centred on the die
     - 2.78
     - 4.02
   * - 1.8 um at 5.6 um
     - 16 um pad a bump, bumps as in the first row
     - 1.64
     - 2.90
   * - 1.8 um at 5.6 um
     - 16 um pad a bump, array centred on the die
     - 2.03
     - 2.08

The committed grid has M8 and M9 straps of 1.8 um at a pitch of 5.6 um for each rail, the widest
under the deck's limit of 2 um at the 1 um spacing that wide metal needs. The feed points now model
each bump as a 16 um pad on every strap of its rail under it, and the array is centred on the die
(``scripts/power_sources.tcl``). The remaining drop is worst at the bottom row of tile-buffer banks,
where the macros draw about four times the current density of the logic and the VSS bumps are
furthest away. One point a bump, with the array where the earlier script placed it, would still
miss the limit on VSS.
