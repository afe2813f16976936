Hold branches behind clock gates, release 1.3 against 1.4
=========================================================

Release 1.4 drops the hold branch of registers behind clock gates, so that
the gate alone holds them. Two checks stand behind that change. An assertion
bound to the 1.3 RTL shows, in every bench run, which hold branches never
ran. An equivalence run compares the 1.3 RTL with the 1.4 RTL. The 1.3 RTL
is commit e9715dd with ``eco/output_reset.patch`` applied to a copy, and
both checks take it from that commit, so they still read it once the patch
is folded into ``rtl/``. The 1.4 RTL is commit 6b0b931, and its list of
dropped branches is ``doc/stripped_registers.txt``.

Assertion on the 1.3 RTL
------------------------

``tests/hold_dead.sv`` binds one checker to each register, or group of
registers with one condition, that sits behind a ``clock_gate`` and has a
path through its ``always_ff`` block that leaves it unassigned. The reset or
load condition of each was read from the RTL. At every rise of the gated
clock with the block's ``s_scan_en`` at 0, the checker samples that
condition as the register does. A rise without it runs the hold branch.

Each block holds 105 checkers. For 16 of them (32 registers) the condition
is the gate's enable, so the branch should be dead, and a rise without it is
an error. The other 89 have a condition narrower than their gate's enable
(a word of the programmed set behind its group's gate, a window slot inside
the window gate, an interpolated term behind the shared term gate), so their
branch is expected to run. Their rises without the condition are counted as
holds.

``make hold_dead`` (the target is in ``flow/hold_dead.mk``) builds the block
and pair benches with the bind in the simulator, runs the twelve block runs
of ``designs/zblend.json`` with ``+hold_in_reset`` and the twelve pair runs
of ``design.json``, and fails on a miss of a dead checker, a failed run, a
checker that never rises, or a count other than 16 and 89 a block. On 4
threads it took 387 s: 209 s to build four benches and 178 s for 26 runs.
Every run passed.

==================================================  ==========  ======  ==========  ======
dead checker                                        block       block   pair        pair
                                                    rises       misses  rises       misses
==================================================  ==========  ======  ==========  ======
``apb_regs`` response                               6,677       0       13,680      0
``shadow_regs`` active copy                         1,244       0       2,034       0
``shadow_regs`` set B and T                         155         0       286         0
``param_interp`` ``select_q``                       2,549       0       4,428       0
``frame_ctrl`` ``pix_col``                          1,251,498   0       1,400,191   0
``frame_ctrl`` ``mv_beat``                          22,286      0       26,051      0
``frame_ctrl`` ``ref_beat``                         299,593     0       328,106     0
``frame_ctrl`` ``request_count``                    1,957       0       2,863       0
``coord_gen`` ``pos_x pos_y buf_0``                 1,250,193   0       1,398,061   0
``coord_gen`` ``row_x row_y``                       19,548      0       21,861      0
``coord_gen`` ``tile_x tile_y``                     627         0       707         0
``coord_gen`` ``tile_row_x tile_row_y``             196         0       356         0
``motion_buf`` field write                          20,981      0       23,921      0
``ref_fill`` ``low_half``                           149,143     0       162,983     0
``ref_fill`` ``block_x``                            150,466     0       165,148     0
``gain_blend`` stage 0                              1,250,193   0       1,398,061   0
all 16                                              4,427,306   0       4,948,737   0
==================================================  ==========  ======  ==========  ======

The 89 live checkers rose 6,261,362 times in the block runs with 5,411,430
holds, and 7,116,084 times in the pair runs with 6,137,155 holds. Every one
of them saw its hold branch run. The pair's ``open_gates`` case gave each
``clk`` checker 28,536 rises with ``s_scan_en`` at 1, which are not judged.
``summary.txt`` in the output folder lists every checker.

The check was seen to fail on bad inputs. The script builds two copies of
the 1.3 RTL with one gate widened, which leaves the function as it was, and
runs the workload on each:

=======================================  ==========================================
copy                                     result
=======================================  ==========================================
``gain_blend`` stage 0 gate enabled on   its checker missed 20,010 of 269,866
``pix_take || |valid``                   rises, no other dead checker missed
``apb_regs`` response gate enabled on    its checker missed 124 of 253 rises, no
``~presetn | decode | psel``             other dead checker missed
=======================================  ==========================================

The judging step was also given the stage 0 copy's log as a run of the 1.3
RTL, and once more with one checker's line deleted. It reported the 20,010
misses, the count of 15 dead checkers instead of 16, and the missing pair
runs, each as a failure.

Equivalence of 1.3 and 1.4
--------------------------

``make hold_equiv`` runs ``tools/hold_equiv.sh``. Each ``clock_gate``
instance of both RTLs is rewritten into an assignment of ``enable |
test_enable`` to its gated clock net, and each register on that net is
clocked by the gate's own clock under that enable. The 1.4 RTL is then
synthesized with its registers kept by name and compared with the 1.3 RTL
at its ports and macro pins, both test pins at 0, registers free (not
paired one to one), glitches on clocks and resets not checked. The ports
were compared first: both RTLs have the same 55 ports. The rewrite found 58
gates in the 1.3 RTL and 71 in the 1.4 RTL.

============================================  ===========================  =======
run                                           result                       time
============================================  ===========================  =======
``hold_equiv``, 1.4 as committed              no answer (exit 2), fails    540 s
``hold_equiv`` with ``rst_n`` and             no answer (exit 2) when the  863 s
``presetn`` named as resets for 4 cycles      budget ran out, fails
``hold_equiv_rest``, 1.4 with ``cr_hold``'s   equivalent (exit 0)          12 s
1.3 load condition put back
1.3 against itself                            equivalent (exit 0)          10 s
1.3 with ``win_taken`` dropped from the       no answer (exit 2), fails    650 s
window slots (bad input)
============================================  ===========================  =======

