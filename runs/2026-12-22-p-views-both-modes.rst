Timing views with the arcs of both modes
========================================

The block's Liberty views were written from the func constraints, whose case
analysis holds ``s_scan_en`` and ``s_test_mode`` at 0. They had no arc for the
``n_scan_en`` and ``n_test_mode`` feedthroughs or for the test pins
themselves, and the tied low bits of ``win_x`` and ``win_y`` had no arc at all.
The pair's ``constrained`` check therefore found ten outputs without a timed
path (run ``build/pair_ir0`` of this session and the freeze record).

First attempt: one model without case analysis
-----------------------------------------------

A model written from the func constraints with both case analysis lines
removed has every arc, but it merges the modes. The clock-to-output of the
five outputs that are gated by the core reset takes the synchronizer path in
func and the output register in shift, and a test-mode-only arc from
``rst_n`` to those outputs appears. ``make liberty_agree`` (per mode, on the
routed block) failed at every corner::

    agree: ss func, 862 figures compared, 5 over 10 ps
        ref_tready clock_to_output_late   block  12.4  model  -20.5  difference 32.9 ps
    agree: ff shift, 862 figures compared, 5 over 10 ps
        pix_in_tready clock_to_output_late block 5678.5 model 5623.1 difference 55.4 ps

Part of the difference was the synchronizers' asynchronous clear arcs, which
the model took and the block's own timing does not trace. The rest is the
slew that the free test pin adds at the synchronizer's output gate.

Fix: one model a mode, merged with conditions
---------------------------------------------

``flow/timing_model.tcl`` now writes three models a corner, each in its own
session: ``func`` and ``shift`` with each mode's case analysis, and ``free``
without it. The synchronizers' clear and preset arcs are disabled in all
three. ``flow/merge_models.py`` merges them into one view a corner:

* an arc that both modes time alike is written once (671 arcs);
* an arc that differs is written twice, under ``when : "!s_test_mode"`` and
  ``when : "s_test_mode"`` (9 arcs), and one that only shift times gets the
  shift condition (7 arcs, the reset bypass to the outputs);
* the arcs of the test pins themselves come from the free model (16 arcs);
* ``n_scan_en`` and ``n_test_mode`` get the functions ``s_scan_en`` and
  ``s_test_mode``, and the four tied bits the function ``0``, so that a
  parent's case analysis reaches through the block;
* the cell's area is the outline's (36,158.4 um2) instead of the sum of its
  cells.

An unconditioned early arc beside conditioned late ones between the same pins
is taken as their default and dropped, which moved early clock-to-output by
up to 151 ps in a first merge. The merge therefore keeps the early and late
groups of an arc together.

``make liberty_agree`` now compares each corner in both modes::

    agree: ss func,  862 figures compared, 0 over 10 ps, 0 timed on one side only
    agree: ss shift, 862 figures compared, 0 over 10 ps, 0 timed on one side only
    agree: tt func,  862 figures compared, 0 over 10 ps, 0 timed on one side only
    agree: tt shift, 862 figures compared, 0 over 10 ps, 0 timed on one side only
    agree: ff func,  862 figures compared, 0 over 10 ps, 0 timed on one side only
    agree: ff shift, 862 figures compared, 0 over 10 ps, 0 timed on one side only

The largest difference is 8.5 ps (``psel`` setup at SS). The arcs of
``s_scan_en`` and ``s_test_mode`` are held constant in both modes, so neither
comparison times them.

At the pair, with the new views and no other change,
``signoff run signoff/zblend_pair.toml --only slack,constrained,exceptions,sdc,electrical``
(``build/pair_t0``) passed ``constrained`` (19 of 20 items; the 20th asks to
remove the pending row), ``exceptions``, ``sdc`` and ``electrical``. The
slack row is unchanged (see its own record).

Low window bits
---------------

``lo_``/``hi_win_x[1:0]`` and ``win_y[1:0]`` stay in the port list as constant
0. A window's corner is a multiple of 4, the interface and both benches use
14-bit corners, and a DMA engine that takes the full coordinate needs no
change. They are allowed as constant outputs at the block (``[[allow]]`` in
``signoff/zblend.toml``), and the views now state their value.
