Raw resets and the reference pin
================================

The first clock tree of ``kelvin_slice`` left one setup path 308 ps short, from
``port_rst_n`` to ``media_req_valid``:

.. code-block:: text

   324.2 ^ u_lookup/history_data[0][47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  324.2 ^ input external delay
   ...
   250.0   data required time
  -558.1   data arrival time
  -308.1   slack (VIOLATED)

The port's zero input delay had been written with ``at_mean_arrival``, so once
the tree was built its launch moved to the clock arrival of the reference
register (324 ps at SS). The bound on the path is ``set_max_delay 750
-ignore_clock_latency``, which drops clock latency but not an input delay that
counts from a pin, so the whole insertion delay landed in a 250 ps pin-to-pin
budget.

The raw resets are asynchronous and carry no port budget, so their zero input
delay now counts from the clock edge (``-clock clk``, and ``-clock csr_clk``
for ``csr_rst_n`` at the top). The same change went into both levels'
constraints, with the reason beside it.

===================================== ========== ==========
``port_rst_n`` to ``media_req_valid`` before     after
===================================== ========== ==========
slack at SS, after the tree           -308.1 ps  +17.1 ps (global route)
===================================== ========== ==========
