Scan capture faults on the 1.6 layout
=====================================

Release 1.6 must see every clock gate enable fault that release 1.5 saw in
``make scan_capture_faults``. On the 1.6 placed layout (built from
``a6c69ee``, whose RTL differs from 1.5 only in ``rtl/frame_ctrl.sv``) the
target saw 124 enables stuck at 0 against 125 on 1.5. This change adds
capture patterns that open the clock gates which random fills seldom open,
and the 1.6 layout now sees every fault that 1.5 saw.

Every run here is ``scripts/scan_capture_faults.sh`` with
``FAULT_JOBS=1``, two runs side by side, on these placed DEFs:

=======  ======================================  ====================================
release  ``place.def``                           sha256
=======  ======================================  ====================================
1.5      layout of ``eb9bdcb``                   ``8b8b8b3ef3ab170a...``
1.6      a copy of the layout of ``a6c69ee``     ``b1e3983609e24f77...``
=======  ======================================  ====================================

The "before" runs use the scripts of ``d0c177e``, the "after" runs those of
this commit. The 1.6 "before" run gives the same list of undetected faults
as the 1.6 release build.

Results
-------

=================================  ===========  ===========  ===========  ===========
figure                             1.5 before   1.6 before   1.5 after    1.6 after
=================================  ===========  ===========  ===========  ===========
capture patterns, random, biased   8, 7         8, 7         8, 14        8, 15
enables seen, stuck at 0           125 of 128   124 of 128   125 of 128   125 of 128
enables seen, stuck at 1           118 of 128   118 of 128   118 of 128   118 of 128
bypass faults seen                 24 of 24     24 of 24     24 of 24     24 of 24
unknown bits in the unload         0            0            0            0
``make scan_capture_faults``       2,498 s      2,533 s      3,072 s      3,147 s
=================================  ===========  ===========  ===========  ===========

Before the change, the lists of undetected enable faults differ in one
entry. The other 13 are the same on both layouts::

    1.5 sees, 1.6 does not:  u_ref_fill.u_low_gate.u_cell stuck-at 0
    1.6 sees, 1.5 does not:  none

    u_apb_regs.u_error_gate.u_cell stuck-at 1
    u_apb_regs.u_status_gate.u_cell stuck-at 1
    u_coord_gen.u_tile_gate.u_cell stuck-at 0
    u_coord_gen.u_tile_row_gate.u_cell stuck-at 0
    u_gain_blend.u_delay_gate.u_cell stuck-at 1
    u_gain_blend.u_valid_gate.u_cell stuck-at 1
    u_motion_buf.u_read_gate.u_cell stuck-at 1
    u_ref_path.u_chroma_resamp.u_fraction_gate.u_cell stuck-at 1
    u_ref_path.u_luma_resamp.u_taps_gate.u_cell stuck-at 1
    u_ref_path.u_valid_gate.u_cell stuck-at 1
    u_shadow_regs.u_error_gate.u_cell stuck-at 1
    u_shadow_regs.u_interp.u_valid_gate.u_cell stuck-at 1
    u_shadow_regs.u_target_gate.u_cell stuck-at 0

After the change both layouts leave the 13 faults above undetected, and
nothing else. ``u_low_gate`` stuck at 0 is seen in the first rare-gate
pattern on each, in 68 unloaded bits on 1.5 and 67 on 1.6::

    u_ref_fill.u_low_gate.u_cell   128  0  1  1  22  22  yes (68, group 68)  yes (128, group 128)
    stuck-at 0 detected: 125 of 128
    stuck-at 1 detected: 118 of 128
    macro faults seen: stuck-at 0 12 of 12, stuck-at 1 12 of 12
    scan_capture_faults: PASS

The added patterns lengthen every simulation, and the target took 23% more
time on 1.5 and 24% more on 1.6.

Cause
-----

``u_low_gate`` clocks ``low_half`` in ``rtl/ref_fill.sv`` and opens on
``take && !high_half``, which is ``ref_take && !ref_beat[0]`` of
``frame_ctrl``. In the netlist its enable cone holds 31 cells on 1.5 and 46
on 1.6, with 11 scan flops (``frame_active``, ``windows_pending[1:0]``,
``ref_ready``, ``ref_run``, ``ref_held``, ``ref_begun``, ``ref_skip[2:0]``
and ``ref_beat[0]``) and the inputs ``ref_tvalid`` and ``ref_tuser``.
Evaluated over 16,384 random fills it opens in 924 on 1.5 and 956 on 1.6,
about one fill in 18 on both. No RTL change made the gate harder to open.

