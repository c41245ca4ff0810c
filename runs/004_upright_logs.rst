Upright log memories
====================

The first detailed route of the slice stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_epoch_log/g_log\[0\].u_log/u_macro/rd_out[0] (fakeram_256x64).

Every ``fakeram`` pin is a 0.024 um square of M4 at the memory's edge, and the
memory's M4 obstruction covers the whole outline, the pins included. Upright,
a pin is left along its own M4 track, away from the memory. Turned (``R90``),
the pins lie along the bottom edge and M4 runs along that edge, so the only
way out is a via to M5. The ``VIA45`` landing on M4 is 0.046 um wide in x and
overlaps the obstruction beside the 0.024 um pin. The log next to the die edge
passed by chance, and moving either log by an M5 pitch or by half an M4 pitch
did not help.

The logs now stand upright in the outer corners above the columns, the west
one ``MY`` and the east one ``R0``, so that their pins face the centre as the
columns' do. They need 42 um of depth instead of 16.72 um, so the depth floor
is the column, a 0.384 um gap and a log, and the width follows at the upper
end of the aspect range (1.4 + 0.02). The soft blockages above the columns
went with the gap. ``scripts/check_floorplan.py`` now expects upright logs.

=================== ===================== =====================
outline             turned logs           upright logs
=================== ===================== =====================
die                 118.4 x 165.8 um      119.2 x 169.0 um
depth / width       1.400                 1.418
planned utilization 52.6%                 51.2%
pin access          DRT-0073 on a log     clean
=================== ===================== =====================

The plan's floorplan section still describes turned logs.
