Trial synthesis and the WAYS setting
====================================

The first synthesis of the full RTL ran at commit 94fa6bc with `make slice-synth`
and `make top-synth` (ORFS, WC corner, LVT first with SLVT allowed, DFFHQx4 kept
out). The counts come from Yosys's `synth_stat.txt` of each level.

========================= ======== ======== =========================================
level                     cells    estimate note
========================= ======== ======== =========================================
``kelvin_slice``          26,671   21,000   8 memories, 6,395 flops, 3,559 um2 of cells
``kelvin_sce`` (spine)    39,043   15,000   slices as black boxes, 5,913 flops, 4,801 um2
whole design              145,727  99,000   four slices and the spine
========================= ======== ======== =========================================

Largest parts of the slice:

===================== ======= ==============================================
unit                  cells   why
===================== ======= ==============================================
lookup                7,569   four ways of tag compare, way and epoch select, bypass
ingress               7,130   six 290-bit beat entries that absorb the router's two-cycle ready lag
data pipe             2,306   four clock-gated 288-bit stages
walk queue            1,751   two 101-bit entries and the output register
===================== ======= ==============================================

``WAYS`` stays at 4. Each way has its own 256x64 data memory, so 3 ways would
leave 7 memories per slice and 2 ways 6, against the 8 per slice and 32 in all
that the specification fixes. Lowering ``WAYS`` would also take out only part
of the lookup (about 1,500 cells a way), which would not bring the slice to
21,000. The slice is therefore 27% above its estimate with ``WAYS = 4``, and the
spine is 2.6 times its estimate, mostly in the router (16,114 cells: the
three-entry 600-bit skid buffer and the four 331-bit spine stages) and the table
walker (10,792 cells). Both stay inside the size limits of the sign-off
configuration (1.5 times 42,000 and 30,000 cells).