The run with named resets was made on the 1.4 RTL of e091fa3 (before
``bypass_q`` went back to the free clock), by hand from the job that the
script writes. The budget was 1200 s in each run, on 4 threads.

On the 1.4 RTL as committed the checker found no relation between the
registers. The only points that it saw differ were the ten data bits of
``gain_blend``'s ``cr_hold``, which 1.4 loads on every stage 11 edge. That
change is equal at the ports only because an odd pixel of an even row
always follows its even partner through stage 11, and because the chroma of
odd rows is zeroed at the output. The checker did not decide that. The
equivalence of the full change is therefore not shown. With ``cr_hold``'s
old load condition put back in a copy, every other change of 1.4 is proved
equal to 1.3 at the 154 output bits and the 2,194 macro pins. That proof
claims no register one to one, so it covers each register through what the
ports and macros see. On the bad input the checker pointed at the slot
registers (48 points) and at ``win_taken``, and gave no answer, which the
script fails.

A first version read the library gate as an enable with the checker's own
setting instead of the rewrite. It gave no answer on the 1.4 RTL of e091fa3
(543 s), and again with only ``apb_regs``, only ``coord_gen`` or only
``frame_ctrl`` of that RTL put into the 1.3 RTL (300 s budget each), because
the gates that 1.4 splits or adds had no partner.

Which check covers each register
--------------------------------

``doc/stripped_registers.txt`` lists 120 registers of 1.4 without a hold
branch. Its 32 registers of kind ``dead`` are exactly the registers of the
16 dead checkers. Its 88 registers of kind ``own``, which moved to a gate of
their own condition, each have a live checker, and that checker saw their
1.3 branch run, so the assertion cannot show them dead. No listed register
lacks a checker.

============================================================  ==========================
registers                                                     covered by
============================================================  ==========================
``apb_regs``: ``pslverr_q``, ``prdata_q``                     assertion and equivalence
``shadow_regs``: ``bypass_q``, ``tiles_x_q``, ``tiles_y_q``,  assertion and equivalence
``weight_q``, ``coef_q``, ``t_q``, ``b_warp_q``,
``b_gain_q``
``param_interp``: ``select_q``                                assertion and equivalence
``frame_ctrl``: ``pix_col``, ``mv_beat``, ``ref_beat``,       assertion and equivalence
``request_count``
``coord_gen``: ``pos_x``, ``pos_y``, ``buf_0``, ``row_x``,    assertion and equivalence
``row_y``, ``tile_x``, ``tile_y``, ``tile_row_x``,
``tile_row_y``
``motion_buf``: ``write_buf_q``, ``write_addr_q``,            assertion and equivalence
``write_data_q``
``ref_fill``: ``low_half``, ``block_x``                       assertion and equivalence
``gain_blend``: ``luma_0``, ``chroma_0``, ``flags_0``         assertion and equivalence
``apb_regs``: ``tiles_x_q``, ``tiles_y_q``, ``t_q``,          equivalence
``a_warp_q``, ``b_warp_q``, ``a_gain_q``, ``b_gain_q``,
``weight_q``, ``coef_q`` (57 registers)
``shadow_regs``: ``warp_q[0:5]``, ``gain_q[0:2]``             equivalence
``param_interp``: ``t_q``                                     equivalence
``frame_ctrl``: ``pix_tile_x``, ``pix_buf``, ``pix_tile_y``,  equivalence
``mv_field``
``coord_gen``: ``centre_x``, ``centre_y``, ``centre_row_x``,  equivalence
``centre_row_y``, ``corner_x``, ``corner_y``, ``slot_x``,
``slot_y``
``motion_buf``: ``mv_x``, ``mv_y``, ``mv_conf``               equivalence
``ref_fill``: ``wr_buf``, ``wr_bank``, ``wr_addr``,           equivalence
``wr_data``
``gain_blend``: ``cr_hold``, load condition dropped           neither
============================================================  ==========================

"Equivalence" here is the ``hold_equiv_rest`` proof, which holds for the
1.4 RTL only with ``cr_hold``'s old load condition. ``cr_hold`` is not in
the list, since its branch was live (937,340 holds in the block runs and
1,048,232 in the pair runs). Neither check covers its change, which rests
on the specification's reasoning and the 1.4 bench runs.

The assertion also found live branches in registers that 1.4 keeps with
their mux, and the equivalence covers their new gates: ``apb_regs``
``bypass_q`` (now on the free clock), ``req_q``, ``reload_q``, ``imm_q``;
``param_interp`` ``issue_q``, ``index_q``; ``frame_ctrl`` ``pix_row``,
``ref_buf``; ``coord_gen`` ``centre_column``; ``motion_buf``
``read_addr_q[0:1]``; ``ref_fill`` ``block_y``.

What was not checked
--------------------

- The assertion ran one seed of each run, on the 1.3 benches of this
  checkout. It says nothing for states that no run reached.
- The equivalence compares the RTL with every gate read as an enable. The
  gate cells, scan shift, capture and the test bypasses are outside it, as
  is whether the rewrite reads each gate as the cell does. ``make
  gate_open`` checks the gates in simulation.
- Both equivalence proofs let the 1.3 RTL power up in whatever state serves
  and let its x take any value.
- The 1.4 netlist was not compared with the 1.4 RTL here.
