Memories on the M4 track grid
=============================

With upright logs, pin access passed, but detailed routing stopped after seven
minutes, at 6,408 violations, in front of the east column's pins:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_epoch_log/g_log\[1\].u_log/net2255 in worker of routeBox ( 99750 143640 ) ( 103740 147630 ).
   Failed to find a path between pin u_epoch_log/g_log\[1\].u_log/u_macro/wd_in[22] and source aps:

The memory pins sit at 0.060 um plus multiples of 0.048 um from the memory's
lower edge, and M4 tracks run at 0.012 um plus multiples of 0.048 um. Placed at
the core's edge (y = 0.27 um), every pin was 0.030 um off its track, with a pin
on every track in front of the memory, so no pin could jog onto a track. The
west column escaped because M3 tracks pass through its pins and it could use
a via, while no M3 track passes through the east column's pins.

Every memory now stands on a multiple of 0.048 um (the columns at 0.288 um,
the logs at 126.72 um), so each pin lies on its own M4 track. The floorplan
check allows a memory to sit up to one M4 pitch inside the core edge.
