Flat timing on extracted parasitics
===================================

The assembled design was timed flat with ``make flat-timing
TOP_SIGNOFF=build/signoff/top_timing``: the slice's final netlist and SPEF
from its sign-off run (``build/signoff/slice_full``, layout of 39cef3f), read
once for each of the four instances, and the top's netlist and SPEF from
``signoff run signoff/kelvin_sce.toml --only parasitics,slack,clocks,electrical``
on the top of 62f8840, which still holds 3,168 router markers (record 010).
Its 22 shorts and the unfinished joints at the slices' M3 pins make the top's
figures estimates beyond the typical-only memory views. All slices are timed
with the first budget set. Worst slack per group, in ps:

=========================================== ======== ======= ======== ========
group                                       func SS  func FF shift SS shift FF
=========================================== ======== ======= ======== ========
host inputs, setup                          +41.9    +227.2  pass     pass
host inputs, hold                           -0.8     -3.7    pass     pass
DRAM inputs, hold                           +13.2    +2.0    pass     pass
slice request outputs to the spine, hold    +47.3    +22.1   +47.3    pass
slice walker outputs to the spine, hold     +18.7    +10.1   +18.7    pass
slice registers, setup (worst instance)     +25.3    +269.3  +4,489.8 +4,713.8
slice registers, hold                       +23.6    -10.1   +31.7    -10.1
whole design, setup                         +2.6     +227.2  pass     +291.6
whole design, hold                          -0.8     -10.1   pass     -10.1
=========================================== ======== ======= ======== ========

"pass" stands for a group with no negative slack in that run; the full
tables are in ``build/checks/flat_MODE_CORNER.log``. shift SS passes, and
each of the other three runs fails.

What we read from it:

* Every spine-to-slice and slice-to-spine path now meets setup and hold at
  both corners. In record 008 every slice output missed hold at the spine by
  up to 34 ps. The top now balances on the slice's final views, and its hold
  repair ran on global-route parasitics.
* The slice registers' hold miss at FF (-10.1 ps in each instance) is the
  slice's own miss at the west log memory, unchanged by the assembly.
* The host inputs miss hold by 0.8 ps at SS and 3.7 ps at FF. As in record
  008, their minimum input delay counts from the mean clock arrival of all
  registers, which read flat takes in the slices' earlier-clocked registers.
  The top alone, with the slices as views, meets it (+4.9 ps).
* Inside a slice, setup reads 25.3 ps flat against 36.5 ps alone, so the
  slice loses about 11 ps in the assembly. The second budget set should keep
  that much more on the slice side, and the host inputs' minimum delay should
  count from the spine's own registers.

The second budget set is not yet written.
