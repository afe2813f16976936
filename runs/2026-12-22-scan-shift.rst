Scan shift simulation
=====================

``scripts/scan_shift.sh`` was run on the placed DEF (``place.def``, sha256
``cf968387...``). OpenROAD wrote the netlist from that DEF, and
``tests/scan_chains.py`` traced each chain back from ``n_scan_out[i]`` to
``s_scan_in[i]`` and counted its flops and the inverters that timing repair
left on the scan nets. The simulator then ran the netlist in four states from
X, with the kit's cell models and their specify blocks off, the SRAM models
of ``tb/models`` and both test pins at 1. Each chain took a PRBS-15 sequence
of the longest chain plus 256 bits, followed by its complement, at 100 MHz on
both clocks. The pair was run with two copies of the block netlist wired by
``rtl/zblend_pair.sv``.

Every chain gave its pattern back after exactly its traced length, and every
one of the 7,093 scan flops sits on exactly one chain::

    scan_chains: chain 5: 908 flops, 12 inverters, clock clk, ends on u_shadow_regs.coef_q[301]$_SDFFE_PP1P_
    scan_chains: 7093 flops on chains, 7093 in the netlist
    scan_shift: chain 5: 908 flops, pattern back after 908 cycles, 1421 bits compared
    scan_shift: chain 5: 1816 flops, pattern back after 1816 cycles, 2329 bits compared

=====  =====  =====  ==========  ===============  ==============
chain  clock  flops  inverters   block latency    pair latency
=====  =====  =====  ==========  ===============  ==============
0      clk    907    22          907, inverted    1814
1      clk    907    36          907, inverted    1814
2      clk    907    76          907, inverted    1814
3      clk    907    56          907, inverted    1814
4      clk    907    36          907, inverted    1814
5      clk    908    12          908              1816
6      pclk   825    8           825, inverted    1650
7      pclk   825    4           825, inverted    1650
=====  =====  =====  ==========  ===============  ==============

Each SDFH stage inverts, so the seven odd chains return the complement in
the block and the true pattern through the pair. The whole script took
5 seconds.

Seen failure
------------

A copy of the netlist was made with the scan input of the 401st flop of
chain 3 (``u_shadow_regs.warp_q[2][5]``) left open, and the script was run
on it with ``SCAN_NETLIST``. It exited with 1. The tracer and both
simulations each caught the cut::

    scan_chains: FAIL chain 3 broken after 507 flops from its output: u_shadow_regs.warp_q[2][5]$_SDFFE_PP0P_ has an open scan input
    scan_chains: FAIL 400 scan flops on no chain, first u_coord_gen.centre_row_x[5]$_DFFE_PP_
    ERROR: tests/scan_shift.sv:140: scan_shift: chain 3: expected 507 cycles, pattern never came back
    ERROR: tests/scan_shift.sv:140: scan_shift: chain 3: expected 1014 cycles, pattern never came back
    scan_shift: FAIL (chain trace block shift pair shift)

====================  =================  ==========================
figure                placed netlist     copy with chain 3 cut
====================  =================  ==========================
flops on chains       7,093 of 7,093     6,693 of 7,093
chains returned       8 of 8 (block)     7 of 8 (block)
chains returned       8 of 8 (pair)      7 of 8 (pair)
exit status           0                  1
====================  =================  ==========================

The tracer's other checks were run on a hand-written netlist of five flops
and two chains. A chain mixing ``clk`` and ``pclk`` flops, a chain ending on a
flop fed from the other clock and a flop left off every chain were each
reported as FAIL, and the tracer exited with 1.

Stitching
---------

No chain crosses a clock and none ends on a synchronizer's first stage. The
lengths are as even as the two clocks allow: 5,443 ``clk`` flops over six
chains and 1,650 ``pclk`` flops over two. A load then takes 908 shift
cycles, or 9.1 us at 100 MHz. An earlier placement of an older synthesis
gave chains of 928 and 825 flops, which passed in the same way.

Two of the stitching rules do not see through the inverters of this netlist.
Three chains end on flops that also drive functional outputs: chain 0 on
``u_gain_blend.pix_out_user``, chain 1 on ``u_gain_blend.pix_out_last`` and
chain 3 on ``fsync_q`` (``n_fsync``). Each reaches its port through an
inverter, so the port test in the stitching, which looks only at the QN net
itself, passes them. For the same reason the synchronizer test there finds no
first stage at all, because every one of the 12 first stages on the chains
takes its data through an inverter from the QN-only flop of the other clock.
The tracer follows inverters and found none of them at a chain's end on this
run. A thirteenth first stage (``u_shadow_regs.u_req_sync.stage1``) takes the
request through an AND gate with the APB reset level, which neither the
stitching nor the tracer follows.

Not checked
-----------

The run is zero-delay, so shift timing and hold on the scan paths are not
checked. Capture cycles with ``s_scan_en`` at 0 were not run, and the routed
netlist does not exist yet.