No pattern was aimed at this gate. On 1.5 it opened in biased patterns 0
and 5, and the fault showed in 73 and 66 unloaded bits. Those patterns were
written for the motion vector register. Of the gate's cone they set only
``frame_active``, which the vector register's cone shares, and
``frame_active`` was 1 in both. The other ten flops and the two inputs came
from the bench's random fill. The chains are stitched by location, so on
1.6 (chain lengths 940 and 941 where 1.5 has 939 and 940) the same random
stream lands on other flops, and none of the 16 captures opened the gate.

Other gates hang on as little. On the 1.6 "before" run, 12 clk gates
opened in exactly one of the 16 captures, among them
``u_coord_gen.u_row_gate`` (about one fill in 800),
``u_motion_buf.u_write_gate`` and seven of the nine ``g_term`` gates of the
shadow registers, so a new layout can lose their stuck-at-0 faults in the
same way.

Fix
---

``tests/capture_bias.py`` now also evaluates the enable of every clk gate
over 4,096 random fills with the cells' Liberty functions and takes those
that open in fewer than 15% of them. On both layouts that is 21 of the 69
clk gates. On 1.6::

    capture_bias: rarely open: u_ref_fill.u_low_gate.u_cell in 5.5% of fills
    capture_bias: rarely open: u_coord_gen.u_row_gate.u_cell in 0.2% of fills
    capture_bias: open in no random fill: u_coord_gen.u_tile_gate.u_cell
    capture_bias: open in no random fill: u_coord_gen.u_tile_row_gate.u_cell
    capture_bias: open in no random fill: u_shadow_regs.u_active_gate.u_cell

The cone that the motion patterns are drawn from is extended by each rare
gate's enable and the D and Q of every flop behind it. A lane counts for a
gate where its enable is 1 and some flop of its group has D different from
Q, with the motion macros' read data and the reset synchronizer drawn twice
as before. After the motion patterns, the script adds the lane that opens
the most gates still needed, up to 12 patterns, and fails if a rare gate
that some lane opens is left closed. On 1.6::

    capture_bias: gate pattern 0 opens 4: u_coord_gen.g_slot[1].u_slot_gate.u_cell, u_coord_gen.u_centre_row_gate.u_cell, u_ref_fill.u_low_gate.u_cell, u_shadow_regs.g_term[0].u_term_gate.u_cell
    capture_bias: gate pattern 1 opens 3: u_coord_gen.u_corner_gate.u_cell, u_coord_gen.u_row_gate.u_cell, u_shadow_regs.g_term[3].u_term_gate.u_cell
    capture_bias: gate pattern 2 opens 1: u_shadow_regs.g_term[6].u_term_gate.u_cell
    ...
    capture_bias: no lane opens u_shadow_regs.u_target_gate.u_cell with a flop moving
    capture_bias: 15 patterns, 8 of them for the rarely opened gates, 48 openings of those gates, 2039 flops and 183 input bits set

The ``g_term`` gates open one at a time, so they take one pattern each.
The header lists each expected opening, and ``tests/scan_capture.sv`` checks
every one before the clk edge::

    scan_capture: biased patterns with u_motion_buf.u_vector_gate.u_cell open: 7 of 7
    scan_capture: rarely opened gates seen open where the bias writer expects them: 48 of 48
    scan_capture: PASS, 8 patterns, 15 biased and one under core reset

The motion patterns are drawn from the larger cone, so they changed too. On
1.5 they are now six (three for each macro) in place of seven.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - result
   * - 1.6 bias header with ``ref_beat[0]`` flipped in the pattern that
       opens ``u_low_gate``
     - capture bench
     - FAIL: ``biased pattern 7: u_ref_fill.u_low_gate.u_cell enable 0,
       expected 1``, ``47 of 48``, ``a biased pattern left a rarely opened
       gate closed``
   * - ``--gate-patterns 4`` on the 1.6 netlist
     - ``tests/capture_bias.py``
     - FAIL: ``4 gate patterns leave 4 rarely opened gates closed``

What was not checked
--------------------

- ``make scan_capture`` and CI were not run on this change. The bench
  change was run through ``make scan_capture_faults`` only.
- The ``pclk`` gates are not biased, since the bench samples their enables
  after the clk edge and the script does not model that. Gates that open
  in no random fill (``u_tile_gate``, ``u_tile_row_gate``) and
  ``u_target_gate``, which no lane opens with a flop moving, stay unseen at
  0 on both layouts. ``u_active_gate`` is seen through the capture under
  core reset.
- The rare-gate selection uses 4,096 fills and a fixed seed, so a gate near
  15% may move in or out of the set from one layout to the next.
- The runs share the machine with other work, so the times compare only
  with each other.
