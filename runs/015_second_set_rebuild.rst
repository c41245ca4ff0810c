Slice on the second budget set, router reservation, clean rebuild
==================================================================

We rebuilt both levels from an empty build folder in a fresh checkout, with
the slice on the second budget set and the spine RTL of review cases T-1, T-2
and T-4. The slice stages ran at 4e4a959 and the rest of ``make signoff`` at
0ef35be; nothing that the slice stages read changed between the two, so the
slice's stamps held and make went on from the top's floorplan.

Slice drop at the ends of the channel
-------------------------------------

The trial slice of record 014 missed its 1.0% share of the drop (VDD 1.22%,
VSS 1.08%). The worst cells were port input buffers, packed in a block
beside the tag memory's halo at the west end of the channel:

.. code-block:: text

   0.0085 V  19.197  7.560  input3486  M1     (VDD, trial slice of 4e149ce)
   0.0077 V  94.581  0.540  input3445  M1

Two things added up. The M5 strap pairs stood at offset 0.3, so the first
pair inside the channel was at 22.06 um while the rows began at 18.94 um, and
the 3.1 um of rail at each end of the channel was fed from one side only.
And ``buffer_ports`` leaves every input buffer at its pin, so the legaliser
packed the buffers of neighbouring pins into solid blocks: one 5.4 um rail
segment along the spine edge fed 160 uW of 10 uW buffers, with 3.4 mV lost in
its via stack and 4 mV more along the rail.

The grid offset is now 3.0, which puts a pair 0.42 um inside each end of the
channel, and the slice's input buffers get three free sites on each side in
legalisation. The busiest rail segment then held 18 input buffers instead of
35. The new offset left only one whole pair over the FIFO at 86.8 um, and an
estimate on the placed slice (the trial run's per-instance power, memories
only) showed its drop rising from 4.0 to 6.3 mV, so the FIFO now moves west
until two whole pairs lie on it (84.06 um). The top's M5 straps moved with
the slice's (offset 3.216).

Slice rebuild
-------------

=============== ================= =============================================
figure          trial, 4e149ce    rebuild, 4e4a959
=============== ================= =============================================
GR setup / hold --                +13.9 / +9.1 ps
detailed route  0 markers         8795, 1000, 555, 5, 0 (45 min)
ECO             17 buffers        11 buffers, 0 markers after 5 passes (51 min)
setup, SS       +32.4 ps          +45.4 ps
hold, FF        +6.2 ps           +3.8 ps
IR VDD / VSS    1.22% / 1.08%     0.78% / 0.73%
design area     10,615 um2        10,621 um2
sign-off        FAIL (ir, record) PASS, 27 checks
=============== ================= =============================================

The figures of the right column come from the sign-off run
``build/signoff/slice_full`` of ``make signoff`` (with ``--record``). The
worst cells are still port input buffers on the spine edge's first rows:

.. code-block:: text

   drop/VDD 0.775 % (at most 1), 5.42 mV at input3725 (92.799, 0.54)
   drop/VSS 0.73057 % (at most 1), 5.11 mV at input3866 (43.659, 2.43)
   hold/func/FF 0.007094 ns, u_epoch_log/walk_index[0] to g_log[1].u_log/u_macro/addr_in[0]
   output_hold/func/FF 0.003784 ns, u_drain_handler/free_line[5] to free_line[5]
   output_setup/func/SS 0.045414 ns, rst_n to media_req_valid

The slice's hold margin at FF is 3.8 ps at ``free_line[5]``, an output whose
minimum budget the second set holds. It passed alone; flat timing at the top
decides whether it holds inside the die.

Reads behind a short pool (review case T-4)
-------------------------------------------

The router took the reservation at the host handshake, so one slice with a
short pool held ``host_req_ready`` low for every channel. A write now
reserves its record and block when it leaves the router's buffer, and waits
at the head of the buffer while its slice cannot reserve. With the port
closed for a commit, a held write stops the buffer and counts as empty, so
no line reaches a slice during the flush (R2-3 still holds). The top bench
follows the new rule: a line enters the expected results when its slice takes
it, and a write held through a commit must enter the new epoch (checked three
times). Top bench at 0ef35be, Verilator build outside the sign-off command:

