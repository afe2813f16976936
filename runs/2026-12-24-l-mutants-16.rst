Tests for the motion stream survivors of the 1.6 draw
=====================================================

Release 1.6 restructured ``rtl/frame_ctrl.sv`` so that each stream's ports
only select among next states worked out from the registered state. The
block's sign-off draw on that RTL (``a6c69ee``) left three survivors in the
new motion stream logic, besides 20 and 99, which were already answered.
The draw was run with ``signoff run signoff/zblend.toml --only mutants -j 4
--out /var/cache/wtmut/mutants`` and passed in 1,060 s::

    PASS  mutants      2 of 2 items passed, 1060 s
    note: survivor 21 (all): rtl/frame_ctrl.sv:376: u_frame_ctrl.mv_steps[36] inverted in
      'mv_steps[{mv_tvalid, mv_tuser}]', in the logic of u_frame_ctrl.mv_step
      (Yosys's $bmux, pin A, bit 36 of 64)
    note: survivor 30 (all): rtl/frame_ctrl.sv:667: 'mv_buf ^ (1'(m) && (mv_beat == 5'd31))'
      stuck at 1, in the logic of u_frame_ctrl.mv_buf_after
    note: survivor 31 (all): rtl/frame_ctrl.sv:792: '!(1'(a) ? mv_steps[port].run_aborted :
      mv_steps[port].run_normal)' stuck at 0, in the logic of u_frame_ctrl.mv_ready_after

All three can be seen at the ports, so none is a listed miss. Each is now
caught by ``tests/mutant_motion_stream.sv``.

Survivors
---------

The exact fault of each survivor was read from the draw's mutated netlist
(``mutants/mutated.v``), where each mutant is one gate that its number
switches on.

21, ``skip_normal[0]`` inverted in the motion step of ``mv_tvalid`` 0 and ``mv_tuser`` 1
    Bit 36 of the 64-bit select input lies in element 1 of ``mv_steps``,
    because the unpacked array is packed with element 0 at the top. Bit 4 of
    ``stream_step_t`` is ``skip_normal[0]``. The fault therefore acts only
    in cycles where ``mv_tvalid`` is 0 and ``mv_tuser`` is 1, and only on
    ``mv_skip``, the count of frame markers that the stream must still drop.
    While the stream runs, ``mv_skip`` is never read, so the fault shows
    only while the stream is dropping beats after a reset or an error. Every
    such idle cycle then flips the count, and after an odd number of them
    the next frame's marker is dropped. The frame waits for its motion field
    and hangs. The bench's agent changes ``mv_tuser`` only together with a
    beat, and every bench run passed with the mutant on.

30, ``mv_buf_after[1]`` at 1
    ``mv_buf_after[m]`` is the field parity in the next cycle, and index 1
    applies whenever a motion beat is taken. With the fault, every take
    predicts ``mv_tready`` from the residency of macro 1. While an even
    field is written and macro 1 still holds the field before it, the
    stream falls to one beat every two cycles. The fields of the bench
    arrive long before their tiles, so the slower writes never stall a
    pixel, and every bench run passed. The interface states that
    ``mv_tready`` is low until the macro's previous tile has read its last
    vector, and the test holds it high once both macros are free.

31, the run term of ``mv_ready_after[0][1][0]`` at 0
    The netlist holds two copies of ``!run_normal`` for port value 0, one
    for each value of ``pix_take``, and the fault is in the copy for
    ``pix_take`` 1 without an abort. With the port idle and ``mv_tuser``
    at 0, the registered ``mv_tready`` then follows the stream's open
    condition alone, even while the stream is dropping beats. A pixel can
    be taken while the motion stream is not running in one case only: the
    held marker pixel enters its frame in a cycle in which the core reset
    is asserted. In ``func`` the synchronized reset is low for at least two
    edges, and the second edge predicts ``mv_tready`` again without a pixel
    take. By that reasoning, which was not run as a check, the fault cannot
    reach a port in ``func``. In test mode the reset pin acts directly, so
    a reset of one edge at that take leaves ``mv_tready`` low for one cycle
    after the reset. The specification says that in test mode the three
    ``tready`` rise with ``rst_n``. Every bench run passed with the mutant
    on.

The test
--------

``tests/mutant_motion_stream.sv`` drives ``zblend`` directly and takes the
clock period from ``+period_ns`` as the block bench does (0.909 ns by
default). It turns the design's own assertions off, so that only the ports
judge. The unfinished start of the test already had the first three steps
below, and they caught 21. The second frame and the test-mode steps were
added for 30 and 31, and every stream now starts on a clock edge. Before that
change, a pixel set between a falling and a rising edge was taken by the
block but not counted by the test, and the first test-mode frame ended with
SOF.

#. Release both resets, and check that the three ``tready`` rise after the
   second edge that sees ``rst_n`` high.
#. Offer three beats of an earlier frame, which the stream drops, then hold
   ``mv_tuser`` high with ``mv_tvalid`` low for three cycles.
#. Run a bypass frame of four tiles with every pixel and field offered at
   once, and check that pixels 1 to 8,191 are taken back to back and that
   every pixel comes out with ERROR at 0.
#. Run a second frame with field 1 held back until tile 0 has been taken,
   and check that fields 1 and 2 are taken in 64 cycles.
#. Enter test mode with both resets asserted, and run a one-tile frame after
   a core reset, so that its marker pixel is held. Measure the edge at which
   the held pixel enters from its output, 16 edges later, relative to the
   last beat of field 0 (3 edges on this RTL).
#. Repeat the frame after another core reset, assert ``rst_n`` for that one
   edge, and check all three ``tready`` in the cycle after it.

``scripts/mutant_tests.sh`` has an entry for each survivor. The edit in
each entry stands for the drawn gate at its only reader:

=====================  ====================================================================
entry                  edit of ``rtl/frame_ctrl.sv`` in the copy
=====================  ====================================================================
``mv_idle_marker``     ``mv_step`` XORed with bit 4 when ``{mv_tvalid, mv_tuser}`` is 1
``mv_buf_field_end``   ``mv_buf_after[m]`` takes 1 in place of the XOR when ``m`` is 1
``mv_ready_take_run``  the run term is 0 when ``a`` is 0, ``p`` is 1 and ``port`` is 0
=====================  ====================================================================

Result
------

``MUTANT_TESTS_JOBS=4 make mutant_tests`` on ``a6c69ee`` with these changes
took 288 s for the RTL and ten copies::

    mutant_tests: mutant_motion_stream passes on the RTL
    mutant_tests: mutant_pair passes on the RTL
    mutant_tests: mutant_set_write passes on the RTL
    mutant_tests: MISS hi_term2_reset not caught by mutant_pair (status 0), listed: ...
    mutant_tests: mv_idle_marker caught by mutant_motion_stream
    mutant_tests: mv_buf_field_end caught by mutant_motion_stream
    mutant_tests: mv_ready_take_run caught by mutant_motion_stream
    mutant_tests: 288 s
    mutant_tests: PASS with 1 listed miss (hi_term2_reset), logs in build/tests/mutants

The four other block entries and the two other pair entries were caught as
before. The script runs each test at its default period. The binaries that it
built for the RTL and the three new copies were also run by hand with
``+period_ns=0.909`` and ``+period_ns=0.800``, and gave the same result at
both periods:

=======================  ===============================================  =======================
copy                     what the test reports                            result at 0.909, 0.800
=======================  ===============================================  =======================
RTL                      fields 1 and 2 in 64 cycles; pix 1, ref 1, mv 1  PASS, PASS
``mv_idle_marker``       both bypass frames did not end                   FAIL, FAIL
``mv_buf_field_end``     fields 1 and 2 in 96 cycles                      FAIL, FAIL
``mv_ready_take_run``    after the one-edge reset: pix 1, ref 1, mv 0     FAIL, FAIL
=======================  ===============================================  =======================

==========  ====================================  ==========================================
survivor    before                                after
==========  ====================================  ==========================================
21          survives the bench                    caught by ``mutant_motion_stream``
30          survives the bench                    caught by ``mutant_motion_stream``
31          survives the bench                    caught by ``mutant_motion_stream``, in test
                                                  mode only
==========  ====================================  ==========================================

Not checked
-----------

- The tests are not part of the sign-off configuration, so the draw still
  lists all three as survivors. Its figures were not run again.
- That survivor 31 cannot reach a port in ``func`` rests on reading the RTL.
  No proof was run.
- The test-mode case finds its reset edge by measuring an earlier frame, so
  it depends on the two frames having the same timing after field 0. It
  prints the edge that it used.
- The test runs one seed, and its pixel and vector data are random and
  unchecked.
