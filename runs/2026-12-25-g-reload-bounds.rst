Reload bounds after a core reset, and a frame sync against a waiting request
============================================================================

Two statements of the documents did not hold for every input that they
cover. The interface's row on a frame sync during the reload after a core
reset gave the load and start edges of a phase sweep in fixed steps, which
missed a few picoseconds of ``pclk`` phase at 909 ps, and said nothing of a
core reset that comes soon after the previous load. The specification's
"between frames" left out a window request of an ended frame that still
waits for ``win_ready``. This record derives the reload figures from the
stages that the reload crosses, reads the rest from the RTL of release 1.7
(``8185a4c``; the RTL is unchanged since), and gives ``make doc_timing``
again at a true 909 ps.

``make doc_timing`` at 909 ps
-----------------------------

With the bench's time precision of 1 ps, half of 909 ps was rounded, and
the 909 ps column of run 2026-12-25-f ran with a 910 ps clock.
``tests/doc_timing.sv`` now has a precision of 1 fs (commit ``3a62275``).
``make doc_timing`` at ``3a62275``, with ``build/`` empty, verilated the bench
and ran the twelve runs in about a minute. The 800 ps figures are those of
2026-12-25-f, line for line. At 909 ps (910 ps in brackets, from 2026-12-25-f)::

    reload: load edge / request edge / from the frame sync   23-33 / 43-53 / 38-50  (same)
    cycles a tile at DMA latency 1,564 / 1,565 / 1,566 / 1,568 / 1,570
                                             2,048.00 / 2,048.5 / 2,049 / 2,050 / 2,051 (same)
    frame start with / without a load        22 / 7 edges              (same)
    request for tile n + 2 after the read    1 edge                    (same)
    window corner after the last request     (-8, 24)                  (same)
    APB read after presetn                   4th edge, 2 and 1 wait states;
                                             test mode 2nd and 3rd, 0  (same)
    COMMIT against a frame sync: nearest loaded / farthest not loaded
                                             +0.02 / -0.04 clk         (+0.14 / -0.06)
      not loaded by the next frame sync      0                         (0)
    PENDING's fall after the load, worst     4.91 pclk                 (4.90)
    COMMIT against a held frame sync: nearest loaded / farthest not
                                             +0.07 / -0.07 clk         (+0.48 / -0.06)
      drain edge not the fall of pix_out_valid   0                     (0)
    APB reset against a held frame sync: nearest rise that ran the
    defaults / farthest that ran the old set 28.66 / 24.97 clk         (32.4 / 29.6)
    MV_LEN event to ERROR                    2.13 to 3.04 pclk         (2.10 to 3.05)
      pixel in the error's edge, none lost   40 of 40                  (40 of 40)
    FSYNC event owed behind an earlier one   7.25 to 8.80 pclk         (7.19 to 8.77)

Every figure stays within the bound that the documents give: ERROR within
3P + T, an owed event within ten ``pclk`` cycles, PENDING within six, and
the APB reset rule at 3P + T (33.0 ``clk`` periods at 909 ps) before the
drain edge. The documents now cite this run for the figures of the
``make doc_timing`` cases.

The reload after a core reset
-----------------------------

P is the ``pclk`` period (10 ns), T the ``clk`` period. A two-stage
synchronizer's first stage takes its input at the first edge of its clock
after the input changes; the second stage follows at the next edge. Read
from ``rtl/shadow_regs.sv``, ``rtl/apb_regs.sv``, ``rtl/reset_sync.sv`` and
``rtl/sync_2ff.sv``:

1. ``rst_n`` falls. ``u_core_reset`` asserts the core reset at once, and at
   the first ``clk`` edge that sees ``rst_n`` low (E0) the synchronous reset
   of ``shadow_regs`` sets ``need_q`` and clears ``ack_q``. With a
   three-cycle reset, E0 is three edges before the first edge that sees
   ``rst_n`` high, so the k-th edge that sees ``rst_n`` high is at
   E0 + (k + 2)T. The core leaves reset at the third (``u_core_reset``'s two
   stages).
2. ``need`` to ``pclk``: ``u_need_sync`` takes it at the first ``pclk`` edge
   after E0, within (0, P]; ``need_sync`` is 1 from the next edge, and the
   edge after that sends the request (``start``: ``req_q``, ``imm_q`` = 1,
   ``reload_q``) when the APB side is idle: ``req`` rises in
   E0 + (2P, 3P]. A write to the set or COMMIT in its first cycle at that
   edge (``start_block``) puts the start back one ``pclk`` cycle; the next
   edge is its access cycle, whose decode term is 0.
3. ``req`` to ``clk``: ``u_req_sync`` takes it within (0, T], ``req_sync``
   is 1 from the next edge, and the third edge loads the set
   (``load = req_sync & ~ack_q & ~frame_busy & ~busy & (imm | need_q | ...)``):
   (2T, 3T] after the rise.

The load edge is therefore in E0 + (2P + 2T, 3P + 3T], the k-th edge that
sees ``rst_n`` high with 2P/T < k <= 3P/T + 1:

- 800 ps: 25 < k <= 38.5, the 26th to 38th edge;
- 909 ps: 22.002 < k <= 34.003, the 23rd to 34th edge.

