Flat timing and scan shift
==========================

The assembled design was timed flat in ``sta`` with ``make flat-timing``, one
mode and corner a session: the slice's final netlist and extracted SPEF from
its sign-off run, read once for each instance, and the top's netlist from its
global-routed database with global-route parasitics, since the top has no
routed database yet. The worst slack per group, in ps:

=========================================== ======== ======= ======== =======
group                                       func SS  func FF shift SS shift FF
=========================================== ======== ======= ======== =======
host inputs, hold                           -48.0    -36.0   -25.0    -25.2
DRAM inputs, hold                           -31.3    -28.5   -8.4     -17.7
scan inputs, hold                           -38.3    -28.5   -15.4    -17.7
slice outputs to the spine, hold (worst)    -33.8    -28.9   -33.8    -28.9
slice registers, hold                       +16.7    -12.3   +29.1    -12.3
lockup latch into a slice, setup (func)     -22.1    +247.1  -        -
whole design, setup                         -22.1    +231.6  +182.9   +314.9
whole design, hold                          -48.0    -36.0   -33.8    -28.9
=========================================== ======== ======= ======== =======

Three findings feed the second budget set and the next top run:

* Every slice output reaching a spine register misses hold by 4 to 34 ps,
  although the top's repair met hold against the slice's views. The slice's
  ``set_output_delay -min -20`` leaves the spine too little.
* The port budgets count from ``at_mean_arrival clk``. Read flat, the mean
  takes in the slices' 25,580 registers, whose clock arrives a little earlier
  than the spine's, so the inputs' minimum delay counts from an earlier edge and the
  host, DRAM and scan inputs miss hold by up to 48 ps. The top alone, with
  the slices as views, does not see this.
* In ``func`` the lockup latch ahead of each slice is timed as a
  half-cycle path into the slice's first scan register (-22.1 ps at SS). It
  carries data only in ``shift``, where it has 4.4 ns to spare.

The slice's own worst hold at FF (-12.3 ps) is the log memory's write data of
record 006.

``scripts/scan_shift_sim`` shifted a random pattern through every chain of
the slice's final netlist (8 chains of 799 or 800 registers, 6,395 in all)
and of the top's global-routed netlist with four copies of the slice
(8 core chains of 3,930 to 3,935 registers and the ``csr_clk`` chain of 37,
31,493 in all). Each pattern came out after exactly its chain's length, and
the chains hold every scan register of the netlists. With the scan input of
one register tied low in a copy of the netlist, the check failed (chain 0 gave
back no pattern, and 5,596 of 6,395 registers were found).
