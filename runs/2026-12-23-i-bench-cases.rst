Bench cases left open by the locked bench
=========================================

Each case below is a task of its own inside one of the twelve sign-off runs
of its level, and prints its own result. The runs were made on the RTL of
the 1.2 base.

=============================  ===========================  ===================
case                           run                          result
=============================  ===========================  ===================
G1: a frame's first pixel      block ``dr4``,               passes
held in the input register     ``g1_held_pixel_marker``
over a core reset
G8: ``pix_out_*`` between      every block and pair run     passes outside
pixels                         (the agent)                  resets; see B1
reset falling on a ``clk``     block ``commit_reset``,      passes with the
edge                           ``reset_at_clock_edges``     fixed agent
pair in test mode              pair ``resets``:             passes
                               ``test_mode``, ``open_gates``
held window marker in the      pair ``sof``,                passes
pair                           ``held_marker``
every gate's open condition    ``make gate_open``           passes
=============================  ===========================  ===================

G1. The marker waits in the holding register through the reset, enters as
pixel 0 of the next frame about 200 cycles after the reset with
``pix_in_tready`` low meanwhile, and the frame is checked bit-exact. Pixel 0
is the complement of the lost marker, and unity gains with zero weights
bring its every bit to the output.

G8. Outside reset, with ``pix_out_valid`` low, the agent checks in every
cycle that ``pix_out_data`` is the last pixel's and that ``pix_out_user``
and ``pix_out_last`` are 0 (4,211 to 114,609 cycles a run). Before the first
pixel after a reset only the marks are checked, since no data is stated
then. Through a core reset, the output fails the interface on the base
(review case B1, ``runs/2026-12-23-j-eco-output-reset.rst``).

Agent. With ``rst_n`` falling exactly on a falling ``clk`` edge, the old
agent reported ``tready high in reset (pix 1 ...)`` and ``pix_out_valid=1 in
reset``, and the pair's ``commit_reset`` failed the same way without its
0.03-cycle offset. A reset that falls at the sampling edge now counts as
falling just after the sample, whichever process runs first. The case runs
resets at the falling edge, 1 ps either side of it and 1 ps either side of a
rising edge, in ``func`` and test mode, each followed by a bit-exact frame.
A reset exactly on a rising edge is left out: in sign-off's mutant netlist
the synchronizer's reset passes an added gate, the simulator lets that edge
clock the synchronizer after the reset, and ``tready`` stays high for a
cycle. That is read as an effect of the simulation, not of the RTL.

Pair in test mode. ``s_test_mode`` is set to 1 at the south pins under both
resets and reaches both instances. The run checks that the resets act
directly (every ``tready`` rises in the cycle ``rst_n`` rises, each APB
transfer ends on the stated ``pclk`` edge), that the output holds in
capture, and that ``n_test_mode`` and ``n_scan_en`` follow the pins, then
returns to ``func`` and checks a frame bit-exact. ``open_gates`` runs a frame
with ``s_scan_en`` 1, every gate open, bit-exact. RTL copies with the
synchronizer bypass removed, or with ``u_hi``'s ``s_test_mode`` tied to 0,
fail the run.

Mutant survivors
----------------

=========  ==========================================  =====================
survivor   change                                      answer
=========  ==========================================  =====================
block 19   ``u_ref_path.valid[6]`` stuck at 1          ``make gate_open``
block 28   ``u_frame_ctrl.pix_tile_x[6]`` stuck at 0   ``edges``, 65x2 frame
block 92   ``u_frame_ctrl.request_count[7]`` stuck     ``edges``, 65x2 frame
           at 0
pair 6     test pin of ``u_luma_resamp.u_taps_gate``   ``make gate_open``
           stuck at 1
pair 10    ``cr_hold`` load enable stuck at 1          none: no input shows it
pair 106   ``ref_hold_last`` stuck at 1                ``held_marker``
=========  ==========================================  =====================

Block 19 and pair 6 hold clock gates open and change power alone. Every
stage behind ``rd_valid`` loads from the stage before at a fixed latency,
and no stage keeps a value across a gap for later use, so no port shows
them. Sign-off simulates mutants on a netlist without assertions, and its
bench may not reach inside the block, so ``tests/gate_open.sv`` binds a
checker into the 13 modules that hold the 58 gates, outside ``rtl/`` and the
sign-off bench. A gated clock may rise only where the specification's open
condition, or ``s_scan_en``, held. For the pipeline stages the valid bits are
rebuilt from ``rd_valid``, ``pix_take`` or ``issue_q``. For gates with a load
condition the condition is formed from the signals that the specification's
table names, so those catch wiring and test-pin faults, not faults in the
named signals. ``make gate_open`` (3.5 min) passes on the RTL, with every gate
opening in every run, and fails on a copy with mutant 19 applied (11 gates)
and on a copy with the tap gate's test pin tied to 1. Sign-off still counts
both as survivors.

Pair 10 stays a survivor. ``cr_hold`` is clocked only when ``valid[10]`` is
1, so the mutant adds a load at each odd-column, even-row pixel on the edge
where that pixel reads the register. On an even row every odd pixel's even
partner comes just before it, and with the gates open every input of the
reference path holds, so the added load writes the value already held. The
mutated copy passed all twelve pair runs, and a probe with the gates open
and heavy stalls saw 17,725 added loads that never changed the register.

Scores
------

``signoff run --only lock,design,bench,coverage,mutants``, on the 1.2
bench and on the bench of this release:

====================  ==================  ==================
figure                1.2 bench           1.3 bench
====================  ==================  ==================
block mutants         28 of 30, 93.3%     see the release record
block control         19 of 20, 95%
block lines           99.077%
block branches        92.701%
pair mutants          28 of 30, 93.3%     28 of 30, 93.3%
pair control          19 of 20, 95%       20 of 20, 100%
pair lines            99.077%             99.077%
pair branches         92.701%             98.297%
====================  ==================  ==================

The pair's branches rose because ``open_gates`` reaches the hold arms of the
gated registers. A ``--seed 2`` draw on the new pair bench caught 96.7%, and
its one survivor (``rtl/reset_sync.sv:32``, ``~test_mode`` stuck at 0) is
redundant: in test mode the synchronizer's output can be 1 only while the
reset pin is high.