The 34th at 909 ps needs the load at E0 + 36T, so ``req`` must rise after
E0 + 33T (29.997 ns) and by E0 + 3P (30 ns): a window 3 ps wide in the
``pclk`` phase, which the 50 phase steps of 400 ps in ``make doc_timing``
pass over. The load, the interpolation and the start then run in ``clk``
alone, and tile 0's request is on ``win_valid`` 20 edges after the load:
in each of the 100 reload trials whose edges the log prints at each period,
and in the latency case (``start_with_load``, 22 edges after the frame
sync, less the two before the load). So the
request comes at the 46th to 58th edge (43rd to 54th at 909 ps). With the
frame sync taken at the third to fifth edge, it comes at most 58 - 3 = 55
edges after the edge that takes it (54 - 3 = 51 at 909 ps).

A first stage that resolves late takes its input at most one period plus
its resolution window w after the change, so the upper bound becomes
3P + 3T + 2w. The last edge at or before it stays E0 + 40T at 800 ps while
w < 0.2 ns, and E0 + 36T at 909 ps while w < 0.45 ns; no lower bound moves.

A core reset that meets the previous load
-----------------------------------------

Let C0 be the edge of the previous load, from COMMIT or a reload. ``ack_q``
rises at C0; ``u_ack_sync`` takes it at the first ``pclk`` edge after C0
(P1), and the third ``pclk`` edge after C0 drops ``req_q``: Pr in
(C0 + 2P, C0 + 3P]. When the core leaves reset, its load term sees
``req_sync``, which is ``req`` as ``u_req_sync``'s first stage took it at
the first edge that sees ``rst_n`` high (H1), with ``ack_q`` = 0 and
``need_q`` = 1 from the reset.

- If ``req`` is low at H1, the reload runs as above. H1 after C0 + 3P is
  enough: the 38th edge after C0 or later at 800 ps (3P = 37.5T), the 34th
  at 909 ps (33.003T). Before C0 + 2P ``req`` is always still high.
- If ``req`` is still high at H1, the core loads at the third edge that sees
  ``rst_n`` high from that request. The set is the one of the previous
  load, since PENDING has refused writes since then. ``need_q`` falls, so
  the next frame sync after the first one is held with ERROR.FSYNC, and the
  frame starts 20 edges after the load, at the 23rd edge, at either period
  while the frame sync is taken by the 16th.
- In that case the APB side sends one more reload when two ``pclk`` edges
  fall as follows: P1 at or before E0, so that it saw the acknowledge and
  drops ``req_q`` at P1 + 2P; and an edge p after E0 and at or before the
  load, at which ``u_ack_sync`` and ``u_need_sync`` take ``ack`` = 0 (the
  reset cleared it) and ``need`` = 1. At p + 2P, ``req_q`` is 0
  (P1 + 2P <= p + P), ``ack_sync`` is 0 and ``need_sync`` is 1, so
  ``start`` sends a request with ``imm`` = 1. It rises after E0 + 2P, so
  ``req_sync`` is 1 no earlier than from the 25th edge that sees ``rst_n``
  high at 800 ps and the 22nd at 909 ps, after the frame's ``go`` at the
  18th (15 edges after the load, ``go_with_load`` less the two before it)
  has set ``go_wait_q``. The request waits until that frame has ended and
  then loads the same set, with PENDING set until then.

The condition of the last item does not hold: when p + P comes after the
load at the third edge, ``u_ack_sync`` takes that load's acknowledge at
p + P and the APB side drops the request at p + 3P without a load. Run
2026-12-25-h gives the condition that holds.

A local copy of the bench, not committed, ran two sweeps once on the 1.7
RTL at 800 and true 909 ps, as a cross-check of the derivation, not as the
source of any figure: the reload above with the ``pclk`` phase in 1 ps steps
over a whole ``pclk`` period (load at the 26th to 38th and 23rd to 34th
edge), and a second core reset 0 to 30 edges after tile 0's request was
taken, at 25 phases, with frame syncs at the third and sixth edge, 775
trials at each period. 228 trials at 800 ps and 112 at 909 ps loaded at the
third edge, started at the 23rd and set ERROR.FSYNC; 31 and 36 of them sent
the extra reload, in each case exactly where the two ``pclk`` edges fell as
stated, and no trial met that condition without the extra reload, the only
case in which it and the condition of run 2026-12-25-h differ. The others
loaded at the 26th to 38th edge (23rd to 33rd), started 20 edges later and
set no error.

A frame sync while an ended frame's request waits
-------------------------------------------------

Read, not run: ``core_idle`` in ``rtl/frame_ctrl.sv`` is
``!frame_active && (drain == 0) && !win_valid``, and ``win_valid`` falls only
at an edge with ``win_ready`` high, an abort included (the request completes
its handshake and its window is dropped). ``shadow_regs`` treats a frame
sync as between frames only with ``core_idle`` high (``frame_busy``);
otherwise it sets ERROR.FSYNC and ``held_q``, and marks the frame as asked
for at the first edge with ``frame_busy`` low, which follows the later of
the drain edge and the edge that takes the request. The specification now
says so in "Frame operation" and "COMMIT handshake". No run of the project
drives ``win_ready`` low at a frame's end.

Noticed
-------

The bench counts an edge as a load wherever ``shadow_regs``' load term is
1, also while the core is in reset. In its own cases the term is 0 then:
the reload case's first load is never before the 26th (23rd) edge.
