Release 1.5: first layout of the bypass RTL
===========================================

The flow ran from synthesis to the views on the RTL of ``d9105cd`` (the
macro bypass and the frame start after a core reset), with the capture mode
added to the flow's hold repair, reports, threshold-voltage swap and timing
models (``6e0e0ac``), in 4.5 minutes at 8 threads. ``signoff run
signoff/zblend.toml`` then ran on it (not recording), and the pair was built
from its hand-off folder and timed flat. The figures below come from these
runs and are not the release figures.

==================================  =====================  =====================
figure                              1.4 (run r)            first 1.5 layout
==================================  =====================  =====================
synthesized cells                   35,651                 37,213 (sign-off
                                                           ``size``)
placed cells with spares            43,819                 47,112
cell area                           6,739.1 um2            7,136.7 um2
``func`` setup SS, hold FF          +31.0, +12.3 ps        +32.8, +14.9 ps
``capture`` setup SS, hold FF       not a mode             +2,972.2, +14.9 ps
worst read path from a macro, SS    +213.6 ps (``g_ram[5]``)  +121.6 ps (``g_ram[2]``)
power at TT                         69.20 mW               69.97 mW
standard-cell leakage at SS         0.235 mW               0.252 mW
utilization, floorplan and end      52.4, 54.9%            53.2, 56.0%
==================================  =====================  =====================

The block signed off on every check but ``record``, which compares with the
1.4 record and passes only in a recording run. The pair's flat timing
passed in both modes at SS and FF (``func`` setup +29.8 ps at SS, hold
+15.5 ps at FF), and the seam DRC found no new marker.

Read path
---------

``make macro_read_paths`` gives the worst ``func`` setup path from each
macro's read pins at SS. The reference macros lost 92 to 122 ps, the motion
macros 16 to 51 ps:

=============  ==========  ==========
macro          1.4         1.5 first
=============  ==========  ==========
``g_ram[0]``   +260.6 ps   +146.9 ps
``g_ram[1]``   +214.0 ps   +166.8 ps
``g_ram[2]``   +248.2 ps   +121.6 ps
``g_ram[3]``   +222.8 ps   +161.8 ps
``g_ram[4]``   +261.0 ps   +152.8 ps
``g_ram[5]``   +213.6 ps   +173.2 ps
``g_ram[6]``   +240.1 ps   +125.2 ps
``g_ram[7]``   +224.6 ps   +156.1 ps
``g_macro[0]``  +461.8 ps  +410.5 ps
``g_macro[1]``  +468.7 ps  +452.4 ps
=============  ==========  ==========

Synthesis folded the select into the A/B select (``AO221`` at the macro's
pin) and moved the key's XOR behind it, so the path now runs through an
``XNOR2`` (82.9 ps) that 1.4 did not have::

    g_ram[2].u_macro/rd_out[31] (fakeram7_64x256)   0.2398  0.5205
    u_win_xbar._09229_/Y (AO221x1)                   0.0933  0.6141
    u_win_xbar._09230_/Y (XNOR2x2)                   0.0829  0.7023
    remap9585/Y (OA22x2)                             0.0472  0.7500
    u_win_xbar._09235_/Y (AO32x1)                    0.0511  0.8012
    u_win_xbar._09236_/Y (AO221x1)                   0.0734  0.8746
    u_win_xbar._09237_/Y (INVx1)                     0.0686  0.9477

With 121.6 ps left against the block's worst of 32.8 ps the read path is not
tight, so the RTL keeps the bypass in the wrappers.

The bypass paths themselves have +8.533 ns of setup at SS in ``capture``
(from ``macro_test_q`` into a column register) and +59.0 ps of hold at FF
(from the motion write data into the vector), and ``func`` times none of
them.

Channels and congestion
-----------------------

``make channel_density`` sums the logic cells (spares in, fill, decap and
taps out) whose centres lie in each channel and in the centre strip:

==============  ======================  ======================  =====================
region          1.4 final               1.5 global route        1.5 final
==============  ======================  ======================  =====================
channel 1       35.1%                   42.3%                   42.6%
channel 2       35.1%                   35.3%                   35.7%
centre strip    51.6%                   49.6%                   50.3%
==============  ======================  ======================  =====================

The 1.4 figure is from the final layout, because the 1.4 global-route
database was overwritten on this machine. The bypass cells went mostly into
channel 1. The global routes left 50 gcell edges over the adjusted capacity
(12 in 1.4), by at most 2 tracks. The congestion report places 35 of them in
the centre strip between x = 122 and 136 um, around the 3 um gap between the
two channel pairs, 11 in channel 1 and 5 in channel 2, all horizontal. None
is overflow, and detailed routing ended with 0 violations, so the placement
was not changed.

Cell count
----------

Synthesis adds 1,562 cells to 1.4's count (the sign-off ``size`` check),
because it merges most of the bypass into the cells of the A/B select
rather than the 4,000 planned. The tree's hold repair adds 857 more cells
than in 1.4 (2,231 against 1,374), since the macros' write-data and address
nets now also feed the test words. The placed count of 47,112 is below the
estimate of 48,000, and nothing was padded.

Not run on this layout: the scans, the frames at size, the gate and mutant
tests and the spare drill.
