One more reload after a core reset that meets the previous load
===============================================================

Run 2026-12-25-g gave the condition under which a core reset that meets
the previous load's request leaves one more reload owed as two ``pclk``
edges: one between the previous load edge and the first edge that sees
``rst_n`` low, one between that edge and the load. An input meets it and
no reload follows. This record derives the condition again from the RTL of
release 1.7 (``8185a4c``; the RTL is unchanged since) and gives the local
run that cross-checked it. The interface's row on ``s_fsync`` during the
reload after a core reset now states it.

The input
---------

At 800 ps, ``pclk`` 10.006 ns, ``presetn`` high, no COMMIT pending: a
three-cycle core reset, a frame sync taken at the third edge that sees
``rst_n`` high, the reload's load at edge C0, and tile 0's request on
``win_valid`` from C0 + 20, taken at once. A second three-cycle core reset
follows: ``rst_n`` falls in the next cycle, so the first edge that sees it
low (E0) is C0 + 22, 17.6 ns after C0, and ``pclk`` edges fall 8.2 and
18.2 ns after C0, one before E0 and one after it, before the load. The
next frame sync is taken at the third edge that sees ``rst_n`` high. The
core loads the same set at that edge (H3 = C0 + 27), as the row says, but
the APB side sends a request and drops it one ``pclk`` cycle later, the
core never loads it, and PENDING is 0 while the frame runs.

The condition
-------------

Read from ``rtl/apb_regs.sv`` and ``rtl/shadow_regs.sv``, with the names of
run 2026-12-25-g (P the ``pclk`` period, T the ``clk`` period, H1 and H3
the first and third edges that see ``rst_n`` high, E0 = H1 - 3T):

- APB side: ``idle = ~req_q & ~ack_sync``; ``req_q`` falls at an edge with
  ``ack_sync`` 1; ``start = idle & ~start_block & (... | reload_q |
  need_sync)``; PENDING is ``req_q | ack_sync | commit_q | reload_q |
  need_sync``. Core side: ``ack_q`` rises at a load and falls at the first
  edge with ``req_sync`` 0; the reset clears ``ack_q`` and sets ``need_q``
  at E0, and the load at H3 clears ``need_q``. ``u_req_sync`` is not reset,
  so the load at H3 happens when ``req`` was high at H1.
- Let P1 be the first ``pclk`` edge after C0 and Pr = P1 + 2P. With P1 at
  or before E0, ``u_ack_sync`` takes ``ack`` = 1 at P1 and ``req_q`` falls
  at Pr, so ``ack_q`` stays up from H3 until two to three edges after Pr.
- ``need`` is 1 only in (E0, H3], which holds at most one ``pclk`` edge p
  (5T < P). ``need_sync`` is 1 only in the cycle after p + P, so a reload
  can start only at p + 2P, and only with ``req_q`` already 0, that is
  Pr <= p + P. The request then stays up only if ``u_ack_sync`` takes
  ``ack`` = 0 at p + P: if p + P is after H3 and not after Pr plus those
  two to three edges, it takes the acknowledge of the load at H3, and the
  request is dropped at p + 3P without a load.
- So with p = Pr - P (the input above: Pr after H3), the request is sent
  and dropped; with p = Pr, that is Pr in (E0, H3], it waits. In the quick
  case ``req`` is high at H1, so Pr is after H1: one more reload is owed
  exactly when Pr, the third ``pclk`` edge after C0, comes no later than
  H3. It starts at Pr + 2P, after the frame's ``go`` at the 18th edge, so
  it loads the same set once that frame has ended, and PENDING stays set
  from Pr on (``ack_sync``, then ``need_sync``, then ``req_q``).
- With P1 after E0, ``u_ack_sync`` takes ``ack`` = 0 at P1, ``req_q``
  falls one ``pclk`` cycle later, and Pr is after H3: no reload is owed,
  as the condition says.

The new condition implies the old one (P1 is then before E0, and Pr is an
edge in (E0, H3]). They differ only when Pr - P falls in (E0, H3] and Pr
after H3.

Cross-check
-----------

A local copy of ``tests/doc_timing.sv``, not committed, ran the second
core reset of run 2026-12-25-g 0 to 30 edges after tile 0's request was
taken, at 50 phases over one ``pclk`` period, at 800 and 909 ps, with
``pclk`` at 10.000 and 10.006 ns: 1,550 trials in each of the four runs,
about 50 s each. It counted an owed reload as PENDING still set 3,000
edges after the reset (the bench sends no pixels, so the frame does not
end and the owed load is not run; that it loads after the frame is read
from the RTL, as in run 2026-12-25-g)::

    clk / pclk        loads   owed   Pr - H3 (ns)        Pr - H3 (ns)        old condition
                      at H3          when owed           when not owed       met
    800 / 10.000 ns   456     62     -1.000 to -0.200    +0.200 to +5.800    62
    800 / 10.006 ns   458     74     -1.593 to -0.005    +0.011 to +6.017    75
    909 / 10.000 ns   224     70     -1.806 to -0.003    +0.005 to +2.711    70
    909 / 10.006 ns   224     69     -1.806 to -0.018    +0.008 to +2.745    69

Every trial that loaded at H3 agreed with the condition above. The one
trial that met the old condition only (800 ps, 10.006 ns, gap 0, phase 7 of
50, Pr 6.017 ns after H3, so Pr - P 0.017 ns after E0) is a case of the
input above: one request sent and dropped, PENDING set for three ``pclk``
cycles in all, as in the trials without a request. The logs of the sweep of
run 2026-12-25-g (25 phases, ``pclk`` at 10 ns) show no trial that met the
old condition without the reload, so its 31 and 36 owed reloads agree with
both.