.. code-block:: text

   +test=full    reads behind a short pool: host_req_ready low for 323 cycles
                 with reads waiting, 0 of them after CTRL.COMMIT
                 FIGURE read_wait_cycles 323
   +test=writes  FIGURE first_write_mbps 1881

The Murphi message model follows the new router: a one-entry router that
reserves when it sends a write, holds it when it cannot, and stops for a
commit. The run ``messages`` passed with 6,989,447 states in 380 s (it had
1,164,335 with the reservation at the handshake). ``messages_reset`` did not
finish in 900 s with 3 threads and was stopped; the other model runs were not
repeated.

Register writes after a core reset
----------------------------------

The register port dropped writes for 11 cycles after a core reset, which
covered a request crossing of about 2.2 ns, while the SDC bounds that
crossing at 6.1 ns. The window is now 18 cycles (20 ns): 7.8 ns for
``csr_clk`` to sample the request after the shortest reset, 6.1 ns for the
crossing and three cycles for the synchronizer and the capture, 17.2 ns in
all. Two bench runs (``+test=reset_core``, ``+test=random +seed=1``) then
failed, since the bench raised writes that had to take effect within 20 ns
of the reset, which the specification never promised.

Hand-off views
--------------

``make handoff`` builds the views that chip integration takes over into
``build/handoff`` (LEF, GDS, Liberty per corner, netlists with and without
supply pins, SPEF per corner, the SDC of each level and mode with a copy per
corner whose port budgets count from numbers, and a manifest), and checks each
in the tool that reads it. Its first run used the databases of the last top
sign-off (slice of 1b54901, top of b863bfb), not the rebuild above, and took
488 s:

.. code-block:: text

   PASS link SS/TT/FF: kelvin_sce.v with kelvin_slice.lef and kelvin_slice_<corner>.lib, 109 masters, 43590 instances, 1011 slice pins
   PASS gds kelvin_slice.gds against kelvin_slice.lef: outline 120.096 x 170.1 um, 1011 pins, 1073 of 1073 rectangles covered, 1011 pins labelled
   PASS gds kelvin_sce.gds against kelvin_sce.lef: outline 250.128 x 406.62 um, 2533 pins, 2593 of 2593 rectangles covered, 2533 pins labelled
   PASS spef kelvin_sce SS/TT/FF: 46232 nets, 595 drivers without a wire and 0 with loads unannotated
   PASS sdc kelvin_sce func SS 10.239/21.472, TT 152.719/10.097, FF 213.799/2.183 (2531 ports, largest difference <=0.002 ps)
   handoff: 488 s, 24 checks passed, 0 failed

The slice's SDC of that checkout already held the second budget set, which
that slice database was never built for, so its numeric copies reproduced
negative slack (func SS setup -24.2 ps, FF hold -16.4 ps) exactly as the
source SDC gives it; the manifest names the mismatch. ``make
handoff-negative`` breaks one copy for each check, and each check failed:

.. code-block:: text

   SIZE 120.096 -> 120.312                       -> FAIL gds (bounding box differs from the LEF outline)
   net _0000_ removed from kelvin_slice_SS.spef  -> FAIL spef (_1017_/Y, 8 loads, unannotated)
   instance _011_ made a BUFx2_KELVIN_75t_L      -> FAIL link SS (ORD-2013, master not found)
   max output delay of cmt_done -30.337 -> 19.663 -> FAIL sdc (cmt_done setup 606.714, source 656.714)
   handoff-negative: 4 of 4 checks failed on their broken copy

Folding the reference arrival into an output delay loosens a
``set_max_delay -ignore_clock_latency`` that ends at that output (the slice's
``port_rst_n`` to ``media_req_valid`` bound read 336.1 ps of slack against
70.8 ps), so the numeric copy gives such a bound a twin reduced by the
arrival. The kit's extraction rules hold one process corner, so the SPEF of
every corner comes from one extraction.

Top on the new slice
--------------------

The top was assembled on the slice's new views in the same ``make signoff``.
At global route it read setup +11.6 ps and hold +6.4 ps (87,232 um2 with the
slices), and detailed routing ended at no marker in 6 passes and 94 minutes
(22714, 5820, 4954, 335, 27, 0; record 014's top took 8 passes and 84
minutes). The ECO stage on the extracted top was running when this record was
written, so the top has no sign-off run on this layout yet.
