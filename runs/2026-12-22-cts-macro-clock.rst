SRAM clock pins on the register tree
====================================

The ten SRAM clock pins were taken off ``clk`` before the tree was built and
then joined to the leaf net of the nearest leaf buffer. Each SRAM clock pin
loads its net with 25 fF, and the nearest leaf buffer stood 19 to 38 um away,
because the macros' outer ends, where the clock pins sit, have no registers
near them. The macros then arrived about 70 ps after the registers at SS::

    Clock clk (corner ss, late arrivals)
      190.7   network latency u_shadow_regs.b_warp_q[2][25]$_DFFE_PP_/CLK
      293.8   network latency u_ref_path.u_ref_buf.g_ram[6].u_ram.u_macro/clk

A late SRAM clock delays the 218 ps read into the crossbar and eats the hold
margin of the SRAM inputs, which need 50 ps of hold. ``flow/cts.tcl`` now gives
each macro a buffer of its own, placed beside the nearest leaf buffer and fed
from that buffer's input net, so that the macro sits at the same tree level
as the registers.

Figures of the placement of 05:47, with the tree built and the SDC read again,
before timing repair (SS late arrivals, 5% derates included):

====================================  ==================  ==================
figure                                on the leaf net     own buffer
====================================  ==================  ==================
latest macro clock arrival, SS (ps)   293.8               265.6
arrival spread, SS (ps)               103.2               74.9
arrival spread, FF (ps)               85.0                63.4
setup WNS / TNS, SS func (ps)         -49.0 / -319.6      -48.7 / -298.8
hold WNS / TNS, FF (ps)               -38.1 / -2,195.0    -22.9 / -1,703.3
====================================  ==================  ==================

After repair both versions met setup and hold (+13.8 and +7.5 ps of setup).
The spread above is between the earliest early and the latest late arrival,
so it holds the 5% derates. ``scripts/clock_report.tcl`` compares late
arrivals only, which gave 27 ps of skew on the routed layout. The macros are
still the latest sinks by about 30 ps, and a buffer placed nearer to each
clock pin was not tried.
